# Ugrandite-TPK sign-off limits, from the specification
kind = "block"
kit = "sky130hd"
cells = 70000                      # twice the planned 35,000 instances

[limits]
ir_drop_pct = 2.0                  # static drop on each rail

[routing]
top_layer = "met4"                 # signals on met1 to met4
top_supply_layer = "met5"          # power grid on met4 and met5

[power.macro_mw]
sky130_sram_2kbyte_1rw1r_32x512_8 = 5.0
sky130_sram_1kbyte_1rw1r_32x256_8 = 3.5

[timing]
max_delay_ns = 10.0                # crossings: at most the shortest period of the clocks that meet

# Corners: setup at ss 1.60 V 100 C, hold at ff too
[[corner]]
name = "ss_100C_1v60"
role = "slow"
rc = "max"

[[corner]]
name = "tt_025C_1v80"
role = "typical"
rc = "nom"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"
rc = "min"

# Clocks
[[timing.clock]]
name = ["tdc_clk*"]
modes = ["func", "shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["core_clk*"]
modes = ["func", "shift", "capture"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = ["hclk*"]
modes = ["func", "shift", "capture"]
period_ns = 25.0
uncertainty_ns = [0.05, 0.75]

[[timing.clock]]
name = ["scan_clk*"]
modes = ["shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.0]

# Drivers and loads
[[timing.port]]
name = ["tdc_clk", "core_clk", "hclk", "scan_clk"]
driver = "sky130_fd_sc_hd__clkbuf_8"

[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20.0

# Tag bus, west edge
[[timing.port]]
name = ["tag_*"]
modes = ["func", "capture"]
input_ns = [0.0, 4.0]

# AHB-Lite, north edge
[[timing.port]]
name = ["h*"]
modes = ["func", "capture"]
input_ns = [0.0, 11.0]
output_ns = [0.0, 10.0]

# Record stream, east edge
[[timing.port]]
name = ["rec_ready"]
modes = ["func", "capture"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = ["rec_valid", "rec_data"]
modes = ["func", "capture"]
output_ns = [0.0, 5.5]
against = "pin"                    # insertion delay counts against the budget
load_ff = 50.0

# Scan, south edge: 40% of the shift period
[[timing.port]]
name = ["scan_in*", "scan_en"]
modes = ["shift", "capture"]
input_pct = [0.0, 40.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift", "capture"]
output_pct = [0.0, 40.0]

# Sustained tag rate, Mtag/s, from the workload's FIGURE tags_per_us
[[goal]]
figure = "bench_tags_per_us"
min = 30.0

# Outline at the 46% starting utilization, fixed at RTL freeze:
# die 2,860.28 x 1,914.88 um = 5,477,090 um2
[[goal]]
figure = "die_area_um2"
max = 5480000.0
