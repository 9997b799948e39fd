# ----------------------------------------------------------------------------
# write_netlist.tcl : final netlist without fill and diode cells
# ----------------------------------------------------------------------------

read_db $::env(DB_IN)

# Physical cells only, as the stock flow leaves them out of its netlist
set physical [concat $::env(FILL_CELLS) sg13g2_antennanp]
write_verilog -remove_cells $physical $::env(VERILOG_OUT)
