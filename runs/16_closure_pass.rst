=====================================================
Run 16: multiplier register, tap sums and ECO stages
=====================================================

Run 16 is the second run of ``make signoff`` from a clean clone, at 10
threads. A first clone, taken at commit c75bf3e, ran synthesis, placement
and the clock tree, and was stopped in its global-route stage (section 5).
The run of record is a second clone at commit f15c602, whose build folder
started as a copy of the first clone's up to the clock tree, so make went
on from global route. The commits between change no input of the earlier
stages. Before the ECO stages started, the clone was advanced as section 5
says.

1 RTL changes
=============

Run 15's rtl check failed on high_q[11] of the eight estimator lanes. The
Dadda bookkeeping of trunc_mult shows why: the top column (bit 23) holds no
bit product, only the 2^31 Baugh-Wooley correction, and that constant
passes every reduction stage alone. The registered stage therefore held it
in column_q[23][0], a register whose D input is a constant 1 and which
synthesis removes. Compared with nothing, it left high_q[11] against a free
input. The correction bit now enters the final high-half add as 0x800, and
the tree's constant is the rest (0x000108).

The 43 worst setup endpoints of run 15 ran from the taps, behind the taps
clock gate and about 0.7 ns late, through two chained 18-bit adds into the
trellis feedback registers. The masked sums -h2-h3, -h2+h3 and h4 are now
registered a cycle ahead, from symbol_present at the edge where
present_stage1 was taken, so each path holds one add. The taps hold still
from the cycle before an issue, which the trellis's tap assertion checks,
so the feedback values are unchanged. The bench (12 of 12) and the
estimator and back-end unit benches pass bit-exact, with the same FIGURE
lines.

``signoff run --only rtl`` was run on run 16's placed database (a copy of
the configuration whose odb entry names build/flow/placed.odb, with its own
output folder)::

   PASS  rtl          7 of 7 items passed, 646 s
           note: not a full proof: 12 of 40968 compare points rest on 20000 random cycles (u_back.u_taps.square[13], u_back.u_taps.square[14], u_back.u_taps.square[15] and 9 more)

A first attempt on the floorplan database failed with 12,430 of 12,824
registers differing and 309 RTL registers without a partner. That
database is not a valid input of the check, for reasons that were not
looked into, and the attempt is not counted.

2 Closure ECO stage, trial on run 15's routed database
=======================================================

Four changes to flow/eco.tcl were tried on run 15's routed database at 4
threads, with finish.tcl after it:

- Antenna rounds after the ECO's detailed route. repair_antennas sets the
  global router's congestion switch from its own ``-allow_congestion``
  flag, so without the flag the diodes' incremental route on the congested
  ECO grid marked the repaired nets' guides congested, and the router
  refused them (DRT-0352 in run 15). With the flag, one round took 24
  antenna nets to 3 (34 diodes) and a second round to 0 (4 diodes).
- Drivers still over 85% of their capacitance limit with the routed
  parasitics take the next drive strength (64 resized). These nets run
  around the Gram banks at up to eight times their pin spread (_166301_:
  177 um between pins, 1,480 um routed), which repair_design's estimate
  reads short.
- A tie net into SRAM BIST inputs that spans more than 150 um gets a tie
  cell for each group of pins (29 cells on 13 nets). Run 15 tied
  A_BIST_DIN[63] of u_gram2 over about 2,250 um.
- A slow clock leaf whose driver lies farther from its sinks than they
  are spread, and over 60 um, has its driver moved to them.
  clknet_6_46__leaf_clk_core_regs fed bank_read_data[112] and four leaf
  buffers from about 1,920 um of wire.

.. table:: Closure ECO trial against run 15 (finish, x1.12 and x0.88 SPEF)

   ====================================  ==================  ==================
   Figure                                Run 15              Trial
   ====================================  ==================  ==================
   Antenna nets, check_antennas          20                  0 after two rounds
   DRC                                   0                   0
   Capacitance misses, slow (finish)     28 (sign-off)       1
   Slew misses, slow and fast            3 (sign-off)        0
   Setup WNS, TNS (slow)                 -0.437, -8.4 ns     -0.438, -8.5 ns
   Hold WNS slow, fast                   +0.097, +0.049 ns   +0.100, -0.034 ns
   ====================================  ==================  ==================

The fast-corner hold miss is at seven scan inputs of
u_estimator.bank_write_data, launched from g_lane[3].coefficients_q. The
path is the same in both databases. Its capture clock came out 0.09 ns
later because the write-data clock gate's delay rose from 0.221 to 0.311
ns, with 19 fF more on the net ahead of it (delaynet_11_clk_core), whose
pins are the same in both. Why the router drew that net longer was not
found. The rounds in run 16 insert diodes only, so that no routed net is
broken up by jumpers. The second round was tried in a session of its own on
the first round's database; the two-round loop had not run end to end
before run 16. The clock slew was estimated at the typical corner by a
short script of the trial, not by sign-off.

3 Functional ECO stage, trial on run 15's final database
=========================================================

Run 15's ECO revision missed setup by 5.716 ns: the patch cells sat
between the CTRL flop on the north side and the sorter by the sample
column, at minimum size on long wires. flow/eco_function.tcl now places
each new gate at the mean of the pins that it connects, pulled on an
existing net only toward that net's driver, repeated until nothing moves,
then again with the nets of failing paths weighted by their slack. A new
gate with more than eight loads drives a buf_8 beside it. Every net that no
new gate touches is set don't-touch, repair_design runs on the patch nets,
and repair_timing sizes and splits with every existing cell held (its
rebuffering move strung 12 buffers on one path in a dry run and is left
out).

.. table:: Functional ECO trials on run 15's final database, slow corner

   ==============================  =============  =============  =============
   Figure                          Run 15         First trial    Second trial
   ==============================  =============  =============  =============
   Setup WNS, TNS                  -5.716, -367   -1.590, -57.0  -1.305, -36.8
   Hold WNS slow, fast             0.106, 0.047   0.097, 0.048   0.097, 0.047
   Patch slew and cap misses       6              0              0
   Existing cells moved, resized   0, 0           0, 0           0, 0
   Cells added, removed            466, 306       570, 307       597, 306
   DRC, antenna nets               0, 0           0, 0           0, 0
   ==============================  =============  =============  =============

The worst paths of the second trial run from u_front.energy_lag[0] and
ctrl_peak_suppress_reg into u_front.lags[2] and lags[3] (-1.305 and -1.013
ns), between registers at x = 165 um and x = 874 um, with 14 patch gates
along the way. The resizer's placement estimate read those paths about 1.4
ns faster than extraction did. The patch's slew and capacitance were
checked by a short script of the trial, not by sign-off.

4 SRAM clock lead check
=======================

``make sram-clock-final`` read the nominal SPEF at both corners, while
sign-off times the slow corner with the capacitance x1.12 and the ECO stage
trims the leads on that SPEF. It now reads the x1.12 SPEF at the slow
corner and the x0.88 SPEF at the fast corner. On run 15's final database
the slow-corner leads then lie between 0.914 and 0.980 ns (u_cand_mem 0.873
ns with the nominal SPEF), and the fast-corner leads between 0.407 and
0.477 ns. A missing SPEF of either corner fails the target, as a copy
without final_min.spef showed.

5 Stages
========

.. table:: Run 16 against run 15, slow corner

   ==========================  ==================  ==================
   Stage                       Run 15              Run 16
   ==========================  ==================  ==================
   Synthesized cells           98,988              99,909
   Placement WNS, TNS          -0.436, -2.0 ns     -0.291, -2.2 ns
   Clock tree WNS, TNS         -0.569, -27.5 ns    -0.480, -12.8 ns
   Global route WNS, TNS       -0.973, -87.3 ns    -0.311, -12.2 ns
   Global-route overflow       0                   0
   ==========================  ==================  ==================

The taps class is gone from placement on. The worst setup path at the
clock tree runs from history_stage2[3] in branch unit 1 of lane 0 to
error_scaled[50]: the register's output takes 1.05 ns through a buf_16 on
a long net, and its clock arrives 0.35 ns after the capture clock. At
global route the worst endpoint is the new older_plus[141], from the taps.

In the first clone, the global-route stage's hold repair found 817
endpoints down to -0.896 ns (global-route estimate), led by scan inputs
across gated clock branches. The worst of them,
g_lane[3].coefficients_q[30]/SCD from bank_write_data[32], reads +0.149 ns
with the placement estimate on the clock-tree database. The repair runs in
one thread, legalizes after every pass, and had added 1,383 buffers in 90
minutes when the clone was stopped (run 15: 439 endpoints, 80 buffers).
Commit f15c602 limits the stage's hold repair to paths from inputs (66
endpoints, -0.479 ns) and leaves register-launched hold to the ECO stage,
which repairs it on extracted parasitics. Global route then took 33
minutes and ended at -0.311 ns setup with hold at -0.626 ns slow and -0.765
ns fast under its own estimate.

6 Closure ECO stage and finish
==============================

The ECO stage read the routed database at -1.231 ns setup and -0.634 ns
(slow) and -0.389 ns (fast) hold, with extracted parasitics. It added 18
port-register clock buffers, one leaf buffer, 34 BIST tie cells, resized 76
detoured-net drivers and buffered 9, and its hold repair found 711
endpoints and inserted 2,292 hold buffers (run 15: 378 endpoints, 634
buffers). The repair touched 3,860 cells. The incremental global route
ended with congestion, which the stage allows, and the detailed route went
from 2,020 violations to 0. Two antenna rounds (87 and 1 diodes) left no
antenna net. The stage took 29 minutes. Its lines were::

   Before the repair: setup -1.231 slow 2.492 fast, hold -0.634 slow -0.389 fast ns
   [INFO RSZ-0046] Found 711 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 2292 hold buffers.
   Repair touched 3860 cells; 4910 routed nets taken up
   [WARNING GRT-0115] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
   ECO: 0 DRC violations, 0 nets over the antenna ratio, 2 antenna rounds

The finish report (x1.12 and x0.88 SPEF) then read::

   Instances: 126040 placed without fill, 189687 fill cells
   Corner slow  setup WNS  -3.378 TNS   -95.358  hold WNS  -0.283 TNS    -1.338 ns
   Corner fast  setup WNS   2.182 TNS     0.000  hold WNS  -0.312 TNS    -5.682 ns

The worst paths run from u_estimator.gram_bank_q[1] into the Gram channel
registers channel_read_data, through buf_1 fanout buffers of 1.6 to 1.8 ns
each, and dozens of pins show 3 to 4 ns of slew (hold40002/A 4.04 ns). The
layout check fails on utilization (58.5% against 56% within 2 points). The
likely cause is the 2,292 hold buffers that the global-route stage no
longer inserted: they came in the ECO stage, whose incremental route then
ended congested, so the detailed route drew detours. The stage wrote no
congestion report, so the place of the congestion was not confirmed.

7 Own checks and sign-off
=========================

make's own checks on run 16: the ECO room passes, the scan flush passes on
all eight chains and the four-state run passes. The layout check fails on
utilization alone (58.5% against 56% within 2 points); aspect ratio, pin
sides, macro orientation, routing layers and the instance count (126,040,
1.02 times the planned 123,000) pass. make's layout-check target stops at
that failure, so its SRAM clock lead step did not run; the same script was
run on run 16's final database by hand, with the SPEF of each corner::

   PASS u_front.u_cand_mem.u_macro       clk_core arrival  1.901  lead  0.984  input hold   0.218  read setup   1.216 ns
   SRAM CLOCK PASS (slow)
   SRAM CLOCK PASS (fast)

The slow-corner leads lie between 0.938 and 0.992 ns, and every SRAM input
meets hold at both corners (0.075 ns or more).

The full sign-off run's checks, as make printed them:

.. table:: Run 16's full sign-off run against run 15's

   ============  =================================  =====================================
   Check         Run 15                             Run 16
   ============  =================================  =====================================
   rtl           fail, 8 registers                  pass (12 of 40,968 points on random
                                                    cycles, the taps squares)
   antenna       open, 20 nets                      pass
   slack         setup -0.437 ns, hold met          setup -3.378 ns (125 endpoints), hold
                                                    -0.313 ns fast (38 endpoints)
   electrical    28 capacitance, 1 slew miss        32 capacitance, 83 slew misses
   clocks        384.5 ps clock slew                631.4 ps clock slew, port skew 0.557 ns
   bench         16 of 16                           16 of 16
   gatesim       24 of 24                           24 of 24
   mutants       47 of 50                           47 of 50, the same three survivors
   equiv, LVS    pass                               pass
   IR drop       0.09% VDD, 0.16% VSS               0.084% VDD, 0.099% VSS
   DRC           pass                               pass
   power         86.8 mW                            90.2 mW
   ============  =================================  =====================================

The rtl and antenna checks fail only on their pending rows, which the
check asks to remove since nothing fails under them; they are removed.
DRC passed (3,764 s), power is 90.2 mW on the workload and the IR drop
0.084% on VDD and 0.099% on VSS. The run ended::

   SIGNOFF FAIL crabeater_mud (not signed off): 23 passed; failed: rtl, antenna; open: slack, clocks, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

runs/signoff.csv comes from this run.

8 Delay cells for hold, trial on run 16's routed database
==========================================================

To test whether the ECO stage's 2,292 hold buffers caused the setup loss,
the stage was run again on run 16's routed database with the kit's delay
cells (dlygate4sd1 to sd3, otherwise barred) free for its hold repair, at 5
threads, followed by finish:

.. table:: ECO stage with buffers and with delay cells for hold, run 16

   ===========================  ==================  ==================
   Figure                       Buffers (make)      Delay cells
   ===========================  ==================  ==================
   Hold cells inserted          2,292 + 7           762 + 7
   Cells touched                3,860               2,607
   Detailed-route violations    2,020 to 0          2,196 to 0
   Antenna diodes, rounds       87 + 1, 2           121 + 1, 2
   Setup WNS, TNS (slow)        -3.378, -95.4 ns    -3.099, -86.4 ns
   Hold WNS slow, fast          -0.283, -0.312 ns   -0.085, -0.191 ns
   Placed instances             126,040             124,544
   ===========================  ==================  ==================

The worst setup path is the same in both (gram_bank_q[1] to
channel_read_data[2], with the same buf_1 stages of 1.6 to 1.7 ns), so the
hold cells are not its cause. On the routed database before the ECO stage
(its x1.12 SPEF) the same path met by 0.012 ns::

   33    0.364    1.118    4.752 ^ u_estimator.gram_bank_q[1]_reg/Q (sg13g2_sdfrbpq_2)
   16    0.283    0.816    5.567 ^ place33305/X (sg13g2_buf_4)
                            0.012   slack (MET)

gram_bank_q[1] drives 33 loads and 364 fF there, over the 300 fF limit.
The ECO stage's repair_design then split its nets with two buf_1 fanout
buffers (fanout39780 and fanout39771), which it sizes from a wire estimate
of the new nets, and on the routed wires each takes 1.6 to 1.8 ns. The
next step is to give the ECO stage's repair_design a larger buffer, or to
size its new buffers on extracted wires before the route. The delay cells
were not taken into the flow.

9 ECO revision of run 16
========================

make went on into ``make signoff-eco`` on run 16's final database, with the
functional ECO stage of section 3. Its report reads::

   cells_added                  545
   cells_removed                315
   cells_moved                  0
   cells_resized                0
   nets_rerouted                1781
   drc_violations               0
   antenna_nets                 0
   corner slow                  setup WNS  -3.378 TNS  -103.831  hold WNS  -0.280 TNS    -1.327 ns

The worst setup path is the base revision's (gram_bank_q[1] into
channel_read_data). The ECO bench (12 of 12) and the ECO database's own
checks pass (0 moved and 0 resized, 68,823 supply shapes equal to the base,
ctrl_peak_suppress_reg on the CTRL bits' leaf). A partial sign-off run
(``--only slack,frozen,equiv``, its own output folder) passed equiv and
frozen, and found setup -3.378 ns at 167 endpoints (base: 125) and the
base's hold misses. The paths through the patch cells, timed by a short
STA session on the ECO database with its x1.12 SPEF, end at::

   u_front.u_sorter.kept_energy[2][8]_reg/D (sg13g2_sdfrbpq_1)    9.89   10.37   -0.48 (VIOLATED)
   u_front.lags[18]_reg/D (sg13g2_sdfrbpq_1)    9.98   10.39   -0.41 (VIOLATED)

so the patch's own worst path is -0.480 ns (run 15: -5.716 ns). make then
wrote the hand-off views of both revisions and read each back::

   READBACK PASS build/flow/handoff/base
   READBACK PASS build/flow/handoff/eco

The read-back's fault case failed as expected.

When this record was last written, the revision's full sign-off run had
reported 27 checks. rtl passes (failing only on its pending row, which is
removed), and so do size, structure, antenna, placement, design, grid,
crossings, equiv, parasitics, corners, frozen, macros, bench (16 of 16),
constrained, sdc, exceptions, gatesim (24 of 24), power, routing, coverage,
mutants, IR drop and LVS. Electrical, slack and clocks are open with the
base revision's misses, and electrical adds one of the revision's own: the
CTRL bits' clock leaf buffer drives 9 pins against a fanout limit of 8,
since the new flop joins that leaf as review finding R4 asks. Its DRC check
and its verdict had not been reported, and are not recorded.

10 Small buffers barred in the ECO stage's repair_design
=========================================================

With the diagnosis of section 8, the ECO stage was run once more on run
16's routed database (5 threads, buffers for hold as in make) with
sg13g2_buf_1 and sg13g2_buf_2 barred for its repair_design only, followed
by finish::

   Instances: 126080 placed without fill, 189653 fill cells
   Corner slow  setup WNS  -0.812 TNS    -9.208  hold WNS  -0.297 TNS    -1.486 ns
   Corner fast  setup WNS   2.158 TNS     0.000  hold WNS  -0.300 TNS    -6.195 ns

The two fanout buffers on gram_bank_q[1] are now buf_4, and those paths
stand at -0.529 ns. The worst path is now smp_ant0_i[7] into
u_sample_port.write_data0[7] (-0.812 ns) through eleven buf_1 hold buffers
placed by the global-route stage's early-change repair of the sample
inputs and by the ECO stage. Hold is unchanged: count_packets_out[1]/SCD,
behind a port-register clock buffer on a high clock net, misses by 0.300 ns
at the fast corner. The change went into flow/eco.tcl (commit after
40dcd0f). It has not been through make signoff; the sample-input hold
margin and the port-register clock buffers are the next items.
