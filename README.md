# Ugrandite-TPK

Ugrandite-TPK (`tpk`) is the frame-synchronizing photon tag packer of a
satellite-QKD ground receiver. It takes 48-bit tags from the chip's TDC macro
for four detector channels and a beacon channel, maps each tag into the
sender's slot time with a second-order Doppler and range polynomial, locks the
sender's frame offset by correlating a slot histogram with the frame pattern,
and sends time-ordered, frame-indexed 64-bit records to a DMA engine. It is one
flat block in sky130hd at 80 MHz, with eight OpenRAM macros and 17 correlator
lanes, configured over AHB-Lite.

![Placed tpk](runs/place.png)

The picture shows the placed block of run place-grt (2,860 x 1,915 um die):
the four histogram macros in the northeast, the frame buffers west of them, the
output FIFO in the southeast corner, and the met5 straps.

## Status

The block is not signed off. It has reached detailed placement with a clock
tree trial, and the first full pass to GDS is the next step. The table gives
the specification's targets against what has been measured so far, with the
run that measured each figure (records in [runs/](runs/)).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained tag rate | 30 Mtag/s | 36.9 Mtag/s (`FIGURE tags_per_us`) | bench, test=workload |
| Search time | at most 32,768 cycles | 31,257 cycles | bench, test=search |
| Corrector latency | at most 9 cycles | 9 cycles by the RTL's stage count, not seen at the ports; tag to record 23 core cycles | bench, test=latency |
| Size | about 35,000 instances, 70,000 limit | 55,290 cells after synthesis | synth-lanes |
| Starting utilization | 46% | 46.0% (51.0% after repair) | place-grt |
| Core setup WNS, ss (placed) | 0 at sign-off; -0.63 ns at placement | -0.401 ns | place-grt |
| TDC setup WNS, ss (placed) | 0 at sign-off; -0.50 ns at placement | +2.536 ns | place-grt |
| hclk setup WNS, ss (placed) | 0 at sign-off; -1.25 ns at placement | +8.063 ns | place-grt |
| Hold WNS, ff (placed, ideal clocks) | 0 | +0.054 ns | place-grt |
| Global-route overflow | 0 before detailed routing | 2,665 | place-grt |
| Core insertion / skew | 3.8 / 0.7 ns | 6.70 / 2.15 ns (spine trial), 7.70 / 2.59 ns (stock trial) | cts-trial |
| TDC insertion / skew | 3.0 / 0.5 ns | 3.07 / 0.66 ns (spine trial), 3.87 / 0.16 ns (stock trial) | cts-trial |
| hclk insertion / skew | 4.0 / 0.8 ns | 2.31 / 0.02 ns (spine trial) | cts-trial |
| Controller pulses | exactly two per request | 0 misses in 7,200 requests (zero delay) | tests/occ |
| Line and branch coverage | 90% | 100% / 100% | signoff coverage |
| Mutants caught | 26 of 30, 14 of 20 | 27 of 30, 19 of 20 | signoff mutants |
| Static IR drop | 2% per rail | not run | |
| DRC, LVS, antennas | clean | not run | |

The RTL and testbench figures come from commit d4a30ad, whose RTL is the one
placed, and the placement figures from run place-grt with the flow of commit
78df2a6. Timing figures of placed runs use estimated parasitics
and ideal clocks, and every figure through an SRAM rests on the macros'
typical-only view with a 10% derate, so it is an estimate.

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
- The controller simulation has no cell or wire delays yet, and scan_en rising
  before a capture window ends, or scan_clk held high, are not simulated.
- The histogram's read-modify-write into hist_b1 is the worst core path
  (dout1 and din0 lie on opposite macro edges), and the resizer finds no
  buffering for one net inside its increment (RSZ-2021).
- The corrector's tracking loop has paths of about 8.7 ns of logic from the
  coefficient set select, which placement repair covers but which leave little
  margin. Flat timing across a
hierarchy does not apply, because the block is placed flat.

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
