// ============================================================================
// vse_axi.sv
// AXI4 read master, burst tracking and beat routing
// ============================================================================

module vse_axi #(
  parameter int LANES = 32
) (
  input  logic         clk,
  input  logic         core_rst,
  input  logic         core_por,
  input  logic         test_mode,

  output logic         axi_arvalid,
  input  logic         axi_arready,
  output logic [31:0]  axi_araddr,
  output logic [2:0]   axi_arid,
  output logic [7:0]   axi_arlen,
  input  logic         axi_rvalid,
  output logic         axi_rready,
  input  logic [255:0] axi_rdata,
  input  logic [2:0]   axi_rid,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,

  input  logic [31:9]  cfg_bitmap_base,
  input  logic         load_request,
  output logic         load_busy,
  input  logic         intake_idle,
  input  logic         scan_load_idle,

  input  logic [1:0]   list_request_valid,
  input  logic [14:0]  list_request_id0,
  input  logic [14:0]  list_request_id1,
  input  logic [31:6]  list_base0,
  input  logic [31:6]  list_base1,
  output logic [1:0]   list_grant,

  input  logic [1:0]   vector_request_valid,
  input  logic [14:0]  vector_request_id0,
  input  logic [14:0]  vector_request_id1,
  input  logic [31:7]  vector_base0,
  input  logic [31:7]  vector_base1,
  output logic [1:0]   vector_grant,

  output logic [1:0]   list_beat_valid,
  output logic         list_beat_word,
  output logic [255:0] list_beat_data,

  output logic         load_valid,
  output logic [7:0]   load_row,
  output logic [1:0]   load_pair,
  output logic [255:0] load_data,

  output logic         store_read_enable,
  output logic [5:0]   store_read_address,
  input  logic         store_hold,

  output logic         beat_valid,
  // verilator lint_off UNUSEDSIGNAL
  input  logic         beat_ready,
  // verilator lint_on UNUSEDSIGNAL
  output logic         beat_slot,
  output logic         beat_last,
  output logic [255:0] vector_word,

  output logic         axi_error
);

  localparam logic [2:0] ID_LOAD    = 3'd0;
  localparam logic [2:0] ID_LIST0   = 3'd2;
  localparam logic [2:0] ID_LIST1   = 3'd3;
  localparam logic [2:0] ID_VECTOR0 = 3'd4;
  localparam logic [2:0] ID_VECTOR1 = 3'd5;

  localparam logic [7:0] LEN_LOAD   = 8'd15;
  localparam logic [7:0] LEN_LIST   = 8'd1;
  localparam logic [7:0] LEN_VECTOR = 8'd3;

  localparam int LOAD_BURSTS   = 64;
  localparam int LOAD_BEATS    = 1024;
  localparam int LOAD_LIMIT    = 4;
  localparam int LIST_LIMIT    = 4;
  localparam int VECTOR_LIMIT  = 16;

  // ==========================================================================
  // Read data register
  // ==========================================================================

  // The valid, ID and last bits belong to the burst tracking and take only
  // the power-on reset, so a beat caught on the core reset edge is counted.
  logic         r_valid;
  logic [2:0]   r_id;
  logic         r_last;
  logic [1:0]   r_resp;
  logic [255:0] r_data;
  logic         r_transfer;
  logic         r_clk;

  assign r_transfer = axi_rvalid & axi_rready;

  vse_clock_gate u_gate_rdata (
    .clk         (clk),
    .enable      (r_transfer | core_rst),
    .test_enable (test_mode),
    .gated_clk   (r_clk)
  );

  always_ff @(posedge clk) begin
    if (core_por) begin
      r_valid <= 1'b0;
      r_id    <= 3'd0;
      r_last  <= 1'b0;
      r_resp  <= 2'b00;
    end else begin
      r_valid <= r_transfer;
      if (r_transfer) begin
        r_id   <= axi_rid;
        r_last <= axi_rlast;
        r_resp <= axi_rresp;
      end
    end
  end

  always_ff @(posedge r_clk) begin
    r_data <= axi_rdata;
  end

  // ==========================================================================
  // Burst tracking
  // ==========================================================================

  logic [2:0] outstanding_load;
  logic [2:0] outstanding_list0;
  logic [2:0] outstanding_list1;
  logic [4:0] outstanding_vector0;
  logic [4:0] outstanding_vector1;
  logic       list_word0;
  logic       list_word1;
  logic [1:0] vector_beat0;
  logic [1:0] vector_beat1;
  logic       drain;

  logic       r_load;
  logic       r_list0;
  logic       r_list1;
  logic       r_vector0;
  logic       r_vector1;
  logic       r_end_load;
  logic       r_end_list0;
  logic       r_end_list1;
  logic       r_end_vector0;
  logic       r_end_vector1;

  logic       grant_load;
  logic       grant_any;
  logic       stage_valid;
  logic [2:0] stage_id;
  logic       skid_valid;
  logic [2:0] skid_id;

  logic [2:0] outstanding_load_next;
  logic [2:0] outstanding_list0_next;
  logic [2:0] outstanding_list1_next;
  logic [4:0] outstanding_vector0_next;
  logic [4:0] outstanding_vector1_next;
  logic       outstanding_any_next;

  assign r_load    = r_valid & (r_id == ID_LOAD);
  assign r_list0   = r_valid & (r_id == ID_LIST0);
  assign r_list1   = r_valid & (r_id == ID_LIST1);
  assign r_vector0 = r_valid & (r_id == ID_VECTOR0);
  assign r_vector1 = r_valid & (r_id == ID_VECTOR1);

  assign r_end_load    = r_load & r_last;
  assign r_end_list0   = r_list0 & r_last;
  assign r_end_list1   = r_list1 & r_last;
  assign r_end_vector0 = r_vector0 & r_last;
  assign r_end_vector1 = r_vector1 & r_last;

  // A granted request that has not reached the bus at a core reset is
  // dropped and no longer counted
  logic       stage_drop;
  logic       skid_drop;
  logic [1:0] drop_load;
  logic [1:0] drop_list0;
  logic [1:0] drop_list1;
  logic [1:0] drop_vector0;
  logic [1:0] drop_vector1;

  assign stage_drop = stage_valid & core_rst;
  assign skid_drop  = skid_valid & core_rst;

  always_comb begin
    drop_load    = 2'd0;
    drop_list0   = 2'd0;
    drop_list1   = 2'd0;
    drop_vector0 = 2'd0;
    drop_vector1 = 2'd0;
    case ({stage_drop, stage_id})
      {1'b1, ID_LOAD}:    drop_load    = 2'd1;
      {1'b1, ID_LIST0}:   drop_list0   = 2'd1;
      {1'b1, ID_LIST1}:   drop_list1   = 2'd1;
      {1'b1, ID_VECTOR0}: drop_vector0 = 2'd1;
      {1'b1, ID_VECTOR1}: drop_vector1 = 2'd1;
      default: ;
    endcase
    case ({skid_drop, skid_id})
      {1'b1, ID_LOAD}:    drop_load    = drop_load + 2'd1;
      {1'b1, ID_LIST0}:   drop_list0   = drop_list0 + 2'd1;
      {1'b1, ID_LIST1}:   drop_list1   = drop_list1 + 2'd1;
      {1'b1, ID_VECTOR0}: drop_vector0 = drop_vector0 + 2'd1;
      {1'b1, ID_VECTOR1}: drop_vector1 = drop_vector1 + 2'd1;
      default: ;
    endcase
  end

  assign outstanding_load_next    = outstanding_load + {2'b00, grant_load}
                                  - {2'b00, r_end_load} - {1'b0, drop_load};
  assign outstanding_list0_next   = outstanding_list0 + {2'b00, list_grant[0]}
                                  - {2'b00, r_end_list0} - {1'b0, drop_list0};
  assign outstanding_list1_next   = outstanding_list1 + {2'b00, list_grant[1]}
                                  - {2'b00, r_end_list1} - {1'b0, drop_list1};
  assign outstanding_vector0_next = outstanding_vector0 + {4'd0, vector_grant[0]}
                                  - {4'd0, r_end_vector0} - {3'd0, drop_vector0};
  assign outstanding_vector1_next = outstanding_vector1 + {4'd0, vector_grant[1]}
                                  - {4'd0, r_end_vector1} - {3'd0, drop_vector1};

  assign outstanding_any_next = (outstanding_load_next != 3'd0)
                              | (outstanding_list0_next != 3'd0)
                              | (outstanding_list1_next != 3'd0)
                              | (outstanding_vector0_next != 5'd0)
                              | (outstanding_vector1_next != 5'd0);

  // Beats of every burst counted before or during a core reset are
  // discarded, and no request is granted until the last one is in.
  always_ff @(posedge clk) begin
    if (core_por) begin
      outstanding_load    <= 3'd0;
      outstanding_list0   <= 3'd0;
      outstanding_list1   <= 3'd0;
      outstanding_vector0 <= 5'd0;
      outstanding_vector1 <= 5'd0;
      list_word0          <= 1'b0;
      list_word1          <= 1'b0;
      vector_beat0        <= 2'd0;
      vector_beat1        <= 2'd0;
      drain               <= 1'b0;
    end else begin
      outstanding_load    <= outstanding_load_next;
      outstanding_list0   <= outstanding_list0_next;
      outstanding_list1   <= outstanding_list1_next;
      outstanding_vector0 <= outstanding_vector0_next;
      outstanding_vector1 <= outstanding_vector1_next;
      drain               <= core_rst | (drain & outstanding_any_next);
      if (r_list0) begin
        list_word0 <= ~r_last;
      end
      if (r_list1) begin
        list_word1 <= ~r_last;
      end
      if (r_vector0) begin
        vector_beat0 <= r_last ? 2'd0 : vector_beat0 + 2'd1;
      end
      if (r_vector1) begin
        vector_beat1 <= r_last ? 2'd0 : vector_beat1 + 2'd1;
      end
    end
  end

  // ==========================================================================
  // Bitmap load
  // ==========================================================================

  typedef enum logic [1:0] {
    LOAD_IDLE,
    LOAD_PENDING,
    LOAD_RUN
  } load_state_t;

  load_state_t load_state;
  logic [6:0]  load_burst;
  logic [10:0] load_beat;
  logic        load_beats_in;
  logic        load_want;

  assign load_want = (load_state == LOAD_RUN)
                   & (load_burst != 7'(LOAD_BURSTS))
                   & (outstanding_load != 3'(LOAD_LIMIT));

  always_ff @(posedge clk) begin
    if (core_rst) begin
      load_state    <= LOAD_IDLE;
      load_burst    <= 7'd0;
      load_beat     <= 11'd0;
      load_beats_in <= 1'b0;
    end else begin
      load_beats_in <= (load_state == LOAD_RUN) & (load_beat == 11'(LOAD_BEATS));
      case (load_state)
        LOAD_IDLE: begin
          if (load_request) begin
            load_state <= LOAD_PENDING;
          end
        end
        LOAD_PENDING: begin
          if (intake_idle) begin
            load_state <= LOAD_RUN;
            load_burst <= 7'd0;
            load_beat  <= 11'd0;
          end
        end
        default: begin
          if (grant_load) begin
            load_burst <= load_burst + 7'd1;
          end
          if (load_valid) begin
            load_beat <= load_beat + 11'd1;
          end
          if (load_beats_in && scan_load_idle) begin
            load_state <= LOAD_IDLE;
          end
        end
      endcase
    end
  end

  assign load_busy = (load_state != LOAD_IDLE);

  // ==========================================================================
  // Request arbitration
  // ==========================================================================

  logic        request_open;
  logic        list_ok0;
  logic        list_ok1;
  logic        vector_ok0;
  logic        vector_ok1;
  logic [2:0]  grant_id;
  logic [7:0]  grant_len;
  logic [25:0] grant_base;
  logic [16:0] grant_offset;

  // A request moves on from the stage whenever the skid entry is empty, so
  // the grant depends on flops only
  assign request_open = ~(stage_valid & skid_valid) & ~drain & ~core_rst;

  assign list_ok0   = list_request_valid[0] & (outstanding_list0 != 3'(LIST_LIMIT));
  assign list_ok1   = list_request_valid[1] & (outstanding_list1 != 3'(LIST_LIMIT));
  assign vector_ok0 = vector_request_valid[0] & (outstanding_vector0 != 5'(VECTOR_LIMIT));
  assign vector_ok1 = vector_request_valid[1] & (outstanding_vector1 != 5'(VECTOR_LIMIT));

  // Load, lists, vectors, slot 0 first within a kind
  always_comb begin
    grant_load   = 1'b0;
    list_grant   = 2'b00;
    vector_grant = 2'b00;
    if (request_open) begin
      if (load_want) begin
        grant_load = 1'b1;
      end else if (list_ok0) begin
        list_grant[0] = 1'b1;
      end else if (list_ok1) begin
        list_grant[1] = 1'b1;
      end else if (vector_ok0) begin
        vector_grant[0] = 1'b1;
      end else if (vector_ok1) begin
        vector_grant[1] = 1'b1;
      end
    end
  end

  assign grant_any = grant_load | (|list_grant) | (|vector_grant);

  // Base and offset in units of 64 bytes, added in the next stage
  always_comb begin
    if (grant_load) begin
      grant_id     = ID_LOAD;
      grant_len    = LEN_LOAD;
      grant_base   = {cfg_bitmap_base, 3'b000};
      grant_offset = {8'd0, load_burst[5:0], 3'b000};
    end else if (list_grant[0]) begin
      grant_id     = ID_LIST0;
      grant_len    = LEN_LIST;
      grant_base   = list_base0;
      grant_offset = {2'b00, list_request_id0};
    end else if (list_grant[1]) begin
      grant_id     = ID_LIST1;
      grant_len    = LEN_LIST;
      grant_base   = list_base1;
      grant_offset = {2'b00, list_request_id1};
    end else if (vector_grant[0]) begin
      grant_id     = ID_VECTOR0;
      grant_len    = LEN_VECTOR;
      grant_base   = {vector_base0, 1'b0};
      grant_offset = {1'b0, vector_request_id0, 1'b0};
    end else begin
      grant_id     = ID_VECTOR1;
      grant_len    = LEN_VECTOR;
      grant_base   = {vector_base1, 1'b0};
      grant_offset = {1'b0, vector_request_id1, 1'b0};
    end
  end

  // ==========================================================================
  // Read address register
  // ==========================================================================

  // Granted requests pass a stage, where the address is added, then the
  // output register with a skid entry behind it. A request on the bus is
  // kept through a core reset until axi_arready takes it.
  logic [7:0]  stage_len;
  logic [25:0] stage_base;
  logic [16:0] stage_offset;
  logic [31:0] stage_address;
  logic [31:0] skid_address;
  logic [7:0]  skid_len;
  logic        stage_move;
  logic        skid_move;
  logic        output_free;
  logic        output_load;
  logic        stage_clk;
  logic        output_clk;
  logic        skid_clk;

  assign stage_address = {stage_base + {9'd0, stage_offset}, 6'b000000};
  assign stage_move    = stage_valid & ~skid_valid & ~core_rst;
  assign skid_move     = skid_valid & ~core_rst;
  assign output_free   = ~axi_arvalid | axi_arready;

  // axi_arready reaches only the gate enables, never the wide data muxes
  assign output_load = output_free & (skid_move | stage_move);

  vse_clock_gate u_gate_stage (
    .clk         (clk),
    .enable      (grant_any | core_por),
    .test_enable (test_mode),
    .gated_clk   (stage_clk)
  );

  vse_clock_gate u_gate_output (
    .clk         (clk),
    .enable      (output_load | core_por),
    .test_enable (test_mode),
    .gated_clk   (output_clk)
  );

  vse_clock_gate u_gate_skid (
    .clk         (clk),
    .enable      ((stage_move & ~output_free) | core_por),
    .test_enable (test_mode),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge clk) begin
    if (core_por) begin
      stage_valid <= 1'b0;
      skid_valid  <= 1'b0;
      axi_arvalid <= 1'b0;
    end else begin
      if (grant_any) begin
        stage_valid <= 1'b1;
      end else if (stage_move || stage_drop) begin
        stage_valid <= 1'b0;
      end
      if (skid_drop || (skid_valid && output_free)) begin
        skid_valid <= 1'b0;
      end else if (stage_move && !output_free) begin
        skid_valid <= 1'b1;
      end
      if (output_free) begin
        axi_arvalid <= skid_move | stage_move;
      end
    end
  end

  always_ff @(posedge stage_clk) begin
    if (core_por) begin
      stage_id     <= 3'd0;
      stage_len    <= 8'd0;
      stage_base   <= 26'd0;
      stage_offset <= 17'd0;
    end else begin
      stage_id     <= grant_id;
      stage_len    <= grant_len;
      stage_base   <= grant_base;
      stage_offset <= grant_offset;
    end
  end

  always_ff @(posedge output_clk) begin
    if (core_por) begin
      axi_araddr <= 32'd0;
      axi_arid   <= 3'd0;
      axi_arlen  <= 8'd0;
    end else if (skid_move) begin
      axi_araddr <= skid_address;
      axi_arid   <= skid_id;
      axi_arlen  <= skid_len;
    end else begin
      axi_araddr <= stage_address;
      axi_arid   <= stage_id;
      axi_arlen  <= stage_len;
    end
  end

  always_ff @(posedge skid_clk) begin
    if (core_por) begin
      skid_address <= 32'd0;
      skid_id      <= 3'd0;
      skid_len     <= 8'd0;
    end else begin
      skid_address <= stage_address;
      skid_id      <= stage_id;
      skid_len     <= stage_len;
    end
  end

  // ==========================================================================
  // Read data routing
  // ==========================================================================

  logic r_use;

  assign r_use = ~drain & ~core_rst;

  assign list_beat_valid = {r_list1 & r_use, r_list0 & r_use};
  assign list_beat_word  = r_list1 ? list_word1 : list_word0;
  assign list_beat_data  = r_data;

  assign load_valid = r_load & r_use;
  assign load_row   = load_beat[9:2];
  assign load_pair  = load_beat[1:0];
  assign load_data  = r_data;

  // ==========================================================================
  // Vector beats
  // ==========================================================================

  // The query store is addressed from the registered ID and beat count, and
  // the vector word waits one more register for its read data.
  logic         r_vector_use;
  logic         r_vector_slot;
  logic [1:0]   r_vector_beat;
  logic         word_clk;

  assign r_vector_use  = (r_vector0 | r_vector1) & r_use;
  assign r_vector_slot = r_id[0];
  assign r_vector_beat = r_vector_slot ? vector_beat1 : vector_beat0;

  assign store_read_enable  = r_vector_use;
  assign store_read_address = {3'b000, r_vector_slot, r_vector_beat};

  vse_clock_gate u_gate_word (
    .clk         (clk),
    .enable      (r_vector_use | core_rst),
    .test_enable (test_mode),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge clk) begin
    if (core_rst) begin
      beat_valid <= 1'b0;
      beat_slot  <= 1'b0;
      beat_last  <= 1'b0;
    end else begin
      beat_valid <= r_vector_use;
      if (r_vector_use) begin
        beat_slot <= r_vector_slot;
        beat_last <= (r_vector_beat == 2'd3);
      end
    end
  end

  always_ff @(posedge word_clk) begin
    vector_word <= r_data;
  end

  // ==========================================================================
  // Read ready and error
  // ==========================================================================

  // A 16-lane beat takes two cycles, so ready drops after every beat
  logic ready_next;

  assign ready_next = core_rst | ~(store_hold | ((LANES == 16) & r_transfer));

  always_ff @(posedge clk) begin
    if (core_por) begin
      axi_rready <= 1'b1;
      axi_error  <= 1'b0;
    end else begin
      axi_rready <= ready_next;
      axi_error  <= r_valid & (r_resp != 2'b00) & ~core_rst;
    end
  end

endmodule
