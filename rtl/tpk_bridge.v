// ----------------------------------------------------------------------------
// tpk_bridge.v    Request and acknowledge bridge from hclk to core
// ----------------------------------------------------------------------------
module tpk_bridge (
    input             hclk,
    input             hclk_rst_n,
    input             core_clk,
    input             core_rst_n,
    input             test_mode,
    output reg        link_ready,
    input             address_load,
    input      [13:0] address,
    input             address_write,
    input             request,
    input      [31:0] request_wdata,
    output            response,
    output            response_error,
    output     [31:0] response_rdata,
    output            core_link_rst_n,
    output            core_request,
    output     [13:0] core_address,
    output            core_write,
    output     [31:0] core_wdata,
    input             core_done,
    input             core_error,
    input      [31:0] core_rdata
);

    wire        hclk_link_rst_n;
    wire        link_test_rst_n;
    reg         hclk_link_up;
    wire        link_synced;
    wire        cleared_synced;
    reg  [13:0] hold_address;
    reg         hold_write;
    reg  [31:0] hold_wdata;
    reg         request_toggle;
    wire        hclk_end_rst_n;
    wire        acknowledge_synced;
    reg         acknowledge_seen;
    wire        core_end_rst_n;
    reg         core_cleared;
    reg         core_link_up;
    wire        request_synced;
    reg         request_seen;
    reg         acknowledge_toggle;

    // ------------------------------------------------------------------------
    // Link resets
    // ------------------------------------------------------------------------

    // A toggle is cleared only while the detector at the far end is held in
    // reset, and a detector is released only after its toggle has settled,
    // so no cleared toggle reads as a request or an acknowledge. Each end
    // learns the other's reset state through a synchronizer without reset,
    // so both link resets assert and release on their own clock edges.
    assign link_test_rst_n = hclk_rst_n & core_rst_n;

    tpk_link_reset_sync u_core_link_reset (
        .clk        (core_clk),
        .far_rst_n  (hclk_link_up),
        .test_rst_n (link_test_rst_n),
        .test_mode  (test_mode),
        .sync_rst_n (core_link_rst_n)
    );

    tpk_link_reset_sync u_hclk_link_reset (
        .clk        (hclk),
        .far_rst_n  (core_link_rst_n),
        .test_rst_n (link_test_rst_n),
        .test_mode  (test_mode),
        .sync_rst_n (hclk_link_rst_n)
    );

    // ========================================================================
    // hclk end
    // ========================================================================

    // Core end state
    tpk_sync #(
        .WIDTH       (1),
        .RESET_VALUE (0)
    ) u_link_sync (
        .clk   (hclk),
        .rst_n (hclk_rst_n),
        .d     (core_link_up),
        .q     (link_synced)
    );

    tpk_sync #(
        .WIDTH       (1),
        .RESET_VALUE (0)
    ) u_cleared_sync (
        .clk   (hclk),
        .rst_n (hclk_rst_n),
        .d     (core_cleared),
        .q     (cleared_synced)
    );

    // Link handshake
    // hclk_link_up falls on hresetn or when the core end drops, and rises
    // again only once the core end is seen held by it. link_ready follows
    // when the core end is back up.
    always @(posedge hclk or negedge hclk_rst_n) begin
        if (!hclk_rst_n) begin
            hclk_link_up <= 1'b0;
            link_ready   <= 1'b0;
        end else if (!hclk_link_up) begin
            hclk_link_up <= ~hclk_link_rst_n & cleared_synced & ~link_synced;
        end else if (!cleared_synced || (link_ready && !link_synced)) begin
            hclk_link_up <= 1'b0;
            link_ready   <= 1'b0;
        end else begin
            link_ready <= link_synced;
        end
    end

    // Request words
    // Held from the request until the acknowledge returns.
    always @(posedge hclk) begin
        if (address_load) begin
            hold_address <= address;
            hold_write   <= address_write;
        end
    end

    always @(posedge hclk) begin
        if (request)
            hold_wdata <= request_wdata;
    end

    // Request toggle
    // Kept through hresetn and cleared by the link reset alone, which is
    // asserted only while the core end holds its request detector in reset.
    always @(posedge hclk or negedge hclk_link_rst_n) begin
        if (!hclk_link_rst_n)
            request_toggle <= 1'b0;
        else if (request)
            request_toggle <= ~request_toggle;
    end

    // Acknowledge detect
    // The acknowledge toggle can be cleared before the link reset arrives
    // here. That change is gated by link_ready, which is already 0.
    assign hclk_end_rst_n = hclk_rst_n & hclk_link_rst_n;

    tpk_sync #(
        .WIDTH       (1),
        .RESET_VALUE (0)
    ) u_acknowledge_sync (
        .clk   (hclk),
        .rst_n (hclk_end_rst_n),
        .d     (acknowledge_toggle),
        .q     (acknowledge_synced)
    );

    always @(posedge hclk or negedge hclk_end_rst_n) begin
        if (!hclk_end_rst_n)
            acknowledge_seen <= 1'b0;
        else
            acknowledge_seen <= acknowledge_synced;
    end

    assign response = link_ready & (acknowledge_synced ^ acknowledge_seen);

    assign response_error = core_error;

    assign response_rdata = core_rdata;

    // ========================================================================
    // Core end
    // ========================================================================

    assign core_end_rst_n = core_rst_n & core_link_rst_n;

    // Cleared since the last core reset
    // After core_rst_n the core end waits for one pass of the link reset,
    // because the request toggle may still hold a value from before.
    always @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n)
            core_cleared <= 1'b0;
        else if (!core_link_rst_n)
            core_cleared <= 1'b1;
    end

    always @(posedge core_clk or negedge core_end_rst_n) begin
        if (!core_end_rst_n)
            core_link_up <= 1'b0;
        else
            core_link_up <= core_cleared;
    end

    // Request detect
    tpk_sync #(
        .WIDTH       (1),
        .RESET_VALUE (0)
    ) u_request_sync (
        .clk   (core_clk),
        .rst_n (core_end_rst_n),
        .d     (request_toggle),
        .q     (request_synced)
    );

    always @(posedge core_clk or negedge core_end_rst_n) begin
        if (!core_end_rst_n)
            request_seen <= 1'b0;
        else
            request_seen <= request_synced;
    end

    assign core_request = core_cleared & (request_synced ^ request_seen);

    assign core_address = hold_address;

    assign core_write = hold_write;

    assign core_wdata = hold_wdata;

    // Acknowledge toggle
    // Kept through core_rst_n and cleared by the link reset alone, which is
    // asserted only while link_ready is 0 at the hclk end.
    always @(posedge core_clk or negedge core_link_rst_n) begin
        if (!core_link_rst_n)
            acknowledge_toggle <= 1'b0;
        else if (core_done)
            acknowledge_toggle <= ~acknowledge_toggle;
    end

endmodule
