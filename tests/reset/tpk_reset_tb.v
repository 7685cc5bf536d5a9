// ----------------------------------------------------------------------------
// tpk_reset_tb.v    Four-state reset check of the tpk RTL
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

module tpk_reset_tb;

    // ------------------------------------------------------------------------
    // Settings
    // ------------------------------------------------------------------------
    localparam real    TDC_PERIOD   = 10.0;
    localparam real    CORE_PERIOD  = 12.5;
    localparam real    HCLK_PERIOD  = 25.0;
    localparam real    RESET_HOLD   = 300.0;
    localparam real    SETTLE       = 20.0;
    localparam real    WATCHDOG     = 60000.0;
    localparam integer AHB_WAITS    = 200;
    localparam integer BRIDGE_TRIES = 40;
    localparam integer READY_TRIES  = 400;
    localparam integer RECORDS      = 4;
    localparam integer REPORTS      = 10;

    localparam [15:0]  ID_ADDR      = 16'h0000;
    localparam [15:0]  CTRL_ADDR    = 16'h0004;
    localparam [15:0]  STATUS_ADDR  = 16'h0008;
    localparam [15:0]  RECORDS_ADDR = 16'h0098;
    localparam [31:0]  ID_VALUE     = 32'h54504B01;
    localparam [31:0]  CTRL_ENABLE  = 32'h00000001;

    // ------------------------------------------------------------------------
    // Ports
    // ------------------------------------------------------------------------
    reg         tdc_clk;
    reg         core_clk;
    reg         hclk;
    reg         scan_clk;
    reg         tdc_rst_n;
    reg         core_rst_n;
    reg         hresetn;
    reg         tag_valid;
    reg  [47:0] tag_data;
    reg         hsel;
    reg  [15:0] haddr;
    reg  [1:0]  htrans;
    reg         hwrite;
    reg  [2:0]  hsize;
    reg  [31:0] hwdata;
    wire        hready;
    wire        hreadyout;
    wire        hresp;
    wire [31:0] hrdata;
    wire        rec_valid;
    wire [63:0] rec_data;
    reg         rec_ready;
    reg         scan_en;
    reg         test_mode;
    reg  [7:0]  scan_in;
    wire [7:0]  scan_out;

    // A single slave on the bus sees its own ready
    assign hready = hreadyout;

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
    initial begin
        tdc_clk = 1'b0;
        forever #(TDC_PERIOD / 2.0) tdc_clk = ~tdc_clk;
    end

    initial begin
        core_clk = 1'b0;
        #1.3;
        forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
    end

    initial begin
        hclk = 1'b0;
        #2.7;
        forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
    end

    // ------------------------------------------------------------------------
    // Unknown outputs
    // ------------------------------------------------------------------------
    // Control outputs must be known from shortly after the resets are
    // asserted. hrdata is judged only in the last cycle of an OKAY read and
    // rec_data only while rec_valid is 1, as AHB-Lite and the record stream
    // define them nowhere else.
    reg     checking;
    integer unknowns;
    integer data_unknowns;
    integer idle_hrdata_unknowns;
    integer idle_rec_data_unknowns;
    integer failures;

    task report;
        input [8*64-1:0] what;
        begin
            if (unknowns + data_unknowns + failures < REPORTS)
                $display("MISS %0s at %0.1f ns", what, $realtime);
        end
    endtask

    task check_control;
        begin
            if (checking && ^{hreadyout, hresp, rec_valid, scan_out} === 1'bx) begin
                report("control output unknown");
                unknowns = unknowns + 1;
            end
        end
    endtask

    always @(hreadyout or hresp or rec_valid or scan_out or checking) check_control;
    always @(posedge hclk) check_control;

    always @(posedge core_clk) begin
        check_control;
        if (checking && rec_valid === 1'b1 && ^rec_data === 1'bx) begin
            report("rec_data unknown while rec_valid is 1");
            data_unknowns = data_unknowns + 1;
        end
        if (checking && rec_valid !== 1'b1 && ^rec_data === 1'bx)
            idle_rec_data_unknowns = idle_rec_data_unknowns + 1;
    end

    always @(posedge hclk) begin
        if (checking && ^hrdata === 1'bx)
            idle_hrdata_unknowns = idle_hrdata_unknowns + 1;
    end

    // ------------------------------------------------------------------------
    // AHB-Lite master
    // ------------------------------------------------------------------------
    // The address phase is driven after a falling edge and the response is
    // read before the rising edge that ends the data phase.
    reg  [31:0] read_data;
    reg         read_error;
    integer     waits;
    integer     reads;

    task transfer;
        input        write;
        input [15:0] address;
        input [31:0] data;
        begin
            @(negedge hclk);
            hsel = 1'b1;
            haddr = address;
            hwrite = write;
            hsize = 3'd2;
            htrans = 2'b10;
            @(negedge hclk);
            hsel = 1'b0;
            htrans = 2'b00;
            hwdata = write ? data : 32'h0;
            waits = 0;
            while (hreadyout !== 1'b1 && waits < AHB_WAITS) begin
                @(negedge hclk);
                waits = waits + 1;
            end
            read_error = 1'b1;
            read_data = 32'hxxxxxxxx;
            if (hreadyout !== 1'b1) begin
                report("AHB transfer never completed");
                failures = failures + 1;
            end else begin
                read_error = hresp;
                read_data = hrdata;
                if (!write && hresp === 1'b0) begin
                    reads = reads + 1;
                    if (^hrdata === 1'bx) begin
                        report("hrdata unknown at the end of an OKAY read");
                        data_unknowns = data_unknowns + 1;
                    end
                end
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Tags
    // ------------------------------------------------------------------------
    // Channel 0 tags with zero coefficients all fall on slot 0, phase 0,
    // inside the reset phase window.
    integer tag;

    task send_tags;
        begin
            for (tag = 0; tag < RECORDS; tag = tag + 1) begin
                @(negedge tdc_clk);
                tag_valid = 1'b1;
                tag_data = {3'd0, 36'd100 + 36'd50 * tag, 9'd0};
                @(negedge tdc_clk);
                tag_valid = 1'b0;
                repeat (3) @(negedge tdc_clk);
            end
        end
    endtask

    integer records;
    always @(posedge core_clk) begin
        if (rec_valid === 1'b1 && rec_ready === 1'b1) records = records + 1;
    end

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------
    // Resets start high and fall together, so that every asynchronous reset
    // sees a falling edge. The bad mode leaves one of them high.
    reg [8*16-1:0] skip;
    integer        tries;
    integer        ready_tries;
    integer        single_resets;
    real           released;

    initial begin
        if (!$value$plusargs("skip_reset=%s", skip)) skip = "none";
        checking = 1'b0;
        unknowns = 0;
        data_unknowns = 0;
        idle_hrdata_unknowns = 0;
        idle_rec_data_unknowns = 0;
        failures = 0;
        reads = 0;
        records = 0;
        single_resets = 0;
        scan_clk = 1'b0;
        scan_en = 1'b0;
        test_mode = 1'b0;
        scan_in = 8'h00;
        tag_valid = 1'b0;
        tag_data = 48'h0;
        hsel = 1'b0;
        haddr = 16'h0;
        htrans = 2'b00;
        hwrite = 1'b0;
        hsize = 3'd2;
        hwdata = 32'h0;
        rec_ready = 1'b1;
        tdc_rst_n = 1'b1;
        core_rst_n = 1'b1;
        hresetn = 1'b1;

        #1.0;
        if (skip != "tdc") tdc_rst_n = 1'b0;
        if (skip != "core") core_rst_n = 1'b0;
        if (skip != "host") hresetn = 1'b0;
        #(SETTLE);
        checking = 1'b1;

        // Release in the order tdc, core, host, off the clock edges
        #(RESET_HOLD - SETTLE);
        tdc_rst_n = 1'b1;
        #7.3;
        core_rst_n = 1'b1;
        #5.9;
        hresetn = 1'b1;
        released = $realtime;

        wait_ready;

        // A few records through the frame buffers and the output FIFO
        transfer(1'b1, CTRL_ADDR, CTRL_ENABLE);
        send_tags;
        repeat (400) @(posedge core_clk);
        if (records != RECORDS) begin
            report("records missing");
            failures = failures + 1;
        end
        transfer(1'b0, RECORDS_ADDR, 32'h0);

        // Each reset alone, with the others' domains running
        single_reset("core");
        single_reset("host");
        single_reset("tdc");
        finish;
    end

    // The AHB domain leaves reset on the second hclk edge, so the first
    // transfer takes the third. ERROR is answered until the bridge clears.
    task wait_ready;
        begin
            repeat (2) @(posedge hclk);
            tries = 0;
            read_error = 1'b1;
            while (read_error !== 1'b0 && tries < BRIDGE_TRIES) begin
                transfer(1'b0, ID_ADDR, 32'h0);
                tries = tries + 1;
            end
            if (read_error !== 1'b0 || read_data !== ID_VALUE) begin
                report("ID not read after reset");
                failures = failures + 1;
            end

            // Histogram clear after core reset
            ready_tries = 0;
            read_data = 32'h0;
            while (read_data[0] !== 1'b1 && ready_tries < READY_TRIES) begin
                transfer(1'b0, STATUS_ADDR, 32'h0);
                ready_tries = ready_tries + 1;
            end
            if (read_data[0] !== 1'b1) begin
                report("STATUS.ready never rose");
                failures = failures + 1;
            end
        end
    endtask

    task single_reset;
        input [8*16-1:0] which;
        begin
            #3.1;
            if (which == "tdc") tdc_rst_n = 1'b0;
            if (which == "core") core_rst_n = 1'b0;
            if (which == "host") hresetn = 1'b0;
            #(RESET_HOLD);
            tdc_rst_n = 1'b1;
            core_rst_n = 1'b1;
            hresetn = 1'b1;
            wait_ready;
            single_resets = single_resets + 1;
        end
    endtask

    initial begin
        #(WATCHDOG);
        report("watchdog");
        failures = failures + 1;
        finish;
    end

    task finish;
        begin
            $display("RESET skip %0s: control outputs unknown %0d times, data unknown %0d times, %0d other failures; %0d OKAY reads, %0d records, %0d single resets, %0.1f us simulated; allowed unknowns: hrdata at %0d hclk edges, rec_data at %0d core edges with rec_valid 0",
                     skip, unknowns, data_unknowns, failures, reads, records, single_resets,
                     $realtime / 1000.0, idle_hrdata_unknowns, idle_rec_data_unknowns);
            if (unknowns == 0 && data_unknowns == 0 && failures == 0 && single_resets == 3) $display("PASS");
            else $display("FAIL");
            $finish;
        end
    endtask

endmodule
