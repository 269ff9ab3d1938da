// ==============================================================================
// bad_width.v
// Reference with half the AXI read data
// ==============================================================================
// Fails with: width axi_rdata

module DFFHQNx1_ASAP7_75t_R (QN, D, CLK);
 output QN;
 input D;
 input CLK;
endmodule

module vse_tile (clk,
    query_ready,
    query_valid,
    rst_n,
    axi_araddr,
    axi_rdata,
    result_data,
    scan_in,
    scan_out);
 input clk;
 output query_ready;
 input query_valid;
 input rst_n;
 output [31:0] axi_araddr;
 input [127:0] axi_rdata;
 output [63:0] result_data;
 input [15:0] scan_in;
 output [15:0] scan_out;

 wire _00001_;
 wire \u_axi.arvalid ;

 DFFHQNx1_ASAP7_75t_R \u_intake.ready$_DFF_P_  (.CLK(clk),
    .D(query_valid),
    .QN(_00001_));
 INVx1_ASAP7_75t_R _41776_ (.A(_00001_),
    .Y(query_ready));
 assign scan_out[0] = scan_in[0];
endmodule
