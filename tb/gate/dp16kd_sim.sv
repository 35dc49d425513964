// ============================================================================
// dp16kd_sim.sv   Behavioural DP16KD block RAM for netlist simulation
// ============================================================================
`timescale 1ps / 1ps

// The installed cell library declares DP16KD as a black box, so the netlist
// runs need this model. It follows the port and width conventions that the
// synthesis library's block RAM mapping assumes: 9, 18 and 36-bit ports
// address 9-bit units, 1, 2 and 4-bit ports address the data bits only,
// 18 and 36-bit writes take their byte enables on the low address pins, and
// a 36-bit port pairs port A's inputs and port B's outputs.
module DP16KD (
  input  DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
  input  ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
  input  CEA, OCEA, CLKA, WEA, RSTA,
  input  CSA2, CSA1, CSA0,
  output DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,

  input  DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
  input  ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
  input  CEB, OCEB, CLKB, WEB, RSTB,
  input  CSB2, CSB1, CSB0,
  output DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);

  // --------------------------------------------------------------------------
  // Parameters
  // --------------------------------------------------------------------------
  parameter DATA_WIDTH_A        = 18;
  parameter DATA_WIDTH_B        = 18;
  parameter REGMODE_A           = "NOREG";
  parameter REGMODE_B           = "NOREG";
  parameter RESETMODE           = "SYNC";
  parameter ASYNC_RESET_RELEASE = "SYNC";
  parameter CSDECODE_A          = "0b000";
  parameter CSDECODE_B          = "0b000";
  parameter WRITEMODE_A         = "NORMAL";
  parameter WRITEMODE_B         = "NORMAL";
  parameter CLKAMUX             = "CLKA";
  parameter CLKBMUX             = "CLKB";
  parameter GSR                 = "ENABLED";
  parameter INIT_DATA           = "STATIC";
  parameter WID                 = 0;

  // Pin inversions other than the clocks are not modelled
  parameter DIA17MUX = "DIA17", DIA16MUX = "DIA16", DIA15MUX = "DIA15", DIA14MUX = "DIA14";
  parameter DIA13MUX = "DIA13", DIA12MUX = "DIA12", DIA11MUX = "DIA11", DIA10MUX = "DIA10";
  parameter DIA9MUX = "DIA9", DIA8MUX = "DIA8", DIA7MUX = "DIA7", DIA6MUX = "DIA6";
  parameter DIA5MUX = "DIA5", DIA4MUX = "DIA4", DIA3MUX = "DIA3", DIA2MUX = "DIA2";
  parameter DIA1MUX = "DIA1", DIA0MUX = "DIA0", ADA13MUX = "ADA13", ADA12MUX = "ADA12";
  parameter ADA11MUX = "ADA11", ADA10MUX = "ADA10", ADA9MUX = "ADA9", ADA8MUX = "ADA8";
  parameter ADA7MUX = "ADA7", ADA6MUX = "ADA6", ADA5MUX = "ADA5", ADA4MUX = "ADA4";
  parameter ADA3MUX = "ADA3", ADA2MUX = "ADA2", ADA1MUX = "ADA1", ADA0MUX = "ADA0", CEAMUX = "CEA";
  parameter OCEAMUX = "OCEA", WEAMUX = "WEA", RSTAMUX = "RSTA", CSA2MUX = "CSA2", CSA1MUX = "CSA1";
  parameter CSA0MUX = "CSA0", DOA17MUX = "DOA17", DOA16MUX = "DOA16", DOA15MUX = "DOA15";
  parameter DOA14MUX = "DOA14", DOA13MUX = "DOA13", DOA12MUX = "DOA12", DOA11MUX = "DOA11";
  parameter DOA10MUX = "DOA10", DOA9MUX = "DOA9", DOA8MUX = "DOA8", DOA7MUX = "DOA7";
  parameter DOA6MUX = "DOA6", DOA5MUX = "DOA5", DOA4MUX = "DOA4", DOA3MUX = "DOA3";
  parameter DOA2MUX = "DOA2", DOA1MUX = "DOA1", DOA0MUX = "DOA0", DIB17MUX = "DIB17";
  parameter DIB16MUX = "DIB16", DIB15MUX = "DIB15", DIB14MUX = "DIB14", DIB13MUX = "DIB13";
  parameter DIB12MUX = "DIB12", DIB11MUX = "DIB11", DIB10MUX = "DIB10", DIB9MUX = "DIB9";
  parameter DIB8MUX = "DIB8", DIB7MUX = "DIB7", DIB6MUX = "DIB6", DIB5MUX = "DIB5";
  parameter DIB4MUX = "DIB4", DIB3MUX = "DIB3", DIB2MUX = "DIB2", DIB1MUX = "DIB1";
  parameter DIB0MUX = "DIB0", ADB13MUX = "ADB13", ADB12MUX = "ADB12", ADB11MUX = "ADB11";
  parameter ADB10MUX = "ADB10", ADB9MUX = "ADB9", ADB8MUX = "ADB8", ADB7MUX = "ADB7";
  parameter ADB6MUX = "ADB6", ADB5MUX = "ADB5", ADB4MUX = "ADB4", ADB3MUX = "ADB3";
  parameter ADB2MUX = "ADB2", ADB1MUX = "ADB1", ADB0MUX = "ADB0", CEBMUX = "CEB", OCEBMUX = "OCEB";
  parameter WEBMUX = "WEB", RSTBMUX = "RSTB", CSB2MUX = "CSB2", CSB1MUX = "CSB1", CSB0MUX = "CSB0";
  parameter DOB17MUX = "DOB17", DOB16MUX = "DOB16", DOB15MUX = "DOB15", DOB14MUX = "DOB14";
  parameter DOB13MUX = "DOB13", DOB12MUX = "DOB12", DOB11MUX = "DOB11", DOB10MUX = "DOB10";
  parameter DOB9MUX = "DOB9", DOB8MUX = "DOB8", DOB7MUX = "DOB7", DOB6MUX = "DOB6";
  parameter DOB5MUX = "DOB5", DOB4MUX = "DOB4", DOB3MUX = "DOB3", DOB2MUX = "DOB2";
  parameter DOB1MUX = "DOB1", DOB0MUX = "DOB0";

  parameter [319:0] INITVAL_00 = 320'h0;
  parameter [319:0] INITVAL_01 = 320'h0;
  parameter [319:0] INITVAL_02 = 320'h0;
  parameter [319:0] INITVAL_03 = 320'h0;
  parameter [319:0] INITVAL_04 = 320'h0;
  parameter [319:0] INITVAL_05 = 320'h0;
  parameter [319:0] INITVAL_06 = 320'h0;
  parameter [319:0] INITVAL_07 = 320'h0;
  parameter [319:0] INITVAL_08 = 320'h0;
  parameter [319:0] INITVAL_09 = 320'h0;
  parameter [319:0] INITVAL_0A = 320'h0;
  parameter [319:0] INITVAL_0B = 320'h0;
  parameter [319:0] INITVAL_0C = 320'h0;
  parameter [319:0] INITVAL_0D = 320'h0;
  parameter [319:0] INITVAL_0E = 320'h0;
  parameter [319:0] INITVAL_0F = 320'h0;
  parameter [319:0] INITVAL_10 = 320'h0;
  parameter [319:0] INITVAL_11 = 320'h0;
  parameter [319:0] INITVAL_12 = 320'h0;
  parameter [319:0] INITVAL_13 = 320'h0;
  parameter [319:0] INITVAL_14 = 320'h0;
  parameter [319:0] INITVAL_15 = 320'h0;
  parameter [319:0] INITVAL_16 = 320'h0;
  parameter [319:0] INITVAL_17 = 320'h0;
  parameter [319:0] INITVAL_18 = 320'h0;
  parameter [319:0] INITVAL_19 = 320'h0;
  parameter [319:0] INITVAL_1A = 320'h0;
  parameter [319:0] INITVAL_1B = 320'h0;
  parameter [319:0] INITVAL_1C = 320'h0;
  parameter [319:0] INITVAL_1D = 320'h0;
  parameter [319:0] INITVAL_1E = 320'h0;
  parameter [319:0] INITVAL_1F = 320'h0;
  parameter [319:0] INITVAL_20 = 320'h0;
  parameter [319:0] INITVAL_21 = 320'h0;
  parameter [319:0] INITVAL_22 = 320'h0;
  parameter [319:0] INITVAL_23 = 320'h0;
  parameter [319:0] INITVAL_24 = 320'h0;
  parameter [319:0] INITVAL_25 = 320'h0;
  parameter [319:0] INITVAL_26 = 320'h0;
  parameter [319:0] INITVAL_27 = 320'h0;
  parameter [319:0] INITVAL_28 = 320'h0;
  parameter [319:0] INITVAL_29 = 320'h0;
  parameter [319:0] INITVAL_2A = 320'h0;
  parameter [319:0] INITVAL_2B = 320'h0;
  parameter [319:0] INITVAL_2C = 320'h0;
  parameter [319:0] INITVAL_2D = 320'h0;
  parameter [319:0] INITVAL_2E = 320'h0;
  parameter [319:0] INITVAL_2F = 320'h0;
  parameter [319:0] INITVAL_30 = 320'h0;
  parameter [319:0] INITVAL_31 = 320'h0;
  parameter [319:0] INITVAL_32 = 320'h0;
  parameter [319:0] INITVAL_33 = 320'h0;
  parameter [319:0] INITVAL_34 = 320'h0;
  parameter [319:0] INITVAL_35 = 320'h0;
  parameter [319:0] INITVAL_36 = 320'h0;
  parameter [319:0] INITVAL_37 = 320'h0;
  parameter [319:0] INITVAL_38 = 320'h0;
  parameter [319:0] INITVAL_39 = 320'h0;
  parameter [319:0] INITVAL_3A = 320'h0;
  parameter [319:0] INITVAL_3B = 320'h0;
  parameter [319:0] INITVAL_3C = 320'h0;
  parameter [319:0] INITVAL_3D = 320'h0;
  parameter [319:0] INITVAL_3E = 320'h0;
  parameter [319:0] INITVAL_3F = 320'h0;

  // --------------------------------------------------------------------------
  // Geometry
  // --------------------------------------------------------------------------
  localparam SHIFT_A  = DATA_WIDTH_A == 36 ? 5 : DATA_WIDTH_A == 18 ? 4 : DATA_WIDTH_A == 9 ? 3 :
                        DATA_WIDTH_A == 4 ? 2 : DATA_WIDTH_A == 2 ? 1 : 0;
  localparam SHIFT_B  = DATA_WIDTH_B == 36 ? 5 : DATA_WIDTH_B == 18 ? 4 : DATA_WIDTH_B == 9 ? 3 :
                        DATA_WIDTH_B == 4 ? 2 : DATA_WIDTH_B == 2 ? 1 : 0;
  localparam PARITY_A = DATA_WIDTH_A >= 9;
  localparam PARITY_B = DATA_WIDTH_B >= 9;
  localparam WIDE_A   = DATA_WIDTH_A == 36;
  localparam WIDE_B   = DATA_WIDTH_B == 36;

  reg store [0:18431];

  function integer position(input integer index, input integer bit_index, input integer width,
                            input integer parity);
    integer linear;
    begin
      linear = index * width + bit_index;
      position = parity != 0 ? linear : (linear / 8) * 9 + linear % 8;
    end
  endfunction

  function [35:0] read_word(input integer index, input integer width, input integer parity);
    integer k;
    begin
      read_word = 36'd0;
      for (k = 0; k < width; k = k + 1)
        read_word[k] = store[position(index, k, width, parity)];
    end
  endfunction

  task write_word(input integer index, input integer width, input integer parity,
                  input [35:0] data, input [3:0] byte_enable);
    integer k;
    begin
      for (k = 0; k < width; k = k + 1)
        if (width < 18 || byte_enable[k / 9])
          store[position(index, k, width, parity)] = data[k];
    end
  endtask

  function [319:0] initval(input integer index);
    begin
      case (index)
       0: initval = INITVAL_00;
       1: initval = INITVAL_01;
       2: initval = INITVAL_02;
       3: initval = INITVAL_03;
       4: initval = INITVAL_04;
       5: initval = INITVAL_05;
       6: initval = INITVAL_06;
       7: initval = INITVAL_07;
       8: initval = INITVAL_08;
       9: initval = INITVAL_09;
      10: initval = INITVAL_0A;
      11: initval = INITVAL_0B;
      12: initval = INITVAL_0C;
      13: initval = INITVAL_0D;
      14: initval = INITVAL_0E;
      15: initval = INITVAL_0F;
      16: initval = INITVAL_10;
      17: initval = INITVAL_11;
      18: initval = INITVAL_12;
      19: initval = INITVAL_13;
      20: initval = INITVAL_14;
      21: initval = INITVAL_15;
      22: initval = INITVAL_16;
      23: initval = INITVAL_17;
      24: initval = INITVAL_18;
      25: initval = INITVAL_19;
      26: initval = INITVAL_1A;
      27: initval = INITVAL_1B;
      28: initval = INITVAL_1C;
      29: initval = INITVAL_1D;
      30: initval = INITVAL_1E;
      31: initval = INITVAL_1F;
      32: initval = INITVAL_20;
      33: initval = INITVAL_21;
      34: initval = INITVAL_22;
      35: initval = INITVAL_23;
      36: initval = INITVAL_24;
      37: initval = INITVAL_25;
      38: initval = INITVAL_26;
      39: initval = INITVAL_27;
      40: initval = INITVAL_28;
      41: initval = INITVAL_29;
      42: initval = INITVAL_2A;
      43: initval = INITVAL_2B;
      44: initval = INITVAL_2C;
      45: initval = INITVAL_2D;
      46: initval = INITVAL_2E;
      47: initval = INITVAL_2F;
      48: initval = INITVAL_30;
      49: initval = INITVAL_31;
      50: initval = INITVAL_32;
      51: initval = INITVAL_33;
      52: initval = INITVAL_34;
      53: initval = INITVAL_35;
      54: initval = INITVAL_36;
      55: initval = INITVAL_37;
      56: initval = INITVAL_38;
      57: initval = INITVAL_39;
      58: initval = INITVAL_3A;
      59: initval = INITVAL_3B;
      60: initval = INITVAL_3C;
      61: initval = INITVAL_3D;
      62: initval = INITVAL_3E;
      63: initval = INITVAL_3F;
        default: initval = 320'h0;
      endcase
    end
  endfunction

  // --------------------------------------------------------------------------
  // Configuration checks and initial contents
  // --------------------------------------------------------------------------
  integer row;
  integer column;
  reg [319:0] init_block;

  initial begin
    if (SHIFT_A == 0 && DATA_WIDTH_A != 1 || SHIFT_B == 0 && DATA_WIDTH_B != 1)
      $fatal(1, "DP16KD %m: unsupported data width %0d/%0d", DATA_WIDTH_A, DATA_WIDTH_B);
    if (RESETMODE != "SYNC" && RESETMODE != "ASYNC")
      $fatal(1, "DP16KD %m: unknown reset mode");
    if (WIDE_A && !WIDE_B && DATA_WIDTH_B < 9 || WIDE_B && !WIDE_A)
      $fatal(1, "DP16KD %m: a 36-bit port pairs a 36-bit write on A with a read on B");
    if (WIDE_B && REGMODE_A != REGMODE_B)
      $fatal(1, "DP16KD %m: a 36-bit read takes one output register mode");
`ifndef DP16KD_X_INIT
    for (row = 0; row < 1024; row = row + 1) begin
      init_block = initval(row / 16);
      for (column = 0; column < 18; column = column + 1)
        store[row * 18 + column] = init_block[(row % 16) * 20 + column];
    end
`endif
  end

  // --------------------------------------------------------------------------
  // Ports
  // --------------------------------------------------------------------------
  wire [13:0] address_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
  wire [13:0] address_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
  wire [35:0] data_a    = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0, DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
  wire [35:0] data_b    = {18'd0, DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};

  wire clock_a  = CLKAMUX == "INV" ? !CLKA : CLKA;
  wire clock_b  = CLKBMUX == "INV" ? !CLKB : CLKB;
  wire select_a = {CSA2, CSA1, CSA0} == {CSDECODE_A[16], CSDECODE_A[8], CSDECODE_A[0]};
  wire select_b = {CSB2, CSB1, CSB0} == {CSDECODE_B[16], CSDECODE_B[8], CSDECODE_B[0]};

  // Byte enables sit on the address pins below the word address
  wire [3:0] enable_a = WIDE_A ? address_a[3:0] : {2'b00, address_a[1:0]};
  wire [3:0] enable_b = {2'b00, address_b[1:0]};

`ifdef DP16KD_X_INIT
  reg [17:0] latch_a;
  reg [17:0] hold_a;
  reg [35:0] latch_b;
  reg [35:0] hold_b;
`else
  reg [17:0] latch_a = 18'd0;
  reg [17:0] hold_a  = 18'd0;
  reg [35:0] latch_b = 36'd0;
  reg [35:0] hold_b  = 36'd0;
`endif
  reg [35:0] old_a;
  reg [35:0] old_b;
  reg [17:0] last_latch_a;
  reg [17:0] last_hold_a;
  reg [35:0] last_latch_b;
  reg [35:0] last_hold_b;

  // An asynchronous reset clears the outputs at once. It is counted here and
  // applied to the latches at the port's next clock edge, so that each
  // register keeps a single driver.
  localparam RESET_ASYNC = RESETMODE == "ASYNC";

  integer reset_events_a = 0;
  integer reset_events_b = 0;
  integer reset_taken_a  = 0;
  integer reset_taken_b  = 0;

  always @(posedge RSTA) if (RESET_ASYNC) reset_events_a = reset_events_a + 1;
  always @(posedge RSTB) if (RESET_ASYNC) reset_events_b = reset_events_b + 1;

  wire cleared_a = RESET_ASYNC && (RSTA || reset_events_a != reset_taken_a);
  wire cleared_b = RESET_ASYNC && (RSTB || reset_events_b != reset_taken_b);

  // Port A, or the write half of a 36-bit pair. A write in NORMAL mode
  // leaves the output latch as it was. A synchronous reset blocks the write.
  always @(posedge clock_a) begin
    last_latch_a = cleared_a ? 18'd0 : latch_a;
    last_hold_a  = cleared_a ? 18'd0 : hold_a;
    reset_taken_a <= reset_events_a;
    if (RSTA) begin
      latch_a <= 18'd0;
      hold_a  <= 18'd0;
      if (RESET_ASYNC && CEA && select_a && WEA)
        write_word(address_a >> SHIFT_A, DATA_WIDTH_A, PARITY_A, data_a, enable_a);
    end else begin
      hold_a  <= OCEA ? last_latch_a : last_hold_a;
      latch_a <= last_latch_a;
      if (CEA && select_a) begin
        old_a = read_word(address_a >> SHIFT_A, DATA_WIDTH_A, PARITY_A);
        if (WEA)
          write_word(address_a >> SHIFT_A, DATA_WIDTH_A, PARITY_A, data_a, enable_a);
        if (!WIDE_A) begin
          if (!WEA || WRITEMODE_A == "READBEFOREWRITE")
            latch_a <= old_a[17:0];
          else if (WRITEMODE_A == "WRITETHROUGH")
            latch_a <= read_word(address_a >> SHIFT_A, DATA_WIDTH_A, PARITY_A);
        end
      end
    end
  end

  // Port B, or the read half of a 36-bit pair
  always @(posedge clock_b) begin
    last_latch_b = cleared_b ? 36'd0 : latch_b;
    last_hold_b  = cleared_b ? 36'd0 : hold_b;
    reset_taken_b <= reset_events_b;
    if (RSTB) begin
      latch_b <= 36'd0;
      hold_b  <= 36'd0;
      if (RESET_ASYNC && CEB && select_b && WEB && !WIDE_B)
        write_word(address_b >> SHIFT_B, DATA_WIDTH_B, PARITY_B, data_b, enable_b);
    end else begin
      hold_b  <= OCEB ? last_latch_b : last_hold_b;
      latch_b <= last_latch_b;
      if (CEB && select_b) begin
        old_b = read_word(address_b >> SHIFT_B, DATA_WIDTH_B, PARITY_B);
        if (WEB && !WIDE_B)
          write_word(address_b >> SHIFT_B, DATA_WIDTH_B, PARITY_B, data_b, enable_b);
        if (!WEB || WIDE_B || WRITEMODE_B == "READBEFOREWRITE")
          latch_b <= old_b;
        else if (WRITEMODE_B == "WRITETHROUGH")
          latch_b <= read_word(address_b >> SHIFT_B, DATA_WIDTH_B, PARITY_B);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------
  wire [17:0] out_a = cleared_a ? 18'd0 : REGMODE_A == "OUTREG" ? hold_a : latch_a;
  wire [35:0] out_b = cleared_b ? 36'd0 : REGMODE_B == "OUTREG" ? hold_b : latch_b;

  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = WIDE_B ? out_b[17:0] : out_a;
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = WIDE_B ? out_b[35:18] : out_b[17:0];

endmodule
