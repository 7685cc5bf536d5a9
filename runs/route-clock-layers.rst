.. ----------------------------------------------------------------------------
.. route-clock-layers.rst    Clock nets on met3 and met4 at global route
.. ----------------------------------------------------------------------------

=====================================================
Run route-clock-layers: clock nets at global route
=====================================================

The first global route of the clock tree database of run place-run2 (flow of
commit bfcfdb4, four threads) let clock nets use met1 to met4, as signals do.
Its first route, before repair, read at ss and ff with global-route
parasitics:

::

    setup WNS core_clk (ss)            -3.552 ns  TNS   -455.334 ns
    hold WNS core_clk (ff)             -1.041 ns  TNS   -139.301 ns
    global route overflow        159 in 158 gcells

The same database had +0.011 ns setup and +0.054 ns hold with placement
parasitics, which model clock wires on met3 and met4. A global route of the
same database in a separate session gave the same figures and a clock skew
of 1.298 ns for setup. Its worst path, the histogram read-modify-write at
hist_a0, showed the spine net after core_clk_tree_spine_4 carrying 1.125 pF,
so that the next spine inverter took 2.74 ns:

::

     5    1.125    0.579    0.970    8.862 v core_clk_tree_spine_4/Y (sky130_fd_sc_hd__clkinv_16)
     1    0.047    0.522    2.737   11.598 ^ core_clk_tree_spine_5/Y (sky130_fd_sc_hd__clkinv_16)

Setting every clock net of the trees to all four layers with placement
parasitics moved setup only to -0.238 ns and hold to -0.044 ns, so the loss
came from the router's detours on the lower layers, not from their
resistance alone. The first run was stopped during repair.

Fix: route_global.tcl now gives clock nets met3 and met4 only
(clock_bottom and clock_top in the Routing settings). The first route of
the same database then read:

==========================  ===============  ===============
Figure                      met1 to met4     met3 and met4
==========================  ===============  ===============
Core setup WNS (ss)         -3.552 ns        -0.745 ns
Core setup TNS (ss)         -455.3 ns        -26.1 ns
Hold WNS (ff)               -1.041 ns        -0.251 ns
Global-route overflow       159              134
==========================  ===============  ===============
