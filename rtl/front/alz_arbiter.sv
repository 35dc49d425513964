// ============================================================================
// alz_arbiter.sv    Release log, seed arbiter and hit queue
// ============================================================================
module alz_arbiter
  import alz_pkg::*;
#(
  parameter int LOG_LOG2   = 5,
  parameter int LOG_MARK   = 16,
  parameter int QUEUE_MARK = 848,
  parameter int TAKE       = 4,
  parameter int CREDITS    = 5
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     clear,
  input  logic                     hold,

  // Release log input
  input  logic                     release_valid,
  input  logic [SLOTS-1:0]         release_slots,
  input  logic [POS_W-1:0]         release_position,

  // Window unit entries
  input  logic [SLOTS-1:0]         send,
  input  logic [SLOTS-1:0]         send_last,
  input  logic [SLOTS-1:0][18:0]   send_data,   // prior, position low byte, qpos
  output logic [SLOTS-1:0]         pop,

  // Seeds in queue order
  output logic                     seed_valid,
  output seed_t                    seed,
  input  logic                     seed_ready,

  output logic                     log_above,
  output logic                     queue_above,
  output logic                     idle,
  output logic [2:0]               queued,       // seeds written this cycle
  output logic [11:0]              queue_level
);

  localparam int GROUPS = SLOTS / 4;

  // --------------------------------------------------------------------------
  // Release log
  // --------------------------------------------------------------------------
  localparam int LA = LOG_LOG2;

  logic [SLOTS+POS_W+2:0] log_ram [2 ** LA];
  logic [LA:0]            log_write;
  logic [LA:0]            log_read;
  logic                   log_empty;
  logic                   log_take;
  logic [LA:0]            log_level;
  logic                   log_ready;
  logic                   log_single;

  assign log_empty = log_write == log_read;

  // Groups of a record beyond two, four and six, counted on the way in
  function automatic logic [2:0] beyond(input logic [SLOTS-1:0] slots);
    logic [3:0] count;
    count = '0;
    for (int g = 0; g < GROUPS; g++)
      count = count + 4'(|slots[4 * g +: 4]);
    return {count > 4'd6, count > 4'd4, count > 4'd2};
  endfunction

  always_ff @(posedge clk)
    if (release_valid)
      log_ram[log_write[LA-1:0]] <= {beyond(release_slots), release_position, release_slots};

  // --------------------------------------------------------------------------
  // Record split into pairs of groups
  // --------------------------------------------------------------------------
  // Each pair holds the next two non-empty groups of four slots of one
  // record, so a cycle never takes seeds of two release positions.
  localparam int PAIR_LOG2 = 4;
  localparam int PAIR_W    = POS_W + 14;

  logic                   record_valid;
  logic [SLOTS-1:0]       record;
  logic [POS_W-1:0]       record_position;
  logic [GROUPS-1:0]      occupied;
  logic [GROUPS-1:0]      first_group;
  logic [GROUPS-1:0]      second_group;
  logic                   more;
  logic [2:0]             first_index;
  logic [2:0]             second_index;
  logic [3:0]             first_slots;
  logic [3:0]             second_slots;
  logic [SLOTS-1:0]       split_slots;
  logic                   pair_room;
  logic                   emit;

  always_comb begin
    logic [1:0] seen;
    for (int g = 0; g < GROUPS; g++)
      occupied[g] = |record[4 * g +: 4];
    seen = '0;
    for (int g = 0; g < GROUPS; g++) begin
      first_group[g]  = occupied[g] && seen == 2'd0;
      second_group[g] = occupied[g] && seen == 2'd1;
      if (occupied[g] && seen != 2'd3)
        seen = seen + 1'b1;
    end
    more = 1'b0;
    for (int g = 2; g < GROUPS; g++)
      more = more | (occupied[g] && !first_group[g] && !second_group[g]);

    first_index  = '0;
    second_index = '0;
    first_slots  = '0;
    second_slots = '0;
    for (int g = 0; g < GROUPS; g++) begin
      if (first_group[g]) begin
        first_index = 3'(g);
        first_slots = record[4 * g +: 4];
      end
      if (second_group[g]) begin
        second_index = 3'(g);
        second_slots = record[4 * g +: 4];
      end
      split_slots[4 * g +: 4] = {4{first_group[g] | second_group[g]}};
    end
  end

  // Groups left after the pair in hand, counted in registers
  // The take enables about 60 registers spread over the arbiter, so it is
  // decided from registered flags only. record_more is the registered copy of
  // more, and log_ready and log_single stand for a log level above zero and
  // equal to one. The log holds each record's group count as three
  // thresholds (above two, four and six), shifted down by every pair emitted.
  logic [SLOTS-1:0] log_slots;
  logic [SLOTS-1:0] record_rest;
  logic [2:0]       record_left;
  logic             record_more;

  assign log_slots   = log_ram[log_read[LA-1:0]][SLOTS-1:0];
  assign record_more = record_left[0];
  assign record_rest = record & ~split_slots;
  assign emit        = record_valid && pair_room;
  assign log_take    = log_ready && (!record_valid || (pair_room && !record_more));
  assign log_level   = log_write - log_read;

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      log_write    <= '0;
      log_read     <= '0;
      log_ready    <= 1'b0;
      log_single   <= 1'b0;
      record_valid <= 1'b0;
      record_left  <= '0;
    end else begin
      if (release_valid)
        log_write <= log_write + 1'b1;

      // Level after this cycle's write and take
      if (release_valid && !log_take) begin
        log_ready  <= 1'b1;
        log_single <= !log_ready;
      end else if (!release_valid && log_take) begin
        log_ready  <= !log_single;
        log_single <= log_level == (LA + 1)'(2);
      end

      if (log_take) begin
        log_read        <= log_read + 1'b1;
        record_valid    <= 1'b1;
        record_left     <= log_ram[log_read[LA-1:0]][SLOTS+POS_W +: 3];
        record          <= log_slots;
        record_position <= log_ram[log_read[LA-1:0]][SLOTS +: POS_W];
      end else if (emit) begin
        record_valid <= record_more;
        record_left  <= record_left >> 1;
        record       <= record_rest;
      end
    end
  end

  // Pair FIFO
  logic [PAIR_W-1:0]  pair_ram [2 ** PAIR_LOG2];
  logic [PAIR_LOG2:0] pair_write;
  logic [PAIR_LOG2:0] pair_read;
  logic [PAIR_LOG2:0] pair_level;
  logic               pair_ready;
  logic [PAIR_W-1:0]  pair;

  always_ff @(posedge clk)
    if (emit)
      pair_ram[pair_write[PAIR_LOG2-1:0]] <= {record_position, second_index, second_slots,
                                              first_index, first_slots};

  assign pair       = pair_ram[pair_read[PAIR_LOG2-1:0]];
  assign pair_ready = pair_write != pair_read;
  assign pair_level = pair_write - pair_read;

  // --------------------------------------------------------------------------
  // Entry buffers, one per unit
  // --------------------------------------------------------------------------
  // Every unit output is registered on arrival, so the take loop below runs
  // on arbiter registers only. An entry sits in the buffer until it is taken,
  // and the unit sends no more than CREDITS entries ahead of the pops it has
  // seen. The ready and last flags of the buffered entries are kept as two
  // shift vectors in flip-flops, oldest in bit 0, and a vector bit past the
  // last entry is always zero.
  localparam int BUFFER_LOG2 = $clog2(CREDITS);

  logic [SLOTS-1:0]               arrive;
  logic [SLOTS-1:0]               arrive_last;
  logic [SLOTS-1:0][18:0]         arrive_data;
  logic [SLOTS-1:0][CREDITS-1:0]  held;
  logic [SLOTS-1:0][CREDITS-1:0]  held_last;
  logic [SLOTS-1:0][18:0]         taken_data;
  logic [SLOTS-1:0]               take;

  always_ff @(posedge clk) begin
    if (rst || clear)
      arrive <= '0;
    else
      arrive <= send;
    arrive_last <= send_last;
    arrive_data <= send_data;
  end

  for (genvar s = 0; s < SLOTS; s++) begin : g_buffer
    logic [18:0]            buffer [2 ** BUFFER_LOG2];
    logic [BUFFER_LOG2-1:0] buffer_write;
    logic [BUFFER_LOG2-1:0] buffer_read;
    logic [CREDITS-1:0]     kept;
    logic [CREDITS-1:0]     kept_last;
    logic [CREDITS-1:0]     shifted;
    logic [CREDITS-1:0]     shifted_last;
    logic [CREDITS-1:0]     place_kept;
    logic [CREDITS-1:0]     place_shifted;
    logic                   arrive_end;

    // Next vectors without and with a take. A new entry goes after the last
    // one held, or one place lower when the oldest leaves.
    assign arrive_end    = arrive[s] && arrive_last[s];
    assign place_kept    = {held[s][CREDITS-2:0], 1'b1} & ~held[s];
    assign place_shifted = held[s] & ~{1'b0, held[s][CREDITS-1:1]};
    assign kept          = arrive[s] ? {held[s][CREDITS-2:0], 1'b1} : held[s];
    assign shifted       = arrive[s] ? held[s] : {1'b0, held[s][CREDITS-1:1]};
    assign kept_last     = held_last[s] | (place_kept & {CREDITS{arrive_end}});
    assign shifted_last  = {1'b0, held_last[s][CREDITS-1:1]} | (place_shifted & {CREDITS{arrive_end}});

    always_ff @(posedge clk) begin
      if (rst || clear) begin
        held[s]      <= '0;
        held_last[s] <= '0;
        buffer_write <= '0;
        buffer_read  <= '0;
      end else begin
        held[s]      <= take[s] ? shifted : kept;
        held_last[s] <= take[s] ? shifted_last : kept_last;
        if (arrive[s])
          buffer_write <= buffer_write + 1'b1;
        if (pop[s])
          buffer_read <= buffer_read + 1'b1;
      end
    end

    always_ff @(posedge clk)
      if (arrive[s])
        buffer[buffer_write] <= arrive_data[s];

    assign taken_data[s] = buffer[buffer_read];
  end

  // --------------------------------------------------------------------------
  // Take
  // --------------------------------------------------------------------------
  // The window holds lower group A and upper group B of one record as slot
  // masks, with at most one slot in each lane (slot number mod 4), so every
  // slot in it can be served in the same cycle. A pair whose groups share a
  // lane is loaded one group at a time.
  // Slots are served in ascending order and a slot is left only when its
  // taken head is the last hit of its group, so A must finish before B takes
  // anything. A taken seed's output rank follows from the masks alone.
  if (TAKE != 4) begin : g_take
    $error("the take stage serves one slot of each of four lanes per cycle");
  end

  // The two reductions and the advance are kept as nets. Otherwise synthesis
  // builds the reductions as chains shared with the below terms, one or two
  // LUT levels deeper.
  logic                   window_valid;
  logic [SLOTS-1:0]       a_slots;
  logic [SLOTS-1:0]       b_slots;
  logic [POS_W-1:0]       window_position;
  logic                   room;

  logic [SLOTS-1:0]       ready;
  logic [SLOTS-1:0]       last;
  logic [SLOTS-1:0]       a_done;
  logic [SLOTS-1:0]       b_done;
  logic [SLOTS-1:0]       a_below;
  logic [SLOTS-1:0]       b_below;
  logic [3:0]             a_fold;
  logic [3:0]             b_fold;
  logic [2:0]             a_count;
  logic                   go;
  (* keep *) logic        a_all;
  (* keep *) logic        b_all;
  logic                   finish;
  (* keep *) logic        advance;
  logic [SLOTS-1:0]       a_take;
  logic [SLOTS-1:0]       b_take;
  logic [SLOTS-1:0]       next_a;
  logic [SLOTS-1:0]       next_b;
  logic                   split;
  logic                   second_pending;
  logic                   pair_done;

  always_comb
    for (int s = 0; s < SLOTS; s++) begin
      ready[s] = held[s][0];
      last[s]  = held_last[s][0];
    end

  assign a_done = ~a_slots | last;
  assign b_done = ~b_slots | last;
  assign go     = window_valid && room;

  always_comb begin
    a_fold = '0;
    b_fold = '0;
    for (int s = 0; s < SLOTS; s++) begin
      a_below[s] = 1'b1;
      b_below[s] = 1'b1;
      for (int k = 4 * (s / 4); k < s; k++) begin
        a_below[s] = a_below[s] & a_done[k];
        b_below[s] = b_below[s] & b_done[k];
      end
      a_fold[s % 4] = a_fold[s % 4] | a_slots[s];
      b_fold[s % 4] = b_fold[s % 4] | b_slots[s];
    end
    a_count = 3'(a_fold[0]) + 3'(a_fold[1]) + 3'(a_fold[2]) + 3'(a_fold[3]);
    a_all   = &a_done;
    b_all   = &b_done;

    for (int s = 0; s < SLOTS; s++) begin
      a_take[s] = go && ready[s] && a_slots[s] && a_below[s];
      b_take[s] = go && ready[s] && b_slots[s] && a_all && b_below[s];
    end
  end

  assign take     = a_take | b_take;
  assign finish   = go && a_all && b_all;
  assign advance  = !window_valid || finish;

  // The pair at the FIFO head, expanded to slot masks. A pair whose groups
  // share a lane gives its first group now and its second on the next load.
  always_comb begin
    logic [3:0] first_slots_q;
    logic [3:0] second_slots_q;
    first_slots_q  = pair[3:0];
    second_slots_q = pair[10:7];
    split          = |(first_slots_q & second_slots_q);
    pair_done = second_pending || !split;
    for (int s = 0; s < SLOTS; s++) begin
      next_a[s] = second_pending ? second_slots_q[s % 4] && pair[13:11] == 3'(s / 4)
                                 : first_slots_q[s % 4] && pair[6:4] == 3'(s / 4);
      next_b[s] = !second_pending && !split
                  && second_slots_q[s % 4] && pair[13:11] == 3'(s / 4);
    end
  end

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      pair_write     <= '0;
      pair_read      <= '0;
      pair_room      <= 1'b0;
      second_pending <= 1'b0;
      window_valid   <= 1'b0;
      pop            <= '0;
    end else begin
      if (emit)
        pair_write <= pair_write + 1'b1;
      pair_room <= pair_level < (PAIR_LOG2 + 1)'(2 ** PAIR_LOG2 - 2);

      if (advance) begin
        window_valid <= pair_ready;
        if (pair_ready) begin
          second_pending <= !pair_done;
          if (pair_done)
            pair_read <= pair_read + 1'b1;
        end
      end
      pop <= take;
    end
  end

  always_ff @(posedge clk)
    if (advance) begin
      a_slots         <= next_a;
      b_slots         <= next_b;
      window_position <= pair[PAIR_W-1 -: POS_W];
    end else begin
      a_slots <= a_slots & ~(a_take & last);
      b_slots <= b_slots & ~(b_take & last);
    end

  // Output rank of the seed in each lane, the slot number mod 4
  logic [3:0][1:0] lane_rank;

  always_comb
    for (int i = 0; i < 4; i++) begin
      logic [2:0] below_a;
      logic [2:0] below_b;
      below_a = '0;
      below_b = '0;
      for (int k = 0; k < i; k++) begin
        below_a = below_a + 3'(a_fold[k]);
        below_b = below_b + 3'(b_fold[k]);
      end
      lane_rank[i] = 2'(a_fold[i] ? below_a : a_count + below_b);
    end

  // --------------------------------------------------------------------------
  // Gather the taken entries
  // --------------------------------------------------------------------------
  // The buffer read pointer moves with the pop, so in the pop cycle it
  // addresses the entry taken the cycle before. A window holds at most one
  // slot of each lane, so each lane gathers from its eight buffers, and its
  // bank follows from its rank and the write pointer of the next cycle.
  logic [3:0][1:0]        rank_taken;
  logic [POS_W-1:0]       gather_position;
  logic                   gather_any;

  always_ff @(posedge clk) begin
    rank_taken      <= lane_rank;
    gather_position <= window_position;
  end

  assign gather_any = |pop;

  logic [3:0]             write_valid;
  logic [3:0][18:0]       write_data;
  logic [3:0][2:0]        write_group;
  logic [3:0][1:0]        write_bank;
  logic [2:0]             write_count;
  logic [POS_W-1:0]       write_position;
  logic [11:0]            write_pointer;

  assign write_count = 3'(write_valid[0]) + 3'(write_valid[1]) + 3'(write_valid[2])
                       + 3'(write_valid[3]);

  always_ff @(posedge clk) begin
    if (rst || clear)
      write_valid <= '0;
    else
      for (int i = 0; i < 4; i++) begin
        write_valid[i] <= 1'b0;
        for (int g = 0; g < GROUPS; g++)
          if (pop[4 * g + i])
            write_valid[i] <= 1'b1;
      end
    for (int i = 0; i < 4; i++) begin
      logic [18:0] picked;
      logic [2:0]  group;
      picked = '0;
      group  = '0;
      for (int g = 0; g < GROUPS; g++) begin
        picked = picked | (pop[4 * g + i] ? taken_data[4 * g + i] : 19'd0);
        group  = group | (pop[4 * g + i] ? 3'(g) : 3'd0);
      end
      write_data[i]  <= picked;
      write_group[i] <= group;
      write_bank[i]  <= rank_taken[i] + write_pointer[1:0] + 2'(write_count);
    end
    write_position <= gather_position;
  end

  // --------------------------------------------------------------------------
  // Queue banks
  // --------------------------------------------------------------------------
  // Seed k of the queue goes to bank k mod 4. A seed word carries the low 11
  // bits of its release position, and the high bits go to a side FIFO with a
  // flag on the first seed after they change.
  localparam int LOW_W  = 11;
  localparam int HIGH_W = POS_W - LOW_W;
  localparam int SIDE_DEPTH = 16;
  localparam int QUEUE_DEPTH = 2048;

  logic [11:0]       read_pointer;
  logic [HIGH_W-1:0] last_high;
  logic              high_known;
  logic              new_high;

  assign new_high = write_count != '0
                    && (!high_known || write_position[POS_W-1:LOW_W] != last_high);

  logic [HIGH_W-1:0] side_ram [SIDE_DEPTH];
  logic [4:0]        side_write;
  logic [4:0]        side_read;
  logic              side_pop;

  always_ff @(posedge clk)
    if (new_high)
      side_ram[side_write[3:0]] <= write_position[POS_W-1:LOW_W];

  logic [3:0]        bank_write;
  logic [3:0][8:0]   bank_row;
  logic [3:0][35:0]  bank_data;

  always_comb
    for (int b = 0; b < 4; b++) begin
      logic [18:0]       picked;
      logic [SLOT_W-1:0] slot;
      picked        = '0;
      slot          = '0;
      bank_write[b] = 1'b0;
      for (int i = 0; i < 4; i++)
        if (write_valid[i] && write_bank[i] == 2'(b)) begin
          bank_write[b] = 1'b1;
          picked        = picked | write_data[i];
          slot          = slot | {write_group[i], 2'(i)};
        end
      bank_row[b]  = write_pointer[10:2] + 9'(2'(b) < write_pointer[1:0]);
      bank_data[b] = {2'(b) == write_pointer[1:0] && new_high, write_position[LOW_W-1:0], picked[18:16],
                      write_position[7:0] - picked[15:8], slot, picked[7:0]};
    end

  logic [3:0][35:0] bank_q;
  logic [8:0]       read_row;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic [35:0] bank_ram [512];
    always_ff @(posedge clk) begin
      if (bank_write[b])
        bank_ram[bank_row[b]] <= bank_data[b];
      bank_q[b] <= bank_ram[read_row];
    end
  end

  // --------------------------------------------------------------------------
  // Read side
  // --------------------------------------------------------------------------
  localparam int OUT_DEPTH = 4;

  logic              issue;
  logic              fetched_valid;
  logic [1:0]        fetched_bank;
  logic              decode_valid;
  logic [35:0]       decode_word;
  logic [HIGH_W-1:0] current_high;
  logic [2:0]        in_flight;
  logic [2:0]        out_count;
  seed_t             out_fifo [OUT_DEPTH];
  logic [1:0]        out_write;
  logic [1:0]        out_read;
  logic              out_push;
  logic              out_pop;
  seed_t             decoded;

  assign read_row = read_pointer[10:2];
  assign issue    = write_pointer != read_pointer
                    && 3'(in_flight) + out_count < 3'(OUT_DEPTH);

  always_comb begin
    logic [HIGH_W-1:0] high;
    logic [POS_W-1:0]  release_at;
    high                = decode_word[35] ? side_ram[side_read[3:0]] : current_high;
    release_at          = {high, decode_word[34:24]};
    decoded.prior_valid = decode_word[23];
    decoded.prior_base  = decode_word[22:21];
    decoded.position    = release_at - POS_W'(decode_word[20:13]);
    decoded.slot        = decode_word[12:8];
    decoded.qpos        = decode_word[7:0];
  end

  assign side_pop = decode_valid && decode_word[35];
  assign out_push = decode_valid;
  assign out_pop  = seed_valid && seed_ready;

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      high_known    <= 1'b0;
      side_write    <= '0;
      side_read     <= '0;
      fetched_valid <= 1'b0;
      decode_valid  <= 1'b0;
      in_flight     <= '0;
      out_count     <= '0;
      out_write     <= '0;
      out_read      <= '0;
    end else begin
      write_pointer <= write_pointer + 12'(write_count);
      if (new_high) begin
        last_high  <= write_position[POS_W-1:LOW_W];
        high_known <= 1'b1;
        side_write <= side_write + 1'b1;
      end

      if (issue)
        read_pointer <= read_pointer + 1'b1;
      fetched_valid <= issue;
      fetched_bank  <= read_pointer[1:0];
      decode_valid  <= fetched_valid;
      decode_word   <= bank_q[fetched_bank];

      if (side_pop) begin
        side_read    <= side_read + 1'b1;
        current_high <= side_ram[side_read[3:0]];
      end

      in_flight <= in_flight + 3'(issue) - 3'(out_push);
      out_count <= out_count + 3'(out_push) - 3'(out_pop);
      if (out_push) begin
        out_fifo[out_write] <= decoded;
        out_write           <= out_write + 1'b1;
      end
      if (out_pop)
        out_read <= out_read + 1'b1;
    end
  end

  assign seed_valid = out_count != '0;
  assign seed       = out_fifo[out_read];

  // --------------------------------------------------------------------------
  // Room, marks and idle
  // --------------------------------------------------------------------------
  // The reserved count follows the seeds from the write stage to the read
  // issue, and room is judged from its registered value. Takes of the four
  // cycles before are not in it yet, so the margin is four takes, and the
  // side FIFO keeps room for four further release positions.
  logic [11:0]      reserved;
  logic [11:0]      reserved_next;
  logic [4:0]       side_level;
  logic [SLOTS-1:0] held_any;
  logic             hold_seen;

  always_comb
    for (int s = 0; s < SLOTS; s++)
      held_any[s] = held[s][0];

  assign reserved_next = reserved + 12'(write_count) - 12'(issue);
  assign side_level    = side_write - side_read;

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      reserved    <= '0;
      hold_seen   <= 1'b0;
      room        <= 1'b0;
      log_above   <= 1'b0;
      queue_above <= 1'b0;
      idle        <= 1'b1;
    end else begin
      reserved    <= reserved_next;
      hold_seen   <= hold;
      room        <= reserved <= 12'(QUEUE_DEPTH - 4 * TAKE)
                     && side_level <= 5'(SIDE_DEPTH - 4) && !hold_seen;
      log_above   <= (log_write - log_read) >= (LA + 1)'(LOG_MARK);
      queue_above <= queue_level >= 12'(QUEUE_MARK) || side_level >= 5'(SIDE_DEPTH / 2);
      idle        <= log_empty && !record_valid && !pair_ready && !window_valid
                     && arrive == '0 && held_any == '0
                     && !gather_any && write_count == '0 && write_pointer == read_pointer
                     && in_flight == '0 && out_count == '0;
    end
  end

  assign queue_level = write_pointer - read_pointer;
  assign queued      = write_count;

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (!rst && !clear && release_valid && (log_write - log_read) == (LA + 1)'(2 ** LA))
      $error("release log overflow");

  // The registered take flags must follow the log level and the record
  always_ff @(posedge clk)
    if (!rst && !clear) begin
      if (log_ready != !log_empty || log_single != (log_level == (LA + 1)'(1)))
        $error("log flags %b%b do not match level %0d", log_ready, log_single, log_level);
      if (record_valid && record_more != more)
        $error("registered group count disagrees with the record");
    end

  // Each entry's last flag is kept beside its data, and the gather must read
  // the entry whose flag the take used
  logic [SLOTS-1:0] taken_last;

  always_ff @(posedge clk)
    taken_last <= last;

  for (genvar s = 0; s < SLOTS; s++) begin : g_check
    logic buffer_end [2 ** BUFFER_LOG2];

    always_ff @(posedge clk) begin
      if (arrive[s])
        buffer_end[g_buffer[s].buffer_write] <= arrive_last[s];
      if (!rst && !clear && pop[s] && buffer_end[g_buffer[s].buffer_read] != taken_last[s])
        $error("slot %0d: gathered entry does not carry the last flag of its take", s);
      if (!rst && !clear && arrive[s] && held[s][CREDITS-1] && !take[s])
        $error("slot %0d: entry buffer overflow", s);
    end
  end

  always_ff @(posedge clk)
    if (!rst && !clear && new_high && !side_pop && side_level == 5'(SIDE_DEPTH))
      $error("side FIFO overflow");

  // Everything that a lane holds when its queue crosses the mark must fit,
  // so the room limit is never reached
  always_ff @(posedge clk)
    if (!rst && !clear && reserved > 12'(QUEUE_DEPTH - 4 * TAKE))
      $error("queue room exhausted, %0d seeds reserved", reserved);

  // No unit may send across the clear, or its credit would be lost
  always_ff @(posedge clk)
    if (!rst && clear && (send != '0 || arrive != '0))
      $error("unit entry in flight at the arbiter clear");
`endif

endmodule
