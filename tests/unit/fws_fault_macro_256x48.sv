// ============================================================================
// fws_fault_macro_256x48.sv   Faulty stand-in for the 256x48 macro
// ============================================================================

`timescale 1ns/1ps

// Takes the kit macro's name and pins, so the unit test links it in place of
// the real macro behind the project's own wrapper.
module RM_IHPSG13_1P_256x48_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [47:0] A_DIN,
  input  logic        A_DLY,
  output logic [47:0] A_DOUT,
  input  logic [47:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [47:0] A_BIST_DIN,
  input  logic [47:0] A_BIST_BM
);

  fws_fault_sram #(
    .DATA_W (48),
    .ADDR_W (8)
  ) u_core (
    .clk       (A_CLK),
    .men       (A_MEN),
    .wen       (A_WEN),
    .ren       (A_REN),
    .addr      (A_ADDR),
    .din       (A_DIN),
    .bm        (A_BM),
    .dout      (A_DOUT),
    .bist_clk  (A_BIST_CLK),
    .bist_en   (A_BIST_EN),
    .bist_men  (A_BIST_MEN),
    .bist_wen  (A_BIST_WEN),
    .bist_ren  (A_BIST_REN),
    .bist_addr (A_BIST_ADDR),
    .bist_din  (A_BIST_DIN),
    .bist_bm   (A_BIST_BM)
  );

endmodule
