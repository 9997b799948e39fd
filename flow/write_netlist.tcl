# ----------------------------------------------------------------------------
# write_netlist.tcl : Verilog netlist of a saved database
# ----------------------------------------------------------------------------

read_db $::env(DB_IN)
write_verilog $::env(VERILOG_OUT)
