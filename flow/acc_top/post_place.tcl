# WIRE ESTIMATES
# The flow's detailed placement step reads the platform's wire figures again.
source $::env(LAYER_PARASITICS_FILE)

# SETUP REPAIR
# The stock flow repairs setup only after the clock tree. The top is judged at placement, so
# its setup repair runs here, on ideal clocks, and the tree stage repairs again.
estimate_parasitics -placement
# Top-32's launch flop g_alloc[0].u_alloc/run_free had 54 ps here and missed by 34 ps after its ECO, so every scan
# flop within 100 ps of failing gets the strong drive before the repair.
source $::env(TOP_FLOP_DRIVE_TCL)
upsize_launch_flops 100
estimate_parasitics -placement
repair_timing_helper -setup
# Setup repair left 72 slew violations in run top-12, one on its worst path (418 ps at
# u_ingest/place21835/A, of 320), so the slews are repaired again.
repair_design_helper
# The repair buffers on wires over the banks are legalized into the nearest rows, which are the
# channels' (run top-17), so the channels are cleared again before the last legalization, and
# opened for the clock tree after it.
clear_channels
detailed_placement
strip_fill_report
open_channels
estimate_parasitics -placement

# REPORTS
set report $::env(REPORTS_DIR)/3_place_repaired.rpt
report_worst_slack -max > $report
report_tns >> $report
report_checks -path_delay max -group_path_count 10 -format end -digits 1 >> $report
report_checks -path_delay max -fields {slew cap input_pins fanout} -digits 1 >> $report
report_worst_slack -max
report_tns
