// ----------------------------------------------------------------------------
// tpk_multiplier_tau.v    Pipelined a1 tau and tau squared products
// ----------------------------------------------------------------------------

module tpk_multiplier_tau (
    input  wire        clk,
    input  wire [26:0] tau,
    input  wire [31:0] multiplicand,
    input  wire [63:0] addend,
    output wire [63:0] product_sum,
    output wire [26:0] tau_square
);

    // Sign extension of every Booth row is replaced by its inverted sign bit
    // and one constant, the negated sum of the rows' sign weights.
    localparam [63:0] PRODUCT_SIGN_CONSTANT = 64'hFAAAAAAB_00000000;
    localparam [50:0] SQUARE_SIGN_CONSTANT  = 51'h5555558000000;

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
    // Cycle 3: Booth digits of tau
    // ------------------------------------------------------------------------

    // Digit i takes bits 2i+1, 2i and 2i-1 of tau sign-extended to 28 bits
    wire [28:0] booth_bits = {tau[26], tau, 1'b0};

    wire [13:0] digit_one;
    wire [13:0] digit_two;
    wire [13:0] digit_negative;

    genvar i;
    generate
        for (i = 0; i < 14; i = i + 1) begin : encode
            assign digit_one[i]      = booth_bits[2*i+1] ^ booth_bits[2*i];
            assign digit_two[i]      = (booth_bits[2*i+2] & ~booth_bits[2*i+1] & ~booth_bits[2*i]) | (~booth_bits[2*i+2] & booth_bits[2*i+1] & booth_bits[2*i]);
            assign digit_negative[i] = booth_bits[2*i+2];
        end
    endgenerate

    reg [13:0] one_stage3;
    reg [13:0] two_stage3;
    reg [13:0] negative_stage3;
    reg [26:0] tau_stage3;
    reg [31:0] multiplicand_stage3;

    always @(posedge clk) begin
        one_stage3          <= digit_one;
        two_stage3          <= digit_two;
        negative_stage3     <= digit_negative;
        tau_stage3          <= tau;
        multiplicand_stage3 <= multiplicand;
    end

    // ------------------------------------------------------------------------
    // Cycle 4: Booth rows, four compressor levels
    // ------------------------------------------------------------------------

    wire [63:0] product_row [0:14];
    wire [63:0] square_row  [0:14];

    // Each negative digit's +1 goes into the next row, two bits below its start
    generate
        for (i = 0; i < 14; i = i + 1) begin : booth
            wire [32:0] product_magnitude = one_stage3[i] ? {multiplicand_stage3[31], multiplicand_stage3} : (two_stage3[i] ? {multiplicand_stage3, 1'b0} : 33'd0);
            wire [27:0] square_magnitude  = one_stage3[i] ? {tau_stage3[26], tau_stage3} : (two_stage3[i] ? {tau_stage3, 1'b0} : 28'd0);
            wire [32:0] product_select    = product_magnitude ^ {33{negative_stage3[i]}};
            wire [27:0] square_select     = square_magnitude ^ {28{negative_stage3[i]}};
            wire [63:0] product_bits      = {31'd0, ~product_select[32], product_select[31:0]};
            wire [63:0] square_bits       = {36'd0, ~square_select[27], square_select[26:0]};
            if (i == 0) begin : first
                assign product_row[i] = product_bits;
                assign square_row[i]  = square_bits;
            end else begin : other
                wire [63:0] correction = {63'd0, negative_stage3[i-1]} << (2 * i - 2);
                assign product_row[i] = (product_bits << (2 * i)) | correction;
                assign square_row[i]  = (square_bits << (2 * i)) | correction;
            end
        end
    endgenerate

    // Sign constant, with the last digit's +1 below it
    assign product_row[14] = PRODUCT_SIGN_CONSTANT | ({63'd0, negative_stage3[13]} << 26);
    assign square_row[14]  = {13'd0, SQUARE_SIGN_CONSTANT} | ({63'd0, negative_stage3[13]} << 26);

    // Level 1: 15 rows to 10
    wire [63:0] product_level1 [0:9];
    wire [63:0] square_level1  [0:9];

    generate
        for (i = 0; i < 5; i = i + 1) begin : level1
            assign {product_level1[2*i+1], product_level1[2*i]} = compress(product_row[3*i], product_row[3*i+1], product_row[3*i+2]);
            assign {square_level1[2*i+1], square_level1[2*i]}   = compress(square_row[3*i], square_row[3*i+1], square_row[3*i+2]);
        end
    endgenerate

    // Level 2: 10 rows to 7
    wire [63:0] product_level2 [0:6];
    wire [63:0] square_level2  [0:6];

    generate
        for (i = 0; i < 3; i = i + 1) begin : level2
            assign {product_level2[2*i+1], product_level2[2*i]} = compress(product_level1[3*i], product_level1[3*i+1], product_level1[3*i+2]);
            assign {square_level2[2*i+1], square_level2[2*i]}   = compress(square_level1[3*i], square_level1[3*i+1], square_level1[3*i+2]);
        end
    endgenerate

    assign product_level2[6] = product_level1[9];
    assign square_level2[6]  = square_level1[9];

    // Level 3: 7 rows to 5
    wire [63:0] product_level3 [0:4];
    wire [63:0] square_level3  [0:4];

    generate
        for (i = 0; i < 2; i = i + 1) begin : level3
            assign {product_level3[2*i+1], product_level3[2*i]} = compress(product_level2[3*i], product_level2[3*i+1], product_level2[3*i+2]);
            assign {square_level3[2*i+1], square_level3[2*i]}   = compress(square_level2[3*i], square_level2[3*i+1], square_level2[3*i+2]);
        end
    endgenerate

    assign product_level3[4] = product_level2[6];
    assign square_level3[4]  = square_level2[6];

    // Level 4: 5 rows to 4
    wire [63:0] product_level4 [0:3];
    wire [63:0] square_level4  [0:3];

    assign {product_level4[1], product_level4[0]} = compress(product_level3[0], product_level3[1], product_level3[2]);
    assign {square_level4[1], square_level4[0]}   = compress(square_level3[0], square_level3[1], square_level3[2]);

    assign product_level4[2] = product_level3[3];
    assign product_level4[3] = product_level3[4];
    assign square_level4[2]  = square_level3[3];
    assign square_level4[3]  = square_level3[4];

    // Squares are taken modulo 2^51, which holds the largest tau squared
    reg [63:0] product_stage4 [0:3];
    reg [50:0] square_stage4  [0:3];

    integer row;

    always @(posedge clk) begin
        for (row = 0; row < 4; row = row + 1) begin
            product_stage4[row] <= product_level4[row];
            square_stage4[row]  <= square_level4[row][50:0];
        end
    end

    // ------------------------------------------------------------------------
    // Cycle 5: addend joins, down to two rows
    // ------------------------------------------------------------------------

    wire [63:0] product_level5 [0:3];
    wire [63:0] product_level6 [0:2];
    wire [63:0] product_level7 [0:1];

    assign {product_level5[1], product_level5[0]} = compress(product_stage4[0], product_stage4[1], product_stage4[2]);
    assign product_level5[2] = product_stage4[3];
    assign product_level5[3] = addend;

    assign {product_level6[1], product_level6[0]} = compress(product_level5[0], product_level5[1], product_level5[2]);
    assign product_level6[2] = product_level5[3];

    assign {product_level7[1], product_level7[0]} = compress(product_level6[0], product_level6[1], product_level6[2]);

    wire [63:0] square_level5 [0:2];
    wire [63:0] square_level6 [0:1];

    assign {square_level5[1], square_level5[0]} = compress({13'd0, square_stage4[0]}, {13'd0, square_stage4[1]}, {13'd0, square_stage4[2]});
    assign square_level5[2] = {13'd0, square_stage4[3]};

    assign {square_level6[1], square_level6[0]} = compress(square_level5[0], square_level5[1], square_level5[2]);

    reg [63:0] product_stage5 [0:1];
    reg [50:0] square_stage5  [0:1];

    always @(posedge clk) begin
        product_stage5[0] <= product_level7[0];
        product_stage5[1] <= product_level7[1];
        square_stage5[0]  <= square_level6[0][50:0];
        square_stage5[1]  <= square_level6[1][50:0];
    end

    // ------------------------------------------------------------------------
    // Cycle 6: final adders
    // ------------------------------------------------------------------------

    // Bits 23:0 of the square only carry into tau_sq
    /* verilator lint_off UNUSEDSIGNAL */
    wire [50:0] square_full;
    /* verilator lint_on UNUSEDSIGNAL */

    tpk_prefix_adder #(
        .WIDTH     (51)
    ) u_square_adder (
        .first     (square_stage5[0]),
        .second    (square_stage5[1]),
        .carry_in  (1'b0),
        .sum       (square_full)
    );

    tpk_prefix_adder #(
        .WIDTH     (64)
    ) u_product_adder (
        .first     (product_stage5[0]),
        .second    (product_stage5[1]),
        .carry_in  (1'b0),
        .sum       (product_sum)
    );

    assign tau_square = square_full[50:24];

endmodule
