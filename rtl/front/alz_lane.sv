// ============================================================================
// alz_lane.sv    Lane base feed and word shifter
// ============================================================================
module alz_lane
  import alz_pkg::*;
(
  input  logic              clk,
  input  logic              rst,

  input  logic              start,
  input  logic              restart,     // drop the held word, keep position
  input  logic [POS_W-1:0]  first,
  input  logic [LEN_W-1:0]  last,        // exclusive end

  input  logic              word_valid,
  input  logic [31:0]       word_data,
  output logic              word_ready,

  output logic              needs,       // lane before its end
  output logic              starving,    // before its end with no base at hand
  input  logic              advance,

  output logic              out_take,
  output logic              out_word_valid,
  output logic [WORD_W-1:0] out_word,
  output logic              out_has_prior,
  output logic [1:0]        out_prior_base,
  output logic [LEN_W-1:0]  position     // next base to take, up to 2^27
);

  logic [LEN_W-1:0] remaining;
  logic [31:0]      bases;
  logic             loaded;
  logic [31:0]      next_bases;
  logic             next_loaded;
  logic [3:0]       taken;
  logic [WORD_W+1:0] shifter;            // the word and the base before it

  logic             final_base;          // remaining == 1
  logic             word_done;
  logic             take;
  logic             load;
  logic [1:0]       base;

  assign starving   = needs && !loaded;
  assign word_done  = position[3:0] == 4'd15 || final_base;
  assign take       = advance && needs;
  assign base       = bases[2 * position[3:0] +: 2];

  // The lane holds the word in use and the next one. The FIFO read depends
  // only on registers, because the take and the word end behind it limited
  // core_clk. The next word moves in while the last base of the current one
  // goes out, so the feed runs without bubbles while the FIFO keeps up.
  logic refill;

  assign word_ready = needs && !restart && !next_loaded;
  assign load       = word_valid && word_ready;
  assign refill     = next_loaded && (!loaded || (take && word_done && !final_base));

  always_ff @(posedge clk) begin
    if (rst) begin
      remaining      <= '0;
      needs          <= 1'b0;
      final_base     <= 1'b0;
      loaded         <= 1'b0;
      next_loaded    <= 1'b0;
      taken          <= '0;
      position       <= '0;
      out_take       <= 1'b0;
      out_word_valid <= 1'b0;
      out_has_prior  <= 1'b0;
    end else if (start) begin
      remaining      <= (LEN_W'(first) < last) ? last - LEN_W'(first) : '0;
      needs          <= LEN_W'(first) < last;
      final_base     <= LEN_W'(first) + LEN_W'(1) == last;
      loaded         <= 1'b0;
      next_loaded    <= 1'b0;
      taken          <= '0;
      position       <= LEN_W'(first);
      out_take       <= 1'b0;
      out_word_valid <= 1'b0;
      out_has_prior  <= 1'b0;
    end else begin
      if (take) begin
        remaining  <= remaining - 1'b1;
        needs      <= !final_base;
        final_base <= remaining == LEN_W'(2);
        position   <= position + 1'b1;
        if (taken != 4'd11)
          taken <= taken + 1'b1;
      end

      // After a restart the next word is the one that holds position, and
      // the base select skips its leading bases as at a pass start.
      if (restart)
        loaded <= 1'b0;
      else if (refill)
        loaded <= 1'b1;
      else if (take && word_done)
        loaded <= 1'b0;

      if (restart)
        next_loaded <= 1'b0;
      else if (load)
        next_loaded <= 1'b1;
      else if (refill)
        next_loaded <= 1'b0;

      out_take       <= take;
      out_word_valid <= take && taken >= 4'd10;
      out_has_prior  <= take && taken == 4'd11;
    end
  end

  always_ff @(posedge clk) begin
    if (load)
      next_bases <= word_data;
    if (refill)
      bases <= next_bases;
    if (take)
      shifter <= {shifter[WORD_W-1:0], base};
  end

  assign out_word       = shifter[WORD_W-1:0];
  assign out_prior_base = shifter[WORD_W+1:WORD_W];

endmodule
