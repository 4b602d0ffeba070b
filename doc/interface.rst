===============================
Crabeater-MUD interface
===============================

1 Ports
=======

Every data port is synchronous to the clock named in the table below and is
sampled on its rising edge.

.. table:: Ports

   ========================  =====  =====  =========  ==========================================
   Port                      Dir    Width  Clock      Description
   ========================  =====  =====  =========  ==========================================
   clk_core                  in     1                 core clock, 137 MHz
   rst_core_n                in     1      async      core reset, active low
   clk_apb                   in     1                 APB clock, 50 MHz
   rst_apb_n                 in     1      async      APB reset, active low
   smp_valid                 in     1      clk_core   one sample of both antennas
   smp_first                 in     1      clk_core   first sample of a burst
   smp_last                  in     1      clk_core   last sample of a burst
   smp_ant0_i, smp_ant0_q    in     12     clk_core   antenna 0, two's complement
   smp_ant1_i, smp_ant1_q    in     12     clk_core   antenna 1, two's complement
   smp_carrier               in     5      clk_core   carrier tag, valid with smp_first
   smp_timeslot              in     3      clk_core   timeslot tag, valid with smp_first
   smp_pair                  in     1      clk_core   training pair, valid with smp_first
   out_valid                 out    1      clk_core   result word valid
   out_ready                 in     1      clk_core   result word taken
   out_first                 out    1      clk_core   header word of a packet
   out_last                  out    1      clk_core   final word of a packet
   out_data                  out    32     clk_core   result word
   apb_psel                  in     1      clk_apb    APB4 select
   apb_penable               in     1      clk_apb    APB4 enable
   apb_pwrite                in     1      clk_apb    APB4 write
   apb_paddr                 in     14     clk_apb    byte address
   apb_pwdata                in     32     clk_apb    write data
   apb_pstrb                 in     4      clk_apb    byte strobes
   apb_pprot                 in     3      clk_apb    protection, ignored
   apb_prdata                out    32     clk_apb    read data
   apb_pready                out    1      clk_apb    transfer done
   apb_pslverr               out    1      clk_apb    transfer error
   scan_en                   in     1                 scan shift enable
   scan_mode                 in     1                 test mode, bypasses reset synchronizers
   scan_in                   in     8                 scan chain inputs
   scan_out                  out    8                 scan chain outputs
   ========================  =====  =====  =========  ==========================================

2 Sample input
==============

The sample port has no ready signal. A burst is exactly 168 cycles with
smp_valid high, the first with smp_first and the last with smp_last. Cycles
with smp_valid low may fall anywhere in a burst. The tags are taken with
smp_first. smp_first, smp_last, the tags and the data are ignored in cycles
with smp_valid low. A burst is accepted only while CTRL.ENABLE is 1 and a
sample half is free when its smp_first arrives.

.. table:: Sample framing

   +--------------------------------------------+--------------------------------------------------+
   | Case                                       | Outcome                                          |
   +============================================+==================================================+
   | 168 samples, smp_first on the first,       | accepted, BURSTS_IN counts it within two         |
   | smp_last on the 168th, a half free         | clk_core cycles of its last sample               |
   +--------------------------------------------+--------------------------------------------------+
   | smp_first with no free half, or with       | burst dropped, DROPPED counts it (only when      |
   | CTRL.ENABLE = 0                            | enabled), samples ignored until the next         |
   |                                            | smp_first, never counted in FRAMING, even with   |
   |                                            | smp_last on the same sample                      |
   +--------------------------------------------+--------------------------------------------------+
   | smp_first inside a burst                   | the partial burst is discarded, FRAMING counts   |
   |                                            | it, and the new burst starts                     |
   +--------------------------------------------+--------------------------------------------------+
   | smp_last before the 168th sample, or no    | burst discarded, FRAMING counts it, samples      |
   | smp_last on the 168th                      | ignored until the next smp_first                 |
   +--------------------------------------------+--------------------------------------------------+
   | smp_valid outside a burst, without         | ignored, not counted                             |
   | smp_first                                  |                                                  |
   +--------------------------------------------+--------------------------------------------------+
   | smp_first and smp_last on one sample       | burst discarded, FRAMING counts it               |
   +--------------------------------------------+--------------------------------------------------+

The half of a discarded burst is free for a smp_first in the next cycle.

3 Result output
===============

Each accepted burst gives one packet of 50 words on a valid/ready stream. A
word moves in a cycle with out_valid and out_ready both high. out_valid, once
high, stays high with stable out_data, out_first and out_last until the word
moves, except at a core reset.

.. table:: Packet

   ========  ==========  ==================================================================
   Word      Bits        Content
   ========  ==========  ==================================================================
   0         4:0         carrier tag
   0         7:5         timeslot tag
   0         8           training pair
   0         12:9        winning candidate ``c`` (0 to 8)
   0         13          FALLBACK: no candidate was eligible
   0         15:14       0
   0         31:16       burst sequence number (BURSTS_IN before this burst, modulo 2^16)
   1         3:0         delay of user 1, ``d1``
   1         19:16       delay of user 2, ``d2``
   1         other       0
   2         15:0        ``R_1 >>> 8`` limited to 16 bits signed
   2         31:16       ``R_2 >>> 8`` limited to 16 bits signed
   3 to 49   6s+5:6s     soft bit ``5*(word-3) + s``, for ``s`` 0 to 4, bits 31:30 are 0
   ========  ==========  ==================================================================

The soft bits 0 to 115 are user 1's data symbols 3 to 60 and 87 to 144, and
116 to 231 are user 2's. Word 49 holds soft bits 230 and 231 and zeros
above them. out_first marks word 0 and out_last word 49.

4 Registers
===========

The registers are 32 bits wide at the byte offsets below. An access to any
other offset reads 0, writes nothing and completes without error. apb_pstrb
selects the bytes written, and apb_pprot is ignored. Bits that the register
map does not name read 0 and ignore writes.

.. table:: Register map

   ========  ===============  ======  ==============================================================
   Offset    Name             Access  Content
   ========  ===============  ======  ==============================================================
   0x000     ID               RO      0x4D55_0100
   0x004     CTRL             RW      bit 0 ENABLE (reset 0), bit 4 PEAK_SUPPRESS (see below),
                                      bits 12:8 SOFT_OFFSET (signed, reset 0)
   0x008     STATUS           RO      bits 1:0 half busy (not free), bit 2 stage B busy, bit 3
                                      trellis busy, bit 4 traceback busy (from the end of a
                                      burst's trellis until the last word of its packet has
                                      moved)
   0x00C     COUNT            RO      bits 15:0 BURSTS_IN, bits 31:16 PACKETS_OUT (count of
                                      out_last words moved), both modulo 2^16
   0x010     ERRORS           RO      bits 15:0 DROPPED, bits 31:16 FRAMING, both modulo 2^16
   0x020     TRAIN_P0_U1      RW      bits 25:0 training bits of pair 0 user 1, bit ``m`` is bit m
   0x024     TRAIN_P0_U2      RW      pair 0 user 2
   0x028     TRAIN_P1_U1      RW      pair 1 user 1
   0x02C     TRAIN_P1_U2      RW      pair 1 user 2
   0x040     GRAM_ADDR        RW      bits 7:0 word address, bits 9:8 bank (reset 0)
   0x044     GRAM_WDATA_LO    RW      bits 31:0 of the next Gram write (reset 0)
   0x048     GRAM_WDATA_HI    RW      a write, with any apb_pstrb, stores the selected bytes of
                                      bits 63:32 (reset 0), writes the 64-bit word to GRAM_ADDR
                                      and increments GRAM_ADDR (10 bits, wrapping)
   0x04C     GRAM_RDATA_LO    RO      a read reads the word at GRAM_ADDR, returns bits 31:0 and
                                      holds bits 63:32 (reset 0)
   0x050     GRAM_RDATA_HI    RO      returns the held bits 63:32 and increments GRAM_ADDR
   ========  ===============  ======  ==============================================================

The reset values of the TRAIN registers are the GSM training sequences named
in *Crabeater-MUD specification*, section 2.2:

.. table:: TRAIN reset values (bit 0 is the first transmitted bit)

   =============  ===============  ==============
   Register       Sequence         Reset value
   =============  ===============  ==============
   TRAIN_P0_U1    set 1, TSC 0     0x3A4_43A4
   TRAIN_P0_U2    set 2, TSC 0     0x3AF_2446
   TRAIN_P1_U1    set 1, TSC 1     0x3B4_7BB4
   TRAIN_P1_U2    set 2, TSC 1     0x21D_D97A
   =============  ===============  ==============

CTRL.PEAK_SUPPRESS differs between the two revisions, as the table below
gives.

.. table:: CTRL.PEAK_SUPPRESS (bit 4)

   ============  ======  =====  ===============================================================
   Revision      Access  Reset  Function
   ============  ======  =====  ===============================================================
   Base          RO      0      Reads 0, writes have no effect, and the sorter ranks lags by
                                energy alone.
   ECO           RW      0      1 enables peak suppression in the sorter (*Crabeater-MUD
                                specification*, section 9.1). Written between bursts, it takes
                                effect from the next burst.
   ============  ======  =====  ===============================================================

Registers are written, and the counters and STATUS are sampled, in the core
cycle after the core accepts the request.

A write leaves apb_prdata as the last read without error left it, unless a
reset of either domain came after that read started.

5 Gram tables
=============

Each table entry ``e = 31 * p + Δ + 15`` holds the 55 upper-triangle
coefficients ``g[i][j]`` (``i <= j``) of the symmetric inverse for training
pair ``p`` and relative delay ``Δ``, in row order (``(0,0)``, ``(0,1)``, ...,
``(0,9)``, ``(1,1)``, ..., ``(9,9)``) in slots 0 to 54 of 64. Slots 55 to 63
are unused. Slot ``s`` lies in word ``w = s / 16`` at lane ``s mod 16``. Lane
``4b + k`` is bits ``16k + 15`` to ``16k`` of bank ``b``, at address
``4e + w``. Entries 0 to 61 take addresses 0 to 247. The model writes the
tables for the reset training sequences.

An APB access to a Gram bank is served in a core cycle in which the estimator
does not read the banks. The estimator reads every second cycle while it works
on a candidate, so an access waits a few core cycles at most (under 60 in any
case). A table must not be
written while a burst that uses its training pair is in stage B. If it is,
each word that the estimator reads is either the old or the new value, and
that burst's packet is not defined by this document. Nothing else is
affected.

6 Resets and contention
=======================

.. table:: Reset cases

   +--------------------------------------+--------------------------------------------------------+
   | Case                                 | Outcome                                                |
   +======================================+========================================================+
   | rst_core_n low                       | Every core register returns to its reset value and     |
   |                                      | every burst in flight is discarded. out_valid falls at |
   |                                      | once, so a packet in transfer is cut short and never   |
   |                                      | gets out_last. The SRAM contents are kept, so the Gram |
   |                                      | tables survive. smp_valid is ignored until the core's  |
   |                                      | synchronizer releases, two clk_core cycles after       |
   |                                      | rst_core_n rises. The next packet starts with          |
   |                                      | out_first, and BURSTS_IN starts again at 0.            |
   +--------------------------------------+--------------------------------------------------------+
   | APB transfer while ``core_up`` is 0  | Completes at once with apb_pslverr = 1 and no effect.  |
   |                                      | This covers rst_core_n low (from two clk_apb edges     |
   |                                      | after it falls) and at most four clk_apb cycles after  |
   |                                      | it rises.                                              |
   +--------------------------------------+--------------------------------------------------------+
   | APB transfer waiting when the core   | Completes with apb_pslverr = 1 once ``core_up`` falls. |
   | is reset                             | A write that the core had already accepted may or may  |
   |                                      | not have taken effect.                                 |
   +--------------------------------------+--------------------------------------------------------+
   | rst_apb_n low                        | The bridge returns to idle, apb_pready is 0 and no     |
   |                                      | transfer completes until the bridge's synchronizer     |
   |                                      | releases, two clk_apb cycles after rst_apb_n rises.    |
   |                                      | Every core register keeps its value. A write that the  |
   |                                      | core had accepted completes in the core, with no       |
   |                                      | acknowledge. A transfer that the master holds through  |
   |                                      | the reset completes once the bridge has left reset. If |
   |                                      | its setup phase came before the reset while            |
   |                                      | ``core_up`` was 1, it completes with apb_pslverr = 1   |
   |                                      | and has taken effect once or not at all. Otherwise it  |
   |                                      | is served then as a new transfer.                      |
   +--------------------------------------+--------------------------------------------------------+
   | APB access in the first cycle after  | Waits with apb_pready low until the bridge has left    |
   | rst_apb_n rises                      | reset, then completes normally.                        |
   +--------------------------------------+--------------------------------------------------------+
   | APB access in the first cycle after  | Completes with apb_pslverr = 1 (``core_up`` is still   |
   | rst_core_n rises                     | 0).                                                    |
   +--------------------------------------+--------------------------------------------------------+
   | Sample burst in the first cycle      | Ignored, because smp_first comes while the core is     |
   | after rst_core_n rises               | still in reset.                                        |
   +--------------------------------------+--------------------------------------------------------+

.. table:: Contention

   +--------------------------------------+--------------------------------------------------------+
   | Case                                 | Outcome                                                |
   +======================================+========================================================+
   | APB Gram access and the estimator    | The estimator has priority. The APB access is served   |
   |                                      | in the next cycle in which the estimator does not read |
   |                                      | the banks.                                             |
   +--------------------------------------+--------------------------------------------------------+
   | Gram table written while a burst     | Not defined for that burst (section 5).                |
   | using its pair is in stage B         |                                                        |
   +--------------------------------------+--------------------------------------------------------+
   | A burst arrives with both halves     | Dropped whole and counted in DROPPED.                  |
   | busy                                 |                                                        |
   +--------------------------------------+--------------------------------------------------------+
   | out_ready held low                   | The packet waits. The next trellis can start once the  |
   |                                      | traceback has read the packet's last soft bit, so it   |
   |                                      | can run while the packet's last three words wait. Once |
   |                                      | both halves are busy further bursts are dropped. No    |
   |                                      | data is lost from a packet that has started.           |
   +--------------------------------------+--------------------------------------------------------+
   | Register written by APB while a      | CTRL.SOFT_OFFSET is sampled when a burst's trellis     |
   | burst is in flight                   | starts and the TRAIN registers when its stage B        |
   |                                      | starts. A change applies from the next such point.     |
   +--------------------------------------+--------------------------------------------------------+
   | CTRL.PEAK_SUPPRESS written in the    | The sorter reads the bit at every lag. A write applies |
   | ECO revision while a burst is in     | to every burst whose stage B starts after it. A write  |
   | flight                               | while STATUS bit 2 is set can fall inside that burst's |
   |                                      | lag search, whose kept lags then follow neither        |
   |                                      | setting throughout, though each is a lag from 0 to 15  |
   |                                      | and the packet is complete.                            |
   +--------------------------------------+--------------------------------------------------------+
