# BANK PINS AGAINST THE M7 STRAPS
# Run after the power grid is built. A top wire reaches a bank's M6 edge pin from M7 on the pin's centre track; a
# supply strap on M7 over that track, or nearer than the wide-wire spacing of 0.072 um to the wire's edge, leaves only
# a way in from M5 through the bank's obstruction. The check fails on any such pin.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set wire_half 0.016
set spacing 0.072

set straps {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} { continue }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} { continue }
      if {[[$box getTechLayer] getName] ne "M7"} { continue }
      lappend straps [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
    }
  }
}
if {[llength $straps] == 0} {
  error "pin_straps: no M7 supply straps in the database"
}

set pins 0
set bad {}
set nearest 1e9
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "acc_bank"} { continue }
  # The banks stand in R0 (or MX, which keeps x), so a pin's x is the bank's origin plus its own.
  if {[$inst getOrient] ni {R0 MX}} {
    error "pin_straps: [$inst getName] in [$inst getOrient], which this check does not transform"
  }
  set origin_x [lindex [$inst getOrigin] 0]
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} { continue }
    foreach mpin [$mterm getMPins] {
      foreach geometry [$mpin getGeometry] {
        if {[[$geometry getTechLayer] getName] ne "M6"} { continue }
        set x [expr {($origin_x + ([$geometry xMin] + [$geometry xMax]) / 2.0) / $dbu}]
        incr pins
        foreach strap $straps {
          lassign $strap left right
          set gap [expr {max($left - $x, $x - $right) - $wire_half}]
          set nearest [expr {min($nearest, $gap)}]
          if {$gap < $spacing - 1e-6} {
            lappend bad [format "%s/%s at x %.3f: %.3f um from the strap at %.3f to %.3f" \
              [$inst getName] [$mterm getName] $x $gap $left $right]
          }
        }
      }
    }
  }
}
if {$pins == 0} {
  error "pin_straps: no bank pins on M6 in the database"
}
puts [format "pin_straps: %d bank pins on M6, %d M7 straps; nearest wire edge to a strap %.3f um" \
  $pins [llength $straps] $nearest]
if {[llength $bad] > 0} {
  foreach line [lrange $bad 0 19] { puts "pin_straps: $line" }
  error "pin_straps: [llength $bad] bank pins under or beside an M7 strap"
}
