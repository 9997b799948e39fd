# ----------------------------------------------------------------------------
# eco.tcl : timing repair of the routed layout at sign-off's corners
# ----------------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# ----------------------------------------------------------------------------
# Views of both corners
# ----------------------------------------------------------------------------

define_corners slow fast
# The kit's SRAM views: the platform's copies give the outputs' load limit
# in the wrong unit (6.4e-14 pF), which no repair can meet
foreach lib [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                  $sram_dir/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
                  $sram_dir/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib \
                  $sram_dir/lib/RM_IHPSG13_2P_512x16_c2_bm_bist_slow_1p08V_125C.lib] {
  read_liberty -corner slow $lib
}
foreach lib [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                  $sram_dir/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib \
                  $sram_dir/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_fast_1p32V_m55C.lib \
                  $sram_dir/lib/RM_IHPSG13_2P_512x16_c2_bm_bist_fast_1p32V_m55C.lib] {
  read_liberty -corner fast $lib
}
read_db $::env(DB_IN)

set ::clock_tree_built 1
source constraints/rcp_flow.sdc
set_propagated_clock [all_clocks]
source flow/wire_rc.tcl
set_routing_layers -signal Metal2-Metal5

# ----------------------------------------------------------------------------
# Parasitics of each corner
# ----------------------------------------------------------------------------

# The rules are nominal. Sign-off's slow corner takes 1.12 times their
# capacitance and its fast corner 0.88 times, which the repair aims at.
set spef [file rootname $::env(DB_OUT)]
proc read_corners {platform spef} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef.spef
  foreach {corner scale} {slow 1.12 fast 0.88} {
    exec sed "s/^\\*C_UNIT 1 PF/*C_UNIT $scale PF/" $spef.spef > ${spef}_$corner.spef
    read_spef -corner $corner ${spef}_$corner.spef
  }
}

# Each net's pins, to find the nets that a repair changes
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
  }
  return [lsort $pins]
}

# ----------------------------------------------------------------------------
# Rounds of repair and routing
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
read_corners $platform $spef
for {set round 1} {$round <= 4} {incr round} {
  set setup  [sta::worst_slack -max]
  set hold   [sta::worst_slack -min]
  set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
                    + [sta::max_fanout_violation_count]}]
  puts [format "round %d: worst setup slack %.3f ns, worst hold slack %.3f ns, %d pins over limits" \
          $round $setup $hold $limits]
  if {$setup >= 0.0 && $hold >= 0.0 && $limits == 0} {
    break
  }

  remove_fillers
  set before {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set before [$net getName] [net_pins $net]
    }
  }

  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin 0.15
  repair_timing -hold -hold_margin 0.1
  detailed_placement
  global_route -end_incremental

  # Nets whose cells changed, were added or moved are routed anew
  set rerouted 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [net_pins $net]} {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      incr rerouted
    }
  }
  puts "round $round: $rerouted nets routed anew"
  detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5 -verbose 1

  filler_placement $::env(FILL_CELLS)
  global_connect
  read_corners $platform $spef
}

check_placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
write_db $::env(DB_OUT)
