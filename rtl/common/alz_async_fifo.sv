// ============================================================================
// alz_async_fifo.sv    Dual-clock FIFO with Gray pointers
// ============================================================================
module alz_async_fifo #(
  parameter int WIDTH      = 32,
  parameter int DEPTH_LOG2 = 4,
  parameter bit OUTPUT_REG = 1'b0,
  parameter bit SKID       = 1'b0,
  parameter bit LEVEL_REG  = 1'b0,
  parameter bit FLAG_REG   = DEPTH_LOG2 >= 9
) (
  input  logic             wr_clk,
  input  logic             wr_rst,
  input  logic             wr_valid,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_ready,
  output logic [DEPTH_LOG2:0] wr_level,

  input  logic             rd_clk,
  input  logic             rd_rst,
  output logic             rd_valid,
  output logic [WIDTH-1:0] rd_data,
  input  logic             rd_ready
);

  localparam int A = DEPTH_LOG2;

  // Both ends reset together
  // A reset of either domain holds both sides, so no stale pointer survives
  // on the side that kept running.
  logic both_rst;
  logic wr_hold;
  logic rd_hold;

  assign both_rst = wr_rst | rd_rst;

  alz_reset_sync #(.STAGES(2)) wr_reset (.clk(wr_clk), .arst(both_rst), .rst(wr_hold));
  alz_reset_sync #(.STAGES(2)) rd_reset (.clk(rd_clk), .arst(both_rst), .rst(rd_hold));

  function automatic logic [A:0] to_gray(input logic [A:0] bin);
    return bin ^ (bin >> 1);
  endfunction

  function automatic logic [A:0] from_gray(input logic [A:0] gray);
    logic [A:0] bin;
    bin[A] = gray[A];
    for (int i = A - 1; i >= 0; i--)
      bin[i] = bin[i + 1] ^ gray[i];
    return bin;
  endfunction

  logic [WIDTH-1:0] mem [2**A];

  logic [A:0] wr_bin;
  logic [A:0] wr_gray;
  logic [A:0] wr_gray_next;
  logic [A:0] rd_gray_at_wr;
  logic [A:0] full_gray;
  logic       full;
  logic       write;
  logic [A:0] rd_bin;
  logic [A:0] rd_gray;
  logic [A:0] rd_gray_next;
  logic [A:0] wr_gray_at_rd;
  logic       empty;
  logic       load;

  // Write side

  alz_sync #(.WIDTH(A + 1)) rd_gray_sync (
    .clk(wr_clk), .rst(wr_hold), .async_in(rd_gray), .sync_out(rd_gray_at_wr)
  );

  // Full flag
  // A block RAM FIFO registers the flag for the present and the next write
  // pointer, so the write enable that crosses to the block RAM gates the
  // writer's valid with registers alone. A read then reaches the flag one
  // cycle after the synchronizer, which only delays room. The small LUT RAM
  // FIFOs keep the direct compare, because the extension's fetch and report
  // round trips through them set its rate.
  assign full_gray = {~rd_gray_at_wr[A:A-1], rd_gray_at_wr[A-2:0]};

  assign wr_ready = !full && !wr_hold;
  assign write    = wr_valid && wr_ready;

  if (FLAG_REG) begin : g_full_reg
    always_ff @(posedge wr_clk or posedge wr_hold)
      if (wr_hold)
        full <= 1'b0;
      else if (write)
        full <= wr_gray_next == full_gray;
      else
        full <= wr_gray == full_gray;
  end else begin : g_full
    assign full = wr_gray == full_gray;
  end

  if (LEVEL_REG) begin : g_level_reg
    // The read pointer is converted to binary in one register and the level
    // formed in the next. The level then shows writes one cycle late and
    // reads two cycles later than the synchronizer, which the writer's room
    // margin must cover.
    logic [A:0] rd_bin_at_wr;

    always_ff @(posedge wr_clk or posedge wr_hold)
      if (wr_hold) begin
        rd_bin_at_wr <= '0;
        wr_level     <= '0;
      end else begin
        rd_bin_at_wr <= from_gray(rd_gray_at_wr);
        wr_level     <= wr_bin - rd_bin_at_wr;
      end
  end else begin : g_level
    assign wr_level = wr_bin - from_gray(rd_gray_at_wr);
  end

  always_ff @(posedge wr_clk)
    if (write)
      mem[wr_bin[A-1:0]] <= wr_data;

`ifndef SYNTHESIS
  // A writer that paces itself by the level ignores wr_ready. The pointers
  // are cleared while held, so a full FIFO is never one in reset.
  always_ff @(posedge wr_clk)
    if (LEVEL_REG && wr_valid && full)
      $error("write into a full FIFO");
`endif

  always_ff @(posedge wr_clk or posedge wr_hold)
    if (wr_hold) begin
      wr_bin       <= '0;
      wr_gray      <= '0;
      wr_gray_next <= to_gray((A + 1)'(1));
    end else if (write) begin
      wr_bin       <= wr_bin + 1'b1;
      wr_gray      <= wr_gray_next;
      wr_gray_next <= to_gray(wr_bin + (A + 1)'(2));
    end

  // Read side
  alz_sync #(.WIDTH(A + 1)) wr_gray_sync (
    .clk(rd_clk), .rst(rd_hold), .async_in(wr_gray), .sync_out(wr_gray_at_rd)
  );

  // Empty flag
  // Registered as the full flag, so the block RAM read enable no longer
  // waits for the pointer compare. A write then becomes readable one cycle
  // after the synchronizer.
  if (FLAG_REG) begin : g_empty_reg
    always_ff @(posedge rd_clk or posedge rd_hold)
      if (rd_hold)
        empty <= 1'b1;
      else if (load)
        empty <= rd_gray_next == wr_gray_at_rd;
      else
        empty <= rd_gray == wr_gray_at_rd;
  end else begin : g_empty
    assign empty = rd_gray == wr_gray_at_rd;
  end

  always_ff @(posedge rd_clk or posedge rd_hold)
    if (rd_hold) begin
      rd_bin       <= '0;
      rd_gray      <= '0;
      rd_gray_next <= to_gray((A + 1)'(1));
    end else if (load) begin
      rd_bin       <= rd_bin + 1'b1;
      rd_gray      <= rd_gray_next;
      rd_gray_next <= to_gray(rd_bin + (A + 1)'(2));
    end

  if (OUTPUT_REG && SKID) begin : g_skid
    // As the output register below, but the block RAM read enable follows
    // from FIFO registers alone. A word read while the output is held waits
    // in a skid register, so the reader's ready reaches only fabric
    // registers and never the block RAM's clock enable across the die.
    logic [WIDTH-1:0] ram_word;
    logic             ram_valid;
    logic [WIDTH-1:0] skid_word;
    logic             skid_valid;
    logic             output_free;
    logic             from_skid;
    logic             from_ram;
    logic             to_skid;
    logic             ram_left;

    assign load        = !empty && !(ram_valid && skid_valid && rd_valid);
    assign output_free = !rd_valid || rd_ready;
    assign from_skid   = output_free && skid_valid;
    assign from_ram    = output_free && !skid_valid && ram_valid;
    assign to_skid     = ram_valid && !from_ram && (!skid_valid || from_skid);
    assign ram_left    = from_ram || to_skid;

    always_ff @(posedge rd_clk)
      if (load)
        ram_word <= mem[rd_bin[A-1:0]];

    always_ff @(posedge rd_clk) begin
      if (to_skid)
        skid_word <= ram_word;
      if (from_skid)
        rd_data <= skid_word;
      else if (from_ram)
        rd_data <= ram_word;
    end

    always_ff @(posedge rd_clk or posedge rd_hold)
      if (rd_hold) begin
        ram_valid  <= 1'b0;
        skid_valid <= 1'b0;
        rd_valid   <= 1'b0;
      end else begin
        ram_valid  <= load || (ram_valid && !ram_left);
        skid_valid <= to_skid || (skid_valid && !from_skid);
        rd_valid   <= (rd_valid && !rd_ready) || from_skid || from_ram;
      end

`ifndef SYNTHESIS
    always_ff @(posedge rd_clk)
      if (load && ram_valid && !ram_left)
        $error("block RAM word overwritten before it left");
`endif
  end else if (OUTPUT_REG) begin : g_output_reg
    // Block RAM read data takes about 4.2 ns from the clock on its own, so it
    // is registered once more in the fabric before any logic sees it. The
    // extra stage keeps the show-ahead order and costs one cycle of latency.
    logic [WIDTH-1:0] ram_word;
    logic             ram_valid;
    logic             advance;

    assign advance = ram_valid && (!rd_valid || rd_ready);
    assign load    = !empty && (!ram_valid || advance);

    always_ff @(posedge rd_clk)
      if (load)
        ram_word <= mem[rd_bin[A-1:0]];

    always_ff @(posedge rd_clk)
      if (advance)
        rd_data <= ram_word;

    always_ff @(posedge rd_clk or posedge rd_hold)
      if (rd_hold) begin
        ram_valid <= 1'b0;
        rd_valid  <= 1'b0;
      end else begin
        if (load)
          ram_valid <= 1'b1;
        else if (advance)
          ram_valid <= 1'b0;
        if (advance)
          rd_valid <= 1'b1;
        else if (rd_ready)
          rd_valid <= 1'b0;
      end
  end else begin : g_ram_output
    assign load = !empty && (!rd_valid || rd_ready);

    always_ff @(posedge rd_clk)
      if (load)
        rd_data <= mem[rd_bin[A-1:0]];

    always_ff @(posedge rd_clk or posedge rd_hold)
      if (rd_hold)
        rd_valid <= 1'b0;
      else if (load)
        rd_valid <= 1'b1;
      else if (rd_ready)
        rd_valid <= 1'b0;
  end

endmodule
