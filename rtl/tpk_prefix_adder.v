// ----------------------------------------------------------------------------
// tpk_prefix_adder.v    Kogge-Stone adder with kept prefix nodes
// ----------------------------------------------------------------------------

module tpk_prefix_adder #(
    parameter WIDTH = 32
) (
    input  wire [WIDTH-1:0] first,
    input  wire [WIDTH-1:0] second,
    input  wire             carry_in,
    output wire [WIDTH-1:0] sum
);

    localparam LEVELS = (WIDTH > 1) ? $clog2(WIDTH) : 1;

    wire [WIDTH-1:0] propagate = first ^ second;

    // Carry-in is folded into bit 0 so the tree itself has no carry input
    wire [WIDTH-1:0] generate_initial = (first & second) | {{(WIDTH-1){1'b0}}, propagate[0] & carry_in};

    // ------------------------------------------------------------------------
    // Prefix tree
    // ------------------------------------------------------------------------

    // The nodes are kept because logic optimisation otherwise folds the tree
    // back into a ripple chain that is several times too slow at ss. The
    // lowest propagate terms of the last tree level have no reader.
    /* verilator lint_off UNUSEDSIGNAL */
    genvar level;
    genvar bit_index;
    generate
        for (level = 0; level < LEVELS; level = level + 1) begin : tree
            (* keep *) wire [WIDTH-1:0] group_generate;
            (* keep *) wire [WIDTH-1:0] group_propagate;
            if (level == 0) begin : leaf
                assign group_generate  = generate_initial;
                assign group_propagate = propagate;
            end else begin : node
                for (bit_index = 0; bit_index < WIDTH; bit_index = bit_index + 1) begin : column
                    if (bit_index >= (1 << (level - 1))) begin : combine
                        assign group_generate[bit_index]  = tree[level-1].group_generate[bit_index] | (tree[level-1].group_propagate[bit_index] & tree[level-1].group_generate[bit_index-(1<<(level-1))]);
                        assign group_propagate[bit_index] = tree[level-1].group_propagate[bit_index] & tree[level-1].group_propagate[bit_index-(1<<(level-1))];
                    end else begin : pass
                        assign group_generate[bit_index]  = tree[level-1].group_generate[bit_index];
                        assign group_propagate[bit_index] = tree[level-1].group_propagate[bit_index];
                    end
                end
            end
        end
    endgenerate
    /* verilator lint_on UNUSEDSIGNAL */

    // Last level needs only the carries into bits 1 to WIDTH-1
    (* keep *) wire [WIDTH-2:0] carry;

    genvar column_index;
    generate
        for (column_index = 0; column_index < WIDTH - 1; column_index = column_index + 1) begin : last
            if (column_index >= (1 << (LEVELS - 1))) begin : combine
                assign carry[column_index] = tree[LEVELS-1].group_generate[column_index] | (tree[LEVELS-1].group_propagate[column_index] & tree[LEVELS-1].group_generate[column_index-(1<<(LEVELS-1))]);
            end else begin : pass
                assign carry[column_index] = tree[LEVELS-1].group_generate[column_index];
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Sum
    // ------------------------------------------------------------------------

    assign sum = propagate ^ {carry, carry_in};

endmodule
