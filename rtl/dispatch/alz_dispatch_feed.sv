// ============================================================================
// alz_dispatch_feed.sv    Seed expansion and diagonal index for one lane
// ============================================================================
module alz_dispatch_feed
  import alz_pkg::*;
  import alz_dispatch_pkg::*;
#(
  parameter int QUEUE_LOG2 = 4
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    enable,

  input  logic                    seed_valid,
  output logic                    seed_ready,
  input  seed_t                   seed,

  input  logic                    base_write,
  input  logic [SLOT_W-1:0]       base_slot,
  input  logic [QC_W-1:0]         base_data,

  output logic                    next_enable,
  output logic [12:0]             next_address,
  input  logic [QPOS_W+2:0]       next_data,        // prior query base, end flag and entry

  // Queue to the filter: entries leave at commit, and a rewind replays
  // every entry taken since the last commit
  output logic                    head_valid,
  input  logic                    head_pop,
  output expanded_t               head,
  input  logic                    commit,
  input  logic                    rewind,

  output logic                    seed_taken,
  output logic                    expanded_one,
  output logic                    suppressed_one,
  output logic                    chain_fault,
  output logic                    empty
);

  localparam int QUEUE_DEPTH = 2 ** QUEUE_LOG2;
  localparam int STAGE_LOG2  = 2;

  typedef struct packed {
    seed_t             seed;
    logic [1:0]        prior;
    logic [QPOS_W-1:0] next;
  } staged_t;

  // --------------------------------------------------------------------------
  // Input buffer and slot bases
  // --------------------------------------------------------------------------
  seed_t           waiting;
  logic            waiting_valid;
  logic            input_ready;
  logic            fetch;

  assign seed_ready = input_ready && enable;
  assign seed_taken = seed_valid && seed_ready;

  /* verilator lint_off PINCONNECTEMPTY */
  alz_dispatch_fifo #(.WIDTH($bits(seed_t)), .DEPTH_LOG2(1)) input_buffer (
    .clk(clk), .rst(rst),
    .write_valid(seed_valid && enable), .write_ready(input_ready), .write_data(seed),
    .read_valid(waiting_valid), .read_ready(fetch), .read_data(waiting),
    .level()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // --------------------------------------------------------------------------
  // List reads
  // --------------------------------------------------------------------------
  // The list port is shared between the first entry of each seed, read ahead
  // into the staging buffer, and the walk along a chain, which goes first.
  // Every read returns two cycles later through a register, so the block RAM
  // output drives nothing but that register.
  logic                  chain_read;
  logic [12:0]           chain_address;
  logic [STAGE_LOG2:0]   stage_credit;   // the buffer and its head register
  logic                  stage_pop;

  logic                  fetch_1;
  logic                  chain_1;
  seed_t                 fetch_seed_1;

  logic                  fetch_2;
  seed_t                 fetch_seed_2;
  logic [QPOS_W-1:0]     fetch_next_2;
  logic [1:0]            fetch_prior_2;
  logic                  chain_valid;
  logic                  chain_continues;
  logic [QPOS_W-1:0]     chain_next;
  logic [1:0]            chain_prior;

  assign fetch        = waiting_valid && stage_credit != '0 && !chain_read && enable;
  assign next_enable  = fetch || chain_read;
  assign next_address = chain_read ? chain_address : {waiting.slot, waiting.qpos};

  always_ff @(posedge clk)
    if (rst) begin
      fetch_1      <= 1'b0;
      chain_1      <= 1'b0;
      fetch_2      <= 1'b0;
      stage_credit <= (STAGE_LOG2 + 1)'(2 ** STAGE_LOG2 + 1);
    end else begin
      fetch_1      <= fetch;
      chain_1      <= chain_read;
      fetch_2      <= fetch_1;
      stage_credit <= stage_credit - (STAGE_LOG2 + 1)'(fetch) + (STAGE_LOG2 + 1)'(stage_pop);
    end

  always_ff @(posedge clk) begin
    fetch_seed_1 <= waiting;
    fetch_seed_2 <= fetch_seed_1;
    fetch_next_2  <= next_data[QPOS_W-1:0];
    fetch_prior_2 <= next_data[QPOS_W+2:QPOS_W+1];
    if (chain_1) begin
      chain_next  <= next_data[QPOS_W-1:0];
      chain_prior <= next_data[QPOS_W+2:QPOS_W+1];
    end
  end

  // Staging buffer, first occurrence and its list entry. Its head is held
  // in flip-flops, because the chain test on it selects the list address.
  staged_t stage_out;
  logic    stage_out_valid;
  logic    stage_load;
  staged_t staged;
  logic    staged_valid;
  logic    staged_chains;

  /* verilator lint_off PINCONNECTEMPTY */
  alz_dispatch_fifo #(.WIDTH($bits(staged_t)), .DEPTH_LOG2(STAGE_LOG2)) staging (
    .clk(clk), .rst(rst),
    .write_valid(fetch_2), .write_ready(),
    .write_data({fetch_seed_2, fetch_prior_2, fetch_next_2}),
    .read_valid(stage_out_valid), .read_ready(stage_load), .read_data(stage_out),
    .level()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  assign stage_load = stage_out_valid && (!staged_valid || stage_pop);

  // The valid bits are kept also ANDed with the chain test, so that the
  // list address select is one LUT from registers.
  always_ff @(posedge clk)
    if (rst) begin
      staged_valid  <= 1'b0;
      staged_chains <= 1'b0;
    end else if (stage_load) begin
      staged_valid  <= 1'b1;
      staged_chains <= stage_out.next != EMPTY_POS;
    end else if (stage_pop) begin
      staged_valid  <= 1'b0;
      staged_chains <= 1'b0;
    end

  always_ff @(posedge clk)
    if (stage_load)
      staged <= stage_out;

  // --------------------------------------------------------------------------
  // Occurrences in list order
  // --------------------------------------------------------------------------
  logic                 chain_active;
  logic [QPOS_W-1:0]    chain_offset;
  logic [QPOS_W-1:0]    chain_steps;
  logic                 chain_limit;
  logic                 at_limit;
  logic [POS_W-1:0]     current_position;
  logic [SLOT_W-1:0]    current_slot;
  logic                 current_prior_valid;
  logic [1:0]           current_prior_base;
  logic [QUEUE_LOG2:0]  credit;
  logic                 credit_any;
  logic                 candidate_more;
  logic                 returned;
  logic                 candidate_valid;
  logic [QPOS_W-1:0]    candidate_offset;
  logic [QPOS_W-1:0]    candidate_next;
  logic                 emit;
  logic                 suppress;
  logic                 suppressed;

  assign candidate_valid  = chain_active ? chain_valid : staged_valid;
  assign candidate_offset = chain_active ? chain_offset : staged.seed.qpos;
  assign candidate_next   = chain_active ? chain_next : staged.next;
  assign candidate_more   = chain_active ? chain_continues : staged_chains;
  assign emit             = candidate_valid && credit_any;
  assign stage_pop        = emit && !chain_active;
  assign chain_read       = candidate_more && credit_any;
  assign chain_address    = {chain_active ? current_slot : staged.seed.slot, candidate_next};
  assign expanded_one     = emit;
  assign suppressed_one   = suppressed;

  // Exact-run suppression. An occurrence whose query base before it equals
  // the database base before the seed word has its predecessor seed queued
  // ahead of it, which covers it, so it is dropped here and returns its
  // credit. Occurrence 0 has no query base before it in the piece.
  always_comb
    if (chain_active)
      suppress = current_prior_valid && chain_offset != '0 && chain_prior == current_prior_base;
    else
      suppress = staged.seed.prior_valid && staged.seed.qpos != '0 && staged.prior == staged.seed.prior_base;

  // A valid list ends within 254 steps, so a walk that reaches step 255
  // without an end follows a corrupt list. It stops after that occurrence and
  // counts a fault. The list read at the limit is left ungated to keep the
  // list address path short, and its data is never used.
  assign at_limit    = chain_active && chain_limit;
  assign chain_fault = emit && at_limit && candidate_more;

  // A credit comes back one cycle after its commit.
  always_ff @(posedge clk)
    if (rst) begin
      chain_active    <= 1'b0;
      chain_valid     <= 1'b0;
      chain_continues <= 1'b0;
      returned        <= 1'b0;
      suppressed      <= 1'b0;
      credit          <= (QUEUE_LOG2 + 1)'(QUEUE_DEPTH);
      credit_any      <= 1'b1;
    end else begin
      if (emit)
        chain_active <= candidate_more && !at_limit;
      if (emit) begin
        chain_valid     <= 1'b0;
        chain_continues <= 1'b0;
      end else if (chain_1) begin
        chain_valid     <= 1'b1;
        chain_continues <= !next_data[QPOS_W];
      end
      returned   <= commit;
      suppressed <= emit && suppress;
      credit     <= credit - (QUEUE_LOG2 + 1)'(emit) + (QUEUE_LOG2 + 1)'(returned) + (QUEUE_LOG2 + 1)'(suppressed);
      credit_any <= credit - (QUEUE_LOG2 + 1)'(emit) + (QUEUE_LOG2 + 1)'(returned) + (QUEUE_LOG2 + 1)'(suppressed)
                    != '0;
    end

  always_ff @(posedge clk) begin
    if (emit) begin
      chain_offset <= candidate_next;
      chain_steps  <= chain_active ? chain_steps + 1'b1 : QPOS_W'(1);
      chain_limit  <= chain_active && chain_steps == QPOS_W'(254);
    end
    if (stage_pop) begin
      current_position    <= staged.seed.position;
      current_slot        <= staged.seed.slot;
      current_prior_valid <= staged.seed.prior_valid;
      current_prior_base  <= staged.seed.prior_base;
    end
  end

  // --------------------------------------------------------------------------
  // Query coordinate and offset diagonal
  // --------------------------------------------------------------------------
  logic                 valid_0;
  logic [POS_W-1:0]     position_0;
  logic [SLOT_W-1:0]    slot_0;
  logic [QC_W-1:0]      base_0;
  logic [QPOS_W-1:0]    offset_0;

  always_ff @(posedge clk) begin
    valid_0 <= emit && !suppress && !rst;
    if (chain_active) begin
      position_0 <= current_position;
      slot_0     <= current_slot;
    end else begin
      position_0 <= staged.seed.position;
      slot_0     <= staged.seed.slot;
    end
    offset_0 <= candidate_offset;
  end

  // Slots are configured between passes, so the base is read here
  alz_dispatch_lutram #(.WIDTH(QC_W), .DEPTH(SLOTS)) bases (
    .clk(clk),
    .write(base_write), .write_address(base_slot), .write_data(base_data),
    .read_address(slot_0), .read_data(base_0)
  );

  logic                 valid_1;
  logic [POS_W-1:0]     position_1;
  logic [SLOT_W-1:0]    slot_1;
  logic [QC_W-1:0]      query_1;

  always_ff @(posedge clk) begin
    valid_1    <= valid_0 && !rst;
    position_1 <= position_0;
    slot_1     <= slot_0;
    query_1    <= base_0 + QC_W'(offset_0);
  end

  logic                 valid_2;
  logic [SLOT_W-1:0]    slot_2;
  logic [QC_W-1:0]      query_2;
  logic [27:0]          offset_diagonal_2;

  always_ff @(posedge clk) begin
    valid_2           <= valid_1 && !rst;
    slot_2            <= slot_1;
    query_2           <= query_1;
    offset_diagonal_2 <= 28'(position_1) + 28'(2 * DIAG_ENTRIES) - 28'(query_1);
  end

  // --------------------------------------------------------------------------
  // Index and tag
  // --------------------------------------------------------------------------
  localparam int INDEX_LATENCY = 3;

  logic [INDEX_LATENCY-1:0]             valid_shift;
  logic [INDEX_LATENCY-1:0][SLOT_W-1:0] slot_shift;
  logic [INDEX_LATENCY-1:0][QC_W-1:0]   query_shift;
  logic [INDEX_W-1:0]                   index_5;
  logic [TAG_W-1:0]                     tag_5;

  alz_diag_index diagonal_index (
    .clk(clk), .offset_diagonal(offset_diagonal_2), .index(index_5), .tag(tag_5)
  );

  always_ff @(posedge clk) begin
    valid_shift    <= rst ? '0 : {valid_shift[INDEX_LATENCY-2:0], valid_2};
    slot_shift     <= {slot_shift[INDEX_LATENCY-2:0], slot_2};
    query_shift    <= {query_shift[INDEX_LATENCY-2:0], query_2};
  end

  // --------------------------------------------------------------------------
  // Queue to the filter
  // --------------------------------------------------------------------------
  // Credits cover every seed in the stages above and every entry up to its
  // commit, so the queue never overflows.
  expanded_t             queued;
  expanded_t             memory [QUEUE_DEPTH];
  logic [QUEUE_LOG2:0]   write_pointer;
  logic [QUEUE_LOG2:0]   read_pointer;
  logic [QUEUE_LOG2:0]   commit_pointer;
  logic [QUEUE_LOG2:0]   commit_following;
  logic                  push;

  assign push            = valid_shift[INDEX_LATENCY-1];
  assign queued.query    = query_shift[INDEX_LATENCY-1];
  assign queued.slot     = slot_shift[INDEX_LATENCY-1];
  assign queued.index    = index_5;
  assign queued.tag      = tag_5;

  always_ff @(posedge clk)
    if (push)
      memory[write_pointer[QUEUE_LOG2-1:0]] <= queued;

  // The commit pointer plus one is kept in a register, so that the fire
  // selects the rewind target without an adder behind it.
  always_ff @(posedge clk)
    if (rst) begin
      write_pointer    <= '0;
      read_pointer     <= '0;
      commit_pointer   <= '0;
      commit_following <= (QUEUE_LOG2 + 1)'(1);
    end else begin
      if (push)
        write_pointer <= write_pointer + 1'b1;
      if (commit) begin
        commit_pointer   <= commit_following;
        commit_following <= commit_following + 1'b1;
      end
      if (rewind)
        read_pointer <= commit ? commit_following : commit_pointer;
      else if (head_pop)
        read_pointer <= read_pointer + 1'b1;
    end

  assign head_valid = read_pointer != write_pointer;
  assign head       = memory[read_pointer[QUEUE_LOG2-1:0]];

  assign empty = !waiting_valid && !fetch_1 && !fetch_2 && !stage_out_valid && !staged_valid && !chain_active
              && !suppressed && !valid_0 && !valid_1 && !valid_2 && valid_shift == '0
              && commit_pointer == write_pointer;

endmodule
