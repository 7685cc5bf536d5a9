# ----------------------------------------------------------------------------
# tpk_shift.sdc    Scan shift mode constraints
# ----------------------------------------------------------------------------
set constraints_dir [file dirname [info script]]

# ============================================================================
# Clocks
# ============================================================================
create_clock -name tdc_clk  -period 10.0 [get_ports tdc_clk]
create_clock -name core_clk -period 12.5 [get_ports core_clk]
create_clock -name hclk     -period 25.0 [get_ports hclk]
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]

set_clock_uncertainty -setup 0.30 [get_clocks tdc_clk]
set_clock_uncertainty -setup 0.40 [get_clocks core_clk]
set_clock_uncertainty -setup 0.75 [get_clocks hclk]
set_clock_uncertainty -setup 1.00 [get_clocks scan_clk]
set_clock_uncertainty -hold  0.05 [all_clocks]

# ============================================================================
# Mode
# ============================================================================
# Test clocks on every tree. scan_en stays free, so the scan enable pins and
# the controllers' scan gates are timed in both directions.
set_case_analysis 1 [get_ports test_mode]

# OpenSTA passes a clock through a dlclkp whatever its enable, and the
# functional gates open only in capture, so their outputs are held low to
# leave scan_clk alone on the tdc_clk and core_clk trees
set_case_analysis 0 [get_pins u_tdc_occ.u_func_gate/GCLK]
set_case_analysis 0 [get_pins u_core_occ.u_func_gate/GCLK]

# The tester holds every reset inactive while the chains shift, because an
# asserted reset would clear them. The reset synchronizers are bypassed.
set_case_analysis 1 [get_ports {tdc_rst_n core_rst_n hresetn}]

# The tester holds the functional inputs steady while the chains shift
set_case_analysis 0 [get_ports {tag_valid tag_data* hsel hwrite hready haddr* htrans* hsize* hwdata* rec_ready}]

source $constraints_dir/tpk_environment.sdc
source /opt/signoff/sdc.tcl

# ============================================================================
# scan_clk
# ============================================================================
# Scan ports, 40% of the shift period
set scan_inputs [get_ports {scan_en scan_in*}]
set outside [at_mean_arrival scan_clk]
set_input_delay  {*}$outside -min 0.0  $scan_inputs
set_input_delay  {*}$outside -max 16.0 $scan_inputs
set_output_delay {*}$outside -min 0.0  [get_ports scan_out*]
set_output_delay {*}$outside -max 16.0 [get_ports scan_out*]

# Functional outputs
set functional_outputs [get_ports {hreadyout hresp hrdata* rec_valid rec_data*}]
set_output_delay {*}$outside -min 0.0  $functional_outputs
set_output_delay {*}$outside -max 16.0 $functional_outputs

# The tester masks the functional outputs while the chains shift
set_false_path -to $functional_outputs

# Chains exist once the flow has replaced the flops with scan flops
set scan_flops [get_cells -quiet -filter "ref_name =~ sky130_fd_sc_hd__sdf*" *]
if {[llength $scan_flops]} {
    # scan_en stays free here to time SCE, so the timer also times the D
    # inputs, which no shift edge selects. The tdc_clk and core_clk trees get
    # scan_clk only through the controllers' scan gates, which pass no edge
    # while scan_en is low, and the tester holds scan_clk low whenever
    # scan_en is low. Every shift edge therefore finds SCE high and takes SCD.
    set_false_path -to [get_pins -of_objects $scan_flops -filter "lib_pin_name == D"]
}

# ============================================================================
# Controller crossings
# ============================================================================
# Scan side state from u_scan_latch into open_stage1 of each controller, a
# two-stage synchronizer on the raw fast clock. The latch is transparent while
# scan_clk is low, and scan_en reaches the pin as late as the falling edge
# within its port budget, so this bound also carries the scan_en delay from
# the pin to the controller.
set occ_syncs [get_pins {u_tdc_occ.open_stage1*/D u_core_occ.open_stage1*/D}]
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks scan_clk] -to $occ_syncs
set_false_path -hold -from [get_clocks scan_clk] -to $occ_syncs

# func_busy closes a controller's scan gate while a capture is pending or
# running. It rises two or three fast cycles after the scan side closed, at
# least 18 ns ahead of the gate's next latching edge. Its fall reaches the
# gate only while scan_en is low, when the gate is closed anyway, because
# with scan_en high func_busy has cleared scan_free.
set occ_scan_gates [get_pins {u_tdc_occ.u_scan_gate/GATE u_core_occ.u_scan_gate/GATE}]
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks {tdc_clk core_clk}] -to $occ_scan_gates
set_false_path -hold -from [get_clocks {tdc_clk core_clk}] -to $occ_scan_gates

# func_busy clears u_busy_latch at any time against scan_clk. With scan_en
# high the latch sets again only while scan_clk is high, so a release close
# to its closing edge has the low phase after it, half a scan period, to
# settle before the scan gate latches.
set occ_busy_resets [get_pins {u_tdc_occ.u_busy_latch/RESET_B u_core_occ.u_busy_latch/RESET_B}]
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks {tdc_clk core_clk}] -to $occ_busy_resets
set_false_path -hold -from [get_clocks {tdc_clk core_clk}] -to $occ_busy_resets
