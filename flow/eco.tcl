# ----------------------------------------------------------------------------
# eco.tcl    Routed-database repair, one mode a session
# ----------------------------------------------------------------------------
source flow/settings.tcl
source flow/libraries.tcl
source flow/procedures.tcl

# A repair pass gives ECO_PASS, and ECO_EXTRACT for the session that
# extracts its input first. A closing pass (the close stage) gives
# ECO_CLOSE and ECO_MODE; it reads the routed extraction of its input,
# which the pass before it wrote. A report session gives ECO_REPORT
# (before, after, or close with ECO_CLOSE) and ECO_MODE. Each session reads
# exactly one SDC.
set pass    [expr {[info exists ::env(ECO_PASS)] ? $::env(ECO_PASS) : ""}]
set close   [expr {[info exists ::env(ECO_CLOSE)] ? $::env(ECO_CLOSE) : ""}]
set report  [expr {[info exists ::env(ECO_REPORT)] ? $::env(ECO_REPORT) : ""}]
set extract [expr {[info exists ::env(ECO_EXTRACT)] && $::env(ECO_EXTRACT) eq "1"}]
set closing 0
if {$report eq "" && $close ne ""} {
    if {![string is integer -strict $close] || $close < 1 || $close > $eco_close_passes} {
        error "eco: closing pass '$close' is not one of 1 to $eco_close_passes"
    }
    set mode    $::env(ECO_MODE)
    set pass    close$close
    set closing 1
    set last    1
    set input   $build_dir/8_close_[expr {$close - 1}].odb
    set output  $build_dir/8_close_$close.odb
} elseif {$pass ne ""} {
    set mode [lindex $eco_passes [expr {$pass - 1}]]
    if {$mode eq ""} {
        error "eco: no pass $pass in eco_passes ($eco_passes)"
    }
    set last   [expr {$pass == [llength $eco_passes]}]
    set input  [expr {$pass == 1 ? "$build_dir/8_route.odb" : "$build_dir/8_eco_[expr {$pass - 1}].odb"}]
    set output [expr {$last ? "$build_dir/8_eco.odb" : "$build_dir/8_eco_$pass.odb"}]
} elseif {$report in {before after}} {
    set mode $::env(ECO_MODE)
    set input [expr {$report eq "before" ? "$build_dir/8_route.odb" : "$build_dir/8_eco.odb"}]
} elseif {$report eq "close" && [string is integer -strict $close]} {
    set mode $::env(ECO_MODE)
    set input $build_dir/8_close_$close.odb
} else {
    error "eco: set ECO_PASS, ECO_CLOSE with ECO_MODE, or ECO_REPORT to before, after or close with ECO_MODE"
}
if {![dict exists $eco_constraints $mode]} {
    error "eco: no constraints for mode '$mode'"
}

# Wire RC that repair_design builds its buffering on, as multiples of the
# placement estimate's resistance and capacitance. On the nets over the slew
# limit after the ECO of run pass11, the extracted slew was 2.55 times the
# estimate at the median (1.69 to 3.47 from the 10th to the 90th
# percentile, 593 pins), while on 3,006 pins of nets driven by buf_6 and
# buf_8 it was 1.01 times: these nets run on detours and congested
# channels that the Steiner estimate does not see, so repair found them met
# and left them. With 5 and 1.8 the ratio on those pins fell to 1.34 at the
# median (1.01 times on the others before, 0.81 after), and repair_design
# on the pass11 database put 202 buffers on 200 of them. Repair acts only on
# nets over a limit with their extracted parasitics, so the others keep
# their extraction. Scaled from the start, pass 1 on the routed database of
# run pass12 put 1,146 buffers on 829 nets and its detailed route still had
# 4,052 violations in the fourth iteration (747 before), so repair_design
# runs first on the normal estimate and a second time on the scaled one,
# which then meets only the nets that the first left over the limit. The
# estimate returns to normal after.
set eco_repair_rc_scale {5.0 1.8}

# Routed length from a driver to a load over the slew limit above which the
# load gets a buffer half way along the route (see Routed detours below):
# the detours of run pass16 were about 1,000 um, and a buf_16 met the limit
# on 300 um of the same channels' wire.
set eco_split_length 300

set start [clock seconds]
proc step_done {label} {
    global start
    puts [format "eco: %-24s %6d s" $label [expr {[clock seconds] - $start}]]
}

# ============================================================================
# Procedures
# ============================================================================
# Setup and hold at each corner as rows of mode, corner, check, WNS, TNS and
# failing endpoints, with the slew, capacitance and fanout violations at ss
proc slack_rows {mode state} {
    set rows {}
    foreach corner {ss ff} {
        foreach {check delay} {setup max hold min} {
            set worst [find_timing_paths -path_delay $delay -scenes $corner -sort_by_slack]
            set wns -
            if {[llength $worst] > 0} {
                set wns [format %.3f [get_property [lindex $worst 0] slack]]
            }
            set tns 0.0
            set count 0
            foreach path [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 100000 \
                              -endpoint_path_count 1 -slack_max 0.0] {
                set slack [get_property $path slack]
                if {$slack < 0.0} {
                    set tns [expr {$tns + $slack}]
                    incr count
                }
            }
            lappend rows [list $mode $state $corner $check $wns [format %.3f $tns] $count]
        }
    }
    set electrical [electrical_violations ss]
    foreach check {slew capacitance fanout} {
        lappend rows [list $mode $state ss $check - - [dict get $electrical $check]]
    }
    lappend rows [list $mode $state ss clock_slew - - [llength [slow_clock_sinks]]]
    return $rows
}

# Register and latch clock pins whose slew at ss exceeds eco_clock_slew
proc slow_clock_sinks {} {
    global eco_clock_slew
    set pins {}
    foreach pin [all_registers -clock_pins] {
        set slew [get_property $pin slew_max]
        if {$slew ne "" && $slew > $eco_clock_slew} {
            lappend pins $pin
        }
    }
    return $pins
}

# Pins over each limit, counted from the checker's own report
proc electrical_violations {corner} {
    global report_dir
    report_check_types -scenes $corner -max_slew -max_capacitance -max_fanout -violators \
        > $report_dir/8_eco_electrical.txt
    set text [exec cat $report_dir/8_eco_electrical.txt]
    set counts [dict create slew 0 capacitance 0 fanout 0]
    set section ""
    foreach line [split $text "\n"] {
        if {[regexp {^max (slew|capacitance|fanout)} $line -> section]} {
            continue
        }
        if {$section ne "" && [string match *VIOLATED* $line]} {
            dict incr counts $section
        }
    }
    return $counts
}

# Row files of every session are gathered into one table after each session
proc write_rows {mode state rows} {
    global report_dir
    set file [open $report_dir/8_eco_${state}_$mode.rows w]
    foreach row $rows {
        puts $file $row
    }
    close $file

    # Columns: before, after, and each closing pass that has rows
    set states {before after}
    foreach name [lsort -dictionary [glob -nocomplain $report_dir/8_eco_close*_*.rows]] {
        regexp {8_eco_(close[0-9]+)_} [file tail $name] -> close_state
        if {$close_state ni $states} {
            lappend states $close_state
        }
    }
    set table [open $report_dir/8_eco.txt w]
    set header [format "%-8s %-6s %-12s" mode corner check]
    foreach state $states {
        append header [format " %10s" "WNS $state"]
    }
    foreach state $states {
        append header [format " %12s" "fails $state"]
    }
    puts $table $header
    foreach table_mode {func shift capture} {
        set found [dict create]
        foreach state $states {
            set name $report_dir/8_eco_${state}_$table_mode.rows
            if {![file exists $name]} {
                continue
            }
            set rows_file [open $name]
            foreach row [split [string trim [read $rows_file]] "\n"] {
                lassign $row row_mode row_state corner check wns tns count
                dict set found "$corner $check" $state [list $wns $tns $count]
            }
            close $rows_file
        }
        dict for {key found_states} $found {
            lassign $key corner check
            set line [format "%-8s %-6s %-12s" $table_mode $corner $check]
            set counts ""
            foreach state $states {
                lassign [expr {[dict exists $found_states $state] ? [dict get $found_states $state] : {- - -}}] wns tns count
                append line [format " %10s" $wns]
                append counts [format " %12s" $count]
            }
            puts $table $line$counts
        }
    }
    close $table
}

# Extraction of both corners. It rewrites wires in a form that the detailed
# router of the same session misreads (over 580,000 violations in its first
# iteration), so no session routes after it.
proc extract_corners {prefix} {
    global rc_rules_max rc_rules_min
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rc_rules_max
    write_spef ${prefix}_ss.spef
    extract_parasitics -ext_model_file $rc_rules_min
    write_spef ${prefix}_ff.spef
}

# Signal wire RC of both corners at the given multiples of the estimate of
# flow/parasitics.tcl (the mean of met2 and met3)
proc scaled_wire_rc {r_scale c_scale} {
    global view_dir
    set text [exec cat $view_dir/layer_rc.tcl]
    foreach corner {ss ff} {
        set r 0.0
        set c 0.0
        foreach layer {met2 met3} {
            if {![regexp -line "^set_layer_rc -corner $corner -layer $layer +-resistance (\\S+) -capacitance (\\S+)\$" $text -> layer_r layer_c]} {
                error "eco: no $layer RC at $corner in $view_dir/layer_rc.tcl"
            }
            set r [expr {$r + $layer_r / 2.0}]
            set c [expr {$c + $layer_c / 2.0}]
        }
        set_wire_rc -corner $corner -signal -resistance [expr {$r * $r_scale}] -capacitance [expr {$c * $c_scale}]
    }
}

proc read_corners {prefix} {
    read_spef -corner ss ${prefix}_ss.spef
    read_spef -corner ff ${prefix}_ff.spef
}

# Routed distance along a net's wire from its driver to each load. The
# wire is decoded into its points, joined where a path runs from one point
# to the next or branches at a junction, and searched from the point
# nearest the driver's pin. Returns the driver's point and a dict of load pin name (without
# escapes) to the list {distance point}, in database units, and leaves each
# point's predecessor on its path in the array named by path_var.
proc routed_distances {net_name path_var} {
    upvar $path_var parent
    set net [[ord::get_db_block] findNet $net_name]
    if {$net eq "NULL" || [set wire [$net getWire]] eq "NULL"} {
        return {}
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set points   [dict create]
    set nodes    [dict create]
    set segments {}
    set edges    [dict create]
    set terms    [dict create]
    set current ""
    while {1} {
        set op [$decoder next]
        if {$op == $::odb::dbWireDecoder_END_DECODE} {
            break
        }
        switch $op {
            0 - 2 - 3 {
                set current ""
            }
            1 {
                set id [$decoder getJunctionValue]
                set current [expr {[dict exists $points $id] ? [dict get $points $id] : ""}]
            }
            4 - 5 {
                set point [lrange [$decoder getPoint] 0 1]
                set key [join $point ,]
                dict set points [$decoder getJunctionId] $key
                if {$current ne "" && $current ne $key} {
                    lappend segments [concat [split $current ,] $point]
                }
                dict set nodes $key 1
                set current $key
            }
            6 - 7 {
                dict set points [$decoder getJunctionId] $current
            }
        }
    }
    # The router writes a wire as short paths that meet at each other's
    # ends or part way along, or within a wire's width of them, so each
    # segment is cut at every point that lies on it within the tolerance,
    # and points that close are joined
    set near 1500
    set keys [dict keys $nodes]
    foreach segment $segments {
        lassign $segment x0 y0 x1 y1
        set on [list [list 0 $x0,$y0]]
        foreach key $keys {
            lassign [split $key ,] x y
            if {$x0 == $x1 && abs($x - $x0) <= $near && $y > min($y0, $y1) && $y < max($y0, $y1)} {
                lappend on [list [expr {abs($y - $y0)}] $key]
            } elseif {$y0 == $y1 && abs($y - $y0) <= $near && $x > min($x0, $x1) && $x < max($x0, $x1)} {
                lappend on [list [expr {abs($x - $x0)}] $key]
            }
        }
        lappend on [list [expr {abs($x1 - $x0) + abs($y1 - $y0)}] $x1,$y1]
        set on [lsort -real -index 0 $on]
        for {set i 1} {$i < [llength $on]} {incr i} {
            lassign [lindex $on [expr {$i - 1}]] d0 a
            lassign [lindex $on $i] d1 b
            dict lappend edges $a [list $b [expr {$d1 - $d0}]]
            dict lappend edges $b [list $a [expr {$d1 - $d0}]]
        }
    }
    foreach a $keys {
        lassign [split $a ,] xa ya
        foreach b $keys {
            lassign [split $b ,] xb yb
            set gap [expr {abs($xa - $xb) + abs($ya - $yb)}]
            if {$gap > 0 && $gap <= $near} {
                dict lappend edges $a [list $b $gap]
            }
        }
    }
    # Each pin joins the wire at the point nearest its box's centre
    set driver ""
    set keys [dict keys $edges]
    foreach iterm [$net getITerms] {
        set name [string map {\\ {}} [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        if {[$iterm isOutputSignal]} {
            set driver $name
        }
        set box [$iterm getBBox]
        set px [expr {([$box xMin] + [$box xMax]) / 2}]
        set py [expr {([$box yMin] + [$box yMax]) / 2}]
        set nearest ""
        foreach key $keys {
            lassign [split $key ,] x y
            set gap [expr {abs($x - $px) + abs($y - $py)}]
            if {$nearest eq "" || $gap < $nearest_gap} {
                set nearest $key
                set nearest_gap $gap
            }
        }
        if {$nearest ne ""} {
            dict set terms $name $nearest
        }
    }
    if {$driver eq "" || ![dict exists $terms $driver]} {
        return {}
    }
    # Shortest paths from the driver (few hundred points a net)
    set start [dict get $terms $driver]
    set distance [dict create $start 0]
    array unset parent
    set parent($start) ""
    set open [list $start]
    while {[llength $open] > 0} {
        set best [lindex $open 0]
        foreach key $open {
            if {[dict get $distance $key] < [dict get $distance $best]} {
                set best $key
            }
        }
        set open [lsearch -all -inline -not -exact $open $best]
        if {![dict exists $edges $best]} {
            continue
        }
        foreach edge [dict get $edges $best] {
            lassign $edge next length
            set through [expr {[dict get $distance $best] + $length}]
            if {![dict exists $distance $next] || $through < [dict get $distance $next]} {
                if {![dict exists $distance $next]} {
                    lappend open $next
                }
                dict set distance $next $through
                set parent($next) $best
            }
        }
    }
    set loads [dict create]
    dict for {name key} $terms {
        if {$name ne $driver && [dict exists $distance $key]} {
            dict set loads $name [list [dict get $distance $key] $key]
        }
    }
    return [list $start $loads]
}

# Terminals of every signal net, to find the nets that repair rewired
proc net_terminals {} {
    set terminals [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set names {}
        foreach iterm [$net getITerms] {
            lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
        dict set terminals [$net getName] [lsort $names]
    }
    return $terminals
}

# Signal nets with two or more terminals and no wire
proc pending_nets {} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL"
            && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            lappend nets $net
        }
    }
    return $nets
}

# The incremental global route gives no guides to some nets that
# repair_timing made, and the detailed router leaves those open. Each gets
# the box guide of box_guides.
proc guide_leftovers {} {
    set nets {}
    foreach net [pending_nets] {
        if {[llength [$net getGuides]] == 0} {
            lappend nets $net
        }
    }
    lassign [box_guides $nets] guided detoured
    puts "eco: $guided nets without guides given one, $detoured of them round SRAMs"
}

# The incremental global route of a repair pass can send a net far round
# congestion: in pass 1 of run pass11, place52217's net went from 12 guides
# of 338 um in total to 147 of 3,367 um over a pin span of 260 um, and the
# detailed router followed them (0.056 to 0.357 pF, 1.08 ns of slew at ss);
# the passes after it kept those stale guides. A net whose guides add up to
# more than eco_detour_ratio times its pins' span plus eco_detour_length um
# loses them, so that guide_leftovers gives it the box round its pins.
# (Set here, not in the settings, whose every change restarts routing.)
set eco_detour_ratio  3
set eco_detour_length 100
proc detoured {net ratio length_um} {
    set guides [$net getGuides]
    if {[llength $guides] == 0} {
        return 0
    }
    set length 0
    foreach guide $guides {
        set box [$guide getBox]
        set length [expr {$length + max([$box dx], [$box dy])}]
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {$found} {
            lappend xs $x
            lappend ys $y
        }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [$box xMin]
        lappend ys [$box yMin]
    }
    if {[llength $xs] < 2} {
        return 0
    }
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    return [expr {$length > $ratio * $span + $length_um * [dbu]}]
}

# A net of a clock network: the tree's nets are of type CLOCK, and any
# other net whose driver passes a clock counts as well. No step of a pass
# puts a data buffer on such a net.
proc clock_net {db_net} {
    if {[$db_net getSigType] eq "CLOCK"} {
        return 1
    }
    set net [get_nets -quiet [string map {[ {\[} ] {\]}} [$db_net getName]]]
    if {$net eq ""} {
        return 0
    }
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == output"] {
        if {[llength [get_property $pin clocks]] > 0} {
            return 1
        }
    }
    return 0
}

proc unguide_detours {nets} {
    global eco_detour_ratio eco_detour_length
    set count 0
    foreach net $nets {
        if {[detoured $net $eco_detour_ratio $eco_detour_length]} {
            foreach guide [$net getGuides] {
                odb::dbGuide_destroy $guide
            }
            incr count
        }
    }
    puts "eco: $count nets with detoured guides unguided"
}

# Nets that the router left shorted to an SRAM, from its violation report
proc macro_shorts {drc_report} {
    set block [ord::get_db_block]
    set names {}
    foreach {match sources} [regexp -all -inline -line {^\s*srcs:(.*)$} [exec cat $drc_report]] {
        set macro 0
        set nets {}
        foreach {source kind name} [regexp -all -inline {(inst|net):(\S+)} $sources] {
            if {$kind eq "inst"} {
                set inst [$block findInst $name]
                if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
                    set macro 1
                }
            } else {
                set net [$block findNet $name]
                if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                    lappend nets $name
                }
            }
        }
        if {$macro} {
            lappend names {*}$nets
        }
    }
    return [lsort -unique $names]
}

# Detailed routing. Where the router stops on a pin without access
# (DRT-1231), which it does on untouched nets too, or on a wire that it
# reads as non-orthogonal (DRT-1010), the named nets lose their wires and it
# runs again.
# Nets whose wires have extended points, found once a session before the
# router writes any
proc extended_nets {} {
    if {[info exists ::extended_nets]} {
        return $::extended_nets
    }
    set ::extended_nets {}
    set decoder [odb::dbWireDecoder]
    foreach net [[ord::get_db_block] getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }
        $decoder begin $wire
        while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
            if {$opcode == $odb::dbWireDecoder_POINT_EXT} {
                lappend ::extended_nets $net
                break
            }
        }
    }
    return $::extended_nets
}

proc route_changes {drc_report} {
    global eco_route_iterations
    # A report every fifth iteration shows which rules a slow route
    # breaks before it ends
    set arguments [list -droute_end_iter $eco_route_iterations -verbose 1 -output_drc $drc_report \
                       -drc_report_iter_step 5]
    set block [ord::get_db_block]

    # The router misreads the paths with extended points that it wrote in
    # an earlier session. Left in place, they stopped it (DRT-1010,
    # DRT-1231) or left 9,270 shorts that it could not repair, so on its
    # first run in a session every net with such a point is routed again
    # along its old guides (31 shorts left).
    if {![info exists ::router_started]} {
        set ::router_started 1
        set extended 0
        foreach net [extended_nets] {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                incr extended
            }
        }
        puts "eco: $extended wires with extended points destroyed"
    }

    for {set attempt 1} {$attempt <= 5} {incr attempt} {
        set ::route_log ""
        if {![catch {tee -variable ::route_log [list detailed_route {*}$arguments]} message]} {
            return
        }
        set text "$::route_log\n$message"
        if {![regexp {DRT-(1231|1010)} $text]} {
            error $message
        }
        set names {}
        foreach line [regexp -all -inline -line {^.*DRT-1010.*$} $text] {
            if {[regexp {on net (\S+)\s*$} $line -> name]} {
                lappend names $name
            }
        }
        foreach line [regexp -all -inline -line {^.*DRT-1231.*$} $text] {
            foreach word [regexp -all -inline {[^\s,()]+} $line] {
                lappend names $word
            }
        }
        set destroyed 0
        foreach name [lsort -unique $names] {
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                set iterm [$block findITerm $name]
                set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
            }
            if {$net ne "NULL" && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                incr destroyed
            }
        }
        puts "eco: router stopped, $destroyed more nets unrouted, routing again"
        if {$destroyed == 0} {
            error $message
        }
    }
    error "eco: detailed routing failed after $attempt attempts"
}

# ============================================================================
# Database and parasitics
# ============================================================================
read_db $input
set block [ord::get_db_block]
set_thread_count $eco_threads
step_done "read $mode"

# Each pass reads what its extraction session wrote, a report session what
# the first or the last pass used
if {$extract} {
    extract_corners $build_dir/8_eco_$pass
    step_done extraction
    exit
}
if {$report eq "before"} {
    read_corners $build_dir/8_eco_1
} elseif {$report eq "after"} {
    read_corners $build_dir/8_eco
} elseif {$report eq "close"} {
    read_corners $build_dir/8_close_$close
} elseif {$closing} {
    read_corners $build_dir/8_close_[expr {$close - 1}]
} else {
    read_corners $build_dir/8_eco_$pass
}
step_done parasitics

# ============================================================================
# Constraints
# ============================================================================
set ::clock_tree_built 1
read_constraints [dict get $eco_constraints $mode]
set_propagated_clock [all_clocks]
set_dont_use $dont_use
step_done constraints

if {$report ne ""} {
    set state [expr {$report eq "close" ? "close$close" : $report}]
    write_rows $mode $state [slack_rows $mode $state]
    puts [exec cat $report_dir/8_eco.txt]
    exit
}
if {$pass == 1} {
    write_rows $mode before [slack_rows $mode before]
}
step_done "slack before"

# ============================================================================
# Repair
# ============================================================================
# Nets that repair leaves alone keep their extracted parasitics. With the
# source set to placement, the nets that it changes are estimated from their
# Steiner trees, where without it they would carry no wire at all. Nets that
# an earlier pass left unrouted carry no wire here, which flatters the paths
# through them until the last pass has routed and extracted them.
source flow/parasitics.tcl
est::set_parasitics_src placement
puts "eco: [llength [pending_nets]] nets left unrouted by earlier passes"

set_routing_layers -signal $signal_bottom-$signal_top -clock $clock_bottom-$clock_top
foreach {layer adjustment} $route_layer_adjust {
    set_global_routing_layer_adjustment $layer $adjustment
}
remove_fillers

set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [$inst getMaster]
}
set terminals_before [net_terminals]
set unit [expr {double([dbu])}]

# Clock nets of slow sinks (closing passes): a gate copy's net of run
# pass19 ran 400 um round three sides of a box for two flops 100 um apart,
# and its sinks read 353 ps at ss and 199 ps at tt. Each such net is routed
# again inside the box round its pins, in the Routing section.
set clock_reroute {}
if {$closing} {
    foreach pin [slow_clock_sinks] {
        set net [pin_db_net $pin]
        if {$net ne "NULL" && [$net getName] ni $clock_reroute} {
            lappend clock_reroute [$net getName]
        }
    }
    puts "eco: [llength $clock_reroute] clock nets with sinks over $eco_clock_slew ns at ss: $clock_reroute"
}

# Detoured nets on failing setup paths (closing passes): in closing pass 1
# on run pass19's database, net58304 of a threshold-to-offset path ran on
# guides of 2,139 um for pins 520 um apart (0.295 pF), and its path missed
# by 0.539 ns. Each net on a path under the setup margin at ss whose
# guides exceed eco_close_detour_ratio times its pins' span plus
# eco_detour_length is routed again inside the box round its pins. Repair
# sees its routed parasitics, so it repairs such a net as it lies now.
set detour_reroute {}
if {$closing} {
    foreach path [find_timing_paths -path_delay max -scenes ss -group_path_count 1000 \
                      -endpoint_path_count 1 -slack_max $eco_setup_margin] {
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] ne "output"} {
                continue
            }
            set db_net [pin_db_net $pin]
            if {$db_net eq "NULL"} {
                continue
            }
            if {[$db_net getName] ni $detour_reroute && [$db_net getSigType] ni {POWER GROUND CLOCK}
                && [detoured $db_net $eco_close_detour_ratio $eco_detour_length]} {
                lappend detour_reroute [$db_net getName]
            }
        }
    }
    puts "eco: [llength $detour_reroute] detoured nets on paths under the setup margin: $detour_reroute"
}
step_done "repair setup"

# Input ports
# Repair does not buffer an input port under case analysis, so every input
# port whose net breaks the slew limit gets a buffer beside its pin first.
set port_buffers 0
report_check_types -scenes ss -max_slew -max_capacitance -max_fanout -violators > $report_dir/8_eco_limits.txt
set limits_text [exec cat $report_dir/8_eco_limits.txt]
foreach line [split $limits_text "\n"] {
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} {
        continue
    }
    # A port over the limit names the port itself (scan_en at 0.66 ns in run
    # pass11), a load pin names its net
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
        set bterm [$block findBTerm $pin_name]
        set db_net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
    } else {
        set db_net [pin_db_net $pin]
    }
    set bterm [expr {$db_net eq "NULL" ? "NULL" : [$db_net get1stBTerm]}]
    if {$bterm eq "NULL" || [$bterm getIoType] ne "INPUT" || [info exists port_done([$bterm getName])]} {
        continue
    }
    set net [get_nets -quiet [string map {[ {\[} ] {\]}} [$db_net getName]]]
    # A clock port's net belongs to its tree
    if {[clock_net $db_net]} {
        puts "eco: clock port [$bterm getName] over a limit, left to its tree"
        set port_done([$bterm getName]) 1
        continue
    }
    set port_done([$bterm getName]) 1
    set box [$bterm getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + 2000), [$core xMax] - 2000) / $unit}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + 2000), [$core yMax] - 2000) / $unit}]
    insert_buffer -buffer_cell $port_buffer -net [get_full_name $net] -location [list $x $y] \
        -buffer_name eco_port_ -net_name eco_port_net_
    incr port_buffers
}
puts "eco: $port_buffers input ports buffered"

# SRAM outputs
# A dout pin over its load or fanout limit gets a buffer just outside the
# macro edge that the pin lies on, ahead of the whole fanout.
set dout_buffers 0
foreach pin_name [lsort -unique [regexp -all -inline -line {^\S+u_macro/dout[0-9]+\[[0-9]+\]} $limits_text]] {
    set pin [get_pins -quiet $pin_name]
    if {$pin eq "" || [pin_db_net $pin] eq "NULL"} {
        continue
    }
    set net [get_nets -quiet -of_objects $pin]
    set iterm [sta::sta_to_db_pin $pin]
    set pin_box   [$iterm getBBox]
    set macro_box [[$iterm getInst] getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set offset [expr {round(($halo + $dout_offset) * $unit)}]
    set gaps [list [expr {$x - [$macro_box xMin]}] west [expr {[$macro_box xMax] - $x}] east \
                   [expr {$y - [$macro_box yMin]}] south [expr {[$macro_box yMax] - $y}] north]
    set side [lindex [lsort -integer -stride 2 -index 0 $gaps] 1]
    switch $side {
        west  { set x [expr {[$macro_box xMin] - $offset}] }
        east  { set x [expr {[$macro_box xMax] + $offset}] }
        south { set y [expr {[$macro_box yMin] - $offset}] }
        north { set y [expr {[$macro_box yMax] + $offset}] }
    }
    insert_buffer -buffer_cell $dout_buffer -net [get_full_name $net] \
        -location [list [expr {$x / $unit}] [expr {$y / $unit}]] -buffer_name eco_dout_ -net_name eco_dout_net_
    incr dout_buffers
}
puts "eco: $dout_buffers SRAM outputs buffered"
step_done "port and dout buffers"

# Slew, capacitance and fanout
set design_arguments [list -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin]
if {$eco_wire_length > 0} {
    lappend design_arguments -max_wire_length $eco_wire_length
}
# test_mode is held constant by case analysis in every mode, so repair
# would never see its net, which runs from its port buffer across the die to
# every reset bypass mux (4.5 ns slew at ss in run signoff-pass6). Repair
# sees it live, and the mode's value returns after.
set test_mode_value [dict get {func 0 shift 1 capture 1} $mode]
unset_case_analysis [get_ports test_mode]
repair_design {*}$design_arguments
scaled_wire_rc {*}$eco_repair_rc_scale
repair_design {*}$design_arguments
source flow/parasitics.tcl
set_case_analysis $test_mode_value [get_ports test_mode]
step_done repair_design

# Routed detours
# repair_design buffers a net on its Steiner tree, which runs straight over
# a macro where the route goes round it. In run pass16, 38 of the 40 nets
# over the slew limit at the start of the last pass kept it after both
# repair_design runs: SRAM read data from a dout1 buffer on a histogram
# macro's top edge to its read data register below the bottom edge, 474 um
# apart straight, on a route of about 1,000 um round the macro's side
# (0.754 ns at the load from 0.382 ns at the buf_16 driver), each with up
# to 11 antenna diodes beside its load. Each load still over the limit on
# a routed net whose route from its driver is longer than eco_split_length
# gets a buffer at the middle of that route, which then drives every load
# of the net that lies beyond that point.
set detour_buffers 0
report_check_types -scenes ss -max_slew -violators > $report_dir/8_eco_limits_left.txt
set detour_nets [dict create]
foreach line [split [exec cat $report_dir/8_eco_limits_left.txt] "\n"] {
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} {
        continue
    }
    set pin [get_pins -quiet $pin_name]
    if {$pin eq "" || [get_property $pin direction] ne "input"} {
        continue
    }
    set db_net [pin_db_net $pin]
    if {$db_net ne "NULL"} {
        dict lappend detour_nets [$db_net getName] [string map {\\ {}} $pin_name]
    }
}
set slew_reroute 0
set clock_resized 0
dict for {net_name over} $detour_nets {
    # A clock net over the slew limit is mended by the tree's own means: its
    # driver gets the largest cell of its family, and a detoured one is also
    # routed again inside the box round its pins. Rerouted alone, run
    # pass23's branch from core_clk_tree_spine_4 round hist_b0 (1,248 um
    # for a clkinv_8) stayed at 0.71 ns of slew through every pass.
    set db_net [$block findNet $net_name]
    if {[clock_net $db_net]} {
        if {[detoured $db_net $eco_close_detour_ratio $eco_detour_length]} {
            if {$net_name ni $clock_reroute} {
                lappend clock_reroute $net_name
            }
            puts "eco: clock net $net_name over the slew limit on a detour, routed inside its box"
        }
        set driver [$db_net getFirstOutput]
        set largest ""
        if {$driver ne "NULL"} {
            set family [regsub {_[0-9]+$} [[[$driver getInst] getMaster] getName] ""]
            set size 0
            foreach lib [[ord::get_db] getLibs] {
                foreach master [$lib getMasters] {
                    set usable 1
                    foreach pattern $dont_use {
                        if {[string match $pattern [$master getName]]} {
                            set usable 0
                        }
                    }
                    if {$usable && [regexp "^${family}_(\\d+)\$" [$master getName] -> drive] && $drive > $size} {
                        set size $drive
                        set largest $master
                    }
                }
            }
        }
        if {$largest ne "" && $largest ne [[$driver getInst] getMaster]} {
            puts "eco: clock net $net_name over the slew limit, driver [[$driver getInst] getName] to [$largest getName]"
            [$driver getInst] swapMaster $largest
            incr clock_resized
        } else {
            puts "eco: clock net $net_name over the slew limit left: its driver is the largest of its family"
        }
        continue
    }
    # A closing pass routes a detoured net again inside the box round its
    # pins instead: on run pass20's closing pass 1, net48413 (one load
    # 364 um from its clkbuf_16) still carried 0.346 pF on a detour after
    # every earlier pass had buffered it, 0.92 ns of slew at its load
    if {$closing && [detoured [$block findNet $net_name] $eco_close_detour_ratio $eco_detour_length]} {
        if {$net_name ni $detour_reroute} {
            lappend detour_reroute $net_name
            incr slew_reroute
        }
        continue
    }
    set route [routed_distances $net_name parent]
    if {$route eq ""} {
        continue
    }
    lassign $route route_start loads
    set far 0
    set far_key ""
    foreach name $over {
        if {[dict exists $loads $name] && [lindex [dict get $loads $name] 0] > $far} {
            lassign [dict get $loads $name] far far_key
        }
    }
    if {$far < $eco_split_length * $unit} {
        continue
    }
    # The point half way along the far load's route
    set half [expr {$far / 2.0}]
    set walked $far
    set key $far_key
    lassign [split $key ,] x y
    while {$parent($key) ne ""} {
        lassign [split $key ,] x1 y1
        lassign [split $parent($key) ,] x0 y0
        set step [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        if {$walked - $step <= $half} {
            set fraction [expr {$step > 0 ? ($walked - $half) / double($step) : 0.0}]
            set x [expr {$x1 + ($x0 - $x1) * $fraction}]
            set y [expr {$y1 + ($y0 - $y1) * $fraction}]
            break
        }
        set walked [expr {$walked - $step}]
        set key $parent($key)
    }
    set moved {}
    dict for {name load} $loads {
        if {[lindex $load 0] > $half} {
            lappend moved $name
        }
    }
    set load_pins [get_pins [lmap name $moved {string map {[ {\[} ] {\]}} $name}]]
    insert_buffer -buffer_cell $port_buffer -load_pins $load_pins \
        -location [list [expr {$x / $unit}] [expr {$y / $unit}]] -buffer_name eco_detour_ -net_name eco_detour_net_
    incr detour_buffers
}
puts "eco: $detour_buffers buffers at the middle of routed detours, $slew_reroute detoured nets to route inside their box,\
    $clock_resized clock drivers resized"
step_done "routed detours"

# Capture clock skew (closing passes). A register at a failing setup
# endpoint whose own paths out have setup slack to spare, and whose inputs
# have hold slack to spare at ff, takes its clock through a clock buffer
# (eco_skew_cell) that is inserted on its leaf net, one for each leaf net.
# A buffer stays only where its sinks' arrival at ss stays within the
# domain's skew target less eco_skew_margin of the domain's earliest sink,
# and no later than the domain's latest sink: capture skew never widens the
# tree's skew past its target nor adds to its insertion delay. Each buffer
# is timed as soon as it is in, and taken out again where it breaks either.
set skew_buffers 0
set skew_refused 0
if {$closing} {
    # Earliest and latest rise arrival at ss of each domain's sinks, the
    # controllers' own flops left out as check-clocks leaves them out
    set domain_bounds [dict create]
    foreach {domain insertion_target skew_target} $clock_targets {
        set arrivals {}
        foreach clock [get_clocks -quiet ${domain}*] {
            foreach pin [all_registers -clock $clock -clock_pins] {
                if {[regexp {^u_(tdc|core)_occ[./]} [get_full_name $pin]]} {
                    continue
                }
                set arrival [get_property $pin arrival_max_rise]
                if {$arrival ne ""} {
                    lappend arrivals $arrival
                }
            }
        }
        if {[llength $arrivals] > 0} {
            set earliest [tcl::mathfunc::min {*}$arrivals]
            set latest [tcl::mathfunc::max {*}$arrivals]
            set bound [expr {min($earliest + $skew_target - $eco_skew_margin, $latest)}]
            dict set domain_bounds $domain $bound
            puts [format "eco: %s sinks %.3f to %.3f ns at ss, capture skew bound %.3f ns" $domain $earliest $latest $bound]
        }
    }

    # The endpoints are read before any other search, which frees the
    # paths of the first (a crash in getProperty otherwise)
    set skew_cells {}
    foreach path [find_timing_paths -path_delay max -scenes ss -group_path_count 1000 \
                      -endpoint_path_count 1 -slack_max 0.0] {
        set endpoint [get_property $path endpoint]
        if {![$endpoint is_top_level_port]} {
            lappend skew_cells [get_full_name [get_cells -of_objects $endpoint]]
        }
    }
    set skew_groups [dict create]
    foreach cell [lsort -unique $skew_cells] {
        set clock_pin [get_pins -quiet $cell/CLK]
        if {$clock_pin eq ""} {
            continue
        }
        set out [find_timing_paths -from $clock_pin -path_delay max -scenes ss]
        if {[llength $out] && [get_property [lindex $out 0] slack] < $eco_skew_out} {
            puts "eco: no capture skew at $cell, too little setup slack on its paths out"
            continue
        }
        set inputs [get_pins -of_objects [get_cells $cell] -filter "direction == input"]
        set hold [find_timing_paths -to $inputs -path_delay min -scenes ff]
        if {[llength $hold] && [get_property [lindex $hold 0] slack] < $eco_skew_hold} {
            puts "eco: no capture skew at $cell, too little hold slack at ff"
            continue
        }
        dict lappend skew_groups [get_full_name [get_nets -of_objects $clock_pin]] [get_full_name $clock_pin]
    }
    dict for {net_name pins} $skew_groups {
        set domain ""
        foreach clock [get_property [get_pins [lindex $pins 0]] clocks] {
            foreach name [dict keys $domain_bounds] {
                if {[string match ${name}* [get_name $clock]]} {
                    set domain $name
                }
            }
        }
        if {$domain eq ""} {
            puts "eco: no capture skew on $net_name, its domain has no bound"
            incr skew_refused
            continue
        }
        set original [sta::sta_to_db_net [get_nets -of_objects [get_pins [lindex $pins 0]]]]
        set before [dict create]
        foreach inst [$block getInsts] {
            dict set before [$inst getName] 1
        }
        insert_buffer -buffer_cell $eco_skew_cell -load_pins [get_pins $pins] \
            -buffer_name eco_skew_ -net_name eco_skew_net_
        set buffer ""
        foreach inst [$block getInsts] {
            if {![dict exists $before [$inst getName]]} {
                set buffer $inst
            }
        }
        set latest [tcl::mathfunc::max {*}[lmap pin $pins {get_property [get_pins $pin] arrival_max_rise}]]
        if {$latest <= [dict get $domain_bounds $domain]} {
            puts [format "eco: capture skew on %s, sinks at %.3f ns" $net_name $latest]
            incr skew_buffers
            continue
        }
        # Taken out again: the loads go back to the leaf net
        puts [format "eco: no capture skew on %s, its sinks would reach %.3f ns past the bound %.3f ns" \
            $net_name $latest [dict get $domain_bounds $domain]]
        incr skew_refused
        if {$buffer eq "" || $original eq "NULL"} {
            error "eco: the capture skew buffer on $net_name cannot be found to take out"
        }
        set buffered [[$buffer findITerm X] getNet]
        foreach iterm [$buffered getITerms] {
            if {[$iterm getInst] ne $buffer} {
                $iterm disconnect
                $iterm connect $original
            }
        }
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $buffered
    }
    puts "eco: $skew_buffers clock buffers for capture skew, $skew_refused refused"
    step_done "capture skew"
}

# Setup and hold. A closing pass removes no buffer: in closing pass 1 on
# run pass19's database, repair took out the buffer in the middle of
# net58304's detour on the estimate of a short net, and the routed net then
# carried 0.295 pF (setup -0.539 ns, from +0.185 ns on the estimates).
set removal [expr {$closing ? "-skip_buffer_removal" : ""}]
repair_timing -setup -setup_margin $eco_setup_margin {*}$removal
step_done "repair_timing setup"
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin {*}$removal
step_done "repair_timing hold"

# Hold endpoints that repair left (RSZ-0064) get a delay cell in front of
# the endpoint pin, where the setup slack there can take its delay
set hold_cells 0
foreach corner {ff ss} {
    foreach path [find_timing_paths -path_delay min -scenes $corner -group_path_count 1000 \
                      -endpoint_path_count 1 -slack_max 0.0] {
        set pin [get_property $path endpoint]
        if {[get_property $path slack] >= 0.0 || [$pin is_top_level_port] || $hold_cells >= $hold_cell_limit} {
            continue
        }
        set setup [find_timing_paths -to $pin -path_delay max -scenes ss]
        if {[llength $setup] && [get_property [lindex $setup 0] slack] < $hold_cell_setup} {
            puts "eco: hold at [get_full_name $pin] left, setup slack too small"
            continue
        }
        insert_buffer -buffer_cell $hold_cell -load_pins [list [get_full_name $pin]] \
            -buffer_name eco_hold_ -net_name eco_hold_net_
        incr hold_cells
    }
}
puts "eco: $hold_cells delay cells at hold endpoints"
step_done "hold endpoints"

# ============================================================================
# Legalization
# ============================================================================
# Only new and resized cells move. Every other placed cell is locked for the
# legalizer and freed again after it.
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [$inst getMaster]} {
        lappend changed $inst
    }
}
puts "eco: [llength $changed] new or resized cells"

# No new or resized data buffer, delay cell or inverter sits on a tree net
set on_clock {}
foreach inst $changed {
    if {![regexp {^sky130_fd_sc_hd__(buf|bufbuf|bufinv|inv|dlygate4sd[0-9]|dlymetal6s[0-9]s)_[0-9]+$} [[$inst getMaster] getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            lappend on_clock "[$inst getName] ([[$inst getMaster] getName] on [$net getName])"
        }
    }
}
if {[llength $on_clock] > 0} {
    error "eco: [llength $on_clock] data cells on clock nets: [join $on_clock {, }]"
}

set terminals_after [net_terminals]
set rewired {}
dict for {name terminals} $terminals_after {
    if {![dict exists $terminals_before $name] || [dict get $terminals_before $name] ne $terminals} {
        lappend rewired $name
    }
}
puts "eco: [llength $rewired] nets rewired"

# The passes of eco_route_passes (the first, which changes most, and the
# second func pass) and the last pass route. The passes between leave their
# nets unrouted for the next that routes, because each routing costs 10 to
# 30 minutes.
set route_now [expr {$pass in $eco_route_passes || $last}]
set routed_again 0
if {[llength $changed] > 0 || [llength $rewired] > 0} {
    # The incremental global route starts only now, because repair_timing
    # stops with GRT-0703 on the stale routes of nets that repair_design
    # changed while it runs
    if {$route_now} {
        global_route -start_incremental -allow_congestion
    }

    # Tie cells stay free as well, because some of the routed ones break
    # their padding (DPL-0011) and the legalizer must move those
    set changed_names [dict create]
    foreach inst $changed {
        dict set changed_names [$inst getName] 1
    }
    set locations [dict create]
    set locked {}
    foreach inst [$block getInsts] {
        dict set locations [$inst getName] [$inst getLocation]
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed_names [$inst getName]]
            && [[$inst getMaster] getName] ne $tie_cell} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    # A FIRM cell that repair resized (the clock controllers' gates) is
    # legalized with the new ones and then made FIRM again: left FIRM, the
    # legalizer kept u_core_occ's busy_reset_n nand2, grown from _1 to _2,
    # over its locked neighbour (DPL-0005 in pass 2 of run pass11)
    set firm_changed {}
    foreach inst $changed {
        if {[$inst getPlacementStatus] eq "FIRM"} {
            $inst setPlacementStatus PLACED
            lappend firm_changed $inst
        }
    }
    # A resized clock tree cell is legalized the same way, and fixed again
    set fixed_changed {}
    foreach inst $changed {
        if {[$inst getPlacementStatus] eq "FIXED"} {
            $inst setPlacementStatus PLACED
            lappend fixed_changed $inst
        }
    }
    # The controllers' tie cells are FIRM, and are legalized as well: in
    # pass 1 of run pass15, antenna repair in the route stage had put a
    # diode against u_tdc_occ's tie cell, inside its padding (DPL-0011)
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $tie_cell && [$inst getPlacementStatus] eq "FIRM"} {
            $inst setPlacementStatus PLACED
            lappend firm_changed $inst
        }
    }
    set_placement_padding -masters $tie_cell -left 1 -right 1
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    foreach inst $firm_changed {
        $inst setPlacementStatus FIRM
    }
    foreach inst $fixed_changed {
        $inst setPlacementStatus FIXED
    }
    check_placement
    global_connect

    set moved 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $changed_names $name] && [dict get $locations $name] ne [$inst getLocation]} {
            lappend changed $inst
            incr moved
        }
    }
    puts "eco: $moved unchanged cells moved"
    step_done legalization

    # A net is routed again where its terminals changed or one of its cells
    # was resized or moved
    foreach name $rewired {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    foreach inst $changed {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
    }
}

# ============================================================================
# Routing
# ============================================================================
# Every signal net without a wire is routed, from this pass or the ones
# before. Each is connected afresh so that the global router takes it as
# changed. The clock nets of slow sinks lose their wires here and their
# guides after the global route, so that guide_leftovers gives them the box
# round their pins.
set box_reroute {}
foreach name [concat $clock_reroute $detour_reroute] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    lappend box_reroute $name
}
set pending [pending_nets]
puts "eco: [llength $pending] nets to route"
if {$route_now && [llength $pending] > 0} {
    if {[llength $changed] == 0 && [llength $rewired] == 0} {
        global_route -start_incremental -allow_congestion
    }
    # A dont_touch net (the controllers' scan_en) refuses a disconnect, so
    # its flag is lifted for the reconnection alone
    foreach net $pending {
        set keep [$net isDoNotTouch]
        if {$keep} {
            $net setDoNotTouch 0
        }
        foreach iterm [$net getITerms] {
            $iterm disconnect
            $iterm connect $net
        }
        if {$keep} {
            $net setDoNotTouch 1
        }
    }
    global_route -end_incremental -allow_congestion

    # In a new session the incremental global route reroutes only nets whose
    # cells it saw change in that session: in pass 4 of run pass14 it routed
    # none of the 642 nets that passes 2 and 3 had left (GRT-0009, rerouting
    # 0 nets), 245 of them had no guide and the rest their guides from
    # before those passes. The box guides that such nets then got took the
    # detailed route from 15,569 violations in its first iteration to 652
    # after eleven, at ten minutes or more an iteration. Where any net to
    # route still has no guide, a full global route gives every net one (80
    # s), and routed nets keep their wires. On the same pass (run
    # eco-guides) the route then went from 9,789 violations to 77 in four
    # iterations, and was still there 30 minutes into the next, while the
    # 47 nets whose new guides counted as detours had box guides; with
    # the full global route's guides kept for those too, it went from 9,214
    # to 4 in five iterations of one to four minutes each.
    set unguided 0
    foreach net $pending {
        if {[llength [$net getGuides]] == 0} {
            incr unguided
        }
    }
    puts "eco: the incremental global route left $unguided of [llength $pending] nets without guides"
    if {$unguided > 0} {
        # The full global route gives every net a new guide, and the
        # detailed router follows the guides of every net that it routes or
        # rips up again. Every net that has a guide keeps it, from the
        # route stage or from this pass's incremental global route, and only
        # the nets without one take the full route's, since it detours nets
        # through the congested channels: in run pass16, whose ECO gave
        # every net the new guides, net43298 (284 um between its pins) went
        # from 316 um routed to 1,951 um in pass 1, round the north of
        # frame_buf1 on met1 and met2, and most of the 158 pins over the
        # slew limit after the ECO were on such detours. Keeping the old
        # guides of the nets that were not to be routed left it at 1,856 um,
        # since its cells had changed (run eco-detours). A net to route
        # keeps its guides only where they reach every one of its pins,
        # since a net that the incremental route did not take up again has
        # the guides of its pins before this pass.
        set to_route [dict create]
        foreach net $pending {
            dict set to_route [$net getName] 1
        }
        set kept {}
        set stale 0
        foreach net [$block getNets] {
            set guides {}
            foreach guide [$net getGuides] {
                set box [$guide getBox]
                lappend guides [list [$guide getLayer] [$guide getViaLayer] \
                    [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isCongested]]
            }
            if {[llength $guides] == 0} {
                continue
            }
            if {[dict exists $to_route [$net getName]]} {
                set reached 1
                foreach iterm [$net getITerms] {
                    set pin [$iterm getBBox]
                    set found 0
                    foreach guide $guides {
                        lassign $guide layer via_layer x0 y0 x1 y1
                        if {[$pin xMax] >= $x0 && [$pin xMin] <= $x1 && [$pin yMax] >= $y0 && [$pin yMin] <= $y1} {
                            set found 1
                            break
                        }
                    }
                    if {!$found} {
                        set reached 0
                        break
                    }
                }
                if {!$reached} {
                    incr stale
                    continue
                }
            }
            lappend kept [list $net $guides]
        }
        puts "eco: $stale nets to route have guides that miss a pin and take the full route's"
        global_route -allow_congestion -verbose
        foreach item $kept {
            lassign $item net guides
            foreach guide [$net getGuides] {
                odb::dbGuide_destroy $guide
            }
            foreach guide $guides {
                lassign $guide layer via_layer x0 y0 x1 y1 congested
                odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested
            }
        }
        puts "eco: [llength $kept] nets keep their guides"
    } else {
        unguide_detours $pending
    }
    # A closing pass routes few nets, so any of them that the global route
    # sent on a detour takes the box round its pins as well
    if {$closing} {
        foreach name $box_reroute {
            foreach guide [[$block findNet $name] getGuides] {
                odb::dbGuide_destroy $guide
            }
        }
        unguide_detours $pending
    }
    guide_leftovers
    step_done "global route"

    route_changes $report_dir/8_eco_${pass}_drc.rpt
    set routed_again 1
    step_done "detailed route"
}

# ============================================================================
# Antennas
# ============================================================================
# Rerouted nets can break the antenna rule again. The last pass repairs it
# whatever the earlier ones changed.
if {$last} {
    for {set round 1} {$round <= $eco_antennas} {incr round} {
        set violations [check_antennas -report_file $report_dir/8_eco_antenna_$round.rpt]
        puts "eco: antenna round $round, $violations violating nets"
        if {$violations == 0} {
            break
        }
        repair_antennas $diode_cell -ratio_margin $antenna_margin
        route_changes $report_dir/8_eco_${pass}_drc.rpt
        set routed_again 1
        step_done "antenna round $round"
    }
    check_antennas -report_file $report_dir/8_eco_antenna.rpt
}

# ============================================================================
# Shorts to the SRAMs
# ============================================================================
# Nets that the router ran into an SRAM lose their wires and guides, and
# are guided round the macro as leftover nets are. In pass 4 of run pass6,
# seven such nets held all 466 violations. Every pass that routes checks
# for them. A rerouted net can break the antenna rule again, so the check
# follows.
if {$routed_again} {
    set shorted [macro_shorts $report_dir/8_eco_${pass}_drc.rpt]
    puts "eco: [llength $shorted] nets shorted to SRAMs"
    if {[llength $shorted] > 0} {
        foreach name $shorted {
            set net [$block findNet $name]
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            foreach guide [$net getGuides] {
                odb::dbGuide_destroy $guide
            }
        }
        guide_leftovers
        route_changes $report_dir/8_eco_${pass}_drc.rpt
        set violations [check_antennas -report_file $report_dir/8_eco_antenna.rpt]
        puts "eco: $violations nets break the antenna rule after the SRAM shorts"
        if {$violations > 0} {
            repair_antennas $diode_cell -ratio_margin $antenna_margin
            route_changes $report_dir/8_eco_${pass}_drc.rpt
            check_antennas -report_file $report_dir/8_eco_antenna.rpt
        }
        step_done "SRAM shorts"
    }
}

write_db $output
step_done "write"

# ============================================================================
# Reports
# ============================================================================
set drc_count 0
if {$routed_again && [file exists $report_dir/8_eco_${pass}_drc.rpt]} {
    set drc_count [regexp -all -line {^violation type:} [exec cat $report_dir/8_eco_${pass}_drc.rpt]]
}
puts "eco: pass $pass ($mode), $drc_count routing violations left"

if {$closing} {
    # The close stage's report sessions time every mode on this extraction
    if {$routed_again} {
        extract_corners $build_dir/8_close_$close
    } else {
        file copy -force $build_dir/8_close_[expr {$close - 1}]_ss.spef $build_dir/8_close_${close}_ss.spef
        file copy -force $build_dir/8_close_[expr {$close - 1}]_ff.spef $build_dir/8_close_${close}_ff.spef
    }
    step_done extraction
} elseif {$last} {
    if {$routed_again} {
        extract_corners $build_dir/8_eco
        read_corners $build_dir/8_eco
    } else {
        file copy -force $build_dir/8_eco_${pass}_ss.spef $build_dir/8_eco_ss.spef
        file copy -force $build_dir/8_eco_${pass}_ff.spef $build_dir/8_eco_ff.spef
    }
    write_rows $mode after [slack_rows $mode after]
    puts [exec cat $report_dir/8_eco.txt]
    step_done "slack after"
}
