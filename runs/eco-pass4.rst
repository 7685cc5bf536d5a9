.. ----------------------------------------------------------------------------
.. eco-pass4.rst    ECO guides around the SRAMs, tried on pass4
.. ----------------------------------------------------------------------------

=================================================
Run eco-pass4: guides for leftover nets, pass 1
=================================================

In run eco-first the ECO router ended with 535 violations, 520 of them on
seven nets. The incremental global route leaves some nets that repair made
without guides, and the ECO script gave each of those one box over its pins
on met1 to met4. Where the box crossed an SRAM the router ran the net through
the macro's own met1 to met3 obstructions and shorted there.

The script (commit 95424f0) now gives such a net the whole box on met4 only,
and on met1 to met3 the box less each SRAM that it crosses, keeping the
macro's outer gcells for pin access. Only the first pass (func) was run, on a
copy of the routed database of run signoff-pass4, on eight threads while two
other flow runs shared the machine:

::

    eco: 1180 new or resized cells
    eco: 3058 nets to route
    eco: 161 nets without guides given one, 11 of them clipped at SRAMs
    eco: pass 1 (func), 26 routing violations left

The table compares the first pass of both runs.

====================================  =============  ==============
Figure                                eco-first      eco-pass4
====================================  =============  ==============
Nets routed                           2,820          3,058
Nets without guides                   128            161
Router violations, 30 iterations      149            26
Nets holding them                     not counted    2
====================================  =============  ==============

The 26 violations lie on two nets (net55229 at the east edge of frame_buf0,
net55105 inside the outer gcells of out_fifo_lo), whose guides kept those
macros' outer gcells although neither net has a pin on them. The script now
keeps a macro's outer gcells only in the guides of its own nets, and every
pin keeps its own gcell. That change has not been run on its own; its first
run is the ECO stage of the next full pass.

The pass took 2 h 10 min, most of it in 30 router iterations that stayed
between 26 and 64 violations from the eighth on, on a machine loaded with
about 24 threads on 15 cores. Passes 2 to 4 and the timing after the pass
were not run.
