// ----------------------------------------------------------------------------
// tpk_score_adder_stage.v    One generate and propagate level of a prefix adder
// ----------------------------------------------------------------------------
// Kept as its own level of hierarchy so that synthesis maps one AND-OR and
// one AND per bit and cannot fold the adder back into a ripple carry.
(* keep_hierarchy *)
module tpk_score_adder_stage #(
    parameter WIDTH = 42,
    parameter SPAN  = 1
) (
    input  [WIDTH-1:0] generate_in,
    input  [WIDTH-1:0] propagate_in,
    output [WIDTH-1:0] generate_out,
    output [WIDTH-1:0] propagate_out
);

    assign generate_out  = generate_in | (propagate_in & {generate_in[WIDTH-1-SPAN:0], {SPAN{1'b0}}});
    assign propagate_out = propagate_in & {propagate_in[WIDTH-1-SPAN:0], {SPAN{1'b1}}};

endmodule
