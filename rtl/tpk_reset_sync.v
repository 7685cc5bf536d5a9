// ----------------------------------------------------------------------------
// tpk_reset_sync.v    Reset release synchronizer with test bypass
// ----------------------------------------------------------------------------
module tpk_reset_sync (
    input  clk,
    input  rst_n,
    input  test_mode,
    output sync_rst_n
);

    reg stage1;
    reg stage2;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage1 <= 1'b0;
            stage2 <= 1'b0;
        end else begin
            stage1 <= 1'b1;
            stage2 <= stage1;
        end
    end

    // Test bypass
    // A library mux keeps the bypass one named cell, so synthesis cannot merge
    // test_mode into the reset tree and the constraints can find its select.
    sky130_fd_sc_hd__mux2_1 u_bypass (
        .A0 (stage2),
        .A1 (rst_n),
        .S  (test_mode),
        .X  (sync_rst_n)
    );

endmodule
