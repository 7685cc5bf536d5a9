.. ----------------------------------------------------------------------------
.. pass23.rst    make signoff in a fresh clone of commit 63f8728
.. ----------------------------------------------------------------------------

===========================================================
Run pass23: make signoff in a fresh clone of commit 63f8728
===========================================================

Run pass23 is `make signoff THREADS=8` in a fresh clone of commit 63f8728
(/var/cache/tpk-run23/src, build folder /var/cache/tpk-run23/build, not
kept in the repository), from synthesis on, with the flow's threads as the
settings give them (four, twelve for detailed routing and the ECO; THREADS
sets only the sign-off run's jobs). No commit was pulled into the clone.
It lays out the three mends below together.

Causes
======

Core skew. Run pass22's core_clk skew at ss was 0.325 ns on the tree
stage's placement estimate, 1.18 ns on the first extraction of its routed
database (before the ECO) and 0.982 ns at the end. Each core sink's
arrival on the tree database was set against its arrival on the routed
one (ss, extracted parasitics). Most sinks came 0.05 to 0.27 ns earlier
than estimated. The late outliers lay behind four clock nets that the
global router had taken round a macro:

==================================  ===========  =========  ===============
Net (run pass22)                    Spanning     Guides on  Cause
                                    tree (um)    met3/met4
                                                 (um)
==================================  ===========  =========  ===============
core_clk_tree_tap_66_net            577          2,891      congestion east
                                                            of hist_a1
core_clk_tree_spine_4_branch_7_net  888          3,105      round SRAMs
core_clk_tree_spine_2_branch_3_net  1,136        2,663      round SRAMs
core_clk_tree_tap_94_net            489          1,386      group above and
                                                            below hist_b1
==================================  ===========  =========  ===============

The rest of the clock nets had about 1.9 times their spanning tree in
guides on those layers. tap_66's sinks came 0.64 ns later on the routed
database than estimated. The ECO then routed such nets again inside the
box round their pins on every signal layer: core_clk_tree_spine_5_branch_7
went onto 630 um of met1 and 514 um of met2 (0.82 ns of slew at ss) and
the taps behind it (tap_94 and tap_95) came up to 0.36 ns later than on
the routed database.

nwell.2a. The top-row blockage above each macro ran from the last tap to
the macro's east edge; two sites wide above out_fifo_hi and hist_b1, so
no filler took them (run pass22).

Mends
=====

- cts.tcl (commit 149375d): a tap group is also split while its registers
  lie on opposite sides of a macro.
- route_global.tcl: a clock net whose guides on met3 and met4 exceed 2.2
  times its pins' spanning tree plus 100 um gets the box guide round its
  pins before detailed routing.
- procedures.tcl: the box guide of a clock net lies on the clock layers,
  with met1 and met2 only in its pins' gcells; the ECO's box reroutes use
  it.
- floorplan.tcl (commit 7fa2266): a top-row stretch under four sites is
  left open, so a filler abuts the tap; check-floorplan gains the row
  check row_blockages, and check-floorplan-bad shows it failing.
- route.tcl (commit 63f8728): the antenna rounds no longer route the nets
  of violations left again; the ECO's first pass repairs them.

Stages
======

From the stage reports and reports/runtime.txt (ss_100C_1v60 for setup,
ff_n40C_1v95 for hold; core_clk WNS and TNS in ns). Synthesis gave the
same cell count as run pass22 with a netlist that lists some assignments
in another order; the placement differs from run pass22's from global
placement on.

==============  ========  ================================================
Stage           Time      Result
==============  ========  ================================================
synth           55 s      58,281 cells
floorplan       8 s       46.2% utilization, 869 top-row blockages (874
                          in run pass22)
place_global    1,090 s   core setup -1.887 (TNS -146.8), hold +0.131
place           2,114 s   78,223 cells, 51.7%; after repair -0.469 (TNS
                          -6.173)
cts             484 s     92 core taps; core setup -0.038, hold +0.053
route_global    473 s     overflow 0; core setup -0.458 (TNS -16.03),
                          hold -0.093; one clock net given its box
                          (core_clk_tree_spine_2_branch_3_net, 2,829 um
                          of guides for a 1,117 um spanning tree)
route           4,659 s   antenna rounds on 655 and 42 nets; three met1
                          shorts left at hist_b0's southwest corner
eco             5,278 s   six passes (714, 144, 10, 29, 39 and 4 new or
                          resized cells), 0 routing violations after
                          each; pass 6 took 2,673 s, 1,511 s of it in its
                          first antenna round
close           2,533 s   three closing passes (604, 709 and 683 s),
                          each followed by a report session per mode;
                          slew fails 19, 13 and 6 after them; func still
                          open on slew after pass 3
final           136 s     90,004 cells, 968,814 um2; core setup +0.007 ns
                          at ss, hold +0.042 ns at ff (all clocks)
==============  ========  ================================================

The clock tree stage's own report (clock_report.tcl on 7_cts.odb,
placement parasitics) gave core_clk 4.010 ns insertion and 0.353 ns skew
at ss (run pass22's tree: 4.051 and 0.325 ns).

Core clock
==========

The core_clk sink arrivals at ss in ns, controller flops aside, on each
database. The tree rows of pass23 are check-clocks' script on 7_cts.odb;
the others come from an OpenSTA session at ss that lists every sink's
arrival, run outside the flow, and from the closing passes' own sink
report.

=====================================  ==============  ==============
Database                               pass22          pass23
=====================================  ==============  ==============
Tree, placement parasitics             3.726 to 4.051  3.657 to 4.010
Routed, first ECO extraction           3.508 to 4.688  3.461 to 4.062
After the ECO (closing pass report)    3.536 to 4.829  3.503 to 4.151
=====================================  ==============  ==============

On the routed database the latest sinks are now behind core_clk_tree_tap_73
and tap_71 (4.06 ns) and the earliest behind tap_10 and tap_11 (3.46 to
3.47 ns), on the west end of the spine.

The close stage
===============

The table that the close stage printed (WNS in ns, fails in pins or
endpoints; ECO report sessions before and after its six passes, then
after each closing pass):

========  ======  =========  ======  ======  ======  ======  ======
Mode      Corner  Check      Before  After   Pass 1  Pass 2  Pass 3
========  ======  =========  ======  ======  ======  ======  ======
func      ss      setup      -0.011  +0.004  +0.010  +0.008  +0.007
func      ff      hold       -0.007  +0.049  +0.054  +0.054  +0.054
func      ss      slew       1,147   38      19      13      6
shift     ss      setup      -0.147  +1.055  +1.054  +1.057  +1.055
shift     ff      hold       -0.010  +0.055  +0.055  +0.055  +0.055
capture   ss      setup      -0.011  +0.004  +0.010  +0.008  +0.007
capture   ff      hold       +0.039  +0.049  +0.052  +0.052  +0.052
========  ======  =========  ======  ======  ======  ======  ======

Every slew fail after closing pass 1 is on a clock net. Pass 2 gave
core_clk_tree_spine_5_branch_3 a clkinv_16, whose net was not counted as
detoured. The six fails left after pass 3 are the loads of
core_clk_tree_spine_4_branch_7 (clock_pad_491/A and its two antenna
diodes at 0.68 ns, core_clk_tree_tap_70/A and tap_71/A at 0.66 ns, and
the branch's own output). spine_4_branch_7 is a clkinv_8 in the channel
between the banks that feeds tap_70 and tap_71 beside it and, through
clock_pad_491, a tap above hist_b0; its net is 1,248 um long round the
macro. Every ECO and closing pass found the net detoured and routed it
again inside its box, and for that reason left its driver as it was.
Commit 5a2a6c7 splits such a branch group and resizes the driver of a
clock net over the slew limit even where it is routed again.

Own checks
==========

check-clocks' script on the final database with its ss extraction, run
beside the sign-off run:

========  ======  =========  ========  ========  ========  ======
Clock     Sinks   Insertion  Target    Skew      Target    Result
========  ======  =========  ========  ========  ========  ======
tdc_clk   909     2.633 ns   3.00 ns   0.329 ns  0.50 ns   PASS
core_clk  10,353  4.188 ns   3.80 ns   0.699 ns  0.70 ns   FAIL
hclk      99      2.231 ns   4.00 ns   0.054 ns  0.80 ns   PASS
========  ======  =========  ========  ========  ========  ======

core_clk fails on its insertion alone: its skew is inside the target, and
its insertion is 0.023 ns past the 4.165 ns of run pass16. The latest
sink, u_histogram.gen_port[2].u_increment.read_data[19]_reg, lies behind
the slow branch above; the earliest is u_histogram.forward_count[112]_reg.
Clock pin slew at tt passes (worst 122 ps, 0 of 11,377 pins over 150 ps),
and so does the shift spread (worst 0.495 ns from the mean, limit 1.20
ns).

Sign-off
========

`signoff run signoff/tpk.toml --out build/signoff/full -j 8`, as make
signoff ran it, from 17:12 UTC. The lines it had printed when the run
was stopped:

- rebuilt: FAIL, since the views folder of commit 63f8728 holds run
  pass22's LEF and Liberty, not this run's.
- electrical: open under the pending row ``tpk:electrical:slew/*``, 6 pins
  over the 0.5 ns slew limit at ss_100C_1v60 in each of func, shift and
  capture (worst clock_pad_491/A, 0.702 ns), none at tt or ff, and none
  over capacitance or fanout.
- drc: every rule of the deck passed, nwell.2a included; the check failed
  only on its pending row for nwell.2a, which nothing fails under any
  more (1,672 s). The row is removed.
- PASS: design, size, structure, bench, coverage, antenna, grid, equiv,
  crossings, placement, parasitics, slack, corners, clocks, constrained,
  sdc, exceptions, power, macros, lvs, routing, rtl, ir, gatesim and
  mutants (survivors 18, 22 and 28, as listed in the README).
- lock and frozen not applicable.

Not run
=======

The run was stopped in its sign-off run, after drc and mutants had
printed their results and before the run ended, so SIGNOFF PASS or FAIL
was not printed. Of the own checks only check-clocks' script ran, by hand
beside the sign-off run. Run pass24, `make signoff THREADS=8` in a
fresh clone of commit 5a2a6c7, started at 16:30 UTC beside it. Its
placement database equals this run's; its tree has 39 branches (36 here)
and a core target of 4.064 ns, its global route gave core setup -0.409
ns and hold -0.043 ns with one clock net boxed, and it was in detailed
routing when both runs were stopped.
