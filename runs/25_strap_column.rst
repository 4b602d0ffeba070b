=====================================================================
Run 25: global route of run 24's clock tree without overflow
=====================================================================

Run 25 routed run 24's clock-tree database again with the derating of
commit b41b58a, in a clone of that commit whose build folder held run 24's
synthesis to clock-tree stages; ``make gds FLOW_THREADS=10`` ran from the
global route on. The machine that held the run was replaced while its
fourth closure round ran, and the run's databases and logs were lost with
it, so it has no final database, own checks or sign-off. The figures below
were read from its logs while it ran, and no excerpt of those logs
survives. Run 26 repeats its stages to the fourth round with the same
figures, and its record quotes the reports. Run 26 is the new layout that
replaces it.

1 Cause of run 24's overflow
============================

Run 24's first global route left 15 overflows (Metal3 4, Metal5 11, at
most 3 in a gcell) in the gcell column x = 396 to 403 um of the north
sample channel. The TopMetal1 VSS strap at x = 399.18 to 404.18 um drops a
via stack to each Metal1 VSS rail there, and every net that leaves the
channel eastwards crosses it. The routes below ran on run 24's own
databases at 4 threads (8 for the last two), each with 30 congestion
iterations unless given:

.. table:: Global routes on run 24's databases

   ==============================  ===========  ==========  ===================================
   Database                        Metal3 / 5   Iterations  Overflow (Metal2 / 3 / 4 / 5)
   ==============================  ===========  ==========  ===================================
   clock tree (the stage, 10 thr)  0.40 / 0.05  30          15 (0 / 4 / 0 / 11)
   clock tree                      0.40 / 0.05  100         16 (1 / 4 / 1 / 10)
   repaired, after global route    0.40 / 0.05  30          19 (2 / 8 / 1 / 8)
   repaired, after global route    0.40 / 0.05  100         16 (2 / 2 / 0 / 12)
   repaired, after global route    0.40 / 0.0   30          1, in the same column
   clock tree                      0.40 / 0.0   30          1, in the same column
   repaired, after global route    0.35 / 0.0   30          0 (13 iterations beyond the first)
   clock tree                      0.35 / 0.0   30          0
   ==============================  ===========  ==========  ===================================

More iterations moved the overflow inside the column and did not remove
it; freeing Metal5 (which carries no pins) and a little more of Metal3
did. Commit b41b58a sets 0.35 on Metal3 and 0 on Metal5, makes every
incremental route print its congestion table, and adds
scripts/check_global_route.py (``make check-global-route``), which fails
on any overflow on Metal2 to Metal5 in the last table of the stage log.
On an excerpt of run 24's stage log (tests/cases/global_route_overflow.log,
run by ``make check-global-route-faults``) it fails with Metal3 overflow 4
and Metal5 overflow 11.

2 Layout
========

.. table:: Run 25 by stage (slow corner; hold at the worse corner)

   ====================  ========  ========  =======  ============================
   Stage                 WNS (ns)  TNS (ns)  Hold     Note
   ====================  ========  ========  =======  ============================
   global route          -0.676    -16.8     -0.584   overflow 0, fast hold
   detailed route        -1.248    --        -0.384   as round 1 read it, fast hold
   closure round 1       -0.323    --        --       as round 2 read it
   closure round 2       -0.377    --        --       as round 3 read it
   closure round 3       -0.327    --        -0.058   as round 4 read it, fast hold
   ====================  ========  ========  =======  ============================

The global-route stage took 1,126 s. All three of its congestion tables
show 0 overflow, and ``check_global_route.py`` on its log printed GLOBAL
ROUTE CHECK PASS (last of 3 tables). Its worst setup path ran from
u_front.u_residual.m_term[1] to residual2[3]. Detailed routing took
1,706 s and ended with 0 violations (9,626, 651, 452, 2 and 0 after its
passes). The closure rounds took 1,380, 828 and 1,256 s.

3 ECO revision on run 24's base
===============================

The ECO stage with the restructured sorter of commit 8fd4905 ran on run
24's final database beside run 25, at 4 threads. A dry run that stops
before the route (ECO_DRY_RUN=1) took 1,121 gates, 97 registers and 397
changed register inputs from the two netlists; its proof of the patch against the patched
netlist's cones passed. It added 19 root and 183 tree buffers, resized 1
existing cell and moved none, and repair_timing ended at -0.813 ns by the
placement estimate, at u_estimator.g_lane[4].u_lane.operand_q[11], a path
of the base revision (the previous patch, on run 23's final database:
-1.183 ns at u_front.lags[0], 9 cells resized). The full stage reached the
second pass of its detailed route (37,480 violations after the 0th
pass, 9,201 after the 1st) before the machine was replaced.
