// ----------------------------------------------------------------------------
// tpk_occ_delay_tb.v    Capture pulse sweep on the timed controller netlist
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

module tpk_occ_delay_tb;

    // ------------------------------------------------------------------------
    // Settings
    // ------------------------------------------------------------------------
    localparam real    SCAN_PERIOD     = 40.0;
    localparam integer SHIFT_LEAD      = 3;
    localparam integer SHIFT_TAIL      = 2;
    localparam integer LOW_CYCLES      = 4;
    localparam integer OBSERVERS       = `LEAVES + 1;
    localparam integer MODE_CYCLES     = 40;

    // Widths are differences of times rounded to 1 ps, so two equal widths
    // may differ in the last digit
    localparam real    ROUNDING        = 0.0005;

    // Pulse kinds
    localparam integer KIND_NONE       = 0;
    localparam integer KIND_FUNC       = 1;
    localparam integer KIND_SCAN       = 2;

    // Failure kinds, one bit each in request_kinds
    localparam integer KIND_COUNT      = 0;
    localparam integer KIND_SPACING    = 1;
    localparam integer KIND_SCAN_COUNT = 2;
    localparam integer KIND_ORDER      = 3;
    localparam integer KIND_HIGH       = 4;
    localparam integer KIND_LOW        = 5;
    localparam integer KIND_TIMING     = 6;
    localparam integer KIND_MODE       = 7;
    localparam integer KINDS           = 8;

    // Observer phases
    localparam integer MEASURE_NONE    = 0;
    localparam integer MEASURE_FUNC    = 1;
    localparam integer MEASURE_SCAN    = 2;
    localparam integer MEASURE_TEST    = 3;

    real            func_period;
    real            step;
    real            offset_step;
    real            budget;
    real            spacing_tolerance;
    integer         scan_running;
    integer         crossing;
    integer         trace;
    reg [8*512-1:0] sdf_file;

    // ------------------------------------------------------------------------
    // Bench state
    // ------------------------------------------------------------------------
    reg             func_clk;
    reg             scan_clk;
    reg             scan_en;
    reg             test_mode;

    integer         measuring;
    reg             timing_armed;
    integer         timing_checks;
    integer         timing_violations;
    integer         synchronizer_hits;
    integer         requests;
    integer         failures;
    integer         mode_failures;
    integer         request_failures;
    integer         crossing_requests;
    integer         crossing_failures;
    reg [7:0]       request_kinds;
    integer         controller_count;
    integer         kind_all       [0:7];
    integer         kind_crossing  [0:7];
    integer         crossing_count [0:3];
    reg             crossing_live;
    integer         scan_expected;
    real            fall_time;
    real            rise_time;
    real            phase;
    real            fall_offset;
    real            rise_offset;
    integer         low_cycles;
    integer         offset_steps;
    integer         phase_steps;
    integer         phase_index;
    integer         offset_index;
    integer         other_index;
    integer         index;
    integer         misses_shown;
    event           request_start;

    // ------------------------------------------------------------------------
    // Device
    // ------------------------------------------------------------------------
    // FUNC_PORT, ROOT, ROOT_PIN, BUSY, LEAVES and LEAF0 to LEAF3 come from the run
    // script, which extracts the controller and the tree paths to the leaves.
    tpk dut (
        .`FUNC_PORT (func_clk),
        .scan_clk   (scan_clk),
        .scan_en    (scan_en),
        .test_mode  (test_mode)
    );

    wire [OBSERVERS-1:0] observed;
    assign observed[0] = dut.`ROOT.`ROOT_PIN;
    assign observed[1] = dut.`LEAF0.CLK;
`ifdef LEAF1
    assign observed[2] = dut.`LEAF1.CLK;
`endif
`ifdef LEAF2
    assign observed[3] = dut.`LEAF2.CLK;
`endif
`ifdef LEAF3
    assign observed[4] = dut.`LEAF3.CLK;
`endif

    wire func_busy = dut.`BUSY.Q;

    // func_busy crosses into the scan gate only while scan_en is high
    always @(posedge func_busy) if (scan_en === 1'b1 && measuring == MEASURE_TEST) crossing_live = 1'b1;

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
        if (!$value$plusargs("offset_step=%f", offset_step)) offset_step = step;
        if (!$value$plusargs("budget=%f", budget)) budget = 16.0;
        if (!$value$plusargs("spacing=%f", spacing_tolerance)) spacing_tolerance = 0.01;
        if (!$value$plusargs("scan_running=%d", scan_running)) scan_running = 1;
        if (!$value$plusargs("crossing=%d", crossing)) crossing = 0;
        if (!$value$plusargs("trace=%d", trace)) trace = 0;
        func_clk = 1'b0;
        forever begin
            #(func_period / 2.0);
            func_clk = 1'b1;
            #(func_period / 2.0);
            func_clk = 1'b0;
        end
    end

    task scan_cycle;
        begin
            scan_clk = 1'b1;
            #(SCAN_PERIOD / 2.0);
            scan_clk = 1'b0;
            #(SCAN_PERIOD / 2.0);
        end
    endtask

    // ------------------------------------------------------------------------
    // Pulse observers
    // ------------------------------------------------------------------------
    // The reference phases record the shortest high and low time of the
    // free-running functional clock and of the shift clock at each observer.
    // In the sweep a high phase is a scan pulse or a functional pulse by its
    // width, and no high or low phase may be shorter than the reference of
    // its kind at the same observer.
    genvar observer;
    generate
        for (observer = 0; observer < OBSERVERS; observer = observer + 1) begin : watch
            real    last_rise;
            real    last_fall;
            real    low_phase;
            real    high_phase;
            real    func_high;
            real    func_low;
            real    scan_high;
            real    scan_low;
            real    capture_high;
            real    capture_low;
            real    shift_high;
            real    shift_low;
            real    low_limit;
            real    func_first;
            real    func_second;
            real    reopen_time;
            integer kind;
            integer last_kind;
            integer func_seen;
            integer scan_seen;
            integer func_total;
            integer scan_total;
            integer reference_pulses;

            initial begin
                last_rise = 0.0;
                last_fall = 0.0;
                func_high = 999.0;
                func_low = 999.0;
                scan_high = 999.0;
                scan_low = 999.0;
                capture_high = 999.0;
                capture_low = 999.0;
                shift_high = 999.0;
                shift_low = 999.0;
                last_kind = KIND_NONE;
                func_seen = 0;
                scan_seen = 0;
                func_total = 0;
                scan_total = 0;
                reference_pulses = 0;
                reopen_time = -1.0;
            end

            always @(request_start) begin
                func_seen = 0;
                scan_seen = 0;
            end

            always @(measuring) begin
                if (measuring == MEASURE_FUNC || measuring == MEASURE_SCAN) reference_pulses = 0;
            end

            always @(posedge observed[observer]) begin
                low_phase = $realtime - last_fall;
                last_rise = $realtime;
            end

            always @(negedge observed[observer]) begin
                high_phase = $realtime - last_rise;
                last_fall = $realtime;
                case (measuring)
                    MEASURE_FUNC: begin
                        if (reference_pulses > 0) begin
                            if (high_phase < func_high) func_high = high_phase;
                            if (low_phase < func_low) func_low = low_phase;
                        end
                        reference_pulses = reference_pulses + 1;
                    end
                    MEASURE_SCAN: begin
                        if (reference_pulses > 0) begin
                            if (high_phase < scan_high) scan_high = high_phase;
                            if (low_phase < scan_low) scan_low = low_phase;
                        end
                        reference_pulses = reference_pulses + 1;
                    end
                    MEASURE_TEST: begin
                        kind = (high_phase >= (func_high + scan_high) / 2.0) ? KIND_SCAN : KIND_FUNC;
                        if (kind == KIND_SCAN) begin
                            scan_seen = scan_seen + 1;
                            scan_total = scan_total + 1;
                            if (last_rise > fall_time + SCAN_PERIOD / 2.0) reopen_time = last_rise;
                            if (high_phase < shift_high) shift_high = high_phase;
                            if (high_phase < scan_high - ROUNDING) miss(observer, KIND_HIGH, "scan pulse high too short", high_phase, scan_high);
                        end else begin
                            func_seen = func_seen + 1;
                            func_total = func_total + 1;
                            if (func_seen == 1) func_first = last_rise;
                            if (func_seen == 2) func_second = last_rise;
                            if (reopen_time > fall_time) miss(observer, KIND_ORDER, "functional pulse after the scan side reopened", last_rise, reopen_time);
                            if (high_phase < capture_high) capture_high = high_phase;
                            if (high_phase < func_high - ROUNDING) miss(observer, KIND_HIGH, "functional pulse high too short", high_phase, func_high);
                        end
                        if (last_kind != KIND_NONE) begin
                            if (kind == KIND_FUNC || last_kind == KIND_FUNC) begin
                                low_limit = func_low;
                                if (low_phase < capture_low) capture_low = low_phase;
                            end else begin
                                low_limit = scan_low;
                                if (low_phase < shift_low) shift_low = low_phase;
                            end
                            if (low_phase < low_limit - ROUNDING) miss(observer, KIND_LOW, "low phase too short", low_phase, low_limit);
                        end
                        last_kind = kind;
                    end
                endcase
            end
        end
    endgenerate

    task miss;
        input integer    observer;
        input integer    kind;
        input [8*48-1:0] what;
        input real       value;
        input real       limit;
        begin
            request_failures = request_failures + 1;
            request_kinds[kind] = 1'b1;
            if (observer == 0 && kind == KIND_COUNT) controller_count = value;
            misses_shown = misses_shown + 1;
            if (misses_shown <= 20)
                $display("MISS %0s %0s: %0.3f against %0.3f at %0.3f ns (phase %0.2f, fall %0.2f, rise %0.2f, low %0d cycles)",
                         observer == 0 ? "controller" : (observer == 1 ? "leaf 1" : (observer == 2 ? "leaf 2" : (observer == 3 ? "leaf 3" : "leaf 4"))),
                         what, value, limit, $realtime, phase, fall_offset, rise_offset, low_cycles);
        end
    endtask

    // Called by the checker instances of tpk_occ_timing. A window hit at
    // the first synchronizer flop or at the busy latch's reset is counted
    // apart and not failed, because either resolution only moves the capture
    // by one functional cycle or the scan side's reopening by one scan
    // period, and the sweeps produce both.
    task timing_violation;
        input [8*96-1:0] check;
        input real       apart;
        input integer    counted;
        begin
            if (counted) begin
                timing_violations = timing_violations + 1;
                if (measuring == MEASURE_TEST) begin
                    request_failures = request_failures + 1;
                    request_kinds[KIND_TIMING] = 1'b1;
                end
                if (timing_violations <= 10)
                    $display("VIOLATION %0s: edges %0.3f ns apart at %0.3f ns (phase %0.2f, fall %0.2f, rise %0.2f)",
                             check, apart, $realtime, phase, fall_offset, rise_offset);
            end else begin
                synchronizer_hits = synchronizer_hits + 1;
            end
        end
    endtask

    always @(observed or func_clk or scan_clk or scan_en) begin
        if (requests < trace)
            $display("trace %0.3f observed %b func_clk %b scan_clk %b scan_en %b busy %b",
                     $realtime, observed, func_clk, scan_clk, scan_en, func_busy);
    end

    // ------------------------------------------------------------------------
    // Capture requests
    // ------------------------------------------------------------------------
    // Both scan_en edges fall inside the port budget, fall_offset and
    // rise_offset after a scan_clk rising edge at the pin. The capture
    // request keeps scan_en low for low_cycles scan periods plus the
    // difference of the offsets. The tester holds scan_clk low in that time
    // unless scan_running is set.
    task capture_request;
        begin
            request_failures = 0;
            request_kinds = 8'd0;
            crossing_live = 1'b0;
            controller_count = 2;
            scan_expected = SHIFT_LEAD + SHIFT_TAIL;
            fall_time = 1.0e9;
            rise_time = 1.0e9;
            -> request_start;
            @(posedge func_clk);
            #(phase);

            fork
                begin
                    repeat (SHIFT_LEAD) scan_cycle;
                    if (scan_running)
                        repeat (low_cycles) scan_cycle;
                    else
                        #(low_cycles * SCAN_PERIOD);
                    repeat (SHIFT_TAIL) scan_cycle;
                end
                begin
                    #((SHIFT_LEAD - 1) * SCAN_PERIOD + fall_offset);
                    fall_time = $realtime;
                    scan_en = 1'b0;
                    #(low_cycles * SCAN_PERIOD - fall_offset + rise_offset);
                    rise_time = $realtime;
                    if (func_busy === 1'b1) crossing_live = 1'b1;
                    scan_en = 1'b1;
                end
            join

            for (index = 0; index < OBSERVERS; index = index + 1) check_observer(index);
            if (request_failures > 0) failures = failures + 1;
            for (index = 0; index < KINDS; index = index + 1)
                if (request_kinds[index]) kind_all[index] = kind_all[index] + 1;
            if (crossing_live === 1'b1) begin
                crossing_requests = crossing_requests + 1;
                if (request_failures > 0) crossing_failures = crossing_failures + 1;
                for (index = 0; index < KINDS; index = index + 1)
                    if (request_kinds[index]) kind_crossing[index] = kind_crossing[index] + 1;
                crossing_count[controller_count > 3 ? 3 : controller_count] = crossing_count[controller_count > 3 ? 3 : controller_count] + 1;
            end
            requests = requests + 1;
        end
    endtask

    // Generate scopes take no variable index, so one observer at a time is
    // copied into these
    integer seen_func;
    integer seen_scan;
    integer seen_reference;
    real    first_rise;
    real    second_rise;
    real    own_func_high;
    real    own_func_low;
    real    own_scan_high;
    real    own_scan_low;
    real    shortest_high;
    real    shortest_low;
    real    shift_shortest_high;
    real    shift_shortest_low;
    integer total_func;
    integer total_scan;

`define OCC_LOAD(n) \
    begin \
        seen_func = watch[n].func_seen; seen_scan = watch[n].scan_seen; \
        seen_reference = watch[n].reference_pulses; \
        first_rise = watch[n].func_first; second_rise = watch[n].func_second; \
        own_func_high = watch[n].func_high; own_func_low = watch[n].func_low; \
        own_scan_high = watch[n].scan_high; own_scan_low = watch[n].scan_low; \
        shortest_high = watch[n].capture_high; shortest_low = watch[n].capture_low; \
        shift_shortest_high = watch[n].shift_high; shift_shortest_low = watch[n].shift_low; \
        total_func = watch[n].func_total; total_scan = watch[n].scan_total; \
    end

    task load_observer;
        input integer observer;
        begin
            case (observer)
                0: `OCC_LOAD(0)
                1: `OCC_LOAD(1)
`ifdef LEAF1
                2: `OCC_LOAD(2)
`endif
`ifdef LEAF2
                3: `OCC_LOAD(3)
`endif
`ifdef LEAF3
                4: `OCC_LOAD(4)
`endif
            endcase
        end
    endtask

    task check_observer;
        input integer observer;
        begin
            load_observer(observer);
            if (seen_func != 2) begin
                miss(observer, KIND_COUNT, "functional pulse count", seen_func, 2);
            end else begin
                if (second_rise - first_rise > func_period + spacing_tolerance ||
                    second_rise - first_rise < func_period - spacing_tolerance) miss(observer, KIND_SPACING, "functional pulse spacing", second_rise - first_rise, func_period);
                if (first_rise < fall_time) miss(observer, KIND_ORDER, "functional pulse before scan_en fell", first_rise, fall_time);
            end

            // A rise of scan_en during a capture may hold the scan side
            // closed for some pulses, never add one
            if (crossing ? seen_scan > scan_expected : seen_scan != scan_expected)
                miss(observer, KIND_SCAN_COUNT, "scan pulse count", seen_scan, scan_expected);
        end
    endtask

    task report_observers;
        begin
            $display("observer    functional own   capture shortest  shift own        shift shortest   pulses");
            $display("            high    low      high    low       high    low      high    low      functional  scan");
            for (index = 0; index < OBSERVERS; index = index + 1) begin
                load_observer(index);
                $display("%-10s  %6.3f  %6.3f   %6.3f  %6.3f    %6.3f  %6.3f   %6.3f  %6.3f   %10d  %5d",
                         index == 0 ? "controller" : (index == 1 ? "leaf 1" : (index == 2 ? "leaf 2" : (index == 3 ? "leaf 3" : "leaf 4"))),
                         own_func_high, own_func_low, shortest_high, shortest_low,
                         own_scan_high, own_scan_low, shift_shortest_high, shift_shortest_low, total_func, total_scan);
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Sweep
    // ------------------------------------------------------------------------
    initial begin
        measuring = MEASURE_NONE;
        timing_armed = 1'b0;
        timing_violations = 0;
        synchronizer_hits = 0;
        failures = 0;
        misses_shown = 0;
        mode_failures = 0;
        requests = 0;
        request_failures = 0;
        crossing_requests = 0;
        crossing_failures = 0;
        crossing_live = 1'b0;
        for (index = 0; index < KINDS; index = index + 1) begin
            kind_all[index] = 0;
            kind_crossing[index] = 0;
        end
        for (index = 0; index < 4; index = index + 1) crossing_count[index] = 0;
        scan_clk = 1'b0;
        scan_en = 1'b0;
        test_mode = 1'b0;
        phase = 0.0;
        fall_offset = 0.0;
        rise_offset = 0.0;
        low_cycles = LOW_CYCLES;
        fall_time = 1.0e9;
        rise_time = 1.0e9;

        // Functional mode passes the raw clock with no pulse lost
        #(4 * SCAN_PERIOD);
        timing_armed = 1'b1;
        measuring = MEASURE_FUNC;
        repeat (MODE_CYCLES) @(posedge func_clk);
        #(func_period / 4.0);
        measuring = MEASURE_NONE;
        for (index = 0; index < OBSERVERS; index = index + 1) begin
            load_observer(index);
            if (seen_reference < MODE_CYCLES - 1) begin
                miss(index, KIND_MODE, "functional mode pulse count", seen_reference, MODE_CYCLES - 1);
                mode_failures = mode_failures + 1;
            end
        end

        // test_mode is static in a test session, so the switch is not timed
        timing_armed = 1'b0;
        test_mode = 1'b1;
        scan_en = 1'b1;
        repeat (6) scan_cycle;
        timing_armed = 1'b1;

        // Shift clock reference with scan_en held high
        measuring = MEASURE_SCAN;
        repeat (8) scan_cycle;
        measuring = MEASURE_NONE;
        #(SCAN_PERIOD);

        offset_steps = $rtoi(budget / offset_step + 0.5) + 1;
        phase_steps = $rtoi(func_period / step + 0.5);
        measuring = MEASURE_TEST;
        for (phase_index = 0; phase_index < phase_steps; phase_index = phase_index + 1) begin
            for (offset_index = 0; offset_index < offset_steps; offset_index = offset_index + 1) begin
                phase = phase_index * step;

                // The stride of 23 pairs every rise offset with every phase,
                // without the full product of the three sweeps
                other_index = (offset_index * 23 + phase_index) % offset_steps;
                if (crossing) begin
                    rise_offset = offset_index * offset_step;
                    fall_offset = other_index * offset_step;
                    for (low_cycles = 1; low_cycles <= 3; low_cycles = low_cycles + 1) capture_request;
                end else begin
                    fall_offset = offset_index * offset_step;
                    rise_offset = other_index * offset_step;
                    low_cycles = rise_offset >= fall_offset ? LOW_CYCLES : LOW_CYCLES + 1;
                    capture_request;
                end
            end
        end
        measuring = MEASURE_NONE;
        report_observers;
        $display("failed requests by kind      all  scan_en high with func_busy");
        $display("functional pulse count    %6d  %6d", kind_all[KIND_COUNT], kind_crossing[KIND_COUNT]);
        $display("functional pulse spacing  %6d  %6d", kind_all[KIND_SPACING], kind_crossing[KIND_SPACING]);
        $display("scan pulse count          %6d  %6d", kind_all[KIND_SCAN_COUNT], kind_crossing[KIND_SCAN_COUNT]);
        $display("pulse order               %6d  %6d", kind_all[KIND_ORDER], kind_crossing[KIND_ORDER]);
        $display("high phase too short      %6d  %6d", kind_all[KIND_HIGH], kind_crossing[KIND_HIGH]);
        $display("low phase too short       %6d  %6d", kind_all[KIND_LOW], kind_crossing[KIND_LOW]);
        $display("setup, hold or width      %6d  %6d", kind_all[KIND_TIMING], kind_crossing[KIND_TIMING]);
        if (crossing)
            $display("functional pulses at the controller with scan_en high during func_busy: 0 in %0d, 1 in %0d, 2 in %0d, more in %0d",
                     crossing_count[0], crossing_count[1], crossing_count[2], crossing_count[3]);

        $display("OCC func_period %0.2f ns, scan_clk %0s, %0s, step %0.2f ns, offset step %0.2f ns, budget %0.2f ns: %0d requests, %0d failed, scan_en high with func_busy in %0d of which %0d failed, functional mode %0d misses, %0d timing checks, %0d violations, %0d synchronizer window hits",
                 func_period, scan_running ? "running" : "quiet", crossing ? "scan_en low 1 to 3 periods" : "scan_en low 160 ns or more",
                 step, offset_step, budget, requests, failures, crossing_requests, crossing_failures, mode_failures, timing_checks, timing_violations, synchronizer_hits);
        load_observer(OBSERVERS - 1);
        if (failures == 0 && mode_failures == 0 && timing_violations == 0 && timing_checks > 0 && requests > 0 &&
            watch[0].func_total > 0 && total_func > 0)
            $display("PASS");
        else
            $display("FAIL");
        $finish;
    end

endmodule

// ----------------------------------------------------------------------------
// Setup and hold window of one data edge against a rising reference
// ----------------------------------------------------------------------------
module occ_window #(
    parameter real SETUP   = 0.0,
    parameter real HOLD    = 0.0,
    parameter      RISE    = 1,
    parameter      REFERENCE_RISE = 1,
    parameter      COUNTED = 1,
    parameter      NAME    = ""
) (
    input reference,
    input data
);

    real    reference_time;
    real    data_time;
    integer hits;

    initial begin
        reference_time = -1.0e9;
        data_time = -1.0e9;
        hits = 0;
    end

    final if (hits > 0) $display("CHECK %0s: %0d window hits%0s", NAME, hits, COUNTED ? "" : ", synchronizer");

    // Each pair of edges is judged at the later of the two, so a data edge
    // and a reference edge in the same time step are judged once, whatever
    // their event order.
    // A latch's checks refer to its closing edge, which may be a fall
    always @(posedge reference) if (REFERENCE_RISE) judge_reference;
    always @(negedge reference) if (!REFERENCE_RISE) judge_reference;

    task judge_reference;
        begin
            reference_time = $realtime;
            if (tpk_occ_delay_tb.timing_armed && SETUP + HOLD > 0.0 &&
                data_time > reference_time - SETUP && data_time < reference_time + HOLD) begin
                hits = hits + 1;
                tpk_occ_delay_tb.timing_violation(NAME, reference_time - data_time, COUNTED);
            end
        end
    endtask

    always @(posedge data) if (RISE) judge_data;
    always @(negedge data) if (!RISE) judge_data;

    task judge_data;
        begin
            data_time = $realtime;
            if (tpk_occ_delay_tb.timing_armed && SETUP + HOLD > 0.0 &&
                data_time > reference_time - SETUP && data_time < reference_time + HOLD) begin
                hits = hits + 1;
                tpk_occ_delay_tb.timing_violation(NAME, data_time - reference_time, COUNTED);
            end
        end
    endtask

endmodule

// ----------------------------------------------------------------------------
// Minimum high or low width of one pin
// ----------------------------------------------------------------------------
module occ_width #(
    parameter real LIMIT = 0.0,
    parameter      HIGH  = 1,
    parameter      NAME  = ""
) (
    input signal
);

    real    start_time;
    integer hits;

    initial begin
        start_time = -1.0e9;
        hits = 0;
    end

    final if (hits > 0) $display("CHECK %0s: %0d short pulses", NAME, hits);

    always @(posedge signal) begin
        if (!HIGH && tpk_occ_delay_tb.timing_armed && $realtime - start_time < LIMIT) begin
            hits = hits + 1;
            tpk_occ_delay_tb.timing_violation(NAME, $realtime - start_time, 1);
        end
        if (HIGH) start_time = $realtime;
    end

    always @(negedge signal) begin
        if (HIGH && tpk_occ_delay_tb.timing_armed && $realtime - start_time < LIMIT) begin
            hits = hits + 1;
            tpk_occ_delay_tb.timing_violation(NAME, $realtime - start_time, 1);
        end
        if (!HIGH) start_time = $realtime;
    end

endmodule
