// ----------------------------------------------------------------------------
// tpk_tag_fifo.v    Sixteen-entry asynchronous tag FIFO in flops
// ----------------------------------------------------------------------------
module tpk_tag_fifo (
    input             write_clk,
    input             write_rst_n,
    input             read_clk,
    input             read_rst_n,
    input             test_mode,
    input             scan_en,
    output            write_link_rst_n,
    input             write_request,
    input      [47:0] write_data,
    input      [15:0] reject_count_gray,
    output            read_valid,
    output     [47:0] read_data,
    input             read_enable,
    output     [15:0] channel_rejects,
    output     [15:0] fifo_overflows
);

    wire         read_link_rst_n;
    wire         count_rst_n;
    wire         clear_command_synced;
    wire         write_out_of_reset;
    reg          clear_acknowledge;
    wire         clear_acknowledge_synced;
    wire         write_out_of_reset_synced;
    wire         read_out_of_reset;
    wire         clear_request;
    reg          clear_pending;
    reg          clear_command;
    wire         read_clear;
    reg  [4:0]   write_pointer;
    reg  [4:0]   write_gray;
    wire [4:0]   write_pointer_next;
    wire [4:0]   read_gray_synced;
    wire         full;
    wire         write_enable;
    wire         overflow;
    reg  [15:0]  overflow_count;
    reg  [15:0]  overflow_count_gray;
    wire [15:0]  overflow_count_next;
    wire [15:0]  entry_clk;
    wire [767:0] entry;
    reg  [4:0]   read_pointer;
    reg  [4:0]   read_gray;
    wire [4:0]   read_pointer_next;
    wire [4:0]   write_gray_synced;
    wire         pop;
    wire [15:0]  reject_gray_synced;
    wire [15:0]  overflow_gray_synced;

    // ========================================================================
    // Clear handshake
    // ========================================================================

    // A reset of either domain clears both pointers in four phases. The read
    // side holds its side and raises clear_command, the write side holds its
    // side, clears the write pointer and returns clear_acknowledge, and the
    // read side then clears the read pointer. Each side holds its synchronizer
    // of the other pointer from before that pointer is cleared until after it
    // is stable again, so neither side ever samples a pointer going back.

    // Write side control
    tpk_sync #(
        .WIDTH       (2),
        .RESET_VALUE (0)
    ) u_write_control_sync (
        .clk   (write_clk),
        .rst_n (1'b1),
        .d     ({clear_command, write_rst_n}),
        .q     ({clear_command_synced, write_out_of_reset})
    );

    always @(posedge write_clk) begin
        clear_acknowledge <= clear_command_synced;
    end

    tpk_link_reset u_write_link (
        .clk        (write_clk),
        .hold       (clear_command_synced | ~write_out_of_reset),
        .rst_n      (write_rst_n & read_rst_n),
        .test_mode  (test_mode),
        .link_rst_n (write_link_rst_n)
    );

    // Read side control
    tpk_sync #(
        .WIDTH       (3),
        .RESET_VALUE (0)
    ) u_read_control_sync (
        .clk   (read_clk),
        .rst_n (1'b1),
        .d     ({clear_acknowledge, write_rst_n, read_rst_n}),
        .q     ({clear_acknowledge_synced, write_out_of_reset_synced, read_out_of_reset})
    );

    assign clear_request = ~write_out_of_reset_synced | ~read_out_of_reset;

    // A request is kept pending until the command goes out. The command is
    // forced while the core domain is in reset, which also gives it a known
    // value at power-up, and otherwise waits for the previous acknowledge to
    // fall before it rises.
    always @(posedge read_clk) begin
        clear_pending <= clear_request | (clear_pending & ~clear_command);
        clear_command <= ~read_out_of_reset
                       | ((clear_request | clear_pending | clear_command) & ~clear_acknowledge_synced)
                       | (clear_command & clear_request);
    end

    assign read_clear = clear_command & clear_acknowledge_synced;

    tpk_link_reset u_read_link (
        .clk        (read_clk),
        .hold       (clear_request | clear_pending | clear_command | clear_acknowledge_synced),
        .rst_n      (read_rst_n & write_rst_n),
        .test_mode  (test_mode),
        .link_rst_n (read_link_rst_n)
    );

    // ========================================================================
    // Write side
    // ========================================================================

    tpk_sync #(
        .WIDTH       (5),
        .RESET_VALUE (0)
    ) u_read_pointer_sync (
        .clk   (write_clk),
        .rst_n (write_link_rst_n),
        .d     (read_gray),
        .q     (read_gray_synced)
    );

    assign full = (write_gray == {~read_gray_synced[4:3], read_gray_synced[2:0]});

    assign write_enable = write_request & ~full;

    assign overflow = write_request & full;

    // Write pointer
    assign write_pointer_next = write_pointer + 5'd1;

    always @(posedge write_clk) begin
        if (clear_command_synced) begin
            write_pointer <= 5'd0;
            write_gray    <= 5'd0;
        end else if (write_enable) begin
            write_pointer <= write_pointer_next;
            write_gray    <= write_pointer_next ^ (write_pointer_next >> 1);
        end
    end

    // Entry storage
    genvar e;
    generate
        for (e = 0; e < 16; e = e + 1) begin : g_entry
            tpk_clock_gate u_gate (
                .clk         (write_clk),
                .enable      (write_enable & (write_pointer[3:0] == e)),
                .test_enable (scan_en),
                .gated_clk   (entry_clk[e])
            );

            reg [47:0] word;

            always @(posedge entry_clk[e]) begin
                word <= write_data;
            end

            assign entry[e * 48 +: 48] = word;
        end
    endgenerate

    // Overflow counter
    assign overflow_count_next = overflow_count + 16'd1;

    always @(posedge write_clk or negedge write_rst_n) begin
        if (!write_rst_n) begin
            overflow_count      <= 16'd0;
            overflow_count_gray <= 16'd0;
        end else if (overflow) begin
            overflow_count      <= overflow_count_next;
            overflow_count_gray <= overflow_count_next ^ (overflow_count_next >> 1);
        end
    end

    // ========================================================================
    // Read side
    // ========================================================================

    tpk_sync #(
        .WIDTH       (5),
        .RESET_VALUE (0)
    ) u_write_pointer_sync (
        .clk   (read_clk),
        .rst_n (read_link_rst_n),
        .d     (write_gray),
        .q     (write_gray_synced)
    );

    assign read_valid = read_link_rst_n & (read_gray != write_gray_synced);

    assign pop = read_enable & read_valid;

    assign read_data = entry[read_pointer[3:0] * 48 +: 48];

    // Read pointer
    assign read_pointer_next = read_pointer + 5'd1;

    always @(posedge read_clk) begin
        if (read_clear) begin
            read_pointer <= 5'd0;
            read_gray    <= 5'd0;
        end else if (pop) begin
            read_pointer <= read_pointer_next;
            read_gray    <= read_pointer_next ^ (read_pointer_next >> 1);
        end
    end

    // ------------------------------------------------------------------------
    // Counter readout
    // ------------------------------------------------------------------------

    // A TDC reset clears both synchronizers at once, together with the Gray
    // counts, so a read taken after its fall returns 0. Neither count can
    // step before this reset is released, because the tag path stays held
    // until the clear handshake has crossed back from the read side.
    tpk_reset_sync u_read_reset (
        .clk        (read_clk),
        .rst_n      (read_rst_n & write_rst_n),
        .test_mode  (test_mode),
        .sync_rst_n (count_rst_n)
    );

    tpk_sync #(
        .WIDTH       (16),
        .RESET_VALUE (0)
    ) u_reject_sync (
        .clk   (read_clk),
        .rst_n (count_rst_n),
        .d     (reject_count_gray),
        .q     (reject_gray_synced)
    );

    tpk_sync #(
        .WIDTH       (16),
        .RESET_VALUE (0)
    ) u_overflow_sync (
        .clk   (read_clk),
        .rst_n (count_rst_n),
        .d     (overflow_count_gray),
        .q     (overflow_gray_synced)
    );

    // Gray to binary
    genvar b;
    generate
        for (b = 0; b < 16; b = b + 1) begin : g_binary
            assign channel_rejects[b] = ^reject_gray_synced[15:b];
            assign fifo_overflows[b]  = ^overflow_gray_synced[15:b];
        end
    endgenerate

endmodule
