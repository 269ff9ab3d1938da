// ============================================================================
// vse_intake.sv
// Query link, slot allocation and query store
// ============================================================================

module vse_intake (
  input  logic         clk,
  input  logic         core_rst,
  input  logic         test_mode,

  input  logic         query_valid,
  output logic         query_ready,
  input  logic         query_first,
  input  logic [127:0] query_data,

  input  logic         cfg_enable,
  input  logic         load_busy,
  output logic         intake_idle,

  output logic [1:0]   slot_busy,
  output logic [1:0]   slot_start,
  input  logic [1:0]   frame_done,

  output logic [7:0]   require0,
  output logic [7:0]   exclude0,
  output logic [7:0]   any0,
  output logic [14:0]  entry0,
  output logic [7:0]   tag0,
  output logic [7:0]   max_expand0,
  output logic [7:0]   require1,
  output logic [7:0]   exclude1,
  output logic [7:0]   any1,
  output logic [14:0]  entry1,
  output logic [7:0]   tag1,
  output logic [7:0]   max_expand1,

  input  logic         store_read_enable,
  input  logic [5:0]   store_read_address,
  output logic [255:0] store_read_data,
  output logic         store_hold
);

  // ==========================================================================
  // Capture
  // ==========================================================================

  logic         transfer;
  logic         capture_valid;
  logic         capture_first;
  logic         capture_grant;
  logic [127:0] capture_data;
  logic         capture_clk;
  logic         header_grant;

  assign transfer = query_valid & query_ready;

  vse_clock_gate u_gate_capture (
    .clk         (clk),
    .enable      (transfer | core_rst),
    .test_enable (test_mode),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge clk) begin
    if (core_rst) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= transfer;
    end
  end

  always_ff @(posedge capture_clk) begin
    if (core_rst) begin
      capture_first <= 1'b0;
      capture_grant <= 1'b0;
      capture_data  <= '0;
    end else begin
      capture_first <= query_first;
      capture_grant <= header_grant;
      capture_data  <= query_data;
    end
  end

  // ==========================================================================
  // Slot allocation
  // ==========================================================================

  logic       open;
  logic       open_slot;
  logic [2:0] beat_count;
  logic [1:0] busy;

  logic       is_header;
  logic       is_vector;
  logic       header_allowed;
  logic [1:0] busy_released;
  logic [1:0] busy_free;
  logic       header_slot;
  logic       header_taken;
  logic       last_beat;
  logic       pair_complete;

  logic       open_next;
  logic [2:0] beat_count_next;
  logic [1:0] busy_next;
  logic       ready_next;

  assign is_header      = capture_valid & capture_first;
  assign is_vector      = capture_valid & ~capture_first & open;
  assign header_allowed = cfg_enable & ~load_busy;

  // Finished frames, then a query cut short by a new header
  always_comb begin
    busy_released = busy & ~frame_done;
    if (is_header && open) begin
      busy_released[open_slot] = 1'b0;
    end
  end

  assign busy_free     = ~busy_released;
  assign header_slot   = ~busy_free[0];
  // A header is taken when it was granted at its transfer or ends an open
  // query, never on the gate as it stands at the decode
  assign header_taken  = is_header & (capture_grant | open) & (|busy_free);
  assign last_beat     = is_vector & (beat_count == 3'd7);
  assign pair_complete = is_vector & beat_count[0];

  always_comb begin
    busy_next = busy_released;
    if (header_taken) begin
      busy_next[header_slot] = 1'b1;
    end
  end

  always_comb begin
    open_next       = open;
    beat_count_next = beat_count;
    if (header_taken) begin
      open_next       = 1'b1;
      beat_count_next = 3'd0;
    end else if (is_header || last_beat) begin
      open_next = 1'b0;
    end else if (is_vector) begin
      beat_count_next = beat_count + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      open       <= 1'b0;
      open_slot  <= 1'b0;
      beat_count <= 3'd0;
      busy       <= 2'b00;
    end else begin
      open       <= open_next;
      beat_count <= beat_count_next;
      busy       <= busy_next;
      if (header_taken) begin
        open_slot <= header_slot;
      end
    end
  end

  // ==========================================================================
  // Ready
  // ==========================================================================

  // The beat in flight on the link is not yet decoded. It is assumed to be
  // the last vector beat, so that a header in the following cycle always
  // finds a slot. A header transferred in that cycle is granted by the same
  // gate that raised the ready, and keeps the grant with its capture.
  logic beats_left;
  logic header_room;

  assign beats_left  = open_next & (~transfer | (beat_count_next != 3'd7));
  assign header_room = header_allowed & ~(busy_next[0] & busy_next[1]);
  assign ready_next  = beats_left | header_room;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      query_ready  <= 1'b0;
      header_grant <= 1'b0;
      intake_idle  <= 1'b0;
    end else begin
      query_ready  <= ready_next;
      header_grant <= header_room;
      intake_idle  <= ~(|busy_next) & ~open_next & ~ready_next & ~transfer;
    end
  end

  assign slot_busy = busy;

  always_comb begin
    slot_start = 2'b00;
    if (last_beat) begin
      slot_start[open_slot] = 1'b1;
    end
  end

  // ==========================================================================
  // Header registers
  // ==========================================================================

  // Fields of the header beat, the reserved bits dropped
  logic [54:0] header0;
  logic [54:0] header1;
  logic        header0_clk;
  logic        header1_clk;

  vse_clock_gate u_gate_header0 (
    .clk         (clk),
    .enable      ((header_taken & ~header_slot) | core_rst),
    .test_enable (test_mode),
    .gated_clk   (header0_clk)
  );

  vse_clock_gate u_gate_header1 (
    .clk         (clk),
    .enable      ((header_taken & header_slot) | core_rst),
    .test_enable (test_mode),
    .gated_clk   (header1_clk)
  );

  always_ff @(posedge header0_clk) begin
    if (core_rst) begin
      header0 <= '0;
    end else begin
      header0 <= {capture_data[63:48], capture_data[46:32], capture_data[23:0]};
    end
  end

  always_ff @(posedge header1_clk) begin
    if (core_rst) begin
      header1 <= '0;
    end else begin
      header1 <= {capture_data[63:48], capture_data[46:32], capture_data[23:0]};
    end
  end

  assign require0    = header0[7:0];
  assign exclude0    = header0[15:8];
  assign any0        = header0[23:16];
  assign entry0      = header0[38:24];
  assign tag0        = header0[46:39];
  assign max_expand0 = header0[54:47];
  assign require1    = header1[7:0];
  assign exclude1    = header1[15:8];
  assign any1        = header1[23:16];
  assign entry1      = header1[38:24];
  assign tag1        = header1[46:39];
  assign max_expand1 = header1[54:47];

  // ==========================================================================
  // Query store writes
  // ==========================================================================

  // Two beats make one store word. The write comes two cycles after the
  // pair is decoded, because axi_rready is low in the cycle between and no
  // lane read can meet it.
  logic [127:0] low_half;
  logic [255:0] write_data;
  logic [5:0]   write_address;
  logic [1:0]   write_pipe;
  logic         write_now;
  logic         low_clk;
  logic         write_clk;

  vse_clock_gate u_gate_low (
    .clk         (clk),
    .enable      ((is_vector & ~beat_count[0]) | core_rst),
    .test_enable (test_mode),
    .gated_clk   (low_clk)
  );

  vse_clock_gate u_gate_write (
    .clk         (clk),
    .enable      (pair_complete | core_rst),
    .test_enable (test_mode),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge low_clk) begin
    if (core_rst) begin
      low_half <= '0;
    end else begin
      low_half <= capture_data;
    end
  end

  always_ff @(posedge write_clk) begin
    if (core_rst) begin
      write_data    <= '0;
      write_address <= 6'd0;
    end else begin
      write_data    <= {capture_data, low_half};
      write_address <= {3'b000, open_slot, beat_count[2:1]};
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      write_pipe <= 2'b00;
    end else begin
      write_pipe <= {write_pipe[0], pair_complete};
    end
  end

  assign write_now  = write_pipe[1];
  assign store_hold = pair_complete;

  // ==========================================================================
  // Query store
  // ==========================================================================

  logic       store_ce;
  logic [5:0] store_address;

  // The write wins, the lanes never read in a write cycle
  assign store_ce      = write_now | store_read_enable;
  assign store_address = write_now ? write_address : store_read_address;

  vse_sram_64x256 u_query_store (
    .clk   (clk),
    .ce    (store_ce),
    .we    (write_now),
    .addr  (store_address),
    .wdata (write_data),
    .rdata (store_read_data)
  );

endmodule
