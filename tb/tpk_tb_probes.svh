// ----------------------------------------------------------------------------
// tpk_tb_probes.svh    White-box probes of the tpk testbench
// ----------------------------------------------------------------------------

// These reach inside dut, so they are compiled only with TPK_PROBES and run
// on the RTL alone. The netlists simulated for gate and mutant runs have
// other instance names, and the bench itself must keep to the ports there.

// ----------------------------------------------------------------------------
// Corrector latency
// ----------------------------------------------------------------------------

localparam int CORRECTOR_BOUND = 9;

// A lower limit from +corrector_bound shows that the check can fail
int     corrector_bound = CORRECTOR_BOUND;
longint corrector_cycle = 0;
longint corrector_reads [$];
int     corrector_latency_max = 0;
int     corrector_tags = 0;

// Every tag taken from the FIFO while enabled leaves the last stage as
// exactly one of slot_valid, a window drop, a range drop or a beacon. Both
// ends are sampled before the edge, so the difference counts the cycles from
// the FIFO read to the one that loads slot_number.
always @(posedge dut.u_corrector.clk or negedge dut.u_corrector.rst_n) begin
    longint latency;
    if (!dut.u_corrector.rst_n) begin
        corrector_reads.delete();
    end else begin
        corrector_cycle++;
        if (dut.u_corrector.slot_valid | dut.u_corrector.count_window_drop
            | dut.u_corrector.count_range_drop | dut.u_corrector.count_beacon) begin
            if (corrector_reads.size() == 0)
                fail("corrector result with no FIFO read before it");
            latency = corrector_cycle - corrector_reads.pop_front();
            corrector_tags++;
            if (latency > corrector_latency_max)
                corrector_latency_max = int'(latency);
            if (latency > corrector_bound)
                fail($sformatf("corrector took %0d cycles from the FIFO read to slot_valid", latency));
        end
        if (dut.u_corrector.fifo_read && dut.u_corrector.enable)
            corrector_reads.push_back(corrector_cycle);
    end
end

initial begin
    if ($value$plusargs("corrector_bound=%d", corrector_bound))
        $display("corrector: limit set to %0d cycles", corrector_bound);
end

task automatic report_corrector_latency();
    if (corrector_tags == 0)
        fail("no tag passed the corrector, so its latency was not measured");
    $display("FIGURE corrector_latency_cycles %0d", corrector_latency_max);
    $display("corrector: %0d tags, at most %0d cycles from the FIFO read to slot_valid",
             corrector_tags, corrector_latency_max);
endtask

// ----------------------------------------------------------------------------
// Histogram counts near 2^32
// ----------------------------------------------------------------------------

// The macros are written directly, with no access from the design in the
// same cycle. Bank A is written while it fills but before its first tag, and
// bank B while it waits ready for swap 1.
task automatic preload_bank(input string block, input bit bank);
    logic [31:0] count;
    @(negedge core_clk);
    for (int bin = 0; bin < 1024; bin++) begin
        count = block_word(block, bin)[31:0];
        if (count == 0)
            continue;
        case ({bank, bin >= 512})
            2'b00: dut.u_histogram.hist_a0.u_macro.mem[bin % 512] = count;
            2'b01: dut.u_histogram.hist_a1.u_macro.mem[bin % 512] = count;
            2'b10: dut.u_histogram.hist_b0.u_macro.mem[bin % 512] = count;
            default: dut.u_histogram.hist_b1.u_macro.mem[bin % 512] = count;
        endcase
    end
endtask

task automatic test_saturation();
    longint swap1;
    longint swap2;
    watchdog_us = 800.0;
    start_up();
    apply_coefficients("0");
    preload_bank("P1A_", 1'b0);
    preload_bank("P2B_", 1'b1);
    reg_write(DWELL_ADDR, 32'd200);
    reg_write(CTRL_ADDR, CTRL_ENABLE);
    send_named("SAB_");
    wait_named("SAB_");

    // bank A held at swap 1 while bank B fills
    reg_write(CTRL_ADDR, CTRL_ENABLE | CTRL_SEARCH | CTRL_HOLD);
    wait_swap(1, swap1);
    wait_status(STATUS_HOLD_GRANTED, 1'b1, "hold granted at swap 1", 2.0);
    hist_compare("H1A_", 64, "bank A counts near 2^32");
    reg_write(CTRL_ADDR, CTRL_ENABLE | CTRL_SEARCH);
    send_named("SBB_");
    wait_named("SBB_");

    // bank B held at swap 2, after the search and clear of bank A
    wait_idle_state(IDLE_CLEAR, "clear after search 1", 500.0);
    reg_write(CTRL_ADDR, CTRL_ENABLE | CTRL_SEARCH | CTRL_HOLD);
    wait_swap(2, swap2);
    wait_status(STATUS_HOLD_GRANTED, 1'b1, "hold granted at swap 2", 2.0);
    hist_compare("H2B_", 64, "bank B counts near 2^32");
    reg_write(CTRL_ADDR, CTRL_ENABLE);
    check_counters("X.");
endtask

// ----------------------------------------------------------------------------
// Count reads after a TDC reset
// ----------------------------------------------------------------------------

real   tdc_fall_time = -1.0;
bit    tdc_counts_clear = 1'b0;
int    tdc_edges_after_fall = 0;
int    tdc_zero_captures = 0;
int    tdc_early_captures = 0;
bit    tdc_capture_pending = 1'b0;
int    tdc_capture_edge = 0;
string tdc_capture_name = "";

always @(negedge tdc_rst_n) begin
    tdc_fall_time = $realtime;
    tdc_counts_clear = 1'b1;
    tdc_edges_after_fall = 0;
end

// The register file loads access_rdata at the core edge where access_valid
// is high, and the bench sees the value only after the bridge returns it.
// From the fall of tdc_rst_n until a tag is rejected or lost after its rise,
// a CHANNEL_REJECTS or FIFO_OVERFLOWS read taken at such an edge must be 0.
// An edge at the same instant as the fall is not after it and is skipped.
always @(posedge dut.u_registers.clk) begin
    if (tdc_rst_n === 1'b1 && (dut.u_tag_fifo.reject_count_gray != 16'h0
                               || dut.u_tag_fifo.overflow_count_gray != 16'h0))
        tdc_counts_clear = 1'b0;
    if (tdc_counts_clear && $realtime > tdc_fall_time) begin
        tdc_edges_after_fall++;
        if (dut.u_registers.rst_n && dut.u_registers.access_valid && !dut.u_registers.write
            && dut.u_registers.address inside {CHANNEL_REJECTS_ADDR[15:2], FIFO_OVERFLOWS_ADDR[15:2]}) begin
            tdc_capture_pending = 1'b1;
            tdc_capture_edge = tdc_edges_after_fall;
            tdc_capture_name = dut.u_registers.address == CHANNEL_REJECTS_ADDR[15:2]
                             ? "CHANNEL_REJECTS" : "FIFO_OVERFLOWS";
        end
    end
end

// Taken value, read after the edge
always @(negedge dut.u_registers.clk) begin
    if (tdc_capture_pending) begin
        tdc_capture_pending = 1'b0;
        tdc_zero_captures++;
        if (tdc_capture_edge <= 2)
            tdc_early_captures++;
        if (dut.u_registers.access_rdata !== 32'h0)
            fail($sformatf("%s taken as %0d at core edge %0d after the TDC reset fall (%0.1f ns)",
                           tdc_capture_name, dut.u_registers.access_rdata, tdc_capture_edge,
                           $realtime - tdc_fall_time));
    end
end

final
    $display("tdc reset: %0d count reads taken after the fall, %0d of them at the first or second core edge",
             tdc_zero_captures, tdc_early_captures);

// ----------------------------------------------------------------------------
// Reset crossings
// ----------------------------------------------------------------------------

localparam int CROSSING_ROWS = 8;
localparam int TDC_DOMAIN    = 0;
localparam int CORE_DOMAIN   = 1;
localparam int HCLK_DOMAIN   = 2;

bit    crossing_armed = 1'b0;
string crossing_name      [CROSSING_ROWS];
string crossing_clock     [CROSSING_ROWS];
real   crossing_edge      [CROSSING_ROWS];
bit    crossing_held      [CROSSING_ROWS];
int    crossing_checked   [CROSSING_ROWS];
int    crossing_exempt    [CROSSING_ROWS];
int    crossing_far       [CROSSING_ROWS];
int    crossing_off_edge  [CROSSING_ROWS];
int    crossing_failures = 0;
string crossing_event = "no reset";

initial begin
    for (int row = 0; row < CROSSING_ROWS; row++) begin
        crossing_edge[row] = -1.0;
        crossing_held[row] = 1'b0;
        crossing_checked[row] = 0;
        crossing_exempt[row] = 0;
        crossing_far[row] = 0;
        crossing_off_edge[row] = 0;
    end
end

function automatic bit domain_in_reset(input int domain);
    case (domain)
        TDC_DOMAIN:  return tdc_rst_n !== 1'b1;
        CORE_DOMAIN: return core_rst_n !== 1'b1;
        default:     return hresetn !== 1'b1;
    endcase
endfunction

// A change passes when a rising edge of the receiving clock fell in the same
// time step. While the receiving domain's own reset is low its flops are
// cleared anyway, so a change then is counted but not checked. A change under
// another domain's reset is counted apart, so that a row which never saw one
// is reported as untested.
task automatic crossing_check(input int row, input int domain, input real change,
                              input bit own_reset, input string value);
    if (own_reset || domain_in_reset(domain)) begin
        crossing_exempt[row]++;
        return;
    end
    crossing_checked[row]++;
    for (int other = TDC_DOMAIN; other <= HCLK_DOMAIN; other++)
        if (other != domain && domain_in_reset(other)) begin
            crossing_far[row]++;
            break;
        end
    if (crossing_edge[row] == change)
        return;
    crossing_off_edge[row]++;
    crossing_failures++;
    if (crossing_off_edge[row] <= 4)
        $display("%0t CROSSING FAIL: %s changed to %s at %0.3f ns, %0.3f ns after a rising edge of %s (%s)",
                 $time, crossing_name[row], value, change, change - crossing_edge[row],
                 crossing_clock[row], crossing_event);
endtask

// Each change is judged 1 ps later, once every process of its time step has
// run. A data row is checked only when its qualifier was 1 in the cycle of
// the change or is 1 after it, since the edge can then take either value.
`define TPK_CROSSING(row, net, clock, domain, qualifier) \
    initial crossing_name[row] = `"net`"; \
    initial crossing_clock[row] = `"clock`"; \
    always @(posedge clock) begin \
        crossing_edge[row] = $realtime; \
        #0.001; \
        crossing_held[row] = (qualifier); \
    end \
    always @(net) begin \
        real change; \
        bit own_reset; \
        change = $realtime; \
        own_reset = domain_in_reset(domain); \
        #0.001; \
        if (crossing_armed && (crossing_held[row] || (qualifier))) \
            crossing_check(row, domain, change, own_reset, $sformatf("%0h", net)); \
    end

// Link resets, then the nets that the far side samples through them
`TPK_CROSSING(0, dut.core_link_rst_n,             dut.u_registers.clk,      CORE_DOMAIN, 1'b1)
`TPK_CROSSING(1, dut.u_bridge.hclk_link_rst_n,    dut.u_bridge.hclk,        HCLK_DOMAIN, 1'b1)
`TPK_CROSSING(2, dut.u_tag_fifo.read_link_rst_n,  dut.u_tag_fifo.read_clk,  CORE_DOMAIN, 1'b1)
`TPK_CROSSING(3, dut.u_tag_fifo.write_link_rst_n, dut.u_tag_fifo.write_clk, TDC_DOMAIN,  1'b1)
`TPK_CROSSING(4, dut.u_corrector.fifo_valid,      dut.u_corrector.clk,      CORE_DOMAIN, 1'b1)
`TPK_CROSSING(5, dut.u_corrector.fifo_data,       dut.u_corrector.clk,      CORE_DOMAIN, dut.u_corrector.fifo_valid)
`TPK_CROSSING(6, dut.u_tag_input.reject,          dut.u_tag_input.clk,      TDC_DOMAIN,  1'b1)
`TPK_CROSSING(7, dut.u_tag_fifo.overflow,         dut.u_tag_fifo.write_clk, TDC_DOMAIN,  1'b1)

`undef TPK_CROSSING

task automatic report_crossings();
    $display("%-34s %-10s %-10s %-10s %s", "crossing net", "checked", "far reset", "own reset",
             "off edge");
    for (int row = 0; row < CROSSING_ROWS; row++)
        $display("%-34s %-10d %-10d %-10d %0d", crossing_name[row], crossing_checked[row],
                 crossing_far[row], crossing_exempt[row], crossing_off_edge[row]);
    for (int row = 0; row < CROSSING_ROWS; row++)
        if (crossing_far[row] == 0)
            fail($sformatf("%s never changed under another domain's reset, so it was not checked",
                           crossing_name[row]));
    if (crossing_failures != 0) begin
        string nets;
        nets = "";
        for (int row = 0; row < CROSSING_ROWS; row++)
            if (crossing_off_edge[row] != 0)
                nets = {nets, nets == "" ? "" : ", ", crossing_name[row]};
        fail($sformatf("%0d changes of reset crossing nets off the receiving clock edge (%s)",
                       crossing_failures, nets));
    end
endtask

// ----------------------------------------------------------------------------
// Single-domain resets at random phases
// ----------------------------------------------------------------------------

typedef enum int {STREAM_MIXED, STREAM_REJECTS, STREAM_FLOOD} stream_mode_t;

int unsigned  phase_seed = 1;
int unsigned  phase_state = 1;
int           phase_rounds = 8;
bit           phase_traffic = 1'b0;
stream_mode_t phase_stream = STREAM_MIXED;
real          phase_tdc_edge = 0.0;
real          phase_core_edge = 0.0;
real          phase_hclk_edge = 0.0;
int           phase_resets = 0;
int           phase_host_busy = 0;

always @(posedge tdc_clk)  phase_tdc_edge = $realtime;
always @(posedge core_clk) phase_core_edge = $realtime;
always @(posedge hclk)     phase_hclk_edge = $realtime;

// xorshift32, so a seed gives the same phases on any simulator
function automatic int unsigned phase_random(input int unsigned limit);
    phase_state ^= phase_state << 13;
    phase_state ^= phase_state >> 17;
    phase_state ^= phase_state << 5;
    return phase_state % limit;
endfunction

// Delay in whole picoseconds, at least 1 ps and less than the limit
task automatic phase_delay(input real limit_ns);
    #(real'(1 + phase_random($rtoi(limit_ns * 1000.0) - 1)) / 1000.0);
endtask

// Every tag is out of range, so it is dropped whatever the coefficients and
// no record is expected. In the mixed stream, bursts at one tag per TDC cycle
// outrun the 80 Mtag/s drain, and the sparse stretches carry rejected tags.
task automatic phase_tags();
    logic [2:0] channel;
    int         stretch;
    bit         burst;
    stretch = 0;
    burst = 1'b0;
    while (phase_traffic) begin
        @(negedge tdc_clk);
        if (stretch == 0) begin
            burst = !burst;
            stretch = burst ? 200 + int'(phase_random(200)) : 100 + int'(phase_random(100));
        end
        stretch--;

        case (phase_stream)
            STREAM_REJECTS: tag_valid = 1'b1;
            STREAM_FLOOD:   tag_valid = 1'b1;
            default:        tag_valid = burst || phase_random(2) == 0;
        endcase
        if (phase_stream == STREAM_REJECTS
            || (phase_stream == STREAM_MIXED && !burst && phase_random(2) == 0))
            channel = 3'(5 + phase_random(3));
        else
            channel = 3'(phase_random(4));
        tag_data = {channel, 36'h4_0000_0000 + 36'(tdc_cycles), 9'(phase_random(418))};
    end
    @(negedge tdc_clk);
    tag_valid = 1'b0;
endtask

// CTRL is written again and again because a core reset clears it
task automatic phase_host();
    logic [31:0] data;
    bit          error;
    while (phase_traffic) begin
        ahb_write(CTRL_ADDR, CTRL_ENABLE, error);
        ahb_write(THRESHOLD_ADDR, phase_random(32'hFFFF_FFFF), error);
        ahb_read(THRESHOLD_ADDR, data, error);
        ahb_read(TAGS_IN_ADDR, data, error);
        ahb_read(CHANNEL_REJECTS_ADDR, data, error);
        ahb_write(PATTERN_ADDR + 16'(phase_random(32) * 4), phase_random(32'hFFFF_FFFF), error);
        ahb_read(FIFO_OVERFLOWS_ADDR, data, error);
        ahb_read(STATUS_ADDR, data, error);
    end
endtask

// The reset falls at a random picosecond of a cycle of the named clock in
// which the traffic condition holds, and it rises at a random picosecond too.
// The 120 ns hold is above the 100 ns minimum.
task automatic phase_reset(input int round_index, input int domain, input stream_mode_t stream);
    string name;
    string situation;
    real   period;
    real   start;
    real   fall;
    bit    found;

    phase_stream = stream;
    wait_us(1.0);
    phase_delay(1000.0);

    // Traffic condition
    start = $realtime;
    found = 1'b0;
    while (!found) begin
        case (domain)
            TDC_DOMAIN: begin
                @(posedge core_clk);
                #0.001;
                found = dut.u_corrector.fifo_valid === 1'b1;
                period = core_period;
                situation = "tags in the FIFO";
            end
            HCLK_DOMAIN: begin
                @(posedge hclk);
                #0.001;
                found = hreadyout === 1'b0;
                period = hclk_period;
                situation = "a transfer waiting";
            end
            default: begin
                @(posedge tdc_clk);
                #0.001;
                found = stream == STREAM_REJECTS ? dut.u_tag_input.reject === 1'b1
                                                 : dut.u_tag_fifo.overflow === 1'b1;
                period = tdc_period;
                situation = stream == STREAM_REJECTS ? "a tag rejected" : "a tag lost to a full FIFO";
            end
        endcase
        if ($realtime - start > 20000.0)
            fail($sformatf("round %0d: no cycle with %s in 20 us", round_index, situation));
    end
    phase_delay(period - 0.002);

    // Fall
    fall = $realtime;
    name = domain == TDC_DOMAIN ? "tdc_rst_n" : domain == CORE_DOMAIN ? "core_rst_n" : "hresetn";
    crossing_event = $sformatf("round %0d, %s fall at %0.3f ns", round_index, name, fall);
    phase_resets++;
    if (hreadyout === 1'b0)
        phase_host_busy++;
    $display("%0t reset phases: round %0d %s falls with %s, %0.3f ns after tdc_clk, %0.3f after core_clk, %0.3f after hclk",
             $time, round_index, name, situation, fall - phase_tdc_edge, fall - phase_core_edge,
             fall - phase_hclk_edge);
    case (domain)
        TDC_DOMAIN:  tdc_rst_n = 1'b0;
        CORE_DOMAIN: core_rst_n = 1'b0;
        default:     hresetn = 1'b0;
    endcase

    // Rise
    #120.0;
    phase_delay(50.0);
    phase_stream = STREAM_MIXED;
    crossing_event = $sformatf("round %0d, %s rise at %0.3f ns", round_index, name, $realtime);
    case (domain)
        TDC_DOMAIN:  tdc_rst_n = 1'b1;
        CORE_DOMAIN: core_rst_n = 1'b1;
        default:     hresetn = 1'b1;
    endcase

    // Tags wait for the 512-cycle histogram clear after a core reset
    wait_us(domain == CORE_DOMAIN ? 8.0 : 1.0);
    crossing_event = "no reset";
endtask

task automatic test_reset_phases();
    logic [31:0] data;
    if ($value$plusargs("phase_rounds=%d", phase_rounds) && phase_rounds < 1)
        fail("phase_rounds must be at least 1");
    watchdog_us = 20.0 + 40.0 * phase_rounds;
    if ($value$plusargs("seed=%d", phase_seed))
        phase_state = phase_seed ^ 32'h9E37_79B9;
    if (phase_state == 0)
        phase_state = 1;
    $display("reset phases: seed %0d, %0d rounds", phase_seed, phase_rounds);

    start_up();
    reg_write(CTRL_ADDR, CTRL_ENABLE);
    crossing_armed = 1'b1;
    phase_traffic = 1'b1;
    fork
        phase_tags();
        phase_host();
        begin
            for (int round_index = 0; round_index < phase_rounds; round_index++) begin
                phase_reset(round_index, TDC_DOMAIN, STREAM_MIXED);
                phase_reset(round_index, HCLK_DOMAIN, STREAM_MIXED);
                phase_reset(round_index, CORE_DOMAIN, STREAM_REJECTS);
                phase_reset(round_index, CORE_DOMAIN, STREAM_FLOOD);
            end
            phase_traffic = 1'b0;
        end
    join
    crossing_armed = 1'b0;

    $display("reset phases: %0d resets in mid-traffic, %0d with a host transfer waiting",
             phase_resets, phase_host_busy);
    report_crossings();

    // Tags taken again after the last core reset
    wait_bridge();
    reg_read(TAGS_IN_ADDR, data);
    if (data == 0)
        fail("no tag taken after the last core reset");
endtask
