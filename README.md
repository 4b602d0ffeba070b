# Crabeater-MUD

Crabeater-MUD is the VAMOS paired-user joint detector of a 20-carrier GSM
base-station baseband chip. For each timeslot it takes a burst from two
receive antennas, finds the delay and the five-tap channel of both users with
a correlator, a lag sorter and a joint least-squares estimator, detects both
users in a 16-state joint trellis with per-survivor decision feedback, and
sends six-bit soft bits with each user's delay and residual on a 32-bit
valid/ready stream. It is one flat block, `crabeater_mud`, in IHP SG13G2 at
137 MHz (slow corner), with ten SRAM macros. A functional ECO revision adds
peak suppression to the lag sorter (CTRL bit 4).

<img src="runs/routed_run28.png" alt="Routed layout of run 28" width="480">

Routed layout of run 28, the signed-off base revision (make gds, commit
d0cacd3 for the last stage): sample buffers on the west edge, Gram banks
on the east edge with their read and write-data registers in the
channels, u_cand_mem and u_surv_mem on the north edge. The ECO revision
built on it is runs/routed_run28_eco.png.

## Status

The base revision is run 28 (runs/28_eco_room.rst): `make gds
FLOW_THREADS=14` in a clean clone and an empty build folder, with the
scripts of run 26 (runs/26_new_base.rst) up to the last closure round and
a last stage that also splits the leaves of the sorter's gated clock tree
(commit d0cacd3), so that the ECO revision's sorter registers find spare
loads on existing leaves: the tree then has 32 leaves and 144 spare loads
under the fanout limit of 8, where it had 16 leaves and 16. The last stage
read the fourth closure round's database with run 26's figures (setup
-0.317 ns slow, hold +0.080 ns fast) and made run 26's edits. Its RTL
passes a transfer from the APB bridge to the core at most once: a
transfer that the master holds through an APB reset, and that the bridge
had already passed to the core, ends with apb_pslverr = 1 and no further
effect. The held transfer takes no reset, the Gram banks' enables are
cleared by the synchronized core reset at a clock edge, STATUS bit 4
stays set until a packet's last word has moved, and the copy assertions
check only loaded copies (runs/22_reset_repairs.rst and
runs/24_held_transfer.rst give the tests). The flow derates Metal3 by 0.35
and Metal5 by 0 in the global route (runs/25_strap_column.rst); the
closure rounds end after the fourth; and the last stage,
flow/eco_final.tcl, bypasses buffer chains on failing paths, delays the
clock of failing input-port capture registers and splits the sorter's
clock leaves.

The base revision is signed off: `SIGNOFF PASS crabeater_mud: 28 passed;
not applicable: lock, frozen, rebuilt, levels, faults, record` (run 28,
`signoff run signoff/crabeater_mud.toml --record -j 5` in its clone,
started at commit d0cacd3, 4,717 s, drc the last to end). The lock item,
not applicable in the clone, passed in the workspace's checkout with
`signoff run signoff/crabeater_mud.toml --only lock`. Sign-off setup
slack +0.013 ns and hold slack +0.080 ns; finish report setup +0.013 ns
and hold +0.221 ns at the slow corner, hold +0.080 ns at the fast corner,
with 123,486 placed instances. Its global route has no overflow (GLOBAL
ROUTE CHECK PASS, last of 3 congestion tables) and every detailed route
ended with 0 violations. `make layout-checks` (utilization 57.4%, aspect
ratio 1.500, 123,486 instances or 1.00 times the plan, the SRAM clock lead
0.913 to 0.994 ns at the slow corner with hold met at every SRAM input,
the global-route check, and the fault case of each), `make eco-room`,
`make scan-flush` and `make xcheck` pass on its final database.
`make handoff-base handoff-readback-faults` wrote run 28's base views and
read them back (READBACK PASS; the faulty case failed as expected).

The previous signed-off base, run 26 (runs/26_new_base.rst), had the same
flow without the split of the sorter's clock leaves.

The ECO revision is not signed off. Run 28's ECO revision (`make
eco-function FLOW_THREADS=10`, then FLOW_THREADS=14 for the repair rounds,
on run 28's base, flow of commit a5dc51d) adds no clock cell: all 97 new
registers hang on existing leaves (95 on the sorter's split tree, CTRL bit
4 on a CTRL leaf and its copy beside the sorter on clk_core's tree), 0
base cells moved and 50 resized, the route ends with 0 violations and no
net over the antenna ratio after two antenna rounds, and hold is met
(+0.074 ns fast, stage report). Setup is far from met: -5.266 ns at the
slow corner after the route, -15.481 ns after the first repair round and
-17.331 ns (TNS -2,005 ns) after the second, by the stage's report with
extracted parasitics. 23 of the sorter's new registers had no spare leaf
load within 200 um and were moved 225 to 387 um to one, away from the
logic they serve, and the first round's 181 long-wire buffers made the
patch's paths slower, not faster (runs/28_eco_room.rst gives the
figures). A partial sign-off run of the ECO configuration on run 28's ECO
revision (`--only slack,electrical,antenna,frozen,clocks,goals`) read
setup -17.331 ns slow, -6.607 ns typical and -1.755 ns fast, hold met
(+0.075 ns fast), 134 slew and 37 capacitance pins over at the slow
corner, and passed clocks, antenna and the frozen clock tree (19 cells
moved and 50 resized); no full ECO sign-off run was made on it, and the
last full one is run 27's (SIGNOFF FAIL, 24 pass, on run 26's base). The ECO revision's misses stand in signoff/pending.

Run 29 (runs/29_eco_leaves_first.rst) rebuilt run 28's base on a new
machine with `make gds FLOW_THREADS=14` at commit 2b5608a. Its finish
report is run 28's line for line (setup +0.013 ns, hold +0.080 ns fast,
123,486 instances); the sign-off run and the own checks were not
repeated on it. The ECO stage of commit 927f564, which hangs the new
registers on their leaves before the gates settle and repairs the patch
once more with the global route's wires, ran on that base as far as its
detailed route and was stopped there, so it left no routed database. By
the global-route estimate its setup reads -2.996 ns at the slow corner
before that repair, -1.036 ns after it and -1.786 ns once the repaired
cells were legalized, against -0.485 ns by the placement estimate. The
patch's comparator chains spread over about 300 by 260 um, because the
base leaves little room round the sorter: 1,003 of the 1,217 new gates
left their settled bins. The last finished ECO layout is still run 28's
(flow of commit a5dc51d, on run 28's base).

The ECO patch is that of commit 8fd4905 (1,121 gates and 97 registers; the
ECO bench's twelve runs, the rising-run case among them, pass on the
patched RTL). A patch that clocked the sorter's new registers from the
free-running clock with the gate's enable was tried and left out: clk_core
has no spare leaf loads near the sorter (runs/28_eco_room.rst, section 1).

Release 1.0 stays the tag v1.0 (run 14). No release is declared from run
28, since the ECO revision is not signed off.

The table compares the targets with run 28's base revision and the ECO
revision's latest figures: run 28's ECO stage report (own figures, no
sign-off run), and run 27's sign-off run (on run 26's base) where run 28
gives none.

| Target | Limit | Base revision (run 28) | ECO revision (latest) | State |
|---|---|---|---|---|
| Setup, func and shift, slow and fast | >= 0 | met, +0.013 ns func slow (sign-off and finish report) | run 28 partial sign-off: -17.331 ns func slow (171 endpoints), -6.607 ns typ, -1.755 ns fast | met (base), open (ECO) |
| Hold, func and shift | >= 0 | met at every corner, +0.080 ns fast (sign-off and finish report) | run 28 partial sign-off: met, +0.075 ns fast | met |
| Slew, capacitance, fanout | Liberty limits | no miss (electrical 19 of 19) | run 28 partial sign-off: 134 slew pins (worst 8.157 ns) and 37 capacitance pins (worst 801 fF) over at the slow corner | met (base), open (ECO) |
| Clock slew, port skew | 150 ps typical, 0.5 ns | both within (clocks 16 of 16) | run 28 partial sign-off: both within (clocks 16 of 16) | met |
| Antenna | ratio <= 200 | no net over | run 28 partial sign-off: no net over | met |
| Global-route overflow, DRC | 0 | 0 overflow (GLOBAL ROUTE CHECK PASS); 0 violations in every route; DRC (4,717 s) and LVS pass | run 28: 0 overflow, 0 route violations; DRC and LVS not run | met (base), open (ECO) |
| RTL against netlist (rtl) | pass | pass (7 of 7 items; 13 of 40,974 points on 20,000 random cycles) | run 27: pass (7 of 7) | met |
| Synthesized logic cells | <= 200,000 | 99,651 (sign-off figure); size passes | patched netlist: 1,121 gates and 97 registers added | met |
| Die area (goal) | <= 4,610,000 um2 | 4,609,112 um2 (2,622.24 x 1,757.70 um) | same outline | met |
| Utilization (own check) | 56% within 2 points | 57.4% | -- | met (base) |
| Aspect ratio, pin sides, orientation, layers (own check) | 3:2, as specified | 1.500, all pass | frozen | met |
| Placed instances (own check) | about 123,000, within 15% | 123,486 | -- | met (base) |
| SRAM clock lead (own check) | 0.90 to 1.00 ns slow | 0.913 to 0.994 ns slow; hold met at every SRAM input | clock tree frozen | met (base) |
| Scan flush, four-state run (own checks) | pass | pass | not run on run 28's ECO revision | met (base), open (ECO) |
| Burst period, latency | <= 3,950, <= 5,000 cycles | 3,038 and 4,402 cycles (bench passes) | ECO bench passes, same figures | met |
| Moved plus resized cells (ECO) | <= 300 | -- | run 28 partial sign-off: 19 moved, 50 resized (stage report: 0 moved, 50 resized) | met |
| Frozen clock tree (ECO) | unchanged but for listed sinks | -- | run 28 partial sign-off: clock tree unchanged but for the listed sinks (the item's only miss was the stale open-item row, since removed) | met |
| Hand-off views, read back | all views, READBACK PASS | written and read back (run 28) | run 27: written and read back | met (base), open (ECO) |
| Full `signoff run` | SIGNOFF PASS | SIGNOFF PASS crabeater_mud, 28 pass (run 28) | run 27: SIGNOFF FAIL, 24 pass; run 28: partial run only | met (base), open (ECO) |

Each open item stands in signoff/pending with its figure and cause.
runs/runs.rst lists every run, and runs/signoff.csv holds the figures of
the last recorded sign-off runs (run 28 for the base revision, run 27 for
the ECO revision).


Three mutants survive the bench in the sign-off runs of runs 11, 14 to 24
26 and 28 (run 28: the same three, the mutants item passing) and are the known weaknesses:
`u_front.u_correlator.e1_value` never reset, `u_front.u_operands.arrival[0]`
stuck at 1 in a word-gate enable and `u_front.u_cand_port.recent_uses[2]`
stuck at 0 in the candidate-use limit. Why each survives is in
runs/11_full_pass.rst.

### RTL freeze

The RTL was frozen at commit 735c8c4. After freeze, an RTL change needs a
reason from a report, a review finding or a failing test, written in its
commit message. The changes since are commit c7b2d1b (Gram read data
registered in each channel, design review D6) and the register copies of
commits 4448bfb, 126146e, 57d74fa and 86b4e94, whose reason is run 11's
sign-off timing and the long-net list of its placed database
(runs/long_nets_run11.txt), and the register stages of merge b58b4c1
(residual add, square bank, multiplier final add), whose reason is run 14's
sign-off setup classes, and commits db0d864 (the multiplier's 2^31
correction in the final add) and c75bf3e (masked tap sums registered a
cycle ahead of the trellis feedback), whose reasons are run 15's rtl check
and its setup classes. Commits ae582dd, 4e79267, 8ec3144 and 3962a7d
(held APB transfer without reset, Gram bank enables cleared at a clock
edge, STATUS bit 4 until the last word has moved, assertions that hold
after a power-up) have as their reasons the bench tests of commit 7538f35,
each of which fails on the RTL before them (runs/22_reset_repairs.rst,
section 1). Commit efa34e2 (a transfer held through an APB reset takes
effect at most once) has as its reason the apb_reset run's test of commit
71892bf, which fails on the RTL before it (runs/24_held_transfer.rst,
section 1).

## Revisions and hand-off

The ECO revision is built from the base revision's routed database by
`make eco-function`: the patches in eco/ are applied to a copy of the
sources under build/eco, the patched RTL is synthesized, and
flow/eco_function.tcl places its difference from the base netlist beside
the sorter. Each new register hangs on a spare load of an existing leaf
of its clock's tree before the gates take their places (nearest first,
stopping where there is none) and moves beside that leaf, and the gates
then settle round the registers. The stage buffers and sizes the new
logic with the existing cells held, takes up every signal net's wires
and routes the whole design again globally with the base's layers and
derating, repairs the patch once more with the global route's wires
(buffers, sizes and at most 100 more existing cells resized), routes in
detail and repairs antennas until no net is over (at most three rounds).
The worst paths after the global route are written stage by stage with
their wire lengths (global_route_paths.rpt and
global_route_repaired_paths.rpt), and `make eco-paths` writes the same
for the routed database or a repair round's. Two
rounds of flow/eco.tcl then repair the routed database without clock
edits, with every base cell held in place and at most 280 resized, and
flow/eco_function_finish.tcl places fill, writes the views and reports
every change against the base. CTRL bit 4 joins the CTRL bits' clock
leaf. Macros, pins, power grid and clock cells are frozen.
`make eco-rtl-checks` runs the ECO bench and its fault cases, and
`make eco-checks` the ECO database's own checks, its scan flush and its
four-state run. `make eco-gatesim` runs the ECO bench's rising_run case in
Verilator on the ECO revision's routed netlist, or on the netlist that
`ECO_GATESIM_NETLIST` names, with cell models that Yosys builds from the
kit's Liberty file, and `make eco-gatesim-faults` runs its faulty_rule
case, which must fail on its packet. On the ECO revision's synthesized
netlist the rising_run case passes (BENCH PASS) and faulty_rule fails on
word 0 of its packet as expected. The build takes about 24 minutes beside a
routing run and each case a few seconds. The routed ECO netlist has not
been run yet. Its sign-off
configuration is signoff/crabeater_mud_eco.toml.

`make handoff` writes the hand-off views of both revisions (GDS, LEF
abstract, Liberty per mode and corner, netlists with and without supply
pins, SPEF per corner, SDC per mode) into `build/flow/handoff/base` and
`build/flow/handoff/eco`, and reads each back with the tool that consumes
it. Both revisions' views of run 14 were written and read back clean, and
run 15's to run 18's `make signoff` wrote and read back the
views of both revisions clean (the fault case failing as expected in runs
15 to 18).
Runs 21 and 22 wrote no hand-off views. Runs 23, 24, 26 and 28 wrote the base
revision's views (`make handoff-base handoff-readback-faults`), not the
ECO revision's, and read them back clean (READBACK PASS; the faulty case
failed as expected). doc/integration.rst describes the views
with the figures of release 1.0 (run 14); it was not brought up to runs
18 to 26.

## Documents

| Document | Content |
|---|---|
| doc/specification.rst | function, arithmetic, units, memories, clocks, floorplan |
| doc/interface.rst | ports, packet, registers, Gram tables, reset and contention cases |
| doc/design_review.rst | review findings and the tests that cover them |
| doc/integration.rst | hand-off views of both revisions, pins, supplies and the assumed chip-grid feed points, clocks, port budgets, test |
| doc/soft_bits.rst | soft-bit histograms of the two-level cases (generated) |
| runs/ | table of runs and a record of each run that decided something |

## Layout of the repository

| Folder | Content |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| model/ | bit-exact reference model and vector generator (Python) |
| tb/ | self-checking top-level testbench |
| tests/cases/ | vectors written by the model, bad inputs of the own checks |
| tests/gate/ | gate-level scan-flush and four-state benches |
| tests/unit/ | unit testbenches of the main units |
| constraints/ | SDC of the `func` and `shift` modes |
| flow/ | Yosys and OpenROAD scripts, one per stage |
| scripts/ | own checks and the CI driver |
| signoff/ | sign-off configurations of both revisions, locked limits and open items |
| eco/ | patches of the ECO revision (RTL, model, bench) and their make rules |

## Tools

The flow needs Yosys (with `read_slang`), OpenROAD, Verilator, Icarus Verilog,
KLayout, Python 3 with NumPy, the IHP SG13G2 kit in `$PDK_ROOT` and the
machine's `signoff` command, which is the project's sign-off. Only a
`SIGNOFF PASS` of `signoff run signoff/crabeater_mud.toml` counts as signed
off.

## Commands

| Command | Does |
|---|---|
| `bash .ci/run` | the test command: installs what CI needs and runs `make ci` |
| `make vectors` | regenerates tests/cases and doc/soft_bits.rst from the model |
| `make sim TEST=workload` | one bench run in Verilator |
| `make flow-ci` | synthesis, floorplan, power grid and global placement with checks |
| `make signoff-function` | `signoff run` of the lock, design, bench, coverage and mutants checks |
| `make scan-flush`, `make xcheck` | own gate-level scan flush and four-state reset run |
| `make signoff` | every stage to GDS, the own checks and the base `signoff run`, then `make signoff-eco` |
| `make signoff-eco` | ECO revision, ECO bench and checks, hand-off views of both revisions, the ECO `signoff run` |
| `make eco-function` | the ECO revision's database, netlists, SPEFs and GDS in build/flow/eco_rev |
| `make eco-rtl-checks` | ECO patches, vectors, model and bench, with their fault cases |
| `make eco-gatesim`, `make eco-gatesim-faults` | ECO bench's rising_run case on the ECO netlist (`ECO_GATESIM_NETLIST`), and its faulty case |
| `make handoff` | hand-off views of both revisions in build/flow/handoff, read back |
| `make setup-classes` | failing setup endpoints of the last sign-off run by start and end bank |
| `make long-nets LONG_NETS_DB=...` | logical nets over 1 mm on a placed database |
| `make eco-paths ECO_PATHS_FOR=routed` | worst setup paths of the ECO revision's routed database (or repair_round1) with their wires |

CI runs three lanes side by side: the model's vector check, the unit
benches and the ECO patch, vector and model checks; the sign-off function
checks (lock, design, bench, coverage, mutants); and the flow through global
placement with the constraint, floorplan and early sign-off checks, then the
gate-level runs. From a clean clone with an empty HOME it passed in 1,869 s on commit
7b54e43 (11 of 11 steps, alone, on a machine on which the flow's stages
took about 2.5 times as long as in run 28), in 1,800 s on commit
af02e20 (11 of 11 steps, alone), in 1,646
s on commit 1263bbc (11 of 11 steps, alone), in 1,705
s on commit 189a08f (11 of 11 steps, beside the ECO stage's detailed route
and a dry run of the stage), in 1,957
s on commit 80abd59 (11 of 11 steps, alone), in 2,124 s on commit a72b5a7
(11 of 11 steps, beside run 26's placement and clock
tree, on a machine on which the flow's stages took about twice as long as
on the one before), in 1,389 s on commit b4d5d17 (10 of 10 steps, alone), in 1,723 s on commit f2afd75 (10 of 10 steps, beside run 24's last closure stage
and sign-off run), in 1,524 s on commit 71892bf (10 of 10 steps, beside
run 24's global route), in 1,493 s on commit 56748c4 (10 of 10 steps,
alone) and in 1,397 s on commit 45079a6 (10 of 10 steps, alone). Each is
over the 20-minute aim; the sign-off function lane takes most of it
(1,385 s alone on b4d5d17, 1,956 s alone on 80abd59, 1,699 s on 189a08f, 1,642 s on 1263bbc). CI on the landing of
commit 2b5608a passed in 1,234 s. Later commits change only the README.
Earlier passes are in this file's history; release 1.0's
commit 65f9f0b passed in 1,185 s.
