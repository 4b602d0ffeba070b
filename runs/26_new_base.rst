=====================================================================
Run 26: new base layout with the strap column's derating
=====================================================================

Run 26 is a new layout of the base revision from synthesis, with the
global-route derating of commit b41b58a (Metal3 0.35, Metal5 0). ``make
gds FLOW_THREADS=14`` ran from a clean clone of commit 8fd4905 in an empty
build folder on a new machine; the clone was brought to commit cff2b14,
which changes only a comment of flow/global_route.tcl, before its global
route started, so every stage from the global route on ran from that
commit's scripts. The RTL, constraints and every other flow script are
those of run 24.

1 Stages
========

Synthesis, placement and clock tree gave run 24's figures (99,661 cells
and 12,635 flops after synthesis; setup -0.009 ns after detailed
placement; -0.234 ns, TNS -4.6 ns and hold +0.050 ns after the clock
tree), and the global route and detailed route gave run 25's. Each stage
took about twice as long as in runs 24 and 25: clock tree 1,581 s (beside
a CI run), global route 2,204 s (beside the ECO configuration's function
items), detailed route 3,357 s, first closure round 3,167 s.

.. table:: Run 26 by stage (slow corner; hold at the worse corner)

   ====================  ========  ========  =======  ==============================
   Stage                 WNS (ns)  TNS (ns)  Hold     Note
   ====================  ========  ========  =======  ==============================
   detailed placement    -0.009    -0.009    --       overflow 366 (estimate)
   clock tree            -0.234    -4.6      +0.050   placement parasitics
   global route          -0.676    -16.8     -0.584   overflow 0, fast hold
   detailed route        -1.248    --        -0.384   as round 1 read it, fast hold
   closure round 1       -0.323    --        -0.104   as round 2 read it
   closure round 2       -0.377    --        -0.044   as round 3 read it
   closure round 3       -0.327    --        -0.058   as round 4 read it
   closure round 4       -0.317    --        +0.080   as the last stage read it
   finish                +0.011    0.0       +0.080   x1.12 and x0.88 SPEF
   ====================  ========  ========  =======  ==============================

The closure rounds took 3,167, 1,705, 1,918 and 1,438 s, the last stage
1,404 s, finish 197 s and GDS 35 s.

The global-route stage printed three congestion tables, each with 0
overflow on every layer, and ``make check-global-route`` on its log
printed::

   GLOBAL ROUTE CHECK PASS: overflow Metal2 0, Metal3 0, Metal4 0, Metal5 0 (last of 3 congestion tables in global_route.log)

Detailed routing ended with 0 violations after each of its two routes
(30,917, 8,762, 7,729, 182, 1 and 0 after the first route's passes; 9,626,
651, 452, 2 and 0 after the route that follows its antenna round), and
left 14 nets over the antenna ratio to the closure rounds.

The fourth round left three failing endpoints at the slow corner. The last
stage drove the last buffer of a chain of 43 (rebuffer34520, from
rebuffer34683 on) from the chain's head net through a new buffer 32 um
away, put a dlygate4sd1_1 ahead of count_packets_out[15]'s clock pin
(slack -0.105 ns, clock 0.209 ns from the mean) and a buf_4 ahead of
[14]'s (-0.057 ns), and routed to 0 violations with no net over the
antenna ratio. The finish report::

   Instances: 123474 placed without fill, 193296 fill cells
   Corner slow  setup WNS   0.011 TNS     0.000  hold WNS   0.222 TNS     0.000 ns
   Corner fast  setup WNS   2.319 TNS     0.000  hold WNS   0.080 TNS     0.000 ns
   Design area 2589181 um^2 57% utilization.

The worst setup paths run from u_front.u_residual.m_term[1] into
residual1[30] (+0.011 ns) and residual2[2] (+0.019 ns).

2 Checks on the final database
==============================

Own checks, in the clone at cff2b14, each passing: ``make layout-checks``
(utilization 57.4%, aspect ratio 1.500, pin sides, macro orientation,
routing layers, 123,474 instances or 1.00 times the plan; the SRAM clock
lead at both corners, 0.914 to 0.995 ns ahead of the mean register
arrival at the slow corner and 0.378 to 0.464 ns at the fast one, with
every SRAM input's hold met; the global-route check; and the fault cases
of each, which fail as expected), ``make eco-room``, ``make scan-flush``
(SCAN FLUSH PASS) and ``make xcheck`` (XCHECK PASS).
``make signoff/crabeater_mud.power.toml`` wrote the committed feed points
again, unchanged.

``signoff run signoff/crabeater_mud.toml --only
slack,clocks,electrical,antenna -j 8`` on the final database::

   PASS  antenna      1 of 1 items passed, 226 s
   PASS  electrical   19 of 19 items passed, 459 s
   PASS  slack        39 of 39 items passed, 460 s
   PASS  clocks       16 of 16 items passed, 718 s
   figures: period_ns=7.299 setup_slack_ns=0.011255 hold_slack_ns=0.080242
   SIGNOFF PARTIAL crabeater_mud (not signed off): 4 passed; ...

``signoff run signoff/crabeater_mud.toml --only
placement,macros,grid,routing,structure,crossings,equiv,size,corners,parasitics,sdc,constrained,exceptions
-j 12`` on the same database passed all thirteen (routing 752 s, the
longest)::

   SIGNOFF PARTIAL crabeater_mud (not signed off): 13 passed; not run: lock, design, bench, coverage, mutants, gatesim, rtl, frozen, antenna, power, ir, drc, lvs, slack, clocks, electrical, rebuilt, levels, goals, faults, record

3 Sign-off
==========

``signoff run signoff/crabeater_mud.toml --record -j 8`` ran in the clone
at commit ea15368, whose flow scripts, constraints, RTL and sign-off
configuration are those of cff2b14, on the final database above. It
passed, in 8,959 s, drc being the last check to end::

   PASS  rtl          7 of 7 items passed, 3096 s
   PASS  drc          3 of 3 items passed, 8959 s
   PASS  goals        3 of 3 items passed, 0 s
   figures: ... power_mw=81.528 period_ns=7.299 setup_slack_ns=0.011255 hold_slack_ns=0.080242 timed_endpoints=54208 exceptions=20 excepted_endpoints=3163 max_delays_ns=7.299
   SIGNOFF PASS crabeater_mud: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The lock item is not applicable in the clone. ``signoff run
signoff/crabeater_mud.toml --only lock`` in the workspace's checkout at
ea15368 passed it (2 of 2 items). The run wrote its 17 figures to
runs/signoff.csv. Its notes: the rtl item's 13 of 40,974 compare points
rest on 20,000 random cycles, as in run 24; drc and lvs treat the kit's
SRAMs as black boxes and drc checks no density; power takes its activity
from a run without cell delays; ir is static with the committed feed
points; the same three mutants as in run 24 survive (the mutants item
passes).

4 Hand-off views
================

``make handoff-base handoff-readback-faults`` in the clone wrote the base
revision's views from the final database and read them back::

   PASS sdc_func_slow: crabeater_mud_func.sdc, worst setup slack 0.011 ns, worst hold slack 0.222 ns (no derate beyond the SDC's)
   PASS sdc_func_fast: crabeater_mud_func.sdc, worst setup slack 2.319 ns, worst hold slack 0.080 ns (no derate beyond the SDC's)
   PASS model_order_func: clock-to-output slow > typical > fast (ns): out_valid 4.087 > 2.567 > 1.738, out_data[0] 3.800 > 2.403 > 1.645, apb_prdata[0] 1.050 > 0.656 > 0.434, apb_pready 1.050 > 0.656 > 0.433
   READBACK PASS build/flow/handoff/base

and the faulty case failed as expected (READBACK FAIL, with a supply pin
on the wrong net, a Liberty syntax error and a GDS with the wrong top
cell among its misses).

5 ECO revision
==============

The ECO stage's synthesis of the patched RTL (671 s) and its netlist
difference (97 s) ran in the clone beside the base stages: 1,121 gates,
97 registers and 397 changed register inputs, proof passed, the same as
on run 24's base. ``signoff run signoff/crabeater_mud_eco.toml --only
design,bench,coverage,mutants -j 6`` passed its four checks in the clone
(mutants 1,854 s, coverage 1,925 s), with the same three surviving mutants
as the base revision's runs.

``make eco-function FLOW_THREADS=6`` ran in the clone at ea15368 on the
final database, beside the sign-off run. The stage added 1,218 cells and
nets and rewired 106 register inputs; it hung CTRL bit 4's copy on 1 new
leaf buffer of clk_core's tree, and 8 of the sorter's new registers on
existing leaves and 87 on 17 new leaf buffers of the sorter's tree. Its
repair inserted 114 buffers in 89 long nets and ended at -0.341 ns by the
placement estimate (725 failing endpoints, the worst
u_front.u_sorter.kept_energy[2][23]), with 0 existing cells moved and 2
resized. Its global route of the 2,525 nets that it took up had no
overflow on any layer.

Its detailed route, which draws all 116,476 signal nets again along their
guides, left these violations after its eleven passes (0 to 10), 32
minutes for the first pass at 6 threads, and 15 to 23 minutes for each
pass from the fifth on, in which the processor time about equalled the
elapsed time, so that about one thread was busy::

   38,983  9,662  7,941  1,659  1,467  1,407  1,404  1,393  1,087  990  399

The 399 of the last pass lie in one square of about 75 um, x = 83 to
156 um and y = 1,105 to 1,181 um, 144 of them in one 20 um bin; 358 of them
touch a net of the new cells (eco_net_*, eco_fanout_*), and 30 touch VSS.
36 nets were then over the antenna ratio.
The stage's antenna repair inserted 56 diodes and 2 jumpers, and its
second detailed route read 1,824, 875, 842, 783 and 773 violations after
its first five passes, the first two at about 4.5 minutes each. The
stage was then stopped (make reports it Terminated), since its route
could not end in the time at hand at about one busy thread a pass; it
wrote no database.

``scripts/check_global_route.py`` on the stage's log, read after its
first route, printed::

   GLOBAL ROUTE CHECK PASS: overflow Metal2 0, Metal3 0, Metal4 0, Metal5 0 (last of 1 congestion tables in build/flow/eco_function.log)

This is the own check's script run by hand on an unfinished stage, not
``make eco-global-route-check``, which needs the stage's database.

To see what lies in the square, a copy of flow/eco_function.tcl outside
the repository, changed only to write the database at the end of a dry
run (ECO_DRY_RUN=1), ran on the same final database at 4 threads. It
gave the stage's figures again (0 moved, 2 resized, the same legalized
HPWL of 6,310,791.6 um). In the window x = 80 to 160 um, y = 1,100 to
1,185 um, cells covered 52% of the area before the ECO and 70% after it:
198 of the 1,551 instances that the base lacks sit there (a22oi, nand3,
buf_4 and xnor2 most often) and cover 36%, and 145 of the 658 base
cells that the stage removes as dead logic had stood there.
Over the 20 um bins of the violations the cells covered 55 to 84%, the
new ones 25 to 57%; the whole base stands at 57.4%. The crowding of the
patch's new cells in this window, which the two free sites
beside each new cell during legalization do not prevent, is the likely
cause of the violations.

The same copy ran twice more as dry runs, with the stage's ECO_PADDING
variable at 4 and at 6 free sites beside each new cell in place of 2.
The window's share of cells fell to 62% and 57%, but the repair ended at
-1.618 ns and -1.891 ns by the placement estimate (775 and 774 failing
endpoints, 3 existing cells resized), against -0.341 ns with 2. Wider
padding everywhere therefore trades the crowding for setup; neither
setting was routed.

6 Not run, and noticed
======================

Not run on run 26: the ECO revision's own checks, hand-off views and
sign-off, since the ECO stage wrote no database.

Noticed and left as they are:

- The own global-route check reads the global-route stage's log. The
  closure rounds and the last stage route globally again, incrementally
  and with -allow_congestion, and print no congestion table, so their
  overflow is not read by any check; none of them wrote its congestion
  report file in this run, which the router writes only when overflow is
  left.
- The fourth round ended with three failing endpoints (-0.317 ns), more
  than run 24's -0.152 ns, and the last stage, which bypasses one buffer
  chain and delays port capture clocks, met them by +0.011 ns. A chain of
  43 buffers had been strung by the rounds' repair_timing on one path.
- The sign-off run's drc check took 8,959 s of its 8,959 s; every other
  check had ended by 3,096 s.
