// ----------------------------------------------------------------------------
// tpk_tb_tasks.svh    Drivers, monitors and checks of the tpk testbench
// ----------------------------------------------------------------------------

// ----------------------------------------------------------------------------
// Failure
// ----------------------------------------------------------------------------

// $fatal ends the run at once, so no loop runs on after a failure.
task automatic fail(input string reason);
    $display("%0t BENCH FAIL: %s: %s", $time, test_name, reason);
    $fatal(1, "bench check failed");
endtask

// A run with several cases reports a failed outcome check and goes on to its
// next case. It must call fail_on_findings before it ends.
string findings [$];

task automatic fail_later(input string reason);
    $display("%0t BENCH FAIL: %s: %s", $time, test_name, reason);
    findings.push_back(reason);
endtask

task automatic fail_on_findings();
    if (findings.size() == 1)
        fail(findings[0]);
    if (findings.size() > 1)
        fail($sformatf("%0d failures, the first: %s", findings.size(), findings[0]));
endtask

// ----------------------------------------------------------------------------
// Case data from the model
// ----------------------------------------------------------------------------

localparam int TAG_DEPTH    = 16384;
localparam int RECORD_DEPTH = 16384;
localparam int VALUE_DEPTH  = 512;
localparam int BLOCK_DEPTH  = 8 * 1024;

logic [63:0] tag_memory    [0:TAG_DEPTH-1];
logic [79:0] record_memory [0:RECORD_DEPTH-1];
logic [95:0] value_memory  [0:VALUE_DEPTH-1];
logic [63:0] block_memory  [0:BLOCK_DEPTH-1];
int          tag_count;
int          record_count;
int          value_count;

task automatic load_case(input string name);
    string prefix;
    prefix = {"tests/cases/", name};
    for (int index = 0; index < VALUE_DEPTH; index++)
        value_memory[index] = '0;
    $readmemh({prefix, "_tags.hex"}, tag_memory);
    $readmemh({prefix, "_records.hex"}, record_memory);
    $readmemh({prefix, "_values.hex"}, value_memory);
    $readmemh({prefix, "_blocks.hex"}, block_memory);
    value_count = 0;
    while (value_count < VALUE_DEPTH && value_memory[value_count][95:64] != 32'h0)
        value_count++;
    if (value_count == 0)
        fail($sformatf("no case data for %s", name));
    tag_count = int'(value("NTAG"));
    record_count = int'(value("NREC"));
    if (tag_count > TAG_DEPTH || record_count > RECORD_DEPTH)
        fail("case data larger than the bench arrays");
endtask

function automatic logic [31:0] key_bits(input string key);
    logic [31:0] bits;
    bits = '0;
    for (int index = 0; index < 4; index++)
        bits = {bits[23:0], key.getc(index)};
    return bits;
endfunction

function automatic bit has_value(input string key);
    logic [31:0] bits;
    bits = key_bits(key);
    for (int index = 0; index < value_count; index++)
        if (value_memory[index][95:64] == bits)
            return 1'b1;
    return 1'b0;
endfunction

function automatic logic [63:0] value(input string key);
    logic [31:0] bits;
    bits = key_bits(key);
    for (int index = 0; index < value_count; index++)
        if (value_memory[index][95:64] == bits)
            return value_memory[index][63:0];
    $display("%0t BENCH FAIL: %s: no value %s in the case data", $time, test_name, key);
    $fatal(1, "missing case data");
    return '0;
endfunction

function automatic logic [63:0] block_word(input string key, input int index);
    return block_memory[int'(value(key)) * 1024 + index];
endfunction

bit pattern_array [0:1023];

task automatic load_pattern();
    logic [31:0] word;
    for (int index = 0; index < 32; index++) begin
        word = value($sformatf("PT%02d", index))[31:0];
        for (int position = 0; position < 32; position++)
            pattern_array[index * 32 + position] = word[position];
    end
endtask

// ----------------------------------------------------------------------------
// Tag driver
// ----------------------------------------------------------------------------

int  tag_index = 0;
real tag_time [0:TAG_DEPTH-1];
bit  release_tdc_after_first = 1'b0;
real release_time = 0.0;

int tag_posted = 0;
int tag_served = 0;
int tag_command_batch;

task automatic tag_execute();
    int sent;
    int batch;
    batch = tag_command_batch;
    sent = 0;
    if (tag_index >= tag_count || int'(tag_memory[tag_index][63:56]) != batch)
        fail($sformatf("tag batch %0d is not next in the case data", batch));
    while (tag_index < tag_count && int'(tag_memory[tag_index][63:56]) == batch) begin
        repeat (int'(tag_memory[tag_index][55:48])) begin
            @(negedge tdc_clk);
            tag_valid = 1'b0;
        end
        @(negedge tdc_clk);
        tag_valid = 1'b1;
        tag_data = tag_memory[tag_index][47:0];
        tag_time[tag_index] = $realtime;
        if (release_tdc_after_first && sent == 0) begin
            #1;
            tdc_rst_n = 1'b1;
            release_time = $realtime;
            release_tdc_after_first = 1'b0;
        end
        tag_index++;
        sent++;
    end
    @(negedge tdc_clk);
    tag_valid = 1'b0;
endtask

initial begin
    forever begin
        wait (tag_posted != tag_served);
        tag_execute();
        tag_served++;
    end
end

task automatic send_batch(input int batch);
    tag_command_batch = batch;
    tag_posted++;
    wait (tag_served == tag_posted);
endtask

task automatic send_named(input string key);
    send_batch(int'(value(key)));
endtask

task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge core_clk);
endtask

task automatic wait_us(input real microseconds);
    #(microseconds * 1000.0);
endtask

// ----------------------------------------------------------------------------
// Record stream monitor and scoreboard
// ----------------------------------------------------------------------------

typedef enum int {READY_HIGH, READY_LOW, READY_RANDOM} ready_mode_t;

ready_mode_t ready_mode = READY_HIGH;
int          expected_index = 0;
int          records_received = 0;
int          batch_matched [0:255];
bit          entry_matched [0:RECORD_DEPTH-1];
int          batch_skipped [0:255];
real         first_record_time = 0.0;
real         last_record_time = 0.0;
real         valid_rise_time = 0.0;
logic        previous_valid = 1'b0;
logic        previous_transfer = 1'b0;
logic        previous_stall = 1'b0;
logic [63:0] previous_data = '0;
logic [15:0] ready_lfsr = 16'hACE1;

initial begin
    for (int index = 0; index < 256; index++) begin
        batch_matched[index] = 0;
        batch_skipped[index] = 0;
    end
    for (int index = 0; index < RECORD_DEPTH; index++)
        entry_matched[index] = 1'b0;
end

function automatic string record_text(input logic [63:0] word);
    return $sformatf("%016h (frame %0d position %0d phase %0d channel %0d late %0d locked %0d)",
                     word, word[63:42], word[41:32], word[31:24], word[23:21], word[20], word[19]);
endfunction

task automatic skip_expected(input string reason);
    logic [79:0] entry;
    entry = record_memory[expected_index];
    if ((entry[71:64] & FLAG_SUFFIX) != 0 && batch_matched[entry[79:72]] != 0)
        fail($sformatf("record %s of batch %0d missing after later ones of its batch (%s)",
                       record_text(entry[63:0]), entry[79:72], reason));
    batch_skipped[entry[79:72]]++;
    expected_index++;
endtask

task automatic accept_record(input logic [63:0] word);
    logic [79:0] entry;
    records_received++;
    if (records_received == 1)
        first_record_time = $realtime;
    last_record_time = $realtime;
    forever begin
        if (expected_index >= record_count)
            fail($sformatf("unexpected record %s", record_text(word)));
        entry = record_memory[expected_index];
        if (entry[63:0] == word) begin
            if ((entry[71:64] & FLAG_PREFIX) != 0 && batch_skipped[entry[79:72]] != 0)
                fail($sformatf("record %s of batch %0d after a dropped one", record_text(word),
                               entry[79:72]));
            batch_matched[entry[79:72]]++;
            entry_matched[expected_index] = 1'b1;
            expected_index++;
            return;
        end
        if ((entry[71:64] & FLAG_OPTIONAL) == 0)
            fail($sformatf("record %0d: expected %s, got %s", expected_index,
                           record_text(entry[63:0]), record_text(word)));
        skip_expected("later record arrived");
    end
endtask

always @(negedge core_clk) begin
    ready_lfsr = {ready_lfsr[14:0], ready_lfsr[15] ^ ready_lfsr[13] ^ ready_lfsr[12] ^ ready_lfsr[10]};
    case (ready_mode)
        READY_HIGH: rec_ready = 1'b1;
        READY_LOW: rec_ready = 1'b0;
        default: rec_ready = ready_lfsr[0];
    endcase
    if (core_rst_n !== 1'b1) begin
        if (core_rst_n === 1'b0 && rec_valid !== 1'b0)
            fail("rec_valid is not 0 while core_rst_n is low");
        previous_stall = 1'b0;
        previous_valid = 1'b0;
        previous_transfer = 1'b0;
    end else begin
        if (previous_stall && (rec_valid !== 1'b1 || rec_data !== previous_data))
            fail($sformatf("record changed while stalled: was %s", record_text(previous_data)));
        if (rec_valid === 1'b1 && (!previous_valid || previous_transfer))
            valid_rise_time = $realtime - core_period / 2.0;
        if (rec_valid === 1'b1 && rec_ready)
            accept_record(rec_data);
        previous_stall = (rec_valid === 1'b1) && !rec_ready;
        previous_valid = rec_valid === 1'b1;
        previous_transfer = (rec_valid === 1'b1) && rec_ready;
        previous_data = rec_data;
    end
end

function automatic int last_record_of(input int batch);
    int last;
    last = -1;
    for (int index = 0; index < record_count; index++)
        if (int'(record_memory[index][79:72]) == batch)
            last = index;
    return last;
endfunction

function automatic bit only_optional_until(input int last);
    for (int index = expected_index; index <= last; index++)
        if ((record_memory[index][71:64] & FLAG_OPTIONAL) == 0)
            return 1'b0;
    return 1'b1;
endfunction

// Waits until every record up to the end of the batch has been seen. Optional
// records still missing after two quiet microseconds are taken as dropped.
task automatic wait_records(input int batch, input real timeout_us = 400.0);
    int  last;
    real start;
    last = last_record_of(batch);
    start = $realtime;
    while (expected_index <= last) begin
        @(negedge core_clk);
        if (only_optional_until(last) && $realtime - last_record_time > 2000.0
            && $realtime - start > 2000.0) begin
            while (expected_index <= last)
                skip_expected("none arrived");
        end else if ($realtime - start > timeout_us * 1000.0) begin
            fail($sformatf("records of batch %0d missing: next expected %s (%0d of %0d)", batch,
                           record_text(record_memory[expected_index][63:0]), expected_index,
                           record_count));
        end
    end
endtask

task automatic wait_named(input string key, input real timeout_us = 400.0);
    wait_records(int'(value(key)), timeout_us);
endtask

task automatic finish_records();
    if (expected_index < record_count)
        wait_records(int'(record_memory[record_count - 1][79:72]), 50.0);
    #2000;
    if (expected_index < record_count)
        fail($sformatf("%0d expected records never arrived", record_count - expected_index));
endtask

// The next case of a run starts once every record of the last one has come
task automatic next_case(input string name);
    if (tag_index > 0)
        finish_records();
    tag_index = 0;
    expected_index = 0;
    records_received = 0;
    for (int index = 0; index < 256; index++) begin
        batch_matched[index] = 0;
        batch_skipped[index] = 0;
    end
    for (int index = 0; index < RECORD_DEPTH; index++)
        entry_matched[index] = 1'b0;
    load_case(name);
endtask

// ----------------------------------------------------------------------------
// AHB-Lite master
// ----------------------------------------------------------------------------

real ahb_last_return = -1.0;
real ahb_address_time = 0.0;
int  bridge_transfers = 0;
bit  ahb_aborted = 1'b0;

// Transfers through the bridge since either reset last cleared its ends
always @(negedge hresetn or negedge core_rst_n)
    bridge_transfers = 0;

always @(negedge hclk) begin
    if (hresetn === 1'b0 && (hreadyout !== 1'b1 || hresp !== 1'b0))
        fail("hreadyout or hresp not idle while hresetn is low");
end

// One process drives the bus, so the transfer code exists once. It drives
// the address phase at a falling edge of hclk and finishes at the falling
// edge before the rising edge that ends the data phase.
int          ahb_posted = 0;
int          ahb_served = 0;
bit          ahb_command_write;
logic [15:0] ahb_command_address;
logic [31:0] ahb_command_data;
logic [2:0]  ahb_command_size;
logic [1:0]  ahb_command_trans;
logic [31:0] ahb_result_data;
bit          ahb_result_error;

task automatic ahb_execute();
    int  waits;
    bit  first_error;
    if ($realtime != ahb_last_return)
        @(negedge hclk);
    hsel = 1'b1;
    haddr = ahb_command_address;
    hwrite = ahb_command_write;
    hsize = ahb_command_size;
    htrans = ahb_command_trans;
    ahb_address_time = $realtime + hclk_period / 2.0;
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = ahb_command_write ? ahb_command_data : 32'h0;
    waits = 0;
    first_error = 1'b0;
    ahb_aborted = 1'b0;
    forever begin
        if (hresetn !== 1'b1) begin
            ahb_aborted = 1'b1;
            ahb_result_error = 1'b1;
            ahb_result_data = '0;
            ahb_last_return = $realtime;
            return;
        end
        if (hresp === 1'b1 && hreadyout === 1'b0) begin
            if (first_error)
                fail($sformatf("ERROR response longer than two cycles at %04h", ahb_command_address));
            first_error = 1'b1;
        end else if (hreadyout === 1'b1) begin
            if (hresp === 1'b1 && !first_error)
                fail($sformatf("ERROR response at %04h without its first cycle", ahb_command_address));
            if (hresp === 1'b0 && first_error)
                fail($sformatf("OKAY after the first ERROR cycle at %04h", ahb_command_address));
            if (hresp !== 1'b0 && hresp !== 1'b1)
                fail("hresp unknown");
            break;
        end else begin
            if (first_error)
                fail($sformatf("ERROR response not completed at %04h", ahb_command_address));
            if (hreadyout !== 1'b0)
                fail("hreadyout unknown");
        end
        waits++;
        if (waits > 2000)
            fail($sformatf("AHB transfer to %04h never completed", ahb_command_address));
        @(negedge hclk);
    end
    ahb_result_error = hresp;
    ahb_result_data = hrdata;

    // Only a transfer with core wait states has toggled the bridge. An ERROR
    // decided in the AHB domain takes one wait state, an ignored one none.
    if (ahb_command_trans[1] && waits > (ahb_result_error ? 1 : 0))
        bridge_transfers++;
    ahb_last_return = $realtime;
endtask

initial begin
    forever begin
        wait (ahb_posted != ahb_served);
        ahb_execute();
        ahb_served++;
    end
end

task automatic ahb_transfer(input bit write, input logic [15:0] address, input logic [31:0] data,
                            input logic [2:0] size, input logic [1:0] trans,
                            output logic [31:0] read_data, output bit error);
    ahb_command_write = write;
    ahb_command_address = address;
    ahb_command_data = data;
    ahb_command_size = size;
    ahb_command_trans = trans;
    ahb_posted++;
    wait (ahb_served == ahb_posted);
    read_data = ahb_result_data;
    error = ahb_result_error;
endtask

task automatic ahb_write(input logic [15:0] address, input logic [31:0] data, output bit error);
    logic [31:0] unused;
    ahb_transfer(1'b1, address, data, 3'd2, 2'b10, unused, error);
endtask

task automatic ahb_read(input logic [15:0] address, output logic [31:0] data, output bit error);
    ahb_transfer(1'b0, address, 32'h0, 3'd2, 2'b10, data, error);
endtask

task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
    bit error;
    ahb_write(address, data, error);
    if (error)
        fail($sformatf("write of %08h to %04h got ERROR", data, address));
endtask

task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
    bit error;
    ahb_read(address, data, error);
    if (error)
        fail($sformatf("read of %04h got ERROR", address));
    if ($isunknown(data))
        fail($sformatf("read of %04h returned unknown bits %08h", address, data));
endtask

task automatic reg_expect(input logic [15:0] address, input logic [31:0] expected,
                          input string what, input logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) !== (expected & mask))
        fail($sformatf("%s (%04h): expected %08h, read %08h", what, address, expected & mask,
                       data & mask));
endtask

task automatic expect_error_read(input logic [15:0] address, input string what);
    logic [31:0] data;
    bit error;
    ahb_read(address, data, error);
    if (!error)
        fail($sformatf("%s: read of %04h completed with OKAY", what, address));
endtask

task automatic expect_error_write(input logic [15:0] address, input logic [31:0] data,
                                  input string what);
    bit error;
    ahb_write(address, data, error);
    if (!error)
        fail($sformatf("%s: write to %04h completed with OKAY", what, address));
endtask

// Retries until the bridge answers OKAY after a reset.
task automatic wait_bridge(input real timeout_us = 20.0);
    logic [31:0] data;
    bit error;
    real start;
    start = $realtime;
    forever begin
        ahb_read(ID_ADDR, data, error);
        if (!error) begin
            if (data !== 32'h5450_4B01)
                fail($sformatf("ID read %08h after the bridge came up", data));
            return;
        end
        if ($realtime - start > timeout_us * 1000.0)
            fail("the AHB slave answers ERROR long after reset");
    end
endtask

// ----------------------------------------------------------------------------
// Status and histogram access
// ----------------------------------------------------------------------------

task automatic read_status(output logic [31:0] status);
    reg_read(STATUS_ADDR, status);
endtask

task automatic wait_status(input int bit_index, input logic level, input string what,
                           input real timeout_us = 100.0);
    logic [31:0] status;
    real start;
    start = $realtime;
    forever begin
        read_status(status);
        if (status[bit_index] === level)
            return;
        if ($realtime - start > timeout_us * 1000.0)
            fail($sformatf("timeout waiting for %s (STATUS %08h)", what, status));
    end
endtask

task automatic wait_idle_state(input int state, input string what, input real timeout_us = 400.0);
    logic [31:0] status;
    real start;
    start = $realtime;
    forever begin
        read_status(status);
        if (int'(status[5:4]) == state)
            return;
        if ($realtime - start > timeout_us * 1000.0)
            fail($sformatf("timeout waiting for %s (STATUS %08h)", what, status));
    end
endtask

// Polls SWAP_COUNT; returns the core cycle at which the swap was seen.
task automatic wait_swap(input int count, output longint cycle, input real timeout_us = 600.0);
    logic [31:0] swaps;
    real start;
    start = $realtime;
    forever begin
        reg_read(SWAP_COUNT_ADDR, swaps);
        if (int'(swaps) >= count) begin
            if (int'(swaps) > count)
                fail($sformatf("SWAP_COUNT %0d while waiting for swap %0d", swaps, count));
            cycle = core_cycles;
            return;
        end
        if ($realtime - start > timeout_us * 1000.0)
            fail($sformatf("swap %0d did not happen (SWAP_COUNT %0d)", count, swaps));
    end
endtask

task automatic hist_read(input int bin, output logic [31:0] data, output bit error);
    ahb_read(HIST_ADDR + 16'(bin * 4), data, error);
endtask

task automatic hist_expect(input int bin, input logic [31:0] expected, input string what);
    logic [31:0] data;
    bit error;
    hist_read(bin, data, error);
    if (error)
        fail($sformatf("%s: HIST[%0d] got ERROR", what, bin));
    if (data !== expected)
        fail($sformatf("%s: HIST[%0d] expected %0d, read %0d", what, bin, expected, data));
endtask

// Bins with counts first, then every step-th bin.
task automatic hist_compare(input string block, input int step, input string what);
    for (int bin = 0; bin < 1024; bin++)
        if (block_word(block, bin) != 0)
            hist_expect(bin, block_word(block, bin)[31:0], what);
    for (int bin = 0; bin < 1024; bin += step)
        hist_expect(bin, block_word(block, bin)[31:0], what);
endtask

task automatic hist_sample(input string block, input int step, input string what);
    for (int bin = 0; bin < 1024; bin += step)
        hist_expect(bin, block_word(block, bin)[31:0], what);
endtask

task automatic write_pattern();
    for (int index = 0; index < 32; index++)
        reg_write(PATTERN_ADDR + 16'(index * 4), value($sformatf("PT%02d", index))[31:0]);
endtask

task automatic check_pattern();
    for (int index = 0; index < 32; index++)
        reg_expect(PATTERN_ADDR + 16'(index * 4), value($sformatf("PT%02d", index))[31:0],
                   $sformatf("PATTERN[%0d]", index));
endtask

// Correlator result from the base scores plus extra counts per bin.
int extra_count [0:1023];

task automatic clear_extra();
    for (int bin = 0; bin < 1024; bin++)
        extra_count[bin] = 0;
endtask

task automatic expected_result(input string block, output int best_k, output longint best_score);
    longint score;
    int base;
    int counted_bins [$];
    base = int'(value(block)) * 1024;
    load_pattern();
    for (int bin = 0; bin < 1024; bin++)
        if (extra_count[bin] != 0)
            counted_bins.push_back(bin);
    best_k = 0;
    best_score = -1;
    for (int k = 0; k < 1024; k++) begin
        score = longint'(block_memory[base + k]);
        foreach (counted_bins[index])
            if (pattern_array[(counted_bins[index] - k + 1024) % 1024])
                score += extra_count[counted_bins[index]];
        if (score > best_score) begin
            best_score = score;
            best_k = k;
        end
    end
endtask

task automatic check_result(input int k, input longint score, input logic above, input string what);
    logic [31:0] result;
    logic [31:0] low;
    logic [31:0] high;
    reg_read(RESULT_ADDR, result);
    reg_read(RESULT_SCORE_LO_ADDR, low);
    reg_read(RESULT_SCORE_HI_ADDR, high);
    if (result[9:0] != 10'(k) || result[16] != above)
        fail($sformatf("%s: RESULT %08h, expected k %0d above %0d", what, result, k, above));
    if ({high[9:0], low} != 42'(score))
        fail($sformatf("%s: RESULT_SCORE %0d, expected %0d", what, {high[9:0], low}, score));
    if (high[31:10] != 0 || result[31:17] != 0 || result[15:10] != 0)
        fail($sformatf("%s: unused RESULT bits set", what));
endtask

task automatic check_model_result(input string prefix, input string what);
    logic [63:0] packed_k;
    packed_k = value({prefix, "K_"});
    check_result(int'(packed_k[9:0]), longint'(value({prefix, "S_"})), packed_k[16], what);
endtask

task automatic check_lock(input string prefix, input string what);
    logic [63:0] lock;
    logic [31:0] status;
    lock = value({prefix, "L_"});
    read_status(status);
    if (status[STATUS_LOCKED] !== lock[0])
        fail($sformatf("%s: STATUS.locked %0d, expected %0d", what, status[STATUS_LOCKED], lock[0]));
    reg_expect(OFFSET_ADDR, {22'h0, lock[25:16]}, {what, " OFFSET"});
endtask

// ----------------------------------------------------------------------------
// Start-up and configuration
// ----------------------------------------------------------------------------

longint reset_release_cycle = 0;

// Resets start high and fall at 1 ns, before the first clock edge. A reset
// that is low from time 0 gives no falling edge, so flops would keep their
// start values until the first clock edge.
task automatic start_up();
    #1.0;
    tdc_rst_n = 1'b0;
    core_rst_n = 1'b0;
    hresetn = 1'b0;
    #302.1;
    tdc_rst_n = 1'b1;
    #7.3;
    core_rst_n = 1'b1;
    #5.9;
    hresetn = 1'b1;
    reset_release_cycle = core_cycles;
    wait_us(0.5);
    wait_bridge();
    wait_status(STATUS_READY, 1'b1, "STATUS.ready after reset", 30.0);
endtask

task automatic apply_coefficients(input string suffix);
    logic [63:0] a0;
    logic [63:0] epoch;
    a0 = value({"A0.", suffix});
    epoch = value({"EC.", suffix});
    reg_write(A0_LO_ADDR, a0[31:0]);
    reg_write(A0_HI_ADDR, a0[63:32]);
    reg_write(A1_ADDR, value({"A1.", suffix})[31:0]);
    reg_write(A2_ADDR, value({"A2.", suffix})[31:0]);
    reg_write(EPOCH_COARSE_LO_ADDR, epoch[31:0]);
    reg_write(EPOCH_COARSE_HI_ADDR, {28'h0, epoch[35:32]});
    reg_write(EPOCH_FINE_ADDR, value({"EF.", suffix})[31:0]);
    reg_write(COEF_APPLY_ADDR, 32'h1);
    check_coefficients(suffix, "after COEF_APPLY");
endtask

task automatic check_coefficients(input string suffix, input string what);
    logic [63:0] a0;
    logic [63:0] epoch;
    a0 = value({"A0.", suffix});
    epoch = value({"EC.", suffix});
    reg_expect(A0_LO_ADDR, a0[31:0], {"A0_LO ", what});
    reg_expect(A0_HI_ADDR, a0[63:32], {"A0_HI ", what});
    reg_expect(A1_ADDR, value({"A1.", suffix})[31:0], {"A1 ", what});
    reg_expect(A2_ADDR, value({"A2.", suffix})[31:0], {"A2 ", what});
    reg_expect(EPOCH_COARSE_LO_ADDR, epoch[31:0], {"EPOCH_COARSE_LO ", what});
    reg_expect(EPOCH_COARSE_HI_ADDR, {28'h0, epoch[35:32]}, {"EPOCH_COARSE_HI ", what});
    reg_expect(EPOCH_FINE_ADDR, value({"EF.", suffix})[31:0], {"EPOCH_FINE ", what});
endtask

task automatic check_counters(input string prefix);
    reg_expect(TAGS_IN_ADDR, value({prefix, "TI"})[31:0], "TAGS_IN");
    reg_expect(WINDOW_DROPS_ADDR, value({prefix, "WD"})[31:0], "WINDOW_DROPS");
    reg_expect(RANGE_DROPS_ADDR, value({prefix, "RD"})[31:0], "RANGE_DROPS");
    reg_expect(BEACONS_ADDR, value({prefix, "BC"})[31:0], "BEACONS");
    reg_expect(LATE_TAGS_ADDR, value({prefix, "LT"})[31:0], "LATE_TAGS");
endtask

task automatic check_records_out(input int expected, input string what);
    reg_expect(RECORDS_OUT_ADDR, 32'(expected), {"RECORDS_OUT ", what});
endtask

// Counters kept in the TDC domain lag by a few cycles.
task automatic expect_tdc_counter(input logic [15:0] address, input int expected, input string what);
    logic [31:0] data;
    for (int attempt = 0; attempt < 8; attempt++) begin
        reg_read(address, data);
        if (data == 32'(expected))
            return;
    end
    fail($sformatf("%s: expected %0d, read %0d", what, expected, data));
endtask
