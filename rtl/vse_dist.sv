// ============================================================================
// vse_dist.sv
// Squared L2 distance lanes and accumulators
// ============================================================================

module vse_dist #(
  parameter int LANES = 32
) (
  input  logic         clk,
  input  logic         core_rst,
  input  logic         test_mode,
  input  logic         beat_valid,
  output logic         beat_ready,
  input  logic         beat_slot,
  input  logic         beat_last,
  input  logic [255:0] vector_word,
  input  logic [255:0] query_word,
  output logic         dist_valid,
  output logic         dist_slot,
  output logic [22:0]  dist_value
);

  // Cycles per beat, and adder tree widths
  localparam int HALVES = 32 / LANES;
  localparam int QUADS  = LANES / 4;
  localparam int GROUPS = LANES / 16;

  // --------------------------------------------------------------------------
  // Beat register
  // --------------------------------------------------------------------------

  logic         beat_take;
  logic         beat_clock;
  logic         beat_held;
  logic         beat_half;
  logic         beat_held_slot;
  logic         beat_held_last;
  logic [255:0] beat_vector;
  logic [255:0] beat_query;

  assign beat_take = beat_valid & beat_ready;

  vse_clock_gate u_gate_beat (
    .clk         (clk),
    .enable      (beat_take | core_rst),
    .test_enable (test_mode),
    .gated_clk   (beat_clock)
  );

  always_ff @(posedge beat_clock) begin
    beat_vector    <= vector_word;
    beat_query     <= query_word;
    beat_held_slot <= beat_slot;
    beat_held_last <= beat_last;
  end

  if (HALVES == 1) begin : g_full_rate

    assign beat_ready = 1'b1;

    always_ff @(posedge clk) begin
      if (core_rst) begin
        beat_held <= 1'b0;
      end else begin
        beat_held <= beat_take;
      end
    end

    assign beat_half = 1'b0;

  end else begin : g_half_rate

    // A beat is held for two cycles, lower half first
    assign beat_ready = ~(beat_held & ~beat_half);

    always_ff @(posedge clk) begin
      if (core_rst) begin
        beat_held <= 1'b0;
        beat_half <= 1'b0;
      end else if (beat_take) begin
        beat_held <= 1'b1;
        beat_half <= 1'b0;
      end else if (beat_held & ~beat_half) begin
        beat_half <= 1'b1;
      end else begin
        beat_held <= 1'b0;
      end
    end

  end

  // --------------------------------------------------------------------------
  // Difference magnitude
  // --------------------------------------------------------------------------

  logic [LANES-1:0][7:0] lane_query;
  logic [LANES-1:0][7:0] lane_vector;
  logic [LANES-1:0][8:0] difference;
  logic [LANES-1:0][7:0] magnitude;
  logic                  magnitude_clock;
  logic                  magnitude_valid;
  logic                  magnitude_slot;
  logic                  magnitude_last;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_difference
    if (HALVES == 1) begin : g_direct
      assign lane_query[lane]  = beat_query[8*lane +: 8];
      assign lane_vector[lane] = beat_vector[8*lane +: 8];
    end else begin : g_select
      assign lane_query[lane]  = beat_half ? beat_query[8*(lane+LANES) +: 8] : beat_query[8*lane +: 8];
      assign lane_vector[lane] = beat_half ? beat_vector[8*(lane+LANES) +: 8] : beat_vector[8*lane +: 8];
    end
    assign difference[lane] = {lane_query[lane][7], lane_query[lane]} - {lane_vector[lane][7], lane_vector[lane]};
  end

  vse_clock_gate u_gate_magnitude (
    .clk         (clk),
    .enable      (beat_held | core_rst),
    .test_enable (test_mode),
    .gated_clk   (magnitude_clock)
  );

  // The difference lies in -255 to 255, so its magnitude fits 8 bits
  always_ff @(posedge magnitude_clock) begin
    for (int lane = 0; lane < LANES; lane++) begin
      magnitude[lane] <= difference[lane][8] ? 8'd0 - difference[lane][7:0] : difference[lane][7:0];
    end
    magnitude_slot <= beat_held_slot;
    magnitude_last <= beat_held_last & (beat_half | (HALVES == 1));
  end

  // --------------------------------------------------------------------------
  // Squares
  // --------------------------------------------------------------------------

  logic [LANES-1:0][15:0] product;
  logic [LANES-1:0][14:0] square;
  logic [LANES-1:0][15:0] square_value;
  logic                   square_clock;
  logic                   square_valid;
  logic                   square_slot;
  logic                   square_last;

  vse_clock_gate u_gate_square (
    .clk         (clk),
    .enable      (magnitude_valid | core_rst),
    .test_enable (test_mode),
    .gated_clk   (square_clock)
  );

  // Bit 1 of a square is always 0 and is not stored
  for (genvar lane = 0; lane < LANES; lane++) begin : g_square
    assign product[lane]      = {8'd0, magnitude[lane]} * {8'd0, magnitude[lane]};
    assign square_value[lane] = {square[lane][14:1], 1'b0, square[lane][0]};
  end

  always_ff @(posedge square_clock) begin
    for (int lane = 0; lane < LANES; lane++) begin
      square[lane] <= {product[lane][15:2], product[lane][0]};
    end
    square_slot <= magnitude_slot;
    square_last <= magnitude_last;
  end

  // --------------------------------------------------------------------------
  // Adder tree, sums of four squares
  // --------------------------------------------------------------------------

  logic [QUADS-1:0][17:0] quad_sum;
  logic                   quad_clock;
  logic                   quad_valid;
  logic                   quad_slot;
  logic                   quad_last;

  vse_clock_gate u_gate_quad (
    .clk         (clk),
    .enable      (square_valid | core_rst),
    .test_enable (test_mode),
    .gated_clk   (quad_clock)
  );

  always_ff @(posedge quad_clock) begin
    for (int quad = 0; quad < QUADS; quad++) begin
      quad_sum[quad] <= 18'(square_value[4*quad]) + 18'(square_value[4*quad+1]) + 18'(square_value[4*quad+2]) + 18'(square_value[4*quad+3]);
    end
    quad_slot <= square_slot;
    quad_last <= square_last;
  end

  // --------------------------------------------------------------------------
  // Adder tree, sums of sixteen squares
  // --------------------------------------------------------------------------

  logic [GROUPS-1:0][19:0] group_sum;
  logic                    group_clock;
  logic                    group_valid;
  logic                    group_slot;
  logic                    group_last;

  vse_clock_gate u_gate_group (
    .clk         (clk),
    .enable      (quad_valid | core_rst),
    .test_enable (test_mode),
    .gated_clk   (group_clock)
  );

  always_ff @(posedge group_clock) begin
    for (int group = 0; group < GROUPS; group++) begin
      group_sum[group] <= 20'(quad_sum[4*group]) + 20'(quad_sum[4*group+1]) + 20'(quad_sum[4*group+2]) + 20'(quad_sum[4*group+3]);
    end
    group_slot <= quad_slot;
    group_last <= quad_last;
  end

  // --------------------------------------------------------------------------
  // Stage valid bits
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (core_rst) begin
      magnitude_valid <= 1'b0;
      square_valid    <= 1'b0;
      quad_valid      <= 1'b0;
      group_valid     <= 1'b0;
    end else begin
      magnitude_valid <= beat_held;
      square_valid    <= magnitude_valid;
      quad_valid      <= square_valid;
      group_valid     <= quad_valid;
    end
  end

  // --------------------------------------------------------------------------
  // Per-slot accumulators
  // --------------------------------------------------------------------------

  logic [22:0] beat_total;
  logic [22:0] accumulator [2];
  logic [22:0] running_total;

  always_comb begin
    beat_total = '0;
    for (int group = 0; group < GROUPS; group++) begin
      beat_total = beat_total + 23'(group_sum[group]);
    end
  end

  assign running_total = accumulator[group_slot] + beat_total;

  // The accumulator restarts at zero once its last beat has been added
  always_ff @(posedge clk) begin
    if (core_rst) begin
      accumulator[0] <= '0;
      accumulator[1] <= '0;
      dist_valid     <= 1'b0;
      dist_slot      <= 1'b0;
      dist_value     <= '0;
    end else begin
      dist_valid <= group_valid & group_last;
      if (group_valid) begin
        accumulator[group_slot] <= group_last ? 23'd0 : running_total;
      end
      if (group_valid & group_last) begin
        dist_slot  <= group_slot;
        dist_value <= running_total;
      end
    end
  end

endmodule
