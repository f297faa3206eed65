// ============================================================================
// fws_fault_sram.sv   Behavioural SRAM with a selectable cell fault
// ============================================================================

`timescale 1ns/1ps

module fws_fault_sram #(
  parameter int DATA_W = 64,
  parameter int ADDR_W = 9
) (
  input  logic              clk,
  input  logic              men,
  input  logic              wen,
  input  logic              ren,
  input  logic [ADDR_W-1:0] addr,
  input  logic [DATA_W-1:0] din,
  input  logic [DATA_W-1:0] bm,
  output logic [DATA_W-1:0] dout,
  input  logic              bist_clk,
  input  logic              bist_en,
  input  logic              bist_men,
  input  logic              bist_wen,
  input  logic              bist_ren,
  input  logic [ADDR_W-1:0] bist_addr,
  input  logic [DATA_W-1:0] bist_din,
  input  logic [DATA_W-1:0] bist_bm
);

  // --------------------------------------------------------------------------
  // Fault selection
  // --------------------------------------------------------------------------

  // The kind and the cells come from plusargs. The testbench arms one
  // instance at a time by writing armed.
  localparam int NONE     = 0;
  localparam int STUCK    = 1;
  localparam int COUPLING = 2;

  int   kind           = NONE;
  bit   armed          = 1'b0;
  int   victim_addr    = 123;
  int   victim_bit     = 17;
  bit   stuck_value    = 1'b1;
  int   aggressor_addr = 200;

  initial begin
    string name;
    if ($value$plusargs("fault=%s", name)) begin
      case (name)
        "none":     kind = NONE;
        "stuck":    kind = STUCK;
        "coupling": kind = COUPLING;
        default:    $fatal(1, "unknown fault %s", name);
      endcase
    end
    void'($value$plusargs("fault_addr=%d", victim_addr));
    void'($value$plusargs("fault_bit=%d", victim_bit));
    void'($value$plusargs("stuck_value=%d", stuck_value));
    void'($value$plusargs("aggressor_addr=%d", aggressor_addr));
  end

  // --------------------------------------------------------------------------
  // Port select, as the macro's BIST enable does
  // --------------------------------------------------------------------------

  logic              sel_clk;
  logic              sel_men;
  logic              sel_wen;
  logic              sel_ren;
  logic [ADDR_W-1:0] sel_addr;
  logic [DATA_W-1:0] sel_din;
  logic [DATA_W-1:0] sel_bm;

  assign sel_clk  = bist_en ? bist_clk  : clk;
  assign sel_men  = bist_en ? bist_men  : men;
  assign sel_wen  = bist_en ? bist_wen  : wen;
  assign sel_ren  = bist_en ? bist_ren  : ren;
  assign sel_addr = bist_en ? bist_addr : addr;
  assign sel_din  = bist_en ? bist_din  : din;
  assign sel_bm   = bist_en ? bist_bm   : bm;

  // --------------------------------------------------------------------------
  // Array
  // --------------------------------------------------------------------------

  logic [DATA_W-1:0] cells [2**ADDR_W];

  // A stuck cell reads its stuck value whatever was written
  function automatic logic [DATA_W-1:0] read_word(int index);
    logic [DATA_W-1:0] word;
    word = cells[index];
    if (armed && kind == STUCK && index == victim_addr) begin
      word[victim_bit] = stuck_value;
    end
    return word;
  endfunction

  // Idempotent coupling: a rising write of the aggressor cell forces the
  // victim cell, in the same bit column, to 1
  task automatic write_word(int index, logic [DATA_W-1:0] value);
    logic previous;
    previous = cells[index][victim_bit];
    cells[index] = value;
    if (armed && kind == COUPLING && index == aggressor_addr && previous !== 1'b1 && value[victim_bit] === 1'b1) begin
      cells[victim_addr][victim_bit] = 1'b1;
    end
  endtask

  always @(posedge sel_clk) begin
    if (sel_men && sel_wen) begin
      logic [DATA_W-1:0] merged;
      merged = (cells[sel_addr] & ~sel_bm) | (sel_din & sel_bm);
      write_word(int'(sel_addr), merged);
      if (sel_ren) begin
        dout <= read_word(int'(sel_addr));
      end
    end else if (sel_men && sel_ren) begin
      dout <= read_word(int'(sel_addr));
    end
  end

endmodule
