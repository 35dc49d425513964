// ============================================================================
// dq_capture.sv    SDRAM DQ pads with fabric capture registers
// ============================================================================
module dq_capture (
  input  logic        clk_i,
  input  logic        drive_i,
  inout  wire  [31:0] sdram_dq_io,
  output logic        parity_o
);

  logic [31:0] capture;
  logic [31:0] held;
  logic [31:0] count;
  logic        drive;

  always_ff @(posedge clk_i) begin
    capture <= sdram_dq_io;
    held    <= capture;
    count   <= count + 32'd1;
    drive   <= drive_i;
  end

  assign parity_o    = ^held;
  assign sdram_dq_io = drive ? count : 'z;

endmodule
