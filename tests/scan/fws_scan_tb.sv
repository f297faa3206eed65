// ============================================================================
// fws_scan_tb.sv   Scan shift through every chain of the netlist
// ============================================================================

`timescale 1ns/1ps

module fws_scan_tb;

  import fws_unit_pkg::*;

  localparam real SHIFT_HALF = 20.0;
  localparam int  CHAINS     = 8;
  localparam int  SETTLED    = 64;
  localparam int  TAIL       = 256;

  // --------------------------------------------------------------------------
  // Netlist
  // --------------------------------------------------------------------------

  logic        clk  = 1'b0;
  logic        pclk = 1'b0;
  logic        tck  = 1'b0;
  logic        rst_n;
  logic        presetn;
  logic        trst_n;
  logic        test_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;
  logic        cache_wb_valid;
  logic        cache_wb_ready;
  logic        cache_wb_desc;
  logic [63:0] cache_wb_data;
  logic        cache_dirty_valid;
  logic [31:0] cache_dirty_lpa;
  logic        cache_refetch_valid;
  logic        cache_refetch_ready;
  logic [63:0] cache_refetch_data;
  logic        cache_commit_valid;
  logic        cache_commit_ready;
  logic [63:0] cache_commit_data;
  logic [3:0]        cmd_valid;
  logic [3:0]        cmd_ready;
  logic [3:0][31:0]  cmd_data;
  logic [3:0]        data_valid;
  logic [3:0]        data_ready;
  logic [3:0][15:0]  data_word;
  logic [3:0]        sts_valid;
  logic [3:0]        sts_ready;
  logic [3:0][15:0]  sts_data;
  logic [11:0] paddr;
  logic        psel;
  logic        penable;
  logic        pwrite;
  logic [31:0] pwdata;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;
  logic        irq;
  logic        tms;
  logic        tdi;
  logic        tdo;

  fws_top dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .scan_in             (scan_in),
    .scan_out            (scan_out),
    .cache_wb_valid      (cache_wb_valid),
    .cache_wb_ready      (cache_wb_ready),
    .cache_wb_desc       (cache_wb_desc),
    .cache_wb_data       (cache_wb_data),
    .cache_dirty_valid   (cache_dirty_valid),
    .cache_dirty_lpa     (cache_dirty_lpa),
    .cache_refetch_valid (cache_refetch_valid),
    .cache_refetch_ready (cache_refetch_ready),
    .cache_refetch_data  (cache_refetch_data),
    .cache_commit_valid  (cache_commit_valid),
    .cache_commit_ready  (cache_commit_ready),
    .cache_commit_data   (cache_commit_data),
    .chan0_cmd_valid     (cmd_valid[0]),
    .chan0_cmd_ready     (cmd_ready[0]),
    .chan0_cmd_data      (cmd_data[0]),
    .chan0_data_valid    (data_valid[0]),
    .chan0_data_ready    (data_ready[0]),
    .chan0_data_word     (data_word[0]),
    .chan0_sts_valid     (sts_valid[0]),
    .chan0_sts_ready     (sts_ready[0]),
    .chan0_sts_data      (sts_data[0]),
    .chan1_cmd_valid     (cmd_valid[1]),
    .chan1_cmd_ready     (cmd_ready[1]),
    .chan1_cmd_data      (cmd_data[1]),
    .chan1_data_valid    (data_valid[1]),
    .chan1_data_ready    (data_ready[1]),
    .chan1_data_word     (data_word[1]),
    .chan1_sts_valid     (sts_valid[1]),
    .chan1_sts_ready     (sts_ready[1]),
    .chan1_sts_data      (sts_data[1]),
    .chan2_cmd_valid     (cmd_valid[2]),
    .chan2_cmd_ready     (cmd_ready[2]),
    .chan2_cmd_data      (cmd_data[2]),
    .chan2_data_valid    (data_valid[2]),
    .chan2_data_ready    (data_ready[2]),
    .chan2_data_word     (data_word[2]),
    .chan2_sts_valid     (sts_valid[2]),
    .chan2_sts_ready     (sts_ready[2]),
    .chan2_sts_data      (sts_data[2]),
    .chan3_cmd_valid     (cmd_valid[3]),
    .chan3_cmd_ready     (cmd_ready[3]),
    .chan3_cmd_data      (cmd_data[3]),
    .chan3_data_valid    (data_valid[3]),
    .chan3_data_ready    (data_ready[3]),
    .chan3_data_word     (data_word[3]),
    .chan3_sts_valid     (sts_valid[3]),
    .chan3_sts_ready     (sts_ready[3]),
    .chan3_sts_data      (sts_data[3]),
    .pclk                (pclk),
    .presetn             (presetn),
    .paddr               (paddr),
    .psel                (psel),
    .penable             (penable),
    .pwrite              (pwrite),
    .pwdata              (pwdata),
    .prdata              (prdata),
    .pready              (pready),
    .pslverr             (pslverr),
    .irq                 (irq),
    .tck                 (tck),
    .trst_n              (trst_n),
    .tms                 (tms),
    .tdi                 (tdi),
    .tdo                 (tdo)
  );

  // One 25 MHz shift clock, which in test mode also clocks the APB and TAP
  // flip-flops through the clock muxes
  initial begin
    #5.0;
    forever #(SHIFT_HALF) clk = ~clk;
  end

  // --------------------------------------------------------------------------
  // Shift helpers
  // --------------------------------------------------------------------------

  // scan_in changes a quarter period after the rising edge, and scan_out is
  // read before the falling edge and again before the next rising edge. A
  // falling-edge flip-flop at the end of a chain adds no shift, and shows
  // only in the second reading of the cycle in which the marker appears.
  task automatic shift(input logic [CHAINS-1:0] value, output logic [CHAINS-1:0] seen,
                       output logic [CHAINS-1:0] seen_early);
    @(posedge clk);
    #(SHIFT_HALF / 2.0);
    scan_in = value;
    #(SHIFT_HALF / 2.0 - 1.0);
    seen_early = scan_out;
    #(SHIFT_HALF);
    seen = scan_out;
  endtask

  int length       [CHAINS];
  bit falling_end  [CHAINS];

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  initial begin
    int                limit;
    int                zero_run;
    int                cycles;
    int                found;
    int                longest;
    int                shortest;
    logic [CHAINS-1:0] seen;
    logic [CHAINS-1:0] seen_early;
    logic [CHAINS-1:0] pattern [$];
    int                errors [CHAINS];

    if (!$value$plusargs("max_length=%d", limit)) limit = 20000;

    // Shift mode throughout, with every reset and functional input idle
    test_mode           = 1'b1;
    scan_en             = 1'b1;
    rst_n               = 1'b1;
    presetn             = 1'b1;
    trst_n              = 1'b1;
    scan_in             = '0;
    cache_wb_valid      = 1'b0;
    cache_wb_desc       = 1'b0;
    cache_wb_data       = '0;
    cache_dirty_valid   = 1'b0;
    cache_dirty_lpa     = '0;
    cache_refetch_ready = 1'b0;
    cache_commit_ready  = 1'b0;
    cmd_ready           = '0;
    data_ready          = '0;
    sts_valid           = '0;
    sts_data            = '0;
    paddr               = '0;
    psel                = 1'b0;
    penable             = 1'b0;
    pwrite              = 1'b0;
    pwdata              = '0;
    tms                 = 1'b1;
    tdi                 = 1'b0;

    // Flush with zeros until every output has shown 0 for a while
    zero_run = 0;
    cycles   = 0;
    while (zero_run < SETTLED && cycles < limit) begin
      shift('0, seen, seen_early);
      zero_run = (seen === '0) ? zero_run + 1 : 0;
      cycles++;
    end
    check(zero_run >= SETTLED, $sformatf("chains not flushed after %0d shifts, scan_out %b", cycles, seen));

    // Chain lengths from one marker
    for (int c = 0; c < CHAINS; c++) length[c] = -1;
    shift('1, seen, seen_early);
    cycles = 1;
    found  = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (seen[c] === 1'b1) begin
        length[c] = 0;
        found++;
      end
    end
    while (found < CHAINS && cycles < limit) begin
      shift('0, seen, seen_early);
      for (int c = 0; c < CHAINS; c++) begin
        if (length[c] < 0 && seen[c] !== 1'b0) begin
          length[c]      = cycles;
          falling_end[c] = (seen_early[c] !== 1'b1);
          found++;
          check(seen[c] === 1'b1, $sformatf("chain %0d gave %b for the marker", c, seen[c]));
        end
      end
      cycles++;
    end
    // Balance is counted in flip-flops
    longest  = 0;
    shortest = limit;
    for (int c = 0; c < CHAINS; c++) begin
      int flops;
      check(length[c] > 0, $sformatf("chain %0d: no marker at scan_out[%0d] within %0d shifts", c, c, limit));
      flops = length[c] + falling_end[c];
      if (length[c] > 0 && flops > longest) longest = flops;
      if (length[c] > 0 && flops < shortest) shortest = flops;
      $display("chain %0d: %0d shifts, %0d flip-flops%s", c, length[c], flops,
               falling_end[c] ? ", the last on the falling edge" : "");
    end
    check(longest - shortest <= 1,
          $sformatf("chains from %0d to %0d flip-flops, not balanced within one", shortest, longest));

    // A random pattern through every chain, read back after its length
    for (int c = 0; c < CHAINS; c++) errors[c] = 0;
    for (int t = 0; t < longest + TAIL; t++) begin
      logic [CHAINS-1:0] value;
      value = CHAINS'($urandom);
      pattern.push_back(value);
      shift(value, seen, seen_early);
      for (int c = 0; c < CHAINS; c++) begin
        if (length[c] > 0 && t >= length[c] && seen[c] !== pattern[t - length[c]][c]) errors[c]++;
      end
    end
    for (int c = 0; c < CHAINS; c++) begin
      check(errors[c] == 0, $sformatf("chain %0d: %0d of %0d pattern bits wrong", c, errors[c], longest + TAIL - length[c]));
    end

    summary("fws_scan_tb");
  end

endmodule
