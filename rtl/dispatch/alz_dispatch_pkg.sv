// ============================================================================
// alz_dispatch_pkg.sv    Dispatcher internal records
// ============================================================================
package alz_dispatch_pkg;

  import alz_pkg::*;

  localparam int INDEX_W = 14;           // d mod 9,216
  localparam int TAG_W   = 14;           // floor(d / 9,216) + 2, 0 marks an empty entry
  localparam int UPPER_W = POS_W - 10;   // floor(d / 1,024) modulo 2^17

  // Expanded seed between the feed queue and the filter. Its position is
  // d + q, formed again from the index and tag where it is needed.
  typedef struct packed {
    logic [QC_W-1:0]    query;
    logic [SLOT_W-1:0]  slot;
    logic [INDEX_W-1:0] index;
    logic [TAG_W-1:0]   tag;
  } expanded_t;

  // Diagonal table entry
  typedef struct packed {
    logic [TAG_W-1:0] tag;
    logic [QC_W-1:0]  cover_start;
    logic [QC_W-1:0]  cover_end;
  } diag_entry_t;

  // floor(d / 1,024) = (tag - 2) * 9 + floor(index / 1,024), so that
  // p = diagonal_upper * 1,024 + index mod 1,024 + q
  function automatic logic [UPPER_W-1:0] diagonal_upper(input logic [TAG_W-1:0] tag,
                                                        input logic [INDEX_W-11:0] index_high);
    return UPPER_W'({tag, 3'b000}) + UPPER_W'(tag) + UPPER_W'(index_high) - UPPER_W'(18);
  endfunction

endpackage
