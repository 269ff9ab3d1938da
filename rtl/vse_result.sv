// ============================================================================
// vse_result.sv
// Result frames from the beams to the result link
// ============================================================================

module vse_result (
  input  logic        clk,
  input  logic        core_rst,
  input  logic        test_mode,
  input  logic [1:0]  frame_request,
  input  logic [7:0]  tag0,
  input  logic [7:0]  tag1,
  output logic [1:0]  frame_done,
  output logic [3:0]  beam_read_rank,
  input  logic [4:0]  beam0_count,
  input  logic [22:0] beam0_read_dist,
  input  logic [15:0] beam0_read_id,
  input  logic [4:0]  beam1_count,
  input  logic [22:0] beam1_read_dist,
  input  logic [15:0] beam1_read_id,
  output logic        result_valid,
  input  logic        result_ready,
  output logic        result_first,
  output logic        result_last,
  output logic [63:0] result_data
);

  // --------------------------------------------------------------------------
  // Frame control
  // --------------------------------------------------------------------------

  logic       sending;
  logic       waiting;
  logic       final_loaded;
  logic       active_slot;
  logic [3:0] rank;
  logic [1:0] request_open;
  logic       start;
  logic       load_beat;
  logic       accept;

  // A request is ignored in the cycle of its own frame_done
  assign request_open = frame_request & ~frame_done;
  assign start        = ~sending & (|request_open);
  assign load_beat    = sending & ~waiting & ~final_loaded & (~result_valid | result_ready);
  assign accept       = result_valid & result_ready;

  assign beam_read_rank = rank;

  // The beams answer a rank one cycle later, so each new rank waits a cycle
  always_ff @(posedge clk) begin
    if (core_rst) begin
      sending      <= 1'b0;
      waiting      <= 1'b0;
      final_loaded <= 1'b0;
      active_slot  <= 1'b0;
      rank         <= '0;
      frame_done   <= '0;
      result_valid <= 1'b0;
      result_first <= 1'b0;
      result_last  <= 1'b0;
    end else begin
      frame_done <= '0;

      if (start) begin
        sending     <= 1'b1;
        waiting     <= 1'b1;
        active_slot <= ~request_open[0];
        rank        <= '0;
      end else if (waiting) begin
        waiting <= 1'b0;
      end

      if (load_beat) begin
        result_valid <= 1'b1;
        result_first <= (rank == 4'd0);
        result_last  <= (rank == 4'd15);
        if (rank == 4'd15) begin
          final_loaded <= 1'b1;
        end else begin
          rank    <= rank + 4'd1;
          waiting <= 1'b1;
        end
      end else if (accept) begin
        result_valid <= 1'b0;
      end

      if (accept & result_last) begin
        sending                 <= 1'b0;
        final_loaded            <= 1'b0;
        rank                    <= '0;
        frame_done[active_slot] <= 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Beat assembly
  // --------------------------------------------------------------------------

  logic [4:0]  beam_count;
  logic [22:0] beam_dist;
  logic [15:0] beam_id;
  logic [7:0]  tag;
  logic        empty;
  logic        data_clock;
  logic [22:0] data_dist;
  logic [15:0] data_id;
  logic [7:0]  data_tag;
  logic [3:0]  data_rank;
  logic        data_slot;
  logic        data_empty;

  assign beam_count = active_slot ? beam1_count : beam0_count;
  assign beam_dist  = active_slot ? beam1_read_dist : beam0_read_dist;
  assign beam_id    = active_slot ? beam1_read_id : beam0_read_id;
  assign tag        = active_slot ? tag1 : tag0;
  assign empty      = {1'b0, rank} >= beam_count;

  vse_clock_gate u_gate_data (
    .clk         (clk),
    .enable      (sending | core_rst),
    .test_enable (test_mode),
    .gated_clk   (data_clock)
  );

  always_ff @(posedge data_clock) begin
    if (core_rst) begin
      data_dist  <= '0;
      data_id    <= '0;
      data_tag   <= '0;
      data_rank  <= '0;
      data_slot  <= 1'b0;
      data_empty <= 1'b0;
    end else if (load_beat) begin
      data_dist  <= empty ? 23'd0 : beam_dist;
      data_id    <= empty ? 16'd0 : beam_id;
      data_tag   <= tag;
      data_rank  <= rank;
      data_slot  <= active_slot;
      data_empty <= empty;
    end
  end

  // Reserved bits and the fallback flag are constant 0
  assign result_data[22:0]  = data_dist;
  assign result_data[23]    = 1'b0;
  assign result_data[39:24] = data_id;
  assign result_data[47:40] = data_tag;
  assign result_data[51:48] = data_rank;
  assign result_data[52]    = data_slot;
  assign result_data[53]    = 1'b0;
  assign result_data[54]    = data_empty;
  assign result_data[63:55] = '0;

endmodule
