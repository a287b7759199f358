#!/bin/bash
# Detailed routing of run top-20 from the flow's own global routing (no overflow), stopped after
# five passes, then fill, the final report, GDS and the timing views, in the flow's result folder.
# Not part of the flow: uncapped, the router stayed near 2,100 violations from its sixth pass on
# (run top-20 on the banks' early views), most of them over the mouth of the first channel, and
# each pass took about 11 minutes. The database it writes is dirty, and is recorded as such.
set -e
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root/build/acc_top"
ORFS="make --no-print-directory -f /opt/orfs/flow/Makefile DESIGN_CONFIG=$root/flow/acc_top/config.mk WORK_HOME=. NUM_CORES=10 DONT_USE_CELLS=*x1p*_ASAP7*\ *xp*_ASAP7*\ SDF*\ ICG*\ DFFHQx4_ASAP7_75t_*"
[ -f results/asap7/acc_top/base/5_1_grt.odb ] || { echo "top20_dirty_route: no global routing database"; exit 1; }
eval $ORFS do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc DETAILED_ROUTE_END_ITERATION=5
eval $ORFS do-final do-gds
eval $ORFS run RUN_SCRIPT=$root/flow/acc_top/views.tcl CORNERS=slow RUN_LOG_NAME_STEM=7_views_slow
eval $ORFS run RUN_SCRIPT=$root/flow/acc_top/views.tcl CORNERS=fast RUN_LOG_NAME_STEM=7_views_fast
echo "top20_dirty_route: done"
