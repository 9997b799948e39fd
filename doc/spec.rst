.. ----------------------------------------------------------------------------
.. spec.rst : specification of the cube processor
.. ----------------------------------------------------------------------------

==================================================
Range-Doppler-angle cube processor: specification
==================================================

1 Design
========

rcp turns one radar frame into at most 16 track reports. A frame is a cube of
64 pulses, each holding 4 antennas and 64 range bins of 16-bit complex
samples (512 kbit). The cube store holds exactly one cube, so a frame runs in
phases that follow each other:

1. Ingest windows the 64 pulses and writes them into the cube store at the
   receiver's rate.
2. The Doppler pass runs 64-point radix-4 FFTs in place along slow time, for
   every range bin and antenna.
3. The detector scans the range-Doppler map, and the beamformer measures the
   angle of each detection.
4. The tracker associates the detections with its 16 tracks and updates them.
   The report unit sends the track reports and raises irq_frame.

The ports, registers and resets are defined in the interface document. This
document defines the processing (section 4), the units and their interfaces
(sections 3 and 5), and the plan of clocks, floorplan and timing.

2 Sequence of a frame
=====================

The sequencer runs the phases of one frame at a time.

===========  =========================================  =====================================
Phase        Starts when                                Ends when
===========  =========================================  =====================================
ingest       the store is free (last read of the         the last beat of the frame is written
             previous frame done)
Doppler      ingest has ended and the previous frame's   the last butterfly result is written
             report and readback are done
detection    the Doppler pass has ended                  the scan, the beamformer and the
                                                         tracker update are done
report       detection has ended                         irq_frame, then the readback if armed
===========  =========================================  =====================================

The store is free again after the beamformer's last read, or after the
readback's last cube read when the cube readback is armed. Ingest of the next
frame then overlaps the report.

3 Cube store
============

3.1 Mapping
-----------

A sample s(a, r, p) is {Q[15:0], I[15:0]}. A 64-bit word holds one antenna
pair g (0 or 1): w(g, r, p) = {s(2g+1, r, p), s(2g, r, p)}. The word is stored
in bank b and address A as below, where ds(p) = (p[5:4] + p[3:2] + p[1:0]) mod 4
is the digit sum of the pulse index.

================  =========================
Field             Value
================  =========================
bank b (4 bits)   {r[0], g, ds(p)}
address (9 bits)  {r[5:1], p[5:2]}
================  =========================

Banks 0 to 7 hold r[0] = 0 and banks 8 to 15 hold r[0] = 1. After the Doppler
pass, Doppler bin d of range bin r sits at p = digit-reverse-4(d), which
reverses the order of the three base-4 digits of d.

3.2 Access pipeline
-------------------

A read takes exactly 4 cycles from the requester's address register to the
operand register: address crossbar into the bank slice's command register,
SRAM access, the slice's read register at the SRAM pins, and read crossbar
into the operand register. A write takes 2 cycles: write crossbar into the
slice's write register, then the SRAM write. The read crossbar has, for each
antenna pair g, one lane for each digit sum; lane (g, ds) selects the half
r[0] and carries one bank a cycle.

The store has five access ports. Ingest writes one word a cycle. The FFT
control reads and writes up to 8 words a cycle (the 4 points of a butterfly for
both pairs). Reader A (the detector, or the debug readback) and reader B (the
beamformer) each read one cell (r, p), which is both words w(0, r, p) and
w(1, r, p), a cycle. Readers A and B conflict only when their cells have the
same digit sum; reader B then wins and reader A is held for that cycle. The
sequencer never lets ingest, the FFT and the readers meet on the store.

3.3 Butterfly schedule
----------------------

The Doppler pass runs stage by stage (s = 0, 1, 2), group by group
(b = 0 to 15) and range bin by range bin (r = 0 to 63, fastest), one butterfly
issue a cycle. In stage s the butterfly combines the 4 points whose base-4
digit 2 - s takes the values j = 0 to 3, and the group number fills the other
two digits, high digit from b[3:2]:

=======  ==========================  =====================
Stage    Point j at p                Twiddle position t
=======  ==========================  =====================
0        {j, b[3:2], b[1:0]}         t = b (0 to 15)
1        {b[3:2], j, b[1:0]}         t = b[1:0]
2        {b[3:2], b[1:0], j}         none
=======  ==========================  =====================

Results are written back to the addresses of the points that were read (in
place), output q to the position of point q. The read-to-write latency L is
odd and below 64, so that the reads and writes of one cycle fall into opposite
halves of the store.

With 4 engines, engine e takes antenna e. With 2 engines, engines 0 and 1 take
pair 0 in a first pass of all three stages and pair 1 in a second pass. With 3
engines, engines 0 and 1 take pair 0 and engine 2 antenna 2 in the first pass,
writing its half word under the SRAM bit mask, and engine 2 takes antenna 3 in
the second pass.

4 Processing
============

All arithmetic is on two's complement integers. x >>> n is an arithmetic
shift right (floor division by 2^n). sat16(x) clamps x to -32,768 to 32,767.
round16(x) = sat16((x + 2^15) >>> 16). A complex value has a real part I and an
imaginary part Q.

4.1 Window and twiddles
-----------------------

The window is a periodic Hann window in 16 unsigned bits:
win[n] = min(65,535, round(65,536 x 0.5 x (1 - cos(2 pi n / 64)))), for n = 0
to 63, with round to nearest and ties away from zero.

The twiddle W64^k, k = 0 to 63, is the complex value
(round(16,384 x cos(2 pi k / 64)), round(-16,384 x sin(2 pi k / 64))) in 16
signed bits with 14 fraction bits, rounded to nearest with ties away from zero.

4.2 Doppler FFT
---------------

The ingest windows every sample of pulse p before it is written into the
cube store: x' = (x x win[p] + 2^15) >>> 16 for I and Q separately (never
overflows). The store therefore holds windowed samples, and every stage of
the pass takes the stored points unchanged. This gives the same results as a
window in the first stage, at a quarter of the multipliers.

The butterfly forms the 4-point DFT of its points a0 to a3 (18-bit results,
exact):

* X0 = a0 + a1 + a2 + a3
* X1 = a0 - j a1 - a2 + j a3
* X2 = a0 - a1 + a2 - a3
* X3 = a0 + j a1 - a2 - j a3

where j (I, Q) = (-Q, I). Output q is then multiplied by the twiddle
W = W64^e with e = (q x t) in stage 0, e = (4 x q x t) in stage 1 and e = 0 in
stage 2, and rounded with a scale of 1/4:

* I = round16(X.I x W.I - X.Q x W.Q)
* Q = round16(X.I x W.Q + X.Q x W.I)

W64^0 is (16,384, 0), so an output without twiddle is sat16((X + 2) >>> 2) for
each part. The total scale of the pass is the window's and 1/64. Because four
Hann coefficients 16 apart add up to 2, no stage output exceeds about 23,200,
and the saturation is never reached from stored samples.

4.3 Magnitude and CA-CFAR
-------------------------

The magnitude of a sample is m = max(|I|, |Q|) + (min(|I|, |Q|) >>> 1), in 16
unsigned bits (|-32,768| is 32,768). The cell magnitude M(d, r) is the sum of
the four antennas' magnitudes, clamped to 131,071 (17 bits).

The CA-CFAR runs along range within a Doppler row, with T = 1 << TRAIN_LOG2
training cells and G = GUARD guard cells on each side. The lagging window is
r - G - T to r - G - 1, and the leading window r + G + 1 to r + G + T. A window
fits when all its cells lie in 0 to 63. The noise sum S is the sum of both
windows' magnitudes when both fit, twice the leading window's sum when only it
fits, and twice the lagging window's sum when only it fits. Since
G + T is at most 15, at least one window always fits. The cell's CFAR hit is
(M << (5 + TRAIN_LOG2)) > SCALE x S, which is M > (SCALE / 16) x S / (2T).

4.4 Local maximum and detection order
-------------------------------------

The detector scans Doppler rows 63, 0, 1, ..., 63, 0 and range bins 0 to 63
within a row. A cell (d, r) is a detection when its CFAR hit is set and it
beats each of its 8 neighbours (d + dd mod 64, r + dr), dd and dr in -1, 0, 1.
It beats a neighbour when its magnitude is greater, or equal with the neighbour
at a later offset, that is dd = 1, or dd = 0 and dr = 1. A range neighbour
outside 0 to 63 has magnitude 0. Comparisons use the full 17-bit magnitude.

Detections are numbered in order of d from 0 to 63 and, within a row, of r.
The first 64 form the detection list, and a 65th or later sets the overflow
flag and is dropped.

4.5 Beamformer
--------------

For each detection (d, r), the beamformer takes the four samples x_a of
Doppler bin d (at p = digit-reverse-4(d)) and calibrates them with CALa = c:

* y.I = sat16((x.I x c.I - x.Q x c.Q + 2^13) >>> 14)
* y.Q = sat16((x.I x c.Q + x.Q x c.I + 2^13) >>> 14)

For k = 0 to 7 it pre-twiddles z_a = y_a x W32^(a x k), where W32^n = W64^(2n),
with each part formed as (sum of products + 2^13) >>> 14 without saturation,
and forms the 4-point DFT of z_0 to z_3 as in section 4.2 (Zq, exact, 19
bits). Beam m = k + 8q is Zq, and its power is P(m) = Zq.I^2 + Zq.Q^2, which
stays below 2^36 and is kept in a 38-bit field. The
detection's beam is the m of largest power, the lowest m on a tie. The angle
of beam m is m read as a signed 5-bit number (-16 to 15).

4.6 Detection list entry
------------------------

Each entry of the detection list is 64 bits, as below.

=========  =====  =================================
Bits       Width  Content
=========  =====  =================================
[5:0]      6      range bin r
[11:6]     6      Doppler bin d
[28:12]    17     magnitude M
[33:29]    5      beam m
[63:34]    30     power P(m)[37:8]
=========  =====  =================================

4.7 Tracker
-----------

The tracker holds 16 tracks. A track has a state (free, tentative,
confirmed), range R (12 bits unsigned, 6 fraction bits), range rate V (12 bits
signed), Doppler bin D (6 bits), angle A (11 bits signed, 6 fraction bits),
angle rate U (11 bits signed), a hit count and a miss count (3 bits each). A
detection's measured range is r << 6, and its angle is its beam angle << 6.

A frame's update runs in four steps.

1. Prediction. Every track that is not free predicts R' = clamp(R + V, 0,
   4,095) and A' = clamp(A + U, -1,024, 1,023).
2. Association. Detections are taken in list order. A detection is in the gate
   of a track that is not free when |(r << 6) - R'| <= RANGE << 6,
   dd <= DOPPLER and |(angle << 6) - A'| <= ANGLE << 6, where dd is the
   circular distance min(|d - D|, 64 - |d - D|). Its distance to the track is
   |(r << 6) - R'| + |(angle << 6) - A'| + (dd << 6). It takes the gated track
   of least distance that no earlier detection has taken, the lower track index
   on a tie. A detection with no such track is left unassociated.
3. Update. A track that took detection (r, d, angle), with residuals
   er = (r << 6) - R' and ea = (angle << 6) - A', becomes
   R = clamp(R' + ((ALPHA x er) >>> 8), 0, 4,095),
   V = clamp(V + ((BETA x er) >>> 8), -2,048, 2,047),
   A = clamp(A' + ((ALPHA x ea) >>> 8), -1,024, 1,023),
   U = clamp(U + ((BETA x ea) >>> 8), -1,024, 1,023), D = d, the hit count
   rises by one (saturating at 7) and the miss count is cleared. A tentative
   track whose hit count is then at least CONFIRM becomes confirmed. A track
   that is not free and took no detection coasts: R = R', A = A', and the miss
   count rises by one (saturating at 7); it is freed when the miss count is then
   at least MISSES.
4. New tracks. Unassociated detections, in list order, each start a tentative
   track in the free slot of lowest index (slots freed in step 3 included),
   with R = r << 6, A = angle << 6, V = U = 0, D = d, one hit and no miss. A
   new track is tentative whatever CONFIRM is. A detection that finds no free
   slot is dropped and counted.

Every track is free after rst_core_n.

5 Units
=======

The block is one flat level. Its units are listed below with the cell counts
planned for four engines. Measured counts are kept in the runs record.

================  ================  ================================================  =========  ======
Instance          Module            Function                                          Memories   Cells
================  ================  ================================================  =========  ======
u_ingest          rcp_ingest        receiver interface, FIFO of 8 words, markers,                2,000
                                    window
u_cube            rcp_cube          16 bank slices, read and write crossbars          16 x 1P    14,000
                                                                                      512x64
u_fft_ctrl        rcp_fft_ctrl      butterfly schedule, addresses, twiddle indexes               1,000
u_eng_0 to 3      rcp_fft_engine    radix-4 butterfly, twiddle, scaling                          18,000
                                                                                                 each
u_det             rcp_detector      magnitude, CA-CFAR, 3x3 local maximum             2 x 2P     5,000
                                                                                      512x16
u_bf              rcp_beamformer    32-beam angle search                                         6,000
u_dlist           rcp_det_list      detection list and beamformer queue               1 x 1P     500
                                                                                      64x64
u_trk             rcp_tracker       16 tracks, association, alpha-beta update                    8,000
u_rpt             rcp_report        report beats, irq_frame, debug readback                      1,000
u_ring            rcp_ring          ring node, handshake, register file                          1,500
u_seq             rcp_sequencer     frame phases, clock-gate enables                             500
================  ================  ================================================  =========  ======

SRAMs, clock gates (sg13g2_slgcp_1) and synchronizers sit behind wrappers. The
SRAMs' A_DLY and B_DLY pins are tied to 1 and their BIST ports are tied off.

The first synthesis (run synth-1) gave 155,176 cells and 1.978 mm2, against
about 111,000 cells and 1.40 mm2 planned. With the window moved from the four
engines into the ingest, synthesis gives 122,905 cells (103,330 without
buffers and inverters) and 1.636 mm2 (run synth-2). With tie cells shared in
synthesis, the floorplan reads 124,095 cells and holds 125,780 once each tie
has its place (104,717 without buffers and inverters), 1.649 mm2 before scan
(runs synth-3 and final-16). These counts replace the plan of about 111,000
cells. The beamformer is the largest departure from the plan (21,201 cells). It must form 8 products of
16 x 16 bits and 8 squares of 19 bits in every cycle to evaluate 4 beams a
cycle, and about 6,000 cells cannot hold them in this library.

6 Throughput
============

The budget below is for four engines and the latest case that can occur. Two
adjacent Doppler rows hold at most 32 strict 3x3 maxima, so the worst case is
32 detections on alternate range bins in each of Doppler rows 61 and 63.

==========================================  =======  =======
Phase                                       Cycles   Limit
==========================================  =======  =======
Doppler pass, 2 + 3 x 16 x 64 issues + L    3,081    4,096
Detector scan, 66 x 64 cells plus pipeline  4,264
Detector stalls for beamformer reads        64
Beamformer tail after the scan, bound       384
Tracker tail after the last detection       100
Report, 17 beats with rpt_ready high        25
Rest of the frame                           4,837    4,900
==========================================  =======  =======

The Doppler count runs from the pass's start pulse to the cycle before its
done pulse. The 2 cycles ahead of the issues are the start pulse and the
controller's first cycle, and the read-to-write latency L is 7 cycles, 4 for
the read and 3 in the engine (butterfly, twiddle product, rounding), with the
write issued straight from the engines' result registers. L is odd, so the
reads and writes of one cycle use opposite halves of the store, and a point is
read by the next stage at least 249 cycles after it was written. The testbench
measures 3,081 Doppler cycles in every frame and at most 4,636 cycles for the
rest of the frame in the worst case (bench run test=worst, RTL of commit
eef33f7). With two or three engines the pass makes two rounds of 3,072
issues, and the count is 2 + 2 x 3,072 + L = 6,153 in every frame (run
engines-28, make engine-benches at commit cec6026).

The testbench prints FIGURE doppler_cycles (the header's count) and FIGURE
rest_cycles (clk_core cycles from the frame's last receiver beat to irq_frame,
less the Doppler count) for every frame. The rest count therefore also holds
the FIFO crossing of the last beat.

7 Clocks, resets and modes
==========================

The clocks are listed below. The SDC names each clock after its port.

==========  ===================  ======================  ============================================
Clock       Source               Frequency               Notes
==========  ===================  ======================  ============================================
clk_core    host subsystem,      120 MHz (A),            insertion delay at most 3.0 ns at the slow
            north                125 MHz (B)             corner, balanced with the host subsystem
clk_rx      receiver, south      62.4 MHz                asynchronous to clk_core
clk_ring    host subsystem,      20 MHz                  asynchronous to clk_core
            north
==========  ===================  ======================  ============================================

Each engine, the beamformer and the tracker have a clock gate, enabled by the
sequencer and forced on by scan_en. The beamformer's and the tracker's gates
are also open while the core is in reset, so that their control flops are
cleared even when the reset synchronizer starts at 0 at power-up and gives no
asserting edge. The receiver crossing is an asynchronous
FIFO of 8 words with Gray pointers. The ring crossing is a request toggle
through a synchronizer with its data held stable, and the answer returns the
same way. Every crossing is bounded by set_max_delay of at most 8.0 ns with
set_false_path -hold.

Each domain's own reset is asserted asynchronously and released through a
synchronizer that test_mode bypasses. A reset of another domain reaches the
logic it clears as a synchronized level, on synchronous logic only. Either
rst_rx_n or rst_core_n resets both halves of the ingest FIFO, and either
rst_ring_n or rst_core_n both halves of the ring handshake. What each reset
does and its minimum length are given in the interface document, section 6.

The modes are func (clk_core at 120 MHz in A's configuration and 125 MHz in
B's) and shift (all three clock ports at 25 MHz in phase, with scan_en and
test_mode at 1). In func, scan_en and test_mode are 0.

8 Floorplan
===========

The outline is a 5:1 rectangle with its long edges north and south. Its core
is (synthesized cell area before scan + 2.629 mm2 of SRAM) / 0.58, and the die
is at most 7.0 mm2, with a core margin of about 10 um. The outline computed
from the first synthesis is kept in the runs record.

* An SRAM's signal pins lie on its bottom edge. The north strip holds 7 banks
  at R0, pins facing south into the channel, and the south strip 7 banks at
  MX, pins facing north. The last two banks lie flat (784 x 191 um) in the
  channel at its west and east ends, halfway up. Banks with r[0] = 0 are north
  and west, the others south and east.
* Each strip has a pin corridor of about 100 um after its third bank from one
  end, about 500 um off the middle. The north corridor is west of the middle
  and the south one east of it.
* Bank slices sit at their banks' pins. The long-axis buses (about 1,100 wires
  on each side of the middle) run in two bands along the strips on Metal3 and
  Metal5.
* The engines and u_fft_ctrl are in the middle of the channel. The detector
  and its row buffers are west of them, the beamformer and the detection list
  east. The tracker, report unit and ring node are at the north corridor, the
  ingest at the south corridor.
* Pins are on Metal2 or Metal4 in the corridors. The east and west edges have
  none.
* The grid has Metal1 rails, Metal5 horizontal stripes (crossing the SRAMs'
  Metal4 supply pins) and TopMetal1 vertical stripes over the whole height,
  which are the block's supply pins. Nothing is drawn on TopMetal2. Static IR
  drop is at most 3% per rail.
* clk_core's pin sits in the gap between north banks nearest the middle of the
  edge, and its trunk is a double-width Metal5 wire along the middle of the
  channel. The farthest sink is about 4.3 mm of wire from the pin, about
  1.8 ns of the 3.0 ns insertion budget on Metal5.
* Placement density in the engines and the tracker stays at or below 65%, to
  leave room for resizing in revision B.

9 Timing budgets
================

The SRAM's clock to A_DOUT is 6.5 ns at the slow corner, 6.84 ns with the 5%
late derate. At 8.0 ns, after 0.24 ns of uncertainty and 0.32 ns of scan-flop
setup, about 0.6 ns remains for the wire into the slice's read register (about
1.0 ns at 8.333 ns), so that register sits within 100 um of the SRAM pins. The
read crossbar has a full cycle for its selection and up to about 4 mm of
repeated wire. The SRAM inputs need 0.85 to 1.09 ns of hold at the slow
corner. The SRAM clock pins are clocked about 0.5 ns ahead of the slice
registers, and the rest is repaired with a 0.1 ns margin, for which up to 2,400
delay cells are budgeted in u_cube.

The port budgets count from the mean clock arrival at the registers, as listed
below.

===============================================  ==========  ==================
Ports                                            Clock       Budget in func
===============================================  ==========  ==================
rx_data, rx_valid, rx_sop, rx_sof, rx_ready      clk_rx      7.2 ns in and out
rpt_data, rpt_valid, rpt_ready, irq_frame        clk_core    3.6 ns in and out
ring_in, ring_out                                clk_ring    25 ns in and out
scan_in, scan_out, scan_en, test_mode            clk_core    10 ns in shift
===============================================  ==========  ==================

Every input is driven by sg13g2_buf_4 and every output loads 20 fF. In func
the scan flops take D, so scan_in has no budget there and is bounded by an
8.0 ns maximum delay, as the resets are.

10 Test
=======

Scan has 8 chains, balanced by flop count within 5%, stitched by location
after global placement. Lockup latches (sg13g2_dllrq_1) join chains across
clock domains. Each chain starts and ends on clk_core registers, with its
receiver and ring registers between the two halves of its core registers, so
the scan ports are timed on clk_core alone. No chain, and no part of a chain
in one domain, ends on a synchronizer's first stage. The SRAMs are not on the
chains.

11 RTL freeze
=============

The RTL is frozen at commit eef33f7, the last change to the RTL and the
design description. The first full sign-off runs on the routed layout called
for changes to the constraints and the layout scripts only. From here on, an
RTL change needs a reason from a report, a review or a failing test, and is
recorded in the table of the design review.

12 Netlist and layout freeze
============================

The netlist and the layout of revision A are frozen at run final-17. The
last change to their scripts and constraints is commit d466cb7, and make on
any later commit of this project rebuilds the same database with the same
thread count. Revision B starts from that database (build/rcp/final.def)
and may only resize cells, and add or move at most 2% of its instances, with
no new flops. The RTL, floorplan, macro placement, pins, power grid and clock
tree structure stay as revision A has them.

Final-17 differs from final-16 only in the names of one port buffer and its
net: the buffer on rx_data[15] is port_buffer_rx_data_15 and drives
rx_data_15_buffered, since sign-off's extraction does not map a bus index
inside a name back to the layout. The placement of every instance is the
same in both (sign-off's layout tables of runs full-16 and full-17 match with
those two names mapped).

Revision B's instance count is that of revision A's final layout without
fill cells (the kit has no tap cells): its standard cells, antenna diodes and
SRAMs. A cell added or moved by an ECO round counts once against 2% of it.

13 Release 1.1: functional ECO
==============================

Release 1.1 fixes three interface faults of the frozen RTL (design review,
findings F1 to F3) as a late functional change on the routed databases of
both revisions. Revision A1 is revision A's final layout (run final-17) with
the change, at clk_core 8.333 ns. Revision B1 is revision B's final layout
(run full-b3) with the same change, at 8.0 ns. The RTL, scripts and
constraints of A and B stay as they are, so that make still rebuilds both.

The change is held in eco/ as two patches that make applies to a copy of the
sources in build/rev1/src: the tests and the model first, then the RTL fix.
The copy is synthesized with revision A's synthesis script. The registers
whose fan-in changes are found by comparing the new synthesis with the routed
netlist, net by net, on random patterns of the registers, ports and SRAM
outputs, and by structure where a net is almost constant on them. Their new
cones are copied into the routed database down to the nets that it already
holds, gates left without a load are removed, the new cells are placed by
their loads and repaired, and the changed nets are routed again. The final
netlist must be equivalent to the patched RTL.

The targets of the ECO are listed below. They come on top of the limits of
each revision's base, which its sign-off configuration includes unchanged.

==========================================  =====================================
Target                                      A1 and B1
==========================================  =====================================
Cells added plus cells moved, fill apart    at most 0.1% of the start's instances
                                            (151 of 151,386 for both)
Flops added                                 none
Frozen against the start                    ports, pins, pin order, outline and
                                            the clock tree
B1 against revision A's final layout        at most 2% added or moved, no new
                                            flop, SRAMs and power grid unchanged
Equivalence                                 final netlist equal to the patched RTL
==========================================  =====================================

Static IR drop of A1 and B1 is measured with the block fed where the chip's
TopMetal2 straps would cross its TopMetal1 straps, under the assumption that
the chip runs horizontal TopMetal2 straps of each net on a 200 um pitch, VDD
and VSS alternating (integration notes, section 3.3).

14 Release 1.2: clock-tree and noise ECO
========================================

Release 1.2 is a late ECO on the routed databases of release 1.1. Revision
A2 is revision A1 with it, at clk_core 8.333 ns, and revision B2 is revision
B1 with it, at 8.0 ns. The RTL does not change: A2's and B2's final netlists
must stay equivalent to release 1.1's patched RTL. The ECO is a scripted
stage in eco/ (``eco/rev2_layout.tcl``), run twice on each start.

14.1 Clock tree
---------------

The root buffer of the tracker's gated clock (behind the clock gate
u_cg_trk.u_cg) drives two inverters to the west and three to the east. Its
load is split: a second root buffer beside the first takes the east side
from the root net, and the first keeps the west side. The new buffer is a
tree cell; every other tree cell keeps its place and its sinks, and the
changed tree nets are routed with the tree's own rule. The clock report
then has to meet its limits at the slow and the fast corner, in func and in
shift: 0.15 ns of slew at every tree pin, at most 3.0 ns of insertion,
registers within 0.30 ns of their clock's mean, and each SRAM's clock 0.25 to
0.75 ns ahead of the registers round it at the slow corner.

14.2 Noise on asynchronous resets and clocks
--------------------------------------------

A switching neighbour can put a glitch on a net that should stand still. On
an asynchronous reset net that glitch can clear registers in the middle of a
frame, and on a clock net it can clock them. The project's glitch check
(``flow/glitch_check.py``, with its net tables from ``flow/glitch_nets.tcl``)
bounds the glitch on the following victim nets:

- every net that reaches an asynchronous set or clear pin through
  combinational cells, back to a register (the reset synchronizers' outputs),
  a port (rst_core_n, rst_rx_n, rst_ring_n and test_mode) or a tie cell; this
  covers the port buffers, the reset trees and their repeaters, and the test
  bypass muxes;
- every net of the three clock trees, from each clock port through its
  buffers, inverters and clock gates.

Nets driven by tie cells are listed and not judged: tie cells have no
timing tables from which a holding strength could be read.

The coupling capacitances are taken from the project's extraction of the
final layout at the fast corner (the kit's rules, scaled as sign-off scales
the fast corner), where slews are shortest. For each victim net the peak
noise, as a share of the supply, is bounded twice and the smaller bound is
taken:

- the resistive bound: each aggressor k ramps the full supply in its slew
  over 0.8 (the slew is read from 10% to 90%), and the current that it
  injects through its coupling capacitance Cc_k flows through the victim's
  holding driver (R_drv) and the victim's wire from the driver to the
  coupling node (R_k): V / VDD <= sum over k of (R_drv + R_k) x Cc_k x 0.8 /
  slew_k. R_drv is the slope of the driver's delay table over its load at
  the smallest input slew, divided by ln 2, the larger of rise and fall; an
  input port is held by the driving cell of the constraints (buf_4). The
  aggressor's slew is its driver's at the fast corner in func; an aggressor
  whose driver is untimed in func takes the smallest slew timed for a cell
  of its kind.
- the charge-sharing bound: V / VDD <= sum of Cc_k / (sum of Cc_k + the
  victim's ground capacitance). Pin capacitances are left out, which makes
  the bound larger.

The bound is 0.30 of the supply at every victim net. The kit's libraries
carry no noise-immunity data, so the bound is taken from the static noise
margin of the receiving CMOS inputs (register reset and clock pins, buffer
and inverter inputs), whose switching threshold lies near half the supply;
0.30 keeps about 0.2 of the supply between the glitch and that threshold.
This margin was not characterised for the kit. The check is conservative in
two ways that are known: the holding resistance is read from switching
delays, which are slower than a driver that only holds its level, and every
aggressor is taken to switch at once in the same direction. It is
optimistic in one that is known too: the kit's extraction rules give a
coupling capacitance only for neighbours at the minimum spacing (0.21 um on
Metal3, for example) and count wider neighbours as ground, so the check
reads no noise from neighbours one track or more away, and none at all on
the nets that take the wide-spacing rule. Their real coupling at three
times the spacing is smaller than at the minimum, but not zero.

A net over the bound is mended at its cause: its driver is resized to a
stronger drive of the same kind (``eco/noise_fix.py`` takes the smallest size
whose resistive bound falls under 0.85 of the bound), and where even the
largest drive would not bring it there, the net is also routed anew with a
rule of three times the layers' spacing. The ECO's first stage mends the
nets over the bound in the start; its second stage mends those that the
first stage's new routes put over it.

14.3 Targets
------------

==========================================  =====================================
Target                                      A2 and B2
==========================================  =====================================
Cells added plus cells moved, fill apart    at most 0.1% of the start's instances
                                            (151 of A1's 151,401 and of B1's
                                            151,400)
Flops added                                 none
Frozen against the start (A1, B1)           ports, pins, pin order, outline,
                                            logic, placement and the clock tree;
                                            the new tree buffer, the three
                                            inverters that it drives and the
                                            moved cells listed as exceptions
B2 against revision A's final layout        at most 2% added or moved, no new
                                            flop, SRAMs and power grid unchanged
Equivalence                                 final netlist equal to the patched
                                            RTL, with test_mode at 0 and at 1
Clock report                                every limit of section 14.1, both
                                            corners, func and shift
Glitch check                                every judged net within 0.30 of the
                                            supply
==========================================  =====================================

15 Release 1.3: power-recovery ECO
==================================

Release 1.3 lowers the workload power of the routed databases of release
1.2 without giving timing margin away. Revision A3 is revision A2 with the
ECO, at clk_core 8.333 ns, and revision B3 is revision B2 with it, at 8.0 ns.
The RTL does not change, so A3's and B3's final netlists must stay equivalent
to release 1.1's patched RTL with test_mode at 0 and at 1. The ECO is a
scripted stage in two steps (``eco/rev3_layout.tcl`` and
``eco/rev3_settle.tcl``).

15.1 Power at the workload
--------------------------

Power is the sign-off power check's figure: the bench's workload run on the
final netlist, with the activity of every pin, extracted parasitics and the
typical corner. The goal is 5% below each start.

========  ============  ===========
Revision  Start         Goal
========  ============  ===========
A3        A2, 75.6 mW   at most 71.8 mW
B3        B2, 77.6 mW   at most 73.7 mW
========  ============  ===========

Only cell sizes can change on a frozen layout. Of A2's power, 46% is taken
by the registers' clock pins and 11% by the SRAMs, which no size change
reaches. The buffers and inverters of the clock trees take 25% (leaf level
13%, root and trunk 9%, SRAM clock chains 2%), switching every cycle, and
are the ECO's subject. Data-path buffers and gates take 17%, most of it in
the wires of the repair buffers, and a size change there is worth at most
0.3 mW (record rev3-eco, section 1, runs a2-power and b2-rec).

15.2 Smaller clock-tree drivers
-------------------------------

Each buffer and inverter that drives a clock-tree net is a candidate, the
SRAM clock chains included. A cell on a trunk net (the nets of the clock
trunk rule) keeps its size, because its trunk would be routed anew and the
router was seen to lead such trunks round long detours. A candidate never
goes below the size at which its net stays under 0.85 of the glitch bound
of section 14.2, read from the start's glitch check with the driver's
resistance scaled to the smaller size (``eco/power_floors.py``).

The first step takes every candidate one size down at once, times the layout
on the start's parasitics, gives back the cells that break a guard, and
repeats until no guard is broken; further steps go on until no candidate is
left. A cell given back keeps its size. The second step reads the first
step's extraction, gives back the cells whose new routes broke a guard, and
mends the nets that went over the glitch bound, as in section 14.2.

Each guard lies inside its limit by the margin that the new routes were
seen to take:

================================  ==========  ==========  ========================
Guard                             Limit       Guard       Cell given back
================================  ==========  ==========  ========================
Slew at every clock-tree pin,     0.15 ns     0.135 ns    nearest smaller cell
slow corner                                               above the pin
Register from its clock's mean    0.30 ns     0.27 ns     nearest smaller cells
                                                          above the latest
                                                          registers
SRAM lead over the registers      0.25 to     0.27 to     above the registers, or
round it, slow corner             0.75 ns     0.73 ns     above the SRAM pin
Setup slack of each end, both     see 15.3    0.25 ns     on the launch clock
corners, func and shift                       band        path first
Hold slack of each end, both      0.04 ns     0.08 ns     on the capture clock
corners, func and shift                       band        path first
================================  ==========  ==========  ========================

An end whose slack lies above its band at the start must stay above it, and
an end under its band must not lose slack. The setup band of 0.25 ns is
chosen from the ends near the limit: at the start it holds 39 ends of A2 and
231 of B2 at the slow corner, so the band keeps every other end at least
0.10 ns above the worst slack, and the worst ends themselves lose nothing
in the ECO's own timing. The new routes of the first step were seen to take
up to 0.017 ns of setup and 0.023 ns of hold, which the second step takes
back where it breaks a band.

15.3 Targets
------------

==========================================  =====================================
Target                                      A3 and B3
==========================================  =====================================
Workload power                              section 15.1
Setup slack, slow corner                    at least +0.12 ns (A3) and +0.06 ns
                                            (B3)
Hold slack, slow and fast corners           at least +0.04 ns, func and shift
Endpoints under 0.25 ns of setup slack      given before and after
Cells added plus cells moved, fill apart    at most 0.1% of the start's instances
Flops added                                 none
Frozen against the start (A2, B2)           ports, pins, pin order, outline,
                                            logic, placement and the clock tree;
                                            each resized tree cell listed as an
                                            exception (generated by
                                            ``eco/frozen_except.py`` and checked
                                            against the layouts)
B3 against revision A's final layout        at most 2% added or moved, no new
                                            flop, SRAMs and power grid unchanged
Equivalence                                 final netlist equal to the patched
                                            RTL, with test_mode at 0 and at 1
Clock report                                every limit of section 14.1, both
                                            corners, func and shift
Glitch check                                every judged net within 0.30 of the
                                            supply
==========================================  =====================================

15.4 Hand-off
-------------

The power goal of section 15.1 is a goal of A3's and B3's sign-off
configurations, so a revision that misses it is not signed off, whatever
its other checks show. The release then hands off the lowest-power
revisions that sign off with the release bars. In release 1.3 A3 and B3
miss it (73.885 and 75.933 mW, record rev3-eco), and the revisions handed
off are A2 and B2 (section 14).
