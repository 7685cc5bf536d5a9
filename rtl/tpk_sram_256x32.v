// ----------------------------------------------------------------------------
// tpk_sram_256x32.v    256x32 dual-port SRAM macro wrapper
// ----------------------------------------------------------------------------
module tpk_sram_256x32 (
    input         clk,
    input         port0_en,
    input         port0_write,
    input  [7:0]  port0_addr,
    input  [31:0] port0_wdata,
    output [31:0] port0_rdata,
    input         port1_en,
    input  [7:0]  port1_addr,
    output [31:0] port1_rdata
);

    wire collision;

    sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
        .clk0   (clk),
        .csb0   (~port0_en),
        .web0   (~port0_write),
        .wmask0 (4'hf),
        .addr0  (port0_addr),
        .din0   (port0_wdata),
        .dout0  (port0_rdata),
        .clk1   (clk),
        .csb1   (~port1_en),
        .addr1  (port1_addr),
        .dout1  (port1_rdata)
    );

    // Same-word check
    // The macro registers its inputs, so the check looks at what is presented
    // at the rising edge. A write and a read of one word leave the read data
    // undefined.
    assign collision = port0_en & port0_write & port1_en & (port0_addr == port1_addr);

    always @(posedge clk) begin
        assert (collision !== 1'b1);
    end

endmodule
