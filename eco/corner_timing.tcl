# ----------------------------------------------------------------------------
# corner_timing.tcl : timing of a saved layout at one sign-off corner
# ----------------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set corner   $::env(CORNER)

# ----------------------------------------------------------------------------
# Views of the corner
# ----------------------------------------------------------------------------

set suffix [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_suffix [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
read_liberty $platform/lib/sg13g2_stdcell_$suffix.lib
foreach sram {1P_512x64 1P_64x64 2P_512x16} {
  read_liberty $sram_dir/lib/RM_IHPSG13_${sram}_c2_bm_bist_$sram_suffix.lib
}
read_db $::env(DB_IN)
read_spef $::env(SPEF)

set ::clock_tree_built 1
source $::env(MODE_SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

set report [open $::env(REPORT_OUT) w]
puts $report [format "corner %s mode %s" $corner [file rootname [file tail $::env(MODE_SDC)]]]
puts $report [format "setup_wns %.4f" [sta::worst_slack -max]]
puts $report [format "setup_tns %.4f" [sta::total_negative_slack -max]]
puts $report [format "hold_wns %.4f" [sta::worst_slack -min]]
puts $report [format "hold_tns %.4f" [sta::total_negative_slack -min]]
puts $report [format "max_slew_violations %d" [sta::max_slew_violation_count]]
puts $report [format "max_capacitance_violations %d" [sta::max_capacitance_violation_count]]
puts $report [format "max_fanout_violations %d" [sta::max_fanout_violation_count]]

close $report

# ----------------------------------------------------------------------------
# Failing endpoints
# ----------------------------------------------------------------------------

# Ends under this slack are listed, so that near misses can be read too
set limit [expr {[info exists ::env(SLACK_LIMIT)] ? $::env(SLACK_LIMIT) : 0.0}]
set endpoints [open $::env(ENDPOINTS_OUT) w]
foreach side {max min} {
  set paths [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 -slack_max $limit]
  foreach path $paths {
    set start [get_full_name [get_property $path startpoint]]
    set end   [get_full_name [get_property $path endpoint]]
    set launch  [get_property $path startpoint_clock]
    set capture [get_property $path endpoint_clock]
    puts $endpoints [join [list $side [format %.4f [get_property $path slack]] $end $start \
                             [expr {$launch eq "" ? "-" : [get_full_name $launch]}] \
                             [expr {$capture eq "" ? "-" : [get_full_name $capture]}] ] \t]
  }
}
close $endpoints
