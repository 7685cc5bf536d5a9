// ----------------------------------------------------------------------------
// tpk_score_adder.v    Kogge-Stone adder for the correlator scores
// ----------------------------------------------------------------------------
module tpk_score_adder #(
    parameter WIDTH  = 42,
    parameter LEVELS = 6
) (
    input  [WIDTH-1:0] operand_a,
    input  [WIDTH-1:0] operand_b,
    output [WIDTH-1:0] sum
);

    // Levels 0 to LEVELS-1; the last merge is done below with generate only
    wire [WIDTH*LEVELS-1:0] generate_level;
    wire [WIDTH*LEVELS-1:0] propagate_level;
    wire [WIDTH-1:0]        generate_last;
    wire [WIDTH-1:0]        propagate_last;
    wire [WIDTH-1:0]        carry;

    assign generate_level[WIDTH-1:0]  = operand_a & operand_b;
    assign propagate_level[WIDTH-1:0] = operand_a ^ operand_b;

    genvar level;
    generate
        for (level = 0; level < LEVELS - 1; level = level + 1) begin : gen_level
            tpk_score_adder_stage #(
                .WIDTH (WIDTH),
                .SPAN  (1 << level)
            ) u_stage (
                .generate_in   (generate_level[WIDTH*level +: WIDTH]),
                .propagate_in  (propagate_level[WIDTH*level +: WIDTH]),
                .generate_out  (generate_level[WIDTH*(level+1) +: WIDTH]),
                .propagate_out (propagate_level[WIDTH*(level+1) +: WIDTH])
            );
        end
    endgenerate

    assign generate_last  = generate_level[WIDTH*(LEVELS-1) +: WIDTH];
    assign propagate_last = propagate_level[WIDTH*(LEVELS-1) +: WIDTH];

    assign carry = {generate_last[WIDTH-2:0] |
                    (propagate_last[WIDTH-2:0] & {generate_last[WIDTH-2-(1 << (LEVELS-1)):0], {(1 << (LEVELS-1)){1'b0}}}),
                    1'b0};
    assign sum   = propagate_level[WIDTH-1:0] ^ carry;

endmodule
