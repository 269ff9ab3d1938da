// ============================================================================
// vse_walker_slot.sv
// Walk and brute-scan control of one slot
// ============================================================================

module vse_walker_slot (
  input  logic         clk,
  input  logic         core_rst,
  input  logic         test_mode,

  input  logic         start,
  input  logic [14:0]  entry,
  input  logic [7:0]   max_expand,
  input  logic [5:0]   cfg_min_pass,
  input  logic [31:6]  cfg_adj_base,
  input  logic [31:7]  cfg_vec_base,
  output logic [31:6]  list_base,
  output logic [31:7]  vector_base,

  output logic         count_request,
  input  logic         count_done,
  input  logic         count_brute,
  output logic         brute_request,
  input  logic         brute_id_valid,
  input  logic [14:0]  brute_id,
  output logic         brute_id_room,
  input  logic         brute_done,

  output logic         clear_request,
  input  logic         clear_done,
  output logic         id_valid,
  output logic [14:0]  id,
  output logic [2:0]   id_tag,
  input  logic         id_take,
  input  logic         dec_valid,
  input  logic [14:0]  dec_id,
  input  logic [2:0]   dec_tag,
  input  logic         dec_pass,
  input  logic         dec_visited,

  output logic         list_request_valid,
  output logic [14:0]  list_request_id,
  input  logic         list_grant,
  output logic         vector_request_valid,
  output logic [14:0]  vector_request_id,
  input  logic         vector_grant,

  input  logic         list_beat_valid,
  input  logic         list_beat_word,
  output logic         list_ce,
  output logic         list_we,
  output logic [5:0]   list_address,
  input  logic [255:0] list_rdata,

  output logic         queue_ce,
  output logic         queue_we,
  output logic [7:0]   queue_address,
  output logic [63:0]  queue_wdata,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [63:0]  queue_rdata,
  // verilator lint_on UNUSEDSIGNAL

  input  logic         dist_valid,
  input  logic [22:0]  dist_value,

  output logic         beam_clear,
  output logic         insert_valid,
  output logic [22:0]  insert_dist,
  output logic [15:0]  insert_id,
  output logic         insert_expanded,
  input  logic         insert_busy,
  input  logic         next_valid,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0]  next_id,
  // verilator lint_on UNUSEDSIGNAL
  output logic         mark_expanded,

  output logic         frame_request,
  input  logic         frame_done
);

  // Filter tags
  localparam logic [2:0] TAG_ENTRY   = 3'd1;
  localparam logic [2:0] TAG_PRIMARY = 3'd2;
  localparam logic [2:0] TAG_TWO_HOP = 3'd3;

  // Candidate queue rings
  localparam logic [7:0] VECTOR_FIRST = 8'd64;
  localparam logic [7:0] VECTOR_LAST  = 8'd255;
  localparam logic [7:0] VECTOR_SIZE  = 8'd192;
  localparam logic [6:0] LIST_SIZE    = 7'd64;

  // 16 bursts on the bus and about two vectors in the distance pipeline
  localparam int FLIGHT_DEPTH = 20;

  typedef enum logic [2:0] {
    S_IDLE,
    S_PREPARE,
    S_BRUTE,
    S_WALK,
    S_DECIDE,
    S_DONE
  } state_t;

  state_t state;
  state_t state_next;

  // ==========================================================================
  // Declarations
  // ==========================================================================

  // query
  logic               count_seen;
  logic               clear_seen;
  logic               brute_mode;
  logic               brute_finished;
  logic [5:0]         min_pass;
  logic [8:0]         expand_count;
  logic [8:0]         expand_limit;

  // expansion
  logic               primary_phase;
  logic               primary_offered;
  logic               two_hop;
  logic               serial_primary;
  logic [5:0]         pass_count;
  logic               primary_end;

  // filter offer
  logic               offer_valid;
  logic [14:0]        offer_id;
  logic [2:0]         offer_tag;
  logic               offer_room;
  logic               offer_taken;
  logic [3:0]         in_flight;
  logic [3:0]         in_flight_next;

  // decisions
  logic               decision_valid;
  logic [14:0]        decision_id;
  logic [2:0]         decision_tag;
  logic               decision_pass;
  logic               decision_visited;
  logic               push_vector;
  logic               push_list;
  logic               push_brute;
  logic               push_any;

  // list buffer
  logic [5:0]         buffer_written;
  logic [5:0]         buffer_read;
  logic [5:0]         buffer_held;
  logic               list_request_held;
  logic [14:0]        list_request_node;
  logic               read_pending;
  logic               read_second;
  logic               read_want;
  logic               read_go;
  logic               word_valid;
  logic [255:0]       word;
  logic [15:0]        word_mask;
  logic               list_primary;
  logic               word_finished;
  logic               offer_load;
  logic [15:0]        entry_pick;
  logic [14:0]        entry_node;

  // candidate queue
  logic [7:0]         vector_write;
  logic [7:0]         vector_read;
  logic [7:0]         vector_count;
  logic [7:0]         vector_count_next;
  logic [5:0]         list_write;
  logic [5:0]         list_read;
  logic [6:0]         list_count;
  logic [6:0]         list_count_next;
  logic               vector_pop_want;
  logic               vector_pop_go;
  logic               vector_pop_pending;
  logic               list_pop_go;
  logic               list_pop_pending;

  // vector head
  logic [1:0]         head_count;
  logic [1:0]         head_count_next;
  logic [15:0]        head0;
  logic [15:0]        head1;
  logic [15:0]        head2;

  // vectors in flight
  logic [4:0]         flight_write;
  logic [4:0]         flight_read;
  logic [4:0]         flight_count;
  logic [15:0]        flight_entry [FLIGHT_DEPTH];
  logic [15:0]        flight_head;

  // completion
  logic               vector_quiet;
  logic               list_quiet;
  logic               quiet;
  logic               quiet_before;

  // ==========================================================================
  // Query control
  // ==========================================================================

  assign expand_limit = {1'b0, max_expand} + 9'd1;

  always_comb begin
    state_next = state;
    case (state)
      S_IDLE: begin
        if (start) begin
          state_next = S_PREPARE;
        end
      end
      S_PREPARE: begin
        if (count_seen && clear_seen) begin
          state_next = brute_mode ? S_BRUTE : S_WALK;
        end
      end
      S_BRUTE: begin
        if (brute_finished && quiet && quiet_before) begin
          state_next = S_DONE;
        end
      end
      S_WALK: begin
        if (quiet && quiet_before) begin
          state_next = S_DECIDE;
        end
      end
      S_DECIDE: begin
        if ((expand_count != expand_limit) && next_valid) begin
          state_next = S_WALK;
        end else begin
          state_next = S_DONE;
        end
      end
      S_DONE: begin
        if (frame_done) begin
          state_next = S_IDLE;
        end
      end
      default: begin
        state_next = S_IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      state          <= S_IDLE;
      count_request  <= 1'b0;
      clear_request  <= 1'b0;
      beam_clear     <= 1'b0;
      brute_request  <= 1'b0;
      mark_expanded  <= 1'b0;
      frame_request  <= 1'b0;
      count_seen     <= 1'b0;
      clear_seen     <= 1'b0;
      brute_mode     <= 1'b0;
      brute_finished <= 1'b0;
      min_pass       <= 6'd0;
      list_base      <= '0;
      vector_base    <= '0;
      expand_count   <= 9'd0;
    end else begin
      state         <= state_next;
      count_request <= (state == S_IDLE) & start;
      clear_request <= (state == S_IDLE) & start;
      beam_clear    <= (state == S_IDLE) & start;
      brute_request <= (state == S_PREPARE) & (state_next == S_BRUTE);
      mark_expanded <= (state == S_DECIDE) & (state_next == S_WALK);
      frame_request <= (state_next == S_DONE);

      if (state == S_IDLE) begin
        count_seen     <= 1'b0;
        clear_seen     <= 1'b0;
        brute_finished <= 1'b0;
      end else begin
        if (clear_done) begin
          clear_seen <= 1'b1;
        end
        if (brute_done) begin
          brute_finished <= 1'b1;
        end
      end

      // The registers are read when the count completes
      if ((state != S_IDLE) && count_done) begin
        count_seen  <= 1'b1;
        brute_mode  <= count_brute;
        min_pass    <= cfg_min_pass;
        list_base   <= cfg_adj_base;
        vector_base <= cfg_vec_base;
      end

      if ((state == S_PREPARE) && (state_next == S_WALK)) begin
        expand_count <= 9'd1;
      end else if ((state == S_DECIDE) && (state_next == S_WALK)) begin
        expand_count <= expand_count + 9'd1;
      end
    end
  end

  // ==========================================================================
  // Expansion
  // ==========================================================================

  logic expansion_start;

  assign expansion_start = (state_next == S_WALK) & ((state == S_PREPARE) | (state == S_DECIDE));

  assign primary_end = primary_phase & primary_offered & ~offer_valid & (in_flight == 4'd0);

  // The entry node's list and then each chosen entry's list
  always_ff @(posedge clk) begin
    if (core_rst) begin
      primary_phase     <= 1'b0;
      primary_offered   <= 1'b0;
      two_hop           <= 1'b0;
      serial_primary    <= 1'b0;
      pass_count        <= 6'd0;
      list_request_held <= 1'b0;
      list_request_node <= 15'd0;
    end else begin
      if (expansion_start) begin
        primary_phase     <= 1'b1;
        primary_offered   <= 1'b0;
        two_hop           <= 1'b0;
        serial_primary    <= 1'b1;
        pass_count        <= 6'd0;
        list_request_held <= 1'b1;
        list_request_node <= (state == S_PREPARE) ? entry : next_id[14:0];
      end else begin
        if (primary_end) begin
          primary_phase <= 1'b0;
          two_hop       <= (pass_count < min_pass);
        end
        if (word_finished && read_second && list_primary) begin
          primary_offered <= 1'b1;
        end
        if (read_go && !read_second) begin
          serial_primary <= 1'b0;
        end
        if (decision_valid && (decision_tag == TAG_PRIMARY) && decision_pass) begin
          pass_count <= pass_count + 6'd1;
        end
        if (list_pop_pending) begin
          list_request_held <= 1'b1;
          list_request_node <= queue_rdata[14:0];
        end else if (list_request_valid && list_grant) begin
          list_request_held <= 1'b0;
        end
      end
    end
  end

  // The buffer holds 32 lists, so a request waits while it is full
  assign list_request_valid = list_request_held & ~buffer_held[5];
  assign list_request_id    = list_request_node;

  // ==========================================================================
  // List buffer
  // ==========================================================================

  // Arriving beats take the port first. Each list has two words at
  // addresses 2n and 2n + 1 of its buffer position n.
  assign read_want = ~read_pending & ~word_valid & (read_second | (buffer_written != buffer_read));
  assign read_go   = read_want & ~list_beat_valid;

  assign list_ce      = list_beat_valid | read_go;
  assign list_we      = list_beat_valid;
  assign list_address = list_beat_valid ? {buffer_written[4:0], list_beat_word}
                                        : {buffer_read[4:0], read_second};

  assign word_finished = word_valid & (word_mask == 16'd0);

  always_ff @(posedge clk) begin
    if (core_rst) begin
      buffer_held    <= 6'd0;
      buffer_written <= 6'd0;
      buffer_read    <= 6'd0;
      read_pending   <= 1'b0;
      read_second    <= 1'b0;
      word_valid     <= 1'b0;
      list_primary   <= 1'b0;
    end else begin
      buffer_held <= buffer_held + {5'd0, list_request_valid & list_grant}
                                 - {5'd0, word_finished & read_second};
      if (list_beat_valid && list_beat_word) begin
        buffer_written <= buffer_written + 6'd1;
      end
      read_pending <= read_go;
      if (read_go && !read_second) begin
        list_primary <= serial_primary;
      end
      if (read_pending) begin
        word_valid <= 1'b1;
      end else if (word_finished) begin
        word_valid  <= 1'b0;
        read_second <= ~read_second;
        if (read_second) begin
          buffer_read <= buffer_read + 6'd1;
        end
      end
    end
  end

  // List word and the mask of entries not yet offered
  logic word_clk;

  vse_clock_gate u_gate_word (
    .clk         (clk),
    .enable      (read_pending | core_rst),
    .test_enable (test_mode),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    if (core_rst) begin
      word <= '0;
    end else begin
      word <= list_rdata;
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      word_mask <= 16'd0;
    end else if (read_pending) begin
      for (int i = 0; i < 16; i++) begin
        word_mask[i] <= ~list_rdata[16 * i + 15];
      end
    end else if (offer_load) begin
      word_mask <= word_mask & ~entry_pick;
    end
  end

  // Lowest entry not yet offered, as a one-hot select
  always_comb begin
    entry_pick = word_mask & ~(word_mask - 16'd1);
    entry_node = 15'd0;
    for (int i = 0; i < 16; i++) begin
      entry_node = entry_node | ({15{entry_pick[i]}} & word[16 * i +: 15]);
    end
  end

  // ==========================================================================
  // Filter offer
  // ==========================================================================

  assign offer_taken = id_valid & id_take;
  assign offer_load  = word_valid & ~read_pending & (word_mask != 16'd0) & (~offer_valid | offer_taken);

  always_ff @(posedge clk) begin
    if (core_rst) begin
      offer_valid <= 1'b0;
      offer_id    <= 15'd0;
      offer_tag   <= 3'd0;
    end else begin
      if ((state == S_PREPARE) && (state_next == S_WALK)) begin
        offer_valid <= 1'b1;
        offer_id    <= entry;
        offer_tag   <= TAG_ENTRY;
      end else if (offer_load) begin
        offer_valid <= 1'b1;
        offer_id    <= entry_node;
        offer_tag   <= list_primary ? TAG_PRIMARY : TAG_TWO_HOP;
      end else if (offer_taken) begin
        offer_valid <= 1'b0;
      end
    end
  end

  assign id_valid = offer_valid & offer_room;
  assign id       = offer_id;
  assign id_tag   = offer_tag;

  // Each ID in flight may still push into either ring, so an ID is
  // offered only while both rings have room for it and every older one.
  // The room is taken from this cycle's counts, which leaves one spare
  // entry for the ID that may be taken in this cycle.
  assign in_flight_next = in_flight + {3'd0, offer_taken} - {3'd0, decision_valid};

  always_ff @(posedge clk) begin
    if (core_rst) begin
      in_flight  <= 4'd0;
      offer_room <= 1'b0;
    end else begin
      in_flight  <= in_flight_next;
      offer_room <= ((vector_count + {4'd0, in_flight}) <= (VECTOR_SIZE - 8'd2))
                  & ((list_count + {3'd0, in_flight}) <= (LIST_SIZE - 7'd2));
    end
  end

  // ==========================================================================
  // Decisions
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (core_rst) begin
      decision_valid   <= 1'b0;
      decision_id      <= 15'd0;
      decision_tag     <= 3'd0;
      decision_pass    <= 1'b0;
      decision_visited <= 1'b0;
    end else begin
      decision_valid <= dec_valid;
      if (dec_valid) begin
        decision_id      <= dec_id;
        decision_tag     <= dec_tag;
        decision_pass    <= dec_pass;
        decision_visited <= dec_visited;
      end
    end
  end

  // New nodes go to the vector ring, and failing primary entries not seen
  // before to the list ring as two-hop candidates
  assign push_vector = decision_valid & decision_pass & ~decision_visited;
  assign push_list   = decision_valid & (decision_tag == TAG_PRIMARY) & ~decision_pass & ~decision_visited;
  assign push_brute  = brute_id_valid & brute_id_room;
  assign push_any    = push_vector | push_list | push_brute;

  // ==========================================================================
  // Candidate queue
  // ==========================================================================

  logic       list_flush;
  logic       vector_pushed;
  logic       vector_popped;
  logic [1:0] head_used;

  assign list_flush = primary_end & ~(pass_count < min_pass);

  // The head has three entries so that a read can be issued in every cycle
  // without looking at this cycle's grant
  assign head_used       = head_count + {1'b0, vector_pop_pending};
  assign vector_pop_want = (vector_count != 8'd0) & (head_used != 2'd3);
  assign vector_pop_go   = vector_pop_want & ~push_any;
  assign list_pop_go     = two_hop & (list_count != 7'd0) & ~list_request_held & ~list_pop_pending
                         & ~push_any & ~vector_pop_go;

  assign vector_pushed = push_vector | push_brute;
  assign vector_popped = vector_pop_go;

  assign vector_count_next = vector_count + {7'd0, vector_pushed} - {7'd0, vector_popped};

  always_comb begin
    list_count_next = list_count;
    if (list_flush) begin
      list_count_next = 7'd0;
    end else begin
      list_count_next = list_count + {6'd0, push_list} - {6'd0, list_pop_go};
    end
  end

  always_comb begin
    queue_ce      = push_any | vector_pop_go | list_pop_go;
    queue_we      = push_any;
    queue_wdata   = 64'd0;
    queue_address = vector_read;
    if (push_brute) begin
      queue_address     = vector_write;
      queue_wdata[14:0] = brute_id;
    end else if (push_vector) begin
      queue_address     = vector_write;
      queue_wdata[14:0] = decision_id;
      queue_wdata[15]   = (decision_tag == TAG_ENTRY);
    end else if (push_list) begin
      queue_address     = {2'b00, list_write};
      queue_wdata[14:0] = decision_id;
    end else if (list_pop_go) begin
      queue_address = {2'b00, list_read};
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      vector_write       <= VECTOR_FIRST;
      vector_read        <= VECTOR_FIRST;
      vector_count       <= 8'd0;
      list_write         <= 6'd0;
      list_read          <= 6'd0;
      list_count         <= 7'd0;
      vector_pop_pending <= 1'b0;
      list_pop_pending   <= 1'b0;
    end else begin
      vector_count       <= vector_count_next;
      list_count         <= list_count_next;
      vector_pop_pending <= vector_pop_go;
      list_pop_pending   <= list_pop_go;
      if (vector_pushed) begin
        vector_write <= (vector_write == VECTOR_LAST) ? VECTOR_FIRST : vector_write + 8'd1;
      end
      if (vector_popped) begin
        vector_read <= (vector_read == VECTOR_LAST) ? VECTOR_FIRST : vector_read + 8'd1;
      end
      if (list_flush) begin
        list_read <= list_write;
      end else begin
        if (push_list) begin
          list_write <= list_write + 6'd1;
        end
        if (list_pop_go) begin
          list_read <= list_read + 6'd1;
        end
      end
    end
  end

  // ==========================================================================
  // Vector head
  // ==========================================================================

  // IDs wait here for the read address channel, oldest in head0
  logic [1:0] head_arrival;

  assign head_count_next = head_count - {1'b0, vector_grant} + {1'b0, vector_pop_pending};
  assign head_arrival    = head_count - {1'b0, vector_grant};

  always_ff @(posedge clk) begin
    if (core_rst) begin
      head_count <= 2'd0;
      head0      <= 16'd0;
      head1      <= 16'd0;
      head2      <= 16'd0;
    end else begin
      head_count <= head_count_next;
      if (vector_grant) begin
        head0 <= head1;
        head1 <= head2;
      end
      if (vector_pop_pending) begin
        case (head_arrival)
          2'd0:    head0 <= queue_rdata[15:0];
          2'd1:    head1 <= queue_rdata[15:0];
          default: head2 <= queue_rdata[15:0];
        endcase
      end
    end
  end

  assign vector_request_valid = (head_count != 2'd0) & (flight_count != 5'(FLIGHT_DEPTH));
  assign vector_request_id    = head0[14:0];

  // Room for the scan is decided a cycle early, with one entry spare for
  // a push in this cycle, and withheld whenever the head may want a read
  logic brute_room_next;

  assign brute_room_next = (state_next == S_BRUTE)
                         & (vector_count <= (VECTOR_SIZE - 8'd2))
                         & ~(((vector_count != 8'd0) | vector_pushed)
                             & ((head_count_next + {1'b0, vector_pop_go}) != 2'd3));

  always_ff @(posedge clk) begin
    if (core_rst) begin
      brute_id_room <= 1'b0;
    end else begin
      brute_id_room <= brute_room_next;
    end
  end

  // ==========================================================================
  // Vectors in flight
  // ==========================================================================

  // Node and expanded flag of each vector from its request to its distance
  logic flight_clk;

  vse_clock_gate u_gate_flight (
    .clk         (clk),
    .enable      (vector_grant | core_rst),
    .test_enable (test_mode),
    .gated_clk   (flight_clk)
  );

  always_ff @(posedge flight_clk) begin
    if (!core_rst) begin
      flight_entry[flight_write] <= head0;
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      flight_write <= 5'd0;
      flight_read  <= 5'd0;
      flight_count <= 5'd0;
    end else begin
      flight_count <= flight_count + {4'd0, vector_grant} - {4'd0, dist_valid};
      if (vector_grant) begin
        flight_write <= (flight_write == 5'(FLIGHT_DEPTH - 1)) ? 5'd0 : flight_write + 5'd1;
      end
      if (dist_valid) begin
        flight_read <= (flight_read == 5'(FLIGHT_DEPTH - 1)) ? 5'd0 : flight_read + 5'd1;
      end
    end
  end

  // The depth is not a power of two, so the read is an explicit mux
  always_comb begin
    flight_head = 16'd0;
    for (int i = 0; i < FLIGHT_DEPTH; i++) begin
      if (flight_read == 5'(i)) begin
        flight_head = flight_entry[i];
      end
    end
  end

  // ==========================================================================
  // Beam insert
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (core_rst) begin
      insert_valid    <= 1'b0;
      insert_dist     <= 23'd0;
      insert_id       <= 16'd0;
      insert_expanded <= 1'b0;
    end else begin
      insert_valid <= dist_valid;
      if (dist_valid) begin
        insert_dist     <= dist_value;
        insert_id       <= {1'b0, flight_head[14:0]};
        insert_expanded <= flight_head[15];
      end
    end
  end

  // ==========================================================================
  // Completion
  // ==========================================================================

  // The next entry is chosen only after every list is tested and every
  // distance is in the beam. Quiet must hold for two cycles so that the
  // beam has raised insert_busy for the last insert.
  assign vector_quiet = (vector_count == 8'd0) & (head_count == 2'd0) & ~vector_pop_pending
                      & (flight_count == 5'd0) & ~insert_valid & ~insert_busy;

  assign list_quiet = ~primary_phase & (list_count == 7'd0) & ~list_request_held & ~list_pop_pending
                    & (buffer_held == 6'd0) & ~read_pending & ~word_valid & ~read_second
                    & ~offer_valid & (in_flight == 4'd0);

  assign quiet = vector_quiet & (brute_mode | list_quiet);

  always_ff @(posedge clk) begin
    if (core_rst) begin
      quiet_before <= 1'b0;
    end else begin
      quiet_before <= quiet & ((state == S_WALK) | (state == S_BRUTE));
    end
  end

endmodule
