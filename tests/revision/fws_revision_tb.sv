// ============================================================================
// fws_revision_tb.sv   ID and IDCODE read against expected values
// ============================================================================

`timescale 1ns/1ps

module fws_revision_tb;

  localparam real CLK_HALF   = 3.571;
  localparam real PCLK_HALF  = 10.0;
  localparam real TCK_HALF   = 25.0;
  localparam real RST_LOW    = 250.0;
  localparam real PRST_LOW   = 100.0;
  localparam real TRST_LOW   = 250.0;
  localparam real TIME_LIMIT = 200_000.0;
  localparam int  WAIT_LIMIT = 2000;

  localparam logic [11:0] REG_ID    = 12'h000;
  localparam logic [3:0]  IR_IDCODE = 4'b0001;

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
  logic        chan0_cmd_valid;
  logic        chan0_cmd_ready;
  logic [31:0] chan0_cmd_data;
  logic        chan0_data_valid;
  logic        chan0_data_ready;
  logic [15:0] chan0_data_word;
  logic        chan0_sts_valid;
  logic        chan0_sts_ready;
  logic [15:0] chan0_sts_data;
  logic        chan1_cmd_valid;
  logic        chan1_cmd_ready;
  logic [31:0] chan1_cmd_data;
  logic        chan1_data_valid;
  logic        chan1_data_ready;
  logic [15:0] chan1_data_word;
  logic        chan1_sts_valid;
  logic        chan1_sts_ready;
  logic [15:0] chan1_sts_data;
  logic        chan2_cmd_valid;
  logic        chan2_cmd_ready;
  logic [31:0] chan2_cmd_data;
  logic        chan2_data_valid;
  logic        chan2_data_ready;
  logic [15:0] chan2_data_word;
  logic        chan2_sts_valid;
  logic        chan2_sts_ready;
  logic [15:0] chan2_sts_data;
  logic        chan3_cmd_valid;
  logic        chan3_cmd_ready;
  logic [31:0] chan3_cmd_data;
  logic        chan3_data_valid;
  logic        chan3_data_ready;
  logic [15:0] chan3_data_word;
  logic        chan3_sts_valid;
  logic        chan3_sts_ready;
  logic [15:0] chan3_sts_data;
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

  fws_top dut (.*);

  always #(CLK_HALF)  clk  = ~clk;
  always #(PCLK_HALF) pclk = ~pclk;
  always #(TCK_HALF)  tck  = ~tck;

  // Quiet west and east interfaces
  initial begin
    test_mode           = 1'b0;
    scan_en             = 1'b0;
    scan_in             = '0;
    cache_wb_valid      = 1'b0;
    cache_wb_desc       = 1'b0;
    cache_wb_data       = '0;
    cache_dirty_valid   = 1'b0;
    cache_dirty_lpa     = '0;
    cache_refetch_ready = 1'b1;
    cache_commit_ready  = 1'b1;
    {chan0_cmd_ready, chan1_cmd_ready, chan2_cmd_ready, chan3_cmd_ready}     = '0;
    {chan0_data_ready, chan1_data_ready, chan2_data_ready, chan3_data_ready} = '0;
    {chan0_sts_valid, chan1_sts_valid, chan2_sts_valid, chan3_sts_valid}     = '0;
    {chan0_sts_data, chan1_sts_data, chan2_sts_data, chan3_sts_data}         = '0;
    psel    = 1'b0;
    penable = 1'b0;
    pwrite  = 1'b0;
    paddr   = '0;
    pwdata  = '0;
    tms     = 1'b1;
    tdi     = 1'b0;
  end

  // --------------------------------------------------------------------------
  // APB read
  // --------------------------------------------------------------------------

  task automatic apb_read(input logic [11:0] addr, output logic [31:0] data, output bit error);
    int waits;
    @(posedge pclk);
    psel    <= 1'b1;
    penable <= 1'b0;
    pwrite  <= 1'b0;
    paddr   <= addr;
    @(posedge pclk);
    penable <= 1'b1;
    waits = 0;
    do begin
      @(posedge pclk);
      waits++;
    end while (pready !== 1'b1 && waits < WAIT_LIMIT);
    data  = prdata;
    error = (pready !== 1'b1) || (pslverr !== 1'b0);
    psel    <= 1'b0;
    penable <= 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // TAP scans
  // --------------------------------------------------------------------------

  // tms and tdi change on the falling edge of tck, and tdo is read at the
  // rising edge that shifts
  task automatic tap_step(input logic mode, input logic data_in, output logic data_out);
    @(negedge tck);
    tms <= mode;
    tdi <= data_in;
    @(posedge tck);
    data_out = tdo;
  endtask

  // From Run-Test/Idle through Select-IR (ir) or Select-DR, a scan of
  // length bits, and back to Run-Test/Idle
  task automatic tap_scan(input bit ir, input int length, input logic [31:0] data_in,
                          output logic [31:0] data_out);
    logic bit_out;
    tap_step(1'b1, 1'b0, bit_out);
    if (ir)
      tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    data_out = '0;
    for (int index = 0; index < length; index++) begin
      tap_step(index == length - 1, data_in[index], bit_out);
      data_out[index] = bit_out;
    end
    tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
  endtask

  // --------------------------------------------------------------------------
  // Test
  // --------------------------------------------------------------------------

  logic [31:0] id_expected;
  logic [31:0] idcode_expected;
  logic [31:0] id_read;
  logic [31:0] idcode_read;
  logic [31:0] ir_captured;
  logic        bit_out;
  bit          apb_error;
  int          faults;

  initial begin
    #(TIME_LIMIT);
    $error("no result within %0.0f ns", TIME_LIMIT);
    $display("REVISION FAIL");
    $finish;
  end

  initial begin
    faults = 0;
    if (!$value$plusargs("id=%h", id_expected) || !$value$plusargs("idcode=%h", idcode_expected)) begin
      $error("give the expected values as +id=HEX and +idcode=HEX");
      $display("REVISION FAIL");
      $finish;
    end

    // Resets
    rst_n   = 1'b0;
    presetn = 1'b0;
    trst_n  = 1'b0;
    fork
      #(PRST_LOW) presetn = 1'b1;
      #(TRST_LOW) trst_n  = 1'b1;
      #(RST_LOW)  rst_n   = 1'b1;
    join
    repeat (50)
      @(posedge clk);

    // ID over APB
    apb_read(REG_ID, id_read, apb_error);
    $display("ID      read %08h, expected %08h", id_read, id_expected);
    if (apb_error) begin
      $error("ID read ends with pready %b, pslverr %b", pready, pslverr);
      faults++;
    end
    if (id_read !== id_expected) begin
      $error("ID reads %08h, expected %08h", id_read, id_expected);
      faults++;
    end

    // IDCODE over the TAP, from Test-Logic-Reset
    repeat (5)
      tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    tap_scan(1'b1, 4, 32'(IR_IDCODE), ir_captured);
    tap_scan(1'b0, 32, 32'h0, idcode_read);
    $display("IDCODE  read %08h, expected %08h", idcode_read, idcode_expected);
    if (ir_captured[3:0] !== 4'b0001) begin
      $error("IR captures %b", ir_captured[3:0]);
      faults++;
    end
    if (idcode_read !== idcode_expected) begin
      $error("IDCODE reads %08h, expected %08h", idcode_read, idcode_expected);
      faults++;
    end

    if (faults == 0)
      $display("REVISION PASS");
    else
      $display("REVISION FAIL");
    $finish;
  end

endmodule
