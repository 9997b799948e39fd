# ----------------------------------------------------------------------------
# reset_tree.tcl : buffer trees of the register resets
# ----------------------------------------------------------------------------

# Each reset net reaches thousands of RESET_B pins across the whole channel.
# Left to the design repair, it became a chain of about 50 slew buffers
# (7.2 to 9.1 ns), which missed the 8.0 ns bound of the reset in shift mode
# and the recovery check of revision B. Each net with more than reset_loads
# loads is built here, after global placement, as a tree: the loads are cut
# in halves across their longer side until each part has at most
# reset_fanout, each part gets a buffer at its centre, and the buffers are
# grouped again in the same way up to the net's own driver. The design
# repair then sizes the cells and buffers the long upper wires.
# The hook runs inside a procedure, and the procedures below read these
global reset_loads reset_fanout reset_leaf reset_branch

set reset_loads  64
set reset_fanout 8
set reset_leaf   [[ord::get_db] findMaster sg13g2_buf_4]
set reset_branch [[ord::get_db] findMaster sg13g2_buf_8]

# Items are {x y iterm}, cut into parts of at most reset_fanout
proc reset_parts {items} {
  if {[llength $items] <= $::reset_fanout} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set items [lsort -integer -index $axis $items]
  set half [expr {[llength $items] / 2}]
  return [concat [reset_parts [lrange $items 0 [expr {$half - 1}]]] [reset_parts [lrange $items $half end]]]
}

proc item_of {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc plain_buffer {inst} {
  return [expr {[string match sg13g2_buf_* [[$inst getMaster] getName]] && ![$inst isDoNotTouch]}]
}

# A reset pin's source: back through the buffers that placement added, up to
# a cell of the design or a held port net
proc reset_source {net} {
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![plain_buffer [$driver getInst]]} {
      return $net
    }
    set input [[[$driver getInst] findITerm A] getNet]
    if {[$input isDoNotTouch]} {
      return $net
    }
    set net $input
  }
}

set block [ord::get_db_block]
set reset_counts {}
foreach inst [$block getInsts] {
  set iterm [$inst findITerm RESET_B]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    continue
  }
  dict incr reset_counts [[reset_source [$iterm getNet]] getName]
}

# The loads of a net, with the buffers that placement added behind it taken
# out
proc collapse {net} {
  set leaves {}
  set buffers {}
  set pending [list $net]
  while {[llength $pending]} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[plain_buffer $inst] && ![[[$inst findITerm X] getNet] isDoNotTouch]} {
        lappend buffers $inst
        lappend pending [[$inst findITerm X] getNet]
      } else {
        lappend leaves $iterm
      }
    }
  }
  foreach iterm $leaves {
    $iterm disconnect
    $iterm connect $net
  }
  foreach inst $buffers {
    set output [[$inst findITerm X] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }
  return [llength $buffers]
}

# The reset's own cells (the source and the synchronizer registers ahead of
# it) stand at the buffer of their port, where the tree starts. Left to
# placement, the source stood up to 3 ns of wire away from the pin.
proc reset_cells {driver} {
  set cells [list $driver]
  set anchor {}
  set pending [list $driver]
  while {[llength $pending]} {
    set inst [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} {
        continue
      }
      set net [reset_source [$iterm getNet]]
      collapse $net
      set source [driver_of $net]
      if {$source eq "NULL"} {
        continue
      }
      set from [$source getInst]
      if {[string match sg13g2_buf_* [[$from getMaster] getName]] && [[[$from findITerm A] getNet] isDoNotTouch]} {
        set anchor [$from getLocation]
      } elseif {[[$from getMaster] isSequential] && $from ni $cells && [llength $cells] < 4} {
        lappend cells $from
        lappend pending $from
      }
    }
  }
  return [list $cells $anchor]
}

set reset_nets {}
set removed 0
set moved 0
dict for {name count} $reset_counts {
  if {$count <= $reset_loads} {
    continue
  }
  set net [$block findNet $name]
  set driver [driver_of $net]
  if {$driver eq "NULL" || [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  lappend reset_nets $net
  incr removed [collapse $net]
  lassign [reset_cells [$driver getInst]] cells anchor
  if {[llength $anchor]} {
    lassign $anchor x y
    set step [expr {round(4.0 * [$block getDbUnitsPerMicron])}]
    foreach inst $cells {
      $inst setLocation [incr x $step] $y
      incr moved
    }
  }
}
utl::info FLW 564 "$removed placement buffers taken off [llength $reset_nets] reset nets, $moved reset cells put at their port"

set buffers 0
foreach net $reset_nets {
  set items {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend items [item_of $iterm]
    }
  }
  set load_count [llength $items]
  set level 0
  while {[llength $items] > $reset_fanout} {
    set master [expr {$level ? $reset_branch : $reset_leaf}]
    set next {}
    foreach part [reset_parts $items] {
      set x 0
      set y 0
      foreach item $part {
        incr x [lindex $item 0]
        incr y [lindex $item 1]
      }
      set name "reset_tree_[incr buffers]"
      set buffer [odb::dbInst_create $block $master $name]
      $buffer setLocation [expr {$x / [llength $part]}] [expr {$y / [llength $part]}]
      $buffer setPlacementStatus PLACED
      set branch [odb::dbNet_create $block "${name}_net"]
      [$buffer findITerm X] connect $branch
      foreach item $part {
        set iterm [lindex $item 2]
        $iterm disconnect
        $iterm connect $branch
      }
      [$buffer findITerm A] connect $net
      lappend next [item_of [$buffer findITerm A]]
    }
    set items $next
    incr level
  }
  utl::info FLW 562 "reset net [$net getName]: $load_count loads on a tree of $level levels"
}
utl::info FLW 563 "$buffers buffers in the trees of [llength $reset_nets] reset nets"
global_connect
