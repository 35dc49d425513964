// ============================================================================
// tb_host_top.sv    Bridge, host FIFOs and host unit for the testbench
// ============================================================================
module tb_host_top
  import alz_pkg::*;
(
  input  logic               usb_clk,
  input  logic               bridge_rst,
  input  logic               core_clk,
  input  logic               core_rst,
  input  logic               lock_rst,

  // Pins
  output logic [31:0]        pin_data_out,
  output logic               pin_data_oe,
  output logic [3:0]         pin_be_out,
  output logic               pin_wr_n,
  output logic               pin_rd_n,
  output logic               pin_oe_n,
  input  logic [31:0]        pin_data_in,
  input  logic [3:0]         pin_be_in,
  input  logic               pin_txe_n,
  input  logic               pin_rxf_n,

  // Host unit ports
  input  logic               result_valid,
  output logic               result_ready,
  input  logic [31:0]        result_data,
  input  logic               result_last,
  input  logic [31:0]        results_sent,
  input  logic [31:0]        results_held,
  input  logic [31:0]        ack_point,
  input  logic               results_drained,
  output logic               ack_valid,
  output logic [31:0]        ack_index,
  output logic               replay,
  output logic               stop_output,
  output logic               lanes_restart,
  output logic               chunk_valid,
  input  logic               chunk_ready,
  output logic [1:0]         chunk_kind,
  output logic               chunk_buffer,
  output logic [23:0]        chunk_address,
  output logic [31:0]        chunk_data,
  input  logic               commit_valid,
  input  logic               commit_ok,
  input  logic [23:0]        committed_a,
  input  logic [23:0]        committed_b,
  input  logic               chunk_abort,
  output logic               chunk_abort_clear,
  output logic               store_valid,
  input  logic               store_ready,
  output logic [8:0]         store_address,
  output logic [31:0]        store_data,
  output logic               slot_valid,
  input  logic               slot_ready,
  output logic [SLOT_W-1:0]  slot_index,
  output logic [47:0]        slot_cfg,
  input  logic               slot_done,
  input  logic [SLOT_W-1:0]  slot_done_index,
  input  logic               slot_loaded,
  input  logic               slot_failed,
  input  logic [2:0]         slot_select,
  input  logic [SLOTS-1:0]   slots_loaded,
  output logic [$bits(search_regs_t)-1:0] search_regs,
  output logic               pass_start,
  output logic               pass_buffer,
  output logic [LEN_W-1:0]   lane0_end,
  output logic [POS_W-1:0]   lane1_start,
  output logic [23:0]        lane0_word_end,
  output logic [22:0]        lane1_word_first,
  output logic [23:0]        lane1_word_end,
  output logic               pass_freeze,
  output logic               pass_abort,
  input  logic               abort_busy,
  input  logic               front_done,
  input  logic               dispatch_idle,
  input  logic [LEN_W-1:0]   lane0_position,
  input  logic [LEN_W-1:0]   lane1_position,
  input  logic [31:0]        freeze_cycles,
  input  logic [31:0]        seeds_lane0,
  input  logic [31:0]        seeds_lane1,
  input  logic [31:0]        extensions_issued,
  input  logic [31:0]        seeds_dropped,
  input  logic [31:0]        results_reported,
  input  logic [127:0]       stall_cycles,
  input  logic [31:0]        faults,
  input  logic               core_in_reset,
  input  logic               ext_in_reset,
  input  logic               sdram_in_reset,
  output logic               soft_reset_request,
  output logic               ext_reset_request,
  output logic               sdram_reset_request,
  output logic               bridge_reset_request,
  output logic               bridge_down,
  output logic               link_reset
);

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
  slot_cfg_t   slot_cfg_record;
  search_regs_t search_regs_record;
  logic [9:0]  rx_level;
  logic [9:0]  tx_level;

  assign slot_cfg    = slot_cfg_record;
  assign search_regs = search_regs_record;

  tb_bridge_pads pads (
    .usb_clk, .bridge_rst,
    .pin_data_out, .pin_data_oe, .pin_be_out, .pin_wr_n, .pin_rd_n, .pin_oe_n,
    .pin_data_in, .pin_be_in, .pin_txe_n, .pin_rxf_n,
    .rx_valid(bridge_rx_valid), .rx_ready(bridge_rx_ready), .rx_data(bridge_rx_data),
    .tx_valid(bridge_tx_valid), .tx_ready(bridge_tx_ready), .tx_data(bridge_tx_data)
  );

  // Bridge domain state seen from the core clock
  alz_reset_sync #(.STAGES(2)) down_sync (.clk(core_clk), .arst(bridge_rst), .rst(bridge_down));

  // The core ends take the host's link_reset, as in alz_core
  alz_async_fifo #(.WIDTH(33), .DEPTH_LOG2(9)) rx_fifo (
    .wr_clk(usb_clk), .wr_rst(bridge_rst),
    .wr_valid(bridge_rx_valid), .wr_data(bridge_rx_data), .wr_ready(bridge_rx_ready),
    .wr_level(rx_level),
    .rd_clk(core_clk), .rd_rst(link_reset),
    .rd_valid(host_rx_valid), .rd_data(host_rx_data), .rd_ready(host_rx_ready)
  );

  alz_async_fifo #(.WIDTH(32), .DEPTH_LOG2(9)) tx_fifo (
    .wr_clk(core_clk), .wr_rst(link_reset),
    .wr_valid(host_tx_valid), .wr_data(host_tx_data), .wr_ready(host_tx_ready),
    .wr_level(tx_level),
    .rd_clk(usb_clk), .rd_rst(bridge_rst),
    .rd_valid(bridge_tx_valid), .rd_data(bridge_tx_data), .rd_ready(bridge_tx_ready)
  );

  alz_host #(.CYCLES_PER_US(100)) host (
    .clk(core_clk), .rst(core_rst), .lock_rst,
    .rx_valid(host_rx_valid), .rx_ready(host_rx_ready), .rx_data(host_rx_data),
    .tx_valid(host_tx_valid), .tx_ready(host_tx_ready), .tx_data(host_tx_data),
    .tx_last(host_tx_last),
    .result_valid, .result_ready, .result_data, .result_last,
    .results_sent, .results_held, .ack_point, .results_drained,
    .ack_valid, .ack_index, .replay, .stop_output, .lanes_restart,
    .chunk_valid, .chunk_ready, .chunk_kind, .chunk_buffer, .chunk_address, .chunk_data,
    .commit_valid, .commit_ok, .committed_a, .committed_b, .chunk_abort, .chunk_abort_clear,
    .store_valid, .store_ready, .store_address, .store_data,
    .slot_valid, .slot_ready, .slot_index, .slot_cfg(slot_cfg_record),
    .slot_done, .slot_done_index, .slot_loaded, .slot_failed, .slot_select, .slots_loaded,
    .slot_share_check(), .slot_share_done(1'b1), .slot_shared(1'b0),
    .search_regs(search_regs_record),
    .pass_start, .pass_buffer, .lane0_end, .lane1_start,
    .lane0_word_end, .lane1_word_first, .lane1_word_end,
    .pass_freeze, .pass_abort, .abort_busy, .front_done, .dispatch_idle,
    .lane0_position, .lane1_position, .freeze_cycles, .seeds_lane0, .seeds_lane1,
    .extensions_issued, .seeds_dropped, .results_reported, .stall_cycles, .faults,
    .bridge_down, .core_in_reset, .ext_in_reset, .sdram_in_reset,
    .soft_reset_request, .ext_reset_request, .sdram_reset_request, .bridge_reset_request,
    .link_reset
  );

  // End of frame is not carried by the transmit FIFO
  logic unused;
  assign unused = ^{host_tx_last, rx_level, tx_level};

endmodule
