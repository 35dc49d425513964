// ============================================================================
// alz_sdram.sv    Chunk mover and SDRAM controller
// ============================================================================
module alz_sdram
  import alz_pkg::*;
#(
  parameter int LANE_DEPTH_LOG2  = 9,
  parameter int FETCH_DEPTH_LOG2 = 5,
  parameter int T_RCD            = 3,
  parameter int T_RP             = 3,
  parameter int T_RAS            = 6,
  parameter int T_RC             = 9,
  parameter int T_RRD            = 2,
  parameter int T_WR             = 2,
  parameter int T_MRD            = 2,
  parameter int T_RFC            = 9,
  parameter int RD_LATENCY       = 6,
  parameter int POWERUP_CYCLES   = 26667,
  parameter int REFRESH_CYCLES   = 1000
) (
  input  logic                         clk,
  input  logic                         por,
  input  logic                         rst,

  // Pass commands
  input  logic                         pass_valid,
  output logic                         pass_ready,
  input  logic [95:0]                  pass_cmd,
  input  logic                         core_reset,

  // Lane FIFO write sides
  output logic [1:0]                   lane_valid,
  output logic [1:0][31:0]             lane_data,
  input  logic [1:0][LANE_DEPTH_LOG2:0] lane_level,

  // Host write FIFO read side
  input  logic                         host_valid,
  input  logic [57:0]                  host_entry,
  output logic                         host_ready,

  // Commit status
  output logic [23:0]                  committed_a,
  output logic [23:0]                  committed_b,
  output logic                         commit_toggle,
  output logic                         commit_ok,
  output logic                         abort_flag,
  input  logic                         abort_clear,

  // Extension fetches
  input  logic                         fetch_req_valid,
  input  fetch_req_t                   fetch_req,
  output logic                         fetch_req_ready,
  output logic                         fetch_valid,
  output fetch_data_t                  fetch_data,
  input  logic [FETCH_DEPTH_LOG2:0]    fetch_level,

  output logic                         ready,

  // Device side
  output logic                         cke,
  output logic                         cs_n,
  output logic                         ras_n,
  output logic                         cas_n,
  output logic                         we_n,
  output logic [3:0]                   dqm,
  output logic [1:0]                   ba,
  output logic [12:0]                  a,
  output logic [31:0]                  dq_out,
  output logic                         dq_oe,
  input  logic [31:0]                  dq_in
);

  // --------------------------------------------------------------------------
  // Records
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic        stop;
    logic        buffer;
    logic [22:0] first0;
    logic [23:0] count0;
    logic [22:0] first1;
    logic [23:0] count1;
  } pass_cmd_t;

  typedef enum logic [1:0] {
    HOST_DATA    = 2'd0,
    HOST_COMMIT  = 2'd1,
    HOST_DISCARD = 2'd2,
    HOST_CLEAR   = 2'd3
  } host_op_e;

  typedef struct packed {
    host_op_e    op;
    logic        buffer;
    logic [22:0] address;
    logic [31:0] data;
  } host_entry_t;

  typedef enum logic [1:0] {DEST_LANE0, DEST_LANE1, DEST_FETCH, DEST_NONE} dest_e;

  typedef struct packed {
    dest_e              dest;
    logic [2:0]         first;
    logic [2:0]         last;
    logic [UNIT_W-1:0]  unit;
    logic [EPOCH_W-1:0] epoch;
  } tag_t;

  localparam int TAG_W     = $bits(tag_t);
  localparam int LANE_LW   = LANE_DEPTH_LOG2 + 1;
  localparam int FETCH_LW  = FETCH_DEPTH_LOG2 + 1;

  // The room flags are registered, so they leave space for two bursts of 8
  // and for 4 words of level lag. A burst enters its in-flight count a cycle
  // after its take, so a room flag can miss one burst besides its own. The
  // lane FIFOs register their level, which with the input register below
  // hides up to 3 beats, so one word is spare. The fetch FIFO's level is not
  // registered and hides up to 2.
  localparam logic [LANE_LW:0]  LANE_LIMIT  = (LANE_LW + 1)'(2 ** LANE_DEPTH_LOG2 - 20);
  localparam logic [FETCH_LW:0] FETCH_LIMIT = (FETCH_LW + 1)'(2 ** FETCH_DEPTH_LOG2 - 20);

  // Commit status is held still this long after each toggle so that the
  // core side can sample it after two synchronizer stages.
  localparam int COMMIT_HOLD = 16;

  pass_cmd_t   pass;
  host_entry_t entry;

  assign pass  = pass_cmd;
  assign entry = host_entry;

  // --------------------------------------------------------------------------
  // Reset copies
  // --------------------------------------------------------------------------
  // The domain and power-on resets come from the sequencer across the die.
  // Each half takes its own kept copy of both, set with the reset and
  // released one cycle after it, still ahead of the FIFO ends, which release
  // three cycles after rst. Synthesis merges registers with equal inputs, so
  // every copy is a process of its own with keep.
  logic rst_ctrl;
  logic rst_mover;
  logic por_ctrl;
  logic por_mover;

  (* keep *) always_ff @(posedge clk or posedge rst)
    if (rst) rst_ctrl <= 1'b1;
    else     rst_ctrl <= 1'b0;

  (* keep *) always_ff @(posedge clk or posedge rst)
    if (rst) rst_mover <= 1'b1;
    else     rst_mover <= 1'b0;

  (* keep *) always_ff @(posedge clk or posedge por)
    if (por) por_ctrl <= 1'b1;
    else     por_ctrl <= 1'b0;

  (* keep *) always_ff @(posedge clk or posedge por)
    if (por) por_mover <= 1'b1;
    else     por_mover <= 1'b0;

  // --------------------------------------------------------------------------
  // Controller
  // --------------------------------------------------------------------------
  logic          req_valid;
  logic          req_ready;
  logic          req_write;
  logic [1:0]    req_bank;
  logic [12:0]   req_row;
  logic [5:0]    req_group;
  logic [7:0]    req_mask;
  logic [255:0]  req_data;
  tag_t          req_tag;
  logic          ret_valid;
  logic [2:0]    ret_beat;
  logic [31:0]   ret_data;
  tag_t          ret_tag;
  logic          write_busy;

  alz_sdram_ctrl #(
    .TAG_W          (TAG_W),
    .T_RCD          (T_RCD),
    .T_RP           (T_RP),
    .T_RAS          (T_RAS),
    .T_RC           (T_RC),
    .T_RRD          (T_RRD),
    .T_WR           (T_WR),
    .T_MRD          (T_MRD),
    .T_RFC          (T_RFC),
    .RD_LATENCY     (RD_LATENCY),
    .POWERUP_CYCLES (POWERUP_CYCLES),
    .REFRESH_CYCLES (REFRESH_CYCLES)
  ) ctrl (
    .clk, .por(por_ctrl), .rst(rst_ctrl),
    .req_valid, .req_ready, .req_write, .req_bank, .req_row, .req_group,
    .req_mask, .req_data, .req_tag,
    .ret_valid, .ret_beat, .ret_data, .ret_tag,
    .ready, .write_busy,
    .cke, .cs_n, .ras_n, .cas_n, .we_n, .dqm, .ba, .a, .dq_out, .dq_oe, .dq_in
  );

  // --------------------------------------------------------------------------
  // Level inputs
  // --------------------------------------------------------------------------
  logic [1:0][LANE_LW-1:0] lane_fill;
  logic [FETCH_LW-1:0]     fetch_fill;
  logic [FETCH_LW-1:0]     fetch_flight;

  logic core_hold;

  always_ff @(posedge clk) begin
    lane_fill  <= lane_level;
    fetch_fill <= fetch_level;
    core_hold  <= core_reset;
  end

  // --------------------------------------------------------------------------
  // Lane streams
  // --------------------------------------------------------------------------
  logic                    scan_buffer;
  logic [1:0]              lane_live;
  logic [1:0][22:0]        lane_next;
  logic [1:0][23:0]        lane_left;
  logic [1:0][LANE_LW-1:0] lane_flight;
  logic [1:0][LANE_LW+1:0] lane_space;
  logic [1:0]              lane_want;
  logic [1:0]              lane_room;
  logic [1:0]              lane_ready_to_read;
  logic [1:0][2:0]         lane_last;
  logic [1:0][3:0]         lane_words;
  logic [1:0]              lane_take;
  logic [1:0]              lane_taken;
  logic [1:0][3:0]         lane_taken_words;
  logic [1:0]              lane_beat;
  logic                    pass_take;

  logic                    fetch_room;

  // Lane requests are decided from registered state, so a lane that was just
  // served or restarted sits out one cycle while its state catches up.
  always_ff @(posedge clk) begin
    for (int l = 0; l < 2; l++)
      lane_ready_to_read[l] <= lane_live[l] && lane_left[l] != '0 && !core_hold && lane_room[l] &&
                               !lane_take[l] && !pass_take;
  end

  // A lane has room while its level stays within the limit less its
  // in-flight count, which is kept as its own signed count. The difference is
  // one bit wider than needed because synthesis maps arithmetic of 12 bits or
  // less to LUTs, and this compare must stay a carry chain.
  always_ff @(posedge clk) begin
    for (int l = 0; l < 2; l++) begin
      logic [LANE_LW+2:0] gap;
      gap          = (LANE_LW + 3)'(signed'(lane_space[l])) - (LANE_LW + 3)'(lane_fill[l]);
      lane_room[l] <= !gap[LANE_LW+2];
    end
    fetch_room <= (FETCH_LW + 1)'(fetch_fill) + (FETCH_LW + 1)'(fetch_flight) <= FETCH_LIMIT;
  end

  // A new pass waits until every beat of the last one has landed
  logic pass_idle;

  always_ff @(posedge clk) begin
    if (rst_mover)
      pass_idle <= 1'b0;
    else
      pass_idle <= !core_hold && lane_flight[0] == '0 && lane_flight[1] == '0 && lane_take == '0
                && lane_taken == '0;
  end

  assign pass_ready = pass_idle;
  assign pass_take  = pass_valid && pass_ready;

  always_ff @(posedge clk) begin
    for (int l = 0; l < 2; l++) begin
      logic [3:0] span;
      span          = 4'd8 - 4'(lane_next[l][2:0]);
      lane_words[l] <= (lane_left[l][23:4] == '0 && lane_left[l][3:0] < span) ? lane_left[l][3:0] : span;
      lane_last[l]  <= (lane_left[l][23:4] == '0 && lane_left[l][3:0] < span) ?
                       3'(lane_next[l][2:0] + lane_left[l][2:0] - 1'b1) : 3'd7;
    end
  end

  assign lane_want = lane_ready_to_read;

  // A returned beat is sorted to its lane in a register of its own, so the
  // compares stay off the in-flight counts. The data follows a cycle later.
  logic [31:0] beat_data;

  always_ff @(posedge clk) begin
    if (rst_mover)
      lane_beat <= '0;
    else
      for (int l = 0; l < 2; l++)
        lane_beat[l] <= ret_valid && ret_tag.dest == dest_e'(l) &&
                        ret_beat >= ret_tag.first && ret_beat <= ret_tag.last;
    beat_data <= ret_data;
  end

  // The scanned buffer survives a domain reset, because the frozen pass keeps
  // its extensions running and their fetches must still read that buffer.
  always_ff @(posedge clk)
    if (por_mover)
      scan_buffer <= 1'b0;
    else if (pass_take)
      scan_buffer <= pass.buffer;

  // The in-flight counts add a burst a cycle after its take, which keeps the
  // arbiter off their carry chains. The arbiter takes at most one request in
  // two cycles, so a room flag misses at most one burst.
  always_ff @(posedge clk)
    lane_taken_words <= lane_words;

  always_ff @(posedge clk) begin
    if (rst_mover) begin
      lane_live   <= '0;
      lane_left   <= '0;
      lane_flight <= '0;
      lane_space  <= {2{(LANE_LW + 2)'(LANE_LIMIT)}};
      lane_taken  <= '0;
    end else begin
      lane_taken <= lane_take;

      if (pass_take) begin
        lane_live   <= {2{!pass.stop}};
        lane_next   <= {pass.first1, pass.first0};
        lane_left   <= pass.stop ? '0 : {pass.count1, pass.count0};
      end else if (core_hold) begin
        lane_live <= '0;
        lane_left <= '0;
      end

      for (int l = 0; l < 2; l++) begin
        if (lane_take[l]) begin
          lane_next[l] <= lane_next[l] + 23'(lane_words[l]);
          lane_left[l] <= lane_left[l] - 24'(lane_words[l]);
        end
        lane_flight[l] <= lane_flight[l] + (lane_taken[l] ? LANE_LW'(lane_taken_words[l]) : '0)
                                         - (lane_beat[l] ? LANE_LW'(1) : '0);
        lane_space[l]  <= lane_space[l] - (lane_taken[l] ? (LANE_LW + 2)'(lane_taken_words[l]) : '0)
                                        + (lane_beat[l] ? (LANE_LW + 2)'(1) : '0);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_mover) begin
      lane_valid <= '0;
    end else begin
      for (int l = 0; l < 2; l++)
        lane_valid[l] <= lane_beat[l] && lane_live[l] && !core_hold;
    end
  end

  always_ff @(posedge clk)
    lane_data <= {2{beat_data}};

  // --------------------------------------------------------------------------
  // Host writes
  // --------------------------------------------------------------------------
  // An entry waits in the head register for one cycle while it is compared
  // with the open gather group. Entries need only one slot in ten.
  logic              head_valid;
  logic              head_checked;
  host_entry_t       head;
  logic              head_match;
  logic              head_mark;
  logic              head_accept;
  logic              head_apply;
  logic              gather_any;
  logic              gather_full;
  logic              gather_buffer;
  logic [19:0]       gather_group;
  logic [7:0]        gather_fill;
  logic [7:0][31:0]  gather_data;
  logic              gather_flush;
  logic              gather_take;
  logic              mark_ready;
  logic [4:0]        commit_wait;
  logic [1:0]        write_settle;
  logic              frame_open;
  logic [23:0]       frame_words;
  logic              frame_complete;

  // Write data stays in the gather buffer until the controller takes it
  assign req_data     = gather_data;
  assign host_ready   = ready && !head_valid;
  assign head_accept  = head_checked && !head_mark && !gather_full && (!gather_any || head_match) &&
                        !(req_valid && req_write);
  assign head_apply   = head_checked && head_mark && mark_ready;

  always_ff @(posedge clk) begin
    if (rst_mover) begin
      head_valid   <= 1'b0;
      head_checked <= 1'b0;
    end else if (host_valid && host_ready) begin
      head_valid   <= 1'b1;
      head_checked <= 1'b0;
    end else if (head_accept || head_apply) begin
      head_valid   <= 1'b0;
      head_checked <= 1'b0;
    end else begin
      head_checked <= head_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (host_valid && host_ready) begin
      head      <= entry;
      head_mark <= entry.op != HOST_DATA;
    end
    head_match <= gather_buffer == head.buffer && gather_group == head.address[22:3];
  end

  // The flush request is registered, so the take also checks that the
  // buffer still holds words.
  always_ff @(posedge clk) begin
    if (rst_mover)
      gather_flush <= 1'b0;
    else
      gather_flush <= gather_any && !gather_take &&
                      (gather_full || head_checked && (head_mark || !head_match));
  end

  always_ff @(posedge clk) begin
    if (rst_mover) begin
      gather_any  <= 1'b0;
      gather_fill <= '0;
      gather_full <= 1'b0;
    end else if (gather_take) begin
      gather_any  <= 1'b0;
      gather_fill <= '0;
      gather_full <= 1'b0;
    end else if (head_accept) begin
      gather_any                     <= 1'b1;
      gather_fill[head.address[2:0]] <= 1'b1;
      gather_full                    <= (gather_fill | (8'(1) << head.address[2:0])) == 8'hFF;
    end
  end

  always_ff @(posedge clk) begin
    if (head_accept) begin
      gather_buffer                  <= head.buffer;
      gather_group                   <= head.address[22:3];
      gather_data[head.address[2:0]] <= head.data;
    end
  end

  // The last beat of a write is still in the pin registers for a few
  // cycles after the burst leaves the controller.
  always_ff @(posedge clk) begin
    if (rst_mover || write_busy)
      write_settle <= 2'd3;
    else if (write_settle != '0)
      write_settle <= write_settle - 1'b1;
  end

  // A mark waits in the head register, which stops new words, so the
  // registered readiness cannot be stale in the unsafe direction.
  always_ff @(posedge clk) begin
    if (rst_mover)
      mark_ready <= 1'b0;
    else
      mark_ready <= !gather_any && !(req_valid && req_write) && !write_busy &&
                    write_settle == '0 && commit_wait == '0 && !head_apply;
  end

  // Commit status survives a domain reset and is cleared only at power-on.
  // A frame with words taken but no mark yet is the write that the reset
  // aborts. Every mark is answered with a toggle, and a commit is applied only
  // when every word of its frame arrived since the previous mark, so words
  // lost in a reset are never counted.
  //
  // The word count is compared a cycle ahead. A mark is applied at the
  // earliest in the second cycle after it enters the head register, and no
  // word is taken while it waits there, so the registered compare is current.
  //
  // The compare reads its own copy of the mark's count. The head register
  // sits by the host write FIFO, across the die from the frame counter, and
  // the compare from it limited the routed sdram_clk. Synthesis merges
  // registers with equal inputs, so the copy is a process of its own with
  // keep.
  logic [23:0] head_words;

  (* keep *) always_ff @(posedge clk)
    if (host_valid && host_ready)
      head_words <= entry.data[23:0];

  always_ff @(posedge clk)
    frame_complete <= frame_words == head_words;

  always_ff @(posedge clk) begin
    if (por_mover) begin
      committed_a   <= '0;
      committed_b   <= '0;
      commit_toggle <= 1'b0;
      commit_ok     <= 1'b0;
      abort_flag    <= 1'b0;
      frame_open    <= 1'b0;
      frame_words   <= '0;
      commit_wait   <= '0;
    end else if (rst_mover) begin
      if (frame_open)
        abort_flag <= 1'b1;
      frame_open  <= 1'b0;
      frame_words <= '0;
      commit_wait <= '0;
    end else begin
      if (abort_clear)
        abort_flag <= 1'b0;
      if (commit_wait != '0)
        commit_wait <= commit_wait - 1'b1;

      if (host_valid && host_ready && entry.op == HOST_DATA) begin
        frame_open  <= 1'b1;
        frame_words <= frame_words + 1'b1;
      end

      if (head_apply) begin
        frame_open    <= 1'b0;
        frame_words   <= '0;
        commit_toggle <= !commit_toggle;
        commit_wait   <= 5'(COMMIT_HOLD - 1);
        commit_ok     <= head.op == HOST_CLEAR || head.op == HOST_COMMIT && frame_complete;
        if (head.op == HOST_CLEAR || head.op == HOST_COMMIT && frame_complete) begin
          if (head.buffer)
            committed_b <= head.op == HOST_CLEAR ? '0 : committed_b + head.data[23:0];
          else
            committed_a <= head.op == HOST_CLEAR ? '0 : committed_a + head.data[23:0];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Arbiter
  // --------------------------------------------------------------------------
  // Lanes are served first and alternate, then host writes, then fetches.
  logic fetch_want;
  logic fetch_taken;
  logic lane_turn;
  logic load;
  logic lane_sel;
  logic fetch_beat;

  assign fetch_want = fetch_req_valid && fetch_room;
  // One request per two cycles is ample for bursts of eight, and keeps the
  // controller's accept off the arbiter's path.
  assign load       = ready && !req_valid;

  // The winner depends on registered requests only, and load only enables
  // the request register.
  logic [1:0] pick_lane;
  logic       pick_gather;
  logic       pick_fetch;

  always_comb begin
    pick_lane   = '0;
    pick_gather = 1'b0;
    pick_fetch  = 1'b0;
    if (lane_want[0] && (!lane_want[1] || !lane_turn))
      pick_lane[0] = 1'b1;
    else if (lane_want[1])
      pick_lane[1] = 1'b1;
    else if (gather_flush && gather_any)
      pick_gather = 1'b1;
    else if (fetch_want)
      pick_fetch = 1'b1;
  end

  assign lane_take       = load ? pick_lane : 2'b00;
  assign gather_take     = load && pick_gather;
  assign fetch_req_ready = load && pick_fetch;
  assign lane_sel        = pick_lane[1];
  assign fetch_beat      = ret_valid && ret_tag.dest == DEST_FETCH;

  always_ff @(posedge clk) begin
    if (rst_mover) begin
      req_valid    <= 1'b0;
      lane_turn    <= 1'b0;
      fetch_flight <= '0;
      fetch_taken  <= 1'b0;
    end else begin
      fetch_taken <= fetch_req_ready;
      if (load)
        req_valid <= |lane_take || gather_take || fetch_req_ready;
      else if (req_ready)
        req_valid <= 1'b0;
      if (|lane_take)
        lane_turn <= lane_take[0];
      fetch_flight <= fetch_flight + (fetch_taken ? FETCH_LW'(8) : '0)
                                   - (fetch_beat ? FETCH_LW'(1) : '0);
    end
  end

  // The request fields follow the winner while the register is empty
  always_ff @(posedge clk) begin
    if (!req_valid) begin
      req_write <= pick_gather;
      req_mask  <= ~gather_fill;
      if (pick_lane != '0) begin
        req_bank        <= {scan_buffer, lane_next[lane_sel][22]};
        req_row         <= lane_next[lane_sel][21:9];
        req_group       <= lane_next[lane_sel][8:3];
        req_tag.dest    <= dest_e'(lane_sel);
        req_tag.first   <= lane_next[lane_sel][2:0];
        req_tag.last    <= lane_last[lane_sel];
        req_tag.unit    <= '0;
        req_tag.epoch   <= '0;
      end else if (pick_gather) begin
        req_bank        <= {gather_buffer, gather_group[19]};
        req_row         <= gather_group[18:6];
        req_group       <= gather_group[5:0];
        req_tag         <= '{dest: DEST_NONE, default: '0};
      end else begin
        req_bank        <= {scan_buffer, fetch_req.block[19]};
        req_row         <= fetch_req.block[18:6];
        req_group       <= fetch_req.block[5:0];
        req_tag.dest    <= DEST_FETCH;
        req_tag.first   <= 3'd0;
        req_tag.last    <= 3'd7;
        req_tag.unit    <= fetch_req.unit;
        req_tag.epoch   <= fetch_req.epoch;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Fetch data
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst_mover)
      fetch_valid <= 1'b0;
    else
      fetch_valid <= fetch_beat;
  end

  always_ff @(posedge clk) begin
    fetch_data.unit  <= ret_tag.unit;
    fetch_data.epoch <= ret_tag.epoch;
    fetch_data.beat  <= ret_beat;
    fetch_data.data  <= ret_data;
  end

endmodule
