// ============================================================================
// fws_csr.sv   Core register file and crossing
// ============================================================================

module fws_csr
  import fws_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          xreq,
  input  logic          xwrite,
  input  logic [11:0]   xaddr,
  input  logic [31:0]   xwdata,
  output logic          xack,
  output logic [31:0]   xrdata,
  output logic          xerr,
  output logic          core_ready,
  output logic          irq_core,
  output fws_cfg_t      cfg,
  input  fws_sts_t      sts,
  input  fws_bist_sts_t bist_sts
);

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------

  localparam logic [31:0] BLOCK_ID = 32'h4657_5301;

  // The revision field is drawn by revision cells, so that a metal change
  // can set it
  logic [7:0] revision;

  fws_revision #(
    .WIDTH (8),
    .VALUE (BLOCK_ID[7:0])
  ) u_revision (
    .value (revision)
  );

  localparam logic [3:0] REG_ID              = 4'h0;
  localparam logic [3:0] REG_CTRL            = 4'h1;
  localparam logic [3:0] REG_STATUS          = 4'h2;
  localparam logic [3:0] REG_IRQ_STATUS      = 4'h3;
  localparam logic [3:0] REG_IRQ_ENABLE      = 4'h4;
  localparam logic [3:0] REG_IDLE_TIMEOUT    = 4'h5;
  localparam logic [3:0] REG_TOKEN_RATE      = 4'h6;
  localparam logic [3:0] REG_TOKEN_CAP       = 4'h7;
  localparam logic [3:0] REG_PAGES_PER_BLOCK = 4'h8;
  localparam logic [3:0] REG_CHARGE_INIT     = 4'h9;
  localparam logic [3:0] REG_MBIST           = 4'hA;
  localparam logic [3:0] REG_MBIST_FAIL      = 4'hB;
  localparam logic [3:0] REG_COMMITS         = 4'hC;
  localparam logic [3:0] REG_REFETCHES       = 4'hD;
  localparam logic [3:0] REG_FAILS           = 4'hE;
  localparam logic [3:0] REG_CANCELS         = 4'hF;

  localparam logic [1:0] DIE_REG_CFG    = 2'd0;
  localparam logic [1:0] DIE_REG_LIMIT  = 2'd1;
  localparam logic [1:0] DIE_REG_TOKENS = 2'd2;
  localparam logic [1:0] DIE_REG_CHARGE = 2'd3;

  // Per-die blocks start at 0x100 and take 16 bytes each
  localparam logic [7:0] DIE_BASE = 8'h10;

  localparam int IRQ_BITS = 5;

  // --------------------------------------------------------------------------
  // Request synchronizer and settle delay
  // --------------------------------------------------------------------------

  logic       request_sync;
  logic [1:0] settle;
  logic       settled;

  fws_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (xreq),
    .q     (request_sync)
  );

  // The synchronizer shows its reset value for two edges after reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle <= 2'b00;
    end else begin
      settle <= {settle[0], 1'b1};
    end
  end

  assign settled = settle[1];

  // --------------------------------------------------------------------------
  // Crossing state machine
  // --------------------------------------------------------------------------

  typedef enum logic [2:0] {
    CROSS_UNARMED,
    CROSS_IDLE,
    CROSS_DECODE,
    CROSS_PERFORM,
    CROSS_ACK
  } cross_state_t;

  cross_state_t state;

  // A request still high from before a core reset is never performed,
  // because the machine arms only after it has seen the request low.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= CROSS_UNARMED;
    end else begin
      unique case (state)
        CROSS_UNARMED: begin
          if (settled && !request_sync) begin
            state <= CROSS_IDLE;
          end
        end
        CROSS_IDLE: begin
          if (request_sync) begin
            state <= CROSS_DECODE;
          end
        end
        CROSS_DECODE: begin
          state <= CROSS_PERFORM;
        end
        CROSS_PERFORM: begin
          state <= CROSS_ACK;
        end
        CROSS_ACK: begin
          if (!request_sync) begin
            state <= CROSS_IDLE;
          end
        end
        default: begin
          state <= CROSS_UNARMED;
        end
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_ready <= 1'b0;
    end else if (state == CROSS_IDLE) begin
      core_ready <= 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Request capture
  // --------------------------------------------------------------------------

  logic        request_write;
  logic [11:0] request_addr;
  // Bits 29:20 belong to no register field
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] request_wdata;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        capture_request;

  assign capture_request = (state == CROSS_IDLE) && request_sync;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_write <= 1'b0;
      request_addr  <= '0;
      request_wdata <= '0;
    end else if (capture_request) begin
      request_write <= xwrite;
      request_addr  <= xaddr;
      request_wdata <= xwdata;
    end
  end

  // --------------------------------------------------------------------------
  // Address decode
  // --------------------------------------------------------------------------

  logic             global_hit;
  logic             die_hit;
  logic [7:0]       die_slot;
  logic [7:0]       die_offset;

  logic             decode_global;
  logic             decode_die;
  logic [3:0]       decode_index;
  logic [1:0]       decode_field;
  logic [DIE_W-1:0] decode_die_index;

  assign die_slot   = request_addr[11:4];
  assign die_offset = die_slot - DIE_BASE;
  assign global_hit = (request_addr[11:6] == 6'd0) && (request_addr[1:0] == 2'd0);
  assign die_hit    = (die_slot >= DIE_BASE) && (die_offset < 8'(NUM_DIES)) && (request_addr[1:0] == 2'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decode_global    <= 1'b0;
      decode_die       <= 1'b0;
      decode_index     <= '0;
      decode_field     <= '0;
      decode_die_index <= '0;
    end else if (state == CROSS_DECODE) begin
      decode_global    <= global_hit;
      decode_die       <= die_hit;
      decode_index     <= request_addr[5:2];
      decode_field     <= request_addr[3:2];
      decode_die_index <= die_offset[DIE_W-1:0];
    end
  end

  // --------------------------------------------------------------------------
  // Write strobes
  // --------------------------------------------------------------------------

  logic                perform;
  logic                write_global;
  logic                write_die;
  logic [NUM_DIES-1:0] die_select;

  assign perform      = (state == CROSS_PERFORM);
  assign write_global = perform && request_write && decode_global;
  assign write_die    = perform && request_write && decode_die;

  always_comb begin
    for (int d = 0; d < NUM_DIES; d++) begin
      die_select[d] = (decode_die_index == DIE_W'(d));
    end
  end

  logic write_ctrl;
  logic write_irq_status;
  logic write_irq_enable;
  logic write_idle_timeout;
  logic write_token_rate;
  logic write_token_cap;
  logic write_pages_per_block;
  logic write_charge_init;
  logic write_mbist;
  logic write_die_cfg;
  logic write_die_limit;

  assign write_ctrl            = write_global && (decode_index == REG_CTRL);
  assign write_irq_status      = write_global && (decode_index == REG_IRQ_STATUS);
  assign write_irq_enable      = write_global && (decode_index == REG_IRQ_ENABLE);
  assign write_idle_timeout    = write_global && (decode_index == REG_IDLE_TIMEOUT);
  assign write_token_rate      = write_global && (decode_index == REG_TOKEN_RATE);
  assign write_token_cap       = write_global && (decode_index == REG_TOKEN_CAP);
  assign write_pages_per_block = write_global && (decode_index == REG_PAGES_PER_BLOCK);
  assign write_charge_init     = write_global && (decode_index == REG_CHARGE_INIT);
  assign write_mbist           = write_global && (decode_index == REG_MBIST);
  assign write_die_cfg         = write_die && (decode_field == DIE_REG_CFG);
  assign write_die_limit       = write_die && (decode_field == DIE_REG_LIMIT);

  // --------------------------------------------------------------------------
  // Configuration registers
  // --------------------------------------------------------------------------

  logic                ingress_enable;
  logic [IRQ_BITS-1:0] irq_enable;
  logic [15:0]         idle_timeout;
  logic [7:0]          token_rate;
  logic [TOKEN_W-2:0]  token_cap;
  logic [8:0]          pages_per_block;
  logic [CHARGE_W-1:0] charge_init;
  logic                pages_per_block_legal;

  // PAGES_PER_BLOCK keeps its value on a write outside 1 to 256
  assign pages_per_block_legal = (request_wdata[8:0] != 9'd0) && (request_wdata[8:0] <= 9'd256);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ingress_enable <= 1'b1;
    end else if (write_ctrl) begin
      ingress_enable <= request_wdata[0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_enable <= '0;
    end else if (write_irq_enable) begin
      irq_enable <= request_wdata[IRQ_BITS-1:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle_timeout <= 16'd2048;
    end else if (write_idle_timeout) begin
      idle_timeout <= request_wdata[15:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      token_rate <= 8'd1;
    end else if (write_token_rate) begin
      token_rate <= request_wdata[7:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      token_cap <= (TOKEN_W-1)'(16384);
    end else if (write_token_cap) begin
      token_cap <= request_wdata[TOKEN_W-2:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pages_per_block <= 9'd256;
    end else if (write_pages_per_block && pages_per_block_legal) begin
      pages_per_block <= request_wdata[8:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      charge_init <= CHARGE_W'(4096);
    end else if (write_charge_init) begin
      charge_init <= request_wdata[CHARGE_W-1:0];
    end
  end

  // --------------------------------------------------------------------------
  // Per-die registers and load pulses
  // --------------------------------------------------------------------------

  logic [NUM_DIES-1:0][BLOCK_W-1:0] die_block_limit;
  logic [NUM_DIES-1:0]              die_load;
  logic [NUM_DIES-1:0]              die_disable;
  logic [BLOCK_W-1:0]               load_block;
  logic [PAGE_W-1:0]                load_page;
  logic                             load_request;
  logic                             disable_request;

  // DISABLE wins when a write sets both bits
  assign disable_request = write_die_cfg && request_wdata[30];
  assign load_request    = write_die_cfg && request_wdata[31] && !request_wdata[30];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      die_block_limit <= {NUM_DIES{BLOCK_W'(4095)}};
    end else begin
      for (int d = 0; d < NUM_DIES; d++) begin
        if (write_die_limit && die_select[d]) begin
          die_block_limit[d] <= request_wdata[BLOCK_W-1:0];
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      die_load    <= '0;
      die_disable <= '0;
    end else begin
      die_load    <= load_request ? die_select : '0;
      die_disable <= disable_request ? die_select : '0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_block <= '0;
      load_page  <= '0;
    end else if (load_request) begin
      load_block <= request_wdata[BLOCK_W-1:0];
      load_page  <= request_wdata[12 +: PAGE_W];
    end
  end

  // --------------------------------------------------------------------------
  // MBIST start
  // --------------------------------------------------------------------------

  logic mbist_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mbist_start <= 1'b0;
    end else begin
      mbist_start <= write_mbist && request_wdata[0];
    end
  end

  // --------------------------------------------------------------------------
  // Interrupt status and line
  // --------------------------------------------------------------------------

  logic                bist_done_last;
  logic                bist_done_event;
  logic [IRQ_BITS-1:0] irq_events;
  logic [IRQ_BITS-1:0] irq_clear;
  logic [IRQ_BITS-1:0] irq_status;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_done_last <= 1'b0;
    end else begin
      bist_done_last <= bist_sts.done;
    end
  end

  assign bist_done_event = bist_sts.done && !bist_done_last;

  assign irq_events[0] = sts.ev_program_fail;
  assign irq_events[1] = sts.ev_die_retired;
  assign irq_events[2] = sts.ev_frame_error;
  assign irq_events[3] = sts.ev_stray_status;
  assign irq_events[4] = bist_done_event;

  assign irq_clear = write_irq_status ? request_wdata[IRQ_BITS-1:0] : '0;

  // An event in the cycle of a clearing write stays set
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status <= '0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_events;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_core <= 1'b0;
    end else begin
      irq_core <= |(irq_status & irq_enable);
    end
  end

  // --------------------------------------------------------------------------
  // Event counters
  // --------------------------------------------------------------------------

  logic [31:0] commit_count;
  logic [31:0] refetch_count;
  logic [31:0] fail_count;
  logic [31:0] cancel_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_count <= '0;
    end else if (sts.ev_commit) begin
      commit_count <= commit_count + 32'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      refetch_count <= '0;
    end else if (sts.ev_refetch) begin
      refetch_count <= refetch_count + 32'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail_count <= '0;
    end else if (sts.ev_program_fail) begin
      fail_count <= fail_count + 32'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cancel_count <= '0;
    end else if (sts.ev_cancel) begin
      cancel_count <= cancel_count + 32'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------

  logic [31:0]         global_word;
  logic [31:0]         die_word;
  logic [31:0]         read_word;
  logic [BLOCK_W-1:0]  select_block;
  logic [PAGE_W-1:0]   select_page;
  logic                select_busy;
  logic                select_retired;
  logic                select_enabled;
  logic [BLOCK_W-1:0]  select_limit;
  logic [TOKEN_W-1:0]  select_tokens;
  logic [CHARGE_W-1:0] select_charge;

  // The results of the last run read 0 while a run is busy, also during the
  // settle time before the controller clears them.
  logic              result_done;
  logic              result_refused;
  logic              result_pass;
  logic [MACROS-1:0] result_fail;

  assign result_done    = bist_sts.done && !bist_sts.busy;
  assign result_refused = bist_sts.refused && !bist_sts.busy;
  assign result_pass    = bist_sts.pass && !bist_sts.busy;
  assign result_fail    = bist_sts.busy ? '0 : bist_sts.fail;

  always_comb begin
    unique case (decode_index)
      REG_ID:              global_word = {BLOCK_ID[31:8], revision};
      REG_CTRL:            global_word = {31'd0, ingress_enable};
      REG_STATUS:          global_word = {7'd0, sts.tags_in_use, 15'd0, sts.core_idle};
      REG_IRQ_STATUS:      global_word = {27'd0, irq_status};
      REG_IRQ_ENABLE:      global_word = {27'd0, irq_enable};
      REG_IDLE_TIMEOUT:    global_word = {16'd0, idle_timeout};
      REG_TOKEN_RATE:      global_word = {24'd0, token_rate};
      REG_TOKEN_CAP:       global_word = {13'd0, token_cap};
      REG_PAGES_PER_BLOCK: global_word = {23'd0, pages_per_block};
      REG_CHARGE_INIT:     global_word = 32'(charge_init);
      REG_MBIST:           global_word = {28'd0, result_pass, result_refused, result_done, bist_sts.busy};
      REG_MBIST_FAIL:      global_word = {18'd0, result_fail};
      REG_COMMITS:         global_word = commit_count;
      REG_REFETCHES:       global_word = refetch_count;
      REG_FAILS:           global_word = fail_count;
      REG_CANCELS:         global_word = cancel_count;
      default:             global_word = '0;
    endcase
  end

  // One-hot die select, so the per-die fields merge as an AND-OR tree
  always_comb begin
    select_block   = '0;
    select_page    = '0;
    select_busy    = 1'b0;
    select_retired = 1'b0;
    select_enabled = 1'b0;
    select_limit   = '0;
    select_tokens  = '0;
    select_charge  = '0;
    for (int d = 0; d < NUM_DIES; d++) begin
      if (die_select[d]) begin
        select_block   = select_block | sts.die_block[d];
        select_page    = select_page | sts.die_page[d];
        select_busy    = select_busy | sts.die_busy[d];
        select_retired = select_retired | sts.die_retired[d];
        select_enabled = select_enabled | sts.die_enabled[d];
        select_limit   = select_limit | die_block_limit[d];
        select_tokens  = select_tokens | sts.die_tokens[d];
        select_charge  = select_charge | sts.die_charge[d];
      end
    end
  end

  always_comb begin
    unique case (decode_field)
      DIE_REG_CFG:    die_word = {1'b0, select_enabled, select_retired, select_busy, 8'd0, select_page, select_block};
      DIE_REG_LIMIT:  die_word = {20'd0, select_limit};
      DIE_REG_TOKENS: die_word = {12'd0, select_tokens};
      DIE_REG_CHARGE: die_word = 32'(select_charge);
      default:        die_word = '0;
    endcase
  end

  always_comb begin
    if (request_write) begin
      read_word = '0;
    end else if (decode_global) begin
      read_word = global_word;
    end else if (decode_die) begin
      read_word = die_word;
    end else begin
      read_word = '0;
    end
  end

  // --------------------------------------------------------------------------
  // Response
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      xack <= 1'b0;
    end else if (perform) begin
      xack <= 1'b1;
    end else if ((state == CROSS_ACK) && !request_sync) begin
      xack <= 1'b0;
    end
  end

  // The held response has no reset. The APB side can still sample it for
  // two pclk edges after rst_n drops the acknowledge, and it must then see
  // the whole response rather than one half cleared.
  always_ff @(posedge clk) begin
    if (perform) begin
      xrdata <= read_word;
      xerr   <= !(decode_global || decode_die);
    end
  end

  // --------------------------------------------------------------------------
  // Configuration outputs
  // --------------------------------------------------------------------------

  assign cfg.ingress_enable  = ingress_enable;
  assign cfg.idle_timeout    = idle_timeout;
  assign cfg.token_rate      = token_rate;
  assign cfg.token_cap       = token_cap;
  assign cfg.pages_per_block = pages_per_block;
  assign cfg.charge_init     = charge_init;
  assign cfg.die_load        = die_load;
  assign cfg.die_disable     = die_disable;
  assign cfg.load_block      = load_block;
  assign cfg.load_page       = load_page;
  assign cfg.die_block_limit = die_block_limit;
  assign cfg.mbist_start     = mbist_start;

endmodule
