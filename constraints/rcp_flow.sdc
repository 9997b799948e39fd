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
# Transition
# ----------------------------------------------------------------------------

# The library allows 2.5 ns, so the repairs left long nets on small drivers
# (9,120 pins over 1.0 ns at the slow corner on final-10), which the 8.0 ns
# clock of revision B then misses by up to 0.2 ns. The layout holds signal
# nets to 1.0 ns instead.
set_max_transition 1.0 [current_design]

# ----------------------------------------------------------------------------
# Scan inputs
# ----------------------------------------------------------------------------

# The shift mode holds scan_in against the core clock's mean arrival, while
# func bounds it with no hold. The layout times that hold, so that repair
# covers the chain heads at both corners.
unset_path_exceptions -hold -from [get_ports {scan_in[*]}]
set_input_delay {*}$core_clock -min 0.0 [get_ports {scan_in[*]}]
