# ----------------------------------------------------------------------------
# regions.tcl : placement regions of the units, from the SRAM placement
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

# Share of a region that its unit's cells fill, below the placement density
set fill 0.50
# Bank slices keep a band of the channel along each strip to themselves
set band [expr {round(100.0 * $dbu)}]
# Height of the regions at the pin corridors
set corridor_depth [expr {round(220.0 * $dbu)}]
# Room between a region and the SRAMs of the channel
set margin [expr {round(30.0 * $dbu)}]

# Units of each region, by the first level of their names
set region_units {
  engines  {u_eng u_fft_ctrl}
  detector {u_det}
  beams    {u_bf u_dlist}
  north    {u_trk u_rpt u_ring}
  south    {u_ingest}
}

# ----------------------------------------------------------------------------
# Members and their cell area
# ----------------------------------------------------------------------------

proc unit_of {name} {
  set parts [split [string map {\\ {}} $name] ./]
  set head [lindex $parts 0]
  if {[string match g_* $head] && [llength $parts] > 1} {
    set head [lindex $parts 1]
  }
  return $head
}

set members {}
set cell_area {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set unit [unit_of [$inst getName]]
  dict for {region units} $region_units {
    foreach prefix $units {
      if {[string match ${prefix}* $unit]} {
        dict lappend members $region $inst
        dict incr cell_area $region [expr {[$master getWidth] * [$master getHeight]}]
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
set west_limit [$core xMin]
set east_limit [$core xMax]
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set master [[$inst getMaster] getName]
  if {[string match RM_IHPSG13_1P_512x64* $master] && [$box yMin] > $die_y} {
    lappend north [list [$box xMin] [$box xMax]]
    set channel_uy [expr {min($channel_uy, [$box yMin])}]
  } elseif {[string match RM_IHPSG13_1P_512x64* $master] && [$box yMax] < $die_y} {
    lappend south [list [$box xMin] [$box xMax]]
    set channel_ly [expr {max($channel_ly, [$box yMax])}]
  } elseif {[$box xMax] < $middle} {
    set west_limit [expr {max($west_limit, [$box xMax])}]
  } else {
    set east_limit [expr {min($east_limit, [$box xMin])}]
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
# Boxes
# ----------------------------------------------------------------------------

proc width_for {area height fill} {
  return [expr {round(double($area) / $fill / $height)}]
}

# Inner channel, between the slices' bands
set inner_ly [expr {$channel_ly + $band}]
set inner_uy [expr {$channel_uy - $band}]
set inner_height [expr {$inner_uy - $inner_ly}]

set boxes {}

# Tracker, report and ring node under the north corridor
if {[dict exists $cell_area north]} {
  set centre [corridor_centre $north]
  set width [width_for [dict get $cell_area north] $corridor_depth $fill]
  dict set boxes north [list [list [expr {$centre - $width / 2}] [expr {$inner_uy - $corridor_depth}] \
                                   [expr {$centre + $width / 2}] $inner_uy]]
}

# Ingest over the south corridor
if {[dict exists $cell_area south]} {
  set centre [corridor_centre $south]
  set width [width_for [dict get $cell_area south] $corridor_depth $fill]
  dict set boxes south [list [list [expr {$centre - $width / 2}] $inner_ly \
                                   [expr {$centre + $width / 2}] [expr {$inner_ly + $corridor_depth}]]]
}

# Engines and FFT control in the middle, round the corridor regions
proc box_area {box} {
  lassign $box x0 y0 x1 y1
  return [expr {double($x1 - $x0) * ($y1 - $y0)}]
}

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

set corridor_boxes {}
foreach region {north south} {
  if {[dict exists $boxes $region]} {
    lappend corridor_boxes {*}[dict get $boxes $region]
  }
}

set engine_area [expr {double([dict get $cell_area engines]) / $fill}]
foreach hole $corridor_boxes {
  set engine_area [expr {$engine_area + [box_area $hole]}]
}
set width [expr {round($engine_area / $inner_height)}]
set engine_x0 [expr {max($middle - $width / 2, $west_limit + $margin)}]
set engine_x1 [expr {min($middle + $width / 2, $east_limit - $margin)}]
if {$engine_x1 - $engine_x0 < $width} {
  utl::warn FLW 521 "engine region clipped at the channel's SRAMs: [expr {($engine_x1 - $engine_x0) / $dbu}] of [expr {$width / $dbu}] um"
}
dict set boxes engines [subtract [list $engine_x0 $inner_ly $engine_x1 $inner_uy] $corridor_boxes]

# Detector from the row buffers to the engines, beamformer from the engines
# to the detection list; both reach round their SRAMs.
set west_x0 [expr {$west_limit - round(($west_limit - [$core xMin]) / 2)}]
set east_x1 [expr {$east_limit + round(([$core xMax] - $east_limit) / 2)}]
dict set boxes detector [list [list $west_x0 $inner_ly $engine_x0 $inner_uy]]
dict set boxes beams    [list [list $engine_x1 $inner_ly $east_x1 $inner_uy]]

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
