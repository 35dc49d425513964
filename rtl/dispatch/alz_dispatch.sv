// ============================================================================
// alz_dispatch.sv    Seed expansion, diagonal filter and extension issue
// ============================================================================
module alz_dispatch
  import alz_pkg::*;
  import alz_dispatch_pkg::*;
#(
  parameter int WAIT_DEPTH = 16
) (
  input  logic                    clk,
  input  logic                    rst,

  input  logic                    start,
  input  logic [7:0]              window,
  input  logic                    ext_reset,
  output logic                    clearing,
  output logic                    idle,

  input  logic [LANES-1:0]        seed_valid,
  output logic [LANES-1:0]        seed_ready,
  input  seed_t [LANES-1:0]       seed,

  input  logic                    slot_cfg_write,
  input  logic [SLOT_W-1:0]       slot_cfg_slot,
  // The piece length is the loader's own, only the coordinates are kept
  /* verilator lint_off UNUSEDSIGNAL */
  input  slot_cfg_t               slot_cfg_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                    next_write,
  input  logic [SLOT_W-1:0]       next_slot,
  input  logic [QPOS_W-1:0]       next_position,
  input  logic [QPOS_W-1:0]       next_entry,
  input  logic                    prior_write,
  input  logic [QPOS_W-1:0]       prior_position,
  input  logic [1:0]              prior_base,

  output logic                    issue_valid,
  input  logic                    issue_ready,
  output ext_issue_t              issue,

  input  logic                    report_valid,
  output logic                    report_ready,
  input  ext_report_t             report,

  output logic                    hsp_valid,
  input  logic                    hsp_ready,
  output hsp_t                    hsp,

  output logic [LANES-1:0][31:0]  seeds_in,
  output logic [LANES-1:0][31:0]  expanded,
  output logic [LANES-1:0][31:0]  dropped,
  output logic [LANES-1:0][31:0]  early_drops,
  output logic [LANES-1:0][31:0]  suppressed,
  output logic [31:0]             issued,
  output logic [31:0]             faults,

  // Probes for the unit testbench, left open in alz_core
  output logic [LANES-1:0]        probe_miss,
  output logic [LANES-1:0]        probe_extend,
  output logic                    probe_free_any,
  output logic                    probe_issue_full
);

  localparam int DROP_W = $clog2(WAIT_DEPTH + 1);

  typedef enum logic [2:0] {
    IDLE,
    LIVE,       // compares of the live cut
    MERGE,      // new coverage and HSP
    SELECT,     // waiting seeds against the new coverage, table write, lane replay
    PICK,       // drops and oldest survivor
    RECALL,     // survivor seed
    RESOLVE,    // unit release and reissue
    STORE       // successor word order
  } completion_state_t;

  // Fields of an in-flight entry that are read by unit number
  typedef struct packed {
    logic [QC_W-1:0] query;
    logic            cover_valid;
    logic [QC_W-1:0] cover_start;
    logic [QC_W-1:0] cover_end;
  } capture_t;

  typedef struct packed {
    logic               lane;
    logic [INDEX_W-1:0] index;
    logic [TAG_W-1:0]   tag;
    logic [UPPER_W-1:0] upper;
    logic [SLOT_W-1:0]  slot;
    capture_t           capture;
    logic               superseded;
  } allocation_t;

  // Table entry as seen by one seed, its tag compared before the lookup buffer
  typedef struct packed {
    logic            own;
    logic [QC_W-1:0] cover_start;
    logic [QC_W-1:0] cover_end;
  } lookup_t;

  function automatic logic [UNIT_W-1:0] encode(input logic [UNITS-1:0] onehot);
    logic [UNIT_W-1:0] number;
    number = '0;
    for (int u = 0; u < UNITS; u++)
      if (onehot[u])
        number = number | UNIT_W'(u);
    return number;
  endfunction

  localparam int DIAGONAL_W = INDEX_W + TAG_W;

  function automatic logic [DIAGONAL_W/2-1:0] slice_equal(input logic [DIAGONAL_W-1:0] a,
                                                          input logic [DIAGONAL_W-1:0] b);
    for (int k = 0; k < DIAGONAL_W / 2; k++)
      slice_equal[k] = a[2*k +: 2] == b[2*k +: 2];
  endfunction

  // The lowest set bit is found without x & -x, whose carry chain would lie
  // between the send mask and the pick registers.
  function automatic logic [UNITS-1:0] lowest(input logic [UNITS-1:0] bits);
    logic below;
    below = 1'b0;
    for (int u = 0; u < UNITS; u++) begin
      lowest[u] = bits[u] && !below;
      below     = below || bits[u];
    end
  endfunction

  function automatic logic [UNIT_W-1:0] lowest_number(input logic [UNITS-1:0] bits);
    lowest_number = '0;
    for (int u = UNITS - 1; u >= 0; u--)
      if (bits[u])
        lowest_number = UNIT_W'(u);
  endfunction

  // L = max(0, q - W + 1), the lowest live coordinate after a completion
  function automatic logic [QC_W-1:0] live_bound(input logic [QC_W-1:0] query, input logic [7:0] width);
    logic [QC_W:0] difference;
    difference = {1'b0, query} + (QC_W + 1)'(1) - (QC_W + 1)'(width);
    return difference[QC_W] ? '0 : difference[QC_W-1:0];
  endfunction

  // --------------------------------------------------------------------------
  // Table clear at pass start
  // --------------------------------------------------------------------------
  logic [INDEX_W-1:0] clear_index;
  logic               flush;

  assign flush = rst || start;

  always_ff @(posedge clk)
    if (rst) begin
      clearing    <= 1'b0;
      clear_index <= '0;
    end else if (start) begin
      clearing    <= 1'b1;
      clear_index <= '0;
    end else if (clearing) begin
      clear_index <= clear_index + 1'b1;
      if (clear_index == INDEX_W'(DIAG_ENTRIES - 1))
        clearing <= 1'b0;
    end

  // --------------------------------------------------------------------------
  // Slot query ranges for the issue
  // --------------------------------------------------------------------------
  logic [SLOT_W-1:0]      range_slot;
  logic [2*QC_W-1:0]      range_data;

  alz_dispatch_lutram #(.WIDTH(2 * QC_W), .DEPTH(SLOTS)) query_ranges (
    .clk(clk),
    .write(slot_cfg_write), .write_address(slot_cfg_slot),
    .write_data({slot_cfg_data.query_lo, slot_cfg_data.query_hi}),
    .read_address(range_slot), .read_data(range_data)
  );

  // --------------------------------------------------------------------------
  // In-flight table
  // --------------------------------------------------------------------------
  logic [UNITS-1:0]                busy;
  logic [UNITS-1:0]                to_send;
  logic [UNITS-1:0]                entry_lane;
  logic [UNITS-1:0][INDEX_W-1:0]   entry_index;
  logic [UNITS-1:0][TAG_W-1:0]     entry_tag;
  logic [UNITS-1:0]                entry_published;
  logic [UNITS-1:0]                entry_superseded;

  // Allocation, one write bus per lane
  (* keep *) logic [LANES-1:0]     lane_alloc;
  logic [LANES-1:0]                write_enable;
  logic [LANES-1:0][UNIT_W-1:0]    write_unit;
  logic [LANES-1:0][UNITS-1:0]     write_onehot;
  allocation_t [LANES-1:0]         write_data;

  logic [EPOCH_W-1:0]              epoch;
  logic                            ext_reset_seen;
  completion_state_t               state;

  // --------------------------------------------------------------------------
  // Completion registers
  // --------------------------------------------------------------------------
  // The epoch of a pending report is checked as it is taken
  /* verilator lint_off UNUSEDSIGNAL */
  ext_report_t        pending_report;
  /* verilator lint_on UNUSEDSIGNAL */
  logic               pending_valid;
  logic               pending_current;
  logic               pending_lane;
  logic               progress_accept;
  logic               completion_start;

  logic [UNIT_W-1:0]  done_unit;
  logic [UNITS-1:0]   done_onehot;
  logic               done_lane;
  logic [INDEX_W-1:0] done_index;
  logic [TAG_W-1:0]   done_tag;
  logic [UPPER_W-1:0] done_upper;
  logic [QC_W-1:0]    done_live;
  logic               done_cover_valid;
  logic [QC_W-1:0]    done_cover_start;
  logic [QC_W-1:0]    done_cover_end;
  logic               done_superseded;
  logic               done_fault;
  logic [QC_W-1:0]    done_q_start;
  logic [QC_W-1:0]    done_q_end;
  logic [SCORE_W-1:0] done_score;

  logic               merge_next_valid;
  logic [QC_W-1:0]    merge_next_start;
  logic [QC_W-1:0]    merge_next_end;
  logic               merged_valid;
  logic [QC_W-1:0]    merged_start;
  logic [QC_W-1:0]    merged_end;

  logic [LANES-1:0]   survivor;
  logic               recalled;
  logic [SLOT_W-1:0]  recalled_slot;
  logic [QC_W-1:0]    recalled_query;

  logic [LANES-1:0]   hold;
  logic [LANES-1:0]   replay;
  logic [LANES-1:0]   merge_lane;
  logic [LANES-1:0]   completing_lane;
  logic [LANES-1:0]   live_lane;
  logic [LANES-1:0]   live_clean;
  logic [LANES-1:0]   merge_wait;
  logic [LANES-1:0]   merge_stall;
  logic               hsp_full;
  logic               resolve_next;
  logic               merge_advance;
  logic [LANES-1:0]   reissue_lane;
  logic               reissue;
  completion_state_t  state_next;

  // A completion holds its lane's decisions from the wait-buffer select to
  // the end of the completion, and replays every seed of that lane that has
  // not yet been decided, so that no stage needs to see the table write or
  // the unit release. The table is written and the replay starts in the
  // select cycle. The first replayed seed then reads the table one cycle
  // after the write and reaches the in-flight lookup in the store cycle,
  // after the release, because the table read and the look stage take three
  // cycles. A shorter path would need a later replay.
  // Every completion state is followed by lane flags of its own, set from
  // the flag before it, so the state decode stays off these inputs and the
  // HSP handshake enters them through merge_stall alone. live_lane is the
  // live cycle, merge_lane the merge cycles, merge_wait those that wait for
  // the HSP register (no fault) and completing_lane select to resolve.
  always_comb
    for (int lane = 0; lane < LANES; lane++)
      merge_stall[lane] = merge_wait[lane] && hsp_full && !hsp_ready;

  always_ff @(posedge clk)
    if (flush) begin
      hold            <= '0;
      replay          <= '0;
      reissue_lane    <= '0;
      live_lane       <= '0;
      live_clean      <= '0;
      merge_lane      <= '0;
      merge_wait      <= '0;
      completing_lane <= '0;
      resolve_next    <= 1'b0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        hold[lane]            <= (merge_lane[lane] && !merge_stall[lane]) || completing_lane[lane];
        replay[lane]          <= merge_lane[lane] && !merge_stall[lane];
        reissue_lane[lane]    <= state == RECALL && survivor[done_lane] && done_lane == 1'(lane);
        live_lane[lane]       <= completion_start && pending_lane == 1'(lane);
        live_clean[lane]      <= completion_start && pending_lane == 1'(lane) && !pending_report.fault;
        merge_lane[lane]      <= live_lane[lane] || merge_stall[lane];
        merge_wait[lane]      <= live_clean[lane] || merge_stall[lane];
        completing_lane[lane] <= (merge_lane[lane] && !merge_stall[lane]) || (completing_lane[lane] && !resolve_next);
      end
      resolve_next <= state == RECALL;
    end

  // A reissue takes the unit that has just completed
  assign reissue = |reissue_lane;

  // --------------------------------------------------------------------------
  // Next-occurrence lists
  // --------------------------------------------------------------------------
  logic [LANES-1:0]              next_enable;
  logic [LANES-1:0][12:0]        next_address;
  logic [LANES-1:0][QPOS_W:0]    next_data;
  logic [LANES-1:0][1:0]         prior_data;

  // The loader writes between passes only, so lane 0 shares the write port.
  // Each entry carries its end flag in a ninth bit, and the list is kept in
  // 8K x 2 slices, so the walk reads a block RAM output with no logic behind
  // it. The ninth bit costs a fifth block RAM.
  alz_dispatch_ram #(.WIDTH(QPOS_W + 1), .DEPTH(SLOTS * 256), .SLICE_W(2)) next_list (
    .clk(clk),
    .a_enable(next_write || next_enable[0]),
    .a_write(next_write),
    .a_address(next_write ? {next_slot, next_position} : next_address[0]),
    .a_write_data({next_entry == EMPTY_POS, next_entry}),
    .a_read_data(next_data[0]),
    .b_enable(next_enable[1]),
    .b_address(next_address[1]),
    .b_read_data(next_data[1])
  );

  // Query base before each piece position, read with the list entry. The
  // loader writes it at a time of its own, so it has a block RAM of its own.
  alz_dispatch_ram #(.WIDTH(2), .DEPTH(SLOTS * 256)) prior_list (
    .clk(clk),
    .a_enable(prior_write || next_enable[0]),
    .a_write(prior_write),
    .a_address(prior_write ? {next_slot, prior_position} : next_address[0]),
    .a_write_data(prior_base),
    .a_read_data(prior_data[0]),
    .b_enable(next_enable[1]),
    .b_address(next_address[1]),
    .b_read_data(prior_data[1])
  );

  // --------------------------------------------------------------------------
  // Lanes
  // --------------------------------------------------------------------------
  logic [LANES-1:0]                 head_valid;
  expanded_t [LANES-1:0]            head;
  logic [LANES-1:0]                 feed_ready;
  logic [LANES-1:0]                 feed_empty;
  logic [LANES-1:0]                 seed_taken;
  logic [LANES-1:0]                 expanded_one;
  logic [LANES-1:0]                 suppressed_one;
  logic [LANES-1:0]                 chain_fault;

  // Table read, table data, look stage
  logic [LANES-1:0]                 read_valid;
  expanded_t [LANES-1:0]            read_seed;
  logic [LANES-1:0]                 data_valid;
  expanded_t [LANES-1:0]            data_seed;
  diag_entry_t [LANES-1:0]          lookup_data;
  logic [LANES-1:0]                 look_valid;
  expanded_t [LANES-1:0]            look_seed;
  lookup_t [LANES-1:0]              look_entry;

  // In-flight lookup, first stage: matching units
  logic [LANES-1:0]                 match_valid;
  expanded_t [LANES-1:0]            match_seed;
  lookup_t [LANES-1:0]              match_entry;
  logic [LANES-1:0][UNITS-1:0]      match;
  logic [LANES-1:0]                 match_start_inside;
  logic [LANES-1:0]                 match_end_inside;

  // In-flight lookup, second stage: the matching entry
  logic [LANES-1:0]                 found_valid;
  expanded_t [LANES-1:0]            found_seed;
  logic [LANES-1:0][UPPER_W-1:0]    found_upper;
  logic [LANES-1:0][QC_W-1:0]       found_query_end;
  logic [LANES-1:0]                 found_own;
  logic [LANES-1:0][QC_W-1:0]       found_cover_start;
  logic [LANES-1:0][QC_W-1:0]       found_cover_end;
  logic [LANES-1:0]                 found_inside_table;
  logic [LANES-1:0]                 found_hit;
  logic [LANES-1:0][UNIT_W-1:0]     found_unit;
  capture_t [LANES-1:0]             found_capture;
  logic [LANES-1:0]                 found_published;
  logic [LANES-1:0][QC_W-1:0]       found_right_end;

  // Decision stage, outcome registered
  logic [LANES-1:0]                 decide_valid;
  expanded_t [LANES-1:0]            decide_seed;
  logic [LANES-1:0][UPPER_W-1:0]    decide_upper;
  logic [LANES-1:0]                 decide_own;
  logic [LANES-1:0][QC_W-1:0]       decide_cover_start;
  logic [LANES-1:0][QC_W-1:0]       decide_cover_end;
  logic [LANES-1:0]                 decide_drop;
  logic [LANES-1:0]                 decide_early;
  logic [LANES-1:0]                 decide_wait;
  logic [LANES-1:0]                 decide_extend;
  logic [LANES-1:0][UNIT_W-1:0]     decide_unit;
  logic [LANES-1:0]                 decide_ahead;

  // Table write of a completion
  logic [LANES-1:0]                 table_write;
  diag_entry_t                      write_entry;

  logic [LANES-1:0] fire;
  (* keep *) logic [LANES-1:0] wait_insert;
  logic [LANES-1:0] able;
  logic [LANES-1:0] miss;
  logic [LANES-1:0] replay_request;
  logic [LANES-1:0] rewind;
  logic [LANES-1:0] wait_room;
  logic [LANES-1:0] wait_empty;

  // --------------------------------------------------------------------------
  // Free units
  // --------------------------------------------------------------------------
  // Each lane holds one idle unit ahead of need, so that an extension
  // decision reads a register and never the free list or the other lane.
  // The free list refills one lane a cycle and takes back a unit released
  // without a reissue.
  logic [UNITS-1:0][UNIT_W-1:0] free_list;
  logic [UNIT_W-1:0]            free_head;
  logic [UNIT_W-1:0]            free_tail;
  logic [UNIT_W:0]              free_count;
  logic                         free_any;
  logic                         free_last;
  logic [UNIT_W-1:0]            free_unit;
  logic [UNIT_W-1:0]            free_following;
  logic                         free_pop;
  logic                         release_unit;
  logic [LANES-1:0]             reserved;
  logic [LANES-1:0][UNIT_W-1:0] reserved_unit;
  logic [LANES-1:0][UNITS-1:0]  reserved_onehot;
  logic [LANES-1:0]             need;
  logic [LANES-1:0]             give;
  logic                         give_token;

  assign release_unit = state == RESOLVE && !recalled;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++)
      need[lane] = !reserved[lane] || lane_alloc[lane];
    give[0] = free_any && need[0] && (!need[1] || !give_token);
    give[1] = free_any && need[1] && !give[0];
  end

  // Both neighbours of the free count are formed from the register, so the
  // pop only selects one and enters no carry chain.
  logic [UNIT_W:0] free_count_up;
  logic [UNIT_W:0] free_count_down;

  assign free_count_up   = free_count + 1'b1;
  assign free_count_down = free_count - 1'b1;

  assign free_pop       = give[0] || give[1];
  assign free_following = free_list[free_head + 1'b1];

  // The head unit is a register. A unit released into an empty list, or
  // into a list about to be emptied by the pop, becomes the head at once.
  always_ff @(posedge clk)
    if (flush) begin
      for (int u = 0; u < UNITS; u++)
        free_list[u] <= UNIT_W'(u);
      free_head  <= '0;
      free_tail  <= '0;
      free_count <= (UNIT_W + 1)'(UNITS);
      free_any   <= 1'b1;
      free_last  <= 1'b0;
      free_unit  <= '0;
      reserved   <= '0;
      give_token <= 1'b0;
    end else begin
      if (release_unit) begin
        free_list[free_tail] <= done_unit;
        free_tail            <= free_tail + 1'b1;
      end
      if (free_pop)
        free_head <= free_head + 1'b1;
      if (free_pop && !release_unit)
        free_count <= free_count_down;
      else if (release_unit && !free_pop)
        free_count <= free_count_up;
      if (free_pop) begin
        free_any  <= !free_last || release_unit;
        free_last <= release_unit ? free_last : free_count == (UNIT_W + 1)'(2);
        free_unit <= free_last ? done_unit : free_following;
      end else if (release_unit) begin
        free_any  <= 1'b1;
        free_last <= !free_any;
        if (!free_any)
          free_unit <= done_unit;
      end
      if (need[0] && need[1] && free_any)
        give_token <= !give_token;
      for (int lane = 0; lane < LANES; lane++)
        if (give[lane]) begin
          reserved[lane]      <= 1'b1;
          reserved_unit[lane] <= free_unit;
        end else if (lane_alloc[lane]) begin
          reserved[lane] <= 1'b0;
        end
    end

  always_comb
    for (int lane = 0; lane < LANES; lane++)
      reserved_onehot[lane] = reserved[lane] ? UNITS'(1) << reserved_unit[lane] : '0;

  // --------------------------------------------------------------------------
  // Allocation buses
  // --------------------------------------------------------------------------
  // Each lane writes its reserved unit in every cycle with the seed in its
  // decision stage, so the in-flight copies hold that seed after the cycle in
  // which it fires, and the fire drives no write enable. The reserved unit
  // is idle, so nothing reads what the other cycles write. A reissue uses the
  // bus of its lane, which is held at the time.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_bus
    logic own_reissue;

    assign own_reissue        = reissue_lane[lane];
    assign write_enable[lane] = reserved[lane] || own_reissue;
    assign write_unit[lane]   = own_reissue ? done_unit : reserved_unit[lane];
    assign write_onehot[lane] = own_reissue ? done_onehot : reserved_onehot[lane];

    always_comb
      if (own_reissue) begin
        write_data[lane].lane                = done_lane;
        write_data[lane].index               = done_index;
        write_data[lane].tag                 = done_tag;
        write_data[lane].upper               = done_upper;
        write_data[lane].slot                = recalled_slot;
        write_data[lane].capture.query       = recalled_query;
        write_data[lane].capture.cover_valid = merged_valid;
        write_data[lane].capture.cover_start = merged_start;
        write_data[lane].capture.cover_end   = merged_end;
        write_data[lane].superseded          = done_superseded;
      end else begin
        write_data[lane].lane                = 1'(lane);
        write_data[lane].index               = decide_seed[lane].index;
        write_data[lane].tag                 = decide_seed[lane].tag;
        write_data[lane].upper               = decide_upper[lane];
        write_data[lane].slot                = decide_seed[lane].slot;
        write_data[lane].capture.query       = decide_seed[lane].query;
        write_data[lane].capture.cover_valid = decide_own[lane];
        write_data[lane].capture.cover_start = decide_cover_start[lane];
        write_data[lane].capture.cover_end   = decide_cover_end[lane];
        write_data[lane].superseded          = 1'b0;
      end
  end : g_bus

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane

    alz_dispatch_feed feed (
      .clk(clk), .rst(flush), .enable(!clearing),
      .seed_valid(seed_valid[lane]), .seed_ready(feed_ready[lane]), .seed(seed[lane]),
      .base_write(slot_cfg_write), .base_slot(slot_cfg_slot), .base_data(slot_cfg_data.base),
      .next_enable(next_enable[lane]), .next_address(next_address[lane]),
      .next_data({prior_data[lane], next_data[lane]}),
      .head_valid(head_valid[lane]), .head_pop(head_valid[lane]), .head(head[lane]),
      .commit(fire[lane]), .rewind(rewind[lane]),
      .seed_taken(seed_taken[lane]), .expanded_one(expanded_one[lane]),
      .suppressed_one(suppressed_one[lane]),
      .chain_fault(chain_fault[lane]), .empty(feed_empty[lane])
    );

    // ------------------------------------------------------------------------
    // Table read and look stage
    // ------------------------------------------------------------------------
    // No stage behind the queue waits for the decision. A seed that reaches
    // the decision and cannot act there rewinds the lane to itself.
    logic lane_flush;

    assign rewind[lane] = replay[lane] || replay_request[lane];
    assign lane_flush   = flush || rewind[lane];

    alz_diag_table diagonal_table (
      .clk(clk),
      .write(clearing || table_write[lane]),
      .write_index(clearing ? clear_index : done_index),
      .write_entry(write_entry),
      .read_index(head[lane].index),
      .read_entry(lookup_data[lane])
    );

    always_ff @(posedge clk)
      if (lane_flush) begin
        read_valid[lane]   <= 1'b0;
        data_valid[lane]   <= 1'b0;
        look_valid[lane]   <= 1'b0;
        match_valid[lane]  <= 1'b0;
        found_valid[lane]  <= 1'b0;
        decide_valid[lane] <= 1'b0;
      end else begin
        read_valid[lane]   <= head_valid[lane];
        data_valid[lane]   <= read_valid[lane];
        look_valid[lane]   <= data_valid[lane];
        match_valid[lane]  <= look_valid[lane];
        found_valid[lane]  <= match_valid[lane];
        decide_valid[lane] <= found_valid[lane];
      end

    always_ff @(posedge clk) begin
      read_seed[lane]              <= head[lane];
      data_seed[lane]              <= read_seed[lane];
      look_seed[lane]              <= data_seed[lane];
      look_entry[lane].own         <= lookup_data[lane].tag == data_seed[lane].tag;
      look_entry[lane].cover_start <= lookup_data[lane].cover_start;
      look_entry[lane].cover_end   <= lookup_data[lane].cover_end;
    end

    // ------------------------------------------------------------------------
    // In-flight lookup
    // ------------------------------------------------------------------------
    // A unit allocated by the deciding seed is not yet in the table that the
    // stages behind it read, so each stage adds it when its seed lies on the
    // same diagonal. The join does not wait for the fire. A deciding seed
    // that chose to extend and does not fire is a miss or is held, and the
    // lane is cleared before any joined seed can fire. The stages move
    // together, so each diagonal compare is made a cycle ahead against the
    // seed that will then be deciding.
    logic extending;
    logic same_look;
    logic same_match;
    logic same_found;
    logic join_look;
    logic join_match;
    logic join_found;

    always_ff @(posedge clk) begin
      same_look  <= {data_seed[lane].index, data_seed[lane].tag} == {found_seed[lane].index, found_seed[lane].tag};
      same_match <= {look_seed[lane].index, look_seed[lane].tag} == {found_seed[lane].index, found_seed[lane].tag};
      same_found <= {match_seed[lane].index, match_seed[lane].tag} == {found_seed[lane].index, found_seed[lane].tag};
    end

    assign extending  = decide_valid[lane] && decide_extend[lane];
    assign join_look  = extending && same_look;
    assign join_match = extending && same_match;
    assign join_found = extending && same_found;

    // The compare is kept as 2-bit slices and an AND tree, because the
    // delay-driven mapping otherwise spends about 60 % more LUTs on it.
    logic [UNITS-1:0] look_match;

    for (genvar u = 0; u < UNITS; u++) begin : g_compare
      (* keep *) logic [DIAGONAL_W/2-1:0] slices;

      assign slices        = slice_equal({entry_index[u], entry_tag[u]},
                                         {look_seed[lane].index, look_seed[lane].tag});
      assign look_match[u] = busy[u] && entry_lane[u] == 1'(lane) && &slices;
    end

    always_ff @(posedge clk) begin
      match_seed[lane]  <= look_seed[lane];
      match_entry[lane] <= look_entry[lane];
      match[lane]       <= look_match | (join_look ? reserved_onehot[lane] : '0);

      match_start_inside[lane] <= look_entry[lane].cover_start <= look_seed[lane].query;
      match_end_inside[lane]   <= look_seed[lane].query + QC_W'(10) <= look_entry[lane].cover_end;
    end

    // Matching entry
    logic [UNIT_W-1:0] matched_unit;
    capture_t          matched_capture;
    logic              matched_published;
    logic [QC_W-1:0]   matched_right_end;

    assign matched_unit      = encode(match[lane]);
    assign matched_published = |(match[lane] & entry_published);

    // Without a match the end is read from unit 0 and is not used
    alz_dispatch_lutram #(.WIDTH(QC_W), .DEPTH(UNITS)) right_end_copy (
      .clk(clk),
      .write(progress_accept), .write_address(pending_report.unit), .write_data(pending_report.q_end),
      .read_address(matched_unit), .read_data(matched_right_end)
    );

    // A lane matches only its own units, so only its own bus writes here
    alz_dispatch_lutram #(.WIDTH($bits(capture_t)), .DEPTH(UNITS)) capture_copy (
      .clk(clk),
      .write(write_enable[lane]), .write_address(write_unit[lane]), .write_data(write_data[lane].capture),
      .read_address(matched_unit), .read_data(matched_capture)
    );

    always_ff @(posedge clk) begin
      found_seed[lane]         <= match_seed[lane];
      found_upper[lane]        <= diagonal_upper(match_seed[lane].tag, match_seed[lane].index[INDEX_W-1:10]);
      found_query_end[lane]    <= match_seed[lane].query + QC_W'(10);
      found_own[lane]          <= match_entry[lane].own;
      found_cover_start[lane]  <= match_entry[lane].cover_start;
      found_cover_end[lane]    <= match_entry[lane].cover_end;
      found_inside_table[lane] <= match_entry[lane].own && match_start_inside[lane] && match_end_inside[lane];
      if (join_match) begin
        found_hit[lane]                 <= 1'b1;
        found_unit[lane]                <= reserved_unit[lane];
        found_capture[lane].query       <= decide_seed[lane].query;
        found_capture[lane].cover_valid <= decide_own[lane];
        found_capture[lane].cover_start <= decide_cover_start[lane];
        found_capture[lane].cover_end   <= decide_cover_end[lane];
        found_published[lane]           <= 1'b0;
        found_right_end[lane]           <= '0;
      end else begin
        found_hit[lane]       <= |match[lane];
        found_unit[lane]      <= matched_unit;
        found_capture[lane]   <= matched_capture;
        found_published[lane] <= matched_published;
        found_right_end[lane] <= matched_right_end;
      end
    end

    // ------------------------------------------------------------------------
    // Decision
    // ------------------------------------------------------------------------
    // The outcome is formed on the way into the decision stage, so that the
    // fire below is a few gates from registers.
    logic inside_capture;
    logic ahead;
    logic inside_published;
    logic early;

    always_comb begin
      inside_capture   = found_capture[lane].cover_valid
                      && found_capture[lane].cover_start <= found_seed[lane].query
                      && found_query_end[lane] <= found_capture[lane].cover_end;
      ahead            = found_seed[lane].query >= found_capture[lane].query;
      inside_published = found_published[lane] && ahead
                      && found_query_end[lane] <= found_right_end[lane];
      early            = found_hit[lane] && (inside_capture || inside_published);
    end

    always_ff @(posedge clk) begin
      decide_seed[lane]        <= found_seed[lane];
      decide_upper[lane]       <= found_upper[lane];
      decide_own[lane]         <= found_own[lane];
      decide_cover_start[lane] <= found_cover_start[lane];
      decide_cover_end[lane]   <= found_cover_end[lane];
      if (join_found) begin
        decide_drop[lane]   <= found_inside_table[lane];
        decide_early[lane]  <= found_inside_table[lane];
        decide_wait[lane]   <= !found_inside_table[lane];
        decide_extend[lane] <= 1'b0;
        decide_unit[lane]   <= reserved_unit[lane];
        decide_ahead[lane]  <= found_seed[lane].query >= decide_seed[lane].query;
      end else begin
        decide_drop[lane]   <= early || (!found_hit[lane] && found_inside_table[lane]);
        decide_early[lane]  <= early;
        decide_wait[lane]   <= found_hit[lane] && !early;
        decide_extend[lane] <= !found_hit[lane] && !found_inside_table[lane];
        decide_unit[lane]   <= found_unit[lane];
        decide_ahead[lane]  <= ahead;
      end
    end

    // A seed that cannot act rewinds the lane in the next cycle, in which
    // nothing fires. Wait room and the reserved unit are registers.
    always_comb begin
      able[lane]       = decide_drop[lane] || (decide_wait[lane] && wait_room[lane])
                      || (decide_extend[lane] && reserved[lane]);
      fire[lane]       = decide_valid[lane] && !hold[lane] && !replay_request[lane] && able[lane];
      miss[lane]       = decide_valid[lane] && !hold[lane] && !replay_request[lane] && !able[lane];
    end

    // The insert and the allocation are formed again from the registers,
    // so that neither waits for the commit logic of the whole fire.
    assign wait_insert[lane] = decide_valid[lane] && decide_wait[lane] && wait_room[lane]
                            && !hold[lane] && !replay_request[lane];
    assign lane_alloc[lane]  = decide_valid[lane] && decide_extend[lane] && reserved[lane]
                            && !hold[lane] && !replay_request[lane];

    always_ff @(posedge clk)
      replay_request[lane] <= !flush && miss[lane];

`ifndef SYNTHESIS
    // A held decision must be one that the completion replays
    always_ff @(posedge clk)
      if (!flush && decide_valid[lane] && hold[lane] && !replay[lane])
        $error("lane %0d decision held outside the replay cycle", lane);

    // Every fire commits the oldest uncommitted queue entry. The five-bit
    // queue position of each seed is carried beside it for this check only.
    logic [4:0] read_position;
    logic [4:0] data_position;
    logic [4:0] look_position;
    logic [4:0] match_position;
    logic [4:0] found_position;
    logic [4:0] decide_position;

    always_ff @(posedge clk) begin
      read_position   <= feed.read_pointer;
      data_position   <= read_position;
      look_position   <= data_position;
      match_position  <= look_position;
      found_position  <= match_position;
      decide_position <= found_position;
    end

    always_ff @(posedge clk)
      if (!flush && fire[lane] && decide_position != feed.commit_pointer)
        $error("lane %0d fired queue entry %0d with the commit pointer at %0d", lane, decide_position,
               feed.commit_pointer);
`endif

  end : g_lane

  // --------------------------------------------------------------------------
  // Waiting seeds
  // --------------------------------------------------------------------------
  // A published end reaches the waiting seeds one cycle after the in-flight
  // table, which only delays their drop. The published end, the new coverage
  // and the successor query are checked in different cycles, so they load
  // one set of bound registers for both lanes.
  logic              broadcast;
  logic [UNIT_W-1:0] check_unit;
  logic [QC_W-1:0]   low_bound;
  logic [QC_W-1:0]   high_bound;

  always_ff @(posedge clk) begin
    broadcast <= progress_accept && !flush;
    if (progress_accept || completion_start)
      check_unit <= pending_report.unit;
    if (progress_accept)
      high_bound <= pending_report.q_end;
    if (state == MERGE) begin
      low_bound  <= merge_next_start;
      high_bound <= merge_next_end;
    end
    if (state == RESOLVE)
      low_bound <= recalled_query;
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (!flush && broadcast && state inside {SELECT, STORE})
      $error("published end checked in a completion step");
`endif

  logic [LANES-1:0][QC_W-1:0]       survivor_query;
  logic [LANES-1:0][SLOT_W-1:0]     survivor_slot;
  logic [LANES-1:0][DROP_W-1:0]     progress_drops;
  logic [LANES-1:0][DROP_W-1:0]     resolve_drops;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_wait
    alz_dispatch_wait #(.DEPTH(WAIT_DEPTH)) waiting (
      .clk(clk), .rst(flush),
      .insert(wait_insert[lane]),
      .insert_unit(decide_unit[lane]),
      .insert_ahead(decide_ahead[lane]),
      .insert_query(decide_seed[lane].query),
      .insert_slot(decide_seed[lane].slot),
      .room(wait_room[lane]),
      .empty(wait_empty[lane]),
      .check_unit(check_unit),
      .low_bound(low_bound),
      .high_bound(high_bound),
      .progress(broadcast),
      .progress_drops(progress_drops[lane]),
      .select(state == SELECT && done_lane == 1'(lane)),
      .pick(state == PICK && done_lane == 1'(lane)),
      .resolve(state == RESOLVE && done_lane == 1'(lane)),
      .cover_valid(merged_valid),
      .survivor(survivor[lane]),
      .survivor_query(survivor_query[lane]),
      .survivor_slot(survivor_slot[lane]),
      .resolve_drops(resolve_drops[lane]),
      .rescan(state == STORE && done_lane == 1'(lane))
    );
  end : g_wait

  // --------------------------------------------------------------------------
  // Reports and completion
  // --------------------------------------------------------------------------
  // No port takes or offers a transfer while rst is asserted. rst is a
  // register, so each gate adds one LUT level after registers.
  assign report_ready = !rst && state == IDLE && !ext_reset && (!pending_valid || !pending_report.done);

  // Validity and the owning lane are taken with the report, and an ext reset
  // drops a report that is still pending.
  always_ff @(posedge clk)
    if (report_valid && report_ready) begin
      pending_current <= report.epoch == epoch && busy[report.unit] && !to_send[report.unit];
      pending_lane    <= entry_lane[report.unit];
    end

  assign progress_accept  = state == IDLE && pending_valid && !pending_report.done && pending_current;
  assign completion_start = state == IDLE && pending_valid && pending_report.done && pending_current;

  always_ff @(posedge clk)
    if (flush || ext_reset)
      pending_valid <= 1'b0;
    else if (report_valid && report_ready)
      pending_valid <= 1'b1;
    else if (state == IDLE)
      pending_valid <= 1'b0;

  always_ff @(posedge clk)
    if (report_valid && report_ready)
      pending_report <= report;

  // New coverage, the hull of the live part of the captured coverage and the
  // HSP. A fault records nothing, so the captured coverage stays as it was.
  // The compares take a cycle of their own, so that the merge is only a
  // selection between registers.
  logic            hsp_load;
  logic            live_valid;
  logic            live_cut;
  logic            live_first;
  logic            cover_first;
  logic            cover_last;

  always_ff @(posedge clk)
    if (state == LIVE) begin
      live_valid  <= done_cover_valid && done_cover_end >= done_live;
      live_cut    <= done_cover_start < done_live;
      live_first  <= done_live < done_q_start;
      cover_first <= done_cover_start < done_q_start;
      cover_last  <= done_cover_end > done_q_end;
    end

  always_comb begin
    merge_next_valid = done_cover_valid || !done_fault;
    merge_next_start = done_cover_start;
    merge_next_end   = done_cover_end;
    if (!done_fault) begin
      merge_next_start = done_q_start;
      merge_next_end   = done_q_end;
      if (live_valid) begin
        if (live_cut && live_first)
          merge_next_start = done_live;
        else if (!live_cut && cover_first)
          merge_next_start = done_cover_start;
        if (cover_last)
          merge_next_end = done_cover_end;
      end
    end
  end

  assign hsp_valid = hsp_full && !rst;
  assign hsp_load  = |merge_wait && (!hsp_full || hsp_ready);
  assign merge_advance = done_fault || !hsp_full || hsp_ready;

  always_comb begin
    state_next = state;
    case (state)
      IDLE:    if (completion_start) state_next = LIVE;
      LIVE:    state_next = MERGE;
      MERGE:   if (merge_advance) state_next = SELECT;
      SELECT:  state_next = PICK;
      PICK:    state_next = RECALL;
      RECALL:  state_next = RESOLVE;
      RESOLVE: state_next = STORE;
      STORE:   state_next = IDLE;
      default: state_next = IDLE;
    endcase
  end

  always_ff @(posedge clk)
    state <= flush ? IDLE : state_next;

  typedef struct packed {
    logic [INDEX_W-1:0] index;
    logic [TAG_W-1:0]   tag;
    logic [UPPER_W-1:0] upper;
    capture_t           capture;
  } completion_t;

  // One bank per lane bus, read through the owning lane
  completion_t [LANES-1:0] completion_bank;
  completion_t             completing;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_completion
    alz_dispatch_lutram #(.WIDTH($bits(completion_t)), .DEPTH(UNITS)) completion_copy (
      .clk(clk),
      .write(write_enable[lane]), .write_address(write_unit[lane]),
      .write_data({write_data[lane].index, write_data[lane].tag, write_data[lane].upper,
                   write_data[lane].capture}),
      .read_address(pending_report.unit), .read_data(completion_bank[lane])
    );
  end : g_completion

  assign completing = completion_bank[pending_lane];

  always_ff @(posedge clk) begin
    if (completion_start) begin
      done_unit        <= pending_report.unit;
      done_onehot      <= UNITS'(1) << pending_report.unit;
      done_lane        <= pending_lane;
      done_index       <= completing.index;
      done_tag         <= completing.tag;
      done_upper       <= completing.upper;
      done_live        <= live_bound(completing.capture.query, window);
      done_cover_valid <= completing.capture.cover_valid;
      done_cover_start <= completing.capture.cover_start;
      done_cover_end   <= completing.capture.cover_end;
      done_superseded  <= entry_superseded[pending_report.unit];
      done_fault       <= pending_report.fault;
      done_q_start     <= pending_report.q_start;
      done_q_end       <= pending_report.q_end;
      done_score       <= pending_report.score;
    end
    if (state == MERGE) begin
      merged_valid <= merge_next_valid;
      merged_start <= merge_next_start;
      merged_end   <= merge_next_end;
    end
    if (state == RECALL) begin
      recalled          <= survivor[done_lane];
      recalled_slot     <= survivor_slot[done_lane];
      recalled_query    <= survivor_query[done_lane];
    end
  end

  // The entry is written unless a newer diagonal has written it since this
  // diagonal was issued, which each table write marks in the in-flight table.
  // The clear zeroes the tag alone, because the coverage of an entry whose
  // tag differs from the seed's own is never used.
  assign write_entry = '{tag: clearing ? '0 : done_tag, cover_start: merged_start, cover_end: merged_end};

  // Both write flags are set from flags formed at the completion start, so
  // neither the state decode nor the report fields reach their inputs and
  // hsp_ready, a register in the formatter, is their only outside input.
  // write_free is a write in the live cycle that need not wait for the HSP
  // register (write_fault for a fault, write_live otherwise). write_lane, a
  // merge cycle whose write waits for the HSP register, is held while the
  // register stays full. A fault is left out of it because write_free covers
  // that write.
  logic [LANES-1:0] write_live;
  logic [LANES-1:0] write_fault;
  logic [LANES-1:0] write_lane;
  logic [LANES-1:0] write_free;
  logic             hsp_full_next;

  always_ff @(posedge clk)
    for (int lane = 0; lane < LANES; lane++) begin
      if (flush) begin
        write_live[lane]  <= 1'b0;
        write_fault[lane] <= 1'b0;
        write_lane[lane]  <= 1'b0;
      end else begin
        write_live[lane]  <= completion_start && pending_lane == 1'(lane) && !pending_report.fault
                          && !entry_superseded[pending_report.unit];
        write_fault[lane] <= completion_start && pending_lane == 1'(lane) && pending_report.fault
                          && completing.capture.cover_valid && !entry_superseded[pending_report.unit];
        write_lane[lane]  <= write_live[lane] || (write_lane[lane] && hsp_full && !hsp_ready);
      end
      write_free[lane] <= !flush && (write_fault[lane] || (write_live[lane] && (!hsp_full || hsp_ready)));
      if (flush)
        table_write[lane] <= 1'b0;
      else
        table_write[lane] <= write_free[lane] || (write_lane[lane] && hsp_ready);
    end

  // HSP
  always_comb
    if (flush)
      hsp_full_next = 1'b0;
    else if (hsp_load)
      hsp_full_next = 1'b1;
    else if (hsp_ready)
      hsp_full_next = 1'b0;
    else
      hsp_full_next = hsp_full;

  always_ff @(posedge clk)
    hsp_full <= hsp_full_next;

  // The fields load whenever the register is free, so the state decode stays
  // off their enables. Nothing reads them while hsp_valid is low.
  always_ff @(posedge clk)
    if (!hsp_full || hsp_ready) begin
      hsp.lane     <= done_lane;
      hsp.db_start <= {done_upper, done_index[9:0]} + POS_W'(done_q_start);
      hsp.q_start  <= done_q_start;
      hsp.length   <= HSPLEN_W'(done_q_end - done_q_start) + 1'b1;
      hsp.score    <= done_score;
    end

  // --------------------------------------------------------------------------
  // In-flight table update and send selection
  // --------------------------------------------------------------------------
  // Send selection, unit read and range read take one stage each. A stage
  // loads only when the next one is empty, so the selection reads registers
  // alone. Units run for many cycles, so one issue in two cycles is enough.
  logic [UNITS-1:0]  send_candidate;
  logic [UNITS-1:0]  send_first;
  logic [UNITS-1:0]  exclude;
  logic [UNITS-1:0]  sendable;
  logic [UNITS-1:0]  busy_next;
  logic [UNITS-1:0]  to_send_next;
  logic [UNITS-1:0]  exclude_next;
  logic              send_pick;
  logic              pick_valid;
  logic [UNIT_W-1:0] pick_unit;
  logic              pick_lane;
  logic              pick_load;
  logic              read_out_valid;
  logic [UNIT_W-1:0] read_out_unit;
  logic              issue_full;
  logic              issue_load;

  assign send_candidate = sendable;
  assign send_first     = lowest(send_candidate);
  assign issue_load     = read_out_valid && (!issue_full || issue_ready) && !ext_reset;
  assign pick_load      = pick_valid && !read_out_valid && !ext_reset;
  assign send_pick      = |send_candidate && !pick_valid && !ext_reset;
  assign issue_valid    = issue_full && !rst && !ext_reset;

  // The completing unit is not sent until its completion ends
  always_comb begin
    exclude_next = exclude;
    if (flush)
      exclude_next = '0;
    else if (completion_start)
      exclude_next = UNITS'(1) << pending_report.unit;
    else if (state == STORE)
      exclude_next = '0;
  end

  always_comb begin
    busy_next    = busy;
    to_send_next = to_send;
    for (int u = 0; u < UNITS; u++) begin
      if (send_pick && send_first[u])
        to_send_next[u] = 1'b0;
      if (state == RESOLVE && done_unit == UNIT_W'(u)) begin
        busy_next[u]    = 1'b0;
        to_send_next[u] = 1'b0;
      end
      if ((lane_alloc[0] && reserved_onehot[0][u]) || (lane_alloc[1] && reserved_onehot[1][u])
          || (reissue && done_onehot[u])) begin
        busy_next[u]    = 1'b1;
        to_send_next[u] = 1'b1;
      end
      if (ext_reset && busy[u])
        to_send_next[u] = 1'b1;
    end
    if (flush) begin
      busy_next    = '0;
      to_send_next = '0;
    end
  end

  // The send mask is registered beside busy, to_send and exclude, so the
  // lowest-unit pick starts from flip-flops.
  always_ff @(posedge clk) begin
    busy     <= busy_next;
    to_send  <= to_send_next;
    exclude  <= exclude_next;
    sendable <= busy_next & to_send_next & ~exclude_next;
  end

  // Superseded flags, index compare kept in slices as in the lookup
  logic [UNITS-1:0] supersede;

  for (genvar u = 0; u < UNITS; u++) begin : g_supersede
    (* keep *) logic [INDEX_W/2-1:0] slices;

    for (genvar k = 0; k < INDEX_W / 2; k++) begin : g_slice
      assign slices[k] = entry_index[u][2*k +: 2] == done_index[2*k +: 2];
    end

    assign supersede[u] = table_write[entry_lane[u]] && busy[u] && &slices && entry_tag[u] < done_tag;
  end

  always_ff @(posedge clk)
    for (int u = 0; u < UNITS; u++) begin
      if (supersede[u])
        entry_superseded[u] <= 1'b1;
      if (progress_accept && pending_report.unit == UNIT_W'(u))
        entry_published[u] <= 1'b1;
      if (write_onehot[0][u] || write_onehot[1][u]) begin
        entry_lane[u]       <= write_onehot[1][u];
        entry_index[u]      <= write_onehot[1][u] ? write_data[1].index : write_data[0].index;
        entry_tag[u]        <= write_onehot[1][u] ? write_data[1].tag : write_data[0].tag;
        entry_superseded[u] <= write_onehot[1][u] ? write_data[1].superseded : write_data[0].superseded;
        entry_published[u]  <= 1'b0;
      end
    end

  // --------------------------------------------------------------------------
  // Issue
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic               lane;
    logic [UPPER_W-1:0] upper;
    logic [9:0]         low;
    logic [QC_W-1:0]    query;
    logic [SLOT_W-1:0]  slot;
  } send_t;

  send_t [LANES-1:0] sending;
  send_t             read_out;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_issue
    alz_dispatch_lutram #(.WIDTH($bits(send_t)), .DEPTH(UNITS)) issue_copy (
      .clk(clk),
      .write(write_enable[lane]), .write_address(write_unit[lane]),
      .write_data({write_data[lane].lane, write_data[lane].upper, write_data[lane].index[9:0],
                   write_data[lane].capture.query, write_data[lane].slot}),
      .read_address(pick_unit), .read_data(sending[lane])
    );
  end : g_issue

  assign range_slot = read_out.slot;

  always_ff @(posedge clk)
    if (rst) begin
      epoch          <= '0;
      ext_reset_seen <= 1'b0;
    end else begin
      ext_reset_seen <= ext_reset;
      if (ext_reset && !ext_reset_seen)
        epoch <= epoch + 1'b1;
    end

  always_ff @(posedge clk)
    if (flush || ext_reset) begin
      pick_valid     <= 1'b0;
      read_out_valid <= 1'b0;
      issue_full     <= 1'b0;
    end else begin
      if (send_pick)
        pick_valid <= 1'b1;
      else if (pick_load)
        pick_valid <= 1'b0;
      if (pick_load)
        read_out_valid <= 1'b1;
      else if (issue_load)
        read_out_valid <= 1'b0;
      if (issue_load)
        issue_full <= 1'b1;
      else if (issue_ready)
        issue_full <= 1'b0;
    end

  always_ff @(posedge clk) begin
    if (send_pick) begin
      pick_unit <= lowest_number(send_candidate);
      pick_lane <= |(send_first & entry_lane);
    end
    if (pick_load) begin
      read_out_unit <= pick_unit;
      read_out      <= sending[pick_lane];
    end
    if (!issue_full || issue_ready) begin
      issue.unit     <= read_out_unit;
      issue.epoch    <= epoch;
      issue.lane     <= read_out.lane;
      issue.position <= {read_out.upper, read_out.low} + POS_W'(read_out.query);
      issue.query    <= read_out.query;
      issue.query_lo <= range_data[2*QC_W-1:QC_W];
      issue.query_hi <= range_data[QC_W-1:0];
    end
  end

  // --------------------------------------------------------------------------
  // Counters
  // --------------------------------------------------------------------------
  // Increments are registered first, so the counters trail by up to four cycles.
  logic [LANES-1:0]             seed_step;
  logic [LANES-1:0]             expand_step;
  logic [LANES-1:0]             suppress_step;
  logic [LANES-1:0][DROP_W:0]   drop_step;
  logic [LANES-1:0][DROP_W:0]   early_step;
  logic [1:0]                   issue_step;
  logic [1:0]                   fault_step;
  logic [LANES-1:0]             drop_fire;

  // A drop can always act, so its fire needs neither the wait room nor the
  // reserved unit
  always_comb
    for (int lane = 0; lane < LANES; lane++)
      drop_fire[lane] = decide_valid[lane] && decide_drop[lane] && !hold[lane] && !replay_request[lane];

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      seed_step[lane]     <= seed_taken[lane];
      expand_step[lane]   <= expanded_one[lane];
      suppress_step[lane] <= suppressed_one[lane];
      drop_step[lane]     <= (DROP_W + 1)'(drop_fire[lane])
                           + (DROP_W + 1)'(progress_drops[lane]) + (DROP_W + 1)'(resolve_drops[lane])
                           + (DROP_W + 1)'(suppressed_one[lane]);
      early_step[lane]    <= (DROP_W + 1)'(drop_fire[lane] && decide_early[lane]) + (DROP_W + 1)'(progress_drops[lane]);
    end
    issue_step <= 2'(lane_alloc[0]) + 2'(lane_alloc[1]) + 2'(reissue);
    fault_step <= 2'(state == RESOLVE && done_fault) + 2'(chain_fault[0]) + 2'(chain_fault[1]);
  end

  always_ff @(posedge clk)
    if (flush) begin
      seeds_in    <= '0;
      expanded    <= '0;
      dropped     <= '0;
      early_drops <= '0;
      suppressed  <= '0;
      issued      <= '0;
      faults      <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        seeds_in[lane]    <= seeds_in[lane] + 32'(seed_step[lane]);
        expanded[lane]    <= expanded[lane] + 32'(expand_step[lane]);
        dropped[lane]     <= dropped[lane] + 32'(drop_step[lane]);
        early_drops[lane] <= early_drops[lane] + 32'(early_step[lane]);
        suppressed[lane]  <= suppressed[lane] + 32'(suppress_step[lane]);
      end
      issued <= issued + 32'(issue_step);
      faults <= faults + 32'(fault_step);
    end

  assign probe_miss       = miss;
  assign probe_extend     = decide_extend;
  assign probe_free_any   = free_any;
  assign probe_issue_full = issue_full;

  // Seed ports
  for (genvar lane = 0; lane < LANES; lane++) begin : g_ready
    assign seed_ready[lane] = feed_ready[lane] && !rst;
  end : g_ready

  assign idle = !clearing && &feed_empty && !(|read_valid) && !(|data_valid) && !(|look_valid)
             && !(|match_valid) && !(|found_valid) && !(|decide_valid) && !(|replay_request)
             && &wait_empty && busy == '0 && state == IDLE && !pending_valid && !hsp_full
             && !issue_full && !pick_valid && !read_out_valid;

endmodule
