# ----------------------------------------------------------------------------
# cts_post.tcl : early SRAM clocks, trunk rule, repair on the built tree
# ----------------------------------------------------------------------------

# The hook runs inside a procedure, and choose_tap reads these
global dbu tree_buffers max_fanout tap_reach tap_delay tap_wire_delay

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# SRAM clock pins ahead of their slice registers
# ----------------------------------------------------------------------------

# Each SRAM clock pin takes a buffer of its own, fed from a buffer of the
# tree that brings the clock about 0.5 ns before the registers round its pin.
set sram_lead     0.5
set slice_reach   [expr {round(200.0 * $dbu)}]
set tap_buffer     sg13g2_buf_8
set tap_delay      0.12
set tap_wire_delay 0.0003
set tap_reach      400.0
set max_fanout     8

# A name with brackets is a pattern to get_pins, so they are escaped once
proc arrival {pin_name} {
  set pattern [string map {[ \\[ ] \\]} [string map {\\ {}} $pin_name]]
  return [get_property [get_pins $pattern] arrival_max_rise]
}

# Cells of the ungated tree, walked down from the clock port, whose output
# carries the clock in its own sense. The tree may use inverters, and an SRAM
# must not be fed from behind a clock gate, so the walk stops at the gates.
set tree_buffers {}
set pending [list [list [[$block findBTerm clk_core] getNet] 0]]
while {[llength $pending]} {
  lassign [lindex $pending 0] net inverted
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[string match sg13g2_buf_* $master]} {
      set sense $inverted
      set output [$inst findITerm X]
    } elseif {[string match sg13g2_inv_* $master]} {
      set sense [expr {!$inverted}]
      set output [$inst findITerm Y]
    } else {
      continue
    }
    if {!$sense} {
      lappend tree_buffers $inst
    }
    lappend pending [list [$output getNet] $sense]
  }
}
utl::info FLW 556 "[llength $tree_buffers] cells of the ungated tree of clk_core drive the clock in its own sense"

set registers {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend registers [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
  }
}

# The tree cell whose output, behind one more buffer and its wire, comes
# nearest the target and still has a free load, less an offset in ns
proc choose_tap {pin_x pin_y target offset} {
  set best {}
  foreach driver $::tree_buffers {
    set output [lindex [lmap item [$driver getITerms] {expr {[$item isOutputSignal] ? $item : [continue]}}] 0]
    set net [$output getNet]
    if {[llength [$net getITerms]] - 1 >= $::max_fanout} {
      continue
    }
    set location [$driver getBBox]
    set distance [expr {(abs([$location xMin] - $pin_x) + abs([$location yMin] - $pin_y)) / double($::dbu)}]
    if {$distance > $::tap_reach} {
      continue
    }
    set driver_arrival [arrival "[$driver getName]/[[$output getMTerm] getName]"]
    set error [expr {abs($driver_arrival + $::tap_delay + $::tap_wire_delay * $distance + $offset - $target)}]
    if {![llength $best] || $error < [lindex $best 0]} {
      set best [list $error $net $driver $driver_arrival [expr {$::tap_delay + $::tap_wire_delay * $distance}]]
    }
  }
  return $best
}

# Each pin's target: the mean clock arrival of the registers round it, less
# the lead
set taps {}
set index 0
foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin_name old_net
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  set box [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]

  set sum 0.0
  set count 0
  foreach register $registers {
    lassign $register x y inst
    if {abs($x - $pin_x) + abs($y - $pin_y) <= $slice_reach} {
      set sum [expr {$sum + [arrival "[$inst getName]/CLK"]}]
      incr count
    }
  }
  if {!$count} {
    utl::error FLW 552 "no registers within reach of $inst_name/$pin_name"
  }
  set target [expr {$sum / $count - $sram_lead}]

  set best [choose_tap $pin_x $pin_y $target 0.0]
  if {![llength $best]} {
    utl::error FLW 553 "no ungated tree cell with a free load within $tap_reach um of $inst_name/$pin_name"
  }
  lassign $best error net driver driver_arrival estimate

  # The buffer stands at its driver, so that the tree's own net gains no
  # wire and the buffer drives the way to the pin
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $tap_buffer] "sram_clock_buffer_$index"]
  set driver_box [$driver getBBox]
  $buffer setLocation [$driver_box xMin] [$driver_box yMin]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set tap_net [odb::dbNet_create $block "sram_clock_$index"]
  $tap_net setSigType CLOCK
  [$buffer findITerm X] connect $tap_net
  $iterm connect $tap_net
  set old [$block findNet $old_net]
  if {$old ne "NULL" && [llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
    odb::dbNet_destroy $old
  }
  lappend taps [list $inst_name $pin_name $pin_x $pin_y $target $buffer $driver_arrival $estimate]
  incr index
}

# Leads as built, for the log
estimate_parasitics -placement
foreach tap $taps {
  lassign $tap inst_name pin_name pin_x pin_y target buffer driver_arrival estimate
  utl::info FLW 555 [format "%s/%s: target %.3f ns, built %.3f ns" $inst_name $pin_name $target [arrival "$inst_name/$pin_name"]]
}
global_connect
detailed_placement

# ----------------------------------------------------------------------------
# Trunk: clock nets above the leaves, long ones double wide
# ----------------------------------------------------------------------------

# A net is on the trunk when it drives only clock buffers or inverters and
# spans more than 200 um; route_pre.tcl holds these to Metal4 and Metal5.
set trunk_span [expr {round(200.0 * $dbu)}]
create_ndr -name clock_trunk -width *2 -spacing *2
set trunk_count 0
set pending {}
foreach port {clk_core clk_rx clk_ring} {
  lappend pending [[$block findBTerm $port] getNet]
}
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set buffers_only 1
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master]} {
      lappend pending [[$inst findITerm X] getNet]
    } elseif {[string match sg13g2_inv_* $master]} {
      lappend pending [[$inst findITerm Y] getNet]
    } else {
      set buffers_only 0
      if {[string match sg13g2_*lgcp* $master]} {
        lappend pending [[$inst findITerm GCLK] getNet]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set span [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
  if {$buffers_only && $span > $trunk_span} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunk_count
  }
}
utl::info FLW 554 "$trunk_count clock trunk nets get the double-width rule"

# ----------------------------------------------------------------------------
# Constraints again on the built tree, then repair
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_clock_latency

repair_timing_helper
detailed_placement
check_placement -verbose
