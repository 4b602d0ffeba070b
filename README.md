# Crabeater-MUD

Crabeater-MUD is the VAMOS paired-user joint detector of a 20-carrier GSM
base-station baseband chip. For each timeslot it takes a burst from two
receive antennas, finds the delay and the five-tap channel of both users with
a correlator, a lag sorter and a joint least-squares estimator, detects both
users in a 16-state joint trellis with per-survivor decision feedback, and
sends six-bit soft bits with each user's delay and residual on a 32-bit
valid/ready stream. It is one flat block, `crabeater_mud`, in IHP SG13G2 at
137 MHz (slow corner), with ten SRAM macros.

![Routed layout of run 07](runs/routed_run07.png)

Routed layout of run 07 (RTL of commit 735c8c4, GDS streamed by KLayout):
sample buffers on the west edge, Gram banks on the east edge with their read
and write-data registers in the channels, u_cand_mem and u_surv_mem on the
north edge. The placement is in runs/placed_run07.png.

## Status

The design is **not signed off**. The RTL is complete at full size,
bit-exact against the reference model, and frozen at commit 735c8c4 (see
below). The function checks of the sign-off pass. Run 07 meets the trial
timing target after placement (WNS -0.030 ns against -0.36 ns) and places
every SRAM clock pin inside its lead window after the clock tree. Its
global route leaves 703 overflows to detailed routing, and its detailed
route stops with about 540 Metal4 shorts over one Gram bank, caused by
cells placed in the gaps behind stacked macros; the floorplan now blocks
those gaps (run 08, judged at global route). The size check fails by 2,014
cells. Run 07 went through detailed routing (558 violations), GDS and one
full `signoff run` in both modes, without a timing ECO: lock, design, bench,
coverage, mutants, gatesim, equiv, structure, crossings, placement, grid,
macros, parasitics, corners, sdc, constrained, exceptions, power and ir
and goals pass; size, antenna, electrical, slack, clocks, lvs, routing, rtl,
drc and record fail (SIGNOFF FAIL) and stand in signoff/pending with their
figures (runs/07).

The table compares the targets with the latest measurement and names the run
that made it (runs/runs.rst lists the runs).

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Setup at 7.299 ns after placement, slow corner, 5% derate | WNS >= -0.36 ns (trial), >= 0 at sign-off | -0.030 ns, TNS -0.057 ns | run 07 (735c8c4) | trial target met |
| Setup after the clock tree | WNS >= 0 | -0.230 ns slow, +1.908 ns fast | run 07 clock-tree stage | open |
| Hold after the clock tree | >= 0 | +0.051 ns slow, +0.020 ns fast | run 07 clock-tree stage | met in the flow |
| SRAM clock lead at the slow corner | 0.9 to 1.0 ns | 0.901 to 0.949 ns after the clock tree (placement parasitics); -0.118 to 0.686 ns on the routed database, hold -0.958 ns at the Gram data pins | run 07, `scripts/measure_clock.tcl` | open |
| Burst period at out_ready high | <= 3,950 cycles | 3,038 cycles | run 07 full `signoff run` (RTL 735c8c4), bench `workload` | met |
| Latency, last sample to out_last | <= 5,000 cycles | 4,390 cycles | same run, bench `latency` | met |
| Bench, coverage, mutants | sign-off bars | bench 16/16, coverage 3/3, mutants 90% (27 of 30) and 95% in control logic | same run (line and branch figures 99.4% and 98.5% from `make signoff-function` on 83ce8fc) | met |
| Synthesized logic cells | <= 96,000 (1.5 x 64,000) | 98,014 | `signoff --only size` bar, run 07 synthesis | open, in signoff/pending |
| Instance count | about 32,000 | 112,588 placed (98,026 synthesized, 1,472 ties, 13,092 buffers) | run 07 | open |
| Utilization on the final database | 56% | 51% after placement (core 2,631 x 1,754 um) | run 07 | outline for 56% below |
| Aspect ratio, pin sides, macro orientation, halos, layers, scan chains | as specified | all pass | `make check-floorplan` on a global placement with run 08's floorplan, `make layout-checks` on run 07's final database | met |
| Setup and hold on the routed database | >= 0 | setup -9.253 ns slow, hold -0.958 ns slow and -0.527 ns fast (no ECO) | run 07 finish stage, OpenRCX | open |
| Global-route overflow on Metal2 to Metal5 | 0 | 703 (2,231 with the placer's derating) | run 07 global route | open |
| Detailed-route DRC | 0 | 558 (516 shorts, 544 on Metal4 over Gram bank 1) | run 07 detailed route | open |
| Full `signoff run` in both modes | SIGNOFF PASS | SIGNOFF FAIL: 20 pass, 10 fail (size, antenna, electrical, slack, clocks, lvs, routing, rtl, drc with 20 spacing errors, record), each in signoff/pending | run 07 (RTL 735c8c4, flow of 0b5f9df) | open |

Four mutants survived the bench in run 07's sign-off run and are listed
here as its known weaknesses: `u_front.u_correlator.e1_value` never reset
(rtl/correlator.sv:437), `u_front.u_operands.arrival[0]` stuck at 1 in a
word-gate enable (rtl/operand_fetch.sv:100),
`u_front.u_cand_port.recent_uses[2]` stuck at 0 in the candidate-use limit
(rtl/cand_port.sv:42), and `!write` stuck at 1 in the read-data register of
regs (rtl/regs.sv:356). The bench has since been extended for them, and the
sign-off's mutant check has not been run again on it.

Every run now checks that a write completes with the data of the last read
still on apb_prdata (*Crabeater-MUD interface*, section 4), and `registers`
checks it after writes of every kind. With the stuck `!write` made in a copy
of the RTL, `registers`, `workload`, `core_reset` and `apb_reset` fail.

`core_reset` now resets the core at 20 points of stage B and checks the
packet of the next burst after each. The lost reset of `e1_value` fails that
run only through the square bank's assertion that an idle source holds zero.
At the ports it changes nothing, because the next lag capture overwrites the
value before the residual unit uses the squarers. The sign-off's mutant runs
leave out assertions, so it is expected to survive there. A copy built with
`--no-assert` passes `core_reset`.

The other two cannot be caught at the ports. `recent_uses < 16` depends on
bit 4 alone, so bit 2 stuck at 0 leaves the compare unchanged. With its
arrival flag stuck at 1, the gate of user 2's word 3 would also load the
operand register in cycles in which that word waits for its grant. The
granted data still arrives last, and no fetch overlaps the estimator's use of
the operands. A probe in a copy of the RTL found no such wait in `workload`,
`gram_contention`, `core_reset` or `backpressure`. With either mutation made
in a copy of the RTL, all twelve runs pass.

The own gate-level runs pass in CI on the netlists of commit ee2ca34: the
scan flush shifts a marked pattern through all eight chains of the stitched
netlist (1,579 flops on six chains, 1,578 and 96), and the four-state run
finds no unknown control output after reset. The latency and
throughput FIGURE lines are judged by the sign-off goals, so the project has
no script of its own for them.

### RTL freeze

The RTL is frozen at commit 735c8c4, the RTL of run 07. After freeze, an
RTL change needs a reason from a report, a review finding or a failing test,
written in its commit message. The size miss above is such a report: the
next reductions (the trellis feedback table, fewer estimator lanes) would be
changes after freeze and carry that reason. Run 07's final database (before
any timing ECO) measures 1,790,807 um2 of standard cells without fill and
decap; with the macros' 713,345 um2, 56% utilization on a 3:2 outline needs
a core of about 2,590 x 1,727 um.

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
clone with an empty HOME it passed in 1,609 s on commit 01e734e (5 of 5
lanes).
