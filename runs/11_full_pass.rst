=======================================
Run 11: full pass with the new synthesis
=======================================

Run 11 takes the RTL of commit c7b2d1b through the whole flow in
``build/flow`` with 8 threads: synthesis of commit a839212 (state coding and
unreset flops kept), run 10's floorplan (north Gram channel 170 um), the
clock tree of commit 30fa95b (clock nets over fanout 8 split by position,
SRAM leads aimed at the range itself), the ECO of commit 248bab6 (port
registers held near the mean clock arrival, repair_design with the routed
parasitics) and the stage gates of commits 84df3db and 3ca9033 (nets over
the antenna ratio go on to the next stage). The full sign-off run read
this database.

Synthesis and placement
=======================

98,223 cells, of which 98,211 logic cells without buffers and ties, 11,488
flops and 40 clock gates. Synthesis took 4 minutes.

.. code-block:: text

   worst slack max -0.676
   tns max -10.622
   Design area 2343168 um^2 51% utilization.
   Total          2719629        844744           31.06%             2 /  1 / 375

The worst placed path runs from ``u_front.u_residual.c5_sum[43]_reg`` into
the residual squarer; an o21ai_1 and a nand3_1 each drive about 70 fF of
wire there.

Clock tree
==========

.. code-block:: text

   Clock net clknet_0_u_front.u_operands.g_user\[1\].g_word\[2\].u_gate.gated_clk drives 16 loads; splitting into groups of 8 at most
   Clock net clknet_0_u_back.u_taps.loader_clk drives 16 loads; splitting into groups of 8 at most
   Clock fanout split: 4 buffers on 2 nets
   Corner slow  setup WNS  -0.746 TNS   -18.303  hold WNS   0.054 TNS     0.000 ns
   Corner fast  setup WNS   1.813 TNS     0.000  hold WNS   0.050 TNS     0.000 ns
   Insertion delay clk_core slow: mean 3.152 min 2.870 max 3.673 ns over 11394 registers

The stage took 551 s. With placement parasitics the SRAM leads are 0.912
to 0.953 ns after repair. The bounded setup repair of the stage (no
buffering) left the squarer path as placed.

Global route
============

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          404278        210121           51.97%             0 /  0 /  0
   Metal3          756976        399417           52.76%             0 /  0 /  0
   Metal4          935280        136001           14.54%             0 /  0 /  0
   Metal5         1086726        161262           14.84%             0 /  0 /  0
   Total          3183260        906801           28.49%             0 /  0 /  0
   Corner slow  setup WNS  -1.602 TNS  -314.305  hold WNS  -0.342 TNS    -2.185 ns
   Corner fast  setup WNS   1.971 TNS     0.000  hold WNS  -0.373 TNS    -3.785 ns

No overflow on Metal2 to Metal5 (267 s). The worst path runs from
``u_back.u_trellis.present_stage1[7]_reg`` to ``feedback[449]_reg``, whose
last xor2_1 drives a long wire (1.162 ns).

Detailed route
==============

The router converged to 0 violations in its fifth pass (27,658, 7,878,
6,937, 123, 0), and the antenna round's route again to 0 (6,461, 494, 348,
0), in 2,243 s with 6.4 GB at most. Six nets stayed over the antenna
ratio. The stage then failed on them, so commit 84df3db passes them on to
the ECO's antenna round; the database of this run is the one that the
amended stage writes.

ECO
===

.. code-block:: text

   Before the repair: setup -3.922 slow 2.065 fast, hold -0.154 slow -0.179 fast ns
   SRAM leads with the routed wires 0.648 to 1.165 ns; 9 trim cells taken out, 8 buffers added
   Port registers: 285 clock pins, worst 0.550 ns from the mean; 1 late, 0 early
   repair_design: 94 slew, 17 fanout, 53 capacitance violations; 29 buffers in 137 nets, 14 resized
   repair_timing: -3.956 -> -0.946 ns (117 resized, 72 pin swaps, no buffer), 25 endpoints left
   143 hold buffers; 459 cells touched, 1,811 routed nets taken up
   ECO: 0 DRC violations, 1 nets over the antenna ratio

With the allowance at zero, the routed leads moved by -0.3 ns at the
north and east macros and by +0.2 ns at the sample buffers against the
placement estimates, so the ECO trimmed all ten. Every buffering move of
the setup repair ended in RSZ-0075 (makeBufferedNet failed, 1,001 times),
so long wires kept their drivers. The one antenna net feeds A_DIN[11] of
sample buffers 0 and 1 (ratio 305 on Metal4, limit 200). The stage took
1,209 s, and commit 3ca9033 passes that net on to sign-off.

Finish
======

.. code-block:: text

   Instances: 121844 placed without fill, 205580 fill cells
   Corner slow  setup WNS  -1.431 TNS   -48.751  hold WNS   0.024 TNS     0.000 ns
   Corner fast  setup WNS   2.065 TNS     0.000  hold WNS   0.020 TNS     0.000 ns

These figures use the kit's nominal extraction rules for both corners.

Own checks
==========

.. code-block:: text

   PASS utilization: 54.5% (cells 1813752 um2, macros 713345 um2, core 4634422 um2)
   PASS aspect_ratio: core 2636.64 x 1757.70 um, 1.500
   PASS pin_sides: 208 signal pins, smp_* west, out_* east, the rest north, none south
   PASS macro_orientation: 10 macros, R0 or MX only
   PASS routing_layers: 120847 routed nets on Metal1, Metal2, Metal3, Metal4, Metal5, nothing on TopMetal2
   FAIL instance_count: 121844 placed instances are 1.90 times the planned 64000
   SRAM CLOCK PASS (slow)   leads 0.902 to 0.990 ns, input hold 0.119 ns or more
   SRAM CLOCK PASS (fast)   leads 0.423 to 0.531 ns, input hold 0.076 ns or more
   SCAN FLUSH PASS          8 chains, 1,628 x 6, 1,626 and 94 flops
   XCHECK PASS
   eco_room: ctrl_leaf 1012 um2 free for 120, sorter 40133 for 1320: PASS

Each fault case failed as expected; the SRAM clock fault case first printed
a different reason, because the register it joined was on clk_apb in this
database, and commit 983de74 makes it take a back-end register.

Sign-off
========

``signoff run signoff/crabeater_mud.toml -j 10 --record`` on the finished
database, alone on the machine, 4,090 s (the DRC decks last):

.. code-block:: text

   PASS  lock, placement, structure, crossings, design, grid, parasitics,
         corners, equiv, constrained, exceptions, sdc, macros, bench (16 of 16),
         gatesim (24 of 24), power, coverage (3 of 3), mutants (2 of 2), ir, goals
   OPEN  size         fail cells: 98211 cells (at most 96000), buffers and ties aside; 64000 planned
   OPEN  antenna      fail nets: 1 nets break an antenna rule: net34365 on Metal4 at u_front.u_smp_buf1.u_macro/A_DIN[11] (ratio 305.27, at most 200.00)
   OPEN  electrical   fail slew/func/slow_1p08V_125C: 143 pins over; worst u_estimator.channel_read_data[52]_reg/D 7.446 ns (at most 2.507)
                      fail capacitance/func/slow_1p08V_125C: 47 pins over; worst _124461_/Y 502.5 fF (at most 300)
                      (the same in shift mode and, fewer, at typical and fast; fanout passes)
   OPEN  slack        fail setup/func/slow_1p08V_125C: -1.9468 ns, det_half_reg/Q to u_back.u_trellis.sample_next[28]_reg/D; 320 of 23564 endpoints miss
                      fail hold/func/slow_1p08V_125C: -0.14178 ns, smp_ant0_i[6] to u_front.u_sample_port.write_data0[6]_reg/D; 36 of 23559 endpoints miss
                      fail hold/func/fast_1p32V_m40C: -0.075309 ns, same path; 46 of 23559 endpoints miss
                      (shift mode passes setup and hold at every corner)
   OPEN  clocks       fail slew/func/typ_1p20V_25C: 412.19 ps (at most 150), u_estimator.channel_read_data[121]_reg/CLK; 14 of 11488 pins over
   FAIL  rtl, routing, drc, lvs, record: each only "nothing fails under the pending row ...: remove the row"
   SIGNOFF FAIL crabeater_mud (not signed off): 20 passed; failed: rtl, routing, drc, lvs, record; open: size, antenna, slack, clocks, electrical

This is the first complete sign-off run since run 07. rtl, routing, drc
and lvs pass on their own items; they fail only because signoff/pending
still held rows for run 07's misses, and record because its row said that
runs/signoff.csv had none yet. Those rows are removed with this record, so
every remaining miss stands in signoff/pending. The DRC decks report no
error (density is not checked by them); LVS matches with the SRAMs as
black boxes; the rtl check passes on the synthesis of commit a839212,
though by its own note 84 of 37,480 compare points rest on 20,000 random
cycles rather than a proof, and equiv and rtl compare with scan_en at 0
only. The run wrote its 17 figures to runs/signoff.csv (power
82.6 mW, setup -1.947 ns, hold -0.142 ns).

.. table:: Run 09 against run 11 at sign-off

   ===========================  ===================================  ===================================
   Item                         Run 09 (no ECO, run ended by OOM)    Run 11 (full run)
   ===========================  ===================================  ===================================
   Checks passed                15 of 20 reported                    20 passed, 5 open, 5 stale rows
   Setup, func slow             -2.870 ns, 349 endpoints             -1.947 ns, 320 endpoints
   Hold, slow / fast            -0.504 / -0.388 ns (scan paths)      -0.142 / -0.075 ns (smp_* inputs)
   Slew / capacitance (slow)    285 / 146 pins                       143 / 47 pins
   Fanout                       7 pins (clock roots 32 and 16)       passes
   Clock slew (typical)         546 ps                               412 ps, 14 pins
   Port skew                    0.857 ns                             passes
   Antenna nets                 7                                    1
   Routing, DRC, LVS, rtl       not reported                         pass
   SRAM leads (own script)      0.933 to 1.389 ns                    0.902 to 0.990 ns
   ===========================  ===================================  ===================================

Causes read from the reports
============================

- The routed setup and slew misses come from long wires that placement
  parasitics never showed: a Gram channel read register placed 380 um from
  the o21ai_1 that feeds it, in the neighbouring channel, with the route
  round a Gram bank (502 fF at sign-off), and det_half_reg's fanout tree of
  buf_1 cells, each driving 60 to 140 fF. The ECO's resizer could not
  insert a buffer on the routed database (RSZ-0075 on every buffering move)
  and only resized.
- The flow's own reports timed the kit's nominal extraction at both
  corners, while sign-off scales capacitance by 1.12 at the slow corner and
  0.88 at the fast one: the finish stage read -1.431 ns where sign-off read
  -1.947 ns, and hold at the sample inputs met by 0.024 ns in the flow and
  missed by 0.142 ns at sign-off.
- The channel read registers' clock leaves one leaf buffer driving a
  register 180 um away across a Gram bank (412 ps at typical); the tree
  builder's 60 um cluster diameter did not hold for that small gated tree.

Commit 1a9e6f5 answers the first two: the global-route stage repairs
slew, capacitance, setup and hold with global-route parasitics, and
extraction writes a SPEF for each corner with sign-off's scaling, which the
ECO and the finish reports read. Run 12 takes run 11's clock-tree database
through it.
