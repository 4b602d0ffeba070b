=======================================
Run 08: back gaps blocked, SRAM branch by channel
=======================================

Run 08 takes the netlist of run 07 (RTL of commit 735c8c4, same synthesis)
through the flow as changed after run 07's global and detailed route, in
``build/flow-08`` with 3 threads, while run 07 was routed. It changes:

- a hard placement blockage over the 40 um gap behind each pair of stacked
  macros (Gram banks 2 and 1, sample buffers 2 and 1), where run 07's
  placement had put 347 cells whose nets crossed a bank on Metal4;
- the SRAM clock branch: each group is the pair of macros facing across one
  channel, so that its head sits in the channel, and every branch wire
  takes a path that crosses no macro (run 07's Gram head sat in the back
  gap, and with global-route parasitics its pins arrived 0.7 ns later than
  placement estimated);
- the global route's layer derating and overflow handling of run 07.

Placement
=========

.. code-block:: text

   worst slack max 0.013
   tns max 0.000
   Design area 2342604 um^2 51% utilization.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          324093        163015           50.30%             0 /  1 / 191
   Metal3          621077        337940           54.41%             2 /  0 / 102
   Metal4          801813        153610           19.16%             1 /  1 / 523
   Metal5          950963        185908           19.55%             3 /  0 / 113
   Total          2697946        840473           31.15%             6 /  2 / 929

Setup is met after placement at the slow corner. The placement-stage
global route (10 iterations, the placer's derating) estimates 929
overflows, against 1,228 in run 07.

Clock tree
==========

.. code-block:: text

   Corner slow  setup WNS  -0.178 TNS    -7.048  hold WNS   0.044 TNS     0.000 ns
   Corner fast  setup WNS   2.013 TNS     0.000  hold WNS   0.048 TNS     0.000 ns

The SRAM branch now has six groups (2/2/2/2/1/1 macros), every head in a
channel. After the stage's own trim its leads are 0.881 to 0.971 ns with
placement parasitics; sample buffers 0 and 2 and u_cand_mem are up to
0.019 ns short of 0.9 ns, which trim cells, adding delay only, cannot mend.

Global route
============

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          400587        196450           49.04%             0 /  2 / 291
   Metal3          753092        398989           52.98%             2 /  0 / 184
   Metal4          924218        142072           15.37%             1 /  2 / 170
   Metal5         1080189        165709           15.34%             1 /  0 / 42
   Total          3158086        903220           28.60%             4 /  4 / 687
   Corner slow  setup WNS  -6.136 TNS  -471.882  hold WNS  -0.496 TNS   -54.256 ns
   Corner fast  setup WNS   1.419 TNS     0.000  hold WNS  -0.389 TNS   -48.782 ns

687 overflows against run 07's 703 with the same settings. The worst hold
is no longer at the Gram data pins (-0.782 ns in run 07) but on a back-end
register path (-0.496 ns), so the Gram branch no longer loses its lead at
global route. Setup is still led by the APB Gram read path into
``gram_rdata`` (-6.136 ns), whose 256-input mux sits between the two
channels and is detoured; it needs a register stage or a pre-select in each
channel. Run 08 was not routed in this session.

A detailed route of run 08 (8 threads) was started later. It stood at
28,732, 8,604, 7,521 and then 460 to 620 violations for 15 iterations, 441
of 467 of them Metal4 shorts to the supplies of Gram bank 1 from nets that
the global route had taken across the bank (the read mux and lane clock
nets), and was stopped after 20 iterations in favour of run 09, whose RTL
removes the read mux between the channels.
