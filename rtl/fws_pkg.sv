// ============================================================================
// fws_pkg.sv   Sizes, record layouts and register fields
// ============================================================================

package fws_pkg;

  // --------------------------------------------------------------------------
  // Sizing parameter
  // --------------------------------------------------------------------------

  // Dies on each of the four channels; 3 to 6 are supported
  localparam int DIES_PER_CHANNEL = 3;

  localparam int CHANNELS   = 4;
  localparam int NUM_DIES   = CHANNELS * DIES_PER_CHANNEL;
  localparam int DIE_W      = 5;
  localparam int LOCAL_DIE_W = 3;

  // --------------------------------------------------------------------------
  // Staging and table sizes
  // --------------------------------------------------------------------------

  localparam int BANKS       = 12;
  localparam int UNITS       = 6;
  localparam int BANK_WORDS  = 512;
  localparam int WORD_ADDR_W = 9;
  localparam int TAGS        = 256;
  localparam int TAG_W       = 8;
  localparam int MACROS      = 14;

  localparam int LPA_W   = 32;
  localparam int WBN_W   = 16;
  localparam int BLOCK_W = 12;
  localparam int PAGE_W  = 8;
  localparam int CMDID_W = 4;

  localparam int TOKEN_W  = 20;
  localparam int CHARGE_W = 19;

  // --------------------------------------------------------------------------
  // Descriptor beat on cache_wb_data
  // --------------------------------------------------------------------------

  localparam int DESC_LPA_LSB       = 0;
  localparam int DESC_WBN_LSB       = 32;
  localparam int DESC_AVOID_DIE_LSB = 48;
  localparam int DESC_AVOID_VALID   = 53;

  // --------------------------------------------------------------------------
  // Commit and refetch records
  // --------------------------------------------------------------------------

  localparam int REC_LPA_LSB = 0;
  localparam int REC_WBN_LSB = 32;
  localparam int REC_DIE_LSB = 48;
  localparam int REC_AVOID   = 53;
  localparam int REC_CANCEL  = 54;

  // --------------------------------------------------------------------------
  // Channel command and status words
  // --------------------------------------------------------------------------

  localparam int CMD_DIE_LSB   = 0;
  localparam int CMD_MASK_LSB  = 3;
  localparam int CMD_BLOCK_LSB = 5;
  localparam int CMD_PAGE_LSB  = 17;
  localparam int CMD_ID_LSB    = 25;

  localparam int STS_DIE_LSB = 0;
  localparam int STS_FAIL    = 3;
  localparam int STS_ID_LSB  = 4;

  // --------------------------------------------------------------------------
  // Descriptor table entry
  // --------------------------------------------------------------------------

  // Macro 0 holds descriptor bits 47:0. Macro 1 holds the state word in its
  // bits 31:0 and descriptor bits 63:48 above it.
  localparam int ENTRY_W         = 96;
  localparam int ENTRY_STATE_LSB = 48;

  // Outcome fields of the state word, written before a record is built
  localparam int STATE_DIE_LSB = 0;
  localparam int STATE_AVOID   = 5;
  localparam int STATE_CANCEL  = 6;
  localparam int STATE_DONE    = 7;

  // --------------------------------------------------------------------------
  // Core pipeline sizes
  // --------------------------------------------------------------------------

  localparam int BANK_W         = 4;
  localparam int UNIT_W         = 3;
  localparam int QUEUE_DEPTH    = 2;
  localparam int ENGINE_WORDS   = 4;

  // --------------------------------------------------------------------------
  // Register file outputs to the core
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic                                 ingress_enable;
    logic [15:0]                          idle_timeout;
    logic [7:0]                           token_rate;
    logic [TOKEN_W-2:0]                   token_cap;
    logic [8:0]                           pages_per_block;
    logic [CHARGE_W-1:0]                  charge_init;
    logic [NUM_DIES-1:0]                  die_load;
    logic [NUM_DIES-1:0]                  die_disable;
    logic [BLOCK_W-1:0]                   load_block;
    logic [PAGE_W-1:0]                    load_page;
    logic [NUM_DIES-1:0][BLOCK_W-1:0]     die_block_limit;
    logic                                 mbist_start;
  } fws_cfg_t;

  // --------------------------------------------------------------------------
  // Core status into the register file
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic                                 core_idle;
    logic [TAG_W:0]                       tags_in_use;
    logic [NUM_DIES-1:0]                  die_enabled;
    logic [NUM_DIES-1:0]                  die_retired;
    logic [NUM_DIES-1:0]                  die_busy;
    logic [NUM_DIES-1:0][BLOCK_W-1:0]     die_block;
    logic [NUM_DIES-1:0][PAGE_W-1:0]      die_page;
    logic [NUM_DIES-1:0][TOKEN_W-1:0]     die_tokens;
    logic [NUM_DIES-1:0][CHARGE_W-1:0]    die_charge;
    logic                                 ev_commit;
    logic                                 ev_refetch;
    logic                                 ev_program_fail;
    logic                                 ev_cancel;
    logic                                 ev_die_retired;
    logic                                 ev_frame_error;
    logic                                 ev_stray_status;
  } fws_sts_t;

  // --------------------------------------------------------------------------
  // MBIST controller to collars
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic                   bist_en;
    logic [MACROS-1:0]      select;
    logic                   men;
    logic                   wen;
    logic                   ren;
    logic [WORD_ADDR_W-1:0] addr;
    logic                   data;
    logic                   check;
    logic                   clear;
  } fws_bist_cmd_t;

  typedef struct packed {
    logic              busy;
    logic              done;
    logic              refused;
    logic              pass;
    logic [MACROS-1:0] fail;
  } fws_bist_sts_t;

endpackage
