.. ----------------------------------------------------------------------------
.. README.rst    Table of runs of the tpk flow
.. ----------------------------------------------------------------------------

========
tpk runs
========

Each run that decided something has a record in this folder. The table gives
the stage each run reached and its main figures at ss_100C_1v60 (setup) and
ff_n40C_1v95 (hold). Placed figures use estimated or global-route parasitics
with ideal clocks, clock tree figures placement parasitics with the tree, and
global-route figures the router's parasitics with the tree. A dash marks a
figure that the run did not produce.

================  ========  ===========  ==============  =============  ===========  ========  =====  ===========
Run               Commit    Stage        Core WNS (ns)   Core TNS (ns)  Hold (ns)    Overflow  DRC    Cell area
================  ========  ===========  ==============  =============  ===========  ========  =====  ===========
synth-lanes (32)  046cd7c   synthesis    -               -              -            -         -      607,106 um2
synth-lanes (17)  2ff4ed9   synthesis    -               -              -            -         -      499,697 um2
place-lanes32     046cd7c   placement    -3.854          -310.0         +0.062       6,472     -      916,620 um2
place-lanes17     a607bff   placement    -1.361          -71.6          +0.054       2,670     -      779,435 um2
place-grt         78df2a6   placement    -0.401          -2.7           +0.054       2,665     -      780,283 um2
place-run1        e9ae21d   placement    -0.271          -2.8           +0.057       830       -      790,872 um2
place-run2        bfcfdb4   placement    -0.812          -14.0          +0.086       142       -      800,735 um2
cts-tree (run2)   bfcfdb4   clock tree   +0.011          0.0            +0.054       -         -      849,138 um2
route-clk-layers  21b62d0   global rte   -0.745          -26.1          -0.251       134       -      849,138 um2
signoff-first     07e0b6e   routed, GDS  -0.507          -2.7           -0.027       134       1,216  859,431 um2
pass3-place       30059f1   placement    -0.960          -16.0          +0.058       174       -      795,031 um2
pass3-cts         30059f1   clock tree   -0.003          -0.003         +0.052       -         -      882,176 um2
pass3-grt         30059f1   global rte   -2.314          -76.5          -0.280       226       -      882,176 um2
pass4-place       7c5e041   placement    -0.498          -6.4           +0.057       98        -      800,564 um2
pass4-cts         7c5e041   clock tree   +0.093          0.0            +0.054       -         -      887,639 um2
pass4-grt         7c5e041   global rte   -0.880          -15.8          +0.045       129       -      887,639 um2
signoff-pass4     7c5e041   routed, GDS  -0.409          -3.6           +0.007       129       9      899,418 um2
pass5-grt         9e638f1   global rte   -0.641          -18.7          -0.195       113       -      887,656 um2
pass6-grt         94a29a8   global rte   -0.439          -13.4          +0.011       119       -      892,696 um2
signoff-pass6     cb99337   routed, ECO  -0.259          -0.79          +0.041       119       -      915,377 um2
pass7-grt         4d2560a   global rte   -0.492          -4.6           +0.055       0         -      888,661 um2
pass8             dec6eec   routed, GDS  -0.062          -0.06          +0.043       0         0      911,359 um2
pass9             67e148f   global rte   -0.402          -1.02          +0.026       67        -      887,326 um2
pass10            c09bed0   global rte   -0.645          -1.72          +0.014       1         -      888,983 um2
pass11-grt (v1)   c09bed0   global rte   -0.597          -1.65          +0.022       0         -      888,983 um2
pass11            66e2ead   global rte   -0.407          -4.88          +0.011       0         -      893,700 um2
pass11 (resumed)  97e2685   global rte   -0.417          -5.22          +0.021       0         -      893,700 um2
pass11 (signoff)  b62f417   routed, GDS  +0.048          0.0            +0.047       0         0      915,758 um2
pass12            df09d70   ECO pass 3   -               -              -            0         -      -
pass13            701bf3a   global rte   -0.922          -11.03         -0.038       16        -      -
pass13 (resumed)  f945685   ECO pass 1   -0.520          -              -0.013       0         0      -
pass14            5590438   global rte   -0.520          -3.79          -0.013       0         -      889,198 um2
pass14 (route)    fb25fe1   ECO pass 1   -               -              -            0         0      -
pass15            a3f2d4f   global rte   -0.272          -0.52          -0.089       0         -      892,809 um2
pass15 (signoff)  26ddbb9   routed, GDS  +0.150          0.0            +0.048       0         0      910,410 um2
pass16            d6ac24f   global rte   -0.154          -0.80          +0.038       0         -      891,264 um2
pass16 (signoff)  d6ac24f   routed, GDS  +0.026          0.0            +0.036       0         0      910,526 um2
pass18            f0c9918   placement    -0.154          -1.40          +0.065       0         -      841,852 um2
pass18            f0c9918   clock tree   +0.049          0.0            +0.051       -         -      933,514 um2
pass18            f0c9918   global rte   -0.402          -8.27          +0.024       0         -      945,074 um2
pass18            f0c9918   routed       -0.048          -0.17          -0.037       0         0      -
pass20            0cc34d2   close, GDS   +0.014          0.0            +0.050       0         0      966,382 um2
pass21            be7b3d2   global rte   -0.721          -7.06          -0.110       0         -      949,951 um2
pass22            ec34e7c   close, GDS   +0.073          0.0            +0.045       0         9      969,739 um2
pass23            63f8728   placement    -0.469          -6.17          +0.058       0         -      844,123 um2
pass23            63f8728   clock tree   -0.038          -0.06          +0.053       -         -      936,817 um2
pass23            63f8728   global rte   -0.458          -16.03         -0.093       0         -      948,764 um2
pass23            63f8728   close 1      +0.010          0.0            +0.052       0         -      -
pass23            63f8728   close, GDS   +0.007          0.0            +0.042       0         -      968,814 um2
trial-branches    fa6428c   placement    +0.029          0.0            +0.084       0         -      801,746 um2
trial-branches    fa6428c   clock tree   +0.062          0.0            +0.052       -         -      886,034 um2
================  ========  ===========  ==============  =============  ===========  ========  =====  ===========

The overflow figures up to run pass10 were read from the router's
congestion report file, which can list gcells that its later iterations
cleared (run pass11-grt); from pass11-grt on they are the total of its final
congestion table. Trial v1 of pass11-grt is pass10's tree database with the
macros moved 0.22 um down.

signoff.csv holds the figures of the last whole sign-off run, written by
`signoff run signoff/tpk.toml --record` (run pass20), against which
the record check compares the next run. The DRC column of run signoff-pass6
has a dash because its deck result was lost with its machine before it was
read.

Records:

- synth-lanes.rst: first synthesis at 32 and 17 lanes, and the choice of 17.
- place-lanes32.rst: first full placement; the sorter held 615 of 617 failing
  endpoints.
- place-lanes17.rst: placement at 17 lanes with the two-stage sorter, with
  and without repair on global-route parasitics (runs place-lanes17 and
  place-grt).
- cts-trial.rst: stock and spine clock tree trials.
- place-routability.rst: a wider frame buffer gap and routability-driven
  placement (runs place-run1 and place-run2).
- cts-tree.rst: the clock trees from the controllers, and how they met their
  insertion targets.
- route-clock-layers.rst: clock nets kept to met3 and met4 at global route.
- route-repair.rst: repair at global route that did not finish, and its
  removal.
- signoff-first.rst: the first routed database, its GDS and the whole
  sign-off run on it. Its DRC column is the sign-off routing check's count
  (the detailed router itself ended with none), and its timing figures are
  func mode with extracted parasitics.
- checks.rst: the project's own checks, each seen to fail on a bad input.
- floorplan-outline.rst: the outline fixed in the floorplan script, with its
  46% derivation.
- route-min-area.rst: the met3 minimum-area violations of run signoff-first,
  router patches dropped by extraction before the final database was
  written.
- occ-routed.rst: the controller simulation with routed delays, judged as
  the specification writes it, which led to the controller change.
- cts-slew.rst: clock leaves sized by slew, the controllers' own branches,
  balanced SRAM read falls and scan_clk entries (first placement, pass3 and
  pass4 at the tree stage).
- signoff-pass4.rst: the second routed database (run pass4) and the whole
  sign-off run on it. Pass3 carried the or2 join and was stopped after
  global routing; its global-route figures are from a routing without repair
  on a congested tree and were not carried further.
- pass5-route.rst: pass4's placement again with the controller wiring fix,
  whose antenna repair stopped on GRT-0183 after a clean detailed route.
- eco-first.rst: the ECO stage on the routed database of run
  signoff-first: func and shift setup and hold met, capture -0.465 ns, 589
  slew pins and 535 router violations left.
- views-pass4.rst: the hand-off abstract and the three Liberty models from
  the routed database of run signoff-pass4, checked against its own port
  timing at each corner.
- eco-pass4.rst: the ECO's guides for nets left without them, kept off the
  SRAMs' lower layers, tried in pass 1 on the pass4 database (26 router
  violations on two nets, against 149).
- grt-overflow.rst: the global-route overflow at the macros' top edges,
  three router settings that did not clear it, and the blocked rows that did
  (runs pass6-grt and pass7-grt).
- signoff-pass6.rst: the third routed database, repaired by the ECO stage,
  and the sign-off run on it; func and capture setup -0.259 ns at the
  histogram's read-modify-write, 509 slew pins, shift and hold met.
- pass8-route.rst: the first build through make from a clean checkout,
  through detailed routing and the ECO stage: global-route overflow 0, func
  setup -0.046 ns on the first extraction of the routed database and
  -0.062 ns on one endpoint after the ECO, shift and hold met, 546 slew pins,
  and the whole sign-off run on it with the project's own checks (its DRC
  column is the detailed router's count; the kit's deck also found none).
- pass9-grt.rst: the clean build of the histogram's read data register,
  stopped by global-route overflow (67) at the frame buffers' channel and
  the partial gcell rows above the macros, and global-route trials on its
  database that led to the route-stage layer adjustment and the deeper
  blocked strip.
- pass10-grt.rst: the clean build with the deeper strip and the route-stage
  adjustment, stopped by one overflowed gcell at hist_a0's dout1[11] pin;
  more congestion iterations and a grid origin changed nothing.
- pass11-grt.rst: global-route trials on pass10's tree database: the
  macros' obstructions reached 0.18 um into the gcell row above each top
  edge and blocked its vertical tracks (top edges now 0.58 um above a
  boundary), and the overflow figure came from a report file that the
  router's later iterations had outdated (now read from its final table).
- pass11-route.rst: the clean build of the moved top edges: no overflow at
  placement or global route, a clean first detailed route, a detailed route
  after 4,601 antenna diodes stopped at 5 shorts, and the run taken up again
  from global route with the placement's layer adjustments.
- pass11-signoff.rst: pass11's ECO, views and whole sign-off run
  (SIGNOFF FAIL: slack met everywhere, its pending row stale; views not yet
  committed; electrical open), the own checks on its database, the causes of
  its 619 slew pins, and run pass12, a fresh clone that repeated pass11 up to
  ECO pass 3.
- pass13-grt.rst: the fresh clone of the busy latch, controller scan_en
  delay and scan port buffer changes, stopped by global-route overflow (16)
  at the frame buffers' channel mouths, and the global route on its tree
  database with the lower met1 and met2 adjustments (overflow 0).
- eco-scaled.rst: the ECO of the box guides and the second repair on
  scaled wire RC, run on pass12's routed database, and the slew it left.
- pass14.rst: a fresh clone of the pass13 settings on a new machine, equal
  to pass13 up to the routed database's first extraction; the netlist name
  clash and the shift bench's missing functional cycles found on its tree
  database, and the controller simulation on its routed database.
- eco-guides.rst: why the ECO's last pass routed slowly (its incremental
  global route gave the nets of passes 2 and 3 no new guides), and the full
  global route that took pass14's pass 4 to a clean route in 1,532 s.
- pass15.rst: a fresh clone of the busy latch reset (DR-21) and the
  global-route slew repair, through the ECO with its full global route,
  sign-off and the own checks.
- cts-span.rst: the four long tap nets that held every clock pin over the
  slew limit in pass15, and tap groups limited in span.
- pass16.rst: a fresh clone of the tap span and the six ECO passes, through
  sign-off (slack met everywhere, electrical open on 158 slew pins) and the
  own checks, and the routed detours behind most of its slew pins.
- eco-detours.rst: the ECO on pass16's routed database with every net's
  guide kept through its full global route and routed detours buffered at
  their middle (148 slew pins after it, 158 in pass16), and what is left.
- trial-branches.rst: output port buffers moved to their pins and clkinv_8
  branch inverters, through the clock tree on pass16's RTL (core target
  4.090 ns against 4.202 ns).

- pass18.rst: the first whole run of the mended RTL (DR-22 to DR-25), stopped
  in ECO pass 6 by the end of the working session; the shift gating miss at
  the TDC controller's busy gate (-0.311 ns after pass 5).
- pass19.rst: the mended RTL with scan_en reaching the clock controllers
  ahead of the scan enable tree, through the ECO, sign-off (FAIL: func
  setup lost in the ECO's last pass, two clock pins over the slew limit)
  and the own checks.
- pass20.rst: the close stage on pass19's ECO result, in three attempts
  (buffer removal on estimates, detours, capture skew), then the final
  stage, views, sign-off (SIGNOFF PASS once the stale electrical pending row was removed) and the own checks.
- pass21.rst: a fresh clone of commit be7b3d2 (core filling the die at
  46.16%, no data buffer on clock nets, bounded capture skew) from
  synthesis on; its route stage stopped on one met1 short that the router
  kept after antenna round 1; the ECO changes tried on pass19's databases.
- pass22.rst: `make signoff` in a fresh clone of commit ec34e7c from
  synthesis on: the route stage's bounded antenna rounds, the close stage
  past the output-port path that stopped commit 0782114, slew misses on
  core_clk tree nets, sign-off and the own checks.
- pass23.rst: `make signoff` in a fresh clone of commit 63f8728 from
  synthesis on: the causes of pass22's core skew and nwell misses, the
  mends, the core_clk arrivals from the tree to the final database, the
  clock branch that stayed over the slew limit, check-clocks and the part
  of the sign-off run made before the run was stopped.
