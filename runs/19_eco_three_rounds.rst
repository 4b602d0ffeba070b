=====================================================
Run 19: closure ECO in three rounds, base revision
=====================================================

Run 19 ran the base revision's half of ``make signoff`` at 10 threads
from a clean clone of commit 4ad5bd2: ``make gds`` and the power sources,
the own checks of SIGNOFF_OWN_CHECKS one by one, and ``signoff run
signoff/crabeater_mud.toml --record``, the same commands in the same order
as the target runs them. The ECO revision was not built in this run: the
whole target takes about 5.5 hours from the closure ECO on, more than was
left of the working session, so its half (eco-function, the ECO checks,
the hand-off views and the ECO revision's sign-off run) was left for the
next full run; section 5 gives a trial of the changed ECO stage on
another base database instead.

The build folder started with run 17's stage outputs from synthesis to
detailed route, copied with their dates, and this time with global
placement's scan-chain report. Their content stamps hash the same scripts,
platform file and constraints in both commits (flow/global_route.tcl is
again byte for byte run 17's, 4ad5bd2), so make began at the ECO stage's
extraction. The figures of synthesis to detailed route are run 17's.

1 Changes since run 18
======================

- **Three ECO rounds (506bb39).** flow/flow.mk runs flow/eco.tcl three
  times, each round on the extraction of the one before.
- **Leaf clock buffers sized to their load (506bb39).** A leaf that drives
  only register and clock-gate pins takes a buf_8 in place of the tree
  builder's buf_16 where its worst sink's clock slew at the slow corner
  stays at most 0.15 ns with the routed wires. The swap keeps each net's
  extracted wire, so it is timed as it will be routed. This is aimed at
  the utilization miss (58.5% in run 18, against 56% within 2 points).
- **Buffers on long weak stages (506bb39).** On the routed database every
  buffering move of repair_timing fails (RSZ-0075), so a weak cell that
  drives a long routed wire stays on a failing path. Before the repairs,
  each path short of 0.02 ns gets a buf_8 beside any driver of drive
  strength 1 or 2 whose next pin lies more than 150 um away.
- **Slew buffers (506bb39).** A net with a pin over 90% of its slew limit
  at the slow corner takes a stronger driver, or a buffer halfway to its
  loads (run 18: _109273_, an o21ai_1, left buffer_address[4] at 2.648 ns
  against 2.507).
- **Delay cells where the hold repair leaves endpoints (506bb39).** Each
  data pin still short of hold at the fast corner gets a delay cell beside
  it, the smallest that meets hold by 0.05 ns while setup keeps 0.05 ns.
- **Port registers moved only beyond 0.42 ns (506bb39).** Run 18's first
  round moved the sample port's write_data0 registers, at +0.34 to +0.38
  ns and so within sign-off's 0.5 ns, and they ended at +0.540 ns.
- **Repair margins 0.10 ns setup and 0.08 ns hold (506bb39),** about what
  the reroute of the touched nets moved slacks in the trials.
- **The insertion-delay report of the global-route stage taken out again
  (4ad5bd2),** so that the routed stages of run 17 stand for this commit.

2 Trials before the run
=======================

Each trial ran flow/eco.tcl and flow/finish.tcl by hand, not by make, and
was judged by ``signoff run ... --only slack,electrical,clocks`` on its
final database (a configuration in a scratch folder that names the
trial's files, with the locked limits and the project's constraints):

   trial                                             setup              hold fast          electrical         clocks
   a third round on run 18's ECO database (88772b1)  -0.234 ns, 3       -0.082 ns, 7       2 slew pins        port skew 0.549 ns, clock slew 270.9 ps (2 pins)
   a fourth round on that, first version of 506bb39  -0.031 ns, 3       -0.035 ns, 1       pass               port skew 0.559 ns (write_data0[4])
   a fourth round on that, 506bb39                   -0.012 ns, 1       met, +0.043 ns     pass               port skew 0.519 ns (write_data0[4])
   three rounds of 506bb39 from run 17's routes      -0.415 ns, 5       met, +0.006 ns     pass               pass

The first version of the fourth round had the port aim and the slew
buffers, and the long-wire step after the setup repair, where it found no
path under 0.02 ns (the repair's own nets are timed without wires, so
after it every path looks met); the step now comes before the repairs.
The fourth round of 506bb39 sized 1,976 of 1,977 leaves to buf_8 (design
area 2,605,431 um2 against 2,642,348 before the round), added 13
long-wire buffers (the first beside _156772_, whose 977 um wire to the
residual tap gate took 1.539 ns) and 3 slew buffers. The write_data0[4]
register that still misses port skew there is one that run 18's second
round had hung on a buffer of its own; three rounds from the routes leave
it alone.

The three rounds from run 17's routes ran at 8 threads, so their detail
differs from make's at 10. After round 2 the finish report read setup
-0.368 ns and hold -0.095 ns fast; after round 3, setup -0.415 ns at 5
endpoints, all count_packets_out registers from the out_ready input port,
and hold met. Round 2 had moved count_packets_out[11] to [15] from +0.43
to +0.67 ns onto a sibling leaf it expected at -0.35 ns, within its aim,
and the input port's paths lost the difference: the port's input delay
counts from a clock arrival of 3.020 ns in the finish report, and the
capture clock of count_packets_out[15] arrives at 2.411 ns.

3 ECO stage
===========

Times at 10 threads: 1,567, 1,103 and 1,151 s for the three rounds, 30 s
for each extraction, 80 s for the finish.

Round 1 read the routed database at -1.433 ns setup and -0.692 ns (slow)
and -0.479 ns (fast) hold, as in run 18. It took 4 trim cells out of the
SRAM branch and added 10 buffers (u_smp_buf1's lead 1.188 ns, 3 buffers),
hung 24 port registers on 9 new clock buffers (run 18: 39 on 14; the
write_data0 registers, at +0.34 to +0.38 ns, stayed), split 7 far leaves,
added 34 BIST tie cells, and sized 1,976 of 1,977 leaf buffers to buf_8.
It put 92 long-wire buffers on 87 failing paths, resized 75 drivers and
added 6 buffers for capacitance, resized 1 driver and added 6 buffers for
slew, resized 80 cells for setup (its own estimate -0.070 ns after) and
inserted 1,158 hold cells (run 18: 792; the margin is now 0.08 ns), and
moved 314 of them beside their loads. 3,538 cells touched, 8,951 nets
rerouted; 0 DRC and no net over the antenna ratio after two antenna
rounds.

Round 2 read -0.645 ns setup and -0.148 ns (slow) and -0.280 ns (fast)
hold. It took 1 trim cell out, moved 6 port registers to a sibling leaf
and hung 1 on a new buffer, split 2 leaves and moved 2 leaf drivers, added
12 long-wire buffers, 3 capacitance and 1 slew buffer, resized 9 cells for
setup and inserted 179 hold cells. Round 3 read -0.368 ns setup and
-0.095 ns fast hold; it moved no port register (worst 0.548 ns,
u_estimator.bank_read_data[255], no candidate within 0.40 ns), added 1
long-wire buffer, resized 1 cell for setup, inserted 37 hold cells, and
routed with 0 DRC and no antenna net.

The finish report (x1.12 and x0.88 SPEF)::

   Corner slow  setup WNS  -0.415 TNS    -0.994  hold WNS   0.204 TNS     0.000 ns
   Corner fast  setup WNS   2.027 TNS     0.000  hold WNS   0.006 TNS     0.000 ns
   Design area 2608689 um^2 58% utilization.

These are the figures of the trial of the same script at 8 threads
(section 2) to the last digit, design area included. The one fanout line
of the report (cap_eco3_041272/X, 10 against 8) counts antenna diodes,
which sign-off counts as capacitance and not as fanout.

4 Sign-off of the base revision
===============================

Own checks, run one by one as the target runs them: ECO room PASS; layout
PASS (utilization 57.8% of the core: 1,895,344 um2 of cells and 713,345
um2 of macros in 4,514,661 um2; aspect ratio 1.500, pin sides, macro
orientation, routing layers, and 125,277 placed instances, 1.02 times the
planned 123,000); scan flush PASS (8 chains, 0 mismatches); four-state run
PASS; SRAM clock lead FAIL at the slow corner: u_smp_buf1 leads the mean
register arrival (2.876 ns) by 0.891 ns against at least 0.90, the other
nine by 0.926 to 0.977 ns; at the fast corner all ten lead by 0.377 to
0.458 ns, and hold is met at every SRAM input at both corners. The layout
target of make ran the SRAM clock lead check too, so it is listed as
failed in the run's log as well.

The full sign-off run::

   SIGNOFF FAIL crabeater_mud (not signed off): 25 passed; failed: clocks, electrical; open: slack
   FAIL  electrical   pending/*: nothing fails under the pending row crabeater_mud:electrical: remove the row
   FAIL  clocks       pending/*: nothing fails under the pending row crabeater_mud:clocks: remove the row
   OPEN  slack        setup -0.41549 ns func slow, out_ready to count_packets_out[15]_reg/D; 5 of 25856 endpoints miss, by 0.9956 ns in all
   PASS  drc          3 of 3 items passed, 3009 s

The electrical and clock checks themselves pass: no slew, capacitance or
fanout miss, and clock slew and port skew within their limits. They fail
only because run 18's pending rows still stood, and sign-off rejects a row
under which nothing fails; both rows are removed, as is the utilization
row. Hold is met at every corner (worst +0.006 ns fast). The five setup
misses::

   endpoint                               slack (ns)
   count_packets_out[15]_reg/D            -0.4155
   count_packets_out[14]_reg/D            -0.3869
   count_packets_out[13]_reg/D            -0.1459
   count_packets_out[12]_reg/D            -0.0469
   u_back.u_trellis.feedback[556]_reg/D   -0.0005

The first four start at the out_ready input port, whose input delay
counts from a clock arrival of 3.020 ns; their capture clock arrives at
2.411 ns, on the leaf that the second round moved them to (section 2).
The 25 that pass include rtl (11 of 40,968 compare points on random
cycles), DRC (3,009 s), LVS, bench 16 of 16, gatesim 24 of 24, mutants 47
of 50 (the same three survivors), power 81.9 mW (run 18: 90.1 mW) and IR
drop. The lock check is not applicable in a clone outside the workspace
that holds the lock.

Against run 18: setup -0.602 ns at 7 endpoints to -0.415 ns at 5; hold
-0.070 ns fast to met; slew misses 4 to none; clock slew 252.5 ps and port
skew 0.540 ns to within their limits; utilization 58.5% to 57.8%; the SRAM
clock lead from a pass (0.903 ns at least) to a 9 ps miss.

5 The ECO revision's stage, a trial
===================================

Run 18's ECO revision missed setup by 0.849 ns, with the patch's own
paths at about -0.6 ns (u_front.energy[4] into
u_front.u_sorter.kept_energy[2][9], -0.582 ns). A session on run 18's ECO
database timed that endpoint at -0.030 ns with placement estimates and
-0.582 ns with its extracted parasitics (14 failing endpoints with the estimate, 65 extracted):
the stage's repair, which times with the placement estimate, saw it met.
With the base revision's extracted parasitics and the patch's nets
without wires it read +1.419 ns, further off still. The worst path runs
through the sorter's comparison chain ahead of the patch (a nor2b_1 of
0.70 ns and a nand2_1 of 0.82 ns), whose cells the stage held.

flow/eco_function.tcl (fa21c33) now frees the existing combinational
cells on each path through a new cell whose estimated slack lies under
0.60 ns, at most 200, and repeats the sizing repair with that margin;
registers, clock gates and clock nets stay held. A resized existing cell
may move in legalization (a first try held them in place and stopped
with DPL-0033). The stage was run by hand at 4 threads on the fourth-round
trial's base database (section 2), with run 18's patched synthesis and
patch script. It freed 29 cells and resized 10, and its own report read
setup -0.215 ns (TNS 0.26 ns) and hold met. ``signoff run
signoff/crabeater_mud_eco.toml -D flow_out=... --only slack,frozen``::

   PASS  frozen       6 of 6 items passed
   OPEN  slack        setup -0.21477 ns func slow, u_regs.address[3]_reg/Q to access_read_data[13]_reg/D; 4 of 25858 endpoints miss, by 0.2601 ns in all

The patch's paths are no longer among the misses; the worst is a base
path of the register read-back that the revision's reroute slowed, as in
run 18. Not run: the rest of the ECO revision's checks, and the stage on
run 19's database.

6 Changes after run 19
======================

Both are in flow/eco.tcl (cce5142) and were tried by hand in a fourth
round on run 19's ECO database (10 threads, with flow/finish.tcl after
it); neither has been through a full run.

- **SRAM trim cells.** A pin short of the range lost a trim cell only if
  that brought it nearer the aim (0.95 ns) than it was, the cell's delay
  halved against the gap, and the stage's own buffers were taken for 0.12
  ns. u_smp_buf1 stood at 0.891 ns in round 3, 0.059 ns short of the aim
  against half of 0.12 ns, and kept a buffer that would have brought it
  to about 0.98 ns. A cell now comes out while the pin's lead falls short of
  the range and the cell lands it nearer the range, and the stage's buffers
  count at the measured 0.09 ns.
- **Port registers on failing port paths.** A capture register of a
  failing path from an input port that is early, or a launch register of
  a failing path to an output port that is late, gets an aim of 0.15 ns
  on that side in place of 0.42, since the port budget counts from the
  mean arrival: count_packets_out[12] to [15] stood within 0.42 ns of the
  mean and so were left.

The fourth round, with the two changes above, took one trim buffer out
ahead of u_smp_buf1's clock driver, found 5 capture registers of failing
input-port paths and gave the 4 of them that were early 2 clock buffers
each, inserted 5 hold cells, touched 32 cells and rerouted 1,494 nets,
with 0 DRC and no antenna net. Finish report and ``signoff run ...
--only slack,electrical,clocks`` on it::

   Corner slow  setup WNS  -0.144 TNS    -0.281  hold WNS   0.204 TNS     0.000 ns
   Corner fast  setup WNS   2.143 TNS     0.000  hold WNS   0.080 TNS     0.000 ns
   PASS  electrical   19 of 19 items passed
   FAIL  slack        setup -0.14417 ns, out_ready to count_packets_out[15]_reg/D; 3 of 25856 endpoints miss, by 0.2822 ns in all
   PASS  clocks       16 of 16 items passed

The SRAM clock lead check (scripts/measure_clock.tcl, both corners) passes
on it: u_smp_buf1 leads by 0.991 ns, the ten macros by 0.928 to 0.991 ns
at the slow corner. The misses left are count_packets_out[15] and [14]
(-0.144 and -0.120 ns), whose capture clock now arrives at 2.675 ns, still
0.345 ns before the 3.020 ns launch clock of out_ready's paths, and the
trellis path at -0.018 ns.

A fifth round on the fourth's result, where an early capture register of
a failing input port's path gets buffers to about 0.15 ns after the mean
(cce5142), found 3 such registers, none of them earlier than 0.15 ns by
its own reading of the arrivals, and added no clock buffer; it touched 4
cells and rerouted 1,462 nets (the stage always reroutes the nets on
macro pins and ports), and its finish report read setup -0.183 ns (TNS
0.34 ns) and hold met. Sign-off was not run on it. flow/flow.mk now runs
four rounds (cce5142): with these rules from the first round on, the
third round would do what the fourth did here.

7 What limits closure
=====================

- The port registers' clocks. The rounds hang late port registers on new
  clock buffers and move them between leaves, timing each new connection
  without its wire, so each round's estimate misses by up to 0.6 ns and
  the next round corrects it. In run 19 this left four count registers
  early for their input port's paths.
- The clock trees as routed: the registers' arrivals spread over about
  1.5 ns at global route (run 18's record, section 3), mostly from tree
  nets routed round the Gram banks. No change to the tree was made.
- The ECO revision: its stage times with placement estimates, about 0.55
  ns optimistic on the patch's paths in run 18, and its reroute slows
  base paths near the patch (the register read-back in section 5).
