# ----------------------------------------------------------------------------
# place_repair.tcl : setup repair of the placement, before legalisation
# ----------------------------------------------------------------------------

# The long crossbar wires and unit crossings leave slew buffers only after
# the design repair. Setup is repaired here with ideal clocks, so that the
# clock tree starts from met paths; hold waits for the tree.
estimate_parasitics -placement
repair_timing_helper -setup
