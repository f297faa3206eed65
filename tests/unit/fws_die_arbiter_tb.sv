// ============================================================================
// fws_die_arbiter_tb.sv   Unit test of the die pick
// ============================================================================

`timescale 1ns/1ps

module fws_die_arbiter_tb;

  import fws_pkg::*;
  import fws_unit_pkg::*;

  localparam real HALF = 5.0;

  // --------------------------------------------------------------------------
  // Device under test
  // --------------------------------------------------------------------------

  logic                                  clk = 1'b0;
  logic                                  rst_n;
  logic [7:0]                            token_rate;
  logic [TOKEN_W-2:0]                    token_cap;
  logic [CHARGE_W-1:0]                   charge_init;
  logic [NUM_DIES-1:0]                   die_load;
  logic [NUM_DIES-1:0]                   die_enabled;
  logic [NUM_DIES-1:0]                   die_retired;
  logic [CHANNELS-1:0]                   queue_room;
  logic [CHANNELS-1:0]                   queue_empty;
  logic [NUM_DIES-1:0]                   exclude;
  logic                                  take_request;
  logic [UNIT_W-1:0]                     take_unit;
  logic [CHANNELS-1:0]                   charge_valid;
  logic [CHANNELS-1:0][LOCAL_DIE_W-1:0]  charge_die;
  logic [CHANNELS-1:0][CHARGE_W-1:0]     charge_value;
  logic                                  pick_taken;
  logic [DIE_W-1:0]                      pick_die;
  logic [CHANNELS-1:0]                   push;
  logic [UNIT_W-1:0]                     push_unit;
  logic [LOCAL_DIE_W-1:0]                push_die;
  logic [NUM_DIES-1:0][TOKEN_W-1:0]      tokens;
  logic [NUM_DIES-1:0][CHARGE_W-1:0]     charge;

  fws_die_arbiter dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .token_rate   (token_rate),
    .token_cap    (token_cap),
    .charge_init  (charge_init),
    .die_load     (die_load),
    .die_enabled  (die_enabled),
    .die_retired  (die_retired),
    .queue_room   (queue_room),
    .queue_empty  (queue_empty),
    .exclude      (exclude),
    .take_request (take_request),
    .take_unit    (take_unit),
    .charge_valid (charge_valid),
    .charge_die   (charge_die),
    .charge_value (charge_value),
    .pick_taken   (pick_taken),
    .pick_die     (pick_die),
    .push         (push),
    .push_unit    (push_unit),
    .push_die     (push_die),
    .tokens       (tokens),
    .charge       (charge)
  );

  always #(HALF) clk = ~clk;

  // --------------------------------------------------------------------------
  // Reference model
  // --------------------------------------------------------------------------

  // State as the specification defines it. The pointer resets to the last
  // die, so die 0 is the first pick after a reset.
  int model_tokens [NUM_DIES];
  int model_charge [NUM_DIES];
  bit model_loaded [NUM_DIES];
  int model_pointer;

  // Filled by predict(), used by the checks and by commit()
  bit model_any;
  int model_pick;
  bit model_taken;
  bit model_eligible [NUM_DIES];

  // Channel queues as the engines hold them. A taken pick's unit is on its
  // way to the queue for one cycle, and a queue held full stands for an
  // engine whose two entries are taken.
  int                  occupancy    [CHANNELS];
  int                  in_flight    [CHANNELS];
  logic [CHANNELS-1:0] queue_full;
  int                  pop_percent;
  bit                  queue_model;
  int                  flight_unit;
  int                  flight_die;
  bit                  flight_valid;

  // TOKEN_RATE and TOKEN_CAP take effect a cycle after they change, and
  // start from 0 after a reset
  int rate_value;
  int cap_value;
  int taken_total;

  function automatic void model_reset();
    for (int d = 0; d < NUM_DIES; d++) begin
      model_tokens[d] = 0;
      model_charge[d] = 0;
      model_loaded[d] = 1'b0;
    end
    model_pointer = NUM_DIES - 1;
    rate_value    = 0;
    cap_value     = 0;
    for (int c = 0; c < CHANNELS; c++) begin
      occupancy[c] = 0;
      in_flight[c] = 0;
    end
    flight_valid = 1'b0;
  endfunction

  // A channel has room while fewer than two units are in or bound for its queue
  function automatic bit channel_room(int c);
    if (!queue_model) return queue_room[c];
    return !queue_full[c] && occupancy[c] + in_flight[c] < 2;
  endfunction

  function automatic void drive_queues();
    if (!queue_model) return;
    for (int c = 0; c < CHANNELS; c++) begin
      queue_room[c]  = !queue_full[c] && occupancy[c] < 2;
      queue_empty[c] = !queue_full[c] && occupancy[c] == 0;
    end
  endfunction

  function automatic int to_signed20(logic [TOKEN_W-1:0] value);
    return int'($signed(value));
  endfunction

  function automatic bit die_eligible(int d);
    return die_enabled[d]
        && !die_retired[d]
        && model_tokens[d] >= 0
        && channel_room(d % CHANNELS)
        && !exclude[d];
  endfunction

  // Pick for the inputs now applied, from the model state
  function automatic void predict();
    model_any  = 1'b0;
    model_pick = -1;
    for (int d = 0; d < NUM_DIES; d++) begin
      model_eligible[d] = die_eligible(d);
      model_any |= model_eligible[d];
    end
    if (model_any) begin
      for (int step = 1; step <= NUM_DIES; step++) begin
        int d;
        d = (model_pointer + step) % NUM_DIES;
        if (model_eligible[d] && model_pick < 0) begin
          model_pick = d;
        end
      end
    end
    model_taken = model_any && take_request;
  endfunction

  function automatic void check_pick(string where);
    check(pick_taken === model_taken,
          $sformatf("%s: pick_taken %b, expected %b", where, pick_taken, model_taken));
    if (model_taken) begin
      check(int'(pick_die) === model_pick,
            $sformatf("%s: pick %0d, expected %0d (pointer %0d)", where, pick_die, model_pick, model_pointer));
    end
  endfunction

  // Next state at the coming edge
  function automatic void commit();
    for (int d = 0; d < NUM_DIES; d++) begin
      int refill;
      refill = model_tokens[d] + rate_value;
      if (refill > cap_value) begin
        refill = cap_value;
      end
      if (die_load[d]) begin
        model_tokens[d] = 0;
      end else if (model_taken && d == model_pick) begin
        model_tokens[d] = refill - model_charge[d];
      end else begin
        model_tokens[d] = refill;
      end
    end
    for (int d = 0; d < NUM_DIES; d++) begin
      int channel;
      channel = d % CHANNELS;
      if (die_load[d]) begin
        model_charge[d] = int'(charge_init);
        model_loaded[d] = 1'b1;
      end else if (charge_valid[channel] && int'(charge_die[channel]) == d / CHANNELS) begin
        model_charge[d] = int'(charge_value[channel]);
      end
    end
    if (model_taken) begin
      model_pointer = model_pick;
      taken_total++;
    end
    rate_value = int'(token_rate);
    cap_value  = int'(token_cap);

    // The unit in flight lands, the engine may pop one, and a new pick leaves
    for (int c = 0; c < CHANNELS; c++) begin
      int pop;
      pop = (occupancy[c] > 0 && ($urandom % 100) < pop_percent) ? 1 : 0;
      occupancy[c] = occupancy[c] + in_flight[c] - pop;
      check(occupancy[c] <= 2, $sformatf("queue of channel %0d overflows", c));
      in_flight[c] = (model_taken && model_pick % CHANNELS == c) ? 1 : 0;
    end
    flight_valid = model_taken;
    flight_unit  = int'(take_unit);
    flight_die   = model_pick;
  endfunction

  // The push of the last cycle's pick, registered on its way to the engines
  function automatic void check_push(string where);
    for (int c = 0; c < CHANNELS; c++) begin
      check(push[c] === (flight_valid && flight_die % CHANNELS == c),
            $sformatf("%s: push of channel %0d is %b", where, c, push[c]));
    end
    if (flight_valid) begin
      check(int'(push_unit) == flight_unit && int'(push_die) == flight_die / CHANNELS,
            $sformatf("%s: push of unit %0d local die %0d, expected unit %0d die %0d", where,
                      push_unit, push_die, flight_unit, flight_die / CHANNELS));
    end
  endfunction

  // Counts and charges have no specified value before the die's first load
  function automatic void check_state(string where);
    for (int d = 0; d < NUM_DIES; d++) begin
      if (!model_loaded[d]) continue;
      check(to_signed20(tokens[d]) === model_tokens[d] && !$isunknown(tokens[d]),
            $sformatf("%s: die %0d tokens %0d, expected %0d", where, d, to_signed20(tokens[d]), model_tokens[d]));
      check(int'(charge[d]) === model_charge[d] && !$isunknown(charge[d]),
            $sformatf("%s: die %0d charge %0d, expected %0d", where, d, charge[d], model_charge[d]));
    end
  endfunction

  // --------------------------------------------------------------------------
  // Cycle driver
  // --------------------------------------------------------------------------

  // Inputs change half a cycle before the edge. The pick is compared just
  // before the edge and the registers just after it.
  task automatic step(string where);
    drive_queues();
    #(HALF - 1.0);
    predict();
    check_pick(where);
    commit();
    @(posedge clk);
    #1.0;
    check_state(where);
    if (queue_model) check_push(where);
    @(negedge clk);
  endtask

  task automatic idle_inputs();
    die_load     = '0;
    take_request = 1'b0;
    take_unit    = UNIT_W'($urandom % UNITS);
    charge_valid = '0;
    charge_die   = '0;
    charge_value = '0;
  endtask

  task automatic do_reset();
    rst_n        = 1'b0;
    token_rate   = 8'd1;
    token_cap    = 19'd16384;
    charge_init  = CHARGE_W'(4096);
    die_enabled  = '0;
    die_retired  = '0;
    queue_room   = '1;
    queue_empty  = '1;
    queue_full   = '0;
    queue_model  = 1'b1;
    pop_percent  = 100;
    exclude      = '0;
    idle_inputs();
    model_reset();
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    rate_value = int'(token_rate);
    cap_value  = int'(token_cap);
  endtask

  // Load every die and enable it, as firmware does after a core reset
  task automatic load_all(logic [CHARGE_W-1:0] init);
    charge_init = init;
    die_load    = '1;
    step("load");
    die_load    = '0;
    die_enabled = '1;
  endtask

  // Steer the pointer to a die by taking a pick with only that die eligible
  task automatic aim_pointer(int die);
    logic [NUM_DIES-1:0] saved;
    saved        = exclude;
    exclude      = ~(NUM_DIES'(1) << die);
    take_request = 1'b1;
    step($sformatf("aim at %0d", die));
    check(model_pointer == die, $sformatf("pointer aimed at %0d is %0d", die, model_pointer));
    take_request = 1'b0;
    exclude      = saved;
  endtask

  task automatic take_one(string where, output int die);
    take_request = 1'b1;
    step(where);
    take_request = 1'b0;
    die = model_taken ? model_pick : -1;
  endtask

  // --------------------------------------------------------------------------
  // Directed tests
  // --------------------------------------------------------------------------

  task automatic test_reset_state();
    do_reset();
    take_request = 1'b1;
    repeat (4) step("disabled after reset");
    check(taken_total == 0, "a die was picked before any load");
    take_request = 1'b0;
  endtask

  task automatic test_load();
    do_reset();
    repeat (20) step("refill before load");
    load_all(CHARGE_W'(777));
    check(model_tokens[0] == 0 && to_signed20(tokens[0]) == 0, "load sets the count to 0");
    check(charge[5] == CHARGE_W'(777), "load sets the charge to the initial charge");
    step("after load");
  endtask

  // Units closed every 1,026 cycles against picks offered every cycle
  task automatic test_spread();
    int channel_units [CHANNELS];
    int previous;
    int die;
    do_reset();
    token_rate = 8'd8;
    load_all(CHARGE_W'(100));
    previous = -1;
    for (int c = 0; c < CHANNELS; c++) channel_units[c] = 0;
    for (int unit = 0; unit < 64; unit++) begin
      repeat (1025) step("between units");
      take_one("unit close", die);
      check(die >= 0, "no pick at a unit close with every die eligible");
      if (die >= 0) begin
        channel_units[die % CHANNELS]++;
        if (previous >= 0) begin
          check(die == (previous + 1) % NUM_DIES,
                $sformatf("unit %0d took die %0d after die %0d", unit, die, previous));
          check(die % CHANNELS != previous % CHANNELS,
                $sformatf("units %0d and %0d on one channel", unit - 1, unit));
        end
        previous = die;
      end
    end
    for (int c = 0; c < CHANNELS; c++) begin
      check(channel_units[c] == 16,
            $sformatf("channel %0d got %0d of 64 units", c, channel_units[c]));
    end
  endtask

  // Each cause of ineligibility alone, on die 6 with the pointer at die 5
  task automatic test_eligibility();
    int die;
    do_reset();
    token_rate = 8'd4;
    load_all(CHARGE_W'(10));
    repeat (10) step("settle");

    aim_pointer(5);
    take_one("all eligible", die);
    check(die == 6, $sformatf("pick after 5 is %0d, expected 6", die));

    aim_pointer(5);
    die_enabled[6] = 1'b0;
    take_one("die 6 disabled", die);
    check(die == 7, $sformatf("disabled die 6: pick %0d, expected 7", die));
    die_enabled[6] = 1'b1;

    aim_pointer(5);
    die_retired[6] = 1'b1;
    take_one("die 6 retired", die);
    check(die == 7, $sformatf("retired die 6: pick %0d, expected 7", die));
    die_retired[6] = 1'b0;

    aim_pointer(5);
    exclude[6] = 1'b1;
    take_one("die 6 excluded", die);
    check(die == 7, $sformatf("excluded die 6: pick %0d, expected 7", die));
    exclude = '0;

    // Channel 2 holds dies 2, 6, 10 and 14
    aim_pointer(5);
    queue_full[2] = 1'b1;
    take_one("channel 2 full", die);
    check(die == 7, $sformatf("full channel 2: pick %0d, expected 7", die));
    aim_pointer(9);
    take_one("channel 2 full", die);
    check(die == 11, $sformatf("full channel 2: pick %0d, expected 11", die));
    queue_full[2] = 1'b0;

    // Wrap from the last die to die 0
    aim_pointer(NUM_DIES - 1);
    take_one("wrap", die);
    check(die == 0, $sformatf("pick after die %0d is %0d, expected 0", NUM_DIES - 1, die));

    // With one die left, the pointer's own die is picked again
    aim_pointer(9);
    exclude = ~(NUM_DIES'(1) << 9);
    take_one("only the last die", die);
    check(die == 9, $sformatf("only die 9 eligible: pick %0d", die));
    exclude = '0;

    // Nothing eligible: no pick, and the pointer stays
    aim_pointer(3);
    queue_full = '1;
    repeat (3) begin
      take_one("no queue room", die);
      check(die < 0, "a pick with no queue room anywhere");
    end
    queue_full = '0;
    take_one("room again", die);
    check(die == 4, $sformatf("pointer moved without a taken pick: pick %0d, expected 4", die));
  endtask

  // A negative count blocks the die until the refill brings it back to 0
  task automatic test_tokens();
    int die;
    int blocked;
    do_reset();
    token_rate = 8'd3;
    token_cap  = 19'd100;
    load_all(CHARGE_W'(50));
    repeat (40) step("refill to the cap");
    check(model_tokens[0] == 100 && to_signed20(tokens[0]) == 100, "count held at the cap");

    // Refill and charge in the same cycle
    charge_valid[1] = 1'b1;
    charge_die[1]   = 3'd1;
    charge_value[1] = CHARGE_W'(160);
    step("measured charge of die 5");
    idle_inputs();
    check(charge[5] == CHARGE_W'(160), "charge of die 5 from its channel's timer");
    check(charge[1] == CHARGE_W'(50) && charge[9] == CHARGE_W'(50), "charge of another die on channel 1 changed");
    aim_pointer(4);
    check(to_signed20(tokens[4]) == 50, $sformatf("die 4 after its pick: %0d, expected 100 - 50", to_signed20(tokens[4])));
    exclude = ~(NUM_DIES'(1) << 5);
    take_one("pick die 5", die);
    check(die == 5, "die 5 not picked");
    check(to_signed20(tokens[5]) == -60, $sformatf("die 5 after its pick: %0d, expected 100 - 160", to_signed20(tokens[5])));

    // The next cycle's pick sees the charge: die 5 waits 20 cycles
    take_request = 1'b1;
    blocked = 0;
    forever begin
      step("die 5 negative");
      if (model_taken || blocked >= 40) break;
      blocked++;
    end
    take_request = 1'b0;
    check(blocked == 20, $sformatf("die 5 blocked %0d cycles, expected 20 (count -60 at 3 a cycle)", blocked));
    exclude = '0;

    // No refill at a rate of 0
    token_rate = 8'd0;
    repeat (5) step("rate 0");
    check(to_signed20(tokens[5]) == model_tokens[5], "count changed at rate 0");
  endtask

  // --------------------------------------------------------------------------
  // Vectors of the transaction model
  // --------------------------------------------------------------------------

  // One line a cycle from the first cycle after reset, fields from the most
  // significant end as the vector file's header lists them
  localparam int DIE_DIGITS  = NUM_DIES / 4;
  localparam int VEC_DIGITS  = 3 + 4 * DIE_DIGITS + 4 + 20 + 2 + 5 + 5 + 1 + 1 + 2 + 10 * NUM_DIES;
  localparam int VEC_W       = 4 * VEC_DIGITS;
  localparam int VEC_LINES   = 20000;

  logic [VEC_W-1:0] vectors [VEC_LINES];

  function automatic logic [63:0] field(logic [VEC_W-1:0] line, inout int top, input int digits);
    logic [63:0] value;
    value = '0;
    for (int bit_index = 0; bit_index < 4 * digits; bit_index++) begin
      value[4 * digits - 1 - bit_index] = line[top - bit_index];
    end
    top -= 4 * digits;
    return value;
  endfunction

  task automatic test_vectors(string path);
    int    file;
    int    size;
    int    lines;
    string header;
    file = $fopen(path, "r");
    check(file != 0, $sformatf("vector file %s not found", path));
    if (file == 0) return;
    void'($fgets(header, file));
    void'($fgets(header, file));
    $fclose(file);
    size = -1;
    void'($sscanf(header, "// DIES_PER_CHANNEL %d", size));
    check(size == DIES_PER_CHANNEL,
          $sformatf("vectors written for %0d dies a channel, the package has %0d", size, DIES_PER_CHANNEL));
    if (size != DIES_PER_CHANNEL) return;

    for (int i = 0; i < VEC_LINES; i++) vectors[i] = 'x;
    $readmemh(path, vectors);
    lines = 0;
    while (lines < VEC_LINES && !$isunknown(vectors[lines])) lines++;
    check(lines > 0, "no vector lines read");

    // The vectors' room is the room that the pick sees, so it drives both
    // queue inputs and holds whatever is in flight
    queue_model = 1'b0;
    rst_n = 1'b0;
    idle_inputs();
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    for (int i = 0; i < lines; i++) begin
      int               top;
      logic [63:0]      value;
      logic             expect_taken;
      logic             expect_valid;
      int               expect_die;
      logic [NUM_DIES-1:0][TOKEN_W-1:0]  expect_tokens;
      logic [NUM_DIES-1:0][CHARGE_W-1:0] expect_charge;
      top = VEC_W - 1;
      take_request = field(vectors[i], top, 1);
      die_load     = field(vectors[i], top, DIE_DIGITS);
      die_enabled  = field(vectors[i], top, DIE_DIGITS);
      die_retired  = field(vectors[i], top, DIE_DIGITS);
      queue_room   = field(vectors[i], top, 1);
      queue_empty  = queue_room;
      exclude      = field(vectors[i], top, DIE_DIGITS);
      charge_valid = field(vectors[i], top, 1);
      for (int c = CHANNELS - 1; c >= 0; c--) charge_die[c] = field(vectors[i], top, 1);
      for (int c = CHANNELS - 1; c >= 0; c--) charge_value[c] = field(vectors[i], top, 5);
      token_rate   = field(vectors[i], top, 2);
      token_cap    = field(vectors[i], top, 5);
      charge_init  = field(vectors[i], top, 5);
      expect_taken = field(vectors[i], top, 1);
      expect_valid = field(vectors[i], top, 1);
      expect_die   = int'(field(vectors[i], top, 2));
      for (int d = NUM_DIES - 1; d >= 0; d--) expect_tokens[d] = field(vectors[i], top, 5);
      for (int d = NUM_DIES - 1; d >= 0; d--) expect_charge[d] = field(vectors[i], top, 5);
      #(HALF - 1.0);
      check(pick_taken === expect_taken,
            $sformatf("vector line %0d: pick_taken %b, expected %b", i + 3, pick_taken, expect_taken));
      if (expect_valid && expect_taken) begin
        check(int'(pick_die) == expect_die,
              $sformatf("vector line %0d: pick %0d, expected %0d", i + 3, pick_die, expect_die));
      end
      for (int d = 0; d < NUM_DIES; d++) begin
        check(tokens[d] === expect_tokens[d],
              $sformatf("vector line %0d: die %0d tokens %0d, expected %0d", i + 3, d,
                        to_signed20(tokens[d]), to_signed20(expect_tokens[d])));
        check(charge[d] === expect_charge[d],
              $sformatf("vector line %0d: die %0d charge %0d, expected %0d", i + 3, d, charge[d], expect_charge[d]));
      end
      @(negedge clk);
    end
    idle_inputs();
    $display("vectors: %0d cycles from %s", lines, path);
  endtask

  // --------------------------------------------------------------------------
  // Random traffic against the model
  // --------------------------------------------------------------------------

  task automatic test_random(int cycles);
    do_reset();
    load_all(CHARGE_W'(200));
    for (int cycle = 0; cycle < cycles; cycle++) begin
      if (cycle % 2000 == 0) begin
        token_rate = 8'(($urandom % 8 == 0) ? 0 : 1 + $urandom % 32);
        token_cap  = 19'(($urandom % 4) == 0 ? 16384 : 20 + $urandom % 3000);
      end
      idle_inputs();
      take_request = ($urandom % 4) != 0;
      if ($urandom % 64 == 0) die_enabled[$urandom % NUM_DIES] ^= 1'b1;
      if ($urandom % 128 == 0) die_retired[$urandom % NUM_DIES] ^= 1'b1;
      if ($urandom % 16 == 0) queue_full = CHANNELS'($urandom) & CHANNELS'($urandom);
      if ($urandom % 64 == 0) pop_percent = $urandom % 101;
      if ($urandom % 8 == 0) begin
        case ($urandom % 3)
          0:       exclude = '0;
          1:       exclude = NUM_DIES'(1) << ($urandom % NUM_DIES);
          default: exclude = NUM_DIES'($urandom) & NUM_DIES'($urandom);
        endcase
      end
      for (int c = 0; c < CHANNELS; c++) begin
        if ($urandom % 32 == 0) begin
          charge_valid[c] = 1'b1;
          charge_die[c]   = 3'($urandom % DIES_PER_CHANNEL);
          charge_value[c] = CHARGE_W'(($urandom % 8 == 0) ? $urandom : $urandom % 600);
        end
      end

      // A load enables a die, so it is only given to a disabled die
      if ($urandom % 256 == 0) begin
        int d;
        d = $urandom % NUM_DIES;
        if (!die_enabled[d] && !charge_valid[d % CHANNELS]) begin
          charge_init = CHARGE_W'($urandom % 3000);
          die_load[d] = 1'b1;
        end
      end
      step($sformatf("random cycle %0d", cycle));
    end
    idle_inputs();
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  initial begin
    int    cycles;
    string vector_path;
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 200000;
    taken_total = 0;
    @(negedge clk);
    test_reset_state();
    test_load();
    test_spread();
    test_eligibility();
    test_tokens();
    test_random(cycles);
    if ($value$plusargs("vectors=%s", vector_path)) test_vectors(vector_path);
    $display("random run: %0d cycles, %0d taken picks", cycles, taken_total);
    summary("fws_die_arbiter_tb");
  end

endmodule
