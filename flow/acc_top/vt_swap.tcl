source $::env(SCRIPTS_DIR)/load.tcl

# The kit's L, R and SL variants of a cell share their footprint and pins, so these swaps leave every wire of the
# ECO's routed database in place and its extraction stays valid. The ECO's own database and SPEF are read and left
# as they are, so the stage can run again on the same input.

# DESIGN AND PARASITICS
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(VT_SOURCE_ODB)
set block [ord::get_db_block]

proc read_parasitics {spef} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}
read_parasitics $::env(VT_SOURCE_SPEF)
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_FILE)
set_propagated_clock [all_clocks]
read_parasitics $::env(VT_SOURCE_SPEF)

# MARGINS
# The sign-off extraction read setup 2 ps and hold 0.1 ps worse than the flow's on top-33 after its ECO.
set setup_margin 10
set hold_margin 3
# A cell sped up for setup keeps this much hold at its output, and one slowed for hold this much setup.
set hold_guard 15
set setup_guard 40
set slvt_ceiling 30.0

# Each swap is timed incrementally, and after several hundred flop swaps the worst slack was left stale (-995 ps where
# a new session read +5.5 ps on the bank), so every report and pass starts from a full update.
proc full_update {} {
  sta::delays_invalid
  sta::find_timing -full_update
}

proc endpoint_count {delay limit} {
  return [llength [find_timing_paths -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $limit]]
}

proc slvt_share {} {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [$master isEndCap] || [string match TAPCELL* [$master getName]]} {
      continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  return [expr {100.0 * $slvt / $cells}]
}

proc vt_report {when} {
  full_update
  puts [format "vt_swap %s: setup %.1f ps, tns %.1f ps, %d setup endpoints, hold %.1f ps, %d hold endpoints, SLVT %.2f%%" \
    $when [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [endpoint_count max 0] [sta::time_sta_ui [sta::worst_slack_cmd min]] [endpoint_count min 0] [slvt_share]]
}

# VARIANTS
proc variant {master vt} {
  if {![regexp {^(.*)_ASAP7_75t_(SL|L|R)$} $master -> base]} {
    return ""
  }
  set name ${base}_ASAP7_75t_$vt
  if {$name eq $master || [[ord::get_db] findMaster $name] eq "NULL"} {
    return ""
  }
  return $name
}

proc clock_cell {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal] && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return [string match clk* [$inst getName]]
}

# The instance of a pin, or nothing for a port.
proc pin_inst {pin} {
  if {[catch {sta::sta_to_db_pin $pin} iterm] || $iterm eq "NULL" || $iterm eq ""} {
    return ""
  }
  return [$iterm getInst]
}

# Output pins along each path, by name, since a swap invalidates the paths themselves.
proc path_outputs {ends} {
  set paths {}
  foreach end $ends {
    set names {}
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "output"} {
        lappend names [get_full_name $pin]
      }
    }
    lappend paths $names
  }
  return $paths
}

vt_report before

# SETUP
# Every combinational cell on a path within the margin goes to SLVT, unless its output is within the hold guard.
set swapped [dict create]
for {set pass 1} {$pass <= 10} {incr pass} {
  full_update
  set ends [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $setup_margin]
  set end_count [llength $ends]
  if {$end_count == 0} break
  set paths [path_outputs $ends]
  set chosen [dict create]
  foreach names $paths {
    foreach name $names {
      set pin [get_pins $name]
      set inst [pin_inst $pin]
      if {$inst eq "" || [dict exists $swapped [$inst getName]] || [dict exists $chosen [$inst getName]]} continue
      set master [$inst getMaster]
      if {[$master isBlock] || [$master isSequential] || [clock_cell $inst]} continue
      set faster [variant [$master getName] SL]
      if {$faster eq ""} continue
      set hold [get_property $pin slack_min]
      if {![string is double -strict $hold] || $hold < $hold_guard} continue
      dict set chosen [$inst getName] $faster
    }
  }
  dict for {name faster} $chosen {
    dict set swapped $name 1
    replace_cell [get_cells $name] $faster
  }
  puts "vt_swap: setup pass $pass, $end_count endpoints within $setup_margin ps, [dict size $chosen] cells to SLVT"
  if {[dict size $chosen] == 0} {
    set reasons [dict create]
    foreach names $paths {
      foreach name $names {
        set pin [get_pins $name]
        set inst [pin_inst $pin]
        if {$inst eq ""} { dict incr reasons port; continue }
        set master [$inst getMaster]
        if {[$master isBlock]} { dict incr reasons block; continue }
        if {[$master isSequential]} { dict incr reasons flop; continue }
        if {[clock_cell $inst]} { dict incr reasons clock; continue }
        if {[variant [$master getName] SL] eq ""} { dict incr reasons slvt; continue }
        dict incr reasons hold_guard
      }
    }
    puts "vt_swap: cells left on those paths: $reasons"
    break
  }
  if {[slvt_share] > $slvt_ceiling} {
    error "vt_swap: SLVT share over $slvt_ceiling%"
  }
}
vt_report setup

# HOLD
# On each path within the hold margin the first cell that keeps the setup guard at its output, the launching flop
# included, goes one step slower (SL to L, L to R).
for {set pass 1} {$pass <= 8} {incr pass} {
  full_update
  set ends [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $hold_margin]
  set end_count [llength $ends]
  if {$end_count == 0} break
  set chosen [dict create]
  foreach names [path_outputs $ends] {
    foreach name $names {
      set pin [get_pins $name]
      set inst [pin_inst $pin]
      if {$inst eq "" || [dict exists $chosen [$inst getName]]} continue
      set master [$inst getMaster]
      if {[$master isBlock] || [clock_cell $inst]} continue
      set master_name [$master getName]
      set slower [variant $master_name [expr {[string match *_SL $master_name] ? "L" : "R"}]]
      if {$slower eq ""} continue
      set setup [get_property $pin slack_max]
      if {![string is double -strict $setup] || $setup < $setup_guard} continue
      dict set chosen [$inst getName] $slower
      break
    }
  }
  dict for {name slower} $chosen {
    replace_cell [get_cells $name] $slower
  }
  puts "vt_swap: hold pass $pass, $end_count endpoints within $hold_margin ps, [dict size $chosen] cells slower"
  if {[dict size $chosen] == 0} break
}
vt_report after

# RESULTS
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(RESULTS_DIR)/6_1_fill.sdc $::env(RESULTS_DIR)/6_final.sdc
