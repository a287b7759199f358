# FLOP DRIVE
# Synthesis maps every register to DFFHQNx1 and the scan swap keeps its drive, so each register starts its paths from
# an SDFHx1. At SS with a 10 ps clock edge, its QN rises in 117 ps into 11.5 fF and in 176 ps into 23 fF, against 56
# and 70 ps for SDFHx4 in SLVT (the kit's SS Liberty of the sequential cells). The resizer never picks a scan flop,
# since SDF* is barred so that it adds none, so a scan flop whose output is within the limit of failing setup is
# swapped to SDFHx4_ASAP7_75t_SL here, before the caller repairs timing. Only the drive and the threshold voltage
# change: the pins, the scan chains and the logic stay as they were.
proc upsize_launch_flops {slack_limit} {
  set strong SDFHx4_ASAP7_75t_SL
  set count 0
  set loads 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^SDFHx[1-4]_ASAP7_75t_[A-Z]+$} $master] || $master eq $strong} continue
    set qn [$inst findITerm QN]
    if {$qn eq "NULL" || [$qn getNet] eq "NULL"} continue
    set pin [sta::find_pin [$qn getName /]]
    if {$pin eq "NULL" || $pin eq ""} {
      error "flop_drive: no timing pin for [$inst getName]/QN"
    }
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack]} {
      error "flop_drive: no setup slack at [$inst getName]/QN ($slack)"
    }
    if {$slack >= $slack_limit} continue
    replace_cell [get_cells -of_objects [list $pin]] $strong
    incr count
  }
  puts [format "flop_drive: %d scan flops within %.0f ps of failing setup swapped to %s" $count $slack_limit $strong]
  return $count
}
