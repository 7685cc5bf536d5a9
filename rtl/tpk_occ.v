// ----------------------------------------------------------------------------
// tpk_occ.v    On-chip clock controller for at-speed capture
// ----------------------------------------------------------------------------
module tpk_occ (
    input  func_clk,
    input  scan_clk,
    input  scan_en,
    input  test_mode,
    output clk_out
);

    wire scan_enable;
    wire scan_open;
    wire busy_reset_n;
    wire busy_open;
    wire scan_free;
    wire scan_gated_clk;
    wire func_enable;
    wire func_gated_clk;
    wire scan_gated_clk_n;
    wire func_gated_clk_n;
    wire capture_start;
    wire capture_window;

    reg  open_stage1;
    reg  open_stage2;
    reg  armed;
    reg  pulse_first;
    reg  pulse_second;
    reg  func_busy;

    // ------------------------------------------------------------------------
    // Scan side
    // ------------------------------------------------------------------------
    // The gate latches its enable while scan_clk is low, so a scan_en edge in
    // a high phase never cuts or adds a pulse. func_busy closes it at once
    // while a capture window runs, and test_mode low keeps it closed in
    // functional mode.
    //
    // func_busy can still be high when scan_en rises, if the tester holds
    // scan_en low for less than a capture takes. u_busy_latch, cleared
    // while func_busy is high, then sets scan_free again only in a scan_clk
    // high phase after func_busy has fallen, so the scan side reopens half a scan period
    // ahead of the gate's next latching edge and never on an edge that the
    // tester resumes close to the end of the window.
    //
    // The latch is also open while test_mode is low, so it holds scan_free
    // set when test_mode rises as the block is prepared for test. Opened by
    // scan_clk alone, it had no state until the first scan_clk high phase,
    // and the first shift pulse of a test was undefined (the gate-level
    // shift simulation read the first bit of every chain as unknown).
    //
    // func_busy alone clears the latch, and the latch is open while scan_en
    // is low, so it is set again as soon as a capture ends with scan_en
    // still low. Cleared by func_busy and scan_en together, a scan_en rise as
    // func_busy fell gave its reset a pulse of 0.187 ns, under the latch's
    // minimum width (controller simulation with routed delays at ss, run
    // pass14). The reset now comes from one register, and the race of the
    // two asynchronous edges falls between the reset's release and the
    // latch's closing edge, where either outcome is one of the two above.
    assign scan_enable  = scan_en & test_mode & ~func_busy & scan_free;
    assign busy_reset_n = ~func_busy;

    sky130_fd_sc_hd__nand3b_1 u_busy_gate (
        .A_N (scan_clk),
        .B   (test_mode),
        .C   (scan_en),
        .Y   (busy_open)
    );

    sky130_fd_sc_hd__dlrtp_1 u_busy_latch (
        .D       (1'b1),
        .GATE    (busy_open),
        .RESET_B (busy_reset_n),
        .Q       (scan_free)
    );

    sky130_fd_sc_hd__dlclkp_2 u_scan_gate (
        .CLK  (scan_clk),
        .GATE (scan_enable),
        .GCLK (scan_gated_clk)
    );

    // Scan side state
    // This latch takes scan_en in the same phase as the gate's own latch, so
    // its output shows whether the scan side is open, also while the tester
    // holds scan_clk low. Being launched by scan_clk, it also keeps the input
    // delay of scan_en out of the crossing into the functional clock.
    sky130_fd_sc_hd__dlxtn_1 u_scan_latch (
        .D      (scan_en),
        .GATE_N (scan_clk),
        .Q      (scan_open)
    );

    // ------------------------------------------------------------------------
    // Capture window on the raw functional clock
    // ------------------------------------------------------------------------
    // No reset: once the scan latch has passed scan_en high, four functional
    // cycles bring every register below to its idle state, and every capture
    // follows a scan load that holds scan_en high far longer. In functional
    // mode the window is not selected.
    //
    // The window opens on the first sample that shows the scan side closed.
    // With scan_clk held low the scan latch is transparent, so a request can
    // show as little as 20 ns of scan_en low, which one sample of the core
    // clock still sees. Once open, the window gives both pulses even if
    // scan_en rises meanwhile, and the scan side waits for it.
    assign capture_start  = armed & ~open_stage2;
    assign capture_window = pulse_first | pulse_second;

    always @(posedge func_clk) begin
        open_stage1   <= scan_open;
        open_stage2   <= open_stage1;
        armed         <= open_stage2 | (armed & ~capture_start);
        pulse_first   <= capture_start;
        pulse_second  <= pulse_first;
        func_busy     <= (armed & ~open_stage2) | capture_window;
    end

    // The functional clock always takes this gate, held open by test_mode
    // low in functional mode. Free-running cycles and capture pulses then
    // pass the same cells and leave them with the same high and low times,
    // which a separate mux input for the free-running clock did not (0.49 ns
    // shorter low between the capture pulses at ss).
    assign func_enable = capture_window | ~test_mode;

    sky130_fd_sc_hd__dlclkp_2 u_func_gate (
        .CLK  (func_clk),
        .GATE (func_enable),
        .GCLK (func_gated_clk)
    );

    // ------------------------------------------------------------------------
    // Clock join
    // ------------------------------------------------------------------------
    // The gated clocks are joined as a NAND of their inverses. An or2 delays
    // its falling edge about 0.45 ns more than its rising edge at ss, which
    // lengthened every high phase and cost the macros' half-cycle read paths
    // as much. Clock inverters and a nand2 have nearly equal edges.
    sky130_fd_sc_hd__clkinv_2 u_scan_invert (
        .A (scan_gated_clk),
        .Y (scan_gated_clk_n)
    );

    sky130_fd_sc_hd__clkinv_2 u_func_invert (
        .A (func_gated_clk),
        .Y (func_gated_clk_n)
    );

    sky130_fd_sc_hd__nand2_4 u_join (
        .A (scan_gated_clk_n),
        .B (func_gated_clk_n),
        .Y (clk_out)
    );

endmodule
