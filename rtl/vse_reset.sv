// ============================================================================
// vse_reset.sv
// Reset synchronizers of the core and fabric domains
// ============================================================================

module vse_reset (
  input  logic clk,
  input  logic hclk,
  input  logic rst_n,
  input  logic hresetn,
  input  logic por_n,
  input  logic test_mode,
  output logic core_rst,
  output logic core_por,
  output logic fabric_rst,
  output logic fabric_por
);

  logic [1:0] core_released;
  logic [1:0] fabric_released;

  // Both edges synchronized, bit 1 is por_n
  vse_sync #(.WIDTH(2)) u_sync_core (
    .clk (clk),
    .d   ({por_n, rst_n}),
    .q   (core_released)
  );

  vse_sync #(.WIDTH(2)) u_sync_fabric (
    .clk (hclk),
    .d   ({por_n, hresetn}),
    .q   (fabric_released)
  );

  // Core domain
  assign core_rst = ~test_mode & ~(core_released[1] & core_released[0]);
  assign core_por = ~test_mode & ~core_released[1];

  // Fabric domain
  assign fabric_rst = ~test_mode & ~(fabric_released[1] & fabric_released[0]);
  assign fabric_por = ~test_mode & ~fabric_released[1];

endmodule
