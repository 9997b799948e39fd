.. ----------------------------------------------------------------------------
.. interface.rst : ports, registers and reset behaviour of rcp
.. ----------------------------------------------------------------------------

==================================================
Range-Doppler-angle cube processor: interface
==================================================

rcp takes one radar frame at a time from the receiver, and after each frame
sends a header and its track reports to the host subsystem, followed by an
optional debug readback. It is configured and observed through a one-bit
register ring. This document defines what is seen at the ports and in the
registers. The arithmetic of the processing is defined in the specification,
section 4.

1 Ports
=======

The ports are listed below. Inputs are sampled and outputs are launched on the
rising edge of the clock named.

========================  =====  =====  ==========  ==========================================
Port                      Dir    Width  Clock       Function
========================  =====  =====  ==========  ==========================================
clk_core                  in     1                  core clock, 120 MHz (A), 125 MHz (B)
rst_core_n                in     1      async       core reset, active low
clk_rx                    in     1                  receiver clock, 62.4 MHz
rst_rx_n                  in     1      async       receiver reset, active low
clk_ring                  in     1                  register ring clock, 20 MHz
rst_ring_n                in     1      async       ring reset, active low
rx_data                   in     64     clk_rx      receiver beat
rx_valid                  in     1      clk_rx      beat valid
rx_sop                    in     1      clk_rx      first beat of a pulse
rx_sof                    in     1      clk_rx      first beat of a frame
rx_ready                  out    1      clk_rx      beat accepted when high with rx_valid
rpt_data                  out    64     clk_core    report beat
rpt_valid                 out    1      clk_core    report beat valid
rpt_ready                 in     1      clk_core    report beat taken when high with rpt_valid
irq_frame                 out    1      clk_core    frame done, one-cycle pulse
ring_in                   in     1      clk_ring    register ring input
ring_out                  out    1      clk_ring    register ring output
scan_in                   in     8      clk_*       scan chain inputs (shift mode)
scan_out                  out    8      clk_*       scan chain outputs, low unless test_mode
scan_en                   in     1                  scan shift enable, 0 in functional mode
test_mode                 in     1                  test mode, 0 in functional mode
========================  =====  =====  ==========  ==========================================

The three clocks are asynchronous to each other. rx_ready, rpt_valid and
ring_out come from flops. Both handshakes follow the usual rule: a beat is
transferred in every cycle in which valid and ready are high together, valid
must not wait for ready, and a valid beat is held unchanged until it is taken.

2 Receiver interface
====================

2.1 Beat order
--------------

A frame is 64 pulses of 128 beats, 8,192 beats in all. A sample
s(a, r, p) of antenna a, range bin r and pulse p is {Q[15:0], I[15:0]} in two's
complement. Beat k (0 to 127) of pulse p carries the antenna pair
g = k[0] of range bin r = k[6:1], as shown below.

=============  ==============================
rx_data bits   Content
=============  ==============================
[15:0]         I of antenna 2g
[31:16]        Q of antenna 2g
[47:32]        I of antenna 2g+1
[63:48]        Q of antenna 2g+1
=============  ==============================

rx_sop is high on beat 0 of every pulse, and rx_sof is high on beat 0 of
pulse 0. Both are read only on beats that are transferred.

2.2 Frame acceptance and markers
--------------------------------

The ingest expects the next beat of the frame at position (p, k). A beat is in
order when rx_sop equals (k = 0) and rx_sof equals (p = 0 and k = 0). The
outcome of each beat is given below.

==========================================  ==============================================
Beat                                        Outcome
==========================================  ==============================================
in order, while a frame is open             stored; the frame is complete after beat 8,191
rx_sof and rx_sop high, any state           opens a new frame at pulse 0, beat 0; a frame
                                            in progress is dropped and counted as an error
out of order otherwise, frame open          the frame is dropped and counted as an error;
                                            beats are discarded up to the next rx_sof
any beat while no frame is open             discarded, unless it opens a frame
==========================================  ==============================================

A marker error count (8 bits, saturating) is kept in the STATUS register.
rx_sof without rx_sop is out of order. A dropped frame leaves the cube store
partly written, and nothing is processed or reported for it.

2.3 Holding off the receiver
----------------------------

Beats pass through a clock-crossing FIFO of 8 words. After the last beat of a
frame has been taken into the FIFO, the core stops reading the FIFO until the
last cube store read of that frame (the beamformer's last read, or the last
read of the cube readback when it was armed). At most 8 further beats are
therefore accepted, and rx_ready then stays low. rx_ready is also low while
either half of the FIFO is in reset (section 6).

3 Report interface
==================

3.1 Frame reports
-----------------

After the tracker has updated its tracks for a frame, the report unit sends one
header beat and then one beat for each live track (tentative or confirmed), in
increasing track index. irq_frame is high for exactly one clk_core cycle, in the
cycle after the last beat of the frame report has been taken (after the header
when no track is live). A debug readback, when armed, follows irq_frame.

The header beat is defined as follows.

=============  =======  ====================================================
Bits           Width    Content
=============  =======  ====================================================
[63:62]        2        2'b11, header
[61:46]        16       frame number, counting processed frames from 0 after
                        rst_core_n, wrapping
[45:39]        7        detections in the list (0 to 64)
[38]           1        detection overflow (more than 64 detections)
[37:33]        5        live tracks after the update (0 to 16)
[32:26]        7        detections dropped because no track slot was free
[25:13]        13       Doppler pass cycles of this frame, from the pass's start
                        to its last write, saturating at 8,191
[12:11]        2        CTRL.READBACK as sampled for this frame (section 3.2),
                        which tells whether a readback follows irq_frame
[10:0]         11       zero
=============  =======  ====================================================

The host learns from bits 12:11 of each header which readback follows that
frame's reports, and must read the beats after irq_frame by that field, not by
the CTRL value that it last wrote. With frames back to back, a frame can
sample CTRL before irq_frame of the frame ahead of it.

A track beat is defined as follows. Fixed-point fields have 6 fraction bits.

=============  =======  ====================================================
Bits           Width    Content
=============  =======  ====================================================
[63:62]        2        state: 2'b01 tentative, 2'b10 confirmed
[61:58]        4        track index
[57:46]        12       range, unsigned, range bins (6.6)
[45:34]        12       range rate, signed, range bins a frame (6.6)
[33:23]        11       angle, signed, beams (5.6)
[22:12]        11       angle rate, signed, beams a frame (5.6)
[11:6]         6        Doppler bin of the last associated detection
[5:3]          3        hit count, saturating at 7
[2:0]          3        miss count since the last hit
=============  =======  ====================================================

3.2 Debug readback
------------------

CTRL.READBACK (section 5) is sampled when the core takes the first beat of a
frame (rx_sof) from the FIFO, and arms a readback for that frame. The readback
is sent through rpt_data after irq_frame, as plain 64-bit data beats with the
same handshake. With rpt_ready high, a readback takes about two clk_core cycles
a beat, and the receiver stays held off during a cube readback (section 2.3).

===========  ====================================================================
READBACK     Beats
===========  ====================================================================
0 or 3       none
1 (cube)     8,192 beats: beat {d[5:0], r[5:0], g} carries the word of antenna pair
             g, range bin r and Doppler bin d after the Doppler pass, laid out as in
             section 2.1
2 (list)     one beat for each entry of the detection list, in list order, laid out
             as in the specification, section 4.6
===========  ====================================================================

4 Register ring
===============

4.1 Packet format
-----------------

The ring is one bit wide on clk_ring. ring_in is 0 when idle. A packet is 56
bits, sent first bit first, with each field sent most significant bit first.

==========  ======  ====================================================
Bit index   Width   Field
==========  ======  ====================================================
0           1       start, 1
1 to 4      4       node address
5           1       write (1) or read (0)
6 to 13     8       register address
14 to 21    8       gap, sent as 0 and passed unchanged
22 to 53    32      data
54 to 55    2       status
==========  ======  ====================================================

rcp is node address 4'h3. A packet must follow the end of the previous one by
at least 8 idle bits.

4.2 Node behaviour
------------------

The node passes every bit from ring_in to ring_out with a delay of exactly one
clk_ring cycle, so a packet leaves the node unchanged in length and position.
In a packet addressed to the node, the node replaces fields as follows.

================================  ======================================================
Case                              Outcome
================================  ======================================================
read, core running                data replaced by the register value; status 2'b01
write, core running               data passed; the write takes effect within 8 clk_ring
                                  cycles after the status; status 2'b01
core half in reset at bit 13      data passed; no access; status 2'b10
rst_core_n or rst_ring_n          status 2'b10 when the node is still running; a write
asserted after bit 13             may or may not have taken effect, and the data of a
                                  read is undefined
other node address                nothing replaced
================================  ======================================================

Status 2'b00 is sent by the host and comes back unchanged when no node
answered. Because rst_core_n reaches the ring half through a synchronizer, a
core reset asserted within three clk_ring cycles before bit 54 can still be
answered with 2'b01. The release of rst_core_n reaches the node through the
core's reset synchronizer and two more synchronizers, so a packet whose bit 13
comes within 3 clk_ring cycles after rst_core_n rises can still be answered
with 2'b10.

After rst_ring_n rises, the node needs 2 clk_ring cycles before it sees a start
bit, so the host must wait at least 3 cycles. A packet cut by rst_ring_n is
lost, and the host must not send its remaining bits after the reset ends. A write to a read-only or unmapped address is executed without
effect, and a read of an unmapped address returns 0, both with status 2'b01.
While rst_ring_n is low, ring_out is 0.

5 Registers
===========

Registers are 32 bits wide. Their flops are in the core domain and are reset by
rst_core_n alone. Fields not listed read as 0.

=======  ========  ======  =========================================  ===========
Address  Name      Access  Fields                                     Reset
=======  ========  ======  =========================================  ===========
0x00     ID        RO      [31:0] identification 0x5243_5001          0x52435001
0x01     CTRL      RW      [1:0] READBACK: 0 none, 1 cube,            0x00000000
                           2 detection list, 3 none
0x02     STATUS    RO      [15:0] frames processed, wrapping;         0x00000000
                           [23:16] marker errors (saturating); [24]
                           detection overflow of the last frame;
                           [31:25] detections in the last frame's
                           list (0 to 64)
0x03     CFAR      RW      [1:0] TRAIN_LOG2 (training cells a side    0x00003009
                           are 1 << TRAIN_LOG2); [4:2] GUARD (guard
                           cells a side); [15:8] SCALE (unsigned,
                           4 fraction bits)
0x04     GATE      RW      [3:0] RANGE (bins); [7:4] DOPPLER (bins);  0x00000324
                           [11:8] ANGLE (beams)
0x05     FILTER    RW      [7:0] ALPHA; [15:8] BETA (both unsigned,   0x00332080
                           8 fraction bits); [18:16] CONFIRM (hits
                           to confirm); [22:20] MISSES (misses to
                           free)
0x06     TRACKS    RO      [15:0] dropped detections since            0x00000000
                           rst_core_n, saturating; [20:16] live
                           tracks
0x08     CAL0      RW      antenna 0 calibration: [15:0] real,        0x00004000
                           [31:16] imaginary, signed, 14 fraction
                           bits
0x09     CAL1      RW      antenna 1, as CAL0                         0x00004000
0x0A     CAL2      RW      antenna 2, as CAL0                         0x00004000
0x0B     CAL3      RW      antenna 3, as CAL0                         0x00004000
=======  ========  ======  =========================================  ===========

CFAR is sampled when the detector scan starts. GATE, FILTER and CALn are read
while the frame's detections are processed, so a write to one of them during
the detection phase can give that frame old values, new values or a mix of
both, down to the two parts of one calibrated sample; the order is free.
Writes between frames take effect for the next frame. CTRL takes effect at the
next frame's first beat.

STATUS and TRACKS take a frame's values field by field during its tracker
update and report, and hold them from the cycle after its irq_frame until the
next frame's update. The marker error count is the exception: it counts each
error as it occurs.

6 Resets
========

Each clock domain has its own reset input, asserted asynchronously and released
through a two-flop synchronizer of its own clock (bypassed when test_mode is
1). A reset of another domain is applied as a synchronized level, through a
synchronizer of the receiving clock, and never on an asynchronous clear pin, so
that running logic is cleared on a clock edge. What each reset does alone is
listed below.

==============  =======  ===========================================================
Reset           Minimum  Effect
==============  =======  ===========================================================
rst_core_n      150 ns   Core logic, registers, tracks and the frame in progress are
                         cleared; rpt_valid and irq_frame are low. Both halves of
                         the ingest FIFO and of the ring handshake are reset: rx_ready
                         falls as rst_core_n is asserted, and the ring node answers
                         with status 2'b10 until the core is out of reset. Ingest
                         restarts at the next rx_sof.
rst_rx_n        50 ns    Both halves of the ingest FIFO are reset and rx_ready is low.
                         The frame in ingest is dropped and ingest restarts at the next
                         rx_sof. A frame already complete is processed and reported.
                         Beats still in the FIFO are lost, so a frame is processed only
                         if its last beat has left the FIFO. The dropped frame is not
                         counted as a marker error.
rst_ring_n      150 ns   The ring node and both halves of the ring handshake are reset;
                         ring_out is 0. Registers keep their values. A register write
                         that the core is taking when rst_ring_n is asserted either
                         takes effect in full or not at all. A write answered with
                         2'b01 has taken effect.
==============  =======  ===========================================================

The receiver half's reset synchronizer takes rst_rx_n and rst_core_n
together, so either reset clears rx_ready asynchronously and releases it
through that synchronizer on clk_rx. No beat is accepted while rst_core_n is
low. A minimum length covers three cycles of the slowest clock that the reset must
clear, rounded up (3 x 16.026 ns is 48.08 ns for rst_rx_n). After a reset ends, rx_ready rises only when both halves of the FIFO are
out of reset, and a ring packet is answered normally once both halves of the
handshake are out of reset. A beat offered in the first cycle in which rx_ready
is high is accepted like any other.

7 Scan
======

In shift mode (test_mode and scan_en at 1, all clocks 25 MHz in phase) the
scan flops form 8 chains from scan_in[i] to scan_out[i]. scan_out is forced low
while test_mode is 0. The SRAMs are not on the chains, and the clock gates are
forced on by scan_en.

8 Revisions
===========

This document describes revisions A1 to A3 and B1 to B3, which are alike at
the ports (release 1.3 hands off A2 and B2). Revisions A and B of release 1.0
differ from them at the ports in three points only, listed below. Host
software that works with A1 to A3 and B1 to B3 must read the readback mode
from each header. With A and B it must not change CTRL.READBACK while frames
arrive back to back, and must not rely on a register write in progress across
rst_ring_n.

=============================  ======================================  ======================================
Point                          Revisions A and B (release 1.0)         Revisions A1 to A3 and B1 to B3
=============================  ======================================  ======================================
Header bits 12:11              zero                                    CTRL.READBACK as sampled for the frame
rst_ring_n during a register   part of the address could clear, so     the write takes effect in full or not
write that the core takes      a wrong register could take the data    at all
rx_ready when rst_core_n is    high for up to 3 clk_rx edges, whose     low from the assertion
asserted                       beats were dropped
=============================  ======================================  ======================================

