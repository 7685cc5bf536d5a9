// ----------------------------------------------------------------------------
// tpk_ahb_slave.v    AHB-Lite slave front end of the host bridge
// ----------------------------------------------------------------------------
module tpk_ahb_slave (
    input             clk,
    input             rst_n,
    input             hsel,
    input      [15:0] haddr,
    input      [1:0]  htrans,
    input             hwrite,
    input      [2:0]  hsize,
    input      [31:0] hwdata,
    input             hready,
    output reg        hreadyout,
    output reg        hresp,
    output reg [31:0] hrdata,
    input             link_ready,
    output            address_load,
    output     [13:0] address,
    output            address_write,
    output            request,
    output     [31:0] request_wdata,
    input             response,
    input             response_error,
    input      [31:0] response_rdata
);

    localparam [1:0] IDLE       = 2'd0;
    localparam [1:0] WRITE_DATA = 2'd1;
    localparam [1:0] WAIT       = 2'd2;
    localparam [1:0] ERROR      = 2'd3;

    reg  [1:0] state;
    wire       accept;
    wire       legal;

    // ------------------------------------------------------------------------
    // Address phase
    // ------------------------------------------------------------------------

    assign accept = (state == IDLE) & hsel & hready & htrans[1];

    assign legal = (hsize == 3'd2) & (haddr[1:0] == 2'd0) & link_ready;

    assign address_load = accept & legal;

    assign address = haddr[15:2];

    assign address_write = hwrite;

    // Reads go out at the address phase, writes once hwdata is on the bus
    assign request = (address_load & ~hwrite) | (state == WRITE_DATA);

    assign request_wdata = hwdata;

    // ------------------------------------------------------------------------
    // Response
    // ------------------------------------------------------------------------

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state     <= IDLE;
            hreadyout <= 1'b1;
            hresp     <= 1'b0;
            hrdata    <= 32'd0;
        end else begin
            case (state)
                IDLE: begin
                    hresp <= 1'b0;
                    if (accept) begin
                        hreadyout <= 1'b0;
                        if (!legal) begin
                            state <= ERROR;
                            hresp <= 1'b1;
                        end else if (hwrite)
                            state <= WRITE_DATA;
                        else
                            state <= WAIT;
                    end
                end

                WRITE_DATA: begin
                    state <= WAIT;
                end

                WAIT: begin
                    if (!link_ready || (response && response_error)) begin
                        state <= ERROR;
                        hresp <= 1'b1;
                    end else if (response) begin
                        state     <= IDLE;
                        hreadyout <= 1'b1;
                        hrdata    <= response_rdata;
                    end
                end

                default: begin
                    state     <= IDLE;
                    hreadyout <= 1'b1;
                end
            endcase
        end
    end

endmodule
