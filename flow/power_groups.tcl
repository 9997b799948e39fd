# ----------------------------------------------------------------------------
# power_groups.tcl : workload power of each cell, with its group
# ----------------------------------------------------------------------------

# Reads what a sign-off power run leaves in its folder (the layout, the
# typical parasitics, the port constraints and the workload's activity of
# every pin), so that the totals are sign-off's, and writes each cell's power
# with its group, the clock-pin share of each register, and the nets of
# highest switching power.
set run $::env(POWER_RUN)
set out $::env(GROUPS_OUT)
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
set scene [sta::cmd_scene]

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

proc drives_clock {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return [$iterm getNet]
    }
  }
  return ""
}

proc sequential {master} {
  return [regexp {^sg13g2_(sdf|df|dll)} $master]
}

proc group_of {inst} {
  set name [string map {\\ {}} [$inst getName]]
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    return "SRAMs"
  }
  if {[regexp {^sg13g2_(fill|decap|antenna)} $master] || [string match *tap* $master]} {
    return "fill, taps and diodes"
  }
  if {[sequential $master]} {
    return "registers"
  }
  set net [drives_clock $inst]
  if {$net ne ""} {
    if {[string match *lgcp* $master]} {
      return "clock: gates"
    }
    if {[string match sram_clock_* $name]} {
      return "clock: SRAM chains"
    }
    foreach load [$net getITerms] {
      set load_master [[$load getInst] getMaster]
      if {[$load isInputSignal] && ([$load_master isBlock] || [sequential [$load_master getName]])} {
        return "clock: leaf buffers"
      }
    }
    return "clock: root and trunk"
  }
  if {[regexp {^hold} $name]} {
    return "flow: hold buffers"
  }
  if {[regexp {^(rebuffer|split|load_slew|fanout|max_cap|max_length|wire|remap)} $name]} {
    return "flow: repair buffers"
  }
  if {[regexp {^(input|output|port_buffer_|scan_in_buffer_|scan_out_)} $name]} {
    return "flow: port buffers"
  }
  if {[regexp {^reset_tree_} $name]} {
    return "flow: reset tree"
  }
  if {[regexp {^u_cube\.(u_xbar_\w+)\.} $name -> crossbar]} {
    return "logic: u_cube.$crossbar"
  }
  if {[regexp {^g_eng\[(\d+)\]\.} $name -> engine]} {
    return "logic: u_eng\[$engine\]"
  }
  if {[regexp {^(u_[a-z_]+)\.} $name -> unit]} {
    return "logic: $unit"
  }
  return "logic: top level"
}

# ----------------------------------------------------------------------------
# Power of every cell
# ----------------------------------------------------------------------------

proc timing_instance {inst} {
  set sta_inst [sta::find_instance [$inst getName]]
  if {$sta_inst eq "NULL"} {
    error "power groups: no timing instance for [$inst getName]"
  }
  return $sta_inst
}

# A name with brackets is a pattern to get_pins, so they are escaped once
proc timing_pin {name} {
  return [get_pins [string map {[ \\[ ] \\]} [string map {\\ {}} $name]]]
}

set table [open $out/cells.tsv w]
puts $table "instance\tcell\tgroup\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set registers {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set sta_inst [timing_instance $inst]
  set group [group_of $inst]
  set power [sta::instance_power $sta_inst $scene]
  puts $table [join [list $name [[$inst getMaster] getName] $group {*}$power] \t]
  if {$group eq "registers"} {
    lappend registers $inst $sta_inst
  }
}
close $table

# ----------------------------------------------------------------------------
# Nets of highest switching power
# ----------------------------------------------------------------------------

# A cell's switching power is that of the net that its one output drives
set nets {}
foreach inst [$block getInsts] {
  set outputs [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" ? $iterm : [continue]}}]
  if {[llength $outputs] != 1 || [[$inst getMaster] isBlock]} {
    continue
  }
  set iterm [lindex $outputs 0]
  set sta_inst [timing_instance $inst]
  lappend nets [list [lindex [sta::instance_power $sta_inst $scene] 1] $iterm]
}
set file [open $out/nets.tsv w]
puts $file "net\tdriver\tcell\tloads\tdensity_per_s\tswitching_w"
foreach item [lrange [lsort -real -decreasing -index 0 $nets] 0 19] {
  lassign $item switching iterm
  set net [$iterm getNet]
  set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set activity [get_property [timing_pin $pin_name] activity]
  puts $file [join [list [$net getName] $pin_name [[[$iterm getInst] getMaster] getName] \
                      [expr {[llength [$net getITerms]] - 1}] [lindex $activity 0] $switching] \t]
}
close $file

# ----------------------------------------------------------------------------
# Clock-pin share of the registers
# ----------------------------------------------------------------------------

# With every pin of the registers still but the clock, what a register takes
# is what its clock pin costs
foreach {inst sta_inst} $registers {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {CLOCK POWER GROUND}} {
      continue
    }
    set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
    sta::set_power_pin_activity [timing_pin $pin_name] 0.0 0.0
  }
}
set file [open $out/clock_pins.tsv w]
puts $file "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach {inst sta_inst} $registers {
  puts $file [join [list [$inst getName] [[$inst getMaster] getName] {*}[sta::instance_power $sta_inst $scene]] \t]
}
close $file
puts "power groups: [llength [$block getInsts]] cells, [expr {[llength $registers] / 2}] registers"
