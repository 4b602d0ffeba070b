=====================================================================
Run 28: base with spare clock loads in the sorter, ECO with repair rounds
=====================================================================

Run 28 is a new base layout whose last closure stage splits the leaves of
the sorter's gated clock tree, so that the ECO revision's sorter registers
find spare loads on existing leaves, and an ECO revision built on it by a
stage that adds no clock buffer and is followed by two repair rounds.

1 Why the base changed
======================

Run 27's ECO revision hung 87 of the sorter's 95 new registers (92 of the
rule and the kept_energy bits above bit 24 that the base netlist lacks) on
16 new leaf buffers, which the frozen clock tree does not allow. The
clock-tree database of this base shows why no stage of the ECO can avoid
them:

- The sorter's gated tree has 16 leaves, each with 7 loads (6 or 7
  registers, and one of the tree builder's dummy loads where there are 6),
  under the kit's fanout limit of 8: 16 spare loads in all, about 7 of
  them within 150 um of the sorter's registers.
- Within 150 um of the sorter, the register leaves of every clock tree
  together have 37 spare loads (sorter 7, correlator energy 9, estimator
  taps 21), and clk_core's own register leaves have 222 spare loads on the
  whole die, the nearest about 100 to 160 um from the sorter.
- The rule needs about 90 new flops, whatever the stage does: the
  alternate list's energies (54 bits) and the newest lag's energy (27
  bits) are state that no base register holds. A patch that put the
  sorter's new registers on the free-running clock, loading on the gate's
  enable, was synthesized (1,234 gates, 97 registers) and failed in a dry
  run of the stage on the clock-tree database: none of its 90 clk_core
  registers found a spare load within 200 um. The patch was left as it
  was (1,121 gates, 97 registers).

Each net of the level above the sorter's leaves drives only 2 leaf
buffers. The base's last stage (flow/eco_final.tcl) now splits each leaf
of the sorter's tree with more than 4 registers: the half of its
registers farther from its driver moves to a new buffer of the driver's
master on the driver's input net, at their centre, so that they keep the
insertion delay of their level. The tree then has 32 leaves and 144 spare
loads.

2 Base stages
=============

``make gds FLOW_THREADS=14`` ran in a clean clone in an empty build folder
on a new machine, from synthesis to the last closure round at commits
3f2baa0 and d0e83dd, and the last stage, finish and GDS at d0cacd3; the
scripts of synthesis to the fourth closure round are those of run 26
(commit cff2b14), apart from flow/eco.tcl, whose new ECO_FROZEN_CELLS
setting is unset in the base rounds. The last stage read the fourth
round's database as setup -0.317 ns slow and hold +0.080 ns fast, run
26's figures, and made run 26's edits; the stages before it were not
compared with run 26 one by one. Stage times, alone on the
machine: synthesis about 4 minutes, clock tree 580 s, global route 1,145
s, detailed route 1,328 s, closure rounds 1,252, 734, 968 and 725 s, last
stage 336 s, finish 112 s, GDS 16 s.

The last stage made run 26's edits (the chain bypass at rebuffer34520, a
dlygate4sd1_1 ahead of count_packets_out[15]'s clock pin and a buf_4 ahead
of [14]'s) and split all 16 leaves of the sorter's tree (3 or 4
registers to each new buffer), then routed to 0 violations with no net
over the antenna ratio. Finish report::

   Instances: 123486 placed without fill, 193283 fill cells
   Corner slow  setup WNS   0.013 TNS     0.000  hold WNS   0.221 TNS     0.000 ns
   Corner fast  setup WNS   2.320 TNS     0.000  hold WNS   0.080 TNS     0.000 ns
   Design area 2589536 um^2 57% utilization.

Own checks on the final database, each passing: ``make layout-checks``
(with the SRAM clock lead at both corners and the global-route check:
overflow 0 on Metal2 to Metal5), ``make eco-room``, ``make scan-flush``
(SCAN FLUSH PASS), ``make xcheck`` (XCHECK PASS) and ``make
sram-clock-final``.

3 Base sign-off and hand-off views
==================================

``signoff run signoff/crabeater_mud.toml --record -j 5`` ran in the clone,
started at commit d0cacd3 (later commits of the run change only the ECO
stage and flow/eco.tcl's ECO_FROZEN_CELLS setting, which the base rounds
leave unset), on the final database above, beside the ECO stage::

   PASS  slack        39 of 39 items passed, 1647 s
   PASS  clocks       16 of 16 items passed, 2242 s
   PASS  rtl          7 of 7 items passed, 3668 s
   PASS  mutants      2 of 2 items passed, 3741 s
   PASS  drc          3 of 3 items passed, 4717 s
   figures: ... power_mw=81.531 period_ns=7.299 setup_slack_ns=0.012824 hold_slack_ns=0.080225 timed_endpoints=54208 exceptions=20 excepted_endpoints=3163 max_delays_ns=7.299
   SIGNOFF PASS crabeater_mud: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Its notes are those of run 26 (13 of 40,974 rtl compare points on random
cycles, the same three surviving mutants, SRAMs as black boxes in drc and
lvs). The lock item passed in the workspace's checkout (``--only lock``).
``make handoff-base handoff-readback-faults`` wrote and read back the base
views: READBACK PASS, and the faulty case failed as expected.

4 ECO revision
==============

``make eco-function`` ran in the same clone on the final database, the ECO
stage at 10 threads (2,814 s) and, after the fixes below, the repair
rounds and the last stage at 14 threads (commit a5dc51d). The patch is that
of commit 8fd4905: 1,121 gates, 97 registers, 397 changed register inputs,
proof passed.

The stage placed the patch (its placement-estimate repair ended at -0.382
ns), resized 4 existing cells and moved none, and hung every new register
on an existing leaf::

   Clock clk_core: 1 new registers on existing leaves (240 register leaves, 288 spare loads), farthest 0.0 um from its leaf, 1 moved to a leaf
   Clock u_front.u_sorter.sorter_clk: 95 new registers on existing leaves (32 register leaves, 144 spare loads), farthest 199.0 um from its leaf, 23 moved to a leaf

The copy of CTRL bit 4 moved 226 um to a clk_core leaf, and 23 of the
sorter's registers, placed by their data pins far from the sorter's
leaves, moved 225 to 387 um to a spare load. The stage's first run had
stopped on the copy of CTRL bit 4, which found no spare load within 200
um; commit 6575599 moves such a register to the nearest one. The global route
had no overflow; the detailed route ended with 0 violations (34,533,
8,122, 6,667, 197, 0), and two antenna rounds, each followed by the route,
left no net over the ratio.

The repair rounds stopped twice before they ran through: held as
dont-touch, the base cells made insert_buffer and repair_design refuse
buffers ahead of their pins (RSZ-3017, RSZ-3006), and locked in place, the
32 base cells that the first round resized overlapped their neighbours
(DPL-0033). Commits c281016 and a5dc51d hold the base cells by a resize
budget and in place only while they keep their size.

.. table:: ECO revision of run 28 (extracted parasitics)

   ======================  ========  =========  ========  =============================
   Stage                   WNS slow  TNS slow   Hold fast  Note
   ======================  ========  =========  ========  =============================
   after the route         -5.266    --         -0.077    as round 1 read it
   after round 1           -15.481   --         -0.007    as round 2 read it
   after round 2           -17.331   -2,004.7   +0.074    last stage's report
   ======================  ========  =========  ========  =============================

Round 1 added 181 long-wire buffers, 37 capacitance and 5 slew buffers and
131 hold buffers, resized 145 cells in its setup repair (which ended at
-3.505 ns by its own count) and touched 976 cells; round 2 added 34
long-wire buffers. 50 base cells ended resized, 0 moved; the last stage's
report reads 2,399 cells added, 658 removed, 0 clock buffers added, 0 DRC
violations and 0 nets over the antenna ratio. The rounds made setup worse:
each round's long-wire buffers go beside the driver and drive the far
loads over the long routed wire, and the route of the touched nets after
them was not looked at in this run. The cause of the step from -5.3 to
-15.5 ns was not found.

``signoff run signoff/crabeater_mud_eco.toml --only
slack,electrical,antenna,frozen,clocks,goals -j 6`` on this ECO revision
(in the clone at a5dc51d, whose open-item list still held run 27's rows)::

   FAIL  antenna      1 of 2 items passed, 95 s
   FAIL  frozen       6 of 7 items passed, 146 s
   OPEN  electrical   7 of 19 items passed, 188 s
   OPEN  slack        36 of 39 items passed, 188 s
   PASS  clocks       16 of 16 items passed, 330 s

antenna and frozen failed only on their stale open-item rows (nothing
failed under them; the frozen clock tree and the antenna ratio pass), goals
only on the figures that a partial run does not measure. Setup -17.331 ns
slow, -6.607 ns typical, -1.755 ns fast (171 endpoints, worst
u_front.energy[17] to u_front.u_sorter.source_energy[1][5]); hold met at
every corner (+0.075 ns fast); 134 slew pins over at the slow corner
(worst eco_cell_20/A1 8.157 ns) and 37 capacitance pins (worst
u_front.u_sorter.kept_energy[2][7]_reg/Q 801 fF); cells_moved 19 and
cells_resized 50. The full ECO sign-off run, the ECO checks (``make
eco-checks``), the scan flush and the four-state run were not run on this
ECO revision.

5 What next
===========

- Place the sorter's new registers by their leaves: with each register
  hung first and pulled by its leaf, the patch would settle round the
  leaves instead of 225 to 387 um from them.
- Read the worst paths of round 1's database to find what turned -5.3 ns
  into -15.5 ns before any further round runs.
