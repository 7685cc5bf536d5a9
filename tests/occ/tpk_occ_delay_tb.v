// ----------------------------------------------------------------------------
// tpk_occ_delay_tb.v    Capture pulse sweep on the timed controller netlist
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

module tpk_occ_delay_tb;

    // ------------------------------------------------------------------------
    // Settings
    // ------------------------------------------------------------------------
    localparam real    SCAN_PERIOD = 40.0;
    localparam integer SHIFT_LEAD  = 3;
    localparam integer OBSERVERS   = 2;
    localparam integer MODE_CYCLES = 20;

    real          func_period;
    real          step;
    real          allowance;
    real          spacing_tolerance;
    real          ambiguity;
    integer       scan_running;
    integer       trace;
    reg [8*512-1:0] sdf_file;

    // ------------------------------------------------------------------------
    // Bench state
    // ------------------------------------------------------------------------
    reg           func_clk;
    reg           scan_clk;
    reg           scan_en;
    reg           test_mode;

    reg           checking;
    reg           func_mode;
    integer       requests;
    integer       failures;
    integer       mode_failures;
    integer       request_failures;
    integer       scan_expected;
    integer       scan_either;
    real          fall_time;
    real          rise_time;
    real          phase;
    real          fall_offset;
    real          rise_offset;
    integer       phase_steps;
    integer       fall_steps;
    integer       phase_step;
    integer       fall_step;
    integer       index;

    // ------------------------------------------------------------------------
    // Device
    // ------------------------------------------------------------------------
    // FUNC_PORT, ROOT and LEAF come from the run script, which extracts the
    // controller and its deepest leaf from the netlist.
    tpk dut (
        .`FUNC_PORT (func_clk),
        .scan_clk   (scan_clk),
        .scan_en    (scan_en),
        .test_mode  (test_mode)
    );

    wire [OBSERVERS-1:0] observed;
    assign observed[0] = dut.`ROOT.X;
    assign observed[1] = dut.`LEAF.CLK;

    initial begin
        if (!$value$plusargs("sdf=%s", sdf_file)) begin
            $display("FAIL no +sdf file given");
            $finish;
        end
        $sdf_annotate(sdf_file, dut);
    end

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------
    initial begin
        if (!$value$plusargs("func_period=%f", func_period)) func_period = 10.0;
        if (!$value$plusargs("step=%f", step)) step = 0.25;
        if (!$value$plusargs("allowance=%f", allowance)) allowance = 1.0;
        if (!$value$plusargs("spacing=%f", spacing_tolerance)) spacing_tolerance = 0.1;
        if (!$value$plusargs("ambiguity=%f", ambiguity)) ambiguity = 10.0;
        if (!$value$plusargs("scan_running=%d", scan_running)) scan_running = 1;
        if (!$value$plusargs("trace=%d", trace)) trace = 0;
        func_clk = 1'b0;
        forever begin
            #(func_period / 2.0);
            func_clk = 1'b1;
            #(func_period / 2.0);
            func_clk = 1'b0;
        end
    end

    // A scan pulse is expected where scan_en is high at the rising edge, and
    // either count is accepted near a scan_en edge, where the latch may
    // still see the old value through the scan_en wire delay.
    task scan_cycle;
        begin
            if (checking) begin
                if (($realtime - fall_time >= 0.0 && $realtime - fall_time <= ambiguity) ||
                    ($realtime - rise_time >= 0.0 && $realtime - rise_time <= ambiguity))
                    scan_either = scan_either + 1;
                else if (scan_en)
                    scan_expected = scan_expected + 1;
            end
            scan_clk = 1'b1;
            #(SCAN_PERIOD / 2.0);
            scan_clk = 1'b0;
            #(SCAN_PERIOD / 2.0);
        end
    endtask

    // ------------------------------------------------------------------------
    // Pulse observers
    // ------------------------------------------------------------------------
    // Each high phase is taken as a scan pulse or a functional pulse by its
    // width. Every high and low phase must reach half the shorter period
    // around it, less the allowance for the cells' duty-cycle distortion.
    genvar observer;
    generate
        for (observer = 0; observer < OBSERVERS; observer = observer + 1) begin : watch
            real    last_rise;
            real    last_fall;
            real    last_half;
            real    low_phase;
            real    high_phase;
            real    half;
            real    shortest_high;
            real    shortest_low;
            real    func_first;
            real    func_second;
            integer func_seen;
            integer scan_seen;
            integer func_total;
            integer scan_total;
            integer misses;

            initial begin
                last_rise = 0.0;
                last_fall = 0.0;
                last_half = 0.0;
                shortest_high = 999.0;
                shortest_low = 999.0;
                func_seen = 0;
                scan_seen = 0;
                func_total = 0;
                scan_total = 0;
                misses = 0;
            end

            always @(posedge observed[observer]) begin
                low_phase = $realtime - last_fall;
                last_rise = $realtime;
            end

            always @(negedge observed[observer]) begin
                high_phase = $realtime - last_rise;
                last_fall = $realtime;
                if (checking) begin
                    if (high_phase >= SCAN_PERIOD / 2.0 - allowance && high_phase <= SCAN_PERIOD / 2.0 + allowance) begin
                        half = SCAN_PERIOD / 2.0;
                        scan_seen = scan_seen + 1;
                        scan_total = scan_total + 1;
                        if (func_mode) miss(observer, "scan pulse in functional mode");
                    end else if (high_phase >= func_period / 2.0 - allowance && high_phase <= func_period / 2.0 + allowance) begin
                        half = func_period / 2.0;
                        func_seen = func_seen + 1;
                        func_total = func_total + 1;
                        if (func_seen == 1) func_first = last_rise;
                        if (func_seen == 2) func_second = last_rise;
                    end else begin
                        half = 0.0;
                        miss(observer, "high phase of neither width");
                    end
                    if (high_phase < shortest_high) shortest_high = high_phase;
                    if (last_half > 0.0) begin
                        if (low_phase < shortest_low) shortest_low = low_phase;
                        if (low_phase < (half < last_half ? half : last_half) - allowance)
                            miss(observer, "low phase too short");
                    end
                end
                last_half = half;
            end
        end
    endgenerate

    task miss;
        input integer          observer;
        input [8*40-1:0]       what;
        begin
            request_failures = request_failures + 1;
            if (failures + request_failures <= 10)
                $display("MISS %0s %0s at %0.3f ns (phase %0.2f, fall %0.2f, rise %0.2f)",
                         observer == 0 ? "controller" : "leaf", what, $realtime, phase, fall_offset, rise_offset);
        end
    endtask

    always @(observed[0] or observed[1] or func_clk or scan_clk or scan_en) begin
        if (requests < trace)
            $display("trace %0.3f controller %b leaf %b func_clk %b scan_clk %b scan_en %b",
                     $realtime, observed[0], observed[1], func_clk, scan_clk, scan_en);
    end

    // ------------------------------------------------------------------------
    // Capture requests
    // ------------------------------------------------------------------------
    task capture_request;
        begin
            request_failures = 0;
            scan_expected = 0;
            scan_either = 0;
            watch[0].func_seen = 0;
            watch[0].scan_seen = 0;
            watch[1].func_seen = 0;
            watch[1].scan_seen = 0;
            fall_time = 1.0e9;
            rise_time = 1.0e9;
            @(posedge func_clk);
            #(phase);

            fork
                begin
                    repeat (SHIFT_LEAD) scan_cycle;
                    if (scan_running) begin
                        repeat (4) scan_cycle;
                    end else begin
                        #(4 * SCAN_PERIOD);
                    end
                    repeat (2) scan_cycle;
                end
                begin
                    #((SHIFT_LEAD - 1) * SCAN_PERIOD + fall_offset);
                    fall_time = $realtime;
                    scan_en = 1'b0;
                    #(4 * SCAN_PERIOD - fall_offset + rise_offset);
                    rise_time = $realtime;
                    scan_en = 1'b1;
                end
            join

            check_observer(0);
            check_observer(1);
            if (request_failures > 0) failures = failures + 1;
            requests = requests + 1;
        end
    endtask

    task check_observer;
        input integer observer;
        integer       func_seen;
        integer       scan_seen;
        real          first;
        real          second;
        begin
            if (observer == 0) begin
                func_seen = watch[0].func_seen;
                scan_seen = watch[0].scan_seen;
                first     = watch[0].func_first;
                second    = watch[0].func_second;
            end else begin
                func_seen = watch[1].func_seen;
                scan_seen = watch[1].scan_seen;
                first     = watch[1].func_first;
                second    = watch[1].func_second;
            end
            if (func_seen != 2) begin
                miss(observer, "functional pulse count");
            end else begin
                if (second - first > func_period + spacing_tolerance ||
                    second - first < func_period - spacing_tolerance) miss(observer, "functional pulse spacing");
                if (first < fall_time || second > rise_time) miss(observer, "functional pulse outside capture");
            end
            if (scan_seen < scan_expected || scan_seen > scan_expected + scan_either)
                miss(observer, "scan pulse count");
        end
    endtask

    // ------------------------------------------------------------------------
    // Sweep
    // ------------------------------------------------------------------------
    initial begin
        checking = 1'b0;
        func_mode = 1'b0;
        failures = 0;
        requests = 0;
        request_failures = 0;
        scan_clk = 1'b0;
        scan_en = 1'b1;
        test_mode = 1'b1;
        phase = 0.0;
        fall_offset = 0.0;
        rise_offset = 0.0;
        fall_time = 1.0e9;
        rise_time = 1.0e9;

        // Controller state settles during the first scan load
        #1;
        repeat (6) scan_cycle;
        #(SCAN_PERIOD);
        checking = 1'b1;

        phase_steps = $rtoi(func_period / step + 0.5);
        fall_steps = $rtoi(SCAN_PERIOD / step + 0.5);
        for (phase_step = 0; phase_step < phase_steps; phase_step = phase_step + 1) begin
            for (fall_step = 0; fall_step < fall_steps; fall_step = fall_step + 1) begin
                phase = phase_step * step;
                fall_offset = fall_step * step;
                rise_offset = fall_offset + SCAN_PERIOD / 2.0;
                if (rise_offset >= SCAN_PERIOD) rise_offset = rise_offset - SCAN_PERIOD;
                capture_request;
            end
        end

        // Functional mode passes the raw clock with no pulse lost
        checking = 1'b0;
        test_mode = 1'b0;
        scan_en = 1'b0;
        #(4 * SCAN_PERIOD);
        request_failures = 0;
        watch[0].func_seen = 0;
        watch[1].func_seen = 0;
        watch[0].last_half = 0.0;
        watch[1].last_half = 0.0;
        func_mode = 1'b1;
        checking = 1'b1;
        repeat (MODE_CYCLES) @(posedge func_clk);
        #(func_period / 4.0);
        checking = 1'b0;
        for (index = 0; index < OBSERVERS; index = index + 1) begin
            if ((index == 0 ? watch[0].func_seen : watch[1].func_seen) < MODE_CYCLES - 1)
                miss(index, "functional mode pulse count");
        end
        mode_failures = request_failures;

        $display("OCC func_period %0.2f ns, scan_clk %0s, step %0.2f ns: %0d requests, %0d failed, functional mode %0d misses; controller %0d functional, %0d scan pulses, shortest high %0.3f, low %0.3f ns; leaf %0d functional, %0d scan pulses, shortest high %0.3f, low %0.3f ns",
                 func_period, scan_running ? "running" : "quiet", step, requests, failures, mode_failures,
                 watch[0].func_total, watch[0].scan_total, watch[0].shortest_high, watch[0].shortest_low,
                 watch[1].func_total, watch[1].scan_total, watch[1].shortest_high, watch[1].shortest_low);
        if (failures == 0 && mode_failures == 0 && requests > 0 && watch[0].func_total > 0 && watch[1].func_total > 0)
            $display("PASS");
        else
            $display("FAIL");
        $finish;
    end

endmodule
