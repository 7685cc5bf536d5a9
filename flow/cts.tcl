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
# Procedures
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

proc output_term {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "cts: [$inst getName] has no output"
}

proc inverting {master_name} {
    return [string match *inv* $master_name]
}

proc nearest {point keys points} {
    set best ""
    foreach key $keys candidate $points {
        set gap [distance $point $candidate]
        if {$best eq "" || $gap < $best_gap} {
            set best $key
            set best_gap $gap
        }
    }
    return $best
}

# Clock input of a cell on the tree: CLK of a clock gate, A of a buffer or
# inverter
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
    [output_term $inst] connect $net
    return $inst
}

# Items split at the middle of the longer side until each group fits in
# count and, where a span is given, in half perimeter. The where command
# gives an item's point, a pin's by default.
proc split_group {members limit {span 0} {where position}} {
    set points [lmap item $members {{*}$where $item}]
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $members] <= $limit && ($span <= 0 || $width + $height <= $span || [llength $members] < 2)} {
        return [list $members]
    }
    set axis [expr {$width >= $height ? 0 : 1}]
    set ordered [lsort -real -index 1 [lmap item $members point $points {list $item [lindex $point $axis]}]]
    set half [expr {[llength $ordered] / 2}]
    return [concat [split_group [lmap item [lrange $ordered 0 [expr {$half - 1}]] {lindex $item 0}] $limit $span $where] \
                   [split_group [lmap item [lrange $ordered $half end] {lindex $item 0}] $limit $span $where]]
}

proc parent_of {inst} {
    set net [[clock_input $inst] getNet]
    if {$net eq "NULL"} {
        return ""
    }
    set driver [output_of $net]
    return [expr {$driver eq "" ? "" : [$driver getInst]}]
}

proc output_net {inst} {
    return [[output_term $inst] getNet]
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
set gate_cells {}
set tree_taps [dict create]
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
    # Tap groups
    # ------------------------------------------------------------------------
    # The tree's registers, gated or not, are split at the middle of the
    # longer side until each group holds at most tap_group of them. Each
    # group gets one tap at its centroid. Squares of a fixed pitch gave taps
    # of up to 716 registers that drove 33 leaf buffers.
    set taps [dict create]
    set region [dict create]
    set index 0
    foreach group [split_group [concat $sinks $gated] $tap_group] {
        dict set taps $index [centroid [lmap iterm $group {position $iterm}]]
        foreach iterm $group {
            dict set region $iterm $index
        }
        incr index
    }

    # ------------------------------------------------------------------------
    # Spine
    # ------------------------------------------------------------------------
    # The controller's mux drives one root buffer beside it. Spine inverters
    # sit at even steps of at most the spine pitch along each leg's
    # waypoints, and a leg starts from the spine stop nearest its first
    # point. Inverters are used from here down because a clkbuf_16 costs
    # 0.5 to 0.8 ns a stage at ss, a clkinv_16 0.2 to 0.5 ns. Each stop's
    # output sense is kept for the branches below.
    set root_buffer [add_cell $root_master ${tree}_root [expr {[lindex $root 0] + 5}] [lindex $root 1]]
    [$root_buffer findITerm A] connect $root_net
    lappend hand_cells $root_buffer
    lappend spine_nets [$root_net getName] [[output_net $root_buffer] getName]
    set sense [dict create $root_buffer [inverting $root_master]]
    set stops [dict create $root_buffer $root]
    set index 0
    foreach leg [dict get $clock_spines $tree] {
        set parent [nearest [lrange $leg 0 1] [dict keys $stops] [dict values $stops]]
        set here [dict get $stops $parent]
        foreach {x y} [lrange $leg 2 end] {
            set length [distance $here [list $x $y]]
            set steps [expr {max(1, int(ceil($length / $spine_pitch)))}]
            lassign $here x0 y0
            for {set step 1} {$step <= $steps} {incr step} {
                set point [list [expr {$x0 + ($x - $x0) * $step / $steps}] [expr {$y0 + ($y - $y0) * $step / $steps}]]
                set stop [add_cell $spine_master ${tree}_spine_$index {*}$point]
                incr index
                [$stop findITerm A] connect [output_net $parent]
                dict set sense $stop [expr {[dict get $sense $parent] ^ [inverting $spine_master]}]
                lappend hand_cells $stop
                lappend spine_nets [[output_net $stop] getName]
                dict set stops $stop $point
                set parent $stop
            }
            set here [list $x $y]
        }
    }

    # ------------------------------------------------------------------------
    # Branches
    # ------------------------------------------------------------------------
    # Each tap hangs on the nearest spine stop, and every tap must see the
    # inverted clock so that its own output is upright. A stop of that sense
    # feeds up to branch_limit taps itself. Otherwise its taps are split into
    # groups of at most branch_group, each fed by a branch inverter beside
    # the stop, and a stop of the other sense first drives one inverter that
    # feeds those branches, which also keeps their load off the spine.
    set tap_sense [inverting $tap_master]
    set served [dict create]
    dict for {cell point} $taps {
        dict lappend served [nearest $point [dict keys $stops] [dict values $stops]] $cell
    }
    set feeds [dict create]
    set branches 0
    dict for {stop stop_point} $stops {
        if {![dict exists $served $stop]} {
            continue
        }
        set feed [output_net $stop]
        set cells [dict get $served $stop]
        set stop_sense [dict get $sense $stop]
        if {$stop_sense == $tap_sense && [llength $cells] <= $branch_limit} {
            foreach cell $cells {
                dict set feeds $cell $feed
            }
            continue
        }
        lassign $stop_point x y
        if {($stop_sense ^ [inverting $spine_master]) != $tap_sense} {
            set hub [add_cell $spine_master [$stop getName]_hub [expr {$x + 6}] $y]
            [$hub findITerm A] connect $feed
            lappend hand_cells $hub
            set feed [output_net $hub]
        }
        set count 0
        foreach group [split_group $cells $branch_group 0 [list dict get $taps]] {
            set branch [add_cell $spine_master [$stop getName]_branch_$count [expr {$x + 12 * ($count + 1)}] $y]
            [$branch findITerm A] connect $feed
            lappend hand_cells $branch
            foreach cell $group {
                dict set feeds $cell [output_net $branch]
            }
            incr count
            incr branches
        }
    }

    # ------------------------------------------------------------------------
    # Taps
    # ------------------------------------------------------------------------
    set tap_insts [dict create]
    set index 0
    dict for {cell point} $taps {
        set tap [add_cell $tap_master ${tree}_tap_$index {*}$point]
        [$tap findITerm A] connect [dict get $feeds $cell]
        dict set tap_insts $cell $tap
        lappend hand_cells $tap
        lappend tap_nets [[output_net $tap] getName]
        incr index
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
    # side until they fit within gate_span. Every copy then drives its
    # registers without a tree of its own. The copies share the enable and
    # test enable nets.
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
            foreach group [split_group $members $gate_group $gate_span] {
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
                lappend gate_cells $copy
                incr copies
            }
        }
    }

    # ------------------------------------------------------------------------
    # Leaf buffers
    # ------------------------------------------------------------------------
    # Gate copies hang on their tap, so that gated registers are one level
    # nearer the root. More than tap_gates of them are split under leaf
    # buffers of at most leaf_group. Registers that share a tap with gate
    # copies always get leaf buffers of their own, so that they can be padded
    # to the later gated registers.
    set leaves 0
    dict for {cell tap} $tap_insts {
        set net [output_net $tap]
        set gate_pins {}
        set register_pins {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            } elseif {[is_gate [$iterm getInst]]} {
                lappend gate_pins $iterm
            } else {
                lappend register_pins $iterm
            }
        }
        set groups {}
        if {[llength $gate_pins] > $tap_gates} {
            lappend groups {*}[split_group $gate_pins $leaf_group]
        }
        if {[llength $register_pins] > 0 && ([llength $gate_pins] > 0 || [llength $register_pins] > $leaf_group)} {
            lappend groups {*}[split_group $register_pins $leaf_group]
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
    dict set tree_taps $tree [dict values $tap_insts]
    puts [format "cts: %s %d sinks, %d gated, %d gates as %d copies, %d taps, %d leaf buffers, %d spine stops, %d branches" \
        $tree [llength $sinks] [llength $gated] [llength $gates] $copies \
        [dict size $tap_insts] $leaves [dict size $stops] $branches]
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
# Each SRAM clock pin gets a leaf buffer of its own beside it, fed by the
# nearest tap of its tree, so that it is padded like any register leaf
set count 0
foreach {iterm tree} $sram_pins {
    set point [position $iterm]
    set candidates [dict get $tree_taps $tree]
    set tap [nearest $point $candidates [lmap tap $candidates {position [$tap findITerm A]}]]
    set leaf [add_cell $leaf_master [$tap getName]_sram_$count {*}$point]
    incr count
    [$leaf findITerm A] connect [output_net $tap]
    $iterm connect [output_net $leaf]
    lappend hand_cells $leaf
}

# ============================================================================
# Clock sense
# ============================================================================
# Inverters on the tree must pair up between each root and every register,
# gate and SRAM clock pin
set tree_cells [dict create]
foreach inst [concat $hand_cells $gate_cells] {
    dict set tree_cells $inst 1
}
set senses [dict create]
proc output_sense {inst} {
    global tree_cells senses
    if {![dict exists $senses $inst]} {
        set parent [parent_of $inst]
        set above [expr {$parent ne "" && [dict exists $tree_cells $parent] ? [output_sense $parent] : 0}]
        dict set senses $inst [expr {$above ^ [inverting [[$inst getMaster] getName]]}]
    }
    return [dict get $senses $inst]
}
set inverted_pins 0
dict for {inst flag} $tree_cells {
    if {![output_sense $inst]} {
        continue
    }
    foreach iterm [[output_net $inst] getITerms] {
        set load [$iterm getInst]
        if {![$iterm isOutputSignal] && (![dict exists $tree_cells $load] || [is_gate $load])} {
            incr inverted_pins
        }
    }
}
if {$inverted_pins > 0} {
    error "cts: $inverted_pins clock pins see an inverted clock"
}

# ============================================================================
# Clock gate enables
# ============================================================================
# Gate copies share their original's enable and test enable, which can then
# reach copies all over the tree with a slew of several ns. repair_design
# buffers those nets before the clock is padded, with scan_en free so that
# the test enables are seen too.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ============================================================================
# Padding
# ============================================================================
# Every cell from the taps down is padded with delay cells ahead of its
# clock input until the latest register under it lies within the smallest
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

# Input capacitance of a cell's clock pin, the worst over the corners
set pin_loads [dict create]
proc pin_load {inst} {
    global pin_loads
    set key [[$inst getMaster] getName]/[[[clock_input $inst] getMTerm] getName]
    if {![dict exists $pin_loads $key]} {
        dict set pin_loads $key [tcl::mathfunc::max {*}[lmap port [get_lib_pins */$key] {get_property $port capacitance}]]
    }
    return [dict get $pin_loads $key]
}

# A cell is padded with the slowest delay cell that fits its lateness within
# the tolerance, at the load of the cell's clock input. A tap's inverter is
# eight times the load of a gate, which adds up to 0.45 ns to a clkbuf_1.
proc pad_cell {early load} {
    global pad_cells pad_load pad_tolerance
    set best ""
    foreach {cell delay slope} $pad_cells {
        set delay [expr {$delay + $slope * max(0.0, $load - $pad_load)}]
        if {$delay <= $early + $pad_tolerance && ($best eq "" || $delay > $best_delay)} {
            set best $cell
            set best_delay $delay
        }
    }
    return $best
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
            if {[pad_cell [expr {$parent_target - $parent_arrival}] [pin_load $parent]] ne ""} {
                continue
            }
        }
        set cell [pad_cell $early [pin_load $inst]]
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
