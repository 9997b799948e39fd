# ----------------------------------------------------------------------------
# round_close.tcl : legalise changed cells, route changed nets, fill, save
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Only new and resized cells are legalised
# ----------------------------------------------------------------------------

# Cells whose master is unchanged go back to where the round found them and
# are locked, since a repair may have moved them
set resized 0
set added 0
set restored 0
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    incr added
    continue
  }
  lassign [dict get $start_cells $name] master location orient
  if {[[$inst getMaster] getName] ne $master} {
    incr resized
    continue
  }
  if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
    $inst setOrient $orient
    $inst setLocation {*}$location
    incr restored
  }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set removed [expr {[dict size $start_cells] - ([llength [$block getInsts]] - $added)}]
puts "round: $resized resized, $added added, $removed removed, $restored put back"

detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_cells $name]} {
    lassign [dict get $start_cells $name] master location orient
    if {[$inst getLocation] ne $location} {
      incr moved
    }
  }
}
puts "round: $moved cells of the round's start moved"
check_placement

# ----------------------------------------------------------------------------
# Nets whose cells changed, were added or moved are routed anew
# ----------------------------------------------------------------------------

set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $start_nets $name] || [dict get $start_nets $name] ne [net_pins $net]} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr rerouted
  }
}
puts "round: $rerouted nets routed anew"
global_route -end_incremental
detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5 -verbose 1

# ----------------------------------------------------------------------------
# Fill and save
# ----------------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(DB_OUT)
write_def $::env(DEF_OUT)
