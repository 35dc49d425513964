// ============================================================================
// tb_async_fifo.sv    Random two-clock test of the dual-clock FIFO
// ============================================================================

module tb_async_fifo #(
  parameter int DEPTH_LOG2 = 4,
  parameter bit OUTPUT_REG = 1'b0,
  parameter bit SKID       = 1'b0
);

  localparam int WIDTH = 32;

  logic             wr_clk = 1'b0;
  logic             rd_clk = 1'b0;
  logic             wr_rst = 1'b1;
  logic             rd_rst = 1'b1;
  logic             wr_valid = 1'b0;
  logic [WIDTH-1:0] wr_data = '0;
  logic             wr_ready;
  logic [DEPTH_LOG2:0] wr_level;
  logic             rd_valid;
  logic [WIDTH-1:0] rd_data;
  logic             rd_ready = 1'b0;

  alz_async_fifo #(.WIDTH(WIDTH), .DEPTH_LOG2(DEPTH_LOG2), .OUTPUT_REG(OUTPUT_REG), .SKID(SKID)) dut (
    .wr_clk, .wr_rst, .wr_valid, .wr_data, .wr_ready, .wr_level,
    .rd_clk, .rd_rst, .rd_valid, .rd_data, .rd_ready
  );

  // --------------------------------------------------------------------------
  // Random numbers, one generator per clock domain
  // --------------------------------------------------------------------------
  int unsigned seed = 1;
  int unsigned wr_state;
  int unsigned rd_state;
  int unsigned clock_state;

  function automatic int unsigned step(inout int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  // --------------------------------------------------------------------------
  // Drifting clocks
  // --------------------------------------------------------------------------
  // Half periods in ps wander between 3.4 and 7.4 ns, so either side can be
  // the faster one and the edges slide through every phase.
  int unsigned wr_half = 5000;
  int unsigned rd_half = 3750;

  function automatic int unsigned drift(input int unsigned half, input int unsigned random);
    int unsigned next;
    next = half + (random % 201) - 100;
    if (next < 3400) next = 3400;
    if (next > 7400) next = 7400;
    return next;
  endfunction

  initial forever begin
    #(wr_half) wr_clk = !wr_clk;
  end

  initial forever begin
    #(rd_half) rd_clk = !rd_clk;
  end

  always @(posedge wr_clk) wr_half <= drift(wr_half, step(clock_state));
  always @(posedge rd_clk) rd_half <= drift(rd_half, step(clock_state));

  // --------------------------------------------------------------------------
  // Test phases
  // --------------------------------------------------------------------------
  typedef enum logic [2:0] {RANDOM, RESETS, FILL, STREAM, DRAIN} phase_t;

  phase_t      phase = RANDOM;
  logic [4:0]  wr_rate = 5'd8;             // out of 16
  logic [4:0]  rd_rate = 5'd8;
  int unsigned rd_cycles = 0;

  task automatic fail(input string message);
    $display("ERROR: %s (seed %0d, DEPTH_LOG2 %0d, OUTPUT_REG %0d, SKID %0d, time %0t)",
             message, seed, DEPTH_LOG2, OUTPUT_REG, SKID, $time);
    $fatal(1);
  endtask

  // --------------------------------------------------------------------------
  // Scoreboard
  // --------------------------------------------------------------------------
  logic [WIDTH-1:0] expected [$];
  int unsigned      written = 0;
  int unsigned      read = 0;
  int unsigned      full_cycles = 0;
  int unsigned      held_cycles = 0;
  int unsigned      empty_reads = 0;
  int unsigned      wr_resets = 0;
  int unsigned      rd_resets = 0;
  int unsigned      first_writes = 0;
  logic             any_rst;

  assign any_rst = wr_rst || rd_rst;

  // Words written before a reset are never read, because both ends restart
  int unsigned resets_begun = 0;

  always @(posedge any_rst) begin
    expected.delete();
    resets_begun++;
  end

  // --------------------------------------------------------------------------
  // Write side
  // --------------------------------------------------------------------------
  logic [31:0] next_word = '0;
  logic        reopened = 1'b0;

  always @(posedge wr_clk) begin
    if (wr_rst && wr_ready)
      fail("write side ready while its domain is in reset");
    if (wr_level > (DEPTH_LOG2 + 1)'(2 ** DEPTH_LOG2))
      fail($sformatf("write level %0d above the depth", wr_level));

    // A write in the first cycle that the side is ready again after a reset
    if (wr_valid && wr_ready) begin
      expected.push_back(wr_data);
      written++;
      if (reopened)
        first_writes++;
    end
    if (wr_valid && !wr_ready && !any_rst)
      full_cycles++;
    if (any_rst)
      reopened <= 1'b1;
    else if (wr_ready)
      reopened <= 1'b0;

    if (wr_valid && wr_ready)
      next_word = next_word * 32'd1664525 + 32'd1013904223;

    case (phase)
      FILL, STREAM: wr_valid <= 1'b1;
      DRAIN:        wr_valid <= 1'b0;
      default:      wr_valid <= (step(wr_state) % 16) < wr_rate;
    endcase
    wr_data <= next_word;
  end

  // --------------------------------------------------------------------------
  // Read side
  // --------------------------------------------------------------------------
  logic             held = 1'b0;
  logic [WIDTH-1:0] held_data;
  int unsigned      held_resets;
  logic [WIDTH-1:0] want;
  int unsigned      stream_gaps = 0;

  always @(posedge rd_clk) begin
    rd_cycles++;

    if (any_rst && rd_valid)
      fail("read side valid while a domain is in reset");

    if (held && held_resets == resets_begun && !any_rst && (!rd_valid || rd_data != held_data))
      fail("read data changed or vanished while held");
    held        <= rd_valid && !rd_ready;
    held_data   <= rd_data;
    held_resets <= resets_begun;
    if (rd_valid && !rd_ready)
      held_cycles++;

    if (rd_valid && rd_ready) begin
      if (expected.size() == 0)
        fail($sformatf("read word %08x that was never written", rd_data));
      want = expected.pop_front();
      if (rd_data != want)
        fail($sformatf("data mismatch, read %08x, want %08x", rd_data, want));
      read++;
    end
    if (!rd_valid && rd_ready && expected.size() != 0)
      empty_reads++;
    if (phase == STREAM && !rd_valid)
      stream_gaps++;

    case (phase)
      FILL:          rd_ready <= 1'b0;
      STREAM, DRAIN: rd_ready <= 1'b1;
      default:       rd_ready <= (step(rd_state) % 16) < rd_rate;
    endcase
  end

  // --------------------------------------------------------------------------
  // Resets of either domain in mid traffic
  // --------------------------------------------------------------------------
  // The sequence asks for a number of reset cycles, and each domain drives
  // its own reset from its clock, as a reset synchronizer would.
  int unsigned wr_reset_cycles = 4;
  int unsigned rd_reset_cycles = 4;

  always @(posedge wr_clk) begin
    wr_rst <= wr_reset_cycles != 0;
    if (wr_reset_cycles != 0)
      wr_reset_cycles--;
  end

  always @(posedge rd_clk) begin
    rd_rst <= rd_reset_cycles != 0;
    if (rd_reset_cycles != 0)
      rd_reset_cycles--;
  end

  task automatic pulse_reset(input bit write_side, input int unsigned cycles);
    if (write_side) begin
      wr_reset_cycles = cycles;
      wait (wr_reset_cycles == 0);
      @(posedge wr_clk);
      wr_resets++;
    end else begin
      rd_reset_cycles = cycles;
      wait (rd_reset_cycles == 0);
      @(posedge rd_clk);
      rd_resets++;
    end
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  localparam int RANDOM_CYCLES = 40_000;
  localparam int BURST_CYCLES  = 300;

  int unsigned start_cycle;
  int unsigned stream_cycles;

  initial begin
    if ($value$plusargs("seed=%d", seed) == 0)
      seed = 1;
    wr_state    = seed * 32'd2654435761 | 32'd1;
    rd_state    = seed * 32'd2246822519 | 32'd1;
    clock_state = seed * 32'd3266489917 | 32'd1;
    next_word   = seed;

    wait (wr_reset_cycles == 0 && rd_reset_cycles == 0);

    // Rates change in bursts, so the FIFO runs full, empty and in between
    phase = RANDOM;
    start_cycle = rd_cycles;
    while (rd_cycles - start_cycle < RANDOM_CYCLES) begin
      wr_rate = 5'(step(clock_state) % 17);
      rd_rate = 5'(step(clock_state) % 17);
      repeat (1 + step(clock_state) % BURST_CYCLES) @(posedge rd_clk);
    end

    // Resets of either side, each one to eight cycles long
    phase = RESETS;
    for (int i = 0; i < 60; i++) begin
      wr_rate = 5'(4 + step(clock_state) % 13);
      rd_rate = 5'(4 + step(clock_state) % 13);
      repeat (1 + step(clock_state) % BURST_CYCLES) @(posedge rd_clk);
      pulse_reset(step(clock_state) % 2 == 0, 1 + step(clock_state) % 8);
    end

    // Full FIFO, then one word per read cycle
    phase = FILL;
    repeat (2 ** DEPTH_LOG2 * 3 + 20) @(posedge rd_clk);
    if (wr_ready || expected.size() != 2 ** DEPTH_LOG2 + 1 + int'(OUTPUT_REG) + int'(SKID))
      fail($sformatf("FIFO holds %0d words after the fill, ready %0d", expected.size(), wr_ready));
    phase = STREAM;
    stream_cycles = 2 ** DEPTH_LOG2;
    @(posedge rd_clk);
    stream_gaps = 0;
    repeat (stream_cycles) @(posedge rd_clk);
    if (stream_gaps != 0)
      fail($sformatf("gaps in the read stream while the FIFO held words, %0d cycles", stream_gaps));

    // Every written word must come out
    phase = DRAIN;
    repeat (2 ** DEPTH_LOG2 * 3 + 40) @(posedge rd_clk);
    if (expected.size() != 0)
      fail($sformatf("%0d written words never came out", expected.size()));
    if (rd_valid)
      fail("read side valid with nothing written");

    if (full_cycles == 0 || held_cycles == 0 || empty_reads == 0 || first_writes < 5 ||
        wr_resets < 10 || rd_resets < 10)
      fail($sformatf("weak run: %0d full, %0d held, %0d empty, %0d first writes, %0d and %0d resets",
                     full_cycles, held_cycles, empty_reads, first_writes, wr_resets, rd_resets));

    $display("tb_async_fifo: PASS seed %0d DEPTH_LOG2 %0d OUTPUT_REG %0d SKID %0d: %0d written, %0d read, %0d full, %0d held, %0d resets",
             seed, DEPTH_LOG2, OUTPUT_REG, SKID, written, read, full_cycles, held_cycles, wr_resets + rd_resets);
    $finish;
  end

endmodule
