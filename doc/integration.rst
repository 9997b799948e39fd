.. ----------------------------------------------------------------------------
.. integration.rst : notes for integrating rcp into the chip
.. ----------------------------------------------------------------------------

==================================================
Range-Doppler-angle cube processor: integration
==================================================

1 Placement in the chip
=======================

rcp is one hard block in the slot between the receiver's digital front end
(south) and the host subsystem (north). Its die is a 5:1 rectangle of
5,916.00 x 1,183.20 um (run synth-1). Signal pins lie on the north and south
edges only, in two pin corridors about 100 um wide and about 500 um off the
middle (the north one west of the middle, the south one east of it). clk_core
enters in the gap between the north banks nearest the middle. The east and
west edges have no pins.

The block uses Metal1 to Metal5 for signals, and its supply pins are the
vertical TopMetal1 straps over its whole height. TopMetal2 is left to the
chip, which joins the straps from above.

2 Clocks and resets
===================

The three clocks are asynchronous to each other and need no phase relation.
clk_core's insertion delay inside the block is at most 3.0 ns at the slow
corner, and the chip balances it with the host subsystem's tree. The port
budgets count from the mean clock arrival at the block's registers, so the
chip's clock tree must deliver clk_core, clk_rx and clk_ring to the block's
pins with the latency that its timing model states.

Each reset can be asserted at any time, without a clock, and must stay low for
at least its minimum length (rst_core_n 150 ns, rst_ring_n 150 ns, rst_rx_n
50 ns). What each reset clears is listed in the interface document, section 6.
The receiver may keep sending during rst_rx_n or rst_core_n, because rx_ready
is low until both halves of the FIFO are out of reset.

3 Host software
===============

The host configures CFAR, GATE, FILTER and CAL0 to CAL3 between frames, and
sets CTRL.READBACK before the first beat of the frame that is to be read back.
The node address on the ring is 4'h3. After each frame the host receives one
header beat and one beat for each live track on rpt_data, and irq_frame pulses
for one clk_core cycle after the last of them. A readback follows irq_frame.
The host must keep rpt_ready high for the throughput figures to hold. A long
stall of rpt_ready delays the next frame's Doppler pass, and the receiver is
held off once the FIFO is full.

4 Test
======

In shift mode (test_mode and scan_en at 1) all three clocks run at 25 MHz in
phase and the scan flops form 8 chains from scan_in to scan_out. The SRAMs are
not on the chains and keep their BIST ports tied off. scan_out is low while
test_mode is 0.

5 Hand-off views
================

Each revision is delivered as the files below, written by ``make views``
(revision A) and ``make views-b`` (revision B) from the final layout.

=====================  ======================================================
File                   Contents
=====================  ======================================================
rcp.gds                layout, pins on their drawing datatype
rcp.lef                abstract: signal pins on Metal2 and Metal4, supply pins
                       on TopMetal1, obstructions on Metal1 to Metal5
rcp.v                  final netlist
rcp_CORNER.spef        parasitics at slow, typ and fast (capacitance 1.12,
                       1.0 and 0.88 times the nominal extraction)
rcp_CORNER.lib         timing model in func at slow, typ and fast
rcp_func.sdc           func constraints, with the revision's clk_core period
rcp_shift.sdc          shift constraints
=====================  ======================================================

The timing models hold setup and hold with the block's own 5% derates, but
their clock-to-output and clock insertion delays are nominal. The chip's
timing must therefore derate the block's cell delays by 0.95 early and 1.05
late, as the block's SDC does, and must not derate its checks. Each model is
written from the func constraints without the input drivers, so an input's
arcs start at an ideal edge at the pin.
