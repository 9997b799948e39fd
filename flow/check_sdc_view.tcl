# ----------------------------------------------------------------------------
# check_sdc_view.tcl : an SDC view loads from the delivered files alone
# ----------------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set view     $::env(VIEW_SDC)

# One verdict line, "PASS VIEW: ..." or "FAIL VIEW: REASON"
proc fail {reason} {
  puts "FAIL $::view: [string map {\n { }} $reason]"
  exit 1
}

if {[catch {
  read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  foreach memory {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist} {
    read_liberty $sram_dir/lib/${memory}_slow_1p08V_125C.lib
  }
  read_verilog $::env(VIEW_NETLIST)
  link_design rcp
} message]} {
  fail "the netlist $::env(VIEW_NETLIST) did not load: $message"
}

source flow/sdc_queries.tcl

# Every file that the view sources is refused: the views are the whole hand-off
rename ::source ::check_view_source
proc ::source {args} {
  error "sources [lindex $args end], which the views do not hold"
}

sdc_queries::wrap
set status [catch {::check_view_source $view} message]
sdc_queries::unwrap
rename ::source {}
rename ::check_view_source ::source

if {$status} {
  fail "stops at an error: $message"
}
if {[llength $sdc_queries::unmatched]} {
  fail "[llength $sdc_queries::unmatched] queries match nothing: [join $sdc_queries::unmatched {, }]"
}
puts "PASS $view: loads with the netlist and the kit's views alone, [llength [all_clocks]] clocks"
exit 0
