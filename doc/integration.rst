===============================
Crabeater-MUD integration notes
===============================

1 Block
=======

``crabeater_mud`` is delivered to the chip as one hard block with its own
power grid. It holds about 123,000 standard-cell instances and ten SRAM
macros, runs its core at 137 MHz (7.299 ns at the slow corner) and its APB4
slave at 50 MHz, and takes scan shift at 25 MHz. Signals route on Metal1 to
Metal5 inside the block, the supply pins are the block's TopMetal1 straps,
and TopMetal2 is left to the chip grid over the whole block.

Two revisions are delivered from one base routed database. The base
revision is the block as specified. The ECO revision adds peak suppression to
the lag sorter, enabled by CTRL bit 4, and is built from the base routed
database with macros, pins, power grid and clock tree frozen (section 9).
Both have the same outline, pins and grid.

The figures in these notes come from run 14, the release pass, unless
another run is named. Run 14 built the RTL of commit 86b4e94 with the flow
of commit d57185a and the configuration of commit ae7e3ed. Its figures were
taken from its final database, the flow's own checks, its full sign-off run
(power and static drop in section 4.3) and the hand-off views written from
it. The design is not signed off, and the misses that stand against it are listed in section 10.

The outline of run 14 is given in the following table.

.. table:: Outline (run 14)

   ==========================  ==============================================
   Item                        Value
   ==========================  ==============================================
   Die                         2,622.24 x 1,757.70 um, origin 0 0
   Die area                    4,609,111 um²
   Core                        2,602.08 x 1,735.02 um
   Core margins                10.08 um in x, 11.34 um in y
   Placed instances            123,204 without fill
   SRAM macros                 10
   Utilization                 56.4% (cells and macros)
   ==========================  ==============================================

2 Views
=======

2.1 Contents
------------

``make handoff`` writes the views of both revisions, and ``make
handoff-base`` or ``make handoff-eco`` those of one, into
``$(FLOW_OUT)/handoff/<revision>/`` (``build/flow/handoff/base`` for the
flow's own output). The table below lists the views of one revision.

.. table:: Views of a revision

   =================================  ===========================================  ===============================================
   File                               Content                                      Made by
   =================================  ===========================================  ===============================================
   crabeater_mud.gds                  layout, one top cell                         copy of the streamed GDS
   crabeater_mud.lef                  abstract: signal pins, supply pins,          OpenROAD write_abstract_lef, obstructions
                                      obstructions                                 written anew (section 3)
   crabeater_mud_func_<corner>.lib    timing model, functional mode                OpenROAD write_timing_model
   crabeater_mud_shift_<corner>.lib   timing model, scan shift mode                OpenROAD write_timing_model
   crabeater_mud.v                    final netlist without supply pins            copy of the flow's netlist
   crabeater_mud.pg.v                 final netlist with supply pins               OpenROAD write_verilog -include_pwr_gnd
   crabeater_mud_<corner>.spef        extracted parasitics                         copy of the flow's SPEF of that corner
   crabeater_mud_func.sdc             functional mode constraints                  OpenSTA write_sdc
   crabeater_mud_shift.sdc            scan shift mode constraints                  OpenSTA write_sdc
   SHA256SUMS                         checksums of the views above                 written once the read-back passes
   =================================  ===========================================  ===============================================

The corners are those of the kit and of sign-off, as given in the next
table. The slow and fast SPEFs are the nominal extraction with its
capacitance scaled, as sign-off scales it.

.. table:: Corners

   ===============  ===========  ============  ====================  ===========
   Corner           Supply       Temperature   SRAM views            Parasitics
   ===============  ===========  ============  ====================  ===========
   slow_1p08V_125C  1.08 V       125 C         slow_1p08V_125C       x1.12
   typ_1p20V_25C    1.20 V       25 C          typ_1p20V_25C         nominal
   fast_1p32V_m40C  1.32 V       -40 C         fast_1p32V_m55C       x0.88
   ===============  ===========  ============  ====================  ===========

The SDCs are the block's own mode constraints read on the routed block and
written out as plain commands, so that they need no script of the project.
The port delays refer to one register clock pin of their clock
(``-reference_pin``), the register whose arrival lies nearest the mean
arrival at all three corners. Comments and the reasons for the exceptions are
not carried by write_sdc, and section 7 gives them.

Each timing model is written in an OpenROAD session that loads only its own
corner's Liberty and SPEF, because with several corners loaded the fast model
takes the slow corner's clock-to-output. The mode's SDC is read with the
clock ports undriven, since write_timing_model would otherwise count the
driving cell of a clock port into every arc. write_timing_model removes the
port delays, port loads and derates while it works, so the models carry no
OCV derate and no budget. Each clock pin carries the block's insertion delay
as a minimum and maximum clock tree path (section 5). The models hold no
power data.

2.2 Read-back
-------------

Every view is read once by the tool that consumes it before the checksums
are written, as ``scripts/handoff_readback.sh`` does. A reader that crashes
or ends without its verdict fails the read-back. The checks are listed in the
following table.

.. table:: Read-back checks

   =================  =============================  ===============================================================
   View               Reader                         Check
   =================  =============================  ===============================================================
   GDS                KLayout                        exactly one top cell ``crabeater_mud``, bounding box equal to
                                                     the abstract's SIZE at origin 0 0
   Abstract           OpenROAD read_lef              class BLOCK, every netlist port with a pin of the same direction
                                                     on the layer and die edge of its side, VDD and VSS on TopMetal1
                                                     only, and Metal1 to Metal5 obstructed over the whole block and
                                                     no other layer
   Supply netlist     OpenROAD read_verilog and      links against the kit's LEF views, and every cell's supply pins
                      link_design                    are on VDD or VSS
   Netlist            OpenROAD read_verilog and      links with the corner's Liberty, without a warning
                      link_design
   SPEF               OpenROAD read_spef             reads without a warning, and every driver with a load is
                                                     annotated
   SDC                OpenROAD read_sdc              reads without a warning, defines clk_core and clk_apb, and
                                                     check_setup finds no clock or loop fault
   Timing models      OpenSTA read_liberty           one session per model, placed in a one-instance chip netlist
                                                     with propagated clocks, every sample port with its arcs, and
                                                     every sample output slower at slow than at typical, and at
                                                     typical than at fast
   =================  =============================  ===============================================================

The netlist, SPEF and SDC are read together, in the functional mode at every
corner and in the shift mode at the slow and fast corners. ``make
handoff-readback-faults`` plants eight faults in copies of the base views
(``tests/cases/handoff_faults.sh``) and passes only when the read-back fails
on each of them.

Run 14's base views were written and read back with ``make handoff-base``
in run 14's own build folder, on its final database, netlist, SPEFs and GDS.
The flow of run 14 writes the slow and fast SPEFs itself, so none was
extracted again. Every check passed. The database has the SHA-256 checksum
that the partial sign-off run of run 14 recorded for its input. The views
took about 5 minutes and the read-back about 2 minutes. The faulty case
(``make handoff-readback-faults``) was not run on run 14. On run 11's views
it failed on all eight faults.

The read-back times the netlist, SPEF and SDC as a standalone block. Its worst
slacks agree with those of the partial sign-off run of run 14 within 1 ps,
as the table below shows, so these views reproduce the sign-off timing.

.. table:: Worst slack of the read-back against the sign-off run (run 14, ns)

   ===========  ===============  ===============  ===============  ===============
   Mode         Corner           Read-back setup  Sign-off setup   Read-back hold
                                                                   (sign-off)
   ===========  ===============  ===============  ===============  ===============
   func         slow_1p08V_125C  -0.640           -0.640           0.134 (0.134)
   func         typ_1p20V_25C    1.562            1.561            0.062 (0.062)
   func         fast_1p32V_m40C  2.369            2.370            -0.045 (-0.045)
   shift        slow_1p08V_125C  4.220            4.220            -0.272 (-0.273)
   shift        fast_1p32V_m40C  6.078            6.078            -0.387 (-0.388)
   ===========  ===============  ===============  ===============  ===============

The differences of 1 ps lie within the rounding of the two reports and the
choice of the reference register of the port delays, which sign-off makes
at each corner on its own while the hand-off SDC holds one register for all
three corners. In run 11 the typical setup figures differed by 3 ps. Neither
difference was traced further.

3 Pins and layers
=================

Signal pins are 0.2 x 0.72 um rectangles on the die edge, on Metal3 at the
west and east edges and on Metal2 at the north edge. The south edge has no
pin. The pin groups of run 14 are placed as the next table gives, with
coordinates from the die origin.

.. table:: Pin sides (run 14)

   ======  =====  =======  ==================================================  =============================
   Side    Pins   Layer    Ports                                               Span (um)
   ======  =====  =======  ==================================================  =============================
   West    60     Metal3   smp_valid, smp_first, smp_last, smp_ant0_i,         y 207 to 230
                           smp_ant0_q
                           smp_ant1_i, smp_ant1_q, smp_carrier,                y 580 to 607
                           smp_timeslot, smp_pair
   East    36     Metal3   out_valid, out_ready, out_first, out_last,          y 958 to 987
                           out_data
   North   112    Metal2   apb_*, scan_*, clk_apb, rst_apb_n, rst_core_n       x 749 to 855
                           clk_core                                            x 1,941
   ======  =====  =======  ==================================================  =============================

The west pins sit where they sat in run 11. With the narrower outline the
east group lies 12.6 um lower, the north group 17.28 um further west and
clk_core 26.88 um further west than in run 11.

The supply pins are the grid's 69 TopMetal1 straps (section 4). The abstract
obstructs Metal1 to Metal5 over the whole die and nothing above, so the chip
may route over the block on TopMetal1 between the straps and on TopMetal2.
The grid's TopMetal1 shapes all lie inside the supply pins, which the views
session checks before it writes the abstract, and the block has no shape on
TopMetal2.

The abstract has no antenna data. Nets that the chip routes into the block's
inputs, or out of its outputs, are not covered by the block's antenna check,
and the chip's own check must count the gate area and diffusion behind the
block's pins or add diodes beside them.

4 Supplies and power
====================

4.1 Grid
--------

The block has one supply pair, VDD and VSS, at 1.2 V nominal, shared by the
standard cells and the SRAM periphery and arrays. Its grid is listed in the
following table.

.. table:: Block grid

   ===========  =========================  =========  ==========================  ========================
   Layer        Use                        Width      Pitch of one net            Direction
   ===========  =========================  =========  ==========================  ========================
   Metal1       cell rails (followpins)    0.44 um    every row                   horizontal
   Metal5       straps over the core       1.6 um     37.8 um                     horizontal
   Metal5       straps over the SRAMs,     2.0 um     40 um                       horizontal
                joined to their Metal4
                supply pins
   TopMetal1    straps, the supply pins    5.0 um     75.6 um, VDD and VSS        vertical
                                                      alternating 37.8 um apart
   ===========  =========================  =========  ==========================  ========================

In run 14, VSS has 35 TopMetal1 straps and VDD 34, and they run from
10.7 um to about 1,747 um in y.

4.2 Feed points
---------------

The static IR-drop limit of 3% of the supply on each rail belongs wholly to
this level, because the block is flat. The drop inside the block is computed
from feed points where the chip grid is assumed to cross it, not over whole
straps:

- the chip grid runs TopMetal2 straps east to west across the block,
- each net has a strap every 200 um, VDD from 100 um above the core's south
  edge (y 111.34 um) and VSS 100 um above each VDD strap,
- each crossing of a chip strap with a block TopMetal1 strap of the same net
  is a via stack and a feed point.

This gives 306 VDD and 280 VSS feed points on run 14's grid, which
``scripts/power_sources.tcl`` writes into ``signoff/crabeater_mud.power.toml``
from the final database. Run 11's wider grid had one VDD strap more and
315 VDD feed points, and the same 280 VSS feed points. A chip grid with a
coarser pitch, or with fewer vias at a crossing, must be analysed again with
its own feed points, since the drop inside the block grows with the distance
between them.

4.3 Power and drop
------------------

The power below is that of run 14's full sign-off run. It was taken at the
typical corner in the functional mode, with the activity of 140,003 ns of the
bench's sustained workload, whose burst period was 3,038 clk_core cycles. The
activity comes from a simulation without cell delays, so glitch power is left
out. The table gives the figures.

.. table:: Power on the sustained workload (run 14, typ_1p20V_25C)

   =====================  ===========
   Item                   Power (mW)
   =====================  ===========
   Total                  83.54
   Internal               58.73
   Switching              24.79
   Leakage                0.03
   Clock network          39.79
   Registers              28.45
   Combinational          14.46
   SRAM macros            0.85
   =====================  ===========

With run 14's feed points (306 on VDD and 280 on VSS), the static drop of
run 14 was 0.098% (1.17 mV) on VDD and 0.118% (1.42 mV) on VSS, against 3%.
The SRAM figures rest on the kit's Liberty power tables only.

5 Clocks
========

The block has the two clocks listed below, which have no phase relation.
Both enter on the north edge.

.. table:: Clocks

   ========  ============  ==============  ==========================================================
   Clock     Functional    Shift           Use
   ========  ============  ==============  ==========================================================
   clk_core  7.299 ns      40 ns           all data paths, SRAMs, samples and results
   clk_apb   20 ns         40 ns           APB4 slave, asynchronous to clk_core
   ========  ============  ==============  ==========================================================

Every crossing between the two clocks inside the block passes a two-flop
synchronizer or a bus held stable by the four-phase handshake of the APB
bridge. The chip needs no relation between the clocks.

The insertion delay from the block's clock pin to its registers is given in
the following table, measured on run 14 with an ideal edge at the clock pin,
as the timing models give it (``flow/handoff_liberty.tcl``). The SRAM clock
pins are clocked early on purpose by a branch of their own, so they are kept
apart and given as their lead on the mean register arrival.

.. table:: Insertion delay from the clock pin (run 14, ns)

   ===============  ========================  ==================  ========================  ================
   Corner           clk_core registers        clk_core SRAM lead  clk_apb registers         clk_core model
                    mean (min to max)         on the mean         mean (min to max)         tree path
   ===============  ========================  ==================  ========================  ================
   slow_1p08V_125C  2.570 (2.264 to 3.745)    0.924 to 1.024      0.469 (0.457 to 0.477)    1.546 to 3.745
   typ_1p20V_25C    1.664 (1.466 to 2.510)    0.583 to 0.645      0.301 (0.291 to 0.307)    1.019 to 2.510
   fast_1p32V_m40C  1.158 (1.019 to 1.805)    0.392 to 0.457      0.203 (0.193 to 0.208)    0.701 to 1.805
   ===============  ========================  ==================  ========================  ================

The models' minimum clock tree path is that of the earliest SRAM clock pin,
and the maximum that of the latest register. The clk_core tree holds
11,409 registers and the clk_apb tree 94. With sg13g2_buf_4 driving the
clock pin, as sign-off assumes, the partial sign-off run of run 14 found a
mean clk_core arrival of 2.814 ns slow, 1.799 ns typical and 1.230 ns fast,
and a mean clk_apb arrival of 0.551, 0.348 and 0.230 ns. The SRAM leads
measured that way are given in section 10.

The chip's clock tree must reach the block's clock pins early by about the
mean insertion delay, relative to the chip registers that exchange data with
the block. The models express this as clock-to-output and as a negative setup
and a positive hold at the inputs (section 7.3), which the chip's timing
meets only when its tree allows for them.

6 Resets
========

rst_core_n and rst_apb_n are active low. Each is asserted asynchronously and
released through a two-flop synchronizer of its own clock, so the chip may
drive them from any source, and either may be asserted alone. Each must be
held low for at least two clk_apb cycles. The path from each reset pin to its
synchronizer is bounded at 7.299 ns and has no hold check. With scan_mode = 1
the synchronizers are bypassed and the resets come straight from the pins.

What a reset of one domain alone does, and what an access in the first cycle
after either reset sees, is given in *Crabeater-MUD interface*, section 6. A
core reset cuts a packet short without out_last, and the next packet starts
with out_first, so the receiver can resynchronize.

7 Port timing
=============

7.1 Budgets
-----------

The block is closed against the budgets below, in the functional mode unless
noted. Each budget is the input or output delay outside the block, counted
from the mean arrival of its clock at the block's registers (not from the
clock pin), with the clock uncertainty of section 7.2 on top. Every input is
driven by sg13g2_buf_4, clock pins included, and every output is loaded with
10 fF, the out_* outputs with 25 fF. The minimum delay outside is 0 for every
port.

.. table:: Port budgets

   ============================  ========  ============  ===========  ============================================
   Ports                         Clock     Budget        Mode         Meaning
   ============================  ========  ============  ===========  ============================================
   smp_*                         clk_core  2.9 ns        func         input delay, front end adjacent
   out_valid, out_first,         clk_core  3.3 ns        func         output delay, channel decoder farther away
   out_last, out_data
   out_ready                     clk_core  3.3 ns        func         input delay
   apb_* inputs                  clk_apb   10 ns         func         input delay
   apb_prdata, apb_pready,       clk_apb   10 ns         func         output delay
   apb_pslverr
   scan_in, scan_out [6:0]       clk_core  16 ns         shift        input and output delay at 40 ns
   scan_in, scan_out [7]         clk_apb   16 ns         shift        input and output delay at 40 ns
   rst_core_n, rst_apb_n         none      7.299 ns      both         maximum delay to the synchronizer
   ============================  ========  ============  ===========  ============================================

7.2 Constraints and exceptions
------------------------------

The functional mode holds scan_en and scan_mode at 0 by case analysis, and
the shift mode holds both at 1. Setup uncertainty is 0.22 ns on clk_core,
0.6 ns on clk_apb and 0.22 ns on both clocks in shift mode. Hold uncertainty
is 0.05 ns everywhere. The derate is 5% early and late on every cell and net.

Each exception of the SDCs has the reason given in the next table.

.. table:: Exceptions

   ===============================================  ===========  ==================================================
   Exception                                        Mode         Reason
   ===============================================  ===========  ==================================================
   maximum delay 7.299 ns, clock latency ignored,   both         The clocks are asynchronous. Every crossing is a
   between clk_core and clk_apb, no hold check                   synchronized handshake or a bus that it holds
                                                                 stable, and the bound keeps each crossing within
                                                                 one core period.
   maximum delay 7.299 ns from rst_core_n and       both         Asynchronous assertion and release through a
   rst_apb_n, no hold check                                      synchronizer. The bound keeps the release within
                                                                 one core period, and hold has no meaning for an
                                                                 input without a clock.
   false path from scan_in and to scan_out          func         The tester drives and reads them only while it
                                                                 shifts, and the shift mode times them.
   false path from smp_*, out_ready and the APB     shift        The tester holds the functional inputs steady and
   inputs, and to out_* and the APB outputs                      ignores the functional outputs while it shifts,
                                                                 and the functional mode times them.
   ===============================================  ===========  ==================================================

7.3 Port timing of the models
-----------------------------

The table below gives the timing of some ports as the functional models of
run 14 give it, read back with OpenSTA in a one-instance chip netlist with
propagated clocks and no delay outside the block. Setup and hold are at the
block's pin, relative to the clock edge at its clock pin, so they include the
insertion delay.

.. table:: Model timing at sample ports, functional mode (run 14, ns)

   ===============  ========  ================  ================  ================  ===============
   Port             Clock     slow_1p08V_125C   typ_1p20V_25C     fast_1p32V_m40C   Figure
   ===============  ========  ================  ================  ================  ===============
   out_valid        clk_core  3.582             2.371             1.681             clock-to-output
   out_data[0]      clk_core  3.840             2.512             1.758             clock-to-output
   apb_prdata[0]    clk_apb   1.044             0.657             0.436             clock-to-output
   smp_ant0_i[0]    clk_core  -0.824 / 1.014    -0.611 / 0.711    -0.491 / 0.553    setup / hold
   out_ready        clk_core  0.690 / 1.827     0.299 / 1.215     0.080 / 0.893     setup / hold
   apb_pwdata[0]    clk_apb   0.226 / -0.067    0.123 / -0.029    0.068 / -0.013    setup / hold
   ===============  ========  ================  ================  ================  ===============

In the shift models of run 14 scan_out[0] has a clock-to-output of 3.504 ns
slow and 1.497 ns fast, and scan_in[0] a setup of -1.375 ns and a hold of
1.560 ns slow. The functional models have no arcs on the scan ports, and the
shift models none on the functional ports, because each mode's constraints leave
those paths to the other mode. The reset pins have setup arcs only.

8 Test
======

Every flop is a scan flop on one of eight chains. Chains 0 to 6 shift on
clk_core and chain 7 on clk_apb, so no chain crosses a clock domain. The
chains of run 14 are listed in the following table, from the flow's scan
chain report.

.. table:: Scan chains (run 14)

   =====  ========  ======  ==================  ===================
   Chain  Clock     Flops   Input               Output
   =====  ========  ======  ==================  ===================
   0      clk_core  1,630   scan_in[0]          scan_out[0]
   1      clk_core  1,630   scan_in[1]          scan_out[1]
   2      clk_core  1,630   scan_in[2]          scan_out[2]
   3      clk_core  1,630   scan_in[3]          scan_out[3]
   4      clk_core  1,630   scan_in[4]          scan_out[4]
   5      clk_core  1,630   scan_in[5]          scan_out[5]
   6      clk_core  1,629   scan_in[6]          scan_out[6]
   7      clk_apb   94      scan_in[7]          scan_out[7]
   =====  ========  ======  ==================  ===================

To shift, the tester sets scan_mode = 1 and scan_en = 1, holds rst_core_n
and rst_apb_n high and runs both clocks at 25 MHz or less. scan_in is taken
on the rising edge of the chain's clock, and scan_out changes after it, so
the tester drives scan_in on the falling edge and reads scan_out before the
next rising edge. A chain is loaded or unloaded in as many cycles as it has
flops. Clock gates are open in this mode (their test enable is scan_en), and
the reset synchronizers are bypassed (*Crabeater-MUD specification*,
section 7). The SRAMs' BIST ports are tied off, so the memories are not
tested through the block's pins.

Capture with scan_mode = 1 and scan_en = 0 is not a mode of the delivered
constraints and is not timed, and no test patterns are delivered. The chains
are checked by a flush simulation through every chain on the netlist
(``make scan-flush``). On run 14's final netlist every chain flushed with
the length of the table and no mismatch.

9 ECO revision
==============

The ECO revision adds peak suppression to the lag sorter. Its function is
given in *Crabeater-MUD specification*, section 9.1. At the block's pins it
differs from the base revision in one register bit only, as the next table
gives (*Crabeater-MUD interface*, section 4).

.. table:: Differences of the ECO revision

   ==============================  =====================================  =====================================
   Item                            Base revision                          ECO revision
   ==============================  =====================================  =====================================
   CTRL bit 4 (PEAK_SUPPRESS)      reads 0, writes ignored                read and write, reset 0
   Ports, pins, outline, grid      as in sections 3 and 4                 unchanged
   Clock tree                      as in section 5                        CTRL bit 4 joins the CTRL bits' leaf;
                                                                          the sorter's new registers join its
                                                                          leaves, and new leaf buffers on the
                                                                          sorter's tree take those that do not
                                                                          fit
   Scan chains                     as in section 8                        each new register joins a chain of
                                                                          its clock tree, which grows by one
   Netlist, SPEF, models, SDC      from the base database                 from the ECO database, up to 300
                                                                          instances moved or resized and the
                                                                          patch's cells added
   ==============================  =====================================  =====================================

With CTRL bit 4 at its reset value the ECO revision behaves as the base
revision. Its views are written by the same rules as the base views, from the
ECO stage's database, netlist, SPEFs and GDS in ``$(FLOW_OUT)/eco_rev``, into
``$(FLOW_OUT)/handoff/eco``. The ECO revision of run 14 was built from run
14's final database with 671 cells added, 433 removed and no existing cell
moved or resized, and all fifteen of its views were written and read back
clean, with the same outline, pins and supply straps as the base. Its
setup misses by 2.150 ns at the slow corner (214 endpoints) in a partial
sign-off run, so its timing models carry that miss.

10 Open items
=============

The following items are left to the chip or were not checked:

- Metal density and fill are left to the chip. The block holds standard-cell
  filler only, and the DRC decks of the sign-off run do not check density.
- LVS treats the SRAM arrays as black boxes, so only their pins and
  connections are compared.
- The abstract has no antenna data (section 3).
- The timing models carry no OCV derate and no power, and the sign-off run
  timed no capture mode.
- The ECO revision had only a partial sign-off run (section 9), whose
  antenna and setup misses stand in ``signoff/pending``.

The misses of run 14 that stand in ``signoff/pending`` are given in the
following table. They come from the partial sign-off run on run 14's final
database and from the flow's own checks.

.. table:: Open misses (run 14)

   ======================  ======================================================  ====================
   Item                    Run 14                                                  Limit
   ======================  ======================================================  ====================
   Setup, functional mode  -0.640 ns at the slow corner, 22 endpoints, 8.0 ns in   0
                           all, in the residual's 20-bit add and clip
   Hold, functional mode   -0.045 ns at the fast corner, 4 endpoints, three of     0
                           them scan data inputs (worst out_data[6])
   Hold, shift mode        -0.388 ns at the fast corner (-0.273 ns slow,           0
                           -0.363 ns typical), from scan_in[6] into
                           bank_read_data[255], and -0.113 ns slow from
                           scan_in[2]
   Slew                    13 pins over at the slow corner, led by the Gram        Liberty limits
                           write-data clock gates' SCE pins (3.10 ns against
                           2.51 ns), and 3 at the fast corner on tied SRAM
                           BIST inputs
   Capacitance             30 pins over at the slow corner, worst                  Liberty limits
                           gram_wdata[34]_reg/Q with 391.7 fF against 300 fF
   Clock slew              884 ps at 8 pins, bank_read_data[255] and its leaf      150 ps at typical
   Port skew               0.537 ns at 2 of 183 port registers                     0.5 ns
                           (fill_carrier[3] at 3.351 ns, mean 2.814 ns)
   Antenna                 4 nets, worst ratio 340.8 on Metal3 at a fanout         200
                           buffer input
   SRAM clock lead         3 macros outside the target at the slow corner          0.90 to 1.00 ns
   ======================  ======================================================  ====================

The synthesized cell count (98,229 against a plan of 200,000) and the placed
instance count (123,204 against 123,000) pass in run 14 and are no longer
open.

The sample inputs meet hold in run 14 with no delay outside the block, so
the 0 ns minimum of the budget holds for smp_*. Until a later run closes the
shift mode hold misses, the tester must give scan_in[6] at least 0.388 ns
and scan_in[2] at least 0.113 ns of delay outside the block beyond the mean
clk_core arrival, the worst over the three corners.

The SRAM clock lead of section 5 is the block's own target (0.90 to 1.00 ns
at the slow corner, and at most 1.00 ns at the fast corner). ``make
sram-clock-final`` measures each corner on the SPEF that sign-off gives it
(capacitance x1.12 at the slow corner, x0.88 at the fast corner); up to
run 15 it read the nominal SPEF at both. The leads of run 14 are given in
the next table, together with the slow corner measured by the same script
(``scripts/measure_clock.tcl``) on the slow SPEF.

.. table:: SRAM clock lead on the mean register arrival (run 14, ns)

   ============  ===========  ===========  ===========  ==============
   Macro         Slow,        Slow,        Fast,        Worst input
                 nominal      slow SPEF    nominal      hold, slow
                 SPEF                      SPEF         nominal SPEF
   ============  ===========  ===========  ===========  ==============
   u_surv_mem    0.891        0.927        0.474        0.224
   u_gram0       0.950        0.957        0.400        0.244
   u_gram1       0.970        0.988        0.433        0.123
   u_gram2       0.955        0.962        0.402        0.248
   u_gram3       0.970        0.988        0.433        0.125
   u_cand_mem    0.882        0.918        0.446        0.107
   u_smp_buf0    0.937        0.942        0.388        0.569
   u_smp_buf1    1.002        1.014        0.436        0.804
   u_smp_buf2    0.936        0.940        0.388        0.604
   u_smp_buf3    0.904        0.914        0.394        0.478
   ============  ===========  ===========  ===========  ==============

With the nominal SPEF, u_surv_mem (0.891 ns), u_cand_mem (0.882 ns) and
u_smp_buf1 (1.002 ns) lie outside the slow target. With the slow SPEF only
u_smp_buf1 (1.014 ns) does. Every SRAM input meets hold at both corners,
with 0.107 ns or more at the slow corner and 0.061 ns or more at the fast
corner.
