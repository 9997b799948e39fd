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
# Scan inputs
# ----------------------------------------------------------------------------

# The shift mode holds scan_in against the core clock's mean arrival, while
# func bounds it with no hold. The layout times that hold, so that repair
# covers the chain heads at both corners.
unset_path_exceptions -hold -from [get_ports {scan_in[*]}]
set_input_delay {*}$core_clock -min 0.0 [get_ports {scan_in[*]}]
