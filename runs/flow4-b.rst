.. ----------------------------------------------------------------------------
.. flow4-b.rst : SRAM Liberty from the kit, grid via trial
.. ----------------------------------------------------------------------------

=============================================
flow4-b: SRAM Liberty and grid via stacks
=============================================

1 Cause
=======

Run route-11 reported 1,090 capacitance violations on global routes, 1,088 of
them at SRAM data outputs. The platform's copies of the single-port SRAM
Liberty give the outputs' max_capacitance as "6.4e-14" in a library whose
unit is 1 pF, where the kit's own files give 0.064 pF. The remaining overflow
of route-11 (6 tracks) lies on horizontal edges beside the TopMetal1 straps'
via stacks.

2 Fix and trial
===============

The flow, its reports, synthesis and the equivalence job were made to read
the kit's SRAM Liberty (commits ce77128, 92c07ad). A trial in the same run
also drew the via stacks from the rails to the straps at minimum width (commit
b057d21), which was taken back (commit 4f58907), because variants of the same
grid gave 2 to 7 tracks of overflow, so the gain is within run-to-run spread,
and the stacks then have one cut a level with electromigration unchecked.

A CI run on a clean checkout of the kit's Liberty with the full-width grid
then failed at the placed-slack check:

::

    FAIL place_setup_slack_shift: -0.882 ns and not in signoff/pending

The path is a recovery check from rst_core_n through a chain of slew buffers
to u_bank_12 in shift mode, which the earlier placements did not have. The
Liberty change was therefore taken back too (commits 3beadc8, e66ccf2) until
that path is understood, and the flow is back at the state of run route-11.

3 Result
========

The table below compares the runs on global routes at the slow corner.

=======================================  ============  ============
Figure                                   route-11      flow4-b
=======================================  ============  ============
overflow after repair (tracks)           6             4
WNS / TNS (ns)                           +0.211 / 0    +0.369 / 0
hold (ns)                                +0.219        +0.191
capacitance violations                   1,090         1
drop estimate, VDD                       5.31%         5.16%
drop estimate, VSS                       4.58%         5.07%
clock-pin slew, slow corner (ns)         0.399         0.218
=======================================  ============  ============

The drop estimate is the flow's own (analyze_power_grid with its default
activity and the slow libraries); it is over the 3% limit in both runs, with
the worst spot among u_bf.u_search cells near x 5,766 um, y 250 um, and its
cause is not found yet. The sign-off's own drop check has not run.
