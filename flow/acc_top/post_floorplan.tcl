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
# The placer keeps other cells out of a region, so no region spans a whole bank: in run top-11
# the allocator regions did, the north strip had room only in the channels, and the bus
# registers of the halves went to the south strip (mean y 52 um), under the banks whose north
# pins they drive (setup -623 ps at placement, and the channels overflowed with their wires).
# Each region is sized to its members, and the bus registers of each half get one of their own.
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
# buffers at the west end. Blockages in all seven channels (run top-19a) took the placer's free
# area in every region below zero (GPL-0302, then GPL-0304), since it subtracts every blockage of
# the die from each region, so the other channels are cleared after placement instead. The
# blockage goes with the regions after global placement, because detailed placement cannot move
# the repair buffers that land in it as far as the strips.
set middle [expr {[llength $banks] / 2}]
set bank_box [[lindex $banks $middle] getBBox]
set west_box [[lindex $banks [expr {$middle - 1}]] getBBox]
odb::dbBlockage_create $block [$west_box xMax] [$bank_box yMin] [$bank_box xMin] [$bank_box yMax]

set ingest_half [expr {round(48.0 * $dbu)}]
set ingest_x0 [expr {$center_x - $ingest_half}]
set ingest_x1 [expr {$center_x + $ingest_half}]
# The core reset synchronizer stands with the ingest beside the rst_n pin. Placed on its own, it
# was pulled toward its copies, and the reset's path to the west end took 941 ps of the 943 ps
# allowed (run top-14).
add_region ingest_region [list [list $ingest_x0 $bank_top $ingest_x1 $north_top]] {^u_ingest/ ^u_core_reset_sync/}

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

# An allocator is about 550 um2 of cells. In regions of 60 um (run top-12), global routing kept 300 to 450 tracks
# of overflow in the allocators of banks 2 and 5, which the ingest bus crosses twice, to and from the register of
# its half. With 100 um (run top-14), the bus registers between them were packed into 48 um and overflowed by
# 4,700 tracks there. Regions of 80 um leave room for the bus registers in two gaps.
set alloc_half [expr {round(40.0 * $dbu)}]
set alloc_spans {}
for {set k 0} {$k < [llength $banks]} {incr k} {
  set box [[lindex $banks $k] getBBox]
  set center [expr {([$box xMin] + [$box xMax]) / 2}]
  set x0 [expr {$center - $alloc_half}]
  set x1 [expr {$center + $alloc_half}]
  # A region beside the ingest's moves clear of it, whole: global placement subtracts the area of
  # every fixed cell of the die (1,373 um2 of taps) from each region's, so a region clipped to
  # 46 um failed with GPL-0301.
  if {$x0 < $ingest_x1 && $x1 > $ingest_x0} {
    if {$center < $center_x} {
      set x1 [expr {$ingest_x0 - $halo}]
      set x0 [expr {$x1 - 2 * $alloc_half}]
    } else {
      set x0 [expr {$ingest_x1 + $halo}]
      set x1 [expr {$x0 + 2 * $alloc_half}]
    }
  }
  set patterns [list "^g_alloc\\\[$k\\\]\\.u_alloc/" "^beat_(valid|first|abort)\\\[$k\\\]" "^bank_rst_n\\\[$k\\\]"]
  if {[dict exists $relays $k]} {
    lappend patterns {*}[dict get $relays $k]
  }
  add_region alloc${k}_region [list [list $x0 $bank_top $x1 $north_top]] $patterns
  lappend alloc_spans [list $x0 $x1]
}

# The bus register of each half stands in the north strip in the two gaps on either side of the allocator of its
# third bank from the outer end, so that it reaches the outer banks' north pins and the ingest alike. Each gap holds
# half of the data bits: given both gaps as one region (run top-16), the placer packed the registers into the gap
# nearer the ingest, and global routing overflowed there by 31,000 tracks after 5 passes, as in top-14's 48 um region.
# Bits 256·h to 256·h + 255 of half_data, 8·h to 8·h + 7 of half_index and bit h of the CTRL copies belong to half h.
proc bit_pattern {name first count} {
  set bits {}
  for {set j 0} {$j < $count} {incr j} {
    lappend bits [expr {$first + $j}]
  }
  return "^$name\\\[([join $bits |])\\\]\\$"
}
proc alloc_gap {spans west halo bottom top} {
  set x0 [expr {[lindex $spans $west 1] + $halo}]
  set x1 [expr {[lindex $spans [expr {$west + 1}] 0] - $halo}]
  return [list $x0 $bottom $x1 $top]
}
foreach h {0 1} middle {2 5} {
  set outer_gap [alloc_gap $alloc_spans [expr {$h == 0 ? $middle - 1 : $middle}] $halo $bank_top $north_top]
  set inner_gap [alloc_gap $alloc_spans [expr {$h == 0 ? $middle : $middle - 1}] $halo $bank_top $north_top]
  add_region half${h}_outer_region [list $outer_gap] [list [bit_pattern half_data [expr {256 * $h}] 128]]
  add_region half${h}_inner_region [list $inner_gap] [list [bit_pattern half_data [expr {256 * $h + 128}] 128] \
    [bit_pattern half_index [expr {8 * $h}] 8] [bit_pattern half_compress $h 1] [bit_pattern half_provoking_last $h 1]]
}

# The scheduler and the free queues stand together at the south centre, in the upper part of the
# strip, which leaves the part along the edge to the port registers of the return path. In run
# top-11 the free queues spread over 300 um west of the scheduler, whose grants and takes reach
# every entry in the cycle of a bank's write demand (setup -688 ps at placement).
set bank_bottom [expr {[$first_box yMin] - $halo}]
set south_half [expr {round(50.0 * $dbu)}]
set south_floor [expr {[$core yMin] + round(20.0 * $dbu)}]
add_region south_region [list [list [expr {$center_x - $south_half}] $south_floor \
                                    [expr {$center_x + $south_half}] $bank_bottom]] {^u_sched/ ^u_free_queue/}
