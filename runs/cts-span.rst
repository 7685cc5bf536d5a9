.. ----------------------------------------------------------------------------
.. cts-span.rst    Tap groups limited in span
.. ----------------------------------------------------------------------------

=========================================
Run cts-span: tap groups limited in span
=========================================

Sign-off's electrical check on run pass15's final database found 277 pins
over the SDC's 0.5 ns slew limit at ss_100C_1v60; 128 of them are clock
pins (delay pads, clock gate copies and leaf buffers of the core tree).
The tree script groups registers under a tap by count alone (tap_group,
170), so in sparse rows a tap net spans far.

Routed tap nets
===============

On pass15's final database with its ss extraction, the half perimeter of
every net named ``*clk_tree_tap_*_net`` (taps and their leaf nets, 465 nets)
against the worst slew at its loads. Every clock pin over the limit lies on
one of four tap nets:

==========================  =====  ===============  ==========
Net                         Loads  Half perimeter   Worst slew
==========================  =====  ===============  ==========
core_clk_tree_tap_47_net    31     1,023 um         0.538 ns
core_clk_tree_tap_55_net    49     787 um           0.546 ns
core_clk_tree_tap_39_net    29     785 um           1.011 ns
core_clk_tree_tap_59_net    49     767 um           0.521 ns
==========================  =====  ===============  ==========

Nine more tap nets span over 700 um (up to 1,123 um) and stay under the
limit, at 0.30 to 0.45 ns. tap_39 is routed over 2,124 um (615 um of it on
met1 and 751 um on met2, though clock nets are given met3 and met4 in
global routing), with 0.405 pF of wire; on the tree database the placement
estimate gave its loads 0.293 ns. Why its detailed route runs so long on
the lower layers was not found.

Trials
======

flow/cts.tcl on pass15's placed database (6_place.odb) in a scratch build,
with tap groups also halved while their half perimeter exceeds tap_span:

=========  =========  ===========  ==============  ===============  ======================
tap_span   Core taps  Core         Core target at  Core setup at    Hold at ff after
                      branches     the tree stage  ss after repair  repair
=========  =========  ===========  ==============  ===============  ======================
none       64         25           4.076 ns        +0.141 ns        +0.052 ns (run pass15)
700 um     86         36           4.202 ns        +0.168 ns        +0.053 ns
400 um     147        64           4.668 ns        +0.065 ns        +0.050 ns
=========  =========  ===========  ==============  ===============  ======================

More taps put more than two taps on some spine stops, which then feed them
through branch inverters, a level more. At 700 um the four tap nets above
are split, and the core target rises by 0.126 ns; at 400 um by 0.59 ns.
tap_span is set to 700 um. The core insertion
target of 3.8 ns at ss was already missed (signoff/pending,
clock_insertion_core) and moves 0.126 ns further away: the slew limit is a
sign-off check on every pin, and no other change that reached these four
nets without a new level was found. Whether the split nets route under
the limit is known only after a whole run.
