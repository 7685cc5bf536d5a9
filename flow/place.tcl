# ----------------------------------------------------------------------------
# place.tcl    Repair, detailed placement and global routing
# ----------------------------------------------------------------------------
source flow/settings.tcl
source flow/libraries.tcl
source flow/procedures.tcl

read_db $build_dir/5_place_global.odb
source flow/parasitics.tcl
set block [ord::get_db_block]

# ============================================================================
# Scan chains
# ============================================================================
source flow/stitch.tcl

# ============================================================================
# Constraints
# ============================================================================
# scan_en is left free of its case analysis, so that repair buffers it and
# the shift paths between scan flops get hold repair too
set ::clock_tree_built 0
read_constraints $sdc_file
unset_case_analysis [get_ports scan_en]
set_dont_use $dont_use

# ============================================================================
# Controller scan enable
# ============================================================================
# The clock controllers take scan_en from a buffer of their own on the port's
# net, ahead of the enable tree of about 10,500 scan flops. Through that tree
# scan_en reached the controllers 11.7 ns after the port at ss (run
# signoff-first), a third of the shift period.
proc pin_point {iterm} {
    lassign [$iterm getAvgXY] found x y
    return [list [expr {$x / double([dbu])}] [expr {$y / double([dbu])}]]
}

# scan_en reaches the controllers on the port's net itself or behind the
# port buffer that buffer_ports added. Only pins on those two nets move, so
# that a controller cell driven from scan_en keeps its own output net.
set scan_en_port [[$block findBTerm scan_en] getNet]
set scan_en_nets [list $scan_en_port]
foreach port_load [$scan_en_port getITerms] {
    if {![string match sky130_fd_sc_hd__buf_* [[[$port_load getInst] getMaster] getName]]} {
        continue
    }
    foreach output [[$port_load getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend scan_en_nets [$output getNet]
        }
    }
}
set controller_pins {}
foreach net $scan_en_nets {
    foreach load [$net getITerms] {
        if {[regexp {^u_(tdc|core)_occ\.} [[$load getInst] getName]] && [$load isInputSignal]} {
            lappend controller_pins $load
        }
    }
}
if {[llength $controller_pins] == 0} {
    error "place: no clock controller pin found on scan_en"
}

set points [lmap iterm $controller_pins {pin_point $iterm}]
set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4] scan_en_controller_buffer]
set branch [odb::dbNet_create $block scan_en_controllers]
$branch setSigType SIGNAL
foreach iterm $controller_pins {
    $iterm disconnect
    $iterm connect $branch
}

# Delay ahead of the branch buffer. Each controller's scan latch and scan
# gate close on the rising scan_clk edge at their pins, which comes through
# the scan clock's delay cells, and scan_en may change from 0 ns after the
# edge at the port. With routed delays at ss scan_en fell 1.0 ns after the
# port edge and reached u_scan_latch 0.213 ns from its closing edge (run
# pass11, check-occ-delays), so the change landed in the window at offsets
# up to about 1.2 ns. The latch takes a change at its next opening edge,
# 20 ns on, as long as it arrives after the closing edge and before the
# opening one. The busy gates bound the delay from above: scan_en must
# reach them before the falling scan_clk edge there, 2.42 ns after the
# port at ss with the port budget and the clock uncertainty (run pass18),
# and the controllers lie about 1.4 mm from the scan_en pin. One
# dlygate4sd3_1 gives 1.14 ns at ss and 0.35 ns at ff, and the branch
# buffer 0.28 ns at ss; two left no room for the wire (-0.13 ns with none).
# One is still too many: repair put four buffers (1.41 ns at ss) on the
# way to the controllers, the gating check missed by 0.425 ns on the tree
# database, and the ECO's first shift pass removed the delay cell, which
# took the check to +0.966 ns (run pass19). The scan latches' hold at ff
# was +0.807 ns with the cell on the tree database.
set feed $scan_en_port
for {set stage 1} {$stage <= $controller_delay_stages} {incr stage} {
    set delay_cell [odb::dbInst_create $block [[ord::get_db] findMaster $controller_delay_cell] scan_en_controller_delay_$stage]
    set delay_net  [odb::dbNet_create $block scan_en_controller_delay_$stage]
    [$delay_cell findITerm A] connect $feed
    [$delay_cell findITerm X] connect $delay_net
    $delay_cell setLocation [expr {round($x * [dbu])}] [expr {round($y * [dbu])}]
    $delay_cell setPlacementStatus PLACED
    set feed $delay_net
}
[$buffer findITerm A] connect $feed
[$buffer findITerm X] connect $branch
$buffer setLocation [expr {round($x * [dbu])}] [expr {round($y * [dbu])}]
$buffer setPlacementStatus PLACED
$branch setDoNotTouch 1

# The port's net keeps two loads: the first delay cell and a buffer at the
# pin that takes every other load, the enable tree of the scan flops and
# clock gates. On the port's net itself, repair had strung the tree as a
# chain of about 30 buffers with the delay cells at its far end, 10.9 ns
# over the busy gates' bound at ss, and the ECO then removed the delay
# cells as buffers (run pass18). The delay cells stay free of dont_touch:
# with it, repair_design stopped on the port's net (RSZ-3006, failed to
# insert a buffer before loads, run pass19).
set tree_buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__buf_16] scan_en_tree_buffer]
set tree_net    [odb::dbNet_create $block scan_en_tree]
$tree_net setSigType SIGNAL
set first_delay [expr {$controller_delay_stages > 0 ? [$block findInst scan_en_controller_delay_1] : $buffer}]
set tree_loads 0
foreach iterm [$scan_en_port getITerms] {
    if {[$iterm getInst] eq $first_delay} {
        continue
    }
    $iterm disconnect
    $iterm connect $tree_net
    incr tree_loads
}
[$tree_buffer findITerm A] connect $scan_en_port
[$tree_buffer findITerm X] connect $tree_net
set pin [[$block findBTerm scan_en] getBBox]
set core [$block getCoreArea]
set inset [expr {round(5.0 * [dbu])}]
$tree_buffer setLocation \
    [expr {max([$core xMin] + $inset, min([$core xMax] - $inset - [[$tree_buffer getMaster] getWidth], ([$pin xMin] + [$pin xMax]) / 2))}] \
    [expr {max([$core yMin] + $inset, min([$core yMax] - $inset - [[$tree_buffer getMaster] getHeight], ([$pin yMin] + [$pin yMax]) / 2))}]
$tree_buffer setPlacementStatus PLACED
puts "place: $tree_loads scan enable tree loads behind scan_en_tree_buffer"
puts "place: [llength $controller_pins] controller pins on their own scan_en buffer"

# ============================================================================
# SRAM read data
# ============================================================================
# Each read data pin drives one buffer placed beside it, because the macros'
# outputs are limited to 27.6 fF and a word fans out across the block.
set dout_buffer        sky130_fd_sc_hd__buf_4
set dout_buffer_offset 3.0
set dout_buffers       0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set macro [inst_box $inst]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![string match dout* [[$iterm getMTerm] getName]] || $net eq "NULL" || [llength [$net getITerms]] < 2} {
            continue
        }
        lassign [pin_point $iterm] x y
        if {$y - [lindex $macro 1] < [lindex $macro 3] - $y} {
            set y [expr {[lindex $macro 1] - $halo - $dout_buffer_offset}]
        } else {
            set y [expr {[lindex $macro 3] + $halo + $dout_buffer_offset}]
        }
        insert_buffer -net [$net getName] -buffer_cell $dout_buffer -location [list $x $y] \
            -buffer_name [string map {. _ / _ [ _ ] _} "[$inst getName]_[[$iterm getMTerm] getName]_buffer"]
        incr dout_buffers
    }
}
puts "place: $dout_buffers SRAM read data pins buffered"

# ============================================================================
# Output port buffers
# ============================================================================
# Each output's port buffer moves to its pin, and the register that drives
# it moves beside it, so that the output registers sit at the block's edge.
# Timing-driven placement may have resized a port buffer to a clkbuf. The
# placer had left the rec_data buffers beside the output FIFO, 750 um from
# their pins, where a buf_8 drove 0.13 pF of wire over the slew limit (run
# pass16), and with the buffers alone at the pins the registers drove that
# wire, 0.15 ns over the record outputs' budget at global route (run
# pass18).
set core [$block getCoreArea]
set port_buffer_inset 5.0
set moved_port_buffers 0
set moved_registers 0
set register_offset [expr {round(12.0 * [dbu])}]
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL" || [llength [$net getITerms]] != 1} {
        continue
    }
    set driver [lindex [$net getITerms] 0]
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {!([string match sky130_fd_sc_hd__buf_* $master_name] || [string match sky130_fd_sc_hd__clkbuf_* $master_name]) || [$inst isFixed]} {
        continue
    }
    set pin [$bterm getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set inset [expr {round($port_buffer_inset * [dbu])}]
    set x [expr {max([$core xMin] + $inset, min([$core xMax] - $inset - [[$inst getMaster] getWidth], $pin_x))}]
    set y [expr {max([$core yMin] + $inset, min([$core yMax] - $inset - [[$inst getMaster] getHeight], $pin_y))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr moved_port_buffers

    if {[string match scan_* [$bterm getName]]} {
        continue
    }
    # Back through any buffers that placement put ahead of the port buffer
    set chain {}
    set stage $inst
    for {set step 0} {$step < 4} {incr step} {
        set source ""
        foreach iterm [[[$stage findITerm A] getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                set source [$iterm getInst]
            }
        }
        if {$source eq "" || [$source isFixed]} {
            break
        }
        set source_master [[$source getMaster] getName]
        if {[string match *df* $source_master]} {
            lappend chain $source
            break
        }
        if {!([string match sky130_fd_sc_hd__buf_* $source_master] || [string match sky130_fd_sc_hd__clkbuf_* $source_master])} {
            break
        }
        lappend chain $source
        set stage $source
    }
    if {[llength $chain] == 0 || ![string match *df* [[[lindex $chain end] getMaster] getName]]} {
        continue
    }
    set register_x [expr {$pin_x < ([$core xMin] + [$core xMax]) / 2 ? $x + $register_offset : $x - $register_offset}]
    set register_y [expr {$pin_y < ([$core yMin] + [$core yMax]) / 2 ? $y + $register_offset : $y - $register_offset}]
    if {abs($pin_x - $x) > abs($pin_y - $y)} {
        set register_y $y
    } else {
        set register_x $x
    }
    foreach cell $chain {
        $cell setLocation $register_x $register_y
        $cell setPlacementStatus PLACED
    }
    incr moved_registers
}
puts "place: $moved_port_buffers output port buffers moved to their pins, $moved_registers registers beside them"

# ============================================================================
# Repair on placement parasitics
# ============================================================================
repair_tie_fanout -separation 5 $tie_cell/HI
repair_tie_fanout -separation 5 $tie_cell/LO
estimate_parasitics -placement
repair_design

set_placement_padding -masters $tie_cell -left 1 -right 1
detailed_placement
estimate_parasitics -placement

repair_timing -setup -setup_margin $setup_margin
repair_timing -hold  -hold_margin $hold_margin
detailed_placement
optimize_mirroring
global_connect

# ============================================================================
# Global routing
# ============================================================================
# Adjustments are set only here, because the placer would read them too and
# inflate cells.
foreach {layer adjustment} $layer_adjust {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal $signal_bottom-$signal_top -clock $signal_bottom-$signal_top

# The router writes no report without congestion, so old ones are removed
file delete -force $report_dir/6_place_congestion_first.rpt $report_dir/6_place_congestion.rpt
tee -variable route_log [list global_route -verbose -allow_congestion -congestion_iterations 30 \
    -congestion_report_file $report_dir/6_place_congestion_first.rpt]
set first_overflow [route_overflow $route_log]
estimate_parasitics -global_routing
stage_report $report_dir/6_place_first_route.txt $first_overflow

# ============================================================================
# Repair on global-route parasitics
# ============================================================================
# Wires over the macros and across the channels come out longer than the
# placement estimate, so setup and hold are repaired again on the routed
# parasitics. The resizer reroutes the nets that it changes.
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold  -hold_margin $hold_margin

detailed_placement
global_connect

# ============================================================================
# Checks
# ============================================================================
check_placement -verbose
check_supplies

set illegal [check_macros]
if {[llength $illegal] > 0} {
    error "place: illegal macro placement: [join $illegal {; }]"
}

write_db  $build_dir/6_place.odb
write_def $build_dir/6_place.def

# ============================================================================
# Reports
# ============================================================================
# The repaired design is routed again from scratch for its report. An
# incremental route of every net that repair and legalization touched took
# longer than this.
tee -variable route_log [list global_route -verbose -allow_congestion -congestion_iterations 30 \
    -congestion_report_file $report_dir/6_place_congestion.rpt]
set overflow [route_overflow $route_log]
estimate_parasitics -global_routing
stage_report $report_dir/6_place.txt $overflow
