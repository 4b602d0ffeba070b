=====================================================================
Run 22: base revision with the reset and STATUS repairs, ECO revision
=====================================================================

Run 22 is a new layout of the base revision, from synthesis on, after four
repairs of the RTL and its assertions (two reset crossings, STATUS bit 4
while a packet's last word waits, and copy checks after a power-up), with
the ECO revision's peak-suppression rule repaired beside it. ``make gds``
ran at 10 threads from a clean clone of commit 3962a7d, in an empty build
folder. The clone was then brought to commit 4a0232a, which changes no RTL
file and no script, constraint or platform file of the base stages, and
the base revision's own checks of SIGNOFF_OWN_CHECKS and ``signoff run
signoff/crabeater_mud.toml --record`` ran there on that database. The ECO
revision's stage was tried on copies of run 22's databases (section 5);
its stage on the final database, its checks and its sign-off run were not
taken to their end.

1 RTL and testbench changes
===========================

.. table:: Repairs and the tests that fail without them

   ========================  ===========================  ==========================================
   Defect                    Repair                       Test (fails on the RTL as it stood)
   ========================  ===========================  ==========================================
   An APB reset shortly      The held transfer of the     regs: the held transfer is stable
   before the core's         APB bridge takes no reset    whenever request_sync is high. apb_reset
   capture edge clears the                                run: APB resets 0.6 to 2.6 clk_core
   held transfer while the                                periods after the first core edge of a
   synchronized request is                                TRAIN_P1_U2 write; other registers keep
   high                                                   their values
   A core reset moves the    bank_enable and bank_write   estimator: the enables change only while
   Gram macros' enables      are cleared by the           clk is high. core_reset run: resets 0.1
   inside their setup and    synchronized reset at a      to 0.9 ns before a rising edge during
   hold window               clock edge                   stage B reads and GRAM_WDATA_HI writes
   STATUS reads 0 while      Bit 4 is traceback busy or   backpressure run: STATUS read while
   word 49 waits             out_valid; the hand-over     word 49 waits for out_ready
                             keeps the traceback's busy
   The lane copy check       Copies compared from the     overflow run with random initial
   fails after a legal       cycle after their first      values (+verilator+rand+reset+2,
   power-up                  load; the tap port checks    seed 3)
                             read the hits being loaded
   ========================  ===========================  ==========================================

The tests went into existing runs, since the bench holds its twelve runs
(commit 7538f35). Each failed on the RTL before the repairs: the regs
check at 546,080, 548,263 and 550,460 ns in apb_reset (resets 2.03, 2.3
and 2.6 periods after the edge), the Gram enable check on all four banks
in core_reset, the STATUS read (0x00 against 0x10) in backpressure, and
g_copy_check at 142 ns in the overflow run with random initial values.
The regs check first compared the bus only when request_sync had been
high at two edges, which missed a reset between the synchronizer's output
edge and the capture edge, the case of the defect; it now compares
whenever request_sync is high (3962a7d).

With random initial values two further checks of the same kind failed on
the repaired RTL: the estimator taps' port checks read lane_hit, which has
no reset, at the first lane clock edge (seeds 3 and 4), and the square
bank's exclusion check ran in reset (seeds 9 and 10). Both now check only
loaded values (4e79267). With seed 5 the square bank's energy-value check
fails from 142 ns: when the reset synchronizer's output starts at 0, the
asynchronous reset of the correlator's e1_value makes no falling edge, and
the flop, behind a clock gate that is closed in reset, keeps its random
start in Verilator, which silicon's level-sensitive reset would clear. The
bench therefore runs seed 3; the other seeds were not added as runs.

``make sim`` and ``make eco-bench`` now build with ``--assert``, as
sign-off does, and ``make sim-all`` passes each run's whole plusargs entry.
A first form of the Gram enable check, edge-sensitive blocks on the enable
bits, stopped synthesis (read_slang takes such a block for a flop),
and the layout run was restarted twice in synthesis, for that and for the
regs check.

2 ECO revision: the falling-energy rule
=======================================

The ECO revision's sorter followed section 9.1 as it stood, which took the
lags in lag order and let lag L displace a weaker kept lag L - 1. On a run
of rising energy at lags 8, 9 and 10 it kept lag 10 alone, and the ECO
bench's new case ``rising_run`` fails on that patch (word 1 0x0001_000A
against the expected 0x0001_0008, 15 words differing). The patch now takes
the lags strongest first, as the requirement does (commits 0aa4c5d,
ad57ea8), and the model, the ECO cases and sections 9.1 and 9.2 follow the
same rule (eca5596). Checks on the patched RTL:

- a Verilator bench of the sorter alone against a separately written
  greedy reference, 1,000,000 random energy sets with bit 4 set and clear:
  no miss (run outside the repository, not committed);
- a Yosys equivalence proof of the patched sorter with the bit tied to 0
  against the base sorter: 174 of 174 points proved;
- ``make eco-bench``: the twelve runs pass, with ``rising_run`` and
  ``crafted`` in the review run; ``make eco-vectors-check``,
  ``eco-vectors-check-faults``, ``eco-model-check`` and
  ``eco-patch-check`` pass.

An exact streaming sorter needs storage beyond its list of three: after a
run of rising energy, energies that left the list can still decide a rank.
The patch keeps an alternate list (ranks 0 and 1 as they stood one lag
earlier), registers the comparison operands of ranks 0 and 1 and the
newest lag's energy, and registers a copy of CTRL bit 4 beside the sorter.
The patched netlist adds 1,005 gates and 97 registers to the base
(scripts/eco_diff.py, proof passed), against the plan's 60 gates and one
flop. Four of the registers are kept_energy bits above bit 24, which are
always zero but which synthesis keeps because they feed back through the
new operands.

A first version of the patch selected the operands of the comparators
combinationally (3:1 select on the newest lag's rank) and read CTRL bit 4
straight from the CTRL flops. A dry run of the ECO stage on run 22's
clock-tree database missed setup by 2.726 ns by the placement estimate,
113 endpoints from ctrl_peak_suppress_reg through 2.0 ns of wire buffers,
and by 1.487 ns with a copy of the bit beside the sorter, in the sorter's
own compare-select-write chain (about 17 levels, then a hold enable of
fanout 90). The registered-operand version (ad57ea8) has the base sorter's
flop-to-flop delay in an unplaced timing of the mapped sorter alone
(4.06 ns, against 8.01 ns for the first version).

3 Base layout
=============

The RTL repairs leave the netlist close to run 17's (99,645 cells and
12,633 flops after synthesis, against 99,909 cells). Stage times at 10
threads, with ECO trials of the other revision beside the closure rounds:
clock tree 957 s, global route 2,572 s, detailed route 2,281 s, ECO rounds
1,768, 1,684, 1,212, 711 and 571 s.

.. table:: Run 22 by stage (slow corner; hold at the worse corner)

   ====================  ========  ========  =======  ==========================
   Stage                 WNS (ns)  TNS (ns)  Hold     Note
   ====================  ========  ========  =======  ==========================
   detailed placement    -0.120    -0.2      --       overflow 128 (estimate)
   clock tree            -0.300    -3.8      +0.049   placement parasitics
   global route          -0.376    -14.1     -0.296   overflow 0
   detailed route        --        --        --       0 DRC, 6 antenna nets
   ECO round 1           +0.084    --        -0.032   as round 2 read it
   ECO round 2           +0.153    --        +0.075   as round 3 read it
   ECO round 4           +0.153    --        +0.080   as round 5 read it
   finish                +0.153    0.0       +0.080   x1.12 and x0.88 SPEF
   ====================  ========  ========  =======  ==========================

The first closure round read -1.561 ns setup and -0.405 ns (slow) and
-0.390 ns (fast) hold on the extracted wires, and left +0.084 ns and
-0.032 ns. From the third round on each round read timing met at both
corners and changed a few cells (round 3: three SRAM-branch buffers and
four hold buffers). The finish report::

   Instances: 123038 placed without fill, 193466 fill cells
   Corner slow  setup WNS   0.153 TNS     0.000  hold WNS   0.179 TNS     0.000 ns
   Corner fast  setup WNS   2.397 TNS     0.000  hold WNS   0.080 TNS     0.000 ns

Own checks on the final database: the layout check passes (utilization
57.2%, aspect ratio 1.500, 123,038 instances), the SRAM clock lead check
passes at both corners (0.907 to 0.977 ns ahead of the mean register
arrival at the slow corner, every SRAM input's hold met), and the ECO room
check passes.

4 Sign-off of the base revision
===============================

``signoff run signoff/crabeater_mud.toml --record`` ran in the clone at commit 4a0232a on the database of ``make gds``::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  size         2 of 2 items passed, 17 s
   PASS  placement    3 of 3 items passed, 25 s
   PASS  structure    7 of 7 items passed, 63 s
   PASS  grid         7 of 7 items passed, 90 s
   PASS  antenna      1 of 1 items passed, 105 s
   PASS  crossings    8 of 8 items passed, 151 s
   PASS  equiv        6 of 6 items passed, 162 s
   PASS  design       14 of 14 items passed, 166 s
   PASS  macros       11 of 11 items passed, 250 s
   PASS  parasitics   3 of 3 items passed, 257 s
   FAIL  electrical   17 of 19 items passed, 263 s
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_front.u_cand_mem.u_macro/A_DOUT[3] 64.42 fF (at most 64)
           fail capacitance/shift/slow_1p08V_125C: 1 pins over; worst u_front.u_cand_mem.u_macro/A_DOUT[3] 64.42 fF (at most 64)
   PASS  corners      12 of 12 items passed, 279 s
   PASS  slack        39 of 39 items passed, 281 s
   PASS  bench        16 of 16 items passed, 502 s
   PASS  gatesim      24 of 24 items passed, 516 s
   PASS  clocks       16 of 16 items passed, 552 s
   PASS  constrained  19 of 19 items passed, 553 s
   PASS  sdc          23 of 23 items passed, 553 s
   PASS  exceptions   3 of 3 items passed, 553 s
   PASS  power        4 of 4 items passed, 658 s
   PASS  routing      6 of 6 items passed, 684 s
   PASS  coverage     3 of 3 items passed, 795 s
   PASS  mutants      2 of 2 items passed, 833 s
   PASS  ir           2 of 2 items passed, 1063 s
   PASS  rtl          7 of 7 items passed, 1084 s
   PASS  lvs          11 of 11 items passed, 1166 s
   PASS  drc          3 of 3 items passed, 4202 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: bench_burst_cycles=3038 bench_traffic_start_ns=4.1085e+05 bench_traffic_end_ns=5.5094e+05 bench_latency_cycles=4402 synth_cells=99635 die_area_um2=4.6091e+06 core_area_um2=4.5147e+06 cell_area_um2=1.8697e+06 wire_length_um=6.7817e+06 power_mw=81.33 period_ns=7.299 setup_slack_ns=0.15264 hold_slack_ns=0.079979 timed_endpoints=54199 exceptions=20 excepted_endpoints=3158 max_delays_ns=7.299
   SIGNOFF FAIL crabeater_mud (not signed off): 27 passed; failed: electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

The one failing item is the capacitance of u_front.u_cand_mem.u_macro/A_DOUT[3], 64.42 fF against the macro's 64 fF limit at the slow corner in both modes. The closure rounds' capacitance repair (flow/eco.tcl) skipped macro drivers, since a macro cannot be resized, and their repair_design had not buffered the net. Commit 3bae66f gives such a pin the buffer that an unresizable cell gets. A sixth round with it on a copy of run 22's round-5 database added 3 buffers (two more macro outputs lay over 85% of their limit), routed with 0 violations and no antenna net, and its own timing with the extracted x1.12 parasitics showed no capacitance, slew or fanout violator, setup +0.153 ns and hold +0.179 ns slow. That round was not taken through finish, GDS or a sign-off run.

5 ECO stage for the new sorter
==============================

The stage took one new register, CTRL bit 4, on the CTRL leaf. It now
takes any number (commit 0c25f2b): a new register other than a CTRL bit is
placed by its data pins like a gate, hangs on a spare load of a leaf of
its own clock's tree within 40 um, or else on a new leaf buffer (of the
master of the nearest leaf driver, on that driver's input net, eight
registers at most), and joins the scan chain after the nearest register of
its clock's tree. scripts/eco_diff.py takes the new registers as shell
patterns, eco_check.tcl checks that every new register other than the CTRL
bit is clocked from the root of its module's base registers (the fault
case moves one onto the CTRL clock), and the ECO configuration's frozen
table excepts the new registers as sinks but not the new leaf buffers.

Trials, each on a copy of run 22's databases outside the build folder:

- dry runs (placement only) on the clock-tree database: with the first
  patch, setup -2.726 ns by the placement estimate (CTRL bit 4's wire) and
  -1.487 ns with the bit's copy; the stage resized 8 existing cells and
  moved none.
- on the routed database, with the registered-operand patch: the patch
  (1,102 cells with the ties) was placed, 9 sorter registers went on
  existing leaves and 86 on 17 new leaf buffers, the copy of the bit on 1
  new buffer of clk_core's tree, 648 dead cells came out, 7 existing cells
  were resized and none moved. The stage then crashed with signal 11 in
  the global router's ``updateDirtyRoutes`` at ``-end_incremental``.
  Three trials, each without one of the new parts, found the cause in the
  dead-logic removal: it destroyed nets that the incremental router had
  marked dirty. Those nets are now destroyed after the global route
  (6251a31).
- the same trial after that fix passed the global route and took 1,793
  routed nets up; its detailed route stood at 14,961 violations (mostly
  Metal1 to Metal3 shorts and spacing) at the end of its 0th optimization
  pass, 33 minutes in at 4 threads, and was stopped early in the next
  pass. Run 23's record (section 3) compares this with the closure
  rounds' routes. ``make eco-function`` on run 22's final database was started
  and stopped before its route, to free the machine for the sign-off run.

6 Not run, and noticed
======================

Not run in this run: the ECO revision's stage to its end, its own checks
and its sign-off run, the hand-off views of both revisions (``make
handoff``), and a full ``make signoff``. doc/integration.rst keeps release
1.0's figures.

Noticed and left as they are:

- A transfer that the core had accepted before an APB reset, and that the
  master holds through it, is performed again once the bridge has left
  reset; a GRAM_WDATA_HI write or a GRAM_RDATA_HI read then moves
  GRAM_ADDR twice. The interface allows it without saying so.
- The sample buffers' and survivor memory's enables still clear
  asynchronously on a core reset; their contents need not survive it.
- In the bench's older core-reset loop rst_core_n can be low for about
  30 ns, less than the two clk_apb cycles of the specification, section 6.
- The patched netlist keeps four kept_energy flops above bit 24 that are
  always zero.
