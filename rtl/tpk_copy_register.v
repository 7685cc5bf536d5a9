// ----------------------------------------------------------------------------
// tpk_copy_register.v    Replicated broadcast register kept apart in synthesis
// ----------------------------------------------------------------------------
// Each copy drives its own group of loads. Flat synthesis merges registers
// with equal inputs, and a keep on the register's net does not stop it, so
// every copy is its own kept instance.
(* keep_hierarchy *)
module tpk_copy_register #(
    parameter WIDTH = 1
) (
    input                  clk,
    input                  rst_n,
    input      [WIDTH-1:0] data_in,
    output reg [WIDTH-1:0] data_out
);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            data_out <= {WIDTH{1'b0}};
        else
            data_out <= data_in;
    end

endmodule
