// ----------------------------------------------------------------------------
// tpk_occ_tb.v    Capture pulse sweep for the clock controller
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

module tpk_occ_tb;

    // ------------------------------------------------------------------------
    // Settings
    // ------------------------------------------------------------------------
    localparam real SCAN_PERIOD   = 40.0;
    localparam real STEP          = 0.5;
    localparam real TOLERANCE     = 0.001;
    localparam integer SHIFT_LEAD = 3;
    localparam real BUDGET        = 16.0;
    localparam real BUDGET_STEP   = 2.0;

    // ------------------------------------------------------------------------
    // Bench state
    // ------------------------------------------------------------------------
    real          func_period;
    real          latency;
    integer       scan_running;
    integer       crossing;
    integer       low_cycles;
    reg [8*8-1:0] fault;

    reg           func_clk;
    reg           scan_clk;
    reg           scan_en;
    reg           test_mode;
    reg           pulse_third;

    real          func_rise_time;
    real          scan_rise_time;
    reg           scan_enabled_at_rise;
    real          out_rise;
    real          out_fall;
    real          high_limit;
    real          last_half;

    reg           checking;
    integer       trace;
    integer       failures;
    integer       mode_failures;
    integer       func_total;
    integer       scan_total;
    integer       request_failures;
    integer       requests;
    integer       scan_expected;
    integer       scan_seen;
    integer       func_seen;
    real          func_first;
    real          func_second;
    real          fall_time;
    real          rise_time;

    real          phase;
    real          fall_offset;
    real          rise_offset;
    integer       phase_steps;
    integer       phase_step;
    integer       fall_step;
    integer       rise_step;

    // ------------------------------------------------------------------------
    // Device
    // ------------------------------------------------------------------------
    wire clk_out;

    tpk_occ dut (
        .func_clk  (func_clk),
        .scan_clk  (scan_clk),
        .scan_en   (scan_en),
        .test_mode (test_mode),
        .clk_out   (clk_out)
    );

    // ------------------------------------------------------------------------
    // Injected faults
    // ------------------------------------------------------------------------
    // mux: a plain clock mux selected by scan_en
    // window3: a capture window one cycle too long
    // cut: a capture window closed as soon as scan_en is seen high again
    wire fault_mux_clk;
    wire fault_window;
    wire fault_cut_window;

    assign fault_mux_clk    = scan_en ? scan_clk : func_clk;
    assign fault_window     = dut.pulse_first | dut.pulse_second | pulse_third;
    assign fault_cut_window = (dut.pulse_first | dut.pulse_second) & ~dut.open_stage2;

    always @(posedge func_clk) begin
        pulse_third <= dut.pulse_second;
    end

    initial begin
        if (!$value$plusargs("fault=%s", fault)) fault = "none";
        if (fault == "mux") begin
            force dut.clk_out = fault_mux_clk;
        end else if (fault == "window3") begin
            force dut.u_func_gate.GATE = fault_window;
        end else if (fault == "cut") begin
            force dut.u_func_gate.GATE = fault_cut_window;
        end else if (fault != "none") begin
            $display("FAIL unknown fault %0s", fault);
            $finish;
        end
    end

    // ------------------------------------------------------------------------
    // Functional clock
    // ------------------------------------------------------------------------

    initial begin
        if (!$value$plusargs("func_period=%f", func_period)) func_period = 10.0;
        if (!$value$plusargs("latency=%f", latency)) latency = 0.0;
        if (!$value$plusargs("scan_running=%d", scan_running)) scan_running = 1;
        if (!$value$plusargs("crossing=%d", crossing)) crossing = 0;
        if (!$value$plusargs("trace=%d", trace)) trace = 0;
        func_clk = 1'b0;
        func_rise_time = -1000.0;
        forever begin
            #(func_period / 2.0);
            func_rise_time = $realtime;
            func_clk = 1'b1;
            #(func_period / 2.0);
            func_clk = 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Scan clock
    // ------------------------------------------------------------------------

    task scan_cycle;
        begin
            scan_rise_time = $realtime;
            scan_enabled_at_rise = scan_en;
            if (scan_en && checking) scan_expected = scan_expected + 1;
            scan_clk = 1'b1;
            #(SCAN_PERIOD / 2.0);
            scan_clk = 1'b0;
            #(SCAN_PERIOD / 2.0);
        end
    endtask

    // ------------------------------------------------------------------------
    // Output clock checks
    // ------------------------------------------------------------------------

    task report;
        input [8*40-1:0] what;
        begin
            request_failures = request_failures + 1;
            if (failures + request_failures <= 10)
                $display("MISS %0s at %0.3f ns (phase %0.1f, fall %0.1f, rise %0.1f)",
                         what, $realtime, phase, fall_offset, rise_offset);
        end
    endtask

    always @(posedge clk_out) begin
        if (checking) begin
            if (scan_clk === 1'b1 && $realtime - scan_rise_time <= latency + TOLERANCE) begin
                high_limit = SCAN_PERIOD / 2.0;
                scan_seen = scan_seen + 1;
                if (!scan_enabled_at_rise) report("scan pulse while scan_en low");
            end else if (func_clk === 1'b1 && $realtime - func_rise_time <= latency + TOLERANCE) begin
                high_limit = func_period / 2.0;
                func_seen = func_seen + 1;
                if (func_seen == 1) func_first = $realtime;
                if (func_seen == 2) func_second = $realtime;
                if (!crossing && scan_en !== 1'b0) report("functional pulse while scan_en high");
            end else begin
                high_limit = SCAN_PERIOD / 2.0;
                report("rising edge from neither clock");
            end
            if ($realtime - out_fall < high_limit - TOLERANCE) report("low phase too short");
            if ($realtime - out_fall < last_half - TOLERANCE) report("low phase too short");
        end
        out_rise = $realtime;
    end

    always @(clk_out) begin
        if (requests < trace)
            $display("trace %0.3f clk_out %b func_clk %b scan_clk %b scan_en %b",
                     $realtime, clk_out, func_clk, scan_clk, scan_en);
    end

    always @(negedge clk_out) begin
        if (checking && $realtime - out_rise < high_limit - TOLERANCE) report("high phase too short");
        last_half = high_limit;
        out_fall = $realtime;
    end

    // Scan gate closed while the window is open
    // Sampled at the falling edge of func_clk, because the window and
    // func_busy change on the same functional edge and a zero-delay model
    // may show either first.
    always @(negedge func_clk) begin
        if (checking && dut.u_func_gate.GATE === 1'b1 && dut.u_scan_gate.GATE !== 1'b0)
            report("scan gate enabled in the window");
    end

    // ------------------------------------------------------------------------
    // Capture requests
    // ------------------------------------------------------------------------

    task capture_request;
        begin
            request_failures = 0;
            scan_seen = 0;
            func_seen = 0;
            scan_expected = 0;
            @(posedge func_clk);
            #(phase);

            fork
                begin
                    repeat (SHIFT_LEAD) scan_cycle;
                    if (scan_running) begin
                        repeat (low_cycles) scan_cycle;
                    end else begin
                        #(low_cycles * SCAN_PERIOD);
                    end
                    repeat (2) scan_cycle;
                end
                begin
                    #((SHIFT_LEAD - 1) * SCAN_PERIOD + fall_offset);
                    fall_time = $realtime;
                    scan_en = 1'b0;
                    #(low_cycles * SCAN_PERIOD - fall_offset + rise_offset);
                    rise_time = $realtime;
                    scan_en = 1'b1;
                end
            join

            if (func_seen != 2) begin
                report("functional pulse count");
            end else begin
                if (func_second - func_first > func_period + TOLERANCE
                    || func_second - func_first < func_period - TOLERANCE) report("functional pulse spacing");
                if (func_first < fall_time) report("functional pulse before scan_en fell");
                if (!crossing && func_second > rise_time) report("functional pulse after scan_en rose");
            end

            // A rise of scan_en during a capture may hold the scan side
            // closed for some pulses, never add one
            if (crossing ? scan_seen > scan_expected : scan_seen != scan_expected) report("scan pulse count");
            func_total = func_total + func_seen;
            scan_total = scan_total + scan_seen;
            if (request_failures > 0) failures = failures + 1;
            requests = requests + 1;
        end
    endtask

    initial begin
        checking = 1'b0;
        failures = 0;
        mode_failures = 0;
        func_total = 0;
        scan_total = 0;
        requests = 0;
        out_rise = 0.0;
        out_fall = 0.0;
        last_half = 0.0;
        high_limit = 0.0;
        scan_clk = 1'b0;
        scan_en = 1'b1;
        test_mode = 1'b1;
        scan_rise_time = -1000.0;
        phase = 0.0;
        fall_offset = 0.0;
        rise_offset = 0.0;

        // Controller state settles during the first scan load
        repeat (4) scan_cycle;
        #(SCAN_PERIOD);
        checking = 1'b1;

        // Edges are kept 0.1 to 0.3 ns off the clock edges, because a zero-delay
        // model cannot show what a coincident edge does.
        phase_steps = $rtoi(func_period / STEP + 0.5);
        if (!crossing) begin
            low_cycles = 4;
            for (phase_step = 0; phase_step < phase_steps; phase_step = phase_step + 1) begin
                for (fall_step = 0; fall_step < $rtoi(SCAN_PERIOD / STEP); fall_step = fall_step + 1) begin
                    phase = phase_step * STEP + 0.1;
                    fall_offset = fall_step * STEP + 0.2;
                    rise_offset = fall_offset + SCAN_PERIOD / 2.0;
                    if (rise_offset >= SCAN_PERIOD) rise_offset = rise_offset - SCAN_PERIOD;
                    capture_request;
                end
            end
        end else begin

            // Both edges inside the port budget, scan_en low for one to
            // three scan periods, so that it rises while a capture runs
            for (low_cycles = 1; low_cycles <= 3; low_cycles = low_cycles + 1) begin
                for (phase_step = 0; phase_step < phase_steps; phase_step = phase_step + 1) begin
                    for (fall_step = 0; fall_step < $rtoi(BUDGET / BUDGET_STEP); fall_step = fall_step + 1) begin
                        for (rise_step = 0; rise_step < $rtoi(BUDGET / BUDGET_STEP); rise_step = rise_step + 1) begin
                            phase = phase_step * STEP + 0.1;
                            fall_offset = fall_step * BUDGET_STEP + 0.2;
                            rise_offset = rise_step * BUDGET_STEP + 0.2;
                            capture_request;
                        end
                    end
                end
            end
        end

        // Functional mode passes the raw clock
        checking = 1'b0;
        test_mode = 1'b0;
        repeat (3) @(negedge func_clk);
        repeat (20) begin
            @(posedge func_clk);
            #(TOLERANCE);
            if (clk_out !== 1'b1) mode_failures = mode_failures + 1;
            @(negedge func_clk);
            #(TOLERANCE);
            if (clk_out !== 1'b0) mode_failures = mode_failures + 1;
        end

        $display("OCC func_period %0.1f ns, scan_clk %0s, %0s, fault %0s: %0d requests, %0d failed, %0d functional and %0d scan pulses, functional mode %0d misses",
                 func_period, scan_running ? "running" : "quiet", crossing ? "scan_en low 1 to 3 periods" : "scan_en low 4 periods",
                 fault, requests, failures,
                 func_total, scan_total, mode_failures);
        if (failures == 0 && mode_failures == 0 && requests > 0) $display("PASS");
        else $display("FAIL");
        $finish;
    end

endmodule
