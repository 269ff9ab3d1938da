// ============================================================================
// vse_filter.sv
// Visited test-and-set with forwarding, predicate decision
// ============================================================================

module vse_filter (
  input  logic         clk,
  input  logic         core_rst,
  input  logic         test_mode,
  input  logic [7:0]   require0,
  input  logic [7:0]   exclude0,
  input  logic [7:0]   any0,
  input  logic [7:0]   require1,
  input  logic [7:0]   exclude1,
  input  logic [7:0]   any1,
  input  logic [1:0]   clear_request,
  output logic [1:0]   clear_done,
  input  logic         id_valid0,
  input  logic [14:0]  id0,
  input  logic [2:0]   id_tag0,
  output logic         id_take0,
  input  logic         id_valid1,
  input  logic [14:0]  id1,
  input  logic [2:0]   id_tag1,
  output logic         id_take1,
  output logic         lookup_valid,
  output logic [14:0]  lookup_id,
  input  logic         lookup_stall,
  input  logic [7:0]   lookup_terms,
  output logic         dec_valid,
  output logic         dec_slot,
  output logic [14:0]  dec_id,
  output logic [2:0]   dec_tag,
  output logic         dec_pass,
  output logic         dec_visited
);

  // --------------------------------------------------------------------------
  // Declarations
  // --------------------------------------------------------------------------
  logic              pipe_clk;

  logic [7:0]        require_q [2];
  logic [7:0]        exclude_q [2];
  logic [7:0]        any_q     [2];

  logic              prefer;
  logic              pick;
  logic              hold;
  logic              id_valid_q;
  logic [14:0]       id_q;
  logic              id_slot_q;
  logic [2:0]        id_tag_q;
  logic              lookup_taken;

  logic              stage2_valid;
  logic [14:0]       stage2_id;
  logic              stage2_slot;
  logic [2:0]        stage2_tag;
  logic [63:0]       visited_word;
  logic              visited_read;
  logic              repeat_near;
  logic              repeat_far;

  logic              stage3_valid;
  logic [14:0]       stage3_id;
  logic              stage3_slot;
  logic [2:0]        stage3_tag;
  logic              stage3_visited;
  logic [7:0]        term_require;
  logic [7:0]        term_exclude;
  logic [7:0]        term_any;
  logic              passes;

  logic [1:0]        clearing;
  logic [6:0]        clear_word [2];

  logic [3:0]        bank_read  [2];
  logic [3:0]        bank_write [2];
  logic [6:0]        write_addr [2];
  logic [63:0]       write_data [2];
  logic [63:0]       write_mask [2];
  logic [63:0]       bank_rdata [2][4];

  // --------------------------------------------------------------------------
  // Clock gate
  // --------------------------------------------------------------------------
  vse_clock_gate u_pipe_gate (
    .clk         (clk),
    .enable      (core_rst | id_valid0 | id_valid1 | id_valid_q | stage2_valid | stage3_valid),
    .test_enable (test_mode),
    .gated_clk   (pipe_clk)
  );

  // --------------------------------------------------------------------------
  // Predicate masks
  // --------------------------------------------------------------------------
  always_ff @(posedge pipe_clk) begin
    require_q[0] <= require0;
    exclude_q[0] <= exclude0;
    any_q[0]     <= any0;
    require_q[1] <= require1;
    exclude_q[1] <= exclude1;
    any_q[1]     <= any1;
  end

  // --------------------------------------------------------------------------
  // ID register
  // --------------------------------------------------------------------------
  // The only stage that waits, so the stages behind it always advance and
  // the two-ID forwarding window stays exact
  assign hold     = id_valid_q & lookup_stall;
  assign pick     = (id_valid0 & id_valid1) ? prefer : id_valid1;
  assign id_take0 = ~hold & id_valid0 & ~pick;
  assign id_take1 = ~hold & id_valid1 & pick;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      id_valid_q <= 1'b0;
      prefer     <= 1'b0;
    end else begin
      id_valid_q <= hold | id_valid0 | id_valid1;
      if (id_take0 | id_take1) begin
        prefer <= ~pick;
      end
    end
  end

  always_ff @(posedge pipe_clk) begin
    if (~hold) begin
      id_q      <= pick ? id1 : id0;
      id_slot_q <= pick;
      id_tag_q  <= pick ? id_tag1 : id_tag0;
    end
  end

  assign lookup_valid = id_valid_q;
  assign lookup_id    = id_q;
  assign lookup_taken = id_valid_q & ~lookup_stall;

  // --------------------------------------------------------------------------
  // Visited read
  // --------------------------------------------------------------------------
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      for (int b = 0; b < 4; b++) begin
        bank_read[s][b] = lookup_taken & (id_slot_q == 1'(s)) & (id_q[14:13] == 2'(b));
      end
    end
  end

  // --------------------------------------------------------------------------
  // Stage 2: bit select and forwarding compare
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (core_rst) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= lookup_taken;
    end
  end

  always_ff @(posedge pipe_clk) begin
    stage2_id   <= id_q;
    stage2_slot <= id_slot_q;
    stage2_tag  <= id_tag_q;
  end

  assign visited_word = bank_rdata[stage2_slot][stage2_id[14:13]];
  assign visited_read = visited_word[stage2_id[5:0]];

  // The visited read of this ID missed the writes of the two same-slot IDs
  // taken just before it, which are still in stage 3 and the decision register
  assign repeat_near = stage3_valid & (stage3_slot == stage2_slot) & (stage3_id == stage2_id);
  assign repeat_far  = dec_valid & (dec_slot == stage2_slot) & (dec_id == stage2_id);

  // --------------------------------------------------------------------------
  // Stage 3: decision and visited write
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (core_rst) begin
      stage3_valid <= 1'b0;
    end else begin
      stage3_valid <= stage2_valid;
    end
  end

  always_ff @(posedge pipe_clk) begin
    stage3_id      <= stage2_id;
    stage3_slot    <= stage2_slot;
    stage3_tag     <= stage2_tag;
    stage3_visited <= visited_read | repeat_near | repeat_far;
  end

  assign term_require = stage3_slot ? require_q[1] : require_q[0];
  assign term_exclude = stage3_slot ? exclude_q[1] : exclude_q[0];
  assign term_any     = stage3_slot ? any_q[1]     : any_q[0];

  assign passes = ((lookup_terms & term_require) == term_require)
                & ((lookup_terms & term_exclude) == 8'd0)
                & ((term_any == 8'd0) | ((lookup_terms & term_any) != 8'd0));

  always_ff @(posedge clk) begin
    if (core_rst) begin
      dec_valid <= 1'b0;
    end else begin
      dec_valid <= stage3_valid;
    end
  end

  always_ff @(posedge pipe_clk) begin
    if (core_rst) begin
      dec_slot    <= 1'b0;
      dec_id      <= '0;
      dec_tag     <= '0;
      dec_pass    <= 1'b0;
      dec_visited <= 1'b0;
    end else if (stage3_valid) begin
      dec_slot    <= stage3_slot;
      dec_id      <= stage3_id;
      dec_tag     <= stage3_tag;
      dec_pass    <= passes;
      dec_visited <= stage3_visited;
    end
  end

  // --------------------------------------------------------------------------
  // Visited clear
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (core_rst) begin
      clearing   <= '0;
      clear_word <= '{default: '0};
      clear_done <= '0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (clear_request[s]) begin
          clearing[s]   <= 1'b1;
          clear_word[s] <= '0;
        end else if (clearing[s]) begin
          clear_word[s] <= clear_word[s] + 7'd1;
          if (clear_word[s] == 7'd127) begin
            clearing[s] <= 1'b0;
          end
        end
        clear_done[s] <= clearing[s] & (clear_word[s] == 7'd127) & ~clear_request[s];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Visited write
  // --------------------------------------------------------------------------
  // Every tested ID is set whatever its decision, so the write depends only
  // on stage 3 flops. A clear writes zeros to one word of all four banks.
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      for (int b = 0; b < 4; b++) begin
        bank_write[s][b] = clearing[s]
                         | (stage3_valid & (stage3_slot == 1'(s)) & (stage3_id[14:13] == 2'(b)));
      end
      write_addr[s] = clearing[s] ? clear_word[s] : stage3_id[12:6];
      write_data[s] = {64{~clearing[s]}};
      write_mask[s] = {64{clearing[s]}} | (64'd1 << stage3_id[5:0]);
    end
  end

  // --------------------------------------------------------------------------
  // Visited banks
  // --------------------------------------------------------------------------
  vse_regfile_128x64 u_visited0_0 (
    .clk        (clk),
    .read_en    (bank_read[0][0]),
    .read_addr  (id_q[12:6]),
    .read_data  (bank_rdata[0][0]),
    .write_en   (bank_write[0][0]),
    .write_addr (write_addr[0]),
    .write_data (write_data[0]),
    .write_mask (write_mask[0])
  );

  vse_regfile_128x64 u_visited0_1 (
    .clk        (clk),
    .read_en    (bank_read[0][1]),
    .read_addr  (id_q[12:6]),
    .read_data  (bank_rdata[0][1]),
    .write_en   (bank_write[0][1]),
    .write_addr (write_addr[0]),
    .write_data (write_data[0]),
    .write_mask (write_mask[0])
  );

  vse_regfile_128x64 u_visited0_2 (
    .clk        (clk),
    .read_en    (bank_read[0][2]),
    .read_addr  (id_q[12:6]),
    .read_data  (bank_rdata[0][2]),
    .write_en   (bank_write[0][2]),
    .write_addr (write_addr[0]),
    .write_data (write_data[0]),
    .write_mask (write_mask[0])
  );

  vse_regfile_128x64 u_visited0_3 (
    .clk        (clk),
    .read_en    (bank_read[0][3]),
    .read_addr  (id_q[12:6]),
    .read_data  (bank_rdata[0][3]),
    .write_en   (bank_write[0][3]),
    .write_addr (write_addr[0]),
    .write_data (write_data[0]),
    .write_mask (write_mask[0])
  );

  vse_regfile_128x64 u_visited1_0 (
    .clk        (clk),
    .read_en    (bank_read[1][0]),
    .read_addr  (id_q[12:6]),
    .read_data  (bank_rdata[1][0]),
    .write_en   (bank_write[1][0]),
    .write_addr (write_addr[1]),
    .write_data (write_data[1]),
    .write_mask (write_mask[1])
  );

  vse_regfile_128x64 u_visited1_1 (
    .clk        (clk),
    .read_en    (bank_read[1][1]),
    .read_addr  (id_q[12:6]),
    .read_data  (bank_rdata[1][1]),
    .write_en   (bank_write[1][1]),
    .write_addr (write_addr[1]),
    .write_data (write_data[1]),
    .write_mask (write_mask[1])
  );

  vse_regfile_128x64 u_visited1_2 (
    .clk        (clk),
    .read_en    (bank_read[1][2]),
    .read_addr  (id_q[12:6]),
    .read_data  (bank_rdata[1][2]),
    .write_en   (bank_write[1][2]),
    .write_addr (write_addr[1]),
    .write_data (write_data[1]),
    .write_mask (write_mask[1])
  );

  vse_regfile_128x64 u_visited1_3 (
    .clk        (clk),
    .read_en    (bank_read[1][3]),
    .read_addr  (id_q[12:6]),
    .read_data  (bank_rdata[1][3]),
    .write_en   (bank_write[1][3]),
    .write_addr (write_addr[1]),
    .write_data (write_data[1]),
    .write_mask (write_mask[1])
  );

endmodule
