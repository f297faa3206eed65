// ============================================================================
// fws_tap.sv   IEEE 1149.1 TAP with MBIST registers
// ============================================================================

module fws_tap
  import fws_pkg::*;
(
  input  logic          tck,
  input  logic          trst_n,
  input  logic          tms,
  input  logic          tdi,
  output logic          tdo,
  output logic          mbist_start_toggle,
  input  fws_bist_sts_t bist_sts,
  input  logic          core_ready,
  input  logic          core_rst_n
);

  // --------------------------------------------------------------------------
  // Instructions and identification
  // --------------------------------------------------------------------------

  localparam logic [3:0]  IR_IDCODE       = 4'b0001;
  localparam logic [3:0]  IR_MBIST_CTRL   = 4'b1000;
  localparam logic [3:0]  IR_MBIST_STATUS = 4'b1001;
  localparam logic [3:0]  IR_CAPTURE      = 4'b0001;
  localparam logic [31:0] IDCODE          = 32'h1F5A_5001;

  // The version field is drawn by revision cells, so that a metal change
  // can set it
  logic [3:0] version;

  fws_revision #(
    .WIDTH (4),
    .VALUE (IDCODE[31:28])
  ) u_revision (
    .value (version)
  );

  localparam int DR_BITS     = 32;
  localparam int STATUS_BITS = 5 + MACROS;

  // --------------------------------------------------------------------------
  // Controller
  // --------------------------------------------------------------------------

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET = 4'hF,
    RUN_TEST_IDLE    = 4'hC,
    SELECT_DR_SCAN   = 4'h7,
    CAPTURE_DR       = 4'h6,
    SHIFT_DR         = 4'h2,
    EXIT1_DR         = 4'h1,
    PAUSE_DR         = 4'h3,
    EXIT2_DR         = 4'h0,
    UPDATE_DR        = 4'h5,
    SELECT_IR_SCAN   = 4'h4,
    CAPTURE_IR       = 4'hE,
    SHIFT_IR         = 4'hA,
    EXIT1_IR         = 4'h9,
    PAUSE_IR         = 4'hB,
    EXIT2_IR         = 4'h8,
    UPDATE_IR        = 4'hD
  } tap_state_t;

  tap_state_t state;
  tap_state_t state_next;

  always_comb begin
    unique case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
      SELECT_DR_SCAN:   state_next = tms ? SELECT_IR_SCAN   : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR         : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR         : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR        : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR         : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR        : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
      SELECT_IR_SCAN:   state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR         : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR         : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR        : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR         : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR        : SHIFT_IR;
      UPDATE_IR:        state_next = tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
      default:          state_next = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // --------------------------------------------------------------------------
  // Instruction register
  // --------------------------------------------------------------------------

  logic [3:0] ir_shift;
  logic [3:0] ir;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_shift <= IR_CAPTURE;
    end else if (state == CAPTURE_IR) begin
      ir_shift <= IR_CAPTURE;
    end else if (state == SHIFT_IR) begin
      ir_shift <= {tdi, ir_shift[3:1]};
    end
  end

  // IEEE 1149.1 updates the instruction on the falling edge
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir <= IR_IDCODE;
    end else if (state == TEST_LOGIC_RESET) begin
      ir <= IR_IDCODE;
    end else if (state == UPDATE_IR) begin
      ir <= ir_shift;
    end
  end

  // --------------------------------------------------------------------------
  // Status from the core
  // --------------------------------------------------------------------------

  logic ready_sync;
  logic busy_sync;
  logic refused_sync;
  logic status_stable;

  // The core reset clears READY at once, as it clears DONE, PASS and the
  // fail bits, so no capture sees them change while READY still reads 1.
  fws_sync u_ready_sync (
    .clk   (tck),
    .rst_n (core_rst_n),
    .d     (core_ready),
    .q     (ready_sync)
  );

  fws_sync u_busy_sync (
    .clk   (tck),
    .rst_n (trst_n),
    .d     (bist_sts.busy),
    .q     (busy_sync)
  );

  fws_sync u_refused_sync (
    .clk   (tck),
    .rst_n (trst_n),
    .d     (bist_sts.refused),
    .q     (refused_sync)
  );

  // DONE, PASS, REFUSED and the fail bits change only while BUSY is high, so
  // they are captured only while the synchronized BUSY is low. A withdrawn
  // start sets REFUSED before BUSY falls.
  assign status_stable = ready_sync && !busy_sync;

  logic [STATUS_BITS-1:0] status_word;

  assign status_word[0]           = ready_sync;
  assign status_word[1]           = busy_sync;
  assign status_word[2]           = status_stable ? bist_sts.done : 1'b0;
  assign status_word[3]           = status_stable ? refused_sync : 1'b0;
  assign status_word[4]           = status_stable ? bist_sts.pass : 1'b0;
  assign status_word[5 +: MACROS] = status_stable ? bist_sts.fail : '0;

  // --------------------------------------------------------------------------
  // Data registers
  // --------------------------------------------------------------------------

  // IDCODE, MBIST_STATUS and the one-bit registers share one shift register,
  // with tdi entering at the last bit of the selected length.
  logic [DR_BITS-1:0] dr;
  logic [DR_BITS-1:0] dr_capture;
  logic [DR_BITS-1:0] dr_shifted;
  logic [4:0]         dr_last;

  always_comb begin
    unique case (ir)
      IR_IDCODE:       dr_capture = {version, IDCODE[27:0]};
      IR_MBIST_STATUS: dr_capture = DR_BITS'(status_word);
      default:         dr_capture = '0;
    endcase
  end

  always_comb begin
    unique case (ir)
      IR_IDCODE:       dr_last = 5'(DR_BITS - 1);
      IR_MBIST_STATUS: dr_last = 5'(STATUS_BITS - 1);
      default:         dr_last = 5'd0;
    endcase
  end

  always_comb begin
    dr_shifted          = {1'b0, dr[DR_BITS-1:1]};
    dr_shifted[dr_last] = tdi;
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      dr <= '0;
    end else if (state == CAPTURE_DR) begin
      dr <= dr_capture;
    end else if (state == SHIFT_DR) begin
      dr <= dr_shifted;
    end
  end

  // --------------------------------------------------------------------------
  // MBIST start
  // --------------------------------------------------------------------------

  logic start_update;

  assign start_update = (state == UPDATE_DR) && (ir == IR_MBIST_CTRL) && dr[0] && ready_sync;

  // The start is a level held for one tck period from the falling edge in
  // Update-DR, not a lasting toggle, so a TAP reset that clears it never
  // reads as a new start in the core.
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      mbist_start_toggle <= 1'b0;
    end else begin
      mbist_start_toggle <= start_update;
    end
  end

  // --------------------------------------------------------------------------
  // Test data out
  // --------------------------------------------------------------------------

  logic tdo_next;

  always_comb begin
    unique case (state)
      SHIFT_IR: tdo_next = ir_shift[0];
      SHIFT_DR: tdo_next = dr[0];
      default:  tdo_next = 1'b0;
    endcase
  end

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
    end else begin
      tdo <= tdo_next;
    end
  end

endmodule
