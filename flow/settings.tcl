# ----------------------------------------------------------------------------
# settings.tcl    Flow settings by stage
# ----------------------------------------------------------------------------
# Read by Yosys (yosys -c), every OpenROAD stage and the floorplan check, so
# it holds only variables. Make passes paths in through the environment.

# ============================================================================
# Run
# ============================================================================
set build_dir      [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set report_dir     $build_dir/reports
set view_dir       $build_dir/views
set threads        4

# ============================================================================
# Kit
# ============================================================================
set pdk            $::env(PDK_ROOT)/sky130A
set cell_dir       $pdk/libs.ref/sky130_fd_sc_hd
set tech_lef       $cell_dir/techlef/sky130_fd_sc_hd__nom.tlef
set cell_lef       $cell_dir/lef/sky130_fd_sc_hd.lef
set slow_lib       $cell_dir/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set fast_lib       $cell_dir/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
set sram_masters   {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}

# Run-time copies of the macro views, made by flow/macro_views.py
set sram_lefs      [lmap master $sram_masters {string cat $view_dir/$master.lef}]
set sram_libs_ss   [lmap master $sram_masters {string cat $view_dir/${master}_TT_1p8V_25C_ss.lib}]
set sram_libs_ff   [lmap master $sram_masters {string cat $view_dir/${master}_TT_1p8V_25C_ff.lib}]

# ============================================================================
# Cells
# ============================================================================
# Probes and lpflow cells are not for a single-supply block. Enable flops are
# kept out because their scan twin (sedfxtp) costs about 0.4 ns at ss. and2_0
# breaks the kit's npc.2 spacing beside decap_12 fill and o21ai cells (9
# places in run signoff-pass4).
set dont_use {
    sky130_fd_sc_hd__and2_0
    sky130_fd_sc_hd__probe_p_*
    sky130_fd_sc_hd__probec_p_*
    sky130_fd_sc_hd__lpflow_*
    sky130_fd_sc_hd__edfxtp_*
    sky130_fd_sc_hd__edfxbp_*
    sky130_fd_sc_hd__sedfxtp_*
    sky130_fd_sc_hd__sedfxbp_*
    sky130_fd_sc_hd__dlx*
    sky130_fd_sc_hd__dlr*
    sky130_fd_sc_hd__einv*
    sky130_fd_sc_hd__ebufn_*
}
set tie_cell       sky130_fd_sc_hd__conb_1
set tap_cell       sky130_fd_sc_hd__tapvpwrvgnd_1

# ============================================================================
# Synthesis
# ============================================================================
set design_json    [expr {[info exists ::env(DESIGN_JSON)] && $::env(DESIGN_JSON) ne "" ? $::env(DESIGN_JSON) : "design.json"}]
set lanes          [expr {[info exists ::env(LANES)] && $::env(LANES) ne "" ? $::env(LANES) : 32}]
set synth_period   12500

# ============================================================================
# Floorplan
# ============================================================================
set target_util    0.46
set aspect_ratio   1.5
# Margin between die and core on each side, in um, rounded up to whole
# sites and rows: it holds the pins and the met5 straps' ends, and no ring
set core_margin    5.44
set site_name      unithd
set channel        60.0
set rmw_channel    100.0
set bank_channel   220.0
set frame_gap      160.0
set min_gap        14.0
set halo           2.0
set tap_distance   14

# Soft blockages over the narrow channels between two macros are off. They cut
# global-route overflow from 2,670 to 500, but core setup after repair on
# global-route parasitics was -1.60 ns with them and -0.01 ns without.
set soft_blockages [expr {[info exists ::env(SOFT_BLOCKAGES)] ? $::env(SOFT_BLOCKAGES) : 0}]
# Each macro's top edge lies 0.58 um above a gcell boundary (6.9 um). The
# SRAMs' obstructions stop 0.62 um below their top edge, so they end 0.04 um
# under the boundary, and the global router leaves the gcell row above the
# edge its vertical tracks. With 0.8, they reached 0.18 um into that row, the
# router counted all of its met2 and met4 tracks as blocked, and the
# read-data pins of the top edge had to leave sideways (run pass11-grt). The
# pins, 1.06 um tall at the edge, still reach 0.58 um into the row above.
set macro_top_grid 6.9
set macro_top_off  0.58
set macro_top_rows 2

# Every macro instance by region: pattern, region and allowed orientations.
# Bank B is flipped (MX) so that its port 1 faces the channel between banks.
set macro_plan {
    hist_a0     E {R0 MY}
    hist_a1     E {R0 MY}
    hist_b0     E {MX R180}
    hist_b1     E {MX R180}
    frame_buf0  D {R0 MY}
    frame_buf1  D {R0 MY}
    out_fifo_lo F {R0 MY}
    out_fifo_hi F {R0 MY}
}

# Pins: clocks and resets within 150 um of the southwest corner
set clock_pin_span 150.0
set tag_pin_span   600.0
set pin_layer_hor  met3
set pin_layer_ver  met2

# ============================================================================
# Scan
# ============================================================================
# Clock controller and reset synchronizer flops stay out of the chains, the
# link reset synchronizers of the tag FIFO and the bridge too
set unscanned_flops {^(u_tdc_occ|u_core_occ|u_hclk_mux|u_tdc_reset|u_core_reset|u_hclk_reset|u_tag_fifo\.u_read_reset|u_tag_fifo\.u_write_link|u_tag_fifo\.u_read_link|u_bridge\.u_hclk_link_reset|u_bridge\.u_core_link_reset)[./]}
set scan_chains    8
set scan_in_buffer sky130_fd_sc_hd__buf_4

# ============================================================================
# Layers
# ============================================================================
set signal_bottom  met1
set signal_top     met4
set layer_adjust   {met1 0.45 met2 0.35 met3 0.10 met4 0.10}

# ============================================================================
# Power
# ============================================================================
set power_net      VPWR
set ground_net     VGND
set supply_layer   met5
set supply_pin     4.0
set rail_width     0.48
set strap_width    1.6
set met4_pitch     100.0
set met5_pitch     100.0

# ============================================================================
# Placement
# ============================================================================
set sdc_file       [expr {[info exists ::env(SDC_FILE)] && $::env(SDC_FILE) ne "" ? $::env(SDC_FILE) : [lindex [glob -nocomplain constraints/*func*.sdc] 0]}]
set place_density  0.50
set setup_margin   0.05
set hold_margin    0.05

# Delay cells ahead of the controllers' scan_en buffer (place.tcl gives the
# window that sets their delay)
set controller_delay_cell   sky130_fd_sc_hd__dlygate4sd3_1
set controller_delay_stages 1

# ============================================================================
# Clocks
# ============================================================================
# Tree cells. The spine, branches and taps are inverters, and the tree
# script checks that every sink sees the clock upright.
set root_master    sky130_fd_sc_hd__clkbuf_16
set spine_master   sky130_fd_sc_hd__clkinv_16
set tap_master     sky130_fd_sc_hd__clkinv_16
# Branch inverters drive at most branch_group taps beside their stop, and up
# to eight of them hang on one spine stop. As clkinv_16 they put 0.53 pF on
# core_clk_tree_spine_4 and 0.50 to 0.55 ns of slew on its loads at ss
# (run pass16); a clkinv_8 has half the input capacitance.
set branch_master  sky130_fd_sc_hd__clkinv_8
set leaf_master    sky130_fd_sc_hd__clkbuf_16
set gate_master    sky130_fd_sc_hd__sdlclkp_4
set controller_master sky130_fd_sc_hd__clkbuf_4

# Spine step and grouping. Taps are halved until they hold tap_group
# registers or fewer, so a count just over a power of two times it doubles
# the taps and the branches. The core tree's 9,700 registers need at least
# 152 for 64 taps.
set spine_pitch    1750.0
set tap_group      170
# A tap's group is also halved while its half perimeter exceeds tap_span
# um. On run pass15's final database every clock pin over the 0.5 ns slew
# limit at ss (128) lay on one of four tap nets of 767 to 1,023 um, and
# none of the other 461 tap and leaf nets broke it. At 700 um the core
# tree has 86 taps and a target of 4.202 ns at the tree stage, at 400 um
# 147 taps and 4.668 ns, against 64 taps and 4.076 ns without (run
# cts-span).
set tap_span       700.0
set branch_limit   2
set branch_group   3
set gate_group     24
set tap_gates      64
set leaf_group     24
set cts_repair_tns 50

# Leaf loads in pF at ss, and the clock pin slew at ss that the tree must
# meet. Sign-off allows 150 ps at tt, and ss slews are 1.5 to 1.8 times
# those at tt, so 0.17 ns at ss leaves about 20% for routing. A sdlclkp_4
# reaches that at 0.03 pF, a clkbuf_16 at 0.09 pF, and the tree script
# splits any copy or leaf that still misses it. Clock wires on met3 and
# met4 add 0.19 fF/um.
set gate_load      0.034
set leaf_load      0.085
set leaf_slew      0.17
set wire_load      0.00019

# SRAM reads launch on the falling edge. With this set, the padding brings
# each read port's falling edge, less half a period, to the latest rising
# edge, so that the read paths keep their full half period. Any difference
# between the tree's rising and falling delays then adds to every core
# sink's insertion (0.45 ns with an or2 as the controller's join).
set balance_read_falls 1

# Spine legs of each tree from its controller, as waypoints in um. A leg
# starts at the spine stop nearest its first point, the earlier one of two
# at the same point. The core tree has three legs: east along the channel
# south of bank A, north-east to the channel between the banks, and north up
# the west side. The north-east leg starts on a stop of its own beside the
# first, so that no stop drives three legs, and reaches the far taps in two
# steps of 1.7 and 0.8 mm.
set clock_spines {
    tdc_clk_tree  {{75 140  300 900}}
    core_clk_tree {{75 130  430 650  2450 650} {75 130  430 650  1440 1360  2250 1360} {430 650  430 1360}}
    hclk_tree     {{130 140  600 400  600 1700  1300 1740}}
}

# Delay cells for padding, with their delay at ss into pad_load (pF) and the
# delay they add for each further pF, and the lateness that a cell may
# overshoot. clkbuf_1 is not used: padding a tap's inverter, it drove 0.79
# ns of slew at ss (24 pins over the limit in run pass11).
set pad_cells {
    sky130_fd_sc_hd__clkdlybuf4s50_2 1.00  6.6
    sky130_fd_sc_hd__clkdlybuf4s25_2 0.60  6.1
    sky130_fd_sc_hd__clkdlybuf4s15_2 0.45  6.3
    sky130_fd_sc_hd__clkbuf_2        0.28  6.1
}
set pad_load       0.005
set pad_tolerance  0.0
set pad_rounds     12

# Insertion delay and skew targets at ss, controller included
set clock_targets {
    tdc_clk  3.0 0.5
    core_clk 3.8 0.7
    hclk     4.0 0.8
}

# ============================================================================
# Routing
# ============================================================================
# Clock nets keep to met3 and met4, whose resistance the tree was built
# for. Allowed onto met1 and met2, the router's detours gave one spine net
# 1.1 pF and core setup fell to -3.55 ns at global route.
set clock_bottom   met3
set clock_top      met4

# A clock net's guides on met3 and met4 add up to about 1.9 times its pins'
# spanning tree on run pass22's global route, and to 2.3 to 5.0 times on its
# four detoured ones
set clock_detour_ratio  2.2
set clock_detour_length 100

# Global routing takes 0.35 and 0.25 on met1 and met2 again. With the
# placement's adjustments, run pass13 (a fresh clone of commit 701bf3a)
# stopped at global route with an overflow of 16, one track each at the
# two mouths of the frame buffers' channel, and core setup -0.922 ns at ss;
# the same route on its tree database with 0.35 and 0.25 gave no overflow
# and -0.520 ns (run pass13-grt), as every lower met1 and met2 adjustment
# had cleared those mouths in run pass9-grt. Earlier, with 0.35 and 0.25 on
# met1 and met2 (set for an overflow at the frame buffers' channel that was
# read from the router's report file, run pass9-grt), run pass11 routed
# clean in 22 minutes, but after its first antenna round's 4,601 diodes the
# detailed router still had 5 met1 and met2 shorts after 45 iterations, its
# stubborn-tile iterations taking 18 minutes each, and the run was stopped.
# Run pass8, with 0.45 and 0.35, routed clean after 5,355 diodes. Whether the
# tighter adjustments caused the stall is not known. With 0.45 and 0.35 on
# pass11's tree database, the router's final table shows no overflow (run
# pass11-grt, trial w1). The stall is a risk of this setting.
set route_layer_adjust {met1 0.35 met2 0.25 met3 0.10 met4 0.10}

# Detailed routing runs on twelve threads, the other stages on four
set route_threads  12
set diode_cell     sky130_fd_sc_hd__diode_2
set antenna_margin 30
# One round left 33 of 813 nets over the rule (run signoff-first)
set antenna_rounds 2
set route_iterations 64
set fill_cells     {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6
                    sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
set rc_rules_max   $pdk/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
set rc_rules_min   $pdk/libs.tech/openlane/rules.openrcx.sky130A.min.calibre

# ============================================================================
# Eco
# ============================================================================
# Repair passes on the routed database, one session and one SDC each. The
# second func pass undoes what the test-mode passes cost func, and routes
# what they changed; the shift and capture passes after it repair on that
# routed extraction, and the last pass routes what they change. In run
# pass15, with four passes, shift was met on pass 2's estimates and missed
# by 0.005 ns at u_core_occ.u_busy_gate once pass 4 had routed its nets.
# Passes in eco_route_passes, and the last, route.
set eco_passes       {func shift capture func shift capture}
set eco_route_passes {1 4}
set eco_constraints  [dict create func $sdc_file shift constraints/tpk_shift.sdc capture constraints/tpk_capture.sdc]
set eco_threads      [expr {[info exists ::env(ECO_THREADS)] && $::env(ECO_THREADS) ne "" ? $::env(ECO_THREADS) : $route_threads}]

# Repair estimates its new nets from Steiner trees, which fall short of
# the routed wires near the macros, so slew and load are repaired with
# margin. Long nets are not split (eco_wire_length 0): splitting those over
# 400 um added 1,200 buffers, mostly in the macro channels, and the router
# still had 2,100 violations after ten iterations.
set eco_slew_margin  10
set eco_cap_margin   10
set eco_wire_length  0
set eco_setup_margin 0.05
set eco_hold_margin  0.05

# Buffers beside input ports and SRAM outputs over their limits, in um
# outside the macro halo
set port_buffer      sky130_fd_sc_hd__buf_8
set dout_buffer      sky130_fd_sc_hd__buf_4
set dout_offset      1.0

# Delay cells at hold endpoints that repair leaves, where the setup slack
# at ss exceeds hold_cell_setup (ns)
set hold_cell        sky130_fd_sc_hd__dlygate4sd3_1
set hold_cell_limit  200
set hold_cell_setup  1.5

# Antenna repair rounds of the last pass, and the router's iteration limit
set eco_antennas     3
set eco_route_iterations 30

# ============================================================================
# Close
# ============================================================================
# Closing passes on the ECO's result. The close stage times every mode on
# the routed extraction, and while one misses setup or hold, a slew,
# capacitance or fanout limit, or the clock sink bound below, it runs a
# pass in the first such mode that repairs, routes and repairs antennas as
# the ECO's last pass does, and times every mode again. In run pass19 the
# antenna rounds of the last pass rerouted two repeater nets on the
# threshold-to-offset paths (0.01 to 0.19 pF), and nothing timed the
# result: func setup went from met to -0.409 ns.
set eco_close_passes 3

# Clock sink slew bound at ss, in ns, for sign-off's clock pin slew limit
# of 150 ps at tt: on pass19's database the two sinks that sign-off read at
# 199 ps at tt read 353 ps at ss, and no sink at or below 220 ps at ss
# failed.
set eco_clock_slew 0.25

# Guides longer than this many times a net's pin span (plus the ECO's
# detour length) count as a detour for a net on a failing setup path in a
# closing pass
set eco_close_detour_ratio 1.5

# Capture skew of closing passes: the clock buffer (a clkbuf_2 on the tree
# read 0.25 ns at ss into a gate copy), the setup slack at ss that a
# register's own paths out need, and the hold slack at ff that its inputs
# need (ns); repair_timing then meets what the buffer's delay leaves
set eco_skew_cell   sky130_fd_sc_hd__clkbuf_2
set eco_skew_out    0.25
set eco_skew_hold   0.2
# Room in ns that a capture skew buffer leaves under the domain's skew
# target, for routing its new leaf net
set eco_skew_margin 0.05
