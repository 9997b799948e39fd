# ----------------------------------------------------------------------------
# arrival_refs.tcl : reference pins of the port budgets on a layout
# ----------------------------------------------------------------------------

# The SDC's port budgets count from a pin that a helper of the sign-off
# installation picks on the layout at every corner. The views name the pin
# that this session finds, so that they load without the installation.

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set memories {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist}

# The kit's SRAM views, as for the views of each corner
define_corners slow typ fast
foreach {corner cells sram} {slow slow_1p08V_125C slow_1p08V_125C
                             typ  typ_1p20V_25C   typ_1p20V_25C
                             fast fast_1p32V_m40C fast_1p32V_m55C} {
  read_liberty -corner $corner $platform/lib/sg13g2_stdcell_$cells.lib
  foreach memory $memories {
    read_liberty -corner $corner $sram_dir/lib/${memory}_$sram.lib
  }
}
read_db $::env(DB_IN)
foreach corner {slow typ fast} {
  read_spef -corner $corner [string map [list CORNER $corner] $::env(SPEF_IN)]
}

# ----------------------------------------------------------------------------
# Constraints of the mode, on the built tree
# ----------------------------------------------------------------------------

if {[info exists ::env(CORE_PERIOD_NS)]} {
  set ::CORE_PERIOD_NS $::env(CORE_PERIOD_NS)
}
set ::clock_tree_built 1
source $::env(MODE_SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# One pin a clock
# ----------------------------------------------------------------------------

set lines {}
foreach clock $::env(REF_CLOCKS) {
  set words [at_mean_arrival $clock]
  if {[llength $words] != 4 || [lindex $words 0] ne "-clock" || [lindex $words 2] ne "-reference_pin"} {
    error "the reference of $clock is '$words', not '-clock CLOCK -reference_pin PIN': no clock tree?"
  }
  set pin [get_full_name [lindex $words 3]]
  puts "reference of $clock: $pin"
  lappend lines "$clock $pin"
}
set file [open $::env(REFS_OUT).new w]
puts $file [join $lines \n]
close $file
file rename -force $::env(REFS_OUT).new $::env(REFS_OUT)
