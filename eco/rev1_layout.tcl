# ----------------------------------------------------------------------------
# rev1_layout.tcl : functional patch on a routed database
# ----------------------------------------------------------------------------

source eco/round_open.tcl
set dbu [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Edits of the patch, connections to existing nets held back
# ----------------------------------------------------------------------------

set new_cells {}
set requests {}

# A gate drives nothing when no output reaches a pin or port. Gates that
# drove nothing before the patch are left as they are.
proc drives_nothing {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || ![regexp {^sg13g2_(a2|o2|and|or|nand|nor|xor|xnor|inv|buf|mux|dlygate|tie)} [$master getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} {
        return 0
      }
    }
  }
  return 1
}

set idle_before [dict create]
foreach inst [$block getInsts] {
  if {[drives_nothing $inst]} {
    dict set idle_before [$inst getName] 1
  }
}

proc eco_cell {name master} {
  global block new_cells
  odb::dbInst_create $block [[ord::get_db] findMaster $master] $name
  lappend new_cells $name
}

proc eco_net {name} {
  global block
  odb::dbNet_create $block $name
}

proc eco_free_net {name} {
  global block
  set net [$block findNet $name]
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm disconnect
    }
  }
  $net setDoNotTouch $held
}

proc eco_disconnect {inst pin} {
  global block
  set iterm [[$block findInst $inst] findITerm $pin]
  set net [$iterm getNet]
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm disconnect
  $net setDoNotTouch $held
}

proc eco_connect {inst pin net} {
  global block
  set net [$block findNet $net]
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  [[$block findInst $inst] findITerm $pin] connect $net
  $net setDoNotTouch $held
}


proc eco_connect_near {inst pin candidates} {
  global requests
  lappend requests [list $inst $pin $candidates]
}

source $::env(EDITS)

# ----------------------------------------------------------------------------
# Places of the new cells, from their loads
# ----------------------------------------------------------------------------

# Cells are placed at the middle of the pins that they drive, last created
# first, so that a cone's inner cells follow the cells that take them.
proc pin_place {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set placed_at [dict create]
foreach name [lreverse $new_cells] {
  set inst [$block findInst $name]
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      set other [$load getInst]
      if {$load eq $iterm} {
        continue
      }
      if {[dict exists $placed_at [$other getName]]} {
        lassign [dict get $placed_at [$other getName]] x y
      } elseif {[lsearch -exact $new_cells [$other getName]] < 0} {
        lassign [pin_place $load] x y
      } else {
        continue
      }
      lappend xs $x
      lappend ys $y
    }
  }
  if {![llength $xs]} {
    error "rev1: new cell $name drives no placed pin"
  }
  set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
  set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  dict set placed_at $name [list $x $y]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Connections to the nearest existing net of each kind
# ----------------------------------------------------------------------------

# A tied pin takes the nearest tie cell of its kind that drives fewer than
# the library's fan-out limit of 8 pins; only where none lies within 100 um
# is a tie cell added.
set max_loads 8
set tie_reach [expr {100.0 * $dbu}]

proc driver_place {net} {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    return [pin_place $driver]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  error "rev1: net [$net getName] has no driver"
}

proc load_count {net} {
  return [expr {[llength [$net getITerms]] - ([$net getFirstOutput] ne "NULL")}]
}

set tie_nets {tiehi {} tielo {}}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^sg13g2_(tiehi|tielo)$} $master -> kind]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        dict lappend tie_nets $kind [$iterm getNet]
      }
    }
  }
}

set ties_added 0
set connections 0
foreach request $requests {
  lassign $request inst_name pin candidates
  set iterm [[$block findInst $inst_name] findITerm $pin]
  lassign [pin_place $iterm] px py
  if {[llength $candidates] == 1 && [lindex $candidates 0] in {tiehi tielo}} {
    set nets [dict get $tie_nets [lindex $candidates 0]]
  } else {
    set nets [lmap name $candidates {$block findNet $name}]
  }
  # A port's own net is taken only where no buffered copy of it serves,
  # so that every port keeps its cells by its pin
  set buffered [lmap net $nets {expr {$net ne "NULL" && ![llength [$net getBTerms]] ? $net : [continue]}}]
  if {[llength $buffered]} {
    set nets $buffered
  }
  set best ""
  set best_distance 0
  foreach net $nets {
    if {$net eq "NULL" || [load_count $net] >= $max_loads} {
      continue
    }
    lassign [driver_place $net] dx dy
    set distance [expr {abs($dx - $px) + abs($dy - $py)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  set tie [expr {[lindex $candidates 0] in {tiehi tielo}}]
  if {$tie && ($best eq "" || $best_distance > $tie_reach)} {
    set kind [lindex $candidates 0]
    incr ties_added
    set cell eco1_tie_$ties_added
    set tie_inst [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_$kind] $cell]
    $tie_inst setLocation $px $py
    $tie_inst setPlacementStatus PLACED
    lappend new_cells $cell
    set best [odb::dbNet_create $block eco1_tie_net_$ties_added]
    [$tie_inst findITerm [expr {$kind eq "tiehi" ? "L_HI" : "L_LO"}]] connect $best
    dict lappend tie_nets $kind $best
  }
  if {$best eq ""} {
    error "rev1: no net with room for $inst_name/$pin among $candidates"
  }
  # The flow marks reset and clock nets do-not-touch against repair; the
  # patch may still add a load to one
  set held [$best isDoNotTouch]
  $best setDoNotTouch 0
  $iterm connect $best
  $best setDoNotTouch $held
  incr connections
}
puts "rev1: [llength $new_cells] cells added, $ties_added of them tie cells, $connections pins joined to nets"

# Now that the inputs are known, each new cell moves to the middle of every
# pin that it shares a net with, three times over for cells that feed each
# other.
for {set pass 0} {$pass < 3} {incr pass} {
  foreach name $new_cells {
    set inst [$block findInst $name]
    if {[string match eco1_tie_* $name]} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      foreach other [$net getITerms] {
        if {[$other getInst] eq $inst} {
          continue
        }
        lassign [pin_place $other] x y
        lappend xs $x
        lappend ys $y
      }
      foreach bterm [$net getBTerms] {
        lassign [driver_place $net] x y
        lappend xs $x
        lappend ys $y
      }
    }
    $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
                      [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  }
}

# ----------------------------------------------------------------------------
# Gates that drive nothing any more
# ----------------------------------------------------------------------------

set swept 0
set sweeping 1
while {$sweeping} {
  set sweeping 0
  foreach inst [$block getInsts] {
    if {[dict exists $idle_before [$inst getName]] || ![drives_nothing $inst]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        $iterm disconnect
        if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
          odb::dbNet_destroy $net
        }
      }
    }
    odb::dbInst_destroy $inst
    incr swept
    set sweeping 1
  }
}
puts "rev1: $swept gates swept that drove nothing"

# ----------------------------------------------------------------------------
# Timing of the changed cells, then placement and routing
# ----------------------------------------------------------------------------

report_round patched

# New cells come at the sizes of synthesis and may drive long wires: slew,
# load and then setup are repaired where they fail, which touches only the
# patched paths, since the start passes all three
repair_design
repair_timing -setup -skip_pin_swap
report_round repaired
report_checks -path_delay max -group_path_count 4 -endpoint_path_count 1 -format end
report_check_types -max_slew -max_capacitance -violators
source eco/rev1_close.tcl
