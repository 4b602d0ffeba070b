=====================================================================
Run 27: ECO revision on run 26's base, routed as a whole
=====================================================================

Run 27 is the ECO stage on run 26's final database (the signed-off base
revision), in run 26's clone and build folder, at commit 42f0037: ``make
eco-function FLOW_THREADS=14``. Synthesis of the patched RTL and the
netlist difference were up to date by their content stamps (the same
patch as in run 26: 1,121 gates, 97 registers, 106 rewired register
inputs, proof passed), so the stage itself ran, in 2,992 s, and then the
GDS (23 s). The own checks ran at commit 58af363, whose check script
change is described in section 4. Against run 26's stage, commit 42f0037
changes three things in flow/eco_function.tcl: a room step before
legalization, the global route, and up to 21 detailed-route passes.

1 Why run 26's ECO route stalled
================================

Run 26's record gives the crowding of new cells in one window beside the
sorter as the likely cause of the 399 violations. Further reading on run
26's final database does not bear that out as the whole cause, and shows
a fault in the stage's global route:

- Over the narrower column where the violations lay (x = 90 to 120 um,
  y = 1,100 to 1,170 um), cells covered 41% of the area before the ECO
  and 59% after it, and the signal pins per 10 um bin there (4 to 22)
  stayed within the design's usual range (median 11, 90th percentile 20,
  highest 41). The violations' nets are long (eco_net_637 runs 174 um
  upright, eco_net_514 113 um, several fanout nets 80 to 190 um).
- The stage's global route ran in incremental mode on the database read
  from disk. A trial of ``global_route -start_incremental`` and
  ``-end_incremental -verbose`` on run 26's final database, with one cell
  moved, routed 3 nets and printed their demand alone (13), with a Metal2
  resource of 162,562 against 392,652 in the base's own global route: the
  router skips a net that has wires and takes its wires as obstructions.
  The stage's route so placed the patch's 2,525 nets into the tracks that
  the base's wires left, without derating and with Metal1 as a routing
  layer (demand 2,740 there), and printed no overflow; the detailed route
  then drew every signal net again, the base's along the base's guides.

2 Stage
=======

Room step. Each 10 um bin takes new gates up to 65% of its row area,
heaviest-weighted gate first. Three dry runs of the stage on run 26's
final database (a copy of the script outside the repository that writes
its database at the end of a dry run, 4 threads) tried caps of 0.55,
0.60 and 0.65: the repair ended at -1.231, -0.505 and -0.291 ns by the
placement estimate, against -0.341 ns without the step (run 26's stage).
In the stage the step moved 990 of 1,217 gates to a bin with room and
found none within 12 bins for 91; the highest share that it prints
(24.69) sums those 91 gates into the one bin that they settled in, and is
not a bin's real share. In the dry run with the cap of 0.65, which gave
the stage's figures, the window of run 26's record still held 69% of
cells after legalization (55% in the narrower column), so the step does
not thin it.

Placement and repair gave: 1,218 cells and nets of the patch, 8 of the
sorter's new registers on existing leaves and 87 on 16 new leaf buffers,
the copy of CTRL bit 4 on 1 new leaf buffer of clk_core's tree, 658 dead
cells removed, 132 buffers in 105 long nets, repair at -0.291 ns by the
placement estimate (worst endpoint u_estimator.g_lane[6].u_lane
.operand_q[14], outside the patch), 0 existing cells moved and 4 resized.

Global route. The stage now takes up every signal net's wires (116,472
nets, besides the 1,781 that the patch touches), keeps the clock nets'
wires except those of the new and changed leaves, and routes the whole
design globally with the base's layers (Metal2 to Metal5), derating (0.55,
0.35, 0.05, 0) and 30 congestion iterations. It routed 119,822 nets, took
12 extra iterations to remove overflow, and ended with 0 overflow on every
layer (Metal2 52.5%, Metal3 52.5%, Metal4 16.3%, Metal5 15.8%), 8,758,886
um of wire, in 3 minutes 3.

Detailed route. 0 violations after 5 passes (33,718, 7,783, 6,507, 220,
0), 20 minutes 49 at 14 threads, against run 26's stage's 399 after 11
passes and 3.5 hours at 6 threads. The antenna repair inserted 338
diodes and 5 jumpers for 155 nets, and the route after it ended with 0
violations after 5 passes (6,155, 278, 180, 3, 0) in 5 minutes 26. 4 nets
were still over the antenna ratio after it; the stage repairs antennas
once, and writes its database with them.

The stage's report (OpenRCX, capacitance x1.12 slow and x0.88 fast)::

   cells_added                  1569
   registers_added              97
   clock_buffers_added          17
   cells_removed                658
   cells_moved                  0
   cells_resized                4
   nets_rerouted                118253
   drc_violations               0
   antenna_nets                 4
   corner slow                  setup WNS  -5.492 TNS  -570.758  hold WNS   0.200 TNS     0.000 ns
   corner fast                  setup WNS   2.376 TNS     0.000  hold WNS  -0.089 TNS    -0.274 ns

3 Timing after the route
========================

Routing every net again cost the setup and hold that the base had met.
The worst slow-corner path, u_front.u_sorter.source_energy[0][17] to
source_energy[1][7] through 21 new cells, loses most of its time on two
nets of one load each: eco_cell_237's output (a221oi_1, 0.162 pF, 2.54
ns) runs to eco_cell_238 208 um away, and eco_cell_773's (a22oi_1, 0.163
pF, 1.84 ns) to the register 204 um away, although the placement
estimate had put every path through the patch at -0.291 ns or better.
Their routes, summed from the stage's DEF, are 708 um (eco_net_293, pins
220 um apart by the Manhattan distance) and 628 um (eco_net_866, 238 um):
the global route took them round the crowded sorter, in the 12 extra
iterations that remove overflow by detours. Base paths moved
too: fast-corner hold on the estimator's coefficient registers (-0.089
ns at u_estimator.g_lane[7].u_lane.coefficients_q[12]), and capacitance
over the limit on base nets such as _157268_/Y (453 fF slow) and
u_estimator.channel_read_data[59]_reg/Q (439 fF).

4 Own checks
============

``make eco-checks`` at 42f0037 failed register_clocks on
u_front.u_sorter.peak_suppress_reg ("has no clock root"): the check walked
at most 20 buffers up, and clk_core's tree is 25 deep from its port, 11 of
them the tree's delay buffers. With a deeper walk it still failed, since
it expected each new register on the root of its module's base
registers (the sorter's clock gate), while the patched netlist puts this
copy of CTRL bit 4 on clk_core so that it sees CTRL writes between bursts.
Commit 58af363 compares each new register's root with the root of the
base net that the patch connects to its clock pin. At that commit::

   PASS cells_changed: 0 moved and 4 resized of 122816 cells, at most 300
   PASS supply_wires: 68823 supply shapes on Metal1 to Metal5 equal the base
   PASS ctrl_leaf: ctrl_peak_suppress_reg on clknet_leaf_9_u_regs.bank_clk with 5 CTRL flops of the base (0 registers renamed in place)
   PASS register_clocks: 96 other new registers on the clock trees of their patch clocks, 17 clock buffers added
   ECO CHECK PASS
   eco_check failed the faulty case as expected
   GLOBAL ROUTE CHECK PASS: overflow Metal2 0, Metal3 0, Metal4 0, Metal5 0 (last of 1 congestion tables in build/flow/eco_function.log)

The faulty case failed on each of its four planted faults, register_clocks
among them (u_front.u_sorter.alternate_kept_reg moved onto the CTRL flops'
clock), and the check run with ECO_PATCH naming a missing file printed
``ECO CHECK FAIL: ECO_PATCH does not name a readable patch file``.

5 Hand-off views
================

``make handoff-eco`` at 58af363 wrote the ECO revision's views from its
database (GDS, LEF, netlists, the SDCs, SPEF and timing views of both
modes at three corners, each corner's view in a session of its own) and
read each back: ``READBACK PASS build/flow/handoff/eco``. The read-back
timing of the views gives the figures of the route, not of a closed
design: func slow setup -6.760 ns, func typ setup -0.846 ns, func fast
hold -0.089 ns.

6 Sign-off
==========

``signoff run signoff/crabeater_mud_eco.toml --record -j 8`` in the clone
at 42f0037 (the pending file of that commit), on the stage's database::

   SIGNOFF FAIL crabeater_mud_eco (not signed off): 24 passed; failed: routing, antenna, electrical; open: frozen, slack; not applicable: lock, rebuilt, levels, faults, record

drc passed (3 of 3, 7,012 s), lvs 11 of 11, equiv 6 of 6, rtl 7 of 7,
gatesim 24 of 24, bench 16 of 16, mutants and coverage, power (81.656
mW), ir, grid, macros, crossings, clocks, sdc, constrained, exceptions
and goals. routing failed only on its pending row, which named the
stalled route of run 26 and matched nothing ("remove the row"); its
other 6 items passed. antenna failed on the 4 nets of section 2;
electrical on 22 slew pins (worst eco_cell_237/Y, 3.168 ns against 2.507)
and 10 capacitance pins at the slow corner (worst _157268_/Y, 453.3 fF);
slack and frozen were open under their rows: setup -6.7597 ns func slow
(177 of 26,053 endpoints), -0.84561 ns func typ, hold -0.089292 ns func
fast and -0.089308 ns shift fast, and the clock tree's 17 added leaf
buffers. The goals' cells_changed figure reads 6 (the own check: 0 moved
and 4 resized). runs/signoff.csv holds the run's figures.

The pending file was then rewritten: the routing, eco_check and
handoff_readback rows are gone, and antenna, electrical, slack and the
clock tree stand with run 27's figures. ``signoff run
signoff/crabeater_mud_eco.toml --only antenna,electrical,frozen,slack``
with those rows read all four items OPEN, and ``--only lock`` passed for
both configurations in the checkout.

7 Route trials
==============

Two trials outside the repository, on the dry run's database with the
cap of 0.65 (the stage's placement), 4 threads each, beside the sign-off
run:

- Every signal net's wires taken up, global route with
  ``-critical_nets_percentage 5``: 0 overflow (13 extra iterations),
  detailed route 0 violations after 6 passes (34,481 to 0) in 64
  minutes, 135 nets over the antenna ratio before any repair, setup
  -6.462 ns slow (TNS -662.8 ns), hold +0.031 ns fast. Priority for the
  critical nets did not remove the patch's setup miss.
- Only the wires of nets with a pin inside x = 0 to 460 um, y = 950 to
  1,360 um (35,828 nets, the patch's cells lie mostly there) taken up,
  the rest kept: 0 overflow (15 extra iterations), but the detailed
  route stood at 3,797, 3,621, 3,483, 3,474 and 3,471 violations after
  its third to seventh passes and was stopped.

So the patch as placed does not fit the sorter's routing without long
detours either way. Closing the ECO revision needs the patch's cells
placed where their nets find tracks, or a timing repair on the routed
database, within the limit of 300 moved or resized cells.

8 Not run, and noticed
======================

- CI passed on the record's commit af02e20 from a clean clone with an
  empty HOME (11 of 11 steps, 1,800 s, alone).
- The room step's "highest share" figure is not a bin's share (section 2).
- The base's closure rounds also route globally in incremental mode on a
  database read from disk, with the untouched nets' wires as
  obstructions; their routes ended with 0 violations, and they were left
  as they are.
