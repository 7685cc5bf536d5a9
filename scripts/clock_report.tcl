# ----------------------------------------------------------------------------
# clock_report.tcl    Clock insertion delay and skew at ss
# ----------------------------------------------------------------------------
# openroad -exit -no_init scripts/clock_report.tcl
# CLOCK_DB names the database (default: the tree trial's), CLOCK_SPEF its
# slow-corner parasitics if it is routed, CLOCK_TARGETS
# overrides targets as "clock insertion skew ..." in ns, CLOCK_REPORT names
# a copy of the output.
source flow/settings.tcl
source flow/procedures.tcl

set clock_db [expr {[info exists ::env(CLOCK_DB)] ? $::env(CLOCK_DB) : "$build_dir/7_cts.odb"}]
set targets [dict create]
foreach {clock insertion skew} $clock_targets {
    dict set targets $clock [list $insertion $skew]
}
if {[info exists ::env(CLOCK_TARGETS)]} {
    foreach {clock insertion skew} $::env(CLOCK_TARGETS) {
        dict set targets $clock [list $insertion $skew]
    }
}

set lines {}
proc say {line} {
    global lines
    lappend lines $line
    puts $line
}

proc finish {code} {
    global lines
    if {[info exists ::env(CLOCK_REPORT)]} {
        set file [open $::env(CLOCK_REPORT) w]
        puts $file [join $lines "\n"]
        close $file
    }
    exit $code
}

if {![file exists $clock_db]} {
    say "FAIL clock report: $clock_db is missing"
    finish 1
}

# ============================================================================
# Slow corner alone
# ============================================================================
# One corner in the session, so that the early arrivals are those of ss and
# not of the fast corner
set_thread_count $threads
define_corners ss
read_liberty -corner ss $slow_lib
foreach lib $sram_libs_ss {
    read_liberty -corner ss $lib
}
read_db $clock_db

set rc_file [open $view_dir/layer_rc.tcl]
foreach line [split [read $rc_file] "\n"] {
    if {[string match "set_layer_rc -corner ss *" $line]} {
        eval $line
    }
}
close $rc_file
set_wire_rc -corner ss -signal -layers {met2 met3}
set_wire_rc -corner ss -clock  -layers {met3 met4}

set ::clock_tree_built 1
read_constraints $sdc_file
set_propagated_clock [all_clocks]

# A routed database is timed with its extracted parasitics (CLOCK_SPEF)
if {[info exists ::env(CLOCK_SPEF)]} {
    if {![file exists $::env(CLOCK_SPEF)]} {
        say "FAIL clock report: $::env(CLOCK_SPEF) is missing"
        finish 1
    }
    read_spef -corner ss $::env(CLOCK_SPEF)
} else {
    estimate_parasitics -placement
}

# ============================================================================
# Clock network
# ============================================================================
# Traced from the port through every cell that passes a clock: buffers,
# inverters, muxes, gates and the CLK pin of a clock gate. A register or
# SRAM clock pin ends a branch. A clock that reaches another pin of a
# register is counted as clock used as data.
proc clock_network {port_name} {
    set sinks {}
    set data_pins 0
    set seen [dict create]
    set port_net [[[ord::get_db_block] findBTerm $port_name] getNet]
    set nets [get_nets -quiet [string map {\\ {}} [$port_net getName]]]
    while {[llength $nets] > 0} {
        set next {}
        foreach net $nets {
            foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
                set name [get_full_name $pin]
                if {[dict exists $seen $name]} {
                    continue
                }
                dict set seen $name 1
                set cell [get_cells -of_objects $pin]
                if {[get_property $pin is_register_clock]} {
                    lappend sinks $pin
                    continue
                }
                set register 0
                foreach other [get_pins -of_objects $cell] {
                    if {[get_property $other is_register_clock]} {
                        set register 1
                    }
                }
                if {$register && ![get_property $pin is_clock]} {
                    incr data_pins
                    continue
                }
                foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
                    set output_net [get_nets -quiet -of_objects $output]
                    if {$output_net ni {"" NULL}} {
                        lappend next $output_net
                    }
                }
            }
        }
        set nets $next
    }
    return [list $sinks $data_pins]
}

# report_clock_latency's rise figures at ss: earliest and latest
proc tool_latency {clock} {
    tee -quiet -variable text [list report_clock_latency -clocks $clock -digits 3]
    set rise [lindex [split [string map {"fall -> fall" \x01} $text] \x01] 0]
    if {![regexp -line {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency\s*$} $rise -> earliest latest]} {
        return {}
    }
    return [list $earliest $latest]
}

# ============================================================================
# Insertion delay and skew
# ============================================================================
# Figures are rise arrivals at ss with the late derate. The controllers' own
# flops run on the raw clock ahead of the controller's mux and are listed
# apart, outside the figures.
set controller_cells {^u_(tdc|core)_occ[./]}
set failures 0
say [format "%-9s %6s %9s %7s %9s %9s %7s %-5s %s" clock sinks insertion target earliest skew target "" "cross-check"]
dict for {clock target} $targets {
    lassign $target insertion_target skew_target
    set port [get_ports -quiet $clock]
    if {$port eq "" || [get_clocks -quiet $clock] eq ""} {
        say "FAIL $clock: no such clock port"
        incr failures
        continue
    }
    lassign [clock_network $clock] pins data_pins

    set late {}
    set late_pins {}
    set early {}
    set raw_late {}
    set other_clock 0
    set macros 0
    set traced [dict create]
    foreach pin $pins {
        set clocks [lmap item [get_property $pin clocks] {get_name $item}]
        if {$clock ni $clocks} {
            incr other_clock
            continue
        }
        set name [get_full_name $pin]
        dict set traced $name 1
        set latest [get_property $pin arrival_max_rise]
        set earliest [get_property $pin arrival_min_rise]
        if {$latest eq "" || $earliest eq ""} {
            say "FAIL $clock: no arrival at $name"
            incr failures
            continue
        }
        if {[regexp $controller_cells $name]} {
            lappend raw_late $latest
        } else {
            lappend late $latest
            lappend early $earliest
            lappend late_pins [list $latest $name]
            if {[[[ord::get_db] findMaster [get_property [get_cells -of_objects $pin] ref_name]] isBlock]} {
                incr macros
            }
        }
        lappend all_late($clock) $latest
        lappend all_early($clock) $earliest
    }
    if {[llength $late] == 0} {
        say "FAIL $clock: no sinks found on the clock network"
        incr failures
        continue
    }

    # Every register clock pin that the timer clocks by this clock must be
    # on the traced network
    set missed {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {![dict exists $traced [get_full_name $pin]]} {
            lappend missed [get_full_name $pin]
        }
    }

    set latest   [tcl::mathfunc::max {*}$late]
    set earliest [tcl::mathfunc::min {*}$late]
    set skew     [expr {$latest - $earliest}]
    set pass     [expr {$latest <= $insertion_target && $skew <= $skew_target}]

    # The tool's own figures over every sink, controller flops included
    set check [tool_latency $clock]
    set own [list [tcl::mathfunc::min {*}$all_early($clock)] [tcl::mathfunc::max {*}$all_late($clock)]]
    if {[llength $check] == 2 && abs([lindex $check 0] - [lindex $own 0]) <= 0.002 &&
        abs([lindex $check 1] - [lindex $own 1]) <= 0.002 && [llength $missed] == 0} {
        set cross "matches report_clock_latency [format "%.3f to %.3f" {*}$check]"
    } else {
        set pass 0
        set cross "DIFFERS: report_clock_latency [expr {[llength $check] ? [format "%.3f to %.3f" {*}$check] : "none"}],\
            trace [format "%.3f to %.3f" {*}$own], [llength $missed] registers off the trace [lrange $missed 0 2]"
    }
    if {!$pass} {
        incr failures
    }
    say [format "%-9s %6d %6.3f ns %4.2f ns %6.3f ns %6.3f ns %4.2f ns %-5s %s" $clock [llength $late] \
        $latest $insertion_target $earliest $skew $skew_target [expr {$pass ? "PASS" : "FAIL"}] $cross]
    set ordered [lsort -real -index 0 $late_pins]
    say [format "%-9s latest %s, earliest %s" "" [lindex $ordered end 1] [lindex $ordered 0 1]]
    set detail [format "%-9s %d SRAM clock pins, %d clock pins used as data, %d sinks clocked by another clock only" \
        "" $macros $data_pins $other_clock]
    if {[llength $raw_late] > 0} {
        append detail [format ", %d controller flops at %.3f to %.3f ns" [llength $raw_late] \
            [tcl::mathfunc::min {*}$raw_late] [tcl::mathfunc::max {*}$raw_late]]
    }
    say $detail
}

if {$failures > 0} {
    say "clock_report: $failures clocks failed on $clock_db"
    finish 1
}
say "clock_report: every clock passed on $clock_db"
finish 0
