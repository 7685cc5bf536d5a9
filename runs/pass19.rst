.. ----------------------------------------------------------------------------
.. pass19.rst    Whole run of the mended RTL with scan_en ahead of the tree
.. ----------------------------------------------------------------------------

======================================================================
Run pass19: whole run of the mended RTL with scan_en ahead of the tree
======================================================================

Run pass19 is a fresh clone of commit adff204 in which `make route
THREADS=8` stopped in the placement stage on RSZ-3006 (repair_design
could not buffer the scan_en port's net, whose load, the controllers'
delay cell, was dont_touch). Commit 0f599d1 takes the dont_touch off; it
was pulled into the stopped clone, and `make route THREADS=8` went on
from the placement stage, whose global placement (the same inputs in both
commits) it kept. `make signoff SIGNOFF_FLAGS=--record THREADS=8` then
ran in the same clone on the routed database. Every stage from placement
on, and sign-off, ran on the scripts of commit 0f599d1, and its global
placement equals a fresh run of that commit's (the stage stamps hash the
stage's inputs).

Against run pass18 (commit f0c9918), the clone adds:

- the output register behind each output port buffer moved beside it
  (commit 0d3e2b1);
- scan_en to the clock controllers ahead of the scan enable tree: the
  port's net drives only the controllers' delay cell and a buf_16 at the
  pin that takes the 11,468 tree loads, and one dlygate4sd3_1 in place of
  two (commits adff204 and 0f599d1).

Stages
======

From the stage logs and reports/runtime.txt of the run (ss_100C_1v60 for
setup, ff_n40C_1v95 for hold):

==============  ========  ================================================
Stage           Time      Result
==============  ========  ================================================
synth           79 s      58,281 cells (as pass18)
place_global    1,282 s   core setup -1.679 ns (TNS -137.4 ns), hold
                          +0.036 ns, as pass18
place           981 s     11,468 scan enable loads behind
                          scan_en_tree_buffer; 107 output port buffers
                          at their pins and 99 registers beside them;
                          first global route core setup -0.680 ns, after
                          repair -0.131 ns (TNS -1.05 ns), overflow 0
                          (pass18: -0.154 ns)
cts             437 s     core target 4.023 ns (4.003 ns in pass18);
                          core setup +0.252 ns, hold +0.053 ns after
                          repair (pass18: +0.049 and +0.051 ns)
route_global    422 s     overflow 0; core setup -0.510 ns (TNS
                          -8.57 ns), hold +0.050 ns; 84,767 cells,
                          947,402 um2 (pass18: -0.402 ns)
route           7,245 s   first detailed route clean; antenna round 1 on
                          674 nets (3,869 diodes), round 2 on 47 nets
                          (128 diodes); 0 violations left
eco extraction  -         func setup -0.013 ns (1 endpoint), hold
                          +0.012 ns at ff, 1,038 pins over the slew
                          limit at ss, none over capacitance
==============  ========  ================================================

scan_en at the controllers
==========================

In pass18, repair in the placement stage had strung the scan enable tree
on the port's net as a chain of about 30 buffers, with the controllers'
two delay cells at its far end. On pass18's routed database (first
extraction, shift mode, ss) scan_en reached the TDC controller's busy gate
10.944 ns after its gating bound, and the ECO's shift passes removed the
two delay cells as buffers and left -0.311 ns.

In this run the port's net has two loads. Read in a scratch session on
the tree database with placement estimates (shift SDC, ss), the path is
the port, four repair buffers over the 1.4 mm to the controllers
(1.41 ns), the delay cell (1.17 ns) and the branch buffer (0.29 ns), and
the gating check at both busy gates misses by 0.425 ns against a bound of
2.44 ns from the port. The hold check at the scan latches is +0.807 ns at
ff.

ECO (flow/eco.tcl of commit 0f599d1)
====================================

From the pass logs (repair_design and repair_timing tables):

============  ========  ========================================================
Pass          Time      Work
============  ========  ========================================================
1 (func)      1,717 s   one input port buffered; repair_design on 626 slew
                        violations (397 resized, 191 buffers on 358 nets),
                        then 82 buffers on 76 nets; 8 buffers at the middle
                        of routed detours; 689 new or resized cells, 1,690
                        nets routed (116 without a guide, full global
                        route); clean
2 (shift)     168 s     129 slew violations (78 resized, 46 buffers), then
                        30 buffers; shift gating setup at the busy gates
                        -0.206 ns on estimates, +0.966 ns after one buffer
                        removed, the controllers' delay cell; 172 new or
                        resized cells
3 (capture)   149 s     6 new or resized cells; no setup violation
4 (func)      1,640 s   10 new or resized cells; 396 nets routed (106
                        without a guide, full global route in 908 s); clean
5 (shift)     175 s     on pass 4's routed extraction: no setup violation;
                        41 slew violations (8 resized, 4 buffers), then 28
                        buffers; 45 new or resized cells
6 (capture)   2,792 s   12 new or resized cells (no setup violation); its
                        nets routed clean in 811 s; antenna round 1 on 47
                        nets (1,788 s to its end), round 2 on 4 (542 s),
                        round 3 on 1 (447 s); 0 violations, no antenna left
============  ========  ========================================================

The ECO's own report sessions (reports/8_eco.txt; before is the routed
database's first extraction, after the last pass's):

========  ======  ==========  ==========  ==========  ============  ============
Mode      Corner  Check       WNS before  WNS after   Fails before  Fails after
========  ======  ==========  ==========  ==========  ============  ============
func      ss      setup       -0.013      -0.409      1             19
func      ff      hold        +0.012      +0.035      0             0
shift     ss      setup       -0.149      +1.062      2             0
shift     ff      hold        -0.031      +0.051      1             0
capture   ss      setup       -0.013      -0.409      1             19
capture   ff      hold        +0.042      +0.035      0             0
all       ss      slew        1,038 pins  11 pins
========  ======  ==========  ==========  ==========  ============  ============

Setup lost in the last pass
===========================

Read in scratch sessions (func SDC, ss, each database with the extraction
of its own routing), no func path failed on pass 3's or pass 5's output,
and 19 fail on 8_eco.odb: offset[0] to offset[9] (worst -0.409 ns at
offset[8]) and the correlator's match_k[0] to match_k[9] (worst
-0.181 ns), all from threshold_reg through the correlator's best-score
comparison. On the worst path two repeater nets, driven by wire58503 and
wire58502 (buf_16), went from 0.010 and 0.004 pF to 0.199 and 0.183 pF
between pass 5's output and pass 6's. The two buffers and the gates that
they drive took 0.73 ns more, other stages a little less, and the path's
arrival rose by 0.536 ns (14.662 to 15.198 ns). Pass 6 routed 114 nets and ran
three antenna rounds, each a detailed route of the whole block, after its
own repair had timed the capture mode on estimates; nothing timed the
routed result again before the database was written. The launch clock at
threshold[3]_reg arrives 0.58 ns after the capture clock at offset[8]_reg
(3.791 against 3.208 ns), so the path had little room.

Sign-off (signoff 1.6d, build/signoff/full)
===========================================

`make signoff SIGNOFF_FLAGS=--record THREADS=8` in the clone. Checks as
they reported:

SIGNOFF FAIL: 24 checks passed; failed crossings, slack, clocks and
rebuilt; electrical open; lock, frozen, levels, faults and record not
applicable (record wrote 19 figures to runs/signoff.csv).

- passed: design, size, structure, bench (18 of 18), coverage, equiv,
  antenna, placement, grid, parasitics, corners, power, constrained, sdc,
  exceptions, routing, macros, ir (0.99% on VPWR, 1.01% on VGND, 18.1 mV),
  lvs, rtl, gatesim, mutants (survivors 18, 22, 28, 29 in all; 90 and 104
  in control, as listed in the README), drc (3,877 s; macros as black
  boxes, density not checked) and goals.
- failed: rebuilt (the committed views were pass16's; now committed from
  this run); crossings, 19 of 20, on the reset entry for
  u_core_reset.stage2_reg and u_hclk_reset.stage2_reg, which matched no
  crossing that an earlier entry had not taken; slack, func and capture
  setup at ss -0.40944 ns, threshold[3]_reg/Q to offset[8]_reg/D, 19 of
  25,478 endpoints missing by 4.653 ns in all; clocks, clock pin slew at
  tt 199.11 ps against 150 ps at u_correlator.gen_lane[5].shadow_in[14]_reg
  /CLK, 2 of 11,359 pins over, in each mode.
- open: electrical (pending row tpk:electrical), 11 pins over 0.5 ns at ss
  in each mode (worst 0.922 ns at
  u_correlator.u_score_adder.gen_level[0].u_stage.propagate_in[10]_sky130_fd_sc_hd__nor2_1_Y/B),
  one at tt.

Worst slacks from the timing reports (sta.tsv of each mode and corner):
setup at ss -0.409 ns in func and capture, +6.736 ns in shift with its
gating checks at +1.062 ns; hold at ff +0.035 ns in func and capture,
+0.051 ns in shift.

With the crossing entry removed (commit 67c0550), `signoff run
signoff/tpk.toml --only crossings --out
/var/cache/tpk-run19/signoff-crossings` in a worktree of that commit whose
build folder was this run's passed 19 of 19.

Own checks
==========

Run on the clone's final database and netlist with `make -k
check-occ-delays check-capture-clocking check-utilization check-reset-x
scan-shift CHECK_BUILD=build/checks-par SCAN_BUILD=build/scan-par` and
`make check-clocks`, beside the sign-off run (scripts of commit 0f599d1):

- check-occ-delays: passes, 12 runs at ss and ff, 0 failed requests, 0
  timing violations (564 s).
- check-capture-clocking: passes, 11,361 sinks (u_tdc_occ 909, u_core_occ
  10,353, u_hclk_mux 99; 16 SRAM clock pins), 0 offenders.
- scan-shift: passes on every chain.
- check-reset-x: passes.
- check-utilization: fails at the floorplan, 46.61% against 46.0% +/- 0.5
  points (cell density 15.47%); the final stage, run by its own command
  after make stopped on the first, passes (cell density 28.08%, 53.36%
  utilization).
- check-clocks: fails on core insertion (4.546 ns against 3.8 ns, latest
  sink u_correlator.gen_lane[5].shadow_in[14]_reg, earliest
  u_corrector.stage6_tau[19]_reg), core skew (1.023 ns against 0.7 ns) and
  clock pin slew at tt (217 ps at the same sink, 2 of 11,377 pins). tdc_clk
  2.637 / 0.278 ns and hclk 2.212 / 0.083 ns pass, and so does the shift
  port skew (worst 0.833 ns from the mean, limit 1.20 ns).

The latest sink's clock net runs from gate copy clock_gate_copy_1639
(sdlclkp_4) to two correlator shadow registers and antenna diode
ANTENNA_1940, with the same pins in the database after ECO pass 5 and in
the final one. Its route was not traced.

check-clocks-bad, by its make target on this database after sign-off:
both bad inputs were rejected on their own lines (core target 1.0 ns and
0.05 ns skew; shift port skew limit 0.05 ns, 7,372 registers over it).
