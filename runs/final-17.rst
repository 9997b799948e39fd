.. ----------------------------------------------------------------------------
.. final-17.rst : plain port buffer names, the freeze and its sign-off runs
.. ----------------------------------------------------------------------------

=====================================================
final-17: revision A's frozen layout and its sign-off
=====================================================

1 Change from final-16
======================

The full sign-off run of final-16 (full-16, record final-16, section 6)
failed its parasitics, power, IR drop and record checks on one net pair:
the port buffer that the layout adds on an input with more than one load
took its net's name, and for rx_data[15] that put the bus index inside the
instance and net names (port_buffer_rx_data[15], rx_data[15]_buffered),
which sign-off's extraction does not map back to the layout.

Commit d466cb7 names the buffer and its net with plain characters
(port_buffer_rx_data_15, rx_data_15_buffered). Make rebuilt the layout from
placement on (final-17, 8 threads). Nothing else changed:

* sign-off's layout tables of full-16 and full-17 are equal line for line
  once the two names are mapped, so every instance stands where it stood;
* the routed wire length is the same, 11,907,913.67 um in both runs;
* the layout's own figures are those of final-16, listed below.

===========================================  =================
Figure (run final-17)                        final-17
===========================================  =================
setup slack, slow (ns)                       +0.154
hold slack, slow / fast (ns)                 +0.354 / +0.118
clock slew, slow / fast (ns)                 0.164 / 0.105
clock insertion, slow (ns)                   2.337-2.647
registers from their mean, slow (ns)         0.159
port cells over 100 um from their pin        0 of 158
router violations, unrouted nets             0, 0
global routing overflow (tracks)             0
===========================================  =================

Its final netlist is EQUIVALENT to the RTL (equivalence check, scan_en and test_mode
held at 0), its 8 scan chains shift (longest 1,506 flops, simulator) and
every control output is known after reset from X (reset-x). The clock slew
at the slow corner stays listed (clock_slew in the pending list).

Final-17 is the frozen layout of revision A (specification, section 12).

2 Full sign-off run full-17
===========================

``signoff run signoff/rcp.toml -j 8 --record`` on final-17 (full-17) passed
every check that had a figure to judge; it ended in SIGNOFF FAIL only
because the four pending rows of full-16 no longer had a miss to hold
("nothing fails under the pending row: remove the row"). Those rows were
removed. Excerpt of its figures:

::

    PASS  parasitics   0 of 152568 loaded nets have no or partial parasitics,
                       at each of the three corners
    PASS  power        75.59 mW on the run test=workload, mode func, typ
                       (internal 53.69, switching 21.87, leakage 0.033;
                       clock 18.24, macros 7.99); 100 % of 512754 pins
                       annotated
    PASS  ir           VDD 0.084 % (1.01 mV), VSS 0.115 % (1.38 mV) against
                       3 %, static, fed over the 235 TopMetal1 pin shapes of
                       each rail
    PASS  slack        39 of 39: setup +0.158 ns, hold +0.117 ns over func
                       and shift at three corners
    PASS  lvs, drc, routing, antenna, grid, macros, equiv, rtl, gatesim,
          crossings, clocks, sdc, exceptions, constrained, electrical,
          corners, coverage, mutants, goals
    figures: wire_length_um=1.1908e+07 power_mw=75.595 setup_slack_ns=0.15838
             hold_slack_ns=0.11745 excepted_endpoints=5683

The record check wrote its 16 figures to runs/signoff.csv. The closing
sign-off run of final-17 with the pending list as committed is full-17b
(section 3).

3 Closing sign-off run full-17b
===============================

``signoff run signoff/rcp.toml -j 8`` on final-17 with the pending list as
committed (full-17b) ended in SIGNOFF PASS: 30 checks passed and 4 were not
applicable (frozen, rebuilt, levels, faults). The record check compared its
18 figures with runs/signoff.csv and passed.

::

    PASS  lvs, drc, power, ir, parasitics, slack, corners, electrical,
          routing, macros, antenna, grid, equiv, rtl, gatesim, crossings,
          clocks, sdc, exceptions, constrained, coverage, mutants, bench,
          design, lock, size, placement, structure, goals, record
    figures: power_mw=75.595 setup_slack_ns=0.15838 hold_slack_ns=0.11745
             wire_length_um=1.1908e+07
    SIGNOFF PASS rcp: 30 passed; not applicable: frozen, rebuilt, levels,
                 faults

The kit's extra DRC rules were first started on final-17 beside these runs
on one thread, and stopped after 93 minutes, unfinished, when free memory
fell under 5 GB during full-17b. They were then run alone, with no other
run on the machine, as run drc-extra-17j: ``--only drc`` at 8 threads on a
copy of the configuration with decks.extra_rules = true, the command that
``make drc-extra`` now holds (its copy differs from the one run only in
comments). It read the same final.def (sha256 875f5a3e...) and final.gds
(5b064b3a...) as full-17b. It took 9,722 s; the run splits the extra rules
into six parts, and the front-end part, on one core, took 9,130 s of it
(peak 5.8 GB). Excerpt of its log and report.json::

    PASS  drc          3 of 3 items passed, 9722 s
          gds/wires   0 shapes of the database are missing from the GDS
          gds/cells   0 cells differ between the GDS and the database
          deck        ran 862 KLayout rules
          note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist,
                RM_IHPSG13_1P_64x64_c2_bm_bist, RM_IHPSG13_2P_512x16_c2_bm_bist
                (the kit's)
          note: density was not checked
    figures: drc_violations=0
    SIGNOFF PARTIAL rcp_extra (not signed off): 1 passed; not run: every
                 other check

Every marker database of the run (front end, back end, wells and extra
parts 0 to 5) is empty, so there was no marker to fix. The whole runs full-17b
and full-b3 ran 590 rules without the extra ones. The kit's density rules
were checked in none of these runs: the block's GDS holds no metal fill,
which is left to the chip's top level (integration notes, section on the
hand-off files).

4 Revision B on final-17
========================

``make eco`` reran both ECO rounds on final-17 (8 threads). The rounds made
the same changes as on final-16 (records eco-1 and eco-2): round 1 from
-0.163 ns (TNS -6.543 ns) to +0.100 ns by the layout's timer, 570 cells
resized and 128 moved; round 2 from -0.023 ns after routing, 42 resized
and 12 moved. Together, against final-17: 609 resized, 140 moved, 0 added,
0 removed, 140 of the 3,027 instances that the budget allows; the project's
frozen check passed (macros, power grid, budget and registers), and the
netlist is EQUIVALENT to the RTL (equivalence check). A clean-checkout CI run at
commit 3c65c83 rebuilt the same final.def for A and for B, byte for byte.

The full sign-off run of B (full-b2, ``signoff run signoff/rcp_b.toml -j 8
--record``) passed 28 checks, frozen among them (ports, logic, clock tree,
pins, pin order and outline unchanged) and the budget goal (140 of 3,027),
with setup +0.081 ns and hold +0.117 ns at 8.0 ns over both modes and three
corners. It failed power, and IR drop with it, because the workload ran
clk_core at A's 8.333 ns:

::

    FAIL  power   period/clk_core: the workload test=workload runs clk_core
                  at 8.333 ns, and the mode func signs it off at 8 ns
    ERROR ir      the workload's power is not known

B's configuration now passes the bench's own period plusarg to the
workload (test=workload +period_ns=8.0). Power and IR drop alone
(b-power, ``--only power,ir``) then read:

::

    PASS  power   77.59 mW on the run test=workload +period_ns=8.0, mode
                  func, typ (internal 55.18, switching 22.38, leakage
                  0.034; clock 18.91, macros 7.97)
    PASS  ir      VDD 0.087 % (1.04 mV), VSS 0.120 % (1.43 mV) against 3 %

The closing full run of B with that configuration (full-b3, ``signoff run
signoff/rcp_b.toml -j 8 --record``) ended in SIGNOFF PASS: 30 checks passed,
and rebuilt, levels, faults and record (figures written, not compared) were
not applicable. Its 17 figures are in runs/signoff.csv.

::

    PASS  frozen   6 of 6 (ports, logic, clock_tree, pins, pin_order,
                   outline: 0 changes)
    PASS  goals    6 of 6, eco_cells_changed 140 (at most 3027)
    PASS  power    77.59 mW at 8.0 ns;  PASS ir; PASS slack 39 of 39
    figures: setup_slack_ns=0.080978 hold_slack_ns=0.11745 period_ns=8
             power_mw=77.593 wire_length_um=1.1912e+07
    SIGNOFF PASS rcp_b: 30 passed; not applicable: rebuilt, levels, faults,
                 record
