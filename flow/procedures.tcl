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
# Routing guides
# ============================================================================
# Routing layers from one layer name to another, bottom first
proc routing_layers {bottom top} {
    set tech [ord::get_db_tech]
    set low  [[$tech findLayer $bottom] getRoutingLevel]
    set high [[$tech findLayer $top] getRoutingLevel]
    set layers {}
    foreach layer [$tech getLayers] {
        if {[$layer getRoutingLevel] >= $low && [$layer getRoutingLevel] <= $high} {
            lappend layers $layer
        }
    }
    return $layers
}

proc box_minus {boxes cut} {
    lassign $cut cx0 cy0 cx1 cy1
    set pieces {}
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$cx0 >= $x1 || $cx1 <= $x0 || $cy0 >= $y1 || $cy1 <= $y0} {
            lappend pieces $box
            continue
        }
        if {$x0 < $cx0} { lappend pieces [list $x0 $y0 $cx0 $y1] }
        if {$cx1 < $x1} { lappend pieces [list $cx1 $y0 $x1 $y1] }
        set mx0 [expr {max($x0, $cx0)}]
        set mx1 [expr {min($x1, $cx1)}]
        if {$y0 < $cy0} { lappend pieces [list $mx0 $y0 $mx1 $cy0] }
        if {$cy1 < $y1} { lappend pieces [list $mx0 $cy1 $mx1 $y1] }
    }
    return $pieces
}

# Box guides: each net gets a guide over the gcells around its pins. Where
# that box crosses an SRAM, it grows to take in the macro with two gcells
# all round, and the macro itself is left out on every layer, so that the
# router goes round it.
# Boxes over the macros let the router run nets through the macros' own
# obstructions: over 500 shorts in run eco-first with the box on every
# layer, and 151 in pass 1 of run pass6 with the box kept on met4, where
# the SRAMs' met4 obstructions leave only narrow gaps. Every pin keeps its
# own gcell for access.
# Clock nets get the box on the clock layers alone and keep met1 and met2
# to their pins' gcells. Boxed on every layer, the reroutes of run pass22's
# closing passes put core_clk_tree_spine_5_branch_7_net on 630 um of met1
# and 514 um of met2, and its loads reached 0.82 ns of slew at ss.
proc box_guides {nets} {
    global signal_bottom signal_top clock_bottom clock_top
    set block  [ord::get_db_block]
    set layers [routing_layers $signal_bottom $signal_top]
    set clock_layers [routing_layers $clock_bottom $clock_top]
    set grid_x [[$block getGCellGrid] getGridX]
    set gcell  [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
    set die    [$block getDieArea]

    # Macro boxes on the gcell grid, and the same with two gcells round them
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            set x0 [expr {[$box xMin] / $gcell * $gcell}]
            set y0 [expr {[$box yMin] / $gcell * $gcell}]
            set x1 [expr {([$box xMax] / $gcell + 1) * $gcell}]
            set y1 [expr {([$box yMax] / $gcell + 1) * $gcell}]
            lappend macros [list $x0 $y0 $x1 $y1] \
                [list [expr {max($x0 - 2 * $gcell, [$die xMin])}] [expr {max($y0 - 2 * $gcell, [$die yMin])}] \
                      [expr {min($x1 + 2 * $gcell, [$die xMax])}] [expr {min($y1 + 2 * $gcell, [$die yMax])}]]
        }
    }

    set guided 0
    set detoured 0
    foreach net $nets {
        set xs {}
        set ys {}
        foreach iterm [$net getITerms] {
            lassign [$iterm getAvgXY] found x y
            lappend xs $x
            lappend ys $y
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            lappend xs [$box xMin]
            lappend ys [$box yMin]
        }
        set box [list [expr {[tcl::mathfunc::min {*}$xs] / $gcell * $gcell}] \
                      [expr {[tcl::mathfunc::min {*}$ys] / $gcell * $gcell}] \
                      [expr {([tcl::mathfunc::max {*}$xs] / $gcell + 1) * $gcell}] \
                      [expr {([tcl::mathfunc::max {*}$ys] / $gcell + 1) * $gcell}]]

        # Grow round every macro that the box crosses
        set grown 1
        set crossed 0
        while {$grown} {
            set grown 0
            foreach {macro ring} $macros {
                lassign $box x0 y0 x1 y1
                lassign $macro mx0 my0 mx1 my1
                lassign $ring rx0 ry0 rx1 ry1
                if {$mx0 >= $x1 || $mx1 <= $x0 || $my0 >= $y1 || $my1 <= $y0} {
                    continue
                }
                set crossed 1
                if {$rx0 < $x0 || $ry0 < $y0 || $rx1 > $x1 || $ry1 > $y1} {
                    set box [list [expr {min($x0, $rx0)}] [expr {min($y0, $ry0)}] \
                                  [expr {max($x1, $rx1)}] [expr {max($y1, $ry1)}]]
                    set grown 1
                }
            }
        }
        set pieces [list $box]
        foreach {macro ring} $macros {
            set pieces [box_minus $pieces $macro]
        }
        incr detoured $crossed
        set pin_pieces {}
        foreach x $xs y $ys {
            lappend pin_pieces [list [expr {$x / $gcell * $gcell}] [expr {$y / $gcell * $gcell}] \
                                 [expr {($x / $gcell + 1) * $gcell}] [expr {($y / $gcell + 1) * $gcell}]]
        }
        lappend pieces {*}$pin_pieces

        # A NULL via layer crashes dbGuide_create
        set box_layers [expr {[$net getSigType] eq "CLOCK" ? $clock_layers : $layers}]
        foreach layer $layers {
            foreach piece $pieces {
                if {$layer in $box_layers || [lsearch -exact $pin_pieces $piece] >= 0} {
                    odb::dbGuide_create $net $layer $layer [odb::new_Rect {*}$piece] 0
                }
            }
        }
        incr guided
    }
    return [list $guided $detoured]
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
