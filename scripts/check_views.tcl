# ----------------------------------------------------------------------------
# check_views.tcl    Port timing of the routed block at one corner
# ----------------------------------------------------------------------------
# Writes the figures that scripts/check_views.py compares with a timing
# model.
# The corner's Liberty and SPEF are chosen here and not by flow/views.tcl,
# so that a slip in either script shows as a difference.
source flow/settings.tcl

set corner  $::env(CHECK_CORNER)
set out     $::env(CHECK_OUT)
set_thread_count [expr {[info exists ::env(CHECK_THREADS)] ? $::env(CHECK_THREADS) : 3}]

# ============================================================================
# Corner
# ============================================================================
set corners {
    ss {lib sky130_fd_sc_hd__ss_100C_1v60.lib sram ss spef 9_final_ss.spef}
    tt {lib sky130_fd_sc_hd__tt_025C_1v80.lib sram ss spef handoff/tpk_tt.spef}
    ff {lib sky130_fd_sc_hd__ff_n40C_1v95.lib sram ff spef 9_final_ff.spef}
}
if {![dict exists $corners $corner]} {
    error "check_views: unknown corner '$corner'"
}
set files [dict get $corners $corner]

read_db $build_dir/9_final.odb
read_liberty $cell_dir/lib/[dict get $files lib]
foreach master $sram_masters {
    read_liberty $view_dir/${master}_TT_1p8V_25C_[dict get $files sram].lib
}
read_spef $build_dir/[dict get $files spef]

set ::clock_tree_built 1
read_sdc constraints/tpk_func.sdc
set_propagated_clock [all_clocks]

# The SDC's output loads are timed only once the SPEF is read again
read_spef $build_dir/[dict get $files spef]

# The views are written without a driver on the clock ports, and so are
# these figures
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_ports [get_full_name $source]]
    }
}
foreach port $clock_ports {
    sta::set_drive_cell_cmd NULL NULL $port NULL 0.0 0.0 NULL \
        [sta::parse_rise_fall_flags {}] [sta::parse_min_max_all_flags {}]
    foreach edge {rise fall} {
        if {[get_property $port slew_max_$edge] != 0.0} {
            error "check_views: clock port [get_full_name $port] still has a driving cell"
        }
    }
}

# ============================================================================
# Ports
# ============================================================================
# hclk is a clock and hresetn an asynchronous reset, bounded by a maximum
# delay and not by a setup check
set ports {}
foreach pattern {rec_* tag_* h*} {
    foreach port [get_ports $pattern] {
        if {[get_full_name $port] ni {hclk hresetn}} {
            lappend ports $port
        }
    }
}

# ============================================================================
# Port figures
# ============================================================================
set edge_names {^ rise v fall}

# A constraint at the clock pin for each endpoint that the port reaches,
# the largest kept for each capture clock edge. Path ends are read at once,
# since each search frees those of the one before.
proc input_arcs {port} {
    global edge_names
    set name [get_full_name $port]
    set worst [dict create]
    foreach edge {rise fall} {
        foreach delay {max min} {
            foreach path_end [find_timing_paths -${edge}_from $port -path_delay $delay \
                                  -group_path_count 100000 -endpoint_path_count 1] {
                set end_pin [get_full_name [$path_end pin]]
                if {![$path_end is_check]} {
                    error "check_views: $name reaches $end_pin by a path that is no register check"
                }
                set start [[$path_end path] start_path]
                if {[get_full_name [$start pin]] ne $name} {
                    error "check_views: a path from $name starts at [get_full_name [$start pin]]"
                }
                set data [expr {[$path_end data_arrival_time] - [$start arrival]}]
                set clock_edge [$path_end target_clk_edge]
                set latency [expr {[[$path_end target_clk_path] arrival] - [$clock_edge time]}]
                set margin [$path_end margin]
                if {$delay eq "max"} {
                    set check setup
                    set value [expr {($data - $latency + $margin) * 1e9}]
                } else {
                    set check hold
                    set value [expr {($latency - $data + $margin) * 1e9}]
                }
                set key [list $name $check $edge [get_name [$clock_edge clock]] \
                             [dict get $edge_names [$clock_edge transition]]]
                if {![dict exists $worst $key] || $value > [lindex [dict get $worst $key] 0]} {
                    dict set worst $key [list $value $end_pin]
                }
            }
        }
    }
    return $worst
}

# The latest and earliest arrival at the port for each launching clock
# edge, less that edge's time at the clock pin
proc output_arcs {port delay} {
    global edge_names
    set name [get_full_name $port]
    set vertex [lindex [[sta::find_pin $name] vertices] 0]
    set found [dict create]
    foreach edge {rise fall} {
        set paths [$vertex path_iterator $edge $delay]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) } [$path tag] -> clock mark]} {
                error "check_views: unread path tag '[$path tag]' at $name"
            }
            set launch [dict get $edge_names $mark]
            set waveform [[lindex [get_clocks $clock] 0] waveform]
            set edge_time [lindex $waveform [expr {$launch eq "rise" ? 0 : 1}]]
            set value [expr {([$path arrival] - $edge_time) * 1e9}]
            set key [list $name delay $edge $clock $launch]
            if {![dict exists $found $key] ||
                ($delay eq "max" ? $value > [dict get $found $key] : $value < [dict get $found $key])} {
                dict set found $key $value
            }
        }
        $paths finish
    }
    return $found
}

# Every port's figures, or with full 0 the outputs' latest arrivals alone
proc measure {file prefix {full 1}} {
    global ports
    sta::worst_slack_cmd max
    foreach port $ports {
        if {[get_property $port direction] eq "input"} {
            if {!$full} {
                continue
            }
            dict for {key entry} [input_arcs $port] {
                puts $file [format "%s %s %s %s %s %s %.6f %s" ${prefix} {*}$key {*}$entry]
            }
        } else {
            dict for {key value} [output_arcs $port max] {
                puts $file [format "%s %s %s %s %s %s %.6f" ${prefix} {*}$key $value]
            }
            if {!$full} {
                continue
            }
            dict for {key value} [output_arcs $port min] {
                puts $file [format "%s %s %s %s %s %s %.6f" ${prefix}_early {*}$key $value]
            }
        }
    }
}

# ============================================================================
# Figures
# ============================================================================
# write_timing_model leaves out set_timing_derate, so the model is judged
# against the figures without derates. Those with derates, and the outputs
# without the SDC's loads, are written for the record.
set file [open $out.part w]
puts $file "# corner $corner"
foreach port $ports {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {$direction eq "input"} {
        puts $file "port $name input"
    } elseif {$direction eq "output"} {
        puts $file [format "port %s output %.6f" $name [expr {[sta::port_ext_pin_cap $port max] * 1e12}]]
    } else {
        error "check_views: $name is $direction"
    }
}
measure $file derated
unset_timing_derate
measure $file arc
set_load 0 [all_outputs]
measure $file unloaded 0
puts $file "# end"
close $file
file rename -force $out.part $out
