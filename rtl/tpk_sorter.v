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

    wire [DEPTH*WIDTH-1:0]     entry;
    wire [(DEPTH+2)*WIDTH-1:0] entry_padded;
    reg  [DEPTH-1:0]           entry_valid;
    wire [DEPTH+1:0]           entry_valid_padded;
    wire [WIDTH-1:0]           new_entry;
    wire [39:0]                new_key;
    wire [WIDTH-1:0]           head;
    wire [39:0]                last_key;
    reg  [DEPTH-1:0]           new_before;
    reg  [DEPTH-1:0]           behind;
    wire [DEPTH+1:0]           behind_padded;
    reg  [16:0]                idle_length;
    reg                        sent_any;
    wire                       flush_due;
    wire                       emit;
    wire                       emit_new;
    wire                       insert_only;
    wire                       insert_emit;
    wire                       remove_only;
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
    assign new_key   = {slot_number, slot_phase};
    assign new_entry = {slot_channel, new_key};
    assign head      = entry[WIDTH-1:0];
    assign last_key  = {sorter_slot, sorter_phase};

    // ------------------------------------------------------------------------
    // Insertion point
    // ------------------------------------------------------------------------

    // An empty entry counts as later than the new tag. An equal key is not
    // later, so tags with one key leave in arrival order.
    always @* begin
        for (k = 0; k < DEPTH; k = k + 1) begin
            new_before[k] = ~entry_valid[k] | earlier(new_key, entry[k*WIDTH +: 40]);
        end
    end

    // Prefix OR marks every entry from the insertion point on, which keeps
    // the array consistent even for keys spread over more than 2^39
    always @* begin
        behind = new_before;
        for (k = 1; k < DEPTH; k = k * 2) begin
            behind = behind | (behind << k);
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
    // Emission
    // ------------------------------------------------------------------------

    assign emit        = (slot_valid & entry_valid[DEPTH-1]) | (flush_due & (slot_valid | entry_valid[0]));
    assign emit_new    = slot_valid & new_before[0];
    assign insert_only = slot_valid & ~emit;
    assign insert_emit = slot_valid & emit & ~new_before[0];
    assign remove_only = ~slot_valid & emit;

    assign emit_entry = emit_new ? new_entry : head;

    assign emit_late = sent_any & (emit_new ? earlier(new_key, last_key) : earlier(head[39:0], last_key));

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
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            entry_valid <= {DEPTH{1'b0}};
        end else if (insert_only) begin
            entry_valid <= {entry_valid[DEPTH-2:0], 1'b1};
        end else if (remove_only) begin
            entry_valid <= {1'b0, entry_valid[DEPTH-1:1]};
        end
    end

    // ------------------------------------------------------------------------
    // Entry array
    // ------------------------------------------------------------------------

    assign entry_padded       = {{WIDTH{1'b0}}, entry, {WIDTH{1'b0}}};
    assign entry_valid_padded = {1'b0, entry_valid, 1'b0};
    assign behind_padded      = {1'b1, behind, 1'b0};

    genvar i;
    generate
        for (i = 0; i < DEPTH; i = i + 1) begin : slot
            wire             lower_behind;
            wire             upper_behind;
            wire             take_lower;
            wire             take_new;
            wire             take_upper;
            wire             load;
            wire [WIDTH-1:0] next_entry;
            wire             entry_clk;
            reg  [WIDTH-1:0] stored;

            assign lower_behind = behind_padded[i];
            assign upper_behind = behind_padded[i+2];

            // Shift toward the tail on insertion
            assign take_lower = insert_only & lower_behind & entry_valid_padded[i];

            assign take_new = (insert_only & behind[i] & ~lower_behind) | (insert_emit & ~behind[i] & upper_behind);

            // Shift toward the head when the head leaves
            assign take_upper = (insert_emit & ~upper_behind) | (remove_only & entry_valid_padded[i+2]);

            assign load = take_lower | take_new | take_upper;

            // Only take_new waits for the compare, the shift direction is known early
            assign next_entry = take_new ? new_entry : (insert_only ? entry_padded[i*WIDTH +: WIDTH] : entry_padded[(i+2)*WIDTH +: WIDTH]);

            tpk_clock_gate u_gate (
                .clk         (clk),
                .enable      (load),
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
