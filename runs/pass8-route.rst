.. ----------------------------------------------------------------------------
.. pass8-route.rst    Clean-checkout build of commit dec6eec to the ECO stage
.. ----------------------------------------------------------------------------

===========================================================
Run pass8: a clean checkout built through make to the ECO
===========================================================

Pass8 is `make signoff SIGNOFF_FLAGS=--record THREADS=8` started in a fresh
clone of commit dec6eec with an empty build folder, the first build of the
whole flow through make in one go: synthesis, floorplan with the blocked part
rows above the macros' top edges (commit 5632a7c), scan, power grid,
placement, clock trees, global routing without ALLOW_OVERFLOW, detailed
routing and the ECO stage. Figures from the stage reports (``reports/*.txt``);
setup at ss_100C_1v60, hold at ff_n40C_1v95, func mode.

=====================  ============  ============  ===========  ========  ============
Stage                  Setup WNS     Setup TNS     Hold WNS     Overflow  Cell area
=====================  ============  ============  ===========  ========  ============
place (GRT estimate)   -0.332 ns     -0.77 ns      +0.058 ns    0         801,063 um2
clock tree             +0.152 ns     0.0           +0.066 ns    -         888,661 um2
global route           -0.492 ns     -4.63 ns      +0.055 ns    0         888,661 um2
routed, extracted      -0.046 ns     -0.05 ns      +0.057 ns    -         -
=====================  ============  ============  ===========  ========  ============

The global-route figures equal those of run pass7-grt (the same flow and
floorplan rebuilt by hand), so the stages repeat at a fixed thread count.
Global routing took 166 s against 1,414 s in pass4, since it no longer
iterates on overflow. Detailed routing ended with 0 violations (4,843 s on
twelve threads); its antenna repair inserted 5,355 diodes for 1,290
violations in round one and 152 for 87 in round two. The routed database's
first extraction (the ECO stage's pass-1 report) gives func setup -0.046 ns
on 2 endpoints at ss and 2,616 pins over the slew limit, against -0.256 ns
and 2,725 pins on pass6 before its ECO.

Core clock tree at the tree stage (placement parasitics, ss): latest rising
sink 3.927 ns (u_histogram.host_macro_data), latest falling 4.029 ns
(u_corrector multiplier), so the falling edge still arrives 0.10 ns after
the rising one.

The RTL of this run is that of commit dec6eec; the histogram's read data
register of the commit that adds this record is not in it.

The ECO stage's four passes (func, shift, capture, func) each ended with 0
router violations; the last pass needed three antenna rounds (3,461 s in
all, pass 1 807 s). Its stage report (reports/8_eco.txt), on the extracted
routed database before and after:

=======  ===================  ==================  ===============  ===========
Mode     Setup WNS, ss (ns)   Hold WNS, ff (ns)   Slew pins, ss    Cap pins
=======  ===================  ==================  ===============  ===========
func     -0.046 to -0.062     +0.057 to +0.043    2,616 to 546     0 to 0
shift    -2.373 to met        -0.009 to +0.043    2,616 to 546     4 to 0
capture  -0.046 to -0.062     +0.019 to +0.051    2,616 to 546     4 to 0
=======  ===================  ==================  ===============  ===========

Func and capture setup end with one failing endpoint (two before).
The last setup repair names a din0 pin of hist_b1 as its worst endpoint
(din0[7], on its own estimate), the same half-cycle read-modify-write as in
run signoff-pass6, which the histogram's read data register of commit
ce1ffdb removes. The 546 slew pins include the test_mode
net, which the ECO change of commit 71431b5 lets repair see; neither change
is in this run.

Sign-off
========

The make target then built the views and ran `signoff run signoff/tpk.toml
--record` in the same clone (1,792 s for the slowest check, drc): SIGNOFF
FAIL. By check:

===========================  ==============================================
Check                        Result on pass8
===========================  ==============================================
design, size, structure,     pass
coverage, bench, placement,
grid, parasitics, corners,
constrained, clocks, sdc,
exceptions, macros, power,
lvs, routing, ir, gatesim,
mutants, goals
slack                        open: func and capture setup -0.062 ns at ss,
                             1 endpoint, hist_b1 dout1[22] to din0[20];
                             shift met; hold met (+0.043 ns)
electrical                   open: 546 slew pins at ss, 85 at tt, 42 at ff;
                             worst 3.124 ns at u_hclk_reset.u_bypass/S, the
                             test_mode net; capacitance met
equiv, rtl, crossings,       fail only on stale rows of commit dec6eec's
antenna, drc                 pending list: nothing fails under them; the
                             kit's DRC deck finds no violation
rebuilt                      fail: the committed views were pass6's
===========================  ==============================================

The figures that `--record` wrote are in runs/signoff.csv (setup -0.0617 ns,
hold +0.0428 ns, 911,359 um2 of cells, 135.7 mW). The committed views and the
picture runs/route.png were then taken from this run's build (make views;
the picture by flow/picture.py from its GDS).

The project's own checks, run on the same final database with the scripts of
commit ce1ffdb (check-occ-delays with the extraction that keeps gates shared
between the controllers):

=======================  ====================================================
Check                    Result on pass8
=======================  ====================================================
check-utilization        pass: 46.03% at the floorplan, 52.34% final
check-capture-clocking   pass: 10,715 sinks, 0 offenders
scan-shift               pass: eight chains of 1,335 or 1,336 flops
check-clocks             fail: core_clk insertion 4.044 ns against 3.8 ns,
                         skew 0.571 ns; tdc_clk 2.596 / 0.309 ns and hclk
                         2.537 / 0.073 ns pass; clock pin slew at tt 139 ps
                         worst, none over 150 ps; shift spread 0.370 ns
check-occ-delays         fail: 8 of 12 runs pass (both controllers, 160 ns
                         runs, ss and ff); the four crossing runs (scan_en
                         low one to three periods while func_busy is high)
                         miss 1,216 and 1,934 of 7,800 TDC requests and
                         2,940 and 3,229 of 9,750 core requests at ss and ff
=======================  ====================================================

check-reset-x is an RTL simulation and passed on commit ce1ffdb.
