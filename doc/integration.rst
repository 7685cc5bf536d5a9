.. ----------------------------------------------------------------------------
.. integration.rst    Notes for integrating tpk into the chip
.. ----------------------------------------------------------------------------

===============================
Ugrandite-TPK Integration Notes
===============================

1 Block
=======

tpk is a flat hard block in sky130hd with eight OpenRAM macros, one supply
pair (VPWR and VGND) and 230 signal pins. Its die is 2,860.28 x 1,914.88 um
(5.477 mm2), and its core 2,849.24 x 1,904.00 um from (5.52, 5.44), as the
floorplan fixes them. Coordinates are in um from the die's
southwest corner. Ports, registers and record formats are given in the
Ugrandite-TPK Interface and the internal design in the Ugrandite-TPK
Specification.

The generated tables (clock insertion, power and IR drop), the open items
of section 9 and the views in the views folder come from run pass22. The
die is that of run signoff-pass4; the core, pins and macro places are those
that the floorplan script fixes (runs pass21 and pass22); the port timing table of section 3 and the scan chain figures of
section 5 still give the paths and chains of earlier runs (signoff-pass4 and
pass11), as each says.

1.1 Pins
--------

VPWR and VGND are horizontal met5 straps, 1.6 um wide, that cross the block
and alternate every 50 um. Each ends in a 4.0 x 1.6 um met5 pin on the west
edge and another on the east edge. The signal pins are 0.8 um deep by 0.3 um
wide on met3 and 0.485 um deep by 0.14 um wide on met2. The table gives every
pin group as placed in the final database of run signoff-pass4.

=======================================  ==========  =====  ================================
Ports                                    Edge        Layer  Span
=======================================  ==========  =====  ================================
VGND, 19 pins per edge                   west, east  met5   y 60.08 to 1,861.68
VPWR, 18 pins per edge                   west, east  met5   y 110.08 to 1,811.68
tdc_clk, core_clk, hclk                  west        met3   y 128.71 to 133.09, in order
tdc_rst_n, core_rst_n, hresetn           west        met3   y 134.83 to 139.21, in order
tag_valid, tag_data                      west        met3   y 491.83 to 590.05
AHB-Lite (hsel to hrdata, without hclk)  north       met2   x 1,214.56 to 1,419.40
rec_valid, rec_data, rec_ready           east        met3   y 814.15 to 947.05
scan_clk                                 south       met2   x 138.16 to 138.30
scan_in[7:0]                             south       met2   x 140.46 to 156.70
scan_out[7:0]                            south       met2   x 683.26 to 699.50
scan_en, test_mode                       south       met2   x 1,416.96 to 1,419.40
=======================================  ==========  =====  ================================

The block's IR drop (section 6) is computed with every supply pin at the
supply, so the chip's grid must connect to all of them on both edges.

1.2 Macros and obstructions
---------------------------

The table gives the eight SRAM macros as placed in run signoff-pass4. Each
keeps a 2 um placement halo. The flow of run pass11 places every macro
0.22 um lower, with each top edge 0.58 um above a multiple of 6.9 um, so that
the macros' obstructions leave the global router's gcell row above the edge
free; no routed database of that flow has been handed over yet.

=================================  =================================  ======  ==================  ==================
Instance                           Macro                              Orient  Lower left          Upper right
=================================  =================================  ======  ==================  ==================
u_histogram.hist_a0.u_macro        sky130_sram_2kbyte_1rw1r_32x512_8  R0      1,322.50, 784.86    2,005.60, 1,201.40
u_histogram.hist_a1.u_macro        sky130_sram_2kbyte_1rw1r_32x512_8  R0      2,105.88, 784.86    2,788.98, 1,201.40
u_histogram.hist_b0.u_macro        sky130_sram_2kbyte_1rw1r_32x512_8  MX      1,322.50, 1,426.56  2,005.60, 1,843.10
u_histogram.hist_b1.u_macro        sky130_sram_2kbyte_1rw1r_32x512_8  MX      2,105.88, 1,426.56  2,788.98, 1,843.10
u_packer.frame_buf0.u_macro        sky130_sram_1kbyte_1rw1r_32x256_8  R0      682.64, 886.70      1,162.42, 1,284.20
u_packer.frame_buf1.u_macro        sky130_sram_1kbyte_1rw1r_32x256_8  R0      682.64, 1,445.60    1,162.42, 1,843.10
u_output_fifo.out_fifo_lo.u_macro  sky130_sram_1kbyte_1rw1r_32x256_8  R0      1,769.16, 72.50     2,248.94, 470.00
u_output_fifo.out_fifo_hi.u_macro  sky130_sram_1kbyte_1rw1r_32x256_8  R0      2,309.20, 72.50     2,788.98, 470.00
=================================  =================================  ======  ==================  ==================

Signals inside the block use met1 to met4, and met5 carries only the VPWR and
VGND straps, 48.4 um apart except beside a few short ones along the south and
north core edges. The abstract obstructs li1 to met5 over the whole outline,
however, so the chip can route nothing over the block until an abstract that
obstructs only the met5 straps is written.

2 Clocks
========

The block is timed with sky130_fd_sc_hd__clkbuf_8 driving each clock port, so
each port must be driven by that cell or a stronger clock buffer. The block's
trees start at its own clock controllers beside the pins, and the chip's tree
ends at the pin. The table gives the load at each pin and the block's trees
at ss_100C_1v60, controller included, from the clock check of run
signoff-pass4.

=========  =======  =================  =================  ========
Clock      Period   Pin load, max RC   Latest insertion   Skew
=========  =======  =================  =================  ========
tdc_clk    10 ns    32.4 fF            2.558 ns           0.321 ns
core_clk   12.5 ns  29.3 fF            3.963 ns           0.528 ns
hclk       25 ns    17.3 fF            2.854 ns           0.453 ns
scan_clk   40 ns    32.6 fF            3.954 ns, shift    0.619 ns
=========  =======  =================  =================  ========

.. table generated by scripts/integration_tables.py: clocks

The table is generated by scripts/integration_tables.py from the sign-off
report of run pass22. It gives the mean insertion delay in ns from each clock
pin to the registers on the block's port paths, by mode and corner. The port
budgets of section 3 count from these figures, so they are the latencies that
the chip's tree must balance.

========  =======  ============  ============  ============
Clock     Mode     ss_100C_1v60  tt_025C_1v80  ff_n40C_1v95
========  =======  ============  ============  ============
tdc_clk   func     2.346         1.295         0.866
tdc_clk   shift    0.316         0.178         0.119
tdc_clk   capture  2.346         1.295         0.866
core_clk  func     3.596         2.019         1.351
core_clk  shift    0.303         0.171         0.114
core_clk  capture  3.596         2.019         1.351
hclk      func     2.051         1.168         0.792
scan_clk  func     3.481         1.896         1.246
scan_clk  shift    3.637         2.038         1.364
scan_clk  capture  3.454         1.934         1.300
========  =======  ============  ============  ============

.. end of generated table

In shift every tree carries scan_clk, and tdc_clk and core_clk reach only
their controllers' own flops. hclk is not used in either test mode. In func,
scan_clk clocks only the controllers' scan latches and scan gates, and its
figure is the reference of the scan_out budget.

3 Port budgets
==============

Every budget counts from the mean insertion of section 2, except the record
outputs', which count from the core_clk edge at the pin, so that the block's
insertion falls in its own share. Every input is timed with a
sky130_fd_sc_hd__buf_4 driver, and every output with 20 fF (50 fF on rec_valid
and rec_data).

The table gives each budget from the sign-off limits and the block's share
after the setup uncertainty, with the worst port paths of run signoff-pass4 in
func mode (shift for the scan ports). The block uses its share less the setup
slack.

==============================  ========  =============  ===========  ===============  ==========  ==============
Ports                           Clock     Chip, min/max  Block share  Setup slack, ss  Block uses  Hold slack, ff
==============================  ========  =============  ===========  ===============  ==========  ==============
tag_valid, tag_data (in)        tdc_clk   0.0 / 4.0 ns   5.70 ns      +3.181 ns        2.52 ns     +0.061 ns
hsel to hwdata (in)             hclk      0.0 / 11.0 ns  13.25 ns     +8.278 ns        4.97 ns     +0.091 ns
hreadyout, hresp, hrdata (out)  hclk      0.0 / 10.0 ns  14.25 ns     +11.947 ns       2.30 ns     +0.256 ns
rec_ready (in)                  core_clk  0.0 / 5.0 ns   7.10 ns      +0.266 ns        6.83 ns     +0.263 ns
rec_valid, rec_data (out)       core_clk  0.0 / 5.5 ns   6.60 ns      +0.895 ns        5.71 ns     +1.566 ns
scan_en (in)                    scan_clk  0.0 / 16.0 ns  23.00 ns     +1.710 ns        21.29 ns    -0.040 ns
scan_in (in)                    scan_clk  0.0 / 16.0 ns  23.00 ns     +18.555 ns       4.45 ns     +0.071 ns
scan_out (out)                  scan_clk  0.0 / 16.0 ns  23.00 ns     +20.013 ns       2.99 ns     +0.326 ns
==============================  ========  =============  ===========  ===============  ==========  ==============

The record outputs are therefore valid 5.71 ns after the core_clk edge at the
pin at ss. scan_en uses most of its share because its buffer chain to the
farthest scan enable takes about 20 ns at ss. Its setup into the controllers'
open_stage1 and its hold at ff are open (section 9). The same budgets hold in
capture, with the AHB ports timed on scan_clk. The reset pins have no budget,
and each is bounded to 10 ns from the pin to its synchronizer without a hold
check.

4 Resets
========

The three resets are asynchronous, active low and independent, and each is
released through a two-stage synchronizer on its own tree. The chip resets the
block as follows:

1. Run tdc_clk, core_clk and hclk, and hold test_mode, scan_en and scan_in at 0.
   The link reset registers of the tag FIFO and the host bridge have no reset
   of their own and take their values from these clocks.
2. Pull the three resets low in any order, and hold each low for at least
   100 ns (four hclk cycles), so that the other domains see it.
3. Release them in any order.
4. Start AHB transfers from the third hclk rising edge after hresetn rises. A
   transfer on the first two edges is ignored with a zero-wait OKAY, and one
   gets ERROR until the core side is out of reset and the bridge has cleared,
   about nine hclk cycles after the later of hresetn and core_rst_n rises.
5. Poll STATUS.ready, which rises when the histogram clear has finished, about
   512 core_clk cycles after core_rst_n rises. Tags are discarded until then.

A reset of one domain alone has the effects below (Ugrandite-TPK Interface,
section 4).

==========  ========================================================================
Reset       Effect at the ports
==========  ========================================================================
tdc_rst_n   Tags in the tag FIFO are lost and new tags are discarded, from the third
            tdc_clk edge after the fall (tag bus) and the third core_clk edge (FIFO
            read side). CHANNEL_REJECTS
            and FIFO_OVERFLOWS read 0 from the first core_clk edge after the fall
            until a tag is rejected or lost again. Records and AHB go on.
core_rst_n  rec_valid falls, queued records are lost, every core register but the
            two TDC counts is reset, and AHB transfers get ERROR from the second or
            third hclk edge. A transfer in flight ends with ERROR or its whole data.
            After release the histogram clear of step 5 runs.
hresetn     hreadyout is 1 and hresp 0 while it is low. A transfer in flight is
            dropped, and a write takes effect once, and whole, if it had reached the
            core.
==========  ========================================================================

5 Test
======

The scan stage of run pass11 stitched 10,970 scan flops into eight chains
from scan_in[i] to scan_out[i], ordered by placement. The table gives each
chain from the stage's chain report, with its trees in shift order; the
scan-shift check traced the same lengths in the final netlist.

=======  =====  =====================  ==============
Chain    Flops  Trees, scan_in first   Lockup latches
=======  =====  =====================  ==============
0        1,372  tdc_clk, core_clk      1
1        1,372  core_clk               0
2 to 6   1,371  core_clk               0
7        1,371  core_clk, hclk         1
=======  =====  =====================  ==============

Each lockup latch (sky130_fd_sc_hd__dlxtn_1) is open while the launching
tree's clock is low, so it adds no shift cycle. A full load takes 1,372
scan_clk cycles, and the 1,371-flop chains take one pad bit. The clock
controllers, all reset synchronizers and the link reset registers are not
scanned.

The table gives what the tester must hold at each port in each mode.

==============================  ==========  ============  ========================
Ports                           Functional  Shift         Capture
==============================  ==========  ============  ========================
test_mode                       0           1, static     1, static
scan_en                         0           1             0 for at least 160 ns
scan_clk                        may run     40 ns period  held low
tdc_clk, core_clk               running     running       running
tdc_rst_n, core_rst_n, hresetn  section 4   1             1
scan_in                         0           chain data    any
tag bus, AHB inputs, rec_ready  functional  held steady   within their budgets
scan_out                        not used    strobed       not strobed
==============================  ==========  ============  ========================

A test starts from functional mode: with scan_clk low, test_mode rises and
stays high, then scan_en rises for the first load. Each controller's busy
latch is open while test_mode is low and closes set as test_mode rises, so
the first scan_clk pulse of the first load already shifts. The controllers'
own flops have no reset: tdc_clk and core_clk must have run for at least
eight cycles in functional mode before test_mode rises, so that each
controller's busy flag is settled low when scan_en rises. Otherwise the
unknown flag resets the busy latch, and the first shift pulse is lost.

A capture starts when scan_en falls within its budget after a scan_clk edge.
Each fast domain's controller then gives exactly two pulses of its own clock at
the functional period, and none more until scan_en has risen and fallen
again. scan_en must stay low for at least 160 ns. A shorter capture still
gives both pulses, but the controller then keeps its scan side closed until a
scan_clk high phase after the pulses, so the first one or two shift pulses
after it are lost. scan_clk must stay low while scan_en is low,
because the shift constraints leave the scan flops' D inputs untimed on that
basis. The hclk domain runs on scan_clk in both test modes, so it takes no
capture pulse. tdc_clk and core_clk must run in both test modes, because each
controller samples scan_en on its own raw clock and opens its scan side only
after it has seen the functional side closed.

Sign-off timing counts the scan_en budget of 0 to 16 ns from the mean scan_clk
insertion in shift (section 2), while the controller delay simulation sweeps
scan_en edges 0 to 16 ns after the scan_clk edge at the pin. The chip must
therefore move scan_en no earlier than that mean insertion and no later than
16 ns after the scan_clk edge at the pin, which is the window that both checks
cover.

6 Power
=======

.. table generated by scripts/integration_tables.py: power

The table is generated by scripts/integration_tables.py from the sign-off
report of run pass22, with the activity of the test=workload run in func mode
at tt_025C_1v80. The total is drawn from VPWR and returned on VGND, 78.0 mA at
1.80 V.

===================  ==========
Part                 Power (mW)
===================  ==========
Clock network        41.6
Registers            22.9
Combinational logic  11.6
SRAM macros          64.1
Total                140.3
===================  ==========

.. end of generated table

The SRAM figure adds the limits' 5.0 mW for each 512x32 macro and 3.5 mW for
each 256x32 macro (34.0 mW for the eight) to the power of the macros' typical
Liberty view. The activity comes from a zero-delay simulation, so glitch power
is left out and the figures are estimates.

The static IR drop budget is 2% on each rail, from the supply to the cells.
The drops of the chip's grid and of the block add, so the chip's grid must
keep within what the block leaves, up to the block's pins and at the current
above.

.. table generated by scripts/integration_tables.py: ir

The table is generated by scripts/integration_tables.py from the sign-off
report of run pass22. It gives the static drop inside the block on each rail
at 1.80 V, its budget, and what is left for the chip's grid.

====  ================  ==============  ======================  ==================
Rail  Block drop        Budget          Left for the chip grid  Worst point (um)
====  ================  ==============  ======================  ==================
VPWR  0.965% (17.4 mV)  2.0% (36.0 mV)  1.035% (18.6 mV)        1,455.21, 1,362.72
VGND  1.008% (18.2 mV)  2.0% (36.0 mV)  0.992% (17.8 mV)        1,503.05, 1,360.00
====  ================  ==============  ======================  ==================

.. end of generated table

7 Corners and parasitics
========================

Every mode is timed at the three corners below, with 5% derates, early and
late, on cells and nets. The parasitics are extracted with OpenRCX and the
kit's rule files.

============  ===========================  =====  =================================  ================================
Corner        Standard cells               RC     Rule file                          Used for
============  ===========================  =====  =================================  ================================
ss_100C_1v60  sky130_fd_sc_hd, ss, 1.60 V  max    rules.openrcx.sky130A.max.calibre  setup, recovery, insertion, slew
tt_025C_1v80  sky130_fd_sc_hd, tt, 1.80 V  nom    rules.openrcx.sky130A.nom.calibre  power, IR drop, clock pin slew
ff_n40C_1v95  sky130_fd_sc_hd, ff, 1.95 V  min    rules.openrcx.sky130A.min.calibre  hold, removal
============  ===========================  =====  =================================  ================================

The SRAM macros have a typical view only (TT_1p8V_25C), which is used at every
corner with a 10% derate, so every figure through a macro is an estimate.

8 Views
=======

The table gives the views handed over and where each comes from. The abstract
and the three Liberty models are committed in views/, and `make views` builds
them again from the routed database together with the rest, under
build/flow/handoff. Netlists, GDS and SPEF are built, not committed, and the
views target writes their SHA-256 checksums beside them (tpk.sha256).

===========================  =====================================  ==========  =========
View                         File                                   Made by     Committed
===========================  =====================================  ==========  =========
GDS                          tpk.gds                                make final  no
Abstract LEF                 views/tpk.lef                          make views  yes
Liberty at ss, tt and ff     views/tpk_<corner>.lib                 make views  yes
Gate netlist                 tpk.v                                  make final  no
Netlist with supply pins     tpk_supplies.v                         make final  no
SPEF, max, nominal, min RC   tpk_ss.spef, tpk_tt.spef, tpk_ff.spef  make views  no
SDC of func, shift, capture  constraints/, one file a mode          committed   yes
===========================  =====================================  ==========  =========

The abstract carries antenna gate and diffusion areas on every signal pin,
counted from the cells on the pin's own net. Each Liberty model is written in
an OpenROAD session with one corner loaded, because with several corners
loaded the fast model takes the slow corner's clock-to-output. The models are
written with an ideal edge at each clock pin, so the chip's clock driver is
counted once, in the chip's own timing. write_timing_model leaves the SDC's
5% timing derates out, so the models are nominal: the chip must add the
block's derate margin, up to 432 ps of setup and 226 ps of hold at ss (run
views-pass4). The models agree with the routed database's own nominal port
timing within 1% or 0.5 ps on every record, tag and AHB arc (`make
check-views`). The SDC files source the sign-off tool's helpers
(/opt/signoff/sdc.tcl) for the mean clock arrival, so a session that reads
them needs that file.

9 Open items
============

The table gives every open item of the sign-off pending list that matters to
integration, with its figure and run.

====================  ===============================================  ========================================
Item                  Figure and run                                   Effect on the chip
====================  ===============================================  ========================================
clock_insertion_core  core_clk insertion 4.516 ns against 3.8 ns at    The core_clk latency of section 2 can
                      ss, skew 0.982 ns (pass22)                       still change with the tree.
tpk:electrical        111 pins over the 0.5 ns slew limit at ss and    Internal slews only: no port pin is
                      10 at tt, worst 0.821 ns, 92 of them on          over the limit.
                      core_clk tree nets; none over capacitance
                      (pass22)
====================  ===============================================  ========================================

Four further limits of the handover are not on the pending list. The abstract
obstructs met5 over the whole block (section 1.2). The Liberty models are
nominal, without the block's derates (section 8). The
hclk domain takes no capture pulse, and since the bench does not toggle
scan_clk, it has not been simulated in test mode at the ports.
