// ==============================================================================
// good_ansi.v
// Reference ports declared in the module header
// ==============================================================================

/* A header in the ANSI style, with net types and comments between the
   declarations */
module vse_tile (
    input  wire          clk,          // core clock
    input  wire          rst_n,
    input  wire          query_valid,
    output wire          query_ready,
    input  wire [255:0]  axi_rdata,
    output wire [31:0]   axi_araddr,
    output wire [63:0]   result_data,
    input  wire [15:0]   scan_in,
    output wire [15:0]   scan_out
);
 assign scan_out = scan_in;
endmodule
