// pin_nets.v    Netlist for the flow's pin_db_net procedure: a path from a
// register through a buffer to an output port, a bus output driven the
// same way, and a register whose output is left unconnected
module pin_nets (
    input  wire       clk,
    input  wire       d,
    output wire       q,
    output wire [1:0] bus
);
    wire r1_q;

    sky130_fd_sc_hd__dfxtp_1 r1 (.CLK(clk), .D(d), .Q(r1_q));
    sky130_fd_sc_hd__dfxtp_1 r2 (.CLK(clk), .D(d), .Q());
    sky130_fd_sc_hd__buf_1   b0 (.A(r1_q), .X(q));
    sky130_fd_sc_hd__buf_1   b1 (.A(r1_q), .X(bus[1]));
    sky130_fd_sc_hd__buf_1   b2 (.A(r1_q), .X(bus[0]));
endmodule
