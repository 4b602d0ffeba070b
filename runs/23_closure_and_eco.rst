=====================================================================
Run 23: base closure with macro-output buffers, ECO revision on it
=====================================================================

Run 23 takes run 22's routed database through the closure rounds again,
now with the capacitance rule of commit 3bae66f, which also buffers a
macro output over 85% of its limit. ``make gds`` ran at 10 threads in the
clone of run 22, brought to commit e8011fe. Synthesis, placement, clock
tree, global and detailed route were up to date by their content stamps
and did not run again; the closure rounds, finish and GDS did. The clone
was then brought to commit 395db29, which takes the capacitance row out
of signoff/pending and changes nothing else. The base revision's own
checks and ``signoff run signoff/crabeater_mud.toml --record`` ran there,
and ``make eco-function`` ran on the new final database at 10 threads.

1 Base closure rounds
=====================

Stage times at 10 threads, with ECO stage trials at 3 and 4 threads beside
the first two rounds: ECO rounds 2,494, 1,358, 699, 637 and 751 s, finish
176 s, GDS 28 s.

.. table:: Run 23's closure rounds (slow corner; hold at the worse corner)

   ====================  ========  =======  ===================================
   Stage                 WNS (ns)  Hold     Note
   ====================  ========  =======  ===================================
   before round 1        -1.561    -0.405   run 22's routed database
   ECO round 1           +0.025    -0.022   as round 2 read it; 3,037 cells
   ECO round 2           +0.152    +0.075   as round 3 read it; 197 cells
   ECO round 3           +0.152    +0.080   as round 4 read it; 34 cells
   finish                +0.152    +0.080   x1.12 and x0.88 SPEF
   ====================  ========  =======  ===================================

In rounds 1 to 3 the capacitance repair resized 78, 5 and 0 drivers and
buffered 12, 2 and 1; rounds 4 and 5 found no driver over 85% of its
limit. Seven of the buffers stand on outputs of u_front.u_cand_mem's
macro (A_DOUT[3], [6], [18], [20], [21], [26] and [28]; read from the
final database), A_DOUT[3] being the pin that failed run 22's sign-off. Each round routed to 0 violations with
no net over the antenna ratio. The finish report::

   Instances: 123033 placed without fill, 193463 fill cells
   Corner slow  setup WNS   0.152 TNS     0.000  hold WNS   0.184 TNS     0.000 ns
   Corner fast  setup WNS   2.387 TNS     0.000  hold WNS   0.080 TNS     0.000 ns

Own checks on the final database, each passing: the layout check
(utilization 57.2%, aspect ratio 1.500, 123,033 instances), the SRAM clock
lead check at both corners (0.904 to 0.975 ns ahead of the mean register
arrival at the slow corner, 0.377 to 0.479 ns at the fast one, every SRAM
input's hold met), the scan flush of the eight chains, the four-state
run, and the ECO room check.

2 Sign-off of the base revision
===============================

``signoff run signoff/crabeater_mud.toml --record`` ran in the clone at
commit 395db29 on the database of ``make gds``. The lock item is not
applicable in a clone outside the project's workspace; ``signoff run
signoff/crabeater_mud.toml --only lock`` passed in the workspace's
checkout at 395db29 (2 of 2 items). The run::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  size         2 of 2 items passed, 25 s
   PASS  placement    3 of 3 items passed, 48 s
   PASS  structure    7 of 7 items passed, 82 s
   PASS  antenna      1 of 1 items passed, 127 s
   PASS  grid         7 of 7 items passed, 129 s
   PASS  design       14 of 14 items passed, 181 s
   PASS  crossings    8 of 8 items passed, 189 s
   PASS  equiv        6 of 6 items passed, 195 s
   PASS  electrical   19 of 19 items passed, 363 s
   PASS  parasitics   3 of 3 items passed, 364 s
   PASS  slack        39 of 39 items passed, 377 s
   PASS  corners      12 of 12 items passed, 377 s
   PASS  macros       11 of 11 items passed, 483 s
   PASS  bench        16 of 16 items passed, 650 s
   PASS  clocks       16 of 16 items passed, 715 s
   PASS  gatesim      24 of 24 items passed, 715 s
   PASS  constrained  19 of 19 items passed, 715 s
   PASS  exceptions   3 of 3 items passed, 716 s
   PASS  sdc          23 of 23 items passed, 720 s
   PASS  power        4 of 4 items passed, 844 s
   PASS  routing      6 of 6 items passed, 984 s
   PASS  coverage     3 of 3 items passed, 1025 s
   PASS  mutants      2 of 2 items passed, 1112 s
   PASS  ir           2 of 2 items passed, 1324 s
   PASS  rtl          7 of 7 items passed, 1364 s
   PASS  lvs          11 of 11 items passed, 1448 s
   PASS  drc          3 of 3 items passed, 5525 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: bench_burst_cycles=3038 bench_traffic_start_ns=4.1085e+05 bench_traffic_end_ns=5.5094e+05 bench_latency_cycles=4402 synth_cells=99635 die_area_um2=4.6091e+06 core_area_um2=4.5147e+06 cell_area_um2=1.8697e+06 wire_length_um=6.7834e+06 power_mw=81.365 period_ns=7.299 setup_slack_ns=0.15243 hold_slack_ns=0.080043 timed_endpoints=54199 exceptions=20 excepted_endpoints=3158 max_delays_ns=7.299
   SIGNOFF PASS crabeater_mud: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The capacitance item that failed run 22's sign-off passes at both modes.
The mutants item reports the same three survivors as runs 11 and 14 to
22. The rtl item notes that 13 of its 40,968 compare points rest on
20,000 random cycles rather than a proof. The DRC item took 5,525 s,
against 4,202 s in run 22, beside the ECO stage and a trial.

``make handoff-base handoff-readback-faults`` ran in the same clone: the
base views (GDS, LEF abstract, netlists with and without supply pins,
SPEF per corner, SDC per mode, Liberty per mode and corner) were read back
with READBACK PASS, and the faulty case failed the read-back as expected.
The read-back's timing: setup +0.152 ns and hold +0.184 ns at the slow
corner, hold +0.080 ns at the fast corner, functional mode.

3 The ECO stage's detailed route
================================

Run 22's record gives the stage's detailed route on run 22's routed
database as 14,961 violations "after its first optimization pass". The
log shows that figure at the end of the 0th pass (33 minutes at 4
threads); the run was stopped at the start of the next. The closure
rounds' routes start the same way: run 23's first round stood at 20,144
violations after its 0th pass (4 minutes 53 at 10 threads), then 3,067,
2,799, 18, 4, 4 and 0. So the figure alone showed no fault; the time
came from the 4 threads, and from a few routing windows that hold most of
the work.

Four trials on a copy of run 22's final database (3 or 4 threads, the
stage's script with a copy of the database written before its detailed
route) looked for a cause in the placement of the patch:

.. table:: ECO stage trials on run 22's final database

   ==============================  ==============  ===========================  ===================
   Trial                           Setup by the    Detailed route               End
                                   placement
                                   estimate (ns)
   ==============================  ==============  ===========================  ===================
   as committed, 3 threads         -0.552          14,135 violations after the  stopped in the 1st
                                                   0th pass (about 30 minutes)  pass
   nets that cross a gcell of a    -0.552          not through the 0th pass     stopped
   new or changed cell drawn
   again (4,247), 4 threads
   the same (4,930 nets) and 2     -1.184          15,352 violations after the  stopped
   sites of padding beside each                    0th pass
   new cell, 4 threads
   1 site of padding, 3 threads    -0.818          not reached                  stopped
   ==============================  ==============  ===========================  ===================

Packing was real: with the stage's placement, 20 um squares around the
sorter held up to 70% of their area in new cells (each cell counted in
the square of its lower left corner, on the database before the route),
and 2 sites of padding brought that to 49% at most. The padding cost 0.27
to 0.63 ns of setup by the placement estimate and did not lower the 0th
pass's violation count, but in the trial with 2 sites the 0th pass
reached 30% of its windows at 5:18 against 12:51 without (4 threads).

4 The ECO stage on run 23's base
================================

``make eco-function FLOW_THREADS=10`` ran in the clone three times on run
23's final database; each took the patch (1,102 cells with the ties), put
9 or 10 sorter registers on existing leaves and the rest on 16 or 17 new
leaf buffers, removed 648 dead cells and moved no existing cell.

- At 395db29 (the stage as in run 22): 9 cells resized, setup -0.552 ns
  by the placement estimate, 1,816 nets taken up. The detailed route's
  0th pass was at 90% after 37 minutes (beside the sign-off run's DRC
  and a trial) and the run was stopped.
- At 8adc8c2, every other signal net drawn again along its guide (116,045
  nets), clock nets kept: the 0th pass took 41:46 and left 39,426
  violations (the base's whole route: 8:18 and 28,834), and the 1st pass
  stood at 20% ten minutes later, held up in the same windows. Stopped.
- At a170866, with 2 sites of padding beside each new cell: 9 registers
  on existing leaves and 86 on 17 new leaf buffers of the sorter's tree,
  CTRL bit 4's copy on 1 new leaf buffer of clk_core's tree, 9 cells
  resized, setup -1.183 ns by the placement estimate (401 endpoints, worst
  u_front.lags[0]), 116,046 signal nets drawn again. The detailed route's
  passes: 0th 19:40 (36,643 violations), 1st 13:20 (9,520), 2nd 10:27
  (7,772), 3rd 16:40 (1,812), where the base's 3rd pass took 2:29 and
  left 156; the 4th stood at 80% after 18:06 (1,660), again held up in
  the windows around the sorter. The run was stopped there, so the ECO
  revision has no database, own checks or sign-off run from run 23.

The stage's log of the run at a170866 (excerpt)::

   Clock clk_core: 0 new registers on existing leaves, 1 on 1 new leaf buffers
   Clock u_front.u_sorter.sorter_clk: 9 new registers on existing leaves, 86 on 17 new leaf buffers
   Existing cells: 0 moved, 9 resized
   Signal nets drawn again along their guides: 116046
   [INFO DRT-0199]   Number of violations = 36643.
   [INFO DRT-0267] cpu time = 02:01:50, elapsed time = 00:19:40, memory = 7797.19 (MB), peak = 8085.92 (MB)
   [INFO DRT-0199]   Number of violations = 9520.
   [INFO DRT-0267] cpu time = 01:27:14, elapsed time = 00:13:20, memory = 7800.67 (MB), peak = 8370.73 (MB)
   [INFO DRT-0199]   Number of violations = 7772.
   [INFO DRT-0267] cpu time = 01:08:56, elapsed time = 00:10:27, memory = 7656.71 (MB), peak = 8370.73 (MB)
   [INFO DRT-0199]   Number of violations = 1812.
   [INFO DRT-0267] cpu time = 00:44:50, elapsed time = 00:16:40, memory = 7929.02 (MB), peak = 8372.04 (MB)
       Completing 80% with 1660 violations.
       elapsed time = 00:18:06, memory = 7929.48 (MB).

The base's own detailed route (run 22, detail_route.log), for comparison::

   [INFO DRT-0199]   Number of violations = 28834.
   [INFO DRT-0267] cpu time = 01:18:39, elapsed time = 00:08:18, memory = 5312.98 (MB), peak = 5640.63 (MB)
   [INFO DRT-0199]   Number of violations = 8553.
   [INFO DRT-0267] cpu time = 01:09:02, elapsed time = 00:07:22, memory = 5435.95 (MB), peak = 5857.82 (MB)
   [INFO DRT-0199]   Number of violations = 7438.
   [INFO DRT-0267] cpu time = 00:59:19, elapsed time = 00:06:23, memory = 5495.88 (MB), peak = 5894.72 (MB)
   [INFO DRT-0199]   Number of violations = 156.
   [INFO DRT-0267] cpu time = 00:22:33, elapsed time = 00:02:29, memory = 5518.58 (MB), peak = 5910.02 (MB)

5 Not run, and noticed
======================

Not run in this run: the ECO revision's own checks, hand-off views and
sign-off run, which need its database; ``make eco-rtl-checks`` (the ECO
patch, vector and model checks ran in CI on 4de33fc, the ECO bench not);
a full ``make signoff``. doc/integration.rst keeps release 1.0's figures.

Noticed and left as they are:

- The stage's placement packs the patch into the free sites around the
  sorter. Padding relieves the router but costs about 0.6 ns of setup by
  the placement estimate, and the route is still slowest there. A
  placement of the patch that spreads by density, or a patch with fewer
  cells, is not written.
- The patch of the repaired rule misses setup by more than the previous
  patch did: -0.552 ns by the placement estimate without padding, against
  run 21's -0.073 ns at sign-off for the previous patch.
- The rtl item of the base sign-off rests 13 of 40,968 compare points on
  random cycles rather than a proof (u_back.u_taps.square bits).

