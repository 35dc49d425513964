// ============================================================================
// alz_diag_table.sv    Diagonal table, 9,216 entries in banked block RAM
// ============================================================================
module alz_diag_table
  import alz_dispatch_pkg::*;
(
  input  logic               clk,

  input  logic               write,
  input  logic [INDEX_W-1:0] write_index,
  input  diag_entry_t        write_entry,

  input  logic [INDEX_W-1:0] read_index,
  output diag_entry_t        read_entry       // two cycles after the index
);

  // Bits 35:0 sit in nine banks of 1K x 36 and bits 39:36 in three banks of
  // 4K x 4, 21 block RAMs in all. The banks read every cycle, and the fabric
  // register behind a bank that was not addressed is cleared, so the banks
  // are simply ORed. Each bank output is registered in the fabric before the
  // OR, because the block RAM clock-to-output delay leaves no time for logic.
  // The bank select is registered with the address and clears that register
  // through its reset input. Decoded into the block RAM's own output reset,
  // it put the queue read and the decode ahead of a net across the die.
  localparam int LOW_BANKS  = 9;
  localparam int HIGH_BANKS = 3;

  logic [39:0] write_bits;
  assign write_bits = write_entry;

  logic [LOW_BANKS-1:0][35:0] low_data;
  logic [HIGH_BANKS-1:0][3:0] high_data;
  logic [LOW_BANKS-1:0][35:0] low_held;
  logic [HIGH_BANKS-1:0][3:0] high_held;
  logic [LOW_BANKS-1:0]       low_skip;
  logic [HIGH_BANKS-1:0]      high_skip;

  for (genvar bank = 0; bank < LOW_BANKS; bank++) begin : g_low
    (* no_rw_check *) logic [35:0] memory [1024];

    always_ff @(posedge clk)
      if (write && write_index[13:10] == 4'(bank))
        memory[write_index[9:0]] <= write_bits[35:0];

    always_ff @(posedge clk) begin
      low_data[bank] <= memory[read_index[9:0]];
      low_skip[bank] <= read_index[13:10] != 4'(bank);
    end

    always_ff @(posedge clk)
      if (low_skip[bank]) low_held[bank] <= '0;
      else                low_held[bank] <= low_data[bank];
  end

  for (genvar bank = 0; bank < HIGH_BANKS; bank++) begin : g_high
    (* no_rw_check *) logic [3:0] memory [4096];

    always_ff @(posedge clk)
      if (write && write_index[13:12] == 2'(bank))
        memory[write_index[11:0]] <= write_bits[39:36];

    always_ff @(posedge clk) begin
      high_data[bank] <= memory[read_index[11:0]];
      high_skip[bank] <= read_index[13:12] != 2'(bank);
    end

    always_ff @(posedge clk)
      if (high_skip[bank]) high_held[bank] <= '0;
      else                 high_held[bank] <= high_data[bank];
  end

  always_comb begin
    logic [39:0] merged;
    merged = '0;
    for (int bank = 0; bank < LOW_BANKS; bank++)
      merged[35:0] = merged[35:0] | low_held[bank];
    for (int bank = 0; bank < HIGH_BANKS; bank++)
      merged[39:36] = merged[39:36] | high_held[bank];
    read_entry = merged;
  end

endmodule
