# ----------------------------------------------------------------------------
# macros.tcl : SRAM placement of rcp
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

set core_lx [um [$core xMin]]
set core_ly [um [$core yMin]]
set core_ux [um [$core xMax]]
set core_uy [um [$core yMax]]
set middle  [expr {($core_lx + $core_ux) / 2.0}]
set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]


# ----------------------------------------------------------------------------
# Floorplan figures
# ----------------------------------------------------------------------------

# Banks of a strip stand 20 um apart, which their halos fill. Each strip has
# a 100 um pin corridor after its third bank, which puts the corridor's centre
# about 500 um off the middle of the edge.
set bank_gap        20.0
set corridor_width  100.0
set halo            12.0
# Row buffers of the detector stand this far east of the west end bank, and
# this far apart, pin edge to pin edge. Beside the end bank this gap is the
# only vertical way across the channel for Metal2 and Metal4; at 60 um it
# overflowed (run route-4).
set row_buffer_gap   120.0
set row_buffer_pitch 80.0

# ----------------------------------------------------------------------------
# SRAMs by master and name
# ----------------------------------------------------------------------------

set banks       {}
set row_buffers {}
set det_list    {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match RM_IHPSG13_1P_512x64* $master]} {
    if {![regexp {bank[_\\\[]*([0-9]+)} [$inst getName] -> number]} {
      utl::error FLW 511 "bank number not found in [$inst getName]"
    }
    dict set banks $number $inst
  } elseif {[string match RM_IHPSG13_2P_512x16* $master]} {
    lappend row_buffers $inst
  } elseif {[string match RM_IHPSG13_1P_64x64* $master]} {
    lappend det_list $inst
  }
}
if {[dict size $banks] != 16 || [llength $row_buffers] != 2 || [llength $det_list] != 1} {
  utl::error FLW 512 "expected 16 banks, 2 row buffers and 1 detection list"
}
set row_buffers [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $row_buffers]

# ----------------------------------------------------------------------------
# Placement helpers
# ----------------------------------------------------------------------------

# Lower-left corner of the macro's outline, snapped down to the site and row
# grid, fixed in place, with a placement halo round it. Hooks run inside a
# procedure, so the grid is read from the block here.
proc place_sram {inst x y orient halo} {
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set site  [[lindex [$block getRows] 0] getSite]
  set core_lx [um [$core xMin]]
  set core_ly [um [$core yMin]]
  set site_width [um [$site getWidth]]
  set row_height [um [$site getHeight]]
  set x [expr {$core_lx + floor(($x - $core_lx) / $site_width + 1e-6) * $site_width}]
  set y [expr {$core_ly + floor(($y - $core_ly) / $row_height + 1e-6) * $row_height}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient

  # Placement snaps the pins to the tracks, which can push a bank at the
  # core's east edge 0.42 um past it, so such a bank steps back a site
  while {[[$inst getBBox] xMax] > [$core xMax]} {
    set x [expr {$x - $site_width}]
    $inst setPlacementStatus PLACED
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  }
  $inst setPlacementStatus FIRM
  set width [expr {round($halo * [$block getDbUnitsPerMicron])}]
  odb::dbBox_create $inst $width $width $width $width
}

proc sram_width  {inst} { return [um [[$inst getMaster] getWidth]] }
proc sram_height {inst} { return [um [[$inst getMaster] getHeight]] }

# ----------------------------------------------------------------------------
# North strip: banks 0 to 6 at R0, pins facing south, corridor after bank 2
# ----------------------------------------------------------------------------

set bank_width  [sram_width  [dict get $banks 0]]
set bank_height [sram_height [dict get $banks 0]]

set x $core_lx
foreach number {0 1 2 3 4 5 6} {
  place_sram [dict get $banks $number] $x [expr {$core_uy - $bank_height}] R0 $halo
  set x [expr {$x + $bank_width + ($number == 2 ? $corridor_width : $bank_gap)}]
}

# ----------------------------------------------------------------------------
# South strip: banks 8 to 14 at MX, pins facing north, corridor before bank 12
# ----------------------------------------------------------------------------

set x [expr {$core_ux - $bank_width}]
foreach number {14 13 12 11 10 9 8} {
  # Snapping down must not leave the bank short of the core's edge
  place_sram [dict get $banks $number] [expr {max($x, $core_lx)}] $core_ly MX $halo
  set x [expr {$x - $bank_width - ($number == 12 ? $corridor_width : $bank_gap)}]
}

# ----------------------------------------------------------------------------
# End banks, flat in the channel halfway up
# ----------------------------------------------------------------------------

set channel_ly [expr {$core_ly + $bank_height}]
set channel_uy [expr {$core_uy - $bank_height}]
set channel_y  [expr {($channel_ly + $channel_uy) / 2.0}]

# Bank 7 joins the north half: pins face north, to the north bus band
place_sram [dict get $banks 7]  $core_lx [expr {$channel_y - $bank_height / 2.0}] MX $halo
# Bank 15 joins the south half: pins face south, to the south bus band
place_sram [dict get $banks 15] [expr {$core_ux - $bank_width}] [expr {$channel_y - $bank_height / 2.0}] R0 $halo

# ----------------------------------------------------------------------------
# Detector row buffers west, detection list east
# ----------------------------------------------------------------------------

# The two row buffers stand one above the other beside the west end bank,
# pins facing each other across the detector's window logic.
set x [expr {$core_lx + $bank_width + $row_buffer_gap}]
set lower [lindex $row_buffers 0]
set upper [lindex $row_buffers 1]
place_sram $lower $x [expr {$channel_y - $row_buffer_pitch / 2.0 - [sram_height $lower]}] MX $halo
place_sram $upper $x [expr {$channel_y + $row_buffer_pitch / 2.0}] R0 $halo

# The detection list lies on the east end bank's pin-free edge, pins north.
# It stands 20 um in from the core's edge, since wires north and south pass
# it on the east side too (1 track of overflow there with 10 um).
set list_inst [lindex $det_list 0]
set y [expr {$channel_y + $bank_height / 2.0 + 2 * $halo + $row_height}]
place_sram $list_inst [expr {$core_ux - [sram_width $list_inst] - 20.0}] $y MX $halo

# ----------------------------------------------------------------------------
# Keep-outs for through routes
# ----------------------------------------------------------------------------

# No cells in the channel between the west end bank and the row buffers,
# over the height of the row buffers, so that its tracks stay free for the
# wires that cross the channel there. The keep-out reaches the row buffers,
# which closes the mouth of the gap between them too.
set bank_7 [[dict get $banks 7] getBBox]
set west_channel [list [expr {[$bank_7 xMax] + round($halo * $dbu)}] [expr {[[$lower getBBox] yMin] - round($halo * $dbu)}] \
                       [[$lower getBBox] xMin] [expr {[[$upper getBBox] yMax] + round($halo * $dbu)}]]
odb::dbBlockage_create $block {*}$west_channel

# Wires into the detection list's west pins turn round its north-west corner,
# where the gcells beside its edge have few tracks; the corner is kept free
# of cells.
set corner_width 60.0
set list_box [$list_inst getBBox]
set list_corner [list [expr {[$list_box xMin] - round(($halo + $corner_width) * $dbu)}] [expr {[$list_box yMin] - round($halo * $dbu)}] \
                      [expr {[$list_box xMin] - round($halo * $dbu)}] [expr {[$list_box yMax] + round(($halo + 30.0) * $dbu)}]]
odb::dbBlockage_create $block {*}$list_corner
