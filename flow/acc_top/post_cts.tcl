# CONSTRAINTS WITH THE TREE
# Port budgets follow the tree, so the constraints are read again once it is built. The flow
# leaves the test controls free, so that the shift paths get hold repair too.
set ::clock_tree_built 1
source $::env(TOP_SDC_FILE)
unset_case_analysis [get_ports {scan_en test_mode}]
# Until the ECO times the extracted wires, hold into the banks gets 25 ps more at their clock pins, and setup keeps
# the clock's 30 ps there. The trunk reaches them on long M6 wires whose coupling the estimates leave out: on top-25
# the banks' clock pins came 340 to 345 ps late at FF on global-routing estimates and 364 to 381 ps on the extracted
# wires, while the top's own registers moved by -3 to +12 ps, and hold into u_bank4 that the route stage read at
# +36 ps was -2.8 ps at sign-off.
set_clock_uncertainty -setup 30 [get_pins u_bank*/clk]
set_clock_uncertainty -hold 39 [get_pins u_bank*/clk]

# LEAVES
source $::env(TOP_CLOCK_LEAVES_TCL)

# TAP BALANCE
estimate_parasitics -placement
source $::env(TOP_CLOCK_BALANCE_TCL)

# TIMING REPAIR
estimate_parasitics -placement
repair_design_helper
# The tree leaves about 1,900 failing endpoints. Repairing every one of them took 25 minutes for
# 10 ps (run top-8), so setup repair works on the worst tenth.
set ::env(TNS_END_PERCENT) 10
repair_timing_helper -setup
repair_timing_helper -hold -max_buffer_percent 20
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
source $::env(TOP_CLOCK_REPORT)
