# ----------------------------------------------------------------------------
# rev1_close.tcl : repair on extracted wires, fill and save
# ----------------------------------------------------------------------------

source eco/rev1_route.tcl

# ----------------------------------------------------------------------------
# Repair on extracted wires
# ----------------------------------------------------------------------------

# Placement estimates missed the routed patch by 0.7 ns (A1's first layout),
# so the routed layout is extracted with sign-off's rules and corner scales
# and repaired again, up to five times, and extracted once more after the
# last repair. The kit's cut resistances are set
# for the extraction only, so that the saved database keeps its own.
set kit   $::env(PDK_ROOT)/ihp-sg13g2
set tech  [ord::get_db_tech]
set spef  [file rootname $::env(DB_OUT)]_repair
set cuts  {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
define_process_corner -ext_model_index 0 X

# Slack that each repair aims at, against the small differences between this
# extraction and sign-off's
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
  if {[sta::worst_slack -max] >= 0.0 && [sta::max_slew_violation_count] == 0
      && [sta::max_capacitance_violation_count] == 0} {
    break
  }
  if {$pass == 6} {
    puts "rev1: slack or slew still short after five repairs on extracted wires"
    break
  }
  report_check_types -max_slew -max_capacitance -violators
  global_route -start_incremental
  repair_design
  repair_timing -setup -skip_pin_swap -setup_margin $repair_margin
  report_round "repaired $pass"
  source eco/rev1_route.tcl
}
file delete $spef.nominal ${spef}_slow.spef ${spef}_fast.spef

# ----------------------------------------------------------------------------
# Fill and save
# ----------------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
report_round end
write_db $::env(DB_OUT)
write_def $::env(DEF_OUT)
