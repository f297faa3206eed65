// ============================================================================
// fws_mbist_tb.sv   Unit test of MBIST fail detection
// ============================================================================

`timescale 1ns/1ps

module fws_mbist_tb;

  import fws_pkg::*;
  import fws_unit_pkg::*;

  localparam real HALF     = 4.1665;
  localparam real TCK_HIGH = 50.0;

  localparam int BANK_ACCESSES = 5 * 512;
  localparam int DESC_ACCESSES = 5 * 256;
  localparam int RUN_MIN       = 10 * 512 * 6 + 10 * 256;
  localparam int RUN_MAX       = 37400;
  localparam int START_WAIT    = 600;
  localparam int DONE_WAIT     = 60000;

  // --------------------------------------------------------------------------
  // Controller
  // --------------------------------------------------------------------------

  logic              clk = 1'b0;
  logic              rst_n;
  logic              start_apb;
  logic              start_tap_toggle;
  logic              core_idle;
  logic [MACROS-1:0] collar_fail;
  fws_bist_cmd_t     cmd;
  fws_bist_sts_t     sts;
  logic              active;

  fws_mbist dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .start_apb        (start_apb),
    .start_tap_toggle (start_tap_toggle),
    .core_idle        (core_idle),
    .collar_fail      (collar_fail),
    .cmd              (cmd),
    .sts              (sts),
    .active           (active)
  );

  always #(HALF) clk = ~clk;

  // --------------------------------------------------------------------------
  // Access records at the macro pins
  // --------------------------------------------------------------------------

  int                writes [MACROS];
  int                reads  [MACROS];
  logic [MACROS-1:0] access_now;
  int                fault_macro = -1;
  int                rule_faults;
  int                pair_faults;
  int                order_faults;
  int                idle_faults;

  // --------------------------------------------------------------------------
  // Banks and descriptor macros, each with its collar and capture register
  // --------------------------------------------------------------------------

  for (genvar index = 0; index < MACROS; index++) begin : g_macro
    localparam int WIDTH  = (index < BANKS) ? 64 : 48;
    localparam int ADDR_W = (index < BANKS) ? 9 : 8;

    logic              bist_en;
    logic              bist_men;
    logic              bist_wen;
    logic              bist_ren;
    logic [ADDR_W-1:0] bist_addr;
    logic [WIDTH-1:0]  bist_din;
    logic [WIDTH-1:0]  dout;
    logic [WIDTH-1:0]  capture;

    fws_bist_collar #(
      .WIDTH  (WIDTH),
      .ADDR_W (ADDR_W),
      .INDEX  (index)
    ) u_collar (
      .clk       (clk),
      .rst_n     (rst_n),
      .cmd       (cmd),
      .capture   (capture),
      .bist_en   (bist_en),
      .bist_men  (bist_men),
      .bist_wen  (bist_wen),
      .bist_ren  (bist_ren),
      .bist_addr (bist_addr),
      .bist_din  (bist_din),
      .fail      (collar_fail[index])
    );

    if (index < BANKS) begin : g_bank
      fws_sram_512x64 u_ram (
        .clk       (clk),
        .men       (1'b0),
        .wen       (1'b0),
        .ren       (1'b0),
        .addr      ('0),
        .din       ('0),
        .dout      (dout),
        .bist_en   (bist_en),
        .bist_men  (bist_men),
        .bist_wen  (bist_wen),
        .bist_ren  (bist_ren),
        .bist_addr (bist_addr),
        .bist_din  (bist_din)
      );

      // Arm this macro's fault when the bench names it
      always @(fault_macro) begin
        u_ram.u_macro.u_core.armed = (fault_macro == index);
      end
    end else begin : g_desc
      fws_sram_256x48 u_ram (
        .clk       (clk),
        .men       (1'b0),
        .wen       (1'b0),
        .ren       (1'b0),
        .addr      ('0),
        .din       ('0),
        .dout      (dout),
        .bist_en   (bist_en),
        .bist_men  (bist_men),
        .bist_wen  (bist_wen),
        .bist_ren  (bist_ren),
        .bist_addr (bist_addr),
        .bist_din  (bist_din)
      );

      always @(fault_macro) begin
        u_ram.u_macro.u_core.armed = (fault_macro == index);
      end
    end

    // The slice's capture register loads DOUT on every edge
    always_ff @(posedge clk) begin
      capture <= dout;
    end

    // Count accesses, and hold the datasheet's rule of no access in the
    // cycle before or after a change of the BIST enable
    logic en_last;
    bit   access_last;
    always @(posedge clk) begin
      bit access;
      access = bist_men === 1'b1;
      access_now[index] = access;
      if (access && bist_wen) writes[index]++;
      if (access && !bist_wen && bist_ren) reads[index]++;
      if (rst_n && en_last !== bist_en && (access || access_last)) begin
        rule_faults++;
        check(1'b0, $sformatf("macro %0d accessed next to a BIST enable change", index));
      end
      en_last     = bist_en;
      access_last = access;
    end
  end

  // --------------------------------------------------------------------------
  // Per-cycle rules of a run
  // --------------------------------------------------------------------------

  bit desc_started;

  // At most two macros a cycle, both of one pair, banks before the table
  always @(negedge clk) begin
    int count;
    int pair;
    count = 0;
    pair  = -1;
    for (int m = 0; m < MACROS; m++) begin
      if (access_now[m]) begin
        count++;
        if (pair < 0) pair = m / 2;
        else if (m / 2 != pair) pair_faults++;
      end
    end
    if (count > 2) pair_faults++;
    if (pair == 6) desc_started = 1'b1;
    if (pair >= 0 && pair < 6 && desc_started) order_faults++;
    if (count > 0 && !active) idle_faults++;
    access_now = '0;
  end

  // --------------------------------------------------------------------------
  // Stimulus helpers
  // --------------------------------------------------------------------------

  task automatic clear_records();
    for (int m = 0; m < MACROS; m++) begin
      writes[m] = 0;
      reads[m]  = 0;
    end
    rule_faults  = 0;
    pair_faults  = 0;
    order_faults = 0;
    idle_faults  = 0;
    desc_started = 1'b0;
  endtask

  function automatic int total_accesses();
    int sum;
    sum = 0;
    for (int m = 0; m < MACROS; m++) sum += writes[m] + reads[m];
    return sum;
  endfunction

  task automatic do_reset();
    rst_n            = 1'b0;
    start_apb        = 1'b0;
    start_tap_toggle = 1'b0;
    core_idle        = 1'b1;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
  endtask

  task automatic pulse_apb();
    start_apb = 1'b1;
    @(negedge clk);
    start_apb = 1'b0;
  endtask

  // The TAP sends a start as a level held for one tck period, off the core
  // clock's edges
  task automatic pulse_tap();
    #(HALF / 3.0);
    start_tap_toggle = 1'b1;
    fork
      begin
        #(TCK_HIGH);
        start_tap_toggle = 1'b0;
      end
    join_none
  endtask

  // A start that must be refused: nothing but REFUSED may change
  task automatic refused_start(string where, bit from_tap);
    fws_bist_sts_t earlier;
    int            accesses;
    bit            saw_active;
    bit            saw_busy;
    bit            saw_refused;
    earlier     = sts;
    accesses    = total_accesses();
    saw_active  = 1'b0;
    saw_busy    = 1'b0;
    saw_refused = 1'b0;
    core_idle   = 1'b0;
    @(negedge clk);
    if (from_tap) pulse_tap();
    else pulse_apb();
    repeat (START_WAIT) begin
      @(negedge clk);
      saw_active  |= active;
      saw_busy    |= sts.busy;
      saw_refused |= sts.refused;
    end
    check(saw_refused && sts.refused, $sformatf("%s: start with the core busy not refused", where));
    check(!saw_active, $sformatf("%s: refused start held the write-back port", where));
    check(!saw_busy, $sformatf("%s: refused start ran", where));
    check(total_accesses() == accesses, $sformatf("%s: refused start accessed a macro", where));
    check(sts.done == earlier.done && sts.pass == earlier.pass && sts.fail == earlier.fail,
          $sformatf("%s: refused start changed DONE, PASS or the fail bits", where));
    core_idle = 1'b1;
  endtask

  // A start that finds the core idle, which then becomes busy within the
  // settle time: the port holds for that time, then REFUSED rises, and BUSY
  // falls four cycles later, so the TAP never sees BUSY low before REFUSED
  task automatic withdrawn_start(string where, int busy_after);
    fws_bist_sts_t earlier;
    int            accesses;
    int            busy_cycles;
    int            active_cycles;
    int            refused_lead;
    bit            held_while_busy;
    earlier         = sts;
    accesses        = total_accesses();
    busy_cycles     = 0;
    active_cycles   = 0;
    refused_lead    = 0;
    held_while_busy = 1'b1;
    core_idle       = 1'b1;
    pulse_apb();
    for (int cycle = 0; cycle < START_WAIT; cycle++) begin
      if (cycle == busy_after) core_idle = 1'b0;
      @(negedge clk);
      if (sts.busy) busy_cycles++;
      if (active) active_cycles++;
      if (sts.busy) refused_lead = sts.refused ? refused_lead + 1 : 0;
      if (sts.busy && !active && !sts.refused) held_while_busy = 1'b0;
    end
    check(active_cycles >= 254 && active_cycles <= 258,
          $sformatf("%s: write-back port held for %0d cycles, expected the 256 settle cycles", where, active_cycles));
    check(busy_cycles == active_cycles + 4,
          $sformatf("%s: BUSY for %0d cycles, expected the %0d held cycles and 4 more", where, busy_cycles, active_cycles));
    check(refused_lead >= 4,
          $sformatf("%s: REFUSED high for %0d cycles before BUSY fell, expected 4 or more", where, refused_lead));
    check(held_while_busy, $sformatf("%s: write-back port free during the settle time", where));
    check(!sts.busy && !active && sts.refused, $sformatf("%s: not refused after the settle time", where));
    check(total_accesses() == accesses, $sformatf("%s: withdrawn start accessed a macro", where));
    check(sts.done == earlier.done && sts.pass == earlier.pass && sts.fail == earlier.fail,
          $sformatf("%s: earlier results lost", where));
    core_idle = 1'b1;
  endtask

  // A core reset in mid-run ends it and clears every result. The reset is
  // held for 250 ns (30 core cycles), its minimum.
  task automatic reset_in_run(string where, int after);
    int accesses;
    core_idle = 1'b1;
    pulse_apb();
    repeat (after) @(negedge clk);
    check(sts.busy && active, $sformatf("%s: no run to reset", where));
    rst_n = 1'b0;
    @(negedge clk);
    accesses = total_accesses();
    repeat (29) @(negedge clk);
    check(total_accesses() == accesses, $sformatf("%s: macro accessed during the core reset", where));
    check(!active && sts == '0, $sformatf("%s: status %b, active %b during the core reset", where, sts, active));
    rst_n = 1'b1;
    repeat (START_WAIT) @(negedge clk);
    check(total_accesses() == accesses && !sts.busy && !active,
          $sformatf("%s: run went on after the core reset", where));
    check(sts == '0, $sformatf("%s: status %b after the core reset", where, sts));
  endtask

  // An accepted run from start to DONE, with every rule of a run checked
  task automatic accepted_run(string where, int tap_lead, bit use_apb, logic [MACROS-1:0] expect_fail,
                              int late_start = -1);
    int  cycles;
    int  busy_rises;
    bit  busy_last;
    bit  active_gap;
    clear_records();
    core_idle  = 1'b1;
    cycles     = 0;
    busy_rises = 0;
    busy_last  = 1'b0;
    active_gap = 1'b0;

    // A negative lead gives no TAP start
    if (tap_lead >= 0) begin
      pulse_tap();
      repeat (tap_lead) @(negedge clk);
    end
    if (use_apb) pulse_apb();
    else @(negedge clk);

    // DONE of the last run may still show until the new run clears it
    while (busy_rises == 0 || sts.busy || !sts.done) begin
      @(negedge clk);
      cycles++;
      if (sts.busy && !busy_last) busy_rises++;
      if (sts.busy && !active) active_gap = 1'b1;
      busy_last = sts.busy;
      if (cycles == late_start) begin
        start_apb = 1'b1;
        @(negedge clk);
        start_apb = 1'b0;
        cycles++;
      end
      if (busy_rises == 0 && cycles > START_WAIT) break;
      if (cycles > DONE_WAIT) break;
    end
    check(busy_rises > 0, $sformatf("%s: start not taken within %0d cycles", where, START_WAIT));

    // Watch for a second run started by the other start
    repeat (START_WAIT) begin
      @(negedge clk);
      if (sts.busy && !busy_last) busy_rises++;
      busy_last = sts.busy;
    end

    check(cycles <= DONE_WAIT, $sformatf("%s: no DONE after %0d cycles", where, DONE_WAIT));
    check(busy_rises == 1, $sformatf("%s: %0d runs, expected one", where, busy_rises));
    check(cycles >= RUN_MIN && cycles <= RUN_MAX,
          $sformatf("%s: run took %0d cycles, expected %0d to %0d", where, cycles, RUN_MIN, RUN_MAX));
    check(!active_gap, $sformatf("%s: write-back port released while BUSY", where));
    check(!active, $sformatf("%s: write-back port still held after DONE", where));
    check(!sts.refused, $sformatf("%s: REFUSED set by an accepted run", where));
    check(sts.fail === expect_fail,
          $sformatf("%s: fail bits %b, expected %b", where, sts.fail, expect_fail));
    check(collar_fail === expect_fail,
          $sformatf("%s: collar fail bits %b, expected %b", where, collar_fail, expect_fail));
    check(sts.pass === (expect_fail == '0),
          $sformatf("%s: PASS %b with fail bits %b", where, sts.pass, expect_fail));

    // March C- makes five writes and five reads of every word
    for (int m = 0; m < MACROS; m++) begin
      int words;
      words = (m < BANKS) ? BANK_ACCESSES : DESC_ACCESSES;
      check(writes[m] == words && reads[m] == words,
            $sformatf("%s: macro %0d had %0d writes and %0d reads, expected %0d each",
                      where, m, writes[m], reads[m], words));
    end
    check(pair_faults == 0, $sformatf("%s: %0d cycles outside one macro pair", where, pair_faults));
    check(order_faults == 0, $sformatf("%s: banks tested after the descriptor macros", where));
    check(idle_faults == 0, $sformatf("%s: %0d accesses with the write-back port free", where, idle_faults));
    check(rule_faults == 0, $sformatf("%s: BIST enable rule broken %0d times", where, rule_faults));
    $display("%s: %0d cycles, fail bits %b", where, cycles, sts.fail);
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  initial begin
    string kind;
    if (!$value$plusargs("fault=%s", kind)) kind = "none";
    fault_macro = -1;
    clear_records();
    @(negedge clk);
    do_reset();

    check(!sts.busy && !sts.done && !sts.refused && !sts.pass && sts.fail == '0 && !active,
          $sformatf("status after reset %b, active %b", sts, active));

    refused_start("APB start before any run", 1'b0);
    refused_start("TAP start before any run", 1'b1);
    accepted_run("fault-free run from APB", -1, 1'b1, '0);
    refused_start("APB start after a pass", 1'b0);

    if (kind == "none") begin
      accepted_run("fault-free run from the TAP", 0, 1'b0, '0);
      for (int lead = 0; lead <= 3; lead++) begin
        accepted_run($sformatf("APB and TAP starts, TAP %0d cycles ahead", lead), lead, 1'b1, '0);
      end
      accepted_run("APB start again during a run", -1, 1'b1, '0, 10000);
      withdrawn_start("core busy 100 cycles into the settle time", 100);
      withdrawn_start("core busy at the second check", 250);
      reset_in_run("core reset in the march", 10000);
      reset_in_run("core reset in the settle time", 100);
      accepted_run("fault-free run after the core resets", -1, 1'b1, '0);
    end else begin
      for (int m = 0; m < MACROS; m++) begin
        fault_macro = m;
        accepted_run($sformatf("%s fault in macro %0d", kind, m), (m % 2) ? 0 : -1, !(m % 2),
                     MACROS'(1) << m);
        refused_start($sformatf("start after the fault in macro %0d", m), m % 2);
      end
      withdrawn_start("withdrawn start after the faults", 100);
      fault_macro = -1;
      accepted_run("fault-free run after the faults", -1, 1'b1, '0);
    end

    summary($sformatf("fws_mbist_tb +fault=%s", kind));
  end

endmodule
