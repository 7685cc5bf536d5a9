// ----------------------------------------------------------------------------
// tpk_correlator.v    Frame offset search and lock over the idle bank
// ----------------------------------------------------------------------------
module tpk_correlator #(
    parameter LANES = 32
) (
    input             clk,
    input             rst_n,
    input             scan_en,

    // Configuration
    input      [31:0] threshold,
    input      [3:0]  lock_count,

    // Pattern access
    input             pattern_write,
    input      [4:0]  pattern_index,
    input      [31:0] pattern_wdata,
    output reg [31:0] pattern_rdata,

    // Results
    output reg        search_busy,
    output reg        locked,
    output reg [9:0]  offset,
    output reg [9:0]  result_k,
    output reg        result_above,
    output reg [41:0] result_score,
    output reg [15:0] search_cycles,

    // Histogram
    input             histogram_search_start,
    input      [31:0] histogram_word_low,
    input      [31:0] histogram_word_high,
    output reg        correlator_read,
    output reg [8:0]  correlator_read_addr,
    output reg        correlator_done
);

    // Passes, word copies and the ring's step at the end of a pass. During a
    // pass the ring turns one place a cycle, and the step at the end makes
    // the net turn over a pass -LANES. After the last pass the ring stands
    // EXCESS places short of its loaded orientation, which single steps
    // during the last compare make up.
    localparam integer PASSES     = (1024 + LANES - 1) / LANES;
    localparam integer COPIES     = (LANES + 7) / 8;
    localparam integer STEP_PASS  = 513 - LANES;
    localparam integer EXCESS     = PASSES * LANES - 1024;
    localparam [5:0]   LAST_PASS  = PASSES[5:0] - 6'd1;
    localparam [5:0]   LAST_LANE  = LANES[5:0] - 6'd1;
    localparam [31:0]  EXCESS_WORD = EXCESS;

    // ------------------------------------------------------------------------
    // Read sequence
    // ------------------------------------------------------------------------
    reg  [5:0] read_pass;
    wire       read_last;
    wire       read_final;

    assign read_last  = &correlator_read_addr;
    assign read_final = (read_pass == LAST_PASS);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            correlator_read      <= 1'b0;
            correlator_read_addr <= 9'd0;
            read_pass            <= 6'd0;
        end else begin
            if (histogram_search_start)
                correlator_read <= 1'b1;
            else if (read_last & read_final)
                correlator_read <= 1'b0;

            correlator_read_addr <= correlator_read_addr + {8'd0, correlator_read};

            if (correlator_read & read_last)
                read_pass <= read_final ? 6'd0 : read_pass + 6'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Pass flags to the lane stage
    // ------------------------------------------------------------------------
    // Read, macro output register, word copies, lanes: three cycles.
    // Flags {valid, first, last, final}
    reg  [3:0] fetch_flags;
    reg  [3:0] copy_flags;
    reg  [1:0] lane_flags;
    wire       lane_last;
    wire       lane_final;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fetch_flags <= 4'd0;
            copy_flags  <= 4'd0;
            lane_flags  <= 2'd0;
        end else begin
            fetch_flags <= {correlator_read,
                            correlator_read & (correlator_read_addr == 9'd0),
                            correlator_read & read_last,
                            read_final};
            copy_flags  <= fetch_flags;
            lane_flags  <= copy_flags[1:0];
        end
    end

    assign lane_last  = lane_flags[1];
    assign lane_final = lane_flags[0];

    // Ring restore steps, one stage ahead of the lanes like copy_flags
    reg  [5:0] restore_count;
    wire       restore;

    assign restore = (restore_count != 6'd0);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            restore_count <= 6'd0;
        else if (copy_flags[3] & copy_flags[1] & copy_flags[0])
            restore_count <= EXCESS_WORD[5:0];
        else
            restore_count <= restore_count - {5'd0, restore};
    end

    // ------------------------------------------------------------------------
    // Word copies
    // ------------------------------------------------------------------------
    // One copy of both words and of the lane flags for every eight lanes
    wire [32*COPIES-1:0] copy_low;
    wire [32*COPIES-1:0] copy_high;
    wire [3*COPIES-1:0]  copy_lane_flags;

    genvar copy;
    generate
        for (copy = 0; copy < COPIES; copy = copy + 1) begin : gen_copy
            tpk_copy_register #(
                .WIDTH (64)
            ) u_words (
                .clk      (clk),
                .rst_n    (rst_n),
                .data_in  ({histogram_word_high, histogram_word_low}),
                .data_out ({copy_high[32*copy +: 32], copy_low[32*copy +: 32]})
            );

            tpk_copy_register #(
                .WIDTH (3)
            ) u_flags (
                .clk      (clk),
                .rst_n    (rst_n),
                .data_in  (copy_flags[3:1]),
                .data_out (copy_lane_flags[3*copy +: 3])
            );
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Pattern ring
    // ------------------------------------------------------------------------
    // Bit j holds p[(j + t) mod 1024] after t single steps, so lane l taps
    // bits -l and 512 - l to get p[m - k] and p[m + 512 - k].
    // The ring's step control is copied once for every four words.
    wire [1023:0] ring;

    genvar group;
    genvar position;
    genvar word;
    generate
        for (group = 0; group < 8; group = group + 1) begin : gen_ring_group
            wire [1:0]   flags;
            wire         step;
            wire         jump;
            wire [127:0] ring_next;

            tpk_copy_register #(
                .WIDTH (2)
            ) u_flags (
                .clk      (clk),
                .rst_n    (rst_n),
                .data_in  ({copy_flags[3] | restore, copy_flags[1]}),
                .data_out (flags)
            );

            assign step = flags[1];
            assign jump = flags[0];

            for (position = 128*group; position < 128*group + 128; position = position + 1) begin : gen_next
                assign ring_next[position - 128*group] = jump ? ring[(position + STEP_PASS) % 1024]
                                                              : ring[(position + 1) % 1024];
            end

            for (word = 4*group; word < 4*group + 4; word = word + 1) begin : gen_word
                localparam [31:0] INDEX = word;
                reg  [31:0] bits;
                wire        word_clk;

                tpk_clock_gate u_ring_gate (
                    .clk         (clk),
                    .enable      (step | (pattern_write & (pattern_index == INDEX[4:0]))),
                    .test_enable (scan_en),
                    .gated_clk   (word_clk)
                );

                always @(posedge word_clk or negedge rst_n) begin
                    if (!rst_n)
                        bits <= 32'd0;
                    else
                        bits <= step ? ring_next[32*(word - 4*group) +: 32] : pattern_wdata;
                end

                assign ring[32*word +: 32] = bits;
            end
        end
    endgenerate

    // Pattern read, five levels of 2:1 selection
    wire [2015:0] read_tree;

    assign read_tree[1023:0] = ring;

    genvar level;
    genvar entry;
    generate
        for (level = 0; level < 5; level = level + 1) begin : gen_read_level
            for (entry = 0; entry < (16 >> level); entry = entry + 1) begin : gen_read_entry
                assign read_tree[2048 - (2048 >> (level+1)) + 32*entry +: 32] =
                    pattern_index[level] ? read_tree[2048 - (2048 >> level) + 64*entry + 32 +: 32]
                                         : read_tree[2048 - (2048 >> level) + 64*entry +: 32];
            end
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            pattern_rdata <= 32'd0;
        else
            pattern_rdata <= read_tree[1984 +: 32];
    end

    // ------------------------------------------------------------------------
    // Lanes
    // ------------------------------------------------------------------------
    reg  [5:0]          scan_count;
    reg                 scan_active;
    wire [84*LANES-1:0] shadow;

    genvar lane;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : gen_lane
            wire [83:0] shadow_in;
            wire [2:0]  flags;

            if (lane == LANES - 1) begin : gen_end
                assign shadow_in = 84'd0;
            end else begin : gen_link
                assign shadow_in = shadow[84*(lane+1) +: 84];
            end

            assign flags = copy_lane_flags[3*(lane/8) +: 3];

            tpk_correlator_lane u_lane (
                .clk        (clk),
                .scan_en    (scan_en),
                .enable     (flags[2]),
                .first      (flags[1]),
                .last       (flags[0]),
                .shift      (scan_active),
                .word_low   (copy_low[32*(lane/8) +: 32]),
                .word_high  (copy_high[32*(lane/8) +: 32]),
                .tap_low    (ring[(1024 - lane) % 1024]),
                .tap_high   (ring[(1536 - lane) % 1024]),
                .shadow_in  (shadow_in),
                .shadow_out (shadow[84*lane +: 84])
            );
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Best offset
    // ------------------------------------------------------------------------
    // The scores of a pass leave lane 0 one a cycle in order of k, so a strict
    // compare keeps the smallest k among equal scores. Lanes past k = 1023 in
    // the last pass repeat k - 1024 and never replace it.
    reg         scan_final;
    reg  [9:0]  scan_k;
    reg         candidate_valid;
    reg         candidate_final;
    reg  [41:0] candidate_sum;
    reg  [41:0] candidate_carry;
    reg  [9:0]  candidate_k;
    reg         score_valid;
    reg         score_final;
    reg  [41:0] score;
    reg  [9:0]  score_k;
    wire [41:0] candidate_score;
    reg  [41:0] best_score;
    reg  [9:0]  best_k;
    wire        scan_end;

    assign scan_end = scan_active & (scan_count == LAST_LANE);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            scan_active     <= 1'b0;
            scan_count      <= 6'd0;
            scan_final      <= 1'b0;
            scan_k          <= 10'd0;
            candidate_valid <= 1'b0;
            candidate_final <= 1'b0;
            score_valid     <= 1'b0;
            score_final     <= 1'b0;
            correlator_done <= 1'b0;
        end else begin
            if (lane_last)
                scan_active <= 1'b1;
            else if (scan_end)
                scan_active <= 1'b0;

            if (scan_end)
                scan_count <= 6'd0;
            else
                scan_count <= scan_count + {5'd0, scan_active};

            if (lane_last)
                scan_final <= lane_final;

            if (histogram_search_start)
                scan_k <= 10'd0;
            else
                scan_k <= scan_k + {9'd0, scan_active};

            candidate_valid <= scan_active;
            candidate_final <= scan_end & scan_final;
            score_valid     <= candidate_valid;
            score_final     <= candidate_final;
            correlator_done <= score_final;
        end
    end

    // Shared carry-propagate adder for the lane scores
    tpk_score_adder #(
        .WIDTH  (42),
        .LEVELS (6)
    ) u_score_adder (
        .operand_a (candidate_sum),
        .operand_b (candidate_carry),
        .sum       (candidate_score)
    );

    always @(posedge clk) begin
        candidate_sum   <= shadow[41:0];
        candidate_carry <= shadow[83:42];
        candidate_k     <= scan_k;
        score           <= candidate_score;
        score_k         <= candidate_k;

        if (histogram_search_start) begin
            best_score <= 42'd0;
            best_k     <= 10'd0;
        end else if (score_valid & (score > best_score)) begin
            best_score <= score;
            best_k     <= score_k;
        end
    end

    // ------------------------------------------------------------------------
    // Result and lock
    // ------------------------------------------------------------------------
    reg  [15:0] cycle_count;
    reg  [9:0]  match_k;
    reg  [3:0]  match_count;
    wire        above;
    wire        repeated;
    wire [4:0]  next_count;
    wire        confirmed;

    assign above      = (best_score >= {10'd0, threshold});
    assign repeated   = (best_k == match_k);
    assign next_count = repeated ? {1'b0, match_count} + 5'd1 : 5'd1;
    assign confirmed  = (next_count >= {1'b0, lock_count});

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            search_busy   <= 1'b0;
            cycle_count   <= 16'd0;
            result_k      <= 10'd0;
            result_above  <= 1'b0;
            result_score  <= 42'd0;
            search_cycles <= 16'd0;
            match_k       <= 10'd0;
            match_count   <= 4'd0;
            offset        <= 10'd0;
            locked        <= 1'b0;
        end else begin
            // Cycles since the swap, which came one cycle before the start
            if (histogram_search_start)
                cycle_count <= 16'd3;
            else
                cycle_count <= cycle_count + {15'd0, search_busy};

            if (histogram_search_start)
                search_busy <= 1'b1;
            else if (correlator_done)
                search_busy <= 1'b0;

            if (correlator_done) begin
                result_k      <= best_k;
                result_above  <= above;
                result_score  <= best_score;
                search_cycles <= cycle_count;

                if (above) begin
                    match_k     <= best_k;
                    match_count <= next_count[3:0] | {4{next_count[4]}};

                    if (confirmed) begin
                        offset <= best_k;
                        locked <= 1'b1;
                    end
                end else begin
                    match_count <= 4'd0;
                end
            end
        end
    end

endmodule
