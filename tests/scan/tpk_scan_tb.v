// ----------------------------------------------------------------------------
// tpk_scan_tb.v    Scan shift flush of every chain at once
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

module tpk_scan_tb;

    localparam CHAINS      = 8;
    localparam SCAN_PERIOD = 40.0;
    localparam FUNC_PERIOD = 10.0;

    reg          tdc_clk;
    reg          core_clk;
    reg          hclk;
    reg          scan_clk;
    reg          scan_en;
    reg          test_mode;
    reg  [7:0]   scan_in;
    wire [7:0]   scan_out;
    wire         hreadyout;
    wire         hresp;
    wire [31:0]  hrdata;
    wire         rec_valid;
    wire [63:0]  rec_data;

    integer      length     [0:CHAINS-1];
    integer      inverted   [0:CHAINS-1];
    integer      compared   [0:CHAINS-1];
    integer      mismatches [0:CHAINS-1];
    integer      unknowns   [0:CHAINS-1];
    integer      longest;
    integer      flush_bits;
    integer      cycles;
    integer      cycle;
    integer      chain;
    integer      failed;
    integer      value;
    reg          expected;
    reg  [127:0] plusarg;

    // Functional inputs held steady, resets inactive
    tpk u_dut (
        .tdc_clk    (tdc_clk),
        .core_clk   (core_clk),
        .hclk       (hclk),
        .scan_clk   (scan_clk),
        .tdc_rst_n  (1'b1),
        .core_rst_n (1'b1),
        .hresetn    (1'b1),
        .tag_valid  (1'b0),
        .tag_data   (48'd0),
        .hsel       (1'b0),
        .hwrite     (1'b0),
        .hready     (1'b1),
        .haddr      (16'd0),
        .htrans     (2'd0),
        .hsize      (3'd0),
        .hwdata     (32'd0),
        .hreadyout  (hreadyout),
        .hresp      (hresp),
        .hrdata     (hrdata),
        .rec_valid  (rec_valid),
        .rec_data   (rec_data),
        .rec_ready  (1'b0),
        .scan_en    (scan_en),
        .test_mode  (test_mode),
        .scan_in    (scan_in),
        .scan_out   (scan_out)
    );

    // Pseudo-random bits, with every other 32-bit block a run of 0011
    function pattern_bit;
        input integer chain_index;
        input integer bit_index;
        reg   [31:0]  hash;
        begin
            hash = bit_index * 32'h9e3779b1 + chain_index * 32'h7f4a7c15;
            hash = hash ^ (hash >> 15);
            hash = hash * 32'h2c1b3c6d;
            hash = hash ^ (hash >> 12);
            if (bit_index[5])
                pattern_bit = bit_index[1];
            else
                pattern_bit = hash[7];
        end
    endfunction

    initial begin
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            $sformat(plusarg, "length%0d=%%d", chain);
            if (!$value$plusargs(plusarg, value)) begin
                $display("FAIL no +length%0d", chain);
                $finish;
            end
            length[chain] = value;
            $sformat(plusarg, "inverted%0d=%%d", chain);
            if (!$value$plusargs(plusarg, value))
                value = 0;
            inverted[chain] = value;
            compared[chain]   = 0;
            mismatches[chain] = 0;
            unknowns[chain]   = 0;
        end
        longest = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1)
            if (length[chain] > longest)
                longest = length[chain];
        // Two full lengths, so every bit of the second length is compared
        if (!$value$plusargs("flush_bits=%d", flush_bits))
            flush_bits = longest;
        cycles = longest + flush_bits;

        // The block starts in functional mode with its functional clocks
        // running, which settles the clock controllers' flops (they have no
        // reset), and is prepared for test with scan_clk low: test_mode
        // rises, then scan_en (integration notes, section Test). Without the
        // functional cycles, func_busy is unknown when scan_en rises, resets
        // the busy latch to an unknown and the first shift pulse is lost.
        test_mode = 1'b0;
        scan_en   = 1'b0;
        scan_clk  = 1'b0;
        scan_in   = 8'd0;
        tdc_clk   = 1'b0;
        core_clk  = 1'b0;
        hclk      = 1'b0;
        repeat (8) begin
            #(FUNC_PERIOD / 2);
            tdc_clk  = 1'b1;
            core_clk = 1'b1;
            hclk     = 1'b1;
            #(FUNC_PERIOD / 2);
            tdc_clk  = 1'b0;
            core_clk = 1'b0;
            hclk     = 1'b0;
        end
        #(SCAN_PERIOD);
        test_mode = 1'b1;
        #(SCAN_PERIOD);
        scan_en   = 1'b1;

        // The clock controllers settle in a few functional cycles once they
        // see scan_en, then the functional clocks are held low
        repeat (8) begin
            #(FUNC_PERIOD / 2);
            tdc_clk  = 1'b1;
            core_clk = 1'b1;
            hclk     = 1'b1;
            #(FUNC_PERIOD / 2);
            tdc_clk  = 1'b0;
            core_clk = 1'b0;
            hclk     = 1'b0;
        end
        #(SCAN_PERIOD);

        // Flush
        for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
            for (chain = 0; chain < CHAINS; chain = chain + 1)
                scan_in[chain] = pattern_bit(chain, cycle);
            #(SCAN_PERIOD / 4);
            scan_clk = 1'b1;
            #(SCAN_PERIOD / 2);
            scan_clk = 1'b0;
            #(SCAN_PERIOD / 4 - 1.0);

            // After cycle + 1 edges the last flop holds bit cycle + 1 - length
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                if (cycle + 1 >= length[chain]) begin
                    expected = pattern_bit(chain, cycle + 1 - length[chain]) ^ (inverted[chain] != 0);
                    compared[chain] = compared[chain] + 1;
                    if (scan_out[chain] !== 1'b0 && scan_out[chain] !== 1'b1)
                        unknowns[chain] = unknowns[chain] + 1;
                    else if (scan_out[chain] !== expected)
                        mismatches[chain] = mismatches[chain] + 1;
                end
            end
            #1.0;
        end

        // Summary
        failed = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            $display("chain %0d length %0d compared %0d mismatches %0d unknown %0d %s", chain,
                     length[chain], compared[chain], mismatches[chain], unknowns[chain],
                     (mismatches[chain] == 0 && unknowns[chain] == 0 && compared[chain] >= length[chain]) ? "PASS" : "FAIL");
            if (mismatches[chain] != 0 || unknowns[chain] != 0 || compared[chain] < length[chain])
                failed = 1;
        end
        if (failed)
            $display("FAIL");
        else
            $display("PASS");
        $finish;
    end

endmodule
