=====================================================
Run 21: closure ECO in five rounds, base revision
=====================================================

Run 21 ran ``make signoff`` at 10 threads from a clean clone of commit
cdb3d7e. Its build folder started with run 17's stage outputs from
synthesis to detailed route, copied with their dates and with global
placement's scan-chain report; their content stamps hash the same scripts,
platform file and constraints in both commits, so make began at the ECO
stage's extraction, and the figures of synthesis to detailed route are
run 17's. This record covers the base revision's half of the target
(``make gds``, the own checks of SIGNOFF_OWN_CHECKS and ``signoff run
signoff/crabeater_mud.toml --record``). The ECO revision's half of the
target was not run under make: its sign-off run alone takes about 85
minutes, more than was left of the working session before its results
had to be recorded. Instead, the ECO
revision's stage of c4c5c9a was built by ``make eco-function`` at 4
threads in the same folder, followed by ``make eco-checks``, ``make
eco-rtl-checks`` and a sign-off run of every check but drc (section 6).
The hand-off views were not written in this run.

Run 20, the full target from a clean clone of 5c2ebfe, was stopped in its
base sign-off run after its fourth ECO round had written a database with
two clock nets unrouted (section 2).

1 Changes since run 19
======================

- **SRAM trim cells (cce5142).** A cell comes out while an SRAM clock
  pin's lead falls short of the range (0.90 to 1.00 ns) and the cell lands
  it nearer the range; the stage's own buffers count at the measured 0.09
  ns. Run 19 left u_smp_buf1 at 0.891 ns.
- **Port registers on failing port paths (cce5142, cdb3d7e).** A capture
  register of a failing input port's path that is early, or a launch
  register of a failing output port's path that is late, gets a 0.15 ns
  aim on that side in place of 0.42. Since cdb3d7e, such a capture
  register gets clock buffers to about 0.15 ns after the mean whenever it
  stands more than 0.06 ns before that, since the port's input delay
  counts from a clock arrival above the mean (3.020 ns against 2.877 ns in
  run 19).
- **Hold cells off failing paths (cdb3d7e).** A hold cell on a path short
  of 0.10 ns comes out where the worst fast-corner hold slack through it,
  less its own fast delay, keeps 0.12 ns, and its driver is of drive
  strength 4 or more. The timer is asked again after each removal.
- **A round ends early only if it changed nothing (cdb3d7e),** no leaf was
  tried and put back, no port register moved to a sibling leaf, and no
  signal net lacks a wire (section 2).
- **Five rounds (cdb3d7e).**
- **The ECO revision's stage frees existing cells on the patch's paths
  (fa21c33).** Up to 200 combinational cells on paths through new cells
  whose estimated slack lies under 0.60 ns may be resized.

2 Run 20
========

Run 20 ran ``make signoff`` at 10 threads from a clean clone of 5c2ebfe
(four ECO rounds, the rules of cce5142 and fa21c33), its build folder
prepared as above. Rounds 1 to 3 took 1,613, 1,032 and 1,053 s and read,
before their repairs::

   round 1   setup -1.433 ns   hold -0.692 slow, -0.479 fast
   round 2   setup -0.645 ns   hold -0.148 slow, -0.280 fast
   round 3   setup -0.366 ns   hold +0.162 slow, -0.092 fast
   round 4   setup +0.005 ns   hold +0.204 slow, +0.017 fast

Round 4 tried one leaf clock buffer as buf_8, put the buf_16 back for
clock slew, found timing met at both corners by its own count and took
the stage's early end, which writes the database after the incremental
global route without a detailed route (72 s). Its database had two signal
nets without a wire, clknet_1_1_1_clk_core and clknet_leaf_8_clk_core,
the input and output nets of that leaf buffer; round 3's database had
none. The finish report read setup -0.372 ns (TNS 1.738 ns) and hold
-0.228 ns slow and -0.185 ns fast (TNS 22.4 and 15.2 ns), and the SRAM
clock lead check failed on input hold at the four Gram banks (-0.228 ns
slow, -0.121 ns fast). The layout check passed (57.8%), as did the ECO
room, the scan flush and the four-state run. The run was stopped in its
base sign-off run; no sign-off figure of it is recorded.

The early end counted leaf buffers sized to buf_8 as changes but not those
put back, nor port registers moved to a sibling leaf. cdb3d7e counts both
and the signal nets without a wire as well.

3 Trials before the run
=======================

Each trial ran flow/eco.tcl and flow/finish.tcl by hand at 4 threads as a
fifth round on the fourth-round trial database of run 19 (round4r19 in
run 19's record, section 6: setup -0.144 ns at sign-off), and was judged
by ``signoff run ... --only slack,electrical,clocks`` on its final
database (a configuration in a scratch folder that names the trial's
files, with the locked limits and the project's constraints).

The worst path there ran from out_ready to count_packets_out[15]: the
port's input delay counts from a clock arrival of 3.020 ns, the capture
clock arrived at 2.675 ns, and three hold cells stood on the port's trunk
into the incrementer (hold39425, buf_1; hold39426, buf_2; hold39427,
buf_16), 0.405 ns of the path at the slow corner. An STA session on the
same files gave the worst hold slack through them at the fast corner as
0.235 ns (count_packets_out[7]) against 0.06 ns or less of delay each.
The two trials::

   trial                                                     setup                hold fast    electrical  clocks
   hold cells hold39426 and hold39427 out                    -0.093 ns, 2         +0.080 ns    pass        pass
   hold39427 and hold39425 out (driver rule), capture
   clocks of count_packets_out[14] and [15] 2 buffers later  +0.015 ns            +0.080 ns    pass        pass

In the first, the nand3_1 that drove hold39426 took over its long net
(0.228 ns where the buffer chain had taken 0.126 ns), and the path gained
0.05 ns of the 0.31 ns expected; hence the rule that a hold cell behind a
driver of drive strength 1 or 2 stays. The second is the rule of
cdb3d7e, under which every sign-off timing item of that database passed.

4 ECO stage
===========

Times at 10 threads, with a trial of the ECO revision's stage at 4
threads beside rounds 1 to 3: 1,799, 1,800, 1,278, 801 and 844 s for the five rounds, 31 to 62 s for each extraction; the finish took 100 s.

Each round read, before its repairs::

   round 1   setup -1.433 ns   hold -0.692 slow, -0.479 fast
   round 2   setup -0.175 ns   hold -0.263 slow, -0.386 fast
   round 3   setup -0.134 ns   hold +0.205 slow, -0.143 fast
   round 4   setup +0.018 ns   hold +0.205 slow, -0.005 fast
   round 5   setup +0.013 ns   hold +0.205 slow, +0.080 fast

Round 1 took 4 trim cells out of the SRAM branch and added 10 buffers,
hung 24 port registers on 9 new clock buffers, sized 1,976 of 1,977 leaf
buffers to buf_8, split 7 far leaves, added 34 BIST tie cells, took 10 of
29 hold cells off failing paths, added 72 long-wire buffers on 79 paths,
resized 75 drivers and added 6 buffers for capacitance and 6 for slew,
resized 55 cells for setup (its own estimate +0.105 ns after) and inserted
1,158 hold cells, 314 of which moved beside their loads: 3,440 cells
touched, 8,812 nets rerouted (run 20: 3,538 and 8,951). Round 2 took 1
trim cell out, moved 6 port registers to a sibling leaf and hung 11 on 3
new buffers, took 2 of 9 hold cells out, added 4 long-wire buffers,
resized 12 cells for setup and inserted 227 hold cells (757 cells
touched). Round 3 took 1 trim cell out and gave count_packets_out[14] and
[15], 0.316 ns before the port registers' mean by its reading, 4 clock
buffers each; it added 2 long-wire buffers and 32 hold cells (149 cells
touched). Round 4 inserted 4 hold cells and resized none for setup (19
cells touched), and round 5 found nothing to change and rerouted only the
1,455 nets on macro pins and ports. Every round routed with 0 DRC and
left no net over the antenna ratio.

The finish report (x1.12 and x0.88 SPEF)::

   Corner slow  setup WNS   0.019 TNS     0.000  hold WNS   0.205 TNS     0.000 ns
   Corner fast  setup WNS   2.262 TNS     0.000  hold WNS   0.080 TNS     0.000 ns
   Design area 2608375 um^2 58% utilization.

5 Sign-off of the base revision
===============================

Own checks, run one by one as the target runs them: ECO room PASS; layout
PASS (utilization 57.8% of the core: 1,895,030 um2 of cells and 713,345
um2 of macros in 4,514,661 um2; aspect ratio 1.500, pin sides, macro
orientation, routing layers, and 125,251 placed instances, 1.02 times the
planned 123,000); scan flush PASS (8 chains); four-state run PASS; SRAM
clock lead PASS at both corners: at the slow corner the ten macros are
clocked 0.920 to 0.988 ns ahead of the mean register arrival (2.878 ns;
u_smp_buf1 0.988 ns), at the fast corner 0.391 to 0.459 ns, and hold is met at
every SRAM input at both corners (at least 0.125 ns fast).

The sign-off run under make met every timing item (setup, hold,
electrical, clocks) and failed the slack item on one line only::

   FAIL  slack        39 of 40 items passed, 306 s
           fail pending/*: nothing fails under the pending row crabeater_mud:slack: remove the row

Sign-off rejects a pending row under which nothing fails. That run was
stopped there, the base revision's slack row and the SRAM clock lead row
were taken out of signoff/pending (5eb6081), and ``signoff run
signoff/crabeater_mud.toml --record`` ran again in the same folder on the
same database and files, at 5eb6081. Between cdb3d7e and 5eb6081 only
signoff/pending and flow/eco_function.tcl (the ECO revision's stage,
c4c5c9a) differ; no input of the base revision's build changed. That
second run, whose lines follow, is the base revision's sign-off::

   PASS  slack        39 of 39 items passed, 249 s
   PASS  electrical   19 of 19 items passed, 248 s
   PASS  clocks       16 of 16 items passed, 467 s
   PASS  drc          3 of 3 items passed, 3760 s
   PASS  lvs          11 of 11 items passed, 1069 s
   figures: ... power_mw=81.885 period_ns=7.299 setup_slack_ns=0.018878 hold_slack_ns=0.080036 ...
   SIGNOFF PASS crabeater_mud: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The 28 that pass are size, placement, structure, grid, antenna, equiv,
design, crossings, macros, parasitics, electrical, slack, corners, bench
(16 of 16), gatesim (24 of 24), constrained, clocks, sdc, exceptions,
power (81.9 mW on the workload at the typical corner), routing, coverage,
mutants (27 of 30 caught and 20 of 20 control mutants, the same three
survivors as since run 11), IR drop (0.064% on VDD and 0.088% on VSS
against 3%), rtl (14 of 40,968 compare points on 20,000 random cycles),
LVS (the SRAM arrays as black boxes), DRC (3,760 s) and goals. The lock
check is not applicable in a clone outside the workspace that holds the
lock; frozen has nothing to judge in the base configuration. The ECO
revision's stage and its checks ran beside this run at 4 threads
(section 6); DRC took 3,760 s here against 3,009 s in run 19.

Against run 19: setup -0.415 ns at 5 endpoints to met (+0.019 ns); hold
+0.006 ns to +0.080 ns fast; the SRAM clock lead from a 9 ps miss to a
pass; utilization 57.8% in both; power 81.9 mW in both.


6 The ECO revision's stage
==========================

**A trial on another base.** Run 18's ECO revision missed setup by
0.849 ns. The ECO revision's stage of fa21c33 was run by hand at 4
threads on the fifth-round trial's base database of section 3 (whose
slack, electrical and clock items passed), with run 18's patched
synthesis and patch script, and judged by ``signoff run
signoff/crabeater_mud_eco.toml -D flow_out=... --only slack,frozen``:
frozen passed, with 8 existing cells resized, and setup missed by 0.437
ns at 15 endpoints. The worst ran from u_regs.address[6] into
access_read_data[19] through the register decode's _168398_ (nor3_1,
1.061 ns, 65 fF) and _168399_ (inv_1, 0.899 ns, 65 fF), whose nets had
gained three new cells (eco_cell_318 to eco_cell_320) and a repair buffer.
No new cell lay on the path, so the stage had not freed either. c4c5c9a
counts a path through a net that a new cell loads as a path of the patch.
The same trial with it freed 200 cells and resized 15: frozen passed, and
setup missed by 0.135 ns at 7 endpoints, all the patch's own paths from
u_front.energy[18] into u_front.u_sorter.kept_energy[2][*].

**On run 21's base.** After the base sign-off run, the run's clone was
moved to 5eb6081 (flow/eco_function.tcl of c4c5c9a; no base input
changed) and ``make eco-function`` ran at 4 threads beside the base
sign-off run (1,315 s for the stage, after 344 s of patched synthesis).
The stage freed 95 existing cells on 500 paths under 0.60 ns by its
placement estimate and resized 17; 543 cells added, 315 removed, 0 moved,
1,807 nets rerouted, 0 DRC, 0 antenna nets. Its own report (x1.12 and
x0.88 SPEF)::

   corner slow   setup WNS  -0.073 TNS    -0.147  hold WNS   0.200 TNS     0.000 ns
   corner fast   setup WNS   2.268 TNS     0.000  hold WNS   0.080 TNS     0.000 ns

``make eco-checks`` (ECO CHECK PASS, the fault case failing as expected)
and ``make eco-rtl-checks`` (the ECO bench and its fault cases) passed.
The layout check, run by hand on the revision's database
(scripts/check_layout.tcl), passed at 57.8% utilization (1,898,009 um2 of
cells) and 125,479 placed instances. A sign-off run of
signoff/crabeater_mud_eco.toml with every check but drc
(``--only ...``, in the same folder)::

   OPEN  slack        setup -0.072843 ns func slow, u_front.energy[4]_reg/Q to u_front.u_sorter.kept_energy[1][9]_reg/D; 4 of 25858 endpoints miss, by 0.1471 ns in all
   FAIL  electrical   pending/*: nothing fails under the pending row crabeater_mud_eco:electrical: remove the row
   FAIL  clocks       pending/*: nothing fails under the pending row crabeater_mud_eco:clocks: remove the row
   PASS  frozen       6 of 6 items passed
   PASS  lvs          11 of 11 items passed, 1131 s
   PASS  rtl          7 of 7 items passed, 1100 s
   figures: ... power_mw=81.913 ... setup_slack_ns=-0.072843 hold_slack_ns=0.080036 ...
   SIGNOFF FAIL crabeater_mud_eco (not signed off): 25 passed; failed: clocks, electrical; open: slack; not run: lock, drc, rebuilt, levels, faults, record

The four misses::

   endpoint                                       start                  slack (ns)
   u_front.u_sorter.kept_energy[1][9]_reg/D       u_front.energy[4]      -0.0728
   u_front.u_sorter.kept_energy[2][8]_reg/D       u_front.energy[18]     -0.0542
   u_front.u_sorter.kept_energy[2][9]_reg/D       u_front.energy[18]     -0.0136
   u_front.u_sorter.kept_energy[1][1]_reg/D       u_front.energy[4]      -0.0065

Hold is met at every corner. The electrical and clock checks pass on the
revision and failed only on run 18's pending rows, which are removed, as
is the revision's utilization row. On the trial base above, the patch's
worst path ran through new cells of drive strength 1 driving 30 to 46 fF
(eco_cell_120, a21oi_1, 0.52 ns; eco_cell_121, nand2_1, 0.55 ns;
eco_cell_232, o21ai_1, 0.41 ns), which the stage had sized from its
placement estimate. DRC, the hand-off views and the rest of the ECO
revision's target were not run on run 21.

7 What limits closure
=====================

- The ECO revision's stage times its repair with placement estimates
  and leaves the new cells at the sizes that the estimate chose; after
  the reroute the patch's own sorter paths miss by about 0.1 ns (section
  6). A repair of the revision's routed database with its extracted
  parasitics, within the 300 moved or resized cells that the ECO may
  spend, is the next step.
- The closure ECO itself now ends with margins of 0.019 ns (setup) and
  0.080 ns (hold, fast) at sign-off; each round reroutes the 1,455 nets
  on macro pins and ports, which moves slacks by a few tens of
  picoseconds.
- The clock trees as routed: the registers' arrivals still spread over
  about 1.5 ns at global route (run 18's record, section 3), mostly from
  tree nets routed round the Gram banks; the ECO rounds correct port
  registers and SRAM branches one by one. No change to the tree itself
  was made.
