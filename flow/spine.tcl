# ----------------------------------------------------------------------------
# spine.tcl    Core clock spine trial on the placed database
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

# ============================================================================
# Root and sinks
# ============================================================================
# The spine starts at the core controller's output and serves regions D,
# E and F. Sinks west of region D, or south of region E and west of region
# F, form regions A, B and C on the short branch.
set root_net [$block findNet $spine_net]
if {$root_net eq "NULL"} {
    error "spine: no net $spine_net"
}
set driver [lindex [lmap iterm [$root_net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
lassign [$driver getAvgXY] found root_x root_y

set frame_west 1e12
set fifo_west  1e12
set hist_south 1e12
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {[string match *frame_buf* [$inst getName]]} {
        set frame_west [expr {min($frame_west, [$box xMin] - $channel * $unit)}]
    } elseif {[string match *out_fifo* [$inst getName]]} {
        set fifo_west [expr {min($fifo_west, [$box xMin] - $channel * $unit)}]
    } elseif {[string match *hist_* [$inst getName]]} {
        set hist_south [expr {min($hist_south, [$box yMin] - $channel * $unit)}]
    }
}

set near {}
set far  {}
set far_x 0.0
set far_y 0.0
foreach iterm [$root_net getITerms] {
    if {$iterm eq $driver} {
        continue
    }
    lassign [$iterm getAvgXY] found x y
    if {$x < $frame_west || ($y < $hist_south && $x < $fifo_west)} {
        lappend near $iterm
    } else {
        lappend far $iterm
        set far_x [expr {$far_x + $x}]
        set far_y [expr {$far_y + $y}]
    }
}
set far_x [expr {$far_x / [llength $far]}]
set far_y [expr {$far_y / [llength $far]}]
puts "spine: root at [format %.0f,%.0f [expr {$root_x / $unit}] [expr {$root_y / $unit}]] um,\
      [llength $near] sinks on the branch, [llength $far] on the spine"

# ============================================================================
# Spine buffers and taps
# ============================================================================
# A clkbuf_16 about every spine pitch on the line to the far sinks' centroid,
# each with a tap buffer beside it. The tree builder then works below the
# taps only.
set buffer_master [[ord::get_db] findMaster $cts_root]
set length [expr {(abs($far_x - $root_x) + abs($far_y - $root_y)) / $unit}]
set stages [expr {max(1, int(ceil($length / $spine_pitch)))}]

proc add_buffer {name x y input_net} {
    global block buffer_master
    set inst [odb::dbInst_create $block $buffer_master $name]
    set output_net [odb::dbNet_create $block ${name}_out]
    $output_net setSigType CLOCK
    [$inst findITerm A] connect $input_net
    [$inst findITerm X] connect $output_net
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    return $inst
}

# The controller's mux drives one clkbuf_16 beside it, which drives the
# spine and the branch, so that no long wire hangs on the mux
set root_buffer [add_buffer spine_root [expr {$root_x + 5 * $unit}] $root_y $root_net]
set root_output [[$root_buffer findITerm X] getNet]

set spine_input $root_output
set tap_nets {}
set taps {}
for {set stage 1} {$stage <= $stages} {incr stage} {
    set x [expr {$root_x + ($far_x - $root_x) * $stage / $stages}]
    set y [expr {$root_y + ($far_y - $root_y) * $stage / $stages}]
    set spine [add_buffer spine_$stage $x $y $spine_input]
    set spine_input [[$spine findITerm X] getNet]
    set tap [add_buffer spine_tap_$stage [expr {$x + 20 * $unit}] $y $spine_input]
    lappend taps $tap [list $x $y]
    lappend tap_nets [[[$tap findITerm X] getNet] getName]
}

# Each far sink moves to the nearest tap
foreach iterm $far {
    lassign [$iterm getAvgXY] found x y
    set best ""
    foreach {tap position} $taps {
        set distance [expr {abs($x - [lindex $position 0]) + abs($y - [lindex $position 1])}]
        if {$best eq "" || $distance < $best_distance} {
            set best $tap
            set best_distance $distance
        }
    }
    $iterm disconnect
    $iterm connect [[$best findITerm X] getNet]
}

# Regions A, B and C on one branch buffer at their centroid
set near_x 0.0
set near_y 0.0
foreach iterm $near {
    lassign [$iterm getAvgXY] found x y
    set near_x [expr {$near_x + $x / [llength $near]}]
    set near_y [expr {$near_y + $y / [llength $near]}]
}
set branch [add_buffer spine_branch $near_x $near_y $root_output]
set branch_net [[$branch findITerm X] getNet]
foreach iterm $near {
    $iterm disconnect
    $iterm connect $branch_net
}
lappend tap_nets [$branch_net getName]

proc sta_name {inst} {
    return [string map {\\ {}} [$inst getName]]
}

# Sink instance to its group, through one level of clock gates
set groups [dict create]
foreach net_name $tap_nets {
    set group [string range $net_name 0 end-4]
    foreach iterm [[$block findNet $net_name] getITerms] {
        set inst [$iterm getInst]
        dict set groups [sta_name $inst] $group
        if {[string match *dlclkp* [[$inst getMaster] getName]]} {
            foreach gated [[[$inst findITerm GCLK] getNet] getITerms] {
                dict set groups [sta_name [$gated getInst]] $group
            }
        }
    }
}
dict unset groups spine_branch
foreach {tap position} $taps {
    dict unset groups [$tap getName]
}

# Sinks of each clock gate on the taps and the branch, for the gate padding
set gate_sinks [dict create]
set gate_insts [dict create]
foreach net_name $tap_nets {
    foreach iterm [[$block findNet $net_name] getITerms] {
        set inst [$iterm getInst]
        if {[string match *dlclkp* [[$inst getMaster] getName]] && ![$iterm isOutputSignal]} {
            set pins {}
            foreach gated [[[$inst findITerm GCLK] getNet] getITerms] {
                if {![$gated isOutputSignal]} {
                    lappend pins [sta_name [$gated getInst]]/[[$gated getMTerm] getName]
                }
            }
            dict set gate_sinks [sta_name $inst] $pins
            dict set gate_insts [sta_name $inst] $inst
        }
    }
}

# Spine nets at double width and spacing on met3 and met4
set spine_nets [list [$root_output getName]]
foreach {tap position} $taps {
    lappend spine_nets [[[$tap findITerm A] getNet] getName]
}
lappend spine_nets [$branch_net getName]
create_ndr -name spine_rule -width {met3:met4 *2} -spacing {met3:met4 *2}
foreach net_name [lsort -unique $spine_nets] {
    assign_ndr -ndr spine_rule -net $net_name
}

global_connect
detailed_placement

# ============================================================================
# Leaf trees
# ============================================================================
# A net behind a clock gate gets a tree only when it is listed too
set gated_nets {}
foreach net_name $tap_nets {
    foreach iterm [[$block findNet $net_name] getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[string match *dlclkp* [$master getName]]} {
            set gated [[[$iterm getInst] findITerm GCLK] getNet]
            if {$gated ne "NULL"} {
                lappend gated_nets [$gated getName]
            }
        }
    }
}
puts "spine: [llength $tap_nets] tap nets, [llength $gated_nets] gated nets"

# The other trees get the stock builder, their gated nets included
set other_nets {}
foreach net_name $other_trees {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        error "spine: no net $net_name"
    }
    lappend other_nets $net_name
    foreach iterm [$net getITerms] {
        if {[string match *dlclkp* [[[$iterm getInst] getMaster] getName]] && ![$iterm isOutputSignal]} {
            lappend other_nets [[[[$iterm getInst] findITerm GCLK] getNet] getName]
        }
    }
}
# The tree builder looks a listed net up in the database by its timing
# name, which fails on escaped brackets, so gated nets lose their brackets
# in this trial database.
set clock_nets {}
foreach name [concat $tap_nets $gated_nets $other_nets] {
    if {[string match {*\[*} $name]} {
        set net [$block findNet $name]
        set name [string map {\\ {} [ _ ] _} $name]
        $net rename $name
    }
    lappend clock_nets $name
}

# The tree builder moves a cell that drives a clock net toward that net's
# sinks, which took the controllers' muxes over a millimetre from the clock
# pins, so every controller cell is fixed where it was placed, and the other
# trees start at a fixed buf_16 beside their mux, as in the stock trial
foreach inst [$block getInsts] {
    if {[regexp {^u_(tdc_occ|core_occ|hclk_mux)[./]} [$inst getName]]} {
        $inst setPlacementStatus FIRM
    }
}
foreach net_name $other_trees {
    set net [$block findNet $net_name]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lassign [$iterm getAvgXY] found x y
        }
    }
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_16 -net $net_name -buffer_name ${net_name}_root \
        -location [list [expr {$x / $unit + 5}] [expr {$y / $unit}]]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            [$iterm getInst] setPlacementStatus FIRM
        }
    }
}

clock_tree_synthesis -clk_nets $clock_nets -buf_list $cts_buffers -root_buf $cts_root -sink_clustering_enable
detailed_placement

set ::clock_tree_built 1
read_constraints $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ============================================================================
# Padding
# ============================================================================
# The taps and the branch are balanced by delay cells ahead of their
# buffers, until the middle of every group's arrivals is within half a
# delay cell of the latest group's before padding.
proc group_windows {groups} {
    set arrivals [dict create]
    foreach pin [concat [all_registers -clock core_clk -clock_pins] [get_pins -quiet *u_macro/clk*]] {
        set name [get_full_name $pin]
        if {[dict exists $groups [lindex [split $name /] 0]]} {
            dict lappend arrivals [dict get $groups [lindex [split $name /] 0]] [get_property $pin arrival_max_rise]
        }
    }
    set windows [dict create]
    dict for {group values} $arrivals {
        dict set windows $group [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
    }
    return $windows
}

# A gated subtree arrives later or earlier than the ungated sinks of its
# group, since the tree builder does not balance it against them. Each gate
# whose sinks arrive early by more than half a delay cell gets delay cells
# ahead of its clock pin, up to the middle of its group's ungated sinks.
proc median {values} {
    set sorted [lsort -real $values]
    return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

set gate_pads 0
set gate_of [dict create]
dict for {gate pins} $gate_sinks {
    foreach pin $pins {
        dict set gate_of [lindex [split $pin /] 0] $gate
    }
}
set ungated [dict create]
foreach pin [concat [all_registers -clock core_clk -clock_pins] [get_pins -quiet *u_macro/clk*]] {
    set inst [lindex [split [get_full_name $pin] /] 0]
    if {[dict exists $groups $inst] && ![dict exists $gate_of $inst]} {
        dict lappend ungated [dict get $groups $inst] [get_property $pin arrival_max_rise]
    }
}
for {set round 0} {$round < $spine_pad_limit} {incr round} {
    set padded 0
    dict for {gate pins} $gate_sinks {
        set group [dict get $groups $gate]
        if {![dict exists $ungated $group] || [llength $pins] == 0} {
            continue
        }
        set target [median [dict get $ungated $group]]
        set arrivals [lmap pin $pins {get_property [get_pins $pin] arrival_max_rise}]
        if {[median $arrivals] >= $target - $spine_pad_step / 2} {
            continue
        }
        set gate_pin [[dict get $gate_insts $gate] findITerm CLK]
        lassign [$gate_pin getAvgXY] found x y
        insert_buffer -buffer_cell $spine_pad_cell -load_pins [list $gate/CLK] \
            -location [list [expr {$x / $unit}] [expr {$y / $unit + 3}]] -buffer_name gate_pad_$gate_pads
        incr gate_pads
        incr padded
    }
    if {$padded == 0} {
        break
    }
    detailed_placement
    estimate_parasitics -placement
}
puts "spine: $gate_pads delay cells ahead of [dict size $gate_sinks] clock gates"

set pads 0
set loads [dict create]
set latest 0.0
for {set round 0} {$round < $spine_pad_limit} {incr round} {
    set windows [group_windows $groups]
    if {$round == 0} {
        dict for {group window} $windows {
            set latest [expr {max($latest, ([lindex $window 0] + [lindex $window 1]) / 2)}]
        }
    }
    set padded 0
    dict for {group window} $windows {
        set centre [expr {([lindex $window 0] + [lindex $window 1]) / 2}]
        puts [format "spine: %-16s %.3f to %.3f ns" $group {*}$window]
        if {$centre >= $latest - $spine_pad_step / 2} {
            continue
        }
        set load [expr {[dict exists $loads $group] ? [dict get $loads $group] : $group}]
        set load_pin [[$block findInst $load] findITerm A]
        lassign [$load_pin getAvgXY] found x y
        insert_buffer -buffer_cell $spine_pad_cell -load_pins [list $load/A] \
            -location [list [expr {$x / $unit}] [expr {$y / $unit - 5}]] -buffer_name spine_pad_$pads
        # The tool may add a suffix to the name, so the new cell is found
        # as the driver of the load's net
        foreach iterm [[$load_pin getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                dict set loads $group [[$iterm getInst] getName]
            }
        }
        incr pads
        incr padded
    }
    if {$padded == 0} {
        break
    }
    detailed_placement
    estimate_parasitics -placement
}
puts "spine: $pads delay cells in $round rounds"

# ============================================================================
# Reports
# ============================================================================
stage_report $report_dir/8_spine.txt

write_db $build_dir/8_spine.odb
