// ============================================================================
// table_place.sv    Word table block RAMs and DQ capture for pre-place
// ============================================================================
module table_place (
  input  logic        clk_i,
  input  logic        drive_i,
  inout  wire  [31:0] sdram_dq_io,
  output logic        parity_o,
  output logic        table_o
);

  dq_capture capture (
    .clk_i       (clk_i),
    .drive_i     (drive_i),
    .sdram_dq_io (sdram_dq_io),
    .parity_o    (parity_o)
  );

  table_core core (
    .clk    (clk_i),
    .parity (table_o)
  );

endmodule

module table_core (
  input  logic clk,
  output logic parity
);

  table_front front (
    .clk    (clk),
    .parity (parity)
  );

endmodule

// Twelve other block RAMs stand in for the rest of the design.
module table_front (
  input  logic clk,
  output logic parity
);

  logic [9:0]        address;
  logic [31:0][53:0] row;
  logic [11:0][17:0] other;

  always_ff @(posedge clk)
    address <= address + 10'd1;

  for (genvar s = 0; s < 32; s++) begin : g_table
    table_slot #(.SLOT(s)) word_table (
      .clk     (clk),
      .address (address),
      .row     (row[s])
    );
  end

  for (genvar i = 0; i < 12; i++) begin : g_other
    logic [17:0] memory [1024];
    logic [17:0] read;

    always_ff @(posedge clk) begin
      memory[address] <= {address, 8'(i)} ^ read;
      read <= memory[10'(address + 10'(i))];
    end

    assign other[i] = read;
  end

  always_ff @(posedge clk)
    parity <= ^{row, other};

endmodule

module table_slot #(
  parameter int SLOT = 0
) (
  input  logic        clk,
  input  logic [9:0]  address,
  output logic [53:0] row
);

  logic [53:0] a_q;
  logic [53:0] b_q;

  alz_table_ram ram (
    .clk       (clk),
    .a_address (address),
    .a_write   (address[0]),
    .a_data    ({address, 44'(SLOT)}),
    .a_q       (a_q),
    .b_address (~address),
    .b_q       (b_q)
  );

  assign row = a_q ^ b_q;

endmodule
