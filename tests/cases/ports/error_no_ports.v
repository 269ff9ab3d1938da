// ==============================================================================
// error_no_ports.v
// Tile module with an empty port list
// ==============================================================================
// Fails with: module vse_tile has no ports

module vse_tile ();
 wire _00001_;
endmodule
