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
