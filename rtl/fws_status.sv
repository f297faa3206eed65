// ============================================================================
// fws_status.sv   Program outcomes, commit and refetch records
// ============================================================================

module fws_status
  import fws_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,

  // ---- Page table events ----
  input  logic [BANKS-1:0]                       event_valid,
  input  logic [BANKS-1:0]                       event_cancel,
  input  logic [BANKS-1:0][TAG_W-1:0]            event_tag,
  input  logic [BANKS-1:0][DIE_W-1:0]            event_die,
  output logic [BANKS-1:0]                       event_take,

  // ---- Program results by die ----
  input  logic [NUM_DIES-1:0]                    result_valid,
  input  logic [NUM_DIES-1:0]                    result_fail,
  input  logic [NUM_DIES-1:0][1:0]               result_mask,
  input  logic [NUM_DIES-1:0][1:0][TAG_W-1:0]    result_tag,
  output logic [NUM_DIES-1:0]                    result_take,

  // ---- Descriptor table ----
  output logic                                   update_valid,
  output logic [TAG_W-1:0]                       update_tag,
  output logic [31:0]                            update_state,
  input  logic                                   update_ready,
  output logic                                   read_valid,
  output logic [TAG_W-1:0]                       read_tag,
  input  logic                                   read_ready,
  input  logic                                   read_data_valid,
  // Descriptor bits 63:48 are stored with the page and never returned
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [ENTRY_W-1:0]                     read_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]                             tag_free,
  output logic [1:0][TAG_W-1:0]                  free_tags,

  // ---- Commit and refetch pins ----
  output logic                                   cache_commit_valid,
  input  logic                                   cache_commit_ready,
  output logic [63:0]                            cache_commit_data,
  output logic                                   cache_refetch_valid,
  input  logic                                   cache_refetch_ready,
  output logic [63:0]                            cache_refetch_data,

  // ---- Events ----
  output logic                                   ev_commit,
  output logic                                   ev_refetch,
  output logic                                   ev_program_fail,
  output logic                                   ev_cancel
);

  // --------------------------------------------------------------------------
  // Refetch outcomes, one source at a time
  // --------------------------------------------------------------------------

  localparam int RESULT_W = $clog2(NUM_DIES);

  logic                   outcome_valid;
  logic                   outcome_avoid;
  logic                   outcome_cancel;
  logic [DIE_W-1:0]       outcome_die;
  logic [1:0]             outcome_mask;
  logic [1:0][TAG_W-1:0]  outcome_tag;

  logic [NUM_DIES-1:0]    result_failed;
  logic [NUM_DIES-1:0]    result_passed;
  logic                   any_event;
  logic [BANK_W-1:0]      event_index;
  logic                   any_fail;
  logic [RESULT_W-1:0]    fail_index;
  logic                   any_pass;
  logic [RESULT_W-1:0]    pass_index;

  assign result_failed = result_valid & result_fail;
  assign result_passed = result_valid & ~result_fail;

  always_comb begin
    any_event   = 1'b0;
    event_index = '0;
    for (int b = BANKS - 1; b >= 0; b--) begin
      if (event_valid[b]) begin
        any_event   = 1'b1;
        event_index = BANK_W'(b);
      end
    end
    any_fail   = 1'b0;
    fail_index = '0;
    any_pass   = 1'b0;
    pass_index = '0;
    for (int d = NUM_DIES - 1; d >= 0; d--) begin
      if (result_failed[d]) begin
        any_fail   = 1'b1;
        fail_index = RESULT_W'(d);
      end
      if (result_passed[d]) begin
        any_pass   = 1'b1;
        pass_index = RESULT_W'(d);
      end
    end
  end

  logic take_event;
  logic take_fail;
  logic take_pass;
  logic commit_valid;

  assign take_event = ~outcome_valid & any_event;
  assign take_fail  = ~outcome_valid & ~any_event & any_fail;
  assign take_pass  = ~commit_valid & any_pass;

  // ---- Selected sources ----

  logic                  event_kind;
  logic [DIE_W-1:0]      event_unit_die;
  logic [TAG_W-1:0]      event_page_tag;
  logic [1:0]            fail_mask;
  logic [1:0][TAG_W-1:0] fail_tag;
  logic [1:0]            pass_mask;
  logic [1:0][TAG_W-1:0] pass_tag;

  always_comb begin
    event_take     = '0;
    event_kind     = 1'b0;
    event_unit_die = '0;
    event_page_tag = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (event_index == BANK_W'(b)) begin
        event_take[b]  = take_event;
        event_kind     = event_cancel[b];
        event_unit_die = event_die[b];
        event_page_tag = event_tag[b];
      end
    end
    result_take = '0;
    fail_mask   = '0;
    fail_tag    = '0;
    pass_mask   = '0;
    pass_tag    = '0;
    for (int d = 0; d < NUM_DIES; d++) begin
      if (fail_index == RESULT_W'(d)) begin
        fail_mask = result_mask[d];
        fail_tag  = result_tag[d];
        if (take_fail) begin
          result_take[d] = 1'b1;
        end
      end
      if (pass_index == RESULT_W'(d)) begin
        pass_mask = result_mask[d];
        pass_tag  = result_tag[d];
        if (take_pass) begin
          result_take[d] = 1'b1;
        end
      end
    end
  end

  // ---- State word of each refetched page ----

  logic      page;
  logic      page_written;

  assign page         = ~outcome_mask[0];
  assign update_valid = outcome_valid;
  assign update_tag   = outcome_tag[page];
  assign page_written = update_valid & update_ready;

  always_comb begin
    update_state = '0;
    update_state[STATE_DIE_LSB +: DIE_W] = outcome_cancel ? '0 : outcome_die;
    update_state[STATE_AVOID]            = outcome_avoid;
    update_state[STATE_CANCEL]           = outcome_cancel;
    update_state[STATE_DONE]             = 1'b1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      outcome_valid  <= 1'b0;
      outcome_avoid  <= 1'b0;
      outcome_cancel <= 1'b0;
      outcome_die    <= '0;
      outcome_mask   <= '0;
      outcome_tag    <= '0;
    end else begin
      if (take_event) begin
        outcome_valid  <= 1'b1;
        outcome_avoid  <= ~event_kind;
        outcome_cancel <= event_kind;
        outcome_die    <= event_unit_die;
        outcome_mask   <= 2'b01;
        outcome_tag[0] <= event_page_tag;
        outcome_tag[1] <= '0;
      end else if (take_fail) begin
        outcome_valid  <= 1'b1;
        outcome_avoid  <= 1'b1;
        outcome_cancel <= 1'b0;
        outcome_die    <= DIE_W'(fail_index);
        outcome_mask   <= fail_mask;
        outcome_tag    <= fail_tag;
      end else if (page_written) begin
        outcome_mask[page] <= 1'b0;
        if (page || !outcome_mask[1]) begin
          outcome_valid <= 1'b0;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Commits of one unit, plane 0 first
  // --------------------------------------------------------------------------

  logic [DIE_W-1:0]       commit_die;
  logic [1:0]             commit_mask;
  logic [1:0][TAG_W-1:0]  commit_tag;
  logic                   commit_page;
  logic                   commit_issue;

  assign commit_page = ~commit_mask[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_valid <= 1'b0;
      commit_die   <= '0;
      commit_mask  <= '0;
      commit_tag   <= '0;
    end else begin
      if (take_pass) begin
        commit_valid <= 1'b1;
        commit_die   <= DIE_W'(pass_index);
        commit_mask  <= pass_mask;
        commit_tag   <= pass_tag;
      end else if (commit_issue) begin
        commit_mask[commit_page] <= 1'b0;
        if (commit_page || !commit_mask[1]) begin
          commit_valid <= 1'b0;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Table reads for records
  // --------------------------------------------------------------------------

  // The table serves one access at a time in order, so a read of a tag always
  // follows the write of its state word
  logic [TAGS-1:0]  refetch_pending;
  logic [TAG_W-1:0] refetch_first;
  logic             commit_room;
  logic             refetch_room;
  logic             read_busy;
  logic             read_refetch;
  logic             prefer_refetch;
  logic             want_commit;
  logic             want_refetch;
  logic             pick_refetch;
  logic             read_issue;
  logic [DIE_W-1:0] record_die;

  // Lowest pending tag in two levels of sixteen, to keep the select shallow
  localparam int GROUP  = 16;
  localparam int GROUPS = TAGS / GROUP;

  logic [GROUPS-1:0]       group_pending;
  logic [GROUPS-1:0][3:0]  group_first;
  logic [3:0]              first_group;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_pending[g] = |refetch_pending[g * GROUP +: GROUP];
      group_first[g]   = '0;
      for (int i = GROUP - 1; i >= 0; i--) begin
        if (refetch_pending[g * GROUP + i]) begin
          group_first[g] = 4'(i);
        end
      end
    end
    first_group = '0;
    for (int g = GROUPS - 1; g >= 0; g--) begin
      if (group_pending[g]) begin
        first_group = 4'(g);
      end
    end
  end

  assign refetch_first = {first_group, group_first[first_group]};

  assign want_commit  = commit_valid & commit_room & ~read_busy;
  assign want_refetch = (|group_pending) & refetch_room & ~read_busy;
  assign pick_refetch = want_refetch & (prefer_refetch | ~want_commit);
  assign read_valid   = want_commit | want_refetch;
  assign read_tag     = pick_refetch ? refetch_first : commit_tag[commit_page];
  assign read_issue   = read_valid & read_ready;
  assign commit_issue = read_issue & ~pick_refetch;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      refetch_pending <= '0;
      read_busy       <= 1'b0;
      read_refetch    <= 1'b0;
      prefer_refetch  <= 1'b0;
      record_die      <= '0;
    end else begin
      if (page_written) begin
        refetch_pending[update_tag] <= 1'b1;
      end
      if (read_issue) begin
        read_busy      <= 1'b1;
        read_refetch   <= pick_refetch;
        prefer_refetch <= ~pick_refetch;
        record_die     <= commit_die;
        if (pick_refetch) begin
          refetch_pending[refetch_first] <= 1'b0;
        end
      end else if (read_data_valid) begin
        read_busy <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Records and pin buffers
  // --------------------------------------------------------------------------

  logic [31:0]      entry_state;
  logic [63:0]      record;
  logic [TAG_W-1:0] record_tag;

  assign entry_state = read_data[ENTRY_STATE_LSB +: 32];

  always_comb begin
    record = '0;
    record[REC_LPA_LSB +: LPA_W]   = read_data[DESC_LPA_LSB +: LPA_W];
    record[REC_WBN_LSB +: WBN_W]   = read_data[DESC_WBN_LSB +: WBN_W];
    if (read_refetch) begin
      record[REC_DIE_LSB +: DIE_W] = entry_state[STATE_DIE_LSB +: DIE_W];
      record[REC_AVOID]            = entry_state[STATE_AVOID];
      record[REC_CANCEL]           = entry_state[STATE_CANCEL];
    end else begin
      record[REC_DIE_LSB +: DIE_W] = record_die;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_tag <= '0;
    end else if (read_issue) begin
      record_tag <= read_tag;
    end
  end

  logic [TAG_W+63:0] commit_out;
  logic [TAG_W+63:0] refetch_out;
  logic              commit_fire;
  logic              refetch_fire;

  fws_skid_buffer #(
    .WIDTH (TAG_W + 64)
  ) u_commit (
    .clk         (clk),
    .rst_n       (rst_n),
    .accept      (1'b1),
    .accept_fire (1'b1),
    .in_valid    (read_data_valid & ~read_refetch),
    .in_ready    (commit_room),
    .in_data     ({record_tag, record}),
    .out_valid   (cache_commit_valid),
    .out_ready   (cache_commit_ready),
    .out_data    (commit_out)
  );

  fws_skid_buffer #(
    .WIDTH (TAG_W + 64)
  ) u_refetch (
    .clk         (clk),
    .rst_n       (rst_n),
    .accept      (1'b1),
    .accept_fire (1'b1),
    .in_valid    (read_data_valid & read_refetch),
    .in_ready    (refetch_room),
    .in_data     ({record_tag, record}),
    .out_valid   (cache_refetch_valid),
    .out_ready   (cache_refetch_ready),
    .out_data    (refetch_out)
  );

  assign cache_commit_data  = commit_out[63:0];
  assign cache_refetch_data = refetch_out[63:0];
  assign commit_fire        = cache_commit_valid & cache_commit_ready;
  assign refetch_fire       = cache_refetch_valid & cache_refetch_ready;

  // ---- Tags go back to the free list once taken at the pin ----

  // Registered, so the ready pins reach no further than this unit
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_free  <= '0;
      free_tags <= '0;
    end else begin
      tag_free     <= {refetch_fire, commit_fire};
      free_tags[0] <= commit_out[64 +: TAG_W];
      free_tags[1] <= refetch_out[64 +: TAG_W];
    end
  end

  // --------------------------------------------------------------------------
  // Events
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_commit       <= 1'b0;
      ev_refetch      <= 1'b0;
      ev_program_fail <= 1'b0;
      ev_cancel       <= 1'b0;
    end else begin
      ev_commit       <= commit_fire;
      ev_refetch      <= refetch_fire;
      ev_program_fail <= take_fail;
      ev_cancel       <= take_event & event_kind;
    end
  end

endmodule
