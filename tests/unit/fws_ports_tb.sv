// ============================================================================
// fws_ports_tb.sv   Port tests of pick order, timer, TAP and status
// ============================================================================

`timescale 1ns/1ps

module fws_ports_tb;

  import fws_unit_pkg::*;
  import fws_tb_pkg::*;

  localparam real CLK_LOW_NS  = 4.166;
  localparam real CLK_HIGH_NS = 4.167;
  localparam real TCK_HALF_NS = 25.0;
  localparam int  MAX_PAGES   = 256;
  localparam int  STATUS_BITS = 19;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic   clk = 1'b0;
  logic   pclk = 1'b0;
  logic   tck = 1'b0;
  logic   rst_n = 1'b0;
  logic   presetn = 1'b0;
  logic   trst_n = 1'b0;
  longint cycle = 0;

  initial begin
    forever begin
      #(CLK_LOW_NS);
      clk = 1'b1;
      #(CLK_HIGH_NS);
      clk = 1'b0;
    end
  end

  initial begin
    #3.1;
    forever begin
      pclk = 1'b1;
      #10.0;
      pclk = 1'b0;
      #10.0;
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // tck is driven one period at a time by the TAP tasks, so that it can
  // stop at 0 and resume at a chosen time

  // ==========================================================================
  // Design
  // ==========================================================================

  logic [7:0]  scan_out;

  logic        cache_wb_valid;
  logic        cache_wb_ready;
  logic        cache_wb_desc;
  logic [63:0] cache_wb_data;
  logic        cache_refetch_valid;
  logic        cache_refetch_ready;
  logic [63:0] cache_refetch_data;
  logic        cache_commit_valid;
  logic        cache_commit_ready;
  logic [63:0] cache_commit_data;

  logic        cmd_valid  [CHANNELS];
  logic        cmd_ready  [CHANNELS];
  logic [31:0] cmd_data   [CHANNELS];
  logic        data_valid [CHANNELS];
  logic        data_ready [CHANNELS];
  logic [15:0] data_word  [CHANNELS];
  logic        sts_valid  [CHANNELS];
  logic        sts_ready  [CHANNELS];
  logic [15:0] sts_data   [CHANNELS];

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
    .test_mode           (1'b0),
    .scan_en             (1'b0),
    .scan_in             (8'h00),
    .scan_out            (scan_out),
    .cache_wb_valid      (cache_wb_valid),
    .cache_wb_ready      (cache_wb_ready),
    .cache_wb_desc       (cache_wb_desc),
    .cache_wb_data       (cache_wb_data),
    .cache_dirty_valid   (1'b0),
    .cache_dirty_lpa     (32'h0),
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

  // ==========================================================================
  // Cache side
  // ==========================================================================

  // Page p has write-back number p, so a commit names its page
  longint accept_cycle    [MAX_PAGES];
  longint commit_cycle    [MAX_PAGES];
  int     commit_rank     [MAX_PAGES];
  int     commit_die      [MAX_PAGES];
  longint not_before      [MAX_PAGES];
  int     open_acceptance [MAX_PAGES];
  int     pages_queued;
  int     send_page;
  bit     send_avoid;
  int     send_avoid_die;
  int     send_beat;
  int     commits;

  // A refetched page goes to the back of the send queue when resend_pages
  // is set, and is unexpected otherwise
  bit     resend_pages;

  typedef struct {
    int         page;
    logic       avoid;
    logic [4:0] avoid_die;
  } send_t;

  send_t send_queue[$];

  // Each descriptor handshake, ended by the page's commit or refetch
  typedef struct {
    int     page;
    logic   avoid;
    longint accept_cycle;
    longint end_cycle;
    bit     committed;
    int     commit_rank;
    int     die;
  } acceptance_t;

  acceptance_t acceptances[$];

  function automatic logic [31:0] page_lpa(int page);
    return 32'h0040_0000 + 32'(page);
  endfunction

  function automatic logic [63:0] beat_data(int page, int beat, logic avoid, logic [4:0] avoid_die);
    if (beat == 0)
      return descriptor(page_lpa(page), 16'(page), avoid, avoid_die, 10'd0);
    return page_word(page_lpa(page), 16'(page), beat - 1);
  endfunction

  // Pages go out in order, back to back, each no earlier than its cycle
  function automatic int queue_page(longint earliest);
    not_before[pages_queued]      = earliest;
    accept_cycle[pages_queued]    = -1;
    commit_cycle[pages_queued]    = -1;
    open_acceptance[pages_queued] = -1;
    send_queue.push_back('{page: pages_queued, avoid: 1'b0, avoid_die: 5'd0});
    pages_queued++;
    return pages_queued - 1;
  endfunction

  always @(posedge clk) begin
    if (rst_n) begin
      if (cache_wb_valid && cache_wb_ready) begin
        if (send_beat == 0) begin
          accept_cycle[send_page]    = cycle;
          open_acceptance[send_page] = acceptances.size();
          acceptances.push_back('{page: send_page, avoid: send_avoid, accept_cycle: cycle, end_cycle: -1,
                                  committed: 1'b0, commit_rank: -1, die: -1});
        end
        send_beat++;
        if (send_beat == PAGE_WORDS + 1)
          send_page = -1;
      end
      if (send_page < 0 && send_queue.size() > 0 && not_before[send_queue[0].page] <= cycle + 1) begin
        send_page      = send_queue[0].page;
        send_avoid     = send_queue[0].avoid;
        send_avoid_die = send_queue[0].avoid_die;
        send_beat      = 0;
        void'(send_queue.pop_front());
      end
    end
    cache_wb_valid <= send_page >= 0;
    cache_wb_desc  <= send_page >= 0 && send_beat == 0;
    cache_wb_data  <= send_page >= 0 ? beat_data(send_page, send_beat, send_avoid, 5'(send_avoid_die)) : 64'h0;
  end

  // Commits and refetches are always taken
  always @(posedge clk) begin
    int page;
    int index;
    if (cache_commit_valid && cache_commit_ready) begin
      page = int'(rec_wbn(cache_commit_data));
      if (page >= pages_queued || commit_cycle[page] >= 0 || open_acceptance[page] < 0 ||
          rec_lpa(cache_commit_data) != page_lpa(page)) begin
        check(1'b0, $sformatf("unexpected commit %016h", cache_commit_data));
      end else begin
        commit_cycle[page]             = cycle;
        commit_rank[page]              = commits;
        commit_die[page]               = int'(rec_die(cache_commit_data));
        index                          = open_acceptance[page];
        acceptances[index].end_cycle   = cycle;
        acceptances[index].committed   = 1'b1;
        acceptances[index].commit_rank = commits;
        acceptances[index].die         = commit_die[page];
        open_acceptance[page]          = -1;
      end
      commits++;
    end
    if (cache_refetch_valid && cache_refetch_ready) begin
      page = int'(rec_wbn(cache_refetch_data));
      if (!resend_pages || page >= pages_queued || open_acceptance[page] < 0 ||
          rec_lpa(cache_refetch_data) != page_lpa(page) || rec_cancel(cache_refetch_data)) begin
        check(1'b0, $sformatf("unexpected refetch %016h", cache_refetch_data));
      end else begin
        index                        = open_acceptance[page];
        acceptances[index].end_cycle = cycle;
        acceptances[index].die       = int'(rec_die(cache_refetch_data));
        open_acceptance[page]        = -1;
        send_queue.push_back('{page: page, avoid: rec_avoid(cache_refetch_data),
                               avoid_die: rec_die(cache_refetch_data)});
      end
    end
  end

  assign cache_commit_ready  = 1'b1;
  assign cache_refetch_ready = 1'b1;

  // ==========================================================================
  // Channel side
  // ==========================================================================

  typedef struct {
    int     channel;
    int     local_die;
    int     id;
    int     beats;
    longint command_cycle;
    longint last_beat_cycle;
    longint status_cycle;
  } program_t;

  program_t programs[$];

  // A status is returned a random time in this range after the last data
  // beat, or after the command when early_status is set
  bit early_status;
  int status_min;
  int status_max;

  // Every program on a die set here fails
  bit fail_die[NUM_DIES];

  function automatic int program_count(int channel);
    int count;
    count = 0;
    foreach (programs[i])
      if (programs[i].channel == channel)
        count++;
    return count;
  endfunction

  // Index of the n-th program of a channel, counting from 0
  function automatic int program_index(int channel, int n);
    foreach (programs[i])
      if (programs[i].channel == channel) begin
        if (n == 0)
          return i;
        n--;
      end
    return -1;
  endfunction

  for (genvar ch = 0; ch < CHANNELS; ch++) begin : g_channel
    int     data_queue[$];
    int     beats_seen;
    int     due_program[$];
    longint due_cycle[$];
    int     sending;

    assign cmd_ready[ch]  = 1'b1;
    assign data_ready[ch] = 1'b1;

    always @(posedge clk) begin
      int index;
      int pick;

      if (cmd_valid[ch] && cmd_ready[ch]) begin
        programs.push_back('{channel: ch, local_die: cmd_die(cmd_data[ch]), id: cmd_id(cmd_data[ch]),
                             beats: (cmd_planes(cmd_data[ch]) == 2'b11) ? 2 * PLANE_BEATS : PLANE_BEATS,
                             command_cycle: cycle, last_beat_cycle: -1, status_cycle: -1});
        index = programs.size() - 1;
        data_queue.push_back(index);
        if (early_status) begin
          due_program.push_back(index);
          due_cycle.push_back(cycle + $urandom_range(status_max, status_min));
        end
      end

      if (data_valid[ch] && data_ready[ch]) begin
        if (data_queue.size() == 0) begin
          check(1'b0, $sformatf("channel %0d data beat with no command", ch));
        end else begin
          beats_seen++;
          index = data_queue[0];
          if (beats_seen == programs[index].beats) begin
            programs[index].last_beat_cycle = cycle;
            beats_seen = 0;
            void'(data_queue.pop_front());
            if (!early_status) begin
              due_program.push_back(index);
              due_cycle.push_back(cycle + $urandom_range(status_max, status_min));
            end
          end
        end
      end

      if (sts_valid[ch] && sts_ready[ch]) begin
        programs[sending].status_cycle = cycle;
        sending = -1;
      end
      if (sending < 0) begin
        pick = -1;
        foreach (due_cycle[i])
          if (due_cycle[i] <= cycle + 1 && (pick < 0 || due_cycle[i] < due_cycle[pick]))
            pick = i;
        if (pick >= 0) begin
          sending = due_program[pick];
          due_program.delete(pick);
          due_cycle.delete(pick);
        end
      end
      sts_valid[ch] <= sending >= 0;
      sts_data[ch]  <= sending >= 0 ? status_word(programs[sending].local_die,
                                                  fail_die[global_die(ch, programs[sending].local_die)],
                                                  programs[sending].id, 8'h0)
                                    : 16'h0;
    end

    initial begin
      sending        = -1;
      beats_seen     = 0;
      sts_valid[ch]  = 1'b0;
      sts_data[ch]   = 16'h0;
    end
  end

  // ==========================================================================
  // APB
  // ==========================================================================

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error);
    int waits;
    @(posedge pclk);
    psel    <= 1'b1;
    penable <= 1'b0;
    paddr   <= address;
    pwrite  <= write;
    pwdata  <= wdata;
    @(posedge pclk);
    penable <= 1'b1;
    waits = 0;
    do begin
      @(posedge pclk);
      waits++;
    end while (!pready && waits < 1000);
    check(pready, $sformatf("APB access to %03h completes", address));
    rdata = prdata;
    error = pslverr;
    psel    <= 1'b0;
    penable <= 1'b0;
    pwrite  <= 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] wdata);
    logic [31:0] rdata;
    bit          error;
    apb_access(1'b1, address, wdata, rdata, error);
    check(!error, $sformatf("APB write of %08h to %03h without pslverr", wdata, address));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] rdata);
    bit error;
    apb_access(1'b0, address, 32'h0, rdata, error);
    check(!error, $sformatf("APB read of %03h without pslverr", address));
  endtask

  // A pclk edge 2 to 3 ns after a clk edge, so that a register write that
  // follows it lands in the same core cycle relative to that edge every time
  realtime last_clk_rise;

  always @(posedge clk)
    last_clk_rise = $realtime;

  task automatic align_pclk(output longint edge_cycle);
    do
      @(posedge pclk);
    while ($realtime - last_clk_rise < 2.0 || $realtime - last_clk_rise >= 3.0);
    edge_cycle = cycle;
  endtask

  // ==========================================================================
  // TAP
  // ==========================================================================

  logic tap_out;

  // One tck period from the low level. tms and tdi change at its start, and
  // tdo is read at the rising edge.
  task automatic tap_step(input logic mode, input logic data);
    tms = mode;
    tdi = data;
    #(TCK_HALF_NS);
    tck = 1'b1;
    tap_out = tdo;
    #(TCK_HALF_NS);
    tck = 1'b0;
  endtask

  task automatic tap_reset();
    repeat (5)
      tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
  endtask

  // Run-Test/Idle to Run-Test/Idle
  task automatic tap_instruction(input logic [3:0] code);
    tap_step(1'b1, 1'b0);
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
    tap_step(1'b0, 1'b0);
    for (int i = 0; i < 4; i++)
      tap_step(i == 3, code[i]);
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
  endtask

  // From Capture-DR: the capture, the shift and back to Run-Test/Idle
  task automatic tap_capture_shift(input int length, output logic [31:0] value);
    value = '0;
    tap_step(1'b0, 1'b0);
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, 1'b0);
      value[i] = tap_out;
    end
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
  endtask

  task automatic tap_status(output logic [31:0] value);
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
    tap_capture_shift(STATUS_BITS, value);
  endtask

  function automatic string status_text(logic [31:0] value);
    return $sformatf("READY %b BUSY %b DONE %b REFUSED %b PASS %b FAIL %04h",
                     value[0], value[1], value[2], value[3], value[4], value[18:5]);
  endfunction

  // ==========================================================================
  // Common steps
  // ==========================================================================

  task automatic wait_cycles(int count);
    repeat (count)
      @(posedge clk);
  endtask

  // Resets for their minimum lengths
  task automatic start_up();
    rst_n   = 1'b0;
    presetn = 1'b0;
    trst_n  = 1'b0;
    #(RST_MIN_NS);
    presetn = 1'b1;
    trst_n  = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    wait_core();
    tap_reset();
  endtask

  // ID is read until the core answers without pslverr
  task automatic wait_core();
    logic [31:0] value;
    bit          error;
    do
      apb_access(1'b0, REG_ID, 32'h0, value, error);
    while (error);
    check(value == ID_VALUE, $sformatf("ID reads %08h", value));
  endtask

  task automatic load_die(int die, int block);
    apb_write(die_reg(die, REG_DIE_CFG), 32'h8000_0000 | 32'(block));
  endtask

  // Commit count, with a limit in cycles
  task automatic wait_commits(int count, longint limit, string what);
    longint start;
    start = cycle;
    while (commits < count && cycle - start < limit)
      @(posedge clk);
    check(commits >= count, $sformatf("%s: %0d of %0d pages committed within %0d cycles", what, commits,
                                      count, limit));
  endtask

  // ==========================================================================
  // Case arbitration
  // ==========================================================================

  // Interface specification, sections 3.2 and 3.3: closable units take
  // picks oldest first, so from the cycle in which a unit can close, at most
  // five of the other units take a pick before it does.
  //
  // Only the dies of channel 2 are loaded, so every pick waits for room in
  // that channel's queue of two units, which opens once a unit drain, 4,104
  // cycles at most. Order bound: a page accepted later than page p belongs to
  // a unit that can close only after p's unit can, except p's own partner,
  // which commits after it. Only units picked ahead of p's unit commit
  // before it, which are at most five units of two pages.
  //
  // Time bound, from descriptor to commit: two pages fill in 1,026 cycles,
  // the last unit of the run closes after IDLE_TIMEOUT (2,048), six room
  // openings give the pick, two queued units and the unit itself drain, and
  // the program takes at most 400 cycles. That is 9 x 4,104 + 1,026 + 2,048
  // + 400 = 40,410 cycles, rounded up to 42,000 for the pin and status
  // pipelines.
  localparam int LATER_COMMITS_MAX = 10;
  localparam int WAIT_MAX          = 42_000;

  int pages = 24;

  task automatic case_arbitration();
    int     later;
    int     worst_later;
    int     worst_later_page;
    longint worst_wait;
    int     worst_wait_page;
    longint wait_cycles_page;

    status_min = 100;
    status_max = 400;

    for (int local_die = 0; local_die < DIES_PER_CHANNEL; local_die++)
      load_die(global_die(2, local_die), 10);
    for (int p = 0; p < pages; p++)
      void'(queue_page(0));
    wait_commits(pages, 64'(pages) * 2_200 + 60_000, "arbitration");

    worst_later      = 0;
    worst_later_page = 0;
    worst_wait       = 0;
    worst_wait_page  = 0;
    for (int p = 0; p < pages; p++) begin
      if (commit_cycle[p] < 0) begin
        check(1'b0, $sformatf("page %0d, accepted in cycle %0d, never commits", p, accept_cycle[p]));
        continue;
      end
      later = 0;
      for (int q = p + 1; q < pages; q++)
        if (commit_cycle[q] >= 0 && commit_rank[q] < commit_rank[p])
          later++;
      wait_cycles_page = commit_cycle[p] - accept_cycle[p];
      check(later <= LATER_COMMITS_MAX,
            $sformatf("page %0d, accepted in cycle %0d, commits after %0d later pages (at most %0d)",
                      p, accept_cycle[p], later, LATER_COMMITS_MAX));
      check(wait_cycles_page <= WAIT_MAX,
            $sformatf("page %0d, accepted in cycle %0d, commits in cycle %0d, %0d cycles later (at most %0d)",
                      p, accept_cycle[p], commit_cycle[p], wait_cycles_page, WAIT_MAX));
      check(commit_die[p] % CHANNELS == 2, $sformatf("page %0d commits from die %0d", p, commit_die[p]));
      if (later > worst_later) begin
        worst_later      = later;
        worst_later_page = p;
      end
      if (wait_cycles_page > worst_wait) begin
        worst_wait      = wait_cycles_page;
        worst_wait_page = p;
      end
    end
    $display("arbitration: %0d pages, last commit in cycle %0d", pages, cycle);
    $display("arbitration: most later pages committed ahead: %0d (page %0d)", worst_later, worst_later_page);
    $display("arbitration: longest descriptor to commit: %0d cycles (page %0d)", worst_wait, worst_wait_page);
  endtask

  // ==========================================================================
  // Case avoid
  // ==========================================================================

  // Interface specification, sections 3.2 to 3.5: every program on the
  // failing die fails, so each page that it takes is refetched with avoid = 1
  // and re-sent by the cache with that die as avoid_die. A re-sent page can
  // go only to channel 1, while new pages still take the failing die.
  // Closable units take picks oldest first, and a unit whose pages exclude
  // every eligible die lets a younger unit take only a die that they exclude.
  //
  // Order bound: a page accepted later than a given acceptance is the other
  // page of the same unit, which commits after it (plane 0 first), or sits
  // in a unit that meets its close condition later. That unit takes a
  // channel 1 die only after the earlier unit has taken its pick, then
  // queues behind it on channel 1, and its data starts only after the
  // earlier unit's data ends. A program here takes at most 400 cycles,
  // less than a drain, so no later-accepted page commits ahead.
  //
  // Time bound, from descriptor to commit or refetch: a unit takes its turn
  // of a channel in at most 4,104 + 400 + 16 = 4,520 cycles, the drain plus
  // the previous program and its status, because the engine waits until the
  // die is free. The failing die is alone on its channel, and a pick of it
  // between two picks of channel 1 can send both to one die. The page and
  // its partner fill in 1,026 cycles, with IDLE_TIMEOUT (2,048) between them
  // when the cache runs dry. Every unit's pages allow the dies of channel 1,
  // so at most five other units take a die that they allow first, each at
  // one opening of channel 1, and the unit takes the sixth opening at the
  // latest. The unit in transfer, the queued one and its own drain follow,
  // then a program of at most 400 cycles. That is 9 x 4,520 + 1,026 + 2,048
  // + 400 = 44,154 cycles, rounded up to 45,000 for the pin and record
  // pipelines. Charges of at most CHARGE_INIT (4,096) recover within one
  // turn at TOKEN_RATE 1, so tokens never hold a pick.
  //
  // Channel 1 programs every page in the end, at worst one page a unit,
  // which sets the limit of the run.
  localparam int AVOID_PAGES     = 160;
  localparam int AVOID_CHANNEL   = 1;
  localparam int AVOID_LATER_MAX = 0;
  localparam int AVOID_WAIT_MAX  = 45_000;
  localparam int CHANNEL_TURN    = 4_520;

  int failing_die = 0;

  task automatic case_avoid();
    logic [31:0] value;
    int          later;
    int          worst_later;
    int          worst_later_index;
    longint      wait_length;
    longint      worst_wait;
    int          worst_wait_index;
    int          refetched;
    acceptance_t entry;

    status_min   = 100;
    status_max   = 400;
    resend_pages = 1;

    check(failing_die < NUM_DIES && failing_die % CHANNELS != AVOID_CHANNEL,
          $sformatf("avoid: failing die %0d is outside channel %0d", failing_die, AVOID_CHANNEL));
    fail_die[failing_die] = 1'b1;
    load_die(failing_die, 10);
    for (int local_die = 0; local_die < DIES_PER_CHANNEL; local_die++)
      load_die(global_die(AVOID_CHANNEL, local_die), 10);

    for (int p = 0; p < AVOID_PAGES; p++)
      void'(queue_page(0));
    wait_commits(AVOID_PAGES, 64'(AVOID_PAGES) * CHANNEL_TURN + AVOID_WAIT_MAX, "avoid");
    $display("avoid: %0d pages committed in cycle %0d", commits, cycle);

    // A second commit or a late refetch would still come within the time
    // bound, so the block is checked for idle only after it
    wait_cycles(AVOID_WAIT_MAX);
    apb_read(REG_STATUS, value);
    check(value[0] == 1'b1 && value[24:16] == 0,
          $sformatf("avoid: STATUS reads IDLE %b, TAGS_IN_USE %0d at the end", value[0], value[24:16]));
    check(send_queue.size() == 0, $sformatf("avoid: %0d pages left to re-send", send_queue.size()));

    // Pages
    for (int p = 0; p < AVOID_PAGES; p++) begin
      if (commit_cycle[p] < 0) begin
        check(1'b0, $sformatf("avoid: page %0d, last accepted in cycle %0d, never commits", p, accept_cycle[p]));
        continue;
      end
      check(commit_die[p] % CHANNELS == AVOID_CHANNEL,
            $sformatf("avoid: page %0d commits from die %0d", p, commit_die[p]));
    end

    // Acceptances
    worst_later       = 0;
    worst_later_index = 0;
    worst_wait        = 0;
    worst_wait_index  = 0;
    refetched         = 0;
    foreach (acceptances[a]) begin
      entry = acceptances[a];
      if (entry.end_cycle < 0) begin
        check(1'b0, $sformatf("avoid: page %0d, accepted in cycle %0d, neither commits nor is refetched",
                              entry.page, entry.accept_cycle));
        continue;
      end
      if (!entry.committed) begin
        refetched++;
        check(!entry.avoid && entry.die == failing_die,
              $sformatf("avoid: %s page %0d, accepted in cycle %0d, is refetched from die %0d",
                        entry.avoid ? "re-sent" : "new", entry.page, entry.accept_cycle, entry.die));
      end

      // Time
      wait_length = entry.end_cycle - entry.accept_cycle;
      check(wait_length <= AVOID_WAIT_MAX,
            $sformatf("avoid: page %0d, accepted in cycle %0d, %s in cycle %0d, %0d cycles later (at most %0d)",
                      entry.page, entry.accept_cycle, entry.committed ? "commits" : "is refetched",
                      entry.end_cycle, wait_length, AVOID_WAIT_MAX));
      if (wait_length > worst_wait) begin
        worst_wait       = wait_length;
        worst_wait_index = a;
      end

      // Order
      if (!entry.committed)
        continue;
      later = 0;
      for (int b = a + 1; b < acceptances.size(); b++)
        if (acceptances[b].committed && acceptances[b].commit_rank < entry.commit_rank)
          later++;
      check(later <= AVOID_LATER_MAX,
            $sformatf("avoid: page %0d, accepted in cycle %0d, commits after %0d later pages (at most %0d)",
                      entry.page, entry.accept_cycle, later, AVOID_LATER_MAX));
      if (later > worst_later) begin
        worst_later       = later;
        worst_later_index = a;
      end
    end

    $display("avoid: %0d acceptances, %0d refetched from die %0d", acceptances.size(), refetched, failing_die);
    entry = acceptances[worst_wait_index];
    $display("avoid: longest descriptor to commit or refetch: %0d cycles (page %0d, accepted in cycle %0d)",
             worst_wait, entry.page, entry.accept_cycle);
    entry = acceptances[worst_later_index];
    $display("avoid: most later-accepted pages committed ahead: %0d (page %0d, accepted in cycle %0d)",
             worst_later, entry.page, entry.accept_cycle);
  endtask

  // ==========================================================================
  // Case timer
  // ==========================================================================

  // Interface specification, section 3.8: the program timer runs from the
  // cycle after the last data beat to the status, and a status accepted
  // before the last data beat gives a charge of 0. Section 3.4 lets the
  // die's next command start while the previous data is still sent.
  //
  // TOKEN_RATE is 0 and CHARGE_INIT is 0, so DIE_TOKENS holds exactly the
  // sum of the charges taken since the load.
  task automatic case_timer();
    logic [31:0] value;
    int          first;
    int          second;
    int          third;
    longint      start;

    early_status = 1;
    status_min   = 40;
    status_max   = 40;
    apb_write(REG_TOKEN_RATE, 32'd0);
    apb_write(REG_CHARGE_INIT, 32'd0);
    load_die(0, 10);

    // Two units, programmed back to back
    for (int p = 0; p < 4; p++)
      void'(queue_page(0));
    start = cycle;
    while ((program_count(0) < 2 || programs[program_index(0, 1)].status_cycle < 0) && cycle - start < 20_000)
      @(posedge clk);
    check(program_count(0) >= 2, "timer: two programs issued on channel 0");
    if (program_count(0) < 2)
      return;
    first  = program_index(0, 0);
    second = program_index(0, 1);
    wait_cycles(20);
    apb_read(die_reg(0, REG_DIE_CHARGE), value);
    $display("timer: program 1 command %0d, status %0d, last beat %0d", programs[first].command_cycle,
             programs[first].status_cycle, programs[first].last_beat_cycle);
    $display("timer: program 2 command %0d, status %0d, last beat %0d", programs[second].command_cycle,
             programs[second].status_cycle, programs[second].last_beat_cycle);
    check(programs[first].status_cycle < programs[first].last_beat_cycle,
          "timer: program 1 status before its last data beat");
    check(programs[second].command_cycle < programs[first].last_beat_cycle,
          "timer: program 2 command accepted while program 1 data is sent");
    check(programs[second].last_beat_cycle < 0, "timer: program 2 status before its last data beat");
    check(value[18:0] == 0, $sformatf("timer: DIE_CHARGE reads %0d after an early status, expected 0",
                                      value[18:0]));

    // A third unit takes its pick after the second status
    for (int p = 0; p < 2; p++)
      void'(queue_page(cycle + 10));
    start = cycle;
    while (program_count(0) < 3 && cycle - start < 20_000)
      @(posedge clk);
    check(program_count(0) >= 3, "timer: third program issued");
    wait_cycles(20);
    apb_read(die_reg(0, REG_DIE_TOKENS), value);
    check(value[19:0] == 0, $sformatf("timer: DIE_TOKENS reads %0d after the third pick, expected 0",
                                      $signed(value[19:0])));

    wait_commits(6, 30_000, "timer");
    third = program_index(0, 2);
    if (third >= 0)
      check(programs[third].status_cycle >= 0 &&
            (programs[third].last_beat_cycle < 0 || programs[third].status_cycle < programs[third].last_beat_cycle),
            "timer: program 3 status before its last data beat");
    apb_read(die_reg(0, REG_DIE_CHARGE), value);
    check(value[18:0] == 0, $sformatf("timer: DIE_CHARGE reads %0d at the end, expected 0", value[18:0]));
    apb_read(die_reg(0, REG_DIE_TOKENS), value);
    check(value[19:0] == 0, $sformatf("timer: DIE_TOKENS reads %0d at the end, expected 0",
                                      $signed(value[19:0])));
  endtask

  // ==========================================================================
  // Case tap_update
  // ==========================================================================

  // Interface specification, section 5: the TAP follows IEEE 1149.1, which
  // updates a data register and the instruction register on the falling
  // edge of tck in Update-DR and Update-IR, and lets tck stop at 0 there.
  task automatic case_tap_update();
    logic [31:0] value;

    tap_instruction(IR_MBIST_CTRL);
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
    tap_step(1'b0, 1'b0);
    tap_step(1'b1, 1'b1);
    tap_step(1'b1, 1'b0);

    // tck rests at 0 after the falling edge in Update-DR
    wait_cycles(1000);
    apb_read(REG_MBIST, value);
    check(value[0] == 1'b1,
          $sformatf("tap_update: MBIST reads %01h 1,000 cycles after Update-DR with tck stopped, expected BUSY",
                    value[3:0]));

    tap_step(1'b0, 1'b0);
    wait_cycles(200);
    apb_read(REG_MBIST, value);
    check(value[0] == 1'b1, $sformatf("tap_update: MBIST reads %01h after tck resumes, expected BUSY",
                                      value[3:0]));

    // The new instruction must hold across a stop after Update-IR. An
    // instruction acts only through a later capture, shift or update, at
    // least one rising edge away, so the pins cannot tell which edge loaded it.
    tap_step(1'b1, 1'b0);
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
    tap_step(1'b0, 1'b0);
    for (int i = 0; i < 4; i++)
      tap_step(i == 3, IR_MBIST_STATUS[i]);
    tap_step(1'b1, 1'b0);
    wait_cycles(1000);
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
    tap_capture_shift(STATUS_BITS, value);
    check(value[18:0] == 19'h00003, $sformatf("tap_update: MBIST_STATUS after a stop in Update-IR: %s",
                                              status_text(value)));
  endtask

  // ==========================================================================
  // Case status
  // ==========================================================================

  // Interface specification, section 6, and integration notes, section 8.3:
  // a start withdrawn at the second idle check drops BUSY, sets REFUSED and
  // leaves the earlier results, and a tester reads DONE, PASS and REFUSED
  // once BUSY reads 0. A capture after the withdraw must never read BUSY 0,
  // REFUSED 0 and DONE 1, which reports a run that never took place.
  // Interface specification, sections 3.7 and 5: READY falls with rst_n and
  // reads 0 until the core is out of reset, with DONE, REFUSED, PASS and the
  // fail bits. A capture on the first tck edge after the fall may still read
  // the whole earlier word, and a later capture in the reset must read 0.
  //
  // The status crossing is bounded to one core period, so REFUSED is
  // delayed on its way into the TAP by up to 8.333 ns, and the first tck
  // edge is placed at swept times after BUSY falls in the core.
  // The skew and the aim need the MBIST status inside the block. Only the
  // controller's status and the TAP's bist_sts input are named.
  realtime refused_skew_ns;
  logic    refused_late;

  initial begin
    refused_skew_ns = 0.0;
    refused_late    = 1'b0;
  end

  always @(dut.u_mbist.sts.refused)
    refused_late <= #(refused_skew_ns) dut.u_mbist.sts.refused;

  // An APB start from an idle core, run to its end. The cycle at which the
  // port drops ready gives the descriptor cycle for a withdrawn start.
  task automatic full_run(output int ready_lag);
    logic [31:0] value;
    longint      edge_cycle;
    longint      fall;
    longint      start;

    align_pclk(edge_cycle);
    fork
      apb_write(REG_MBIST, 32'h1);
      begin
        while (cache_wb_ready)
          @(posedge clk);
        fall = cycle;
      end
    join
    ready_lag = int'(fall - edge_cycle);
    start = cycle;
    do begin
      wait_cycles(2000);
      apb_read(REG_MBIST, value);
    end while (value[0] && cycle - start < 40_000);
    check(value[3:0] == 4'b1010, $sformatf("status: MBIST reads %01h after a run, expected DONE and PASS",
                                           value[3:0]));
  endtask

  // Start with a descriptor accepted in the last cycle of ready, which the
  // second idle check refuses. The first tck edge after BUSY falls in the
  // core comes offset_ns later.
  task automatic withdrawn_start(input int ready_lag, input real skew_ns, input real offset_ns);
    logic [31:0] value;
    longint      edge_cycle;
    int          page;
    bit          fell;

    refused_skew_ns = skew_ns;
    align_pclk(edge_cycle);
    page = queue_page(edge_cycle + ready_lag - 1);
    apb_write(REG_MBIST, 32'h1);
    tap_status(value);
    check(value[1:0] == 2'b11, $sformatf("status: TAP reads %s after the start", status_text(value)));
    check(accept_cycle[page] == edge_cycle + ready_lag - 1,
          $sformatf("status: descriptor accepted in cycle %0d, expected %0d", accept_cycle[page],
                    edge_cycle + ready_lag - 1));

    fell = 0;
    fork
      begin
        fork
          begin
            @(negedge dut.u_mbist.sts.busy);
            fell = 1;
          end
          wait_cycles(600);
        join_any
        disable fork;
      end
    join
    check(fell, "status: BUSY falls at the second idle check");

    tms = 1'b1;
    #(offset_ns);
    tck = 1'b1;
    #(TCK_HALF_NS);
    tck = 1'b0;
    tap_step(1'b0, 1'b0);
    tap_capture_shift(STATUS_BITS, value);
    $display("status: skew %0.3f ns, first tck edge %0.1f ns after BUSY falls: %s", skew_ns, offset_ns,
             status_text(value));
    check(!(value[0] && !value[1] && value[2] && !value[3]),
          $sformatf("status: withdrawn start, skew %0.3f ns, edge %0.1f ns after BUSY: capture reads %s",
                    skew_ns, offset_ns, status_text(value)));
    repeat (2) begin
      tap_status(value);
      check(!(value[0] && !value[1] && value[2] && !value[3]),
            $sformatf("status: withdrawn start, later capture reads %s", status_text(value)));
    end
    check(value[18:0] == 19'h0001D, $sformatf("status: after the withdrawn start the TAP reads %s",
                                              status_text(value)));
    apb_read(REG_MBIST, value);
    check(value[3:0] == 4'b1110, $sformatf("status: MBIST reads %01h after the withdrawn start", value[3:0]));
    wait_commits(commits + 1, 10_000, "status");
    refused_skew_ns = 0.0;
  endtask

  // A core reset offset_ns before the edge that captures, which is the
  // edge_index-th rising edge of tck after rst_n falls
  task automatic reset_capture(input int edge_index, input real offset_ns);
    logic [31:0] earlier;
    logic [31:0] value;

    tap_status(earlier);
    check(earlier[18:0] == 19'h00015, $sformatf("status: TAP reads %s before the core reset",
                                                status_text(earlier)));
    if (edge_index <= 2)
      tap_step(1'b1, 1'b0);
    if (edge_index == 1)
      tap_step(1'b0, 1'b0);
    tms = edge_index == 3;
    #(TCK_HALF_NS);
    rst_n = 1'b0;
    #(offset_ns);
    tck = 1'b1;
    #(TCK_HALF_NS);
    tck = 1'b0;
    repeat (edge_index - 1)
      tap_step(1'b0, 1'b0);
    value = '0;
    for (int i = 0; i < STATUS_BITS; i++) begin
      tap_step(i == STATUS_BITS - 1, 1'b0);
      value[i] = tap_out;
    end
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
    $display("status: core reset, capture at tck edge %0d after rst_n falls: %s", edge_index,
             status_text(value));
    check(value[18:0] == 19'h0 || (edge_index == 1 && value[18:0] == earlier[18:0]),
          $sformatf("status: capture at tck edge %0d after rst_n falls reads %s, earlier %s", edge_index,
                    status_text(value), status_text(earlier)));
    tap_status(value);
    check(value[18:0] == 19'h0, $sformatf("status: capture during the core reset reads %s",
                                          status_text(value)));
    @(negedge clk);
    rst_n = 1'b1;
    wait_core();
  endtask

  // Interface specification, sections 5 and 7.2: READY reads 0 at a capture
  // on the first or second rising edge of tck after the core leaves reset,
  // two clk cycles after rst_n rises, also when tck did not run during the
  // reset. Here tck stops at 0 before rst_n falls, and its first rising edge
  // comes resume_ns after the core leaves reset.
  task automatic stopped_tck_reset(input int edge_index, input real resume_ns);
    logic [31:0] value;

    tap_status(value);
    check(value[18:0] == 19'h00015, $sformatf("status: TAP reads %s before the core reset with tck stopped",
                                              status_text(value)));

    // Stop in Capture-DR or Select-DR-Scan
    tap_step(1'b1, 1'b0);
    if (edge_index == 1)
      tap_step(1'b0, 1'b0);
    tms = 1'b0;

    // Minimum core reset
    @(negedge clk);
    rst_n = 1'b0;
    #(RST_MIN_NS);
    rst_n = 1'b1;
    repeat (2)
      @(posedge clk);
    #(resume_ns);

    // Resume and capture
    tck = 1'b1;
    #(TCK_HALF_NS);
    tck = 1'b0;
    repeat (edge_index - 1)
      tap_step(1'b0, 1'b0);
    value = '0;
    for (int i = 0; i < STATUS_BITS; i++) begin
      tap_step(i == STATUS_BITS - 1, 1'b0);
      value[i] = tap_out;
    end
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
    $display("status: tck stopped in the core reset, resumed %0.1f ns after, capture at tck edge %0d: %s",
             resume_ns, edge_index, status_text(value));
    check(value[18:0] == 19'h0,
          $sformatf("status: capture on edge %0d after the core leaves reset reads %s, tck resumed %0.1f ns after",
                    edge_index, status_text(value), resume_ns));

    wait_core();
    tap_status(value);
    check(value[18:0] == 19'h00001, $sformatf("status: TAP reads %s once the core is out of reset",
                                              status_text(value)));
  endtask

  task automatic case_status();
    int  ready_lag;
    real offsets[$];
    real skews[$];
    real reset_offsets[$] = '{5.0, 25.0, 45.0};
    real resume_offsets[$] = '{0.5, 60.0};

    apb_write(REG_IDLE_TIMEOUT, 32'd64);
    load_die(0, 10);
    status_min = 200;
    status_max = 200;
    tap_instruction(IR_MBIST_STATUS);
    force dut.u_tap.bist_sts.refused = refused_late;

    // Withdrawn starts over one tck period at the largest skew, then at
    // smaller ones
    for (real offset = 0.5; offset < 2.0 * TCK_HALF_NS; offset += 2.0) begin
      skews.push_back(8.333);
      offsets.push_back(offset);
    end
    skews   = {skews, 2.0, 2.0, 2.0, 0.0};
    offsets = {offsets, 0.5, 1.5, 2.5, 0.5};
    foreach (skews[i]) begin
      full_run(ready_lag);
      withdrawn_start(ready_lag, skews[i], offsets[i]);
    end

    // Core resets that meet the first, second and third capture edge
    for (int edge_index = 1; edge_index <= 3; edge_index++)
      foreach (reset_offsets[i]) begin
        full_run(ready_lag);
        reset_capture(edge_index, reset_offsets[i]);
        apb_write(REG_IDLE_TIMEOUT, 32'd64);
        load_die(0, 10);
      end

    // Core resets with tck stopped
    foreach (resume_offsets[i])
      for (int edge_index = 1; edge_index <= 2; edge_index++) begin
        full_run(ready_lag);
        stopped_tck_reset(edge_index, resume_offsets[i]);
        apb_write(REG_IDLE_TIMEOUT, 32'd64);
        load_die(0, 10);
      end
    release dut.u_tap.bist_sts.refused;
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  string  test_case;
  longint watchdog_cycles = 0;

  initial begin
    wait (watchdog_cycles > 0);
    wait (cycle == watchdog_cycles);
    check(1'b0, $sformatf("%s: watchdog at cycle %0d", test_case, watchdog_cycles));
    summary($sformatf("fws_ports_tb %s", test_case));
  end

  initial begin
    psel           = 1'b0;
    penable        = 1'b0;
    pwrite         = 1'b0;
    paddr          = 12'h0;
    pwdata         = 32'h0;
    tms            = 1'b1;
    tdi            = 1'b0;
    cache_wb_valid = 1'b0;
    cache_wb_desc  = 1'b0;
    cache_wb_data  = 64'h0;
    pages_queued   = 0;
    send_page      = -1;
    send_avoid     = 1'b0;
    send_avoid_die = 0;
    send_beat      = 0;
    commits        = 0;
    early_status   = 0;
    status_min     = 100;
    status_max     = 400;
    resend_pages   = 0;

    if (!$value$plusargs("case=%s", test_case))
      test_case = "none";
    void'($value$plusargs("pages=%d", pages));
    void'($value$plusargs("failing_die=%d", failing_die));
    case (test_case)
      "arbitration": watchdog_cycles = 100_000 + 4_000 * pages;
      "timer":       watchdog_cycles = 60_000;
      "tap_update":  watchdog_cycles = 20_000;
      "status":      watchdog_cycles = 2_000_000;
      "avoid":       watchdog_cycles = 64'(AVOID_PAGES) * CHANNEL_TURN + 2 * AVOID_WAIT_MAX + 100_000;
      default:       watchdog_cycles = 0;
    endcase
    check(watchdog_cycles > 0, $sformatf("known case %s", test_case));
    if (watchdog_cycles == 0)
      summary("fws_ports_tb");

    start_up();
    case (test_case)
      "arbitration": case_arbitration();
      "timer":       case_timer();
      "tap_update":  case_tap_update();
      "status":      case_status();
      "avoid":       case_avoid();
      default:       ;
    endcase
    $display("%s: ended in cycle %0d", test_case, cycle);
    summary($sformatf("fws_ports_tb %s", test_case));
  end

endmodule
