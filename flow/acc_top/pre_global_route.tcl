# REPAIR EFFORT
# After global routing the setup repair works on the worst tenth of the failing endpoints, as after
# the tree, because a repair of every endpoint of the top takes longer than the routing itself.
set ::env(TNS_END_PERCENT) 10


# DESIGN REPAIR AFTER GLOBAL ROUTING
# The flow's repair_design after global routing times each buffer it inserts with the incremental global router,
# at the buffer's unlegalized location. That search stopped with GRT-0183 (heap underflow in the 3D maze search)
# on a net that repair_design had just made, in three of five top runs: the trial top on the bank's early views,
# top-23's first attempt and top-24, with and without the slew and capacitance margins. The two logs that remain
# (the trial top and top-24, 5_1_grt.log) stop inside repair_design; the setup and hold repair after it never did.
# So here repair_design estimates wires from placement (the layer table of LAYER_PARASITICS_FILE), with the margins
# that placement and the tree use; the inserted buffers are legalized, and only then globally routed, in one
# incremental step of their own. Setup and hold repair then runs on global-routing parasitics as before.
if {[llength [info procs ::orfs_repair_design_helper]] == 0} {
  rename ::repair_design_helper ::orfs_repair_design_helper
}
proc ::repair_design_helper {} {
  set res_aware {}
  if {[env_var_equals ENABLE_RESISTANCE_AWARE 1]} {
    set res_aware -resistance_aware
  }
  log_cmd global_route -start_incremental
  log_cmd estimate_parasitics -placement
  ::orfs_repair_design_helper
  log_cmd detailed_placement
  log_cmd global_route -end_incremental {*}$res_aware \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design_placement.rpt
  log_cmd estimate_parasitics -global_routing
  puts "repair_design_helper: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count]\
    capacitance violations on global-routing parasitics"
}
