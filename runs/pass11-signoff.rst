.. ----------------------------------------------------------------------------
.. pass11-signoff.rst    ECO and sign-off of run pass11
.. ----------------------------------------------------------------------------

===================================
Run pass11: ECO, views and sign-off
===================================

Run pass11's routed database (record pass11-route.rst) was taken through
the ECO, the final stage, the views and the whole sign-off run in its clone,
by `make signoff SIGNOFF_FLAGS=--record THREADS=8`, with two interventions
that this record states:

- The clone was pulled to commit df09d70. Its settings file differed from
  the routed database's commit 97e2685 only in a comment of the Routing
  section, which every routing stamp hashes, so the global and detailed
  route stages would have run again; their stamps were taken as current and
  the databases' dates set after them.
- ECO passes 1 to 3 ran at df09d70. Pass 4 stopped at ODB-0372 (a
  dont_touch net refused the reconnection that marks it for routing; fixed
  in commit b62f417), and was run again alone at b62f417 with the make
  stage's environment, followed by the report sessions; make then went on
  from the final stage.

Run pass12, a fresh clone of df09d70 built by `make signoff` from empty,
repeated pass11 exactly up to there: the same global-route figures (core_clk
-0.417 ns, tdc_clk -0.162 ns, no overflow), a clean detailed route
(8,350 s), and ECO passes 1 to 3 with the same counts of new and resized
cells, rewired nets and nets to route in every pass; its pass 4 stopped at
the same ODB-0372. So pass11's database is what the committed flow builds.

ECO (flow/eco.tcl)
==================

From reports/8_eco.txt, extracted parasitics before and after, slew and
capacitance as pins over the limit at ss:

========  ======  =====  ==========  =========  ============  ===========
Mode      Corner  Check  WNS before  WNS after  Fails before  Fails after
========  ======  =====  ==========  =========  ============  ===========
func      ss      setup  +0.070      +0.048     0             0
func      ff      hold   +0.015      +0.047     0             0
shift     ss      setup  -10.108     0.000      4             0
shift     ff      hold   +0.015      +0.053     0             0
capture   ss      setup  +0.070      +0.048     0             0
capture   ff      hold   +0.020      +0.047     0             0
any       ss      slew   -           -          3,159         619
any       ss      cap.   -           -          0 to 4        1
========  ======  =====  ==========  =========  ============  ===========

Pass 1 (func) made 1,081 new or resized cells and routed 2,567 nets (its
incremental global route reported congestion, GRT-0115); passes 2 (shift)
and 3 (capture) made 183 and 15; pass 4 (func) made 3, routed the 382 nets
left by passes 2 and 3, and needed two antenna rounds (39 nets, 177 diodes;
1 net). Every pass ended with 0 routing violations. Pass 4 took 2,955 s,
of which 1,900 s were the detailed route after the first antenna round.

Sign-off (signoff 1.6d, build/signoff/full)
===========================================

Verdict SIGNOFF FAIL: 26 checks passed; failed slack and rebuilt; open
electrical. runs/signoff.csv holds what `--record` wrote.

- slack: every mode and corner met (func and capture setup +0.048 ns at
  ss, hold +0.047 ns at ff; shift setup met, hold +0.053 ns at ff). It
  failed only because the pending row tpk:slack no longer had anything to
  cover, and that row is removed.
- rebuilt: the committed views were pass8's; pass11's LEF and three Liberty
  models are now committed (views/).
- electrical (open under its pending row): slew over 0.5 ns on 619 pins at
  ss, 63 at tt, 32 at ff; packer_record[22]_reg/Q at 446 fF against
  341.5 fF; scan_in[0] without a port buffer.
- Passed: clocks, constrained, exceptions, sdc, crossings, placement,
  parasitics, grid, corners, routing, antenna, drc (0 violations), lvs,
  ir (0.96%, 17.3 mV), power (135.7 mW, 64.1 mW of it the macros' figures),
  macros, equiv, gatesim, bench, coverage, mutants, rtl, goals.

Cells 55,785 after synthesis, cell area 915,758 um2, final utilization
52.42% of the fixed outline (check-utilization).

Own checks on the same database
===============================

- check-clocks: FAIL on the core insertion target only, as its pending row
  states: core_clk 4.245 ns against 3.8 ns (skew 0.531 ns, latest
  u_histogram.host_macro_data[83]_reg), tdc_clk 2.585 / 0.291 ns, hclk
  2.408 / 0.053 ns, clock pin slew at tt 115 ps worst, scan_clk spread in
  shift 0.362 ns against 1.2 ns.
- check-utilization, check-capture-clocking (11,002 sinks, 0 offenders),
  check-reset-x: PASS.
- scan-shift: FAIL. All eight chains (1,371 or 1,372 elements) shift with
  0 mismatches over two lengths, but the first bit compared on each chain is
  unknown. The controllers' u_busy_latch (commit f47af75) has no defined
  state until the first scan_clk high phase, and the scan gate takes its
  output, so the first scan_clk pulse after test_mode rises is not defined
  (in silicon it may be lost). The bench shifts right after setting
  test_mode, so the first bit of the load is lost. A probe copy of the
  bench with one scan_clk pulse before the load (not committed; the
  committed bench is unchanged and fails) passed on every chain with 0
  mismatches and 0 unknown bits, which confirms the cause. Not fixed: a
  defined state needs an RTL change (for example a latch that test_mode low
  sets); review finding DR-20.
- check-occ-delays: stopped in its SDF extraction, which did not read the
  removal check of u_busy_latch against a falling GATE edge (fixed in
  commit 3ef2b1c). Run again with that fix, the TDC controller passed at ff,
  the crossing run included (7,800 requests, 2,619 of them with scan_en high
  while func_busy was high, 0 failed, 0 timing check violations); the core
  controller's extraction then stopped on an SRAM clock pin chosen as its
  earliest leaf, which the leaf search now leaves out. See the section at
  the end for the run after that (commit of this record).

Slew after the ECO: causes
==========================

The 619 slew pins at ss lie on 110 nets. Comparing each net's extracted
capacitance before the ECO (8_eco_1_ss.spef) and after it (8_eco_ss.spef):

- 245 pins are on nets that the ECO made or rerouted longer. Pass 1's
  incremental global route sent them round congestion: place52217's net went
  from 12 guides of 338 um in total to 147 guides of 3,367 um over a pin
  span of 260 um, and from 0.056 to 0.357 pF (1.08 ns at ss); the later
  passes kept those guides. Commit 3936d08 replaces the guides of any net
  whose guides exceed three times its pin span plus 100 um by the box that
  guide_leftovers draws. A trial of ECO pass 1 alone with it on pass11's
  routed database (6 threads, machine shared) unguided 258 nets; no net
  then grew by 0.1 pF (before: 8, up to 0.372 pF; worst now +0.066 pF);
  the detailed route ended clean after 22 iterations against 9, with 1.5
  times the CPU time.
- About 350 pins are on nets of 11 to 24 loads over 500 to 700 um, driven
  by buf_12 to clkbuf_16 cells and unchanged by the ECO. For eleven such
  nets the placement estimate that repair uses gives 0.18 to 0.36 ns of
  slew where extraction gives 0.58 to 1.10 ns, so repair judged them met
  after resizing. Not fixed.
- 24 pins are the core tree's delay pad cells (clkbuf_1) driving tap
  buffers: 0.79 ns at ss with under 2 fF of wire. Not fixed (a tree
  change).

Controller delay simulation with both fixes
===========================================

`make check-occ-delays` from the checkout of this record on pass11's final
database (9_final.odb, its own extraction), 546 s:

=============  ======  ==========================  ========  ======  ==================================
Controller     Corner  Run                         Requests  Failed  Timing check hits
=============  ======  ==========================  ========  ======  ==================================
u_tdc_occ      ss      160 ns, scan_clk running    2,600     40      40 at u_scan_latch
u_tdc_occ      ss      160 ns, scan_clk quiet      2,600     40      40 at u_scan_latch
u_tdc_occ      ss      crossing (1 to 3 periods)   7,800     120     120 at u_scan_latch
u_tdc_occ      ff      all three                   13,000    0       0
u_core_occ     ss      160 ns, scan_clk running    3,250     50      50 at u_scan_latch
u_core_occ     ss      160 ns, scan_clk quiet      3,250     50      50 at u_scan_latch
u_core_occ     ss      crossing (1 to 3 periods)   9,750     192     150 at u_scan_latch, 42 short
                                                                     RESET_B pulses at u_busy_latch
u_core_occ     ff      all three                   16,250    0       0
=============  ======  ==========================  ========  ======  ==================================

In the crossing runs scan_en rose while func_busy was high in 2,619 TDC and
5,305 core requests at ff, each with exactly two functional pulses, so the
controller of commit f47af75 completes the captures that pass8's
controller cut. Every failure at ss is a timing-check hit, not a wrong
pulse count: scan_en falling 1.00 ns after the scan_clk edge at the pin
reaches u_scan_latch 0.213 ns from its closing edge (scan_clk rising at
GATE_N). Sign-off's shift timing starts the scan_en budget at the mean
scan_clk insertion (3.86 ns), so it does not see offsets below that; the
simulation sweeps from the pin edge, as the requirement's budget reads.
About 1.3 ns more delay at ss in the controllers' scan_en branch would put
these edges after the latch closes; not yet made.
