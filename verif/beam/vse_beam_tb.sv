// ============================================================================
// vse_beam_tb.sv
// Unit testbench of the sorted beam
// ============================================================================

`timescale 1ns / 1ps

module vse_beam_tb;

  localparam int DEPTH      = 16;
  localparam int KEY_BITS   = 39;
  localparam int ERROR_STOP = 20;

  // --------------------------------------------------------------------------
  // Clock and beam
  // --------------------------------------------------------------------------

  logic        clk;
  logic        core_rst;
  logic        test_mode;
  logic        clear;
  logic        insert_valid;
  logic [22:0] insert_dist;
  logic [15:0] insert_id;
  logic        insert_expanded;
  logic        insert_busy;
  logic        next_valid;
  logic [15:0] next_id;
  logic        mark_expanded;
  logic [4:0]  count;
  logic [3:0]  read_rank;
  logic [22:0] read_dist;
  logic [15:0] read_id;

  initial clk = 1'b0;
  always #0.5 clk = ~clk;

  vse_beam dut (
    .clk             (clk),
    .core_rst        (core_rst),
    .test_mode       (test_mode),
    .clear           (clear),
    .insert_valid    (insert_valid),
    .insert_dist     (insert_dist),
    .insert_id       (insert_id),
    .insert_expanded (insert_expanded),
    .insert_busy     (insert_busy),
    .next_valid      (next_valid),
    .next_id         (next_id),
    .mark_expanded   (mark_expanded),
    .count           (count),
    .read_rank       (read_rank),
    .read_dist       (read_dist),
    .read_id         (read_id)
  );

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

  function automatic int unsigned below(input int unsigned limit);
    return int'(next_random() % 64'(limit));
  endfunction

  function automatic bit coin();
    return bit'(next_random() >> 63);
  endfunction

  function automatic logic [38:0] random_key();
    return 39'(next_random());
  endfunction

  // --------------------------------------------------------------------------
  // Reference model
  // --------------------------------------------------------------------------

  typedef struct {
    logic [38:0] key;
    bit          expanded;
    longint      cycle;
  } entry_t;

  entry_t model[$];

  typedef struct {
    bit          reset;
    bit          clear;
    bit          mark;
    bit          insert;
    logic [38:0] key;
    bit          expanded;
    logic [3:0]  rank;
  } cycle_t;

  longint cycle_number;
  string  phase;
  int     errors;

  // Compares decided by each key bit, [bit][1 when the new key is less]
  int entry_decided[KEY_BITS][2];
  int pending_decided[KEY_BITS][2];

  // Events that the stimulus must reach
  int inserts;
  int back_to_back;
  int dropped;
  int replaced;
  int equal_keys;
  int clears;
  int clear_with_insert;
  int clear_after_insert;
  int marks;
  int marks_with_insert;
  int marks_on_empty;
  int resets;
  int test_mode_cycles;
  int checks;

  // The insert of the previous cycle is still in the update stage
  function automatic bit last_landed();
    foreach (model[i]) begin
      if (model[i].cycle == cycle_number - 1) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic int highest_bit(input logic [38:0] value);
    for (int i = KEY_BITS - 1; i >= 0; i--) begin
      if (value[i]) begin
        return i;
      end
    end
    return -1;
  endfunction

  function automatic void model_insert(input logic [38:0] key, input bit expanded);
    entry_t entry;
    int     position;

    position = model.size();
    for (int i = 0; i < model.size(); i++) begin
      if (key < model[i].key) begin
        position = i;
        break;
      end
    end

    // Coverage by the highest differing bit of each compare
    foreach (model[i]) begin
      int decider;
      decider = highest_bit(key ^ model[i].key);
      if (decider < 0) begin
        equal_keys++;
      end else if (model[i].cycle == cycle_number - 1) begin
        pending_decided[decider][key < model[i].key]++;
      end else begin
        entry_decided[decider][key < model[i].key]++;
      end
    end

    inserts++;
    back_to_back += last_landed();
    if (position >= DEPTH) begin
      dropped++;
      return;
    end
    if (model.size() == DEPTH) begin
      void'(model.pop_back());
      replaced++;
    end
    entry.key      = key;
    entry.expanded = expanded;
    entry.cycle    = cycle_number;
    model.insert(position, entry);
  endfunction

  function automatic void model_mark();
    foreach (model[i]) begin
      if (!model[i].expanded) begin
        model[i].expanded = 1'b1;
        return;
      end
    end
    marks_on_empty++;
  endfunction

  // Reset and clear act first, then the mark on the entries as they stood,
  // then the insert of the same cycle
  function automatic void model_cycle(input cycle_t step);
    if (step.reset) begin
      model.delete();
      resets++;
      return;
    end
    if (step.clear) begin
      clear_after_insert += last_landed();
      model.delete();
      clears++;
      clear_with_insert += step.insert;
    end
    if (step.mark) begin
      model_mark();
      marks++;
      marks_with_insert += step.insert;
    end
    if (step.insert) begin
      model_insert(step.key, step.expanded);
    end
  endfunction

  // --------------------------------------------------------------------------
  // Mismatches
  // --------------------------------------------------------------------------

  task automatic finish_run();
    $display("BENCH FAIL: %0d mismatch(es)", errors);
    $fatal(1, "beam testbench failed");
  endtask

  task automatic mismatch(input string message);
    errors++;
    $error("cycle %0d, %s: %s", cycle_number, phase, message);
    if (errors >= ERROR_STOP) begin
      finish_run();
    end
  endtask

  // --------------------------------------------------------------------------
  // Cycle driver
  // --------------------------------------------------------------------------

  // insert_busy follows pending_valid and changed, whose next values are
  // kept here from the inputs of each cycle
  bit busy_pending;
  bit busy_changed;
  bit busy_known;

  function automatic cycle_t idle_cycle();
    cycle_t step;
    step          = '{default: 0};
    step.key      = random_key();
    step.expanded = coin();
    step.rank     = 4'(below(DEPTH));
    return step;
  endfunction

  // Called at a falling edge, returns at the next one
  task automatic drive(input cycle_t step);
    bit pending_after;
    bit changed_after;

    if (step.mark && insert_busy) begin
      $fatal(1, "bench: mark issued while insert_busy is high");
    end

    core_rst        = step.reset;
    clear           = step.clear;
    mark_expanded   = step.mark;
    insert_valid    = step.insert;
    insert_dist     = step.key[38:16];
    insert_id       = step.key[15:0];
    insert_expanded = step.expanded;
    read_rank       = step.rank;
    model_cycle(step);

    pending_after = !step.reset && step.insert;
    changed_after = !step.reset && (busy_pending || step.mark || step.clear);
    if (step.reset) begin
      busy_known = 1'b1;
    end
    test_mode_cycles += test_mode;

    @(negedge clk);
    cycle_number++;
    busy_pending = pending_after;
    busy_changed = changed_after;
    if (busy_known && insert_busy !== (busy_pending || busy_changed)) begin
      mismatch($sformatf("insert_busy is %b, expected %b", insert_busy, busy_pending || busy_changed));
    end
  endtask

  task automatic idle();
    drive(idle_cycle());
  endtask

  task automatic insert(input logic [38:0] key, input bit expanded = 1'b0);
    cycle_t step;
    step          = idle_cycle();
    step.insert   = 1'b1;
    step.key      = key;
    step.expanded = expanded;
    drive(step);
  endtask

  task automatic clear_beam(input bit with_insert = 1'b0, input logic [38:0] key = '0);
    cycle_t step;
    step        = idle_cycle();
    step.clear  = 1'b1;
    step.insert = with_insert;
    step.key    = key;
    drive(step);
  endtask

  task automatic mark();
    cycle_t step;
    step      = idle_cycle();
    step.mark = 1'b1;
    drive(step);
  endtask

  task automatic reset(input int cycles);
    for (int i = 0; i < cycles; i++) begin
      cycle_t step;
      step        = idle_cycle();
      step.reset  = 1'b1;
      step.insert = coin();
      drive(step);
    end
  endtask

  // --------------------------------------------------------------------------
  // Settled-state check
  // --------------------------------------------------------------------------

  task automatic settle();
    int waited;
    waited = 0;
    while (insert_busy !== 1'b0) begin
      if (waited == 4) begin
        mismatch("insert_busy still high four idle cycles after the last input");
        return;
      end
      idle();
      waited++;
    end
  endtask

  task automatic check();
    bit          expect_valid;
    logic [15:0] expect_id;

    settle();
    checks++;

    if (count !== 5'(model.size())) begin
      mismatch($sformatf("count is %0d, expected %0d", count, model.size()));
    end

    expect_valid = 1'b0;
    expect_id    = 16'd0;
    foreach (model[i]) begin
      if (!model[i].expanded) begin
        expect_valid = 1'b1;
        expect_id    = model[i].key[15:0];
        break;
      end
    end
    if (next_valid !== expect_valid || next_id !== expect_id) begin
      mismatch($sformatf("next is %b/%h, expected %b/%h", next_valid, next_id, expect_valid, expect_id));
    end

    // Read port, one cycle behind read_rank
    for (int rank = 0; rank < DEPTH; rank++) begin
      cycle_t step;
      step      = idle_cycle();
      step.rank = 4'(rank);
      drive(step);
      if (rank < model.size() && (read_dist !== model[rank].key[38:16] || read_id !== model[rank].key[15:0])) begin
        mismatch($sformatf("rank %0d reads %h/%h, expected %h/%h", rank, read_dist, read_id,
                           model[rank].key[38:16], model[rank].key[15:0]));
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Keys
  // --------------------------------------------------------------------------

  // A key that first differs from the base at the given bit, with the bits
  // below it kept or random
  function automatic logic [38:0] near_key(input logic [38:0] base, input int decider);
    logic [38:0] low_mask;
    logic [38:0] key;
    low_mask = (39'd1 << decider) - 39'd1;
    key      = base ^ (39'd1 << decider);
    if (coin()) begin
      key = (key & ~low_mask) | (random_key() & low_mask);
    end
    return key;
  endfunction

  function automatic logic [38:0] choose_key(input logic [38:0] previous);
    logic [38:0] base;
    int          choice;

    choice = below(100);
    if (model.size() == 0 || choice < 25) begin
      return random_key();
    end

    base = coin() ? previous : model[below(model.size())].key;
    if (choice < 60) begin
      return near_key(base, below(KEY_BITS));
    end else if (choice < 80) begin
      return {base[38:16], 16'(next_random())};
    end else if (choice < 90) begin
      return coin() ? base + 39'd1 : base - 39'd1;
    end else if (choice < 95) begin
      return {23'(next_random()), base[15:0]};
    end
    return base;
  endfunction

  // --------------------------------------------------------------------------
  // Directed phases
  // --------------------------------------------------------------------------

  task automatic fill_and_overflow();
    logic [38:0] key;

    phase = "ascending fill";
    for (int i = 0; i < DEPTH; i++) begin
      insert({23'(1000 + 3 * i), 16'(i)});
    end
    check();

    phase = "full, worse than every entry";
    insert({23'd5000, 16'd0});
    check();

    phase = "full, equal to the last entry";
    insert(model[DEPTH - 1].key);
    check();

    phase = "full, better than every entry";
    insert({23'd10, 16'd7});
    check();

    phase = "descending fill";
    clear_beam();
    for (int i = DEPTH - 1; i >= 0; i--) begin
      insert({23'(2000 + 5 * i), 16'(100 + i)});
    end
    check();

    phase = "full, back-to-back random";
    for (int i = 0; i < 24; i++) begin
      key = {23'(1990 + below(100)), 16'(next_random())};
      insert(key);
    end
    check();
  endtask

  task automatic equal_distances();
    int order[24];

    phase = "equal distances";
    foreach (order[i]) begin
      order[i] = i;
    end
    for (int i = 23; i > 0; i--) begin
      int other;
      int swap;
      other        = below(i + 1);
      swap         = order[i];
      order[i]     = order[other];
      order[other] = swap;
    end
    clear_beam();
    foreach (order[i]) begin
      insert({23'd4242, 16'(16'hFFE0 + order[i])}, order[i] % 3 == 0);
    end
    check();

    phase = "equal distances, IDs across the top bit";
    clear_beam();
    insert({23'd77, 16'h8000});
    insert({23'd77, 16'h7FFF});
    idle();
    insert({23'd77, 16'h0000});
    insert({23'd77, 16'hFFFF});
    check();
  endtask

  task automatic clears_and_inserts();
    phase = "clear after an insert";
    insert(random_key());
    clear_beam();
    check();

    phase = "clear with an insert after an insert";
    insert({23'd50, 16'd1});
    clear_beam(1'b1, {23'd900, 16'd2});
    check();

    phase = "insert after a clear with an insert";
    clear_beam(1'b1, {23'd900, 16'd3});
    insert({23'd10, 16'd4});
    insert({23'd950, 16'd5});
    check();

    phase = "clear of a full beam with an insert";
    for (int i = 0; i < DEPTH; i++) begin
      insert({23'(i), 16'(i)});
    end
    clear_beam(1'b1, {23'd8, 16'd8});
    check();
  endtask

  task automatic marks_in_order();
    phase = "marks";
    clear_beam();
    for (int i = 0; i < DEPTH; i++) begin
      insert({23'(300 - 7 * i), 16'(i)}, i % 5 == 0);
    end
    check();
    for (int i = 0; i < DEPTH + 2; i++) begin
      mark();
      check();
    end

    phase = "mark with an insert";
    clear_beam();
    insert({23'd40, 16'd1});
    insert({23'd60, 16'd2});
    check();
    mark();
    check();
    begin
      cycle_t step;
      step        = idle_cycle();
      step.mark   = 1'b1;
      step.insert = 1'b1;
      step.key    = {23'd20, 16'd3};
      drive(step);
    end
    check();
  endtask

  // Each key bit decides a compare both ways, against an entry and against
  // the insert still in the update stage. The bits below it are equal, then
  // against the decision (all ones in the lesser key, zeros in the greater),
  // then random.
  task automatic every_bit();
    for (int decider = 0; decider < KEY_BITS; decider++) begin
      for (int variant = 0; variant < 3; variant++) begin
        logic [38:0] low_mask;
        logic [38:0] low;
        logic [38:0] high;

        low_mask = (39'd1 << decider) - 39'd1;
        low      = random_key() & ~(39'd1 << decider);
        high     = low | (39'd1 << decider);
        if (variant == 1) begin
          low  = low | low_mask;
          high = high & ~low_mask;
        end else if (variant == 2) begin
          high = (high & ~low_mask) | (random_key() & low_mask);
        end

        phase = $sformatf("key bit %0d, lower bits %s, back-to-back", decider, variant_name(variant));
        clear_beam(1'b1, low);
        insert(high);
        check();
        clear_beam(1'b1, high);
        insert(low);
        check();

        phase = $sformatf("key bit %0d, lower bits %s, against an entry", decider, variant_name(variant));
        clear_beam(1'b1, low);
        check();
        insert(high);
        check();
        clear_beam(1'b1, high);
        check();
        insert(low);
        check();
      end
    end
  endtask

  function automatic string variant_name(input int variant);
    case (variant)
      0:       return "equal";
      1:       return "crossed";
      default: return "random";
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Random phase
  // --------------------------------------------------------------------------

  task automatic random_bursts(input int bursts);
    logic [38:0] previous;
    previous = random_key();

    for (int burst = 0; burst < bursts; burst++) begin
      int length;

      phase = $sformatf("random burst %0d", burst);
      if (burst % 500 == 0) begin
        test_mode = 1'((burst / 500) % 2);
      end

      if (below(100) < 2) begin
        reset(1 + below(2));
        check();
      end

      length = 1 + below(24);
      for (int i = 0; i < length; i++) begin
        cycle_t step;
        step = idle_cycle();
        if (below(100) < 75) begin
          step.insert   = 1'b1;
          step.key      = choose_key(previous);
          step.expanded = below(100) < 20;
          previous      = step.key;
        end
        step.clear = below(1000) < 15;
        drive(step);
        if (below(100) < 10) begin
          idle();
        end
      end
      check();

      for (int i = below(4); i > 0; i--) begin
        if (next_valid || below(100) < 5) begin
          cycle_t step;
          step          = idle_cycle();
          step.mark     = 1'b1;
          step.insert   = below(100) < 30;
          step.key      = choose_key(previous);
          step.expanded = below(100) < 20;
          drive(step);
          check();
        end
      end
    end
    test_mode = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // Run
  // --------------------------------------------------------------------------

  function automatic bit coverage_met();
    int missing;
    missing = 0;
    for (int decider = 0; decider < KEY_BITS; decider++) begin
      for (int less = 0; less < 2; less++) begin
        if (entry_decided[decider][less] == 0) begin
          $display("ERROR: no compare against an entry decided by key bit %0d with the new key %s",
                   decider, less == 1 ? "less" : "greater");
          missing++;
        end
        if (pending_decided[decider][less] == 0) begin
          $display("ERROR: no back-to-back compare decided by key bit %0d with the new key %s",
                   decider, less == 1 ? "less" : "greater");
          missing++;
        end
      end
    end
    if (back_to_back == 0 || dropped == 0 || replaced == 0 || equal_keys == 0 || clear_with_insert == 0 ||
        clear_after_insert == 0 || marks_with_insert == 0 || marks_on_empty == 0 || resets < 2 ||
        test_mode_cycles == 0) begin
      $display("ERROR: an event of the stimulus was never reached");
      missing++;
    end
    return missing == 0;
  endfunction

  initial begin
    int seed;
    int bursts;

    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("bursts=%d", bursts)) bursts = 4000;
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hBF58_476D_1CE4_E5B9);
    for (int i = 0; i < 4; i++) begin
      void'(next_random());
    end
    $display("beam testbench: seed %0d, %0d random bursts", seed, bursts);

    errors          = 0;
    cycle_number    = 0;
    busy_known      = 1'b0;
    busy_pending    = 1'b0;
    busy_changed    = 1'b0;
    test_mode       = 1'b0;
    core_rst        = 1'b1;
    clear           = 1'b0;
    insert_valid    = 1'b0;
    insert_dist     = '0;
    insert_id       = '0;
    insert_expanded = 1'b0;
    mark_expanded   = 1'b0;
    read_rank       = '0;

    phase = "reset";
    reset(3);
    check();

    fill_and_overflow();
    equal_distances();
    clears_and_inserts();
    marks_in_order();
    every_bit();
    random_bursts(bursts);

    $display("cycles %0d, checks %0d, inserts %0d, back-to-back %0d, dropped %0d, replaced %0d",
             cycle_number, checks, inserts, back_to_back, dropped, replaced);
    $display("equal keys %0d, clears %0d, with insert %0d, after insert %0d, marks %0d, with insert %0d, on none %0d, resets %0d",
             equal_keys, clears, clear_with_insert, clear_after_insert, marks, marks_with_insert, marks_on_empty, resets);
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
    #2ms;
    $display("BENCH FAIL: watchdog at cycle %0d, %s", cycle_number, phase);
    $fatal(1, "beam testbench timed out");
  end

endmodule
