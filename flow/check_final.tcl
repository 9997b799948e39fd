# ----------------------------------------------------------------------------
# check_final.tcl : constraints, macros, supply and wiring of the final layout
# ----------------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

set libraries [list \
  $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $sram_dir/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
  $sram_dir/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib \
  $sram_dir/lib/RM_IHPSG13_2P_512x16_c2_bm_bist_slow_1p08V_125C.lib]
foreach library $libraries {
  read_liberty $library
}
read_db $::env(DB_IN)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# One line a check: "check NAME COUNT DETAIL", COUNT being the number of
# faults, then "item NAME FAULT" for each of them, so that the gate can
# compare them with the faults that a row of signoff/pending lists; or
# "check NAME error REASON" where the check could not run. The body returns
# the faults and the detail; an item is a name or a short fault text that
# stays the same while the fault does.
proc report {name body} {
  if {[catch {uplevel 1 $body} result]} {
    puts "check $name error [string map {\n { }} $result]"
  } else {
    lassign $result items detail
    puts "check $name [llength $items] $detail[first $items]"
    foreach item $items {
      puts "item $name [string map {\n { }} $item]"
    }
  }
}

proc first {items} {
  if {[llength $items] == 0} {
    return ""
  }
  set shown [join [lrange $items 0 4] {, }]
  return [expr {[llength $items] > 5 ? ": $shown, ..." : ": $shown"}]
}

# ----------------------------------------------------------------------------
# Object queries of the SDC
# ----------------------------------------------------------------------------

source flow/sdc_queries.tcl

# ----------------------------------------------------------------------------
# Modes: unmatched queries and unconstrained endpoints
# ----------------------------------------------------------------------------

# Each mode gets a scene of its own, so that the second SDC is read into an
# empty mode and check_setup sees one mode at a time.
set mode_sdcs [list func constraints/rcp_func.sdc shift constraints/rcp_shift.sdc]
if {[info exists ::env(MODE_SDCS)]} {
  set mode_sdcs $::env(MODE_SDCS)
}
set ::clock_tree_built 1

set sdc_read {}
foreach {mode sdc} $mode_sdcs {
  set_mode $mode
  define_scene $mode -mode $mode -liberty $libraries
  sdc_queries::wrap
  set status [catch {source $sdc} message]
  sdc_queries::unwrap
  if {$status} {
    dict set sdc_read $mode [list error "$sdc: $message"]
  } else {
    set_propagated_clock [all_clocks]
    dict set sdc_read $mode [list ok $sdc_queries::unmatched]
  }
}

foreach {mode sdc} $mode_sdcs {
  lassign [dict get $sdc_read $mode] state found
  report final_sdc_unmatched_$mode {
    if {$state eq "error"} {
      error $found
    }
    list $found "queries in $sdc that match nothing"
  }
}

# check_setup prints a count and, with -verbose, one indented name a line.
# Every line must be one of these, and the names must add up to the count.
foreach {mode sdc} $mode_sdcs {
  report final_unconstrained_$mode {
    if {[lindex [dict get $sdc_read $mode] 0] eq "error"} {
      error "$sdc was not read"
    }
    set_scene $mode
    with_output_to_variable text {check_setup -verbose -unconstrained_endpoints}
    set count 0
    set endpoints {}
    foreach line [split $text \n] {
      if {[string trim $line] eq ""} {
        continue
      } elseif {[regexp {^Warning: There (?:is|are) (\d+) unconstrained endpoints?\.$} $line -> count]} {
        continue
      } elseif {[regexp {^\s+(\S+)$} $line -> endpoint]} {
        lappend endpoints $endpoint
      } else {
        error "unparsed line of check_setup: $line"
      }
    }
    if {[llength $endpoints] != $count} {
      error "check_setup counts $count unconstrained endpoints and names [llength $endpoints]"
    }
    list $endpoints "unconstrained endpoints with $sdc"
  }
}

# ----------------------------------------------------------------------------
# Macros: fixed, inside the core, on grid, apart
# ----------------------------------------------------------------------------

report final_macros {
  set core [$block getCoreArea]
  set grid_step [expr {0.005 * $dbu}]
  if {$grid_step != round($grid_step)} {
    error "the manufacturing grid of 0.005 um is no whole number of $dbu database units"
  }
  set grid_step [expr {round($grid_step)}]
  set macros {}
  set faults {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box  [$inst getBBox]
    set edges [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    lappend macros [list $name {*}$edges]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      lappend faults "$name [$inst getPlacementStatus]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults [format "%s outside the core (%.3f %.3f %.3f %.3f um)" $name \
                        {*}[lmap edge $edges {expr {$edge / double($dbu)}}]]
    }
    foreach edge [concat [$inst getLocation] $edges] {
      if {$edge % $grid_step} {
        lappend faults "$name off the grid at [expr {$edge / double($dbu)}] um"
        break
      }
    }
  }
  if {[llength $macros] == 0} {
    error "no macro in the block"
  }
  for {set i 0} {$i < [llength $macros]} {incr i} {
    lassign [lindex $macros $i] name x0 y0 x1 y1
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
      lassign [lindex $macros $j] other u0 v0 u1 v1
      if {$x0 < $u1 && $u0 < $x1 && $y0 < $v1 && $v0 < $y1} {
        lappend faults "$name overlaps $other"
      }
    }
  }
  list $faults "of [llength $macros] macros"
}

# ----------------------------------------------------------------------------
# Supply pins on VDD and VSS
# ----------------------------------------------------------------------------

report final_supply {
  set supply_nets {POWER VDD GROUND VSS}
  set pins 0
  set faults {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set kind [[$iterm getMTerm] getSigType]
      if {$kind ni {POWER GROUND}} {
        continue
      }
      incr pins
      set net  [$iterm getNet]
      set pin  "[$inst getName]/[[$iterm getMTerm] getName]"
      if {$net eq "NULL"} {
        lappend faults "$pin unconnected"
      } elseif {[$net getName] ne [dict get $supply_nets $kind] || [$net getSigType] ne $kind} {
        lappend faults "$pin ([string tolower $kind]) on [$net getName]"
      }
    }
  }
  if {$pins == 0} {
    error "no supply pin in the block"
  }
  list $faults "of $pins supply pins off VDD or VSS"
}

# ----------------------------------------------------------------------------
# Signal nets without wire
# ----------------------------------------------------------------------------

# Only a net without any wire is found. A wire that stops short of a pin is
# not, and the router's DRC check does not report it either.
report final_unrouted {
  set nets 0
  set open {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    incr nets
    set wire [$net getWire]
    if {$wire eq "NULL" || [$wire length] == 0} {
      lappend open [$net getName]
    }
  }
  list $open "of $nets signal nets of two or more pins have no wire"
}

# ----------------------------------------------------------------------------
# Port cells by their pins
# ----------------------------------------------------------------------------

# Every cell on a signal port's net lies within port_reach of its pin, so
# that the port's timing stays inside its corridor. Clock ports feed the
# root of their tree, which is not held to it.
set port_reach 100.0
report final_port_cells {
  set clock_ports {}
  foreach {mode sdc} $mode_sdcs {
    set_scene $mode
    foreach clock [all_clocks] {
      foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
      }
    }
  }
  if {[llength $clock_ports] == 0} {
    error "no clock source found in the modes"
  }
  set ports 0
  set faults {}
  set distances {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$bterm getName] in $clock_ports} {
      continue
    }
    incr ports
    set pin [$bterm getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    foreach iterm [$net getITerms] {
      set box [[$iterm getInst] getBBox]
      set distance [expr {(abs(([$box xMin] + [$box xMax]) / 2 - $pin_x) + \
                           abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)) / double($dbu)}]
      if {$distance > $port_reach} {
        lappend faults "[$bterm getName] [[$iterm getInst] getName]"
        lappend distances [format "%.0f" $distance]
      }
    }
  }
  if {$ports == 0} {
    error "no signal port in the block"
  }
  set reach ""
  if {[llength $distances]} {
    set reach " (up to [tcl::mathfunc::max {*}$distances] um)"
  }
  list $faults "cells of $ports signal ports over $port_reach um from their pin$reach"
}

# ----------------------------------------------------------------------------
# Router DRC on the final database
# ----------------------------------------------------------------------------

report final_router_drc {
  drt::check_drc -output_file $::env(DRC_OUT) -marker_name final_check
  set category [$block findMarkerCategory final_check]
  if {$category eq "NULL"} {
    error "the DRC check stored no markers under final_check"
  }
  set markers {}
  foreach marker [$category getAllMarkers] {
    set box [$marker getBBox]
    lappend markers [format "%s (%.3f %.3f)" [[$marker getCategory] getName] \
                       [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
  }
  list $markers "router DRC violations, report $::env(DRC_OUT)"
}
