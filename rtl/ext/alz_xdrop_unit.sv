// ============================================================================
// alz_xdrop_unit.sv    One ungapped X-drop extension unit
// ============================================================================
module alz_xdrop_unit
  import alz_pkg::*;
  import alz_ext_pkg::*;
#(
  parameter logic [UNIT_W-1:0] UNIT = '0
) (
  input  logic                clk,
  input  logic                rst,
  input  xdrop_const_t        constants,

  // Prepared seed
  input  logic                task_valid,
  input  ext_task_t           task_in,
  output logic                task_ready,

  // Report register, cleared by the array
  output logic                report_valid,
  output ext_report_t         report,
  input  logic                report_take,

  // Fetch request, counted when granted
  output logic                fetch_valid,
  output logic [BLOCK_W-1:0]  fetch_block,
  output logic [EPOCH_W-1:0]  fetch_epoch,
  input  logic                fetch_grant,
  input  logic                fetch_hold,

  // Fetch data beat for this unit and its buffer address
  input  logic                fill_valid,
  input  logic [EPOCH_W-1:0]  fill_epoch,
  input  logic [2:0]          fill_beat,
  output logic                fill_accept,
  output logic [7:0]          fill_address,

  // Block buffer read, shared with the neighbouring unit
  output logic                buffer_read,
  output logic [7:0]          buffer_address,
  input  logic                buffer_turn,
  input  logic [31:0]         buffer_data,

  // Query copy write
  input  logic                copy_write,
  input  logic [8:0]          copy_address,
  input  logic [31:0]         copy_data,

  // Drop-loop registers for testbenches, left open in the design
  output ext_probe_t          probe
);

  // ==========================================================================
  // Seed registers
  // ==========================================================================
  // A prepared seed waits in its own register while the last extension's
  // fetches drain, so the shared issue path never stalls on one unit.
  logic      pending;
  ext_task_t pending_task;
  ext_task_t work;

  // The unit keeps its own copy of the pass constants, because one register
  // cannot drive 16 drop loops in a cycle. The copy is loaded with each seed,
  // which also keeps synthesis from merging the 16 copies back into one.
  xdrop_const_t scoring;

  assign task_ready = !pending && !rst;

  typedef enum logic [2:0] {IDLE, START, RIGHT, RIGHT_END, LEFT, LEFT_END, FINISH} state_t;

  state_t state;
  logic   side_done;
  logic   fault;
  logic   drained;
  logic   running;
  logic   left_side;

  assign running   = (state == RIGHT || state == LEFT) && !side_done;
  assign left_side = state == LEFT;

  // ==========================================================================
  // Query copy and base streams
  // ==========================================================================
  logic        stream_start;
  logic        stream_up;
  logic [8:0]  query_word;
  logic [31:0] query_data;
  logic        query_want;
  logic        query_issue;
  logic        query_one, query_two;
  logic [1:0]  query_base0, query_base1;
  logic        data_want;
  logic        data_issue;
  logic        data_one, data_two;
  logic [1:0]  data_base0, data_base1;
  logic [1:0]  take;

  alz_ext_ram query_copy (
    .clk           (clk),
    .write_enable  (copy_write),
    .write_address (copy_address),
    .write_data    (copy_data),
    .read_enable   (query_issue),
    .read_address  (query_word),
    .read_data     (query_data)
  );

  alz_base_stream query_stream (
    .clk         (clk),
    .rst         (rst),
    .start       (stream_start),
    .start_index (stream_up ? work.query[3:0] : work.query_before[3:0]),
    .upward      (stream_up),
    .want_read   (query_want),
    .read_issue  (query_issue),
    .read_data   (query_data),
    .has_one     (query_one),
    .has_two     (query_two),
    .base0       (query_base0),
    .base1       (query_base1),
    .take        (take)
  );

  alz_base_stream data_stream (
    .clk         (clk),
    .rst         (rst),
    .start       (stream_start),
    .start_index (stream_up ? work.right_offset[3:0] : work.left_offset[3:0]),
    .upward      (stream_up),
    .want_read   (data_want),
    .read_issue  (data_issue),
    .read_data   (buffer_data),
    .has_one     (data_one),
    .has_two     (data_two),
    .base0       (data_base0),
    .base1       (data_base1),
    .take        (take)
  );

  // ==========================================================================
  // Block rings
  // ==========================================================================
  // Ring 0 holds blocks from the block of p upward for the right side, ring 1
  // blocks from the block of p - 1 downward for the left side. A block sits in
  // slot (offset mod 16) of its ring and is readable once its offset is below
  // the ring's arrival count.
  logic [BOFF_W-1:0]      requested [2];
  logic [BOFF_W-1:0]      arrived [2];
  logic [OUTSTANDING-1:0] order;             // ring of each fetch in flight, oldest at bit 0
  logic [3:0]             in_flight;
  logic [9:0]             data_word;         // words read on this side, from the first block
  logic [BOFF_W-1:0]      data_block;
  logic [2:0]             data_beat;
  logic [BOFF_W-1:0]      ahead_right;       // data block + its ramp, up to AHEAD_RIGHT
  logic [BOFF_W-1:0]      left_limit;        // LEFT_EARLY - 1, then data block + its ramp

  // The look-ahead of a side is 0 in its first two blocks and then grows by
  // one a block up to its limit. Most extensions end within two blocks, and
  // a full look-ahead from the start fetched blocks that they never read.
  function automatic logic [BOFF_W-1:0] ramp(input logic [BOFF_W-1:0] block, input logic [BOFF_W-1:0] limit);
    return block == '0 ? '0 : block - 1'b1 < limit ? block - 1'b1 : limit;
  endfunction

  assign data_block = data_word[9:3];
  assign data_beat  = left_side ? ~data_word[2:0] : data_word[2:0];

  // Reads, with both rings compared so the side select follows the carry chains
  logic [1:0] block_ready;
  logic       data_armed;

  assign block_ready[0] = data_block < arrived[0];
  assign block_ready[1] = data_block < arrived[1];

  // A data read is decided in the cycle before the unit's buffer turn and
  // issued from a register, to keep the ring compares off the buffer read
  // port. Nothing it tests can turn false in between except the side ending,
  // and the stream drops a read made after the end when it restarts.
  // The address is registered with it. The side and the word count cannot
  // change in a cycle that decides a read, because no read is issued then
  // and the side is still running, so the register holds the address of
  // the issue cycle and keeps the side flag away from the block RAM.
  always_ff @(posedge clk) begin
    data_armed     <= !rst && running && data_want && !buffer_turn && block_ready[left_side];
    buffer_address <= {left_side, data_block[3:0], data_beat};
  end

  assign data_issue  = data_armed;
  assign query_issue = running && query_want;
  assign buffer_read = data_issue;

`ifndef SYNTHESIS
  // The checks start with the first seed, because the top-level testbench
  // gives every register a random power-on value until the reset arrives.
  logic checking;

  initial checking = 1'b0;

  always @(posedge clk)
    if (state == START) checking <= 1'b1;

  always_ff @(posedge clk)
    if (checking && data_issue && buffer_address != {left_side, data_block[3:0], data_beat})
      $error("buffer address changed between the read decision and its issue");

  always_ff @(posedge clk)
    if (checking && ((state == RIGHT && ahead_right != data_block + ramp(data_block, BOFF_W'(AHEAD_RIGHT)))
                     || (state == LEFT && left_limit != data_block + ramp(data_block, BOFF_W'(AHEAD_LEFT)))
                     || ((state == RIGHT || state == RIGHT_END) && left_limit != BOFF_W'(LEFT_EARLY - 1))))
      $error("request limit out of step with the data block");
`endif

  // Requests
  // The look-ahead limits are counted beside the word count, so each request
  // compare takes two registers. The left limit holds LEFT_EARLY - 1 until
  // the left side starts.
  logic              extending;
  logic              request_right;
  logic              request_left;
  logic              fetch_ring;

  assign extending     = state == RIGHT || state == RIGHT_END || state == LEFT;
  assign request_right = state == RIGHT && requested[0] < work.right_blocks && requested[0] <= ahead_right;
  assign request_left  = extending && requested[1] < work.left_blocks && requested[1] <= left_limit;

  // Both rings count from the block of p. The left ring starts one block
  // lower unless p - 1 is in the same block, so its offset is the complement
  // of its count with a carry in only in that case. The side is chosen after
  // the two adders, to keep the request compares off the carry chains.
  logic [BLOCK_W-1:0] right_fetch;
  logic [BLOCK_W-1:0] left_fetch;

  assign right_fetch = work.right_block + BLOCK_W'(requested[0]);
  assign left_fetch  = work.right_block + {{(BLOCK_W-BOFF_W){1'b1}}, ~requested[1]} + BLOCK_W'(work.left_same);

  always_ff @(posedge clk) begin
    if (rst || fetch_hold || !extending) begin
      fetch_valid <= 1'b0;
    end else if (fetch_valid) begin
      if (fetch_grant) fetch_valid <= 1'b0;
    end else if (in_flight != 4'(OUTSTANDING) && (request_right || request_left)) begin
      fetch_valid <= 1'b1;
      fetch_ring  <= !request_right;
      fetch_block <= request_right ? right_fetch : left_fetch;
    end
  end

  assign fetch_epoch = work.epoch;

  // Arrivals, in request order
  logic head_ring;
  logic fill_last;
  logic granted;

  assign head_ring    = order[0];
  assign fill_accept  = fill_valid && fill_epoch == work.epoch && in_flight != 4'd0 && !fetch_hold;
  assign fill_address = {head_ring, arrived[head_ring][3:0], fill_beat};
  assign fill_last    = fill_accept && fill_beat == 3'd7;
  assign granted      = fetch_valid && fetch_grant && !fetch_hold;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_flight <= 4'd0;
      order     <= '0;
    end else if (state == START) begin
      requested[0] <= '0;
      requested[1] <= '0;
      arrived[0]   <= '0;
      arrived[1]   <= '0;
    end else if (fetch_hold) begin
      // Fetches in flight are lost with the SDRAM side, so ask again from the
      // first block that has not fully arrived.
      in_flight    <= 4'd0;
      requested[0] <= arrived[0];
      requested[1] <= arrived[1];
    end else begin
      if (granted) requested[fetch_ring] <= requested[fetch_ring] + 1'b1;
      if (fill_last) arrived[head_ring] <= arrived[head_ring] + 1'b1;

      case ({granted, fill_last})
        2'b10: begin
          order[in_flight[2:0]] <= fetch_ring;
          in_flight <= in_flight + 4'd1;
        end
        2'b01: begin
          order     <= order >> 1;
          in_flight <= in_flight - 4'd1;
        end
        2'b11: begin
          order <= order >> 1;
          order[in_flight[2:0] - 3'd1] <= fetch_ring;
        end
        default: ;
      endcase
    end
  end

  assign drained = in_flight == 4'd0 && !fetch_valid;

  // ==========================================================================
  // Pair selection
  // ==========================================================================
  // The pair count for the next cycle is chosen from both possible takes in
  // advance, so only a small mux follows the take decision.
  logic [3:0]       verify_left;             // seed bases still to check
  logic [RUN_W-1:0] run_left;                // side pairs still to take
  logic [1:0]       wanted;
  logic             wanted_last;

  function automatic logic [2:0] plan(input logic [3:0] verify, input logic run_zero, input logic run_one,
                                      input logic run_two, input logic single);
    logic [1:0] count;
    logic       last;
    if (verify != 4'd0) begin
      count = verify == 4'd1 ? 2'd1 : 2'd2;
      last  = verify == {2'b0, count} && run_zero;
    end else begin
      count = run_zero ? 2'd0 : (single || run_one) ? 2'd1 : 2'd2;
      last  = run_one || (run_two && !single);
    end
    return {count, last};
  endfunction

  logic [2:0] plan_one;
  logic [2:0] plan_two;

  always_comb begin
    if (verify_left != 4'd0) begin
      plan_one = plan(verify_left - 4'd1, run_left == '0, run_left == RUN_W'(1), run_left == RUN_W'(2), left_side);
      plan_two = plan(verify_left - 4'd2, run_left == '0, run_left == RUN_W'(1), run_left == RUN_W'(2), left_side);
    end else begin
      plan_one = plan(4'd0, run_left == RUN_W'(1), run_left == RUN_W'(2), run_left == RUN_W'(3), left_side);
      plan_two = plan(4'd0, run_left == RUN_W'(2), run_left == RUN_W'(3), run_left == RUN_W'(4), left_side);
    end

    if (!running)
      take = 2'd0;
    else if (wanted == 2'd2)
      take = query_two && data_two ? 2'd2 : 2'd0;
    else
      take = wanted == 2'd1 && query_one && data_one ? 2'd1 : 2'd0;
  end

  always_ff @(posedge clk) begin
    if (stream_start) begin
      query_word  <= stream_up ? work.query[QC_W-1:4] : work.query_before[QC_W-1:4];
      ahead_right <= '0;
      left_limit  <= stream_up ? BOFF_W'(LEFT_EARLY - 1) : '0;
      if (stream_up) begin
        data_word   <= {7'b0, work.right_offset[6:4]};
        verify_left <= 4'd11;
        run_left    <= work.right_run;
        wanted      <= 2'd2;
        wanted_last <= 1'b0;
      end else begin
        data_word   <= {7'b0, ~work.left_offset[6:4]};
        verify_left <= 4'd0;
        run_left    <= work.left_run;
        wanted      <= 2'd1;
        wanted_last <= work.left_run == RUN_W'(1);
      end
    end else begin
      if (query_issue) query_word <= left_side ? query_word - 9'd1 : query_word + 9'd1;
      if (data_issue)  data_word  <= data_word + 10'd1;
      if (data_issue && data_word[2:0] == 3'd7) begin
        ahead_right <= ahead_right + 1'b1 + BOFF_W'(data_block != '0 && data_block <= BOFF_W'(AHEAD_RIGHT));
        if (left_side)
          left_limit <= left_limit + 1'b1 + BOFF_W'(data_block != '0 && data_block <= BOFF_W'(AHEAD_LEFT));
      end

      if (take != 2'd0) begin
        if (verify_left != 4'd0) verify_left <= verify_left - {2'b0, take};
        else                     run_left    <= run_left - RUN_W'(take);
        {wanted, wanted_last} <= take == 2'd2 ? plan_two : plan_one;
      end
    end
  end

  // Stage 1: matches
  // The pair count follows the wanted count, which equals the take whenever
  // a pair is valid, to keep the take decision off it.
  logic              pair_valid;
  logic              pair_two;
  logic              pair_verify;
  logic              pair_last;
  logic              match0;
  logic              match1;
  logic signed [5:0] gain;
  logic              equal0;
  logic              equal1;

  assign equal0 = query_base0 == data_base0;
  assign equal1 = query_base1 == data_base1;

  always_ff @(posedge clk) begin
    pair_valid  <= !rst && take != 2'd0;
    pair_two    <= wanted == 2'd2;
    pair_verify <= verify_left != 4'd0;
    pair_last   <= wanted_last;
    match0      <= equal0;
    match1      <= equal1;

  end

  always_comb
    case ({pair_two, match0, match1})
      3'b010, 3'b011: gain = scoring.match_gain;
      3'b000, 3'b001: gain = scoring.mismatch_gain;
      3'b111:         gain = scoring.match2_gain;
      3'b110, 3'b101: gain = scoring.mixed_gain;
      default:        gain = scoring.mismatch2_gain;
    endcase

  // ==========================================================================
  // Stage 2: drop loop
  // ==========================================================================
  // Both steps of a cycle are computed from the drop at the start of the
  // cycle. The gain of the cycle is chosen from the match flags, so one adder
  // serves every case. The stop and improvement decisions are compares of the
  // drop against fixed thresholds beside it, to keep the adder off the
  // register enables.
  //
  // The drop is at most X (255) whenever a step starts, so 8 bits suffice.
  // The value left after a stopping step is never used.
  logic [7:0]         drop;
  logic [QC_W-1:0]    coordinate;
  logic [QC_W-1:0]    best_end;
  logic [QC_W-1:0]    best_start;
  logic [SCORE_W-1:0] score;

  logic signed [9:0]  drop_sum;
  logic               below_reward;
  logic               below_reward2;
  logic               below_mixed;
  logic signed [5:0]  less_reward;         // drop - R, valid below R
  logic               past_match;
  logic               past_mismatch;

  assign drop_sum      = $signed({2'b0, drop}) + 10'(gain);
  assign below_reward  = drop < {4'b0, scoring.reward};
  assign below_reward2 = drop < {3'b0, scoring.reward2};
  assign below_mixed   = drop < {4'b0, scoring.mixed_limit};
  assign less_reward   = {2'b11, drop[3:0] - scoring.reward};

  // Both second-step thresholds are compared, so the match flag selects
  // after the carry chains.
  assign past_match    = {1'b0, drop} >= scoring.stop_after_match;
  assign past_mismatch = {1'b0, drop} >= scoring.stop_after_mismatch;

  logic              stop_first;
  logic              stop_second;
  logic              improve_first;
  logic              improve_second;
  logic              step_stop;
  logic [7:0]        drop_next;
  logic signed [5:0] loss;

  always_comb begin
    stop_first     = !match0 && {1'b0, drop} >= scoring.stop_first;
    stop_second    = !match1 && (match0 ? past_match : past_mismatch);
    step_stop      = stop_first || (pair_two && stop_second);
    improve_first  = match0 && below_reward;
    improve_second = pair_two && match1 && !stop_first && (match0 ? below_reward2 : below_mixed);

    if (pair_two && match0 && !match1 && below_reward)
      drop_next = {4'b0, scoring.penalty};
    else if (drop_sum < 0)
      drop_next = '0;
    else
      drop_next = drop_sum[7:0];

    // Best score raised by this cycle, negated
    if (improve_second)     loss = drop_sum[5:0];
    else if (improve_first) loss = less_reward;
    else                    loss = '0;
  end

  // Probe
  assign probe = '{right: state == RIGHT, side_done: side_done, pair_valid: pair_valid,
                   pair_two: pair_two, pair_verify: pair_verify, match0: match0,
                   match1: match1, drop: drop};

  // Coordinates
  // The right side steps two pairs a cycle except on its last step, so the
  // coordinate moves by 2 there, and the end after one step is made from it.
  logic            stepping;
  logic [QC_W-1:0] coordinate_step;
  logic            moved;

  assign stepping        = pair_valid && !side_done && !pair_verify;
  assign coordinate_step = coordinate + (left_side ? {QC_W{1'b1}} : QC_W'(2));
  assign moved           = stepping && state == RIGHT && (improve_first || improve_second);

  // Best ends
  // A move is registered and the best end or start is loaded one cycle
  // later, to keep the drop compares off the 13-bit result loads. By then
  // the coordinate holds the step sum and its old value waits in a copy.
  // The best end is q + 10 during the seed check, then the coordinate after
  // one or two steps, and one step from an odd coordinate crosses into the
  // step sum.
  logic            published;
  logic            moved_second;
  logic            start_moved;
  logic [QC_W-1:0] coordinate_before;
  logic            end_from_step;
  logic [QC_W-1:0] end_moved;
  logic [QC_W-1:0] end_next;

  always_ff @(posedge clk) begin
    published         <= moved && !rst;
    moved_second      <= improve_second;
    start_moved       <= stepping && state == LEFT && improve_first && !rst;
    coordinate_before <= coordinate;
  end

  assign end_from_step = moved_second || coordinate_before[0];
  assign end_moved     = {end_from_step ? coordinate[QC_W-1:1] : coordinate_before[QC_W-1:1],
                          coordinate_before[0] ^ !moved_second};
  assign end_next      = published ? end_moved
                       : state == RIGHT && verify_left != 4'd0 ? coordinate : best_end;

  // A fault leaves zero in the result registers, which the report copies.
  // The score takes each cycle's loss one cycle later.
  logic              clear_result;
  logic signed [5:0] step_loss;

  assign clear_result = (state == START && work.bad) || (state == RIGHT_END && fault);

  always_ff @(posedge clk) begin
    if (pair_valid && !side_done && pair_verify) begin
      if (!match0 || (pair_two && !match1)) begin
        fault     <= 1'b1;
        side_done <= 1'b1;
      end else if (pair_last) begin
        side_done <= 1'b1;
      end
    end

    step_loss <= stepping ? loss : '0;

    best_end <= end_next;

    if (start_moved)
      best_start <= coordinate;

    if (stepping) begin
      drop       <= drop_next;
      coordinate <= coordinate_step;
      if (step_stop || pair_last) side_done <= 1'b1;
    end

    score <= score - SCORE_W'(step_loss);

    case (state)
      START: begin
        fault      <= work.bad;
        side_done  <= 1'b0;
        drop       <= '0;
        coordinate <= work.query_end;
        best_start <= work.query;
        score      <= SCORE_W'(scoring.seed_score);
      end
      RIGHT_END, LEFT_END: begin
        side_done  <= 1'b0;
        drop       <= '0;
        coordinate <= work.query;
      end
      default: ;
    endcase

    if (clear_result) begin
      best_end   <= '0;
      best_start <= '0;
      score      <= '0;
    end
  end

  // ==========================================================================
  // Sequencing
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (rst) begin
      state   <= IDLE;
      pending <= 1'b0;
    end else begin
      if (task_valid && task_ready) begin
        pending      <= 1'b1;
        pending_task <= task_in;
      end

      case (state)
        IDLE:
          if (pending && drained && !(report_valid && report.done)) begin
            pending <= 1'b0;
            work    <= pending_task;
            scoring <= constants;
            state   <= START;
          end
        START:     state <= work.bad ? FINISH : RIGHT;
        RIGHT:     if (side_done) state <= RIGHT_END;
        RIGHT_END: state <= (fault || work.left_run == '0) ? FINISH : LEFT;
        LEFT:      if (side_done) state <= LEFT_END;
        LEFT_END:  state <= FINISH;
        FINISH:    state <= IDLE;
        default:   state <= IDLE;
      endcase
    end
  end

  assign stream_start = state == START || (state == RIGHT_END && !fault);
  assign stream_up    = state == START;

  // ==========================================================================
  // Report register
  // ==========================================================================
  // A progress report is sent the cycle after the best end moves, with the
  // end that the best end register loads in that cycle, to keep the drop
  // compares off the report enables. FINISH is at least two cycles after the
  // last right step, so a completion is never overtaken and always finds the
  // best end loaded. The best start still holds q while the right side runs,
  // and the result registers are already zero after a fault.
  always_ff @(posedge clk) begin
    if (rst) begin
      report_valid <= 1'b0;
    end else if (state == FINISH || published) begin
      report_valid   <= 1'b1;
      report.done    <= state == FINISH;
      report.fault   <= fault;
      report.q_start <= best_start;
      report.q_end   <= end_next;
      report.score   <= state == FINISH ? score : '0;
    end else if (report_take) begin
      report_valid <= 1'b0;
    end
  end

  assign report.unit  = UNIT;
  assign report.epoch = work.epoch;

endmodule
