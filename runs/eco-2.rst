.. ----------------------------------------------------------------------------
.. eco-2.rst : revision B, round 2, near misses after sizing
.. ----------------------------------------------------------------------------

===================================================
eco-2: round 2 of revision B, margin on near misses
===================================================

1 Cause
=======

Round 1 met 8.0 ns with +0.044 ns at sign-off (run b-slack-1). Revision A's
database will be rebuilt once more before it is frozen, and the rounds must
rerun on it unchanged, so round 2 aims at more margin. After round 1, 47
endpoints lay under 0.12 ns at the slow corner in func, listed below by path
class from the layout's own timing of round 1.

================  =========  ===============  ===============================================
Class             Endpoints  Worst (ns)       Worst path
================  =========  ===============  ===============================================
bf_calibrate      10         +0.041           the ring's cal register through inv_1 on
                                              0.23 pF (1.45 ns slew) into the multiply
fft_butterfly     6          +0.051           XOR and XNOR stages with fan-outs of 2 to 5
trk_associate     3          +0.065           u_trk.track_state through nine levels
fft_twiddle       18         +0.073           u_fft_ctrl's twiddle operands into the engines
bf_twiddle        3          +0.074           u_bf.phase, nand2_2 and nor2_1 with fan-outs
                                              of 5 and 8
trk_update        4          +0.093           u_trk.step into track_range
others            3          +0.109 and up    beam search and a bank write word
================  =========  ===============  ===============================================

Round 1's sizing had stopped where a larger cell was priced above its gain,
so some long wires kept inv_1 or buf_2 drivers.

2 First try: repeaters and clones
=================================

The first version of round 2 let the repair buffer and clone as well as size,
aiming 0.15 ns past setup. The repair took 101 endpoints at once and re-buffered
them wholesale in one step:

::

    4b |  0 | 3020 | 3128 | 0 | 0 | +0.8% | 0.078 | -0.3 | 9 | u_bf.u_calibrate.product_re[30]
    5c |  0 | 3035 | 3128 | 0 | 0 | +0.8% | 0.150 |  0.0 | 0 | u_bf.u_calibrate.product_im[30]

It added 3,130 instances and moved 986, 4,116 against the budget of 2,960
(``eco/check_frozen.py`` failed it), and after routing one endpoint of the
beamformer's twiddle (u_bf.g_twiddle[2]) read -0.036 ns, where the new
repeaters had been legalised into bins that are 74% to 79% full. The try was
not kept.

3 Round 2 as kept
=================

``eco/round_2.tcl`` walks the paths under 0.12 ns and sizes up every driver
whose output slew at the slow corner is 0.6 ns or more to the strongest cell
of its own kind up to size 8, then lets the repair size again on round 1's
routed wires. Twelve drivers qualified, among them the cal register's inverter
(rebuffer19861, inv_1 to inv_8 at 1.45 ns) and a track-state register
(sdfrbpq_1 to sdfrbpq_2). The repair's second sizing found nothing more worth
its price.

The figures are listed below, from the layout's own timing on sign-off's
extraction of each round (slow corner, func, in ns).

=================  =========  =========  ========  =========  ======  =============
Layout             Setup      Hold fast  Resized   Added      Moved   Budget used
=================  =========  =========  ========  =========  ======  =============
eco-1              +0.041     +0.126     663       0          87      87
eco-2, first try   -0.036     +0.127     3,911     3,130      986     4,116 (over)
eco-2, kept        +0.051     +0.127     673       0          92      92
=================  =========  =========  ========  =========  ======  =============

Only 26 nets were routed anew, with no router violation. Sign-off's reading
of the kept round is in run b-slack-2 (section 5).

4 A third round that changed nothing
====================================

A third round, cloning the gates of the remaining near misses (fan-outs of 4
to 8 in the engines' XOR trees) with sizing and pin swaps and no repeaters,
at a margin of 0.1 ns, found no clone worth its price and left the layout as
it was (0 cells changed, +0.051 ns). It is not part of the build.

5 On the frozen database, final-16
==================================

On final-16 round 1 left -0.023 ns after routing. Round 2 sized up five
drivers by hand, among them u_trk._10085_ (inv_1 to inv_8 at 0.72 ns) and
the read crossbar register u_cube.u_xbar_read.ra_data[114] (sdfrbpq_1 to
sdfrbpq_2 at 0.73 ns), which took the layout's reading from -0.023 ns to
+0.056 ns, and the second sizing on round 1's routed wires reached +0.100 ns
before routing. The figures after routing are listed below in ns, from the
layout's own timing on sign-off's extraction of each layout (``make eco``).

=====  ======  ===============  ===============  ===============  ===============
Mode   Corner  Setup, final-16  Setup, eco-2     Hold, final-16   Hold, eco-2
=====  ======  ===============  ===============  ===============  ===============
func   slow    -0.163           +0.080           +0.353           +0.351
func   typ     +2.172           +2.170           +0.200           +0.200
func   fast    +2.857           +2.856           +0.118           +0.118
shift  slow    +0.996           +0.984           +0.353           +0.351
shift  typ     +3.720           +3.712           +0.182           +0.182
shift  fast    +5.201           +5.195           +0.098           +0.118
=====  ======  ===============  ===============  ===============  ===============

The changes of rounds 1 and 2 together against final-16 are counted by
``make eco-check``:

::

    macros: 19 in the start, 19 after the ECO
    power grid: 2 special nets, 118286 wire and via statements
    instances: 151386 in the start (fill and taps apart), 0 added, 140 moved, 609 resized, 0 removed
    budget: 140 added or moved of 3027 (2%)
    registers and latches: 12058 in the start, 12058 after the ECO
    PASS: macros, power grid, budget and registers as frozen

Round 2 resized 42 cells, moved 12 and routed 103 nets anew.

6 Sign-off's reading
====================

Run b-slack-2 ran the sign-off command's slack, electrical, frozen and goals
checks on B's final layout (eco-2 on final-16). Its frozen check passed all
six kept parts (ports, logic, clock tree, pins, pin order and outline). Its
timer read the worst slacks below, in ns.

=====  ======  =========  =========
Mode   Corner  Setup      Hold
=====  ======  =========  =========
func   slow    +0.081     +0.349
func   typ     +2.170     +0.192
func   fast    +2.856     +0.117
shift  slow    +0.986     +0.349
shift  typ     +3.712     +0.192
shift  fast    +5.195     +0.117
=====  ======  =========  =========

The equivalence of B's final netlist with the RTL (``make equivalence-b``)
ended EQUIVALENT, with scan_en and test_mode at 0. B's GDS was written from
the final database with A's pin step (631 pin shapes, 163 labels, as A's).

7 Unchecked and open
====================

* The project's clock report reads 0.164 ns of clock slew at the slow corner
  at clkbuf_2_0_0__3178_/A, exactly as on final-16, since the rounds leave the
  tree alone. It is revision A's listed miss.
* Round 1 alone misses by 23 ps on final-16, so revision B needs both rounds.
* Sign-off's DRC, LVS, antenna, IR drop and power checks did not run on B's
  layout, and no whole sign-off run was made.
