.. ----------------------------------------------------------------------------
.. synth-1.rst : first full synthesis, sizes and outline
.. ----------------------------------------------------------------------------

=====================================
synth-1: first synthesis at full size
=====================================

1 Result
========

The full design with four engines was synthesized at 8.333 ns at the slow
corner (RTL of commit bedb679, make synth). It gives 155,176 cells, of which
13,047 are flops and 23,618 are buffers and inverters, and 1.978 mm2 of cell
area besides 2.629 mm2 of SRAM. The cells by unit are listed below (from
synth_units.txt, tabulated by flow/unit_table.py).

==============  =======  ======  =======  ==========  ========
Unit              Cells   Flops  Buffers  Area (mm2)  Planned
==============  =======  ======  =======  ==========  ========
u_eng_0 to 3     23,163     789    2,671      0.2516    18,000
(each)
u_bf             21,499   1,511    3,190      0.2628     6,000
u_trk            11,821   1,665    2,528      0.1750     8,000
u_cube           11,724   3,050    2,823      0.2288    14,000
u_det             7,508   1,298    1,631      0.1194     5,000
u_ingest          2,707     678      933      0.0511     2,000
u_rpt             2,342     384      396      0.0368     1,000
(top)             1,660       0      893      0.0166
u_fft_ctrl        1,528     858       90      0.0477     1,000
u_ring            1,227     283      365      0.0221     1,500
u_dlist             308     106       59      0.0070       500
u_seq               188      52       26      0.0038       500
others               12      12        0      0.0005
total           155,176  13,047   23,618      1.9779   111,000
==============  =======  ======  =======  ==========  ========

Without buffers and inverters the design has 131,558 cells, against about
110,000 planned. The beamformer is 3.6 times its estimate, because it
evaluates four beams a cycle with all their products in parallel, and each
engine is 14% over its estimate.

2 Number of engines
===================

Without buffers, each engine is 20,492 cells. Three engines would give 111,066
cells, nearest to 110,000, two engines 90,574 and four 131,558. Three or two
engines take two passes, 6,155 cycles (testbench run with two and three
engines), against the Doppler limit of 4,096 cycles, and the die misses 58%
starting utilization at any of these counts (section 3). N_ENG therefore
stays at 4, which meets the throughput limit (3,083 cycles, bench run
test=workload), and the area is to be recovered in the units that are over
their estimates.

3 Outline
=========

The core at 58% would be (1.978 + 2.629) / 0.58 = 7.94 mm2, over the 7.0 mm2
limit. The die therefore stays at 7.0 mm2, 5,916.00 x 1,183.20 um (aspect
5.000), with a core of 5,895.84 x 1,160.46 um. The starting utilization is
then 67.3% against 58%, which stands in the pending list. Seven banks take
5,491 um along the long edge, so the strips fit.

4 Timing
========

With ideal clocks and wire loads from fan-out, before any repair, the worst
slack is -2.56 ns and the total negative slack -3,125 ns. The synthesis
tool's own estimate of the layout, with repair, misses 8.333 ns by 0.39 ns. The latest path runs from the beamformer's
phase register into a twiddle product (u_bf/g_twiddle[3].u_twiddle). Placement
repair closes it (run place-2).
