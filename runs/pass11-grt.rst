.. ----------------------------------------------------------------------------
.. pass11-grt.rst    The macros' top edges and the overflow reading, on pass10's tree database
.. ----------------------------------------------------------------------------

=================================================================
Run pass11-grt: the top edge's partial gcell row and a stale report
=================================================================

Global route alone (flow/route_global.tcl, 4 threads) on the clock tree
database of run pass10 (commit c09bed0), in search of the one overflowed
gcell of that run. The router's capacity and usage of each gcell were read
from the database's gcell grid after each route (dbGCellGrid getCapacity and
getUsage, per layer), and the routes of hist_a0's read-data nets from their
guides.

The row above a top edge
========================

The SRAMs' obstructions (met1 to met4) stop 0.62 um below the macro's top
edge; their read-data pins are met4 rectangles 0.38 um wide and 1.06 um tall
at that edge. With the top edge 0.8 um above a gcell boundary (1,201.4 um on
hist_a0, boundary 1,200.6 um), the obstructions reach 0.18 um into the gcell
row above the boundary. Capacity / usage that the router left in that row
(y 1,200.6 to 1,207.5 um) and the row above it, over hist_a0:

==========  ======================  ======================
Layer       Top edge 0.8 um above   Top edge 0.58 um above
==========  ======================  ======================
met2        15 / 15 (all blocked)   15 / 4 to 15 / 7
met4        7 or 8 / 7 or 8         7 or 8 / 1 to 3
met3        10 / 5                  10 / 5 to 10 / 10
==========  ======================  ======================

With the row's vertical tracks blocked, only a few columns let a pin out,
and the read-data nets fought over them: dout1[16] left its own column for
dout1[10]'s, and dout1[10] went 270 um west along the row to the macro's side
before turning up. With every macro moved down by 0.22 um (top edges 0.58 um
above the boundary, obstructions 0.04 um below it) and nothing else changed,
all six read-data nets traced (dout1[0], [9], [10], [11], [12], [16]) leave
their pin straight up on met4, and setup at global route went from -0.645 to
-0.597 ns (TNS -1.72 to -1.65 ns). Moves of 0.16 um (obstructions 0.02 um
into the row) and 0.30 um (0.08 um below it) also left the row's met2 and
met4 tracks free and gave the same slack, so the router ignores an
intrusion of 0.02 um but not one of 0.18 um. The flow now places the top
edges 0.58 um above a boundary (flow/settings.tcl, Floorplan), which keeps
the obstructions below it.

The overflow reading
====================

The flow counted overflow from the router's congestion report file. In all
three moved trials that file listed the same single gcell as pass10 (x
1,324.8 um, y 1,200.6 um, net51714, capacity 0), although net51714 no longer
passed through it. Trial v1, the 0.22 um move routed with global_route
-verbose, printed the router's final congestion table: a total overflow of
0 on every layer, after 15 extra iterations. The file had been written with
the overflow that those iterations then cleared. The flow now reads the
Total row of the final table (route_overflow in flow/procedures.tcl) and
fails where the log has none; `make check-route-overflow-bad` shows it
rejecting a table with one overflowed edge and a log without the table.

The overflow figures of runs pass6 to pass10 were read from the report file.
How many of them the router's extra iterations had already cleared is not
known; pass10's one gcell may have been such a case. Their logs did not keep
the final table, and they were not rerun.

Trials
======

=====  ==================================  ======================  =========
Trial  Change on pass10's tree database    Overflow                Setup WNS
=====  ==================================  ======================  =========
t1     none (100 iterations)               1 in report file        -0.645 ns
u1     macros 0.22 um down                 1 in report file        -0.597 ns
u2     macros 0.30 um down                 1 in report file        -0.597 ns
u3     macros 0.16 um down                 1 in report file        -0.597 ns
v1     as u1, global_route -verbose        0 in final table        -0.597 ns
=====  ==================================  ======================  =========

The trials u1 to v1 moved the macros alone: their power grid connections,
the blocked strip and the placement were left as placed for the 0.8 um
edges, so they judge the router and not a layout. The clean build with the
new edges is run pass11.
