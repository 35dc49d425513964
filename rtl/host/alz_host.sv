// ============================================================================
// alz_host.sv    Frame parser, registers, pass control and transmit
// ============================================================================
module alz_host
  import alz_pkg::*;
#(
  parameter int CYCLES_PER_US = 100
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               lock_rst,     // power-on and PLL A unlock alone

  // Receive words, bit 32 flags a byte enable low
  input  logic               rx_valid,
  output logic               rx_ready,
  input  logic [32:0]        rx_data,

  // Transmit words
  output logic               tx_valid,
  input  logic               tx_ready,
  output logic [31:0]        tx_data,
  output logic               tx_last,

  // RESULTS frames from the formatter
  input  logic               result_valid,
  output logic               result_ready,
  input  logic [31:0]        result_data,
  input  logic               result_last,

  // Formatter state and control
  input  logic [31:0]        results_sent,
  input  logic [31:0]        results_held,
  input  logic [31:0]        ack_point,
  input  logic               results_drained,
  output logic               ack_valid,
  output logic [31:0]        ack_index,
  output logic               replay,
  output logic               stop_output,
  output logic               lanes_restart,

  // Chunk writes
  output logic               chunk_valid,
  input  logic               chunk_ready,
  output logic [1:0]         chunk_kind,
  output logic               chunk_buffer,
  output logic [23:0]        chunk_address,
  output logic [31:0]        chunk_data,
  input  logic               commit_valid,
  input  logic               commit_ok,
  input  logic [23:0]        committed_a,
  input  logic [23:0]        committed_b,
  input  logic               chunk_abort,
  output logic               chunk_abort_clear,

  // Query store and slots
  output logic               store_valid,
  input  logic               store_ready,
  output logic [8:0]         store_address,
  output logic [31:0]        store_data,
  output logic               slot_valid,
  input  logic               slot_ready,
  output logic [SLOT_W-1:0]  slot_index,
  output slot_cfg_t          slot_cfg,
  input  logic               slot_done,
  input  logic [SLOT_W-1:0]  slot_done_index,
  input  logic               slot_loaded,
  input  logic               slot_failed,
  input  logic [2:0]         slot_select,
  input  logic [SLOTS-1:0]   slots_loaded,
  output logic               slot_share_check,
  input  logic               slot_share_done,
  input  logic               slot_shared,

  // Pass control
  output search_regs_t       search_regs,
  output logic               pass_start,
  output logic               pass_buffer,
  output logic [LEN_W-1:0]   lane0_end,
  output logic [POS_W-1:0]   lane1_start,
  output logic [23:0]        lane0_word_end,
  output logic [22:0]        lane1_word_first,
  output logic [23:0]        lane1_word_end,
  output logic               pass_freeze,
  output logic               pass_abort,
  input  logic               abort_busy,
  input  logic               front_done,
  input  logic               dispatch_idle,

  // Counters kept by other units
  input  logic [LEN_W-1:0]   lane0_position,
  input  logic [LEN_W-1:0]   lane1_position,
  input  logic [31:0]        freeze_cycles,
  input  logic [31:0]        seeds_lane0,
  input  logic [31:0]        seeds_lane1,
  input  logic [31:0]        extensions_issued,
  input  logic [31:0]        seeds_dropped,
  input  logic [31:0]        results_reported,
  input  logic [3:0][31:0]   stall_cycles,
  input  logic [31:0]        faults,

  // Reset status and requests
  input  logic               bridge_down,
  input  logic               core_in_reset,
  input  logic               ext_in_reset,
  input  logic               sdram_in_reset,
  output logic               soft_reset_request,
  output logic               ext_reset_request,
  output logic               sdram_reset_request,
  output logic               bridge_reset_request,
  output logic               link_reset
);

  // --------------------------------------------------------------------------
  // Protocol constants
  // --------------------------------------------------------------------------
  localparam logic [15:0] HOST_SYNC = 16'hA75B;
  localparam logic [15:0] CARD_SYNC = 16'h5EB1;
  localparam int          BUF_WORDS = 512;
  localparam logic [31:0] DESIGN_ID = 32'hA1B5_0100;

  localparam logic [7:0] OP_REG_WRITE    = 8'h01;
  localparam logic [7:0] OP_REG_READ     = 8'h02;
  localparam logic [7:0] OP_STORE_WRITE  = 8'h10;
  localparam logic [7:0] OP_SLOT_LOAD    = 8'h11;
  localparam logic [7:0] OP_SLOT_MASK    = 8'h12;
  localparam logic [7:0] OP_CHUNK_WRITE  = 8'h20;
  localparam logic [7:0] OP_PASS_START   = 8'h30;
  localparam logic [7:0] OP_RESULT_ACK   = 8'h31;
  localparam logic [7:0] OP_RESUME       = 8'h32;
  localparam logic [7:0] OP_ABORT        = 8'h33;
  localparam logic [7:0] OP_STATUS       = 8'h38;
  localparam logic [7:0] OP_SOFT_RESET   = 8'h3C;
  localparam logic [7:0] OP_EXT_RESET    = 8'h3D;
  localparam logic [7:0] OP_SDRAM_RESET  = 8'h3E;
  localparam logic [7:0] OP_BRIDGE_RESET = 8'h3F;

  localparam logic [7:0] CARD_ACK         = 8'h81;
  localparam logic [7:0] CARD_REG_DATA    = 8'h82;
  localparam logic [7:0] CARD_STOP_REPORT = 8'h91;
  localparam logic [7:0] CARD_PASS_REPORT = 8'h92;
  localparam logic [7:0] CARD_ERROR       = 8'hE0;

  localparam logic [3:0] E_NONE        = 4'd0;
  localparam logic [3:0] E_BAD_CHECK   = 4'd1;
  localparam logic [3:0] E_BAD_ARG     = 4'd2;
  localparam logic [3:0] E_BUSY        = 4'd3;
  localparam logic [3:0] E_OFFSET      = 4'd4;
  localparam logic [3:0] E_ACK_RANGE   = 4'd5;
  localparam logic [3:0] E_NOT_FROZEN  = 4'd6;
  localparam logic [3:0] E_SDRAM_RESET = 4'd7;
  localparam logic [3:0] E_IN_RESET    = 4'd8;
  localparam logic [3:0] E_FRAMING     = 4'd9;

  localparam logic [1:0] MARK_DATA    = 2'd0;
  localparam logic [1:0] MARK_COMMIT  = 2'd1;
  localparam logic [1:0] MARK_DISCARD = 2'd2;
  localparam logic [1:0] MARK_CLEAR   = 2'd3;

  localparam logic [3:0] S_IDLE    = 4'd0;
  localparam logic [3:0] S_RUNNING = 4'd1;
  localparam logic [3:0] S_FROZEN  = 4'd2;
  localparam logic [3:0] S_DONE    = 4'd3;
  localparam logic [3:0] S_ABORTED = 4'd4;

  localparam logic [3:0] R_NONE         = 4'd0;
  localparam logic [3:0] R_BRIDGE_LOST  = 4'd1;
  localparam logic [3:0] R_HOST_TIMEOUT = 4'd2;
  localparam logic [3:0] R_BRIDGE_RESET = 4'd3;
  localparam logic [3:0] R_SDRAM_RESET  = 4'd4;

  localparam logic [23:0] BUFFER_WORDS = 24'h80_0000;
  localparam logic [15:0] CLEAR_KEY    = 16'hA5C1;    // STATUS ARG that clears the abort flag

  // BRIDGE_RESET drain wait, 1 ms, and the bound on waiting for a requested
  // reset to be seen
  localparam int          DRAIN_CYCLES = 1000 * CYCLES_PER_US;
  localparam int          DRAIN_W      = $clog2(DRAIN_CYCLES);
  localparam int          SEEN_CYCLES  = 1024;

  typedef struct packed {
    logic reg_write;
    logic reg_read;
    logic store_write;
    logic slot_load;
    logic slot_mask;
    logic chunk_write;
    logic pass_start;
    logic result_ack;
    logic resume;
    logic abort_pass;
    logic status;
    logic soft_reset;
    logic ext_reset;
    logic sdram_reset;
    logic bridge_reset;
  } command_t;

  function automatic command_t decode_command(input logic [7:0] op);
    command_t command;
    command.reg_write    = op == OP_REG_WRITE;
    command.reg_read     = op == OP_REG_READ;
    command.store_write  = op == OP_STORE_WRITE;
    command.slot_load    = op == OP_SLOT_LOAD;
    command.slot_mask    = op == OP_SLOT_MASK;
    command.chunk_write  = op == OP_CHUNK_WRITE;
    command.pass_start   = op == OP_PASS_START;
    command.result_ack   = op == OP_RESULT_ACK;
    command.resume       = op == OP_RESUME;
    command.abort_pass   = op == OP_ABORT;
    command.status       = op == OP_STATUS;
    command.soft_reset   = op == OP_SOFT_RESET;
    command.ext_reset    = op == OP_EXT_RESET;
    command.sdram_reset  = op == OP_SDRAM_RESET;
    command.bridge_reset = op == OP_BRIDGE_RESET;
    return command;
  endfunction

  // Words readable from an address to the end of its block, zero if none
  function automatic logic [5:0] read_room(input logic [7:0] address);
    case (address[7:4])
      4'h0:    return address[3:1] == 3'd0 ? 6'd2 - 6'(address[0]) : 6'd0;
      4'h1:    return address[3:0] <= 4'hC ? 6'd13 - 6'(address[3:0]) : 6'd0;
      4'h2:    return address[3:1] == 3'd0 ? 6'd2 - 6'(address[0]) : 6'd0;
      4'h4:    return 6'd32 - 6'(address[3:0]);
      4'h5:    return 6'd16 - 6'(address[3:0]);
      4'h8:    return 6'd23 - 6'(address[3:0]);
      4'h9:    return address[3:0] <= 4'h6 ? 6'd7 - 6'(address[3:0]) : 6'd0;
      default: return 6'd0;
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------
  logic [7:0]          window;
  logic [3:0]          threshold;
  logic [3:0]          reward;
  logic [3:0]          penalty;
  logic [7:0]          xdrop;
  logic [SCORE_W-1:0]  report_min;
  logic [13:0]         guard;
  logic [LEN_W-1:0]    chunk_len;
  logic [POS_W-1:0]    midpoint;
  logic [POS_W-1:0]    report_lo;
  logic [LEN_W-1:0]    report_hi;
  logic [15:0]         host_timeout;
  logic [15:0]         gap_timeout;
  logic [13:0]         slot_info [SLOTS];    // length, select, failed, loaded
  logic [SLOTS-1:0]    slot_known;

  logic [3:0]          pass_state;
  logic [3:0]          stop_reason;
  logic                active_buffer;
  logic [23:0]         sdram_count [2];      // counts as the SDRAM unit last reported them
  logic [23:0]         committed [2];
  /* verilator lint_off PROCASSINIT */
  logic [1:0]          restart_open = 2'b00;
  /* verilator lint_on PROCASSINIT */
  /* verilator lint_off PROCASSINIT */
  logic                chunk_aborted = 1'b0;
  /* verilator lint_on PROCASSINIT */
  logic                chunk_abort_set;
  /* verilator lint_off PROCASSINIT */
  logic [7:0]          abort_ticket = 8'd0;
  logic                abort_sdram_last = 1'b0;
  /* verilator lint_on PROCASSINIT */
  logic                abort_ticket_step;
  logic                abort_clear;
  logic [15:0]         pass_count;
  logic                freeze_at_max;
  logic                freeze_saturated;
  logic [3:0]          freeze_guard;
  logic [31:0]         freeze_word;
  logic [31:0]         framing_errors;
  logic                framing_event;
  logic [31:0]         abandoned;
  logic [31:0]         check_errors;

  logic                soft_apply;
  logic                link_keep;
  logic                pass_running;
  logic [31:0]         sent_high;        // highest index sent in the pass, plus one

  assign pass_running = pass_state == S_RUNNING || pass_state == S_FROZEN;

  assign search_regs = '{
    window:     window,
    threshold:  threshold,
    reward:     reward,
    penalty:    penalty,
    xdrop:      xdrop,
    report_min: report_min,
    guard:      guard,
    chunk_len:  chunk_len,
    midpoint:   midpoint,
    report_lo:  report_lo,
    report_hi:  report_hi
  };

  // Lane ranges
  logic [LEN_W-1:0] guarded_end;
  logic             args_ok;
  logic [1:0]       length_fits;

  always_ff @(posedge clk) begin
    guarded_end      <= LEN_W'(midpoint) + LEN_W'(guard);
    lane0_end        <= guarded_end < chunk_len ? guarded_end : chunk_len;
    lane1_start      <= midpoint > POS_W'(guard) ? midpoint - POS_W'(guard) : '0;
    lane0_word_end   <= 24'((lane0_end + 28'd15) >> 4);
    lane1_word_first <= lane1_start[POS_W-1:4];
    lane1_word_end   <= 24'((chunk_len + 28'd15) >> 4);
    args_ok          <= 8'(threshold) <= window && midpoint != '0
                     && LEN_W'(midpoint) < chunk_len;
    length_fits[0]   <= chunk_len <= {committed[0], 4'd0};
    length_fits[1]   <= chunk_len <= {committed[1], 4'd0};
  end

  // Register write check, bit i is set when the value fits register 0x10 + i
  function automatic logic [12:0] write_fits(input logic [31:0] value);
    logic exact_2_27;
    logic byte_ok;
    logic nibble_ok;
    logic half_ok;
    exact_2_27 = value == 32'h0800_0000;
    byte_ok    = value[31:8] == '0 && value[7:0] != '0;
    nibble_ok  = value[31:4] == '0 && value[3:0] != '0;
    half_ok    = value[31:16] == '0 && value[15:0] != '0;
    return {
      half_ok,                                                        // 0x1C
      half_ok,                                                        // 0x1B
      exact_2_27 || value[31:27] == '0,                               // 0x1A
      value[31:27] == '0,                                             // 0x19
      value[31:27] == '0 && value[26:0] != '0,                        // 0x18
      exact_2_27 || (value[31:27] == '0
                     && (value[26:4] != '0 || value[3:0] >= 4'd11)),  // 0x17
      value[31:14] == '0,                                             // 0x16
      value[31:17] == '0,                                             // 0x15
      byte_ok,                                                        // 0x14
      nibble_ok,                                                      // 0x13
      nibble_ok,                                                      // 0x12
      nibble_ok && value[3:0] <= 4'd8,                                // 0x11
      byte_ok                                                         // 0x10
    };
  endfunction

  // --------------------------------------------------------------------------
  // Register read
  // --------------------------------------------------------------------------
  // The read is an AND-OR multiplexer. Each part holds zero unless the
  // address falls in its range, so the second stage is an OR of seven words.
  // The ranges are decoded a cycle ahead of the parts, in the cycle that the
  // responder leaves between the address and its word.
  logic [7:0]  read_address;
  logic [3:0]  read_index;       // address bits 5 and 2 to 0
  logic [6:0]  read_enable;
  logic [13:1] read_slot_info;
  logic        read_slot_loaded;
  logic [31:0] read_part [7];
  logic [31:0] read_data;
  logic [31:0] faults_seen;    // the dispatcher's fault flags, registered here
  logic        fault_any;
  logic        abort_shown;

  // The fault flags come from the dispatcher across the die. They are
  // registered before the read multiplexer, and their OR a cycle later, so a
  // read shows a fault at most two cycles after it is raised.
  always_ff @(posedge clk) begin
    faults_seen <= faults;
    fault_any   <= faults_seen != '0;
    abort_shown <= chunk_abort || chunk_aborted;
  end

  // Range decode
  always_ff @(posedge clk) begin
    read_index       <= {read_address[5], read_address[2:0]};
    read_enable[0]   <= read_address[7:1] == 7'h00 || read_address[7:1] == 7'h10;
    read_enable[1]   <= read_address[7:3] == 5'h02;
    read_enable[2]   <= read_address[7:3] == 5'h03 && read_address[2:0] <= 3'h4;
    read_enable[3]   <= read_address[7:5] == 3'b010 && slot_known[read_address[4:0]];
    read_enable[4]   <= read_address[7:3] == 5'h10;
    read_enable[5]   <= read_address[7:3] == 5'h11;
    read_enable[6]   <= read_address[7:3] == 5'h12 && read_address[2:0] <= 3'h6;
    read_slot_info   <= slot_info[read_address[4:0]][13:1];
    read_slot_loaded <= slots_loaded[read_address[4:0]];
  end

  always_ff @(posedge clk) begin
    // ID, STATE and the lane ranges
    if (read_enable[0])
      case ({read_index[3], read_index[0]})
        2'b00:   read_part[0] <= DESIGN_ID;
        2'b01:   read_part[0] <= {20'd0, stop_reason, 4'd0, pass_state};
        2'b10:   read_part[0] <= 32'(lane0_end);
        default: read_part[0] <= 32'(lane1_start);
      endcase
    else
      read_part[0] <= '0;

    // Search registers
    if (read_enable[1])
      case (read_index[2:0])
        3'h0:    read_part[1] <= {24'd0, window};
        3'h1:    read_part[1] <= {28'd0, threshold};
        3'h2:    read_part[1] <= {28'd0, reward};
        3'h3:    read_part[1] <= {28'd0, penalty};
        3'h4:    read_part[1] <= {24'd0, xdrop};
        3'h5:    read_part[1] <= 32'(report_min);
        3'h6:    read_part[1] <= {18'd0, guard};
        default: read_part[1] <= 32'(chunk_len);
      endcase
    else
      read_part[1] <= '0;

    if (read_enable[2])
      case (read_index[2:0])
        3'h0:    read_part[2] <= 32'(midpoint);
        3'h1:    read_part[2] <= 32'(report_lo);
        3'h2:    read_part[2] <= 32'(report_hi);
        3'h3:    read_part[2] <= {16'd0, host_timeout};
        default: read_part[2] <= {16'd0, gap_timeout};
      endcase
    else
      read_part[2] <= '0;

    // Slot status, the loaded bit is the loader's own
    if (read_enable[3])
      read_part[3] <= {7'd0, read_slot_info[13:5], 9'd0, read_slot_info[4:2], 2'd0, read_slot_info[1],
                       read_slot_loaded};
    else
      read_part[3] <= '0;

    // Counters
    if (read_enable[4])
      case (read_index[2:0])
        3'h0:    read_part[4] <= {20'd0, stop_reason, 4'd0, pass_state};
        3'h1:    read_part[4] <= 32'(lane0_position);
        3'h2:    read_part[4] <= 32'(lane1_position);
        3'h3:    read_part[4] <= results_held;
        3'h4:    read_part[4] <= sent_high;
        3'h5:    read_part[4] <= ack_point;
        3'h6:    read_part[4] <= 32'(committed[0]);
        default: read_part[4] <= 32'(committed[1]);
      endcase
    else
      read_part[4] <= '0;

    if (read_enable[5])
      case (read_index[2:0])
        3'h0:    read_part[5] <= {pass_count, abort_shown ? abort_ticket : 8'd0, 6'd0, fault_any, abort_shown};
        3'h1:    read_part[5] <= freeze_word;
        3'h2:    read_part[5] <= seeds_lane0;
        3'h3:    read_part[5] <= seeds_lane1;
        3'h4:    read_part[5] <= extensions_issued;
        3'h5:    read_part[5] <= seeds_dropped;
        3'h6:    read_part[5] <= results_reported;
        default: read_part[5] <= framing_errors;
      endcase
    else
      read_part[5] <= '0;

    if (read_enable[6])
      case (read_index[2:0])
        3'h0:    read_part[6] <= stall_cycles[0];
        3'h1:    read_part[6] <= stall_cycles[1];
        3'h2:    read_part[6] <= stall_cycles[2];
        3'h3:    read_part[6] <= stall_cycles[3];
        3'h4:    read_part[6] <= faults_seen;
        3'h5:    read_part[6] <= abandoned;
        default: read_part[6] <= check_errors;
      endcase
    else
      read_part[6] <= '0;

    read_data <= read_part[0] | read_part[1] | read_part[2] | read_part[3]
               | read_part[4] | read_part[5] | read_part[6];
  end

  // --------------------------------------------------------------------------
  // Receive stage with a two-word replay
  // --------------------------------------------------------------------------
  // Words from the receive FIFO pass a two-entry stage whose ready is a
  // register, and the header and LEN checks are formed as a word enters it,
  // so that the parser decides from registers alone. A header whose LEN is
  // too large is dropped, and its ARG and LEN words are searched again as
  // possible headers before the next received word.
  typedef struct packed {
    logic        byte_low;
    logic [31:0] word;
    logic        header;           // sync and a known opcode
    command_t    command;
    logic        len_bad;
    logic        len_zero;
    logic        len_above_one;
  } received_t;

  function automatic received_t receive(input logic [32:0] data);
    received_t r;
    r.byte_low      = data[32];
    r.word          = data[31:0];
    r.command       = decode_command(data[15:8]);
    r.header        = data[31:16] == HOST_SYNC && r.command != '0;
    r.len_bad       = data[31:13] != '0 || (data[12] && data[11:0] != '0);
    r.len_zero      = data[12:0] == '0;
    r.len_above_one = data[12:1] != '0;
    return r;
  endfunction

  received_t   stage_head;
  received_t   stage_spare;
  logic        head_valid;
  logic        spare_valid;
  logic        stage_push;
  logic        stage_pop;
  received_t   replay_word [2];
  logic [1:0]  replay_count;
  received_t   incoming;
  logic        in_valid;
  logic [31:0] in_word;
  logic        in_take;
  logic        byte_word;
  logic        byte_take;
  logic        byte_cut;

  // No word is taken after a SOFT_RESET frame until the core reset is over,
  // because the receive FIFO keeps its words through that reset
  logic input_hold;
  logic soft_pending;

  // The stage holds words of the receive FIFO, so it is cleared with that
  // FIFO's read side, by link_reset and by a bridge reset. It takes no word
  // while the parser is held, as the parser did before it.
  assign rx_ready   = !spare_valid && !input_hold;
  assign stage_push = rx_valid && rx_ready;
  assign stage_pop  = byte_take || (replay_count == 0 && in_take);

  always_ff @(posedge clk or posedge link_reset)
    if (link_reset) begin
      head_valid  <= 1'b0;
      spare_valid <= 1'b0;
    end else if (bridge_down) begin
      head_valid  <= 1'b0;
      spare_valid <= 1'b0;
    end else if (!head_valid || stage_pop) begin
      head_valid  <= spare_valid || stage_push;
      spare_valid <= 1'b0;
    end else if (stage_push) begin
      spare_valid <= 1'b1;
    end

  always_ff @(posedge clk) begin
    if (!head_valid || stage_pop)
      stage_head <= spare_valid ? stage_spare : receive(rx_data);
    if (!spare_valid)
      stage_spare <= receive(rx_data);
  end

  assign input_hold = rst || soft_pending || link_keep;
  assign byte_word  = replay_count == 0 && head_valid && stage_head.byte_low && !input_hold;
  assign in_valid   = replay_count != 0 || (head_valid && !stage_head.byte_low);
  assign incoming   = replay_count != 0 ? replay_word[0] : stage_head;
  assign in_word    = incoming.word;

  // --------------------------------------------------------------------------
  // Parser
  // --------------------------------------------------------------------------
  typedef enum logic [4:0] {
    P_HUNT, P_ARG, P_LEN, P_DECIDE, P_PAYLOAD, P_CHECK, P_EXEC, P_ADMIT, P_APPLY,
    P_MARK, P_MARK_WAIT, P_CLEAR, P_CLEAR_WAIT,
    P_REGW_READ, P_REGW_WAIT, P_REGW_APPLY,
    P_REGR_WAIT, P_REGR_CHECK,
    P_STORE_READ, P_STORE_WAIT, P_STORE_SEND,
    P_SLOT_READ, P_SLOT_WORD0, P_SLOT_WORD1, P_SLOT_WAIT, P_SLOT_SHARE, P_SLOT_CHECK,
    P_SLOT_SEND, P_SLOT_BUILD,
    P_RESPOND, P_SETTLE
  } parse_t;

  typedef enum logic [1:0] {SRC_NONE, SRC_REGS, SRC_HEADER} source_t;

  typedef enum logic [2:0] {
    POST_NONE, POST_RESUME, POST_SOFT, POST_EXT, POST_SDRAM, POST_BRIDGE
  } post_t;

  typedef enum logic [2:0] {
    T_IDLE, T_HEAD, T_FETCH, T_WAIT, T_WORD, T_CHECK, T_POST
  } resp_t;

  resp_t       t_state;
  logic [7:0]  t_opcode;
  logic [7:0]  t_seq;
  logic [31:0] t_arg;
  logic [12:0] t_len;
  source_t     t_source;
  logic [7:0]  t_base;
  post_t       t_post;
  logic [31:0] t_header [3];
  logic [12:0] t_index;
  logic [1:0]  t_head;
  logic [1:0]  t_wait;
  logic [31:0] t_check;
  logic        t_dropped;
  logic        t_loaded;
  logic [DRAIN_W-1:0] t_drain;
  logic        t_quiet;          // results held back around this command
  logic        post_go;
  logic [6:0]  post_tick;
  logic [15:0] post_us;
  logic        post_expired;     // HOST_TIMEOUT since the ACK's last word
  logic        resp_valid;
  logic        resp_ready;
  logic [31:0] resp_data;
  logic        resp_last;
  logic        report_pending;
  logic        resume_post;
  logic        result_open;
  logic        formatter_open;   // a RESULTS frame of the formatter has begun
  logic [1:0]  seen_wait;
  logic [$clog2(SEEN_CYCLES)-1:0] seen_count;
  logic [6:0]  host_tick;
  logic [15:0] host_us;
  logic        host_expired;     // a word has waited HOST_TIMEOUT at the transmit side

  parse_t      p_state;
  logic [31:0] header;
  logic [31:0] arg;
  received_t   arg_received;     // ARG with its checks, for a replay
  logic [12:0] len;
  logic [12:0] count;
  logic [12:0] remaining;
  logic        step_final;
  logic        chunk_fits;
  logic        chunk_in_order;
  logic        chunk_on_active;
  logic [31:0] check_expected;   // check word that makes the frame sum zero
  logic        check_good;
  command_t    command;
  logic        len_zero;
  logic        len_above_one;

  logic        chunk_take;       // payload goes to the SDRAM
  logic        chunk_forwarded;  // at least one word went
  logic        chunk_cut;        // SDRAM reset during the frame
  logic        chunk_restart;    // offset 0, the count is cleared first
  logic        chunk_admit;
  logic        framing_cut;      // byte enable low inside the frame
  logic        arg_seen;         // ARG and LEN received, for an error payload
  logic        len_seen;
  logic        frame_hold;
  logic [3:0]  chunk_verdict;
  logic [3:0]  verdict;
  logic [23:0] chunk_offset;
  logic [23:0] chunk_cursor;
  logic [23:0] chunk_end;
  logic [1:0]  mark_kind;
  logic        mark_silent;      // abandoned frame, no response

  logic [15:0] gap_us;
  logic [6:0]  gap_tick;
  logic        gap_expired;
  logic        in_frame;

  logic [31:0] buffer_mem [BUF_WORDS];
  logic [8:0]  buffer_read;
  logic [31:0] buffer_q;
  logic [31:0] buffer_data;
  logic [1:0]  buffer_wait;
  logic [12:0] write_select;
  logic        write_good;
  logic        slot_good;
  logic        slot_fields_ok;
  logic        ack_beyond;
  logic        ack_new;
  logic        store_bad;
  logic        slot_bad;
  logic        start_bad;
  logic        held;

  logic [12:0] step;
  logic [8:0]  write_address;
  logic        arg_low;
  logic [5:0]  arg_room;
  logic        read_bad;
  logic [7:0]  read_count;
  logic [31:0] slot_word0;

  // Response request to the responder
  logic        resp_load;
  logic        resp_idle;
  logic        req_error;
  logic [3:0]  req_code;
  logic [7:0]  req_count;
  logic        req_send;

  // Pass control requests from the parser
  logic        cmd_start;
  logic        cmd_abort;
  logic        cmd_ack;

  assign write_address = 9'(arg[7:0]) + 9'(step[7:0]);

  always_ff @(posedge clk)
    if (p_state == P_PAYLOAD && in_take && !chunk_take && count < 13'(BUF_WORDS))
      buffer_mem[count[8:0]] <= in_word;

  // The block RAM output is registered once more before any check.
  // write_select lags step by a cycle and write_good lags buffer_data by one.
  // Both settle in time because step and the payload word hold for the three
  // cycles between a buffer read and its use.
  always_ff @(posedge clk) begin
    buffer_q    <= buffer_mem[buffer_read];
    buffer_data <= buffer_q;
    for (int i = 0; i < 13; i++)
      write_select[i] <= arg_low && write_address == 9'(8'h10 + i);
    write_good  <= |(write_select & write_fits(buffer_data));
    slot_good   <= slot_fields_ok;
  end

  // REG_READ count check on payload word 0. A read is legal when its count
  // fits the room left in the block that holds ARG.
  always_ff @(posedge clk) begin
    arg_low    <= arg[31:8] == '0;
    arg_room   <= read_room(arg[7:0]);
    read_count <= len_zero ? 8'd1 : buffer_data[7:0];
    read_bad   <= !arg_low || arg_room == '0
               || (!len_zero && (buffer_data[31:8] != '0 || buffer_data[7:0] == '0
                                 || buffer_data[7:0] > 8'(arg_room)));
  end

  // Command checks, settled before the frame's check word is taken
  // The formatter's acknowledgement point and held count come from across the
  // die, so they are registered here first. The held test is split into
  // eight registered parts, which keeps its latency at one cycle.
  logic [31:0] ack_point_seen;
  logic [7:0]  held_part;

  always_ff @(posedge clk) begin
    ack_point_seen <= ack_point;
    for (int i = 0; i < 8; i++)
      held_part[i] <= results_held[4 * i +: 4] != '0;
  end

  assign held = held_part != '0;

  // The 32-bit compares and the argument checks are registered in parts and
  // joined by one LUT, which keeps their latency at one cycle as well.
  logic [2:0] beyond_part;
  logic [2:0] new_part;
  logic [1:0] store_part;
  logic [1:0] slot_part;
  logic [1:0] start_part;

  always_ff @(posedge clk) begin
    beyond_part[0] <= arg[15:0] > sent_high[15:0];
    beyond_part[1] <= arg[31:16] == sent_high[31:16];
    beyond_part[2] <= arg[31:16] > sent_high[31:16];
    new_part[0]    <= arg[15:0] > ack_point_seen[15:0];
    new_part[1]    <= arg[31:16] == ack_point_seen[31:16];
    new_part[2]    <= arg[31:16] > ack_point_seen[31:16];
    store_part[0]  <= arg[3:0] != '0 || arg[31:13] != '0;
    store_part[1]  <= 13'(arg[12:4]) + len > 13'(BUF_WORDS);
    slot_part[0]   <= arg[31:5] != '0;
    slot_part[1]   <= len != 13'd2;
    start_part[0]  <= arg[31:1] != '0;
    start_part[1]  <= !args_ok || !length_fits[arg[0]];
  end

  assign ack_beyond = beyond_part[2] || (beyond_part[1] && beyond_part[0]);
  assign ack_new    = new_part[2] || (new_part[1] && new_part[0]);
  assign store_bad  = store_part != '0;
  assign slot_bad   = slot_part != '0;
  assign start_bad  = start_part != '0;

  assign in_frame = p_state == P_ARG || p_state == P_LEN || p_state == P_PAYLOAD
                 || p_state == P_CHECK;

  // A word with a byte enable low ends the frame it falls in. Between frames
  // it is dropped, and while a chunk write is being admitted it waits.
  assign frame_hold = p_state == P_DECIDE || p_state == P_ADMIT || p_state == P_CLEAR
                   || p_state == P_CLEAR_WAIT;
  assign byte_cut   = byte_word && in_frame && !bridge_down && !gap_expired;
  assign byte_take  = byte_cut || (byte_word && !in_frame && !frame_hold);

  assign chunk_admit = !sdram_in_reset && !chunk_on_active && chunk_fits && chunk_in_order;

  // Restart in progress
  // A buffer reads empty from the admission of an offset-0 frame until the
  // SDRAM unit confirms the clear, because an SDRAM or core reset can drop the
  // clear mark on its way and leave the old count behind. The flags have no
  // reset, since they stand for counts that both resets keep.
  always_ff @(posedge clk)
    for (int b = 0; b < 2; b++)
      if (p_state == P_ADMIT && chunk_admit && chunk_restart && arg[31] == 1'(b))
        restart_open[b] <= 1'b1;
      else if (p_state == P_CLEAR_WAIT && commit_valid && commit_ok && arg[31] == 1'(b))
        restart_open[b] <= 1'b0;

  assign committed[0] = restart_open[0] ? '0 : sdram_count[0];
  assign committed[1] = restart_open[1] ? '0 : sdram_count[1];

  // Payload stage
  // Payload words pass a two-entry stage whose room is a register, so that
  // the host write FIFO's ready reaches the stage and the mark states, not
  // every parser register through in_take. A mark goes out once the stage is
  // empty. The stage is emptied in an SDRAM-domain reset, which empties the
  // FIFO behind it too.
  logic        payload_offer;
  logic        payload_room;
  logic        payload_pop;
  logic        payload_head_valid;
  logic        payload_spare_valid;
  logic [56:0] payload_head;     // buffer, address and word
  logic [56:0] payload_spare;

  assign payload_offer = p_state == P_PAYLOAD && chunk_take && !chunk_cut && !sdram_in_reset
                      && in_valid && !bridge_down && !gap_expired;
  assign payload_room  = !payload_spare_valid;
  assign payload_pop   = payload_head_valid && chunk_ready && !sdram_in_reset;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      payload_head_valid  <= 1'b0;
      payload_spare_valid <= 1'b0;
    end else if (sdram_in_reset) begin
      payload_head_valid  <= 1'b0;
      payload_spare_valid <= 1'b0;
    end else if (!payload_head_valid || payload_pop) begin
      payload_head_valid  <= payload_spare_valid || (payload_offer && payload_room);
      payload_spare_valid <= 1'b0;
    end else if (payload_offer && payload_room) begin
      payload_spare_valid <= 1'b1;
    end

  always_ff @(posedge clk) begin
    if (!payload_head_valid || payload_pop)
      payload_head <= payload_spare_valid ? payload_spare : {arg[31], chunk_cursor, in_word};
    if (!payload_spare_valid)
      payload_spare <= {arg[31], chunk_cursor, in_word};
  end

  always_comb begin
    in_take = 1'b0;
    case (p_state)
      P_HUNT, P_ARG, P_LEN, P_CHECK:
        in_take = in_valid && !bridge_down && !gap_expired;
      P_PAYLOAD:
        if (chunk_take && !chunk_cut && !sdram_in_reset)
          in_take = in_valid && payload_room && !bridge_down && !gap_expired;
        else
          in_take = in_valid && !bridge_down && !gap_expired;
      default:
        in_take = 1'b0;
    endcase
    if (input_hold)
      in_take = 1'b0;
  end

  // Chunk stream
  always_comb begin
    chunk_valid   = 1'b0;
    chunk_kind    = MARK_DATA;
    chunk_buffer  = arg[31];
    chunk_address = '0;
    chunk_data    = '0;
    if (payload_head_valid) begin
      chunk_valid = !sdram_in_reset;
      {chunk_buffer, chunk_address, chunk_data} = payload_head;
    end else if (p_state == P_MARK) begin
      chunk_valid   = !sdram_in_reset;
      chunk_kind    = mark_kind;
      chunk_address = chunk_end;
      chunk_data    = 32'(len);
    end else if (p_state == P_CLEAR) begin
      chunk_valid   = !sdram_in_reset;
      chunk_kind    = MARK_CLEAR;
    end
  end

  // Store and slot streams
  // store_valid is a register that follows P_STORE_SEND exactly, so the
  // loader sees no state decode. No override of p_state reaches the store
  // states, because none of them is inside a frame.
  always_ff @(posedge clk or posedge rst)
    if (rst)
      store_valid <= 1'b0;
    else
      store_valid <= (p_state == P_STORE_WAIT && buffer_wait == 0) || (p_state == P_STORE_SEND && !store_ready);

`ifndef SYNTHESIS
  // Checked from the first reset on, since the registers start unknown
  logic store_checked;

  initial store_checked = 1'b0;

  always @(posedge clk or posedge rst)
    if (rst)
      store_checked <= 1'b1;
    else if (store_checked && store_valid != (p_state == P_STORE_SEND))
      $error("store_valid differs from P_STORE_SEND");
`endif

  assign store_data  = buffer_data;

  // step holds from P_STORE_READ on, so the address is ready at P_STORE_SEND
  always_ff @(posedge clk)
    store_address <= 9'(arg[12:4] + step[8:0]);

  assign slot_valid = p_state == P_SLOT_SEND;
  assign slot_index = arg[SLOT_W-1:0];
  assign slot_cfg   = '{
    base:     slot_word0[12:0],
    length:   slot_word0[24:16],
    query_lo: buffer_data[12:0],
    query_hi: buffer_data[28:16]
  };

  // Gap timer
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      gap_tick    <= '0;
      gap_us      <= '0;
      gap_expired <= 1'b0;
    end else if (!in_frame || in_valid) begin
      gap_tick    <= '0;
      gap_us      <= '0;
      gap_expired <= 1'b0;
    end else begin
      gap_tick <= gap_tick == 7'(CYCLES_PER_US - 1) ? '0 : gap_tick + 1'b1;
      if (gap_tick == 7'(CYCLES_PER_US - 1))
        gap_us <= gap_us + 1'b1;
      gap_expired <= gap_us >= gap_timeout;
    end

  // The loader's check of shared coordinates starts once the fields have settled
  assign slot_share_check = p_state == P_SLOT_WAIT;

  // Slot status, the length is written when the load is sent
  // The write is registered, so that the loader's index and the load
  // handshake end at registers and the RAM's write port sees registers alone.
  logic [4:0]  slot_write_index;
  logic [13:0] slot_write_word;
  logic        slot_write;
  logic        slot_sent;

  assign slot_sent = p_state == P_SLOT_SEND && slot_ready && !core_in_reset;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      slot_write <= 1'b0;
    else
      slot_write <= slot_done || slot_sent;

  always_ff @(posedge clk) begin
    if (slot_sent) begin
      slot_write_index <= arg[4:0];
      slot_write_word  <= {slot_word0[24:16], 5'd0};
    end else begin
      slot_write_index <= slot_done_index;
      slot_write_word  <= {slot_info[slot_done_index][13:5], slot_select, slot_failed, slot_loaded};
    end
  end

  always_ff @(posedge clk)
    if (slot_write)
      slot_info[slot_write_index] <= slot_write_word;

  // Slot field checks
  // Each registered step is one compare deep, and P_SLOT_SHARE waits for the
  // last. Both words hold still from P_SLOT_WAIT on.
  logic [13:0] piece_last;
  logic [4:0]  slot_field_part;

  always_ff @(posedge clk) begin
    piece_last         <= 14'(slot_word0[12:0]) + 14'(slot_word0[24:16]) - 14'd1;
    slot_field_part[0] <= slot_word0[31:25] == '0 && slot_word0[15:13] == '0
                       && buffer_data[31:29] == '0 && buffer_data[15:13] == '0;
    slot_field_part[1] <= slot_word0[24:16] >= 9'd11 && slot_word0[24:16] <= 9'd256;
    slot_field_part[2] <= buffer_data[12:0] <= slot_word0[12:0];
    slot_field_part[3] <= piece_last <= 14'(buffer_data[28:16]);
    slot_field_part[4] <= slot_field_part[2:0] == 3'b111;
    slot_fields_ok     <= slot_field_part[4] && slot_field_part[3];
  end

  // Outcome of a checked frame, in the order of precedence
  function automatic logic [3:0] command_verdict();
    if (framing_cut)
      return E_FRAMING;
    if (!check_good)
      return E_BAD_CHECK;
    if (command.reg_write)
      return pass_running ? E_BUSY : E_NONE;
    if (command.reg_read)
      return len_above_one ? E_BAD_ARG : E_NONE;
    if (command.store_write)
      return core_in_reset || ext_in_reset ? E_IN_RESET
           : pass_running ? E_BUSY : store_bad ? E_BAD_ARG : E_NONE;
    if (command.slot_load)
      return core_in_reset || ext_in_reset ? E_IN_RESET
           : pass_running ? E_BUSY : slot_bad ? E_BAD_ARG : E_NONE;
    if (command.slot_mask)
      return pass_running ? E_BUSY : E_BAD_ARG;
    if (command.chunk_write)
      return chunk_cut ? E_SDRAM_RESET : chunk_verdict;
    // The ext reset that ABORT starts is part of its clearing, which answers
    // BUSY throughout. A start also clears the formatter, so it is refused
    // while a RESULTS frame is open, which would otherwise be cut.
    if (command.pass_start)
      return core_in_reset || sdram_in_reset || (ext_in_reset && !abort_busy) ? E_IN_RESET
           : pass_running || held || formatter_open || abort_busy ? E_BUSY : start_bad ? E_BAD_ARG : E_NONE;
    if (command.result_ack)
      return core_in_reset ? E_IN_RESET : ack_beyond ? E_ACK_RANGE : E_NONE;
    if (command.resume)
      return core_in_reset || ext_in_reset || sdram_in_reset ? E_IN_RESET
           : pass_state == S_IDLE || pass_state == S_ABORTED ? E_NOT_FROZEN : E_NONE;
    if (command.abort_pass)
      return core_in_reset ? E_IN_RESET : E_NONE;
    return E_NONE;
  endfunction

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      p_state         <= P_SETTLE;
      header          <= '0;
      arg             <= '0;
      len             <= '0;
      len_zero        <= 1'b0;
      len_above_one   <= 1'b0;
      command         <= '0;
      count           <= '0;
      remaining       <= '0;
      step_final      <= 1'b0;
      chunk_fits      <= 1'b0;
      chunk_in_order  <= 1'b0;
      chunk_on_active <= 1'b0;
      check_expected  <= '0;
      check_good      <= 1'b0;
      chunk_take      <= 1'b0;
      chunk_forwarded <= 1'b0;
      chunk_cut       <= 1'b0;
      chunk_restart   <= 1'b0;
      framing_cut     <= 1'b0;
      arg_seen        <= 1'b0;
      len_seen        <= 1'b0;
      chunk_verdict   <= E_NONE;
      verdict         <= E_NONE;
      chunk_offset    <= '0;
      chunk_cursor    <= '0;
      chunk_end       <= '0;
      mark_kind       <= MARK_DISCARD;
      mark_silent     <= 1'b0;
      replay_count    <= '0;
      replay_word[0]  <= '0;
      replay_word[1]  <= '0;
      arg_received    <= '0;
      buffer_read     <= '0;
      buffer_wait     <= '0;
      step            <= '0;
      slot_word0      <= '0;
      req_error       <= 1'b0;
      req_code        <= E_NONE;
      req_count       <= '0;
      req_send        <= 1'b0;
      cmd_start       <= 1'b0;
      cmd_abort       <= 1'b0;
      cmd_ack         <= 1'b0;
      ack_index       <= '0;
      framing_errors  <= '0;
      framing_event   <= 1'b0;
      abandoned       <= '0;
      check_errors    <= '0;
      sdram_count[0]  <= '0;
      sdram_count[1]  <= '0;
      slot_known      <= '0;
      window          <= 8'd100;
      threshold       <= 4'd2;
      reward          <= 4'd1;
      penalty         <= 4'd3;
      xdrop           <= 8'd20;
      report_min      <= SCORE_W'(30);
      guard           <= 14'd8457;
      chunk_len       <= '0;
      midpoint        <= '0;
      report_lo       <= '0;
      report_hi       <= LEN_W'(28'h800_0000);
      host_timeout    <= 16'd1000;
      gap_timeout     <= 16'd1000;
    end else begin
      cmd_start <= 1'b0;
      cmd_abort <= 1'b0;
      cmd_ack   <= 1'b0;

      // Replay shift
      if (in_take && replay_count != 0) begin
        replay_word[0] <= replay_word[1];
        replay_count   <= replay_count - 1'b1;
      end

      // Every word taken in P_HUNT restarts the sum, since any may be a header
      if (in_take)
        check_expected <= (p_state == P_HUNT ? '0 : check_expected) - in_word;

      // Framing errors are counted a cycle late, away from the header match.
      // The events are exclusive, since each takes the word at the input.
      framing_event <= byte_take;
      if (framing_event)
        framing_errors <= framing_errors + 1'b1;

      if (commit_valid) begin
        sdram_count[0] <= committed_a;
        sdram_count[1] <= committed_b;
      end


      case (p_state)
        P_HUNT: begin
          chunk_take      <= 1'b0;
          chunk_forwarded <= 1'b0;
          chunk_cut       <= 1'b0;
          framing_cut     <= 1'b0;
          arg_seen        <= 1'b0;
          len_seen        <= 1'b0;
          mark_silent     <= 1'b0;
          count           <= '0;
          if (in_take) begin
            if (incoming.header) begin
              header  <= in_word;
              command <= incoming.command;
              p_state <= P_ARG;
            end else begin
              framing_event <= 1'b1;
            end
          end
        end

        P_ARG:
          if (in_take) begin
            arg          <= in_word;
            arg_received <= incoming;
            arg_seen     <= 1'b1;
            p_state  <= P_LEN;
          end

        P_LEN:
          if (in_take) begin
            if (incoming.len_bad) begin
              framing_event  <= 1'b1;
              replay_word[0] <= arg_received;
              replay_word[1] <= incoming;
              replay_count   <= 2'd2;
              p_state        <= P_HUNT;
            end else begin
              len           <= in_word[12:0];
              len_seen      <= 1'b1;
              len_zero      <= incoming.len_zero;
              len_above_one <= incoming.len_above_one;
              remaining     <= in_word[12:0];
              chunk_offset  <= {1'b0, arg[22:0]};
              chunk_cursor  <= {1'b0, arg[22:0]};
              chunk_restart <= arg[22:0] == '0;
              p_state       <= command.chunk_write ? P_DECIDE
                             : incoming.len_zero ? P_CHECK : P_PAYLOAD;
            end
          end

        // Chunk write admission, the payload streams on as it arrives
        P_DECIDE: begin
          chunk_end       <= chunk_offset + 24'(len);
          chunk_fits      <= arg[30:23] == '0 && chunk_offset + 24'(len) <= BUFFER_WORDS;
          chunk_in_order  <= chunk_offset == committed[arg[31]] || chunk_offset == '0;
          chunk_on_active <= pass_running && active_buffer == arg[31];
          p_state         <= P_ADMIT;
        end

        P_ADMIT: begin
          if (sdram_in_reset)
            chunk_verdict <= E_IN_RESET;
          else if (chunk_on_active)
            chunk_verdict <= E_BUSY;
          else if (!chunk_fits)
            chunk_verdict <= E_BAD_ARG;
          else if (!chunk_in_order)
            chunk_verdict <= E_OFFSET;
          else
            chunk_verdict <= E_NONE;
          chunk_take <= chunk_admit;
          p_state    <= chunk_admit && chunk_restart ? P_CLEAR
                      : len_zero ? P_CHECK : P_PAYLOAD;
        end

        // An offset-0 frame clears the buffer's count before its first word
        P_CLEAR:
          if (sdram_in_reset) begin
            chunk_cut <= 1'b1;
            p_state   <= len_zero ? P_CHECK : P_PAYLOAD;
          end else if (chunk_ready && !payload_head_valid) begin
            p_state <= P_CLEAR_WAIT;
          end

        P_CLEAR_WAIT:
          if (commit_valid || sdram_in_reset) begin
            if (!(commit_valid && commit_ok))
              chunk_cut <= 1'b1;
            p_state <= len_zero ? P_CHECK : P_PAYLOAD;
          end

        P_PAYLOAD: begin
          if (chunk_take && sdram_in_reset)
            chunk_cut <= 1'b1;
          if (in_take) begin
            count        <= count + 1'b1;
            chunk_cursor <= chunk_cursor + 1'b1;
            remaining    <= remaining - 1'b1;
            if (chunk_take && !chunk_cut && !sdram_in_reset)
              chunk_forwarded <= 1'b1;
            if (remaining == 13'd1)
              p_state <= P_CHECK;
          end
        end

        P_CHECK:
          if (in_take) begin
            check_good <= in_word == check_expected;
            p_state    <= P_EXEC;
          end

        // Wait for the previous response so that reads see settled state
        P_EXEC:
          if (resp_idle) begin
            verdict <= command_verdict();
            p_state <= P_APPLY;
          end

        P_APPLY: begin
          step        <= '0;
          buffer_read <= '0;
          buffer_wait <= 2'd2;
          req_error   <= 1'b0;
          req_code    <= E_NONE;
          req_send    <= 1'b1;
          p_state     <= P_RESPOND;
          if (verdict == E_BAD_CHECK || verdict == E_FRAMING) begin
            if (verdict == E_BAD_CHECK)
              check_errors <= check_errors + 1'b1;
            error(verdict);
            mark_kind <= MARK_DISCARD;
            if (chunk_forwarded && !chunk_cut)
              p_state <= P_MARK;
          end else if (verdict != E_NONE) begin
            error(verdict);
          end else begin
            if (command.reg_write && !len_zero)
              p_state <= P_REGW_READ;
            if (command.reg_read)
              p_state <= P_REGR_WAIT;
            if (command.store_write && !len_zero)
              p_state <= P_STORE_READ;
            if (command.slot_load)
              p_state <= P_SLOT_READ;
            if (command.chunk_write) begin
              mark_kind <= MARK_COMMIT;
              p_state   <= P_MARK;
            end
            if (command.pass_start)
              cmd_start <= 1'b1;
            if (command.result_ack) begin
              req_send <= 1'b0;
              if (ack_new) begin
                cmd_ack   <= 1'b1;
                ack_index <= arg;
              end
            end
            if (command.abort_pass)
              cmd_abort <= 1'b1;
          end
        end

        // Commit or discard mark, then the SDRAM's answer
        P_MARK:
          if (sdram_in_reset) begin
            if (mark_kind == MARK_COMMIT)
              error(E_SDRAM_RESET);
            p_state <= mark_silent ? P_HUNT : P_RESPOND;
          end else if (chunk_ready && !payload_head_valid) begin
            p_state <= P_MARK_WAIT;
          end

        P_MARK_WAIT:
          if (commit_valid || sdram_in_reset) begin
            if (mark_kind == MARK_COMMIT && !(commit_valid && commit_ok))
              error(E_SDRAM_RESET);
            p_state <= mark_silent ? P_HUNT : P_RESPOND;
          end

        // REG_WRITE applies word by word and stops at the first bad one
        P_REGW_READ: begin
          buffer_read <= step[8:0];
          step_final  <= step + 1'b1 == len;
          buffer_wait <= 2'd2;
          p_state     <= P_REGW_WAIT;
        end

        P_REGW_WAIT: begin
          buffer_wait <= buffer_wait - 1'b1;
          if (buffer_wait == 0)
            p_state <= P_REGW_APPLY;
        end

        P_REGW_APPLY:
          if (!write_good) begin
            error(E_BAD_ARG);
            p_state <= P_RESPOND;
          end else begin
            if (write_select[0])  window       <= buffer_data[7:0];
            if (write_select[1])  threshold    <= buffer_data[3:0];
            if (write_select[2])  reward       <= buffer_data[3:0];
            if (write_select[3])  penalty      <= buffer_data[3:0];
            if (write_select[4])  xdrop        <= buffer_data[7:0];
            if (write_select[5])  report_min   <= buffer_data[SCORE_W-1:0];
            if (write_select[6])  guard        <= buffer_data[13:0];
            if (write_select[7])  chunk_len    <= buffer_data[LEN_W-1:0];
            if (write_select[8])  midpoint     <= buffer_data[POS_W-1:0];
            if (write_select[9])  report_lo    <= buffer_data[POS_W-1:0];
            if (write_select[10]) report_hi    <= buffer_data[LEN_W-1:0];
            if (write_select[11]) host_timeout <= buffer_data[15:0];
            if (write_select[12]) gap_timeout  <= buffer_data[15:0];
            step    <= step + 1'b1;
            p_state <= step_final ? P_RESPOND : P_REGW_READ;
          end

        // REG_READ takes its count from payload word 0, or reads one word
        P_REGR_WAIT: begin
          buffer_wait <= buffer_wait - 1'b1;
          if (buffer_wait == 0)
            p_state <= P_REGR_CHECK;
        end

        P_REGR_CHECK: begin
          if (read_bad)
            error(E_BAD_ARG);
          req_count <= read_count;
          p_state   <= P_RESPOND;
        end

        // STORE_WRITE replays the checked payload to the loader
        P_STORE_READ: begin
          buffer_read <= step[8:0];
          step_final  <= step + 1'b1 == len;
          buffer_wait <= 2'd2;
          p_state     <= P_STORE_WAIT;
        end

        P_STORE_WAIT: begin
          buffer_wait <= buffer_wait - 1'b1;
          if (buffer_wait == 0)
            p_state <= P_STORE_SEND;
        end

        P_STORE_SEND:
          if (store_ready) begin
            step    <= step + 1'b1;
            p_state <= step_final ? P_RESPOND : P_STORE_READ;
          end

        // SLOT_LOAD checks its two words and waits for the build
        P_SLOT_READ: begin
          buffer_read <= 9'd1;
          p_state     <= P_SLOT_WORD0;
        end

        P_SLOT_WORD0:
          p_state <= P_SLOT_WORD1;

        P_SLOT_WORD1: begin
          slot_word0 <= buffer_data;
          p_state    <= P_SLOT_WAIT;
        end

        // The loader sweeps the slots for shared coordinates under other
        // query limits, from the cycle in which the fields have settled
        P_SLOT_WAIT: begin
          buffer_wait <= 2'd2;
          p_state     <= P_SLOT_SHARE;
        end

        // The field checks take until two cycles after P_SLOT_WAIT
        P_SLOT_SHARE:
          if (core_in_reset) begin
            error(E_IN_RESET);
            p_state <= P_RESPOND;
          end else if (buffer_wait != 0) begin
            buffer_wait <= buffer_wait - 1'b1;
          end else if (slot_share_done) begin
            p_state <= P_SLOT_CHECK;
          end

        P_SLOT_CHECK:
          if (!slot_good || slot_shared) begin
            error(E_BAD_ARG);
            p_state <= P_RESPOND;
          end else begin
            p_state <= P_SLOT_SEND;
          end

        P_SLOT_SEND:
          if (core_in_reset) begin
            error(E_IN_RESET);
            p_state <= P_RESPOND;
          end else if (slot_ready) begin
            slot_known[arg[4:0]] <= 1'b1;
            p_state <= P_SLOT_BUILD;
          end

        P_SLOT_BUILD:
          if (core_in_reset) begin
            error(E_IN_RESET);
            p_state <= P_RESPOND;
          end else if (slot_done && slot_done_index == arg[4:0]) begin
            p_state <= P_RESPOND;
          end

        P_RESPOND:
          if (t_state == T_IDLE || !req_send)
            p_state <= P_HUNT;

        // A core reset can cut a chunk-write frame whose first words already
        // reached the SDRAM unit, which still counts them. A silent discard
        // mark closes that frame before any other word is taken. It waits
        // for the commit status samples that follow the reset to pass, so
        // that its own answer is the next one.
        P_SETTLE: begin
          step <= step + 1'b1;
          if (step == 13'd31) begin
            mark_kind   <= MARK_DISCARD;
            mark_silent <= 1'b1;
            p_state     <= P_MARK;
          end
        end

        default:
          p_state <= P_HUNT;
      endcase

      if (byte_cut) begin
        framing_cut <= 1'b1;
        p_state     <= P_EXEC;
      end

      // Abandon on a gap or a bridge reset
      if (in_frame && (gap_expired || bridge_down)) begin
        abandoned   <= abandoned + 1'b1;
        mark_kind   <= MARK_DISCARD;
        mark_silent <= 1'b1;
        p_state     <= chunk_forwarded && !chunk_cut ? P_MARK : P_HUNT;
      end

      if (bridge_down)
        replay_count <= '0;

      // Soft reset returns every register to its reset value
      if (soft_apply) begin
        framing_errors <= '0;
        abandoned      <= '0;
        check_errors   <= '0;
        slot_known     <= '0;
        window         <= 8'd100;
        threshold      <= 4'd2;
        reward         <= 4'd1;
        penalty        <= 4'd3;
        xdrop          <= 8'd20;
        report_min     <= SCORE_W'(30);
        guard          <= 14'd8457;
        chunk_len      <= '0;
        midpoint       <= '0;
        report_lo      <= '0;
        report_hi      <= LEN_W'(28'h800_0000);
        host_timeout   <= 16'd1000;
        gap_timeout    <= 16'd1000;
      end
    end

  // Parser half of the chunk write aborted flag
  // No reset clears it, so a core reset cannot lose an abort that only the
  // parser saw. Only a STATUS that returns the ticket of word 8 clears it.
  assign chunk_abort_set =
      (p_state == P_APPLY && verdict == E_SDRAM_RESET)
   || (p_state == P_MARK && mark_kind == MARK_COMMIT && sdram_in_reset)
   || (p_state == P_MARK_WAIT && mark_kind == MARK_COMMIT && (commit_valid || sdram_in_reset)
       && !(commit_valid && commit_ok));

  always_ff @(posedge clk)
    if (chunk_abort_set)
      chunk_aborted <= 1'b1;
    else if (abort_clear)
      chunk_aborted <= 1'b0;

  // Abort ticket
  // Every new abort, from the parser or the SDRAM unit, takes the next
  // nonzero ticket, and a clear must name the current one. A host that
  // returns a ticket has read a report that showed the flag, and an abort
  // after that report keeps the flag set. Like the flag, the ticket has no
  // reset.
  assign abort_ticket_step = chunk_abort_set || (chunk_abort && !abort_sdram_last);
  assign abort_clear = p_state == P_APPLY && verdict == E_NONE && command.status
                    && arg == {CLEAR_KEY, 8'd0, abort_ticket} && abort_ticket != '0;

  always_ff @(posedge clk) begin
    abort_sdram_last <= chunk_abort;
    if (abort_ticket_step)
      abort_ticket <= abort_ticket == 8'hFF ? 8'd1 : abort_ticket + 1'b1;
  end

  // Error response with the failing frame's first three words
  task automatic error(input logic [3:0] code);
    req_error <= 1'b1;
    req_code  <= code;
    req_send  <= 1'b1;
  endtask

  // --------------------------------------------------------------------------
  // Responder
  // --------------------------------------------------------------------------
  localparam logic [1:0] SEEN_NONE   = 2'd0;
  localparam logic [1:0] SEEN_EXT    = 2'd1;
  localparam logic [1:0] SEEN_BRIDGE = 2'd2;

  assign resp_idle = t_state == T_IDLE;
  assign resp_load = p_state == P_RESPOND && req_send && t_state == T_IDLE;

  // RESUME and the core and ext resets first let an open RESULTS frame end,
  // and BRIDGE_RESET gives the bridge 1 ms to pass the ACK on. A host that
  // reads slowly could keep a frame open for as long as it likes, so the
  // resets go ahead with the frame open once HOST_TIMEOUT has passed since
  // the ACK's last word, however many words the host takes meanwhile.
  always_comb
    case (t_post)
      POST_BRIDGE:        post_go = t_drain == DRAIN_W'(DRAIN_CYCLES - 1);
      POST_SOFT, POST_EXT: post_go = !result_open || post_expired;
      POST_RESUME:        post_go = !result_open;
      default:            post_go = 1'b1;
    endcase

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      post_tick    <= '0;
      post_us      <= '0;
      post_expired <= 1'b0;
    end else if (t_state != T_POST) begin
      post_tick    <= '0;
      post_us      <= '0;
      post_expired <= 1'b0;
    end else begin
      post_tick <= post_tick == 7'(CYCLES_PER_US - 1) ? '0 : post_tick + 1'b1;
      if (post_tick == 7'(CYCLES_PER_US - 1))
        post_us <= post_us + 1'b1;
      post_expired <= post_us >= host_timeout;
    end

  // Link keep
  // Set with the SOFT_RESET request and cleared two cycles after the core
  // reset, it keeps the bridge FIFOs and the transmit side out of that reset,
  // so no queued word is lost. It lapses after 1,024 cycles without a reset.
  // The core reset must not clear it, but lock_rst does, so a PLL A unlock
  // inside the SOFT_RESET resets the FIFOs and the transmit side as well.
  logic reset_over;
  logic reset_over_last;
  logic keep_lapsed;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      reset_over      <= 1'b0;
      reset_over_last <= 1'b0;
    end else begin
      reset_over      <= 1'b1;
      reset_over_last <= reset_over;
    end

  assign keep_lapsed = seen_wait != SEEN_NONE && seen_count == '1;

  always_ff @(posedge clk or posedge lock_rst)
    if (lock_rst)
      link_keep <= 1'b0;
    else if (t_state == T_POST && !t_dropped && post_go && t_post == POST_SOFT)
      link_keep <= 1'b1;
    else if ((reset_over && !reset_over_last) || keep_lapsed)
      link_keep <= 1'b0;

  assign link_reset = rst && !link_keep;

  // A SOFT_RESET whose ACK never reached the transmit FIFO is not carried out
  always_ff @(posedge clk or posedge rst)
    if (rst)
      soft_pending <= 1'b0;
    else if (p_state == P_APPLY && verdict == E_NONE && command.soft_reset)
      soft_pending <= 1'b1;
    else if ((t_state == T_POST && t_post == POST_SOFT && t_dropped) || keep_lapsed)
      soft_pending <= 1'b0;

  always_ff @(posedge clk)
    read_address <= t_base[7:0] + t_index[7:0];

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      t_state              <= T_IDLE;
      t_opcode             <= '0;
      t_seq                <= '0;
      t_arg                <= '0;
      t_len                <= '0;
      t_source             <= SRC_NONE;
      t_base               <= '0;
      t_post               <= POST_NONE;
      t_header             <= '{default: '0};
      t_index              <= '0;
      t_head               <= '0;
      t_wait               <= '0;
      t_check              <= '0;
      t_loaded             <= 1'b0;
      t_dropped            <= 1'b0;
      t_drain              <= '0;
      t_quiet              <= 1'b0;
      chunk_abort_clear    <= 1'b0;
      seen_wait            <= SEEN_NONE;
      seen_count           <= '0;
      resp_valid           <= 1'b0;
      resp_data            <= '0;
      resp_last            <= 1'b0;
      resume_post          <= 1'b0;
      soft_apply           <= 1'b0;
      soft_reset_request   <= 1'b0;
      ext_reset_request    <= 1'b0;
      sdram_reset_request  <= 1'b0;
      bridge_reset_request <= 1'b0;
    end else begin
      resume_post          <= 1'b0;
      soft_apply           <= 1'b0;
      soft_reset_request   <= 1'b0;
      ext_reset_request    <= 1'b0;
      sdram_reset_request  <= 1'b0;
      bridge_reset_request <= 1'b0;
      chunk_abort_clear    <= abort_clear;

      // Each word joins the check the cycle after it is loaded. The check
      // word is loaded only once the word before it has left, which is later.
      t_loaded <= 1'b0;
      if (t_loaded)
        t_check <= t_check - resp_data;
      // Once the transmit FIFO holds the last word the action is taken,
      // since the host may have the ACK. A bridge reset in the wait for
      // BRIDGE_RESET stands for the reset it asks for.
      if (bridge_down && t_state != T_IDLE && t_state != T_POST)
        t_dropped <= 1'b1;

      // Results stay stopped until the requested reset is seen
      if (seen_wait != SEEN_NONE) begin
        seen_count <= seen_count + 1'b1;
        if ((seen_wait == SEEN_EXT && ext_in_reset) || (seen_wait == SEEN_BRIDGE && bridge_down)
            || seen_count == '1)
          seen_wait <= SEEN_NONE;
      end

      case (t_state)
        T_IDLE: begin
          t_check   <= '0;
          t_head    <= '0;
          t_index   <= '0;
          t_dropped <= 1'b0;
          t_drain   <= '0;
          t_quiet   <= 1'b0;
          if (resp_load) begin
            t_seq       <= header[7:0];
            t_base      <= command.reg_read ? arg[7:0] : command.pass_start ? 8'h88 : 8'h80;
            if (req_error) begin
              t_opcode <= CARD_ERROR;
              t_arg    <= 32'(req_code);
              t_len    <= 13'd3;
              t_source <= SRC_HEADER;
              t_post   <= POST_NONE;
            end else begin
              t_opcode <= command.reg_read ? CARD_REG_DATA
                        : command.status   ? CARD_STOP_REPORT : CARD_ACK;
              t_arg    <= arg;
              t_len    <= command.reg_read   ? 13'(req_count)
                        : command.status     ? 13'd16
                        : command.pass_start ? 13'd1 : 13'd0;
              t_source <= command.reg_read || command.status || command.pass_start ? SRC_REGS : SRC_NONE;
              t_post   <= command.resume       ? POST_RESUME
                        : command.soft_reset   ? POST_SOFT
                        : command.ext_reset    ? POST_EXT
                        : command.sdram_reset  ? POST_SDRAM
                        : command.bridge_reset ? POST_BRIDGE : POST_NONE;
              t_quiet  <= command.resume || command.soft_reset || command.ext_reset
                       || command.bridge_reset;
            end
            t_header[0] <= header;
            t_header[1] <= arg_seen ? arg : '0;
            t_header[2] <= len_seen ? 32'(len) : '0;
            t_state     <= T_HEAD;
          end else if (report_pending && !link_keep) begin
            t_opcode <= CARD_PASS_REPORT;
            t_seq    <= '0;
            t_arg    <= '0;
            t_len    <= 13'd16;
            t_source <= SRC_REGS;
            t_base   <= 8'h80;
            t_post   <= POST_NONE;
            t_state  <= T_HEAD;
          end
        end

        // Header, ARG and LEN
        T_HEAD:
          if (!resp_valid || resp_ready) begin
            resp_valid <= 1'b1;
            resp_last  <= 1'b0;
            t_loaded   <= 1'b1;
            case (t_head)
              2'd0:    resp_data <= {CARD_SYNC, t_opcode, t_seq};
              2'd1:    resp_data <= t_arg;
              default: resp_data <= 32'(t_len);
            endcase
            t_head <= t_head + 1'b1;
            if (t_head == 2'd2)
              t_state <= t_len == 0 ? T_CHECK : T_FETCH;
          end

        // Register reads take four cycles from the index
        T_FETCH:
          if (!resp_valid || resp_ready) begin
            resp_valid <= 1'b0;
            t_wait     <= 2'd2;
            t_state    <= T_WAIT;
          end

        T_WAIT: begin
          t_wait <= t_wait - 1'b1;
          if (t_wait == 0)
            t_state <= T_WORD;
        end

        T_WORD: begin
          resp_valid <= 1'b1;
          resp_data  <= t_source == SRC_HEADER ? t_header[t_index[1:0]] : read_data;
          t_loaded   <= 1'b1;
          t_index    <= t_index + 1'b1;
          t_state    <= t_index + 1'b1 == t_len ? T_CHECK : T_FETCH;
        end

        // The check word follows once the sum holds every word before it
        T_CHECK:
          if (!resp_valid) begin
            resp_valid <= 1'b1;
            resp_last  <= 1'b1;
            resp_data  <= t_check;
          end else if (resp_ready) begin
            resp_valid <= 1'b0;
            resp_last  <= 1'b0;
            if (resp_last)
              t_state <= T_POST;
          end

        // Actions that follow the response
        T_POST: begin
          t_drain <= t_drain + 1'b1;
          if (t_dropped || (t_post == POST_BRIDGE && bridge_down)) begin
            t_state <= T_IDLE;
          end else if (post_go) begin
            case (t_post)
              POST_RESUME: resume_post          <= 1'b1;
              POST_SOFT:   soft_apply           <= 1'b1;
              POST_EXT:    ext_reset_request    <= 1'b1;
              POST_SDRAM:  sdram_reset_request  <= 1'b1;
              POST_BRIDGE: bridge_reset_request <= 1'b1;
              default: ;
            endcase
            soft_reset_request <= t_post == POST_SOFT;
            seen_count         <= '0;
            seen_wait          <= t_post == POST_SOFT || t_post == POST_EXT ? SEEN_EXT
                                : t_post == POST_BRIDGE ? SEEN_BRIDGE : SEEN_NONE;
            t_state            <= T_IDLE;
          end
        end

        default:
          t_state <= T_IDLE;
      endcase
    end

  // --------------------------------------------------------------------------
  // Transmit arbitration
  // --------------------------------------------------------------------------
  // A frame keeps the transmit side until its last word. While the bridge
  // domain is down every word is taken and dropped. When the core units
  // enter reset inside a RESULTS frame, the frame is completed with zero
  // words and a check that fails, so the host drops exactly that frame.
  // This part runs on through the core reset of a SOFT_RESET, with the
  // transmit FIFO, and its own reset is link_reset.
  typedef enum logic [1:0] {OWN_NONE, OWN_RESP, OWN_RESULT, OWN_FILL} owner_t;

  owner_t      owner;
  owner_t      grant;
  logic        core_down;
  logic        out_ready;
  logic [1:0]  result_word;      // 3 once LEN has been taken
  logic [12:0] result_left;      // words after the one in hand
  logic        result_final;     // the next word is the check word
  logic [31:0] result_sum;
  logic        fill_last;
  logic [31:0] fill_data;
  logic        result_step;
  logic        result_end;

  assign core_down = rst || core_in_reset;

  always_comb begin
    grant = owner;
    if (owner == OWN_NONE)
      grant = resp_valid ? OWN_RESP : result_valid && !core_down ? OWN_RESULT : OWN_NONE;
    else if (owner == OWN_RESULT && core_down)
      grant = OWN_FILL;
  end

  assign fill_last = result_final;
  assign fill_data = result_final ? ~result_sum : '0;

  assign out_ready    = tx_ready || bridge_down;
  assign tx_valid     = !bridge_down && (grant == OWN_RESP ? resp_valid
                                       : grant == OWN_RESULT ? result_valid
                                       : grant == OWN_FILL);
  assign tx_data      = grant == OWN_RESP ? resp_data : grant == OWN_FILL ? fill_data : result_data;
  assign tx_last      = grant == OWN_RESP ? resp_last : grant == OWN_FILL ? fill_last : result_last;
  assign resp_ready   = grant == OWN_RESP && out_ready;
  assign result_ready = grant == OWN_RESULT && out_ready;

  assign result_step = out_ready && (grant == OWN_FILL || (grant == OWN_RESULT && result_valid));
  assign result_end  = grant == OWN_FILL ? fill_last : result_last;
  assign result_open = owner == OWN_RESULT || owner == OWN_FILL || (result_valid && !core_down);

  // A filler frame outlives the formatter's own, so it does not count here
  assign formatter_open = owner == OWN_RESULT || result_valid;

  always_ff @(posedge clk or posedge link_reset)
    if (link_reset)
      owner <= OWN_NONE;
    else if (grant == OWN_RESP && resp_valid && out_ready)
      owner <= resp_last ? OWN_NONE : OWN_RESP;
    else if (result_step)
      owner <= result_end ? OWN_NONE : grant;
    else
      owner <= grant;

  // Position and sum of the RESULTS frame in progress. Filler words are
  // zero and a filled LEN is 0, so both follow the formatter's words only.
  logic [12:0] result_len;

  assign result_len = grant == OWN_FILL ? '0 : result_data[12:0];

  always_ff @(posedge clk or posedge link_reset)
    if (link_reset) begin
      result_word  <= '0;
      result_left  <= '0;
      result_final <= 1'b0;
      result_sum   <= '0;
    end else if (result_step) begin
      if (result_end) begin
        result_word  <= '0;
        result_final <= 1'b0;
        result_sum   <= '0;
      end else begin
        if (result_word != 2'd3)
          result_word <= result_word + 1'b1;
        if (result_word == 2'd2) begin
          result_left  <= result_len;
          result_final <= result_len == '0;
        end else if (result_word == 2'd3) begin
          result_left  <= result_left - 1'b1;
          result_final <= result_left == 13'd1;
        end
        if (grant == OWN_RESULT)
          result_sum <= result_sum + result_data;
      end
    end

  // --------------------------------------------------------------------------
  // Host timeout
  // --------------------------------------------------------------------------
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      host_tick    <= '0;
      host_us      <= '0;
      host_expired <= 1'b0;
    end else if (!tx_valid || tx_ready) begin
      host_tick    <= '0;
      host_us      <= '0;
      host_expired <= 1'b0;
    end else begin
      host_tick <= host_tick == 7'(CYCLES_PER_US - 1) ? '0 : host_tick + 1'b1;
      if (host_tick == 7'(CYCLES_PER_US - 1))
        host_us <= host_us + 1'b1;
      host_expired <= host_us >= host_timeout;
    end

  // --------------------------------------------------------------------------
  // Pass control
  // --------------------------------------------------------------------------
  logic [3:0] holdoff;
  logic       bridge_reset_pending;
  logic       lanes_lost;        // SDRAM reset while the pass ran or was frozen
  logic       pass_live;

  assign pass_live = pass_state == S_RUNNING || pass_state == S_FROZEN || pass_state == S_DONE;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      pass_state           <= S_IDLE;
      stop_reason          <= R_NONE;
      active_buffer        <= 1'b0;
      pass_start           <= 1'b0;
      pass_abort           <= 1'b0;
      replay               <= 1'b0;
      lanes_restart        <= 1'b0;
      lanes_lost           <= 1'b0;
      ack_valid            <= 1'b0;
      holdoff              <= '0;
      report_pending       <= 1'b0;
      bridge_reset_pending <= 1'b0;
      pass_count           <= '0;
    end else begin
      pass_start    <= 1'b0;
      pass_abort    <= 1'b0;
      replay        <= 1'b0;
      lanes_restart <= 1'b0;
      ack_valid     <= cmd_ack;
      if (holdoff != 0)
        holdoff <= holdoff - 1'b1;

      if (bridge_reset_request)
        bridge_reset_pending <= 1'b1;
      else if (bridge_down)
        bridge_reset_pending <= 1'b0;

      if (t_state == T_IDLE && !resp_load && report_pending)
        report_pending <= 1'b0;

      if (soft_apply) begin
        pass_state     <= S_IDLE;
        stop_reason    <= R_NONE;
        report_pending <= 1'b0;
        lanes_lost     <= 1'b0;
        pass_count     <= '0;
      end else if (cmd_abort) begin
        pass_abort  <= 1'b1;
        stop_reason <= R_NONE;
        lanes_lost  <= 1'b0;
        if (pass_state != S_IDLE)
          pass_state <= S_ABORTED;
      end else if (cmd_start) begin
        pass_start    <= 1'b1;
        pass_state    <= S_RUNNING;
        stop_reason   <= R_NONE;
        active_buffer <= arg[0];
        holdoff       <= '1;
        lanes_lost    <= 1'b0;
        pass_count    <= pass_count + 1'b1;
      end else if (resume_post && pass_live) begin
        // The mover restarts only once the SDRAM domain is out of reset
        replay        <= 1'b1;
        holdoff       <= '1;
        lanes_restart <= lanes_lost && !sdram_in_reset;
        lanes_lost    <= lanes_lost && sdram_in_reset;
        if (pass_state == S_FROZEN) begin
          pass_state  <= S_RUNNING;
          stop_reason <= R_NONE;
        end
      end else if (pass_state == S_RUNNING) begin
        if (bridge_down) begin
          pass_state  <= S_FROZEN;
          stop_reason <= bridge_reset_pending || bridge_reset_request ? R_BRIDGE_RESET : R_BRIDGE_LOST;
        end else if (sdram_in_reset) begin
          pass_state  <= S_FROZEN;
          stop_reason <= R_SDRAM_RESET;
          lanes_lost  <= 1'b1;
        end else if (host_expired) begin
          pass_state  <= S_FROZEN;
          stop_reason <= R_HOST_TIMEOUT;
        end else if (holdoff == 0 && front_done && dispatch_idle && results_drained) begin
          pass_state     <= S_DONE;
          report_pending <= 1'b1;
        end
      end else if (pass_state == S_FROZEN) begin
        if (sdram_in_reset)
          lanes_lost <= 1'b1;
        if (stop_reason == R_HOST_TIMEOUT && bridge_down)
          stop_reason <= bridge_reset_pending || bridge_reset_request ? R_BRIDGE_RESET : R_BRIDGE_LOST;
      end
    end

  assign pass_buffer = active_buffer;
  assign pass_freeze = pass_state == S_FROZEN;

  // --------------------------------------------------------------------------
  // Highest index sent
  // --------------------------------------------------------------------------
  // A replay moves the formatter's send point back, so RESULT_ACK is checked
  // against the highest point it has reached in the pass. The formatter
  // clears its count two cycles after a start, and the guard keeps the count
  // of the pass before from being taken.
  // The count is registered on arrival, and the guard is one cycle longer
  // to cover that register.
  logic [2:0]  sent_guard;
  logic [31:0] sent_seen;

  always_ff @(posedge clk)
    sent_seen <= results_sent;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      sent_high  <= '0;
      sent_guard <= '0;
    end else if (cmd_start || cmd_abort || soft_apply) begin
      sent_high  <= '0;
      sent_guard <= 3'd4;
    end else if (sent_guard != 0) begin
      sent_guard <= sent_guard - 1'b1;
    end else if (pass_live && sent_seen > sent_high) begin
      sent_high <= sent_seen;
    end

  // Output stays stopped through the replay pulse so that the formatter sees
  // the replay before it may start a frame
  always_ff @(posedge clk or posedge rst)
    if (rst)
      stop_output <= 1'b0;
    else
      stop_output <= pass_state == S_FROZEN || t_quiet || seen_wait != SEEN_NONE;

  // --------------------------------------------------------------------------
  // Freeze cycles, held at the top
  // --------------------------------------------------------------------------
  // The front end's counter wraps, so a step from all ones to anything else
  // marks it full. It is not watched for 16 cycles after a start, while the
  // front end clears it.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      freeze_at_max    <= 1'b0;
      freeze_saturated <= 1'b0;
      freeze_guard     <= '0;
    end else begin
      freeze_at_max <= freeze_cycles == '1;
      if (cmd_start || soft_apply) begin
        freeze_saturated <= 1'b0;
        freeze_guard     <= '1;
      end else begin
        if (freeze_guard != 0)
          freeze_guard <= freeze_guard - 1'b1;
        if (freeze_guard == 0 && freeze_at_max && freeze_cycles != '1)
          freeze_saturated <= 1'b1;
      end
    end

  assign freeze_word = freeze_saturated ? '1 : freeze_cycles;

endmodule
