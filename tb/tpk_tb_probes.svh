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
