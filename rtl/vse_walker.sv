// ============================================================================
// vse_walker.sv
// Walk engine of both slots with list and candidate memories
// ============================================================================

module vse_walker (
  input  logic         clk,
  input  logic         core_rst,
  input  logic         test_mode,

  input  logic [1:0]   slot_start,
  input  logic [14:0]  entry0,
  input  logic [7:0]   max_expand0,
  input  logic [14:0]  entry1,
  input  logic [7:0]   max_expand1,

  input  logic [5:0]   cfg_min_pass,
  input  logic [31:6]  cfg_adj_base,
  input  logic [31:7]  cfg_vec_base,

  output logic [1:0]   count_request,
  input  logic [1:0]   count_done,
  input  logic [1:0]   count_brute,
  output logic [1:0]   brute_request,
  input  logic [1:0]   brute_id_valid,
  input  logic [1:0][14:0] brute_id,
  output logic [1:0]   brute_id_room,
  input  logic [1:0]   brute_done,

  output logic [1:0]   clear_request,
  input  logic [1:0]   clear_done,
  output logic         id_valid0,
  output logic [14:0]  id0,
  output logic [2:0]   id_tag0,
  input  logic         id_take0,
  output logic         id_valid1,
  output logic [14:0]  id1,
  output logic [2:0]   id_tag1,
  input  logic         id_take1,
  input  logic         dec_valid,
  input  logic         dec_slot,
  input  logic [14:0]  dec_id,
  input  logic [2:0]   dec_tag,
  input  logic         dec_pass,
  input  logic         dec_visited,

  output logic [1:0]   list_request_valid,
  output logic [14:0]  list_request_id0,
  output logic [14:0]  list_request_id1,
  output logic [31:6]  list_base0,
  output logic [31:6]  list_base1,
  input  logic [1:0]   list_grant,
  output logic [1:0]   vector_request_valid,
  output logic [14:0]  vector_request_id0,
  output logic [14:0]  vector_request_id1,
  output logic [31:7]  vector_base0,
  output logic [31:7]  vector_base1,
  input  logic [1:0]   vector_grant,

  input  logic [1:0]   list_beat_valid,
  input  logic         list_beat_word,
  input  logic [255:0] list_beat_data,

  input  logic         dist_valid,
  input  logic         dist_slot,
  input  logic [22:0]  dist_value,

  output logic         beam0_clear,
  output logic         beam0_insert_valid,
  output logic [22:0]  beam0_insert_dist,
  output logic [15:0]  beam0_insert_id,
  output logic         beam0_insert_expanded,
  input  logic         beam0_insert_busy,
  input  logic         beam0_next_valid,
  input  logic [15:0]  beam0_next_id,
  output logic         beam0_mark_expanded,
  output logic         beam1_clear,
  output logic         beam1_insert_valid,
  output logic [22:0]  beam1_insert_dist,
  output logic [15:0]  beam1_insert_id,
  output logic         beam1_insert_expanded,
  input  logic         beam1_insert_busy,
  input  logic         beam1_next_valid,
  input  logic [15:0]  beam1_next_id,
  output logic         beam1_mark_expanded,

  output logic [1:0]   frame_request,
  input  logic [1:0]   frame_done
);

  // ==========================================================================
  // Slot 0
  // ==========================================================================

  logic         list_ce0;
  logic         list_we0;
  logic [5:0]   list_address0;
  logic [255:0] list_rdata0;
  logic         queue_ce0;
  logic         queue_we0;
  logic [7:0]   queue_address0;
  logic [63:0]  queue_wdata0;
  logic [63:0]  queue_rdata0;

  vse_walker_slot u_slot0 (
    .clk                  (clk),
    .core_rst             (core_rst),
    .test_mode            (test_mode),
    .start                (slot_start[0]),
    .entry                (entry0),
    .max_expand           (max_expand0),
    .cfg_min_pass         (cfg_min_pass),
    .cfg_adj_base         (cfg_adj_base),
    .cfg_vec_base         (cfg_vec_base),
    .list_base            (list_base0),
    .vector_base          (vector_base0),
    .count_request        (count_request[0]),
    .count_done           (count_done[0]),
    .count_brute          (count_brute[0]),
    .brute_request        (brute_request[0]),
    .brute_id_valid       (brute_id_valid[0]),
    .brute_id             (brute_id[0]),
    .brute_id_room        (brute_id_room[0]),
    .brute_done           (brute_done[0]),
    .clear_request        (clear_request[0]),
    .clear_done           (clear_done[0]),
    .id_valid             (id_valid0),
    .id                   (id0),
    .id_tag               (id_tag0),
    .id_take              (id_take0),
    .dec_valid            (dec_valid & ~dec_slot),
    .dec_id               (dec_id),
    .dec_tag              (dec_tag),
    .dec_pass             (dec_pass),
    .dec_visited          (dec_visited),
    .list_request_valid   (list_request_valid[0]),
    .list_request_id      (list_request_id0),
    .list_grant           (list_grant[0]),
    .vector_request_valid (vector_request_valid[0]),
    .vector_request_id    (vector_request_id0),
    .vector_grant         (vector_grant[0]),
    .list_beat_valid      (list_beat_valid[0]),
    .list_beat_word       (list_beat_word),
    .list_ce              (list_ce0),
    .list_we              (list_we0),
    .list_address         (list_address0),
    .list_rdata           (list_rdata0),
    .queue_ce             (queue_ce0),
    .queue_we             (queue_we0),
    .queue_address        (queue_address0),
    .queue_wdata          (queue_wdata0),
    .queue_rdata          (queue_rdata0),
    .dist_valid           (dist_valid & ~dist_slot),
    .dist_value           (dist_value),
    .beam_clear           (beam0_clear),
    .insert_valid         (beam0_insert_valid),
    .insert_dist          (beam0_insert_dist),
    .insert_id            (beam0_insert_id),
    .insert_expanded      (beam0_insert_expanded),
    .insert_busy          (beam0_insert_busy),
    .next_valid           (beam0_next_valid),
    .next_id              (beam0_next_id),
    .mark_expanded        (beam0_mark_expanded),
    .frame_request        (frame_request[0]),
    .frame_done           (frame_done[0])
  );

  vse_sram_64x256 u_list_buffer0 (
    .clk   (clk),
    .ce    (list_ce0),
    .we    (list_we0),
    .addr  (list_address0),
    .wdata (list_beat_data),
    .rdata (list_rdata0)
  );

  vse_sram_256x64 u_cand_queue0 (
    .clk   (clk),
    .ce    (queue_ce0),
    .we    (queue_we0),
    .addr  (queue_address0),
    .wdata (queue_wdata0),
    .rdata (queue_rdata0)
  );

  // ==========================================================================
  // Slot 1
  // ==========================================================================

  logic         list_ce1;
  logic         list_we1;
  logic [5:0]   list_address1;
  logic [255:0] list_rdata1;
  logic         queue_ce1;
  logic         queue_we1;
  logic [7:0]   queue_address1;
  logic [63:0]  queue_wdata1;
  logic [63:0]  queue_rdata1;

  vse_walker_slot u_slot1 (
    .clk                  (clk),
    .core_rst             (core_rst),
    .test_mode            (test_mode),
    .start                (slot_start[1]),
    .entry                (entry1),
    .max_expand           (max_expand1),
    .cfg_min_pass         (cfg_min_pass),
    .cfg_adj_base         (cfg_adj_base),
    .cfg_vec_base         (cfg_vec_base),
    .list_base            (list_base1),
    .vector_base          (vector_base1),
    .count_request        (count_request[1]),
    .count_done           (count_done[1]),
    .count_brute          (count_brute[1]),
    .brute_request        (brute_request[1]),
    .brute_id_valid       (brute_id_valid[1]),
    .brute_id             (brute_id[1]),
    .brute_id_room        (brute_id_room[1]),
    .brute_done           (brute_done[1]),
    .clear_request        (clear_request[1]),
    .clear_done           (clear_done[1]),
    .id_valid             (id_valid1),
    .id                   (id1),
    .id_tag               (id_tag1),
    .id_take              (id_take1),
    .dec_valid            (dec_valid & dec_slot),
    .dec_id               (dec_id),
    .dec_tag              (dec_tag),
    .dec_pass             (dec_pass),
    .dec_visited          (dec_visited),
    .list_request_valid   (list_request_valid[1]),
    .list_request_id      (list_request_id1),
    .list_grant           (list_grant[1]),
    .vector_request_valid (vector_request_valid[1]),
    .vector_request_id    (vector_request_id1),
    .vector_grant         (vector_grant[1]),
    .list_beat_valid      (list_beat_valid[1]),
    .list_beat_word       (list_beat_word),
    .list_ce              (list_ce1),
    .list_we              (list_we1),
    .list_address         (list_address1),
    .list_rdata           (list_rdata1),
    .queue_ce             (queue_ce1),
    .queue_we             (queue_we1),
    .queue_address        (queue_address1),
    .queue_wdata          (queue_wdata1),
    .queue_rdata          (queue_rdata1),
    .dist_valid           (dist_valid & dist_slot),
    .dist_value           (dist_value),
    .beam_clear           (beam1_clear),
    .insert_valid         (beam1_insert_valid),
    .insert_dist          (beam1_insert_dist),
    .insert_id            (beam1_insert_id),
    .insert_expanded      (beam1_insert_expanded),
    .insert_busy          (beam1_insert_busy),
    .next_valid           (beam1_next_valid),
    .next_id              (beam1_next_id),
    .mark_expanded        (beam1_mark_expanded),
    .frame_request        (frame_request[1]),
    .frame_done           (frame_done[1])
  );

  vse_sram_64x256 u_list_buffer1 (
    .clk   (clk),
    .ce    (list_ce1),
    .we    (list_we1),
    .addr  (list_address1),
    .wdata (list_beat_data),
    .rdata (list_rdata1)
  );

  vse_sram_256x64 u_cand_queue1 (
    .clk   (clk),
    .ce    (queue_ce1),
    .we    (queue_we1),
    .addr  (queue_address1),
    .wdata (queue_wdata1),
    .rdata (queue_rdata1)
  );

endmodule
