// ============================================================================
// fws_die_alloc.sv   Open block and next page of each die
// ============================================================================

module fws_die_alloc
  import fws_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,

  // ---- Configuration ----
  input  logic [NUM_DIES-1:0]                   die_load,
  input  logic [NUM_DIES-1:0]                   die_disable,
  input  logic [BLOCK_W-1:0]                    load_block,
  input  logic [PAGE_W-1:0]                     load_page,
  input  logic [NUM_DIES-1:0][BLOCK_W-1:0]      die_block_limit,
  input  logic [8:0]                            pages_per_block,

  // ---- Program status from each channel ----
  input  logic [CHANNELS-1:0]                   done_valid,
  input  logic [CHANNELS-1:0][LOCAL_DIE_W-1:0]  done_die,
  input  logic [CHANNELS-1:0]                   done_fail,

  // ---- Die state ----
  output logic [NUM_DIES-1:0]                   die_enabled,
  output logic [NUM_DIES-1:0]                   die_retired,
  output logic [NUM_DIES-1:0][BLOCK_W-1:0]      die_block,
  output logic [NUM_DIES-1:0][PAGE_W-1:0]       die_page,
  output logic                                  ev_die_retired
);

  logic [NUM_DIES-1:0] done;
  logic [NUM_DIES-1:0] fail;
  logic [NUM_DIES-1:0] retire;

  for (genvar d = 0; d < NUM_DIES; d++) begin : g_die
    localparam int CHANNEL = d % CHANNELS;
    localparam int LOCAL   = d / CHANNELS;

    logic [PAGE_W:0]    page_step;
    logic [BLOCK_W:0]   block_step;
    logic               wrap;
    logic               advance_block;
    logic               past_limit;
    logic               position_load;
    logic               position_clk;

    assign done[d] = done_valid[CHANNEL] & (done_die[CHANNEL] == LOCAL_DIE_W'(LOCAL));
    assign fail[d] = done_fail[CHANNEL];

    // ---- Next position after a program ----

    assign page_step     = {1'b0, die_page[d]} + 1'b1;
    assign wrap          = (page_step >= pages_per_block);
    assign advance_block = fail[d] | wrap;
    assign block_step    = {1'b0, die_block[d]} + 1'b1;
    assign past_limit    = (block_step > {1'b0, die_block_limit[d]});
    assign retire[d]     = done[d] & advance_block & past_limit & ~die_retired[d];

    // ---- Block and page, loaded rarely ----

    assign position_load = die_load[d] | (done[d] & ~retire[d]);

    fws_clock_gate u_gate (
      .clk         (clk),
      .enable      (position_load),
      .test_enable (scan_en),
      .gated_clk   (position_clk)
    );

    // A retiring die keeps its last block, because no block is open after it
    logic [BLOCK_W-1:0] block;
    logic [PAGE_W-1:0]  page;

    always_ff @(posedge position_clk or negedge rst_n) begin
      if (!rst_n) begin
        block <= '0;
        page  <= '0;
      end else if (die_load[d]) begin
        block <= load_block;
        page  <= load_page;
      end else if (advance_block) begin
        block <= block_step[BLOCK_W-1:0];
        page  <= '0;
      end else begin
        page  <= page_step[PAGE_W-1:0];
      end
    end

    assign die_block[d] = block;
    assign die_page[d]  = page;

    // ---- Enable and retire ----

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        die_enabled[d] <= 1'b0;
        die_retired[d] <= 1'b0;
      end else begin
        if (die_disable[d]) begin
          die_enabled[d] <= 1'b0;
        end else if (die_load[d]) begin
          die_enabled[d] <= 1'b1;
        end
        if (die_load[d]) begin
          die_retired[d] <= 1'b0;
        end else if (retire[d]) begin
          die_retired[d] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_die_retired <= 1'b0;
    end else begin
      ev_die_retired <= |retire;
    end
  end

endmodule
