.. ===========================================================================
.. interface.rst -- ports, registers and outcomes of Bixbyite-DAS
.. ===========================================================================

======================
Bixbyite-DAS Interface
======================

1. Ports
========

1.1 Top ``das_top``
-------------------

The top's ports are listed below by interface. N is the fiber, 0 to 3. Every
input is sampled and every output driven on the rising edge of the clock
given.

=================== ====== ===== ========= ====== ==================================================
Port                Dir    Bits  Clock     Edge   Description
=================== ====== ===== ========= ====== ==================================================
clk                 in     1               west   core clock, 125 MHz
rst_n               in     1     async     west   core reset, active low
ring_clk            in     1               west   ring clock, 25 MHz, asynchronous to clk
ring_rst_n          in     1     async     west   ring reset, active low
smpN_valid          in     1     clk       west   beat N carries samples
smpN_pulse          in     1     clk       west   lane 0 sample is the first of a pulse
smpN_iq             in     56    clk       west   lane l at [28l+27:28l], I in the low 14 bits, Q above
raw_in              in     232   clk       west   raw-sample bus into station A
ring_in_data        in     8     ring_clk  west   ring byte into partition 0
ring_in_frame       in     1     ring_clk  west   ring frame bit
scan_en             in     1               west   scan shift enable
test_mode           in     1               west   test mode, disables the banks
scan_in             in     10              west   scan chain inputs
resN_valid          out    1     clk       east   result beat N is valid
resN_pulse          out    1     clk       east   result beat of pair 0 of a pulse, undefined while
                                                  resN_valid is low
resN_phase          out    32    clk       east   channel 2j at [15:0], 2j + 1 at [31:16], signed,
                                                  undefined while resN_valid is low
raw_out             out    232   clk       east   raw-sample bus out of station B
ring_out_data       out    8     ring_clk  east   ring byte out of the top node
ring_out_frame      out    1     ring_clk  east   ring frame bit
scan_out            out    10              east   scan chain outputs
=================== ====== ===== ========= ====== ==================================================

1.2 Partition ``das_fiber``
---------------------------

The partition has the same ports as one fiber of the top, without N, and two
scan chains.

=================== ====== ===== ========= ====== ==================================================
Port                Dir    Bits  Clock     Edge   Description
=================== ====== ===== ========= ====== ==================================================
clk, rst_n          in     1, 1            west   core clock and reset
ring_clk            in     1               west   ring clock
ring_rst_n          in     1     async     west   ring reset
smp_valid           in     1     clk       west   as ``smpN_valid``
smp_pulse           in     1     clk       west   as ``smpN_pulse``
smp_iq              in     56    clk       west   as ``smpN_iq``
ring_in_data        in     8     ring_clk  west   ring byte from the previous node
ring_in_frame       in     1     ring_clk  west   ring frame bit
ring_out_data       out    8     ring_clk  west   ring byte to the next node
ring_out_frame      out    1     ring_clk  west   ring frame bit
scan_en, test_mode  in     1, 1            west   as at the top
scan_in             in     2               west   chain 0 on clk, chain 1 on ring_clk
res_valid           out    1     clk       east   as ``resN_valid``, before the reference subtraction
res_pulse           out    1     clk       east   as ``resN_pulse``
res_phase           out    32    clk       east   as ``resN_phase``, before the reference subtraction
scan_out            out    2               east   chain outputs
=================== ====== ===== ========= ====== ==================================================

2. Scan chains
==============

The top's chains are assigned as follows. The scan ports carry no function
in ``func`` mode, and the RTL ties ``scan_out`` low until the chains are
stitched in the layout.

=========== =================================================================
Chain       Flops
=========== =================================================================
2N          partition N, every flop on ``clk``
2N + 1      partition N, every flop on ``ring_clk``
8           the top's own flops on ``clk``
9           the top's own flops on ``ring_clk``
=========== =================================================================

3. Registers
============

Bits not listed read 0 and ignore writes. An address not listed reads 0x00
and ignores writes.

3.1 Partition node
------------------

Each partition node has the registers below. A write
to GAUGE, AVERAGE, PAIRS_LO, PAIRS_HI or FILTER starts a transfer to the core
domain (Specification, section 6.3).

======= =========== ====== ======== ===============================================
Address Name        Bits   Reset    Field
======= =========== ====== ======== ===============================================
0x00    GAUGE       [4:0]  0x00     gauge length G minus 1 (G = 1 to 32)
0x01    AVERAGE     [1:0]  0x00     log2 of the averaging length M (M = 1 to 8)
0x02    PAIRS_LO    [7:0]  0xFF     channel pairs per pulse minus 1, bits 7:0
0x03    PAIRS_HI    [1:0]  0x03     channel pairs per pulse minus 1, bits 9:8
0x04    FILTER      [3:0]  0x04     high-pass shift K (0 to 15)
0x05    STATUS      [0]    0        SHORT_PULSE: a pulse start was ignored (read only)
0x05    STATUS      [1]    0        BUSY: a transfer is pending or in flight, a fresh copy
                                    and the reset values included. BUSY also reads 1 from
                                    at most 3 ring cycles after a core reset is asserted, and
                                    reads 0 again at most 10 ring cycles after the core domain
                                    leaves reset, unless a write or a ring reset has come
                                    since (read only)
0x05    STATUS      [2]    0        FRAME_ERROR: a frame not of 3 bytes passed (write 1 to clear)
0x07    ID          [7:0]  0xD1     identifies a partition node (read only)
======= =========== ====== ======== ===============================================

The rules that set and clear ``FRAME_ERROR`` are given in the Specification,
section 6.4.

3.2 Top node
------------

The top node holds the reference window of each fiber N. A write to any of
its REF registers starts a transfer to the core domain.

============== ============== ====== ======== ===========================================
Address        Name           Bits   Reset    Field
============== ============== ====== ======== ===========================================
0x10 + 4N      REF_START_LO   [7:0]  0x00     first pair of the window, bits 7:0
0x11 + 4N      REF_START_HI   [1:0]  0x00     first pair of the window, bits 9:8
0x12 + 4N      REF_CTRL       [2:0]  0x0      W: the window has 2^W pairs
0x12 + 4N      REF_CTRL       [7]    0        reference subtraction enabled
0x05           STATUS         [1]    0        BUSY, as in a partition (read only)
0x05           STATUS         [2]    0        FRAME_ERROR, as in a partition (write 1 to clear)
0x07           ID             [7:0]  0xD0     identifies the top node (read only)
============== ============== ====== ======== ===========================================

4. Outcomes where requests meet
===============================

The table gives the outcome wherever two requests can meet on one resource,
address or time.

=================================================== ==================================================================
Case                                                Outcome
=================================================== ==================================================================
Read and due write on one bank in one cycle         the read is served; the write waits in the buffer (Specification, 4.3)
A slot reads one bank in two consecutive cycles     impossible: pair 0 of each pulse is read from its home register (Specification, 4.3)
Read of a channel whose own write is pending        only for a channel being primed, whose read is unused; asserted
Pulse start under 64 samples after the last one     ignored, continues the pulse, sets SHORT_PULSE
Pulse start during priming                          the channels not yet reached stay unprimed for the next pulse
Pulse start before a window of M samples is full    the partial window is discarded
Pulse start with ``smp_valid`` low                  not a pulse start; the flag is ignored
Configuration written in mid-pulse                  applied at the next accepted pulse start, which primes again
Two writes before the first transfer ends           the second starts a new transfer; the last value wins
Write and read of one register in one frame         impossible: a frame carries one command
Ring frame during a ring reset                      dropped, not forwarded
Ring reset ends in mid-frame                        the rest of that frame is ignored until the frame bit is low
Frame of 1 or 2 bytes                               forwarded with the hop count decremented; no register changes; sets FRAME_ERROR at every node
Frame of more than 3 bytes                          forwarded; a write is not done; a read returns byte 2; sets FRAME_ERROR at every node
Frames without a low cycle between them             form one frame, handled as an over-long frame
Hop count of 5 or more                              no node acts; the frame leaves with the count reduced by 5; one not of 3 bytes sets FRAME_ERROR at every node
Setting frame and clearing write                    never in one cycle; the one that ends last decides
Write of STATUS with bit 2 low                      FRAME_ERROR unchanged
Clearing write addressed to another node            FRAME_ERROR of this node unchanged
Ring reset alone                                    clears FRAME_ERROR
Core reset alone                                    FRAME_ERROR unchanged
Frame cut by a ring reset                           sets no FRAME_ERROR; the reset clears it and the rest of the frame is ignored
First frame after a ring reset                      handled as any frame; one not of 3 bytes sets FRAME_ERROR
Scan shift                                          FRAME_ERROR undefined until cleared or the ring is reset
Write to a read-only or unmapped address            ignored
Samples during a core reset                         ignored; ``res_valid`` is low
Core reset during a transfer                        the core copy returns to reset values and a fresh copy is sent
Result beats with the reference window incomplete   pass unchanged
=================================================== ==================================================================
