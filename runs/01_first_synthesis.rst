=======================================
Run 01: first synthesis and N_BMU
=======================================

The first synthesis of the whole block (all units, all ten macros, N_BMU = 4)
ran ``flow/synth.tcl`` on the RTL of commit d8a8380 with the back end of
commit 539f3c9 and the estimator as it stood then. The cell report
(``build/flow/synth_cells.rpt``) read:

.. code-block:: text

   all                            109729
   macros                             10
   flops                           11343
   clock_gates                        35
   buffers                             0
   inverters                       12545
   logic_without_buffers_ties     109717
   Chip area for module '\crabeater_mud': 2194342.855400

Standard cells take 1.48 mm2 of the 2.19 mm2, against 0.75 mm2 in the plan.
A generic Yosys mapping of each unit alone gave the split below.

.. table:: Generic cells by unit

   ===========  ==============  ================
   Unit         Generic cells   Plan estimate
   ===========  ==============  ================
   front_end    28,133          7,600
   estimator    32,488          9,000
   back_end     35,206          15,500
   ===========  ==============  ================

Diagnosis
=========

The plan counted about 3,500 cells for a branch unit. One branch unit here is
about 5,000 cells, of which four exact 13-bit squarers take 1,750. The
residual evaluates both antennas of a sample in one cycle with its own
squarers (11,800 cells), and the correlator keeps 20 complex accumulators
(9,800 cells), so that stage B fits its 1,100-cycle budget. Flops are 11,343
against the plan's 5,000, most of them in operand and tap copies (640 bits
each), accumulators and pipeline registers.

N_BMU decision
==============

The RTL supports N_BMU = 4 and 8. The cycle model of the specification
(section 5, stage C = S x ceil(64 / N_BMU) + 17 cycles) gives the burst
period and latency of each candidate at S = 167 in the table below, with
stage B at its 1,254-cycle bound and stage D at about 400 cycles. N_BMU = 3
takes 22 cycles a trellis step instead of 16 and misses both limits, so it
is not a candidate.

.. table:: N_BMU candidates

   =====  =================  ======================  ======================  =================
   N      Back-end cells     Burst period, S = 167   Latency, S = 167        Whole block
   =====  =================  ======================  ======================  =================
   3      not built          4,091 cycles (> 3,950)  about 5,345 (> 5,000)   not built
   4      45,953             3,089 cycles            about 4,340             109,729 cells
   8      70,637             1,753 cycles            about 3,010             about 134,000
   =====  =================  ======================  ======================  =================

N_BMU = 4 is kept, the smallest value that meets both limits. The planned
size is corrected to the measured one: about 100,000 synthesized logic
cells and, after scan, ties, the clock tree and repair, about 123,000 placed
instances (run 11). Nothing was padded or cut. The outline follows from the
routed area of the frozen RTL (specification, section 8.1): a 3:2 core of
2,602.08 x 1,735.02 um at 56% utilization, where the first plan had
1,980 x 1,320 um.
