# ----------------------------------------------------------------------------
# tpk_capture.sdc    At-speed capture mode constraints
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
# The controllers give each fast tree two pulses of its own clock, and the
# hclk tree stays on scan_clk
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# OpenSTA passes a clock through a dlclkp whatever its enable, and the scan
# gates are closed while scan_en is low, so their outputs are held low to
# leave each fast tree on its own clock
set_case_analysis 0 [get_pins u_tdc_occ.u_scan_gate/GCLK]
set_case_analysis 0 [get_pins u_core_occ.u_scan_gate/GCLK]

# OpenSTA passes no constant through a latch. With scan_en low each
# controller's scan latch holds 0, so its output is held too.
set_case_analysis 0 [get_pins {u_tdc_occ.u_scan_latch/Q u_core_occ.u_scan_latch/Q}]

# The tester holds every reset inactive through capture, because the scan
# load must reach the capture pulses intact. The reset synchronizers are
# bypassed.
set_case_analysis 1 [get_ports {tdc_rst_n core_rst_n hresetn}]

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

# ============================================================================
# scan_clk
# ============================================================================
# AHB-Lite, on the hclk tree, which carries scan_clk in this mode
set ahb_inputs  [get_ports {hsel hwrite hready haddr* htrans* hsize* hwdata*}]
set ahb_outputs [get_ports {hreadyout hresp hrdata*}]
set outside [at_mean_arrival scan_clk]
set_input_delay  {*}$outside -min 0.0  $ahb_inputs
set_input_delay  {*}$outside -max 11.0 $ahb_inputs
set_output_delay {*}$outside -min 0.0  $ahb_outputs
set_output_delay {*}$outside -max 10.0 $ahb_outputs

# Scan ports, 40% of the shift period
set scan_inputs [get_ports {scan_en scan_in*}]
set_input_delay  {*}$outside -min 0.0  $scan_inputs
set_input_delay  {*}$outside -max 16.0 $scan_inputs
set_output_delay {*}$outside -min 0.0  [get_ports scan_out*]
set_output_delay {*}$outside -max 16.0 [get_ports scan_out*]

# Chains exist once the flow has replaced the flops with scan flops
set scan_flops [get_cells -quiet -filter "ref_name =~ sky130_fd_sc_hd__sdf*" *]
if {[llength $scan_flops]} {
    # No scan flop selects SCD while scan_en is held at 0, but the SCD setup
    # and hold checks of the sdf cells have no condition on SCE, so the timer
    # keeps them and times scan_in and the chain hops at the capture period.
    # The checks are disabled instead of cutting paths, so that no crossing
    # from scan_in is left without a bound.
    set scan_cells {}
    foreach flop $scan_flops {
        lappend scan_cells */[get_property $flop ref_name]
    }
    set_disable_timing -from CLK -to SCD [get_lib_cells [lsort -unique $scan_cells]]

    # A chain that ends in a fast domain presents its last captured bit on
    # scan_out, and the tester strobes it only after scan_en has risen
    # again, several shift periods after the capture pulses
    set_false_path -from [get_clocks {tdc_clk core_clk}] -to [get_ports scan_out*]
}

# ============================================================================
# Crossings
# ============================================================================
set host_clock scan_clk
source $constraints_dir/tpk_crossings.sdc
