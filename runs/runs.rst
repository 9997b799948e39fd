.. ----------------------------------------------------------------------------
.. runs.rst : table of the deciding runs
.. ----------------------------------------------------------------------------

=========================================
Range-Doppler-angle cube processor: runs
=========================================

1 Runs
======

Each run that decided something is listed below with the stage it reached.
Slack is the worst at the slow corner (1.08 V, 125 C) in mode func, with 5%
OCV and 3% setup uncertainty, and with ideal clocks before the clock tree.
Hold is the worst of the slow and fast corners once the tree is built.
Area is the standard-cell area. A dash means that the stage did not produce
the figure. Each run has a record of its own in this folder.

==========  ===========  ======================  ========  ========  ========  ========  =====  =========
Run         Stage        Design state            WNS (ns)  TNS (ns)  Hold      Overflow  DRC    Area
                                                                     (ns)                        (mm2)
==========  ===========  ======================  ========  ========  ========  ========  =====  =========
synth-1     synthesis    RTL bedb679             -2.56     -3,125    \-        \-        \-     1.978
place-1     placement    RTL before bedb679,     -1.40     \-        \-        \-        \-     \-
                         flow 7791f80
place-2     placement    RTL 19d48eb,            +0.417    0.000     -0.684    \-        \-     2.32
                         flow 91f03f1
synth-2     synthesis    RTL eef33f7             -2.51     -2,390    \-        \-        \-     1.636
place-3     placement    RTL and flow c6fb9c8    +0.583    0.000     -0.684    \-        \-     1.95
cts-2       clock tree   RTL 1e98d7f             +0.124    0.000     +0.100    \-        \-     \-
final-1     GDS          RTL 1e98d7f             +0.983    0.000     -0.536    0         0      \-
route-4     global rte   RTL eef33f7             +0.401    0.000     +0.100    133       \-     2.021
route-11    global rte   flow 966f542            +0.211    0.000     +0.219    6         \-     2.013
flow4-b     global rte   flow b057d21            +0.369    0.000     +0.191    4         \-     \-
route-17    global rte   flow 0a35e2b            +0.325    0.000     +0.222    0         \-     \-
final-2     GDS          flow fdf9276            +0.048    0.000     +0.119    0         0      \-
final-3     GDS          flow 567714a            +0.050    0.000     +0.130    0         0      \-
final-6     GDS          flow f0dc96a            +0.056    0.000     +0.127    0         0      \-
final-8     GDS          flow 0faea4a            +0.102    0.000     +0.127    0         0      \-
final-10    GDS          flow 06ef6d4            +0.149    0.000     +0.127    0         0      2.037
synth-3     placement    flow 1d3deed, ties      +0.560    0.000     -0.684    \-        \-     1.947
                         shared in synthesis
final-16    GDS          flow 148f737            +0.154    0.000     +0.118    0         0      2.065
final-17    GDS          flow d466cb7            +0.154    0.000     +0.118    0         0      2.065
a1-rec      GDS (ECO)    A1, eco a37a0a8 on      +0.129    0.000     +0.117    0         0      2.065
                         final-17
b1-rec      GDS (ECO)    B1, eco a37a0a8 on      +0.065    0.000     +0.117    0         0      2.068
                         full-b3
a2-rec      GDS (ECO)    A2, eco a10ed5d on      +0.142    0.000     +0.069    0         0      2.066
                         A1
b2-rec      GDS (ECO)    B2, eco a10ed5d on      +0.074    0.000     +0.043    0         0      2.068
                         B1
a3-rec      GDS (ECO)    A3, eco b959d14 on      +0.138    0.000     +0.078    0         0      2.061
                         A2
b3-rec      GDS (ECO)    B3, eco b959d14 on      +0.071    0.000     +0.052    0         0      2.063
                         B2
==========  ===========  ======================  ========  ========  ========  ========  =====  =========

From final-3 on, slack and hold on the final layout are taken on extracted
wires with the kit's via resistance and the capacitance scaled by 1.12 at the
slow corner and 0.88 at the fast one, as sign-off takes them. Final-2's
figures are on the nominal extraction with the platform's via resistance,
which read its worst path 1.09 ns better than sign-off did (record of route-14
to final-10, section 3). The sign-off runs of final-6, final-8 and final-10 are
in the same record (sections 6 and 7); full-10 ends in SIGNOFF PASS with
+0.139 ns of setup and +0.127 ns of hold. Final-16's run full-16 is in its
own record (section 6). Final-17, the frozen layout, has its runs full-17 and
full-17b (SIGNOFF PASS, +0.158 ns setup, +0.117 ns hold) and revision B's
runs full-b2, b-power and full-b3 in record final-17, with the run of the
kit's extra DRC rules, drc-extra-17j (0 markers). Revisions A1 and B1 of
release 1.1 are in record rev1-eco; their rows are taken from the sign-off
runs a1-rec and b1-rec, which recorded their figures, at revision A's and
B's periods. Revisions A2 and B2 of release 1.2 are in record rev2-eco, with
their rows from the sign-off runs a2-rec and b2-rec. make signoff, run on a
clean checkout of commit 2231011 with an empty build folder, rebuilt both
and signed them off with the release bars (runs a2-rel and b2-rel, SIGNOFF
PASS, the same figures). Revisions A3 and B3 of release 1.3 are in record
rev3-eco, with their rows from the sign-off runs a3-rec and b3-rec (SIGNOFF
OPEN, the power goal open), so release 1.3 hands off A2 and B2: make signoff
on a clean checkout of commit d5c89fc signed them off again with the release
bars (runs a2-rel27 and b2-rel27, SIGNOFF PASS, the same figures). The kit's extra DRC rules found no
marker on A3's and B3's layouts (runs drc-extra-a3 and drc-extra-b3, record
rev3-eco, section 4). The final gate's rows of a fault count and the SDC
views that load without the sign-off installation are in record views-27
(runs gate-27 and views-27), with no layout changed.

The placed area holds the scan flops and the buffers of placement repair
(place-3: 67% of the core with the SRAMs). The synthesis slack is taken with ideal clocks and wire loads from fan-out,
before any repair. Hold
before the clock tree is at the SRAM data inputs and is repaired after the
tree, which is not built yet.
