.. ----------------------------------------------------------------------------
.. trial-branches.rst    Port buffers at their pins and lighter branches
.. ----------------------------------------------------------------------------

===================================================================
Run trial-branches: port buffers at their pins, clkinv_8 branches
===================================================================

Two causes of run pass16's slew pins were taken into the flow (commit
fa6428c). The placer had left the rec_data port buffers beside the output
FIFO, 750 um from their pins, so place.tcl now moves every output port
buffer to its pin before repair. core_clk_tree_spine_4 drove eight clkinv_16
branch inverters and the next stop, 0.53 pF, so branches are now clkinv_8,
with half the input capacitance. The trial ran `make route_global
THREADS=8` in a fresh clone of fa6428c on the RTL of pass16, and was
stopped after the clock tree to start run pass18 on the mended RTL.

The place log moved 63 output port buffers. Timing-driven global
placement had resized 44 of the 65 record port buffers to clkbuf_8, and the
move matched buf cells only, so those 44 stayed at x 2,397 to 2,666 um
against pins at x 2,859 um. Commit 4642de8 matches clkbuf cells too. Lines from the tree log:

::

    cts: core_clk_tree 3663 sinks, 6323 gated, 122 gates as 1993 copies, 86 taps, 332 leaf buffers, 9 spine stops, 36 branches
    cts: 2202 delay cells, targets tdc_clk 2.666700 core_clk 4.089899 hclk 2.572582

The table compares the tree stage with run pass16's, at ss with placement
parasitics.

==========================  =============  ====================
Figure                      Run pass16     Run trial-branches
==========================  =============  ====================
core target at the tree     4.202 ns       4.090 ns
setup after the tree        -              +0.062 ns
hold at ff after the tree   -              +0.052 ns
tree stage time             554 s          416 s
==========================  =============  ====================

The clkinv_8 branches took 0.112 ns off the core tree's target. Their slew
was not measured with extracted parasitics, since the trial ended before
routing, and the rec_data fix of 4642de8 was first run in pass18.
