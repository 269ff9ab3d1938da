// ============================================================================
// vse_scan_popcount.sv
// Three-stage population count of one row
// ============================================================================

module vse_scan_popcount (
  input  logic         clk,
  input  logic [127:0] bits,
  output logic [7:0]   total
);

  logic [3:0] byte_sum      [16];
  logic [3:0] byte_count    [16];
  logic [5:0] quarter_sum   [4];
  logic [5:0] quarter_count [4];

  // --------------------------------------------------------------------------
  // Stage 1: bytes
  // --------------------------------------------------------------------------
  always_comb begin
    for (int g = 0; g < 16; g++) begin
      byte_sum[g] = '0;
      for (int i = 0; i < 8; i++) begin
        byte_sum[g] = byte_sum[g] + 4'(bits[8*g+i]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < 16; g++) begin
      byte_count[g] <= byte_sum[g];
    end
  end

  // --------------------------------------------------------------------------
  // Stage 2: quarters
  // --------------------------------------------------------------------------
  always_comb begin
    for (int q = 0; q < 4; q++) begin
      quarter_sum[q] = '0;
      for (int g = 0; g < 4; g++) begin
        quarter_sum[q] = quarter_sum[q] + 6'(byte_count[4*q+g]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < 4; q++) begin
      quarter_count[q] <= quarter_sum[q];
    end
  end

  // --------------------------------------------------------------------------
  // Stage 3: row total
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    total <= 8'(quarter_count[0]) + 8'(quarter_count[1])
           + 8'(quarter_count[2]) + 8'(quarter_count[3]);
  end

endmodule
