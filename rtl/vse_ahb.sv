// ============================================================================
// vse_ahb.sv
// AHB-Lite slave with core register bridge
// ============================================================================

module vse_ahb #(
  parameter int LANES = 32
) (
  input  logic        hclk,
  input  logic        fabric_rst,
  input  logic        fabric_por,
  input  logic        clk,
  input  logic        core_rst,
  input  logic        core_por,
  input  logic        test_mode,
  input  logic        ahb_hsel,
  input  logic [7:0]  ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,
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

  // Word index of the fabric status register, the last one in the map
  localparam logic [5:0] INDEX_FABRIC_STATUS = 6'd10;

  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [1:0] HTRANS_SEQ    = 2'b11;

  typedef enum logic [1:0] {
    IDLE,
    START,
    WAIT,
    ERROR_FIRST
  } state_t;

  state_t      state;
  logic        transfer;
  logic        word_access;
  logic [5:0]  index;
  logic        fabric_access;
  logic        core_access;
  logic        bad_access;
  logic [3:0]  pending_index;
  logic        pending_write;
  logic        status_write;
  logic        core_reset_alone;
  logic        core_reset_seen;
  logic        core_reset_sticky;
  logic        request_start;
  logic        bridge_idle;
  logic        response_valid;
  logic        response_error;
  logic [31:0] response_rdata;
  logic        access;
  logic [3:0]  access_index;
  logic        access_write;
  logic [31:0] access_wdata;
  logic [31:0] access_rdata;

  // --------------------------------------------------------------------------
  // Address phase decode
  // --------------------------------------------------------------------------

  // The fabric status register answers without a wait state, so this decode
  // sits between the address pins and the response flops.
  assign transfer      = ahb_hsel & ((ahb_htrans == HTRANS_NONSEQ) | (ahb_htrans == HTRANS_SEQ)) & ahb_hready & (state == IDLE);
  assign word_access   = (ahb_hsize == 3'd2) & (ahb_haddr[1:0] == 2'd0);
  assign index         = ahb_haddr[7:2];
  assign fabric_access = transfer & word_access & (index == INDEX_FABRIC_STATUS);
  assign core_access   = transfer & word_access & (index < INDEX_FABRIC_STATUS);
  assign bad_access    = transfer & (~word_access | (index > INDEX_FABRIC_STATUS));

  // --------------------------------------------------------------------------
  // Data phase and response
  // --------------------------------------------------------------------------

  // The bridge request is raised a cycle after the address phase, once the
  // write data is on the bus.
  assign request_start = (state == START) & bridge_idle & ~fabric_rst;

  always_ff @(posedge hclk) begin
    if (fabric_rst) begin
      state         <= IDLE;
      ahb_hreadyout <= 1'b0;
      ahb_hresp     <= 1'b0;
      ahb_hrdata    <= '0;
      pending_index <= '0;
      pending_write <= 1'b0;
      status_write  <= 1'b0;
    end else begin
      status_write <= fabric_access & ahb_hwrite;
      case (state)
        IDLE: begin
          ahb_hreadyout <= ~(core_access | bad_access);
          ahb_hresp     <= bad_access;
          ahb_hrdata    <= (fabric_access & ~ahb_hwrite) ? {31'd0, core_reset_sticky} : 32'd0;
          if (core_access) begin
            state         <= START;
            pending_index <= index[3:0];
            pending_write <= ahb_hwrite;
          end else if (bad_access) begin
            state <= ERROR_FIRST;
          end
        end
        START: begin
          if (bridge_idle) begin
            state <= WAIT;
          end
        end
        WAIT: begin
          if (response_valid & response_error) begin
            ahb_hresp <= 1'b1;
            state     <= ERROR_FIRST;
          end else if (response_valid) begin
            ahb_hreadyout <= 1'b1;
            ahb_hrdata    <= pending_write ? 32'd0 : response_rdata;
            state         <= IDLE;
          end
        end
        default: begin
          ahb_hreadyout <= 1'b1;
          state         <= IDLE;
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Fabric status
  // --------------------------------------------------------------------------

  // A power-on reset clears the bit, so only a core reset on its own sets it
  always_ff @(posedge clk) begin
    core_reset_alone <= core_rst & ~core_por;
  end

  vse_sync u_sync_core_reset (
    .clk (hclk),
    .d   (core_reset_alone),
    .q   (core_reset_seen)
  );

  always_ff @(posedge hclk) begin
    if (fabric_rst) begin
      core_reset_sticky <= 1'b0;
    end else begin
      core_reset_sticky <= core_reset_seen | (core_reset_sticky & ~(status_write & ahb_hwdata[0]));
    end
  end

  // --------------------------------------------------------------------------
  // Bridge and core registers
  // --------------------------------------------------------------------------

  vse_ahb_bridge u_bridge (
    .hclk           (hclk),
    .fabric_por     (fabric_por),
    .clk            (clk),
    .core_rst       (core_rst),
    .core_por       (core_por),
    .test_mode      (test_mode),
    .request_start  (request_start),
    .request_index  (pending_index),
    .request_write  (pending_write),
    .request_wdata  (ahb_hwdata),
    .bridge_idle    (bridge_idle),
    .response_valid (response_valid),
    .response_error (response_error),
    .response_rdata (response_rdata),
    .access         (access),
    .access_index   (access_index),
    .access_write   (access_write),
    .access_wdata   (access_wdata),
    .access_rdata   (access_rdata)
  );

  vse_regs #(.LANES(LANES)) u_regs (
    .clk                 (clk),
    .core_rst            (core_rst),
    .test_mode           (test_mode),
    .access              (access),
    .access_index        (access_index),
    .access_write        (access_write),
    .access_wdata        (access_wdata),
    .access_rdata        (access_rdata),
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
    .frame_sent          (frame_sent)
  );

endmodule
