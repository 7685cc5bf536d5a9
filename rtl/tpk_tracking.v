// ----------------------------------------------------------------------------
// tpk_tracking.v    Coefficient sets, beacon loop and epoch rebase
// ----------------------------------------------------------------------------

module tpk_tracking (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    input  wire        loop_enable,
    input  wire [7:0]  beacon_target,
    input  wire [5:0]  kp,
    input  wire [5:0]  ki,
    input  wire [63:0] stage_a0,
    input  wire [31:0] stage_a1,
    input  wire [31:0] stage_a2,
    input  wire [35:0] stage_epoch_coarse,
    input  wire [8:0]  stage_epoch_fine,
    input  wire        coef_apply,

    output wire [63:0] active_a0,
    output wire [31:0] active_a1,
    output wire [31:0] active_a2,
    output wire [35:0] active_epoch_coarse,
    output wire [8:0]  active_epoch_fine,
    output reg         coef_pending,
    output reg         rebase_busy,

    input  wire        corrector_epoch_load,
    input  wire [35:0] corrector_epoch_coarse,
    input  wire [8:0]  corrector_epoch_fine,
    input  wire        corrector_far_tag,
    input  wire        corrector_range_tag,
    input  wire        corrector_tag_set,
    input  wire [35:0] corrector_tag_coarse,
    input  wire        corrector_beacon,
    input  wire        corrector_beacon_set,
    input  wire [25:0] corrector_beacon_tau,
    input  wire        corrector_rebase_first,
    input  wire        corrector_rebase_second,
    input  wire [63:0] corrector_result,
    input  wire [1:0]  corrector_set_busy,
    input  wire        corrector_pseudo_busy,

    output reg         tracking_active_set,
    output reg  [63:0] tracking_a0_set0,
    output reg  [63:0] tracking_a0_set1,
    output reg  [31:0] tracking_a1_set0,
    output reg  [31:0] tracking_a1_set1,
    output reg  [31:0] tracking_a2_set0,
    output reg  [31:0] tracking_a2_set1,
    output reg  [35:0] tracking_epoch_coarse_set0,
    output reg  [35:0] tracking_epoch_coarse_set1,
    output reg  [8:0]  tracking_epoch_fine_set0,
    output reg  [8:0]  tracking_epoch_fine_set1,
    output reg         tracking_inject,
    output reg         tracking_inject_second,
    output wire [35:0] tracking_inject_coarse
);

    // Largest rebase step, in TDC periods
    localparam [34:0] DC_MAX = 35'd80000;

    // ------------------------------------------------------------------------
    // Active set
    // ------------------------------------------------------------------------

    assign active_a0           = tracking_active_set ? tracking_a0_set1 : tracking_a0_set0;
    assign active_a1           = tracking_active_set ? tracking_a1_set1 : tracking_a1_set0;
    assign active_a2           = tracking_active_set ? tracking_a2_set1 : tracking_a2_set0;
    assign active_epoch_coarse = tracking_active_set ? tracking_epoch_coarse_set1 : tracking_epoch_coarse_set0;
    assign active_epoch_fine   = tracking_active_set ? tracking_epoch_fine_set1 : tracking_epoch_fine_set0;

    // Only the inactive set is written, once no tag in the pipeline uses it
    wire inactive_busy = tracking_active_set ? corrector_set_busy[0] : corrector_set_busy[1];

    // An apply or an epoch load suspends and discards loop and rebase work
    wire apply_request = coef_pending | coef_apply;
    wire hold          = apply_request | corrector_epoch_load;

    reg loop_pending;
    reg loop_ready;
    reg step_active;
    reg rebase_single;

    wire engine_busy = rebase_busy | loop_pending | loop_ready | apply_request | corrector_epoch_load;

    // ------------------------------------------------------------------------
    // Coefficient apply
    // ------------------------------------------------------------------------

    wire apply_write = coef_pending & ~inactive_busy & ~corrector_epoch_load;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            coef_pending <= 1'b0;
        end else begin
            coef_pending <= coef_apply | (coef_pending & ~apply_write);
        end
    end

    // ------------------------------------------------------------------------
    // Beacon loop
    // ------------------------------------------------------------------------

    // A beacon corrected with a set that has since been replaced is counted
    // and not used, because its residual and tau belong to the old set.
    wire beacon_current = corrector_beacon_set == tracking_active_set;
    wire loop_capture   = corrector_beacon & beacon_current & loop_enable & ~engine_busy;
    wire loop_advance   = loop_pending & ~hold;
    wire loop_write     = loop_ready & ~inactive_busy & ~hold;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            loop_pending <= 1'b0;
            loop_ready   <= 1'b0;
        end else begin
            loop_pending <= loop_capture;
            loop_ready   <= loop_advance | (loop_ready & ~loop_write & ~hold);
        end
    end

    // Capture: shifted residuals
    wire [7:0]  residual        = corrector_result[31:24] - beacon_target;
    wire [31:0] residual_scaled = {residual, 24'd0};
    wire [31:0] proportional    = $signed(residual_scaled) >>> kp;
    wire [31:0] integral        = $signed(residual_scaled) >>> ki;

    // The integral step is integral_base x 2^integral_lift with an 8-bit base,
    // so tau x integral is an 8 by 50 bit product.
    wire        integral_coarse = ki > 6'd24;
    wire [7:0]  integral_base   = integral_coarse ? integral[7:0] : residual;
    wire [4:0]  integral_lift   = integral_coarse ? 5'd0 : 5'd24 - ki[4:0];
    wire [49:0] tau_wide        = {{24{corrector_beacon_tau[25]}}, corrector_beacon_tau};
    wire [49:0] tau_lifted      = tau_wide << integral_lift;

    wire capture_clk;

    tpk_clock_gate u_capture_gate (
        .clk         (clk),
        .enable      (loop_capture),
        .test_enable (scan_en),
        .gated_clk   (capture_clk)
    );

    reg [31:0] loop_proportional;
    reg [31:0] loop_integral;
    reg [7:0]  loop_integral_base;
    reg [49:0] loop_tau;

    always @(posedge capture_clk) begin
        loop_proportional  <= proportional;
        loop_integral      <= integral;
        loop_integral_base <= integral_base;
        loop_tau           <= tau_lifted;
    end

    // Advance: a0 - P + tau x I in carry-save form, and a1 - I
    wire [63:0] proportional_inverse = ~{{32{loop_proportional[31]}}, loop_proportional};
    wire [63:0] loop_sum_next;
    wire [63:0] loop_carry_next;
    wire [31:0] loop_a1_next;

    tpk_multiplier_loop u_multiplier_loop (
        .multiplier    (loop_integral_base),
        .multiplicand  (loop_tau),
        .first_addend  (active_a0),
        .second_addend (proportional_inverse),
        .sum_row       (loop_sum_next),
        .carry_row     (loop_carry_next)
    );

    tpk_prefix_adder #(
        .WIDTH     (32)
    ) u_loop_a1_subtractor (
        .first     (active_a1),
        .second    (~loop_integral),
        .carry_in  (1'b1),
        .sum       (loop_a1_next)
    );

    wire advance_clk;

    tpk_clock_gate u_advance_gate (
        .clk         (clk),
        .enable      (loop_advance),
        .test_enable (scan_en),
        .gated_clk   (advance_clk)
    );

    reg [63:0] loop_sum;
    reg [63:0] loop_carry;
    reg [31:0] loop_a1;

    always @(posedge advance_clk) begin
        loop_sum   <= loop_sum_next;
        loop_carry <= loop_carry_next;
        loop_a1    <= loop_a1_next;
    end

    // Ready: the +1 of the negated P enters as the carry
    wire [63:0] loop_a0;

    tpk_prefix_adder #(
        .WIDTH     (64)
    ) u_loop_a0_adder (
        .first     (loop_sum),
        .second    (loop_carry),
        .carry_in  (1'b1),
        .sum       (loop_a0)
    );

    // ------------------------------------------------------------------------
    // Rebase triggers
    // ------------------------------------------------------------------------

    // A far tag corrected with an older set would rebase by a stale d, so it is ignored
    wire far_accept   = corrector_far_tag & (corrector_tag_set == tracking_active_set) & ~engine_busy;
    wire range_accept = corrector_range_tag;
    wire target_load  = far_accept | range_accept;

    wire target_clk;

    tpk_clock_gate u_target_gate (
        .clk         (clk),
        .enable      (target_load),
        .test_enable (scan_en),
        .gated_clk   (target_clk)
    );

    reg [35:0] rebase_target;

    always @(posedge target_clk) begin
        rebase_target <= corrector_tag_coarse;
    end

    // ------------------------------------------------------------------------
    // Rebase steps
    // ------------------------------------------------------------------------

    wire [35:0] remaining;

    tpk_prefix_adder #(
        .WIDTH     (36)
    ) u_remaining_subtractor (
        .first     (rebase_target),
        .second    (~active_epoch_coarse),
        .carry_in  (1'b1),
        .sum       (remaining)
    );

    // The distance is registered and then compared, so the check is fresh only
    // two cycles after the epoch or a new rebase's target was loaded. Target
    // updates during a running sequence do not restart the wait, so a stream
    // of out-of-range tags cannot hold off the steps.
    reg [35:0] remaining_held;
    reg        check_far;
    reg        check_negative;
    reg        change_recent;
    reg        check_fresh;

    wire write_rest;
    wire change = (target_load & ~rebase_busy) | write_rest | corrector_epoch_load;

    // |remaining| > DC_MAX; for a negative value ~remaining is -remaining - 1
    wire remaining_far = remaining_held[35] ? (~remaining_held[34:0] >= DC_MAX) : (remaining_held[34:0] > DC_MAX);

    always @(posedge clk) begin
        remaining_held <= remaining;
        check_far      <= remaining_far;
        check_negative <= remaining_held[35];
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            change_recent <= 1'b1;
            check_fresh   <= 1'b0;
        end else begin
            change_recent <= change;
            check_fresh   <= ~change & ~change_recent;
        end
    end

    wire [35:0] epoch_forward;
    wire [35:0] epoch_backward;

    tpk_prefix_adder #(
        .WIDTH     (36)
    ) u_forward_adder (
        .first     (active_epoch_coarse),
        .second    ({1'b0, DC_MAX}),
        .carry_in  (1'b0),
        .sum       (epoch_forward)
    );

    tpk_prefix_adder #(
        .WIDTH     (36)
    ) u_backward_adder (
        .first     (active_epoch_coarse),
        .second    (~{1'b0, DC_MAX}),
        .carry_in  (1'b1),
        .sum       (epoch_backward)
    );

    // A step is decided when no other work is pending and the last rebase tags have left
    wire step_idle     = rebase_busy & check_fresh & ~step_active & ~tracking_inject & ~loop_pending & ~loop_ready & ~hold & ~corrector_pseudo_busy;
    wire step_start    = step_idle & (rebase_single | check_far);
    wire sequence_done = step_idle & ~rebase_single & ~check_far;

    wire [35:0] step_epoch = rebase_single ? rebase_target : (check_negative ? epoch_backward : epoch_forward);

    wire step_clk;

    tpk_clock_gate u_step_gate (
        .clk         (clk),
        .enable      (step_start),
        .test_enable (scan_en),
        .gated_clk   (step_clk)
    );

    reg [35:0] rebase_epoch;

    always @(posedge step_clk) begin
        rebase_epoch <= step_epoch;
    end

    assign tracking_inject_coarse = rebase_epoch;

    wire rebase_first_write  = corrector_rebase_first & step_active & ~hold;
    wire rebase_second_write = corrector_rebase_second & step_active & ~hold;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tracking_inject        <= 1'b0;
            tracking_inject_second <= 1'b0;
            step_active            <= 1'b0;
        end else begin
            tracking_inject        <= step_start | (tracking_inject & ~tracking_inject_second);
            tracking_inject_second <= tracking_inject & ~tracking_inject_second;
            step_active            <= step_start | (step_active & ~rebase_second_write & ~hold);
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rebase_busy   <= 1'b0;
            rebase_single <= 1'b0;
        end else begin
            if (corrector_epoch_load) begin
                rebase_busy <= 1'b0;
            end else if (range_accept | far_accept) begin
                rebase_busy <= 1'b1;
            end else if (apply_request & rebase_single) begin
                rebase_busy <= 1'b0;
            end else if (sequence_done | (rebase_second_write & rebase_single)) begin
                rebase_busy <= 1'b0;
            end

            if (range_accept) begin
                rebase_single <= 1'b0;
            end else if (far_accept) begin
                rebase_single <= 1'b1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Set writes
    // ------------------------------------------------------------------------

    // The first rebase result writes a0, the second writes the rest and switches sets
    wire write_a0 = apply_write | loop_write | rebase_first_write;

    assign write_rest = apply_write | loop_write | rebase_second_write;

    wire [63:0] a0_bus = coef_pending ? stage_a0 : (loop_ready ? loop_a0 : corrector_result);
    wire [31:0] a1_bus = coef_pending ? stage_a1 : (loop_ready ? loop_a1 : corrector_result[54:23]);
    wire [31:0] a2_bus = coef_pending ? stage_a2 : active_a2;

    wire [35:0] epoch_coarse_bus = corrector_epoch_load ? corrector_epoch_coarse : (coef_pending ? stage_epoch_coarse : (loop_ready ? active_epoch_coarse : rebase_epoch));
    wire [8:0]  epoch_fine_bus   = corrector_epoch_load ? corrector_epoch_fine : (coef_pending ? stage_epoch_fine : active_epoch_fine);

    wire [1:0] target_inactive = {~tracking_active_set, tracking_active_set};
    wire [1:0] target_active   = {tracking_active_set, ~tracking_active_set};

    wire [1:0] a0_enable    = {2{write_a0}} & target_inactive;
    wire [1:0] coef_enable  = {2{write_rest}} & target_inactive;
    wire [1:0] epoch_enable = ({2{write_rest}} & target_inactive) | ({2{corrector_epoch_load}} & target_active);

    wire [1:0] a0_clk;
    wire [1:0] coef_clk;
    wire [1:0] epoch_clk;

    genvar set_index;
    generate
        for (set_index = 0; set_index < 2; set_index = set_index + 1) begin : set_gate
            tpk_clock_gate u_a0_gate (
                .clk         (clk),
                .enable      (a0_enable[set_index]),
                .test_enable (scan_en),
                .gated_clk   (a0_clk[set_index])
            );

            tpk_clock_gate u_coef_gate (
                .clk         (clk),
                .enable      (coef_enable[set_index]),
                .test_enable (scan_en),
                .gated_clk   (coef_clk[set_index])
            );

            tpk_clock_gate u_epoch_gate (
                .clk         (clk),
                .enable      (epoch_enable[set_index]),
                .test_enable (scan_en),
                .gated_clk   (epoch_clk[set_index])
            );
        end
    endgenerate

    // Set 0
    always @(posedge a0_clk[0] or negedge rst_n) begin
        if (!rst_n) begin
            tracking_a0_set0 <= 64'd0;
        end else begin
            tracking_a0_set0 <= a0_bus;
        end
    end

    always @(posedge coef_clk[0] or negedge rst_n) begin
        if (!rst_n) begin
            tracking_a1_set0 <= 32'd0;
            tracking_a2_set0 <= 32'd0;
        end else begin
            tracking_a1_set0 <= a1_bus;
            tracking_a2_set0 <= a2_bus;
        end
    end

    always @(posedge epoch_clk[0] or negedge rst_n) begin
        if (!rst_n) begin
            tracking_epoch_coarse_set0 <= 36'd0;
            tracking_epoch_fine_set0   <= 9'd0;
        end else begin
            tracking_epoch_coarse_set0 <= epoch_coarse_bus;
            tracking_epoch_fine_set0   <= epoch_fine_bus;
        end
    end

    // Set 1
    always @(posedge a0_clk[1] or negedge rst_n) begin
        if (!rst_n) begin
            tracking_a0_set1 <= 64'd0;
        end else begin
            tracking_a0_set1 <= a0_bus;
        end
    end

    always @(posedge coef_clk[1] or negedge rst_n) begin
        if (!rst_n) begin
            tracking_a1_set1 <= 32'd0;
            tracking_a2_set1 <= 32'd0;
        end else begin
            tracking_a1_set1 <= a1_bus;
            tracking_a2_set1 <= a2_bus;
        end
    end

    always @(posedge epoch_clk[1] or negedge rst_n) begin
        if (!rst_n) begin
            tracking_epoch_coarse_set1 <= 36'd0;
            tracking_epoch_fine_set1   <= 9'd0;
        end else begin
            tracking_epoch_coarse_set1 <= epoch_coarse_bus;
            tracking_epoch_fine_set1   <= epoch_fine_bus;
        end
    end

    // Switch after the last write of an update
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tracking_active_set <= 1'b0;
        end else begin
            tracking_active_set <= tracking_active_set ^ write_rest;
        end
    end

endmodule
