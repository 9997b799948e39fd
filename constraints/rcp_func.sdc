# ----------------------------------------------------------------------------
# rcp_func.sdc : functional mode constraints of rcp
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# Revision A runs clk_core at 8.333 ns; revision B sets CORE_PERIOD_NS to 8.0.
if {[info exists ::CORE_PERIOD_NS]} {
  set core_period $::CORE_PERIOD_NS
} elseif {[info exists ::env(CORE_PERIOD_NS)]} {
  set core_period $::env(CORE_PERIOD_NS)
} else {
  set core_period 8.333
}
set rx_period   16.026
set ring_period 50.0

create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_rx   -period $rx_period   [get_ports clk_rx]
create_clock -name clk_ring -period $ring_period [get_ports clk_ring]

# Setup uncertainty is 3% of each period, rounded up to the picosecond
set_clock_uncertainty -setup [expr {ceil($core_period * 30.0) / 1000.0}] [get_clocks clk_core]
set_clock_uncertainty -setup [expr {ceil($rx_period   * 30.0) / 1000.0}] [get_clocks clk_rx]
set_clock_uncertainty -setup [expr {ceil($ring_period * 30.0) / 1000.0}] [get_clocks clk_ring]
set_clock_uncertainty -hold  0.05 [get_clocks {clk_core clk_rx clk_ring}]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Functional mode: no scan shift, so the clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]
# Functional mode: reset synchronizers in use, scan outputs held low
set_case_analysis 0 [get_ports test_mode]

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
# Receiver interface, south (clk_rx)
# ----------------------------------------------------------------------------

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

set rx_clock [at_mean_arrival clk_rx]
set rx_inputs [get_ports {rx_data[*] rx_valid rx_sop rx_sof}]
set_input_delay  {*}$rx_clock -max 7.2 $rx_inputs
set_input_delay  {*}$rx_clock -min 0.0 $rx_inputs
set_output_delay {*}$rx_clock -max 7.2 [get_ports rx_ready]
set_output_delay {*}$rx_clock -min 0.0 [get_ports rx_ready]

# ----------------------------------------------------------------------------
# Report interface and interrupt, north (clk_core)
# ----------------------------------------------------------------------------

set core_clock [at_mean_arrival clk_core]
set rpt_outputs [get_ports {rpt_data[*] rpt_valid irq_frame}]
set_input_delay  {*}$core_clock -max 3.6 [get_ports rpt_ready]
set_input_delay  {*}$core_clock -min 0.0 [get_ports rpt_ready]
set_output_delay {*}$core_clock -max 3.6 $rpt_outputs
set_output_delay {*}$core_clock -min 0.0 $rpt_outputs

# ----------------------------------------------------------------------------
# Register ring, north (clk_ring)
# ----------------------------------------------------------------------------

set ring_clock [at_mean_arrival clk_ring]
set_input_delay  {*}$ring_clock -max 25.0 [get_ports ring_in]
set_input_delay  {*}$ring_clock -min 0.0  [get_ports ring_in]
set_output_delay {*}$ring_clock -max 25.0 [get_ports ring_out]
set_output_delay {*}$ring_clock -min 0.0  [get_ports ring_out]

# ----------------------------------------------------------------------------
# Crossings between clocks
# ----------------------------------------------------------------------------

# Ingest FIFO, receiver to core: Gray write pointer into its synchronizer,
# FIFO words read by the core behind that pointer, and the receiver's reset
# into the core's reset synchronizer. The bound keeps the skew between pointer
# bits below one core period; hold has no meaning between unrelated clocks.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_rx] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_rx] -to [get_clocks clk_core]

# Ingest FIFO, core to receiver: Gray read pointer into its synchronizer and
# the core's reset into the receiver's reset synchronizer. Bound as above.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_rx]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_rx]

# Ring handshake, ring to core: request toggle into its synchronizer, with
# the request's data held stable until the answer, and the ring's reset into
# the core's reset synchronizer. Bound as above.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]

# Ring handshake, core to ring: answer toggle into its synchronizer, with the
# read data held stable, and the core's reset into the ring's reset
# synchronizer. Bound as above.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]

# Ring to receiver clock: no functional path joins them. A scan chain passes
# from its ring registers through a lockup latch to its receiver registers,
# never back, and these shift paths are bounded as the other crossings are.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_rx]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_rx]

# ----------------------------------------------------------------------------
# Scan inputs
# ----------------------------------------------------------------------------

# In func the scan flops take D, so scan_in reaches only deselected scan
# inputs and has no budget. The bound keeps the port's wire short; hold has
# no meaning for an input that no register takes.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports {scan_in[*]}]
set_false_path -hold -from [get_ports {scan_in[*]}]

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------

# Each reset is asserted asynchronously at its domain's reset synchronizer
# and released through it, so it has no clock. The bound keeps the port's
# wire short; hold has no meaning for an unclocked input.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]

# As rst_core_n, for the receiver's domain
set_max_delay 8.0 -ignore_clock_latency -from [get_ports rst_rx_n]
set_false_path -hold -from [get_ports rst_rx_n]

# As rst_core_n, for the ring's domain
set_max_delay 8.0 -ignore_clock_latency -from [get_ports rst_ring_n]
set_false_path -hold -from [get_ports rst_ring_n]
