# ----------------------------------------------------------------------------
# round_open.tcl : database, corners and frozen parts for a timing round
# ----------------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# ----------------------------------------------------------------------------
# Views of both corners
# ----------------------------------------------------------------------------

define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach sram {1P_512x64 1P_64x64 2P_512x16} {
  read_liberty -corner slow $sram_dir/lib/RM_IHPSG13_${sram}_c2_bm_bist_slow_1p08V_125C.lib
  read_liberty -corner fast $sram_dir/lib/RM_IHPSG13_${sram}_c2_bm_bist_fast_1p32V_m55C.lib
}
read_db $::env(DB_IN)

set ::clock_tree_built 1
source constraints/rcp_flow.sdc
set_propagated_clock [all_clocks]
source flow/wire_rc.tcl
set_routing_layers -signal Metal2-Metal5

# Sign-off's own extraction of the previous round, so that the repair starts
# from the slack that sign-off reads
read_spef -corner slow $::env(SPEF_IN)_slow.spef
read_spef -corner fast $::env(SPEF_IN)_fast.spef

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Clock tree left alone
# ----------------------------------------------------------------------------

set clock_cells 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  $net setDoNotTouch 1
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && ![[[$driver getInst] getMaster] isBlock]} {
    [$driver getInst] setDoNotTouch 1
    incr clock_cells
  }
}
puts "round: $clock_cells clock-tree drivers left alone"

# ----------------------------------------------------------------------------
# Start of the round: every cell's master and place, every net's pins
# ----------------------------------------------------------------------------

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
  }
  return [lsort $pins]
}

remove_fillers
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set start_nets [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set start_nets [$net getName] [net_pins $net]
  }
}

proc report_round {label} {
  puts [format "round %s: setup %.3f ns (TNS %.3f ns), hold %.3f ns, %d slew, %d load, %d fan-out" $label \
          [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] \
          [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
          [sta::max_fanout_violation_count]]
}
report_round start
global_route -start_incremental
