// ============================================================================
// fws_bist_collar.sv   BIST port register and read compare
// ============================================================================

module fws_bist_collar
  import fws_pkg::*;
#(
  parameter int WIDTH  = 64,
  parameter int ADDR_W = 9,
  parameter int INDEX  = 0
) (
  input  logic              clk,
  input  logic              rst_n,
  // The collar reads its own select bit and the address bits of its macro
  /* verilator lint_off UNUSEDSIGNAL */
  input  fws_bist_cmd_t     cmd,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [WIDTH-1:0]  capture,
  output logic              bist_en,
  output logic              bist_men,
  output logic              bist_wen,
  output logic              bist_ren,
  output logic [ADDR_W-1:0] bist_addr,
  output logic [WIDTH-1:0]  bist_din,
  output logic              fail
);

  // --------------------------------------------------------------------------
  // BIST port register
  // --------------------------------------------------------------------------

  logic selected;
  logic din_bit;

  assign selected = cmd.select[INDEX];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en  <= 1'b0;
      bist_men <= 1'b0;
      bist_wen <= 1'b0;
      bist_ren <= 1'b0;
    end else begin
      bist_en  <= cmd.bist_en;
      bist_men <= cmd.men && selected;
      bist_wen <= cmd.wen && selected;
      bist_ren <= cmd.ren && selected;
    end
  end

  // Address and data load only for the selected pair, so the other macros'
  // BIST pins stay still.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_addr <= '0;
      din_bit   <= 1'b0;
    end else if (selected) begin
      bist_addr <= cmd.addr[ADDR_W-1:0];
      din_bit   <= cmd.data;
    end
  end

  // Every bit of a March C- background is equal, so one flip-flop drives DIN
  assign bist_din = {WIDTH{din_bit}};

  // --------------------------------------------------------------------------
  // Expected data pipeline
  // --------------------------------------------------------------------------

  // Stage 1 is the port register, stage 2 the macro read and stage 3 the
  // slice's capture register, which holds the word for the compare.
  logic [2:0] check_pipe;
  logic [2:0] expect_pipe;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_pipe  <= '0;
      expect_pipe <= '0;
    end else begin
      check_pipe  <= {check_pipe[1:0], cmd.check && selected};
      expect_pipe <= {expect_pipe[1:0], cmd.data};
    end
  end

  // --------------------------------------------------------------------------
  // Compare and sticky fail
  // --------------------------------------------------------------------------

  logic mismatch;

  assign mismatch = |(capture ^ {WIDTH{expect_pipe[2]}});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= 1'b0;
    end else if (cmd.clear) begin
      fail <= 1'b0;
    end else if (check_pipe[2] && mismatch) begin
      fail <= 1'b1;
    end
  end

endmodule
