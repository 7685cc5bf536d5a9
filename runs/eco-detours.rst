.. ----------------------------------------------------------------------------
.. eco-detours.rst    ECO trial: guides kept through the full global route
.. ----------------------------------------------------------------------------

=================================================
Run eco-detours: the ECO's detours and their guides
=================================================

Run eco-detours is the ECO stage (flow/eco.tcl of the working tree, all six
passes, extraction and report sessions as flow/flow.mk runs them, 8
threads) on run pass16's routed database (build/flow/8_route.odb of that
run, made by commit d6ac24f), in a scratch folder. It was started on 24
December 2026 at 18:02 UTC, after two earlier trials of the same stage
that were stopped in their third pass (below).

Cause
=====

Most of the 158 pins over the slew limit after pass16's ECO lie on nets
that its routing passes detoured (runs/pass16.rst). When the incremental
global route of a pass leaves a net to route without a guide, the ECO runs
a full global route, which gives every net in the block a new guide, and
the detailed router follows the guides of every net it routes or rips up
again. The full route detours nets through the congested channels:
net43298, 284 um between its pins in the channel between the frame
buffers, was 316 um routed after the route stage and 1,951 um after
pass16's ECO pass 1, round the north of frame_buf1. repair_design judges
nets on Steiner trees that do not see such a detour, so pass16's last pass
found 40 nets over the limit and buffered 3.

Changes tried
=============

=======  =================================================  =============================
Trial    Change                                             net43298 after pass 1
=======  =================================================  =============================
pass16   (none: every net takes the full route's guides)    1,951 um
1        nets with extended points keep their old guides    1,856 um (stopped in pass 3)
2        every net not to route keeps its old guides         1,856 um (stopped in pass 3)
3        every net keeps its guides, from the route stage   316 um
         or the pass's incremental global route, unless
         they miss one of its pins; only nets without a
         guide (110 in pass 1) take the full route's
=======  =================================================  =============================

net43298 was itself a net to route in pass 1 (repair had changed its
cells), so only trial 3 kept it on its incremental guide. Each trial also
buffers a load still over the limit on a routed net whose route from its
driver is over 300 um, at the middle of that route (8 buffers in pass 1 of
trial 1, 0 in pass 2, 3 in pass 5 of trial 3).

Trial 3, pass by pass
=====================

From the trial's logs and reports/8_eco.txt, beside pass16's own ECO on
the same database. The trial shared the machine with another run of 8
threads, so its times are long.

==========  ==========================================  ==========================
Pass        Trial 3                                     pass16
==========  ==========================================  ==========================
1 (func)    110 nets without guide, 61 nets to route    104 without guide; clean
            whose guides missed a pin; 78,816 nets      in 946 s
            kept their guides; clean in 1,520 s
2 (shift)   141 slew violations found on pass 1's       172
            routed extraction
4 (func)    108 of 329 nets without guide, 92 whose     clean in 871 s
            guides missed a pin; clean in 1,158 s
5 (shift)   68 slew violations found on pass 4's        89
            routed extraction, 3 detour buffers
6 (capture) 37 slew violations found, 0 detour buffers  40; clean in 807 s,
            (their nets unrouted yet); clean in         antenna rounds on 43 and
            1,131 s, antenna round on 28 nets, then     1 nets
            none
==========  ==========================================  ==========================

After the ECO (extracted parasitics, ss setup and slew, ff hold):

==================  ==========  ==========
Figure              Trial 3     pass16
==================  ==========  ==========
func setup, ss      +0.039 ns   +0.026 ns
func hold, ff       +0.054 ns   +0.057 ns
shift setup, ss     +0.128 ns   +0.103 ns
capture hold, ff    +0.051 ns   +0.051 ns
slew pins, ss       148         158
worst slew, ss      0.698 ns    1.049 ns
==================  ==========  ==========

What is left
============

Of the 148 pins (report_check_types on the trial's database with its
extraction), 110 are antenna diode pins and 9 histogram read data register
D pins, on about a dozen nets of one shape: a buf_12 or buf_16 repeater
that repair put in pass 5 near a histogram macro's dout1 buffer on its top
edge, driving one read data register below the macro's bottom edge over
235 to 662 um of wire, with up to 11 diodes beside the register (0.50 to
0.70 ns at the load). Repair placed those repeaters on Steiner trees that
run straight over the macro, and pass 6 routes their nets round it; no
later pass repairs them. The rest are 13 rec_data ports (output buffers
750 um from their pins), 10 core spine and branch pins (one clkinv_16 spine
stop on eight branch inverters) and 6 single pins.

The change keeps the guides and adds the detour buffers (commit a9f7e5c).
It has not been through a whole run.
