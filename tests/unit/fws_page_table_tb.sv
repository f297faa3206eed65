// ============================================================================
// fws_page_table_tb.sv   Unit test of staging, close, cancel and grant
// ============================================================================

`timescale 1ns/1ps

module fws_page_table_tb;

  import fws_pkg::*;
  import fws_unit_pkg::*;

  localparam real HALF       = 5.0;
  localparam int  CLOSE_WAIT = 6;

  // --------------------------------------------------------------------------
  // Device under test
  // --------------------------------------------------------------------------

  logic                                  clk = 1'b0;
  logic                                  rst_n;
  logic                                  dirty_valid;
  logic [LPA_W-1:0]                      dirty_lpa;
  logic                                  notice_valid;
  logic [LPA_W-1:0]                      notice_lpa;
  logic                                  idle_expired;
  logic                                  target_valid;
  logic [BANK_W-1:0]                     target_bank;
  logic                                  reserve;
  logic                                  close_window;
  logic                                  revoke;
  logic                                  reserve_at_risk;
  logic                                  start;
  logic [BANK_W-1:0]                     start_bank;
  logic [LPA_W-1:0]                      start_lpa;
  logic [TAG_W-1:0]                      start_tag;
  logic                                  start_avoid;
  logic [DIE_W-1:0]                      start_avoid_die;
  logic                                  start_canceled;
  logic                                  fill_done;
  logic [BANK_W-1:0]                     fill_bank;
  logic [BANKS-1:0]                      page_valid;
  logic                                  close_request;
  logic [NUM_DIES-1:0]                   close_exclude;
  logic [UNIT_W-1:0]                     close_unit;
  logic                                  pick_taken;
  logic [DIE_W-1:0]                      pick_die;
  logic [NUM_DIES-1:0]                   die_available;
  logic [CHANNELS-1:0]                   grant_request;
  logic [CHANNELS-1:0]                   grant_drop;
  logic [CHANNELS-1:0][UNIT_W-1:0]       grant_unit;
  logic [CHANNELS-1:0]                   grant_ok;
  logic [CHANNELS-1:0][1:0]              grant_mask;
  logic [CHANNELS-1:0][1:0][TAG_W-1:0]   grant_tag;
  logic [BANKS-1:0]                      bank_release;
  logic [BANKS-1:0]                      event_valid;
  logic [BANKS-1:0]                      event_cancel;
  logic [BANKS-1:0][TAG_W-1:0]           event_tag;
  logic [BANKS-1:0][DIE_W-1:0]           event_die;
  logic [BANKS-1:0]                      event_take;

  fws_page_table dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .dirty_valid     (dirty_valid),
    .dirty_lpa       (dirty_lpa),
    .notice_valid    (notice_valid),
    .notice_lpa      (notice_lpa),
    .idle_expired    (idle_expired),
    .close_window    (close_window),
    .target_valid    (target_valid),
    .target_bank     (target_bank),
    .reserve         (reserve),
    .revoke          (revoke),
    .reserve_at_risk (reserve_at_risk),
    .start           (start),
    .start_bank      (start_bank),
    .start_lpa       (start_lpa),
    .start_tag       (start_tag),
    .start_avoid     (start_avoid),
    .start_avoid_die (start_avoid_die),
    .start_canceled  (start_canceled),
    .fill_done       (fill_done),
    .fill_bank       (fill_bank),
    .page_valid      (page_valid),
    .close_request   (close_request),
    .close_exclude   (close_exclude),
    .close_unit      (close_unit),
    .pick_taken      (pick_taken),
    .pick_die        (pick_die),
    .die_available   (die_available),
    .grant_request   (grant_request),
    .grant_drop      (grant_drop),
    .grant_unit      (grant_unit),
    .grant_ok        (grant_ok),
    .grant_mask      (grant_mask),
    .grant_tag       (grant_tag),
    .bank_release    (bank_release),
    .event_valid     (event_valid),
    .event_cancel    (event_cancel),
    .event_tag       (event_tag),
    .event_die       (event_die),
    .event_take      (event_take)
  );

  always #(HALF) clk = ~clk;

  // --------------------------------------------------------------------------
  // Bench view of the banks
  // --------------------------------------------------------------------------

  // A bank is busy from its reservation until it is released or its event
  // is taken. The tasks below play the ingress side.
  bit               bank_busy    [BANKS];
  bit               bank_filling [BANKS];
  bit               unit_closed  [UNITS];
  int               unit_die     [UNITS];
  int               target_faults;
  int               close_faults;

  typedef struct {
    int  bank;
    bit  cancel;
    int  tag;
    int  die;
    time at;
  } event_t;

  event_t events [$];

  // Events are taken in the cycle they show, and recorded
  assign event_take = event_valid;

  always @(posedge clk) begin
    if (rst_n) begin
      for (int b = 0; b < BANKS; b++) begin
        if (event_valid[b]) begin
          event_t record;
          record.bank   = b;
          record.cancel = event_cancel[b];
          record.tag    = int'(event_tag[b]);
          record.die    = int'(event_die[b]);
          record.at     = $time;
          events.push_back(record);
          bank_busy[b]    = 1'b0;
          bank_filling[b] = 1'b0;
        end
      end
    end
  end

  // The target is a free bank of a unit that is not closed, and a new unit
  // starts at plane 0. A one-page unit never closes while a descriptor is
  // accepted for its other bank.
  always @(negedge clk) begin
    #1.0;
    if (rst_n && target_valid) begin
      int t;
      t = int'(target_bank);
      if (t >= BANKS || bank_busy[t] || unit_closed[t / 2] || (!bank_busy[t ^ 1] && (t % 2) != 0)) begin
        target_faults++;
        check(1'b0, $sformatf("target bank %0d is not a free bank of an open or empty unit", t));
      end
    end
    if (rst_n && close_request && close_unit < UNITS) begin
      int u;
      u = int'(close_unit);
      if (unit_closed[u] || bank_filling[2 * u] || bank_filling[2 * u + 1]) begin
        close_faults++;
        check(1'b0, $sformatf("close of unit %0d requested while closed or while a bank fills", u));
      end
    end
  end

  // --------------------------------------------------------------------------
  // Ingress side
  // --------------------------------------------------------------------------

  // The ingress opens a close window every other cycle, in which it takes no
  // descriptor
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) close_window <= 1'b0;
    else        close_window <= ~close_window;
  end

  task automatic tick(int cycles = 1);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic idle_inputs();
    dirty_valid     = 1'b0;
    dirty_lpa       = '0;
    idle_expired    = 1'b0;
    reserve         = 1'b0;
    start           = 1'b0;
    start_bank      = '0;
    start_lpa       = '0;
    start_tag       = '0;
    start_avoid     = 1'b0;
    start_avoid_die = '0;
    start_canceled  = 1'b0;
    fill_done       = 1'b0;
    fill_bank       = '0;
    pick_taken      = 1'b0;
    pick_die        = '0;
    die_available   = '1;
    grant_request   = '0;
    grant_drop      = '0;
    grant_unit      = '0;
    bank_release    = '0;
  endtask

  task automatic do_reset();
    rst_n = 1'b0;
    idle_inputs();
    for (int b = 0; b < BANKS; b++) begin
      bank_busy[b]    = 1'b0;
      bank_filling[b] = 1'b0;
    end
    for (int u = 0; u < UNITS; u++) begin
      unit_closed[u] = 1'b0;
      unit_die[u]    = -1;
    end
    events.delete();
    tick(3);
    rst_n = 1'b1;
    tick(2);
  endtask

  // Reserve the bank on offer, which must be expect_bank unless that is -1
  task automatic do_reserve(string where, int expect_bank, output int bank);
    #1.0;
    check(target_valid === 1'b1, $sformatf("%s: no bank on offer", where));
    bank = int'(target_bank);
    if (expect_bank >= 0) begin
      check(bank == expect_bank, $sformatf("%s: bank %0d on offer, expected %0d", where, bank, expect_bank));
    end
    reserve = 1'b1;
    tick();
    reserve = 1'b0;
    bank_busy[bank] = 1'b1;
  endtask

  task automatic do_start(int bank, int lpa, int tag, bit avoid, int avoid_die, bit canceled);
    start           = 1'b1;
    start_bank      = BANK_W'(bank);
    start_lpa       = LPA_W'(lpa);
    start_tag       = TAG_W'(tag);
    start_avoid     = avoid;
    start_avoid_die = DIE_W'(avoid_die);
    start_canceled  = canceled;
    tick();
    start          = 1'b0;
    start_canceled = 1'b0;
    bank_filling[bank] = 1'b1;
  endtask

  task automatic do_fill_done(int bank);
    fill_done = 1'b1;
    fill_bank = BANK_W'(bank);
    tick();
    fill_done = 1'b0;
    bank_filling[bank] = 1'b0;
  endtask

  // One whole page into the bank on offer, with a short fill
  task automatic fill_page(string where, int expect_bank, int lpa, int tag, output int bank,
                           input bit avoid = 1'b0, input int avoid_die = 0);
    do_reserve(where, expect_bank, bank);
    do_start(bank, lpa, tag, avoid, avoid_die, 1'b0);
    check(page_valid[bank] === 1'b1, $sformatf("%s: page in bank %0d not valid after its start", where, bank));
    tick(4);
    do_fill_done(bank);
  endtask

  // --------------------------------------------------------------------------
  // Close, pick and grant
  // --------------------------------------------------------------------------

  task automatic take_close(string where, int unit, logic [NUM_DIES-1:0] expect_exclude, int die,
                            bit expect_revoke);
    int waited;
    waited = 0;
    #1.0;
    while (!(close_request === 1'b1 && int'(close_unit) == unit) && waited < CLOSE_WAIT) begin
      tick();
      #1.0;
      waited++;
    end
    check(close_request === 1'b1 && int'(close_unit) == unit,
          $sformatf("%s: no close request for unit %0d within %0d cycles", where, unit, CLOSE_WAIT));
    check(close_exclude === expect_exclude,
          $sformatf("%s: exclusion %b, expected %b", where, close_exclude, expect_exclude));
    pick_taken = 1'b1;
    pick_die   = DIE_W'(die);
    #1.0;
    check(revoke === expect_revoke, $sformatf("%s: revoke %b at the close, expected %b", where, revoke, expect_revoke));
    if (revoke === 1'b1) begin
      for (int p = 0; p < 2; p++) begin
        if (bank_busy[2 * unit + p] && !page_valid[2 * unit + p]) bank_busy[2 * unit + p] = 1'b0;
      end
    end
    unit_closed[unit] = 1'b1;
    unit_die[unit]    = die;
    tick();
    pick_taken = 1'b0;
  endtask

  task automatic expect_no_close(string where, int unit, int cycles);
    bit seen;
    seen = 1'b0;
    repeat (cycles) begin
      #1.0;
      if (close_request === 1'b1 && int'(close_unit) == unit) seen = 1'b1;
      tick();
    end
    check(!seen, $sformatf("%s: close requested for unit %0d", where, unit));
  endtask

  // One grant attempt by engine k
  task automatic try_grant(string where, int k, int unit, bit drop, output bit ok, output logic [1:0] mask,
                           output int tag0, output int tag1);
    grant_request[k] = 1'b1;
    grant_unit[k]    = UNIT_W'(unit);
    grant_drop[k]    = drop;
    #1.0;
    ok   = grant_ok[k];
    mask = grant_mask[k];
    tag0 = int'(grant_tag[k][0]);
    tag1 = int'(grant_tag[k][1]);
    if (ok) unit_closed[unit] = 1'b0;
    tick();
    grant_request[k] = 1'b0;
    grant_drop[k]    = 1'b0;
  endtask

  task automatic grant_expect(string where, int k, int unit, logic [1:0] expect_mask, int tag0, int tag1);
    bit         ok;
    logic [1:0] mask;
    int         got0;
    int         got1;
    try_grant(where, k, unit, 1'b0, ok, mask, got0, got1);
    check(ok === 1'b1, $sformatf("%s: grant of unit %0d refused", where, unit));
    check(mask === expect_mask, $sformatf("%s: grant mask %b, expected %b", where, mask, expect_mask));
    if (expect_mask[0] && tag0 >= 0) check(got0 == tag0, $sformatf("%s: plane 0 tag %0d, expected %0d", where, got0, tag0));
    if (expect_mask[1] && tag1 >= 0) check(got1 == tag1, $sformatf("%s: plane 1 tag %0d, expected %0d", where, got1, tag1));
  endtask

  task automatic release_unit(int unit);
    bank_release[2 * unit]     = 1'b1;
    bank_release[2 * unit + 1] = 1'b1;
    tick();
    bank_release = '0;
    bank_busy[2 * unit]     = 1'b0;
    bank_busy[2 * unit + 1] = 1'b0;
  endtask

  task automatic notice(int lpa);
    dirty_valid = 1'b1;
    dirty_lpa   = LPA_W'(lpa);
    tick();
    dirty_valid = 1'b0;
  endtask

  function automatic int events_of(int bank, bit cancel);
    int count;
    count = 0;
    foreach (events[i]) begin
      if (events[i].bank == bank && events[i].cancel == cancel) count++;
    end
    return count;
  endfunction

  function automatic int events_of_tag(int tag, bit cancel);
    int count;
    count = 0;
    foreach (events[i]) begin
      if (events[i].tag == tag && events[i].cancel == cancel) count++;
    end
    return count;
  endfunction

  // A two-page unit filled from empty and closed on the given die
  task automatic closed_unit(string where, int lpa0, int lpa1, int tag0, int tag1, int die, output int unit);
    int bank0;
    int bank1;
    fill_page({where, ", plane 0"}, -1, lpa0, tag0, bank0);
    unit = bank0 / 2;
    check(bank0 % 2 == 0, $sformatf("%s: first page of a unit in bank %0d", where, bank0));
    fill_page({where, ", plane 1"}, bank0 ^ 1, lpa1, tag1, bank1);
    take_close(where, unit, '0, die, 1'b0);
  endtask

  // --------------------------------------------------------------------------
  // Tests
  // --------------------------------------------------------------------------

  task automatic test_fill_and_close();
    int bank0;
    int bank1;
    int unit;
    do_reset();
    check(page_valid == '0 && !close_request && !revoke, "page table not empty after reset");

    fill_page("first page", -1, 32'h0000_0100, 1, bank0);
    unit = bank0 / 2;
    check(bank0 % 2 == 0, $sformatf("first page of a unit in bank %0d", bank0));
    expect_no_close("one page, port busy", unit, 10);

    // Its second page goes to the other bank of the same unit
    do_reserve("second page", bank0 ^ 1, bank1);
    do_start(bank1, 32'h0000_0200, 2, 1'b1, 7, 1'b0);
    expect_no_close("second page filling", unit, 6);
    do_fill_done(bank1);
    take_close("two pages", unit, NUM_DIES'(1) << 7, 5, 1'b0);
    expect_no_close("closed unit", unit, 10);

    // Queued: both pages still held and cancelable until the grant
    check(page_valid[bank0] && page_valid[bank1], "queued pages not valid");
    grant_expect("two-page grant", 2, unit, 2'b11, 1, 2);
    check(!page_valid[bank0] && !page_valid[bank1], "granted pages still cancelable");

    // No clear on a granted page
    notice(32'h0000_0100);
    tick(5);
    check(events_of(bank0, 1'b1) == 0 && events_of(bank0, 1'b0) == 0, "a notice acted on a granted page");

    // Both banks stay held until released
    tick(2);
    release_unit(unit);
    tick(2);
    check(events.size() == 0, $sformatf("%0d events from a unit that programmed", events.size()));
  endtask

  task automatic test_single_page_close();
    int bank0;
    int bank1;
    int unit;
    bit ok;
    logic [1:0] mask;
    int t0;
    int t1;
    do_reset();

    // Idle timeout with the other bank free
    fill_page("lone page", -1, 32'h0000_0300, 3, bank0, 1'b1, 9);
    unit = bank0 / 2;
    expect_no_close("lone page before the timeout", unit, 20);
    idle_expired = 1'b1;
    take_close("lone page after the timeout", unit, NUM_DIES'(1) << 9, 4, 1'b0);
    idle_expired = 1'b0;
    tick();
    #1.0;
    check(!(target_valid && int'(target_bank) == (bank0 ^ 1)), "other bank of a closed unit on offer");
    grant_expect("single-plane grant", 0, unit, 2'b01, 3, 0);
    release_unit(unit);

    // Reserved but no descriptor accepted: the close revokes the reservation
    do_reset();
    fill_page("page with a reserved partner", -1, 32'h0000_0400, 4, bank0);
    unit = bank0 / 2;
    do_reserve("reserve the partner", bank0 ^ 1, bank1);
    idle_expired = 1'b1;
    tick(CLOSE_WAIT);
    begin
      int requested;
      int alternations;
      bit last_seen;
      requested    = 0;
      alternations = 0;
      last_seen    = 1'b0;
      for (int c = 0; c < 10; c++) begin
        bit seen;
        #1.0;
        seen = close_request === 1'b1 && int'(close_unit) == unit;
        if (seen) requested++;
        if (c > 0 && seen != last_seen) alternations++;
        last_seen = seen;
        tick();
      end
      check(requested == 5 && alternations == 9,
            $sformatf("unit over a reservation requested its close in %0d of 10 cycles, expected every second", requested));
    end
    take_close("close over a reservation", unit, '0, 6, 1'b1);
    idle_expired = 1'b0;
    tick();
    #1.0;
    check(!(target_valid && int'(target_bank) == bank1), "revoked bank of a closed unit on offer");
    grant_expect("single-plane grant after a revoke", 1, unit, 2'b01, 4, 0);
    release_unit(unit);

    // A descriptor accepted for the other bank keeps the unit open
    do_reset();
    fill_page("page with a filling partner", -1, 32'h0000_0500, 5, bank0);
    unit = bank0 / 2;
    do_reserve("reserve the partner", bank0 ^ 1, bank1);
    do_start(bank1, 32'h0000_0600, 6, 1'b0, 0, 1'b0);
    idle_expired = 1'b1;
    expect_no_close("partner filling, timeout", unit, 40);
    idle_expired = 1'b0;
    tick(2);
    do_fill_done(bank1);
    take_close("partner complete", unit, '0, 2, 1'b0);
    grant_expect("two-plane grant after the wait", 3, unit, 2'b11, 5, 6);
    release_unit(unit);

    // A reservation of the other bank made in the cycle of the idle close
    // must be revoked with it, or the close must wait
    do_reset();
    fill_page("page closing as a reservation is made", -1, 32'h0000_0900, 9, bank0);
    unit = bank0 / 2;
    idle_expired = 1'b1;
    tick(CLOSE_WAIT);
    #1.0;
    check(close_request === 1'b1 && int'(close_unit) == unit && target_valid && int'(target_bank) == (bank0 ^ 1),
          "no close request with the other bank on offer");
    reserve    = 1'b1;
    pick_taken = 1'b1;
    pick_die   = DIE_W'(5);
    #1.0;
    check(revoke === 1'b1 || close_request !== 1'b1,
          "unit closed in the cycle its other bank is reserved, and the reservation is not revoked");
    tick();
    reserve      = 1'b0;
    pick_taken   = 1'b0;
    idle_expired = 1'b0;

    // A close request with no pick taken does not close the unit: the unit
    // still takes its second page, and then programs both planes
    do_reset();
    fill_page("page waiting for a pick", -1, 32'h0000_0700, 7, bank0);
    unit = bank0 / 2;
    idle_expired = 1'b1;
    tick(CLOSE_WAIT);
    begin
      int requested;
      requested = 0;
      repeat (10) begin
        #1.0;
        if (close_request === 1'b1 && int'(close_unit) == unit) requested++;
        tick();
      end
      check(requested == 10, $sformatf("unit waiting for a pick requested it in %0d of 10 cycles", requested));
    end
    idle_expired = 1'b0;
    do_reserve("second page while no die is eligible", bank0 ^ 1, bank1);
    do_start(bank1, 32'h0000_0800, 8, 1'b0, 0, 1'b0);
    tick(2);
    do_fill_done(bank1);
    take_close("unit filled while waiting", unit, '0, 1, 1'b0);
    try_grant("grant after the wait", 0, unit, 1'b0, ok, mask, t0, t1);
    check(ok && mask == 2'b11, $sformatf("unit that waited for its pick granted %b with mask %b", ok, mask));
    release_unit(unit);
  endtask

  // Each place a page can be canceled, one notice each
  task automatic test_cancel();
    int bank0;
    int bank1;
    int unit;
    int first;
    do_reset();

    // Canceled in the ingress before its start
    do_reserve("canceled in the ingress", -1, bank0);
    do_start(bank0, 32'h0000_1000, 10, 1'b0, 0, 1'b1);
    check(!page_valid[bank0], "page canceled in the ingress is valid");
    tick(3);
    do_fill_done(bank0);
    tick(2);
    check(events_of_tag(10, 1'b1) == 1, "no cancel event for a page canceled in the ingress");
    expect_no_close("canceled page", bank0 / 2, 10);
    check(events.size() == 1, "a canceled page gave more than one event");

    // The unit is empty again and takes the next page
    fill_page("page after the canceled one", -1, 32'h0000_1100, 11, bank1);

    // Notice while the page fills: cleared by the third edge after the pin
    do_reserve("filling page", bank1 ^ 1, bank0);
    do_start(bank0, 32'h0000_1200, 12, 1'b0, 0, 1'b0);
    tick(2);
    notice(32'h0000_1200);
    tick(2);
    #1.0;
    check(!page_valid[bank0], "filling page still valid three edges after the notice");
    tick(3);
    do_fill_done(bank0);
    tick(2);
    check(events_of_tag(12, 1'b1) == 1, "no cancel event for a page canceled while filling");
    #1.0;
    check(target_valid && int'(target_bank) == bank0,
          $sformatf("canceled bank %0d not offered to its unit's next page (offer %b, bank %0d)",
                    bank0, target_valid, target_bank));

    // The unit goes on with its other page only, after the timeout
    unit = bank1 / 2;
    idle_expired = 1'b1;
    take_close("unit left with one page", unit, '0, 3, 1'b0);
    idle_expired = 1'b0;
    check(page_valid[bank1], "surviving page lost");

    // Staged and queued page canceled, then granted without it
    notice(32'h0000_1100);
    tick(4);
    check(events_of_tag(11, 1'b1) == 1, "no cancel event for a queued page");
    grant_expect_dropped("all pages canceled", 1, unit);
    tick(2);

    // Staged page of an open unit
    do_reset();
    fill_page("staged page", -1, 32'h0000_1300, 13, bank0);
    notice(32'h0000_1300);
    tick(4);
    check(events_of_tag(13, 1'b1) == 1 && !page_valid[bank0], "staged page of an open unit not canceled");
    #1.0;
    check(target_valid && int'(target_bank) % 2 == 0, "unit of a canceled page not free again");

    // Two pages of one LPA, and two notices in consecutive cycles
    do_reset();
    closed_unit("same LPA twice", 32'h0000_1400, 32'h0000_1400, 14, 15, 8, unit);
    first = events.size();
    notice(32'h0000_1400);
    notice(32'h0000_1400);
    tick(6);
    check(events.size() - first == 2 && events_of_tag(14, 1'b1) == 1 && events_of_tag(15, 1'b1) == 1,
          $sformatf("two pages of one LPA under two notices gave %0d events, expected one each", events.size() - first));
    grant_expect_dropped("both pages canceled", 0, unit);

    // A notice for no page held changes nothing
    do_reset();
    closed_unit("unrelated notice", 32'h0000_1500, 32'h0000_1600, 16, 17, 9, unit);
    notice(32'h0000_1700);
    tick(4);
    check(events.size() == 0, "a notice without a match gave an event");
    grant_expect("unit after an unrelated notice", 2, unit, 2'b11, 16, 17);
    release_unit(unit);
  endtask

  task automatic grant_expect_dropped(string where, int k, int unit);
    bit         ok;
    logic [1:0] mask;
    int         t0;
    int         t1;
    try_grant(where, k, unit, 1'b0, ok, mask, t0, t1);
    check(ok && mask == 2'b00, $sformatf("%s: grant %b mask %b, expected a grant with mask 00", where, ok, mask));
  endtask

  // A notice at the pin in cycle n, a grant requested from cycle n + offset
  task automatic test_notice_against_grant();
    for (int offset = -3; offset <= 4; offset++) begin
      int         unit;
      int         first;
      int         attempts;
      bit         ok;
      logic [1:0] mask;
      logic [1:0] granted_mask;
      int         t0;
      int         t1;
      do_reset();
      closed_unit($sformatf("grant at notice %0d", offset), 32'h0000_2000, 32'h0000_2100, 20, 21, 10, unit);
      first    = events.size();
      attempts = 0;
      granted_mask = 2'bxx;
      fork
        begin
          if (offset < 0) tick(-offset);
          notice(32'h0000_2000);
        end
        begin
          if (offset > 0) tick(offset);
          ok = 1'b0;
          while (!ok && attempts < 4) begin
            try_grant("sweep", 3, unit, 1'b0, ok, mask, t0, t1);
            if (ok) granted_mask = mask;
            attempts++;
          end
        end
      join
      tick(6);
      if (offset <= 1) begin
        check(attempts == 1 && granted_mask == 2'b11,
              $sformatf("notice %0d cycles before the grant: %0d attempts, mask %b, expected the first with 11",
                        offset, attempts, granted_mask));
        check(events.size() == first, $sformatf("notice %0d cycles before the grant canceled a granted page", offset));
      end else if (offset == 2) begin
        check(attempts == 2 && granted_mask == 2'b10,
              $sformatf("notice two cycles before the grant: %0d attempts, mask %b, expected one blocked, then 10",
                        attempts, granted_mask));
        check(events.size() - first == 1 && events_of_tag(20, 1'b1) == 1,
              "notice two cycles before the grant: page not canceled once");
      end else begin
        check(attempts == 1 && granted_mask == 2'b10,
              $sformatf("notice %0d cycles before the grant: %0d attempts, mask %b, expected the first with 10",
                        offset, attempts, granted_mask));
        check(events.size() - first == 1 && events_of_tag(20, 1'b1) == 1,
              $sformatf("notice %0d cycles before the grant: page not canceled once", offset));
      end
      release_unit(unit);
    end
  endtask

  // A notice whose clear falls around the end of the page's fill, and around
  // the close of its unit, must cancel the page exactly once
  task automatic test_cancel_transitions();
    for (int offset = -4; offset <= 3; offset++) begin
      int         bank0;
      int         bank1;
      int         unit;
      bit         ok;
      logic [1:0] mask;
      int         t0;
      int         t1;
      do_reset();
      fill_page($sformatf("fill-end sweep %0d, plane 0", offset), -1, 32'h0000_5000, 50, bank0);
      unit = bank0 / 2;
      do_reserve("fill-end sweep, plane 1", bank0 ^ 1, bank1);
      do_start(bank1, 32'h0000_5100, 51, 1'b0, 0, 1'b0);
      tick(6);
      fork
        begin
          tick(offset + 4);
          notice(32'h0000_5100);
        end
        begin
          tick(4);
          do_fill_done(bank1);
        end
      join
      tick(6);
      check(events_of_tag(51, 1'b1) == 1 && events.size() == 1,
            $sformatf("notice %0d cycles from the fill end: %0d events, expected one cancel", offset, events.size()));
      idle_expired = 1'b1;
      take_close($sformatf("fill-end sweep %0d", offset), unit, '0, 3, 1'b0);
      idle_expired = 1'b0;
      try_grant("fill-end sweep grant", 1, unit, 1'b0, ok, mask, t0, t1);
      check(ok && mask == 2'b01, $sformatf("fill-end sweep %0d: grant %b mask %b, expected plane 0 only", offset, ok, mask));
      release_unit(unit);
    end

    for (int offset = -4; offset <= 3; offset++) begin
      int         unit;
      int         waited;
      bit         ok;
      logic [1:0] mask;
      int         t0;
      int         t1;
      do_reset();
      fill_page($sformatf("close sweep %0d, plane 0", offset), -1, 32'h0000_6000, 60, unit);
      unit = unit / 2;
      do_reserve("close sweep, plane 1", 2 * unit + 1, t0);
      do_start(2 * unit + 1, 32'h0000_6100, 61, 1'b0, 0, 1'b0);
      tick(2);
      do_fill_done(2 * unit + 1);

      // A page canceled ahead of the close leaves a one-page unit, which the
      // idle timeout lets close as well
      idle_expired = 1'b1;
      waited = 0;
      #1.0;
      while (!close_request && waited < CLOSE_WAIT) begin
        tick();
        #1.0;
        waited++;
      end
      fork
        begin
          tick(offset + 4);
          notice(32'h0000_6000);
        end
        begin
          tick(4);
          take_close($sformatf("close sweep %0d", offset), unit, '0, 7, 1'b0);
        end
      join
      idle_expired = 1'b0;
      tick(6);
      check(events_of_tag(60, 1'b1) == 1 && events.size() == 1,
            $sformatf("notice %0d cycles from the close: %0d events, expected one cancel", offset, events.size()));
      try_grant("close sweep grant", 2, unit, 1'b0, ok, mask, t0, t1);
      check(ok && mask == 2'b10 && t1 == 61,
            $sformatf("close sweep %0d: grant %b mask %b, expected plane 1 only", offset, ok, mask));
      release_unit(unit);
    end
  endtask

  // A retired die's queued unit is dropped and its pages come back with the die
  task automatic test_drop_and_release();
    int unit;
    int first;
    bit ok;
    logic [1:0] mask;
    int t0;
    int t1;
    do_reset();
    closed_unit("unit of a retired die", 32'h0000_3000, 32'h0000_3100, 30, 31, 12, unit);
    first = events.size();
    try_grant("drop", 1, unit, 1'b1, ok, mask, t0, t1);
    check(ok, "drop of a queued unit refused");
    tick(3);
    check(events.size() - first == 2, $sformatf("drop gave %0d events, expected 2", events.size() - first));
    foreach (events[i]) begin
      if (i >= first) begin
        check(!events[i].cancel && events[i].die == 12 && (events[i].tag == 30 || events[i].tag == 31),
              $sformatf("drop event of bank %0d: cancel %b die %0d tag %0d", events[i].bank, events[i].cancel,
                        events[i].die, events[i].tag));
      end
    end

    // Released banks take new pages, a new unit at plane 0
    tick(2);
    #1.0;
    check(target_valid === 1'b1, "no bank on offer after the drop");
    closed_unit("unit after the drop", 32'h0000_3200, 32'h0000_3300, 32, 33, 13, unit);
    grant_expect("grant after the drop", 0, unit, 2'b11, 32, 33);
    release_unit(unit);

    // All six units staged, then released one by one
    do_reset();
    for (int u = 0; u < UNITS; u++) begin
      int got;
      closed_unit($sformatf("unit %0d of six", u), 32'h0000_4000 + 2 * u, 32'h0000_4001 + 2 * u,
                  40 + 2 * u, 41 + 2 * u, u, got);
    end
    #1.0;
    check(!target_valid, "bank on offer with every unit staged");
    for (int u = 0; u < UNITS; u++) begin
      grant_expect($sformatf("grant of staged unit %0d", u), u % CHANNELS, u, 2'b11, -1, -1);
    end
    #1.0;
    check(!target_valid, "bank on offer with every unit granted and not released");
    release_unit(3);
    tick();
    #1.0;
    check(target_valid && int'(target_bank) == 6, $sformatf("released unit 3 not on offer (offer %b, bank %0d)",
                                                         target_valid, target_bank));
    check(events.size() == 0, "events from units that programmed");
  endtask

  // --------------------------------------------------------------------------
  // Offer order of the die pick
  // --------------------------------------------------------------------------

  typedef struct {
    int                  unit;
    logic [NUM_DIES-1:0] exclude;
    int                  die;
    bit                  window;
    bit                  revoked;
  } offer_seen_t;

  logic [NUM_DIES-1:0] dies_charged;

  function automatic logic [NUM_DIES-1:0] die_mask(int die);
    return NUM_DIES'(1) << die;
  endfunction

  task automatic offer_reset();
    do_reset();
    die_available = '0;
    dies_charged  = '0;
  endtask

  // One cycle of the arbiter. The given dies are reported available, and a
  // pick is taken for the offered unit on the lowest of them outside its
  // exclusion. The unit is -1 in a cycle without a close request. A die
  // that takes a pick stays unavailable until the next reset, because its
  // charge takes its count below 0.
  task automatic arbiter_cycle(logic [NUM_DIES-1:0] free_dies, output offer_seen_t seen);
    logic [NUM_DIES-1:0] available;
    available     = free_dies & ~dies_charged;
    die_available = available;
    #1.0;
    seen.unit    = (close_request === 1'b1) ? int'(close_unit) : -1;
    seen.exclude = close_exclude;
    seen.die     = -1;
    seen.window  = (close_window === 1'b1);
    seen.revoked = 1'b0;
    if (seen.unit >= 0) begin
      for (int d = NUM_DIES - 1; d >= 0; d--) begin
        if (available[d] && close_exclude[d] === 1'b0) seen.die = d;
      end
    end
    if (seen.die >= 0) begin
      pick_taken = 1'b1;
      pick_die   = DIE_W'(seen.die);
      #1.0;
      seen.revoked = (revoke === 1'b1);
      if (seen.revoked) begin
        for (int p = 0; p < 2; p++) begin
          if (bank_busy[2 * seen.unit + p] && !page_valid[2 * seen.unit + p]) bank_busy[2 * seen.unit + p] = 1'b0;
        end
      end
      unit_closed[seen.unit] = 1'b1;
      unit_die[seen.unit]    = seen.die;
      dies_charged[seen.die] = 1'b1;
    end
    tick();
    pick_taken = 1'b0;
  endtask

  // One arbiter cycle whose offer, exclusion and taken die are all known
  task automatic offer_expect(string rule, logic [NUM_DIES-1:0] free_dies, int expect_unit,
                              logic [NUM_DIES-1:0] expect_exclude, int expect_die);
    offer_seen_t seen;
    arbiter_cycle(free_dies, seen);
    check(seen.unit == expect_unit, $sformatf("%s: offer to unit %0d, expected unit %0d", rule, seen.unit, expect_unit));
    if (expect_unit >= 0 && seen.unit == expect_unit) begin
      check(seen.exclude === expect_exclude,
            $sformatf("%s: unit %0d exclusion %b, expected %b", rule, seen.unit, seen.exclude, expect_exclude));
    end
    check(seen.die == expect_die, $sformatf("%s: pick on die %0d, expected die %0d", rule, seen.die, expect_die));
  endtask

  // Cycles in which the offer must stay on one unit with no pick
  task automatic hold_expect(string rule, logic [NUM_DIES-1:0] free_dies, int expect_unit,
                             logic [NUM_DIES-1:0] expect_exclude, int cycles);
    offer_seen_t seen;
    int          wrong;
    int          first_unit;
    wrong      = 0;
    first_unit = -2;
    for (int c = 0; c < cycles; c++) begin
      arbiter_cycle(free_dies, seen);
      if (seen.unit != expect_unit || seen.exclude !== expect_exclude || seen.die >= 0) begin
        wrong++;
        if (first_unit == -2) first_unit = seen.unit;
      end
    end
    check(wrong == 0,
          $sformatf("%s: offer left unit %0d (exclusion %b, no pick) in %0d of %0d cycles, first to unit %0d",
                    rule, expect_unit, expect_exclude, wrong, cycles, first_unit));
  endtask

  task automatic two_page_unit(string where, int lpa, int tag, output int unit,
                               input bit avoid0 = 1'b0, input int die0 = 0,
                               input bit avoid1 = 1'b0, input int die1 = 0);
    int bank;
    fill_page({where, ", plane 0"}, -1, lpa, tag, bank, avoid0, die0);
    unit = bank / 2;
    check(bank % 2 == 0, $sformatf("%s: first page of a unit in bank %0d", where, bank));
    fill_page({where, ", plane 1"}, bank ^ 1, lpa + 1, tag + 1, bank, avoid1, die1);
  endtask

  task automatic test_offer_age();
    int                  order [4];
    int                  unit;
    int                  older;
    int                  younger;
    int                  youngest;
    int                  single;
    int                  partner;
    int                  bank;
    int                  window_at;
    int                  taken_unit;
    bit                  renumbered;
    offer_seen_t         seen;
    logic [NUM_DIES-1:0] older_mask;

    // Unit 0 is queued first and freed after the next unit fills, so that
    // it comes back younger than a unit with a higher number
    offer_reset();
    die_available = '1;
    closed_unit("age setup", 32'h0000_8000, 32'h0000_8001, 80, 81, 0, unit);
    die_available = '0;
    two_page_unit("age order 0", 32'h0000_8010, 82, order[0]);
    grant_expect("age setup grant", 0, unit, 2'b11, 80, 81);
    release_unit(unit);
    for (int i = 1; i < 4; i++) begin
      two_page_unit($sformatf("age order %0d", i), 32'h0000_8010 + 2 * i, 82 + 2 * i, order[i]);
    end
    renumbered = 1'b0;
    for (int i = 1; i < 4; i++) begin
      if (order[i] < order[i - 1]) renumbered = 1'b1;
    end
    check(renumbered, $sformatf("age setup: units filled in number order %0d %0d %0d %0d",
                                order[0], order[1], order[2], order[3]));

    // Hold with no die available
    hold_expect("hold on the oldest closable unit with no die available", '0, order[0], '0, 16);

    // Every die free: one pick a cycle, oldest first
    taken_unit = -1;
    for (int i = 0; i < 4; i++) begin
      arbiter_cycle('1, seen);
      check(seen.unit == order[i],
            $sformatf("oldest first: pick %0d offered to unit %0d, expected unit %0d (close order %0d %0d %0d %0d)",
                      i, seen.unit, order[i], order[0], order[1], order[2], order[3]));
      check(seen.die >= 0 && seen.exclude === '0,
            $sformatf("oldest first: pick %0d to unit %0d on die %0d, exclusion %b, expected a die and no exclusion",
                      i, seen.unit, seen.die, seen.exclude));
      if (taken_unit >= 0) begin
        check(seen.unit >= 0 && seen.unit != taken_unit,
              $sformatf("taken unit left out: offer to unit %0d after unit %0d took its pick, %0d closable left",
                        seen.unit, taken_unit, 4 - i));
      end
      taken_unit = (seen.die >= 0) ? seen.unit : -1;
    end
    offer_expect("no offer once every closable unit is closed", '1, -1, '0, -1);

    // Oldest unit avoids dies 5 and 7, the younger two die 7
    offer_reset();
    two_page_unit("lending, oldest", 32'h0000_8100, 90, older, 1'b1, 5, 1'b1, 7);
    two_page_unit("lending, younger", 32'h0000_8110, 92, younger, 1'b1, 7);
    two_page_unit("lending, youngest", 32'h0000_8120, 94, youngest, 1'b0, 0, 1'b1, 7);
    older_mask = die_mask(5) | die_mask(7);

    hold_expect("hold while only die 7 is available, which every closable unit excludes",
                die_mask(7), older, older_mask, 16);

    // Die 5 is available from here on, and die 2 frees one cycle later,
    // in the younger unit's offer cycle
    offer_expect("lending, die 5 available: offer chosen in the cycle before still on the oldest unit",
                 die_mask(5), older, older_mask, -1);
    offer_expect("lending: a younger unit offered ahead excludes every die not available at the choice",
                 die_mask(5) | die_mask(2), younger, ~die_mask(5), 5);
    offer_expect("lending: the older unit is offered next and takes die 2, which the younger unit could not take",
                 die_mask(2), older, older_mask, 2);
    offer_expect("lending: the last closable unit, with no older one, excludes only its own die",
                 die_mask(2) | die_mask(3), youngest, die_mask(7), 3);
    offer_expect("lending: no offer once every closable unit is closed", die_mask(3), -1, '0, -1);

    // A one-page unit over the reservation, behind a full unit that
    // avoids die 4
    offer_reset();
    two_page_unit("window, full unit", 32'h0000_8200, 96, unit, 1'b1, 4);
    fill_page("window, one-page unit", -1, 32'h0000_8210, 98, bank);
    single = bank / 2;
    do_reserve("window, reserve the partner", bank ^ 1, partner);
    idle_expired = 1'b1;
    hold_expect("hold on the oldest closable unit with a one-page unit behind it", '0, unit, die_mask(4), 12);

    // Die 4 frees in a window cycle, so the choice made there is for a
    // cycle outside the window, in which the one-page unit cannot close
    if (close_window !== 1'b1) begin
      hold_expect("hold on the oldest closable unit with a one-page unit behind it", '0, unit, die_mask(4), 1);
    end
    check(close_window === 1'b1, "window: setup did not reach a window cycle");

    // Only die 4, which the full unit avoids
    window_at = -1;
    for (int c = 0; c < 4 && window_at < 0; c++) begin
      arbiter_cycle(die_mask(4), seen);
      if (seen.unit == single) begin
        window_at = c;
        check(seen.window,
              $sformatf("window: one-page unit %0d over a reservation offered in cycle %0d, outside a window cycle",
                        single, c));
        check(seen.exclude === ~die_mask(4) && seen.die == 4 && seen.revoked,
              $sformatf("window: one-page unit %0d exclusion %b, die %0d, revoke %b, expected %b, die 4 and a revoke",
                        single, seen.exclude, seen.die, seen.revoked, ~die_mask(4)));
      end else begin
        check(seen.unit == unit && seen.die < 0,
              $sformatf("window: offer in cycle %0d (window %b) to unit %0d with die %0d, expected full unit %0d, no pick",
                        c, seen.window, seen.unit, seen.die, unit));
        check(c == 0 || !seen.window,
              $sformatf("window: one-page unit %0d not offered in window cycle %0d with die 4 available", single, c));
      end
    end
    check(window_at == 2,
          $sformatf("window: one-page unit %0d offered in cycle %0d of 4, expected cycle 2, the next window cycle",
                    single, window_at));
    offer_expect("window: taken unit left out, full unit offered next", die_mask(4), unit, die_mask(4), -1);
    offer_expect("window: full unit takes die 1", die_mask(1), unit, die_mask(4), 1);
    idle_expired = 1'b0;
    die_available = '1;
  endtask

  // --------------------------------------------------------------------------
  // Random traffic with page outcome checks
  // --------------------------------------------------------------------------

  // Every page started must end exactly once: granted, canceled or dropped.
  // A page held when a notice with its LPA was at the pin in cycle n is
  // canceled unless its unit was granted by cycle n + 1, and a grant in cycle
  // n + 2 is refused.
  typedef struct {
    int  bank;
    int  lpa;
    bit  avoid;
    int  avoid_die;
    bit  canceled_at_start;
    int  start_cycle;
    int  notice_cycle;
    int  grant_cycle;
    bit  drop_expected;
    int  die;
    int  outcomes;
    bit  granted;
    bit  canceled;
    bit  dropped;
  } page_t;

  typedef struct {
    int unit;
    int die;
  } queued_t;

  page_t   pages        [int];
  int      bank_page    [BANKS];
  queued_t chan_queue   [CHANNELS][$];
  int      release_at   [BANKS];
  int      unit_pages   [UNITS][2];
  int      cyc;
  int      events_seen;
  int      notice_at    [int];

  task automatic random_cycle(bit traffic, bit drain);
    int reserved_now;
    int grant_units [CHANNELS];

    idle_inputs();
    reserved_now = -1;

    // Notices on a small LPA pool, so pages of one LPA meet
    if (traffic && $urandom % 20 == 0) begin
      dirty_valid = 1'b1;
      dirty_lpa   = LPA_W'(32'h7000 + $urandom % 6);
    end

    // Ingress: one reservation, one page filling
    idle_expired = drain ? 1'b1 : random_idle;
    if (traffic && res_bank < 0 && target_valid && $urandom % 2 == 0) begin
      reserve      = 1'b1;
      reserved_now = int'(target_bank);
    end
    if (traffic && res_bank >= 0 && fill_bank_tb < 0 && $urandom % 3 == 0
        && !(reserve_at_risk && close_window)) begin
      page_t page;
      start           = 1'b1;
      start_bank      = BANK_W'(res_bank);
      page.bank       = res_bank;
      page.lpa        = 32'h7000 + $urandom % 6;
      page.avoid      = ($urandom % 5 == 0);
      page.avoid_die  = $urandom % NUM_DIES;
      page.canceled_at_start = ($urandom % 20 == 0);
      page.start_cycle  = cyc;
      page.notice_cycle = -1;
      page.grant_cycle  = -1;
      page.drop_expected = 1'b0;
      page.die      = -1;
      page.outcomes = 0;
      page.granted  = 1'b0;
      page.canceled = 1'b0;
      page.dropped  = 1'b0;
      start_lpa       = LPA_W'(page.lpa);
      start_tag       = TAG_W'(next_tag);
      start_avoid     = page.avoid;
      start_avoid_die = DIE_W'(page.avoid_die);
      start_canceled  = page.canceled_at_start;
      pages[next_tag] = page;
      bank_page[res_bank] = next_tag;
      fill_bank_tb = res_bank;
      fill_left    = 1 + $urandom % 30;
      next_tag     = next_tag + 1;
    end else if (fill_bank_tb >= 0) begin
      fill_left--;
      if (fill_left == 0) begin
        fill_done = 1'b1;
        fill_bank = BANK_W'(fill_bank_tb);
      end
    end

    // A page started in this cycle or earlier meets this cycle's notice
    if (dirty_valid) begin
      notice_at[cyc] = int'(dirty_lpa);
      foreach (pages[t]) begin
        if (pages[t].lpa == int'(dirty_lpa) && pages[t].start_cycle <= cyc && pages[t].notice_cycle < 0
            && pages[t].outcomes == 0 && pages[t].grant_cycle < 0) begin
          pages[t].notice_cycle = cyc;
        end
      end
    end

    // Engines: the head of each channel queue asks for its grant
    for (int k = 0; k < CHANNELS; k++) begin
      grant_units[k] = -1;
      if (chan_queue[k].size() > 0 && (drain || $urandom % 4 == 0)) begin
        grant_request[k] = 1'b1;
        grant_unit[k]    = UNIT_W'(chan_queue[k][0].unit);
        grant_drop[k]    = !drain && ($urandom % 20 == 0);
        grant_units[k]   = chan_queue[k][0].unit;
      end
    end

    // Banks whose last word is read
    for (int b = 0; b < BANKS; b++) begin
      if (release_at[b] == cyc) bank_release[b] = 1'b1;
    end

    // Close: the arbiter takes a pick on a die outside the exclusion
    #1.0;
    if (close_request === 1'b1 && (drain || $urandom % 3 != 0)) begin
      int u;
      int die;
      logic [NUM_DIES-1:0] expect_exclude;
      u = int'(close_unit);
      expect_exclude = '0;
      for (int p = 0; p < 2; p++) begin
        int t;
        t = bank_page[2 * u + p];
        if (t >= 0 && pages.exists(t) && pages[t].avoid && !bank_filling[2 * u + p]) begin
          expect_exclude[pages[t].avoid_die] = 1'b1;
        end
      end
      check(close_exclude === expect_exclude,
            $sformatf("random cycle %0d: unit %0d exclusion %b, expected %b", cyc, u, close_exclude, expect_exclude));
      die = $urandom % NUM_DIES;
      for (int tries = 0; tries < NUM_DIES && close_exclude[die]; tries++) die = (die + 1) % NUM_DIES;
      if (!close_exclude[die]) begin
        pick_taken = 1'b1;
        pick_die   = DIE_W'(die);
        #1.0;
        check(revoke === (res_bank >= 0 && res_bank / 2 == u && !reserve),
              $sformatf("random cycle %0d: revoke %b at the close of unit %0d, reservation %0d", cyc, revoke, u, res_bank));
        check(!(revoke && start),
              $sformatf("random cycle %0d: a reservation revoked in the cycle its descriptor starts", cyc));
        if (revoke === 1'b1) begin
          bank_busy[res_bank] = 1'b0;
          res_bank = -1;
        end
        unit_closed[u] = 1'b1;
        unit_die[u]    = die;
        for (int p = 0; p < 2; p++) unit_pages[u][p] = bank_page[2 * u + p];
        begin
          queued_t entry;
          entry.unit = u;
          entry.die  = die;
          chan_queue[die % CHANNELS].push_back(entry);
        end
      end
    end
    #1.0;

    // Grants, against the pages that a notice can no longer cancel
    for (int k = 0; k < CHANNELS; k++) begin
      if (grant_units[k] >= 0) begin
        int         u;
        bit         blocked;
        logic [1:0] expect_mask;
        u = grant_units[k];
        blocked     = 1'b0;
        expect_mask = '0;
        for (int p = 0; p < 2; p++) begin
          int t;
          t = unit_pages[u][p];
          if (t >= 0 && pages.exists(t) && pages[t].outcomes == 0 && !pages[t].canceled_at_start) begin
            // A notice two cycles back blocks the grant if the page was still
            // valid at its compare, which a notice before that ends
            if (notice_at.exists(cyc - 2) && notice_at[cyc - 2] == pages[t].lpa && pages[t].start_cycle <= cyc - 2
                && pages[t].notice_cycle >= cyc - 3) blocked = 1'b1;
            if (pages[t].notice_cycle < 0 || pages[t].notice_cycle > cyc - 2) expect_mask[p] = 1'b1;
          end
        end
        check(grant_ok[k] === !blocked,
              $sformatf("random cycle %0d: grant of unit %0d %b, a match registered this cycle %b", cyc, u, grant_ok[k], blocked));
        if (grant_ok[k] === 1'b1) begin
          check(grant_mask[k] === expect_mask,
                $sformatf("random cycle %0d: grant mask %b of unit %0d, expected %b", cyc, grant_mask[k], u, expect_mask));
          for (int p = 0; p < 2; p++) begin
            int t;
            t = unit_pages[u][p];
            if (expect_mask[p] && grant_mask[k][p]) begin
              check(int'(grant_tag[k][p]) == t % 256, $sformatf("random cycle %0d: grant tag %0d, expected %0d",
                                                                cyc, grant_tag[k][p], t));
              if (grant_drop[k]) begin
                pages[t].drop_expected = 1'b1;
                pages[t].die           = unit_die[u];
                pages[t].grant_cycle   = cyc;
              end else begin
                pages[t].granted     = 1'b1;
                pages[t].grant_cycle = cyc;
                pages[t].outcomes++;
                release_at[2 * u + p] = cyc + 5 + $urandom % 60;
              end
            end
          end
          void'(chan_queue[k].pop_front());
          unit_closed[u] = 1'b0;
        end
      end
    end

    @(negedge clk);
    cyc++;

    // State after the edge
    if (reserved_now >= 0) begin
      res_bank = reserved_now;
      bank_busy[reserved_now] = 1'b1;
    end
    if (start) begin
      bank_filling[int'(start_bank)] = 1'b1;
    end
    if (fill_done) begin
      bank_filling[fill_bank_tb] = 1'b0;
      fill_bank_tb = -1;
    end
    if (start && int'(start_bank) == res_bank) res_bank = -1;
    for (int b = 0; b < BANKS; b++) begin
      if (bank_release[b]) begin
        bank_busy[b]  = 1'b0;
        bank_page[b]  = -1;
        release_at[b] = -1;
      end
    end

    // Events taken at the edge: each one page's only outcome
    while (events_seen < events.size()) begin
      event_t e;
      int     t;
      e = events[events_seen];
      events_seen++;
      t = bank_page[e.bank];
      check(t >= 0 && pages.exists(t) && e.tag == t % 256,
            $sformatf("random cycle %0d: event on bank %0d with tag %0d, page %0d there", cyc, e.bank, e.tag, t));
      if (t >= 0 && pages.exists(t)) begin
        pages[t].outcomes++;
        if (e.cancel) begin
          pages[t].canceled = 1'b1;
          check(pages[t].canceled_at_start || pages[t].notice_cycle >= 0,
                $sformatf("random cycle %0d: page %0d canceled with no notice", cyc, t));
        end else begin
          pages[t].dropped = 1'b1;
          check(pages[t].drop_expected && e.die == pages[t].die,
                $sformatf("random cycle %0d: page %0d dropped (die %0d) without a drop of its unit", cyc, t, e.die));
        end
        bank_page[e.bank] = -1;
      end
    end
  endtask

  int  res_bank;
  int  fill_bank_tb;
  int  fill_left;
  int  next_tag;
  bit  random_idle;

  task automatic test_random(int cycles);
    int unresolved;
    int granted_count;
    int canceled_count;
    int dropped_count;
    do_reset();
    pages.delete();
    for (int b = 0; b < BANKS; b++) begin
      bank_page[b]  = -1;
      release_at[b] = -1;
    end
    for (int k = 0; k < CHANNELS; k++) chan_queue[k].delete();
    for (int u = 0; u < UNITS; u++) begin
      unit_pages[u][0] = -1;
      unit_pages[u][1] = -1;
    end
    notice_at.delete();
    res_bank     = -1;
    fill_bank_tb = -1;
    fill_left    = 0;
    next_tag     = 0;
    random_idle  = 1'b0;
    cyc          = 0;
    events_seen  = 0;

    for (int i = 0; i < cycles; i++) begin
      if (i % 300 == 0) random_idle = ($urandom % 3 == 0);
      random_cycle(1'b1, 1'b0);
    end

    // Drain: no new page, every unit closes, is granted and released
    for (int i = 0; i < 3000; i++) random_cycle(1'b0, 1'b1);

    unresolved     = 0;
    granted_count  = 0;
    canceled_count = 0;
    dropped_count  = 0;
    foreach (pages[t]) begin
      if (pages[t].outcomes != 1) begin
        unresolved++;
        check(1'b0, $sformatf("page %0d (bank %0d, started in cycle %0d) has %0d outcomes",
                              t, pages[t].bank, pages[t].start_cycle, pages[t].outcomes));
      end
      if (pages[t].notice_cycle >= 0 && !pages[t].canceled) begin
        check((pages[t].granted || pages[t].dropped) && pages[t].grant_cycle <= pages[t].notice_cycle + 1,
              $sformatf("page %0d not canceled by the notice of cycle %0d (granted %b, dropped %b in cycle %0d)",
                        t, pages[t].notice_cycle, pages[t].granted, pages[t].dropped, pages[t].grant_cycle));
      end
      granted_count  += pages[t].granted;
      canceled_count += pages[t].canceled;
      dropped_count  += pages[t].dropped;
    end
    check(unresolved == 0, $sformatf("%0d pages without exactly one outcome", unresolved));
    $display("random: %0d pages, %0d granted, %0d canceled, %0d dropped", pages.size(), granted_count,
             canceled_count, dropped_count);
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  initial begin
    int random_cycles;
    if (!$value$plusargs("cycles=%d", random_cycles)) random_cycles = 100000;
    target_faults = 0;
    close_faults  = 0;
    @(negedge clk);
    test_fill_and_close();
    test_single_page_close();
    test_cancel();
    test_notice_against_grant();
    test_cancel_transitions();
    test_drop_and_release();
    test_offer_age();
    test_random(random_cycles);
    check(target_faults == 0, $sformatf("%0d cycles with a wrong bank on offer", target_faults));
    check(close_faults == 0, $sformatf("%0d cycles with a forbidden close request", close_faults));
    summary("fws_page_table_tb");
  end

endmodule
