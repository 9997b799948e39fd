# ----------------------------------------------------------------------------
# rev1_route.tcl : legalise new and resized cells, route changed nets
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Only new and resized cells are legalised
# ----------------------------------------------------------------------------

# Every other cell goes back to where the patch found it and is locked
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
puts "rev1: $resized resized, $added added, $removed removed, $restored put back"

detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_cells $name]} {
    lassign [dict get $start_cells $name] master location orient
    if {[$inst getLocation] ne $location} {
      lappend moved $name
    }
  }
}
puts "rev1: [llength $moved] cells of the start moved: [join $moved { }]"
check_placement

# ----------------------------------------------------------------------------
# Nets whose pins changed or moved are routed anew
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
puts "rev1: $rerouted nets routed anew"
global_route -end_incremental
detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5 -verbose 1
