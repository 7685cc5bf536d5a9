.. ----------------------------------------------------------------------------
.. pass13-grt.rst    Run pass13, stopped at global routing
.. ----------------------------------------------------------------------------

=============================================
Run pass13: fresh clone of 701bf3a to routing
=============================================

Run pass13 is `make signoff SIGNOFF_FLAGS=--record THREADS=8` in a fresh
clone of commit 701bf3a, built from empty. That commit carries the clock
controllers' busy latch change (review finding DR-20), two delay cells
ahead of the controllers' scan_en buffer, a buffer at every scan_in and
scan_out pin, and the delay pads without clkbuf_1. It stopped in the
global route stage on the flow's own overflow check.

Stages
======

From the stage logs and reports/runtime.txt of the run:

==============  ========  ================================================
Stage           Time      Result
==============  ========  ================================================
synth           80 s      55,872 cells (pass12: 55,793)
place_global    1,726 s
place           987 s     16 scan port buffers, 6 controller pins on their
                          own scan_en buffer, 364 SRAM read data buffers;
                          core setup -0.028 ns at ss and overflow 0 on the
                          stage's own global route (pass12: -0.094 ns, 0)
cts             550 s     2,576 delay pads in 10 rounds (pass12: 2,587 in
                          5); core targets 4.033 ns (pass12: 4.121 ns);
                          core setup -0.347 ns at ss before repair, +0.119
                          ns after (pass12: +0.033, +0.080)
route_global    37 min    overflow 16 (met1 6, met2 1, met3 9); core setup
                          -0.922 ns, TNS -11.029 ns at ss; hold -0.038 ns
                          at ff. pass12: 2 min 43 s, overflow 0, -0.417 ns
==============  ========  ================================================

Every overflow is one track over capacity in a gcell at the ends of the
channel between the two frame buffers: at x 676 to 683 um (their west
edge) and at x 1,159 to 1,166 um (their east edge), for y 1,283 to 1,449
um, between the top of frame_buf0 and the bottom of frame_buf1
(reports/8_route_global_congestion.rpt). The same database timed on
placement parasitics after the tree meets setup (report_checks and
report_tns at ss, 0.00 TNS), so the -0.922 ns comes from the global
route's detours around that channel.

The flow stops on overflow before detailed routing, so the run did not
reach the ECO or sign-off. The changes of 701bf3a moved the placement,
and the frame buffers' channel, which held in runs pass11 and pass12,
overflowed here. Not done: the cause of the larger demand at the channel
ends was not traced to nets or cells.

Trial
=====

The flow's route_global.tcl on pass13's tree database, with met1 0.35
and met2 0.25 as the route-stage adjustments (0.45 and 0.35 before), the
values that cleared the same channel mouths in run pass9-grt:

==============================  ========  ==========  =========  ========
Adjustments (met1, met2)        Overflow  Core setup  Hold (ff)  Runtime
==============================  ========  ==========  =========  ========
0.45, 0.35 (the run)            16        -0.922 ns   -0.038 ns  37 min
0.35, 0.25                      0         -0.520 ns   -0.013 ns  12 min
==============================  ========  ==========  =========  ========

Commit f945685 sets 0.35 and 0.25 for global routing and the ECO's
incremental route, and pass13 went on in its clone from global routing
at that commit. Run pass11 had stalled in the detailed route after its
first antenna round with these adjustments, for a cause not found, so a
stall is the risk of this setting.

Detailed route at f945685
=========================

make's route stage after the new global route (858 s): the first detailed
route ended with 0 violations after 6 optimization iterations; antenna
round 1 found 720 violating nets (1,188 violations) and inserted 4,679
diodes, antenna round 2 found 58 nets, and the stage ended with 0
violations after detailed routing, in 7,989 s in all (route.log and
runtime.txt of the clone). The stall of run pass11 with the same
adjustments did not recur. make then went on into the ECO. Its first
extraction of the routed database, before any repair (reports/8_eco.txt):

======  ======  =====  ==========  =========  =====
Mode    Corner  Check  WNS         TNS        Fails
======  ======  =====  ==========  =========  =====
func    ss      setup  +0.039 ns   0          0
func    ss      hold   +0.228 ns   0          0
func    ff      setup  +4.333 ns   0          0
func    ff      hold   -0.030 ns   -0.065 ns  4
func    ss      slew   -           -          3,115
======  ======  =====  ==========  =========  =====

ECO pass 1 repaired 1,059 nets on the normal estimate (757 resized, 297
buffers) and 82 more on the scaled one (76 buffers), made 18 hold
buffers, and sent 2,836 nets to routing (365 unguided for detours); its
detailed route had 893 violations in its third iteration when this
record was written. The ECO's outcome and the sign-off are not part of
this record.
