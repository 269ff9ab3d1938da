// ==============================================================================
// error_no_module.v
// Netlist of another top module only
// ==============================================================================
// Fails with: has no module vse_tile

module vse_core (clk,
    rst_n);
 input clk;
 input rst_n;
endmodule
