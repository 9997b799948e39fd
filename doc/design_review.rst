.. ----------------------------------------------------------------------------
.. design_review.rst : review findings and their cover
.. ----------------------------------------------------------------------------

==================================================
Range-Doppler-angle cube processor: design review
==================================================

1 Findings
==========

The plan was reviewed before design work by working concrete cases through it.
Each finding below states the failing case, its severity, the fix taken into
the specification, and the testbench run or flow run that covers it. Testbench
runs are named by their plusargs (for example test=resets).

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The ingest FIFO was reset from one side only. With both Gray pointers at
       5, rst_rx_n alone changes three pointer bits at once and the core side
       reads up to 31 stale words. With 15 words queued, rst_core_n alone left
       rx_ready high and later beats overwrote the queue.
     - high
     - Either reset clears both halves of the FIFO. rx_ready stays low until
       both halves are out of reset, the frame in ingest is dropped, and
       ingest restarts at the next rx_sof. Minimum reset lengths cover three
       cycles of the slowest clock cleared.
     - test=reset_rx, test=reset_core and test=reset_all (each reset alone
       with words queued and mid-frame, at the minimum length, in each cycle of
       a word's crossing, first beat after release); the random-start reset run
   * - R2
     - The ring handshake was reset from one side only. After an odd number
       of accesses, rst_core_n alone cleared the core's toggle and a held
       write ran again after release. rst_ring_n alone started an access that
       nobody sent, and a packet that arrived during rst_core_n ran later.
     - high
     - Either reset clears both halves of the handshake. While the core half
       is in reset the node answers with status 2'b10 and runs nothing.
     - test=reset_core, test=reset_ring, test=ring (a packet during
       rst_core_n, each reset in mid-handshake, every register read back, a
       packet right after release)
   * - R3
     - About 10,000 flops and 100,000 other cells need 1.45 to 1.6 mm2 of
       cells, which puts the core at 58% over the 7.0 mm2 limit.
     - high
     - The FIFO is cut to 8 words and the die stays at 7.0 mm2. A starting
       utilization above 58% is a listed miss with its figure.
     - the first synthesis report by unit and the outline computation in the
       runs record
   * - R4
     - The debug cube readback was overwritten by the next frame, because
       rx_ready rose at the beamformer's last read, and the readback and
       ingest could meet on one single-port bank.
     - medium
     - The readback is armed before the frame, and the store is released only
       after the readback's last cube read.
     - test=readback (cube readback while the next frame is offered at full
       rate)
   * - R5
     - The detector holds the read lane of its row's digit sum in every cycle,
       so a beamformer read of that digit sum could wait 64 cycles or take the
       detector's word.
     - medium
     - A lane carries one bank a cycle. A beamformer read on the detector's
       lane holds the detector for one cycle, at most 64 cycles a frame.
     - assertion in the cube store that no lane carries two banks in a cycle,
       active in every run; test=worst
   * - R6
     - Two tentative tracks at range 20 and 22 both took one detection at 21
       and were both confirmed, so one target was reported twice.
     - medium
     - Association is exclusive: detections in list order each take the
       nearest gated track that no earlier detection took, ties to the lower
       index. The model follows the same rule.
     - test=overflow (two tracks and one detection in both gates); the model
       comparison in every run
   * - R7
     - Three engines were rejected although the requirements accept 2 to 4.
     - medium
     - Three engines are accepted. Engine 2 writes half words under the bit
       mask, and the pass takes two rounds as with two engines.
     - short benches with 2 and 3 engines in continuous integration
   * - R8
     - The strip arrangement did not fit. Pins lie on the bottom edge, so the
       north strip must be R0 and the south strip MX. A corridor in the middle
       leaves room for only 6 banks a strip, and standing end banks (784 um)
       do not fit the 780 um channel.
     - medium
     - North strip R0, south strip MX, corridors after the third bank about
       500 um off the middle on opposite sides, end banks lying flat.
     - the placed-floorplan check in continuous integration
   * - R9
     - With the 5% derate and scan-flop setup only about 0.6 ns remains for
       the SRAM read at 8.0 ns, and the SRAM inputs need 0.85 to 1.09 ns of
       hold at the slow corner, so about 1,200 inputs need delay cells.
     - medium
     - The SRAM clock pins are clocked about 0.5 ns early, and up to 2,400
       hold cells are budgeted in the cube store.
     - routed slack of the SRAM read stage at 8.333 and 8.0 ns; hold cell
       count in the runs record (not yet routed)
   * - R10
     - With the corridor off the middle the farthest sink is about 4.3 mm of
       wire, and a Metal3 trunk takes 2.85 to 3.05 ns with the derate, at or
       over the 3.0 ns limit.
     - medium
     - clk_core's pin in the gap nearest the middle and a double-width Metal5
       trunk (about 1.8 ns).
     - insertion-delay measurement after the clock tree (not yet built)
   * - R11
     - The worst case of 64 detections in the last two rows cannot occur,
       because two adjacent rows hold at most 32 strict 3x3 maxima.
     - low
     - The worst case is 32 detections in each of Doppler rows 61 and 63, and
       the throughput table keeps 384 cycles of beamformer tail as a bound.
     - test=worst, FIGURE rest_cycles
   * - R12
     - A foreign reset applied on asynchronous clear pins clears flops that
       feed running logic. A write enable that collapses at a clk_core edge
       can leave a register half loaded (0x0F written as 0x10 reads 0x1F), and
       rst_core_n can drop rx_ready at any phase of clk_rx.
     - high
     - A reset from another domain is applied as a synchronized level on
       synchronous logic only, never on an asynchronous clear. Pointers and
       toggles are delayed one stage more than that level, so the far side is
       cleared before it can read reset values as a transfer.
     - test=reset_rx, test=reset_core, test=reset_ring (resets in each cycle
       of a crossing transfer, registers read back); the crossing check of the
       final netlist (not yet run)
   * - R13
     - With 15 magnitude bits, two strong on-axis targets of 40,000 and 60,000
       both saturate at 32,767, and the tie rule then reports the wrong range
       bin.
     - medium
     - The magnitude keeps 17 bits through the CA-CFAR and the 3x3
       comparison. The row buffers hold the two upper bits of each entry in
       flops beside the SRAM.
     - test=overflow (a directed scene with stored samples of 10,000 and
       15,000 in range bins 20 and 21 on all four antennas; the detection and
       the new track must be at range bin 21)
   * - R14
     - The window moved from the engines' first stage into the ingest (an
       architecture change, reviewed again). Windowing at the ingest stores
       exactly what the first stage used to compute, for all 65,536 inputs
       and 64 coefficients, and L = 7 keeps the corner turn free of conflicts
       (no conflict over all 3,072 issues; L = 8 gives 3,064). The report
       header still changes, because its Doppler count falls from 3,083 to
       3,081 cycles, and the rest of the frame grows by the ingest's added
       stage.
     - low
     - The bit-exact claim covers track beats and readbacks. The header's
       count and the throughput figures were measured again, and the
       specification states L, the count and the new sizes.
     - every bench run (the model comparison masks only the measured count);
       runs synth-2 and place-3
   * - R15
     - The minimum length of rst_rx_n, 48 ns, is 0.08 ns short of three
       clk_rx cycles (3 x 16.026 ns = 48.08 ns).
     - low
     - The minimum is 50 ns.
     - test=reset_rx at the minimum length of 50 ns

2 Findings of the layout closure
================================

The routed layout of revision A was reviewed again before its freeze, by the
project's own clock report, final gate and timing runs at revision B's clock,
and by the full sign-off runs. Each finding below is given in the same form as in section 1.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - Clock slew at the slow corner read 0.218 ns against 0.15 ns, on trunk
       nets of 1.1 to 1.9 mm and at the outputs of the single-size clock
       gates, which drove a buf_16's 16 fF input.
     - medium
     - No tree wire is longer than 500 um, and each tree has a buf_8 root.
       The corner repair on the routed layout sizes clock drivers, moves the
       far load of a largest driver to a driver of the same arrival, and
       makes the loads of gates and largest drivers smaller where they have
       room.
     - clock report of final-16 (0.164 ns slow at the tracker's gated tree
       root, 2 of 17,960 pins over the limit and listed; 0.105 ns fast;
       insertion 2.337 to 2.647 ns)
   * - L2
     - The starting utilization, counted from synthesis at 62.3%, is 63.31%
       of the core as the floorplan holds the netlist before scan, against
       58%.
     - low
     - Tie cells are shared in synthesis (62.53%). Two other attempts gained
       nothing. The miss stays listed, and the specification's cell counts
       are the measured ones.
     - runs synth-3 to synth-5 and final-16
   * - L3
     - The platform's copy of the single-port SRAM Liberty gives the outputs'
       load limit in the wrong unit, so stages repaired against 1,088 false
       limits. With the kit's views the placed shift slack read -1.443 ns: in
       shift, rst_core_n reached the core registers through a chain of about
       55 slew buffers (9.1 ns against its 8.0 ns bound), because placement
       repaired func alone.
     - high
     - Every stage reads the kit's views. Placement repairs on the layout's
       own SDC, the reset synchronizer and its bypass mux stand at the
       port's buffer, and the core reset is a tree of 584 buffers.
     - runs final-11 and final-12 (placed shift slack +1.161 ns)
   * - L4
     - Port buffers stood up to 2,544 um from their pins (the 64 rpt_data
       drivers among them), so the port timing rested on wire outside the
       corridors.
     - medium
     - Each signal port's buffer is put at its pin after global placement and
       its port net is held. The final gate checks 100 um.
     - final gate of final-16 (0 of 158 ports over 100 um)
   * - L5
     - check_setup counts the 8 scan chain heads' SCD pins as unconstrained in
       func, where scan_in is bounded by set_max_delay alone.
     - low
     - None: the locked limits budget the scan ports in shift only, and
       sign-off accepts the bound. The item stays listed.
     - final gate of final-16, run full-16
   * - L6
     - At revision B's clock, final-10 missed setup on 148 endpoints by up to
       0.197 ns, on long nets with small drivers (slews up to 1.5 ns) and on
       the core reset's chain.
     - medium
     - Revision A holds signal transitions to 1.0 ns and builds the reset
       tree (L3). Revision B's rounds resize the rest.
     - runs b-start and eco-1
   * - L7
     - The full sign-off run of final-16 could not extract two nets, nor
       measure power and IR drop: the port buffer added on rx_data[15] took
       its net's name, with the bus index inside the instance and net names,
       which the sign-off extraction does not map back.
     - medium
     - The port buffer and its net get plain names (port_buffer_rx_data_15,
       rx_data_15_buffered). The layout is otherwise the same, and is frozen
       again as final-17.
     - run full-17 (parasitics at every corner, power 75.59 mW, IR drop
       0.115%), record final-17
   * - L8
     - Revision B's power check ran the workload at revision A's 8.333 ns
       while B signs off at 8.0 ns, so power and IR drop of B were not
       judged (run full-b2).
     - low
     - B's configuration passes the bench's period plusarg to the workload
       (period_ns=8.0).
     - run b-power (77.59 mW, IR drop 0.120%), run full-b3
   * - L9
     - The kit's extra DRC rules, which whole runs leave out above 10,000
       cells, had never run to the end on a final layout: five of their six
       parts ran on final-2 (run full-1, stopped by a full disk), and a run on
       final-17 beside full-17b was stopped after 93 minutes for want of
       memory.
     - low
     - make drc-extra runs drc alone with the extra rules on revision A's
       final layout, at 8 threads, with no other sign-off run beside it.
     - run drc-extra-17j (862 rules, 0 markers, 9,722 s), record final-17

3 Findings after release 1.0
============================

A reading of the frozen RTL against the interface document found the three
interface faults below. They are fixed as a late functional change on the
routed databases of both revisions, giving revisions A1 and B1 (the
specification, section 13). Each test was run on the frozen RTL first and
failed there (make rev1-tests-frozen, record rev1-eco, section 1).

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - The report stream did not say whether a readback follows. With frames
       back to back, a host that sets CTRL.READBACK to 1 after irq_frame of
       frame N and to 0 after irq_frame of N+1 arms frame N+2, because N+1
       sampled CTRL before irq_frame of N. The host then reads N+2's header
       and tracks as cube words.
     - medium
     - Header bits 12:11 carry the readback mode armed for the frame, the
       value that the sequencer sampled at its first beat.
     - test=readback: 11 frames back to back, CTRL.READBACK written 4 times
       before and 4 times after irq_frame, every header field against the
       model and the beats after each header against what it announces
   * - F2
     - rst_ring_n cleared u_ring.header asynchronously while clk_core could
       still be taking the address and write flag, two to three core cycles
       after ring bit 54. Part of the address could clear, so CAL1 (0x09)
       could be half loaded or CTRL (0x01) take the data.
     - low, rare
     - The header has no reset, like the data field. Neither is read before
       a full header has shifted in.
     - test=reset_ring: rst_ring_n asserted in each of 6 core cycles after
       the request toggle, for writes and reads, with every register read
       back; assertion a_request_stable holds address, write flag and data
       from the toggle to the core's access
   * - F3
     - rx_ready stayed high for up to 3 clk_rx edges after rst_core_n fell,
       and the beats taken then were dropped when the FIFO pointers cleared,
       losing the frame that they start.
     - low
     - rst_core_n also resets the receiver half asynchronously: the
       receiver's reset synchronizer takes rst_rx_n and rst_core_n together,
       so rx_ready falls at the assertion and rises after release through
       that synchronizer.
     - test=reset_core: rst_core_n asserted at 10 phases of one clk_rx
       period while a beat is offered in every cycle; no beat may be taken
       while it is low, and the next frame is checked against the model

4 Findings after release 1.1
============================

Release 1.1 listed three weak points of its own (record rev1-eco, section
7, and the clock_slew row of the open items). They are closed by the
clock-tree and noise ECO of release 1.2, giving revisions A2 and B2 (the
specification, section 14; record rev2-eco).

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - No.
     - Weak point
     - Severity
     - Fix
     - Checked by
   * - W1
     - The clock report's slew at the inputs of the tracker's gated tree was
       0.164 ns against 0.15 ns at the slow corner in A, B, A1 and B1: the
       root buffer behind the single-size clock gate drove 0.26 pF at
       0.127 ns of its own slew.
     - low
     - A second root buffer beside the first takes the three inverters to
       the east from the root net; the first keeps the two to the west.
     - make clock-report on A2 and B2: every limit met at both corners, in
       func and in shift (worst slew 0.143 ns slow, 0.099 ns fast on A2)
   * - W2
     - Coupling noise on asynchronous reset nets was checked by nothing.
       Since F3, rst_core_n clears the receiver's reset synchronizer
       asynchronously, so a glitch there resets the receiver half in the
       middle of a frame. The new glitch check found 11 reset nets of A1
       and 12 of B1 over 0.30 of the supply (worst 0.482): in A1 ten of
       them stem from A's own reset trees and one from F3's new path, in B1
       all twelve from B's.
     - medium
     - Each net over the bound gets a stronger holding driver, and those
       whose wire resistance alone keeps them over it (three in A2, two in
       B2) also a rule of three times the spacing; a second stage mends the
       nets that the first one's new routes put over the bound.
     - make glitch-check-a2 and glitch-check-b2 (worst 0.292 and 0.291);
       make glitch-check-fails on a copy with twenty times the coupling
       on rst_core_n
   * - W3
     - The equivalence checks held test_mode at 0 and the scan shift
       simulation keeps the resets high, so F3's change to the test bypass
       of the receiver's reset synchronizer was checked by nothing.
     - low
     - The final netlists are also proved equal to the patched RTL with
       test_mode at 1 and scan_en at 0.
     - make equivalence-a2-test and equivalence-b2-test; make
       equivalence-test-fails on a copy whose bypass takes rst_rx_n alone

5 Findings after release 1.2
============================

The power breakdown of A2 and B2 at the workload (record rev3-eco, section
1) shows that the registers' clock pins take 46% of the block's power and
the SRAMs 11%, and that no size change on the routed layouts reaches them.
The power-recovery ECO of release 1.3 recovers 2.3% on A3 and 2.2% on B3
(3.2% on A3 in an attempt that was not signed off), short of its 5% goal. The items below need the RTL and a new layout. They
are open in this release and none was tried; each saving is an estimate from
A2's activity (run a2-power), counting the clock-pin power of the registers
whose output changes in under 1% of the clock cycles.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - No.
     - Finding
     - Severity
     - Candidate fix
     - Saving, estimate
   * - P1
     - 864 of u_det's 1,298 registers are idle over the workload, and
       most of them have an enable, but u_det has no clock gate.
     - medium
     - A clock gate on the detector's enabled registers, with its enable
       from the sequencer's phase.
     - up to 4.3 mW
   * - P2
     - Every register of u_rpt (384), u_ring (283) and nearly every one of
       u_fft_ctrl (254 of 270) is idle over the workload, and none of the
       three units has a clock gate.
     - medium
     - A clock gate in each unit, opened while a report, a ring transfer
       or an FFT pass runs.
     - up to 4.4 mW together
   * - P3
     - u_dlist, u_seq and u_ingest hold 215 idle registers without a clock
       gate.
     - low
     - Clock gates on their enabled registers.
     - up to 1.0 mW
   * - P4
     - The 2,240 bank registers of u_cube are clocked in every cycle and
       none is idle over the workload.
     - low
     - Gating the write and read pipelines by phase, where a bank is not
       in use.
     - not estimated
   * - P5
     - The 16 cube SRAMs take 7.6 mW at the workload; how many of their
       accesses the processing needs was not examined.
     - low
     - Accesses only where the data is used.
     - not estimated
