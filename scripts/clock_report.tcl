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

proc report_clock_pins {label pins} {
  dict for {scene arrivals} [clock_pin_arrivals $pins] {
    set low [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    puts [format "%-10s %-6s %6d pins  insertion min %6.1f  max %6.1f  mean %6.1f  skew %5.1f ps" \
      $label $scene [llength $arrivals] [sta::time_sta_ui $low] [sta::time_sta_ui $high] \
      [sta::time_sta_ui $mean] [sta::time_sta_ui [expr {$high - $low}]]]
  }
}

# REGISTERS AND MACROS
set macro_cells [get_cells -quiet -filter "is_memory == 1"]
set macro_names [lmap cell $macro_cells { get_full_name $cell }]
set register_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[get_full_name [$pin instance]] ni $macro_names} { lappend register_pins $pin }
}
set macro_pins [get_pins -quiet -of_objects $macro_cells -filter "direction == input && is_clock == 1"]

sta::find_timing
report_clock_pins registers $register_pins
report_clock_pins macros $macro_pins
