source $::env(SCRIPTS_DIR)/load.tcl

# Every signal wire is routed again after the repair, on a new global route, since routing only the touched nets
# stalled at 1,745 violations between new and kept wires on top-27 (runs/top27_eco_touched_nets.patch).
# ECO_KEEP_GUIDES=1 gives the untouched nets their old guides back. On top-27's first round that took 30 router
# passes and gained 9 ps, while sizing the drivers of the nets across the bank row gained 60 (runs/top_closure.rst).

# DESIGN AND PARASITICS
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set round $::env(ECO_ROUND)
set source_odb $::env(ECO_SOURCE_ODB)
set source_spef $::env(ECO_SOURCE_SPEF)
set result $::env(RESULTS_DIR)/6_eco_$round
read_db $source_odb
set block [ord::get_db_block]

# Read the SPEF once per corner, or the fast corner's hold is a few ps off.
proc read_parasitics {spef} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

# The SPEF is read again after the SDC, whose port budgets need the extracted clock and whose loads would otherwise
# be timed wrongly.
read_parasitics $source_spef
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_FILE)
set_propagated_clock [all_clocks]
read_parasitics $source_spef
set_dont_use $::env(DONT_USE_CELLS)

# ROUND REPORT
proc eco_report {when} {
  set slew [sta::max_slew_violation_count]
  set capacitance [sta::max_capacitance_violation_count]
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  puts [format "eco: round %s %s: setup %.1f ps, tns %.1f ps, hold %.1f ps, %d slew, %d capacitance violations" \
    $::round $when $setup [sta::time_sta_ui [sta::total_negative_slack_cmd max]] $hold $slew $capacitance]
  report_check_types -max_slew -max_capacitance -violators > $::env(REPORTS_DIR)/6_eco_${::round}_$when.rpt
  report_checks -path_delay max -group_path_count 20 -format end -digits 1 >> $::env(REPORTS_DIR)/6_eco_${::round}_$when.rpt
  report_checks -path_delay min -group_path_count 20 -format end -digits 1 >> $::env(REPORTS_DIR)/6_eco_${::round}_$when.rpt
  return [expr {$slew == 0 && $capacitance == 0 && $hold >= 0}]
}
set clean [eco_report before]

# ROUND 2 EXIT
if {$round > 1 && $clean} {
  puts "eco: round $round: round [expr {$round - 1}] left nothing to mend"
  write_db $result.odb
  file copy -force $source_spef $result.spef
  write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
  write_db $::env(RESULTS_DIR)/6_1_fill.odb
  file copy -force $::env(RESULTS_DIR)/6_1_fill.sdc $::env(RESULTS_DIR)/6_final.sdc
  exit
}

# ECO SETUP
remove_fillers
set masters_before [dict create]
set locations_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
  dict set locations_before [$inst getName] [$inst getLocation]
}

# Pins of each net, to find the nets that the repair rewires (pin swaps and split nets included).
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set pins_before [$net getName] [net_pins $net]
}
source $::env(FASTROUTE_TCL)

# CLOCK LEAF SINKS
# The tree step halves a wide leaf until each part spans at most 40 um, so a flop further than that from its leaf
# buffer has moved since the tree was built. Such a flop moves to a sibling buffer (same input net and master) that
# stands within 10 um of it, and the router then routes both nets again. The round times the moved pin without its new
# wire, so a move here can hide a hold miss (top-31: -21.3 ps at a moved flop in sign-off).
set dbu [$block getDbUnitsPerMicron]
proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
proc inst_distance {a b} {
  lassign [inst_centre $a] ax ay
  lassign [inst_centre $b] bx by
  return [expr {(abs($ax - $bx) + abs($ay - $by)) / $::dbu}]
}
set leaf_moves 0
foreach driver [$block getInsts] {
  if {![string match clkbuf_* [$driver getName]]} continue
  set out [$driver findITerm Y]
  set in [$driver findITerm A]
  if {$out eq "NULL" || $in eq "NULL" || [$out getNet] eq "NULL" || [$in getNet] eq "NULL"} continue
  set siblings {}
  foreach iterm [[$in getNet] getITerms] {
    set other [$iterm getInst]
    if {$other ne $driver && [$iterm isInputSignal] && [[$other getMaster] getName] eq [[$driver getMaster] getName]} {
      lappend siblings $other
    }
  }
  foreach iterm [[$out getNet] getITerms] {
    set sink [$iterm getInst]
    if {$iterm eq $out || [[$sink getMaster] isBlock] || ![[$sink getMaster] isSequential]} continue
    set distance [inst_distance $sink $driver]
    if {$distance <= 40.0} continue
    set best ""
    set best_distance 10.0
    foreach other $siblings {
      set d [inst_distance $sink $other]
      if {$d <= $best_distance} {
        set best $other
        set best_distance $d
      }
    }
    if {$best eq ""} {
      puts [format "eco: clock pin of %s stays %.1f um from %s, no sibling buffer within 10 um" [$sink getName] \
        $distance [$driver getName]]
      continue
    }
    $iterm disconnect
    $iterm connect [[$best findITerm Y] getNet]
    incr leaf_moves
    puts [format "eco: clock pin of %s moves from %s (%.1f um) to %s (%.1f um)" [$sink getName] [$driver getName] \
      $distance [$best getName] $best_distance]
  }
}
puts "eco: $leaf_moves clock pins moved to a nearer leaf buffer"

# CLOCK TAP BALANCE
# A tap whose registers arrive more than three quarters of a buffer early gets buffers ahead of its tap buffer. The
# tree balanced the taps on placement estimates, and on top-23's extraction clktrunk_49_net came 36 to 67 ps early.
global tap_of_net
set tap_of_net [dict create]
proc clock_tap {net} {
  upvar #0 tap_of_net tap_of_net
  set path {}
  set tap ""
  for {set depth 0} {$depth < 60 && $net ne "NULL"} {incr depth} {
    set name [$net getName]
    if {[dict exists $tap_of_net $name]} {
      set tap [dict get $tap_of_net $name]
      break
    }
    lappend path $name
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    if {[string match clktrunk_* [[$driver getInst] getName]]} {
      set tap $name
      break
    }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  foreach name $path {
    dict set tap_of_net $name $tap
  }
  return $tap
}
set balance_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
# BUFx12 delay at SS
set balance_step 21.0
set sums [dict create]
set counts [dict create]
set register_sum 0.0
set register_count 0
foreach pin [all_registers -clock [get_clocks core_clk] -edge_triggered -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {[[[$iterm getInst] getMaster] isBlock]} continue
  set tap [clock_tap [$iterm getNet]]
  if {$tap eq ""} {
    error "eco: no trunk tap above [get_full_name $pin]"
  }
  set arrival [get_property $pin arrival_max_rise]
  dict incr counts $tap
  set sum [expr {[dict exists $sums $tap] ? [dict get $sums $tap] : 0.0}]
  dict set sums $tap [expr {$sum + $arrival}]
  set register_sum [expr {$register_sum + $arrival}]
  incr register_count
}
set register_mean [expr {$register_sum / $register_count}]
set balance_buffers 0
dict for {tap count} $counts {
  set mean [expr {[dict get $sums $tap] / $count}]
  set early [expr {$register_mean - $mean}]
  set stages [expr {$early > 0.75 * $balance_step ? int(round($early / $balance_step)) : 0}]
  puts [format "eco: tap %s %d registers, mean %.1f ps against %.1f, %d buffers" $tap $count $mean $register_mean $stages]
  if {$stages == 0} continue
  set tap_buffer [[[$block findNet $tap] getFirstOutput] getInst]
  set input [$tap_buffer findITerm A]
  set net [$input getNet]
  $input disconnect
  for {set i 0} {$i < $stages} {incr i} {
    set inst [odb::dbInst_create $block $balance_master "clkrebalance_${round}_${balance_buffers}"]
    $inst setLocation {*}[$tap_buffer getLocation]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    set net [odb::dbNet_create $block "clkrebalance_${round}_${balance_buffers}_net"]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
    incr balance_buffers
  }
  $input connect $net
}
global_connect
puts "eco: $balance_buffers buffers ahead of early taps"
eco_report balanced

# FLOP DRIVE
# On the extracted wires, every scan flop that is still within 20 ps of failing setup gets the strong drive.
source $::env(TOP_FLOP_DRIVE_TCL)
upsize_launch_flops 20
eco_report flops

# SLEW AND CAPACITANCE
# New wires are estimated with top-25's extracted figures for 50 to 200 um nets (scripts/wire_calibration.*). Round 1
# repairs to 270 ps, because a detour around a channel can double a routed wire, and round 2 to 300 ps, because the
# flow's extraction reads slews slightly faster than sign-off's.
source $::env(LAYER_PARASITICS_FILE)
set_wire_rc -signal -resistance 2.80E-02 -capacitance 2.00E-01
set_max_transition [expr {$round == 1 ? 270 : 300}] [current_design]
repair_design -cap_margin 10 -verbose

# SCAN ENABLE FANOUT
# The scan enable reaches the flops through buffers that each drive 40 to 55 SE pins, packed in a cluster and wired on
# M2 and M3. repair_design estimates such a net at 254 ps at SS (u_free_queue/queue_index[19], top-34) where
# sign-off's extraction gives 446 ps, so it leaves them: 313 of the 534 slew pins of top-34's sign-off checks were SE
# pins. Each net with more than 12 SE loads is split here by halving its loads along the longer side of their box
# until each part has 12 at most, and each part gets a buffer of its own at its centre. The enable is constant in
# both modes, so these buffers time no path.
proc se_split_groups {pins limit} {
  if {[llength $pins] <= $limit} {
    return [list $pins]
  }
  set xs [lmap entry $pins { lindex $entry 1 }]
  set ys [lmap entry $pins { lindex $entry 2 }]
  set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                   [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -real -index $index $pins]
  set half [expr {[llength $sorted] / 2}]
  return [concat [se_split_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                 [se_split_groups [lrange $sorted $half end] $limit]]
}
set se_limit 12
set se_buffer BUFx4f_ASAP7_75t_R
set se_by_net [dict create]
foreach pin [get_pins -hierarchical */SE] {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} continue
  set box [[$iterm getInst] getBBox]
  dict lappend se_by_net [[$iterm getNet] getName] \
    [list [get_full_name $pin] [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
set se_nets 0
set se_buffers 0
dict for {net_name pins} $se_by_net {
  if {[llength $pins] <= $se_limit} continue
  incr se_nets
  foreach group [se_split_groups $pins $se_limit] {
    set x 0.0
    set y 0.0
    foreach entry $group {
      set x [expr {$x + [lindex $entry 1] / [llength $group]}]
      set y [expr {$y + [lindex $entry 2] / [llength $group]}]
    }
    insert_buffer -buffer_cell $se_buffer -load_pins [get_pins [lmap entry $group { lindex $entry 0 }]] \
      -location [list [format %.3f $x] [format %.3f $y]] -buffer_name se_split_ -net_name se_split_net_
    incr se_buffers
  }
}
puts "eco: $se_buffers scan enable buffers on $se_nets nets with more than $se_limit SE loads"
if {$se_nets == 0} {
  error "eco: no scan enable net with more than $se_limit SE loads; the SE pins were not found"
}

# SETUP
repair_timing -setup -setup_margin 0 -repair_tns 10 -verbose

# HOLD
# The margin covers the new buffers' wires and the nets that the router moves. Top-32's round repaired to 8 ps, as
# in the bank, and its extraction then missed by up to 10.9 ps (u_regs/error[0]) at 4 endpoints; 608 endpoints were
# under 15 ps there and 2,594 under 20 ps.
repair_timing -hold -hold_margin 15 -max_buffer_percent 2 -verbose

eco_report repaired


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
puts "eco: [llength $changed_insts] new or resized cells"

# CHANNELS
# New signal cells leave the channels between the banks, which are blocked while they are legalized, because top-25's
# slew buffers there ran their wires along the channel on its lowest layers. Balance buffers stay with their tap
# buffers over the banks' clock pins.
source $::env(TOP_CHANNEL_CLEAR_TCL)
set bank_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "acc_bank"} {
    lappend bank_boxes [list [[$inst getBBox] xMin] [[$inst getBBox] yMin] [[$inst getBBox] xMax] [[$inst getBBox] yMax]]
  }
}
set bank_boxes [lsort -integer -index 0 $bank_boxes]
set channels {}
for {set k 1} {$k < [llength $bank_boxes]} {incr k} {
  lassign [lindex $bank_boxes [expr {$k - 1}]] - y0 x0 y1
  lappend channels [list $x0 $y0 [lindex $bank_boxes $k 0] $y1]
}
proc in_channel {inst} {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach channel $::channels {
    lassign $channel x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return 1
    }
  }
  return 0
}

set balance_insts {}
set signal_insts {}
foreach inst $changed_insts {
  if {[string match clkrebalance_* [$inst getName]]} {
    lappend balance_insts $inst
  } else {
    lappend signal_insts $inst
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst $balance_insts {
  $inst setPlacementStatus LOCKED
}

lassign [lindex $channels 0] - row_bottom - row_top
set row_middle [expr {($row_bottom + $row_top) / 2}]
set leaving {}
foreach inst $signal_insts {
  $inst setPlacementStatus PLACED
  if {[in_channel $inst]} {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    lappend leaving [list $inst $x [expr {$y > $row_middle ? "north" : "south"}]]
  }
}
puts "eco: [llength $leaving] new cells leave the channels"
spread_to_strips $leaving $row_bottom $row_top [expr {round(1.08 * [$block getDbUnitsPerMicron])}]
set channel_blockages [lmap channel $channels { odb::dbBlockage_create $block {*}$channel }]
# A repair buffer over the middle of a bank lies up to 69 um from the nearest strip row, beyond the legalizer's
# default reach of 500 sites and 100 rows (27 um each way); on top-33 one repair buffer (wire29613) found no site
# within that reach and stopped the round.
detailed_placement -max_displacement {100 80}
foreach blockage $channel_blockages {
  odb::dbBlockage_destroy $blockage
}
foreach inst [concat $locked_insts $balance_insts] {
  $inst setPlacementStatus PLACED
}
set in_channels [llength [lmap inst $signal_insts { if {![in_channel $inst]} continue; set inst }]]
if {$in_channels > 0} {
  error "eco: $in_channels new or resized signal cells in the channels"
}
check_placement -verbose

# NETS ACROSS THE BANK ROW
# A net between the strips south and north of the banks spans at least 137 um with no room for a repeater, and
# the global router sends most such nets down a channel on M3 or M5. On top-27's first round 234 of 319 were
# driven by a BUFx2, with 0.8 to 1.2 ns edges at the far end. Every buffer that drives one becomes a BUFx16f. This
# follows legalization, because a repeater that the repair puts over a bank only crosses once moved to a strip.
set strong_buffer BUFx16f_ASAP7_75t_R
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set bank_bottoms {}
set bank_tops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "acc_bank"} {
    lappend bank_bottoms [expr {[[$inst getBBox] yMin] / $dbu}]
    lappend bank_tops [expr {[[$inst getBBox] yMax] / $dbu}]
  }
}
set strip_south [tcl::mathfunc::min {*}$bank_bottoms]
set strip_north [tcl::mathfunc::max {*}$bank_tops]
set sized_insts {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
  set south 0
  set north 0
  set driver ""
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} continue
    set y [expr {[lindex [$inst getLocation] 1] / $dbu}]
    if {$y < $strip_south} {
      incr south
    }
    if {$y > $strip_north} {
      incr north
    }
    if {[$iterm isOutputSignal]} {
      set driver $inst
    }
  }
  if {$south == 0 || $north == 0 || $driver eq ""} continue
  set master [[$driver getMaster] getName]
  if {[string match BUF* $master] && $master ne $strong_buffer} {
    replace_cell [get_cells [$driver getName]] $strong_buffer
    lappend sized_insts $driver
  }
}
puts "eco: [llength $sized_insts] drivers of nets across the bank row sized to $strong_buffer"

set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $sized_insts $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
set channel_blockages [lmap channel $channels { odb::dbBlockage_create $block {*}$channel }]
detailed_placement -max_displacement {100 80}
foreach blockage $channel_blockages {
  odb::dbBlockage_destroy $blockage
}
foreach inst $held {
  $inst setPlacementStatus PLACED
}
set in_channels [llength [lmap inst $sized_insts { if {![in_channel $inst]} continue; set inst }]]
if {$in_channels > 0} {
  error "eco: $in_channels sized drivers in the channels"
}
check_placement -verbose
eco_report sized

if {[info exists ::env(ECO_REPAIR_ONLY)] && $::env(ECO_REPAIR_ONLY) == 1} {
  # A trial of the repair alone: the database is written unrouted, under a name that no later step reads.
  write_db $::env(RESULTS_DIR)/6_eco_${round}_repaired_unrouted.odb
  exit
}

# FILL
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

# ROUTING
# Touched nets: those of new, resized or moved cells, and every net whose pin list changed.
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters_before $name] && [dict get $masters_before $name] eq [[$inst getMaster] getName]
      && [dict get $locations_before $name] eq [$inst getLocation]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] 1
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    dict set touched $name 1
  }
}

# Guides of the untouched nets, in the order that the database lists them.
set kept_guides [dict create]
set kept_count 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched [$net getName]]} continue
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set via_layer [$guide getViaLayer]
    lappend guides [list [[$guide getLayer] getName] [expr {$via_layer eq "NULL" ? "" : [$via_layer getName]}] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
  }
  if {[llength $guides] == 0} continue
  dict set kept_guides [$net getName] $guides
  incr kept_count [llength $guides]
}

set destroyed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "eco: $destroyed nets to route again, [dict size $touched] of them touched"

# M7 OVER THE BANKS
# OpenROAD's global router closes a routing layer over a macro where the layers above and below it are both closed
# there, counting a layer beyond the routing range as closed. With M7 as the top layer and the banks obstructing M1 to
# M6, it closes M7 over every bank, so the 317 signal nets from the south strip to the north strip all cross the bank
# row in the channels, on M3 and M5: on top-34 their wires ran up to 400 um for a span of 140 um, and 8.4 kohm
# gave 1.06 ns edges at SS. With M8 in the router's signal range at no capacity, M7 stays open over the banks and no
# guide lies on M8; with M7 at its full capacity as well, 191 of the 317 nets cross the row on M7 over a bank, against
# 1, and 28 pass more than 10 um beside their pins' x range, against 131 with M8 alone (global routing trials on
# top-34's route-stage database, runs/top34_build.rst). The detailed router keeps to M2 to M7.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-M8
set_global_routing_layer_adjustment M8 1.0
set_global_routing_layer_adjustment M7 0.0

# The whole die is globally routed again, since on top-25 the incremental router's end step had not finished after
# 30 minutes where a full run took 11.
set grt_args [list -congestion_report_file $::env(REPORTS_DIR)/6_eco_congestion.rpt {*}$::env(GLOBAL_ROUTE_ARGS)]
if {[env_var_equals ENABLE_RESISTANCE_AWARE 1]} {
  lappend grt_args -resistance_aware
}
log_cmd global_route {*}$grt_args

# Back to the kept guides. The database lists a net's guides newest first, hence the reversed order.
if {![env_var_equals ECO_KEEP_GUIDES 1]} {
  set kept_guides [dict create]
  set kept_count 0
}
set tech [[ord::get_db] getTech]
dict for {name guides} $kept_guides {
  set net [$block findNet $name]
  $net clearGuides
  foreach guide [lreverse $guides] {
    lassign $guide layer via_layer x0 y0 x1 y1 congested jumper to_term
    set via_layer [expr {$via_layer eq "" ? "NULL" : [$tech findLayer $via_layer]}]
    set box [odb::Rect eco_guide_box $x0 $y0 $x1 $y1]
    set new_guide [odb::dbGuide_create $net [$tech findLayer $layer] $via_layer $box $congested]
    if {$jumper} {
      $new_guide setIsJumper 1
    }
    if {$to_term} {
      $new_guide setIsConnectedToTerm 1
    }
  }
}
puts "eco: [dict size $kept_guides] untouched nets keep their $kept_count guides"

foreach guide_net [$block getNets] {
  foreach guide [$guide_net getGuides] {
    if {[[$guide getLayer] getName] eq "M8"} {
      error "eco: a guide of [$guide_net getName] lies on M8"
    }
  }
}
# The detailed router takes its layers from set_routing_layers.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set route_args [list -output_drc $::env(REPORTS_DIR)/6_eco_route_drc.rpt -verbose 1 -drc_report_iter_step 5]
detailed_route {*}$route_args

if {![design_is_routed]} {
  error "eco: nets left unrouted"
}

# RESULTS
# The databases are written before the extraction, because extract_parasitics drops the router's patches.
write_db $result.odb
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc

# EXTRACTED CHECK
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $result.spef
read_parasitics $result.spef
eco_report extracted
file copy -force $::env(RESULTS_DIR)/6_1_fill.sdc $::env(RESULTS_DIR)/6_final.sdc
