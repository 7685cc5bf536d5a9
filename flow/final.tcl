# ----------------------------------------------------------------------------
# final.tcl    Fill, extraction, reports and hand-off views
# ----------------------------------------------------------------------------
source flow/settings.tcl
source flow/libraries.tcl
source flow/procedures.tcl

read_db $build_dir/8_close.odb
set block [ord::get_db_block]

# ============================================================================
# Fill
# ============================================================================
filler_placement $fill_cells
global_connect
check_placement

# ============================================================================
# Names
# ============================================================================
# A Verilog module gives its instances and nets one name space. The nets
# between the controllers' scan_en delay cells, made in the placement stage,
# carry their cells' names (scan_en_controller_delay_1 and _2), and Icarus
# refused the netlist written so (run pass14, CTS database). Any net that
# shares an instance's name takes a suffix here, before the database and
# the netlist are written.
set renamed 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] eq "NULL"} {
        continue
    }
    set suffix 0
    while {[$block findNet "${name}_net$suffix"] ne "NULL" || [$block findInst "${name}_net$suffix"] ne "NULL"} {
        incr suffix
    }
    if {![$net rename "${name}_net$suffix"]} {
        error "final: net $name could not be renamed"
    }
    incr renamed
}
puts "final: $renamed nets renamed apart from an instance of the same name"

# ============================================================================
# Constraints
# ============================================================================
set ::clock_tree_built 1
read_constraints $sdc_file
set_propagated_clock [all_clocks]

# ============================================================================
# Views
# ============================================================================
write_db      $build_dir/9_final.odb
write_def     $build_dir/9_final.def
write_verilog $build_dir/9_final.v
write_verilog -include_pwr_gnd $build_dir/9_final_supplies.v
write_sdc     $build_dir/9_final.sdc
write_abstract_lef -bloat_occupied_layers $build_dir/9_final.lef

# ============================================================================
# Extraction
# ============================================================================
# Extraction rewrites the nets' wires and drops the router's minimum-area
# patches (1,216 met3 violations in run signoff-first), so it comes after the
# database and the views are written.
# One extraction a rule file, each written before the next replaces it
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rc_rules_max
write_spef $build_dir/9_final_ss.spef
extract_parasitics -ext_model_file $rc_rules_min
write_spef $build_dir/9_final_ff.spef
read_spef -corner ss $build_dir/9_final_ss.spef
read_spef -corner ff $build_dir/9_final_ff.spef

# ============================================================================
# Reports
# ============================================================================
stage_report $report_dir/9_final.txt
check_antennas -report_file $report_dir/9_final_antenna.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/9_final_electrical.txt
