# ----------------------------------------------------------------------------
# utilization.tcl    Cell area over the core, start and final
# ----------------------------------------------------------------------------
source flow/settings.tcl
source flow/procedures.tcl

proc finish {verdict message} {
    puts "$verdict utilization: $message"
    exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        if {![string is double -strict $::env($name)]} {
            finish FAIL "$name is not a number ($::env($name))"
        }
        return $::env($name)
    }
    return $default
}

set stage     [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "final"}]
set target    [setting CHECK_TARGET $target_util]
set tolerance [setting CHECK_TOLERANCE 0.005]
set limit     [setting CHECK_LIMIT 0.70]
if {$stage ni {start final}} {
    finish FAIL "CHECK_STAGE must be start or final, not $stage"
}
if {![info exists ::env(CHECK_DB)] || ![file exists $::env(CHECK_DB)]} {
    finish FAIL "database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : {(CHECK_DB unset)}}] is missing"
}
if {[catch {read_db $::env(CHECK_DB)} message]} {
    finish FAIL "cannot read $::env(CHECK_DB): $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    finish FAIL "$::env(CHECK_DB) holds no block"
}
set unit [expr {double([dbu])}]

# ============================================================================
# Areas
# ============================================================================
# Macros are counted with the halo that the floorplan cuts rows around, so
# the available area is what the placer can use.
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / $unit}]
set core_y0 [expr {[$core yMin] / $unit}]
set core_x1 [expr {[$core xMax] / $unit}]
set core_y1 [expr {[$core yMax] / $unit}]
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]

set areas  [dict create cells 0.0 scan 0.0 macros 0.0 halos 0.0 taps 0.0 fill 0.0 decap 0.0 diodes 0.0]
set counts [dict create cells 0 macros 0 taps 0 fill 0 decap 0 diodes 0 pending 0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    set area   [expr {[$master getWidth] * [$master getHeight] / ($unit * $unit)}]
    if {[$master isBlock]} {
        lassign [inst_box $inst] x0 y0 x1 y1
        set x0 [expr {max($core_x0, $x0 - $halo)}]
        set y0 [expr {max($core_y0, $y0 - $halo)}]
        set x1 [expr {min($core_x1, $x1 + $halo)}]
        set y1 [expr {min($core_y1, $y1 + $halo)}]
        dict incr counts macros
        dict set areas macros [expr {[dict get $areas macros] + $area}]
        dict set areas halos  [expr {[dict get $areas halos] + ($x1 - $x0) * ($y1 - $y0) - $area}]
        continue
    }
    switch -- [$master getType] {
        CORE_WELLTAP     { set kind taps }
        CORE_ANTENNACELL { set kind diodes }
        CORE_SPACER      { set kind [expr {[string match *decap* $name] ? "decap" : "fill"}] }
        default          { set kind [expr {[string match *decap* $name] ? "decap" : "cells"}] }
    }
    dict incr counts $kind
    dict set areas $kind [expr {[dict get $areas $kind] + $area}]

    # Flops still waiting for scan replacement count at their twin's area,
    # as the floorplan sized the core
    if {$kind eq "cells" && [regexp {^sky130_fd_sc_hd__df} $name] && ![regexp $unscanned_flops [$inst getName]]} {
        set twin [scan_twin $name]
        if {$twin ne ""} {
            set twin_master [[ord::get_db] findMaster $twin]
            dict incr counts pending
            dict set areas scan [expr {[dict get $areas scan] + \
                [$twin_master getWidth] * [$twin_master getHeight] / ($unit * $unit) - $area}]
        }
    }
}
if {[dict get $counts cells] == 0} {
    finish FAIL "no standard cells in $::env(CHECK_DB)"
}

set cell_area      [expr {[dict get $areas cells] + [dict get $areas diodes]}]
set available      [expr {$core_area - [dict get $areas macros] - [dict get $areas halos]}]
set physical_area  [expr {[dict get $areas taps] + [dict get $areas fill] + [dict get $areas decap]}]
set density        [expr {$cell_area / $available}]
set utilization    [expr {($cell_area + [dict get $areas scan] + [dict get $areas macros]) / $core_area}]

# ============================================================================
# Report
# ============================================================================
puts [format "%-34s %s" "database" $::env(CHECK_DB)]
puts [format "%-34s %12.0f um2  (%.2f x %.2f um)" "core" $core_area [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}]]
puts [format "%-34s %12.0f um2  (%d)" "macros" [dict get $areas macros] [dict get $counts macros]]
puts [format "%-34s %12.0f um2  (%.1f um each side)" "macro halos" [dict get $areas halos] $halo]
puts [format "%-34s %12.0f um2" "available to cells" $available]
puts [format "%-34s %12.0f um2  (%d)" "standard cells" [dict get $areas cells] [dict get $counts cells]]
puts [format "%-34s %12.0f um2  (%d)" "antenna diodes" [dict get $areas diodes] [dict get $counts diodes]]
puts [format "%-34s %12.0f um2  (%d flops)" "scan replacement still to come" [dict get $areas scan] [dict get $counts pending]]
puts [format "%-34s %12.0f um2  (%d)" "tap cells" [dict get $areas taps] [dict get $counts taps]]
puts [format "%-34s %12.0f um2  (%d)" "fill cells" [dict get $areas fill] [dict get $counts fill]]
puts [format "%-34s %12.0f um2  (%d)" "decap cells" [dict get $areas decap] [dict get $counts decap]]
puts [format "%-34s %12.1f %%" "cell density (cells / available)" [expr {100.0 * $density}]]
puts [format "%-34s %12.1f %%" "with taps, fill and decap" [expr {100.0 * ($cell_area + $physical_area) / $available}]]
puts [format "%-34s %12.1f %%" "floorplan utilization" [expr {100.0 * $utilization}]]

# ============================================================================
# Verdict
# ============================================================================
# The floorplan sizes the core on cells, scan twins and macros over the whole
# core, so the start is judged on that figure. Routability is judged on the
# cell density over the area left to the cells.
set figures [format "cell density %.2f%%, floorplan utilization %.2f%%" [expr {100.0 * $density}] [expr {100.0 * $utilization}]]
if {$stage eq "start"} {
    set low  [expr {$target - $tolerance}]
    set high [expr {$target + $tolerance}]
    set verdict [expr {$utilization >= $low && $utilization <= $high ? "PASS" : "FAIL"}]
    finish $verdict [format "start, %s against %.1f%% +/- %.1f points" $figures [expr {100.0 * $target}] [expr {100.0 * $tolerance}]]
}
set verdict [expr {$density <= $limit ? "PASS" : "FAIL"}]
finish $verdict [format "final, %s, cell density limit %.1f%%" $figures [expr {100.0 * $limit}]]
