// ----------------------------------------------------------------------------
// tpk_tb_tests.svh    Test sequences of the tpk testbench
// ----------------------------------------------------------------------------

// The Specification bounds only the corrector (9 core cycles). The other
// stages add about 10 core cycles: two tdc_clk stages at the input, about
// three core cycles of pointer synchronization, one sorter cycle with FLUSH
// at 0, the queue and frame buffer write, the drain read and the output FIFO.
// 32 core cycles (400 ns) from tag_valid to rec_valid leaves margin for that.
localparam int LATENCY_BOUND = 32;

localparam int SEARCH_BOUND = 32768;

// Swap to result is ceil(1024 / LANES) x 512 + LANES + 8 for LANES 17 to 48.
function automatic bit valid_search_cycles(input int cycles);
    for (int lanes = 17; lanes <= 48; lanes++)
        if (cycles == ((1024 + lanes - 1) / lanes) * 512 + lanes + 8)
            return 1'b1;
    return 1'b0;
endfunction

// ----------------------------------------------------------------------------
// Sustained workload
// ----------------------------------------------------------------------------

task automatic test_workload();
    real window_us;
    watchdog_us = 1000.0;
    start_up();
    apply_coefficients("0");
    reg_write(WINDOW_ADDR, value("WIN_")[31:0]);
    reg_write(THRESHOLD_ADDR, 32'hFFFF_FFFF);
    reg_write(DWELL_ADDR, value("DWEL")[31:0]);
    reg_write(CTRL_ADDR, CTRL_ENABLE | CTRL_SEARCH);

    send_batch(1);
    wait_records(1);

    check_counters("X.");
    reg_expect(PACK_DROPS_ADDR, 32'h0, "PACK_DROPS");
    check_records_out(record_count, "after the workload");
    expect_tdc_counter(FIFO_OVERFLOWS_ADDR, 0, "FIFO_OVERFLOWS");
    expect_tdc_counter(CHANNEL_REJECTS_ADDR, 0, "CHANNEL_REJECTS");
    reg_expect(OFFSET_ADDR, 32'h0, "OFFSET");

    window_us = (last_record_time - first_record_time) / 1000.0;
    $display("FIGURE tags_per_us %0.2f", real'(records_received - 1) / window_us);
    $display("FIGURE workload_start_ns %0d", longint'(first_record_time));
    $display("FIGURE workload_end_ns %0d", longint'(last_record_time));
    $display("workload: %0d records in %0.2f us", records_received, window_us);
endtask

// ----------------------------------------------------------------------------
// Register map, AHB responses, latency and corrector corners
// ----------------------------------------------------------------------------

task automatic check_idle_transfer(input logic [1:0] trans);
    @(negedge hclk);
    hsel = 1'b1;
    haddr = THRESHOLD_ADDR;
    hwrite = 1'b1;
    hsize = 3'd2;
    htrans = trans;
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = 32'hBAD0_0000;
    if (hreadyout !== 1'b1 || hresp !== 1'b0)
        fail($sformatf("htrans %0d did not get a zero-wait OKAY", trans));
    ahb_last_return = $realtime;
endtask

task automatic check_register_map();
    logic [31:0] data;
    logic [15:0] unmapped [0:10];
    bit error;

    // reset values
    reg_expect(ID_ADDR, 32'h5450_4B01, "ID");
    reg_expect(CTRL_ADDR, 32'h0, "CTRL after reset");
    reg_expect(STATUS_ADDR, 32'h1, "STATUS after reset");
    reg_expect(WINDOW_ADDR, 32'h0000_FF00, "WINDOW after reset");
    reg_expect(LOOP_ADDR, 32'h0010_0280, "LOOP after reset");
    reg_expect(DWELL_ADDR, 32'h0001_0000, "DWELL after reset");
    reg_expect(THRESHOLD_ADDR, 32'h0, "THRESHOLD after reset");
    reg_expect(LOCK_COUNT_ADDR, 32'h2, "LOCK_COUNT after reset");
    reg_expect(FLUSH_ADDR, 32'h40, "FLUSH after reset");
    for (int address = 'h10; address <= 'h28; address += 4)
        reg_expect(16'(address), 32'h0, "coefficient after reset");
    for (int address = 'h80; address <= 'hB8; address += 4)
        reg_expect(16'(address), 32'h0, "counter or result after reset");
    for (int index = 0; index < 32; index++)
        reg_expect(PATTERN_ADDR + 16'(index * 4), 32'h0, "PATTERN after reset");

    // writable fields
    reg_write(CTRL_ADDR, 32'hFFFF_FFE0);
    reg_expect(CTRL_ADDR, 32'h0, "CTRL unused bits");
    reg_write(WINDOW_ADDR, 32'hFFFF_FFFF);
    reg_expect(WINDOW_ADDR, 32'h0000_FFFF, "WINDOW mask");
    reg_write(LOOP_ADDR, 32'hFFFF_FFFF);
    reg_expect(LOOP_ADDR, 32'h003F_3FFF, "LOOP mask");
    reg_write(DWELL_ADDR, 32'hFFFF_FFFF);
    reg_expect(DWELL_ADDR, 32'hFFFF_FFFF, "DWELL");
    reg_write(THRESHOLD_ADDR, 32'hFFFF_FFFF);
    reg_expect(THRESHOLD_ADDR, 32'hFFFF_FFFF, "THRESHOLD");
    reg_write(LOCK_COUNT_ADDR, 32'hFFFF_FFFF);
    reg_expect(LOCK_COUNT_ADDR, 32'hF, "LOCK_COUNT mask");
    reg_write(FLUSH_ADDR, 32'hFFFF_FFFF);
    reg_expect(FLUSH_ADDR, 32'hFFFF, "FLUSH mask");
    reg_write(WINDOW_ADDR, 32'h5A5A_A5C3);
    reg_expect(WINDOW_ADDR, 32'h0000_A5C3, "WINDOW pattern");
    reg_write(LOOP_ADDR, 32'hA5A5_5A5A);
    reg_expect(LOOP_ADDR, 32'h0025_1A5A, "LOOP pattern");
    reg_write(DWELL_ADDR, 32'h1234_5678);
    reg_expect(DWELL_ADDR, 32'h1234_5678, "DWELL pattern");
    reg_write(LOCK_COUNT_ADDR, 32'h5);
    reg_expect(LOCK_COUNT_ADDR, 32'h5, "LOCK_COUNT pattern");
    reg_write(FLUSH_ADDR, 32'h0000_1234);
    reg_expect(FLUSH_ADDR, 32'h0000_1234, "FLUSH pattern");
    reg_write(WINDOW_ADDR, 32'h0000_FF00);
    reg_write(LOOP_ADDR, 32'h0010_0280);
    reg_write(DWELL_ADDR, 32'h0001_0000);
    reg_write(LOCK_COUNT_ADDR, 32'h2);
    reg_write(FLUSH_ADDR, 32'h40);
    for (int index = 0; index < 32; index++)
        reg_write(PATTERN_ADDR + 16'(index * 4), 32'h1357_9BDF ^ (32'h0101_0101 * index));
    for (int index = 0; index < 32; index++)
        reg_expect(PATTERN_ADDR + 16'(index * 4), 32'h1357_9BDF ^ (32'h0101_0101 * index),
                   "PATTERN write");

    // staging set is read back only after COEF_APPLY
    reg_write(A0_LO_ADDR, 32'hFFFF_FFFF);
    reg_write(A0_HI_ADDR, 32'hFFFF_FFFE);
    reg_write(A1_ADDR, 32'h8765_4321);
    reg_write(A2_ADDR, 32'h8000_0001);
    reg_write(EPOCH_COARSE_LO_ADDR, 32'hFFFF_FFFF);
    reg_write(EPOCH_COARSE_HI_ADDR, 32'hFFFF_FFFF);
    reg_write(EPOCH_FINE_ADDR, 32'hFFFF_FFFF);
    reg_expect(A1_ADDR, 32'h0, "A1 before COEF_APPLY");
    reg_write(COEF_APPLY_ADDR, 32'h0);
    reg_expect(A1_ADDR, 32'h0, "A1 after COEF_APPLY written with 0");
    reg_expect(COEF_APPLY_ADDR, 32'h0, "COEF_APPLY read");
    reg_write(COEF_APPLY_ADDR, 32'h1);
    reg_expect(A0_LO_ADDR, 32'hFFFF_FFFF, "A0_LO after COEF_APPLY");
    reg_expect(A0_HI_ADDR, 32'hFFFF_FFFE, "A0_HI after COEF_APPLY");
    reg_expect(A1_ADDR, 32'h8765_4321, "A1 after COEF_APPLY");
    reg_expect(A2_ADDR, 32'h8000_0001, "A2 after COEF_APPLY");
    reg_expect(EPOCH_COARSE_LO_ADDR, 32'hFFFF_FFFF, "EPOCH_COARSE_LO after COEF_APPLY");
    reg_expect(EPOCH_COARSE_HI_ADDR, 32'hF, "EPOCH_COARSE_HI mask");
    reg_expect(EPOCH_FINE_ADDR, 32'h1FF, "EPOCH_FINE mask");
    reg_expect(STATUS_ADDR, 32'h1, "STATUS after COEF_APPLY");

    // read-only registers ignore writes
    reg_write(ID_ADDR, 32'h0);
    reg_write(STATUS_ADDR, 32'hFF);
    reg_write(TAGS_IN_ADDR, 32'h5);
    reg_write(RESULT_ADDR, 32'h3FF);
    reg_write(OFFSET_ADDR, 32'h155);
    reg_write(SWAP_COUNT_ADDR, 32'h7);
    reg_expect(ID_ADDR, 32'h5450_4B01, "ID after write");
    reg_expect(STATUS_ADDR, 32'h1, "STATUS after write");
    reg_expect(TAGS_IN_ADDR, 32'h0, "TAGS_IN after write");
    reg_expect(RESULT_ADDR, 32'h0, "RESULT after write");
    reg_expect(OFFSET_ADDR, 32'h0, "OFFSET after write");
    reg_expect(SWAP_COUNT_ADDR, 32'h0, "SWAP_COUNT after write");

    // ERROR responses
    unmapped = '{16'h002C, 16'h0048, 16'h007C, 16'h00BC, 16'h00FC, 16'h0180, 16'h0800,
                 16'h0FFC, 16'h2000, 16'h8000, 16'hFFFC};
    foreach (unmapped[index]) begin
        expect_error_read(unmapped[index], "unmapped address");
        expect_error_write(unmapped[index], 32'h1, "unmapped address");
    end
    for (int size = 0; size < 8; size++) begin
        if (size == 2)
            continue;
        ahb_transfer(1'b0, THRESHOLD_ADDR, 32'h0, 3'(size), 2'b10, data, error);
        if (!error)
            fail($sformatf("hsize %0d read got OKAY", size));
        ahb_transfer(1'b1, THRESHOLD_ADDR, 32'h99, 3'(size), 2'b10, data, error);
        if (!error)
            fail($sformatf("hsize %0d write got OKAY", size));
    end
    expect_error_read(16'h003E, "unaligned address");
    expect_error_write(16'h003D, 32'h99, "unaligned address");
    expect_error_read(HIST_ADDR + 16'h10, "HIST read without a grant");
    reg_write(HIST_ADDR + 16'h10, 32'h1234_5678);
    reg_expect(THRESHOLD_ADDR, 32'hFFFF_FFFF, "THRESHOLD after rejected writes");

    // IDLE and BUSY, SEQ, and transfers that must not be taken
    check_idle_transfer(2'b00);
    check_idle_transfer(2'b01);
    ahb_transfer(1'b1, THRESHOLD_ADDR, 32'h0000_0077, 3'd2, 2'b11, data, error);
    if (error)
        fail("SEQ write got ERROR");
    reg_expect(THRESHOLD_ADDR, 32'h77, "THRESHOLD after a SEQ write");
    @(negedge hclk);
    hready_forced = 1'b1;
    hready_force_value = 1'b0;
    hsel = 1'b1;
    haddr = THRESHOLD_ADDR;
    hwrite = 1'b1;
    htrans = 2'b10;
    hsize = 3'd2;
    repeat (2) @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = 32'hDEAD_0001;
    hready_force_value = 1'b1;
    @(negedge hclk);
    hready_forced = 1'b0;
    hsel = 1'b0;
    haddr = THRESHOLD_ADDR;
    htrans = 2'b10;
    hwrite = 1'b1;
    @(negedge hclk);
    htrans = 2'b00;
    hwdata = 32'hDEAD_0002;
    @(negedge hclk);
    if (hreadyout !== 1'b1 || hresp !== 1'b0)
        fail("slave responded to transfers it must not take");
    ahb_last_return = -1.0;
    reg_expect(THRESHOLD_ADDR, 32'h77, "THRESHOLD after transfers with hready or hsel low");
    reg_write(THRESHOLD_ADDR, 32'h0);

    // PATTERN access with CTRL.search_enable set
    reg_write(CTRL_ADDR, CTRL_SEARCH);
    expect_error_read(PATTERN_ADDR + 16'h8, "PATTERN read with search_enable");
    expect_error_write(PATTERN_ADDR + 16'h8, 32'h0, "PATTERN write with search_enable");
    reg_write(CTRL_ADDR, 32'h0);
    reg_expect(PATTERN_ADDR + 16'h8, 32'h1357_9BDF ^ 32'h0202_0202, "PATTERN after rejected write");
    reg_expect(SWAP_COUNT_ADDR, 32'h0, "SWAP_COUNT after a short search_enable");
endtask

task automatic measure_latency(input int batch, input int low, input int high, output int cycles);
    real tag_edge;
    send_batch(batch);
    tag_edge = tag_time[tag_index - 1] + tdc_period / 2.0;
    wait_records(batch, 20.0);
    cycles = int'((valid_rise_time - tag_edge) / core_period + 0.999);
    $display("latency of batch %0d: %0.1f ns, %0d core cycles", batch, valid_rise_time - tag_edge,
             cycles);
    if (cycles < low || cycles > high)
        fail($sformatf("latency %0d core cycles outside %0d to %0d", cycles, low, high));
endtask

task automatic test_latency();
    int cycles;
    int worst;
    longint enabled;
    longint swap1;
    logic [31:0] status;
    watchdog_us = 600.0;
    start_up();
    check_register_map();

    apply_coefficients("0");
    reg_write(FLUSH_ADDR, 32'h0);
    reg_write(CTRL_ADDR, CTRL_ENABLE);
    worst = 0;
    for (int batch = 1; batch <= 8; batch++) begin
        measure_latency(batch, 9, LATENCY_BOUND, cycles);
        if (cycles > worst)
            worst = cycles;
        wait_us(0.37 * batch);
    end
    $display("FIGURE latency_cycles %0d", worst);
    reg_write(FLUSH_ADDR, 32'd64);
    measure_latency(9, 64 + 9, 64 + LATENCY_BOUND, cycles);
    measure_latency(10, 64 + 9, 64 + LATENCY_BOUND, cycles);

    send_named("RJB_");
    wait_named("RJB_");
    expect_tdc_counter(CHANNEL_REJECTS_ADDR, int'(value("NREJ")), "CHANNEL_REJECTS");

    reg_write(WINDOW_ADDR, value("WIN1")[31:0]);
    send_named("WB1_");
    wait_named("WB1_");
    reg_write(WINDOW_ADDR, value("WIN2")[31:0]);
    send_named("WB2_");
    wait_named("WB2_");
    reg_write(WINDOW_ADDR, 32'h0000_FF00);

    reg_write(CTRL_ADDR, 32'h0);
    send_named("OFF_");
    wait_us(3.0);
    reg_write(CTRL_ADDR, CTRL_EPOCH_AUTO);
    reg_write(CTRL_ADDR, CTRL_ENABLE | CTRL_EPOCH_AUTO);
    send_named("EAB_");
    wait_named("EAB_");
    reg_expect(EPOCH_COARSE_LO_ADDR, value("EAC_")[31:0], "EPOCH_COARSE_LO from epoch_auto");
    reg_expect(EPOCH_COARSE_HI_ADDR, {28'h0, value("EAC_")[35:32]}, "EPOCH_COARSE_HI from epoch_auto");
    reg_expect(EPOCH_FINE_ADDR, value("EAF_")[31:0], "EPOCH_FINE from epoch_auto");

    check_counters("X.");
    reg_expect(PACK_DROPS_ADDR, 32'h0, "PACK_DROPS");
    check_records_out(record_count, "at the end");

    // first swap after DWELL, counted from reset at the earliest
    reg_write(DWELL_ADDR, 32'd12000);
    enabled = core_cycles;
    reg_write(CTRL_ADDR, CTRL_ENABLE | CTRL_SEARCH);
    wait_swap(1, swap1);
    $display("first swap %0d cycles after search_enable, %0d after reset", swap1 - enabled,
             swap1 - reset_release_cycle);
    if (swap1 - reset_release_cycle < 12000 - 20 || swap1 - enabled > 12000 + 60)
        fail($sformatf("first swap %0d cycles after search_enable with DWELL 12000",
                       swap1 - enabled));
    reg_write(CTRL_ADDR, CTRL_ENABLE);
    read_status(status);
    if (int'(status[5:4]) == IDLE_SEARCH)
        expect_error_read(PATTERN_ADDR, "PATTERN read while a search runs");
endtask

// ----------------------------------------------------------------------------
// Forwarding and the swap boundary
// ----------------------------------------------------------------------------

task automatic test_forward();
    longint swap1;
    longint swap2;
    longint swap3;
    longint clear_seen;
    longint predicted;
    logic [31:0] data;
    logic [31:0] first_value;
    logic [31:0] tags_before;
    logic [31:0] tags_after;
    logic [31:0] overflows_before;
    logic [31:0] status;
    int stream;
    int taken;
    int in_a;
    int in_b;
    int k;
    longint score;
    bit error;
    watchdog_us = 3000.0;

    start_up();
    write_pattern();
    apply_coefficients("0");
    reg_write(THRESHOLD_ADDR, 32'h0);
    reg_write(DWELL_ADDR, 32'd1000);
    reg_write(CTRL_ADDR, CTRL_ENABLE);
    send_named("F1B_");
    wait_named("F1B_");

    // bank A during search 1, held at once
    reg_write(CTRL_ADDR, CTRL_ENABLE | CTRL_SEARCH);
    wait_swap(1, swap1);
    reg_write(CTRL_ADDR, CTRL_ENABLE | CTRL_SEARCH | CTRL_HOLD);
    wait_status(STATUS_HOLD_GRANTED, 1'b1, "hold granted during search 1", 2.0);
    hist_compare("H1A_", 128, "bank A with back-to-back tags to one bin");
    reg_write(CTRL_ADDR, CTRL_ENABLE | CTRL_SEARCH);

    // dwell 2 on bank B, hold requested during the clear of bank A
    send_named("F2B_");
    wait_named("F2B_");
    wait_idle_state(IDLE_CLEAR, "clear after search 1");
    clear_seen = core_cycles;
    reg_write(CTRL_ADDR, CTRL_ENABLE | CTRL_SEARCH | CTRL_HOLD);
    read_status(status);
    if (status[STATUS_HOLD_GRANTED] !== 1'b0)
        fail("hold granted during a clear");
    expect_error_read(HIST_ADDR, "HIST read with the hold pending");

    // stream of tags to bin 0 across swap 2, with a HIST read queued at the swap
    predicted = clear_seen + 505;
    reg_read(TAGS_IN_ADDR, tags_before);
    reg_read(FIFO_OVERFLOWS_ADDR, overflows_before);
    if (core_cycles > predicted - 150)
        fail("bench too slow to reach the predicted swap");
    stream = int'(value("STB_"));
    fork
        begin
            wait (core_cycles >= predicted - 80);
            send_batch(stream);
        end
        begin
            wait (core_cycles >= predicted - 120);
            forever begin
                hist_read(0, first_value, error);
                if (!error)
                    break;
                if (core_cycles > predicted + 400)
                    fail("HIST read never granted after swap 2");
            end
        end
    join
    wait_swap(2, swap2);
    wait_records(stream, 20.0);
    check_model_result("R1", "search 1");
    check_lock("R1", "after search 1");
    reg_read(TAGS_IN_ADDR, tags_after);
    taken = int'(tags_after - tags_before);
    expect_tdc_counter(FIFO_OVERFLOWS_ADDR, int'(overflows_before) + int'(value("STN_")) - taken,
                       "FIFO_OVERFLOWS after the stream");
    if (batch_matched[stream] != taken)
        fail($sformatf("%0d stream tags read by the corrector, %0d records", taken,
                       batch_matched[stream]));
    hist_expect(0, first_value, "bin 0 of bank B after the first granted read");
    in_b = int'(first_value) - int'(block_word("H2B_", 0));
    for (int bin = 1; bin < 1024; bin++)
        if (block_word("H2B_", bin) != 0 || bin % 61 == 0)
            hist_expect(bin, block_word("H2B_", bin)[31:0], "bank B after swap 2");
    reg_write(CTRL_ADDR, CTRL_ENABLE | CTRL_SEARCH);

    // search 2 sees the stream's part in bank B and locks
    wait_idle_state(IDLE_CLEAR, "clear after search 2");
    reg_write(CTRL_ADDR, CTRL_ENABLE | CTRL_SEARCH | CTRL_HOLD);
    clear_extra();
    extra_count[0] = in_b;
    expected_result("S2B_", k, score);
    check_result(k, score, 1'b1, "search 2 with the stream in bin 0");
    if (k != int'(value("OFS_")))
        fail($sformatf("search 2 found %0d, so no lock at %0d", k, value("OFS_")));
    read_status(status);
    if (status[STATUS_LOCKED] !== 1'b1)
        fail("STATUS.locked after search 2");
    reg_expect(OFFSET_ADDR, 32'(value("OFS_")), "OFFSET after search 2");

    // bank A after swap 3 holds the rest of the stream
    wait_swap(3, swap3);
    wait_status(STATUS_HOLD_GRANTED, 1'b1, "hold granted at swap 3", 2.0);
    hist_read(0, data, error);
    if (error)
        fail("HIST[0] of bank A got ERROR");
    in_a = int'(data);
    $display("stream of %0d tags: %0d taken, %0d in bank B, %0d in bank A", value("STN_"), taken,
             in_b, in_a);
    if (in_a + in_b != taken)
        fail($sformatf("bin 0 counts %0d + %0d, expected %0d", in_b, in_a, taken));
    if (in_a <= 0 || in_b <= 0)
        fail("the stream did not straddle swap 2");
    for (int bin = 1; bin < 1024; bin += 37)
        hist_expect(bin, 32'h0, "bank A outside bin 0");
    send_named("F4B_");
    wait_named("F4B_");
    reg_write(CTRL_ADDR, CTRL_ENABLE | CTRL_SEARCH);
    reg_expect(PACK_DROPS_ADDR, 32'h0, "PACK_DROPS");
    reg_expect(RANGE_DROPS_ADDR, 32'h0, "RANGE_DROPS");
    reg_expect(WINDOW_DROPS_ADDR, 32'h0, "WINDOW_DROPS");
    reg_expect(TAGS_IN_ADDR, 32'(value("X.TI") - value("STN_") + 64'(taken)), "TAGS_IN");
endtask

// ----------------------------------------------------------------------------
// Clears, host hold and readback
// ----------------------------------------------------------------------------

task automatic test_hold();
    longint swap1;
    longint swap2;
    longint swap3;
    longint released;
    logic [31:0] status;
    logic [31:0] data;
    int dwell;
    watchdog_us = 3000.0;

    start_up();
    write_pattern();
    apply_coefficients("0");
    dwell = int'(value("DWEL"));
    reg_write(THRESHOLD_ADDR, value("THR_")[31:0]);
    reg_write(DWELL_ADDR, 32'(dwell));
    reg_write(CTRL_ADDR, CTRL_ENABLE);
    send_named("H1B_");
    wait_named("H1B_");

    // hold requested while bank B is ready: waits for swap 1
    reg_write(CTRL_ADDR, CTRL_ENABLE | CTRL_HOLD);
    read_status(status);
    if (status[STATUS_HOLD_GRANTED] !== 1'b0 || int'(status[5:4]) != IDLE_READY)
        fail($sformatf("STATUS %08h with the hold requested on a ready bank", status));
    expect_error_read(HIST_ADDR + 16'h20, "HIST read before the grant");
    reg_write(CTRL_ADDR, CTRL_ENABLE | CTRL_SEARCH | CTRL_HOLD);
    wait_swap(1, swap1);
    wait_status(STATUS_HOLD_GRANTED, 1'b1, "hold granted at swap 1", 2.0);

    // full readback during the search, then dwell 2 traffic
    fork
        begin
            for (int bin = 0; bin < 1024; bin++)
                hist_expect(bin, block_word("H1A_", bin)[31:0], "bank A read during the search");
        end
        begin
            send_named("H2B_");
            wait_named("H2B_");
        end
    join
    wait_idle_state(IDLE_HOLD, "search 1 over, bank held");
    check_model_result("R1", "search 1");
    check_lock("R1", "after search 1");
    hist_sample("H1A_", 13, "bank A held after its search");

    // the swap waits for the release
    wait_us(2.0);
    reg_expect(SWAP_COUNT_ADDR, 32'h1, "SWAP_COUNT with the hold past the dwell");
    read_status(status);
    if (status[STATUS_FILLING_BANK] !== 1'b1 || int'(status[5:4]) != IDLE_HOLD)
        fail($sformatf("STATUS %08h with the hold past the dwell", status));
    send_named("H2C_");
    wait_named("H2C_");
    reg_write(CTRL_ADDR, CTRL_ENABLE | CTRL_SEARCH);
    released = core_cycles;
    wait_swap(2, swap2);
    if (swap2 - released < 512 - 40)
        fail($sformatf("swap %0d cycles after the release, before the clear could finish",
                       swap2 - released));

    // hold requested during search 2: granted at once
    fork
        send_named("H3B_");
        begin
            wait_core(600);
            reg_write(CTRL_ADDR, CTRL_ENABLE | CTRL_SEARCH | CTRL_HOLD);
            wait_status(STATUS_HOLD_GRANTED, 1'b1, "hold granted during a search", 2.0);
            hist_compare("H2A_", 64, "bank B held during its search");
            read_status(status);
            if (int'(status[5:4]) != IDLE_SEARCH)
                fail($sformatf("STATUS %08h: search 2 over too early", status));
            reg_write(CTRL_ADDR, CTRL_ENABLE | CTRL_SEARCH);
        end
    join
    wait_named("H3B_");

    // hold requested during the clear: not granted until swap 3
    wait_idle_state(IDLE_CLEAR, "clear after search 2");
    reg_write(CTRL_ADDR, CTRL_ENABLE | CTRL_SEARCH | CTRL_HOLD);
    read_status(status);
    if (status[STATUS_HOLD_GRANTED] !== 1'b0)
        fail("hold granted during a clear");
    expect_error_read(HIST_ADDR + 16'h40, "HIST read with the hold pending");
    check_model_result("R2", "search 2");
    check_lock("R2", "after search 2");
    reg_read(SEARCH_CYCLES_ADDR, data);
    if (!valid_search_cycles(int'(data)))
        fail($sformatf("SEARCH_CYCLES %0d after search 2", data));
    wait_swap(3, swap3);
    $display("swaps at %0d, %0d, %0d; release at %0d; search %0d cycles", swap1, swap2, swap3,
             released, data);
    if (swap3 > swap2 + data + 512 + 60 || swap3 < swap2 + data + 512 - 20)
        fail($sformatf("swap 3 came %0d cycles after swap 2, search %0d cycles", swap3 - swap2, data));
    wait_status(STATUS_HOLD_GRANTED, 1'b1, "hold granted at swap 3", 2.0);
    hist_compare("H3A_", 64, "bank A held from swap 3");

    // HIST is read-only, also while held
    for (int bin = 0; bin < 1024; bin += 255) begin
        reg_write(HIST_ADDR + 16'(bin * 4), 32'hFFFF_0000 | 32'(bin));
        hist_expect(bin, block_word("H3A_", bin)[31:0], "HIST bin after a write");
    end
    reg_write(CTRL_ADDR, CTRL_ENABLE | CTRL_SEARCH);

    // search 3 is above the threshold, but the count restarted at search 2
    wait_idle_state(IDLE_CLEAR, "clear after search 3");
    check_model_result("R3", "search 3");
    check_lock("R3", "after search 3");
    check_counters("X.");
    reg_expect(PACK_DROPS_ADDR, 32'h0, "PACK_DROPS");
endtask

// ----------------------------------------------------------------------------
// Full search and lock
// ----------------------------------------------------------------------------

task automatic test_search();
    longint swap1;
    longint swap2;
    logic [31:0] cycles;
    watchdog_us = 4000.0;

    start_up();
    write_pattern();
    check_pattern();
    apply_coefficients("0");
    reg_write(THRESHOLD_ADDR, value("THR_")[31:0]);
    reg_write(DWELL_ADDR, 32'd1000);
    reg_write(CTRL_ADDR, CTRL_ENABLE);
    send_named("S1B_");
    wait_named("S1B_");

    reg_write(CTRL_ADDR, CTRL_ENABLE | CTRL_SEARCH);
    wait_swap(1, swap1);
    expect_error_read(PATTERN_ADDR + 16'h8, "PATTERN read during a search");
    expect_error_write(PATTERN_ADDR + 16'h8, 32'h0, "PATTERN write during a search");
    send_named("S2B_");
    wait_named("S2B_");
    wait_idle_state(IDLE_CLEAR, "end of search 1");
    check_model_result("R1", "search 1");
    check_lock("R1", "after search 1");
    reg_read(SEARCH_CYCLES_ADDR, cycles);
    $display("search 1: %0d cycles", cycles);
    if (cycles > SEARCH_BOUND || !valid_search_cycles(int'(cycles)))
        fail($sformatf("SEARCH_CYCLES %0d after search 1", cycles));

    wait_swap(2, swap2);
    wait_idle_state(IDLE_CLEAR, "end of search 2");
    reg_write(CTRL_ADDR, CTRL_ENABLE);
    check_model_result("R2", "search 2");
    check_lock("R2", "after search 2");
    reg_read(SEARCH_CYCLES_ADDR, cycles);
    $display("FIGURE search_cycles %0d", cycles);
    if (cycles > SEARCH_BOUND || !valid_search_cycles(int'(cycles)))
        fail($sformatf("SEARCH_CYCLES %0d after search 2", cycles));

    send_named("S3B_");
    wait_named("S3B_");

    // with LOCK_COUNT at 1 one search at another offset replaces OFFSET
    reg_write(LOCK_COUNT_ADDR, 32'h1);
    send_named("S4B_");
    wait_named("S4B_");
    reg_expect(SWAP_COUNT_ADDR, 32'h2, "SWAP_COUNT with search_enable off");
    reg_expect(OFFSET_ADDR, 32'(value("OFS_")), "OFFSET before search 3");
    reg_write(CTRL_ADDR, CTRL_ENABLE | CTRL_SEARCH);
    wait_swap(3, swap2);
    wait_idle_state(IDLE_CLEAR, "end of search 3", 500.0);
    reg_write(CTRL_ADDR, CTRL_ENABLE);
    check_model_result("R3", "search 3");
    check_lock("R3", "after search 3 with LOCK_COUNT 1");
    send_named("S5B_");
    wait_named("S5B_");

    // LOCK_COUNT 5: OFFSET moves only at the fifth equal result
    reg_write(THRESHOLD_ADDR, value("THR2")[31:0]);
    reg_write(LOCK_COUNT_ADDR, 32'h5);
    send_named("L1B_");
    wait_named("L1B_");
    reg_write(CTRL_ADDR, CTRL_ENABLE | CTRL_SEARCH);
    for (int search = 1; search <= 5; search++) begin
        wait_swap(3 + search, swap2);
        if (search < 5) begin
            send_named($sformatf("L%0dB_", search + 1));
            wait_named($sformatf("L%0dB_", search + 1));
        end
        wait_idle_state(IDLE_CLEAR, $sformatf("end of search %0d", 3 + search), 500.0);
        check_model_result($sformatf("M%0d", search), $sformatf("search %0d", 3 + search));
        check_lock($sformatf("M%0d", search),
                   $sformatf("after %0d equal results with LOCK_COUNT 5", search));
    end
    reg_write(CTRL_ADDR, CTRL_ENABLE);
    reg_expect(OFFSET_ADDR, 32'(value("OFS2")), "OFFSET after five equal results");

    check_counters("X.");
    reg_expect(PACK_DROPS_ADDR, 32'h0, "PACK_DROPS");
    check_records_out(record_count, "at the end");
endtask

// ----------------------------------------------------------------------------
// Coarse count wrap, rebases and long pauses
// ----------------------------------------------------------------------------

task automatic test_wrap();
    logic [31:0] low;
    logic [31:0] high;
    logic [31:0] status;
    longint epoch;
    longint distance;
    string pauses [0:2];
    bit busy_seen;
    watchdog_us = 1200.0;

    start_up();
    apply_coefficients("0");
    reg_write(CTRL_ADDR, CTRL_ENABLE | CTRL_LOOP);
    send_named("W1B_");
    wait_named("W1B_");
    check_coefficients("1", "after the rebases across the wrap");
    reg_expect(RANGE_DROPS_ADDR, 32'h0, "RANGE_DROPS across the wrap");

    apply_coefficients("2");
    pauses = '{"P1", "P2", "P3"};
    foreach (pauses[index]) begin
        send_named({pauses[index], "B_"});
        wait_named({pauses[index], "B_"});
        send_named({pauses[index], "P_"});
        if (index == 0) begin
            // Six rebase steps of about 12 cycles each: one of these reads
            // must see the sequence running.
            busy_seen = 1'b0;
            repeat (6) begin
                read_status(status);
                busy_seen |= status[STATUS_REBASE_BUSY];
            end
            if (!busy_seen)
                fail("STATUS.rebase_busy never seen during a six-step rebase sequence");
        end
        wait_us(3.0);
        read_status(status);
        if (status[STATUS_REBASE_BUSY] !== 1'b0)
            fail($sformatf("rebase still busy 3 us after the pause of %s", pauses[index]));
        send_named({pauses[index], "A_"});
        wait_named({pauses[index], "A_"});
        reg_expect(RANGE_DROPS_ADDR, 32'(index + 1), {"RANGE_DROPS after pause ", pauses[index]});
    end

    apply_coefficients("3");
    send_named("P4P_");
    wait_us(3.0);
    send_named("P4A_");
    wait_named("P4A_");
    reg_read(EPOCH_COARSE_LO_ADDR, low);
    reg_read(EPOCH_COARSE_HI_ADDR, high);
    epoch = longint'({high[3:0], low});
    distance = (longint'(value("LSTC")) - epoch) & 64'hF_FFFF_FFFF;
    if (distance >= 64'h8_0000_0000)
        distance -= 64'h10_0000_0000;
    if (distance > 80273 || distance < -80273)
        fail($sformatf("epoch %0d is %0d periods from the last tag", epoch, distance));

    // rebase threshold at |tau| = 2^24, each bit of tau below -2^24 once
    apply_coefficients("4");
    send_named("TFB_");
    wait_named("TFB_");
    check_coefficients("5", "after tags on both sides of |tau| = 2^24");
    check_counters("X.");
    reg_expect(PACK_DROPS_ADDR, 32'h0, "PACK_DROPS");
endtask

// ----------------------------------------------------------------------------
// Beacon tracking
// ----------------------------------------------------------------------------

// Each part loads its own case and starts from a reset. The parts before the
// beacon loop's own case only record their outcome failures, so that all of
// them report.
task automatic test_tracking();
    watchdog_us = 2000.0;
    next_case("convergence");
    tracking_convergence();
    next_case("apply_beacon");
    tracking_apply_beacon();
    next_case("beacon_pair");
    tracking_beacon_pair();
    next_case("rebase_beacon");
    tracking_rebase_beacon();
    fail_on_findings();
    next_case("tracking");
    tracking_loop();
endtask

task automatic tracking_loop();
    logic [63:0] a0;
    start_up();
    apply_coefficients("0");
    reg_write(WINDOW_ADDR, value("WIN_")[31:0]);
    reg_write(LOOP_ADDR, value("LOOP")[31:0]);
    reg_write(CTRL_ADDR, CTRL_ENABLE);

    send_named("T0B_");
    wait_us(2.0);
    a0 = value("A0.Z");
    reg_expect(A0_LO_ADDR, a0[31:0], "A0_LO with the loop off");
    reg_expect(A0_HI_ADDR, a0[63:32], "A0_HI with the loop off");
    reg_expect(BEACONS_ADDR, 32'd3, "BEACONS with the loop off");

    reg_write(CTRL_ADDR, CTRL_ENABLE | CTRL_LOOP);
    send_named("T1B_");
    wait_named("T1B_");
    check_coefficients("X", "after tracking");
    check_counters("X.");
    check_records_out(record_count, "at the end");

    apply_race();
    check_counters("Y.");
    fail_on_findings();
endtask

task automatic stage_a0_a1(input logic [63:0] a0, input logic [63:0] a1);
    reg_write(A0_LO_ADDR, a0[31:0]);
    reg_write(A0_HI_ADDR, a0[63:32]);
    reg_write(A1_ADDR, a1[31:0]);
endtask

task automatic read_a0_a1(output logic [63:0] a0, output logic [31:0] a1);
    logic [31:0] low;
    logic [31:0] high;
    reg_read(A0_LO_ADDR, low);
    reg_read(A0_HI_ADDR, high);
    reg_read(A1_ADDR, a1);
    a0 = {high, low};
endtask

// ----------------------------------------------------------------------------
// Races between a beacon and a set switch
// ----------------------------------------------------------------------------

// The case data holds, for each set letter, the set left alone (A), updated
// with the beacon's residual under it (U) and updated with the residual under
// the set it replaced (S). Law P is the loop law. Law N leaves out the pivot
// of the a1 step, so that a failing outcome names that fault as well.
function automatic string race_outcome(input string letter, input logic [63:0] a0,
                                       input logic [31:0] a1);
    string codes [0:5];
    codes = '{"AP", "UP", "SP", "AN", "UN", "SN"};
    foreach (codes[index])
        if (a0 == value({letter, codes[index], "0"}) && a1 == value({letter, codes[index], "1"})[31:0])
            return codes[index];
    return "??";
endfunction

function automatic string race_text(input string code);
    string text;
    case (code.substr(0, 0))
        "A": text = "left alone";
        "U": text = "updated";
        "S": text = "updated with the stale residual";
        default: text = "neither alone nor updated";
    endcase
    if (code.substr(1, 1) == "N")
        text = {text, " without the a1 pivot"};
    return text;
endfunction

function automatic bit race_allowed(input string code);
    return code == "AP" || code == "UP";
endfunction

string race_lines [$];
string race_first_fault;
int    race_tally [string];

task automatic race_start();
    race_lines.delete();
    race_tally.delete();
endtask

function automatic int race_faults();
    int count;
    count = 0;
    foreach (race_tally[code])
        if (!race_allowed(code))
            count += race_tally[code];
    return count;
endfunction

task automatic race_note(input string label, input string code, input logic [63:0] a0,
                         input logic [31:0] a1);
    string line;
    line = $sformatf("%s: a0 %016h a1 %08h %s", label, a0, a1, race_text(code));
    race_lines.push_back(line);
    if (!race_allowed(code) && race_faults() == 0)
        race_first_fault = line;
    if (race_tally.exists(code))
        race_tally[code]++;
    else
        race_tally[code] = 1;
endtask

task automatic race_finish(input string what);
    string tally;
    foreach (race_lines[index])
        $display("%s: %s", what, race_lines[index]);
    tally = "";
    foreach (race_tally[code]) begin
        if (race_allowed(code))
            continue;
        if (tally.len() != 0)
            tally = {tally, ", "};
        tally = {tally, $sformatf("%0d %s", race_tally[code], race_text(code))};
    end
    if (race_faults() != 0)
        fail_later($sformatf("%s: %0d of %0d not left alone or updated with the active set (%s), first %s",
                             what, race_faults(), race_lines.size(), tally, race_first_fault));
endtask

// Each attempt applies R, stages P or Q and writes COEF_APPLY with the beacon
// placed from ROF_ ns to ROF_ + (NRA_ - 1) x RST_ ns after the address phase.
// The sweep runs from a beacon that leaves the corrector before the apply to
// one read after it, through the beacons read with R and corrected after the
// switch, which must be counted and not used.
task automatic apply_race();
    logic [31:0] a1;
    logic [63:0] a0;
    int    first_batch;
    int    first_tag;
    int    alone;
    int    updated;
    real   offset;
    real   start;
    real   address_time;
    string set;
    string code;
    alone = 0;
    updated = 0;
    race_start();
    first_batch = int'(value("RAB_"));
    for (int attempt = 0; attempt < int'(value("NRA_")); attempt++) begin
        set = (attempt % 2 == 0) ? "P" : "Q";
        stage_a0_a1(value("RA0_"), value("RA1_"));
        reg_write(COEF_APPLY_ADDR, 32'h1);
        stage_a0_a1(value({set, "A0_"}), value({set, "A1_"}));
        offset = real'(longint'(value("ROF_"))) + real'(longint'(value("RST_"))) * attempt;

        // Posted between two hclk edges, the write drives its address at the
        // next falling edge, and the rising edge after it samples it.
        @(negedge hclk);
        start = $realtime;
        address_time = start + hclk_period * 8.5;
        first_tag = tag_index;
        fork
            begin
                #(hclk_period * 7.2);
                reg_write(COEF_APPLY_ADDR, 32'h1);
            end
            begin
                #(address_time - start + offset - tdc_period / 2.0);
                send_batch(first_batch + attempt);
            end
        join
        if (ahb_address_time != address_time)
            fail($sformatf("COEF_APPLY address phase at %0.1f ns, planned for %0.1f ns", ahb_address_time,
                           address_time));
        wait_us(1.0);
        read_a0_a1(a0, a1);
        code = race_outcome(set, a0, a1);
        race_note($sformatf("beacon %0.1f ns after the address phase, set %s", tag_time[first_tag] - address_time,
                            set), code, a0, a1);
        alone += code == "AP";
        updated += code == "UP";
    end
    race_finish("COEF_APPLY against a beacon");
    if (alone == 0 || updated == 0)
        fail_later($sformatf("COEF_APPLY against a beacon: %0d left alone and %0d updated, so the beacon times did not pass the apply",
                             alone, updated));
endtask

task automatic tracking_apply_beacon();
    start_up();
    apply_coefficients("0");
    reg_write(LOOP_ADDR, value("LOOP")[31:0]);
    reg_write(CTRL_ADDR, CTRL_ENABLE | CTRL_LOOP);
    apply_race();
    check_counters("X.");
endtask

// The second of two equal beacons must be counted and left unused, or be
// corrected with the set that the first one's update wrote. The closest pair
// leaves the first update alone and the widest one updates twice. Every trial
// starts with an apply of the staged set 0.
task automatic pair_race(input string what);
    logic [31:0] a1;
    logic [63:0] a0;
    int    trials;
    string code;
    string first_code;
    string last_code;
    race_start();
    trials = int'(value("NPR_"));
    for (int trial = 0; trial < trials; trial++) begin
        reg_write(COEF_APPLY_ADDR, 32'h1);
        send_batch(int'(value("PRB_")) + trial);
        wait_us(1.5);
        read_a0_a1(a0, a1);
        code = race_outcome("X", a0, a1);
        race_note($sformatf("beacon %0d tdc_clk cycles behind", value($sformatf("G%02d_", trial))),
                  code, a0, a1);
        if (trial == 0)
            first_code = code;
        last_code = code;
    end
    race_finish(what);
    if (first_code != "AP")
        fail_later($sformatf("%s: the closest beacon did not leave the set alone", what));
    if (last_code != "UP")
        fail_later($sformatf("%s: the farthest beacon did not update the set", what));
endtask

task automatic tracking_beacon_pair();
    start_up();
    apply_coefficients("0");
    reg_write(LOOP_ADDR, value("LOOP")[31:0]);
    reg_write(CTRL_ADDR, CTRL_ENABLE | CTRL_LOOP);
    pair_race("two equal beacons");
    check_counters("X.");
endtask

task automatic tracking_rebase_beacon();
    logic [63:0] epoch;
    start_up();
    apply_coefficients("0");
    reg_write(LOOP_ADDR, value("LOOP")[31:0]);
    reg_write(CTRL_ADDR, CTRL_ENABLE | CTRL_LOOP);
    pair_race("beacon behind a rebase");
    epoch = value("EC.1");
    reg_expect(EPOCH_COARSE_LO_ADDR, epoch[31:0], "EPOCH_COARSE_LO after the last rebase");
    reg_expect(EPOCH_COARSE_HI_ADDR, {28'h0, epoch[35:32]}, "EPOCH_COARSE_HI after the last rebase");
    reg_expect(A2_ADDR, value("A2.1")[31:0], "A2 after the last rebase");
    check_counters("X.");
    wait_named("PRB_");
    check_records_out(record_count, "at the end");
endtask

// ----------------------------------------------------------------------------
// Convergence from the reset gains
// ----------------------------------------------------------------------------

function automatic int residual_at(input logic [63:0] a0, input logic [31:0] a1, input longint tau,
                                   input logic [7:0] target);
    logic [63:0] x;
    logic [7:0]  difference;
    x = a0 + 64'(longint'($signed(a1)) * tau);
    difference = x[31:24] - target;
    return int'($signed(difference));
endfunction

// The set is read back between beacons, which gives the residual that the
// next beacon meets. The last five must lie within two phase steps.
localparam int SETTLE_BEACONS = 5;
localparam int SETTLE_STEPS   = 2;

task automatic tracking_convergence();
    logic [63:0] a0;
    logic [31:0] a1;
    logic [31:0] loop;
    int    count;
    int    first_tag;
    int    residual [0:63];
    int    wrong_sets;
    int    wrong_residuals;
    int    unsettled;
    string first_wrong;
    string trace;
    string model_trace;
    string last_residuals;
    start_up();
    apply_coefficients("0");
    reg_read(LOOP_ADDR, loop);
    $display("convergence: LOOP %08h after reset", loop);
    reg_write(CTRL_ADDR, CTRL_ENABLE | CTRL_LOOP);

    count = int'(value("NBCN"));
    wrong_sets = 0;
    first_wrong = "";
    read_a0_a1(a0, a1);
    residual[0] = residual_at(a0, a1, longint'(value("T00_")), value("TGT_")[7:0]);
    first_tag = tag_index;
    fork
        send_named("CVB_");
        for (int index = 0; index < count; index++) begin
            wait (tag_index > first_tag + index);
            wait_us(0.6);
            read_a0_a1(a0, a1);
            if (a0 != value($sformatf("A%02d_", index)) || a1 != value($sformatf("B%02d_", index))[31:0]) begin
                if (wrong_sets == 0)
                    first_wrong = $sformatf("after beacon %0d a0 %016h a1 %08h, model %016h %08h", index, a0, a1,
                                            value($sformatf("A%02d_", index)),
                                            value($sformatf("B%02d_", index))[31:0]);
                wrong_sets++;
            end
            if (index + 1 < count)
                residual[index + 1] = residual_at(a0, a1, longint'(value($sformatf("T%02d_", index + 1))),
                                                  value("TGT_")[7:0]);
        end
    join

    wrong_residuals = 0;
    unsettled = 0;
    trace = "";
    model_trace = "";
    last_residuals = "";
    for (int index = 0; index < count; index++) begin
        trace = {trace, $sformatf(" %0d", residual[index])};
        model_trace = {model_trace, $sformatf(" %0d", longint'(value($sformatf("R%02d_", index))))};
        wrong_residuals += residual[index] != int'(longint'(value($sformatf("R%02d_", index))));
        if (index >= count - SETTLE_BEACONS) begin
            last_residuals = {last_residuals, $sformatf(" %0d", residual[index])};
            unsettled += residual[index] > SETTLE_STEPS || residual[index] < -SETTLE_STEPS;
        end
    end
    $display("convergence: residuals%s", trace);
    $display("convergence: model    %s", model_trace);
    if (unsettled != 0)
        fail_later($sformatf("convergence: %0d of the last %0d residuals beyond %0d phase steps:%s", unsettled,
                             SETTLE_BEACONS, SETTLE_STEPS, last_residuals));
    if (wrong_sets != 0)
        fail_later($sformatf("convergence: %0d of %0d sets differ from the model (%0d residuals), first %s",
                             wrong_sets, count, wrong_residuals, first_wrong));
    check_counters("X.");
endtask

// ----------------------------------------------------------------------------
// Sorter order and sparse frames
// ----------------------------------------------------------------------------

task automatic test_sorter();
    watchdog_us = 600.0;
    start_up();
    apply_coefficients("0");
    reg_write(CTRL_ADDR, CTRL_ENABLE);
    send_named("O1B_");
    wait_named("O1B_");

    reg_write(FLUSH_ADDR, 32'h0);
    send_named("O2B_");
    wait_named("O2B_");
    reg_write(FLUSH_ADDR, 32'd64);

    apply_coefficients("1");
    send_named("O3B_");
    wait_named("O3B_");

    apply_coefficients("2");
    send_named("O4B_");
    wait_named("O4B_");
    send_named("O5B_");
    wait_named("O5B_");

    expect_tdc_counter(CHANNEL_REJECTS_ADDR, int'(value("NREJ")), "CHANNEL_REJECTS");
    reg_expect(PACK_DROPS_ADDR, 32'h0, "PACK_DROPS");
    check_counters("X.");
    check_records_out(record_count, "at the end");
endtask

// ----------------------------------------------------------------------------
// Frame buffers and output FIFO full
// ----------------------------------------------------------------------------

task automatic stalled_batch(input string name, output int kept);
    logic [31:0] drops_before;
    logic [31:0] drops_after;
    logic [31:0] records_before;
    int batch;
    int total;
    batch = int'(value({name, "B_"}));
    total = int'(value({name, "N_"}));
    reg_read(PACK_DROPS_ADDR, drops_before);
    reg_read(RECORDS_OUT_ADDR, records_before);
    ready_mode = READY_LOW;
    send_batch(batch);
    wait_us(8.0);
    if (rec_valid !== 1'b1)
        fail("rec_valid low with records stalled");
    reg_read(PACK_DROPS_ADDR, drops_after);
    reg_expect(RECORDS_OUT_ADDR, records_before, "RECORDS_OUT while stalled");
    kept = total - int'(drops_after - drops_before);
    $display("%s: %0d tags, %0d kept while stalled", name, total, kept);
    ready_mode = READY_HIGH;
    wait_records(batch, 100.0);
    if (batch_matched[batch] != kept)
        fail($sformatf("%s: %0d records after the stall, %0d tags kept", name,
                       batch_matched[batch], kept));
endtask

task automatic test_backpressure();
    int kept;
    int bound;
    int total_records;
    int dropped;
    watchdog_us = 800.0;
    start_up();
    apply_coefficients("0");
    reg_write(CTRL_ADDR, CTRL_ENABLE);

    stalled_batch("B1", kept);
    if (kept != int'(value("B1N_")))
        fail($sformatf("B1: %0d of %0d tags kept", kept, value("B1N_")));
    total_records = kept;

    stalled_batch("B2", kept);
    bound = int'(value("B2K_"));
    if (kept < bound || kept > bound + 4)
        fail($sformatf("B2: %0d tags kept, the queue and buffers hold %0d", kept, bound));
    total_records += kept;
    dropped = int'(value("B2N_")) - kept;
    stalled_batch("B3", kept);
    bound = int'(value("B3K_"));
    if (kept < bound || kept > bound + 4)
        fail($sformatf("B3: %0d tags kept, the queue and buffers hold %0d", kept, bound));
    total_records += kept;
    dropped += int'(value("B3N_")) - kept;

    ready_mode = READY_RANDOM;
    send_named("B4B_");
    wait_named("B4B_");
    ready_mode = READY_HIGH;
    total_records += batch_matched[int'(value("B4B_"))];
    check_records_out(total_records, "at the end");
    check_records_out(record_count - int'(value("B5N_")) - dropped, "against the model");
    reg_expect(PACK_DROPS_ADDR, 32'(dropped), "PACK_DROPS at the end");

    capture_reset_draining();
endtask

// In capture mode the reset synchronizers pass core_rst_n straight through,
// so a reset can begin and end between two core pulses. It is applied while
// the output FIFO drains, with a word read in every cycle, and no record may
// follow it.
task automatic capture_reset_draining();
    ready_mode = READY_LOW;
    send_named("B5B_");
    wait_us(4.0);
    if (rec_valid !== 1'b1)
        fail("no record waiting before the capture reset");
    ready_mode = READY_HIGH;
    wait_core(8);
    wait_clocks_low();
    test_mode = 1'b1;
    ready_mode = READY_LOW;
    #20.0;
    core_rst_n = 1'b0;
    #20.0;
    if (rec_valid !== 1'b0)
        fail("rec_valid high during a core reset in capture mode");
    core_rst_n = 1'b1;
    for (int window = 0; window < 2; window++) begin
        capture_pulses();
        if (rec_valid !== 1'b0)
            fail($sformatf("record after a core reset in capture mode, capture window %0d", window));
    end
    wait_clocks_low();
    test_mode = 1'b0;
    ahb_last_return = -1.0;
    ready_mode = READY_HIGH;

    wait_bridge();
    wait_status(STATUS_READY, 1'b1, "STATUS.ready after the core reset in capture mode", 30.0);
    wait_us(2.0);
    check_records_out(0, "after the core reset in capture mode");
    $display("capture reset: %0d of %0d records of the draining batch delivered",
             batch_matched[int'(value("B5B_"))], value("B5N_"));
endtask

// ----------------------------------------------------------------------------
// Resets of one domain in mid-traffic
// ----------------------------------------------------------------------------

task automatic reset_stream_tdc(input int round_index);
    string prefix;
    prefix = $sformatf("R%0d", round_index);
    send_named({prefix, "A_"});
    send_named({prefix, "B_"});
    #3.3;
    tdc_rst_n = 1'b0;
    send_named({prefix, "R_"});
    repeat (12) @(negedge tdc_clk);
    release_tdc_after_first = 1'b1;
    send_named({prefix, "W_"});
    send_named({prefix, "D_"});
endtask

task automatic test_reset_tdc();
    logic [31:0] data;
    bit error;
    int taken;
    watchdog_us = 600.0;
    start_up();
    apply_coefficients("0");
    reg_write(THRESHOLD_ADDR, 32'h5A5A);
    reg_write(CTRL_ADDR, CTRL_ENABLE);
    for (int round_index = 0; round_index < 2; round_index++) begin
        send_named($sformatf("RJ%0d_", round_index));
        expect_tdc_counter(CHANNEL_REJECTS_ADDR, 3, "CHANNEL_REJECTS before the TDC reset");
        fork
            reset_stream_tdc(round_index);
            begin
                @(posedge tdc_rst_n);
                @(negedge hclk);
                ahb_last_return = $realtime;
                ahb_read(THRESHOLD_ADDR, data, error);
                if (error || data !== 32'h5A5A)
                    fail($sformatf("first read after the TDC reset: error %0d data %08h", error, data));
            end
        join
        wait_named($sformatf("R%0dD_", round_index));
        report_first_taken(int'(value($sformatf("R%0dW_", round_index))), "TDC");
        expect_tdc_counter(CHANNEL_REJECTS_ADDR, 0, "CHANNEL_REJECTS after the TDC reset");
        expect_tdc_counter(FIFO_OVERFLOWS_ADDR, 0, "FIFO_OVERFLOWS after the TDC reset");
    end
    reset_window_reads();
    taken = 0;
    for (int batch = 0; batch < 256; batch++)
        taken += batch_matched[batch];
    reg_expect(TAGS_IN_ADDR, 32'(taken), "TAGS_IN against the records");
    check_records_out(taken, "at the end");
    reg_expect(THRESHOLD_ADDR, 32'h5A5A, "THRESHOLD kept through the TDC resets");
    check_capture_mode();
endtask

// ----------------------------------------------------------------------------
// Count reads around a TDC reset
// ----------------------------------------------------------------------------

// Reads of CHANNEL_REJECTS and FIFO_OVERFLOWS run back to back while a burst
// is cut by tdc_rst_n. Each round moves the fall by 9.7 ns, so over 16 rounds
// it sweeps one whole transfer. A read whose address phase is at or after the
// fall must return 0. So must a read in flight when the fall comes before the
// third core_clk rising edge after its address phase. Its request toggle
// leaves no earlier than the address phase and passes two synchronizer flops
// on core_clk, so the register file takes the data at that edge or later.
int window_zero_reads = 0;
int window_flight_reads = 0;
int window_early_reads = 0;

real core_rise_time [0:63];
int  core_rise_count = 0;

always @(posedge core_clk) begin
    core_rise_time[core_rise_count % 64] = $realtime;
    core_rise_count++;
end

// Time of the given rising edge of core_clk after start, among the last 64
task automatic core_edge_after(input real start, input int number, output real edge_time);
    int first;
    first = core_rise_count > 64 ? core_rise_count - 64 : 0;
    for (int index = first; index < core_rise_count; index++)
        if (core_rise_time[index % 64] > start) begin
            number--;
            if (number == 0) begin
                edge_time = core_rise_time[index % 64];
                return;
            end
        end
    fail($sformatf("core_clk edge %0d after %0.1f ns not kept", number, start));
endtask

logic [31:0] window_count [0:1];
real         window_fall;
real         window_rise;
bit          window_released;

task automatic window_read(input int round_index, input int read_index);
    logic [31:0] data;
    logic [15:0] address;
    string       name;
    bit          error;
    real         fall;
    real         address_edge;
    real         data_edge;
    real         third_edge;
    int          which;

    which = read_index % 2;
    address = which ? FIFO_OVERFLOWS_ADDR : CHANNEL_REJECTS_ADDR;
    name = which ? "FIFO_OVERFLOWS" : "CHANNEL_REJECTS";
    ahb_read(address, data, error);
    fall = window_fall;
    address_edge = ahb_address_time;
    data_edge = ahb_last_return + hclk_period / 2.0;
    if (error)
        fail($sformatf("%s read %0.1f ns after the TDC reset fall got ERROR", name, address_edge - fall));
    if (data[31:16] != 16'h0)
        fail($sformatf("%s read %08h", name, data));

    if (fall == 0.0 || data_edge < fall) begin
        if (data < window_count[which])
            fail($sformatf("round %0d: %s fell from %0d to %0d before the TDC reset", round_index,
                           name, window_count[which], data));
        window_count[which] = data;
    end else if (address_edge >= fall) begin
        window_zero_reads++;
        if (data != 32'h0)
            fail($sformatf("round %0d: %s read %0d, address phase %0.1f ns after the TDC reset fall%s",
                           round_index, name, data, address_edge - fall,
                           window_released ? ", after the release" : ""));
    end else begin
        window_flight_reads++;
        core_edge_after(address_edge, 3, third_edge);
        if (fall < third_edge) begin
            window_early_reads++;
            if (data != 32'h0)
                fail($sformatf("round %0d: %s read %0d, TDC reset fall %0.1f ns after the address phase",
                               round_index, name, data, fall - address_edge));
        end else if (data != 32'h0 && data < window_count[which]) begin
            fail($sformatf("round %0d: %s read %0d in flight at the TDC reset, last count %0d",
                           round_index, name, data, window_count[which]));
        end
    end
endtask

task automatic reset_window_reads();
    int          batch;
    int          read_index;

    reg_write(CTRL_ADDR, 32'h0);
    for (int round_index = 0; round_index < 16; round_index++) begin
        batch = int'(value($sformatf("V%0hB_", round_index)));
        window_fall = 0.0;
        window_rise = 0.0;
        window_released = 1'b0;
        window_count = '{32'h0, 32'h0};
        read_index = 0;
        fork
            send_batch(batch);
            begin
                wait_batch_started(batch);
                #(1400.0 + 9.7 * round_index);
                tdc_rst_n = 1'b0;
                window_fall = $realtime;
                #600.0;
                tdc_rst_n = 1'b1;
                window_rise = $realtime;
                window_released = 1'b1;
            end
            begin
                wait_batch_started(batch);
                #900.0;
                while (!window_released || $realtime < window_rise + 1000.0) begin
                    window_read(round_index, read_index);
                    read_index++;
                end
            end
        join
        if (window_count[0] == 0 || window_count[1] == 0)
            fail($sformatf("round %0d: counts %0d and %0d before the TDC reset, so the window tests nothing",
                           round_index, window_count[0], window_count[1]));
    end
    $display("TDC reset window: %0d reads after the fall, %0d in flight, %0d of them before the third core edge",
             window_zero_reads, window_flight_reads, window_early_reads);
    if (window_early_reads == 0 || window_flight_reads < 8)
        fail("the reads did not straddle the TDC reset fall");
    expect_tdc_counter(CHANNEL_REJECTS_ADDR, 0, "CHANNEL_REJECTS after the window rounds");
    expect_tdc_counter(FIFO_OVERFLOWS_ADDR, 0, "FIFO_OVERFLOWS after the window rounds");
    reg_write(CTRL_ADDR, CTRL_ENABLE);
endtask

// ----------------------------------------------------------------------------
// Capture mode
// ----------------------------------------------------------------------------

// test_mode changes only while tdc_clk, core_clk and hclk are all low, so
// the clock muxes make no edge of their own. The steps avoid the clock edges.
task automatic wait_clocks_low();
    @(negedge hclk);
    #0.02;
    while (tdc_clk || core_clk || hclk)
        #0.1;
endtask

// scan_en is raised with scan_clk low, so nothing is shifted. After its fall
// each controller gives exactly two functional pulses.
task automatic capture_pulses();
    scan_en = 1'b1;
    #100.0;
    scan_en = 1'b0;
    #150.0;
endtask

// With scan_clk stopped the AHB domain must see no edge in capture mode,
// and a tag held through one capture is taken once for each of its two
// tdc_clk pulses.
task automatic check_capture_mode();
    logic [31:0] data;
    expect_tdc_counter(CHANNEL_REJECTS_ADDR, 0, "CHANNEL_REJECTS before capture mode");
    wait_clocks_low();
    hsel = 1'b1;
    haddr = THRESHOLD_ADDR;
    hwrite = 1'b1;
    hsize = 3'd2;
    htrans = 2'b10;
    hwdata = 32'hBAD0_0001;
    #0.01;
    test_mode = 1'b1;
    capture_pulses();
    tag_data = {3'd6, 36'h0_1234_5678, 9'd17};
    tag_valid = 1'b1;
    capture_pulses();
    tag_valid = 1'b0;
    repeat (3)
        capture_pulses();
    if (hreadyout !== 1'b1 || hresp !== 1'b0)
        fail("the AHB slave took a transfer on hclk in capture mode");
    hsel = 1'b0;
    htrans = 2'b00;
    wait_clocks_low();
    test_mode = 1'b0;
    ahb_last_return = -1.0;

    expect_tdc_counter(CHANNEL_REJECTS_ADDR, 2, "CHANNEL_REJECTS after one capture with tag_valid high");
    reg_expect(THRESHOLD_ADDR, 32'h5A5A, "THRESHOLD after a transfer offered in capture mode");
    wait_us(1.0);
    reg_expect(THRESHOLD_ADDR, 32'h5A5A, "THRESHOLD later");
endtask

longint core_release_cycle = 0;

// The tags taken from a window batch are a suffix of it.
task automatic report_first_taken(input int batch, input string domain);
    int first;
    int count;
    first = -1;
    count = 0;
    for (int index = 0; index < tag_count; index++)
        if (int'(tag_memory[index][63:56]) == batch) begin
            if (first < 0)
                first = index;
            count++;
        end
    first += count - batch_matched[batch];
    $display("%s reset: %0d of %0d window tags taken, first sent %0.1f ns after the release",
             domain, batch_matched[batch], count, tag_time[first] - release_time);
endtask

task automatic wait_batch_started(input int batch);
    while (tag_index < tag_count && int'(tag_memory[tag_index][63:56]) != batch)
        @(negedge tdc_clk);
endtask

task automatic reset_stream_core(input int round_index);
    string prefix;
    prefix = $sformatf("R%0d", round_index);
    send_named({prefix, "A_"});
    send_named({prefix, "B_"});
    wait (core_rst_n === 1'b0);
    send_named({prefix, "R_"});
    wait (core_rst_n === 1'b1);
    send_named({prefix, "C_"});
    wait (core_cycles >= core_release_cycle + 495);
    send_named({prefix, "W_"});
    send_named({prefix, "D_"});
endtask

task automatic host_reset_core(input int round_index);
    logic [31:0] data;
    bit error;
    string prefix;
    prefix = $sformatf("R%0d", round_index);
    reg_write(THRESHOLD_ADDR, 32'h77);
    reg_write(DWELL_ADDR, 32'h999);
    if ((bridge_transfers % 2) != (round_index == 0 ? 1 : 0))
        reg_read(ID_ADDR, data);
    wait_batch_started(int'(value({prefix, "B_"})));
    wait_us(1.0);
    if (round_index == 0) begin
        #1.7;
        core_rst_n = 1'b0;
    end else begin
        fork
            begin
                ahb_write(DWELL_ADDR, 32'h3333, error);
                $display("write in flight at the core reset: error %0d", error);
            end
            begin
                @(negedge hclk);
                @(negedge hclk);
                #3.1;
                core_rst_n = 1'b0;
            end
        join
    end
    wait_us(0.1);
    ahb_read(THRESHOLD_ADDR, data, error);
    if (!error)
        fail("read during core reset got OKAY");
    ahb_write(THRESHOLD_ADDR, 32'h55, error);
    if (!error)
        fail("write during core reset got OKAY");
    wait_batch_started(int'(value({prefix, "C_"})));
    @(negedge hclk);
    #1.1;
    core_rst_n = 1'b1;
    core_release_cycle = core_cycles;
    release_time = $realtime;
    ahb_last_return = $realtime;
    ahb_read(ID_ADDR, data, error);
    $display("first access after the core reset: error %0d data %08h", error, data);
    if (!error && data !== 32'h5450_4B01)
        fail($sformatf("first access after the core reset read %08h", data));
    wait_bridge();
    reg_expect(THRESHOLD_ADDR, 32'h0, "THRESHOLD after the core reset");
    reg_expect(DWELL_ADDR, 32'h0001_0000, "DWELL after the core reset");
    reg_expect(CTRL_ADDR, 32'h0, "CTRL after the core reset");
    reg_expect(SWAP_COUNT_ADDR, 32'h0, "SWAP_COUNT after the core reset");
    reg_expect(TAGS_IN_ADDR, 32'h0, "TAGS_IN after the core reset");
    apply_coefficients("0");
    reg_write(CTRL_ADDR, CTRL_ENABLE);
    if (core_cycles > core_release_cycle + 480)
        fail("bench too slow to configure before the clear ends");
    reg_read(STATUS_ADDR, data);
    if (data[STATUS_READY] !== 1'b0)
        fail($sformatf("STATUS.ready is 1 only %0d cycles after the core reset",
                       core_cycles - core_release_cycle));
endtask

// Core resets of about the minimum length after a DWELL write. An odd number
// of transfers leaves the request toggle set, and the core end must not take
// it again when it leaves reset. The fall steps through one hclk period.
task automatic short_core_resets();
    logic [31:0] data;
    for (int round_index = 0; round_index < 8; round_index++) begin
        if ((bridge_transfers % 2) == 0)
            reg_read(ID_ADDR, data);
        reg_write(DWELL_ADDR, 32'h0000_2460 + 32'(round_index));
        @(negedge hclk);
        #(0.4 + 3.1 * round_index);
        core_rst_n = 1'b0;
        #(100.0 + 0.9 * round_index);
        core_rst_n = 1'b1;
        wait_bridge();
        reg_expect(DWELL_ADDR, 32'h0001_0000, $sformatf("DWELL after short core reset %0d", round_index));
        wait_us(0.3);
        reg_expect(DWELL_ADDR, 32'h0001_0000, $sformatf("DWELL later after short core reset %0d", round_index));
    end
    wait_status(STATUS_READY, 1'b1, "STATUS.ready after the short core resets", 30.0);
endtask

task automatic test_reset_core();
    logic [31:0] data;
    int k;
    int taken;
    longint score;
    longint swap1;
    string prefix;
    watchdog_us = 2000.0;
    start_up();
    apply_coefficients("0");
    reg_write(CTRL_ADDR, CTRL_ENABLE);
    for (int round_index = 0; round_index < 2; round_index++) begin
        prefix = $sformatf("R%0d", round_index);
        fork
            reset_stream_core(round_index);
            host_reset_core(round_index);
        join
        wait_named({prefix, "D_"});
        taken = batch_matched[int'(value({prefix, "W_"}))] + batch_matched[int'(value({prefix, "D_"}))];
        reg_expect(TAGS_IN_ADDR, 32'(taken), {"TAGS_IN after core reset ", prefix});
        reg_expect(RECORDS_OUT_ADDR, 32'(taken), {"RECORDS_OUT after core reset ", prefix});
        if (batch_matched[int'(value({prefix, "W_"}))] == 0)
            fail("no tag taken in the window after the clear");
        report_first_taken(int'(value({prefix, "W_"})), "core");
    end

    // readback and first search after the second reset
    send_named("R2F_");
    wait_named("R2F_");
    write_pattern();
    reg_write(THRESHOLD_ADDR, value("THR_")[31:0]);
    reg_write(DWELL_ADDR, 32'd1000);
    reg_write(CTRL_ADDR, CTRL_ENABLE | CTRL_SEARCH | CTRL_HOLD);
    wait_swap(1, swap1);
    wait_status(STATUS_HOLD_GRANTED, 1'b1, "hold granted at the first swap", 2.0);
    clear_extra();
    for (int index = 0; index < record_count; index++)
        if (int'(record_memory[index][79:72]) == int'(value("R1W_")) && entry_matched[index])
            extra_count[record_memory[index][41:32]]++;
    for (int bin = 0; bin < 1024; bin++)
        hist_expect(bin, block_word("H2A_", bin)[31:0] + 32'(extra_count[bin]),
                    "bank A after the core reset");
    reg_write(CTRL_ADDR, CTRL_ENABLE | CTRL_SEARCH);
    wait_idle_state(IDLE_CLEAR, "end of the first search after the core reset");
    expected_result("S2A_", k, score);
    check_result(k, score, score >= longint'(value("THR_")), "first search after the core reset");
    reg_expect(OFFSET_ADDR, 32'h0, "OFFSET after one search");
    wait_status(STATUS_LOCKED, 1'b0, "STATUS.locked clear after one search", 1.0);

    short_core_resets();
endtask

// Address phase edge counted from the release of hresetn
longint host_release_cycle = 0;

task automatic timed_transfer(input bit write, input logic [15:0] address,
                              input logic [31:0] data, output logic [31:0] read_data,
                              output bit error, output int address_edge, output int waits);
    real start;
    ahb_last_return = $realtime;
    start = $realtime;
    address_edge = int'(hclk_cycles + 1 - host_release_cycle);
    ahb_transfer(write, address, data, 3'd2, 2'b10, read_data, error);
    waits = int'(($realtime - start) / hclk_period) - 1;
endtask

// The AHB domain leaves reset on the second hclk edge after hresetn rises,
// so address phases on edges 1 and 2 get a zero-wait OKAY and are not taken.
task automatic expect_ignored(input int address_edge, input int waits, input bit error,
                              input int number, input string what);
    if (address_edge != number)
        fail($sformatf("%s: address phase on edge %0d, expected edge %0d", what, address_edge,
                       number));
    if (error || waits != 0)
        fail($sformatf("%s on edge %0d after hresetn: error %0d, %0d wait states, not a zero-wait OKAY",
                       what, address_edge, error, waits));
endtask

task automatic host_reset_host(input int round_index);
    logic [31:0] data;
    logic [31:0] third_data;
    logic [31:0] previous_value;
    bit error;
    bit third_error;
    int address_edge;
    int waits;
    wait_us(4.0);
    reg_read(THRESHOLD_ADDR, previous_value);
    if ((bridge_transfers % 2) != (round_index == 0 ? 1 : 0))
        reg_read(ID_ADDR, data);
    if (round_index == 0) begin
        fork
            ahb_write(THRESHOLD_ADDR, 32'h1111, error);
            begin
                @(negedge hclk);
                @(negedge hclk);
                #2.3;
                hresetn = 1'b0;
            end
        join
        if (!ahb_aborted)
            $display("write completed before hresetn: error %0d", error);
    end else begin
        @(negedge hclk);
        #2.3;
        hresetn = 1'b0;
    end

    // a transfer offered during the reset is not taken
    @(negedge hclk);
    hsel = 1'b1;
    haddr = DWELL_ADDR;
    hwrite = 1'b1;
    htrans = 2'b10;
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = 32'h5555;
    repeat (6) @(negedge hclk);

    // back-to-back address phases on edges 1, 2 and 3 after the release
    host_release_cycle = hclk_cycles;
    fork
        begin
            #1.3;
            hresetn = 1'b1;
        end
        begin
            if (round_index == 0) begin
                timed_transfer(1'b1, LOCK_COUNT_ADDR, 32'h5, data, error, address_edge, waits);
                expect_ignored(address_edge, waits, error, 1, "LOCK_COUNT write");
                timed_transfer(1'b1, PATTERN_ADDR + 16'hC, 32'hA5A5_0003, data, error, address_edge, waits);
                expect_ignored(address_edge, waits, error, 2, "PATTERN write");
                timed_transfer(1'b0, ID_ADDR, 32'h0, third_data, third_error, address_edge, waits);
            end else begin
                timed_transfer(1'b0, THRESHOLD_ADDR, 32'h0, data, error, address_edge, waits);
                expect_ignored(address_edge, waits, error, 1, "THRESHOLD read");
                timed_transfer(1'b1, DWELL_ADDR, 32'h4444, data, error, address_edge, waits);
                expect_ignored(address_edge, waits, error, 2, "DWELL write");
                timed_transfer(1'b1, LOCK_COUNT_ADDR, 32'h7, third_data, third_error, address_edge, waits);
            end
            if (address_edge != 3)
                fail($sformatf("third access after hresetn on edge %0d", address_edge));
        end
    join
    $display("access on edge 3 after hresetn: error %0d, %0d wait states", third_error, waits);
    if (round_index == 0 && !third_error && third_data !== 32'h5450_4B01)
        fail($sformatf("read on edge 3 after hresetn returned %08h", third_data));

    // bridge cleared on both sides, nothing ignored took effect, no replay
    wait_bridge();
    reg_expect(DWELL_ADDR, 32'h0001_0000, "DWELL after transfers during and just after hresetn");
    reg_expect(PATTERN_ADDR + 16'hC, 32'h0, "PATTERN[3] after a write on edge 2");
    if (round_index == 0) begin
        reg_expect(LOCK_COUNT_ADDR, 32'h2, "LOCK_COUNT after a write on edge 1");
        reg_read(THRESHOLD_ADDR, data);
        if (data !== previous_value && data !== 32'h1111)
            fail($sformatf("THRESHOLD %08h after the write in flight", data));
        reg_write(THRESHOLD_ADDR, 32'h2222);
        reg_expect(THRESHOLD_ADDR, 32'h2222, "THRESHOLD after hresetn");
        wait_us(2.0);
        reg_expect(THRESHOLD_ADDR, 32'h2222, "THRESHOLD later (no replay)");
    end else begin
        reg_expect(LOCK_COUNT_ADDR, third_error ? 32'h2 : 32'h7, "LOCK_COUNT after the write on edge 3");
        wait_us(2.0);
        reg_expect(LOCK_COUNT_ADDR, third_error ? 32'h2 : 32'h7, "LOCK_COUNT later (no replay)");
        reg_write(LOCK_COUNT_ADDR, 32'h2);
    end
endtask

task automatic test_reset_host();
    watchdog_us = 600.0;
    start_up();
    apply_coefficients("0");
    reg_write(THRESHOLD_ADDR, 32'h1000);
    reg_write(CTRL_ADDR, CTRL_ENABLE);
    for (int round_index = 0; round_index < 2; round_index++) begin
        fork
            send_named($sformatf("R%0dA_", round_index));
            host_reset_host(round_index);
        join
        wait_named($sformatf("R%0dA_", round_index));
    end
    check_counters("X.");
    check_records_out(record_count, "at the end");
    reg_expect(PACK_DROPS_ADDR, 32'h0, "PACK_DROPS");
endtask
