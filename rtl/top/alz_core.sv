// ============================================================================
// alz_core.sv    Units and their clock-domain crossings
// ============================================================================
module alz_core
  import alz_pkg::*;
(
  input  logic        core_clk,
  input  logic        ext_clk,
  input  logic        sdram_clk,
  input  logic        bridge_clk,
  input  logic        core_rst,
  input  logic        core_lock_rst,
  input  logic        ext_rst,
  input  logic        sdram_rst,
  input  logic        sdram_por,
  input  logic        bridge_rst,
  input  logic        bridge_lost,
  output logic        soft_reset_req,
  output logic        ext_reset_req,
  output logic        sdram_reset_req,
  output logic        bridge_reset_req,

  input  logic [31:0] bridge_data_in,
  input  logic [3:0]  bridge_be_in,
  input  logic        bridge_txe_n,
  input  logic        bridge_rxf_n,
  output logic [31:0] bridge_data_out,
  output logic [3:0]  bridge_be_out,
  output logic        bridge_data_oe,
  output logic        bridge_wr_n,
  output logic        bridge_rd_n,
  output logic        bridge_oe_n,

  input  logic [31:0] sdram_dq_in,
  output logic [31:0] sdram_dq_out,
  output logic        sdram_dq_oe,
  output logic        sdram_cke,
  output logic        sdram_cs_n,
  output logic        sdram_ras_n,
  output logic        sdram_cas_n,
  output logic        sdram_we_n,
  output logic [3:0]  sdram_dqm,
  output logic [1:0]  sdram_ba,
  output logic [12:0] sdram_a
);

  localparam int LANE_DEPTH_LOG2  = 9;
  localparam int FETCH_DEPTH_LOG2 = 5;

  // --------------------------------------------------------------------------
  // Core reset tree
  // --------------------------------------------------------------------------
  // core_rst drives only these registers, one for each region of the core.
  // Each copy is set with core_rst at once and released one cycle after it,
  // so every unit still leaves reset in the same cycle. The hold copies also
  // carry the ABORT hold, registered from its next value, so ABORT keeps its
  // timing. Synthesis merges registers with equal inputs despite keep on the
  // signal, so every copy is a process of its own with keep.
  localparam int RESET_COPIES = 4;
  localparam int HOLD_COPIES  = 4;

  logic [RESET_COPIES-1:0] reset_copy;
  logic [HOLD_COPIES-1:0]  hold_copy;
  logic                    abort_hold_next;

  for (genvar i = 0; i < RESET_COPIES; i++) begin : g_reset
    (* keep *) always_ff @(posedge core_clk or posedge core_rst)
      if (core_rst) reset_copy[i] <= 1'b1;
      else          reset_copy[i] <= 1'b0;
  end

  for (genvar i = 0; i < HOLD_COPIES; i++) begin : g_hold
    (* keep *) always_ff @(posedge core_clk or posedge core_rst)
      if (core_rst) hold_copy[i] <= 1'b1;
      else          hold_copy[i] <= abort_hold_next;
  end

  // Copies by region
  logic reset_core;
  logic reset_host;
  logic reset_loader;
  logic reset_formatter;
  logic hold_front;
  logic hold_dispatch;
  logic hold_fifos;
  logic hold_formatter;

  assign {reset_formatter, reset_loader, reset_host, reset_core} = reset_copy;
  assign {hold_formatter, hold_fifos, hold_dispatch, hold_front}  = hold_copy;

  // --------------------------------------------------------------------------
  // SDRAM reset copies
  // --------------------------------------------------------------------------
  // The SDRAM domain's resets leave the sequencer across the die from the
  // FIFO ends and the abort clear that they reset. Each group takes its own
  // kept copy, set with the reset and released one cycle after it. The core
  // and the ext domain watch the copy of the FIFO ends they write, so that
  // sdram_in_reset falls no earlier than the chunk FIFO's core end leaves
  // reset.
  logic sdram_rst_fifos;
  logic sdram_rst_fetch;
  logic sdram_por_abort;

  (* keep *) always_ff @(posedge sdram_clk or posedge sdram_rst)
    if (sdram_rst) sdram_rst_fifos <= 1'b1;
    else           sdram_rst_fifos <= 1'b0;

  (* keep *) always_ff @(posedge sdram_clk or posedge sdram_rst)
    if (sdram_rst) sdram_rst_fetch <= 1'b1;
    else           sdram_rst_fetch <= 1'b0;

  (* keep *) always_ff @(posedge sdram_clk or posedge sdram_por)
    if (sdram_por) sdram_por_abort <= 1'b1;
    else           sdram_por_abort <= 1'b0;

  // --------------------------------------------------------------------------
  // Domain status seen from the core
  // --------------------------------------------------------------------------
  logic bridge_down_core;
  logic ext_rst_core;
  logic sdram_rst_core;
  logic core_rst_sdram;
  logic sdram_rst_ext;

  alz_sync #(.WIDTH(3), .INIT(3'b111)) core_status_sync (
    .clk(core_clk), .rst(1'b0),
    .async_in({bridge_rst | bridge_lost, ext_rst, sdram_rst_fifos}),
    .sync_out({bridge_down_core, ext_rst_core, sdram_rst_core})
  );

  alz_sync #(.INIT(1'b1)) core_at_sdram (
    .clk(sdram_clk), .rst(1'b0), .async_in(reset_core), .sync_out(core_rst_sdram)
  );

  alz_sync #(.INIT(1'b1)) sdram_at_ext (
    .clk(ext_clk), .rst(1'b0), .async_in(sdram_rst_fetch), .sync_out(sdram_rst_ext)
  );

  // --------------------------------------------------------------------------
  // Reset requests
  // --------------------------------------------------------------------------
  // A request pulse is held as a level until its reset is seen, because the
  // sequencer samples it on the 25 MHz oscillator clock.
  logic soft_pulse;
  logic ext_pulse;
  logic sdram_pulse;
  logic bridge_pulse;
  logic pass_abort;

  always_ff @(posedge core_clk)
    if (reset_core) begin
      soft_reset_req   <= 1'b0;
      ext_reset_req    <= 1'b0;
      sdram_reset_req  <= 1'b0;
      bridge_reset_req <= 1'b0;
    end else begin
      if (soft_pulse)
        soft_reset_req <= 1'b1;
      if (ext_pulse || pass_abort)
        ext_reset_req <= 1'b1;
      else if (ext_rst_core)
        ext_reset_req <= 1'b0;
      if (sdram_pulse)
        sdram_reset_req <= 1'b1;
      else if (sdram_rst_core)
        sdram_reset_req <= 1'b0;
      if (bridge_pulse)
        bridge_reset_req <= 1'b1;
      else if (bridge_down_core)
        bridge_reset_req <= 1'b0;
    end

  // --------------------------------------------------------------------------
  // Pass abort
  // --------------------------------------------------------------------------
  // The units of the pass, the lane FIFOs and the pass command FIFO are held
  // until the ext reset that ABORT asks for has ended and the mover has shown
  // that it stopped. PASS_START stays refused until the release has reached
  // both ends of every FIFO and an open RESULTS frame has ended.
  logic results_drained;
  logic pass_cmd_space;
  logic abort_hold;
  logic abort_release;
  logic abort_ext_seen;
  logic mover_stop_sdram;
  logic mover_stop_ack;
  logic mover_stop_ack_core;

  // The hold copies of the reset tree take the same next value
  always_comb begin
    abort_hold_next = abort_hold;
    if (pass_abort)
      abort_hold_next = 1'b1;
    else if (abort_ext_seen && !ext_rst_core && mover_stop_ack_core)
      abort_hold_next = 1'b0;
    if (reset_core)
      abort_hold_next = 1'b0;
  end

  always_ff @(posedge core_clk)
    abort_hold <= abort_hold_next;

  always_ff @(posedge core_clk)
    if (reset_core) begin
      abort_release  <= 1'b0;
      abort_ext_seen <= 1'b0;
    end else if (pass_abort) begin
      abort_release  <= 1'b0;
      abort_ext_seen <= ext_rst_core;
    end else if (abort_hold) begin
      if (ext_rst_core)
        abort_ext_seen <= 1'b1;
      if (abort_ext_seen && !ext_rst_core && mover_stop_ack_core)
        abort_release <= 1'b1;
    end else if (abort_release && !mover_stop_ack_core && pass_cmd_space && results_drained) begin
      abort_release <= 1'b0;
    end

  // The acknowledgement is registered on the same edge as the mover's own
  // copy of its hold, so once it is seen the mover writes no lane word.
  alz_sync mover_stop_sync (
    .clk(sdram_clk), .rst(1'b0), .async_in(abort_hold), .sync_out(mover_stop_sdram)
  );

  always_ff @(posedge sdram_clk)
    mover_stop_ack <= mover_stop_sdram;

  alz_sync mover_stop_ack_sync (
    .clk(core_clk), .rst(1'b0), .async_in(mover_stop_ack), .sync_out(mover_stop_ack_core)
  );

  // --------------------------------------------------------------------------
  // Bridge and its FIFOs
  // --------------------------------------------------------------------------
  logic        bridge_rx_valid;
  logic        bridge_rx_ready;
  logic [32:0] bridge_rx_data;
  logic        bridge_tx_valid;
  logic        bridge_tx_ready;
  logic [31:0] bridge_tx_data;
  logic        host_rx_valid;
  logic        host_rx_ready;
  logic [32:0] host_rx_data;
  logic        host_tx_valid;
  logic        host_tx_ready;
  logic [31:0] host_tx_data;
  logic        host_tx_last;
  logic        link_reset;

  alz_bridge bridge (
    .clk      (bridge_clk),
    .rst      (bridge_rst),
    .data_out (bridge_data_out),
    .data_oe  (bridge_data_oe),
    .be_out   (bridge_be_out),
    .wr_n     (bridge_wr_n),
    .rd_n     (bridge_rd_n),
    .oe_n     (bridge_oe_n),
    .data_in  (bridge_data_in),
    .be_in    (bridge_be_in),
    .txe_n    (bridge_txe_n),
    .rxf_n    (bridge_rxf_n),
    .rx_valid (bridge_rx_valid),
    .rx_ready (bridge_rx_ready),
    .rx_data  (bridge_rx_data),
    .tx_valid (bridge_tx_valid),
    .tx_ready (bridge_tx_ready),
    .tx_data  (bridge_tx_data)
  );

  // The core ends of both FIFOs take the host's link_reset, which is the
  // core reset except in a SOFT_RESET, so that no queued word is lost then
  alz_async_fifo #(.WIDTH(33), .DEPTH_LOG2(9), .OUTPUT_REG(1'b1)) receive_fifo (
    .wr_clk(bridge_clk), .wr_rst(bridge_rst),
    .wr_valid(bridge_rx_valid), .wr_data(bridge_rx_data), .wr_ready(bridge_rx_ready), .wr_level(),
    .rd_clk(core_clk), .rd_rst(link_reset),
    .rd_valid(host_rx_valid), .rd_data(host_rx_data), .rd_ready(host_rx_ready)
  );

  alz_async_fifo #(.WIDTH(32), .DEPTH_LOG2(9)) transmit_fifo (
    .wr_clk(core_clk), .wr_rst(link_reset),
    .wr_valid(host_tx_valid), .wr_data(host_tx_data), .wr_ready(host_tx_ready), .wr_level(),
    .rd_clk(bridge_clk), .rd_rst(bridge_rst),
    .rd_valid(bridge_tx_valid), .rd_data(bridge_tx_data), .rd_ready(bridge_tx_ready)
  );

  // --------------------------------------------------------------------------
  // Host: parser, registers and pass control
  // --------------------------------------------------------------------------
  search_regs_t         regs;
  logic                 pass_start;
  logic                 pass_buffer;
  logic [LEN_W-1:0]     lane0_end;
  logic [POS_W-1:0]     lane1_start;
  logic [23:0]          lane0_word_end;
  logic [22:0]          lane1_word_first;
  logic [23:0]          lane1_word_end;
  logic                 pass_freeze;

  logic                 result_valid;
  logic                 result_ready;
  logic [31:0]          result_data;
  logic                 result_last;
  logic [31:0]          results_sent;
  logic [31:0]          results_held;
  logic [31:0]          ack_point;
  logic [31:0]          results_reported;
  logic                 ack_valid;
  logic [31:0]          ack_index;
  logic                 replay;
  logic                 stop_output;

  logic                 chunk_valid;
  logic                 chunk_ready;
  logic [1:0]           chunk_kind;
  logic                 chunk_buffer;
  logic [23:0]          chunk_address;
  logic [31:0]          chunk_data;
  logic                 commit_valid;
  logic                 commit_ok_core;
  logic [23:0]          committed_a_core;
  logic [23:0]          committed_b_core;

  logic                 store_valid;
  logic                 store_ready;
  logic [8:0]           store_address;
  logic [31:0]          store_data;
  logic                 slot_valid;
  logic                 slot_ready;
  logic [SLOT_W-1:0]    slot_index;
  slot_cfg_t            slot_cfg;
  logic                 load_done;
  logic                 load_failed;
  logic                 load_shared;
  logic                 share_check;
  logic                 share_done;
  logic [SLOT_W-1:0]    load_slot_latched;
  logic [SLOTS-1:0]     slot_loaded;
  logic [2:0]           config_select;

  logic                 front_done;
  logic                 dispatch_idle;
  logic                 front_done_unit;
  logic                 dispatch_idle_unit;
  logic                 formatter_drained;
  logic                 lanes_restart;
  logic                 chunk_abort_core;
  logic                 chunk_abort_clear;
  logic [1:0][LEN_W-1:0] lane_position;
  logic [31:0]          freeze_cycles;
  logic [31:0]          pending_cycles;
  logic [31:0]          log_cycles;
  logic [31:0]          queue_cycles;
  logic [31:0]          starve_cycles;
  logic [1:0][31:0]     seeds_released;
  logic [LANES-1:0][31:0] seeds_dropped;
  logic [31:0]          extensions_issued;
  logic [31:0]          faults;

  alz_host host (
    .clk                  (core_clk),
    .rst                  (reset_host),
    .lock_rst             (core_lock_rst),
    .link_reset           (link_reset),
    .rx_valid             (host_rx_valid),
    .rx_ready             (host_rx_ready),
    .rx_data              (host_rx_data),
    .tx_valid             (host_tx_valid),
    .tx_ready             (host_tx_ready),
    .tx_data              (host_tx_data),
    .tx_last              (host_tx_last),
    .result_valid         (result_valid),
    .result_ready         (result_ready),
    .result_data          (result_data),
    .result_last          (result_last),
    .results_sent         (results_sent),
    .results_held         (results_held),
    .ack_point            (ack_point),
    .results_drained      (results_drained),
    .ack_valid            (ack_valid),
    .ack_index            (ack_index),
    .replay               (replay),
    .stop_output          (stop_output),
    .chunk_valid          (chunk_valid),
    .chunk_ready          (chunk_ready),
    .chunk_kind           (chunk_kind),
    .chunk_buffer         (chunk_buffer),
    .chunk_address        (chunk_address),
    .chunk_data           (chunk_data),
    .commit_valid         (commit_valid),
    .commit_ok            (commit_ok_core),
    .committed_a          (committed_a_core),
    .committed_b          (committed_b_core),
    .store_valid          (store_valid),
    .store_ready          (store_ready),
    .store_address        (store_address),
    .store_data           (store_data),
    .slot_valid           (slot_valid),
    .slot_ready           (slot_ready),
    .slot_index           (slot_index),
    .slot_cfg             (slot_cfg),
    .slot_done            (load_done),
    .slot_done_index      (load_slot_latched),
    .slot_loaded          (!load_failed),
    .slot_failed          (load_failed),
    .slot_select          (config_select),
    .slots_loaded         (slot_loaded),
    .slot_share_check     (share_check),
    .slot_share_done      (share_done),
    .slot_shared          (load_shared),
    .search_regs          (regs),
    .pass_start           (pass_start),
    .pass_buffer          (pass_buffer),
    .lane0_end            (lane0_end),
    .lane1_start          (lane1_start),
    .lane0_word_end       (lane0_word_end),
    .lane1_word_first     (lane1_word_first),
    .lane1_word_end       (lane1_word_end),
    .pass_freeze          (pass_freeze),
    .pass_abort           (pass_abort),
    .abort_busy           (abort_hold || abort_release),
    .front_done           (front_done),
    .dispatch_idle        (dispatch_idle),
    .lane0_position       (lane_position[0]),
    .lane1_position       (lane_position[1]),
    .freeze_cycles        (freeze_cycles),
    .seeds_lane0          (seeds_released[0]),
    .seeds_lane1          (seeds_released[1]),
    .extensions_issued    (extensions_issued),
    .seeds_dropped        (seeds_dropped[0] + seeds_dropped[1]),
    .results_reported     (results_reported),
    .stall_cycles         ({starve_cycles, queue_cycles, log_cycles, pending_cycles}),
    .faults               (faults),
    .bridge_down          (bridge_down_core),
    .core_in_reset        (1'b0),
    .ext_in_reset         (ext_rst_core),
    .sdram_in_reset       (sdram_rst_core),
    .soft_reset_request   (soft_pulse),
    .ext_reset_request    (ext_pulse),
    .sdram_reset_request  (sdram_pulse),
    .bridge_reset_request (bridge_pulse),
    .lanes_restart        (lanes_restart),
    .chunk_abort          (chunk_abort_core),
    .chunk_abort_clear    (chunk_abort_clear)
  );

  // --------------------------------------------------------------------------
  // Pass start tree
  // --------------------------------------------------------------------------
  // The root feeds one copy per unit, and alz_front makes its own copies from
  // the root, so every load of the start acts two cycles after pass_start.
  logic start_root;
  logic start_dispatch;
  logic start_formatter;
  logic start_mover;

  (* keep *) always_ff @(posedge core_clk)
    start_root <= !reset_core && pass_start;

  (* keep *) always_ff @(posedge core_clk)
    start_dispatch <= !reset_core && start_root;

  (* keep *) always_ff @(posedge core_clk)
    start_formatter <= !reset_core && start_root;

  (* keep *) always_ff @(posedge core_clk)
    start_mover <= !reset_core && start_root;

  // --------------------------------------------------------------------------
  // Query loader
  // --------------------------------------------------------------------------
  logic                 copy_valid;
  logic                 copy_ready;
  logic [8:0]           copy_address;
  logic [31:0]          copy_data;
  logic                 table_write;
  logic [SLOT_W-1:0]    table_slot;
  logic [9:0]           table_address;
  logic [53:0]          table_row;
  logic                 config_write;
  logic [2:0][QPOS_W-1:0] config_third;
  logic                 copies_busy;
  logic                 next_write;
  logic [SLOT_W-1:0]    next_slot;
  logic [QPOS_W-1:0]    next_position;
  logic [QPOS_W-1:0]    next_entry;
  logic                 prior_write;
  logic [QPOS_W-1:0]    prior_position;
  logic [1:0]           prior_base;

  // The host and the dispatcher each take their own copy of the slot being
  // built, so that neither net crosses the die. The loader's status bits
  // for the slot equal its build outcome in the cycle of load_done, which
  // is the only cycle in which the host reads them.
  logic [SLOT_W-1:0] cfg_slot_latched;
  slot_cfg_t         cfg_latched;

  (* keep *) always_ff @(posedge core_clk)
    if (slot_valid && slot_ready)
      load_slot_latched <= slot_index;

  (* keep *) always_ff @(posedge core_clk)
    if (slot_valid && slot_ready) begin
      cfg_slot_latched <= slot_index;
      cfg_latched      <= slot_cfg;
    end

  // The dispatcher keeps its own copy of each slot's configuration, written
  // when the loader has finished the slot
  logic slot_cfg_write;

  always_ff @(posedge core_clk)
    if (reset_loader)
      slot_cfg_write <= 1'b0;
    else
      slot_cfg_write <= load_done;

  alz_loader loader (
    .clk           (core_clk),
    .rst           (reset_loader),
    .store_valid   (store_valid),
    .store_address (store_address),
    .store_data    (store_data),
    .store_ready   (store_ready),
    .copy_valid    (copy_valid),
    .copy_address  (copy_address),
    .copy_data     (copy_data),
    .copy_ready    (copy_ready),
    .load_valid    (slot_valid),
    .load_slot     (slot_index),
    .load_config   (slot_cfg),
    .load_ready    (slot_ready),
    .load_done     (load_done),
    .load_failed   (load_failed),
    .share_check   (share_check),
    .share_done    (share_done),
    .load_shared   (load_shared),
    .table_write   (table_write),
    .table_slot    (table_slot),
    .table_address (table_address),
    .table_row     (table_row),
    .config_write  (config_write),
    .config_select (config_select),
    .config_third  (config_third),
    .next_write    (next_write),
    .next_slot     (next_slot),
    .next_position (next_position),
    .next_entry    (next_entry),
    .prior_write   (prior_write),
    .prior_position(prior_position),
    .prior_base    (prior_base),
    .slot_loaded   (slot_loaded),
    .slot_failed   (),
    .slot_select   (),
    .slot_config   (),
    .ext_reset     (ext_rst_core),
    .copies_busy   (copies_busy)
  );

  // --------------------------------------------------------------------------
  // Lane FIFOs from the chunk mover
  // --------------------------------------------------------------------------
  logic [1:0]                       lane_fill_valid;
  logic [1:0][31:0]                 lane_fill_data;
  logic [1:0][LANE_DEPTH_LOG2:0]    lane_fill_level;
  logic [1:0]                       lane_word_valid;
  logic [1:0][31:0]                 lane_word_data;
  logic [1:0]                       lane_word_ready;
  logic [1:0]                       front_word_valid;
  logic [1:0]                       front_word_ready;

  for (genvar lane = 0; lane < 2; lane++) begin : lane_fifo
    // The mover writes only while the level shows room, so the write side's
    // ready is not needed. The level is registered, and the mover's margin
    // covers its lag (design description, section 5.2).
    alz_async_fifo #(.WIDTH(32), .DEPTH_LOG2(LANE_DEPTH_LOG2), .OUTPUT_REG(1'b1), .SKID(1'b1),
                     .LEVEL_REG(1'b1)) words (
      .wr_clk(sdram_clk), .wr_rst(sdram_rst_fifos),
      .wr_valid(lane_fill_valid[lane]), .wr_data(lane_fill_data[lane]),
      .wr_ready(), .wr_level(lane_fill_level[lane]),
      .rd_clk(core_clk), .rd_rst(hold_fifos),
      .rd_valid(lane_word_valid[lane]), .rd_data(lane_word_data[lane]), .rd_ready(lane_word_ready[lane])
    );
  end

  // A frozen pass holds both lane feeds as if their FIFOs were empty, and
  // the lanes themselves through a registered copy of the state
  logic pass_hold;

  assign front_word_valid = lane_word_valid & {2{!pass_freeze}};
  assign lane_word_ready  = front_word_ready & {2{!pass_freeze}};

  always_ff @(posedge core_clk)
    pass_hold <= pass_freeze;

  // --------------------------------------------------------------------------
  // Front end
  // --------------------------------------------------------------------------
  logic [1:0]      seed_valid;
  seed_t [1:0]     seed;
  logic [1:0]      seed_ready;
  logic            front_busy;
  logic [1:0][31:0] regions;
  logic [1:0][11:0] queue_level;

  alz_front front (
    .clk            (core_clk),
    .rst            (hold_front),
    .threshold      (regs.threshold),
    .window         (regs.window),
    .lane0_end      (lane0_end),
    .lane1_start    (lane1_start),
    .chunk_len      (regs.chunk_len),
    .start          (start_root),
    .lanes_restart  (lanes_restart),
    .frozen         (pass_hold),
    .busy           (front_busy),
    .done           (front_done_unit),
    .word_valid     (front_word_valid),
    .word_data      (lane_word_data),
    .word_ready     (front_word_ready),
    .seed_valid     (seed_valid),
    .seed           (seed),
    .seed_ready     (seed_ready),
    .table_write    (table_write),
    .table_slot     (table_slot),
    .table_row      (table_address),
    .table_data     (table_row),
    .table_config   (config_write),
    .table_select   (config_select),
    .table_third    (config_third),
    .slot_enable    (slot_loaded),
    .lane_position  (lane_position),
    .freeze_cycles  (freeze_cycles),
    .pending_cycles (pending_cycles),
    .log_cycles     (log_cycles),
    .queue_cycles   (queue_cycles),
    .starve_cycles  (starve_cycles),
    .seeds_released (seeds_released),
    .regions        (regions),
    .queue_level    (queue_level)
  );

  // --------------------------------------------------------------------------
  // Dispatcher and diagonal filter
  // --------------------------------------------------------------------------
  logic            issue_valid;
  logic            issue_ready;
  ext_issue_t      issue;
  logic            report_valid;
  logic            report_ready;
  ext_report_t     report;
  logic            hsp_offer;
  logic            hsp_valid;
  logic            hsp_ready;
  hsp_t            hsp;
  logic            dispatch_clearing;
  logic [LANES-1:0][31:0] seeds_in;
  logic [LANES-1:0][31:0] expanded;
  logic [LANES-1:0][31:0] early_drops;

  alz_dispatch dispatch (
    .clk           (core_clk),
    .rst           (hold_dispatch),
    .start         (start_dispatch),
    .window        (regs.window),
    .ext_reset     (ext_rst_core),
    .clearing      (dispatch_clearing),
    .idle          (dispatch_idle_unit),
    .seed_valid    (seed_valid),
    .seed_ready    (seed_ready),
    .seed          (seed),
    .slot_cfg_write(slot_cfg_write),
    .slot_cfg_slot (cfg_slot_latched),
    .slot_cfg_data (cfg_latched),
    .next_write    (next_write),
    .next_slot     (next_slot),
    .next_position (next_position),
    .next_entry    (next_entry),
    .prior_write   (prior_write),
    .prior_position(prior_position),
    .prior_base    (prior_base),
    .issue_valid   (issue_valid),
    .issue_ready   (issue_ready),
    .issue         (issue),
    .report_valid  (report_valid),
    .report_ready  (report_ready),
    .report        (report),
    .hsp_valid     (hsp_offer),
    .hsp_ready     (hsp_ready),
    .hsp           (hsp),
    .seeds_in      (seeds_in),
    .expanded      (expanded),
    .dropped       (seeds_dropped),
    .early_drops   (early_drops),
    .suppressed    (),
    .probe_miss    (),
    .probe_extend  (),
    .probe_free_any(),
    .probe_issue_full(),
    .issued        (extensions_issued),
    .faults        (faults)
  );

  // --------------------------------------------------------------------------
  // Result formatter
  // --------------------------------------------------------------------------
  logic [31:0] full_stalls;

  // hsp_ready stays high through the formatter's clear, so the HSP is
  // withdrawn in the pass_abort cycle, the one cycle of the abort before the
  // dispatcher's hold. The dispatcher drops it, as its hold would.
  assign hsp_valid = hsp_offer && !pass_abort;

  alz_formatter formatter (
    .clk         (core_clk),
    .rst         (reset_formatter),
    .start       (start_formatter),
    .midpoint    (regs.midpoint),
    .report_lo   (regs.report_lo),
    .report_hi   (regs.report_hi),
    .report_min  (regs.report_min),
    .hsp_valid   (hsp_valid),
    .hsp_ready   (hsp_ready),
    .hsp         (hsp),
    .tx_valid    (result_valid),
    .tx_ready    (result_ready),
    .tx_data     (result_data),
    .tx_last     (result_last),
    .ack_valid   (ack_valid),
    .ack_index   (ack_index),
    .stop_output (stop_output),
    .resume      (replay),
    .abort_pass  (pass_abort || hold_formatter),
    .held        (results_held),
    .sent        (results_sent),
    .ack_point   (ack_point),
    .reported    (results_reported),
    .full_stalls (full_stalls),
    .drained     (formatter_drained)
  );

  // Pass status, registered once near the host. The units' flags cross the
  // die to the host and the abort release, which do not need them at once:
  // the pass end is not tested for sixteen cycles after a start or replay,
  // and during the abort release no result can arrive and RESUME is refused,
  // so the drained flag only rises.
  always_ff @(posedge core_clk)
    if (reset_core) begin
      front_done      <= 1'b0;
      dispatch_idle   <= 1'b0;
      results_drained <= 1'b0;
    end else begin
      front_done      <= front_done_unit;
      dispatch_idle   <= dispatch_idle_unit;
      results_drained <= formatter_drained;
    end

  // --------------------------------------------------------------------------
  // Crossings to the extension units
  // --------------------------------------------------------------------------
  logic            ext_issue_valid;
  logic            ext_issue_ready;
  ext_issue_t      ext_issue;
  logic            ext_report_valid;
  logic            ext_report_ready;
  ext_report_t     ext_report;
  logic            ext_copy_valid;
  logic            ext_copy_ready;
  logic [40:0]     ext_copy;

  // No seed is issued while the query copies are being written again after
  // an ext reset, because a unit would read stale query bases
  logic issue_fifo_ready;

  assign issue_ready = issue_fifo_ready && !copies_busy;

  alz_async_fifo #(.WIDTH($bits(ext_issue_t)), .DEPTH_LOG2(4)) issue_fifo (
    .wr_clk(core_clk), .wr_rst(reset_core | ext_rst_core),
    .wr_valid(issue_valid && !copies_busy), .wr_data(issue), .wr_ready(issue_fifo_ready), .wr_level(),
    .rd_clk(ext_clk), .rd_rst(ext_rst),
    .rd_valid(ext_issue_valid), .rd_data(ext_issue), .rd_ready(ext_issue_ready)
  );

  alz_async_fifo #(.WIDTH($bits(ext_report_t)), .DEPTH_LOG2(4)) report_fifo (
    .wr_clk(ext_clk), .wr_rst(ext_rst),
    .wr_valid(ext_report_valid), .wr_data(ext_report), .wr_ready(ext_report_ready), .wr_level(),
    .rd_clk(core_clk), .rd_rst(reset_core),
    .rd_valid(report_valid), .rd_data(report), .rd_ready(report_ready)
  );

  alz_async_fifo #(.WIDTH(41), .DEPTH_LOG2(4)) copy_fifo (
    .wr_clk(core_clk), .wr_rst(reset_loader),
    .wr_valid(copy_valid), .wr_data({copy_address, copy_data}), .wr_ready(copy_ready), .wr_level(),
    .rd_clk(ext_clk), .rd_rst(ext_rst),
    .rd_valid(ext_copy_valid), .rd_data(ext_copy), .rd_ready(ext_copy_ready)
  );

  // --------------------------------------------------------------------------
  // Extension units
  // --------------------------------------------------------------------------
  // REWARD, PENALTY, XDROP and CHUNK_LEN are written only between passes, and
  // PASS_START crosses later through the issue FIFO, so they enter ext_clk
  // without synchronizers.
  logic                 fetch_req_valid;
  logic                 fetch_req_ready;
  fetch_req_t           fetch_req;
  logic                 fetch_data_valid;
  logic                 fetch_data_ready;
  fetch_data_t          fetch_data;
  logic                 sdram_fetch_req_valid;
  logic                 sdram_fetch_req_ready;
  fetch_req_t           sdram_fetch_req;
  logic                 sdram_fetch_valid;
  fetch_data_t          sdram_fetch_data;
  logic [FETCH_DEPTH_LOG2:0] sdram_fetch_level;
  logic [EPOCH_W-1:0]   ext_epoch;

  always_ff @(posedge ext_clk)
    if (ext_rst)
      ext_epoch <= '0;
    else if (ext_issue_valid && ext_issue_ready)
      ext_epoch <= ext_issue.epoch;

  alz_ext_array extension (
    .clk              (ext_clk),
    .rst              (ext_rst),
    .reward           (regs.reward),
    .penalty          (regs.penalty),
    .xdrop            (regs.xdrop),
    .chunk_len        (regs.chunk_len),
    .epoch            (ext_epoch),
    .fetch_hold       (sdram_rst_ext),
    .issue_valid      (ext_issue_valid),
    .issue            (ext_issue),
    .issue_ready      (ext_issue_ready),
    .report_valid     (ext_report_valid),
    .report           (ext_report),
    .report_ready     (ext_report_ready),
    .fetch_req_valid  (fetch_req_valid),
    .fetch_req        (fetch_req),
    .fetch_req_ready  (fetch_req_ready),
    .fetch_data_valid (fetch_data_valid),
    .fetch_data       (fetch_data),
    .fetch_data_ready (fetch_data_ready),
    .copy_valid       (ext_copy_valid),
    .copy_address     (ext_copy[40:32]),
    .copy_data        (ext_copy[31:0]),
    .copy_ready       (ext_copy_ready),
    .probe            ()
  );

  alz_async_fifo #(.WIDTH($bits(fetch_req_t)), .DEPTH_LOG2(4)) fetch_request_fifo (
    .wr_clk(ext_clk), .wr_rst(ext_rst),
    .wr_valid(fetch_req_valid), .wr_data(fetch_req), .wr_ready(fetch_req_ready), .wr_level(),
    .rd_clk(sdram_clk), .rd_rst(sdram_rst_fetch),
    .rd_valid(sdram_fetch_req_valid), .rd_data(sdram_fetch_req), .rd_ready(sdram_fetch_req_ready)
  );

  alz_async_fifo #(.WIDTH($bits(fetch_data_t)), .DEPTH_LOG2(FETCH_DEPTH_LOG2)) fetch_data_fifo (
    .wr_clk(sdram_clk), .wr_rst(sdram_rst_fetch),
    .wr_valid(sdram_fetch_valid), .wr_data(sdram_fetch_data), .wr_ready(),
    .wr_level(sdram_fetch_level),
    .rd_clk(ext_clk), .rd_rst(ext_rst),
    .rd_valid(fetch_data_valid), .rd_data(fetch_data), .rd_ready(fetch_data_ready)
  );

  // --------------------------------------------------------------------------
  // Crossings to the SDRAM domain
  // --------------------------------------------------------------------------
  logic        pass_cmd_valid;
  logic        pass_cmd_ready;
  logic [95:0] pass_cmd;
  logic [95:0] pass_cmd_core;
  logic        host_entry_valid;
  logic        host_entry_ready;
  logic [57:0] host_entry;

  // Mover command: stop, buffer, lane 0 first word and count, lane 1 first
  // word and count
  logic [1:0]        restart_needs;
  logic [1:0][22:0]  restart_first;
  logic [1:0][23:0]  restart_count;
  logic [95:0]       restart_cmd;
  logic              restart_wait;
  logic              restart_send;

  // Restart command, from each lane's next base to its last word
  always_comb begin
    restart_needs[0] = lane_position[0] < lane0_end;
    restart_needs[1] = lane_position[1] < regs.chunk_len;
    restart_first[0] = lane_position[0][POS_W-1:4];
    restart_first[1] = lane_position[1][POS_W-1:4];
    restart_count[0] = restart_needs[0] ? lane0_word_end - {1'b0, restart_first[0]} : '0;
    restart_count[1] = restart_needs[1] ? lane1_word_end - {1'b0, restart_first[1]} : '0;
  end

  assign restart_cmd   = {1'b0, pass_buffer,
                          restart_first[0], restart_count[0],
                          restart_first[1], restart_count[1]};
  assign pass_cmd_core = restart_send ? restart_cmd
                       : {1'b0, pass_buffer,
                          23'd0, lane0_word_end,
                          lane1_word_first, lane1_word_end - {1'b0, lane1_word_first}};

  // A restart waits for room in the command FIFO. The lane positions stay
  // still meanwhile, because the lanes hold no word and their FIFOs are
  // empty. A new SDRAM reset cancels it, since RESUME then restarts again.
  assign restart_send = (lanes_restart || restart_wait) && pass_cmd_space && !start_mover;

  always_ff @(posedge core_clk)
    if (reset_core || start_mover || sdram_rst_core || abort_hold)
      restart_wait <= 1'b0;
    else
      restart_wait <= (lanes_restart || restart_wait) && !restart_send;

  alz_async_fifo #(.WIDTH(96), .DEPTH_LOG2(2)) pass_fifo (
    .wr_clk(core_clk), .wr_rst(hold_fifos),
    .wr_valid(start_mover || restart_send), .wr_data(pass_cmd_core), .wr_ready(pass_cmd_space), .wr_level(),
    .rd_clk(sdram_clk), .rd_rst(sdram_rst_fifos),
    .rd_valid(pass_cmd_valid), .rd_data(pass_cmd), .rd_ready(pass_cmd_ready)
  );

  alz_async_fifo #(.WIDTH(58), .DEPTH_LOG2(9), .OUTPUT_REG(1'b1)) host_write_fifo (
    .wr_clk(core_clk), .wr_rst(reset_host),
    .wr_valid(chunk_valid), .wr_data({chunk_kind, chunk_buffer, chunk_address[22:0], chunk_data}),
    .wr_ready(chunk_ready), .wr_level(),
    .rd_clk(sdram_clk), .rd_rst(sdram_rst_fifos),
    .rd_valid(host_entry_valid), .rd_data(host_entry), .rd_ready(host_entry_ready)
  );

  // Commit status holds still for 16 SDRAM cycles after its toggle moves, so
  // the core samples it two cycles after the synchronized toggle changes.
  logic [23:0] committed_a;
  logic [23:0] committed_b;
  logic        commit_toggle;
  logic        commit_ok;
  logic        abort_flag;
  logic        commit_toggle_core;
  logic        commit_toggle_seen;
  logic        commit_sample;

  alz_sync commit_sync (
    .clk(core_clk), .rst(reset_host), .async_in(commit_toggle), .sync_out(commit_toggle_core)
  );

  // A core reset clears the host's copy of the counts, so the status is
  // sampled once as the reset ends, whatever the toggle. A sample that meets a
  // change in flight is taken again when that change's toggle arrives.
  always_ff @(posedge core_clk)
    if (reset_core) begin
      commit_toggle_seen <= !commit_toggle_core;
      commit_sample      <= 1'b0;
      commit_valid       <= 1'b0;
    end else begin
      commit_toggle_seen <= commit_toggle_core;
      commit_sample      <= commit_toggle_core != commit_toggle_seen;
      commit_valid       <= commit_sample;
    end

  always_ff @(posedge core_clk)
    if (commit_sample) begin
      committed_a_core <= committed_a;
      committed_b_core <= committed_b;
      commit_ok_core   <= commit_ok;
    end

  // Chunk-write abort flag, a level, and its clear, a four-phase handshake.
  // The SDRAM side clears the flag only on a rising request. A core reset can
  // merely drop the request, and the SDRAM side registers are cleared only at
  // power-on, so neither domain's reset can clear a flag that was not shown.
  logic abort_clear_request;
  logic abort_clear_pending;
  logic abort_clear_sdram;
  logic abort_clear_ack;
  logic abort_clear_ack_core;
  logic abort_clear_pulse;

  alz_sync abort_flag_sync (
    .clk(core_clk), .rst(reset_host), .async_in(abort_flag), .sync_out(chunk_abort_core)
  );

  always_ff @(posedge core_clk)
    if (reset_core) begin
      abort_clear_request <= 1'b0;
      abort_clear_pending <= 1'b0;
    end else if (abort_clear_request) begin
      if (abort_clear_ack_core)
        abort_clear_request <= 1'b0;
      if (chunk_abort_clear)
        abort_clear_pending <= 1'b1;
    end else if (!abort_clear_ack_core && (abort_clear_pending || chunk_abort_clear)) begin
      abort_clear_request <= 1'b1;
      abort_clear_pending <= 1'b0;
    end else if (chunk_abort_clear) begin
      abort_clear_pending <= 1'b1;
    end

  alz_sync abort_clear_sync (
    .clk(sdram_clk), .rst(sdram_por_abort), .async_in(abort_clear_request), .sync_out(abort_clear_sdram)
  );

  always_ff @(posedge sdram_clk or posedge sdram_por_abort)
    if (sdram_por_abort)
      abort_clear_ack <= 1'b0;
    else
      abort_clear_ack <= abort_clear_sdram;

  assign abort_clear_pulse = abort_clear_sdram && !abort_clear_ack;

  alz_sync abort_clear_ack_sync (
    .clk(core_clk), .rst(1'b0), .async_in(abort_clear_ack), .sync_out(abort_clear_ack_core)
  );

  // --------------------------------------------------------------------------
  // SDRAM controller and chunk mover
  // --------------------------------------------------------------------------
  logic sdram_ready;

  alz_sdram #(
    .LANE_DEPTH_LOG2  (LANE_DEPTH_LOG2),
    .FETCH_DEPTH_LOG2 (FETCH_DEPTH_LOG2)
  ) sdram (
    .clk             (sdram_clk),
    .por             (sdram_por),
    .rst             (sdram_rst),
    .pass_valid      (pass_cmd_valid),
    .pass_ready      (pass_cmd_ready),
    .pass_cmd        (pass_cmd),
    .core_reset      (core_rst_sdram || mover_stop_sdram),
    .lane_valid      (lane_fill_valid),
    .lane_data       (lane_fill_data),
    .lane_level      (lane_fill_level),
    .host_valid      (host_entry_valid),
    .host_entry      (host_entry),
    .host_ready      (host_entry_ready),
    .committed_a     (committed_a),
    .committed_b     (committed_b),
    .commit_toggle   (commit_toggle),
    .commit_ok       (commit_ok),
    .abort_flag      (abort_flag),
    .abort_clear     (abort_clear_pulse),
    .fetch_req_valid (sdram_fetch_req_valid),
    .fetch_req       (sdram_fetch_req),
    .fetch_req_ready (sdram_fetch_req_ready),
    .fetch_valid     (sdram_fetch_valid),
    .fetch_data      (sdram_fetch_data),
    .fetch_level     (sdram_fetch_level),
    .ready           (sdram_ready),
    .cke             (sdram_cke),
    .cs_n            (sdram_cs_n),
    .ras_n           (sdram_ras_n),
    .cas_n           (sdram_cas_n),
    .we_n            (sdram_we_n),
    .dqm             (sdram_dqm),
    .ba              (sdram_ba),
    .a               (sdram_a),
    .dq_out          (sdram_dq_out),
    .dq_oe           (sdram_dq_oe),
    .dq_in           (sdram_dq_in)
  );

endmodule
