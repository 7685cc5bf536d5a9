.. ----------------------------------------------------------------------------
.. place-lanes32.rst    First placement of the full RTL
.. ----------------------------------------------------------------------------

=======================================
Run place-lanes32: first full placement
=======================================

The first run of the whole flow on the full RTL at 32 lanes (``make place``,
RTL of commit 046cd7c, four threads) reached detailed placement. Global
placement took 1,085 s and the placement stage with repair 787 s.

Timing after global placement at ss, ideal clocks, as read with
report_checks -format end:

::

    max_delay/setup group core_clk
    u_sorter.entry[594]_reg/D (sky130_fd_sc_hd__sdfxtp_1)   11.79   16.03   -4.24 (VIOLATED)
    u_sorter.slot[13].u_gate.u_gate/GATE (sky130_fd_sc_hd__sdlclkp_2)   11.63   15.83   -4.20 (VIOLATED)
    u_histogram.hist_b1.u_macro/din0[20] (sky130_sram_2kbyte_1rw1r_32x512_8)   12.00   12.28   -0.28 (VIOLATED)

Of 617 failing core_clk endpoints, 615 were in the sorter. Its single cycle
compared a new tag with all 16 entries, ORed the result across them and drove
44-bit selects into the entry array, about 9 ns of logic at ss before wires.
The other two were the histogram's read-modify-write into hist_b1.

The table gives the placement stage's result. The first column is repair on
placement estimates, the second the same database timed with global-route
parasitics.

==============================  =================  =================
Figure                          Placement RC       Global-route RC
==============================  =================  =================
core_clk setup WNS (ss)         -2.225 ns          -3.854 ns
core_clk setup TNS (ss)         -228.0 ns          -310.0 ns
tdc_clk setup WNS (ss)          +2.931 ns          +2.677 ns
hclk setup WNS (ss)             +8.062 ns          +8.255 ns
hold WNS (ff)                   +0.052 ns          +0.062 ns
Utilization                     51.1 %             51.1 %
Global-route overflow           -                  6,472
==============================  =================  =================

Fixes that followed: the sorter was split into a compare stage and an insert
stage (commit a607bff), the block was resized to 17 lanes, and the placement
stage repairs again on global-route parasitics. About 89% of the overflow lay
in routing cells over the macros and the rest at the mouth of the channel
between the frame buffers, so soft blockages now cover the macro channels.
