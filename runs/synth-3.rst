.. ----------------------------------------------------------------------------
.. synth-3.rst : starting utilization as the floorplan reads it, shared ties
.. ----------------------------------------------------------------------------

===================================================
synth-3: starting utilization and shared tie cells
===================================================

1 Measurement
=============

The starting utilization is measured on the floorplan database, as the sum
of the instances' master areas (from the LEF views) by class, over the core
of 6,841,886 um2. The platform has no tap cells (its tap step only cuts the
rows), and the floorplan holds no fill, so nothing is set apart for them. The
sum agrees to the square micron with the floorplan's own figures: 4,266,151
um2 of instances as read, and 4,506,289 um2 after the tap step.

The floorplan step reads the synthesized netlist with all its buffers, since
buffer removal is off in the flow. Before its first report it changes the
netlist in three ways.

* Every pin on a tie net gets a tie cell of its own. The library has no flop
  without a reset, so each of the 9,624 flops without one holds RESET_B high
  through a tie cell. With the SRAMs' tied pins and the buffers of constant
  outputs this gives 9,778 tie cells (0.071 mm2).
* Setup is repaired on wire load models by removing buffers, sizing and pin
  swaps. It removed 2,708 buffers and inserted 3,146, and buffers and
  inverters together lost 0.006 mm2.
* The scan swap after the floorplan replaces 12,042 flops by their scan
  twins, which adds 0.175 mm2.

The figures of the synth-2 netlist (RTL eef33f7), laid out again at flow
commit 1d3deed, are listed below. The SRAMs take 2.629 mm2 throughout.

============================================  ========  ==========  ===========
Netlist                                       Cells     Cell area   Utilization
                                                        (mm2)
============================================  ========  ==========  ===========
as the floorplan reads it                     122,905   1.637       62.35%
floorplan database, scan flops as plain       133,115   1.702       63.31%
floorplan database, with scan flops           133,115   1.877       65.86%
after placement                               140,251   1.945       66.85%
============================================  ========  ==========  ===========

Synthesis' own report gave 62.3% (run synth-2), which is the figure as read.
The specification counts the cell area before scan, which the floorplan
database puts at 63.31%, or 0.96 points above the figure of synthesis. Of the
floorplan's 133,115 cells, 4,492 are buffers and 15,521 inverters, so 113,102
remain without buffers and inverters (103,330 as read).

2 Cause
=======

Synthesis left 6 tie cells, and the floorplan split them into one for every
tied pin. Placement later shares the tie cells by place (5,258 after
placement), so these cells are an overhead of the floorplan alone, but they
count in its starting utilization.

3 Fix
=====

Synthesis now feeds every eight tied pins through one buffer behind a tie
cell, so the floorplan gives a tie cell to each buffer instead of each pin.
Eight is the library's default fan-out limit, so the floorplan's repair has
nothing to split. Placement removes every synthesized buffer, these included,
and builds its own, so the placed netlist is as before.

4 Result
========

The table below compares the two netlists, both laid out at flow commit
1d3deed.

==========================================  ===========  ===========
Figure                                      synth-2      synth-3
==========================================  ===========  ===========
cells as read by the floorplan              122,905      124,076
cell area as read (mm2)                     1.637        1.646
utilization as read                         62.35%       62.48%
tie cells in the floorplan                  9,778        1,393
cells in the floorplan                      133,115      125,780
cells without buffers and inverters         113,102      104,717
utilization before scan                     63.31%       62.53%
utilization with scan flops                 65.86%       65.09%
utilization after placement                 66.85%       66.88%
setup slack after placement, func (ns)      +0.526       +0.560
setup slack after placement, shift (ns)     +1.445       +1.095
hold slack after placement (ns)             -0.684       -0.684
==========================================  ===========  ===========

The worst placed endpoints in func are the engines' twiddle products, as
before. The shift figure moved by 0.35 ns with a new placement and still
meets by over a nanosecond.

::

    g_eng[0].u_eng.product_re[2][32]$_DFF_P_/D (sg13g2_sdfrbpq_1)    7.71    7.15    0.56 (MET)
    g_eng[0].u_eng.product_re[2][31]$_DFF_P_/D (sg13g2_sdfrbpq_1)    7.71    7.15    0.56 (MET)

The synthesized netlist is equivalent to the RTL with scan_en and test_mode
at 0 (make equivalence on synth.v, EQUIVALENT, exit 0). Scan stitching on the
placed design gives 8 chains of 1,505 to 1,506 flops with 11 lockup latches.
The check of the placed floorplan passes its 20 checks and lists the
starting utilization as a miss at 62.5%. It takes the cell area from
synthesis' unit report, as read, where the buffers of the shared tie cells
count and the tie cells that they save do not, so it reads 0.12 points more
than for run synth-2. The clock tree, routing, the early sign-off run and the
final layout were not run on this netlist.

5 Remaining miss
================

The starting utilization stays over 58% by 4.5 points before scan. At 58%
the core holds 3.968 mm2, which leaves 1.339 mm2 for cells, against the
1.649 mm2 that this floorplan holds before scan. The four engines (0.655 mm2)
and the beamformer (0.261 mm2) are 56% of it, and both are sized by the
throughput limits (runs synth-1 and synth-2). A synthesis for area gained
0.08 points and cost 0.53 ns of placed slack (run synth-5), and a higher
fan-out limit for synthesis left the netlist unchanged (run synth-4).
