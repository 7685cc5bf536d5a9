.. ----------------------------------------------------------------------------
.. pass22.rst    make signoff in a fresh clone of commit ec34e7c
.. ----------------------------------------------------------------------------

===========================================================
Run pass22: make signoff in a fresh clone of commit ec34e7c
===========================================================

Run pass22 is `make signoff` in a fresh clone of commit ec34e7c
(/var/cache/tpk-run22/src, build folder /var/cache/tpk-run22/build, not
kept in the repository), from synthesis on, with the flow's threads as the
settings give them (four, twelve for detailed routing and the ECO). Commit
ec34e7c takes the net of each output pin on a closing pass's failing paths
from the database (procedure pin_db_net), so that a path ending at an
output port no longer stops the pass. No commit was pulled into the clone.

Stages
======

From the stage reports and reports/runtime.txt (ss_100C_1v60 for setup,
ff_n40C_1v95 for hold; core_clk WNS and TNS in ns). The stages up to global
route gave run pass21's figures exactly.

==============  ========  ================================================
Stage           Time      Result
==============  ========  ================================================
synth           41 s      58,281 cells
floorplan       6 s       46.2% utilization (core 2,849.24 x 1,904.00 um)
place_global    972 s     core setup -0.847, hold +0.035
place           964 s     78,094 cells, 51.7%; after repair -0.065 (TNS
                          -0.076), overflow 0
cts             348 s     core setup +0.206, hold +0.054
route_global    703 s     overflow 0; core setup -0.721 (TNS -7.056),
                          hold -0.110 (TNS -0.463); 84,833 cells, 949,951
                          um2
route           9,051 s   first detailed route clean after 11
                          iterations; antenna round 1 on 686 nets, whose
                          route ended at its 32-iteration bound with one
                          met1 short; two reroutes of its net; antenna
                          round 2 on 50 nets, the same short after it and
                          after two reroutes; the stage ended with that
                          one violation
eco             3,780 s   six passes with their extractions and report
                          sessions; 718, 132, 22, 32, 27 and 5 new or
                          resized cells; 0 routing violations after each
                          pass
close           2,760 s   three closing passes on func (650, 726 and 679
                          s), each followed by a report session per
                          mode; setup at ss +0.046, -0.015 and +0.073
                          after passes 1 to 3; still open on slew at ss
                          after pass 3
final           215 s     89,869 cells, 969,739 um2, 54.0%; core setup
                          +0.073 ns at ss, hold +0.045 ns at ff (all
                          clocks); 111 pins over the slew limit at ss
==============  ========  ================================================

The route stage's short is between u_histogram.hist_b0.port1_rdata[13]
and VGND on met1 at (1,325.42, 1,425.04) to (1,325.56, 1,425.52), just
southwest of hist_b0's lower left corner (1,328.02, 1,426.34), where run
pass21 was stopped. Each of the four reroutes took the net's wires off and
routed it again along its guides, and each left the same short. The ECO's
first pass routed the net again and left no violation.

The close stage
===============

The table that make printed at the end of the close stage (WNS in ns,
fails in pins or endpoints; ECO report sessions before and after the six
passes, then after each closing pass):

========  ======  =========  ======  ======  ======  ======  ======
Mode      Corner  Check      Before  After   Pass 1  Pass 2  Pass 3
========  ======  =========  ======  ======  ======  ======  ======
func      ss      setup      -0.391  -0.221  +0.046  -0.015  +0.073
func      ff      hold       -0.109  +0.031  +0.018  +0.052  +0.052
func      ss      slew       1,154   145     106     106     111
shift     ss      setup      -0.206  +0.981  +0.991  +0.991  +0.996
shift     ff      hold       -0.108  +0.054  +0.049  +0.061  +0.056
capture   ss      setup      -0.391  -0.221  +0.046  -0.015  +0.073
capture   ff      hold       -0.109  +0.031  +0.018  +0.052  +0.052
========  ======  =========  ======  ======  ======  ======  ======

Capacitance, fanout and the clock sink slew bound had no fails after the
ECO. Closing pass 1 is the pass that stopped at commit 0782114: its search
for detoured nets on paths under the setup margin found two, net153 and
rec_data[17], the second being the net of the output port rec_data[17]
at the end of a failing path; both were routed again inside the box round
their pins.

The slew misses are on clock nets: of the 111 pins over 0.5 ns at ss in
the final database's electrical report, most are clock gate copies, tree
taps, padding cells and the antenna diodes on their nets, led by
core_clk_tree_tap_94's input net at 0.82 ns. Every closing pass named
four or five of these nets as detoured and routed them again inside their
box; they stayed over the limit, and since no step may put a data buffer
on a clock net, nothing else mends them. The closing passes' clock sink
report gave core_clk sinks from 3.536 to 4.829 ns at ss before pass 1 and
3.539 to 4.509 ns before pass 3.

Own checks
==========

Run beside the sign-off run in the same clone, on the final database:

- check-utilization: PASS at the floorplan (46.16%, against 46.0% +/- 0.5
  points) and on the final database (cell density 27.77%, limit 70%).
- check-clocks: FAIL on core_clk, insertion 4.516 ns against 3.8 ns and
  skew 0.982 ns against 0.7 ns at ss (10,353 sinks; latest
  u_histogram.gen_port[3].u_increment.read_data[29]_reg, earliest
  packer_record[42]_reg). tdc_clk 2.633 / 0.315 ns and hclk 2.170 /
  0.039 ns pass; clock pin slew at tt passes (worst 125 ps, 0 of 11,377
  pins over 150 ps); the shift spread passes (worst 0.753 ns from the
  mean, limit 1.20 ns). No data buffer, delay cell or inverter was found
  on a clock network.

- check-occ-delays: PASS, 12 runs at ss and ff with extracted parasitics,
  0 failed requests (378 s).
- check-capture-clocking: PASS, 11,361 sinks (u_tdc_occ 909, u_core_occ
  10,353, u_hclk_mux 99; 16 SRAM clock pins), 0 offenders.
- scan-shift: PASS on every chain.
- check-reset-x: PASS, no control output unknown after reset.

make signoff ran the same checks again after its sign-off run, with the
same results, and ended "2 of 7 sign-off steps failed" (the sign-off run
and check-clocks) with exit status 2, 6 h 45 min after it started.

Sign-off
========

`signoff run signoff/tpk.toml --out build/signoff/full -j 4`, as make
signoff runs it (without --record, so runs/signoff.csv was not written),
from 09:36 to 10:42 UTC: SIGNOFF FAIL, 27 checks passed, drc, electrical
and rebuilt failed, lock, frozen, levels and faults not applicable (lock
because the clone has no locked files beside it).

- rebuilt: the views folder of commit ec34e7c held run pass20's LEF and
  Liberty, which differ from the ones that this run made (the LEF, and
  1,120 to 1,131 entries of each Liberty file). The views of this run
  are now in the views folder.
- electrical: slew 111 pins over 0.5 ns at ss_100C_1v60 (worst 0.821 ns,
  the antenna diodes and loads of core_clk_tree_spine_5_branch_7_net) and
  10 at tt_025C_1v80 (worst 0.544 ns), the same in func, shift and
  capture; 0 pins over capacitance or fanout at any corner; no slew miss
  at ff. Of the 111 pins at ss, 92 are on nets of type CLOCK and 19 on
  four data nets behind the repair buffers wire59024 to wire59029 (up to
  0.59 ns), read off the final database.
- drc: 236 KLayout rules, nwell.2a failed with 9 violations (0.54 um
  against 1.27 um) at x 2,793.77 to 2,794.31 um, y 474.6 to 482.9 and
  1,846.7 to 1,853.7 um. At (2,793.5, 1,852.5) a tap cell spans 2,793.12
  to 2,793.58 um and a decap_12 filler starts at 2,794.50 um, the east
  edge of hist_b1 (and of out_fifo_hi); those rows lie in the top-row
  blockage that the floorplan puts above each macro between its taps, so
  the two sites between the tap and the macro's edge stay empty.

The passed checks include slack (core setup +0.073 ns at ss in func and
capture, shift +0.992 ns; hold +0.051 ns at ff), clocks (clock pin slew
at tt 122 ps, 0 of 11,359 pins over 150 ps; port skews within their
limits), lvs, antenna, routing, ir (1.009% on VGND, 0.965% on VPWR),
coverage (100% of lines and branches), mutants (26 of 30) and bench.
Figures: 58,273 synthesized cells, cell area 969,740 um2, wire length
4,551,500 um, power 140.32 mW.

On commit 45ca4f9, which holds this run's views and the pending rows, in
a second clone whose build folder links to this run's:

- `signoff run signoff/tpk.toml --only rebuilt`: PASS, 4 of 4 items.
- `signoff run signoff/tpk.toml --only electrical`: the six slew items
  open under the pending row ``tpk:electrical:slew/*``, nothing else failed.

A whole sign-off run on that commit has not been made.
