# ----------------------------------------------------------------------------
# rcp_shift.sdc : scan shift mode constraints of rcp
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# The tester drives all three clock ports at 25 MHz in phase, so paths between
# them, the chains' lockup latches among them, are timed as synchronous.
set shift_period 40.0

create_clock -name clk_core -period $shift_period [get_ports clk_core]
create_clock -name clk_rx   -period $shift_period [get_ports clk_rx]
create_clock -name clk_ring -period $shift_period [get_ports clk_ring]

set_clock_uncertainty -setup [expr {ceil($shift_period * 30.0) / 1000.0}] [get_clocks {clk_core clk_rx clk_ring}]
set_clock_uncertainty -hold  0.05 [get_clocks {clk_core clk_rx clk_ring}]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Shift: every scan flop takes its scan input and every clock gate is open
set_case_analysis 1 [get_ports scan_en]
# Test mode: resets bypass their synchronizers and scan_out is driven
set_case_analysis 1 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Drive, load and on-chip variation
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

set core_clock [at_mean_arrival clk_core]
set rx_clock   [at_mean_arrival clk_rx]
set ring_clock [at_mean_arrival clk_ring]

# Receiver interface on its own clock
set rx_inputs [get_ports {rx_data[*] rx_valid rx_sop rx_sof}]
set_input_delay  {*}$rx_clock -max 10.0 $rx_inputs
set_input_delay  {*}$rx_clock -min 0.0  $rx_inputs
set_output_delay {*}$rx_clock -max 10.0 [get_ports rx_ready]
set_output_delay {*}$rx_clock -min 0.0  [get_ports rx_ready]

# Report interface and interrupt on the core clock
set rpt_outputs [get_ports {rpt_data[*] rpt_valid irq_frame}]
set_input_delay  {*}$core_clock -max 10.0 [get_ports rpt_ready]
set_input_delay  {*}$core_clock -min 0.0  [get_ports rpt_ready]
set_output_delay {*}$core_clock -max 10.0 $rpt_outputs
set_output_delay {*}$core_clock -min 0.0  $rpt_outputs

# Register ring on its own clock
set_input_delay  {*}$ring_clock -max 10.0 [get_ports ring_in]
set_input_delay  {*}$ring_clock -min 0.0  [get_ports ring_in]
set_output_delay {*}$ring_clock -max 10.0 [get_ports ring_out]
set_output_delay {*}$ring_clock -min 0.0  [get_ports ring_out]

# Scan ports: every chain starts and ends on core registers
set scan_inputs  [get_ports {scan_in[*] scan_en test_mode}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay  {*}$core_clock -max 10.0 $scan_inputs
set_input_delay  {*}$core_clock -min 0.0  $scan_inputs
set_output_delay {*}$core_clock -max 10.0 $scan_outputs
set_output_delay {*}$core_clock -min 0.0  $scan_outputs

# ----------------------------------------------------------------------------
# Functional crossings
# ----------------------------------------------------------------------------

# Every scan flop takes SCD while scan_en is high, so data that crosses
# between clocks into a D input is not taken. Its hold is false, as in func.
# The chains' own crossings go through lockup latches into SCD and stay timed.
set data_inputs [get_pins */D]
foreach launch {clk_core clk_rx clk_ring} {
  foreach capture {clk_core clk_rx clk_ring} {
    if {$launch ne $capture} {
      set_false_path -hold -from [get_clocks $launch] -through $data_inputs -to [get_clocks $capture]
    }
  }
}

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------

# In test mode each reset reaches its domain's registers straight from the
# port and is held high while the chains shift, so it has no clock. The bound
# keeps the port's wire short; hold has no meaning for an unclocked input.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]

# As rst_core_n, for the receiver's domain
set_max_delay 8.0 -ignore_clock_latency -from [get_ports rst_rx_n]
set_false_path -hold -from [get_ports rst_rx_n]

# As rst_core_n, for the ring's domain
set_max_delay 8.0 -ignore_clock_latency -from [get_ports rst_ring_n]
set_false_path -hold -from [get_ports rst_ring_n]
