// ============================================================================
// fws_chan_engine.sv   Channel engine with unit queue, drain and status intake
// ============================================================================

module fws_chan_engine
  import fws_pkg::*;
(
  input  logic                                          clk,
  input  logic                                          rst_n,
  input  logic                                          scan_en,

  // ---- Channel pins ----
  output logic                                          cmd_valid,
  input  logic                                          cmd_ready,
  output logic [31:0]                                   cmd_data,
  output logic                                          data_valid,
  input  logic                                          data_ready,
  output logic [15:0]                                   data_word,
  input  logic                                          sts_valid,
  output logic                                          sts_ready,
  input  logic [15:0]                                   sts_data,

  // ---- Unit queue ----
  input  logic                                          push,
  input  logic [UNIT_W-1:0]                             push_unit,
  input  logic [LOCAL_DIE_W-1:0]                        push_die,
  output logic                                          queue_room,
  output logic                                          queue_empty,

  // ---- Dies of this channel ----
  input  logic [DIES_PER_CHANNEL-1:0]                   die_retired,
  input  logic [DIES_PER_CHANNEL-1:0][BLOCK_W-1:0]      die_block,
  input  logic [DIES_PER_CHANNEL-1:0][PAGE_W-1:0]       die_page,
  output logic [DIES_PER_CHANNEL-1:0]                   die_busy,

  // ---- Transfer grant ----
  output logic                                          grant_request,
  output logic                                          grant_drop,
  output logic [UNIT_W-1:0]                             grant_unit,
  input  logic                                          grant_ok,
  input  logic [1:0]                                    grant_mask,
  input  logic [1:0][TAG_W-1:0]                         grant_tag,
  output logic [BANKS-1:0]                              bank_release,

  // ---- Read slot ----
  input  logic                                          slot,
  output logic                                          read_request,
  output logic [BANK_W-1:0]                             read_bank,
  output logic [WORD_ADDR_W-1:0]                        read_addr,
  input  logic                                          word_valid,
  input  logic [63:0]                                   word,

  // ---- Program status ----
  output logic                                          done_valid,
  output logic [LOCAL_DIE_W-1:0]                        done_die,
  output logic                                          done_fail,
  output logic [CHARGE_W-1:0]                           done_charge,
  output logic                                          stray_status,

  // ---- Results to the status unit ----
  output logic [DIES_PER_CHANNEL-1:0]                   result_valid,
  output logic [DIES_PER_CHANNEL-1:0]                   result_fail,
  output logic [DIES_PER_CHANNEL-1:0][1:0]              result_mask,
  output logic [DIES_PER_CHANNEL-1:0][1:0][TAG_W-1:0]   result_tag,
  input  logic [DIES_PER_CHANNEL-1:0]                   result_take,

  output logic                                          engine_idle
);

  localparam int DPC     = DIES_PER_CHANNEL;
  localparam int INDEX_W = $clog2(DPC);
  localparam int SLOT_W  = 2;

  // --------------------------------------------------------------------------
  // Unit queue
  // --------------------------------------------------------------------------

  logic [QUEUE_DEPTH-1:0][UNIT_W-1:0]      queue_unit;
  logic [QUEUE_DEPTH-1:0][LOCAL_DIE_W-1:0] queue_die;
  logic [1:0]                              queue_count;
  logic                                    pop;

  assign queue_room  = (queue_count != 2'd2);
  assign queue_empty = (queue_count == 2'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_unit  <= '0;
      queue_die   <= '0;
      queue_count <= '0;
    end else begin
      case ({push, pop})
        2'b10: begin
          queue_unit[queue_count[0]] <= push_unit;
          queue_die[queue_count[0]]  <= push_die;
          queue_count                <= queue_count + 1'b1;
        end
        2'b01: begin
          queue_unit[0] <= queue_unit[1];
          queue_die[0]  <= queue_die[1];
          queue_count   <= queue_count - 1'b1;
        end
        // A push needs room, so a push with a pop finds one unit queued
        2'b11: begin
          queue_unit[0] <= push_unit;
          queue_die[0]  <= push_die;
        end
        default: begin
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Per-die program records
  // --------------------------------------------------------------------------

  logic [DPC-1:0]                 outstanding;
  logic [DPC-1:0][CMDID_W-1:0]    record_id;
  logic [DPC-1:0][CHARGE_W-1:0]   timer;
  logic [DPC-1:0]                 timer_run;

  logic [LOCAL_DIE_W-1:0]         head_die;
  logic [INDEX_W-1:0]             head_index;
  logic [UNIT_W-1:0]              head_unit;
  logic                           head_valid;
  logic                           head_free;
  logic                           head_retired;

  assign head_die     = queue_die[0];
  assign head_unit    = queue_unit[0];
  assign head_valid   = (queue_count != 2'd0);
  logic [BLOCK_W-1:0]             head_block;
  logic [PAGE_W-1:0]              head_page;

  // Die-indexed reads are selects over the dies that exist
  always_comb begin
    head_free    = 1'b0;
    head_retired = 1'b0;
    head_block   = '0;
    head_page    = '0;
    for (int d = 0; d < DPC; d++) begin
      if (head_index == INDEX_W'(d)) begin
        head_free    = ~outstanding[d] & ~result_valid[d];
        head_retired = die_retired[d];
        head_block   = die_block[d];
        head_page    = die_page[d];
      end
    end
  end

  assign head_index   = head_die[INDEX_W-1:0];
  assign die_busy     = outstanding;

  // --------------------------------------------------------------------------
  // Grant and read issue
  // --------------------------------------------------------------------------

  logic                     reading;
  logic [UNIT_W-1:0]        read_unit;
  logic                     read_more;
  logic                     read_plane;
  logic [WORD_ADDR_W-1:0]   read_word;
  logic [2:0]               issued;
  logic                     credit;
  logic                     cmd_room;
  logic [CMDID_W-1:0]       cmd_id;
  logic                     granted;
  logic                     first_plane;
  logic                     continue_read;
  logic                     read_last_word;
  logic                     read_last;

  assign credit = (issued != 3'(ENGINE_WORDS));

  // A retired die's units are dropped at the head without a read slot
  assign grant_unit    = head_unit;
  assign grant_drop    = head_retired;
  assign grant_request = head_valid & head_free
                       & (head_retired | (~reading & slot & credit & cmd_room));

  assign pop         = grant_request & grant_ok;
  assign granted     = pop & ~head_retired & (grant_mask != 2'b00);
  assign first_plane = ~grant_mask[0];

  assign continue_read  = reading & slot & credit;
  assign read_request   = granted | continue_read;
  assign read_bank      = granted ? {head_unit, first_plane} : {read_unit, read_plane};
  assign read_addr      = granted ? '0 : read_word;
  assign read_last_word = continue_read & (read_word == WORD_ADDR_W'(BANK_WORDS - 1));
  assign read_last      = read_last_word & (read_plane | ~read_more);

  always_comb begin
    bank_release = '0;
    if (read_last_word) begin
      bank_release[{read_unit, read_plane}] = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading    <= 1'b0;
      read_unit  <= '0;
      read_more  <= 1'b0;
      read_plane <= 1'b0;
      read_word  <= '0;
    end else begin
      if (granted) begin
        reading    <= 1'b1;
        read_unit  <= head_unit;
        read_more  <= &grant_mask;
        read_plane <= first_plane;
        read_word  <= WORD_ADDR_W'(1);
      end else if (continue_read) begin
        read_word <= read_word + 1'b1;
        if (read_last) begin
          reading <= 1'b0;
        end else if (read_last_word) begin
          read_plane <= 1'b1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Command
  // --------------------------------------------------------------------------

  logic [31:0] cmd_word;
  logic        cmd_push_ready;
  logic        cmd_fire;

  always_comb begin
    cmd_word = '0;
    cmd_word[CMD_DIE_LSB +: LOCAL_DIE_W]  = head_die;
    cmd_word[CMD_MASK_LSB +: 2]           = grant_mask;
    cmd_word[CMD_BLOCK_LSB +: BLOCK_W]    = head_block;
    cmd_word[CMD_PAGE_LSB +: PAGE_W]      = head_page;
    cmd_word[CMD_ID_LSB +: CMDID_W]       = cmd_id;
  end

  assign cmd_room = cmd_push_ready;
  assign cmd_fire = cmd_valid & cmd_ready;

  fws_skid_buffer #(
    .WIDTH (32)
  ) u_cmd (
    .clk         (clk),
    .rst_n       (rst_n),
    .accept      (1'b1),
    .accept_fire (1'b1),
    .in_valid    (granted),
    .in_ready    (cmd_push_ready),
    .in_data     (cmd_word),
    .out_valid   (cmd_valid),
    .out_ready   (cmd_ready),
    .out_data    (cmd_data)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_id <= '0;
    end else if (granted) begin
      cmd_id <= cmd_id + 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Four-word buffer
  // --------------------------------------------------------------------------

  logic [ENGINE_WORDS-1:0][63:0]           buffer_word;
  logic [ENGINE_WORDS-1:0]                 buffer_first;
  logic [ENGINE_WORDS-1:0]                 buffer_last;
  logic [ENGINE_WORDS-1:0][LOCAL_DIE_W-1:0] buffer_die;
  logic [SLOT_W-1:0]                       issue_pointer;
  logic [SLOT_W-1:0]                       fill_pointer;
  logic [SLOT_W-1:0]                       head_pointer;
  logic [2:0]                              filled;
  logic                                    word_pop;
  logic [LOCAL_DIE_W-1:0]                  read_die;

  // Attributes are written at issue, and words land in issue order
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_first  <= '0;
      buffer_last   <= '0;
      buffer_die    <= '0;
      issue_pointer <= '0;
      read_die      <= '0;
    end else begin
      if (granted) begin
        read_die <= head_die;
      end
      if (read_request) begin
        buffer_first[issue_pointer] <= granted;
        buffer_last[issue_pointer]  <= ~granted & read_last;
        buffer_die[issue_pointer]   <= granted ? head_die : read_die;
        issue_pointer               <= issue_pointer + 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_word  <= '0;
      fill_pointer <= '0;
    end else if (word_valid) begin
      buffer_word[fill_pointer] <= word;
      fill_pointer              <= fill_pointer + 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issued <= '0;
      filled <= '0;
    end else begin
      issued <= issued + {2'b00, read_request} - {2'b00, word_pop};
      filled <= filled + {2'b00, word_valid} - {2'b00, word_pop};
    end
  end

  // --------------------------------------------------------------------------
  // Serializer, bits 15:0 first
  // --------------------------------------------------------------------------

  logic [1:0]              beat;
  logic                    head_ready;
  logic                    head_first;
  logic                    needs_command;
  logic [1:0]              cmd_credit;
  logic                    beat_valid;
  logic                    beat_ready;
  logic                    beat_fire;
  logic [15:0]             beat_word;
  logic                    beat_last;
  logic [19:0]             pin_beat;

  assign head_ready    = (filled != 3'd0);
  assign head_first    = buffer_first[head_pointer] & (beat == 2'd0);
  assign needs_command = head_first & (cmd_credit == 2'd0);
  assign beat_valid    = head_ready & ~needs_command;
  assign beat_fire     = beat_valid & beat_ready;
  assign word_pop      = beat_fire & (beat == 2'd3);
  assign beat_word     = buffer_word[head_pointer][16 * beat +: 16];
  assign beat_last     = buffer_last[head_pointer] & (beat == 2'd3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat         <= '0;
      head_pointer <= '0;
      cmd_credit   <= '0;
    end else begin
      if (beat_fire) begin
        beat <= beat + 1'b1;
      end
      if (word_pop) begin
        head_pointer <= head_pointer + 1'b1;
      end
      cmd_credit <= cmd_credit + {1'b0, cmd_fire} - {1'b0, beat_fire & head_first};
    end
  end

  // Each beat carries its die and a last-beat flag, which start the program timer
  fws_skid_buffer #(
    .WIDTH (20)
  ) u_data (
    .clk         (clk),
    .rst_n       (rst_n),
    .accept      (1'b1),
    .accept_fire (1'b1),
    .in_valid    (beat_valid),
    .in_ready    (beat_ready),
    .in_data     ({buffer_die[head_pointer], beat_last, beat_word}),
    .out_valid   (data_valid),
    .out_ready   (data_ready),
    .out_data    (pin_beat)
  );

  assign data_word = pin_beat[15:0];

  logic                   pin_last;
  logic [LOCAL_DIE_W-1:0] pin_die;

  // The last beat is registered before it starts the timer, which then
  // starts at 1, so the pin reaches no further than one flip-flop
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_last <= 1'b0;
      pin_die  <= '0;
    end else begin
      pin_last <= data_valid & data_ready & pin_beat[16];
      pin_die  <= pin_beat[19:17];
    end
  end

  // --------------------------------------------------------------------------
  // Status intake
  // --------------------------------------------------------------------------

  logic                   status_valid;
  logic [15:0]            status_word;
  logic [LOCAL_DIE_W-1:0] status_die;
  logic [INDEX_W-1:0]     status_index;
  logic [CMDID_W-1:0]     status_id;
  logic                   status_known;
  logic                   status_match;

  // Every status is taken in the cycle after the pin
  fws_skid_buffer #(
    .WIDTH  (16),
    .STALLS (1'b0)
  ) u_sts (
    .clk         (clk),
    .rst_n       (rst_n),
    .accept      (1'b1),
    .accept_fire (1'b1),
    .in_valid    (sts_valid),
    .in_ready    (sts_ready),
    .in_data     (sts_data),
    .out_valid   (status_valid),
    .out_ready   (1'b1),
    .out_data    (status_word)
  );

  assign status_die   = status_word[STS_DIE_LSB +: LOCAL_DIE_W];
  assign status_id    = status_word[STS_ID_LSB +: CMDID_W];
  assign status_known = (status_die < LOCAL_DIE_W'(DPC));
  logic                   status_outstanding;
  logic [CMDID_W-1:0]     status_record_id;
  logic [CHARGE_W-1:0]    status_timer;

  always_comb begin
    status_outstanding = 1'b0;
    status_record_id   = '0;
    status_timer       = '0;
    for (int d = 0; d < DPC; d++) begin
      if (status_index == INDEX_W'(d)) begin
        status_outstanding = outstanding[d];
        status_record_id   = record_id[d];
        status_timer       = timer[d];
      end
    end
  end

  assign status_index = status_die[INDEX_W-1:0];
  assign status_match = status_valid & status_known
                      & status_outstanding & (status_record_id == status_id);

  assign done_valid  = status_match;
  assign done_die    = status_die;
  assign done_fail   = status_word[STS_FAIL];
  assign done_charge = status_timer;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stray_status <= 1'b0;
    end else begin
      stray_status <= status_valid & ~status_match;
    end
  end

  // --------------------------------------------------------------------------
  // Program records, timers and results
  // --------------------------------------------------------------------------

  for (genvar d = 0; d < DPC; d++) begin : g_die
    logic       record_load;
    logic       finish;
    logic       record_clk;
    logic       last_beat;
    logic [1:0] beats_owed;
    logic       newest_last;

    assign record_load   = granted & (head_die == LOCAL_DIE_W'(d));
    assign finish = status_match & (status_die == LOCAL_DIE_W'(d));

    // The next command of a die can be granted while the data of its last
    // one is still on the pins, so the timer starts only on the last beat
    // of the command that the record holds.
    assign last_beat   = pin_last & (pin_die == LOCAL_DIE_W'(d));
    assign newest_last = last_beat & (beats_owed == 2'd1) & ~record_load;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        beats_owed <= '0;
      end else begin
        beats_owed <= beats_owed + {1'b0, record_load} - {1'b0, last_beat};
      end
    end

    fws_clock_gate u_gate (
      .clk         (clk),
      .enable      (record_load),
      .test_enable (scan_en),
      .gated_clk   (record_clk)
    );

    logic [CMDID_W-1:0]    id;
    logic [1:0]            mask;
    logic [1:0][TAG_W-1:0] tags;

    always_ff @(posedge record_clk or negedge rst_n) begin
      if (!rst_n) begin
        id   <= '0;
        mask <= '0;
        tags <= '0;
      end else begin
        id   <= cmd_id;
        mask <= grant_mask;
        tags <= grant_tag;
      end
    end

    assign record_id[d]   = id;
    assign result_mask[d] = mask;
    assign result_tag[d]  = tags;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        outstanding[d]  <= 1'b0;
        result_valid[d] <= 1'b0;
        result_fail[d]  <= 1'b0;
        timer[d]        <= '0;
        timer_run[d]    <= 1'b0;
      end else begin
        if (record_load) begin
          outstanding[d] <= 1'b1;
          timer[d]       <= '0;
          timer_run[d]   <= 1'b0;
        end else if (finish) begin
          outstanding[d]  <= 1'b0;
          result_valid[d] <= 1'b1;
          result_fail[d]  <= done_fail;
          timer_run[d]    <= 1'b0;
        end else if (newest_last) begin
          timer[d]     <= CHARGE_W'(1);
          timer_run[d] <= 1'b1;
        end else if (timer_run[d] && (timer[d] != {CHARGE_W{1'b1}})) begin
          timer[d] <= timer[d] + 1'b1;
        end
        if (result_take[d]) begin
          result_valid[d] <= 1'b0;
        end
      end
    end
  end

  assign engine_idle = (queue_count == 2'd0) & ~reading & (issued == 3'd0)
                     & ~cmd_valid & ~data_valid & ~(|outstanding) & ~(|result_valid);

endmodule
