// ==============================================================================
// error_duplicate.v
// Netlist that defines the tile module twice
// ==============================================================================
// Fails with: defines module vse_tile twice

module vse_tile (clk);
 input clk;
endmodule

module vse_tile (clk,
    rst_n);
 input clk;
 input rst_n;
endmodule
