// ----------------------------------------------------------------------------
// tpk_histogram.v    Two-bank slot histogram with read-modify-write
// ----------------------------------------------------------------------------
module tpk_histogram (
    input             clk,
    input             rst_n,
    input             scan_en,

    // Accepted tags
    input             slot_valid,
    input      [9:0]  slot_bin,

    // Configuration
    input             search_enable,
    input      [31:0] dwell,
    input             hold_request,

    // Host readback
    input             host_read,
    input      [9:0]  host_read_bin,
    output reg        host_read_done,
    output reg [31:0] host_read_data,

    // Status
    output reg        ready,
    output reg        hold_granted,
    output reg        filling_bank,
    output reg [1:0]  idle_state,
    output reg        swap_pulse,

    // Correlator
    output reg        histogram_search_start,
    output reg [31:0] histogram_word_low,
    output reg [31:0] histogram_word_high,
    input             correlator_read,
    input      [8:0]  correlator_read_addr,
    input             correlator_done
);

    localparam [1:0] STATE_READY  = 2'd0;
    localparam [1:0] STATE_SEARCH = 2'd1;
    localparam [1:0] STATE_HOLD   = 2'd2;
    localparam [1:0] STATE_CLEAR  = 2'd3;

    // ------------------------------------------------------------------------
    // Bank control
    // ------------------------------------------------------------------------
    reg  [31:0] dwell_count;
    reg  [8:0]  clear_addr;
    wire        clearing;
    wire        clear_end;
    wire        swap_go;
    wire        restart_dwell;
    reg         swap_delay;

    assign clearing      = (idle_state == STATE_CLEAR);
    assign clear_end     = clearing & (&clear_addr);
    assign swap_go       = search_enable & ready & (idle_state == STATE_READY) & (dwell_count >= dwell);
    assign restart_dwell = swap_go | (clear_end & ~ready);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            idle_state             <= STATE_CLEAR;
            ready                  <= 1'b0;
            filling_bank           <= 1'b0;
            swap_pulse             <= 1'b0;
            swap_delay             <= 1'b0;
            histogram_search_start <= 1'b0;
            hold_granted           <= 1'b0;
            clear_addr             <= 9'd0;
            dwell_count            <= 32'd0;
        end else begin
            swap_pulse             <= swap_go;
            swap_delay             <= swap_pulse;
            histogram_search_start <= swap_delay;

            if (swap_go)
                filling_bank <= ~filling_bank;

            if (clear_end)
                ready <= 1'b1;

            // Dwell counter, saturating
            if (restart_dwell)
                dwell_count <= 32'd1;
            else
                dwell_count <= dwell_count + {31'd0, ~&dwell_count};

            // Idle bank states
            case (idle_state)
                STATE_READY: begin
                    if (swap_go)
                        idle_state <= STATE_SEARCH;
                end
                STATE_SEARCH: begin
                    if (correlator_done)
                        idle_state <= hold_request ? STATE_HOLD : STATE_CLEAR;
                end
                STATE_HOLD: begin
                    if (!hold_request)
                        idle_state <= STATE_CLEAR;
                end
                default: begin
                    if (clear_end)
                        idle_state <= STATE_READY;
                end
            endcase

            // Host hold
            // A request seen in a clear or ready state is granted at the next
            // swap, so the grant is only ever taken at the swap and during a
            // search, and released in the hold state.
            hold_granted <= hold_request & (swap_go | (idle_state == STATE_SEARCH) | (idle_state == STATE_HOLD));

            clear_addr <= clear_addr + {8'd0, clearing};
        end
    end

    // ------------------------------------------------------------------------
    // Read-modify-write pipeline
    // ------------------------------------------------------------------------
    // Read stage: the old count's address on port 1. Fetch stage: the macro
    // reads, and its data leaves dout1 after the falling edge. Write stage:
    // the data sits in a register beside dout1 and the new count is written
    // on port 0, so the compare, select and increment have a whole cycle
    // from that register to din0. A tag's read is sampled on the edge that
    // writes the tag two ahead and before the tag one ahead is written, so a
    // tag that hits the bin of either in the same bank takes that tag's new
    // count from a register (forwarding), the nearer one first, and its read
    // is suppressed. The forward compares include the bank.
    reg        read_valid;
    reg        read_near;
    reg        read_far;
    reg        read_bank;
    reg [9:0]  read_bin;
    reg        fetch_valid;
    reg        fetch_near;
    reg        fetch_far;
    reg        fetch_bank;
    reg [9:0]  fetch_bin;
    reg        write_valid;
    reg  [3:0] write_forward;
    reg  [3:0] write_near;
    reg        write_bank;
    reg [9:0]  write_bin;
    wire       tag_accept;
    wire [3:0] fetch_macro;

    assign tag_accept  = slot_valid & ready;
    assign fetch_macro = {fetch_bank & fetch_bin[9], fetch_bank & ~fetch_bin[9],
                          ~fetch_bank & fetch_bin[9], ~fetch_bank & ~fetch_bin[9]};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_valid    <= 1'b0;
            read_near     <= 1'b0;
            read_far      <= 1'b0;
            read_bank     <= 1'b0;
            fetch_valid   <= 1'b0;
            fetch_near    <= 1'b0;
            fetch_far     <= 1'b0;
            fetch_bank    <= 1'b0;
            write_valid   <= 1'b0;
            write_forward <= 4'd0;
            write_near    <= 4'd0;
            write_bank    <= 1'b0;
        end else begin
            read_valid    <= tag_accept;
            read_near     <= tag_accept & read_valid & (slot_bin == read_bin) & (filling_bank == read_bank);
            read_far      <= tag_accept & fetch_valid & (slot_bin == fetch_bin) & (filling_bank == fetch_bank);
            read_bank     <= filling_bank;
            fetch_valid   <= read_valid;
            fetch_near    <= read_near;
            fetch_far     <= read_far;
            fetch_bank    <= read_bank;
            write_valid   <= fetch_valid;
            // One forward select and one source select per macro, each
            // loading only its own 32 muxes
            write_forward <= {4{fetch_near | fetch_far}} & fetch_macro;
            write_near    <= {4{fetch_near}} & fetch_macro;
            write_bank    <= fetch_bank;
        end
    end

    always @(posedge clk) begin
        read_bin  <= slot_bin;
        fetch_bin <= read_bin;
        write_bin <= fetch_bin;
    end

    // ------------------------------------------------------------------------
    // Host read pipeline
    // ------------------------------------------------------------------------
    // The port-0 read is issued three cycles after the request, so a request
    // in the swap cycle still misses the last write of the old filling bank.
    reg        host_request;
    reg        host_wait;
    reg        host_issue;
    reg        host_capture;
    reg        host_select;
    reg [9:0]  host_request_bin;
    reg [9:0]  host_wait_bin;
    reg [9:0]  host_issue_bin;
    reg [1:0]  host_capture_macro;
    reg [1:0]  host_select_macro;
    wire       host_data_clk;
    wire       host_select_clk;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            host_request   <= 1'b0;
            host_wait      <= 1'b0;
            host_issue     <= 1'b0;
            host_capture   <= 1'b0;
            host_select    <= 1'b0;
            host_read_done <= 1'b0;
        end else begin
            host_request   <= host_read;
            host_wait      <= host_request;
            host_issue     <= host_wait;
            host_capture   <= host_issue;
            host_select    <= host_capture;
            host_read_done <= host_select;
        end
    end

    always @(posedge clk) begin
        host_request_bin   <= host_read_bin;
        host_wait_bin      <= host_request_bin;
        host_issue_bin     <= host_wait_bin;
        host_capture_macro <= {~write_bank, host_issue_bin[9]};
        host_select_macro  <= host_capture_macro;
    end

    // ------------------------------------------------------------------------
    // Macro ports
    // ------------------------------------------------------------------------
    // Index = {bank, bin[9]}: 0 hist_a0, 1 hist_a1, 2 hist_b0, 3 hist_b1.
    // Port 1 belongs to the read stage while its bank is the read stage's,
    // otherwise to the correlator. Port 0 belongs to the write stage while its
    // bank is the write stage's, otherwise to the clear and the host.
    wire [3:0]      port0_en;
    wire [3:0]      port0_write;
    wire [9*4-1:0]  port0_addr;
    wire [32*4-1:0] port0_wdata;
    wire [32*4-1:0] port0_rdata;
    wire [3:0]      port1_en;
    wire [9*4-1:0]  port1_addr;
    wire [32*4-1:0] port1_rdata;
    wire [32*4-1:0] increment_out;
    reg  [32*4-1:0] forward_count;
    reg  [32*4-1:0] forward_far_count;
    reg  [32*4-1:0] rmw_data;

    genvar macro;
    generate
        for (macro = 0; macro < 4; macro = macro + 1) begin : gen_port
            localparam [0:0] BANK = (macro >= 2) ? 1'b1 : 1'b0;
            localparam [0:0] HALF = (macro % 2 == 1) ? 1'b1 : 1'b0;
            wire port1_rmw;
            wire port0_rmw;

            assign port1_rmw = (read_bank == BANK);
            assign port0_rmw = ready & (write_bank == BANK);

            assign port1_en[macro] = port1_rmw ? (read_valid & ~read_near & ~read_far & (read_bin[9] == HALF))
                                               : correlator_read;
            assign port1_addr[9*macro +: 9] = port1_rmw ? read_bin[8:0] : correlator_read_addr;

            assign port0_en[macro]    = port0_rmw ? (write_valid & (write_bin[9] == HALF))
                                                  : (clearing | (host_issue & (host_issue_bin[9] == HALF)));
            assign port0_write[macro] = port0_rmw | clearing;
            assign port0_addr[9*macro +: 9] = port0_rmw ? write_bin[8:0]
                                            : (clearing ? clear_addr : host_issue_bin[8:0]);

            // Read data register beside dout1, increment beside the macro
            always @(posedge clk) begin
                rmw_data[32*macro +: 32] <= port1_rdata[32*macro +: 32];
            end

            tpk_saturating_increment u_increment (
                .read_data    (rmw_data[32*macro +: 32]),
                .forward_data (write_near[macro] ? forward_count[32*macro +: 32]
                                                 : forward_far_count[32*macro +: 32]),
                .forward      (write_forward[macro]),
                .clear        (~port0_rmw),
                .result       (increment_out[32*macro +: 32])
            );

            assign port0_wdata[32*macro +: 32] = increment_out[32*macro +: 32];

            always @(posedge clk) begin
                forward_count[32*macro +: 32]     <= increment_out[32*macro +: 32];
                forward_far_count[32*macro +: 32] <= forward_count[32*macro +: 32];
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Macros
    // ------------------------------------------------------------------------
    tpk_sram_512x32 hist_a0 (
        .clk         (clk),
        .port0_en    (port0_en[0]),
        .port0_write (port0_write[0]),
        .port0_addr  (port0_addr[0 +: 9]),
        .port0_wdata (port0_wdata[0 +: 32]),
        .port0_rdata (port0_rdata[0 +: 32]),
        .port1_en    (port1_en[0]),
        .port1_addr  (port1_addr[0 +: 9]),
        .port1_rdata (port1_rdata[0 +: 32])
    );

    tpk_sram_512x32 hist_a1 (
        .clk         (clk),
        .port0_en    (port0_en[1]),
        .port0_write (port0_write[1]),
        .port0_addr  (port0_addr[9 +: 9]),
        .port0_wdata (port0_wdata[32 +: 32]),
        .port0_rdata (port0_rdata[32 +: 32]),
        .port1_en    (port1_en[1]),
        .port1_addr  (port1_addr[9 +: 9]),
        .port1_rdata (port1_rdata[32 +: 32])
    );

    tpk_sram_512x32 hist_b0 (
        .clk         (clk),
        .port0_en    (port0_en[2]),
        .port0_write (port0_write[2]),
        .port0_addr  (port0_addr[18 +: 9]),
        .port0_wdata (port0_wdata[64 +: 32]),
        .port0_rdata (port0_rdata[64 +: 32]),
        .port1_en    (port1_en[2]),
        .port1_addr  (port1_addr[18 +: 9]),
        .port1_rdata (port1_rdata[64 +: 32])
    );

    tpk_sram_512x32 hist_b1 (
        .clk         (clk),
        .port0_en    (port0_en[3]),
        .port0_write (port0_write[3]),
        .port0_addr  (port0_addr[27 +: 9]),
        .port0_wdata (port0_wdata[96 +: 32]),
        .port0_rdata (port0_rdata[96 +: 32]),
        .port1_en    (port1_en[3]),
        .port1_addr  (port1_addr[27 +: 9]),
        .port1_rdata (port1_rdata[96 +: 32])
    );

    // ------------------------------------------------------------------------
    // Correlator words
    // ------------------------------------------------------------------------
    // The idle bank is the one the read stage does not own.
    always @(posedge clk) begin
        histogram_word_low  <= read_bank ? port1_rdata[0 +: 32]  : port1_rdata[64 +: 32];
        histogram_word_high <= read_bank ? port1_rdata[32 +: 32] : port1_rdata[96 +: 32];
    end

    // ------------------------------------------------------------------------
    // Host read data
    // ------------------------------------------------------------------------
    // Port 0 read data leaves the macros on the falling clock edge. Each macro
    // has its own capture register beside its pins, so that only half a cycle
    // of wire is needed there and the select between the four macros gets a
    // full cycle.
    reg [32*4-1:0] host_macro_data;

    tpk_clock_gate u_host_data_gate (
        .clk         (clk),
        .enable      (host_capture),
        .test_enable (scan_en),
        .gated_clk   (host_data_clk)
    );

    always @(posedge host_data_clk) begin
        host_macro_data <= port0_rdata;
    end

    tpk_clock_gate u_host_select_gate (
        .clk         (clk),
        .enable      (host_select),
        .test_enable (scan_en),
        .gated_clk   (host_select_clk)
    );

    always @(posedge host_select_clk or negedge rst_n) begin
        if (!rst_n)
            host_read_data <= 32'd0;
        else
            host_read_data <= host_macro_data[32*host_select_macro +: 32];
    end

endmodule
