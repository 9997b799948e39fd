.. ----------------------------------------------------------------------------
.. eco-1.rst : revision B, round 1, drivers of long wires resized
.. ----------------------------------------------------------------------------

====================================================
eco-1: round 1 of revision B, sizing of long wires
====================================================

1 Cause and fix
===============

Run b-start found 148 endpoints failing at 8.0 ns, all at the slow corner in
func, with -0.197 ns of worst slack. Most of the failing paths cross the
channel on 0.2 to 0.4 pF of wire behind inv_1, inv_2, buf_1 or buf_2 drivers,
which reach 1.0 to 1.5 ns of slew because the library's own transition limit
of 2.507 ns asked no repair to size them. The worst path, from u_fft_ctrl's
read point to bank 9's command address, spent 3.9 ns in three such stages.

Round 1 (``eco/round_1.tcl``) reads the parasitics that sign-off's own
extraction gives for revision A's final layout (``eco/extract_corners.tcl``,
the kit's rules and per-cut resistance, byte for byte the SPEF of run
full-10), and resizes cells and swaps pins only, aiming 0.1 ns past setup.
The clock-tree drivers and clock nets are left alone. Hold was already above
the 0.1 ns margin at both corners, so no hold cell was placed. Unchanged cells
are put back where the round found them and locked while the resized ones
are legalised, and the nets of every changed or moved cell are routed anew.

The first version aimed 0.05 ns past setup and ran hold repair whatever the
hold slack. It reached +0.015 ns after routing, and the hold repair padded 231
endpoints that already met the margin with 194 buffers, so both were changed.

2 Result on final-10
====================

Round 1 was developed on final-10, before revision A was frozen. The repair read +0.088 ns before routing and the layout's own timing read
+0.041 ns after it, on a new extraction of the routed round. The sign-off
command's slack and electrical checks on this layout (run b-slack-1) passed:

::

    PASS  electrical   19 of 19 items passed, 2241 s
    PASS  slack        39 of 39 items passed, 2242 s
    figures: period_ns=8 setup_slack_ns=0.043776 hold_slack_ns=0.12634

The worst slack of each corner and mode is listed below in ns, as sign-off
read it in run b-slack-1, against run b-start.

=====  ======  ===============  ===============  ===============  ===============
Mode   Corner  Setup, b-start   Setup, eco-1     Hold, b-start    Hold, eco-1
=====  ======  ===============  ===============  ===============  ===============
func   slow    -0.197           +0.044           +0.342           +0.340
func   typ     +1.834           +1.887           +0.216           +0.215
func   fast    +2.654           +2.717           +0.127           +0.126
shift  slow    +0.228           +0.295           +0.342           +0.340
shift  typ     +3.228           +3.287           +0.215           +0.215
shift  fast    +4.891           +4.924           +0.127           +0.126
=====  ======  ===============  ===============  ===============  ===============

The b-start figures are the layout's own timing on sign-off's parasitics,
which read 13 ps below sign-off on A's final layout.

3 Cells on final-10
===================

The round's changes against revision A's final layout are counted by
``eco/check_frozen.py`` and listed below. Fill cells are left out of every
count, and the budget is 2% of 148,027 instances.

=====================================  =======
Change                                 Count
=====================================  =======
Resized                                663
Added                                  0
Moved                                  87
Added or moved, against 2,960          87
Registers and latches, A and B         12,057
=====================================  =======

Of the resizes, 643 are up a size or more: 128 inv_1 to inv_2, 99 buf_1 to
buf_2, 72 a21oi_1 to a21oi_2, 64 inv_2 to inv_4, 56 buf_2 to buf_4 and 45
scan flops from sdfrbpq_1 to sdfrbpq_2 among them. The 87 moved cells are
resized cells that the repair itself placed anew, and 1,660 nets were routed
anew with no router violation. SRAM placement and the power grid are
unchanged.

4 Result on the frozen database, final-16
=========================================

On final-16 the same script started from -0.163 ns (run b-start, section 8),
resized 570 cells, added none, moved 128 and routed 1,409 nets anew. The
repair read +0.100 ns before routing, and the next round's start read
-0.023 ns (TNS -0.026 ns) on sign-off's extraction of the routed round, so
round 1 alone misses 8.0 ns on final-16 by 23 ps. Hold stayed at +0.117 ns
at the fast corner, so no hold cell was placed. Round 2 (run eco-2) closes
the rest.

5 Unchecked and open
====================

* The project's clock report still reads 0.218 ns of clock slew at the slow
  corner at clkbuf_leaf_0_clk_core/A, as on revision A's final layout, since
  the round leaves the tree alone. The fast corner reads 0.137 ns.
* Sign-off's frozen, goals, equivalence and layout checks did not run on this
  round alone, and sign-off's slack check did not run on round 1 of final-16.
* The 26 resizes down were chosen by the repair and were not reviewed one by
  one.
