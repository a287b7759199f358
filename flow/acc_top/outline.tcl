# BANK SIZE
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "acc_bank"} {
    lappend banks $inst
  }
}
set bank_master [[lindex $banks 0] getMaster]
set bank_width [expr {double([$bank_master getWidth]) / $dbu}]
set bank_height [expr {double([$bank_master getHeight]) / $dbu}]

# STRIPS
# Bank origins step on a 0.192 um grid, which keeps the banks' pins on the top's M7 tracks, and
# the step is rounded down so that no channel exceeds 10 um.
set grid 0.192
set margin 0.54
set west_end 20.0
# The strips carry every east-west wire of the top, about 2,300 at the centre, in 46 routable tracks a micron.
set north_strip 35.0
set south_strip 53.0
set channel 10.0
set bank_step [expr {floor(($bank_width + $channel) / $grid) * $grid}]
set bank_x [expr {ceil(($margin + $west_end) / $grid) * $grid}]
set bank_y [expr {ceil(($margin + $south_strip) / 0.064) * 0.064}]

# OUTLINE
set die_width [expr {$bank_x + ([llength $banks] - 1) * $bank_step + $bank_width + $margin}]
set die_width [expr {ceil($die_width / 0.054) * 0.054}]
set die_height [expr {ceil(($bank_y + $bank_height + $north_strip + $margin) / 0.27) * 0.27}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$die_width - $margin}] [expr {$die_height - $margin}]]

set ::bank_row [list [format %.3f $bank_x] [format %.3f $bank_y] [format %.3f $bank_step]]
puts [format "outline: %.3f x %.3f um, banks %.3f x %.3f um at a step of %.3f um" \
  $die_width $die_height $bank_width $bank_height $bank_step]
