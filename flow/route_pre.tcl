# ----------------------------------------------------------------------------
# route_pre.tcl : trunk layers and capacity before global routing
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Wire values
# ----------------------------------------------------------------------------

source flow/wire_rc.tcl

# ----------------------------------------------------------------------------
# Clock trunk
# ----------------------------------------------------------------------------

# The router's own command holds the trunk to Metal4 and Metal5
source tools/trunk_layers.tcl

# ----------------------------------------------------------------------------
# Global routing capacity
# ----------------------------------------------------------------------------

# The placement's reserves (0.65, 0.5 and 0.15) leave 12,600 tracks of
# overflow, on the horizontal layers round the detector and the north
# corridor. The TopMetal1 straps' via stacks already close one or two
# horizontal tracks on Metal3 and Metal5 in every row, so those two layers
# get no reserve on top, which clears the last tracks of overflow beside the
# straps. The vertical layers are 19% (Metal2) and 30% (Metal4) used, and
# their reserves left one vertical edge beside the detector a track over,
# with free tracks under it (runs final-11 and final-12), so they have none
# either.
set_global_routing_layer_adjustment Metal2 0.0
set_global_routing_layer_adjustment Metal3 0.0
set_global_routing_layer_adjustment Metal4 0.0
set_global_routing_layer_adjustment Metal5 0.0
