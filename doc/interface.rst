.. ----------------------------------------------------------------------------
.. interface.rst    Ports, registers, records and ordering rules of tpk
.. ----------------------------------------------------------------------------

==============================
Ugrandite-TPK Interface
==============================

Ugrandite-TPK (top module ``tpk``) receives photon tags from the TDC macro, maps
them into the sender's slot time, locks the sender's frame offset and delivers
time-ordered, frame-indexed records to a DMA engine. This document gives what is
seen at the ports and in the registers, fully enough to verify the block from it.
The internal structure is in the Ugrandite-TPK Specification.

1 Ports
=======

1.1 Port list
-------------

Every port is listed below with its clock. Inputs are sampled and outputs are
driven on the rising edge of the named clock.

=================  =====  =====  ==========  ==============================================
Port               Dir    Width  Clock       Function
=================  =====  =====  ==========  ==============================================
tdc_clk            in     1      (clock)     TDC clock, 100 MHz
core_clk           in     1      (clock)     Core clock, 80 MHz
hclk               in     1      (clock)     AHB clock, 40 MHz
scan_clk           in     1      (clock)     Scan shift clock, 25 MHz
tdc_rst_n          in     1      async       TDC domain reset, active low
core_rst_n         in     1      async       Core domain reset, active low
hresetn            in     1      async       AHB domain reset, active low
tag_valid          in     1      tdc_clk     Tag strobe
tag_data           in     48     tdc_clk     Tag word (section 2.1)
hsel               in     1      hclk        AHB-Lite slave select
haddr              in     16     hclk        AHB-Lite address
htrans             in     2      hclk        AHB-Lite transfer type
hwrite             in     1      hclk        AHB-Lite write
hsize              in     3      hclk        AHB-Lite size
hwdata             in     32     hclk        AHB-Lite write data
hready             in     1      hclk        AHB-Lite ready in
hreadyout          out    1      hclk        AHB-Lite ready out
hresp              out    1      hclk        AHB-Lite response (1 is ERROR)
hrdata             out    32     hclk        AHB-Lite read data
rec_valid          out    1      core_clk    Record valid
rec_data           out    64     core_clk    Record word (section 2.2)
rec_ready          in     1      core_clk    Record ready from the DMA engine
scan_en            in     1      scan_clk    Scan enable, 1 during shift
test_mode          in     1      static      Test mode, 1 for shift and capture
scan_in            in     8      scan_clk    Scan chain inputs
scan_out           out    8      scan_clk    Scan chain outputs
=================  =====  =====  ==========  ==============================================

test_mode is 0 in functional operation and changes only while the block is
prepared for test. scan_en and test_mode must be 0 whenever the block is used
functionally.

1.2 Tag bus
-----------

A tag is taken in every tdc_clk cycle in which tag_valid is 1. There is no
back-pressure. A tag is discarded without being counted while the TDC domain
is in reset, and while the core domain is in reset or has not finished its
histogram clear (STATUS.ready is 0). Because the tag path is stopped only at
tdc_clk edges, tags are still written whole up to the third tdc_clk rising
edge after tdc_rst_n falls, without being counted, and are taken, counted and
written up to the second after core_rst_n falls. A tag whose channel field is
5, 6 or 7 is discarded and counted in CHANNEL_REJECTS. A tag that finds the
tag FIFO full is discarded and counted in FIFO_OVERFLOWS.

1.3 Record stream
-----------------

A record moves in every core_clk cycle in which rec_valid and rec_ready are
both 1. rec_valid, once 1, stays 1 and rec_data stays unchanged until the
record moves. rec_valid is 0 while the core domain is in reset. rec_ready may
be held low for any time. Records then back up into the output FIFO, the frame
buffers and the packer queue, and tags are dropped (PACK_DROPS) only once the
packer queue is full.

1.4 AHB-Lite slave
------------------

The slave decodes a 64 KB window (haddr[15:0]) and supports single 32-bit
transfers (hsize = 2, word-aligned). NONSEQ and SEQ transfers are served. IDLE
and BUSY transfers get a zero-wait OKAY response. The slave answers ERROR, with
the usual two-cycle response, for:

- a size other than 32 bits, or an address that is not word-aligned,
- an unmapped address,
- any access while the core domain is in reset, and until the bridge has been
  cleared on both sides after a reset of either domain (section 4),
- a HIST read while the host hold is not granted,
- a PATTERN access while a search is running or CTRL.search_enable is 1.

Every other transfer completes with OKAY after a variable number of wait
states (hreadyout low), because the registers are in the core domain and are
reached through a request and acknowledge bridge. One transfer is in flight at
a time. Writes to read-only registers are ignored and complete with OKAY.
While hresetn is low, hreadyout is 1, hresp is 0 and no transfer is taken.
The AHB domain leaves reset on the second hclk rising edge after hresetn
rises, so a transfer whose address phase is on one of the first two edges is
ignored and completes with a zero-wait OKAY. Transfers may start from the third
edge on.

The table gives the wait states with hclk and core_clk at their nominal
periods. One more wait state can occur, depending on the phase between the two
clocks. A HIST read holds one core cycle longer than it did before the
histogram's read data register; its figures are derived from that added cycle
and are not counted by the bench.

=====================================================  ==================
Transfer                                               Wait states (hclk)
=====================================================  ==================
Register read                                          4
Register write                                         5
PATTERN read                                           5
HIST read                                              6 to 8
ERROR decided in the AHB domain (size, alignment)      1
ERROR decided in the core domain, read or write        5 or 6
IDLE or BUSY                                           0
=====================================================  ==================

2 Data formats
==============

2.1 Tag word
------------

The tag word follows the TDC macro's format.

==========  =======  ==============================================================
Bits        Field    Meaning
==========  =======  ==============================================================
47:45       channel  0 to 3 detectors, 4 beacon, 5 to 7 rejected
44:9        coarse   coarse count in TDC periods (10 ns), wraps every 2^36 periods
8:0         fine     fine time in bins of 10 ns / 418 (23.9 ps), values 0 to 417
==========  =======  ==============================================================

A fine value above 417 is not produced by the TDC. The block treats it as an
ordinary number.

2.2 Record word
---------------

Each detector tag that passes the phase window leaves as one 64-bit record.

==========  ==============  ==========================================================
Bits        Field           Meaning
==========  ==============  ==========================================================
63:42       frame           frame index, ((slot - OFFSET) mod 2^32) div 1024
41:32       position        slot in frame, (slot - OFFSET) mod 1024
31:24       phase           top eight fraction bits of the corrected time
23:21       channel         detector channel, 0 to 3
20          late            1 if the tag left the sorter after a later tag
19          locked          STATUS.locked when the tag entered the frame buffer
18:0        reserved        0
==========  ==============  ==========================================================

OFFSET is the value of the OFFSET register when the tag enters the frame
buffer. slot, phase and the corrected time are defined in the Specification,
section 3.3.

3 Registers
===========

3.1 Address map
---------------

The address map is given below. Every register is 32 bits wide. Bits not
listed read as 0 and are ignored on write. COEF_APPLY acts only on a write
with bit 0 set, and a read of it returns 0 with OKAY.

==============  ==================  ======  ==============  ====================================
Address         Name                Access  Reset           Function
==============  ==================  ======  ==============  ====================================
0x0000          ID                  RO      0x54504B01      block identifier and version
0x0004          CTRL                RW      0x00000000      enables and host hold request
0x0008          STATUS              RO      see 3.3         state of the core
0x000C          COEF_APPLY          WO      (none)          [0] write 1 to load the staged coefficients
0x0010          A0_LO               RW      0x00000000      a0 bits 31:0 (fraction)
0x0014          A0_HI               RW      0x00000000      a0 bits 63:32 (slot)
0x0018          A1                  RW      0x00000000      a1, signed, 2^-32 slot per bin
0x001C          A2                  RW      0x00000000      a2, signed, 2^-56 slot per bin^2
0x0020          EPOCH_COARSE_LO     RW      0x00000000      coarse epoch bits 31:0
0x0024          EPOCH_COARSE_HI     RW      0x00000000      coarse epoch bits 35:32 in [3:0]
0x0028          EPOCH_FINE          RW      0x00000000      fine epoch in [8:0]
0x0030          WINDOW              RW      0x0000FF00      [7:0] win_lo, [15:8] win_hi
0x0034          LOOP                RW      0x00100280      [7:0] beacon_target, [13:8] kp, [21:16] ki
0x0038          DWELL               RW      0x00010000      dwell length in core cycles
0x003C          THRESHOLD           RW      0x00000000      lock threshold on the best score
0x0040          LOCK_COUNT          RW      0x00000002      [3:0] equal results needed to lock (0 acts as 1)
0x0044          FLUSH               RW      0x00000040      [15:0] sorter flush time in core cycles
0x0080          TAGS_IN             RO      0               tags read by the corrector while enabled
0x0084          WINDOW_DROPS        RO      0               detector tags outside the phase window
0x0088          RANGE_DROPS         RO      0               tags with tau out of range
0x008C          BEACONS             RO      0               beacon tags in range
0x0090          LATE_TAGS           RO      0               tags sent late by the sorter
0x0094          PACK_DROPS          RO      0               tags lost at a full packer queue
0x0098          RECORDS_OUT         RO      0               records moved on the record stream
0x009C          CHANNEL_REJECTS     RO      0               [15:0] tags with channel 5 to 7
0x00A0          FIFO_OVERFLOWS      RO      0               [15:0] tags lost at a full tag FIFO
0x00A4          SWAP_COUNT          RO      0               bank swaps since reset
0x00A8          RESULT              RO      0               [9:0] best k of the last search, [16] above threshold
0x00AC          RESULT_SCORE_LO     RO      0               best score bits 31:0
0x00B0          RESULT_SCORE_HI     RO      0               best score bits 41:32 in [9:0]
0x00B4          OFFSET              RO      0               [9:0] locked frame offset
0x00B8          SEARCH_CYCLES       RO      0               [15:0] core cycles from the last swap to its result
0x0100-0x017C   PATTERN[0..31]      RW      0               frame pattern, bit j of word w is p[32w + j]
0x1000-0x1FFC   HIST[0..1023]       RO      (memory)        bin b of the idle bank at 0x1000 + 4b
==============  ==================  ======  ==============  ====================================

Counters are 32 bits and wrap, except CHANNEL_REJECTS and FIFO_OVERFLOWS,
which are 16-bit counts kept in the TDC domain and read through a Gray-coded
synchronizer (a read can lag the count by a few tdc_clk cycles). Counters are
cleared only by the reset of the domain that keeps them.

3.2 CTRL
--------

=====  ===============  ==============================================================
Bit    Name             Function
=====  ===============  ==============================================================
0      enable           the corrector takes tags; when 0 it reads and discards them
1      search_enable    bank swaps, searches and clears run; when cleared during a search,
                        that search and its clear complete and no further swap starts
2      loop_enable      beacon residuals update a0 and a1
3      epoch_auto       the first tag read after enable rises loads the epoch
4      hold_request     the host asks to hold the idle bank for readback
=====  ===============  ==============================================================

3.3 STATUS
----------

=====  ===============  ==============================================================
Bit    Name             Function
=====  ===============  ==============================================================
0      ready            the histogram clear after core reset is done (reset 0)
1      locked           a frame offset has been locked
2      hold_granted     the idle bank is held for the host
3      filling_bank     0 when bank A fills, 1 when bank B fills
5:4    idle_state       idle bank: 0 ready, 1 search, 2 waiting for release, 3 clear
6      rebase_busy      an epoch rebase sequence is running
7      coef_pending     a COEF_APPLY has not yet taken effect
=====  ===============  ==============================================================

3.4 Coefficient registers
-------------------------

A0_LO to EPOCH_FINE are written into a staging set. A read returns the active
set, which the tracking loop and the epoch rebase change. A write of 1 to
COEF_APPLY loads the whole staging set into the active set between two tags,
within 16 core cycles. The tracking loop's own updates and the rebase are
suspended while an apply is pending, and the apply wins over an update that
would take effect in the same cycle.

A0 is read in two transfers, so a loop update or a rebase that falls between
the A0_LO and A0_HI reads gives the halves of two sets. A whole value is read
while CTRL.loop_enable is 0 and STATUS.rebase_busy is 0.

4 Resets
========

Each domain has its own active-low reset, asserted asynchronously and released
through a synchronizer on the domain's own clock. A reset must be held for at
least four cycles of the slowest running clock (100 ns) so that the other
domains see it. The table gives what a reset of one domain alone does.

============  ================================================================================
Reset         Effect
============  ================================================================================
tdc_rst_n     Tag input and tag FIFO write side cleared. The FIFO read side is emptied too,
              from the third core_clk rising edge after tdc_rst_n falls, so tags still in
              the FIFO then are lost. The first tag after release is written about ten
              tdc_clk cycles after tdc_rst_n rises. CHANNEL_REJECTS and FIFO_OVERFLOWS read 0
              as given below. The core, its other registers and the AHB side keep running.
core_rst_n    Every core register returns to its reset value, except CHANNEL_REJECTS and
              FIFO_OVERFLOWS, which keep their counts. The tag FIFO is emptied from
              both sides, the output FIFO, frame buffers, sorter and packer queue are emptied,
              and rec_valid is 0. After release, all four histogram macros are cleared
              (512 cycles) and STATUS.ready rises. Tags are ignored until then. Both ends of
              the bridge are cleared, and the AHB slave answers ERROR from the second or third
              hclk edge after core_rst_n falls until the core side is out of reset and the
              bridge handshake has completed, about eight hclk cycles after core_rst_n rises.
              A transfer in flight then ends with ERROR or with its whole data.
hresetn       The AHB slave and the hclk end of the bridge are cleared, and the core end of
              the bridge is cleared through a synchronized handshake. The bridge is up again
              about nine hclk cycles after hresetn rises. Core registers keep
              their values. An access that was in flight is dropped; a write that had not
              reached the core has no effect, and one that had reached it takes effect once
              and whole.
============  ================================================================================

The first access in the first hclk cycle after either reset ends gets ERROR if
the bridge is not yet clear, and is otherwise served normally. No access is
replayed after a reset.

CHANNEL_REJECTS and FIFO_OVERFLOWS are cleared with the read side of the tag
FIFO, which tdc_rst_n resets asynchronously. The register file takes the data
of a read at one core_clk rising edge during the transfer. A read whose data is
taken at any core_clk rising edge after tdc_rst_n falls returns 0 in both
registers. This holds for a transfer that was already in flight when the reset
began. After tdc_rst_n rises, both registers read 0 until a tag is rejected
or lost, and they then follow the new counts.

5 Ordering and shared resources
===============================

Where two requests can meet on one address or resource, the outcome is fixed
as follows.

=====================================  ==============================================================
Case                                   Outcome
=====================================  ==============================================================
Two tags to one bin in consecutive     The second sees the first's increment (forwarding). The
cycles                                 compare includes the bank, so a tag after a swap to the same
                                       bin number starts from the new bank's own count.
Tag in the last cycle of a dwell       It counts in the old filling bank. The search, clear and host
                                       access of the new idle bank start three cycles after the swap.
Counts at 0xFFFFFFFF                   A bin saturates and stays at 0xFFFFFFFF.
Host hold request during a search      Granted at once. The clear of that bank waits for release.
Host hold request during a clear or    Stays pending and is granted at the next swap, which it does
while the idle bank is ready           not delay.
Hold granted at the end of a dwell     The swap waits until the hold is released and the clear is
                                       done. The filling bank keeps counting meanwhile.
HIST read without a grant              ERROR. The histogram is not touched.
HIST read during a search              Served. Host reads use port 0 and the correlator port 1.
PATTERN access during a search         ERROR.
Frame change with the other frame      The tag waits in the packer queue until that buffer has
buffer still draining                  drained. Tags are dropped only when the queue is full.
Output FIFO full                       The drain stops. Frame buffers and then the queue fill.
COEF_APPLY against a loop update       The apply wins. The update is discarded.
Beacon during a pending update,        The beacon is counted and its residual is not used.
apply or rebase, or corrected with a
set that has since been replaced
Beacon against a rebase trigger        The corrector takes a rebase trigger at its cycle 4 and a
                                       beacon's residual after cycle 9. When a tag read up to five
                                       core cycles after a beacon starts a rebase (abs(tau) of 2^24
                                       or more, or out of range), or the beacon itself has abs(tau)
                                       of 2^24 or more, the rebase goes first, and the beacon is
                                       counted with its residual unused.
Tag against an epoch rebase            Each tag is corrected with one whole coefficient set, the old
                                       or the new one, never a mixture.
AHB access during either reset         ERROR (section 4). No register is written.
=====================================  ==============================================================
