# ----------------------------------------------------------------------------
# tpk_func.sdc    Functional mode constraints
# ----------------------------------------------------------------------------
set constraints_dir [file dirname [info script]]

# ============================================================================
# Clocks
# ============================================================================
create_clock -name tdc_clk  -period 10.0 [get_ports tdc_clk]
create_clock -name core_clk -period 12.5 [get_ports core_clk]
create_clock -name hclk     -period 25.0 [get_ports hclk]

# scan_clk reaches only the controllers' scan gates and scan latches here
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]

set_clock_uncertainty -setup 0.30 [get_clocks tdc_clk]
set_clock_uncertainty -setup 0.40 [get_clocks core_clk]
set_clock_uncertainty -setup 0.75 [get_clocks hclk]
set_clock_uncertainty -setup 1.00 [get_clocks scan_clk]
set_clock_uncertainty -hold  0.05 [all_clocks]

# ============================================================================
# Mode
# ============================================================================
# Functional operation: every tree takes its raw clock through the open
# functional gate of its controller or the hclk mux, and no scan flop shifts
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# OpenSTA passes a clock through a dlclkp whatever its enable. test_mode low
# closes the controllers' scan gates, so their outputs are held low to keep
# scan_clk off the tdc_clk and core_clk trees.
set_case_analysis 0 [get_pins {u_tdc_occ.u_scan_gate/GCLK u_core_occ.u_scan_gate/GCLK}]

# OpenSTA passes no constant through a latch. With scan_en low each
# controller's scan latch holds 0, so its output is held too.
set_case_analysis 0 [get_pins {u_tdc_occ.u_scan_latch/Q u_core_occ.u_scan_latch/Q}]

# The chain inputs are held low outside test
set_case_analysis 0 [get_ports scan_in*]

source $constraints_dir/tpk_environment.sdc
source /opt/signoff/sdc.tcl

# ============================================================================
# tdc_clk
# ============================================================================
# Tag bus
set tag_inputs [get_ports {tag_valid tag_data*}]
set outside [at_mean_arrival tdc_clk]
set_input_delay {*}$outside -min 0.0 $tag_inputs
set_input_delay {*}$outside -max 4.0 $tag_inputs

# Reset
# tdc_rst_n is asynchronous and reaches only u_tdc_reset, whose release is
# resynchronized, so the pin gets a bound instead of a clock
set_max_delay 10.0 -ignore_clock_latency -from [get_ports tdc_rst_n] -to [get_pins u_tdc_reset.stage*/RESET_B]
set_false_path -hold -from [get_ports tdc_rst_n] -to [get_pins u_tdc_reset.stage*/RESET_B]

# ============================================================================
# core_clk
# ============================================================================
# Record stream, timed from the clock pin so that insertion delay counts
set record_outputs [get_ports {rec_valid rec_data*}]
set_output_delay -clock core_clk -min 0.0 $record_outputs
set_output_delay -clock core_clk -max 5.5 $record_outputs

set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -min 0.0 [get_ports rec_ready]
set_input_delay {*}$outside -max 5.0 [get_ports rec_ready]

# Reset
# core_rst_n is asynchronous and reaches only u_core_reset
set_max_delay 10.0 -ignore_clock_latency -from [get_ports core_rst_n] -to [get_pins u_core_reset.stage*/RESET_B]
set_false_path -hold -from [get_ports core_rst_n] -to [get_pins u_core_reset.stage*/RESET_B]

# ============================================================================
# hclk
# ============================================================================
# AHB-Lite
set ahb_inputs  [get_ports {hsel hwrite hready haddr* htrans* hsize* hwdata*}]
set ahb_outputs [get_ports {hreadyout hresp hrdata*}]
set outside [at_mean_arrival hclk]
set_input_delay  {*}$outside -min 0.0  $ahb_inputs
set_input_delay  {*}$outside -max 11.0 $ahb_inputs
set_output_delay {*}$outside -min 0.0  $ahb_outputs
set_output_delay {*}$outside -max 10.0 $ahb_outputs

# Reset
# hresetn is asynchronous and reaches only u_hclk_reset
set_max_delay 10.0 -ignore_clock_latency -from [get_ports hresetn] -to [get_pins u_hclk_reset.stage*/RESET_B]
set_false_path -hold -from [get_ports hresetn] -to [get_pins u_hclk_reset.stage*/RESET_B]

# ============================================================================
# scan_clk
# ============================================================================
# Scan outputs, 40% of the shift period
set scan_outputs [get_ports scan_out*]
set outside [at_mean_arrival scan_clk]
set_output_delay {*}$outside -min 0.0  $scan_outputs
set_output_delay {*}$outside -max 16.0 $scan_outputs

# Chains exist once the flow has replaced the flops with scan flops
set scan_flops [get_cells -quiet -filter "ref_name =~ sky130_fd_sc_hd__sdf*" *]
if {[llength $scan_flops]} {
    # The chain tails are functional flops, so scan_out follows their data
    # in this mode. Only the tester samples scan_out, and only in shift, so
    # the paths from the functional clocks to it are not timed here.
    set_false_path -from [get_clocks {tdc_clk core_clk hclk}] -to $scan_outputs
}

# ============================================================================
# Crossings
# ============================================================================
set host_clock hclk
source $constraints_dir/tpk_crossings.sdc
