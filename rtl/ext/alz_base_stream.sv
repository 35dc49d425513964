// ============================================================================
// alz_base_stream.sv    Two-word base window over 16-base words
// ============================================================================
module alz_base_stream #(
  parameter bit HELD_DATA = 1'b0       // read data stays until the next read
) (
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
  logic [31:0] following;
  logic [1:0]  words;
  logic [3:0]  index;
  logic        direction_up;
  logic        in_flight;

  // Offer
  assign has_one   = words != 2'd0;
  assign has_two   = words == 2'd2 || (words == 2'd1 && index != 4'd15);
  assign want_read = (words == 2'd0) || (words == 2'd1 && !in_flight);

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
  // The following word enters at the last level, to keep the read data of a
  // held source off the multiplexer tree.
  assign base1 = !index[0] ? odd_base : index[3:1] == 3'b111 ? following[1:0] : next_base;

  // Advance and refill
  logic [3:0] index_sum;
  logic       pop;
  logic       landed;

  assign index_sum = index + {2'b0, take};
  assign pop       = direction_up ? (take == 2'd2 && index[3:1] == 3'b111) || (take == 2'd1 && index == 4'd15)
                                 : take != 2'd0 && index == 4'd0;
  assign landed    = in_flight && !start;

  // Window moves
  logic load_current;
  logic shift_current;
  logic load_following;

  assign load_current   = !start && (pop || (landed && words == 2'd0));
  assign shift_current  = pop && !(landed && words == 2'd1);
  assign load_following = landed && (pop ? words == 2'd2 : words == 2'd1);

  always_ff @(posedge clk) begin
    if (rst || start) begin
      words        <= 2'd0;
      in_flight    <= 1'b0;
      index        <= start_index;
      direction_up <= upward;
    end else begin
      in_flight <= read_issue;

      if (direction_up) index <= index_sum;
      else if (take != 2'd0) index <= index - 4'd1;

      words <= words - {1'b0, pop} + {1'b0, landed};
    end

    if (load_current) current <= shift_current ? following : read_data;
  end

  // A word waits in the read register of a held source, because no read is
  // issued while two words are present. Its first base is still copied, to
  // keep the slow block RAM output off the pick.
  if (HELD_DATA) begin : g_held
    logic [1:0] first_base;

    always_ff @(posedge clk)
      if (load_following) first_base <= read_data[1:0];

    assign following = {read_data[31:2], first_base};
  end else begin : g_following
    always_ff @(posedge clk)
      if (load_following) following <= read_data;
  end

endmodule
