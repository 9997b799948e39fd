.. ----------------------------------------------------------------------------
.. b-start.rst : revision A's final layout timed at revision B's clock
.. ----------------------------------------------------------------------------

===============================================================
b-start: final-10 at 125 MHz, the starting point of revision B
===============================================================

1 Run
=====

Run b-start times the final layout of run final-10 (flow commit 06ef6d4) with
clk_core at 8.0 ns and 0.24 ns of setup uncertainty (CORE_PERIOD_NS=8.0). It
reads the parasitics that sign-off extracted from that layout in run full-10
at its three corners, the kit's SRAM views, and each mode's SDC on the
propagated clock tree (``eco/corner_timing.tcl`` in the layout tool). The
failing endpoints are grouped by ``eco/endpoint_groups.py``, and the worst
path of each group and the room around the groups come from
``eco/path_detail.tcl``.

The same script at 8.333 ns reads +0.126 ns of worst setup slack at the slow
corner, where sign-off read +0.139 ns on the same parasitics, so its figures
are about 13 ps pessimistic against sign-off's.

2 Slack by corner and mode
==========================

Only the slow corner in func fails. The figures of each corner and mode are
listed below, in ns. No pin is over the library's slew, load or fan-out
limits at any corner.

=====  ======  ==========  ===========  =========  ==========
Mode   Corner  Setup WNS   Setup TNS    Failing    Hold WNS
=====  ======  ==========  ===========  =========  ==========
func   slow    -0.197      -9.373       148        +0.342
func   typ     +1.834      0            0          +0.216
func   fast    +2.654      0            0          +0.127
shift  slow    +0.228      0            0          +0.342
shift  typ     +3.228      0            0          +0.215
shift  fast    +4.891      0            0          +0.127
=====  ======  ==========  ===========  =========  ==========

3 Failing endpoints by unit
===========================

The 148 failing endpoints of func at the slow corner are listed below by the
top-level instance of the endpoint. No SRAM input pin fails, and neither do
the output ports.

==========  =========  =========  =========
Unit        Endpoints  WNS (ns)   TNS (ns)
==========  =========  =========  =========
u_cube      40         -0.197     -2.943
u_bf        41         -0.155     -3.050
u_trk       17         -0.116     -0.929
g_eng[0]    12         -0.103     -0.816
g_eng[3]    8          -0.100     -0.487
g_eng[2]    13         -0.079     -0.639
g_eng[1]    9          -0.055     -0.248
u_ingest    6          -0.051     -0.220
u_ring      1          -0.038     -0.038
u_rpt       1          -0.003     -0.003
==========  =========  =========  =========

4 Failing endpoints by path class
=================================

The path classes are told apart by endpoint and startpoint. They are listed
below with the worst path's cause. Free area is the row area of the 50 um
bins that hold a cell of the class's failing paths, less the area of the
placed cells other than fill. The whole core has 47.5% free on that count.

================  =====  ========  ========  =====  ===============================================
Class             Ends   WNS (ns)  TNS (ns)  Free   Worst path
================  =====  ========  ========  =====  ===============================================
bank_from_fft     13     -0.197    -1.290    44.6%  u_fft_ctrl.fr_p to a slice's command address,
                                                    about 2.4 mm across the channel through
                                                    inv_1, inv_4 and inv_2 on 0.22 to 0.34 pF
                                                    (slew 1.40 ns, 3.9 ns in three stages)
bf_calibrate      19     -0.155    -2.082    39.5%  the ring's cal register to the calibration
                                                    multiply, inv_2 and inv_4 on 0.18 and 0.30 pF
reset_recovery    7      -0.140    -0.695    42.7%  u_rst_core.stage2 to RESET_B of bank 12's
                                                    slice and u_bf.ring_power, a serial chain of
                                                    about 50 buffers (7.2 ns)
read_crossbar     8      -0.134    -0.498    42.4%  slice read register to u_xbar_read, sdfrbpq_1,
                                                    inv_2, inv_2 and buf_2 on 0.23 to 0.39 pF,
                                                    1.3 to 1.4 ns a stage
trk_update        16     -0.116    -0.888    33.1%  u_trk.step to track_range, 8 levels of the
                                                    step-selected update, a21oi_1 at 0.72 ns slew
bank_from_ingest  11     -0.110    -0.524    44.4%  u_ingest.in_data to a slice's write word,
                                                    buf_2, inv_4 and inv_2 on 0.19 to 0.36 pF
bank_from_bf      6      -0.109    -0.351    50.7%  u_bf.rb_p to a slice's command address, inv_1
                                                    on 0.24 pF (slew 1.53 ns)
fft_twiddle       33     -0.103    -1.834    41.3%  u_fft_ctrl.eng_op_twiddle_* to an engine's
                                                    product registers, the twiddle multiply
bf_twiddle        10     -0.072    -0.329    21.5%  u_bf.phase to the steering twiddle product,
                                                    buf_1 with fan-out 6
fft_butterfly     9      -0.072    -0.356    39.6%  spectrum_cross to product_shared, buf_1 with
                                                    fan-out 5 at 0.73 ns slew
bf_search         7      -0.059    -0.224    26.0%  the beam search's squares into beam_power
ingest_gain       6      -0.051    -0.220    36.1%  u_ingest.gain to in_data, the window gain
                                                    multiply
trk_associate     1      -0.041    -0.041    45.5%  u_trk.stage to det_range
u_ring, u_rpt     2      -0.038    -0.041    41 to  the tracker's state to the ring's answer, and
                                             52%    the detection list to a report beat
================  =====  ========  ========  =====  ===============================================

5 Instances
===========

The instances of final-10 are counted by master in the database, as listed
below. The IHP SG13G2 library has no tap cell, and none is placed. Fill counts
every sg13g2_fill_* and sg13g2_decap_* instance.

=====================================  =========
Instances                              Count
=====================================  =========
Standard cells other than fill         148,004
Antenna diodes (sg13g2_antennanp)      4
SRAMs                                  19
All but fill and taps                  148,027
Fill cells                             178,940
=====================================  =========

Sign-off's 148,008 placed cells are the standard cells and the antenna
diodes. Revision B may add or move 2% of 148,027, which is 2,960 instances.

6 Cause
=======

Most failing paths lose their time on long wires held by small drivers. The
library's own transition limit is 2.507 ns, and A sets none of its own, so
its repair never had to buffer or size these nets: 9,120 pins see more than
1.0 ns of slew at the slow corner and 18,347 more than 0.75 ns. Resizing the
drivers of the failing paths is the first repair, and it costs no instance of
the budget. The capture registers of the long paths also get their clock 0.21
to 0.26 ns ahead of the launching ones (2.10 ns at bank 9's slice against
2.36 ns at u_fft_ctrl), which the frozen tree keeps.

The reset recovery paths need a shorter chain, not larger cells: the chain
from u_rst_core.stage2 already uses buf_8 for most of its 50 stages. The
beamformer's twiddle and search paths lie in bins that are 74% to 79% full,
and the tracker's in bins that are 67% full, over the 65% that the
specification holds for the engines and the tracker.

7 Room for revision B in revision A's layout
============================================

The following changes to revision A's flow would leave revision B the room
that these paths need. Each is a layout setting and leaves the RTL alone.

* Hold u_bf (g_twiddle, u_search and u_calibrate) and u_trk to 65% placement
  density after the final repair, as the specification asks of the engines and
  the tracker. The tracker's failing bins stand at 67% and the beamformer's
  at 74% to 79%.
* Give the layout's repair stages a transition limit of about 0.75 ns on
  signal nets (set_max_transition on the design in the repair scripts, not
  in the sign-off SDC), so that long nets across the channel get repeaters
  sized for their wire in revision A. The cost is to be measured, since
  18,347 pins are over that limit today.
* Build the reset net of u_rst_core.stage2 as a tree with a fan-out limit,
  not a chain along the channel, so that no RESET_B is more than about 15
  buffers deep. Its recovery slack is +0.183 ns at 8.333 ns and -0.140 ns at
  8.0 ns.
* Keep the clock of u_cube's slice and crossbar registers no earlier than that
  of u_fft_ctrl, u_bf and u_ingest in the reworked tree, since every long
  failing path ends in a slice or crossbar register that is clocked 0.21 to
  0.26 ns ahead of its launch.
* Aim the corner repair at the kit's extraction rules, as sign-off extracts,
  rather than the platform's, so that its 0.15 ns margin is read as sign-off
  reads it.

8 The frozen database, final-16
===============================

Revision A was frozen at run final-16 (commit 148f737), after the changes
above were taken into its flow in part: the core reset is now a tree, and
placement repairs against a 1.0 ns transition limit. The same scripts, run by
``make eco-start`` on final-16, read the figures below (layout's own timing on
sign-off's extraction of final-16, which equals the parasitics of run
full-16).

=====  ======  ==========  ===========  =========  ==========
Mode   Corner  Setup WNS   Setup TNS    Failing    Hold WNS
=====  ======  ==========  ===========  =========  ==========
func   slow    -0.163      -6.539       130        +0.353
func   typ     +2.172      0            0          +0.200
func   fast    +2.857      0            0          +0.118
shift  slow    +0.996      0            0          +0.353
shift  typ     +3.720      0            0          +0.182
shift  fast    +5.201      0            0          +0.098
=====  ======  ==========  ===========  =========  ==========

The reset recovery class is gone. The failing endpoints of final-16 are listed
below by path class, with the free area of their bins counted as in section
4 (the whole core has 46.8% free).

================  =====  ========  ========  =====
Class             Ends   WNS (ns)  TNS (ns)  Free
================  =====  ========  ========  =====
bank_from_ingest  9      -0.163    -0.797    44.9%
bank_from_bf      6      -0.159    -0.631    43.2%
read_crossbar     3      -0.139    -0.390    40.6%
bank_from_fft     30     -0.129    -1.536    42.7%
u_rpt             8      -0.106    -0.389    30.8%
bf_calibrate      15     -0.086    -0.848    34.0%
bf_twiddle        4      -0.074    -0.164    29.3%
trk_associate     15     -0.072    -0.560    27.3%
fft_butterfly     6      -0.070    -0.191    38.5%
fft_twiddle       31     -0.064    -0.928    39.3%
bf_search         3      -0.056    -0.105    22.7%
================  =====  ========  ========  =====

Final-16 holds 151,386 instances other than fill: 151,366 standard cells, 1
antenna diode and 19 SRAMs, with 176,885 fill cells. Revision B may add or move
2% of them, 3,027 instances.
