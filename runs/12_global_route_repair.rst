=======================================
Run 12: repair at global route
=======================================

Run 12 takes run 11's clock-tree database (``build/flow-12``, seeded with
run 11's synthesis to clock-tree files) through the global-route, extraction
and finish stages of commit 1a9e6f5:

- the global-route stage runs repair_design, a bounded setup repair and
  hold repair with global-route parasitics, each followed by legalization
  and an incremental global route;
- extraction writes, beside the nominal SPEF, one with the capacitance
  scaled by 1.12 for the slow corner and one by 0.88 for the fast corner,
  as sign-off does, and the ECO and the finish reports read them;
- the ECO repairs with margins of 0.05 ns.

Global route ran with 4 threads beside run 11's sign-off run; the later
stages ran with 8.

Global route
============

.. code-block:: text

   repair_design: 95 slew, 25 capacitance violations; 127 buffers in 103 nets, 8 resized
   repair_timing -setup: -1.602 -> -1.170 ns, TNS -310.0 -> -99.5 ns, 1,245 -> 532 endpoints
                         (539 buffers, 609 resized, 505 pin swaps)
   repair_timing -hold:  85 hold buffers, -0.248 ns left on a scan path (RSZ-0064)
   Corner slow  setup WNS  -1.180 TNS  -105.469  hold WNS  -0.056 TNS    -0.056 ns
   Corner fast  setup WNS   1.989 TNS     0.000  hold WNS  -0.247 TNS    -0.775 ns
   Design area 2535239 um^2 55% utilization.

The stage took 2,276 s, against 267 s without repair; most of it went to
setup repair iterations after the worst slack stopped moving at -1.15 ns
on ``u_back.u_trellis.feedback[449]_reg``. Overflow stayed at 0.

Detailed route
==============

0 violations after five passes (27,691, 7,947, 7,029, 137, 2, 0) and again
after the antenna round (6,955, 492, 335, 0), in 2,319 s; 9 nets over the
antenna ratio go on to the ECO.

ECO
===

With sign-off's capacitance scaling the routed database read, before the
repair (first ECO session; run 12a's session gave the same lines with 217 hold buffers):

.. code-block:: text

   Before the repair: setup -1.776 slow 2.131 fast, hold -0.002 slow -0.101 fast ns
   repair_design: 37 slew, 16 fanout, 31 capacitance violations; 31 buffers in 79 nets
   repair_timing -setup: -1.069 ns left, 30 endpoints (102 resized, 103 pin swaps, no buffer)
   repair_timing -hold: 218 hold buffers, +0.050 ns
   ECO: 0 DRC violations, 1 nets over the antenna ratio

Against run 11 (-3.922 ns before the ECO with nominal parasitics, about
-4.4 ns with sign-off's scaling) the routed setup is 2.1 ns better, and the
slew, capacitance and fanout misses the ECO meets fell from 164 to 84.

This first ECO session failed on its last lines (``invalid command name
"ation"``) without writing its database: flow/eco.tcl was replaced on disk
(commit 05db275) while OpenROAD was still reading it. The stage was run
again with commit 05db275's script, which adds the clock-leaf split of
this record's next section.

Clock leaves and the first finish (run 12a)
===========================================

The second ECO session (commit 05db275) also split clock leaves whose
register clock pins slew over 0.18 ns at the slow corner and whose
registers spread over 120 um:

.. code-block:: text

   Port registers: 285 clock pins, worst 0.685 ns from the mean; 1 late, 0 early
   leaf clknet_4_15__leaf_u_estimator.g_read_data\[1\].read_data_clk: worst register clock slew 0.445 ns
   leaf clknet_4_14__leaf_u_estimator.g_read_data\[1\].read_data_clk: worst register clock slew 0.480 ns
   leaf clknet_4_12__leaf_u_estimator.g_read_data\[1\].read_data_clk: worst register clock slew 0.496 ns
   Clock leaves over 120.0 um: 3 nets, 8 buffers added
   ECO: 0 DRC violations, 1 nets over the antenna ratio
   Instances: 122958 placed without fill, 204970 fill cells
   Corner slow  setup WNS  -1.655 TNS  -164.293  hold WNS   0.056 TNS     0.000 ns
   Corner fast  setup WNS   2.132 TNS     0.000  hold WNS   0.035 TNS     0.000 ns

Two of the three slow Gram read leaves span less than 120 um and were
left; the slew there comes from the route round the bank, not from the
registers' spread.

``signoff run --only slack,electrical,clocks,antenna`` on that database
(``build/signoff-12``, a copy of the configuration that names run 12's
files; a partial run, no sign-off):

.. code-block:: text

   OPEN  antenna      fail nets: 1 nets break an antenna rule: net34515 on Metal3 at u_estimator.u_gram3.u_macro/A_ADDR[5] (ratio 436.09, at most 200.00)
   OPEN  electrical   fail slew/func/slow_1p08V_125C: 14 pins over; worst u_front.u_smp_buf2.u_macro/A_DIN[16] 0.8561 ns (at most 0.5952)
                      fail capacitance/func/slow_1p08V_125C: 17 pins over; worst _160008_/Y 347.5 fF (at most 300)
   OPEN  slack        fail setup/func/slow_1p08V_125C: -1.6554 ns, det_half_reg/Q to u_back.u_trellis.sample_next[28]_reg/D; 309 of 23564 endpoints miss, by 164.1 ns in all
                      fail hold/func/slow_1p08V_125C: -0.064728 ns, smp_ant1_i[7] to u_front.u_sample_port.write_data1[7]_reg/D; 19 of 23559 endpoints miss
                      fail hold/func/fast_1p32V_m40C: -0.048403 ns, same path; 26 of 23559 endpoints miss
   OPEN  clocks       fail slew/func/typ_1p20V_25C: 417.83 ps (at most 150), u_estimator.channel_read_data[113]_reg/CLK; 12 of 11488 pins over

.. table:: Run 11 (full sign-off run) against run 12a (partial run)

   ==============================  ====================  ====================
   Item                            Run 11                Run 12a
   ==============================  ====================  ====================
   Setup, func slow                -1.947 ns, 320 ends   -1.655 ns, 309 ends
   Setup TNS, func slow            -114.5 ns             -164.1 ns
   Hold slow / fast                -0.142 / -0.075 ns    -0.065 / -0.048 ns
   Slew / capacitance pins, slow   143 / 47              14 / 17
   Clock slew, typical             412 ps, 14 pins       418 ps, 12 pins
   Antenna nets                    1                     1
   ==============================  ====================  ====================

The global-route repair took the slew and capacitance misses down by a
factor of ten and the worst setup by 0.29 ns; the summed setup miss grew.
The worst path still spends 3 ns in five buf_1 fanout buffers from
det_half_reg.

Weak buffers made buf_8 (run 12b, reverted)
===========================================

Commit a50b7fb had the ECO make every buf_1 or buf_2 with an output slew
over 0.4 ns and negative setup slack a buf_8 before its repair. On run 12's
routed database it changed 17 buffers; the ECO routed clean (0 violations,
2 antenna nets), and the finish stage read:

.. code-block:: text

   Instances: 122961 placed without fill, 204953 fill cells
   Corner slow  setup WNS  -2.078 TNS  -159.606  hold WNS   0.054 TNS     0.000 ns
   Corner fast  setup WNS   2.130 TNS     0.000  hold WNS   0.035 TNS     0.000 ns

The five buf_1 fanout buffers of det_half_reg were not among the 17 (their
pins did not read as failing in the ECO's own timing, whose worst path
differed), while place34766 on the same path became a buf_8, and the
nand2_1 after it then took 1.58 ns instead of 0.47 ns. Commit 91aedf4
reverts the change, so the flow of the repository is run 12a's (commit
05db275's ECO). The database in ``build/flow-12`` is run 12b's; run 12a's
figures above come from its logs and its partial sign-off run, and its
database was overwritten.

Stage times (run 12): global route with repair 2,276 s (4 threads),
detailed route 2,319 s, extraction 31 to 39 s, ECO 936 s (the failed first
session), 995 s (12a) and 1,082 s (12b), finish 79 and 81 s, GDS 14 s.
The full sign-off run was not repeated on run 12: run 11's remains the
last complete one.

The det_half fanout tree
========================

Read from run 12b's final database: ``det_half_reg`` stands at (1164, 963)
um, near the die's centre, and drives 99 loads, most of them in the west
half (x 128 to 433 um) beside the sample buffers. Its tree is a buf_8 and
then buf_1 cells whose hops run 620 um ((1177, 967) to (554, 858)) and
400 um ((554, 858) to (334, 551)). Every such wire stays under the
Liberty slew limit (0.8 ns against 2.5 ns), so no repair_design pass
touches it, and the setup repair at global route and in the ECO left it.
A copy of the register for the west loads, or a tree rebuilt for timing
before routing, is the next step.
