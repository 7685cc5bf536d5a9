# ----------------------------------------------------------------------------
# route_global.tcl    Global routing and slew repair on its parasitics
# ----------------------------------------------------------------------------
source flow/settings.tcl
source flow/libraries.tcl
source flow/procedures.tcl

read_db $build_dir/7_cts.odb
source flow/parasitics.tcl
set block [ord::get_db_block]

# ============================================================================
# Constraints
# ============================================================================
set ::clock_tree_built 1
read_constraints $sdc_file
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
set_dont_use $dont_use

# ============================================================================
# Global routing
# ============================================================================
foreach {layer adjustment} $route_layer_adjust {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal $signal_bottom-$signal_top -clock $clock_bottom-$clock_top

file delete -force $report_dir/8_route_global_congestion.rpt
tee -variable route_log [list global_route -verbose -allow_congestion -congestion_iterations 50 \
    -congestion_report_file $report_dir/8_route_global_congestion.rpt]
set first_overflow [route_overflow $route_log]
estimate_parasitics -global_routing
stage_report $report_dir/8_route_global_first.txt $first_overflow

# ============================================================================
# Repair
# ============================================================================
# Slew and capacitance are repaired on global-route parasitics. The last
# repair before routing, after the tree, sees placement estimates only: on
# run pass14's tree database, routed globally, 81 pins were over a limit at
# ss on those estimates and 2,245 on the global route's, and the first
# extraction of its routed database found 3,115, all left to the ECO's first
# pass (1,149 new or resized cells, 2,836 nets routed again, 6,348 s). On
# that database repair_design here resized 654 cells and put 381 buffers on
# 816 nets, leaving 213 pins over a limit, with setup unchanged. Timing
# repair stays out: with repair_timing as well, this step ran for over an
# hour without finishing (run route-repair), and setup and hold go to the
# routed database.
set_placement_padding -masters $tie_cell -left 1 -right 1
global_route -start_incremental -allow_congestion
repair_design
detailed_placement
tee -variable repair_log [list global_route -end_incremental -verbose -allow_congestion \
    -congestion_iterations 50 -congestion_report_file $report_dir/8_route_global_repair.rpt]
set repair_overflow [route_overflow $repair_log]
estimate_parasitics -global_routing
stage_report $report_dir/8_route_global.txt $repair_overflow

# ============================================================================
# Clock detours
# ============================================================================
# The global router takes a clock net round congestion rather than through
# it. In run pass22 it sent core_clk_tree_tap_66_net, whose pins span 577
# um by their spanning tree, over 2,891 um of guides round hist_a1, past
# the record ports' nets in the channel east of it, and the tap's sinks came
# 0.64 ns late on the routed database. A clock net whose guides on the
# clock layers exceed clock_detour_ratio times that tree plus
# clock_detour_length um gets the box guide round its pins instead.
set clock_layers [routing_layers $clock_bottom $clock_top]
set detoured_clocks {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set points {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {$found} {
            lappend points [list $x $y]
        }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend points [list [$box xCenter] [$box yCenter]]
    }
    if {[llength $points] < 2} {
        continue
    }

    # Rectilinear spanning tree (Prim)
    set tree 0
    set reach [lrepeat [llength $points] inf]
    set left [lrange $points 1 end]
    set reach [lrange $reach 1 end]
    set last [lindex $points 0]
    while {[llength $left] > 0} {
        set best 0
        for {set i 0} {$i < [llength $left]} {incr i} {
            lassign [lindex $left $i] x y
            set step [expr {abs($x - [lindex $last 0]) + abs($y - [lindex $last 1])}]
            if {$step < [lindex $reach $i]} {
                lset reach $i $step
            }
            if {[lindex $reach $i] < [lindex $reach $best]} {
                set best $i
            }
        }
        set tree [expr {$tree + [lindex $reach $best]}]
        set last [lindex $left $best]
        set left [lreplace $left $best $best]
        set reach [lreplace $reach $best $best]
    }

    set length 0
    foreach guide [$net getGuides] {
        if {[$guide getLayer] in $clock_layers} {
            set box [$guide getBox]
            set length [expr {$length + max([$box dx], [$box dy])}]
        }
    }
    if {$length > $clock_detour_ratio * $tree + $clock_detour_length * [dbu]} {
        lappend detoured_clocks $net
        puts [format "route_global: %s on %.0f um of clock layer guides, spanning tree %.0f um" \
            [$net getName] [expr {$length / [dbu]}] [expr {$tree / [dbu]}]]
    }
}
foreach net $detoured_clocks {
    foreach guide [$net getGuides] {
        odb::dbGuide_destroy $guide
    }
}
lassign [box_guides $detoured_clocks] guided around
puts "route_global: $guided detoured clock nets given the box round their pins, $around of them round SRAMs"

# ============================================================================
# Checks
# ============================================================================
# Antenna diodes are added after detailed routing. Added here, 3,513 diodes
# left an incremental route running for over 40 minutes (run route-repair).
write_db $build_dir/8_route_global.odb

# Overflow stops the flow here unless ALLOW_OVERFLOW is set, for a first
# pass whose routing violations are then counted and listed
if {$first_overflow ne "0" || $repair_overflow ne "0"} {
    if {[info exists ::env(ALLOW_OVERFLOW)] && $::env(ALLOW_OVERFLOW) eq "1"} {
        puts "route_global: overflow remains ($first_overflow, $repair_overflow after repair), going on as ALLOW_OVERFLOW asks"
    } else {
        error "route_global: overflow remains ($first_overflow, $repair_overflow after repair), see $report_dir/8_route_global_congestion.rpt and 8_route_global_repair.rpt"
    }
}
