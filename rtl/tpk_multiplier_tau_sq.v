// ----------------------------------------------------------------------------
// tpk_multiplier_tau_sq.v    Pipelined a2 tau_sq product and final sum
// ----------------------------------------------------------------------------

module tpk_multiplier_tau_sq (
    input  wire        clk,
    input  wire [26:0] tau_square,
    input  wire [31:0] multiplicand,
    input  wire [63:0] addend,
    output wire [63:0] sum
);

    // Sign extension of every Booth row is replaced by its inverted sign bit
    // and one constant row, the negated sum of the rows' sign weights.
    localparam [63:0] SIGN_CONSTANT = 64'hFAAAAAAB_00000000;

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
    // Cycle 6: Booth digits of tau_sq
    // ------------------------------------------------------------------------

    // tau_sq is unsigned, so the top digit is never negative and its +1 needs no row
    wire [28:0] booth_bits = {1'b0, tau_square, 1'b0};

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

    reg [13:0] one_stage6;
    reg [13:0] two_stage6;
    reg [13:0] negative_stage6;
    reg [31:0] multiplicand_stage6;
    reg [63:0] addend_stage6;

    always @(posedge clk) begin
        one_stage6          <= digit_one;
        two_stage6          <= digit_two;
        negative_stage6     <= digit_negative;
        multiplicand_stage6 <= multiplicand;
        addend_stage6       <= addend;
    end

    // ------------------------------------------------------------------------
    // Cycle 7: Booth rows, addend and constant, four compressor levels
    // ------------------------------------------------------------------------

    wire [63:0] row [0:15];

    // Each negative digit's +1 goes into the next row, two bits below its start
    generate
        for (i = 0; i < 14; i = i + 1) begin : booth
            wire [32:0] magnitude = one_stage6[i] ? {multiplicand_stage6[31], multiplicand_stage6} : (two_stage6[i] ? {multiplicand_stage6, 1'b0} : 33'd0);
            wire [32:0] select    = magnitude ^ {33{negative_stage6[i]}};
            wire [63:0] bits      = {31'd0, ~select[32], select[31:0]};
            if (i == 0) begin : first
                assign row[i] = bits;
            end else begin : other
                wire [63:0] correction = {63'd0, negative_stage6[i-1]} << (2 * i - 2);
                assign row[i] = (bits << (2 * i)) | correction;
            end
        end
    endgenerate

    assign row[14] = addend_stage6;
    assign row[15] = SIGN_CONSTANT;

    // Level 1: 16 rows to 11
    wire [63:0] level1 [0:10];

    generate
        for (i = 0; i < 5; i = i + 1) begin : level1_group
            assign {level1[2*i+1], level1[2*i]} = compress(row[3*i], row[3*i+1], row[3*i+2]);
        end
    endgenerate

    assign level1[10] = row[15];

    // Level 2: 11 rows to 8
    wire [63:0] level2 [0:7];

    generate
        for (i = 0; i < 3; i = i + 1) begin : level2_group
            assign {level2[2*i+1], level2[2*i]} = compress(level1[3*i], level1[3*i+1], level1[3*i+2]);
        end
    endgenerate

    assign level2[6] = level1[9];
    assign level2[7] = level1[10];

    // Level 3: 8 rows to 6
    wire [63:0] level3 [0:5];

    generate
        for (i = 0; i < 2; i = i + 1) begin : level3_group
            assign {level3[2*i+1], level3[2*i]} = compress(level2[3*i], level2[3*i+1], level2[3*i+2]);
        end
    endgenerate

    assign level3[4] = level2[6];
    assign level3[5] = level2[7];

    // Level 4: 6 rows to 4
    wire [63:0] level4 [0:3];

    generate
        for (i = 0; i < 2; i = i + 1) begin : level4_group
            assign {level4[2*i+1], level4[2*i]} = compress(level3[3*i], level3[3*i+1], level3[3*i+2]);
        end
    endgenerate

    reg [63:0] stage7 [0:3];

    integer index;

    always @(posedge clk) begin
        for (index = 0; index < 4; index = index + 1) begin
            stage7[index] <= level4[index];
        end
    end

    // ------------------------------------------------------------------------
    // Cycle 8: two rows, lower half added
    // ------------------------------------------------------------------------

    wire [63:0] level5 [0:2];
    wire [63:0] level6 [0:1];

    assign {level5[1], level5[0]} = compress(stage7[0], stage7[1], stage7[2]);
    assign level5[2] = stage7[3];

    assign {level6[1], level6[0]} = compress(level5[0], level5[1], level5[2]);

    wire [32:0] lower_sum;

    tpk_prefix_adder #(
        .WIDTH     (33)
    ) u_lower_adder (
        .first     ({1'b0, level6[0][31:0]}),
        .second    ({1'b0, level6[1][31:0]}),
        .carry_in  (1'b0),
        .sum       (lower_sum)
    );

    reg [31:0] lower_stage8;
    reg        carry_stage8;
    reg [31:0] upper_first_stage8;
    reg [31:0] upper_second_stage8;

    always @(posedge clk) begin
        lower_stage8        <= lower_sum[31:0];
        carry_stage8        <= lower_sum[32];
        upper_first_stage8  <= level6[0][63:32];
        upper_second_stage8 <= level6[1][63:32];
    end

    // ------------------------------------------------------------------------
    // Cycle 9: upper half
    // ------------------------------------------------------------------------

    wire [31:0] upper_sum;

    tpk_prefix_adder #(
        .WIDTH     (32)
    ) u_upper_adder (
        .first     (upper_first_stage8),
        .second    (upper_second_stage8),
        .carry_in  (carry_stage8),
        .sum       (upper_sum)
    );

    assign sum = {upper_sum, lower_stage8};

endmodule
