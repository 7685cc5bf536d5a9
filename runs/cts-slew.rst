.. ----------------------------------------------------------------------------
.. cts-slew.rst    Clock leaves by slew, controller branches, shift balance
.. ----------------------------------------------------------------------------

=====================================================
Run cts-slew: leaves sized by slew and shift balance
=====================================================

Run signoff-first left four clock misses: 3,358 of 10,584 clock pins over
the 150 ps slew limit at tt (worst 407 ps), the controllers' own flops and
scan latches on the raw clocks with no tree between, core insertion of
4.013 ns against 3.8 ns at ss, and a scan_clk spread of 3.62 ns in shift
against 1.2 ns. The tree script (commit e6ea653) was changed at each cause:

- Gate copies and leaves are grouped by load (0.034 and 0.085 pF) instead of
  register count, and any driver whose pins still exceed 0.17 ns at ss is
  split. Taps drive up to 64 gate copies and hold up to 170 registers.
- Each controller's flops hang on a clkbuf_4 of their own, and the two scan
  latches on one delayed to the shift mean.
- Each SRAM read port's falling edge, less half a period, is balanced
  against the registers, since the macros launch read data on it.
- Every net from the controller to the taps carries the non-default rule.
- In a shift view, delay cells ahead of each tree's scan entry bring the
  three trees' mean scan_clk arrivals together, which leaves functional
  insertion unchanged.

Tree-stage figures with placement parasitics at ss, from scripts
clock_report.tcl (make cts-clocks):

==========================  ================  ================  ================  ================
Figure                      first pass tree   first placement,  pass3 (or2 join)  pass4 (nand2
                                              new script                          join)
==========================  ================  ================  ================  ================
core insertion / skew       3.892 / 0.344 ns  3.788 / 0.294 ns  4.169 / 0.295 ns  3.913 / 0.282 ns
tdc insertion / skew        2.455 / 0.232 ns  2.458 / 0.251 ns  2.613 / 0.245 ns  2.670 / 0.253 ns
hclk insertion / skew       2.438 / 0.137 ns  2.469 / 0.080 ns  2.541 / 0.081 ns  2.686 / 0.079 ns
Worst clock pin slew, tt    352 ps            102 ps            104 ps            103 ps
Pins over 150 ps, tt        3,578             0                 0                 0
scan_clk spread, shift      3.91 ns           0.29 ns           0.27 ns           0.19 ns
Latest SRAM read fall       -                 -                 4.059 ns          3.696 ns
==========================  ================  ================  ================  ================

The pass3 netlist had the first controller change, in which the
free-running clock takes the functional gate and an or2 join. The or2's
falling edge is about 0.45 ns slower than its rising edge at ss, so the
SRAM read falls came 0.45 ns late and their balancing pushed every core sink
to 4.169 ns. The pass4 netlist joins the gated clocks with a nand2 of clock
inverters (commit 3c56025), and its read falls lie below the registers'
latest rise again.

Core insertion still misses 3.8 ns by 0.11 ns at the tree stage, on the
per-macro host read registers beside the northeast macros. Tried without
gain on the first placement: an inverting root to drop the hub at the far end
of the northeast leg, a third root leg, splitting slow taps and a branch
limit of 3 (0.01 to 0.04 ns), and an SRAM inverter above the tap (4.32 ns).
The tt slew check uses the slow corner's wire RC, since the flow has none for
tt, so it reads slightly high. Routed and extracted figures come with the
routed database of pass4.
