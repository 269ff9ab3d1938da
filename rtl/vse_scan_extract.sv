// ============================================================================
// vse_scan_extract.sv
// Row queue and ID extractor of one slot
// ============================================================================

module vse_scan_extract #(
  parameter int DEPTH = 4
) (
  input  logic         clk,
  input  logic         gated_clk,
  input  logic         core_rst,
  input  logic         push,
  input  logic [127:0] push_bits,
  input  logic [7:0]   push_row,
  output logic [2:0]   queued,
  output logic         busy,
  output logic         id_valid,
  output logic [14:0]  id,
  input  logic         id_room
);

  logic [127:0] queue_bits [DEPTH];
  logic [7:0]   queue_row  [DEPTH];
  logic [1:0]   queue_head;
  logic [1:0]   queue_tail;
  logic         queue_pop;

  logic [127:0] extract_bits;
  logic [7:0]   extract_row;
  logic         extract_live;
  logic [6:0]   lowest_index;
  logic [127:0] remaining_bits;
  logic         remaining_any;
  logic         id_push;
  logic         id_advance;

  // --------------------------------------------------------------------------
  // Row queue
  // --------------------------------------------------------------------------
  always_ff @(posedge gated_clk) begin
    if (push) begin
      queue_bits[queue_tail] <= push_bits;
      queue_row[queue_tail]  <= push_row;
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      queue_head <= 2'd0;
      queue_tail <= 2'd0;
      queued     <= 3'd0;
    end else begin
      if (push) begin
        queue_tail <= queue_tail + 2'd1;
      end
      if (queue_pop) begin
        queue_head <= queue_head + 2'd1;
      end
      queued <= queued + 3'(push) - 3'(queue_pop);
    end
  end

  // --------------------------------------------------------------------------
  // Extraction
  // --------------------------------------------------------------------------
  vse_scan_lowest u_lowest (
    .bits          (extract_bits),
    .index         (lowest_index),
    .remaining     (remaining_bits),
    .remaining_any (remaining_any)
  );

  // A row is taken from the queue only once the extractor is empty. Taking it
  // in the cycle of the last bit would put the lowest-bit search, the queue
  // and the 128-bit load select on one path.
  assign id_push    = id_valid & id_room;
  assign id_advance = extract_live & (~id_valid | id_push);
  assign queue_pop  = (queued != 3'd0) & ~extract_live;

  always_ff @(posedge gated_clk) begin
    if (queue_pop) begin
      extract_bits <= queue_bits[queue_head];
      extract_row  <= queue_row[queue_head];
    end else if (id_advance) begin
      extract_bits <= remaining_bits;
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      extract_live <= 1'b0;
    end else if (queue_pop) begin
      extract_live <= 1'b1;
    end else if (id_advance) begin
      extract_live <= remaining_any;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (core_rst) begin
      id_valid <= 1'b0;
      id       <= '0;
    end else if (id_advance) begin
      id_valid <= 1'b1;
      id       <= {extract_row, lowest_index};
    end else if (id_push) begin
      id_valid <= 1'b0;
    end
  end

  assign busy = extract_live | id_valid;

endmodule
