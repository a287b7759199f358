# CHANNEL CLEARING
# Cells that land in the bank row, in a channel other than the first and the centre one or over a
# bank, move straight out to the nearer strip at the same x, and the next legalization puts them on
# its rows. In run top-17 the half bus registers' inverters and hold multiplexers, and the repair
# buffers on their nets, filled the channels beside the registers' gaps (1,025 cells of the top
# module and 1,036 buffers in four channels), and global routing overflowed where their wires left
# the channels over the banks' edges. The centre channel carries the north-south wires of the row
# and keeps its buffers. Legalization alone put a third of the moved cells back on the channels'
# rows, the nearest free ones, so the channels are blocked until placement ends; the slew repair's
# buffers over the banks then had no row within reach (DPL-0036, run top-20a) and move out too.
# The first channel keeps the register block's cells, about 1,200, which global placement puts
# there, beside the APB bridge at the west edge: it did not overflow in top-17, and moved out in
# top-20 they were packed over its mouth, where 1,723 of the detailed router's 2,349 violations
# after five passes lay (x 158 to 172 um, y 194 to 200 um).
proc channel_boxes {} {
  set block [ord::get_db_block]
  set banks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "acc_bank"} {
      lappend banks [list [[$inst getBBox] xMin] $inst]
    }
  }
  set banks [lmap entry [lsort -integer -index 0 $banks] { lindex $entry 1 }]
  set row_bottom [[[lindex $banks 0] getBBox] yMin]
  set row_top [[[lindex $banks 0] getBBox] yMax]
  set middle [expr {[llength $banks] / 2}]

  set channels {}
  for {set k 1} {$k < [llength $banks]} {incr k} {
    if {$k == 1 || $k == $middle} continue
    lappend channels [list [[[lindex $banks [expr {$k - 1}]] getBBox] xMax] $row_bottom \
                           [[[lindex $banks $k] getBBox] xMin] $row_top]
  }
  return $channels
}

# The blockage of a channel stops at the tap cells that end its rows, which must not overlap it.
proc channel_blockage_boxes {} {
  set boxes {}
  set channels [channel_boxes]
  set edges [lmap channel $channels { lassign $channel x0 - x1; list $x0 $x1 }]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set index 0
    foreach channel $channels {
      lassign $channel x0 y0 x1 y1
      if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1} {
        lassign [lindex $edges $index] left right
        if {[$box xMin] + [$box xMax] < $x0 + $x1} {
          set left [expr {max($left, [$box xMax])}]
        } else {
          set right [expr {min($right, [$box xMin])}]
        }
        lset edges $index [list $left $right]
      }
      incr index
    }
  }
  foreach channel $channels edge $edges {
    lassign $channel - y0 - y1
    lassign $edge x0 x1
    lappend boxes [list $x0 $y0 $x1 $y1]
  }
  return $boxes
}

proc clear_channels {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set halo [expr {round(1.08 * $dbu)}]
  set channels [channel_boxes]
  lassign [lindex $channels 0] - row_bottom - row_top
  set row_middle [expr {($row_bottom + $row_top) / 2}]
  set banks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "acc_bank"} {
      lappend banks [$inst getBBox]
    }
  }
  set row_west [tcl::mathfunc::min {*}[lmap box $banks { $box xMin }]]
  set row_east [tcl::mathfunc::max {*}[lmap box $banks { $box xMax }]]
  set easts [lsort -integer [lmap box $banks { $box xMax }]]
  set wests [lsort -integer [lmap box $banks { $box xMin }]]
  set kept {}
  foreach k [list 1 [expr {[llength $banks] / 2}]] {
    lappend kept [list [lindex $easts [expr {$k - 1}]] [lindex $wests $k]]
  }

  set moved 0
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$y <= $row_bottom || $y >= $row_top} continue
    if {$x <= $row_west || $x >= $row_east} continue
    set keep 0
    foreach span $kept {
      lassign $span x0 x1
      if {$x > $x0 && $x < $x1} {
        set keep 1
      }
    }
    if {$keep} continue
    if {$y > $row_middle} {
      set target [expr {$row_top + $halo}]
    } else {
      set target [expr {$row_bottom - $halo - [[$inst getMaster] getHeight]}]
    }
    $inst setLocation [$box xMin] $target
    incr moved
  }
  puts "channels: $moved cells moved to the strips"

  set blocked 0
  foreach box [channel_blockage_boxes] {
    if {[channel_blockage $box] eq ""} {
      odb::dbBlockage_create $block {*}$box
      incr blocked
    }
  }
  puts "channels: $blocked channels blocked"
  return $moved
}

proc channel_blockage {wanted} {
  foreach blockage [[ord::get_db_block] getBlockages] {
    set box [$blockage getBBox]
    if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] eq $wanted} {
      return $blockage
    }
  }
  return ""
}

proc open_channels {} {
  set opened 0
  foreach box [channel_blockage_boxes] {
    set blockage [channel_blockage $box]
    if {$blockage ne ""} {
      odb::dbBlockage_destroy $blockage
      incr opened
    }
  }
  puts "channels: $opened channels opened"
}
