// ============================================================================
// fws_ingress.sv   Write-back framing, reservation and write bus
// ============================================================================

module fws_ingress
  import fws_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  // ---- Write-back pins ----
  input  logic                     cache_wb_valid,
  output logic                     cache_wb_ready,
  input  logic                     cache_wb_desc,
  input  logic [63:0]              cache_wb_data,

  // ---- Control ----
  input  logic                     ingress_enable,
  input  logic                     mbist_active,
  input  logic [15:0]              idle_timeout,
  output logic                     idle_expired,
  output logic                     close_window,
  output logic                     frame_error,
  output logic                     ingress_idle,

  // ---- Notice ----
  input  logic                     notice_valid,
  input  logic [LPA_W-1:0]         notice_lpa,

  // ---- Page table ----
  input  logic                     target_valid,
  input  logic [BANK_W-1:0]        target_bank,
  output logic                     reserve,
  input  logic                     revoke,
  input  logic                     reserve_at_risk,
  output logic                     start,
  output logic [BANK_W-1:0]        start_bank,
  output logic [LPA_W-1:0]         start_lpa,
  output logic [TAG_W-1:0]         start_tag,
  output logic                     start_avoid,
  output logic [DIE_W-1:0]         start_avoid_die,
  output logic                     start_canceled,
  output logic                     fill_done,
  output logic [BANK_W-1:0]        fill_bank,
  input  logic [BANKS-1:0]         page_valid,

  // ---- Tag free list ----
  input  logic                     tag_available,
  input  logic [TAG_W-1:0]         free_tag,
  output logic                     tag_alloc,
  output logic [TAG_W-1:0]         alloc_tag,

  // ---- Descriptor table write ----
  output logic                     desc_write_valid,
  output logic [TAG_W-1:0]         desc_write_tag,
  output logic [63:0]              desc_write_data,
  input  logic                     desc_write_ready,

  // ---- Write bus to the banks ----
  output logic                     write_valid,
  output logic [BANK_W-1:0]        write_bank,
  output logic [WORD_ADDR_W-1:0]   write_addr,
  output logic [63:0]              write_data
);

  localparam int POS_W    = 10;
  localparam int LAST_POS = BANK_WORDS;

  // --------------------------------------------------------------------------
  // Pin register
  // --------------------------------------------------------------------------

  // Only the pin register sees the pins. The ingress takes a beat in every
  // cycle, so the beat taken at the pin in one cycle is popped in the next.
  logic        beat_valid;
  logic [64:0] beat;
  logic        accept_hold;
  logic        accept_fire;

  fws_skid_buffer #(
    .WIDTH  (65),
    .STALLS (1'b0)
  ) u_pin (
    .clk         (clk),
    .rst_n       (rst_n),
    .accept      (accept_hold),
    .accept_fire (accept_fire),
    .in_valid    (cache_wb_valid),
    .in_ready    (cache_wb_ready),
    .in_data     ({cache_wb_desc, cache_wb_data}),
    .out_valid   (beat_valid),
    .out_ready   (1'b1),
    .out_data    (beat)
  );

  // --------------------------------------------------------------------------
  // Framing by count
  // --------------------------------------------------------------------------

  logic [POS_W-1:0]  beat_pos;
  logic [POS_W-1:0]  beat_pos_step;
  logic [POS_W-1:0]  pin_pos;
  logic [POS_W-1:0]  pin_pos_step;
  logic              beat_is_desc;
  logic              res_valid;
  logic [BANK_W-1:0] res_bank;
  logic [TAG_W-1:0]  res_tag;

  // beat_pos is the place of the beat now popped, and pin_pos that of the
  // next beat at the pin, counting the one popped now
  assign beat_is_desc  = (beat_pos == '0);
  assign beat_pos_step = (beat_pos == POS_W'(LAST_POS)) ? '0 : beat_pos + 1'b1;
  assign pin_pos       = beat_valid ? beat_pos_step : beat_pos;
  assign pin_pos_step  = (pin_pos == POS_W'(LAST_POS)) ? '0 : pin_pos + 1'b1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_pos    <= '0;
      frame_error <= 1'b0;
    end else begin
      beat_pos    <= pin_pos;
      frame_error <= beat_valid & (beat[64] != beat_is_desc);
    end
  end

  // ---- Ready for the next cycle ----

  // A descriptor is taken only with a reservation that no descriptor now
  // popped takes and no close takes back in this cycle. While the reservation
  // is the free plane of a unit that the idle close may take, no descriptor is
  // taken in the window cycles, which alternate, so the unit can close in one
  // cycle and take its second page in the next. The pin register uses
  // accept_fire when it takes a beat in this cycle, and accept_hold otherwise.
  logic idle_reached;
  logic descriptor_ok;

  assign descriptor_ok = ingress_enable & ~mbist_active & res_valid & ~start & ~revoke
                       & ~(idle_reached & reserve_at_risk & ~close_window);
  assign accept_hold   = (pin_pos != '0) | descriptor_ok;
  assign accept_fire   = (pin_pos_step != '0) | descriptor_ok;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      close_window <= 1'b0;
    end else begin
      close_window <= ~close_window;
    end
  end

  // ---- Idle time ----

  // Counted from the pin register, so a beat taken in the last cycle still
  // holds the idle close off in this one. The count lags the pin by two
  // cycles, which the compare adds back.
  logic [15:0] idle_count;
  logic [15:0] idle_step;
  logic        idle_held;

  assign idle_step    = (idle_count == 16'hFFFF) ? idle_count : idle_count + 1'b1;
  assign idle_reached = ({1'b0, idle_count} + 17'd2) >= {1'b0, idle_timeout};
  assign idle_expired = idle_held & ~beat_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle_count <= '0;
      idle_held  <= 1'b0;
    end else begin
      idle_count <= beat_valid ? '0 : idle_step;
      idle_held  <= ~beat_valid & idle_reached;
    end
  end

  // --------------------------------------------------------------------------
  // Reservation a page ahead
  // --------------------------------------------------------------------------

  // A descriptor always leaves the pin register in the cycle after the pin,
  // where it takes the reservation
  assign reserve   = ~res_valid & target_valid & tag_available;
  assign tag_alloc = start;
  assign alloc_tag = res_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      res_bank  <= '0;
      res_tag   <= '0;
    end else begin
      if (reserve) begin
        res_valid <= 1'b1;
        res_bank  <= target_bank;
        res_tag   <= free_tag;
      end else if (start || revoke) begin
        res_valid <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Page fill
  // --------------------------------------------------------------------------

  logic                   cur_valid;
  logic [BANK_W-1:0]      cur_bank;
  logic [WORD_ADDR_W-1:0] cur_addr;
  logic                   data_pop;

  assign start           = beat_valid & beat_is_desc;
  assign start_bank      = res_bank;
  assign start_lpa       = beat[LPA_W-1:0];
  assign start_tag       = res_tag;
  assign start_avoid     = beat[DESC_AVOID_VALID];
  assign start_avoid_die = beat[DESC_AVOID_DIE_LSB +: DIE_W];
  assign start_canceled  = notice_valid & (notice_lpa == beat[LPA_W-1:0]);

  assign data_pop  = beat_valid & ~beat_is_desc & cur_valid;
  assign fill_done = data_pop & (cur_addr == WORD_ADDR_W'(BANK_WORDS - 1));
  assign fill_bank = cur_bank;

  // A canceled page is taken and not written
  logic cur_page_valid;

  always_comb begin
    cur_page_valid = 1'b0;
    for (int b = 0; b < BANKS; b++) begin
      if (cur_bank == BANK_W'(b)) begin
        cur_page_valid = page_valid[b];
      end
    end
  end

  assign write_valid = data_pop & cur_page_valid;
  assign write_bank  = cur_bank;
  assign write_addr  = cur_addr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cur_valid <= 1'b0;
      cur_bank  <= '0;
      cur_addr  <= '0;
    end else begin
      if (start) begin
        cur_valid <= 1'b1;
        cur_bank  <= res_bank;
        cur_addr  <= '0;
      end else if (data_pop) begin
        cur_addr <= cur_addr + 1'b1;
        if (fill_done) begin
          cur_valid <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_data <= '0;
    end else if (data_pop) begin
      write_data <= beat[63:0];
    end
  end

  // --------------------------------------------------------------------------
  // Descriptor table write, off the beat path
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      desc_write_valid <= 1'b0;
      desc_write_tag   <= '0;
      desc_write_data  <= '0;
    end else begin
      if (start) begin
        desc_write_valid <= 1'b1;
        desc_write_tag   <= res_tag;
        desc_write_data  <= beat[63:0];
      end else if (desc_write_ready) begin
        desc_write_valid <= 1'b0;
      end
    end
  end

  assign ingress_idle = ~cur_valid & ~beat_valid & ~desc_write_valid & (beat_pos == '0);

endmodule
