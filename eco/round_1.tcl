# ----------------------------------------------------------------------------
# round_1.tcl : drivers of long wires resized on failing paths
# ----------------------------------------------------------------------------

source eco/round_open.tcl

# ----------------------------------------------------------------------------
# Setup by sizing and pin swaps alone
# ----------------------------------------------------------------------------

# The failing paths lose their time on long wires behind inv_1 to inv_4 and
# buf_1 or buf_2 drivers at 1.0 to 1.5 ns of slew, which sizing alone mends
# without taking from the instance budget
repair_timing -setup -setup_margin 0.1 -sequence "size,swap" -skip_last_gasp
report_round sized

# ----------------------------------------------------------------------------
# Hold and design rules after the larger drivers
# ----------------------------------------------------------------------------

# The repair pads ends that already meet the margin, which would spend the
# instance budget on nothing, so it runs only where hold is short
repair_design
if {[sta::worst_slack -min] < 0.1} {
  repair_timing -hold -hold_margin 0.1
}
report_round repaired

source eco/round_close.tcl
