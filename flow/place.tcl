# ----------------------------------------------------------------------------
# place.tcl    Repair at ss and ff, and detailed placement
# ----------------------------------------------------------------------------
source flow/settings.tcl
source flow/libraries.tcl
source flow/procedures.tcl

read_db $build_dir/5_place_global.odb
source flow/parasitics.tcl
set block [ord::get_db_block]

# ============================================================================
# Constraints
# ============================================================================
set ::clock_tree_built 0
read_constraints $sdc_file
set_dont_use $dont_use

# ============================================================================
# Repair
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
# Checks
# ============================================================================
check_placement -verbose
check_supplies

set illegal [check_macros]
if {[llength $illegal] > 0} {
    error "place: illegal macro placement: [join $illegal {; }]"
}

# ============================================================================
# Congestion
# ============================================================================
# Adjustments are set only here, because the placer would read them too and
# inflate cells.
foreach {layer adjustment} $layer_adjust {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal $signal_bottom-$signal_top -clock $signal_bottom-$signal_top
tee -variable route_log [list global_route -verbose -allow_congestion -congestion_iterations 30 \
    -congestion_report_file $report_dir/6_place_congestion.rpt]
set overflow unknown
regexp -line {^Total\s.*\s(\d+\s*/\s*\d+\s*/\s*\d+)\s*$} $route_log -> overflow
estimate_parasitics -global_routing

# ============================================================================
# Reports
# ============================================================================
stage_report $report_dir/6_place.txt $overflow

write_db  $build_dir/6_place.odb
write_def $build_dir/6_place.def
