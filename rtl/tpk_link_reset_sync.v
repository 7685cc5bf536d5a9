// ----------------------------------------------------------------------------
// tpk_link_reset_sync.v    Far-domain reset state synchronizer with test bypass
// ----------------------------------------------------------------------------
module tpk_link_reset_sync (
    input  clk,
    input  far_rst_n,
    input  test_rst_n,
    input  test_mode,
    output sync_rst_n
);

    reg stage1;
    reg stage2;

    // The far state is taken as data and the stages have no reset, so the
    // output asserts as well as releases only at edges of clk.
    always @(posedge clk) begin
        stage1 <= far_rst_n;
        stage2 <= stage1;
    end

    // Test bypass
    sky130_fd_sc_hd__mux2_1 u_bypass (
        .A0 (stage2),
        .A1 (test_rst_n),
        .S  (test_mode),
        .X  (sync_rst_n)
    );

endmodule
