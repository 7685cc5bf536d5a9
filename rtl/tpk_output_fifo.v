// ----------------------------------------------------------------------------
// tpk_output_fifo.v    Record FIFO with prefetch registers at the east edge
// ----------------------------------------------------------------------------
module tpk_output_fifo (
    input             clk,
    input             rst_n,
    input             packer_valid,
    input      [63:0] packer_record,
    output reg        packer_release,
    output reg        rec_valid,
    output reg [63:0] rec_data,
    input             rec_ready,
    output reg        count_record_out
);

    reg  [7:0]  write_pointer;
    reg  [7:0]  read_pointer;
    reg  [8:0]  stored;
    reg         read_pending;
    reg         spare_valid;
    reg  [63:0] spare_data;
    wire [1:0]  held;
    wire        move_out;
    wire        output_load;
    wire        read;
    wire [63:0] read_data;

    // ------------------------------------------------------------------------
    // Storage
    // ------------------------------------------------------------------------

    tpk_sram_256x32 out_fifo_lo (
        .clk         (clk),
        .port0_en    (packer_valid),
        .port0_write (1'b1),
        .port0_addr  (write_pointer),
        .port0_wdata (packer_record[31:0]),
        .port0_rdata (),
        .port1_en    (read),
        .port1_addr  (read_pointer),
        .port1_rdata (read_data[31:0])
    );

    tpk_sram_256x32 out_fifo_hi (
        .clk         (clk),
        .port0_en    (packer_valid),
        .port0_write (1'b1),
        .port0_addr  (write_pointer),
        .port0_wdata (packer_record[63:32]),
        .port0_rdata (),
        .port1_en    (read),
        .port1_addr  (read_pointer),
        .port1_rdata (read_data[63:32])
    );

    // ------------------------------------------------------------------------
    // Pointers
    // ------------------------------------------------------------------------

    // A word is read only after the cycle that wrote it, and the packer's
    // credits keep a write off a word that has not been read
    assign move_out = rec_valid & rec_ready;
    assign held     = {1'b0, rec_valid} + {1'b0, spare_valid} + {1'b0, read_pending};
    assign read     = (|stored) & ((held < 2'd2) | move_out);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= 8'd0;
            read_pointer  <= 8'd0;
            stored        <= 9'd0;
        end else begin
            write_pointer <= write_pointer + {7'd0, packer_valid};
            read_pointer  <= read_pointer + {7'd0, read};
            stored        <= stored + {8'd0, packer_valid} - {8'd0, read};
        end
    end

    always @(posedge clk) begin
        assert ((packer_valid & stored[8]) !== 1'b1);
        assert ((spare_valid & read_pending & ~output_load) !== 1'b1);
    end

    // ------------------------------------------------------------------------
    // Prefetch
    // ------------------------------------------------------------------------

    // rec holds the oldest record, spare catches a read still in flight
    // when rec does not move
    assign output_load = ~rec_valid | move_out;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pending     <= 1'b0;
            spare_valid      <= 1'b0;
            rec_valid        <= 1'b0;
            packer_release   <= 1'b0;
            count_record_out <= 1'b0;
        end else begin
            read_pending     <= read;
            spare_valid      <= output_load ? (spare_valid & read_pending) : (spare_valid | read_pending);
            rec_valid        <= output_load ? (spare_valid | read_pending) : rec_valid;
            packer_release   <= read;
            count_record_out <= move_out;
        end
    end

    always @(posedge clk) begin
        if (read_pending & (spare_valid | ~output_load)) begin
            spare_data <= read_data;
        end
    end

    // rec_data is reset so that the port is defined before the first record
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rec_data <= 64'd0;
        end else if (output_load & (spare_valid | read_pending)) begin
            rec_data <= spare_valid ? spare_data : read_data;
        end
    end

endmodule
