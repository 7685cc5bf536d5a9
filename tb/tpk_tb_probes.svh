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
            if (latency > CORRECTOR_BOUND)
                fail($sformatf("corrector took %0d cycles from the FIFO read to slot_valid", latency));
        end
        if (dut.u_corrector.fifo_read && dut.u_corrector.enable)
            corrector_reads.push_back(corrector_cycle);
    end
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
