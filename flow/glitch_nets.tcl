# ----------------------------------------------------------------------------
# glitch_nets.tcl : victim nets of the glitch check and every driver's slew
# ----------------------------------------------------------------------------

# Writes two tables for flow/glitch_check.py, at the fast corner in func:
#   VICTIMS_OUT  each net that reaches an asynchronous set or clear pin
#                through combinational cells (back to a register, a port or a
#                tie cell), and each net of the three clock trees
#   DRIVERS_OUT  each signal net's driver (cell and pin, or the port) and the
#                smaller of its rising and falling slews
# The parasitics are the project's own extraction of the final layout.

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

read_liberty $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach sram {1P_512x64 1P_64x64 2P_512x16} {
  read_liberty $sram_dir/lib/RM_IHPSG13_${sram}_c2_bm_bist_fast_1p32V_m55C.lib
}
read_db $::env(DB_IN)
set ::clock_tree_built 1
source constraints/rcp_func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

set block [ord::get_db_block]

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# A name with brackets is a pattern to get_pins, so they are escaped once
proc pin_slew {iterm} {
  set name [string map {[ \\[ ] \\]} [string map {\\ {}} [pin_name $iterm]]]
  set pins [get_pins -quiet $name]
  if {[llength $pins] != 1} {
    return "-"
  }
  set slews {}
  foreach property {slew_min_rise slew_min_fall} {
    set slew [get_property $pins $property]
    if {$slew ne "" && $slew > 0.0} {
      lappend slews $slew
    }
  }
  if {![llength $slews]} {
    return "-"
  }
  return [tcl::mathfunc::min {*}$slews]
}

proc is_register {master} {
  return [regexp {^sg13g2_(s?df|dl|s?lgcp)} [$master getName]]
}

# ----------------------------------------------------------------------------
# Asynchronous set and clear nets, back from each pin
# ----------------------------------------------------------------------------

set victims [dict create]
set pending {}
set async_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {RESET_B SET_B} && [$iterm getNet] ne "NULL"} {
      lappend pending [$iterm getNet]
      incr async_pins
    }
  }
}
while {[llength $pending]} {
  set net [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  set name [$net getName]
  if {[dict exists $victims $name]} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    if {[llength [$net getBTerms]]} {
      dict set victims $name reset
    } else {
      dict set victims $name undriven
    }
    continue
  }
  set master [[$driver getInst] getMaster]
  if {[string match sg13g2_tie* [$master getName]]} {
    dict set victims $name tie
    continue
  }
  dict set victims $name reset
  if {[is_register $master] || [$master isBlock]} {
    continue
  }
  foreach iterm [[$driver getInst] getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend pending [$iterm getNet]
    }
  }
}

# ----------------------------------------------------------------------------
# Clock tree nets, down from each clock port through buffers and gates
# ----------------------------------------------------------------------------

foreach clock {clk_core clk_rx clk_ring} {
  set pending [list [[$block findBTerm $clock] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    dict set victims [$net getName] clock
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
        foreach item [$inst getITerms] {
          if {[$item isOutputSignal] && [$item getNet] ne "NULL"} {
            lappend pending [$item getNet]
          }
        }
      } elseif {[string match sg13g2_*lgcp* $master]} {
        lappend pending [[$inst findITerm GCLK] getNet]
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

set kinds [dict create]
set out [open $::env(VICTIMS_OUT) w]
puts $out "net\tkind"
dict for {name kind} $victims {
  puts $out "$name\t$kind"
  dict incr kinds $kind
}
close $out

set out [open $::env(DRIVERS_OUT) w]
puts $out "net\tdriver\tcell\tpin\tslew_ns"
set drivers 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set master [[$driver getInst] getMaster]
    puts $out "[$net getName]\t[pin_name $driver]\t[$master getName]\t[[$driver getMTerm] getName]\t[pin_slew $driver]"
  } elseif {[llength [$net getBTerms]]} {
    set bterm [lindex [$net getBTerms] 0]
    set slew "-"
    set ports [get_ports -quiet [$bterm getName]]
    if {[llength $ports] == 1 && [$bterm getIoType] eq "INPUT"} {
      if {[catch {set slew [get_property $ports slew_min_rise]}] || $slew eq ""} {
        set slew "-"
      }
    }
    puts $out "[$net getName]\tport:[$bterm getName]\tport\t-\t$slew"
  } else {
    puts $out "[$net getName]\t-\t-\t-\t-"
  }
  incr drivers
}
close $out
puts "glitch nets: $async_pins set or clear pins, [dict size $victims] victim nets ([join [lmap {k v} $kinds {string cat $k " " $v}] {, }]), $drivers nets with drivers"
