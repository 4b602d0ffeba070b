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

<img src="runs/routed_run26.png" alt="Routed layout of run 26" width="480">

Routed layout of run 26, the signed-off base revision (make gds, commit
cff2b14 from the global route on): sample buffers on the west edge, Gram
banks on the east edge with their read and write-data registers in the
channels, u_cand_mem and u_surv_mem on the north edge.

## Status

The base revision is run 26 (runs/26_new_base.rst), a new layout from
synthesis in a clean clone and an empty build folder, `make gds
FLOW_THREADS=14`, with every stage from the global route on at commit
cff2b14. Its RTL passes a transfer from the APB bridge to the core at
most once: a transfer that the master holds through an APB reset, and
that the bridge had already passed to the core, ends with
apb_pslverr = 1 and no further effect. The held transfer takes no reset,
the Gram banks' enables are cleared by the synchronized core reset at a
clock edge, STATUS bit 4 stays set until a packet's last word has moved,
and the copy assertions check only loaded copies (runs/22_reset_repairs.rst
and runs/24_held_transfer.rst give the tests). The flow derates Metal3 by
0.35 and Metal5 by 0 in the global route, where the TopMetal1 VSS strap's
via stacks cross the eastbound nets of the north sample channel
(runs/25_strap_column.rst); the incremental global routes after repair
allow the overflow that the first route allows; the closure rounds end
after the fourth; and a last stage, flow/eco_final.tcl, bypasses buffer
chains on failing paths and delays the clock of failing input-port
capture registers.

The base revision is signed off: `SIGNOFF PASS crabeater_mud: 28 passed;
not applicable: lock, frozen, rebuilt, levels, faults, record` (run 26,
`signoff run signoff/crabeater_mud.toml --record` in its clone at commit
ea15368, whose flow, RTL, constraints and sign-off configuration are those
of cff2b14). The lock item, not applicable in the clone, passed in the
workspace's checkout with `signoff run signoff/crabeater_mud.toml --only
lock`. Sign-off setup slack +0.011 ns and hold slack +0.080 ns; finish
report setup +0.011 ns and hold +0.222 ns at the slow corner, hold
+0.080 ns at the fast corner, with 123,474 placed instances. Its global
route has no overflow (GLOBAL ROUTE CHECK PASS, last of 3 congestion
tables) and its detailed route ended with 0 violations. Its layout checks
(utilization 57.4%, aspect ratio 1.500, instances 1.00 times the plan,
global-route overflow), the SRAM clock lead at both corners, the ECO room
check, `make scan-flush` and `make xcheck` pass on its final database.
`make handoff-base handoff-readback-faults` wrote run 26's base views
and read them back (READBACK PASS; the faulty case failed as expected).

The previous signed-off base, run 24 (runs/24_held_transfer.rst,
picture runs/routed_run24.png), left 15 global-routing overflows on
Metal3 and Metal5 and missed the exit criterion; `make
check-global-route` fails on an excerpt of its log with Metal3 4 and
Metal5 11 (make check-global-route-faults, in CI).

The ECO revision is not signed off. Its sorter
follows the requirement's rule (lags taken strongest first, a lag next to
a kept one skipped): the ECO bench's twelve runs pass on the patched RTL,
including the rising-run case that failed on the previous patch. The rule
needs about 1,100 gates and 97 new registers, 96 of them in the sorter,
where the plan allowed 60 gates and one flop, so the ECO stage hangs new
registers on their own clock trees and adds leaf buffers to the sorter's
tree, which changes the frozen clock tree. Since commit 8fd4905 the patch
builds each of the sorter's four comparisons as a three-level tree and
each register select in one step, with the same function and register
names; its worst sorter path in an unplaced timing of the synthesized
design fell from 8.70 to 6.33 ns. At commit cff2b14 the ECO
configuration's design, bench, coverage and mutants items pass
(`signoff run signoff/crabeater_mud_eco.toml --only
design,bench,coverage,mutants`, in run 26's clone; the same three mutants
survive as in the base).

Run 27 (runs/27_eco_route.rst, picture runs/routed_run27_eco.png) built
the ECO revision from run 26's final database: `make eco-function
FLOW_THREADS=14` at commit 42f0037 added the patch (1,569 instances with
repair buffers and 17 leaf buffers, 16 on the sorter's tree and 1 on
clk_core's), moved no existing cell, resized 4, and ended its repair at
-0.291 ns by the placement estimate. The stage routes the patched design
globally as a whole (0 overflow) and its detailed route ended with 0
violations after 5 passes, where run 26's stage, which routed the patch
incrementally around the base's wires, stalled at 399. Routing every net
again cost the timing: its sign-off run (at 42f0037) reads `SIGNOFF FAIL
crabeater_mud_eco (not signed off): 24 passed; failed: routing, antenna,
electrical; open: frozen, slack`, with setup -6.760 ns at the slow corner
(177 endpoints), -0.846 ns typical, hold -0.089 ns fast, 4 nets over the
antenna ratio and 22 slew and 10 capacitance misses, since the global
route took patch nets round the crowded sorter (708 um of wire for pins
220 um apart) and changed base nets' routes. routing failed only on a
stale pending row, since removed. drc, lvs, equiv, rtl, gatesim, bench,
mutants, coverage, power and ir pass. Its own checks pass (`make
eco-checks` at 58af363) and its hand-off views read back (`make
handoff-eco`, READBACK PASS). Its misses stand in signoff/pending.

The repairs went into new layouts from synthesis (runs 22, 24 and 26), so no
ECO or metal-change script was written for them and none is kept outside
the build.

Release 1.0 stays the tag v1.0 (run 14). No release is declared from run
26, since the ECO revision is not signed off.

The table compares the targets with run 26's base revision (flow of
commit cff2b14, sign-off run at ea15368) and the ECO revision's latest
figures: run 27 (commit 42f0037, on run 26's base), whose sign-off run
failed, and for items that run 27 does not give, run 21 (commit c4c5c9a,
on run 21's base) and run 18 (commit 1123e50).

| Target | Limit | Base revision (run 26) | ECO revision (latest) | State |
|---|---|---|---|---|
| Setup, func and shift, slow and fast | >= 0 | met, +0.011 ns func slow (sign-off and finish report) | run 27 sign-off: -6.760 ns func slow (177 endpoints), -0.846 ns typ | met (base), open (ECO) |
| Hold, func and shift | >= 0 | met at every corner, +0.080 ns fast (sign-off and finish report) | run 27 sign-off: -0.089 ns fast, func and shift | met (base), open (ECO) |
| Slew, capacitance, fanout | Liberty limits | no miss (electrical 19 of 19) | run 27: 22 slew and 10 capacitance pins over at the slow corner (electrical 11 of 19) | met (base), open (ECO) |
| Clock slew, port skew | 150 ps typical, 0.5 ns | both within | run 27: both within (clocks 16 of 16) | met |
| Antenna | ratio <= 200 | no net over | run 27: 4 nets over on Metal3 (201 to 709) | met (base), open (ECO) |
| Global-route overflow, DRC | 0 | 0 overflow in all three congestion tables of the global route (GLOBAL ROUTE CHECK PASS); 0 violations in every route; DRC (8,959 s) and LVS pass. Run 24, the previous base: 15 overflows (Metal3 4, Metal5 11) | run 27: 0 overflow (GLOBAL ROUTE CHECK PASS), 0 route violations, DRC (7,012 s) and LVS pass | met |
| RTL against netlist (rtl) | pass | pass (7 of 7 items; 13 of 40,974 points on 20,000 random cycles) | run 27: pass (7 of 7) | met |
| Synthesized logic cells | <= 200,000 | 99,661 after synthesis; size passes | patched netlist: 1,121 gates and 97 registers added (commit 8fd4905) | met |
| Die area (goal) | <= 4,610,000 um2 | 4,609,112 um2 (2,622.24 x 1,757.70 um) | same outline | met |
| Utilization (own check) | 56% within 2 points | 57.4% | -- | met (base) |
| Aspect ratio, pin sides, orientation, layers (own check) | 3:2, as specified | 1.500, all pass | frozen | met |
| Placed instances (own check) | about 123,000, within 15% | 123,474 | -- | met (base) |
| SRAM clock lead (own check) | 0.90 to 1.00 ns slow | 0.914 to 0.995 ns slow; hold met at every SRAM input | clock tree frozen but for new leaf buffers | met (base) |
| Scan flush, four-state run (own checks) | pass | pass | not run | met (base) |
| Burst period, latency | <= 3,950, <= 5,000 cycles | 3,038 and 4,402 cycles (bench passes) | ECO bench passes, same figures | met |
| Moved plus resized cells (ECO) | <= 300 | -- | run 27: 0 moved, 4 resized (own check); sign-off goal figure 6 | met |
| Frozen clock tree (ECO) | unchanged but for listed sinks | -- | run 27: 16 new leaf buffers on the sorter's tree and 1 on clk_core's | open |
| Hand-off views, read back | all views, READBACK PASS | written and read back (run 26) | run 27: written and read back (READBACK PASS) | met |
| Full `signoff run` | SIGNOFF PASS | SIGNOFF PASS crabeater_mud, 28 pass (run 26) | run 27: SIGNOFF FAIL, 24 pass | met (base), open (ECO) |

Each open item stands in signoff/pending with its figure and cause.
runs/runs.rst lists every run, and runs/signoff.csv holds the figures of
the last recorded sign-off runs (run 26 for the base revision, run 27 for
the ECO revision).

Three mutants survive the bench in the sign-off runs of runs 11, 14 to 24
and 26 (run 26 at ea15368: the same three, the mutants item passing) and are the known weaknesses:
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
`make eco-function` (flow/eco_function.tcl): the patches in eco/ are applied
to a copy of the sources under build/eco, the patched RTL is synthesized,
its difference from the base netlist is placed beside the sorter and
buffered and sized with the existing cells held, except up to 200
combinational cells on paths through new cells or through nets that new
cells load, which may be resized; new gates fill each 10 um bin up to
65% of its row area and are legalized with two free sites beside each;
then every signal net's wires are taken up and the whole patched design
is routed globally, with the base's layers and derating, and in detail,
clock nets keeping their wires except on new and changed leaves, with
macros, pins and power grid frozen. CTRL bit 4 joins the CTRL bits'
clock leaf. The sorter's new registers join the
sorter's clock leaves where a leaf has a spare load, and new leaf buffers
on the sorter's tree otherwise, which changes the frozen clock tree
(signoff/pending).
`make eco-rtl-checks` runs the ECO bench and its fault cases, and
`make eco-checks` the ECO database's own checks. Its sign-off
configuration is signoff/crabeater_mud_eco.toml.

`make handoff` writes the hand-off views of both revisions (GDS, LEF
abstract, Liberty per mode and corner, netlists with and without supply
pins, SPEF per corner, SDC per mode) into `build/flow/handoff/base` and
`build/flow/handoff/eco`, and reads each back with the tool that consumes
it. Both revisions' views of run 14 were written and read back clean, and
run 15's to run 18's `make signoff` wrote and read back the
views of both revisions clean (the fault case failing as expected in runs
15 to 18).
Runs 21 and 22 wrote no hand-off views. Runs 23, 24 and 26 wrote the base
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
| `make handoff` | hand-off views of both revisions in build/flow/handoff, read back |
| `make setup-classes` | failing setup endpoints of the last sign-off run by start and end bank |
| `make long-nets LONG_NETS_DB=...` | logical nets over 1 mm on a placed database |

CI runs three lanes side by side: the model's vector check, the unit
benches and the ECO patch, vector and model checks; the sign-off function
checks (lock, design, bench, coverage, mutants); and the flow through global
placement with the constraint, floorplan and early sign-off checks, then the
gate-level runs. From a clean clone with an empty HOME it passed in 1,800 s on commit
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
(1,385 s alone on b4d5d17, 1,956 s alone on 80abd59, 1,699 s on 189a08f, 1,642 s on 1263bbc). Commits after
af02e20 change only the README. Earlier passes are in this file's history; release 1.0's
commit 65f9f0b passed in 1,185 s.
