# ----------------------------------------------------------------------------
# scan_stitch.tcl : scan chains stitched by location, with lockups
# ----------------------------------------------------------------------------

read_db $::env(DB_IN)

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set chain_count  8
set lockup_cell  sg13g2_dllrq_1
set tie_cell     sg13g2_tiehi
set gate_cell    sg13g2_and2_1
set port_buffer  sg13g2_buf_2

# ----------------------------------------------------------------------------
# Clock domain of each scan flop
# ----------------------------------------------------------------------------

# The root of a clock net is its port, found through buffers, inverters and
# clock gates, so gated branches join their clock's domain.
proc clock_root {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_*lgcp* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Driver of a net through plain buffers: {port NAME}, {cell INST} or {}
proc source_of {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return [list port [[lindex [$net getBTerms] 0] getName]]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      return [list cell $inst]
    }
    set net [[$inst findITerm A] getNet]
  }
  return {}
}

set flops {}
set domain_of {}
set root_cache {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set key [$clock_net getName]
  if {![dict exists $root_cache $key]} {
    dict set root_cache $key [clock_root $clock_net]
  }
  set domain [dict get $root_cache $key]
  if {$domain eq ""} {
    utl::error FLW 541 "no clock port found for [$inst getName]"
  }
  lappend flops $inst
  dict set domain_of $inst $domain
}

# ----------------------------------------------------------------------------
# Synchronizer first stages
# ----------------------------------------------------------------------------

# A first stage takes its data from another clock's register, or, in a reset
# synchronizer, takes a constant and is reset straight from a port. A chain
# must not end on one, since its output is not settled within the cycle.
set first_stages {}
foreach inst $flops {
  lassign [source_of [[$inst findITerm D] getNet]] kind driver
  if {$kind ne "cell"} {
    continue
  }
  set master [[$driver getMaster] getName]
  if {[dict exists $domain_of $driver] && [dict get $domain_of $driver] ne [dict get $domain_of $inst]} {
    dict set first_stages $inst 1
  } elseif {[string match sg13g2_tie* $master]} {
    if {[lindex [source_of [[$inst findITerm RESET_B] getNet]] 0] eq "port"} {
      dict set first_stages $inst 1
    }
  }
}
utl::info FLW 542 "[dict size $first_stages] synchronizer first stages kept off the chain ends"
foreach inst [dict keys $first_stages] {
  utl::report "  first stage [$inst getName]"
}

# ----------------------------------------------------------------------------
# Chains: equal slices of the core along x
# ----------------------------------------------------------------------------

proc centre_x {inst} {
  set box [$inst getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}
proc centre_y {inst} {
  set box [$inst getBBox]
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

set by_x [lsort -integer -command {apply {{a b} {expr {[centre_x $a] - [centre_x $b]}}}} $flops]
set total [llength $by_x]

# Band height of the serpentine: about sqrt(3 A / n) for a slice of area A
# and n flops, which balances the wire across bands against that along them
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set slice_area [expr {double([$core dx]) * [$core dy] / $chain_count}]
set band [expr {max($row_height, round(sqrt(3.0 * $slice_area / ($total / $chain_count)) / $row_height) * $row_height)}]

# Flops of one domain in a U: down the west half, back up the east half, so
# that both ends of a chain lie near the scan ports on the north edge
proc u_order {insts band} {
  if {[llength $insts] < 2} {
    return $insts
  }
  set sorted [lsort -integer -command {apply {{a b} {expr {[centre_x $a] - [centre_x $b]}}}} $insts]
  set half [expr {[llength $sorted] / 2}]
  set order {}
  foreach part [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]] down {1 0} {
    set bands {}
    foreach inst $part {
      dict lappend bands [expr {[centre_y $inst] / $band}] $inst
    }
    set keys [lsort -integer [dict keys $bands]]
    if {$down} {
      set keys [lreverse $keys]
    }
    set eastward 1
    foreach key $keys {
      set members [lsort -integer -command {apply {{a b} {expr {[centre_x $a] - [centre_x $b]}}}} [dict get $bands $key]]
      if {!$eastward} {
        set members [lreverse $members]
      }
      lappend order {*}$members
      set eastward [expr {!$eastward}]
    }
  }
  return $order
}

# ----------------------------------------------------------------------------
# Helpers for new cells
# ----------------------------------------------------------------------------

set new_cells {}
proc new_cell {master name x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  set core [[ord::get_db_block] getCoreArea]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend ::new_cells $inst
  return $inst
}

proc output_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

proc pin_location {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The placement holds the port net on its buffer at the pin, so the gates
# take test_mode behind that buffer
set test_mode [[$block findBTerm test_mode] getNet]
set test_mode_loads [$test_mode getITerms]
set test_mode_buffer [[lindex $test_mode_loads 0] getInst]
if {[llength $test_mode_loads] == 1 && [string match sg13g2_buf_* [[$test_mode_buffer getMaster] getName]]} {
  set test_mode [[$test_mode_buffer findITerm X] getNet]
}
set domain_order {clk_core clk_ring clk_rx}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

# Slices of equal count along the core
set slices {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $total / $chain_count}]
  set last  [expr {($chain + 1) * $total / $chain_count - 1}]
  lappend slices [lrange $by_x $first $last]
}

# A slice whose flops of a small domain are all synchronizer first stages
# would end that domain's segment on one, so they join the next slice east,
# or west from the last, until they meet another flop of their domain
for {set chain 0} {$chain < $chain_count} {incr chain} {
  foreach domain {clk_ring clk_rx} {
    set own [lmap inst [lindex $slices $chain] {expr {[dict get $domain_of $inst] eq $domain ? $inst : [continue]}}]
    if {![llength $own] || [llength [lmap inst $own {expr {[dict exists $first_stages $inst] ? [continue] : $inst}}]]} {
      continue
    }
    set target [expr {$chain < $chain_count - 1 ? $chain + 1 : $chain - 1}]
    lset slices $chain [lmap inst [lindex $slices $chain] {expr {$inst in $own ? [continue] : $inst}}]
    lset slices $target [concat [lindex $slices $target] $own]
    utl::info FLW 545 "chain $chain: [llength $own] first stages of $domain join chain $target"
  }
}

set chain_file [open $::env(CHAINS_OUT) w]
puts $chain_file "# flop or lockup: chain, instance, clock; chain: scan_in, scan_out, flops, lockups"
set lockups 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set slice [lindex $slices $chain]

  # Domains in a fixed order, each once, with a lockup at every change
  set segments {}
  foreach inst $slice {
    dict lappend segments [dict get $domain_of $inst] $inst
  }
  set order {}
  foreach domain [concat $domain_order [dict keys $segments]] {
    if {[dict exists $segments $domain] && $domain ni [lmap item $order {lindex $item 0}]} {
      lappend order [list $domain [u_order [dict get $segments $domain] $band]]
    }
  }

  # The core registers are split round the other domains, so that every
  # chain starts and ends on clk_core, which the shift mode's port budgets
  # count from
  if {[llength $order] > 1 && [lindex $order 0 0] eq "clk_core"} {
    set core [lindex $order 0 1]
    set half [expr {[llength $core] / 2}]
    set order [concat [list [list clk_core [lrange $core 0 [expr {$half - 1}]]]] \
                      [lrange $order 1 end] \
                      [list [list clk_core [lrange $core $half end]]]]
  }

  # No segment may end on a first stage, since it would then feed a lockup
  # latch or scan_out as well as its second stage: a flop further back takes
  # the last place
  for {set index 0} {$index < [llength $order]} {incr index} {
    set tail [lindex $order $index 1]
    set end [expr {[llength $tail] - 1}]
    while {$end > 0 && [dict exists $first_stages [lindex $tail $end]]} {
      incr end -1
    }
    if {[dict exists $first_stages [lindex $tail $end]]} {
      utl::error FLW 543 "chain $chain holds only synchronizer first stages in its domain [lindex $order $index 0]"
    }
    lset order $index 1 [concat [lreplace $tail $end $end] [list [lindex $tail $end]]]
  }

  # Scan input buffer at the port
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  lassign [pin_location $scan_in] x y
  set buffer [new_cell $port_buffer "scan_in_buffer_$chain" $x $y]
  [$buffer findITerm A] connect [$scan_in getNet]
  set previous [odb::dbNet_create $block "scan_in_$chain\_buffered"]
  [$buffer findITerm X] connect $previous

  # Timing repair took some of these out on final-2, which left scan_in
  # wired straight to a scan flop
  $buffer setDoNotTouch 1

  set elements {}
  set previous_domain ""
  set flop_count 0
  foreach segment $order {
    lassign $segment domain insts
    if {$previous_domain ne ""} {
      # Lockup latch, open while the launching clock is low, so that the
      # next domain's flop takes the bit one edge later whatever the skew
      set source [lindex $elements end]
      set latch [new_cell $lockup_cell "scan_lockup_$chain\_$lockups" [centre_x $source] [centre_y $source]]
      set tie [new_cell $tie_cell "scan_lockup_tie_$chain\_$lockups" [centre_x $source] [centre_y $source]]
      set tie_net [odb::dbNet_create $block "scan_lockup_tie_$chain\_$lockups\_high"]
      [$tie findITerm L_HI] connect $tie_net
      [$latch findITerm RESET_B] connect $tie_net
      [$latch findITerm D] connect $previous
      [$latch findITerm GATE_N] connect [[$block findBTerm $previous_domain] getNet]
      set previous [odb::dbNet_create $block "scan_lockup_$chain\_$lockups\_q"]
      [$latch findITerm Q] connect $previous
      lappend elements $latch
      puts $chain_file "lockup $chain [$latch getName] $previous_domain"
      incr lockups
    }
    foreach inst $insts {
      set scan_data [$inst findITerm SCD]
      $scan_data disconnect
      $scan_data connect $previous
      set previous [output_net [$inst findITerm Q] "[$inst getName]__scan_q"]
      lappend elements $inst
      puts $chain_file "flop $chain [$inst getName] $domain"
      incr flop_count
    }
    set previous_domain $domain
  }

  # Scan output: the RTL's tie is replaced by the last flop gated by test_mode
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set out_net [$scan_out getNet]
  foreach iterm [$out_net getITerms] {
    set tie [$iterm getInst]
    $iterm disconnect
    if {[string match sg13g2_tie* [[$tie getMaster] getName]] && [[$tie findITerm L_LO] getNet] eq "NULL"} {
      odb::dbInst_destroy $tie
    }
  }
  lassign [pin_location $scan_out] x y
  set gate [new_cell $gate_cell "scan_out_gate_$chain" $x $y]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $test_mode
  set gated [odb::dbNet_create $block "scan_out_$chain\_gated"]
  [$gate findITerm X] connect $gated
  set buffer [new_cell $port_buffer "scan_out_buffer_$chain" $x $y]
  [$buffer findITerm A] connect $gated
  [$buffer findITerm X] connect $out_net

  puts $chain_file "chain $chain scan_in\[$chain\] scan_out\[$chain\] $flop_count [expr {[llength $elements] - $flop_count}]"
  utl::info FLW 544 "chain $chain: $flop_count flops, [expr {[llength $elements] - $flop_count}] lockups, from [[lindex $elements 0] getName] to [[lindex $elements end] getName]"
}
close $chain_file

# ----------------------------------------------------------------------------
# Supplies and legal places for the new cells
# ----------------------------------------------------------------------------

global_connect
detailed_placement
check_placement

write_db $::env(DB_OUT)
write_def $::env(DEF_OUT)
