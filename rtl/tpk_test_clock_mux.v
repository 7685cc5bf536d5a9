// ----------------------------------------------------------------------------
// tpk_test_clock_mux.v    Functional or scan clock select
// ----------------------------------------------------------------------------
module tpk_test_clock_mux (
    input  func_clk,
    input  scan_clk,
    input  test_mode,
    output clk_out
);

    // test_mode is static while the block is clocked, so a plain mux suffices
    sky130_fd_sc_hd__mux2_2 u_select (
        .A0 (func_clk),
        .A1 (scan_clk),
        .S  (test_mode),
        .X  (clk_out)
    );

endmodule
