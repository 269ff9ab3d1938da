// ==============================================================================
// error_undeclared.v
// Tile header that names a port without a direction
// ==============================================================================
// Fails with: gives no direction for rst_n

module vse_tile (clk,
    rst_n);
 input clk;
 wire rst_n;
endmodule
