.. ----------------------------------------------------------------------------
.. specification.rst    Ugrandite-TPK block specification
.. ----------------------------------------------------------------------------

==============================
Ugrandite-TPK Specification
==============================

1 Design
========

Ugrandite-TPK is the frame-synchronizing photon tag packer of a satellite-QKD
ground receiver. It takes 48-bit tags from the chip's TDC macro for four
detector channels and a beacon channel, maps each tag into the sender's slot
time with a second-order Doppler and range polynomial, finds the sender's frame
offset by correlating a slot histogram with the known frame pattern, and sends
time-ordered, frame-indexed records to a DMA engine. It is one flat level,
``tpk``, in sky130hd at 80 MHz, with eight OpenRAM macros and about 55,300
cells after synthesis. Ports, registers and record formats are in the
Ugrandite-TPK Interface. The sizing parameter is LANES, the number of
correlator lanes, which the design accepts from 17 to 48. It is built with the
smallest value, 17 lanes, to keep the size down (section 9).

2 Data flow
===========

Tags flow from the west edge to the east edge through the units below.

================  ==========  ====================================================================
Unit              Clock       Function
================  ==========  ====================================================================
Tag input         tdc_clk     Registers the tag bus, rejects channels 5 to 7, writes the tag FIFO
Tag FIFO          tdc to      16 x 48 asynchronous FIFO in flops with Gray pointers and two-stage
                  core        synchronizers
Corrector         core_clk    Tag time to slot number and phase, phase window, range check
Tracking loop     core_clk    Beacon residuals update a0 and a1; epoch rebase
Histogram         core_clk    1,024 bins in two banks of two 512x32 macros, read-modify-write
Correlator        core_clk    Scores every frame offset on the idle bank and locks the best one
Sorter            core_clk    16-entry insertion sorter on slot and phase
Packer            core_clk    16-entry queue, two 256x32 frame buffers, drain into the output FIFO
Output FIFO       core_clk    256 x 64 in two 256x32 macros, record stream registers
Host              hclk, core  AHB-Lite slave, request and acknowledge bridge, register file
Clock control     raw clocks  Clock controllers for tdc_clk and core_clk, test mux for hclk
Reset control     each tree   Two-stage reset synchronizer for each domain
================  ==========  ====================================================================

The histogram path never stalls. Back-pressure from rec_ready reaches only the
output FIFO, the frame buffers and the packer queue.

3 Units
=======

3.1 Tag input
-------------

tag_valid and tag_data are registered at the west edge. Tags are taken only
while the TDC domain is out of reset and the synchronized core ready flag
(STATUS.ready) is 1. A tag with channel 5 to 7 is then counted in a 16-bit
counter and discarded, and the others are written into the tag FIFO. A tag that finds the FIFO full is counted in a
second 16-bit counter. Both counters cross to the core domain as Gray codes
through two-stage synchronizers.

3.2 Tag FIFO
------------

The FIFO holds 16 tags of 48 bits in flops, with 5-bit Gray write and read
pointers, each crossing through a two-stage synchronizer. Its storage is
clock-gated per entry. The depth follows from bursts of 16 tags at one per TDC
cycle, a 30 Mtag/s average and a drain of one tag per core cycle: the peak
backlog is 16 x (1 - 0.8) / (1 - 0.3) = 4.6 entries, plus about four entries
held by pointer synchronization, so 16 entries leave margin.

A reset of either domain empties the FIFO from both sides in a four-phase
clear handshake. The read side holds its side and raises a clear command, the
write side holds its side, clears the write pointer and returns an
acknowledge, and the read side then clears the read pointer. Each side holds
its synchronizer of the other pointer from before that pointer is cleared
until it is stable again, so neither side samples a pointer going back. The
reset state of each domain reaches the other only as data through a
synchronizer, and the link resets that hold each side are registers of that
side's own clock, so they assert and release only at its edges. The count
synchronizers keep an asynchronous clear from the TDC reset, so a count read
after tdc_rst_n falls returns 0 (Interface, section 4).

3.3 Corrector
-------------

The corrector reads one tag per core cycle from the tag FIFO and computes, with
the active coefficient set (a0, a1, a2, epoch_coarse, epoch_fine):

==================  ====================================================================  ===========
Quantity            Definition                                                            Format
==================  ====================================================================  ===========
d                   (coarse - epoch_coarse) mod 2^36, read as a signed 36-bit number       s36
tau_wide            418 d + (fine - epoch_fine)                                            s46
in range            -2^25 <= tau_wide < 2^25                                               flag
tau                 tau_wide                                                               s26, bins
tau_sq              (tau x tau) >> 24                                                      u27
x                   (a0 + a1 tau + a2 tau_sq) mod 2^64                                     Q32.32
slot                x[63:32]                                                               u32
phase               x[31:24]                                                               u8
==================  ====================================================================  ===========

a0 is in slots with 32 fraction bits, a1 a signed 32-bit number in units of
2^-32 slot per bin, and a2 a signed 32-bit number in units of 2^-56 slot per
bin squared. The products a1 tau and a2 tau_sq are exact, sign-extended to 64
bits and added modulo 2^64. Computing d modulo 2^36 makes the wrap of the
coarse count every 687 s drop out.

A tag whose tau is out of range is dropped and counted (RANGE_DROPS), whatever
its channel. A detector tag (channel 0 to 3) is accepted when its phase lies in
the window, that is win_lo <= phase <= win_hi, or, when win_lo > win_hi,
phase >= win_lo or phase <= win_hi. A detector tag outside the window is
dropped and counted (WINDOW_DROPS). An accepted detector tag goes to the
histogram and the sorter as (slot, phase, channel). A beacon tag (channel 4)
skips the window and goes to the tracking loop with its full phase, and is
counted in BEACONS. While CTRL.enable is 0, tags are read and discarded without
being counted.

The pipeline takes one tag per cycle and at most 9 core cycles from the FIFO
read to the slot number, because the tracking loop's gains assume that delay:

=====  ==================================================
Cycle  Work
=====  ==================================================
1      FIFO read
2      coarse and fine differences
3      tau and range check
4-6    a1 tau and tau x tau, three multiplier stages each
7-8    a2 tau_sq, two multiplier stages
9      sum, slot, phase and window
=====  ==================================================

Two coefficient sets are held. Each tag carries the index of the set that was
active when it was read from the FIFO and is corrected with that set alone. An
update (loop, rebase or COEF_APPLY) writes the inactive set and then makes it
active, and the next update waits until no tag of the old set is left in the
pipeline. Updates therefore take effect between two tags.

When CTRL.epoch_auto is 1, the first tag read after CTRL.enable rises loads
epoch_coarse and epoch_fine of the active set from that tag, which is then
corrected with tau = 0. Tags read after it are corrected with the loaded
epoch, and the staging set is not changed. A loading tag that is a beacon
updates the loaded set with its residual at tau = 0 when CTRL.loop_enable is 1.

3.4 Tracking loop
-----------------

For each beacon tag in range, while CTRL.loop_enable is 1, the residual r is
(phase - beacon_target) mod 256 read as a signed 8-bit number. With
P = (r x 2^24) >>> kp and I = (r x 2^24) >>> ki, the coefficients become

- a0' = a0 - P + tau x I, modulo 2^64,
- a1' = a1 - I, modulo 2^32,

where tau is the beacon's own tau, >>> is an arithmetic shift that rounds
toward minus infinity, and kp and ki are the LOOP register's shifts (0 to 63).
The a1 step pivots at the beacon, so the corrected phase at the beacon's own
tau moves by exactly -P, that is r / 2^kp phase steps toward beacon_target,
whatever its distance from the epoch. A beacon is counted and its residual is not used when it
arrives while an update, apply or rebase is pending, or when it was corrected
with a set that is no longer active. An update is used by tags read 12 or more
core cycles after the beacon's FIFO read, when no other update is pending.

With beacons D bins apart, a phase error e (phase steps) and a frequency error
f (phase steps per bin) go from one beacon to the next as

- e' = (1 - 2^-kp - D 2^-ki) e + D f,
- f' = f - 2^-ki e.

Both roots of z^2 - (2 - 2^-kp - D 2^-ki) z + (1 - 2^-kp) lie inside the unit
circle, and the linear loop converges, when 0 < D 2^-ki < 4 - 2^(1-kp). At
the reset gains (kp 2, ki 16) that holds for beacon intervals up to 229,376
bins (5.5 us). At 1.5 us (62,700 bins) both roots have magnitude 0.87, so an error
falls by a factor of about 1,000 in 50 beacons. The residual wraps at half a
slot. The loop captures every phase error of less than 128 phase steps while
D 2^-ki is at most 2 (131,072 bins, 3.1 us, at the reset gains). With longer
intervals a larger error can leave the loop resting about a slot per beacon
off, with a1 stepping away: from 60 phase steps at 167,200 bins (4 us) and
from 45 at 200,000 bins (4.8 us) in the reference model's capture sweep
(model/capture_range.py), so ki is raised for such intervals.

The loop also keeps tau inside its range by moving the epoch. A rebase by dc
TDC periods uses tau_e = 418 dc and sets

- a0' = (a0 + a1 tau_e + a2 ((tau_e x tau_e) >> 24)) mod 2^64,
- a1' = (a1 + ((2 a2 tau_e) >>> 24)) mod 2^32,
- a2' = a2, epoch_coarse' = (epoch_coarse + dc) mod 2^36, epoch_fine' = epoch_fine.

With a2 = 0 a rebase changes no slot number or phase. A rebase is started:

- after a tag in range whose tau is 2^24 or more in magnitude, by that tag's d, provided that the
  tag was corrected with the active set and no update, apply or rebase is
  pending (a tag still in flight would otherwise rebase a second time),
- after a tag out of range, by DC_MAX = 80,000 periods (tau_e = 33,440,000,
  below 2^25) toward that tag's coarse count, repeated while the last
  out-of-range tag's coarse count is more than DC_MAX from the epoch. Every
  out-of-range tag updates that target. Slot numbering is kept across the whole
  sequence, so after a pause in the tags longer than the range of tau (0.8 ms
  either side of the epoch) tracking resumes with the next tags.

A rebase runs whether or not loop_enable is set, and a sequence of maximum
steps runs to its end when CTRL.enable is cleared. A COEF_APPLY discards a
pending loop update and a running rebase step, and a sequence of maximum
steps resumes after it.

A rebase takes two idle pipeline slots and 14 core cycles, so a sequence
makes one maximum step every 14 cycles. During a
rebase sequence STATUS.rebase_busy is 1, and tags out of range are dropped and
counted as usual.

3.5 Histogram
-------------

The histogram has 1,024 bins of saturating 32-bit counts in two banks, A
(hist_a0, hist_a1) and B (hist_b0, hist_b1). In each bank, bins 0 to 511 are
in macro 0 and bins 512 to 1023 in macro 1, at address bin mod 512. An
accepted detector tag adds one to bin (slot mod 1024) of the filling bank.

The read-modify-write uses both ports of the filling macro in three stages:
the old count's address goes to port 1 (read), the macro reads and its data
leaves dout1 after the falling edge (fetch), and the data is held in a
register beside dout1 while the new count is written on port 0 (write). The
compare, select and 32-bit increment between that register and din0 take one
cycle by construction. The register was added because the increment could
not meet the half cycle from dout1 to din0 across the macro's height (run
signoff-pass6: -0.259 ns at ss at hist_b1 after the routed-database repair).
When a tag hits the bin of one of the two tags ahead of it in the same bank,
its read is suppressed and its increment takes that tag's new count from a
register (forwarding), the nearer tag's first, so a port-0 write and a
port-1 read never meet on one word. The forward compares include the bank.

The idle bank goes through these states:

==========  =======================================================================
State       Work
==========  =======================================================================
search      the correlator reads both macros on port 1, one word each per cycle
hold        the search is over and the host holds the bank; waits for release
clear       512-cycle sweep writing 0 on port 0 of both macros
ready       cleared; waits for the end of the dwell
==========  =======================================================================

While CTRL.search_enable is 1, the banks swap when the dwell (DWELL core cycles
since the last swap) has run out and the idle bank is ready. The dwell counts
from the last swap, or from STATUS.ready rising, also while search_enable is 0,
so the first swap after search_enable rises comes at once when DWELL has
already run out. The search, clear
and host access of the new idle bank start three cycles after the swap, when
the last read-modify-write of the old filling bank has finished.

The host hold is granted at a swap when CTRL.hold_request is 1, or at once when
it is requested during a search. A request made during a clear, or while the
idle bank is ready, waits for the next swap and does not delay it. While the
hold is granted, the clear waits, and HIST reads return the idle bank's counts
through port 0. Clearing hold_request releases the bank.

After core reset all four macros are cleared in 512 cycles, both banks in
parallel on port 0. STATUS.ready then rises, bank A fills and bank B is ready.

3.6 Correlator
--------------

The correlator scores every frame offset k from 0 to 1023 on the idle bank:

    S(k) = sum over i from 0 to 1023 of h[i] p[(i - k) mod 1024]

where h is the idle bank's histogram and p the 1,024-bit frame pattern. A
sender frame that starts at slot k0 gives h[i] close to p[(i - k0) mod 1024],
so S peaks at k = k0, and the packer's slot - OFFSET is then the position in
the sender's frame.

Each cycle both macros of the idle bank are read on port 1 (bins m and
m + 512), so one pass over the bank takes 512 cycles. LANES lanes each score
one offset per pass with two pattern taps 512 positions apart, a 42-bit
accumulator and a shadow register, so the compare of one pass runs during the
next. A search takes ceil(1024 / LANES) passes, 16,384 cycles plus the
pipeline at 32 lanes, and must end within 32,768 cycles of the swap.

The result is the smallest k with the highest score. If that score is at least
THRESHOLD, the result counts toward a lock: equal k in LOCK_COUNT consecutive
searches above the threshold lock it. OFFSET then takes k and STATUS.locked
rises. A later result that is confirmed in the same way replaces OFFSET. A
search below the threshold restarts the count, and STATUS.locked stays 1 and
OFFSET is kept until a confirmed result replaces it or the core is reset. SEARCH_CYCLES gives the number
of core cycles from the swap to the result of the last search.

3.7 Sorter
----------

The sorter holds up to 16 accepted detector tags, ordered by the 40-bit key
{slot, phase}. Keys are compared modulo 2^40: a is earlier than b when
(a - b) mod 2^40 is 2^39 or more. Tags with equal keys keep their arrival
order. In each cycle the sorter sends at most one tag to the packer queue:

- when it holds 16 tags and a new tag arrives, the earliest of the 17,
- when no tag has arrived in the last FLUSH cycles, the current one included,
  the earliest tag it holds.

A tag sent with a key earlier than the previous tag sent is marked late and
counted (LATE_TAGS) as it leaves the sorter. The first tag after reset is never
late, and a key equal to the previous one is not late.

The sorter has two pipeline stages. The first compares an arriving tag with
every entry and with the tag that waits in the second stage, and the second
inserts it, so a tag sent by a rule that holds in cycle n reaches the packer in
cycle n + 2. With FLUSH = 0 the sorter passes each tag on in the second cycle
after it arrives and does not reorder.

3.8 Packer
----------

Tags from the sorter enter a 16-entry queue. The packer takes the head of the
queue, computes frame = (slot - OFFSET) div 1024 and position =
(slot - OFFSET) mod 1024 (both modulo 2^32), and writes one 32-bit entry into
the open frame buffer. A frame buffer holds the entries of one frame, up to
256. It closes when it is full, when a tag of another frame arrives, or when
STATUS.locked differs from the buffer's own locked flag, and the tag then opens
the other buffer once that buffer has drained. OFFSET and STATUS.locked are
read in the cycle of the frame-buffer write. Until then the
tag waits in the queue. Only a tag that finds the queue full is dropped
(PACK_DROPS).

The drain follows the fill. It reads the buffer being filled on port 1 at least
one entry behind the port-0 write, forms a 64-bit record from the entry and the
buffer's frame index and locked flag, and writes it into the output FIFO, so a
buffer is free a few cycles after it closes. The drain stops while the output
FIFO is full.

==========  =========  ==============================
Entry bits  Field      Meaning
==========  =========  ==============================
31:29       channel    detector channel
28          late       sorter late flag
27:18       position   slot in frame
17:10       phase      phase
9:0         reserved   0
==========  =========  ==============================

3.9 Output FIFO
---------------

The output FIFO holds 256 records of 64 bits in two 256x32 macros at one
address (out_fifo_lo bits 31:0, out_fifo_hi bits 63:32), written on port 0 and
read on port 1. Prefetch registers at the east edge drive rec_valid and
rec_data from flops, so a record moves every cycle while rec_ready is 1.

3.10 Host
---------

The AHB-Lite slave takes one transfer at a time and passes it to the core
domain over a request and acknowledge bridge. The request (address, write flag
and data) is held stable while a toggle crosses to the core domain through a
two-stage synchronizer, and the answer returns the same way. Both ends of the
bridge are cleared by either domain's reset through a synchronized handshake.
Each end learns the other's reset state only as data through a synchronizer,
so both link resets assert and release at the edges of their own clock. A
toggle is cleared only while the detector at the far end is held in reset,
and a detector is released only after its toggle has settled, so a cleared
toggle is never taken as a request or an acknowledge. After a core reset the
core end takes no request until one link reset has passed. The read data and
error registers have no reset, so a core reset cannot change them while the
hclk end reads them. The slave answers ERROR until both ends are up again, so
no write is replayed, a write takes effect whole or not at all, and no read
completes with stale or partly cleared data.

The register file in the core domain holds the configuration, the counters,
the pattern and the access path to the idle bank.

4 Memories
==========

Every macro is behind a wrapper, which asserts that a port-0 write and a
port-1 read never address one word in one cycle. Read data is valid about
0.5 ns after the falling clock edge and is registered in the next cycle.

=============================  ==================================  ====================  ===================
Instances                      Macro                               Port 0                Port 1
=============================  ==================================  ====================  ===================
hist_a0, hist_a1, hist_b0,     sky130_sram_2kbyte_1rw1r_32x512_8   increment write,      old count read,
hist_b1                                                            clear, host read      correlator read
frame_buf0, frame_buf1         sky130_sram_1kbyte_1rw1r_32x256_8   packer write          drain read
out_fifo_lo, out_fifo_hi       sky130_sram_1kbyte_1rw1r_32x256_8   FIFO write            FIFO read
=============================  ==================================  ====================  ===================

The SRAM views are typical-only, so timing through the macros carries a 10%
derate and figures that rest on them are estimates.

5 Clocks, modes and resets
==========================

5.1 Clocks
----------

All four clocks enter within 150 um of the southwest corner. Every clock that
the constraints create, generated clocks included, starts with its domain's
name.

=========  ========  ==================  =================  ==========
Clock      Period    Setup / hold unc.   Insertion target   Skew
=========  ========  ==================  =================  ==========
tdc_clk    10.0 ns   0.3 / 0.05 ns       3.0 ns             0.5 ns
core_clk   12.5 ns   0.4 / 0.05 ns       3.8 ns             0.7 ns
hclk       25.0 ns   0.75 / 0.05 ns      4.0 ns             0.8 ns
scan_clk   40.0 ns   1.0 / 0.05 ns       none               none
=========  ========  ==================  =================  ==========

Insertion delay is measured from the clock port to the register clock pins,
the controller included.

5.2 Clock controllers
---------------------

tdc_clk and core_clk each pass an on-chip clock controller built from library
cells. scan_clk passes its own sky130_fd_sc_hd__dlclkp whose enable is scan_en.
The functional clock passes a second dlclkp. In functional mode test_mode
holds it open, and in test mode its enable is a two-pulse window, made by flops
on the raw clock from a synchronized copy of scan_en. The window opens on the
first functional edge that sees the scan side closed and always gives both
pulses. The scan gate's enable is held low while test_mode is low and while a
capture is pending or running (func_busy). Each side opens only after the
other is seen closed. The two gated clocks are
inverted and joined by a nand2 into the tree, so free-running cycles and
capture pulses pass the same cells and reach every leaf with the same high
and low times. Clock inverters and the nand2 have nearly equal rising and
falling delays, which keeps the macros' half-cycle read paths whole. Both gates latch
their enables while their clock is low, so a scan_en edge during a high phase
takes effect only after the falling edge and no pulse is cut or added. After
each falling edge of scan_en the controller gives
exactly two pulses at the functional period, and none until scan_en has risen
and fallen again. If scan_en rises while the capture still runs, because the
tester held it low for less than the Ugrandite-TPK Integration Notes ask
(section 5), the capture completes and the scan side stays closed. A latch on
scan_clk (u_busy_latch) is cleared by func_busy alone and, with scan_en high,
is set again only in a scan_clk high phase after the capture, so the scan
gate's enable rises half a scan period ahead of its latching edge. Scan pulses
may then be lost, never added or cut. The latch is also open while test_mode
or scan_en is low (u_busy_gate, a nand3b), so it is set when test_mode rises
and the first shift pulse of a test passes, and again as soon as a capture
ends with scan_en still low. Its reset comes from the one register func_busy,
so no race of scan_en against func_busy can make it shorter than the latch's
minimum width. hclk passes a mux selected by test_mode that chooses scan_clk
in both test modes. The controllers' own flops run on a branch of their own from the raw clocks
and are not scanned.

5.3 Modes
---------

The three modes are func, shift and capture, in that order, and func is the
main mode.

=========  =========  =======  ============================================================
Mode       test_mode  scan_en  Clocking
=========  =========  =======  ============================================================
func       0          0        raw clocks through the controllers' open functional gates
shift      1          free     scan_clk on every tree; scan_en timed with its port budget
capture    1          0        two functional pulses in each fast domain; hclk on scan_clk
=========  =========  =======  ============================================================

In capture mode no fast-domain flop or SRAM is clocked except through its
controller. The two fast domains meet only at the tag FIFO's synchronizers,
and hclk meets core_clk only at the host bridge. Every crossing is bounded by
a maximum delay of at most 10 ns without hold check.

5.4 Resets
----------

Each domain's reset is released through a two-stage synchronizer clocked by
the domain's own tree after its controller. These three synchronizers and the
link reset registers of the tag FIFO and the host bridge are not scanned, and
with test_mode at 1 they pass the reset pins straight through. What a reset
of one domain alone does is given in the Ugrandite-TPK Interface, section 4.

5.5 Timing exceptions
---------------------

Each mode holds the test pins by case analysis, bounds every crossing without
a hold check, and cuts only paths that the mode never exercises. The table
lists every exception with its reason. A false path between two registers of
one clock also gives the proof that it is never exercised.

==============  =======================================  ===================================================  ===================================================
Modes           Exception                                Reason                                               Proof within one clock
==============  =======================================  ===================================================  ===================================================
func            Case test_mode 0, scan_en 0              Functional operation (section 5.3)
shift           Case test_mode 1                         scan_clk on every tree, with scan_en left free so
                                                         that SCE and the scan gates are timed
capture         Case test_mode 1, scan_en 0              Two functional pulses in each fast domain
func, capture   Case 0 on u_scan_latch/Q of each         The timer passes no constant through a latch, and
                controller                               the latch holds 0 while scan_en is low
func            Case scan_in 0                           The chain inputs are held low outside test
shift           Case 0 on u_func_gate/GCLK of each       The timer passes a clock through a dlclkp whatever
                controller                               its enable, and the functional gates open only in
                                                         capture
func, capture   Case 0 on u_scan_gate/GCLK of each       The timer passes a clock through a dlclkp whatever
                controller                               its enable, and the scan gates are closed while
                                                         test_mode or scan_en is low
shift, capture  Case tdc_rst_n, core_rst_n, hresetn 1    The tester holds every reset inactive, and the
                                                         reset synchronizers are bypassed
shift           Case tag bus, AHB inputs, rec_ready 0    The tester holds the functional inputs steady
func            10 ns, no hold, from each reset pin to   Asynchronous pin whose release is resynchronized
                its reset synchronizer
func, capture   10 ns, no hold, tdc_clk to core_clk      Gray write pointer, counts, clear acknowledge and
                                                         TDC reset level into synchronizers, release of the
                                                         count synchronizers' clear, and FIFO words that are
                                                         read only once the synchronized pointer shows them
                                                         written
func, capture   10 ns, no hold, core_clk to tdc_clk      Gray read pointer, clear done and clear command
                                                         into synchronizers
func, capture   10 ns, no hold, hclk domain to core_clk  Request toggle and hclk end state into
                                                         synchronizers, and request words held until the
                                                         acknowledge returns
                                                         (the hclk domain runs on scan_clk in capture)
func, capture   10 ns, no hold, core_clk to hclk domain  Acknowledge toggle, core end state and cleared
                                                         flag into synchronizers, and read data held until
                                                         the next request
shift           10 ns, no hold, scan_clk to open_stage1  Scan side state into the controller's two-stage
                of each controller                       synchronizer. The bound includes the scan_en delay
                                                         from the pin, because the latch is transparent
                                                         while scan_clk is low.
shift           10 ns, no hold, tdc_clk and core_clk to  func_busy rises at least 18 ns before the gate's
                u_scan_gate/GATE                         next latching edge, and its fall reaches the gate
                                                         only while scan_en is low, when the gate is closed
shift           10 ns, no hold, tdc_clk and core_clk to  The latch sets again only while scan_clk is high,
                u_busy_latch/RESET_B                     so a release near its closing edge settles in the
                                                         low phase after it, before the scan gate latches
func            False path from tdc_clk, core_clk and    Only the tester samples scan_out, and never in
                hclk to scan_out                         functional operation
shift           False path to hreadyout, hresp, hrdata,  The tester masks the functional outputs while the    The test program compares only scan_out during
                rec_valid, rec_data                      chains shift                                         shift.
shift           False path to the D pin of every scan    scan_en is left free to time SCE, so the timer also  Every shift edge finds SCE high. The fast trees
                flop                                     times D, which no shift edge selects                 take scan_clk only through the scan gates, and the
                                                                                                              controller simulation fails on any scan pulse while
                                                                                                              scan_en is low. SCE setup and hold are timed in
                                                                                                              shift, and the tester holds scan_clk low while
                                                                                                              scan_en is low (Ugrandite-TPK Integration Notes,
                                                                                                              section 4).
capture         SCD setup and hold checks of every scan  No scan flop selects SCD while scan_en is held at    A scan flop takes SCD only with SCE high, and case
                flop disabled                            0, but the Liberty SCD checks carry no condition on  analysis holds every SCE at 0 through the scan_en
                                                         SCE, so the held scan_en does not remove them.       net.
                                                         Disabled checks leave no crossing from scan_in
                                                         without a bound, as a false path would.
capture         False path from tdc_clk and core_clk to  The tester strobes scan_out only after scan_en has
                scan_out                                 risen again, several shift periods after the
                                                         capture pulses
==============  =======================================  ===================================================  ===================================================

6 Floorplan
===========

6.1 Outline
-----------

The outline is a rectangle of 1.5:1, long east-west, sized so that cells and
macros fill 46% of the core at the start. The macros cover 1.901 mm2
(4 x 683.1 x 416.5 um plus 4 x 479.8 x 397.5 um). With about 0.44 mm2 of cells
after scan replacement, the core is about (1.901 + 0.44) / 0.46 = 5.09 mm2, or
2,760 x 1,840 um. The first synthesis at 17 lanes fixed the die, which the
specification's limits hold. The core fills the die less a margin of 5.52 um
east and west and 5.44 um north and south, for the pins and the ends of the
met5 straps, and the synthesis of the current RTL takes 46.16% of it (run
pass21, check-utilization), as the table shows.

==============================  ==================
Quantity                        Value
==============================  ==================
Cells after synthesis           532,274 um2
Added by scan replacement       70,904 um2
Macros                          1,901,004 um2
Core at 46.16%                  2,849.2 x 1,904.0 um (5.425 mm2)
Die                             2,860.3 x 1,914.9 um (5.477 mm2)
==============================  ==================

The scan figure is each flop's scan twin's extra area. Repair and buffering
raise the utilization to 51.7% by the end of placement (run pass21).

6.2 Regions
-----------

The regions follow the data flow from the southwest corner. Coordinates are in
um from the core's southwest corner and are first estimates that the floorplan
script replaces with positions computed from the macro sizes and the outline.

======  ===========================  ===============================================================
Region  Extent                       Contents
======  ===========================  ===============================================================
A       x 0-450, y 0-650             clock and reset pins, controllers, tag input, tag FIFO
B       x 450-1,620, y 0-650         corrector, tracking loop
C       x 0-520, y 1,250-1,840       AHB slave, bridge, registers; AHB pins above
D       x 520-1,130, y 650-1,840     frame_buf0 and frame_buf1 stacked, sorter, packer
E       x 1,130-2,760, y 666-1,840   four 512x32 macros in a 2 x 2 array, read-modify-write, correlator
F       x 1,620-2,760, y 0-520       out_fifo_lo and out_fifo_hi side by side, record registers
======  ===========================  ===============================================================

Every macro edge carries pins, so each macro keeps at least 60 um of channel on
all four sides, shared between neighbours, and any gap under 14 um gets a
placement blockage. In region E, bank A is the lower row (R0) and bank B the
upper row (MX), with a 220 um channel between the rows for the correlator next
to both banks' read data.

6.3 Power
---------

Signals route on met1 to met4. The grid has met1 rails, met4 vertical straps and
met5 horizontal straps that cross the macros' met4 supply stripes, and is fed
at met5 pins on the west and east edges. The static IR drop must stay within 2%
on each rail, with 5 mW for each 512x32 macro and 3.5 mW for each 256x32 macro.

7 Timing budgets
================

The budgets below are at ss_100C_1v60 with 5% OCV and a 10% derate on the
SRAMs.

=================================  ==========================================  ===========================================
Path                               Budget                                      Plan
=================================  ==========================================  ===========================================
Histogram read-modify-write        12.5 - 0.58 - 0.4 - 0.1 = 11.4 ns from the  increment beside the macro, clock pins and
                                   read data register to din0; dout1 to the    registers on one branch
                                   register as SRAM read to flop below
Corrector                          9 cycles, one tag a cycle                   three multipliers in stages (section 3.3)
Correlator broadcast               one cycle to LANES lanes and the ring       words registered beside the macros, one
                                                                               copy for each 8 lanes
Record outputs                     12.5 - 5.5 - 0.4 = 6.6 ns from the clock    output flops at the east edge
                                   pin, insertion included
Tag inputs                         10.0 - 4.0 - 0.3 = 5.7 ns                   first flops at the west edge
AHB                                25 - 11 - 0.75 = 13.25 ns in, 14.25 ns out  registered at the north edge
SRAM read to flop                  6.25 - 0.58 - 0.4 = 5.3 ns                  capture flops beside the macro
=================================  ==========================================  ===========================================

Each clock tree is rooted at its controller in region A. The core tree runs
north along the west side and east along the channels south of bank A and
between the banks, on a spine of clkinv_16 stages up to 1.75 mm apart, so
that no branch turns back toward the root. Taps serve at most 150 registers
each and drive the clock gate copies and the register leaves directly. Each
SRAM clock pin has a leaf of its own from the nearest tap, and delay cells on
the early branches keep the skew within target. The 3.8 ns insertion budget
leaves about 2.3 ns for the spine after 0.86 ns in the controller and root,
and about 0.6 ns for a clock gate with its registers.

8 Search time
=============

Reading two words a cycle keeps a full search within 32,768 cycles for any
LANES from 17 to 48. At LANES lanes a search takes ceil(1024 / LANES) x 512
read cycles plus LANES + 8 cycles of pipeline and compare:

=======  ======  ===========  =============
LANES    Passes  Read cycles  Swap to result
=======  ======  ===========  =============
17       61      31,232       31,257
24       43      22,016       22,048
32       32      16,384       16,424
48       22      11,264       11,320
=======  ======  ===========  =============

At 16 lanes a search would take 32,768 read cycles plus the pipeline and miss.

9 Size
======

The block is planned at 55,290 cells after synthesis with 17 lanes, the count
of the first synthesis at that width. It replaces the early estimate of about
35,000 instances, which no lane count from 17 to 48 meets. The table gives the
main parts at 17 lanes, rounded to the nearest hundred cells.

======================================  =======
Part                                    Cells
======================================  =======
Correlator lanes (17 x 735)             12,500
Corrector multipliers                   11,500
Sorter                                  5,600
Rest of the block, with eight macros    25,700
Total                                   55,290
======================================  =======

Each further lane adds about 735 cells, and the first flat synthesis gave
66,323 cells at 32 lanes. The block is therefore built with the smallest
accepted width, 17 lanes, and the search then takes 31,257 of its 32,768
cycles.
