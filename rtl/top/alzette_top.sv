// ============================================================================
// alzette_top.sv    Card top level, pads and I/O registers
// ============================================================================
module alzette_top (
  input  logic        osc_clk_i,

  input  logic        usb_clk_i,
  inout  wire  [31:0] usb_data_io,
  inout  wire  [3:0]  usb_be_io,
  input  logic        usb_txe_n_i,
  input  logic        usb_rxf_n_i,
  output logic        usb_wr_n_o,
  output logic        usb_rd_n_o,
  output logic        usb_oe_n_o,
  output logic        usb_reset_n_o,
  inout  wire         usb_wakeup_n_io,
  inout  wire  [1:0]  usb_gpio_io,

  output logic        sdram_clk_o,
  output logic        sdram_cke_o,
  output logic        sdram_cs_n_o,
  output logic        sdram_ras_n_o,
  output logic        sdram_cas_n_o,
  output logic        sdram_we_n_o,
  output logic [3:0]  sdram_dqm_o,
  output logic [1:0]  sdram_ba_o,
  output logic [12:0] sdram_a_o,
  inout  wire  [31:0] sdram_dq_io
);

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------
  logic core_clk;
  logic ext_clk;
  logic sdram_clk;
  logic sdram_capture_clk;
  logic core_rst;
  logic core_lock_rst;
  logic ext_rst;
  logic sdram_rst;
  logic sdram_por;
  logic bridge_rst;
  logic bridge_lost;
  logic bridge_clk;
  logic soft_reset_req;
  logic ext_reset_req;
  logic sdram_reset_req;
  logic bridge_reset_req;

  alz_clocks clocks (
    .osc_clk               (osc_clk_i),
    .bridge_pin_clk        (usb_clk_i),
    .core_clk              (core_clk),
    .ext_clk               (ext_clk),
    .sdram_clk             (sdram_clk),
    .sdram_capture_clk     (sdram_capture_clk),
    .bridge_clk            (bridge_clk),
    .soft_reset_req        (soft_reset_req),
    .ext_reset_req         (ext_reset_req),
    .sdram_reset_req       (sdram_reset_req),
    .bridge_reset_req      (bridge_reset_req),
    .core_rst              (core_rst),
    .core_lock_rst         (core_lock_rst),
    .ext_rst               (ext_rst),
    .sdram_rst             (sdram_rst),
    .sdram_por             (sdram_por),
    .bridge_rst            (bridge_rst),
    .bridge_lost           (bridge_lost),
    .bridge_device_reset_n (usb_reset_n_o)
  );

  // --------------------------------------------------------------------------
  // Bridge pads
  // --------------------------------------------------------------------------
  (* syn_useioff *) logic [31:0] bridge_data_in;
  (* syn_useioff *) logic [3:0]  bridge_be_in;
  (* syn_useioff *) logic        bridge_txe_n;
  (* syn_useioff *) logic        bridge_rxf_n;
  (* syn_useioff *) logic [31:0] bridge_data_out_q;
  (* syn_useioff *) logic [3:0]  bridge_be_out_q;
  (* syn_useioff *) logic        bridge_wr_n_q = 1'b1;
  (* syn_useioff *) logic        bridge_rd_n_q = 1'b1;
  (* syn_useioff *) logic        bridge_oe_n_q = 1'b1;
  logic [35:0] bridge_drive_q = '0;
  logic [31:0] bridge_data_out;
  logic [3:0]  bridge_be_out;
  logic        bridge_data_oe;
  logic        bridge_wr_n;
  logic        bridge_rd_n;
  logic        bridge_oe_n;

  always_ff @(posedge bridge_clk) begin
    bridge_data_in    <= usb_data_io;
    bridge_be_in      <= usb_be_io;
    bridge_txe_n      <= usb_txe_n_i;
    bridge_rxf_n      <= usb_rxf_n_i;
    bridge_data_out_q <= bridge_data_out;
    bridge_be_out_q   <= bridge_be_out;
  end

  // Strobes and drivers are off from configuration and through every bridge
  // reset, which may come while the bridge clock is stopped
  always_ff @(posedge bridge_clk or posedge bridge_rst)
    if (bridge_rst) begin
      bridge_drive_q <= '0;
      bridge_wr_n_q  <= 1'b1;
      bridge_rd_n_q  <= 1'b1;
      bridge_oe_n_q  <= 1'b1;
    end else begin
      bridge_drive_q <= {36{bridge_data_oe}};
      bridge_wr_n_q  <= bridge_wr_n;
      bridge_rd_n_q  <= bridge_rd_n;
      bridge_oe_n_q  <= bridge_oe_n;
    end

  // The drive enables are kept active high so that the only inverter between
  // the register and the buffer's T input is the one the placer adds per pad.
  for (genvar bit_index = 0; bit_index < 32; bit_index++) begin : usb_data_pad
    assign usb_data_io[bit_index] = bridge_drive_q[bit_index] ? bridge_data_out_q[bit_index] : 1'bz;
  end

  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : usb_be_pad
    assign usb_be_io[bit_index] = bridge_drive_q[32 + bit_index] ? bridge_be_out_q[bit_index] : 1'bz;
  end
  assign usb_wr_n_o      = bridge_wr_n_q;
  assign usb_rd_n_o      = bridge_rd_n_q;
  assign usb_oe_n_o      = bridge_oe_n_q;
  assign usb_wakeup_n_io = 1'b1;
  assign usb_gpio_io     = 'z;

  // --------------------------------------------------------------------------
  // SDRAM pads
  // --------------------------------------------------------------------------
  // The SDRAM clock leaves inverted through an output DDR cell, so the
  // device samples the registered commands half a cycle after they leave and
  // both share the same pad delay.
  ODDRX1F sdram_clock_ddr (
    .SCLK(sdram_clk), .RST(1'b0), .D0(1'b0), .D1(1'b1), .Q(sdram_clk_o)
  );


  logic [31:0] sdram_dq_in;
  (* syn_useioff *) logic [31:0] sdram_dq_out_q;
  (* syn_useioff *) logic        sdram_cke_q = 1'b0;
  (* syn_useioff *) logic        sdram_cs_n_q = 1'b1;
  (* syn_useioff *) logic        sdram_ras_n_q = 1'b1;
  (* syn_useioff *) logic        sdram_cas_n_q = 1'b1;
  (* syn_useioff *) logic        sdram_we_n_q = 1'b1;
  (* syn_useioff *) logic [1:0]  sdram_ba_q;
  (* syn_useioff *) logic [12:0] sdram_a_q;
  logic [31:0] sdram_dq_drive_q = '0;
  logic [31:0] sdram_dq_out;
  logic        sdram_dq_oe;
  logic        sdram_cke;
  logic        sdram_cs_n;
  logic        sdram_ras_n;
  logic        sdram_cas_n;
  logic        sdram_we_n;
  logic [3:0]  sdram_dqm;
  logic [1:0]  sdram_ba;
  logic [12:0] sdram_a;

  // Read data is captured in fabric registers on the phase-shifted clock,
  // because an I/O cell has one clock and the DQ output registers use
  // sdram_clk. The drive enables are fabric registers as well, because the
  // placer packs a register into the tristate path only behind an explicit
  // I/O buffer, never behind an inferred one.
  always_ff @(posedge sdram_capture_clk)
    sdram_dq_in <= sdram_dq_io;

  always_ff @(posedge sdram_clk) begin
    sdram_dq_out_q   <= sdram_dq_out;
    sdram_dq_drive_q <= {32{sdram_dq_oe}};
    sdram_cke_q      <= sdram_cke;
    sdram_cs_n_q     <= sdram_cs_n;
    sdram_ras_n_q    <= sdram_ras_n;
    sdram_cas_n_q    <= sdram_cas_n;
    sdram_we_n_q     <= sdram_we_n;
    sdram_ba_q       <= sdram_ba;
    sdram_a_q        <= sdram_a;
  end

  // The four byte masks carry one value, so their output registers are DDR
  // cells fed the same bit on both edges, kept apart, because four equal
  // registers would be merged into one that no pad can hold.
  for (genvar byte_index = 0; byte_index < 4; byte_index++) begin : sdram_dqm_pad
    (* keep *)
    ODDRX1F mask_ddr (
      .SCLK(sdram_clk), .RST(1'b0), .D0(sdram_dqm[byte_index]), .D1(sdram_dqm[byte_index]),
      .Q(sdram_dqm_o[byte_index])
    );
  end

  for (genvar bit_index = 0; bit_index < 32; bit_index++) begin : sdram_dq_pad
    assign sdram_dq_io[bit_index] = sdram_dq_drive_q[bit_index] ? sdram_dq_out_q[bit_index] : 1'bz;
  end
  assign sdram_cke_o   = sdram_cke_q;
  assign sdram_cs_n_o  = sdram_cs_n_q;
  assign sdram_ras_n_o = sdram_ras_n_q;
  assign sdram_cas_n_o = sdram_cas_n_q;
  assign sdram_we_n_o  = sdram_we_n_q;
  assign sdram_ba_o    = sdram_ba_q;
  assign sdram_a_o     = sdram_a_q;

  // --------------------------------------------------------------------------
  // Core
  // --------------------------------------------------------------------------
  alz_core core (
    .core_clk          (core_clk),
    .ext_clk           (ext_clk),
    .sdram_clk         (sdram_clk),
    .bridge_clk        (bridge_clk),
    .core_rst          (core_rst),
    .core_lock_rst     (core_lock_rst),
    .ext_rst           (ext_rst),
    .sdram_rst         (sdram_rst),
    .sdram_por         (sdram_por),
    .bridge_rst        (bridge_rst),
    .bridge_lost       (bridge_lost),
    .soft_reset_req    (soft_reset_req),
    .ext_reset_req     (ext_reset_req),
    .sdram_reset_req   (sdram_reset_req),
    .bridge_reset_req  (bridge_reset_req),

    .bridge_data_in    (bridge_data_in),
    .bridge_be_in      (bridge_be_in),
    .bridge_txe_n      (bridge_txe_n),
    .bridge_rxf_n      (bridge_rxf_n),
    .bridge_data_out   (bridge_data_out),
    .bridge_be_out     (bridge_be_out),
    .bridge_data_oe    (bridge_data_oe),
    .bridge_wr_n       (bridge_wr_n),
    .bridge_rd_n       (bridge_rd_n),
    .bridge_oe_n       (bridge_oe_n),

    .sdram_dq_in       (sdram_dq_in),
    .sdram_dq_out      (sdram_dq_out),
    .sdram_dq_oe       (sdram_dq_oe),
    .sdram_cke         (sdram_cke),
    .sdram_cs_n        (sdram_cs_n),
    .sdram_ras_n       (sdram_ras_n),
    .sdram_cas_n       (sdram_cas_n),
    .sdram_we_n        (sdram_we_n),
    .sdram_dqm         (sdram_dqm),
    .sdram_ba          (sdram_ba),
    .sdram_a           (sdram_a)
  );

endmodule
