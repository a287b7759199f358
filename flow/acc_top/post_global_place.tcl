source $::env(SCAN_STITCH_TCL)

# REGIONS
# The regions serve global placement only. Detailed placement keeps every cell that is not a
# member out of a region, and the repair buffers that follow are not members, so the regions
# are removed once the cells are spread.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
