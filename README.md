# Crabeater-MUD

Crabeater-MUD is the VAMOS paired-user joint detector of a 20-carrier GSM
base-station baseband chip. For each timeslot it takes a burst from two
receive antennas, finds the delay and the five-tap channel of both users with
a correlator, a lag sorter and a joint least-squares estimator, detects both
users in a 16-state joint trellis with per-survivor decision feedback, and
sends six-bit soft bits with each user's delay and residual on a 32-bit
valid/ready stream. It is one flat block, `crabeater_mud`, in IHP SG13G2 at
137 MHz (slow corner), with ten SRAM macros.

![Routed layout of run 09](runs/routed_run09.png)

Routed layout of run 09 (RTL of commit c7b2d1b, GDS streamed by KLayout):
sample buffers on the west edge, Gram banks on the east edge with their read
and write-data registers in the channels, u_cand_mem and u_surv_mem on the
north edge. The placement is in runs/placed_run09.png.

## Status

The design is **not signed off**. The RTL is complete at full size and
bit-exact against the reference model. It was frozen at commit 735c8c4 and
changed once since, for a report: the APB Gram read data is now registered in
each Gram channel (commit c7b2d1b, design review D6), which took the worst
global-route setup path from -6.1 to -1.9 ns and the overflow from 687 to 146.

Run 09 is the latest full pass: placement meets setup (+0.021 ns), the
detailed route converges to 3 violations (558 in run 07), and every SRAM
input meets hold on the routed database. The timing ECO did not complete in time for the
sign-off run (extraction in the ECO's own session had stripped the router's
patches, and its route exploded to 937,873 violations), so the database that
went to sign-off carries no ECO: setup -2.004 ns and hold -0.478 ns at the
slow corner with OpenRCX parasitics. With extraction in a session of its own,
the ECO then routed clean on the same database (0 violations, 1 antenna
net): setup -0.115 ns, hold +0.058 ns slow and -0.073 ns fast, and 8 of 10
SRAM leads inside 0.9 to 1.0 ns, by the flow's own report, not yet through
the sign-off. Run 10, with
a wider north Gram channel, routes globally with no overflow and is the
floorplan of the next pass. Run 09's full `signoff run --record` was ended by
the out-of-memory killer during its DRC deck: of the 20 checks that reported,
lock, placement, structure, grid, crossings, design, equiv, parasitics,
corners, constrained, exceptions, sdc, macros, bench and power pass, and size,
antenna, electrical, slack and clocks fail (runs/09). The last complete
sign-off run is run 07's (SIGNOFF FAIL). Every miss stands in signoff/pending
with its figure and reason.

The table compares the targets with the latest measurement and names the run
that made it (runs/runs.rst lists the runs).

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Setup at 7.299 ns after placement, slow corner, 5% derate | WNS >= -0.36 ns (trial), >= 0 at sign-off | +0.021 ns, TNS 0 | run 09 (c7b2d1b) | met |
| Setup after the clock tree | WNS >= 0 | -0.208 ns slow, +1.959 ns fast | run 09 clock-tree stage | open |
| Hold after the clock tree | >= 0 | -0.068 ns slow, -0.272 ns fast (scan paths) | run 09 clock-tree stage | open |
| SRAM clock lead at the slow corner | 0.9 to 1.0 ns | 0.933 to 1.389 ns on the routed database (3 of 10 inside), 0.933 to 1.024 ns after the ECO (8 of 10); every SRAM input meets hold, 0.161 ns or more | run 09, `scripts/measure_clock.tcl` | open |
| Burst period at out_ready high | <= 3,950 cycles | 3,038 cycles | bench `workload`, RTL c7b2d1b | met |
| Latency, last sample to out_last | <= 5,000 cycles | 4,390 cycles | bench `latency`, RTL c7b2d1b | met |
| Bench, coverage, mutants | sign-off bars | bench 16/16 (run 09 sign-off run, RTL c7b2d1b); coverage 3/3 and mutants 90% (27 of 30), 95% in control logic | coverage and mutants from run 07's sign-off run (RTL 735c8c4), not rerun since the bench grew | met on 735c8c4 |
| Synthesized logic cells | <= 96,000 (1.5 x 64,000) | 98,191 | run 09 synthesis | open, in signoff/pending |
| Instance count | about 32,000 | 119,779 placed on the final database | run 09 | open |
| Utilization on the final database | 56% | 54.1% (core 2,637 x 1,758 um) | run 09, `make layout-checks` | near |
| Aspect ratio, pin sides, macro orientation, layers | as specified | all pass | run 09, `make layout-checks` | met |
| Setup and hold on the routed database | >= 0 | setup -2.004 ns slow, hold -0.478 ns slow and -0.444 ns fast without ECO; -0.115 ns, +0.058 ns and -0.073 ns after the ECO | run 09 finish stage, OpenRCX (ECO database not signed off) | open |
| Global-route overflow on Metal2 to Metal5 | 0 | 0 | run 10 global route (4 threads) | met in run 10, not yet routed |
| Detailed-route DRC | 0 | 3 (Metal4 shorts of one lane clock net over Gram bank 1), 7 antenna nets; 0 and 1 after the ECO | run 09 detailed route and ECO | open |
| Full `signoff run` in both modes | SIGNOFF PASS | no verdict: ended by the out-of-memory killer; 15 pass and 5 fail (size, antenna, electrical, slack, clocks) of the 20 that reported | run 09 (RTL c7b2d1b; synthesis to detailed route with the scripts of c2879b3, finish of 25eb9b2) | open |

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

The sign-off's rtl check failed on run 07's netlist with 4,564 of 11,754
registers differing while equiv and gatesim passed. Synthesis had recoded
five state machines to one-hot under their RTL names, pulled a flop into a
ROM read port and replaced unreset flops whose next state is always 1 by
their constant, so the check could not pair the registers. Synthesis now
keeps the state coding and those flops (commit a839212), and the rtl check
passes on the synthesized netlist of the 735c8c4 RTL with it. Run 09 was
synthesized before that change, so its rtl check still fails.

The own gate-level runs pass on run 09: the scan flush shifts a marked
pattern through all eight chains of the final netlist (1,629 flops on six
chains, 1,626 and 96), and the four-state run on the synthesized netlist
finds no unknown control output after reset. CI runs both on the netlists
of its own global placement. The latency and throughput FIGURE lines are
judged by the sign-off goals, so the project has no script of its own for
them.

### RTL freeze

The RTL was frozen at commit 735c8c4, the RTL of run 07. After freeze, an
RTL change needs a reason from a report, a review finding or a failing test,
written in its commit message. The one change since, commit c7b2d1b, takes
its reason from the global-route timing of runs 07 and 08 (design review
D6). The size miss above is such a report: the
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
clone with an empty HOME it passed in 2,241 s on commit 8b6cc75 (5 of 5
lanes, beside a sign-off run on the same machine). Later commits change the
ECO stage (flow/eco.tcl, flow/extract.tcl and the ECO rule of flow/flow.mk),
signoff/pending and the documents; CI was not run again on them.
