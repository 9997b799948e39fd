# ----------------------------------------------------------------------------
# repair_estimate.tcl : setup after a trial timing repair of the placement
# ----------------------------------------------------------------------------
#
# Reads DB_IN, repairs a copy in memory and writes REPORT_OUT; the database
# on disk stays as placed. Clocks are ideal before the tree.

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $platform/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $sram_dir/lib/RM_IHPSG13_2P_512x16_c2_bm_bist_slow_1p08V_125C.lib
read_db $::env(DB_IN)
read_sdc constraints/rcp_func.sdc
source $platform/setRC.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
estimate_parasitics -placement

repair_design
repair_timing -setup -skip_pin_swap
detailed_placement
estimate_parasitics -placement

set report $::env(REPORT_OUT)
report_checks -path_delay max -group_path_count 20 -format end > $report
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3 >> $report
report_wns -digits 3 >> $report
report_tns -digits 3 >> $report
report_design_area >> $report
