.. ----------------------------------------------------------------------------
.. pass5-route.rst    Pass from placement with the controller wiring fix
.. ----------------------------------------------------------------------------

===================================================
Run pass5-route: antenna repair stopped on GRT-0183
===================================================

Pass5 took pass4's synthesis and global placement and ran placement again
with the controller scan_en fix of commit 9e638f1, then the clock trees,
global and detailed routing, through make. The controllers came out wired
as the RTL has them: both scan latches and the scan enable nand2 on the
controllers' own scan_en buffer, open_stage1 behind the scan latch and each
scan gate behind its enable gate (read from 7_cts.odb).

Stage figures: placement -0.535 ns core setup at ss after its global
route, the tree stage +0.093 ns setup and +0.054 ns hold, global route
-0.641 ns setup and -0.195 ns hold at ff with an overflow of 113.
Detailed routing ended with 0 violations, and the first antenna check found
746 nets over the rule. The antenna repair then stopped:

::

    [INFO GRT-0015] Inserted 4955 diodes.
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: core_clk_tree_spine_4_branch_0_net
    [ERROR GRT-0183] Net net45479: heap underflow during 3D maze routing.
    Error: route.tcl, 34 GRT-0183

The stage writes its database only at the end, so the clean detailed route
was lost with it. route.tcl (commit dd9fdd2) now takes the clock nets'
non-default rules off before the antenna rounds, as the incremental router
had begun to do by itself. Not yet run again: pass5 was not finished in
this session.
