// ----------------------------------------------------------------------------
// tpk_bridge.v    Request and acknowledge bridge from hclk to core
// ----------------------------------------------------------------------------
module tpk_bridge (
    input             hclk,
    input             hclk_rst_n,
    input             core_clk,
    input             core_rst_n,
    input             test_mode,
    output            link_ready,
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
    reg  [13:0] hold_address;
    reg         hold_write;
    reg  [31:0] hold_wdata;
    reg         request_toggle;
    wire        acknowledge_synced;
    reg         acknowledge_seen;
    reg         core_link_up;
    wire        request_synced;
    reg         request_seen;
    reg         acknowledge_toggle;

    // ------------------------------------------------------------------------
    // Link resets
    // ------------------------------------------------------------------------

    // A reset of either domain clears both ends of the bridge, so no toggle
    // is left out of step and no request is replayed.
    tpk_reset_sync u_hclk_link_reset (
        .clk        (hclk),
        .rst_n      (hclk_rst_n & core_rst_n),
        .test_mode  (test_mode),
        .sync_rst_n (hclk_link_rst_n)
    );

    tpk_reset_sync u_core_link_reset (
        .clk        (core_clk),
        .rst_n      (core_rst_n & hclk_rst_n),
        .test_mode  (test_mode),
        .sync_rst_n (core_link_rst_n)
    );

    // ========================================================================
    // hclk end
    // ========================================================================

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
    always @(posedge hclk or negedge hclk_link_rst_n) begin
        if (!hclk_link_rst_n)
            request_toggle <= 1'b0;
        else if (request)
            request_toggle <= ~request_toggle;
    end

    // Acknowledge detect
    tpk_sync #(
        .WIDTH       (1),
        .RESET_VALUE (0)
    ) u_acknowledge_sync (
        .clk   (hclk),
        .rst_n (hclk_link_rst_n),
        .d     (acknowledge_toggle),
        .q     (acknowledge_synced)
    );

    always @(posedge hclk or negedge hclk_link_rst_n) begin
        if (!hclk_link_rst_n)
            acknowledge_seen <= 1'b0;
        else
            acknowledge_seen <= acknowledge_synced;
    end

    assign response = link_ready & (acknowledge_synced ^ acknowledge_seen);

    assign response_error = core_error;

    assign response_rdata = core_rdata;

    // Link state
    tpk_sync #(
        .WIDTH       (1),
        .RESET_VALUE (0)
    ) u_link_sync (
        .clk   (hclk),
        .rst_n (hclk_link_rst_n),
        .d     (core_link_up),
        .q     (link_ready)
    );

    // ========================================================================
    // Core end
    // ========================================================================

    always @(posedge core_clk or negedge core_link_rst_n) begin
        if (!core_link_rst_n)
            core_link_up <= 1'b0;
        else
            core_link_up <= 1'b1;
    end

    // Request detect
    tpk_sync #(
        .WIDTH       (1),
        .RESET_VALUE (0)
    ) u_request_sync (
        .clk   (core_clk),
        .rst_n (core_link_rst_n),
        .d     (request_toggle),
        .q     (request_synced)
    );

    always @(posedge core_clk or negedge core_link_rst_n) begin
        if (!core_link_rst_n)
            request_seen <= 1'b0;
        else
            request_seen <= request_synced;
    end

    assign core_request = request_synced ^ request_seen;

    assign core_address = hold_address;

    assign core_write = hold_write;

    assign core_wdata = hold_wdata;

    // Acknowledge toggle
    always @(posedge core_clk or negedge core_link_rst_n) begin
        if (!core_link_rst_n)
            acknowledge_toggle <= 1'b0;
        else if (core_done)
            acknowledge_toggle <= ~acknowledge_toggle;
    end

endmodule
