# ----------------------------------------------------------------------------
# stitch.tcl    Scan chain stitching by placed location
# ----------------------------------------------------------------------------
set clock_trees  {tdc_clk_tree core_clk_tree hclk_tree}
set lockup_cell  sky130_fd_sc_hd__dlxtn_1
set curve_order  10

# ============================================================================
# Procedures
# ============================================================================
proc scan_net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Clock tree root above a flop, through clock gates and buffers
proc scan_clock_tree {inst trees} {
    set net [[$inst findITerm CLK] getNet]
    for {set step 0} {$net ne "NULL" && $step < 32} {incr step} {
        if {[$net getName] in $trees} {
            return [$net getName]
        }
        set driver [scan_net_driver $net]
        if {$driver eq ""} {
            break
        }
        set cell [$driver getInst]
        if {[regexp {__(clk)?inv} [[$cell getMaster] getName]]} {
            error "stitch: inverted clock at [$cell getName] above [$inst getName]"
        }
        set input "NULL"
        foreach pin {CLK A} {
            set input [$cell findITerm $pin]
            if {$input ne "NULL"} {
                break
            }
        }
        if {$input eq "NULL"} {
            break
        }
        set net [$input getNet]
    }
    error "stitch: clock of [$inst getName] reaches none of $trees"
}

# Position along a Hilbert curve from the lower left to the lower right corner
proc scan_curve_index {order x y} {
    set size [expr {1 << $order}]
    set index 0
    for {set step [expr {$size >> 1}]} {$step > 0} {set step [expr {$step >> 1}]} {
        set rx [expr {($x & $step) > 0}]
        set ry [expr {($y & $step) > 0}]
        incr index [expr {$step * $step * ((3 * $rx) ^ $ry)}]
        if {!$ry} {
            if {$rx} {
                set x [expr {$size - 1 - $x}]
                set y [expr {$size - 1 - $y}]
            }
            lassign [list $y $x] x y
        }
    }
    return $index
}

proc scan_center {object} {
    set box [$object getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_distance {first second} {
    lassign [scan_center $first] x0 y0
    lassign [scan_center $second] x1 y1
    return [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
}

# A tie cell left driving nothing is removed with its nets
proc scan_drop_tie {net} {
    set driver [scan_net_driver $net]
    if {$driver eq "" || ![string match *__conb_* [[[$driver getInst] getMaster] getName]]} {
        return 0
    }
    set tie [$driver getInst]
    foreach iterm [$tie getITerms] {
        set tie_net [$iterm getNet]
        if {[$iterm isOutputSignal] && $tie_net ne "NULL" &&
            ([llength [$tie_net getITerms]] > 1 || [llength [$tie_net getBTerms]] > 0)} {
            return 0
        }
    }
    set tie_nets {}
    foreach iterm [$tie getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend tie_nets [$iterm getNet]
        }
    }
    odb::dbInst_destroy $tie
    foreach tie_net $tie_nets {
        odb::dbNet_destroy $tie_net
    }
    return 1
}

proc scan_plain_name {object} {
    return [string map {\\ {}} [$object getName]]
}

# ============================================================================
# Scan flops by clock tree
# ============================================================================
# Library and earlier runs
set lockup_master [[ord::get_db] findMaster $lockup_cell]
if {$lockup_master eq "NULL"} {
    error "stitch: no $lockup_cell in the libraries"
}
if {[$block findInst scan_lockup_0] ne "NULL"} {
    error "stitch: the block already has lockup latches"
}

set core_box    [$block getCoreArea]
set curve_scale [expr {((1 << $curve_order) - 1) / double(max([$core_box dx], [$core_box dy]))}]

set tree_flops  [dict create]
set flop_tree   [dict create]
foreach inst [$block getInsts] {
    if {![string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]] ||
        [regexp $unscanned_flops [$inst getName]]} {
        continue
    }
    if {[$inst findITerm CLK] eq "NULL"} {
        error "stitch: [$inst getName] is a negative-edge scan flop, which needs another lockup polarity"
    }
    set tree [scan_clock_tree $inst $clock_trees]
    lassign [scan_center $inst] x y
    set curve_x [expr {int(($x - [$core_box xMin]) * $curve_scale)}]
    set curve_y [expr {int(($y - [$core_box yMin]) * $curve_scale)}]
    set curve_x [expr {min(max($curve_x, 0), (1 << $curve_order) - 1)}]
    set curve_y [expr {min(max($curve_y, 0), (1 << $curve_order) - 1)}]
    dict lappend tree_flops $tree [list [scan_curve_index $curve_order $curve_x $curve_y] $inst]
    dict set flop_tree $inst $tree
}

# ============================================================================
# Synchronizer first stages
# ============================================================================
# A first stage is known by its name or by a D pin wired straight to a flop
# on another tree. Such a flop must never drive a scan_out port.
set first_stages [dict create]
dict for {inst tree} $flop_tree {
    if {[regexp {\.u_\w+_(sync|reset)\.stage1(\[[0-9]+\])?_reg$} [scan_plain_name $inst]]} {
        dict set first_stages $inst 1
        continue
    }
    set data_net [[$inst findITerm D] getNet]
    if {$data_net eq "NULL"} {
        continue
    }
    set driver [scan_net_driver $data_net]
    if {$driver ne "" && [dict exists $flop_tree [$driver getInst]] &&
        [dict get $flop_tree [$driver getInst]] ne $tree} {
        dict set first_stages $inst 1
    }
}

# ============================================================================
# Order
# ============================================================================
# Flops of one tree follow the curve, the largest tree sits in the middle
# and the others alternate at the ends, so only the chains that hold a
# tree boundary need a lockup latch.
set tree_sizes [lmap tree [dict keys $tree_flops] {list [llength [dict get $tree_flops $tree]] $tree}]
set tree_order {}
set placed_trees 0
foreach tree [lmap item [lsort -integer -decreasing -index 0 $tree_sizes] {lindex $item 1}] {
    if {$placed_trees % 2} {
        set tree_order [linsert $tree_order 0 $tree]
    } else {
        lappend tree_order $tree
    }
    incr placed_trees
}

# Each tree runs forward or backward, whichever starts nearer the last flop
set flop_order {}
foreach tree $tree_order {
    set members [lmap item [lsort -integer -index 0 [dict get $tree_flops $tree]] {lindex $item 1}]
    if {[llength $flop_order] > 0 &&
        [scan_distance [lindex $flop_order end] [lindex $members end]] <
        [scan_distance [lindex $flop_order end] [lindex $members 0]]} {
        set members [lreverse $members]
    }

    # A tree's last flop drives the lockup latch into the next tree, so it
    # must be no synchronizer first stage either
    for {set position [expr {[llength $members] - 1}]} {$position >= 0} {incr position -1} {
        if {![dict exists $first_stages [lindex $members $position]]} {
            break
        }
    }
    if {$position < 0} {
        error "stitch: tree $tree holds only synchronizer first stages"
    }
    set members [concat [lreplace $members $position $position] [list [lindex $members $position]]]
    lappend flop_order {*}$members
}

# ============================================================================
# Chains
# ============================================================================
set flop_count   [llength $flop_order]
if {$flop_count < $scan_chains} {
    error "stitch: $flop_count scan flops for $scan_chains chains"
}
set chain_base   [expr {$flop_count / $scan_chains}]
set chain_extra  [expr {$flop_count % $scan_chains}]
set chain_flops  {}
set moved_tails  0
set start 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set length [expr {$chain_base + ($chain < $chain_extra)}]
    set members [lrange $flop_order $start [expr {$start + $length - 1}]]
    incr start $length

    # The nearest earlier flop of the same tree that is no first stage
    # takes the tail
    set tail [lindex $members end]
    if {[dict exists $first_stages $tail]} {
        set found -1
        for {set position [expr {$length - 2}]} {$position >= 0} {incr position -1} {
            set candidate [lindex $members $position]
            if {![dict exists $first_stages $candidate] &&
                [dict get $flop_tree $candidate] eq [dict get $flop_tree $tail]} {
                set found $position
                break
            }
        }
        if {$found < 0} {
            error "stitch: chain $chain can only end on a synchronizer first stage"
        }
        set members [concat [lreplace $members $found $found] [list [lindex $members $found]]]
        incr moved_tails
    }
    lappend chain_flops $members
}

# ============================================================================
# Stitching
# ============================================================================
set scan_en_net   [[$block findBTerm scan_en] getNet]
set lockups       0
set removed_ties  0
set enabled_pins  0
set link_nets     0
set wire_length   0
set longest_link  0
set chain_lockups {}
set chain_trees   {}

# Each scan_in port drives a buffer of its own beside its pin, since the
# RTL leaves the ports without loads and buffer_ports passes them by, and
# an input port meets the chain's first flop only through a buffer (one
# port met logic directly in run pass11). Each scan_out port is driven by
# a buffer beside its pin too, in place of the tail flop's long wire (0.55
# ns of slew at scan_out[6] at ss in run pass11).
set scan_in_master [[ord::get_db] findMaster $scan_in_buffer]
set scan_port_buffers 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set scan_in_port [$block findBTerm "scan_in\[$chain\]"]
    set port_net [$scan_in_port getNet]
    if {$port_net eq "NULL"} {
        set port_net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in_port connect $port_net
    }
    if {[llength [$port_net getITerms]] > 0} {
        error "stitch: scan_in\[$chain\] already has loads"
    }
    set port_box [$scan_in_port getBBox]
    set x [expr {min(max(([$port_box xMin] + [$port_box xMax]) / 2, [$core_box xMin]), [$core_box xMax] - [$scan_in_master getWidth])}]
    set y [expr {min(max(([$port_box yMin] + [$port_box yMax]) / 2, [$core_box yMin]), [$core_box yMax] - [$scan_in_master getHeight])}]
    set port_buffer_inst [odb::dbInst_create $block $scan_in_master scan_in_buffer_$chain]
    set link_net [odb::dbNet_create $block scan_in_buffer_${chain}_X]
    [$port_buffer_inst findITerm A] connect $port_net
    [$port_buffer_inst findITerm X] connect $link_net
    $port_buffer_inst setLocation $x $y
    $port_buffer_inst setPlacementStatus PLACED
    incr scan_port_buffers
    set previous $scan_in_port
    set passed {}
    set chain_lockup_count 0
    foreach inst [lindex $chain_flops $chain] {
        set tree [dict get $flop_tree $inst]
        if {$tree ni $passed} {
            lappend passed $tree
        }

        set link_length [scan_distance $previous $inst]
        set wire_length [expr {$wire_length + $link_length}]
        set longest_link [expr {max($longest_link, $link_length)}]

        # Lockup latch, open while the launching clock is low
        if {$previous ne $scan_in_port && [dict get $flop_tree $previous] ne $tree} {
            set latch [odb::dbInst_create $block $lockup_master scan_lockup_$lockups]
            set latch_net [odb::dbNet_create $block scan_lockup_${lockups}_Q]
            [$latch findITerm D]      connect $link_net
            [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
            [$latch findITerm Q]      connect $latch_net
            lassign [$previous getLocation] x y
            set x [expr {min($x + [[$previous getMaster] getWidth], [$core_box xMax] - [$lockup_master getWidth])}]
            $latch setOrient [$previous getOrient]
            $latch setLocation $x $y
            $latch setPlacementStatus PLACED
            set link_net $latch_net
            incr lockups
            incr chain_lockup_count
        }

        # Scan data, replacing any tie
        set scan_data [$inst findITerm SCD]
        set old_net [$scan_data getNet]
        if {$old_net ne "NULL"} {
            $scan_data disconnect
            incr removed_ties [scan_drop_tie $old_net]
        }
        $scan_data connect $link_net

        set scan_enable [$inst findITerm SCE]
        if {[$scan_enable getNet] eq "NULL"} {
            $scan_enable connect $scan_en_net
            incr enabled_pins
        }

        set output [$inst findITerm Q]
        set link_net [$output getNet]
        if {$link_net eq "NULL"} {
            set link_net [odb::dbNet_create $block scan_link_[incr link_nets]]
            $output connect $link_net
        }
        set previous $inst
    }

    # Tail onto the port, in place of the constant that the RTL left there
    set scan_out_port [$block findBTerm "scan_out\[$chain\]"]
    set old_net [$scan_out_port getNet]
    if {$old_net ne "NULL"} {
        $scan_out_port disconnect
        incr removed_ties [scan_drop_tie $old_net]
    }
    set port_box [$scan_out_port getBBox]
    set x [expr {min(max(([$port_box xMin] + [$port_box xMax]) / 2, [$core_box xMin]), [$core_box xMax] - [$scan_in_master getWidth])}]
    set y [expr {min(max(([$port_box yMin] + [$port_box yMax]) / 2, [$core_box yMin]), [$core_box yMax] - [$scan_in_master getHeight])}]
    set port_buffer_inst [odb::dbInst_create $block $scan_in_master scan_out_buffer_$chain]
    set port_net [odb::dbNet_create $block scan_out_buffer_${chain}_X]
    [$port_buffer_inst findITerm A] connect $link_net
    [$port_buffer_inst findITerm X] connect $port_net
    $port_buffer_inst setLocation $x $y
    $port_buffer_inst setPlacementStatus PLACED
    $scan_out_port connect $port_net
    incr scan_port_buffers
    set link_length [scan_distance $previous $scan_out_port]
    set wire_length [expr {$wire_length + $link_length}]
    set longest_link [expr {max($longest_link, $link_length)}]

    lappend chain_lockups $chain_lockup_count
    lappend chain_trees $passed
}

# Supplies of the lockup latches
global_connect

# ============================================================================
# Report
# ============================================================================
set chain_report [open $report_dir/5_scan_chains.txt w]
puts $chain_report [format "%-6s %7s %8s  %-40s %s" chain flops lockups trees "head / tail"]
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set members [lindex $chain_flops $chain]
    lappend lengths [llength $members]
    puts $chain_report [format "%-6d %7d %8d  %-40s %s" $chain [llength $members] \
        [lindex $chain_lockups $chain] [join [lindex $chain_trees $chain] " "] \
        [scan_plain_name [lindex $members 0]]]
    puts $chain_report [format "%-6s %7s %8s  %-40s %s" "" "" "" "" [scan_plain_name [lindex $members end]]]
}
puts $chain_report ""
puts $chain_report [format "%-32s %8d" "scan flops"                   $flop_count]
puts $chain_report [format "%-32s %8d" "chains"                       $scan_chains]
puts $chain_report [format "%-32s %8d" "shortest chain"               [tcl::mathfunc::min {*}$lengths]]
puts $chain_report [format "%-32s %8d" "longest chain"                [tcl::mathfunc::max {*}$lengths]]
puts $chain_report [format "%-32s %8d" "lockup latches"               $lockups]
puts $chain_report [format "%-32s %8d" "scan port buffers"            $scan_port_buffers]
puts $chain_report [format "%-32s %8.0f um" "link length"               [expr {$wire_length / double([dbu])}]]
puts $chain_report [format "%-32s %8.0f um" "longest link"              [expr {$longest_link / double([dbu])}]]
puts $chain_report [format "%-32s %8d" "synchronizer first stages"    [dict size $first_stages]]
puts $chain_report [format "%-32s %8d" "tails moved off first stages" $moved_tails]
puts $chain_report [format "%-32s %8d" "scan enables connected"       $enabled_pins]
puts $chain_report [format "%-32s %8d" "tie cells removed"            $removed_ties]
dict for {tree members} $tree_flops {
    puts $chain_report [format "%-32s %8d" "flops on $tree" [llength $members]]
}
close $chain_report
puts [exec cat $report_dir/5_scan_chains.txt]

# ============================================================================
# Checks
# ============================================================================
set open_pins {}
set unstitched {}
foreach inst [$block getInsts] {
    foreach pin {SCD SCE} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] eq "NULL"} {
            lappend open_pins [scan_plain_name $inst]/$pin
        }
    }
    if {[string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]] && ![dict exists $flop_tree $inst]} {
        lappend unstitched [scan_plain_name $inst]
    }
}
if {[llength $unstitched] > 0} {
    error "stitch: [llength $unstitched] scan flops are in no chain, first: [lindex $unstitched 0]"
}
if {[llength $open_pins] > 0} {
    error "stitch: [llength $open_pins] scan pins are unconnected, first: [lindex $open_pins 0]"
}
