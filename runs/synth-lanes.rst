.. ----------------------------------------------------------------------------
.. synth-lanes.rst    First synthesis and the choice of LANES
.. ----------------------------------------------------------------------------

===================================
Run synth-lanes: size against LANES
===================================

The first flat synthesis of the whole RTL (``make synth``, commit 046cd7c,
flow/synth.tcl at ss_100C_1v60) was run at the planned 32 lanes and again at
17 lanes. Counts include the eight macros and the tie cells.

The table gives both runs.

=====  =======  ==================  ==================
LANES  Cells    Cell area (um2)     Area with macros
=====  =======  ==================  ==================
32     66,323   607,106             2,508,110
17     55,290   499,697             2,400,701
=====  =======  ==================  ==================

One lane costs about 735 cells, and the rest of the block about 42,800. The
three corrector multipliers (about 11,500 cells), the sorter (about 5,600) and
the carry-save correlator lanes (167 flops each) make the block larger than
the planned 35,000 instances at any accepted LANES.

Decision: LANES = 17, the accepted value nearest 35,000. A search then takes
31,257 cycles from the swap to the result, within 32,768 (``test=search``
prints ``FIGURE search_cycles 31257``). The locked cell limit of 70,000 is met.
