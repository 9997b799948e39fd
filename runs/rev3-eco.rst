.. ----------------------------------------------------------------------------
.. rev3-eco.rst : revisions A3 and B3, the power-recovery ECO of release 1.3
.. ----------------------------------------------------------------------------

============================================================
rev3-eco: power-recovery ECO on A2 and B2
============================================================

Release 1.3 gives the clock trees of A2 and B2 smaller buffers and
inverters where slew, skew, the SRAM leads, slack and the glitch bound allow
(the specification, section 15). The RTL is release 1.1's patched copy,
unchanged. Power is sign-off's figure at the workload. The runs a2-power,
a3-try1 to a3-try4 and b3-try3 are ``signoff run --only power`` (all but
a2-power and a3-try4 with frozen too), a2-rec and b2-rec are release 1.2's
record runs, and a3-rec and b3-rec this release's. The breakdowns come from
make power-REV (``flow/power_groups.tcl`` on those runs' folders) and the
timing from the project's own timing of each layout (make timing-REV and
endpoints-REV, ``eco/corner_timing.tcl``).

1 Where the power goes
======================

A2 takes 75.608 mW at the workload and B2 77.604 mW (runs a2-power and
b2-rec; nearly all of it is dynamic, 0.03 mW is leakage). The groups are
below in mW; a register's clock-pin share is its power with every other pin
held still, and the flow's cells are those that the placement, tree and
repair steps added.

========================================  ======  =======  =======  =======
Group                                     Cells   A2       B2       Share A2
========================================  ======  =======  =======  =======
Clock gates                               6       0.015    0.015    0.0%
Clock root and trunk buffers              575     6.897    7.143    9.1%
Clock leaf buffers                        2,289   9.656    10.009   12.8%
SRAM clock chains                         74      1.678    1.750    2.2%
Register clock pins                       12,052  34.470   35.707   45.6%
Registers apart from their clock pins     12,052  1.906    1.853    2.5%
Logic: u_ingest                           5,859   0.648    0.659    0.9%
Logic: u_cube (banks and glue)            6,774   0.382    0.386    0.5%
Logic: u_cube.u_xbar_read                 3,437   0.723    0.732    1.0%
Logic: u_eng[0] to u_eng[3]               51,318  2.848    2.887    3.8%
Logic: u_det                              5,897   0.216    0.219    0.3%
Logic: u_bf                               18,310  0.048    0.048    0.1%
Logic: u_rpt                              1,681   0.047    0.047    0.1%
Logic: u_fft_ctrl, u_trk, u_dlist,        11,624  0.012    0.013    0.0%
u_ring, u_seq, reset synchronizers
and the top
SRAMs                                     19      7.994    7.970    10.6%
Repair buffers of the flow                28,248  7.287    7.374    9.6%
Hold buffers of the flow                  2,749   0.687    0.696    0.9%
Port buffers                              163     0.095    0.096    0.1%
========================================  ======  =======  =======  =======

The clock network (gates, tree buffers, SRAM chains and register clock pins)
takes 52.7 mW of A2 (69.7%) and 54.6 mW of B2 (70.4%). The twenty cells of
highest power are the 16 cube SRAMs (0.472 to 0.479 mW each in A2), the two
detector SRAMs (0.189 mW) and two buf_16 of the core tree
(clkbuf_9_3_0_clk_core and clkbuf_leaf_0_clk_core, 0.055 mW). The twenty nets
of highest switching power are all core tree nets driven by buf_16 or
inv_16 cells, each switching 240 million times a second in A2 into 2 to 7
loads (clknet_9_3_0_clk_core, 0.037 mW, at the top); the data nets come well
below them.

What each group can give is bounded below by taking all of its cells one
size down at once on A2, with the wires as they are and no limit kept
(make power-levers-a2, ``flow/power_levers.tcl``):

==============================  ======  ==============  ==========================================
Group                           Cells   At most (mW)    Reach
==============================  ======  ==============  ==========================================
Clock leaf buffers              2,266   2.434           ECO, within slew, skew and SRAM leads
Clock root and trunk buffers    570     1.676           ECO, but trunk cells reroute their trunks
SRAM clock chains               74      0.642           ECO, within each SRAM's lead
Data buffers and inverters      10,678  0.306           ECO, within setup slack
Hold delay cells                1,153   0.154           not without hold repair
Data gates                      882     0.021           ECO, not worth the routes
Register clock pins             12,052  none            RTL: more clock gating
SRAMs                           19      none            RTL: fewer accesses
==============================  ======  ==============  ==========================================

Each taken without any limit, the levers add up to 5.2 mW, against the 3.8
mW that the goal asks of A3. The clock report's limits leave under half of
that: A3's first stage gave back 699 cells whose smaller size broke the
slew guard, 97 for the registers' spread or an SRAM's lead and 104 for
setup or hold, and the trunk cells would reroute their trunks (section 2). The groups that hold most
of the power, the register clock pins and the SRAMs, need the RTL.

The RTL candidates are below, with their saving estimated from A2's
activity (run a2-power): a register whose output changes in under 1% of the
clock cycles is idle, and a clock gate in front of it would save about its
clock-pin power. None of them is done in this release.

==========================================  =========  =========  =====================
Candidate                                   Registers  Idle       Saving, estimate
==========================================  =========  =========  =====================
Clock gate for u_det's enabled registers    1,298      864        up to 4.3 mW
Clock gate for u_rpt                        384        384        up to 1.9 mW
Clock gate for u_fft_ctrl                   270        254        up to 1.3 mW
Clock gate for u_ring                       283        283        up to 1.2 mW
Clock gates for u_dlist, u_seq, u_ingest    931        215        up to 1.0 mW
Bank registers of u_cube by phase           2,240      0          not estimated; none
                                                                  is idle over the
                                                                  workload
SRAM reads only where the data is used      16 banks   -          not estimated
==========================================  =========  =========  =====================

2 Attempts
==========

Four ways of choosing the smaller cells were laid out on A2 and measured
with sign-off's power check. The scripts of the first two were earlier
forms of ``eco/rev3_power.tcl``; the third and fourth are the committed one
with ``POWER_TRUNKS`` at 0 (make's setting) and at 1.

=======================================  ========  ========  ==========  =============================
Attempt                                  Resized   Power     Setup and   Result
                                                   (mW)      hold (ns)
=======================================  ========  ========  ==========  =============================
1: guards on the changed cells' own      2,364     72.666    +0.124      clock report failed: slew
loads (slew 0.145 ns, setup and hold               a3-try1   +0.069      0.166 ns, clk_rx spread
bands), trunk cells included, SRAM                                       0.395 ns, SRAM leads up to
chains left out                                                          0.860 ns; one reset net at
                                                                         0.305 of the supply
2: guards on every tree pin, register    1,681     72.883    +0.123      clock report failed on
spread and SRAM leads, SRAM chains                 a3-try2   +0.057      slew after routing: 0.177
included, trunk cells included                                           ns on a rerouted trunk
3: as 2, trunk cells keep their size,    1,470     73.885    +0.136      every check met; taken
and a second stage gives back on the               a3-try3   +0.078
first stage's extraction
4: as 3, trunk cells included            1,604     73.177    +0.123      clock report and glitch check
                                                   a3-try4   +0.081      met; not signed off
=======================================  ========  ========  ==========  =============================

Setup is the worst at the slow corner and hold at the fast corner, in func
(make timing-a3 on each layout). The first attempt checked only the loads of
the cells that each step changed, so a parent taken down in a later step
raised the slews of children that were already smaller, and nothing held
the registers' spread or the SRAM leads: leaf buffers taken down next to the
cube banks delayed the registers round each SRAM by up to 0.14 ns.

The second attempt held every tree pin, but its routes broke the slew that
its own timing had kept. The trunk net clock_split_net_7 (a clock_trunk net
on Metal4 and Metal5, to clkbuf_13_16__f_clk_core) is routed anew when its
load takes a new size: in the first attempt's layout the router took it from
16 Metal4 segments to 52, and the load's input slew rose to 0.166 ns there
and to 0.177 ns in the second attempt. The second attempt's routes also took
0.017 ns of setup and 0.023 ns of hold from what its own timing had read
before routing.

The third attempt leaves the cells on the 273 trunk nets at their size, so
that no trunk is routed anew, and adds a second stage that reads the first
stage's extraction and gives back the cells whose new routes broke a guard
(19 on A3: 15 for slew, 3 for hold and 1 for setup). It saves 1.72 mW on A3
where the second saved 2.72 mW, since the 1,072 cells next to the trunks,
6.5 mW of root and trunk, 1.6 mW of leaves and 1.4 mW of SRAM chains in
A2, keep their size.

The fourth attempt, the third's method with the trunk cells included
(``POWER_TRUNKS=1``, make eco-a3-trunks, built as revision a3t in a folder
of its own), resizes 1,604 cells and
saves 2.43 mW (3.2%, run a3-try4). Its second stage gave back 77 cells (32
for slew, 30 for hold), and it meets the clock report (slew at most 0.146
ns, clk_core's registers within 0.267 ns of the mean) and the glitch check,
but with +0.123 ns of setup it keeps 0.003 ns over A3's bar of +0.12 ns.
It came after A3's record run and the run of the kit's extra rules on A3
had started, and it was not signed off in this release; it is the best
figure measured (section 5). It was not tried on B3, whose bar of +0.06 ns
lies 0.014 ns under B2's slack.

3 Results
=========

A3 resizes 1,470 tree cells (1,035 buffers and 435 inverters; 929 leaf
buffers from buf_2 to buf_1 and 373 gated-tree inverters from inv_4 to
inv_2 are most of them), and B3 resizes 1,368 (985 and 383). Their first
stages took 1,489 and 1,388 cells down, and the second stages gave back 19
(15 for slew, 3 for hold, 1 for setup) and 20 (14 for slew, 6 for hold). The
power after, in mW, is below (runs a3-try3 and b3-try3, which read the same
layouts as the record runs; make power-a3 and power-b3).

========================================  =======  =======  =======  =======
Group                                     A2       A3       B2       B3
========================================  =======  =======  =======  =======
Clock root and trunk buffers              6.897    6.715    7.143    6.969
Clock leaf buffers                        9.656    8.441    10.009   8.820
SRAM clock chains                         1.678    1.576    1.750    1.662
Register clock pins                       34.470   34.205   35.707   35.448
Registers apart from their clock pins     1.906    1.947    1.853    1.893
Everything else                           21.001   21.001   21.142   21.141
Total                                     75.608   73.885   77.604   75.933
========================================  =======  =======  =======  =======

A3 takes 1.723 mW (2.28%) less than A2 and B3 1.670 mW (2.15%) less than
B2, against goals of 3.8 and 3.9 mW. Most of it is the leaf buffers'
internal power. The register clock pins take 0.26 mW less: a leaf buffer one
size down has a smaller input and slower edges, and the registers behind it
draw slightly less in the model. The power goal stays open for both (the
pending list).

Slack and hold before and after are below in ns, worst of each mode and
corner, from sign-off's runs a2-rec, a3-rec, b2-rec and b3-rec. The shift
rows take recovery checks in, as in record rev2-eco.

=====================  ==========  ==========  ==========  ==========
Figure                 A2          A3          B2          B3
=====================  ==========  ==========  ==========  ==========
Setup, slow, func      +0.142      +0.138      +0.074      +0.071
Setup, slow, shift     +0.641      +0.645      +0.630      +0.634
Setup, fast, func      +3.177      +3.172      +2.851      +2.847
Hold, slow, func       +0.324      +0.196      +0.315      +0.246
Hold, fast, func       +0.069      +0.078      +0.043      +0.052
Hold, fast, shift      +0.069      +0.078      +0.043      +0.052
=====================  ==========  ==========  ==========  ==========

A3's worst setup path is A2's own, u_seq.report_phase to
u_rpt.buffer[2][11]. It lost 0.004 ns to the new routes, with no smaller cell
near its clock paths, so the second stage had nothing to give back for it
(section 5). The hold at the slow corner falls most, from
+0.324 to +0.196 ns, at the SRAM data inputs of u_cube.u_bank_7: the
smaller SRAM chain buffers clock the SRAM later. The worst hold at the fast
corner rises in both revisions, since the second stage gave back the cells
behind the ends that the new routes had taken under the hold band.

The ends near the limits, counted by make endpoints-REV (the project's own
timing at each corner, one mode at a time), are below.

=======================================  ======  ======  ======  ======
Ends                                     A2      A3      B2      B3
=======================================  ======  ======  ======  ======
Setup under 0.25 ns, slow, func          39      27      231     210
Setup under 0.25 ns, slow, shift         0       0       0       0
Hold under 0.08 ns, fast, func           7       1       14      11
Hold under 0.08 ns, fast, shift          7       1       14      11
=======================================  ======  ======  ======  ======

The budgets (make eco-check-a3 and eco-check-b3) are below, fill apart.

=======================  ===========  ===========  ======================
Figure                   A3 (on A2)   B3 (on B2)   B3 against A
=======================  ===========  ===========  ======================
Instances of the start   151,402      151,402      151,386
Added                    0            0            74
Moved                    0            0            164
Resized                  1,470        1,368        2,066
Removed                  0            0            58
Added plus moved         0            0            238
Allowed                  151 (0.1%)   151 (0.1%)   3,027 (2%)
Flops added              0            0            0
=======================  ===========  ===========  ======================

The clock report (make clock-report) meets every limit on A3 and B3 at both
corners and in both modes: slew at most 0.142 ns slow and 0.099 ns fast on A3
(0.143 and 0.109 on B3), registers within 0.220 ns of clk_core's mean and
0.252 ns of clk_rx's at the slow corner on A3 (0.233 and 0.252 on B3), and
clk_core's insertion delay at most 2.738 ns (2.748 ns). The glitch check
passes with 0.294 of the supply at worst on A3 (net37125) and 0.297 on B3
(reset_tree_182_net); no net went over the bound in the first stages, so
the second stages mended none. Static IR drop, with the chip-strap sources,
is 0.137% on VSS and 0.114% on VDD for A3 (a3-rec) and 0.143% on VSS and 0.119% on VDD for B3
(b3-rec), as before.

4 Sign-off runs
===============

``signoff run signoff/rcp_a3.toml -j 8 --record`` on A3's final layout
(final.def sha256 e915d51f..., commit b959d14) ended in SIGNOFF OPEN after
66 minutes, beside a CI run: 29 checks passed, the goals check is open on the power goal
alone, which the pending list holds, and record wrote 17 figures to
runs/signoff.csv. Excerpt of its log (run a3-rec)::

    PASS  frozen       8 of 8 items passed
            note: clock_tree: frozen.except allows 1470 changes
    PASS  slack        39 of 39 items passed
    PASS  clocks       22 of 22 items passed
    PASS  ir           2 of 2 items passed
    OPEN  goals        6 of 7 items passed
            fail power_mw: 73.885 (at most 71.8) [open: ...]
    figures: power_mw=73.885 period_ns=8.333 setup_slack_ns=0.13843
             hold_slack_ns=0.077972 eco_cells_changed=0
    SIGNOFF OPEN rcp_a3 (not signed off): 29 passed; open: goals;
                 not applicable: rebuilt, levels, faults, record

``signoff run signoff/rcp_b3.toml -j 8 --record`` on B3's final layout
(final.def sha256 42199958..., commit 48e0041) ended in SIGNOFF OPEN after
64 minutes, beside a CI run and the two runs of the extra rules below: 29
checks passed and the goals check is open on the power goal alone. Excerpt
of its log (run b3-rec)::

    PASS  frozen       8 of 8 items passed
            note: clock_tree: frozen.except allows 1368 changes
    PASS  ir           2 of 2 items passed
    figures: power_mw=75.933 period_ns=8 setup_slack_ns=0.071399
             hold_slack_ns=0.051573 cell_area_um2=2.0633e+06
    SIGNOFF OPEN rcp_b3 (not signed off): 29 passed; open: goals;
                 not applicable: rebuilt, levels, faults, record

B3's worst setup path is B2's own (u_trk.update_index[0] to
u_trk.track_angle[113]), 0.003 ns lower, and its worst hold path at the
fast corner is B2's too (u_ring.u_regfile.cal[64] into the scan input of
u_trk.track_misses[44]), 0.009 ns higher. Both runs found 29 of 30 mutants
and 19 of 20 control mutants, and coverage of 97.6% of lines and 94.6% of
branches, as in release 1.2.

Since both goals stay open, A3 and B3 cannot pass the release bars, and
release 1.3 goes on with the lowest-power revisions that sign off, A2 and
B2 (specification, section 15.4). ``make signoff`` now signs those off with
the release bars and runs every project check of A2, B2, A3 and B3; A3's
and B3's sign-off runs are ``make signoff-a3b3``. It was run on a clean
checkout of commit d0bc757 with an empty build folder (``make -j 2
signoff``) and ended without failure in 8,957 s. It rebuilt the eight final
layouts with the README's digests (A3 e915d51f..., B3 42199958...), and its
sign-off runs of A2 and B2 (a2-rel13, b2-rel13) ended in SIGNOFF PASS with
the release bars, 30 checks passed, with the figures of a2-rec and b2-rec;
the lock check had nothing to compare in that checkout and reported N/A.
Excerpt of its log::

    SIGNOFF PASS rcp_a2: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS rcp_b2: 30 passed; not applicable: lock, rebuilt, levels, faults
    instances: 151402 in the start (fill and taps apart), 0 added, 0 moved, 1470 resized, 0 removed
    PASS frozen exceptions: signoff/rcp_a3_except.toml lists the layouts' changes (1470 tree cells resized, 0 cells moved)
    PASS slow func clock slew at most 0.142 ns over 17962 tree pins, at clkbuf_10_10_0_clk_core/A (at most 0.15)
    PASS glitch check a3: every judged net within 0.30 of the supply (worst 0.294 on net37125)
    instances: 151402 in the start (fill and taps apart), 0 added, 0 moved, 1368 resized, 0 removed
    instances: 151386 in the start (fill and taps apart), 74 added, 164 moved, 2066 resized, 58 removed
    PASS glitch check b3: every judged net within 0.30 of the supply (worst 0.297 on reset_tree_182_net)
    PASS build/views/b3/rcp_fast.lib: 560 arcs within 0.010 ns of build/views/b3/work/ports_fast.rpt
    make signoff: every check of A2 and B2 and every project check of A3 and B3 passed

In it, A3's and B3's final netlists were proved equal to the patched RTL
with test_mode at 0 and at 1 (four EQUIVALENT verdicts), and both scan
shift and reset-from-X simulations passed on each.

The kit's extra DRC rules ran to the end on A3's and B3's final GDS and
found no marker on either. The first runs (make drc-extra-a3 and
drc-extra-b3, drc alone with the extra rules) were started beside the
record runs under a guard that stops a run when the machine's free memory
falls under 3 GB, and the guard stopped them 12 and 14 minutes in, in the
deck's first parts. Three more starts beside ``make signoff`` on the clean
checkout were stopped the same way (B3 after 23 minutes, A3 after 28, and
A3 again after 11 at two threads): each run holds 13 to 17 GB while its
side parts run, and the sign-off run beside it up to 15 GB. The commands of
the two targets were then started again by hand, A3's while B2's sign-off
run was ending and B3's once ``make signoff`` had ended, at four threads
each, side by side and beside one CI run.

Run drc-extra-a3 read A3's final.def (sha256 e915d51f...) and final.gds
(35751ba3...) and passed: 862 rules of the kit's deck with the extra rules,
no marker, in 11,585 s (3 h 13 min wall, peak 7.1 GB for the sign-off
process; the front-end part on one core took most of it, as on A).
Excerpt of its log and report.json::

    PASS  drc          3 of 3 items passed, 11585 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist,
                  RM_IHPSG13_1P_64x64_c2_bm_bist, RM_IHPSG13_2P_512x16_c2_bm_bist (the kit's)
            note: density was not checked
          gds/wires   0 shapes of the database are missing from the GDS
          gds/cells   0 cells differ between the GDS and the database
          deck        ran 862 KLayout rules
    figures: drc_violations=0

Run drc-extra-b3 read B3's final.def (sha256 42199958...) and final.gds
(64c8ad97...) and passed the same way: 862 rules, no marker, gds/wires and
gds/cells with nothing missing or different, in 11,747 s (3 h 16 min wall,
peak 7.4 GB for the sign-off process)::

    PASS  drc          3 of 3 items passed, 11747 s
    figures: drc_violations=0

5 Unchecked and weak points
===========================

- The kit's extra DRC rules found no marker on A3 and B3 (runs
  drc-extra-a3 and drc-extra-b3), but have not run on A2 and B2, the
  revisions handed off, nor on A1 and B1.
- Power is sign-off's figure at the typical corner with activity from a run
  without cell delays, so glitch power is left out.
- The size levers of section 1 are bounds with the wires as they are; the
  RTL candidates are estimates from A2's activity, and none was tried.
- The trunk cells were left out of the third attempt because of the
  router's detours in the second; a way to route a trunk again without
  detours was not looked for. The fourth attempt, with them and the second
  stage, saved 2.43 mW on A3 and met the project's clock report and glitch
  check with thinner margins; it was not signed off, nor tried on B3.
- The guards' margins for new routes (slew 0.015 ns, spread and lead 0.03
  and 0.02 ns) were set from what the first two attempts showed, not
  derived.
- Ends whose slack fell under the setup band, or under their start, for
  reasons that no smaller cell near their clock paths explains are printed
  by the ECO and not given back: on A3, A2's worst end u_rpt.buffer[2][11]
  lost 0.004 ns, and three cube bank registers fell to between +0.205 and
  +0.215 ns. They stay above the revision's setup bar.
