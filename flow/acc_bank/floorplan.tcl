set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set site_width 0.054

# SRAMS BY MASTER
set residual {}
set header {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram_256x64 { lappend residual [$inst getName] }
    fakeram7_256x32 { lappend header [$inst getName] }
  }
}
set residual [lsort -dictionary $residual]
if {[llength $residual] != 4 || [llength $header] != 1} {
  error "expected four fakeram_256x64 and one fakeram7_256x32, found [llength $residual] and [llength $header]"
}
lassign $residual half_a_low half_a_high half_b_low half_b_high
set header [lindex $header 0]

set residual_width 16.72
set residual_height 42.0
set header_width 8.36
set stack_gap 1.08

# HALF A ON THE WEST FLANK
# Mirrored about the y axis, so the pins on the left edge of the view face east into the logic.
place_macro -macro_name $half_a_low -location [list $core_left $core_bottom] -orientation MY
place_macro -macro_name $half_a_high \
  -location [list $core_left [expr {$core_bottom + $residual_height + $stack_gap}]] -orientation MY

# HALF B ON THE EAST FLANK
set east_x [expr {floor(($core_right - $residual_width) / $site_width) * $site_width}]
place_macro -macro_name $half_b_low -location [list $east_x $core_bottom] -orientation R0
place_macro -macro_name $half_b_high \
  -location [list $east_x [expr {$core_bottom + $residual_height + $stack_gap}]] -orientation R0

# HEADER AT THE SOUTH END OF THE LOGIC COLUMN
set column_left [expr {$core_left + $residual_width}]
set column_right $east_x
set header_x [expr {round(($column_left + $column_right - $header_width) / 2 / $site_width) * $site_width}]
place_macro -macro_name $header -location [list $header_x $core_bottom] -orientation R0

# PINS BY EDGE
proc ports_matching {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName] }
    }
  }
  return [lsort -dictionary -unique $names]
}

# Pins sit on M6 with their centres on M7 tracks, where the top's vertical wires land on them.
# Each pin is a short bar along an M6 track at its edge. A pin drawn across the track is too narrow for a via from M5
# at the wire width, and at any other width it breaks the layer's width table and rectangle rule.
# The top's M7 supply straps (0.544 um wide) cross the bank at x = 2.512 um + k * 5.024 um from its origin, one of
# VDD or VSS in each period (flow/acc_top/pdn.tcl keeps them there). A top wire landing on a pin under a strap, or
# within the wide-wire spacing of one, can only come in from M5 through the bank's obstruction: in run top-22 those
# pins gave the 490 detailed-routing violations left along the banks' edges. Pins therefore keep their centre track
# 0.40 um from a strap's centre line (half the strap, 0.072 um of spacing and half a wire, 0.36 um, and a margin).
set ::strap_phase 2.512
set ::strap_period 5.024
set ::strap_clear 0.40
proc place_pin_row {names left right y} {
  set track_offset 0.016
  set track_pitch 0.064
  # Pins on one track need five tracks between centres: 0.256 um of pin and 0.064 um between the ends.
  set min_step 5
  set y [expr {$track_offset + floor(($y - $track_offset) / $track_pitch + 1e-6) * $track_pitch}]
  set allowed {}
  set first [expr {int(ceil(($left - $track_offset) / $track_pitch - 1e-6))}]
  set last [expr {int(floor(($right - $track_offset) / $track_pitch + 1e-6))}]
  for {set track $first} {$track <= $last} {incr track} {
    set x [expr {$track_offset + $track * $track_pitch}]
    set d [expr {fmod($x - $::strap_phase, $::strap_period)}]
    if {$d < 0} { set d [expr {$d + $::strap_period}] }
    if {$d > $::strap_period / 2} { set d [expr {$::strap_period - $d}] }
    if {$d >= $::strap_clear} { lappend allowed $track }
  }
  # The pins spread evenly over the free tracks, in the order given.
  set count [llength $names]
  set free [llength $allowed]
  set previous ""
  for {set i 0} {$i < $count} {incr i} {
    set track [lindex $allowed [expr {int(floor(($i + 0.5) * $free / $count))}]]
    if {$previous ne "" && $track - $previous < $min_step} {
      error "pin row at y $y: [lindex $names $i] [expr {$track - $previous}] tracks from the pin before"
    }
    place_pin -pin_name [lindex $names $i] -layer M6 -pin_size {0.256 0.032} \
      -location [list [expr {$track_offset + $track * $track_pitch}] $y]
    set previous $track
  }
}

# The ingest bus, the allocator and the clock and reset trunks run in the strip above the bank.
set north_data_low [ports_matching {beat_data*}]
set north_data_high [lrange $north_data_low 128 end]
set north_data_low [lrange $north_data_low 0 127]
set north_control [concat \
  [ports_matching {rsv_* place_*}] \
  [ports_matching {ctrl_* beat_valid beat_first beat_abort beat_index*}] \
  [ports_matching {clk rst_n}] \
  [ports_matching {rel_* buf_ready}]]
set north [concat $north_data_low $north_control $north_data_high]
place_pin_row $north 2.0 [expr {$die_width - 2.0}] [expr {$die_height - 0.032}]

# The scheduler, the return chains and the scan ports are in the strip below the bank.
set south_data_low [ports_matching {rsp_data*}]
set south_data_high [lrange $south_data_low 64 end]
set south_data_low [lrange $south_data_low 0 63]
set south_control [concat \
  [ports_matching {gnt_*}] \
  [ports_matching {wr_demand rsp_valid rsp_port* rsp_error err_*}] \
  [ports_matching {scan_* test_mode}]]
set south [concat $south_data_low $south_control $south_data_high]
# The south row stands on the second track, because the M5 end of a via on the first would cross the die edge.
place_pin_row $south [expr {$column_left + 2.0}] [expr {$column_right - 2.0}] 0.080

set placed [llength [concat $north $south]]
set ports [llength [ports_matching *]]
if {$placed != $ports} {
  error "$placed of $ports ports have an edge"
}
