.. ----------------------------------------------------------------------------
.. views-27.rst : final gate rows and self-contained SDC views
.. ----------------------------------------------------------------------------

==================================================
Record views-27: final gate rows and the SDC views
==================================================

1 Final gate
============

The final gate counted each kind of fault once, and a row of
``signoff/pending`` let a count through by its key alone. The row
final_unconstrained_func stands for the 8 chain heads' SCD pins, but with it
in place any count of unconstrained endpoints in func passed. For A1 to B3
this gate is the only check of unconstrained endpoints on the final layout.

The gate now prints each fault of each count, and a row of a count names, in
braces, the faults that it lets through. The count passes as a listed miss
only while the faults found are exactly those of the row. Run gate-27 took
A's final layout (build of commit 4771c87, digests as released) with func
constraints that leave irq_frame without an output delay:

.. code-block:: text

   FAIL final_unconstrained_func: 9 unconstrained endpoints with
     .../func_no_irq.sdc: irq_frame, u_cube.u_bank_0.read_data[0]$_DFF_P_/SCD, ...;
     beyond its row in signoff/pending: 1 (irq_frame); listed but not found: 0 ()

The earlier gate read the same log as ``MISS final_unconstrained_func`` and
exited 0. With the delivered constraints, the gate of A, A2, B2, A3 and B3
gives the listed miss with the 8 pins of the row and passes.

=================================  ====================  ====================
Input (A's final layout)           Earlier gate          Gate of cec6026
=================================  ====================  ====================
func constraints as delivered      MISS, exit 0          MISS, exit 0
func without irq_frame's delay     MISS, exit 0          FAIL, exit 1
=================================  ====================  ====================

``make check-final-fails`` repeats the bad case in CI.

2 SDC views
===========

The constraints count each port budget from the clock's mean arrival at its
registers, through a helper of the sign-off installation that the SDC
sources. The views copied that body, so a view stopped at its source line on
a machine without the installation, before any port budget, crossing bound
or reset bound.

A session of the place-and-route tool now loads each final layout at the
slow, typical and fast corners, sources the mode's SDC and writes the pin
that the helper gives for each clock. The view names that pin as the
reference pin of its delays and sources nothing. The pins of run views-27
are the same in func and shift:

========  ==============================================  ==============================================
Revision  clk_core                                        clk_rx
========  ==============================================  ==============================================
A2        u_ring.u_regfile.cal[42]$_DFFE_PP0P_/CLK        u_ingest.u_fifo.memory[1][60]$_DFFE_PP_/CLK
B2        g_eng[1].u_eng.product_im[2][6]$_DFF_P_/CLK     u_ingest.u_fifo.memory[1][60]$_DFFE_PP_/CLK
A3        g_eng[0].u_eng.spectrum_im[1][15]$_DFF_P_/CLK   u_ingest.u_fifo.memory[7][24]$_DFFE_PP_/CLK
B3        g_eng[0].u_eng.product_re[1][19]$_DFF_P_/CLK    u_ingest.u_fifo.memory[7][24]$_DFFE_PP_/CLK
========  ==============================================  ==============================================

clk_ring's pin is u_ring.data_shift[N]$_DFFE_PP_/CLK with N = 25, 22, 12 and
12 on A2, B2, A3 and B3.

The views' check loads each SDC view in a plain STA session (OpenSTA) with
the view's netlist and the kit's slow libraries, refuses every source, and
fails on an error or a query that matches nothing. Run views-27 gave:

=================================  ========================  ========================
Check                              Released views            New views
=================================  ========================  ========================
SDC view load, A2 and B2           4 of 4 FAIL               4 of 4 PASS
SDC view load, A3 and B3           \-                        4 of 4 PASS
port slack against the helper      \-                        0 of 322 differ
timing models against released     \-                        equal in all 864 tables
model against port paths           560 arcs within 0.010 ns  560 arcs within 0.010 ns
=================================  ========================  ========================

The released views fail the load check at their source line of the helper.
The port slack is the worst setup and hold slack through each of the 161
ports, with the three corners loaded, taken with the view and with the
constraints and the helper, in func and in shift on A2 and B2. The timing
models of A2 and B2 were compared arc by arc, and the models against their
port paths at all three corners of the four revisions.

The slack comparison was a one-time run of the place-and-route tool outside
the build, and is not part of any target. The timing models do not change,
since a model holds the block's arcs and not the port budgets.

3 CI and sign-off
=================

A clean run of ``.ci/run`` at commit d5c89fc passed in 1,968 s, beside a
sign-off run, and wrote the eight final layouts with the digests of the
release (A 875f5a3e, B d0a6840e, A1 a4ddd38d, B1 dcf2ffcb, A2 77c06da3, B2
b1d60186, A3 e915d51f, B3 42199958). It ran ``check-final-fails`` (failed as
expected on irq_frame) and the new cases of ``check-views-bad``.

``make -j 2 signoff`` on a clean checkout of d5c89fc with an empty build
folder ended without failure in 9,068 s, with the same eight digests:

.. code-block:: text

   SIGNOFF PASS rcp_a2: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS rcp_b2: 30 passed; not applicable: lock, rebuilt, levels, faults
   make signoff: every check of A2 and B2 and every project check of A3 and B3 passed

Runs a2-rel27 and b2-rel27 read +0.142 and +0.074 ns setup, +0.069 and
+0.043 ns hold and 75.608 and 77.604 mW, as a2-rel13 and b2-rel13 did. The
final gate of each of A2, B2, A3 and B3 gave the listed miss with the 8 pins
of its row, and each SDC view of the four loaded. The SDC views that it
wrote are byte for byte those of run views-27.

4 Checks not run
================

The load check reads the views in OpenSTA only, at the slow corner, with
ideal clocks, and does not time them. No other STA tool was tried.

The rows of a figure rather than a count still let any value through by
their key: the final gate's slack at each corner, the placed slack
(place_hold_slack_func and _shift, by flow/check_slack.py) and the global
routing gate (flow/check_route.py). None
of these rows is the gate of a final layout's faults, and they were left as
they are.
