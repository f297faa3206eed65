// ============================================================================
// fws_top.sv   Flush write scheduler top level
// ============================================================================

module fws_top
  import fws_pkg::*;
(
  // ---- Core clock, reset and test ----
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  // The scan chains are stitched in the layout, which drives scan_out
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out,

  // ---- Write-back, notice, refetch and commit ----
  input  logic        cache_wb_valid,
  output logic        cache_wb_ready,
  input  logic        cache_wb_desc,
  input  logic [63:0] cache_wb_data,
  input  logic        cache_dirty_valid,
  input  logic [31:0] cache_dirty_lpa,
  output logic        cache_refetch_valid,
  input  logic        cache_refetch_ready,
  output logic [63:0] cache_refetch_data,
  output logic        cache_commit_valid,
  input  logic        cache_commit_ready,
  output logic [63:0] cache_commit_data,

  // ---- Channels ----
  output logic        chan0_cmd_valid,
  input  logic        chan0_cmd_ready,
  output logic [31:0] chan0_cmd_data,
  output logic        chan0_data_valid,
  input  logic        chan0_data_ready,
  output logic [15:0] chan0_data_word,
  input  logic        chan0_sts_valid,
  output logic        chan0_sts_ready,
  input  logic [15:0] chan0_sts_data,

  output logic        chan1_cmd_valid,
  input  logic        chan1_cmd_ready,
  output logic [31:0] chan1_cmd_data,
  output logic        chan1_data_valid,
  input  logic        chan1_data_ready,
  output logic [15:0] chan1_data_word,
  input  logic        chan1_sts_valid,
  output logic        chan1_sts_ready,
  input  logic [15:0] chan1_sts_data,

  output logic        chan2_cmd_valid,
  input  logic        chan2_cmd_ready,
  output logic [31:0] chan2_cmd_data,
  output logic        chan2_data_valid,
  input  logic        chan2_data_ready,
  output logic [15:0] chan2_data_word,
  input  logic        chan2_sts_valid,
  output logic        chan2_sts_ready,
  input  logic [15:0] chan2_sts_data,

  output logic        chan3_cmd_valid,
  input  logic        chan3_cmd_ready,
  output logic [31:0] chan3_cmd_data,
  output logic        chan3_data_valid,
  input  logic        chan3_data_ready,
  output logic [15:0] chan3_data_word,
  input  logic        chan3_sts_valid,
  output logic        chan3_sts_ready,
  input  logic [15:0] chan3_sts_data,

  // ---- APB ----
  input  logic        pclk,
  input  logic        presetn,
  input  logic [11:0] paddr,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  output logic        irq,

  // ---- TAP ----
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo
);

  localparam int DPC = DIES_PER_CHANNEL;

  assign scan_out = '0;

  // --------------------------------------------------------------------------
  // Clock roots and resets
  // --------------------------------------------------------------------------

  logic pclk_root;
  logic tck_root;
  logic core_rst_n;
  logic apb_rst_n;
  logic tap_rst_n;

  fws_clock_mux u_pclk_mux (
    .func_clk  (pclk),
    .test_clk  (clk),
    .test_mode (test_mode),
    .clk_out   (pclk_root)
  );

  fws_clock_mux u_tck_mux (
    .func_clk  (tck),
    .test_clk  (clk),
    .test_mode (test_mode),
    .clk_out   (tck_root)
  );

  fws_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  fws_reset_sync u_apb_reset (
    .clk       (pclk_root),
    .rst_n_in  (presetn),
    .test_mode (test_mode),
    .rst_n_out (apb_rst_n)
  );

  fws_reset_sync u_tap_reset (
    .clk       (tck_root),
    .rst_n_in  (trst_n),
    .test_mode (test_mode),
    .rst_n_out (tap_rst_n)
  );

  // --------------------------------------------------------------------------
  // Registers, APB, TAP and memory BIST
  // --------------------------------------------------------------------------

  fws_cfg_t      cfg;
  fws_sts_t      sts;
  fws_bist_cmd_t bist_cmd;
  fws_bist_sts_t bist_sts;

  logic        xreq;
  logic        xwrite;
  logic [11:0] xaddr;
  logic [31:0] xwdata;
  logic        xack;
  logic [31:0] xrdata;
  logic        xerr;
  logic        core_ready;
  logic        irq_core;
  logic        mbist_start_toggle;
  logic        mbist_active;
  logic [MACROS-1:0] collar_fail;

  fws_apb_slave u_apb (
    .pclk       (pclk_root),
    .presetn    (apb_rst_n),
    .paddr      (paddr),
    .psel       (psel),
    .penable    (penable),
    .pwrite     (pwrite),
    .pwdata     (pwdata),
    .prdata     (prdata),
    .pready     (pready),
    .pslverr    (pslverr),
    .irq        (irq),
    .xreq       (xreq),
    .xwrite     (xwrite),
    .xaddr      (xaddr),
    .xwdata     (xwdata),
    .xack       (xack),
    .xrdata     (xrdata),
    .xerr       (xerr),
    .core_ready (core_ready),
    .irq_core   (irq_core)
  );

  fws_csr u_csr (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .xreq       (xreq),
    .xwrite     (xwrite),
    .xaddr      (xaddr),
    .xwdata     (xwdata),
    .xack       (xack),
    .xrdata     (xrdata),
    .xerr       (xerr),
    .core_ready (core_ready),
    .irq_core   (irq_core),
    .cfg        (cfg),
    .sts        (sts),
    .bist_sts   (bist_sts)
  );

  fws_tap u_tap (
    .tck                (tck_root),
    .trst_n             (tap_rst_n),
    .tms                (tms),
    .tdi                (tdi),
    .tdo                (tdo),
    .mbist_start_toggle (mbist_start_toggle),
    .bist_sts           (bist_sts),
    .core_ready         (core_ready),
    .core_rst_n         (core_rst_n)
  );

  fws_mbist u_mbist (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .start_apb        (cfg.mbist_start),
    .start_tap_toggle (mbist_start_toggle),
    .core_idle        (sts.core_idle),
    .collar_fail      (collar_fail),
    .cmd              (bist_cmd),
    .sts              (bist_sts),
    .active           (mbist_active)
  );

  // --------------------------------------------------------------------------
  // Core nets
  // --------------------------------------------------------------------------

  // ---- Notice and ingress ----
  logic                         notice_valid;
  logic [LPA_W-1:0]             notice_lpa;
  logic                         idle_expired;
  logic                         close_window;
  logic                         ingress_idle;
  logic                         frame_error;
  logic                         target_valid;
  logic [BANK_W-1:0]            target_bank;
  logic                         reserve;
  logic                         revoke;
  logic                         reserve_at_risk;
  logic                         start;
  logic [BANK_W-1:0]            start_bank;
  logic [LPA_W-1:0]             start_lpa;
  logic [TAG_W-1:0]             start_tag;
  logic                         start_avoid;
  logic [DIE_W-1:0]             start_avoid_die;
  logic                         start_canceled;
  logic                         fill_done;
  logic [BANK_W-1:0]            fill_bank;
  logic [BANKS-1:0]             page_valid;

  // ---- Tags and descriptor table ----
  logic                         tag_available;
  logic [TAG_W-1:0]             free_tag;
  logic                         tag_alloc;
  logic [TAG_W-1:0]             alloc_tag;
  logic [1:0]                   tag_free;
  logic [1:0][TAG_W-1:0]        free_tags;
  logic [TAG_W:0]               tags_in_use;
  logic                         desc_write_valid;
  logic [TAG_W-1:0]             desc_write_tag;
  logic [63:0]                  desc_write_data;
  logic                         desc_write_ready;
  logic                         update_valid;
  logic [TAG_W-1:0]             update_tag;
  logic [31:0]                  update_state;
  logic                         update_ready;
  logic                         read_valid;
  logic [TAG_W-1:0]             read_tag;
  logic                         read_ready;
  logic                         read_data_valid;
  logic [ENTRY_W-1:0]           read_data;

  // ---- Write bus ----
  logic                         write_valid;
  logic [BANK_W-1:0]            write_bank;
  logic [WORD_ADDR_W-1:0]       write_addr;
  logic [63:0]                  write_data;

  // ---- Close and pick ----
  logic                         close_request;
  logic [NUM_DIES-1:0]          close_exclude;
  logic [UNIT_W-1:0]            close_unit;
  logic                         pick_taken;
  logic [DIE_W-1:0]             pick_die;
  logic [NUM_DIES-1:0]          die_available;

  // ---- Dies ----
  logic [NUM_DIES-1:0]                  die_enabled;
  logic [NUM_DIES-1:0]                  die_retired;
  logic [NUM_DIES-1:0][BLOCK_W-1:0]     die_block;
  logic [NUM_DIES-1:0][PAGE_W-1:0]      die_page;
  logic [NUM_DIES-1:0][TOKEN_W-1:0]     die_tokens;
  logic [NUM_DIES-1:0][CHARGE_W-1:0]    die_charge;
  logic [NUM_DIES-1:0]                  die_busy;
  logic                                 ev_die_retired;

  // ---- Engines ----
  logic [CHANNELS-1:0]                  cmd_valid;
  logic [CHANNELS-1:0]                  cmd_ready;
  logic [CHANNELS-1:0][31:0]            cmd_data;
  logic [CHANNELS-1:0]                  data_valid;
  logic [CHANNELS-1:0]                  data_ready;
  logic [CHANNELS-1:0][15:0]            data_word;
  logic [CHANNELS-1:0]                  sts_valid;
  logic [CHANNELS-1:0]                  sts_ready;
  logic [CHANNELS-1:0][15:0]            sts_data;
  logic [CHANNELS-1:0]                  queue_room;
  logic [CHANNELS-1:0]                  queue_empty;
  logic [CHANNELS-1:0]                  push;
  logic [UNIT_W-1:0]                    push_unit;
  logic [LOCAL_DIE_W-1:0]               push_die;
  logic [CHANNELS-1:0]                  grant_request;
  logic [CHANNELS-1:0]                  grant_drop;
  logic [CHANNELS-1:0][UNIT_W-1:0]      grant_unit;
  logic [CHANNELS-1:0]                  grant_ok;
  logic [CHANNELS-1:0][1:0]             grant_mask;
  logic [CHANNELS-1:0][1:0][TAG_W-1:0]  grant_tag;
  logic [CHANNELS-1:0][BANKS-1:0]       engine_release;
  logic [BANKS-1:0]                     bank_release;
  logic [CHANNELS-1:0]                  slot;
  logic [CHANNELS-1:0]                  engine_read;
  logic [CHANNELS-1:0][BANK_W-1:0]      engine_bank;
  logic [CHANNELS-1:0][WORD_ADDR_W-1:0] engine_addr;
  logic [CHANNELS-1:0]                  word_valid;
  logic [63:0]                          word;
  logic [CHANNELS-1:0]                  done_valid;
  logic [CHANNELS-1:0][LOCAL_DIE_W-1:0] done_die;
  logic [CHANNELS-1:0]                  done_fail;
  logic [CHANNELS-1:0][CHARGE_W-1:0]    done_charge;
  logic [CHANNELS-1:0]                  stray_status;
  logic [CHANNELS-1:0]                  engine_idle;
  logic [NUM_DIES-1:0]                  result_valid;
  logic [NUM_DIES-1:0]                  result_fail;
  logic [NUM_DIES-1:0][1:0]             result_mask;
  logic [NUM_DIES-1:0][1:0][TAG_W-1:0]  result_tag;
  logic [NUM_DIES-1:0]                  result_take;

  // ---- Outcomes ----
  logic [BANKS-1:0]                     event_valid;
  logic [BANKS-1:0]                     event_cancel;
  logic [BANKS-1:0][TAG_W-1:0]          event_tag;
  logic [BANKS-1:0][DIE_W-1:0]          event_die;
  logic [BANKS-1:0]                     event_take;
  logic                                 ev_commit;
  logic                                 ev_refetch;
  logic                                 ev_program_fail;
  logic                                 ev_cancel;

  // ---- Read path ----
  logic                                 slice_read_valid;
  logic [BANK_W-1:0]                    slice_read_bank;
  logic [WORD_ADDR_W-1:0]               slice_read_addr;
  logic [BANKS:0][63:0]                 read_chain;
  logic [1:0][63:0]                     spine_bus;

  // --------------------------------------------------------------------------
  // Ingress side
  // --------------------------------------------------------------------------

  fws_ingress u_ingress (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .cache_wb_valid   (cache_wb_valid),
    .cache_wb_ready   (cache_wb_ready),
    .cache_wb_desc    (cache_wb_desc),
    .cache_wb_data    (cache_wb_data),
    .ingress_enable   (cfg.ingress_enable),
    .mbist_active     (mbist_active),
    .idle_timeout     (cfg.idle_timeout),
    .idle_expired     (idle_expired),
    .close_window     (close_window),
    .frame_error      (frame_error),
    .ingress_idle     (ingress_idle),
    .notice_valid     (notice_valid),
    .notice_lpa       (notice_lpa),
    .target_valid     (target_valid),
    .target_bank      (target_bank),
    .reserve          (reserve),
    .revoke           (revoke),
    .reserve_at_risk  (reserve_at_risk),
    .start            (start),
    .start_bank       (start_bank),
    .start_lpa        (start_lpa),
    .start_tag        (start_tag),
    .start_avoid      (start_avoid),
    .start_avoid_die  (start_avoid_die),
    .start_canceled   (start_canceled),
    .fill_done        (fill_done),
    .fill_bank        (fill_bank),
    .page_valid       (page_valid),
    .tag_available    (tag_available),
    .free_tag         (free_tag),
    .tag_alloc        (tag_alloc),
    .alloc_tag        (alloc_tag),
    .desc_write_valid (desc_write_valid),
    .desc_write_tag   (desc_write_tag),
    .desc_write_data  (desc_write_data),
    .desc_write_ready (desc_write_ready),
    .write_valid      (write_valid),
    .write_bank       (write_bank),
    .write_addr       (write_addr),
    .write_data       (write_data)
  );

  fws_page_table u_page_table (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .dirty_valid     (cache_dirty_valid),
    .dirty_lpa       (cache_dirty_lpa),
    .notice_valid    (notice_valid),
    .notice_lpa      (notice_lpa),
    .idle_expired    (idle_expired),
    .close_window    (close_window),
    .target_valid    (target_valid),
    .target_bank     (target_bank),
    .reserve         (reserve),
    .revoke          (revoke),
    .reserve_at_risk (reserve_at_risk),
    .start           (start),
    .start_bank      (start_bank),
    .start_lpa       (start_lpa),
    .start_tag       (start_tag),
    .start_avoid     (start_avoid),
    .start_avoid_die (start_avoid_die),
    .start_canceled  (start_canceled),
    .fill_done       (fill_done),
    .fill_bank       (fill_bank),
    .page_valid      (page_valid),
    .close_request   (close_request),
    .close_exclude   (close_exclude),
    .close_unit      (close_unit),
    .pick_taken      (pick_taken),
    .pick_die        (pick_die),
    .die_available   (die_available),
    .grant_request   (grant_request),
    .grant_drop      (grant_drop),
    .grant_unit      (grant_unit),
    .grant_ok        (grant_ok),
    .grant_mask      (grant_mask),
    .grant_tag       (grant_tag),
    .bank_release    (bank_release),
    .event_valid     (event_valid),
    .event_cancel    (event_cancel),
    .event_tag       (event_tag),
    .event_die       (event_die),
    .event_take      (event_take)
  );

  fws_desc_table u_desc_table (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .write_valid     (desc_write_valid),
    .write_tag       (desc_write_tag),
    .write_data      (desc_write_data),
    .write_ready     (desc_write_ready),
    .update_valid    (update_valid),
    .update_tag      (update_tag),
    .update_state    (update_state),
    .update_ready    (update_ready),
    .read_valid      (read_valid),
    .read_tag        (read_tag),
    .read_ready      (read_ready),
    .read_data_valid (read_data_valid),
    .read_data       (read_data),
    .tag_available   (tag_available),
    .free_tag        (free_tag),
    .tag_alloc       (tag_alloc),
    .alloc_tag       (alloc_tag),
    .tag_free        (tag_free),
    .free_tags       (free_tags),
    .tags_in_use     (tags_in_use),
    .bist_cmd        (bist_cmd),
    .bist_fail       (collar_fail[BANKS +: 2])
  );

  // --------------------------------------------------------------------------
  // Die pick and allocation
  // --------------------------------------------------------------------------

  fws_die_arbiter u_die_arbiter (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .token_rate   (cfg.token_rate),
    .token_cap    (cfg.token_cap),
    .charge_init  (cfg.charge_init),
    .die_load     (cfg.die_load),
    .die_enabled  (die_enabled),
    .die_retired  (die_retired),
    .queue_room   (queue_room),
    .queue_empty  (queue_empty),
    .exclude      (close_exclude),
    .take_request (close_request),
    .take_unit    (close_unit),
    .charge_valid (done_valid),
    .charge_die   (done_die),
    .charge_value (done_charge),
    .pick_taken   (pick_taken),
    .pick_die     (pick_die),
    .available    (die_available),
    .push         (push),
    .push_unit    (push_unit),
    .push_die     (push_die),
    .tokens       (die_tokens),
    .charge       (die_charge)
  );

  fws_die_alloc u_die_alloc (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .die_load        (cfg.die_load),
    .die_disable     (cfg.die_disable),
    .load_block      (cfg.load_block),
    .load_page       (cfg.load_page),
    .die_block_limit (cfg.die_block_limit),
    .pages_per_block (cfg.pages_per_block),
    .done_valid      (done_valid),
    .done_die        (done_die),
    .done_fail       (done_fail),
    .die_enabled     (die_enabled),
    .die_retired     (die_retired),
    .die_block       (die_block),
    .die_page        (die_page),
    .ev_die_retired  (ev_die_retired)
  );

  // --------------------------------------------------------------------------
  // Staging banks on two spines
  // --------------------------------------------------------------------------

  assign read_chain[0] = '0;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic [63:0] chain_in;

    // Each spine starts its own read bus at its west end
    assign chain_in = (b == BANKS / 2) ? 64'd0 : read_chain[b];

    fws_bank_slice #(
      .INDEX (b)
    ) u_slice (
      .clk          (clk),
      .rst_n        (core_rst_n),
      .write_valid  (write_valid),
      .write_bank   (write_bank),
      .write_addr   (write_addr),
      .write_data   (write_data),
      .read_valid   (slice_read_valid),
      .read_bank    (slice_read_bank),
      .read_addr    (slice_read_addr),
      .read_bus_in  (chain_in),
      .read_bus_out (read_chain[b + 1]),
      .bist_cmd     (bist_cmd),
      .bist_fail    (collar_fail[b])
    );
  end

  assign spine_bus[0] = read_chain[BANKS / 2];
  assign spine_bus[1] = read_chain[BANKS];

  fws_xbar u_xbar (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .slot        (slot),
    .engine_read (engine_read),
    .engine_bank (engine_bank),
    .engine_addr (engine_addr),
    .read_valid  (slice_read_valid),
    .read_bank   (slice_read_bank),
    .read_addr   (slice_read_addr),
    .spine_bus   (spine_bus),
    .word_valid  (word_valid),
    .word        (word)
  );

  // --------------------------------------------------------------------------
  // Channel engines
  // --------------------------------------------------------------------------

  assign chan0_cmd_valid  = cmd_valid[0];
  assign cmd_ready[0]     = chan0_cmd_ready;
  assign chan0_cmd_data   = cmd_data[0];
  assign chan0_data_valid = data_valid[0];
  assign data_ready[0]    = chan0_data_ready;
  assign chan0_data_word  = data_word[0];
  assign sts_valid[0]     = chan0_sts_valid;
  assign chan0_sts_ready  = sts_ready[0];
  assign sts_data[0]      = chan0_sts_data;

  assign chan1_cmd_valid  = cmd_valid[1];
  assign cmd_ready[1]     = chan1_cmd_ready;
  assign chan1_cmd_data   = cmd_data[1];
  assign chan1_data_valid = data_valid[1];
  assign data_ready[1]    = chan1_data_ready;
  assign chan1_data_word  = data_word[1];
  assign sts_valid[1]     = chan1_sts_valid;
  assign chan1_sts_ready  = sts_ready[1];
  assign sts_data[1]      = chan1_sts_data;

  assign chan2_cmd_valid  = cmd_valid[2];
  assign cmd_ready[2]     = chan2_cmd_ready;
  assign chan2_cmd_data   = cmd_data[2];
  assign chan2_data_valid = data_valid[2];
  assign data_ready[2]    = chan2_data_ready;
  assign chan2_data_word  = data_word[2];
  assign sts_valid[2]     = chan2_sts_valid;
  assign chan2_sts_ready  = sts_ready[2];
  assign sts_data[2]      = chan2_sts_data;

  assign chan3_cmd_valid  = cmd_valid[3];
  assign cmd_ready[3]     = chan3_cmd_ready;
  assign chan3_cmd_data   = cmd_data[3];
  assign chan3_data_valid = data_valid[3];
  assign data_ready[3]    = chan3_data_ready;
  assign chan3_data_word  = data_word[3];
  assign sts_valid[3]     = chan3_sts_valid;
  assign chan3_sts_ready  = sts_ready[3];
  assign sts_data[3]      = chan3_sts_data;

  for (genvar c = 0; c < CHANNELS; c++) begin : g_chan
    logic [DPC-1:0]                 local_retired;
    logic [DPC-1:0][BLOCK_W-1:0]    local_block;
    logic [DPC-1:0][PAGE_W-1:0]     local_page;
    logic [DPC-1:0]                 local_busy;
    logic [DPC-1:0]                 local_result_valid;
    logic [DPC-1:0]                 local_result_fail;
    logic [DPC-1:0][1:0]            local_result_mask;
    logic [DPC-1:0][1:0][TAG_W-1:0] local_result_tag;
    logic [DPC-1:0]                 local_result_take;

    // Die d sits on channel d mod 4 as local die d div 4
    for (genvar l = 0; l < DPC; l++) begin : g_local
      assign local_retired[l]                 = die_retired[l * CHANNELS + c];
      assign local_block[l]                   = die_block[l * CHANNELS + c];
      assign local_page[l]                    = die_page[l * CHANNELS + c];
      assign die_busy[l * CHANNELS + c]       = local_busy[l];
      assign result_valid[l * CHANNELS + c]   = local_result_valid[l];
      assign result_fail[l * CHANNELS + c]    = local_result_fail[l];
      assign result_mask[l * CHANNELS + c]    = local_result_mask[l];
      assign result_tag[l * CHANNELS + c]     = local_result_tag[l];
      assign local_result_take[l]             = result_take[l * CHANNELS + c];
    end

    fws_chan_engine u_engine (
      .clk           (clk),
      .rst_n         (core_rst_n),
      .scan_en       (scan_en),
      .cmd_valid     (cmd_valid[c]),
      .cmd_ready     (cmd_ready[c]),
      .cmd_data      (cmd_data[c]),
      .data_valid    (data_valid[c]),
      .data_ready    (data_ready[c]),
      .data_word     (data_word[c]),
      .sts_valid     (sts_valid[c]),
      .sts_ready     (sts_ready[c]),
      .sts_data      (sts_data[c]),
      .push          (push[c]),
      .push_unit     (push_unit),
      .push_die      (push_die),
      .queue_room    (queue_room[c]),
      .queue_empty   (queue_empty[c]),
      .die_retired   (local_retired),
      .die_block     (local_block),
      .die_page      (local_page),
      .die_busy      (local_busy),
      .grant_request (grant_request[c]),
      .grant_drop    (grant_drop[c]),
      .grant_unit    (grant_unit[c]),
      .grant_ok      (grant_ok[c]),
      .grant_mask    (grant_mask[c]),
      .grant_tag     (grant_tag[c]),
      .bank_release  (engine_release[c]),
      .slot          (slot[c]),
      .read_request  (engine_read[c]),
      .read_bank     (engine_bank[c]),
      .read_addr     (engine_addr[c]),
      .word_valid    (word_valid[c]),
      .word          (word),
      .done_valid    (done_valid[c]),
      .done_die      (done_die[c]),
      .done_fail     (done_fail[c]),
      .done_charge   (done_charge[c]),
      .stray_status  (stray_status[c]),
      .result_valid  (local_result_valid),
      .result_fail   (local_result_fail),
      .result_mask   (local_result_mask),
      .result_tag    (local_result_tag),
      .result_take   (local_result_take),
      .engine_idle   (engine_idle[c])
    );
  end

  always_comb begin
    bank_release = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      bank_release = bank_release | engine_release[c];
    end
  end

  // --------------------------------------------------------------------------
  // Outcomes
  // --------------------------------------------------------------------------

  fws_status u_status (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .event_valid         (event_valid),
    .event_cancel        (event_cancel),
    .event_tag           (event_tag),
    .event_die           (event_die),
    .event_take          (event_take),
    .result_valid        (result_valid),
    .result_fail         (result_fail),
    .result_mask         (result_mask),
    .result_tag          (result_tag),
    .result_take         (result_take),
    .update_valid        (update_valid),
    .update_tag          (update_tag),
    .update_state        (update_state),
    .update_ready        (update_ready),
    .read_valid          (read_valid),
    .read_tag            (read_tag),
    .read_ready          (read_ready),
    .read_data_valid     (read_data_valid),
    .read_data           (read_data),
    .tag_free            (tag_free),
    .free_tags           (free_tags),
    .cache_commit_valid  (cache_commit_valid),
    .cache_commit_ready  (cache_commit_ready),
    .cache_commit_data   (cache_commit_data),
    .cache_refetch_valid (cache_refetch_valid),
    .cache_refetch_ready (cache_refetch_ready),
    .cache_refetch_data  (cache_refetch_data),
    .ev_commit           (ev_commit),
    .ev_refetch          (ev_refetch),
    .ev_program_fail     (ev_program_fail),
    .ev_cancel           (ev_cancel)
  );

  // --------------------------------------------------------------------------
  // Status to the register file
  // --------------------------------------------------------------------------

  assign sts.core_idle       = (tags_in_use == '0) & ingress_idle & (&engine_idle);
  assign sts.tags_in_use     = tags_in_use;
  assign sts.die_enabled     = die_enabled;
  assign sts.die_retired     = die_retired;
  assign sts.die_busy        = die_busy;
  assign sts.die_block       = die_block;
  assign sts.die_page        = die_page;
  assign sts.die_tokens      = die_tokens;
  assign sts.die_charge      = die_charge;
  assign sts.ev_commit       = ev_commit;
  assign sts.ev_refetch      = ev_refetch;
  assign sts.ev_program_fail = ev_program_fail;
  assign sts.ev_cancel       = ev_cancel;
  assign sts.ev_die_retired  = ev_die_retired;
  assign sts.ev_frame_error  = frame_error;
  assign sts.ev_stray_status = |stray_status;

endmodule
