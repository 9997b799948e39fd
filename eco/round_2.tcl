# ----------------------------------------------------------------------------
# round_2.tcl : long-wire drivers of the near misses sized up by hand
# ----------------------------------------------------------------------------

source eco/round_open.tcl

# ----------------------------------------------------------------------------
# Drivers of long wires on paths under the margin
# ----------------------------------------------------------------------------

# Round 1's sizing stopped where a larger cell was priced above its gain, and
# left inv_1 and buf_1 cells driving 0.1 to 0.4 pF of wire at up to 1.45 ns
# of slew on the near misses. Each such driver takes the strongest size of its
# own kind up to 8, which lifts the path without a new instance. Buffering
# was tried first and added 3,130 buffers, over the instance budget.
set margin      0.12
set slow_slew   0.6
set largest     8

set resized_by_hand 0
set paths [find_timing_paths -path_delay max -slack_max $margin -group_path_count 1000 \
             -endpoint_path_count 1 -corner slow]
foreach path $paths {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[$pin is_top_level_port] || [sta::pin_direction $pin] ne "output"} {
      continue
    }
    set inst [$pin instance]
    set db_inst [sta::sta_to_db_inst $inst]
    if {[$db_inst isDoNotTouch] || [[$db_inst getMaster] isBlock]} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew < $slow_slew} {
      continue
    }
    set cell [get_full_name [get_property $inst liberty_cell]]
    if {![regexp {^(.*)_([0-9]+)$} $cell -> kind size]} {
      continue
    }
    set best ""
    set best_size $size
    foreach candidate [get_lib_cells -quiet -regexp "${kind}_\[0-9\]+"] {
      set name [get_full_name $candidate]
      regexp {_([0-9]+)$} $name -> candidate_size
      if {$candidate_size > $best_size && $candidate_size <= $largest} {
        set best $name
        set best_size $candidate_size
      }
    }
    if {$best ne "" && [replace_cell [get_full_name $inst] $best]} {
      puts [format "round: %s %s to %s, slew %.2f ns" [get_full_name $inst] $cell $best $slew]
      incr resized_by_hand
    }
  }
}
puts "round: $resized_by_hand long-wire drivers sized up by hand"
report_round by_hand

# ----------------------------------------------------------------------------
# Sizing again on round 1's routed wires, then hold and design rules
# ----------------------------------------------------------------------------

repair_timing -setup -setup_margin 0.1 -sequence "size,swap" -skip_last_gasp
report_round sized

repair_design
if {[sta::worst_slack -min] < 0.1} {
  repair_timing -hold -hold_margin 0.1
}
report_round repaired

source eco/round_close.tcl
