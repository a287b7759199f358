source $::env(SCRIPTS_DIR)/load.tcl

# DESIGN AND PARASITICS
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set source_dir $::env(ECO_SOURCE_DIR)
read_db $source_dir/6_final.odb
set block [ord::get_db_block]

proc read_parasitics {spef} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

# The port budgets count from the mean clock arrival, which needs the extracted wires. The loads set by the SDC then
# need the SPEF read again, or they are timed wrongly.
read_parasitics $source_dir/6_final.spef
set ::clock_tree_built 1
read_sdc $::env(BANK_SDC_FILE)
set_propagated_clock [all_clocks]
read_parasitics $source_dir/6_final.spef
set_dont_use $::env(DONT_USE_CELLS)

report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

# ECO SETUP
remove_fillers
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# SLEW
# The slow edges come from the resistance of long routed nets, which only the SPEF shows. Each such net gets one
# buffer, placed among its slow loads and driving them alone.
# The flow's SPEF reads a little faster than sign-off's extraction: bank-12's sign-off run found 14 pins at 0.3202 to
# 0.3232 ns (FF) that the flow read under the limit of 0.32 ns. Nets are split from 0.30 ns (300 ps in the SDC's unit).
set_max_transition 300 [current_design]
set slew_report $::env(REPORTS_DIR)/6_eco_slew.rpt
report_check_types -max_slew -violators > $slew_report
set slow_loads [dict create]
set report_file [open $slew_report]
foreach line [split [read $report_file] "\n"] {
  if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin_name]} continue
  # Ports have no slew limit at sign-off; the report lists them by name alone.
  if {[llength [get_pins -quiet $pin_name]] == 0} {
    if {[llength [get_ports -quiet $pin_name]] == 0} { error "eco: slew report names unknown pin $pin_name" }
    continue
  }
  set pin [get_pins $pin_name]
  set net [get_nets -of_objects $pin]
  if {[get_property $pin direction] eq "input"} {
    dict lappend slow_loads [get_full_name $net] $pin_name
  } else {
    # A slow driver pin: all its loads go behind the buffer.
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
      dict lappend slow_loads [get_full_name $net] [get_full_name $load]
    }
  }
}
close $report_file

set slew_buffers 0
dict for {net_name pin_names} $slow_loads {
  set pin_names [lsort -unique $pin_names]
  set x_sum 0
  set y_sum 0
  foreach pin_name $pin_names {
    lassign [[sta::sta_to_db_pin [get_pins $pin_name]] getAvgXY] found x y
    set x_sum [expr {$x_sum + $x}]
    set y_sum [expr {$y_sum + $y}]
  }
  set count [llength $pin_names]
  set location [list [ord::dbu_to_microns [expr {$x_sum / $count}]] [ord::dbu_to_microns [expr {$y_sum / $count}]]]
  # insert_buffer appends a serial number to both names.
  insert_buffer -net $net_name -load_pins $pin_names -buffer_cell BUFx6f_ASAP7_75t_L -location $location \
    -buffer_name eco_slew_buffer_ -net_name eco_slew_net_
  puts "eco: $net_name split, $count loads behind a new buffer at $location"
  incr slew_buffers
}

# PORT BUFFERS
# The scan inputs join the chains after the ports are buffered, so a chain whose first flop needs
# no hold buffer is driven by its port directly (scan_in[3] of bank-10). Each such port gets one.
set port_buffers 0
foreach port [get_ports scan_in*] {
  set net [get_nets [get_full_name $port]]
  set loads [get_pins -of_objects $net -filter "direction == input"]
  if {[llength $loads] == 1 && [string match "BUF*" [get_property [get_cells -of_objects $loads] ref_name]]} continue
  set port_box [[sta::sta_to_db_port $port] getBBox]
  set location [list [ord::dbu_to_microns [$port_box xCenter]] [ord::dbu_to_microns [expr {[$port_box yMin] + 540}]]]
  insert_buffer -net [get_full_name $net] -load_pins $loads -buffer_cell BUFx2_ASAP7_75t_R -location $location \
    -buffer_name eco_port_buffer_ -net_name eco_port_net_
  puts "eco: [get_full_name $port] buffered at $location"
  incr port_buffers
}

# SETUP
# Bank-12's sign-off run missed setup by 1.0 ps at one endpoint (rst_n to u_write.release_late_base[5]), which the
# flow's SPEF read 0.7 ps short. Setup is repaired to a margin of 5 ps before hold.
# The repair estimates new wires with the platform's layer resistance and capacitance.
source $::env(PLATFORM_DIR)/setRC.tcl
repair_timing -setup -setup_margin 5

# HOLD
# Flat timing at the top reads hold inside a bank up to 6 ps worse than the bank alone. The 2 ps above that cover the
# new buffers' wires and the nets that the router moves.
set hold_margin 8
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 5

# LEGALIZE NEW CELLS
set changed_insts {}
set locked_insts {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters_before $name] || [dict get $masters_before $name] ne [[$inst getMaster] getName]} {
    lappend changed_insts $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked_insts $inst
  }
}
puts "eco: [llength $changed_insts] new or resized cells, [expr {[llength $changed_insts] - $slew_buffers - $port_buffers}] of them for setup and hold"

detailed_placement
foreach inst $locked_insts {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# FILL
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

# ROUTING
# Routing only the touched nets again stopped on DRT-1231, a pin without access point on a net that
# was not touched. Every signal wire is destroyed instead and routed again from the kept guides.
set touched_nets 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr touched_nets
  }
}
puts "eco: $touched_nets nets to route again"

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/6_eco_congestion.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_route_drc.rpt -verbose 1

if {![design_is_routed]} {
  error "eco: nets left unrouted"
}

# RESULTS
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(RESULTS_DIR)/6_1_fill.sdc $::env(RESULTS_DIR)/6_final.sdc
