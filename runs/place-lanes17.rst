.. ----------------------------------------------------------------------------
.. place-lanes17.rst    Placement at 17 lanes with the two-stage sorter
.. ----------------------------------------------------------------------------

===============================================
Run place-lanes17: placement at 17 lanes
===============================================

Two runs placed the block at 17 lanes with the two-stage sorter (RTL of commit
a607bff, four threads). Both have the same floorplan without soft channel
blockages, and the same global placement (859 to 897 s), whose report was
identical in both.

- place-lanes17 (flow of commit ec9fae3) repaired on placement parasitics only
  and then routed globally for its report.
- place-grt (flow of commit 78df2a6)
  repaired again on global-route parasitics and routed again for its report.

The resizer's own lines in place-grt, repairing on global-route parasitics:

::

    [INFO RSZ-0094] Found 141 endpoints with setup violations.
           0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |   -1.361 |      -11.6 |      -71.6 |    141 | u_histogram.hist_b1.u_macro/din0[14]
        final |      19 |     199 |       24 |      0 |    48 |    +0.0% |   -0.012 |      -11.0 |       -0.0 |      2 | u_histogram.hist_b1.u_macro/din0[14]
    [WARNING RSZ-0062] Unable to repair all setup violations.

The table gives both runs at ss (setup) and ff (hold), timed with
global-route parasitics and ideal clocks. Legalization and the second route
moved core setup from -0.012 to -0.401 ns.

==============================  =================  =================
Figure                          place-lanes17      place-grt
==============================  =================  =================
core_clk setup WNS (ss)         -1.361 ns          -0.401 ns
core_clk setup TNS (ss)         -71.6 ns           -2.7 ns
tdc_clk setup WNS (ss)          +2.585 ns          +2.536 ns
hclk setup WNS (ss)             +8.065 ns          +8.063 ns
hold WNS (ff)                   +0.054 ns          +0.054 ns
Standard cells                  72,979             72,984
Cell area                       779,435 um2        780,283 um2
Utilization                     51.0 %             51.0 %
Global-route overflow           2,670              2,665
==============================  =================  =================

The placement-stage targets (core -0.63, TDC -0.50, hclk -1.25 ns at ss,
hold met at ff) are met by place-grt.

Worst paths. Of 132 failing core_clk endpoints in place-lanes17, 128 were the
histogram's read-modify-write into hist_b1: dout1 on the macro's north edge,
through the forward select and the saturating increment, to din0 on its south
edge, 416 um away, with din0 spread over the 683 um width. That path had
3.54 ns of wire and 3.57 ns of logic. The next ones were host_read_bin to
the bridge's read data (-0.46 ns, ten chained clkbuf_1 on a long wire) and
the packer's OFFSET to fill_count1 (-0.19 ns, logic). The worst tdc_clk path
is the tag FIFO's overflow count to its Gray code (+2.585 ns), the worst hclk
path hready to the bridge's write data (+8.065 ns). The resizer printed
RSZ-2021 (no buffering solution) about a thousand times on a net inside the
increment of hist_b0 while repairing.

Unchecked and open: the 2,665 overflow lies over frame_buf0 and frame_buf1,
on 63 nets of packer write data to frame_buf1 and its read data back. Soft
blockages over the frame buffer channel cut it to 500 in a third run, but core
setup after repair on global-route parasitics was then -1.60 ns, so that run
was stopped and the flow keeps them off. scan_en is not buffered yet (2,263
slew violations on SCE pins, which repair skips under case analysis) and the
chains are not stitched.
