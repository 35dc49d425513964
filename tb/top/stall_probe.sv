// ============================================================================
// stall_probe.sv    Freeze sources and seed flow, per time window
// ============================================================================

// Prints one line per lane and window while the front end runs, when the
// harness sets a window length (--stall-profile). Each figure is a cycle
// count within the window unless named a level.
module alz_stall_probe (
  input logic clk
);

  import "DPI-C" function int alz_stall_window();

  localparam int LANES = 2;

  // Front end and hit queues
  logic                    running;
  logic                    stalled;
  logic [LANES-1:0]        starving;
  logic [LANES-1:0]        pending_above;
  logic [LANES-1:0]        log_above;
  logic [LANES-1:0]        level_above;
  logic [LANES-1:0]        side_above;
  logic [LANES-1:0]        no_room;
  logic [LANES-1:0][11:0]  queue_level;
  logic [LANES-1:0][4:0]   side_level;
  logic [LANES-1:0][2:0]   written;
  logic [LANES-1:0]        offered;

  assign running  = alzette_top.core.front.busy && !alzette_top.core.front.lanes_done;
  assign stalled  = running && !alzette_top.core.front.advance;
  assign starving = alzette_top.core.front.starving;

  for (genvar l = 0; l < LANES; l++) begin : g_front
    assign pending_above[l] = |alzette_top.core.front.above_seen[l];
    assign log_above[l]     = alzette_top.core.front.g_arbiter[l].arbiter.log_above;
    assign queue_level[l]   = alzette_top.core.front.g_arbiter[l].arbiter.queue_level;
    assign side_level[l]    = alzette_top.core.front.g_arbiter[l].arbiter.side_level;
    assign level_above[l]   = queue_level[l] >= 12'(alzette_top.core.front.QUEUE_MARK);
    assign side_above[l]    = side_level[l] >= 5'd8;
    assign no_room[l]       = !alzette_top.core.front.g_arbiter[l].arbiter.room;
    assign written[l]       = alzette_top.core.front.g_arbiter[l].arbiter.write_count;
    assign offered[l]       = alzette_top.core.dispatch.seed_valid[l];
  end

  // Dispatcher lanes
  logic [LANES-1:0]        taken;
  logic [LANES-1:0]        expanded;
  logic [LANES-1:0]        suppressed;
  logic [LANES-1:0]        fired;
  logic [LANES-1:0]        extended;
  logic [LANES-1:0]        miss_wait;
  logic [LANES-1:0]        miss_unit;
  logic [LANES-1:0]        held;
  logic [LANES-1:0]        no_credit;
  logic [LANES-1:0]        chaining;
  logic [LANES-1:0][5:0]   waiting;

  for (genvar l = 0; l < LANES; l++) begin : g_dispatch
    assign taken[l]      = alzette_top.core.dispatch.seed_taken[l];
    assign expanded[l]   = alzette_top.core.dispatch.expanded_one[l];
    assign suppressed[l] = alzette_top.core.dispatch.suppressed_one[l];
    assign fired[l]      = alzette_top.core.dispatch.fire[l];
    assign extended[l]   = alzette_top.core.dispatch.lane_alloc[l];
    assign miss_wait[l]  = alzette_top.core.dispatch.miss[l] && alzette_top.core.dispatch.decide_wait[l];
    assign miss_unit[l]  = alzette_top.core.dispatch.miss[l] && alzette_top.core.dispatch.decide_extend[l];
    assign held[l]       = alzette_top.core.dispatch.hold[l] || alzette_top.core.dispatch.replay[l];
    assign no_credit[l]  = !alzette_top.core.dispatch.g_lane[l].feed.credit_any;
    assign chaining[l]   = alzette_top.core.dispatch.g_lane[l].feed.chain_active;
    assign waiting[l]    = 6'(alzette_top.core.dispatch.g_wait[l].waiting.count);
  end

  // Units, issue and results
  logic [4:0] units_busy;
  logic       issue_blocked;
  logic       completing;
  logic       results_blocked;
  logic       retention_full;

  always_comb begin
    units_busy = '0;
    for (int u = 0; u < 16; u++)
      units_busy = units_busy + 5'(alzette_top.core.dispatch.busy[u]);
  end

  assign issue_blocked   = alzette_top.core.dispatch.issue_valid && !alzette_top.core.dispatch.issue_ready;
  assign completing      = alzette_top.core.dispatch.state != 3'd0;
  assign results_blocked = alzette_top.core.dispatch.hsp_valid && !alzette_top.core.dispatch.hsp_ready;
  assign retention_full  = alzette_top.core.formatter.retain_full;

  // Window sums
  int window;
  int cycle;
  int window_index;
  int run_cycles;
  int stall_cycles;
  int busy_sum;
  int busy_most;
  int issue_cycles;
  int completion_cycles;
  int result_cycles;
  int retention_cycles;
  int count [LANES][24];

  function automatic void clear_sums();
    run_cycles        = 0;
    stall_cycles      = 0;
    busy_sum          = 0;
    busy_most         = 0;
    issue_cycles      = 0;
    completion_cycles = 0;
    result_cycles     = 0;
    retention_cycles  = 0;
    for (int l = 0; l < LANES; l++)
      for (int k = 0; k < 24; k++)
        count[l][k] = 0;
  endfunction

  initial begin
    window       = alz_stall_window();
    cycle        = 0;
    window_index = 0;
    clear_sums();
  end

  always @(posedge clk) begin
    if (window > 0 && running) begin
      run_cycles        += 1;
      stall_cycles      += int'(stalled);
      busy_sum          += int'(units_busy);
      busy_most          = int'(units_busy) > busy_most ? int'(units_busy) : busy_most;
      issue_cycles      += int'(issue_blocked);
      completion_cycles += int'(completing);
      result_cycles     += int'(results_blocked);
      retention_cycles  += int'(retention_full);
      for (int l = 0; l < LANES; l++) begin
        count[l][0]  += int'(starving[l]);
        count[l][1]  += int'(pending_above[l]);
        count[l][2]  += int'(log_above[l]);
        count[l][3]  += int'(level_above[l]);
        count[l][4]  += int'(side_above[l]);
        count[l][5]  += int'(no_room[l]);
        count[l][6]   = int'(queue_level[l]) > count[l][6] ? int'(queue_level[l]) : count[l][6];
        count[l][7]   = int'(side_level[l]) > count[l][7] ? int'(side_level[l]) : count[l][7];
        count[l][8]  += int'(written[l]);
        count[l][9]  += int'(offered[l] && !taken[l]);
        count[l][10] += int'(taken[l]);
        count[l][11] += int'(expanded[l]);
        count[l][12] += int'(suppressed[l]);
        count[l][13] += int'(fired[l]);
        count[l][14] += int'(extended[l]);
        count[l][15] += int'(miss_wait[l]);
        count[l][16] += int'(miss_unit[l]);
        count[l][17] += int'(held[l]);
        count[l][18] += int'(no_credit[l]);
        count[l][19] += int'(chaining[l]);
        count[l][20]  = int'(waiting[l]) > count[l][20] ? int'(waiting[l]) : count[l][20];
        count[l][21]  = int'(queue_level[l]);
      end
      cycle += 1;
      if (cycle == window) begin
        for (int l = 0; l < LANES; l++)
          $display("stall-profile %0d lane %0d: run %0d stalled %0d | starve %0d pend %0d log %0d level %0d side %0d noroom %0d | queue max %0d end %0d side max %0d | in %0d blocked %0d taken %0d exp %0d supp %0d | fire %0d ext %0d misswait %0d missunit %0d held %0d nocredit %0d chain %0d waitmax %0d | units avg %0.2f max %0d issueblk %0d compl %0d hspblk %0d retfull %0d",
                   window_index, l, run_cycles, stall_cycles, count[l][0], count[l][1], count[l][2], count[l][3],
                   count[l][4], count[l][5], count[l][6], count[l][21], count[l][7], count[l][8], count[l][9],
                   count[l][10], count[l][11], count[l][12], count[l][13], count[l][14], count[l][15],
                   count[l][16], count[l][17], count[l][18], count[l][19], count[l][20],
                   real'(busy_sum) / real'(run_cycles), busy_most, issue_cycles, completion_cycles,
                   result_cycles, retention_cycles);
        cycle         = 0;
        window_index += 1;
        clear_sums();
      end
    end
  end

endmodule

// Extension units on ext_clk: states, fetches and their latency
module alz_stall_ext_probe (
  input logic clk
);

  import "DPI-C" function int alz_stall_window();

  localparam int UNITS = 16;

  logic [UNITS-1:0][2:0] state;
  logic [UNITS-1:0][3:0] in_flight;
  logic [UNITS-1:0]      pending;
  logic [UNITS-1:0]      stepping;
  logic [UNITS-1:0]      granted;
  logic [UNITS-1:0]      filled;

  for (genvar u = 0; u < UNITS; u++) begin : g_unit
    assign state[u]     = alzette_top.core.extension.g_unit[u].unit.state;
    assign in_flight[u] = alzette_top.core.extension.g_unit[u].unit.in_flight;
    assign pending[u]   = alzette_top.core.extension.g_unit[u].unit.pending;
    assign stepping[u]  = alzette_top.core.extension.g_unit[u].unit.stepping;
    assign granted[u]   = alzette_top.core.extension.g_unit[u].unit.granted;
    assign filled[u]    = alzette_top.core.extension.g_unit[u].unit.fill_last;
  end

  int window;
  int cycle;
  int window_index;
  int in_state [8];
  int draining;
  int waiting;
  int steps;
  int grants;
  int blocks;
  int outstanding;
  int starts;
  int request_blocked;

  function automatic void clear_sums();
    for (int k = 0; k < 8; k++)
      in_state[k] = 0;
    draining        = 0;
    waiting         = 0;
    steps           = 0;
    grants          = 0;
    blocks          = 0;
    outstanding     = 0;
    starts          = 0;
    request_blocked = 0;
  endfunction

  initial begin
    window       = alz_stall_window();
    cycle        = 0;
    window_index = 0;
    clear_sums();
  end

  always @(posedge clk) begin
    if (window > 0 && alzette_top.core.front.busy) begin
      for (int u = 0; u < UNITS; u++) begin
        in_state[state[u]] += 1;
        draining    += int'(state[u] == 3'd0 && in_flight[u] != 4'd0);
        waiting     += int'(pending[u]);
        steps       += int'(stepping[u]);
        grants      += int'(granted[u]);
        blocks      += int'(filled[u]);
        outstanding += int'(in_flight[u]);
        starts      += int'(state[u] == 3'd1);
      end
      request_blocked += int'(alzette_top.core.fetch_req_valid && !alzette_top.core.fetch_req_ready);
      cycle += 1;
      if (cycle == window) begin
        $display("ext-profile %0d: cycles %0d | unit-cycles idle %0d start %0d right %0d right_end %0d left %0d left_end %0d finish %0d | idle draining %0d task waiting %0d stepping %0d | starts %0d fetches %0d blocks %0d latency %0.1f | request blocked %0d",
                 window_index, window, in_state[0], in_state[1], in_state[2], in_state[3], in_state[4],
                 in_state[5], in_state[6], draining, waiting, steps, starts, grants, blocks,
                 grants > 0 ? real'(outstanding) / real'(grants) : 0.0, request_blocked);
        cycle         = 0;
        window_index += 1;
        clear_sums();
      end
    end
  end

endmodule

bind alz_core alz_stall_probe stall_probe (.clk(core_clk));
bind alz_core alz_stall_ext_probe stall_ext_probe (.clk(ext_clk));
