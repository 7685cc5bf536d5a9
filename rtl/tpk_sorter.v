// ----------------------------------------------------------------------------
// tpk_sorter.v    Sixteen-entry insertion sorter on slot and phase
// ----------------------------------------------------------------------------
module tpk_sorter (
    input             clk,
    input             rst_n,
    input             scan_en,
    input             slot_valid,
    input      [31:0] slot_number,
    input      [7:0]  slot_phase,
    input      [2:0]  slot_channel,
    input      [15:0] flush,
    output reg        sorter_valid,
    output reg [31:0] sorter_slot,
    output reg [7:0]  sorter_phase,
    output reg [2:0]  sorter_channel,
    output reg        sorter_late,
    output reg        count_late
);

    localparam DEPTH = 16;
    localparam WIDTH = 43;
    localparam GROUP = 2;

    wire [DEPTH*WIDTH-1:0]     entry;
    wire [(DEPTH+2)*WIDTH-1:0] entry_padded;
    reg  [DEPTH-1:0]           entry_valid;
    wire [DEPTH-1:0]           entry_valid_next;
    wire [DEPTH+1:0]           entry_valid_padded;
    wire [WIDTH-1:0]           arrival_entry;
    wire [39:0]                arrival_key;
    reg  [DEPTH-1:0]           arrival_before;
    wire [DEPTH+1:0]           arrival_before_padded;
    wire                       arrival_before_pending;
    wire [DEPTH-1:0]           follow_before;
    wire [DEPTH-1:0]           follow_new_before;
    reg  [DEPTH-1:0]           follow_behind_group;
    reg  [DEPTH-1:0]           behind_group;
    wire                       pending_clk;
    reg                        pending_valid;
    reg  [WIDTH-1:0]           pending_entry;
    wire [39:0]                pending_key;
    reg  [DEPTH-1:0]           behind;
    wire [DEPTH+1:0]           behind_padded;
    wire [WIDTH-1:0]           head;
    wire [39:0]                last_key;
    wire [DEPTH-1:0]           load;
    wire [DEPTH-1:0]           take_new;
    wire [DEPTH-1:0]           take_lower_side;
    reg  [16:0]                idle_length;
    reg                        sent_any;
    wire                       flush_due;
    wire                       emit_next;
    reg                        emit;
    reg                        insert_only;
    reg                        remove_only;
    wire                       emit_new;
    wire [WIDTH-1:0]           emit_entry;
    wire                       emit_late;
    integer                    k;

    // Bit 39 of a - b, the wrap-around order on the 40-bit key
    function earlier;
        input [39:0] a;
        input [39:0] b;
        begin
            earlier = a[39] ^ b[39] ^ (a[38:0] < b[38:0]);
        end
    endfunction

    // Entry layout is {channel, slot, phase}, so the key is the low 40 bits
    assign arrival_key   = {slot_number, slot_phase};
    assign arrival_entry = {slot_channel, arrival_key};
    assign pending_key   = pending_entry[39:0];
    assign head          = entry[WIDTH-1:0];
    assign last_key      = {sorter_slot, sorter_phase};

    // ------------------------------------------------------------------------
    // Arrival stage
    // ------------------------------------------------------------------------

    // A tag is compared with the entries while the previous tag is inserted.
    // Each compare bit then follows its entry through that insertion, so the
    // registered vector matches the array the tag meets one cycle later.
    always @* begin
        for (k = 0; k < DEPTH; k = k + 1) begin
            arrival_before[k] = earlier(arrival_key, entry[k*WIDTH +: 40]);
        end
    end

    assign arrival_before_pending = earlier(arrival_key, pending_key);
    assign arrival_before_padded  = {1'b0, arrival_before, 1'b0};

    genvar i;
    generate
        for (i = 0; i < DEPTH; i = i + 1) begin : follow
            assign follow_before[i] = ~load[i] ? arrival_before[i] :
                                      take_new[i] ? arrival_before_pending :
                                      take_lower_side[i] ? arrival_before_padded[i] :
                                      arrival_before_padded[i+2];
        end
    endgenerate

    // An empty entry counts as later than the tag. An equal key is not
    // later, so tags with one key leave in arrival order.
    assign follow_new_before = ~entry_valid_next | follow_before;

    // Prefix OR within each pair of entries, the pairs are joined
    // after the register
    always @* begin
        follow_behind_group = follow_new_before;
        for (k = 1; k < DEPTH; k = k + 1) begin
            if (k % GROUP != 0) begin
                follow_behind_group[k] = follow_behind_group[k] | follow_behind_group[k-1];
            end
        end
    end

    tpk_clock_gate u_pending_gate (
        .clk         (clk),
        .enable      (slot_valid),
        .test_enable (scan_en),
        .gated_clk   (pending_clk)
    );

    always @(posedge pending_clk) begin
        pending_entry  <= arrival_entry;
        behind_group   <= follow_behind_group;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending_valid <= 1'b0;
        end else begin
            pending_valid <= slot_valid;
        end
    end

    // ------------------------------------------------------------------------
    // Flush timer
    // ------------------------------------------------------------------------

    // idle_length counts this cycle too, so an arrival-free cycle can compare
    // it with FLUSH straight from the register. It wraps only after 2^17 idle
    // cycles, long after FLUSH has emptied the sorter.
    assign flush_due = slot_valid ? ~|flush : (idle_length >= {1'b0, flush});

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            idle_length <= 17'd1;
        end else if (slot_valid) begin
            idle_length <= 17'd1;
        end else begin
            idle_length <= idle_length + 17'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Operation for the next cycle
    // ------------------------------------------------------------------------

    // Whether the pending tag forces an emission depends only on occupancy
    // and the flush timer, so the operation is decided a cycle early and
    // registered. Only the choice between the pending tag and the head waits
    // for the compare.
    assign emit_next = (slot_valid & entry_valid_next[DEPTH-1]) |
                       (flush_due & (slot_valid | entry_valid_next[0]));

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            emit        <= 1'b0;
            insert_only <= 1'b0;
            remove_only <= 1'b0;
        end else begin
            emit        <= emit_next;
            insert_only <= slot_valid & ~emit_next;
            remove_only <= ~slot_valid & emit_next;
        end
    end

    // ------------------------------------------------------------------------
    // Emission
    // ------------------------------------------------------------------------

    assign emit_new   = pending_valid & behind[0];
    assign emit_entry = emit_new ? pending_entry : head;
    assign emit_late  = sent_any & (emit_new ? earlier(pending_key, last_key) : earlier(head[39:0], last_key));

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sorter_valid <= 1'b0;
            count_late   <= 1'b0;
            sent_any     <= 1'b0;
        end else begin
            sorter_valid <= emit;
            count_late   <= emit & emit_late;
            sent_any     <= sent_any | emit;
        end
    end

    // The output holds the last tag sent, which is also the late reference
    always @(posedge clk) begin
        if (emit) begin
            {sorter_channel, sorter_slot, sorter_phase} <= emit_entry;
            sorter_late <= emit_late;
        end
    end

    // ------------------------------------------------------------------------
    // Occupancy
    // ------------------------------------------------------------------------

    // Thermometer code, entry 0 holds the earliest tag
    assign entry_valid_next = insert_only ? {entry_valid[DEPTH-2:0], 1'b1} :
                              remove_only ? {1'b0, entry_valid[DEPTH-1:1]} :
                              entry_valid;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            entry_valid <= {DEPTH{1'b0}};
        end else begin
            entry_valid <= entry_valid_next;
        end
    end

    // ------------------------------------------------------------------------
    // Insertion point
    // ------------------------------------------------------------------------

    // Prefix OR marks every entry from the insertion point on, which keeps
    // the array consistent even for keys spread over more than 2^39
    always @* begin
        behind = behind_group;
        for (k = GROUP; k < DEPTH; k = k + 1) begin
            behind[k] = behind_group[k] | behind[(k/GROUP)*GROUP-1];
        end
    end

    // ------------------------------------------------------------------------
    // Entry array
    // ------------------------------------------------------------------------

    assign entry_padded       = {{WIDTH{1'b0}}, entry, {WIDTH{1'b0}}};
    assign entry_valid_padded = {1'b0, entry_valid, 1'b0};
    assign behind_padded      = {1'b1, behind, 1'b0};

    generate
        for (i = 0; i < DEPTH; i = i + 1) begin : slot
            wire             next_replace;
            wire             next_insert;
            wire             next_remove;
            wire             replace_copy;
            wire             insert_copy;
            wire             remove_copy;
            wire             lower_behind;
            wire             upper_behind;
            wire             take_lower;
            wire             take_upper;
            wire [WIDTH-1:0] next_entry;
            wire             entry_clk;
            reg  [WIDTH-1:0] stored;

            // Each entry loads its own copy of the operation, so the selects
            // of its 43 bits hang on a nearby register
            assign next_replace = slot_valid & emit_next;
            assign next_insert  = slot_valid & ~emit_next;
            assign next_remove  = ~slot_valid & emit_next;

            tpk_copy_register #(
                .WIDTH (3)
            ) u_operation (
                .clk      (clk),
                .rst_n    (rst_n),
                .data_in  ({next_replace, next_insert, next_remove}),
                .data_out ({replace_copy, insert_copy, remove_copy})
            );

            assign lower_behind = behind_padded[i];
            assign upper_behind = behind_padded[i+2];

            // Shift toward the tail on insertion
            assign take_lower = insert_copy & lower_behind & entry_valid_padded[i];

            // An emission with an arrival leaves the array alone when the
            // pending tag is the earliest, because behind is then all ones
            assign take_new[i] = (insert_copy & behind[i] & ~lower_behind) | (replace_copy & ~behind[i] & upper_behind);

            // Shift toward the head when the head leaves
            assign take_upper = (replace_copy & ~upper_behind) | (remove_copy & entry_valid_padded[i+2]);

            assign load[i]            = take_lower | take_new[i] | take_upper;
            assign take_lower_side[i] = insert_copy;

            // Only take_new waits for the compare, the shift direction is known early
            assign next_entry = take_new[i] ? pending_entry : (insert_copy ? entry_padded[i*WIDTH +: WIDTH] : entry_padded[(i+2)*WIDTH +: WIDTH]);

            tpk_clock_gate u_gate (
                .clk         (clk),
                .enable      (load[i]),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                stored <= next_entry;
            end

            assign entry[i*WIDTH +: WIDTH] = stored;
        end
    endgenerate

endmodule
