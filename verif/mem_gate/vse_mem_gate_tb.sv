// ============================================================================
// vse_mem_gate_tb.sv
// Unit testbench of the clock-gated memory wrappers
// ============================================================================

`timescale 1ps / 1ps

module vse_mem_gate_tb;

  localparam int PERIOD            = 1000;
  localparam int SHIFT_PERIOD      = 10000;
  localparam int ERROR_STOP        = 20;
  localparam int WRAPPERS          = 4;
  localparam int SINGLE            = 3;
  localparam int PINS              = 5;
  localparam int REGFILE_PIN_READ  = 3;
  localparam int REGFILE_PIN_WRITE = 4;

  // ps after each rising edge of clk
  localparam int SAMPLE     = 100;
  localparam int DRIVE_HIGH = 250;
  localparam int DRIVE_LOW  = 750;

  typedef enum int {
    SRAM_256X128,
    SRAM_64X256,
    SRAM_256X64,
    REGFILE_128X64
  } wrapper_t;

  localparam string WRAPPER_NAME [WRAPPERS] = '{"sram_256x128", "sram_64x256", "sram_256x64", "regfile_128x64"};
  localparam int    WORDS        [WRAPPERS] = '{256, 64, 256, 128};
  localparam string PIN_NAME     [PINS]     = '{"gated_256x128.u_mem.clk", "gated_64x256.u_mem.clk",
                                                "gated_256x64.u_mem.clk", "gated_regfile.u_mem.rclk",
                                                "gated_regfile.u_mem.wclk"};

  // --------------------------------------------------------------------------
  // Clock and memories
  // --------------------------------------------------------------------------

  // The period is set at time 0 and changes from 10 ns to 1 ns after the
  // shift phase, taking effect with the next low phase. The time of each rise
  // is kept before clk rises, so that a gated edge in the same step sees it.
  logic   clk;
  int     period;
  longint clock_rise;

  initial begin
    clk = 1'b0;
    wait (period != 0);
    forever begin
      #(period / 2);
      clock_rise = $time;
      clk        = 1'b1;
      #(period / 2);
      clk = 1'b0;
    end
  end

  // Modes of the tile. No wrapper has a port for either, because each gate's
  // test enable is tied low. A mutant can reach them by hierarchical name.
  logic scan_en;
  logic test_mode;

  // Single-port inputs, indexed by wrapper_t and cut to each width
  logic         ce    [SINGLE];
  logic         we    [SINGLE];
  logic [7:0]   addr  [SINGLE];
  logic [255:0] wdata [SINGLE];

  logic [127:0] gated_rdata_256x128;
  logic [127:0] reference_rdata_256x128;
  logic [255:0] gated_rdata_64x256;
  logic [255:0] reference_rdata_64x256;
  logic [63:0]  gated_rdata_256x64;
  logic [63:0]  reference_rdata_256x64;

  logic         read_en;
  logic [6:0]   read_addr;
  logic         write_en;
  logic [6:0]   write_addr;
  logic [63:0]  write_data;
  logic [63:0]  write_mask;
  logic [63:0]  gated_read_data;
  logic [63:0]  reference_read_data;

  // 256x128
  vse_sram_256x128 gated_256x128 (
    .clk   (clk),
    .ce    (ce[SRAM_256X128]),
    .we    (we[SRAM_256X128]),
    .addr  (addr[SRAM_256X128]),
    .wdata (wdata[SRAM_256X128][127:0]),
    .rdata (gated_rdata_256x128)
  );

  fakeram_256x128 reference_256x128 (
    .clk     (clk),
    .ce_in   (ce[SRAM_256X128]),
    .we_in   (we[SRAM_256X128]),
    .addr_in (addr[SRAM_256X128]),
    .wd_in   (wdata[SRAM_256X128][127:0]),
    .rd_out  (reference_rdata_256x128)
  );

  // 64x256
  vse_sram_64x256 gated_64x256 (
    .clk   (clk),
    .ce    (ce[SRAM_64X256]),
    .we    (we[SRAM_64X256]),
    .addr  (addr[SRAM_64X256][5:0]),
    .wdata (wdata[SRAM_64X256]),
    .rdata (gated_rdata_64x256)
  );

  fakeram7_64x256 reference_64x256 (
    .clk     (clk),
    .ce_in   (ce[SRAM_64X256]),
    .we_in   (we[SRAM_64X256]),
    .addr_in (addr[SRAM_64X256][5:0]),
    .wd_in   (wdata[SRAM_64X256]),
    .rd_out  (reference_rdata_64x256)
  );

  // 256x64
  vse_sram_256x64 gated_256x64 (
    .clk   (clk),
    .ce    (ce[SRAM_256X64]),
    .we    (we[SRAM_256X64]),
    .addr  (addr[SRAM_256X64]),
    .wdata (wdata[SRAM_256X64][63:0]),
    .rdata (gated_rdata_256x64)
  );

  fakeram_256x64 reference_256x64 (
    .clk     (clk),
    .ce_in   (ce[SRAM_256X64]),
    .we_in   (we[SRAM_256X64]),
    .addr_in (addr[SRAM_256X64]),
    .wd_in   (wdata[SRAM_256X64][63:0]),
    .rd_out  (reference_rdata_256x64)
  );

  // Register file
  vse_regfile_128x64 gated_regfile (
    .clk        (clk),
    .read_en    (read_en),
    .read_addr  (read_addr),
    .read_data  (gated_read_data),
    .write_en   (write_en),
    .write_addr (write_addr),
    .write_data (write_data),
    .write_mask (write_mask)
  );

  fakeregfile_128x64 reference_regfile (
    .rclk      (clk),
    .ren_in    (read_en),
    .raddr_in  (read_addr),
    .rdata_out (reference_read_data),
    .wclk      (clk),
    .wen_in    (write_en),
    .waddr_in  (write_addr),
    .wdata_in  (write_data),
    .wmask_in  (write_mask)
  );

  // --------------------------------------------------------------------------
  // Random numbers
  // --------------------------------------------------------------------------

  // A generator of the bench's own gives the same stimulus in every simulator.
  // The shift phase keeps a state of its own, so that the later phases get
  // the same stimulus for a seed whether it runs or not.
  longint unsigned random_state;
  longint unsigned shift_state;

  function automatic longint unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state;
  endfunction

  function automatic int below(input int limit);
    return int'(next_random() % 64'(limit));
  endfunction

  function automatic bit coin();
    return bit'(next_random() >> 63);
  endfunction

  function automatic logic [255:0] random_data();
    int choice;
    choice = below(100);
    if (choice < 4) return '0;
    if (choice < 8) return '1;
    if (choice < 10) return {64{4'b1010}};
    return {next_random(), next_random(), next_random(), next_random()};
  endfunction

  // --------------------------------------------------------------------------
  // Mismatches
  // --------------------------------------------------------------------------

  longint cycle_number;
  int     errors;

  task automatic finish_run();
    $display("BENCH FAIL: %0d mismatch(es)", errors);
    $fatal(1, "memory gate testbench failed");
  endtask

  task automatic mismatch(input string message);
    errors++;
    $error("cycle %0d, %0d ps: %s", cycle_number, $time, message);
    if (errors >= ERROR_STOP) begin
      finish_run();
    end
  endtask

  // --------------------------------------------------------------------------
  // Macro clock pins
  // --------------------------------------------------------------------------

  int edges         [PINS];
  int edges_checked [PINS];
  int accesses      [PINS];
  bit expect_edge   [PINS];

  // Every rising edge must fall on a rising edge of clk, so a glitch or a
  // shifted edge is reported even where the count of its cycle is right.
  task automatic count_edge(input int pin);
    edges[pin]++;
    if ($time != clock_rise) begin
      mismatch($sformatf("%s rises away from the clk edge", PIN_NAME[pin]));
    end
  endtask

  always @(posedge gated_256x128.u_mem.clk)  count_edge(SRAM_256X128);
  always @(posedge gated_64x256.u_mem.clk)   count_edge(SRAM_64X256);
  always @(posedge gated_256x64.u_mem.clk)   count_edge(SRAM_256X64);
  always @(posedge gated_regfile.u_mem.rclk) count_edge(REGFILE_PIN_READ);
  always @(posedge gated_regfile.u_mem.wclk) count_edge(REGFILE_PIN_WRITE);

  function automatic logic pin_level(input int pin);
    case (pin)
      SRAM_256X128:      return gated_256x128.u_mem.clk;
      SRAM_64X256:       return gated_64x256.u_mem.clk;
      SRAM_256X64:       return gated_256x64.u_mem.clk;
      REGFILE_PIN_READ:  return gated_regfile.u_mem.rclk;
      default:           return gated_regfile.u_mem.wclk;
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Outputs and arrays
  // --------------------------------------------------------------------------

  function automatic logic [255:0] gated_rdata(input int wrapper);
    case (wrapper)
      SRAM_256X128: return 256'(gated_rdata_256x128);
      SRAM_64X256:  return gated_rdata_64x256;
      SRAM_256X64:  return 256'(gated_rdata_256x64);
      default:      return 256'(gated_read_data);
    endcase
  endfunction

  function automatic logic [255:0] reference_rdata(input int wrapper);
    case (wrapper)
      SRAM_256X128: return 256'(reference_rdata_256x128);
      SRAM_64X256:  return reference_rdata_64x256;
      SRAM_256X64:  return 256'(reference_rdata_256x64);
      default:      return 256'(reference_read_data);
    endcase
  endfunction

  function automatic logic [255:0] gated_word(input int wrapper, input int address);
    case (wrapper)
      SRAM_256X128: return 256'(gated_256x128.u_mem.memory[address]);
      SRAM_64X256:  return gated_64x256.u_mem.memory[address];
      SRAM_256X64:  return 256'(gated_256x64.u_mem.memory[address]);
      default:      return 256'(gated_regfile.u_mem.memory[address]);
    endcase
  endfunction

  function automatic logic [255:0] reference_word(input int wrapper, input int address);
    case (wrapper)
      SRAM_256X128: return 256'(reference_256x128.memory[address]);
      SRAM_64X256:  return reference_64x256.memory[address];
      SRAM_256X64:  return 256'(reference_256x64.memory[address]);
      default:      return 256'(reference_regfile.memory[address]);
    endcase
  endfunction

  // Called after each rising edge of clk, before the inputs change
  task automatic check_cycle();
    // Clock pins
    for (int pin = 0; pin < PINS; pin++) begin
      int seen;
      seen                = edges[pin] - edges_checked[pin];
      edges_checked[pin]  = edges[pin];
      accesses[pin]      += int'(expect_edge[pin]);
      if (seen != int'(expect_edge[pin])) begin
        mismatch($sformatf("%s rose %0d times in the cycle, expected %0d", PIN_NAME[pin], seen, expect_edge[pin]));
      end
      if (pin_level(pin) !== logic'(expect_edge[pin])) begin
        mismatch($sformatf("%s is %b after the clk edge, expected %b", PIN_NAME[pin], pin_level(pin),
                           expect_edge[pin]));
      end
    end

    // Read data and arrays
    for (int wrapper = 0; wrapper < WRAPPERS; wrapper++) begin
      if (gated_rdata(wrapper) !== reference_rdata(wrapper)) begin
        mismatch($sformatf("%s reads %h, the ungated macro %h", WRAPPER_NAME[wrapper],
                           gated_rdata(wrapper), reference_rdata(wrapper)));
      end
      for (int address = 0; address < WORDS[wrapper]; address++) begin
        if (gated_word(wrapper, address) !== reference_word(wrapper, address)) begin
          mismatch($sformatf("%s word %0d holds %h, the ungated macro %h", WRAPPER_NAME[wrapper], address,
                             gated_word(wrapper, address), reference_word(wrapper, address)));
          break;
        end
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Accesses
  // --------------------------------------------------------------------------

  typedef struct {
    bit           ce;
    bit           we;
    logic [7:0]   addr;
    logic [255:0] data;
  } single_t;

  typedef struct {
    bit          read;
    logic [6:0]  read_address;
    bit          write;
    logic [6:0]  write_address;
    logic [63:0] data;
    logic [63:0] mask;
  } regfile_t;

  // With the enables low every other input carries noise
  function automatic single_t single_idle(input int wrapper);
    single_t access;
    access.ce   = 1'b0;
    access.we   = coin();
    access.addr = 8'(below(WORDS[wrapper]));
    access.data = random_data();
    return access;
  endfunction

  function automatic regfile_t regfile_idle();
    regfile_t access;
    access.read          = 1'b0;
    access.read_address  = 7'(next_random());
    access.write         = 1'b0;
    access.write_address = 7'(next_random());
    access.data          = 64'(next_random());
    access.mask          = 64'(next_random());
    return access;
  endfunction

  task automatic apply_single(input int wrapper, input single_t access);
    ce[wrapper]    = access.ce;
    we[wrapper]    = access.we;
    addr[wrapper]  = access.addr;
    wdata[wrapper] = access.data;
    expect_edge[wrapper] = access.ce;
  endtask

  task automatic apply_regfile(input regfile_t access);
    read_en    = access.read;
    read_addr  = access.read_address;
    write_en   = access.write;
    write_addr = access.write_address;
    write_data = access.data;
    write_mask = access.mask;
    expect_edge[REGFILE_PIN_READ]  = access.read;
    expect_edge[REGFILE_PIN_WRITE] = access.write;
  endtask

  // --------------------------------------------------------------------------
  // Coverage
  // --------------------------------------------------------------------------

  // Events that the stimulus must reach on the wrapper under test
  int reads;
  int writes;
  int idle_cycles;
  int long_idle_runs;
  int back_to_back;
  int lone_accesses;
  int read_after_write;
  int write_after_read;
  int reads_of_new_words;
  int changes_high;
  int changes_low;
  int same_address;
  int other_address;
  int masks_zero;
  int masks_full;
  int masks_partial;
  int back_to_back_reads;
  int back_to_back_writes;

  // --------------------------------------------------------------------------
  // Single-port stimulus
  // --------------------------------------------------------------------------

  typedef enum int {
    IDLE_RUN,
    BURST,
    TOGGLE,
    WRITE_THEN_READ
  } segment_t;

  segment_t   segment;
  int         segment_left;
  int         segment_length;
  logic [7:0] segment_address;

  // Recent write addresses, for reads of written words
  logic [7:0] written [8];
  int         written_count;
  bit         new_word [256];

  single_t    single_before;
  single_t    single_earlier;
  int         idle_run;

  function automatic logic [7:0] choose_address(input int wrapper, input single_t previous);
    int choice;
    choice = below(100);
    if (choice < 35 || written_count == 0) return 8'(below(WORDS[wrapper]));
    if (choice < 70) return written[below(written_count < 8 ? written_count : 8)];
    if (choice < 85) return previous.addr;
    return 8'((int'(previous.addr) + (coin() ? 1 : WORDS[wrapper] - 1)) % WORDS[wrapper]);
  endfunction

  function automatic single_t next_single(input int wrapper);
    single_t access;
    access = single_idle(wrapper);

    if (segment_left == 0) begin
      int choice;
      choice = below(100);
      if (choice < 25) begin
        segment        = IDLE_RUN;
        segment_length = coin() ? 1 + below(3) : 4 + below(21);
      end else if (choice < 65) begin
        segment        = BURST;
        segment_length = 1 + below(16);
      end else if (choice < 80) begin
        segment        = TOGGLE;
        segment_length = 4 + below(12);
      end else begin
        segment         = WRITE_THEN_READ;
        segment_length  = 2 + below(2);
        segment_address = 8'(below(WORDS[wrapper]));
      end
      segment_left = segment_length;
    end
    segment_left--;

    case (segment)
      BURST: begin
        access.ce   = 1'b1;
        access.we   = coin();
        access.addr = choose_address(wrapper, single_before);
      end
      TOGGLE: begin
        access.ce   = segment_left % 2 == 0;
        access.we   = coin();
        access.addr = choose_address(wrapper, single_before);
      end
      WRITE_THEN_READ: begin
        if (segment_left == segment_length - 1) begin
          access.ce   = 1'b1;
          access.we   = 1'b1;
          access.addr = segment_address;
        end else if (segment_left == 0) begin
          access.ce   = 1'b1;
          access.we   = 1'b0;
          access.addr = segment_address;
        end
      end
      default: ;
    endcase
    return access;
  endfunction

  function automatic void cover_single(input single_t access);
    if (access.ce) begin
      if (access.we) begin
        writes++;
        written[written_count % 8] = access.addr;
        written_count++;
        new_word[access.addr] = 1'b1;
      end else begin
        reads++;
        reads_of_new_words += int'(new_word[access.addr]);
      end
      back_to_back += int'(single_before.ce);
      if (single_before.ce && single_before.addr == access.addr) begin
        read_after_write += int'(single_before.we && !access.we);
        write_after_read += int'(!single_before.we && access.we);
      end
      if (idle_run >= 8) begin
        long_idle_runs++;
      end
      idle_run = 0;
    end else begin
      idle_cycles++;
      idle_run++;
      lone_accesses += int'(single_before.ce && !single_earlier.ce);
    end
  endfunction

  // --------------------------------------------------------------------------
  // Register file stimulus
  // --------------------------------------------------------------------------

  typedef enum int {
    NEITHER,
    READS,
    WRITES,
    BOTH_SAME,
    BOTH_OTHER,
    MIXED
  } regfile_segment_t;

  regfile_segment_t regfile_segment;
  regfile_t         regfile_before;

  function automatic logic [63:0] choose_mask();
    int choice;
    logic [7:0] lanes;
    choice = below(100);
    if (choice < 20) return '1;
    if (choice < 30) return '0;
    if (choice < 45) return 64'd1 << below(64);
    if (choice < 65) begin
      lanes = 8'(next_random());
      return {{8{lanes[7]}}, {8{lanes[6]}}, {8{lanes[5]}}, {8{lanes[4]}},
              {8{lanes[3]}}, {8{lanes[2]}}, {8{lanes[1]}}, {8{lanes[0]}}};
    end
    return 64'(next_random());
  endfunction

  function automatic logic [6:0] choose_regfile_address(input regfile_t previous);
    int choice;
    choice = below(100);
    if (choice < 40 || written_count == 0) return 7'(below(128));
    if (choice < 70) return 7'(written[below(written_count < 8 ? written_count : 8)]);
    if (choice < 85) return previous.write_address;
    return previous.read_address;
  endfunction

  function automatic regfile_t next_regfile();
    regfile_t access;
    access = regfile_idle();

    if (segment_left == 0) begin
      int choice;
      choice = below(100);
      if (choice < 20) begin
        regfile_segment = NEITHER;
        segment_length  = coin() ? 1 + below(3) : 4 + below(21);
      end else begin
        if (choice < 35) regfile_segment = READS;
        else if (choice < 50) regfile_segment = WRITES;
        else if (choice < 65) regfile_segment = BOTH_SAME;
        else if (choice < 80) regfile_segment = BOTH_OTHER;
        else regfile_segment = MIXED;
        segment_length = 1 + below(12);
      end
      segment_left = segment_length;
    end
    segment_left--;

    case (regfile_segment)
      READS: begin
        access.read = 1'b1;
      end
      WRITES: begin
        access.write = 1'b1;
      end
      BOTH_SAME, BOTH_OTHER: begin
        access.read  = 1'b1;
        access.write = 1'b1;
      end
      MIXED: begin
        access.read  = coin();
        access.write = coin();
      end
      default: ;
    endcase

    if (access.read) begin
      access.read_address = choose_regfile_address(regfile_before);
    end
    if (access.write) begin
      access.write_address = choose_regfile_address(regfile_before);
      access.mask          = choose_mask();
    end
    if (regfile_segment == BOTH_SAME) begin
      access.write_address = access.read_address;
    end else if (regfile_segment == BOTH_OTHER && access.write_address == access.read_address) begin
      access.write_address = access.read_address + 7'd1 + 7'(below(127));
    end
    return access;
  endfunction

  function automatic void cover_regfile(input regfile_t access);
    if (access.read) begin
      reads++;
      back_to_back_reads += int'(regfile_before.read);
      reads_of_new_words += int'(new_word[8'(access.read_address)]);
      read_after_write   += int'(regfile_before.write && regfile_before.write_address == access.read_address);
    end
    if (access.write) begin
      writes++;
      back_to_back_writes += int'(regfile_before.write);
      written[written_count % 8] = 8'(access.write_address);
      written_count++;
      new_word[8'(access.write_address)] = 1'b1;
      if (access.mask == '0) masks_zero++;
      else if (access.mask == '1) masks_full++;
      else masks_partial++;
    end
    if (access.read && access.write) begin
      if (access.read_address == access.write_address) same_address++;
      else other_address++;
    end
    if (access.read || access.write) begin
      back_to_back += int'(regfile_before.read || regfile_before.write);
      if (idle_run >= 8) begin
        long_idle_runs++;
      end
      idle_run = 0;
    end else begin
      idle_cycles++;
      idle_run++;
    end
  endfunction

  // --------------------------------------------------------------------------
  // Scan shift stimulus
  // --------------------------------------------------------------------------

  // In shift every register that decodes an enable is a scan flop, so each
  // wrapper input takes the bits that its chain moves past it. The bench
  // keeps one chain with a tap for each enable and write enable, fed with
  // the fills that test patterns use. Addresses, data and masks are random
  // in every cycle, as the other flops of the chains are.
  localparam int CHAIN     = 64;
  localparam int TAPS      = 8;
  localparam int SETTLE    = 1000;
  localparam int TAP_READ  = 6;
  localparam int TAP_WRITE = 7;

  // ce of the three SRAMs, their we, then read_en and write_en
  localparam int TAP [TAPS] = '{5, 13, 22, 29, 38, 46, 53, 61};

  typedef enum int {
    FILL_RANDOM,
    FILL_REPEAT,
    FILL_TOGGLE,
    FILL_ONES,
    FILL_ZEROS
  } fill_t;

  bit    chain [CHAIN];
  fill_t fill;
  int    fill_left;
  int    run_left;
  bit    run_bit;
  int    toggle_step;
  int    toggle_half;

  // Shift coverage, by clock pin and by wrapper
  int shift_high         [PINS];
  int shift_low          [PINS];
  int shift_glitches     [PINS];
  int shift_reads_of_new [WRAPPERS];
  bit shift_new_word     [WRAPPERS][256];

  function automatic bit scan_in_bit();
    if (fill_left == 0) begin
      int choice;
      choice = below(100);
      if (choice < 40) fill = FILL_RANDOM;
      else if (choice < 70) fill = FILL_REPEAT;
      else if (choice < 85) fill = FILL_TOGGLE;
      else if (choice < 95) fill = FILL_ONES;
      else fill = FILL_ZEROS;
      fill_left   = 8 + below(57);
      run_left    = 0;
      toggle_step = 0;
      toggle_half = 1 + below(2);
    end
    fill_left--;

    case (fill)
      FILL_RANDOM: return coin();
      FILL_REPEAT: begin
        if (run_left == 0) begin
          run_bit  = coin();
          run_left = 1 + below(16);
        end
        run_left--;
        return run_bit;
      end
      FILL_TOGGLE: begin
        toggle_step++;
        return bit'((toggle_step / toggle_half) % 2);
      end
      FILL_ONES: return 1'b1;
      default: return 1'b0;
    endcase
  endfunction

  function automatic void cover_shift(input single_t single_access [SINGLE], input regfile_t regfile_access,
                                      input bit glitch [PINS]);
    bit enable [PINS];
    for (int wrapper = 0; wrapper < SINGLE; wrapper++) begin
      enable[wrapper] = single_access[wrapper].ce;
    end
    enable[REGFILE_PIN_READ]  = regfile_access.read;
    enable[REGFILE_PIN_WRITE] = regfile_access.write;
    for (int pin = 0; pin < PINS; pin++) begin
      shift_high[pin]     += int'(enable[pin]);
      shift_low[pin]      += int'(!enable[pin]);
      shift_glitches[pin] += int'(glitch[pin] && !enable[pin]);
    end

    for (int wrapper = 0; wrapper < SINGLE; wrapper++) begin
      if (single_access[wrapper].ce && single_access[wrapper].we) begin
        shift_new_word[wrapper][single_access[wrapper].addr] = 1'b1;
      end else if (single_access[wrapper].ce) begin
        shift_reads_of_new[wrapper] += int'(shift_new_word[wrapper][single_access[wrapper].addr]);
      end
    end
    if (regfile_access.read) begin
      shift_reads_of_new[REGFILE_128X64] += int'(shift_new_word[REGFILE_128X64][8'(regfile_access.read_address)]);
    end
    if (regfile_access.write) begin
      shift_new_word[REGFILE_128X64][8'(regfile_access.write_address)] = 1'b1;
    end
  endfunction

  // As next_cycle, for one cycle of shift. The chain moves 250 ps after the
  // edge, as the scan flops do, and an enable can take the other value there
  // before it settles 1 ns later, clk still high, as a decode of shifting
  // flops does. A latch that opened with clk high would pass that pulse. The
  // last cycle drives every enable low, drops scan_en and test_mode and
  // switches clk to 1 ns.
  task automatic next_shift_cycle(input bit last);
    single_t         single_access [SINGLE];
    regfile_t        regfile_access;
    bit              glitch [PINS];
    bit              any_glitch;
    longint unsigned later_state;

    @(posedge clk);
    #SAMPLE;
    cycle_number++;
    check_cycle();
    #(DRIVE_HIGH - SAMPLE);

    later_state  = random_state;
    random_state = shift_state;

    if (last) begin
      scan_en   = 1'b0;
      test_mode = 1'b0;
      period    = PERIOD;
      for (int wrapper = 0; wrapper < SINGLE; wrapper++) begin
        apply_single(wrapper, single_idle(wrapper));
      end
      apply_regfile(regfile_idle());
      shift_state  = random_state;
      random_state = later_state;
      return;
    end

    for (int i = CHAIN - 1; i > 0; i--) begin
      chain[i] = chain[i - 1];
    end
    chain[0] = scan_in_bit();

    for (int wrapper = 0; wrapper < SINGLE; wrapper++) begin
      single_access[wrapper]    = single_idle(wrapper);
      single_access[wrapper].ce = chain[TAP[wrapper]];
      single_access[wrapper].we = chain[TAP[SINGLE + wrapper]];
    end
    regfile_access       = regfile_idle();
    regfile_access.read  = chain[TAP[TAP_READ]];
    regfile_access.write = chain[TAP[TAP_WRITE]];

    any_glitch = 1'b0;
    for (int pin = 0; pin < PINS; pin++) begin
      glitch[pin] = below(8) == 0;
      any_glitch |= glitch[pin];
    end
    cover_shift(single_access, regfile_access, glitch);

    // Enables with a pulse take the other value first
    if (any_glitch) begin
      for (int wrapper = 0; wrapper < SINGLE; wrapper++) begin
        single_t pulse;
        pulse    = single_access[wrapper];
        pulse.ce = pulse.ce ^ glitch[wrapper];
        apply_single(wrapper, pulse);
      end
      begin
        regfile_t pulse;
        pulse       = regfile_access;
        pulse.read  = pulse.read ^ glitch[REGFILE_PIN_READ];
        pulse.write = pulse.write ^ glitch[REGFILE_PIN_WRITE];
        apply_regfile(pulse);
      end
      #SETTLE;
    end

    for (int wrapper = 0; wrapper < SINGLE; wrapper++) begin
      apply_single(wrapper, single_access[wrapper]);
    end
    apply_regfile(regfile_access);

    shift_state  = random_state;
    random_state = later_state;
  endtask

  // --------------------------------------------------------------------------
  // Cycles
  // --------------------------------------------------------------------------

  wrapper_t under_test;

  // Called before a rising edge of clk with the inputs for it applied.
  // Returns with the inputs for the next edge applied, at 250 ps after the
  // edge with clk high and the gate latches closed, or at 750 ps with clk
  // low and the latches open. Steps 0 to 255 of the sweep write each word
  // of every macro and steps 256 to 511 read it back.
  task automatic next_cycle(input bit sweep, input int sweep_step);
    single_t  single_access;
    regfile_t regfile_access;
    bit       high;
    bit       sweep_write;
    int       sweep_address;

    @(posedge clk);
    #SAMPLE;
    cycle_number++;
    check_cycle();

    high = coin();
    #((high ? DRIVE_HIGH : DRIVE_LOW) - SAMPLE);

    sweep_write   = sweep_step < 256;
    sweep_address = sweep_step % 256;

    for (int wrapper = 0; wrapper < SINGLE; wrapper++) begin
      single_access = single_idle(wrapper);
      if (sweep && sweep_address < WORDS[wrapper]) begin
        single_access.ce   = 1'b1;
        single_access.we   = sweep_write;
        single_access.addr = 8'(sweep_address);
      end else if (!sweep && wrapper == int'(under_test)) begin
        single_access = next_single(wrapper);
        cover_single(single_access);
        changes_high += int'(high && single_access.ce);
        changes_low  += int'(!high && single_access.ce);
        single_earlier = single_before;
        single_before  = single_access;
      end
      apply_single(wrapper, single_access);
    end

    regfile_access = regfile_idle();
    if (sweep && sweep_address < WORDS[REGFILE_128X64]) begin
      if (sweep_write) begin
        regfile_access.write         = 1'b1;
        regfile_access.write_address = 7'(sweep_address);
        regfile_access.mask          = '1;
      end else begin
        regfile_access.read         = 1'b1;
        regfile_access.read_address = 7'(sweep_address);
      end
    end else if (!sweep && under_test == REGFILE_128X64) begin
      regfile_access = next_regfile();
      cover_regfile(regfile_access);
      changes_high  += int'(high && (regfile_access.read || regfile_access.write));
      changes_low   += int'(!high && (regfile_access.read || regfile_access.write));
      regfile_before = regfile_access;
    end
    apply_regfile(regfile_access);
  endtask

  // --------------------------------------------------------------------------
  // Run
  // --------------------------------------------------------------------------

  function automatic bit coverage_met();
    bit met;
    met = 1'b1;
    if (reads == 0 || writes == 0 || idle_cycles == 0 || long_idle_runs == 0 || back_to_back == 0) begin
      $display("ERROR: no reads, writes, idle cycles, long idle runs or back-to-back accesses");
      met = 1'b0;
    end
    if (read_after_write == 0 || reads_of_new_words == 0 || changes_high == 0 || changes_low == 0) begin
      $display("ERROR: no read of the word just written, of a word written at random, or no input change in either half of clk");
      met = 1'b0;
    end
    if (under_test != REGFILE_128X64 && (lone_accesses == 0 || write_after_read == 0)) begin
      $display("ERROR: no lone access between idle cycles or no write after a read of the same word");
      met = 1'b0;
    end
    if (under_test == REGFILE_128X64 && (same_address == 0 || other_address == 0 || masks_zero == 0 ||
        masks_full == 0 || masks_partial == 0 || back_to_back_reads == 0 || back_to_back_writes == 0)) begin
      $display("ERROR: no read and write of one word or of two in a cycle, a mask kind missing, or no back-to-back reads or writes");
      met = 1'b0;
    end
    for (int pin = 0; pin < PINS && shift_cycles > 0; pin++) begin
      if (shift_high[pin] == 0 || shift_low[pin] == 0 || shift_glitches[pin] == 0) begin
        $display("ERROR: in shift %s never had its enable high, low, or pulsed high in a cycle without an edge",
                 PIN_NAME[pin]);
        met = 1'b0;
      end
    end
    for (int wrapper = 0; wrapper < WRAPPERS && shift_cycles > 0; wrapper++) begin
      if (shift_reads_of_new[wrapper] == 0) begin
        $display("ERROR: in shift %s never read a word written in shift", WRAPPER_NAME[wrapper]);
        met = 1'b0;
      end
    end
    return met;
  endfunction

  int shift_cycles;

  initial begin
    int    seed;
    int    cycles;
    string name;
    bit    found;

    // Options
    if (!$value$plusargs("wrapper=%s", name)) name = "sram_256x128";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 6000;
    if (!$value$plusargs("shift_cycles=%d", shift_cycles)) shift_cycles = 500;
    found = 1'b0;
    for (int wrapper = 0; wrapper < WRAPPERS; wrapper++) begin
      if (name == WRAPPER_NAME[wrapper]) begin
        under_test = wrapper_t'(wrapper);
        found      = 1'b1;
      end
    end
    if (!found) begin
      $display("BENCH FAIL: no wrapper named %s", name);
      $fatal(1, "memory gate testbench failed");
    end
    random_state = 64'h6A09_E667_F3BC_C908 ^ (64'(seed) * 64'h9E37_79B9_7F4A_7C15);
    for (int i = 0; i < 4; i++) begin
      void'(next_random());
    end
    foreach (chain[i]) begin
      chain[i] = coin();
    end
    shift_state  = random_state;
    random_state = 64'hD1B5_4A32_D192_ED03 ^ (64'(seed) * 64'h9E37_79B9_7F4A_7C15);
    for (int i = 0; i < 4; i++) begin
      void'(next_random());
    end
    $display("memory gate testbench: wrapper %s, seed %0d, %0d shift cycles, %0d random cycles", name, seed,
             shift_cycles, cycles);

    // Bench state
    errors         = 0;
    cycle_number   = 0;
    segment_left   = 0;
    written_count  = 0;
    idle_run       = 0;
    single_before  = '{default: 0};
    single_earlier = '{default: 0};
    regfile_before = '{default: 0};
    foreach (new_word[i]) begin
      new_word[i] = 1'b0;
    end
    for (int pin = 0; pin < PINS; pin++) begin
      edges[pin]          = 0;
      edges_checked[pin]  = 0;
      accesses[pin]       = 0;
      shift_high[pin]     = 0;
      shift_low[pin]      = 0;
      shift_glitches[pin] = 0;
    end
    for (int wrapper = 0; wrapper < WRAPPERS; wrapper++) begin
      shift_reads_of_new[wrapper] = 0;
      foreach (shift_new_word[wrapper][i]) begin
        shift_new_word[wrapper][i] = 1'b0;
      end
    end
    fill_left = 0;

    // Idle inputs from time 0, in shift unless it is left out
    scan_en   = shift_cycles > 0;
    test_mode = shift_cycles > 0;
    period    = shift_cycles > 0 ? SHIFT_PERIOD : PERIOD;
    for (int wrapper = 0; wrapper < SINGLE; wrapper++) begin
      apply_single(wrapper, single_idle(wrapper));
    end
    apply_regfile(regfile_idle());

    // Scan shift at 10 ns, all four wrappers at once
    for (int i = 0; i < shift_cycles; i++) begin
      next_shift_cycle(i == shift_cycles - 1);
    end

    // Every word of every macro written, then read, back to back
    for (int step = 0; step < 512; step++) begin
      next_cycle(1'b1, step);
    end

    for (int i = 0; i < cycles; i++) begin
      next_cycle(1'b0, 0);
    end

    // Drain with every enable low
    for (int i = 0; i < 4; i++) begin
      @(posedge clk);
      #SAMPLE;
      cycle_number++;
      check_cycle();
      #(DRIVE_LOW - SAMPLE);
      for (int wrapper = 0; wrapper < SINGLE; wrapper++) begin
        apply_single(wrapper, single_idle(wrapper));
      end
      apply_regfile(regfile_idle());
    end

    // Totals
    for (int pin = 0; pin < PINS; pin++) begin
      if (edges[pin] != accesses[pin]) begin
        mismatch($sformatf("%s rose %0d times in %0d access cycles", PIN_NAME[pin], edges[pin], accesses[pin]));
      end
    end

    // Summary and coverage
    if (under_test == REGFILE_128X64) begin
      $display("checked %s: %0d cycles, read port %0d accesses and %0d edges, write port %0d and %0d",
               name, cycle_number, accesses[REGFILE_PIN_READ], edges[REGFILE_PIN_READ],
               accesses[REGFILE_PIN_WRITE], edges[REGFILE_PIN_WRITE]);
      $display("random phase: reads %0d, writes %0d, idle %0d, one word read and written %0d, two words %0d",
               reads, writes, idle_cycles, same_address, other_address);
      $display("masks zero %0d, full %0d, partial %0d, back-to-back reads %0d, writes %0d, read after write %0d",
               masks_zero, masks_full, masks_partial, back_to_back_reads, back_to_back_writes, read_after_write);
    end else begin
      $display("checked %s: %0d cycles, %0d accesses and %0d edges", name, cycle_number,
               accesses[int'(under_test)], edges[int'(under_test)]);
      $display("random phase: reads %0d, writes %0d, idle %0d, back-to-back %0d, lone %0d, long idle runs %0d",
               reads, writes, idle_cycles, back_to_back, lone_accesses, long_idle_runs);
      $display("read after write %0d, write after read %0d, reads of words written %0d",
               read_after_write, write_after_read, reads_of_new_words);
    end
    $display("inputs changed with clk high %0d and low %0d times in access cycles", changes_high, changes_low);
    for (int pin = 0; pin < PINS; pin++) begin
      $display("%s: %0d edges in %0d access cycles", PIN_NAME[pin], edges[pin], accesses[pin]);
    end
    for (int pin = 0; pin < PINS && shift_cycles > 0; pin++) begin
      $display("shift, %s: enable high %0d, low %0d, pulsed high in a cycle without an edge %0d", PIN_NAME[pin],
               shift_high[pin], shift_low[pin], shift_glitches[pin]);
    end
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
    int cycles;
    int shift;
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 6000;
    if (!$value$plusargs("shift_cycles=%d", shift)) shift = 500;
    #(64'(cycles + 1000) * 2 * PERIOD + 64'(shift) * 2 * SHIFT_PERIOD);
    $display("BENCH FAIL: watchdog at cycle %0d", cycle_number);
    $fatal(1, "memory gate testbench timed out");
  end

endmodule
