# ----------------------------------------------------------------------------
# place_repair.tcl : setup repair of the placement, before legalisation
# ----------------------------------------------------------------------------

# The long crossbar wires and unit crossings leave slew buffers only after
# the design repair. Setup is repaired here with ideal clocks, so that the
# clock tree starts from met paths; hold waits for the tree.
#
# The repair reads the layout's own SDC, with scan_en and test_mode free, so
# that the test-mode paths are repaired too: in func the reset bypass is
# held off, and the reset of shift mode (rst_core_n straight to every core
# register) would otherwise reach the tree as a chain of slew buffers, 9.1 ns
# long against its 8.0 ns bound. That SDC also holds signal nets to a
# tighter transition than the library's, which the design repair meets first.
source $::env(FLOW_SDC)
estimate_parasitics -placement
repair_design
repair_timing_helper -setup
