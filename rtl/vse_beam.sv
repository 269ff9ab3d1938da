// ============================================================================
// vse_beam.sv
// Sixteen-entry sorted beam of one slot
// ============================================================================

module vse_beam (
  input  logic        clk,
  input  logic        core_rst,
  input  logic        test_mode,
  input  logic        clear,
  input  logic        insert_valid,
  input  logic [22:0] insert_dist,
  input  logic [15:0] insert_id,
  input  logic        insert_expanded,
  output logic        insert_busy,
  output logic        next_valid,
  output logic [15:0] next_id,
  input  logic        mark_expanded,
  output logic [4:0]  count,
  input  logic [3:0]  read_rank,
  output logic [22:0] read_dist,
  output logic [15:0] read_id
);

  localparam int DEPTH = 16;

  // --------------------------------------------------------------------------
  // Entries, sorted by (distance, id)
  // --------------------------------------------------------------------------

  logic [DEPTH-1:0]       entry_valid;
  logic [DEPTH-1:0]       entry_expanded;
  logic [DEPTH-1:0][22:0] entry_dist;
  logic [DEPTH-1:0][15:0] entry_id;
  logic [DEPTH-1:0][38:0] entry_key;

  for (genvar i = 0; i < DEPTH; i++) begin : g_key
    assign entry_key[i] = {entry_dist[i], entry_id[i]};
  end

  // --------------------------------------------------------------------------
  // Compare stage
  // --------------------------------------------------------------------------

  logic [38:0]      insert_key;
  logic [DEPTH-1:0] insert_below;
  logic             insert_before_pending;
  logic [DEPTH-1:0] insert_position;
  logic             pending_clock;
  logic             pending_valid;
  logic [22:0]      pending_dist;
  logic [15:0]      pending_id;
  logic             pending_expanded;
  logic [DEPTH-1:0] pending_below;
  logic [38:0]      pending_key;
  logic [DEPTH-1:0] pending_shift;

  assign insert_key  = {insert_dist, insert_id};
  assign pending_key = {pending_dist, pending_id};

  // Entries at or after the insert point form a run of ones
  for (genvar i = 0; i < DEPTH; i++) begin : g_compare
    assign insert_below[i] = ~entry_valid[i] | (insert_key < entry_key[i]);
  end

  assign insert_before_pending = insert_key < pending_key;

  // An insert still in the update stage moves the entries by one place in
  // the same edge, so the comparison result is moved along with them.
  assign pending_shift = pending_below & {DEPTH{pending_valid}};

  for (genvar i = 0; i < DEPTH; i++) begin : g_position
    if (i == 0) begin : g_first
      assign insert_position[i] = pending_shift[i] ? insert_before_pending : insert_below[i];
    end else begin : g_other
      assign insert_position[i] = pending_shift[i] ? (pending_shift[i-1] ? insert_below[i-1] : insert_before_pending) : insert_below[i];
    end
  end

  vse_clock_gate u_gate_pending (
    .clk         (clk),
    .enable      (insert_valid | core_rst),
    .test_enable (test_mode),
    .gated_clk   (pending_clock)
  );

  // An insert taken with clear lands in the emptied beam
  always_ff @(posedge pending_clock) begin
    pending_dist     <= insert_dist;
    pending_id       <= insert_id;
    pending_expanded <= insert_expanded;
    pending_below    <= clear ? {DEPTH{1'b1}} : insert_position;
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      pending_valid <= 1'b0;
    end else begin
      pending_valid <= insert_valid;
    end
  end

  // --------------------------------------------------------------------------
  // Update stage
  // --------------------------------------------------------------------------

  logic                   update;
  logic [DEPTH-1:0]       take_new;
  logic [DEPTH-1:0]       take_previous;
  logic [DEPTH-1:0]       previous_valid;
  logic [DEPTH-1:0]       previous_expanded;
  logic [DEPTH-1:0][22:0] previous_dist;
  logic [DEPTH-1:0][15:0] previous_id;
  logic [DEPTH-1:0]       mark_select;
  logic [3:0]             next_index;
  logic                   entry_clock;

  assign update            = pending_valid & ~clear;
  assign take_new          = pending_below & ~{pending_below[DEPTH-2:0], 1'b0};
  assign take_previous     = pending_below & {pending_below[DEPTH-2:0], 1'b0};
  assign previous_valid    = {entry_valid[DEPTH-2:0], 1'b0};
  assign previous_expanded = {entry_expanded[DEPTH-2:0], 1'b0};
  assign previous_dist     = {entry_dist[DEPTH-2:0], 23'd0};
  assign previous_id       = {entry_id[DEPTH-2:0], 16'd0};

  for (genvar i = 0; i < DEPTH; i++) begin : g_mark
    assign mark_select[i] = mark_expanded & (next_index == 4'(i));
  end

  vse_clock_gate u_gate_entry (
    .clk         (clk),
    .enable      (pending_valid | mark_expanded | clear | core_rst),
    .test_enable (test_mode),
    .gated_clk   (entry_clock)
  );

  always_ff @(posedge entry_clock) begin
    if (core_rst || clear) begin
      entry_valid <= '0;
      count       <= '0;
    end else if (update) begin
      entry_valid <= (take_new | (take_previous & previous_valid)) | (entry_valid & ~pending_below);
      if (pending_below[DEPTH-1] & ~entry_valid[DEPTH-1]) begin
        count <= count + 5'd1;
      end
    end
  end

  always_ff @(posedge entry_clock) begin
    if (update) begin
      entry_expanded <= ({DEPTH{pending_expanded}} & take_new) | (previous_expanded & take_previous) | (entry_expanded & ~pending_below);
    end else begin
      entry_expanded <= entry_expanded | mark_select;
    end
  end

  always_ff @(posedge entry_clock) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (update & take_new[i]) begin
        entry_dist[i] <= pending_dist;
        entry_id[i]   <= pending_id;
      end else if (update & take_previous[i]) begin
        entry_dist[i] <= previous_dist[i];
        entry_id[i]   <= previous_id[i];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Best unexpanded entry
  // --------------------------------------------------------------------------

  logic [DEPTH-1:0] unexpanded;
  logic [3:0]       first_index;
  logic             changed;
  logic             next_clock;

  assign unexpanded = entry_valid & ~entry_expanded;

  always_comb begin
    first_index = '0;
    for (int i = DEPTH - 1; i >= 0; i--) begin
      if (unexpanded[i]) begin
        first_index = 4'(i);
      end
    end
  end

  // The next entry is registered a cycle after the entries change, and the
  // beam reports busy until then.
  always_ff @(posedge clk) begin
    if (core_rst) begin
      changed <= 1'b0;
    end else begin
      changed <= pending_valid | mark_expanded | clear;
    end
  end

  assign insert_busy = pending_valid | changed;

  vse_clock_gate u_gate_next (
    .clk         (clk),
    .enable      (changed | core_rst),
    .test_enable (test_mode),
    .gated_clk   (next_clock)
  );

  always_ff @(posedge next_clock) begin
    if (core_rst) begin
      next_valid <= 1'b0;
      next_index <= '0;
      next_id    <= '0;
    end else begin
      next_valid <= |unexpanded;
      next_index <= first_index;
      next_id    <= (|unexpanded) ? entry_id[first_index] : 16'd0;
    end
  end

  // --------------------------------------------------------------------------
  // Result read port, one cycle latency
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    read_dist <= entry_dist[read_rank];
    read_id   <= entry_id[read_rank];
  end

endmodule
