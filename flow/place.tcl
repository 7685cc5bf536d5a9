# ----------------------------------------------------------------------------
# place.tcl    Repair, detailed placement and global routing
# ----------------------------------------------------------------------------
source flow/settings.tcl
source flow/libraries.tcl
source flow/procedures.tcl

read_db $build_dir/5_place_global.odb
source flow/parasitics.tcl
set block [ord::get_db_block]

# ============================================================================
# Scan chains
# ============================================================================
source flow/stitch.tcl

# ============================================================================
# Constraints
# ============================================================================
# scan_en is left free of its case analysis, so that repair buffers it and
# the shift paths between scan flops get hold repair too
set ::clock_tree_built 0
read_constraints $sdc_file
unset_case_analysis [get_ports scan_en]
set_dont_use $dont_use

# ============================================================================
# Repair on placement parasitics
# ============================================================================
repair_tie_fanout -separation 5 $tie_cell/HI
repair_tie_fanout -separation 5 $tie_cell/LO
estimate_parasitics -placement
repair_design

set_placement_padding -masters $tie_cell -left 1 -right 1
detailed_placement
estimate_parasitics -placement

repair_timing -setup -setup_margin $setup_margin
repair_timing -hold  -hold_margin $hold_margin
detailed_placement
optimize_mirroring
global_connect

# ============================================================================
# Global routing
# ============================================================================
# Adjustments are set only here, because the placer would read them too and
# inflate cells.
foreach {layer adjustment} $layer_adjust {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal $signal_bottom-$signal_top -clock $signal_bottom-$signal_top

# The router writes no report without congestion, so old ones are removed
file delete -force $report_dir/6_place_congestion_first.rpt $report_dir/6_place_congestion.rpt
tee -variable route_log [list global_route -allow_congestion -congestion_iterations 30 \
    -congestion_report_file $report_dir/6_place_congestion_first.rpt]
set first_overflow [route_overflow $route_log $report_dir/6_place_congestion_first.rpt]
estimate_parasitics -global_routing
stage_report $report_dir/6_place_first_route.txt $first_overflow

# ============================================================================
# Repair on global-route parasitics
# ============================================================================
# Wires over the macros and across the channels come out longer than the
# placement estimate, so setup and hold are repaired again on the routed
# parasitics. The resizer reroutes the nets that it changes.
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold  -hold_margin $hold_margin

detailed_placement
global_connect

# ============================================================================
# Checks
# ============================================================================
check_placement -verbose
check_supplies

set illegal [check_macros]
if {[llength $illegal] > 0} {
    error "place: illegal macro placement: [join $illegal {; }]"
}

write_db  $build_dir/6_place.odb
write_def $build_dir/6_place.def

# ============================================================================
# Reports
# ============================================================================
# The repaired design is routed again from scratch for its report. An
# incremental route of every net that repair and legalization touched took
# longer than this.
tee -variable route_log [list global_route -allow_congestion -congestion_iterations 30 \
    -congestion_report_file $report_dir/6_place_congestion.rpt]
set overflow [route_overflow $route_log $report_dir/6_place_congestion.rpt]
estimate_parasitics -global_routing
stage_report $report_dir/6_place.txt $overflow
