# CLOCK TRUNK
# The stock tree builder spread the top's registers over 753 to 984 ps of insertion and the banks'
# clock pins over 501 to 712 ps in run top-11 (skew 289 ps), on a row 1,217 um long. The trunk
# here runs from the clk pin at the north centre down the centre channel to the middle of the row's
# height, splits there into two equal branches, one up to the north strip and one down to the south
# strip, and in each strip spreads as a binary tree to one tap in each bank's column. Sibling
# branches have the same length and the same number of repeaters, so every tap is reached at the
# same time. The tree builder then builds a tree below each tap for the registers of the column's
# north or south half. A tap for the whole column was moved by the tree builder to its sinks'
# centroid, over the bank, and legalized into the south strip (trial on run top-11's placement).
# A bank's flops lie about 190 ps behind its clock pin (its timing view), so the pin hangs on the
# net one level above its north tap, about 65 ps ahead of the tap, and the tree builder delays it
# further against the registers on that net's other taps.
# The flow sources this file inside a procedure; the procedures below share these globals.
global block core buffer_master segment trunk_count tap_nets tap_parents
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
if {$buffer_master eq "NULL"} {
  error "clock_trunk: no BUFx12_ASAP7_75t_L"
}
# Repeaters stand at most this far apart, which keeps the trunk's slew under the clock limit.
set segment [expr {round(76.0 * $dbu)}]

set clk_port [$block findBTerm clk]
set clk_net [$clk_port getNet]
if {$clk_net eq "NULL"} {
  error "clock_trunk: the clk port has no net"
}

# BANKS AND COLUMNS
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "acc_bank"} {
    lappend banks [list [[$inst getBBox] xMin] $inst]
  }
}
set banks [lmap entry [lsort -integer -index 0 $banks] { lindex $entry 1 }]
if {[llength $banks] != 8} {
  error "clock_trunk: [llength $banks] banks, not 8"
}
set row_box [[lindex $banks 0] getBBox]
set row_middle [expr {([$row_box yMin] + [$row_box yMax]) / 2}]
set north_y [expr {[$row_box yMax] + round(3.0 * $dbu)}]
set south_y [expr {[$row_box yMin] - round(3.0 * $dbu) - [$buffer_master getHeight]}]
set middle [expr {[llength $banks] / 2}]
set channel_x [expr {([[[lindex $banks [expr {$middle - 1}]] getBBox] xMax] + [[[lindex $banks $middle] getBBox] xMin]) / 2}]

# TRUNK BUILDING
set trunk_count 0
proc trunk_buffer {x y input_net} {
  upvar #0 block block buffer_master buffer_master trunk_count trunk_count
  set name "clktrunk_$trunk_count"
  incr trunk_count
  set inst [odb::dbInst_create $block $buffer_master $name]
  $inst setLocation [expr {$x - [$buffer_master getWidth] / 2}] $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  set output_net [odb::dbNet_create $block "${name}_net"]
  $output_net setSigType CLOCK
  [$inst findITerm Y] connect $output_net
  return $output_net
}

# A straight branch from (x0, y0) to (x1, y1) with its repeaters evenly spaced; returns the net
# at its end.
proc trunk_branch {net x0 y0 x1 y1} {
  upvar #0 segment segment
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set steps [expr {max(1, int(ceil(double($length) / $segment)))}]
  for {set i 1} {$i <= $steps} {incr i} {
    set net [trunk_buffer [expr {$x0 + ($x1 - $x0) * $i / $steps}] [expr {$y0 + ($y1 - $y0) * $i / $steps}] $net]
  }
  return $net
}

# Taps stand over the banks' clock pins, so the nodes above them fall in the channels. Each node of a
# strip's tree stands at the mean of its children.
set tap_x {}
foreach bank $banks {
  set pin [$bank findITerm clk]
  lappend tap_x [expr {([[$pin getBBox] xMin] + [[$pin getBBox] xMax]) / 2}]
}
proc tree_x {xs} {
  if {[llength $xs] == 1} {
    return [lindex $xs 0]
  }
  set half [expr {[llength $xs] / 2}]
  return [expr {([tree_x [lrange $xs 0 [expr {$half - 1}]]] + [tree_x [lrange $xs $half end]]) / 2}]
}
proc trunk_tree {net x y xs} {
  upvar #0 tap_nets tap_nets tap_parents tap_parents
  if {[llength $xs] == 1} {
    lappend tap_parents $net
    lappend tap_nets [trunk_branch $net $x $y [lindex $xs 0] $y]
    return
  }
  set half [expr {[llength $xs] / 2}]
  foreach part [list [lrange $xs 0 [expr {$half - 1}]] [lrange $xs $half end]] {
    if {[llength $part] == 1} {
      trunk_tree $net $x $y $part
    } else {
      set part_x [tree_x $part]
      trunk_tree [trunk_branch $net $x $y $part_x $y] $part_x $y $part
    }
  }
}

# SINKS
# Each column runs between the middles of the channels on either side of its bank; the end
# columns reach the die's edges. Its north half holds the bank's clock pin.
set bounds {}
for {set k 0} {$k < [llength $banks]} {incr k} {
  set box [[lindex $banks $k] getBBox]
  if {$k == [llength $banks] - 1} {
    set east [$core xMax]
  } else {
    set east [expr {([$box xMax] + [[[lindex $banks [expr {$k + 1}]] getBBox] xMin]) / 2}]
  }
  lappend bounds $east
}
set sinks [$clk_net getITerms]

# TRUNK
# The root buffer stands at the clk pin and drives down the centre channel to the split.
set port_box [[lindex [$clk_port getBPins] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set root_x [tree_x $tap_x]
set net [trunk_buffer $port_x [expr {[$core yMax] - [$buffer_master getHeight]}] $clk_net]
set net [trunk_branch $net $port_x [expr {[$core yMax] - [$buffer_master getHeight]}] $channel_x $north_y]
set split [trunk_branch $net $channel_x $north_y $channel_x $row_middle]
set tap_nets {}
set tap_parents {}
foreach strip_y [list $north_y $south_y] {
  set strip_net [trunk_branch $split $channel_x $row_middle $channel_x $strip_y]
  set strip_net [trunk_branch $strip_net $channel_x $strip_y $root_x $strip_y]
  trunk_tree $strip_net $root_x $strip_y $tap_x
}

# The sinks move to the taps: north taps first, in column order, then south taps.
set moved 0
foreach iterm $sinks {
  set inst [$iterm getInst]
  if {[string match clktrunk_* [$inst getName]]} continue
  lassign [$inst getLocation] x y
  set column [expr {[llength $banks] - 1}]
  for {set k 0} {$k < [llength $banks]} {incr k} {
    if {$x < [lindex $bounds $k]} {
      set column $k
      break
    }
  }
  $iterm disconnect
  if {[$inst getMaster] eq [[lindex $banks 0] getMaster]} {
    $iterm connect [lindex $tap_parents $column]
  } else {
    set side [expr {$y >= $row_middle ? 0 : 1}]
    $iterm connect [lindex $tap_nets [expr {$side * [llength $banks] + $column}]]
  }
  incr moved
}
global_connect
set ::clock_taps [lmap net $tap_nets { $net getName }]
puts "clock_trunk: $trunk_count buffers, $moved sinks on [llength $tap_nets] taps"

# The tree builder works below the taps and the banks' nets only, and on the APB clock's net,
# which the list must name too: left out (run top-20), pclk drove its 61 registers straight from
# the port, with a clock slew of 108 ps at TT against the limit of 60 in the sign-off run.
set apb_port [$block findBTerm pclk]
if {$apb_port eq "NULL" || [$apb_port getNet] eq "NULL"} {
  error "clock_trunk: no net on the pclk port"
}
set apb_net [$apb_port getNet]
# Clusters of sinks are at most 25 um across. Without the limit, in the register block, which stands
# in a channel 10 um wide, two leaf nets of 19 and 20 flops ran along the channel, with a clock slew of 104 ps at SS
# (a trial on the bank's early views) and 84.5 ps at TT in top-22's sign-off run, against its limit of 60 at TT.
set ::env(CTS_ARGS) [list -sink_clustering_enable -sink_clustering_max_diameter 25 -repair_clock_nets \
                       -buf_list $::env(CTS_BUF_LIST) \
                       -clk_nets [concat [lmap net [concat $tap_nets [lrange $tap_parents 0 [expr {[llength $banks] - 1}]]] { $net getName }] \
                                          [list [$apb_net getName]]]]
puts "clock_trunk: tree builder nets [llength [lindex $::env(CTS_ARGS) end]], pclk's [$apb_net getName] with [llength [$apb_net getITerms]] pins"
