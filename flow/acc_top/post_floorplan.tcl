source $::env(SCAN_SWAP_TCL)

# STRIP GEOMETRY
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set halo [expr {round(1.08 * $dbu)}]

set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "acc_bank"} {
    lappend banks [list [[$inst getBBox] xMin] $inst]
  }
}
set banks [lmap entry [lsort -integer -index 0 $banks] { lindex $entry 1 }]
set first_box [[lindex $banks 0] getBBox]
set bank_top [expr {[$first_box yMax] + $halo}]
set north_top [$core yMax]
set center_x [expr {([$core xMin] + [$core xMax]) / 2}]

# REGIONS
# Each allocator stands in the north strip over its own bank, whose release and placement pins
# face it, and the ingest at the centre beside the north pins. Without the regions the placer
# spread both into the channels and the south strip, hundreds of microns from their pins.
# Members are found by patterns on their names without the netlist's escapes.
proc add_region {name boxes patterns} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  foreach box $boxes {
    odb::dbBox_create $region {*}$box
  }
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$block getInsts] {
    set inst_name [string map {\\ {}} [$inst getName]]
    foreach pattern $patterns {
      if {[regexp $pattern $inst_name]} {
        $group addInst $inst
        incr count
        break
      }
    }
  }
  if {$count == 0} {
    error "regions: no instance matches $patterns for $name"
  }
  puts "regions: $name holds $count instances"
}

# CENTRE CHANNEL
# Global placement keeps the logic out of the channel between the two middle banks. Run top-9
# placed about 2,800 cells of the free queue and its neighbours there, and global routing then
# overflowed by 43,000 tracks in and around it while the strips stayed nearly clear. Cutting the
# rows of every channel instead (runs top-10 and top-10b) left half-row registers and allocator
# buffers at the west end. The blockage goes with the regions after global placement, because
# detailed placement cannot move the repair buffers that land in it as far as the strips.
set middle [expr {[llength $banks] / 2}]
set bank_box [[lindex $banks $middle] getBBox]
set west_box [[lindex $banks [expr {$middle - 1}]] getBBox]
odb::dbBlockage_create $block [$west_box xMax] [$bank_box yMin] [$bank_box xMin] [$bank_box yMax]

set ingest_half [expr {round(48.0 * $dbu)}]
set ingest_x0 [expr {$center_x - $ingest_half}]
set ingest_x1 [expr {$center_x + $ingest_half}]
add_region ingest_region [list [list $ingest_x0 $bank_top $ingest_x1 $north_top]] {^u_ingest/}

# The free-granule counts cross the row to the registers at the west end through two relay
# registers, which stand in the allocator regions about two thirds and one third of the way.
# free_relay bit 64·s + 8·k + j is stage s of bit j of bank k.
proc relay_pattern {first_bit} {
  set bits {}
  for {set j 0} {$j < 8} {incr j} {
    lappend bits [expr {$first_bit + $j}]
  }
  return "^u_regs/free_relay\\\[([join $bits |])\\\]\\$"
}
set relays [dict create]
for {set k 0} {$k < [llength $banks]} {incr k} {
  dict lappend relays [expr {round(2.0 * $k / 3)}] [relay_pattern [expr {8 * $k}]]
  dict lappend relays [expr {round(1.0 * $k / 3)}] [relay_pattern [expr {64 + 8 * $k}]]
}

for {set k 0} {$k < [llength $banks]} {incr k} {
  set box [[lindex $banks $k] getBBox]
  set x0 [$box xMin]
  set x1 [$box xMax]
  if {$x0 < $ingest_x1 && $x1 > $ingest_x0} {
    if {$x0 < $ingest_x0} {
      set x1 [expr {$ingest_x0 - $halo}]
    } else {
      set x0 [expr {$ingest_x1 + $halo}]
    }
  }
  set patterns [list "^g_alloc\\\[$k\\\]\\.u_alloc/" "^beat_(valid|first|abort)\\\[$k\\\]" "^bank_rst_n\\\[$k\\\]"]
  if {[dict exists $relays $k]} {
    lappend patterns {*}[dict get $relays $k]
  }
  add_region alloc${k}_region [list [list $x0 $bank_top $x1 $north_top]] $patterns
}
