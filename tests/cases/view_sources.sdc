# ----------------------------------------------------------------------------
# view_sources.sdc : a view of view_tiny.v that sources the helper
# ----------------------------------------------------------------------------

create_clock -name clk_core -period 8.0 [get_ports clk_core]
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set_input_delay  {*}$core_clock -max 3.6 [get_ports rx_valid]
set_output_delay {*}$core_clock -max 3.6 [get_ports rpt_valid]
