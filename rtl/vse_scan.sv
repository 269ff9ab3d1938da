// ============================================================================
// vse_scan.sv
// Term bitmaps, selectivity count and brute ID extraction
// ============================================================================

module vse_scan (
  input  logic         clk,
  input  logic         core_rst,
  input  logic         test_mode,
  input  logic [7:0]   require0,
  input  logic [7:0]   exclude0,
  input  logic [7:0]   any0,
  input  logic [7:0]   require1,
  input  logic [7:0]   exclude1,
  input  logic [7:0]   any1,
  input  logic [15:0]  cfg_brute_threshold,
  input  logic [1:0]   count_request,
  output logic [1:0]   count_done,
  output logic [1:0]   count_brute,
  input  logic [1:0]   brute_request,
  output logic [1:0]   brute_id_valid,
  output logic [1:0][14:0] brute_id,
  input  logic [1:0]   brute_id_room,
  output logic [1:0]   brute_done,
  input  logic         load_valid,
  input  logic [7:0]   load_row,
  input  logic [1:0]   load_pair,
  input  logic [255:0] load_data,
  output logic         load_idle,
  input  logic         lookup_valid,
  input  logic [14:0]  lookup_id,
  output logic         lookup_stall,
  output logic [7:0]   lookup_terms
);

  // Rows of each slot's brute pass that may be read ahead of its extractor
  localparam int QUEUE_DEPTH = 4;

  // --------------------------------------------------------------------------
  // Declarations
  // --------------------------------------------------------------------------
  logic         load_clk;
  logic         pipe_clk;
  logic         brute_clk;

  logic         load_active;
  logic [7:0]   load_write;
  logic [7:0]   load_row_q;
  logic [255:0] load_data_q;

  logic [1:0]   count_pending;
  logic         count_older;
  logic         count_pick;
  logic         count_start;
  logic         count_active;
  logic         count_slot;
  logic [7:0]   count_row;
  logic         count_reads_done;
  logic         count_issue;
  logic         count_finish;

  logic [1:0]   brute_active;
  logic [7:0]   brute_row [2];
  logic [1:0]   brute_reads_done;
  logic [2:0]   brute_rows_held [2];
  logic [1:0]   brute_eligible;
  logic         brute_slot;
  logic         brute_last_slot;
  logic         brute_issue;
  logic [1:0]   brute_finish;

  logic         read_valid;
  logic         read_brute;
  logic [7:0]   read_row;
  logic         read_slot;

  logic [7:0]   bitmap_ce;
  logic [7:0]   bitmap_we;
  logic [7:0]   bitmap_addr;
  logic         bitmap_read;
  logic [127:0] bitmap_rdata [8];

  logic         lookup_taken;
  logic         lookup_live;
  logic [6:0]   lookup_bit;
  logic [7:0]   lookup_select;

  logic [7:0]   clear_ok;
  logic [7:0]   set_ok;
  logic [7:0]   any_terms;
  logic         any_none;
  logic [127:0] all_chain [5];
  logic [127:0] hit_chain [5];

  logic         data_valid;
  logic         data_brute;
  logic [7:0]   data_row;
  logic         data_slot;
  logic         pass_valid;
  logic         pass_brute;
  logic [7:0]   pass_row;
  logic         pass_slot;
  logic [127:0] pass_bits;
  logic         pass_any;

  logic         byte_valid;
  logic         byte_last;
  logic         quarter_valid;
  logic         quarter_last;
  logic         total_valid;
  logic         total_last;
  logic [7:0]   row_count;
  logic [15:0]  count_sum;
  logic [15:0]  threshold;

  logic [1:0]   row_push;
  logic [2:0]   row_queued [2];
  logic [1:0]   extract_busy;

  // --------------------------------------------------------------------------
  // Clock gates
  // --------------------------------------------------------------------------
  vse_clock_gate u_load_gate (
    .clk         (clk),
    .enable      (core_rst | load_valid),
    .test_enable (test_mode),
    .gated_clk   (load_clk)
  );

  vse_clock_gate u_pipe_gate (
    .clk         (clk),
    .enable      (core_rst | count_start | read_valid | data_valid | pass_valid
                  | byte_valid | quarter_valid | total_valid),
    .test_enable (test_mode),
    .gated_clk   (pipe_clk)
  );

  vse_clock_gate u_brute_gate (
    .clk         (clk),
    .enable      (core_rst | (|brute_active)),
    .test_enable (test_mode),
    .gated_clk   (brute_clk)
  );

  // --------------------------------------------------------------------------
  // Load beat capture
  // --------------------------------------------------------------------------
  // A beat is written in the cycle after it arrives, and no read is issued
  // for that cycle, so the fabric never waits for the bitmap port.
  always_ff @(posedge clk) begin
    if (core_rst) begin
      load_active <= 1'b0;
      load_write  <= '0;
      load_idle   <= 1'b1;
    end else begin
      load_active <= load_valid;
      for (int t = 0; t < 8; t++) begin
        load_write[t] <= load_valid & (load_pair == 2'(t / 2));
      end
      load_idle <= ~load_valid;
    end
  end

  always_ff @(posedge load_clk) begin
    load_row_q  <= load_row;
    load_data_q <= load_data;
  end

  // --------------------------------------------------------------------------
  // Pass requests
  // --------------------------------------------------------------------------
  // Count requests wait in arrival order, slot 0 first when both arrive
  // together
  assign count_pick  = (&count_pending) ? count_older : count_pending[1];
  assign count_start = ~count_active & |count_pending;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      count_pending <= '0;
      count_older   <= 1'b0;
    end else begin
      count_pending <= (count_pending | count_request)
                     & ~({count_start & count_pick, count_start & ~count_pick});
      if (count_pending != 2'b11) begin
        count_older <= count_pending == 2'b10;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Count pass
  // --------------------------------------------------------------------------
  assign count_issue = count_active & ~count_reads_done & ~load_valid;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      count_active     <= 1'b0;
      count_slot       <= 1'b0;
      count_row        <= '0;
      count_reads_done <= 1'b0;
      count_done       <= '0;
      count_brute      <= '0;
    end else begin
      if (count_start) begin
        count_active     <= 1'b1;
        count_slot       <= count_pick;
        count_row        <= '0;
        count_reads_done <= 1'b0;
      end else if (count_issue) begin
        count_row <= count_row + 8'd1;
        if (count_row == 8'd255) begin
          count_reads_done <= 1'b1;
        end
      end
      if (count_finish) begin
        count_active <= 1'b0;
      end
      count_done  <= {count_finish & count_slot, count_finish & ~count_slot};
      count_brute <= {2{count_sum < threshold}}
                   & {count_finish & count_slot, count_finish & ~count_slot};
    end
  end

  // --------------------------------------------------------------------------
  // Brute passes
  // --------------------------------------------------------------------------
  // The passes of both slots run at once and take rows in turn, each with its
  // own row queue and extractor, so that a slot whose candidate queue is full
  // or whose rows are sparse never holds back the other slot. A read is issued
  // only when its row has a guaranteed place in its slot's queue, counting
  // the slot's rows in the read, data and pass stages.
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      brute_rows_held[s] = {2'b00, read_valid & read_brute & (read_slot == 1'(s))}
                         + {2'b00, data_valid & data_brute & (data_slot == 1'(s))}
                         + {2'b00, pass_valid & pass_brute & (pass_slot == 1'(s))}
                         + row_queued[s];
      brute_eligible[s] = brute_active[s] & ~brute_reads_done[s]
                        & (brute_rows_held[s] < 3'(QUEUE_DEPTH));
      brute_finish[s]   = brute_active[s] & brute_reads_done[s]
                        & (brute_rows_held[s] == 3'd0) & ~extract_busy[s];
    end
  end

  assign brute_slot  = (&brute_eligible) ? ~brute_last_slot : brute_eligible[1];
  assign brute_issue = (|brute_eligible) & ~count_issue & ~load_valid;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      brute_active     <= '0;
      brute_reads_done <= '0;
      brute_last_slot  <= 1'b0;
      brute_done       <= '0;
      for (int s = 0; s < 2; s++) begin
        brute_row[s] <= '0;
      end
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (brute_request[s]) begin
          brute_active[s]     <= 1'b1;
          brute_row[s]        <= '0;
          brute_reads_done[s] <= 1'b0;
        end else if (brute_issue && brute_slot == 1'(s)) begin
          brute_row[s] <= brute_row[s] + 8'd1;
          if (brute_row[s] == 8'd255) begin
            brute_reads_done[s] <= 1'b1;
          end
        end
        if (brute_finish[s]) begin
          brute_active[s] <= 1'b0;
        end
      end
      if (brute_issue) begin
        brute_last_slot <= brute_slot;
      end
      brute_done <= brute_finish;
    end
  end

  // --------------------------------------------------------------------------
  // Read issue
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (core_rst) begin
      read_valid <= 1'b0;
      read_brute <= 1'b0;
      read_row   <= '0;
      read_slot  <= 1'b0;
    end else begin
      read_valid <= count_issue | brute_issue;
      read_brute <= ~count_issue;
      read_row   <= count_issue ? count_row : brute_row[brute_slot];
      read_slot  <= count_issue ? count_slot : brute_slot;
    end
  end

  assign lookup_stall = load_active | read_valid;
  assign lookup_taken = lookup_valid & ~lookup_stall;

  // --------------------------------------------------------------------------
  // Bitmap macros
  // --------------------------------------------------------------------------
  assign bitmap_read = ~load_active & (read_valid | lookup_valid);
  assign bitmap_addr = load_active ? load_row_q
                     : read_valid  ? read_row
                     :               lookup_id[14:7];
  assign bitmap_ce   = load_write | {8{bitmap_read}};
  assign bitmap_we   = load_write;

  vse_sram_256x128 u_bitmap0 (
    .clk   (clk),
    .ce    (bitmap_ce[0]),
    .we    (bitmap_we[0]),
    .addr  (bitmap_addr),
    .wdata (load_data_q[127:0]),
    .rdata (bitmap_rdata[0])
  );

  vse_sram_256x128 u_bitmap1 (
    .clk   (clk),
    .ce    (bitmap_ce[1]),
    .we    (bitmap_we[1]),
    .addr  (bitmap_addr),
    .wdata (load_data_q[255:128]),
    .rdata (bitmap_rdata[1])
  );

  vse_sram_256x128 u_bitmap2 (
    .clk   (clk),
    .ce    (bitmap_ce[2]),
    .we    (bitmap_we[2]),
    .addr  (bitmap_addr),
    .wdata (load_data_q[127:0]),
    .rdata (bitmap_rdata[2])
  );

  vse_sram_256x128 u_bitmap3 (
    .clk   (clk),
    .ce    (bitmap_ce[3]),
    .we    (bitmap_we[3]),
    .addr  (bitmap_addr),
    .wdata (load_data_q[255:128]),
    .rdata (bitmap_rdata[3])
  );

  vse_sram_256x128 u_bitmap4 (
    .clk   (clk),
    .ce    (bitmap_ce[4]),
    .we    (bitmap_we[4]),
    .addr  (bitmap_addr),
    .wdata (load_data_q[127:0]),
    .rdata (bitmap_rdata[4])
  );

  vse_sram_256x128 u_bitmap5 (
    .clk   (clk),
    .ce    (bitmap_ce[5]),
    .we    (bitmap_we[5]),
    .addr  (bitmap_addr),
    .wdata (load_data_q[255:128]),
    .rdata (bitmap_rdata[5])
  );

  vse_sram_256x128 u_bitmap6 (
    .clk   (clk),
    .ce    (bitmap_ce[6]),
    .we    (bitmap_we[6]),
    .addr  (bitmap_addr),
    .wdata (load_data_q[127:0]),
    .rdata (bitmap_rdata[6])
  );

  vse_sram_256x128 u_bitmap7 (
    .clk   (clk),
    .ce    (bitmap_ce[7]),
    .we    (bitmap_we[7]),
    .addr  (bitmap_addr),
    .wdata (load_data_q[255:128]),
    .rdata (bitmap_rdata[7])
  );

  // --------------------------------------------------------------------------
  // Lookup bit select
  // --------------------------------------------------------------------------
  // lookup_terms is valid two cycles after the cycle in which a lookup is taken
  always_ff @(posedge clk) begin
    if (core_rst) begin
      lookup_live  <= 1'b0;
      lookup_bit   <= '0;
      lookup_terms <= '0;
    end else begin
      lookup_live <= lookup_taken;
      if (lookup_taken) begin
        lookup_bit <= lookup_id[6:0];
      end
      if (lookup_live) begin
        lookup_terms <= lookup_select;
      end
    end
  end

  always_comb begin
    for (int t = 0; t < 8; t++) begin
      lookup_select[t] = bitmap_rdata[t][lookup_bit];
    end
  end

  // --------------------------------------------------------------------------
  // Combine chain
  // --------------------------------------------------------------------------
  // Predicate of the read's slot, taken with the read so that the data stage
  // sees only flops
  always_ff @(posedge pipe_clk) begin
    clear_ok  <= ~(read_slot ? require1 : require0);
    set_ok    <= ~(read_slot ? exclude1 : exclude0);
    any_terms <= read_slot ? any1 : any0;
    any_none  <= (read_slot ? any1 : any0) == 8'd0;
  end

  assign all_chain[0] = '1;
  assign hit_chain[0] = {128{any_none}};

  vse_scan_pair u_pair0 (
    .low_bits  (bitmap_rdata[0]),
    .high_bits (bitmap_rdata[1]),
    .clear_ok  (clear_ok[1:0]),
    .set_ok    (set_ok[1:0]),
    .any_terms (any_terms[1:0]),
    .all_in    (all_chain[0]),
    .hit_in    (hit_chain[0]),
    .all_out   (all_chain[1]),
    .hit_out   (hit_chain[1])
  );

  vse_scan_pair u_pair1 (
    .low_bits  (bitmap_rdata[2]),
    .high_bits (bitmap_rdata[3]),
    .clear_ok  (clear_ok[3:2]),
    .set_ok    (set_ok[3:2]),
    .any_terms (any_terms[3:2]),
    .all_in    (all_chain[1]),
    .hit_in    (hit_chain[1]),
    .all_out   (all_chain[2]),
    .hit_out   (hit_chain[2])
  );

  vse_scan_pair u_pair2 (
    .low_bits  (bitmap_rdata[4]),
    .high_bits (bitmap_rdata[5]),
    .clear_ok  (clear_ok[5:4]),
    .set_ok    (set_ok[5:4]),
    .any_terms (any_terms[5:4]),
    .all_in    (all_chain[2]),
    .hit_in    (hit_chain[2]),
    .all_out   (all_chain[3]),
    .hit_out   (hit_chain[3])
  );

  vse_scan_pair u_pair3 (
    .low_bits  (bitmap_rdata[6]),
    .high_bits (bitmap_rdata[7]),
    .clear_ok  (clear_ok[7:6]),
    .set_ok    (set_ok[7:6]),
    .any_terms (any_terms[7:6]),
    .all_in    (all_chain[3]),
    .hit_in    (hit_chain[3]),
    .all_out   (all_chain[4]),
    .hit_out   (hit_chain[4])
  );

  // --------------------------------------------------------------------------
  // Pass vector
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (core_rst) begin
      data_valid <= 1'b0;
      data_brute <= 1'b0;
      data_row   <= '0;
      data_slot  <= 1'b0;
      pass_valid <= 1'b0;
      pass_brute <= 1'b0;
      pass_row   <= '0;
      pass_slot  <= 1'b0;
    end else begin
      data_valid <= read_valid;
      data_brute <= read_brute;
      data_row   <= read_row;
      data_slot  <= read_slot;
      pass_valid <= data_valid;
      pass_brute <= data_brute;
      pass_row   <= data_row;
      pass_slot  <= data_slot;
    end
  end

  always_ff @(posedge pipe_clk) begin
    pass_bits <= all_chain[4] & hit_chain[4];
  end

  assign pass_any = |pass_bits;

  // --------------------------------------------------------------------------
  // Count
  // --------------------------------------------------------------------------
  vse_scan_popcount u_popcount (
    .clk   (pipe_clk),
    .bits  (pass_bits),
    .total (row_count)
  );

  always_ff @(posedge clk) begin
    if (core_rst) begin
      byte_valid    <= 1'b0;
      byte_last     <= 1'b0;
      quarter_valid <= 1'b0;
      quarter_last  <= 1'b0;
      total_valid   <= 1'b0;
      total_last    <= 1'b0;
      count_finish  <= 1'b0;
      threshold     <= '0;
    end else begin
      byte_valid    <= pass_valid & ~pass_brute;
      byte_last     <= pass_row == 8'd255;
      quarter_valid <= byte_valid;
      quarter_last  <= byte_last;
      total_valid   <= quarter_valid;
      total_last    <= quarter_last;
      count_finish  <= total_valid & total_last;
      threshold     <= cfg_brute_threshold;
    end
  end

  always_ff @(posedge pipe_clk) begin
    if (core_rst || count_start) begin
      count_sum <= '0;
    end else if (total_valid) begin
      count_sum <= count_sum + 16'(row_count);
    end
  end

  // --------------------------------------------------------------------------
  // Row queues and extractors
  // --------------------------------------------------------------------------
  // Rows without a passing node never enter a queue
  assign row_push[0] = pass_valid & pass_brute & pass_any & ~pass_slot;
  assign row_push[1] = pass_valid & pass_brute & pass_any & pass_slot;

  vse_scan_extract #(.DEPTH(QUEUE_DEPTH)) u_extract0 (
    .clk       (clk),
    .gated_clk (brute_clk),
    .core_rst  (core_rst),
    .push      (row_push[0]),
    .push_bits (pass_bits),
    .push_row  (pass_row),
    .queued    (row_queued[0]),
    .busy      (extract_busy[0]),
    .id_valid  (brute_id_valid[0]),
    .id        (brute_id[0]),
    .id_room   (brute_id_room[0])
  );

  vse_scan_extract #(.DEPTH(QUEUE_DEPTH)) u_extract1 (
    .clk       (clk),
    .gated_clk (brute_clk),
    .core_rst  (core_rst),
    .push      (row_push[1]),
    .push_bits (pass_bits),
    .push_row  (pass_row),
    .queued    (row_queued[1]),
    .busy      (extract_busy[1]),
    .id_valid  (brute_id_valid[1]),
    .id        (brute_id[1]),
    .id_room   (brute_id_room[1])
  );

endmodule
