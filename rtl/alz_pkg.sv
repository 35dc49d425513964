// ============================================================================
// alz_pkg.sv    Shared sizes and record types
// ============================================================================
package alz_pkg;

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------
  localparam int LANES        = 2;
  localparam int SLOTS        = 32;
  localparam int UNITS        = 16;
  localparam int POS_W        = 27;   // database position
  localparam int LEN_W        = 28;   // chunk length, up to 2^27
  localparam int QC_W         = 13;   // query store coordinate
  localparam int QPOS_W       = 8;    // piece position
  localparam int SLOT_W       = 5;
  localparam int UNIT_W       = 4;
  localparam int WORD_W       = 22;   // 11 bases
  localparam int SCORE_W      = 17;
  localparam int HSPLEN_W     = 14;
  localparam int EPOCH_W      = 2;
  localparam int BLOCK_W      = 20;   // 128-base database block index
  localparam int DIAG_ENTRIES = 9216;
  localparam int RETAIN       = 4096;

  localparam logic [QPOS_W-1:0] EMPTY_POS = 8'd255;

  // --------------------------------------------------------------------------
  // Search registers, held in the core domain
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic [7:0]         window;
    logic [3:0]         threshold;
    logic [3:0]         reward;
    logic [3:0]         penalty;
    logic [7:0]         xdrop;
    logic [SCORE_W-1:0] report_min;
    logic [13:0]        guard;
    logic [LEN_W-1:0]   chunk_len;
    logic [POS_W-1:0]   midpoint;
    logic [POS_W-1:0]   report_lo;
    logic [LEN_W-1:0]   report_hi;
  } search_regs_t;

  typedef struct packed {
    logic [QC_W-1:0] base;
    logic [8:0]      length;
    logic [QC_W-1:0] query_lo;
    logic [QC_W-1:0] query_hi;
  } slot_cfg_t;

  // --------------------------------------------------------------------------
  // Seeds and extensions
  // --------------------------------------------------------------------------
  // Arbiter to dispatcher, one stream per lane in queue order. The prior
  // base is the database base at position - 1, valid when that base lies
  // in the lane's range.
  typedef struct packed {
    logic              prior_valid;
    logic [1:0]        prior_base;
    logic [POS_W-1:0]  position;
    logic [SLOT_W-1:0] slot;
    logic [QPOS_W-1:0] qpos;
  } seed_t;

  // Dispatcher to extension unit
  typedef struct packed {
    logic [UNIT_W-1:0]  unit;
    logic [EPOCH_W-1:0] epoch;
    logic               lane;
    logic [POS_W-1:0]   position;
    logic [QC_W-1:0]    query;
    logic [QC_W-1:0]    query_lo;
    logic [QC_W-1:0]    query_hi;
  } ext_issue_t;

  // Extension unit to dispatcher: best right end as it moves, then the result
  typedef struct packed {
    logic [UNIT_W-1:0]  unit;
    logic [EPOCH_W-1:0] epoch;
    logic               done;      // 0: progress, 1: completion
    logic               fault;     // seed word mismatch, no coverage
    logic [QC_W-1:0]    q_start;   // qs, completion only
    logic [QC_W-1:0]    q_end;     // qe, or the best right end on progress
    logic [SCORE_W-1:0] score;
  } ext_report_t;

  // Dispatcher to result formatter
  typedef struct packed {
    logic                lane;
    logic [POS_W-1:0]    db_start;
    logic [QC_W-1:0]     q_start;
    logic [HSPLEN_W-1:0] length;
    logic [SCORE_W-1:0]  score;
  } hsp_t;

  // Extension fetch of one 128-base block (8 words)
  typedef struct packed {
    logic [UNIT_W-1:0]  unit;
    logic [EPOCH_W-1:0] epoch;
    logic [BLOCK_W-1:0] block;
  } fetch_req_t;

  typedef struct packed {
    logic [UNIT_W-1:0]  unit;
    logic [EPOCH_W-1:0] epoch;
    logic [2:0]         beat;
    logic [31:0]        data;
  } fetch_data_t;

  // --------------------------------------------------------------------------
  // Hash
  // --------------------------------------------------------------------------
  function automatic logic [WORD_W-1:0] word_hash(input logic [WORD_W-1:0] word);
    logic [WORD_W-1:0] x;
    x = word;
    x = x ^ (x >> 11);
    x = x ^ (x << 6);
    x = x ^ (x >> 9);
    return x;
  endfunction

  // Bit j of the selection is tag bit (j + select) mod 12. The tag is
  // doubled and sliced rather than indexed modulo 12, because a variable
  // modulo maps to multipliers.
  function automatic logic [9:0] set_index(input logic [WORD_W-1:0] hash, input logic [2:0] hash_select);
    logic [23:0] doubled;
    logic [9:0]  rotated;
    doubled = {hash[21:10], hash[21:10]};
    rotated = doubled[5'(hash_select) +: 10];
    return hash[9:0] ^ rotated;
  endfunction

endpackage
