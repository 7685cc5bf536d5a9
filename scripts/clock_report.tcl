# ----------------------------------------------------------------------------
# clock_report.tcl    Clock insertion, skew, slew and shift arrival
# ----------------------------------------------------------------------------
# openroad -exit -no_init scripts/clock_report.tcl
# CLOCK_DB names the database (default: the tree trial's), CLOCK_SPEF its
# slow-corner parasitics if it is routed, CLOCK_TARGETS
# overrides targets as "clock insertion skew ..." in ns, CLOCK_REPORT names
# a copy of the output, CLOCK_SHIFT_SKEW overrides the shift port skew
# limit (for the check's own bad-input run). The clock pin slew at tt and the shift-mode scan_clk
# arrivals are measured in sessions of their own, which the script starts
# with CLOCK_PASS set to slew or shift.
source flow/settings.tcl
source flow/procedures.tcl

set clock_db [expr {[info exists ::env(CLOCK_DB)] ? $::env(CLOCK_DB) : "$build_dir/7_cts.odb"}]
set session  [expr {[info exists ::env(CLOCK_PASS)] ? $::env(CLOCK_PASS) : "insertion"}]
set targets [dict create]
foreach {clock insertion skew} $clock_targets {
    dict set targets $clock [list $insertion $skew]
}
if {[info exists ::env(CLOCK_TARGETS)]} {
    foreach {clock insertion skew} $::env(CLOCK_TARGETS) {
        dict set targets $clock [list $insertion $skew]
    }
}

# Sign-off limits: clock pin slew at tt, and the spread of scan_clk arrivals
# at the scan port registers in shift, 3% of the 40 ns period with macros
set slew_limit      0.150
set shift_sdc       constraints/tpk_shift.sdc
set shift_port_skew [expr {[info exists ::env(CLOCK_SHIFT_SKEW)] ? $::env(CLOCK_SHIFT_SKEW) : 1.2}]

set lines {}
proc say {line} {
    global lines session
    lappend lines $line
    puts [expr {$session eq "insertion" ? $line : "clock_report| $line"}]
}

proc finish {code} {
    global lines session
    if {$session eq "insertion" && [info exists ::env(CLOCK_REPORT)]} {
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
# One corner
# ============================================================================
# One corner in the session, so that the early arrivals are those of ss and
# not of the fast corner. The slew pass runs at tt on the slow corner's wire
# RC or SPEF, because the flow has no typical RC. Its slews read slightly
# high.
set_thread_count $threads
set corner [expr {$session eq "slew" ? "tt" : "ss"}]
define_corners $corner
if {$corner eq "tt"} {
    read_liberty -corner tt $cell_dir/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
} else {
    read_liberty -corner ss $slow_lib
}
foreach lib $sram_libs_ss {
    read_liberty -corner $corner $lib
}
read_db $clock_db

set rc_file [open $view_dir/layer_rc.tcl]
foreach line [split [read $rc_file] "\n"] {
    if {[string match "set_layer_rc -corner ss *" $line]} {
        eval [string map [list "-corner ss" "-corner $corner"] $line]
    }
}
close $rc_file
set_wire_rc -corner $corner -signal -layers {met2 met3}
set_wire_rc -corner $corner -clock  -layers {met3 met4}

set ::clock_tree_built 1
read_constraints [expr {$session eq "shift" ? $shift_sdc : $sdc_file}]
set_propagated_clock [all_clocks]

# A routed database is timed with its extracted parasitics (CLOCK_SPEF)
if {[info exists ::env(CLOCK_SPEF)]} {
    if {![file exists $::env(CLOCK_SPEF)]} {
        say "FAIL clock report: $::env(CLOCK_SPEF) is missing"
        finish 1
    }
    read_spef -corner $corner $::env(CLOCK_SPEF)
} else {
    estimate_parasitics -placement
}

# ============================================================================
# Clock network
# ============================================================================
# Traced from the port through every cell that passes a clock: buffers,
# inverters, muxes, gates and the CLK pin of a clock gate. A register or
# SRAM clock pin ends a branch. A clock that reaches another pin of a
# register is counted as clock used as data. Data buffers, delay cells and
# inverters on the network (data_cells) are listed: the tree is built of
# clock cells alone, and a data buffer on it is a repair step's error.
set data_cell_masters {^sky130_fd_sc_hd__(buf|bufbuf|bufinv|inv|dlygate4sd[0-9]|dlymetal6s[0-9]s)_[0-9]+$}
proc clock_network {port_name} {
    global data_cell_masters
    set sinks {}
    set data_pins 0
    set data_cells {}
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
                if {[regexp $data_cell_masters [get_property $cell ref_name]]} {
                    lappend data_cells [get_full_name $cell]
                }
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
    return [list $sinks $data_pins [lsort -unique $data_cells]]
}

# Whether an SRAM clock pin's port has read data in use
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
# Clock pin slew at tt
# ============================================================================
# Every sink of the four clock networks, controller flops and SRAM clock
# pins included
if {$session eq "slew"} {
    set sinks [dict create]
    foreach port {tdc_clk core_clk hclk scan_clk} {
        if {[get_ports -quiet $port] eq ""} {
            say "FAIL slew: no clock port $port"
            finish 1
        }
        foreach pin [lindex [clock_network $port] 0] {
            dict set sinks [get_full_name $pin] $pin
        }
    }
    set count 0
    set over 0
    set worst 0.0
    set worst_pin ""
    dict for {name pin} $sinks {
        set slew [get_property $pin slew_max]
        if {![string is double -strict $slew]} {
            say "FAIL slew: no slew at $name"
            finish 1
        }
        incr count
        if {$slew > $slew_limit} {
            incr over
        }
        if {$slew > $worst} {
            set worst $slew
            set worst_pin $name
        }
    }
    if {$count == 0} {
        say "FAIL slew: no clock pins found"
        finish 1
    }
    set verdict [expr {$over == 0 ? "PASS" : "FAIL"}]
    say [format "%s slew at tt: worst %.0f ps at %s, %d of %d clock pins over %.0f ps" \
        $verdict [expr {$worst * 1000}] $worst_pin $over $count [expr {$slew_limit * 1000}]]
    finish [expr {$over > 0}]
}

# ============================================================================
# Shift-mode scan_clk arrival
# ============================================================================
# The registers on the scan port paths are those in the logic fanout of
# scan_en and scan_in that scan_clk clocks, which includes every scan flop
# and both scan latches. Clock gates end the search without counting: the
# clock gate cells, and any other cell that a clock also enters, where the
# port's timing is a clock gating check (each controller's busy gate of
# design review DR-21, a nand3b of scan_clk, test_mode and scan_en, whose
# output clocks the busy latch). Each register must lie within the port
# skew limit of their mean arrival.
if {$session eq "shift"} {
    set register_clocks [dict create]
    foreach pin [all_registers -clock scan_clk -clock_pins] {
        dict set register_clocks [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName] $pin
    }
    set block [ord::get_db_block]
    # Nets of the clock networks, traced from each clock port through every
    # cell but a register
    set clock_nets [dict create]
    set nets {}
    foreach port {tdc_clk core_clk hclk scan_clk} {
        set bterm [$block findBTerm $port]
        if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
            lappend nets [$bterm getNet]
        }
    }
    while {[llength $nets] > 0} {
        set next {}
        foreach net $nets {
            if {[dict exists $clock_nets [$net getName]]} {
                continue
            }
            dict set clock_nets [$net getName] 1
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    continue
                }
                set master [[$iterm getInst] getMaster]
                if {[$master isSequential] || [$master isBlock]} {
                    continue
                }
                foreach output [[$iterm getInst] getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend next [$output getNet]
                    }
                }
            }
        }
        set nets $next
    }
    set gates 0
    set nets {}
    foreach bterm [$block getBTerms] {
        if {[regexp {^(scan_en|scan_in.*)$} [$bterm getName]] && [$bterm getNet] ne "NULL"} {
            lappend nets [$bterm getNet]
        }
    }
    set seen [dict create]
    set clock_pins [dict create]
    while {[llength $nets] > 0} {
        set next {}
        foreach net $nets {
            if {[dict exists $seen [$net getName]]} {
                continue
            }
            dict set seen [$net getName] 1
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {[$master isSequential] || [$master isBlock]} {
                    if {[dict exists $register_clocks [$inst getName]]} {
                        dict set clock_pins [$inst getName] [dict get $register_clocks [$inst getName]]
                    }
                    continue
                }
                set gate 0
                foreach other [$inst getITerms] {
                    if {[$other isInputSignal] && [$other getNet] ne "NULL" && [dict exists $clock_nets [[$other getNet] getName]]} {
                        set gate 1
                    }
                }
                if {$gate} {
                    incr gates
                    continue
                }
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend next [$output getNet]
                    }
                }
            }
        }
        set nets $next
    }
    # A register clocked through an inverting cell sees scan_clk's falling
    # edge at its pin's rise: each controller's busy latch, behind the
    # nand3b of its scan clock gate (design review DR-21). Its arrival
    # counts from that edge, as the port budgets do. Every insertion delay
    # lies far below half the period, so the source edge is the latest edge
    # of the clock's waveform at or before the arrival.
    set edges {}
    foreach edge [[get_clocks scan_clk] waveform] {
        lappend edges [expr {$edge * 1e9}]
    }
    set edges [lsort -real $edges]
    set arrivals {}
    set total 0.0
    set from_fall 0
    dict for {name pin} $clock_pins {
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival]} {
            say "FAIL shift: no scan_clk arrival at $name"
            finish 1
        }
        set source 0.0
        foreach edge $edges {
            if {$edge <= $arrival} {
                set source $edge
            }
        }
        if {$source > 0.0} {
            incr from_fall
        }
        set arrival [expr {$arrival - $source}]
        lappend arrivals [list $arrival $name]
        set total [expr {$total + $arrival}]
    }
    if {[llength $arrivals] == 0} {
        say "FAIL shift: no registers on the scan port paths"
        finish 1
    }
    set mean [expr {$total / [llength $arrivals]}]
    set ordered [lsort -real -index 0 $arrivals]
    lassign [lindex $ordered 0] earliest earliest_pin
    lassign [lindex $ordered end] latest latest_pin
    set over 0
    foreach item $arrivals {
        if {abs([lindex $item 0] - $mean) > $shift_port_skew} {
            incr over
        }
    }
    set spread [expr {max($latest - $mean, $mean - $earliest)}]
    set verdict [expr {$over == 0 ? "PASS" : "FAIL"}]
    say [format "%s shift at ss: scan_clk at %d port registers %.3f to %.3f ns, mean %.3f, worst %.3f ns from it (limit %.2f), %d over" \
        $verdict [llength $arrivals] $earliest $latest $mean $spread $shift_port_skew $over]
    say [format "      earliest %s, latest %s; %d counted from the falling edge, %d gate inputs on a clock ended the search" \
        $earliest_pin $latest_pin $from_fall $gates]
    say [format "      worst shift hold slack %.3f ns" [sta::worst_slack -min]]
    finish [expr {$over > 0}]
}

# ============================================================================
# Insertion delay and skew
# ============================================================================
# Figures are rise arrivals at ss with the late derate. An SRAM clock pin
# whose port's read data is used counts at the later of its rise and its
# fall less half a period, since reads launch on the falling edge (the
# histogram's read-modify-write among them). The controllers' own flops
# are clocked on a branch of their own ahead of the controller and are
# listed apart, outside the figures.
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
    lassign [clock_network $clock] pins data_pins data_cells
    if {[llength $data_cells] > 0} {
        say [format "FAIL %s: %d data buffers or inverters on the clock network: %s" $clock \
            [llength $data_cells] [join [lrange $data_cells 0 9] " "]]
        incr failures
    }

    set late {}
    set late_pins {}
    set early {}
    set raw_late {}
    set other_clock 0
    set macros 0
    set falls {}
    set half [expr {[get_property [get_clocks $clock] period] / 2.0}]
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
            set effective $latest
            if {[[[ord::get_db] findMaster [get_property [get_cells -of_objects $pin] ref_name]] isBlock]} {
                incr macros
                if {[reads_on_fall $pin]} {
                    set fall [expr {[get_property $pin arrival_max_fall] - $half}]
                    lappend falls $fall
                    set effective [expr {max($latest, $fall)}]
                }
            }
            lappend late $effective
            lappend early $earliest
            lappend late_pins [list $effective $name]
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
    if {[llength $falls] > 0} {
        append detail [format ", %d SRAM read falls at %.3f to %.3f ns less half a period" [llength $falls] \
            [tcl::mathfunc::min {*}$falls] [tcl::mathfunc::max {*}$falls]]
    }
    if {[llength $raw_late] > 0} {
        append detail [format ", %d controller flops at %.3f to %.3f ns" [llength $raw_late] \
            [tcl::mathfunc::min {*}$raw_late] [tcl::mathfunc::max {*}$raw_late]]
    }
    say $detail
}

# ============================================================================
# Slew and shift sessions
# ============================================================================
# A session that stops, times out or prints no verdict fails
foreach child {slew shift} {
    set ::env(CLOCK_PASS) $child
    set status [catch {exec timeout 1800 openroad -no_init -exit [info script] 2>@1} output]
    unset ::env(CLOCK_PASS)
    set found 0
    foreach line [split $output "\n"] {
        if {[regsub {^clock_report\| } $line {} text]} {
            say $text
            if {[regexp {^(PASS|FAIL) } $text]} {
                set found 1
            }
        }
    }
    if {$status != 0 || !$found} {
        if {!$found} {
            say "FAIL $child: the session ended without a verdict"
        }
        incr failures
    }
}

if {$failures > 0} {
    say "clock_report: $failures checks failed on $clock_db"
    finish 1
}
say "clock_report: every clock passed on $clock_db"
finish 0
