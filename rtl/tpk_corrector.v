// ----------------------------------------------------------------------------
// tpk_corrector.v    Tag time to slot number, phase and window
// ----------------------------------------------------------------------------

module tpk_corrector (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    input  wire        fifo_valid,
    input  wire [47:0] fifo_data,
    output wire        fifo_read,

    input  wire        enable,
    input  wire        epoch_auto,
    input  wire [7:0]  win_lo,
    input  wire [7:0]  win_hi,

    output reg         slot_valid,
    output reg  [31:0] slot_number,
    output reg  [7:0]  slot_phase,
    output reg  [2:0]  slot_channel,
    output reg         count_tag_in,
    output reg         count_window_drop,
    output reg         count_range_drop,
    output wire        count_beacon,

    input  wire        tracking_active_set,
    input  wire [63:0] tracking_a0_set0,
    input  wire [63:0] tracking_a0_set1,
    input  wire [31:0] tracking_a1_set0,
    input  wire [31:0] tracking_a1_set1,
    input  wire [31:0] tracking_a2_set0,
    input  wire [31:0] tracking_a2_set1,
    input  wire [35:0] tracking_epoch_coarse_set0,
    input  wire [35:0] tracking_epoch_coarse_set1,
    input  wire [8:0]  tracking_epoch_fine_set0,
    input  wire [8:0]  tracking_epoch_fine_set1,
    input  wire        tracking_inject,
    input  wire        tracking_inject_second,
    input  wire [35:0] tracking_inject_coarse,

    output wire        corrector_epoch_load,
    output wire [35:0] corrector_epoch_coarse,
    output wire [8:0]  corrector_epoch_fine,
    output wire        corrector_far_tag,
    output wire        corrector_range_tag,
    output wire        corrector_tag_set,
    output wire [35:0] corrector_tag_coarse,
    output reg         corrector_beacon,
    output reg         corrector_beacon_set,
    output reg  [25:0] corrector_beacon_tau,
    output reg         corrector_rebase_first,
    output reg         corrector_rebase_second,
    output wire [63:0] corrector_result,
    output wire [1:0]  corrector_set_busy,
    output wire        corrector_pseudo_busy
);

    // Control word carried down the pipeline
    localparam CHANNEL_LSB = 0;
    localparam PSEUDO      = 3;
    localparam SECOND      = 4;
    localparam SET         = 5;

    // ------------------------------------------------------------------------
    // Cycle 1: FIFO read or rebase injection
    // ------------------------------------------------------------------------

    // A rebase injection takes the slot, so the FIFO is not read in that cycle
    assign fifo_read = fifo_valid & ~tracking_inject;

    wire take = fifo_read & enable;

    reg epoch_armed;

    assign corrector_epoch_load   = take & epoch_armed & epoch_auto;
    assign corrector_epoch_coarse = fifo_data[44:9];
    assign corrector_epoch_fine   = fifo_data[8:0];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            epoch_armed <= 1'b1;
        end else begin
            epoch_armed <= ~enable | (epoch_armed & ~take);
        end
    end

    wire [35:0] active_epoch_coarse = tracking_active_set ? tracking_epoch_coarse_set1 : tracking_epoch_coarse_set0;
    wire [8:0]  active_epoch_fine   = tracking_active_set ? tracking_epoch_fine_set1 : tracking_epoch_fine_set0;

    reg        stage1_valid;
    reg [5:0]  stage1_control;
    reg [35:0] stage1_coarse;
    reg [8:0]  stage1_fine;
    reg [35:0] stage1_epoch_coarse;
    reg [8:0]  stage1_epoch_fine;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage1_valid <= 1'b0;
            count_tag_in <= 1'b0;
        end else begin
            stage1_valid <= take | tracking_inject;
            count_tag_in <= take;
        end
    end

    // An injected tag sits at the new epoch, so its d is the rebase step and tau is 418 dc
    always @(posedge clk) begin
        stage1_control <= {tracking_active_set, tracking_inject_second, tracking_inject, fifo_data[47:45] & {3{~tracking_inject}}};
        stage1_coarse  <= tracking_inject ? tracking_inject_coarse : fifo_data[44:9];
        stage1_fine    <= tracking_inject ? active_epoch_fine : fifo_data[8:0];
    end

    // The set cannot change under a tag in flight, so its epoch is taken at the read.
    // An epoch load gives the tag its own time as the epoch, hence tau = 0.
    always @(posedge clk) begin
        stage1_epoch_coarse <= corrector_epoch_load ? fifo_data[44:9] : active_epoch_coarse;
        stage1_epoch_fine   <= corrector_epoch_load ? fifo_data[8:0] : active_epoch_fine;
    end

    // ------------------------------------------------------------------------
    // Cycle 2: coarse and fine differences, 418 d in carry-save form
    // ------------------------------------------------------------------------

    wire [35:0] coarse_difference;

    tpk_prefix_adder #(
        .WIDTH     (36)
    ) u_coarse_subtractor (
        .first     (stage1_coarse),
        .second    (~stage1_epoch_coarse),
        .carry_in  (1'b1),
        .sum       (coarse_difference)
    );

    wire [9:0] fine_difference = {1'b0, stage1_fine} - {1'b0, stage1_epoch_fine};

    // tau_wide is in range only if d is within 2^17, and then 27 bits hold it exactly
    wire coarse_near = (&coarse_difference[35:17]) | ~(|coarse_difference[35:17]);

    wire [25:0] d_wide   = {{8{coarse_difference[17]}}, coarse_difference[17:0]};
    wire [26:0] term_256 = {d_wide[18:0], 8'd0};
    wire [26:0] term_128 = {d_wide[19:0], 7'd0};
    wire [26:0] term_32  = {d_wide[21:0], 5'd0};
    wire [26:0] term_2   = {d_wide[25:0], 1'd0};

    wire [26:0] level1_sum      = term_256 ^ term_128 ^ term_32;
    wire [25:0] level1_majority = (term_256[25:0] & term_128[25:0]) | (term_256[25:0] & term_32[25:0]) | (term_128[25:0] & term_32[25:0]);
    wire [26:0] level1_carry    = {level1_majority, 1'b0};

    wire [26:0] level2_sum      = level1_sum ^ level1_carry ^ term_2;
    wire [25:0] level2_majority = (level1_sum[25:0] & level1_carry[25:0]) | (level1_sum[25:0] & term_2[25:0]) | (level1_carry[25:0] & term_2[25:0]);
    wire [26:0] level2_carry    = {level2_majority, 1'b0};

    reg        stage2_valid;
    reg [5:0]  stage2_control;
    reg [35:0] stage2_coarse;
    reg        stage2_near;
    reg [26:0] stage2_sum;
    reg [26:0] stage2_carry;
    reg [9:0]  stage2_fine_difference;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage2_valid <= 1'b0;
        end else begin
            stage2_valid <= stage1_valid;
        end
    end

    always @(posedge clk) begin
        stage2_control <= stage1_control;
        stage2_coarse  <= stage1_coarse;
        stage2_near    <= coarse_near;
        stage2_sum     <= level2_sum;
        stage2_carry   <= level2_carry;

        stage2_fine_difference <= fine_difference;
    end

    // ------------------------------------------------------------------------
    // Cycle 3: tau and range check
    // ------------------------------------------------------------------------

    // The fine difference joins here, off the coarse subtractor's path
    wire [26:0] fine_wide     = {{17{stage2_fine_difference[9]}}, stage2_fine_difference};
    wire [26:0] tau_sum       = stage2_sum ^ stage2_carry ^ fine_wide;
    wire [25:0] tau_majority  = (stage2_sum[25:0] & stage2_carry[25:0]) | (stage2_sum[25:0] & fine_wide[25:0]) | (stage2_carry[25:0] & fine_wide[25:0]);
    wire [26:0] tau_carry     = {tau_majority, 1'b0};

    wire [26:0] tau;

    tpk_prefix_adder #(
        .WIDTH     (27)
    ) u_tau_adder (
        .first     (tau_sum),
        .second    (tau_carry),
        .carry_in  (1'b0),
        .sum       (tau)
    );

    wire in_range = stage2_near & (tau[26] == tau[25]);

    // The second rebase tag multiplies a2 by tau_e for the a1 update
    wire [31:0] a1_stage2          = stage2_control[SET] ? tracking_a1_set1 : tracking_a1_set0;
    wire [31:0] a2_stage2          = stage2_control[SET] ? tracking_a2_set1 : tracking_a2_set0;
    wire [31:0] first_multiplicand = stage2_control[SECOND] ? a2_stage2 : a1_stage2;

    reg        stage3_valid;
    reg [5:0]  stage3_control;
    reg [35:0] stage3_coarse;
    reg        stage3_in_range;
    reg [25:0] stage3_tau;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage3_valid <= 1'b0;
        end else begin
            stage3_valid <= stage2_valid;
        end
    end

    always @(posedge clk) begin
        stage3_control  <= stage2_control;
        stage3_coarse   <= stage2_coarse;
        stage3_in_range <= in_range;
        stage3_tau      <= tau[25:0];
    end

    // ------------------------------------------------------------------------
    // Cycle 4: rebase triggers, addend select
    // ------------------------------------------------------------------------

    wire stage3_real = stage3_valid & ~stage3_control[PSEUDO];

    // |tau| >= 2^24 for an in-range tau, -2^24 included
    wire tau_far = (stage3_tau[25] ^ stage3_tau[24]) | (stage3_tau[25] & stage3_tau[24] & ~(|stage3_tau[23:0]));

    assign corrector_far_tag    = stage3_real & stage3_in_range & tau_far;
    assign corrector_range_tag  = stage3_real & ~stage3_in_range;
    assign corrector_tag_set    = stage3_control[SET];
    assign corrector_tag_coarse = stage3_coarse;

    // The second rebase tag starts from a1 2^23, so its result holds a1' in bits 54:23
    wire [63:0] a0_stage3     = stage3_control[SET] ? tracking_a0_set1 : tracking_a0_set0;
    wire [31:0] a1_stage3     = stage3_control[SET] ? tracking_a1_set1 : tracking_a1_set0;
    wire [63:0] first_addend  = stage3_control[SECOND] ? {{9{a1_stage3[31]}}, a1_stage3, 23'd0} : a0_stage3;

    reg        stage4_valid;
    reg [5:0]  stage4_control;
    reg        stage4_in_range;
    reg [25:0] stage4_tau;
    reg [63:0] stage4_addend;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage4_valid <= 1'b0;
        end else begin
            stage4_valid <= stage3_valid;
        end
    end

    always @(posedge clk) begin
        stage4_control  <= stage3_control;
        stage4_in_range <= stage3_in_range;
        stage4_tau      <= stage3_tau;
        stage4_addend   <= first_addend;
    end

    // ------------------------------------------------------------------------
    // Cycles 4 to 6: a1 tau and tau x tau
    // ------------------------------------------------------------------------

    wire [63:0] product_sum;
    wire [26:0] tau_square;

    tpk_multiplier_tau u_multiplier_tau (
        .clk          (clk),
        .tau          (tau),
        .multiplicand (first_multiplicand),
        .addend       (stage4_addend),
        .product_sum  (product_sum),
        .tau_square   (tau_square)
    );

    reg        stage5_valid;
    reg [5:0]  stage5_control;
    reg        stage5_in_range;
    reg [25:0] stage5_tau;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage5_valid <= 1'b0;
        end else begin
            stage5_valid <= stage4_valid;
        end
    end

    always @(posedge clk) begin
        stage5_control  <= stage4_control;
        stage5_in_range <= stage4_in_range;
        stage5_tau      <= stage4_tau;
    end

    // ------------------------------------------------------------------------
    // Cycles 7 to 9: a2 tau_sq and the sum
    // ------------------------------------------------------------------------

    wire [31:0] a2_stage5       = stage5_control[SET] ? tracking_a2_set1 : tracking_a2_set0;
    wire [31:0] second_operand  = stage5_control[SECOND] ? 32'd0 : a2_stage5;

    wire [63:0] corrected_time;

    tpk_multiplier_tau_sq u_multiplier_tau_sq (
        .clk          (clk),
        .tau_square   (tau_square),
        .multiplicand (second_operand),
        .addend       (product_sum),
        .sum          (corrected_time)
    );

    reg        stage6_valid;
    reg [5:0]  stage6_control;
    reg        stage6_in_range;
    reg [25:0] stage6_tau;
    reg        stage7_valid;
    reg [5:0]  stage7_control;
    reg        stage7_in_range;
    reg [25:0] stage7_tau;
    reg        stage8_valid;
    reg [5:0]  stage8_control;
    reg        stage8_in_range;
    reg [25:0] stage8_tau;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage6_valid <= 1'b0;
            stage7_valid <= 1'b0;
            stage8_valid <= 1'b0;
        end else begin
            stage6_valid <= stage5_valid;
            stage7_valid <= stage6_valid;
            stage8_valid <= stage7_valid;
        end
    end

    always @(posedge clk) begin
        stage6_control  <= stage5_control;
        stage6_in_range <= stage5_in_range;
        stage6_tau      <= stage5_tau;
        stage7_control  <= stage6_control;
        stage7_in_range <= stage6_in_range;
        stage7_tau      <= stage6_tau;
        stage8_control  <= stage7_control;
        stage8_in_range <= stage7_in_range;
        stage8_tau      <= stage7_tau;
    end

    // ------------------------------------------------------------------------
    // Cycle 9: window and outputs
    // ------------------------------------------------------------------------

    wire [7:0] phase = corrected_time[31:24];

    wire above_low  = phase >= win_lo;
    wire below_high = phase <= win_hi;
    wire in_window  = (win_lo <= win_hi) ? (above_low & below_high) : (above_low | below_high);

    wire stage8_real     = stage8_valid & ~stage8_control[PSEUDO];
    wire stage8_detector = ~stage8_control[CHANNEL_LSB+2];
    wire stage8_beacon   = stage8_control[CHANNEL_LSB+2:CHANNEL_LSB] == 3'd4;
    wire stage8_accepted = stage8_real & stage8_in_range;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_valid              <= 1'b0;
            count_window_drop       <= 1'b0;
            count_range_drop        <= 1'b0;
            corrector_beacon        <= 1'b0;
            corrector_rebase_first  <= 1'b0;
            corrector_rebase_second <= 1'b0;
        end else begin
            slot_valid              <= stage8_accepted & stage8_detector & in_window;
            count_window_drop       <= stage8_accepted & stage8_detector & ~in_window;
            count_range_drop        <= stage8_real & ~stage8_in_range;
            corrector_beacon        <= stage8_accepted & stage8_beacon;
            corrector_rebase_first  <= stage8_valid & stage8_control[PSEUDO] & ~stage8_control[SECOND];
            corrector_rebase_second <= stage8_valid & stage8_control[PSEUDO] & stage8_control[SECOND];
        end
    end

    assign count_beacon = corrector_beacon;

    // Result register loads only for tags and rebase passes. The tag's set and
    // tau go out with it, so that the loop can refuse a beacon whose set has
    // since been replaced and can pivot the a1 step at the beacon.
    wire result_clk;

    tpk_clock_gate u_result_gate (
        .clk         (clk),
        .enable      (stage8_valid),
        .test_enable (scan_en),
        .gated_clk   (result_clk)
    );

    reg [23:0] result_fraction;

    always @(posedge result_clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_number          <= 32'd0;
            slot_phase           <= 8'd0;
            slot_channel         <= 3'd0;
            result_fraction      <= 24'd0;
            corrector_beacon_set <= 1'b0;
            corrector_beacon_tau <= 26'd0;
        end else begin
            slot_number          <= corrected_time[63:32];
            slot_phase           <= phase;
            slot_channel         <= stage8_control[CHANNEL_LSB+2:CHANNEL_LSB];
            result_fraction      <= corrected_time[23:0];
            corrector_beacon_set <= stage8_control[SET];
            corrector_beacon_tau <= stage8_tau;
        end
    end

    assign corrector_result = {slot_number, slot_phase, result_fraction};

    // ------------------------------------------------------------------------
    // Sets in use
    // ------------------------------------------------------------------------

    wire [7:0] stage_valid  = {stage8_valid, stage7_valid, stage6_valid, stage5_valid, stage4_valid, stage3_valid, stage2_valid, stage1_valid};
    wire [7:0] stage_set    = {stage8_control[SET], stage7_control[SET], stage6_control[SET], stage5_control[SET], stage4_control[SET], stage3_control[SET], stage2_control[SET], stage1_control[SET]};
    wire [7:0] stage_pseudo = {stage8_control[PSEUDO], stage7_control[PSEUDO], stage6_control[PSEUDO], stage5_control[PSEUDO], stage4_control[PSEUDO], stage3_control[PSEUDO], stage2_control[PSEUDO], stage1_control[PSEUDO]};

    assign corrector_set_busy[0]  = |(stage_valid & ~stage_set);
    assign corrector_set_busy[1]  = |(stage_valid & stage_set);
    assign corrector_pseudo_busy  = |(stage_valid & stage_pseudo);

endmodule
