// ============================================================================
// vse_ahb_bridge_tb.sv
// Unit testbench of the register bridge
// ============================================================================

`timescale 1ps / 100fs

module vse_ahb_bridge_tb;

  localparam int REGISTERS  = 16;
  localparam int ERROR_STOP = 20;

  // --------------------------------------------------------------------------
  // Clocks and bridge
  // --------------------------------------------------------------------------

  int clk_period;
  int hclk_period;
  int phase;

  logic        clk;
  logic        hclk;
  logic        fabric_por;
  logic        core_rst;
  logic        core_por;
  logic        test_mode;
  logic        request_start;
  logic [3:0]  request_index;
  logic        request_write;
  logic [31:0] request_wdata;
  logic        bridge_idle;
  logic        response_valid;
  logic        response_error;
  logic [31:0] response_rdata;
  logic        access;
  logic [3:0]  access_index;
  logic        access_write;
  logic [31:0] access_wdata;
  logic [31:0] access_rdata;

  vse_ahb_bridge dut (
    .hclk           (hclk),
    .fabric_por     (fabric_por),
    .clk            (clk),
    .core_rst       (core_rst),
    .core_por       (core_por),
    .test_mode      (test_mode),
    .request_start  (request_start),
    .request_index  (request_index),
    .request_write  (request_write),
    .request_wdata  (request_wdata),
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

  // hclk rises phase ps after clk. Both edges of both clocks fall on whole
  // picoseconds, and the clk half of the bench acts half a picosecond after
  // them, so no event of one half can share a time step with the other.
  task automatic start_clocks();
    fork
      forever begin
        #(clk_period - clk_period / 2) clk = 1'b1;
        #(clk_period / 2) clk = 1'b0;
      end
      begin
        #(clk_period - clk_period / 2 + phase);
        forever begin
          hclk = 1'b1;
          #(hclk_period / 2) hclk = 1'b0;
          #(hclk_period - hclk_period / 2);
        end
      end
    join_none
  endtask

  // --------------------------------------------------------------------------
  // Random numbers
  // --------------------------------------------------------------------------

  // A generator of the bench's own gives the same stimulus in every simulator
  longint unsigned random_state;

  function automatic longint unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state;
  endfunction

  function automatic int below(input int limit);
    return int'(next_random() % 64'(limit));
  endfunction

  function automatic logic [31:0] random_word();
    return 32'(next_random() >> 17);
  endfunction

  // --------------------------------------------------------------------------
  // Requests
  // --------------------------------------------------------------------------

  typedef struct {
    logic [3:0]  index;
    bit          write;
    logic [31:0] wdata;
    bit          abandoned;
    bit          answered;
    bit          lost;
    int          accesses;
    logic [31:0] rdata;
    int          reset_high;
    int          reset_low;
  } request_t;

  typedef enum int {
    NORMAL,
    WHOLE_RESET,
    RESET_EDGE,
    POR_IN_FLIGHT,
    POR_WHEN_IDLE
  } scenario_t;

  request_t requests[];

  // The clk half gives each access to the latest request started
  int latest;
  int outstanding;
  int abandoned;
  bit por_window;
  bit powered;

  logic [31:0] registers[REGISTERS];
  logic [31:0] last_rdata;
  bit          access_open;
  int          opened_owner;
  logic [3:0]  opened_index;
  logic        opened_write;
  logic [31:0] opened_wdata;

  int     request_count;
  int     handshake_limit;
  int     reset_width;
  longint hclk_cycles;
  longint clk_cycles;
  int     errors;

  // Events that the stimulus must reach
  int first_cycle_starts;
  int gap_starts;
  int reads;
  int writes;
  int refused_reads;
  int refused_writes;
  int reset_edges;
  int lost_in_por;
  int por_when_idle;
  int late_answers;
  int test_mode_requests;
  int accesses;

  // --------------------------------------------------------------------------
  // Mismatches
  // --------------------------------------------------------------------------

  task automatic finish_run();
    $display("BENCH FAIL: %0d mismatch(es)", errors);
    $fatal(1, "bridge testbench failed");
  endtask

  task automatic mismatch(input string message);
    errors++;
    $error("%0.1f ns, hclk cycle %0d: %s", $realtime / 1000.0, hclk_cycles, message);
    if (errors >= ERROR_STOP) begin
      finish_run();
    end
  endtask

  // --------------------------------------------------------------------------
  // Core half: resets and register file
  // --------------------------------------------------------------------------

  // The bench's por_n and rst_n, low when set, reach each domain after a
  // random lag of zero to two of its cycles, as through a synchronizer
  bit       por_asserted;
  bit       reset_asserted;
  bit [1:0] core_target;
  int       core_lag;

  task automatic drive_core_resets();
    bit [1:0] wanted;
    wanted = {por_asserted, por_asserted | reset_asserted};
    if (wanted != core_target) begin
      core_target = wanted;
      core_lag    = below(3);
    end
    if (core_lag > 0) begin
      core_lag--;
    end else begin
      {core_por, core_rst} = core_target;
    end
  endtask

  // Called once a cycle between the falling and the rising edge of clk,
  // after the resets of the cycle are driven
  task automatic core_cycle();
    int          owner;
    logic [31:0] value;

    clk_cycles++;
    owner = latest;

    // Core reset seen by the request
    if (owner >= 0 && !requests[owner].answered && !requests[owner].abandoned && !requests[owner].lost) begin
      if (core_rst) begin
        requests[owner].reset_high++;
      end else begin
        requests[owner].reset_low++;
      end
    end

    // Access
    if (powered && access === 1'b1) begin
      accesses++;
      if (core_rst) begin
        mismatch("access during the core reset");
      end
      if (owner < 0) begin
        mismatch("access with no request started");
      end else begin
        if (requests[owner].accesses > 0) begin
          mismatch($sformatf("access number %0d for request %0d", requests[owner].accesses + 1, owner));
        end else if (requests[owner].answered && !requests[owner].abandoned) begin
          mismatch($sformatf("access for request %0d after its response", owner));
        end else if (requests[owner].abandoned && !por_window) begin
          mismatch($sformatf("access for request %0d after the power-on reset that dropped it", owner));
        end else if (!requests[owner].abandoned &&
                     (access_index !== requests[owner].index || access_write !== requests[owner].write ||
                      access_wdata !== requests[owner].wdata)) begin
          mismatch($sformatf("access for request %0d is index %0d, write %b, wdata %h, expected %0d, %b, %h",
                             owner, access_index, access_write, access_wdata,
                             requests[owner].index, requests[owner].write, requests[owner].wdata));
        end
        requests[owner].accesses++;
      end

      access_open  = owner >= 0;
      opened_owner = owner;
      opened_index = access_index;
      opened_write = access_write;
      opened_wdata = access_wdata;

      // Register file
      value        = registers[access_index];
      access_rdata = value;
      last_rdata   = value;
      if (owner >= 0) begin
        requests[owner].rdata = value;
      end
      if (access_write) begin
        registers[access_index] = access_wdata;
      end
    end else begin
      if (powered && access !== 1'b0) begin
        mismatch($sformatf("access is %b", access));
      end
      // With test_mode high the response register loads every cycle, so
      // the read data of the last access is kept on the port.
      access_rdata = test_mode ? last_rdata : random_word();
    end

    // Status registers change on their own
    if (below(100) < 5) begin
      registers[below(REGISTERS)] = random_word();
    end
  endtask

  // The register file takes a write at the rising edge that ends the access
  // cycle. The held inputs are read again just after that edge, so that a
  // change at an hclk edge inside the cycle, or at the same time as its end,
  // is seen. The power-on reset clears them, so a dropped request is skipped.
  task automatic close_access();
    if (access_open && !requests[opened_owner].abandoned &&
        (access_index !== opened_index || access_write !== opened_write || access_wdata !== opened_wdata)) begin
      mismatch($sformatf("access inputs changed within the access cycle, index %0d, write %b, wdata %h at its end",
                         access_index, access_write, access_wdata));
    end
    access_open = 1'b0;
  endtask

  task automatic run_core_half();
    forever begin
      @(negedge clk);
      #0.5;
      drive_core_resets();
      #(clk_period / 4);
      core_cycle();
      @(posedge clk);
      #0.5;
      close_access();
    end
  endtask

  // --------------------------------------------------------------------------
  // Fabric half: checks
  // --------------------------------------------------------------------------

  bit idle_now;
  bit idle_before;
  bit idle_held;
  bit response_before;
  bit fabric_acted;

  task automatic answer(input int id);
    requests[id].answered = 1'b1;
    outstanding           = -1;
    idle_held             = 1'b0;

    if (requests[id].accesses == 0) begin
      if (requests[id].reset_high == 0) begin
        mismatch($sformatf("request %0d answered with no access and core_rst low throughout", id));
      end else if (response_error !== 1'b1 || response_rdata !== 32'd0) begin
        mismatch($sformatf("request %0d refused in the core reset answers error %b, rdata %h, expected 1 and 0",
                           id, response_error, response_rdata));
      end
      if (requests[id].write) begin
        refused_writes++;
      end else begin
        refused_reads++;
      end
    end else begin
      if (response_error !== 1'b0 || response_rdata !== requests[id].rdata) begin
        mismatch($sformatf("request %0d answers error %b, rdata %h, expected 0 and %h",
                           id, response_error, response_rdata, requests[id].rdata));
      end
      if (requests[id].write) begin
        writes++;
      end else begin
        reads++;
      end
    end
    if (requests[id].reset_high > 0 && requests[id].reset_low > 0) begin
      reset_edges++;
    end
  endtask

  // Called at each falling edge of hclk, before the inputs change
  task automatic fabric_check();
    hclk_cycles++;
    idle_before = idle_now;
    idle_now    = bridge_idle === 1'b1;
    if (!powered) begin
      return;
    end
    if (fabric_por) begin
      fabric_acted = 1'b1;
    end

    // Idle
    if (outstanding >= 0) begin
      if (bridge_idle !== 1'b0) begin
        mismatch($sformatf("bridge_idle is %b while request %0d is outstanding", bridge_idle, outstanding));
      end
    end else if (!por_window) begin
      if (idle_held && !idle_now) begin
        mismatch("bridge_idle fell with no request started");
      end
      idle_held = idle_now;
    end

    // Response
    if (response_valid === 1'b1) begin
      if (response_before) begin
        mismatch("response_valid high for a second hclk cycle");
      end else if (outstanding >= 0) begin
        answer(outstanding);
      end else if (abandoned >= 0 && !fabric_acted && !requests[abandoned].answered) begin
        // Answered before the power-on reset reached the fabric half
        requests[abandoned].answered = 1'b1;
        late_answers++;
      end else begin
        mismatch("response_valid with no request outstanding");
      end
    end else if (response_valid !== 1'b0) begin
      mismatch($sformatf("response_valid is %b", response_valid));
    end
    response_before = response_valid === 1'b1;

    // End of a power-on reset
    if (por_window && !por_asserted && !fabric_por && !core_por) begin
      por_window = 1'b0;
    end
  endtask

  // --------------------------------------------------------------------------
  // Fabric half: stimulus
  // --------------------------------------------------------------------------

  bit     fabric_target;
  int     fabric_lag;
  longint reset_on_at;
  longint reset_off_at;
  longint por_on_at;
  longint por_off_at;

  // Called at a falling edge of hclk, returns at the next one
  task automatic hclk_step(input bit start = 1'b0, input int id = 0);
    if (start && !ready()) begin
      $fatal(1, "bench: request started while bridge_idle is low");
    end
    if (start) begin
      latest      = id;
      outstanding = id;
      abandoned   = -1;
      por_window  = 1'b0;
      idle_held   = 1'b0;
    end

    // Scheduled resets
    if (hclk_cycles == reset_on_at) begin
      reset_asserted = 1'b1;
    end
    if (hclk_cycles == reset_off_at) begin
      reset_asserted = 1'b0;
    end
    if (hclk_cycles == por_on_at) begin
      por_asserted = 1'b1;
      por_window   = 1'b1;
      fabric_acted = 1'b0;
      idle_held    = 1'b0;
      if (outstanding >= 0) begin
        requests[outstanding].abandoned = 1'b1;
        abandoned   = outstanding;
        outstanding = -1;
        lost_in_por++;
      end else begin
        por_when_idle++;
      end
    end
    if (hclk_cycles == por_off_at) begin
      por_asserted = 1'b0;
    end

    if (por_asserted != fabric_target) begin
      fabric_target = por_asserted;
      fabric_lag    = below(3);
    end
    if (fabric_lag > 0) begin
      fabric_lag--;
    end else begin
      fabric_por = fabric_target;
    end

    // Outside a start the request inputs carry noise, except with test_mode
    // high, where the request gate is open and they must hold.
    request_start = start;
    if (start) begin
      request_index = requests[id].index;
      request_write = requests[id].write;
      request_wdata = requests[id].wdata;
    end else if (!test_mode) begin
      request_index = 4'(next_random());
      request_write = 1'(next_random() >> 40);
      request_wdata = random_word();
    end

    @(negedge hclk);
    fabric_check();
  endtask

  function automatic bit ready();
    return idle_now && !por_asserted && !fabric_por && outstanding < 0;
  endfunction

  // Waits for bridge_idle, and for the end of a power-on reset
  task automatic wait_ready(output bit ok);
    int waited;
    waited = 0;
    ok     = 1'b1;
    while (!ready()) begin
      if (por_asserted || fabric_por) begin
        waited = 0;
      end else if (waited == handshake_limit) begin
        mismatch($sformatf("bridge_idle still low after %0d hclk cycles", handshake_limit));
        ok = 1'b0;
        return;
      end
      hclk_step();
      waited++;
    end
  endtask

  task automatic wait_answer(input int id);
    int waited;
    waited = 0;
    while (outstanding == id) begin
      if (waited == handshake_limit) begin
        mismatch($sformatf("no response to request %0d after %0d hclk cycles", id, handshake_limit));
        requests[id].lost = 1'b1;
        outstanding       = -1;
        return;
      end
      hclk_step();
      waited++;
    end
  endtask

  task automatic wait_quiet();
    while (reset_asserted || por_asserted || core_rst || core_por || fabric_por ||
           reset_off_at >= hclk_cycles || por_off_at >= hclk_cycles) begin
      hclk_step();
    end
  endtask

  function automatic scenario_t choose_scenario();
    int roll;
    roll = below(100);
    if (reset_asserted || reset_off_at >= hclk_cycles || por_asserted || por_off_at >= hclk_cycles) begin
      return NORMAL;
    end
    if (roll < 6) return WHOLE_RESET;
    if (roll < 12) return RESET_EDGE;
    if (roll < 15) return POR_IN_FLIGHT;
    if (roll < 16) return POR_WHEN_IDLE;
    return NORMAL;
  endfunction

  function automatic int choose_gap();
    int roll;
    roll = below(100);
    if (roll < 40) return 0;
    if (roll < 70) return 1 + below(3);
    return 4 + below(12);
  endfunction

  task automatic run_request(input int id, input scenario_t scenario);
    bit ok;
    int gap;

    // Request and its resets
    requests[id].index = 4'(below(REGISTERS));
    requests[id].write = below(2) == 1;
    requests[id].wdata = random_word();

    if (scenario == POR_WHEN_IDLE) begin
      por_on_at  = hclk_cycles;
      por_off_at = por_on_at + 6 + longint'(below(5));
    end
    if (scenario == WHOLE_RESET) begin
      reset_on_at  = hclk_cycles;
      reset_off_at = -1;
      do begin
        hclk_step();
      end while (core_rst !== 1'b1);
    end

    // Start after a gap
    wait_ready(ok);
    if (!ok) begin
      return;
    end
    gap = choose_gap();
    for (int i = 0; i < gap; i++) begin
      hclk_step();
    end
    if (!ready()) begin
      wait_ready(ok);
      if (!ok) begin
        return;
      end
    end

    if (gap == 0 && !idle_before) begin
      first_cycle_starts++;
    end else begin
      gap_starts++;
    end
    test_mode_requests += test_mode;
    hclk_step(1'b1, id);

    // Resets in flight and the response
    if (scenario == RESET_EDGE) begin
      reset_on_at  = hclk_cycles + longint'(below(8));
      reset_off_at = reset_on_at + longint'(reset_width) + longint'(below(5));
    end
    if (scenario == POR_IN_FLIGHT) begin
      por_on_at  = hclk_cycles + longint'(below(8));
      por_off_at = por_on_at + 6 + longint'(below(5));
    end
    wait_answer(id);
    if (scenario == WHOLE_RESET) begin
      reset_off_at = hclk_cycles + longint'(below(3));
    end
  endtask

  task automatic run_requests(input int total);
    int test_first;
    int test_last;

    // A block in the middle runs with test_mode high and no resets
    test_first = total / 2;
    test_last  = test_first + total / 16;

    for (int id = 0; id < total; id++) begin
      if (id == test_first || id == test_last) begin
        wait_quiet();
        test_mode = id == test_first;
      end
      run_request(id, test_mode ? NORMAL : choose_scenario());
    end
  endtask

  // --------------------------------------------------------------------------
  // Run
  // --------------------------------------------------------------------------

  task automatic power_up();
    @(negedge hclk);
    fabric_check();
    repeat (6 + below(3)) begin
      hclk_step();
    end
    por_asserted = 1'b0;
    while (fabric_por || core_por) begin
      hclk_step();
    end
    powered = 1'b1;
  endtask

  function automatic bit coverage_met();
    bit met;
    met = 1'b1;
    if (first_cycle_starts == 0 || gap_starts == 0) begin
      $display("ERROR: no start in the first cycle of bridge_idle, or none after a gap");
      met = 1'b0;
    end
    if (reads == 0 || writes == 0 || refused_reads == 0 || refused_writes == 0) begin
      $display("ERROR: reads or writes were not all answered both normally and in the core reset");
      met = 1'b0;
    end
    if (reset_edges == 0 || lost_in_por == 0 || por_when_idle == 0 || test_mode_requests == 0) begin
      $display("ERROR: no request across a core reset edge, in a power-on reset or with test_mode high");
      met = 1'b0;
    end
    return met;
  endfunction

  initial begin
    int seed;
    bit ok;

    // Options
    if (!$value$plusargs("clk_period_ps=%d", clk_period)) clk_period = 1000;
    if (!$value$plusargs("hclk_period_ps=%d", hclk_period)) hclk_period = 2500;
    if (!$value$plusargs("phase_ps=%d", phase)) phase = 371;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("requests=%d", request_count)) request_count = 10000;
    random_state = 64'h2545_F491_4F6C_DD1D ^ (64'(seed) * 64'h9E37_79B9_7F4A_7C15);
    for (int i = 0; i < 4; i++) begin
      void'(next_random());
    end

    // A handshake takes about three cycles of each clock, so a response or
    // a return to idle later than this is a hang
    handshake_limit = 8 + 4 * clk_period / hclk_period;
    reset_width     = (4 * clk_period + hclk_period - 1) / hclk_period;
    $display("bridge testbench: clk %0d ps, hclk %0d ps, phase %0d ps, seed %0d, %0d requests",
             clk_period, hclk_period, phase, seed, request_count);

    // Bench state
    errors          = 0;
    hclk_cycles     = 0;
    clk_cycles      = 0;
    latest          = -1;
    outstanding     = -1;
    abandoned       = -1;
    por_window      = 1'b0;
    powered         = 1'b0;
    idle_now        = 1'b0;
    idle_held       = 1'b0;
    response_before = 1'b0;
    reset_on_at     = -1;
    reset_off_at    = -1;
    por_on_at       = -1;
    por_off_at      = -1;
    requests        = new[request_count];
    foreach (registers[i]) begin
      registers[i] = random_word();
    end
    last_rdata  = '0;
    access_open = 1'b0;

    // Power-on reset from time 0
    clk            = 1'b0;
    hclk           = 1'b0;
    por_asserted   = 1'b1;
    reset_asserted = 1'b0;
    core_target    = 2'b11;
    core_lag       = 0;
    fabric_target  = 1'b1;
    fabric_lag     = 0;
    fabric_por     = 1'b1;
    core_por       = 1'b1;
    core_rst       = 1'b1;
    test_mode      = 1'b0;
    request_start  = 1'b0;
    request_index  = '0;
    request_write  = 1'b0;
    request_wdata  = '0;
    access_rdata   = '0;

    start_clocks();
    fork
      run_core_half();
    join_none

    power_up();
    run_requests(request_count);

    // Late accesses or responses show in the drain
    wait_ready(ok);
    repeat (4 * handshake_limit) begin
      hclk_step();
    end

    // Summary and coverage
    $display("hclk cycles %0d, clk cycles %0d, accesses %0d", hclk_cycles, clk_cycles, accesses);
    $display("reads %0d, writes %0d, refused in the core reset %0d reads and %0d writes, across a reset edge %0d",
             reads, writes, refused_reads, refused_writes, reset_edges);
    $display("starts in the first idle cycle %0d, after a gap %0d, with test_mode %0d",
             first_cycle_starts, gap_starts, test_mode_requests);
    $display("power-on resets in flight %0d (answered first %0d), when idle %0d",
             lost_in_por, late_answers, por_when_idle);
    if (!coverage_met()) begin
      errors++;
    end
    if (errors != 0) begin
      finish_run();
    end
    $display("BENCH PASS");
    $finish;
  end

  // Watchdog
  initial begin
    #1;
    #(64'(request_count) * 100 * 64'(hclk_period) + 64'd10_000_000);
    $display("BENCH FAIL: watchdog at hclk cycle %0d", hclk_cycles);
    $fatal(1, "bridge testbench timed out");
  end

endmodule
