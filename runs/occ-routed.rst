.. ----------------------------------------------------------------------------
.. occ-routed.rst    Controller simulation with routed delays
.. ----------------------------------------------------------------------------

=====================================================
Run occ-routed: the controllers with routed delays
=====================================================

check-occ-delays simulates each clock controller, cut from the routed
netlist with its SDF at ss and ff, through the earliest and latest leaf of
its tree. Run signoff-first reported 280 of 6,400 TDC and 350 of 8,000 core
capture requests at ss with one scan pulse too few. This run settles that
miss and judges the controllers again, on the routed database of run
signoff-first (commit 07e0b6e).

The misses came from the stimulus. The sweep tied the scan_en rise to its
fall (rise = fall + 20 ns, modulo the 40 ns shift period), so no request had
both edges inside the port budget of 0 to 16 ns after the scan_clk edge. The
failing requests were exactly those with the fall at 8.25 to 9.75 ns and the
rise at 28.25 to 29.75 ns, 7 offsets a phase (7 x 40 and 7 x 50). The first
one, traced at ss:

::

    12405.000  scan_clk rises at the port
    12433.250  scan_en rises at the port, 28.25 ns after that edge
    12444.972  scan_en reaches u_scan_latch/D, 11.72 ns after the port
    12445.097  scan_clk reaches u_scan_gate/CLK
    12445.230  u_scan_gate/GATE rises, after CLK, so the gate stays closed
    12485.381  first scan pulse, one scan period late

The bench now sweeps both edges independently inside the budget, holds
scan_en low at least 160 ns, counts scan pulses exactly, checks the cells'
setup, hold, recovery, removal and width from the SDF's timing checks, and
compares every capture high and low time with the free-running clock's own
at the controller output and at both leaves, with no allowance. Judged so,
every request failed on the low between the two capture pulses:

==================  ===================  ========================
Observer at ss      Own high / low (ns)  Capture high / low (ns)
==================  ===================  ========================
tdc controller      5.223 / 4.777        5.709 / 4.291
core controller     6.472 / 6.028        6.952 / 5.548
==================  ===================  ========================

The shortfall was 0.49 ns at ss and 0.11 ns at ff. The capture pulses passed
the functional gate, an or2 join (rise 0.163 ns, fall 0.599 ns in the SDF)
and the mux's A1 input, the free-running clock only the mux's A0 input. The
controller was changed (commits 30059f1 and 3c56025, review finding DR-18):
the free-running clock now takes the same gate, held open by test_mode low,
and the gated clocks are joined by a nand2 of clock inverters. The zero-delay
simulation passes on the new controller; the routed run waits for the next
routed database.

The crossing runs raise scan_en 1 to 3 scan periods after it fell, while a
capture may still run:

=========  ==========================  =====================  ===================
Run        Requests, scan_en high      Functional pulses      GATE setup misses
           during func_busy            0 / 1 / 2              at u_scan_gate
=========  ==========================  =====================  ===================
tdc ss     3,761                       5 / 714 / 3,042        27
tdc ff     3,460                       253 / 1,447 / 1,760    0
core ss    6,500                       400 / 2,100 / 4,000    7
core ff    6,494                       1,375 / 1,797 / 3,322  0
=========  ==========================  =====================  ===================

Each side still opens only after the other has closed, but a capture window
is cut, and func_busy falls 0.245 ns before the scan gate's clock edge at ss.
This needs scan_en low for less than the 160 ns that the integration notes
require, so it stands as a listed case (pending row occ_busy_crossing).

Bad inputs, each rejected by a kind of miss that the good netlist does not
show: the functional gate bypassed at the join (3,250 requests with a wrong
functional pulse count), the join 3 ns slow to rise (3,250 requests with a
high phase too short) and scan_en edges up to 30 ns after the scan_clk edge
(15 requests with setup and hold misses at GATE). Not run: tt, and shift with
routed delays beyond the scan pulse count.

Run pass16
==========

`make check-occ-delays` on run pass16's final database (the busy latch of
DR-20 and DR-21, ECO of commit d6ac24f), from build/checks/occ-delays.log:
all 12 runs pass, 647 s in all. Each run steps scan_en's edges by 0.25 ns
over its 0 to 16 ns budget; "crossing" runs hold scan_en low for 1 to 3
scan periods, so that it may rise while a capture runs.

==========  ===============  ========  ======  ================  ==========  =============
Controller  Run              Corner    Reqs    Crossing (fails)  Violations  Sync. window
==========  ===============  ========  ======  ================  ==========  =============
u_tdc_occ   scan_clk running ss        2,600   -                 0           65
u_tdc_occ   scan_clk quiet   ss        2,600   -                 0           124
u_tdc_occ   crossing         ss        7,800   2,755 (0)         0           383
u_tdc_occ   scan_clk running ff        2,600   -                 0           0
u_tdc_occ   scan_clk quiet   ff        2,600   -                 0           0
u_tdc_occ   crossing         ff        7,800   2,612 (0)         0           3
u_core_occ  scan_clk running ss        3,250   -                 0           59
u_core_occ  scan_clk quiet   ss        3,250   -                 0           59
u_core_occ  crossing         ss        9,750   5,634 (0)         0           216
u_core_occ  scan_clk running ff        3,250   -                 0           0
u_core_occ  scan_clk quiet   ff        3,250   -                 0           0
u_core_occ  crossing         ff        9,750   5,258 (0)         0           0
==========  ===============  ========  ======  ================  ==========  =============

No request failed, no functional-mode cycle missed, and no timing check of
the controllers' cells fired. The synchronizer window hits are recovery and
removal window hits at the synchronizers' first stages, which the check
counts and does not fail. The bad inputs were not run on this database.
