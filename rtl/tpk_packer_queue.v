// ----------------------------------------------------------------------------
// tpk_packer_queue.v    Sixteen-entry tag queue ahead of the packer
// ----------------------------------------------------------------------------
module tpk_packer_queue (
    input         clk,
    input         rst_n,
    input         scan_en,
    input         push,
    input  [43:0] push_data,
    input         pop,
    output        head_valid,
    output [43:0] head_data,
    output        full
);

    localparam DEPTH = 16;
    localparam WIDTH = 44;

    reg  [3:0]             write_pointer;
    reg  [3:0]             read_pointer;
    reg  [4:0]             count;
    wire                   write;
    wire                   read;
    wire [DEPTH*WIDTH-1:0] entry;

    assign full       = count[4];
    assign head_valid = |count;
    assign write      = push & ~full;
    assign read       = pop & head_valid;

    assign head_data = entry[read_pointer*WIDTH +: WIDTH];

    // ------------------------------------------------------------------------
    // Pointers
    // ------------------------------------------------------------------------

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= 4'd0;
            read_pointer  <= 4'd0;
            count         <= 5'd0;
        end else begin
            write_pointer <= write_pointer + {3'd0, write};
            read_pointer  <= read_pointer + {3'd0, read};
            count         <= count + {4'd0, write} - {4'd0, read};
        end
    end

    // ------------------------------------------------------------------------
    // Storage
    // ------------------------------------------------------------------------

    genvar i;
    generate
        for (i = 0; i < DEPTH; i = i + 1) begin : slot
            wire             entry_clk;
            reg  [WIDTH-1:0] stored;

            tpk_clock_gate u_gate (
                .clk         (clk),
                .enable      (write & (write_pointer == i)),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                stored <= push_data;
            end

            assign entry[i*WIDTH +: WIDTH] = stored;
        end
    endgenerate

endmodule
