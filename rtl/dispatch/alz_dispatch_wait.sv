// ============================================================================
// alz_dispatch_wait.sv    Seeds waiting on a busy diagonal, one lane
// ============================================================================
module alz_dispatch_wait
  import alz_pkg::*;
#(
  parameter int DEPTH   = 8,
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

  logic [DEPTH-1:0]             valid;
  logic [DEPTH-1:0]             ahead;
  logic [DEPTH-1:0][UNIT_W-1:0] unit;
  logic [DEPTH-1:0][QC_W-1:0]   query;
  logic [DEPTH-1:0][QC_W-1:0]   query_end;
  logic [DEPTH-1:0][DEPTH-1:0]  older;   // older[j][i]: entry j arrived before entry i

  function automatic logic [COUNT_W-1:0] ones(input logic [DEPTH-1:0] bits);
    logic [COUNT_W-1:0] total;
    total = '0;
    for (int i = 0; i < DEPTH; i++)
      total = total + COUNT_W'(bits[i]);
    return total;
  endfunction

  // Free slot
  logic [DEPTH-1:0] free;
  logic [DEPTH-1:0] free_first;

  assign free = ~valid;

  always_comb begin
    logic taken;
    taken = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      free_first[i] = free[i] && !taken;
      taken         = taken || free[i];
    end
  end

  assign empty = !(|valid);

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

  // Early drop on a published end, counted one cycle later
  logic [DEPTH-1:0] progress_drop;
  logic [DEPTH-1:0] progress_dropped;

  assign progress_drop  = {DEPTH{progress}} & on_unit & ahead & end_inside;
  assign progress_drops = ones(progress_dropped);

  always_ff @(posedge clk)
    progress_dropped <= rst ? '0 : progress_drop;

  // Resolution against the new coverage
  logic [DEPTH-1:0] candidate;
  logic [DEPTH-1:0] covered;
  logic [DEPTH-1:0] surviving;
  logic [DEPTH-1:0] oldest;
  logic [DEPTH-1:0] resolve_drop;

  always_ff @(posedge clk)
    if (select) begin
      candidate <= on_unit;
      covered   <= {DEPTH{cover_valid}} & start_inside & end_inside;
    end

  always_ff @(posedge clk)
    if (pick) begin
      resolve_drop <= candidate & covered;
      surviving    <= candidate & ~covered;
      for (int i = 0; i < DEPTH; i++) begin
        oldest[i] <= candidate[i] && !covered[i];
        for (int j = 0; j < DEPTH; j++)
          if (j != i && candidate[j] && !covered[j] && older[j][i])
            oldest[i] <= 1'b0;
      end
    end

  assign survivor      = |surviving;
  assign resolve_drops = resolve ? ones(resolve_drop) : '0;

  // The survivor seed is read from a copy
  localparam int SLOT_INDEX_W = $clog2(DEPTH);

  function automatic logic [SLOT_INDEX_W-1:0] encode(input logic [DEPTH-1:0] onehot);
    logic [SLOT_INDEX_W-1:0] number;
    number = '0;
    for (int i = 0; i < DEPTH; i++)
      if (onehot[i])
        number = number | SLOT_INDEX_W'(i);
    return number;
  endfunction

  alz_dispatch_lutram #(.WIDTH(QC_W + SLOT_W), .DEPTH(DEPTH)) seed_store (
    .clk(clk),
    .write(insert),
    .write_address(encode(free_first)),
    .write_data({insert_query, insert_slot}),
    .read_address(encode(oldest)),
    .read_data({survivor_query, survivor_slot})
  );

  // Entry update. Room is registered from the next valid bits, because it
  // gates the decision fire and with it every allocation enable.
  logic [DEPTH-1:0] leaving;

  assign leaving = progress_drop | ({DEPTH{resolve}} & (resolve_drop | oldest));

  always_ff @(posedge clk)
    if (rst) begin
      valid <= '0;
      room  <= 1'b1;
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        if (leaving[i])
          valid[i] <= 1'b0;
        if (insert && free_first[i])
          valid[i] <= 1'b1;
      end
      room <= |leaving || (insert ? |(free & ~free_first) : |free);
    end

  always_ff @(posedge clk)
    for (int i = 0; i < DEPTH; i++) begin
      if (insert && free_first[i]) begin
        unit[i]      <= insert_unit;
        ahead[i]     <= insert_ahead;
        query[i]     <= insert_query;
        query_end[i] <= insert_query + QC_W'(10);
        for (int j = 0; j < DEPTH; j++)
          older[j][i] <= valid[j];
        older[i] <= '0;
      end else if (resolve && surviving[i] && !oldest[i]) begin
        ahead[i] <= 1'b0;
      end else if (rescan && on_unit[i]) begin
        ahead[i] <= start_inside[i];
      end
    end

endmodule
