// ============================================================================
// fws_skid_buffer.sv   Two-entry skid buffer at a valid/ready pin
// ============================================================================

module fws_skid_buffer #(
  parameter int WIDTH  = 8,
  // 0 where the consumer never holds out_ready low, which leaves the skid
  // entry out because it could never fill
  parameter bit STALLS = 1'b1
) (
  input  logic             clk,
  input  logic             rst_n,

  // in_ready may rise only in the cycle after an accept is seen high:
  // accept_fire in a cycle that takes a beat, accept otherwise
  input  logic             accept,
  input  logic             accept_fire,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             in_fire;
  logic             main_load;
  logic             skid_valid_next;

  assign in_fire   = in_valid & in_ready;
  assign main_load = ~out_valid | out_ready;

  // ---- Occupancy ----

  always_comb begin
    if (main_load) begin
      skid_valid_next = 1'b0;
    end else if (in_fire) begin
      skid_valid_next = 1'b1;
    end else begin
      skid_valid_next = skid_valid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      in_ready  <= 1'b0;
    end else begin
      if (main_load) begin
        out_valid <= skid_valid | in_fire;
      end
      in_ready <= (in_fire ? accept_fire : accept) & ~skid_valid_next;
    end
  end

  // ---- Data ----

  // The enables and selects below come from registers and from in_valid, so
  // out_ready, which arrives late from the pin, only gates the main enable.
  // Either register may load a word that no valid flag follows.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_data <= '0;
    end else if (main_load && (skid_valid || in_valid)) begin
      out_data <= skid_valid ? skid_data : in_data;
    end
  end

  // ---- Skid entry ----

  if (STALLS) begin : g_skid
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        skid_valid <= 1'b0;
        skid_data  <= '0;
      end else begin
        skid_valid <= skid_valid_next;
        if (!skid_valid && in_valid) begin
          skid_data <= in_data;
        end
      end
    end
  end else begin : g_no_skid
    assign skid_valid = 1'b0;
    assign skid_data  = '0;
  end

endmodule
