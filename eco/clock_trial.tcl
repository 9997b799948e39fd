# ----------------------------------------------------------------------------
# clock_trial.tcl : a trial layout of the tracker's gated clock root
# ----------------------------------------------------------------------------

source eco/round_open.tcl
set dbu [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Rule and place of the root net
# ----------------------------------------------------------------------------

# TRIAL_RULE: keep, default, or WIDTHxSPACING in multiples of the layer's
# own; TRIAL_MOVE_UM moves the clock gate and its root buffer along x
set net [$block findNet clknet_0__3178_]
switch -regexp -matchvar parts -- $::env(TRIAL_RULE) {
  {^keep$}    {}
  {^default$} { $net setNonDefaultRule NULL }
  {^(\d+)x(\d+)$} {
    set rule clock_trial
    create_ndr -name $rule -width *[lindex $parts 1] -spacing *[lindex $parts 2]
    $net setNonDefaultRule [$block findNonDefaultRule $rule]
  }
  default { error "clock_trial: TRIAL_RULE $::env(TRIAL_RULE) is not keep, default or WxS" }
}

# Moved cells leave the start's record, so that the close legalises them
foreach name {u_cg_trk.u_cg clkbuf_0__3178_} {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x + round($::env(TRIAL_MOVE_UM) * $dbu)}] $y
  dict unset start_cells $name
}

# The root net, the gate's output and its clock input are routed anew on
# the trunk's layers
set gate [$block findInst u_cg_trk.u_cg]
foreach net [list [$block findNet clknet_0__3178_] [$block findNet _3178_] [[$gate findITerm CLK] getNet]] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
source tools/trunk_layers.tcl
source eco/rev1_close.tcl
