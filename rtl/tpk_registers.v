// ----------------------------------------------------------------------------
// tpk_registers.v    Core-domain register file and host access
// ----------------------------------------------------------------------------
module tpk_registers (
    input             clk,
    input             rst_n,
    input             link_rst_n,
    input             scan_en,

    // Bridge
    input             access_request,
    input      [13:0] access_address,
    input             access_write,
    input      [31:0] access_wdata,
    output            access_done,
    output reg        access_error,
    output reg [31:0] access_rdata,

    // Control
    output            enable,
    output            search_enable,
    output            loop_enable,
    output            epoch_auto,
    output            hold_request,
    output reg [7:0]  win_lo,
    output reg [7:0]  win_hi,
    output reg [7:0]  beacon_target,
    output reg [5:0]  kp,
    output reg [5:0]  ki,
    output reg [31:0] dwell,
    output reg [31:0] threshold,
    output reg [3:0]  lock_count,
    output reg [15:0] flush,

    // Coefficients
    output     [63:0] stage_a0,
    output reg [31:0] stage_a1,
    output reg [31:0] stage_a2,
    output     [35:0] stage_epoch_coarse,
    output reg [8:0]  stage_epoch_fine,
    output            coef_apply,
    input      [63:0] active_a0,
    input      [31:0] active_a1,
    input      [31:0] active_a2,
    input      [35:0] active_epoch_coarse,
    input      [8:0]  active_epoch_fine,
    input             coef_pending,
    input             rebase_busy,

    // Histogram
    input             ready,
    input             hold_granted,
    input             filling_bank,
    input      [1:0]  idle_state,
    input             swap_pulse,
    output            host_read,
    output     [9:0]  host_read_bin,
    input             host_read_done,
    input      [31:0] host_read_data,

    // Correlator
    input             search_busy,
    input             locked,
    input      [9:0]  offset,
    input      [9:0]  result_k,
    input             result_above,
    input      [41:0] result_score,
    input      [15:0] search_cycles,
    output            pattern_write,
    output     [4:0]  pattern_index,
    output     [31:0] pattern_wdata,
    input      [31:0] pattern_rdata,

    // Counter events
    input             count_tag_in,
    input             count_window_drop,
    input             count_range_drop,
    input             count_beacon,
    input             count_late,
    input             count_pack_drop,
    input             count_record_out,
    input      [15:0] channel_rejects,
    input      [15:0] fifo_overflows
);

    // Word addresses (byte address / 4)
    localparam [5:0] ADDR_ID              = 6'h00;
    localparam [5:0] ADDR_CTRL            = 6'h01;
    localparam [5:0] ADDR_STATUS          = 6'h02;
    localparam [5:0] ADDR_COEF_APPLY      = 6'h03;
    localparam [5:0] ADDR_A0_LO           = 6'h04;
    localparam [5:0] ADDR_A0_HI           = 6'h05;
    localparam [5:0] ADDR_A1              = 6'h06;
    localparam [5:0] ADDR_A2              = 6'h07;
    localparam [5:0] ADDR_EPOCH_COARSE_LO = 6'h08;
    localparam [5:0] ADDR_EPOCH_COARSE_HI = 6'h09;
    localparam [5:0] ADDR_EPOCH_FINE      = 6'h0A;
    localparam [5:0] ADDR_WINDOW          = 6'h0C;
    localparam [5:0] ADDR_LOOP            = 6'h0D;
    localparam [5:0] ADDR_DWELL           = 6'h0E;
    localparam [5:0] ADDR_THRESHOLD       = 6'h0F;
    localparam [5:0] ADDR_LOCK_COUNT      = 6'h10;
    localparam [5:0] ADDR_FLUSH           = 6'h11;
    localparam [5:0] ADDR_TAGS_IN         = 6'h20;
    localparam [5:0] ADDR_WINDOW_DROPS    = 6'h21;
    localparam [5:0] ADDR_RANGE_DROPS     = 6'h22;
    localparam [5:0] ADDR_BEACONS         = 6'h23;
    localparam [5:0] ADDR_LATE_TAGS       = 6'h24;
    localparam [5:0] ADDR_PACK_DROPS      = 6'h25;
    localparam [5:0] ADDR_RECORDS_OUT     = 6'h26;
    localparam [5:0] ADDR_CHANNEL_REJECTS = 6'h27;
    localparam [5:0] ADDR_FIFO_OVERFLOWS  = 6'h28;
    localparam [5:0] ADDR_SWAP_COUNT      = 6'h29;
    localparam [5:0] ADDR_RESULT          = 6'h2A;
    localparam [5:0] ADDR_RESULT_SCORE_LO = 6'h2B;
    localparam [5:0] ADDR_RESULT_SCORE_HI = 6'h2C;
    localparam [5:0] ADDR_OFFSET          = 6'h2D;
    localparam [5:0] ADDR_SEARCH_CYCLES   = 6'h2E;

    localparam [31:0] BLOCK_ID = 32'h54504B01;

    wire        access_rst_n;
    reg         access_valid;
    reg  [13:0] address;
    reg         write;
    reg  [31:0] wdata;
    wire        register_space;
    wire        pattern_space;
    wire        hist_space;
    reg         register_mapped;
    reg  [31:0] register_rdata;
    wire        mapped;
    wire        error;
    wire        register_write;
    wire        hist_start;
    wire        hist_done;
    reg         hist_pending;
    wire        pattern_start;
    reg         pattern_pending;
    reg  [4:0]  control;
    reg  [31:0] stage_a0_lo;
    reg  [31:0] stage_a0_hi;
    reg  [31:0] stage_epoch_coarse_lo;
    reg  [3:0]  stage_epoch_coarse_hi;
    wire [31:0] tags_in;
    wire [31:0] window_drops;
    wire [31:0] range_drops;
    wire [31:0] beacons;
    wire [31:0] late_tags;
    wire [31:0] pack_drops;
    wire [31:0] records_out;
    wire [31:0] swap_count;
    wire        load_a0_lo;
    wire        load_a0_hi;
    wire        load_a1;
    wire        load_a2;
    wire        load_epoch_coarse_lo;
    wire        load_epoch_fine;
    wire        load_window;
    wire        load_loop;
    wire        load_dwell;
    wire        load_threshold;
    wire        load_flush;
    wire        clk_a0_lo;
    wire        clk_a0_hi;
    wire        clk_a1;
    wire        clk_a2;
    wire        clk_epoch_coarse_lo;
    wire        clk_epoch_fine;
    wire        clk_window;
    wire        clk_loop;
    wire        clk_dwell;
    wire        clk_threshold;
    wire        clk_flush;

    // ========================================================================
    // Access decode
    // ========================================================================

    // link_rst_n is synchronous to clk, so an access is cut only at an edge
    assign access_rst_n = rst_n & link_rst_n;

    always @(posedge clk or negedge access_rst_n) begin
        if (!access_rst_n)
            access_valid <= 1'b0;
        else
            access_valid <= access_request;
    end

    // The bridge holds these words until the acknowledge returns
    always @(posedge clk) begin
        if (access_request) begin
            address <= access_address;
            write   <= access_write;
            wdata   <= access_wdata;
        end
    end

    assign register_space = (address[13:6] == 8'd0);

    assign pattern_space = (address[13:5] == 9'd2);

    assign hist_space = (address[13:10] == 4'd1);

    assign mapped = (register_space & register_mapped) | pattern_space | hist_space;

    assign error = ~mapped
                 | (hist_space & ~write & ~hold_granted)
                 | (pattern_space & (search_busy | control[1]));

    assign register_write = access_valid & write & register_space;

    // ------------------------------------------------------------------------
    // Read multiplexer
    // ------------------------------------------------------------------------

    always @(*) begin
        register_mapped = 1'b1;
        register_rdata  = 32'd0;
        case (address[5:0])
            ADDR_ID:              register_rdata = BLOCK_ID;
            ADDR_CTRL:            register_rdata = {27'd0, control};
            ADDR_STATUS:          register_rdata = {24'd0, coef_pending, rebase_busy, idle_state,
                                                    filling_bank, hold_granted, locked, ready};
            ADDR_COEF_APPLY:      register_rdata = 32'd0;
            ADDR_A0_LO:           register_rdata = active_a0[31:0];
            ADDR_A0_HI:           register_rdata = active_a0[63:32];
            ADDR_A1:              register_rdata = active_a1;
            ADDR_A2:              register_rdata = active_a2;
            ADDR_EPOCH_COARSE_LO: register_rdata = active_epoch_coarse[31:0];
            ADDR_EPOCH_COARSE_HI: register_rdata = {28'd0, active_epoch_coarse[35:32]};
            ADDR_EPOCH_FINE:      register_rdata = {23'd0, active_epoch_fine};
            ADDR_WINDOW:          register_rdata = {16'd0, win_hi, win_lo};
            ADDR_LOOP:            register_rdata = {10'd0, ki, 2'd0, kp, beacon_target};
            ADDR_DWELL:           register_rdata = dwell;
            ADDR_THRESHOLD:       register_rdata = threshold;
            ADDR_LOCK_COUNT:      register_rdata = {28'd0, lock_count};
            ADDR_FLUSH:           register_rdata = {16'd0, flush};
            ADDR_TAGS_IN:         register_rdata = tags_in;
            ADDR_WINDOW_DROPS:    register_rdata = window_drops;
            ADDR_RANGE_DROPS:     register_rdata = range_drops;
            ADDR_BEACONS:         register_rdata = beacons;
            ADDR_LATE_TAGS:       register_rdata = late_tags;
            ADDR_PACK_DROPS:      register_rdata = pack_drops;
            ADDR_RECORDS_OUT:     register_rdata = records_out;
            ADDR_CHANNEL_REJECTS: register_rdata = {16'd0, channel_rejects};
            ADDR_FIFO_OVERFLOWS:  register_rdata = {16'd0, fifo_overflows};
            ADDR_SWAP_COUNT:      register_rdata = swap_count;
            ADDR_RESULT:          register_rdata = {15'd0, result_above, 6'd0, result_k};
            ADDR_RESULT_SCORE_LO: register_rdata = result_score[31:0];
            ADDR_RESULT_SCORE_HI: register_rdata = {22'd0, result_score[41:32]};
            ADDR_OFFSET:          register_rdata = {22'd0, offset};
            ADDR_SEARCH_CYCLES:   register_rdata = {16'd0, search_cycles};
            default:              register_mapped = 1'b0;
        endcase
    end

    // ------------------------------------------------------------------------
    // Response
    // ------------------------------------------------------------------------

    assign access_done = (access_valid & ~hist_start & ~pattern_start) | hist_done | pattern_pending;

    // No reset, because the hclk end may take these words at any hclk edge
    // until it has seen the core end drop.
    always @(posedge clk) begin
        if (access_valid) begin
            access_error <= error;
            access_rdata <= register_rdata;
        end else if (hist_done) begin
            access_rdata <= host_read_data;
        end else if (pattern_pending) begin
            access_rdata <= pattern_rdata;
        end
    end

    // ========================================================================
    // Histogram readback
    // ========================================================================

    assign hist_start = access_valid & ~write & hist_space & hold_granted;

    assign host_read = hist_start;

    assign host_read_bin = address[9:0];

    assign hist_done = host_read_done & hist_pending;

    always @(posedge clk or negedge access_rst_n) begin
        if (!access_rst_n)
            hist_pending <= 1'b0;
        else
            hist_pending <= (hist_pending | hist_start) & ~hist_done;
    end

    // ========================================================================
    // Pattern access
    // ========================================================================

    assign pattern_write = access_valid & write & pattern_space & ~error;

    assign pattern_index = address[4:0];

    assign pattern_wdata = wdata;

    // The correlator registers its read word, so a pattern read answers one
    // cycle later.
    assign pattern_start = access_valid & ~write & pattern_space & ~error;

    always @(posedge clk or negedge access_rst_n) begin
        if (!access_rst_n)
            pattern_pending <= 1'b0;
        else
            pattern_pending <= pattern_start;
    end

    // ========================================================================
    // Control and configuration
    // ========================================================================

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            control <= 5'd0;
        else if (register_write && address[5:0] == ADDR_CTRL)
            control <= wdata[4:0];
    end

    assign enable        = control[0];
    assign search_enable = control[1];
    assign loop_enable   = control[2];
    assign epoch_auto    = control[3];
    assign hold_request  = control[4];

    assign coef_apply = register_write & (address[5:0] == ADDR_COEF_APPLY) & wdata[0];

    // ------------------------------------------------------------------------
    // Gated register groups
    // ------------------------------------------------------------------------

    // The gates also open during reset, so the gated flops see clock edges
    // while rst_n is low and take their reset values in simulation from any
    // start state.
    assign load_a0_lo           = ~rst_n | (register_write & (address[5:0] == ADDR_A0_LO));
    assign load_a0_hi           = ~rst_n | (register_write & (address[5:0] == ADDR_A0_HI));
    assign load_a1              = ~rst_n | (register_write & (address[5:0] == ADDR_A1));
    assign load_a2              = ~rst_n | (register_write & (address[5:0] == ADDR_A2));
    assign load_epoch_coarse_lo = ~rst_n | (register_write & (address[5:0] == ADDR_EPOCH_COARSE_LO));
    assign load_epoch_fine      = ~rst_n | (register_write & (address[5:0] == ADDR_EPOCH_FINE));
    assign load_window          = ~rst_n | (register_write & (address[5:0] == ADDR_WINDOW));
    assign load_loop            = ~rst_n | (register_write & (address[5:0] == ADDR_LOOP));
    assign load_dwell           = ~rst_n | (register_write & (address[5:0] == ADDR_DWELL));
    assign load_threshold       = ~rst_n | (register_write & (address[5:0] == ADDR_THRESHOLD));
    assign load_flush           = ~rst_n | (register_write & (address[5:0] == ADDR_FLUSH));

    tpk_clock_gate u_gate_a0_lo (
        .clk         (clk),
        .enable      (load_a0_lo),
        .test_enable (scan_en),
        .gated_clk   (clk_a0_lo)
    );

    tpk_clock_gate u_gate_a0_hi (
        .clk         (clk),
        .enable      (load_a0_hi),
        .test_enable (scan_en),
        .gated_clk   (clk_a0_hi)
    );

    tpk_clock_gate u_gate_a1 (
        .clk         (clk),
        .enable      (load_a1),
        .test_enable (scan_en),
        .gated_clk   (clk_a1)
    );

    tpk_clock_gate u_gate_a2 (
        .clk         (clk),
        .enable      (load_a2),
        .test_enable (scan_en),
        .gated_clk   (clk_a2)
    );

    tpk_clock_gate u_gate_epoch_coarse_lo (
        .clk         (clk),
        .enable      (load_epoch_coarse_lo),
        .test_enable (scan_en),
        .gated_clk   (clk_epoch_coarse_lo)
    );

    tpk_clock_gate u_gate_epoch_fine (
        .clk         (clk),
        .enable      (load_epoch_fine),
        .test_enable (scan_en),
        .gated_clk   (clk_epoch_fine)
    );

    tpk_clock_gate u_gate_window (
        .clk         (clk),
        .enable      (load_window),
        .test_enable (scan_en),
        .gated_clk   (clk_window)
    );

    tpk_clock_gate u_gate_loop (
        .clk         (clk),
        .enable      (load_loop),
        .test_enable (scan_en),
        .gated_clk   (clk_loop)
    );

    tpk_clock_gate u_gate_dwell (
        .clk         (clk),
        .enable      (load_dwell),
        .test_enable (scan_en),
        .gated_clk   (clk_dwell)
    );

    tpk_clock_gate u_gate_threshold (
        .clk         (clk),
        .enable      (load_threshold),
        .test_enable (scan_en),
        .gated_clk   (clk_threshold)
    );

    tpk_clock_gate u_gate_flush (
        .clk         (clk),
        .enable      (load_flush),
        .test_enable (scan_en),
        .gated_clk   (clk_flush)
    );

    // Staged coefficients
    always @(posedge clk_a0_lo or negedge rst_n) begin
        if (!rst_n)
            stage_a0_lo <= 32'd0;
        else
            stage_a0_lo <= wdata;
    end

    always @(posedge clk_a0_hi or negedge rst_n) begin
        if (!rst_n)
            stage_a0_hi <= 32'd0;
        else
            stage_a0_hi <= wdata;
    end

    always @(posedge clk_a1 or negedge rst_n) begin
        if (!rst_n)
            stage_a1 <= 32'd0;
        else
            stage_a1 <= wdata;
    end

    always @(posedge clk_a2 or negedge rst_n) begin
        if (!rst_n)
            stage_a2 <= 32'd0;
        else
            stage_a2 <= wdata;
    end

    always @(posedge clk_epoch_coarse_lo or negedge rst_n) begin
        if (!rst_n)
            stage_epoch_coarse_lo <= 32'd0;
        else
            stage_epoch_coarse_lo <= wdata;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            stage_epoch_coarse_hi <= 4'd0;
        else if (register_write && address[5:0] == ADDR_EPOCH_COARSE_HI)
            stage_epoch_coarse_hi <= wdata[3:0];
    end

    always @(posedge clk_epoch_fine or negedge rst_n) begin
        if (!rst_n)
            stage_epoch_fine <= 9'd0;
        else
            stage_epoch_fine <= wdata[8:0];
    end

    assign stage_a0 = {stage_a0_hi, stage_a0_lo};

    assign stage_epoch_coarse = {stage_epoch_coarse_hi, stage_epoch_coarse_lo};

    // Configuration
    always @(posedge clk_window or negedge rst_n) begin
        if (!rst_n) begin
            win_lo <= 8'h00;
            win_hi <= 8'hFF;
        end else begin
            win_lo <= wdata[7:0];
            win_hi <= wdata[15:8];
        end
    end

    always @(posedge clk_loop or negedge rst_n) begin
        if (!rst_n) begin
            beacon_target <= 8'h80;
            kp            <= 6'd2;
            ki            <= 6'd12;
        end else begin
            beacon_target <= wdata[7:0];
            kp            <= wdata[13:8];
            ki            <= wdata[21:16];
        end
    end

    always @(posedge clk_dwell or negedge rst_n) begin
        if (!rst_n)
            dwell <= 32'h00010000;
        else
            dwell <= wdata;
    end

    always @(posedge clk_threshold or negedge rst_n) begin
        if (!rst_n)
            threshold <= 32'd0;
        else
            threshold <= wdata;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            lock_count <= 4'd2;
        else if (register_write && address[5:0] == ADDR_LOCK_COUNT)
            lock_count <= wdata[3:0];
    end

    always @(posedge clk_flush or negedge rst_n) begin
        if (!rst_n)
            flush <= 16'h0040;
        else
            flush <= wdata[15:0];
    end

    // ========================================================================
    // Event counters
    // ========================================================================

    tpk_event_counter u_count_tags_in (
        .clk         (clk),
        .rst_n       (rst_n),
        .event_pulse (count_tag_in),
        .count       (tags_in)
    );

    tpk_event_counter u_count_window_drops (
        .clk         (clk),
        .rst_n       (rst_n),
        .event_pulse (count_window_drop),
        .count       (window_drops)
    );

    tpk_event_counter u_count_range_drops (
        .clk         (clk),
        .rst_n       (rst_n),
        .event_pulse (count_range_drop),
        .count       (range_drops)
    );

    tpk_event_counter u_count_beacons (
        .clk         (clk),
        .rst_n       (rst_n),
        .event_pulse (count_beacon),
        .count       (beacons)
    );

    tpk_event_counter u_count_late_tags (
        .clk         (clk),
        .rst_n       (rst_n),
        .event_pulse (count_late),
        .count       (late_tags)
    );

    tpk_event_counter u_count_pack_drops (
        .clk         (clk),
        .rst_n       (rst_n),
        .event_pulse (count_pack_drop),
        .count       (pack_drops)
    );

    tpk_event_counter u_count_records_out (
        .clk         (clk),
        .rst_n       (rst_n),
        .event_pulse (count_record_out),
        .count       (records_out)
    );

    tpk_event_counter u_count_swap_count (
        .clk         (clk),
        .rst_n       (rst_n),
        .event_pulse (swap_pulse),
        .count       (swap_count)
    );

endmodule
