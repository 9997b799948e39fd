.. ----------------------------------------------------------------------------
.. place-1.rst : first placement and the read-register fix
.. ----------------------------------------------------------------------------

=============================================
place-1 and place-2: first placed full design
=============================================

1 Failing paths
===============

The first placement of the full design (flow of commit 7791f80, no setup
repair at placement) missed 8.333 ns at the slow corner. The worst endpoints
of clk_core were the following.

::

    g_eng[0].u_eng.point_re[1][15]$_DFF_P_/D   7.72   9.11   -1.40 (VIOLATED)
    u_cube.u_bank_7.read_data[29]$_DFF_P_/D     7.45   8.74   -1.28 (VIOLATED)
    g_eng[0].u_eng.point_re[1][14]$_DFF_P_/D   7.73   9.01   -1.28 (VIOLATED)

The read register of bank 7 had been pulled away from its SRAM towards the
crossbar, so the SRAM's 6.5 ns clock to output and the wire left no margin.
The engine paths had no repair, because the flow repaired timing only after
the clock tree.

2 Fix
=====

Each bank slice got a fence of 25 um at its SRAM's pins, the read registers
are moved to their pins after global placement and their distance is checked
(all 1,119 within 58 um, limit 100), and setup is repaired at placement
(commits 43e6c83, a45a41f, 91f03f1).

3 Result
========

The table below compares the two runs.

======================================  ===========  ===========
Figure                                  place-1      place-2
======================================  ===========  ===========
worst setup slack, func (ns)            -1.40        +0.417
total negative slack, func (ns)         not read     0.000
worst setup slack, shift (ns)           not run      +1.572
worst hold slack, ideal clocks (ns)     not read     -0.684
utilization after placement             not read     72.3%
engine and tracker density              not read     64.3% (65%)
======================================  ===========  ===========

The remaining hold miss is at the SRAM data inputs before the clock tree. The
clock tree, scan stitching and routing are not run yet.
