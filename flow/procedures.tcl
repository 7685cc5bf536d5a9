# ----------------------------------------------------------------------------
# procedures.tcl    Design name and common flow procedures
# ----------------------------------------------------------------------------
package require json

set json_file [open $design_json]
set top [dict get [json::json2dict [read $json_file]] top]
close $json_file

# ============================================================================
# Cells
# ============================================================================
# Scan twin of a flop master (dfxtp_2 to sdfxtp_2), or "" for other cells
proc scan_twin {master_name} {
    if {![regexp {^(sky130_fd_sc_hd__)(df[a-z]+)_([0-9]+)$} $master_name -> prefix kind drive]} {
        return ""
    }
    foreach candidate [list ${prefix}s${kind}_$drive ${prefix}s${kind}_1] {
        if {[[ord::get_db] findMaster $candidate] ne "NULL"} {
            return $candidate
        }
    }
    return ""
}

proc is_flop {master} {
    set name [$master getName]
    return [regexp {^sky130_fd_sc_hd__s?df} $name]
}

# ============================================================================
# Nets
# ============================================================================
# The database net on a pin of a cell or of a top-level port, NULL where
# it has none. STA gives a port's pin no net of its own, and names the net
# of an unconnected pin NULL.
proc pin_db_net {pin} {
    if {[get_property $pin is_port]} {
        set bterm [[ord::get_db_block] findBTerm [get_full_name $pin]]
        return [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
    }
    set iterm [sta::sta_to_db_pin $pin]
    return [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
}

# ============================================================================
# Geometry, in um
# ============================================================================
proc dbu {} {
    return [[ord::get_db_tech] getDbUnitsPerMicron]
}

proc inst_box {inst} {
    set box [$inst getBBox]
    set unit [expr {double([dbu])}]
    return [list [expr {[$box xMin] / $unit}] [expr {[$box yMin] / $unit}] \
                 [expr {[$box xMax] / $unit}] [expr {[$box yMax] / $unit}]]
}

proc snap_down {value origin step} {
    return [expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}]
}

# Lower edge of a macro whose top edge lies on the SRAM routing grid, at or
# below (top_edge_down) or at or above (top_edge_up) the given top
proc top_edge_down {top height} {
    global macro_top_grid macro_top_off
    set edge [expr {floor(($top - $macro_top_off) / $macro_top_grid + 1e-6) * $macro_top_grid + $macro_top_off}]
    return [expr {round(($edge - $height) * 1000) / 1000.0}]
}

proc top_edge_up {top height} {
    global macro_top_grid macro_top_off
    set edge [expr {ceil(($top - $macro_top_off) / $macro_top_grid - 1e-6) * $macro_top_grid + $macro_top_off}]
    return [expr {round(($edge - $height) * 1000) / 1000.0}]
}

# Gap between two boxes that face each other, or "" where they do not
proc gap_box {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    set overlap_x [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
    set overlap_y [expr {min($ay1, $by1) - max($ay0, $by0)}]
    if {$overlap_x > 0 && $overlap_y <= 0} {
        return [list [expr {max($ax0, $bx0)}] [expr {min($ay1, $by1)}] \
                     [expr {min($ax1, $bx1)}] [expr {max($ay0, $by0)}]]
    }
    if {$overlap_y > 0 && $overlap_x <= 0} {
        return [list [expr {min($ax1, $bx1)}] [expr {max($ay0, $by0)}] \
                     [expr {max($ax0, $bx0)}] [expr {min($ay1, $by1)}]]
    }
    return ""
}

# Sum of the Manhattan distances from a macro's clock pins to a point
proc clock_pin_distance {inst x y} {
    set unit [expr {double([dbu])}]
    set distance 0.0
    foreach iterm [$inst getITerms] {
        if {![string match clk* [[$iterm getMTerm] getName]]} {
            continue
        }
        set box [$iterm getBBox]
        set pin_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}]
        set pin_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $unit}]
        set distance [expr {$distance + abs($pin_x - $x) + abs($pin_y - $y)}]
    }
    return $distance
}

proc port_names {pattern} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[string match $pattern [$bterm getName]]} {
            lappend names [$bterm getName]
        }
    }
    return [lsort -dictionary $names]
}

# Die edge that a pin shape touches
proc pin_side {box} {
    set die [[ord::get_db_block] getDieArea]
    if {[$box xMin] <= [$die xMin]} {
        return west
    } elseif {[$box xMax] >= [$die xMax]} {
        return east
    } elseif {[$box yMin] <= [$die yMin]} {
        return south
    } elseif {[$box yMax] >= [$die yMax]} {
        return north
    }
    return inside
}

# ============================================================================
# Constraints
# ============================================================================
# Reads the SDC and stops on any object that it names but the design lacks
proc read_constraints {sdc_file} {
    if {$sdc_file eq "" || ![file exists $sdc_file]} {
        error "constraints: no func-mode SDC (got '$sdc_file')"
    }
    tee -variable ::sdc_log [list read_sdc $sdc_file]
    set misses [regexp -all -inline -line {^.*(not found|matches no|no matching|unknown).*$} $::sdc_log]
    if {[llength $misses] > 0} {
        error "constraints: [llength $misses] constraints match nothing, first: [lindex $misses 0]"
    }
}

# Stops on an unconstrained endpoint, an unclocked register or a loop. Until
# the chains are stitched, the open scan inputs of the replaced flops are the
# only endpoints allowed to stay unconstrained.
proc check_constraints {report_file} {
    tee -variable ::setup_log {check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks}
    set file [open $report_file w]
    puts $file $::setup_log
    close $file

    set open_pins [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        foreach pin_name {SCD SCE} {
            set iterm [$inst findITerm $pin_name]
            if {$iterm ne "NULL" && [$iterm getNet] eq "NULL"} {
                dict set open_pins [string map {\\ {}} [$inst getName]]/$pin_name 1
            }
        }
    }
    set open_scan_pins 0
    set problems {}
    foreach line [split $::setup_log "\n"] {
        if {[regexp {^Warning: There are [0-9]+ unconstrained endpoints} $line]} {
            continue
        }
        if {[regexp {^Warning: } $line]} {
            lappend problems $line
        } elseif {[regexp {^\s+(\S+)$} $line -> pin_name]} {
            if {[dict exists $open_pins $pin_name]} {
                incr open_scan_pins
            } else {
                lappend problems "unconstrained endpoint $pin_name"
            }
        }
    }
    puts "constraints: $open_scan_pins open scan inputs await chain stitching"
    if {[llength $problems] > 0} {
        error "constraints: [llength $problems] problems, first: [lindex $problems 0], see $report_file"
    }
}

# ============================================================================
# Placement checks
# ============================================================================
# Every macro is fixed, inside the core, on the manufacturing grid, in an
# orientation from the plan and clear of the others
proc check_macros {} {
    global macro_plan
    set block [ord::get_db_block]
    set core  [$block getCoreArea]
    set grid  [[ord::get_db_tech] getManufacturingGrid]
    set problems {}
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend problems "$name is [$inst getPlacementStatus]"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend problems "$name lies outside the core"
        }
        if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
            lappend problems "$name is off the manufacturing grid"
        }
        set allowed {}
        foreach {pattern region orients} $macro_plan {
            if {[string match *${pattern}* $name]} {
                set allowed $orients
            }
        }
        if {[$inst getOrient] ni $allowed} {
            lappend problems "$name has orientation [$inst getOrient], not one of {$allowed}"
        }
        foreach {other other_box} $boxes {
            if {min([$box xMax], [lindex $other_box 2]) > max([$box xMin], [lindex $other_box 0]) &&
                min([$box yMax], [lindex $other_box 3]) > max([$box yMin], [lindex $other_box 1])} {
                lappend problems "$name overlaps $other"
            }
        }
        lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    if {[llength $boxes] != 2 * [llength $macro_plan] / 3} {
        lappend problems "[expr {[llength $boxes] / 2}] macros, the plan has [expr {[llength $macro_plan] / 3}]"
    }
    return $problems
}

# Every supply pin on a net, and each supply net one connected grid
proc check_supplies {} {
    global power_net ground_net report_dir
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                error "supplies: [$inst getName]/[[$iterm getMTerm] getName] has no net"
            }
        }
    }
    foreach net [list $power_net $ground_net] {
        if {[catch {check_power_grid -net $net -error_file $report_dir/grid_$net.rpt} result] || !$result} {
            error "supplies: $net has unconnected parts, see $report_dir/grid_$net.rpt"
        }
    }
}

# ============================================================================
# Reports
# ============================================================================
proc stage_report {report_file {overflow ""}} {
    set block [ord::get_db_block]
    set dbu   [dbu]
    set cells 0
    set taps  0
    set cell_area  0.0
    set tap_area   0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {[$master getType] eq "CORE_WELLTAP"} {
            incr taps
            set tap_area [expr {$tap_area + $area}]
        } elseif {![$master isFiller]} {
            incr cells
            set cell_area [expr {$cell_area + $area}]
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]

    set report [open $report_file w]
    puts $report [format "%-28s %12d" "standard cells" $cells]
    puts $report [format "%-28s %12d" "tap cells" $taps]
    puts $report [format "%-28s %12.0f um2" "standard cell area" $cell_area]
    puts $report [format "%-28s %12.1f %%" "utilization" [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
    if {[llength [all_clocks]] > 0} {
        set clocks [lsort [lmap clock [all_clocks] {get_property $clock full_name}]]
        foreach clock $clocks {
            lassign [clock_slack $clock max ss] wns tns
            puts $report [format "%-28s %12s ns  TNS %10s ns" "setup WNS $clock (ss)" $wns $tns]
        }
        foreach clock $clocks {
            lassign [clock_slack $clock min ff] wns tns
            puts $report [format "%-28s %12s ns  TNS %10s ns" "hold WNS $clock (ff)" $wns $tns]
        }
        puts $report [format "%-28s %12s ns" "setup WNS all (ss)" [worst_slack max ss]]
        puts $report [format "%-28s %12s ns" "hold WNS all (ff)"  [worst_slack min ff]]
    }
    if {$overflow ne ""} {
        puts $report [format "%-28s %12s" "global route overflow" $overflow]
    }
    close $report
    puts [exec cat $report_file]
}

# Overflow left by global_route -verbose: the last figure of the Total row of
# the router's final congestion table, summed over the layers. The congestion
# report file is not read for it, since it can list gcells that the router's
# later iterations cleared (run pass11-grt: one gcell in the file, a final
# total of 0). A log without that table is an error, never a zero.
proc route_overflow {route_log} {
    set totals [regexp -all -line -inline \
        {^Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$} $route_log]
    if {[llength $totals] == 0} {
        error "route_overflow: no final congestion table in the router's log (global_route -verbose)"
    }
    return [lindex $totals end]
}

# Worst and total negative slack of the paths that a clock captures. Each
# search frees the paths of the one before, so slacks are read at once.
proc clock_slack {clock delay corner} {
    set worst [find_timing_paths -path_group $clock -path_delay $delay -corner $corner]
    if {[llength $worst] == 0} {
        return {- -}
    }
    set worst_slack [get_property [lindex $worst 0] slack]
    set total 0.0
    foreach path [find_timing_paths -path_group $clock -path_delay $delay -corner $corner \
                      -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0] {
        set total [expr {$total + [get_property $path slack]}]
    }
    return [list [format %.3f $worst_slack] [format %.3f $total]]
}

proc worst_slack {delay corner} {
    set worst [find_timing_paths -path_delay $delay -corner $corner -sort_by_slack]
    if {[llength $worst] == 0} {
        return -
    }
    return [format %.3f [get_property [lindex $worst 0] slack]]
}

# Insertion delay and skew of each tree at its sinks (registers and SRAM
# clock pins), from the clock port with the controller included. The
# controllers' own flops run on the raw clock and are left out.
proc clock_report {report_file targets} {
    set report [open $report_file w]
    puts $report [format "%-10s %6s %10s %8s %10s %8s" clock sinks insertion target skew target]
    foreach {clock insertion_target skew_target} $targets {
        set arrivals {}
        set pins [concat [all_registers -clock $clock -clock_pins] [get_pins -quiet *u_macro/clk*]]
        foreach pin $pins {
            if {[regexp {^u_(tdc|core)_occ[./]|^u_hclk_mux[./]} [get_full_name $pin]]} {
                continue
            }
            set pin_clocks [lmap item [get_property $pin clocks] {get_full_name $item}]
            if {$clock ni $pin_clocks} {
                continue
            }
            set arrival [get_property $pin arrival_max_rise]
            if {$arrival ne "" && $arrival ne "INF"} {
                lappend arrivals $arrival
            }
        }
        if {[llength $arrivals] == 0} {
            puts $report [format "%-10s %6d" $clock 0]
            continue
        }
        set latest   [tcl::mathfunc::max {*}$arrivals]
        set earliest [tcl::mathfunc::min {*}$arrivals]
        puts $report [format "%-10s %6d %8.3f ns %5.1f ns %6.3f ns %5.1f ns" $clock [llength $arrivals] \
            $latest $insertion_target [expr {$latest - $earliest}] $skew_target]
    }
    close $report
    puts [exec cat $report_file]
}
