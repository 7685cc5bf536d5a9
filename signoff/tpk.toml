# ----------------------------------------------------------------------------
# tpk.toml    Sign-off configuration of the tpk block
# ----------------------------------------------------------------------------
include = "signoff/tpk.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/flow/1_synth.v"
odb   = "build/flow/9_final.odb"
gds   = "build/flow/9_final.gds"

# ============================================================================
# Modes
# ============================================================================
[[mode]]
name = "func"
sdc  = ["constraints/tpk_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tpk_shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/tpk_capture.sdc"]

# scan_clk also clocks the controllers' scan latches in func
[[timing.clock]]
name = ["scan_clk*"]
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.0]

# ============================================================================
# Macros
# ============================================================================
# Run-time LEF copies with gate area on the inputs, as the flow routed them
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef  = "build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef  = "build/flow/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

# The macros' Liberty limits address and mask slew to 0.04 ns, which no cell meets
[[timing.macro_pin]]
name = ["*.u_macro/addr0*", "*.u_macro/addr1*", "*.u_macro/wmask0*"]
reason = "typical-only OpenRAM view with a 0.04 ns slew limit that no sky130_fd_sc_hd driver meets; held to the SDC's max transition"

# ============================================================================
# Scan
# ============================================================================
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are added by the flow after synthesis"

# ============================================================================
# Structure
# ============================================================================
[[allow]]
what   = "latch"
names  = ["u_tdc_occ.u_scan_latch", "u_core_occ.u_scan_latch"]
reason = "each clock controller samples scan_en in the scan gate's own phase to see whether the scan side is open"

[[allow]]
what   = "latch"
names  = ["u_tdc_occ.u_busy_latch", "u_core_occ.u_busy_latch"]
reason = "each clock controller holds its scan side closed after a capture that scan_en cut short, until a scan_clk high phase after the capture ends"

[[allow]]
what   = "unread_input"
names  = ["htrans[0]"]
reason = "the AHB slave treats SEQ and NONSEQ transfers alike, so only htrans[1], which marks a transfer, is read"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "scan lockup latches (sky130_fd_sc_hd__dlxtn_1) that scan stitching inserts where a chain passes from one clock tree to another"

# ============================================================================
# Crossings
# ============================================================================
# Registers go by their netlist names. Yosys names a flop after its output
# net, so u_bridge.hold_address appears as core_address and the tag FIFO's
# write_gray as u_tag_fifo.u_write_pointer_sync.d.

# Scan outputs
# Listed first, so that a chain tail that is also a held word is taken here
[[crossing]]
scheme = "other"
modes  = ["func", "capture"]
from   = ["*_reg"]
to     = ["scan_out"]
reason = "the chain tails are functional flops and drive scan_out through no synchronizer. In func mode nothing samples scan_out, and in capture mode the tester strobes it only after scan_en has risen again and scan_clk has taken over every tree."

# Tag FIFO pointers
[[crossing]]
scheme = "synchroniser"
from   = ["u_tag_fifo.u_write_pointer_sync.d[*]_reg", "u_tag_fifo.read_gray[*]_reg"]
reason = "Gray write and read pointers of the tag FIFO, each into a two-stage synchronizer in the other domain. A pointer is cleared only while the other side's link reset holds that synchronizer, so it never samples a pointer going back."

# Tag FIFO clear handshake
[[crossing]]
scheme = "synchroniser"
from   = ["u_tag_fifo.clear_command_reg", "u_tag_fifo.clear_acknowledge_reg"]
reason = "clear command and acknowledge of the tag FIFO, levels of a four-phase handshake, each into u_write_control_sync or u_read_control_sync in the other domain"

# Tag path counters and ready flag
[[crossing]]
scheme = "synchroniser"
from   = ["reject_count_gray[*]_reg", "u_tag_fifo.overflow_count_gray[*]_reg", "u_tag_fifo.overflow_count[15]_reg"]
reason = "Gray-coded channel reject and FIFO overflow counts into u_reject_sync and u_overflow_sync. The top bit of a Gray count equals the binary one, so synthesis keeps one flop for both."

[[crossing]]
scheme = "synchroniser"
from   = ["u_tag_input.u_ready_sync.d[0]_reg"]
reason = "histogram clear done, a level flag, into u_tag_input.u_ready_sync"

# Host bridge handshake
[[crossing]]
scheme = "synchroniser"
from   = ["u_bridge.u_request_sync.d[0]_reg", "u_bridge.u_acknowledge_sync.d[0]_reg", "u_bridge.u_link_sync.d[0]_reg", "u_bridge.u_cleared_sync.d[0]_reg"]
reason = "request and acknowledge toggles of the host bridge, the core end's up flag and its flag for a link reset passed since core reset, each into a two-stage synchronizer"

# Host bridge link resets
[[crossing]]
scheme = "synchroniser"
from   = ["u_bridge.hclk_link_up_reg", "u_bridge.u_core_link_reset.stage2_reg"]
reason = "the hclk end's up flag into u_core_link_reset and the core link reset into u_hclk_link_reset. Their stages have no reset, so each link reset asserts as well as releases on an edge of the receiving clock. A toggle is cleared only while the far detector is seen held in reset."

# Held words
[[crossing]]
scheme = "qualified"
from   = ["u_tag_fifo.entry[*]_reg"]
reason = "a tag FIFO word is written before the Gray write pointer moves and stays unchanged until it is read. The corrector's first stage samples the read multiplexer every cycle, but it marks a tag valid only at entries that u_write_pointer_sync shows written, and read_valid is held low by read_link_rst_n while the pointers are cleared."

[[crossing]]
scheme = "qualified"
from   = ["core_address[*]_reg", "core_write_reg", "core_wdata[*]_reg"]
reason = "request address, direction and write data are held in the hclk domain until the acknowledge returns, and the core end loads them when u_request_sync passes the toggle"

[[crossing]]
scheme = "qualified"
from   = ["core_rdata[*]_reg", "core_error_reg"]
reason = "read data and error are loaded with the acknowledge toggle and held until the next request, through a core reset too, and the AHB slave takes them when u_acknowledge_sync passes the toggle while link_ready is 1"

# Resets
# Test modes need no entry of their own. The shift and capture constraints
# hold every reset pin inactive, so no reset crossing exists there.
[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["tdc_rst_n", "core_rst_n", "hresetn"]
reason = "asynchronous reset pins, each reaching only the two-stage synchronizer of its own domain. Assertion clears that domain's flops at once, and the release is resynchronized."

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["u_tdc_reset.stage2_reg"]
reason = "the TDC reset reaches the core domain in two ways. As a level into u_tag_fifo.u_read_control_sync, it asserts and releases read_link_rst_n from u_tag_fifo.u_read_link, a register without asynchronous reset, at core_clk edges. It also clears u_tag_fifo.u_read_reset at once, which clears only the count synchronizers and is released at a core_clk edge. The Gray counts are cleared by the same reset and cannot step until the clear handshake has released the tag path, so neither edge cuts a count."

# Clock controllers
[[crossing]]
scheme = "synchroniser"
from   = ["u_tdc_occ.u_scan_latch", "u_core_occ.u_scan_latch"]
reason = "scan side state, latched on scan_clk, into open_stage1 and open_stage2 of its controller on the raw fast clock"

# ============================================================================
# Hand-off views
# ============================================================================
# Abstract and timing models as make views writes them from the routed
# database, committed for chip integration
[[rebuilt]]
committed = "views/tpk.lef"
built     = "build/flow/handoff/tpk.lef"

[[rebuilt]]
committed = "views/tpk_ss_100C_1v60.lib"
built     = "build/flow/handoff/tpk_ss_100C_1v60.lib"

[[rebuilt]]
committed = "views/tpk_tt_025C_1v80.lib"
built     = "build/flow/handoff/tpk_tt_025C_1v80.lib"

[[rebuilt]]
committed = "views/tpk_ff_n40C_1v95.lib"
built     = "build/flow/handoff/tpk_ff_n40C_1v95.lib"
