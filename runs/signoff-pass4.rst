.. ----------------------------------------------------------------------------
.. signoff-pass4.rst    Second routed database and its sign-off run
.. ----------------------------------------------------------------------------

=========================================================
Run signoff-pass4: the second routed database
=========================================================

Pass4 is the second full pass to GDS, built stage by stage through make from
the RTL, flow and constraints of commit 7c5e041 in a build folder of its own
(the final stage read the routed database directly, as that commit's
final.tcl does; no ECO stage ran). It carries the changes made after run
signoff-first: the fixed outline, the per-macro histogram read registers,
the controller's functional gate and nand2 join, the count synchronizers on
the link reset, the clock tree sized by slew with balanced scan entries,
scan_en and SRAM read data buffered at placement, two antenna rounds, and
extraction after the final database is written. The whole sign-off run was
made on it with `signoff run signoff/tpk.toml --record`.

Stage figures (func, core_clk, setup at ss and hold at ff):

=================  ==============  ==============  ==========  ========  ============
Stage              Core WNS (ns)   Core TNS (ns)   Hold (ns)   Overflow  Cell area
=================  ==============  ==============  ==========  ========  ============
place (GRT)        -0.498          -6.4            +0.057      98        800,564 um2
clock tree         +0.093          0.0             +0.054      -         887,639 um2
global route       -0.880          -15.8           +0.045      129       887,639 um2
final, extracted   -0.409          -3.6            +0.007      -         899,418 um2
=================  ==============  ==============  ==========  ========  ============

Detailed routing ended with 0 violations. The first antenna check found 718
nets over the rule (4,582 diodes), the second 36 (125 diodes), and the final
check 4. Run times: place_global 698 s, place 645 s, cts 258 s, route_global
1,414 s, route 4,620 s on twelve threads, final 138 s.

Sign-off verdict: SIGNOFF FAIL. By check, against run signoff-first:

=============  ==============================================  ==============================================
Check          signoff-first                                   signoff-pass4
=============  ==============================================  ==============================================
slack          func -0.507 ns setup and -0.027 ns hold; shift  func and capture -0.409 ns setup at ss (29
               -3.00 ns setup and -1.13 ns hold; capture       endpoints, hist_b1 dout1 to din0); func hold
               -11.8 ns setup and -0.158 ns hold               met; shift -24.97 ns setup into open_stage1
                                                               and -0.040 ns hold at three SCE pins
clocks         slew 407 ps at tt, controllers on raw clocks,   passes (only its pending row remains)
               scan_clk port skew 3.62 ns
electrical     2,096 pins over 0.5 ns, dout 71 fF              2,832 pins over 0.5 ns at ss (worst 4.6 ns);
                                                               dout pins within limit; scan_in[6] 577 fF
antenna        33 nets, ratio 1,347                            4 nets, ratio 610 on met3
routing        1,216 met3 minimum-area violations              passes (only its pending row remains)
equiv          passes                                          4 registers differ (controller wiring, below)
rtl            passes                                          the two scan gates' next states differ
crossings      passes                                          4 of 17 items fail (controller wiring)
constrained    scan_out has no output delay                    passes
exceptions     false path to scan_out matches nothing          passes
=============  ==============================================  ==============================================

The kit's DRC deck (36 minutes) finds 9 npc.2 violations and no m3.6. Each
lies where an and2_0 abuts a decap_12 fill cell or an o21ai cell:

::

    npc.2 : min. npc spacing, should be manually merged if less than : 0.27um
    (746.20, 760.00)   and2_0 beside o21ai_1
    (831.30, 1345.20)  and2_0 beside decap_12 (FILLER_490_1771)

and2_0 is now in the flow's dont_use list, for synthesis and repair alike;
the change reaches the next synthesis.

Lock, design, size, structure, bench, coverage, grid, parasitics, corners,
placement, macros, power, sdc, ir, mutants, gatesim and lvs pass.

The placement stage of commit 5d7fe22 gave the clock controllers a scan_en
buffer of its own, but took every controller input behind any cell on the
scan_en port's net as a scan_en load. On this netlist the scan latches and
the scan enable gate sat on the port's net themselves, so open_stage1's D and
one input of each scan enable nor2 were moved onto raw scan_en. In test
mode the scan gates then never open: equiv finds the four registers'
next states changed, crossings finds func_busy into the scan gates and no
scan latch crossing, shift setup misses by 24.97 ns into open_stage1, the
scan shift simulation sees every chain unknown, and the controller delay
simulation counts no scan pulses. Commit 9e638f1 moves only the pins on the
port's net and behind the port buffer (three on this placement). The
database was not rebuilt with it in this run.

The rtl check's miss on the two scan gates (RTL against the synthesized
netlist, with scan_en and test_mode at 0) is not explained by that fault, since
the synthesized netlist is read before placement, and was not diagnosed in
this run. The synthesized enable is nor2(func_busy, nand2(test_mode,
scan_en)), the same function as the RTL.

The project's own checks on this database:

======================  =====================================================
Check                   Result
======================  =====================================================
check-clocks            core 3.963 / 0.528 ns (misses 3.8 ns insertion); tdc
                        2.558 / 0.321 ns; hclk 2.854 / 0.453 ns; clock pin
                        slew at tt worst 113 ps, none over 150 ps; scan_clk
                        spread in shift 0.345 ns from the mean
check-utilization       45.97% at the floorplan, density 26.14% final: pass
check-capture-clocking  10,715 sinks, 0 offenders: pass
check-reset-x           pass
check-occ-delays        12 of 12 runs fail: no scan pulses (controller wiring)
                        and cut windows in the crossing runs
scan-shift              every chain unknown (controller wiring)
======================  =====================================================
