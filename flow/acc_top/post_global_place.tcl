source $::env(SCAN_STITCH_TCL)

# REGIONS
# The regions and the channel blockage serve global placement only. Detailed placement keeps
# every cell that is not a member out of a region, and the repair buffers that follow are not
# members, so the regions are removed once the cells are spread.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
set blockages 0
foreach blockage [$block getBlockages] {
  if {[$blockage getInstance] ne "NULL"} continue
  odb::dbBlockage_destroy $blockage
  incr blockages
}
puts "regions: $blockages placement blockage removed"
source $::env(TOP_CHANNEL_CLEAR_TCL)
clear_channels

# SCAN OUTPUT BUFFERS
# A chain can end far from the west edge, and the buffer at its end then drives the whole way to
# its port, where no slew limit makes the repair split the wire (-2,201 ps in run top-5). Each
# such buffer moves beside its port, so the long wire comes before a buffer input instead.
set core [$block getCoreArea]
foreach port [$block getBTerms] {
  if {![string match "scan_out*" [$port getName]]} continue
  set net [$port getNet]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set buffer [$iterm getInst]
    if {![string match "BUF*" [[$buffer getMaster] getName]]} continue
    set pin_box [$port getBBox]
    set x [expr {max([$core xMin], [$pin_box xMin])}]
    set y [expr {min(max([$core yMin], [$pin_box yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
    lassign [$buffer getLocation] buffer_x buffer_y
    if {abs($buffer_x - $x) + abs($buffer_y - $y) > 50 * [$block getDbUnitsPerMicron]} {
      $buffer setLocation $x $y
      puts "scan: [$buffer getName] moved beside [$port getName]"
    }
  }
}
