.. ----------------------------------------------------------------------------
.. integration.rst    Notes for integrating tpk into the chip
.. ----------------------------------------------------------------------------

===============================
Ugrandite-TPK Integration Notes
===============================

1 Block
=======

tpk is a flat hard block with eight OpenRAM macros inside. It has one supply
pair (VPWR and VGND) on met5 pins along its west and east edges, and its signal
pins are on met2 and met3. Signals inside the block use met1 to met4, so met5
above the block is free of signals but carries the block's own straps. Ports,
registers and record formats are in the Ugrandite-TPK Interface, and the
internal design in the Ugrandite-TPK Specification.

2 Pin placement
===============

The pins sit on the edges that face their partners.

==============  ==========================================  =========================================
Interface       Edge                                        Partner
==============  ==========================================  =========================================
Clocks, resets  west, within 150 um of the southwest        TDC macro and the clock generator
                corner (scan_clk on the south edge)
Tag bus         west, lowest 600 um                         TDC macro
AHB-Lite        north, west half                            system fabric
Record stream   east, south half                            DMA engine across the die
Scan            south                                       test pads
==============  ==========================================  =========================================

3 Clocks and resets
===================

Each clock port must be driven by a cell no weaker than sky130_fd_sc_hd__clkbuf_8.
The block's clock trees start at its own controllers next to the clock pins, so
the chip's tree ends at the pin. The record outputs are timed from the core_clk
pin with the block's insertion delay included, so rec_valid and rec_data are
valid 5.5 ns after the core_clk edge at the pin.

The three resets are asynchronous and independent. Each must be held low for
at least 100 ns. hresetn must be released at least two hclk cycles before the
first AHB transfer, because a transfer on the first two edges after its
release is ignored (Interface, section 1.4). A chip reset that releases
core_rst_n last leaves the tag port closed until the histogram clear has
finished, 512 core cycles later.

4 Test
======

test_mode selects the test clocks and bypasses the reset synchronizers, and
must be static during a test session. Shift uses scan_clk on every tree with
scan_en high. For at-speed capture, scan_en falls and each fast domain's
controller gives two functional pulses after it. scan_en must then stay low for
at least 160 ns before it rises again. The tester must hold scan_clk low
during capture, because with scan_clk high the scan side of each controller
stays open after scan_en falls and the test clock sticks high. The hclk domain
is clocked by scan_clk in both test modes.

The flow stitches eight chains of 1,320 scan flops each, scan_in[i] to
scan_out[i]. Two of them pass from one clock tree to another through a
lockup latch, so every chain shifts in exactly 1,320 scan_clk cycles. The
clock controllers' flops and the three reset synchronizers are not scanned.

5 Views
=======

The final stage writes the routed database, the GDS, a gate netlist with and
without supply pins, a DEF, an abstract LEF and SPEF extracted with the
kit's maximum and minimum RC rules. Liberty views at ss_100C_1v60,
tt_025C_1v80 and ff_n40C_1v95 are not written yet, and each will be written
in a session with one corner loaded. The SRAM macros have a typical view
only, so paths through them carry a 10% derate and their figures are
estimates.
