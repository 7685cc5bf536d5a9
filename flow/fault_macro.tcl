# ----------------------------------------------------------------------------
# fault_macro.tcl    Placed database with one macro rotated and moved
# ----------------------------------------------------------------------------
# Writes a copy in which check_floorplan.tcl must fail: hist_b1 turned to R0
# and moved 30 um north, into its top channel.
source flow/settings.tcl
source flow/procedures.tcl

read_db $build_dir/6_place.odb
set block [ord::get_db_block]

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match *hist_b1* [$inst getName]]} {
        lassign [$inst getLocation] x y
        $inst setPlacementStatus PLACED
        $inst setOrient R0
        $inst setLocation $x [expr {$y + 30 * [dbu]}]
        $inst setPlacementStatus FIRM
        puts "fault_macro: [$inst getName] now R0 at [expr {$x / double([dbu])}] [expr {($y + 30 * [dbu]) / double([dbu])}]"
    }
}

write_db $build_dir/6_place_fault.odb
