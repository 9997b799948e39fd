.. ----------------------------------------------------------------------------
.. synth-5.rst : synthesis for area at high effort, rejected
.. ----------------------------------------------------------------------------

=============================================
synth-5: synthesis for area at high effort
=============================================

1 Cause
=======

Synthesis' estimate of the layout misses 8.333 ns by 0.50 ns on the engines'
twiddle products (run synth-3), while the placement of the same netlist
meets it by 0.560 ns, so synthesis spends area on paths that the repair at
placement closes anyway. The worst placed setup slack of each unit in func,
at the slow corner, is listed below (placement of run synth-2 at flow commit
1d3deed).

============  ==========  ============  =================
Unit          Area (mm2)  Slack (ns)    Endpoints under
                                        1 ns
============  ==========  ============  =================
u_bf          0.260       +0.526        75
u_eng_0 to 3  0.163 each  +0.555 to     39 to 51 each
                          +0.658
u_ingest      0.097       +0.556        18
u_cube        0.230       +0.854        1,039
u_det         0.119       +0.885        2
u_trk         0.175       +1.140        0
u_ring        0.022       +1.331        0
u_rpt         0.037       +1.391        0
u_seq         0.004       +1.607        0
u_fft_ctrl    0.018       +1.765        0
u_dlist       0.007       +1.888        0
============  ==========  ============  =================

The tracker and the smaller units have over a nanosecond, but synthesis
already builds paths with slack for area, and it takes its goal and effort
for the whole design only, so no unit can be given its own setting.

2 Attempt
=========

On top of run synth-3, synthesis was run for area at high effort, which pays
less for a clock that its estimate calls missed and keeps the better of
several builds by that estimate.

3 Result
========

The table below compares the run with run synth-3, both laid out at flow
commit 1d3deed.

==========================================  ===========  ===========
Figure                                      synth-3      synth-5
==========================================  ===========  ===========
estimated miss of 8.333 ns (ns)             0.50         0.30
cells as read by the floorplan              124,076      123,707
cell area as read (mm2)                     1.646        1.638
engine, each (mm2)                          0.1637       0.1620
beamformer (mm2)                            0.2614       0.2615
cube store (mm2)                            0.2325       0.2324
utilization before scan                     62.53%       62.45%
utilization with scan flops                 65.09%       65.01%
utilization after placement                 66.88%       66.68%
setup slack after placement, func (ns)      +0.560       +0.033
setup slack after placement, shift (ns)     +1.095       +1.563
==========================================  ===========  ===========

The build for area gains 0.08 points at the floorplan and costs 0.53 ns of
placed slack in func, now at the beamformer's power search.

::

    u_bf.u_search.spectrum_re[2][17]$_DFF_P_/D (sg13g2_sdfrbpq_1)    7.74    7.70    0.03 (MET)
    u_bf.u_search.spectrum_re[2][18]$_DFF_P_/D (sg13g2_sdfrbpq_2)    7.71    7.62    0.09 (MET)

The change was not kept, because it leaves almost no margin for the clock
tree and routing for a gain that does not change the miss. Equivalence and
scan stitching were not run on this netlist.
