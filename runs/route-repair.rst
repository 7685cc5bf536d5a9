.. ----------------------------------------------------------------------------
.. route-repair.rst    Repair at global route left out
.. ----------------------------------------------------------------------------

===========================================
Run route-repair: repair at global route
===========================================

After the clock nets were kept to met3 and met4 (run route-clock-layers), the
first global route of the clock tree database read -0.745 ns core setup
(TNS -26.1 ns) and -0.251 ns hold, with overflow 134. route_global.tcl of
commit 21b62d0 then repaired inside an incremental route:

::

    global_route -start_incremental
    repair_design
    repair_timing -setup -setup_margin $setup_margin
    repair_timing -hold  -hold_margin $hold_margin
    detailed_placement
    global_route -end_incremental

Two runs, both on four threads, with ALLOW_OVERFLOW set:

- route-grt-repair, the script as committed, was still in
  repair_timing -setup after 85 minutes on one thread (14:52 to 16:17) and
  was stopped.
- route-grt-hold, the same without setup repair, sat in repair_design for 20
  minutes at its first progress line and was stopped:

::

    Iteration |   Area    | Resized | Buffers | Nets repaired | Remaining
    ---------------------------------------------------------------------
            0 |     +0.0% |       0 |       0 |             0 |     81608

Every change inside the incremental route reroutes its nets, and at about
82,000 nets that did not finish in the time this pass had.

A third run, route-grt-antenna, routed with no repair and then ran
repair_antennas with five iterations. It found and mended violations and
then sat in the incremental route of its diodes for over 40 minutes on one
thread before it was stopped:

::

    [INFO GRT-0012] Found 1405 antenna violations.
    [INFO GRT-0012] Found 1047 antenna violations.
    [INFO GRT-0015] Inserted 3513 diodes.

route_global.tcl now routes and writes the database, with no repair and no
diodes (run route-grt, 16 minutes), and route.tcl adds diodes after detailed
routing.
The setup and hold misses of the first route go to the routed database,
where the flow has no repair stage yet. Placement and the clock tree stage
repair on placement parasitics and did reach +0.011 ns setup and +0.054 ns
hold there.

Unchecked: how long either repair would have taken, and whether repair on
global-route parasitics outside an incremental route, followed by a fresh
route, is faster on this block.
