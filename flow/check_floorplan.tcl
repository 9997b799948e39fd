# ----------------------------------------------------------------------------
# check_floorplan.tcl : placed design against the floorplan and scan targets
# ----------------------------------------------------------------------------
#
# Reads CHECK_DEF (default build/rcp/placed.def) and flow/config.mk, prints
# one line a check and exits 1 on any failure.

set def_file [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "build/rcp/placed.def"}]
set units    [expr {[info exists ::env(CHECK_UNITS)] ? $::env(CHECK_UNITS) : "build/rcp/synth_units.txt"}]
set config   flow/config.mk

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

set max_die_area     7.0e6
set aspect_range     {4.95 5.05}
# Synthesized cells (before scan) and SRAMs over the core, and what scan
# flops and placement buffers may add to that once placed
set start_utilization 0.58
set max_growth        0.10
# Local density of the engines and the tracker, in bins of 20 rows square
set max_unit_density 0.65
set density_units    {u_eng u_fft_ctrl u_trk}
set min_halo         10.0
# Wire budget of the SRAM read stage: register within 100 um of its pin
set max_read_distance 100.0
set corridor_width   {80.0 140.0}
# Vertical way across the channel between the west end bank and the row
# buffers, kept free of cells over the bank's height
set min_west_channel 115.0
set corridor_offset  {400.0 600.0}
set pin_layers       {Metal2 Metal4}
set max_layer        Metal5
set supply_layer     TopMetal1
set forbidden_layer  TopMetal2
set plain_flops      {sg13g2_dfrbp_1 sg13g2_dfrbp_2 sg13g2_dfrbpq_1 sg13g2_dfrbpq_2}

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

# A miss listed in signoff/pending as floorplan_NAME is printed but does not
# fail the run; a listed check that passes fails, so the list stays true.
set pending {}
if {[file exists signoff/pending]} {
  set channel [open signoff/pending]
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s*floorplan_(\w+)\s} $line -> name]} {
      lappend pending $name
    }
  }
  close $channel
}

set passed 0
set failed 0
set listed 0
proc check {name ok detail} {
  set known [expr {$name in $::pending}]
  if {$ok && !$known} {
    incr ::passed
    puts "PASS $name: $detail"
  } elseif {$ok} {
    incr ::failed
    puts "FAIL $name: passes but stands in signoff/pending: $detail"
  } elseif {$known} {
    incr ::listed
    puts "MISS $name: listed in signoff/pending: $detail"
  } else {
    incr ::failed
    puts "FAIL $name: $detail"
  }
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram_dir/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_lef $sram_dir/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef
read_lef $sram_dir/lef/RM_IHPSG13_2P_512x16_c2_bm_bist.lef
read_def $def_file

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
proc um {value} { return [expr {double($value) / $::dbu}] }

set settings {}
set channel [open $config]
foreach line [split [read $channel] \n] {
  if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $channel

set die  [$block getDieArea]
set core [$block getCoreArea]
set die_w [um [$die dx]]
set die_h [um [$die dy]]
set middle [expr {([$die xMin] + [$die xMax]) / 2.0}]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set aspect [expr {$die_w / $die_h}]
check outline_area [expr {$die_w * $die_h <= $max_die_area}] \
  [format "die %.1f x %.1f um, %.3f mm2 (at most %.1f)" $die_w $die_h [expr {$die_w * $die_h / 1e6}] [expr {$max_die_area / 1e6}]]
check outline_aspect [expr {$aspect >= [lindex $aspect_range 0] && $aspect <= [lindex $aspect_range 1]}] \
  [format "aspect %.3f (%s to %s)" $aspect {*}$aspect_range]

# ----------------------------------------------------------------------------
# Instances: SRAMs, cells, flops
# ----------------------------------------------------------------------------

set banks {}
set other_srams {}
set cell_area 0.0
set sram_area 0.0
set plain 0
set scan 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set sram_area [expr {$sram_area + $area}]
    if {[regexp {512x64} [$master getName]] && [regexp {bank[_\\\[]*([0-9]+)} [$inst getName] -> number]} {
      dict set banks $number $inst
    } else {
      lappend other_srams $inst
    }
    continue
  }
  if {[$master getType] ne "CORE" && ![string match CORE_* [$master getType]]} {
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[$master getName] in $plain_flops} {
    incr plain
  } elseif {[string match sg13g2_sdf* [$master getName]]} {
    incr scan
  }
}

set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {($cell_area + $sram_area) / $core_area}]

# Start from the synthesized cell area of the unit report
set synth_area 0.0
if {[file exists $units]} {
  set channel [open $units]
  foreach line [split [read $channel] \n] {
    if {[regexp {^total logic\s+\d+\s+\d+\s+\d+\s+([\d.]+)} $line -> area]} {
      set synth_area $area
    }
  }
  close $channel
}
set start [expr {($synth_area + $sram_area) / $core_area}]
check start_utilization [expr {$synth_area > 0 && $start <= $start_utilization}] \
  [format "%.1f%% of the core at synthesis (cells %.3f mm2, SRAMs %.3f mm2; at most %.0f%%)" [expr {100 * $start}] \
     [expr {$synth_area / 1e6}] [expr {$sram_area / 1e6}] [expr {100 * $start_utilization}]]
check placed_utilization [expr {$synth_area > 0 && $utilization <= $start + $max_growth}] \
  [format "%.1f%% of the core once placed (cells %.3f mm2; at most %.1f%%)" [expr {100 * $utilization}] \
     [expr {$cell_area / 1e6}] [expr {100 * ($start + $max_growth)}]]

check scan_flops [expr {$plain == 0 && $scan > 0}] "$scan scan flip-flops, $plain plain ones left"

# ----------------------------------------------------------------------------
# Banks: north strip R0, south strip MX, two flat end banks
# ----------------------------------------------------------------------------

set core_lx [um [$core xMin]]
set core_ux [um [$core xMax]]
set core_ly [um [$core yMin]]
set core_uy [um [$core yMax]]
set row_height 3.78
set north {}
set south {}
set ends {}
set placement_ok [expr {[dict size $banks] == 16}]
set wrong {}
dict for {number inst} $banks {
  set box [$inst getBBox]
  set orient [$inst getOrient]
  set lx [um [$box xMin]]
  set ux [um [$box xMax]]
  set ly [um [$box yMin]]
  set uy [um [$box yMax]]
  set upper_half [expr {$number < 8}]
  if {$orient eq "R0" && $core_uy - $uy < 2 * $row_height} {
    set class north
  } elseif {$orient eq "MX" && $ly - $core_ly < 2 * $row_height} {
    set class south
  } elseif {$orient in {R0 MX} && abs(($ly + $uy) - ($core_ly + $core_uy)) < 4 * $row_height
            && ($lx - $core_lx < 2.0 || $core_ux - $ux < 2.0)} {
    set class [expr {$lx - $core_lx < 2.0 ? "west" : "east"}]
  } else {
    set class misplaced
  }
  set wanted [expr {$upper_half ? {north west} : {south east}}]
  if {$class ni $wanted} {
    set placement_ok 0
    lappend wrong "bank $number $class $orient"
  }
  switch $class {
    north { lappend north [list $lx $ux] }
    south { lappend south [list $lx $ux] }
    west - east { lappend ends $class }
  }
}
check bank_strips [expr {$placement_ok && [llength $north] == 7 && [llength $south] == 7}] \
  "[llength $north] north at R0, [llength $south] south at MX[expr {[llength $wrong] ? ", wrong: [join $wrong {, }]" : ""}]"
check bank_ends [expr {[lsort $ends] eq {east west}}] "flat end banks: [lsort $ends]"

# Channel SRAMs: row buffers west of the middle, detection list east of it
set channel_ok 1
set where {}
foreach inst $other_srams {
  set box [$inst getBBox]
  set centre [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set name [[$inst getMaster] getName]
  set west [expr {$centre < $middle}]
  if {([string match *2P_512x16* $name] && !$west) || ([string match *64x64* $name] && $west)} {
    set channel_ok 0
  }
  lappend where "[$inst getName] [expr {$west ? "west" : "east"}]"
}
check channel_srams [expr {$channel_ok && [llength $other_srams] == 3}] [join $where {, }]

# West channel: from the west end bank to the nearest SRAM east of it
set west_ok 0
set west_detail "no west end bank"
dict for {number inst} $banks {
  set box [$inst getBBox]
  if {$number < 8 && [$inst getOrient] ne "R0" && [um [$box xMin]] - $core_lx < 2.0} {
    set west_x [$die xMax]
    foreach other $other_srams {
      set other_box [$other getBBox]
      if {[$other_box xMin] >= [$box xMax] && [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
        set west_x [expr {min($west_x, [$other_box xMin])}]
      }
    }
    set west_cells 0
    foreach cell [$block getInsts] {
      if {[[$cell getMaster] isBlock] || ![$cell isPlaced]} {
        continue
      }
      set cell_box [$cell getBBox]
      if {[$cell_box xMax] > [$box xMax] && [$cell_box xMin] < $west_x
          && [$cell_box yMax] > [$box yMin] && [$cell_box yMin] < [$box yMax]} {
        incr west_cells
      }
    }
    set width [um [expr {$west_x - [$box xMax]}]]
    set west_ok [expr {$width >= $min_west_channel && $west_cells == 0}]
    set west_detail [format "%.1f um from bank %d to the row buffers (at least %.0f), %d cells in it" \
                       $width $number $min_west_channel $west_cells]
  }
}
check west_channel $west_ok $west_detail

# ----------------------------------------------------------------------------
# Pin corridors: the widest gap of each strip, after its third bank
# ----------------------------------------------------------------------------

proc corridor {banks} {
  set banks [lsort -real -index 0 $banks]
  set best {}
  for {set i 1} {$i < [llength $banks]} {incr i} {
    set gap [list [lindex $banks [expr {$i - 1}] 1] [lindex $banks $i 0] $i]
    if {$best eq "" || [lindex $gap 1] - [lindex $gap 0] > [lindex $best 1] - [lindex $best 0]} {
      set best $gap
    }
  }
  return $best
}

set corridors {}
foreach {strip banks side} [list north $north west south $south east] {
  if {[llength $banks] != 7} {
    check ${strip}_corridor 0 "strip incomplete"
    continue
  }
  lassign [corridor $banks] from to after
  set width [expr {$to - $from}]
  set offset [expr {($from + $to) / 2.0 - [um $middle]}]
  set ok [expr {$width >= [lindex $corridor_width 0] && $width <= [lindex $corridor_width 1]
                && abs($offset) >= [lindex $corridor_offset 0] && abs($offset) <= [lindex $corridor_offset 1]
                && ($side eq "west" ? $offset < 0 : $offset > 0) && $after in {3 4}}]
  check ${strip}_corridor $ok [format "%.1f um wide after bank %d of 7, %.0f um off the middle" $width $after $offset]
  dict set corridors $strip [list $from $to]
}

# ----------------------------------------------------------------------------
# Keep-outs: halo round every SRAM, free of cells
# ----------------------------------------------------------------------------

set halo_ok 1
set keep_outs {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set halo [$inst getHalo]
  set box [$inst getBBox]
  if {$halo eq "NULL" || [um [$halo xMin]] < $min_halo || [um [$halo yMin]] < $min_halo
      || [um [$halo xMax]] < $min_halo || [um [$halo yMax]] < $min_halo} {
    set halo_ok 0
    set edge [expr {round($min_halo * $dbu)}]
    lappend keep_outs [list [expr {[$box xMin] - $edge}] [expr {[$box yMin] - $edge}] \
                            [expr {[$box xMax] + $edge}] [expr {[$box yMax] + $edge}]]
  } else {
    lappend keep_outs [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
                            [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
  }
}
check sram_halos $halo_ok "every SRAM has a halo of at least $min_halo um"

set intruders 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach keep $keep_outs {
    lassign $keep x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      incr intruders
      break
    }
  }
}
check keep_outs [expr {$intruders == 0}] "$intruders cells inside SRAM keep-outs"

# ----------------------------------------------------------------------------
# SRAM read registers within reach of their data pins
# ----------------------------------------------------------------------------

set read_count 0
set read_worst 0.0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set driver $iterm
    while {1} {
      set sinks [lmap load [[$driver getNet] getITerms] {expr {$load eq $driver ? [continue] : $load}}]
      if {[llength $sinks] != 1} {
        break
      }
      set cell [[lindex $sinks 0] getInst]
      set master [[$cell getMaster] getName]
      if {[string match sg13g2_buf_* $master]} {
        set driver [$cell findITerm X]
        if {[$driver getNet] eq "NULL"} {
          break
        }
        continue
      }
      if {[string match sg13g2_sdf* $master]} {
        set pin [$iterm getBBox]
        set reg [$cell getBBox]
        set distance [um [expr {abs(([$pin xMin] + [$pin xMax]) / 2 - ([$reg xMin] + [$reg xMax]) / 2)
                                + abs(([$pin yMin] + [$pin yMax]) / 2 - ([$reg yMin] + [$reg yMax]) / 2)}]]
        set read_worst [expr {max($read_worst, $distance)}]
        incr read_count
      }
      break
    }
  }
}
check read_registers [expr {$read_count > 0 && $read_worst <= $max_read_distance}] \
  [format "%d SRAM read registers, farthest %.1f um from its pin (at most %.0f)" $read_count $read_worst $max_read_distance]

# ----------------------------------------------------------------------------
# Pins: north and south edges only, in the corridors, on Metal2 or Metal4
# ----------------------------------------------------------------------------

set sides {north 0 south 0 east 0 west 0}
set outside {}
set bad_layers {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
      set layer [[$box getTechLayer] getName]
      if {[$box yMax] >= [$die yMax]} {
        set side north
      } elseif {[$box yMin] <= [$die yMin]} {
        set side south
      } elseif {[$box xMin] <= [$die xMin]} {
        set side west
      } else {
        set side east
      }
      dict incr sides $side
      if {$layer ni $pin_layers} {
        lappend bad_layers "[$bterm getName] $layer"
      }
      set name [$bterm getName]
      if {$name eq "clk_core" || $side ni {north south}} {
        continue
      }
      if {[dict exists $corridors $side]} {
        lassign [dict get $corridors $side] from to
        if {$x < $from || $x > $to} {
          lappend outside $name
        }
      }
    }
  }
}
check pin_sides [expr {[dict get $sides east] == 0 && [dict get $sides west] == 0}] \
  "north [dict get $sides north], south [dict get $sides south], east [dict get $sides east], west [dict get $sides west]"
check pin_corridors [expr {[llength $outside] == 0}] \
  "[llength $outside] pins outside their corridor[expr {[llength $outside] ? ": [lrange $outside 0 4]" : ""}]"
check pin_layers [expr {[llength $bad_layers] == 0}] \
  "[llength $bad_layers] pins off $pin_layers[expr {[llength $bad_layers] ? ": [lrange $bad_layers 0 4]" : ""}]"

# clk_core in the gap between north banks nearest the middle of the edge
set clock [$block findBTerm clk_core]
set clock_ok 0
set clock_detail "clk_core not judged: no pin or no full north strip"
if {$clock ne "NULL" && [llength $north] == 7} {
  set box [lindex [[lindex [$clock getBPins] 0] getBoxes] 0]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set banks [lsort -real -index 0 $north]
  set nearest {}
  for {set i 1} {$i < 7} {incr i} {
    set gap [list [lindex $banks [expr {$i - 1}] 1] [lindex $banks $i 0]]
    set distance [expr {abs(([lindex $gap 0] + [lindex $gap 1]) / 2.0 - [um $middle])}]
    if {$nearest eq "" || $distance < [lindex $nearest 2]} {
      set nearest [list {*}$gap $distance]
    }
  }
  set clock_ok [expr {[$box yMax] >= [$die yMax] && $x >= [lindex $nearest 0] && $x <= [lindex $nearest 1]}]
  set clock_detail [format "clk_core at x %.2f um, gap %.1f to %.1f um" $x [lindex $nearest 0] [lindex $nearest 1]]
}
check clock_pin $clock_ok $clock_detail

# ----------------------------------------------------------------------------
# Layers: signals up to Metal5, supply pins on TopMetal1, nothing on TopMetal2
# ----------------------------------------------------------------------------

set max_setting [expr {[dict exists $settings MAX_ROUTING_LAYER] ? [dict get $settings MAX_ROUTING_LAYER] : ""}]
check routing_layer [expr {$max_setting eq $max_layer}] "MAX_ROUTING_LAYER is '$max_setting'"

set forbidden 0
set supply_pins 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $forbidden_layer} {
        incr forbidden
      }
    }
  }
  foreach wire [list [$net getWire]] {
    if {$wire eq "NULL"} {
      continue
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$layer eq $forbidden_layer} {
        incr forbidden
      } elseif {$layer eq $supply_layer} {
        incr supply_pins
      }
    }
  }
}
check supply_layers [expr {$forbidden == 0 && $supply_pins > 0}] \
  "$supply_pins supply pins on $supply_layer, $forbidden shapes on $forbidden_layer"

# ----------------------------------------------------------------------------
# Density of the engines and the tracker
# ----------------------------------------------------------------------------

# Bins of 75.6 um square; a bin counts for a unit where that unit holds most
# of the cell area in it, and its density counts every cell in it.
set bin [expr {round(20 * $row_height * $dbu)}]
set bin_cells {}
set bin_units {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  set key [list [expr {[$box xMin] / $bin}] [expr {[$box yMin] / $bin}]]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  dict set bin_cells $key [expr {([dict exists $bin_cells $key] ? [dict get $bin_cells $key] : 0.0) + $area}]
  set parts [split [string map {\\ {}} [$inst getName]] ./]
  set unit [lindex $parts 0]
  if {[string match g_* $unit] && [llength $parts] > 1} {
    set unit [lindex $parts 1]
  }
  foreach prefix $density_units {
    if {[string match ${prefix}* $unit]} {
      dict set bin_units $key $prefix [expr {([dict exists $bin_units $key $prefix] ? [dict get $bin_units $key $prefix] : 0.0) + $area}]
    }
  }
}
# The unit's density is that of the bins it fills most of; the densest of
# them is reported beside it.
set unit_cells 0.0
set unit_bins 0
set worst 0.0
dict for {key units} $bin_units {
  dict for {unit area} $units {
    if {$area < 0.5 * [dict get $bin_cells $key]} {
      continue
    }
    set unit_cells [expr {$unit_cells + [dict get $bin_cells $key]}]
    incr unit_bins
    set worst [expr {max($worst, [dict get $bin_cells $key] / double($bin * $bin))}]
  }
}
set density [expr {$unit_bins ? $unit_cells / ($unit_bins * double($bin) * $bin) : 0.0}]
check unit_density [expr {$density <= $max_unit_density}] \
  [format "%s at %.1f%% over %d bins, densest bin %.1f%% (at most %.0f%%)" [join $density_units {, }] \
     [expr {100 * $density}] $unit_bins [expr {100 * $worst}] [expr {100 * $max_unit_density}]]

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$listed} {
  puts "floorplan: $listed misses listed in signoff/pending"
}
puts "floorplan: $passed passed, $failed failed"
exit [expr {$failed > 0}]
