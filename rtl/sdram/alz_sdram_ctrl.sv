// ============================================================================
// alz_sdram_ctrl.sv    SDRAM command engine, refresh and read return
// ============================================================================
module alz_sdram_ctrl #(
  parameter int TAG_W          = 14,
  parameter int T_RCD          = 3,
  parameter int T_RP           = 3,
  parameter int T_RAS          = 6,
  parameter int T_RC           = 9,
  parameter int T_RRD          = 2,
  parameter int T_WR           = 2,
  parameter int T_MRD          = 2,
  parameter int T_RFC          = 9,
  parameter int CAS_LATENCY    = 3,
  parameter int RD_LATENCY     = 6,
  parameter int POWERUP_CYCLES = 26667,
  parameter int WARM_CYCLES    = 16,
  parameter int INIT_REFRESHES = 2,
  parameter int REFRESH_CYCLES = 1000
) (
  input  logic              clk,
  input  logic              por,
  input  logic              rst,

  // Burst requests
  input  logic              req_valid,
  output logic              req_ready,
  input  logic              req_write,
  input  logic [1:0]        req_bank,
  input  logic [12:0]       req_row,
  input  logic [5:0]        req_group,
  input  logic [7:0]        req_mask,
  input  logic [255:0]      req_data,
  input  logic [TAG_W-1:0]  req_tag,

  // Read beats
  output logic              ret_valid,
  output logic [2:0]        ret_beat,
  output logic [31:0]       ret_data,
  output logic [TAG_W-1:0]  ret_tag,

  // Status
  output logic              ready,
  output logic              write_busy,

  // Device side
  output logic              cke,
  output logic              cs_n,
  output logic              ras_n,
  output logic              cas_n,
  output logic              we_n,
  output logic [3:0]        dqm,
  output logic [1:0]        ba,
  output logic [12:0]       a,
  output logic [31:0]       dq_out,
  output logic              dq_oe,
  input  logic [31:0]       dq_in
);

  // --------------------------------------------------------------------------
  // Commands and mode
  // --------------------------------------------------------------------------
  localparam logic [3:0] CMD_NOP   = 4'b0111;
  localparam logic [3:0] CMD_ACT   = 4'b0011;
  localparam logic [3:0] CMD_READ  = 4'b0101;
  localparam logic [3:0] CMD_WRITE = 4'b0100;
  localparam logic [3:0] CMD_PRE   = 4'b0010;
  localparam logic [3:0] CMD_REF   = 4'b0001;
  localparam logic [3:0] CMD_MRS   = 4'b0000;

  // Burst of 8, sequential, CAS latency as set, burst writes
  localparam logic [2:0]  CL_CODE = 3'(CAS_LATENCY);
  localparam logic [12:0] MODE    = {6'b000000, CL_CODE, 1'b0, 3'b011};

  localparam int WAIT_W  = $clog2(POWERUP_CYCLES + 1);
  localparam int TIMER_W = 5;
  localparam int RFSH_W  = $clog2(REFRESH_CYCLES);

  // Timers: ACT and PRE readiness and tRCD per bank, then ACT to ACT, READ
  // spacing, WRITE spacing and the DQ bus turn
  localparam int TIMERS = 16;
  localparam int TM_ACT = 0;
  localparam int TM_PRE = 4;
  localparam int TM_RCD = 8;
  localparam int TM_RRD = 12;
  localparam int TM_RD  = 13;
  localparam int TM_WR  = 14;
  localparam int TM_BUS = 15;

  // A command is decided in one cycle and issued in the next, and its timers
  // load in the issue cycle. A timer that gates a decision is therefore
  // loaded with its spacing less two. The bus-turn timer gates the DQ drive,
  // which moves with the pins, so it keeps the value it had before.
  localparam logic [TIMER_W-1:0] LOAD_RCD    = TIMER_W'(T_RCD - 2);
  localparam logic [TIMER_W-1:0] LOAD_RP     = TIMER_W'(T_RP - 2);
  localparam logic [TIMER_W-1:0] LOAD_RFC    = TIMER_W'(T_RFC - 2);
  localparam logic [TIMER_W-1:0] LOAD_RAS    = TIMER_W'(T_RAS - 2);
  localparam logic [TIMER_W-1:0] LOAD_RC     = TIMER_W'(T_RC - 2);
  localparam logic [TIMER_W-1:0] LOAD_RRD    = TIMER_W'(T_RRD - 2);
  localparam logic [TIMER_W-1:0] LOAD_BURST  = TIMER_W'(6);
  localparam logic [TIMER_W-1:0] LOAD_BUS    = TIMER_W'(CAS_LATENCY + 8);
  localparam logic [TIMER_W-1:0] LOAD_RD_WR  = TIMER_W'(CAS_LATENCY + 8);
  localparam logic [TIMER_W-1:0] LOAD_WR_PRE = TIMER_W'(5 + T_WR);

  function automatic logic [TIMER_W-1:0] longer(input logic [TIMER_W-1:0] value,
                                                input logic [TIMER_W-1:0] timer_now);
    return (timer_now > value) ? timer_now - 1'b1 : value;
  endfunction

  typedef enum logic [2:0] {
    S_WAIT, S_INIT_PRE, S_INIT_REF, S_INIT_MRS, S_RUN, S_RFSH_PRE, S_RFSH
  } state_e;

  typedef enum logic [2:0] {P_SORT, P_PRE, P_ACT, P_COL, P_DATA} phase_e;

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------
  state_e              state;
  logic [WAIT_W-1:0]   wait_count;
  logic [3:0]          init_count;
  logic                device_ready;

  logic [3:0]          bank_open;
  logic [12:0]         bank_row [4];
  logic [TIMER_W-1:0]  timer [TIMERS];
  logic [TIMERS-1:0]   timer_ok;
  logic [TIMERS-1:0]   timer_load;
  logic [TIMER_W-1:0]  timer_value [TIMERS];
  logic [3:0]          act_ok;
  logic [3:0]          pre_ok;
  logic                wait_done;
  logic                wait_load;
  logic [WAIT_W-1:0]   wait_value;

  logic [RFSH_W-1:0]   refresh_timer;
  logic [3:0]          refresh_owed;

  logic                cur_valid;
  logic                cur_write;
  logic [1:0]          cur_bank;
  logic [3:0]          cur_sel;
  logic [12:0]         cur_row;
  logic [5:0]          cur_group;
  logic [7:0]          cur_mask;
  logic [255:0]        cur_data;
  logic [TAG_W-1:0]    cur_tag;
  phase_e              cur_phase;
  logic [2:0]          cur_beat;
  logic                cur_open;
  logic                cur_hit;

  logic [TAG_W:0]      return_line [RD_LATENCY];
  logic                ret_active;
  logic [31:0]         capture;

  // --------------------------------------------------------------------------
  // Issue decision
  // --------------------------------------------------------------------------
  logic       all_pre_ok;
  logic       all_act_ok;
  logic       decide_pre;
  logic       decide_act;
  logic       decide_col;
  logic       decide_prea;
  logic       decide_ref;
  logic       decide_mrs;
  logic       issuing;
  logic       issue_pre;
  logic       issue_act;
  logic       issue_col;
  logic       issue_prea;
  logic       issue_ref;
  logic       issue_mrs;
  logic       take;
  logic       write_beat;
  logic       write_drive;
  logic [3:0] bank_sel;

  assign bank_sel   = cur_sel;

  assign act_ok = timer_ok[TM_ACT +: 4];
  assign pre_ok = timer_ok[TM_PRE +: 4];

  // The all-bank flags lag one cycle, and the precharge flag also needs an
  // open bank. Only refresh uses them, when no other command is issued, and
  // PRECHARGE ALL also starts the wait counter, so the lag only delays.
  always_ff @(posedge clk) begin
    all_pre_ok <= (bank_open & ~pre_ok) == '0 && bank_open != '0;
    all_act_ok <= act_ok == '1;
  end

  // A current request implies the run state. Nothing is decided in an
  // issue cycle, because the state and timers still show the cycle before.
  assign issuing     = issue_pre || issue_act || issue_col || issue_prea || issue_ref || issue_mrs;

  assign decide_pre  = !issuing && cur_valid && cur_phase == P_PRE && |(cur_sel & pre_ok);
  assign decide_act  = !issuing && cur_valid && cur_phase == P_ACT && |(cur_sel & act_ok) &&
                       timer_ok[TM_RRD] && wait_done;
  assign decide_col  = !issuing && cur_valid && cur_phase == P_COL && |(cur_sel & timer_ok[TM_RCD +: 4]) &&
                       (cur_write ? timer_ok[TM_WR] : timer_ok[TM_RD]);
  assign decide_prea = !issuing && wait_done && (state == S_INIT_PRE ||
                                                 state == S_RFSH_PRE && all_pre_ok);
  assign decide_ref  = !issuing && wait_done && (state == S_INIT_REF || state == S_RFSH && all_act_ok);
  assign decide_mrs  = !issuing && wait_done && state == S_INIT_MRS;

  // Issue flags
  always_ff @(posedge clk)
    if (rst)
      {issue_pre, issue_act, issue_col, issue_prea, issue_ref, issue_mrs} <= '0;
    else
      {issue_pre, issue_act, issue_col, issue_prea, issue_ref, issue_mrs} <=
        {decide_pre, decide_act, decide_col, decide_prea, decide_ref, decide_mrs};

  assign req_ready  = state == S_RUN && !cur_valid && refresh_owed == '0;
  assign take       = req_valid && req_ready;
  assign write_busy = cur_valid && cur_write;
  assign write_beat = cur_valid && cur_write && (issue_col || cur_phase == P_DATA);

  // The DQ drive enable reaches the pads through fabric, so it rises a cycle
  // ahead of the first beat, as soon as a write is held and the last read
  // burst has left the bus. The WRITE command waits one cycle longer than
  // the bus turn for this.
  assign write_drive = cur_valid && cur_write && timer_ok[TM_BUS];

  // --------------------------------------------------------------------------
  // Sequencer
  // --------------------------------------------------------------------------
  // A domain reset can cut an ACTIVE, a write burst or a refresh short, so
  // the warm wait covers tRAS, the last beat's tWR and tRFC before the
  // PRECHARGE ALL that starts initialization again.
  always_comb begin
    wait_load  = 1'b1;
    wait_value = WAIT_W'(T_RP - 2);
    if (rst)
      wait_value = WAIT_W'(device_ready ? WARM_CYCLES : POWERUP_CYCLES);
    else if (issue_ref)
      wait_value = WAIT_W'(T_RFC - 2);
    else if (issue_mrs)
      wait_value = WAIT_W'(T_MRD - 2);
    else if (!issue_prea)
      wait_load = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (wait_load) begin
      wait_count <= wait_value;
      wait_done  <= wait_value == '0;
    end else if (!wait_done) begin
      wait_count <= wait_count - 1'b1;
      wait_done  <= wait_count == WAIT_W'(1);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state      <= S_WAIT;
      init_count <= '0;
    end else begin
      unique case (state)
        S_WAIT:
          if (wait_done) state <= S_INIT_PRE;
        S_INIT_PRE:
          if (issue_prea) state <= S_INIT_REF;
        S_INIT_REF:
          if (issue_ref) begin
            init_count <= init_count + 1'b1;
            if (init_count == 4'(INIT_REFRESHES - 1))
              state <= S_INIT_MRS;
          end
        S_INIT_MRS:
          if (issue_mrs) state <= S_RUN;
        S_RUN:
          if (!cur_valid && refresh_owed != '0)
            state <= S_RFSH_PRE;
        S_RFSH_PRE:
          if (bank_open == '0 || issue_prea) state <= S_RFSH;
        S_RFSH:
          if (issue_ref) state <= S_RUN;
        default: state <= S_WAIT;
      endcase
    end
  end

  // Run, refresh precharge and refresh are left only by a reset, so ready is
  // a register set with the move to the run state. It reaches the chunk-write
  // FIFO's block RAM read enable across the die.
  always_ff @(posedge clk)
    if (rst)
      ready <= 1'b0;
    else if (state == S_INIT_MRS && issue_mrs)
      ready <= 1'b1;

  // The device keeps its mode and contents across a domain reset, so only the
  // power-on reset sends the controller back through the full power-up wait.
  always_ff @(posedge clk) begin
    if (por) begin
      device_ready <= 1'b0;
      cke          <= 1'b0;
    end else begin
      cke <= 1'b1;
      if (issue_mrs)
        device_ready <= 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Refresh schedule
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst || state != S_RUN && state != S_RFSH_PRE && state != S_RFSH) begin
      refresh_timer <= '0;
      refresh_owed  <= '0;
    end else begin
      refresh_timer <= (refresh_timer == RFSH_W'(REFRESH_CYCLES - 1)) ? '0 : refresh_timer + 1'b1;
      if (refresh_timer == RFSH_W'(REFRESH_CYCLES - 1) && !(state == S_RFSH && issue_ref))
        refresh_owed <= refresh_owed + 1'b1;
      else if (refresh_timer != RFSH_W'(REFRESH_CYCLES - 1) && state == S_RFSH && issue_ref)
        refresh_owed <= refresh_owed - 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Bank state and timers
  // --------------------------------------------------------------------------
  // A precharge or column command keeps any longer wait already running,
  // and the compare against it is made from the timer alone.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      timer_load[TM_ACT + b]  = (issue_pre && bank_sel[b]) || issue_prea || issue_ref ||
                                (issue_act && bank_sel[b]);
      timer_value[TM_ACT + b] = issue_act ? LOAD_RC : issue_ref ? LOAD_RFC :
                                longer(LOAD_RP, timer[TM_ACT + b]);
      timer_load[TM_PRE + b]  = (issue_act || issue_col) && bank_sel[b];
      timer_value[TM_PRE + b] = issue_act ? LOAD_RAS :
                                cur_write ? longer(LOAD_WR_PRE, timer[TM_PRE + b]) :
                                            longer(LOAD_BURST, timer[TM_PRE + b]);
      timer_load[TM_RCD + b]  = issue_act && bank_sel[b];
      timer_value[TM_RCD + b] = LOAD_RCD;
    end
    timer_load[TM_RRD]  = issue_act;
    timer_value[TM_RRD] = LOAD_RRD;
    timer_load[TM_RD]   = issue_col;
    timer_value[TM_RD]  = LOAD_BURST;
    timer_load[TM_WR]   = issue_col;
    timer_value[TM_WR]  = cur_write ? LOAD_BURST : LOAD_RD_WR;
    timer_load[TM_BUS]  = issue_col && !cur_write;
    timer_value[TM_BUS] = LOAD_BUS;
  end

  // Down counters with a registered done flag
  always_ff @(posedge clk) begin
    for (int i = 0; i < TIMERS; i++) begin
      if (rst) begin
        timer[i]    <= '0;
        timer_ok[i] <= 1'b1;
      end else if (timer_load[i]) begin
        timer[i]    <= timer_value[i];
        timer_ok[i] <= timer_value[i] == '0;
      end else if (!timer_ok[i]) begin
        timer[i]    <= timer[i] - 1'b1;
        timer_ok[i] <= timer[i] == TIMER_W'(1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      bank_open <= '0;
    else if (issue_prea)
      bank_open <= '0;
    else if (issue_pre)
      bank_open <= bank_open & ~bank_sel;
    else if (issue_act)
      bank_open <= bank_open | bank_sel;
  end

  always_ff @(posedge clk)
    for (int b = 0; b < 4; b++)
      if (issue_act && bank_sel[b])
        bank_row[b] <= cur_row;

  // --------------------------------------------------------------------------
  // Current request
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      cur_valid <= 1'b0;
    end else if (take) begin
      cur_valid <= 1'b1;
    end else if (issue_col && !cur_write || cur_phase == P_DATA && cur_beat == 3'd7) begin
      cur_valid <= 1'b0;
    end
  end

  // A request is compared with its bank's open row as it is taken, because
  // no command issues in that cycle, and sorted in the cycle after from the
  // registered result.
  always_ff @(posedge clk) begin
    if (take) begin
      cur_open  <= bank_open[req_bank];
      cur_hit   <= bank_row[req_bank] == req_row;
      cur_write <= req_write;
      cur_bank  <= req_bank;
      cur_sel   <= 4'b0001 << req_bank;
      cur_row   <= req_row;
      cur_group <= req_group;
      cur_mask  <= req_mask;
      cur_data  <= req_data;
      cur_tag   <= req_tag;
      cur_beat  <= '0;
      cur_phase <= P_SORT;
    end else begin
      unique case (cur_phase)
        P_SORT:
          if (!cur_open)
            cur_phase <= P_ACT;
          else if (!cur_hit)
            cur_phase <= P_PRE;
          else
            cur_phase <= P_COL;
        P_PRE:
          if (issue_pre) cur_phase <= P_ACT;
        P_ACT:
          if (issue_act) cur_phase <= P_COL;
        P_COL:
          if (issue_col) begin
            cur_phase <= P_DATA;
            cur_beat  <= cur_beat + 1'b1;
          end
        P_DATA:
          cur_beat <= cur_beat + 1'b1;
        default: ;
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Pin registers
  // --------------------------------------------------------------------------
  logic [3:0] command;

  always_comb begin
    command = CMD_NOP;
    if (issue_pre || issue_prea) command = CMD_PRE;
    if (issue_act)               command = CMD_ACT;
    if (issue_col)               command = cur_write ? CMD_WRITE : CMD_READ;
    if (issue_ref)               command = CMD_REF;
    if (issue_mrs)               command = CMD_MRS;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      {cs_n, ras_n, cas_n, we_n} <= 4'b1111;
      dqm   <= 4'hF;
      dq_oe <= 1'b0;
    end else begin
      {cs_n, ras_n, cas_n, we_n} <= command;
      dqm   <= write_beat ? {4{cur_mask[cur_beat]}} : 4'h0;
      dq_oe <= write_drive;
    end
  end

  always_ff @(posedge clk) begin
    dq_out <= cur_data[32 * cur_beat +: 32];

    // MODE REGISTER SET needs bank 0, and cur_bank is unset before the
    // first request after power-on
    ba <= issue_mrs ? 2'b00 : cur_bank;

    if (issue_mrs)
      a <= MODE;
    else if (issue_prea)
      a <= 13'h0400;
    else if (issue_act)
      a <= cur_row;
    else
      a <= {4'b0000, cur_group, 3'b000};
  end

  // --------------------------------------------------------------------------
  // Read return
  // --------------------------------------------------------------------------
  // The capture register is the only load of dq_in, whose launch is the
  // input register on the phase-shifted capture clock of the pad.
  always_ff @(posedge clk)
    capture <= dq_in;

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < RD_LATENCY; i++)
        return_line[i] <= '0;
      ret_active <= 1'b0;
      ret_beat   <= '0;
    end else begin
      return_line[0] <= {issue_col && !cur_write, cur_tag};
      for (int i = 1; i < RD_LATENCY; i++)
        return_line[i] <= return_line[i - 1];

      if (return_line[RD_LATENCY-1][TAG_W]) begin
        ret_active <= 1'b1;
        ret_beat   <= '0;
      end else if (ret_active) begin
        ret_active <= ret_beat != 3'd7;
        ret_beat   <= ret_beat + 1'b1;
      end
    end
  end

  always_ff @(posedge clk)
    if (return_line[RD_LATENCY-1][TAG_W])
      ret_tag <= return_line[RD_LATENCY-1][TAG_W-1:0];

  assign ret_valid = ret_active;
  assign ret_data  = capture;

endmodule
