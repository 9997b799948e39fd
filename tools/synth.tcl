# ----------------------------------------------------------------------------
# synth.tcl : gatesyn synthesis of rcp at the slow corner
# ----------------------------------------------------------------------------
#
# gatesyn tools/synth.tcl [DESIGN_JSON [OUT_DIR]]
# Run from the project's root. The period of clk_core follows CORE_PERIOD_NS.

set design_json [expr {[llength $argv] > 0 ? [lindex $argv 0] : "design.json"}]
set out_dir     [expr {[llength $argv] > 1 ? [lindex $argv 1] : "build/rcp"}]
set threads     [expr {[info exists env(NUM_CORES)] ? $env(NUM_CORES) : 8}]

set platform $env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# ----------------------------------------------------------------------------
# Sources from the design description
# ----------------------------------------------------------------------------

# Top-level string lists of the JSON file: depth 1 only, so that the bench's
# own "files" list is passed over.
proc json_top_list {text key} {
    set depth 0
    set length [string length $text]
    for {set i 0} {$i < $length} {incr i} {
        set c [string index $text $i]
        if {$c eq "\""} {
            set end [string first "\"" $text [expr {$i + 1}]]
            set word [string range $text [expr {$i + 1}] [expr {$end - 1}]]
            if {$depth == 1 && $word eq $key
                && [regexp {^\s*:\s*\[([^\]]*)\]} [string range $text [expr {$end + 1}] end] -> body]} {
                return [lmap item [regexp -all -inline {"[^"]*"} $body] {string trim $item "\""}]
            }
            set i $end
        } elseif {$c eq "\{" || $c eq "\["} {
            incr depth
        } elseif {$c eq "\}" || $c eq "\]"} {
            incr depth -1
        }
    }
    return {}
}

set channel [open $design_json]
set json [read $channel]
close $channel
regexp {"top"\s*:\s*"([^"]+)"} $json -> top
set sources  [json_top_list $json files]
set includes [json_top_list $json inc]

# ----------------------------------------------------------------------------
# Libraries: cells first, since the first sets the units, then the SRAMs
# ----------------------------------------------------------------------------

set_thread_count $threads

read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram_dir/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $sram_dir/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $sram_dir/lib/RM_IHPSG13_2P_512x16_c2_bm_bist_slow_1p08V_125C.lib

# Wire estimate from the technology, not the library's wire load model
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram_dir/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_lef $sram_dir/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef
read_lef $sram_dir/lef/RM_IHPSG13_2P_512x16_c2_bm_bist.lef

# The probe cells carry metal on every layer, the plain clock gate has no test
# enable, and dfrbp_2 is barred by the platform as well.
set_dont_use {sg13g2_sighold sg13g2_lgcp_1 sg13g2_dfrbp_2 sg13g2_antennanp}

# The floorplan gives every tied pin a tie cell of its own, and the library
# has no flop without a reset, so each RESET_B held high would cost a tie
# cell. Eight tied pins share one buffer instead, the library's fan-out limit.
set_tie_cells -low {sg13g2_tielo L_LO} -high {sg13g2_tiehi L_HI} -group 8

# ----------------------------------------------------------------------------
# Design rules
# ----------------------------------------------------------------------------

# Registers keep the polarity and the names of the RTL, for the equivalence
# check and for the rtl check of sign-off. Equal and constant registers stay.
set_design_rules -same_polarity -keep_macros -keep_cells
set_register_policy keep
set_keep_registers
set_reset_inputs {rst_core_n rst_rx_n rst_ring_n}

# Modules are optimised across their borders but keep their cells, so the
# flat netlist names every cell after its unit.
set_keep_hierarchy -all -across

set read_args [list -top $top]
foreach folder $includes {
    lappend read_args -include $folder
}
read_rtl {*}$read_args {*}$sources

# ----------------------------------------------------------------------------
# Constraints and synthesis
# ----------------------------------------------------------------------------

read_sdc -read_dir /opt/signoff constraints/rcp_func.sdc

# The SRAMs stay by -keep_macros. A clock gate that is always enabled stays
# only under dont_touch.
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]

synthesize -effort medium -stages $out_dir/stages

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

file mkdir $out_dir
write_netlist -flat -paths $out_dir/synth.v
report_results              > $out_dir/synth_results.txt
report_cell_usage           > $out_dir/synth_cells_by_module.txt
report_design_area          > $out_dir/synth_area.txt
report_checks -path_count 20 > $out_dir/synth_paths.txt
