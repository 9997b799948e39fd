# ----------------------------------------------------------------------------
# pins.tcl : pin corridors of rcp
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set die   [$block getDieArea]
set dbu   [$block getDbUnitsPerMicron]
set die_middle [expr {([$die xMin] + [$die xMax]) / 2.0}]

# Keep the pins this far inside the corridor's edges
set corridor_margin [expr {round(5.0 * $dbu)}]

# ----------------------------------------------------------------------------
# Gaps between the banks of each strip, from the placed SRAMs
# ----------------------------------------------------------------------------

set north {}
set south {}
set die_y [expr {(([$die yMin]) + ([$die yMax])) / 2}]
foreach inst [$block getInsts] {
  if {![string match RM_IHPSG13_1P_512x64* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  set orient [$inst getOrient]
  if {$orient eq "R0" && [$box yMin] > $die_y} {
    lappend north [list [$box xMin] [$box xMax]]
  } elseif {$orient eq "MX" && [$box yMax] < $die_y} {
    lappend south [list [$box xMin] [$box xMax]]
  }
}

# Gaps as {from to}, west to east
proc strip_gaps {banks} {
  set banks [lsort -integer -index 0 $banks]
  set gaps {}
  for {set i 1} {$i < [llength $banks]} {incr i} {
    lappend gaps [list [lindex $banks [expr {$i - 1}] 1] [lindex $banks $i 0]]
  }
  return $gaps
}

# The corridor is the widest gap of its strip
proc widest {gaps} {
  return [lindex [lsort -integer -decreasing -command {apply {{a b} {
    expr {([lindex $a 1] - [lindex $a 0]) - ([lindex $b 1] - [lindex $b 0])}}}} $gaps] 0]
}

set north_gaps     [strip_gaps $north]
set north_corridor [widest $north_gaps]
set south_corridor [widest [strip_gaps $south]]

# ----------------------------------------------------------------------------
# clk_core: in the gap between north banks nearest the middle of the edge
# ----------------------------------------------------------------------------

set clock_gap {}
foreach gap $north_gaps {
  set distance [expr {abs(([lindex $gap 0] + [lindex $gap 1]) / 2.0 - $die_middle)}]
  if {$clock_gap eq "" || $distance < $best} {
    set clock_gap $gap
    set best $distance
  }
}

# On the Metal4 track nearest the gap's centre
set track_pitch [expr {round(0.48 * $dbu)}]
set clock_x [expr {(([lindex $clock_gap 0] + [lindex $clock_gap 1]) / 2 / $track_pitch) * $track_pitch}]
place_pin -pin_name clk_core -layer Metal4 \
  -location [list [expr {double($clock_x) / $dbu}] [expr {double([$die yMax]) / $dbu}]] \
  -pin_size {0.2 1.0} -force_to_die_boundary

# ----------------------------------------------------------------------------
# North corridor: report, interrupt, ring, scan and the other clock and resets
# ----------------------------------------------------------------------------

proc corridor_region {side gap corridor_margin dbu} {
  set from [expr {double([lindex $gap 0] + $corridor_margin) / $dbu}]
  set to   [expr {double([lindex $gap 1] - $corridor_margin) / $dbu}]
  return "$side:$from-$to"
}

set north_ports [get_ports {rpt_data[*] rpt_valid rpt_ready irq_frame ring_in ring_out clk_ring
  rst_core_n rst_ring_n scan_in[*] scan_out[*] scan_en test_mode}]
set_io_pin_constraint -pin_names $north_ports -region [corridor_region top $north_corridor $corridor_margin $dbu]

# ----------------------------------------------------------------------------
# South corridor: receiver
# ----------------------------------------------------------------------------

set south_ports [get_ports {rx_data[*] rx_valid rx_sop rx_sof rx_ready clk_rx rst_rx_n}]
set_io_pin_constraint -pin_names $south_ports -region [corridor_region bottom $south_corridor $corridor_margin $dbu]
