# CLOCK LEAVES
# The tree builder places each leaf buffer at its branch point, and where that lies over a bank, legalization takes
# it to the nearest free row. In a trial on the bank's early views, leaf buffers of the register block (channel 0,
# 10 um wide) stood in the south strip, 50 to 75 um from their flops, and one leaf net ran 75 um from the strip into
# the channel, with a clock slew of 104 ps at SS at 57 register clock pins; top-22's sign-off run read 84.5 ps at TT
# there, against 60. Here a leaf net whose flops spread over more than 40 um (width and height) is halved
# at the median of its longer side, and each half again until every part spans at most that. Each part gets a buffer
# of the leaf's own type, driven from the leaf buffer's input, at the centre of its flops. A cut along one side only
# left top-31 with a part whose buffer drove flops 98 to 118 um away. A leaf buffer more than 15 um from the centre
# of its flops moves there. The moved and new buffers are then legalized.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set span_limit [expr {40.0 * $dbu}]
set leaf_limit [expr {15.0 * $dbu}]

proc leaf_centre {iterms} {
  set sx 0.0
  set sy 0.0
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    set sx [expr {$sx + ([$box xMin] + [$box xMax]) / 2.0}]
    set sy [expr {$sy + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  return [list [expr {$sx / [llength $iterms]}] [expr {$sy / [llength $iterms]}]]
}
proc span {points} {
  set xs [lmap p $points { lindex $p 0 }]
  set ys [lmap p $points { lindex $p 1 }]
  return [list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
    [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}
proc halve {points limit} {
  lassign [span $points] width height
  if {$width + $height <= $limit || [llength $points] < 2} {
    return [list $points]
  }
  set points [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $points]
  set middle [expr {[llength $points] / 2}]
  return [concat [halve [lrange $points 0 [expr {$middle - 1}]] $limit] [halve [lrange $points $middle end] $limit]]
}
proc place_at_centre {inst centre} {
  set box [$inst getBBox]
  lassign $centre cx cy
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {round($cx - ([$box xMax] - [$box xMin]) / 2.0)}] \
    [expr {round($cy - ([$box yMax] - [$box yMin]) / 2.0)}]
}

set leaves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} { continue }
  set in ""
  set out ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { set out $iterm } elseif {[$iterm isInputSignal]} { set in $iterm }
  }
  if {$out eq "" || $in eq "" || [$out getNet] eq "NULL" || [$in getNet] eq "NULL"} { continue }
  set sinks {}
  set leaf 1
  foreach iterm [[$out getNet] getITerms] {
    if {$iterm eq $out} { continue }
    # The tree builder's dummy loads (clkload*) stay with the flops around them.
    if {![[[$iterm getInst] getMaster] isSequential] && ![string match clkload* [[$iterm getInst] getName]]} {
      set leaf 0
      break
    }
    lappend sinks $iterm
  }
  if {$leaf && [llength $sinks] > 0} { lappend leaves [list $inst $in $out $sinks] }
}

set split 0
set added 0
set moved 0
foreach leaf $leaves {
  lassign $leaf inst in out sinks
  set points {}
  foreach iterm $sinks {
    set box [[$iterm getInst] getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
  }
  lassign [span $points] width height
  set groups [halve $points $span_limit]
  if {[llength $groups] > 1} {
    set parts [llength $groups]
    for {set part 0} {$part < $parts} {incr part} {
      set group [lmap p [lindex $groups $part] { lindex $p 2 }]
      if {$part == 0} {
        place_at_centre $inst [leaf_centre $group]
        continue
      }
      set name "[$inst getName]_part$part"
      set buffer [odb::dbInst_create $block [$inst getMaster] $name]
      set net [odb::dbNet_create $block "${name}_net"]
      $net setSigType CLOCK
      [$buffer findITerm [[$in getMTerm] getName]] connect [$in getNet]
      [$buffer findITerm [[$out getMTerm] getName]] connect $net
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $net
      }
      place_at_centre $buffer [leaf_centre $group]
      incr added
    }
    incr split
    puts [format "clock_leaves: %s split into %d parts (%d flops over %.1f by %.1f um)" [$inst getName] $parts \
      [llength $sinks] [expr {$width / double($dbu)}] [expr {$height / double($dbu)}]]
    continue
  }
  set centre [leaf_centre $sinks]
  set box [$inst getBBox]
  set distance [expr {abs([lindex $centre 0] - ([$box xMin] + [$box xMax]) / 2.0) + \
                      abs([lindex $centre 1] - ([$box yMin] + [$box yMax]) / 2.0)}]
  if {$distance > $leaf_limit} {
    place_at_centre $inst $centre
    incr moved
    puts [format "clock_leaves: %s moved %.1f um to the centre of its %d flops" [$inst getName] \
      [expr {$distance / $dbu}] [llength $sinks]]
  }
}
puts "clock_leaves: [llength $leaves] leaf nets, $split split with $added new buffers, $moved buffers moved"
if {$split + $moved > 0} {
  detailed_placement
}
