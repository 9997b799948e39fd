# ----------------------------------------------------------------------------
# route_again.tcl : a second full global route after the repair
# ----------------------------------------------------------------------------

# The reroutes after repair work net by net and can leave a track over in a
# gcell that a bank mostly covers. A full route of the repaired netlist, with
# its own rounds against congestion, takes that up.
global_route -congestion_iterations 100 -verbose
write_guides $::env(RESULTS_DIR)/route.guide
estimate_parasitics -global_routing
