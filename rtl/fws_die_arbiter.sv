// ============================================================================
// fws_die_arbiter.sv   One-cycle token-bucket die pick
// ============================================================================

module fws_die_arbiter
  import fws_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,

  input  logic [7:0]                            token_rate,
  input  logic [TOKEN_W-2:0]                    token_cap,
  input  logic [CHARGE_W-1:0]                   charge_init,
  input  logic [NUM_DIES-1:0]                   die_load,

  input  logic [NUM_DIES-1:0]                   die_enabled,
  input  logic [NUM_DIES-1:0]                   die_retired,
  input  logic [CHANNELS-1:0]                   queue_room,
  input  logic [CHANNELS-1:0]                   queue_empty,
  input  logic [NUM_DIES-1:0]                   exclude,
  input  logic                                  take_request,
  input  logic [UNIT_W-1:0]                     take_unit,

  input  logic [CHANNELS-1:0]                   charge_valid,
  input  logic [CHANNELS-1:0][LOCAL_DIE_W-1:0]  charge_die,
  input  logic [CHANNELS-1:0][CHARGE_W-1:0]     charge_value,

  output logic                                  pick_taken,
  output logic [DIE_W-1:0]                      pick_die,
  output logic [NUM_DIES-1:0]                   available,
  output logic [CHANNELS-1:0]                   push,
  output logic [UNIT_W-1:0]                     push_unit,
  output logic [LOCAL_DIE_W-1:0]                push_die,
  output logic [NUM_DIES-1:0][TOKEN_W-1:0]      tokens,
  output logic [NUM_DIES-1:0][CHARGE_W-1:0]     charge
);

  // --------------------------------------------------------------------------
  // Bucket arithmetic, both outcomes ahead of the pick
  // --------------------------------------------------------------------------

  logic [NUM_DIES-1:0][TOKEN_W-1:0] refilled;
  logic [NUM_DIES-1:0][TOKEN_W-1:0] charged;
  logic [7:0]                       rate;
  logic [TOKEN_W-2:0]               cap;
  logic signed [TOKEN_W:0]          headroom;

  // The register settings are copied here, with cap - rate formed once, so
  // each bucket starts from flip-flops at its own place. A new setting thus
  // takes effect one cycle later.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rate     <= '0;
      cap      <= '0;
      headroom <= '0;
    end else begin
      rate     <= token_rate;
      cap      <= token_cap;
      headroom <= $signed({2'b00, token_cap}) - $signed({{(TOKEN_W-7){1'b0}}, token_rate});
    end
  end

  // The saturation test, the refill and both charged values are formed side
  // by side from registers, so the taken pick only selects among them
  always_comb begin
    for (int d = 0; d < NUM_DIES; d++) begin
      logic               saturate;
      logic [TOKEN_W-1:0] sum;
      logic [TOKEN_W-1:0] sum_charged;
      logic [TOKEN_W-1:0] cap_charged;
      saturate    = $signed({tokens[d][TOKEN_W-1], tokens[d]}) > headroom;
      sum         = tokens[d] + {{(TOKEN_W-8){1'b0}}, rate};
      sum_charged = tokens[d] + {{(TOKEN_W-8){1'b0}}, rate} - {{(TOKEN_W-CHARGE_W){1'b0}}, charge[d]};
      cap_charged = {1'b0, cap} - {{(TOKEN_W-CHARGE_W){1'b0}}, charge[d]};
      refilled[d] = saturate ? {1'b0, cap} : sum;
      charged[d]  = saturate ? cap_charged : sum_charged;
    end
  end

  // --------------------------------------------------------------------------
  // Eligibility
  // --------------------------------------------------------------------------

  // A unit pushed in the last cycle reaches its queue only at this edge, so
  // its channel has room only if the queue is empty
  logic [NUM_DIES-1:0] eligible;
  logic [CHANNELS-1:0] room;

  assign room = (push & queue_empty) | (~push & queue_room);

  always_comb begin
    for (int d = 0; d < NUM_DIES; d++) begin
      available[d] = die_enabled[d]
                   & ~die_retired[d]
                   & ~tokens[d][TOKEN_W-1]
                   & room[d % CHANNELS];
      eligible[d]  = available[d] & ~exclude[d];
    end
  end

  // The dies a unit could take, whatever its pages exclude, are an output:
  // the page table offers the pick to a unit whose pages allow one of them

  // --------------------------------------------------------------------------
  // Round robin from the die after the last taken pick
  // --------------------------------------------------------------------------

  logic [DIE_W-1:0]    pointer;
  logic [NUM_DIES-1:0] above_pointer;
  logic [NUM_DIES-1:0] eligible_above;
  logic [NUM_DIES-1:0] candidates;
  logic [NUM_DIES-1:0] pick_onehot;
  logic                pick_valid;

  always_comb begin
    for (int d = 0; d < NUM_DIES; d++) begin
      above_pointer[d] = (d > pointer);
    end
  end

  assign eligible_above = eligible & above_pointer;
  assign candidates     = (|eligible_above) ? eligible_above : eligible;
  assign pick_onehot    = candidates & (~candidates + 1'b1);
  assign pick_valid     = |eligible;
  assign pick_taken     = pick_valid & take_request;

  always_comb begin
    pick_die = '0;
    for (int d = 0; d < NUM_DIES; d++) begin
      if (pick_onehot[d]) begin
        pick_die = pick_die | DIE_W'(d);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pointer <= DIE_W'(NUM_DIES - 1);
    end else if (pick_taken) begin
      pointer <= pick_die;
    end
  end

  // ---- Queue push, registered on its way to the channel engines ----

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      push      <= '0;
      push_unit <= '0;
      push_die  <= '0;
    end else begin
      for (int c = 0; c < CHANNELS; c++) begin
        push[c] <= pick_taken & (pick_die[1:0] == 2'(c));
      end
      if (pick_taken) begin
        push_unit <= take_unit;
        push_die  <= pick_die[DIE_W-1:2];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Token counts
  // --------------------------------------------------------------------------

  // The pick only selects between the two values already formed above
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tokens <= '0;
    end else begin
      for (int d = 0; d < NUM_DIES; d++) begin
        if (die_load[d]) begin
          tokens[d] <= '0;
        end else if (pick_taken && pick_onehot[d]) begin
          tokens[d] <= charged[d];
        end else begin
          tokens[d] <= refilled[d];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Charge per die
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      charge <= '0;
    end else begin
      for (int d = 0; d < NUM_DIES; d++) begin
        if (die_load[d]) begin
          charge[d] <= charge_init;
        end else if (charge_valid[d % CHANNELS] && (charge_die[d % CHANNELS] == LOCAL_DIE_W'(d / CHANNELS))) begin
          charge[d] <= charge_value[d % CHANNELS];
        end
      end
    end
  end

endmodule
