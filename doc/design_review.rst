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
Findings DR-22 to DR-25 were found in the RTL after the block had been laid
out, and change the tracking loop's law and the reset crossings.
Testbench runs are named by their plusargs (``test=NAME``). Rows whose test or
run belongs to the first full pass to GDS say so.

2 Findings
==========

The table lists each finding with its severity, its fix and what covers it.

======  =========  ============================================  ============================================  ============================================
ID      Severity   Failing case                                  Fix                                           Covered by
======  =========  ============================================  ============================================  ============================================
DR-1    high       A mux on test_mode and scan_en cuts the last  Each clock passes its own dlclkp and the two  Controller simulation sweeping scan_en edges
                   shift pulse to 16 ns when scan_en falls       gated clocks are joined, so no select moves   at both functional periods (zero delay), and
                   while scan_clk is high, and a rise in a high  while a clock is high. Each mode's SDC sets   check-occ-delays with routed delays at ss
                   phase adds a 4 ns edge.                       case analysis 0 on the unused gate.           and ff (see DR-18).
DR-2    high       A readback after the search, with the hold    The clear is its own 512-cycle sweep after    test=hold
                   set, returns zeros because the last pass      the search and waits while the hold is
                   cleared the bank.                             granted.
DR-3    high       Frame buffers that drain only after they      The drain follows the fill through port 1,    test=workload (frames of 257, 300 and 351
                   close lose about 52 of every 600 tags at 30   one entry behind the write.                   tags at 30 Mtag/s), test=backpressure
                   Mtag/s.
DR-4    high       With the epoch just below the coarse wrap,    d is taken modulo 2^36 and read as signed     test=wrap
                   every tag after the wrap is out of range and  before the multiply by 418.
                   the loop stops.
DR-5    high       A trunk to the load centroid with branches    Tree rooted at the controller with a          Runs cts-tree, cts-slew and cts-span; check-
                   back to regions A to C needs 4.1 to 5.6 ns,   northeast spine and a padded near branch,     clocks on run pass16 gives core 4.165 ns
                   over the 3.8 ns target.                       clock pins of macros turned toward the root.  with 0.433 ns skew against 3.8 / 0.7 ns,
                                                                                                               listed open.
DR-6    high       The histogram is never cleared after reset,   All four macros are cleared after core reset  test=reset_core, test=hold; the bench also
                   so an all-ones start ties all scores and X    before the tag port accepts a tag.            passes from random and all-ones starts. Gate
                   spreads.                                                                                    simulation passes on run signoff-pass4 and
                                                                                                               on run pass16.
DR-7    medium     Regions D, E and F were narrower than their   Regions redrawn with 60 um channels on every  CI floorplan check; global-route overflow in
                   macros plus channels on all pin-carrying      pin-carrying edge.                            runs place-lanes17 and later.
                   edges.
DR-8    medium     One word a cycle at 32 lanes uses all 32,768  Both macros read each cycle, 512-cycle        test=search prints search_cycles (31,257 at
                   cycles and leaves none for the pipeline.      passes, a shadow register a lane.             17 lanes) and asserts at most 32,768.
DR-9    medium     The last increment of a dwell and the first   Search, clear and host access start three     test=forward
                   search read meet on A[0]; a forward on the    cycles after the swap; the forward compare
                   bin alone adds into the wrong bank.           includes the bank; the wrapper asserts on a
                                                                 same-word meeting.
DR-10   medium     A phase window that also drops beacons        The window applies to detector channels       test=tracking
                   freezes the loop once the error grows.        only.
DR-11   medium     A reset of one side leaves the bridge         Both ends are cleared by either reset         test=reset_core, test=reset_host, and make
                   toggles out of step, so a write is replayed   through synchronized handshakes; ERROR until  probes reset_phases (see DR-24)
                   or a read returns stale data.                 both are out of reset.
DR-12   medium     Reset synchronizers on raw clocks see         Each synchronizer is a leaf of its own tree   check-capture-clocking (0 offenders) and
                   capture pulses outside the controllers and    after its controller, bypassed in test mode.  removal slack (met) on run signoff-pass4 and
                   miss removal by 1.5 ns.                                                                     on run pass16 (11,002 sinks, 0 offenders;
                                                                                                               removal +0.215 ns at ss).
DR-13   high       The score sum h[i] p[(i + k)] peaks at -k0,   The score is defined as sum h[i] p[(i - k)],  test=search with the frame starting at slot
                   so the packer's slot - OFFSET gives wrong     so it peaks at the frame start k0.            100
                   positions and frames for any start but 0 or
                   512.
DR-14   high       A pause longer than tau's range (0.8 ms)      An out-of-range tag starts repeated maximum-  test=wrap (pauses beyond the range of tau)
                   drops every later tag, beacons too, for up    step rebases; epoch_auto loads the epoch
                   to 687 s.                                     from the first tag.
DR-15   medium     With scan_en held constant in every mode,     The shift mode leaves scan_en free with its   Shift-mode timing at ss and ff on run
                   its setup and hold at scan flops and scan     0 to 16 ns budget.                            pass16: met, the worst scan_en check being
                   clock gates are never timed.                                                                the busy gates' gating setup at +0.104 ns at
                                                                                                               ss (pass15 missed it by 0.005 ns, pass4
                                                                                                               missed SCE hold by 0.040 ns).
DR-16   medium     Sparse tags of consecutive frames released    A 16-entry queue before the packer waits      test=sorter
                   together close both buffers and the third     while a closed buffer drains; drops only
                   tag is lost with the output FIFO empty.       when the queue is full.
DR-17   medium     A hold that arrives during the clear returns  A hold is granted only between a swap and     test=hold
                   a partly erased histogram with OKAY.          the start of the clear; HIST reads without a
                                                                 grant get ERROR.
DR-18   high       With the free-running clock on a mux input    The free-running clock takes the functional   check-occ-delays, which compares every
                   of its own, capture pulses passed the gate,   gate, held open by test_mode low, and the     capture high and low time with the free-
                   an or2 and the other input, so the low        scan gate is closed by test_mode low. The     running clock's own at the controller and at
                   between the two pulses was 0.49 ns shorter    gated clocks are joined by a nand2 of clock   the earliest and latest leaf of each tree,
                   than the clock's own at ss, and the or2 took  inverters, whose edges are nearly equal.      with no allowance.
                   0.45 ns from every half-cycle SRAM read.
DR-19   high       scan_en low for one to three scan periods,    The window, once open, gives both pulses      Zero-delay controller simulation with
                   both edges inside the port budget, rose       whatever scan_en does, and opens on the       scan_en low one to three periods (the old
                   while a capture ran. The window was cut to    first sample that sees the scan side closed.  window fails it), and the crossing runs of
                   0 or 1 pulse, and func_busy fell 0.245 ns     u_busy_latch, cleared by func_busy while      check-occ-delays: on run pass11 two pulses
                   before the scan gate's clock edge at ss       scan_en is high and set in a scan_clk high    on every request at ff, and at ss failures
                   (run pass8 crossing runs, 27 GATE setup       phase, reopens the scan side half a scan      on setup/hold hits at u_scan_latch; on run
                   misses in run occ-routed).                    period before the gate latches.               pass14's routed database before its ECO, 16
                                                                                                               of 9,750 core requests at ss gave
                                                                                                               u_busy_latch a 0.187 ns reset pulse (DR-21).
                                                                                                               On run pass15's final database, with DR-21's
                                                                                                               latch, all 12 runs pass at ss and ff.
DR-20   medium     u_busy_latch has no state until a scan_clk    u_busy_latch also opens while test_mode is    Zero-delay controller simulation and the
                   high phase, and the scan gate takes its       low (u_busy_gate, an or2b) and its D is tied  bench pass with the change. On run pass14's
                   output, so the first shift pulse after        high, so it is set when test_mode rises as    tree netlist the shift simulation read the
                   test_mode rises is undefined (found by the    the block is prepared for test (commit        first bit of every chain as unknown: the
                   gate-level shift simulation, run pass11).     701bf3a).                                     bench gave no functional clock edge before
                                                                                                               scan_en rose, so the controllers' unreset
                                                                                                               func_busy reset the latch to an unknown.
                                                                                                               With eight functional cycles first (commit
                                                                                                               6d684ac, and the integration notes require
                                                                                                               them) all eight chains pass over two
                                                                                                               lengths, on pass14's tree netlist and on run
                                                                                                               pass15's final netlist (scan-shift).
DR-21   medium     u_busy_latch's reset was the NAND of          The reset is func_busy alone, and the latch   Zero-delay controller simulation: the same
                   func_busy and scan_en, two inputs             is also open while scan_en is low             counts as before in all eight runs. check-
                   asynchronous to each other, so a scan_en      (u_busy_gate, now a nand3b of scan_clk,       occ-delays on pass14's routed database with
                   rise as func_busy fell gave it a 0.187 ns     test_mode and scan_en), so it is set again    both controllers patched so: 12 of 12 runs
                   low pulse, under the latch's minimum width    as soon as a capture ends with scan_en low.   pass. On run pass15's final database, the
                   (16 of 9,750 core crossing requests at ss,    The race then falls between the reset's       first run of the flow with the change: 12 of
                   check-occ-delays on run pass14's routed       release and the latch's closing edge, where   12 runs pass at ss and ff, and check-clocks'
                   database).                                    either outcome is specified behaviour.        shift port skew counts both latches from
                                                                                                               scan_clk's falling edge.
DR-22   high       A beacon read before a COEF_APPLY, a loop     The corrector brings out each beacon's set    test=tracking: COEF_APPLY swept across a
                   update or a rebase switched the sets was      index, and the loop takes a beacon only when  beacon, two equal beacons 4 to 40 tdc_clk
                   taken once the switch cleared the pending     it equals the active set. Otherwise it is     cycles apart, and a beacon behind a rebase
                   state, so its residual under the old set      counted and its residual is not used.         trigger; each outcome is the set alone or
                   was subtracted from the new set (8 of 8                                                     the set updated with its own residual (all
                   applies within 40 ns of a beacon).                                                          three fail on the RTL before the fix).
DR-23   high       At LOOP's reset gains the a1 step moved the   The a1 step pivots at the beacon's tau, so    test=tracking: forty beacons 1.5 us apart
                   phase at a beacon by r tau / 2^ki, so the     a0 also takes tau x I, and the gain depends   from tau -2,000,000 to +445,000 bins, 0.08
                   loop gain was above 2 beyond 171 ns after     on the beacon interval alone. LOOP resets to  slot off, LOOP at reset: the residual
                   the epoch and negative before it, and the     ki 16, inside the stated bound                matches the model and settles to 0 (the RTL
                   residual grew from 20 to 120 phase steps.     0 < D 2^-ki < 4 - 2^(1-kp).                   before the fix ends at -127, 110, -76).
DR-24   high       The bridge's link resets cleared the other    Each end takes the other's reset state as     make probes, reset_phases: 32 resets at
                   domain's logic at any point of a cycle, so    data through a synchronizer, so each link     random phases in mid-traffic, asserting that
                   a CTRL write at hresetn could load some       reset asserts and releases at its own clock   every link reset changes only at its clock's
                   bits, and a read at core_rst_n could end      edges; toggles are cleared only while the     edges (80 changes off the edge before the
                   OKAY with part of its data.                   far detector is held.                         fix, none after); test=reset_host,
                                                                                                               test=reset_core.
DR-25   high       The tag FIFO's link resets changed the read   A four-phase clear handshake between the      make probes, reset_phases: the same
                   pointer and valid under the corrector's       FIFO's sides, with link reset registers on    assertion on the FIFO's link resets, the
                   first stage, and the TDC counters' enables,   each side's own clock; the count              corrector's FIFO valid and data and the
                   inside a cycle, so a tag of two entries'      synchronizers keep their clear from the TDC   counters' enables; test=reset_tdc and
                   bits could be corrected and a count could     reset.                                        probes reset_tdc.
                   jump.
======  =========  ============================================  ============================================  ============================================
