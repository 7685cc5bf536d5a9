// ----------------------------------------------------------------------------
// tpk.v    Photon tag packer top level
// ----------------------------------------------------------------------------
module tpk #(
    parameter LANES = 17
) (
    input         tdc_clk,
    input         core_clk,
    input         hclk,
    input         scan_clk,
    input         tdc_rst_n,
    input         core_rst_n,
    input         hresetn,
    input         tag_valid,
    input  [47:0] tag_data,
    input         hsel,
    input         hwrite,
    input         hready,
    input  [15:0] haddr,
    input  [1:0]  htrans,
    input  [2:0]  hsize,
    input  [31:0] hwdata,
    output        hreadyout,
    output        hresp,
    output [31:0] hrdata,
    output        rec_valid,
    output [63:0] rec_data,
    input         rec_ready,
    input         scan_en,
    input         test_mode,
    input  [7:0]  scan_in,
    output [7:0]  scan_out
);

    // ========================================================================
    // Nets
    // ========================================================================

    // Clocks and resets
    wire        tdc_clk_tree;
    wire        core_clk_tree;
    wire        hclk_tree;
    wire        tdc_sync_rst_n;
    wire        core_sync_rst_n;
    wire        hclk_sync_rst_n;

    // Tag path
    wire        tdc_link_rst_n;
    wire        fifo_write_request;
    wire [47:0] fifo_write_data;
    wire [15:0] reject_count_gray;
    wire        fifo_valid;
    wire [47:0] fifo_data;
    wire        fifo_read;
    wire [15:0] channel_rejects;
    wire [15:0] fifo_overflows;

    // Corrector and tracking loop
    wire        slot_valid;
    wire [31:0] slot_number;
    wire [7:0]  slot_phase;
    wire [2:0]  slot_channel;
    wire        count_tag_in;
    wire        count_window_drop;
    wire        count_range_drop;
    wire        count_beacon;
    wire [63:0] active_a0;
    wire [31:0] active_a1;
    wire [31:0] active_a2;
    wire [35:0] active_epoch_coarse;
    wire [8:0]  active_epoch_fine;
    wire        coef_pending;
    wire        rebase_busy;

    // Coefficient sets and rebase handshake
    wire        tracking_active_set;
    wire [63:0] tracking_a0_set0;
    wire [63:0] tracking_a0_set1;
    wire [31:0] tracking_a1_set0;
    wire [31:0] tracking_a1_set1;
    wire [31:0] tracking_a2_set0;
    wire [31:0] tracking_a2_set1;
    wire [35:0] tracking_epoch_coarse_set0;
    wire [35:0] tracking_epoch_coarse_set1;
    wire [8:0]  tracking_epoch_fine_set0;
    wire [8:0]  tracking_epoch_fine_set1;
    wire        tracking_inject;
    wire        tracking_inject_second;
    wire [35:0] tracking_inject_coarse;
    wire        corrector_epoch_load;
    wire [35:0] corrector_epoch_coarse;
    wire [8:0]  corrector_epoch_fine;
    wire        corrector_far_tag;
    wire        corrector_range_tag;
    wire        corrector_tag_set;
    wire [35:0] corrector_tag_coarse;
    wire        corrector_beacon;
    wire        corrector_beacon_set;
    wire [25:0] corrector_beacon_tau;
    wire        corrector_rebase_first;
    wire        corrector_rebase_second;
    wire [63:0] corrector_result;
    wire [1:0]  corrector_set_busy;
    wire        corrector_pseudo_busy;

    // Histogram and correlator
    wire        ready;
    wire        hold_granted;
    wire        filling_bank;
    wire [1:0]  idle_state;
    wire        swap_pulse;
    wire        host_read;
    wire [9:0]  host_read_bin;
    wire        host_read_done;
    wire [31:0] host_read_data;
    wire        histogram_search_start;
    wire [31:0] histogram_word_low;
    wire [31:0] histogram_word_high;
    wire        correlator_read;
    wire [8:0]  correlator_read_addr;
    wire        correlator_done;
    wire        pattern_write;
    wire [4:0]  pattern_index;
    wire [31:0] pattern_wdata;
    wire [31:0] pattern_rdata;
    wire        search_busy;
    wire        locked;
    wire [9:0]  offset;
    wire [9:0]  result_k;
    wire        result_above;
    wire [41:0] result_score;
    wire [15:0] search_cycles;

    // Sorter, packer and output FIFO
    wire        sorter_valid;
    wire [31:0] sorter_slot;
    wire [7:0]  sorter_phase;
    wire [2:0]  sorter_channel;
    wire        sorter_late;
    wire        count_late;
    wire        packer_valid;
    wire [63:0] packer_record;
    wire        packer_release;
    wire        count_pack_drop;
    wire        count_record_out;

    // Host
    wire        link_ready;
    wire        address_load;
    wire [13:0] address;
    wire        address_write;
    wire        request;
    wire [31:0] request_wdata;
    wire        response;
    wire        response_error;
    wire [31:0] response_rdata;
    wire        core_link_rst_n;
    wire        core_request;
    wire [13:0] core_address;
    wire        core_write;
    wire [31:0] core_wdata;
    wire        core_done;
    wire        core_error;
    wire [31:0] core_rdata;

    // Configuration
    wire        enable;
    wire        search_enable;
    wire        loop_enable;
    wire        epoch_auto;
    wire        hold_request;
    wire [7:0]  win_lo;
    wire [7:0]  win_hi;
    wire [7:0]  beacon_target;
    wire [5:0]  kp;
    wire [5:0]  ki;
    wire [31:0] dwell;
    wire [31:0] threshold;
    wire [3:0]  lock_count;
    wire [15:0] flush;
    wire [63:0] stage_a0;
    wire [31:0] stage_a1;
    wire [31:0] stage_a2;
    wire [35:0] stage_epoch_coarse;
    wire [8:0]  stage_epoch_fine;
    wire        coef_apply;

    // Scan chains are stitched by the flow
    assign scan_out = 8'd0;

    // ========================================================================
    // Clocks and resets
    // ========================================================================

    tpk_occ u_tdc_occ (
        .func_clk  (tdc_clk),
        .scan_clk  (scan_clk),
        .scan_en   (scan_en),
        .test_mode (test_mode),
        .clk_out   (tdc_clk_tree)
    );

    tpk_occ u_core_occ (
        .func_clk  (core_clk),
        .scan_clk  (scan_clk),
        .scan_en   (scan_en),
        .test_mode (test_mode),
        .clk_out   (core_clk_tree)
    );

    tpk_test_clock_mux u_hclk_mux (
        .func_clk  (hclk),
        .scan_clk  (scan_clk),
        .test_mode (test_mode),
        .clk_out   (hclk_tree)
    );

    tpk_reset_sync u_tdc_reset (
        .clk        (tdc_clk_tree),
        .rst_n      (tdc_rst_n),
        .test_mode  (test_mode),
        .sync_rst_n (tdc_sync_rst_n)
    );

    tpk_reset_sync u_core_reset (
        .clk        (core_clk_tree),
        .rst_n      (core_rst_n),
        .test_mode  (test_mode),
        .sync_rst_n (core_sync_rst_n)
    );

    tpk_reset_sync u_hclk_reset (
        .clk        (hclk_tree),
        .rst_n      (hresetn),
        .test_mode  (test_mode),
        .sync_rst_n (hclk_sync_rst_n)
    );

    // ========================================================================
    // Tag input and tag FIFO
    // ========================================================================

    tpk_tag_input u_tag_input (
        .clk               (tdc_clk_tree),
        .rst_n             (tdc_sync_rst_n),
        .link_rst_n        (tdc_link_rst_n),
        .tag_valid         (tag_valid),
        .tag_data          (tag_data),
        .core_ready        (ready),
        .write_request     (fifo_write_request),
        .write_data        (fifo_write_data),
        .reject_count_gray (reject_count_gray)
    );

    tpk_tag_fifo u_tag_fifo (
        .write_clk         (tdc_clk_tree),
        .write_rst_n       (tdc_sync_rst_n),
        .read_clk          (core_clk_tree),
        .read_rst_n        (core_sync_rst_n),
        .test_mode         (test_mode),
        .scan_en           (scan_en),
        .write_link_rst_n  (tdc_link_rst_n),
        .write_request     (fifo_write_request),
        .write_data        (fifo_write_data),
        .reject_count_gray (reject_count_gray),
        .read_valid        (fifo_valid),
        .read_data         (fifo_data),
        .read_enable       (fifo_read),
        .channel_rejects   (channel_rejects),
        .fifo_overflows    (fifo_overflows)
    );

    // ========================================================================
    // Corrector and tracking loop
    // ========================================================================

    tpk_corrector u_corrector (
        .clk                        (core_clk_tree),
        .rst_n                      (core_sync_rst_n),
        .scan_en                    (scan_en),
        .fifo_valid                 (fifo_valid),
        .fifo_data                  (fifo_data),
        .fifo_read                  (fifo_read),
        .enable                     (enable),
        .epoch_auto                 (epoch_auto),
        .win_lo                     (win_lo),
        .win_hi                     (win_hi),
        .slot_valid                 (slot_valid),
        .slot_number                (slot_number),
        .slot_phase                 (slot_phase),
        .slot_channel               (slot_channel),
        .count_tag_in               (count_tag_in),
        .count_window_drop          (count_window_drop),
        .count_range_drop           (count_range_drop),
        .count_beacon               (count_beacon),
        .tracking_active_set        (tracking_active_set),
        .tracking_a0_set0           (tracking_a0_set0),
        .tracking_a0_set1           (tracking_a0_set1),
        .tracking_a1_set0           (tracking_a1_set0),
        .tracking_a1_set1           (tracking_a1_set1),
        .tracking_a2_set0           (tracking_a2_set0),
        .tracking_a2_set1           (tracking_a2_set1),
        .tracking_epoch_coarse_set0 (tracking_epoch_coarse_set0),
        .tracking_epoch_coarse_set1 (tracking_epoch_coarse_set1),
        .tracking_epoch_fine_set0   (tracking_epoch_fine_set0),
        .tracking_epoch_fine_set1   (tracking_epoch_fine_set1),
        .tracking_inject            (tracking_inject),
        .tracking_inject_second     (tracking_inject_second),
        .tracking_inject_coarse     (tracking_inject_coarse),
        .corrector_epoch_load       (corrector_epoch_load),
        .corrector_epoch_coarse     (corrector_epoch_coarse),
        .corrector_epoch_fine       (corrector_epoch_fine),
        .corrector_far_tag          (corrector_far_tag),
        .corrector_range_tag        (corrector_range_tag),
        .corrector_tag_set          (corrector_tag_set),
        .corrector_tag_coarse       (corrector_tag_coarse),
        .corrector_beacon           (corrector_beacon),
        .corrector_beacon_set       (corrector_beacon_set),
        .corrector_beacon_tau       (corrector_beacon_tau),
        .corrector_rebase_first     (corrector_rebase_first),
        .corrector_rebase_second    (corrector_rebase_second),
        .corrector_result           (corrector_result),
        .corrector_set_busy         (corrector_set_busy),
        .corrector_pseudo_busy      (corrector_pseudo_busy)
    );

    tpk_tracking u_tracking (
        .clk                        (core_clk_tree),
        .rst_n                      (core_sync_rst_n),
        .scan_en                    (scan_en),
        .loop_enable                (loop_enable),
        .beacon_target              (beacon_target),
        .kp                         (kp),
        .ki                         (ki),
        .stage_a0                   (stage_a0),
        .stage_a1                   (stage_a1),
        .stage_a2                   (stage_a2),
        .stage_epoch_coarse         (stage_epoch_coarse),
        .stage_epoch_fine           (stage_epoch_fine),
        .coef_apply                 (coef_apply),
        .active_a0                  (active_a0),
        .active_a1                  (active_a1),
        .active_a2                  (active_a2),
        .active_epoch_coarse        (active_epoch_coarse),
        .active_epoch_fine          (active_epoch_fine),
        .coef_pending               (coef_pending),
        .rebase_busy                (rebase_busy),
        .corrector_epoch_load       (corrector_epoch_load),
        .corrector_epoch_coarse     (corrector_epoch_coarse),
        .corrector_epoch_fine       (corrector_epoch_fine),
        .corrector_far_tag          (corrector_far_tag),
        .corrector_range_tag        (corrector_range_tag),
        .corrector_tag_set          (corrector_tag_set),
        .corrector_tag_coarse       (corrector_tag_coarse),
        .corrector_beacon           (corrector_beacon),
        .corrector_beacon_set       (corrector_beacon_set),
        .corrector_beacon_tau       (corrector_beacon_tau),
        .corrector_rebase_first     (corrector_rebase_first),
        .corrector_rebase_second    (corrector_rebase_second),
        .corrector_result           (corrector_result),
        .corrector_set_busy         (corrector_set_busy),
        .corrector_pseudo_busy      (corrector_pseudo_busy),
        .tracking_active_set        (tracking_active_set),
        .tracking_a0_set0           (tracking_a0_set0),
        .tracking_a0_set1           (tracking_a0_set1),
        .tracking_a1_set0           (tracking_a1_set0),
        .tracking_a1_set1           (tracking_a1_set1),
        .tracking_a2_set0           (tracking_a2_set0),
        .tracking_a2_set1           (tracking_a2_set1),
        .tracking_epoch_coarse_set0 (tracking_epoch_coarse_set0),
        .tracking_epoch_coarse_set1 (tracking_epoch_coarse_set1),
        .tracking_epoch_fine_set0   (tracking_epoch_fine_set0),
        .tracking_epoch_fine_set1   (tracking_epoch_fine_set1),
        .tracking_inject            (tracking_inject),
        .tracking_inject_second     (tracking_inject_second),
        .tracking_inject_coarse     (tracking_inject_coarse)
    );

    // ========================================================================
    // Histogram and correlator
    // ========================================================================

    tpk_histogram u_histogram (
        .clk                    (core_clk_tree),
        .rst_n                  (core_sync_rst_n),
        .scan_en                (scan_en),
        .slot_valid             (slot_valid),
        .slot_bin               (slot_number[9:0]),
        .search_enable          (search_enable),
        .dwell                  (dwell),
        .hold_request           (hold_request),
        .host_read              (host_read),
        .host_read_bin          (host_read_bin),
        .host_read_done         (host_read_done),
        .host_read_data         (host_read_data),
        .ready                  (ready),
        .hold_granted           (hold_granted),
        .filling_bank           (filling_bank),
        .idle_state             (idle_state),
        .swap_pulse             (swap_pulse),
        .histogram_search_start (histogram_search_start),
        .histogram_word_low     (histogram_word_low),
        .histogram_word_high    (histogram_word_high),
        .correlator_read        (correlator_read),
        .correlator_read_addr   (correlator_read_addr),
        .correlator_done        (correlator_done)
    );

    tpk_correlator #(
        .LANES (LANES)
    ) u_correlator (
        .clk                    (core_clk_tree),
        .rst_n                  (core_sync_rst_n),
        .scan_en                (scan_en),
        .threshold              (threshold),
        .lock_count             (lock_count),
        .pattern_write          (pattern_write),
        .pattern_index          (pattern_index),
        .pattern_wdata          (pattern_wdata),
        .pattern_rdata          (pattern_rdata),
        .search_busy            (search_busy),
        .locked                 (locked),
        .offset                 (offset),
        .result_k               (result_k),
        .result_above           (result_above),
        .result_score           (result_score),
        .search_cycles          (search_cycles),
        .histogram_search_start (histogram_search_start),
        .histogram_word_low     (histogram_word_low),
        .histogram_word_high    (histogram_word_high),
        .correlator_read        (correlator_read),
        .correlator_read_addr   (correlator_read_addr),
        .correlator_done        (correlator_done)
    );

    // ========================================================================
    // Sorter, packer and output FIFO
    // ========================================================================

    tpk_sorter u_sorter (
        .clk            (core_clk_tree),
        .rst_n          (core_sync_rst_n),
        .scan_en        (scan_en),
        .slot_valid     (slot_valid),
        .slot_number    (slot_number),
        .slot_phase     (slot_phase),
        .slot_channel   (slot_channel),
        .flush          (flush),
        .sorter_valid   (sorter_valid),
        .sorter_slot    (sorter_slot),
        .sorter_phase   (sorter_phase),
        .sorter_channel (sorter_channel),
        .sorter_late    (sorter_late),
        .count_late     (count_late)
    );

    tpk_packer u_packer (
        .clk             (core_clk_tree),
        .rst_n           (core_sync_rst_n),
        .scan_en         (scan_en),
        .sorter_valid    (sorter_valid),
        .sorter_slot     (sorter_slot),
        .sorter_phase    (sorter_phase),
        .sorter_channel  (sorter_channel),
        .sorter_late     (sorter_late),
        .offset          (offset),
        .locked          (locked),
        .packer_valid    (packer_valid),
        .packer_record   (packer_record),
        .packer_release  (packer_release),
        .count_pack_drop (count_pack_drop)
    );

    tpk_output_fifo u_output_fifo (
        .clk              (core_clk_tree),
        .rst_n            (core_sync_rst_n),
        .packer_valid     (packer_valid),
        .packer_record    (packer_record),
        .packer_release   (packer_release),
        .rec_valid        (rec_valid),
        .rec_data         (rec_data),
        .rec_ready        (rec_ready),
        .count_record_out (count_record_out)
    );

    // ========================================================================
    // Host interface
    // ========================================================================

    tpk_ahb_slave u_ahb_slave (
        .clk            (hclk_tree),
        .rst_n          (hclk_sync_rst_n),
        .hsel           (hsel),
        .haddr          (haddr),
        .htrans         (htrans),
        .hwrite         (hwrite),
        .hsize          (hsize),
        .hwdata         (hwdata),
        .hready         (hready),
        .hreadyout      (hreadyout),
        .hresp          (hresp),
        .hrdata         (hrdata),
        .link_ready     (link_ready),
        .address_load   (address_load),
        .address        (address),
        .address_write  (address_write),
        .request        (request),
        .request_wdata  (request_wdata),
        .response       (response),
        .response_error (response_error),
        .response_rdata (response_rdata)
    );

    tpk_bridge u_bridge (
        .hclk            (hclk_tree),
        .hclk_rst_n      (hclk_sync_rst_n),
        .core_clk        (core_clk_tree),
        .core_rst_n      (core_sync_rst_n),
        .test_mode       (test_mode),
        .link_ready      (link_ready),
        .address_load    (address_load),
        .address         (address),
        .address_write   (address_write),
        .request         (request),
        .request_wdata   (request_wdata),
        .response        (response),
        .response_error  (response_error),
        .response_rdata  (response_rdata),
        .core_link_rst_n (core_link_rst_n),
        .core_request    (core_request),
        .core_address    (core_address),
        .core_write      (core_write),
        .core_wdata      (core_wdata),
        .core_done       (core_done),
        .core_error      (core_error),
        .core_rdata      (core_rdata)
    );

    tpk_registers u_registers (
        .clk                 (core_clk_tree),
        .rst_n               (core_sync_rst_n),
        .link_rst_n          (core_link_rst_n),
        .scan_en             (scan_en),
        .access_request      (core_request),
        .access_address      (core_address),
        .access_write        (core_write),
        .access_wdata        (core_wdata),
        .access_done         (core_done),
        .access_error        (core_error),
        .access_rdata        (core_rdata),
        .enable              (enable),
        .search_enable       (search_enable),
        .loop_enable         (loop_enable),
        .epoch_auto          (epoch_auto),
        .hold_request        (hold_request),
        .win_lo              (win_lo),
        .win_hi              (win_hi),
        .beacon_target       (beacon_target),
        .kp                  (kp),
        .ki                  (ki),
        .dwell               (dwell),
        .threshold           (threshold),
        .lock_count          (lock_count),
        .flush               (flush),
        .stage_a0            (stage_a0),
        .stage_a1            (stage_a1),
        .stage_a2            (stage_a2),
        .stage_epoch_coarse  (stage_epoch_coarse),
        .stage_epoch_fine    (stage_epoch_fine),
        .coef_apply          (coef_apply),
        .active_a0           (active_a0),
        .active_a1           (active_a1),
        .active_a2           (active_a2),
        .active_epoch_coarse (active_epoch_coarse),
        .active_epoch_fine   (active_epoch_fine),
        .coef_pending        (coef_pending),
        .rebase_busy         (rebase_busy),
        .ready               (ready),
        .hold_granted        (hold_granted),
        .filling_bank        (filling_bank),
        .idle_state          (idle_state),
        .swap_pulse          (swap_pulse),
        .host_read           (host_read),
        .host_read_bin       (host_read_bin),
        .host_read_done      (host_read_done),
        .host_read_data      (host_read_data),
        .search_busy         (search_busy),
        .locked              (locked),
        .offset              (offset),
        .result_k            (result_k),
        .result_above        (result_above),
        .result_score        (result_score),
        .search_cycles       (search_cycles),
        .pattern_write       (pattern_write),
        .pattern_index       (pattern_index),
        .pattern_wdata       (pattern_wdata),
        .pattern_rdata       (pattern_rdata),
        .count_tag_in        (count_tag_in),
        .count_window_drop   (count_window_drop),
        .count_range_drop    (count_range_drop),
        .count_beacon        (count_beacon),
        .count_late          (count_late),
        .count_pack_drop     (count_pack_drop),
        .count_record_out    (count_record_out),
        .channel_rejects     (channel_rejects),
        .fifo_overflows      (fifo_overflows)
    );

endmodule
