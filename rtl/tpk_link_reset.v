// ----------------------------------------------------------------------------
// tpk_link_reset.v    Link reset register with test bypass
// ----------------------------------------------------------------------------
module tpk_link_reset (
    input  clk,
    input  hold,
    input  rst_n,
    input  test_mode,
    output link_rst_n
);

    // No asynchronous reset, so the link reset asserts and releases only at
    // edges of clk. hold must come from flops of the same domain.
    reg released;

    always @(posedge clk) begin
        released <= ~hold;
    end

    // Test bypass
    sky130_fd_sc_hd__mux2_1 u_bypass (
        .A0 (released),
        .A1 (rst_n),
        .S  (test_mode),
        .X  (link_rst_n)
    );

endmodule
