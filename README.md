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

The picture shows the routed block of run signoff-first (2,860 x 1,915 um
die), drawn from its GDS: the block's own wires on met2 to met4 and the met5
straps, with the four histogram macros in the northeast, the frame buffers
west of them and the output FIFO in the southeast corner as boxes. The placed
block is in [runs/place.png](runs/place.png).

## Status

The block is not signed off. The first pass has gone through to a routed
database and GDS with stitched scan chains and the clock trees, and the
whole sign-off run has been made on it (run signoff-first, verdict SIGNOFF
FAIL). Its misses are listed in [signoff/pending](signoff/pending) and below. The table gives the
specification's targets against the measured figures, with the run that
measured each (records in [runs/](runs/)).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained tag rate | 30 Mtag/s | 36.9 Mtag/s (`FIGURE tags_per_us`) | signoff-first, bench |
| Search time | at most 32,768 cycles | 31,257 cycles | signoff-first, bench |
| Corrector latency | at most 9 cycles | 9 cycles by the RTL's stage count, not seen at the ports; tag to record 23 core cycles | signoff-first, bench |
| Size | about 35,000 instances, 70,000 limit | 55,165 cells after synthesis; 81,990 cells routed, with 4,113 diodes | signoff-first |
| Starting utilization | 46% | 45.97% (52.5% routed) | signoff-first, check-utilization |
| Core setup WNS, ss | 0 | -0.507 ns (TNS -2.7 ns) in func; -3.00 ns in shift; -11.8 ns in capture | signoff-first |
| TDC / hclk setup WNS, ss | 0 | +2.591 / +8.669 ns in func | signoff-first |
| Hold WNS | 0 | -0.027 ns at ff in func; -1.13 ns at ss in shift; -0.158 ns at ss in capture | signoff-first |
| Global-route overflow | 0 before detailed routing | 134 (detailed routing then ended with 0 violations) | route-clock-layers, signoff-first |
| Core insertion / skew, ss | 3.8 / 0.7 ns | 4.013 / 0.672 ns | signoff-first, check-clocks |
| TDC insertion / skew, ss | 3.0 / 0.5 ns | 2.333 / 0.272 ns | signoff-first, check-clocks |
| hclk insertion / skew, ss | 4.0 / 0.8 ns | 2.340 / 0.178 ns | signoff-first, check-clocks |
| Scan chains | eight, balanced | eight of 1,320 flops, two lockup latches; shift simulation passes on the final netlist | signoff-first, scan-shift |
| Controller pulses | exactly two per request | ff passes; at ss 280 of 6,400 TDC and 350 of 8,000 core requests miss the scan pulse count | signoff-first, check-occ-delays |
| Capture clocking | only through the controllers | 10,584 sinks, 0 offenders | signoff-first, check-capture-clocking |
| Line and branch coverage | 90% | 100% / 100% | signoff-first, coverage |
| Mutants caught | 26 of 30, 14 of 20 | passes (2 of 2 items) | signoff-first, mutants |
| Static IR drop | 2% per rail | passes | signoff-first, ir |
| LVS | clean | passes | signoff-first, lvs |
| Antennas | clean | 33 nets over the rule | signoff-first, antenna |
| Routing rules | clean | 1,216 met3 minimum-area violations | signoff-first, routing |
| DRC deck | clean | 1,216 m3.6 (met3 minimum area) and 12 npc.2 | signoff-first, drc |

The figures come from the flow of commits c1e2103 and 07e0b6e and the
sign-off configuration of the same commits, run with `signoff run
signoff/tpk.toml --record`. Every figure through an SRAM rests on the
macros' typical-only view with a 10% derate, so it is an estimate.

RTL freeze: the RTL is frozen at commit a607bff, the last commit that changed
rtl/. From here on an RTL change needs a reason from a report, a review or a
failing test, named in its commit.

Open items stand in [signoff/pending](signoff/pending). Known weaknesses,
found by the runs and by reading the design:

- Four mutants survive: two registers (`read_pending` in the output FIFO,
  `pattern_pending` in the register file) whose missing reset has no effect
  because their inputs are 0 while the domain is held in reset, and two in the
  histogram's saturation logic, which only acts on counts of 0xFFF80000 and
  more that no short test reaches.
- Not tested by the bench: count saturation at 0xFFFFFFFF, 32-bit counter
  wrap, LOCK_COUNT above 2, and scan_clk clocking the AHB domain in test mode
  (scan_clk is not toggled in the bench).
- The flow has no repair on global-route or routed parasitics (run
  route-repair), so the routed setup and hold misses stand until an ECO
  stage repairs them.
- The capture-mode SDC leaves the scan_in to SCD paths timed, and the func
  SDC gives scan_out no output delay; both show as sign-off misses.
- The controller simulation with routed delays misses the expected scan
  pulse count at ss when scan_en falls near a scan_clk edge; whether the
  controller or the check's expectation is at fault is not yet settled.
- The histogram's read-modify-write is the worst core path (dout1 and din0 lie
  on opposite macro edges). It is launched on the falling edge of the SRAM
  clock, and the tree pads rising edges only.
- The crossings check does not judge the controllers' func_busy into the scan
  gate once chains exist (pending row occ_busy_crossing). The specification
  does not state how long scan_en must stay low after a capture window, and
  scan_clk held high during capture is not simulated.
- The Gray reject and overflow counts are reset by the TDC reset while their
  synchronizers use the core reset, so a host read in the cycle of a TDC-only
  reset can see a wrong count.
- The four link reset synchronizers inside the tag FIFO and the bridge are
  scanned; only the three domain reset synchronizers are kept out of the
  chains.
- The scan shift simulation runs with zero-delay combinational cells, so it
  checks connection and order, not the lockup latches' margin against skew.
- The capture clocking check is structural: it cannot tell a TDC flop wrongly
  placed on the core tree.
- The controller delay simulation watches one leaf per controller, reached
  through buffers only, allows phases 1.0 ns below half a period, and has no
  setup or hold checks in the cells, so near-coincident edges are settled by
  event order.
- The scan shift simulation compares about 257 bits a chain, not a second
  full chain length.
- The clock tree pads rising edges only, its padding cells were sized from
  light-load figures with a load term, and its 999 clock gate copies share
  their enables, so the enables rely on repair_design after the tree.
- Flat timing across a hierarchy does not apply, because the block is placed
  flat.

## Use

The machine's `signoff` command is the project's sign-off and is needed to run
the checks; only its SIGNOFF PASS signs the block off. The flow also needs
OpenROAD, Yosys, Verilator, Icarus Verilog, KLayout, Python 3 and the sky130A
kit under `$PDK_ROOT`.

| Command | What it does |
|---|---|
| `make ci` | the test command: function checks with mutants, coverage, controller simulation, four-state reset simulation, flow through global placement, early sign-off and floorplan check |
| `make function` | `signoff run signoff/tpk.toml --only lock,design,bench,mutants` |
| `make coverage` | sign-off coverage of the RTL |
| `make occ` | zero-delay clock controller simulation; `bash tests/occ/run.sh --bad` shows it failing |
| `make place`, `make cts` | synthesis to detailed placement, then the clock trees, one database per stage under build/flow |
| `make route_global`, `make route` | global routing with repair and antenna diodes (stops on overflow unless `ALLOW_OVERFLOW=1`), then detailed routing |
| `make final` | fill, extraction at both corners, database, netlists, DEF, SPEF, LEF abstract and GDS |
| `make signoff` | rebuilds to GDS, then runs `signoff run signoff/tpk.toml` and the project's own checks below, and counts the failures |

The project's own checks, each run by `make signoff` and each with a `-bad`
target that shows it failing on a bad input:

| Target | Check |
|---|---|
| `check-clocks` | insertion delay and skew of each clock at ss, controller included, on the extracted final database |
| `check-utilization` | 46% utilization at the floorplan, and cell density of the final database at most 70% |
| `check-occ-delays` | both controllers simulated with SDF delays of the routed database at ss and ff, sweeping scan_en edges: exactly two pulses at the functional period per capture request, none shorter than half a period |
| `check-capture-clocking` | with test_mode at 1, every fast-domain flop and SRAM clock pin of the final netlist is clocked only through its controller |
| `scan-shift` | gate-level shift of a pattern through all eight chains of the final netlist |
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
