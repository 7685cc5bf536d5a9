# ----------------------------------------------------------------------------
# route.tcl    Detailed routing and antenna repair
# ----------------------------------------------------------------------------
source flow/settings.tcl
source flow/libraries.tcl
source flow/procedures.tcl

read_db $build_dir/8_route_global.odb
set block [ord::get_db_block]
set_thread_count $route_threads

# ============================================================================
# Detailed routing
# ============================================================================
set_routing_layers -signal $signal_bottom-$signal_top -clock $clock_bottom-$clock_top
set route_arguments [list -droute_end_iter $route_iterations -verbose 1 \
    -output_drc $report_dir/8_route_drc.rpt -output_maze $build_dir/8_route_maze.log]
detailed_route {*}$route_arguments

# ============================================================================
# Antennas
# ============================================================================
# Each round adds diodes where check_antennas still finds a violation and
# routes again around them. The clock nets' non-default rules come off
# first: with them, the antenna repair's incremental global route stopped on
# GRT-0183 (heap underflow) in pass5, after detailed routing had ended clean.
# The routed clock wires keep their width and spacing.
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
    }
}

# The route of an antenna round ends after antenna_route_iterations
# iterations. Violations left are repaired by the detailed route of the
# ECO's first pass, which starts from the routed block. In run pass22 four
# reroutes of a met1 short's net along its guides, two after each round,
# took 14 minutes each and left the short, which the ECO's first pass
# routed away. In run pass19 round 1
# ended clean after 23 iterations and round 2 after 13. (Set here, not in
# the settings, whose every change restarts global routing.)
set antenna_route_iterations 32
set round_arguments [list -droute_end_iter $antenna_route_iterations -verbose 1 \
    -output_drc $report_dir/8_route_drc.rpt -output_maze $build_dir/8_route_maze.log]

for {set round 1} {$round <= $antenna_rounds} {incr round} {
    set violations [check_antennas -report_file $report_dir/8_route_antenna_$round.rpt]
    puts "route: antenna round $round, $violations violating nets"
    if {$violations == 0} {
        break
    }
    set_placement_padding -masters $tie_cell -left 1 -right 1
    repair_antennas $diode_cell -ratio_margin $antenna_margin
    file delete -force $report_dir/8_route_drc.rpt
    detailed_route {*}$round_arguments
}

write_db $build_dir/8_route.odb

# ============================================================================
# Checks
# ============================================================================
set drc_count 0
if {[file exists $report_dir/8_route_drc.rpt]} {
    set drc_count [regexp -all -line {^violation type:} [exec cat $report_dir/8_route_drc.rpt]]
}
puts "route: $drc_count violations left after detailed routing"
