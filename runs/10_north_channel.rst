=======================================
Run 10: north Gram channel 170 um
=======================================

Run 10 takes run 09's netlist (RTL of commit c7b2d1b) through the flow of
commit 36da568 in ``build/flow-10``, with 4 threads because it ran beside
run 09's detailed route and ECO. Its only change is the north Gram channel,
170 um instead of 130 um, which moves bank 3 up by 40 um. Its figures
therefore repeat exactly only at 4 threads, and the flow's default is 8.

Global route
============

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          404278        209174           51.74%             0 /  0 /  0
   Metal3          756976        400159           52.86%             0 /  0 /  0
   Metal4          935280        133771           14.30%             0 /  0 /  0
   Metal5         1086726        164989           15.18%             0 /  0 /  0
   Total          3183260        908093           28.53%             0 /  0 /  0
   Corner slow  setup WNS  -1.224 TNS  -312.444  hold WNS  -0.847 TNS   -63.055 ns
   Corner fast  setup WNS   2.365 TNS     0.000  hold WNS  -0.566 TNS   -57.764 ns

The global route has no overflow on Metal2 to Metal5 after 30 congestion
iterations, against 146 in run 09, all of whose overflow lay at the mouth of
the north channel. The worst setup path runs from the APB Gram bank select
to ``u_regs.gram_read_high`` (-1.224 ns), the path between the channels
that review row D6 left to one register-to-register cycle.

.. table:: Run 09 against run 10

   ==============================  ======================  ======================
   Item                            Run 09 (8 threads)      Run 10 (4 threads)
   ==============================  ======================  ======================
   Placed WNS / TNS                +0.021 / 0.000 ns       -0.009 / -0.012 ns
   Placement overflow estimate     285                     370
   Clock-tree WNS, hold (slow)     -0.208, -0.068 ns       -0.443, -0.017 ns
   Clock-tree hold (fast)          -0.272 ns               -0.366 ns
   Global-route overflow           146                     0
   Global-route setup (slow)       -1.900 ns               -1.224 ns
   Global-route hold slow / fast   -0.517 / -0.698 ns      -0.847 / -0.566 ns
   ==============================  ======================  ======================

Its detailed route (4 threads) stood at 27,668 and 8,163 violations after
two iterations, against 28,452 and 8,054 in run 09, and was stopped to
free the cores for run 09's sign-off run. Run 10 is the floorplan for the
next full run, at the flow's default of 8 threads.
