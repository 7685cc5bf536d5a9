.. ----------------------------------------------------------------------------
.. pass14.rst    Run pass14, a fresh clone to sign-off
.. ----------------------------------------------------------------------------

==========================================
Run pass14: fresh clone of 5590438 onwards
==========================================

Run pass14 is `make signoff SIGNOFF_FLAGS=--record THREADS=8` in a fresh
clone of commit 5590438, built from empty on a new machine (the routed
database of run pass13 was not kept). Its flow is that of commit f945685,
with which pass13 was taken up from global routing.

One intervention: the netlist written from the tree database (7_cts.odb)
was refused by Icarus, because the placement stage names the nets between
the controllers' scan_en delay cells like the cells. Commit fb25fe1 makes
the final stage rename such nets. The run was stopped as its detailed
route began, the clone pulled to fb25fe1, and `make` started again: every
stamp but the final stage's was unchanged, so the run went on from the
detailed route with the same global-route database.

Stages
======

From the stage logs and reports/runtime.txt of the run:

==============  ========  ================================================
Stage           Time      Result
==============  ========  ================================================
synth           64 s      55,872 cells (as pass13)
place_global    1,637 s   core setup +0.136 ns at ss, hold +0.046 ns at ff
place           987 s     16 scan port buffers, 6 controller pins on their
                          own scan_en buffer; core setup -0.028 ns at ss
cts             537 s     2,576 delay pads; core target 4.033 ns; core
                          setup -0.347 ns at ss before repair, +0.119 ns
                          after (all as pass13)
route_global    732 s     overflow 0; core setup -0.520 ns, TNS -3.794 ns
                          at ss; hold -0.013 ns at ff (as pass13)
route           7,511 s   first detailed route clean after 7 iterations;
                          antenna round 1 on 720 nets, round 2 on 58 nets;
                          0 violations left (as pass13, 7,989 s there)
eco extraction  110 s     func setup +0.039 ns at ss, hold -0.030 ns at ff
                          on 4 endpoints (TNS -0.065 ns), 3,115 pins over
                          the slew limit at ss, none over capacitance (as
                          pass13)
==============  ========  ================================================

Up to global routing every figure equals run pass13's at commit f945685,
so the flow repeats on a new machine at the same thread counts.

Early checks on the tree database
=================================

On 7_cts.odb, with the two delay nets renamed as the final stage now does
(the run's own database is unchanged):

- scan-shift (tests/scan/run.sh): every chain read its first bit as
  unknown, as on pass11's netlist. The trace showed func_busy unknown when
  scan_en rose, because the bench gave no functional clock edge before it
  and the controllers' flops have no reset; the unknown reached the busy
  latch's reset and then the scan gate's enable. With eight functional
  cycles before test_mode rises (commit 6d684ac, and the integration notes
  now require them), all eight chains pass over two lengths: 0 mismatches,
  0 unknown bits, 599 s.
- check-occ-delays with estimated parasitics (tests/occ/delays.sh
  --estimate): after commit fb25fe1 (the extraction expected an SDF entry
  for the busy latch's tie cell), every TDC run passes at ss and ff with no
  timing-check violation, where pass11's routed database had u_scan_latch
  hits at ss. The core runs pass at ff and fail at ss on 50 of 3,250
  requests (164 of 9,750 in the crossing run), each a setup/hold hit at the
  SCE pin of an observed leaf (u_packer.drain_frame[11]_reg) where scan_en
  falls 1.25 ns after the scan_clk edge at the port. On that database at
  ss scan_en reaches that SCE pin 2.14 ns after the port and scan_clk its
  CLK pin 3.97 ns after the port, so scan_en changes there before the shift
  edge's hold window closes. Sign-off's shift timing counts the scan_en
  budget from the mean scan_clk insertion and finds the same path met by
  1.879 ns; the integration notes require the chip to move scan_en no
  earlier than that mean insertion.

Controller simulation on the routed database
============================================

check-occ-delays' script (tests/occ/delays.sh at commit 6d684ac) on
8_route.odb, before the ECO, with the two delay nets renamed in a copy and
its own extraction (79,626 routed nets, max and min rules), 505 s:

- 11 of 12 runs pass. Every TDC run passes at ss and ff, and every core
  run at ff; at ss the core runs with scan_en low for 160 ns or more pass
  with scan_clk running and quiet (3,250 requests each, 0 timing-check
  violations). On pass11's database all six ss runs failed on
  u_scan_latch hits; the two delay cells of commit 701bf3a moved scan_en
  out of that window.
- The core crossing run at ss fails: 16 of 9,750 requests, each a low
  pulse of 0.187 ns on u_core_occ.u_busy_latch/RESET_B, below the
  latch's minimum width. busy_reset_n is the NAND of func_busy (on the
  raw core clock) and scan_en (from the tester), so when scan_en rises as
  func_busy falls the reset can be as short as the two edges are close.
  All 16 are requests with scan_en high during func_busy, and every
  request still gave exactly two functional pulses and no short phase.
  Either outcome of such a pulse (scan_free cleared or kept) is behaviour
  that the integration notes describe for a capture shorter than 160 ns,
  and the scan gate latches scan_free no earlier than 24 ns later, but
  the check counts the width violation, and it stays a failure here.
  Since both inputs are asynchronous to each other, a change of the gate
  alone cannot remove such pulses; not done: a design that takes scan_en
  into the reset only through a synchronizer.

Observed leaves at ss: tdc_clk 2.005 to 2.534 ns, core_clk 3.248 to
4.036 ns; at ff: tdc_clk 0.731 to 0.951 ns, core_clk 1.206 to 1.576 ns.

The same script on a copy of that database in which both controllers were
patched by odb as commit 60970d2 changes the RTL (busy_reset_n an inverter
of func_busy, u_busy_gate a nand3b of scan_clk, test_mode and scan_en; the
new connections unrouted, so without wire parasitics), 681 s: 12 of 12
runs pass, and the race shows as 16 recovery/removal window hits between
RESET_B and GATE at u_core_occ.u_busy_latch, counted as a synchronizer's.
Run pass14 itself carries the earlier controller.

Slew seen before detailed routing
=================================

The first extraction of pass14's routed database found 3,115 pins over a
limit at ss, and the ECO's first pass spent 6,348 s on them (1,149 new or
resized cells, 2,836 nets routed again, 15 router iterations down to 0
violations). The flow's last repair before routing is the tree stage's, on
placement estimates. On pass14's tree database, routed globally again in a
session of its own with the flow's settings:

===========================================  ==============================
Parasitics at ss                             Pins over a limit
===========================================  ==============================
placement estimate                           81
global route                                 2,245 (813 of them among the
                                             3,115 of the extraction)
global route, after repair_design on it      213 (654 cells resized, 381
                                             buffers on 816 nets; setup
                                             -0.52 ns before and after)
===========================================  ==============================

The global route's parasitics see most of what the estimate misses,
though not the same pins as the extraction. repair_design with an
incremental global route took about five minutes; in run route-repair,
repair_timing in the same step had run for over an hour. The route_global
stage now runs repair_design alone there, then legalizes and ends the
incremental route. The stage script so changed, run on pass14's tree
database into a scratch build, repaired the same 816 nets, ended with
overflow 0 and core setup -0.511 ns at ss (TNS -3.610 ns), 80,755 cells,
in 19 minutes (12 minutes before). No run has yet taken it to detailed
routing.

ECO passes 2 to 4
=================

From the ECO logs of the run, read at 05:15 UTC on 24 December 2026:

- Pass 2 (shift): 333 new or resized cells, 623 nets left for pass 4
  (281 s). Pass 3 (capture): 13 cells, 642 nets left (155 s).
- Pass 4 (func): 7 cells, 652 nets to route, with 3,011 wires holding
  extended points destroyed and routed again. Its detailed route went from
  13,791 violations to 652 in 11 iterations and was still running, at about
  ten minutes an iteration. The ECO of commit cd96fe3 on pass12's
  database (runs/eco-scaled.rst) also routed slowly in its pass 4, while
  pass11's pass 4 (382 nets) routed clean in 2,955 s. Not done: which rules
  the remaining violations break, since the router writes its report only
  at the end.

The final stage, the views, the sign-off run and the project's own checks
had not run when this landed, so pass14 gives no sign-off verdict.
