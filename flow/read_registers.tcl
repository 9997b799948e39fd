# ----------------------------------------------------------------------------
# read_registers.tcl : SRAM read registers next to their data pins
# ----------------------------------------------------------------------------

# The SRAM's clock to data output leaves well under a nanosecond for the wire
# into its read register, so after global placement each register that an
# SRAM output drives alone moves to the rows just outside the halo, below or
# above its pin. Legalisation then settles them with the rest.
set block [ord::get_db_block]
set core  [$block getCoreArea]
set site  [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set rows_deep  3

set moved 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box  [$inst getBBox]
  set halo [$inst getHalo]
  set pins_up [expr {[$inst getOrient] eq "MX"}]

  # Registers fed by one output pin each, through single buffers at most,
  # west to east by pin
  set registers {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set chain {}
    set driver $iterm
    while {1} {
      set sinks [lmap load [[$driver getNet] getITerms] {expr {$load eq $driver ? [continue] : $load}}]
      if {[llength $sinks] != 1} {
        break
      }
      set load [lindex $sinks 0]
      set cell [$load getInst]
      set master [[$cell getMaster] getName]
      if {[string match sg13g2_buf_* $master]} {
        lappend chain $cell
        set driver [$cell findITerm X]
        if {[$driver getNet] eq "NULL"} {
          break
        }
        continue
      }
      if {[[$load getMTerm] getName] eq "D" && [string match sg13g2_sdf* $master]} {
        set pin [$iterm getBBox]
        lappend registers [list [expr {([$pin xMin] + [$pin xMax]) / 2}] [concat $chain [list $cell]]]
      }
      break
    }
  }
  if {![llength $registers]} {
    continue
  }

  # First row outside the halo on the pin side, then further out
  if {$pins_up} {
    set first [expr {[$core yMin] + (([$box yMax] + [$halo yMax] - [$core yMin] + $row_height - 1) / $row_height) * $row_height}]
    set step $row_height
  } else {
    set first [expr {[$core yMin] + (([$box yMin] - [$halo yMin] - [$core yMin]) / $row_height - 1) * $row_height}]
    set step [expr {-$row_height}]
  }
  set free {}
  for {set row 0} {$row < $rows_deep} {incr row} {
    lappend free [$core xMin]
  }

  # Each register, with its buffers, takes the row that puts it nearest its pin
  foreach entry [lsort -integer -index 0 $registers] {
    lassign $entry pin_x cells
    set width 0
    foreach cell $cells {
      incr width [[$cell getMaster] getWidth]
    }
    set want [expr {[$core xMin] + (($pin_x - $width / 2 - [$core xMin]) / $site_width) * $site_width}]
    set best -1
    for {set row 0} {$row < $rows_deep} {incr row} {
      set x [expr {max($want, [lindex $free $row])}]
      if {$best < 0 || $x - $want < $best_x - $want} {
        set best $row
        set best_x $x
      }
    }
    set y [expr {$first + $best * $step}]
    foreach cell $cells {
      $cell setLocation $best_x $y
      $cell setPlacementStatus PLACED
      incr best_x [[$cell getMaster] getWidth]
    }
    lset free $best $best_x
    incr moved
  }
}
utl::info FLW 531 "moved $moved SRAM read registers next to their pins"
