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

<img src="runs/routed_run18.png" alt="Routed layout of run 18" width="480">

Routed layout of run 18 (commit 1123e50): sample buffers on the west edge,
Gram banks on the east edge with their read and write-data registers in the
channels, u_cand_mem and u_surv_mem on the north edge.

## Status

Neither revision is signed off. Release 1.0 is the tag v1.0 (run 14).
Run 18 is the latest `make signoff`, at 10 threads, from a clean clone of
commit 1123e50 (runs/18_eco_rounds_pass.rst). Its build folder began with
run 17's outputs of synthesis to detailed route, whose scripts and
constraints are unchanged since, so make began at the closure ECO; the
figures of those stages are run 17's.

Against run 17 (the ECO stage now runs two rounds with an extraction
between, keeps a setup margin in hold repair, counts SRAM trim buffers at
the delay they gave, and repairs the scan enable's buffer tree):

- setup went from -0.219 ns (15 endpoints) to -0.602 ns, but at 7
  endpoints and 0.808 ns in all; the worst path runs through one hold cell
  that stood 503 um from its loads and took 1.390 ns.
- hold is met at the slow corner (run 17: -0.474 ns) and misses by 0.070
  ns at the fast corner at 5 endpoints (run 17: -0.457 ns, 93), between
  count registers that the second round hung on different clock buffers.
- slew misses fell from 45 to 4 and capacitance misses from 15 to 0.
- clock slew fell from 617.8 to 252.5 ps (7 pins; limit 150) and port skew
  from 0.616 to 0.540 ns (3 of 183 port registers; limit 0.5).
- no net breaks the antenna rule. The antenna check fails only because
  the pending row of run 17 still stood, and that row is now gone.
- the SRAM clock lead passes at both corners (0.903 to 0.992 ns slow), and
  `make signoff` now runs that check.
- rtl, DRC (3,958 s), LVS, bench, gatesim, mutants, power (90.1 mW) and IR
  drop pass as before. Utilization is 58.5% against 56% within 2 points.

The base sign-off run of run 18 ended:

```
SIGNOFF FAIL crabeater_mud (not signed off): 24 passed; failed: antenna; open: slack, clocks, electrical
FAIL  antenna      pending/*: nothing fails under the pending row crabeater_mud:antenna: remove the row
OPEN  slack        setup -0.60193 ns func slow, 7 of 25856 endpoints, 0.808 ns in all; hold -0.069783 ns fast, 5 endpoints
OPEN  electrical   4 slew pins over at the slow corner (u_front.buffer_address[7]_reg/D 2.648 ns); no capacitance miss
OPEN  clocks       port skew 0.54024 ns at u_front.u_sample_port.write_data0[4]; clock slew 252.46 ps typical, 7 pins
PASS  drc          3 of 3 items passed, 3958 s
```

The 24 that pass are rtl, DRC, LVS, goals, size, placement, structure,
grid, crossings, design, equiv, parasitics, corners, macros, bench (16 of
16), gatesim (24 of 24), constrained, exceptions, sdc, power (90.1 mW),
coverage, routing, mutants (47 of 50) and IR drop. The lock check is not
applicable in a clone outside the workspace that holds the lock. Of the
own checks, ECO room, four-state run and SRAM clock lead pass; layout
fails on utilization alone; the scan flush failed in the run because the
copied build folder lacked global placement's scan-chain report, and
passed when run by hand on the same final netlist once the report (from
the same global placement) was in place.

The ECO revision's sign-off run that make started was killed for want of
memory while a CI run and an ECO trial ran beside it (runs/18_eco_rounds_pass.rst,
section 5); the same command was run again by hand on the same files:

```
SIGNOFF OPEN crabeater_mud_eco (not signed off): 26 passed; open: slack, clocks, electrical
OPEN  slack        setup -0.84865 ns func slow, 65 of 25858 endpoints, 18.2 ns in all; hold -0.068458 ns fast, 5 endpoints
OPEN  electrical   the base revision's 4 slew pins; no capacitance miss; fanout met
OPEN  clocks       the base revision's clock slew (252.84 ps typical) and port skew (0.53985 ns)
```

Its worst setup path is the base revision's, 0.25 ns worse after the
revision's reroute; the patch's own paths miss by about 0.6 ns (run 17:
0.631 ns).

After run 18, three variants of the ECO stage were run by hand at 4
threads; sign-off was run on none of them:

- a third round on run 18's ECO database: setup -0.234 ns (TNS 0.27 ns),
  hold -0.082 ns fast, 2 slew misses (finish report);
- hold cells placed beside their loads (88772b1), now in make's two
  rounds: on run 18's routed database the two rounds ended at setup
  -0.337 ns and hold -0.146 ns fast (finish report), against run 18's
  -0.602 and -0.070 ns;
- a last round on that result that leaves the clock trees as routed
  (ECO_CLOCK_EDITS=0, ed93fb2): setup -0.383 ns, one hold endpoint at
  -0.162 ns fast, 2 slew misses. It is not in make.

The figures of these trials are in runs/18_eco_rounds_pass.rst, section 6.
Two clock-tree trials, a tree per macro channel and smaller clock buffers,
gave worse trees at the clock-tree stage and were not taken (section 3 of
that record, with the routed clock nets that detour round the Gram banks).

The table compares the targets with the latest measurement: run 18's full
sign-off runs of both revisions unless named otherwise. The ECO revision
was built by the same make (552 cells added, 315 removed, 0 moved or
resized, 0 DRC, 0 antenna nets; ECO bench, ECO checks and the CTRL leaf
check pass).

| Target | Limit | Base revision (run 18) | ECO revision (run 18) | State |
|---|---|---|---|---|
| Setup, func and shift, slow and fast | >= 0 | -0.602 ns func slow, 7 endpoints, 0.808 ns in all (run 17: -0.219 ns, 15) | -0.849 ns func slow, 65 endpoints: the base's worst path 0.25 ns worse, the patch's paths about -0.6 ns | open |
| Hold, func and shift | >= 0 | met slow; -0.070 ns fast, 5 endpoints, count registers (run 17: -0.474 / -0.457 ns) | the base's: -0.068 ns fast, 5 endpoints | open |
| Slew, capacitance, fanout | Liberty limits | 4 slew misses slow, no capacitance miss; fanout met (run 17: 45 and 15) | the base's 4 slew misses; no capacitance miss; fanout met with the new CTRL flop | open |
| Clock slew, port skew | 150 ps typical, 0.5 ns | 252.5 ps at 7 pins; port skew 0.540 ns, 3 of 183 (run 17: 617.8 ps, 0.616 ns) | the base's: 252.8 ps at 7 pins; port skew 0.540 ns | open |
| Antenna | ratio <= 200 | no net over (the stale pending row failed the item) | pass | met |
| Global-route overflow, DRC | 0 | 0 overflow (run 17's global route), 0 detailed-route violations; DRC and LVS pass | 0 violations in its detailed route; DRC (5,070 s) and LVS pass | met |
| RTL against netlist (rtl) | pass | pass | pass (rerun by hand) | met |
| Synthesized logic cells | <= 200,000 | 99,899 (sign-off's synth_cells); size passes | 99,767 in its size check; passes | met |
| Die area (goal) | <= 4,610,000 um2 | 4,609,112 um2 (2,622.24 x 1,757.70 um) | same outline | met |
| Utilization (own check) | 56% within 2 points | 58.5% (58.0% at global route) | frozen | open |
| Aspect ratio, pin sides, orientation, layers (own check) | 3:2, as specified | 1.500, all pass | frozen | met |
| Placed instances (own check) | about 123,000, within 15% | 124,665 | 124,902 (124,665 + 552 - 315) | met |
| SRAM clock lead (own check) | 0.90 to 1.00 ns slow | 0.903 to 0.992 ns slow, 0.388 to 0.469 ns fast; hold met at every SRAM input | clock tree frozen | met |
| Scan flush, four-state run (own checks) | pass | pass, 8 chains (scan flush run by hand, see Status) | not run | met |
| Burst period, latency | <= 3,950, <= 5,000 cycles | 3,038 and 4,402 cycles | same bench figures | met |
| Moved plus resized cells (ECO) | <= 300 | -- | 0 moved, 0 resized | met |
| Full `signoff run` | SIGNOFF PASS | SIGNOFF FAIL, 24 pass: antenna (stale row) fails; slack, electrical, clocks open | SIGNOFF OPEN, 26 pass (rerun by hand): slack, electrical, clocks open | open |

Each open item stands in signoff/pending with its figure and cause.
runs/runs.rst lists every run, and runs/signoff.csv holds the figures of
the last recorded sign-off runs (run 18, both revisions).

Three mutants survive the bench in the sign-off runs of runs 11, 14, 15, 16,
17 and 18 (run 18: 47 of 50 caught) and are the known weaknesses:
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
buffered and sized with every existing cell held, and the changed nets are
routed again, with macros, pins, power grid and clock tree frozen.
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
it was not brought up to run 18.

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
gate-level runs. From a clean clone with an empty HOME it passed in 1,393 s
on commit 838dd3e (10 of 10 steps, alone), in 1,324 s
on commit 6a9ca36 (10 of 10 steps, beside run 18's sign-off runs), in 1,024 s
on commit 6368162 (10 of 10 steps), in 1,095 s on commit 4c5cd1d and in
1,296 s on f15c602 (10 of 10 steps each, beside
run 16's stages), in 891 s
on commit 593f7c5 (10 of 10 steps, beside run 15's hand-off views), in
1,250 s on 3f7a9ea and in 1,185 s on commit 65f9f0b, the tag v1.0.
