.. ----------------------------------------------------------------------------
.. final-17.rst : plain port buffer names, the freeze and its sign-off runs
.. ----------------------------------------------------------------------------

=====================================================
final-17: revision A's frozen layout and its sign-off
=====================================================

1 Change from final-16
======================

The full sign-off run of final-16 (full-16, record final-16, section 6)
failed its parasitics, power, IR drop and record checks on one net pair:
the port buffer that the layout adds on an input with more than one load
took its net's name, and for rx_data[15] that put the bus index inside the
instance and net names (port_buffer_rx_data[15], rx_data[15]_buffered),
which sign-off's extraction does not map back to the layout.

Commit d466cb7 names the buffer and its net with plain characters
(port_buffer_rx_data_15, rx_data_15_buffered). Make rebuilt the layout from
placement on (final-17, 8 threads). Nothing else changed:

* sign-off's layout tables of full-16 and full-17 are equal line for line
  once the two names are mapped, so every instance stands where it stood;
* the routed wire length is the same, 11,907,913.67 um in both runs;
* the layout's own figures are those of final-16, listed below.

===========================================  =================
Figure (run final-17)                        final-17
===========================================  =================
setup slack, slow (ns)                       +0.154
hold slack, slow / fast (ns)                 +0.354 / +0.118
clock slew, slow / fast (ns)                 0.164 / 0.105
clock insertion, slow (ns)                   2.337-2.647
registers from their mean, slow (ns)         0.159
port cells over 100 um from their pin        0 of 158
router violations, unrouted nets             0, 0
global routing overflow (tracks)             0
===========================================  =================

Its final netlist is EQUIVALENT to the RTL (eqcheck, scan_en and test_mode
held at 0), its 8 scan chains shift (longest 1,506 flops, simulator) and
every control output is known after reset from X (reset-x). The clock slew
at the slow corner stays listed (clock_slew in the pending list).

Final-17 is the frozen layout of revision A (specification, section 12).

2 Full sign-off run full-17
===========================

``signoff run signoff/rcp.toml -j 8 --record`` on final-17 (full-17) passed
every check that had a figure to judge; it ended in SIGNOFF FAIL only
because the four pending rows of full-16 no longer had a miss to hold
("nothing fails under the pending row: remove the row"). Those rows were
removed. Excerpt of its figures:

::

    PASS  parasitics   0 of 152568 loaded nets have no or partial parasitics,
                       at each of the three corners
    PASS  power        75.59 mW on the run test=workload, mode func, typ
                       (internal 53.69, switching 21.87, leakage 0.033;
                       clock 18.24, macros 7.99); 100 % of 512754 pins
                       annotated
    PASS  ir           VDD 0.084 % (1.01 mV), VSS 0.115 % (1.38 mV) against
                       3 %, static, fed over the 235 TopMetal1 pin shapes of
                       each rail
    PASS  slack        39 of 39: setup +0.158 ns, hold +0.117 ns over func
                       and shift at three corners
    PASS  lvs, drc, routing, antenna, grid, macros, equiv, rtl, gatesim,
          crossings, clocks, sdc, exceptions, constrained, electrical,
          corners, coverage, mutants, goals
    figures: wire_length_um=1.1908e+07 power_mw=75.595 setup_slack_ns=0.15838
             hold_slack_ns=0.11745 excepted_endpoints=5683

The record check wrote its 16 figures to runs/signoff.csv. The closing
sign-off run of final-17 with the pending list as committed is full-17b
(section 3).

3 Closing sign-off run full-17b
===============================

See section 3 of this record once the run has ended.
