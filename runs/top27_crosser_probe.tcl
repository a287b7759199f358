source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE_ODB)
set block [ord::get_db_block]

# PARASITICS
proc read_parasitics {} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(ECO_SOURCE_SPEF)
  }
}
read_parasitics
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_FILE)
set_propagated_clock [all_clocks]
read_parasitics

proc line {when} {
  puts [format "probe %s: setup %.1f ps, tns %.1f ps, hold %.1f ps, %d slew" $when \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::max_slew_violation_count]]
}
line extracted

# NETS ACROSS THE BANK ROW
# A net crosses when it has a pin in the south strip (below the banks) and one in the north strip (above them).
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set bank_bottom 53.6
set bank_top 190.7
set sized 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
  set south 0
  set north 0
  set driver ""
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} continue
    set y [expr {[lindex [$inst getLocation] 1] / $dbu}]
    if {$y < $bank_bottom} {
      incr south
    }
    if {$y > $bank_top} {
      incr north
    }
    if {[$iterm isOutputSignal]} {
      set driver $inst
    }
  }
  if {$south == 0 || $north == 0 || $driver eq ""} continue
  set master [[$driver getMaster] getName]
  if {[string match BUF* $master] && $master ne "BUFx16f_ASAP7_75t_R"} {
    replace_cell [get_cells -quiet [$driver getName]] BUFx16f_ASAP7_75t_R
    incr sized
  }
}
puts "probe: $sized crosser drivers sized to BUFx16f"
line upsized
