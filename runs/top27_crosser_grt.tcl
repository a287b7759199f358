source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(PROBE_ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)
source $::env(FASTROUTE_TCL)
filler_placement $::env(FILL_CELLS)

# WIRES
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# NETS ACROSS THE BANK ROW
set crossers {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
  set south 0
  set north 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} continue
    set y [expr {[lindex [$inst getLocation] 1] / $dbu}]
    if {$y < 53.6} {
      incr south
    }
    if {$y > 190.7} {
      incr north
    }
  }
  if {$south > 0 && $north > 0} {
    lappend crossers $net
  }
}
puts "exp: [llength $crossers] crossers"

# A crosser runs in a channel when it has an M3 or M5 guide over 60 um tall.
proc measure {tag} {
  set length [dict create]
  set in_channel 0
  foreach net $::crossers {
    set vertical 0
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      set layer [[$guide getLayer] getName]
      set dx [expr {([$box xMax] - [$box xMin]) / $::dbu}]
      set dy [expr {([$box yMax] - [$box yMin]) / $::dbu}]
      dict incr length $layer [expr {int(max($dx, $dy))}]
      if {$layer in {M3 M5} && $dy > 60} {
        set vertical 1
      }
    }
    incr in_channel $vertical
  }
  puts "exp $tag: guide um by layer $length; crossers with an M3 or M5 run over 60 um: $in_channel"
  estimate_parasitics -global_routing
  puts [format "exp %s: setup %.1f ps, tns %.1f ps, %d slew" $tag [sta::time_sta_ui [sta::worst_slack_cmd max]] \
    [sta::time_sta_ui [sta::total_negative_slack_cmd max]] [sta::max_slew_violation_count]]
}

# BASELINE
global_route {*}$::env(GLOBAL_ROUTE_ARGS) -resistance_aware
measure baseline

# CHANNELS CLOSED TO M3 AND M5
set edges {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "acc_bank"} {
    lappend edges [[$inst getBBox] xMin] [[$inst getBBox] xMax]
  }
}
set edges [lsort -integer $edges]
for {set k 1} {$k < [llength $edges] - 1} {incr k 2} {
  set x0 [expr {[lindex $edges $k] / $dbu}]
  set x1 [expr {[lindex $edges [expr {$k + 1}]] / $dbu}]
  foreach layer {M3 M5} {
    set_global_routing_region_adjustment [list $x0 53.6 $x1 190.7] -layer $layer -adjustment 0.95
  }
}
global_route {*}$::env(GLOBAL_ROUTE_ARGS) -resistance_aware
measure channels
