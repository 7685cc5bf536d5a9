# ----------------------------------------------------------------------------
# pdn.tcl    Power grid on met1, met4 and met5
# ----------------------------------------------------------------------------
source flow/settings.tcl
source flow/libraries.tcl
source flow/procedures.tcl

read_db $build_dir/3_scan.odb
set block [ord::get_db_block]

# ============================================================================
# Supply nets
# ============================================================================
add_global_connection -net $power_net  -pin_pattern {^(VPWR|VPB)$} -power
add_global_connection -net $ground_net -pin_pattern {^(VGND|VNB)$} -ground
add_global_connection -net $power_net  -pin_pattern {^vccd1$} -power
add_global_connection -net $ground_net -pin_pattern {^vssd1$} -ground
global_connect
set_voltage_domain -name CORE -power $power_net -ground $ground_net

# ============================================================================
# Core grid
# ============================================================================
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer met4 -width $strap_width -pitch $met4_pitch -offset [expr {$met4_pitch / 2}]
add_pdn_stripe -grid core -layer met5 -width $strap_width -pitch $met5_pitch -offset [expr {$met5_pitch / 2}] -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# ============================================================================
# SRAM grid
# ============================================================================
# The macros' supply pins are met4 stripes; the core's met5 straps cross
# them and connect through via4.
define_pdn_grid -name sram -macro -cells $sram_masters -halo [list $halo $halo]
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

# ============================================================================
# Supply pins
# ============================================================================
# Pins sit only where a met5 strap meets the west or east edge. pdngen's own
# pins would also cover straps that it adds inside the core for short rows.
set die     [$block getDieArea]
set pin_len [expr {round($supply_pin * [dbu])}]
foreach net_name [list $power_net $ground_net] {
    set net [$block findNet $net_name]
    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} {
        set bterm [odb::dbBTerm_create $net $net_name]
    }
    $bterm setSigType [$net getSigType]
    $bterm setIoType INOUT
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne $supply_layer} {
                continue
            }
            foreach edge {west east} {
                if {$edge eq "west" && [$wire xMin] > [$die xMin]} {
                    continue
                }
                if {$edge eq "east" && [$wire xMax] < [$die xMax]} {
                    continue
                }
                set x0 [expr {$edge eq "west" ? [$die xMin] : [$die xMax] - $pin_len}]
                set bpin [odb::dbBPin_create $bterm]
                odb::dbBox_create $bpin [$wire getTechLayer] $x0 [$wire yMin] [expr {$x0 + $pin_len}] [$wire yMax]
                $bpin setPlacementStatus FIRM
            }
        }
    }
}

# ============================================================================
# Checks
# ============================================================================
set floating {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
if {[llength $floating] > 0} {
    error "pdn: [llength $floating] supply pins without a net, first [lindex $floating 0]"
}

set report [open $report_dir/4_pdn.txt w]
foreach net [list $power_net $ground_net] {
    if {[catch {check_power_grid -net $net -error_file $report_dir/4_pdn_$net.rpt} result] || !$result} {
        close $report
        error "pdn: $net has unconnected parts, see $report_dir/4_pdn_$net.rpt"
    }
    set sides {}
    foreach bterm [[$block findNet $net] getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend sides [pin_side $box]/[[$box getTechLayer] getName]
            }
        }
    }
    puts $report [format "%-8s connected, %3d pin shapes on %s" $net [llength $sides] [lsort -unique $sides]]
    if {[lsort -unique $sides] ne [list east/$supply_layer west/$supply_layer]} {
        close $report
        error "pdn: $net pins lie on [lsort -unique $sides]"
    }
}
close $report
puts [exec cat $report_dir/4_pdn.txt]

write_db $build_dir/4_pdn.odb
