// ============================================================================
// alz_diag_index.sv    Diagonal table index and tag, no divider
// ============================================================================
module alz_diag_index (
  input  logic        clk,
  input  logic [27:0] offset_diagonal,   // d + 18,432, never negative
  output logic [13:0] index,             // three cycles later
  output logic [13:0] tag
);

  // With a = floor(offset / 1,024), below 2^18, the tag floor(d / 9,216) + 2
  // equals floor(a / 9). It is taken as floor(a * 233,017 / 2^21) in a
  // multiplier block, which is exact for every a below 2^21 because
  // 9 * 233,017 = 2^21 + 1. The index is (a mod 9) * 1,024 plus the low bits,
  // and a mod 9 fits in four bits, so only the low four bits of a - 9 * tag
  // are formed.
  localparam logic [17:0] RECIPROCAL = 18'd233017;

  // Stage 1: operands
  logic [17:0] block_1;
  logic [9:0]  low_1;

  always_ff @(posedge clk) begin
    block_1 <= offset_diagonal[27:10];
    low_1   <= offset_diagonal[9:0];
  end

  // Stage 2: quotient
  logic [13:0] quotient_2;
  logic [3:0]  block_2;
  logic [9:0]  low_2;

  always_ff @(posedge clk) begin
    quotient_2 <= 14'((36'(block_1) * 36'(RECIPROCAL)) >> 21);
    block_2    <= block_1[3:0];
    low_2      <= low_1;
  end

  // Stage 3: residue
  logic [3:0] residue;

  assign residue = block_2 - (quotient_2[3:0] + {quotient_2[0], 3'b000});

  always_ff @(posedge clk) begin
    index <= {residue, low_2};
    tag   <= quotient_2;
  end

endmodule
