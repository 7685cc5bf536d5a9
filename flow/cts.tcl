# ----------------------------------------------------------------------------
# cts.tcl    Clock tree trial on the placed database
# ----------------------------------------------------------------------------
source flow/settings.tcl
source flow/libraries.tcl
source flow/procedures.tcl

read_db $build_dir/6_place.odb
source flow/parasitics.tcl

set ::clock_tree_built 0
read_constraints $sdc_file
set_dont_use $dont_use

# ============================================================================
# Stock tree on the functional clocks
# ============================================================================
set_placement_padding -masters $tie_cell -left 1 -right 1
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root -sink_clustering_enable
detailed_placement

# The port budgets count from the tree once it exists
set ::clock_tree_built 1
read_constraints $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ============================================================================
# Reports
# ============================================================================
report_cts -out_file $report_dir/7_cts_tree.txt
tee -file $report_dir/7_cts_latency.txt {report_clock_latency -include_internal_latency -digits 3}
tee -file $report_dir/7_cts_skew.txt {report_clock_skew -setup -include_internal_latency -digits 3}
stage_report $report_dir/7_cts.txt

write_db $build_dir/7_cts.odb
