// ============================================================================
// vse_ahb_bridge.sv
// Request and acknowledge handshake between hclk and clk
// ============================================================================

module vse_ahb_bridge (
  input  logic        hclk,
  input  logic        fabric_por,
  input  logic        clk,
  input  logic        core_rst,
  input  logic        core_por,
  input  logic        test_mode,
  input  logic        request_start,
  input  logic [3:0]  request_index,
  input  logic        request_write,
  input  logic [31:0] request_wdata,
  output logic        bridge_idle,
  output logic        response_valid,
  output logic        response_error,
  output logic [31:0] response_rdata,
  output logic        access,
  output logic [3:0]  access_index,
  output logic        access_write,
  output logic [31:0] access_wdata,
  input  logic [31:0] access_rdata
);

  logic        request;
  logic        request_seen;
  logic        request_clock;
  logic [3:0]  held_index;
  logic        held_write;
  logic [31:0] held_wdata;
  logic        acknowledge;
  logic        acknowledge_seen;
  logic        acknowledge_clock;
  logic        acknowledge_error;
  logic [31:0] acknowledge_rdata;
  logic        access_event;

  // --------------------------------------------------------------------------
  // Fabric half
  // --------------------------------------------------------------------------

  vse_sync u_sync_acknowledge (
    .clk (hclk),
    .d   (acknowledge),
    .q   (acknowledge_seen)
  );

  // Only the power-on reset stops a raised request, so the address and data
  // stay put until the core half has dropped its acknowledge.
  always_ff @(posedge hclk) begin
    if (fabric_por) begin
      request <= 1'b0;
    end else if (request_start) begin
      request <= 1'b1;
    end else if (acknowledge_seen) begin
      request <= 1'b0;
    end
  end

  vse_clock_gate u_gate_request (
    .clk         (hclk),
    .enable      (request_start | fabric_por),
    .test_enable (test_mode),
    .gated_clk   (request_clock)
  );

  always_ff @(posedge request_clock) begin
    if (fabric_por) begin
      held_index <= '0;
      held_write <= 1'b0;
      held_wdata <= '0;
    end else begin
      held_index <= request_index;
      held_write <= request_write;
      held_wdata <= request_wdata;
    end
  end

  assign bridge_idle    = ~request & ~acknowledge_seen;
  assign response_valid = request & acknowledge_seen;
  assign response_error = acknowledge_error;
  assign response_rdata = acknowledge_rdata;

  // --------------------------------------------------------------------------
  // Core half
  // --------------------------------------------------------------------------

  vse_sync u_sync_request (
    .clk (clk),
    .d   (request),
    .q   (request_seen)
  );

  assign access_event = request_seen & ~acknowledge;
  assign access       = access_event & ~core_rst;
  assign access_index = held_index;
  assign access_write = held_write;
  assign access_wdata = held_wdata;

  always_ff @(posedge clk) begin
    if (core_por) begin
      acknowledge <= 1'b0;
    end else if (access_event) begin
      acknowledge <= 1'b1;
    end else if (~request_seen) begin
      acknowledge <= 1'b0;
    end
  end

  vse_clock_gate u_gate_acknowledge (
    .clk         (clk),
    .enable      (access_event | core_por),
    .test_enable (test_mode),
    .gated_clk   (acknowledge_clock)
  );

  // During the core reset each access is answered with the error bit
  always_ff @(posedge acknowledge_clock) begin
    if (core_por) begin
      acknowledge_error <= 1'b0;
      acknowledge_rdata <= '0;
    end else begin
      acknowledge_error <= core_rst;
      acknowledge_rdata <= core_rst ? 32'd0 : access_rdata;
    end
  end

endmodule
