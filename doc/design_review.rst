.. ----------------------------------------------------------------------------
.. design_review.rst    Findings of the architecture review and their fixes
.. ----------------------------------------------------------------------------

=================================
Ugrandite-TPK Design Review
=================================

1 Scope
=======

The architecture plan was reviewed before design work by reviewers who had only
the requirements and the plan. Each finding was worked as a concrete failing
case, and the plan and the Ugrandite-TPK Specification carry its fix. A second
reading of the plan against the requirements gave findings DR-13 to DR-17.
Testbench runs are named by their plusargs (``test=NAME``). Rows whose test or
run belongs to the first full pass to GDS say so.

2 Findings
==========

The table lists each finding with its severity, its fix and what covers it.

=====  ========  ===================================================  ===================================================  ===================================================
ID     Severity  Failing case                                         Fix                                                  Covered by
=====  ========  ===================================================  ===================================================  ===================================================
DR-1   high      A mux on test_mode and scan_en cuts the last shift   Each clock passes its own dlclkp, joined by an OR;   Controller simulation (tests/occ) sweeping scan_en
                 pulse to 16 ns when scan_en falls while scan_clk is  the tree mux is selected by test_mode alone. Each    edges at both functional periods. Routed-delay
                 high, and a rise in a high phase adds a 4 ns edge.   mode's SDC sets case analysis 0 on the unused gate.  runs at ss and ff come with the first pass to GDS.
DR-2   high      A readback after the search, with the hold set,      The clear is its own 512-cycle sweep after the       test=hold
                 returns zeros because the last pass cleared the      search and waits while the hold is granted.
                 bank.
DR-3   high      Frame buffers that drain only after they close       The drain follows the fill through port 1, one       test=workload (frames of 257, 300 and 351 tags at
                 lose about 52 of every 600 tags at 30 Mtag/s.        entry behind the write.                              30 Mtag/s), test=full
DR-4   high      With the epoch just below the coarse wrap, every     d is taken modulo 2^36 and read as signed before     test=wrap
                 tag after the wrap is out of range and the loop      the multiply by 418.
                 stops.
DR-5   high      A trunk to the load centroid with branches back to   Tree rooted at the controller with a northeast       Clock tree trial on the first floorplan
                 regions A to C needs 4.1 to 5.6 ns, over the 3.8 ns  spine and a padded near branch, clock pins of        (runs/cts-trial.rst); full tree with the first
                 target.                                              macros turned toward the root.                       pass to GDS.
DR-6   high      The histogram is never cleared after reset, so an    All four macros are cleared after core reset before  test=resets, test=hold; gate simulation from random
                 all-ones start ties all scores and X spreads.        the tag port accepts a tag.                          and all-ones memory contents.
DR-7   medium    Regions D, E and F were narrower than their macros   Regions redrawn with 60 um channels on every         CI floorplan check (scripts/check_floorplan.tcl),
                 plus channels on all pin-carrying edges.             pin-carrying edge.                                   global routing overflow at the first pass.
DR-8   medium    One word a cycle at 32 lanes uses all 32,768 cycles  Both macros read each cycle, 512-cycle passes, a    test=search prints search_cycles and asserts at
                 and leaves none for the pipeline.                    shadow register a lane.                              most 32,768.
DR-9   medium    The last increment of a dwell and the first search   Search, clear and host access start two cycles       test=forwarding
                 read meet on A[0]; a forward on the bin alone adds   after the swap; the forward compare includes the
                 into the wrong bank.                                 bank; the wrapper asserts on a same-word meeting.
DR-10  medium    A phase window that also drops beacons freezes the   The window applies to detector channels only.        test=tracking
                 loop once the error grows.
DR-11  medium    A reset of one side leaves the bridge toggles out    Both ends are cleared by either reset through        test=resets
                 of step, so a write is replayed or a read returns    synchronized handshakes; ERROR until both are out
                 stale data.                                          of reset.
DR-12  medium    Reset synchronizers on raw clocks see capture        Each synchronizer is a leaf of its own tree after    Capture-mode clocking check and removal slack with
                 pulses outside the controllers and miss removal by   its controller, bypassed in test mode.               the first pass to GDS.
                 1.5 ns.
DR-13  high      The score sum h[i] p[(i + k)] peaks at -k0, so the   The score is defined as sum h[i] p[(i - k)], so it   test=search with the frame starting at slot 100
                 packer's slot - OFFSET gives wrong positions and     peaks at the frame start k0.
                 frames for any start but 0 or 512.
DR-14  high      A pause longer than tau's range (0.8 ms) drops       An out-of-range tag starts repeated maximum-step     test=wrap (pause case)
                 every later tag, beacons too, for up to 687 s.       rebases; epoch_auto loads the epoch from the first
                                                                      tag.
DR-15  medium    With scan_en held constant in every mode, its setup  The shift mode leaves scan_en free with its 0 to     Shift-mode timing at ss and ff with the first pass
                 and hold at scan flops and scan clock gates are      16 ns budget.                                        to GDS.
                 never timed.
DR-16  medium    Sparse tags of consecutive frames released together  A 16-entry queue before the packer waits while a     test=sorter
                 close both buffers and the third tag is lost with    closed buffer drains; drops only when the queue is
                 the output FIFO empty.                               full.
DR-17  medium    A hold that arrives during the clear returns a       A hold is granted only between a swap and the start  test=hold
                 partly erased histogram with OKAY.                   of the clear; HIST reads without a grant get ERROR.
=====  ========  ===================================================  ===================================================  ===================================================
