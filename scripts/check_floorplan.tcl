# ----------------------------------------------------------------------------
# check_floorplan.tcl    Placed design against floorplan and scan targets
# ----------------------------------------------------------------------------
# openroad -exit -no_init scripts/check_floorplan.tcl
# CHECK_DB names another placed database (default: the placement stage's).
# CHECK_ROWS_ONLY=1 runs only the row blockage check, which needs no placed
# cells, and CHECK_BAD_ROW=1 first adds a two-site blockage beside a tap.
source flow/settings.tcl
source flow/procedures.tcl

set placed_db [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/6_place.odb"}]
set scan_db   $build_dir/3_scan.odb
set rows_only [expr {[info exists ::env(CHECK_ROWS_ONLY)] && $::env(CHECK_ROWS_ONLY)}]
set bad_row   [expr {[info exists ::env(CHECK_BAD_ROW)] && $::env(CHECK_BAD_ROW)}]
foreach file [expr {$rows_only ? [list $placed_db] : [list $placed_db $scan_db]}] {
    if {![file exists $file]} {
        puts "FAIL database: $file is missing"
        exit 1
    }
}
read_db $placed_db
set block [ord::get_db_block]
set unit  [expr {double([dbu])}]
set failures 0

proc result {name pass detail} {
    global failures
    puts [format "%-4s %-22s %s" [expr {$pass ? "PASS" : "FAIL"}] $name $detail]
    if {!$pass} {
        incr failures
    }
}

proc matches_any {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

proc um {value} {
    global unit
    return [expr {$value / $unit}]
}

proc verdict {} {
    global failures placed_db
    if {$failures > 0} {
        puts "check_floorplan: $failures checks failed on $placed_db"
        exit 1
    }
    puts "check_floorplan: all checks passed on $placed_db"
    exit 0
}

set core [$block getCoreArea]
set die  [$block getDieArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]

# ============================================================================
# Blocked stretches of rows
# ============================================================================
# No filler goes into a hard blockage, and the nwell of an hd cell reaches
# 0.19 um past its edge, so a blocked stretch under 1.27 um (nwell.2a) plus
# two overhangs leaves an nwell gap under the rule. Rows stop at the macro
# halos, so only a row end on one side makes such a stretch safe.
set nwell_space    1.27
set nwell_overhang 0.19
set nwell_gap      [expr {$nwell_space + 2 * $nwell_overhang}]

set hard_boxes {}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        set box [$blockage getBBox]
        lappend hard_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

proc blocked_spans {row} {
    global hard_boxes
    set box [$row getBBox]
    set spans {}
    foreach hard $hard_boxes {
        lassign $hard x0 y0 x1 y1
        if {$y0 < [$box yMax] && $y1 > [$box yMin] && $x0 < [$box xMax] && $x1 > [$box xMin]} {
            lappend spans [list [expr {max($x0, [$box xMin])}] [expr {min($x1, [$box xMax])}]]
        }
    }
    return $spans
}

# Bad input: a blockage over the two sites east of the first tap that has
# three open sites there
if {$bad_row} {
    set tap_ends [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $tap_cell} {
            dict lappend tap_ends [[$inst getBBox] yMin] [[$inst getBBox] xMax]
        }
    }
    set added 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {$added || ![dict exists $tap_ends [$box yMin]]} {
            continue
        }
        set spans [blocked_spans $row]
        foreach x0 [dict get $tap_ends [$box yMin]] {
            set x1 [expr {$x0 + 3 * [$row getSpacing]}]
            set open [expr {$x0 >= [$box xMin] && $x1 <= [$box xMax]}]
            foreach span $spans {
                if {[lindex $span 0] < $x1 && [lindex $span 1] > $x0} {
                    set open 0
                }
            }
            if {$open} {
                set x1 [expr {$x0 + 2 * [$row getSpacing]}]
                odb::dbBlockage_create $block $x0 [$box yMin] $x1 [$box yMax]
                lappend hard_boxes [list $x0 [$box yMin] $x1 [$box yMax]]
                puts [format "check_floorplan: blockage added at %.2f to %.2f um, y %.2f um" [um $x0] [um $x1] [um [$box yMin]]]
                set added 1
                break
            }
        }
    }
}

# Spans merged into stretches, widened to whole sites
set stretches 0
set narrow {}
foreach row [$block getRows] {
    set box   [$row getBBox]
    set pitch [$row getSpacing]
    set merged {}
    foreach span [lsort -integer -index 0 [blocked_spans $row]] {
        lassign $span x0 x1
        set x0 [expr {[$box xMin] + ($x0 - [$box xMin]) / $pitch * $pitch}]
        set x1 [expr {min([$box xMax], [$box xMin] + ($x1 - [$box xMin] + $pitch - 1) / $pitch * $pitch)}]
        if {[llength $merged] > 0 && $x0 <= [lindex $merged end 1]} {
            lset merged end 1 [expr {max($x1, [lindex $merged end 1])}]
        } else {
            lappend merged [list $x0 $x1]
        }
    }
    foreach stretch $merged {
        lassign $stretch x0 x1
        incr stretches
        if {[um [expr {$x1 - $x0}]] < $nwell_gap - 1e-6 && $x0 > [$box xMin] && $x1 < [$box xMax]} {
            lappend narrow [format "%.2f-%.2f um at y %.2f" [um $x0] [um $x1] [um [$box yMin]]]
        }
    }
}
result row_blockages [expr {[llength $narrow] == 0}] [expr {[llength $narrow] == 0 ?
    [format "%d blocked stretches, none under %.2f um away from a row end" $stretches $nwell_gap] :
    [format "%d of %d blocked stretches under %.2f um away from a row end: %s" [llength $narrow] $stretches $nwell_gap [join [lrange $narrow 0 4] {, }]]}]

if {$rows_only} {
    verdict
}

# ============================================================================
# Macros by plan name
# ============================================================================
set macros [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach {name region orients} $macro_plan {
        if {[string match *${name}* [$inst getName]]} {
            dict set macros $name $inst
        }
    }
}
result macro_count [expr {[dict size $macros] == [llength $macro_plan] / 3}] \
    "[dict size $macros] of [expr {[llength $macro_plan] / 3}] planned macros found"

# ============================================================================
# Utilization at floorplan
# ============================================================================
# Cells after scan replacement and macros over the core, without taps
set scan_database [odb::dbDatabase_create]
odb::read_db $scan_database $scan_db
set scan_block [[$scan_database getChip] getBlock]
set used 0.0
foreach inst [$scan_block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE_WELLTAP"} {
        set used [expr {$used + [$master getWidth] * double([$master getHeight])}]
    }
}
set scan_core [$scan_block getCoreArea]
set utilization [expr {100.0 * $used / ([$scan_core dx] * double([$scan_core dy]))}]
result utilization [expr {abs($utilization - 100.0 * $target_util) <= 1.0}] \
    [format "%.1f %% at floorplan, target %.0f %% within 1 point" $utilization [expr {100.0 * $target_util}]]
odb::dbDatabase_destroy $scan_database

set aspect [expr {[$core dx] / double([$core dy])}]
result aspect_ratio [expr {abs($aspect - $aspect_ratio) <= 0.02}] [format "core %.3f to 1, east-west long" $aspect]

# ============================================================================
# Macro keep-outs
# ============================================================================
# Every edge that carries signal pins keeps the channel to the next macro
# that faces it, or to the core edge.
set keepout_pass 1
set keepout_detail {}
set narrowest 1e9
dict for {name inst} $macros {
    lassign [inst_box $inst] x0 y0 x1 y1
    set sides {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {SIGNAL CLOCK} || [$iterm getNet] eq "NULL"} {
            continue
        }
        set box [$iterm getBBox]
        if {[um [$box xMin]] <= $x0 + 0.01} { lappend sides west }
        if {[um [$box xMax]] >= $x1 - 0.01} { lappend sides east }
        if {[um [$box yMin]] <= $y0 + 0.01} { lappend sides south }
        if {[um [$box yMax]] >= $y1 - 0.01} { lappend sides north }
    }
    foreach side [lsort -unique $sides] {
        switch $side {
            west  { set space [expr {$x0 - $core_x0}] }
            east  { set space [expr {$core_x1 - $x1}] }
            south { set space [expr {$y0 - $core_y0}] }
            north { set space [expr {$core_y1 - $y1}] }
        }
        dict for {other_name other} $macros {
            if {$other_name eq $name} {
                continue
            }
            lassign [inst_box $other] ox0 oy0 ox1 oy1
            set overlap_x [expr {min($x1, $ox1) > max($x0, $ox0)}]
            set overlap_y [expr {min($y1, $oy1) > max($y0, $oy0)}]
            if {$side eq "west"  && $overlap_y && $ox1 <= $x0} { set space [expr {min($space, $x0 - $ox1)}] }
            if {$side eq "east"  && $overlap_y && $ox0 >= $x1} { set space [expr {min($space, $ox0 - $x1)}] }
            if {$side eq "south" && $overlap_x && $oy1 <= $y0} { set space [expr {min($space, $y0 - $oy1)}] }
            if {$side eq "north" && $overlap_x && $oy0 >= $y1} { set space [expr {min($space, $oy0 - $y1)}] }
        }
        set narrowest [expr {min($narrowest, $space)}]
        if {$space < $channel - 0.01} {
            set keepout_pass 0
            lappend keepout_detail [format "%s %s %.1f um" $name $side $space]
        }
    }
}
result macro_keepout $keepout_pass [expr {$keepout_pass ? [format "narrowest channel %.1f um, at least %.0f" $narrowest $channel] : [join $keepout_detail {, }]}]

# ============================================================================
# Macro regions
# ============================================================================
proc box_of {name} {
    global macros
    return [inst_box [dict get $macros $name]]
}

if {[dict size $macros] == [llength $macro_plan] / 3} {
    lassign [box_of hist_a0] a0x0 a0y0 a0x1 a0y1
    lassign [box_of hist_a1] a1x0 a1y0 a1x1 a1y1
    lassign [box_of hist_b0] b0x0 b0y0 b0x1 b0y1
    lassign [box_of hist_b1] b1x0 b1y0 b1x1 b1y1
    lassign [box_of frame_buf0] f0x0 f0y0 f0x1 f0y1
    lassign [box_of frame_buf1] f1x0 f1y0 f1x1 f1y1
    lassign [box_of out_fifo_lo] lox0 loy0 lox1 loy1
    lassign [box_of out_fifo_hi] hix0 hiy0 hix1 hiy1

    set bank_gap [expr {min($b0y0 - $a0y1, $b1y0 - $a1y1)}]
    set column_gap [expr {min($a1x0 - $a0x1, $b1x0 - $b0x1)}]
    result region_e [expr {$a0y0 == $a1y0 && $b0y0 == $b1y0 && $a0x0 == $b0x0 && $a1x0 == $b1x0 &&
                           $bank_gap >= $bank_channel - 0.01 && $column_gap >= $rmw_channel - 0.01 &&
                           $a0x0 - max($f0x1, $f1x1) >= $rmw_channel + $channel - 0.01}] \
        [format "bank A below bank B by %.1f um, columns %.1f um apart, %.1f um west of column 0" \
            $bank_gap $column_gap [expr {$a0x0 - max($f0x1, $f1x1)}]]
    result region_d [expr {$f0x0 == $f1x0 && $f1y0 - $f0y1 >= $frame_gap - 0.01 && $f0y0 > $loy1}] \
        [format "frame buffers stacked %.1f um apart, west of region E" [expr {$f1y0 - $f0y1}]]
    result region_f [expr {$loy0 == $hiy0 && $hix0 - $lox1 >= $channel - 0.01 && $hiy1 < $a0y0 &&
                           $loy0 - $core_y0 <= $channel + $macro_top_grid && $core_x1 - $hix1 <= $channel + $macro_top_grid}] \
        [format "FIFO macros side by side %.1f um apart in the southeast corner" [expr {$hix0 - $lox1}]]

    set grid_pass 1
    dict for {name inst} $macros {
        set top [lindex [inst_box $inst] 3]
        set offset [expr {fmod($top - $macro_top_off + 1e-6, $macro_top_grid)}]
        if {$offset > 0.01} {
            set grid_pass 0
        }
    }
    result macro_top_edge $grid_pass "top edges $macro_top_off um above a multiple of $macro_top_grid um"
}

# ============================================================================
# Macro orientations
# ============================================================================
set orient_pass 1
set orient_detail {}
foreach {name region orients} $macro_plan {
    if {![dict exists $macros $name]} {
        continue
    }
    set orient [[dict get $macros $name] getOrient]
    lappend orient_detail "$name $orient"
    if {$orient ni $orients} {
        set orient_pass 0
    }
}
result macro_orientation $orient_pass [join $orient_detail {, }]

set legal [check_macros]
result macro_legal [expr {[llength $legal] == 0}] [expr {[llength $legal] ? [join $legal {; }] : "fixed, inside the core, on grid, no overlap"}]

# ============================================================================
# Pin sides
# ============================================================================
# Each interface by its port names: edge, and the span from the southwest
# corner along that edge
set die_x0 [um [$die xMin]]
set die_y0 [um [$die yMin]]
set die_w  [um [$die dx]]
set die_h  [um [$die dy]]
set interfaces [list \
    clocks  {tdc_clk core_clk hclk}               west  $clock_pin_span \
    resets  {tdc_rst_n core_rst_n hresetn}        west  $clock_pin_span \
    scan_clock {scan_clk}                         south $clock_pin_span \
    tag_bus {tag_*}                               west  $tag_pin_span \
    ahb     {hsel hwrite hready haddr* htrans* hsize* hwdata* hreadyout hresp hrdata*} north [expr {$die_w / 2}] \
    record  {rec_*}                               east  [expr {$die_h / 2}] \
    scan    {scan_en test_mode scan_in* scan_out*} south [expr {$die_w / 2}]]
set pin_pass 1
set pin_detail {}
set checked 0
foreach {interface patterns edge span} $interfaces {
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {![matches_any $name $patterns]} {
            continue
        }
        incr checked
        foreach bpin [$bterm getBPins] {
            set box [$bpin getBBox]
            set side [pin_side $box]
            set along [expr {$side in {west east} ? [um [$box yMax]] - $die_y0 : [um [$box xMax]] - $die_x0}]
            if {$side ne $edge || $along > $span} {
                set pin_pass 0
                lappend pin_detail [format "%s on %s at %.0f um" $name $side $along]
            }
        }
    }
}
set ports [llength [lsearch -all -inline -not -regexp [lmap bterm [$block getBTerms] {$bterm getName}] "^($power_net|$ground_net)\$"]]
if {$checked != $ports} {
    set pin_pass 0
    lappend pin_detail "$checked of $ports ports belong to an interface"
}
result pin_sides $pin_pass [expr {$pin_pass ? "$checked ports on their interface's edge and span" : [join [lrange $pin_detail 0 4] {, }]}]

set supply_pass 1
foreach net_name [list $power_net $ground_net] {
    foreach bterm [[$block findNet $net_name] getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[pin_side $box] ni {west east} || [[$box getTechLayer] getName] ne $supply_layer} {
                    set supply_pass 0
                }
            }
        }
    }
}
result supply_pins $supply_pass "$power_net and $ground_net on $supply_layer at the west and east edges only"

# ============================================================================
# Routing layers
# ============================================================================
set tech [ord::get_db_tech]
set min_layer [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
set max_layer [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
result signal_layers [expr {$min_layer eq "met1" && $max_layer eq "met4" && $signal_top eq "met4"}] \
    "signals on $min_layer to $max_layer"

set grid_layers {}
foreach net_name [list $power_net $ground_net] {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && [$wire getWireShapeType] in {STRIPE FOLLOWPIN RING}} {
                lappend grid_layers [[$wire getTechLayer] getName]
            }
        }
    }
}
set grid_layers [lsort -unique $grid_layers]
result grid_layers [expr {$grid_layers eq {met1 met4 met5}}] "rails and straps on [join $grid_layers {, }]"

set signal_pin_layers {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend signal_pin_layers [[$box getTechLayer] getName]
        }
    }
}
set signal_pin_layers [lsort -unique $signal_pin_layers]
result pin_layers [expr {[llength [lsearch -all -inline -not -regexp $signal_pin_layers {^met[1-4]$}]] == 0}] \
    "signal pins on [join $signal_pin_layers {, }]"

# ============================================================================
# Scan replacement
# ============================================================================
set scan_flops 0
set plain {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![is_flop $master]} {
        continue
    }
    if {[string match sky130_fd_sc_hd__sdf* [$master getName]]} {
        incr scan_flops
    } elseif {![regexp $unscanned_flops [$inst getName]]} {
        lappend plain [$inst getName]
    }
}
result scan_replacement [expr {[llength $plain] == 0 && $scan_flops > 0}] \
    [expr {[llength $plain] ? "[llength $plain] plain flops, first [lindex $plain 0]" : "$scan_flops scan flops, plain ones only in controllers and synchronizers"}]

# ============================================================================
# Verdict
# ============================================================================
verdict
