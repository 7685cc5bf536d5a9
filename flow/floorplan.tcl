# ----------------------------------------------------------------------------
# floorplan.tcl    Outline, macros, rows, taps and pins
# ----------------------------------------------------------------------------
source flow/settings.tcl
source flow/libraries.tcl
source flow/procedures.tcl

read_verilog $build_dir/1_synth.v
link_design $top

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]

# ============================================================================
# Area estimate
# ============================================================================
# Scan replacement comes after this stage, so every flop is counted at the
# area of its scan twin.
set cell_area  0.0
set scan_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} {
        set twin_master [[ord::get_db] findMaster $twin]
        set twin_area [expr {[$twin_master getWidth] * [$twin_master getHeight] / double($dbu * $dbu)}]
        set scan_area [expr {$scan_area + $twin_area - $area}]
    }
}

foreach lib [[ord::get_db] getLibs] {
    if {[$lib findSite $site_name] ne "NULL"} {
        set site [$lib findSite $site_name]
    }
}
set site_width  [expr {[$site getWidth] / double($dbu)}]
set row_height  [expr {[$site getHeight] / double($dbu)}]

# Outline
# The die is fixed at the specification's outline, 2,860.28 x 1,914.88 um
# (5.477 mm2), so a new synthesis cannot move it. The core fills it less
# the margin on each side, 6,194 sites by 700 rows: cells, scan twins and
# macros of (532,274 + 71,062 + 1,901,004) um2 take 46.16% of it.
set core_width  2849.24
set core_height 1904.00
set margin_x    [expr {ceil($core_margin / $site_width - 1e-6) * $site_width}]
set margin_y    [expr {ceil($core_margin / $row_height - 1e-6) * $row_height}]
set die_width   [expr {$core_width + 2 * $margin_x}]
set die_height  [expr {$core_height + 2 * $margin_y}]

initialize_floorplan -site $site_name \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
make_tracks
set_routing_layers -signal $signal_bottom-$signal_top -clock $signal_bottom-$signal_top

# ============================================================================
# Macros
# ============================================================================
# Positions follow the regions of the data flow, measured from the core's
# corners, with macro sizes taken from the LEF.
set core_box [$block getCoreArea]
set core_x0  [expr {[$core_box xMin] / double($dbu)}]
set core_y0  [expr {[$core_box yMin] / double($dbu)}]
set core_x1  [expr {[$core_box xMax] / double($dbu)}]
set core_y1  [expr {[$core_box yMax] / double($dbu)}]

set macros [dict create]
foreach {name region orients} $macro_plan {
    set matches [lsearch -all -inline -glob [lmap inst [$block getInsts] {
        expr {[[$inst getMaster] isBlock] ? [$inst getName] : ""}
    }] *${name}*]
    if {[llength $matches] != 1} {
        error "floorplan: macro $name matches [llength $matches] instances"
    }
    set inst [$block findInst [lindex $matches 0]]
    set master [$inst getMaster]
    dict set macros $name [dict create inst $inst region $region orients $orients \
        width  [expr {[$master getWidth] / double($dbu)}] \
        height [expr {[$master getHeight] / double($dbu)}]]
}
set hist_width   [dict get $macros hist_a0 width]
set hist_height  [dict get $macros hist_a0 height]
set frame_width  [dict get $macros frame_buf0 width]
set frame_height [dict get $macros frame_buf0 height]

# Region E, histogram banks: 100 um read-modify-write channel west of each
# column, bank A below bank B with the correlator channel between them
set column1_x [snap_down [expr {$core_x1 - $channel - $hist_width}] $core_x0 $site_width]
set column0_x [snap_down [expr {$column1_x - $rmw_channel - $hist_width}] $core_x0 $site_width]
set bank_b_y  [top_edge_down [expr {$core_y1 - $channel}] $hist_height]
set bank_a_y  [top_edge_down [expr {$bank_b_y - $bank_channel}] $hist_height]
set region_e_x [expr {$column0_x - $rmw_channel}]
set region_e_y [expr {$bank_a_y - $channel}]

# Region D, frame buffers stacked west of region E
set frame_x    [snap_down [expr {$region_e_x - $channel - $frame_width}] $core_x0 $site_width]
set frame1_y   [top_edge_down [expr {$core_y1 - $channel}] $frame_height]
set frame0_y   [top_edge_down [expr {$frame1_y - $frame_gap}] $frame_height]

# Region F, output FIFO side by side at the east end of the south edge
set fifo_hi_x  [snap_down [expr {$core_x1 - $channel - $frame_width}] $core_x0 $site_width]
set fifo_lo_x  [snap_down [expr {$fifo_hi_x - $channel - $frame_width}] $core_x0 $site_width]
set fifo_y     [top_edge_up [expr {$core_y0 + $channel + $frame_height}] $frame_height]

if {$frame_x - $channel < $core_x0 + $channel} {
    error "floorplan: region D does not fit west of region E ($frame_x um)"
}
if {$fifo_y + $frame_height + $channel > $region_e_y} {
    error "floorplan: region F ([expr {$fifo_y + $frame_height}] um) reaches region E ($region_e_y um)"
}
if {$frame0_y < $core_y0 + $channel} {
    error "floorplan: region D does not fit in the core height"
}

set positions [dict create \
    hist_a0     [list $column0_x $bank_a_y] \
    hist_a1     [list $column1_x $bank_a_y] \
    hist_b0     [list $column0_x $bank_b_y] \
    hist_b1     [list $column1_x $bank_b_y] \
    frame_buf0  [list $frame_x   $frame0_y] \
    frame_buf1  [list $frame_x   $frame1_y] \
    out_fifo_lo [list $fifo_lo_x $fifo_y] \
    out_fifo_hi [list $fifo_hi_x $fifo_y]]

# Orientation: of the two allowed, the one whose clock pins lie nearer the
# clock root at the core's southwest corner. A mirror must gain at least
# 10% of the path, or the macro keeps the plan's first orientation.
dict for {name plan} $macros {
    set inst [dict get $plan inst]
    lassign [dict get $positions $name] x y
    set best ""
    foreach orient [dict get $plan orients] {
        $inst setPlacementStatus NONE
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
        set distance [clock_pin_distance $inst $core_x0 $core_y0]
        if {$best eq "" || $distance < 0.9 * $best_distance} {
            set best $orient
            set best_distance $distance
        }
    }
    $inst setPlacementStatus NONE
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $best -exact
    puts [format "floorplan: %-12s %-8s %8.2f %8.2f %-5s clock pins %7.1f um from the root" \
        $name [[$inst getMaster] getName] $x $y $best $best_distance]
}

# ============================================================================
# Blockages
# ============================================================================
# Rows in a gap under the minimum width get no tap, so such a gap between
# two macros, or a macro and the core edge, is blocked.
set boxes [list [list $core_x0 $core_y0 $core_x0 $core_y1] [list $core_x1 $core_y0 $core_x1 $core_y1] \
                [list $core_x0 $core_y0 $core_x1 $core_y0] [list $core_x0 $core_y1 $core_x1 $core_y1]]
dict for {name plan} $macros {
    lappend boxes [inst_box [dict get $plan inst]]
}
set blocked 0
for {set i 0} {$i < [llength $boxes]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $boxes]} {incr j} {
        set gap [gap_box [lindex $boxes $i] [lindex $boxes $j]]
        if {$gap ne ""} {
            lassign $gap x0 y0 x1 y1
            set width [expr {min($x1 - $x0, $y1 - $y0)}]
            if {$width > 0 && $width < $min_gap} {
                odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
                    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
                incr blocked
            }
        }
    }
}
puts "floorplan: $blocked placement blockages in gaps under $min_gap um"

# The placer fills narrow channels between two macros, and global routing
# then overflows at their mouths, so those channels get soft blockages.
# The read-modify-write channels and the correlator channel are wider and
# stay open for their logic.
set softened 0
set names [dict keys $macros]
for {set i 0} {$i < [llength $names]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $names]} {incr j} {
        set gap [gap_box [inst_box [dict get $macros [lindex $names $i] inst]] \
                         [inst_box [dict get $macros [lindex $names $j] inst]]]
        if {$gap eq ""} {
            continue
        }
        lassign $gap x0 y0 x1 y1
        set width [expr {min($x1 - $x0, $y1 - $y0)}]
        if {$soft_blockages && $width >= $min_gap && $width < $rmw_channel} {
            set blockage [odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
                [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
            $blockage setSoft
            incr softened
            puts [format "floorplan: soft blockage %.1f um wide between %s and %s" $width [lindex $names $i] [lindex $names $j]]
        }
    }
}

# ============================================================================
# Rows and taps
# ============================================================================
cut_rows -halo_width_x $halo -halo_width_y $halo
tapcell -distance $tap_distance -tapcell_master $tap_cell

# With each macro's top edge 0.8 um above a gcell boundary, the global router
# gave the partial gcell row above it almost no vertical capacity. Cells
# placed in it overflowed it with their own pins (all 119 overflowed gcells
# of run pass6-grt), and nets of cells in the gcell row above it still
# stepped down into it (run pass9-grt). The edge now lies 0.58 um above the
# boundary, with the macros' obstructions below it (settings, Floorplan), and
# the rows above each top edge, up to the second gcell boundary, stay blocked
# between their taps, so that no cell sits on the top edge's pins. A
# blockage over a tap fails the legalizer's row check.
# A stretch under four sites is left open, so that a filler abuts the tap
# and no nwell gap under nwell.2a (1.27 um) is left at its end. No top-edge
# pin lies within 28 um of a macro corner.
set strip_min [expr {4 * [$site getWidth]}]
set strips 0
set taps [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tap_cell} {
        set box [$inst getBBox]
        dict lappend taps [$box yMin] [list [$box xMin] [$box xMax]]
    }
}
dict for {name plan} $macros {
    lassign [inst_box [dict get $plan inst]] x0 y0 x1 y1
    set strip_top [expr {(floor($y1 / $macro_top_grid + 1e-6) + $macro_top_rows) * $macro_top_grid}]
    if {$strip_top > $core_y1} {
        continue
    }
    set left  [expr {round($x0 * $dbu)}]
    set right [expr {round($x1 * $dbu)}]
    foreach row [$block getRows] {
        set box [$row getBBox]
        set low  [expr {max([$box yMin], round($y1 * $dbu))}]
        set high [expr {min([$box yMax], round($strip_top * $dbu))}]
        if {$high <= $low || [$box xMax] <= $left || [$box xMin] >= $right} {
            continue
        }
        set from $left
        set row_taps [expr {[dict exists $taps [$box yMin]] ? [dict get $taps [$box yMin]] : {}}]
        foreach tap [lsort -integer -index 0 $row_taps] {
            lassign $tap tap_left tap_right
            if {$tap_right <= $left || $tap_left >= $right} {
                continue
            }
            if {$tap_left - $from >= $strip_min} {
                odb::dbBlockage_create $block $from $low $tap_left $high
                incr strips
            }
            set from [expr {max($from, $tap_right)}]
        }
        if {$right - $from >= $strip_min} {
            odb::dbBlockage_create $block $from $low $right $high
            incr strips
        }
    }
    puts [format "floorplan: %-12s rows blocked from %.2f to %.2f um" $name $y1 $strip_top]
}

# ============================================================================
# Pins
# ============================================================================
set clock_ports  {tdc_clk core_clk hclk}
set reset_ports  {tdc_rst_n core_rst_n hresetn}
set tag_ports    [port_names tag_*]
set ahb_ports    [port_names h*]
set ahb_ports    [lsearch -all -inline -not -regexp $ahb_ports {^(hclk|hresetn)$}]
set record_ports [port_names rec_*]
set scan_ports   [concat [port_names scan_en] [port_names test_mode] [port_names scan_in*] [port_names scan_out*]]

# Spans count from the die's southwest corner
set west_low  [expr {$core_y0 + 2}]
set clock_top [expr {$clock_pin_span - 10}]
set tag_top   [expr {$tag_pin_span - 10}]
set_io_pin_constraint -region left:$west_low-$clock_top -pin_names [concat $clock_ports $reset_ports] -group -order
set_io_pin_constraint -region bottom:[expr {$core_x0 + 2}]-$clock_top -pin_names scan_clk
set_io_pin_constraint -region left:$clock_top-$tag_top -pin_names $tag_ports
set_io_pin_constraint -region top:[expr {$core_x0 + 10}]-[expr {$die_width / 2 - 10}] -pin_names $ahb_ports
set_io_pin_constraint -region right:[expr {$core_y0 + 10}]-[expr {$die_height / 2 - 10}] -pin_names $record_ports
set_io_pin_constraint -region bottom:$clock_top-[expr {$die_width / 2 - 10}] -pin_names $scan_ports
place_pins -hor_layers $pin_layer_hor -ver_layers $pin_layer_ver -corner_avoidance 0 -min_distance 2

# ============================================================================
# Reports
# ============================================================================
set report [open $report_dir/2_floorplan.txt w]
puts $report [format "%-24s %10.2f x %.2f um" "die"  $die_width $die_height]
puts $report [format "%-24s %10.2f x %.2f um" "core" $core_width $core_height]
puts $report [format "%-24s %10.0f um2" "standard cells"     $cell_area]
puts $report [format "%-24s %10.0f um2" "scan replacement"   $scan_area]
puts $report [format "%-24s %10.0f um2" "macros"             $macro_area]
puts $report [format "%-24s %10.1f %%"  "utilization"        [expr {100.0 * ($cell_area + $scan_area + $macro_area) / ($core_width * $core_height)}]]
puts $report [format "%-24s %10d"       "instances"          [llength [$block getInsts]]]
puts $report [format "%-24s %10d"       "hard blockages"     $blocked]
puts $report [format "%-24s %10d"       "soft blockages"     $softened]
puts $report [format "%-24s %10d"       "top row blockages"  $strips]
dict for {name plan} $macros {
    set inst [dict get $plan inst]
    lassign [inst_box $inst] x0 y0 x1 y1
    puts $report [format "%-24s %-4s %9.2f %9.2f %-5s" $name [dict get $plan region] $x0 $y0 [$inst getOrient]]
}
close $report
puts [exec cat $report_dir/2_floorplan.txt]

write_db $build_dir/2_floorplan.odb
