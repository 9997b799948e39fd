# ----------------------------------------------------------------------------
# timing_model.tcl : Liberty timing model of rcp at one corner
# ----------------------------------------------------------------------------

source flow/views_corner.tcl

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
write_timing_model -library_name rcp_$corner -cell_name rcp $::env(LIB_OUT)
