#!/bin/bash
# Routing of run top-11 from its clock tree database, however dirty, into the flow's own result
# folder: global routing keeps its overflow after two passes, and detailed routing stops after
# two. Not part of the flow, whose global routing stops on the overflow.
set -e
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root/build/acc_top"
ORFS="make --no-print-directory -f /opt/orfs/flow/Makefile DESIGN_CONFIG=$root/flow/acc_top/config.mk WORK_HOME=. NUM_CORES=10 DONT_USE_CELLS=*x1p*_ASAP7*\ *xp*_ASAP7*\ SDF*\ ICG*\ DFFHQx4_ASAP7_75t_*"
eval $ORFS do-route PRE_GLOBAL_ROUTE_TCL=$root/runs/top8_dirty_route.tcl \
  GLOBAL_ROUTE_ARGS=\"-congestion_iterations 2 -allow_congestion -verbose\" DETAILED_ROUTE_END_ITERATION=2 SKIP_INCREMENTAL_REPAIR=1
eval $ORFS do-final do-gds
eval $ORFS run RUN_SCRIPT=$root/flow/acc_top/views.tcl CORNERS=slow RUN_LOG_NAME_STEM=7_views_slow
eval $ORFS run RUN_SCRIPT=$root/flow/acc_top/views.tcl CORNERS=fast RUN_LOG_NAME_STEM=7_views_fast
echo DIRTY DONE
