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

The picture shows the routed block of run pass11 (2,860 x 1,915 um die)
after its ECO stage, drawn from its GDS: the block's own wires on met2 to
met4 and the met5 straps, with the four histogram macros in the northeast,
the frame buffers west of them and the output FIFO in the southeast corner
as boxes. The placed block of the first pass is in
[runs/place.png](runs/place.png).

## Status

The block is not signed off. The last whole sign-off run is that of run
pass11 ([runs/pass11-signoff.rst](runs/pass11-signoff.rst)): its routed
database, built by `make signoff SIGNOFF_FLAGS=--record` from a fresh
clone, went through the ECO and the whole sign-off run, with two steps
that were not one make run (stated in the record). The verdict was
SIGNOFF FAIL with setup and hold met in every mode and corner: slack
failed only on a stale pending row (removed), rebuilt on views that are
now committed, and electrical stays open with 619 pins over the slew
limit at ss. Of the project's own checks, check-utilization,
check-capture-clocking and check-reset-x passed; check-clocks failed on
the core insertion target of its pending row, scan-shift on an unknown
first bit in every chain, and check-occ-delays on setup and hold hits at
the controllers' scan latch at ss.

Since pass11 the design and the flow were changed at those causes, and no
change has yet been through a whole run:

- the clock controllers' busy latch opens while test_mode is low and is
  set when it rises (commit 701bf3a, review finding DR-20), for the
  unknown first bit of scan-shift;
- two delay cells, about 2.0 ns at ss, ahead of the controllers' scan_en
  buffer (701bf3a), for the scan latch hits of check-occ-delays;
- a buffer at every scan_in and scan_out pin, no clkbuf_1 among the
  tree's delay pads (701bf3a), and the ECO buffers an input port that is
  itself over the slew limit (701bf3a), for three of electrical's causes;
- the ECO gives detoured nets a box guide (3936d08) and runs repair_design
  a second time on wire RC scaled to the extraction, which then meets only
  the nets that the first run left over the limit (cd96fe3), for the rest.

Run pass13, a fresh clone of 701bf3a, stopped at global routing with an
overflow of 16 at the mouths of the frame buffers' channel
([runs/pass13-grt.rst](runs/pass13-grt.rst)); with the lower met1 and met2
adjustments of commit f945685 its global route has no overflow. Its
database was lost with the machine. Run pass14, a fresh clone at those
settings ([runs/pass14.rst](runs/pass14.rst)), repeated pass13 figure for
figure up to the first extraction of its routed database (func setup
+0.039 ns at ss, hold -0.030 ns at ff, 3,115 slew pins), and was in its
ECO when this landed. On its databases:

- the scan shift simulation passes on all eight chains (tree netlist),
  once the bench runs the functional clocks before test_mode rises, as
  the integration notes now require (commit 6d684ac);
- check-occ-delays passes 11 of 12 runs (routed database before the ECO);
  the core crossing run at ss fails on 16 reset pulses of 0.187 ns at a
  busy latch, which commit 60970d2 removes at the cause (review finding
  DR-21; all 12 runs pass on a copy of the database patched so, but pass14
  carries the earlier controller);
- the final stage renames two nets that shared their cells' names, which
  made the written netlist illegal Verilog (commit fb25fe1);
- the global-route stage now repairs slew on the global route's parasitics,
  which see 2,245 pins over the limit where the placement estimate saw 81
  (the routed database's extraction: 3,115, all left to the ECO); not yet
  through a run to detailed routing.

Run pass15 (fresh clone of a3f2d4f, ECO of 26ddbb9; runs/pass15.rst)
went through the whole sign-off: SIGNOFF FAIL with 26 checks passed,
slack failing only on a shift gating check at the busy gates (-0.005 ns),
electrical open (277 slew pins, 128 of them on four long tap nets) and
rebuilt failing on the views, now committed from that run. Its own
checks pass but for check-clocks (core insertion 4.509 ns, skew 0.901 ns,
and the busy latches counted on scan_clk's falling edge in the shift port
skew). The ECO there took 68 minutes with a full global route for its
unguided nets (run eco-guides). The table below is still pass11's.
Commit d6ac24f (tap span, shift and capture passes after a routed func
pass) is not yet through a run.

The misses are listed in [signoff/pending](signoff/pending) and below.
The table gives the specification's targets against the measured
figures of run pass11, with the check that measured each (records in
[runs/](runs/)).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained tag rate | 30 Mtag/s | 36.9 Mtag/s (`FIGURE tags_per_us`) | pass11, bench |
| Search time | at most 32,768 cycles | 31,257 cycles | pass11, bench |
| Corrector latency | at most 9 cycles | 9 cycles, measured at the corrector's handshake on every tag (`make probes`) | probes |
| Size | 55,290 cells planned from the first synthesis at 17 lanes (lanes 12,500 at 735 each, multipliers 11,500, sorter 5,600), in place of the early estimate of 35,000; 70,000 limit | 55,785 cells after synthesis (size check passes) | pass11 |
| Starting utilization | 46% | 46.20% in the fixed outline (52.42% routed) | pass11, check-utilization |
| Core setup WNS, ss | 0 | +0.048 ns in func and capture; met in shift | pass11 |
| TDC / hclk setup, ss | 0 | met | pass11 |
| Hold WNS | 0 | met at every corner in every mode (+0.047 ns at ff) | pass11 |
| Global-route overflow | 0 before detailed routing | 0 in the router's final table | pass11 |
| Core insertion / skew, ss | 3.8 / 0.7 ns | 4.245 / 0.531 ns | pass11, check-clocks |
| TDC insertion / skew, ss | 3.0 / 0.5 ns | 2.585 / 0.291 ns | pass11, check-clocks |
| hclk insertion / skew, ss | 4.0 / 0.8 ns | 2.408 / 0.053 ns | pass11, check-clocks |
| Clock pin slew, tt | 150 ps | 115 ps worst; sign-off clocks check passes | pass11 |
| Slew and capacitance | SDC limits | 619 pins over 0.5 ns slew at ss (worst 2.376 ns), one pin at 446 fF against 341.5 fF, scan_in[0] without a buffer | pass11, electrical |
| Scan chains | eight, balanced | eight of 1,371 or 1,372 elements; shift simulation over two lengths: 0 mismatches, first bit of each chain unknown (fails) | pass11, scan-shift |
| Controller pulses | exactly two per request, none shorter than half a period | zero-delay simulation passes, crossing sweeps included; with routed delays every run passes at ff (crossing runs included), and at ss 40 of 2,600 TDC and 50 of 3,250 core requests of each 160 ns run fail on setup/hold hits at the scan latch (fails) | pass11, check-occ-delays |
| Capture clocking | only through the controllers | 11,002 sinks, 0 offenders | pass11, check-capture-clocking |
| Line and branch coverage | 90% | passes | pass11, coverage |
| Mutants | caught | passes; the two saturation mutants are killed only by `make probes` | pass11, probes |
| Static IR drop | 2% per rail | 0.96% (17.3 mV) | pass11, ir |
| LVS | clean | passes | pass11, lvs |
| Antennas | clean | clean | pass11, antenna |
| Routing rules | clean | passes | pass11, routing |
| DRC deck | clean | 0 violations (macros as black boxes, density not checked) | pass11, drc |

The figures come from run pass11 (`signoff run signoff/tpk.toml --record`
by `make signoff`, ECO pass 4 at commit b62f417); runs/signoff.csv holds
what `--record` wrote. Every figure through an SRAM rests on the macros'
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
crossing runs of check-occ-delays on pass8, review finding DR-19). Both
are in run pass11's routed database.

Open items stand in [signoff/pending](signoff/pending). Known weaknesses,
found by the runs and by reading the design:

- After the ECO of run pass11, 619 pins stay over the slew limit at ss
  (runs/pass11-signoff.rst): 245 on nets that the ECO's congested
  incremental global route detoured, about 350 on long nets where the
  extracted slew is 2.55 times repair's placement estimate at the median
  (1.01 times on ordinary nets), so repair takes them as met, and 24 at the
  core tree's clkbuf_1 delay pads. The fixes (box guides, a second repair
  on scaled wire RC, no clkbuf_1 pads) are not yet through a whole run.
- The first scan_clk pulse after test_mode rises was not defined on
  pass11's netlist (scan-shift read the first bit of every chain as
  unknown). With the busy latch of commit 701bf3a and a bench that runs the
  functional clocks before test_mode rises (6d684ac), all chains pass on
  pass14's tree netlist; not yet run on a final netlist.
- Core insertion misses 3.8 ns by 0.445 ns on pass11's routed database
  (4.245 ns, latest sink a histogram host read register). Five different
  tree changes were tried (run cts-slew).
- The Liberty models are written without the SDC's timing derates, which
  the model writer ignores, and the abstract obstructs all of met5 over the
  block.
- The scan_in ports were not all buffered on pass11 (sign-off found
  scan_in[0] meeting logic without a buffer); scan stitching now puts a
  buffer at every scan port pin (701bf3a), not yet through sign-off.
- The probe build reaches inside the design, so the saturation test and the
  corrector latency figure run in `make probes`, outside sign-off's bench.
  The corrector latency is exactly 9 cycles, the limit. The registers
  pattern_pending and the histogram's read_near survive their missing-reset
  mutants, which reading shows to be equivalent in functional mode (read_near
  is loaded from an accepted tag, and no tag is accepted until the clear
  after reset has run 512 cycles).
- scan_clk is not toggled in the bench, so the AHB domain clocked by scan_clk
  in test mode is not simulated at the ports.
- With routed delays at ss (pass14's routed database before its ECO), the
  core controller's busy latch gets a reset pulse of 0.187 ns, under its
  minimum width, on 16 of 9,750 crossing requests, where scan_en rises as
  func_busy falls; check-occ-delays fails that run. The u_scan_latch hits
  of pass11 are gone with the delay cells of commit 701bf3a. Commit 60970d2
  resets the latch from func_busy alone (DR-21); on pass14's routed
  database with both controllers patched so by odb, all 12 runs pass, but
  the change has not been through a run of the flow. The controller of commit
  f47af75 completes a capture that scan_en cuts short (two pulses on every
  crossing request at ff); after a capture shorter than the 160 ns that the
  integration notes require, it drops one or two shift pulses. The delay
  input of check-occ-delays-bad (the join 3 ns slow to rise) is no longer
  caught: since DR-18 the free-running clock passes the same join, so its
  own high time, the reference, is as short (3.172 ns at the controller on
  pass11's database, both), and no single delay shortens capture pulses
  alone. That bad input fails and stays listed; the bypass and budget
  inputs are rejected (run on pass11's database). The leaf search of check-occ-delays leaves
  SRAM clock pins out, since the extracted controller netlist has no macro
  model, so their pulse widths are not measured.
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
| `make ci` | the test command: function checks with mutants, coverage, controller simulation, probe build, four-state reset simulation, the flow's global-route overflow reading and its bad inputs, flow through the power grid, early sign-off and floorplan check on its database |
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
