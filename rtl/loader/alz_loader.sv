// ============================================================================
// alz_loader.sv    Master query store and slot table build
// ============================================================================
module alz_loader
  import alz_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          ext_reset,

  // Store write, forwarded to the extension query copies
  input  logic                          store_valid,
  input  logic [8:0]                    store_address,
  input  logic [31:0]                   store_data,
  output logic                          store_ready,

  output logic                          copy_valid,
  output logic [8:0]                    copy_address,
  output logic [31:0]                   copy_data,
  input  logic                          copy_ready,
  output logic                          copies_busy,

  // Slot load
  input  logic                          load_valid,
  input  logic [SLOT_W-1:0]             load_slot,
  input  slot_cfg_t                     load_config,
  output logic                          load_ready,
  output logic                          load_done,
  output logic                          load_failed,
  input  logic                          share_check,    // pulse, load_config has settled
  output logic                          share_done,
  output logic                          load_shared,

  // Word table write
  output logic                          table_write,
  output logic [SLOT_W-1:0]             table_slot,
  output logic [9:0]                    table_address,
  output logic [53:0]                   table_row,
  output logic                          config_write,
  output logic [2:0]                    config_select,
  output logic [2:0][QPOS_W-1:0]        config_third,

  // Next-occurrence list write
  output logic                          next_write,
  output logic [SLOT_W-1:0]             next_slot,
  output logic [QPOS_W-1:0]             next_position,
  output logic [QPOS_W-1:0]             next_entry,

  // Query base before each word position, beside the list
  output logic                          prior_write,
  output logic [QPOS_W-1:0]             prior_position,
  output logic [1:0]                    prior_base,

  // Slot registers
  output logic [SLOTS-1:0]              slot_loaded,
  output logic [SLOTS-1:0]              slot_failed,
  output logic [SLOTS-1:0][2:0]         slot_select,
  output slot_cfg_t [SLOTS-1:0]         slot_config
);

  localparam logic [53:0] EMPTY_ROW = {2'd3, 12'd0, EMPTY_POS, 12'd0, EMPTY_POS, 12'd0};

  typedef enum logic [4:0] {
    IDLE, CLEAR, TRIAL, FEED, FEED_WAIT, HASH, LOOK, LATCH, RANK, ENTRY, COMPARE, MATCH, COMPARE_CHECK, NEW_WORD,
    ADVANCE, TRIAL_FAIL, CLEAR_SETS, FILL_WAY0, FILL_WAY1, WRITE_ROW, FINISH, FAIL_NEXT, FAIL_END,
    EX_READ0, EX_READ1, EX_WAIT, EX_LOAD, EX_SHIFT, EX_HASH
  } state_t;

  state_t state;
  state_t resume;                            // state after a word extraction
  logic   idle;                              // state == IDLE, registered

  // ==========================================================================
  // Master query store
  // ==========================================================================
  logic        store_write;
  logic [8:0]  store_read_address;
  logic [31:0] store_word;
  logic [31:0] store_held;       // store output, registered for the extraction
  logic        copies_open;

  // Store port register
  // A host word is taken into a register of its own and written from there,
  // and the port's ready is a register, so the handshake crosses between the
  // host and the loader only from register to register. Only the two reset
  // levels, themselves registers, gate the ready on its way out.
  logic        store_open;
  logic        store_take;
  logic        held_valid;
  logic [8:0]  held_address;
  logic [31:0] held_data;
  logic        load_take;
  logic        load_open;

  assign store_ready = store_open && !rst && !ext_reset;
  assign store_take  = store_valid && store_ready;
  assign store_write = held_valid && copies_open && copy_ready;

  alz_loader_ram #(.WIDTH(32), .DEPTH(512)) store (
    .clk           (clk),
    .write_enable  (store_write),
    .write_address (held_address),
    .write_data    (held_data),
    .read_address  (store_read_address),
    .read_data     (store_word)
  );

  // ==========================================================================
  // Copy stream and rebroadcast
  // ==========================================================================
  // Store writes are refused from the start of an ext-domain reset until the
  // last rebroadcast word has been taken, and a held word waits for the end
  // of the rebroadcast. Each store write enters the master store and the copy
  // stream in the same transfer, so it always follows the rebroadcast of its
  // address on the copy stream.
  logic       replay_pending;
  logic       replay_active;
  logic       replay_primed;
  logic [8:0] replay_address;
  logic       replay_take;

  assign copies_open  = !rst && idle && !ext_reset && !replay_pending;
  assign copies_busy  = rst || ext_reset || replay_pending;
  assign replay_take  = replay_active && replay_primed && !ext_reset && copy_ready;

  assign copy_valid   = replay_active ? !rst && !ext_reset && replay_primed : copies_open && held_valid;
  assign copy_address = replay_active ? replay_address : held_address;
  assign copy_data    = replay_active ? store_word : held_data;

  // A word is offered from the second cycle at its address, once the store's
  // registered read data belongs to it. That gives one word in two cycles,
  // which keeps copy_ready off the store read address.
  always_ff @(posedge clk)
    if (rst || ext_reset) begin
      replay_pending <= 1'b1;
      replay_active  <= 1'b0;
      replay_primed  <= 1'b0;
      replay_address <= '0;
    end else if (!replay_active) begin
      replay_active <= replay_pending && idle;
      replay_primed <= 1'b0;
    end else begin
      replay_primed <= !replay_take;
      if (replay_take) begin
        replay_address <= replay_address + 9'd1;
        if (replay_address == 9'd511) begin
          replay_pending <= 1'b0;
          replay_active  <= 1'b0;
        end
      end
    end

  // Ready and held word
  always_ff @(posedge clk)
    if (rst) begin
      store_open <= 1'b0;
      held_valid <= 1'b0;
    end else begin
      store_open <= !ext_reset && !replay_pending && idle && !load_take && !store_take
                 && (!held_valid || store_write);
      held_valid <= store_take || (held_valid && !store_write);
    end

  always_ff @(posedge clk)
    if (store_take) begin
      held_address <= store_address;
      held_data    <= store_data;
    end

  // Load ready and idle flag
  // The load port's ready is a register as well, set from the next values of
  // the idle flag, the rebroadcast and the held word. The host's take of a
  // load then starts at registers on both sides and does not pass through
  // the loader's state decode and back within one cycle.
  logic idle_next;
  logic pending_next;
  logic held_next;

  assign idle_next    = (idle && !load_take) || state == FINISH || state == FAIL_END;
  assign pending_next = replay_pending && !(replay_take && replay_address == 9'd511);
  assign held_next    = store_take || (held_valid && !store_write);

  always_ff @(posedge clk)
    if (rst) begin
      idle      <= 1'b1;
      load_open <= 1'b0;
    end else begin
      idle      <= idle_next;
      load_open <= !ext_reset && idle_next && !pending_next && !held_next;
    end

  // ==========================================================================
  // Slots overlapped by a store write
  // ==========================================================================
  logic [SLOTS-1:0][9:0] slot_first_offset;   // 512 - first store word
  logic [SLOTS-1:0][9:0] slot_last_offset;    // 511 - last store word
  logic                  overlap_check;
  logic [8:0]            overlap_word;
  logic [SLOTS-1:0]      overlapped;
  logic [SLOTS-1:0]      overlap_clear;

  always_ff @(posedge clk) begin
    overlap_check <= store_write;
    overlap_word  <= held_address;
    overlap_clear <= overlap_check ? overlapped : '0;
  end

  // Each bound is the carry out of an add with a stored offset, which maps
  // onto one carry chain and avoids the inverters of a subtract.
  always_comb
    for (int s = 0; s < SLOTS; s++)
      overlapped[s] = 10'(10'(overlap_word) + slot_first_offset[s]) >= 10'd512
                   && 10'(10'(overlap_word) + slot_last_offset[s]) < 10'd512;

  // ==========================================================================
  // Set scratch: count, first positions of ways 0 and 1
  // ==========================================================================
  logic        set_write;
  logic [9:0]  set_write_address;
  logic [17:0] set_write_data;
  logic [9:0]  set_read_address;
  logic [17:0] set_read_data;
  logic [17:0] set_entry;
  logic [1:0]  entry_count;
  logic [7:0]  entry_first0;
  logic [7:0]  entry_first1;

  alz_loader_ram #(.WIDTH(18), .DEPTH(1024)) sets (
    .clk           (clk),
    .write_enable  (set_write),
    .write_address (set_write_address),
    .write_data    (set_write_data),
    .read_address  (set_read_address),
    .read_data     (set_read_data)
  );

  assign {entry_count, entry_first1, entry_first0} = set_entry;

  // Last occurrence of each distinct word, by first position. It is kept in
  // LUT RAM because the spare block RAM is taken by the sets.
  (* ram_style = "distributed" *) logic [7:0] last_seen [256];
  logic       last_write;
  logic [7:0] last_address;
  logic [7:0] last_data;
  logic [7:0] last_lookup;
  logic [7:0] last_value;

  // Writes land one cycle late to keep the state decode off the RAM enables,
  // which is safe because the next lookup is at least four cycles later.
  logic       last_write_late;
  logic [7:0] last_address_late;
  logic [7:0] last_data_late;

  always_ff @(posedge clk) begin
    store_held        <= store_word;
    last_write_late   <= last_write;
    last_address_late <= last_address;
    last_data_late    <= last_data;
    if (last_write_late) last_seen[last_address_late] <= last_data_late;
  end

  assign last_value = last_seen[last_lookup];

  // ==========================================================================
  // Build state
  // ==========================================================================
  logic [SLOT_W-1:0] slot;
  slot_cfg_t         load_latched;
  logic [QC_W-1:0]   piece_base;
  logic [7:0]        last_word;              // LENGTH - 11
  logic [10:0]       count;
  logic [2:0]        select;
  logic              filling;

  // Walk over word positions
  logic [7:0]        position;
  logic [WORD_W+1:0] word;                   // the word and the base before it
  logic [3:0]        primed;
  logic [QC_W-1:0]   feed_position;
  logic [31:0]       feed_word;
  logic [8:0]        feed_address;
  logic              feed_valid;
  logic [9:0]        set;
  logic [11:0]       tag;

  // Third ways, in order of the third word's first position
  logic [1:0]        full;
  logic [2:0][9:0]   third_set;
  logic [2:0][7:0]   third_first;
  logic [2:0][11:0]  third_tag;

  // Way compare and row fill
  logic [1:0]        way;
  logic [7:0]        way_first;
  logic [11:0]       way_tag;
  logic [1:0]        rank;
  logic [1:0]        third_index;
  logic              third_hit;
  logic [1:0]        rank_q;                 // rank and third index, registered
  logic [1:0]        third_index_q;
  logic [11:0]       tag0;
  logic              way_match;
  logic              matched;

  // Word extraction at a first position
  logic [QC_W-1:0]   extract_coordinate;
  logic [8:0]        extract_next;           // store word after the first
  logic [63:0]       extract_window;
  logic [3:0]        extract_shift;
  logic [11:0]       extract_tag;

  // Bases into 22-bit words, first base in the high bits
  function automatic logic [WORD_W-1:0] word_of(input logic [21:0] bases);
    logic [WORD_W-1:0] value;
    for (int k = 0; k < 11; k++)
      value[20 - 2 * k +: 2] = bases[2 * k +: 2];
    return value;
  endfunction

  function automatic logic [1:0] pick(input logic [31:0] bases, input logic [3:0] at);
    logic [15:0] half;
    logic [7:0]  quarter;
    logic [3:0]  eighth;
    half    = at[3] ? bases[31:16] : bases[15:0];
    quarter = at[2] ? half[15:8]   : half[7:0];
    eighth  = at[1] ? quarter[7:4] : quarter[3:0];
    return at[0] ? eighth[3:2] : eighth[1:0];
  endfunction

  logic [WORD_W-1:0] word_hashed;
  logic [WORD_W-1:0] extract_hashed;

  assign word_hashed        = word_hash(word[WORD_W-1:0]);
  assign extract_hashed     = word_hash(word_of(extract_window[21:0]));
  assign way_match          = (way == 2'd2 ? way_tag : extract_tag) == tag;

  logic [9:0] unused_extract_set;
  assign unused_extract_set = extract_hashed[9:0];

  // The third-way compares are registered a cycle ahead of the rank. The set
  // is written in HASH, two cycles before RANK, and the ways and the
  // position change only in NEW_WORD, ADVANCE and TRIAL, well before it.
  logic [2:0] third_set_hit;
  logic [2:0] third_first_hit;
  logic       third_first_match;

  always_ff @(posedge clk)
    for (int k = 0; k < 3; k++) begin
      third_set_hit[k]   <= 2'(k) < full && third_set[k] == set;
      third_first_hit[k] <= third_first[k] == position;
    end

  always_comb begin
    third_hit         = 1'b0;
    third_index       = 2'd3;
    third_first_match = 1'b0;
    for (int k = 2; k >= 0; k--)
      if (third_set_hit[k]) begin
        third_hit         = 1'b1;
        third_index       = 2'(k);
        third_first_match = third_first_hit[k];
      end
    if (position == entry_first0)
      rank = 2'd0;
    else if (entry_count >= 2'd2 && position == entry_first1)
      rank = 2'd1;
    else if (entry_count == 2'd3 && third_hit && third_first_match)
      rank = 2'd2;
    else
      rank = 2'd3;
  end

  // The rank compares the set's ways with the position, which limited the
  // routed core_clk as one cone with the sequencer's next state. It is
  // registered every cycle. Its inputs settle in LATCH and stay still from
  // RANK until NEW_WORD or ADVANCE, so the sequencer reads the registered
  // copy from ENTRY on, one cycle after RANK.
  always_ff @(posedge clk) begin
    rank_q        <= rank;
    third_index_q <= third_index;
  end

  // Last word and shift end, registered for the sequencer. The position
  // changes at least five cycles ahead of ADVANCE.
  logic at_last_word;
  logic shift_done;

  always_ff @(posedge clk)
    at_last_word <= position == last_word;

  // ==========================================================================
  // Memory ports
  // ==========================================================================
  always_comb begin
    store_read_address = feed_position[QC_W-1:4];
    if (idle)              store_read_address = replay_address;
    if (state == EX_READ0) store_read_address = extract_coordinate[QC_W-1:4];
    if (state == EX_READ1) store_read_address = extract_next;

    set_read_address  = set;
    set_write         = 1'b0;
    set_write_address = set;
    set_write_data    = '0;
    if (state == CLEAR || state == CLEAR_SETS) begin
      set_write         = 1'b1;
      set_write_address = count[9:0];
    end else if (state == ENTRY && !filling && entry_count == 2'd0) begin
      set_write      = 1'b1;
      set_write_data = {2'd1, 8'd0, position};
    end else if (state == NEW_WORD && entry_count != 2'd3) begin
      set_write      = 1'b1;
      set_write_data = {entry_count + 2'd1, entry_count == 2'd1 ? position : entry_first1, entry_first0};
    end

    last_write   = 1'b0;
    last_address = position;
    last_data    = position;
    last_lookup  = way_first;
    if (state == ENTRY && !filling && entry_count == 2'd0)
      last_write = 1'b1;
    else if (state == NEW_WORD && entry_count != 2'd3)
      last_write = 1'b1;
    else if (state == COMPARE_CHECK && matched) begin
      last_write   = 1'b1;
      last_address = way_first;
    end
  end

  // ==========================================================================
  // Slot status
  // ==========================================================================
  // A slot is cleared in the cycle after its load starts, which is long before
  // the build can finish, to keep the load handshake off the status bits.
  logic load_started;

  always_ff @(posedge clk)
    if (rst) begin
      slot_loaded <= '0;
      slot_failed <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++)
        if ((load_started && slot == SLOT_W'(s)) || overlap_clear[s]) begin
          slot_loaded[s] <= 1'b0;
          slot_failed[s] <= 1'b0;
        end
      if (state == FINISH)   slot_loaded[slot] <= 1'b1;
      if (state == FAIL_END) slot_failed[slot] <= 1'b1;
    end

  // ==========================================================================
  // Query limits on shared coordinates
  // ==========================================================================
  // Exact-run suppression needs every slot that views a store coordinate to
  // carry the same QUERY_LO and QUERY_HI, so the host refuses a slot whose
  // query range meets a loaded one's under other limits. Pieces that do not
  // overlap can still share coordinates through their extensions, so the
  // query ranges are compared, not the pieces. A check sweeps the slots one a
  // cycle through a distributed copy of their configurations, which costs a
  // few dozen cycles of a SLOT_LOAD and saves a comparator for every slot.
  (* ram_style = "distributed" *) logic [2*QC_W-1:0] listed [SLOTS];
  logic [SLOT_W:0]  sweep;
  logic             sweeping;
  logic             compared;
  logic             compared_last;
  logic             compared_loaded;
  logic [QC_W-1:0]  compared_lo;
  logic [QC_W-1:0]  compared_hi;

  always_ff @(posedge clk)
    if (idle && load_take)
      listed[load_slot] <= {load_config.query_lo, load_config.query_hi};

  always_ff @(posedge clk) begin
    if (rst || share_check) begin
      sweep    <= '0;
      sweeping <= !rst;
      compared <= 1'b0;
    end else begin
      if (sweeping)
        sweep <= sweep + 1'b1;
      if (sweeping && sweep == (SLOT_W + 1)'(SLOTS - 1))
        sweeping <= 1'b0;
      compared <= sweeping;
    end
    compared_last   <= sweep == (SLOT_W + 1)'(SLOTS - 1);
    compared_loaded <= slot_loaded[sweep[SLOT_W-1:0]] && load_slot != sweep[SLOT_W-1:0];
    {compared_lo, compared_hi} <= listed[sweep[SLOT_W-1:0]];
  end

  always_ff @(posedge clk)
    if (rst || share_check) begin
      share_done  <= 1'b0;
      load_shared <= 1'b0;
    end else if (compared) begin
      share_done  <= compared_last;
      load_shared <= load_shared || (compared_loaded
                  && load_config.query_lo <= compared_hi
                  && compared_lo <= load_config.query_hi
                  && (load_config.query_lo != compared_lo || load_config.query_hi != compared_hi));
    end

  // ==========================================================================
  // Slot registers
  // ==========================================================================
  // The slot's registers are written in the second CLEAR cycle through a
  // one-hot enable registered in the first, so that every enable is a single
  // register and neither the load handshake nor the state decode reaches it.
  logic [SLOTS-1:0] slot_enable;
  logic [9:0]       request_first_offset;
  logic [9:0]       request_last_offset;

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++)
      slot_enable[s] <= !rst && load_started && slot == SLOT_W'(s);
    request_first_offset <= 10'd512 - 10'(load_latched.base[QC_W-1:4]);
    request_last_offset  <= 10'd511 - 10'(9'((load_latched.base + QC_W'(load_latched.length) - QC_W'(1)) >> 4));
  end

  always_ff @(posedge clk)
    if (rst) begin
      slot_config       <= '0;
      slot_first_offset <= '0;
      slot_last_offset  <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++)
        if (slot_enable[s]) begin
          slot_config[s]       <= load_latched;
          slot_first_offset[s] <= request_first_offset;
          slot_last_offset[s]  <= request_last_offset;
        end
    end

  // ==========================================================================
  // Build counters
  // ==========================================================================
  // The request is copied in every idle cycle, so only the state and
  // load_started wait for the take. The count runs in the three clearing
  // states and is zero elsewhere, and its end is registered a cycle ahead.
  logic counting;
  logic trial_failed;                        // state == TRIAL_FAIL
  logic count_full;                          // count == 1023
  logic count_list;                          // count == 255

  always_ff @(posedge clk)
    if (idle) begin
      slot       <= load_slot;
      piece_base <= load_config.base;
      last_word  <= 8'(load_config.length - 9'd11);
    end

  always_ff @(posedge clk)
    if (idle)
      select <= '0;
    else if (trial_failed)
      select <= select + 3'd1;

  always_ff @(posedge clk) begin
    count      <= counting ? count + 11'd1 : '0;
    count_full <= counting && count == 11'd1022;
    count_list <= counting && count == 11'd254;
  end

  // ==========================================================================
  // Sequencer
  // ==========================================================================
  always_ff @(posedge clk) begin
    table_write  <= 1'b0;
    config_write <= 1'b0;
    next_write   <= 1'b0;
    prior_write  <= 1'b0;
    load_done    <= 1'b0;
    load_started <= 1'b0;
    trial_failed <= 1'b0;

    if (rst) begin
      state       <= IDLE;
      counting    <= 1'b0;
      slot_select <= '0;
    end else begin
      case (state)
        IDLE:
          if (load_take) begin
            load_started <= 1'b1;
            counting     <= 1'b1;
            state        <= CLEAR;
          end

        // Empty rows, empty sets and an empty list
        CLEAR: begin
          table_write   <= 1'b1;
          table_address <= count[9:0];
          table_row     <= EMPTY_ROW;
          if (count < 11'd256) begin
            next_write    <= 1'b1;
            next_position <= count[7:0];
            next_entry    <= EMPTY_POS;
          end
          if (count_full) begin
            counting <= 1'b0;
            state    <= TRIAL;
          end
        end

        TRIAL: begin
          full          <= 2'd0;
          filling       <= 1'b0;
          position      <= '0;
          primed        <= '0;
          feed_position <= piece_base;
          feed_valid    <= 1'b0;
          state         <= FEED;
        end

        // Next base into the word
        FEED:
          if (!feed_valid || feed_address != feed_position[QC_W-1:4]) begin
            state <= FEED_WAIT;
          end else begin
            word          <= {word[WORD_W-1:0], pick(feed_word, feed_position[3:0])};
            feed_position <= feed_position + QC_W'(1);
            if (primed == 4'd10) state <= HASH;
            else primed <= primed + 4'd1;
          end

        FEED_WAIT: begin
          feed_word    <= store_word;
          feed_address <= feed_position[QC_W-1:4];
          feed_valid   <= 1'b1;
          state        <= FEED;
        end

        // The base before position 0 lies outside the piece, and the
        // dispatcher never reads it
        HASH: begin
          set            <= set_index(word_hashed, select);
          tag            <= word_hashed[21:10];
          prior_write    <= 1'b1;
          prior_position <= position;
          prior_base     <= word[WORD_W+1:WORD_W];
          state          <= LOOK;
        end

        LOOK:
          state <= LATCH;

        // The set entry is registered before any decision uses it
        LATCH: begin
          set_entry <= set_read_data;
          state     <= RANK;
        end

        RANK:
          state <= ENTRY;

        ENTRY:
          if (!filling) begin
            way <= 2'd0;
            state <= entry_count == 2'd0 ? ADVANCE : COMPARE;
          end else if (rank_q == 2'd3 || rank_q != entry_count - 2'd1) begin
            state <= ADVANCE;
          end else begin
            state <= FILL_WAY0;
          end

        // Is the word already one of the set's ways
        COMPARE:
          if (way == 2'd2) begin
            way_first <= third_first[third_index_q];
            way_tag   <= third_tag[third_index_q];
            state     <= MATCH;
          end else begin
            way_first     <= way == 2'd0 ? entry_first0 : entry_first1;
            extract_coordinate <= piece_base + QC_W'(way == 2'd0 ? entry_first0 : entry_first1);
            resume        <= MATCH;
            state         <= EX_READ0;
          end

        // The tag compare is registered ahead of the writes it enables
        MATCH: begin
          matched <= way_match;
          state   <= COMPARE_CHECK;
        end

        COMPARE_CHECK:
          if (matched) begin
            next_write    <= 1'b1;
            next_position <= last_value;
            next_entry    <= position;
            state         <= ADVANCE;
          end else if (way + 2'd1 < entry_count) begin
            way   <= way + 2'd1;
            state <= COMPARE;
          end else begin
            state <= NEW_WORD;
          end

        NEW_WORD:
          if (entry_count == 2'd3 || (entry_count == 2'd2 && full == 2'd3)) begin
            trial_failed <= 1'b1;
            state        <= TRIAL_FAIL;
          end else begin
            if (entry_count == 2'd2) begin
              third_set[full]   <= set;
              third_first[full] <= position;
              third_tag[full]   <= tag;
              full              <= full + 2'd1;
            end
            state <= ADVANCE;
          end

        ADVANCE:
          if (at_last_word) begin
            if (filling) begin
              state <= FINISH;
            end else begin
              filling       <= 1'b1;
              position      <= '0;
              primed        <= '0;
              feed_position <= piece_base;
              feed_valid    <= 1'b0;
              state         <= FEED;
            end
          end else begin
            position <= position + 8'd1;
            state    <= FEED;
          end

        // The select steps on in this state, from 7 to an unused 0 on the
        // way to FAIL_NEXT
        TRIAL_FAIL: begin
          counting <= 1'b1;
          state    <= select == 3'd7 ? FAIL_NEXT : CLEAR_SETS;
        end

        CLEAR_SETS:
          if (count_full) begin
            counting <= 1'b0;
            state    <= TRIAL;
          end

        // Row of a set, written with its last word
        FILL_WAY0:
          if (rank_q == 2'd0) begin
            tag0  <= tag;
            state <= WRITE_ROW;
          end else begin
            extract_coordinate <= piece_base + QC_W'(entry_first0);
            resume             <= FILL_WAY1;
            state         <= EX_READ0;
          end

        FILL_WAY1: begin
          tag0 <= extract_tag;
          if (rank_q == 2'd2) begin
            extract_coordinate <= piece_base + QC_W'(entry_first1);
            resume             <= WRITE_ROW;
            state         <= EX_READ0;
          end else begin
            state <= WRITE_ROW;
          end
        end

        WRITE_ROW: begin
          table_write   <= 1'b1;
          table_address <= set;
          case (rank_q)
            2'd0:    table_row <= {2'd3, 12'd0, EMPTY_POS, 12'd0, position, tag};
            2'd1:    table_row <= {2'd3, 12'd0, position, tag, entry_first0, tag0};
            default: table_row <= {third_index_q, tag, entry_first1, extract_tag, entry_first0, tag0};
          endcase
          state <= ADVANCE;
        end

        FINISH: begin
          config_write  <= 1'b1;
          config_select <= select;
          for (int k = 0; k < 3; k++)
            config_third[k] <= 2'(k) < full ? third_first[k] : EMPTY_POS;
          slot_select[slot] <= select;
          load_done         <= 1'b1;
          load_failed       <= 1'b0;
          state             <= IDLE;
        end

        // Every select failed: the list goes back to empty
        FAIL_NEXT: begin
          next_write    <= 1'b1;
          next_position <= count[7:0];
          next_entry    <= EMPTY_POS;
          if (count_list) begin
            counting <= 1'b0;
            state    <= FAIL_END;
          end
        end

        FAIL_END: begin
          config_write      <= 1'b1;
          config_select     <= 3'd0;
          config_third      <= {3{EMPTY_POS}};
          slot_select[slot] <= 3'd0;
          load_done         <= 1'b1;
          load_failed       <= 1'b1;
          state             <= IDLE;
        end

        // Word at a first position: two store words, then shift to it. The
        // store's output is registered before the window takes it, so each
        // word is taken two cycles after its address.
        EX_READ0: begin
          extract_next <= extract_coordinate[QC_W-1:4] + 9'd1;
          state        <= EX_READ1;
        end

        EX_READ1:
          state <= EX_WAIT;

        EX_WAIT: begin
          extract_window[31:0] <= store_held;
          extract_shift        <= extract_coordinate[3:0];
          shift_done           <= extract_coordinate[3:0] == 4'd0;
          state                <= EX_LOAD;
        end

        EX_LOAD: begin
          extract_window[63:32] <= store_held;
          state                 <= EX_SHIFT;
        end

        EX_SHIFT:
          if (shift_done) begin
            state <= EX_HASH;
          end else begin
            extract_window <= extract_window >> 2;
            extract_shift  <= extract_shift - 4'd1;
            shift_done     <= extract_shift == 4'd1;
          end

        EX_HASH: begin
          extract_tag <= extract_hashed[21:10];
          state       <= resume;
        end

        default:
          state <= IDLE;
      endcase
    end
  end

  // A build waits for a held store word, which it may read
  assign load_ready = load_open && !rst && !ext_reset;
  assign load_take  = load_valid && load_ready;

`ifndef SYNTHESIS
  always @(posedge clk)
    if (!rst) begin
      if (idle != (state == IDLE))
        $error("idle differs from the IDLE state");
      if (load_ready != (copies_open && !held_valid))
        $error("load_ready differs from its decode");
    end
`endif

  // The request is latched in a process of its own, so that synthesis does
  // not merge its base with piece_base, whose loads sit by the store.
  (* keep *) always_ff @(posedge clk)
    if (idle)
      load_latched <= load_config;

  // The word tables and the dispatcher's lists each take their own copy of
  // the slot number, so that neither fan-out shares the build state's net.
  // Synthesis merges registers with equal inputs, so each copy is a process
  // of its own with keep.
  (* keep *) always_ff @(posedge clk)
    if (idle)
      table_slot <= load_slot;

  (* keep *) always_ff @(posedge clk)
    if (idle)
      next_slot <= load_slot;

endmodule
