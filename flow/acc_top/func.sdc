# CLOCKS
create_clock -name core_clk -period 943 [get_ports clk]
create_clock -name apb_clk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
# The banks' fast view states each input's hold without the 5% derate and at zero slew. At u_bank4/gnt_read it
# asks 95.1 ps where flat timing through the bank's own netlist needs 99.1 ps (top-25 with bank-13), so hold into
# the banks is checked with 6 ps more at their clock pins. An uncertainty on a pin replaces the clock's for both
# checks, so the pins state setup too, at the clock's 30 ps.
set_clock_uncertainty -setup 30 [get_pins u_bank*/clk]
set_clock_uncertainty -hold 14 [get_pins u_bank*/clk]

# DERATES
# The SRAMs have only typical views and sit inside the banks. Their 10% derate is part of the
# bank constraints from which the bank timing views are written, so the top derates every
# instance, banks included, by the common 5%.
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# MODE
# Scan enable is held low so that every flop captures its functional input.
set_case_analysis 0 [get_ports scan_en]
# Test mode is held low, so the resets pass through their synchronizers and the banks' clock
# gates follow their enables.
set_case_analysis 0 [get_ports test_mode]
# A bank's dropped-run size is 0 until its first drop and RUN_MAX = (2 * BATCH + 3) / 4 granules after it, so the
# bits that are 0 in RUN_MAX never rise, and the bank's views have no arc to time them by. acc_batch is BATCH of
# acc_pkg, which make check-sdc-batch compares.
set acc_batch 4
set acc_run_max [expr {(2 * $acc_batch + 3) / 4}]
foreach acc_bit {0 1 2} {
  if {($acc_run_max >> $acc_bit) & 1} {
    continue
  }
  # This bit of every bank's dropped-run size is 0 in RUN_MAX at this BATCH, so it never rises.
  set_case_analysis 0 [get_pins u_bank*/rel_drop_count\[$acc_bit\]]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# NORTH EDGE
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]

set ingest_inputs [get_ports -filter "direction == input" ing_*]
set_input_delay {*}$core_outside -max 420 $ingest_inputs
set_input_delay {*}$core_outside -min 0 $ingest_inputs
set_output_delay {*}$core_outside -max 470 [get_ports ing_ready]
set_output_delay {*}$core_outside -min 0 [get_ports ing_ready]

# SOUTH EDGE
set reader_inputs [get_ports -filter "direction == input" {rd* free_*}]
set reader_outputs [get_ports -filter "direction == output" {rd* free_*}]
set_input_delay {*}$core_outside -max 380 $reader_inputs
set_input_delay {*}$core_outside -min 0 $reader_inputs
set_output_delay {*}$core_outside -max 420 $reader_outputs
set_output_delay {*}$core_outside -min 0 $reader_outputs

# WEST EDGE
set apb_outside [at_mean_arrival apb_clk]

set apb_inputs [get_ports -filter "direction == input" apb_*]
set apb_outputs [get_ports -filter "direction == output" apb_*]
set_input_delay {*}$apb_outside -max 4000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 4000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# SCAN PORTS
# With scan enable held low no flop captures SI, and the chip reads scan_out only in mode shift,
# so the serial ports carry nothing in this mode and any delay on them is safe. They are timed as
# ports of their chain's clock with 40% of the period outside, the share that mode shift gives
# them, and the core chains over two cycles, since a bank's chain crosses up to 1 mm of the row
# to the west edge. Mode shift times them against their budget.
set core_scan_in {}
set core_scan_out {}
for {set bit 0} {$bit < 36} {incr bit} {
  lappend core_scan_in [get_ports "scan_in\[$bit\]"]
  lappend core_scan_out [get_ports "scan_out\[$bit\]"]
}
set_input_delay {*}$core_outside -max 380 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max 380 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
# Two cycles for the core chains' serial ports, which scan enable leaves unobserved in this mode.
set_multicycle_path 2 -setup -from $core_scan_in
set_multicycle_path 1 -hold -from $core_scan_in
set_multicycle_path 2 -setup -to $core_scan_out
set_multicycle_path 1 -hold -to $core_scan_out

set_input_delay {*}$apb_outside -max 4000 [get_ports {scan_in[36]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[36]}]
set_output_delay {*}$apb_outside -max 4000 [get_ports {scan_out[36]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[36]}]

# APB CROSSING
# The bridge hands requests and answers across through two-flop synchronizers, and the
# address, write data and read data are held stable until the handshake has passed. Each
# path between the clocks is bounded to one core period so that the held words settle before
# the synchronized strobe that qualifies them, and hold between the clocks has no meaning.
set_max_delay 943 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_max_delay 943 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]

# RESETS
# Both resets are asserted without a clock and released through a reset synchronizer beside
# their pins. The wire into the synchronizers is bounded to one core period, and the removal
# check is dropped because the synchronizers retime the release.
set_max_delay 943 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]
