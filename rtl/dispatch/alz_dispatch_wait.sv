// ============================================================================
// alz_dispatch_wait.sv    Seeds waiting on a busy diagonal, one lane
// ============================================================================
module alz_dispatch_wait
  import alz_pkg::*;
#(
  parameter int DEPTH   = 32,
  parameter int COUNT_W = $clog2(DEPTH + 1)
) (
  input  logic               clk,
  input  logic               rst,

  // Insert
  input  logic               insert,
  input  logic [UNIT_W-1:0]  insert_unit,
  input  logic               insert_ahead,
  input  logic [QC_W-1:0]    insert_query,
  input  logic [SLOT_W-1:0]  insert_slot,
  output logic               room,
  output logic               empty,

  // Unit and bounds of the check in progress. Progress, select and rescan
  // never fall in the same cycle, so they share one set of compares.
  input  logic [UNIT_W-1:0]  check_unit,
  input  logic [QC_W-1:0]    low_bound,      // cover start or successor query
  input  logic [QC_W-1:0]    high_bound,     // cover end or published end

  // Published right end
  input  logic               progress,
  output logic [COUNT_W-1:0] progress_drops,

  // Completion: select registers the bound checks, pick the outcome, and
  // resolve applies it. The survivor outputs hold from pick to resolve.
  input  logic               select,
  input  logic               pick,
  input  logic               resolve,
  input  logic               cover_valid,
  output logic               survivor,
  output logic [QC_W-1:0]    survivor_query,
  output logic [SLOT_W-1:0]  survivor_slot,
  output logic [COUNT_W-1:0] resolve_drops,

  // Word order against the successor
  input  logic               rescan
);

  localparam int POINTER_W = $clog2(DEPTH);

  logic [DEPTH-1:0]             valid;
  logic [DEPTH-1:0]             ahead;
  logic [DEPTH-1:0][UNIT_W-1:0] unit;
  logic [DEPTH-1:0][QC_W-1:0]   query;
  logic [DEPTH-1:0][QC_W-1:0]   query_end;
  logic [DEPTH-1:0][SLOT_W-1:0] slot;

  // Drop counts are summed in two registered steps, eight entries at a time
  // and then the groups, because they only feed the statistics counters.
  localparam int GROUPS = (DEPTH + 7) / 8;

  typedef logic [GROUPS-1:0][3:0] group_count_t;

  function automatic group_count_t group_ones(input logic [DEPTH-1:0] bits);
    group_count_t counts;
    counts = '0;
    for (int i = 0; i < DEPTH; i++)
      counts[i / 8] = counts[i / 8] + 4'(bits[i]);
    return counts;
  endfunction

  function automatic logic [COUNT_W-1:0] total(input group_count_t counts);
    logic [COUNT_W-1:0] sum;
    sum = '0;
    for (int g = 0; g < GROUPS; g++)
      sum = sum + COUNT_W'(counts[g]);
    return sum;
  endfunction

  function automatic logic [DEPTH-1:0] lowest(input logic [DEPTH-1:0] bits);
    return bits & (~bits + 1'b1);
  endfunction

  // --------------------------------------------------------------------------
  // Ring in decision order
  // --------------------------------------------------------------------------
  logic [POINTER_W:0]  head;
  logic [POINTER_W:0]  tail;
  logic [DEPTH-1:0]    tail_select;
  logic [POINTER_W:0]  count;

  assign count = tail - head;
  assign empty = !(|valid);

  // The tail slot is loaded in every cycle with room, so the insert drives
  // only its valid bit and the tail. Room trails the pointers by one cycle
  // and keeps one slot in hand for the insert of that cycle.
  always_ff @(posedge clk)
    if (rst) begin
      head        <= '0;
      tail        <= '0;
      tail_select <= DEPTH'(1);
      room        <= 1'b1;
    end else begin
      if (insert) begin
        tail        <= tail + 1'b1;
        tail_select <= {tail_select[DEPTH-2:0], tail_select[DEPTH-1]};
      end
      if (head != tail && !valid[head[POINTER_W-1:0]])
        head <= head + 1'b1;
      room <= count < (POINTER_W + 1)'(DEPTH - 1);
    end

`ifndef SYNTHESIS
  // Room trails by a cycle, so the ring can reach DEPTH entries but no more
  always_ff @(posedge clk)
    if (!rst) begin
      if (insert && (valid & tail_select) != '0)
        $error("wait insert into valid slot %0d", tail[POINTER_W-1:0]);
      if (count > (POINTER_W + 1)'(DEPTH))
        $error("wait ring holds %0d entries", count);
      if (tail_select != DEPTH'(1) << tail[POINTER_W-1:0])
        $error("wait tail select out of step");
    end
`endif

  // Bound checks
  logic [DEPTH-1:0] on_unit;
  logic [DEPTH-1:0] start_inside;
  logic [DEPTH-1:0] end_inside;

  always_comb
    for (int i = 0; i < DEPTH; i++) begin
      on_unit[i]      = valid[i] && unit[i] == check_unit;
      start_inside[i] = query[i] >= low_bound;
      end_inside[i]   = query_end[i] <= high_bound;
    end

  // Early drop on a published end. The drop leaves one cycle after the
  // check, which a completion's select never meets, because a published end
  // is checked only while no completion runs and a completion takes two
  // cycles before its select. An entry already leaving is not counted again
  // by the next published end.
  logic [DEPTH-1:0] progress_drop;
  group_count_t     progress_groups;

  always_ff @(posedge clk)
    if (rst) begin
      progress_drop  <= '0;
      progress_groups <= '0;
      progress_drops  <= '0;
    end else begin
      progress_drop  <= {DEPTH{progress}} & on_unit & ahead & end_inside & ~progress_drop;
      progress_groups <= group_ones(progress_drop);
      progress_drops  <= total(progress_groups);
    end

  // --------------------------------------------------------------------------
  // Resolution against the new coverage
  // --------------------------------------------------------------------------
  logic [DEPTH-1:0] candidate;
  logic [DEPTH-1:0] covered;
  logic [DEPTH-1:0] surviving;
  logic [DEPTH-1:0] oldest;
  logic [DEPTH-1:0] resolve_drop;
  logic [DEPTH-1:0] after_head;

  always_ff @(posedge clk)
    if (select) begin
      candidate <= on_unit;
      covered   <= {DEPTH{cover_valid}} & start_inside & end_inside;
      for (int i = 0; i < DEPTH; i++)
        after_head[i] <= POINTER_W'(i) >= head[POINTER_W-1:0];
    end

  // The oldest survivor is the first one at or after the head, else the
  // first one below it, since slots below the head were filled after a wrap.
  // The head cannot pass a candidate, so its position at the select holds
  // for the pick.
  logic [DEPTH-1:0] left;
  logic [DEPTH-1:0] from_head;

  assign left      = candidate & ~covered;
  assign from_head = left & after_head;

  always_ff @(posedge clk)
    if (pick) begin
      resolve_drop <= candidate & covered;
      surviving    <= left;
      oldest       <= |from_head ? lowest(from_head) : lowest(left);
    end

  assign survivor = |surviving;

  // Resolved drops, counted two cycles after the resolve
  group_count_t resolve_groups;

  always_ff @(posedge clk)
    if (rst) begin
      resolve_groups <= '0;
      resolve_drops  <= '0;
    end else begin
      resolve_groups <= resolve ? group_ones(resolve_drop) : '0;
      resolve_drops  <= total(resolve_groups);
    end

  // Survivor seed, selected by the one-hot
  always_comb begin
    survivor_query = '0;
    survivor_slot  = '0;
    for (int i = 0; i < DEPTH; i++) begin
      survivor_query = survivor_query | (oldest[i] ? query[i] : '0);
      survivor_slot  = survivor_slot | (oldest[i] ? slot[i] : '0);
    end
  end

  // --------------------------------------------------------------------------
  // Entry update
  // --------------------------------------------------------------------------
  logic [DEPTH-1:0] leaving;

  assign leaving = progress_drop | ({DEPTH{resolve}} & (resolve_drop | oldest));

  always_ff @(posedge clk)
    if (rst)
      valid <= '0;
    else
      for (int i = 0; i < DEPTH; i++) begin
        if (leaving[i])
          valid[i] <= 1'b0;
        if (insert && tail_select[i])
          valid[i] <= 1'b1;
      end

  always_ff @(posedge clk)
    for (int i = 0; i < DEPTH; i++) begin
      if (room && tail_select[i]) begin
        unit[i]      <= insert_unit;
        ahead[i]     <= insert_ahead;
        query[i]     <= insert_query;
        query_end[i] <= insert_query + QC_W'(10);
        slot[i]      <= insert_slot;
      end else if (resolve && surviving[i] && !oldest[i]) begin
        ahead[i] <= 1'b0;
      end else if (rescan && on_unit[i]) begin
        ahead[i] <= start_inside[i];
      end
    end

endmodule
