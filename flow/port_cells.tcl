# ----------------------------------------------------------------------------
# port_cells.tcl : port buffers next to their pins
# ----------------------------------------------------------------------------

# Timing-driven placement pulls each port buffer towards its logic, up to
# 2.5 mm from the pin, and later repairs then rebuffer the port nets. Each
# signal port's buffer is put back next to its pin here, before the
# resizer, and its port net is held, so that the block's port timing does
# not rest on a long wire outside its corridor. Clock ports keep the tree's
# own root, and the scan stitch gives the scan ports buffers of its own at
# their pins. Inputs under case analysis (scan_en, test_mode) get no buffer
# from the flow, so they get one here.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set port_buffer [[ord::get_db] findMaster sg13g2_buf_8]

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

set moved 0
set added 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$bterm getName] in $clock_ports
      || [string match scan_in* [$bterm getName]] || [string match scan_out* [$bterm getName]]} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] == 0} {
    continue
  }

  # Just inside the core, across from the pin
  set pin [$bterm getBBox]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - 20 * $dbu)}]
  if {[$pin yMin] > ([$die yMin] + [$die yMax]) / 2} {
    set y [expr {[$core yMax] - $row_height}]
  } else {
    set y [$core yMin]
  }

  if {[llength $iterms] > 1 && [$bterm getIoType] eq "INPUT"} {
    # Plain names: a bus index inside an instance or net name (rx_data[15])
    # is not mapped back by the sign-off extraction, so rx_data[15] gives
    # port_buffer_rx_data_15 and rx_data_15_buffered.
    set plain [string map {[ _ ] {}} [$net getName]]
    set buffer [odb::dbInst_create $block $port_buffer "port_buffer_$plain"]
    set inner [odb::dbNet_create $block "${plain}_buffered"]
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $inner
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $inner
    set iterms [$net getITerms]
    incr added
  }

  foreach iterm $iterms {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr moved
  }
  $net setDoNotTouch 1
}
utl::info FLW 561 "$moved port cells placed at their pins, $added port buffers added, port nets held"
global_connect
