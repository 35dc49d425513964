// ============================================================================
// tb_sdram.sv    alz_sdram with its core-side FIFOs for Verilator
// ============================================================================
module tb_sdram
  import alz_pkg::*;
#(
  parameter int LANE_DEPTH_LOG2  = 5,
  parameter int FETCH_DEPTH_LOG2 = 5,
  parameter int T_RCD            = 3,
  parameter int POWERUP_CYCLES   = 26667,
  parameter int REFRESH_CYCLES   = 1000
) (
  input  logic                     sdram_clk,
  input  logic                     core_clk,
  input  logic                     por_async,
  input  logic                     sdram_reset_async,
  input  logic                     core_reset_async,

  // Core side
  input  logic                     pass_valid,
  input  logic [95:0]              pass_cmd,
  output logic                     pass_ready,
  output logic [1:0]               lane_valid,
  output logic [1:0][31:0]         lane_data,
  input  logic [1:0]               lane_ready,
  input  logic                     host_valid,
  input  logic [57:0]              host_entry,
  output logic                     host_ready,
  input  logic                     fetch_req_valid,
  input  logic [25:0]              fetch_req,
  output logic                     fetch_req_ready,
  output logic                     fetch_valid,
  output logic [40:0]              fetch_data,
  input  logic                     fetch_ready,
  input  logic                     abort_clear,

  // SDRAM domain status
  output logic [23:0]              committed_a,
  output logic [23:0]              committed_b,
  output logic                     commit_toggle,
  output logic                     commit_ok,
  output logic                     abort_flag,
  output logic                     sdram_ready,
  output logic                     lost,
  output logic                     sdram_rst,
  output logic                     core_rst,

  // Device side
  output logic                     cke,
  output logic                     cs_n,
  output logic                     ras_n,
  output logic                     cas_n,
  output logic                     we_n,
  output logic [3:0]               dqm,
  output logic [1:0]               ba,
  output logic [12:0]              a,
  output logic [31:0]              dq_out,
  output logic                     dq_oe,
  input  logic [31:0]              dq_in
);

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------
  logic por;
  logic core_reset_at_sdram;

  alz_reset_sync por_sync   (.clk(sdram_clk), .arst(por_async), .rst(por));
  alz_reset_sync sdram_sync (.clk(sdram_clk), .arst(por_async | sdram_reset_async), .rst(sdram_rst));
  alz_reset_sync core_sync  (.clk(core_clk), .arst(por_async | core_reset_async), .rst(core_rst));
  alz_sync #(.INIT(1'b1)) core_level (
    .clk(sdram_clk), .rst(1'b0), .async_in(core_rst), .sync_out(core_reset_at_sdram)
  );

  // --------------------------------------------------------------------------
  // Crossings
  // --------------------------------------------------------------------------
  logic                           pass_in_valid;
  logic [95:0]                    pass_in;
  logic                           pass_in_ready;
  logic [1:0]                     lane_in_valid;
  logic [1:0][31:0]               lane_in;
  logic [1:0]                     lane_in_ready;
  logic [1:0][LANE_DEPTH_LOG2:0]  lane_level;
  logic                           host_in_valid;
  logic [57:0]                    host_in;
  logic                           host_in_ready;
  logic                           fetch_in_valid;
  fetch_req_t                     fetch_in;
  logic                           fetch_in_ready;
  logic                           fetch_out_valid;
  fetch_data_t                    fetch_out;
  logic                           fetch_out_ready;
  logic [FETCH_DEPTH_LOG2:0]      fetch_level;

  /* verilator lint_off PINCONNECTEMPTY */
  alz_async_fifo #(.WIDTH(96), .DEPTH_LOG2(2)) pass_fifo (
    .wr_clk(core_clk), .wr_rst(core_rst), .wr_valid(pass_valid), .wr_data(pass_cmd),
    .wr_ready(pass_ready), .wr_level(),
    .rd_clk(sdram_clk), .rd_rst(sdram_rst), .rd_valid(pass_in_valid), .rd_data(pass_in),
    .rd_ready(pass_in_ready)
  );

  for (genvar l = 0; l < 2; l++) begin : g_lane
    alz_async_fifo #(.WIDTH(32), .DEPTH_LOG2(LANE_DEPTH_LOG2), .OUTPUT_REG(1'b1), .SKID(1'b1),
                     .LEVEL_REG(1'b1)) lane_fifo (
      .wr_clk(sdram_clk), .wr_rst(sdram_rst), .wr_valid(lane_in_valid[l]), .wr_data(lane_in[l]),
      .wr_ready(lane_in_ready[l]), .wr_level(lane_level[l]),
      .rd_clk(core_clk), .rd_rst(core_rst), .rd_valid(lane_valid[l]), .rd_data(lane_data[l]),
      .rd_ready(lane_ready[l])
    );
  end

  alz_async_fifo #(.WIDTH(58), .DEPTH_LOG2(4)) host_fifo (
    .wr_clk(core_clk), .wr_rst(core_rst), .wr_valid(host_valid), .wr_data(host_entry),
    .wr_ready(host_ready), .wr_level(),
    .rd_clk(sdram_clk), .rd_rst(sdram_rst), .rd_valid(host_in_valid), .rd_data(host_in),
    .rd_ready(host_in_ready)
  );

  alz_async_fifo #(.WIDTH($bits(fetch_req_t)), .DEPTH_LOG2(2)) fetch_req_fifo (
    .wr_clk(core_clk), .wr_rst(core_rst), .wr_valid(fetch_req_valid), .wr_data(fetch_req),
    .wr_ready(fetch_req_ready), .wr_level(),
    .rd_clk(sdram_clk), .rd_rst(sdram_rst), .rd_valid(fetch_in_valid), .rd_data(fetch_in),
    .rd_ready(fetch_in_ready)
  );

  alz_async_fifo #(.WIDTH($bits(fetch_data_t)), .DEPTH_LOG2(FETCH_DEPTH_LOG2)) fetch_data_fifo (
    .wr_clk(sdram_clk), .wr_rst(sdram_rst), .wr_valid(fetch_out_valid), .wr_data(fetch_out),
    .wr_ready(fetch_out_ready), .wr_level(fetch_level),
    .rd_clk(core_clk), .rd_rst(core_rst), .rd_valid(fetch_valid), .rd_data(fetch_data),
    .rd_ready(fetch_ready)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Room is reserved from the FIFO level, so a beat meets a full FIFO only
  // while one of its ends is in reset
  assign lost = |(lane_in_valid & ~lane_in_ready) || fetch_out_valid && !fetch_out_ready;

  // --------------------------------------------------------------------------
  // Unit under test
  // --------------------------------------------------------------------------
  alz_sdram #(
    .LANE_DEPTH_LOG2  (LANE_DEPTH_LOG2),
    .FETCH_DEPTH_LOG2 (FETCH_DEPTH_LOG2),
    .T_RCD            (T_RCD),
    .POWERUP_CYCLES   (POWERUP_CYCLES),
    .REFRESH_CYCLES   (REFRESH_CYCLES)
  ) dut (
    .clk(sdram_clk), .por, .rst(sdram_rst),
    .pass_valid(pass_in_valid), .pass_ready(pass_in_ready), .pass_cmd(pass_in),
    .core_reset(core_reset_at_sdram),
    .lane_valid(lane_in_valid), .lane_data(lane_in), .lane_level,
    .host_valid(host_in_valid), .host_entry(host_in), .host_ready(host_in_ready),
    .committed_a, .committed_b, .commit_toggle, .commit_ok, .abort_flag, .abort_clear,
    .fetch_req_valid(fetch_in_valid), .fetch_req(fetch_in), .fetch_req_ready(fetch_in_ready),
    .fetch_valid(fetch_out_valid), .fetch_data(fetch_out), .fetch_level,
    .ready(sdram_ready),
    .cke, .cs_n, .ras_n, .cas_n, .we_n, .dqm, .ba, .a, .dq_out, .dq_oe, .dq_in
  );

endmodule
