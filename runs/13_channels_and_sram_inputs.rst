=============================================
Run 13: fixed outline, channels and SRAM inputs
=============================================

Run 13 took run 11's synthesized netlist (RTL of c7b2d1b) through the flow of
commit bd07a5c to global route, at 8 threads, to judge four changes before the
register copies and the new wire RC joined them. It was stopped after global
route.

1 Changes
=========

The core is written into the floorplan script as numbers (2,602.08 x
1,735.02 um), so placement runs at 56% instead of run 11's 54.5%.

Every SRAM enable, address and write-data input that a logic cell drives gets
a buffer of its own, placed 12 um outside the halo in front of the pin
(558 buffers). In run 11 the shared address and data nets ran hundreds of
microns into the pins, and sign-off found 0.856 ns of slew against 0.595 ns,
347.5 fF against 300 fF and an antenna ratio of 305 to 436 against 200 on
such nets. The router's diodes cannot sit inside the halo, which is why the
antenna repair never mended them.

Each Gram channel read register, the single-load cells in front of it and the
channel's clock gate are moved to the middle of the bank flops that feed them
before detailed placement (387 cells). In run 11 the placer left register
``channel_read_data[52]`` in the other channel, 380 um from its o21ai_1, and
its clock leaf and data were routed round a bank (7.4 ns of slew, 412 ps of
clock slew at 14 registers).

Global route repairs the hold of the sample inputs as if they could change
0.2 ns before the reference clock, and sets the constraint back afterwards,
because the routed ECO moves the port registers' clocks.

2 Results
=========

The table below compares the stages with run 11 (same netlist, flow of
commit c7b2d1b) and run 12 (repair at global route).

.. table:: Run 13 against runs 11 and 12, slow corner

   ===================  ============  ============  ============
   Stage                Run 11        Run 12        Run 13
   ===================  ============  ============  ============
   Placement WNS        -0.676 ns     --            -0.529 ns
   Clock tree WNS       -0.746 ns     --            -0.641 ns
   Global route WNS     -1.602 ns     -1.180 ns     -0.732 ns
   Global route TNS     -314.3 ns     -105.5 ns     -111.1 ns
   Overflow             0             0             0
   ===================  ============  ============  ============

From the global-route stage's report::

   Corner slow  setup WNS  -0.732 TNS  -111.055  hold WNS  -0.478 TNS    -8.538 ns
   Corner fast  setup WNS   2.115 TNS     0.000  hold WNS  -0.346 TNS    -6.417 ns
   Design area 2535611 um^2 56% utilization.

The det_half and Gram channel paths, run 11's first two classes, are gone
from the ten worst paths. What leads now is logic depth: an estimator
multiplier's final add (carry_q to product, -0.732 ns), the residual's 20-bit
add and clip into residual_square_value (-0.653 ns) and the squarer behind it
(residual_square_value to square, -0.588 ns).

The sample inputs' hold reads +0.165 ns at the slow corner (placement
parasitics on the global-routed database, read by hand), against -0.142 ns at
run 11's sign-off. The hold misses left at global route are scan links
(SCD pins) between regions whose clock arrivals differ by 1.1 ns, for
example an estimator lane flop feeding a traceback flop. The hold repair left
923 such endpoints at -0.480 ns worst. In run 11 the routed ECO mended them and
shift mode passed at sign-off.

3 Not run
=========

Run 13 was not routed, and no sign-off check ran on it. The clock slew of the
channel registers, the SRAM pins' slew and capacitance and the antennas are
judged on run 14, which adds the register copies and the fitted wire RC.
