# ----------------------------------------------------------------------------
# write_views.tcl : abstract and nominal parasitics of the final layout
# ----------------------------------------------------------------------------

read_db $::env(DB_IN)

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

write_abstract_lef -bloat_occupied_layers $::env(LEF_OUT)

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The rules are nominal, as the typical corner takes them. The slow and fast
# copies scale the capacitance afterwards (1.12 and 0.88), as sign-off does.
source flow/wire_rc.tcl
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
write_spef $::env(SPEF_OUT)
