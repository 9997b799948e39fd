.. ----------------------------------------------------------------------------
.. route-1.rst : scan, clock tree and first global routes
.. ----------------------------------------------------------------------------

==============================================
cts-1 to route-4: scan, clock tree and routing
==============================================

1 Scan and clock tree
=====================

Scan stitching gives 8 chains of 1,505 to 1,506 flops, split by position
along the core, with 6 lockup latches (sg13g2_dllrq_1) at the changes of
clock domain and no chain ending on one of the 18 synchronizer first stages.
The project's scan shift test passes on the netlist after the clock tree
("8 chains shifted, longest 1506 flops") and fails when one flop is taken out
of chain 5's expected order.

In cts-1 the worst setup paths ran from the ring domain through a lockup
latch into the receiver domain (u_ingest.u_fifo.memory[4][55]/SCD) with no
constraint on them, at -1.532 ns. The layout's own SDC now bounds
clk_ring to clk_rx, whose only paths are these scan paths, and cts-2 met
setup with +0.124 ns and hold with +0.207 ns (slow) and +0.100 ns (fast), with
1,938 of the 2,042 hold cells in u_cube.

2 Global routing
================

route-1 started with 13,927 tracks of overflow on the horizontal layers round
the detector and the north corridor, and on Metal2 and Metal4 in the 60 um gap
between the west end bank and the row buffers (141% of what detailed routing
can fill there). Lower global-route reserves took it to 17 tracks. final-1,
routed on RTL 1e98d7f with no reserve, had no router violations and no
antenna violations after 618 jumpers and 17 diodes, but missed hold after
extraction at the SRAM inputs (u_cube.u_bank_4.u_sram/A_DIN[32], -0.536 ns
slow, -0.221 ns fast), because the SRAM clock lead had shrunk to about 0.1 ns.

On the current RTL (eef33f7) route-4 stops at the gate before detailed routing
with 133 tracks of overflow at the west end. The table below lists the runs.

==========  ========  ==============  ==============  ==============  ========
Run         RTL       Stage           WNS / TNS (ns)  Hold slow /     Overflow
                                                      fast (ns)
==========  ========  ==============  ==============  ==============  ========
cts-1       1e98d7f   clock tree      -1.532 / -2.9   +0.204 / \-     \-
cts-2       1e98d7f   clock tree      +0.124 / 0      +0.207 / +0.100 \-
final-1     1e98d7f   GDS             +0.983 / 0      -0.536 / -0.221 0
route-2     eef33f7   global route    -1.121 / -85.9  +0.134 / \-     0
route-4     eef33f7   global route    +0.401 / 0      +0.187 / +0.100 133
==========  ========  ==============  ==============  ==============  ========

The figures of final-1 are on extracted parasitics and those of the other
runs on estimated wires. route-4's clock tree has 2.118 to 2.318 ns of
insertion delay and 0.200 ns of skew at the slow corner (estimated wires). Its
clock report fails on a clock-pin slew of 0.221 ns at u_det.u_row_1.u_sram
against 0.15 ns, and on 6 SRAM clock leads outside 0.25 to 0.75 ns. A gap of
120 um in place of 60 um at the west end took the overflow from 133 to 9 in
an experiment, which is the next run's fix.
