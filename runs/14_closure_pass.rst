=============================================
Run 14: closure pass from a clean checkout
=============================================

Run 14 is the release pass. The RTL of commit 86b4e94 (the frozen RTL with
the register copies of specification section 8.4) went through the flow of
commit d57185a, from a clean clone of the repository with an empty build
folder, every stage at 8 threads, by ``make gds``. It adds to run 13 the
register copies for the cross-die nets and the wire and via RC fitted to
sign-off's slow extraction (runs/rc_correlation_run11.txt). The sign-off
configuration, pending list and own checks are those of commit ae7e3ed,
which changes only documents and the pending list against d57185a.

1 Setup classes
===============

Run 11's 320 failing setup endpoints fall into 32 classes by start and end
register bank (``make setup-classes``). The table below gives the leading
classes of run 11's full sign-off run and what run 14's partial sign-off run
on its final database found for each.

.. table:: Setup classes, func mode, slow corner

   ====================================================  ==================  ==================  ======================================
   Class (start bank to end bank)                        Run 11              Run 14              Fix
   ====================================================  ==================  ==================  ======================================
   det_half to trellis sample_next                       36, -1.947 ns       none                register copies per reader (8.4)
   gram_bank_q to channel_read_data                      7, -1.849 ns        none                channel registers placed in channel
   taps to trellis feedback                              18, -1.492 ns       none                copies, fitted RC, repair at route
   gram_bank_q to regs gram_read_high                    1, -1.219 ns        none                as above
   residual c5_sum or c5_carry to residual_square_value  46, -0.793 ns       18, -0.640 ns       open, logic depth
   trellis candidate to metric_bank (ACS loop)           50, -0.749 ns       none                fitted RC, repair at route
   bank_read_data to channel_read_data                   4, -0.668 ns        none                channel registers placed in channel
   estimator multiply_high to sum_q and carry_q          23, -0.423 ns       1, -0.042 ns        open, merged lane flop
   estimator carry_q to product                          2, -0.152 ns        1, -0.094 ns        open, logic depth
   branch metric_stage3 to candidate                     5, -0.176 ns        1, -0.195 ns        open
   taps staging to square                                6, -0.221 ns        1, -0.021 ns        open
   all classes                                           320, -1.947 ns      22, -0.640 ns
   ====================================================  ==================  ==================  ======================================

The residual class is a 20-bit add of a carry-save pair, the clip and the
fold into the square value in one cycle, mapped as a ripple of about 40
gates. Synthesis maps it for area because ABC reads the kit's 200k wire-load
model and reports a delay of 1.9 us against the 7.3 ns target, so no adder
gets a faster structure. A pipelined residual, squarer and multiplier add
(one register stage each, bit-exact, latency 4,402 cycles) is prepared on
the branch next-logic-depth and has not been placed or routed.

2 Stages
========

The stage figures are given in the following table, with run 11 beside them.

.. table:: Run 14 against run 11, slow corner

   ==========================  ==================  ==================
   Stage                       Run 11              Run 14
   ==========================  ==================  ==================
   Placement WNS               -0.676 ns           -0.646 ns
   Clock tree WNS              -0.746 ns           -0.693 ns
   Global route WNS, TNS       -1.602, -314.3 ns   -0.571, -70.2 ns
   Global-route overflow       0                   0
   Detailed route              0 violations        0 violations
   Finish, x1.12 SPEF          -1.431 ns           -0.640 ns, TNS -8.0
   Sign-off setup              -1.947 ns, 320      -0.640 ns, 22
   Sign-off hold, func         -0.142 ns           -0.045 ns (fast)
   ==========================  ==================  ==================

Global route repaired setup from -0.884 to -0.555 ns and hold of the scan
links from -0.469 to -0.336 ns. The routed ECO read the scaled SPEF, took
setup from -0.805 to -0.394 ns by sizing (every buffering move still ended
in RSZ-0075) and hold from 144 endpoints to +0.050 ns with 301 buffers. It
left 4 antenna nets. Stage times were 14 minutes for the clock tree, 53 for
global route (the hold repair alone 35), 38 for detailed route and 17 for
the ECO.

3 Sign-off and own checks
=========================

A partial sign-off run (``--only antenna,electrical,clocks,slack,size``) on
the final database gave the figures now in signoff/pending. The lines below
are from its output::

   fail setup/func/slow_1p08V_125C: -0.64 ns (at least 0), u_front.u_residual.c5_carry[43]_reg/Q to u_front.residual_square_value[43]_reg/D; 22 of 23594 endpoints miss, by 8.005 ns in all
   fail hold/shift/fast_1p32V_m40C: -0.3883 ns (at least 0), scan_in[6] to u_estimator.bank_read_data[255]_reg/SCD; 6 of 23537 endpoints miss
   fail slew/func/typ_1p20V_25C: 884.27 ps (at most 150), u_estimator.bank_read_data[255]_reg/CLK; 8 of 11503 pins over
   fail port_skew/func/slow_1p08V_125C/clk_core: 0.53683 ns (at most 0.5), u_front.fill_carrier[3]_reg/CLK at 3.351, mean 2.814; 2 of 183 port registers over
   fail nets: 4 nets break an antenna rule: ... net39725 on Metal3 at fanout39677/A (ratio 340.82, at most 200.00) ...

The SRAM pins no longer appear among the slew, capacitance or antenna misses.
The clock slew at the Gram channel registers is gone. What is left is one
Gram bank read register (bank_read_data[255]) whose clock leaf still reaches
it round a bank, and the scan-in path into it.

The own checks ran by make in the same clone: layout checks pass (56.4%
utilization, core 2,602.08 x 1,735.02 um, aspect 1.500, pin sides, macro
orientation, routing layers, 123,204 placed instances against the planned
123,000), the scan flush passes on all eight chains, the four-state run
passes, and the ECO room passes. The SRAM clock lead fails on three macros
at the slow corner (u_surv_mem 0.891 ns, u_cand_mem 0.882 ns, u_smp_buf1
1.002 ns, against 0.90 to 1.00 ns), with hold met at every SRAM input.

The full sign-off run on this database is recorded in section 4.

4 Full sign-off run
===================

The first full sign-off run of run 14 stopped after 11 checks, when every
process of the session ended. It was started again on the same database
with the configuration of commit 1a0138b (documents only against ae7e3ed)
while the ECO revision's partial sign-off run and hand-off views ran beside
it, so it was not alone on the machine.

The second run took 3,375 s (DRC the longest) and ended::

   SIGNOFF OPEN crabeater_mud (not signed off): 24 passed; open: antenna, slack, clocks, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

Every open check is on the pending list with run 14's figures. Among the 24
that pass are DRC, LVS, routing, rtl, equiv, gatesim (24 of 24), bench (16
of 16), coverage, mutants, size (98,231 cells), goals (burst period 3,038
and latency 4,390 cycles, die area 4,609,100 um2), power (83.5 mW) and IR
drop (0.118%). The lock check is not applicable in a clone outside the
workspace that holds the lock. runs/signoff.csv and the feed points in
signoff/crabeater_mud.power.toml come from this run and its clone.

5 ECO revision
==============

``make eco-function`` built the ECO revision from run 14's final database
in the same clone, at 4 threads (31 minutes for the stage). Its report
(``build/flow/eco_rev/eco.rpt``) reads::

   cells_added                  671
   cells_removed                433
   cells_moved                  0
   cells_resized                0
   nets_rerouted                1839
   drc_violations               0
   antenna_nets                 2
   corner slow                  setup WNS  -2.150 TNS  -126.264  hold WNS   0.128 TNS     0.000 ns
   corner fast                  setup WNS   2.408 TNS     0.000  hold WNS  -0.043 TNS    -0.075 ns

``make eco-checks`` passes: 0 moved and 0 resized cells, 68,823 supply shapes
on Metal1 to Metal5 equal to the base, and CTRL bit 4 on the CTRL bits'
leaf net (clknet_leaf_8_u_regs.bank_clk), with the faulty case failing as
expected.

The patch is 602 logic cells and 69 fanout buffers, ten times the planned
60 gates, because the RTL patch rewrites every sorter update as write
enables and renames 66 sorter registers, so that the patched netlist shares
little logic with the base around the lags. Only part of it lies in the
room beside the sorter, and the new logic joins the base's comparator paths,
which costs 1.5 ns of setup at the slow corner against the base. A patch
that keeps the base's update chain and register names and adds suppression
as extra terms is the next step.

A partial sign-off run of the ECO revision (``--only
frozen,equiv,routing,antenna,slack,size``) passed frozen (6 of 6), equiv
(6 of 6), routing and size, and failed on antenna (2 nets, 612.2 and 505.6)
and slack (setup -2.150 ns at 214 endpoints, from the renamed sorter lag
registers into est_entry, and the base's hold misses). Those misses stand in
signoff/pending. No full sign-off run was made on the ECO revision.

6 Hand-off views
================

``make handoff-base`` and ``make handoff-eco`` wrote the views of both
revisions from run 14 into ``build/flow/handoff/base`` and
``build/flow/handoff/eco`` in the clone, and the read-back of each ended
with READBACK PASS.
