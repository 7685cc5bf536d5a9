# ----------------------------------------------------------------------------
# tpk_environment.sdc    Drivers, loads, derates and macro pin limits
# ----------------------------------------------------------------------------
# Sourced by every mode file after its clocks and case analysis, and before
# its port delays, which count from the clock arrival that these settings set.

# ============================================================================
# Clock propagation
# ============================================================================
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ============================================================================
# Drivers and loads
# ============================================================================
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4    [all_inputs]
set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_8 [get_ports {tdc_clk core_clk hclk scan_clk}]

set_load 0.020 [all_outputs]
set_load 0.050 [get_ports {rec_valid rec_data*}]

# ============================================================================
# On-chip variation
# ============================================================================
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view only, so their delays carry 10%
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/sky130_sram_2kbyte_1rw1r_32x512_8 */sky130_sram_1kbyte_1rw1r_32x256_8}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/sky130_sram_2kbyte_1rw1r_32x512_8 */sky130_sram_1kbyte_1rw1r_32x256_8}]

# ============================================================================
# Slew
# ============================================================================
# The SRAM Liberty limits address and mask slew to 0.04 ns, its largest
# characterized input slew, which no driving cell meets, so the flow reads a
# copy without that limit. OpenSTA takes a max transition only for the design,
# its ports and clocks, so those pins are held to this design-wide limit,
# which keeps the extrapolation of the macro tables short.
set_max_transition 0.50 [current_design]
