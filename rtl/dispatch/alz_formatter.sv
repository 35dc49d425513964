// ============================================================================
// alz_formatter.sv    Reporting rules, retention and RESULTS frames
// ============================================================================
module alz_formatter
  import alz_pkg::*;
(
  input  logic                clk,
  input  logic                rst,

  input  logic                start,
  input  logic [POS_W-1:0]    midpoint,
  input  logic [POS_W-1:0]    report_lo,
  input  logic [LEN_W-1:0]    report_hi,
  input  logic [SCORE_W-1:0]  report_min,

  input  logic                hsp_valid,
  output logic                hsp_ready,
  input  hsp_t                hsp,

  output logic                tx_valid,
  input  logic                tx_ready,
  output logic [31:0]         tx_data,
  output logic                tx_last,

  input  logic                ack_valid,
  input  logic [31:0]         ack_index,
  input  logic                stop_output,
  input  logic                resume,
  input  logic                abort_pass,

  output logic [31:0]         held,
  output logic [31:0]         sent,
  output logic [31:0]         ack_point,
  output logic [31:0]         reported,
  output logic [31:0]         full_stalls,
  output logic                drained
);

  localparam logic [15:0] SYNC        = 16'h5EB1;
  localparam logic [7:0]  RESULTS     = 8'h90;
  localparam int          FRAME_MAX   = 64;
  localparam int          RETAIN_LOG2 = $clog2(RETAIN);
  localparam int          WAITING_W   = RETAIN_LOG2 + 1;
  localparam int          SPAN_W      = RETAIN_LOG2 + 2;

  typedef enum logic [2:0] {
    IDLE,
    HEADER,
    ARGUMENT,
    LENGTH,
    RECORD,
    CHECK
  } frame_state_t;

  // An abort clears the indices at once, but a frame that has started is
  // completed from the retention buffer, which the clear leaves in place. Its
  // send indices are cleared once its last word has been taken.
  logic clear;
  logic frame_clear;
  logic abort_wait;
  logic abort_pending;

  assign clear         = rst || start || abort_pass;
  assign abort_pending = abort_pass || abort_wait;

  // --------------------------------------------------------------------------
  // Reporting rules
  // --------------------------------------------------------------------------
  logic owned;
  logic in_window;
  logic keep;
  logic full;
  logic take;

  assign owned     = hsp.lane ? hsp.db_start >= midpoint : hsp.db_start < midpoint;
  assign in_window = hsp.db_start >= report_lo && LEN_W'(hsp.db_start) < report_hi;
  assign keep      = owned && in_window && hsp.score >= report_min;
  assign take      = hsp_valid && hsp_ready && !clear && keep;

  // --------------------------------------------------------------------------
  // Indices
  // --------------------------------------------------------------------------
  // reported: next index to give, ack_point: oldest held, sent: next index
  // to send once the frame in progress has ended.
  logic                  ack_moves;
  logic [RETAIN_LOG2:0]  span_kept;
  logic [RETAIN_LOG2:0]  span_acked;
  logic                  retain_full;

  assign ack_moves = ack_valid && ack_index > ack_point;
  assign held      = reported - ack_point;

  always_ff @(posedge clk)
    if (clear) begin
      reported    <= '0;
      ack_point   <= '0;
      full_stalls <= '0;
    end else begin
      if (take)
        reported <= reported + 1'b1;
      if (ack_moves)
        ack_point <= ack_index;
      if (hsp_valid && full)
        full_stalls <= full_stalls + 1'b1;
    end

  // Retention full is bit 12 of the next held count, registered. Both spans
  // that the next count can start from are formed from registers alone, and
  // take only adds its carry into bit 12, so neither take nor ack_moves
  // enters a carry chain. Bit 12 of a difference depends only on the low 13
  // bits of both indices.
  assign span_kept  = held[RETAIN_LOG2:0];
  assign span_acked = reported[RETAIN_LOG2:0] - ack_index[RETAIN_LOG2:0];

  logic retain_full_next;

  always_comb
    if (clear)
      retain_full_next = 1'b0;
    else if (ack_moves)
      retain_full_next = span_acked[RETAIN_LOG2] ^ (take && &span_acked[RETAIN_LOG2-1:0]);
    else
      retain_full_next = span_kept[RETAIN_LOG2] ^ (take && &span_kept[RETAIN_LOG2-1:0]);

  always_ff @(posedge clk)
    retain_full <= retain_full_next;

  // --------------------------------------------------------------------------
  // Retention buffer
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic                lane;
    logic [POS_W-1:0]    db_start;
    logic [QC_W-1:0]     q_start;
    logic [HSPLEN_W-1:0] length;
    logic [SCORE_W-1:0]  score;
  } record_t;

  // The write address is never an index that is still held, so a read and a
  // write never meet on one address.
  // The next record is read ahead into a register, so that no frame word
  // comes straight from the block RAM output.
  (* no_rw_check *) record_t retention [RETAIN];
  record_t                 stored;
  record_t                 current;
  logic [31:0]             cursor;
  logic [31:0]             fetch;

  // The record, its index and the take are registered before the write, so
  // that the window compares reach only flip-flops and no carry chain drives
  // the block RAM write enable. A frame reads a record no earlier than two
  // cycles after the registered count has given it out, so the late write
  // is never seen.
  logic                   write_pending;
  logic [RETAIN_LOG2-1:0] write_index;
  record_t                write_record;

  always_ff @(posedge clk) begin
    write_pending <= take;
    if (hsp_valid && hsp_ready) begin
      write_index  <= reported[RETAIN_LOG2-1:0];
      write_record <= record_t'(hsp);
    end
  end

  always_ff @(posedge clk)
    if (write_pending)
      retention[write_index] <= write_record;

  always_ff @(posedge clk)
    stored <= retention[fetch[RETAIN_LOG2-1:0]];

  // --------------------------------------------------------------------------
  // Frames
  // --------------------------------------------------------------------------
  frame_state_t state;
  logic [6:0]           frame_records;
  logic [6:0]           records_left;
  logic [1:0]           word;
  logic [31:0]          frame_first;
  logic [31:0]          sum;
  logic                 replay;
  logic [WAITING_W-1:0] waiting_results;
  logic [WAITING_W-1:0] frame_waiting;
  logic                 ack_passed;
  logic                 ack_passed_kept;
  logic [WAITING_W-1:0] waiting_kept;
  logic                 settle;
  logic                 idle_jump;
  logic                 frame_start;
  logic                 load;
  logic                 summing;
  logic                 send;
  logic                 advance;
  logic [31:0]          next_word;

  // The cursor equals the send point between frames, so it stands for it
  // there. A frame starts only with the send point at or past the
  // acknowledgement point, and at most RETAIN results are held, so
  // reported - sent lies in 0 to RETAIN there and its low RETAIN_LOG2 + 1
  // bits are exact.
  assign waiting_results = WAITING_W'(reported) - WAITING_W'(cursor);

  // The frame decisions take both differences from registers. A jump of
  // the send point to the acknowledgement point loads the values that follow
  // it, the held count and no pass. A cycle after a clear or an
  // acknowledgement is skipped, because the registers may be stale then. A
  // result taken in the cycle before only leaves the kept count one short.
  always_ff @(posedge clk) begin
    if (idle_jump) begin
      ack_passed_kept <= 1'b0;
      waiting_kept    <= span_kept;
    end else begin
      ack_passed_kept <= ack_passed;
      waiting_kept    <= waiting_results;
    end
    settle <= clear || frame_clear || ack_moves;
  end

  assign idle_jump   = state == IDLE && (replay || (ack_passed_kept && !settle));
  assign frame_start = state == IDLE && !settle && waiting_kept != '0 && !stop_output && !replay && !resume
                    && !ack_passed_kept && !abort_pending;
  assign frame_clear = rst || start || (abort_pending && state == IDLE && !tx_valid);
  assign load        = !tx_valid || tx_ready;

  // The check sum takes each word from tx_data a cycle after it is loaded,
  // so no frame word passes its adder. The check word therefore waits one
  // cycle when the last record word has just been loaded.
  assign send = load && !(state == CHECK && summing);

  // During a replay an acknowledgement can pass the cursor of the frame in
  // progress and free records that the frame has still to send. While it is
  // ahead, or moving, no result is taken within two records of overwriting
  // one of them, which covers the delay of the registered guard. Between
  // frames the cursor is the send point, which also covers a frame that is
  // starting. Both differences stay within RETAIN of the cursor, so SPAN_W
  // bits hold them with their sign, which also stands for the 32-bit compare
  // of the send and acknowledgement points between frames.
  logic [SPAN_W-1:0] ack_ahead;
  logic [SPAN_W-1:0] frame_span;
  logic              frame_guard;

  assign ack_ahead  = SPAN_W'(ack_point) - SPAN_W'(cursor);
  assign frame_span = SPAN_W'(reported) - SPAN_W'(cursor);
  assign ack_passed = !abort_pending && ack_ahead != '0 && !ack_ahead[SPAN_W-1];

  logic frame_guard_next;

  assign frame_guard_next = !clear && (ack_passed || (!abort_pending && ack_moves))
                         && frame_span >= SPAN_W'(RETAIN - 2);

  always_ff @(posedge clk)
    frame_guard <= frame_guard_next;

  assign full = retain_full || frame_guard;

  // hsp_ready is its own register, the inverse of full a cycle ahead, so no
  // decode of the clear or of the retention count reaches the dispatcher. It
  // stays high through a clear, and an HSP handed over then is dropped by
  // take, because it belongs to the pass being started or reset.
  always_ff @(posedge clk)
    hsp_ready <= !(retain_full_next || frame_guard_next);

  always_comb
    case (state)
      HEADER:   next_word = {SYNC, RESULTS, 8'h00};
      ARGUMENT: next_word = frame_first;
      LENGTH:   next_word = {23'd0, frame_records, 2'b00};
      RECORD:
        case (word)
          2'd0:    next_word = cursor;
          2'd1:    next_word = {current.lane, 4'd0, current.db_start};
          2'd2:    next_word = {2'd0, current.length, 3'd0, current.q_start};
          default: next_word = {15'd0, current.score};
        endcase
      CHECK:    next_word = -sum;
      default:  next_word = '0;
    endcase

  // The next record is taken into current a cycle after the send that
  // moves past the last word, because its enable would otherwise follow the
  // port handshake and the frame state. Word 0 of every record is the
  // cursor, so current is first read a cycle after it loads. The fetch
  // address moves with the send, and stored keeps the old record for the
  // extra cycle.
  always_ff @(posedge clk) begin
    advance <= send && (state == LENGTH || (state == RECORD && word == 2'd3));
    if (advance)
      current <= stored;
  end

  always_ff @(posedge clk)
    if (frame_clear)
      abort_wait <= 1'b0;
    else if (abort_pass)
      abort_wait <= 1'b1;

  always_ff @(posedge clk)
    if (frame_clear) begin
      state    <= IDLE;
      sent     <= '0;
      cursor   <= '0;
      fetch    <= '0;
      replay   <= 1'b0;
      tx_valid <= 1'b0;
      tx_last  <= 1'b0;
      summing  <= 1'b0;
    end else begin
      if (resume)
        replay <= 1'b1;

      if (send) begin
        tx_valid <= state != IDLE;
        tx_last  <= state == CHECK;
        tx_data  <= next_word;
      end else if (load) begin
        tx_valid <= 1'b0;
      end

      summing <= send && state != IDLE && state != CHECK;
      if (summing)
        sum <= sum + tx_data;

      case (state)
        IDLE: begin
          // Replay starts at the acknowledgement point, and a result
          // acknowledged past the send point is not sent again.
          if (idle_jump) begin
            sent   <= ack_point;
            cursor <= ack_point;
            fetch  <= ack_point;
            replay <= 1'b0;
          end else if (frame_start) begin
            frame_first   <= sent;
            cursor        <= sent;
            fetch         <= sent;
            frame_waiting <= waiting_kept;
            sum           <= '0;
            state         <= HEADER;
          end
        end
        HEADER: begin
          // The record count is clipped a cycle after the difference is
          // registered, and is first read in LENGTH.
          frame_records <= frame_waiting >= WAITING_W'(FRAME_MAX) ? 7'(FRAME_MAX) : 7'(frame_waiting);
          if (send)
            state <= ARGUMENT;
        end
        ARGUMENT:
          if (send)
            state <= LENGTH;
        LENGTH:
          if (send) begin
            records_left <= frame_records;
            word         <= '0;
                        fetch        <= fetch + 1'b1;
            state        <= RECORD;
          end
        RECORD:
          if (send) begin
            word <= word + 1'b1;
            if (word == 2'd3) begin
              cursor       <= cursor + 1'b1;
                            fetch        <= fetch + 1'b1;
              records_left <= records_left - 1'b1;
              if (records_left == 7'd1)
                state <= CHECK;
            end
          end
        CHECK:
          if (send) begin
            sent  <= cursor;
            state <= IDLE;
          end
        default: state <= IDLE;
      endcase
    end

  assign drained = state == IDLE && sent == reported && !tx_valid && !replay && !abort_wait;

`ifndef SYNTHESIS
  // Checked from the first reset on, since the registers start unknown
  logic reset_seen;

  initial reset_seen = 1'b0;

  always @(posedge clk) begin
    if (rst)
      reset_seen <= 1'b1;
    if (reset_seen && !rst && state == IDLE && cursor != sent)
      $error("cursor differs from the send point between frames");
  end
`endif

endmodule
