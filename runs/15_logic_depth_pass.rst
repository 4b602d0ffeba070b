===========================================
Run 15: logic-depth stages and make signoff
===========================================

Run 15 is the first run of ``make signoff`` from a clean clone. The clone
was taken at commit c34a07f, whose RTL (merge b58b4c1) splits the residual
add, the square bank and the estimator multiplier's final add over register
stages. The flow ran at 12 threads. Before the ECO stage started, the clone
was advanced to commit 43c2fca, which changes only the ECO stage's script
(flow/eco.tcl), the ECO patch (eco/rtl.patch) and documents, so the inputs
of every earlier stage are those of c34a07f.

1 ECO-stage trial on run 14's routed database
==============================================

Three changes to the ECO stage were tried first on run 14's routed database
at 3 threads, with the stage's own finish (run 15a):

- Port-register clock groups split by span (60 um) as well as by count.
  Run 14 had hung u_estimator.bank_read_data[255], a scan-out register,
  on one buffer with seven port registers 800 um away (884 ps of clock slew).
- A shift-mode hold repair of the scan-input paths, with scan_en and
  scan_mode at 1 and the false path from scan_in taken off for that repair.
- Routed nets over 85% of the slew or capacitance limit split by buffer
  chains, and the hold margin raised from 0.05 to 0.10 ns.

The stage's lines were::

   Port registers: 285 clock pins, worst 0.879 ns from the mean; 29 late, 0 early
   Routed nets over 85% of a slew or capacitance limit: 239, 239 split, 555 buffers added
   [INFO RSZ-0032] Inserted 1417 hold buffers.
   Repair touched 3630 cells; 5165 routed nets taken up
   ECO: 0 DRC violations, 3 nets over the antenna ratio

.. table:: Run 15a against run 14, finish with x1.12 SPEF

   ======================  ==================  ==================
   Figure                  Run 14              Run 15a
   ======================  ==================  ==================
   Setup WNS, TNS (slow)   -0.640, -8.0 ns     -0.916, -31.6 ns
   Hold WNS (fast)         -0.045 ns           -0.644 ns
   Instances               123,204             124,998
   ======================  ==================  ==================

The split chains put two buffers (1.0 ns) on the broadcast net of
u_estimator.g_lane[0].u_lane.multiply_high, which then led the setup
misses. The worst hold path ends at out_data[6]_reg/SCD, whose clock
arrives at 2.148 ns at the fast corner against a mean of about 1.27 ns: the
port buffer that took it sits at its group's centre, far from the ancestor
clock net, and the stage repairs hold before that wire exists. The net
split and the larger hold margin were therefore left out of run 15; the
span grouping and the shift-mode repair went in. The scan-input repair
ended at +0.10 ns on every scan-input endpoint (u_core_reset_sync's first
stage from -0.18 ns). The clock slew at bank_read_data[255] after the
trial was not measured.

2 Synthesis and the ripple adders
==================================

The taps to trellis feedback paths of run 15 end in a ripple of twelve
alternating nand2 and o21ai cells. The wire-load model is not the cause
that run 14's record suspected: synthesis with a copy of the slow Liberty
whose default wire load is the zero model gave the same mapping (86,696
gates, area 775,796.5 in both), and ABC then reported 12.9 ns of delay in
place of 1.9 us. That delay is most likely set by the unbuffered
high-fanout nets in ABC's view. Against a critical path of 12.9 ns, the
mapper's area recovery has no reason to keep a 3 ns adder fast. A delay
script that buffers before it maps was not tried in this run.

3 Stages
========

Placement, clock tree and global route ran once. Global route took 34
minutes and detailed route 32, with 0 overflow and 0 violations. The ECO
stage stopped three times, and each stop was mended in its script before
make went on from the routed database:

- ``global_route -end_incremental`` stopped with GRT-0232 (congestion too
  high) after the repair touched 1,353 cells. In the first attempt the
  shift-mode repair also saw every scan link and added 1,291 buffers; it now
  sees only the paths from ports. The incremental route now allows
  congestion and leaves it to the detailed route, which ended at 0
  violations.
- The antenna round's detailed route then refused the guides that
  repair_antennas leaves marked congested (DRT-0352), twice. The ECO stage
  now has no antenna round, and its antenna nets go to sign-off.

After the third change the ECO stage ran through in 10 minutes. It took
the routed setup from -1.610 ns (x1.12 SPEF, led by access_read_data and the
out_data port paths) by sizing, added 666 hold buffers, 7 port-register
clock buffers (bank_read_data[255] on a buffer of its own) and one clock
leaf buffer, and routed with 0 violations and 20 antenna nets.

.. table:: Run 15 against run 14, slow corner

   ==========================  ==================  ==================
   Stage                       Run 14              Run 15
   ==========================  ==================  ==================
   Synthesized cells, flops    98,229, 11,503      98,988, 12,239
   Placement WNS, TNS          -0.646, -9.6 ns     -0.436, -2.0 ns
   Clock tree WNS, TNS         -0.693, -20.2 ns    -0.569, -27.5 ns
   Global route WNS, TNS       -0.571, -70.2 ns    -0.973, -87.3 ns
   Global-route overflow       0                   0
   Detailed route              0 violations        0 violations
   Routed, before the ECO      -0.805 ns           -1.610 ns
   Finish, x1.12 SPEF          -0.640, -8.0 ns     -0.437, -8.4 ns
   Finish hold, fast           -0.045 ns           +0.049 ns
   Placed instances            123,204             124,357
   ==========================  ==================  ==================

4 Sign-off and own checks
=========================

The setup classes of run 15's full sign-off run (``make setup-classes``)
are given in the table below, with run 14's.

.. table:: Setup classes, func mode, slow corner

   ====================================================  ==================  ==================
   Class (start bank to end bank)                        Run 14              Run 15
   ====================================================  ==================  ==================
   residual c5_sum or c5_carry to residual_square_value  18, -0.640 ns       none
   estimator multiply_high to sum_q and carry_q          1, -0.042 ns        none
   estimator carry_q to product                          1, -0.094 ns        none
   branch metric_stage3 to candidate                     1, -0.195 ns        none
   taps to trellis feedback                              none                43, -0.437 ns
   smp_ant0_i to sample_port write_data0                 none                1, -0.153 ns
   out_ready to count_packets_out                        none                2, -0.050 ns
   branch history_stage2 to error_scaled                 none                1, -0.021 ns
   all classes                                           22, -0.640 ns       47, -0.437 ns
   ====================================================  ==================  ==================

The residual, squarer and multiplier classes are gone with their register
stages. The taps class is a 12-stage ripple add from u_back.taps into the
trellis feedback registers. The taps registers sit behind the taps clock
gate, whose branch the tree builder lengthened with ten delay buffers, so
their clock arrives about 0.7 ns after the feedback registers' clock (3.60
against 2.91 ns after the clock tree). The sample
write registers' class follows from the ECO stage's port-clock buffers,
which hung them on an earlier clock net.

Hold is met in both modes at every corner, and port skew is met. The clock
slew of bank_read_data[255] is gone; 5 registers on the leaf of
bank_read_data[112] remain at 384.5 ps against 150.

The own checks ran by make in the same clone: layout checks pass (57.6%
utilization, aspect 1.500, pin sides, macro orientation, routing layers,
124,357 placed instances, 1.01 times the planned 123,000), the scan flush
passes on all eight chains, the four-state run passes and the ECO room
passes. The SRAM clock lead fails on one macro at the slow corner
(u_front.u_cand_mem, 0.873 ns against 0.90 to 1.00 ns; run 14: three
macros), with hold met at every SRAM input.

The full sign-off run fails its rtl check. Eight of 12,696 registers'
next states differ from the RTL: high_q[11] of the multiplier in each
estimator lane. The RTL register g_stage[5].g_registered.column_q[23][0],
in the stage that commit f663187 added ahead of the last Dadda stage, has no
partner in the synthesized netlist, so the top product bit's register is
compared against a free input. The bench (16 of 16) and the gate-level runs
(24 of 24) pass on the same netlist. The rtl check had not been run on the
new stages before their merge; the CI lanes run only lock, design, bench,
coverage and mutants.

The full sign-off run ended::

   SIGNOFF FAIL crabeater_mud (not signed off): 23 passed; failed: rtl; open: antenna, slack, clocks, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

It took 3,863 s, DRC the longest. Among the 23 that pass are DRC, LVS,
goals, bench (16 of 16), gatesim (24 of 24), mutants (47 of 50, the same
three survivors), power (86.8 mW) and IR drop (0.09% on VDD, 0.16% on
VSS). The lock check is not applicable in a clone outside the workspace
that holds the lock. runs/signoff.csv comes from this run.

5 ECO revision
==============

make went on into ``make signoff-eco``. The ECO stage built the revision
from run 15's final database; its report reads::

   cells_added                  466
   cells_removed                306
   cells_moved                  0
   cells_resized                0
   nets_rerouted                1756
   drc_violations               0
   antenna_nets                 0
   corner slow                  setup WNS  -5.716 TNS  -367.267  hold WNS   0.106 TNS     0.000 ns

The patch found by netlist comparison is 416 gates and one register, with
71 register inputs rewired and no register renamed (run 14: 602 gates, 66
registers renamed). The setup loss is larger than run 14's: the worst path
runs from u_front.energy_user through the patch cells into u_front.lags,
and another from ctrl_peak_suppress_reg, whose place is beside the other
CTRL flops on the north side, into the sorter by the sample column. The
patch gates drive those wires with 1 to 1.8 ns of delay each, and the stage
sizes no new cell.

A partial sign-off run (``--only frozen,equiv,routing,antenna,slack,clocks,electrical,size``,
with its own output folder, beside make's ECO checks) passed size and equiv,
found no antenna net, found setup -5.716 ns at 312 endpoints (hold met),
the base revision's clock slew and electrical misses plus 6 slew misses at
patch cell inputs, and failed frozen only because its exception list still
named the sorter registers that the earlier patch renamed. The list now
names only the CTRL bit 4 flop.

A second partial run (``--only frozen``) with the corrected list passed
frozen (6 of 6). make's ECO checks passed: the ECO bench 12 of 12 with its
fault case failing as expected, and the ECO database's own checks (0 moved
and 0 resized cells, 68,823 supply shapes on Metal1 to Metal5 equal to the
base, ctrl_peak_suppress_reg on the CTRL bits' leaf).

make then wrote the hand-off views of both revisions and read each back
(``READBACK PASS`` for build/flow/handoff/base and build/flow/handoff/eco),
and the read-back's fault case failed as expected. The ECO revision's full
sign-off run started after them.

When this record was last written, the ECO revision's full sign-off run had
reported 23 checks: size, placement, structure, antenna, crossings, equiv,
design, grid, parasitics, corners, frozen, macros, constrained, exceptions,
sdc, bench (16 of 16), gatesim (24 of 24), routing, power, coverage,
mutants, IR drop and LVS pass; electrical, slack and clocks are open with
the figures of the partial runs. Its rtl check then failed on the same
eight multiplier registers as the base revision's (8 of 12,697). Its DRC
check and its verdict had not been reported, and are not recorded.
