// ============================================================================
// vse_tile.sv
// Filtered vector search engine tile
// ============================================================================

module vse_tile #(
  parameter int LANES = 32
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         por_n,
  input  logic         test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [15:0]  scan_out,

  input  logic         query_valid,
  output logic         query_ready,
  input  logic         query_first,
  input  logic [127:0] query_data,

  output logic         result_valid,
  input  logic         result_ready,
  output logic         result_first,
  output logic         result_last,
  output logic [63:0]  result_data,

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

  input  logic         ahb_hsel,
  input  logic [7:0]   ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hresp
);

  // Chains are stitched after placement
  assign scan_out = 16'd0;

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic core_rst;
  logic core_por;
  logic fabric_rst;
  logic fabric_por;

  vse_reset u_reset (
    .clk        (clk),
    .hclk       (hclk),
    .rst_n      (rst_n),
    .hresetn    (hresetn),
    .por_n      (por_n),
    .test_mode  (test_mode),
    .core_rst   (core_rst),
    .core_por   (core_por),
    .fabric_rst (fabric_rst),
    .fabric_por (fabric_por)
  );

  // ==========================================================================
  // Registers
  // ==========================================================================

  logic        cfg_enable;
  logic [15:0] cfg_brute_threshold;
  logic [5:0]  cfg_min_pass;
  logic [31:6] cfg_adj_base;
  logic [31:7] cfg_vec_base;
  logic [31:9] cfg_bitmap_base;
  logic        load_request;
  logic        load_busy;
  logic [1:0]  slot_busy;
  logic        axi_error;
  logic [1:0]  frame_done;

  vse_ahb #(
    .LANES (LANES)
  ) u_ahb (
    .hclk                (hclk),
    .fabric_rst          (fabric_rst),
    .fabric_por          (fabric_por),
    .clk                 (clk),
    .core_rst            (core_rst),
    .core_por            (core_por),
    .test_mode           (test_mode),
    .ahb_hsel            (ahb_hsel),
    .ahb_haddr           (ahb_haddr),
    .ahb_htrans          (ahb_htrans),
    .ahb_hwrite          (ahb_hwrite),
    .ahb_hsize           (ahb_hsize),
    .ahb_hwdata          (ahb_hwdata),
    .ahb_hready          (ahb_hready),
    .ahb_hreadyout       (ahb_hreadyout),
    .ahb_hrdata          (ahb_hrdata),
    .ahb_hresp           (ahb_hresp),
    .cfg_enable          (cfg_enable),
    .cfg_brute_threshold (cfg_brute_threshold),
    .cfg_min_pass        (cfg_min_pass),
    .cfg_adj_base        (cfg_adj_base),
    .cfg_vec_base        (cfg_vec_base),
    .cfg_bitmap_base     (cfg_bitmap_base),
    .load_request        (load_request),
    .load_busy           (load_busy),
    .slot_busy           (slot_busy),
    .axi_error           (axi_error),
    .frame_sent          (|frame_done)
  );

  // ==========================================================================
  // Intake
  // ==========================================================================

  logic         intake_idle;
  logic [1:0]   slot_start;
  logic [7:0]   require0;
  logic [7:0]   exclude0;
  logic [7:0]   any0;
  logic [14:0]  entry0;
  logic [7:0]   tag0;
  logic [7:0]   max_expand0;
  logic [7:0]   require1;
  logic [7:0]   exclude1;
  logic [7:0]   any1;
  logic [14:0]  entry1;
  logic [7:0]   tag1;
  logic [7:0]   max_expand1;
  logic         store_read_enable;
  logic [5:0]   store_read_address;
  logic [255:0] query_word;
  logic         store_hold;

  vse_intake u_intake (
    .clk                (clk),
    .core_rst           (core_rst),
    .test_mode          (test_mode),
    .query_valid        (query_valid),
    .query_ready        (query_ready),
    .query_first        (query_first),
    .query_data         (query_data),
    .cfg_enable         (cfg_enable),
    .load_busy          (load_busy),
    .intake_idle        (intake_idle),
    .slot_busy          (slot_busy),
    .slot_start         (slot_start),
    .frame_done         (frame_done),
    .require0           (require0),
    .exclude0           (exclude0),
    .any0               (any0),
    .entry0             (entry0),
    .tag0               (tag0),
    .max_expand0        (max_expand0),
    .require1           (require1),
    .exclude1           (exclude1),
    .any1               (any1),
    .entry1             (entry1),
    .tag1               (tag1),
    .max_expand1        (max_expand1),
    .store_read_enable  (store_read_enable),
    .store_read_address (store_read_address),
    .store_read_data    (query_word),
    .store_hold         (store_hold)
  );

  // ==========================================================================
  // Scan and filter
  // ==========================================================================

  logic [1:0]   count_request;
  logic [1:0]   count_done;
  logic [1:0]   count_brute;
  logic [1:0]   brute_request;
  logic [1:0]   brute_id_valid;
  logic [1:0][14:0] brute_id;
  logic [1:0]   brute_id_room;
  logic [1:0]   brute_done;
  logic         load_valid;
  logic [7:0]   load_row;
  logic [1:0]   load_pair;
  logic [255:0] load_data;
  logic         load_idle;
  logic         lookup_valid;
  logic [14:0]  lookup_id;
  logic         lookup_stall;
  logic [7:0]   lookup_terms;

  vse_scan u_scan (
    .clk                 (clk),
    .core_rst            (core_rst),
    .test_mode           (test_mode),
    .require0            (require0),
    .exclude0            (exclude0),
    .any0                (any0),
    .require1            (require1),
    .exclude1            (exclude1),
    .any1                (any1),
    .cfg_brute_threshold (cfg_brute_threshold),
    .count_request       (count_request),
    .count_done          (count_done),
    .count_brute         (count_brute),
    .brute_request       (brute_request),
    .brute_id_valid      (brute_id_valid),
    .brute_id            (brute_id),
    .brute_id_room       (brute_id_room),
    .brute_done          (brute_done),
    .load_valid          (load_valid),
    .load_row            (load_row),
    .load_pair           (load_pair),
    .load_data           (load_data),
    .load_idle           (load_idle),
    .lookup_valid        (lookup_valid),
    .lookup_id           (lookup_id),
    .lookup_stall        (lookup_stall),
    .lookup_terms        (lookup_terms)
  );

  logic [1:0]  clear_request;
  logic [1:0]  clear_done;
  logic        id_valid0;
  logic [14:0] id0;
  logic [2:0]  id_tag0;
  logic        id_take0;
  logic        id_valid1;
  logic [14:0] id1;
  logic [2:0]  id_tag1;
  logic        id_take1;
  logic        dec_valid;
  logic        dec_slot;
  logic [14:0] dec_id;
  logic [2:0]  dec_tag;
  logic        dec_pass;
  logic        dec_visited;

  vse_filter u_filter (
    .clk           (clk),
    .core_rst      (core_rst),
    .test_mode     (test_mode),
    .require0      (require0),
    .exclude0      (exclude0),
    .any0          (any0),
    .require1      (require1),
    .exclude1      (exclude1),
    .any1          (any1),
    .clear_request (clear_request),
    .clear_done    (clear_done),
    .id_valid0     (id_valid0),
    .id0           (id0),
    .id_tag0       (id_tag0),
    .id_take0      (id_take0),
    .id_valid1     (id_valid1),
    .id1           (id1),
    .id_tag1       (id_tag1),
    .id_take1      (id_take1),
    .lookup_valid  (lookup_valid),
    .lookup_id     (lookup_id),
    .lookup_stall  (lookup_stall),
    .lookup_terms  (lookup_terms),
    .dec_valid     (dec_valid),
    .dec_slot      (dec_slot),
    .dec_id        (dec_id),
    .dec_tag       (dec_tag),
    .dec_pass      (dec_pass),
    .dec_visited   (dec_visited)
  );

  // ==========================================================================
  // Walker
  // ==========================================================================

  logic [1:0]   list_request_valid;
  logic [14:0]  list_request_id0;
  logic [14:0]  list_request_id1;
  logic [31:6]  list_base0;
  logic [31:6]  list_base1;
  logic [1:0]   list_grant;
  logic [1:0]   vector_request_valid;
  logic [14:0]  vector_request_id0;
  logic [14:0]  vector_request_id1;
  logic [31:7]  vector_base0;
  logic [31:7]  vector_base1;
  logic [1:0]   vector_grant;
  logic [1:0]   list_beat_valid;
  logic         list_beat_word;
  logic [255:0] list_beat_data;
  logic         dist_valid;
  logic         dist_slot;
  logic [22:0]  dist_value;
  logic [1:0]   frame_request;

  logic         beam0_clear;
  logic         beam0_insert_valid;
  logic [22:0]  beam0_insert_dist;
  logic [15:0]  beam0_insert_id;
  logic         beam0_insert_expanded;
  logic         beam0_insert_busy;
  logic         beam0_next_valid;
  logic [15:0]  beam0_next_id;
  logic         beam0_mark_expanded;
  logic [4:0]   beam0_count;
  logic [22:0]  beam0_read_dist;
  logic [15:0]  beam0_read_id;
  logic         beam1_clear;
  logic         beam1_insert_valid;
  logic [22:0]  beam1_insert_dist;
  logic [15:0]  beam1_insert_id;
  logic         beam1_insert_expanded;
  logic         beam1_insert_busy;
  logic         beam1_next_valid;
  logic [15:0]  beam1_next_id;
  logic         beam1_mark_expanded;
  logic [4:0]   beam1_count;
  logic [22:0]  beam1_read_dist;
  logic [15:0]  beam1_read_id;
  logic [3:0]   beam_read_rank;

  vse_walker u_walker (
    .clk                   (clk),
    .core_rst              (core_rst),
    .test_mode             (test_mode),
    .slot_start            (slot_start),
    .entry0                (entry0),
    .max_expand0           (max_expand0),
    .entry1                (entry1),
    .max_expand1           (max_expand1),
    .cfg_min_pass          (cfg_min_pass),
    .cfg_adj_base          (cfg_adj_base),
    .cfg_vec_base          (cfg_vec_base),
    .count_request         (count_request),
    .count_done            (count_done),
    .count_brute           (count_brute),
    .brute_request         (brute_request),
    .brute_id_valid        (brute_id_valid),
    .brute_id              (brute_id),
    .brute_id_room         (brute_id_room),
    .brute_done            (brute_done),
    .clear_request         (clear_request),
    .clear_done            (clear_done),
    .id_valid0             (id_valid0),
    .id0                   (id0),
    .id_tag0               (id_tag0),
    .id_take0              (id_take0),
    .id_valid1             (id_valid1),
    .id1                   (id1),
    .id_tag1               (id_tag1),
    .id_take1              (id_take1),
    .dec_valid             (dec_valid),
    .dec_slot              (dec_slot),
    .dec_id                (dec_id),
    .dec_tag               (dec_tag),
    .dec_pass              (dec_pass),
    .dec_visited           (dec_visited),
    .list_request_valid    (list_request_valid),
    .list_request_id0      (list_request_id0),
    .list_request_id1      (list_request_id1),
    .list_base0            (list_base0),
    .list_base1            (list_base1),
    .list_grant            (list_grant),
    .vector_request_valid  (vector_request_valid),
    .vector_request_id0    (vector_request_id0),
    .vector_request_id1    (vector_request_id1),
    .vector_base0          (vector_base0),
    .vector_base1          (vector_base1),
    .vector_grant          (vector_grant),
    .list_beat_valid       (list_beat_valid),
    .list_beat_word        (list_beat_word),
    .list_beat_data        (list_beat_data),
    .dist_valid            (dist_valid),
    .dist_slot             (dist_slot),
    .dist_value            (dist_value),
    .beam0_clear           (beam0_clear),
    .beam0_insert_valid    (beam0_insert_valid),
    .beam0_insert_dist     (beam0_insert_dist),
    .beam0_insert_id       (beam0_insert_id),
    .beam0_insert_expanded (beam0_insert_expanded),
    .beam0_insert_busy     (beam0_insert_busy),
    .beam0_next_valid      (beam0_next_valid),
    .beam0_next_id         (beam0_next_id),
    .beam0_mark_expanded   (beam0_mark_expanded),
    .beam1_clear           (beam1_clear),
    .beam1_insert_valid    (beam1_insert_valid),
    .beam1_insert_dist     (beam1_insert_dist),
    .beam1_insert_id       (beam1_insert_id),
    .beam1_insert_expanded (beam1_insert_expanded),
    .beam1_insert_busy     (beam1_insert_busy),
    .beam1_next_valid      (beam1_next_valid),
    .beam1_next_id         (beam1_next_id),
    .beam1_mark_expanded   (beam1_mark_expanded),
    .frame_request         (frame_request),
    .frame_done            (frame_done)
  );

  // ==========================================================================
  // Memory port
  // ==========================================================================

  logic         beat_valid;
  logic         beat_ready;
  logic         beat_slot;
  logic         beat_last;
  logic [255:0] vector_word;

  vse_axi #(
    .LANES (LANES)
  ) u_axi (
    .clk                  (clk),
    .core_rst             (core_rst),
    .core_por             (core_por),
    .test_mode            (test_mode),
    .axi_arvalid          (axi_arvalid),
    .axi_arready          (axi_arready),
    .axi_araddr           (axi_araddr),
    .axi_arid             (axi_arid),
    .axi_arlen            (axi_arlen),
    .axi_rvalid           (axi_rvalid),
    .axi_rready           (axi_rready),
    .axi_rdata            (axi_rdata),
    .axi_rid              (axi_rid),
    .axi_rresp            (axi_rresp),
    .axi_rlast            (axi_rlast),
    .cfg_bitmap_base      (cfg_bitmap_base),
    .load_request         (load_request),
    .load_busy            (load_busy),
    .intake_idle          (intake_idle),
    .scan_load_idle       (load_idle),
    .list_request_valid   (list_request_valid),
    .list_request_id0     (list_request_id0),
    .list_request_id1     (list_request_id1),
    .list_base0           (list_base0),
    .list_base1           (list_base1),
    .list_grant           (list_grant),
    .vector_request_valid (vector_request_valid),
    .vector_request_id0   (vector_request_id0),
    .vector_request_id1   (vector_request_id1),
    .vector_base0         (vector_base0),
    .vector_base1         (vector_base1),
    .vector_grant         (vector_grant),
    .list_beat_valid      (list_beat_valid),
    .list_beat_word       (list_beat_word),
    .list_beat_data       (list_beat_data),
    .load_valid           (load_valid),
    .load_row             (load_row),
    .load_pair            (load_pair),
    .load_data            (load_data),
    .store_read_enable    (store_read_enable),
    .store_read_address   (store_read_address),
    .store_hold           (store_hold),
    .beat_valid           (beat_valid),
    .beat_ready           (beat_ready),
    .beat_slot            (beat_slot),
    .beat_last            (beat_last),
    .vector_word          (vector_word),
    .axi_error            (axi_error)
  );

  // ==========================================================================
  // Distances and beams
  // ==========================================================================

  vse_dist #(
    .LANES (LANES)
  ) u_dist (
    .clk         (clk),
    .core_rst    (core_rst),
    .test_mode   (test_mode),
    .beat_valid  (beat_valid),
    .beat_ready  (beat_ready),
    .beat_slot   (beat_slot),
    .beat_last   (beat_last),
    .vector_word (vector_word),
    .query_word  (query_word),
    .dist_valid  (dist_valid),
    .dist_slot   (dist_slot),
    .dist_value  (dist_value)
  );

  vse_beam u_beam0 (
    .clk             (clk),
    .core_rst        (core_rst),
    .test_mode       (test_mode),
    .clear           (beam0_clear),
    .insert_valid    (beam0_insert_valid),
    .insert_dist     (beam0_insert_dist),
    .insert_id       (beam0_insert_id),
    .insert_expanded (beam0_insert_expanded),
    .insert_busy     (beam0_insert_busy),
    .next_valid      (beam0_next_valid),
    .next_id         (beam0_next_id),
    .mark_expanded   (beam0_mark_expanded),
    .count           (beam0_count),
    .read_rank       (beam_read_rank),
    .read_dist       (beam0_read_dist),
    .read_id         (beam0_read_id)
  );

  vse_beam u_beam1 (
    .clk             (clk),
    .core_rst        (core_rst),
    .test_mode       (test_mode),
    .clear           (beam1_clear),
    .insert_valid    (beam1_insert_valid),
    .insert_dist     (beam1_insert_dist),
    .insert_id       (beam1_insert_id),
    .insert_expanded (beam1_insert_expanded),
    .insert_busy     (beam1_insert_busy),
    .next_valid      (beam1_next_valid),
    .next_id         (beam1_next_id),
    .mark_expanded   (beam1_mark_expanded),
    .count           (beam1_count),
    .read_rank       (beam_read_rank),
    .read_dist       (beam1_read_dist),
    .read_id         (beam1_read_id)
  );

  // ==========================================================================
  // Results
  // ==========================================================================

  vse_result u_result (
    .clk             (clk),
    .core_rst        (core_rst),
    .test_mode       (test_mode),
    .frame_request   (frame_request),
    .tag0            (tag0),
    .tag1            (tag1),
    .frame_done      (frame_done),
    .beam_read_rank  (beam_read_rank),
    .beam0_count     (beam0_count),
    .beam0_read_dist (beam0_read_dist),
    .beam0_read_id   (beam0_read_id),
    .beam1_count     (beam1_count),
    .beam1_read_dist (beam1_read_dist),
    .beam1_read_id   (beam1_read_id),
    .result_valid    (result_valid),
    .result_ready    (result_ready),
    .result_first    (result_first),
    .result_last     (result_last),
    .result_data     (result_data)
  );

endmodule
