# ----------------------------------------------------------------------------
# leaves.tcl    Earliest and latest register clock pins per tree
# ----------------------------------------------------------------------------
source flow/settings.tcl

foreach name {LEAVES_DB LEAVES_CORNER LEAVES_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL leaves: $name is not set"
        exit 1
    }
}
set corner $::env(LEAVES_CORNER)
set spef [expr {[info exists ::env(LEAVES_SPEF)] ? $::env(LEAVES_SPEF) : ""}]
foreach file [list $::env(LEAVES_DB) $sdc_file {*}$spef] {
    if {![file exists $file]} {
        puts "FAIL leaves: $file is missing"
        exit 1
    }
}

# ============================================================================
# One corner
# ============================================================================
# A single corner in the session, so that min and max arrivals both belong
# to it and not to the other corner
set_thread_count 2
define_corners $corner
if {$corner eq "ss"} {
    read_liberty -corner ss $slow_lib
    foreach lib $sram_libs_ss {
        read_liberty -corner ss $lib
    }
} elseif {$corner eq "ff"} {
    read_liberty -corner ff $fast_lib
    foreach lib $sram_libs_ff {
        read_liberty -corner ff $lib
    }
} else {
    puts "FAIL leaves: LEAVES_CORNER must be ss or ff, not $corner"
    exit 1
}
read_db $::env(LEAVES_DB)
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Extracted parasitics, or the placement estimate when no SPEF is given
if {$spef ne ""} {
    read_spef -corner $corner $spef
} else {
    set rc_file [open $view_dir/layer_rc.tcl]
    foreach line [split [read $rc_file] "\n"] {
        if {[string match "set_layer_rc -corner $corner *" $line]} {
            eval $line
        }
    }
    close $rc_file
    set_wire_rc -corner $corner -signal -layers {met2 met3}
    set_wire_rc -corner $corner -clock  -layers {met3 met4}
    estimate_parasitics -placement
}

# ============================================================================
# Arrivals
# ============================================================================
# Rise arrivals at the register clock pins, controller flops left out
# because they run on the raw clock ahead of the controller. SRAM clock pins
# are left out too, because the extracted controller netlist has no macro
# model to hang them on; on run pass11 the earliest core_clk pin was an SRAM
# clk1 pin, which stopped the extraction. Their pulse widths are not measured
# here.
set out [open $::env(LEAVES_OUT) w]
set failures 0
foreach clock {tdc_clk core_clk} {
    set arrivals {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set name [get_full_name $pin]
        if {[regexp {^u_(tdc|core)_occ[./]} $name]} {
            continue
        }
        if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
            continue
        }
        set late  [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        if {$late eq "" || $early eq ""} {
            puts "FAIL leaves: no arrival at $name"
            incr failures
            continue
        }
        set cell [get_property [get_cells -of_objects $pin] ref_name]
        lappend arrivals [list $late $early $name $cell]
    }
    if {[llength $arrivals] == 0} {
        puts "FAIL leaves: no register clock pin on $clock"
        incr failures
        continue
    }
    set ordered [lsort -real -index 0 $arrivals]
    lassign [lindex $ordered end] late early name cell
    set line [format "%-8s %-3s latest   %-40s %-28s %7.3f" $clock $corner $name $cell $late]
    puts $out $line
    puts "leaves: $line"
    set ordered [lsort -real -index 1 $arrivals]
    lassign [lindex $ordered 0] late early name cell
    set line [format "%-8s %-3s earliest %-40s %-28s %7.3f" $clock $corner $name $cell $early]
    puts $out $line
    puts "leaves: $line"
    puts "leaves: $clock $corner [llength $arrivals] register clock pins"
}
close $out

if {$failures > 0} {
    puts "FAIL leaves: $failures errors"
    exit 1
}
puts "PASS leaves: $corner arrivals written to $::env(LEAVES_OUT)"
