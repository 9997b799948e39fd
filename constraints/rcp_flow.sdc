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
