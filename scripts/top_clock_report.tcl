# BANK INSERTION
# A bank's view gives the delay from its clk pin to its flops as min and max clock tree paths.
proc bank_insertion {lib_file} {
  set text [read [open $lib_file]]
  set insertion {}
  foreach type {min max} {
    set pattern [string map [list TYPE $type] {timing_type : TYPE_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)}]
    if {![regexp $pattern $text -> value]} {
      error "top_clock_report: no ${type}_clock_tree_path in $lib_file"
    }
    dict set insertion $type $value
  }
  return $insertion
}

# CLOCK ARRIVALS
proc clock_pin_arrivals {pins} {
  set arrivals {}
  foreach pin $pins {
    set vertex [lindex [$pin vertices] 0]
    set latest {}
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) } [$path tag] -> scene]} continue
      if {![dict exists $latest $scene] || [$path arrival] > [dict get $latest $scene]} {
        dict set latest $scene [$path arrival]
      }
    }
    $paths finish
    dict for {scene arrival} $latest { dict lappend arrivals $scene $arrival }
  }
  return $arrivals
}

proc report_arrivals {label scene arrivals offset} {
  set arrivals [lmap arrival $arrivals { expr {[sta::time_sta_ui $arrival] + $offset} }]
  set low [tcl::mathfunc::min {*}$arrivals]
  set high [tcl::mathfunc::max {*}$arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  puts [format "top_clock: %-14s %-5s %5d pins  insertion min %6.1f  max %6.1f  mean %6.1f  skew %5.1f ps" \
    $label $scene [llength $arrivals] $low $high $mean [expr {$high - $low}]]
  return [list $low $high]
}

# REGISTERS AND BANKS
set bank_cells [get_cells -quiet -filter "ref_name == acc_bank"]
if {[llength $bank_cells] == 0} {
  error "top_clock_report: no acc_bank instance"
}
set bank_names [lmap cell $bank_cells { get_full_name $cell }]
set register_pins {}
# The banks are on core_clk only, so the APB registers stay out of the skew.
foreach pin [all_registers -clock [get_clocks core_clk] -edge_triggered -clock_pins] {
  if {[get_full_name [$pin instance]] ni $bank_names} { lappend register_pins $pin }
}
set bank_pins [get_pins -of_objects $bank_cells -filter "direction == input && is_clock == 1"]

sta::find_timing
set register_arrivals [clock_pin_arrivals $register_pins]
set bank_arrivals [clock_pin_arrivals $bank_pins]
foreach scene [dict keys $register_arrivals] {
  lassign [report_arrivals registers $scene [dict get $register_arrivals $scene] 0] register_low register_high
  report_arrivals "bank pins" $scene [dict get $bank_arrivals $scene] 0
  set insertion [bank_insertion $::env(TOP_BANK_LIB_$scene)]
  set bank_low [lindex [report_arrivals "bank flops min" $scene [dict get $bank_arrivals $scene] \
    [dict get $insertion min]] 0]
  set bank_high [lindex [report_arrivals "bank flops max" $scene [dict get $bank_arrivals $scene] \
    [dict get $insertion max]] 1]
  set low [expr {min($register_low, $bank_low)}]
  set high [expr {max($register_high, $bank_high)}]
  puts [format "top_clock: %-14s %-5s skew over the top's registers and the banks' flops %5.1f ps" \
    all $scene [expr {$high - $low}]]
}

# APB CLOCK
# The APB registers have a tree of their own from pclk; their insertion and skew are reported apart.
set apb_pins [all_registers -clock [get_clocks apb_clk] -edge_triggered -clock_pins]
if {[llength $apb_pins] == 0} {
  error "top_clock_report: no register on apb_clk"
}
set apb_arrivals [clock_pin_arrivals $apb_pins]
foreach scene [dict keys $apb_arrivals] {
  report_arrivals "apb registers" $scene [dict get $apb_arrivals $scene] 0
}

# CLOCK SLEW
# The worst transition (in the SDC's unit, ps) at the clock pins of the top's registers and the banks, by clock, over the corners loaded.
foreach clock {core_clk apb_clk} {
  set pins [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins]
  if {$clock eq "core_clk"} { set pins [concat $pins $bank_pins] }
  set worst {}
  foreach pin $pins {
    lappend worst [list [get_property $pin slew_max] [get_full_name $pin]]
  }
  lassign [lindex [lsort -real -decreasing -index 0 $worst] 0] slew name
  puts [format "top_clock: %-14s worst clock slew %5.1f ps at %s, over %d pins" $clock $slew $name [llength $pins]]
}
