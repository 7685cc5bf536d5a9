// ----------------------------------------------------------------------------
// tpk_event_counter.v    Wrapping 32-bit event counter
// ----------------------------------------------------------------------------
module tpk_event_counter (
    input         clk,
    input         rst_n,
    input         event_pulse,
    output [31:0] count
);

    reg [15:0] count_low;
    reg [15:0] count_high;
    reg        low_full;

    // The upper half steps on a registered all-ones flag of the lower half,
    // so no carry runs through all 32 bits in one cycle.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count_low  <= 16'd0;
            count_high <= 16'd0;
            low_full   <= 1'b0;
        end else if (event_pulse) begin
            count_low  <= count_low + 16'd1;
            count_high <= count_high + {15'd0, low_full};
            low_full   <= (count_low == 16'hFFFE);
        end
    end

    assign count = {count_high, count_low};

endmodule
