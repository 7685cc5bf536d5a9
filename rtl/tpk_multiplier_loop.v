// ----------------------------------------------------------------------------
// tpk_multiplier_loop.v    Loop a0 update in carry-save form
// ----------------------------------------------------------------------------

module tpk_multiplier_loop (
    input  wire [7:0]  multiplier,
    input  wire [49:0] multiplicand,
    input  wire [63:0] first_addend,
    input  wire [63:0] second_addend,
    output wire [63:0] sum_row,
    output wire [63:0] carry_row
);

    // Sign extension of every Booth row is replaced by its inverted sign bit
    // and one constant, the negated sum of the rows' sign weights 2^50 to 2^56.
    localparam [63:0] SIGN_CONSTANT = 64'hFEAC0000_00000000;

    // ------------------------------------------------------------------------
    // 3:2 compressor
    // ------------------------------------------------------------------------

    function [127:0] compress;
        input [63:0] first;
        input [63:0] second;
        input [63:0] third;
        reg   [62:0] majority;
        begin
            majority = (first[62:0] & second[62:0]) | (first[62:0] & third[62:0]) | (second[62:0] & third[62:0]);
            compress = {majority, 1'b0, first ^ second ^ third};
        end
    endfunction

    // ------------------------------------------------------------------------
    // Booth rows
    // ------------------------------------------------------------------------

    wire [8:0] booth_bits = {multiplier, 1'b0};

    wire [3:0]  digit_negative;
    wire [63:0] booth_row [0:3];

    genvar i;
    generate
        for (i = 0; i < 4; i = i + 1) begin : booth
            wire        digit_one = booth_bits[2*i+1] ^ booth_bits[2*i];
            wire        digit_two = (booth_bits[2*i+2] & ~booth_bits[2*i+1] & ~booth_bits[2*i]) | (~booth_bits[2*i+2] & booth_bits[2*i+1] & booth_bits[2*i]);
            wire [50:0] magnitude = digit_one ? {multiplicand[49], multiplicand} : (digit_two ? {multiplicand, 1'b0} : 51'd0);
            wire [50:0] select    = magnitude ^ {51{booth_bits[2*i+2]}};
            wire [63:0] bits      = {13'd0, ~select[50], select[49:0]};

            assign digit_negative[i] = booth_bits[2*i+2];
            assign booth_row[i]      = bits << (2 * i);
        end
    endgenerate

    // Each negative digit's +1 sits at the digit's own weight
    wire [63:0] correction = SIGN_CONSTANT | {57'd0, digit_negative[3], 1'b0, digit_negative[2], 1'b0, digit_negative[1], 1'b0, digit_negative[0]};

    // ------------------------------------------------------------------------
    // Seven rows to two
    // ------------------------------------------------------------------------

    wire [63:0] level1 [0:3];
    wire [63:0] level2 [0:1];
    wire [63:0] level3 [0:1];

    assign {level1[1], level1[0]} = compress(booth_row[0], booth_row[1], booth_row[2]);
    assign {level1[3], level1[2]} = compress(booth_row[3], correction, second_addend);

    assign {level2[1], level2[0]} = compress(level1[0], level1[1], level1[2]);

    assign {level3[1], level3[0]} = compress(level2[0], level2[1], level1[3]);

    assign {carry_row, sum_row} = compress(level3[0], level3[1], first_addend);

endmodule
