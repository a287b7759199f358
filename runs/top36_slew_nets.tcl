# One-off probe of top-36 (outside the build and CI; runs at 0d024a1 on the final database of make top-views):
# sorts the pins that sign-off's electrical check lists over the slew limit by the net that drives them.
# For each net it prints the driver, the number of sinks, the span of its pins and its routed wire length by layer.
# usage: SLEW_PINS=file SLEW_DB=6_final.odb openroad -exit -no_init -no_splash runs/top36_slew_nets.tcl
read_db $::env(SLEW_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pins {}
set f [open $::env(SLEW_PINS)]
while {[gets $f line] >= 0} {
  set line [string trim $line]
  if {$line ne ""} { lappend pins $line }
}
close $f
if {[llength $pins] == 0} { error "slew_nets: no pins read from $::env(SLEW_PINS)" }
set nets [dict create]
foreach pin $pins {
  set cut [string last / $pin]
  set inst_name [string range $pin 0 [expr {$cut - 1}]]
  set term [string range $pin [expr {$cut + 1}] end]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    # The database keeps the netlist's escaped brackets in hierarchical names.
    set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
  }
  if {$inst eq "NULL"} { error "slew_nets: no instance $inst_name" }
  set iterm [$inst findITerm $term]
  if {$iterm eq "NULL"} { error "slew_nets: no pin $pin" }
  set net [$iterm getNet]
  if {$net eq "NULL"} { error "slew_nets: pin $pin has no net" }
  dict lappend nets [$net getName] $pin
}
foreach name [dict keys $nets] {
  set net [$block findNet $name]
  set driver "none"
  set sinks 0
  set xs {}
  set ys {}
  foreach it [$net getITerms] {
    set box [[$it getInst] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    if {[$it isOutputSignal]} {
      set driver "[[$it getInst] getName]([[[$it getInst] getMaster] getName])"
    } else {
      incr sinks
    }
  }
  foreach bt [$net getBTerms] {
    if {[$bt getIoType] eq "INPUT"} { set driver "port [$bt getName]" } else { incr sinks }
  }
  set xs [lsort -real $xs]
  set ys [lsort -real $ys]
  set span [format "x %.1f-%.1f y %.1f-%.1f" [lindex $xs 0] [lindex $xs end] [lindex $ys 0] [lindex $ys end]]
  set layers [dict create]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set last_x ""
    set last_y ""
    set layer ""
    while {1} {
      set op [$decoder next]
      if {$op == $odb::dbWireDecoder_END_DECODE} { break }
      if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION || $op == $odb::dbWireDecoder_SHORT \
            || $op == $odb::dbWireDecoder_VWIRE} {
        set layer [[$decoder getLayer] getName]
        set last_x ""
      } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
        set pt [$decoder getPoint]
        set x [lindex $pt 0]
        set y [lindex $pt 1]
        if {$last_x ne ""} {
          set len [expr {(abs($x - $last_x) + abs($y - $last_y)) / double($dbu)}]
          if {![dict exists $layers $layer]} { dict set layers $layer 0.0 }
          dict set layers $layer [expr {[dict get $layers $layer] + $len}]
        }
        set last_x $x
        set last_y $y
      } elseif {$op == $odb::dbWireDecoder_VIA || $op == $odb::dbWireDecoder_TECH_VIA} {
        set layer [[$decoder getLayer] getName]
      }
    }
  }
  set lens {}
  set total 0.0
  foreach l [lsort [dict keys $layers]] {
    set v [dict get $layers $l]
    set total [expr {$total + $v}]
    if {$v >= 1.0} { lappend lens [format "%s %.0f" $l $v] }
  }
  puts [format "slew_net: %s | pins over %d | driver %s | sinks %d | %s | wire %.0f um: %s | %s" $name \
          [llength [dict get $nets $name]] $driver $sinks $span $total [join $lens ", "] [join [dict get $nets $name] " "]]
}
puts "slew_nets: [llength $pins] pins on [dict size $nets] nets"
