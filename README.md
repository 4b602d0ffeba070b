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

<img src="runs/routed_run21.png" alt="Routed layout of run 21" width="480">

Routed layout of run 21 (commit cdb3d7e): sample buffers on the west edge,
Gram banks on the east edge with their read and write-data registers in the
channels, u_cand_mem and u_surv_mem on the north edge.

## Status

The base revision is signed off: `signoff run signoff/crabeater_mud.toml`
gave SIGNOFF PASS in run 21, at commit 5eb6081, on the database that
`make signoff` built from commit cdb3d7e. The ECO revision is not signed
off: its stage on run 21's base misses setup by 0.073 ns at 4 endpoints.
Release 1.0 stays the tag v1.0 (run 14); no release has been declared
from run 21, whose ECO revision was not taken through the whole target.

Run 21 ran `make signoff` at 10 threads from a clean clone of commit
cdb3d7e (runs/21_eco_five_rounds.rst). Its build folder began with run
17's outputs of synthesis to detailed route, whose scripts and constraints
are unchanged since, so make began at the closure ECO and the figures of
those stages are run 17's. The five ECO rounds, the finish, the GDS and
the own checks ran under make; its sign-off run met every timing item and
failed the slack item only because the pending row of run 19's setup miss
still stood, and was stopped. The row was removed (5eb6081), and
`signoff run signoff/crabeater_mud.toml --record` ran again in the same
folder, on the same database, at 5eb6081, which differs from cdb3d7e in
that row and in the ECO revision's stage (flow/eco_function.tcl) alone.
That second run is the base revision's sign-off run:

```
PASS  slack        39 of 39 items passed, 249 s
PASS  electrical   19 of 19 items passed, 248 s
PASS  clocks       16 of 16 items passed, 467 s
PASS  drc          3 of 3 items passed, 3760 s
figures: ... power_mw=81.885 period_ns=7.299 setup_slack_ns=0.018878 hold_slack_ns=0.080036 ...
SIGNOFF PASS crabeater_mud: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
```

Against run 19 (the ECO stage now runs five rounds, takes needless hold
cells off failing paths, buffers the capture clocks of failing input-port
paths to 0.15 ns past the mean, and no longer ends a round early with
nets unrouted):

- setup is met, +0.019 ns by the finish report (run 19: -0.415 ns at 5
  endpoints, count_packets_out[12..15] from out_ready); hold is met at
  every corner (+0.080 ns fast).
- the electrical and clock checks pass: no slew, capacitance or fanout
  miss, clock slew and port skew within their limits.
- the SRAM clock lead check passes at both corners: the ten macros are
  clocked 0.920 to 0.988 ns ahead of the mean register arrival at the slow
  corner (run 19: u_smp_buf1 at 0.891 ns, a fail).
- utilization is 57.8% and the layout check passes; scan flush (8
  chains), the four-state run and the ECO room pass.
- the 28 that pass include rtl (14 of 40,968 compare points on random
  cycles), DRC (3,760 s), LVS, bench (16 of 16), gatesim (24 of 24),
  mutants (47 of 50, the same three survivors), power (81.9 mW) and IR
  drop (0.088% against 3%). The lock check is not applicable in a clone
  outside the workspace that holds the lock, and frozen has nothing to
  judge in the base configuration.

Run 20, the same target from 5c2ebfe, was stopped in its base sign-off
run: its fourth ECO round found timing met by its own count and took the
stage's early end without a detailed route, leaving two clock nets
without wires (setup -0.372 ns and hold -0.228 ns in the finish report).
cdb3d7e closed that path (record, section 2).

The ECO revision is not signed off. Its latest full figures are run 18's
(commit 1123e50, built on run 18's base database):

```
SIGNOFF OPEN crabeater_mud_eco (not signed off): 26 passed; open: slack, clocks, electrical
OPEN  slack        setup -0.84865 ns func slow, 65 of 25858 endpoints, 18.2 ns in all; hold -0.068458 ns fast, 5 endpoints
```

After run 21's base sign-off, the ECO revision's stage of commit c4c5c9a
(which also lets the stage resize existing cells on paths through nets
that new cells load) was built on run 21's base database by `make
eco-function` at 4 threads in the same folder (543 cells added, 315
removed, 0 moved, 17 resized, 0 DRC, 0 antenna nets), `make eco-checks`
and `make eco-rtl-checks` passed, and a sign-off run of every check but
drc gave:

```
OPEN  slack        setup -0.072843 ns func slow, u_front.energy[4]_reg/Q to u_front.u_sorter.kept_energy[1][9]_reg/D; 4 of 25858 endpoints miss, by 0.1471 ns in all
FAIL  electrical   pending/*: nothing fails under the pending row crabeater_mud_eco:electrical: remove the row
FAIL  clocks       pending/*: nothing fails under the pending row crabeater_mud_eco:clocks: remove the row
PASS  frozen       6 of 6 items passed
PASS  lvs          11 of 11 items passed, 1131 s
PASS  rtl          7 of 7 items passed, 1100 s
figures: ... power_mw=81.913 ... setup_slack_ns=-0.072843 hold_slack_ns=0.080036 ...
SIGNOFF FAIL crabeater_mud_eco (not signed off): 25 passed; failed: clocks, electrical; open: slack; not run: lock, drc, rebuilt, levels, faults, record
```

Hold is met, and the electrical and clock checks pass on the revision;
they failed only on run 18's pending rows, which are now removed. The four
setup misses are the patch's own sorter paths, whose new cells the stage
sized with placement estimates (runs/21_eco_five_rounds.rst, section 6).
DRC, the hand-off views and the ECO revision's whole target were not run
on run 21.

The table compares the targets with the latest measurement of each
revision: run 21's base sign-off run and run 18's ECO revision, with the
ECO revision's stage on run 21's base where it was run.

| Target | Limit | Base revision (run 21) | ECO revision (run 18; stage on run 21's base) | State |
|---|---|---|---|---|
| Setup, func and shift, slow and fast | >= 0 | met, +0.019 ns func slow (finish report); sign-off's slack item passes (run 19: -0.415 ns) | run 18: -0.849 ns func slow, 65 endpoints; on run 21's base -0.073 ns at 4 endpoints, all the patch's sorter paths | met (base), open (ECO) |
| Hold, func and shift | >= 0 | met at every corner, +0.080 ns fast | met on run 21's base, +0.080 ns fast (run 18: -0.068 ns fast) | met |
| Slew, capacitance, fanout | Liberty limits | no miss | no miss on run 21's base; the item failed only on run 18's stale pending row (run 18: 4 slew misses) | met |
| Clock slew, port skew | 150 ps typical, 0.5 ns | both within | both within on run 21's base; the item failed only on run 18's stale pending row (run 18: 252.8 ps, 0.540 ns) | met |
| Antenna | ratio <= 200 | no net over | pass | met |
| Global-route overflow, DRC | 0 | 0 overflow (run 17's global route), 0 violations in each ECO round's route; DRC (3,760 s) and LVS pass | 0 violations in its detailed route on run 21's base; DRC not run there (run 18: DRC 5,070 s and LVS pass) | met (base), open (ECO DRC not run) |
| RTL against netlist (rtl) | pass | pass | pass (run 18) | met |
| Synthesized logic cells | <= 200,000 | 99,897 (sign-off's synth_cells); size passes | 99,767 in its size check (run 18); passes | met |
| Die area (goal) | <= 4,610,000 um2 | 4,609,112 um2 (2,622.24 x 1,757.70 um) | same outline | met |
| Utilization (own check) | 56% within 2 points | 57.8% | 57.8% on run 21's base (scripts/check_layout.tcl by hand) | met |
| Aspect ratio, pin sides, orientation, layers (own check) | 3:2, as specified | 1.500, all pass | frozen | met |
| Placed instances (own check) | about 123,000, within 15% | 125,251 | 125,479 on run 21's base | met |
| SRAM clock lead (own check) | 0.90 to 1.00 ns slow | 0.920 to 0.988 ns slow, 0.391 to 0.459 ns fast; hold met at every SRAM input | clock tree frozen | met |
| Scan flush, four-state run (own checks) | pass | pass, 8 chains | not run | met (base) |
| Burst period, latency | <= 3,950, <= 5,000 cycles | 3,038 and 4,402 cycles (bench passes) | same bench figures | met |
| Moved plus resized cells (ECO) | <= 300 | -- | run 18: 0 moved, 0 resized; on run 21's base 0 moved, 17 resized | met |
| Full `signoff run` | SIGNOFF PASS | SIGNOFF PASS, 28 pass (run 21, 5eb6081) | run 18: SIGNOFF OPEN, 26 pass: slack, electrical, clocks open | met (base), open (ECO) |

Each open item stands in signoff/pending with its figure and cause.
runs/runs.rst lists every run, and runs/signoff.csv holds the figures of
the last recorded sign-off runs (run 21 for the base revision, run 18 for
the ECO revision).

Three mutants survive the bench in the sign-off runs of runs 11 and 14 to
21 (run 21: 47 of 50 caught) and are the known weaknesses:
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
section 1).

## Revisions and hand-off

The ECO revision is built from the base revision's routed database by
`make eco-function` (flow/eco_function.tcl): the patches in eco/ are applied
to a copy of the sources under build/eco, the patched RTL is synthesized,
its difference from the base netlist is placed beside the sorter and
buffered and sized with the existing cells held, except up to 200
combinational cells on paths through new cells or through nets that new
cells load, which may be resized, and the changed nets are routed again,
with macros, pins and power grid frozen. CTRL bit 4 joins the CTRL bits'
clock leaf. The sorter's new registers of the falling-energy rule join the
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
Run 21 wrote no hand-off views. doc/integration.rst describes them with
the figures of release 1.0 (run 14); it was not brought up to runs 18 to
21.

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
gate-level runs. From a clean clone with an empty HOME it passed in 1,126 s
on commit ca1fe57 and in 1,184 s on de57f60 (10 of 10 steps each, alone), in 959 s
on commit 3480c46 and in 871 s on 5a1f319 (10 of 10 steps each, the first
beside a sign-off lock and design check, the second beside a trial of
the ECO stage), in 1,393 s
on commit 838dd3e (10 of 10 steps, alone), in 1,324 s
on commit 6a9ca36 (10 of 10 steps, beside run 18's sign-off runs), in 1,024 s
on commit 6368162 (10 of 10 steps), in 1,095 s on commit 4c5cd1d and in
1,296 s on f15c602 (10 of 10 steps each, beside
run 16's stages), in 891 s
on commit 593f7c5 (10 of 10 steps, beside run 15's hand-off views), in
1,250 s on 3f7a9ea and in 1,185 s on commit 65f9f0b, the tag v1.0.
