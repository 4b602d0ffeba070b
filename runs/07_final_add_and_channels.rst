=======================================
Run 07: two-stage final add, Gram channels paired by lane
=======================================

Run 07 takes the RTL of commit 735c8c4 through the flow of commit 735c8c4
and later, in ``build/flow``, with 7 threads. Against run 06 it changes
three things (review rows D4 and D5):

- each estimator tap adds its sum and carry words in two registered stages
  before the clip, so est_done comes at 73 cycles instead of 72;
- the Gram banks are paired 0/2 and 1/3 across the two channels, so that
  each estimator lane reads one channel only;
- each channel has its own write-data register, and global placement fixes
  its 64 flops in the middle rows of the channel under the banks' data pins.

Synthesis
=========

98,026 cells, of which 98,014 logic cells without buffers and ties, 11,432
flops and 39 clock gates (``build/flow/synth_cells.rpt``). The two-stage
add costs 280 flops and the second write-data register 64, against run 06's
97,743 cells.

Placement
=========

.. code-block:: text

   worst slack max -0.030
   tns max -0.057
   Design area 2331427 um^2 51% utilization.

.. table:: Run 06 against run 07 after detailed placement

   ==============================  ======================  ======================
   Item                            Run 06                  Run 07
   ==============================  ======================  ======================
   Synthesized cells               97,743                  98,026
   Flops                           11,148                  11,432
   Placed instances                109,761                 112,588
   Ties                            1,437                   1,472
   Buffers after repair            10,583                  13,092
   Core                            2,619 x 1,746 um        2,631 x 1,754 um
   WNS / TNS before repair_timing  -1.03 / -71.2 ns        -0.63 / -13.5 ns
   WNS / TNS                       -0.825 / -11.7 ns       -0.030 / -0.057 ns
   Global-route estimate overflow  2,059                   1,228
   ==============================  ======================  ======================

The buffer count includes the 2,235 buffers that electrical repair puts on
scan_en since the placement stage releases its case analysis for that
repair; run 06's placement was made before that change.

Two endpoints still miss, both in the trellis: the branch unit's
``error_scaled`` register of lane 0 (-0.030 ns) and the shared term
``common`` of lane 0 (-0.027 ns). The estimator taps no longer appear among
the failing paths. The placement-stage global route (10 congestion
iterations) estimates 1,228 overflowing gcells, with a largest local
vertical excess of 2 tracks, against 13 in run 06.

Clock tree
==========

The clock-tree stage took 26 minutes on 7 threads (1,587 s).

.. code-block:: text

   Corner slow  setup WNS  -0.230 TNS    -4.934  hold WNS   0.051 TNS     0.000 ns
   Corner fast  setup WNS   1.908 TNS     0.000  hold WNS   0.020 TNS     0.000 ns
   Insertion delay clk_core slow: mean 3.146 min 2.865 max 3.712 ns over 11336 registers
   Insertion delay clk_apb slow: mean 0.425 min 0.409 max 0.435 ns over 96 registers

The worst setup paths end in the trellis (the feedback register from the
tap register ``u_back.taps``, -0.230 ns, and the branch unit's
``error_scaled``, -0.171 ns) and in an estimator multiplier (-0.134 ns).

``scripts/measure_clock.tcl`` on the clock-tree database, each corner in a
session of its own (review finding R9): every SRAM clock pin leads the mean
register arrival by 0.901 to 0.949 ns at the slow corner, inside the 0.9 to
1.0 ns window, and hold is met at every SRAM input at both corners.

.. code-block:: text

   PASS u_back.u_surv_mem.u_macro        lead  0.901  input hold   0.059  read setup   1.498 ns
   PASS u_estimator.u_gram0.u_macro      lead  0.943  input hold   0.135  read setup   1.724 ns
   PASS u_front.u_cand_mem.u_macro       lead  0.946  input hold   0.066  read setup   1.124 ns
   PASS u_front.u_smp_buf0.u_macro       lead  0.945  input hold   0.381  read setup   1.666 ns
   PASS u_front.u_smp_buf2.u_macro       lead  0.948  input hold   0.498  read setup   1.116 ns
   SRAM CLOCK PASS (slow)
   SRAM CLOCK PASS (fast)

Global route
============

With the placer's layer derating (0.65 on Metal2, 0.5 on Metal3, 0.15 on
Metal4 and Metal5) and 50 congestion iterations, the global route left
2,231 overflows (Metal2 675, Metal3 331, Metal4 1,094, Metal5 131), against
4,840 in run 06 with the same settings. 79% were vertical, with at most
2 tracks over in any gcell, in a strip 100 um wide along the Gram column's
west edge (x 1,850 to 1,950 um, y 300 to 700 um) and in the north channel,
while Metal4 and Metal5 were 22% used over the whole die. The nets named
in the report are mostly logic nets of the estimator, then the Gram read
data (168 gcells), the write data from the registers (121) and the lanes'
clocks.

The stage now gives the router a little more of each layer (0.55, 0.40,
0.05, 0.05) and 30 iterations, and leaves what overflows to detailed
routing:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          400587        198166           49.47%             0 /  2 / 436
   Metal3          753092        404989           53.78%             2 /  1 / 114
   Metal4          924218        140806           15.24%             1 /  2 / 108
   Metal5         1080189        166330           15.40%             3 /  0 / 45
   Total          3158086        910291           28.82%             6 /  5 / 703

The antenna repair inside the global route found 313 nets over the ratio.
Its incremental reroute runs the congestion iterations again, and its
first iteration had not ended after 15 minutes (45 in run 06), so the
repair moved to one round after detailed routing. A first route with these
settings was lost to an edit of the stage script while it ran; the figures
above are from the rerun with the same settings, which gave the same
result.

With global-route parasitics the slow corner reads setup -7.466 ns (the APB
read path from ``u_estimator.gram_bank_q`` through the Gram read mux into
``gram_rdata``, detoured by the congestion) and hold -0.782 ns, at the Gram
banks' data inputs. The Gram banks' clock pins arrived 0.7 ns later than
placement had estimated: the branch's group head sat in the 40 um gap
behind banks 2 and 1, and its wires to the drivers in the channels had to
go round the banks.

Detailed route
==============

The first detailed route (12 threads) stood at 18,530, 8,562, 7,612, 794,
646, 622, 590, 569, 558, 549, 549, 549 and 540 violations after its first
13 iterations, and was stopped, because the rest no longer fell and its
antenna round would have rerun the congested incremental global route. The
route that the later stages use repeats it with 8 iterations
(``DETAIL_ROUTE_END_ITER=8``, ``DETAIL_ROUTE_ANTENNA_ROUNDS=0``) and gave
the same counts:

.. code-block:: text

   Detailed routing: 558 DRC violations, 308 nets over the antenna ratio, 0 antenna rounds

516 of the 558 are shorts and 544 lie on Metal4, all between y 400 and
600 um over the Gram column: nets of cells that placement had put in the
gap behind banks 2 and 1 (347 cells in the two back gaps) reach the
channel across bank 1 on Metal4, between the bank's own supply stripes,
and short to them. The floorplan now blocks the back gaps (run 08).

Timing ECO
==========

``flow/eco.tcl`` on the routed database read, with parasitics extracted by
OpenRCX:

.. code-block:: text

   Before the repair: setup -9.253 slow 0.208 fast, hold -0.958 slow -0.527 fast ns
   SRAM clock leads with the routed wires, mean register arrival 2.837 ns:
     u_back.u_surv_mem.u_macro                lead 0.617 ns
     u_estimator.u_gram0.u_macro              lead -0.028 ns
     u_estimator.u_gram1.u_macro              lead -0.116 ns
     u_front.u_cand_mem.u_macro               lead 0.686 ns
     u_front.u_smp_buf0.u_macro               lead 0.611 ns

The extracted register tree arrives 0.31 ns earlier than placement
estimated (2.837 against 3.146 ns), and every SRAM branch later, so no
SRAM pin keeps its 0.9 ns lead on the routed database. The stage took 30
trim cells out of the Gram, u_cand_mem and u_surv_mem branches, upsized 190
cells (setup -9.253 to -4.266 ns, 23 endpoints left, all on the APB read
path into ``gram_rdata``) and inserted 1,360 hold buffers, and then its
detailed route stopped on DRT-1010: the route read back from the database
holds off-grid patches at macro pins. The repair also ran on wire-load
estimates for every net it changed (EST-0027), so its own slack figures do
not hold. The stage now reroutes every net on a macro pin; its rerun had
not finished when this record was written. The final database below is
the detailed route itself, without the ECO.

Final database and GDS
======================

``flow/finish.tcl`` (fill, final database, netlist, SPEF by OpenRCX) took
221 s and ``flow/stream_gds.py`` 35 s. The final database is the detailed
route with its 558 violations, without the ECO.

.. code-block:: text

   Instances: 119338 placed without fill, 205826 fill cells
   Corner slow  setup WNS  -9.253 TNS  -281.343  hold WNS  -0.958 TNS  -223.352 ns
   Corner fast  setup WNS   0.208 TNS     0.000  hold WNS  -0.527 TNS  -160.105 ns
   Design area 2504152 um^2 54% utilization.

.. image:: routed_run07.png

The project's own checks on the final database (``make layout-checks``,
``make eco-room``):

.. code-block:: text

   PASS utilization: 54.3% (cells 1790807 um2, macros 713345 um2, core 4614353 um2)
   PASS aspect_ratio: core 2630.88 x 1753.92 um, 1.500
   PASS pin_sides: 208 signal pins, smp_* west, out_* east, the rest north, none south
   PASS macro_orientation: 10 macros, R0 or MX only
   PASS routing_layers: 118938 routed nets on Metal1, Metal2, Metal3, Metal4, Metal5, nothing on TopMetal2
   FAIL instance_count: 119338 placed instances are 1.86 times the planned 64000
   SRAM CLOCK FAIL (slow): 10 macros   (leads -0.118 to 0.686 ns, hold -0.958 ns at the Gram data pins)
   SRAM CLOCK FAIL (fast): 6 macros
   ctrl_leaf  free 1017 um2, need 120: PASS;  sorter  free 21696 um2, need 1320: PASS

At 56% utilization on a 3:2 outline, the measured standard-cell area
(1,790,807 um2 without fill and decap) and the macros (713,345 um2) need a
core of 4,471,700 um2, about 2,590 x 1,727 um. This database has no ECO
cells yet: run 07's ECO attempt added 1,360 hold buffers.

Full sign-off run
=================

``signoff run signoff/crabeater_mud.toml -j 8`` on run 07's final database
and GDS, both modes, started after the own checks. The tool's own lines:

.. code-block:: text

   PASS  lock         2 of 2 items passed
   OPEN  size         1 of 2 items passed      98014 cells (at most 96000)
   PASS  placement    3 of 3 items passed
   PASS  structure    7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  grid         7 of 7 items passed
   FAIL  antenna      0 of 1 items passed      308 nets break an antenna rule
   PASS  crossings    8 of 8 items passed
   PASS  equiv        6 of 6 items passed
   PASS  parasitics   3 of 3 items passed
   FAIL  electrical   1 of 19 items passed     slew 318, capacitance 164, fanout 4 pins over (slow)
   FAIL  slack        31 of 39 items passed    setup -10.994 ns slow; hold -1.008 slow, -0.491 fast
   PASS  corners      12 of 12 items passed
   PASS  bench        16 of 16 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   FAIL  clocks       14 of 16 items passed    clock slew 723 ps (at most 150) at 15 pins
   PASS  sdc          23 of 23 items passed
   PASS  coverage     3 of 3 items passed
   PASS  macros       11 of 11 items passed
   FAIL  lvs          10 of 11 items passed    shorts between VDD, VSS and signal nets
   FAIL  routing      4 of 10 items passed     511 Metal4 shorts, 59 shorts to supplies
   PASS  gatesim      24 of 24 items passed
   PASS  power        4 of 4 items passed
   PASS  mutants      2 of 2 items passed
   PASS  ir           2 of 2 items passed
   FAIL  rtl          5 of 6 items passed      4564 of 11754 registers' next states differ
   FAIL  drc          3 of 6 items passed      12 M4.b, 4 M4.e, 4 M5.b
   PASS  goals        2 of 2 items passed
   ERROR record       0 of 1 items passed      runs/signoff.csv has no row
   SIGNOFF FAIL crabeater_mud (not signed off): 20 passed; failed: rtl, routing, antenna, drc, lvs, slack, clocks, electrical, record; open: size

Every failure stands in signoff/pending with its figure and reason. The
shorts, the LVS shorts and most electrical and clock misses come from the
cells in the back gap over Gram bank 1; the slack and SRAM misses from the
SRAM branch that extraction makes late and from the ECO that was not
applied. The rtl failure is not yet analysed: equiv passes against the
synthesized netlist and gatesim passes the bench on both netlists. The drc
errors lie over Gram bank 1 with the shorts. The run took 6,788 s, most of
it in drc. The own scan flush of all
eight chains passes on the final netlist, and the four-state run on the
synthesized netlist passes.

Run 07 before and after
=======================

.. table:: Run 06 against run 07 at each stage, slow corner

   ==============================  ======================  ======================
   Item                            Run 06                  Run 07
   ==============================  ======================  ======================
   Placed WNS / TNS                -0.825 / -11.7 ns       -0.030 / -0.057 ns
   Clock-tree WNS, hold            -1.012, +0.039 ns       -0.230, +0.051 ns
   SRAM leads after the tree       0.82 to 0.96 ns         0.90 to 0.95 ns
   Global-route overflow           4,840 (50 iterations)   2,231 same settings, 703 derated
   Detailed route                  not finished            558 violations
   Full sign-off run               not run                 20 pass, 10 fail
   ==============================  ======================  ======================
