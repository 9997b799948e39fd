.. ----------------------------------------------------------------------------
.. mutants-1.rst : mutant survivors and the tests added
.. ----------------------------------------------------------------------------

==========================================
mutants-1: survivors of the mutant check
==========================================

1 Result
========

The sign-off's mutant check (signoff --only mutants, the official draw) first
passed its bars with 7 survivors. Tests were added for each (commits ca502ba,
c46ddb7, f5612cc), and the check was run again on the same draw. The table
below compares the two runs.

==================  ==============  ==============
Set                 Before          After
==================  ==============  ==============
all mutants         26 of 30        29 of 30
control mutants     17 of 20        18 of 20
==================  ==============  ==============

The CFAR window position (survivor 10), a track's angle bit in the distance
(19), the detection list's address bit 5 (24) and the upper-left comparison of
the local maximum (93) are now caught by test=ring and test=overflow, which
gained CFAR edge scenes with three window settings, a full track table with
tied distances, a list readback of more than 32 entries and local maxima that
lose to exactly one neighbour.

2 Survivors
===========

Three survivors remain. No test that the specification supports catches them,
so they stand as known weaknesses of the testbench:

* The tracker's clock gate with its clock inverted (survivor 13) shortens the
  rest of the frame by one cycle and changes nothing else at the ports. The
  specification gives no exact report latency.
* The first stage of the synchronizer that brings rst_ring_n to the core half
  of the ring handshake stuck at 1 (survivor 96, numbered 97 after later RTL
  changes). No port result differed in 182 sweep points, 625 write and read
  points at 2 ns steps around the crossings, 600 rst_ring_n pulses at random
  times and ring resets during frame processing, because the ring half's own
  reset already stops the handshake in every case that was tried.
* The sequencer's end-of-detection condition stuck at 1 (survivor 107, later
  108). The report waits for the tracker's own end of list, so the port
  traces stay identical in all 12 runs and in probe frames with no, early,
  late and overflowing detections.
