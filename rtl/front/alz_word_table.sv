// ============================================================================
// alz_word_table.sv    Slot word table and tag compare
// ============================================================================
module alz_word_table
  import alz_pkg::*;
#(
  parameter int SLOT = 0
) (
  input  logic              clk,
  input  logic              rst,

  // Loader port, used between passes
  input  logic              table_write,
  input  logic [SLOT_W-1:0] table_slot,
  input  logic [9:0]        table_row,
  input  logic [53:0]       table_data,
  input  logic              table_config,
  input  logic [2:0]        table_select,
  input  logic [23:0]       table_third,

  // Broadcast words, one per lane
  input  logic [1:0]              word_valid,
  input  logic [1:0][WORD_W-1:0]  hash,

  output logic [1:0]              hit,
  output logic [1:0][QPOS_W-1:0]  hit_qpos
);

  // Slot registers
  logic [2:0]             select;
  logic [2:0][QPOS_W-1:0] third;

  always_ff @(posedge clk)
    if (table_config && table_slot == SLOT_W'(SLOT)) begin
      select <= table_select;
      third  <= table_third;
    end

  // Broadcast leaf. The lookup pipeline is the same in every table, and keep
  // stops synthesis from merging it into one copy that drives all of them.
  logic [1:0]             leaf_valid;
  logic [1:0][WORD_W-1:0] leaf_hash;

  (* keep *) always_ff @(posedge clk) begin
    if (rst)
      leaf_valid <= '0;
    else
      leaf_valid <= word_valid;
    leaf_hash <= hash;
  end

  // Set index
  logic [1:0][9:0]  address;
  logic [1:0]       valid_1;
  logic [1:0][11:0] tag_1;
  logic             write_1;
  logic [53:0]      data_1;

  // The tag is rotated by the slot's select in three shift stages rather
  // than indexed modulo 12, which would map to arithmetic.
  logic [1:0][9:0] set;

  always_comb
    for (int l = 0; l < 2; l++) begin
      logic [16:0] doubled;
      logic [12:0] by_four;
      logic [10:0] by_two;
      logic [9:0]  by_one;
      doubled = {leaf_hash[l][14:10], leaf_hash[l][21:10]};
      by_four = select[2] ? doubled[16:4] : doubled[12:0];
      by_two  = select[1] ? by_four[12:2] : by_four[10:0];
      by_one  = select[0] ? by_two[10:1] : by_two[9:0];
      set[l]  = leaf_hash[l][9:0] ^ by_one;
    end

  always_ff @(posedge clk)
    data_1 <= table_data;

  (* keep *) always_ff @(posedge clk) begin
    write_1 <= table_write && table_slot == SLOT_W'(SLOT);
    address[0] <= (table_write && table_slot == SLOT_W'(SLOT)) ? table_row : set[0];
    address[1] <= set[1];
    valid_1    <= rst ? '0 : leaf_valid;
    tag_1[0]   <= leaf_hash[0][21:10];
    tag_1[1]   <= leaf_hash[1][21:10];
  end

  // Row read, two cycles
  logic [1:0][53:0] row;

  alz_table_ram ram (
    .clk       (clk),
    .a_address (address[0]),
    .a_write   (write_1),
    .a_data    (data_1),
    .a_q       (row[0]),
    .b_address (address[1]),
    .b_q       (row[1])
  );

  logic [1:0]       valid_2, valid_3, valid_4;
  logic [1:0][11:0] tag_2, tag_3, tag_4;

  (* keep *) always_ff @(posedge clk) begin
    valid_2 <= rst ? '0 : valid_1;
    tag_2   <= tag_1;
    valid_3 <= rst ? '0 : valid_2;
    tag_3   <= tag_2;
    valid_4 <= rst ? '0 : valid_3;
    tag_4   <= tag_3;
  end

  // Rows in fabric. The block RAM output routes to these registers alone, so
  // the compare starts from a register beside it.
  logic [1:0][53:0] row_4;

  (* keep *) always_ff @(posedge clk)
    row_4 <= row;

  // Tag compare
  for (genvar l = 0; l < 2; l++) begin : g_lane
    logic [11:0]       tag0, tag1, tag2;
    logic [QPOS_W-1:0] pos0, pos1;
    logic [1:0]        pointer;
    logic              match0, match1, match2;

    assign tag0    = row_4[l][11:0];
    assign pos0    = row_4[l][19:12];
    assign tag1    = row_4[l][31:20];
    assign pos1    = row_4[l][39:32];
    assign tag2    = row_4[l][51:40];
    assign pointer = row_4[l][53:52];

    assign match0 = tag0 == tag_4[l] && pos0 != EMPTY_POS;
    assign match1 = tag1 == tag_4[l] && pos1 != EMPTY_POS;
    assign match2 = tag2 == tag_4[l] && pointer != 2'd3;

    always_ff @(posedge clk) begin
      hit[l] <= !rst && valid_4[l] && (match0 || match1 || match2);
      if (match0)
        hit_qpos[l] <= pos0;
      else if (match1)
        hit_qpos[l] <= pos1;
      else if (pointer[1])
        hit_qpos[l] <= third[2];
      else
        hit_qpos[l] <= third[pointer[0]];
    end
  end

endmodule
