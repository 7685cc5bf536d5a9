# ----------------------------------------------------------------------------
# cts.tcl    Clock trees from the controllers, spines and padding
# ----------------------------------------------------------------------------
source flow/settings.tcl
source flow/libraries.tcl
source flow/procedures.tcl

read_db $build_dir/6_place.odb
source flow/parasitics.tcl

set ::clock_tree_built 0
read_constraints $sdc_file
set_dont_use $dont_use

set block [ord::get_db_block]
set unit  [expr {double([dbu])}]
set start [clock seconds]

# ============================================================================
# Helpers
# ============================================================================
proc master {name} {
    set found [[ord::get_db] findMaster $name]
    if {$found eq "NULL"} {
        error "cts: no master $name"
    }
    return $found
}

proc position {iterm} {
    global unit
    lassign [$iterm getAvgXY] found x y
    return [list [expr {$x / $unit}] [expr {$y / $unit}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc centroid {points} {
    set x 0.0
    set y 0.0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

proc output_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc is_gate {inst} {
    return [string match *dlclkp* [[$inst getMaster] getName]]
}

# Clock input of a cell on the tree: CLK of a clock gate, A of a buffer
proc clock_input {inst} {
    return [$inst findITerm [expr {[is_gate $inst] ? "CLK" : "A"}]]
}

# New cell at a point in um, driving a new net
proc add_cell {master_name name x y} {
    global block unit
    set inst [odb::dbInst_create $block [master $master_name] $name]
    if {$inst eq "NULL"} {
        error "cts: cannot create $name"
    }
    $inst setLocation [expr {round($x * $unit)}] [expr {round($y * $unit)}]
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$inst findITerm [expr {[string match *dlclkp* $master_name] ? "GCLK" : "X"}]] connect $net
    return $inst
}

# Registers split at the middle of the longer side until each group fits
proc split_group {members limit} {
    if {[llength $members] <= $limit} {
        return [list $members]
    }
    set points [lmap iterm $members {position $iterm}]
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set ordered [lsort -real -index 1 [lmap iterm $members point $points {list $iterm [lindex $point $axis]}]]
    set half [expr {[llength $ordered] / 2}]
    return [concat [split_group [lmap item [lrange $ordered 0 [expr {$half - 1}]] {lindex $item 0}] $limit] \
                   [split_group [lmap item [lrange $ordered $half end] {lindex $item 0}] $limit]]
}

proc output_net {inst} {
    return [[$inst findITerm [expr {[is_gate $inst] ? "GCLK" : "X"}]] getNet]
}

# Delay cell between a pin and its driving net
set pad_count 0
proc pad_pin {iterm master_name} {
    global pad_count
    set net [$iterm getNet]
    lassign [position $iterm] x y
    set pad [add_cell $master_name clock_pad_$pad_count $x [expr {$y + 3}]]
    incr pad_count
    [$pad findITerm A] connect $net
    $iterm disconnect
    $iterm connect [output_net $pad]
    return $pad
}

# ============================================================================
# Controllers and roots
# ============================================================================
# Controller cells are fixed, so that legalization and repair leave every
# root beside its clock pin
foreach inst [$block getInsts] {
    if {[regexp {^u_(tdc_occ|core_occ|hclk_mux)[./]} [$inst getName]]} {
        $inst setPlacementStatus FIRM
    }
}

set hand_cells {}
set tap_nets {}
set spine_nets {}
set sram_pins {}
set ungated_sinks [dict create]
set clone_count 0

foreach tree [dict keys $clock_spines] {
    set root_net [$block findNet $tree]
    if {$root_net eq "NULL"} {
        error "cts: no net $tree"
    }
    set driver [output_of $root_net]
    set root [position $driver]

    # ------------------------------------------------------------------------
    # Sinks
    # ------------------------------------------------------------------------
    # Every clock gate's registers are counted where they lie, not where the
    # gate is. SRAM clock pins come off the tree until the register trees
    # stand, because a tree built with them balanced each pin through a
    # chain of twelve buffers.
    set sinks {}
    set gates {}
    foreach iterm [$root_net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
            lappend sram_pins $iterm $tree
            $iterm disconnect
        } elseif {[is_gate $inst]} {
            lappend gates $inst
        } else {
            lappend sinks $iterm
            dict lappend ungated_sinks $tree $iterm [position $iterm]
        }
    }
    set gated {}
    foreach gate $gates {
        foreach iterm [[output_net $gate] getITerms] {
            if {![$iterm isOutputSignal]} {
                lappend gated $iterm
            }
        }
    }

    # ------------------------------------------------------------------------
    # Taps
    # ------------------------------------------------------------------------
    # One tap for each square of the tap pitch that holds enough registers.
    # Registers in a sparse square join the nearest tap.
    set cells [dict create]
    foreach iterm [concat $sinks $gated] {
        lassign [position $iterm] x y
        dict lappend cells [list [expr {int($x / $tap_pitch)}] [expr {int($y / $tap_pitch)}]] $iterm
    }
    set taps [dict create]
    set sparse {}
    dict for {cell members} $cells {
        if {[llength $members] >= $tap_min_sinks} {
            dict set taps $cell [centroid [lmap iterm $members {position $iterm}]]
        } else {
            lappend sparse {*}$members
        }
    }
    if {[dict size $taps] == 0} {
        dict set taps all [centroid [lmap iterm $sparse {position $iterm}]]
    }
    set tap_insts [dict create]
    set index 0
    dict for {cell point} $taps {
        set tap [add_cell $tap_master ${tree}_tap_$index {*}$point]
        dict set tap_insts $cell $tap
        lappend hand_cells $tap
        lappend tap_nets [[output_net $tap] getName]
        incr index
    }
    proc nearest_tap {point} {
        upvar taps taps
        set best ""
        dict for {cell tap_point} $taps {
            set gap [distance $point $tap_point]
            if {$best eq "" || $gap < $best_gap} {
                set best $cell
                set best_gap $gap
            }
        }
        return $best
    }
    set region [dict create]
    dict for {cell members} $cells {
        foreach iterm $members {
            set home [expr {[dict exists $taps $cell] ? $cell : [nearest_tap [position $iterm]]}]
            dict set region $iterm $home
        }
    }

    # Ungated registers move to their tap
    foreach iterm $sinks {
        set tap [dict get $tap_insts [dict get $region $iterm]]
        $iterm disconnect
        $iterm connect [output_net $tap]
    }

    # ------------------------------------------------------------------------
    # Clock gates
    # ------------------------------------------------------------------------
    # Each gate is copied once for every group of at most gate_group
    # registers that lie under one tap, split at the middle of the longer
    # side until they fit. Every copy then drives its registers without a
    # tree of its own. The copies share the enable and test enable nets.
    set copies 0
    foreach gate $gates {
        set by_tap [dict create]
        foreach iterm [[output_net $gate] getITerms] {
            if {![$iterm isOutputSignal]} {
                dict lappend by_tap [dict get $region $iterm] $iterm
            }
        }
        set enable      [[$gate findITerm GATE] getNet]
        set test_enable [[$gate findITerm SCE] getNet]
        set first 1
        dict for {cell members} $by_tap {
            set tap [dict get $tap_insts $cell]
            foreach group [split_group $members $gate_group] {
                lassign [centroid [lmap iterm $group {position $iterm}]] x y
                if {$first} {
                    set copy $gate
                    $copy swapMaster [master $gate_master]
                    $copy setLocation [expr {round($x * $unit)}] [expr {round($y * $unit)}]
                    set first 0
                } else {
                    set copy [add_cell $gate_master clock_gate_copy_$clone_count $x $y]
                    incr clone_count
                    [$copy findITerm GATE] connect $enable
                    [$copy findITerm SCE] connect $test_enable
                    set net [output_net $copy]
                    foreach iterm $group {
                        $iterm disconnect
                        $iterm connect $net
                    }
                }
                [$copy findITerm CLK] disconnect
                [$copy findITerm CLK] connect [output_net $tap]
                incr copies
                foreach iterm $group {
                            }
            }
        }
    }

    # ------------------------------------------------------------------------
    # Leaf buffers
    # ------------------------------------------------------------------------
    # Each tap drives one level of leaf buffers, each serving at most
    # leaf_group registers and gate copies, split like the gate groups. This
    # keeps a single level between the tap and the registers, where the tree
    # builder's binary levels cost three.
    set leaves 0
    dict for {cell tap} $tap_insts {
        set net [output_net $tap]
        set members {}
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                lappend members $iterm
            }
        }
        # Gate copies and registers get leaf buffers of their own, so that a
        # leaf of registers can be padded to the later gated registers
        set gate_pins {}
        set register_pins {}
        foreach iterm $members {
            if {[is_gate [$iterm getInst]]} {
                lappend gate_pins $iterm
            } else {
                lappend register_pins $iterm
            }
        }
        if {[llength $members] <= $leaf_group && ([llength $gate_pins] == 0 || [llength $register_pins] == 0)} {
            continue
        }
        set groups {}
        foreach kind [list $gate_pins $register_pins] {
            if {[llength $kind] > 0} {
                lappend groups {*}[split_group $kind $leaf_group]
            }
        }
        foreach group $groups {
            set leaf [add_cell $leaf_master [$tap getName]_leaf_$leaves \
                {*}[centroid [lmap iterm $group {position $iterm}]]]
            incr leaves
            [$leaf findITerm A] connect $net
            lappend hand_cells $leaf
            foreach iterm $group {
                $iterm disconnect
                $iterm connect [output_net $leaf]
            }
        }
    }

    # ------------------------------------------------------------------------
    # Spine
    # ------------------------------------------------------------------------
    # The controller's mux drives one clkbuf_16 beside it. Spine buffers sit
    # at even steps of at most the spine pitch along each leg's waypoints,
    # and a leg starts from the spine buffer nearest its first point. Every
    # spine buffer that serves taps drives them through a branch buffer, so
    # that the spine itself carries one load at each stop.
    set root_buffer [add_cell $spine_master ${tree}_root [expr {[lindex $root 0] + 5}] [lindex $root 1]]
    [$root_buffer findITerm A] connect $root_net
    lappend hand_cells $root_buffer
    lappend spine_nets [$root_net getName] [[output_net $root_buffer] getName]
    set stops [list $root_buffer $root]
    set index 0
    foreach leg [dict get $clock_spines $tree] {
        set parent ""
        foreach {inst point} $stops {
            set gap [distance $point [lrange $leg 0 1]]
            if {$parent eq "" || $gap < $parent_gap} {
                set parent $inst
                set parent_gap $gap
                set here $point
            }
        }
        foreach {x y} [lrange $leg 2 end] {
            set length [distance $here [list $x $y]]
            set steps [expr {max(1, int(ceil($length / $spine_pitch)))}]
            lassign $here x0 y0
            for {set step 1} {$step <= $steps} {incr step} {
                set point [list [expr {$x0 + ($x - $x0) * $step / $steps}] [expr {$y0 + ($y - $y0) * $step / $steps}]]
                set stop [add_cell $spine_master ${tree}_spine_$index {*}$point]
                incr index
                [$stop findITerm A] connect [output_net $parent]
                lappend hand_cells $stop
                lappend spine_nets [[output_net $stop] getName]
                lappend stops $stop $point
                set parent $stop
            }
            set here [list $x $y]
        }
    }

    # Each tap hangs on the nearest spine stop, through a branch buffer where
    # the stop also drives the spine onward and serves more than a few taps
    set served [dict create]
    dict for {cell tap} $tap_insts {
        set point [dict get $taps $cell]
        set best ""
        foreach {stop stop_point} $stops {
            set gap [distance $point $stop_point]
            if {$best eq "" || $gap < $best_gap} {
                set best $stop
                set best_gap $gap
            }
        }
        dict lappend served $best $tap
    }
    set branches [dict create]
    foreach {stop stop_point} $stops {
        if {![dict exists $served $stop]} {
            continue
        }
        set feed [output_net $stop]
        set onward 0
        foreach iterm [$feed getITerms] {
            if {![$iterm isOutputSignal]} {
                incr onward
            }
        }
        if {$onward > 0 && [llength [dict get $served $stop]] > $branch_limit} {
            set branch [add_cell $spine_master [$stop getName]_branch \
                [expr {[lindex $stop_point 0] + 12}] [lindex $stop_point 1]]
            [$branch findITerm A] connect $feed
            lappend hand_cells $branch
            dict set branches $stop $branch
            set feed [output_net $branch]
        }
        foreach tap [dict get $served $stop] {
            [$tap findITerm A] connect $feed
        }
    }
    puts [format "cts: %s %d sinks, %d gated, %d gates as %d copies, %d taps, %d leaf buffers, %d spine stops, %d branches" \
        $tree [llength $sinks] [llength $gated] [llength $gates] $copies \
        [dict size $tap_insts] $leaves [expr {[llength $stops] / 2}] [dict size $branches]]
}

# ============================================================================
# Legal placement of the hand-placed cells
# ============================================================================
create_ndr -name spine_rule -width {met3:met4 *2} -spacing {met3:met4 *2}
foreach net_name [lsort -unique $spine_nets] {
    assign_ndr -ndr spine_rule -net $net_name
}

set_placement_padding -masters $tie_cell -left 1 -right 1
detailed_placement
foreach inst $hand_cells {
    $inst setPlacementStatus FIRM
}

# ============================================================================
# SRAM clock pins
# ============================================================================
# Each SRAM clock pin joins the leaf net of the nearest ungated register of
# its tree, so that it is clocked with the registers beside it rather than
# through a tree of its own
foreach {iterm tree} $sram_pins {
    set point [position $iterm]
    set best ""
    foreach {sink sink_point} [dict get $ungated_sinks $tree] {
        set gap [distance $point $sink_point]
        if {$best eq "" || $gap < $best_gap} {
            set best $sink
            set best_gap $gap
        }
    }
    $iterm connect [$best getNet]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ============================================================================
# Padding
# ============================================================================
# Every cell below the taps is padded with delay cells ahead of its clock
# input until the latest register under it lies within half the smallest
# delay cell of the tree's latest register. Cells whose parent is still
# early wait for the next round, so that delay is added as high up as it can
# go.
proc sink_arrivals {clock} {
    set arrivals {}
    foreach pin [concat [all_registers -clock $clock -clock_pins] [get_pins -quiet *u_macro/clk*]] {
        set name [get_full_name $pin]
        if {[regexp {^u_(tdc|core)_occ[./]|^u_hclk_mux[./]} $name]} {
            continue
        }
        if {$clock ni [lmap item [get_property $pin clocks] {get_name $item}]} {
            continue
        }
        set arrival [get_property $pin arrival_max_rise]
        if {[string is double -strict $arrival]} {
            lappend arrivals [sta::sta_to_db_pin $pin] $arrival
        }
    }
    return $arrivals
}

proc parent_of {inst} {
    set net [[clock_input $inst] getNet]
    if {$net eq "NULL"} {
        return ""
    }
    set driver [output_of $net]
    return [expr {$driver eq "" ? "" : [$driver getInst]}]
}

# A cell is padded when some delay cell fits its lateness within the
# tolerance
proc pad_cell {early} {
    global pad_cells pad_tolerance
    foreach {cell delay} $pad_cells {
        if {$delay <= $early + $pad_tolerance} {
            return $cell
        }
    }
    return ""
}

set tree_clocks [dict create tdc_clk_tree tdc_clk core_clk_tree core_clk hclk_tree hclk]
set tap_names [dict create]
foreach net_name $tap_nets {
    dict set tap_names [[output_of [$block findNet $net_name]] getInst] 1
}
set targets [dict create]
for {set round 0} {$round < $pad_rounds} {incr round} {
    # Latest register under every cell from the taps down
    set latest [dict create]
    dict for {tree clock} $tree_clocks {
        set arrivals [sink_arrivals $clock]
        if {[llength $arrivals] == 0} {
            continue
        }
        if {![dict exists $targets $clock]} {
            dict set targets $clock [tcl::mathfunc::max {*}[dict values $arrivals]]
        }
        set target [dict get $targets $clock]
        foreach {iterm arrival} $arrivals {
            set driver [output_of [$iterm getNet]]
            set inst [expr {$driver eq "" ? "" : [$driver getInst]}]
            while {$inst ne ""} {
                if {![dict exists $latest $inst] || [lindex [dict get $latest $inst] 0] < $arrival} {
                    dict set latest $inst [list $arrival $target]
                }
                if {[dict exists $tap_names $inst]} {
                    break
                }
                set inst [parent_of $inst]
            }
        }
    }

    # Early cells whose parent is on time
    set padded 0
    dict for {inst window} $latest {
        lassign $window arrival target
        set early [expr {$target - $arrival}]
        set parent [parent_of $inst]
        if {![dict exists $tap_names $inst] && $parent ne "" && [dict exists $latest $parent]} {
            lassign [dict get $latest $parent] parent_arrival parent_target
            if {[pad_cell [expr {$parent_target - $parent_arrival}]] ne ""} {
                continue
            }
        }
        set cell [pad_cell $early]
        if {$cell ne ""} {
            pad_pin [clock_input $inst] $cell
            incr padded
        }
    }
    puts "cts: padding round $round, $padded delay cells"
    if {$padded == 0} {
        break
    }
    estimate_parasitics -placement
}
puts "cts: $pad_count delay cells, targets $targets"

set_placement_padding -masters $tie_cell -left 1 -right 1
detailed_placement
global_connect
puts "cts: tree built in [expr {[clock seconds] - $start}] s"

# ============================================================================
# Timing with the tree
# ============================================================================
# The port budgets count from the tree once it exists. scan_en stays free,
# as in placement, so that shift paths get hold repair.
set ::clock_tree_built 1
read_constraints $sdc_file
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
stage_report $report_dir/7_cts_tree.txt

# ============================================================================
# Timing repair after the tree
# ============================================================================
# Setup repair stops at the worst half of the failing endpoints here, because
# the rest is repaired again on global-route parasitics.
repair_timing -setup -setup_margin $setup_margin -repair_tns $cts_repair_tns
repair_timing -hold  -hold_margin $hold_margin
set_placement_padding -masters $tie_cell -left 1 -right 1
detailed_placement
global_connect
estimate_parasitics -placement

# ============================================================================
# Reports
# ============================================================================
tee -file $report_dir/7_cts_latency.txt {report_clock_latency -include_internal_latency -digits 3}
tee -file $report_dir/7_cts_skew.txt {report_clock_skew -setup -include_internal_latency -digits 3}
stage_report $report_dir/7_cts.txt

write_db $build_dir/7_cts.odb
