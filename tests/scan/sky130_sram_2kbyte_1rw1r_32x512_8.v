// ----------------------------------------------------------------------------
// sky130_sram_2kbyte_1rw1r_32x512_8.v    Behavioural SRAM stand-in for gate-level simulation
// ----------------------------------------------------------------------------
module sky130_sram_2kbyte_1rw1r_32x512_8 (
    input         clk0,
    input         csb0,
    input         web0,
    input  [3:0]  wmask0,
    input  [8:0]  addr0,
    input  [31:0] din0,
    output [31:0] dout0,
    input         clk1,
    input         csb1,
    input  [8:0]  addr1,
    output [31:0] dout1
);

    reg [31:0] memory [0:511];
    reg [31:0] read_data0;
    reg [31:0] read_data1;

    integer byte_index;

    // Port 0 read and masked write
    always @(posedge clk0) begin
        if (!csb0) begin
            if (!web0) begin
                for (byte_index = 0; byte_index < 4; byte_index = byte_index + 1) begin
                    if (wmask0[byte_index])
                        memory[addr0][byte_index * 8 +: 8] <= din0[byte_index * 8 +: 8];
                end
            end else begin
                read_data0 <= memory[addr0];
            end
        end
    end

    // Port 1 read
    always @(posedge clk1) begin
        if (!csb1)
            read_data1 <= memory[addr1];
    end

    assign dout0 = read_data0;
    assign dout1 = read_data1;

endmodule
