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

  localparam int PLACES_W = 3 * GROUPS;

  logic [PLACES_W+GROUPS+SLOTS+POS_W+2:0] log_ram [2 ** LA];
  logic [LA:0]                            log_write;
  logic [LA:0]                            log_read;
  logic                                   log_empty;
  logic                                   log_take;
  logic [LA:0]                            log_level;
  logic                                   log_ready;
  logic                                   log_single;

  assign log_empty = log_write == log_read;

  // Occupied groups of four slots
  function automatic logic [GROUPS-1:0] occupied_groups(input logic [SLOTS-1:0] slots);
    for (int g = 0; g < GROUPS; g++)
      occupied_groups[g] = |slots[4 * g +: 4];
  endfunction

  // Place of each group among the occupied groups of its record
  function automatic logic [PLACES_W-1:0] places_of(input logic [GROUPS-1:0] groups);
    for (int g = 0; g < GROUPS; g++) begin
      logic [2:0] below;
      below = '0;
      for (int k = 0; k < g; k++)
        below = below + 3'(groups[k]);
      places_of[3 * g +: 3] = below;
    end
  endfunction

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
      log_ram[log_write[LA-1:0]] <= {places_of(occupied_groups(release_slots)),
                                     occupied_groups(release_slots), beyond(release_slots),
                                     release_position, release_slots};

  // --------------------------------------------------------------------------
  // Record split into pairs of groups
  // --------------------------------------------------------------------------
  // Each pair holds the next two non-empty groups of four slots of one
  // record, so a cycle never takes seeds of two release positions. Pair k of
  // a record holds the occupied groups in places 2k and 2k + 1.
  localparam int PAIR_LOG2 = 4;
  localparam int PAIR_W    = POS_W + 14;

  function automatic logic [13:0] pair_of(input logic [SLOTS-1:0]    slots,
                                          input logic [GROUPS-1:0]   groups,
                                          input logic [PLACES_W-1:0] places,
                                          input logic [1:0]          pair);
    logic [2:0] first_index;
    logic [2:0] second_index;
    logic [3:0] first_slots;
    logic [3:0] second_slots;
    first_index  = '0;
    second_index = '0;
    first_slots  = '0;
    second_slots = '0;
    for (int g = 0; g < GROUPS; g++) begin
      if (groups[g] && places[3 * g +: 3] == {pair, 1'b0}) begin
        first_index = first_index | 3'(g);
        first_slots = first_slots | slots[4 * g +: 4];
      end
      if (groups[g] && places[3 * g +: 3] == {pair, 1'b1}) begin
        second_index = second_index | 3'(g);
        second_slots = second_slots | slots[4 * g +: 4];
      end
    end
    return {second_index, second_slots, first_index, first_slots};
  endfunction

  logic                   record_valid;
  logic [SLOTS-1:0]       record;
  logic [GROUPS-1:0]      record_groups;
  logic [PLACES_W-1:0]    record_places;
  logic [POS_W-1:0]       record_position;
  logic [1:0]             record_pair;
  logic [1:0]             following_pair;
  logic [13:0]            pair_fields;
  logic                   pair_room;
  logic                   emit;

  // Groups left after the pair in hand, counted in registers
  // The take enables about 60 registers spread over the arbiter, so it is
  // decided from registered flags only. record_more is the registered copy of
  // more, and log_ready and log_single stand for a log level above zero and
  // equal to one. The log holds each record's group count as three
  // thresholds (above two, four and six), shifted down by every pair emitted.
  // The next pair is split off as the record is loaded or a pair is emitted,
  // from the group places that the log holds, so the pair FIFO is written
  // from registers.
  logic [SLOTS-1:0]    log_slots;
  logic [GROUPS-1:0]   log_groups;
  logic [PLACES_W-1:0] log_places;
  logic [2:0]          record_left;
  logic                record_more;

  assign log_slots   = log_ram[log_read[LA-1:0]][SLOTS-1:0];
  assign log_groups  = log_ram[log_read[LA-1:0]][SLOTS+POS_W+3 +: GROUPS];
  assign log_places  = log_ram[log_read[LA-1:0]][SLOTS+POS_W+3+GROUPS +: PLACES_W];
  assign record_more = record_left[0];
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
        log_read     <= log_read + 1'b1;
        record_valid <= 1'b1;
        record_left  <= log_ram[log_read[LA-1:0]][SLOTS+POS_W +: 3];
      end else if (emit) begin
        record_valid <= record_more;
        record_left  <= record_left >> 1;
      end
    end
  end

  always_ff @(posedge clk)
    if (log_take) begin
      record          <= log_slots;
      record_groups   <= log_groups;
      record_places   <= log_places;
      record_position <= log_ram[log_read[LA-1:0]][SLOTS +: POS_W];
      record_pair     <= '0;
      following_pair  <= 2'd1;
      pair_fields     <= pair_of(log_slots, log_groups, log_places, 2'd0);
    end else if (emit) begin
      record_pair     <= following_pair;
      following_pair  <= following_pair + 1'b1;
      pair_fields     <= pair_of(record, record_groups, record_places, following_pair);
    end

  // Pair FIFO with two registered head places
  // A head place is loaded from the RAM, or straight from the split register
  // when the RAM is empty, so a pair reaches the window in the cycle after it
  // is emitted. A place is loaded only when its registered valid flag is
  // clear, so the load does not wait for the take stage's advance, and with
  // two places one pair per cycle still reaches the window. The slot masks
  // are expanded on the way in.
  logic [PAIR_W-1:0]       pair_ram [2 ** PAIR_LOG2];
  logic [PAIR_LOG2:0]      pair_write;
  logic [PAIR_LOG2:0]      pair_read;
  logic [PAIR_LOG2:0]      pair_level;
  logic                    pair_stored;
  logic [PAIR_W-1:0]       pair_in;
  logic [PAIR_W-1:0]       pair_source;
  logic [1:0]              head_valid;
  logic                    head_load;
  logic                    head_fill;
  logic                    head_next;
  logic [1:0]              head_split;
  logic [1:0][SLOTS-1:0]   head_first;
  logic [1:0][SLOTS-1:0]   head_second;
  logic [1:0][POS_W-1:0]   head_position;

  assign pair_in     = {record_position, pair_fields};
  assign pair_source = pair_stored ? pair_ram[pair_read[PAIR_LOG2-1:0]] : pair_in;

  always_ff @(posedge clk)
    if (emit)
      pair_ram[pair_write[PAIR_LOG2-1:0]] <= pair_in;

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

  // The pair at the FIFO head as slot masks. A pair whose groups share a
  // lane gives its first group now and its second on the next load.
  logic               consume;
  logic [PAIR_LOG2:0] level_up;

  assign split     = head_split[head_next];
  assign pair_done = second_pending || !split;
  assign next_a    = second_pending ? head_second[head_next] : head_first[head_next];
  assign next_b    = !second_pending && !split ? head_second[head_next] : '0;
  assign consume   = advance && head_valid[head_next] && pair_done;
  assign head_load = !head_valid[head_fill] && (pair_stored || emit);
  assign level_up  = pair_level + (PAIR_LOG2 + 1)'(emit);

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      pair_write     <= '0;
      pair_read      <= '0;
      pair_level     <= '0;
      pair_stored    <= 1'b0;
      pair_room      <= 1'b0;
      head_valid     <= '0;
      head_fill      <= 1'b0;
      head_next      <= 1'b0;
      second_pending <= 1'b0;
      window_valid   <= 1'b0;
      pop            <= '0;
    end else begin
      if (emit)
        pair_write <= pair_write + 1'b1;
      if (head_load) begin
        pair_read                <= pair_read + 1'b1;
        head_valid[head_fill]    <= 1'b1;
        head_fill                <= !head_fill;
      end
      pair_level  <= head_load ? level_up - 1'b1 : level_up;
      pair_stored <= head_load ? level_up > (PAIR_LOG2 + 1)'(1) : level_up != '0;
      pair_room   <= pair_level < (PAIR_LOG2 + 1)'(2 ** PAIR_LOG2 - 2);

      if (consume) begin
        head_valid[head_next] <= 1'b0;
        head_next             <= !head_next;
      end

      if (advance) begin
        window_valid <= head_valid[head_next];
        if (head_valid[head_next])
          second_pending <= !pair_done;
      end
      pop <= take;
    end
  end

  always_ff @(posedge clk)
    if (head_load) begin
      head_split[head_fill]    <= |(pair_source[3:0] & pair_source[10:7]);
      head_position[head_fill] <= pair_source[PAIR_W-1 -: POS_W];
      for (int s = 0; s < SLOTS; s++) begin
        head_first[head_fill][s]  <= pair_source[s % 4] && pair_source[6:4] == 3'(s / 4);
        head_second[head_fill][s] <= pair_source[7 + s % 4] && pair_source[13:11] == 3'(s / 4);
      end
    end

  always_ff @(posedge clk)
    if (advance) begin
      a_slots         <= next_a;
      b_slots         <= next_b;
      window_position <= head_position[head_next];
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
  logic [3:0]             lane_pop;

  always_ff @(posedge clk) begin
    rank_taken      <= lane_rank;
    gather_position <= window_position;
  end

  assign gather_any = |pop;

  always_comb
    for (int i = 0; i < 4; i++) begin
      lane_pop[i] = 1'b0;
      for (int g = 0; g < GROUPS; g++)
        lane_pop[i] = lane_pop[i] | pop[4 * g + i];
    end

  // The bank of each lane is kept one-hot, so the bank stage below only
  // selects
  logic [3:0][3:0]        write_select;       // lane, bank
  logic [3:0][18:0]       write_data;
  logic [3:0][2:0]        write_group;
  logic [2:0]             write_count;
  logic [POS_W-1:0]       write_position;
  logic [11:0]            write_pointer;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      logic [1:0] bank;
      bank = rank_taken[i] + write_pointer[1:0] + 2'(write_count);
      for (int b = 0; b < 4; b++)
        write_select[i][b] <= !rst && !clear && lane_pop[i] && bank == 2'(b);
    end
    if (rst || clear)
      write_count <= '0;
    else
      write_count <= 3'(lane_pop[0]) + 3'(lane_pop[1]) + 3'(lane_pop[2]) + 3'(lane_pop[3]);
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
    end
    write_position <= gather_position;
  end

  // --------------------------------------------------------------------------
  // Queue banks
  // --------------------------------------------------------------------------
  // Seed k of the queue goes to bank k mod 4. A seed word carries the low 11
  // bits of its release position, and the high bits go to a side FIFO with a
  // flag on the first seed after they change. The words are formed in the
  // cycle in which the write pointer counts them and written one cycle
  // later from registers.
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

  // Each lane's distance to the release position is formed before the
  // bank select, so that no carry chain follows the select
  logic [3:0][7:0] write_distance;

  always_comb
    for (int i = 0; i < 4; i++)
      write_distance[i] = write_position[7:0] - write_data[i][15:8];

  always_ff @(posedge clk)
    for (int b = 0; b < 4; b++) begin
      logic [18:0]       picked;
      logic [7:0]        distance;
      logic [SLOT_W-1:0] slot;
      picked   = '0;
      distance = '0;
      slot     = '0;
      for (int i = 0; i < 4; i++)
        if (write_select[i][b]) begin
          picked   = picked | write_data[i];
          distance = distance | write_distance[i];
          slot     = slot | {write_group[i], 2'(i)};
        end
      bank_write[b] <= !rst && !clear && (write_select[0][b] || write_select[1][b]
                                         || write_select[2][b] || write_select[3][b]);
      bank_row[b]   <= write_pointer[10:2] + 9'(2'(b) < write_pointer[1:0]);
      bank_data[b]  <= {2'(b) == write_pointer[1:0] && new_high, write_position[LOW_W-1:0],
                        picked[18:16], distance, slot, picked[7:0]};
    end

  logic [3:0][35:0] bank_q;
  logic [8:0]       read_row;

  // The block RAM output is registered in the fabric before the bank
  // multiplexer, because its clock-to-out without the output register takes
  // half the cycle on grade 7.
  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic [35:0] bank_ram [512];
    logic [35:0] bank_read;

    always_ff @(posedge clk) begin
      if (bank_write[b])
        bank_ram[bank_row[b]] <= bank_data[b];
      bank_read <= bank_ram[read_row];
      bank_q[b] <= bank_read;
    end
  end

  // --------------------------------------------------------------------------
  // Read side
  // --------------------------------------------------------------------------
  // A seed can be read from the cycle after its word is written, so a read
  // is issued only below the write pointer of the cycle before (stored).
  // The pipe count holds the reads in flight and the seeds in the output
  // FIFO, and the FIFO is deep enough for one read per cycle.
  localparam int OUT_DEPTH = 8;

  logic              issue;
  logic              stored;
  logic [1:0]        fetched_valid;
  logic [1:0][1:0]   fetched_bank;
  logic              decode_valid;
  logic [35:0]       decode_word;
  logic [HIGH_W-1:0] current_high;
  logic [3:0]        pipe_count;
  logic [3:0]        out_count;
  seed_t             out_fifo [OUT_DEPTH];
  logic [2:0]        out_write;
  logic [2:0]        out_read;
  logic              out_push;
  logic              out_pop;
  seed_t             decoded;

  assign read_row = read_pointer[10:2];
  assign issue    = stored && !pipe_count[3];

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
      stored        <= 1'b0;
      high_known    <= 1'b0;
      side_write    <= '0;
      side_read     <= '0;
      fetched_valid <= '0;
      decode_valid  <= 1'b0;
      pipe_count    <= '0;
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
      stored        <= write_pointer != (issue ? read_pointer + 1'b1 : read_pointer);
      fetched_valid <= {fetched_valid[0], issue};
      fetched_bank  <= {fetched_bank[0], read_pointer[1:0]};
      decode_valid  <= fetched_valid[1];
      decode_word   <= bank_q[fetched_bank[1]];

      if (side_pop) begin
        side_read    <= side_read + 1'b1;
        current_high <= side_ram[side_read[3:0]];
      end

      pipe_count <= pipe_count + 4'(issue) - 4'(out_pop);
      out_count  <= out_count + 4'(out_push) - 4'(out_pop);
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
  // The reserved count follows the seeds from the write pointer to the read
  // issue, so it always equals the queue level, and room is judged from its
  // registered value. Takes of the four cycles before are not in it yet, so
  // the margin is four takes, and the side FIFO keeps room for four further
  // release positions.
  logic [11:0]      reserved;
  logic [4:0]       side_level;
  logic [SLOTS-1:0] held_any;
  logic             hold_seen;

  always_comb
    for (int s = 0; s < SLOTS; s++)
      held_any[s] = held[s][0];

  assign side_level = side_write - side_read;

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      reserved    <= '0;
      hold_seen   <= 1'b0;
      room        <= 1'b0;
      log_above   <= 1'b0;
      queue_above <= 1'b0;
      idle        <= 1'b1;
    end else begin
      reserved    <= reserved + 12'(write_count) - 12'(issue);
      hold_seen   <= hold;
      room        <= reserved <= 12'(QUEUE_DEPTH - 4 * TAKE)
                     && side_level <= 5'(SIDE_DEPTH - 4) && !hold_seen;
      log_above   <= (log_write - log_read) >= (LA + 1)'(LOG_MARK);
      queue_above <= reserved >= 12'(QUEUE_MARK) || side_level >= 5'(SIDE_DEPTH / 2);
      idle        <= !log_ready && !record_valid && !pair_stored && head_valid == '0 && !window_valid
                     && arrive == '0 && held_any == '0 && !gather_any && write_count == '0
                     && reserved == '0 && pipe_count == '0;
    end
  end

  assign queue_level = reserved;
  assign queued      = write_count;

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (!rst && !clear && release_valid && (log_write - log_read) == (LA + 1)'(2 ** LA))
      $error("release log overflow");

  // The registered take flags must follow the log level and the record
  logic more_groups;

  always_comb begin
    more_groups = 1'b0;
    for (int g = 0; g < GROUPS; g++)
      more_groups = more_groups || (record_groups[g] && record_places[3 * g + 1 +: 2] > record_pair);
  end

  always_ff @(posedge clk)
    if (!rst && !clear) begin
      if (log_ready != !log_empty || log_single != (log_level == (LA + 1)'(1)))
        $error("log flags %b%b do not match level %0d", log_ready, log_single, log_level);
      if (record_valid && record_more != more_groups)
        $error("registered group count disagrees with the record");
      if (record_valid && (record_groups != occupied_groups(record)
                           || record_places != places_of(record_groups)
                           || pair_fields != pair_of(record, record_groups, record_places, record_pair)))
        $error("split register disagrees with the record");
      if (pair_level != pair_write - pair_read || pair_stored != (pair_level != '0))
        $error("pair FIFO flags disagree with its pointers");
      if (reserved != write_pointer - read_pointer)
        $error("reserved count %0d differs from the queue level", reserved);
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
