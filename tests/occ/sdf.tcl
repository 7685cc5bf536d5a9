# ----------------------------------------------------------------------------
# sdf.tcl    Slow and fast corner SDF of a database
# ----------------------------------------------------------------------------
source flow/settings.tcl
source flow/libraries.tcl

foreach name {SDF_DB SDF_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "sdf: $name is not set"
    }
}
set database_file $::env(SDF_DB)
set output_dir    $::env(SDF_DIR)
set parasitics    [expr {[info exists ::env(SDF_PARASITICS)] ? $::env(SDF_PARASITICS) : "extract"}]
if {![file exists $database_file]} {
    error "sdf: $database_file is missing"
}
file mkdir $output_dir
read_db $database_file
set block [ord::get_db_block]

# ============================================================================
# Drivers and loads
# ============================================================================
# No clock is created, so every clock pin sees the slew of its real driver
# rather than an ideal clock edge.
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4    [all_inputs]
set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_8 [get_ports {tdc_clk core_clk hclk scan_clk}]
set_load 0.020 [all_outputs]
set_load 0.050 [get_ports {rec_valid rec_data*}]

# ============================================================================
# Parasitics
# ============================================================================
set rule_dir $pdk/libs.tech/openlane
if {$parasitics eq "extract"} {
    set routed 0
    set open 0
    foreach net [$block getNets] {
        if {[$net getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        if {[$net getWire] ne "NULL"} {
            incr routed
        } elseif {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            incr open
        }
    }
    if {$routed == 0 || $open > 0} {
        error "sdf: $database_file has $routed routed and $open unrouted nets, so it cannot be extracted"
    }
    define_process_corner -ext_model_index 0 X
    foreach {corner rules} {ss max ff min} {
        set rule_file $rule_dir/rules.openrcx.sky130A.$rules.calibre
        if {![file exists $rule_file]} {
            error "sdf: $rule_file is missing"
        }
        extract_parasitics -ext_model_file $rule_file
        write_spef $output_dir/$corner.spef
    }
    foreach corner {ss ff} {
        read_spef -corner $corner $output_dir/$corner.spef
    }
    puts "sdf: $routed routed nets extracted with the max and min rules"
} elseif {$parasitics eq "estimate"} {
    source flow/parasitics.tcl
    estimate_parasitics -placement
    puts "sdf: placement estimate of the wires, no extraction"
} else {
    error "sdf: SDF_PARASITICS must be extract or estimate, not $parasitics"
}

# ============================================================================
# SDF
# ============================================================================
foreach corner {ss ff} {
    write_sdf -corner $corner -no_timestamp $output_dir/$corner.sdf
    if {![file exists $output_dir/$corner.sdf] || [file size $output_dir/$corner.sdf] == 0} {
        error "sdf: $output_dir/$corner.sdf was not written"
    }
}
puts "sdf: $output_dir/ss.sdf and $output_dir/ff.sdf from $database_file"
