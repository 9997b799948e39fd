# ----------------------------------------------------------------------------
# extract_corners.tcl : sign-off corner parasitics of a routed DEF
# ----------------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit      $::env(PDK_ROOT)/ihp-sg13g2

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_lef $kit/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x16_c2_bm_bist.lef
read_lef $platform/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef
read_def $::env(DEF_IN)

# ----------------------------------------------------------------------------
# Extraction with the kit's rules and the kit's resistance per cut (ohm)
# ----------------------------------------------------------------------------

foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

set spef $::env(SPEF_OUT)
write_spef $spef.nominal

# The rules are nominal: the slow corner takes 1.12 times their capacitance,
# the fast one 0.88 times
foreach {corner scale} {slow 1.12 typ 1 fast 0.88} {
  exec sed "s/^\\*C_UNIT 1 PF/*C_UNIT $scale PF/" $spef.nominal > ${spef}_$corner.spef
}
file delete $spef.nominal
