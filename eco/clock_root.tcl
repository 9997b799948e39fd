# ----------------------------------------------------------------------------
# clock_root.tcl : slews at the tracker's gated clock root
# ----------------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set corner   $::env(CORNER)

set suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set sram_suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
read_liberty $platform/lib/sg13g2_stdcell_$suffix.lib
foreach sram {1P_512x64 1P_64x64 2P_512x16} {
  read_liberty $sram_dir/lib/RM_IHPSG13_${sram}_c2_bm_bist_$sram_suffix.lib
}
read_db $::env(DB_IN)
read_spef $::env(SPEF)
set ::clock_tree_built 1
source constraints/rcp_func.sdc
set_propagated_clock [all_clocks]

foreach pin {u_cg_trk.u_cg/GCLK clkbuf_0__3178_/X clkbuf_2_0_0__3178_/A clkbuf_2_1_0__3178_/A
             clkbuf_2_2_0__3178_/A clkbuf_2_3_0__3178_/A clkbuf_2_4_0__3178_/A} {
  puts [format "clock root %s %-24s slew %.3f ns" $corner $pin [get_property [get_pins $pin] slew_max]]
}
