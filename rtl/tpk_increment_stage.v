// ----------------------------------------------------------------------------
// tpk_increment_stage.v    One NAND or NOR level of a 32-bit prefix tree
// ----------------------------------------------------------------------------
// Kept as its own level of hierarchy so that synthesis maps exactly one gate
// per bit and cannot fold the tree into a slower chain.
(* keep_hierarchy *)
module tpk_increment_stage #(
    parameter SPAN = 1,
    parameter NOR  = 0
) (
    input  [31:0] data,
    output [31:0] result
);

    generate
        if (NOR != 0) begin : gen_nor
            assign result = ~(data | {data[31-SPAN:0], {SPAN{1'b0}}});
        end else begin : gen_nand
            assign result = ~(data & {data[31-SPAN:0], {SPAN{1'b1}}});
        end
    endgenerate

endmodule
