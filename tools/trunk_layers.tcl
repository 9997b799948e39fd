# ----------------------------------------------------------------------------
# trunk_layers.tcl : clock trunk held to Metal4 and Metal5
# ----------------------------------------------------------------------------

# The trunk nets carry the rule that the clock tree step gave them; they run
# on Metal5 along the channel and on Metal4 where they turn. set_net_routing
# is laypnr's own command.
set trunk {}
foreach net [[ord::get_db_block] getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$rule getName] eq "clock_trunk"} {
    lappend trunk [get_nets [$net getName]]
  }
}
if {[llength $trunk]} {
  set_net_routing -layers Metal4-Metal5 $trunk
}
utl::info FLW 561 "[llength $trunk] clock trunk nets held to Metal4 and Metal5"
