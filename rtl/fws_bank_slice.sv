// ============================================================================
// fws_bank_slice.sv   Staging bank with its port and read bus stage
// ============================================================================

module fws_bank_slice
  import fws_pkg::*;
#(
  parameter int INDEX = 0
) (
  input  logic                     clk,
  input  logic                     rst_n,

  // ---- Write bus from the ingress ----
  input  logic                     write_valid,
  input  logic [BANK_W-1:0]        write_bank,
  input  logic [WORD_ADDR_W-1:0]   write_addr,
  input  logic [63:0]              write_data,

  // ---- Read slot from the crossbar ----
  input  logic                     read_valid,
  input  logic [BANK_W-1:0]        read_bank,
  input  logic [WORD_ADDR_W-1:0]   read_addr,

  // ---- AND-OR read bus along the spine ----
  input  logic [63:0]              read_bus_in,
  output logic [63:0]              read_bus_out,

  // ---- Memory BIST ----
  input  fws_bist_cmd_t            bist_cmd,
  output logic                     bist_fail
);

  // --------------------------------------------------------------------------
  // Port register
  // --------------------------------------------------------------------------

  logic                   write_hit;
  logic                   read_hit;
  logic                   port_men;
  logic                   port_wen;
  logic                   port_ren;
  logic [WORD_ADDR_W-1:0] port_addr;

  assign write_hit = write_valid & (write_bank == BANK_W'(INDEX));
  assign read_hit  = read_valid & (read_bank == BANK_W'(INDEX));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_men  <= 1'b0;
      port_wen  <= 1'b0;
      port_ren  <= 1'b0;
      port_addr <= '0;
    end else begin
      port_men <= write_hit | read_hit;
      port_wen <= write_hit;
      port_ren <= read_hit & ~write_hit;
      if (write_hit) begin
        port_addr <= write_addr;
      end else if (read_hit) begin
        port_addr <= read_addr;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Macro and capture register
  // --------------------------------------------------------------------------

  logic [63:0]            dout;
  logic [63:0]            capture;
  logic                   bist_en;
  logic                   bist_men;
  logic                   bist_wen;
  logic                   bist_ren;
  logic [WORD_ADDR_W-1:0] bist_addr;
  logic [63:0]            bist_din;

  // The write bus drives DIN without a register here, since DIN has a negative setup time
  fws_sram_512x64 u_sram (
    .clk       (clk),
    .men       (port_men),
    .wen       (port_wen),
    .ren       (port_ren),
    .addr      (port_addr),
    .din       (write_data),
    .dout      (dout),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture <= '0;
    end else begin
      capture <= dout;
    end
  end

  // --------------------------------------------------------------------------
  // Read bus stage
  // --------------------------------------------------------------------------

  logic read_access;
  logic read_select;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_access <= 1'b0;
      read_select <= 1'b0;
    end else begin
      read_access <= port_ren;
      read_select <= read_access;
    end
  end

  assign read_bus_out = read_bus_in | (capture & {64{read_select}});

  // --------------------------------------------------------------------------
  // BIST collar
  // --------------------------------------------------------------------------

  fws_bist_collar #(
    .WIDTH  (64),
    .ADDR_W (WORD_ADDR_W),
    .INDEX  (INDEX)
  ) u_collar (
    .clk       (clk),
    .rst_n     (rst_n),
    .cmd       (bist_cmd),
    .capture   (capture),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din),
    .fail      (bist_fail)
  );

endmodule
