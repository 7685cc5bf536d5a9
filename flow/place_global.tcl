# ----------------------------------------------------------------------------
# place_global.tcl    Timing-driven global placement
# ----------------------------------------------------------------------------
source flow/settings.tcl
source flow/libraries.tcl
source flow/procedures.tcl

read_db $build_dir/4_pdn.odb
source flow/parasitics.tcl
set block [ord::get_db_block]

# ============================================================================
# Constraints
# ============================================================================
set ::clock_tree_built 0
read_constraints $sdc_file
check_constraints $report_dir/5_place_checks.txt

# ============================================================================
# Macros
# ============================================================================
set illegal [check_macros]
if {[llength $illegal] > 0} {
    error "place: illegal macro placement: [join $illegal {; }]"
}

# ============================================================================
# Global placement
# ============================================================================
set_dont_use $dont_use
buffer_ports -inputs -outputs
global_placement -timing_driven -routability_driven -density $place_density -pad_left 1 -pad_right 1

# ============================================================================
# Reports
# ============================================================================
estimate_parasitics -placement
stage_report $report_dir/5_place_global.txt

write_db $build_dir/5_place_global.odb
