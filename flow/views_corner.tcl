# ----------------------------------------------------------------------------
# views_corner.tcl : final layout timed at one corner for the views
# ----------------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set corner   $::env(CORNER)

# ----------------------------------------------------------------------------
# Views of the corner
# ----------------------------------------------------------------------------

# The kit's SRAM views, since the platform's copies give the outputs' load
# limit in the wrong unit
switch $corner {
  slow { set cells slow_1p08V_125C ; set memories slow_1p08V_125C }
  typ  { set cells typ_1p20V_25C   ; set memories typ_1p20V_25C }
  fast { set cells fast_1p32V_m40C ; set memories fast_1p32V_m55C }
  default { error "unknown corner $corner" }
}
read_liberty $platform/lib/sg13g2_stdcell_$cells.lib
foreach memory {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist} {
  read_liberty $sram_dir/lib/${memory}_$memories.lib
}
read_db $::env(DB_IN)
read_spef $::env(SPEF_IN)

# ----------------------------------------------------------------------------
# Constraints of the mode, on the built tree
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
source $::env(MODE_SDC)
set_propagated_clock [all_clocks]

set period [get_property [get_clocks clk_core] period]
if {abs($period - $::env(VIEWS_PERIOD_NS)) > 1e-6} {
  error "clk_core has a period of $period ns in $::env(MODE_SDC), not $::env(VIEWS_PERIOD_NS) ns"
}
