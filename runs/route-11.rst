.. ----------------------------------------------------------------------------
.. route-11.rst : global routing with the west channel widened
.. ----------------------------------------------------------------------------

=================================================
route-11: the west channel widened and kept clear
=================================================

1 Cause
=======

Run route-4 stopped at the gate after global routing with 133 tracks of
overflow in the final congestion table (129 after the reroutes of repair).
Most of it lay at the west end of the channel. Vertical edges between bank 7
and the row buffers (x 700 to 900 um, y 600 to 700 um) held 41 tracks, and
horizontal edges round the upper row buffer and under bank 1 (x 1100 to
1300 um, y 800 to 1000 um) held 49. Beside the flat west end bank, Metal2 and
Metal4 cross the channel only through the 60 um gap to the row buffers, or
through the 10 um strip between the bank and the die edge, and placement had
filled that gap with detector cells.

2 Fix
=====

The row buffers stand 120 um east of bank 7 (119.5 um once snapped to the
site grid). A placement blockage keeps cells out of the channel between the
bank and the row buffers over the row buffers' height, up to their west edge,
so the mouth of the gap between the two row buffers is free too. A second
one keeps cells out of a 60 um corner west of the detection list and 30 um
above its pin edge, where the wires to its west pins turn. The unit regions
count hard blockages as taken area, so the detector's region grows west
round bank 7 instead of packing tighter (commit 966f542). The floorplan
check gained the west channel's width (at least 115 um) and emptiness. It
failed on the placement of route-5 (38 cells at the mouth of the gap between
the row buffers) and passes on route-11.

Routing stops in two targets now. global-route runs global routing, its
timing report and the gate, which passes a miss listed in signoff/pending as
route_overflow or route_setup_slack. route runs detailed routing and refuses
any overflow, listed or not (commit 5f12020). On route-5's outputs the gate
failed with the overflow unlisted, passed with a route_overflow row, failed
with a route_setup_slack row that its slack meets, and the detailed gate
refused the listed overflow.

3 Result
========

The table below lists every run from the floorplan to global routing. Slack
and hold are the worst at the slow corner on global routes, with the repair
of the global-route stage done. Overflow is given in the final congestion
table and after the reroutes of that repair, which the gate counts. TNS was
0.000 ns in every run. Runtime is wall time from the floorplan to the gate on
6 threads.

==========  ==============================  ==========  ========  ========  ========
Run         Change                          Overflow    WNS (ns)  Hold      Runtime
                                            (tracks)              (ns)      (s)
==========  ==============================  ==========  ========  ========  ========
route-4     60 um gap                       133 / 129   +0.401    +0.214    not read
route-5     120 um gap, keep-out over       4 / 4       +0.018    +0.242    140
            bank 7's height
route-6     plus half density between and   \-          \-        \-        \-
            above the row buffers
route-7     keep-out to the row buffers,    2 / 7       +0.197    +0.232    285
            regions count blockages
route-8     route-7, beamformer at 70%      2 / 15      +0.098    +0.214    159
            fill
route-9     route-7, Metal3 reserve 0.05    2 / 7       +0.331    +0.235    161
route-10    route-7, detection list corner  6 / 6       +0.057    +0.227    136
            kept clear
route-11    route-10, keep-out over the     8 / 6       +0.211    +0.219    144
            row buffers' height
route-12    route-11, TopMetal1 strap       6 / 3       +0.144    +0.185    144
            pitch 151.2 um
route-13    route-11, row buffers 60 um     5 / 8       +0.205    +0.195    138
            apart
==========  ==============================  ==========  ========  ========  ========

Route-6 stopped in the clock tree step: the placer kept the half-density
areas empty, so no register stood within 200 um of the lower row buffer's
clock pin. Route-8, route-9, route-12 and route-13 were reverted, and
route-11 is the committed state. It places cells on 66.9% of the core with
the SRAMs (1.948 mm2 of cells, 2.013 mm2 after the global-route repair) and
passes the floorplan check. Its gate reads:

::

    FAIL route_overflow: 6 tracks of overflow, 32.58% of the tracks used
    PASS route_setup_slack: worst setup slack 0.211 ns at the slow corner

4 Open
======

The overflow left is one track on each of a few horizontal gcell edges. In
route-11 the final table has 8 of them at x 1260 to 1274 um above the upper
row buffer, and after repair 5 lie in the middle of the channel at x 2210 to
2333 um. Each of these edges, and the horizontal ones in the middle of the
channel in route-7 and route-9, lies in or next to a gcell that holds a
TopMetal1 supply strap (one every 37.8 um, at x = 23.68 + 37.8 n um), whose
via stacks take horizontal tracks on Metal3 and Metal5 in every row.
Route-12 removed every other strap pair. Its overflow stayed on the edges
beside the straps left at x 1271 and 2292 um and fell to 3 tracks, but a
sparser supply grid needs its own drop analysis, which was not run. In
route-13 the row buffers stood 20 um closer, which widened the bands above
and below them by 10 um each, and the overflow moved into the gap between
them instead.

The clock report on route-11's global routes (make clock-report with
CLOCK_DB at the global-routed database and CLOCK_PARASITICS = global) fails
at the slow corner. clk_core has 1.920 to 2.312 ns of insertion delay and
its registers lie within 0.261 ns of the mean, but the clock slew reaches
0.399 ns at clkbuf_leaf_686_clk_core/A (0.283 ns at the fast corner) against
0.15 ns, and banks 3, 6, 12 and 13 lead their registers by 0.152, 0.221,
-0.301 and 0.048 ns, outside 0.25 to 0.75 ns. The clock tree was not changed
in these runs.

Detailed routing, the repair on extracted wires, antenna repair, fill, the
final reports and the scan shift test on the final layout were not run,
because the gate refuses the overflow.
