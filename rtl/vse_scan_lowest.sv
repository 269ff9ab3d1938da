// ============================================================================
// vse_scan_lowest.sv
// Lowest set bit of a row, and the rest
// ============================================================================

module vse_scan_lowest (
  input  logic [127:0] bits,
  output logic [6:0]   index,
  output logic [127:0] remaining,
  output logic         remaining_any
);

  logic [15:0]  group_any;
  logic [15:0]  group_first;
  logic [3:0]   group_index;
  logic [7:0]   first_bits;
  logic [7:0]   first_rest;
  logic [2:0]   bit_index;
  logic [127:0] tree_any [8];
  logic [127:0] tree_two [8];

  // --------------------------------------------------------------------------
  // Lowest non-empty byte
  // --------------------------------------------------------------------------
  always_comb begin
    for (int g = 0; g < 16; g++) begin
      group_any[g] = |bits[8*g +: 8];
    end
    for (int g = 0; g < 16; g++) begin
      group_first[g] = group_any[g] & ~|(group_any & ((16'd1 << g) - 16'd1));
    end
  end

  always_comb begin
    group_index = '0;
    first_bits  = '0;
    for (int g = 0; g < 16; g++) begin
      group_index = group_index | ({4{group_first[g]}} & 4'(g));
      first_bits  = first_bits  | ({8{group_first[g]}} & bits[8*g +: 8]);
    end
  end

  // --------------------------------------------------------------------------
  // Lowest bit in that byte
  // --------------------------------------------------------------------------
  always_comb begin
    bit_index = 3'd7;
    for (int i = 6; i >= 0; i--) begin
      if (first_bits[i]) begin
        bit_index = 3'(i);
      end
    end
  end

  assign first_rest = first_bits & (first_bits - 8'd1);
  assign index      = {group_index, bit_index};

  // --------------------------------------------------------------------------
  // Row without that bit
  // --------------------------------------------------------------------------
  always_comb begin
    for (int g = 0; g < 16; g++) begin
      remaining[8*g +: 8] = group_first[g] ? first_rest : bits[8*g +: 8];
    end
  end

  // --------------------------------------------------------------------------
  // Two or more bits set
  // --------------------------------------------------------------------------
  // A balanced tree on the row itself, so the flag does not wait for the
  // lowest-byte search
  always_comb begin
    for (int i = 0; i < 128; i++) begin
      tree_any[0][i] = bits[i];
      tree_two[0][i] = 1'b0;
    end
    for (int level = 1; level < 8; level++) begin
      for (int i = 0; i < 128; i++) begin
        tree_any[level][i] = 1'b0;
        tree_two[level][i] = 1'b0;
      end
      for (int i = 0; i < (128 >> level); i++) begin
        tree_any[level][i] = tree_any[level-1][2*i] | tree_any[level-1][2*i+1];
        tree_two[level][i] = tree_two[level-1][2*i] | tree_two[level-1][2*i+1]
                           | (tree_any[level-1][2*i] & tree_any[level-1][2*i+1]);
      end
    end
  end

  assign remaining_any = tree_two[7][0];

endmodule
