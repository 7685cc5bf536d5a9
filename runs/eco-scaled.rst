.. ----------------------------------------------------------------------------
.. eco-scaled.rst    ECO of the box guides and the scaled second repair
.. ----------------------------------------------------------------------------

===========================================================
Run eco-scaled: the ECO of commit cd96fe3 on pass12's route
===========================================================

Run eco-scaled took the routed database of run pass12 (a fresh clone of
commit df09d70, built by make from empty up to the detailed route) through
the ECO of commit cd96fe3: box guides for nets that the incremental global
route detours (3936d08), a buffer at an input port that is itself over the
slew limit, and repair_design run a second time on the estimate's wire
resistance times 5 and capacitance times 1.8 (both from 701bf3a on). The
passes ran in a clone of cd96fe3 as make's ECO loop runs them (an
extraction session, then a repair session, for each of func, shift,
capture and func), started outside make on six threads (ECO_THREADS=6), since
the clone's settings differ from pass12's and make would have built again
from the placement. The database keeps df09d70's RTL and front end, so
the busy latch, controller scan_en delay and scan port buffers of commit
701bf3a are not in it.

Calibration
===========

On pass11's final database (signoff run's 593 slew pins at ss outside the
clock pads), the extracted slew against the placement estimate, as the
median ratio with the 10th and 90th percentiles:

=============================  ================  ===================
Estimate                       Pins over limit   3,006 ordinary pins
=============================  ================  ===================
met2/met3 mean (the flow's)    2.55 (1.69-3.47)  1.01 (0.97-1.06)
met1/met2 mean                 2.50              not measured
R x3, C x1.5                   1.71 (1.23-2.38)  0.88
R x5, C x1.8                   1.34 (1.00-1.87)  0.81
R x7, C x2                     1.10 (0.86-1.54)  0.77
=============================  ================  ===================

The ordinary pins are all input pins on the nets of buf_6 and buf_8
drivers (the first 3,006 found). The ratio on the nets over the limit is
their routing, not the layer RC: over 97 of those nets (clock nets left
out), the summed segment resistance in the SPEF is 7.0 times the
estimate's for their half-perimeter at the median (3.1 to 10.7 from the
10th to the 90th percentile), and the net capacitance 2.2 times (1.6 to
3.3). repair_design on pass11's final
database with R x5 and C x1.8 put 202 buffers on 200 nets and resized 22
cells (wire55505/A from 2.376 to 0.183 ns on the estimate); with R x7 and
C x2, 238 buffers on the same 200 nets.

ECO passes
==========

=========  ======================================  =====  =======  ==============
Pass       repair_design (normal, then scaled)     Cells  Nets to  Detailed route
                                                          route
=========  ======================================  =====  =======  ==============
1 func     1,036 nets: 750 resized, 313 buffers;   1,157  2,713    6,912 s, 21
           78 nets: 76 buffers                                     iterations
2 shift    208 nets: 72 resized, 42 buffers;       264    513      deferred
           106 nets: 104 buffers
3 capture  15 nets: 1 resized, 7 buffers;          17     540      deferred
           8 nets: none changed
=========  ======================================  =====  =======  ==============

Pass 1 of run pass12, with the ECO of df09d70, made 1,081 cells and 2,567
nets to route. With box guides, pass 1 unguided 278 detoured nets and
gave 433 unguided nets a guide; its detailed route needed 21 iterations on
six threads, with three other runs on the machine.

Scaled from the start (the first version of cd96fe3's change), pass 1
made 1,146 buffers on 829 nets, and its detailed route still had 4,052
violations in its fourth iteration; that version was stopped and replaced
by the second repair.

Extracted after pass 1 (the extraction of pass 2), 545 pins were over the
slew or capacitance limit at ss in func: 375 of them antenna diode pins,
mostly on scan links (for example u_histogram.forward_count[66]_reg/SCD
and eleven diodes on its net at 2.16 ns), which func's case analysis on
scan_en leaves out of that pass's repair; 23 at the clock pads; the rest
on ordinary nets.

Pass 4 (func) routes what passes 2 and 3 left (544 nets, 118 of them
unguided for detours). Its detailed route went from 10,826 violations to
773 by its tenth iteration and then rose to 1,438, about two hours in,
when this record was written; no ECO table or slew count of the whole ECO
exists from this run. The run was then stopped, to leave the machine to run
pass13's ECO.
