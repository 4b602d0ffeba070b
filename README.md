# Crabeater-MUD

Crabeater-MUD is the VAMOS paired-user joint detector of a 20-carrier GSM
base-station baseband chip. For each timeslot it takes a burst from two
receive antennas, finds the delay and the five-tap channel of both users with
a correlator, a lag sorter and a joint least-squares estimator, detects both
users in a 16-state joint trellis with per-survivor decision feedback, and
sends six-bit soft bits with each user's delay and residual on a 32-bit
valid/ready stream. It is one flat block, `crabeater_mud`, in IHP SG13G2 at
137 MHz (slow corner), with ten SRAM macros.

![Routed layout of run 11](runs/routed_run11.png)

Routed layout of run 11 (RTL of commit c7b2d1b, GDS streamed by KLayout):
sample buffers on the west edge, Gram banks on the east edge with their read
and write-data registers in the channels, u_cand_mem and u_surv_mem on the
north edge. The placement is in runs/placed_run11.png.

## Status

The design is **not signed off**. The RTL is complete at full size and
bit-exact against the reference model. It was frozen at commit 735c8c4 and
changed once since, for a report: the APB Gram read data is now registered in
each Gram channel (commit c7b2d1b, design review D6).

Run 11 is the latest full pass (runs/11_full_pass.rst): the new synthesis
(commit a839212), run 10's floorplan, every stage to GDS at 8 threads, and a
complete `signoff run --record` of 4,090 s on the finished database, the
first complete one since run 07. Its verdict is SIGNOFF FAIL: 20 checks
pass, among them routing (0 violations), DRC, LVS, rtl, equiv, gatesim
(24/24), bench (16/16), coverage, mutants, power (82.6 mW) and IR drop
(0.14%); size, antenna (1 net), electrical (143 slew and 47 capacitance
misses), slack (setup -1.947 ns, hold -0.142 ns, func mode only; shift
passes) and clocks (412 ps of clock slew at 14 registers) are open and stand
in signoff/pending; rtl, routing, drc, lvs and record failed only on
pending rows left from run 07, which are removed since. With the current
pending list the same misses would give SIGNOFF OPEN; no run has shown it.

The routed misses come from long wires round the Gram banks that placement
parasitics never showed and that the ECO on the routed database could not
buffer, and from the flow timing the kit's nominal extraction where sign-off
scales capacitance by 1.12 and 0.88. Commit 1a9e6f5 adds repair with
global-route parasitics and a SPEF for each corner with sign-off's scaling,
and commit 05db275 splits slow clock leaves in the ECO. Run 12a took run
11's clock-tree database through them (runs/12_global_route_repair.rst),
and a partial `signoff run --only slack,electrical,clocks,antenna` on it
read setup -1.655 ns (309 endpoints, summed miss 164.1 ns against 114.5),
hold -0.065 ns, 14 slew and 17 capacitance misses (143 and 47 in run 11),
418 ps of clock slew at 12 registers and 1 antenna net. The repository's
flow is run 12a's; no full sign-off run was made on it. A further ECO
change (run 12b, buf_8 for weak buffers on failing paths) made setup worse
(-2.078 ns) and is reverted. The worst path spends 3 ns in five buf_1
fanout buffers of det_half_reg on long wires; the next pass must rebuild
that fanout tree before routing.

The table compares the targets with the latest measurement and names the run
that made it (runs/runs.rst lists the runs). Run 11 is the RTL of commit
c7b2d1b through the flow scripts of commit 3ca9033 (synthesis a839212, clock
tree 30fa95b, ECO 248bab6); run 12a is the same RTL and clock-tree database
through the global-route, extraction, ECO and finish scripts of commit
05db275, which are the repository's flow at HEAD.

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Setup at 7.299 ns after placement, slow corner, 5% derate | WNS >= -0.36 ns (trial), >= 0 at sign-off | -0.676 ns, TNS -10.6 | run 11 (c7b2d1b) | open |
| Setup and hold after the clock tree | >= 0 | setup -0.746 ns slow; hold +0.054 ns slow, +0.050 ns fast | run 11 clock-tree stage | open |
| SRAM clock lead at the slow corner | 0.9 to 1.0 ns | 0.902 to 0.990 ns on the routed database, all 10; every SRAM input meets hold, 0.119 ns or more (0.076 ns fast) | run 11, `scripts/measure_clock.tcl` | met |
| Burst period at out_ready high | <= 3,950 cycles | 3,038 cycles | sign-off goals, run 11 | met |
| Latency, last sample to out_last | <= 5,000 cycles | 4,390 cycles | sign-off goals, run 11 | met |
| Bench, coverage, mutants | sign-off bars | bench 16/16; lines 99.4%, branches 98.5%; mutants 90% (27 of 30), control logic 100% (20 of 20) | run 11 sign-off run | met |
| Synthesized logic cells | <= 96,000 (1.5 x 64,000) | 98,211 | run 11 sign-off run | open, in signoff/pending |
| Instance count | about 32,000 | 121,844 placed on the final database | run 11, `make layout-checks` | open |
| Utilization on the final database | 56% | 54.5% (core 2,637 x 1,758 um) | run 11, `make layout-checks` | near |
| Aspect ratio, pin sides, macro orientation, layers | as specified | all pass | run 11, `make layout-checks` | met |
| Global-route overflow on Metal2 to Metal5 | 0 | 0 | run 11 global route | met |
| Detailed-route DRC and antennas | 0 | 0 violations; 1 antenna net (sample-buffer data input, 305 against 200) | run 11 ECO and sign-off | open |
| Setup and hold at sign-off | >= 0 | setup -1.947 ns slow (320 endpoints), hold -0.142 ns slow and -0.075 ns fast, func; shift met | run 11 sign-off run | open |
| Electrical and clock checks | Liberty limits; clock slew <= 150 ps typical; port skew <= 0.5 ns | 143 slew and 47 capacitance misses; clock slew 412 ps at 14 pins; fanout and port skew pass | run 11 sign-off run | open |
| DRC, LVS, rtl, routing, equiv | pass | pass (DRC decks without density; SRAMs black boxes in LVS) | run 11 sign-off run | met |
| Sign-off slack, electrical, clocks, antenna with repair at global route | pass | setup -1.655 ns, hold -0.065 ns; 14 slew, 17 capacitance; clock slew 418 ps at 12 pins; 1 antenna net | run 12a partial sign-off run (flow of commit 05db275) | open |
| Full `signoff run` in both modes | SIGNOFF PASS | SIGNOFF FAIL: 20 pass, 5 open, 5 failed only on stale pending rows | run 11 (RTL c7b2d1b, flow of commit 3ca9033) | open |

Three mutants survive the bench in run 11's sign-off run (90%, 27 of 30;
control logic 20 of 20) and are listed here as its known weaknesses:
`u_front.u_correlator.e1_value` never reset (rtl/correlator.sv:437),
`u_front.u_operands.arrival[0]` stuck at 1 in a word-gate enable
(rtl/operand_fetch.sv:100) and `u_front.u_cand_port.recent_uses[2]` stuck at
0 in the candidate-use limit (rtl/cand_port.sv:42). The fourth of run 07,
`!write` stuck at 1 in the read-data register of regs (rtl/regs.sv:356), is
caught since the bench was extended.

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
passes on the synthesized netlist of the 735c8c4 RTL with it, and on run
11's netlist in its full sign-off run.

The own gate-level runs pass on run 11: the scan flush shifts a marked
pattern through all eight chains of the final netlist (1,628 flops on six
chains, 1,626 and 94), and the four-state run on the synthesized netlist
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
changes after freeze and carry that reason. Run 11's routed database
measures 1,813,752 um2 of standard cells without fill and decap (run 07's,
before any timing ECO: 1,790,807 um2); with the macros' 713,345 um2, 56%
utilization on a 3:2 outline needs a core of about 2,602 x 1,734 um
(4.51 mm2), against the 2,637 x 1,758 um core of the floorplan (54.5%).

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
clone with an empty HOME it passed in 918 s on commit 9877c7b (5 of 5
lanes; also on 38ec85d and 30fa95b). Later commits change only the
documents, and CI was not run again on them.
