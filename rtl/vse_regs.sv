// ============================================================================
// vse_regs.sv
// Core-domain configuration and status registers
// ============================================================================

module vse_regs #(
  parameter int LANES = 32
) (
  input  logic        clk,
  input  logic        core_rst,
  input  logic        test_mode,
  input  logic        access,
  input  logic [3:0]  access_index,
  input  logic        access_write,
  input  logic [31:0] access_wdata,
  output logic [31:0] access_rdata,
  output logic        cfg_enable,
  output logic [15:0] cfg_brute_threshold,
  output logic [5:0]  cfg_min_pass,
  output logic [31:6] cfg_adj_base,
  output logic [31:7] cfg_vec_base,
  output logic [31:9] cfg_bitmap_base,
  output logic        load_request,
  input  logic        load_busy,
  input  logic [1:0]  slot_busy,
  input  logic        axi_error,
  input  logic        frame_sent
);

  // Word index of each register
  localparam logic [3:0] INDEX_ID              = 4'd0;
  localparam logic [3:0] INDEX_CTRL            = 4'd1;
  localparam logic [3:0] INDEX_STATUS          = 4'd2;
  localparam logic [3:0] INDEX_ERROR           = 4'd3;
  localparam logic [3:0] INDEX_BRUTE_THRESHOLD = 4'd4;
  localparam logic [3:0] INDEX_MIN_PASS        = 4'd5;
  localparam logic [3:0] INDEX_ADJ_BASE        = 4'd6;
  localparam logic [3:0] INDEX_VEC_BASE        = 4'd7;
  localparam logic [3:0] INDEX_BITMAP_BASE     = 4'd8;
  localparam logic [3:0] INDEX_QUERY_COUNT     = 4'd9;

  localparam logic [31:0] ID_VALUE = {16'h0565, 8'(LANES), 8'h01};

  logic        write;
  logic        config_clock;
  logic        error_axi;
  logic [15:0] query_count;

  assign write = access & access_write;

  // --------------------------------------------------------------------------
  // Configuration
  // --------------------------------------------------------------------------

  vse_clock_gate u_gate_config (
    .clk         (clk),
    .enable      (write | core_rst),
    .test_enable (test_mode),
    .gated_clk   (config_clock)
  );

  always_ff @(posedge config_clock) begin
    if (core_rst) begin
      cfg_enable          <= 1'b0;
      cfg_brute_threshold <= '0;
      cfg_min_pass        <= '0;
      cfg_adj_base        <= '0;
      cfg_vec_base        <= '0;
      cfg_bitmap_base     <= '0;
    end else begin
      if (write && access_index == INDEX_CTRL) begin
        cfg_enable <= access_wdata[0];
      end
      if (write && access_index == INDEX_BRUTE_THRESHOLD) begin
        cfg_brute_threshold <= access_wdata[15:0];
      end
      if (write && access_index == INDEX_MIN_PASS) begin
        cfg_min_pass <= access_wdata[5:0];
      end
      if (write && access_index == INDEX_ADJ_BASE) begin
        cfg_adj_base <= access_wdata[31:6];
      end
      if (write && access_index == INDEX_VEC_BASE) begin
        cfg_vec_base <= access_wdata[31:7];
      end
      if (write && access_index == INDEX_BITMAP_BASE) begin
        cfg_bitmap_base <= access_wdata[31:9];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Load request, error flag and frame count
  // --------------------------------------------------------------------------

  // A new error in the cycle of a clearing write stays set
  always_ff @(posedge clk) begin
    if (core_rst) begin
      load_request <= 1'b0;
      error_axi    <= 1'b0;
      query_count  <= '0;
    end else begin
      load_request <= write & (access_index == INDEX_CTRL) & access_wdata[8];
      error_axi    <= axi_error | (error_axi & ~(write & (access_index == INDEX_ERROR) & access_wdata[0]));
      if (frame_sent) begin
        query_count <= query_count + 16'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------

  always_comb begin
    case (access_index)
      INDEX_ID:              access_rdata = ID_VALUE;
      INDEX_CTRL:            access_rdata = {31'd0, cfg_enable};
      INDEX_STATUS:          access_rdata = {27'd0, 2'b00, slot_busy, load_busy};
      INDEX_ERROR:           access_rdata = {31'd0, error_axi};
      INDEX_BRUTE_THRESHOLD: access_rdata = {16'd0, cfg_brute_threshold};
      INDEX_MIN_PASS:        access_rdata = {26'd0, cfg_min_pass};
      INDEX_ADJ_BASE:        access_rdata = {cfg_adj_base, 6'd0};
      INDEX_VEC_BASE:        access_rdata = {cfg_vec_base, 7'd0};
      INDEX_BITMAP_BASE:     access_rdata = {cfg_bitmap_base, 9'd0};
      INDEX_QUERY_COUNT:     access_rdata = {16'd0, query_count};
      default:               access_rdata = '0;
    endcase
  end

endmodule
