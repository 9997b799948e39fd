# ----------------------------------------------------------------------------
# route_post.tcl : timing repair on extracted wires after routing
# ----------------------------------------------------------------------------

# The SRAM clock pins' lead, set on estimated wires, shrinks once the tree is
# extracted, and the SRAM data inputs then miss hold by up to 0.54 ns. Both
# setup and hold are repaired again on extracted wires, with the same hold
# margin as after the tree, by laypnr's own repair_routed_timing.
# The flow drops HOLD_SLACK_MARGIN before this stage, so its value is given
set platform    $::env(FLOW_HOME)/platforms/ihp-sg13g2
source flow/wire_rc.tcl
set hold_margin 0.1
repair_routed_timing -hold_margin $hold_margin \
  -extract_args "-ext_model_file $platform/rcx_patterns.rules"
