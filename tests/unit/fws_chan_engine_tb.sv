// ============================================================================
// fws_chan_engine_tb.sv   Unit test of one channel engine
// ============================================================================

`timescale 1ns/1ps

module fws_chan_engine_tb;

  import fws_pkg::*;
  import fws_unit_pkg::*;

  localparam real HALF         = 5.0;
  localparam int  ENGINE       = 2;
  localparam int  READ_LATENCY = 4;
  localparam int  UNIT_GAP_MAX = 8;
  localparam int  CHARGE_MAX   = (1 << CHARGE_W) - 1;
  localparam int  LONG_PROGRAM = CHARGE_MAX + 10000;
  localparam int  DPC          = DIES_PER_CHANNEL;
  localparam int  LAST_DIE     = DPC - 1;
  localparam int  STREAM_UNITS = (DPC < 4) ? DPC : 4;
  localparam int  WORD_BEATS   = 4;
  localparam int  PLANE_BEATS  = BANK_WORDS * WORD_BEATS;

  // --------------------------------------------------------------------------
  // Device under test
  // --------------------------------------------------------------------------

  logic                                  clk = 1'b0;
  logic                                  rst_n;
  logic                                  cmd_valid;
  logic                                  cmd_ready;
  logic [31:0]                           cmd_data;
  logic                                  data_valid;
  logic                                  data_ready;
  logic [15:0]                           data_word;
  logic                                  sts_valid;
  logic                                  sts_ready;
  logic [15:0]                           sts_data;
  logic                                  push;
  logic [UNIT_W-1:0]                     push_unit;
  logic [LOCAL_DIE_W-1:0]                push_die;
  logic                                  queue_room;
  logic [DPC-1:0]                        die_retired;
  logic [DPC-1:0][BLOCK_W-1:0]           die_block;
  logic [DPC-1:0][PAGE_W-1:0]            die_page;
  logic [DPC-1:0]                        die_busy;
  logic                                  grant_request;
  logic                                  grant_drop;
  logic [UNIT_W-1:0]                     grant_unit;
  logic                                  grant_ok;
  logic [1:0]                            grant_mask;
  logic [1:0][TAG_W-1:0]                 grant_tag;
  logic [BANKS-1:0]                      bank_release;
  logic                                  slot;
  logic                                  read_request;
  logic [BANK_W-1:0]                     read_bank;
  logic [WORD_ADDR_W-1:0]                read_addr;
  logic                                  word_valid;
  logic [63:0]                           word;
  logic                                  done_valid;
  logic [LOCAL_DIE_W-1:0]                done_die;
  logic                                  done_fail;
  logic [CHARGE_W-1:0]                   done_charge;
  logic                                  stray_status;
  logic [DPC-1:0]                        result_valid;
  logic [DPC-1:0]                        result_fail;
  logic [DPC-1:0][1:0]                   result_mask;
  logic [DPC-1:0][1:0][TAG_W-1:0]        result_tag;
  logic [DPC-1:0]                        result_take;
  logic                                  engine_idle;

  fws_chan_engine dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .cmd_valid     (cmd_valid),
    .cmd_ready     (cmd_ready),
    .cmd_data      (cmd_data),
    .data_valid    (data_valid),
    .data_ready    (data_ready),
    .data_word     (data_word),
    .sts_valid     (sts_valid),
    .sts_ready     (sts_ready),
    .sts_data      (sts_data),
    .push          (push),
    .push_unit     (push_unit),
    .push_die      (push_die),
    .queue_room    (queue_room),
    .die_retired   (die_retired),
    .die_block     (die_block),
    .die_page      (die_page),
    .die_busy      (die_busy),
    .grant_request (grant_request),
    .grant_drop    (grant_drop),
    .grant_unit    (grant_unit),
    .grant_ok      (grant_ok),
    .grant_mask    (grant_mask),
    .grant_tag     (grant_tag),
    .bank_release  (bank_release),
    .slot          (slot),
    .read_request  (read_request),
    .read_bank     (read_bank),
    .read_addr     (read_addr),
    .word_valid    (word_valid),
    .word          (word),
    .done_valid    (done_valid),
    .done_die      (done_die),
    .done_fail     (done_fail),
    .done_charge   (done_charge),
    .stray_status  (stray_status),
    .result_valid  (result_valid),
    .result_fail   (result_fail),
    .result_mask   (result_mask),
    .result_tag    (result_tag),
    .result_take   (result_take),
    .engine_idle   (engine_idle)
  );

  always #(HALF) clk = ~clk;

  // --------------------------------------------------------------------------
  // Cycle count and read slot
  // --------------------------------------------------------------------------

  int cycle;

  always @(posedge clk) begin
    cycle <= rst_n ? cycle + 1 : 0;
  end

  assign slot = rst_n && (cycle % CHANNELS) == ENGINE;

  // --------------------------------------------------------------------------
  // Page table stand-in
  // --------------------------------------------------------------------------

  // Masks and tags of the units as the page table would grant them. A grant
  // can be refused a number of times, as a registered cancel match does.
  logic [1:0]       unit_mask    [UNITS];
  int               unit_tag     [UNITS][2];
  int               grant_blocks [UNITS];
  int               grant_faults;

  always_comb begin
    grant_ok   = 1'b0;
    grant_mask = '0;
    grant_tag  = '0;
    if (grant_request && grant_unit < UNITS) begin
      grant_ok   = (grant_blocks[grant_unit] == 0);
      grant_mask = unit_mask[grant_unit];
      grant_tag[0] = TAG_W'(unit_tag[grant_unit][0]);
      grant_tag[1] = TAG_W'(unit_tag[grant_unit][1]);
    end
  end

  typedef struct {
    int         unit;
    int         die;
    logic [1:0] mask;
    int         block;
    int         page;
    bit         dropped;
    int         cycle;
    bit         pin_busy;
  } grant_t;

  typedef struct {
    int unit;
    int die;
  } push_t;

  grant_t grants        [$];
  push_t  pushed        [$];
  int     refused_cycle [UNITS];
  int     die_unit      [DPC];
  logic [1:0] die_mask  [DPC];
  int     die_tags      [DPC][2];

  always @(posedge clk) begin
    if (rst_n && grant_request) begin
      int u;
      u = int'(grant_unit);
      if (!grant_drop && !slot) begin
        grant_faults++;
        check(1'b0, $sformatf("grant requested outside the engine's read slot, cycle %0d", cycle));
      end
      if (grant_blocks[u] > 0) begin
        grant_blocks[u]--;
        refused_cycle[u] = cycle;
        check(!read_request, $sformatf("read issued in the cycle of a refused grant of unit %0d", u));
      end else begin
        grant_t record;
        push_t  head;
        head = pushed.pop_front();
        check(head.unit == u, $sformatf("grant asked for unit %0d, the head of the queue is unit %0d", u, head.unit));
        record.unit    = u;
        record.die     = head.die;
        record.mask    = unit_mask[u];
        record.dropped = grant_drop || unit_mask[u] == 2'b00;
        record.block   = int'(die_block[record.die]);
        record.page    = int'(die_page[record.die]);
        record.cycle   = cycle;
        record.pin_busy = cmd_valid && !cmd_ready;
        grants.push_back(record);
        if (!record.dropped) begin
          die_unit[record.die]    = u;
          die_mask[record.die]    = unit_mask[u];
          die_tags[record.die][0] = unit_tag[u][0];
          die_tags[record.die][1] = unit_tag[u][1];
        end
        if (!record.dropped) begin
          int first_bank;
          first_bank = 2 * u + (unit_mask[u][0] ? 0 : 1);
          check(read_request && read_bank == BANK_W'(first_bank) && read_addr == '0,
                $sformatf("grant of unit %0d without its first read (read %b bank %0d addr %0d)",
                          u, read_request, read_bank, read_addr));
        end else begin
          check(!read_request, $sformatf("dropped unit %0d read a bank", u));
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Banks and read bus stand-in
  // --------------------------------------------------------------------------

  function automatic logic [63:0] bank_word(int bank, int addr);
    logic [31:0] mix;
    mix = 32'h9E37_79B9 * (bank * 1024 + addr + 1);
    return {8'(bank), 8'(addr >> 8), 8'(addr), 8'hA5, mix};
  endfunction

  typedef struct {
    int bank;
    int addr;
    int due;
  } read_t;

  read_t       reads_in_flight [$];
  int          release_count   [BANKS];

  always @(posedge clk) begin
    if (rst_n && read_request) begin
      read_t r;
      r.bank = int'(read_bank);
      r.addr = int'(read_addr);
      r.due  = cycle + READ_LATENCY;
      reads_in_flight.push_back(r);
      check(slot, $sformatf("read outside the slot, cycle %0d", cycle));
    end
    if (rst_n) begin
      for (int b = 0; b < BANKS; b++) begin
        if (bank_release[b]) begin
          release_count[b]++;
          check(read_request && int'(read_bank) == b && read_addr == WORD_ADDR_W'(BANK_WORDS - 1),
                $sformatf("bank %0d released away from the read of its last word", b));
        end
      end
    end
  end

  // The word arrives READ_LATENCY cycles after its read, in read order
  always @(negedge clk) begin
    word_valid = 1'b0;
    word       = '0;
    if (reads_in_flight.size() > 0 && reads_in_flight[0].due == cycle) begin
      read_t r;
      r = reads_in_flight.pop_front();
      word_valid = 1'b1;
      word       = bank_word(r.bank, r.addr);
    end
  end

  // --------------------------------------------------------------------------
  // Channel sequencer stand-in
  // --------------------------------------------------------------------------

  typedef struct {
    int         die;
    int         id;
    logic [1:0] mask;
    int         unit;
  } command_t;

  command_t      commands     [$];
  logic [15:0]   beats        [$];
  int            command_count;
  int            data_commands;
  int            last_id;
  int            beat_in_command;
  int            program_time    [DPC];
  bit            fail_next       [DPC];
  int            status_due      [$];
  logic [15:0]   status_word     [$];
  int            bubbles;
  int            gap_longest;
  int            gap_count;
  int            idle_run;
  bit            seen_beat;
  bit            gap_watch;

  // The cycle in which each command first shows, and no first beat of a
  // command's data before the cycle after that command is accepted
  int presented_cycle;
  bit command_pending;

  always @(negedge clk) begin
    if (rst_n && cmd_valid && !command_pending) begin
      command_pending = 1'b1;
      presented_cycle = cycle;
    end
    if (rst_n && data_valid && beat_in_command == 0) begin
      check(command_count > data_commands,
            $sformatf("first beat of a command's data presented in cycle %0d before the command was accepted", cycle));
    end
  end

  // Commands: fields from the grant in order, id counting by one
  always @(posedge clk) begin
    if (rst_n && cmd_valid && cmd_ready) begin
      command_t c;
      grant_t   g;
      int       index;
      index = 0;
      while (index < grants.size() && grants[index].dropped) index++;
      check(index < grants.size(), $sformatf("command %h with no grant", cmd_data));
      if (index < grants.size()) begin
        g = grants[index];
        grants.delete(index);
        for (int i = 0; i < index; i++) void'(grants.pop_front());
        check(int'(cmd_data[2:0]) == g.die, $sformatf("command die %0d, expected %0d", cmd_data[2:0], g.die));
        check(cmd_data[4:3] == g.mask, $sformatf("command planes %b, expected %b", cmd_data[4:3], g.mask));
        check(int'(cmd_data[16:5]) == g.block, $sformatf("command block %0d, expected %0d", cmd_data[16:5], g.block));
        check(int'(cmd_data[24:17]) == g.page, $sformatf("command page %0d, expected %0d", cmd_data[24:17], g.page));
        check(cmd_data[31:29] == 3'b000, "command bits 31:29 not 0");
        if (command_count > 0) begin
          check(int'(cmd_data[28:25]) == (last_id + 1) % 16,
                $sformatf("command id %0d after %0d", cmd_data[28:25], last_id));
        end else begin
          check(cmd_data[28:25] == 4'd0, $sformatf("first command id after reset is %0d", cmd_data[28:25]));
        end
        if (!g.pin_busy) begin
          check(presented_cycle == g.cycle + 1,
                $sformatf("command of unit %0d presented in cycle %0d, granted in %0d", g.unit, presented_cycle, g.cycle));
        end
        command_pending = 1'b0;
        last_id = int'(cmd_data[28:25]);
        c.die  = g.die;
        c.id   = last_id;
        c.mask = g.mask;
        c.unit = g.unit;
        commands.push_back(c);
        command_count++;

        // Plane 0 first, words in address order, bits 15:0 first
        for (int p = 0; p < 2; p++) begin
          if (g.mask[p]) begin
            for (int a = 0; a < BANK_WORDS; a++) begin
              logic [63:0] w;
              w = bank_word(2 * g.unit + p, a);
              for (int k = 0; k < WORD_BEATS; k++) beats.push_back(w[16 * k +: 16]);
            end
          end
        end
      end
    end
  end

  // Data beats against the expected stream, the end of each command, bubbles
  // inside a command and the gap between commands
  always @(posedge clk) begin
    if (rst_n && data_valid && data_ready) begin
      logic [15:0] expected;
      if (beat_in_command == 0) begin
        data_commands++;
        check(data_commands <= command_count, "data beat before its command was accepted");
        if (gap_watch && seen_beat) begin
          gap_count++;
          if (idle_run > gap_longest) gap_longest = idle_run;
        end
      end
      check(beats.size() > 0, "data beat with no command");
      if (beats.size() > 0) begin
        expected = beats.pop_front();
        check(data_word === expected,
              $sformatf("beat %0d of a command is %h, expected %h", beat_in_command, data_word, expected));
      end
      beat_in_command++;
      if (commands.size() > 0) begin
        int planes;
        planes = commands[0].mask[0] + commands[0].mask[1];
        if (beat_in_command == planes * PLANE_BEATS) begin
          command_t c;
          c = commands.pop_front();
          beat_in_command = 0;
          last_beat_cycle[c.die] = cycle;
          if (skip_status[c.die]) begin
            skip_status[c.die] = 1'b0;
          end else begin
            status_due.push_back(cycle + program_time[c.die]);
            status_word.push_back({8'h00, 4'(c.id), fail_next[c.die], 3'(c.die)});
          end
        end
      end
      seen_beat = 1'b1;
      idle_run  = 0;
    end else if (rst_n && data_ready) begin
      if (beat_in_command != 0) bubbles++;
      else idle_run++;
    end
  end

  // Each status returns its program time after the command's last beat
  always @(negedge clk) begin
    if (!rst_n) begin
      sts_valid = 1'b0;
    end else if (!sts_valid || sts_ready) begin
      int best;
      best = -1;
      foreach (status_due[i]) begin
        if (status_due[i] <= cycle && (best < 0 || status_due[i] < status_due[best])) best = i;
      end
      if (best >= 0) begin
        sts_valid = 1'b1;
        sts_data  = status_word[best];
        status_due.delete(best);
        status_word.delete(best);
      end else begin
        sts_valid = 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Results and matched statuses
  // --------------------------------------------------------------------------

  typedef struct {
    int die;
    bit fail;
    int charge;
    int cycle;
  } done_t;

  done_t dones [$];
  int    strays;
  int    last_beat_cycle   [DPC];
  int    status_pin_cycle  [DPC];
  bit    skip_status       [DPC];

  // The timer counts from the cycle after the last data beat is accepted to
  // the cycle the status is accepted. A status ahead of the last beat gives 0.
  always @(posedge clk) begin
    if (rst_n && sts_valid && sts_ready && sts_data[2:0] < DPC) begin
      status_pin_cycle[sts_data[2:0]] = cycle;
    end
  end

  function automatic int expected_charge(int die);
    int count;
    if (last_beat_cycle[die] < 0 || status_pin_cycle[die] <= last_beat_cycle[die]) return 0;
    count = status_pin_cycle[die] - last_beat_cycle[die];
    return (count > CHARGE_MAX) ? CHARGE_MAX : count;
  endfunction

  always @(posedge clk) begin
    if (rst_n && done_valid) begin
      done_t d;
      d.die    = int'(done_die);
      d.fail   = done_fail;
      d.charge = int'(done_charge);
      check(d.charge == expected_charge(d.die),
            $sformatf("charge %0d for die %0d, expected %0d", d.charge, d.die, expected_charge(d.die)));
      last_beat_cycle[d.die] = -1;
      d.cycle  = cycle;
      dones.push_back(d);
    end
    if (rst_n && stray_status) strays++;
  end

  // Results taken at once, with the granted fields
  assign result_take = result_valid;

  always @(posedge clk) begin
    if (rst_n) begin
      for (int d = 0; d < DPC; d++) begin
        if (result_valid[d]) begin
          check(die_unit[d] >= 0 && result_mask[d] == die_mask[d]
                && (!die_mask[d][0] || int'(result_tag[d][0]) == die_tags[d][0])
                && (!die_mask[d][1] || int'(result_tag[d][1]) == die_tags[d][1]),
                $sformatf("result of die %0d: mask %b tags %0d %0d, granted mask %b tags %0d %0d", d,
                          result_mask[d], result_tag[d][0], result_tag[d][1], die_mask[d],
                          die_tags[d][0], die_tags[d][1]));
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Helpers
  // --------------------------------------------------------------------------

  task automatic tick(int cycles = 1);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic do_reset();
    rst_n       = 1'b0;
    cmd_ready   = 1'b1;
    data_ready  = 1'b1;
    push        = 1'b0;
    push_unit   = '0;
    push_die    = '0;
    die_retired = '0;
    for (int d = 0; d < DPC; d++) begin
      die_block[d]       = BLOCK_W'(100 + 7 * d);
      die_page[d]        = PAGE_W'(3 * d);
      program_time[d]    = 50 + 10 * d;
      fail_next[d]       = 1'b0;
      last_beat_cycle[d]  = -1;
      status_pin_cycle[d] = -1;
      skip_status[d]      = 1'b0;
    end
    for (int u = 0; u < UNITS; u++) begin
      unit_mask[u]    = 2'b11;
      unit_tag[u][0]  = 2 * u;
      unit_tag[u][1]  = 2 * u + 1;
      grant_blocks[u] = 0;
      refused_cycle[u] = -1;
    end
    for (int b = 0; b < BANKS; b++) release_count[b] = 0;
    for (int d = 0; d < DPC; d++) die_unit[d] = -1;
    pushed.delete();
    grants.delete();
    reads_in_flight.delete();
    commands.delete();
    beats.delete();
    status_due.delete();
    status_word.delete();
    dones.delete();
    command_count   = 0;
    command_pending = 1'b0;
    data_commands   = 0;
    last_id         = -1;
    beat_in_command = 0;
    strays          = 0;
    bubbles         = 0;
    gap_longest     = 0;
    gap_count       = 0;
    idle_run        = 0;
    seen_beat       = 1'b0;
    gap_watch       = 1'b0;
    grant_faults    = 0;
    tick(3);
    rst_n = 1'b1;
    tick(3);
  endtask

  task automatic push_one(int unit, int die);
    int waited;
    waited = 0;
    while (!queue_room && waited < 20000) begin
      tick();
      waited++;
    end
    check(queue_room, $sformatf("no queue room for unit %0d", unit));
    push      = 1'b1;
    push_unit = UNIT_W'(unit);
    push_die  = LOCAL_DIE_W'(die);
    begin
      push_t entry;
      entry.unit = unit;
      entry.die  = die;
      pushed.push_back(entry);
    end
    tick();
    push = 1'b0;
  endtask

  task automatic wait_idle(string where, int limit);
    int waited;
    waited = 0;
    tick(2);
    while (!(engine_idle && beats.size() == 0 && status_due.size() == 0 && !sts_valid) && waited < limit) begin
      tick();
      waited++;
    end
    check(waited < limit, $sformatf("%s: engine not idle after %0d cycles", where, limit));
  endtask

  task automatic inject_status(logic [15:0] value);
    status_due.push_back(cycle);
    status_word.push_back(value);
  endtask

  // Every unit that was granted a transfer released both of its banks once
  task automatic check_releases(string where, int unit, int expected);
    check(release_count[2 * unit] + release_count[2 * unit + 1] == expected,
          $sformatf("%s: unit %0d released %0d banks, expected %0d", where, unit,
                    release_count[2 * unit] + release_count[2 * unit + 1], expected));
  endtask

  // --------------------------------------------------------------------------
  // Tests
  // --------------------------------------------------------------------------

  // Up to four units on as many dies, back to back, with the data port
  // always ready
  task automatic test_stream();
    do_reset();
    check(sts_ready === 1'b1, "status port not ready out of reset");
    check(engine_idle === 1'b1, "engine not idle after reset");
    check(queue_room === 1'b1, "no queue room after reset");
    gap_watch = 1'b1;
    program_time[0] = 9000;
    for (int u = 0; u < STREAM_UNITS; u++) push_one(u, u);
    wait_idle("stream", 40000);
    check(command_count == STREAM_UNITS, $sformatf("%0d commands for %0d units", command_count, STREAM_UNITS));
    check(bubbles == 0, $sformatf("%0d idle cycles inside units", bubbles));
    check(gap_count == STREAM_UNITS - 1 && gap_longest <= UNIT_GAP_MAX,
          $sformatf("longest gap between units %0d cycles over %0d gaps, limit %0d", gap_longest, gap_count, UNIT_GAP_MAX));
    check(dones.size() == STREAM_UNITS, $sformatf("%0d statuses matched, expected %0d", dones.size(), STREAM_UNITS));
    check(dones.size() == STREAM_UNITS && dones[0].die == 1 && dones[2].die == 0,
          "statuses of different dies not matched out of order");
    for (int u = 0; u < STREAM_UNITS; u++) check_releases("stream", u, 2);
    $display("stream: longest gap %0d cycles between units", gap_longest);
  endtask

  // Units in queue order even when a later unit's die is free first
  task automatic test_queue_order();
    int first_cycle;
    do_reset();
    program_time[1] = 3000;
    push_one(0, 1);
    push_one(1, 1);
    push_one(2, 2);
    tick(100);
    #1.0;
    check(!queue_room, "queue room with two units waiting");
    wait_idle("queue order", 60000);
    check(command_count == 3, $sformatf("%0d commands for three units", command_count));
    check(dones.size() == 3 && dones[0].die == 1 && dones[1].die == 1 && dones[2].die == 2,
          "statuses not in queue order");
    check(strays == 0, "stray status in queue order test");
  endtask

  // Field values at the time of the command
  task automatic test_command_fields();
    do_reset();
    unit_mask[4] = 2'b10;
    unit_mask[5] = 2'b01;
    push_one(4, LAST_DIE);
    tick(20);
    die_block[LAST_DIE] = BLOCK_W'(4095);
    die_page[LAST_DIE]  = PAGE_W'(255);
    push_one(5, LAST_DIE);
    wait_idle("single-plane units", 40000);
    check(command_count == 2, $sformatf("%0d commands for two single-plane units", command_count));
    check_releases("single plane", 4, 1);
    check_releases("single plane", 5, 1);
    check(release_count[9] == 1 && release_count[10] == 1, "wrong bank of a single-plane unit released");
  endtask

  // A blocked grant costs its slot and retries in the next one
  task automatic test_blocked_grant();
    do_reset();
    grant_blocks[1] = 1;
    push_one(1, 0);
    wait_idle("blocked grant", 20000);
    check(grants.size() == 0 && command_count == 1, "blocked unit not programmed after its retry");
    check(refused_cycle[1] >= 0, "grant never refused");
    check_releases("blocked grant", 1, 2);
  endtask

  // Units dropped at the head: a retired die, and every page canceled
  task automatic test_drops();
    do_reset();
    die_retired[2] = 1'b1;
    unit_mask[3]   = 2'b00;
    push_one(0, 2);
    push_one(3, 1);
    push_one(1, 0);
    wait_idle("drops", 20000);
    check(command_count == 1, $sformatf("%0d commands with two of three units dropped", command_count));
    check(release_count[0] + release_count[1] + release_count[6] + release_count[7] == 0,
          "dropped unit released a bank");
  endtask

  // Random stalls on the data port cost only their own cycles
  task automatic test_stalls();
    int stalls;
    do_reset();
    stalls = 0;
    fork
      begin
        for (int u = 0; u < UNITS; u++) push_one(u, u % DPC);
      end
      begin
        repeat (30000) begin
          data_ready = ($urandom % 5) != 0;
          if (!data_ready) stalls++;
          tick();
        end
        data_ready = 1'b1;
      end
    join
    wait_idle("stalls", 40000);
    check(command_count == 6, $sformatf("%0d commands for six units under stalls", command_count));
    check(bubbles == 0, $sformatf("%0d idle cycles inside units under stalls", bubbles));
    $display("stalls: %0d stall cycles, %0d commands", stalls, command_count);
  endtask

  // Data waits for its command, and a held command stops only its own data
  task automatic test_command_stall();
    do_reset();
    cmd_ready = 1'b0;
    push_one(0, 0);
    push_one(1, 1);
    tick(600);
    check(cmd_valid === 1'b1, "no command presented while the port is held");
    check(data_commands == 0, "data sent before its command was accepted");
    cmd_ready = 1'b1;
    tick(1);
    cmd_ready = 1'b0;
    tick(5000);
    check(data_commands == 1, $sformatf("%0d commands' data sent with one command accepted", data_commands));
    cmd_ready = 1'b1;
    wait_idle("command stall", 20000);
    check(command_count == 2 && dones.size() == 2, "units lost under a held command port");
  endtask

  // Status matching, stray statuses and the program timer
  task automatic test_status();
    do_reset();

    // A status for a die with nothing outstanding is stray
    inject_status({8'h00, 4'd0, 1'b0, 3'd1});
    tick(6);
    check(strays == 1 && dones.size() == 0, $sformatf("idle-die status: %0d strays, %0d matched", strays, dones.size()));

    // Two program times on one die
    program_time[2] = 200;
    push_one(0, 2);
    wait_idle("first program", 20000);
    program_time[2] = 1234;
    fail_next[2]    = 1'b1;
    push_one(1, 2);
    wait_idle("second program", 20000);
    check(dones.size() == 2, $sformatf("%0d statuses matched, expected 2", dones.size()));
    if (dones.size() == 2) begin
      check(dones[0].charge == 200, $sformatf("charge %0d for a program time of 200 cycles", dones[0].charge));
      check(dones[1].charge - dones[0].charge == 1234 - 200,
            $sformatf("charges %0d and %0d for program times 200 and 1234", dones[0].charge, dones[1].charge));
      check(!dones[0].fail && dones[1].fail, "fail bit of the status not passed on");
    end

    // A wrong id is stray and leaves the program outstanding
    program_time[LAST_DIE] = LONG_PROGRAM;
    push_one(2, LAST_DIE);
    tick(10000);
    check(die_busy[LAST_DIE], "last die not busy while its program runs");
    inject_status({8'h00, 4'(last_id + 5), 1'b0, 3'(LAST_DIE)});
    tick(6);
    check(strays == 2 && dones.size() == 2, "status with a wrong id not dropped");
    check(die_busy[LAST_DIE], "stray status ended the program");

    // Die numbers the channel does not have are stray
    inject_status({8'h00, 4'(last_id), 1'b0, 3'd7});
    tick(6);
    inject_status({8'h00, 4'(last_id), 1'b0, 3'(DPC)});
    tick(6);
    check(strays == 4 && dones.size() == 2, "status of a die the channel lacks not dropped");

    // The timer holds at its largest value
    wait_idle("long program", LONG_PROGRAM + 20000);
    check(dones.size() == 3 && dones[2].charge == CHARGE_MAX,
          $sformatf("charge after a program of %0d cycles is %0d, expected %0d", LONG_PROGRAM,
                    dones.size() == 3 ? dones[2].charge : -1, CHARGE_MAX));

    // A status accepted ahead of the command's last data beat charges 0
    skip_status[0] = 1'b1;
    push_one(3, 0);
    tick(1500);
    check(die_busy[0] && command_count == 4, "no program running for the early status");
    inject_status({8'h00, 4'(last_id), 1'b0, 3'd0});
    tick(6);
    check(dones.size() == 4 && dones[3].charge == 0,
          $sformatf("status ahead of the last beat: %0d matched, charge %0d", dones.size(),
                    dones.size() == 4 ? dones[3].charge : -1));
    wait_idle("early status", 20000);
    check(strays == 4, "stray status around the early status");
  endtask

  // Random units, masks, refused grants, program times and fails, with both
  // channel ports stalling at random
  task automatic test_random(int units);
    int expected_commands;
    int expected_releases;
    int released;
    do_reset();
    expected_commands = 0;
    expected_releases = 0;
    fork
      begin
        for (int n = 0; n < units; n++) begin
          int u;
          u = n % UNITS;
          // A unit number is reused only once its earlier turn has been granted
          forever begin
            bit waiting;
            waiting = 1'b0;
            foreach (pushed[i]) if (pushed[i].unit == u) waiting = 1'b1;
            if (!waiting) break;
            tick();
          end
          unit_mask[u]    = 2'($urandom % 4);
          unit_tag[u][0]  = $urandom % 256;
          unit_tag[u][1]  = $urandom % 256;
          grant_blocks[u] = ($urandom % 8 == 0) ? 1 + $urandom % 3 : 0;
          begin
            int die;
            die = $urandom % DPC;
            program_time[die] = $urandom % 3000;
            fail_next[die]    = ($urandom % 6 == 0);
            if (unit_mask[u] != 2'b00) begin
              expected_commands++;
              expected_releases += unit_mask[u][0] + unit_mask[u][1];
            end
            push_one(u, die);
          end
          tick($urandom % 3000);
        end
      end
      begin
        repeat (units * 1500) begin
          data_ready = ($urandom % 6) != 0;
          cmd_ready  = ($urandom % 3) != 0;
          tick();
        end
        data_ready = 1'b1;
        cmd_ready  = 1'b1;
      end
    join
    data_ready = 1'b1;
    cmd_ready  = 1'b1;
    wait_idle("random units", 200000);
    released = 0;
    for (int b = 0; b < BANKS; b++) released += release_count[b];
    check(command_count == expected_commands,
          $sformatf("random: %0d commands, expected %0d", command_count, expected_commands));
    check(dones.size() == expected_commands,
          $sformatf("random: %0d statuses matched, expected %0d", dones.size(), expected_commands));
    check(released == expected_releases, $sformatf("random: %0d banks released, expected %0d", released, expected_releases));
    check(bubbles == 0, $sformatf("random: %0d idle cycles inside units", bubbles));
    check(strays == 0, $sformatf("random: %0d stray statuses", strays));
    $display("random: %0d units, %0d commands, %0d banks released", units, command_count, released);
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  initial begin
    @(negedge clk);
    test_stream();
    test_queue_order();
    test_command_fields();
    test_blocked_grant();
    test_drops();
    test_stalls();
    test_command_stall();
    test_status();
    test_random(200);
    check(grant_faults == 0, "grants outside the read slot");
    summary("fws_chan_engine_tb");
  end

endmodule
