# ----------------------------------------------------------------------------
# power_levers.tcl : upper bound of each size lever's saving
# ----------------------------------------------------------------------------

# Reads a sign-off power run as flow/power_groups.tcl does, then takes every
# cell of one group a size down at once, with the wires as they are and no
# timing, slew or noise limit, reports the total power and puts the sizes
# back. The saving of each group is what a size change there could reach
# at best.
set run $::env(POWER_RUN)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

# ----------------------------------------------------------------------------
# Design, parasitics and activity of the run
# ----------------------------------------------------------------------------

read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach lib [lsort [glob $run/power/macro*.lib]] {
  read_liberty $lib
}
read_db $run/layout/final.odb
set spef [glob $run/parasitics/typ_*.spef]
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm
set here [pwd]
cd $run/power
source ports.sdc
cd $here
namespace eval ::so {}
source $run/activity/activity.tcl

set block [ord::get_db_block]
set db [ord::get_db]

# ----------------------------------------------------------------------------
# Levers
# ----------------------------------------------------------------------------

proc total_mw {} {
  return [expr {[lindex [sta::design_power [sta::cmd_scene]] 3] * 1e3}]
}

proc clock_driver {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return [$iterm getNet]
    }
  }
  return ""
}

proc drives_registers {net} {
  foreach load [$net getITerms] {
    set master [[$load getInst] getMaster]
    if {[$load isInputSignal] && ([$master isBlock] || [regexp {^sg13g2_(sdf|df|dll)} [$master getName]])} {
      return 1
    }
  }
  return 0
}

# The lever of a cell, or "" for none
proc lever_of {inst} {
  set name [string map {\\ {}} [$inst getName]]
  set master [[$inst getMaster] getName]
  set net [clock_driver $inst]
  if {$net ne ""} {
    if {![regexp {^sg13g2_(buf|inv)_} $master]} {
      return ""
    }
    if {[string match sram_clock_* $name]} {
      return "clock: SRAM chains"
    }
    return [expr {[drives_registers $net] ? "clock: leaf buffers" : "clock: root and trunk"}]
  }
  if {[regexp {^sg13g2_dlygate4sd[23]_1$} $master]} {
    return "flow: hold buffers"
  }
  if {[regexp {^(input|output|port_buffer_|scan_|reset_tree_)} $name]} {
    return ""
  }
  if {[regexp {^sg13g2_(buf|inv)_} $master]} {
    return "data: buffers and inverters"
  }
  if {[regexp {^sg13g2_\w+_[248]$} $master] && ![regexp {^sg13g2_(sdf|df|dll|fill|decap|antenna|.*lgcp)} $master]} {
    return "data: gates"
  }
  return ""
}

# One size down: half the drive, the smallest hold delay cell, or drive 1
proc smaller_master {master} {
  if {[regexp {^sg13g2_dlygate4sd[23]_1$} $master]} {
    return sg13g2_dlygate4sd1_1
  }
  if {[regexp {^(sg13g2_(?:buf|inv))_(\d+)$} $master -> base size]} {
    return [expr {$size > 1 ? "${base}_[expr {$size / 2}]" : ""}]
  }
  regexp {^(.*)_\d+$} $master -> base
  return ${base}_1
}

set levers [dict create]
foreach inst [$block getInsts] {
  set lever [lever_of $inst]
  if {$lever eq ""} {
    continue
  }
  set master [smaller_master [[$inst getMaster] getName]]
  if {$master ne "" && [$db findMaster $master] ne "NULL"} {
    dict lappend levers $lever $inst $master
  }
}

# ----------------------------------------------------------------------------
# Each lever alone
# ----------------------------------------------------------------------------

set base [total_mw]
puts [format "power levers: %.3f mW at the start" $base]
dict for {lever pairs} $levers {
  set kept {}
  foreach {inst master} $pairs {
    lappend kept $inst [[$inst getMaster] getName]
    $inst swapMaster [$db findMaster $master]
  }
  set power [total_mw]
  puts [format "power lever %-30s %6d cells  %.3f mW, saves at most %.3f mW" \
          $lever [expr {[llength $pairs] / 2}] $power [expr {$base - $power}]]
  foreach {inst master} $kept {
    $inst swapMaster [$db findMaster $master]
  }
}
