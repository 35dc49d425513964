// ============================================================================
// alz_ext_array.sv    Sixteen X-drop units with shared block buffers
// ============================================================================
module alz_ext_array
  import alz_pkg::*;
  import alz_ext_pkg::*;
(
  input  logic               clk,
  input  logic               rst,

  // Search registers, held still during a pass
  input  logic [3:0]         reward,
  input  logic [3:0]         penalty,
  input  logic [7:0]         xdrop,
  input  logic [LEN_W-1:0]   chunk_len,
  input  logic [EPOCH_W-1:0] epoch,
  input  logic               fetch_hold,

  // Issue
  input  logic               issue_valid,
  input  ext_issue_t         issue,
  output logic               issue_ready,

  // Report
  output logic               report_valid,
  output ext_report_t        report,
  input  logic               report_ready,

  // Fetch request and data
  output logic               fetch_req_valid,
  output fetch_req_t         fetch_req,
  input  logic               fetch_req_ready,

  input  logic               fetch_data_valid,
  input  fetch_data_t        fetch_data,
  output logic               fetch_data_ready,

  // Query copy write
  input  logic               copy_valid,
  input  logic [8:0]         copy_address,
  input  logic [31:0]        copy_data,
  output logic               copy_ready,

  // Drop-loop registers of every unit, for testbenches only
  output ext_probe_t [UNITS-1:0] probe
);

  // ==========================================================================
  // Reset tree
  // ==========================================================================
  // rst drives only these copies, one for the shared logic and one for each
  // unit, so that no reset net crosses the array. Each copy is set with rst at
  // once and released one cycle after it, so every part leaves reset in the
  // same cycle. Synthesis merges registers with equal inputs despite keep on
  // the signal, so every copy is a process of its own with keep.
  logic             reset_shared;
  logic [UNITS-1:0] reset_unit;

  (* keep *) always_ff @(posedge clk or posedge rst)
    if (rst) reset_shared <= 1'b1;
    else     reset_shared <= 1'b0;

  for (genvar u = 0; u < UNITS; u++) begin : g_reset
    (* keep *) always_ff @(posedge clk or posedge rst)
      if (rst) reset_unit[u] <= 1'b1;
      else     reset_unit[u] <= 1'b0;
  end

  // The ports also close on rst itself. In simulation a copy is set only by
  // a rising rst or a clock edge, so it reads clear until the first edge
  // after power-on.
  logic ports_closed;

  assign ports_closed = rst || reset_shared;

  // ==========================================================================
  // Pass constants
  // ==========================================================================
  // The search registers are held for the pass and reach this domain as
  // still values. They are first taken as they are, so that the crossing is
  // one routed wire per bit, and the constants are derived from the copies.
  xdrop_const_t          constants;
  logic signed [LEN_W:0] last_start;        // N - 11, the last word start
  logic [3:0]            reward_seen;
  logic [3:0]            penalty_seen;
  logic [7:0]            xdrop_seen;
  logic [LEN_W-1:0]      chunk_len_seen;

  always_ff @(posedge clk) begin
    reward_seen    <= reward;
    penalty_seen   <= penalty;
    xdrop_seen     <= xdrop;
    chunk_len_seen <= chunk_len;
    constants      <= derive_constants(reward_seen, penalty_seen, xdrop_seen);
    last_start     <= $signed({1'b0, chunk_len_seen}) - (LEN_W+1)'(11);
  end

  // ==========================================================================
  // Input registers
  // ==========================================================================
  logic        copy_write;
  logic [8:0]  copy_address_q;
  logic [31:0] copy_data_q;

  assign copy_ready = !ports_closed;

  always_ff @(posedge clk) begin
    copy_write     <= copy_valid && !ports_closed;
    copy_address_q <= copy_address;
    copy_data_q    <= copy_data;
  end

  logic        fill_valid;
  fetch_data_t fill;

  assign fetch_data_ready = !ports_closed;

  always_ff @(posedge clk) begin
    fill_valid <= fetch_data_valid && !ports_closed;
    fill       <= fetch_data;
  end

  // ==========================================================================
  // Seed preparation
  // ==========================================================================
  // One shared sequencer turns an issue into a unit's task in three steps, so
  // the wide limit arithmetic is built once rather than in every unit.
  logic [UNITS-1:0]   unit_task_ready;
  logic [1:0]         prepare_step;
  logic [UNIT_W-1:0]  prepare_unit;
  ext_task_t          prepared;
  logic               task_valid;

  logic [POS_W-1:0]        seed_position;
  logic signed [LEN_W:0]   chunk_room;      // N - 11 - p
  logic signed [QC_W+1:0]  query_room;      // QUERY_HI - q - 10
  logic signed [QC_W+1:0]  query_back;      // q - QUERY_LO

  logic unused_lane;
  assign unused_lane = issue.lane;

  assign issue_ready = !ports_closed && prepare_step == 2'd0 && unit_task_ready[issue.unit];

  always_ff @(posedge clk) begin
    task_valid <= 1'b0;
    if (reset_shared) begin
      prepare_step <= 2'd0;
    end else begin
      case (prepare_step)
        // The first step loads on every idle cycle and only the step count
        // waits for the issue, to keep the unit ready select off the enables
        // of the wide task register.
        2'd0: begin
          prepare_unit          <= issue.unit;
          seed_position         <= issue.position;
          prepared.epoch        <= issue.epoch;
          prepared.right_block  <= issue.position[POS_W-1:7];
          prepared.right_offset <= issue.position[6:0];
          prepared.left_same    <= issue.position[6:0] != 7'd0;
          prepared.left_offset  <= issue.position[6:0] - 7'd1;
          prepared.query        <= issue.query;
          prepared.query_before <= issue.query - QC_W'(1);
          prepared.query_end    <= issue.query + QC_W'(10);
          chunk_room            <= last_start - $signed({2'b0, issue.position});
          query_room            <= $signed({2'b0, issue.query_hi}) - $signed({2'b0, issue.query}) - (QC_W+2)'(10);
          query_back            <= $signed({2'b0, issue.query}) - $signed({2'b0, issue.query_lo});
          if (issue_valid && issue_ready) prepare_step <= 2'd1;
        end
        2'd1: begin
          prepared.bad       <= chunk_room < 0 || query_room < 0 || query_back < 0;
          prepared.right_run <= chunk_room < (LEN_W+1)'(query_room) ? RUN_W'(chunk_room) : RUN_W'(query_room);
          prepared.left_run  <= (POS_W+1)'(seed_position) < (POS_W+1)'(query_back)
                                ? RUN_W'(seed_position) : RUN_W'(query_back);
          prepare_step       <= 2'd2;
        end
        2'd2: begin
          prepared.right_blocks <= BOFF_W'((RUN_W'(prepared.right_offset) + RUN_W'(10) + prepared.right_run) >> 7)
                                   + BOFF_W'(1);
          prepared.left_blocks  <= prepared.left_run == '0 ? '0 :
                                   BOFF_W'((RUN_W'(7'(~prepared.left_offset)) + prepared.left_run - RUN_W'(1)) >> 7)
                                   + BOFF_W'(1);
          task_valid            <= 1'b1;
          prepare_step          <= 2'd0;
        end
        default:
          prepare_step <= 2'd0;
      endcase
    end
  end

  // ==========================================================================
  // Units
  // ==========================================================================
  logic [UNITS-1:0]         unit_report_valid;
  ext_report_t              unit_report [UNITS];
  logic [UNITS-1:0]         unit_report_take;
  logic [UNITS-1:0]         unit_fetch_valid;
  logic [BLOCK_W-1:0]       unit_fetch_block [UNITS];
  logic [EPOCH_W-1:0]       unit_fetch_epoch [UNITS];
  logic [UNITS-1:0]         unit_fetch_grant;
  logic [UNITS-1:0]         unit_fill_accept;
  logic [7:0]               unit_fill_address [UNITS];
  logic [UNITS-1:0]         unit_buffer_read;
  logic [7:0]               unit_buffer_address [UNITS];
  logic [31:0]              pair_data [UNITS/2];
  logic [UNITS/2-1:0]       turn;

  for (genvar u = 0; u < UNITS; u++) begin : g_unit
    alz_xdrop_unit #(.UNIT(UNIT_W'(u))) unit (
      .clk            (clk),
      .rst            (reset_unit[u]),
      .constants      (constants),
      .task_valid     (task_valid && prepare_unit == UNIT_W'(u)),
      .task_in        (prepared),
      .task_ready     (unit_task_ready[u]),
      .report_valid   (unit_report_valid[u]),
      .report         (unit_report[u]),
      .report_take    (unit_report_take[u]),
      .fetch_valid    (unit_fetch_valid[u]),
      .fetch_block    (unit_fetch_block[u]),
      .fetch_epoch    (unit_fetch_epoch[u]),
      .fetch_grant    (unit_fetch_grant[u]),
      .fetch_hold     (fetch_hold),
      .fill_valid     (fill_valid && fill.unit == UNIT_W'(u)),
      .fill_epoch     (fill.epoch),
      .fill_beat      (fill.beat),
      .fill_accept    (unit_fill_accept[u]),
      .fill_address   (unit_fill_address[u]),
      .buffer_read    (unit_buffer_read[u]),
      .buffer_address (unit_buffer_address[u]),
      .buffer_turn    (turn[u / 2] == 1'(u % 2)),
      .buffer_data    (pair_data[u / 2]),
      .copy_write     (copy_write),
      .copy_address   (copy_address_q),
      .copy_data      (copy_data_q),
      .probe          (probe[u])
    );
  end

  // ==========================================================================
  // Block buffers, one per pair of units
  // ==========================================================================
  // The two units of a pair read on alternate cycles, and fetch data for
  // either is written through the single write port.
  for (genvar k = 0; k < UNITS / 2; k++) begin : g_pair
    logic       write_enable;
    logic [8:0] write_address;
    logic       odd;

    assign odd           = unit_fill_accept[2 * k + 1];
    assign write_enable  = unit_fill_accept[2 * k] || unit_fill_accept[2 * k + 1];
    assign write_address = {odd, odd ? unit_fill_address[2 * k + 1] : unit_fill_address[2 * k]};

    always_ff @(posedge clk)
      if (reset_shared) turn[k] <= 1'b0;
      else              turn[k] <= !turn[k];

    alz_ext_ram buffer (
      .clk           (clk),
      .write_enable  (write_enable),
      .write_address (write_address),
      .write_data    (fill.data),
      .read_enable   (unit_buffer_read[2 * k] || unit_buffer_read[2 * k + 1]),
      .read_address  ({turn[k], turn[k] ? unit_buffer_address[2 * k + 1] : unit_buffer_address[2 * k]}),
      .read_data     (pair_data[k])
    );
  end

  // ==========================================================================
  // Round-robin choice
  // ==========================================================================
  // Each arbiter registers a one-hot grant and checks it against the live
  // request when it is used, so the choice and the 16-way data select fall in
  // different cycles. A grant that is used is left out of the next choice.
  function automatic logic [UNITS-1:0] first_request(input logic [UNITS-1:0] request,
                                                     input logic [UNITS-1:0] above);
    logic [2*UNITS-1:0] both;
    logic [2*UNITS-1:0] lowest;
    both   = {request, request & above};
    lowest = both & ~(both - 1'b1);
    return lowest[2*UNITS-1:UNITS] | lowest[UNITS-1:0];
  endfunction

  function automatic logic [UNITS-1:0] above_grant(input logic [UNITS-1:0] grant);
    return ~(grant | (grant - 1'b1));
  endfunction

  function automatic logic [UNIT_W-1:0] grant_index(input logic [UNITS-1:0] grant);
    grant_index = '0;
    for (int i = 0; i < UNITS; i++)
      if (grant[i]) grant_index = grant_index | UNIT_W'(i);
  endfunction

  // ==========================================================================
  // Fetch requests
  // ==========================================================================
  logic [UNITS-1:0]   fetch_grant;
  logic [UNITS-1:0]   fetch_above;
  logic [UNITS-1:0]   fetch_hit;
  logic               fetch_space;
  logic               fetch_load;
  logic [EPOCH_W-1:0] fetch_epoch_pick;
  logic [BLOCK_W-1:0] fetch_block_pick;

  assign fetch_space      = (!fetch_req_valid || fetch_req_ready) && !fetch_hold && !reset_shared;
  assign fetch_hit        = fetch_grant & unit_fetch_valid;
  assign fetch_load       = fetch_space && fetch_hit != '0;
  assign unit_fetch_grant = fetch_space ? fetch_hit : '0;

  always_comb begin
    fetch_epoch_pick = '0;
    fetch_block_pick = '0;
    for (int u = 0; u < UNITS; u++)
      if (fetch_grant[u]) begin
        fetch_epoch_pick = fetch_epoch_pick | unit_fetch_epoch[u];
        fetch_block_pick = fetch_block_pick | unit_fetch_block[u];
      end
  end

  always_ff @(posedge clk) begin
    if (reset_shared) begin
      fetch_grant <= '0;
      fetch_above <= '0;
    end else begin
      fetch_grant <= first_request(unit_fetch_valid & ~(fetch_space ? fetch_grant : '0), fetch_above);
      if (fetch_load) fetch_above <= above_grant(fetch_grant);
    end

    if (reset_shared || fetch_hold) begin
      fetch_req_valid <= 1'b0;
    end else if (fetch_load) begin
      fetch_req_valid <= 1'b1;
      fetch_req.unit  <= grant_index(fetch_grant);
      fetch_req.epoch <= fetch_epoch_pick;
      fetch_req.block <= fetch_block_pick;
    end else if (fetch_req_ready) begin
      fetch_req_valid <= 1'b0;
    end
  end

  // ==========================================================================
  // Reports
  // ==========================================================================
  // A report of an older epoch is dropped at the unit without being sent.
  logic [UNITS-1:0] current;
  logic [UNITS-1:0] report_grant;
  logic [UNITS-1:0] report_above;
  logic [UNITS-1:0] report_hit;
  logic             report_space;
  logic             report_load;
  ext_report_t      report_pick;

  always_comb
    for (int u = 0; u < UNITS; u++)
      current[u] = unit_report_valid[u] && unit_report[u].epoch == epoch;

  assign report_space     = (!report_valid || report_ready) && !reset_shared;
  assign report_hit       = report_grant & current;
  assign report_load      = report_space && report_hit != '0;
  assign unit_report_take = (unit_report_valid & ~current) | (report_space ? report_hit : '0);

  always_comb begin
    report_pick = '0;
    for (int u = 0; u < UNITS; u++)
      if (report_grant[u]) report_pick = report_pick | unit_report[u];
  end

  always_ff @(posedge clk) begin
    if (reset_shared) begin
      report_valid <= 1'b0;
      report_grant <= '0;
      report_above <= '0;
    end else begin
      report_grant <= first_request(current & ~(report_space ? report_grant : '0), report_above);
      if (report_load) begin
        report_valid <= 1'b1;
        report_above <= above_grant(report_grant);
        report       <= report_pick;
      end else if (report_ready) begin
        report_valid <= 1'b0;
      end
    end
  end

endmodule
