// ============================================================================
// alz_window_unit.sv    Window qualification and pending buffer
// ============================================================================
module alz_window_unit
  import alz_pkg::*;
#(
  parameter int DEPTH_LOG2 = 5,
  parameter int MARK       = 18,
  parameter int CREDITS    = 5
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              clear,

  input  logic [3:0]        threshold,

  input  logic              hit,
  input  logic [QPOS_W-1:0] hit_qpos,
  input  logic [9:0]        position,    // low bits of the word position
  input  logic [2:0]        prior,       // valid flag and base before the word
  input  logic [9:0]        reach,       // low bits of position - (W - 1)
  input  logic              tick,        // the position is a multiple of 256

  output logic              released,
  output logic              new_run,
  output logic              above,
  output logic              busy,

  input  logic              pop,
  output logic              send,
  output logic              send_last,
  output logic [18:0]       send_data    // prior, position low byte, qpos
);

  localparam int A     = DEPTH_LOG2;
  localparam int DEPTH = 2 ** A;

  logic [A-1:0] tail;

  // --------------------------------------------------------------------------
  // Window test
  // --------------------------------------------------------------------------
  // The reach steps up by one with every word, so a hit at p leaves all
  // later windows in the first cycle after the reach has stood at p. The
  // unit follows the last T - 1 hits that are still inside, checks only the
  // oldest of them, and qualifies a hit when all T - 1 are there. Hit
  // positions differ and stay within 255 of the reach, so the low byte
  // identifies the hit that leaves. With T = 1 the last hit is followed.
  logic [7:0] recent [8];                // position low byte at tail mod 8
  logic [2:0] oldest;
  logic [2:0] followed;                  // tail - oldest, up to span
  logic [7:0] last_reach;
  logic       stepped;
  logic       oldest_leaves;
  logic       enough;
  logic [2:0] span;                      // T - 1, at least 1
  logic       single;
  logic       qualify;

  always_ff @(posedge clk) begin
    single     <= threshold == 4'd1;
    span       <= 3'(threshold - 4'd1) | 3'(threshold == 4'd1);
    last_reach <= reach[7:0];
  end

  assign followed      = 3'(tail) - oldest;
  assign stepped       = reach[0] != last_reach[0];
  assign oldest_leaves = stepped && followed != '0 && recent[oldest] == last_reach;
  assign enough        = followed == span;
  assign qualify       = single || (enough && !oldest_leaves);

  // A release is the newest followed hit, and only the next release can
  // push it out before it leaves as the oldest
  logic       release_recent;
  logic [2:0] release_index;
  logic       release_leaves;
  logic       fresh_run;

  assign release_leaves = oldest_leaves && oldest == release_index;
  assign fresh_run      = !release_recent || release_leaves;

  // Only the low byte of each position is needed
  logic unused_inputs;
  assign unused_inputs = ^{position[9:8], reach[9:8], tick};

  // --------------------------------------------------------------------------
  // Pending ring
  // --------------------------------------------------------------------------
  // Every hit is written at the tail. A release covers the candidates from
  // rel to the tail. A candidate that drops out of the last T - 1 unsent is
  // passed over by rel, and each released group is kept as its first entry
  // and the low bits of its last, so that the drain can jump over such
  // hits. A group holds at most T entries, so three bits mark its end.
  logic [18:0]  ring   [DEPTH];
  logic [A+2:0] groups [DEPTH];          // last entry mod 8, first entry
  logic [A-1:0] rel;
  logic [A:0]   group_write;
  logic [A:0]   group_read;
  logic [A-1:0] read;
  logic [2:0]   waiting;                 // unsent hits among the last T - 1
  logic [2:0]   group_end;
  logic         in_group;
  logic         groups_empty;

  assign groups_empty = group_write == group_read;

  // The group is written on every hit and kept only by a release, which
  // keeps the window test off the write enable.
  always_ff @(posedge clk)
    if (hit) begin
      ring[tail]                 <= {prior, position[7:0], hit_qpos};
      recent[3'(tail)]           <= position[7:0];
      groups[group_write[A-1:0]] <= {3'(tail), rel};
    end

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      oldest         <= '0;
      release_recent <= 1'b0;
      waiting        <= '0;
      tail           <= '0;
      rel            <= '0;
      group_write    <= '0;
      released       <= 1'b0;
      new_run        <= 1'b0;
    end else begin
      // A hit beyond the last T - 1 also moves the oldest on
      if (oldest_leaves || (hit && enough))
        oldest <= oldest + 1'b1;

      released <= hit && qualify;
      new_run  <= hit && qualify && fresh_run;

      if (hit && qualify)
        release_recent <= 1'b1;
      else if (release_leaves)
        release_recent <= 1'b0;

      if (hit) begin
        tail <= tail + 1'b1;
        if (qualify) begin
          group_write <= group_write + 1'b1;
          rel         <= tail + 1'b1;
          waiting     <= '0;
        end else if (waiting == span) begin
          rel <= rel + 1'b1;
        end else begin
          waiting <= waiting + 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk)
    if (hit && qualify)
      release_index <= 3'(tail);

  // --------------------------------------------------------------------------
  // Drain to the arbiter on credits
  // --------------------------------------------------------------------------
  // Each sent entry holds a credit until its pop comes back. The pop is
  // registered here once more, so the arbiter's pop register and this one
  // are the only cells on that wire. With no released group waiting, the
  // drain pointer follows rel, so a hit that leaves the last T - 1 unsent
  // also leaves the ring level.
  localparam int CREDIT_W = $clog2(CREDITS + 1);

  logic [A+2:0]        group;
  logic [A-1:0]        fetch_address;
  logic                fetch_last;
  logic                can_fetch;
  logic                fetch;
  logic                pop_back;
  logic [CREDIT_W-1:0] outstanding;

  assign group         = groups[group_read[A-1:0]];
  assign fetch_address = in_group ? read : group[A-1:0];
  assign fetch_last    = 3'(fetch_address) == (in_group ? group_end : group[A+2:A]);
  assign can_fetch     = in_group || !groups_empty;
  assign fetch         = can_fetch && (outstanding != CREDIT_W'(CREDITS) || pop_back);

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      group_read  <= '0;
      read        <= '0;
      in_group    <= 1'b0;
      pop_back    <= 1'b0;
      outstanding <= '0;
      send        <= 1'b0;
    end else begin
      if (fetch) begin
        read     <= fetch_address + 1'b1;
        in_group <= !fetch_last;
        if (!in_group)
          group_read <= group_read + 1'b1;
      end else if (!in_group && groups_empty) begin
        read <= rel;
      end

      pop_back    <= pop;
      outstanding <= outstanding + CREDIT_W'(fetch) - CREDIT_W'(pop_back);
      send        <= fetch;
    end
  end

  always_ff @(posedge clk)
    if (fetch && !in_group)
      group_end <= group[A+2:A];

  always_ff @(posedge clk) begin
    send_last <= fetch_last;
    send_data <= ring[fetch_address];
  end

  // --------------------------------------------------------------------------
  // Level and freeze mark
  // --------------------------------------------------------------------------
  // The pointers wrap at the ring depth, so a full ring shows level zero. A
  // full ring is told from an empty one by a group waiting or in the drain,
  // because such a group has an entry at or after the drain pointer.
  logic [A-1:0] level;
  logic         full;

  assign level = tail - read;
  assign full  = level == '0 && (in_group || !groups_empty);

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      above <= 1'b0;
      busy  <= 1'b0;
    end else begin
      above <= full || level >= A'(MARK);
      busy  <= in_group || !groups_empty || outstanding != '0;
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (!rst && !clear && hit && full)
      $error("pending ring overflow");
`endif

endmodule
