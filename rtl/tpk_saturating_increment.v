// ----------------------------------------------------------------------------
// tpk_saturating_increment.v    Forward select and saturating 32-bit increment
// ----------------------------------------------------------------------------
module tpk_saturating_increment (
    input  [31:0] read_data,
    input  [31:0] forward_data,
    input         forward,
    input         clear,
    output [31:0] result
);

    // ------------------------------------------------------------------------
    // Operand
    // ------------------------------------------------------------------------
    // The clear gives 0 through the increment itself: an all-ones operand
    // with saturation off wraps to 0, so no zeroing gate follows the adder.
    wire [31:0] operand;

    assign operand = (forward ? forward_data : read_data) | {32{clear}};

    // ------------------------------------------------------------------------
    // Prefix and suffix AND
    // ------------------------------------------------------------------------
    // Kogge-Stone trees in five levels of alternating NAND and NOR, one from
    // bit 0 up (carry) and one from bit 31 down (saturation), so no bit waits
    // on a single all-ones net with a load of 32. Each level is its own kept
    // instance: left free, ABC maps the trees as chains to save area, because
    // it does not see that the operand arrives late from the SRAM.
    wire [31:0] reversed;
    wire [32*6-1:0] low_level;
    wire [32*6-1:0] high_level;

    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 32; bit_index = bit_index + 1) begin : gen_reverse
            assign reversed[bit_index] = operand[31 - bit_index];
        end
    endgenerate

    assign low_level[31:0]  = operand;
    assign high_level[31:0] = reversed;

    genvar level;
    generate
        for (level = 0; level < 5; level = level + 1) begin : gen_level
            tpk_increment_stage #(
                .SPAN (1 << level),
                .NOR  (level % 2)
            ) u_low (
                .data   (low_level[32*level +: 32]),
                .result (low_level[32*(level+1) +: 32])
            );

            tpk_increment_stage #(
                .SPAN (1 << level),
                .NOR  (level % 2)
            ) u_high (
                .data   (high_level[32*level +: 32]),
                .result (high_level[32*(level+1) +: 32])
            );
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Increment and saturation
    // ------------------------------------------------------------------------
    // Bit i flips when bits i-1..0 are all ones and bits 31..i are not.
    wire [31:0] low_ones;
    wire [31:0] high_ones;
    wire [31:0] flip;

    assign low_ones = {~low_level[32*5 +: 31], 1'b1};

    generate
        for (bit_index = 0; bit_index < 32; bit_index = bit_index + 1) begin : gen_high
            assign high_ones[bit_index] = ~high_level[32*5 + 31 - bit_index];
        end
    endgenerate

    assign flip   = low_ones & (~high_ones | {32{clear}});
    assign result = operand ^ flip;

endmodule
