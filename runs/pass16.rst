.. ----------------------------------------------------------------------------
.. pass16.rst    Run pass16, a fresh clone to sign-off
.. ----------------------------------------------------------------------------

==========================================
Run pass16: fresh clone of d6ac24f onwards
==========================================

Run pass16 is `make signoff SIGNOFF_FLAGS=--record THREADS=8` in a fresh
clone of commit d6ac24f, built from empty: the first run with tap groups
limited to 700 um (run cts-span) and with six ECO passes, so that shift and
capture repair again on a routed extraction after the second func pass.

Interventions, in order:

- The run was started at 10:59 UTC on 24 December 2026 and stopped with
  that session at about 14:20, in ECO pass 5, after pass 5's extraction.
- At 14:35 the ECO was taken up again at pass 5 by a script that runs the
  eco rule's commands of flow/flow.mk in the same order with the same
  settings (passes 5 and 6, then the report sessions), and `make signoff
  SIGNOFF_FLAGS=--record THREADS=8` went on from the final stage. The ECO
  of that commit runs report sessions after the ECO for shift and capture
  only; the func session after it was run by hand on the same database
  (commit 556d84e adds it to the rule).

Stages
======

From the stage logs and reports/runtime.txt of the run (ss_100C_1v60 for
setup, ff_n40C_1v95 for hold):

==============  ========  ================================================
Stage           Time      Result
==============  ========  ================================================
synth           95 s      55,826 cells
place_global    1,813 s   core setup +0.222 ns, hold +0.077 ns
place           1,015 s   core setup +0.031 ns; first global route of the
                          placed design: overflow 0, core setup -0.196 ns
cts             554 s     86 core taps in 36 branches; core target
                          4.202 ns (4.076 ns in pass15); core setup
                          +0.168 ns, hold +0.053 ns after repair
route_global    720 s     first global route: overflow 0, core setup
                          -0.151 ns (TNS -0.776 ns), hold +0.038 ns;
                          repair_design on its parasitics (856 slew
                          violations, 667 cells resized, 332 buffers on
                          802 nets), then overflow 0, core setup
                          -0.154 ns (TNS -0.795 ns), 79,448 cells
route           4,954 s   first detailed route clean after 7 iterations;
                          antenna round 1 on 718 nets, round 2 on 48 nets;
                          0 violations left
eco extraction  104 s     func setup +0.098 ns, hold +0.024 ns, 956 pins
                          over the slew limit at ss, none over capacitance
==============  ========  ================================================

ECO (flow/eco.tcl of commit d6ac24f)
====================================

From reports/8_eco.txt (extracted parasitics before and after; slew and
capacitance as pins over the limit at ss):

========  ======  =====  ==========  =========  ============  ===========
Mode      Corner  Check  WNS before  WNS after  Fails before  Fails after
========  ======  =====  ==========  =========  ============  ===========
func      ss      setup  +0.098      +0.026     0             0
func      ff      hold   +0.024      +0.057     0             0
shift     ss      setup  -7.868      +0.103     31            0
shift     ff      setup  -1.058      +1.824     2             0
shift     ff      hold   +0.024      +0.057     0             0
capture   ss      setup  +0.098      +0.026     0             0
capture   ff      hold   +0.034      +0.051     0             0
any       ss      slew   -           -          956           158
any       ss      cap.   -           -          0 to 3        0
========  ======  =====  ==========  =========  ============  ===========

============  ========  ========================================================
Pass          Time      Work
============  ========  ========================================================
1 (func)      954 s     one input port buffered; repair_design resized 380
                        cells and put 163 buffers on 342 nets, then 78 on
                        106 nets on the scaled wire RC; 6 hold buffers; 627
                        new or resized cells, 1,607 nets routed (104 without
                        a guide, so a full global route), 2,570 wires with
                        extended points routed again; clean
2 (shift)     182 s     38 setup endpoints on estimates: 22 buffers and 24
                        cells sized up, 2 hold buffers; 199 new or resized
                        cells, 378 nets left for pass 4
3 (capture)   155 s     6 new or resized cells
4 (func)      871 s     3 new or resized cells; 391 nets routed (116 without
                        a guide, full global route), 2,590 wires with
                        extended points routed again; clean, no antenna
                        round needed
5 (shift)     198 s     on pass 4's routed extraction: 4 setup endpoints,
                        -0.124 ns at u_core_occ.u_busy_gate/C, met (+0.111
                        ns) by one buffer removed; 55 new or resized cells
6 (capture)   2,207 s   40 slew violations found, 3 buffers; 114 nets routed
                        (43 without a guide, full global route), clean in
                        807 s; antenna round 1 on 43 nets (736 s), round 2
                        on 1 net (458 s), then none
============  ========  ========================================================

The shift gating check that missed by 0.005 ns in pass15 was lost again on
pass 4's routing (-0.124 ns) and repaired in pass 5 on that routed
extraction. The tap span took every clock pin off the slew list (128 in
pass15).

The slew that remains
=====================

Of the 158 pins over 0.5 ns at ss after the ECO, 120 are antenna diode
pins, 11 are histogram read data register D pins, 11 are core spine and
branch buffer pins, 11 are rec_data ports and the rest single pins. Traced on
the final database (wire decoded from the database, run in a scratch
session):

- The diode pins lie on about 25 nets, each one driver to one register or
  repeater with up to 11 diodes beside the load. Their routes are detours:
  net43298 (place43298 to place43297, 284 um apart in the channel between
  the frame buffers) was 316 um routed after the route stage and 1,951 um
  after ECO pass 1, round the north of frame_buf1 on met1 and met2
  (1.049 ns at its load); net54230, a pass 5 repeater net from a histogram
  dout1 buffer to its read data register below hist_a0, is 1,386 um
  routed for 520 um between its pins (0.754 ns at the register from
  0.382 ns at its buf_16 driver).
- Cause: every ECO pass that routes destroys the wires that carry extended
  points and routes them again, and where a full global route ran first
  they follow its new guides, not their old ones. The full global route of
  the ECO detours them through the congested channels. repair_design then
  judges the nets on Steiner trees that do not see the detour, so in
  pass 6 it found 40 nets over the limit and buffered 3.

Commit a9f7e5c keeps every net's guides through the full global route,
unless they miss a pin, and buffers a load still over the limit at the
middle of its routed path when that path is over 300 um (run
eco-detours: 148 pins left on this run's routed database).

Sign-off (signoff 1.6d, build/signoff/full) and own checks
==========================================================

SIGNOFF FAIL: 27 checks passed (slack, drc, lvs, antenna, routing,
clocks, crossings, gatesim, ir, power, corners and the rest); rebuilt
failed on views committed from pass15 (now committed from this run);
electrical open. runs/signoff.csv is this run's `--record`.

- slack: met in every mode and corner. Worst setup +0.026 ns at ss
  (host_read_bin[4]_reg to core_rdata[16]_reg, func and capture), shift
  gating setup at the busy gates +0.104 ns at ss, worst hold +0.036 ns at
  ff (hwdata[4] to core_wdata[4]_reg, capture).
- electrical: 158 pins over 0.5 ns at ss, 20 at tt, 8 at ff, none over
  capacitance; worst 1.049 ns at ANTENNA_2507/DIODE and place43297/A (see
  above).
- ir: 0.977% on VPWR, 1.007% on VGND (18.1 mV), limit 2%.
- power: 133.6 mW at tt on the workload run; cell area 910,526 um2.

Own checks (`make signoff` of the clone, scripts of commit d6ac24f):
check-utilization (46.21% at the floorplan, cell density 26.47% final),
check-occ-delays (12 of 12 runs, 0 failed requests), check-capture-clocking
(11,002 sinks, 0 offenders), scan-shift (eight chains) and check-reset-x
pass. check-clocks fails: core insertion 4.165 ns against 3.8 ns (skew
0.433 ns, within 0.7 ns; 4.509 and 0.901 ns in pass15), and the shift port
skew on the two busy latches. With the check of commit d9f0eb0, run by
hand on this database, the busy gate ends the shift search as a clock
gate: shift passes (10,972 registers at 3.323 to 4.128 ns, worst 0.551 ns
from the mean) and only core insertion fails; the two bad inputs of
check-clocks-bad (core target 1.0/0.05 ns, shift limit 0.05 ns), run by
the target's commands on this database, each fail their line.
