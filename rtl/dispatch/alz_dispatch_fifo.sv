// ============================================================================
// alz_dispatch_fifo.sv    Small synchronous FIFO in distributed RAM
// ============================================================================
module alz_dispatch_fifo #(
  parameter int WIDTH      = 32,
  parameter int DEPTH_LOG2 = 4
) (
  input  logic             clk,
  input  logic             rst,

  input  logic             write_valid,
  output logic             write_ready,
  input  logic [WIDTH-1:0] write_data,

  output logic             read_valid,
  input  logic             read_ready,
  output logic [WIDTH-1:0] read_data,

  output logic [DEPTH_LOG2:0] level
);

  localparam int DEPTH = 2 ** DEPTH_LOG2;

  logic [DEPTH_LOG2-1:0] write_pointer;
  logic [DEPTH_LOG2-1:0] read_pointer;
  logic                  push;
  logic                  pop;

  assign write_ready = level != (DEPTH_LOG2 + 1)'(DEPTH);
  assign read_valid  = level != '0;
  assign push        = write_valid && write_ready;
  assign pop         = read_valid && read_ready;

  // Two entries cost less in flip-flops than in a distributed RAM
  if (DEPTH_LOG2 == 1) begin : g_registers
    (* ram_style = "logic" *) logic [WIDTH-1:0] memory [DEPTH];

    always_ff @(posedge clk)
      if (push)
        memory[write_pointer] <= write_data;

    assign read_data = memory[read_pointer];
  end else begin : g_ram
    logic [WIDTH-1:0] memory [DEPTH];

    always_ff @(posedge clk)
      if (push)
        memory[write_pointer] <= write_data;

    assign read_data = memory[read_pointer];
  end

  always_ff @(posedge clk)
    if (rst) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      level         <= '0;
    end else begin
      if (push) write_pointer <= write_pointer + 1'b1;
      if (pop)  read_pointer  <= read_pointer + 1'b1;
      level <= level + (DEPTH_LOG2 + 1)'(push) - (DEPTH_LOG2 + 1)'(pop);
    end

endmodule
