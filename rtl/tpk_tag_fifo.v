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

    // ------------------------------------------------------------------------
    // Link resets
    // ------------------------------------------------------------------------

    // Each side stays in reset while either domain is in reset, so a reset of
    // one domain empties the FIFO from both ends.
    tpk_reset_sync u_write_reset (
        .clk        (write_clk),
        .rst_n      (write_rst_n & read_rst_n),
        .test_mode  (test_mode),
        .sync_rst_n (write_link_rst_n)
    );

    tpk_reset_sync u_read_reset (
        .clk        (read_clk),
        .rst_n      (read_rst_n & write_rst_n),
        .test_mode  (test_mode),
        .sync_rst_n (read_link_rst_n)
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

    always @(posedge write_clk or negedge write_link_rst_n) begin
        if (!write_link_rst_n) begin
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

    assign read_valid = (read_gray != write_gray_synced);

    assign pop = read_enable & read_valid;

    assign read_data = entry[read_pointer[3:0] * 48 +: 48];

    // Read pointer
    assign read_pointer_next = read_pointer + 5'd1;

    always @(posedge read_clk or negedge read_link_rst_n) begin
        if (!read_link_rst_n) begin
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

    // Clear both synchronizers with the read side's link reset, which falls
    // with a TDC reset just as the Gray counts do. The core reset alone would
    // let them sample a half-cleared code or hold a stale count.
    tpk_sync #(
        .WIDTH       (16),
        .RESET_VALUE (0)
    ) u_reject_sync (
        .clk   (read_clk),
        .rst_n (read_link_rst_n),
        .d     (reject_count_gray),
        .q     (reject_gray_synced)
    );

    tpk_sync #(
        .WIDTH       (16),
        .RESET_VALUE (0)
    ) u_overflow_sync (
        .clk   (read_clk),
        .rst_n (read_link_rst_n),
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
