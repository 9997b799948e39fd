# ----------------------------------------------------------------------------
# rev3_layout.tcl : power-recovery ECO on a routed database
# ----------------------------------------------------------------------------

source eco/round_open.tcl

# ----------------------------------------------------------------------------
# Smaller clock-tree drivers
# ----------------------------------------------------------------------------

source $::env(POWER_FLOORS)
source eco/rev3_power.tcl
report_round edited

# ----------------------------------------------------------------------------
# Legalise, route, repair on extracted wires, fill and save
# ----------------------------------------------------------------------------

source tools/trunk_layers.tcl
source eco/rev2_close.tcl
