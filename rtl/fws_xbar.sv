// ============================================================================
// fws_xbar.sv   Read slot sequencer and read bus merge
// ============================================================================

module fws_xbar
  import fws_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,

  // ---- Slots ----
  output logic [CHANNELS-1:0]                   slot,

  // ---- Engine read requests ----
  input  logic [CHANNELS-1:0]                   engine_read,
  input  logic [CHANNELS-1:0][BANK_W-1:0]       engine_bank,
  input  logic [CHANNELS-1:0][WORD_ADDR_W-1:0]  engine_addr,

  // ---- To the bank slices ----
  output logic                                  read_valid,
  output logic [BANK_W-1:0]                     read_bank,
  output logic [WORD_ADDR_W-1:0]                read_addr,

  // ---- Read bus from the two spines ----
  input  logic [1:0][63:0]                      spine_bus,

  // ---- Read words to the engines ----
  output logic [CHANNELS-1:0]                   word_valid,
  output logic [63:0]                           word
);

  // --------------------------------------------------------------------------
  // Slot sequencer
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= {{(CHANNELS-1){1'b0}}, 1'b1};
    end else begin
      slot <= {slot[CHANNELS-2:0], slot[CHANNELS-1]};
    end
  end

  // ---- Request merge ----

  always_comb begin
    read_valid = 1'b0;
    read_bank  = '0;
    read_addr  = '0;
    for (int k = 0; k < CHANNELS; k++) begin
      read_valid = read_valid | (slot[k] & engine_read[k]);
      read_bank  = read_bank | (engine_bank[k] & {BANK_W{slot[k]}});
      read_addr  = read_addr | (engine_addr[k] & {WORD_ADDR_W{slot[k]}});
    end
  end

  // --------------------------------------------------------------------------
  // Read return, three edges behind the request and one more at the east end
  // --------------------------------------------------------------------------

  logic [2:0]                 return_valid;
  logic [2:0][CHANNELS-1:0]   return_engine;
  logic [CHANNELS-1:0]        issue_engine;

  always_comb begin
    for (int k = 0; k < CHANNELS; k++) begin
      issue_engine[k] = slot[k] & engine_read[k];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return_valid  <= '0;
      return_engine <= '0;
      word_valid    <= '0;
      word          <= '0;
    end else begin
      return_valid  <= {return_valid[1:0], read_valid};
      return_engine <= {return_engine[1:0], issue_engine};
      word_valid    <= return_engine[2] & {CHANNELS{return_valid[2]}};
      if (return_valid[2]) begin
        word <= spine_bus[0] | spine_bus[1];
      end
    end
  end

endmodule
