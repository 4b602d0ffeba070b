# Crabeater-MUD

Crabeater-MUD is the VAMOS paired-user joint detector of a 20-carrier GSM
base-station baseband chip. For each timeslot it takes a burst from two
receive antennas, finds the delay and the five-tap channel of both users with
a correlator, a lag sorter and a joint least-squares estimator, detects both
users in a 16-state joint trellis with per-survivor decision feedback, and
sends six-bit soft bits with each user's delay and residual on a 32-bit
valid/ready stream. It is one flat block, `crabeater_mud`, in IHP SG13G2 at
137 MHz (slow corner), with ten SRAM macros.

![Placement of run 06](runs/placed_run06.png)

Placement of run 06 (commit 9fafc88): sample buffers on the west edge,
Gram banks on the east edge with their read registers in the channels,
u_cand_mem and u_surv_mem on the north edge.

## Status

The design is **not signed off**. The RTL is complete at full size and
bit-exact against the reference model, and the function checks of the
sign-off pass. Placed timing misses the trial target by 0.47 ns and the size
check fails by 1,731 cells. The first pass after placement has reached the
clock tree and a global route that still overflows. Detailed routing, the
GDS and the full `signoff run` in both modes have not been done, and RTL
freeze is not declared.

The table compares the targets with the latest measurement and names the run
that made it (runs/runs.rst lists the runs).

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Setup at 7.299 ns after placement, slow corner, 5% derate | WNS >= -0.36 ns (trial), >= 0 at sign-off | -0.825 ns, TNS -11.7 ns | run 06 (9fafc88) | open |
| Setup after the clock tree | WNS >= 0 | -1.012 ns slow, +2.033 ns fast | run 06 clock-tree stage | open |
| Hold after the clock tree | >= 0 | +0.039 ns slow, +0.048 ns fast | run 06 clock-tree stage | met in the flow |
| SRAM clock lead at the slow corner | 0.9 to 1.0 ns | 0.82 to 0.95 ns after repair (sample buffers and u_cand_mem short) | run 06 clock-tree stage | open |
| Burst period at out_ready high | <= 3,950 cycles | 3,038 cycles | `make signoff-function` on 83ce8fc, bench `workload` | met |
| Latency, last sample to out_last | <= 5,000 cycles | 4,390 cycles | `signoff --only lock,design,bench` on the two-stage final add, bench `latency` | met |
| Bench, coverage, mutants | sign-off bars | bench 16/16, lines 99.4%, branches 98.5%, mutants 90% (27 of 30) and 95% in control logic | same run | met |
| Synthesized logic cells | <= 96,000 (1.5 x 64,000) | 97,731 | `signoff --only size` bar, run 06 synthesis | open |
| Instance count | about 32,000 | 109,761 placed (97,743 synthesized, 1,437 ties, 10,583 buffers) | run 06 | open |
| Utilization on the final database | 56% | 50% after placement (core 2,619 x 1,746 um) | run 06 | open, outline set at freeze |
| Aspect ratio, pin sides, macro orientation, halos, layers, scan chains | as specified | all pass | `make check-floorplan`, run 06 | met |
| Structure and crossings | sign-off checks | structure 7/7, crossings 8/8 | `signoff --only crossings,structure` on the run 04 placement | met there |
| Global-route overflow on Metal2 to Metal5 | 0 | 3,143 after the clock tree | run 06 global route | open |
| Static IR drop | <= 3% per rail | not reached | | open |
| DRC, LVS, equivalence, gate-level simulation, timing in both modes | clean | not run | | open |

The own gate-level runs pass in CI on the netlists of commit ee2ca34: the
scan flush shifts a marked pattern through all eight chains of the stitched
netlist (1,579 flops on six chains, 1,578 and 96), and the four-state run
finds no unknown control output after reset. The latency and
throughput FIGURE lines are judged by the sign-off goals, so the project has
no script of its own for them.

One bench run was changed for a design change, not for a miss: since the
estimator leaves every second cycle to the APB Gram port (design review D2),
a Gram write cut by an APB reset completes before the bridge leaves reset,
so `apb_reset` can no longer see a CTRL write wait behind it. The run now
requires the cut writes themselves and still checks CTRL and GRAM_ADDR after
each.

Measured bit error rates of the detector on the test vectors are in each
case's `info.txt`, and the causes of the error floor are in the
specification, section 2.11.

## Documents

| Document | Content |
|---|---|
| doc/specification.rst | function, arithmetic, units, memories, clocks, floorplan |
| doc/interface.rst | ports, packet, registers, Gram tables, reset and contention cases |
| doc/design_review.rst | review findings and the tests that cover them |
| doc/integration.rst | block view, supplies and the assumed chip-grid feed points, clocks, port budgets, test |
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
| signoff/ | sign-off configuration, locked limits and open items |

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
| `make signoff` | every stage to GDS, the own layout checks, then the full `signoff run` |

CI runs three lanes side by side: the model's vector check and the unit
benches; the sign-off function checks (lock, design, bench, coverage,
mutants); and the flow through global placement with the constraint,
floorplan and early sign-off checks, then the gate-level runs. From a clean
clone with an empty HOME it passed in 2,215 s on commit ee2ca34.
