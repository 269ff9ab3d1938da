// ============================================================================
// vse_scan_pair.sv
// Predicate combine of one bitmap pair
// ============================================================================

module vse_scan_pair (
  input  logic [127:0] low_bits,
  input  logic [127:0] high_bits,
  input  logic [1:0]   clear_ok,
  input  logic [1:0]   set_ok,
  input  logic [1:0]   any_terms,
  input  logic [127:0] all_in,
  input  logic [127:0] hit_in,
  output logic [127:0] all_out,
  output logic [127:0] hit_out
);

  // clear_ok is ~require and set_ok is ~exclude of each term, so a term
  // with both bits set in the predicate fails every node
  always_comb begin
    for (int i = 0; i < 128; i++) begin
      all_out[i] = all_in[i]
                 & (low_bits[i]  ? set_ok[0] : clear_ok[0])
                 & (high_bits[i] ? set_ok[1] : clear_ok[1]);
      hit_out[i] = hit_in[i]
                 | (low_bits[i]  & any_terms[0])
                 | (high_bits[i] & any_terms[1]);
    end
  end

endmodule
