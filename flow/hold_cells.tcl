# ----------------------------------------------------------------------------
# hold_cells.tcl : hold cells of the repair, counted by unit
# ----------------------------------------------------------------------------

read_db $::env(DB_IN)
set block [ord::get_db_block]

# A hold cell belongs to the unit of the pin at the end of its chain, which
# the repair names hold followed by a number
set by_unit {}
set at_sram 0
set total 0
foreach inst [$block getInsts] {
  if {![regexp {^hold[0-9]+$} [$inst getName]]} {
    continue
  }
  incr total
  set ends {}
  set pending [list [[$inst findITerm X] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[regexp {^hold[0-9]+$} [$load getName]]} {
        lappend pending [[$load findITerm X] getNet]
      } else {
        lappend ends $load
      }
    }
  }
  set load [lindex $ends 0]
  set unit [expr {$load eq "" ? "none" : [lindex [split [$load getName] .] 0]}]
  if {[llength [split [$load getName] .]] == 1} {
    set unit top
  }
  dict incr by_unit $unit
  if {$load ne "" && [[$load getMaster] isBlock]} {
    incr at_sram
  }
}

puts [format "%-24s %8s" unit "hold cells"]
foreach unit [lsort [dict keys $by_unit]] {
  puts [format "%-24s %8d" $unit [dict get $by_unit $unit]]
}
puts [format "%-24s %8d" total $total]
puts [format "%-24s %8d" "at SRAM pins" $at_sram]
