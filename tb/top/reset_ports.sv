// ============================================================================
// reset_ports.sv    Port transfers against the resets behind them
// ============================================================================

// One ready/valid port seen at its receiving clock
module alz_port_probe #(
  parameter int PORT = 0
) (
  input  logic clk,
  input  logic valid,
  input  logic ready,
  input  logic in_reset
);

  import "DPI-C" function void alz_port_event(input int port, input int kind);

  localparam int ACCEPTED_IN_RESET = 0;
  localparam int OFFERED_IN_RESET  = 1;
  localparam int OFFERED_AFTER     = 2;
  localparam int ACCEPTED_AFTER    = 3;
  localparam int RESET_ENDED       = 4;

  logic was_in_reset = 1'b0;
  logic clocked      = 1'b0;

  // The first edge is not judged. An asynchronous reset that is already
  // high at time 0 takes effect only at that edge in simulation, so with
  // random initial values the flags before it are noise. The device starts
  // every register at its reset value from the configuration.
  always @(posedge clk) begin
    if (clocked) begin
      if (in_reset && valid && ready)
        alz_port_event(PORT, ACCEPTED_IN_RESET);
      if (in_reset && valid)
        alz_port_event(PORT, OFFERED_IN_RESET);
      if (was_in_reset && !in_reset)
        alz_port_event(PORT, RESET_ENDED);
      if (was_in_reset && !in_reset && valid) begin
        alz_port_event(PORT, OFFERED_AFTER);
        if (ready)
          alz_port_event(PORT, ACCEPTED_AFTER);
      end
    end
    clocked      <= 1'b1;
    was_in_reset <= in_reset;
  end

endmodule

// ----------------------------------------------------------------------------
// Ports of the core and its crossings
// ----------------------------------------------------------------------------
module alz_reset_ports (
  input logic        core_clk,
  input logic        ext_clk,
  input logic        sdram_clk,
  input logic        bridge_clk,

  input logic        bridge_rst,
  input logic        ext_rst,
  input logic        ext_rst_core,
  input logic        sdram_rst,
  input logic        link_reset,
  input logic        reset_core,
  input logic        reset_host,
  input logic        reset_loader,
  input logic        reset_formatter,
  input logic        hold_front,
  input logic        hold_dispatch,
  input logic        hold_fifos,
  input logic        hold_formatter,
  input logic        pass_abort,

  input logic        bridge_rx_valid,
  input logic        bridge_rx_ready,
  input logic        host_rx_valid,
  input logic        host_rx_ready,
  input logic        host_tx_valid,
  input logic        host_tx_ready,
  input logic        host_tx_last,
  input logic        bridge_tx_valid,
  input logic        bridge_tx_ready,
  input logic        result_valid,
  input logic        result_ready,
  input logic        chunk_valid,
  input logic        chunk_ready,
  input logic        host_entry_valid,
  input logic        host_entry_ready,
  input logic        store_valid,
  input logic        store_ready,
  input logic        slot_valid,
  input logic        slot_ready,
  input logic        copy_valid,
  input logic        copy_ready,
  input logic        ext_copy_valid,
  input logic        ext_copy_ready,
  input logic [1:0]  lane_fill_valid,
  input logic [1:0]  lane_fill_ready,
  input logic [1:0]  front_word_valid,
  input logic [1:0]  front_word_ready,
  input logic [1:0]  seed_valid,
  input logic [1:0]  seed_ready,
  input logic        issue_valid,
  input logic        copies_busy,
  input logic        issue_fifo_ready,
  input logic        ext_issue_valid,
  input logic        ext_issue_ready,
  input logic        ext_report_valid,
  input logic        ext_report_ready,
  input logic        report_valid,
  input logic        report_ready,
  input logic        hsp_valid,
  input logic        hsp_ready,
  input logic        fetch_req_valid,
  input logic        fetch_req_ready,
  input logic        sdram_fetch_req_valid,
  input logic        sdram_fetch_req_ready,
  input logic        sdram_fetch_valid,
  input logic        sdram_fetch_space,
  input logic        fetch_data_valid,
  input logic        fetch_data_ready,
  input logic        pass_start,
  input logic        restart_send,
  input logic        pass_cmd_space,
  input logic        pass_cmd_valid,
  input logic        pass_cmd_ready,

  input logic        bridge_rxf_n,
  input logic        bridge_rd_n,
  input logic        bridge_txe_n,
  input logic        bridge_wr_n,

  input logic        sdram_rst_core,
  input logic        commit_toggle,
  input logic        commit_toggle_seen,
  input logic        commit_sample,
  input logic        commit_valid
);

  import "DPI-C" function int alz_pass_count_preset();
  import "DPI-C" function void alz_frame_queued(input int core_in_reset);
  import "DPI-C" function void alz_transmit_word(input int side);

  // Port numbers follow the per-port reset table of the interface
  // specification and the names in reset_port_tests.cpp

  // Bridge and host
  alz_port_probe #(.PORT(0)) receive_write (
    .clk(bridge_clk), .valid(bridge_rx_valid), .ready(bridge_rx_ready), .in_reset(bridge_rst || link_reset));
  alz_port_probe #(.PORT(1)) receive_read (
    .clk(core_clk), .valid(host_rx_valid), .ready(host_rx_ready), .in_reset(reset_host));
  alz_port_probe #(.PORT(2)) transmit_write (
    .clk(core_clk), .valid(host_tx_valid), .ready(host_tx_ready), .in_reset(link_reset || bridge_rst));
  alz_port_probe #(.PORT(3)) transmit_read (
    .clk(bridge_clk), .valid(bridge_tx_valid), .ready(bridge_tx_ready), .in_reset(bridge_rst));
  alz_port_probe #(.PORT(4)) result_words (
    .clk(core_clk), .valid(result_valid), .ready(result_ready), .in_reset(reset_host));

  // Chunk writes
  alz_port_probe #(.PORT(5)) chunk_write (
    .clk(core_clk), .valid(chunk_valid), .ready(chunk_ready), .in_reset(reset_host || sdram_rst));
  alz_port_probe #(.PORT(6)) chunk_read (
    .clk(sdram_clk), .valid(host_entry_valid), .ready(host_entry_ready), .in_reset(sdram_rst));

  // Loader and query copies
  alz_port_probe #(.PORT(7)) store_words (
    .clk(core_clk), .valid(store_valid), .ready(store_ready), .in_reset(reset_loader));
  alz_port_probe #(.PORT(8)) slot_builds (
    .clk(core_clk), .valid(slot_valid), .ready(slot_ready), .in_reset(reset_loader));
  alz_port_probe #(.PORT(9)) copy_write (
    .clk(core_clk), .valid(copy_valid), .ready(copy_ready), .in_reset(reset_loader || ext_rst));
  alz_port_probe #(.PORT(10)) copy_read (
    .clk(ext_clk), .valid(ext_copy_valid), .ready(ext_copy_ready), .in_reset(ext_rst));

  // Lanes and front end
  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    alz_port_probe #(.PORT(11 + lane)) lane_write (
      .clk(sdram_clk), .valid(lane_fill_valid[lane]), .ready(lane_fill_ready[lane]),
      .in_reset(sdram_rst || hold_fifos));
    alz_port_probe #(.PORT(13 + lane)) lane_read (
      .clk(core_clk), .valid(front_word_valid[lane]), .ready(front_word_ready[lane]), .in_reset(hold_front));
    alz_port_probe #(.PORT(15 + lane)) seeds (
      .clk(core_clk), .valid(seed_valid[lane]), .ready(seed_ready[lane]), .in_reset(hold_dispatch));
  end

  // Extension units
  alz_port_probe #(.PORT(17)) issue_write (
    .clk(core_clk), .valid(issue_valid && !copies_busy), .ready(issue_fifo_ready),
    .in_reset(reset_core || ext_rst_core || ext_rst));
  alz_port_probe #(.PORT(18)) issue_read (
    .clk(ext_clk), .valid(ext_issue_valid), .ready(ext_issue_ready), .in_reset(ext_rst));
  alz_port_probe #(.PORT(19)) report_write (
    .clk(ext_clk), .valid(ext_report_valid), .ready(ext_report_ready), .in_reset(ext_rst || reset_core));
  alz_port_probe #(.PORT(20)) report_read (
    .clk(core_clk), .valid(report_valid), .ready(report_ready), .in_reset(hold_dispatch));
  alz_port_probe #(.PORT(21)) hsps (
    .clk(core_clk), .valid(hsp_valid), .ready(hsp_ready),
    .in_reset(reset_formatter || hold_formatter || pass_abort));

  // Extension fetches
  alz_port_probe #(.PORT(22)) fetch_request_write (
    .clk(ext_clk), .valid(fetch_req_valid), .ready(fetch_req_ready), .in_reset(ext_rst || sdram_rst));
  alz_port_probe #(.PORT(23)) fetch_request_read (
    .clk(sdram_clk), .valid(sdram_fetch_req_valid), .ready(sdram_fetch_req_ready), .in_reset(sdram_rst));
  alz_port_probe #(.PORT(24)) fetch_data_write (
    .clk(sdram_clk), .valid(sdram_fetch_valid), .ready(sdram_fetch_space), .in_reset(sdram_rst || ext_rst));
  alz_port_probe #(.PORT(25)) fetch_data_read (
    .clk(ext_clk), .valid(fetch_data_valid), .ready(fetch_data_ready), .in_reset(ext_rst));

  // Pass commands
  alz_port_probe #(.PORT(26)) pass_write (
    .clk(core_clk), .valid(pass_start || restart_send), .ready(pass_cmd_space), .in_reset(hold_fifos || sdram_rst));
  alz_port_probe #(.PORT(27)) pass_read (
    .clk(sdram_clk), .valid(pass_cmd_valid), .ready(pass_cmd_ready), .in_reset(sdram_rst));

  // Bridge bus, seen at the bridge module: a word waiting in the device
  // against a read strobe, and a card write against the device's room
  alz_port_probe #(.PORT(28)) bus_reads (
    .clk(bridge_clk), .valid(!bridge_rxf_n), .ready(!bridge_rd_n), .in_reset(bridge_rst));
  alz_port_probe #(.PORT(29)) bus_writes (
    .clk(bridge_clk), .valid(!bridge_wr_n), .ready(!bridge_txe_n), .in_reset(bridge_rst));

  // FIFO write ends again, against the FIFO's own hold, which ends two
  // cycles after the later of its resets
  alz_port_probe #(.PORT(30)) receive_write_hold (
    .clk(bridge_clk), .valid(bridge_rx_valid), .ready(bridge_rx_ready),
    .in_reset(alzette_top.core.receive_fifo.wr_hold));
  alz_port_probe #(.PORT(31)) transmit_write_hold (
    .clk(core_clk), .valid(host_tx_valid), .ready(host_tx_ready),
    .in_reset(alzette_top.core.transmit_fifo.wr_hold));
  alz_port_probe #(.PORT(32)) chunk_write_hold (
    .clk(core_clk), .valid(chunk_valid), .ready(chunk_ready),
    .in_reset(alzette_top.core.host_write_fifo.wr_hold));
  alz_port_probe #(.PORT(33)) copy_write_hold (
    .clk(core_clk), .valid(copy_valid), .ready(copy_ready),
    .in_reset(alzette_top.core.copy_fifo.wr_hold));
  alz_port_probe #(.PORT(34)) issue_write_hold (
    .clk(core_clk), .valid(issue_valid && !copies_busy), .ready(issue_fifo_ready),
    .in_reset(alzette_top.core.issue_fifo.wr_hold));
  alz_port_probe #(.PORT(35)) report_write_hold (
    .clk(ext_clk), .valid(ext_report_valid), .ready(ext_report_ready),
    .in_reset(alzette_top.core.report_fifo.wr_hold));
  alz_port_probe #(.PORT(36)) fetch_request_write_hold (
    .clk(ext_clk), .valid(fetch_req_valid), .ready(fetch_req_ready),
    .in_reset(alzette_top.core.fetch_request_fifo.wr_hold));
  alz_port_probe #(.PORT(37)) fetch_data_write_hold (
    .clk(sdram_clk), .valid(sdram_fetch_valid), .ready(sdram_fetch_space),
    .in_reset(alzette_top.core.fetch_data_fifo.wr_hold));
  alz_port_probe #(.PORT(38)) pass_write_hold (
    .clk(core_clk), .valid(pass_start || restart_send), .ready(pass_cmd_space),
    .in_reset(alzette_top.core.pass_fifo.wr_hold));
  for (genvar lane = 0; lane < 2; lane++) begin : g_lane_hold
    alz_port_probe #(.PORT(39 + lane)) lane_write_hold (
      .clk(sdram_clk), .valid(lane_fill_valid[lane]), .ready(lane_fill_ready[lane]),
      .in_reset(lane == 0 ? alzette_top.core.lane_fifo[0].words.wr_hold : alzette_top.core.lane_fifo[1].words.wr_hold));
  end

  // Card frames and words through the transmit FIFO
  always @(posedge core_clk) begin
    if (host_tx_valid && host_tx_ready && host_tx_last)
      alz_frame_queued(int'(reset_host));
    if (host_tx_valid && host_tx_ready)
      alz_transmit_word(0);
  end

  always @(posedge bridge_clk)
    if (bridge_tx_valid && bridge_tx_ready)
      alz_transmit_word(1);

  // --------------------------------------------------------------------------
  // Chunk-write phase at an SDRAM-domain reset
  // --------------------------------------------------------------------------
  // The place of the frame's last mark is taken at the last core edge before
  // the reset, because the reset empties the host write FIFO at once. A mark
  // written at that edge counts as in the FIFO. The
  // parser's state is taken in the first cycle in which the parser sees the
  // reset, which is the state that decides the answer.
  import "DPI-C" function void alz_sdram_reset_seen(input string parser_state, input int mark_place);

  localparam int MARK_IN_FIFO  = 1;
  localparam int MARK_IN_HEAD  = 2;
  localparam int MARK_ANSWERED = 4;

  logic sdram_rst_before  = 1'b0;
  logic sdram_seen_before = 1'b0;
  int   place_before      = 0;
  int   mark_place        = 0;

  always @(posedge core_clk) begin
    if (sdram_rst && !sdram_rst_before)
      mark_place <= place_before;
    if (sdram_rst_core && !sdram_seen_before)
      alz_sdram_reset_seen(alzette_top.core.host.p_state.name(), mark_place);
    place_before <= ((chunk_valid && chunk_ready ||
                      alzette_top.core.host_write_fifo.wr_gray != alzette_top.core.host_write_fifo.rd_gray ||
                      alzette_top.core.host_write_fifo.g_output_reg.ram_valid ||
                      alzette_top.core.host_entry_valid) ? MARK_IN_FIFO : 0) |
                    ((alzette_top.core.sdram.head_valid && alzette_top.core.sdram.head_mark) ? MARK_IN_HEAD : 0) |
                    ((commit_toggle != commit_toggle_seen || commit_sample || commit_valid) ? MARK_ANSWERED : 0);
    sdram_rst_before  <= sdram_rst;
    sdram_seen_before <= sdram_rst_core;
  end

  // --------------------------------------------------------------------------
  // Pass count preset
  // --------------------------------------------------------------------------
  // The harness asks for a count between passes. The register is forced for
  // one cycle and released, so it counts on from the preset.
  // The forced value is a variable of its own, because a force follows its
  // expression until the release.
  int          request;
  logic [15:0] preset;

  always @(posedge core_clk) begin
    request = alz_pass_count_preset();
    if (request >= 0) begin
      preset = request[15:0];
      force alzette_top.core.host.pass_count = preset;
    end else begin
      release alzette_top.core.host.pass_count;
    end
  end

endmodule

// ----------------------------------------------------------------------------
// Replay guard of the formatter
// ----------------------------------------------------------------------------
// Counts the cycles in which the guard alone holds back a completion.
module alz_guard_probe (
  input logic clk,
  input logic frame_guard,
  input logic retain_full,
  input logic hsp_valid
);

  import "DPI-C" function void alz_guard_event();

  always @(posedge clk)
    if (frame_guard && !retain_full && hsp_valid)
      alz_guard_event();

endmodule

bind alz_core alz_reset_ports reset_ports (
  .lane_fill_ready   ({lane_fifo[1].words.wr_ready, lane_fifo[0].words.wr_ready}),
  .sdram_fetch_space (fetch_data_fifo.wr_ready),
  .*
);

bind alz_formatter alz_guard_probe guard_probe (.*);
