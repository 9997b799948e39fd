.. ----------------------------------------------------------------------------
.. integration.rst : notes for integrating rcp into the chip
.. ----------------------------------------------------------------------------

==================================================
Range-Doppler-angle cube processor: integration
==================================================

1 Block
=======

rcp is one flat hard block in IHP SG13G2 with 19 SRAMs, placed in the slot
between the receiver's digital front end (south) and the host subsystem
(north). Its outline is a 5:1 rectangle of 5,916.00 x 1,183.20 um (run
synth-1). Revision A runs clk_core at 8.333 ns (120 MHz) and is frozen at run
final-17 (the specification, section 12). Revision B runs it at 8.0 ns
(125 MHz) and is made from that layout by timing ECO rounds (section 9).
Release 1.1 made revisions A1 and B1 from A and B by a late functional ECO
(section 11), and release 1.2 made A2 and B2 from those by a clock-tree and
noise ECO (section 12). Release 1.3 hands off A2 and B2; its revisions A3
and B3, A2 and B2 with a power-recovery ECO, miss their power goal and are
not handed off (section 13).

The pins, straps and timing figures below are read from the final layout of
run final-17 and from the hand-off views built from it (section 10). The
supply is 1.2 V nominal, and the corners are slow (1.08 V, 125 C), typical
(1.2 V, 25 C) and fast (1.32 V, -40 C).

2 Pins and corridors
====================

2.1 Corridors
-------------

Signal pins lie on the north and south edges only, each group in the gap
between two SRAM banks of its strip. The east and west edges have no signal
pins. The corridors and the clk_core gap of final-17 are listed below, with x
measured from the block's west edge. The middle of the edge is at
x = 2,958.00 um.

===============  =====  ======================  ======================  =====
Gap              Edge   Between banks, x (um)   Pin centres, x (um)     Pins
===============  =====  ======================  ======================  =====
north corridor   north  2,403.94 to 2,503.62    2,409.12 to 2,498.40    90
                        (u_bank_2, u_bank_3)
south corridor   south  3,412.90 to 3,512.58    3,418.08 to 3,507.36    70
                        (u_bank_11, u_bank_12)
clk_core         north  3,288.10 to 3,308.10    3,298.08                1
                        (u_bank_3, u_bank_4)
===============  =====  ======================  ======================  =====

In final-17 the north corridor's centre is 504.2 um west of the middle and the
south corridor's is 504.7 um east of it. Pins sit on a 0.96 um step, with one
Metal2 and one Metal4 pin on most steps. Each signal pin is 0.20 um wide and
reaches 0.72 um into the block (clk_core 1.00 um). The bits of a bus are not
in index order along the edge, so the chip takes each bit's position from the
abstract (rcp.lef).

2.2 Pin list
------------

The pins of final-17 are listed below by interface. A bus is given by the x
range of its bit centres.

=================  ==============  =====  =====  =================  ====================
Interface          Port            Dir    Edge   Layer              x (um)
=================  ==============  =====  =====  =================  ====================
clocks and resets  clk_core        in     north  Metal4             3,298.08
\                  clk_ring        in     north  Metal4             2,451.36
\                  rst_core_n      in     north  Metal2             2,409.12
\                  rst_ring_n      in     north  Metal4             2,409.12
\                  clk_rx          in     south  Metal2             3,449.76
\                  rst_rx_n        in     south  Metal2             3,418.08
receiver           rx_data[63:0]   in     south  Metal2 (32 bits),  3,476.64 to 3,507.36
                                                 Metal4 (32 bits)
\                  rx_valid        in     south  Metal2             3,483.36
\                  rx_sop          in     south  Metal4             3,476.64
\                  rx_sof          in     south  Metal2             3,475.68
\                  rx_ready        out    south  Metal4             3,475.68
report             rpt_data[63:0]  out    north  Metal2 (32 bits),  2,466.72 to 2,497.44
                                                 Metal4 (32 bits)
\                  rpt_valid       out    north  Metal4             2,465.76
\                  rpt_ready       in     north  Metal2             2,466.72
\                  irq_frame       out    north  Metal4             2,498.40
register ring      ring_in         in     north  Metal2             2,498.40
\                  ring_out        out    north  Metal4             2,497.44
scan and test      scan_in[7:0]    in     north  Metal2 (4 bits),   2,410.08 to 2,413.92
                                                 Metal4 (4 bits)
\                  scan_out[7:0]   out    north  Metal2 (4 bits),   2,461.92 to 2,465.76
                                                 Metal4 (4 bits)
\                  scan_en         in     north  Metal2             2,451.36
\                  test_mode       in     north  Metal2             2,410.08
supply             VDD, VSS        inout  \-     TopMetal1          straps, section 3
=================  ==============  =====  =====  =================  ====================

The block routes its signals on Metal1 to Metal5, and the abstract has
obstructions on all five. TopMetal1 holds only the supply straps, and nothing
is drawn on TopMetal2, which is left to the chip.

3 Supply
========

3.1 Straps
----------

VDD and VSS enter the block through vertical TopMetal1 straps over its whole
height, which are the block's supply pins. The straps of final-17 are listed
below.

=====  ======  =========  =========  ==================================  ===============
Net    Straps  Width      Pitch      Centres, x (um)                     y (um)
=====  ======  =========  =========  ==================================  ===============
VSS    78      2.20 um    75.60 um   23.68 + 75.60 k, to 5,844.88        0 to 1,183.20
VDD    78      2.20 um    75.60 um   61.48 + 75.60 k, to 5,882.68        0 to 1,183.20
=====  ======  =========  =========  ==================================  ===============

Each VDD strap lies 37.80 um east of a VSS strap, with a gap of 35.60 um
between them. Inside the block the straps feed the Metal1 rails of the cell
rows, and Metal5 stripes on a 15 um pitch over each SRAM. The chip joins the
straps from above with TopMetal2 and TopVia2.

3.2 Short pieces at the east edge
---------------------------------

The abstract also holds one short TopMetal1 piece of each net near the east
edge, listed below (final-17). Each piece joins the rails of a strip of cell
rows between the detection list's SRAM and the east edge (x 5,898.72 to
5,905.92 um, 36 standard cells besides fill) to the long Metal1 rail at the
strip's top edge (from x = 1,329.12 um), which the straps feed. The pieces are therefore
supplied inside the block, and the chip joins only the full-height straps. A
TopVia2 could not land on them anyway, since a 0.90 um cut with 0.50 um of
enclosure on each side (the kit's rules TV2.a and TV2.c) needs 1.90 um of
TopMetal1.

=====  ======================  =================  =========
Net    x (um)                  y (um)             Width
=====  ======================  =================  =========
VDD    5,899.00 to 5,900.64    691.52 to 797.80   1.64 um
VSS    5,903.56 to 5,905.20    691.52 to 798.21   1.64 um
=====  ======================  =================  =========

Note that the block's IR-drop analysis holds every pin shape at the supply,
these pieces included, so the drop along the strip's top rail to the nearest
strap of its net (17 um of Metal1 for VDD, 60 um for VSS) is not in the
figures of section 3.3.

3.3 IR drop and power
---------------------

The specification's limit on static IR drop is 3% of the supply per rail
(36 mV at 1.2 V), from the chip's supply to every cell of the block. The
block's own grid and the chip's grid drop in series, so the limit is shared
between them. The block's sign-off measures its own share from the straps to
the cells, and the chip keeps what remains between its supply and the
straps.

The static drop of each rail and the power at the workload are listed below.
They are taken from run full-17, the full sign-off run of final-17, at the
typical corner, with the block fed over all 235 TopMetal1 pin shapes of each
rail (its own share only), and the workload is the bench's test=workload in
mode func.

==========================  ================  ==============================
Figure                      Limit             Measured (run full-17)
==========================  ================  ==============================
static IR drop, VDD         3% (36 mV)        0.084% (1.01 mV)
static IR drop, VSS         3% (36 mV)        0.115% (1.38 mV)
left for the chip, each     3% less the       2.88% (34.6 mV), VSS the
rail                        block's drop      tighter rail
power at the workload       \-                75.59 mW (internal 53.69,
                                              switching 21.87, leakage 0.03;
                                              clock 18.24, SRAMs 7.99)
==========================  ================  ==============================

The worst drop of both rails is at the SRAM clock buffers by bank 12's slice
(x 757 um, y 711 to 715 um). The drop inside the chip's TopMetal2 grid down
to the block's straps is the chip's to measure.

4 Clocks
========

4.1 Clocks and periods
----------------------

The three clocks are asynchronous to each other and need no phase relation.
They are listed below with the specification's limits of revision A.

==========  =====================  ==========  ==============  ==========
Clock       Source                 Period      Setup           Hold
                                               uncertainty     uncertainty
==========  =====================  ==========  ==============  ==========
clk_core    host subsystem, north  8.333 ns    0.25 ns         0.05 ns
clk_rx      receiver, south        16.026 ns   0.481 ns        0.05 ns
clk_ring    host subsystem, north  50.0 ns     1.5 ns          0.05 ns
==========  =====================  ==========  ==============  ==========

The setup uncertainty is 3% of each period. Every crossing between the clocks
is bounded inside the block by 8.0 ns of maximum delay, with no hold check.
In shift mode all three clocks run at 40.0 ns (section 8).

4.2 Insertion delay
-------------------

The chip balances its clock trees against the block's insertion delays,
clk_core and clk_ring with the host subsystem's tree and clk_rx with the
receiver's. The port budgets (section 5) count from each clock's mean arrival
at the block's registers, so the chip's interface registers should see their
clock at that mean. The project's clock report gives the arrival at every
register clock pin on extracted wires, listed below in ns (final-17). It
counts from the input of the sg13g2_buf_4 that the constraints put at each
clock port, with the 5% late derate.

==========  =========  ==============  =====  ==============  =====
Clock       Registers  Slow                   Fast
\                      Range           Mean   Range           Mean
==========  =========  ==============  =====  ==============  =====
clk_core    11,427     2.337 to 2.647  2.496  0.980 to 1.160  1.055
clk_rx      557        1.446 to 1.624  1.593  0.619 to 0.691  0.684
clk_ring    69         1.039 to 1.098  1.060  0.435 to 0.454  0.447
==========  =========  ==============  =====  ==============  =====

The specification limits clk_core's insertion delay to 3.0 ns at the slow
corner. The clock report has no typical corner.

The timing models give each clock's least and greatest insertion as
min_clock_tree_path and max_clock_tree_path tables over the input
transition. Their values for a rising edge with no transition at the pin are
listed below in ns (final-17). They are nominal, without the block's
derates, and they start at an ideal edge at the pin, so they read lower than
the clock report. The least figure of clk_core is at the SRAM clock pins,
which the tree clocks about 0.5 ns ahead of their slice registers (the
specification, section 9).

==========  ===============  ===============  ===============
Clock       Slow             Typical          Fast
==========  ===============  ===============  ===============
clk_core    1.307 to 2.249   0.807 to 1.392   0.538 to 0.909
clk_rx      1.255 to 1.421   0.760 to 0.867   0.500 to 0.566
clk_ring    0.902 to 0.952   0.547 to 0.570   0.356 to 0.366
==========  ===============  ===============  ===============

5 Port timing
=============

5.1 Budgets by mode
-------------------

The port budgets of func, in both revisions, are listed below in ns. An input
delay is the time that the chip's logic may take from the clock's mean
arrival at the block's registers to the pin, and an output delay is the time
that the chip needs after the pin. Every input is taken as driven by
sg13g2_buf_4, and every output loads 20 fF.

====================================  ==========  ============  ============
Ports                                 Clock       Input delay   Output delay
                                                  (max / min)   (max / min)
====================================  ==========  ============  ============
rx_data, rx_valid, rx_sop, rx_sof     clk_rx      7.2 / 0.0     \-
rx_ready                              clk_rx      \-            7.2 / 0.0
rpt_ready                             clk_core    3.6 / 0.0     \-
rpt_data, rpt_valid, irq_frame        clk_core    \-            3.6 / 0.0
ring_in, ring_out                     clk_ring    25.0 / 0.0    25.0 / 0.0
====================================  ==========  ============  ============

In func, scan_en and test_mode must be held at 0, and scan_out is held low.
The resets and scan_in have no clock and no budget. Inside the block each is
bounded by 8.0 ns of maximum delay from its pin, with no hold check.

In shift mode every signal port has 10.0 ns of input or output delay (0.0 ns
minimum) against its own clock. The scan ports (scan_in, scan_en, test_mode
and scan_out) are timed against clk_core, and the resets keep their 8.0 ns
bound.

5.2 Port arcs
-------------

The timing models hold the arcs of the signal ports in func at the three
corners. The worst setup and hold of each input are listed below in ns, over
its bits and both edges, with no transition at the pins (final-17). These
checks already hold the block's 5% derates.

==============  ==========  ========================  ========================
Input           Clock       Setup                     Hold
\                           slow / typ / fast         slow / typ / fast
==============  ==========  ========================  ========================
rx_data[63:0]   clk_rx      1.725 / 1.016 / 0.609     0.896 / 0.547 / 0.352
rx_valid        clk_rx      1.838 / 1.098 / 0.690     0.712 / 0.423 / 0.278
rx_sop          clk_rx      -0.145 / -0.104 / -0.083  0.834 / 0.507 / 0.339
rx_sof          clk_rx      -0.111 / -0.087 / -0.073  0.781 / 0.477 / 0.319
rpt_ready       clk_core    0.845 / 0.530 / 0.324     1.518 / 0.926 / 0.597
ring_in         clk_ring    1.285 / 0.759 / 0.443     -0.247 / -0.126 / -0.062
==============  ==========  ========================  ========================

The clock-to-output delays of the outputs are listed below in ns, from the
least to the greatest over bits and edges, at 20 fF of load and with no
transition at the clock pin (final-17). They are nominal, as the clock
insertion is.

==============  ==========  ==============  ==============  ==============
Output          Clock       Slow            Typical         Fast
==============  ==========  ==============  ==============  ==============
rx_ready        clk_rx      2.272 to 2.328  1.380 to 1.417  0.897 to 0.918
rpt_data[63:0]  clk_core    3.308 to 3.836  1.992 to 2.290  1.274 to 1.437
rpt_valid       clk_core    3.551 to 3.683  2.120 to 2.212  1.351 to 1.394
irq_frame       clk_core    3.486 to 3.597  2.089 to 2.168  1.334 to 1.373
ring_out        clk_ring    2.170 to 2.257  1.298 to 1.354  0.829 to 0.857
==============  ==========  ==============  ==============  ==============

The chip's timing must derate the block's clock-to-output and clock insertion
delays by 0.95 early and 1.05 late, as the block's constraints do, and must
not derate its setup and hold checks again.

6 Resets
========

Each clock domain has its own active-low reset. A reset is asserted
asynchronously and released through a two-flop synchronizer of its own
clock. A reset also clears parts of other domains through synchronizers of
their clocks, so the clocks must run while a reset is low. Outside reset
every clock must run continuously. The minimum lengths below cover three
cycles of the slowest clock that each reset clears, rounded up, and are the
same in both revisions.

==============  =======  ===========================================  ==============
Reset           Minimum  Clears                                       Slowest clock
==============  =======  ===========================================  ==============
rst_core_n      150 ns   core logic, registers and tracks, both       clk_ring
                         halves of the ingest FIFO and of the ring
                         handshake
rst_rx_n        50 ns    both halves of the ingest FIFO               clk_rx
rst_ring_n      150 ns   the ring node and both halves of the ring    clk_ring
                         handshake
==============  =======  ===========================================  ==============

At power-up the resets are applied as follows:

1. Start clk_core, clk_rx and clk_ring, with scan_en and test_mode at 0.
2. Assert the three resets and hold each low for at least its minimum.
3. Release them. The interface document sets no order between the releases.
4. Wait at least 3 clk_ring cycles after rst_ring_n rises before the first
   ring packet. The receiver's beats are taken once rx_ready rises.

rx_ready stays low until both halves of the ingest FIFO are out of reset, and
the ring node answers with status 2'b10 until the core is out of reset. The
receiver may keep sending during rst_rx_n or rst_core_n. The effects of each
reset alone are given in the interface document, section 6.

7 Host operation
================

The host configures CFAR, GATE, FILTER and CAL0 to CAL3 through the ring
between frames, and sets CTRL.READBACK before the first beat of the frame that
is to be read back. rcp is node 4'h3 on the ring. After each frame the host
receives one header beat and one beat for each live track on rpt_data, and
irq_frame pulses for one clk_core cycle after the last of them. A readback
follows irq_frame. The host must keep rpt_ready high for the throughput of
the specification, section 6, to hold. A long stall of rpt_ready delays the
next frame's Doppler pass, and the receiver is held off once the ingest FIFO
is full.

8 Scan
======

Shift mode has test_mode and scan_en at 1, and all three clocks at 25 MHz
(40.0 ns) in phase. The resets bypass their synchronizers in test mode, so
they must be held high while the chains shift. The scan flops form 8 chains
from scan_in[i] to scan_out[i]. Each chain starts and ends on clk_core
registers, so the scan ports are timed on clk_core alone (section 5.1). The
chains of final-17 are listed below.

================================  ============================
Figure                            final-17
================================  ============================
chains                            8
flops in a chain                  1,505 to 1,506
lockup latches (sg13g2_dllrq_1)   10 in all
shift cycles for one load         1,506 (60.24 us at 25 MHz)
================================  ============================

The SRAMs are not on the chains and keep their BIST ports tied off. The clock
gates are forced on by scan_en, and scan_out is low while test_mode is 0.
Capture (scan_en at 0 with test_mode at 1) has no constraints of its own,
because the specification's modes are func and shift only.

9 Revision B
============

Revision B is made by timing ECO rounds on revision A's frozen layout of run
final-17 (the specification, section 12). The RTL, floorplan, macro
placement, pins, power grid and clock tree structure stay as in revision A,
so sections 2, 3 and 8 hold for both revisions. An ECO round may resize cells
and add or move at most 2% of the instances (standard cells, antenna diodes
and SRAMs, without fill), with no new flops.

For the chip, revision B differs from revision A as listed below.

========================================  ============  ============
Item                                      Revision A    Revision B
========================================  ============  ============
clk_core period                           8.333 ns      8.0 ns
clk_core setup uncertainty                0.25 ns       0.24 ns
netlist, parasitics, timing models, GDS   final-17      ECO rounds
power at the workload, typical corner     75.59 mW      77.59 mW
static IR drop, VDD / VSS                 0.084% /      0.087% /
                                          0.115%        0.120%
========================================  ============  ============

Power and IR drop are from sign-off runs full-17 (revision A) and b-power
(revision B, the workload at 8.0 ns), each fed over all TopMetal1 pin shapes
of each rail.

The other clocks, the port budgets, the crossing bounds, the reset minimums
and shift mode are the same. Resized cells can change the insertion delays
and port arcs, so revision B's figures come from its own views and from the
records of its ECO runs (eco-N). This document holds none of them.

10 Hand-off views
=================

Each revision is delivered as the files below, written from its final
layout by ``make views-REV`` (``views-a`` for revision A, ``views-b2`` for
B2 and so on). ``make views`` writes those of A2 and B2, the revisions that
release 1.3 hands off.

=====================  ======================================================
File                   Contents
=====================  ======================================================
rcp.gds                layout, pins on their drawing datatype
rcp.lef                abstract: signal pins on Metal2 and Metal4, supply pins
                       on TopMetal1, obstructions on Metal1 to Metal5
rcp.v                  final netlist
rcp_CORNER.spef        parasitics at slow, typ and fast (capacitance 1.12,
                       1.0 and 0.88 times the nominal extraction)
rcp_CORNER.lib         timing model in func at slow, typ and fast
rcp_func.sdc           func constraints, with the revision's clk_core period
                       and the reference pins of the port budgets
rcp_shift.sdc          shift constraints, with the reference pins of the port
                       budgets
=====================  ======================================================

The port budgets count from each clock's mean arrival at its registers. Each
SDC view names, for each clock, the clock pin of the register nearest that
mean at the slow, typical and fast corners of the revision's layout, as a
reference pin of its input and output delays, so that the views load in any
STA session with the netlist and the kit's libraries alone. The clocks are
to be propagated (set_propagated_clock), as at sign-off, so that each delay
counts from its reference pin's clock arrival.

Each model is written from the func constraints without the input drivers,
so an input's arcs start at an ideal edge at the pin. ``make check-views``
loads each SDC view of A2 and B2 in a plain STA session with the view's
netlist and the kit's slow libraries, and fails where a view sources a file,
stops at an error or holds a query that matches nothing. It then holds each
model to the layout's own port paths at its corner. On the views of A2, B2,
A3 and B3 (run views-27), every SDC view loads and every model passes at all
three corners, with 560 arcs in each within 0.010 ns.

The GDS holds the block's cells, filler cells and wires, but no metal or
active fill. The kit's density rules were not checked on it; fill and the
density check are left to the chip's top level. The kit's DRC rules, the
extra ones included, found no marker on final-17's GDS (runs full-17b and
drc-extra-17j, record final-17, section 3).

11 Revisions A1 and B1
======================

Revisions A1 and B1 are revisions A and B with a functional ECO on their
routed layouts that fixes three interface faults (design review, section 3;
the specification, section 13). The pins, outline, power grid, SRAMs and
clock tree are those of A and B, so sections 2, 3, 4 and 8 hold for them,
and A1 and B1 keep A's and B's clk_core periods. At most 0.1% of the
instances are added or moved, with no new flop (record rev1-eco). For the
chip and its host software, A1 and B1 differ from A and B as listed below.

==================================  ===================================  ===================================
Item                                Revisions A and B                    Revisions A1 and B1
==================================  ===================================  ===================================
Header bits 12:11                   zero                                 CTRL.READBACK as sampled for the
                                                                         frame
Host reading a readback             must not change CTRL.READBACK        reads the mode from each header
                                    while frames arrive back to back
rst_ring_n during a register write  a wrong register could take the      the write takes effect in full or
                                    data                                 not at all
rx_ready when rst_core_n falls      high for up to 3 clk_rx edges,       low from the assertion
                                    whose beats are dropped
rst_core_n to the receiver          through a synchronizer of clk_rx     also asynchronously, on the
                                                                         receiver's reset synchronizer
Netlist, parasitics, models, GDS    final-17 and revision B's rounds     the ECO of A and of B
==================================  ===================================  ===================================

The receiver may keep sending during rst_core_n as before; no beat is taken
while it is low. The interface document, section 8, states the same for the
host.

11.1 IR drop at the chip's straps
---------------------------------

Sign-off of A1 and B1 feeds the block's static IR drop where the chip's
TopMetal2 straps would cross the block's TopMetal1 straps, not over every
TopMetal1 pin shape as for A and B. The chip is assumed to run horizontal
TopMetal2 straps of each net on a 200 um pitch, VDD and VSS alternating,
with the first VDD strap 50 um and the first VSS strap 150 um above the
block's bottom edge, so that each of the 78 full-height straps of each net is
fed at 6 points (``signoff/rcp_sources.toml``, written by
``eco/power_sources.py``). A chip grid with a wider pitch gives a larger
drop inside the block. The figures are below.

==========================  ================  ===================================
Figure                      Limit             Measured
==========================  ================  ===================================
static IR drop, A1          3% (36 mV)        0.137% VSS, 0.114% VDD (a1-rec)
static IR drop, B1          3% (36 mV)        0.143% VSS, 0.119% VDD (b1-rec)
power at the workload, A1   \-                75.60 mW (a1-rec)
power at the workload, B1   \-                77.60 mW (b1-rec)
==========================  ================  ===================================

11.2 Views
----------

``make views`` writes A1's and B1's views into ``build/views/a1`` and
``build/views/b1``, with the same files as section 10. ``make views-a`` and
``make views-b`` still write A's and B's.


12 Revisions A2 and B2
======================

Revisions A2 and B2 are revisions A1 and B1 with a clock-tree and noise ECO
on their routed layouts (the specification, section 14; record rev2-eco).
The RTL, the pins, the outline, the power grid and the SRAMs are those of A1
and B1, and so is the behaviour at the pins that the chip and its host
software see: section 11 holds for A2 and B2 as it stands. Inside the
block, the tracker's gated clock tree has a second root buffer, and some
buffers of the reset trees are larger, a few with wider spacing. At most
0.1% of the instances are added or moved, with no new flop.

The timing views move a little. Against A1's views (make views-a1 and
views-a2 at commit a10ed5d, compared arc by arc), A2's slow-corner model differs by at most
0.010 ns in clock-to-output (rpt_data[34]), 0.007 ns in setup and hold at the
inputs (rpt_ready), 0.024 ns in clk_core's clock tree path and 0.049 ns in
clk_rx's minimum period; at the fast corner by at most 0.003, 0.002, 0.021
and 0.010 ns. B2's slow-corner model differs from B1's by at most 0.004 ns
in clock-to-output, 0.0004 ns in setup and hold at the inputs and 0.026 ns
in clk_core's clock tree path (0.001, 0.0001 and 0.021 ns at the fast
corner). A chip that was timed with A1's or B1's views has to be timed again
with A2's or B2's.

The clock-tree figures of A1 and B1 (before) and of A2 and B2 (after) are
below, from make clock-report on each final layout at commit a10ed5d (func;
shift gives the same figures).

=======================================  ============  ============  ============  ============
Figure (limit)                           A1            A2            B1            B2
=======================================  ============  ============  ============  ============
clk_core insertion, slow (3.0 ns)        2.337-2.647   2.337-2.700   2.336-2.646   2.336-2.709
clk_core insertion, fast                 0.980-1.160   0.980-1.193   0.979-1.160   0.979-1.201
clk_core registers from mean, slow       0.160         0.197         0.161         0.205
(0.30 ns)
clk_rx registers from mean, slow         0.147         0.147         0.147         0.147
clk_ring registers from mean, slow       0.038         0.038         0.034         0.034
SRAM clock lead, slow (0.25-0.75 ns)     0.382-0.723   0.382-0.723   0.382-0.723   0.382-0.722
clock slew, slow (0.15 ns)               0.164         0.143         0.164         0.143
clock slew, fast (0.15 ns)               0.105         0.099         0.105         0.109
=======================================  ============  ============  ============  ============

The tracker's registers behind the east side of its gated tree are clocked
up to 0.05 ns later than in A1 and B1. Timing stays met: the worst setup
slack rises to +0.142 ns in A2 and +0.074 ns in B2, and the worst hold at the
fast corner, on scan paths into those registers, falls to +0.069 ns in A2 and
+0.043 ns in B2 (sign-off runs a2-rec and b2-rec; record rev2-eco, section
4).

``make views`` writes A2's and B2's views, the hand-off of releases 1.2
and 1.3, into ``build/views/a2`` and ``build/views/b2``, with the same files
as section 10. ``make views-a1`` and
``make views-b1`` still write A1's and B1's.

13 Revisions A3 and B3
======================

Revisions A3 and B3 are revisions A2 and B2 with a power-recovery ECO on
their routed layouts (the specification, section 15; record rev3-eco). The
ECO gives clock-tree buffers and inverters smaller sizes in their places and
changes nothing else: the RTL, the pins, the outline, the power grid, the
SRAMs and every cell's place are those of A2 and B2, and so is the behaviour
at the pins. Section 11 holds for A3 and B3 as it stands.

Release 1.3 does not hand off A3 and B3: both miss the power goal of their
sign-off configurations (73.885 mW against 71.8 mW and 75.933 mW against
73.7 mW, the specification, section 15), so their sign-off runs end open
(a3-rec, b3-rec), and the release goes on with A2 and B2, the lowest-power
revisions that sign off (section 12). A3 and B3 are described here so that
a chip can plan for them: they meet every other check, and their pins and
behaviour are A2's and B2's.

13.1 Power and IR drop
----------------------

The workload's power at the typical corner is below by group, in mW, from
sign-off's power runs of each final layout (a2-power, a3-try3, b2-rec,
b3-try3, which read the layouts of the record runs a3-rec and b3-rec). At
this workload the chip's power budget has to allot the block 75.6 mW with
A2 at 120 MHz and 77.6 mW with B2 at 125 MHz, the revisions handed off, and
would allot 73.9 mW with A3 and 75.9 mW with B3.

========================================  =======  =======  =======  =======
Group                                     A2       A3       B2       B3
========================================  =======  =======  =======  =======
Clock tree buffers, gates and chains      18.246   16.747   18.917   17.466
Register clock pins                       34.470   34.205   35.707   35.448
Registers apart from their clock pins     1.906    1.947    1.853    1.893
Logic of the units                        4.923    4.923    4.990    4.990
SRAMs                                     7.994    7.994    7.970    7.970
Buffers of the flow (repair, hold,        8.069    8.069    8.166    8.166
ports)
Total                                     75.608   73.885   77.604   75.933
========================================  =======  =======  =======  =======

Static IR drop with the chip's TopMetal2 straps as sources (section 11.1) is
0.137% on VSS and 0.114% on VDD for A3 (a3-rec) and 0.143% on VSS and
0.119% on VDD for B3 (b3-rec), against the limit of 3%.

13.2 Timing views
-----------------

The smaller tree cells move the clock arrival inside the block, so the
timing views move. Against A2's and B2's views (make compare-views-a3 and
compare-views-b3, arc by arc, at commit d6f391f), the largest differences
in ns are below.

=====================================  =======  =======  =======  =======
Arc                                    A3 slow  A3 fast  B3 slow  B3 fast
=====================================  =======  =======  =======  =======
Clock-to-output                        0.180    0.057    0.188    0.059
Setup and hold at the inputs           0.184    0.062    0.191    0.063
Clock tree path                        0.142    0.053    0.142    0.054
Minimum period                         0.127    0.047    0.127    0.047
=====================================  =======  =======  =======  =======

The largest changes are on the ring and receiver ports (ring_out,
ring_in against clk_ring, clk_rx's tree path), whose smaller trees are now
up to 0.19 ns later at the slow corner. A chip that was timed with A2's or
B2's views has to be timed again with A3's or B3's.

``make views-a3`` and ``make views-b3`` write A3's and B3's views into
``build/views/a3`` and ``build/views/b3``; ``make views`` writes those of
A2 and B2, the revisions handed off.
