.. ----------------------------------------------------------------------------
.. pass9-grt.rst    Global-route overflow on the clean build of 67e148f
.. ----------------------------------------------------------------------------

=====================================================
Run pass9: stopped at global route by overflow
=====================================================

Pass9 is `make signoff SIGNOFF_FLAGS=--record THREADS=8` in a fresh clone of
commit 67e148f with an empty build folder, the first build with the
histogram's read data register (commit ce1ffdb). It stopped at global route,
as the flow does on any overflow, with 67 overflowed gcells. The stages up to
the tree ran slower than in pass8 because other jobs shared the machine.

=====================  ============  ============  ===========  ========  ============
Stage                  Setup WNS     Setup TNS     Hold WNS     Overflow  Cell area
=====================  ============  ============  ===========  ========  ============
synthesis              -             -             -            -         55,708 cells
place (GRT estimate)   -0.132 ns     -             +0.055 ns    8         801,965 um2
clock tree             +0.169 ns     0.0           +0.052 ns    -         887,326 um2
global route           -0.402 ns     -1.02 ns      +0.026 ns    67        887,326 um2
=====================  ============  ============  ===========  ========  ============

The congestion report (reports/8_route_global_congestion.rpt) put the
overflow in two places, each gcell over by one:

- 38 horizontal, in the 161 um channel between frame_buf0 and frame_buf1, at
  its west mouth (x 683 to 711 um) and its east mouth (x 1,104 to 1,166 um),
  y 1,283 to 1,442 um. The nets were correlator lanes, score adder bits,
  packer records and host read data, all crossing the channel.
- 29 vertical, in the gcell rows that straddle a macro's top edge: 19 above
  frame_buf0 (row 1,283.4 um) and 10 above hist_a0 and hist_a1 (row
  1,200.6 um), with a vertical capacity of 0 to 2.

Pass8 had an overflow of 0 at the same stage with the same floorplan, so the
new placement sits at the edge of what these channels hold.

Global route alone was then tried on pass9's clock tree database (four
threads each, the flow's route_global.tcl with one change each):

=================================================================  ========  =========  =========
Change                                                             Overflow  Setup WNS  Hold WNS
=================================================================  ========  =========  =========
None (pass9)                                                       67        -0.402 ns  +0.026 ns
met1 0.35, met2 0.25 (from 0.45, 0.35)                             6         -0.297 ns  +0.003 ns
The same, and region adjustment 1.0 on met1 and met3 over the      6         -0.297 ns  +0.003 ns
partial rows
The same, and 200 congestion iterations (from 50)                  2         -0.300 ns  +0.001 ns
met1 0.25, met2 0.25, met3 0.05                                    2         -0.305 ns  -0.021 ns
met1 0.35, met2 0.25, and met1 and met3 obstructions over the      2         -0.381 ns  -0.006 ns
partial rows
met1 0.25, met2 0.25, met3 0.05, and the same obstructions         2         -0.331 ns  -0.009 ns
=================================================================  ========  =========  =========

A lower adjustment on met1 and met2 cleared the channel mouths in every
try. What stayed was vertical, in the row above frame_buf0, and every
overflowed gcell's nets had a cell in the first free row above the blocked
strip (y 1,292 to 1,303 um): repair buffers whose nets leave along the
partial row, and the dout1[11] buffer, which shares the one free vertical
track of its gcell with such a net. A region adjustment changed nothing,
since it can only remove capacity and the partial row has none to remove.

The flow was changed accordingly (commit c09bed0): global routing and the
ECO's incremental route take met1 0.35 and met2 0.25, placement keeps its
own adjustment, and the blocked strip above each top edge reaches the
second gcell boundary, which keeps cells out of the gcell row above the
partial one. That change moves the floorplan, so it needs a run from the
floorplan to be judged; it was not tried on pass9's database.
