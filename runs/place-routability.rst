.. ----------------------------------------------------------------------------
.. place-routability.rst    Placement for a routable frame buffer column
.. ----------------------------------------------------------------------------

=====================================================
Runs place-run1 and place-run2: a routable placement
=====================================================

Run place-grt left a global-route overflow of 2,665 over the frame buffers.
Its congestion report put 5,460 of the 6,472 overflowed tracks on gcells of
capacity 0, that is over the macros, on 63 nets between the packer and
frame_buf1. The two frame buffers stand in one column between the logic west
of them and region E, and the 80 um gap between them was the only passage
through the column at that height.

Two runs followed, both with stitched scan chains (flow/stitch.tcl) and four
threads.

- place-run1 (flow of commit e9ae21d) widened the frame buffer gap from 80 to
  160 um. The placer then filled the wider gap with correlator logic, and the
  congestion report still put 590 of 830 overflowed tracks over the macros,
  now on 122 long repair nets through the top of frame_buf0 and the bottom of
  frame_buf1. After the first clock tree its global route had 1,290, of which
  1,033 lay over the same two macros, on rows from y 1,125 to 1,283 um and
  1,442 to 1,587 um. That run was stopped during repair.
- place-run2 (flow of commit bfcfdb4) kept the wider gap and made global
  placement routability-driven at a target density of 0.50 in place of 0.55,
  so that the placer spreads cells where its own congestion estimate is high.

The table gives both runs at ss (setup) and ff (hold), ideal clocks.

==================================  ===============  ===============
Figure                              place-run1       place-run2
==================================  ===============  ===============
Global placement core setup WNS     +0.314 ns        -0.710 ns
First route core setup WNS          -1.451 ns        -0.645 ns
Placed core setup WNS (route RC)    -0.271 ns        -0.812 ns
Placed core setup TNS               -2.8 ns          -14.0 ns
Hold WNS                            +0.057 ns        +0.086 ns
Utilization                         51.2 %           51.4 %
Global-route overflow               830              142
==================================  ===============  ===============

Run2 was taken on, because its overflow was a sixth of run1's and the clock
tree repaired its setup to +0.011 ns (run cts-tree). The cost is about 0.5 ns
of placed core slack, mostly on the histogram's read-modify-write path.

Unchecked: where the remaining 142 overflowed tracks of run2 lie was not
read before the clock tree was built on it.
