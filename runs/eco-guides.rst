.. ----------------------------------------------------------------------------
.. eco-guides.rst    Guides of the nets that the ECO's last pass routes
.. ----------------------------------------------------------------------------

========================================================
Run eco-guides: a full global route for the ECO's pass 4
========================================================

Run pass14's ECO pass 4 routed slowly: its detailed route went from 15,569
violations in the first iteration to 652 after eleven, at ten minutes or
more an iteration, and had not ended when its session stopped
(runs/pass14.rst). The same slow pass 4 was seen in run eco-scaled. Run
eco-guides looked for the cause on pass14's own databases (8_eco_3.odb and
the extraction of pass 4, in a scratch build folder), with OpenROAD on six
threads beside run pass15, on 24 December 2026.

Cause
=====

A scratch session read 8_eco_3.odb, disconnected and reconnected every
terminal of the 642 nets that passes 2 and 3 leave unrouted, as the ECO
does, and ran the incremental global route between
``global_route -start_incremental`` and ``-end_incremental``. The router
reported ``rerouting 0 nets`` and ``Routed nets: 0``: in a session of its
own, the incremental global route reroutes only nets whose cells it saw
change in that session. Of the 642 nets, 399 kept the guides they had before
passes 2 and 3 changed them, and 243 had none. The ECO gives a net without a
guide a box over its pins, grown round any SRAM that the box crosses, and
also takes the guides off nets whose guides are over three times their
span plus 100 um.

Trials
======

Pass 4 of the ECO (flow/eco.tcl of commit 514fc7e, ``ECO_PASS=4``) on the
same inputs, changed only where the nets get their guides:

======================================  ===============  ============================  =============================
Guides of the nets to route             Box guides       Detailed route                Time to a clean route
======================================  ===============  ============================  =============================
as in pass14 (incremental only)         408 (173 round   15,569 in iteration 0; 652    not reached (over 100 minutes
                                        SRAMs)           after 11                      of routing)
full global route, detours boxed        47 (28 round     9,789; 948; 611; 77; then     stopped in iteration 4 after
                                        SRAMs)           over 30 min at 66 to 77       over 30 minutes into it
full global route, its guides kept      0                9,214; 856; 589; 26; 4; 4; 0  1,532 s from the global route
======================================  ===============  ============================  =============================

Each trial also rerouted the 3,011 wires that hold extended points (see the
comment in route_changes). The full global route took 80 s in the second
trial. The second trial was stopped by hand.

Flow change
===========

Commit c0f4209: where the incremental global route leaves any net that
the pass is to route without a guide, the pass runs a full global route,
and keeps its guides for every net; the detour test and box guides stay
for a pass whose nets all have guides. The router also writes its
violations every fifth iteration, so that a slow route shows which rules
it breaks before it ends. Run pass15's ECO is the first to run with it.

Not done: the effect of the full global route's guides on the slew of the
rerouted nets, which the last pass does not repair again; the pass's
after-ECO table and the sign-off electrical check on the resulting database
show it.
