# ----------------------------------------------------------------------------
# scan.tcl    Scan flop replacement
# ----------------------------------------------------------------------------
source flow/settings.tcl
source flow/libraries.tcl
source flow/procedures.tcl

read_db $build_dir/2_floorplan.odb
set block [ord::get_db_block]

# ============================================================================
# Flops kept out of the chains
# ============================================================================
# The clock controllers' own flops run on the raw clocks, and the reset
# synchronizers are leaves of their trees outside the chains.
set kept {}
foreach inst [$block getInsts] {
    if {[is_flop [$inst getMaster]] && [regexp $unscanned_flops [$inst getName]]} {
        set_dont_touch [$inst getName]
        lappend kept $inst
    }
}

# ============================================================================
# Replacement
# ============================================================================
# Chains are stitched by location after global placement, onto the
# scan_in and scan_out ports that the RTL declares.
set_dft_config -max_chains $scan_chains -clock_mixing clock_mix \
    -scan_enable_name_pattern scan_en \
    -scan_in_name_pattern "scan_in\[{}\]" \
    -scan_out_name_pattern "scan_out\[{}\]"
scan_replace

foreach inst $kept {
    unset_dont_touch [$inst getName]
}

# ============================================================================
# Checks
# ============================================================================
set scan_flops  0
set plain_flops {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![is_flop $master]} {
        continue
    }
    if {[string match sky130_fd_sc_hd__sdf* [$master getName]]} {
        incr scan_flops
    } elseif {![regexp $unscanned_flops [$inst getName]]} {
        lappend plain_flops [$inst getName]
    }
}

set report [open $report_dir/3_scan.txt w]
puts $report [format "%-24s %8d" "scan flops"         $scan_flops]
puts $report [format "%-24s %8d" "kept out of chains" [llength $kept]]
puts $report [format "%-24s %8d" "left without scan"  [llength $plain_flops]]
foreach name [lrange $plain_flops 0 19] {
    puts $report "  $name"
}
close $report
puts [exec cat $report_dir/3_scan.txt]

if {[llength $plain_flops] > 0} {
    error "scan: [llength $plain_flops] flops have no scan twin"
}

write_db $build_dir/3_scan.odb
