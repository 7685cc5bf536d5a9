.. ----------------------------------------------------------------------------
.. grt-overflow.rst    Global-route overflow at the macros' top edges
.. ----------------------------------------------------------------------------

=================================================
Runs pass6-grt and pass7-grt: overflow cleared
=================================================

Run pass6 rebuilt the block from synthesis with the flow of commit 94a29a8
(and2_0 kept out, the controller wiring fix of 9e638f1). Its global route
stopped the flow with an overflow of 119 in 102 gcells, like the 129 of
pass4. The congestion report put every overflowed gcell in one of three
rows, each straddling a macro's top edge:

==========  ===============================  =========  ========
Row, um     Macro top edge                   Gcells     Overflow
==========  ===============================  =========  ========
1,200.6     hist_a0, hist_a1 (1,201.40)      47         63
1,283.4     frame_buf0 (1,284.20)            31         32
1,842.3     hist_b0, hist_b1, frame_buf1     24         24
==========  ===============================  =========  ========

Each of those gcells had a vertical capacity of 0 to 3. The floorplan puts
every top edge 0.8 um above a gcell boundary, so the macro's met1 to met4
obstructions cut every vertical track of the gcell row above it. The nets
in the report were not passing over the macros (no routed wire of pass4
crosses a macro's inside). Their guides began in that row: buffers, read
data inverters and clock pads placed in the first standard cell row above
the macro, whose pins lie in the partial gcell and must leave it upward.

Three changes were tried on pass6's clock tree database, global route only:

=====================================================  ==========  ===========
Change                                                 Overflow    Core WNS
=====================================================  ==========  ===========
None (pass6-grt)                                       119         -0.439 ns
The CUGR global router (global_route -use_cugr)        84          -2.560 ns
Grid origin moved 2.54 um and 3.45 um                  119, 119    -0.439 ns
Region adjustment 1.0 on met4 over each macro          119         -0.439 ns
=====================================================  ==========  ===========

The grid origin and region adjustment runs gave the baseline to the gcell,
so the router did not apply either in that form; neither was followed up.
CUGR kept the same rows.

Run pass7 (the flow of commit 4d2560a with the floorplan change committed
with this record) blocks the standard cell rows between each macro's top
edge and the next gcell boundary, 6.1 um, leaving the tap cells in place (a
blockage over a tap failed the legalizer's row check in the first try). Its global route ended
without congestion, and the flow's report now says 0 where it said unknown
when the router writes no congestion report.

========================  =================  ================
Figure at global route    pass6-grt          pass7-grt
========================  =================  ================
Overflow                  119                0
Core setup WNS / TNS, ss  -0.439 / -13.4 ns  -0.492 / -4.6 ns
TDC setup WNS, ss         +0.774 ns          -0.174 ns
Hold WNS, ff              +0.011 ns          +0.055 ns
Standard cell area        892,696 um2        888,661 um2
========================  =================  ================

Pass7 was stopped after global routing. Pass6 went on to detailed routing
with ALLOW_OVERFLOW=1, and its router ended with no violation.
