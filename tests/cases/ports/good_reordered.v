// ==============================================================================
// good_reordered.v
// Reference ports listed and declared in another order
// ==============================================================================

module vse_tile (scan_out,
    axi_rdata,
    clk,
    result_data,
    query_valid,
    scan_in,
    rst_n,
    axi_araddr,
    query_ready);
 output [15:0] scan_out;
 output [31:0] axi_araddr;
 input clk, query_valid;
 input [255:0] axi_rdata;
 output [63:0] result_data;
 input [15:0] scan_in;
 input rst_n;
 output query_ready;

 wire _00001_;

 INVx1_ASAP7_75t_R _41776_ (.A(_00001_),
    .Y(query_ready));
endmodule
