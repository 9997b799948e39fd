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
# Clock slew at the slow corner
# ----------------------------------------------------------------------------

# The tree is built and repaired on estimates that read the slew of routed
# clock nets up to 1.4 times too low, so each clock net is held here to
# clock_slew_aim on extracted wires at the slow corner, against the limit of
# 0.15 ns. A buffer or inverter is sized up one step. Repair does not touch
# clock nets, and the clock gates come in one size, so a gate's slow output is
# helped by a smaller load. The tree's structure stays: a copy of a driver at
# its far loads (tried in run final-13) lengthened the net above it and
# spread the registers' clocks by 0.87 ns.
set clock_slew_aim 0.13
set clock_room     0.09
set reparent_skew  0.03
set reparent_reach 300.0
set max_clock_fanout 8
set smaller_clock_cell {
  sg13g2_buf_1 {}            sg13g2_buf_2 sg13g2_buf_1   sg13g2_buf_4 sg13g2_buf_2
  sg13g2_buf_8 sg13g2_buf_4  sg13g2_buf_16 sg13g2_buf_8  sg13g2_inv_1 {}
  sg13g2_inv_2 sg13g2_inv_1  sg13g2_inv_4 sg13g2_inv_2   sg13g2_inv_8 sg13g2_inv_4
  sg13g2_inv_16 sg13g2_inv_8
}
set larger_clock_cell {
  sg13g2_buf_1 sg13g2_buf_2   sg13g2_buf_2 sg13g2_buf_4   sg13g2_buf_4 sg13g2_buf_8
  sg13g2_buf_8 sg13g2_buf_16  sg13g2_inv_1 sg13g2_inv_2   sg13g2_inv_2 sg13g2_inv_4
  sg13g2_inv_4 sg13g2_inv_8   sg13g2_inv_8 sg13g2_inv_16
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc driver_of_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc slow_slew {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set pins [get_pins -quiet [string map {[ \\[ ] \\]} [string map {\\ {}} $name]]]
  if {[llength $pins] != 1} {
    return 0.0
  }
  set slew [get_property $pins slew_max]
  return [expr {$slew eq "" ? 0.0 : $slew}]
}

# Nets of the trees with the sense of their clock and the clock gate that
# they are behind, from the ports down
proc clock_tree_nets {} {
  set block [ord::get_db_block]
  set nets {}
  set pending {}
  foreach port {clk_core clk_rx clk_ring} {
    lappend pending [list [[$block findBTerm $port] getNet] $port 0 {}]
  }
  while {[llength $pending]} {
    lassign [lindex $pending 0] net clock inverted gate
    set pending [lrange $pending 1 end]
    lappend nets [list $net $clock $inverted $gate]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_buf_* $master]} {
        lappend pending [list [[output_iterm $inst] getNet] $clock $inverted $gate]
      } elseif {[string match sg13g2_inv_* $master]} {
        lappend pending [list [[output_iterm $inst] getNet] $clock [expr {!$inverted}] $gate]
      } elseif {[string match sg13g2_*lgcp* $master]} {
        lappend pending [list [[$inst findITerm GCLK] getNet] $clock $inverted [$inst getName]]
      }
    }
  }
  return $nets
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc repair_clock_slew {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set changed 0

  # Drivers that could take a load of another net: same clock, sense and
  # clock gate, within reparent_skew of the same arrival, with room under the
  # fan-out
  set tree [clock_tree_nets]
  set drivers {}
  foreach entry $tree {
    lassign $entry net clock inverted gate
    set driver [driver_of_net $net]
    if {$driver eq "NULL"} {
      continue
    }
    set name "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
    set pins [get_pins -quiet [string map {[ \\[ ] \\]} [string map {\\ {}} $name]]]
    if {[llength $pins] != 1} {
      continue
    }
    lappend drivers [list $net $clock $inverted $gate [get_property $pins arrival_max_rise] {*}[centre [$driver getInst]]]
  }

  foreach entry $tree {
    lassign $entry net clock inverted gate
    set driver NULL
    set loads {}
    set worst 0.0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        continue
      }
      lappend loads $iterm
      set worst [expr {max($worst, [slow_slew $iterm])}]
    }
    if {$driver eq "NULL" || $worst <= $::clock_slew_aim} {
      continue
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[dict exists $::larger_clock_cell $master]} {
      $inst swapMaster [[ord::get_db] findMaster [dict get $::larger_clock_cell $master]]
      incr changed
      continue
    }

    # The farthest load of a largest driver goes to another driver of the
    # same arrival that stands at most half as far from it. The tree builder
    # left such loads across an SRAM from their driver (a leaf net of 1.9 mm
    # for 0.63 mm of span beside the east bank, run final-14).
    if {![string match sg13g2_*lgcp* $master] && [llength $loads] > 1} {
      lassign [centre $inst] driver_x driver_y
      set far {}
      foreach iterm $loads {
        lassign [centre [$iterm getInst]] x y
        set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
        if {![llength $far] || $distance > [lindex $far 0]} {
          set far [list $distance $iterm $x $y]
        }
      }
      lassign $far far_distance far_iterm far_x far_y
      set arrival [lindex [lsearch -exact -inline -index 0 $drivers $net] 4]
      set best {}
      foreach candidate $drivers {
        lassign $candidate other other_clock other_inverted other_gate other_arrival x y
        if {$other eq $net || $other_clock ne $clock || $other_inverted != $inverted || $other_gate ne $gate
            || $arrival eq ""
            || abs($other_arrival - $arrival) > $::reparent_skew
            || [llength [$other getITerms]] - 1 >= $::max_clock_fanout} {
          continue
        }
        set distance [expr {abs($x - $far_x) + abs($y - $far_y)}]
        if {$distance <= $far_distance / 2 && $distance <= $::reparent_reach * $dbu
            && (![llength $best] || $distance < [lindex $best 0])} {
          set best [list $distance $other]
        }
      }
      if {[llength $best]} {
        $far_iterm disconnect
        $far_iterm connect [lindex $best 1]
        incr changed
        continue
      }
    }

    # A clock gate cannot be sized, and neither can a largest driver, so the
    # buffers that it drives are made one step smaller where their own
    # outputs have room for it
    if {[string match sg13g2_*lgcp* $master] || $master in {sg13g2_buf_16 sg13g2_inv_16}} {
      foreach iterm $loads {
        set load [$iterm getInst]
        set load_master [[$load getMaster] getName]
        if {![dict exists $::smaller_clock_cell $load_master] || [dict get $::smaller_clock_cell $load_master] eq ""} {
          continue
        }
        set smaller [dict get $::smaller_clock_cell $load_master]
        set room 1
        foreach pin [[[output_iterm $load] getNet] getITerms] {
          if {[slow_slew $pin] > $::clock_room} {
            set room 0
          }
        }
        if {$room} {
          $load swapMaster [[ord::get_db] findMaster $smaller]
          incr changed
        }
      }
      continue
    }
  }
  return $changed
}

proc clock_slew_misses {} {
  set block [ord::get_db_block]
  set misses 0
  set pending {}
  foreach port {clk_core clk_rx clk_ring} {
    lappend pending [[$block findBTerm $port] getNet]
  }
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {[slow_slew $iterm] > 0.15} {
        incr misses
      }
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
        lappend pending [[output_iterm $inst] getNet]
      } elseif {[string match sg13g2_*lgcp* $master]} {
        lappend pending [[$inst findITerm GCLK] getNet]
      }
    }
  }
  return $misses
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
  set clock_misses [clock_slew_misses]
  puts [format "round %d: worst setup slack %.3f ns, worst hold slack %.3f ns, %d pins over limits, %d clock pins over 0.15 ns" \
          $round $setup $hold $limits $clock_misses]
  if {$setup >= 0.0 && $hold >= 0.0 && $limits == 0 && $clock_misses == 0} {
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
  puts "round $round: [repair_clock_slew] clock drivers sized up or copied"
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
