# ----------------------------------------------------------------------------
# rev3_settle.tcl : give back on extracted wires, mend noise, route
# ----------------------------------------------------------------------------

# The second stage of the power ECO starts from the first stage's layout and
# its extraction, so the guards now see the new routes: cells whose nets
# broke a guard there go back to their start size. The nets that the first
# stage's routes put over the glitch bound are mended as in revisions A2 and
# B2, whose own script keeps the same two edits.
source eco/round_open.tcl

# ----------------------------------------------------------------------------
# Sizes given back where the new routes broke a guard
# ----------------------------------------------------------------------------

source $::env(POWER_FLOORS)
source eco/rev3_power.tcl
report_round settled

# ----------------------------------------------------------------------------
# Nets over the glitch bound (edits written by eco/noise_fix.py)
# ----------------------------------------------------------------------------

# A stronger holding driver: the cell keeps its place where it fits and is
# legalised with the other changed cells
proc noise_resize {name master} {
  global block
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "rev3: no cell $name to resize"
  }
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {![$inst swapMaster [[ord::get_db] findMaster $master]]} {
    error "rev3: $name could not take $master"
  }
  $inst setDoNotTouch $held
  puts "rev3: $name resized to $master"
}

# Three times the layers' spacing keeps neighbours away; the net is routed
# anew, so its driver pin is joined again to mark it for the router
set noise_rule ""
proc noise_space {name} {
  global block noise_rule
  if {$noise_rule eq ""} {
    set noise_rule [$block findNonDefaultRule noise_space]
  }
  if {$noise_rule eq "NULL"} {
    create_ndr -name noise_space -spacing *3
    set noise_rule [$block findNonDefaultRule noise_space]
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "rev3: no net $name to space"
  }
  $net setNonDefaultRule $noise_rule
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  set driver [$net getFirstOutput]
  set inst [$driver getInst]
  set inst_held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $driver disconnect
  $driver connect $net
  $inst setDoNotTouch $inst_held
  $net setDoNotTouch $held
  puts "rev3: $name takes the wide-spacing rule"
}

if {[info exists ::env(NOISE_EDITS)] && $::env(NOISE_EDITS) ne ""} {
  source $::env(NOISE_EDITS)
}
report_round edited

# ----------------------------------------------------------------------------
# Legalise, route, repair on extracted wires, fill and save
# ----------------------------------------------------------------------------

source tools/trunk_layers.tcl
source eco/rev2_close.tcl
