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

The picture shows the routed block of run pass22 (2,860 x 1,915 um die)
after its close stage, drawn from its GDS by flow/picture.py (the recipe
of `make picture`): the block's own
wires on met2 to met4 and the met5 straps, with the four histogram macros in
the northeast, the frame buffers west of them and the output FIFO in the
southeast corner as boxes. The placed block of the first pass is in
[runs/place.png](runs/place.png).

## Status

The signed-off layout is run pass20: `signoff run signoff/tpk.toml
--record` on it ended SIGNOFF PASS, with 29 checks passed and lock,
frozen, levels, faults and record not applicable
([runs/pass20.rst](runs/pass20.rst)). It is the close stage of commit
0cc34d2 on the ECO result of run pass19, whose stages up to the ECO ran on
the scripts of commit 0f599d1; it is not a build of one commit. On it the
project's own checks fail on the floorplan utilization (46.61%) and on the
core clock's insertion and skew (4.465 and 0.942 ns); the rest pass.

The current checkout does not build that layout, and is not signed off.
Its floorplan fills the specification's die with a core of 2,849.24 x
1,904.00 um (starting utilization 46.16%); no ECO or closing step puts a
data buffer on a clock net; capture skew is held within the skew target;
and check-clocks fails on any data buffer on a clock network.

Run pass22 is the last `make signoff` that ran to its end, in a fresh
clone of commit ec34e7c ([runs/pass22.rst](runs/pass22.rst)). Its layout
meets setup at ss (+0.073 ns) and hold at ff (+0.051 ns) in every mode,
and `signoff run signoff/tpk.toml` on it ended SIGNOFF FAIL on three
targets, the first and last listed in signoff/pending with their
figures:

- slew: 111 pins over the 0.5 ns limit at ss and 10 at tt, in every
  mode, 92 of them on core_clk tree nets (worst 0.821 ns on
  core_clk_tree_spine_5_branch_7_net) and 19 on four data nets behind
  the repair buffers wire59024 to wire59029;
- DRC: 9 nwell.2a spacing violations (0.54 um against 1.27 um) beside
  tap cells above the northeast corners of out_fifo_hi and hist_b1,
  which run pass23's layout no longer has;
- core clock: insertion 4.516 ns against 3.8 ns and skew 0.982 ns
  against 0.7 ns at ss (check-clocks); tdc_clk and hclk pass.

The checkout mends the causes of these misses, and no layout of it has
yet been signed off:

- The floorplan leaves no blocked stretch of a row under four sites
  beside a tap, so a filler abuts every tap (check-floorplan's
  row_blockages, which fails on pass22's floorplan).
- Tap and branch groups of the clock trees are split where they lie on
  opposite sides of a macro, and a clock net that the global router
  sends on a detour gets the box round its pins on met3 and met4.
- The ECO's box reroutes keep a clock net on met3 and met4, and a clock
  net over the slew limit has its driver take the largest cell of its
  family even where it is also routed again.

Run pass23 ([runs/pass23.rst](runs/pass23.rst)), `make signoff` in a fresh
clone of commit 63f8728, which holds these mends but the branch split and
the driver resizing on detoured clock nets, reached its final database
with setup +0.007 ns at ss and hold +0.042 ns at ff in every mode. On it
check-clocks gives core_clk skew 0.699 ns (within 0.7 ns) and insertion
4.188 ns (against 3.8 ns), and six pins stay over the slew limit at ss,
all on one tree branch that runs round hist_b0 and sets the latest sinks;
the two mends that it lacks address that branch (commit 5a2a6c7). Its
sign-off run, stopped before its end, had passed slack, clocks, lvs,
routing, antenna, ir and the DRC deck (nwell.2a included), with
electrical open on those six pins and rebuilt failing on the views
folder, which holds run pass22's views. Run
pass24, `make signoff` in a fresh clone of commit 5a2a6c7, has not
finished.

The table gives the specification's targets against the figures of run
pass22 (`make signoff` on commit ec34e7c), with the check that measured
each. runs/signoff.csv holds what `signoff run --record` wrote on run
pass20, the last run that ended SIGNOFF PASS. Every figure through an SRAM
rests on the macros' typical-only view with a 10% derate, so it is an
estimate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained tag rate | 30 Mtag/s | 36.9 Mtag/s (`FIGURE tags_per_us`) | pass22, bench |
| Search time | at most 32,768 cycles | 31,257 cycles | pass22, bench |
| Corrector latency | at most 9 cycles | 9 cycles, measured at the corrector's handshake on every tag (`make probes`) | probes |
| Size | 55,290 cells planned from the first synthesis at 17 lanes (lanes 12,500 at 735 each, multipliers 11,500, sorter 5,600), in place of the early estimate of 35,000; 70,000 limit | 57,183 cells counted by the size check (buffers and ties aside), which passes | pass22, size |
| Starting utilization | 46% | 46.16%, inside the check's 0.5-point band | pass22, check-utilization |
| Core setup WNS, ss | 0 | +0.073 ns in func and capture; shift +0.992 ns | pass22, slack |
| TDC / hclk setup, ss | 0 | +1.892 / +9.047 ns | pass22, final stage report |
| Hold WNS | 0 | met at every corner in every mode (+0.051 ns at ff) | pass22, slack |
| Global-route overflow | 0 before detailed routing | 0 in the router's final table | pass22 |
| Core insertion / skew, ss | 3.8 / 0.7 ns | 4.516 / 0.982 ns (both missed) | pass22, check-clocks |
| TDC insertion / skew, ss | 3.0 / 0.5 ns | 2.633 / 0.315 ns | pass22, check-clocks |
| hclk insertion / skew, ss | 4.0 / 0.8 ns | 2.170 / 0.039 ns | pass22, check-clocks |
| Clock pin slew, tt | 150 ps | 122 ps, 0 of 11,359 pins over | pass22, clocks |
| Slew and capacitance | SDC limits | slew missed: 111 pins over 0.5 ns at ss (worst 0.821 ns) and 10 at tt (worst 0.544 ns), in every mode; capacitance met | pass22, electrical |
| Scan chains | eight, balanced | eight of 1,416 or 1,417 elements; shift simulation passes on every chain | pass22, scan stage report and scan-shift |
| Controller pulses | exactly two per request, none shorter than half a period | with routed delays all 12 runs pass at ss and ff (0 failed requests) | pass22, check-occ-delays |
| Capture clocking | only through the controllers | 11,361 sinks, 0 offenders | pass22, check-capture-clocking |
| Line and branch coverage | 90% | 100% of 997 lines and 467 branches | pass22, coverage |
| Mutants | caught | 26 of 30 caught (85% needed), control 18 of 20; survivors listed below | pass22, mutants |
| Static IR drop | 2% per rail | 1.009% (18.2 mV) on VGND, 0.965% (17.4 mV) on VPWR | pass22, ir |
| LVS | clean | passes | pass22, lvs |
| Antennas | clean | 0 nets break a rule | pass22, antenna |
| Routing rules | clean | passes, 0 shorts and 0 opens | pass22, routing |
| DRC deck | clean | passes, nwell.2a included (macros as black boxes, density not checked); run pass22 had 9 nwell.2a violations beside tap cells | pass23, drc |

RTL freeze: the RTL was frozen at commit a607bff. Since then it changed with
reasons from reports: the histogram's per-macro read registers (func setup
miss of run signoff-first), the count synchronizers' reset (a read in a
TDC-only reset cycle), the clock controller's functional gate and nand2
join (the controller delay simulation, review finding DR-18), the
histogram's read data register at dout1 with forwarding over two updates in
flight (func and capture setup -0.259 ns at hist_b1 in run signoff-pass6),
the clock controllers' capture window, which completes when scan_en rises
early, with a latch on scan_clk that reopens the scan side (the crossing
runs of check-occ-delays on pass8, DR-19), that latch opened while
test_mode is low (the unknown first shift bit of pass11, DR-20) and reset
by func_busy alone (a 0.187 ns reset pulse on pass14's routed database,
DR-21). After pass16 four faults were mended together (design review
DR-22 to DR-25): a beacon corrected with a coefficient set that has since been replaced is no longer used, the
tracking loop's a1 step pivots at the beacon's tau and LOOP resets to ki 16,
so the linear loop converges for beacon intervals up to 5.5 us and every
phase error under 128 steps is captured up to 3.1 us, and the link resets
of the host bridge and the tag FIFO now assert and release only at the
receiving clock's edges, through synchronized handshakes. All are in the
routed databases of runs pass19 and pass20.

Known weaknesses, found by the runs and by reading the design:

- CI runs over its 20-minute aim: `make ci THREADS=4` with an empty HOME
  in a fresh clone of commit 2de65dc passed its 10 steps in 39 minutes 41
  seconds, about half of it in global placement, which the requirements
  ask CI to run.

- The reset phase probe runs with zero delays, so it shows that every link
  reset changes only at its clock's edges, but not the synchronizers'
  metastability. That the cleared toggles and pointers are never taken as
  requests, acknowledges or written entries rests on the handshakes'
  construction (Specification, sections 3.2 and 3.10), and on the 10 ns
  crossing bound being shorter than one hclk period.
- The link reset registers and synchronizers have no reset of their own, so
  tdc_clk, core_clk and hclk must run while a reset is asserted for them to
  take known values.
- With CTRL.epoch_auto set, a beacon still in the corrector when enable goes
  from 1 to 0 and back to 1 within about nine core cycles could be used
  against the new epoch, which the set check cannot see. Two CTRL writes
  through the bridge take longer than that, so it was not tested.

- In run pass22's layout core setup is met by 0.073 ns at ss after the
  third closing pass (+0.046 and -0.015 ns after the first two), with
  four clock buffers on core_clk_tree_tap_14's leaf nets (capture skew,
  sinks at 3.886 to 3.942 ns, within the bound of 4.189 ns) and routes
  inside the box round the pins of detoured nets on failing paths.
- The core insertion target of 3.8 ns is not met by the tree stage
  itself: on placement parasitics the tree gave 4.051 ns in run pass21
  and 4.010 ns in run pass23 (skew 0.325 and 0.353 ns). Run pass22's
  layout ended at 4.516 and 0.982 ns at ss, run pass23's at 4.188 and
  0.699 ns. The tree changes tried are in runs cts-tree,
  cts-slew, cts-span and trial-branches.
- Clock nets that must reach taps on the far side of a macro (the north
  strip above bank B from the channel between the banks) stay long by
  construction, and the tree stage's placement estimate runs them straight
  over the macro. In run pass23 the branch net round hist_b0 was 1,248 um
  long for a clkinv_8 and left its loads at 0.66 to 0.68 ns of slew on the
  final database; whether a clkinv_16 there meets the limit is not yet
  measured.
- The antenna rounds each run a detailed route of the whole block, bounded
  at 32 iterations, and violations left go to the ECO's first pass. In run
  pass23 the route stage took 78 minutes with its two rounds (655 and 42
  nets) and ended with three met1 shorts at hist_b0's southwest corner,
  which the ECO's first pass routed away. `make signoff` from synthesis
  took 6 h 45 min in run pass22.
- The signed-off layout (run pass20) is not a fresh build of one commit:
  its stages up to the ECO are pass19's (scripts of commit 0f599d1) and
  its close stage and later stages ran on commit 0cc34d2, with make told
  to keep pass19's ECO database. The current checkout's own layout (run
  pass24) has not finished.
- The controllers' scan_en path: the placement stage puts one delay cell
  on it, and the ECO's first shift pass removes it (run pass19), so the
  routed block has none and the scan latches' window rests on the wire's
  own delay; check-occ-delays passes on it.
- The Liberty models are written without the SDC's timing derates, which
  the model writer ignores, and the abstract obstructs all of met5 over the
  block.
- The probe build reaches inside the design, so the saturation test and the
  corrector latency figure run in `make probes`, outside sign-off's bench.
  The corrector latency is exactly 9 cycles, the limit. Sign-off's mutants
  check on the mended RTL (commit fab3402, run by `make function`) passes
  with 26 of 30 caught in its draw of all mutants and lists six survivors.
  Two are in the saturating increment's carry logic (22 and 28), which
  only counts near 2^32 reach, as the probe build's saturation case does.
  Two are in the core clock controller (18, the busy latch's reset stuck
  active, and 104, func_busy without its armed term), which only test-mode
  captures reach and the bench never runs, since it does not toggle
  scan_clk; `make occ` fails on a copy of the RTL with either mutation (on
  104 only in the short captures, where it checks that the scan gate's
  enable is low while the capture window is open). The histogram's read_near survives its missing-reset
  mutant (90), which reading shows to be equivalent in functional mode,
  because it is loaded from an accepted tag and no tag is accepted until
  the clear after reset has run 512 cycles. The bridge's core_cleared
  survives its missing-reset mutant (29): a replayed request shows only
  after core resets of about 23 ns, under the Interface's 100 ns minimum,
  and the bench's eight core resets of 100 to 106 ns do not show it.
- scan_clk is not toggled in the bench, so the AHB domain clocked by scan_clk
  in test mode is not simulated at the ports.
- The controller of commit f47af75 completes a capture that scan_en cuts
  short (two pulses on every crossing request); after a capture shorter
  than the 160 ns that the integration notes require, it drops one or two
  shift pulses. The delay input of check-occ-delays-bad (the join 3 ns slow
  to rise) is not caught: since DR-18 the free-running clock passes the
  same join, so its own high time, the reference, is as short (3.172 ns at
  the controller on pass11's database, both), and no single delay shortens
  capture pulses alone. That bad input fails and stays listed; the bypass
  and budget inputs are rejected (run on pass11's database). The leaf
  search of check-occ-delays leaves SRAM clock pins out, since the
  extracted controller netlist has no macro model, so their pulse widths
  are not measured.
- check-clocks ends its shift search at any cell that a clock also enters,
  taking scan_en's timing there as a clock gating check (the busy gates),
  which sign-off times; the busy latches behind them are not counted in
  the shift port skew.
- The flow times the func constraints with scan_en left free, so its stage
  reports show a removal check at u_core_occ.u_busy_latch/RESET_B that no
  sign-off mode has, and hold repair may spend delay cells on that path.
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
| `make ci` | the test command: function checks with mutants, coverage, controller simulation, probe build, four-state reset simulation, the flow's global-route overflow reading and its bad inputs, the flow's net lookup for cell and port pins on a small netlist, flow through global placement, early sign-off and floorplan check on the placed database, and the floorplan check failing on a two-site blockage beside a tap |
| `make function` | `signoff run signoff/tpk.toml --only lock,design,bench,mutants` |
| `make coverage` | sign-off coverage of the RTL |
| `make occ` | zero-delay clock controller simulation; `bash tests/occ/run.sh --bad` shows it failing |
| `make probes` | the bench's probe build in Verilator: saturation with preloaded macros, the corrector latency at its handshake, the count registers after a TDC reset, and each reset alone at random phases in mid-traffic with every link reset, the corrector's FIFO inputs and the TDC counters' enables checked to change only at their own clock's edges; `make probes-bad` shows it failing |
| `make place`, `make cts` | synthesis to detailed placement, then the clock trees, one database per stage under build/flow |
| `make route_global`, `make route` | global routing (stops on overflow, read from the router's final congestion table, unless `ALLOW_OVERFLOW=1`), with the box round its pins for a clock net that the router sent on a detour, then detailed routing with antenna repair |
| `make eco` | repair of the routed database in six passes (func, shift, capture, then again on a routed extraction), each on its own extraction, with incremental routing after each func pass and the last, and a report session for every mode after; a clock net over the slew limit has its driver take the largest cell of its family, and is routed again inside its box where detoured, and a pass stops if a data buffer, delay cell or inverter lands on a clock net |
| `make close` | the close stage: times every mode on the ECO's routed extraction, and while a mode misses setup, hold, a slew, capacitance or fanout limit or the clock sink slew bound (0.25 ns at ss), repairs in that mode, routes, repairs antennas and times every mode again, at most three times; a closing pass removes no buffer, gives failing endpoints whose registers have slack to spare a clock buffer (capture skew) only where their sinks stay within the domain's skew target of its earliest sink and no later than its latest, and routes the clock nets of slow sinks and the detoured nets of failing paths and of slew misses again inside the box round their pins |
| `make final` | fill, extraction at both corners, database, netlists, DEF, SPEF, LEF abstract and GDS |
| `make signoff` | rebuilds to GDS, then runs `signoff run signoff/tpk.toml` and the project's own checks below, and counts the failures |

The project's own checks, each run by `make signoff` and each with a `-bad`
target that shows it failing on a bad input:

| Target | Check |
|---|---|
| `check-clocks` | insertion delay and skew of each clock at ss, controller included, on the extracted final database, no data buffer, delay cell or inverter on any clock network, clock pin slew at tt and the scan_clk spread in shift |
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
