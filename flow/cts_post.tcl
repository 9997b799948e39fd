# ----------------------------------------------------------------------------
# cts_post.tcl : clock slew, early SRAM clocks, trunk rule, repair
# ----------------------------------------------------------------------------

# The hook runs inside a procedure, and the procedures below read these
global dbu slew_aim split_aim larger_cell split_count tree_buffers max_fanout tap_reach \
  tap_buffer chain_buffer stage_delay stage_wire_delay stage_span chain_penalty macro_boxes halo

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# A name with brackets is a pattern to get_pins, so they are escaped once
proc pin_value {pin_name property} {
  set pattern [string map {[ \\[ ] \\]} [string map {\\ {}} $pin_name]]
  return [get_property [get_pins $pattern] $property]
}

proc arrival {pin_name} {
  return [pin_value $pin_name arrival_max_rise]
}

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# The output pin of a cell, or the driver of a net
proc output_of {object} {
  foreach iterm [$object getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Every net of the three trees, from the ports down through buffers,
# inverters and clock gates
proc clock_nets {} {
  set block [ord::get_db_block]
  set nets {}
  set pending {}
  foreach port {clk_core clk_rx clk_ring} {
    lappend pending [[$block findBTerm $port] getNet]
  }
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
        lappend pending [[output_of $inst] getNet]
      } elseif {[string match sg13g2_*lgcp* $master]} {
        lappend pending [[$inst findITerm GCLK] getNet]
      }
    }
  }
  return $nets
}

# ----------------------------------------------------------------------------
# Clock slew on the built tree
# ----------------------------------------------------------------------------

# The placement estimate reads the slew of routed and extracted clock nets up
# to 1.4 times too low (leaf nets of 100 to 300 um), so each net is repaired
# here down to 0.10 ns against the limit of 0.15 ns. A driver is sized up one
# step; one that is already the largest is split, each copy taking the loads
# on one side of the net. A split adds a load to the net above, so it is made
# only where that net reads under 0.7 of the aim or can be repaired in turn.
# Clock gates come in one size, and the ports cannot be repaired. Each split
# also makes its branch earlier than the rest of the tree, so only trunk nets
# over 0.12 ns are split, which the trunk's estimate misses by at most 1.25.
set slew_aim    0.10
set split_aim   0.12
set split_count 0
set larger_cell {
  sg13g2_buf_1 sg13g2_buf_2   sg13g2_buf_2 sg13g2_buf_4   sg13g2_buf_4 sg13g2_buf_8
  sg13g2_buf_8 sg13g2_buf_16  sg13g2_inv_1 sg13g2_inv_2   sg13g2_inv_2 sg13g2_inv_4
  sg13g2_inv_4 sg13g2_inv_8   sg13g2_inv_8 sg13g2_inv_16
}

proc takes_load {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    set worst [expr {max($worst, [pin_value [iterm_name $iterm] slew_max])}]
  }
  if {$worst < 0.7 * $::slew_aim} {
    return 1
  }
  set driver [output_of $net]
  if {$driver eq "NULL"} {
    return 0
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[dict exists $::larger_cell $master]} {
    return 1
  }
  if {$master ni {sg13g2_buf_16 sg13g2_inv_16}} {
    return 0
  }
  return [takes_load [[$inst findITerm A] getNet]]
}

proc repair_clock_slew_once {} {
  set block [ord::get_db_block]
  estimate_parasitics -placement
  set resized 0
  set split 0
  foreach net [clock_nets] {
    set driver NULL
    set loads {}
    set worst 0.0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        lappend loads $iterm
      }
      set worst [expr {max($worst, [pin_value [iterm_name $iterm] slew_max])}]
    }
    if {$driver eq "NULL" || $worst <= $::slew_aim} {
      continue
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[dict exists $::larger_cell $master]} {
      $inst swapMaster [[ord::get_db] findMaster [dict get $::larger_cell $master]]
      incr resized
      continue
    }
    if {$master ni {sg13g2_buf_16 sg13g2_inv_16} || $worst <= $::split_aim || [llength $loads] < 2 || \
        ![takes_load [[$inst findITerm A] getNet]]} {
      continue
    }

    # Loads ordered along the longer side of the net, the upper half to a copy
    set xs {}
    set ys {}
    foreach iterm $loads {
      set box [$iterm getBBox]
      lappend xs [$box xMin]
      lappend ys [$box yMin]
    }
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set order {}
    foreach iterm $loads x $xs y $ys {
      lappend order [list [expr {$axis ? $y : $x}] $iterm]
    }
    set order [lsort -integer -index 0 $order]
    set copy [odb::dbInst_create $block [$inst getMaster] "clock_split_$::split_count"]
    set box [$inst getBBox]
    $copy setLocation [$box xMin] [$box yMin]
    $copy setPlacementStatus PLACED
    [$copy findITerm A] connect [[$inst findITerm A] getNet]
    set copy_net [odb::dbNet_create $block "clock_split_net_$::split_count"]
    $copy_net setSigType CLOCK
    [output_of $copy] connect $copy_net
    foreach item [lrange $order [expr {[llength $order] / 2}] end] {
      set iterm [lindex $item 1]
      $iterm disconnect
      $iterm connect $copy_net
    }
    incr ::split_count
    incr split
  }
  return [list $resized $split]
}

proc repair_clock_slew {} {
  for {set round 1} {$round <= 4} {incr round} {
    lassign [repair_clock_slew_once] resized split
    utl::info FLW 557 "clock slew round $round: $resized drivers sized up, $split split"
    if {$resized + $split == 0} {
      break
    }
  }
}

repair_clock_slew

# ----------------------------------------------------------------------------
# SRAM clock pins ahead of their slice registers
# ----------------------------------------------------------------------------

# Each SRAM clock pin gets a chain of buffers from a cell of the ungated tree:
# the first stands at that cell, the last just outside the SRAM at its pin,
# and the others share the way between them, so that no buffer drives more
# than stage_span um. The first is smaller, to load the tree less. The tap and
# the count of buffers are chosen so that the pin is clocked about 0.5 ns
# before the registers round it. The estimate of a chain misses by up to
# 0.2 ns where the way runs round SRAMs, so each chain is timed once built and
# built again from the error while it misses by more than lead_tolerance.
set sram_lead        0.5
set sram_lead_max    0.75
set slice_reach      [expr {round(200.0 * $dbu)}]
set tap_buffer       sg13g2_buf_8
set chain_buffer     sg13g2_buf_16
set stage_delay      0.10
set stage_wire_delay 0.00015
set stage_span       600.0
set chain_penalty    0.01
set tap_reach        1500.0
set max_fanout       8
set lead_tolerance   0.04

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
    } elseif {[string match sg13g2_inv_* $master]} {
      set sense [expr {!$inverted}]
    } else {
      continue
    }
    if {!$sense} {
      lappend tree_buffers $inst
    }
    lappend pending [list [[output_of $inst] getNet] $sense]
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

# The SRAMs with their placement halo, which no chain buffer may stand in.
# Halos of neighbouring SRAMs overlap, and a point pushed out of one would
# land in the next, so overlapping boxes are merged first.
set macro_boxes {}
set halo [expr {round(14.0 * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                              [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
for {set merged 1} {$merged} {} {
  set merged 0
  set boxes {}
  foreach box $macro_boxes {
    lassign $box x0 y0 x1 y1
    set kept {}
    foreach other $boxes {
      lassign $other u0 v0 u1 v1
      if {$x0 <= $u1 && $u0 <= $x1 && $y0 <= $v1 && $v0 <= $y1} {
        lassign [list [expr {min($x0, $u0)}] [expr {min($y0, $v0)}] [expr {max($x1, $u1)}] [expr {max($y1, $v1)}]] x0 y0 x1 y1
        set merged 1
      } else {
        lappend kept $other
      }
    }
    set boxes [lappend kept [list $x0 $y0 $x1 $y1]]
  }
  set macro_boxes $boxes
}

# SRAMs stand at the core edge, so a point goes to the nearest side of the
# box that lies inside the core
proc outside_macros {x y} {
  set core [[ord::get_db_block] getCoreArea]
  foreach box $::macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} {
      continue
    }
    set steps {}
    foreach {step u v} [list [expr {$x - $x0}] $x0 $y [expr {$x1 - $x}] $x1 $y \
                             [expr {$y - $y0}] $x $y0 [expr {$y1 - $y}] $x $y1] {
      if {$u > [$core xMin] && $u < [$core xMax] && $v > [$core yMin] && $v < [$core yMax]} {
        lappend steps [list $step $u $v]
      }
    }
    lassign [lindex [lsort -integer -index 0 $steps] 0] step x y
  }
  return [list $x $y]
}

# The way of a chain: an L from the tap to the pin that goes round the SRAMs
# it would cross, since the router must lead the wire round them too. The
# corner of the L must not lie deep inside an SRAM, and of the two L's the
# shorter way is taken.
proc deep_inside {x y} {
  set depth [expr {2 * $::halo}]
  foreach box $::macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 + $depth && $x < $x1 - $depth && $y > $y0 + $depth && $y < $y1 - $depth} {
      return 1
    }
  }
  return 0
}

proc leg_way {ax ay bx by} {
  set core [[ord::get_db_block] getCoreArea]
  set vertical [expr {$ax == $bx}]
  set along_a [expr {$vertical ? $ay : $ax}]
  set along_b [expr {$vertical ? $by : $bx}]
  set across [expr {$vertical ? $ax : $ay}]
  set sign [expr {$along_b >= $along_a ? 1 : -1}]
  set crossings {}
  foreach box $::macro_boxes {
    lassign $box x0 y0 x1 y1
    lassign [expr {$vertical ? [list $y0 $y1 $x0 $x1] : [list $x0 $x1 $y0 $y1]}] low high side_low side_high
    if {$across <= $side_low || $across >= $side_high} {
      continue
    }
    set from [expr {max(min($along_a, $along_b), $low)}]
    set to [expr {min(max($along_a, $along_b), $high)}]
    if {$to - $from <= 2 * $::halo} {
      continue
    }
    set entry [expr {min(max($along_a, $low), $high)}]
    set exit [expr {min(max($along_b, $low), $high)}]
    set sides {}
    foreach side [list $side_low $side_high] {
      set inside [expr {$vertical ? $side > [$core xMin] && $side < [$core xMax] : $side > [$core yMin] && $side < [$core yMax]}]
      if {$inside} {
        lappend sides [list [expr {abs($side - $across)}] $side]
      }
    }
    set side [lindex [lsort -integer -index 0 $sides] 0 1]
    lappend crossings [list [expr {$sign * $entry}] $entry $exit $side]
  }
  set points {}
  foreach crossing [lsort -integer -index 0 $crossings] {
    lassign $crossing key entry exit side
    foreach {along off} [list $entry $across $entry $side $exit $side $exit $across] {
      lappend points {*}[expr {$vertical ? [list $off $along] : [list $along $off]}]
    }
  }
  return [lappend points $bx $by]
}

proc chain_way {x0 y0 x1 y1} {
  set best {}
  foreach {cx cy} [list $x1 $y0 $x0 $y1] {
    if {[deep_inside $cx $cy]} {
      continue
    }
    set points [list $x0 $y0 {*}[leg_way $x0 $y0 $cx $cy] {*}[leg_way $cx $cy $x1 $y1]]
    set length 0
    foreach {ax ay} [lrange $points 0 end-2] {bx by} [lrange $points 2 end] {
      set length [expr {$length + abs($bx - $ax) + abs($by - $ay)}]
    }
    if {![llength $best] || $length < [lindex $best 0]} {
      set best [list $length $points]
    }
  }
  if {![llength $best]} {
    set best [list [expr {abs($x1 - $x0) + abs($y1 - $y0)}] [list $x0 $y0 $x1 $y0 $x1 $y1]]
  }
  return $best
}

# The tree cell and count of buffers whose chain comes nearest the target,
# with a small charge for each buffer. offset is the error of the estimate
# seen on an earlier build for the same pin, in ns.
proc choose_tap {pin_x pin_y target offset} {
  set best {}
  foreach driver $::tree_buffers {
    set net [[output_of $driver] getNet]
    if {[llength [$net getITerms]] - 1 >= $::max_fanout} {
      continue
    }
    set box [$driver getBBox]
    if {abs([$box xMin] - $pin_x) + abs([$box yMin] - $pin_y) > $::tap_reach * $::dbu} {
      continue
    }
    set distance [expr {[lindex [chain_way [$box xMin] [$box yMin] $pin_x $pin_y] 0] / double($::dbu)}]
    set driver_arrival [arrival [iterm_name [output_of $driver]]]
    set fewest [expr {$distance <= 50.0 ? 1 : int(ceil($distance / $::stage_span)) + 1}]
    set fixed [expr {$driver_arrival + $::stage_wire_delay * $distance + $offset}]
    set count [expr {max($fewest, round(($target - $fixed) / $::stage_delay))}]
    set estimate [expr {$fixed + $count * $::stage_delay}]
    set score [expr {abs($estimate - $target) + $::chain_penalty * $count}]
    if {![llength $best] || $score < [lindex $best 0]} {
      set best [list $score $driver $count [expr {$estimate - $offset}]]
    }
  }
  return $best
}

# Buffers spread evenly along the way, the last one pushed off the SRAM next
# to its pin
proc build_chain {index iterm driver count pin_x pin_y} {
  set block [ord::get_db_block]
  set box [$driver getBBox]
  lassign [chain_way [$box xMin] [$box yMin] $pin_x $pin_y] length points
  set net [[output_of $driver] getNet]
  set chain {}
  for {set stage 0} {$stage < $count} {incr stage} {
    set along [expr {$count == 1 ? 0.0 : $length * $stage / double($count - 1)}]
    foreach {ax ay} [lrange $points 0 end-2] {bx by} [lrange $points 2 end] {
      set step [expr {abs($bx - $ax) + abs($by - $ay)}]
      if {$along <= $step} {
        break
      }
      set along [expr {$along - $step}]
    }
    set fraction [expr {$step > 0 ? min(1.0, $along / $step) : 0.0}]
    lassign [outside_macros [expr {round($ax + ($bx - $ax) * $fraction)}] [expr {round($ay + ($by - $ay) * $fraction)}]] x y
    set master [expr {$stage ? $::chain_buffer : $::tap_buffer}]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] "sram_clock_buffer_${index}_$stage"]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block "sram_clock_${index}_$stage"]
    $net setSigType CLOCK
    [output_of $buffer] connect $net
    lappend chain $buffer $net
  }
  $iterm connect $net
  return $chain
}

proc remove_chain {iterm chain} {
  $iterm disconnect
  foreach {buffer net} $chain {
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
  }
}

# Each pin's target: the mean clock arrival of the registers round it, less
# the lead. Registers of other clocks stand beside some banks (the clk_rx
# FIFO at bank 12, the clk_ring shifter at bank 3) and pull that mean early,
# so the target is held late enough that the pin leads its own clk_core
# registers by at most sram_lead_max.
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
  set own_sum 0.0
  set own_count 0
  foreach register $registers {
    lassign $register x y inst
    if {abs($x - $pin_x) + abs($y - $pin_y) > $slice_reach} {
      continue
    }
    set clock_pin "[$inst getName]/CLK"
    set register_arrival [arrival $clock_pin]
    set sum [expr {$sum + $register_arrival}]
    incr count
    if {"clk_core" in [lmap clock [pin_value $clock_pin clocks] {get_name $clock}]} {
      set own_sum [expr {$own_sum + $register_arrival}]
      incr own_count
    }
  }
  if {!$own_count} {
    utl::error FLW 552 "no clk_core registers within reach of $inst_name/$pin_name"
  }
  set mean [expr {$sum / $count}]
  set own_mean [expr {$own_sum / $own_count}]
  set target [expr {max($mean - $sram_lead, $own_mean - $sram_lead_max)}]

  set old [$block findNet $old_net]
  if {$old ne "NULL" && [llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
    odb::dbNet_destroy $old
  }
  lappend taps [list $index $iterm $pin_x $pin_y $target $mean $own_mean 0.0 {} {} {} {}]
  incr index
}

# Chains built, timed and built again where they missed the target
for {set pass 1} {$pass <= 3} {incr pass} {
  set misses 0
  foreach tap $taps {
    lassign $tap index iterm pin_x pin_y target mean own_mean offset chain driver estimate built
    if {$pass > 1 && abs($built - $target) <= $lead_tolerance} {
      continue
    }
    incr misses
    if {[llength $chain]} {
      remove_chain $iterm $chain
    }
    set best [choose_tap $pin_x $pin_y $target $offset]
    if {![llength $best]} {
      utl::error FLW 553 "no ungated tree cell with a free load within $tap_reach um of [iterm_name $iterm]"
    }
    lassign $best score driver count estimate
    set chain [build_chain $index $iterm $driver $count $pin_x $pin_y]
    lset taps $index [list $index $iterm $pin_x $pin_y $target $mean $own_mean $offset $chain $driver $estimate {}]
  }
  if {!$misses} {
    break
  }

  # The chains load the tree, so its slew is repaired before they are timed
  repair_clock_slew
  estimate_parasitics -placement
  foreach tap $taps {
    lassign $tap index iterm pin_x pin_y target mean own_mean offset chain driver estimate built
    if {$built ne ""} {
      lset taps $index end [arrival [iterm_name $iterm]]
      continue
    }
    set built [arrival [iterm_name $iterm]]
    utl::info FLW 555 [format "pass %d %s: %s, %d buffers, target %.3f ns, estimate %.3f, built %.3f" \
      $pass [iterm_name $iterm] [$driver getName] [expr {[llength $chain] / 2}] $target $estimate $built]
    lset taps $index [list $index $iterm $pin_x $pin_y $target $mean $own_mean \
      [expr {$offset + $built - $estimate}] $chain $driver $estimate $built]
  }
}

foreach tap $taps {
  lassign $tap index iterm pin_x pin_y target mean own_mean
  set built [arrival [iterm_name $iterm]]
  utl::info FLW 558 [format "%s leads the registers round it by %.3f ns, its clk_core registers by %.3f" \
    [iterm_name $iterm] [expr {$mean - $built}] [expr {$own_mean - $built}]]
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
foreach net [clock_nets] {
  set buffers_only 1
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
    set master [[[$iterm getInst] getMaster] getName]
    if {[$iterm isInputSignal] && ![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} {
      set buffers_only 0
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
