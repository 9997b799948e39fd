# ----------------------------------------------------------------------------
# rev2_tree.tcl : the tracker's gated clock root split over two drivers
# ----------------------------------------------------------------------------

# The root buffer behind the tracker's clock gate drives two inverters to the
# west and three to the east, 0.26 pF in all (record rev1-eco, section 5).
# TREE_TOPOLOGY chooses how its load is split:
#   gate   a second root buffer on the gate's output, beside the first, takes
#          the east side
#   root   a buffer on the root net, beside the root buffer, takes the east
#          side, one stage later than the west
#   split  a buffer after the gate drives the root buffer, which keeps the
#          west side, and a second root buffer at the east side's loads
# Every other tree cell keeps its place and its sinks.

set gate_name  u_cg_trk.u_cg
set root_name  clkbuf_0__3178_
set root_net   clknet_0__3178_
set gate_net   _3178_
set east_loads {clkbuf_2_2_0__3178_ clkbuf_2_3_0__3178_ clkbuf_2_4_0__3178_}
set trunk_rule [$block findNonDefaultRule clock_trunk]

proc tree_pin {inst pin} {
  global block
  return [[$block findInst $inst] findITerm $pin]
}

# A tree net's pins move with the do-not-touch marks of the nets and the
# cell held back
proc tree_connect {iterm net} {
  set inst [$iterm getInst]
  set inst_held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    set old_held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $old_held
  }
  $iterm connect $net
  $net setDoNotTouch $held
  $inst setDoNotTouch $inst_held
}

proc tree_net {name rule} {
  global block
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  if {$rule ne "NULL"} {
    $net setNonDefaultRule $rule
  }
  $net setDoNotTouch 1
  return $net
}

proc tree_cell {name master x y} {
  global block new_cells
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend new_cells $name
  return $inst
}

# Middle of a list of pins, in database units
proc pins_middle {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    set box [$iterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
               [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}

set new_cells {}
set root [$block findInst $root_name]
lassign [$root getLocation] root_x root_y
set east_pins [lmap name $east_loads {tree_pin $name A}]
set root_width [[$root getMaster] getWidth]

switch $::env(TREE_TOPOLOGY) {
  gate {
    set east [tree_cell clkbuf_eco2_east sg13g2_buf_16 [expr {$root_x + $root_width}] $root_y]
    tree_connect [$east findITerm A] [$block findNet $gate_net]
    set east_net [tree_net clknet_eco2_east $trunk_rule]
    tree_connect [$east findITerm X] $east_net
    foreach iterm $east_pins {
      tree_connect $iterm $east_net
    }
  }
  root {
    set east [tree_cell clkbuf_eco2_east sg13g2_buf_16 [expr {$root_x + $root_width}] $root_y]
    tree_connect [$east findITerm A] [$block findNet $root_net]
    set east_net [tree_net clknet_eco2_east $trunk_rule]
    tree_connect [$east findITerm X] $east_net
    foreach iterm $east_pins {
      tree_connect $iterm $east_net
    }
  }
  split {
    # The buffer after the gate sits beside it, so that the single-size
    # gate keeps a short output wire; the east root buffer sits at the
    # middle of its loads
    set gate [$block findInst $gate_name]
    lassign [$gate getLocation] gate_x gate_y
    set head [tree_cell clkbuf_eco2_head sg13g2_buf_8 [expr {$gate_x - [[[ord::get_db] findMaster sg13g2_buf_8] getWidth]}] $gate_y]
    set head_net [tree_net clknet_eco2_head $trunk_rule]
    tree_connect [$head findITerm A] [$block findNet $gate_net]
    tree_connect [$head findITerm X] $head_net
    tree_connect [tree_pin $root_name A] $head_net
    lassign [pins_middle $east_pins] east_x east_y
    set east [tree_cell clkbuf_eco2_east sg13g2_buf_16 $east_x $east_y]
    tree_connect [$east findITerm A] $head_net
    set east_net [tree_net clknet_eco2_east $trunk_rule]
    tree_connect [$east findITerm X] $east_net
    foreach iterm $east_pins {
      tree_connect $iterm $east_net
    }
  }
  default {
    error "rev2: TREE_TOPOLOGY $::env(TREE_TOPOLOGY) is not gate, root or split"
  }
}
# The new tree cells are left alone by the repairs, as the others are
foreach name $new_cells {
  [$block findInst $name] setDoNotTouch 1
}
puts "rev2: topology $::env(TREE_TOPOLOGY), [llength $new_cells] tree cells added: [join $new_cells { }]"
