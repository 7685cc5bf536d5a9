# ----------------------------------------------------------------------------
# tpk_crossings.sdc    Clock domain crossing bounds
# ----------------------------------------------------------------------------
# Sourced by the func and capture mode files. host_clock names the clock of
# the hclk domain in the mode (hclk, or scan_clk in capture). Every crossing
# is bounded to 10 ns, no more than the shorter period of the two clocks that
# meet, with clock latency left out, and has no hold check.

# ============================================================================
# tdc_clk to core_clk: tag FIFO
# ============================================================================
# Gray write pointer into u_write_pointer_sync; overflow count and channel
# reject count, both Gray coded, into u_overflow_sync and u_reject_sync;
# clear acknowledge and the TDC reset level into u_read_control_sync
set tdc_to_core_syncs [get_pins {u_tag_fifo.u_write_pointer_sync.stage1*/D
                                 u_tag_fifo.u_overflow_sync.stage1*/D
                                 u_tag_fifo.u_reject_sync.stage1*/D
                                 u_tag_fifo.u_read_control_sync.stage1*/D}]
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks tdc_clk] -to $tdc_to_core_syncs
set_false_path -hold -from [get_clocks tdc_clk] -to $tdc_to_core_syncs

# Release of u_read_reset, which clears the count synchronizers while the
# TDC domain is in reset
set tdc_to_core_resets [get_pins u_tag_fifo.u_read_reset.stage*/RESET_B]
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks tdc_clk] -to $tdc_to_core_resets
set_false_path -hold -from [get_clocks tdc_clk] -to $tdc_to_core_resets

# FIFO words are written on tdc_clk and read on core_clk only after
# u_write_pointer_sync shows them written, so they are stable when sampled.
# This bound covers them and every other tdc_clk to core_clk path.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks tdc_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks tdc_clk] -to [get_clocks core_clk]

# ============================================================================
# core_clk to tdc_clk: tag FIFO and tag input
# ============================================================================
# Gray read pointer into u_read_pointer_sync; histogram clear done into
# u_ready_sync of the tag input; clear command into u_write_control_sync
set core_to_tdc_syncs [get_pins {u_tag_fifo.u_read_pointer_sync.stage1*/D
                                 u_tag_input.u_ready_sync.stage1*/D
                                 u_tag_fifo.u_write_control_sync.stage1*/D}]
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks core_clk] -to $core_to_tdc_syncs
set_false_path -hold -from [get_clocks core_clk] -to $core_to_tdc_syncs

# ============================================================================
# hclk domain to core_clk: host bridge
# ============================================================================
# Request toggle into u_request_sync; hclk end up into u_core_link_reset
set host_to_core_syncs [get_pins {u_bridge.u_request_sync.stage1*/D
                                  u_bridge.u_core_link_reset.stage1*/D}]
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks $host_clock] -to $host_to_core_syncs
set_false_path -hold -from [get_clocks $host_clock] -to $host_to_core_syncs

# Request address, direction and write data are held on the hclk side from
# before the request toggles until the acknowledge returns, so the core end
# samples them stable once u_request_sync has passed the toggle. This bound
# covers them and every other hclk domain to core_clk path.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks $host_clock] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks $host_clock] -to [get_clocks core_clk]

# ============================================================================
# core_clk to hclk domain: host bridge
# ============================================================================
# Acknowledge toggle into u_acknowledge_sync; core end up and core end
# cleared into u_link_sync and u_cleared_sync; core link reset into
# u_hclk_link_reset
set core_to_host_syncs [get_pins {u_bridge.u_acknowledge_sync.stage1*/D
                                  u_bridge.u_link_sync.stage1*/D
                                  u_bridge.u_cleared_sync.stage1*/D
                                  u_bridge.u_hclk_link_reset.stage1*/D}]
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks core_clk] -to $core_to_host_syncs
set_false_path -hold -from [get_clocks core_clk] -to $core_to_host_syncs

# Read data and error are core registers, loaded when a request is served and
# held until the next one, so the AHB slave samples them stable once
# u_acknowledge_sync has passed the toggle. This bound covers them and every
# other core_clk to hclk domain path.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks $host_clock]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks $host_clock]
