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

<img src="runs/routed_run15.png" alt="Routed layout of run 15" width="480">

Routed layout of run 15 (RTL of merge b58b4c1, flow of commit 37a3917):
sample buffers on the west edge, Gram banks on the east edge with their read
and write-data registers in the channels, u_cand_mem and u_surv_mem on the
north edge.

## Status

Neither revision is signed off. Release 1.0 is the tag v1.0 (run 14). Run 15
is the first run of `make signoff` from a clean clone with an empty build
folder, at 12 threads: the clone was taken at commit c34a07f and advanced to
37a3917 before its ECO stage, and the commits between change only the ECO
stage's script, the ECO patch and documents, so make rebuilds run 15's base
database from 37a3917 (runs/15_logic_depth_pass.rst). Its base sign-off run
is the full `signoff run signoff/crabeater_mud.toml --record` that make
starts.

The base sign-off run of run 15 (3,863 s, DRC the longest) ended:

```
SIGNOFF FAIL crabeater_mud (not signed off): 23 passed; failed: rtl; open: antenna, slack, clocks, electrical
```

It passes DRC, LVS, goals, size, placement, structure, grid, crossings,
equiv, design, macros, parasitics, corners, bench (16 of 16), gatesim (24 of
24), constrained, exceptions, sdc, power (86.8 mW), routing, coverage,
mutants (47 of 50) and IR drop (0.16%). Antenna, electrical, slack and
clocks are open. The rtl check fails: the RTL-to-netlist register comparison
finds no netlist partner for the top column register of the multiplier
stage added after freeze, so the eight lanes' high_q[11] registers do not
compare (the bench and the gate-level runs pass on the same netlist).

Against run 14 (full run, SIGNOFF OPEN with the same four open), setup moved from -0.640 ns at 22 endpoints to -0.437 ns at 47, and
hold, port skew and the scan-in paths are now met:

- the residual add, the square bank and the estimator multiplier's final
  add have a register stage each (bit-exact, latency 4,402 cycles), and
  their setup classes are gone;
- the ECO stage splits port-register clock groups by span, so no scan-out
  register shares a clock buffer with registers 800 um away, and it repairs
  the scan-input paths with the shift values of scan_en and scan_mode.

Open, each in signoff/pending with its figure and cause:

- setup -0.437 ns at the slow corner, 47 endpoints, 43 of them from
  u_back.taps into the trellis feedback registers (a 12-stage ripple add,
  launched about 0.7 ns late behind the taps clock gate's branch);
- clock slew 384.5 ps at 5 registers of one Gram read leaf;
- 28 capacitance misses on long routed nets and one slew miss at a tied
  SRAM BIST input (three at the fast corner);
- 20 antenna nets, since the ECO stage no longer has an antenna round;
- the rtl check (8 multiplier registers, see above), which the merged
  register stages were not run against before their merge;
- the SRAM clock lead of u_cand_mem (0.873 ns against 0.90 to 1.00 ns), an
  own check.

The ECO revision of run 15 was built by the same `make signoff` after the
base sign-off run: the patch now keeps the sorter's registers and update
chain (416 gates and one register, no register renamed; run 14: 602 gates,
66 renamed; the plan said about 60, see the specification, section 9.1),
466 cells added, 306 removed, 0 existing cells moved or resized, 0 DRC
violations, 0 antenna nets. Its ECO bench (12 of 12) and own checks pass.
Partial sign-off runs pass frozen, equiv and size and find setup -5.716 ns
at 312 endpoints: the patch cells between the CTRL flop on the north side
and the sorter by the sample column drive long wires unsized. Its full
sign-off run, started by make, had passed 23 checks (LVS, antenna, frozen,
equiv, bench, gatesim, mutants and IR drop among them) and left electrical,
slack and clocks open, and failed rtl on the base revision's eight
multiplier registers, when this was written; its DRC check and its verdict
are not recorded (runs/15_logic_depth_pass.rst, section 5).

The table compares the targets with the latest measurement. Base figures
are run 15's full sign-off run unless named otherwise.

| Target | Limit | Base revision | ECO revision | State |
|---|---|---|---|---|
| Setup, func and shift, slow and fast | >= 0 | -0.437 ns func slow, 47 endpoints; shift met | -5.716 ns func slow, 312 endpoints (partial run) | open |
| Hold, func and shift | >= 0 | met in both modes at every corner | met (partial run) | met |
| Slew, capacitance, fanout | Liberty limits | 28 capacitance, 1 slew miss slow; 3 slew fast; fanout met | as the base, and 6 slew misses at patch cells (partial run) | open |
| Clock slew, port skew | 150 ps typical, 0.5 ns | 384.5 ps at 5 pins; port skew met | 384.4 ps at 5 pins; port skew met (partial run) | open |
| Antenna | ratio <= 200 | 20 nets | none (partial run) | open |
| Global-route overflow, DRC | 0 | 0 overflow, 0 detailed-route violations, DRC and LVS pass | 0 violations in its detailed route; DRC and LVS not run | met |
| Synthesized logic cells | <= 200,000 | 98,976 | size passes (partial run) | met |
| Die area (goal) | <= 4,610,000 um2 | 4,609,112 um2 (2,622.24 x 1,757.70 um) | same outline | met |
| Utilization, aspect ratio, pin sides, orientation, layers | 56%, 3:2, as specified | 57.6%, 1.500, all pass | frozen | met |
| Placed instances (own check) | about 123,000, within 15% | 124,357 | 124,517 (466 added, 306 removed) | met |
| SRAM clock lead, slow corner (own check) | 0.90 to 1.00 ns | u_cand_mem 0.873 ns, 1 of 10 outside; hold met at every SRAM input | clock tree frozen | open |
| Scan flush, four-state run (own checks) | pass | pass, 8 chains | not run | met |
| Burst period, latency | <= 3,950, <= 5,000 cycles | 3,038 and 4,402 cycles | same bench figures | met |
| Moved plus resized cells (ECO) | <= 300 | -- | 0 moved, 0 resized; frozen passes | met |
| Full `signoff run` | SIGNOFF PASS | run 15: rtl fails; antenna, electrical, slack, clocks open | run 15, unfinished: 23 pass; rtl fails; electrical, slack, clocks open; DRC not reported | open |

runs/runs.rst lists every run and runs/signoff.csv holds the figures of
the last recorded sign-off run. Synthesis maps short adders as ripples:
the kit's wire-load model is not the cause (the mapping is the same
without it), and ABC's own critical path of 12.9 ns, set by unbuffered
high-fanout nets, leaves its area recovery free to slow every shorter path
(runs/15_logic_depth_pass.rst, section 2).

Three mutants survive the bench in the sign-off runs of runs 11, 14 and 15
(run 15: 47 of 50 caught) and are the known weaknesses:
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
sign-off setup classes.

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
run 15's `make signoff` wrote and read back the views of both revisions
clean (its fault case failing as expected).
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
gate-level runs. From a clean clone with an empty HOME it passed in 891 s
on commit 593f7c5 (10 of 10 steps, beside run 15's hand-off views), in
1,250 s on 3f7a9ea and in 1,185 s on commit 65f9f0b, the tag v1.0.
