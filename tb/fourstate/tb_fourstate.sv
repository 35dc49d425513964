// ============================================================================
// tb_fourstate.sv    Four-state power-on run of the card top level
// ============================================================================
`timescale 1ps / 1ps

module tb_fourstate;

  localparam logic [31:0] FLOAT_WORD = 32'hA5C3E187;
  localparam logic [31:0] ID_VALUE   = 32'hA1B50100;
  localparam int          IDLE_NS    = 20_000;
  localparam int          ANSWER_NS  = 50_000;
  localparam int          TAIL_NS    = 10_000;
  localparam int          LIMIT_NS   = 2_000_000;
  localparam int          PLANT_NS   = 5_000;

  // --------------------------------------------------------------------------
  // Pins
  // --------------------------------------------------------------------------
  logic        osc_clk = 1'b0;
  logic        usb_clk = 1'b0;
  wire  [31:0] usb_data;
  wire  [3:0]  usb_be;
  logic        usb_txe_n = 1'b1;
  logic        usb_rxf_n = 1'b1;
  wire         usb_wr_n;
  wire         usb_rd_n;
  wire         usb_oe_n;
  wire         usb_reset_n;
  wire         usb_wakeup_n;
  wire  [1:0]  usb_gpio;
  wire         sdram_clk_pin;
  wire         sdram_cke;
  wire         sdram_cs_n;
  wire         sdram_ras_n;
  wire         sdram_cas_n;
  wire         sdram_we_n;
  wire  [3:0]  sdram_dqm;
  wire  [1:0]  sdram_ba;
  wire  [12:0] sdram_a;
  wire  [31:0] sdram_dq;

  // Undriven buses read a fixed pattern, as on the pin-level testbench
  assign (weak0, weak1) usb_data = FLOAT_WORD;
  assign (weak0, weak1) usb_be   = 4'hF;
  assign (weak0, weak1) sdram_dq = FLOAT_WORD;

  alzette_top dut (
    .osc_clk_i       (osc_clk),
    .usb_clk_i       (usb_clk),
    .usb_data_io     (usb_data),
    .usb_be_io       (usb_be),
    .usb_txe_n_i     (usb_txe_n),
    .usb_rxf_n_i     (usb_rxf_n),
    .usb_wr_n_o      (usb_wr_n),
    .usb_rd_n_o      (usb_rd_n),
    .usb_oe_n_o      (usb_oe_n),
    .usb_reset_n_o   (usb_reset_n),
    .usb_wakeup_n_io (usb_wakeup_n),
    .usb_gpio_io     (usb_gpio),
    .sdram_clk_o     (sdram_clk_pin),
    .sdram_cke_o     (sdram_cke),
    .sdram_cs_n_o    (sdram_cs_n),
    .sdram_ras_n_o   (sdram_ras_n),
    .sdram_cas_n_o   (sdram_cas_n),
    .sdram_we_n_o    (sdram_we_n),
    .sdram_dqm_o     (sdram_dqm),
    .sdram_ba_o      (sdram_ba),
    .sdram_a_o       (sdram_a),
    .sdram_dq_io     (sdram_dq)
  );

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------
  always #20000 osc_clk = !osc_clk;

  // The bridge device stops its clock while RESET_N is low
  initial forever begin
    #5000;
    usb_clk = usb_reset_n === 1'b0 ? 1'b0 : !usb_clk;
  end

  // --------------------------------------------------------------------------
  // Bridge device
  // --------------------------------------------------------------------------
  logic [31:0] receive_words [0:15];
  int          receive_head = 0;
  int          receive_tail = 0;
  logic [31:0] card_words [0:255];
  int          card_count = 0;
  logic        device_drive = 1'b0;
  logic [31:0] device_data = 32'h0;
  int          protocol_errors = 0;

  assign usb_data = device_drive ? device_data : 32'hzzzz_zzzz;
  assign usb_be   = device_drive ? 4'hF : 4'hz;

  // Card pins are read at the edge, before the card's own registers change
  always @(posedge usb_clk)
    if (usb_reset_n === 1'b1) begin
      if (usb_wr_n === 1'b0 && usb_txe_n === 1'b0) begin
        if (card_count < 256) card_words[card_count] = usb_data;
        card_count++;
      end
      if (usb_rd_n === 1'b0 && usb_rxf_n === 1'b0) begin
        if (!device_drive) protocol_errors++;
        receive_head++;
      end
      if (usb_rd_n === 1'b0 && usb_oe_n !== 1'b0) protocol_errors++;
      if (dut.bridge_tristate_q[0] === 1'b0 && device_drive) protocol_errors++;

      device_drive <= #1000 usb_oe_n === 1'b0;
      device_data  <= #1000 receive_head < receive_tail ? receive_words[receive_head % 16] : FLOAT_WORD;
      usb_rxf_n    <= #1000 !(receive_head < receive_tail);
      usb_txe_n    <= #1000 1'b0;
    end

  task automatic send_word(input logic [31:0] word);
    receive_words[receive_tail % 16] = word;
    receive_tail++;
  endtask

  // REG_READ of one register: header, ARG, LEN, CHECK
  task automatic send_reg_read(input logic [7:0] seq, input logic [31:0] address);
    logic [31:0] header;
    header = {16'hA75B, 8'h02, seq};
    send_word(header);
    send_word(address);
    send_word(32'd0);
    send_word(32'd0 - header - address);
  endtask

  // --------------------------------------------------------------------------
  // Unknown-value checks at every clock edge after each domain's reset
  // --------------------------------------------------------------------------
  int unknown_count = 0;
  int edges_checked = 0;

  task automatic report_unknown(input string name, input logic [35:0] value, input string domain);
    unknown_count++;
    if (unknown_count <= 20)
      $display("FAIL: %s is %b at %0t ps, %s clock edge", name, value, $time, domain);
  endtask

  bit bridge_started = 1'b0;
  bit sdram_started = 1'b0;
  bit osc_started = 1'b0;

  always @(negedge dut.bridge_rst) bridge_started = 1'b1;
  always @(negedge dut.sdram_rst) sdram_started = 1'b1;
  always @(negedge dut.\clocks.osc_rst ) osc_started = 1'b1;

  // Outputs are sampled 1 ps after each edge, once the edge's updates settle
  always @(posedge dut.bridge_clk)
    if (bridge_started) begin
      #1;
      edges_checked++;
      if ($isunknown(usb_wr_n)) report_unknown("usb_wr_n_o", 36'(usb_wr_n), "bridge");
      if ($isunknown(usb_rd_n)) report_unknown("usb_rd_n_o", 36'(usb_rd_n), "bridge");
      if ($isunknown(usb_oe_n)) report_unknown("usb_oe_n_o", 36'(usb_oe_n), "bridge");
      if ($isunknown(dut.bridge_tristate_q[31:0]))
        report_unknown("usb_data_io output enables", 36'(dut.bridge_tristate_q[31:0]), "bridge");
      if ($isunknown(dut.bridge_tristate_q[35:32]))
        report_unknown("usb_be_io output enables", 36'(dut.bridge_tristate_q[35:32]), "bridge");
    end

  always @(posedge osc_clk)
    if (osc_started) begin
      #1;
      edges_checked++;
      if ($isunknown(usb_reset_n)) report_unknown("usb_reset_n_o", 36'(usb_reset_n), "osc");
    end

  // The byte masks leave through output DDR cells, so both edges count
  always @(dut.sdram_clk)
    if (sdram_started) begin
      #1;
      edges_checked++;
      if ($isunknown(sdram_clk_pin)) report_unknown("sdram_clk_o", 36'(sdram_clk_pin), "sdram");
      if ($isunknown(sdram_cke)) report_unknown("sdram_cke_o", 36'(sdram_cke), "sdram");
      if ($isunknown(sdram_cs_n)) report_unknown("sdram_cs_n_o", 36'(sdram_cs_n), "sdram");
      if ($isunknown(sdram_ras_n)) report_unknown("sdram_ras_n_o", 36'(sdram_ras_n), "sdram");
      if ($isunknown(sdram_cas_n)) report_unknown("sdram_cas_n_o", 36'(sdram_cas_n), "sdram");
      if ($isunknown(sdram_we_n)) report_unknown("sdram_we_n_o", 36'(sdram_we_n), "sdram");
      if ($isunknown(sdram_dqm)) report_unknown("sdram_dqm_o", 36'(sdram_dqm), "sdram");
      if ($isunknown(dut.sdram_dq_tristate_q))
        report_unknown("sdram_dq_io output enables", 36'(dut.sdram_dq_tristate_q), "sdram");
    end

  // --------------------------------------------------------------------------
  // Planted fault: one control output forced unknown for a moment
  // --------------------------------------------------------------------------
  // Icarus compares string variables unreliably, so the plant is told by
  // its plusarg alone.
  initial
    if ($test$plusargs("plant=")) begin
      if ($test$plusargs("plant=reset_n")) wait (osc_started);
      else if ($test$plusargs("plant=cke")) wait (sdram_started);
      else if ($test$plusargs("plant=wr_n")) wait (bridge_started);
      else $fatal(1, "unknown plant");
      #(PLANT_NS * 1000);
      $display("plant: forced unknown for %0d ns at %0t ps", PLANT_NS, $time);
      if ($test$plusargs("plant=reset_n")) force dut.usb_reset_n_o = 1'bx;
      else if ($test$plusargs("plant=cke")) force dut.sdram_cke_o = 1'bx;
      else force dut.usb_wr_n_o = 1'bx;
      #(PLANT_NS * 1000);
      if ($test$plusargs("plant=reset_n")) release dut.usb_reset_n_o;
      else if ($test$plusargs("plant=cke")) release dut.sdram_cke_o;
      else release dut.usb_wr_n_o;
    end

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  int  failures = 0;
  real started_at;

  initial begin
    logic [31:0] sum;

    wait (bridge_started);
    $display("power-on: osc reset ended, sdram reset ended and bridge reset ended by %0t ps", $time);
    // Icarus reports a concatenation as unknown whatever its bits, so each
    // reset is tested alone.
    if ($isunknown(dut.core_rst) || $isunknown(dut.ext_rst) || $isunknown(dut.sdram_rst) ||
        dut.core_rst || dut.ext_rst || dut.sdram_rst) begin
      $display("FAIL: core %b, ext %b, sdram %b reset when the bridge domain leaves reset",
               dut.core_rst, dut.ext_rst, dut.sdram_rst);
      failures++;
    end

    #(IDLE_NS * 1000);
    $display("idle: %0d ns after bridge reset, sending REG_READ of ID", IDLE_NS);
    send_reg_read(8'h5A, 32'h0);

    started_at = $realtime;
    while (card_count < 5 && $realtime - started_at < ANSWER_NS * 1000.0) #10000;
    if (card_count != 5) begin
      $display("FAIL: %0d card words after REG_READ, expected a 5-word REG_DATA frame", card_count);
      failures++;
    end else begin
      sum = 32'd0;
      for (int i = 0; i < 5; i++) begin
        $display("card word %0d: %h", i, card_words[i]);
        sum += card_words[i];
      end
      if (card_words[0] !== {16'h5EB1, 8'h82, 8'h5A} || card_words[2] !== 32'd1 ||
          card_words[3] !== ID_VALUE || sum !== 32'd0) begin
        $display("FAIL: REG_DATA frame differs from header 5eb1825a, LEN 1, ID %h, zero sum", ID_VALUE);
        failures++;
      end else
        $display("REG_READ answered with the ID at %0t ps", $time);
    end

    #(TAIL_NS * 1000);
    finish_run();
  end

  // Progress every 100 us, flushed so that a long run can be followed
  initial forever begin
    #100_000_000;
    $display("progress: %0d us", $time / 1_000_000);
    $fflush;
  end

  // A run with an unknown value ends 1 us after the first one
  initial begin
    wait (unknown_count > 0);
    #1_000_000;
    finish_run();
  end

  initial begin
    #(longint'(LIMIT_NS) * 1000);
    $display("FAIL: time limit of %0d ns reached", LIMIT_NS);
    failures++;
    finish_run();
  end

  task automatic finish_run();
    if (protocol_errors != 0) begin
      $display("FAIL: %0d bridge bus protocol errors", protocol_errors);
      failures++;
    end
    $display("fourstate: %0d clock edges checked, %0d unknown control values, %0d other failures",
             edges_checked, unknown_count, failures);
    if (unknown_count == 0 && failures == 0)
      $display("fourstate: passed at %0t ps", $time);
    else
      $display("fourstate: failed");
    $finish;
  endtask

endmodule
