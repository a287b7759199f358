# CLOCKS
create_clock -name core_clk -period 10000 [get_ports clk]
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
# The SRAMs' 10% derate is applied where their views are read, in the bank constraints.
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# MODE
# Scan enable is held high so that every chain shifts.
set_case_analysis 1 [get_ports scan_en]
# Test mode is held high, so the reset pins bypass their synchronizers and the banks' clock
# gates pass the clock.
set_case_analysis 1 [get_ports test_mode]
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

# CORE PORTS
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]

# Chain 36 is the APB chain on pclk. The bank chains and the top's core chains run on clk.
set apb_chain_in [get_ports {scan_in[36]}]
set apb_chain_out [get_ports {scan_out[36]}]
set core_inputs [get_ports -filter "direction == input" {ing_* rd* free_* scan_in*}]
set core_outputs [get_ports -filter "direction == output" {ing_* rd* free_* scan_out*}]
set core_inputs [lsearch -all -inline -exact -not $core_inputs $apb_chain_in]
set core_outputs [lsearch -all -inline -exact -not $core_outputs $apb_chain_out]
set_input_delay {*}$core_outside -max 4000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 4000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# APB PORTS
set apb_outside [at_mean_arrival apb_clk]

set apb_inputs [concat [get_ports -filter "direction == input" apb_*] $apb_chain_in]
set apb_outputs [concat [get_ports -filter "direction == output" apb_*] $apb_chain_out]
set_input_delay {*}$apb_outside -max 4000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 4000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# APB CROSSING
# The clocks stay unrelated during shift, so the synchronized handshake and its held words keep
# the bound of mode func. No chain crosses between the clocks.
set_max_delay 943 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_max_delay 943 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]

# RESETS
# Both resets stay asynchronous during shift, and with the synchronizers bypassed they reach
# the flops that they clear directly. Those paths keep the bound of mode func, without the
# removal check.
set_max_delay 943 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]
