# ----------------------------------------------------------------------------
# rev3_power.tcl : smaller clock-tree drivers within slew, slack and noise
# ----------------------------------------------------------------------------

# Each step takes every candidate one size down at once, then gives back the
# cells that break a guard, until none does. A cell given back keeps its size
# from then on. Guards: slew at every tree pin, each register's clock within
# its band of the clock's mean, each SRAM's lead over the registers round it,
# setup slack (an end keeps the guard band or, under it, what it had), hold
# slack the same with its own band, and the limits' violation counts.
set slew_guard   $::env(POWER_SLEW_GUARD)
set spread_guard $::env(POWER_SPREAD_GUARD)
set lead_guard   $::env(POWER_LEAD_GUARD)
set setup_guard  $::env(POWER_SETUP_GUARD)
set hold_guard   $::env(POWER_HOLD_GUARD)
set tolerance    0.001
set db [ord::get_db]

# ----------------------------------------------------------------------------
# Candidates
# ----------------------------------------------------------------------------

# Buffers and inverters that drive tree nets, the SRAM clock chains too: a
# smaller chain buffer delays its SRAM, which the later registers round it
# need. power_floor comes from the glitch check.
# A cell on a trunk net would have that net routed anew, and the router took
# trunks round long detours in an ECO (record rev3-eco), so with
# POWER_TRUNKS at 0 the trunk cells keep their size
set resize_trunks [expr {[info exists ::env(POWER_TRUNKS)] && $::env(POWER_TRUNKS)}]
proc on_trunk {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getNonDefaultRule] ne "NULL"} {
      return 1
    }
  }
  return 0
}

set candidates {}
set unjudged {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set inst [$driver getInst]
  set name [$inst getName]
  if {![regexp {^sg13g2_(buf|inv)_(\d+)$} [[$inst getMaster] getName]] || (!$resize_trunks && [on_trunk $inst])} {
    continue
  }
  if {![info exists power_floor($name)]} {
    lappend unjudged $name
    continue
  }
  lappend candidates $inst
}
puts "rev3: [llength $candidates] clock-tree drivers are candidates, [llength $unjudged] without a glitch floor keep their size"
if {[llength $unjudged]} {
  puts "rev3: without a glitch floor: [join $unjudged { }]"
}

proc size_of {master} {
  regexp {_(\d+)$} $master -> size
  return $size
}

proc resize {inst master} {
  global db
  $inst setDoNotTouch 0
  $inst swapMaster [$db findMaster $master]
  $inst setDoNotTouch 1
}

proc pin_of {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  return [get_pins [string map {[ \\[ ] \\]} $name]]
}

proc clock_input {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isInputSignal] && [$net getSigType] eq "CLOCK"} {
      return $iterm
    }
  }
  return "NULL"
}

# ----------------------------------------------------------------------------
# Trees: pins, registers by clock and SRAM clock pins
# ----------------------------------------------------------------------------

set tree_pins {}
set sram_pins {}
set clock_registers [dict create]
foreach clock {clk_core clk_rx clk_ring} {
  set registers {}
  set pending [list [[$block findBTerm $clock] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      lappend tree_pins $iterm
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
        foreach item [$inst getITerms] {
          if {[$item isOutputSignal]} {
            lappend pending [$item getNet]
          }
        }
      } elseif {[string match sg13g2_*lgcp* $master]} {
        lappend pending [[$inst findITerm GCLK] getNet]
      } elseif {[[$inst getMaster] isBlock]} {
        lappend sram_pins $iterm
      } else {
        lappend registers $iterm
      }
    }
  }
  dict set clock_registers $clock $registers
}

# The registers within 200 um of each SRAM clock pin, as the clock report
# takes them
set dbu [$block getDbUnitsPerMicron]
set scan_registers {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend scan_registers [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
                              [$inst findITerm CLK]]
  }
}
set sram_neighbours [dict create]
foreach iterm $sram_pins {
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set near {}
  foreach register $scan_registers {
    lassign $register rx ry clock_pin
    if {abs($rx - $x) + abs($ry - $y) <= 200.0 * $dbu} {
      lappend near $clock_pin
    }
  }
  dict set sram_neighbours $iterm $near
}
puts "rev3: [llength $tree_pins] tree pins, [llength $sram_pins] SRAM clock pins"

# ----------------------------------------------------------------------------
# Ends under the guard bands at the start
# ----------------------------------------------------------------------------

proc ends_under {side guard} {
  set ends [dict create]
  foreach path [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 \
                  -slack_max $guard] {
    dict set ends [get_full_name [get_property $path endpoint]] [get_property $path slack]
  }
  return $ends
}

# A later stage keeps the first stage's start
if {[info exists ::env(POWER_START_SIZES)] && $::env(POWER_START_SIZES) ne ""} {
  source $::env(POWER_START_SIZES)
} else {
  set start_setup [ends_under max $setup_guard]
  set start_hold  [ends_under min $hold_guard]
}
puts [format "rev3: %d ends under %.3f ns of setup slack and %d under %.3f ns of hold slack at the start" \
        [dict size $start_setup] $setup_guard [dict size $start_hold] $hold_guard]

# ----------------------------------------------------------------------------
# Clock paths
# ----------------------------------------------------------------------------

# The tree cells from a pin up to the port, nearest first
proc cells_above {iterm} {
  set cells {}
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set cell [$driver getInst]
    lappend cells $cell
    set input [clock_input $cell]
    set net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
  }
  return $cells
}

proc clock_path {pin_name} {
  global block
  set parts [split $pin_name /]
  set inst [$block findInst [join [lrange $parts 0 end-1] /]]
  if {$inst eq "NULL"} {
    return {}
  }
  set input [clock_input $inst]
  if {$input eq "NULL"} {
    return {}
  }
  return [lmap cell [cells_above $input] {$cell getName}]
}

# The nearest smaller cell above a pin, the pin's own cell first
proc nearest_smaller {iterm} {
  global downsized
  set cells [cells_above $iterm]
  if {[$iterm isOutputSignal]} {
    set cells [linsert $cells 0 [$iterm getInst]]
  }
  foreach cell $cells {
    if {[dict exists $downsized [$cell getName]]} {
      return [$cell getName]
    }
  }
  return ""
}

# A smaller cell also unloads its driver, which moves the other cells on that
# net: smaller cells that hang off the nets of a path
proc changed_siblings {path} {
  global block downsized
  set found {}
  foreach name $path {
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        set load_name [[$load getInst] getName]
        if {[dict exists $downsized $load_name] && $load_name ni $path} {
          lappend found $load_name
        }
      }
    }
  }
  return [lsort -unique $found]
}

# ----------------------------------------------------------------------------
# Guards
# ----------------------------------------------------------------------------

proc arrival {iterm} {
  return [get_property [pin_of $iterm] arrival_max_rise]
}

# Names of the smaller cells to give back, with the guard that each broke
proc broken_guards {} {
  global slew_guard spread_guard lead_guard setup_guard hold_guard tolerance start_setup start_hold
  global tree_pins clock_registers sram_neighbours downsized
  set back [dict create]

  # Slew at every tree pin
  foreach iterm $tree_pins {
    if {[get_property [pin_of $iterm] slew_max] > $slew_guard} {
      set name [nearest_smaller $iterm]
      if {$name ne ""} {
        dict set back $name slew
      }
    }
  }

  # Each register within the band of its clock's mean: the latest go back
  dict for {clock registers} $clock_registers {
    set arrivals [lmap iterm $registers {list [arrival $iterm] $iterm}]
    set mean [expr {[tcl::mathop::+ {*}[lmap item $arrivals {lindex $item 0}]] / double([llength $arrivals])}]
    set outside 0
    foreach item $arrivals {
      if {abs([lindex $item 0] - $mean) > $spread_guard} {
        incr outside
      }
    }
    foreach item [lrange [lsort -real -decreasing -index 0 $arrivals] 0 [expr {$outside - 1}]] {
      set name [nearest_smaller [lindex $item 1]]
      if {$name ne ""} {
        dict set back $name spread
      }
    }
  }

  # SRAM leads: a lead that grew past its band gives back the registers' cells
  dict for {iterm near} $sram_neighbours {
    set arrivals [lmap clock_pin $near {arrival $clock_pin}]
    set lead [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals]) - [arrival $iterm]}]
    if {$lead > 0.75 - $lead_guard} {
      foreach clock_pin $near {
        set name [nearest_smaller $clock_pin]
        if {$name ne ""} {
          dict set back $name lead
        }
      }
    } elseif {$lead < 0.25 + $lead_guard} {
      set name [nearest_smaller $iterm]
      if {$name ne ""} {
        dict set back $name lead
      }
    }
  }

  # Setup and hold: for each broken end, the smaller cell nearest its
  # register on the launch path for setup and on the capture path for hold,
  # else on the other path, else those off the nets of both
  foreach {side guard start} [list max $setup_guard $start_setup min $hold_guard $start_hold] {
    foreach path [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 \
                    -slack_max $guard] {
      set end [get_full_name [get_property $path endpoint]]
      set slack [get_property $path slack]
      set floor [expr {[dict exists $start $end] ? min($guard, [dict get $start $end]) : $guard}]
      if {$slack >= $floor - $tolerance} {
        continue
      }
      set launch  [clock_path [get_full_name [get_property $path startpoint]]]
      set capture [clock_path $end]
      set first  [expr {$side eq "max" ? $launch : $capture}]
      set second [expr {$side eq "max" ? $capture : $launch}]
      set found ""
      foreach name [concat $first $second] {
        if {[dict exists $downsized $name]} {
          set found $name
          break
        }
      }
      if {$found ne ""} {
        dict set back $found $side
        continue
      }
      set siblings [changed_siblings [concat $first $second]]
      foreach name $siblings {
        dict set back $name $side
      }
      if {![llength $siblings]} {
        puts [format "rev3: %s end %s at %.4f ns has no smaller clock cell near its paths" $side $end $slack]
      }
    }
  }
  return $back
}

# ----------------------------------------------------------------------------
# Steps down
# ----------------------------------------------------------------------------

# downsized: each smaller cell and its size before the step that took it
# down last; a cell given back returns to that size and stays there
set start_masters [dict create]
foreach inst $candidates {
  dict set start_masters [$inst getName] [[$inst getMaster] getName]
}
set downsized [dict create]
set frozen [dict create]

# A later stage starts from the sizes of the first and its extracted wires:
# it only gives back, and a cell given back returns to its start size
set steps 4
if {[info exists ::env(POWER_START_SIZES)] && $::env(POWER_START_SIZES) ne ""} {
  foreach name [array names power_start] {
    dict set start_masters $name $power_start($name)
    dict set downsized $name $power_start($name)
    dict set frozen $name start
  }
  set steps 0
}

proc give_back {back} {
  global block downsized frozen start_masters
  dict for {name reason} $back {
    set inst [$block findInst $name]
    set before [dict get $downsized $name]
    if {[dict exists $frozen $name]} {
      set before [dict get $start_masters $name]
    }
    resize $inst $before
    if {$before eq [dict get $start_masters $name]} {
      dict unset downsized $name
    }
    dict set frozen $name $reason
  }
}

proc settle {label} {
  for {set pass 1} {$pass <= 100} {incr pass} {
    set back [broken_guards]
    set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
                        + [sta::max_fanout_violation_count]}]
    set reasons [dict create]
    dict for {name reason} $back {
      dict incr reasons $reason
    }
    puts [format "rev3: %s pass %d: %d cells to give back (%s), setup %.4f ns, hold %.4f ns, %d limit violations" \
            $label $pass [dict size $back] [join [lmap {reason count} $reasons {list $count $reason}] {, }] \
            [sta::worst_slack -max] [sta::worst_slack -min] $limits]
    if {![dict size $back] && $limits == 0} {
      return
    }
    if {![dict size $back]} {
      error "rev3: limit violations with no broken guard to give back"
    }
    give_back $back
  }
  error "rev3: $label did not settle in 100 passes"
}

if {!$steps} {
  settle "settling"
}
for {set step 1} {$step <= $steps} {incr step} {
  set taken 0
  foreach inst $candidates {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[dict exists $frozen $name] || [size_of $master] <= [size_of $power_floor($name)]} {
      continue
    }
    regexp {^(.*)_(\d+)$} $master -> base size
    resize $inst ${base}_[expr {$size / 2}]
    dict set downsized $name $master
    incr taken
  }
  puts "rev3: step $step takes $taken cells one size down"
  if {!$taken} {
    break
  }
  settle "step $step"
}

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

set moves [dict create]
foreach inst $candidates {
  set name [$inst getName]
  set from [dict get $start_masters $name]
  set to [[$inst getMaster] getName]
  if {$from ne $to} {
    dict incr moves "$from $to"
  }
}
dict for {move count} $moves {
  puts "rev3: $count cells from [lindex $move 0] to [lindex $move 1]"
}
set reasons [dict create]
dict for {name reason} $frozen {
  dict incr reasons $reason
}
puts "rev3: given back for [join [lmap {reason count} $reasons {list $count $reason}] {, }]"

if {[info exists ::env(POWER_SIZES_OUT)] && $::env(POWER_SIZES_OUT) ne ""} {
  set file [open $::env(POWER_SIZES_OUT) w]
  puts $file "# Written by eco/rev3_power.tcl: the start size of each clock-tree cell that it made smaller,"
  puts $file "# and the ends under the guard bands at the start with their slack"
  foreach name [lsort [dict keys $downsized]] {
    puts $file "set {power_start($name)} [dict get $start_masters $name]"
  }
  puts $file [list set start_setup $start_setup]
  puts $file [list set start_hold $start_hold]
  close $file
}
