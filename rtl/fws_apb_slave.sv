// ============================================================================
// fws_apb_slave.sv   APB slave and its side of the crossing
// ============================================================================

module fws_apb_slave (
  input  logic        pclk,
  input  logic        presetn,
  input  logic [11:0] paddr,
  input  logic        psel,
  // A transfer starts from psel in its setup or access phase
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        penable,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  output logic        irq,
  output logic        xreq,
  output logic        xwrite,
  output logic [11:0] xaddr,
  output logic [31:0] xwdata,
  input  logic        xack,
  input  logic [31:0] xrdata,
  input  logic        xerr,
  input  logic        core_ready,
  input  logic        irq_core
);

  // --------------------------------------------------------------------------
  // Synchronizers
  // --------------------------------------------------------------------------

  logic ack_sync;
  logic ready_sync;

  fws_sync u_ack_sync (
    .clk   (pclk),
    .rst_n (presetn),
    .d     (xack),
    .q     (ack_sync)
  );

  fws_sync u_ready_sync (
    .clk   (pclk),
    .rst_n (presetn),
    .d     (core_ready),
    .q     (ready_sync)
  );

  fws_sync u_irq_sync (
    .clk   (pclk),
    .rst_n (presetn),
    .d     (irq_core),
    .q     (irq)
  );

  // --------------------------------------------------------------------------
  // Settle delay after reset
  // --------------------------------------------------------------------------

  logic [1:0] settle;

  // The synchronizers show their reset value for two edges after reset
  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      settle <= 2'b00;
    end else begin
      settle <= {settle[0], 1'b1};
    end
  end

  // --------------------------------------------------------------------------
  // Transfer state machine
  // --------------------------------------------------------------------------

  typedef enum logic [1:0] {
    APB_SETTLE,
    APB_IDLE,
    APB_WAIT,
    APB_DRAIN
  } apb_state_t;

  apb_state_t state;
  logic       start;
  logic       refuse;
  logic       abandon;
  logic       complete;
  logic       drained;

  assign start    = (state == APB_IDLE) && psel && ready_sync;
  assign refuse   = (state == APB_IDLE) && psel && !ready_sync;
  assign abandon  = (state == APB_WAIT) && !ready_sync;
  assign complete = (state == APB_WAIT) && ready_sync && ack_sync;
  assign drained  = (state == APB_DRAIN) && !pready && !ack_sync;

  // The next request waits in DRAIN until the core has dropped its
  // acknowledge, also after an abandoned request and after an APB reset.
  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      state <= APB_SETTLE;
    end else begin
      unique case (state)
        APB_SETTLE: begin
          if (settle[1]) begin
            state <= APB_DRAIN;
          end
        end
        APB_IDLE: begin
          if (start) begin
            state <= APB_WAIT;
          end else if (refuse) begin
            state <= APB_DRAIN;
          end
        end
        APB_WAIT: begin
          if (abandon || complete) begin
            state <= APB_DRAIN;
          end
        end
        APB_DRAIN: begin
          if (drained) begin
            state <= APB_IDLE;
          end
        end
        default: begin
          state <= APB_SETTLE;
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Request to the core
  // --------------------------------------------------------------------------

  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      xreq <= 1'b0;
    end else if (start) begin
      xreq <= 1'b1;
    end else if (abandon || complete) begin
      xreq <= 1'b0;
    end
  end

  // The held request has no reset. The core can still capture it for two
  // clk edges after presetn drops the request, and it must then see the
  // whole request rather than one half cleared.
  always_ff @(posedge pclk) begin
    if (start) begin
      xwrite <= pwrite;
      xaddr  <= paddr;
      xwdata <= pwdata;
    end
  end

  // --------------------------------------------------------------------------
  // Response
  // --------------------------------------------------------------------------

  logic respond;
  logic response_error;

  assign respond        = refuse || abandon || complete;
  assign response_error = refuse || abandon || xerr;

  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      pready  <= 1'b0;
      pslverr <= 1'b0;
      prdata  <= '0;
    end else if (respond) begin
      pready  <= 1'b1;
      pslverr <= response_error;
      prdata  <= (response_error || xwrite) ? 32'd0 : xrdata;
    end else begin
      pready  <= 1'b0;
      pslverr <= 1'b0;
      prdata  <= '0;
    end
  end

endmodule
