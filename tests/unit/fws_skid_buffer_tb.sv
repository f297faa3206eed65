// ============================================================================
// fws_skid_buffer_tb.sv   Unit test of the pin skid buffer
// ============================================================================

`timescale 1ns/1ps

module fws_skid_buffer_tb #(
  parameter bit STALLS = 1'b1
);

  import fws_unit_pkg::*;

  localparam real HALF  = 5.0;
  localparam int  WIDTH = 16;

  // --------------------------------------------------------------------------
  // Device under test
  // --------------------------------------------------------------------------

  logic             clk = 1'b0;
  logic             rst_n = 1'b0;
  logic             accept;
  logic             accept_fire;
  logic             in_valid;
  logic             in_ready;
  logic [WIDTH-1:0] in_data;
  logic             out_valid;
  logic             out_ready;
  logic [WIDTH-1:0] out_data;

  fws_skid_buffer #(
    .WIDTH  (WIDTH),
    .STALLS (STALLS)
  ) dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .accept      (accept),
    .accept_fire (accept_fire),
    .in_valid    (in_valid),
    .in_ready    (in_ready),
    .in_data     (in_data),
    .out_valid   (out_valid),
    .out_ready   (out_ready),
    .out_data    (out_data)
  );

  always #(HALF) clk = ~clk;

  // --------------------------------------------------------------------------
  // Source, sink and scoreboard
  // --------------------------------------------------------------------------

  // Inputs change on the falling edge and transfers are counted on the rising
  // one. Each word is sent once and must leave once, in order.
  int               accept_pct;
  int               fire_pct;
  int               valid_pct;
  int               ready_pct;
  logic [WIDTH-1:0] next_word;
  logic [WIDTH-1:0] sent[$];
  int               words_in;
  int               words_out;
  int               stall_faults;
  int               order_faults;
  int               ready_faults;
  bit               permitted;
  bit               taken;
  bit               out_held;
  logic [WIDTH-1:0] out_last;

  always @(posedge clk) begin
    if (rst_n) begin
      if (in_ready && !permitted)
        ready_faults++;
      if (out_held && (!out_valid || out_data !== out_last))
        stall_faults++;
      if (out_valid && out_ready) begin
        if (sent.size() == 0 || out_data !== sent[0])
          order_faults++;
        if (sent.size() != 0)
          void'(sent.pop_front());
        words_out++;
      end
      out_held = out_valid && !out_ready;
      out_last = out_data;
      permitted = (in_valid && in_ready) ? accept_fire : accept;
      taken     = in_valid && in_ready;
      if (taken) begin
        sent.push_back(in_data);
        words_in++;
        next_word = next_word + 1'b1;
      end
    end
  end

  // In reset every input asks for a transfer, which must not happen
  always @(negedge clk) begin
    if (!rst_n) begin
      in_valid    <= 1'b1;
      in_data     <= next_word;
      accept      <= 1'b1;
      accept_fire <= 1'b1;
      out_ready   <= 1'b1;
      permitted    = 0;
      taken        = 0;
    end else begin
      // A word stays offered, unchanged, until it is taken
      if (!in_valid || taken) begin
        in_valid <= $urandom_range(99) < valid_pct;
        in_data  <= next_word;
      end
      accept      <= $urandom_range(99) < accept_pct;
      accept_fire <= $urandom_range(99) < fire_pct;
      out_ready   <= !STALLS || $urandom_range(99) < ready_pct;
    end
  end

  task automatic tick(int cycles = 1);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic clear_counts();
    sent.delete();
    words_in     = 0;
    words_out    = 0;
    stall_faults = 0;
    order_faults = 0;
    ready_faults = 0;
    out_held     = 0;
  endtask

  // --------------------------------------------------------------------------
  // Tests
  // --------------------------------------------------------------------------

  // Ready and valid stay low through a reset with the clock running and a
  // word offered, and ready is still low in the first cycle after it
  task automatic test_reset_hold();
    accept_pct = 100;
    fire_pct   = 100;
    valid_pct  = 100;
    ready_pct  = 100;
    rst_n      = 1'b0;
    for (int i = 0; i < 8; i++) begin
      @(posedge clk);
      #1;
      check(in_ready === 1'b0, $sformatf("reset: in_ready is %b %0d edges into the reset", in_ready, i + 1));
      check(out_valid === 1'b0, $sformatf("reset: out_valid is %b %0d edges into the reset", out_valid, i + 1));
    end
    @(negedge clk);
    #1;
    rst_n = 1'b1;
    #1;
    check(in_ready === 1'b0, $sformatf("reset: in_ready is %b in the first cycle after the release", in_ready));
    check(out_valid === 1'b0, "reset: out_valid high in the first cycle after the release");
    @(posedge clk);
    #1;
    check(in_ready === 1'b1, "reset: in_ready low one edge after the release with accept high");
  endtask

  // Full rate with nothing held back
  task automatic test_stream();
    longint first;
    clear_counts();
    accept_pct = 100;
    fire_pct   = 100;
    valid_pct  = 100;
    ready_pct  = 100;
    tick(2);
    first = words_in;
    tick(200);
    check(words_in - first == 200, $sformatf("stream: %0d words taken in 200 cycles", words_in - first));
    valid_pct = 0;
    tick(6);
    check(words_out == words_in, $sformatf("stream: %0d words in, %0d out", words_in, words_out));
  endtask

  // Random valid, ready and accept
  task automatic test_random(int cycles);
    clear_counts();
    accept_pct = 70;
    fire_pct   = 60;
    valid_pct  = 80;
    ready_pct  = 50;
    tick(cycles);
    valid_pct  = 0;
    accept_pct = 100;
    ready_pct  = 100;
    tick(10);
    check(words_out == words_in, $sformatf("random: %0d words in, %0d out", words_in, words_out));
    check(order_faults == 0, $sformatf("random: %0d words out of order or unknown", order_faults));
    check(stall_faults == 0, $sformatf("random: %0d cycles with a held word withdrawn or changed", stall_faults));
    check(ready_faults == 0, $sformatf("random: %0d cycles with in_ready high after accept low", ready_faults));
    $display("random: %0d words in %0d cycles", words_in, cycles);
  endtask

  // A reset with words held drops them, and ready and valid fall at once.
  // The word offered through the reset is taken after it.
  task automatic test_reset_in_traffic();
    clear_counts();
    accept_pct = 100;
    fire_pct   = 100;
    valid_pct  = 100;
    ready_pct  = 0;
    tick(6);
    check(out_valid === 1'b1, "reset in traffic: no word held before the reset");
    #2;
    rst_n = 1'b0;
    #1;
    check(in_ready === 1'b0, "reset in traffic: in_ready did not fall with rst_n");
    check(out_valid === 1'b0, "reset in traffic: out_valid did not fall with rst_n");
    tick(3);
    check(in_ready === 1'b0 && out_valid === 1'b0, "reset in traffic: a flag rose in reset");
    #2;
    rst_n = 1'b1;
    clear_counts();
    ready_pct = 100;
    valid_pct = 0;
    tick(6);
    check(words_out == words_in && order_faults == 0,
          $sformatf("reset in traffic: %0d words out for %0d taken after the reset", words_out, words_in));
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  initial begin
    int random_cycles;
    if (!$value$plusargs("cycles=%d", random_cycles)) random_cycles = 20000;
    next_word = '0;
    clear_counts();
    @(negedge clk);
    test_reset_hold();
    test_stream();
    test_random(random_cycles);
    test_reset_in_traffic();
    test_reset_hold();
    test_random(random_cycles);
    summary($sformatf("fws_skid_buffer_tb STALLS=%0d", STALLS));
  end

endmodule
