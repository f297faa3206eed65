// ============================================================================
// fws_page_table.sv   Staged pages, unit close and transfer grant
// ============================================================================

module fws_page_table
  import fws_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   scan_en,

  // ---- Re-dirty notice pins ----
  input  logic                                   dirty_valid,
  input  logic [LPA_W-1:0]                       dirty_lpa,
  output logic                                   notice_valid,
  output logic [LPA_W-1:0]                       notice_lpa,

  // ---- Ingress ----
  input  logic                                   idle_expired,
  input  logic                                   close_window,
  output logic                                   target_valid,
  output logic [BANK_W-1:0]                      target_bank,
  input  logic                                   reserve,
  output logic                                   revoke,
  output logic                                   reserve_at_risk,
  input  logic                                   start,
  input  logic [BANK_W-1:0]                      start_bank,
  input  logic [LPA_W-1:0]                       start_lpa,
  input  logic [TAG_W-1:0]                       start_tag,
  input  logic                                   start_avoid,
  input  logic [DIE_W-1:0]                       start_avoid_die,
  input  logic                                   start_canceled,
  input  logic                                   fill_done,
  input  logic [BANK_W-1:0]                      fill_bank,
  output logic [BANKS-1:0]                       page_valid,

  // ---- Unit close and die pick ----
  output logic                                   close_request,
  output logic [NUM_DIES-1:0]                    close_exclude,
  output logic [UNIT_W-1:0]                      close_unit,
  input  logic                                   pick_taken,
  input  logic [DIE_W-1:0]                       pick_die,
  input  logic [NUM_DIES-1:0]                    die_available,

  // ---- Transfer grant, one port per engine ----
  input  logic [CHANNELS-1:0]                    grant_request,
  input  logic [CHANNELS-1:0]                    grant_drop,
  input  logic [CHANNELS-1:0][UNIT_W-1:0]        grant_unit,
  output logic [CHANNELS-1:0]                    grant_ok,
  output logic [CHANNELS-1:0][1:0]               grant_mask,
  output logic [CHANNELS-1:0][1:0][TAG_W-1:0]    grant_tag,
  input  logic [BANKS-1:0]                       bank_release,

  // ---- Outcome events ----
  output logic [BANKS-1:0]                       event_valid,
  output logic [BANKS-1:0]                       event_cancel,
  output logic [BANKS-1:0][TAG_W-1:0]            event_tag,
  output logic [BANKS-1:0][DIE_W-1:0]            event_die,
  input  logic [BANKS-1:0]                       event_take
);

  // --------------------------------------------------------------------------
  // Bank states
  // --------------------------------------------------------------------------

  localparam logic [2:0] FREE     = 3'd0;
  localparam logic [2:0] RESERVED = 3'd1;
  localparam logic [2:0] FILLING  = 3'd2;
  localparam logic [2:0] FULL     = 3'd3;
  localparam logic [2:0] GRANTED  = 3'd4;
  localparam logic [2:0] RELEASE  = 3'd5;

  logic [BANKS-1:0][2:0]         state;
  logic [BANKS-1:0]              valid;
  logic [BANKS-1:0]              cancel_kind;
  logic [BANKS-1:0][LPA_W-1:0]   lpa;
  logic [BANKS-1:0][TAG_W-1:0]   tag;
  logic [BANKS-1:0]              avoid;
  logic [BANKS-1:0][DIE_W-1:0]   avoid_die;

  logic [UNITS-1:0]              closed;
  logic [UNITS-1:0][DIE_W-1:0]   unit_die;

  logic [BANKS-1:0]              is_free;
  logic [BANKS-1:0]              is_reserved;
  logic [BANKS-1:0]              is_full;
  logic [BANKS-1:0]              is_held;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      is_free[b]     = (state[b] == FREE);
      is_reserved[b] = (state[b] == RESERVED);
      is_full[b]     = (state[b] == FULL);
      is_held[b]     = (state[b] == FILLING) | (state[b] == FULL);
    end
  end

  assign page_valid = valid;

  // --------------------------------------------------------------------------
  // Notice pin register and compare
  // --------------------------------------------------------------------------

  logic [BANKS-1:0] match;
  logic [BANKS-1:0] match_q;
  logic [BANKS-1:0] clear;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      notice_valid <= 1'b0;
      notice_lpa   <= '0;
    end else begin
      notice_valid <= dirty_valid;
      notice_lpa   <= dirty_lpa;
    end
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      match[b] = notice_valid & valid[b] & is_held[b] & (lpa[b] == notice_lpa);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      match_q <= '0;
    end else begin
      match_q <= match;
    end
  end

  // A registered match blocks the grant of its unit, so a clear never meets a grant
  assign clear = match_q & valid & is_held;

  // --------------------------------------------------------------------------
  // Reservation target
  // --------------------------------------------------------------------------

  logic [BANKS-1:0] partner_anchor;
  logic [UNITS-1:0] unit_empty;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      logic [2:0] other;
      other = state[b ^ 1];
      partner_anchor[b] = is_free[b]
                        & ~closed[b / 2]
                        & ((other == FILLING) | (other == FULL));
    end
    for (int u = 0; u < UNITS; u++) begin
      unit_empty[u] = is_free[2 * u] & is_free[2 * u + 1] & ~closed[u];
    end
  end

  always_comb begin
    target_valid = 1'b0;
    target_bank  = '0;
    for (int u = UNITS - 1; u >= 0; u--) begin
      if (unit_empty[u]) begin
        target_valid = 1'b1;
        target_bank  = BANK_W'(2 * u);
      end
    end
    for (int b = BANKS - 1; b >= 0; b--) begin
      if (partner_anchor[b]) begin
        target_valid = 1'b1;
        target_bank  = BANK_W'(b);
      end
    end
  end

  // The reserved bank is the free plane of an open unit that may close on the idle time
  always_comb begin
    reserve_at_risk = 1'b0;
    for (int b = 0; b < BANKS; b++) begin
      if (is_reserved[b] && is_held[b ^ 1] && !closed[b / 2]) begin
        reserve_at_risk = 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Close candidate, registered ahead of the pick
  // --------------------------------------------------------------------------

  logic [UNITS-1:0]                 candidate;
  logic [UNITS-1:0]                 needs_window;
  logic [UNITS-1:0][NUM_DIES-1:0]   unit_exclude;
  logic [UNITS-1:0]                 unit_fits;
  logic [UNIT_W-1:0]                offer_unit_next;
  logic                             offer_valid_next;
  logic                             offer_valid;

  always_comb begin
    for (int u = 0; u < UNITS; u++) begin
      logic both;
      logic single;
      both   = is_full[2 * u] & is_full[2 * u + 1];
      single = (is_full[2 * u] & (is_free[2 * u + 1] | is_reserved[2 * u + 1]))
             | (is_full[2 * u + 1] & (is_free[2 * u] | is_reserved[2 * u]));
      candidate[u]    = ~closed[u] & (both | (single & idle_expired));
      needs_window[u] = (is_full[2 * u] & is_reserved[2 * u + 1]) | (is_full[2 * u + 1] & is_reserved[2 * u]);
      for (int d = 0; d < NUM_DIES; d++) begin
        unit_exclude[u][d] = (is_full[2 * u] & avoid[2 * u] & (avoid_die[2 * u] == DIE_W'(d)))
                           | (is_full[2 * u + 1] & avoid[2 * u + 1] & (avoid_die[2 * u + 1] == DIE_W'(d)));
      end
      unit_fits[u] = |(die_available & ~unit_exclude[u]);
    end
  end

  // Age order: older[v][u] is 1 when unit v has met its close condition
  // longer than unit u. A unit that meets it in this cycle is younger than
  // every unit that met it before, and units that meet it in the same cycle
  // are ordered by number. Only the pairs v < u are stored.
  logic [UNITS-1:0]              was_candidate;
  logic [UNITS-1:0][UNITS-1:0]   age_q;
  logic [UNITS-1:0][UNITS-1:0]   older;

  always_comb begin
    for (int v = 0; v < UNITS; v++) begin
      for (int u = 0; u < UNITS; u++) begin
        if (v == u) begin
          older[v][u] = 1'b0;
        end else if (was_candidate[v] && was_candidate[u]) begin
          older[v][u] = (v < u) ? age_q[v][u] : ~age_q[u][v];
        end else if (was_candidate[v] != was_candidate[u]) begin
          older[v][u] = was_candidate[v];
        end else begin
          older[v][u] = (v < u);
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      was_candidate <= '0;
      age_q         <= '0;
    end else begin
      was_candidate <= candidate;
      for (int v = 0; v < UNITS; v++) begin
        for (int u = v + 1; u < UNITS; u++) begin
          age_q[v][u] <= older[v][u];
        end
      end
    end
  end

  // Oldest closable unit whose pages allow an available die, else the
  // oldest closable unit. A younger unit offered ahead of an older one gets
  // the dies not available now added to its mask, so it never takes a die
  // that frees next and that the older unit could take. Both outcomes of
  // the pick are formed, and the taken pick selects between them.
  typedef struct packed {
    logic [UNIT_W-1:0]   unit;
    logic [NUM_DIES-1:0] exclude;
  } offer_t;

  function automatic offer_t choose_offer(input logic [UNITS-1:0] live);
    logic [UNITS-1:0] offerable;
    logic [UNITS-1:0] fit;
    logic [UNITS-1:0] pool;
    logic [UNITS-1:0] oldest;
    logic             behind_older;
    offer_t           result;
    offerable = live & ~(needs_window & {UNITS{close_window}});
    fit       = offerable & unit_fits;
    pool      = (|fit) ? fit : (|offerable) ? offerable : candidate;
    for (int u = 0; u < UNITS; u++) begin
      oldest[u] = pool[u];
      for (int v = 0; v < UNITS; v++) begin
        if (pool[v] && older[v][u]) begin
          oldest[u] = 1'b0;
        end
      end
    end
    result       = '0;
    behind_older = 1'b0;
    for (int u = 0; u < UNITS; u++) begin
      if (oldest[u]) begin
        result.unit    = result.unit | UNIT_W'(u);
        result.exclude = result.exclude | unit_exclude[u];
        for (int v = 0; v < UNITS; v++) begin
          if (live[v] && older[v][u]) begin
            behind_older = 1'b1;
          end
        end
      end
    end
    if (behind_older && (|fit)) begin
      result.exclude = result.exclude | ~die_available;
    end
    return result;
  endfunction

  logic [UNITS-1:0] offered;
  offer_t           offer_kept;
  offer_t           offer_after_pick;
  offer_t           offer_next;

  always_comb begin
    for (int u = 0; u < UNITS; u++) begin
      offered[u] = offer_valid & (close_unit == UNIT_W'(u));
    end
  end

  always_comb begin
    offer_kept       = choose_offer(candidate);
    offer_after_pick = choose_offer(candidate & ~offered);
  end

  assign offer_next       = pick_taken ? offer_after_pick : offer_kept;
  assign offer_unit_next  = offer_next.unit;
  assign offer_valid_next = |candidate;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offer_valid   <= 1'b0;
      close_unit    <= '0;
      close_exclude <= '0;
    end else begin
      offer_valid   <= offer_valid_next;
      close_exclude <= offer_next.exclude;
      if (offer_valid_next) begin
        close_unit <= offer_unit_next;
      end
    end
  end

  // The offer is checked again on the state of this cycle. A one-page unit
  // whose other bank holds the reservation closes only in the window cycles,
  // in which the ingress takes no descriptor, so a close never revokes the
  // bank of a descriptor taken in the same cycle.
  logic [2:0] offer_state0;
  logic [2:0] offer_state1;
  logic       offer_any_full;
  logic       offer_both_full;
  logic       offer_other_free;
  logic       offer_other_reserved;
  logic       closing;

  logic       offer_closed;

  // Unit-indexed reads are selects over the units that exist
  always_comb begin
    offer_state0 = FREE;
    offer_state1 = FREE;
    offer_closed = 1'b0;
    for (int u = 0; u < UNITS; u++) begin
      if (close_unit == UNIT_W'(u)) begin
        offer_state0 = state[2 * u];
        offer_state1 = state[2 * u + 1];
        offer_closed = closed[u];
      end
    end
  end

  assign offer_any_full       = (offer_state0 == FULL) | (offer_state1 == FULL);
  assign offer_both_full      = (offer_state0 == FULL) & (offer_state1 == FULL);
  assign offer_other_free     = (offer_state0 == FREE) | (offer_state1 == FREE);
  assign offer_other_reserved = (offer_state0 == RESERVED) | (offer_state1 == RESERVED);
  // A one-page unit whose other bank the ingress reserves in this cycle
  // waits a cycle, so the reservation never lands in a queued unit
  logic reserve_closing;

  assign reserve_closing      = reserve & (target_bank[BANK_W-1:1] == close_unit);
  assign close_request        = offer_valid & ~offer_closed & offer_any_full
                              & (offer_both_full
                                 | (idle_expired & ((offer_other_free & ~reserve_closing)
                                                    | (offer_other_reserved & close_window))));
  assign closing              = pick_taken;

  assign revoke = closing & ((offer_state0 == RESERVED) | (offer_state1 == RESERVED));

  // --------------------------------------------------------------------------
  // Transfer grant
  // --------------------------------------------------------------------------

  logic [BANKS-1:0] grant_bank;
  logic [BANKS-1:0] drop_bank;
  logic [UNITS-1:0] unit_grant;

  always_comb begin
    grant_bank = '0;
    drop_bank  = '0;
    unit_grant = '0;
    for (int k = 0; k < CHANNELS; k++) begin
      grant_ok[k]   = 1'b0;
      grant_mask[k] = '0;
      grant_tag[k]  = '0;
      for (int v = 0; v < UNITS; v++) begin
        if (grant_unit[k] == UNIT_W'(v)) begin
          grant_ok[k]     = grant_request[k] & ~match_q[2 * v] & ~match_q[2 * v + 1];
          grant_mask[k]   = {is_full[2 * v + 1], is_full[2 * v]};
          grant_tag[k][0] = tag[2 * v];
          grant_tag[k][1] = tag[2 * v + 1];
          if (grant_ok[k]) begin
            unit_grant[v] = 1'b1;
            for (int p = 0; p < 2; p++) begin
              if (is_full[2 * v + p] && !grant_drop[k]) begin
                grant_bank[2 * v + p] = 1'b1;
              end
              if (is_full[2 * v + p] && grant_drop[k]) begin
                drop_bank[2 * v + p] = 1'b1;
              end
            end
          end
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Bank state
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= '0;
      valid       <= '0;
      cancel_kind <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        case (state[b])
          FREE: begin
            if (reserve && (target_bank == BANK_W'(b))) begin
              state[b] <= RESERVED;
            end
          end
          RESERVED: begin
            if (closing && (close_unit == UNIT_W'(b / 2))) begin
              state[b] <= FREE;
            end else if (start && (start_bank == BANK_W'(b))) begin
              state[b] <= FILLING;
              valid[b] <= ~start_canceled;
            end
          end
          FILLING: begin
            if (fill_done && (fill_bank == BANK_W'(b))) begin
              state[b]       <= (valid[b] && !clear[b]) ? FULL : RELEASE;
              cancel_kind[b] <= 1'b1;
            end
            if (clear[b]) begin
              valid[b] <= 1'b0;
            end
          end
          FULL: begin
            if (grant_bank[b]) begin
              state[b] <= GRANTED;
              valid[b] <= 1'b0;
            end else if (drop_bank[b]) begin
              state[b]       <= RELEASE;
              valid[b]       <= 1'b0;
              cancel_kind[b] <= 1'b0;
            end else if (clear[b]) begin
              state[b]       <= RELEASE;
              valid[b]       <= 1'b0;
              cancel_kind[b] <= 1'b1;
            end
          end
          GRANTED: begin
            if (bank_release[b]) begin
              state[b] <= FREE;
            end
          end
          RELEASE: begin
            if (event_take[b]) begin
              state[b] <= FREE;
            end
          end
          default: begin
            state[b] <= FREE;
          end
        endcase
      end
    end
  end

  // --------------------------------------------------------------------------
  // Page descriptors, loaded once a page
  // --------------------------------------------------------------------------

  for (genvar b = 0; b < BANKS; b++) begin : g_page
    logic load;
    logic page_clk;

    assign load = start & (start_bank == BANK_W'(b));

    fws_clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (page_clk)
    );

    logic [LPA_W-1:0] page_lpa;
    logic [TAG_W-1:0] page_tag;
    logic             page_avoid;
    logic [DIE_W-1:0] page_avoid_die;

    always_ff @(posedge page_clk or negedge rst_n) begin
      if (!rst_n) begin
        page_lpa       <= '0;
        page_tag       <= '0;
        page_avoid     <= 1'b0;
        page_avoid_die <= '0;
      end else begin
        page_lpa       <= start_lpa;
        page_tag       <= start_tag;
        page_avoid     <= start_avoid;
        page_avoid_die <= start_avoid_die;
      end
    end

    assign lpa[b]       = page_lpa;
    assign tag[b]       = page_tag;
    assign avoid[b]     = page_avoid;
    assign avoid_die[b] = page_avoid_die;
  end

  // --------------------------------------------------------------------------
  // Units
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      closed   <= '0;
      unit_die <= '0;
    end else begin
      for (int u = 0; u < UNITS; u++) begin
        if (closing && (close_unit == UNIT_W'(u))) begin
          closed[u]   <= 1'b1;
          unit_die[u] <= pick_die;
        end else if (unit_grant[u]) begin
          closed[u] <= 1'b0;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Outcome events
  // --------------------------------------------------------------------------

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      event_valid[b]  = (state[b] == RELEASE);
      event_cancel[b] = cancel_kind[b];
      event_tag[b]    = tag[b];
      event_die[b]    = unit_die[b / 2];
    end
  end

endmodule
