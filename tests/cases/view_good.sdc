# ----------------------------------------------------------------------------
# view_good.sdc : a view of view_tiny.v that loads
# ----------------------------------------------------------------------------

create_clock -name clk_core -period 8.0 [get_ports clk_core]
set core_clock [list -clock clk_core -reference_pin [get_pins {u_reg/CLK}]]
set_input_delay  {*}$core_clock -max 3.6 [get_ports rx_valid]
set_output_delay {*}$core_clock -max 3.6 [get_ports rpt_valid]
