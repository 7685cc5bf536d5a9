// ----------------------------------------------------------------------------
// tpk_correlator_lane.v    One correlator offset: accumulator and shadow
// ----------------------------------------------------------------------------
module tpk_correlator_lane (
    input             clk,
    input             scan_en,

    input             enable,
    input             first,
    input             last,
    input             shift,
    input      [31:0] word_low,
    input      [31:0] word_high,
    input             tap_low,
    input             tap_high,

    input      [83:0] shadow_in,
    output reg [83:0] shadow_out
);

    // ------------------------------------------------------------------------
    // Carry-save accumulator
    // ------------------------------------------------------------------------
    // The score stays as a sum and a carry word, {carry, sum}, so no carry
    // runs along the 42 bits in a lane. One shared adder resolves the scores
    // as they leave lane 0.
    reg  [41:0] accumulator_sum;
    reg  [41:0] accumulator_carry;
    wire [41:0] base_sum;
    wire [41:0] base_carry;
    wire [41:0] term_low;
    wire [41:0] term_high;
    wire [41:0] partial_sum;
    wire [41:0] partial_carry;
    wire [41:0] next_sum;
    wire [41:0] next_carry;
    wire        accumulator_clk;

    assign base_sum   = accumulator_sum & {42{~first}};
    assign base_carry = accumulator_carry & {42{~first}};
    assign term_low   = {10'd0, word_low & {32{tap_low}}};
    assign term_high  = {10'd0, word_high & {32{tap_high}}};

    // Two full-adder levels
    assign partial_sum   = base_sum ^ base_carry ^ term_low;
    assign partial_carry = {(base_sum[40:0] & base_carry[40:0]) |
                            (base_sum[40:0] & term_low[40:0]) |
                            (base_carry[40:0] & term_low[40:0]), 1'b0};
    assign next_sum      = partial_sum ^ partial_carry ^ term_high;
    assign next_carry    = {(partial_sum[40:0] & partial_carry[40:0]) |
                            (partial_sum[40:0] & term_high[40:0]) |
                            (partial_carry[40:0] & term_high[40:0]), 1'b0};

    tpk_clock_gate u_accumulator_gate (
        .clk         (clk),
        .enable      (enable),
        .test_enable (scan_en),
        .gated_clk   (accumulator_clk)
    );

    always @(posedge accumulator_clk) begin
        accumulator_sum   <= next_sum;
        accumulator_carry <= next_carry;
    end

    // ------------------------------------------------------------------------
    // Shadow register
    // ------------------------------------------------------------------------
    // Loaded with the finished score at the end of a pass, then shifted toward
    // lane 0 once per cycle while the best-offset compare reads lane 0.
    wire shadow_clk;

    tpk_clock_gate u_shadow_gate (
        .clk         (clk),
        .enable      (last | shift),
        .test_enable (scan_en),
        .gated_clk   (shadow_clk)
    );

    always @(posedge shadow_clk) begin
        shadow_out <= last ? {next_carry, next_sum} : shadow_in;
    end

endmodule
