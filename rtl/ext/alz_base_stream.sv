// ============================================================================
// alz_base_stream.sv    Two-word base window over 16-base words
// ============================================================================
module alz_base_stream (
  input  logic        clk,
  input  logic        rst,

  // Restart at a base index, reading upward or downward
  input  logic        start,
  input  logic [3:0]  start_index,
  input  logic        upward,

  // Word reads, data one cycle after the issue
  output logic        want_read,
  input  logic        read_issue,
  input  logic [31:0] read_data,

  // Bases offered and taken
  output logic        has_one,
  output logic        has_two,
  output logic [1:0]  base0,
  output logic [1:0]  base1,
  input  logic [1:0]  take
);

  logic [31:0] current;
  logic [31:0] landing;
  logic [1:0]  words;
  logic [3:0]  index;
  logic        direction_up;
  logic        in_flight;
  logic        arriving;

  // Landing register
  // Block RAM data is copied unchanged into a register of its own, enabled
  // by a separate copy of the in-flight flag, so the slow RAM output and the
  // enable stay next to the RAM. The word then waits there as the following
  // word, because no read is issued while two words are held.
  (* keep *) logic capture;

  always_ff @(posedge clk) begin
    capture <= !rst && read_issue;
    if (capture) landing <= read_data;
  end

  // Index flags
  // The flags of the next index are registered, worked out for each take in
  // advance, to keep the index compares out of the take and pop paths.
  logic index_top;
  logic end_one;
  logic end_two;

  function automatic logic [2:0] flags(input logic [3:0] at, input logic up);
    return {at == 4'd15,
            up ? at == 4'd15 : at == 4'd0,
            up ? at[3:1] == 3'b111 : at == 4'd0};
  endfunction

  logic [3:0] index_one;
  logic [3:0] index_two;

  assign index_one = direction_up ? index + 4'd1 : index - 4'd1;
  assign index_two = direction_up ? index + 4'd2 : index - 4'd1;

  always_ff @(posedge clk)
    if (rst || start)      {index_top, end_one, end_two} <= flags(start_index, upward);
    else if (take == 2'd2) {index_top, end_one, end_two} <= flags(index_two, direction_up);
    else if (take == 2'd1) {index_top, end_one, end_two} <= flags(index_one, direction_up);

  // Offer
  assign has_one   = words != 2'd0;
  assign has_two   = words == 2'd2 || (words == 2'd1 && !index_top);
  assign want_read = words == 2'd0 ? !(in_flight && arriving) : words == 2'd1 && !in_flight && !arriving;

  // Pick
  // Bases 2k, 2k + 1 and 2k + 2 are chosen by the upper index bits, and the
  // low bit then picks the pair, so the two outputs share their multiplexers.
  logic [1:0] even_base;
  logic [1:0] odd_base;
  logic [1:0] next_base;

  function automatic logic [1:0] pick(input logic [15:0] bases, input logic [2:0] at);
    logic [7:0] half;
    logic [3:0] quarter;
    half    = at[2] ? bases[15:8]  : bases[7:0];
    quarter = at[1] ? half[7:4]    : half[3:0];
    return at[0] ? quarter[3:2] : quarter[1:0];
  endfunction

  always_comb begin
    logic [15:0] evens;
    logic [15:0] odds;
    logic [15:0] nexts;
    for (int k = 0; k < 8; k++) begin
      evens[2*k +: 2] = current[4*k +: 2];
      odds[2*k +: 2]  = current[4*k + 2 +: 2];
    end
    nexts     = {evens[1:0], evens[15:2]};
    even_base = pick(evens, index[3:1]);
    odd_base  = pick(odds, index[3:1]);
    next_base = pick(nexts, index[3:1]);
  end

  assign base0 = index[0] ? odd_base  : even_base;
  assign base1 = !index[0] ? odd_base : index[3:1] == 3'b111 ? landing[1:0] : next_base;

  // Advance and refill
  // Every word enters the window through the landing register, so the
  // current word always loads from it.
  logic pop;
  logic landed;
  logic load_current;

  assign pop          = take[1] ? end_two : take[0] && end_one;
  assign landed       = arriving && !start;
  assign load_current = !start && (pop || (arriving && words == 2'd0));

  always_ff @(posedge clk) begin
    if (rst || start) begin
      words        <= 2'd0;
      in_flight    <= 1'b0;
      arriving     <= 1'b0;
      index        <= start_index;
      direction_up <= upward;
    end else begin
      in_flight <= read_issue;
      arriving  <= in_flight;

      if (direction_up) index <= index + {2'b0, take};
      else if (take != 2'd0) index <= index - 4'd1;

      words <= words - {1'b0, pop} + {1'b0, landed};
    end

    if (load_current) current <= landing;
  end

endmodule
