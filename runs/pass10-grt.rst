.. ----------------------------------------------------------------------------
.. pass10-grt.rst    Global route of commit c09bed0 from a clean checkout
.. ----------------------------------------------------------------------------

=========================================================
Run pass10: one overflowed gcell at a macro pin
=========================================================

Pass10 is `make signoff SIGNOFF_FLAGS=--record THREADS=8` in a fresh clone
of commit c09bed0: the clock controllers of commit f47af75, the route-stage
layer adjustment and the strip above each macro's top edge blocked to the
second gcell boundary (run pass9-grt). The placement and tree stages shared
the machine with the CI run, so their times (1,429, 1,196 and 521 s) say
little. The flow stopped at global route with an overflow of 1.

=====================  ============  ============  ===========  ========  ============
Stage                  Setup WNS     Setup TNS     Hold WNS     Overflow  Cell area
=====================  ============  ============  ===========  ========  ============
synthesis              -             -             -            -         55,793 cells
place (GRT estimate)   -0.096 ns     -0.10 ns      +0.064 ns    1         803,389 um2
clock tree             +0.245 ns     0.0           +0.057 ns    -         888,983 um2
global route           -0.645 ns     -1.72 ns      +0.014 ns    1         888,983 um2
=====================  ============  ============  ===========  ========  ============

The hold figures are those of the register clock groups. The stage reports'
overall hold figure reads -1.07 ns from a removal check at
u_core_occ.u_busy_latch/RESET_B against the falling edge of scan_clk: the
flow times the func constraints with scan_en left free, so that shift paths
get hold repair, and that path exists only with scan_en high. The shift
constraints bound it without a hold check, and func and capture hold
scan_en at 0, where the latch's reset is constant, so no sign-off mode times
it.

The deeper strip and the route-stage adjustment took the overflow from 67
(pass9) to 1. The one overflowed gcell lies in the partial row above
hist_a0 (x 1,324.8 to 1,331.7 um, y 1,200.6 um), the westmost column
entirely over the macro, with a vertical capacity of 0. Its only net is
hist_a0's dout1[11], from its met4 pin at x 1,603.3 um to its buffer at
x 1,602.2 um, 14 um above the pin. The router took it 280 um west along the
partial row instead of straight up.

Global route alone on pass10's clock tree database, one change each:

=====================================================  ========  =========
Change                                                 Overflow  Setup WNS
=====================================================  ========  =========
None (pass10)                                          1         -0.645 ns
100 congestion iterations (from 50)                    1         -0.645 ns
200 congestion iterations                              1         -0.645 ns
global_route -grid_origin {0 800} (DBU)                1         -0.645 ns
global_route -grid_origin {0 3450} (DBU)               1         -0.645 ns
Every macro moved 0.8 um down, top edges on gcell      1         -0.579 ns
boundaries (power grid left in place)
The rows blocked above the macros' top edges freed      1         -0.645 ns
(875 placement blockages removed)
=====================================================  ========  =========

All six gave the same net and gcell. With the macros moved down, that gcell
row lies wholly above hist_a0 and holds no obstruction or power grid shape
that blocks vertical tracks there (only the 50 um met4 straps), yet the
router still reports it with no vertical capacity, and the placement
blockages of the strip do not reach the router either. So the macro's
partial gcell is not the whole cause, and the cause was not found in this session.
The grid origin was not applied either. The run was not taken further,
because the flow routes in detail only with no overflow.

Not done: the worst setup path at global route (-0.645 ns, against -0.402 ns
on pass9 and -0.492 ns on pass8) was not traced, and the controller change
has therefore not yet been simulated with routed delays.
