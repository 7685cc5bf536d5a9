.. ----------------------------------------------------------------------------
.. pass18.rst    First whole run of the mended RTL
.. ----------------------------------------------------------------------------

==============================================
Run pass18: first whole run of the mended RTL
==============================================

Run pass18 is `make signoff SIGNOFF_FLAGS=--record THREADS=8` in a fresh
clone of commit f0c9918. The clone has the four RTL mends of design review
DR-22 to DR-25 (the tracking loop's set check and pivoted a1 step, and the
link reset handshakes of the host bridge and the tag FIFO), the output port
buffers at their pins and the clkinv_8 branch inverters. A first clone of
bc3ab35 stopped at global placement, whose constraint check found two SDC
pins that matched nothing (u_bridge.u_core_link_reset.stage1/D and its hclk
twin; the netlist names the flop stage1_reg), and f0c9918 mends them.

Stages
======

From the stage logs and reports/runtime.txt of the run (ss_100C_1v60 for
setup, ff_n40C_1v95 for hold):

==============  ========  ================================================
Stage           Time      Result
==============  ========  ================================================
synth           74 s      58,281 cells (55,826 in pass16)
place_global    1,370 s   core setup -1.679 ns (TNS -137.4 ns), hold
                          +0.036 ns; 176 failing endpoints, all in the
                          packer from offset_reg (+0.222 ns in pass16)
place           836 s     107 output port buffers moved to their pins;
                          first global route core setup -0.445 ns, after
                          repair -0.154 ns (TNS -1.40 ns), overflow 0
cts             502 s     89 core taps in 35 branches; core target
                          4.003 ns (4.202 ns in pass16); core setup
                          +0.049 ns, hold +0.051 ns after repair
route_global    432 s     overflow 0; core setup -0.402 ns (TNS
                          -8.27 ns), hold +0.024 ns; 860 nets repaired
                          for slew, 85,066 cells, 945,074 um2
route           7,644 s   first detailed route clean in 25 minutes;
                          antenna round 1 on 723 nets took 65 minutes of
                          detailed routing (29,741 violations at its
                          first iteration, slow from the 10th), round 2
                          on 39 nets; 0 violations left
eco extraction  90 s      func setup -0.048 ns (6 endpoints), hold
                          -0.037 ns at ff (4), 1,151 pins over the slew
                          limit at ss, none over capacitance
==============  ========  ================================================

The global-route misses were read in a scratch session on
8_route_global.odb with global-route parasitics: 47 endpoints, 20 from
threshold_reg to offset_reg and the correlator's match count (worst
-0.402 ns), 18 from offset_reg into the packer, five rec_data outputs and
rec_valid (worst -0.154 ns), one from rec_ready and two in the sorter.
With the port buffers at their pins, the rec_data registers beside the
output FIFO drove the 750 um to them, so commit 0d3e2b1 moves each output
register beside its port buffer for the next run. The packer and
correlator paths from offset_reg and threshold_reg were placed apart by
global placement; at +0.222 ns in pass16, they moved with the larger
netlist.

ECO (flow/eco.tcl of commit f0c9918)
====================================

From the pass logs (repair_design and repair_timing tables):

============  ========  ========================================================
Pass          Time      Work
============  ========  ========================================================
1 (func)      1,252 s   one input port buffered; repair_design on 625 slew
                        violations (394 resized, 190 buffers on 370 nets),
                        then 84 buffers on 78 nets; 7 buffers at the middle
                        of routed detours; 690 new or resized cells, 1,663
                        nets routed (119 without a guide, full global
                        route), 3,040 wires with extended points routed
                        again; clean
2 (shift)     178 s     138 slew violations (75 resized, 46 buffers), then
                        40 buffers; shift setup on estimates -1.336 ns at
                        u_tdc_occ.u_busy_gate/C (4 endpoints); 220 new or
                        resized cells
3 (capture)   155 s     5 new or resized cells
4 (func)      996 s     4 new or resized cells; 398 nets routed (139 without
                        a guide, full global route); clean
5 (shift)     261 s     on pass 4's routed extraction: 46 slew violations
                        (8 resized, 6 buffers), 24 buffers more; the shift
                        gating setup at u_tdc_occ.u_busy_gate/C went from
                        -1.234 ns to -0.311 ns and stayed there (4
                        endpoints); 51 new or resized cells
6 (capture)   -         10 slew violations (4 buffers), then 3 (2
                        buffers); 12 new or resized cells; 114 nets routed
                        (44 without a guide, full global route) in 698 s;
                        antenna round 1 on 52 nets (1,570 s), round 2 on 3
                        nets (741 s), round 3 on 1 net running when the run
                        was stopped
============  ========  ========================================================

The worst slew pins before the ECO were scan connections between
correlator lane registers (SCD pins) that antenna repair had loaded with
twelve diodes each, up to 4.20 ns at ss, driven by sdfrbp_1 outputs.

The shift gating check at the TDC controller's busy gate is the scan_en
check of design review DR-15 and DR-21, met at +0.104 ns in pass16 after
its fifth pass removed one buffer. Here pass 5 left it at -0.311 ns.

Not reached
===========

The run was stopped in ECO pass 6, in its third antenna round, by the end
of the working session. The ECO's report sessions, the final stage,
sign-off and the project's own checks did not run, so this run has no
slack, slew or verdict after the ECO. Its antenna rounds took 65 minutes
in the route stage and 38 minutes in pass 6, against 20 minutes for both
rounds of pass16's last pass.
