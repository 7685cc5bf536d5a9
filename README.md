# Ugrandite-TPK

Ugrandite-TPK (`tpk`) is the frame-synchronizing photon tag packer of a
satellite-QKD ground receiver. It takes 48-bit tags from the chip's TDC macro
for four detector channels and a beacon channel, maps each tag into the
sender's slot time with a second-order Doppler and range polynomial, locks the
sender's frame offset by correlating a slot histogram with the frame pattern,
and sends time-ordered, frame-indexed 64-bit records to a DMA engine. It is one
flat block in sky130hd at 80 MHz, with eight OpenRAM macros and 17 correlator
lanes, configured over AHB-Lite.

![Routed tpk](runs/route.png)

The picture shows the routed block of run pass8 (2,860 x 1,915 um die)
after its ECO stage, drawn from its GDS: the block's own wires on met2 to
met4 and the met5 straps, with the four histogram macros in the northeast,
the frame buffers west of them and the output FIFO in the southeast corner
as boxes. The placed block of the first pass is in
[runs/place.png](runs/place.png).

## Status

The block is not signed off. Run pass8 was the first build through
`make signoff SIGNOFF_FLAGS=--record` from a clean checkout, of commit
dec6eec: synthesis to a routed, repaired database, its views and the whole
sign-off run (record [runs/pass8-route.rst](runs/pass8-route.rst)). The
verdict was SIGNOFF FAIL with two open classes, slack (one endpoint,
-0.062 ns) and electrical (slew); the other failing checks failed only on
rows of that commit's pending list that nothing failed under any more, and on
the committed views, which were from an earlier run and have since been
replaced by this run's. Two fixes made after that commit are not yet in any
routed database: the histogram's read data register (commit ce1ffdb), for
the one setup miss, and the ECO's repair of the test_mode net (commit
71431b5), for the worst slew. The clock controllers were changed after pass8
as well (commit f47af75), so that a capture cut short by scan_en still gives
both pulses. Runs pass9 and pass10, the clean builds that carried these
changes, stopped at global route on overflow
([runs/pass9-grt.rst](runs/pass9-grt.rst),
[runs/pass10-grt.rst](runs/pass10-grt.rst)). Run pass11-grt found two causes
([runs/pass11-grt.rst](runs/pass11-grt.rst)): the macros' obstructions
reached 0.18 um into the gcell row above each top edge and blocked its
vertical tracks, so the top edges now lie 0.58 um above a gcell boundary;
and the flow read overflow from the router's report file, which listed
gcells that the router's later iterations had cleared, so it now reads the
router's final table. Run pass11, the clean build of that flow, had no
overflow at placement or global route and a clean first detailed route; the
detailed route after the first antenna round's diodes stalled at 5 shorts,
and the run was taken up again from global route with the placement's layer
adjustments, whose route after the first antenna round ended clean
([runs/pass11-route.rst](runs/pass11-route.rst)). Its routed database met
func setup at ss (+0.070 ns) and hold at ff (+0.015 ns) on its first
extraction, with 3,159 pins over the slew limit; its ECO stopped in its
second pass on a placement check (a resized FIRM controller cell), which
commit da32a8a fixes, and was not run again, so no database of these
changes has reached sign-off yet. The misses are listed in
[signoff/pending](signoff/pending) and below. The table gives the
specification's targets against the measured figures, with the run that
measured each (records in [runs/](runs/)).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained tag rate | 30 Mtag/s | 36.9 Mtag/s (`FIGURE tags_per_us`) | pass8, bench |
| Search time | at most 32,768 cycles | 31,257 cycles | pass8, bench |
| Corrector latency | at most 9 cycles | 9 cycles, measured at the corrector's handshake on every tag (`make probes`) | probes |
| Size | 55,290 cells planned from the first synthesis at 17 lanes (lanes 12,500 at 735 each, multipliers 11,500, sorter 5,600), in place of the early estimate of 35,000; 70,000 limit | 55,329 cells after synthesis (size check passes) | pass8 |
| Starting utilization | 46% | 46.03% in the fixed outline (52.34% routed) | pass8, check-utilization |
| Core setup WNS, ss | 0 | -0.062 ns on 1 endpoint (hist_b1 dout1 to din0) in func and capture; met in shift | pass8 |
| TDC / hclk setup, ss | 0 | met | pass8 |
| Hold WNS | 0 | met at every corner in every mode (+0.043 ns) | pass8 |
| Global-route overflow | 0 before detailed routing | 0 in the router's final table (0 in pass8, read then from its report file) | pass11 |
| Core insertion / skew, ss | 3.8 / 0.7 ns | 4.044 / 0.571 ns | pass8, check-clocks |
| TDC insertion / skew, ss | 3.0 / 0.5 ns | 2.596 / 0.309 ns | pass8, check-clocks |
| hclk insertion / skew, ss | 4.0 / 0.8 ns | 2.537 / 0.073 ns | pass8, check-clocks |
| Clock pin slew, tt | 150 ps | 139 ps worst; sign-off clocks check passes | pass8 |
| Slew and capacitance | SDC limits | 546 pins over 0.5 ns slew at ss (worst 3.124 ns, test_mode net); capacitance met | pass8, electrical |
| Scan chains | eight, balanced | eight of 1,335 or 1,336 flops; shift simulation passes over two chain lengths | pass8, scan-shift |
| Controller pulses | exactly two per request, none shorter than half a period | zero-delay simulation passes, crossing sweeps included (commit f47af75); with routed delays (pass8 controller) the 160 ns runs of both controllers pass and the four crossing runs fail | pass8, check-occ-delays |
| Capture clocking | only through the controllers | 10,715 sinks, 0 offenders | pass8, check-capture-clocking |
| Line and branch coverage | 90% | passes | pass8, coverage |
| Mutants | caught | passes; the two saturation mutants are killed only by `make probes` | pass8, probes |
| Static IR drop | 2% per rail | passes | pass8, ir |
| LVS | clean | passes | pass8, lvs |
| Antennas | clean | clean | pass8, antenna |
| Routing rules | clean | passes | pass8, routing |
| DRC deck | clean | clean (macros as black boxes, density not checked) | pass8, drc |

The figures come from run pass8 (commit dec6eec, `signoff run
signoff/tpk.toml --record` by `make signoff`); runs/signoff.csv holds what
`--record` wrote. Every figure through an SRAM rests on the macros'
typical-only view with a 10% derate, so it is an estimate.

RTL freeze: the RTL was frozen at commit a607bff. Since then it changed with
reasons from reports: the histogram's per-macro read registers (func setup
miss of run signoff-first), the count synchronizers' reset (a read in a
TDC-only reset cycle), the clock controller's functional gate and nand2
join (the controller delay simulation, review finding DR-18), and the
histogram's read data register at dout1 with forwarding over two updates in
flight (func and capture setup -0.259 ns at hist_b1 in run signoff-pass6),
and the clock controllers' capture window, which now completes when scan_en
rises early, with a latch on scan_clk that reopens the scan side (the
crossing runs of check-occ-delays on pass8, review finding DR-19). The last
two changes are not yet in any routed database.

Open items stand in [signoff/pending](signoff/pending). Known weaknesses,
found by the runs and by reading the design:

- The ECO stage (flow/eco.tcl, `make eco`) ran on pass8, but its setup
  repair did not close the histogram's half-cycle read-modify-write
  (-0.062 ns), and 546 pins stay over the slew limit, the worst on the
  test_mode net into the reset bypass muxes and on nets that the router
  detoured round macros. test_mode is under case analysis in every mode, so
  repair never saw its net; the ECO now lifts that case analysis for its
  repair_design alone, not yet run on a database.
- Core insertion misses 3.8 ns by 0.24 ns on the routed database. Five
  different tree changes were tried (run cts-slew).
- The Liberty models are written without the SDC's timing derates, which
  the model writer ignores, and the abstract obstructs all of met5 over the
  block.
- The scan_in ports are not buffered, since buffer_ports skips inputs under
  case analysis; scan_in[6] drove 577 fF in shift before the ECO stage, whose
  repair meets every capacitance limit on pass6 and pass8.
- The probe build reaches inside the design, so the saturation test and the
  corrector latency figure run in `make probes`, outside sign-off's bench.
  The corrector latency is exactly 9 cycles, the limit. The registers
  pattern_pending and the histogram's read_near survive their missing-reset
  mutants, which reading shows to be equivalent in functional mode (read_near
  is loaded from an accepted tag, and no tag is accepted until the clear
  after reset has run 512 cycles).
- scan_clk is not toggled in the bench, so the AHB domain clocked by scan_clk
  in test mode is not simulated at the ports.
- The controller crossing runs cut capture windows when scan_en rose again
  while func_busy was high (four of twelve runs of check-occ-delays fail on
  pass8). The controller of commit f47af75 completes such a capture and
  passes the zero-delay crossing sweeps, but has not been simulated with
  routed delays. After a capture shorter than the 160 ns that the
  integration notes require, it drops one or two shift pulses.
- The detailed route after antenna repair stalled in run pass11 (4,601
  diodes, 498 cells moved by legalization, 5 shorts left after 45
  iterations), after a clean first detailed route. Its cause is not known;
  taken up again with the placement's layer adjustments, the same round
  routed clean in 70 minutes.
- The flow times the func constraints with scan_en left free, so since the
  controller change its stage reports show a -1.07 ns removal check at
  u_core_occ.u_busy_latch/RESET_B that no sign-off mode has (run pass10),
  and hold repair may spend delay cells on that path.
- The shift SDC leaves D pins untimed because the tester holds scan_clk low
  while scan_en is low; no testbench asserts that tester rule.
- The scan shift simulation runs with zero-delay combinational cells, so it
  checks connection and order, not the lockup latches' margin against skew.
- The capture clocking check is structural: it cannot tell a TDC flop wrongly
  placed on the core tree.
- The clock tree's gate copies share their enables, so the enables rely on
  repair after the tree.
- Flat timing across a hierarchy does not apply, because the block is placed
  flat.

## Use

The machine's `signoff` command is the project's sign-off and is needed to run
the checks; only its SIGNOFF PASS signs the block off. The flow also needs
OpenROAD, Yosys, Verilator, Icarus Verilog, KLayout, Python 3 and the sky130A
kit under `$PDK_ROOT`.

| Command | What it does |
|---|---|
| `make ci` | the test command: function checks with mutants, coverage, controller simulation, probe build, four-state reset simulation, the flow's global-route overflow reading and its bad inputs, flow through global placement, early sign-off and floorplan check |
| `make function` | `signoff run signoff/tpk.toml --only lock,design,bench,mutants` |
| `make coverage` | sign-off coverage of the RTL |
| `make occ` | zero-delay clock controller simulation; `bash tests/occ/run.sh --bad` shows it failing |
| `make probes` | the bench's probe build in Verilator: saturation with preloaded macros, the corrector latency at its handshake, and the count registers after a TDC reset; `make probes-bad` shows it failing |
| `make place`, `make cts` | synthesis to detailed placement, then the clock trees, one database per stage under build/flow |
| `make route_global`, `make route` | global routing (stops on overflow, read from the router's final congestion table, unless `ALLOW_OVERFLOW=1`), then detailed routing with antenna repair |
| `make eco` | repair of the routed database in func, shift, capture and func passes, each on its own extraction, then incremental routing |
| `make final` | fill, extraction at both corners, database, netlists, DEF, SPEF, LEF abstract and GDS |
| `make signoff` | rebuilds to GDS, then runs `signoff run signoff/tpk.toml` and the project's own checks below, and counts the failures |

The project's own checks, each run by `make signoff` and each with a `-bad`
target that shows it failing on a bad input:

| Target | Check |
|---|---|
| `check-clocks` | insertion delay and skew of each clock at ss, controller included, on the extracted final database, with clock pin slew at tt and the scan_clk spread in shift |
| `check-utilization` | 46% utilization at the floorplan, and cell density of the final database at most 70% |
| `check-occ-delays` | both controllers simulated with SDF delays and timing checks of the routed database at ss and ff, sweeping scan_en edges inside their port budget: exactly two pulses at the functional period per capture request, with every high and low time at the controller and at the earliest and latest leaf no shorter than the free-running clock's own there |
| `check-capture-clocking` | with test_mode at 1, every fast-domain flop and SRAM clock pin of the final netlist is clocked only through its controller |
| `scan-shift` | gate-level shift of a pattern through all eight chains of the final netlist, two chain lengths, every bit of the second compared |
| `check-reset-x` | four-state Icarus simulation of the RTL: no control output unknown after reset |

`build/` may be a link to a folder outside the checkout. Every result is made
again from committed files.

## Contents

| Folder | Contents |
|---|---|
| doc/ | specification, interface, design review, integration notes (reStructuredText) |
| rtl/ | Verilog RTL, one module per file |
| tb/, model/, tests/ | testbench, Python reference model and its generated cases, controller simulation |
| constraints/ | SDC for the func, shift and capture modes |
| flow/, scripts/ | Yosys and OpenROAD scripts by stage, make rules, floorplan check |
| signoff/ | sign-off configuration, the specification's locked limits, open items |
| runs/ | table of runs and a record of each run that decided something |
