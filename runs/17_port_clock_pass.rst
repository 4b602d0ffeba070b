==========================================================
Run 17: constraint order, port clocks and the closure ECO
==========================================================

Run 17 is the third run of ``make signoff`` from a clean clone, at 10
threads. The clone was taken at commit 7f30892 and advanced before each
stage whose script had changed, as section 3 says; the run of record is
commit 4b54022 from the ECO stage on. Its first ECO stage started on the
older script and was stopped after six minutes; make then went on from
the ECO stage with the new one (its content stamp had changed).

1 Port budgets read before the parasitics
=========================================

The constraints place every port budget against the register whose clock
arrival lies nearest the mean when the SDC is read (at_mean_arrival, a
-reference_pin). Global route, the closure ECO and finish read the SDC
right after the database, before any wire was known. A session on run
16's final database (SPEF then SDC against SDC then SPEF) showed the
register chosen on wireless clock nets, u_estimator.bank_read_data[255],
at 3.392 ns slow and 1.578 ns fast once the SPEF was in, against means of
2.884 and 1.266 ns: 0.51 and 0.31 ns late. Every port path of those
stages was therefore timed against a shifted budget (the finish report's
smp_ant0_i[7] path of the small-buffer trial counted from 3.562 ns).
Sign-off reads the SPEF first. Commit 236b03e makes each stage read the
SDC after its parasitics: global route after the first estimate of the
routed wires, the ECO after the routed SPEF, finish after extraction; the
clock-tree stage's second reading follows a fresh placement estimate.

2 ECO stage, trials on run 16's routed database
================================================

Each trial ran flow/eco.tcl and flow/finish.tcl at 5 threads on a copy of
run 16's routed database, its SPEFs and scan report.

Hold
----

An STA session on the routed database (SDC after the SPEF, slow and fast
corners) found 365 hold endpoints below zero: 236 at scan data pins
(SCD) and 129 at D pins, 80 of those in the estimator lanes (to -0.295
ns). The worst, u_estimator.bank_address[6]/SCD at -0.634 ns, is a scan
link from access_read_data[31], on the register bank's gated tree (clock
at 2.52 ns slow), to a register on a late leaf of the main tree (3.70 ns),
whose trunk crosses two long routed nets (clkbuf_5_22_0 to clkbuf_6_45,
0.415 pF and 0.485 ns). The spread of the trees' arrivals, 2.74 to 3.47
ns with placement parasitics at the clock-tree stage (cts_timing.rpt of
run 17), is the cause; the chains are stitched by position, not by tree.
The ECO stage now lets hold repair use the kit's delay cells: 766 hold
cells in the first trial, against 2,292 buffers in run 16.

Port registers
--------------

The first trial kept run 16's way of hanging late port registers on an
ancestor net by a buffer at the registers. The finish report then read
setup -0.399 ns (TNS -1.642) and hold -0.535 ns slow, -0.449 ns fast,
all at registers so hung: count_packets_out[15] was clocked at 3.698 ns
through port_clock_eco_3 on clknet_3_5_1_clk_core_regs, whose net had
grown from 0.093 to 0.434 pF, and clknet_3_5_0 above it, which gained four
such buffers, brought clkbuf_3_5_1 0.591 ns of input slew. The ECO's hold
repair timed the new clock nets without wires (EST-0027) and did not see
it. A clock-only trial with placement estimates then tried sibling leaves
within 100 um: the count registers' region is late as a whole, so the
nearest leaves offered 0.53 to 0.61 ns.

Commit 4b54022 therefore moves a late port register to a sibling leaf only
when that reaches the 0.30 ns aim, and otherwise hangs it on an ancestor
whose pin lies within 400 um, with the buffer beside that pin, so that the
trunk net gains a stub and the buffer drives the way to its registers.
Either serves only when the expected arrival lies within 0.40 ns of the
mean; an overshoot does not (clknet_2_2_1 would have put four count
registers 0.69 ns early).

Clock slew, capacitance and the rest
------------------------------------

- The leaf of lane 0's clock that reached a lane 3 register
  (clknet_6_58_0, 0.770 ns slow at the register) was flagged but left,
  since its other loads are buffers beside the driver. Such a leaf now
  gives its far registers a buffer of their own: 7 leaves in the first
  trial, 8 in run 17.
- A driver still over its capacitance limit got a buf_4 beside it, which
  took over the whole wire; IHP's limit is 300 fF for every drive
  strength, so the resize step cannot cure it either. The buffer now
  stands halfway to the loads' centre.
- After all repairs, every wire is estimated from placement and slew,
  capacitance and fanout are repaired once more. In the first trial that
  pass found nothing to repair.

3 Stages
========

::

   stage              setup WNS  TNS       hold WNS     notes
   synthesis          --         --        --           99,909 cells, 12,633 flops
   detailed placement -0.291     -2.234    --           54% utilization
   clock tree         -0.480     -12.844   0.049 fast   CTRL leaf 8 -> 7 loads
   global route       -0.308     -13.100   -0.590 fast  0 overflow, 8 input hold buffers
   detailed route     --         --        --           0 DRC, 5 antenna nets, 2,105 s

The clock-tree stage moved gram_wdata[46] from the CTRL leaf
(clknet_leaf_11_u_regs.bank_clk) to clknet_leaf_14_u_regs.bank_clk,
whose driver stands 23 um away, so that the CTRL leaf drives 7 pins and
the ECO revision's new CTRL bit makes 8. Its figures equal run 16's to
the last digit, so the SDC order at that stage changed nothing.

4 Closure ECO stage and finish
==============================

The stage read the routed database at -1.433 ns setup, and -0.692 ns
(slow) and -0.479 ns (fast) hold, with the SDC read after the SPEF. It
moved 6 port registers to sibling leaves, hung 39 on ancestors with 14
buffers, gave 8 far registers a leaf buffer of their own, resized 73
drivers and added 6 capacitance buffers, and inserted 794 hold cells, all
sg13g2_dlygate4sd3_1 (run 16: 2,292 buffers). The placement-estimate pass
after the repairs changed nothing. After the incremental and detailed
routes and two antenna rounds: 0 DRC, one net over the antenna ratio,
2,052 s. The finish report (x1.12 and x0.88 SPEF)::

   Instances: 124443 placed without fill, 189504 fill cells
   Corner slow  setup WNS  -0.219 TNS    -1.603  hold WNS  -0.474 TNS    -0.731 ns
   Corner fast  setup WNS   2.494 TNS     0.000  hold WNS  -0.457 TNS    -7.738 ns
   Design area 2638287 um^2 58% utilization.

The lane-3 register's clock slew is cured. The hold misses all end at the
count registers hung on clknet_3_5_1: an STA session on the final
database shows port_clock_eco_2 beside its source pin, as intended, but
driving 0.351 pF of routed wire to count_packets_out[12], which it reaches
at 3.636 ns slow (0.383 ns of wire, 0.744 ns of slew), while clknet_3_5_0
above it, which gained four such buffers for the fill registers, now
carries 0.422 pF and brings clkbuf_3_5_1 0.521 ns of slew. The register
bank's gated tree launches their scan data at 2.53 ns. The stage's hold
repair saw these clock nets without wires and so did not repair them.

5 Sign-off of the base revision
===============================

Own checks (make's targets): ECO room PASS, scan flush PASS, four-state
run PASS; the layout check FAIL on utilization alone (58.4% of the core;
aspect ratio 1.500, pin sides, macro orientation, routing layers and the
instance count, 124,443 or 1.01 times the planned 123,000, pass). The
global-route database already stood at 58.0%.

The SRAM clock lead check (scripts/measure_clock.tcl), run by hand on the
final database with each corner's sign-off SPEF, fails at one macro:
u_front.u_smp_buf1 leads by 1.005 ns at the slow corner against 0.90 to
1.00 ns; the other nine lead by 0.937 to 0.992 ns, hold is met at every
SRAM input, and the fast corner passes. The ECO stage had found that pin at
1.188 ns and added two buffers ahead of its driver, expecting 0.12 ns
each; they gave about 0.09 ns each.

The full sign-off run::

   SIGNOFF FAIL crabeater_mud (not signed off): 24 passed; failed: antenna; open: slack, clocks, electrical
   FAIL  antenna      net33335 on Metal3 at u_estimator.g_lane[6].u_lane.high_half_reg/D (ratio 207.44, at most 200.00)
   OPEN  electrical   45 slew pins over at the slow corner (_162632_/A2 3.689 ns); 15 capacitance pins (_121826_/Y 554 fF)
   OPEN  slack        setup -0.21864 ns func slow, 15 of 25856 endpoints, 1.602 ns in all
                      hold -0.47382 ns slow, -0.45742 ns fast (93 endpoints), gram_read_high[22] to count_packets_out[12]/SCD
   OPEN  clocks       clock slew 617.78 ps typical at count_packets_out[13]/CLK, 21 pins
                      port skew 0.61597 ns at count_packets_out[15]/CLK (3.503 against a mean of 2.887), 7 of 183
   PASS  drc          3 of 3 items passed, 4196 s

The 24 that pass include rtl (12 of 40,968 points on random cycles), DRC,
LVS, bench 16 of 16, gatesim 24 of 24, mutants (the same three survivors),
power 90.2 mW and IR drop 0.101%. Against run 16, setup went from -3.378
to -0.219 ns (TNS from 92.2 to 1.6 ns), the slew misses from 83 to 45 and
the capacitance misses from 32 to 15, the hold cells from 2,292 to 794;
hold, clock slew and port skew now fail at the count registers that the
ECO stage hung, and one antenna net fails.

6 ECO revision and hand-off views
=================================

The functional ECO stage found the CTRL leaf (clknet_leaf_11_u_regs.bank_clk)
at 7 loads with 5 of the 6 CTRL flops, added 555 cells and removed 315
(431 patch cells, 10 root and 57 tree fanout buffers among the added), moved
and resized no existing cell, and routed with 0 DRC and 0 antenna nets. Its
own report gives -0.631 ns setup (TNS -15.0) and the base revision's hold.
ECO checks PASS (cells_changed 0 of 124,128, supply wires equal to the base,
ctrl_peak_suppress_reg on the CTRL leaf), the ECO bench passes and its fault
cases fail as expected. The hand-off views of both revisions read back PASS,
and the fault case fails as expected.

The ECO revision's full sign-off run leaves electrical, slack and clocks
open with the base revision's misses, and the patch's own setup paths::

   OPEN  slack        setup -0.63129 ns func slow, u_front.energy[4] to u_front.u_sorter.kept_energy[2][8], 66 of 25858 endpoints
                      hold -0.47535 ns slow, -0.4585 ns fast, gram_read_high[22] to count_packets_out[12]/SCD
   OPEN  electrical   50 slew and 14 capacitance pins over at the slow corner; fanout met
   OPEN  clocks       619.79 ps clock slew typical at count_packets_out[13]/CLK; port skew 0.61614 ns
   PASS  antenna, frozen (6 of 6), equiv, rtl, lvs, bench (16 of 16), gatesim (24 of 24), mutants, power, ir
   PASS  drc          3 of 3 items passed, 3422 s
   SIGNOFF OPEN crabeater_mud_eco (not signed off): 26 passed; open: slack, clocks, electrical

The CTRL leaf's fanout miss of run 16 is gone. The base revision's antenna
net passes in this revision; whether the revision's reroute took up that
net was not traced.

7 A second ECO round, trial on run 17's ECO database
====================================================

The ECO stage's repairs time the nets that they create without wires, so
the first round cannot see its own clock buffers and hold cells as
routed. flow/eco.tcl now takes its input database, SPEF, DRC report,
output and report names from ECO_IN, ECO_SPEF, ECO_DRC_IN, ECO_OUT_DB and
ECO_TAG, and names its new cells after ECO_NAME; flow/flow.mk runs a first
round on the routed database, extracts the result and runs a second round
on it. The second round was tried by hand at 5 threads on run 17's ECO
database (its first round), with parasitics from flow/extract.tcl.

The round read -0.219 ns setup and -0.474 ns (slow) and -0.457 ns (fast)
hold, as sign-off had. It hung 27 port registers again (26 clock
buffers, 7 early registers among them), moved 2 far leaf drivers, resized
16 drivers and added 3 capacitance buffers, and inserted 203 hold cells;
0 DRC and 0 antenna nets after two antenna rounds, about 50 minutes. The
finish report (x1.12 and x0.88 SPEF)::

   Instances: 124709 placed without fill, 189271 fill cells
   Corner slow  setup WNS  -0.363 TNS    -2.380  hold WNS   0.130 TNS     0.000 ns
   Corner fast  setup WNS   2.078 TNS     0.000  hold WNS  -0.187 TNS    -1.137 ns
   Design area 2642417 um^2 59% utilization.

with 18 slew and no capacitance misses in its report (run 17's finish:
45 and 15 at sign-off). Hold at the count registers is met; the worst hold
path is now u_estimator.bank_read_data[52] into a lane-7 coefficient
register (-0.187 ns fast), and the worst setup paths run into the trellis's
lane_present and symbol_present registers; neither was read further. The
round also left clkbuf_6_0__f_clk_core_regs driving 9 loads, since the
port buffers did not count the fanout of the net that they hang on; the
stage now passes over a net with 7 loads or more and never takes one
past 8 (tried in a clock-only run of the stage, section 8). Port skew and
clock slew were not measured on this trial; sign-off was not run on it.

8 Clock-only run of the second round with the fanout guard
==========================================================

The stage with ECO_CLOCK_TRIAL=1 (clock edits only, nothing written) on
the same input moved 7 port registers to sibling leaves and hung 20 on
ancestors, added 24 clock buffers in all, those ahead of the 7 early
registers included, and ended without error. Its own report of the port registers
against the mean with placement estimates (17 over 0.5 ns) does not
judge routed arrivals, and the round was not routed.
