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

<img src="runs/routed_run16.png" alt="Routed layout of run 16" width="480">

Routed layout of run 16 (commit f15c602, ECO stage of bbfad48): sample
buffers on the west edge, Gram banks on the east edge with their read and
write-data registers in the channels, u_cand_mem and u_surv_mem on the
north edge.

## Status

Neither revision is signed off. Release 1.0 is the tag v1.0 (run 14).
Run 16 is the latest `make signoff` from a clean clone, at 10 threads
(runs/16_closure_pass.rst). Its global route and later stages ran from
commit f15c602, and its ECO stage from bbfad48, which changes only later
stages' scripts and documents; its synthesis, placement and clock tree
came from a first clone at c75bf3e, whose inputs to those stages are the
same.

Against run 15:

- rtl passes. The multiplier's top column held the 2^31 correction alone
  in a register with a constant input, which synthesis removed; the bit now
  enters the final add (commit db0d864).
- antenna passes. The ECO stage has antenna rounds again (repair_antennas
  needs its own `-allow_congestion` flag on the ECO's congested grid, which
  was the cause of DRT-0352 in run 15).
- the SRAM clock lead passes at both corners (0.938 to 0.992 ns slow),
  measured on the SPEF that sign-off gives each corner.
- the taps class of run 15 is gone (commit c75bf3e registers the masked tap
  sums a cycle ahead), and global route ended at -0.311 ns (run 15:
  -0.973 ns) with 0 overflow.
- but the finished database misses setup by 3.378 ns (u_estimator.gram_bank_q
  into the Gram channel registers, buf_1 stages of 1.6 to 1.8 ns on long
  routed nets), hold by 0.313 ns at the fast corner, has 83 slew and 32
  capacitance misses, 631 ps of clock slew at one lane leaf and 0.557 ns of
  port skew, and 58.5% utilization against 56% within 2 points. Global
  route no longer repairs register-launched hold (its single-threaded
  repair had not ended after 90 minutes in run 16's first clone), so the
  ECO stage inserted 2,292 hold buffers and its incremental route ended
  congested. The worst setup path met (+0.012 ns) on the routed database
  before the ECO stage: the stage's repair_design split the 364 fF net of
  gram_bank_q[1] with buf_1 fanout buffers, which take 1.6 to 1.8 ns each
  on the routed wires. A trial with delay cells for hold (762 cells) gave
  the same worst path. With buf_1 and buf_2 barred from that repair
  (commit 13764bd), the stage on run 16's routed database gave -0.812 ns
  setup and TNS -9.2 at finish (runs/16_closure_pass.rst, section 10); it
  has not yet been through `make signoff`.

Run 15's finished database (setup -0.437 ns, hold met, 20 antenna nets, rtl
failing) remains the better base database; its figures are in
runs/15_logic_depth_pass.rst.

The base sign-off run of run 16 ended:

```
SIGNOFF FAIL crabeater_mud (not signed off): 23 passed; failed: rtl, antenna; open: slack, clocks, electrical
PASS  rtl          7 of 8 items passed  (fails only on its pending row, since removed)
FAIL  antenna      1 of 2 items passed  (fails only on its pending row, since removed)
OPEN  slack        setup -3.3778 ns func slow, 125 of 25856 endpoints
OPEN  electrical   83 slew and 32 capacitance pins over at the slow corner
OPEN  clocks       631.38 ps clock slew typical, port skew 0.557 ns
```

The 23 that pass are DRC, LVS, goals, size, placement, structure, grid,
crossings, design, equiv, parasitics, corners, macros, bench (16 of 16),
gatesim (24 of 24), constrained, exceptions, sdc, power (90.2 mW), coverage,
routing, mutants (47 of 50) and IR drop (0.099%). The lock check is not
applicable in a clone outside the workspace that holds the lock.

The table compares the targets with the latest measurement. Base figures
are run 16's full sign-off run unless named otherwise; the ECO revision's
are run 15's unless named run 16: run 16's ECO revision was built by the
same make (545 cells added, 315 removed, 0 moved or resized, 0 DRC, 0
antenna nets; ECO bench and own checks pass; equiv and frozen pass), and
its patch's own worst setup path is -0.480 ns (run 15: -5.716 ns). Its full
sign-off run had passed 23 checks, failed rtl only on its pending row (since
removed) and left electrical, slack and clocks open when this was written (one miss of its own: the CTRL
leaf buffer drives 9 pins against a fanout limit of 8); its DRC check and
verdict are not recorded.

| Target | Limit | Base revision (run 16) | ECO revision (run 15) | State |
|---|---|---|---|---|
| Setup, func and shift, slow and fast | >= 0 | -3.378 ns func slow, 125 endpoints (run 15: -0.437 ns) | run 16: -3.378 ns (the base's path), patch paths -0.480 ns (partial run) | open |
| Hold, func and shift | >= 0 | -0.313 ns fast, 38 endpoints (run 15: met) | met (partial run) | open |
| Slew, capacitance, fanout | Liberty limits | 83 slew, 32 capacitance misses slow; fanout met | base misses and 6 slew misses at patch cells (partial run) | open |
| Clock slew, port skew | 150 ps typical, 0.5 ns | 631.4 ps at 6 pins; port skew 0.557 ns | 384.4 ps at 5 pins; port skew met (partial run) | open |
| Antenna | ratio <= 200 | pass | none (partial run) | met in run 16 |
| Global-route overflow, DRC | 0 | 0 overflow, 0 detailed-route violations; DRC and LVS pass | 0 violations in its detailed route | met |
| RTL against netlist (rtl) | pass | pass | run 16: pass | met in run 16 |
| Synthesized logic cells | <= 200,000 | 99,899 (sign-off's synth_cells; 99,909 in synthesis's own report); size passes | run 16: size passes | met |
| Die area (goal) | <= 4,610,000 um2 | 4,609,112 um2 (2,622.24 x 1,757.70 um) | same outline | met |
| Utilization (own check) | 56% within 2 points | 58.5% | frozen | open |
| Aspect ratio, pin sides, orientation, layers (own check) | 3:2, as specified | 1.500, all pass | frozen | met |
| Placed instances (own check) | about 123,000, within 15% | 126,040 | 124,517 (466 added, 306 removed) | met |
| SRAM clock lead, slow corner (own check) | 0.90 to 1.00 ns | 0.938 to 0.992 ns; hold met at every SRAM input | clock tree frozen | met in run 16 |
| Scan flush, four-state run (own checks) | pass | pass, 8 chains | not run | met |
| Burst period, latency | <= 3,950, <= 5,000 cycles | 3,038 and 4,402 cycles | same bench figures | met |
| Moved plus resized cells (ECO) | <= 300 | -- | 0 moved, 0 resized; frozen passes | met |
| Full `signoff run` | SIGNOFF PASS | run 16: slack, electrical, clocks open | run 16, unfinished: rtl passes; electrical, slack, clocks open; DRC not reported | open |

Each open item stands in signoff/pending with its figure and cause.
runs/runs.rst lists every run, and runs/signoff.csv holds the figures of
the last recorded sign-off run. The ECO stage of the functional revision
now places the patch by its drivers and sizes and buffers only the patch;
on run 15's database that took its setup from -5.716 to -1.305 ns with 0
existing cells moved or resized (runs/16_closure_pass.rst, section 3).

Three mutants survive the bench in the sign-off runs of runs 11, 14, 15 and
16 (run 16: 47 of 50 caught) and are the known weaknesses:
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
run 15's and run 16's `make signoff` wrote and read back the views of both
revisions clean (run 15's fault case failing as expected).
doc/integration.rst describes them.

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
gate-level runs. From a clean clone with an empty HOME it passed in 1,095 s
on commit 4c5cd1d and in 1,296 s on f15c602 (10 of 10 steps each, beside
run 16's stages), in 891 s
on commit 593f7c5 (10 of 10 steps, beside run 15's hand-off views), in
1,250 s on 3f7a9ea and in 1,185 s on commit 65f9f0b, the tag v1.0.
