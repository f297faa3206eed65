// ============================================================================
// fws_desc_table.sv   Descriptor table and tag free list
// ============================================================================

module fws_desc_table
  import fws_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  // ---- Descriptor write at acceptance ----
  input  logic                         write_valid,
  input  logic [TAG_W-1:0]             write_tag,
  input  logic [63:0]                  write_data,
  output logic                         write_ready,

  // ---- Outcome write of the state word ----
  input  logic                         update_valid,
  input  logic [TAG_W-1:0]             update_tag,
  input  logic [31:0]                  update_state,
  output logic                         update_ready,

  // ---- Record read ----
  input  logic                         read_valid,
  input  logic [TAG_W-1:0]             read_tag,
  output logic                         read_ready,
  output logic                         read_data_valid,
  output logic [ENTRY_W-1:0]           read_data,

  // ---- Tag free list ----
  output logic                         tag_available,
  output logic [TAG_W-1:0]             free_tag,
  input  logic                         tag_alloc,
  input  logic [TAG_W-1:0]             alloc_tag,
  input  logic [1:0]                   tag_free,
  input  logic [1:0][TAG_W-1:0]        free_tags,
  output logic [TAG_W:0]               tags_in_use,

  // ---- Memory BIST ----
  input  fws_bist_cmd_t                bist_cmd,
  output logic [1:0]                   bist_fail
);

  // --------------------------------------------------------------------------
  // Port sequencer
  // --------------------------------------------------------------------------

  localparam logic [2:0] IDLE       = 3'd0;
  localparam logic [2:0] READ_1     = 3'd1;
  localparam logic [2:0] READ_2     = 3'd2;
  localparam logic [2:0] READ_3     = 3'd3;
  localparam logic [2:0] UPDATE_1   = 3'd4;
  localparam logic [2:0] UPDATE_2   = 3'd5;
  localparam logic [2:0] UPDATE_3   = 3'd6;

  logic [2:0]               step;
  logic [TAG_W-1:0]         op_tag;
  logic [31:0]              op_state;

  logic [1:0]               port_men;
  logic [1:0]               port_wen;
  logic [1:0]               port_ren;
  logic [TAG_W-1:0]         port_addr;
  logic [1:0][47:0]         port_din;
  logic [1:0][47:0]         dout;
  logic [1:0][47:0]         capture;

  assign write_ready  = (step == IDLE) & write_valid;
  assign update_ready = (step == IDLE) & ~write_valid & update_valid;
  assign read_ready   = (step == IDLE) & ~write_valid & ~update_valid & read_valid;

  assign read_data_valid = (step == READ_3);
  assign read_data       = {capture[1], capture[0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step     <= IDLE;
      op_tag   <= '0;
      op_state <= '0;
    end else begin
      case (step)
        IDLE: begin
          if (update_ready) begin
            step     <= UPDATE_1;
            op_tag   <= update_tag;
            op_state <= update_state;
          end else if (read_ready) begin
            step <= READ_1;
          end
        end
        READ_1:   step <= READ_2;
        READ_2:   step <= READ_3;
        UPDATE_1: step <= UPDATE_2;
        UPDATE_2: step <= UPDATE_3;
        default:  step <= IDLE;
      endcase
    end
  end

  // ---- Port registers at the macro pins ----

  // The state word is rewritten with the stored descriptor bits read just before
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_men  <= '0;
      port_wen  <= '0;
      port_ren  <= '0;
      port_addr <= '0;
      port_din  <= '0;
    end else begin
      port_men <= '0;
      port_wen <= '0;
      port_ren <= '0;
      if (write_ready) begin
        port_men    <= 2'b11;
        port_wen    <= 2'b11;
        port_addr   <= write_tag;
        port_din[0] <= write_data[47:0];
        port_din[1] <= {write_data[63:48], 32'd0};
      end else if (update_ready) begin
        port_men[1] <= 1'b1;
        port_ren[1] <= 1'b1;
        port_addr   <= update_tag;
      end else if (read_ready) begin
        port_men  <= 2'b11;
        port_ren  <= 2'b11;
        port_addr <= read_tag;
      end else if (step == UPDATE_3) begin
        port_men[1] <= 1'b1;
        port_wen[1] <= 1'b1;
        port_addr   <= op_tag;
        port_din[1] <= {capture[1][47:32], op_state};
      end
    end
  end

  // --------------------------------------------------------------------------
  // Macros, capture registers and collars
  // --------------------------------------------------------------------------

  for (genvar m = 0; m < 2; m++) begin : g_macro
    logic                bist_en;
    logic                bist_men;
    logic                bist_wen;
    logic                bist_ren;
    logic [TAG_W-1:0]    bist_addr;
    logic [47:0]         bist_din;

    fws_sram_256x48 u_sram (
      .clk       (clk),
      .men       (port_men[m]),
      .wen       (port_wen[m]),
      .ren       (port_ren[m]),
      .addr      (port_addr),
      .din       (port_din[m]),
      .dout      (dout[m]),
      .bist_en   (bist_en),
      .bist_men  (bist_men),
      .bist_wen  (bist_wen),
      .bist_ren  (bist_ren),
      .bist_addr (bist_addr),
      .bist_din  (bist_din)
    );

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        capture[m] <= '0;
      end else begin
        capture[m] <= dout[m];
      end
    end

    fws_bist_collar #(
      .WIDTH  (48),
      .ADDR_W (TAG_W),
      .INDEX  (BANKS + m)
    ) u_collar (
      .clk       (clk),
      .rst_n     (rst_n),
      .cmd       (bist_cmd),
      .capture   (capture[m]),
      .bist_en   (bist_en),
      .bist_men  (bist_men),
      .bist_wen  (bist_wen),
      .bist_ren  (bist_ren),
      .bist_addr (bist_addr),
      .bist_din  (bist_din),
      .fail      (bist_fail[m])
    );
  end

  // --------------------------------------------------------------------------
  // Tag free list
  // --------------------------------------------------------------------------

  logic [TAGS-1:0]  used;
  logic [TAGS-1:0]  used_next;
  logic [TAG_W-1:0] first_free;
  logic             any_free;

  always_comb begin
    used_next = used;
    if (tag_alloc) begin
      used_next[alloc_tag] = 1'b1;
    end
    for (int i = 0; i < 2; i++) begin
      if (tag_free[i]) begin
        used_next[free_tags[i]] = 1'b0;
      end
    end
  end

  // Lowest free tag in two levels of sixteen, to keep the select shallow
  localparam int GROUP  = 16;
  localparam int GROUPS = TAGS / GROUP;

  logic [GROUPS-1:0]       group_free;
  logic [GROUPS-1:0][3:0]  group_first;
  logic [3:0]              first_group;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_free[g]  = ~(&used[g * GROUP +: GROUP]);
      group_first[g] = '0;
      for (int i = GROUP - 1; i >= 0; i--) begin
        if (!used[g * GROUP + i]) begin
          group_first[g] = 4'(i);
        end
      end
    end
    first_group = '0;
    for (int g = GROUPS - 1; g >= 0; g--) begin
      if (group_free[g]) begin
        first_group = 4'(g);
      end
    end
  end

  assign any_free   = |group_free;
  assign first_free = {first_group, group_first[first_group]};

  // The offer drops for a cycle after each allocation, so a stale tag is never offered
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      used          <= '0;
      free_tag      <= '0;
      tag_available <= 1'b0;
      tags_in_use   <= '0;
    end else begin
      used          <= used_next;
      free_tag      <= first_free;
      tag_available <= any_free & ~tag_alloc;
      tags_in_use   <= tags_in_use
                     + {{TAG_W{1'b0}}, tag_alloc}
                     - {{TAG_W{1'b0}}, tag_free[0]}
                     - {{TAG_W{1'b0}}, tag_free[1]};
    end
  end

endmodule
