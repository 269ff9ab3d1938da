// ============================================================================
// macro_models_tb.sv
// Overwrite and mask tests of the macro models
// ============================================================================

// ----------------------------------------------------------------------------
// Single-port SRAM driver and checker
// ----------------------------------------------------------------------------

module sram_checker #(
  parameter string NAME  = "sram",
  parameter int    DEPTH = 64,
  parameter int    AW    = 6,
  parameter int    BITS  = 256
) (
  input  logic            clk,
  output logic            ce,
  output logic            we,
  output logic [AW-1:0]   addr,
  output logic [BITS-1:0] wdata,
  input  logic [BITS-1:0] rdata,
  output logic            done,
  output int              errors
);

  timeunit 1ns;
  timeprecision 1ps;

  logic [BITS-1:0] shadow [DEPTH];
  logic [BITS-1:0] all_ones;
  logic [BITS-1:0] fewer_ones;

  function automatic logic [BITS-1:0] random_word();
    logic [BITS-1:0] word;
    for (int i = 0; i < BITS; i += 32) begin
      word = (word << 32) | BITS'($urandom());
    end
    return word;
  endfunction

  task automatic idle();
    @(negedge clk);
    ce    = 1'b0;
    we    = 1'b0;
    addr  = '0;
    wdata = random_word();
  endtask

  task automatic write(input logic [AW-1:0] address, input logic [BITS-1:0] data);
    @(negedge clk);
    ce    = 1'b1;
    we    = 1'b1;
    addr  = address;
    wdata = data;
    shadow[address] = data;
  endtask

  task automatic read_check(input logic [AW-1:0] address, input logic [BITS-1:0] expected, input string step);
    @(negedge clk);
    ce    = 1'b1;
    we    = 1'b0;
    addr  = address;
    wdata = random_word();
    @(negedge clk);
    ce = 1'b0;
    if (rdata !== expected) begin
      errors++;
      $error("%s %s: address %0d read %h, expected %h", NAME, step, address, rdata, expected);
    end
  endtask

  initial begin
    errors   = 0;
    done     = 1'b0;
    ce       = 1'b0;
    we       = 1'b0;
    addr     = '0;
    wdata    = '0;
    all_ones = '1;

    // Pattern with half of the ones cleared
    for (int i = 0; i < BITS; i++) begin
      fewer_ones[i] = i[0] ^ i[3];
    end

    // Overwrite with fewer ones
    write(AW'(5), all_ones);
    write(AW'(6), '0);
    read_check(AW'(5), all_ones, "all ones");
    write(AW'(5), fewer_ones);
    read_check(AW'(5), fewer_ones, "overwrite with fewer ones");
    write(AW'(5), '0);
    read_check(AW'(5), '0, "overwrite with zero");
    read_check(AW'(6), '0, "neighbor untouched");

    // Read data held through idle and write cycles
    write(AW'(9), fewer_ones);
    read_check(AW'(9), fewer_ones, "read before hold");
    idle();
    idle();
    @(negedge clk);
    if (rdata !== fewer_ones) begin
      errors++;
      $error("%s: read data not held with ce low", NAME);
    end
    write(AW'(9), all_ones);
    @(negedge clk);
    ce = 1'b0;
    if (rdata !== fewer_ones) begin
      errors++;
      $error("%s: read data changed on a write cycle", NAME);
    end
    read_check(AW'(9), all_ones, "after write cycle");

    // Fill and random traffic against the shadow
    for (int a = 0; a < DEPTH; a++) begin
      write(AW'(a), random_word());
    end
    for (int n = 0; n < 400; n++) begin
      logic [AW-1:0] address;
      address = AW'($urandom_range(DEPTH - 1));
      if ($urandom_range(1) == 1) begin
        write(address, random_word() & shadow[address]);
      end else begin
        read_check(address, shadow[address], "random");
      end
    end

    idle();
    done = 1'b1;
  end

endmodule

// ----------------------------------------------------------------------------
// Register file driver and checker
// ----------------------------------------------------------------------------

module regfile_checker (
  input  logic        clk,
  output logic        ren,
  output logic [6:0]  raddr,
  input  logic [63:0] rdata,
  output logic        wen,
  output logic [6:0]  waddr,
  output logic [63:0] wdata,
  output logic [63:0] wmask,
  output logic        done,
  output int          errors
);

  timeunit 1ns;
  timeprecision 1ps;

  logic [63:0] shadow [128];

  task automatic idle();
    @(negedge clk);
    ren   = 1'b0;
    wen   = 1'b0;
    raddr = '0;
    waddr = '0;
    wdata = {$urandom(), $urandom()};
    wmask = {$urandom(), $urandom()};
  endtask

  task automatic write(input logic [6:0] address, input logic [63:0] data, input logic [63:0] mask);
    @(negedge clk);
    ren   = 1'b0;
    wen   = 1'b1;
    waddr = address;
    wdata = data;
    wmask = mask;
    shadow[address] = (shadow[address] & ~mask) | (data & mask);
  endtask

  task automatic read_check(input logic [6:0] address, input logic [63:0] expected, input string step);
    @(negedge clk);
    ren   = 1'b1;
    wen   = 1'b0;
    raddr = address;
    @(negedge clk);
    ren = 1'b0;
    if (rdata !== expected) begin
      errors++;
      $error("regfile %s: address %0d read %h, expected %h", step, address, rdata, expected);
    end
  endtask

  initial begin
    errors = 0;
    done   = 1'b0;
    ren    = 1'b0;
    wen    = 1'b0;
    raddr  = '0;
    waddr  = '0;
    wdata  = '0;
    wmask  = '0;

    // Overwrite with fewer ones
    write(7'd3, '1, '1);
    write(7'd4, '0, '1);
    read_check(7'd3, '1, "all ones");
    write(7'd3, 64'h5A5A_0F0F_3C3C_0001, '1);
    read_check(7'd3, 64'h5A5A_0F0F_3C3C_0001, "overwrite with fewer ones");
    read_check(7'd4, '0, "neighbor untouched");

    // Only masked bits change
    write(7'd3, '1, '1);
    write(7'd3, '0, 64'h0000_0000_FFFF_FFFF);
    read_check(7'd3, 64'hFFFF_FFFF_0000_0000, "masked clear");
    write(7'd3, 64'h0000_0000_0000_0100, 64'h0000_0000_0000_0100);
    read_check(7'd3, 64'hFFFF_FFFF_0000_0100, "single bit set");

    // Read and write of one word in one cycle
    @(negedge clk);
    ren   = 1'b1;
    raddr = 7'd3;
    wen   = 1'b1;
    waddr = 7'd3;
    wdata = 64'h0123_4567_89AB_CDEF;
    wmask = '1;
    shadow[3] = wdata;
    @(negedge clk);
    ren = 1'b0;
    wen = 1'b0;
    if (rdata !== 64'hFFFF_FFFF_0000_0100) begin
      errors++;
      $error("regfile: read during write returned %h, expected the old word", rdata);
    end
    read_check(7'd3, 64'h0123_4567_89AB_CDEF, "after read during write");

    // Read data held while the read port is idle
    idle();
    idle();
    @(negedge clk);
    if (rdata !== 64'h0123_4567_89AB_CDEF) begin
      errors++;
      $error("regfile: read data not held with ren low");
    end

    // Fill and random traffic against the shadow
    for (int a = 0; a < 128; a++) begin
      write(7'(a), {$urandom(), $urandom()}, '1);
    end
    for (int n = 0; n < 400; n++) begin
      logic [6:0] address;
      address = 7'($urandom_range(127));
      if ($urandom_range(1) == 1) begin
        write(address, {$urandom(), $urandom()}, {$urandom(), $urandom()});
      end else begin
        read_check(address, shadow[address], "random");
      end
    end

    idle();
    done = 1'b1;
  end

endmodule

// ----------------------------------------------------------------------------
// Testbench top
// ----------------------------------------------------------------------------

module macro_models_tb;

  timeunit 1ns;
  timeprecision 1ps;

  logic clk;

  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  // 64x256
  logic         wide_ce;
  logic         wide_we;
  logic [5:0]   wide_addr;
  logic [255:0] wide_wdata;
  logic [255:0] wide_rdata;
  logic         wide_done;
  int           wide_errors;

  fakeram7_64x256 u_wide (
    .clk     (clk),
    .ce_in   (wide_ce),
    .we_in   (wide_we),
    .addr_in (wide_addr),
    .wd_in   (wide_wdata),
    .rd_out  (wide_rdata)
  );

  sram_checker #(.NAME("fakeram7_64x256"), .DEPTH(64), .AW(6), .BITS(256)) u_wide_check (
    .clk    (clk),
    .ce     (wide_ce),
    .we     (wide_we),
    .addr   (wide_addr),
    .wdata  (wide_wdata),
    .rdata  (wide_rdata),
    .done   (wide_done),
    .errors (wide_errors)
  );

  // 256x128
  logic         bitmap_ce;
  logic         bitmap_we;
  logic [7:0]   bitmap_addr;
  logic [127:0] bitmap_wdata;
  logic [127:0] bitmap_rdata;
  logic         bitmap_done;
  int           bitmap_errors;

  fakeram_256x128 u_bitmap (
    .clk     (clk),
    .ce_in   (bitmap_ce),
    .we_in   (bitmap_we),
    .addr_in (bitmap_addr),
    .wd_in   (bitmap_wdata),
    .rd_out  (bitmap_rdata)
  );

  sram_checker #(.NAME("fakeram_256x128"), .DEPTH(256), .AW(8), .BITS(128)) u_bitmap_check (
    .clk    (clk),
    .ce     (bitmap_ce),
    .we     (bitmap_we),
    .addr   (bitmap_addr),
    .wdata  (bitmap_wdata),
    .rdata  (bitmap_rdata),
    .done   (bitmap_done),
    .errors (bitmap_errors)
  );

  // 256x64
  logic        queue_ce;
  logic        queue_we;
  logic [7:0]  queue_addr;
  logic [63:0] queue_wdata;
  logic [63:0] queue_rdata;
  logic        queue_done;
  int          queue_errors;

  fakeram_256x64 u_queue (
    .clk     (clk),
    .ce_in   (queue_ce),
    .we_in   (queue_we),
    .addr_in (queue_addr),
    .wd_in   (queue_wdata),
    .rd_out  (queue_rdata)
  );

  sram_checker #(.NAME("fakeram_256x64"), .DEPTH(256), .AW(8), .BITS(64)) u_queue_check (
    .clk    (clk),
    .ce     (queue_ce),
    .we     (queue_we),
    .addr   (queue_addr),
    .wdata  (queue_wdata),
    .rdata  (queue_rdata),
    .done   (queue_done),
    .errors (queue_errors)
  );

  // 128x64 register file
  logic        visited_ren;
  logic [6:0]  visited_raddr;
  logic [63:0] visited_rdata;
  logic        visited_wen;
  logic [6:0]  visited_waddr;
  logic [63:0] visited_wdata;
  logic [63:0] visited_wmask;
  logic        visited_done;
  int          visited_errors;

  fakeregfile_128x64 u_visited (
    .rclk      (clk),
    .ren_in    (visited_ren),
    .raddr_in  (visited_raddr),
    .rdata_out (visited_rdata),
    .wclk      (clk),
    .wen_in    (visited_wen),
    .waddr_in  (visited_waddr),
    .wdata_in  (visited_wdata),
    .wmask_in  (visited_wmask)
  );

  regfile_checker u_visited_check (
    .clk    (clk),
    .ren    (visited_ren),
    .raddr  (visited_raddr),
    .rdata  (visited_rdata),
    .wen    (visited_wen),
    .waddr  (visited_waddr),
    .wdata  (visited_wdata),
    .wmask  (visited_wmask),
    .done   (visited_done),
    .errors (visited_errors)
  );

  // Verdict
  initial begin
    int total;
    wait (wide_done && bitmap_done && queue_done && visited_done);
    total = wide_errors + bitmap_errors + queue_errors + visited_errors;
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", total);
      $fatal(1, "macro model test failed");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #100us;
    $display("BENCH FAIL watchdog");
    $fatal(1, "macro model test timed out");
  end

endmodule
