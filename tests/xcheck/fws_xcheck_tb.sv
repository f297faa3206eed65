// ============================================================================
// fws_xcheck_tb.sv   Four-state check of the control outputs after reset
// ============================================================================

`timescale 1ns/1ps

module fws_xcheck_tb;

  import fws_unit_pkg::*;

  localparam real CLK_HALF  = 4.1665;
  localparam real PCLK_HALF = 10.0;
  localparam real TCK_HALF  = 25.0;
  localparam real RST_LOW   = 250.0;
  localparam real PRST_LOW  = 100.0;
  localparam real TRST_LOW  = 250.0;
  localparam int  WATCH     = 4000;

  // --------------------------------------------------------------------------
  // Block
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

  // The three clocks start out of phase with each other
  initial begin
    #1.3;
    forever #(CLK_HALF) clk = ~clk;
  end

  initial begin
    #3.7;
    forever #(PCLK_HALF) pclk = ~pclk;
  end

  initial begin
    #11.9;
    forever #(TCK_HALF) tck = ~tck;
  end

  // --------------------------------------------------------------------------
  // Control outputs
  // --------------------------------------------------------------------------

  function automatic void check_one(string when, string name, logic value);
    check(!$isunknown(value), $sformatf("%s: %s is %b", when, name, value));
  endfunction

  function automatic void check_controls(string when);
    check_one(when, "cache_wb_ready",      cache_wb_ready);
    check_one(when, "cache_refetch_valid", cache_refetch_valid);
    check_one(when, "cache_commit_valid",  cache_commit_valid);
    for (int n = 0; n < 4; n++) begin
      check_one(when, $sformatf("chan%0d_cmd_valid", n),  cmd_valid[n]);
      check_one(when, $sformatf("chan%0d_data_valid", n), data_valid[n]);
      check_one(when, $sformatf("chan%0d_sts_ready", n),  sts_ready[n]);
    end
    check_one(when, "pready",  pready);
    check_one(when, "pslverr", pslverr);
    check_one(when, "irq",     irq);
    check_one(when, "tdo",     tdo);
    for (int i = 0; i < 8; i++) begin
      check_one(when, $sformatf("scan_out[%0d]", i), scan_out[i]);
    end
  endfunction

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  // Control inputs are held at their idle values. Data inputs stay unknown,
  // as they may while no transfer is offered.
  initial begin
    rst_n               = 1'b0;
    presetn             = 1'b0;
    trst_n              = 1'b0;
    test_mode           = 1'b0;
    scan_en             = 1'b0;
    scan_in             = 'x;
    cache_wb_valid      = 1'b0;
    cache_wb_desc       = 1'bx;
    cache_wb_data       = 'x;
    cache_dirty_valid   = 1'b0;
    cache_dirty_lpa     = 'x;
    cache_refetch_ready = 1'b0;
    cache_commit_ready  = 1'b0;
    cmd_ready           = '0;
    data_ready          = '0;
    sts_valid           = '0;
    sts_data            = 'x;
    paddr               = 'x;
    psel                = 1'b0;
    penable             = 1'b0;
    pwrite              = 1'bx;
    pwdata              = 'x;
    tms                 = 1'b1;
    tdi                 = 1'bx;

    // Each reset at its minimum length, the longest last
    fork
      begin
        #(PRST_LOW);
        presetn = 1'b1;
      end
      begin
        #(RST_LOW);
        check_controls("end of the core reset");
        rst_n = 1'b1;
      end
      begin
        #(TRST_LOW + 7.0);
        trst_n = 1'b1;
      end
    join

    // Every core, APB and TAP clock edge for a while after the releases
    fork
      repeat (WATCH) @(posedge clk) check_controls("after reset, clk edge");
      repeat (WATCH / 2) @(posedge pclk) check_controls("after reset, pclk edge");
      repeat (WATCH / 5) @(negedge tck) check_controls("after reset, tck falling edge");
    join

    $display("control outputs known on every edge watched");
    summary("fws_xcheck_tb");
  end

endmodule
