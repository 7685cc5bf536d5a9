.. ----------------------------------------------------------------------------
.. pass20.rst    Close stage on run pass19's ECO result
.. ----------------------------------------------------------------------------

==================================================
Run pass20: close stage on run pass19's ECO result
==================================================

Run pass20 is the close stage (`make close`, flow/eco.tcl with
ECO_CLOSE) run on the ECO result of run pass19, then the final stage, the
views, sign-off and the project's own checks. It ran in pass19's clone
(build folder /var/cache/tpk-run19/build, not kept in the repository).

How the clone was brought to the close stage
============================================

Run pass19's stages up to and including the ECO ran on the scripts of
commit 0f599d1 (runs/pass19.rst). The clone was then pulled to each commit
below. Between 0f599d1 and those commits the inputs of the placement to
ECO stages changed only by a comment in flow/place.tcl, by flow/eco.tcl and
flow/settings.tcl, whose changes act only in a closing pass (a closing pass
is the only session that sets ECO_CLOSE; the ECO table gains a clock_slew
row and a column for each closing pass), and by the close stage itself.
Their stamps therefore changed, and every make command of the run was given
`-o build/flow/8_eco.odb`, so that make kept pass19's ECO database and
everything before it:

- `make views THREADS=8 -o build/flow/8_eco.odb`: close stage, final
  stage, GDS and views;
- `make views-commit -o build/flow/8_eco.odb` and `make picture -o
  build/flow/8_eco.odb`;
- `signoff run signoff/tpk.toml --record --out build/signoff/full -j 8`,
  and after the pending row was removed the same with `--out
  build/signoff/full2`, by hand, because `make signoff` calls make again for each own check
  without `-o` (make does not pass `-o` on), which would have rebuilt from
  the placement stage;
- `make -k check-occ-delays check-capture-clocking check-utilization
  check-reset-x scan-shift check-clocks CHECK_BUILD=build/checks-par20
  SCAN_BUILD=build/scan-par20 THREADS=4 -o build/flow/8_eco.odb`, beside
  sign-off.

A fresh clone of commit 0cc34d2 runs the same scripts from synthesis on,
so its ECO stage equals pass19's only as far as the stages repeat exactly
at a fixed thread count; that was not run.

Attempts
========

The close stage ran three times on the same ECO database. Each began with
report sessions of func, shift and capture on it (8_close_0.odb, a copy of
8_eco.odb with pass19's last extraction), which read as pass19's own
report had: func and capture setup -0.409 ns on 19 endpoints, 11 pins
over the slew limit at ss, and two clock sinks over the new clock sink
bound of 0.25 ns at ss, so closing pass 1 ran in func mode each time.

==========  ========  ========================================================
Attempt     Commit    Closing pass 1, then the report sessions on its routed
                      extraction
==========  ========  ========================================================
1           87c1919   clock_gate_copy_1639's net routed again inside its box;
                      repair_design on 24 and 14 slew violations (7 resized,
                      15 buffers); repair_timing removed the buffer in the
                      middle of net58304's detour, and read +0.185 ns on
                      estimates; 30 new or resized cells, 73 nets routed,
                      one antenna round on 2 nets, 0 violations (1,834 s).
                      After: func and capture setup -0.539 ns (20
                      endpoints), slew 8 pins, clock sinks 0, hold +0.050 ns
                      at ff. Stopped during closing pass 2.
2           bd6de89   as 1, with no buffer removal and 7 detoured nets of
                      paths under the setup margin routed inside their box;
                      +0.061 ns on estimates; 34 new or resized cells, 84
                      nets routed (1,626 s). After: setup -0.256 ns (10
                      endpoints), slew 5 pins, clock sinks 0. Closing pass
                      2 began at -0.410 ns on its estimates after
                      repair_design and was stopped in its detailed route.
3           0cc34d2   as 2, with capture skew (6 clkbuf_2 on the offset and
                      match_k registers' leaf nets) and 2 nets over the slew
                      limit on detours routed inside their box in place of
                      a buffer at their middle; repair_timing from -0.189 to
                      +0.086 ns on estimates with 2 cells resized, 1 hold
                      buffer; 31 new or resized cells, 76 nets routed, no
                      antenna violation, 0 routing violations (1,281 s).
                      After: every mode met; the stage ended after one
                      closing pass.
==========  ========  ========================================================

In attempt 1 the two slowest clock sinks, behind clock_gate_copy_1639,
had read 353 ps at ss on a net that ran about 400 um round three sides of
a box for two flops 100 um apart; routed inside the box they met the bound
in every attempt.

The threshold-to-offset paths of attempt 2 still crossed about 520 um
between two clusters of the correlator's comparison logic (x near 600 um
and near 1,180 um) three times, each crossing through a buffer chain, and
launched at threshold_reg 0.54 ns after offset_reg captured. The
placement of those clusters is not changed by the ECO; the capture skew
and the routes inside the box took the 0.256 ns back.

eco_open.py, the close stage's reading of the report rows, was run once on
pass19's own rows, which have no clock_slew row, and stopped with exit
status 2 and "no row for ss clock_slew".

Close stage table
=================

reports/8_eco.txt of attempt 3 (ss for setup and slew, ff for hold; WNS in
ns; after is pass19's ECO, close1 this run):

========  ======  ===========  ==========  ===========  ===========  ============
Mode      Corner  Check        WNS after   WNS close1   Fails after  Fails close1
========  ======  ===========  ==========  ===========  ===========  ============
func      ss      setup        -0.409      +0.014       19           0
func      ff      hold         +0.035      +0.050       0            0
shift     ss      setup        +1.062      +1.062       0            0
shift     ff      hold         +0.051      +0.051       0            0
capture   ss      setup        -0.409      +0.014       19           0
capture   ff      hold         +0.035      +0.050       0            0
all       ss      slew         -           -            11           0
all       ss      clock sinks  -           -            2            0
========  ======  ===========  ==========  ===========  ===========  ============

The final stage (328 s) read: 89,472 standard cells and 46,146 tap cells,
966,382 um2 of standard cell area, 54.4% utilization; setup WNS at ss
core_clk +0.014, tdc_clk +1.881, hclk +8.578 ns; hold WNS at ff core_clk
+0.050, tdc_clk +0.079, hclk +0.132 ns. The views took 389 s.

Sign-off (signoff 1.6d, build/signoff/full)
===========================================

First run, `signoff run signoff/tpk.toml --record --out
build/signoff/full -j 8` in the clone, with the views of this run in
views/ (`make views-commit`) and the pending rows of pass19:

SIGNOFF FAIL: 28 checks passed; failed: electrical; lock, frozen, levels,
faults and record not applicable (record wrote 19 figures to
runs/signoff.csv).

- electrical failed on one item only: "nothing fails under the pending row
  tpk:electrical: remove the row". No pin was over a slew, capacitance or
  fanout limit. The row is removed.
- passed: rebuilt (4 of 4, the views of this run), design, size (58,273
  cells), structure, coverage (lines and branches 100%), bench (18 of 18;
  36.94 tags per us, search 31,257 cycles), grid, antenna, crossings (19
  of 19), equiv, placement, parasitics, slack (69 of 69: setup at ss
  +0.0135 ns in func and capture, +1.061 ns in shift; hold at ff +0.0504
  ns in func and capture, +0.0511 ns in shift), macros, corners,
  constrained, clocks (27 of 27), exceptions, sdc, power (139.2 mW), routing
  (0 router violations), rtl, gatesim (24 of 24), ir (0.987% on VPWR,
  1.007% or 18.1 mV on VGND), lvs (11 of 11), mutants (26 of 30 in all and
  18 of 20 in control; survivors 18, 22, 28 and 29 in all, 90 and 104 in
  control, as before), drc (0 violations in 4,183 s; macros as black boxes,
  density not checked) and goals (2 of 2).

Second run, the same command with `--out build/signoff/full2` after the
pending row tpk:electrical was removed (signoff/pending of commit
e3e2fa9), on the same layout and views:

SIGNOFF PASS: 29 checks passed; lock, frozen, levels, faults and record
not applicable (record wrote 19 figures to runs/signoff.csv). electrical
passed 28 of 28 items; the other checks read as in the first run.

Own checks
==========

`make -k check-occ-delays check-capture-clocking check-utilization
check-reset-x scan-shift check-clocks CHECK_BUILD=build/checks-par20
SCAN_BUILD=build/scan-par20 THREADS=4 -o build/flow/8_eco.odb` on the
final database and netlist, beside the first sign-off run:

- check-occ-delays: passes, 12 runs at ss and ff, 0 failed requests, 0
  timing violations (634 s).
- check-capture-clocking: passes, 11,361 sinks (u_tdc_occ 909, u_core_occ
  10,353, u_hclk_mux 99; 16 SRAM clock pins), 0 offenders.
- scan-shift: passes on all eight chains (1,416 or 1,417 elements, 0
  mismatches, 0 unknown).
- check-reset-x: passes.
- check-utilization: fails at the floorplan, 46.61% against 46.0% +/- 0.5
  points (pass19's floorplan); its final stage, run by its own command
  after make stopped on the first, passes (cell density 28.09%, 53.37%).
- check-clocks: fails on core insertion, 4.465 ns against 3.8 ns, and core
  skew, 0.942 ns against 0.7 ns (latest sink
  u_correlator.gen_lane[3].shadow_in[20]_reg, earliest
  u_corrector.stage6_tau[19]_reg). tdc_clk 2.638 / 0.277 ns and hclk
  2.212 / 0.083 ns pass; the clock pin slew at tt passes (worst 120 ps,
  0 of 11,377 pins over 150 ps), and so does the shift port skew (worst
  0.751 ns from the mean, limit 1.20 ns).

The latest sink's clock, read in a scratch session on 8_close.odb with its
extraction (func SDC, ss), runs core_clk_tree_spine_4_branch_7, then
eco_detour_58378 and eco_detour_58466 (buf_8, 0.434 and 0.327 ns), then
core_clk_tree_tap_65. The ECO's routed-detour step of passes 1 and 4 put
those two buffers, and eco_detour_58465 beside them, on the branch's clock
net, which was over the slew limit on its routed detour; the step does
not leave clock nets out.
