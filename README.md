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

<img src="runs/routed_run14.png" alt="Routed layout of run 14" width="480">

Routed layout of run 14 (RTL of commit 86b4e94, flow of commit d57185a):
sample buffers on the west edge, Gram banks on the east edge with their read
and write-data registers in the channels, u_cand_mem and u_surv_mem on the
north edge.

## Status

Release 1.0 is the tag v1.0, and neither revision is signed off. Run 14
made its figures from the RTL of commit 86b4e94, the flow of commit d57185a
and the sign-off configuration of commit ae7e3ed. The commits between
d57185a and the tag change only documents, run records, the pending list,
the ECO stage and its configuration, and the Makefile's `signoff` target, so
make rebuilds run 14's base database from the tag. Run 14 built the base revision from a clean clone of
the repository with an empty build folder (`make gds`, every stage at 8
threads), then ran the project's own checks by make and `signoff run
signoff/crabeater_mud.toml --record` in full on the result
(runs/14_closure_pass.rst).

The full sign-off run of run 14 gave SIGNOFF OPEN: 24 checks pass (DRC,
LVS, routing, rtl, equiv, gatesim 24/24, bench 16/16, coverage, mutants,
size, goals, power 83.5 mW, IR drop 0.118% among them) and antenna, slack,
clocks and electrical are open, each on the pending list.

Against run 11, the last full pass before it, failing setup endpoints fell
from 320 (-1.947 ns) to 22 (-0.640 ns). Four of run 11's five leading setup
classes are gone, through register copies of the cross-die control
registers (specification, section 8.4), Gram channel registers placed in
their channel, placement and clock-tree wire RC fitted to sign-off's
extraction, and repair at global route. The SRAM input pins' slew,
capacitance and antenna misses are gone, since every SRAM input has a buffer
of its own beside the pin. The outline is fixed at 2,602.08 x 1,735.02 um of
core (56.4% utilization on the final database).

Open, each in signoff/pending with its figure and cause:

- setup -0.640 ns at the slow corner, 22 endpoints, 18 of them in the
  residual's 20-bit add, clip and fold (logic depth, mapped as a ripple);
- hold -0.045 ns (func, fast, 4 scan links) and -0.388 ns (shift, fast,
  scan_in[6] into one Gram bank read register with 884 ps of clock slew);
- clock slew at 8 registers and port skew 0.537 ns at 2 of 183 port
  registers;
- 13 slew and 30 capacitance misses at the slow corner (Gram write-data
  clock gates' scan enable, the Gram write-data registers that drive both
  banks of a channel);
- 4 antenna nets;
- the SRAM clock lead of three macros (0.882 to 1.002 ns against 0.90 to
  1.00 ns), an own check.

The ECO revision was built by `make eco-function` from run 14's final
database in the same clone (671 cells added, 433 removed, 0 existing cells
moved or resized, 0 DRC violations) and passes its own checks (moved and
resized count, supply wiring on Metal1 to Metal5, CTRL bit 4 on the CTRL
bits' clock leaf). A partial sign-off run (`--only
frozen,equiv,routing,antenna,slack,size`) passes frozen, equiv and size and
finds setup -2.150 ns at 214 endpoints and 2 antenna nets: the patch is 602
logic cells against the planned 60 gates, because the RTL patch rewrites
every sorter update and renames 66 sorter registers. No full sign-off run
was made on the ECO revision, so it is not signed off either
(runs/14_closure_pass.rst, section 5).

The table compares the targets with the latest measurement. Base figures
are run 14's unless named otherwise.

| Target | Limit | Base revision | ECO revision | State |
|---|---|---|---|---|
| Setup, func and shift, slow and fast | >= 0 | -0.640 ns func slow, 22 endpoints; shift met | -2.150 ns func slow, 214 endpoints (partial run) | open |
| Hold, func and shift | >= 0 | -0.045 ns func fast; -0.388 ns shift fast | -0.043 ns func fast; -0.361 ns shift fast (partial run) | open |
| Slew, capacitance, fanout | Liberty limits | 13 slew, 30 capacitance misses slow; fanout met | not run | open |
| Clock slew, port skew | 150 ps typical, 0.5 ns | 884 ps at 8 pins; 0.537 ns at 2 port registers | not run | open |
| Antenna | ratio <= 200 | 4 nets | not run | open |
| Global-route overflow, DRC | 0 | 0 overflow, 0 detailed-route violations | 0 violations in its detailed route | met |
| Synthesized logic cells | <= 200,000 | 98,229 | 98,345 | met |
| Die area (goal) | <= 4,610,000 um2 | 4,609,112 um2 (2,622.24 x 1,757.70 um) | same outline | met |
| Utilization, aspect ratio, pin sides, orientation, layers | 56%, 3:2, as specified | 56.4%, 1.500, all pass | frozen | met |
| Placed instances (own check) | about 123,000, within 15% | 123,204 | 123,442 (671 added, 433 removed) | met |
| SRAM clock lead, slow corner (own check) | 0.90 to 1.00 ns | 0.882 to 1.002 ns, 3 of 10 outside; hold met at every SRAM input | clock tree frozen | open |
| Scan flush, four-state run (own checks) | pass | pass, 8 chains | not run | met |
| Burst period, latency | <= 3,950, <= 5,000 cycles | 3,038 and 4,390 cycles | same bench figures | met |
| Moved plus resized cells (ECO) | <= 300 | -- | 0 moved, 0 resized | met |
| Full `signoff run` | SIGNOFF PASS | SIGNOFF OPEN (run 14): 24 pass, 4 open | partial run: frozen, equiv, routing, size pass; antenna and slack fail | open |

Runs 13 and 14 are recorded in runs/; runs/runs.rst lists every run and
runs/signoff.csv holds run 14's sign-off figures. A faster residual, squarer
and multiplier final add (one register stage each, bit-exact, latency 4,402
cycles) is prepared on the branch next-logic-depth and has not been placed or
routed. The root cause found there is that ABC reads the kit's 200k
wire-load model and maps every adder for area.

Three mutants survive the bench in the sign-off runs of runs 11 and 14 (90%, 27 of 30;
control logic 20 of 20) and are the known weaknesses:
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
(runs/long_nets_run11.txt).

## Revisions and hand-off

The ECO revision is built from the base revision's routed database by
`make eco-function` (flow/eco_function.tcl): the patches in eco/ are applied
to a copy of the sources under build/eco, the patched RTL is synthesized,
its difference from the base netlist is placed beside the sorter, and the
changed nets are routed again, with macros, pins, power grid and clock tree
frozen. `make eco-rtl-checks` runs the ECO bench and its fault cases, and
`make eco-checks` the ECO database's own checks. Its sign-off configuration
is signoff/crabeater_mud_eco.toml.

`make handoff` writes the hand-off views of both revisions (GDS, LEF
abstract, Liberty per mode and corner, netlists with and without supply
pins, SPEF per corner, SDC per mode) into `build/flow/handoff/base` and
`build/flow/handoff/eco`, and reads each back with the tool that consumes
it. Both revisions' views of run 14 were written and read back clean.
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
gate-level runs. From a clean clone with an empty HOME it passed in 1,185 s
on commit 65f9f0b, the tag v1.0 (10 of 10 steps), and in 939 s on ae7e3ed.
