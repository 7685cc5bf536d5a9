// ----------------------------------------------------------------------------
// tpk_tb.sv    Self-checking top-level testbench of tpk
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

module tpk_tb;

    // ------------------------------------------------------------------------
    // Register map
    // ------------------------------------------------------------------------

    localparam logic [15:0] ID_ADDR              = 16'h0000;
    localparam logic [15:0] CTRL_ADDR            = 16'h0004;
    localparam logic [15:0] STATUS_ADDR          = 16'h0008;
    localparam logic [15:0] COEF_APPLY_ADDR      = 16'h000C;
    localparam logic [15:0] A0_LO_ADDR           = 16'h0010;
    localparam logic [15:0] A0_HI_ADDR           = 16'h0014;
    localparam logic [15:0] A1_ADDR              = 16'h0018;
    localparam logic [15:0] A2_ADDR              = 16'h001C;
    localparam logic [15:0] EPOCH_COARSE_LO_ADDR = 16'h0020;
    localparam logic [15:0] EPOCH_COARSE_HI_ADDR = 16'h0024;
    localparam logic [15:0] EPOCH_FINE_ADDR      = 16'h0028;
    localparam logic [15:0] WINDOW_ADDR          = 16'h0030;
    localparam logic [15:0] LOOP_ADDR            = 16'h0034;
    localparam logic [15:0] DWELL_ADDR           = 16'h0038;
    localparam logic [15:0] THRESHOLD_ADDR       = 16'h003C;
    localparam logic [15:0] LOCK_COUNT_ADDR      = 16'h0040;
    localparam logic [15:0] FLUSH_ADDR           = 16'h0044;
    localparam logic [15:0] TAGS_IN_ADDR         = 16'h0080;
    localparam logic [15:0] WINDOW_DROPS_ADDR    = 16'h0084;
    localparam logic [15:0] RANGE_DROPS_ADDR     = 16'h0088;
    localparam logic [15:0] BEACONS_ADDR         = 16'h008C;
    localparam logic [15:0] LATE_TAGS_ADDR       = 16'h0090;
    localparam logic [15:0] PACK_DROPS_ADDR      = 16'h0094;
    localparam logic [15:0] RECORDS_OUT_ADDR     = 16'h0098;
    localparam logic [15:0] CHANNEL_REJECTS_ADDR = 16'h009C;
    localparam logic [15:0] FIFO_OVERFLOWS_ADDR  = 16'h00A0;
    localparam logic [15:0] SWAP_COUNT_ADDR      = 16'h00A4;
    localparam logic [15:0] RESULT_ADDR          = 16'h00A8;
    localparam logic [15:0] RESULT_SCORE_LO_ADDR = 16'h00AC;
    localparam logic [15:0] RESULT_SCORE_HI_ADDR = 16'h00B0;
    localparam logic [15:0] OFFSET_ADDR          = 16'h00B4;
    localparam logic [15:0] SEARCH_CYCLES_ADDR   = 16'h00B8;
    localparam logic [15:0] PATTERN_ADDR         = 16'h0100;
    localparam logic [15:0] HIST_ADDR            = 16'h1000;

    localparam logic [31:0] CTRL_ENABLE     = 32'h01;
    localparam logic [31:0] CTRL_SEARCH     = 32'h02;
    localparam logic [31:0] CTRL_LOOP       = 32'h04;
    localparam logic [31:0] CTRL_EPOCH_AUTO = 32'h08;
    localparam logic [31:0] CTRL_HOLD       = 32'h10;

    localparam int STATUS_READY        = 0;
    localparam int STATUS_LOCKED       = 1;
    localparam int STATUS_HOLD_GRANTED = 2;
    localparam int STATUS_FILLING_BANK = 3;
    localparam int STATUS_REBASE_BUSY  = 6;
    localparam int STATUS_COEF_PENDING = 7;

    localparam int IDLE_READY   = 0;
    localparam int IDLE_SEARCH  = 1;
    localparam int IDLE_HOLD    = 2;
    localparam int IDLE_CLEAR   = 3;

    localparam logic [7:0] FLAG_OPTIONAL = 8'h01;
    localparam logic [7:0] FLAG_SUFFIX   = 8'h02;
    localparam logic [7:0] FLAG_PREFIX   = 8'h04;

    // ------------------------------------------------------------------------
    // Ports
    // ------------------------------------------------------------------------

    logic        tdc_clk = 1'b0;
    logic        core_clk = 1'b0;
    logic        hclk = 1'b0;
    logic        scan_clk = 1'b0;
    logic        tdc_rst_n = 1'b1;
    logic        core_rst_n = 1'b1;
    logic        hresetn = 1'b1;
    logic        tag_valid = 1'b0;
    logic [47:0] tag_data = '0;
    logic        hsel = 1'b0;
    logic [15:0] haddr = '0;
    logic [1:0]  htrans = 2'b00;
    logic        hwrite = 1'b0;
    logic [2:0]  hsize = 3'd2;
    logic [31:0] hwdata = '0;
    logic        hready;
    wire         hreadyout;
    wire         hresp;
    wire  [31:0] hrdata;
    wire         rec_valid;
    wire  [63:0] rec_data;
    logic        rec_ready = 1'b1;
    logic        scan_en = 1'b0;
    logic        test_mode = 1'b0;
    logic [7:0]  scan_in = '0;
    wire  [7:0]  scan_out;

    logic        hready_forced = 1'b0;
    logic        hready_force_value = 1'b1;

    assign hready = hready_forced ? hready_force_value : hreadyout;

    tpk dut (
        .tdc_clk    (tdc_clk),
        .core_clk   (core_clk),
        .hclk       (hclk),
        .scan_clk   (scan_clk),
        .tdc_rst_n  (tdc_rst_n),
        .core_rst_n (core_rst_n),
        .hresetn    (hresetn),
        .tag_valid  (tag_valid),
        .tag_data   (tag_data),
        .hsel       (hsel),
        .haddr      (haddr),
        .htrans     (htrans),
        .hwrite     (hwrite),
        .hsize      (hsize),
        .hwdata     (hwdata),
        .hready     (hready),
        .hreadyout  (hreadyout),
        .hresp      (hresp),
        .hrdata     (hrdata),
        .rec_valid  (rec_valid),
        .rec_data   (rec_data),
        .rec_ready  (rec_ready),
        .scan_en    (scan_en),
        .test_mode  (test_mode),
        .scan_in    (scan_in),
        .scan_out   (scan_out)
    );

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------

    real   core_period = 12.5;
    real   tdc_period  = 10.0;
    real   hclk_period = 25.0;
    string test_name   = "";
    longint core_cycles = 0;
    longint tdc_cycles = 0;
    longint hclk_cycles = 0;

    initial begin
        if (!$value$plusargs("period_ns=%f", core_period))
            core_period = 12.5;
        #1.3;
        forever #(core_period / 2.0) core_clk = ~core_clk;
    end

    initial begin
        forever #(tdc_period / 2.0) tdc_clk = ~tdc_clk;
    end

    initial begin
        #2.7;
        forever #(hclk_period / 2.0) hclk = ~hclk;
    end

    always @(posedge core_clk) core_cycles <= core_cycles + 1;
    always @(posedge tdc_clk) tdc_cycles <= tdc_cycles + 1;
    always @(posedge hclk) hclk_cycles <= hclk_cycles + 1;

    `include "tpk_tb_tasks.svh"
    `include "tpk_tb_tests.svh"
`ifdef TPK_PROBES
    `include "tpk_tb_probes.svh"
`endif

    // ------------------------------------------------------------------------
    // Run selection
    // ------------------------------------------------------------------------

    real watchdog_us = 4000.0;
    bit  test_selected = 1'b0;
    bit  test_done = 1'b0;

    initial begin
        if (!$value$plusargs("test=%s", test_name))
            test_name = "workload";
        load_case(test_name);
        test_selected = 1'b1;
        wait (test_done);
        finish_records();
`ifdef TPK_PROBES
        report_corrector_latency();
`endif
        $display("FIGURE cycles %0d", core_cycles);
        $display("%0t test %s done: %0d records checked", $time, test_name, records_received);
        $display("BENCH PASS");
        $finish;
    end

    // Each test runs in its own process to keep the generated code small.
    `define TPK_TEST(name) \
        initial begin \
            wait (test_selected); \
            if (test_name == `"name`") begin \
                test_``name(); \
                test_done = 1'b1; \
            end \
        end

    `TPK_TEST(workload)
    `TPK_TEST(latency)
    `TPK_TEST(forward)
    `TPK_TEST(hold)
    `TPK_TEST(search)
    `TPK_TEST(wrap)
    `TPK_TEST(tracking)
    `TPK_TEST(sorter)
    `TPK_TEST(backpressure)
    `TPK_TEST(reset_tdc)
    `TPK_TEST(reset_core)
    `TPK_TEST(reset_host)
`ifdef TPK_PROBES
    `TPK_TEST(saturation)
    `TPK_TEST(reset_phases)
`endif

    initial begin
        wait (test_selected);
        #1;
        if (!(test_name inside {"workload", "latency", "forward", "hold", "search", "wrap", "tracking",
                                "sorter", "backpressure", "reset_tdc", "reset_core", "reset_host"
`ifdef TPK_PROBES
                                , "saturation", "reset_phases"
`endif
                                }))
            fail($sformatf("unknown test %s", test_name));
    end

    // Tests set their own limit at the start; +watchdog_us overrides it.
    initial begin
        real limit;
        bit forced;
        forced = $value$plusargs("watchdog_us=%f", limit);
        forever begin
            #1000.0;
            if (forced)
                watchdog_us = limit;
            if ($realtime > watchdog_us * 1000.0)
                fail($sformatf("watchdog after %0.1f us", watchdog_us));
        end
    end

endmodule
