// ----------------------------------------------------------------------------
// tpk_packer.v    Frame buffers, fill and drain into records
// ----------------------------------------------------------------------------
module tpk_packer (
    input             clk,
    input             rst_n,
    input             scan_en,
    input             sorter_valid,
    input      [31:0] sorter_slot,
    input      [7:0]  sorter_phase,
    input      [2:0]  sorter_channel,
    input             sorter_late,
    input      [9:0]  offset,
    input             locked,
    output reg        packer_valid,
    output reg [63:0] packer_record,
    input             packer_release,
    output reg        count_pack_drop
);

    wire        queue_valid;
    wire [43:0] queue_data;
    wire        queue_full;
    wire        queue_pop;
    reg         candidate_valid;
    reg  [31:0] candidate_slot;
    reg  [7:0]  candidate_phase;
    reg  [2:0]  candidate_channel;
    reg         candidate_late;
    wire [21:0] slot_frame;
    wire        borrow;
    wire [21:0] candidate_frame;
    wire [21:0] candidate_frame_next;
    wire [9:0]  candidate_position;
    reg         fill_buffer;
    reg         fill_open;
    reg  [21:0] open_frame;
    reg  [21:0] open_frame_next;
    reg         open_locked;
    reg  [8:0]  fill_count0;
    reg  [8:0]  fill_count1;
    reg  [21:0] frame0;
    reg  [21:0] frame1;
    reg         frame_locked0;
    reg         frame_locked1;
    wire [8:0]  fill_count;
    wire        same_frame;
    wire        match;
    wire        other_free;
    wire        append;
    wire        start;
    wire        take;
    wire        write_buffer;
    wire [8:0]  fill_count_next;
    wire [7:0]  write_address;
    wire [31:0] write_entry;
    reg         drain_buffer;
    reg  [8:0]  drain_pointer;
    reg  [8:0]  credits;
    wire [8:0]  drain_count;
    wire        caught_up;
    wire        move;
    wire        read_buffer;
    wire [8:0]  read_pointer;
    wire        read;
    reg         drain_valid;
    reg         drain_select;
    reg  [21:0] drain_frame;
    reg         drain_locked;
    wire [31:0] buffer0_rdata;
    wire [31:0] buffer1_rdata;
    wire [31:0] read_entry;

    // ========================================================================
    // Queue
    // ========================================================================

    tpk_packer_queue u_queue (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .push       (sorter_valid),
        .push_data  ({sorter_late, sorter_channel, sorter_phase, sorter_slot}),
        .pop        (queue_pop),
        .head_valid (queue_valid),
        .head_data  (queue_data),
        .full       (queue_full)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count_pack_drop <= 1'b0;
        end else begin
            count_pack_drop <= sorter_valid & queue_full;
        end
    end

    // ========================================================================
    // Candidate
    // ========================================================================

    // The head of the queue waits here for its frame buffer
    assign queue_pop = queue_valid & (~candidate_valid | take);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            candidate_valid <= 1'b0;
        end else begin
            candidate_valid <= queue_pop | (candidate_valid & ~take);
        end
    end

    always @(posedge clk) begin
        if (queue_pop) begin
            {candidate_late, candidate_channel, candidate_phase, candidate_slot} <= queue_data;
        end
    end

    // Frame and position of slot - OFFSET, taken in the cycle of the write.
    // The frame is slot[31:10] less a borrow from the low bits, so the open
    // buffer keeps its frame and the frame after it, and the compare needs
    // no 32-bit subtraction.
    assign slot_frame           = candidate_slot[31:10];
    assign borrow               = candidate_slot[9:0] < offset;
    assign candidate_position   = candidate_slot[9:0] - offset;
    assign candidate_frame      = borrow ? slot_frame - 22'd1 : slot_frame;
    assign candidate_frame_next = borrow ? slot_frame : slot_frame + 22'd1;

    // ========================================================================
    // Fill
    // ========================================================================

    assign fill_count = fill_buffer ? fill_count1 : fill_count0;

    // A tag of another frame, or one that sees another locked flag, closes
    // the open buffer and opens the other one once that one is drained. Both
    // frame compares run beside the borrow, which selects one at the end.
    assign same_frame = (borrow & (slot_frame == open_frame_next)) | (~borrow & (slot_frame == open_frame));
    assign match      = fill_open & same_frame & (locked == open_locked);
    assign other_free = (drain_buffer == fill_buffer) | caught_up;
    assign append     = candidate_valid & match;
    assign start      = candidate_valid & ~match & other_free;
    assign take       = append | start;

    assign write_buffer    = fill_buffer ^ start;
    assign fill_count_next = (start ? 9'd0 : fill_count) + 9'd1;
    assign write_address   = start ? 8'd0 : fill_count[7:0];

    assign write_entry = {candidate_channel, candidate_late, candidate_position, candidate_phase, 10'd0};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fill_buffer <= 1'b1;
            fill_open   <= 1'b0;
            fill_count0 <= 9'd0;
            fill_count1 <= 9'd0;
        end else begin
            fill_buffer <= write_buffer;
            if (take) begin
                fill_open <= ~fill_count_next[8];
            end
            if (take & ~write_buffer) begin
                fill_count0 <= fill_count_next;
            end
            if (take & write_buffer) begin
                fill_count1 <= fill_count_next;
            end
        end
    end

    always @(posedge clk) begin
        if (start) begin
            open_frame      <= candidate_frame;
            open_frame_next <= candidate_frame_next;
            open_locked     <= locked;
        end
        if (start & ~write_buffer) begin
            frame0        <= candidate_frame;
            frame_locked0 <= locked;
        end
        if (start & write_buffer) begin
            frame1        <= candidate_frame;
            frame_locked1 <= locked;
        end
    end

    // ========================================================================
    // Drain
    // ========================================================================

    // The drain reads only entries written in earlier cycles, so it never
    // meets the port-0 write on one word. A closed buffer whose entries have
    // all been read is free, and the drain moves on to the buffer opened
    // after it, reading that buffer's first entry in the same cycle. The
    // move does not wait for a credit, because the fill may reopen the
    // drained buffer in that cycle.
    assign drain_count  = drain_buffer ? fill_count1 : fill_count0;
    assign caught_up    = drain_pointer == drain_count;
    assign move         = (drain_buffer != fill_buffer) & caught_up;
    assign read_buffer  = drain_buffer ^ move;
    assign read_pointer = move ? 9'd0 : drain_pointer;
    assign read         = (|credits) & (move | ~caught_up);

    // Credits count free output FIFO words, returned as the FIFO reads them
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            drain_buffer  <= 1'b1;
            drain_pointer <= 9'd0;
            credits       <= 9'd256;
        end else begin
            drain_buffer  <= read_buffer;
            drain_pointer <= read_pointer + {8'd0, read};
            credits       <= credits - {8'd0, read} + {8'd0, packer_release};
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            drain_valid <= 1'b0;
        end else begin
            drain_valid <= read;
        end
    end

    always @(posedge clk) begin
        if (read) begin
            drain_select <= read_buffer;
            drain_frame  <= read_buffer ? frame1 : frame0;
            drain_locked <= read_buffer ? frame_locked1 : frame_locked0;
        end
    end

    // ------------------------------------------------------------------------
    // Frame buffers
    // ------------------------------------------------------------------------

    tpk_sram_256x32 frame_buf0 (
        .clk         (clk),
        .port0_en    (take & ~write_buffer),
        .port0_write (1'b1),
        .port0_addr  (write_address),
        .port0_wdata (write_entry),
        .port0_rdata (),
        .port1_en    (read & ~read_buffer),
        .port1_addr  (read_pointer[7:0]),
        .port1_rdata (buffer0_rdata)
    );

    tpk_sram_256x32 frame_buf1 (
        .clk         (clk),
        .port0_en    (take & write_buffer),
        .port0_write (1'b1),
        .port0_addr  (write_address),
        .port0_wdata (write_entry),
        .port0_rdata (),
        .port1_en    (read & read_buffer),
        .port1_addr  (read_pointer[7:0]),
        .port1_rdata (buffer1_rdata)
    );

    // ------------------------------------------------------------------------
    // Record
    // ------------------------------------------------------------------------

    assign read_entry = drain_select ? buffer1_rdata : buffer0_rdata;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            packer_valid <= 1'b0;
        end else begin
            packer_valid <= drain_valid;
        end
    end

    // Frame, position, phase, channel, late, locked, reserved
    always @(posedge clk) begin
        if (drain_valid) begin
            packer_record <= {drain_frame, read_entry[27:18], read_entry[17:10], read_entry[31:29], read_entry[28], drain_locked, 19'd0};
        end
    end

endmodule
