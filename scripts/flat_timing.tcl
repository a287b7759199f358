# SETTINGS
proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "flat_timing: FAIL, $name is not set"
    exit 1
  }
  return $::env($name)
}

proc input_file {name} {
  set path [setting $name]
  if {![file readable $path]} {
    puts "flat_timing: FAIL, $name file $path is missing"
    exit 1
  }
  return $path
}

set mode [setting FLAT_MODE]
set corner [setting FLAT_CORNER]
set label "mode $mode corner $corner"

# LIBRARIES
# Load one corner per session. With both loaded, the fast corner takes the slow corner's latency through
# generated clocks.
switch $corner {
  slow { set process SS }
  fast { set process FF }
  default {
    puts "flat_timing: FAIL, unknown corner $corner"
    exit 1
  }
}
set library_dir [setting FLAT_PLATFORM]/lib/NLDM
set libraries {}
foreach vt {LVT RVT SLVT} {
  foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
    lappend libraries $library_dir/asap7sc7p5t_${group}_${vt}_${process}_nldm_$release
  }
}
foreach macro {fakeram_256x64 fakeram7_256x32} {
  lappend libraries $library_dir/$macro.lib
}
foreach library $libraries {
  if {![file readable $library]} {
    puts "flat_timing: FAIL, Liberty $library is missing"
    exit 1
  }
  read_liberty $library
}

# NETLISTS
# Read the bank netlist, which defines acc_bank, so that every copy is timed through its cells and not
# from its timing view.
read_verilog [input_file FLAT_BANK_NETLIST]
read_verilog [input_file FLAT_TOP_NETLIST]
if {![link_design acc_top]} {
  puts "flat_timing: FAIL, acc_top does not link"
  exit 1
}
set banks [get_cells -filter "ref_name == acc_bank" *]
if {[llength $banks] == 0} {
  puts "flat_timing: FAIL, acc_top holds no acc_bank"
  exit 1
}

# PARASITICS
read_spef [input_file FLAT_TOP_SPEF]
set bank_spef [input_file FLAT_BANK_SPEF]
foreach bank $banks {
  read_spef -path [get_full_name $bank] $bank_spef
}

# CONSTRAINTS
# Read the SDC as the flow does after the tree, with clock_tree_built set, so that port budgets count from
# the mean register clock arrival at this corner (over the banks' registers too) and not from an ideal clock.
# Without it, top-20's port paths read setup -843.4 ps and hold -763.8 ps.
set ::clock_tree_built 1
read_sdc [input_file FLAT_SDC]
set_propagated_clock [all_clocks]
# Remove the mode's uncertainty at the banks' clock pins, so that the clock's own applies there. Its extra hold
# covers what the bank views leave out, and the flat netlist times those flops directly. Here the pins are
# hierarchical, and in a two-flop test with a hierarchical pin this OpenSTA applied no uncertainty set on such a
# pin, before or after the removal, so the removal states the intent rather than changing a figure.
unset_clock_uncertainty [get_pins u_bank*/clk]

# ANNOTATION
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  puts "flat_timing: FAIL, cannot parse the parasitic annotation report"
  puts $annotation
  exit 1
}
# Drivers whose net reaches no load have nothing to annotate and are counted apart. These are the tree
# builder's clkload dummies, whose outputs have no net, and unread input ports.
set listed {}
set in_list 0
foreach line [split $annotation "\n"] {
  if {[regexp {^Found \d+ unannotated drivers} $line]} {
    set in_list 1
    continue
  }
  if {[regexp {^Found} $line]} {
    set in_list 0
    continue
  }
  if {$in_list && [string trim $line] ne ""} {
    lappend listed [string trim $line]
  }
}
if {[llength $listed] != $unannotated} {
  puts "flat_timing: FAIL, $label: the report names [llength $listed] unannotated drivers, not $unannotated"
  exit 1
}
set unloaded 0
foreach name $listed {
  set net {}
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 0} {
    set pin [get_pins -quiet [string map {\[ \\[ \] \\]} $name]]
  }
  if {[llength $pin] > 0} {
    set net [get_nets -quiet -of_objects $pin]
  } elseif {[llength [get_ports -quiet $name]] > 0} {
    set net [get_nets -quiet $name]
  } else {
    puts "flat_timing: FAIL, $label: unannotated driver $name is neither a pin nor a port"
    exit 1
  }
  set loads 0
  if {[llength $net] > 0} {
    set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
  }
  if {$loads == 0} {
    incr unloaded
  }
}
set unannotated [expr {$unannotated - $unloaded}]
puts "flat_timing: $label: [llength $banks] banks, $unannotated unannotated and $partial partially annotated drivers\
  ($unloaded more drive no load)"
if {$unannotated > 0 || $partial > 0} {
  puts $annotation
}

# SLACK
set setup [worst_slack -max]
set hold [worst_slack -min]
report_checks -path_delay max -format full_clock_expanded -digits 1
report_checks -path_delay min -format full_clock_expanded -digits 1
if {![string is double -strict $setup] || ![string is double -strict $hold]} {
  puts "flat_timing: FAIL, $label: no constrained path (setup '$setup', hold '$hold')"
  exit 1
}
puts [format "flat_timing: %s: worst setup slack %.1f ps, worst hold slack %.1f ps" $label $setup $hold]

# REGISTER TO REGISTER, REPORT ONLY
proc worst_between {delay} {
  set ends [find_timing_paths -from [all_registers -clock_pins] -to [all_registers -data_pins] \
              -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
  set worst ""
  foreach end $ends {
    set slack [$end slack]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  if {$worst eq ""} {
    puts "flat_timing: FAIL, no register-to-register path for $delay"
    exit 1
  }
  return [sta::time_sta_ui $worst]
}
set reg_setup [worst_between max]
set reg_hold [worst_between min]
puts [format "flat_timing: %s: register to register: worst setup slack %.1f ps, worst hold slack %.1f ps" \
  $label $reg_setup $reg_hold]

# RESULT
if {$unannotated > 0 || $partial > 0 || $setup < 0 || $hold < 0} {
  puts "flat_timing: FAIL, $label"
  exit 1
}
puts "flat_timing: PASS, $label"
