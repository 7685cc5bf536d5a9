# ----------------------------------------------------------------------------
# route_global.tcl    Global routing of the clock tree database
# ----------------------------------------------------------------------------
source flow/settings.tcl
source flow/libraries.tcl
source flow/procedures.tcl

read_db $build_dir/7_cts.odb
source flow/parasitics.tcl
set block [ord::get_db_block]

# ============================================================================
# Constraints
# ============================================================================
set ::clock_tree_built 1
read_constraints $sdc_file
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
set_dont_use $dont_use

# ============================================================================
# Global routing
# ============================================================================
foreach {layer adjustment} $route_layer_adjust {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal $signal_bottom-$signal_top -clock $clock_bottom-$clock_top

file delete -force $report_dir/8_route_global_congestion.rpt
tee -variable route_log [list global_route -verbose -allow_congestion -congestion_iterations 50 \
    -congestion_report_file $report_dir/8_route_global_congestion.rpt]
set first_overflow [route_overflow $route_log]
estimate_parasitics -global_routing
stage_report $report_dir/8_route_global_first.txt $first_overflow

# ============================================================================
# Repair
# ============================================================================
# No repair runs here. With incremental routing, repair_design and
# repair_timing on global-route parasitics ran for over an hour on this block
# without finishing, so setup and hold misses go to the routed database.

# ============================================================================
# Checks
# ============================================================================
# Antenna diodes are added after detailed routing. Added here, 3,513 diodes
# left an incremental route running for over 40 minutes (run route-repair).
write_db $build_dir/8_route_global.odb

# Overflow stops the flow here unless ALLOW_OVERFLOW is set, for a first
# pass whose routing violations are then counted and listed
if {$first_overflow ne "0"} {
    if {[info exists ::env(ALLOW_OVERFLOW)] && $::env(ALLOW_OVERFLOW) eq "1"} {
        puts "route_global: overflow remains ($first_overflow), going on as ALLOW_OVERFLOW asks"
    } else {
        error "route_global: overflow remains ($first_overflow), see $report_dir/8_route_global_congestion.rpt"
    }
}
