// ----------------------------------------------------------------------------
// tpk_tag_input.v    Tag bus registers and channel filter
// ----------------------------------------------------------------------------
module tpk_tag_input (
    input             clk,
    input             rst_n,
    input             link_rst_n,
    input             tag_valid,
    input      [47:0] tag_data,
    input             core_ready,
    output            write_request,
    output     [47:0] write_data,
    output reg [15:0] reject_count_gray
);

    reg         tag_valid_q;
    reg  [47:0] tag_data_q;
    wire        ready;
    wire        channel_ok;
    wire        reject;
    reg  [15:0] reject_count;
    wire [15:0] reject_count_next;

    // ------------------------------------------------------------------------
    // Input registers
    // ------------------------------------------------------------------------

    // tag_valid_q has no asynchronous reset, because it enables the FIFO's
    // write pointer, which must not change in mid-cycle while the read side
    // follows it. The link reset stops the tag path through ready instead.
    always @(posedge clk) begin
        tag_valid_q <= tag_valid;
        tag_data_q  <= tag_data;
    end

    // ------------------------------------------------------------------------
    // Core ready flag
    // ------------------------------------------------------------------------

    // Held by the link reset, which stops the tag path at a clk edge
    tpk_sync #(
        .WIDTH       (1),
        .RESET_VALUE (0)
    ) u_ready_sync (
        .clk   (clk),
        .rst_n (link_rst_n),
        .d     (core_ready),
        .q     (ready)
    );

    // ------------------------------------------------------------------------
    // Channel filter
    // ------------------------------------------------------------------------

    assign channel_ok = ~(tag_data_q[47] & (tag_data_q[46] | tag_data_q[45]));

    assign write_request = tag_valid_q & ready & channel_ok;

    assign write_data = tag_data_q;

    assign reject = tag_valid_q & ready & ~channel_ok;

    // ------------------------------------------------------------------------
    // Reject counter
    // ------------------------------------------------------------------------

    assign reject_count_next = reject_count + 16'd1;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reject_count      <= 16'd0;
            reject_count_gray <= 16'd0;
        end else if (reject) begin
            reject_count      <= reject_count_next;
            reject_count_gray <= reject_count_next ^ (reject_count_next >> 1);
        end
    end

endmodule
