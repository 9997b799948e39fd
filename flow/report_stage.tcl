# ----------------------------------------------------------------------------
# report_stage.tcl : setup and hold of a saved stage at one corner
# ----------------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set corner   $::env(CORNER)

# ----------------------------------------------------------------------------
# Views of the corner
# ----------------------------------------------------------------------------

if {$corner eq "slow"} {
  read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  read_liberty $sram_dir/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
  read_liberty $sram_dir/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib
  read_liberty $sram_dir/lib/RM_IHPSG13_2P_512x16_c2_bm_bist_slow_1p08V_125C.lib
} else {
  read_liberty $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
  read_liberty $sram_dir/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib
  read_liberty $sram_dir/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_fast_1p32V_m55C.lib
  read_liberty $sram_dir/lib/RM_IHPSG13_2P_512x16_c2_bm_bist_fast_1p32V_m55C.lib
}
read_db $::env(DB_IN)

# The project's SDC, read on the built tree, since the stage's own copy
# names the slow library
set ::clock_tree_built 1
source [expr {[info exists ::env(MODE_SDC)] ? $::env(MODE_SDC) : "constraints/rcp_flow.sdc"}]
set_propagated_clock [all_clocks]
source flow/wire_rc.tcl

# ----------------------------------------------------------------------------
# Parasitics of the stage
# ----------------------------------------------------------------------------

switch $::env(PARASITICS) {
  placement { estimate_parasitics -placement }
  global    { estimate_parasitics -global_routing }
  extracted {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    set spef [file rootname $::env(DB_IN)]_$corner.spef
    write_spef $spef

    # The rules are nominal. Sign-off's slow corner takes 1.12 times their
    # capacitance and its fast corner 0.88 times, and so do these reports.
    set scale [expr {$corner eq "slow" ? "1.12" : "0.88"}]
    exec sed -i "s/^\\*C_UNIT 1 PF/*C_UNIT $scale PF/" $spef
    read_spef $spef
  }
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set report $::env(REPORT_OUT)
report_wns -digits 3 > $report
report_tns -digits 3 >> $report
report_worst_slack -max -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
report_checks -path_delay max -group_path_count 10 -format end >> $report
report_checks -path_delay min -group_path_count 10 -format end >> $report
report_checks -path_delay max -fields {slew cap fanout} -digits 3 >> $report
report_checks -path_delay min -fields {slew cap fanout} -digits 3 >> $report
report_clock_latency >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
