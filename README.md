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

<img src="runs/routed_run19.png" alt="Routed layout of run 19" width="480">

Routed layout of run 19 (commit 4ad5bd2): sample buffers on the west edge,
Gram banks on the east edge with their read and write-data registers in the
channels, u_cand_mem and u_surv_mem on the north edge.

## Status

Neither revision is signed off. Release 1.0 is the tag v1.0 (run 14).
Run 19 is the latest run, at 10 threads, from a clean clone of commit
4ad5bd2 (runs/19_eco_three_rounds.rst): the base revision's half of
`make signoff`, that is `make gds`, the own checks and `signoff run
signoff/crabeater_mud.toml --record`, in the target's order. Its build
folder began with run 17's outputs of synthesis to detailed route, whose
scripts and constraints are unchanged since, so make began at the closure
ECO; the figures of those stages are run 17's. The ECO revision was not
built in run 19; its latest figures are run 18's (commit 1123e50).

Against run 18 (the ECO stage now runs three rounds, sizes leaf clock
buffers to their load, buffers long weak stages of failing paths and slow
nets, gives a delay cell to any endpoint that the hold repair leaves,
moves port registers only beyond 0.42 ns, and keeps margins of 0.10 ns
setup and 0.08 ns hold):

- setup went from -0.602 ns (7 endpoints) to -0.415 ns at 5 endpoints,
  0.996 ns in all: count_packets_out[12] to [15] from the out_ready input
  port, which the second round moved to a leaf whose clock arrives 0.61
  ns before the launch clock of the port's paths, and one trellis path at
  -0.0005 ns.
- hold is met at every corner (run 18: -0.070 ns fast, 5 endpoints).
- the electrical and clock checks pass: no slew, capacitance or fanout
  miss (run 18: 4 slew misses), clock slew and port skew within their
  limits (run 18: 252.5 ps and 0.540 ns). Both items still failed in the
  run, because run 18's pending rows stood and sign-off rejects a row
  under which nothing fails; the rows are now removed.
- utilization is 57.8% and the layout check passes (run 18: 58.5%): 1,976
  leaf clock buffers are buf_8 in place of buf_16.
- the SRAM clock lead check fails at u_smp_buf1: 0.891 ns against at
  least 0.90 at the slow corner. The last round kept a trim buffer that
  would have brought it to about 0.98 ns; the rule is corrected after the
  run (section 6 of the record).
- rtl, DRC (3,009 s), LVS, bench (16 of 16), gatesim (24 of 24), mutants
  (47 of 50, the same three survivors), power (81.9 mW; run 18: 90.1 mW)
  and IR drop pass. Of the own checks, the scan flush (8 chains), the
  four-state run, the ECO room and the layout check pass.

The base sign-off run of run 19 ended:

```
SIGNOFF FAIL crabeater_mud (not signed off): 25 passed; failed: clocks, electrical; open: slack
FAIL  electrical   pending/*: nothing fails under the pending row crabeater_mud:electrical: remove the row
FAIL  clocks       pending/*: nothing fails under the pending row crabeater_mud:clocks: remove the row
OPEN  slack        setup -0.41549 ns func slow, out_ready to count_packets_out[15]_reg/D; 5 of 25856 endpoints miss, by 0.9956 ns in all
PASS  drc          3 of 3 items passed, 3009 s
```

The 25 that pass are design, bench, coverage, mutants, gatesim, size,
equiv, rtl, structure, crossings, placement, macros, grid, routing,
antenna, power, IR drop, DRC, LVS, corners, parasitics, sdc, constrained,
exceptions and goals. The lock check is not applicable in a clone outside
the workspace that holds the lock.

The ECO revision's latest sign-off is run 18's, started by make on run
18's base database, killed for want of memory and run again by hand on
the same files (runs/18_eco_rounds_pass.rst, section 5):

```
SIGNOFF OPEN crabeater_mud_eco (not signed off): 26 passed; open: slack, clocks, electrical
OPEN  slack        setup -0.84865 ns func slow, 65 of 25858 endpoints, 18.2 ns in all; hold -0.068458 ns fast, 5 endpoints
```

Changes after run 19, tried by hand but not yet in a full run (record,
sections 5 and 6):

- the ECO revision's stage may resize up to 200 existing combinational
  cells on the patch's paths (fa21c33). On the base database of a
  fourth-round trial the revision read setup -0.215 ns at 4 endpoints
  (frozen check pass, 10 cells resized), the patch's paths no longer among
  them, against run 18's -0.849 ns.
- the SRAM trim rule takes a trim cell out whenever an SRAM clock pin's
  lead falls short of the range and the cell brings it nearer the range, and port registers on
  failing port paths get a 0.15 ns aim on the side that costs those paths
  time (cce5142). A fourth round with them on run 19's ECO database read
  setup -0.144 ns at 3 endpoints, hold met, electrical and clocks passing
  (signoff --only slack,electrical,clocks), and the SRAM clock lead at
  0.928 to 0.991 ns, a pass. make now runs four ECO rounds (cce5142).

The table compares the targets with the latest measurement of each
revision: run 19's base sign-off run and run 18's ECO revision (built by
run 18's make from run 18's base database: 552 cells added, 315 removed, 0
moved or resized, 0 DRC, 0 antenna nets; ECO bench, ECO checks and the
CTRL leaf check pass; its sign-off run rerun by hand).

| Target | Limit | Base revision (run 19) | ECO revision (run 18) | State |
|---|---|---|---|---|
| Setup, func and shift, slow and fast | >= 0 | -0.415 ns func slow, 5 endpoints, 0.996 ns in all: count_packets_out[12..15] from out_ready, and one trellis path at -0.0005 ns (run 18: -0.602 ns, 7) | -0.849 ns func slow, 65 endpoints: the base's worst path 0.25 ns worse, the patch's paths about -0.6 ns | open |
| Hold, func and shift | >= 0 | met at every corner (run 18: -0.070 ns fast) | -0.068 ns fast, 5 endpoints | open (ECO) |
| Slew, capacitance, fanout | Liberty limits | no miss; the item failed only on run 18's stale pending row (run 18: 4 slew misses) | 4 slew misses; no capacitance miss; fanout met with the new CTRL flop | open (ECO) |
| Clock slew, port skew | 150 ps typical, 0.5 ns | both within; the item failed only on run 18's stale pending row (run 18: 252.5 ps, 0.540 ns) | 252.8 ps at 7 pins; port skew 0.540 ns | open (ECO) |
| Antenna | ratio <= 200 | no net over | pass | met |
| Global-route overflow, DRC | 0 | 0 overflow (run 17's global route), 0 violations in each ECO round's route; DRC (3,009 s) and LVS pass | 0 violations in its detailed route; DRC (5,070 s) and LVS pass | met |
| RTL against netlist (rtl) | pass | pass | pass (rerun by hand) | met |
| Synthesized logic cells | <= 200,000 | 99,899 (sign-off's synth_cells); size passes | 99,767 in its size check; passes | met |
| Die area (goal) | <= 4,610,000 um2 | 4,609,112 um2 (2,622.24 x 1,757.70 um) | same outline | met |
| Utilization (own check) | 56% within 2 points | 57.8% (run 18: 58.5%) | frozen (run 18's base: 58.5%) | met (base), open (ECO) |
| Aspect ratio, pin sides, orientation, layers (own check) | 3:2, as specified | 1.500, all pass | frozen | met |
| Placed instances (own check) | about 123,000, within 15% | 125,277 | 124,902 (run 18's 124,665 + 552 - 315) | met |
| SRAM clock lead (own check) | 0.90 to 1.00 ns slow | 0.891 ns at u_smp_buf1 (fail), the other nine 0.926 to 0.977 ns slow; 0.377 to 0.458 ns fast; hold met at every SRAM input | clock tree frozen (run 18's base: 0.903 to 0.992 ns) | open (base) |
| Scan flush, four-state run (own checks) | pass | pass, 8 chains | not run | met |
| Burst period, latency | <= 3,950, <= 5,000 cycles | 3,038 and 4,402 cycles (bench passes) | same bench figures | met |
| Moved plus resized cells (ECO) | <= 300 | -- | 0 moved, 0 resized | met |
| Full `signoff run` | SIGNOFF PASS | SIGNOFF FAIL, 25 pass: electrical and clocks fail on run 18's stale pending rows alone; slack open | SIGNOFF OPEN, 26 pass (rerun by hand): slack, electrical, clocks open | open |

Each open item stands in signoff/pending with its figure and cause.
runs/runs.rst lists every run, and runs/signoff.csv holds the figures of
the last recorded sign-off runs (run 19 for the base revision, run 18 for
the ECO revision).

Three mutants survive the bench in the sign-off runs of runs 11 and 14 to
19 (run 19: 47 of 50 caught) and are the known weaknesses:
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
and its setup classes.

## Revisions and hand-off

The ECO revision is built from the base revision's routed database by
`make eco-function` (flow/eco_function.tcl): the patches in eco/ are applied
to a copy of the sources under build/eco, the patched RTL is synthesized,
its difference from the base netlist is placed beside the sorter and
buffered and sized with the existing cells held, except up to 200
combinational cells on the patch's paths that may be resized (since
commit fa21c33, not yet in a full run), and the changed nets are routed
again, with macros, pins, power grid and clock tree frozen.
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
doc/integration.rst describes them with the figures of release 1.0 (run 14);
it was not brought up to runs 18 and 19.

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
gate-level runs. From a clean clone with an empty HOME it passed in 959 s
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
