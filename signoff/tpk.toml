# ----------------------------------------------------------------------------
# tpk.toml    Sign-off configuration of the tpk block
# ----------------------------------------------------------------------------
include = "signoff/tpk.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/flow/1_synth.v"
odb   = "build/flow/6_final.odb"
gds   = "build/flow/6_final.gds"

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
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"

# The macros' Liberty limits address and mask slew to 0.04 ns, which no cell meets
[[timing.macro_pin]]
name = ["*/u_macro/addr0*", "*/u_macro/addr1*", "*/u_macro/wmask0*"]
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
