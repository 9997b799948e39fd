# ----------------------------------------------------------------------------
# rcp_flow.sdc : layout constraints of rcp, functional with scan free
# ----------------------------------------------------------------------------

source constraints/rcp_func.sdc

# ----------------------------------------------------------------------------
# Scan left free
# ----------------------------------------------------------------------------

# The layout times the shift paths in the functional clocks, so that the
# chains get hold repair; sign-off holds scan_en and test_mode in each mode.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# ----------------------------------------------------------------------------
# Chains between the receiver and ring clocks
# ----------------------------------------------------------------------------

# With scan free, a chain that passes from a ring register through its lockup
# latch into a receiver register makes the only paths between these clocks.
# They are shift paths, timed in the shift mode; here they are bounded as the
# other crossings are.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_rx]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_rx]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_rx] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk_rx] -to [get_clocks clk_ring]
