// ============================================================================
// alz_dispatch_ram.sv    Block RAM with one read-write and one read port
// ============================================================================
module alz_dispatch_ram #(
  parameter int WIDTH      = 18,
  parameter int DEPTH      = 1024,
  parameter int SLICE_W    = WIDTH,
  parameter int ADDRESS_W  = $clog2(DEPTH)
) (
  input  logic                 clk,

  input  logic                 a_enable,
  input  logic                 a_write,
  input  logic [ADDRESS_W-1:0] a_address,
  input  logic [WIDTH-1:0]     a_write_data,
  output logic [WIDTH-1:0]     a_read_data,

  input  logic                 b_enable,
  input  logic [ADDRESS_W-1:0] b_address,
  output logic [WIDTH-1:0]     b_read_data
);

  // A narrow slice fills the depth of one block RAM, which then needs no
  // output multiplexer behind its slow clock-to-output. A read of an address
  // that the other port writes in the same cycle is undefined in the device,
  // so users never rely on it.
  for (genvar low = 0; low < WIDTH; low += SLICE_W) begin : g_slice
    localparam int BITS = WIDTH - low < SLICE_W ? WIDTH - low : SLICE_W;

    (* no_rw_check *) logic [BITS-1:0] memory [DEPTH];

    always_ff @(posedge clk)
      if (a_enable) begin
        if (a_write)
          memory[a_address] <= a_write_data[low +: BITS];
        a_read_data[low +: BITS] <= memory[a_address];
      end

    always_ff @(posedge clk)
      if (b_enable)
        b_read_data[low +: BITS] <= memory[b_address];
  end

endmodule
