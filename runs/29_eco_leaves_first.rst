=====================================================================
Run 29: base rebuilt, ECO registers hung before placement
=====================================================================

Run 29 rebuilds run 28's base on a new machine and tries the reworked
ECO stage (commit 927f564) on it. The ECO revision did not reach the
detailed route in this run, so it is not signed off, and its last routed
layout is still run 28's.

1 Base rebuild
==============

``make gds FLOW_THREADS=14`` ran in a clean clone at commit 2b5608a in
an empty build folder. The scripts of every base stage are those of run
28 (commit d0cacd3 for the last stage). The machine is slower than run
28's: the clock tree took 1,081 s (580 s in run 28), the global route
2,013 s (1,145 s), the detailed route 3,472 s (1,328 s), and the closure
rounds 2,900, 1,572, 2,287 and 1,739 s (1,252, 734, 968 and 725 s), the
last stage 799 s (336 s) and finish 195 s (112 s).
A trial of the ECO stage (section 3) and a gate-level bench build ran
beside the first stages on one to two cores.

The fourth round's database read as run 28's, and the last stage made
run 28's edits and split the same 16 leaves of the sorter's tree::

   Before the edits: setup -0.317 slow 2.256 fast, hold 0.221 slow 0.080 fast ns

The finish report is run 28's, line for line::

   Instances: 123486 placed without fill, 193283 fill cells
   Corner slow  setup WNS   0.013 TNS     0.000  hold WNS   0.221 TNS     0.000 ns
   Corner fast  setup WNS   2.320 TNS     0.000  hold WNS   0.080 TNS     0.000 ns
   Design area 2589536 um^2 57% utilization.

The sign-off run and the own checks were not repeated on this database;
run 28's stand for the base by these identical reports, not by a
comparison of the databases.

2 ECO stage changes
===================

Run 28's ECO stage placed the patch by its data pins and only then hung
each new register on a spare load of a clock leaf. 23 of the sorter's 95
new registers found none within 200 um and were moved 225 to 387 um. The
placement estimate of its repair read -0.382 ns and the routed database
-5.266 ns, and nothing between the two was measured.

Commit 927f564 changes the stage in three ways:

- Each new register takes its leaf right after the first settling, nearest
  first, and moves beside the leaf's nearest pin when it lies more than
  20 um away. The gates then settle again round the held registers, and
  the registers take their room bins before the gates.
- After the global route of the patched design, the patch is repaired once
  more with global-route parasitics (repair_design with a 300 um wire limit,
  repair_timing by sizing, pin swaps and load splitting, and sizing of up
  to 100 more existing cells on the patch's paths), legalized and routed
  incrementally, as the base's global-route stage does.
- The worst paths before and after that repair are written stage by stage
  with the half perimeter, routed and guided length of each net
  (flow/path_report.tcl), and ``make eco-paths`` writes the same for the
  routed database or a repair round's.

3 Trial on the clock-tree database
==================================

Before the base reached its final database, the stage ran on this base's
clock-tree database with ECO_STOP_AT=global_route and one thread, with two
edits in a copy outside the checkout: the leaf fanout limit raised from 8
to 20, because the sorter's leaves are split only by the base's last
stage, and the scan-chain report step left out, because that database has
none. Its figures are not those of a signed-off base, whose global-route
repairs and closure rounds are missing here::

   Clock u_front.u_sorter.sorter_clk: 95 new registers on existing leaves (16 register leaves, 208 spare loads), 0 settled over 200 um from a spare load, 95 moved beside their leaf, farthest move 179.3 um
   Room: 1217 new gates over bins of 10 um capped at 0.65 of their rows, 660 dead cells left out, 1010 gates moved to a bin with room, 74 without one; highest share 8.99
   Registers on leaves after legalization: farthest 175.9 um from its leaf's nearest pin
   Global route estimate before its repair: setup -3.017 ns (TNS -442.9) slow, 2.116 ns fast; hold -0.377 ns slow, -0.575 ns fast
   Global route estimate after repair_design: setup -2.047 ns (TNS -281.5) slow, ...
   Global route estimate after repair_timing: setup -1.764 ns (TNS -179.4) slow, ...
   Global route estimate after its repair: setup -1.764 ns (TNS -205.0) slow, 2.116 ns fast; ...

After the repair the worst path is a base estimator path that this
database has not closed (gram_bank_q[1] into channel_read_data[124]),
and the worst patch path reads -1.390 ns (kept_energy[2][14]). Before the
repair the patch's worst path ran from u_front.energy[2] through 20
stages to source_energy[1][3]: size-1 gates 100 to 200 um apart, each
driving 200 to 400 um of wire in 0.4 to 0.7 ns. The room step moved 1,010
of the 1,217 gates out of their settled bins, because the sorter's bins
hold little room at the cap of 0.65, and with the registers gathered at
the leaves 74 gates found no bin with room within 120 um.

A first trial stopped with a segmentation fault in the path report: the
timer's path objects do not survive a query of pin arrivals, so the
report now takes every path's pins first.

4 ECO stage on the rebuilt base
===============================

``make -o build/flow/final.odb -o build/flow/scan_chains.rpt eco-function
FLOW_THREADS=14`` ran in the clone at commit 927f564 on the final
database of section 1 (the ``-o`` keeps make from timing the base stages
against the changed flow/eco.tcl, whose base behaviour is unchanged). The
patch was run 28's (1,121 gates, 97 registers, proof passed). The stage
was stopped in the detailed route's first pass and wrote no routed
database. Its log up to there::

   Clock clk_core: 1 new registers on existing leaves (240 register leaves, 288 spare loads), 0 settled over 200 um from a spare load, 1 moved beside their leaf, farthest move 138.5 um
   Clock u_front.u_sorter.sorter_clk: 95 new registers on existing leaves (32 register leaves, 144 spare loads), 24 settled over 200 um from a spare load, 95 moved beside their leaf, farthest move 220.7 um
   Room: 1217 new gates over bins of 10 um capped at 0.65 of their rows, 660 dead cells left out, 1003 gates moved to a bin with room, 75 without one; highest share 3.68
   Registers on leaves after legalization: farthest 231.7 um from its leaf's nearest pin
   Existing cells: 0 moved, 3 resized
   Global route estimate before its repair: setup -2.996 ns (TNS -206.7) slow, 2.275 ns fast; hold -0.114 ns slow, -0.104 ns fast
   Global route estimate after repair_design: setup -1.614 ns (TNS -106.8) slow, ...
   Global route estimate after repair_timing: setup -1.195 ns (TNS -70.2) slow, ...
   Global route estimate after sizing existing cells: setup -1.036 ns (TNS -57.3) slow, ...
   Global route estimate after its repair: setup -1.786 ns (TNS -156.0) slow, 2.275 ns fast; hold -0.114 ns slow, -0.104 ns fast

.. table:: ECO revision, setup at the slow corner by stage

   =============================================  ======  =======
   Stage                                          Run 28  Run 29
   =============================================  ======  =======
   placement estimate, end of the stage's repair  -0.382  -0.485
   global route, before its repair                --      -2.996
   global route, after repair, before legalizing  --      -1.036
   global route, after legalizing and rerouting   --      -1.786
   detailed route, extracted                      -5.266  not run
   =============================================  ======  =======

The global-route repair took the patch from -3.0 to -1.0 ns, and its
legalization gave back 0.75 ns: the new buffers and resized cells, put
where the resizer wanted them, moved up to 121 um to free sites. The
worst paths after it (runs/29_eco_paths.txt, from
global_route_repaired_paths.rpt) run from u_front.energy through the
comparator trees into kept_energy[2], source_energy and the lags, 25 to
30 stages whose cells lie anywhere in a square of about 300 by 260 um
beside the sorter. Consecutive size-1 comparator gates sit 100 to 270 um
apart, and each takes 0.4 to 0.8 ns (eco_cell_339, nor2b_1, 274 um: 0.62
ns; eco_cell_341, nand2_1, 276 um: 0.78 ns).

The cause is room. Around the sorter the base leaves about 5% of each
bin free under the cap of 0.65, so the room step moved 1,003 of the 1,217
new gates out of their settled bins and found none for 75 within 120 um,
and with the registers held at their leaves the legalizer put one of
them 232 um from its leaf. Hanging the registers first did not shorten
the patch's paths: the route estimate before repair reads -3.0 ns, about
what the trial on the clock-tree database read.

What follows from this run: the patch needs free sites where it is
pulled. The base can leave them, as a lower placement density round the
sorter's leaves, which changes the base and needs its sign-off again; or
the stage can place each comparator tree and its select logic as one
cluster in the nearest free area and size the gates that drive between
clusters. Neither was tried here.

5 Not run
=========

- The detailed route, antenna rounds, repair rounds and finish of the ECO
  revision, and therefore its sign-off run, ECO checks, scan flush,
  four-state run, hand-off views, and the gate-level rising-run case
  (make eco-gatesim) on a routed ECO netlist. That case passed on the
  ECO revision's synthesized netlist (BENCH PASS), and its faulty case
  failed on word 0 of its packet as it must.
- The base sign-off was not run again on the rebuilt database.
