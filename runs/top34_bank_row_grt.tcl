# Global routing trial on a placed top database: where the signal nets from the south strip to the north strip
# cross the bank row, under one of the router settings below.
#   openroad -threads 4 -exit -no_init runs/top34_bank_row_grt.tcl
# with TRIAL_ODB (a placed or globally routed acc_top database), TRIAL_SETTING and TRIAL_OUT (a TSV of the crossing
# nets) in the environment. Settings:
#   stock      M2 to M7 at an adjustment of 0.25, as the route stage (flow/acc_top/pre_global_route.tcl)
#   m8         M8 in the signal range at no capacity
#   m8_m7full  the same, and M7 at its full capacity, as the ECO (flow/acc_top/eco.tcl)
#   m8_half    M8 at half its capacity, which puts guides on M8 (a bad input for the ECO's check below)
# It prints the count of crossing nets by the layer and place (over a bank or in a channel) of their guide at the
# row's middle, the count that crosses more than 10 um outside its pins' x range, and the count of guides on M8,
# which the ECO refuses.
foreach name {TRIAL_ODB TRIAL_SETTING TRIAL_OUT} {
  if {![info exists ::env($name)]} {
    error "bank_row_grt_trial: $name is not set"
  }
}
read_db $::env(TRIAL_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach net [$block getNets] {
  $net clearGuides
}
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -signal M2-M7 -clock M2-M7
switch $::env(TRIAL_SETTING) {
  stock {}
  m8 {
    set_routing_layers -signal M2-M8
    set_global_routing_layer_adjustment M8 1.0
  }
  m8_m7full {
    set_routing_layers -signal M2-M8
    set_global_routing_layer_adjustment M8 1.0
    set_global_routing_layer_adjustment M7 0.0
  }
  m8_half {
    set_routing_layers -signal M2-M8
    set_global_routing_layer_adjustment M8 0.5
    set_global_routing_layer_adjustment M7 0.0
  }
  default { error "bank_row_grt_trial: unknown setting $::env(TRIAL_SETTING)" }
}
global_route -verbose -congestion_iterations 30

set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend banks [$inst getBBox]
  }
}
if {[llength $banks] != 8} {
  error "bank_row_grt_trial: [llength $banks] banks, not 8"
}
set row_bottom [[lindex $banks 0] yMin]
set row_top [[lindex $banks 0] yMax]
set middle [expr {($row_bottom + $row_top) / 2}]
set counts [dict create]
set crossing 0
set beside 0
set out [open $::env(TRIAL_OUT) w]
puts $out "net\tlayer\tplace\tbeside_um\tpins_x_min_um\tpins_x_max_um\tcrossing_x_um"
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
  set ys {}
  set xs {}
  set on_bank 0
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set on_bank 1
      break
    }
    lappend ys [$box yMin]
    lappend xs [$box xMin]
  }
  if {$on_bank || [llength $ys] < 2} continue
  if {[tcl::mathfunc::min {*}$ys] > $row_bottom || [tcl::mathfunc::max {*}$ys] < $row_top} continue
  incr crossing
  set key "none"
  set line ""
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    if {[$box yMin] > $middle || [$box yMax] < $middle} continue
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set place channel
    foreach bank $banks {
      if {$x > [$bank xMin] && $x < [$bank xMax]} {
        set place bank
      }
    }
    set key "[[$guide getLayer] getName] $place"
    set x_min [tcl::mathfunc::min {*}$xs]
    set x_max [tcl::mathfunc::max {*}$xs]
    set distance [expr {$x < $x_min ? $x_min - $x : ($x > $x_max ? $x - $x_max : 0)}]
    if {$distance > 10 * $dbu} {
      incr beside
    }
    set line [format "%s\t%s\t%s\t%.1f\t%.1f\t%.1f\t%.1f" [$net getName] [[$guide getLayer] getName] $place \
      [expr {$distance / double($dbu)}] [expr {$x_min / double($dbu)}] [expr {$x_max / double($dbu)}] \
      [expr {$x / double($dbu)}]]
    break
  }
  dict incr counts $key
  if {$line ne ""} {
    puts $out $line
  }
}
close $out
set on_m8 0
foreach net [$block getNets] {
  foreach guide [$net getGuides] {
    if {[[$guide getLayer] getName] eq "M8"} {
      incr on_m8
    }
  }
}
puts "bank_row_grt_trial: setting $::env(TRIAL_SETTING), $crossing nets cross the bank row"
dict for {key count} $counts {
  puts "bank_row_grt_trial: $key $count"
}
puts "bank_row_grt_trial: $beside cross more than 10 um outside their pins' x range"
puts "bank_row_grt_trial: $on_m8 guides on M8"
