.. ----------------------------------------------------------------------------
.. pass11-route.rst    Clean build of the macro top edges at 0.58 um
.. ----------------------------------------------------------------------------

======================================================
Run pass11: clean build with the macro top edges moved
======================================================

Pass11 is `make signoff SIGNOFF_FLAGS=--record THREADS=8` in a fresh clone
of commit 66e2ead: the macros' top edges 0.58 um above a gcell boundary and
the overflow read from the router's final table (run pass11-grt), on the RTL
of runs pass9 and pass10 (the histogram's read data register of commit
ce1ffdb and the clock controllers of commit f47af75). The placement stage
shared the machine with a CI run.

=====================  ============  ============  ===========  ========  ============
Stage                  Setup WNS     Setup TNS     Hold WNS     Overflow  Cell area
=====================  ============  ============  ===========  ========  ============
synthesis              -             -             -            -         55,793 cells
place (GRT estimate)   -0.094 ns     -0.14 ns      +0.063 ns    0         806,540 um2
clock tree             +0.080 ns     0.0           +0.054 ns    -         893,700 um2
global route           -0.407 ns     -4.88 ns      +0.011 ns    0         893,700 um2
=====================  ============  ============  ===========  ========  ============

The setup figures are those of core_clk, the hold figures those of the
register clock groups (the overall hold figure is the -1.1 ns removal view
at u_core_occ.u_busy_latch/RESET_B of run pass10). At global route tdc_clk
missed too, by 0.186 ns (TNS -0.37 ns), for the first time in these runs.

Worst paths at global route (ss)
================================

- core_clk, -0.407 ns: offset[0]_reg to u_packer.open_frame_next[21]_reg,
  through the packer's candidate_position adder (maj3_1 cells at 0.76 to
  0.91 ns each) and 1.3 ns of buffers on one long net between them.
- tdc_clk, -0.186 ns: u_tag_fifo.u_write_pointer_sync.d[1]_reg to the GATE
  pins of clock_gate_copy_18 and u_tag_fifo.g_entry[8].u_gate.u_gate, whose
  shared enable net runs through nine clkbuf_2 wire buffers (2.9 ns).

Detailed routing, first attempt
===============================

The route stage of commit 66e2ead (global-route adjustments met1 0.35,
met2 0.25) routed clean: 0 violations after its first detailed route (19
minutes on twelve threads). check_antennas then found 669 nets over the
rule; the repair inserted 4,601 diodes and legalization moved 498 cells. The
next detailed route started from 29,369 violations and was at 5 (3 met1
and 2 met2 shorts) after 45 iterations, its stubborn-tile iterations taking
18 minutes each. It was stopped there, with no database written.

On the same tree database, global route with the placement's adjustments
(met1 0.45, met2 0.35) gave an overflow of 0 in the router's final table and
core setup -0.417 ns (trial w1 of run pass11-grt). Run pass8 had routed clean
with those adjustments after 5,355 diodes. Commit 97e2685 returned global
routing to them, and the run was taken up again from global route in the
same clone; whether the tighter adjustments caused the stall is not known.

Detailed routing, taken up again
================================

Global route of commit 97e2685 on the same tree database: core setup
-0.417 ns (TNS -5.22 ns), tdc_clk -0.162 ns (TNS -0.32 ns), hold +0.021 ns,
overflow 0 in the router's final table. The first detailed route ended with
0 violations again. Antenna round 1 found 759 nets over the rule and
inserted 4,973 diodes; the detailed route after it went from 28,840
violations to 0 in about 70 minutes (against a stall at 5 with the tighter
adjustments). Antenna round 2 found 52 nets and inserted 143 diodes, and its
detailed route also ended with 0 violations. The route stage took 9,270 s
on twelve threads in all.

The ECO stage's first extraction of the routed database (reports/8_eco.txt,
func constraints, before any repair):

=======  ======  ===========  ==========
Mode     Corner  Check        WNS
=======  ======  ===========  ==========
func     ss      setup        +0.070 ns
func     ss      hold         +0.116 ns
func     ff      setup        +4.381 ns
func     ff      hold         +0.015 ns
=======  ======  ===========  ==========

No setup endpoint fails at ss on the extracted routed database, against
-0.417 ns at global route and -0.046 ns on pass8's first extraction. 3,159
pins are over the 0.5 ns slew limit at ss and no pin over its capacitance
limit; the worst slews (4.0 to 5.2 ns) are on the test_mode net, at the
reset synchronizers' bypass muxes, the clock controllers' enables and their
antenna diodes, which the ECO's repair of commit 71431b5 is to reach.

ECO pass 1 (func) ended with 0 router violations (its detailed route 1,519
s). Pass 2 (shift) stopped at its placement check (DPL-0033): repair had
resized u_core_occ.busy_reset_n's nand2 from _1 to _2, the cell was FIRM
(as are 531 cells of the database, the controllers' among them), so the
ECO did not free it for the legalizer, which left it over its locked
neighbour u_core_occ.scan_free's nand3 (found by rerunning the pass with
check_placement -verbose). The ECO now frees a resized FIRM cell for
legalization and makes it FIRM again after; pass 2 rerun with that change
on the pass-1 database passed the placement check. The ECO was not run
again to its end, so pass 11 has no ECO, views or sign-off figures.

A side trial on this global-route database repaired antennas at global
route instead (repair_antennas, ratio margin 30, five iterations): the
router's own estimate went from 1,365 violations to 4 with 4,406 diodes in
140 s. Its detailed route was stopped at the first iteration to free the
cores for the run, so how many violations check_antennas would have found
after it is not known.
