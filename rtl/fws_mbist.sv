// ============================================================================
// fws_mbist.sv   March C- controller for the SRAM macros
// ============================================================================

module fws_mbist
  import fws_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              start_apb,
  input  logic              start_tap_toggle,
  input  logic              core_idle,
  input  logic [MACROS-1:0] collar_fail,
  output fws_bist_cmd_t     cmd,
  output fws_bist_sts_t     sts,
  output logic              active
);

  // --------------------------------------------------------------------------
  // Run parameters
  // --------------------------------------------------------------------------

  // The settle time holds the write-back port not ready before the second
  // idle check. It also lets the TAP see BUSY before DONE, PASS and the fail
  // bits are cleared, for any tck down to about 1 MHz.
  localparam int SETTLE_CYCLES = 256;

  // Two idle cycles follow the last access before bist_en falls, and the
  // rest cover the collars' compare pipeline.
  localparam int LEAVE_CYCLES = 8;
  localparam int LEAVE_SWITCH = LEAVE_CYCLES - 3;

  // A withdrawn start sets REFUSED this many cycles before BUSY falls, more
  // than the 8.333 ns bound on the crossing into the TAP, so every tck edge
  // that sees BUSY low also sees REFUSED high.
  localparam int WITHDRAW_CYCLES = 4;

  localparam int GROUPS     = 7;
  localparam int LAST_GROUP = GROUPS - 1;

  localparam logic [WORD_ADDR_W-1:0] BANK_LAST = WORD_ADDR_W'(511);
  localparam logic [WORD_ADDR_W-1:0] DESC_LAST = WORD_ADDR_W'(255);

  // --------------------------------------------------------------------------
  // Start requests
  // --------------------------------------------------------------------------

  logic       tap_sync;
  logic       tap_last;
  logic [2:0] settle;
  logic       tap_start;
  logic       start_request;

  fws_sync u_tap_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (start_tap_toggle),
    .q     (tap_sync)
  );

  // Edges are counted only once the synchronizer shows the real level, so a
  // TAP start that was high across a core reset is ignored.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle   <= 3'b000;
      tap_last <= 1'b0;
    end else begin
      settle   <= {settle[1:0], 1'b1};
      tap_last <= tap_sync;
    end
  end

  assign tap_start     = settle[2] && tap_sync && !tap_last;
  assign start_request = start_apb || tap_start;

  // --------------------------------------------------------------------------
  // Sequencer state
  // --------------------------------------------------------------------------

  typedef enum logic [2:0] {
    BIST_IDLE,
    BIST_SETTLE,
    BIST_ENTER,
    BIST_MARCH,
    BIST_LEAVE,
    BIST_WITHDRAW
  } bist_state_t;

  bist_state_t            state;
  logic [7:0]             delay;
  logic [2:0]             group;
  logic [2:0]             element;
  logic                   phase;
  logic [WORD_ADDR_W-1:0] addr;

  // --------------------------------------------------------------------------
  // March C- element table
  // --------------------------------------------------------------------------

  // Elements 0 to 5 are w0, r0 w1, r1 w0, down r0 w1, down r1 w0 and r0.
  logic                   two_ops;
  logic                   descending;
  logic                   next_descending;
  logic                   op_write;
  logic                   op_data;
  logic                   read_value;
  logic [WORD_ADDR_W-1:0] last_addr;
  logic                   word_done;
  logic                   element_done;
  logic                   group_done;
  logic                   run_done;

  assign two_ops         = (element != 3'd0) && (element != 3'd5);
  assign descending      = (element == 3'd3) || (element == 3'd4);
  assign next_descending = (element == 3'd2) || (element == 3'd3);
  assign read_value      = (element == 3'd2) || (element == 3'd4);
  assign op_write        = (element == 3'd0) || (two_ops && phase);
  assign op_data         = (element == 3'd0) ? 1'b0 : (phase ? !read_value : read_value);
  assign last_addr       = (group == 3'(LAST_GROUP)) ? DESC_LAST : BANK_LAST;

  assign word_done    = !two_ops || phase;
  assign element_done = word_done && (descending ? (addr == '0) : (addr == last_addr));
  assign group_done   = element_done && (element == 3'd5);
  assign run_done     = group_done && (group == 3'(LAST_GROUP));

  // --------------------------------------------------------------------------
  // Sequencer
  // --------------------------------------------------------------------------

  logic accept;
  logic confirm;
  logic withdraw;

  assign accept   = (state == BIST_IDLE) && start_request && core_idle;
  assign confirm  = (state == BIST_SETTLE) && (delay == '0) && core_idle;
  assign withdraw = (state == BIST_SETTLE) && (delay == '0) && !core_idle;

  // A start while a run is active is ignored
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= BIST_IDLE;
      delay <= '0;
    end else begin
      unique case (state)
        BIST_IDLE: begin
          if (accept) begin
            state <= BIST_SETTLE;
            delay <= 8'(SETTLE_CYCLES - 1);
          end
        end
        BIST_SETTLE: begin
          if (confirm) begin
            state <= BIST_ENTER;
            delay <= 8'd1;
          end else if (withdraw) begin
            state <= BIST_WITHDRAW;
            delay <= 8'(WITHDRAW_CYCLES - 1);
          end else begin
            delay <= delay - 8'd1;
          end
        end
        BIST_ENTER: begin
          if (delay == '0) begin
            state <= BIST_MARCH;
          end else begin
            delay <= delay - 8'd1;
          end
        end
        BIST_MARCH: begin
          if (run_done) begin
            state <= BIST_LEAVE;
            delay <= 8'(LEAVE_CYCLES - 1);
          end
        end
        BIST_LEAVE, BIST_WITHDRAW: begin
          if (delay == '0) begin
            state <= BIST_IDLE;
          end else begin
            delay <= delay - 8'd1;
          end
        end
        default: begin
          state <= BIST_IDLE;
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Address, element and group counters
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group   <= '0;
      element <= '0;
      phase   <= 1'b0;
      addr    <= '0;
    end else if (state != BIST_MARCH) begin
      group   <= '0;
      element <= '0;
      phase   <= 1'b0;
      addr    <= '0;
    end else if (!word_done) begin
      phase   <= 1'b1;
    end else if (group_done) begin
      group   <= group + 3'd1;
      element <= '0;
      phase   <= 1'b0;
      addr    <= '0;
    end else if (element_done) begin
      element <= element + 3'd1;
      phase   <= 1'b0;
      addr    <= next_descending ? last_addr : '0;
    end else begin
      phase   <= 1'b0;
      addr    <= descending ? addr - 1'b1 : addr + 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Command to the collars
  // --------------------------------------------------------------------------

  logic [MACROS-1:0] group_select;

  // Groups 0 to 5 are the unit pairs, group 6 the two descriptor macros
  always_comb begin
    group_select = '0;
    if (group == 3'(LAST_GROUP)) begin
      group_select[MACROS-2] = 1'b1;
      group_select[MACROS-1] = 1'b1;
    end else begin
      for (int g = 0; g < LAST_GROUP; g++) begin
        if (group == 3'(g)) begin
          group_select[2*g]   = 1'b1;
          group_select[2*g+1] = 1'b1;
        end
      end
    end
  end

  logic marching;

  assign marching = (state == BIST_MARCH);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd.select <= '0;
      cmd.men    <= 1'b0;
      cmd.wen    <= 1'b0;
      cmd.ren    <= 1'b0;
      cmd.addr   <= '0;
      cmd.data   <= 1'b0;
      cmd.check  <= 1'b0;
    end else begin
      cmd.select <= marching ? group_select : '0;
      cmd.men    <= marching;
      cmd.wen    <= marching && op_write;
      cmd.ren    <= marching && !op_write;
      cmd.addr   <= addr;
      cmd.data   <= op_data;
      cmd.check  <= marching && !op_write;
    end
  end

  // The macros take no access in the two cycles on either side of a change
  // of bist_en, which the idle ENTER and LEAVE cycles provide.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd.bist_en <= 1'b0;
    end else if (confirm) begin
      cmd.bist_en <= 1'b1;
    end else if ((state == BIST_LEAVE) && (delay == 8'(LEAVE_SWITCH))) begin
      cmd.bist_en <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd.clear <= 1'b0;
    end else begin
      cmd.clear <= confirm;
    end
  end

  // --------------------------------------------------------------------------
  // Status
  // --------------------------------------------------------------------------

  logic finish;
  logic release_start;

  assign finish        = (state == BIST_LEAVE) && (delay == '0);
  assign release_start = (state == BIST_WITHDRAW) && (delay == '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sts.busy <= 1'b0;
      active   <= 1'b0;
    end else if (accept) begin
      sts.busy <= 1'b1;
      active   <= 1'b1;
    end else begin
      if (release_start || finish) begin
        sts.busy <= 1'b0;
      end
      if (withdraw || finish) begin
        active <= 1'b0;
      end
    end
  end

  // A start refused at either idle check sets REFUSED and changes nothing else
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sts.refused <= 1'b0;
    end else if (confirm) begin
      sts.refused <= 1'b0;
    end else if ((state == BIST_IDLE) && start_request && !core_idle) begin
      sts.refused <= 1'b1;
    end else if (withdraw) begin
      sts.refused <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sts.done <= 1'b0;
      sts.pass <= 1'b0;
    end else if (confirm) begin
      sts.done <= 1'b0;
      sts.pass <= 1'b0;
    end else if (finish) begin
      sts.done <= 1'b1;
      sts.pass <= !(|collar_fail);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sts.fail <= '0;
    end else begin
      sts.fail <= collar_fail;
    end
  end

endmodule
