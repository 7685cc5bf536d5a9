.. ----------------------------------------------------------------------------
.. cts-tree.rst    Clock trees from the controllers
.. ----------------------------------------------------------------------------

==============================================
Run cts-tree: clock trees from the controllers
==============================================

flow/cts.tcl builds the three trees by script from each controller: fixed
controllers, a root buffer beside each output mux, spine stages along
waypoints, taps, clock gate copies, leaf buffers, SRAM clock pins on leaves of
their own, then delay cells on the early branches. About forty trees were
built on a copy of the placed database of run place-run1 (flow of commit
e9ae21d, stitched chains), each measured at ss_100C_1v60 with placement
parasitics by scripts/clock_report.tcl, four threads. Each attempt traced the
latest sink stage by stage before the next change.

The first complete tree (commit 187e63e) used clkbuf_16 everywhere and taps
on 350 um squares. Its latest core path, before padding, read:

::

    mux 0.37, root 0.45, spine 0.71/0.68/0.56, branch 0.60, tap 0.57 (5 leaves, 907 um),
    leaf 0.53, sdlclkp_4 0.78 (16 registers over 400 um)

Every clkbuf_16 stage cost 0.5 to 0.8 ns at ss while its wire cost little
(0.12 ohm/um, 0.19 fF/um), and the latest taps were the crowded ones (up to
716 registers behind 33 leaves, 1.5 ns slew), not the far ones. The record
outputs, timed from the clock pin, then failed by 0.53 ns after repair, so the
insertion delay was a timing problem as well as a target.

Changes, each kept only when the traced latest path improved:

- clkinv_16 stages on the spine, branches and taps, with the sense tracked
  so that every tap sees the inverted clock (pre-padding core latest 5.37 to
  4.85 ns)
- taps split by count at 150 registers, branches of at most three taps
  (4.54 ns)
- clock gate copies of at most 24 registers driven straight from the taps
  (4.10 ns)
- a north-east leg on a stop of its own, reaching the far taps in two stops at
  a 1.75 mm pitch (3.89 ns)
- each SRAM clock pin on its own leaf buffer (3.87 ns), and padding sized at
  the load it drives
- repair_design after the tree, because 999 gate copies share their enables
  (6 to 9 ns slew before)

Smaller gate groups, clkinv_16 leaves or root, a 2.1 mm pitch, 100 registers
a tap and span limits on taps all made the latest path slower.

The table gives insertion delay and skew in ns at ss, placement parasitics,
controller included.

========  ===========  =============  =============  =============
Clock     Target       First tree     Final, run1    Final, run2
========  ===========  =============  =============  =============
tdc_clk   3.0 / 0.5    3.117 / 0.186  2.464 / 0.284  2.455 / 0.232
core_clk  3.8 / 0.7    5.411 / 0.300  3.622 / 0.288  3.861 / 0.313
hclk      4.0 / 0.8    3.035 / 0.017  2.282 / 0.017  2.438 / 0.137
========  ===========  =============  =============  =============

On the placement of run1 the final tree (commit bfcfdb4) met every
target, with setup +0.039 ns and hold +0.050 ns after repair. On the
routability-driven placement of run2 (record place-routability.rst) the
same script gives core_clk 0.06 ns over its insertion target, with setup
+0.011 ns and hold +0.054 ns after repair.

Unchecked: the trees were judged with placement parasitics only, the spine's
non-default rule covers the root and spine nets but not hubs, branches or
taps, and padding balances rising edges only (falling-edge latest 3.728 ns
against 3.622 ns rising on run1). The histogram's half-cycle SRAM path sees
that difference.
