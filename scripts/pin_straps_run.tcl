# Runs the floorplan's check of the banks' edge pins against the top's M7 straps (flow/acc_top/pin_straps.tcl) on a
# database given by PIN_STRAPS_DB. PIN_STRAPS_SHIFT (um) first moves the first bank east, off the straps' step, to
# give the check a bad input.
read_db $::env(PIN_STRAPS_DB)
if {[info exists ::env(PIN_STRAPS_SHIFT)]} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "acc_bank"} {
      lassign [$inst getOrigin] x y
      $inst setPlacementStatus PLACED
      $inst setOrigin [expr {$x + round($::env(PIN_STRAPS_SHIFT) * $dbu)}] $y
      puts "pin_straps: [$inst getName] moved $::env(PIN_STRAPS_SHIFT) um east"
      break
    }
  }
}
source [file join [file dirname [info script]] .. flow acc_top pin_straps.tcl]
