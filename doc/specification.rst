===============================================
Crabeater-MUD paired-user joint detector
===============================================

1 Description
=============

Crabeater-MUD detects the two users of a VAMOS timeslot on the uplink of a
20-carrier GSM base-station baseband chip. For each timeslot it takes one burst
from two receive antennas, finds the delay and channel of each user, detects
both users jointly in a 16-state trellis and sends six-bit soft bits, with each
user's delay and residual, to the channel decoder. The block is one flat level,
``crabeater_mud``, in IHP SG13G2, closed at 137 MHz at the slow corner
(1.08 V, 125 C), with ten single-port SRAM macros.

The ports, the register map, the packet format and the Gram table layout are in
the companion document *Crabeater-MUD interface*. This document gives the
function, the arithmetic, the units and their schedule, the memories, the
clocks and resets, the test structure and the physical plan.

1.1 Burst processing
--------------------

A burst is 168 samples of both antennas, one sample per symbol period. Each
user transmits a GSM normal burst of 148 symbols (3 tail, 58 data, 26
training, 58 data, 3 tail) that starts somewhere in the first 16 samples. The
block processes a burst in four stages.

.. table:: Pipeline stages

   ======  ==========================================  =============================
   Stage   Work                                        Units
   ======  ==========================================  =============================
   A       Write the burst into a free sample half     smp_writer
   B       Correlate, rank lags, estimate nine         correlator, sorter,
           candidate channels, pick the best pair      estimator, residual, selector
   C       Joint 16-state trellis                      trellis
   D       Traceback and packet output                 traceback
   ======  ==========================================  =============================

Stage B of one burst overlaps stage C of the burst before it. Stages C and D
share the survivor memory, so they run one after the other, and their sum sets
the burst period.

2 Arithmetic
============

This section defines every value that reaches an output, bit for bit. The
reference model in ``model/`` implements it and is the reference for every
test. All values are two's complement integers. ``x >>> k`` is an arithmetic
shift right (floor division by 2^k), ``sq(x)`` is ``x * x``, and
``clip_w(x)`` limits ``x`` to the range of a ``w``-bit signed value.

2.1 Samples and derotation
--------------------------

Sample ``n`` (0 to 167, counted from the sample with ``smp_first``) of antenna
``a`` is ``I + jQ`` with 12-bit ``I`` and ``Q``. The GMSK signal is derotated by
``(-j)^n``, which gives 13-bit components:

.. table:: Derotation

   =========  ========  ========
   n mod 4    y_I       y_Q
   =========  ========  ========
   0          I         Q
   1          Q         -I
   2          -I        -Q
   3          -Q        I
   =========  ========  ========

2.2 Training symbols and user symbols
-------------------------------------

Each burst carries a training-pair tag ``p`` (``smp_pair``). Pair ``p`` gives
user 1 and user 2 a 26-bit training sequence each, held in the TRAIN
registers. Training bit ``m`` (0 to 25, in transmission order) maps to the
symbol ``t_u[m] = +1`` for a 0 and ``-1`` for a 1. The reset values are the
normal-burst training sequences of GSM TS 45.002, section 5.2.3: TSC 0 of set
1 and set 2 for pair 0, and TSC 1 of set 1 and set 2 for pair 1.

User ``u`` has delay ``d_u`` (0 to 15 samples). Its symbol ``k`` (0 to 147) is
transmitted in sample ``d_u + k`` and reaches samples ``d_u + k`` to
``d_u + k + 4`` through five channel taps. Training symbol ``m`` is user symbol
``61 + m``.

2.3 Lag search (correlator pass 1 and sorter)
---------------------------------------------

For each user, antenna and lag ``L`` from 0 to 15, the correlator forms the
correlation over the 16 central training symbols:

``c1[u][a][L] = sum over m = 5..20 of t_u[m] * y_a[L + 61 + m]`` (17 bits)

and the lag energy ``E[u][L] = sum over a of sq(c1_I >>> 4) + sq(c1_Q >>> 4)``
(27 bits, unsigned). The sorter keeps the three lags with the largest energy
for each user, ranked 0 to 2 in falling energy. Equal energies rank the smaller
lag first. The lag of rank ``r`` is the candidate delay ``D_u[r]``.

Each lag is ranked by its own energy, not by the energy of a window of lags.
A window score lets a start several samples ahead of a single strong path win,
which leaves that path in taps 3 and 4 where the trellis cannot detect it.

CTRL.PEAK_SUPPRESS reads 0 in the base revision, and the sorter ranks as
above. In the ECO revision the bit enables the peak suppression of section
9.1.

2.4 Window correlations (correlator pass 2)
-------------------------------------------

For each user ``u``, rank ``r``, antenna ``a`` and tap ``l`` (0 to 4), the
correlator forms the correlation over all 26 training symbols:

``c2 = sum over m = 0..25 of t_u[m] * y_a[D_u[r] + l + 61 + m]``

and stores ``x[u][r][a][l] = c2 >>> 2`` as 16 bits per component. The
largest magnitude is ``26 * 4096 / 4``, so nothing saturates.

2.5 Joint least-squares estimate
--------------------------------

Candidate ``c = 3 * r1 + r2`` (0 to 8) pairs user 1's rank ``r1`` with user
2's rank ``r2``, with delays ``d1 = D_1[r1]``, ``d2 = D_2[r2]`` and relative
delay ``Δ = d2 - d1`` (-15 to 15). Its Gram entry is ``e = 31 * p + Δ + 15``
(0 to 61).

The unknowns are the five taps of each user, indexed ``i = 5 * (u - 1) + l``
(0 to 9). Treating every non-training symbol as zero, the Gram matrix
``G[i][j] = sum over n of s_i[n] * s_j[n]`` depends only on the training pair
and ``Δ``, where ``s_i[n]`` is the training symbol of user ``u`` and tap ``l``
seen in sample ``n``, or 0. Its inverse is stored as
``g[i][j] = round(2^18 * inv(G)[i][j])``, 16 bits, in the Gram banks. The
model computes the tables and reports the largest magnitude, which must fit
16 bits.

For each antenna the operand vector is ``X_a[j] = x[1][r1][a][j]`` for ``j``
0 to 4 and ``x[2][r2][a][j - 5]`` for ``j`` 5 to 9. The taps are, separately
for the I and Q components:

``h[a][i] = clip_16( (sum over j = 0..9 of T(g[i][j], X_a[j])) >>> 14 )``

in quarter-sample units (``4 * y`` has the scale of a tap).

``T`` is the truncated multiplier of every coefficient lane. Both 16-bit
operands are split into four 4-bit digits, ``g = g3*4096 + g2*256 + g1*16 + g0``
with ``g3`` signed (-8 to 7) and ``g0`` to ``g2`` unsigned, and the same for
``x``. The three lowest digit products are not formed, and the constant 2,048
stands for them:

``T(g, x) = sum over p + q >= 2 of g_p * x_q * 16^(p + q) + 2048``

so ``T - g * x`` lies in -5,377 to 2,048. This is the partial-product
truncation of *Multipliers*, sections "Reducing Logic Even More" and
"Floating Point Multiplier Multiplier Section", applied to 4-bit digits.
Before the shift by 14 the error of one tap is at most ten such terms, which
is under 3.3 quarter-sample units. The model measures it against exact
products on every case it writes.

2.6 Tap eligibility
-------------------

The strength of tap ``l`` of user ``u`` is ``s[u][l] = sum over a of
|h_I| + |h_Q|``. A candidate is eligible when, for each user, the largest of
``s[u][0..2]`` is at least the largest of ``s[u][3..4]``. This keeps the
strongest path of each user in the taps that the trellis states cover. If no
candidate is eligible, all nine are, and the burst's FALLBACK flag is set.

2.7 Residual
------------

The residual of a candidate is computed over each user's fully known span,
the 22 samples ``n = d_u + 65`` to ``d_u + 86`` in which all five taps of user
``u`` see training symbols. The other user's symbols there are training
symbols or unknown data. Unknown symbols are predicted as zero, and their
expected energy, with unit symbol power, is subtracted, so that a candidate
that leaves a user's data unmodeled gains nothing.

For user ``u``, sample ``n`` of its span and antenna ``a``, with ``v`` the
other user:

- ``w(v, k) = t_v[k - 61]`` for ``61 <= k <= 86``, else 0;
- ``P = sum over both users' taps of h[a][i] * w(user, n - d_user - l)``;
- ``e = clip_18(4 * y_a[n] - P)``, per component;
- ``q = (sq(e_I) + sq(e_Q)) >>> 10``;
- ``Eh[v][a][l] = (sq(h_I) + sq(h_Q)) >>> 10`` for each tap of ``v``;
- ``U = sum of Eh[v][a][l]`` over the taps ``l`` whose symbol ``n - d_v - l``
  lies outside 61 to 86.

``R_u`` is the sum of ``q - U`` over the 22 samples and both antennas (32
bits, signed, exact), and ``R = R_1 + R_2`` (33 bits, signed).

2.8 Selection
-------------

The winner is the eligible candidate with the smallest ``R``. Equal values
select the lower candidate index.

2.9 Trellis
-----------

The trellis runs from sample ``n0 = min(d1, d2)`` for ``S = |d1 - d2| + 152``
steps. At step ``t`` it takes sample ``n = n0 + t`` and the new symbol
``k_u = n - d_u`` of each user. A symbol outside a user's burst (``k < 0`` or
``k > 147``) has the value 0 wherever it appears in a prediction; inside, a
bit 0 is the symbol +1 and a bit 1 the symbol -1. Note that the zero value
matters: a user whose burst has not started, or has ended, would otherwise be
predicted as a full-power signal and invert the other user's decisions.

State ``σ`` (0 to 15) holds the two newest bits of each user:
``σ = b1_0 + 2*b1_1 + 4*b2_0 + 8*b2_1``, where ``bu_0`` is user ``u``'s symbol
``k_u`` and ``bu_1`` its symbol ``k_u - 1``. Each state also keeps a survivor
history of two older bits per user, ``hu_0`` (symbol ``k_u - 2``) and ``hu_1``
(symbol ``k_u - 3``).

State ``σ`` has four predecessors, chosen by the decision
``δ = c1 + 2*c2`` (0 to 3), where ``c1`` and ``c2`` are the bits that the
predecessor drops. The predecessor is
``σ' = b1_1 + 2*c1 + 4*b2_1 + 8*c2``. The branch from ``σ'`` predicts, for each
antenna, with the burst's taps ``h``:

``P = sum over users of h0*v(k) + h1*v(k-1) + h2*v(k-2) + h3*v(k-3) + h4*v(k-4)``

where ``k-1`` is ``bu_1`` of ``σ`` (the predecessor's newest bit), ``k-2`` is
the predecessor's dropped bit, and ``k-3`` and ``k-4`` are the predecessor's
history bits ``hu_0`` and ``hu_1``. Then

- ``e = clip_18(4 * y_a[n] - P)``, per component;
- ``bm = min(sum over a of sq(e_I >>> 3) + sq(e_Q >>> 3), 2^26 - 1)``;
- the candidate metric is ``(pm[σ'] + bm) mod 2^30``.

The add-compare-select keeps the smallest candidate metric, with the lower
``δ`` on a tie. Metrics are compared modulo 2^30: ``a < b`` when
``(a - b) mod 2^30 >= 2^29``. The spread of live metrics stays below
``3 * 2^26``, so the comparison never wraps. The new state takes the metric,
and its history becomes ``hu_0 = cu`` and ``hu_1`` = the predecessor's
``hu_0``. Before the first step every metric and history bit is 0.

After each step the trellis stores, for each user, the reliability of the
newest symbol. ``M0`` and ``M1`` are the smallest metrics among the states
with ``bu_0 = 0`` and ``bu_0 = 1``, ``Δ_u = |(M0 - M1) mod 2^30|`` read as a
signed 30-bit value, and

``mag_u = min(31, Δ_u >> shift)``, ``shift = clamp(lop(H) + OFFSET, 0, 31)``

where ``H`` is the energy of the burst's taps, the sum of
``sq(h_I) + sq(h_Q)`` over all 20 taps (at most 36 bits), ``lop(H)`` is the
position of its leading one (0 for ``H = 0``) and OFFSET is CTRL.SOFT_OFFSET
(5 bits, signed), sampled when the burst's trellis starts. Both ``Δ`` and
``H`` grow with the square of the input level, so the soft bits keep their
range over the input level. The residual ``R`` is not used here: with the
data-energy term of section 2.7 it is an unbiased but noisy estimate that is
zero or negative in a large share of bursts at ordinary signal-to-noise
ratios, which would leave most soft bits saturated.

2.10 Traceback and soft bits
----------------------------

The traceback starts from the state with the smallest metric after the last
step (the lower state on a tie) and follows the decisions back to step 0. At
step ``t`` the traced state's ``bu_0`` is user ``u``'s decided bit of symbol
``n0 + t - d_u``. The soft bit of a symbol is six bits, sign and magnitude:
bit 5 is the decided bit (1 for the symbol -1) and bits 4 to 0 are
``mag_u`` of the step in which the symbol was new.

The soft bits of a burst are those of the 116 data symbols of each user,
symbols 3 to 60 and 87 to 144 in order, user 1 first.

2.11 Detection performance
--------------------------

The reference model was run on 100 random bursts at 18 dB and 15 dB
signal-to-noise ratio for users 1 and 2 (each user's power over one
antenna's noise). The bit error rates were 0.24% and 0.88% where the true
delay pair won, and 1.6% and 13.7% in the 14 bursts where another pair won.
The true pair was among the nine candidates in 96 bursts. Two causes limit
the result, and both are properties of the arithmetic above, not of the
RTL:

- Each window correlation spans all 26 training symbols, so its edge samples
  carry data symbols that the Gram matrix treats as zero. With the true taps
  in the trellis no errors were seen in 80 bursts, and the estimated taps are
  14 dB (aligned users) to 7 dB (15 samples apart) from the true ones.
- The residual's data-energy term varies by several thousand from burst to
  burst, so a window that starts one or two samples early can win.

The per-case error counts of the test vectors are in each case's
``info.txt``.

3 Units
=======

3.1 Block diagram
-----------------

.. code-block:: text

   smp_* --> smp_writer --> u_smp_buf0..3 --+--> correlator --> sorter
                                            |        |
                                            |        v
                                            |   u_cand_mem <--> estimator <-- u_gram0..3 <-- regs
                                            +--> residual --> selector --> burst records
                                            +--> trellis <-- tap register <-- u_cand_mem
                                                    |
                                                    v
                                               u_surv_mem --> traceback --> out_*
   apb_* --> apb_bridge ==(four-phase handshake)==> regs

3.2 Unit summary
----------------

.. table:: Units

   ===================  ==================================================  ==========================
   Module               Function                                            Cycles per burst
   ===================  ==================================================  ==========================
   smp_writer           Framing checks, write of both antennas into the     168, at the input rate
                        free half, burst tags
   correlator           Pass 1: 16 lags per user and antenna.               about 90 and 180
                        Pass 2: 60 window correlations into u_cand_mem
   sorter               Three strongest lags per user                       about 20
   estimator            Nine candidates, 8 truncated multiplier lanes,      9 x 73, 32 Gram reads
                        one 256-bit Gram word every second cycle            each
   residual             Residuals ``R_1`` and ``R_2`` of each candidate,    9 x 22 to 37, overlapped
                        tap eligibility                                     with the estimator
   selector             Winner, burst record of the half                    about 10
   trellis              Tap register, N_BMU branch units, ceil(N_BMU/4)     S x 64 / N_BMU + 17
                        add-compare-select units, reliabilities
   traceback            Traceback, soft bits, packet output                 S + 232. The three header
                                                                            words leave when it starts,
                                                                            the soft-bit words as they
                                                                            are formed
   apb_bridge           APB4 slave on clk_apb, request and acknowledge
   regs                 Registers, counters, Gram access port
   ===================  ==================================================  ==========================

N_BMU is a parameter of the top level. The design supports N_BMU = 4 (one
state a cycle, 16 cycles a step) and N_BMU = 8 (two states a cycle, 8 cycles a
step). Other values stop elaboration, because a branch-unit count that is not
a multiple of four splits a state's four branches across cycles. The
selected value is recorded with the first synthesis in ``runs/``.

3.3 Sample halves and burst records
-----------------------------------

The sample buffers form two halves. Half ``h`` is u_smp_buf``h`` (antenna 0)
and u_smp_buf``h+2`` (antenna 1), and the words ``128*h`` to ``128*h + 127`` of
u_cand_mem. A half is free, filling, ready for stage B, estimated (its burst
record is valid) or detecting. It is released when the trellis of its burst
ends, after the record has been copied into the traceback's own record.
Halves are detected in the order in which their bursts arrived.

The burst record holds the tags, the burst sequence number, ``d1``, ``d2``,
``R_1``, ``R_2``, ``R``, the winning candidate and the FALLBACK flag. No
per-burst value lives in a single register that two bursts in flight share.

3.4 Tap register
----------------

The tap register holds the winner's 20 complex taps (640 bits). It is loaded
from u_cand_mem when the burst's trellis is about to start, which overlaps the
previous burst's traceback, and it is broadcast to every branch unit. Stage B
has priority on u_cand_mem, and the loader uses the free cycles. Stage B never
occupies the port for more than 16 cycles in any 32.

The first branch-unit capture of a burst comes at least two clock cycles after
the last write of the tap register, and the register does not change while
the trellis runs. An assertion in the trellis checks both. Note that an
assertion of stability alone would miss a load in the cycle before the first
capture, which a two-cycle timing exception on the broadcast would allow.

3.5 Trellis schedule
--------------------

The trellis processes the states of a step in a fixed order: position
``4 * P + N`` holds the state whose older bit pair is ``P`` and whose newer bit
pair is ``N`` (pairs numbered ``b1 + 2*b2``). The predecessors of the first
state of a step were then processed at positions 12 to 15 of the step before
at the latest, so a branch unit up to four cycles deep runs from step to step
without a bubble. The decisions of a step are written to u_surv_mem at the
step's address, and the reliabilities of three steps are packed into one word
from address 192.

3.6 Unit interfaces
-------------------

The units meet at the interfaces below. All are in the core clock domain, and
every strobe is high for one cycle.

.. table:: Estimator interface (front end to estimator)

   ===================  =====  ========  =================================================
   Signal               Dir    Width     Meaning
   ===================  =====  ========  =================================================
   est_start            in     1         start one candidate, operands and entry valid
   est_entry            in     6         Gram entry ``e``, 0 to 61
   est_operands         in     640       ``X_a[j]`` at index ``10*a + j``, ``{Q, I}``
   est_done             out    1         taps valid, at most 74 cycles after est_start
   est_taps             out    640       ``h[a][i]`` at index ``10*a + i``, ``{Q, I}``,
                                         held until the next est_start
   ===================  =====  ========  =================================================

The Gram access port from regs to the estimator carries a request (held until
its acknowledge), write flag, bank, address and 64-bit data, and returns a
one-cycle acknowledge with 64-bit read data. The estimator serves it whenever
its banks are idle, which is between candidates, in every second cycle while
it reads a candidate's Gram words, and in the last nine cycles of each. The
front end holds est_operands from est_start until est_done, and
the estimator does not copy them. det_valid stays low while a half is under
detection, so the next det_take follows the previous det_release. smp_rd
reads only the half under detection. The tap loader's share of u_cand_mem
is kept by a sliding window of 32 cycles.

.. table:: Detection interface (front end to back end)

   ===================  =====  ========  =================================================
   Signal               Dir    Width     Meaning
   ===================  =====  ========  =================================================
   det_valid            out    1         the oldest estimated burst is ready
   det_half             out    1         its half
   det_record           out    --        its burst record
   det_take             in     1         the trellis starts on that burst
   det_release          in     1         the trellis has ended, the half is free
   smp_rd, smp_addr     in     1, 8      sample read in the half under detection
   smp_data0, _data1    out    24 each   raw I/Q of antenna 0 and 1, three cycles later
   tap_req, tap_addr    in     1, 8      u_cand_mem read request of the tap loader
   tap_grant            out    1         request taken this cycle
   tap_data             out    64        read data, three cycles after the grant
   ===================  =====  ========  =================================================

4 Memories
==========

Each macro sits behind a wrapper (``sram_256x32``, ``sram_256x64``) whose read
data is registered in flops beside the macro before any logic or fan-out. The
slow-corner clock-to-output of the macros is 5.2 ns of the 7.3 ns period. The
macro inputs come straight from flops. The BIST inputs are tied inactive and
A_DLY is tied to 1. A read therefore returns data in the second cycle after the
address flops are loaded.

.. table:: Macros

   ===============  ================================  ==================================================
   Instance         Macro                             Contents
   ===============  ================================  ==================================================
   u_smp_buf0..3    RM_IHPSG13_1P_256x32_c2_bm_bist   samples of half 0 and 1 of antenna 0 (0, 1) and
                                                      antenna 1 (2, 3): I in bits 11:0, Q in 23:12,
                                                      bits 31:24 masked, address = sample
   u_gram0..3       RM_IHPSG13_1P_256x64_c2_bm_bist   inverse Gram coefficients, bank ``b`` holds
                                                      coefficients ``4b`` to ``4b+3`` of each word
   u_cand_mem       RM_IHPSG13_1P_256x64_c2_bm_bist   per half: candidate taps and window correlations
   u_surv_mem       RM_IHPSG13_1P_256x32_c2_bm_bist   decisions (address = step) and reliabilities
                                                      (from address 192)
   ===============  ================================  ==================================================

In u_cand_mem, candidate ``c`` of half ``h`` occupies words ``128*h + 10*c`` to
``128*h + 10*c + 9``. Word ``w`` of a candidate holds taps ``2*w`` (bits 31:0)
and ``2*w + 1`` (bits 63:32), tap index ``10*a + i`` as ``{Q, I}``. The window
correlations occupy words ``128*h + 90`` to ``128*h + 119``: value ``x[u][r][a][l]``
has index ``((3*(u-1) + r) * 2 + a) * 5 + l`` and lies in word ``90 + index/2``,
low half for even indexes.

In u_surv_mem, the word at step ``t`` holds the decision of state ``σ`` in bits
``2σ+1:2σ``. The word at ``192 + t/3`` holds ``mag_1`` in bits ``10*(t mod 3)+4``
to ``10*(t mod 3)`` and ``mag_2`` in the five bits above.

The Gram tables are described in *Crabeater-MUD interface*, section 5.

5 Performance
=============

The budgets at N_BMU = 4 are given below. ``S`` is 152 for aligned users and
167 at the largest delay difference.

.. table:: Cycle budget

   =============================================  ==================  ===========
   Item                                           Cycles              Limit
   =============================================  ==================  ===========
   Stage B                                        1,043 to 1,266      1,400
   Stage C (trellis), S x 16 + 17                 2,449 to 2,689
   Stage D (traceback and packet), to last word   about 400
   Burst period, C + D, out_ready high            3,089 at S = 167    3,950
   Latency, last sample to out_last, B + C + D    4,402 measured      5,000
   =============================================  ==================  ===========

At 20 carriers the chip delivers one burst every 3,950 cycles on average.
The front end spaces the bursts evenly, because the block holds two bursts
and drops one that arrives while both halves are busy.
The testbench measures the burst period in a sustained run with bursts offered
back to back (``FIGURE burst_cycles``) and the latency of isolated bursts
(``FIGURE latency_cycles``). The measured figures (3,038 and 4,402 cycles)
come from the bench runs ``workload`` and ``latency``. The stage figures come
from the unit benches, stage B with the estimator answering after 36 to 74
cycles. Stage B overlaps the previous burst's stage C, so its limit stays well
below the shortest stage C. The correlator's accumulators serve one user at a
time, so each correlator pass reads the samples once for each user.

6 Clocks, resets and modes
==========================

.. table:: Clocks

   =========  ======================  ==========  ======================
   Clock      Domain                  Period      Shift mode
   =========  ======================  ==========  ======================
   clk_core   every unit but the      7.299 ns    40 ns
              APB bridge
   clk_apb    apb_bridge              20 ns       40 ns
   =========  ======================  ==========  ======================

The two clocks are asynchronous. clk_apb may stop between transfers, and the
core runs on without it. The APB bridge is the only logic on clk_apb, and
every configuration and status register is in the core domain. The bridge
holds a transfer and passes it to the core by a four-phase request and
acknowledge handshake, with one two-flop synchronizer each way. The core
copies the address, data and strobes when it accepts the request, performs the
access and returns read data in a register that is stable while the
acknowledge is high. The held transfer takes no reset, so that an APB reset
alone cannot change what the core copies. Because the handshake is four-phase,
a reset of either side alone can never create a false request or acknowledge.
The bridge also keeps, without reset, whether it has passed the transfer on the
bus to the core. A transfer that the master holds through an APB reset is
passed again only if it was not passed before, so it takes effect at most once.

Each reset is asserted asynchronously and released through a two-flop
synchronizer in its own domain. The enables and write enable of the Gram banks
are instead cleared by the synchronized core reset at a clk_core edge, so that
the macros' control pins change only at clock edges and a core reset keeps the
Gram tables. With scan_mode = 1 the synchronizers are bypassed and the reset
comes straight from the port. Each reset must be held for at least two clk_apb
cycles.

The bridge also synchronizes the core's released reset into ``core_up``.
``core_up`` falls at the second rising clk_apb edge after rst_core_n falls and
rises at the second rising clk_apb edge after the core's own synchronizer has
released, which is at most four clk_apb cycles after rst_core_n rises. The reset behaviour is given for each case in *Crabeater-MUD
interface*, section 6.

There are two modes. In ``func`` both scan_en and scan_mode are 0. In
``shift`` both are 1 and the tester drives both clocks at 25 MHz.

7 Test structure
================

Every flop is a scan flop on one of eight chains: seven on clk_core and one on
clk_apb, so no chain crosses a clock domain, and no chain ends on the first
stage of a synchronizer. The chains are stitched by placement after global
placement. Clock gates are the ``clock_gate`` wrapper around sg13g2_slgcp_1,
with the test enable on scan_en, one for each unit with an enable and for the
register banks. The scan ports are in the RTL with scan_out driven low until
the flow stitches them.

8 Physical plan
===============

8.1 Outline
-----------

The outline is a 3:2 rectangle, fixed at RTL freeze so that the standard
cells (without fill and decap) and the macros fill 56% of the core on the
final database. The first synthesis at N_BMU = 4 gave about 98,000 logic
cells with 11,300 flops, three times the first estimate, because the
residual, the correlator and the branch units use exact squarers and wide
accumulators to meet their cycle budgets, and the estimator lanes and branch
units take operand and tap copies. N_BMU = 3 would miss the latency limit,
so N_BMU stays 4 and the planned size is the measured one.

The following table gives the planned size and the outline.

.. table:: Size and outline

   ====================================  ==========================
   Item                                  Value
   ====================================  ==========================
   Synthesized logic cells               about 100,000
   Placed instances (without fill)       about 123,000, within 15%
   Standard-cell area, routed            1,813,752 um²
   Macro area                            713,345 um²
   Core                                  2,602.08 x 1,735.02 um
   Core margin                           10.08 um (x), 11.34 um (y)
   Die area                              at most 4,610,000 um²
   ====================================  ==========================

The core is 5,421 sites wide and 459 rows high, and the margin is 10 um
rounded up to whole sites and rows. The routed area is that of the frozen
RTL's first complete layout.

8.2 Regions
-----------

The floor follows the data flow from west to east. The south half holds the
front end and the estimator, the north half the trellis and the back end.

.. table:: Regions

   =================  ================================================  ========================
   Region             Contents                                          Place (um)
   =================  ================================================  ========================
   Sample column      u_smp_buf0..3 flush with the west edge, facing    x 0-420, y 0-720
                      pairs (antenna 0 MX below, antenna 1 R0 above),
                      100 um channels with the read and write
                      registers
   Front end          smp_writer, correlator, sorter (at most 60%       x 420-900, y 0-720
                      local density), residual, selector
   Estimator          8 multiplier lanes and tap accumulators           x 900-1,190, y 0-720
   Gram column        u_gram0..3 flush with the east edge, facing       x 1,196-1,980, y 0-720
                      pairs (u_gram0 MX below u_gram2 R0, u_gram1 MX
                      below u_gram3 R0), 130 um channels with the
                      read registers and each pair's write-data
                      register
   Registers          regs and apb_bridge                               x 0-450, y 720-1,320
   Trellis            u_cand_mem on the north edge (R0), the tap        x 450-1,450, y 720-1,320
                      register below it, branch units and the
                      add-compare-select region
   Back end           u_surv_mem on the north edge (R0), traceback      x 1,450-1,980, y 720-1,320
   =================  ================================================  ========================

All macro pins lie on one long edge, so macros are placed only as R0 (pins
down) or MX (pins up). Every macro has a 10 um halo with a placement
blockage, and channels between macros are at least 40 um. Pins are placed by
side: smp_* on the west edge, out_* on the east edge above the Gram column,
and clocks, resets, apb_* and scan_* on the north edge.

8.3 Power grid and clock
------------------------

The block grid has Metal1 followpins, Metal5 horizontal straps across the core
and over every macro, where they join the SRAMs' Metal4 supply pins, and
TopMetal1 vertical straps that are the block's supply pins. TopMetal2 is left
empty for the chip grid. Signals route on Metal1 to Metal5. The static IR
drop limit of 3% of the supply on each rail belongs wholly to this level,
because the block is flat.

The clock enters on the north edge between the two north macros. The registers
get a balanced tree. The SRAM clock pins get an early branch, 0.9 to 1.0 ns
ahead of the mean register arrival at the slow corner, because the macros'
input hold (1.05 ns for data, 0.85 ns for address at the slow corner) exceeds
a flop's clock-to-output.

8.4 Long nets and register copies
---------------------------------

A signal whose driver and loads lie more than about 1 mm apart gets a
register stage on the way, and a control register that serves several
regions is copied once for each region. Each copy updates on the same
condition as the original, from its own value, and carries the keep
attribute so that synthesis does not merge it back. An assertion checks
that every copy equals its original in the unit benches. The table below
lists the copies. All but the last come from the long-net survey of run 11's
placed database (runs/long_nets_run11.txt).

.. table:: Register copies

   ===================================  =============  ======================================
   Register                             Flops          Readers
   ===================================  =============  ======================================
   detect_half (half manager)           4              sample port, record multiplexer, tap
                                                       register, half states
   stage_b_half (half manager)          2              sample port, stage B control
   issue slot (trellis)                 1 + 1 a lane   each lane's stage 0 and 1 position
   newest symbol flags (trellis)        1 + 1 a lane   each lane's stages 0 and 1
   half select (estimator lanes)        2 a lane       the lane's coefficient register and
                                                       multiplexer
   ===================================  =============  ======================================

The estimator lanes' half select has no original. All eight lanes hold
the same value, and without the keep attribute synthesis merged them into
one flop that drove the coefficient multiplexers of every lane, a setup
miss at global route. The copies take no reset, so an assertion in the
estimator checks that the lanes agree only while it works, from the cycle
after each copy is first loaded.

The trellis sample read still spans the die (issue control in the north,
sample registers in the sample column). A register stage on it would move
the read data from three to four cycles after smp_rd and is not part of
this revision.

9 ECO provision
===============

A later functional revision adds peak suppression to the sorter (section
2.3), enabled by CTRL bit 4. The sorter is placed beside the sample buffers at
no more than 60% local density, so that about 60 gates fit there with the
macros, pins, power grid and clock tree frozen. The rule of section 9.1
needs far more: about 1,000 gates and 92 flops in the sorter. CTRL bit 4
is a flop in regs beside the other CTRL bits and on their clock leaf,
because a sorter leaf is gated off between bursts and would miss a CTRL
write. It joins the registers' scan chain, and one static net carries it to
the sorter's copy. The clock tree gives each leaf at most 8 registers, the
kit's fanout limit, and the sorter's gated tree 16 leaves of 7, so the base
layout's last closure stage splits each leaf of that tree in two, the new
half behind a buffer of the same master on the same input net. The tree
then has about 140 spare loads for the sorter's new flops, and the ECO adds
no clock buffer.

The base revision's RTL, model and bench stay as they are, so that make
rebuilds the base database from them. The ECO revision's changes to the
sorter, regs, the model and the bench are patches in ``eco/``, which make
applies to a copy of the sources.

9.1 Peak suppression
--------------------

With CTRL.PEAK_SUPPRESS set, the sorter takes the lags 0 to 15 of each user
in falling energy, and equal energies take the lower lag first, as in section
2.3. A lag that lies next to a lag already kept (``|L - K| = 1`` for a kept
lag ``K``) is skipped. The first three lags that are not skipped are kept and
ranked 0 to 2 in the order in which they are taken. Lags 0 and 15 are not
neighbours, the lags 16 to 19 that only fill windows take no part, and the
lags of one user never suppress those of the other. A kept lag rules out at
most two others, so sixteen lags always leave three, and the rest of stage B
runs unchanged over nine candidates. With the bit clear the sorter ranks as
in section 2.3.

The lags arrive in rising order, so the sorter settles them run by run. In
a run of rising energy only every second lag down from its peak can be kept.
The sorter's list holds the ranks for a run that peaks at the newest lag, and
an alternate list holds ranks 0 and 1 as they stood one lag earlier, the
ranks for a run that peaks at the next lag. A lag above the newest continues
the run and is ranked into the alternate list, with the list's rank 2 as the
third rank. A lag no stronger than the newest, while that one is kept, ends
the run and is dropped.

The comparators of ranks 0 and 1 read registers that hold the alternate
list with the bit set and a copy of ranks 0 and 1 with it clear, and the
newest lag's energy has a register and a comparator of its own, so that no
select lies between a register and a comparator. A copy of CTRL bit 4 is
registered beside the sorter. The rule adds 92 flops and one 27-bit
comparator to the sorter.

CTRL.PEAK_SUPPRESS reaches the sorter as a static level. A write applies to
every burst whose stage B starts after the write. A write while STATUS bit 2
is set can fall inside a burst's lag search, whose kept lags can then follow
neither setting. Each rank still holds a lag from 0 to 15, and the pipeline
runs normally.

9.2 ECO verification
--------------------

The ECO bench runs the twelve base runs on the patched RTL. With
CTRL.PEAK_SUPPRESS clear every packet must match the base vectors bit for
bit. The review run then adds the cases below, which the patched model
writes into ``tests/cases/eco``. The generator stops if a burst's packet is
the same with the bit clear, if a user keeps two neighbouring lags or fewer
than three, or if the lags, ranks or winner named for a burst are not as
intended.

.. table:: ECO bench cases

   ============  ===========================================================
   Case          Content
   ============  ===========================================================
   rising_run    One burst of pair 1 without noise and CTRL = 0x0000_0011.
                 User 1 is at delay 8 through taps 0, 1 and 2 of 0.35, 0.6
                 and 1.0 times 450 LSB, so that its energies rise over lags
                 8, 9 and 10, and user 2 is at delay 1 through one tap of
                 450 LSB. User 1 keeps lag 10 and then lag 8, and the true
                 pair wins (word 1 = 0x0001_0008) with user 1's data bits
                 right
   neighbour     Two strong paths one symbol apart: the earlier one stronger
                 (user 1), the later one stronger (user 1), and the pair
                 in user 2
   edges         Paths at lags 0 and 1 and at lags 14 and 15. User 2 keeps
                 lags 0 and 15 together in the first burst. In the second,
                 user 1 keeps lag 15 and user 2 still keeps lag 0
   crafted       Crafted samples. User 1's energy rises over the whole
                 window, and lags 15, 13 and 11 are kept. User 2's lags 4
                 and 5 have equal energy, as have lags 9 and 12, so lag 4
                 is kept and lag 9 ranks ahead of lag 12
   switch        Bit 4 clear, set and clear again for three bursts. Each
                 change is written while the trellis of the burst before
                 runs with stage B idle, so the sorter's clock is off, and
                 read back before the next burst (design review R4)
   faulty_rule   Faulty case: bit 4 set, and the packets of a sorter without
                 the rule, which the bench must fail
   ============  ===========================================================

The patched model with CTRL.PEAK_SUPPRESS clear must write the base vectors
unchanged. The equivalence of the ECO netlist with the patched RTL, the
check that CTRL bit 4's clock pin is on the CTRL bits' leaf net, and the
check that every other new register hangs on its module's clock tree are
made on the ECO database.
