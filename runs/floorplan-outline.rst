.. ----------------------------------------------------------------------------
.. floorplan-outline.rst    Outline fixed at RTL freeze
.. ----------------------------------------------------------------------------

========================================
Run floorplan-outline: the fixed outline
========================================

Until this run the floorplan stage computed the core from the synthesized
netlist at every build, so any new synthesis moved the outline, the macros
and the pins. The specification's limits now carry the outline as the goal
die_area_um2 (at most 5,480,000 um2), and floorplan.tcl states it as fixed
numbers.

The numbers come from the floorplan of run signoff-first (commit 07e0b6e), the
first full synthesis at 17 lanes:

::

    die                         2860.28 x 1914.88 um
    core                        2838.20 x 1893.12 um
    standard cells               503045 um2
    scan replacement              66220 um2
    macros                      1901004 um2
    utilization                    46.0 %

The derivation, at 46% starting utilization and an aspect ratio of 1.5:

=============================================  ===================
Step                                           Value
=============================================  ===================
Cells, scan twins and macros                   2,470,269 um2
Core area at 46%                               5,370,150 um2
Width, sqrt(area x 1.5)                        2,838.17 um
Width rounded up to 6,170 sites of 0.46 um     2,838.20 um
Height, width / 1.5, up to 696 rows of 2.72    1,893.12 um
Die, with 11.04 and 10.88 um margins           2,860.28 x 1,914.88 um
Die area                                       5,477,090 um2
=============================================  ===================

The stage still reports the utilization that the current netlist gives in
this outline, and check-utilization and check-floorplan still hold it to 46%
within one point. The synthesis of commit 4bdd7bf (55,388 cells, with the
histogram's per-macro read registers) is the first built into the fixed
outline.
