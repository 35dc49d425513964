// ============================================================================
// tb_fourstate.sv    Four-state run of the card top level
// ============================================================================
`timescale 1ps / 1ps

module tb_fourstate;

  localparam logic [31:0] FLOAT_WORD  = 32'hA5C3E187;
  localparam logic [31:0] ID_VALUE    = 32'hA1B50100;
  localparam int          IDLE_NS     = 20_000;
  localparam int          ANSWER_NS   = 50_000;
  localparam int          PASS_NS     = 300_000;
  localparam int          TAIL_NS     = 10_000;
  localparam int          LIMIT_NS    = 2_000_000;
  localparam int          PLANT_NS    = 5_000;
  localparam int          CHUNK_WORDS = 4;
  localparam int          CHUNK_BASES = 16 * CHUNK_WORDS;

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
  int          failures = 0;
  real         started_at;
  logic [31:0] report [0:15];

  logic [31:0] receive_words [0:63];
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
      if (dut.bridge_drive_q[0] === 1'b1 && device_drive) protocol_errors++;

      device_drive <= #1000 usb_oe_n === 1'b0;
      device_data  <= #1000 receive_head < receive_tail ? receive_words[receive_head % 64] : FLOAT_WORD;
      usb_rxf_n    <= #1000 !(receive_head < receive_tail);
      usb_txe_n    <= #1000 1'b0;
    end

  task automatic send_word(input logic [31:0] word);
    receive_words[receive_tail % 64] = word;
    receive_tail++;
  endtask

  // Host frame: header, ARG, LEN, payload, CHECK
  logic [31:0] payload [0:15];

  task automatic send_frame(input logic [7:0] opcode, input logic [7:0] seq, input logic [31:0] argument,
                            input int length);
    logic [31:0] header;
    logic [31:0] sum;
    header = {16'hA75B, opcode, seq};
    sum = header + argument + 32'(length);
    send_word(header);
    send_word(argument);
    send_word(32'(length));
    for (int i = 0; i < length; i++) begin
      send_word(payload[i]);
      sum += payload[i];
    end
    send_word(32'd0 - sum);
  endtask

  // Card frames are taken in order from card_words
  int          frame_start = 0;
  logic [7:0]  frame_opcode;
  logic [7:0]  frame_seq;
  logic [31:0] frame_argument;
  int          frame_length;

  task automatic receive_frame(input string what, output bit received);
    real  waited_from;
    logic [31:0] sum;
    received = 1'b0;
    waited_from = $realtime;
    while ($realtime - waited_from < ANSWER_NS * 1000.0 &&
           (card_count < frame_start + 4 || card_count < frame_start + 4 + int'(card_words[frame_start + 2])))
      #10000;
    if (card_count < frame_start + 4 || card_count < frame_start + 4 + int'(card_words[frame_start + 2])) begin
      $display("FAIL: %s: %0d card words, no whole frame from word %0d within %0d ns", what, card_count,
               frame_start, ANSWER_NS);
      failures++;
      return;
    end
    frame_length = int'(card_words[frame_start + 2]);
    sum = 32'd0;
    for (int i = 0; i < frame_length + 4; i++) sum += card_words[frame_start + i];
    frame_opcode   = card_words[frame_start][15:8];
    frame_seq      = card_words[frame_start][7:0];
    frame_argument = card_words[frame_start + 1];
    if (card_words[frame_start][31:16] !== 16'h5EB1 || sum !== 32'd0) begin
      $display("FAIL: %s: card frame at word %0d has header %h and sum %h", what, frame_start,
               card_words[frame_start], sum);
      failures++;
      return;
    end
    $display("%s: card frame %h, ARG %h, LEN %0d at %0t ps", what, card_words[frame_start], frame_argument,
             frame_length, $time);
    received = 1'b1;
    frame_start += frame_length + 4;
  endtask

  // An ACK echoes the SEQ and ARG of its command
  task automatic expect_ack(input string what, input logic [7:0] seq, input logic [31:0] argument,
                            input int length);
    bit received;
    receive_frame(what, received);
    if (received && (frame_opcode !== 8'h81 || frame_seq !== seq || frame_argument !== argument ||
                     frame_length != length)) begin
      $display("FAIL: %s answered with opcode %h, SEQ %h, ARG %h, LEN %0d, expected ACK", what, frame_opcode,
               frame_seq, frame_argument, frame_length);
      failures++;
    end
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

  // An unknown address fails the run but does not end it, so that the
  // control outputs are still followed through the pass.
  int address_unknown_count = 0;

  task automatic report_address(input string name, input logic [12:0] value, input string command_name);
    address_unknown_count++;
    if (address_unknown_count <= 20)
      $display("FAIL: %s is %b with %s at %0t ps", name, value, command_name, $time);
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
      if ($isunknown(dut.bridge_drive_q[31:0]))
        report_unknown("usb_data_io output enables", 36'(dut.bridge_drive_q[31:0]), "bridge");
      if ($isunknown(dut.bridge_drive_q[35:32]))
        report_unknown("usb_be_io output enables", 36'(dut.bridge_drive_q[35:32]), "bridge");
    end

  always @(posedge osc_clk)
    if (osc_started) begin
      #1;
      edges_checked++;
      if ($isunknown(usb_reset_n)) report_unknown("usb_reset_n_o", 36'(usb_reset_n), "osc");
    end

  // The byte masks leave through output DDR cells, so both edges count
  logic [3:0] command;
  string      command_name;
  int         commands_checked = 0;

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
      if ($isunknown(dut.sdram_dq_drive_q))
        report_unknown("sdram_dq_io output enables", 36'(dut.sdram_dq_drive_q), "sdram");

      // Address and bank only count with a command that takes them
      command = {sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n};
      if (command === 4'b0010) begin
        if ($isunknown(sdram_a[10])) report_address("sdram_a_o[10]", 13'(sdram_a[10]), "PRECHARGE");
        commands_checked++;
      end else if (command === 4'b0011 || command === 4'b0101 || command === 4'b0100 || command === 4'b0000) begin
        command_name = command === 4'b0011 ? "ACTIVE" : command === 4'b0101 ? "READ" :
                       command === 4'b0100 ? "WRITE" : "MODE REGISTER SET";
        if ($isunknown(sdram_a)) report_address("sdram_a_o", sdram_a, command_name);
        if ($isunknown(sdram_ba)) report_address("sdram_ba_o", 13'(sdram_ba), command_name);
        commands_checked++;
      end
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
  function automatic logic [15:0] received_pass_count();
    return card_words[frame_start - 2][31:16];
  endfunction

  initial begin
    bit received;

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
    send_frame(8'h02, 8'h5A, 32'h0, 0);
    receive_frame("REG_READ of ID", received);
    if (received && (frame_opcode !== 8'h82 || frame_seq !== 8'h5A || frame_length != 1 ||
                     card_words[frame_start - 2] !== ID_VALUE)) begin
      $display("FAIL: REG_READ answered with opcode %h, SEQ %h, LEN %0d, word %h, expected REG_DATA of the ID",
               frame_opcode, frame_seq, frame_length, card_words[frame_start - 2]);
      failures++;
    end

    // Chunk length and midpoint for a pass over the chunk written below
    payload[0] = CHUNK_BASES;
    payload[1] = CHUNK_BASES / 2;
    send_frame(8'h01, 8'h5B, 32'h017, 2);
    expect_ack("REG_WRITE of CHUNK_LEN and MIDPOINT", 8'h5B, 32'h017, 0);

    for (int i = 0; i < CHUNK_WORDS; i++) payload[i] = 32'h1B4E_D872 ^ (32'h0101_0101 * i);
    send_frame(8'h20, 8'h5C, 32'h0, CHUNK_WORDS);
    expect_ack("CHUNK_WRITE of buffer A", 8'h5C, 32'h0, 0);

    // No slot is loaded, so the pass scans the chunk and reports nothing
    send_frame(8'h30, 8'h5D, 32'h0, 0);
    expect_ack("PASS_START on buffer A", 8'h5D, 32'h0, 1);
    if (received_pass_count() !== 16'd1) begin
      $display("FAIL: ACK of PASS_START carries %h, expected pass count 1", card_words[frame_start - 2]);
      failures++;
    end

    started_at = $realtime;
    while (card_count < frame_start + 20 && $realtime - started_at < PASS_NS * 1000.0) #10000;
    receive_frame("pass end", received);
    if (received) begin
      for (int i = 0; i < 16; i++) report[i] = card_words[frame_start - 17 + i];
      if (frame_opcode !== 8'h92 || frame_length != 16 || report[0] !== 32'd3 ||
          report[1] !== CHUNK_BASES || report[2] !== CHUNK_BASES || report[3] !== 32'd0 ||
          report[6] !== CHUNK_WORDS || report[8] !== 32'h0001_0000 || report[14] !== 32'd0) begin
        $display("FAIL: pass end frame opcode %h, LEN %0d, expected a PASS_REPORT of state DONE, lanes at %0d",
                 frame_opcode, frame_length, CHUNK_BASES);
        failures++;
      end else
        $display("pass report: state DONE, lanes at %0d and %0d, %0d results, %0d us after PASS_START",
                 report[1], report[2], report[14], int'(($realtime - started_at) / 1e6));
      for (int i = 0; i < 16; i++) $display("pass report word %0d: %h", i, report[i]);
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
    $display("fourstate: %0d clock edges and %0d SDRAM commands checked, %0d unknown control values, %0d unknown addresses, %0d other failures",
             edges_checked, commands_checked, unknown_count, address_unknown_count, failures);
    if (unknown_count == 0 && address_unknown_count == 0 && failures == 0)
      $display("fourstate: passed at %0t ps", $time);
    else
      $display("fourstate: failed");
    $finish;
  endtask

endmodule
