// ============================================================================
// alz_ext_pkg.sv    Extension array constants and local types
// ============================================================================
package alz_ext_pkg;

  import alz_pkg::*;

  // --------------------------------------------------------------------------
  // Block buffer geometry
  // --------------------------------------------------------------------------
  localparam int AHEAD_RIGHT  = 4;     // most blocks requested beyond the read block
  localparam int AHEAD_LEFT   = 2;
  localparam int LEFT_EARLY   = 1;     // left blocks fetched while the right side runs
  localparam int OUTSTANDING  = 8;     // fetches in flight per unit
  localparam int BOFF_W       = 7;     // block offset from the seed, up to 66
  localparam int RUN_W        = 14;    // pairs per side, up to 8,181

  // --------------------------------------------------------------------------
  // Seed prepared by the array for one unit
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic [EPOCH_W-1:0] epoch;
    logic               bad;                   // word outside its chunk or query
    logic [BLOCK_W-1:0] right_block;           // block of p
    logic               left_same;             // p - 1 in the block of p
    logic [6:0]         right_offset;          // p mod 128
    logic [6:0]         left_offset;           // (p - 1) mod 128
    logic [QC_W-1:0]    query;                 // q
    logic [QC_W-1:0]    query_before;          // q - 1
    logic [QC_W-1:0]    query_end;             // q + 10
    logic [RUN_W-1:0]   right_run;             // pairs the right side may take
    logic [RUN_W-1:0]   left_run;
    logic [BOFF_W-1:0]  right_blocks;          // blocks each side may read
    logic [BOFF_W-1:0]  left_blocks;
  } ext_task_t;

  // --------------------------------------------------------------------------
  // Drop-loop registers of one unit, for testbenches only
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic               right;                 // state RIGHT
    logic               side_done;
    logic               pair_valid;
    logic               pair_two;
    logic               pair_verify;
    logic               match0;
    logic               match1;
    logic [7:0]         drop;
  } ext_probe_t;

  // --------------------------------------------------------------------------
  // Pass constants derived once from the search registers
  // --------------------------------------------------------------------------
  // A gain is the change of the drop over one cycle before the clamp at zero.
  // A stop threshold is the smallest drop at the start of a cycle that stops
  // the side at that step, and 256 never stops it.
  typedef struct packed {
    logic [3:0]         reward;
    logic [3:0]         penalty;
    logic [4:0]         reward2;               // 2R
    logic [3:0]         mixed_limit;           // R - P, at least 0
    logic signed [5:0]  match_gain;            // -R
    logic signed [5:0]  mismatch_gain;         // P
    logic signed [5:0]  match2_gain;           // -2R
    logic signed [5:0]  mixed_gain;            // P - R
    logic signed [5:0]  mismatch2_gain;        // 2P
    logic [8:0]         stop_first;            // X - P + 1
    logic [8:0]         stop_after_match;      // X - P + R + 1, or 0 when P > X
    logic [8:0]         stop_after_mismatch;   // X - 2P + 1
    logic [7:0]         seed_score;            // 11R
  } xdrop_const_t;

  function automatic logic [8:0] threshold(input logic signed [10:0] value);
    if (value < 0)        return 9'd0;
    else if (value > 256) return 9'd256;
    else                  return value[8:0];
  endfunction

  function automatic xdrop_const_t derive_constants(
    input logic [3:0]       reward,
    input logic [3:0]       penalty,
    input logic [7:0]       xdrop
  );
    xdrop_const_t      c;
    logic signed [10:0] r, p, x;
    r = $signed({7'b0, reward});
    p = $signed({7'b0, penalty});
    x = $signed({3'b0, xdrop});
    c.reward              = reward;
    c.penalty             = penalty;
    c.reward2             = {reward, 1'b0};
    c.mixed_limit         = reward > penalty ? reward - penalty : 4'd0;
    c.match_gain          = 6'(-r);
    c.mismatch_gain       = 6'(p);
    c.match2_gain         = 6'(-2 * r);
    c.mixed_gain          = 6'(p - r);
    c.mismatch2_gain      = 6'(2 * p);
    c.stop_first          = threshold(x - p + 1);
    c.stop_after_match    = p > x ? 9'd0 : threshold(x - p + r + 1);
    c.stop_after_mismatch = threshold(x - 2 * p + 1);
    c.seed_score          = {1'b0, reward, 3'b0} + {3'b0, reward, 1'b0} + {4'b0, reward};
    return c;
  endfunction

endpackage
