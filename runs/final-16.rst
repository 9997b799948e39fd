.. ----------------------------------------------------------------------------
.. final-16.rst : SRAM views, resets, ports and clock slew before the freeze
.. ----------------------------------------------------------------------------

==================================================================
final-11 to final-16: the last changes to revision A's layout
==================================================================

1 SRAM views and the shift-mode recovery path
=============================================

Every stage, report and synthesis now reads the kit's Liberty of the
single-port SRAMs. The platform's copies differ from the kit's only in the
outputs' max_capacitance, "6.4e-14" in a library whose unit is 1 pF, which
gave 1,088 false load limits. The LEF views are the same files, and the GDS
views differ only on the boundary layer (189/4).

With the kit's views the placed shift slack read -1.443 ns (run final-11,
first placement), as run flow4-b had read -0.882 ns. The path is a recovery
check from rst_core_n to the registers of bank 14's slice in shift mode:

::

    rst_core_n (in)                          0.036
    load_slew44320/X (sg13g2_buf_1)          0.187
    ... 14 slew buffers ...
    _4777_/X (sg13g2_mux2_2)                 2.709   reset bypass mux
    ... 41 slew buffers ...
    u_cube.u_bank_14.command_enable/RESET_B  9.143   against 7.700

Placement repaired setup with the func SDC alone, where test_mode holds the
reset bypass off, so the shift path from the port never reached the repair.
The design repair had built the core reset as a chain of slew buffers along
the channel, and the mux stood 2.7 ns of wire away from the pin. The same
chain is the reset recovery class of revision B's starting point (run
b-start, -0.140 ns at 8.0 ns). It was not understood in flow4-b because
with the platform's views the path happened to meet its bound.

The fixes, each at that cause:

* Placement repair reads the layout's own SDC (scan_en and test_mode free),
  as the later stages do.
* After global placement, the placement buffers on each reset net with over
  64 loads are taken out, the reset synchronizer and its bypass mux are put
  at the port's buffer, and the 2,357 loads of the core reset get a tree of
  584 buffers in 3 levels (flow/reset_tree.tcl).
* The layout's SDC holds signal nets to a transition of 1.0 ns, where the
  library allows 2.5 ns (9,120 pins of final-10 were over 1.0 ns).

2 Port cells
============

Placement had pulled port buffers towards their logic, and later repairs
rebuffered the port nets: on final-10, 75 cells of signal ports stood up to
2,544 um from their pins (all 64 rpt_data drivers among them). Each signal
port's buffer is now put at its pin after global placement, scan_en and
test_mode get one, and the port net is held. The final gate's new check
(final_port_cells, at most 100 um) fails on final-10 and passes on final-16.

3 Clock slew at the slow corner
===============================

Final-10 read 0.218 ns of clock slew at the slow corner against 0.15 ns,
on trunk nets of 1.1 to 1.9 mm driven by buf_16 and at the outputs of the
single-size clock gates, each loaded by a buf_16's 16 fF input. The runs are
listed below.

==========  ====================================================  ==========  ===========  ===========
Run         Change                                                Slew slow   Insertion    From mean
                                                                  (ns)        slow (ns)    (ns)
==========  ====================================================  ==========  ===========  ===========
final-10    \-                                                    0.218       2.134-2.589  0.289
final-11    tree wires at most 500 um, buf_8 roots, corner        0.150       2.486-2.886  0.263
            repair sizes clock drivers and copies the largest
final-13    as final-11, on final-12's placement                  1.238       2.266-3.493  0.874
final-14    corner repair sizes only                              0.223       2.338-2.656  0.163
final-15    far loads moved to a driver of the same arrival,      0.144       2.337-2.646  0.155
            smaller loads behind gates and largest drivers
final-16    as final-15, a far load kept behind its own clock     0.164       2.337-2.647  0.159
            gate
==========  ====================================================  ==========  ===========  ===========

In final-13 the copies of largest drivers, placed at their far loads,
lengthened the nets above them, and the registers' clocks spread by 0.87 ns.
In final-14 the worst pin (0.223 ns) was a leaf net that the tree builder
had routed 1.9 mm round the east bank for 0.63 mm of span, and the tracker's
gated tree root drove four inv_16 inputs (0.181 ns). Final-15 met the limit
at both corners, but its netlist was not equivalent to the RTL: the check
found 2,145 registers without a relation, because the repair had moved loads
between drivers of the same clock and arrival behind different clock gates.
The CTS netlist of the same run was equivalent. Final-16 moves a load only to
a driver behind the same gate, and misses the limit at two pins behind the
tracker's clock gate (0.164 ns): its tree root, a buf_16 behind the
single-size gate, drives four inv_16 inputs over 733 um, and the repair can
size neither side further. The miss is listed. The clock report reads func's clocks. Shift uses the same
tree, parasitics and gates, so its slews are the same.

4 Global routing
================

Final-11 and final-12 left one track of overflow on one vertical edge beside
the detector (x 1,350 to 1,390 um, y 688 um), with free tracks under it. The
reserves of Metal2 and Metal4 (0.05) were dropped in final-12 and final-13,
which routed with no overflow.

5 Results
=========

Final-16 is the layout of commit 148f737. Its figures are listed below
against final-10, on extracted wires with the kit's via resistance and the
capacitance scaled as sign-off scales it.

===========================================  =================  =================
Figure                                       final-10           final-16
===========================================  =================  =================
placed setup slack, func / shift (ns)        \-                 +0.867 / +1.161
corner repair, first to last round (ns)      \-                 -0.563 / +0.154
setup slack, slow (ns)                       +0.149             +0.154
hold slack, slow / fast (ns)                 +0.341 / +0.127    +0.354 / +0.118
clock slew, slow / fast (ns)                 0.218 / \-         0.164 / 0.105
clock insertion, slow (ns)                   2.134-2.589        2.337-2.647
registers from their mean, slow (ns)         0.289              0.159
port cells over 100 um from their pin        75                 0
router violations, unrouted nets             0, 0               0, 0
===========================================  =================  =================

Final-16's final netlist is equivalent to the RTL (equivalence check), its 8 scan
chains shift (longest 1,506 flops) and every control output is known after
reset from X. The full sign-off run of final-16 is full-16 (section 6).

6 Full sign-off run on final-16
===============================

The full run of the sign-off command on final-16 (full-16) passed 26 checks
and failed four, listed below. Setup slack was +0.158 ns and hold +0.117 ns
over both modes and the three corners, and equiv, rtl, gatesim, drc, lvs,
crossings, clocks, sdc and exceptions passed.

::

    FAIL  parasitics   2 of 152568 loaded nets have no or partial parasitics:
                       rx_data[15], rx_data[15]_buffered
    ERROR power        the parasitics do not fit the layout
                       (instance port_buffer_rx_data\[15\]:A not found)
    ERROR ir           as power
    FAIL  record       power_mw not measured; wire length 1.1908e+07 against
                       1.2189e+07 recorded from full-10
    SIGNOFF FAIL rcp (not signed off): 26 passed

The port buffer that flow/port_cells.tcl adds on an input with more than one
load takes its net's name, and for rx_data[15] that puts the bus index inside
the instance and net names. Sign-off's extraction does not map those names
back. The fix is to give the buffer and its net plain names, which changes the
frozen layout and is left to the next freeze. Two earlier attempts at this run
were stopped when the machine ran out of memory, once by a second sign-off run
started by a dry run of make signoff, whose recipe calls make.
