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

<img src="runs/routed_run17.png" alt="Routed layout of run 17" width="480">

Routed layout of run 17 (commit 4b54022): sample buffers on the west edge,
Gram banks on the east edge with their read and write-data registers in the
channels, u_cand_mem and u_surv_mem on the north edge.

## Status

Neither revision is signed off. Release 1.0 is the tag v1.0 (run 14).
Run 17 is the latest `make signoff` from a clean clone, at 10 threads
(runs/17_port_clock_pass.rst). Its clone was taken at 7f30892 and advanced
before the clock-tree stage (236b03e) and before the ECO stage (4b54022);
the run of record is 4b54022, whose changes after 236b03e touch only the
ECO stage.

Against run 16:

- setup went from -3.378 to -0.219 ns (TNS 92.2 to 1.6 ns, 15 endpoints):
  the ECO stage no longer puts buf_1 fanout buffers on long routed nets
  (13764bd), and every stage now reads the constraints after its
  parasitics, as sign-off does. Read before them, the port budgets counted
  from a register 0.51 ns (slow) and 0.31 ns (fast) after sign-off's mean
  (236b03e).
- the ECO stage's hold repair takes delay cells: 794 hold cells against
  2,292 buffers. The slew misses fell from 83 to 45 and the capacitance
  misses from 32 to 15.
- the lane leaf's 631 ps of clock slew is cured (a far register gets a
  leaf buffer of its own), and the CTRL leaf keeps a free pin for the ECO
  revision's new bit (the clock-tree stage leaves it at 7 loads).
- rtl, DRC, LVS, bench, gatesim, mutants, power (90.2 mW) and IR (0.101%)
  pass as before.
- but hold misses by 0.474 ns (slow) and 0.457 ns (fast, 93 endpoints),
  clock slew is 617.8 ps at count_packets_out[13] and port skew 0.616 ns at
  count_packets_out[15]: the ECO stage hung the late count registers on new
  clock buffers whose routed wires (0.351 pF) it did not see, since its
  repairs time the nets they create without wires. One net breaks the
  antenna rule (ratio 207.44 against 200) after the ECO's two antenna
  rounds, and utilization is 58.4% (the global-route database already stood
  at 58.0%).

The ECO stage now runs in two rounds with an extraction between, so that
the second round sees the first round's cells and clock buffers as routed
(flow/eco.tcl, flow/flow.mk); a trial of the second round on run 17's ECO
database is in runs/17_port_clock_pass.rst, section 7. That change has not
been through `make signoff`.

The base sign-off run of run 17 ended:

```
SIGNOFF FAIL crabeater_mud (not signed off): 24 passed; failed: antenna; open: slack, clocks, electrical
FAIL  antenna      net33335 on Metal3, ratio 207.44 (at most 200)
OPEN  slack        setup -0.21864 ns func slow, 15 of 25856 endpoints; hold -0.47382 ns slow, -0.45742 ns fast
OPEN  electrical   45 slew and 15 capacitance pins over at the slow corner
OPEN  clocks       617.78 ps clock slew typical, port skew 0.616 ns
```

The 24 that pass are rtl, DRC, LVS, goals, size, placement, structure,
grid, crossings, design, equiv, parasitics, corners, macros, bench (16 of
16), gatesim (24 of 24), constrained, exceptions, sdc, power (90.2 mW),
coverage, routing, mutants (47 of 50) and IR drop (0.101%). The lock check
is not applicable in a clone outside the workspace that holds the lock.

The ECO revision's sign-off run of run 17 ended:

```
SIGNOFF OPEN crabeater_mud_eco (not signed off): 26 passed; open: slack, clocks, electrical
```

The table compares the targets with the latest measurement: run 17's full
sign-off runs of both revisions unless named otherwise. The ECO revision
was built by the same make (555 cells added, 315 removed, 0 moved or
resized, 0 DRC, 0 antenna nets; ECO bench, ECO checks, equiv and frozen
pass).

| Target | Limit | Base revision (run 17) | ECO revision (run 17) | State |
|---|---|---|---|---|
| Setup, func and shift, slow and fast | >= 0 | -0.219 ns func slow, 15 endpoints (run 16: -3.378 ns) | -0.631 ns at the patch's paths, 66 endpoints | open |
| Hold, func and shift | >= 0 | -0.474 ns slow, -0.457 ns fast (93 endpoints), count registers | the base's misses | open |
| Slew, capacitance, fanout | Liberty limits | 45 slew, 15 capacitance misses slow; fanout met | 50 slew, 14 capacitance; fanout met (CTRL leaf 8) | open |
| Clock slew, port skew | 150 ps typical, 0.5 ns | 617.8 ps at 21 pins; port skew 0.616 ns | the base's | open |
| Antenna | ratio <= 200 | 1 net, ratio 207.44 | pass | open |
| Global-route overflow, DRC | 0 | 0 overflow, 0 detailed-route violations; DRC and LVS pass | 0 violations in its detailed route; DRC and LVS pass | met |
| RTL against netlist (rtl) | pass | pass | pass | met |
| Synthesized logic cells | <= 200,000 | 99,899 (sign-off's synth_cells; 99,909 in synthesis's own report); size passes | size passes | met |
| Die area (goal) | <= 4,610,000 um2 | 4,609,112 um2 (2,622.24 x 1,757.70 um) | same outline | met |
| Utilization (own check) | 56% within 2 points | 58.4% (58.0% at global route) | frozen | open |
| Aspect ratio, pin sides, orientation, layers (own check) | 3:2, as specified | 1.500, all pass | frozen | met |
| Placed instances (own check) | about 123,000, within 15% | 124,443 | 124,692 in its netlists | met |
| SRAM clock lead, slow corner (own check) | 0.90 to 1.00 ns | 1.005 ns at u_smp_buf1, the other nine 0.937 to 0.992 ns; hold met at every SRAM input (run by hand) | clock tree frozen | open (run 16: met) |
| Scan flush, four-state run (own checks) | pass | pass, 8 chains | not run | met |
| Burst period, latency | <= 3,950, <= 5,000 cycles | 3,038 and 4,402 cycles | same bench figures | met |
| Moved plus resized cells (ECO) | <= 300 | -- | 0 moved, 0 resized; frozen passes | met |
| Full `signoff run` | SIGNOFF PASS | SIGNOFF FAIL, 24 pass: antenna fails; slack, electrical, clocks open | SIGNOFF OPEN, 26 pass: slack, electrical, clocks open | open |

Each open item stands in signoff/pending with its figure and cause.
runs/runs.rst lists every run, and runs/signoff.csv holds the figures of
the last recorded sign-off run. The ECO stage of the functional revision
now places the patch by its drivers and sizes and buffers only the patch;
on run 15's database that took its setup from -5.716 to -1.305 ns with 0
existing cells moved or resized (runs/16_closure_pass.rst, section 3).

Three mutants survive the bench in the sign-off runs of runs 11, 14, 15, 16
and 17 (run 17: 47 of 50 caught) and are the known weaknesses:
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
run 15's, run 16's and run 17's `make signoff` wrote and read back the
views of both revisions clean (the fault case failing as expected in runs
15 to 17).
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
gate-level runs. From a clean clone with an empty HOME it passed in 1,024 s
on commit 6368162 (10 of 10 steps), in 1,095 s on commit 4c5cd1d and in
1,296 s on f15c602 (10 of 10 steps each, beside
run 16's stages), in 891 s
on commit 593f7c5 (10 of 10 steps, beside run 15's hand-off views), in
1,250 s on 3f7a9ea and in 1,185 s on commit 65f9f0b, the tag v1.0.
