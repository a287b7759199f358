source $::env(SCRIPTS_DIR)/load.tcl

# DESIGN AND PARASITICS
# The session holds the one corner in CORNERS, or the view of the fast corner gets the slow clock-to-output.
if {[llength $::env(CORNERS)] != 1} {
  error "views: one corner a session, not $::env(CORNERS)"
}
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

# CONSTRAINTS
# The ports are left without a driving cell, since write_timing_model would count it into every arc.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_FILE)
set_drive 0 [all_inputs]
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
# The output loads set after the SPEF are timed wrongly until it is read again.
read_spef $::env(RESULTS_DIR)/6_final.spef

# VIEWS
set corner $::env(CORNERS)
write_timing_model -scene $corner -library_name $::env(DESIGN_NAME)_$corner \
  $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
}
