# ----------------------------------------------------------------------------
# route_pre.tcl : trunk layers and capacity before global routing
# ----------------------------------------------------------------------------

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
# corridor. A reserve of 0.05 to 0.10 keeps the overflow to the columns
# beside the west end bank, which leaves the only vertical way across the
# channel there. No reserve at all removes that too, but packs the wires so
# close that the tracker's paths read 1.3 ns slower and repair finds no move.
set_global_routing_layer_adjustment Metal2 0.10
set_global_routing_layer_adjustment Metal3 0.10
set_global_routing_layer_adjustment Metal4 0.05
set_global_routing_layer_adjustment Metal5 0.05
