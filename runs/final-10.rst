.. ----------------------------------------------------------------------------
.. final-10.rst : detailed routing, corner repair and the full sign-off runs
.. ----------------------------------------------------------------------------

====================================================================
route-14 to final-10: detailed routing, corner repair and sign-off
=====================================================================

1 Overflow after global routing
===============================

Route-11 left 6 tracks of overflow on horizontal gcell edges beside the
TopMetal1 straps. The straps' via stacks close one or two horizontal tracks on
Metal3 and Metal5 in every row, and the global router already counts them as
blocked, so the reserve on those two layers counted them twice. The runs below
changed the reserves only, from route-11's placement.

==========  =================================  ==========  ========  ========
Run         Reserve on Metal2 to Metal5        Overflow    WNS (ns)  Hold
                                               (tracks)              (ns)
==========  =================================  ==========  ========  ========
route-11    0.10, 0.10, 0.05, 0.05             6           +0.211    +0.219
route-14    0.10, 0, 0.05, 0                   1           +0.167    +0.225
route-15    0.10, 0.10, 0.05, 0                1           +0.254    \-
route-16    0.10, 0, 0, 0                      0           +0.162    +0.223
route-17    0.05, 0, 0.05, 0                   0           +0.325    +0.222
==========  =================================  ==========  ========  ========

Route-17 is kept (commit 0a35e2b). The single track left in route-14 and
route-15 lay on a vertical edge at the south-west corner of bank 15, after the
repair of the global-route stage. Later builds met the same kind of single
track twice, once in the 10 um strip east of the detection list and once again
at bank 15's corner. The list now stands 20 um in from the core's edge, and a
second full global route of the repaired netlist (flow/route_again.tcl)
replaces the net-by-net reroutes of the repair. Every build since routes with
no overflow.

A zero reserve on all four layers was tried on final-5's placement. It routed,
but the corner repair stopped at -0.832 ns on an FFT engine path and was not
kept.

2 First detailed routing and the first full sign-off run
========================================================

Final-2 is route-17 taken through detailed routing, the post-route repair,
fill and the GDS. The router reached 0 violations in its fourth iteration, and
the repair took setup on extracted wires from -0.388 ns to +0.048 ns. The stage
report then read -0.461 ns of hold at the SRAM data inputs. It had extracted
the wires but never handed them to the timer, and now writes and reads the
SPEF (commit b7200d1).

The first full run of the sign-off command on final-2 (full-1) gave the
results below. The run stopped in the kit's extra DRC rules when the disk
filled, after all other checks had reported. Every group that is not listed
passed, apart from stale rows of the pending list.

================  ==================================================================
Check             Result on final-2
================  ==================================================================
structure         6 lockup latches not listed
crossings         3,503 crossings with no entry
slack             func setup -1.662 ns (lockup latch of the ring clock into a
                  receiver register), 94 endpoints at the slow corner; shift hold
                  -0.911 ns (scan_in against the ring clock), 107 endpoints
electrical        slew 3.235 ns at load_slew47079/A (limit 2.507 ns), 624.8 fF at
                  u_ring.u_regfile.cal[7] (limit 600 fF), scan_in[1] to [4]
                  without a port buffer
constrained       scan_in without an input delay in func
drc               front, back and well rules and five of the six tiles of the
                  extra rules found no marker; the sixth did not finish
================  ==================================================================

The first attempt of full-1 stopped in the netlist checks, because a lockup
latch and its output net had the same name (fixed in fdf9276).

3 Timing at sign-off's corners
==============================

On final-2 the worst sign-off path (u_bf.rb_p[5] to
u_cube.u_bank_6.command_address[3]) read -1.027 ns, against +0.061 ns on the
layout's own extraction. The platform gives each via a tenth of the kit's
resistance (2 against 20 ohm), and sign-off's slow corner takes 1.12 times the
extracted capacitance. The layout's extraction reproduced sign-off once both
were set, as the table shows (same database, slow corner, mode func).

=======================================  =============  ============
Parasitics                               Worst path     TNS (ns)
                                         (ns)
=======================================  =============  ============
Layout's extraction, platform vias       +0.061         \-
Kit's vias                               -0.262         -3.30
Kit's vias, capacitance times 1.12       -1.004         -28.07
Sign-off's own SPEF                      -1.027         -25.93
=======================================  =============  ============

The layout now sets the kit's via resistance (flow/wire_rc.tcl), and its
reports scale the capacitance as sign-off does. A scripted stage after detailed
routing (flow/eco.tcl) extracts, scales each corner, runs repair_design and
repairs setup with a 0.05 ns margin and hold with 0.1 ns, routes the changed
nets anew and fills again, in rounds until both corners meet with no pin over
a limit. On final-3 it took setup from -0.594 ns (-32.01 ns TNS) to +0.050 ns
in two rounds, in 64 s.

4 Scan ports and crossings
==========================

The shift-mode hold misses came from two sources. scan_in was timed against
all three clocks, so a chain head on clk_core was held against the ring
clock's earlier arrival. And data that crosses clocks into a D input was held
as if the flop took it, although scan_en selects SCD. Each chain now starts and
ends on clk_core registers, with its receiver and ring registers between the
two halves of its core registers, and the scan ports are timed on clk_core.
Hold from one clock into another clock's D inputs is false in shift. In func,
the lockup paths from the ring clock to the receiver clock are bounded as the
other crossings are. A 3.6 ns func budget on scan_in was tried first, but
sign-off's sdc check refuses a port delay that no port limit gives, so scan_in
is bounded in func by set_max_delay, as the resets are. The project's final
gate then counts the 8 chain heads' SCD pins as unconstrained in func (CI run
ci8), which is listed.

A partial sign-off run on final-4 (part-4) then found u_rst_core.stage1
feeding a lockup latch as well as its second stage. Every chain segment now
ends on a flop that is not a synchronizer's first stage, and a slice whose
ring or receiver flops are all first stages hands them on to the next slice.
On final-6 the chains hold 1,504 to 1,507 flops.

5 Clock tree
============

Each SRAM clock pin is now fed by a chain of buffers from a tap chosen by a
delay model, with the last buffer at the pin, and each chain is timed and
rebuilt from its measured error (commit c0a95f1). Tree drivers whose nets read
slow at placement are sized up or split. On final-6 the clock report reads
as below at the slow corner, with the kit's vias and 1.12 times the
capacitance.

=====================================  ===================  =================
Figure                                 Limit                final-6
=====================================  ===================  =================
clk_core insertion delay               3.0 ns               2.161 to 2.581 ns
clk_core registers from their mean     0.30 ns              0.275 ns
SRAM clock lead over their registers   0.25 to 0.75 ns      0.287 to 0.613 ns
Clock slew at the tree's pins          0.15 ns (own limit)  0.320 ns (miss)
=====================================  ===================  =================

The slew miss is at clkbuf_leaf_41_clk_core/A (0.220 ns at the fast corner).
The report holds 0.15 ns at every corner, while sign-off's clock check holds it
at the typical corner only, where full-1 passed. The miss is listed.

6 Final-6
=========

Final-6 is the layout of commit f0dc96a. Global routing has no overflow, and
the setup slack on global routes is +0.254 ns. The router ends with no
violation, and the corner repair ends after two rounds at +0.056 ns setup and
+0.127 ns hold with no pin over a limit. The final layout gate reads:

::

    PASS final_unconstrained_func: 0 unconstrained endpoints with constraints/rcp_func.sdc
    PASS final_macros: 0 of 19 macros
    PASS final_supply: 0 of 649965 supply pins off VDD or VSS
    PASS final_unrouted: 0 of 147621 signal nets of two or more pins have no wire
    PASS final_router_drc: 0 router DRC violations, report build/rcp/final_drc.rpt
    PASS final_setup_slack_slow: worst setup slack 0.056 ns at the slow corner
    PASS final_hold_slack_slow: worst hold slack 0.305 ns at the slow corner
    PASS final_setup_slack_fast: worst setup slack 2.904 ns at the fast corner
    PASS final_hold_slack_fast: worst hold slack 0.127 ns at the fast corner

The full sign-off run on final-6 (full-6, with the kit's extra DRC rules left
out) failed two checks and passed all others, with worst setup slack
+0.001 ns at the slow corner against the layout's own +0.056 ns:

::

    FAIL  sdc          23 of 24 items passed, 3008 s
            fail input_delay/func: scan_in[0], scan_in[1], scan_in[2] and 5 more:
            no [[timing.port]] gives input_ns (the SDC has [0, 3.6] ns ...)
    FAIL  exceptions   2 of 3 items passed, 3008 s
            fail paths: 2 of 29 exceptions match no path in any mode:
            set_max_delay at constraints/rcp_func.sdc:129, set_false_path at ...:130
    SIGNOFF FAIL rcp (not signed off): 26 passed; failed: sdc, exceptions

Both are fixed in the constraints (section 4). Final-7 is the layout of the
fixed constraints (CI run ci9): +0.050 ns setup, +0.333 ns and +0.127 ns hold,
and the clock report as final-6 with 0.322 ns of slew. Since sign-off read
0.055 ns less setup slack than the layout on final-6, the corner repair now
aims 0.10 ns past setup, which gives final-8 +0.102 ns by the layout's own
report, with hold, routing and the final gate as in final-7.

The full run on final-8 (full-8) passed every check but slack, with +0.032 ns
of setup against the layout's own +0.102 ns, and one shift-mode hold miss at
the fast corner:

::

    FAIL  slack        38 of 39 items passed, 3169 s
            fail hold/shift/fast_1p32V_m40C: -0.025836 ns (at least 0), scan_in[3] to
            u_cube.u_bank_2.read_data[56]$_DFF_P_/SCD; 1 of 25452 endpoints miss

The func bound on scan_in, which the layout's SDC takes over, has no hold, so
no repair had seen this path. The layout's SDC now holds scan_in at 0 ns
against the core clock's mean arrival, as the shift mode does (final-9), and
the corner repair aims 0.15 ns past setup, since sign-off read 0.07 ns less
than the layout (final-10). The table below follows the final layouts.

==========  ========  ========  ========  =======================================
Run         Setup,    Setup,    Hold,     Sign-off run
            layout    sign-off  sign-off
            (ns)      (ns)      (ns)
==========  ========  ========  ========  =======================================
final-6     +0.056    +0.001    +0.127    full-6: FAIL on sdc and exceptions
final-7     +0.050    \-        \-        not run (CI run ci9)
final-8     +0.102    +0.032    -0.026    full-8: FAIL on slack (shift hold)
final-9     +0.077    \-        \-        full-9 stopped for final-10
final-10    +0.149    +0.139    +0.127    full-10: PASS
==========  ========  ========  ========  =======================================

7 Full sign-off run on final-10
===============================

Final-10 is the layout of commit 06ef6d4 (CI run ci12 builds the same
figures). Its full sign-off run, made in a clean clone outside the workspace
(so the lock check reads N/A there), passed every check:

::

    PASS  slack        39 of 39 items passed, 3041 s
    PASS  drc          3 of 3 items passed, 2042 s
            note: the kit's extra rules were not run: decks.extra_rules is false
    PASS  lvs          12 of 12 items passed, 1997 s
    PASS  crossings    9 of 9 items passed, 302 s
    figures: setup_slack_ns=0.13937 hold_slack_ns=0.12658 power_mw=77.091
    SIGNOFF PASS rcp: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The main figures are listed below. runs/signoff.csv holds the figures that
this run recorded, written by the sign-off command's --record.

=====================================  ===================
Figure                                 full-10
=====================================  ===================
Worst setup slack (func, slow)         +0.139 ns
Worst setup slack (shift, slow)        +0.230 ns
Worst hold slack (func, slow)          +0.341 ns
Worst hold slack (both modes, fast)    +0.127 ns
Placed cells, utilization              148,008, 68.2%
Cell area                              2.037 mm2
Wire length, vias                      12.19 m, 1,185,539
Power at the workload                  77.1 mW
Static IR drop                         0.10% (1.23 mV)
Clock latency, skew, slew (typical)    2.283 ns, 0.405 ns, 60 ps
Router violations                      0
=====================================  ===================

Not run or not checked: the kit's extra DRC rules and the density rules, as
noted above, and revision B.
