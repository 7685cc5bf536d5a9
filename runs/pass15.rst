.. ----------------------------------------------------------------------------
.. pass15.rst    Run pass15, a fresh clone to sign-off
.. ----------------------------------------------------------------------------

==========================================
Run pass15: fresh clone of a3f2d4f onwards
==========================================

Run pass15 is `make signoff SIGNOFF_FLAGS=--record THREADS=8` in a fresh
clone of commit a3f2d4f, built from empty: the first run with the busy
latch reset by func_busy alone (commit 60970d2, review finding DR-21) and
with slew repair on the global route's parasitics (a3f2d4f).

Interventions, in order:

- The run was started at 04:23 UTC on 24 December 2026 and stopped with
  that session while the placement stage wrote its last report, after its
  database was written. At 05:58 `make` went on from the tree stage, taking that
  database as current; the placement stage's report (6_place.txt) and its
  runtime line are therefore missing. Commit 1d02b9c makes a stage that a
  stop cuts short run again.
- Before the ECO began, the clone was pulled to commit 9a3b62a (the ECO's
  full global route, commit c0f4209). Every commit between a3f2d4f and
  9a3b62a changes the ECO script, CI, the floorplan check's comment or
  documents, none of which the stages up to the detailed route hash.
- ECO pass 1 stopped at check_placement (DPL-0011): antenna repair in the
  route stage had put a diode against u_tdc_occ's FIRM tie cell, inside its
  padding. The clone was pulled to commit 26ddbb9, which legalizes FIRM
  tie cells with the new cells, and `make` went on from the ECO's first
  extraction.

Stages
======

From the stage logs and reports/runtime.txt of the run:

==============  ========  ================================================
Stage           Time      Result
==============  ========  ================================================
synth           70 s      55,826 cells
place_global    1,763 s   core setup +0.222 ns at ss, hold +0.129 ns at ff
place           -         16 scan port buffers, 6 controller pins on their
                          own scan_en buffer; first global route of the
                          placed design: overflow 0, core setup -0.196 ns
                          at ss (6_place_first_route.txt)
cts             555 s     1,783 delay pads; core target 4.076 ns; core
                          setup +0.141 ns at ss, hold +0.052 ns at ff after
                          repair
route_global    577 s     first global route: overflow 0, core setup
                          -0.269 ns (TNS -0.512 ns) at ss, hold -0.027 ns
                          at ff; repair_design on its parasitics (854 slew
                          and 2 capacitance violations found, 662 cells
                          resized, 334 buffers on 807 nets), then overflow
                          0, core setup -0.272 ns (TNS -0.523 ns), hold
                          -0.089 ns, 79,755 cells
route           6,047 s   first detailed route clean after 12 iterations;
                          antenna round 1 on 689 nets, round 2 on 39 nets;
                          0 violations left
eco extraction  128 s     func setup -0.110 ns at ss on 2 endpoints (an
                          SRAM address), hold -0.121 ns at ff on 19
                          endpoints, 1,074 pins over the slew limit at ss
                          (3,115 in pass14), none over capacitance
==============  ========  ================================================

ECO (flow/eco.tcl of commit 26ddbb9)
====================================

From reports/8_eco.txt (extracted parasitics before and after; slew and
capacitance as pins over the limit at ss):

========  ======  =====  ==========  =========  ============  ===========
Mode      Corner  Check  WNS before  WNS after  Fails before  Fails after
========  ======  =====  ==========  =========  ============  ===========
func      ss      setup  -0.110      +0.150     2             0
func      ff      hold   -0.121      +0.048     19            0
shift     ss      setup  -7.774      -0.004     11            2
shift     ff      hold   -0.121      +0.048     17            0
capture   ss      setup  -0.110      +0.150     2             0
capture   ff      hold   -0.081      +0.053     2             0
any       ss      slew   -           -          1,074         277
any       ss      cap.   -           -          0 to 3        0
========  ======  =====  ==========  =========  ============  ===========

==========  ========  ==========================================================
Pass        Time      Work
==========  ========  ==========================================================
1 (func)    1,056 s   one input port buffered; repair_design resized 379 cells
                      and put 172 buffers on 339 nets, then 69 buffers on 96
                      nets on the scaled wire RC; one cell resized for setup,
                      31 hold buffers; 652 new or resized cells, 1,640 nets
                      routed (125 without a guide after the incremental global
                      route, so a full global route), 2,622 wires with
                      extended points routed again; clean after the detailed
                      route (pass14: 1,149 cells, 2,836 nets, 6,348 s)
2 (shift)   238 s     196 new or resized cells (21 buffers and 24 cells sized
                      up for setup, 3 hold buffers), 384 nets left for pass 4
3 (capture) 172 s     nothing to change
4 (func)    1,858 s   nothing to change; the 384 nets routed (114 without a
                      guide, so a full global route) with 2,645 wires with
                      extended points, clean; antenna rounds on 37 nets (122
                      diodes) and 3 nets (4 diodes), then none; no net
                      shorted to an SRAM
==========  ========  ==========================================================

The ECO took 4,067 s with its extraction and report sessions, against about
three hours and more in pass14, whose pass 4 had not ended. The two shift
endpoints that miss by 0.004 ns were met on pass 2's estimates and lost it
when pass 4 routed their nets.

Sign-off (signoff 1.6d, build/signoff/full) and own checks
==========================================================

SIGNOFF FAIL: 26 checks passed (drc, lvs, antenna, routing, clocks,
crossings, gatesim, ir, power, corners, and the rest); failed slack and
rebuilt; electrical open. runs/signoff.csv is this run's `--record`.

- slack: only gating_setup/shift at ss, -0.0049 ns, scan_en to the busy
  gates' C pins of both controllers (2 endpoints); hold +0.048 ns.
- electrical: 277 pins over 0.5 ns at ss (33 at tt), worst 1.011 ns at
  clock_pad_394/A; 128 clock pins on four long tap nets (run cts-span),
  111 antenna diode pins on nets that the last antenna round loaded.
- rebuilt: the committed views were pass11's; this run's are now committed.
- Own checks: check-utilization, check-occ-delays (12 of 12 runs, with
  the DR-21 busy latch), check-capture-clocking, scan-shift (eight chains,
  two lengths) and check-reset-x pass. check-clocks fails: core insertion
  4.509 ns against 3.8 ns and skew 0.901 ns against 0.7 ns at ss, and the
  shift port skew counts the two busy latches at 22.574 ns, since the DR-21
  gate clocks them on scan_clk's falling edge; whether the check should
  take that edge's half period off was not settled.

Commit d6ac24f (tap span, six ECO passes) follows from these figures;
run pass16, a fresh clone of it, was started before this record landed.
