.. ----------------------------------------------------------------------------
.. synth-2.rst : synthesis with the window in the ingest
.. ----------------------------------------------------------------------------

===========================================
synth-2: the window moved into the ingest
===========================================

1 Cause
=======

Run synth-1 gave 1.978 mm2 of cells against the 1.40 mm2 budget. Each engine
carried 8 window multipliers (about 7,600 cells) that were used only in the
first of the three stages. The same window applied once to every sample in the
ingest needs 4 multipliers, because the ingest writes at most one word of two
complex samples a cycle, and it gives the same stored values to the pass.

2 Fix
=====

The ingest looks up win[p] by the beat's pulse index, multiplies and rounds in
a second register stage, and writes windowed samples into the store. The
engines lost the window multiply and one pipeline stage, so L went from 9 to
7 cycles (commit eef33f7). The reports and the cube readback are unchanged
bit for bit, and the bench passes without change.

3 Result
========

The table below compares the two synthesis runs (make synth's script at the
slow corner, 8.333 ns).

==================================  ===========  ===========
Figure                              synth-1      synth-2
==================================  ===========  ===========
cells                               155,176      122,905
cells without buffers               131,558      103,330
flops                               13,047       12,042
area (mm2)                          1.978        1.636
engine, each (cells)                23,163       14,291
ingest (cells)                      2,707        7,192
FFT control (cells)                 1,528        793
core at 58% (mm2)                   7.94         7.35
starting utilization at 7.0 mm2     67.3%        62.3%
Doppler pass (cycles)               3,083        3,081
rest of frame, worst (cycles)       4,635        4,636
==================================  ===========  ===========

Without buffers, three engines would now give 90,650 cells and four 103,330,
so four engines are also the count nearest 110,000 cells. The die stays at
7.0 mm2 and the starting utilization is still over 58%. The synthesis
estimate shows -1.07 ns in the ingest's new multiply stage before any repair,
which placement must close (run place-3).

4 Placement
===========

The placement of this netlist (run place-3, CI on a clean checkout of commit
c6fb9c8) meets setup at the slow corner with +0.583 ns in func and +1.146 ns
in shift, against +0.417 and +1.572 ns in place-2. The worst endpoints are
the beamformer's power search and the engines' twiddle products; the ingest's
multiply stage is not among them. The CI run took 7 min 51 s.

::

    u_bf.u_search.beam_power[3][35]$_DFF_P_/D        7.72    7.14    0.58 (MET)
    g_eng[1].u_eng.product_shared[1][33]$_DFF_P_/D   7.73    7.14    0.60 (MET)
    worst slack max 0.583
    worst slack min -0.684

