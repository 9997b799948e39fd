# ----------------------------------------------------------------------------
# clock_report.tcl : insertion delay, skew and clock slew at one corner and mode
# ----------------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set corner   $::env(CORNER)
set mode     [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set label    "$corner $mode"

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------

# Insertion delay of clk_core at the slow corner, spread of each register
# from its clock's mean, slew at every pin of the trees, and, at the slow
# corner, the lead of each SRAM clock pin over the registers round it. The
# lead shrinks with the cell delays, so the fast corner only reports it.
set max_insertion   3.0
set max_from_mean   0.30
set max_slew        0.15
set sram_lead_range {0.25 0.75}
set slice_reach     200.0

# ----------------------------------------------------------------------------
# Design at the corner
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
set ::clock_tree_built 1
source constraints/rcp_$mode.sdc
set_propagated_clock [all_clocks]
source flow/wire_rc.tcl

set parasitics [expr {[info exists ::env(PARASITICS)] ? $::env(PARASITICS) : "extracted"}]
switch $parasitics {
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

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Clock pins by clock, from each port down through buffers and gates
# ----------------------------------------------------------------------------

set failures 0
proc result {ok text} {
  if {$ok} {
    puts "PASS $text"
  } else {
    incr ::failures
    puts "FAIL $text"
  }
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# A name with brackets is a pattern to get_pins, so they are escaped once
proc value {iterm property} {
  set name [string map {[ \\[ ] \\]} [string map {\\ {}} [pin_name $iterm]]]
  set pins [get_pins -quiet $name]
  if {[llength $pins] != 1} {
    return ""
  }
  return [get_property $pins $property]
}

set worst_slew 0.0
set worst_slew_pin ""
set slew_count 0
set slew_misses {}
set sram_pins {}
foreach clock {clk_core clk_rx clk_ring} {
  set registers {}
  set pending [list [[$block findBTerm $clock] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      set slew [value $iterm slew_max]
      if {$slew eq ""} {
        result 0 "$label $clock: no timing at [pin_name $iterm]"
        continue
      }
      incr slew_count
      if {$slew > $max_slew} {
        lappend slew_misses [list $slew [pin_name $iterm]]
      }
      if {$slew > $worst_slew} {
        set worst_slew $slew
        set worst_slew_pin [pin_name $iterm]
      }
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
        set output [lindex [lmap item [$inst getITerms] {expr {[$item isOutputSignal] ? $item : [continue]}}] 0]
        lappend pending [$output getNet]
      } elseif {[string match sg13g2_*lgcp* $master]} {
        lappend pending [[$inst findITerm GCLK] getNet]
      } elseif {[[$inst getMaster] isBlock]} {
        lappend sram_pins $iterm
      } else {
        lappend registers $iterm
      }
    }
  }

  # Insertion delay and spread at the registers
  set latencies {}
  foreach iterm $registers {
    lappend latencies [value $iterm arrival_max_rise]
  }
  if {![llength $latencies]} {
    result 0 "$label $clock: no registers found on the tree"
    continue
  }
  set latencies [lsort -real $latencies]
  set mean 0.0
  foreach latency $latencies {
    set mean [expr {$mean + $latency}]
  }
  set mean [expr {$mean / [llength $latencies]}]
  set low  [lindex $latencies 0]
  set high [lindex $latencies end]
  set spread [expr {max($high - $mean, $mean - $low)}]
  puts [format "%-5s %-9s registers %6d  insertion %.3f to %.3f ns, mean %.3f, skew %.3f ns" \
    $label $clock [llength $latencies] $low $high $mean [expr {$high - $low}]]
  if {$clock eq "clk_core" && $corner eq "slow"} {
    result [expr {$high <= $max_insertion}] [format "%s %s insertion delay %.3f ns (at most %.1f)" $label $clock $high $max_insertion]
  }
  result [expr {$spread <= $max_from_mean}] [format "%s %s registers within %.3f ns of the mean (at most %.2f)" $label $clock $spread $max_from_mean]
  dict set means $clock $mean
}

# Each pin over the limit is named, the worst first
foreach miss [lsort -real -decreasing -index 0 $slew_misses] {
  lassign $miss slew pin
  puts [format "FAIL %s clock slew %.3f ns at %s (at most %.2f)" $label $slew $pin $max_slew]
}
result [expr {$slew_count > 0 && $worst_slew <= $max_slew}] \
  [format "%s clock slew at most %.3f ns over %d tree pins, at %s (at most %.2f)" $label $worst_slew $slew_count $worst_slew_pin $max_slew]

# ----------------------------------------------------------------------------
# SRAM clock pins ahead of their slice registers
# ----------------------------------------------------------------------------

set registers {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend registers [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] [$inst findITerm CLK]]
  }
}
set reach [expr {$slice_reach * $dbu}]
foreach iterm $sram_pins {
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set sum 0.0
  set count 0
  foreach register $registers {
    lassign $register rx ry clock_pin
    if {abs($rx - $x) + abs($ry - $y) <= $reach} {
      set sum [expr {$sum + [value $clock_pin arrival_max_rise]}]
      incr count
    }
  }
  if {!$count} {
    result 0 "$label [pin_name $iterm]: no registers within $slice_reach um"
    continue
  }
  set lead [expr {$sum / $count - [value $iterm arrival_max_rise]}]
  if {$corner ne "slow"} {
    puts [format "%-5s %s leads %d registers by %.3f ns" $label [pin_name $iterm] $count $lead]
    continue
  }
  result [expr {$lead >= [lindex $sram_lead_range 0] && $lead <= [lindex $sram_lead_range 1]}] \
    [format "%s %s leads %d registers by %.3f ns (%.2f to %.2f)" $label [pin_name $iterm] $count $lead {*}$sram_lead_range]
}

if {$failures} {
  puts "clock report at $label: $failures failures"
  exit 1
}
puts "clock report at $label: every limit met"
