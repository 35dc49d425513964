// ============================================================================
// alz_front.sv    Lanes, word tables, window units and queues
// ============================================================================
module alz_front
  import alz_pkg::*;
#(
  parameter int TAKE = 4
) (
  input  logic                    clk,
  input  logic                    rst,

  // Pass setup, held for the whole pass
  input  logic [3:0]              threshold,
  input  logic [7:0]              window,
  input  logic [LEN_W-1:0]        lane0_end,
  input  logic [POS_W-1:0]        lane1_start,
  input  logic [LEN_W-1:0]        chunk_len,
  input  logic                    start,
  input  logic                    lanes_restart,
  input  logic                    frozen,
  output logic                    busy,
  output logic                    done,

  // Chunk words, one stream per lane
  input  logic [1:0]              word_valid,
  input  logic [1:0][31:0]        word_data,
  output logic [1:0]              word_ready,

  // Seeds, one stream per lane
  output logic [1:0]              seed_valid,
  output seed_t [1:0]             seed,
  input  logic [1:0]              seed_ready,

  // Loader port
  input  logic                    table_write,
  input  logic [SLOT_W-1:0]       table_slot,
  input  logic [9:0]              table_row,
  input  logic [53:0]             table_data,
  input  logic                    table_config,
  input  logic [2:0]              table_select,
  input  logic [23:0]             table_third,
  input  logic [SLOTS-1:0]        slot_enable,

  // Counters of the pass
  output logic [1:0][LEN_W-1:0]   lane_position,
  output logic [31:0]             freeze_cycles,
  output logic [31:0]             pending_cycles,
  output logic [31:0]             log_cycles,
  output logic [31:0]             queue_cycles,
  output logic [31:0]             starve_cycles,
  output logic [1:0][31:0]        seeds_released,
  output logic [1:0][31:0]        regions,
  output logic [1:0][11:0]        queue_level
);

  // --------------------------------------------------------------------------
  // Pipeline sizes
  // --------------------------------------------------------------------------
  // FEED_TO_UNIT is the number of cycles from a base taken at the feed to its
  // hit at the window unit. The freeze reaches the feed five cycles after a
  // buffer write crosses its mark (level, source flag, arrival, group, root,
  // lane copy).
  localparam int FEED_TO_UNIT = 9;
  localparam int FREEZE_DELAY = 5;
  localparam int PENDING_LOG2 = 5;
  localparam int PENDING_MARK = 2 ** PENDING_LOG2 - (FEED_TO_UNIT + FREEZE_DELAY);
  localparam int LOG_LOG2     = 5;
  localparam int LOG_MARK     = 2 ** LOG_LOG2 - (FEED_TO_UNIT + FREEZE_DELAY + 2);
  localparam int CREDITS      = 5;
  localparam int QUEUE_MARK   = 2048 - SLOTS * (2 ** PENDING_LOG2 + CREDITS) - 4 * TAKE;
  localparam int BRANCHES     = 8;
  localparam int LEAVES       = SLOTS / BRANCHES;
  localparam int DRAIN        = 32;
  localparam int ENTRY_W      = 19;     // prior base and flag, position low byte, qpos

  // --------------------------------------------------------------------------
  // Pass control
  // --------------------------------------------------------------------------
  logic [3:0]       threshold_pass;
  logic [7:0]       window_pass;
  logic [1:0]       needs;
  logic [1:0]       starving;
  logic             freeze;
  logic [1:0]       freeze_lane;
  logic [1:0]       advance;
  logic             lanes_done;
  logic [5:0]       drain;
  logic             all_idle;

  assign lanes_done = needs == 2'b00;

  for (genvar l = 0; l < 2; l++) begin : g_advance
    assign advance[l] = busy && !freeze_lane[l] && !(|starving) && !lanes_done && !lanes_restart;
  end

  // Start tree. The port is the root, registered in alz_core, and each group
  // of loads takes its own copy, so every load sees the start one cycle after
  // the port.
  logic       start_control;
  logic [1:0] start_lane;

  (* keep *) always_ff @(posedge clk)
    start_control <= !rst && start;

  for (genvar l = 0; l < 2; l++) begin : g_start
    (* keep *) always_ff @(posedge clk)
      start_lane[l] <= !rst && start;
  end

  // A start during a pass restarts it. The window units are cleared after
  // the last word of the old pass has passed them and the arbiters after its
  // last release record, both before the first hit of the new pass.
  localparam int UNIT_TAP    = FEED_TO_UNIT - 1;
  localparam int ARBITER_TAP = FEED_TO_UNIT + 3;

  logic [ARBITER_TAP:0] clear_line;
  logic                 unit_clear;
  logic                 arbiter_clear;

  assign unit_clear    = clear_line[UNIT_TAP];
  assign arbiter_clear = clear_line[ARBITER_TAP];

  always_ff @(posedge clk) begin
    if (rst) begin
      busy       <= 1'b0;
      done       <= 1'b0;
      clear_line <= '0;
      drain      <= '0;
    end else begin
      clear_line <= {clear_line[ARBITER_TAP-1:0], start_control};
      if (start_control) begin
        busy           <= 1'b1;
        done           <= 1'b0;
        drain          <= 6'(DRAIN);
        threshold_pass <= threshold;
        window_pass    <= window;
      end else if (busy && lanes_done) begin
        if (drain != '0)
          drain <= drain - 1'b1;
        else if (all_idle) begin
          busy <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Lanes
  // --------------------------------------------------------------------------
  logic [1:0]              take_1;
  logic [1:0]              valid_1;
  logic [1:0][WORD_W-1:0]  word_1;
  logic [1:0][2:0]         prior_1;

  for (genvar l = 0; l < 2; l++) begin : g_lane
    alz_lane lane (
      .clk            (clk),
      .rst            (rst),
      .start          (start_lane[l]),
      .restart        (lanes_restart),
      .first          (l == 0 ? '0 : lane1_start),
      .last           (l == 0 ? lane0_end : chunk_len),
      .word_valid     (word_valid[l]),
      .word_data      (word_data[l]),
      .word_ready     (word_ready[l]),
      .needs          (needs[l]),
      .starving       (starving[l]),
      .advance        (advance[l]),
      .out_take       (take_1[l]),
      .out_word_valid (valid_1[l]),
      .out_word       (word_1[l]),
      .out_has_prior  (prior_1[l][2]),
      .out_prior_base (prior_1[l][1:0]),
      .position       (lane_position[l])
    );
  end

  // Hash and word position
  logic [1:0]              valid_2;
  logic [1:0][WORD_W-1:0]  hash_2;
  logic [1:0]              tick_2;
  logic [1:0][POS_W-1:0]   position_2;
  logic [1:0][2:0]         prior_2;

  always_ff @(posedge clk) begin
    for (int l = 0; l < 2; l++) begin
      logic [POS_W-1:0] word_position;
      word_position  = POS_W'(lane_position[l] - LEN_W'(11));
      valid_2[l]    <= !rst && valid_1[l];
      hash_2[l]     <= word_hash(word_1[l]);
      tick_2[l]     <= take_1[l] && word_position[7:0] == 8'd0;
      position_2[l] <= word_position;
      prior_2[l]    <= prior_1[l];
    end
  end

  // --------------------------------------------------------------------------
  // Broadcast to the word tables
  // --------------------------------------------------------------------------
  // One register per branch feeds a group of tables, and every table keeps
  // its own leaf register. Synthesis merges registers with equal inputs, so
  // every process that makes a copy carries keep.
  logic [BRANCHES-1:0][1:0]             branch_valid;
  logic [BRANCHES-1:0][1:0][WORD_W-1:0] branch_hash;

  (* keep *) always_ff @(posedge clk)
    for (int b = 0; b < BRANCHES; b++) begin
      branch_valid[b] <= rst ? '0 : valid_2;
      branch_hash[b]  <= hash_2;
    end

  logic [SLOTS-1:0][1:0]             hit;
  logic [SLOTS-1:0][1:0][QPOS_W-1:0] hit_qpos;

  // A slot that is not loaded keeps whatever its table held and must never
  // hit, so its hits are masked. The enables change only between passes.
  logic [SLOTS-1:0] slot_enable_q;

  always_ff @(posedge clk)
    slot_enable_q <= rst ? '0 : slot_enable;

  for (genvar s = 0; s < SLOTS; s++) begin : g_table
    alz_word_table #(.SLOT(s)) word_table (
      .clk          (clk),
      .rst          (rst),
      .table_write  (table_write),
      .table_slot   (table_slot),
      .table_row    (table_row),
      .table_data   (table_data),
      .table_config (table_config),
      .table_select (table_select),
      .table_third  (table_third),
      .word_valid   (branch_valid[s / LEAVES]),
      .hash         (branch_hash[s / LEAVES]),
      .hit          (hit[s]),
      .hit_qpos     (hit_qpos[s])
    );
  end

  // --------------------------------------------------------------------------
  // Word position to the window units
  // --------------------------------------------------------------------------
  // The positions and prior bases wait centrally and fan out through the
  // same two register levels as the hashes, arriving with the table hits.
  localparam int CENTRAL = FEED_TO_UNIT - 4;

  logic [CENTRAL:0][1:0]            delay_tick;
  logic [CENTRAL:0][1:0][2:0]       delay_prior;
  logic [FEED_TO_UNIT:0][1:0][POS_W-1:0] delay_position;
  logic [1:0][9:0]                  reach;

  assign delay_tick[0]     = tick_2;
  assign delay_prior[0]    = prior_2;
  assign delay_position[0] = position_2;

  always_ff @(posedge clk) begin
    for (int i = 1; i <= CENTRAL; i++) begin
      delay_tick[i]  <= delay_tick[i - 1];
      delay_prior[i] <= delay_prior[i - 1];
    end
    for (int i = 1; i <= FEED_TO_UNIT; i++)
      delay_position[i] <= delay_position[i - 1];
    for (int l = 0; l < 2; l++)
      reach[l] <= delay_position[CENTRAL - 1][l][9:0] - 10'(window_pass) + 10'd1;
  end

  logic [BRANCHES-1:0][1:0]      unit_branch_tick;
  logic [BRANCHES-1:0][1:0][9:0] unit_branch_position;
  logic [BRANCHES-1:0][1:0][2:0] unit_branch_prior;
  logic [BRANCHES-1:0][1:0][9:0] unit_branch_reach;
  logic [BRANCHES-1:0][3:0]      unit_branch_threshold;
  logic [BRANCHES-1:0]           unit_branch_clear;

  (* keep *) always_ff @(posedge clk)
    for (int b = 0; b < BRANCHES; b++) begin
      unit_branch_tick[b]      <= delay_tick[CENTRAL];
      unit_branch_prior[b]     <= delay_prior[CENTRAL];
      for (int l = 0; l < 2; l++)
        unit_branch_position[b][l] <= delay_position[CENTRAL][l][9:0];
      unit_branch_reach[b]     <= reach;
      unit_branch_threshold[b] <= threshold_pass;
      unit_branch_clear[b]     <= unit_clear;
    end

  // --------------------------------------------------------------------------
  // Window units
  // --------------------------------------------------------------------------
  logic [1:0][SLOTS-1:0]       released;
  logic [1:0][SLOTS-1:0]       new_run;
  logic [1:0][SLOTS-1:0]       above;
  logic [1:0][SLOTS-1:0]       unit_busy;
  logic [1:0][SLOTS-1:0]       pop;
  logic [1:0][SLOTS-1:0]       send;
  logic [1:0][SLOTS-1:0]       send_last;
  logic [1:0][SLOTS-1:0][ENTRY_W-1:0] send_data;

  for (genvar l = 0; l < 2; l++) begin : g_units
    for (genvar s = 0; s < SLOTS; s++) begin : g_slot
      logic       leaf_tick;
      logic [9:0] leaf_position;
      logic [2:0] leaf_prior;
      logic [9:0] leaf_reach;
      logic [3:0] leaf_threshold;
      logic       leaf_clear;

      (* keep *) always_ff @(posedge clk) begin
        leaf_tick      <= unit_branch_tick[s / LEAVES][l];
        leaf_position  <= unit_branch_position[s / LEAVES][l];
        leaf_prior     <= unit_branch_prior[s / LEAVES][l];
        leaf_reach     <= unit_branch_reach[s / LEAVES][l];
        leaf_threshold <= unit_branch_threshold[s / LEAVES];
        leaf_clear     <= unit_branch_clear[s / LEAVES];
      end

      alz_window_unit #(
        .DEPTH_LOG2 (PENDING_LOG2),
        .MARK       (PENDING_MARK),
        .CREDITS    (CREDITS)
      ) unit (
        .clk        (clk),
        .rst        (rst),
        .clear      (leaf_clear),
        .threshold  (leaf_threshold),
        .hit        (hit[s][l] && slot_enable_q[s]),
        .hit_qpos   (hit_qpos[s][l]),
        .position   (leaf_position),
        .prior      (leaf_prior),
        .reach      (leaf_reach),
        .tick       (leaf_tick),
        .released   (released[l][s]),
        .new_run    (new_run[l][s]),
        .above      (above[l][s]),
        .busy       (unit_busy[l][s]),
        .pop        (pop[l][s]),
        .send       (send[l][s]),
        .send_last  (send_last[l][s]),
        .send_data  (send_data[l][s])
      );
    end
  end

  // --------------------------------------------------------------------------
  // Arbiters and queues
  // --------------------------------------------------------------------------
  // Seeds of an abandoned pass are held back until the arbiters are cleared
  logic [1:0]            arbiter_seed_valid;
  logic                  clearing;
  logic                  take_hold;

  assign clearing   = |clear_line;
  assign seed_valid = clearing ? 2'b00 : arbiter_seed_valid;

  // The units are cleared before the arbiters, and a pop that reached a
  // cleared unit would return a credit it never gave. The arbiters therefore
  // take nothing from the third cycle after a start until they are cleared.
  always_ff @(posedge clk)
    take_hold <= !rst && (start_control || |clear_line[ARBITER_TAP-1:0]);

  logic [1:0][SLOTS-1:0] release_slots;
  logic [1:0]            log_above;
  logic [1:0]            queue_above;
  logic [1:0]            arbiter_idle;
  logic [1:0][2:0]       queued;

  for (genvar l = 0; l < 2; l++) begin : g_arbiter
    always_ff @(posedge clk)
      release_slots[l] <= released[l];

    alz_arbiter #(
      .LOG_LOG2   (LOG_LOG2),
      .LOG_MARK   (LOG_MARK),
      .QUEUE_MARK (QUEUE_MARK),
      .TAKE       (TAKE),
      .CREDITS    (CREDITS)
    ) arbiter (
      .clk              (clk),
      .rst              (rst),
      .clear            (arbiter_clear),
      .hold             (take_hold),
      .release_valid    (|release_slots[l]),
      .release_slots    (release_slots[l]),
      .release_position (delay_position[FEED_TO_UNIT][l]),
      .send             (send[l]),
      .send_last        (send_last[l]),
      .send_data        (send_data[l]),
      .pop              (pop[l]),
      .seed_valid       (arbiter_seed_valid[l]),
      .seed             (seed[l]),
      .seed_ready       (seed_ready[l] && !clearing),
      .log_above        (log_above[l]),
      .queue_above      (queue_above[l]),
      .idle             (arbiter_idle[l]),
      .queued           (queued[l]),
      .queue_level      (queue_level[l])
    );
  end

  // --------------------------------------------------------------------------
  // Freeze tree
  // --------------------------------------------------------------------------
  // Every source passes the same four registers to the feed: arrival, group,
  // root and lane copy. The marks in Pipeline sizes assume exactly this.
  logic [1:0][SLOTS-1:0]    above_seen;
  logic [1:0][SLOTS-1:0]    busy_seen;
  logic [1:0][SLOTS-1:0]    run_seen;
  logic [1:0][BRANCHES-1:0] above_group;
  logic                     pending_hold;
  logic                     log_hold;
  logic                     queue_hold;
  logic [1:0]               log_part;
  logic [1:0]               queue_part;
  logic [1:0]               log_group;
  logic [1:0]               queue_group;
  logic                     units_busy;

  // The unit flags cross the die, so each is registered on arrival before
  // any logic reads it
  always_ff @(posedge clk) begin
    above_seen <= above;
    busy_seen  <= unit_busy;
    run_seen   <= new_run;
    log_part   <= log_above;
    queue_part <= queue_above;
  end

  // Groups of four units, one per lane and branch
  always_ff @(posedge clk) begin
    if (rst) begin
      above_group <= '0;
      log_group   <= '0;
      queue_group <= '0;
    end else begin
      for (int l = 0; l < 2; l++)
        for (int b = 0; b < BRANCHES; b++)
          above_group[l][b] <= |above_seen[l][b * LEAVES +: LEAVES];
      log_group   <= log_part;
      queue_group <= queue_part;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_hold <= 1'b0;
      log_hold     <= 1'b0;
      queue_hold   <= 1'b0;
      freeze       <= 1'b0;
      units_busy   <= 1'b0;
      all_idle     <= 1'b0;
    end else begin
      pending_hold <= |above_group;
      log_hold     <= |log_group;
      queue_hold   <= |queue_group;
      freeze       <= |above_group || |log_group || |queue_group;
      units_busy   <= |busy_seen;
      all_idle     <= !units_busy && &arbiter_idle;
    end
  end

  // One root copy per lane feed. A frozen pass holds the lanes as well,
  // because each lane would otherwise run on through the two words it holds.
  for (genvar l = 0; l < 2; l++) begin : g_freeze
    (* keep *) always_ff @(posedge clk)
      freeze_lane[l] <= !rst && (freeze || frozen);
  end

  // --------------------------------------------------------------------------
  // Counters
  // --------------------------------------------------------------------------
  logic [1:0][7:0][2:0] run_part;
  logic [1:0][5:0]      run_count;

  always_ff @(posedge clk) begin
    for (int l = 0; l < 2; l++) begin
      for (int g = 0; g < 8; g++)
        run_part[l][g] <= 3'(run_seen[l][4 * g]) + 3'(run_seen[l][4 * g + 1])
                          + 3'(run_seen[l][4 * g + 2]) + 3'(run_seen[l][4 * g + 3]);
      run_count[l] <= 6'(run_part[l][0]) + 6'(run_part[l][1]) + 6'(run_part[l][2])
                      + 6'(run_part[l][3]) + 6'(run_part[l][4]) + 6'(run_part[l][5])
                      + 6'(run_part[l][6]) + 6'(run_part[l][7]);
    end
  end

  // The pass counters add each cycle's step one cycle late, so their enable
  // and increments are registers. A step taken in the start cycle is dropped,
  // as the counters clear then. They settle one cycle after the lanes finish,
  // long before done.
  logic       count_step;
  logic [4:0] count_add;

  always_ff @(posedge clk) begin
    count_step <= !rst && !start_control && busy && !lanes_done;
    count_add  <= {!advance[0], pending_hold, log_hold, queue_hold, |starving};
  end

  always_ff @(posedge clk) begin
    if (rst || start_control) begin
      freeze_cycles  <= '0;
      pending_cycles <= '0;
      log_cycles     <= '0;
      queue_cycles   <= '0;
      starve_cycles  <= '0;
    end else if (count_step) begin
      freeze_cycles  <= freeze_cycles + 32'(count_add[4]);
      pending_cycles <= pending_cycles + 32'(count_add[3]);
      log_cycles     <= log_cycles + 32'(count_add[2]);
      queue_cycles   <= queue_cycles + 32'(count_add[1]);
      starve_cycles  <= starve_cycles + 32'(count_add[0]);
    end
  end

  // Seed and region counts restart with the arbiters, after the last release
  // of an abandoned pass
  always_ff @(posedge clk) begin
    if (rst || arbiter_clear) begin
      seeds_released <= '0;
      regions        <= '0;
    end else begin
      for (int l = 0; l < 2; l++) begin
        seeds_released[l] <= seeds_released[l] + 32'(queued[l]);
        regions[l]        <= regions[l] + 32'(run_count[l]);
      end
    end
  end

`ifndef SYNTHESIS
  // A unit is cleared UNIT_TAP + 3 cycles after the start reaches its loads.
  // The last hit of an abandoned pass must reach it before then, and the
  // first hit of the new pass after.
  logic unit_clear_window;

  always_comb begin
    unit_clear_window = 1'b0;
    for (int k = FEED_TO_UNIT - 1; k <= UNIT_TAP + 2; k++)
      unit_clear_window = unit_clear_window | clear_line[k];
  end

  always_ff @(posedge clk)
    if (!rst && unit_clear_window && hit != '0)
      $error("a hit reached the window units around their clear");

  // At the arbiter clear every unit must be empty, with no credit out
  for (genvar l = 0; l < 2; l++) begin : g_clear_check
    for (genvar s = 0; s < SLOTS; s++) begin : g_slot
      always_ff @(posedge clk)
        if (!rst && arbiter_clear && g_units[l].g_slot[s].unit.outstanding != '0)
          $error("lane %0d slot %0d: credit out at the arbiter clear", l, s);
    end
  end
`endif

endmodule
