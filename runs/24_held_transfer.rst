=====================================================================
Run 24: base revision with the held-transfer repair
=====================================================================

Run 24 is a new layout of the base revision, from synthesis on, after a
repair of the APB bridge: a transfer that the master held through an APB
reset took effect twice. ``make gds`` ran at 10 threads from a clean clone
of commit efa34e2, in an empty build folder, and stopped in global
routing. The clone was brought to each of the flow's repairs below in
turn, and ``make gds`` went on at 14 threads from the stage that each
changed; the last, at commit f2afd75, reran the last closure stage,
finish and GDS. The base revision's own checks and ``signoff run
signoff/crabeater_mud.toml --record`` ran in the clone at f2afd75 on that
database. The ECO revision was not built on it.

1 RTL and testbench changes
===========================

The bridge took a transfer on apb_psel alone, in its access phase too when
it left reset. A transfer that it had passed to the core before an APB
reset, and that the master held through the reset, was passed again and
performed a second time. The bridge now keeps, in a flop without reset,
whether it has passed the transfer on the bus to the core, and ends such a
transfer with apb_pslverr = 1 and no further effect (efa34e2). A transfer
whose setup phase falls in the bridge's reset is still passed once the
bridge has left it, and a flop that rises one clk_apb edge after the reset
releases keeps the transfer control and the new flag on the same edges.
The interface's reset table (row "rst_apb_n low") says what the master
sees.

.. table:: Repair and the test that fails without it

   ========================  ===========================  ==========================================
   Defect                    Repair                       Test (fails on the RTL as it stood)
   ========================  ===========================  ==========================================
   A GRAM_WDATA_HI write     The bridge passes a          apb_reset run: a GRAM_WDATA_HI write and
   held through an APB       transfer to the core at      a GRAM_RDATA_HI read held through an APB
   reset lands at two        most once, and ends a held   reset 53.6 ns after the setup edge;
   addresses; a held         transfer that it had         GRAM_ADDR, the word above and
   GRAM_RDATA_HI read moves  passed with apb_pslverr = 1  apb_pslverr checked
   GRAM_ADDR by two
   ========================  ===========================  ==========================================

With apb_bridge.sv as it stood (commit e5102a1) the apb_reset run failed
with 15 errors, among them::

   apb_reset: GRAM_ADDR after a GRAM_WDATA_HI write held through an APB reset: read 00000317 at 040, expected 00000316
   apb_reset: word above a GRAM_WDATA_HI write held through an APB reset: Gram word 316 reads d580e64e976907c6, expected bcf39dc6d87f9911
   apb_reset: GRAM_ADDR after a GRAM_RDATA_HI read held through an APB reset: read 00000134 at 040, expected 00000133

The other twelve were the apb_pslverr checks of the two new transfers and
of the ten TRAIN_P1_U2 writes of the same run, which the bench now expects
to end with apb_pslverr = 1. With the repair (commit 71892bf) the twelve
bench runs of ``make sim-all`` pass, as do the unit tests of the bridge
and regs. CI passed at 71892bf (10 of 10 steps, 1,524 s from a clean
clone with an empty HOME, beside this run's global route); its mutants
item left the same three survivors as runs 11 and 14 to 23.

2 Base layout
=============

Synthesis gave 99,661 cells and 12,635 flops (run 22: 99,645 and 12,633;
the two new flops are the bridge's). The first global route ran at 10
threads on the clock-tree database and stopped the stage after 2,436 s::

   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.
   Error: global_route.tcl, 129 GRT-0232

The first route had left 15 overflows, at most 3 in one gcell, in a
column at x = 396 to 403 um. The stage sends such overflow to detailed
routing, but the incremental routes after each repair did not carry
-allow_congestion, which global_route sets anew at every call, and the one
after hold repair stopped on it. They now carry it whenever the first
route does (commit f9b011c). ``make gds`` then ran on from the global
route at 14 threads in the same clone, brought to f9b011c; synthesis to
the clock tree were up to date by their content stamps. Stage times:
clock tree 858 s (10 threads), global route 2,944 s, detailed route 1,741
s (0 violations, 15 nets over the antenna ratio left to the closure
rounds), closure rounds 1,908, 1,097, 612 and 642 s.

The fifth closure round stopped after 170 s in its setup repair::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin '_159169_/Y' and net '_081223_' at grid (1616400, 918000): found route to 1 pins, expected 2
   Error: eco.tcl, 1414 RSZ-0074

The third and fourth rounds had each read the same three failing
endpoints with the routed wires and each had read them met after its
repair, which times the nets that it edits without wires. On the fourth
round's database, with its extracted parasitics:

.. table:: Setup misses left by the closure rounds (slow corner)

   ====================================================  ========  ==========================================
   Endpoint                                              Slack     Cause
   ====================================================  ========  ==========================================
   count_packets_out[15]                                 -0.152    from out_ready through the counter's
                                                                   carry chain (16 gates); capture clock
                                                                   0.07 ns before the mean
   count_packets_out[14]                                 -0.096    same
   trellis lane 0, branch 3, error_scaled[13]            -0.030    history_stage2[2] through ten fanout
                                                                   buffers over 1.4 mm (2.6 ns)
   ====================================================  ========  ==========================================

The rounds now end with the fourth (commit 81a4be8), and a last stage,
flow/eco_final.tcl, takes such misses on parasitics extracted from the
fourth round's database: the last buffer of a chain of four or more
buffers on a failing path is driven from the chain's head, and a capture
register of a failing input-port path gets a delay ahead of its clock
pin. The stage took five forms, each run on the same fourth-round
database:

.. table:: Forms of the last stage

   =======  ===========================================  ==========================================
   Commit   Form                                         Outcome
   =======  ===========================================  ==========================================
   81a4be8  chain's last buffer on the head buffer's     took every path's last pin for its source,
            net; two buf_4 on each port capture clock    so error_scaled[13], whose path runs back
                                                         to the clock port, got clock buffers too;
                                                         stopped in its route
   c274c1c  clock ports told apart from data ports       finish -0.107 ns: the 1.4 mm wire slowed
                                                         the head buffer, and the path through the
                                                         chain's fourth buffer into error_scaled[13]
                                                         failed instead
   e520986  a new buf_16 beside the head buffer drives   finish +0.021 ns; sign-off failed port
            the long wire                                skew (section 3)
   b936b34  buf_4 count by slack, clock within 0.40 ns   count_packets_out[15] got one buf_4 for
            of the mean                                  the 0.17 ns it needs; stopped in its route
   f2afd75  shortest of buf_4 (0.12 ns), dlygate4sd1_1   finish +0.023 ns; sign-off in section 3
            (0.20 ns) or both that the slack needs,
            clock within 0.45 ns of the mean
   =======  ===========================================  ==========================================

In its last form the stage drove place28158 from a new buf_16 beside
place28166, 1,435 um away, and put a dlygate4sd1_1 ahead of
count_packets_out[15]'s clock and a buf_4 ahead of [14]'s; it took 631 s
with a CI run beside it and routed to 0 violations with
no net over the antenna ratio.

.. table:: Run 24 by stage (slow corner; hold at the worse corner)

   ====================  ========  ========  =======  ==========================
   Stage                 WNS (ns)  TNS (ns)  Hold     Note
   ====================  ========  ========  =======  ==========================
   detailed placement    -0.009    -0.009    --       overflow 366 (estimate)
   clock tree            -0.234    -4.6      +0.050   placement parasitics
   global route          -0.319    -12.7     -1.049   overflow 15, fast hold
   closure round 1       -0.478    --        -0.067   as round 2 read it
   closure round 2       -0.146    --        +0.012   as round 3 read it
   closure round 3       -0.158    --        +0.080   as round 4 read it
   closure round 4       -0.152    --        +0.080   as the last stage read it
   last stage, c274c1c   -0.107    -0.1      +0.064   finish report
   last stage, e520986   +0.021    0.0       +0.064   finish report
   finish                +0.023    0.0       +0.080   x1.12 and x0.88 SPEF
   ====================  ========  ========  =======  ==========================

The finish report::

   Instances: 123876 placed without fill, 192949 fill cells
   Corner slow  setup WNS   0.023 TNS     0.000  hold WNS   0.145 TNS     0.000 ns
   Corner fast  setup WNS   2.309 TNS     0.000  hold WNS   0.080 TNS     0.000 ns

The worst paths are now from out_ready into count_packets_out[13]
(+0.023 ns) and [14] (+0.041 ns), and from the same history bit through
the chain's fourth buffer into error_scaled[13] (+0.042 ns).

Own checks on the final database of the last form, each passing: the
layout check (utilization 57.5%, aspect ratio 1.500, 123,876 instances), the SRAM clock
lead check at both corners (0.904 to 0.992 ns ahead of the mean register
arrival at the slow corner, 0.409 to 0.461 ns at the fast one, every SRAM
input's hold met), the scan flush of the eight chains, the four-state
run, and the ECO room check. They gave the same figures on the third
form's database.

3 Sign-off of the base revision
===============================

``signoff run signoff/crabeater_mud.toml --record`` first ran in the
clone at commit e520986, on the database of the last stage's third form.
Of its items, 22 passed by 1,132 s (slack, electrical, corners, crossings,
equivalence, bench, gatesim, coverage and mutants among them) and one
failed::

   FAIL  clocks       15 of 16 items passed, 840 s
           fail port_skew/func/slow_1p08V_125C/clk_core: 0.50053 ns (at most 0.5), count_packets_out[14]_reg/CLK at 3.513, mean 3.013; 1 of 183 port registers over

The run was stopped before its ir, rtl, lvs and drc items had ended, and
the stage's clock delays were bounded by the port skew (commits b936b34
and f2afd75).

The second run, at commit f2afd75 on the database of the last form::

   PASS  slack        39 of 39 items passed
   PASS  clocks       16 of 16 items passed
   PASS  rtl          7 of 7 items passed, 1452 s
           note: not a full proof: 13 of 40974 compare points rest on 20000 random cycles (u_back.u_taps.square[13], u_back.u_taps.square[14], u_back.u_taps.square[15] and 10 more)
   PASS  lvs          11 of 11 items passed, 1428 s
   PASS  drc          3 of 3 items passed, 4823 s
   figures: synth_cells=99651 power_mw=81.472 setup_slack_ns=0.021909 hold_slack_ns=0.0802 timed_endpoints=54205
   SIGNOFF PASS crabeater_mud: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Every other item passed too; the mutants item left the same three
survivors as runs 11 and 14 to 23. The lock item passed in the
workspace's checkout with ``signoff run signoff/crabeater_mud.toml
--only lock``. ``make handoff-base handoff-readback-faults`` wrote the base
views beside the run and read them back (READBACK PASS; the faulty case
failed as expected).

4 ECO revision
==============

The ECO revision was not built on run 24's database, and its stage was
not run in this run. Its last stage run, on run 23's final database,
stands in runs/23_closure_and_eco.rst. The placed patch of an earlier
trial of the stage, on run 22's final database with two free sites beside
each new cell, was read again here with the placement estimate at the
slow corner (-1.60 ns). Its worst path::

   Startpoint: u_front.u_sorter.source_energy[0][2]_reg
   Endpoint: u_front.lags[3]_reg
      0.481    3.899 ^ u_front.u_sorter.source_energy[0][2]_reg/Q (sg13g2_sdfrbpq_1)
      0.302    4.201 ^ wire37250/X (sg13g2_buf_4)
      0.281    4.483 v eco_cell_135/Y (sg13g2_inv_1)
      0.627    5.110 ^ eco_cell_136/Y (sg13g2_a22oi_1)
      ...                 (13 more gates of the compare)
      0.175    8.454 v eco_root_1/X (sg13g2_buf_8)
      ...                 (the select: 11 buffers of five fanout trees, 9 gates)
      0.353   11.738 ^ wire37056/X (sg13g2_buf_2)
                 11.743   data arrival time
                 -1.599   slack (VIOLATED)

The patch's compare and select chain alone took 4.06 ns in an unplaced
timing of the mapped sorter (run 22's record, section 2); placed beside
the sorter with the padding, its wires and the fanout trees of the select
bring the path to 8.3 ns. Setup of the ECO revision therefore needs a
shorter select path in the patch, not a different route.

5 Not run, and noticed
======================

Not run in this run: the ECO revision's stage, its checks and its
sign-off run, the ECO revision's hand-off views, and a full ``make
signoff``. doc/integration.rst keeps release 1.0's figures.

Noticed and left as they are:

- The out_ready enable enters count_packets_out's increment at its first
  bit, so the path from the port runs through the whole 16-gate carry
  chain; the last stage's clock delay on two of its registers leaves
  +0.021 ns at [13].
- The placement's fanout repair builds chains of buffers along rows, and
  the last stage mends only those on failing paths.
- A transfer that the master starts while the bridge is in reset and that
  reaches its access phase before the bridge leaves reset is performed
  after it, as before; a transfer that the bridge had passed before the
  reset ends with an error whether or not the core performed it, so the
  master cannot tell a write that took effect from one that did not.
