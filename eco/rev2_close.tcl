# ----------------------------------------------------------------------------
# rev2_close.tcl : repair on extracted wires, hold included, fill and save
# ----------------------------------------------------------------------------

# As for the functional patch (eco/rev1_close.tcl), the changed cells are
# legalised and their nets routed anew (eco/rev1_route.tcl), the layout is
# extracted with sign-off's rules and corner scales and repaired where it
# fails, up to five times. A change of the clock tree moves clock arrivals,
# so hold at the fast corner is judged and repaired too.
source eco/rev1_route.tcl

set kit   $::env(PDK_ROOT)/ihp-sg13g2
set tech  [ord::get_db_tech]
set spef  [file rootname $::env(DB_OUT)]_repair
set cuts  {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
define_process_corner -ext_model_index 0 X
set repair_margin 0.02

for {set pass 1} {$pass <= 6} {incr pass} {
  set saved {}
  foreach {layer ohms} $cuts {
    lappend saved $layer [[$tech findLayer $layer] getResistance]
    [$tech findLayer $layer] setResistance $ohms
  }
  extract_parasitics -ext_model_file $kit/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
  foreach {layer ohms} $saved {
    [$tech findLayer $layer] setResistance $ohms
  }
  write_spef $spef.nominal
  foreach {corner scale} {slow 1.12 fast 0.88} {
    exec sed "s/^\\*C_UNIT 1 PF/*C_UNIT $scale PF/" $spef.nominal > ${spef}_$corner.spef
    read_spef -corner $corner ${spef}_$corner.spef
  }
  report_round "extracted $pass"
  set setup_ok [expr {[sta::worst_slack -max] >= 0.0}]
  set hold_ok  [expr {[sta::worst_slack -min] >= 0.0}]
  if {$setup_ok && $hold_ok && [sta::max_slew_violation_count] == 0
      && [sta::max_capacitance_violation_count] == 0} {
    break
  }
  if {$pass == 6} {
    puts "rev2: slack, hold or slew still short after five repairs on extracted wires"
    break
  }
  report_check_types -max_slew -max_capacitance -violators
  global_route -start_incremental
  repair_design
  if {!$setup_ok} {
    repair_timing -setup -skip_pin_swap -setup_margin $repair_margin
  }
  if {!$hold_ok} {
    repair_timing -hold -skip_pin_swap -hold_margin $repair_margin
  }
  report_round "repaired $pass"
  source eco/rev1_route.tcl
}
file delete $spef.nominal ${spef}_slow.spef ${spef}_fast.spef

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
report_round end
write_db $::env(DB_OUT)
write_def $::env(DEF_OUT)
