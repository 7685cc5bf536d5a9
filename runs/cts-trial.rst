.. ----------------------------------------------------------------------------
.. cts-trial.rst    Clock tree trials on the first floorplan
.. ----------------------------------------------------------------------------

================================
Run cts-trial: clock tree trials
================================

Two trees were built on the placed database of run place-lanes17 (commit
a607bff RTL, before repair on global-route parasitics): the stock
clock_tree_synthesis (flow/cts.tcl) and the planned core spine
(flow/spine.tcl), which buffers at the controller with a clkbuf_16, runs three
clkbuf_16 stages northeast with one tap each, hangs regions A to C on a padded
branch and gives the spine nets double width and spacing. Both were measured at
ss_100C_1v60 with placement parasitics by scripts/clock_report.tcl, which
traces every register and SRAM clock pin and matched report_clock_latency
within 2 ps. No timing repair followed either tree.

The table gives insertion delay and skew, controller included, in ns.

========  ===============  ================  ================  ================
Clock     Target           Stock tree        Spine             Met
========  ===============  ================  ================  ================
tdc_clk   3.0 / 0.5        3.867 / 0.160     3.068 / 0.662     no
core_clk  3.8 / 0.7        7.699 / 2.591     6.704 / 2.149     no
hclk      4.0 / 0.8        2.606 / 0.023     2.311 / 0.016     yes
========  ===============  ================  ================  ================

What set the core figure:

- The stock builder moves each controller's output mux to the centre of its
  sinks, about 1.3 mm from the clock pins, and reaching the mux costs 1.56 ns.
  With the controllers fixed in place it drives its root through the unbuffered
  mux (2.6 ns for the core tree).
- It balances the SRAM clock pins against late gated branches with chains of up
  to twelve clkbuf_16 (about 4.2 ns to frame_buf1/clk0).
- In the spine, tap 3 alone spans 3.9 to 6.7 ns, latest at the gated
  correlator accumulators, and the builder moved that tap about 540 um.

The full tree, with the first pass to GDS, keeps the controllers and taps fixed,
uses more taps each serving under about 400 um, hangs the SRAM clock pins on the
register leaf nets, puts the clock gates at leaf level or pads the free
clusters to match, and balances tdc_clk on its own. A first trial at 32 lanes
(stock tree, OpenSTA's report_clock_latency) had given a core insertion of
8.05 ns.
