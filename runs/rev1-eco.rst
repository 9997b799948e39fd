.. ----------------------------------------------------------------------------
.. rev1-eco.rst : revisions A1 and B1, the functional ECO of release 1.1
.. ----------------------------------------------------------------------------

=====================================================
rev1-eco: functional ECO for F1 to F3 on A and B
=====================================================

1 Tests on the frozen RTL
=========================

The design review of the frozen RTL found three interface faults (design
review, section 3). The tests and the model change were written first and
run on the frozen RTL (make rev1-tests-frozen, which applies only
``eco/rev1_tests.patch`` to a copy). Seven of the 12 runs failed there,
among them the three that hold the new cases. The first failure of each is
below.

::

    test=readback    [report] frame 0 beat 0 (header): expected c000020800001000
                     got c000020801812000 (bits 25:13 not compared)
    test=reset_ring  Assertion failed in rcp_tb.dut.u_ring.a_request_stable
    test=reset_core  [reset_rx] rx_ready 1 while the FIFO is in reset

The other four runs (overflow, backpressure, reset_rx, reset_all) fail on
header bits 12:11 as well, since the model now sets them. With the fix
patch on top, all 12 runs pass (make bench-a1: 17 of 17 bench items, 21 s).
Note that in simulation the frozen ring reset clears the whole header at
once, so the interrupted write turns into a read and the register checks see
nothing wrong. F2 is therefore caught only by the assertion, which holds the
address, write flag and data from the request toggle to the core's access.
The partial clear that silicon can show is not modelled.

2 Patch into the routed databases
=================================

The patched copy is synthesized with revision A's script (124,266 cells,
12,042 registers, as before). A plain structural comparison with the old
synthesis differed at 6,856 register pins, because the change moved the
mapping of unrelated logic, so the register pins are compared net by net on
4,096 random patterns of registers, ports and SRAM outputs, with nets that
are almost constant on them compared by structure. Of the 598 register pins
in scope (``eco/rev1_pins.txt``), 47 differ: the data pins of
u_rpt.buffer[0..3][12:11], the reset pins of u_ring.header[0..12], and the
reset pins of the receiver's reset synchronizer and of the 24 receiver-side
registers of the ingest FIFO that it clears. Nine buffered nets whose sinks
all change alike are driven anew, so their buffers stay, and 15 register pins
move to other nets.

Each fault's change in revision A1 is listed below. B1 takes the same 28
cells from synthesis. Two of A1's 45 repair buffers serve neither cone
alone.

=====  ============================================  =================================
Fault  Change in the layout                          Cells
=====  ============================================  =================================
F1     new cone of bits 12:11 for the 4 entries of   26 cells from synthesis and 6
       the report buffer, from the sequencer's       buffers; the old cones' gates
       sampled readback                              are removed
F2     the 13 header reset pins moved to existing    metal-only: no cell added
       tie cells with room (fan-out under 8)
F3     an AND of rst_rx_n and rst_core_n into the    2 cells from synthesis (and2,
       receiver's reset synchronizer, and its test   mux2) and 37 buffers on the long
       bypass mux anew; the old mux is removed       wire from rst_core_n's buffer
=====  ============================================  =================================

58 gates left without a load are removed (the old cones of F1 and the old
bypass mux of F3). The new cells are placed at the middle of the pins that
they share nets with, repaired for slew, load and setup, legalised with every
other cell locked, and their nets routed anew.

3 Repair on extracted wires
===========================

The first A1 layout met setup by +0.103 ns on placement estimates but missed
by 0.588 ns on sign-off's extraction (make timing-a1), at the F1 cone from
u_seq.report_phase into u_rpt.buffer[2][11]. The path ran through an old
nand4_1 (u_rpt._2687_) that now drove a new 0.05 pF wire at 0.90 ns of slew.
The layout script therefore extracts the routed patch with sign-off's rules
and corner scales, and repairs and routes again until setup and slew are met,
up to five times. A1 met both after two repairs and B1 after two (the
session's own extraction: A1 +0.080 ns, B1 +0.009 ns, no slew miss).

A second fault was found by A1's final gate: the F3 AND gate was first joined
to rst_core_n's port net, which put a load 1,187 um from the pin
(final_port_cells). The script now joins a port's own net only where no
buffered copy of it serves.

4 Results
=========

The budgets against each start are below (make eco-check-a1 and
eco-check-b1), fill apart.

=======================  ===========  ===========  ======================
Figure                   A1 (on A)    B1 (on B)    B1 against A
=======================  ===========  ===========  ======================
Instances of the start   151,386      151,386      151,386
Added                    73           72           72
Moved                    4            14           154
Resized                  13           69           678
Removed                  58           58           58
Added plus moved         77           86           226
Allowed                  151 (0.1%)   151 (0.1%)   3,027 (2%)
Flops added              0            0            0
=======================  ===========  ===========  ======================

Slack before and after is below in ns, from sign-off's runs of A and B
(full-17b, full-b3) and of A1 and B1 (a1-rec, b1-rec), worst of each mode and
corner.

=====================  ==========  ==========  ==========  ==========
Figure                 A           A1          B           B1
=====================  ==========  ==========  ==========  ==========
Setup, slow, func      +0.158      +0.129      +0.081      +0.065
Setup, slow, shift     +0.998      +0.641      +0.986      +0.630
Hold, slow, func       +0.353      +0.353      +0.351      +0.351
Hold, fast, func       +0.117      +0.117      +0.117      +0.117
Hold, fast, shift      +0.117      +0.117      +0.117      +0.117
=====================  ==========  ==========  ==========  ==========

Both final netlists are equivalent to the patched RTL (make equivalence-a1
and equivalence-b1, with scan_en and test_mode at 0).

5 Clock slew at the tracker's gated root
========================================

The clock report's one miss in A and B is the slew at the inputs of the
tracker's gated tree, 0.164 ns against 0.15 ns at the slow corner. The root
buffer (clkbuf_0__3178_, buf_16 behind the single-size clock gate
u_cg_trk.u_cg) drives two inverters 369 um and 197 um to the west and three
205 um to the east, 0.26 pF in all, 0.12 pF of it wire. Its own output slew
is already 0.127 ns, so the wire may add only 0.023 ns.

The trials below keep every tree cell and connection and change only the
root net's rule or the place of the gate and its root buffer (make
clock-trials, on A's final layout, each extracted with sign-off's rules; the
slews are the worst load pin of each side).

=================  ===============================  ========  ========  ========  ========
Trial              Change                           Driver    West      East      Fast
=================  ===============================  ========  ========  ========  ========
``none``           A's layout as it is              0.127     0.168     0.147     0.116
``keep_0``         net routed again, same rule      0.129     0.165     0.182     0.133
``2x2_-60``        gate and root 60 um west         0.126     0.168     0.171     0.120
``2x2_-90``        gate and root 90 um west         0.127     0.170     0.174     0.123
``4x2_0``          4 times the width                0.149     0.261     0.206     0.193
``4x2_-90``        4 times the width, 90 um west    0.152     0.251     0.255     0.192
``default_0``      default width and spacing        0.139     0.163     0.166     0.104
``default_-60``    default rule, 60 um west         0.138     0.160     0.192     0.136
``1x3_0``          default width, 3 times spacing   0.126     0.156     0.177     0.129
``1x3_-60``        the same, 60 um west             0.124     0.166     0.168     0.118
=================  ===============================  ========  ========  ========  ========

No trial meets 0.15 ns at the slow corner. Moving the gate and root toward
the middle of the loads shortens the west side but lengthens the east side
by as much. A wider rule adds more capacitance than it saves in resistance,
and the wide wire could not find straight tracks between the cells' pins.
Any new route of the net also loses the straight Metal5 track of the
original one (trial keep_0, east side 0.147 to 0.182 ns). The load can only
be met by splitting it over a second root buffer, which adds a tree cell and
is left out, since A1 and B1 keep A's and B's clock tree. The miss stays
listed (clock_slew in ``signoff/pending``), and A1 and B1 keep A's and B's
root as it is.

The clock report before and after the ECO is below (make clock-report on
final-17 and on A1's and B1's final layouts). The ECO touches no tree cell.

=======================================  ============  ============  ============
Figure (limit)                           A, final-17   A1            B1
=======================================  ============  ============  ============
clk_core insertion, slow (3.0 ns)        2.337-2.647   2.337-2.647   2.336-2.646
clk_core registers from mean (0.30 ns)   0.159         0.160         0.161
clk_rx registers from mean (0.30 ns)     \-            0.147         0.147
clk_ring registers from mean (0.30 ns)   \-            0.038         0.034
SRAM clock lead, slow (0.25-0.75 ns)     met           0.382-0.723   0.382-0.723
clock slew, slow (0.15 ns)               0.164         0.164         0.164
clock slew, fast (0.15 ns)               0.105         0.105         0.105
=======================================  ============  ============  ============

The fast corner of A1 and B1 was run on its own, since the target stops at
the slow corner's slew miss.

6 Sign-off
==========

The first full run of A1 (a1-rec, with --record) passed 29 checks and failed
one: sign-off's own equivalence of the final netlist with the new synthesis
left 7 of 12,042 registers undecided, product bits 14 to 20 of
u_bf.g_twiddle[3].u_twiddle.product_im, after 998 s. The new synthesis maps
that multiplier differently from revision A's, which the layout keeps, and
the check could not relate the two in its time. Sign-off's comparison with the
RTL itself passed (rtl, with 1,628 points on random runs), and so did the
project's equivalence check of the final netlist with the patched RTL.

The netlist that sign-off compares with is therefore revision A's synthesized
netlist with the same cones copied in from the new synthesis
(build/rev1/patched_synth.v: 30 cells added, 2 of them tie cells, 24 gates
swept), written by ``eco/rev1_netlist.tcl``. make equivalence-rev1 proves it
equal to the patched RTL. Sign-off's equiv then proved A1's final netlist equal to it (run a1-equiv, 6 of 6 items in 59 s).

A1's closing run with --release (a1-rel, at commit a306fc2) ends in SIGNOFF
PASS: 31 checks passed, with the 19 recorded figures compared (record).

a1-rec's other figures, which it recorded: setup +0.129 ns and hold +0.117 ns
over both modes and three corners, 77 instances added or moved against 151,
no frozen item changed (ports, pins, pin order, outline, clock tree), 0
router and 0 DRC markers, LVS clean, 75.60 mW at the workload, and static IR
drop 0.114% on VDD and 0.137% on VSS (1.65 mV) fed at the assumed TopMetal2
crossings. Coverage is 97.6% of lines and 94.6% of branches, and the mutants
caught are 29 of 30 and 19 of 20.

B1's first full run (b1-rec, with --record) was started before that change and compared with the new synthesis, so its equiv failed in the same way. It passed the other 29 checks and recorded its figures: setup +0.065 ns at 8.0 ns and hold +0.117 ns over both modes and three corners, 86 instances added or moved against 151, no frozen item changed, 0 router and 0 DRC markers, LVS clean, 77.60 mW at the workload at 8.0 ns, and static IR drop 0.119% on VDD and 0.143% on VSS (1.71 mV) at the assumed crossings. Coverage and mutants are as for A1. B1's closing run with --release (b1-rel,
at commit a3ef348, with the patched synthesis as reference) ends in SIGNOFF
PASS: 31 checks passed, with the 19 recorded figures compared.

7 Unchecked and weak points
===========================

- The equivalence checks hold scan_en and test_mode at 0. F3's change to the
  test bypass of the receiver's reset synchronizer is covered only by the
  scan shift simulation of the final netlists, which keeps the resets high.
- The repair of A1 and B1 reports that neighbours could move rst_core_n by
  0.78 of the supply on two nets of the new reset path; sign-off has no
  crosstalk check, and this stays as it is (``tools/README.rst``).
- F2 is caught in simulation only by the assertion (section 1).
- The check that the new cases fail on the frozen RTL (``eco/rev1_expect_fail.py``)
  was seen to fail on a run that passes (test=workload).

