.. ----------------------------------------------------------------------------
.. signoff-pass6.rst    Third routed database, ECO and sign-off run
.. ----------------------------------------------------------------------------

==================================================
Run signoff-pass6: rebuilt, repaired by the ECO
==================================================

Pass6 was built with make from synthesis to detailed routing with the flow,
RTL and constraints of commit 94a29a8 (controller wiring fix, and2_0 kept
out), global routing with ALLOW_OVERFLOW=1 (overflow 119, run grt-overflow).
The ECO stage of commit 4d2560a ran its four passes on the routed database,
and the cleanup of nets shorted to the SRAMs that commit cb99337 added to the
last pass was run alone on its result, since the pass had started before the
step was written. The final stage, `make views` and the sign-off run
(`signoff run signoff/tpk.toml --record`) followed on commit cb99337's
scripts, with the views that commit dec6eec holds in views/. The
stages after global routing were run directly rather than through make,
because the floorplan had changed since (commit 5632a7c) and make would
have started again from the floorplan.

The ECO's stage report (reports/8_eco.txt), ss setup and ff hold:

==========  =================  =================  ====================
Mode        Setup WNS, ss      Hold WNS, ff       Slew pins over, ss
==========  =================  =================  ====================
func        -0.256 to -0.259   -0.034 to +0.056   2,725 to 509
shift       met                met (+0.056)       509
capture     -0.259             met (+0.044)       509
==========  =================  =================  ====================

The router ended the ECO's last pass with 466 violations, all on six nets
that it had run into SRAMs (five of them repair nets whose guides crossed a
macro). The cleanup took those nets' wires and guides off, guided them round
the macros and routed again: 0 violations, and one antenna violation
repaired in one round.

Sign-off (build/signoff/full, figures in runs/signoff.csv of commit
b18cf8e) against run
signoff-pass4:

==========================  =======================  =========================
Check                       signoff-pass4            signoff-pass6
==========================  =======================  =========================
equiv, crossings, rtl       fail (wiring)            pass
antenna                     4 nets                   pass
routing, lvs, gatesim       pass                     pass
slack                       -0.409 ns func, capture  -0.259 ns func, capture
                            -24.97 ns shift          shift met
electrical                  2,832 slew pins          509 slew pins
clocks                      pass                     2 pins at 151.9 ps, tt
==========================  =======================  =========================

The setup miss is the half-cycle read-modify-write of hist_b1 (dout1[24] to
din0[17]), 8 endpoints. The worst slew is on the test_mode net into the
reset bypass muxes (4.5 ns) and on long nets detoured round macros. The
project's own checks on the same database: check-utilization,
check-capture-clocking, scan-shift (both chain lengths) and check-reset-x
pass. check-clocks fails: core insertion 4.112 ns against 3.8 ns, skew
0.584 ns, and 2 clock pins at 165 ps at tt (its own figure). check-occ-delays
fails: its crossing runs miss the pulse count in 1,897 of 7,800 TDC requests
at ff, and it stops on the core controller because synthesis shares one
nand2 of test_mode and scan_en between both controllers, which its netlist
extraction does not expect; the 160 ns runs of the TDC controller pass.

Not seen: the machine that held the run was replaced before the rest of its
report was read, and its build folder went with it. The figures above were
read from the report while the run went on; what `--record` wrote at the
run's end is runs/signoff.csv as of commit b18cf8e (it now holds run
pass8's figures). The verdict, the kit's DRC deck (drc)
and the checks levels, goals, faults and record were not read, so nothing
here says that they passed.

Not done: `make signoff` end to end from a clean checkout.
