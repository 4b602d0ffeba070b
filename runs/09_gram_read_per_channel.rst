=======================================
Run 09: Gram read data per channel
=======================================

Run 09 takes the RTL of commit c7b2d1b through the flow scripts of commit
c2879b3 up to detailed route, the ECO stage of commit 4175bc1 and the finish
stage of commit 25eb9b2, in ``build/flow-09`` with 8 threads. The sign-off
run reads it from ``build/flow``. Against runs 07 and 08 it
changes:

- the APB Gram read data is registered in each channel at stage 3 and the
  port selects between the two channel registers (review row D6), so that
  no read-data mux joins the banks of both channels;
- the clock tree aims the SRAM leads 0.30 ns above the 0.9 to 1.0 ns range
  with placement parasitics, because run 07's extracted register trees
  arrived 0.29 ns earlier than estimated;
- the ECO stage trims routed SRAM leads in both directions and routes again
  the nets on ports, macro pins and in detailed-route violations.

The floorplan is run 08's (back gaps blocked, both Gram channels 130 um).

Synthesis and placement
=======================

98,203 cells, of which 98,191 logic cells without buffers and ties, 11,496
flops and 40 clock gates. The channel registers add 128 flops and remove
the 64 of the old gram_rdata register.

.. code-block:: text

   worst slack max 0.021
   tns max 0.000
   Design area 2334256 um^2 50% utilization.
   Total          2717325        836133           30.77%             3 /  2 / 285

The placement stage's own global route estimates 285 overflows, against
929 in run 08.

Clock tree
==========

.. code-block:: text

   Corner slow  setup WNS  -0.208 TNS    -5.928  hold WNS  -0.068 TNS    -0.218 ns
   Corner fast  setup WNS   1.959 TNS     0.000  hold WNS  -0.272 TNS   -19.931 ns

The stage took 1,342 s. With placement parasitics the SRAM leads are 1.069
to 1.259 ns against an aim of 1.25 ns. Sample buffers 0 and 2, the
furthest from the clock entry, reach only 1.089 ns as built, before any
trim. Hold repair left 1,524 endpoints to 230 buffers and stopped at
-0.272 ns on scan paths into ``u_regs.write_data`` (RSZ-0064), which the
ECO stage repairs with routed parasitics.

Global route
============

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          403621        198146           49.09%             0 /  1 /  2
   Metal3          756868        397030           52.46%             2 /  0 / 57
   Metal4          933755        141212           15.12%             1 /  2 / 35
   Metal5         1086309        175404           16.15%             3 /  0 / 52
   Total          3180553        911792           28.67%             6 /  3 / 146
   Corner slow  setup WNS  -1.900 TNS  -294.237  hold WNS  -0.517 TNS   -12.271 ns
   Corner fast  setup WNS   2.006 TNS     0.000  hold WNS  -0.698 TNS   -48.432 ns

Overflow fell from 687 to 146. The vertical overflow over Gram bank 1 is
gone with the read mux, and 110 of the rest lie at the mouth of the north
Gram channel and over the west end of bank 1. The worst setup path is now
a bank read register into a lane's coefficient register (-1.900 ns, from
-6.136 ns on the APB read path). The stage took 1,159 s.

Detailed route
==============

.. code-block:: text

   28452 8054 7077 184 45 30 30 24 24 24 24 21 21 12 12 12 12 17 17 9 9 3 ...
   Detailed routing: 3 DRC violations, 7 nets over the antenna ratio, 1 antenna rounds

The route converged to 3 Metal4 shorts between one lane clock net and VDD
over the north edge of Gram bank 1, against 558 violations in run 07. The
antenna round placed diodes on 309 nets, and 7 nets stayed over the ratio
after it. The stage took 4,904 s on 8 threads, shared with other runs.

Timing ECO
==========

``flow/eco.tcl`` on the routed database, with parasitics extracted by
OpenRCX:

.. code-block:: text

   Before the repair: setup -2.004 slow 2.051 fast, hold -0.478 slow -0.444 fast ns
   SRAM clock leads with the routed wires, mean register arrival 2.822 ns:
     u_back.u_surv_mem.u_macro                lead 0.938 ns
     u_estimator.u_gram0.u_macro              lead 1.180 ns
     u_estimator.u_gram1.u_macro              lead 1.000 ns
     u_front.u_cand_mem.u_macro               lead 0.994 ns
     u_front.u_smp_buf0.u_macro               lead 1.258 ns
     u_front.u_smp_buf1.u_macro               lead 1.389 ns

The register trees again arrived 0.32 ns earlier than placement had
estimated (2.822 against 3.138 ns), but the SRAM branch, which now runs
round the macros on wide detours, arrived 0.3 to 0.5 ns earlier as well.
The 0.30 ns allowance of the clock-tree stage therefore left the leads
0.93 to 1.39 ns instead of near 0.95 ns. The routed branch no longer loses
lead, and every SRAM input meets hold.

The stage added 18 buffers ahead of seven SRAM drivers, inserted 1,554 hold
buffers, and took up the wires of 3,257 nets. Its first detailed route
stopped on DRT-1010 at the output port net ``apb_prdata[16]``; with the
port nets routed again, the second one ended its first iteration at 937,873
violations (371,778 Metal3 shorts, 280,451 Metal2 minimum-area errors) and
was stopped after 30 minutes. The incremental route of a database read back
from disk is not yet understood. The final database is the detailed route
without the ECO.

Final database and GDS
======================

.. code-block:: text

   Instances: 119779 placed without fill, 205744 fill cells
   Corner slow  setup WNS  -2.004 TNS   -34.519  hold WNS  -0.478 TNS    -6.493 ns
   Corner fast  setup WNS   2.051 TNS     0.000  hold WNS  -0.444 TNS   -29.220 ns
   Design area 2506404 um^2 54% utilization.

.. image:: routed_run09.png

The first final netlist held a trim cell and a net of the same name
(``insert_buffer`` had numbered both alike), and the sign-off's netlist
checks could not read it. The finish stage now renames such nets, and the
clock-tree and ECO stages name trim nets apart.

The project's own checks on the final database:

.. code-block:: text

   PASS utilization: 54.1% (cells 1793059 um2, macros 713345 um2, core 4634422 um2)
   PASS aspect_ratio: core 2636.64 x 1757.70 um, 1.500
   PASS pin_sides: 208 signal pins, smp_* west, out_* east, the rest north, none south
   PASS macro_orientation: 10 macros, R0 or MX only
   PASS routing_layers: 118859 routed nets on Metal1, Metal2, Metal3, Metal4, Metal5, nothing on TopMetal2
   FAIL instance_count: 119779 placed instances are 1.87 times the planned 64000
   SRAM CLOCK FAIL (slow): 7 macros   (leads 0.933 to 1.389 ns, input hold 0.161 ns or more)
   SRAM CLOCK PASS (fast)
   ctrl_leaf  free 1259 um2, need 120: PASS;  sorter  free 41333 um2, need 1320: PASS

ECO with separate extraction
============================

Extraction drops the router's patches from the wires it reads, and the ECO
stage had extracted in the session that then routed. With extraction moved
to ``flow/extract.tcl`` in a session of its own (commit after 25eb9b2), the
ECO stage was run again on run 09's routed database, with 4 threads, while
the sign-off run below read the database without ECO. It made the same
edits (18 SRAM trim buffers, 1,554 hold buffers, 3,257 nets taken up), and
its detailed route went 11,032, 33, 8, 8, 3, 3, 0, then one antenna round
(36 nets repaired) and 0 violations, with 1 net (``gram_wdata[0]``) still
over the antenna ratio. The finish stage on that database:

.. code-block:: text

   Instances: 121437 placed without fill, 205287 fill cells
   Corner slow  setup WNS  -0.115 TNS    -0.827  hold WNS   0.058 TNS     0.000 ns
   Corner fast  setup WNS   1.997 TNS     0.000  hold WNS  -0.073 TNS    -0.517 ns
   Design area 2518639 um^2 54% utilization.
   SRAM CLOCK FAIL (slow): 2 macros   (leads 0.933 to 1.024 ns, input hold 0.164 ns or more)

.. table:: Run 09 final database without and with the ECO (OpenRCX, flow's own report)

   ==============================  ======================  ======================
   Item                            Detailed route          After the ECO
   ==============================  ======================  ======================
   Setup WNS / TNS slow            -2.004 / -34.5 ns       -0.115 / -0.827 ns
   Hold WNS slow / fast            -0.478 / -0.444 ns      +0.058 / -0.073 ns
   SRAM leads, slow                0.933 to 1.389 ns       0.933 to 1.024 ns
   Detailed-route violations       3                       0
   Nets over the antenna ratio     7                       1
   Placed instances                119,779                 121,437
   ==============================  ======================  ======================

The ECO database has not been through the sign-off. Its figures are the
flow's own report.

Sign-off run
============

``signoff run signoff/crabeater_mud.toml -j 8 --record`` on run 09's final
database without ECO, both modes, started after the finish stage. Its own
lines before it ended:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   OPEN  size         1 of 2 items passed, 25 s
   PASS  placement    3 of 3 items passed, 62 s
   PASS  structure    7 of 7 items passed, 87 s
   PASS  grid         7 of 7 items passed, 167 s
   OPEN  antenna      0 of 1 items passed, 168 s
   PASS  crossings    8 of 8 items passed, 204 s
   PASS  design       14 of 14 items passed, 206 s
   PASS  equiv        6 of 6 items passed, 215 s
   OPEN  electrical   1 of 19 items passed, 555 s
   PASS  parasitics   3 of 3 items passed, 555 s
   OPEN  slack        32 of 39 items passed, 564 s
   PASS  corners      12 of 12 items passed, 567 s
   PASS  constrained  19 of 19 items passed, 1398 s
   OPEN  clocks       11 of 16 items passed, 1398 s
   PASS  exceptions   3 of 3 items passed, 1398 s
   PASS  sdc          23 of 23 items passed, 1398 s
   PASS  macros       11 of 11 items passed, 1464 s
   PASS  bench        16 of 16 items passed, 1483 s
   PASS  power        4 of 4 items passed, 1662 s

The out-of-memory killer ended the run after more than two hours, while
its DRC deck ran beside the ECO's detailed route and a CI run, so rtl,
coverage, mutants, gatesim, ir, lvs, routing, drc, goals and record gave no
verdict and no row was recorded. The figures of the open checks:

.. code-block:: text

   fail cells: 98191 cells (at most 96000), buffers and ties aside; 64000 planned
   fail nets: 7 nets break an antenna rule: ... gram_wdata[0] on Metal4 at u_estimator.bank_write_data[64]_reg/D (ratio 459.37, at most 200.00) ...
   fail slew/func/slow_1p08V_125C: 285 pins over; worst u_estimator.channel_read_data[45]_reg/D 6.193 ns (at most 2.507)
   fail capacitance/func/slow_1p08V_125C: 146 pins over; worst place29415/X 638.5 fF (at most 300)
   fail fanout/func/slow_1p08V_125C: 7 pins over; worst clkbuf_0_u_back.u_taps.loader_clk/X 32 (at most 8), clkbuf_0_clk_apb/X 16 (at most 8)
   fail setup/func/slow_1p08V_125C: -2.8697 ns (at least 0), u_estimator.bank_read_data[48]_reg/Q to u_estimator.g_lane[7].u_lane.coefficients_q[16]_reg/D; 349 of 23583 endpoints miss
   fail hold/func/slow_1p08V_125C: -0.50429 ns (at least 0), u_estimator.g_lane[5].u_lane.u_mult.sum_q[8]_reg/Q to u_back.record_sequence[0]_reg/SCD
   fail hold/func/fast_1p32V_m40C: -0.38755 ns (at least 0), u_back.record_sequence[10]_reg/Q to u_back.record_sequence[7]_reg/SCD; 478 of 23578 endpoints miss
   fail port_skew/func/slow_1p08V_125C/clk_core: 0.85727 ns (at most 0.5), out_data[23]_reg/CLK at 3.765, mean 2.908
   fail slew/func/typ_1p20V_25C: 545.66 ps (at most 150), u_estimator.channel_read_data[42]_reg/CLK

Against run 07, electrical misses fell from 486 to 438, setup from -10.994
to -2.870 ns and hold from -1.008 to -0.504 ns, all without ECO. The clock
fanout of 32 and 16 at two clock roots and the slew at the new channel read
registers' gated clock are new, and the next clock tree must bound them.
The scan flush of all eight chains passes on the final netlist, and the
four-state run on the synthesized netlist passes.
