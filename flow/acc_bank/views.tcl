source $::env(SCRIPTS_DIR)/load.tcl

# DESIGN AND PARASITICS
# The session holds the one corner in CORNERS, or the view of the fast corner gets the slow clock-to-output.
if {[llength $::env(CORNERS)] != 1} {
  error "views: one corner a session, not $::env(CORNERS)"
}
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# Early views for the top are written from the clock tree database with placement estimates, before the bank is
# routed. They serve the top's placement only.
set stage [expr {[info exists ::env(VIEWS_STAGE)] ? $::env(VIEWS_STAGE) : "final"}]
set views_dir [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : $::env(RESULTS_DIR)}]
file mkdir $views_dir
proc read_parasitics {stage} {
  switch $stage {
    final { read_spef $::env(RESULTS_DIR)/6_final.spef }
    cts { estimate_parasitics -placement }
    default { error "views: unknown stage $stage" }
  }
}
switch $stage {
  final { read_db $::env(RESULTS_DIR)/6_final.odb }
  cts {
    read_db $::env(RESULTS_DIR)/4_cts.odb
    source $::env(PLATFORM_DIR)/setRC.tcl
  }
  default { error "views: unknown stage $stage" }
}
read_parasitics $stage

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(BANK_VIEWS_SDC)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
# The output loads set after the SPEF are timed wrongly until it is read again.
read_parasitics $stage

# VIEWS
set corner $::env(CORNERS)
write_timing_model -scene $corner -library_name $::env(DESIGN_NAME)_$corner \
  $views_dir/$::env(DESIGN_NAME)_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/$::env(DESIGN_NAME).lef
}
