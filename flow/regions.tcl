# ----------------------------------------------------------------------------
# regions.tcl : placement regions of the units, from the SRAM placement
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

# Depth of the bank slices' regions at their banks' pins
set band [expr {round(25.0 * $dbu)}]
# Share of the inner channel's height that the corridor regions reach into
set north_depth 0.45
set south_depth 0.30
# Fill of the engines' and the tracker's regions, at most, and of the others
set max_fill   0.64
set other_fill 0.76
# Room between the row buffers and the engines
set detector_margin [expr {round(30.0 * $dbu)}]

# Cells of each region, by the start of their names. The crossbars join the
# engines, whose operand registers the read crossbar holds; the wires to and
# from the banks take a cycle of their own. So do the sequencer and the top
# level's own gates, which join all units. Each bank slice has a region of
# its own at its bank's pins.
set region_units {
  detector {u_det.*}
  engines  {g_eng* u_eng* u_fft_ctrl.* u_cube.u_xbar_read.* u_cube._* u_seq.* _*}
  beams    {u_bf.* u_dlist.*}
  north    {u_trk.* u_rpt.* u_ring.*}
  south    {u_ingest.*}
}

# Depth kept free of regions on the pin side of an SRAM in the channel, for
# its slice
set pin_zone [expr {round(60.0 * $dbu)}]

# ----------------------------------------------------------------------------
# Members and their cell area
# ----------------------------------------------------------------------------

set members {}
set cell_area {}
dict for {region patterns} $region_units {
  dict set cell_area $region 0.0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  dict for {region patterns} $region_units {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        dict lappend members $region $inst
        dict set cell_area $region [expr {[dict get $cell_area $region] + double([$master getWidth]) * [$master getHeight]}]
        break
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Channel, corridors and the SRAMs in the channel
# ----------------------------------------------------------------------------

set die_y [expr {([$core yMin] + [$core yMax]) / 2}]
set channel_ly [$core yMin]
set channel_uy [$core yMax]
set north {}
set south {}
set keep_outs {}
set pin_zones {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set halo [$inst getHalo]
  set master [[$inst getMaster] getName]
  if {[string match RM_IHPSG13_1P_512x64* $master] && [$box yMin] > $die_y} {
    lappend north [list [$box xMin] [$box xMax]]
    set channel_uy [expr {min($channel_uy, [$box yMin] - [$halo yMin])}]
  } elseif {[string match RM_IHPSG13_1P_512x64* $master] && [$box yMax] < $die_y} {
    lappend south [list [$box xMin] [$box xMax]]
    set channel_ly [expr {max($channel_ly, [$box yMax] + [$halo yMax])}]
  } else {
    lappend keep_outs [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
                            [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
    # End banks: their pin side stays free for their slices
    if {[string match RM_IHPSG13_1P_512x64* $master]} {
      if {[$inst getOrient] eq "MX"} {
        lappend pin_zones [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + [$halo yMax] + $pin_zone}]]
      } else {
        lappend pin_zones [list [$box xMin] [expr {[$box yMin] - [$halo yMin] - $pin_zone}] [$box xMax] [$box yMin]]
      }
    }
  }
}

# Hard placement blockages of the floorplan; the soft ones are the halos
set blocked {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# The pin corridor is the widest gap between the banks of a strip
proc corridor_centre {banks} {
  set banks [lsort -integer -index 0 $banks]
  set best -1
  for {set i 1} {$i < [llength $banks]} {incr i} {
    set from [lindex $banks [expr {$i - 1}] 1]
    set to   [lindex $banks $i 0]
    if {$to - $from > $best} {
      set best [expr {$to - $from}]
      set centre [expr {($from + $to) / 2}]
    }
  }
  return $centre
}

# ----------------------------------------------------------------------------
# Free area of the inner channel
# ----------------------------------------------------------------------------

set inner_ly [expr {$channel_ly + $band}]
set inner_uy [expr {$channel_uy - $band}]
set inner_height [expr {$inner_uy - $inner_ly}]

# Cumulative free area in steps of 5 um along x, less the SRAMs in the channel
set step [expr {round(5.0 * $dbu)}]
set x0 [$core xMin]
set columns [expr {([$core xMax] - $x0) / $step}]
set capacity {}
set total 0.0
for {set i 0} {$i < $columns} {incr i} {
  set left [expr {$x0 + $i * $step}]
  set free $inner_height
  foreach keep [concat $keep_outs $pin_zones $blocked] {
    lassign $keep kx0 ky0 kx1 ky1
    if {$kx0 < $left + $step && $kx1 > $left} {
      set free [expr {$free - max(0, min($ky1, $inner_uy) - max($ky0, $inner_ly))}]
    }
  }
  set total [expr {$total + double($free) * $step}]
  lappend capacity $total
}

# Cumulative free area at x, and the x at which it reaches an area
proc area_at {x capacity x0 step} {
  set i [expr {($x - $x0) / $step}]
  if {$i < 0} {
    return 0.0
  }
  return [lindex $capacity [expr {min($i, [llength $capacity] - 1)}]]
}

proc x_for {area capacity x0 step} {
  set i 0
  foreach value $capacity {
    if {$value >= $area} {
      break
    }
    incr i
  }
  return [expr {$x0 + $i * $step}]
}

# ----------------------------------------------------------------------------
# Boxes: detector, engines and beamformer west to east
# ----------------------------------------------------------------------------

# The detector ends just east of its row buffers and starts as far west as
# its cells need; west of it, round the end bank, go the cells of no region.
set row_buffers_x1 [$core xMin]
foreach inst [$block getInsts] {
  if {[string match RM_IHPSG13_2P_* [[$inst getMaster] getName]]} {
    set row_buffers_x1 [expr {max($row_buffers_x1, [[$inst getBBox] xMax] + [[$inst getHalo] xMax])}]
  }
}
set detector_x1  [expr {$row_buffers_x1 + $detector_margin}]
set detector_end [area_at $detector_x1 $capacity $x0 $step]
set detector_x0  [x_for [expr {max(0.0, $detector_end - [dict get $cell_area detector] / $other_fill)}] $capacity $x0 $step]

# The beamformer takes its share at the other regions' fill, and the engines
# with the corridor regions everything between.
set engine_x1 [x_for [expr {$total - [dict get $cell_area beams] / $other_fill}] $capacity $x0 $step]
set middle_area [expr {[dict get $cell_area engines] + [dict get $cell_area north] + [dict get $cell_area south]}]
set fill [expr {$middle_area / ([area_at $engine_x1 $capacity $x0 $step] - $detector_end)}]
if {$fill > $max_fill} {
  utl::warn FLW 521 [format "engines and tracker fill %.2f of their regions, over %.2f" $fill $max_fill]
}

set boxes {}
dict set boxes detector [list [list $detector_x0 $inner_ly $detector_x1 $inner_uy]]
dict set boxes beams    [list [list $engine_x1 $inner_ly [$core xMax] $inner_uy]]

# Tracker, report and ring node under the north corridor, ingest over the
# south one, at the same fill
set corridor_boxes {}
foreach {region strip depth top} [list north $north $north_depth 1 south $south $south_depth 0] {
  if {[dict get $cell_area $region] == 0.0} {
    continue
  }
  set height [expr {round($depth * $inner_height)}]
  set width [expr {round([dict get $cell_area $region] / $fill / $height)}]
  set centre [corridor_centre $strip]
  set from [expr {max($detector_x1, $centre - $width / 2)}]
  set to   [expr {min($engine_x1, $from + $width)}]
  if {$top} {
    set box [list $from [expr {$inner_uy - $height}] $to $inner_uy]
  } else {
    set box [list $from $inner_ly $to [expr {$inner_ly + $height}]]
  }
  dict set boxes $region [list $box]
  lappend corridor_boxes $box
}

proc box_area {box} {
  lassign $box x0 y0 x1 y1
  return [expr {double($x1 - $x0) * ($y1 - $y0)}]
}

# Engines and FFT control in the middle, round the corridor regions
proc subtract {box holes} {
  lassign $box x0 y0 x1 y1
  set cuts [list $x0 $x1]
  foreach hole $holes {
    foreach x [list [lindex $hole 0] [lindex $hole 2]] {
      if {$x > $x0 && $x < $x1} {
        lappend cuts $x
      }
    }
  }
  set cuts [lsort -integer -unique $cuts]
  set pieces {}
  for {set i 1} {$i < [llength $cuts]} {incr i} {
    set left  [lindex $cuts [expr {$i - 1}]]
    set right [lindex $cuts $i]
    set spans [list [list $y0 $y1]]
    foreach hole $holes {
      lassign $hole hx0 hy0 hx1 hy1
      if {$hx0 >= $right || $hx1 <= $left} {
        continue
      }
      set kept {}
      foreach span $spans {
        lassign $span sy0 sy1
        if {$hy0 > $sy0} { lappend kept [list $sy0 [expr {min($sy1, $hy0)}]] }
        if {$hy1 < $sy1} { lappend kept [list [expr {max($sy0, $hy1)}] $sy1] }
      }
      set spans [lmap span $kept {expr {[lindex $span 1] > [lindex $span 0] ? $span : [continue]}}]
    }
    foreach span $spans {
      lappend pieces [list $left [lindex $span 0] $right [lindex $span 1]]
    }
  }
  return $pieces
}

dict set boxes engines [subtract [list $detector_x1 $inner_ly $engine_x1 $inner_uy] $corridor_boxes]

# The end banks' pin zones belong to no region
dict for {region pieces} $boxes {
  set kept {}
  foreach piece $pieces {
    lappend kept {*}[subtract $piece $pin_zones]
  }
  dict set boxes $region $kept
}

# ----------------------------------------------------------------------------
# Bank slices at their banks' pins
# ----------------------------------------------------------------------------

set slice_of {}
foreach inst [$block getInsts] {
  if {![string match RM_IHPSG13_1P_512x64* [[$inst getMaster] getName]]} {
    continue
  }
  set box  [$inst getBBox]
  set halo [$inst getHalo]
  set prefix [regsub {\.[^.]*$} [string map {\\ {}} [$inst getName]] {}]
  if {[$inst getOrient] eq "MX"} {
    set y0 [expr {[$box yMax] + [$halo yMax]}]
    set slice [list [$box xMin] $y0 [$box xMax] [expr {$y0 + $band}]]
  } else {
    set y1 [expr {[$box yMin] - [$halo yMin]}]
    set slice [list [$box xMin] [expr {$y1 - $band}] [$box xMax] $y1]
  }
  set region [regsub -all {[^A-Za-z0-9]} $prefix _]
  dict set boxes $region [list $slice]
  dict set cell_area $region 0.0
  dict set slice_of $prefix $region
  set depth [llength [split $prefix .]]
}

# One pass over the cells: a slice's cells start with its bank's path
foreach cell [$block getInsts] {
  set master [$cell getMaster]
  if {[$master isBlock]} {
    continue
  }
  set prefix [join [lrange [split [string map {\\ {}} [$cell getName]] .] 0 [expr {$depth - 1}]] .]
  if {[dict exists $slice_of $prefix]} {
    set region [dict get $slice_of $prefix]
    dict lappend members $region $cell
    dict set cell_area $region [expr {[dict get $cell_area $region] + double([$master getWidth]) * [$master getHeight]}]
  }
}

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------

# Each unit is held to its region through global placement. The regions are
# released after it, so that buffers of later steps land beside their cells.
dict for {region pieces} $boxes {
  if {![dict exists $members $region]} {
    continue
  }
  set db_region [odb::dbRegion_create $block ${region}_region]
  foreach piece $pieces {
    odb::dbBox_create $db_region {*}$piece
  }
  set group [odb::dbGroup_create $db_region ${region}_group]
  foreach inst [dict get $members $region] {
    $group addInst $inst
  }
  set area 0.0
  foreach piece $pieces {
    set area [expr {$area + [box_area $piece]}]
  }
  utl::info FLW 522 [format "region %s: %d cells, %.0f um2 of cells in %.0f um2" $region \
    [llength [dict get $members $region]] [expr {[dict get $cell_area $region] / double($dbu * $dbu)}] \
    [expr {$area / ($dbu * $dbu)}]]
}
