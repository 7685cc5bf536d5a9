.. ----------------------------------------------------------------------------
.. pass21.rst    Fresh clone of commit be7b3d2 from synthesis on
.. ----------------------------------------------------------------------------

===========================================================
Run pass21: fresh clone of commit be7b3d2 from synthesis on
===========================================================

Run pass21 builds the layout of commit be7b3d2 from synthesis on, in a
fresh clone (/var/cache/tpk-run21/src, build folder
/var/cache/tpk-run21/build, not kept in the repository), with the flow's
threads as the settings give them (four, twelve for detailed routing and
the ECO). Commit be7b3d2 changes three things against the scripts of run
pass20:

- The core fills the specification's die (2,860.28 x 1,914.88 um) less a
  margin of 5.52 um east and west and 5.44 um north and south, in place of
  11.04 and 10.88 um: 2,849.24 x 1,904.00 um.
- No ECO or closing step puts a data buffer on a clock net. The ECO's
  routed-detour step routes a clock net over the slew limit again inside
  the box round its pins where it is detoured, and otherwise gives its
  driver the largest cell of its family; the input-port step leaves clock
  ports to their trees; and a pass stops with an error if a new or resized
  data buffer, delay cell or inverter has an input on a clock net.
- A closing pass's capture skew buffer stays only where the sinks that it
  drives stay within the domain's skew target less eco_skew_margin (0.05
  ns) of the domain's earliest sink and no later than its latest sink, as
  timed at ss right after the buffer goes in; otherwise it is taken out
  again.

check-clocks also fails now on any data buffer, delay cell or inverter on a
clock network.

Commands
========

- `make route` in the clone, to be followed by `make views`, `make
  views-commit picture`, then `signoff run signoff/tpk.toml --record --out
  build/signoff/full -j 8` beside `make -k check-occ-delays
  check-capture-clocking check-utilization check-reset-x scan-shift
  check-clocks THREADS=4`. The split let the ECO changes be tried on run
  pass19's databases (below) while the stages before the ECO ran, whose
  inputs do not include flow/eco.tcl; no commit was pulled into the clone.
  The route stage was stopped (below), so the later commands have not run.

Stages
======

From the stage reports and reports/runtime.txt (ss_100C_1v60 for setup,
ff_n40C_1v95 for hold; core_clk WNS and TNS in ns):

==============  ========  ================================================
Stage           Time      Result
==============  ========  ================================================
synth           75 s      58,281 cells (as pass19)
floorplan       11 s      check-utilization at the start: 46.16% against
                          46.0% +/- 0.5 points, passes (core 5,424,953
                          um2, cell density 15.24%)
place_global    1,334 s   core setup -0.847 (TNS -9.94), hold +0.035
place           1,456 s   78,094 cells, 51.7%; first global route
                          -0.526 (TNS -3.38), after repair -0.065 (TNS
                          -0.08), overflow 0 (pass19: -0.131)
cts             570 s     core target 4.051 ns (4.023 ns in pass19);
                          core setup +0.206, hold +0.054 after repair
                          (tdc_clk hold -0.064 before it); the clock
                          report script on the tree database with
                          placement parasitics: core insertion 4.051
                          ns, skew 0.325 ns
route_global    942 s     overflow 0; core setup -0.721 (TNS -7.06),
                          hold -0.110 (TNS -0.46); 84,833 cells,
                          949,951 um2 (pass19: -0.510, hold +0.050)
route           stopped   first detailed route clean after 11 iterations
                          (25 minutes); antenna round 1 on 686 nets
                          (1,186 violations); its route came down to 14
                          violations by iteration 14 and to one met1
                          short by iteration 31, which it kept; its
                          stubborn-tile iterations then took 3 to 34
                          minutes each, and the stage was stopped in
                          iteration 53 of 64, 3 h 50 min into the stage
==============  ========  ================================================

The route stage was not converging: at the rate of its last iterations the
remaining eleven would have taken about two hours before antenna round 2,
with the short still there. The router's log names neither the short's
place nor its nets (its violation report is written when it ends), so a
scratch session (below) repeats the stage on the same global-route database
with the violation report written every five iterations of round 1.

Trials of the ECO changes on run pass19's databases
===================================================

While the stages before the ECO ran, flow/eco.tcl of commit be7b3d2 ran
in a scratch clone (/var/cache/tpk-test, four threads) on copies of run
pass19's databases, with their extractions:

- Pass 1 (func) on pass19's 8_route.odb, which in run pass19 put eco_detour
  buffers on core_clk_tree_spine_4_branch_7's net: the routed-detour step
  now routed core_clk_tree_spine_4_branch_7_net and
  core_clk_tree_spine_5_branch_7_net again inside their box and put its 7
  buffers (8 in pass19) on data nets only; 693 new or resized cells, 1,699
  nets routed, 0 routing violations (3,721 s). The pass's own check of new
  cells on clock nets found none.
- Closing pass 1 (func) on pass20's 8_close_0.odb (pass19's ECO result):
  core_clk sinks 3.522 to 4.546 ns at ss, so capture skew was bounded at
  4.172 ns; the six clkbuf_2 of run pass20's closing pass all stayed, their
  sinks at 3.771 to 3.942 ns; 31 new or resized cells, 76 nets routed, no
  antenna violation, 0 routing violations (2,329 s).

check-clocks with its new line on run pass20's final database (9_final.odb
with 9_final_ss.spef) failed as it should: "FAIL core_clk: 3 data buffers
or inverters on the clock network: eco_detour_58378 eco_detour_58465
eco_detour_58466", with no other cell named, and core insertion 4.465 ns,
skew 0.942 ns as before.

The route stage's short
=======================

A scratch session (/var/cache/tpk-diag, twelve threads) repeated the route
stage on the run's global-route database with round 1's route ended after
20 iterations and its violation report written every five. It repeated the
stopped stage exactly (41,083, 17,645 and 16,333 violations in the first
iterations of the first route, 31,809, 8,486 and 6,926 in round 1).

At iteration 15 of round 1 all 73 violations lay within about 12 um of
the southwest corner of hist_b0 (1,328.02, 1,426.34), on met1 and met2:
the correlator lane 7 cells packed against the macro's west and south
edges, the macro's port 1 read data pins at that corner
(port1_rdata[13], [15] and [8]), and one short between
core_clk_tree_tap_71_net and clock_pad_2134_net at (1,323.5, 1,415.1),
the input and output nets of the clkbuf_2 padding cell clock_pad_2134.
Those two nets may use only met3 and met4, so both drop through via stacks
to the cell's pins on a 2.72 um row.

With the new core the macros sit 5.52 um further east than in run pass19
(the same rows, since the core's top edge moved by two rows and the
macros' top edges stay on the same 6.9 um step); the corner's cells and
the padding cell are placed anew by the run.

At the end of iteration 19 of round 1 (the scratch session's last), 11
violations were left, all at the same corner: shorts on met1 and met2
between the macro's port1_rdata[15] and [4] nets and neighbouring nets
(net56069, net48330, net52613) at x 1,326.4 to 1,329.2 um just under the
macro's south edge, two between net55810 and its neighbours, one to VGND
and one spacing violation, on ten signal nets. The clock pad short had
gone by then; which of these the stopped stage kept from iteration 31 on
is not known.

flow/route.tcl now ends each antenna round's route after 32 iterations
(round 1 in pass19 took 23, round 2 took 13), and where violations are
left, takes the wires off the nets that the violation report names and
routes again along their guides, up to two times. A scratch session on
the database of iteration 19 above took the wires off its ten nets and
routed again (/var/cache/tpk-diag/reroute_test.log, 32 iterations at
most). Its violations went 262, 44, 58, 51, 51, 29, 29, 9, 9, 9, 9 over
iterations 0 to 10, and it was in its 11th iteration (stubborn tiles)
when this record was written, so the reroute is not shown to clear the
corner. What is left there is a placement matter: cells packed against
the macro's edges within its 2 um halo, beside read data pins 1 to 2 um
from its west edge. A keep-out in front of the macros' pin edges, which
would mean placing again, has not been tried.
