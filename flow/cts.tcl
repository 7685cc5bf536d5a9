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

# Input capacitance of a pin in pF, the worst over the corners
set pin_caps [dict create]
proc pin_cap {iterm} {
    global pin_caps
    set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
    if {![dict exists $pin_caps $key]} {
        dict set pin_caps $key [tcl::mathfunc::max {*}[lmap port [get_lib_pins */$key] {get_property $port capacitance}]]
    }
    return [dict get $pin_caps $key]
}

# Load of a group of pins driven from its centroid: pin capacitance and a
# wire of half perimeter plus a spread term for the points inside the box
proc group_load {pins points width height} {
    global wire_load
    set load 0.0
    foreach pin $pins {
        set load [expr {$load + [pin_cap $pin]}]
    }
    set length [expr {$width + $height + 0.5 * sqrt([llength $pins] * $width * $height)}]
    return [expr {$load + $wire_load * $length}]
}

# Macro boxes in um
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [expr {[$box xMin] / $unit}] [expr {[$box yMin] / $unit}] \
                                  [expr {[$box xMax] / $unit}] [expr {[$box yMax] / $unit}]]
    }
}

# Whether points lie on opposite sides of a macro, above and below it
# within its width or left and right of it within its height
proc straddles {points} {
    global macro_boxes
    foreach box $macro_boxes {
        lassign $box x0 y0 x1 y1
        set sides [dict create]
        foreach point $points {
            lassign $point x y
            if {$x > $x0 && $x < $x1} {
                if {$y >= $y1} { dict set sides above 1 }
                if {$y <= $y0} { dict set sides below 1 }
            }
            if {$y > $y0 && $y < $y1} {
                if {$x <= $x0} { dict set sides left 1 }
                if {$x >= $x1} { dict set sides right 1 }
            }
        }
        if {([dict exists $sides above] && [dict exists $sides below])
            || ([dict exists $sides left] && [dict exists $sides right])} {
            return 1
        }
    }
    return 0
}

# Items split at the middle of the longer side until each group fits in
# count and, where a load in pF is given, in estimated load. The where
# command gives an item's point, a pin's by default. Where a span is given
# (Inf for none), a group is also split while it spans more than that or
# straddles a macro. In run pass22 core_clk_tree_tap_94 served read data
# registers above and below hist_b1, and its net ran 1,226 um round the
# macro for pins 489 um apart; in run pass23 a branch fed two taps below
# hist_b0 and one above it.
proc split_group {members limit {load 0} {where position} {span 0}} {
    set points [lmap item $members {{*}$where $item}]
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $members] <= $limit && ($load <= 0 || [llength $members] < 2 ||
                                          [group_load $members $points $width $height] <= $load)
        && ($span <= 0 || [llength $members] < 2 || ($width + $height <= $span && ![straddles $points]))} {
        return [list $members]
    }
    set axis [expr {$width >= $height ? 0 : 1}]
    set ordered [lsort -real -index 1 [lmap item $members point $points {list $item [lindex $point $axis]}]]
    set half [expr {[llength $ordered] / 2}]
    return [concat [split_group [lmap item [lrange $ordered 0 [expr {$half - 1}]] {lindex $item 0}] $limit $load $where $span] \
                   [split_group [lmap item [lrange $ordered $half end] {lindex $item 0}] $limit $load $where $span]]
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
proc pad_pin {iterm master_name {prefix clock_pad}} {
    global pad_count
    set net [$iterm getNet]
    lassign [position $iterm] x y
    set pad [add_cell $master_name ${prefix}_$pad_count $x [expr {$y + 3}]]
    incr pad_count
    [$pad findITerm A] connect $net
    $iterm disconnect
    $iterm connect [output_net $pad]
    return $pad
}

# Copy of a clock gate that shares its enables and its clock feed, driving
# a group of pins
proc add_gate_copy {gate name pins} {
    global gate_master
    set copy [add_cell $gate_master $name {*}[centroid [lmap iterm $pins {position $iterm}]]]
    foreach pin {GATE SCE CLK} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    foreach iterm $pins {
        $iterm disconnect
        $iterm connect [output_net $copy]
    }
    return $copy
}

# Cell moved to the centroid of a group of pins. Hand-placed cells are firm
# once legalized, so the cell is released for the last legalization.
proc move_to {inst pins} {
    global unit
    $inst setPlacementStatus PLACED
    $inst setLocation {*}[lmap value [centroid [lmap iterm $pins {position $iterm}]] {expr {round($value * $unit)}}]
}

# Leaf buffer for a group of pins, fed from a net
proc add_leaf {name feed pins {master_name ""}} {
    global leaf_master
    if {$master_name eq ""} {
        set master_name $leaf_master
    }
    set leaf [add_cell $master_name $name {*}[centroid [lmap iterm $pins {position $iterm}]]]
    [$leaf findITerm A] connect $feed
    foreach iterm $pins {
        $iterm disconnect
        $iterm connect [output_net $leaf]
    }
    return $leaf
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

# ----------------------------------------------------------------------------
# Controller branches
# ----------------------------------------------------------------------------
# Each controller's flops get a leaf of their own on the raw clock, and the
# scan and busy latches of both controllers share one on scan_clk. The scan
# latches take scan_en, so their branch is delayed later to the scan flops'
# shift arrival. The busy latches then open after the scan gates close,
# which keeps their hold at the gates; each takes scan_clk through its
# u_busy_gate (open while test_mode is low), which goes on the same leaf.
foreach {port pattern} {tdc_clk {^u_tdc_occ[./]} core_clk {^u_core_occ[./]} scan_clk {^u_(tdc|core)_occ[./]}} {
    set port_net [[$block findBTerm $port] getNet]
    set pins {}
    foreach iterm [$port_net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isOutputSignal] && [regexp $pattern [$inst getName]]
            && (([[$inst getMaster] isSequential] && ![is_gate $inst]) || [regexp {[./]u_busy_gate$} [$inst getName]])} {
            lappend pins $iterm
        }
    }
    if {[llength $pins] == 0} {
        error "cts: no controller registers on $port"
    }
    set leaf [add_leaf ${port}_controller_leaf $port_net $pins $controller_master]
    lappend hand_cells $leaf
    if {$port eq "scan_clk"} {
        set latch_leaf $leaf
    }
}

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
    # longer side until each group holds at most tap_group of them and
    # spans at most tap_span um (half perimeter). Each group gets one tap at
    # its centroid. Squares of a fixed pitch gave taps of up to 716
    # registers that drove 33 leaf buffers. Split by count alone, tap nets
    # spanned up to 1,120 um, and on run pass15's final database four of
    # them, of 767 to 1,023 um, held every clock pin over the slew limit:
    # tap_39 (785 um, routed over 2,100 um with 0.41 pF of wire) reached its
    # delay pads at 1.01 ns at ss, where the placement estimate gave 0.29.
    set taps [dict create]
    set region [dict create]
    set index 0
    foreach group [split_group [concat $sinks $gated] $tap_group 0 position $tap_span] {
        dict set taps $index [centroid [lmap iterm $group {position $iterm}]]
        foreach iterm $group {
            dict set region $iterm $index
        }
        incr index
    }

    # ------------------------------------------------------------------------
    # Spine
    # ------------------------------------------------------------------------
    # The controller's output drives one root buffer beside it for each leg
    # that starts there, so that no root drives two long legs. Spine
    # inverters sit at even steps of at most the spine pitch along each leg's
    # waypoints, and a leg starts from the spine stop nearest its first
    # point. Inverters are used from here down because a clkbuf_16 costs 0.5
    # to 0.8 ns a stage at ss, a clkinv_16 0.2 to 0.5 ns. Each stop's output
    # sense is kept for the branches below.
    lappend spine_nets [$root_net getName]
    set sense [dict create]
    set stops [dict create]
    set roots {}
    set index 0
    foreach leg [dict get $clock_spines $tree] {
        set parent [nearest [lrange $leg 0 1] [concat [dict keys $stops] controller] [concat [dict values $stops] [list $root]]]
        if {$parent eq "controller" || $parent in $roots} {
            set parent [add_cell $root_master ${tree}_root_[llength $roots] [expr {[lindex $root 0] + 5}] [lindex $root 1]]
            [$parent findITerm A] connect $root_net
            lappend roots $parent
            lappend hand_cells $parent
            lappend spine_nets [[output_net $parent] getName]
            dict set sense $parent [inverting $root_master]
            dict set stops $parent $root
        }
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
    # groups of at most branch_group, none across a macro, each fed by a
    # branch inverter beside the stop, and a stop of the other sense first
    # drives one inverter that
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
        if {($stop_sense ^ [inverting $branch_master]) != $tap_sense} {
            set hub [add_cell $spine_master [$stop getName]_hub [expr {$x + 6}] $y]
            [$hub findITerm A] connect $feed
            lappend hand_cells $hub
            lappend spine_nets [[output_net $hub] getName]
            set feed [output_net $hub]
        }
        set count 0
        foreach group [split_group $cells $branch_group 0 [list dict get $taps] Inf] {
            set branch [add_cell $branch_master [$stop getName]_branch_$count [expr {$x + 12 * ($count + 1)}] $y]
            [$branch findITerm A] connect $feed
            lappend hand_cells $branch
            lappend spine_nets [[output_net $branch] getName]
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
    # Each gate is copied once for every group of registers that lie under
    # one tap, split at the middle of the longer side until the estimated
    # load fits gate_load. A sdlclkp_4 rises slowly, so this keeps its clock
    # pins within the slew limit without a leaf buffer and the delay that it
    # adds. The copies share the enable and test enable nets.
    set copies 0
    foreach gate $gates {
        set by_tap [dict create]
        foreach iterm [[output_net $gate] getITerms] {
            if {![$iterm isOutputSignal]} {
                dict lappend by_tap [dict get $region $iterm] $iterm
            }
        }
        set first 1
        dict for {cell members} $by_tap {
            set tap [dict get $tap_insts $cell]
            foreach group [split_group $members $gate_group $gate_load] {
                lassign [centroid [lmap iterm $group {position $iterm}]] x y
                if {$first} {
                    set copy $gate
                    $copy swapMaster [master $gate_master]
                    $copy setLocation [expr {round($x * $unit)}] [expr {round($y * $unit)}]
                    set first 0
                } else {
                    set copy [add_gate_copy $gate clock_gate_copy_$clone_count $group]
                    incr clone_count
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
    # to the later gated registers. Register leaves are split by load.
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
        if {[llength $register_pins] > 0} {
            set register_groups [split_group $register_pins $leaf_group $leaf_load]
            if {[llength $gate_pins] > 0 || [llength $register_groups] > 1} {
                lappend groups {*}$register_groups
            }
        }
        foreach group $groups {
            lappend hand_cells [add_leaf [$tap getName]_leaf_$leaves $net $group]
            incr leaves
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
# Every net from the controller's output down to the tap inputs, hubs and
# branches included, is routed at double width and spacing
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
# Clock pin slew
# ============================================================================
# Every register and SRAM clock pin must stay within leaf_slew at ss, which
# leaves margin under the 150 ps sign-off limit at tt once routed. A gate
# copy that misses it is split into sibling copies on the same feed, and
# one that drives a single register gets a leaf buffer behind it. A leaf
# buffer under a gate adds 0.3 ns to the tree's latest sink, and every
# other sink is then padded to it, so splitting comes first. Any other leaf
# is split into siblings on the same feed.
set controller_pins {^u_(tdc|core)_occ[./]|^u_hclk_mux[./]}
set split_count 0
for {set round 0} {$round < 3} {incr round} {
    set slow [dict create]
    foreach pin [concat [all_registers -clock_pins] [get_pins -quiet *u_macro/clk*]] {
        if {[regexp $controller_pins [get_full_name $pin]]} {
            continue
        }
        set slew [get_property $pin slew_max]
        if {[string is double -strict $slew] && $slew > $leaf_slew} {
            set iterm [sta::sta_to_db_pin $pin]
            set driver [output_of [$iterm getNet]]
            if {$driver ne ""} {
                dict lappend slow [$driver getInst] $iterm
            }
        }
    }
    puts "cts: slew round $round, [dict size $slow] drivers over $leaf_slew ns"
    if {[dict size $slow] == 0} {
        break
    }
    dict for {inst pins} $slow {
        set net [output_net $inst]
        set loads [lmap iterm [$net getITerms] {if {[$iterm isOutputSignal]} continue; set iterm}]
        set half [expr {max(1, [llength $loads] / 2)}]
        if {[is_gate $inst] && [llength $loads] == 1} {
            lappend hand_cells [add_leaf [$inst getName]_leaf $net $loads]
            incr split_count
            continue
        } elseif {[is_gate $inst]} {
            set groups [split_group $loads $half $gate_load]
        } elseif {[[$inst getMaster] getName] eq $leaf_master && [llength $loads] > 1} {
            set groups [split_group $loads $half $leaf_load]
        } else {
            continue
        }
        set first [lindex $groups 0]
        move_to $inst $first
        foreach group [lrange $groups 1 end] {
            if {[is_gate $inst]} {
                lappend gate_cells [add_gate_copy $inst clock_gate_copy_$clone_count $group]
                incr clone_count
            } else {
                lappend hand_cells [add_leaf [$inst getName]_split_$split_count [[clock_input $inst] getNet] $group]
            }
            incr split_count
        }
    }
    estimate_parasitics -placement
}
puts "cts: $split_count gate copies and leaf buffers added for slew"

# ============================================================================
# Padding
# ============================================================================
# Every cell from the taps down is padded with delay cells ahead of its
# clock input until the latest register under it lies within the smallest
# delay cell of the tree's latest register. Cells whose parent is still
# early wait for the next round, so that delay is added as high up as it can
# go. An SRAM pin whose port's read data is used counts at the later of its
# rising edge and its falling edge less half a period, because reads launch
# on the falling edge (the histogram's read-modify-write among them).
proc reads_on_fall {pin} {
    set port [string index [get_property $pin lib_pin_name] end]
    foreach output [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
        if {[string match dout$port* [get_property $output lib_pin_name]]} {
            set net [get_nets -quiet -of_objects $output]
            if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
                return 1
            }
        }
    }
    return 0
}

proc sink_pins {clock} {
    global controller_pins
    set pins {}
    foreach pin [concat [all_registers -clock $clock -clock_pins] [get_pins -quiet *u_macro/clk*]] {
        if {![regexp $controller_pins [get_full_name $pin]] &&
            $clock in [lmap item [get_property $pin clocks] {get_name $item}]} {
            lappend pins $pin
        }
    }
    return $pins
}

proc sink_arrivals {clock} {
    set arrivals {}
    set half [expr {[get_property [get_clocks $clock] period] / 2.0}]
    foreach pin [sink_pins $clock] {
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival]} {
            continue
        }
        if {$::balance_read_falls && [string match *u_macro/clk* [get_full_name $pin]] && [reads_on_fall $pin]} {
            set arrival [expr {max($arrival, [get_property $pin arrival_max_fall] - $half)}]
        }
        lappend arrivals [sta::sta_to_db_pin $pin] $arrival
    }
    return $arrivals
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
            if {[pad_cell [expr {$parent_target - $parent_arrival}] [pin_cap [clock_input $parent]]] ne ""} {
                continue
            }
        }
        set cell [pad_cell $early [pin_cap [clock_input $inst]]]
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

# ============================================================================
# Scan clock
# ============================================================================
# In shift mode scan_clk reaches each tree through its controller or test
# mux, so the trees arrive as far apart as their functional insertion, and
# the scan latches straight from the port. Delay cells ahead of each tree's
# scan entry, the scan gate of a controller and the hclk mux's scan input,
# bring every tree to the latest one's mean arrival. The latch branch is
# brought to the same arrival, since the latches take scan_en. Functional
# insertion is left as it is. Shift is viewed as in the shift constraints,
# with test_mode at 1, the functional gates' outputs held low and the scan
# gates' outputs free.
set tree_sinks [dict create]
dict for {tree clock} $tree_clocks {
    dict set tree_sinks $tree [sink_pins $clock]
}
dict set tree_sinks latches [get_pins {u_tdc_occ.u_scan_latch/GATE_N u_core_occ.u_scan_latch/GATE_N}]
set scan_entries [dict create \
    tdc_clk_tree  [[$block findInst u_tdc_occ.u_scan_gate] findITerm CLK] \
    core_clk_tree [[$block findInst u_core_occ.u_scan_gate] findITerm CLK] \
    hclk_tree     [[$block findInst u_hclk_mux.u_select] findITerm A1] \
    latches       [$latch_leaf findITerm A]]
set functional_gates [get_pins {u_tdc_occ.u_func_gate/GCLK u_core_occ.u_func_gate/GCLK}]
set scan_gates       [get_pins {u_tdc_occ.u_scan_gate/GCLK u_core_occ.u_scan_gate/GCLK}]
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 $functional_gates
unset_case_analysis $scan_gates
estimate_parasitics -placement

proc shift_arrival {pins} {
    set total 0.0
    foreach pin $pins {
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
            error "cts: no shift arrival at [get_full_name $pin]"
        }
        set total [expr {$total + $arrival}]
    }
    return [expr {$total / [llength $pins]}]
}

set scan_count 0
for {set round 0} {$round < 3} {incr round} {
    set means [dict create]
    dict for {tree pins} $tree_sinks {
        dict set means $tree [shift_arrival $pins]
    }
    set target [tcl::mathfunc::max {*}[dict values $means]]
    puts "cts: shift round $round, mean arrivals [dict map {key value} $means {format %.3f $value}]"

    # Delay cells in a chain, largest first, at the load of the entry pin
    set added 0
    dict for {entry early_arrival} $means {
        set iterm [dict get $scan_entries $entry]
        set early [expr {$target - $early_arrival}]
        set load [pin_cap $iterm]
        for {set length 0} {$length < 8 && [set cell [pad_cell $early $load]] ne ""} {incr length} {
            set pad [pad_pin $iterm $cell scan_clk_delay]
            lappend hand_cells $pad
            foreach {name delay slope} $pad_cells {
                if {$name eq $cell} {
                    set early [expr {$early - $delay - $slope * max(0.0, $load - $pad_load)}]
                }
            }
            set load [pin_cap [$pad findITerm A]]
            set iterm [$pad findITerm A]
            incr added
            incr scan_count
        }
    }
    if {$added == 0} {
        break
    }
    estimate_parasitics -placement
}
puts "cts: $scan_count delay cells on the scan clock branches"

set_case_analysis 0 [get_ports test_mode]
unset_case_analysis $functional_gates
set_case_analysis 0 $scan_gates
estimate_parasitics -placement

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
