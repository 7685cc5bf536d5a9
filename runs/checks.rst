.. ----------------------------------------------------------------------------
.. checks.rst    Own checks seen to fail on a bad input
.. ----------------------------------------------------------------------------

=============================
Own checks against bad inputs
=============================

Each check that the project writes was run once on a bad input and failed.

Clock controller simulation
===========================

``bash tests/occ/run.sh`` sweeps the scan_en fall and rise in 0.5 ns steps
across a full scan_clk period and a full functional period, at 10 and 12.5 ns,
with scan_clk running and quiet, on the RTL with zero-delay kit cell models.

::

    OCC func_period 10.0 ns, scan_clk running, fault none: 1600 requests, 0 failed, 3200 functional and 8000 scan pulses, functional mode 0 misses
    OCC func_period 12.5 ns, scan_clk quiet, fault none: 2000 requests, 0 failed, 4000 functional and 10000 scan pulses, functional mode 0 misses
    PASS clock controller simulation

``bash tests/occ/run.sh --bad`` builds the controller with a clock mux selected
by scan_en, and with a three-pulse window. Both are caught:

::

    MISS high phase too short at 287.500 ns (phase 0.1, fall 0.2, rise 20.2)
    OCC func_period 12.5 ns, scan_clk running, fault mux: 2000 requests, 2000 failed, 25600 functional and 10000 scan pulses, functional mode 20 misses
    OCC func_period 12.5 ns, scan_clk running, fault window3: 2000 requests, 2000 failed, 6000 functional and 10000 scan pulses, functional mode 0 misses

The sweep also samples both gate enables at every falling edge of func_clk
and fails if the scan gate's enable is high while the functional gate's is.
It was run on a copy of the controller whose func_busy rises only with the
window (``func_busy <= capture_window``). The copy gives the same pulses on
every request, because at either period no scan_clk edge falls in the
window's first cycle, but it leaves the scan gate enabled in that cycle
whenever scan_en has already risen again. Only the runs with scan_en low for
one to three periods fail:

::

    MISS scan gate enabled in the window at 340.000 ns (phase 0.1, fall 0.2, rise 0.2)
    OCC func_period 10.0 ns, scan_clk running, scan_en low 1 to 3 periods, fault none: 3840 requests, 880 failed, 7680 functional and 17920 scan pulses, functional mode 0 misses
    OCC func_period 12.5 ns, scan_clk quiet, scan_en low 1 to 3 periods, fault none: 4800 requests, 1536 failed, 9600 functional and 21424 scan pulses, functional mode 0 misses
    FAIL clock controller simulation

With scan_en held low for the 160 ns that the Ugrandite-TPK Integration Notes
require (section 5), scan_en is still low in that cycle and the copy passes.
The change is therefore not visible at the clock output under the tester's
stated timing.

The simulation has no cell or wire delays yet. The runs with routed delays at
ss and ff come with the first routed database.

Floorplan check
===============

``scripts/check_floorplan.tcl`` passed 16 of 16 checks on the placed database
of run place-lanes32. flow/fault_macro.tcl writes a copy with hist_b1 turned
to R0 and moved 30 um north, and the check then fails five items:

::

    FAIL macro_keepout          hist_b1 north 35.7 um
    FAIL macro_top_edge         top edges 0.8 um above a multiple of 6.9 um
    FAIL macro_orientation      hist_a0 R0, hist_a1 R0, hist_b0 MX, hist_b1 R0, frame_buf0 R0, frame_buf1 R0, out_fifo_lo R0, out_fifo_hi R0
    FAIL macro_legal            u_histogram.hist_b1.u_macro has orientation R0, not one of {MX R180}
    check_floorplan: 5 checks failed on build/flow/6_place_fault.odb
