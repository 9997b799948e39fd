.. ----------------------------------------------------------------------------
.. rev2-eco.rst : revisions A2 and B2, the clock-tree and noise ECO of release 1.2
.. ----------------------------------------------------------------------------

============================================================
rev2-eco: clock-tree and noise ECO on A1 and B1
============================================================

Release 1.2 splits the load of the tracker's gated clock root and mends the
reset nets that the new glitch check finds over its bound, on the routed
databases of A1 and B1 (the specification, section 14). The RTL is release
1.1's patched copy, unchanged. The figures below come from the make targets
named with them, run at commit a10ed5d on the layouts that it builds, and
from the sign-off runs a2-rec and b2-rec.

1 The tree before
=================

In A1 and B1 the root buffer clkbuf_0__3178_ (buf_16 behind the clock gate
u_cg_trk.u_cg, a single-size slgcp_1) drives five inverters: clkbuf_2_0_0 and
clkbuf_2_1_0 369 um and 197 um to the west, clkbuf_2_2_0, clkbuf_2_3_0 and
clkbuf_2_4_0 205 um to the east, 0.26 pF in all. Its own output slew is
0.127 ns at the slow corner, and the gate's output slew, with the one buf_16
input as its load, is 0.135 ns (record rev1-eco, section 5, and the layout's
own extraction of A1). The clock report of A1 (make clock-report, which now
runs both corners and both modes to the end and names each pin over the
limit) gives:

::

    FAIL slow func clock slew 0.164 ns at clkbuf_2_0_0__3178_/A (at most 0.15)
    FAIL slow func clock slew 0.157 ns at clkbuf_2_1_0__3178_/A (at most 0.15)
    FAIL slow shift clock slew 0.164 ns at clkbuf_2_0_0__3178_/A (at most 0.15)
    FAIL slow shift clock slew 0.157 ns at clkbuf_2_1_0__3178_/A (at most 0.15)
    PASS fast func clock slew at most 0.105 ns over 17960 tree pins, at clkbuf_2_0_0__3178_/A
    PASS fast shift clock slew at most 0.105 ns over 17960 tree pins, at clkbuf_2_0_0__3178_/A

B1's report is the same at both corners.

2 Topologies tried
==================

Three ways of splitting the load were laid out on A1's final layout, each
alone and without the noise edits (make tree-trials, ``eco/rev2_tree.tcl``,
four threads). Setup is the worst at the slow corner and hold the worst at
the fast corner, in func, on the layout extracted with sign-off's rules and
scales (one corner loaded at a time); slews are the clock report's worst.

==========  =====================================  ======  =======  =======  =======  ==============
Topology    Change                                 Setup   Hold     Slew     Slew     clk_core from
                                                   (ns)    (ns)     slow     fast     mean, slow
==========  =====================================  ======  =======  =======  =======  ==============
(A1)        none                                   +0.126  +0.117   0.164    0.105    0.160
``gate``    a second buf_16 on the gate's output,  +0.110  +0.081   0.270    0.120    0.215
            beside the first, drives the east
``root``    a buf_16 on the root net, beside the   +0.146  +0.075   0.143    0.094    0.194
            root buffer, drives the east
``split``   a buf_8 after the gate drives the      +0.066  +0.118   0.143    0.081    0.202
            root buffer (west) and a buf_16 at
            the east loads
==========  =====================================  ======  =======  =======  =======  ==============

A1's row is from the same extraction of A1's final layout (timing-a1). The
choice is ``root``:

- ``gate`` loads the single-size gate with two buf_16 inputs. The gate's
  output slew rises to 0.270 ns at the slow corner, far over the limit, and
  the gate cannot be sized.
- ``split`` meets the slew limit with the most room, but both sides pass one
  more stage, so the tracker's registers are clocked later and the paths out
  of the tracker lose 0.06 ns of setup against A1. B1 has +0.065 ns at
  8.0 ns, which ``split`` would spend.
- ``root`` adds a stage to the east side only. The east registers are
  clocked up to 0.05 ns later, which the paths into them gain and the paths
  out of them lose; A1's worst setup rises from +0.126 to +0.146 ns. Hold at
  the fast corner falls from
  +0.117 to +0.075 ns and stays met.
  The gate's output keeps its single buf_16 load.

3 The noise check before and after
==================================

The glitch check (make glitch-check-a1, -b1, -a2, -b2; the specification,
section 14.2, for its method and the bound of 0.30 of the supply) judges 787
reset nets and 2,947 clock nets of A2 (786 and 2,946 in B1); 1,265 nets held
by tie cells are not judged. Every clock net is within the bound in all four
revisions (worst 0.208, clknet_13_75__f_clk_core, in each). The reset nets
over the bound in A1 and B1, and the first stage's nets that its new routes
put near it, are below with their drivers and noise, before and after (the
smaller of the two bounds, as a share of the supply). Net75027 is on F3's new
path from rst_core_n to the receiver's reset synchronizer; the others belong
to A's and B's own reset trees.

=====================  =============  ======  =============  ======  ==============================
Net                    A1 driver      A1      A2 driver      A2      Fix
=====================  =============  ======  =============  ======  ==============================
reset_tree_144_net     buf_1          0.482   buf_4          0.193   resized
net66942               buf_2          0.458   buf_16         0.000   resized, triple spacing
net60967               buf_1          0.453   buf_4          0.076   resized
net75027               buf_8          0.387   buf_16         0.000   resized, triple spacing
net66941               buf_4          0.370   buf_16         0.000   resized, triple spacing
net37125               buf_2          0.369   buf_8          0.292   resized in both stages
reset_tree_582_net     buf_2          0.369   buf_4          0.250   resized
reset_tree_281_net     buf_1          0.327   buf_2          0.124   resized
net69388               buf_1          0.319   buf_2          0.131   resized
net61004               buf_1          0.311   buf_2          0.228   resized
reset_tree_330_net     buf_1          0.306   buf_2          0.171   resized
net61006               buf_2          0.189   buf_4          0.235   input of a moved buffer,
                                                                     0.424 after stage 1; resized
                                                                     in stage 2
reset_tree_310_net     buf_1          0.150   buf_1          0.292   a neighbour routed anew
=====================  =============  ======  =============  ======  ==============================

=====================  =============  ======  =============  ======  ==============================
Net                    B1 driver      B1      B2 driver      B2      Fix
=====================  =============  ======  =============  ======  ==============================
reset_tree_144_net     buf_1          0.482   buf_4          0.193   resized
net66942               buf_2          0.459   buf_16         0.000   resized, triple spacing
net60967               buf_1          0.452   buf_4          0.077   resized
net37125               buf_2          0.375   buf_4          0.291   resized
net66941               buf_4          0.370   buf_16         0.000   resized, triple spacing
reset_tree_582_net     buf_2          0.369   buf_8          0.208   resized in both stages
net37056               buf_1          0.355   buf_2          0.143   resized
net61004               buf_1          0.349   buf_2          0.189   resized
reset_tree_281_net     buf_1          0.327   buf_2          0.124   resized
net69388               buf_1          0.320   buf_2          0.131   resized
net37088               buf_1          0.316   buf_2          0.170   resized
reset_tree_330_net     buf_1          0.308   buf_2          0.251   resized
=====================  =============  ======  =============  ======  ==============================

The worst nets after the ECO are net37125 (0.292 in A2, 0.291 in B2) and
reset_tree_310_net (0.292 in A2). The three nets with the wide-spacing rule
read no coupling at all: the kit's extraction rules give coupling only
between neighbours at the minimum spacing and count wider neighbours as
ground (the specification, section 14.2). Their real noise at three times
the spacing is smaller than before but not zero, and it is not measured.
The check fails as it should on a copy of A2's parasitics whose couplings
on rst_core_n are twenty times as large (make glitch-check-fails: 0.535 on
rst_core_n, against 0.027).

4 Results
=========

The budgets against each start are below (make eco-check-a2 and
eco-check-b2), fill apart.

=======================  ===========  ===========  ======================
Figure                   A2 (on A1)   B2 (on B1)   B2 against A
=======================  ===========  ===========  ======================
Instances of the start   151,401      151,400      151,386
Added                    1            2            74
Moved                    9            10           164
Resized                  12           20           698
Removed                  0            0            58
Added plus moved         10           12           238
Allowed                  151 (0.1%)   151 (0.1%)   3,027 (2%)
Flops added              0            0            0
=======================  ===========  ===========  ======================

A2's added cell is the tree buffer clkbuf_eco2_east; its moved cells are the
resized reset buffers that the legaliser took to the nearest free sites. B2
adds a repair buffer as well (load_slew81297), and its first stage sized 8
cells on a setup path that the two-corner session of the repair read at
-0.003 ns; sign-off, with one corner at a time, reads that path with slack.

Slack before and after is below in ns, from sign-off's runs of A1 and B1
(a1-rel, b1-rel) and of A2 and B2 (a2-rec, b2-rec), worst of each mode and
corner; make signoff's release run of A2 (a2-rel) gave the same figures.

=====================  ==========  ==========  ==========  ==========
Figure                 A1          A2          B1          B2
=====================  ==========  ==========  ==========  ==========
Setup, slow, func      +0.129      +0.142      +0.065      +0.074
Setup, slow, shift     +0.641      +0.641      +0.630      +0.630
Setup, fast, func      +3.183      +3.177      +2.856      +2.851
Hold, slow, func       +0.353      +0.324      +0.351      +0.315
Hold, fast, func       +0.117      +0.069      +0.117      +0.043
Hold, fast, shift      +0.117      +0.069      +0.117      +0.043
=====================  ==========  ==========  ==========  ==========

The worst hold paths of A2 at the fast corner run into the scan inputs of
tracker registers behind the east side of its gated tree, which are now
clocked later, from the chain's neighbours in other units (u_trk.track_doppler[14]
from u_cube.u_bank_2.write_word[52], +0.069 ns in the project's own timing of
A2, eco/corner_timing.tcl). B2's worst hold path, +0.043 ns at the fast
corner in b2-rec, is of the same kind: u_ring.u_regfile.cal[64] into the
scan input of u_trk.track_misses[44]. B2's worst setup path in func, +0.074
ns at the slow corner in b2-rec, stays inside the tracker
(u_trk.update_index[0] to u_trk.track_angle[113]). The shift rows are
sign-off's recorded figures, which take recovery checks in: the worst in shift
at the slow corner is the recovery of u_cube.u_xbar_read.odd_select[4] from
rst_core_n in A2 and B2 (+0.641 ns and +0.630 ns, the figures of A1 and B1).

5 Test mode of the changed reset
================================

make equivalence-a2-test and equivalence-b2-test prove A2's and B2's final
netlists equal to the patched RTL with test_mode at 1 and scan_en at 0
(244 s for A2), so that the receiver's reset synchronizer's bypass, which
takes rst_rx_n and rst_core_n together since F3, is compared. The scan
outputs are left out of both sides, since the RTL ties them low and the
chains drive them in test mode: the first run without that differed at
scan_out[0] only. A copy of A2's netlist whose bypass takes rst_rx_n alone,
as before F3, is equal with test_mode at 0 and differs with test_mode at 1
(make equivalence-test-fails: NOT-EQUIVALENT at rx_ready, 134 s).

6 Sign-off runs
===============

``signoff run signoff/rcp_b2.toml -j 8 --record`` on B2's final layout
(final.def sha256 b1d60186..., final.gds ac35db80..., built from commit
07f6b37) ended in SIGNOFF PASS after 72 minutes, beside a CI run: 30 checks passed and 4 were not
applicable (rebuilt, levels, faults, and record, which wrote its 17 figures
to runs/signoff.csv). Excerpt of its log (run b2-rec)::

    PASS  lock, design, size, bench, placement, structure, antenna, grid,
          crossings, coverage, equiv, macros, frozen, power, drc, lvs,
          electrical, parasitics, slack, corners, rtl, ir, constrained,
          clocks, sdc, exceptions, routing, gatesim, mutants, goals
    PASS  frozen       8 of 8 items passed
            note: placement: frozen.except allows 10 changes
            note: clock_tree: frozen.except allows 4 changes
    figures: power_mw=77.604 period_ns=8 setup_slack_ns=0.07405
             hold_slack_ns=0.042745 cell_area_um2=2.0679e+06
             eco_cells_changed=12
    SIGNOFF PASS rcp_b2: 30 passed; not applicable: rebuilt, levels,
                 faults, record

The record run of A2 (a2-rec, commit a10ed5d) passed every check but frozen,
whose exception list lacked the three inverters that the east side's new
buffer now drives; with them listed, ``--only frozen`` (a2-frozen) passed 8
of 8. Its figures are those in the tables above.

``make -j 2 signoff`` on a clean checkout of commit 2231011 with an empty
build folder and an empty home ended without failure in 9,415 s (157
minutes). It rebuilt A, B, A1, B1, A2 and B2 in 17 minutes, with final.def
digests 875f5a3e..., d0a6840e..., a4ddd38d..., dcf2ffcb..., 77c06da3... and
b1d60186..., then passed every project check of A2 and B2 (budgets, final
gate, clock report, glitch check, scan shift and reset-from-X simulations,
equivalence with test_mode at 0 and at 1, the miswired bypass's expected
NOT-EQUIVALENT, and the timing-model check of the views at three corners),
and ran sign-off with the release bars on A2 (a2-rel, beside those checks)
and on B2 (b2-rel, after it). Excerpt of its log::

    PASS glitch check a2: every judged net within 0.30 of the supply (worst 0.292 on net37125)
    PASS slow func clock slew at most 0.143 ns over 17962 tree pins, at clkbuf_10_10_0_clk_core/A (at most 0.15)
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS rcp_a2: 31 passed; not applicable: rebuilt, levels, faults
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS rcp_b2: 31 passed; not applicable: rebuilt, levels, faults
    make signoff: every check of A2 and B2 passed

a2-rel and b2-rel gave the same figures as a2-rec and b2-rec.

7 Unchecked and weak points
===========================

- The glitch check reads coupling only where the kit's extraction rules
  give it, between neighbours at the minimum spacing; neighbours one track
  away and the three spaced nets read none (section 3).
- The glitch bound of 0.30 of the supply is taken from CMOS noise margins
  in general; the kit's libraries carry no noise-immunity data and the
  margin was not characterised.
- 1,265 nets driven by tie cells into reset pins are not judged, since tie
  cells have no timing tables.
- The repair of B2's first stage acted on a setup miss of -0.003 ns that
  only its two-corner session saw (section 4): 1 buffer and 8 resized cells
  that were not needed.
