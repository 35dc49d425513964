// ============================================================================
// tb_host.cpp    Host unit testbench with the bridge model and unit stubs
// ============================================================================
#include <algorithm>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <functional>
#include <map>
#include <memory>
#include <string>
#include <vector>

#include "Vtb_host_top.h"
#include "Vtb_host_top___024root.h"
#include "bridge_model.h"
#include "verilated.h"

using bridge::CardFrame;
using bridge::Words;

// ----------------------------------------------------------------------------
// Times, scaled down from the specification's watchdog times
// ----------------------------------------------------------------------------
constexpr uint64_t CORE_HALF_PS = 5000;
constexpr uint64_t LOSS_PS      = 2'000'000;
constexpr uint64_t RESET_PS     = 3'000'000;
constexpr uint64_t STABLE_PS    = 3'000'000;

constexpr uint32_t P_PAYLOAD = 4;   // parser state numbers used for timing
constexpr uint32_t P_EXEC    = 6;
constexpr uint32_t P_ADMIT   = 7;

static int failures = 0;
static int checks   = 0;
static std::string current_test;

#define CHECK(cond, ...)                                                   \
  do {                                                                     \
    ++checks;                                                              \
    if (!(cond)) {                                                         \
      ++failures;                                                          \
      std::printf("FAIL [%s] line %d: ", current_test.c_str(), __LINE__);  \
      std::printf(__VA_ARGS__);                                            \
      std::printf("\n");                                                   \
    }                                                                      \
  } while (0)

// ----------------------------------------------------------------------------
// Stubs of the other units
// ----------------------------------------------------------------------------
struct Result {
  uint32_t ds, qs, length, score;
};

struct Stubs {
  std::mt19937_64 rng{7};

  // SDRAM
  std::map<uint32_t, uint32_t> memory[2];
  uint32_t committed[2] = {0, 0};
  uint32_t since_mark = 0;
  int      sdram_reset_cycles = 0;
  bool     sdram_hold = false;
  struct Record { uint64_t due; bool ok; };
  std::deque<Record> records;
  unsigned commits = 0, discards = 0, clears = 0, data_words = 0;
  std::vector<uint32_t> chunk_events;   // mark kinds, and 0 for each run of data words
  bool     sdram_abort = false;         // the SDRAM unit's abort flag
  unsigned abort_clears = 0;

  // Loader
  uint32_t store[512] = {};
  unsigned store_words = 0;
  struct Build { uint64_t due; uint32_t slot; };
  std::deque<Build> builds;
  bool     fail_next_build = false;
  bool     fail_build = false;
  uint64_t last_slot_cfg = 0;
  uint32_t loaded_flags = 0;            // the loader's slot_loaded, cleared by overlapping store words
  uint32_t slot_first_word[32] = {};
  uint32_t slot_last_word[32] = {};

  // Resets of other domains. A SOFT_RESET resets the host unit as well, as
  // alz_core does, once the sequencer has sampled the request.
  int  core_reset_cycles = 0;
  int  ext_reset_cycles = 0;
  bool core_hold = false;
  bool ext_hold = false;
  uint64_t soft_reset_at = 0;
  int  host_reset_cycles = 0;
  unsigned host_resets = 0;

  // Clearing after ABORT, as alz_core keeps it
  int  abort_cycles = 0;
  bool abort_hold = false;

  // Formatter
  std::vector<Result> produced;
  uint32_t pass_results = 0;
  uint32_t pass_target = 0;     // pass_results when the pass started
  uint32_t result_interval = 50;
  uint64_t next_result = 0;
  uint32_t sent = 0, ack = 0;
  uint32_t sent_high = 0;       // highest send point of the pass
  Words    frame;
  size_t   frame_pos = 0;
  uint32_t frame_end = 0;
  bool     frame_active = false;
  bool     frame_starting = false;  // valid follows the start by a cycle, as in alz_formatter
  enum { GATE_FREE, GATE_HOLD, GATE_AT_LOAD } frame_gate = GATE_FREE;
  uint32_t last_t_state = 0;
  unsigned abort_seen = 0, replay_seen = 0, lanes_restarts = 0;

  // Front end
  bool     running = false;
  uint64_t front_left = 0;
  uint64_t pass_cycles = 2000;
  unsigned starts = 0;
  uint32_t lane0_end = 0, lane1_start = 0, lane0_word_end = 0, lane1_word_first = 0,
           lane1_word_end = 0, pass_buffer = 0;

  unsigned percent(unsigned p) { return unsigned(rng() % 100) < p; }
};

// ----------------------------------------------------------------------------
// Simulation
// ----------------------------------------------------------------------------
struct Sim {
  std::unique_ptr<VerilatedContext> context;
  std::unique_ptr<Vtb_host_top> top;
  bridge::Model model;
  Stubs stubs;

  uint64_t now = 0;
  uint64_t core_next = CORE_HALF_PS;
  bool     core_level = false;
  uint64_t core_cycle = 0;
  uint64_t last_bridge_edge = 0;

  enum { WD_RUN, WD_RESET, WD_WAIT_CLOCK } wd = WD_RUN;
  uint64_t wd_time = 0;
  uint64_t first_edge_after_reset = 0;
  unsigned bridge_resets = 0;

  uint8_t seq = 1;
  std::deque<CardFrame> results;
  std::deque<CardFrame> pass_reports;
  std::deque<CardFrame> responses;
  std::map<uint32_t, unsigned> result_index_seen;

  explicit Sim(const bridge::Config& config) : context(new VerilatedContext), model(config) {
    top.reset(new Vtb_host_top(context.get()));
    top->usb_clk = 0;
    top->core_clk = 0;
    top->bridge_rst = 1;
    top->core_rst = 1;
    top->lock_rst = 1;
    top->dispatch_idle = 1;
    top->abort_busy = 0;
    top->results_drained = 1;
    top->front_done = 1;
    top->pin_txe_n = 1;
    top->pin_rxf_n = 1;
    top->pin_be_in = 0xF;
    for (int i = 0; i < 4; ++i) top->stall_cycles[i] = 0x5100 + i;
    top->lane0_position = 0x100;
    top->lane1_position = 0x200;
    top->freeze_cycles = 0x300;
    top->seeds_lane0 = 0x400;
    top->seeds_lane1 = 0x500;
    top->extensions_issued = 0x600;
    top->seeds_dropped = 0x700;
    top->results_reported = 0x800;
    top->faults = 0;
    top->eval();
  }

  uint8_t next_seq() {
    uint8_t s = seq;
    seq = seq == 255 ? 1 : seq + 1;
    return s;
  }

  uint32_t parser_state() { return top->rootp->tb_host_top__DOT__host__DOT__p_state; }
  uint32_t tx_owner() { return top->rootp->tb_host_top__DOT__host__DOT__owner; }
  uint32_t tx_level() { return top->rootp->tb_host_top__DOT__tx_level; }

  // ---- words at the host's transmit port, checked frame by frame
  Words    tx_frame;
  unsigned tx_frames = 0;
  unsigned tx_failed_frames = 0;   // whole frames sent with a failing check
  std::map<uint8_t, uint64_t> ack_end_cycle;   // SEQ of an ACK, cycle its last word was taken
  std::map<uint8_t, bool> ack_end_frame_open;  // a RESULTS frame was open then
  uint64_t soft_request_cycle = 0, ext_request_cycle = 0, sdram_request_cycle = 0,
           bridge_request_cycle = 0;
  uint64_t last_ack_end = 0;            // cycle the last word of the latest ACK was taken
  std::vector<CardFrame> tx_good;       // frames with a good check at the transmit port, in order
  std::vector<CardFrame> received;      // frames the host found, in order
  uint64_t host_reset_begin = 0;        // cycle of the last host unit reset
  uint32_t tx_level_at_reset = 0;
  uint64_t tx_moved_cycle = 0;         // last cycle without a refused word at the port
  bool     request_frame_open = false; // at the last core or ext reset request
  uint64_t request_stall_cycles = 0;
  uint64_t request_since_ack = 0;
  uint64_t stall_since_ack = 0;         // longest wait of a word at the port since the last ACK
  uint64_t request_timeout_cycles = 0;
  uint32_t passes = 0;                 // PASS_START accepted since the last soft reset

  uint64_t tx_stall_cycles() const { return core_cycle - tx_moved_cycle; }
  uint64_t host_timeout_cycles() const {
    return uint64_t(top->rootp->tb_host_top__DOT__host__DOT__host_timeout) * 100;
  }

  void tx_monitor() {
    auto* r = top->rootp;
    if (!r->tb_host_top__DOT__host_tx_valid || r->tb_host_top__DOT__host_tx_ready) tx_moved_cycle = core_cycle;
    stall_since_ack = std::max(stall_since_ack, tx_stall_cycles());
    if (top->bridge_down) {
      tx_frame.clear();
      return;
    }
    if (!(r->tb_host_top__DOT__host_tx_valid && r->tb_host_top__DOT__host_tx_ready)) return;
    uint32_t word = r->tb_host_top__DOT__host_tx_data;
    bool last = r->tb_host_top__DOT__host_tx_last;
    if (tx_frame.empty())
      CHECK((word >> 16) == bridge::CARD_SYNC, "frame at the transmit port starts with 0x%08X", word);
    tx_frame.push_back(word);
    bool length_known = tx_frame.size() >= 3;
    size_t expected = length_known ? size_t(tx_frame[2]) + 4 : 0;
    if (last) {
      CHECK(length_known && tx_frame.size() == expected, "frame of %zu words at the transmit port, LEN %u",
            tx_frame.size(), length_known ? tx_frame[2] : 0);
      uint32_t sum = 0;
      for (uint32_t w : tx_frame) sum += w;
      ++tx_frames;
      if (sum != 0) ++tx_failed_frames;
      if (uint8_t(tx_frame[0] >> 8) == bridge::CARD_ACK) {
        ack_end_cycle[uint8_t(tx_frame[0])] = core_cycle;
        ack_end_frame_open[uint8_t(tx_frame[0])] = stubs.frame_active;
        last_ack_end = core_cycle;
        stall_since_ack = 0;
      }
      if (sum == 0) {
        CardFrame f;
        f.opcode = uint8_t(tx_frame[0] >> 8);
        f.seq = uint8_t(tx_frame[0]);
        f.arg = tx_frame[1];
        f.payload.assign(tx_frame.begin() + 3, tx_frame.end() - 1);
        tx_good.push_back(f);
      }
      tx_frame.clear();
    } else if (length_known && tx_frame.size() >= expected) {
      CHECK(false, "frame at the transmit port runs past LEN %u without tx_last", tx_frame[2]);
      tx_frame.clear();
    }
  }

  // ---- bridge pins
  bridge::CardPins card_pins() {
    bridge::CardPins p;
    p.data = top->pin_data_out;
    p.data_oe = top->pin_data_oe;
    p.be = top->pin_be_out;
    p.wr_n = top->pin_wr_n;
    p.rd_n = top->pin_rd_n;
    p.oe_n = top->pin_oe_n;
    return p;
  }

  void device_pins() {
    const bridge::DevicePins& d = model.pins();
    top->pin_data_in = d.drive ? d.data : (top->pin_data_oe ? top->pin_data_out : 0xDEADBEEFu);
    top->pin_be_in = d.drive ? d.be : 0xF;
    top->pin_txe_n = d.txe_n;
    top->pin_rxf_n = d.rxf_n;
  }

  // ---- stubs before and after each core edge
  void stubs_before() {
    Stubs& s = stubs;
    tx_monitor();

    // SDRAM unit: a commit adds LEN to the count, as alz_sdram does
    if (top->chunk_valid && top->chunk_ready) {
      uint32_t kind = top->chunk_kind, buffer = top->chunk_buffer;
      if (kind == 0) {
        s.memory[buffer][top->chunk_address] = top->chunk_data;
        if (s.since_mark == 0) s.chunk_events.push_back(0);
        ++s.since_mark;
        ++s.data_words;
      } else if (kind == 3) {
        CHECK(s.since_mark == 0, "clear mark after %u unmarked data words", s.since_mark);
        s.committed[buffer] = 0;
        ++s.clears;
        s.chunk_events.push_back(3);
        s.records.push_back({core_cycle + 20 + s.rng() % 20, true});
      } else {
        bool ok = kind == 1 && s.since_mark == top->chunk_data;
        if (ok) {
          CHECK(top->chunk_address == s.committed[buffer] + top->chunk_data,
                "commit to count %u, SDRAM count %u plus %u", top->chunk_address, s.committed[buffer],
                top->chunk_data);
          s.committed[buffer] += top->chunk_data;
        }
        kind == 1 ? ++s.commits : ++s.discards;
        s.chunk_events.push_back(kind);
        s.since_mark = 0;
        s.records.push_back({core_cycle + 20 + s.rng() % 20, ok});
      }
    }
    if (top->chunk_abort_clear) {
      s.sdram_abort = false;
      ++s.abort_clears;
    }
    if (top->lanes_restart) {
      CHECK(top->replay && !top->sdram_in_reset, "lanes_restart without replay or in SDRAM reset");
      ++s.lanes_restarts;
    }
    if (top->store_valid && top->store_ready) {
      s.store[top->store_address] = top->store_data;
      ++s.store_words;
      for (int slot = 0; slot < 32; ++slot)
        if (top->store_address >= s.slot_first_word[slot] && top->store_address <= s.slot_last_word[slot])
          s.loaded_flags &= ~(1u << slot);
    }
    if (top->slot_valid && top->slot_ready) {
      uint32_t slot = top->slot_index;
      s.last_slot_cfg = top->slot_cfg;
      s.builds.push_back({core_cycle + 40, slot});
      uint32_t base = uint32_t(s.last_slot_cfg >> 35) & 0x1FFF, length = uint32_t(s.last_slot_cfg >> 26) & 0x1FF;
      s.slot_first_word[slot] = base / 16;
      s.slot_last_word[slot] = (base + length - 1) / 16;
      s.loaded_flags &= ~(1u << slot);
    }
    if (top->result_valid && top->result_ready) {
      ++s.frame_pos;
      if (s.frame_pos == s.frame.size()) {
        s.frame_active = false;
        s.sent = s.frame_end;
        s.sent_high = std::max(s.sent_high, s.sent);
      }
    }
    if (top->ack_valid) {
      CHECK(top->ack_index > s.ack && top->ack_index <= s.sent_high, "ack %u outside (%u, %u]",
            top->ack_index, s.ack, s.sent_high);
      s.ack = top->ack_index;
    }
    if (top->replay) {
      CHECK(top->stop_output && !s.frame_active, "replay with output running or a RESULTS frame open");
      ++s.replay_seen;
      s.sent = s.ack;
    }
    if (top->pass_abort) {
      ++s.abort_seen;
      s.abort_cycles = 40;
      s.produced.clear();
      s.sent = s.ack = s.sent_high = 0;
      s.running = false;
    }
    if (top->pass_start) {
      ++s.starts;
      ++passes;
      s.produced.clear();
      s.sent = s.ack = s.sent_high = 0;
      s.running = true;
      s.pass_target = s.pass_results;
      s.front_left = s.pass_cycles;
      s.next_result = core_cycle + s.result_interval;
      s.lane0_end = top->lane0_end;
      s.lane1_start = top->lane1_start;
      s.lane0_word_end = top->lane0_word_end;
      s.lane1_word_first = top->lane1_word_first;
      s.lane1_word_end = top->lane1_word_end;
      s.pass_buffer = top->pass_buffer;
    }
    // Interface section 3, rule 10: the request follows the ACK within
    // HOST_TIMEOUT x 100 + 4 cycles, and with a frame open not before
    // HOST_TIMEOUT has passed
    if (top->soft_reset_request || top->ext_reset_request) {
      bool open = s.frame_active || !tx_frame.empty();
      uint64_t since_ack = core_cycle - last_ack_end;
      CHECK(top->stop_output && since_ack <= host_timeout_cycles() + 4 &&
                (!open || since_ack >= host_timeout_cycles()),
            "core or ext reset request %llu cycles after the ACK, frame %s, host timeout %llu cycles",
            (unsigned long long)since_ack, open ? "open" : "closed", (unsigned long long)host_timeout_cycles());
      request_frame_open = open;
      request_stall_cycles = stall_since_ack;
      request_since_ack = since_ack;
      request_timeout_cycles = host_timeout_cycles();
    }
    if (top->soft_reset_request) passes = 0;
    if (top->soft_reset_request) soft_request_cycle = core_cycle;
    if (top->ext_reset_request) ext_request_cycle = core_cycle;
    if (top->sdram_reset_request) sdram_request_cycle = core_cycle;
    if (top->bridge_reset_request) bridge_request_cycle = core_cycle;
    if (top->soft_reset_request) s.soft_reset_at = core_cycle + 12;
    if (top->ext_reset_request) s.ext_reset_cycles = 30;
    if (top->sdram_reset_request) s.sdram_reset_cycles = 30;
    if (top->bridge_reset_request) start_bridge_reset();
  }

  void stubs_after() {
    Stubs& s = stubs;

    // Core reset of a SOFT_RESET, 64 oscillator cycles long
    if (s.soft_reset_at != 0 && core_cycle >= s.soft_reset_at) {
      s.soft_reset_at = 0;
      s.host_reset_cycles = s.core_reset_cycles = s.ext_reset_cycles = 256;
      host_reset_begin = core_cycle;
      tx_level_at_reset = tx_level();
      ++s.host_resets;
    }
    // alz_core samples the commit status once as the core reset ends
    if (s.host_reset_cycles > 0) {
      top->core_rst = --s.host_reset_cycles > 0;
      s.loaded_flags = 0;
      if (s.host_reset_cycles == 0) s.records.push_back({core_cycle + 3, true});
    }

    // Reset domains
    bool core_reset = s.core_hold || s.core_reset_cycles > 0;
    bool ext_reset = s.ext_hold || s.ext_reset_cycles > 0;
    bool sdram_reset = s.sdram_hold || s.sdram_reset_cycles > 0;
    if (s.core_reset_cycles > 0) --s.core_reset_cycles;
    if (s.ext_reset_cycles > 0) --s.ext_reset_cycles;
    if (s.sdram_reset_cycles > 0) --s.sdram_reset_cycles;
    top->core_in_reset = core_reset;
    top->ext_in_reset = ext_reset;
    top->sdram_in_reset = sdram_reset;
    top->abort_busy = s.abort_hold || s.abort_cycles > 0;
    if (s.abort_cycles > 0) --s.abort_cycles;

    // SDRAM
    if (sdram_reset) {
      if (s.since_mark > 0) s.sdram_abort = true;
      s.records.clear();
      s.since_mark = 0;
    }
    top->chunk_abort = s.sdram_abort;
    top->chunk_ready = !sdram_reset && s.percent(85);
    top->commit_valid = 0;
    if (!s.records.empty() && s.records.front().due <= core_cycle) {
      top->commit_valid = 1;
      top->commit_ok = s.records.front().ok;
      s.records.pop_front();
    }
    top->committed_a = s.committed[0];
    top->committed_b = s.committed[1];

    // Loader
    if (core_reset) s.builds.clear();
    top->slots_loaded = s.loaded_flags;
    top->store_ready = !core_reset && s.percent(80);
    top->slot_ready = !core_reset && s.percent(80);
    top->slot_done = 0;
    if (!s.builds.empty() && s.builds.front().due <= core_cycle) {
      bool fail = s.fail_build;
      top->slot_done = 1;
      top->slot_done_index = s.builds.front().slot;
      top->slot_loaded = !fail;
      if (fail)
        s.loaded_flags &= ~(1u << s.builds.front().slot);
      else
        s.loaded_flags |= 1u << s.builds.front().slot;
      top->slot_failed = fail;
      top->slot_select = s.builds.front().slot & 7;
      s.builds.pop_front();
    }

    // Front end and results while the pass runs
    if (s.running && !top->pass_freeze) {
      if (s.front_left > 0) --s.front_left;
      if (s.produced.size() < s.pass_target && core_cycle >= s.next_result) {
        uint32_t i = uint32_t(s.produced.size());
        s.produced.push_back({0x1000 + i * 7, (i * 13) & 0x1FFF, 11 + i % 100, 30 + i});
        s.next_result = core_cycle + s.result_interval;
      }
    }
    top->front_done = !s.running || s.front_left == 0;

    // Formatter, cleared by a core reset like the front end. GATE_AT_LOAD
    // starts a frame only in the cycle in which a response is loaded.
    uint32_t t_state = top->rootp->tb_host_top__DOT__host__DOT__t_state;
    bool load_now = t_state == 1 && s.last_t_state == 0;
    s.last_t_state = t_state;
    bool gate_open = s.frame_gate == Stubs::GATE_FREE || (s.frame_gate == Stubs::GATE_AT_LOAD && load_now);
    s.frame_starting = false;
    if (!s.frame_active && s.sent < s.ack) s.sent = s.ack;
    if (core_reset) {
      s.frame_active = false;
      s.produced.clear();
      s.sent = s.ack = s.sent_high = 0;
      s.running = false;
    } else if (!s.frame_active && !top->stop_output && s.sent < s.produced.size() && gate_open) {
      if (s.frame_gate == Stubs::GATE_AT_LOAD) s.frame_gate = Stubs::GATE_FREE;
      s.frame_starting = true;
      uint32_t first = s.sent;
      uint32_t count = std::min<uint32_t>(64, uint32_t(s.produced.size()) - first);
      Words payload;
      for (uint32_t i = first; i < first + count; ++i) {
        const Result& r = s.produced[i];
        payload.push_back(i);
        payload.push_back(r.ds);
        payload.push_back(r.qs | r.length << 16);
        payload.push_back(r.score);
      }
      s.frame = bridge::frame(0, 0, first, payload);
      s.frame[0] = uint32_t(bridge::CARD_SYNC) << 16 | uint32_t(bridge::CARD_RESULTS) << 8;
      uint32_t sum = 0;
      for (size_t i = 0; i + 1 < s.frame.size(); ++i) sum += s.frame[i];
      s.frame.back() = 0u - sum;
      s.frame_pos = 0;
      s.frame_end = first + count;
      s.frame_active = true;
    }
    bool shown = s.frame_active && !s.frame_starting;
    top->result_valid = shown;
    top->result_data = shown ? s.frame[s.frame_pos] : 0;
    top->result_last = shown && s.frame_pos + 1 == s.frame.size();
    top->results_sent = s.sent;
    top->results_held = uint32_t(s.produced.size()) - s.ack;
    top->ack_point = s.ack;
    top->results_drained = !s.frame_active && s.sent == s.produced.size() &&
                           s.produced.size() >= s.pass_target;
  }

  // ---- watchdog of the bridge clock, on the core time base
  void start_bridge_reset() {
    if (getenv("TB_TRACE"))
      std::printf("bridge reset at core cycle %llu, request %d, state %u\n", (unsigned long long)core_cycle,
                  int(top->bridge_reset_request), unsigned(top->rootp->tb_host_top__DOT__host__DOT__pass_state));
    if (wd != WD_RUN) return;
    ++bridge_resets;
    top->bridge_rst = 1;
    top->eval();
    model.set_reset_n(false, now);
    wd = WD_RESET;
    wd_time = now;
  }

  void watchdog() {
    if (getenv("TB_TRACE") && top->ack_valid) std::printf("ack %u at %llu sent %u\n", top->ack_index, (unsigned long long)core_cycle, stubs.sent);
    if (getenv("TB_TRACE") && top->replay) std::printf("replay at %llu ack %u\n", (unsigned long long)core_cycle, stubs.ack);
    switch (wd) {
      case WD_RUN:
        if (now - last_bridge_edge > LOSS_PS) start_bridge_reset();
        break;
      case WD_RESET:
        if (now - wd_time >= RESET_PS) {
          model.set_reset_n(true, now);
          wd = WD_WAIT_CLOCK;
          first_edge_after_reset = 0;
        }
        break;
      case WD_WAIT_CLOCK:
        if (first_edge_after_reset == 0 && last_bridge_edge > wd_time + RESET_PS)
          first_edge_after_reset = last_bridge_edge;
        if (first_edge_after_reset != 0 && now - first_edge_after_reset >= STABLE_PS &&
            now - last_bridge_edge < 100'000) {
          top->bridge_rst = 0;
          top->eval();
          wd = WD_RUN;
        }
        break;
    }
  }

  // ---- one event
  void tick() {
    uint64_t tb = model.next_event_ps();
    if (tb <= core_next) {
      now = tb;
      if (!model.pins().clk) {
        bridge::CardPins pins = card_pins();
        top->usb_clk = 1;
        top->eval();
        model.step(now, pins);
        device_pins();
        top->eval();
        last_bridge_edge = now;
      } else {
        model.step(now, card_pins());
        top->usb_clk = 0;
        top->eval();
      }
    } else {
      now = core_next;
      core_next += CORE_HALF_PS;
      core_level = !core_level;
      if (core_level) {
        ++core_cycle;
        stubs_before();
        top->core_clk = 1;
        top->eval();
        stubs_after();
        top->eval();
        watchdog();
      } else {
        top->core_clk = 0;
        top->eval();
      }
    }
    collect();
  }

  void collect() {
    CardFrame f;
    while (model.pop_frame(f)) {
      received.push_back(f);
      if (f.opcode == bridge::CARD_RESULTS) {
        for (size_t i = 0; i + 3 < f.payload.size(); i += 4) ++result_index_seen[f.payload[i]];
        results.push_back(f);
      } else if (f.opcode == bridge::CARD_PASS_REPORT) {
        pass_reports.push_back(f);
      } else {
        responses.push_back(f);
      }
    }
  }

  void run_cycles(uint64_t cycles) {
    uint64_t end = core_cycle + cycles;
    while (core_cycle < end) tick();
  }

  bool run_until(const std::function<bool()>& done, uint64_t max_cycles) {
    uint64_t end = core_cycle + max_cycles;
    while (core_cycle < end) {
      if (done()) return true;
      tick();
    }
    return done();
  }

  // Send a frame and wait for the response with its SEQ
  // A response still queued under the same SEQ belongs to an earlier command
  // that nobody waited for, such as a reset whose ACK was only timed
  bool transact(const Words& words, CardFrame& response, uint64_t max_cycles = 60000) {
    uint8_t s = uint8_t(words[0]);
    responses.erase(std::remove_if(responses.begin(), responses.end(),
                                   [&](const CardFrame& frame) { return frame.seq == s; }),
                    responses.end());
    model.send(words);
    return await(s, response, max_cycles);
  }

  bool await(uint8_t s, CardFrame& response, uint64_t max_cycles = 60000) {
    bool got = run_until([&] {
      for (auto it = responses.begin(); it != responses.end(); ++it)
        if (it->seq == s) return true;
      return false;
    }, max_cycles);
    if (!got) return false;
    for (auto it = responses.begin(); it != responses.end(); ++it)
      if (it->seq == s) {
        response = *it;
        responses.erase(it);
        return true;
      }
    return false;
  }

  void power_on() {
    top->bridge_rst = 1;
    top->core_rst = 1;
    top->lock_rst = 1;
    run_cycles(10);
    top->core_rst = 0;
    top->lock_rst = 0;
    top->bridge_rst = 0;
    top->eval();
    run_cycles(10);
  }
};

// ----------------------------------------------------------------------------
// Expectations
// ----------------------------------------------------------------------------
static void expect_ack(Sim& sim, const Words& words, uint32_t arg, const char* what) {
  CardFrame r;
  bool got = sim.transact(words, r);
  CHECK(got, "%s: no response", what);
  if (!got) return;
  CHECK(r.opcode == bridge::CARD_ACK && r.arg == arg, "%s: opcode 0x%02X arg %u, expected ACK %u",
        what, r.opcode, r.arg, arg);
}

static void expect_error(Sim& sim, const Words& words, uint32_t code, const char* what) {
  CardFrame r;
  bool got = sim.transact(words, r);
  CHECK(got, "%s: no response", what);
  if (!got) return;
  CHECK(r.opcode == bridge::CARD_ERROR && r.arg == code, "%s: opcode 0x%02X arg %u, expected ERROR %u",
        what, r.opcode, r.arg, code);
  if (r.opcode == bridge::CARD_ERROR) {
    CHECK(r.payload.size() == 3 && r.payload[0] == words[0] && r.payload[1] == words[1] &&
              r.payload[2] == words[2], "%s: error payload is not the failing header", what);
  }
}

static std::vector<uint32_t> read_regs(Sim& sim, uint32_t address, uint32_t count) {
  CardFrame r;
  bool got = sim.transact(bridge::reg_read(sim.next_seq(), address, count), r);
  CHECK(got && r.opcode == bridge::CARD_REG_DATA && r.payload.size() == count,
        "REG_READ 0x%03X x%u failed (opcode 0x%02X)", address, count, got ? r.opcode : 0);
  return got ? r.payload : std::vector<uint32_t>(count, 0xFFFFFFFF);
}

static uint32_t read_reg(Sim& sim, uint32_t address) {
  auto v = read_regs(sim, address, 1);
  return v.empty() ? 0xFFFFFFFF : v[0];
}

// A STATUS returns the abort ticket of the last report that showed the
// chunk write aborted flag, which clears the flag, as a host does
constexpr uint32_t kAbortClearKey = 0xA5C10000;
static uint32_t abort_ticket = 0;

static std::vector<uint32_t> status(Sim& sim, bool return_ticket = true) {
  CardFrame r;
  uint32_t nonce = return_ticket && abort_ticket ? kAbortClearKey | abort_ticket : 0;
  if (return_ticket) abort_ticket = 0;
  bool got = sim.transact(bridge::command(bridge::STATUS, sim.next_seq(), nonce), r);
  CHECK(got && r.opcode == bridge::CARD_STOP_REPORT && r.payload.size() == 16, "STATUS failed");
  if (got && r.payload.size() == 16 && (r.payload[8] & 1)) abort_ticket = r.payload[8] >> 8 & 0xFF;
  return got && r.payload.size() == 16 ? r.payload : std::vector<uint32_t>(16, 0xFFFFFFFF);
}

static Words pattern(uint32_t seed, size_t count) {
  Words w;
  for (size_t i = 0; i < count; ++i) w.push_back(seed * 0x9E3779B9u + uint32_t(i) * 0x85EBCA6Bu);
  return w;
}

// Acknowledge everything the host has received, then run the pass to its end
static void ack_all(Sim& sim) {
  uint32_t top_index = 0;
  while (sim.result_index_seen.count(top_index)) ++top_index;
  if (top_index > sim.stubs.ack) {
    sim.model.send(bridge::command(bridge::RESULT_ACK, sim.next_seq(), top_index));
    sim.run_until([&] { return sim.stubs.ack >= top_index; }, 20000);
  }
}

// Write a buffer up to a committed count in frames of at most 4,096 words
static void fill_buffer(Sim& sim, uint32_t buffer, uint32_t target) {
  while (sim.stubs.committed[buffer] < target) {
    uint32_t at = sim.stubs.committed[buffer];
    uint32_t count = std::min<uint32_t>(4096, target - at);
    expect_ack(sim, bridge::chunk_write(sim.next_seq(), buffer, at, pattern(at + buffer, count)),
               buffer << 31 | at, "fill");
    if (sim.stubs.committed[buffer] != at + count) return;
  }
}

// The ACK of PASS_START carries stop report word 8, with the pass count
// that includes this pass in bits 31:16
static uint32_t start_pass(Sim& sim, uint32_t buffer) {
  sim.result_index_seen.clear();
  sim.results.clear();
  sim.pass_reports.clear();
  CardFrame r;
  bool got = sim.transact(bridge::command(bridge::PASS_START, sim.next_seq(), buffer), r);
  CHECK(got && r.opcode == bridge::CARD_ACK && r.arg == buffer, "PASS_START: opcode 0x%02X arg %u, expected ACK %u",
        got ? r.opcode : 0, got ? r.arg : 0, buffer);
  if (!got || r.opcode != bridge::CARD_ACK) return 0xFFFFFFFF;
  uint32_t word = r.payload.empty() ? 0xFFFFFFFF : r.payload[0];
  CHECK(r.payload.size() == 1 && word >> 16 == (sim.passes & 0xFFFF),
        "PASS_START ACK with %zu payload words, word 0x%08X, expected pass count %u", r.payload.size(), word,
        sim.passes & 0xFFFF);
  return word;
}

static void configure_pass(Sim& sim, uint32_t n, uint32_t midpoint, uint32_t guard) {
  expect_ack(sim, bridge::reg_write(sim.next_seq(), 0x016, {guard, n, midpoint}), 0x016, "pass registers");
}

static void finish_pass(Sim& sim) {
  bool done = sim.run_until([&] {
    ack_all(sim);
    return !sim.pass_reports.empty();
  }, 400000);
  CHECK(done, "pass did not end");
  ack_all(sim);
  sim.run_cycles(2000);
  ack_all(sim);
  sim.pass_reports.clear();
}

// ----------------------------------------------------------------------------
// Tests
// ----------------------------------------------------------------------------
static void test_first_cycle_after_power_on(Sim& sim) {
  current_test = "power-on";
  sim.model.send(bridge::command(bridge::STATUS, 250));
  sim.power_on();
  CardFrame r;
  CHECK(sim.await(250, r) && r.opcode == bridge::CARD_STOP_REPORT, "STATUS queued before reset release");
  CHECK(r.payload.size() == 16 && r.payload[0] == 0, "state after power-on is IDLE");
}

static void test_registers(Sim& sim) {
  current_test = "registers";
  CHECK(read_reg(sim, 0x000) == 0xA1B50100, "ID");
  auto defaults = read_regs(sim, 0x010, 13);
  const uint32_t expected[13] = {100, 2, 1, 3, 20, 30, 8457, 0, 0, 0, 1u << 27, 1000, 1000};
  for (int i = 0; i < 13; ++i)
    CHECK(defaults[i] == expected[i], "reset value of 0x%03X is %u, expected %u", 0x10 + i,
          defaults[i], expected[i]);

  // Range checks, one register at a time, low and high edges
  struct Range { uint32_t address, low, high; };
  const Range ranges[] = {
    {0x010, 1, 255}, {0x011, 1, 8}, {0x012, 1, 15}, {0x013, 1, 15}, {0x014, 1, 255},
    {0x015, 0, (1u << 17) - 1}, {0x016, 0, 16383}, {0x017, 11, 1u << 27},
    {0x018, 1, (1u << 27) - 1}, {0x019, 0, (1u << 27) - 1}, {0x01A, 0, 1u << 27},
    {0x01B, 1, 65535}, {0x01C, 1, 65535}};
  for (const Range& g : ranges) {
    expect_ack(sim, bridge::reg_write(sim.next_seq(), g.address, {g.high}), g.address, "high edge");
    CHECK(read_reg(sim, g.address) == g.high, "0x%03X high edge not written", g.address);
    expect_ack(sim, bridge::reg_write(sim.next_seq(), g.address, {g.low}), g.address, "low edge");
    CHECK(read_reg(sim, g.address) == g.low, "0x%03X low edge not written", g.address);
    expect_error(sim, bridge::reg_write(sim.next_seq(), g.address, {g.high + 1}), bridge::BAD_ARG,
                 "above range");
    if (g.low > 0)
      expect_error(sim, bridge::reg_write(sim.next_seq(), g.address, {g.low - 1}), bridge::BAD_ARG,
                   "below range");
    CHECK(read_reg(sim, g.address) == g.low, "0x%03X changed by a rejected write", g.address);
  }

  // A multi-word write stops at the first bad word
  expect_error(sim, bridge::reg_write(sim.next_seq(), 0x010, {64, 4, 0, 5}), bridge::BAD_ARG, "stop at bad word");
  auto v = read_regs(sim, 0x010, 4);
  CHECK(v[0] == 64 && v[1] == 4 && v[2] == 1 && v[3] == 1, "partial write %u %u %u %u", v[0], v[1], v[2], v[3]);
  expect_ack(sim, bridge::reg_write(sim.next_seq(), 0x010, {100, 2, 1, 3, 20, 30}), 0x010, "restore");

  // Read-only and unmapped addresses
  const uint32_t read_only[] = {0x000, 0x001, 0x020, 0x021, 0x040, 0x05F, 0x080, 0x08F, 0x090, 0x096};
  for (uint32_t a : read_only)
    expect_error(sim, bridge::reg_write(sim.next_seq(), a, {1}), bridge::BAD_ARG, "read-only write");
  expect_error(sim, bridge::reg_write(sim.next_seq(), 0x01D, {1}), bridge::BAD_ARG, "unmapped write");
  expect_error(sim, bridge::reg_write(sim.next_seq(), 0x100010, {1}), bridge::BAD_ARG, "high address write");
  expect_error(sim, bridge::reg_read(sim.next_seq(), 0x002, 1), bridge::BAD_ARG, "unmapped read");
  expect_error(sim, bridge::reg_read(sim.next_seq(), 0x01B, 4), bridge::BAD_ARG, "read across a hole");
  expect_error(sim, bridge::reg_read(sim.next_seq(), 0x010, 0), bridge::BAD_ARG, "read count 0");
  expect_error(sim, bridge::frame(bridge::REG_READ, sim.next_seq(), 0x010, {1, 1}), bridge::BAD_ARG, "read LEN 2");
  CardFrame r;
  CHECK(sim.transact(bridge::frame(bridge::REG_READ, sim.next_seq(), 0x011, {}), r) &&
            r.opcode == bridge::CARD_REG_DATA && r.payload.size() == 1 && r.payload[0] == 2,
        "REG_READ with LEN 0 reads one word");
  auto counters = read_regs(sim, 0x080, 23);
  CHECK(counters[1] == 0x100 && counters[2] == 0x200 && counters[9] == 0x300 && counters[10] == 0x400 &&
            counters[14] == 0x800 && counters[16] == 0x5100 && counters[19] == 0x5103,
        "counter map");

  // Lane ranges follow the registers
  configure_pass(sim, 100000, 50000, 300);
  CHECK(read_reg(sim, 0x020) == 50300 && read_reg(sim, 0x021) == 49700, "lane ranges");
  configure_pass(sim, 100000, 99900, 300);
  CHECK(read_reg(sim, 0x020) == 100000 && read_reg(sim, 0x021) == 99600, "lane 0 end clipped at N");
  configure_pass(sim, 100000, 200, 300);
  CHECK(read_reg(sim, 0x021) == 0, "lane 1 start clipped at 0");
}

static void test_bad_check(Sim& sim) {
  current_test = "bad check";
  uint32_t before = read_reg(sim, 0x096);
  expect_error(sim, bridge::corrupt_check(bridge::reg_write(sim.next_seq(), 0x014, {99})), bridge::BAD_CHECK,
               "REG_WRITE");
  CHECK(read_reg(sim, 0x014) == 20, "bad-check REG_WRITE changed XDROP");
  unsigned store_before = sim.stubs.store_words;
  expect_error(sim, bridge::corrupt_check(bridge::store_write(sim.next_seq(), 0, pattern(3, 8))),
               bridge::BAD_CHECK, "STORE_WRITE");
  CHECK(sim.stubs.store_words == store_before, "bad-check STORE_WRITE reached the loader");
  unsigned discards = sim.stubs.discards;
  uint32_t committed = sim.stubs.committed[0];
  expect_error(sim, bridge::corrupt_check(bridge::chunk_write(sim.next_seq(), 0, committed, pattern(4, 300))),
               bridge::BAD_CHECK, "CHUNK_WRITE");
  CHECK(sim.stubs.discards == discards + 1 && sim.stubs.committed[0] == committed,
        "bad-check CHUNK_WRITE was not discarded");
  const uint8_t opcodes[] = {bridge::REG_READ, bridge::SLOT_LOAD, bridge::PASS_START, bridge::RESULT_ACK,
                             bridge::RESUME, bridge::ABORT, bridge::STATUS, bridge::SOFT_RESET,
                             bridge::EXT_RESET, bridge::SDRAM_RESET, bridge::BRIDGE_RESET, bridge::SLOT_MASK};
  for (uint8_t op : opcodes)
    expect_error(sim, bridge::corrupt_check(bridge::command(op, sim.next_seq(), 0)), bridge::BAD_CHECK, "command");
  CHECK(read_reg(sim, 0x096) == before + 15, "CHECK_ERRORS counted %u", read_reg(sim, 0x096) - before);
  CHECK(sim.stubs.abort_seen == 0 && sim.bridge_resets == 0, "a bad-check command had an effect");
}

static void test_framing(Sim& sim) {
  current_test = "framing";
  auto s0 = status(sim);
  sim.model.send_random(37);
  auto s1 = status(sim);
  CHECK(s1[15] == s0[15] + 37, "37 random words counted as framing errors (%u)", s1[15] - s0[15]);

  // A header with LEN above 4,096 whose ARG word is a real header
  uint8_t inner = sim.next_seq();
  Words real = bridge::command(bridge::PASS_START, inner, 5000);
  Words words = {uint32_t(bridge::HOST_SYNC) << 16 | uint32_t(bridge::STATUS) << 8 | 77};
  words.insert(words.end(), real.begin(), real.end());
  sim.model.send(words);
  CardFrame r;
  CHECK(sim.await(inner, r) && r.opcode == bridge::CARD_ERROR && r.arg == bridge::BAD_ARG,
        "header found inside a rejected header");

  // Byte enable low on one word
  sim.model.byte_error_next();
  sim.model.send({0x12345678});
  auto s2 = status(sim);
  CHECK(s2[15] == s1[15] + 2, "byte-enable word and long LEN counted (%u)", s2[15] - s1[15]);

  // Random words between commands
  for (int i = 0; i < 5; ++i) {
    sim.model.send_random(1 + i * 3);
    CHECK(read_reg(sim, 0x011) == 2, "command after random words %d", i);
  }
  // Known opcode with a wrong SYNC is not a header
  sim.model.send({0xA75A3800u, 0, 0, 0u - 0xA75A3800u});
  CHECK(read_reg(sim, 0x000) == 0xA1B50100, "command after a near header");
}

static void test_chunks(Sim& sim) {
  current_test = "chunk writes";
  Words a = pattern(11, 100), b = pattern(12, 50);
  expect_ack(sim, bridge::chunk_write(sim.next_seq(), 0, 0, a), 0, "offset 0");
  CHECK(sim.stubs.committed[0] == 100, "committed 100");
  expect_ack(sim, bridge::chunk_write(sim.next_seq(), 0, 100, b), 100, "offset 100");
  expect_error(sim, bridge::chunk_write(sim.next_seq(), 0, 120, b), bridge::OFFSET, "offset 120");
  expect_error(sim, bridge::chunk_write(sim.next_seq(), 0, (1u << 23) - 10, b), bridge::BAD_ARG, "beyond buffer");
  auto s = status(sim);
  CHECK(s[6] == 150 && s[7] == 0, "stop report committed words %u %u", s[6], s[7]);
  bool same = true;
  for (size_t i = 0; i < a.size(); ++i) same &= sim.stubs.memory[0][uint32_t(i)] == a[i];
  for (size_t i = 0; i < b.size(); ++i) same &= sim.stubs.memory[0][uint32_t(100 + i)] == b[i];
  CHECK(same, "chunk data in the SDRAM stub");
  expect_ack(sim, bridge::chunk_write(sim.next_seq(), 1, 0, pattern(13, 4096)), 1u << 31, "full frame to B");
  sim.model.send(bridge::frame(bridge::CHUNK_WRITE, sim.next_seq(), 1u << 31 | 4096, pattern(14, 4097)));
  auto s2 = status(sim);
  CHECK(sim.stubs.committed[1] == 4096 && s2[7] == 4096, "LEN 4097 header rejected without effect");
  CHECK(s2[15] - s[15] == 4101, "LEN 4097 frame counted word by word (%u)", s2[15] - s[15]);
  expect_ack(sim, bridge::chunk_write(sim.next_seq(), 0, 0, {}), 0, "restart buffer A");
  CHECK(sim.stubs.committed[0] == 0, "offset 0 restarts the count");
}

static void test_store_and_slots(Sim& sim) {
  current_test = "store and slots";
  Words packed = pattern(21, 40);
  expect_ack(sim, bridge::store_write(sim.next_seq(), 256, packed), 256, "store");
  bool same = true;
  for (size_t i = 0; i < packed.size(); ++i) same &= sim.stubs.store[16 + i] == packed[i];
  CHECK(same, "store words at the loader");
  expect_error(sim, bridge::store_write(sim.next_seq(), 8, packed), bridge::BAD_ARG, "unaligned store");
  expect_error(sim, bridge::store_write(sim.next_seq(), 8192 - 32, pattern(1, 3)), bridge::BAD_ARG, "store end");
  expect_ack(sim, bridge::store_write(sim.next_seq(), 8192 - 32, pattern(1, 2)), 8192 - 32, "store at end");

  expect_ack(sim, bridge::slot_load(sim.next_seq(), 5, 256, 200, 100, 1000), 5, "slot 5");
  uint32_t st = read_reg(sim, 0x045);
  CHECK(st == (1u | 5u << 4 | 200u << 16), "SLOT_STATUS[5] = 0x%08X", st);
  uint64_t cfg = sim.stubs.last_slot_cfg;
  CHECK((cfg >> 35) == 256 && ((cfg >> 26) & 0x1FF) == 200 && ((cfg >> 13) & 0x1FFF) == 100 &&
            (cfg & 0x1FFF) == 1000, "slot record 0x%012llX", (unsigned long long)cfg);
  sim.stubs.fail_build = true;
  expect_ack(sim, bridge::slot_load(sim.next_seq(), 6, 0, 256, 0, 255), 6, "slot 6 fails its build");
  sim.stubs.fail_build = false;
  CHECK(read_reg(sim, 0x046) == (2u | 6u << 4 | 256u << 16), "SLOT_STATUS[6] failed");
  expect_error(sim, bridge::slot_load(sim.next_seq(), 32, 0, 100, 0, 99), bridge::BAD_ARG, "slot 32");
  expect_error(sim, bridge::slot_load(sim.next_seq(), 1, 0, 10, 0, 99), bridge::BAD_ARG, "length 10");
  expect_error(sim, bridge::slot_load(sim.next_seq(), 1, 0, 257, 0, 999), bridge::BAD_ARG, "length 257");
  expect_error(sim, bridge::slot_load(sim.next_seq(), 1, 100, 100, 101, 999), bridge::BAD_ARG, "QUERY_LO > BASE");
  expect_error(sim, bridge::slot_load(sim.next_seq(), 1, 100, 100, 0, 198), bridge::BAD_ARG, "QUERY_HI short");
  expect_ack(sim, bridge::slot_load(sim.next_seq(), 1, 100, 100, 0, 199), 1, "QUERY_HI exact");
  expect_error(sim, bridge::frame(bridge::SLOT_LOAD, sim.next_seq(), 1, {100 | 100 << 16}), bridge::BAD_ARG, "LEN 1");
  expect_error(sim, bridge::slot_mask(sim.next_seq(), 1, Words(8, 0)), bridge::BAD_ARG, "SLOT_MASK");
}

static void test_pass(Sim& sim) {
  current_test = "pass";
  configure_pass(sim, 100000, 50000, 300);
  expect_ack(sim, bridge::reg_write(sim.next_seq(), 0x011, {8}), 0x011, "T 8");
  expect_ack(sim, bridge::reg_write(sim.next_seq(), 0x010, {7}), 0x010, "W 7");
  expect_error(sim, bridge::command(bridge::PASS_START, sim.next_seq(), 0), bridge::BAD_ARG, "T > W");
  expect_ack(sim, bridge::reg_write(sim.next_seq(), 0x010, {100, 2}), 0x010, "W 100 T 2");
  expect_ack(sim, bridge::reg_write(sim.next_seq(), 0x018, {100000}), 0x018, "MIDPOINT = N");
  expect_error(sim, bridge::command(bridge::PASS_START, sim.next_seq(), 0), bridge::BAD_ARG, "MIDPOINT >= N");
  configure_pass(sim, 100000, 50000, 300);
  expect_error(sim, bridge::command(bridge::PASS_START, sim.next_seq(), 2), bridge::BAD_ARG, "buffer 2");
  expect_error(sim, bridge::command(bridge::RESUME, sim.next_seq()), bridge::NOT_FROZEN, "RESUME when idle");

  // N must fit 16 times the committed count of the buffer (6,250 words)
  fill_buffer(sim, 1, 6250);
  sim.stubs.pass_results = 150;
  sim.stubs.pass_cycles = 30000;
  start_pass(sim, 1);
  CHECK(sim.stubs.lane0_end == 50300 && sim.stubs.lane1_start == 49700 && sim.stubs.pass_buffer == 1,
        "lane ranges at start");
  CHECK(sim.stubs.lane0_word_end == (50300 + 15) / 16 && sim.stubs.lane1_word_first == 49700 / 16 &&
            sim.stubs.lane1_word_end == (100000 + 15) / 16, "mover word ranges");
  CHECK(status(sim)[0] == 1, "RUNNING");

  // Section 3, rules 1, 2, 4, 5 during the pass
  expect_error(sim, bridge::chunk_write(sim.next_seq(), 1, 0, pattern(5, 10)), bridge::BUSY, "chunk to scanned buffer");
  expect_ack(sim, bridge::chunk_write(sim.next_seq(), 0, 0, pattern(5, 10)), 0, "chunk to other buffer");
  expect_error(sim, bridge::reg_write(sim.next_seq(), 0x014, {5}), bridge::BUSY, "REG_WRITE in pass");
  expect_error(sim, bridge::store_write(sim.next_seq(), 0, {1}), bridge::BUSY, "STORE_WRITE in pass");
  expect_error(sim, bridge::slot_load(sim.next_seq(), 1, 0, 100, 0, 99), bridge::BUSY, "SLOT_LOAD in pass");
  expect_error(sim, bridge::slot_mask(sim.next_seq(), 1, Words(8, 0)), bridge::BUSY, "SLOT_MASK in pass");
  expect_error(sim, bridge::command(bridge::PASS_START, sim.next_seq(), 0), bridge::BUSY, "PASS_START in pass");
  uint32_t replays = sim.stubs.replay_seen;
  expect_ack(sim, bridge::command(bridge::RESUME, sim.next_seq()), 0, "RESUME while running");
  sim.run_cycles(100);
  CHECK(sim.stubs.replay_seen == replays + 1, "RESUME while running replays");
  CHECK(read_reg(sim, 0x014) == 20, "REG_READ served in pass");

  sim.run_until([&] { return sim.result_index_seen.size() >= 40; }, 200000);
  uint32_t sent = sim.stubs.sent;
  expect_error(sim, bridge::command(bridge::RESULT_ACK, sim.next_seq(), sent + 1000), bridge::ACK_RANGE, "ack beyond");
  sim.model.send(bridge::command(bridge::RESULT_ACK, sim.next_seq(), 10));
  sim.run_until([&] { return sim.stubs.ack == 10; }, 20000);
  CHECK(sim.stubs.ack == 10, "ack 10 reached the formatter");
  uint8_t quiet = sim.next_seq();
  sim.model.send(bridge::command(bridge::RESULT_ACK, quiet, 5));
  sim.run_cycles(3000);
  bool answered = false;
  for (auto& f : sim.responses) answered |= f.seq == quiet;
  CHECK(!answered && sim.stubs.ack == 10, "ack below the point is silent and changes nothing");

  // End of pass with results held
  bool done = sim.run_until([&] { return !sim.pass_reports.empty(); }, 400000);
  CHECK(done, "PASS_REPORT");
  if (done) CHECK(sim.pass_reports.front().payload[0] == 3, "pass report state DONE");
  sim.pass_reports.clear();
  expect_error(sim, bridge::command(bridge::PASS_START, sim.next_seq(), 0), bridge::BUSY, "start with results held");
  expect_ack(sim, bridge::reg_write(sim.next_seq(), 0x014, {21}), 0x014, "REG_WRITE when done");
  ack_all(sim);
  CHECK(sim.stubs.ack == 150 && sim.result_index_seen.size() == 150, "every result received and acknowledged");
  fill_buffer(sim, 0, 6250);
  start_pass(sim, 0);
  finish_pass(sim);
  expect_ack(sim, bridge::reg_write(sim.next_seq(), 0x014, {20}), 0x014, "restore XDROP");
}

static void test_abort(Sim& sim) {
  current_test = "abort";
  expect_ack(sim, bridge::command(bridge::ABORT, sim.next_seq()), 0, "ABORT when idle");
  sim.stubs.pass_results = 100;
  sim.stubs.pass_cycles = 40000;
  start_pass(sim, 0);
  sim.run_until([&] { return sim.result_index_seen.size() >= 20; }, 100000);
  unsigned aborts = sim.stubs.abort_seen;
  unsigned starts = sim.stubs.starts;
  expect_ack(sim, bridge::command(bridge::ABORT, sim.next_seq()), 0, "ABORT in pass");
  CHECK(sim.stubs.abort_seen == aborts + 1 && sim.stubs.ack == 0 && sim.stubs.produced.empty(),
        "abort reached the formatter");
  auto s = status(sim);
  CHECK(s[0] == 4 && s[3] == 0 && s[5] == 0, "ABORTED, nothing held (state %u)", s[0]);

  // PASS_START is BUSY while the units are cleared, also in the ext reset that
  // the clearing uses, and an ext reset alone still answers IN_RESET
  sim.stubs.abort_hold = true;
  sim.stubs.ext_hold = true;
  expect_error(sim, bridge::command(bridge::PASS_START, sim.next_seq(), 0), bridge::BUSY,
               "PASS_START in the ext reset of an abort");
  sim.stubs.ext_hold = false;
  expect_error(sim, bridge::command(bridge::PASS_START, sim.next_seq(), 0), bridge::BUSY,
               "PASS_START while an abort clears the units");
  sim.stubs.abort_hold = false;
  sim.stubs.ext_hold = true;
  expect_error(sim, bridge::command(bridge::PASS_START, sim.next_seq(), 0), bridge::IN_RESET,
               "PASS_START in an ext reset");
  sim.stubs.ext_hold = false;
  CHECK(sim.stubs.starts == starts, "a refused PASS_START reached the front end");
  sim.run_cycles(500);
  sim.result_index_seen.clear();
  sim.results.clear();
}

static void test_host_timeout(Sim& sim) {
  current_test = "host timeout";
  expect_ack(sim, bridge::reg_write(sim.next_seq(), 0x01B, {20}), 0x01B, "HOST_TIMEOUT 20 us");
  sim.stubs.pass_results = 600;
  sim.stubs.result_interval = 20;
  sim.stubs.pass_cycles = 30000;
  start_pass(sim, 1);
  sim.model.set_reading(false);
  bool frozen = sim.run_until([&] { return sim.top->pass_freeze; }, 200000);
  CHECK(frozen, "pass frozen by a host read stall");
  sim.run_cycles(2);
  CHECK(sim.top->stop_output, "result output stopped");
  CHECK(sim.bridge_resets == 0, "no bridge reset on a host timeout");
  sim.run_cycles(5000);
  sim.model.set_reading(true);
  auto s = status(sim);
  CHECK(s[0] == (2u | 2u << 8), "FROZEN with HOST_TIMEOUT (0x%X)", s[0]);
  ack_all(sim);
  uint32_t replays = sim.stubs.replay_seen;
  expect_ack(sim, bridge::command(bridge::RESUME, sim.next_seq()), 0, "RESUME");
  sim.run_cycles(100);
  CHECK(sim.stubs.replay_seen == replays + 1, "replay after RESUME");
  CHECK(status(sim)[0] == 1, "RUNNING after RESUME");
  finish_pass(sim);
  CHECK(sim.result_index_seen.size() == 600, "all 600 results received (%zu)", sim.result_index_seen.size());
  expect_ack(sim, bridge::reg_write(sim.next_seq(), 0x01B, {1000}), 0x01B, "HOST_TIMEOUT back");
  sim.stubs.result_interval = 50;
}

// Second review, case 2: the host dies inside a 4,096-word chunk write
static void test_dead_host(Sim& sim) {
  current_test = "dead host";
  expect_ack(sim, bridge::reg_write(sim.next_seq(), 0x01B, {30, 50}), 0x01B, "HOST_TIMEOUT 30 us, GAP_TIMEOUT 50 us");
  uint32_t committed = sim.stubs.committed[0];
  sim.stubs.pass_results = 400;
  sim.stubs.result_interval = 20;
  sim.stubs.pass_cycles = 40000;
  start_pass(sim, 1);
  sim.run_until([&] { return sim.result_index_seen.size() >= 30; }, 100000);
  uint32_t abandoned = read_reg(sim, 0x095);

  sim.model.send(bridge::cut(bridge::chunk_write(sim.next_seq(), 0, committed, pattern(31, 4096)), 1000));
  sim.run_until([&] { return sim.model.host_queue() == 0; }, 100000);
  sim.model.set_reading(false);
  bool frozen = sim.run_until([&] { return sim.top->pass_freeze; }, 200000);
  CHECK(frozen, "pass frozen after the host died");

  // A new host process: reads what is left, waits out the gap time, then talks
  sim.results.clear();
  sim.responses.clear();
  sim.model.set_reading(true);
  sim.run_cycles(6000);
  auto s = status(sim);
  CHECK(s[0] == (2u | 2u << 8), "FROZEN with HOST_TIMEOUT (0x%X)", s[0]);
  CHECK(s[6] == committed, "committed count unchanged by the cut frame (%u)", s[6]);
  CHECK(read_reg(sim, 0x095) == abandoned + 1, "cut frame abandoned");
  CHECK(sim.stubs.since_mark == 0, "cut frame discarded at the SDRAM");
  ack_all(sim);
  expect_ack(sim, bridge::command(bridge::RESUME, sim.next_seq()), 0, "RESUME from the new host");
  expect_ack(sim, bridge::chunk_write(sim.next_seq(), 0, s[6], pattern(31, 4096)), s[6], "chunk again");
  finish_pass(sim);
  CHECK(sim.result_index_seen.size() == 400, "all 400 results received (%zu)", sim.result_index_seen.size());
  expect_ack(sim, bridge::reg_write(sim.next_seq(), 0x01B, {1000, 1000}), 0x01B, "timeouts back");
  sim.stubs.result_interval = 50;
}

static void test_bridge_loss(Sim& sim) {
  current_test = "bridge loss";
  expect_ack(sim, bridge::reg_write(sim.next_seq(), 0x01C, {20}), 0x01C, "GAP_TIMEOUT 20 us");

  // Requested bridge reset during a pass. The pass must outlast the 1 ms that
  // the request waits for the bridge to drain.
  sim.stubs.pass_results = 300;
  sim.stubs.result_interval = 1000;
  sim.stubs.pass_cycles = 320000;
  start_pass(sim, 1);
  sim.run_until([&] { return sim.result_index_seen.size() >= 20; }, 100000);
  unsigned resets = sim.bridge_resets;
  expect_ack(sim, bridge::command(bridge::BRIDGE_RESET, sim.next_seq()), 0, "BRIDGE_RESET");
  CHECK(sim.run_until([&] { return sim.bridge_resets == resets + 1; }, 110000), "bridge reset requested");
  sim.run_until([&] { return sim.wd == Sim::WD_RUN; }, 3000000);
  auto s = status(sim);
  CHECK(s[0] == (2u | 3u << 8), "FROZEN with BRIDGE_RESET (0x%X)", s[0]);
  ack_all(sim);
  expect_ack(sim, bridge::command(bridge::RESUME, sim.next_seq()), 0, "RESUME");

  // Clock lost in the middle of a chunk write
  uint32_t committed = sim.stubs.committed[0];
  sim.model.send(bridge::chunk_write(sim.next_seq(), 0, committed, pattern(41, 3000)));
  sim.run_until([&] { return sim.stubs.since_mark > 1000; }, 100000);
  sim.model.stop_clock(sim.now, 4'000'000);
  CHECK(sim.run_until([&] { return sim.bridge_resets == resets + 2; }, 100000), "watchdog saw the clock stop");
  sim.run_until([&] { return sim.wd == Sim::WD_RUN; }, 3000000);
  s = status(sim);
  CHECK(s[0] == (2u | 1u << 8), "FROZEN with BRIDGE_LOST (0x%X)", s[0]);
  CHECK(s[6] == committed && sim.stubs.since_mark == 0, "chunk frame discarded after the loss");
  expect_ack(sim, bridge::chunk_write(sim.next_seq(), 0, committed, pattern(41, 3000)), committed, "chunk again");
  ack_all(sim);
  expect_ack(sim, bridge::command(bridge::RESUME, sim.next_seq()), 0, "RESUME");

  // Clock lost in the middle of a result burst
  sim.run_until([&] { return sim.top->result_valid && sim.top->rootp->tb_host_top__DOT__host__DOT__owner == 2; },
                200000);
  sim.model.stop_clock(sim.now, 3'000'000);
  CHECK(sim.run_until([&] { return sim.bridge_resets == resets + 3; }, 100000), "clock stop in a burst");
  sim.run_until([&] { return sim.wd == Sim::WD_RUN; }, 3000000);
  CHECK(status(sim)[0] == (2u | 1u << 8), "FROZEN with BRIDGE_LOST after a burst");
  ack_all(sim);
  expect_ack(sim, bridge::command(bridge::RESUME, sim.next_seq()), 0, "RESUME");
  finish_pass(sim);
  CHECK(sim.result_index_seen.size() == 300, "all 300 results received (%zu)", sim.result_index_seen.size());
  if (getenv("TB_TRACE"))
    for (uint32_t i = 0; i < 300; ++i)
      if (!sim.result_index_seen.count(i)) std::printf("missing %u\n", i);
  expect_ack(sim, bridge::reg_write(sim.next_seq(), 0x01C, {1000}), 0x01C, "GAP_TIMEOUT back");
  sim.stubs.result_interval = 50;
}

static void test_domain_resets(Sim& sim) {
  current_test = "domain resets";
  expect_ack(sim, bridge::reg_write(sim.next_seq(), 0x014, {77}), 0x014, "XDROP 77");
  expect_ack(sim, bridge::slot_load(sim.next_seq(), 3, 0, 50, 0, 49), 3, "slot 3");

  // Soft reset: registers and slots back, commands in reset refused
  sim.stubs.core_hold = true;
  expect_ack(sim, bridge::command(bridge::SOFT_RESET, sim.next_seq()), 0, "SOFT_RESET");
  sim.run_cycles(50);
  CHECK(read_reg(sim, 0x014) == 20 && read_reg(sim, 0x043) == 0, "registers and slots after SOFT_RESET");
  expect_error(sim, bridge::store_write(sim.next_seq(), 0, {1}), bridge::IN_RESET, "STORE_WRITE in core reset");
  expect_error(sim, bridge::command(bridge::PASS_START, sim.next_seq(), 0), bridge::IN_RESET, "PASS_START in reset");
  expect_error(sim, bridge::command(bridge::ABORT, sim.next_seq()), bridge::IN_RESET, "ABORT in reset");
  expect_error(sim, bridge::command(bridge::RESULT_ACK, sim.next_seq(), 0), bridge::IN_RESET, "RESULT_ACK in reset");
  CHECK(status(sim)[0] == 0, "STATUS served in core reset");

  // Rule 7: the first cycle after the reset takes the command
  uint8_t s1 = sim.next_seq();
  sim.model.send(bridge::store_write(s1, 0, {5}));
  sim.run_until([&] { return sim.parser_state() == P_EXEC; }, 60000);
  sim.stubs.core_hold = false;
  sim.stubs.core_reset_cycles = 0;
  sim.top->core_in_reset = 0;
  sim.top->eval();
  CardFrame r;
  CHECK(sim.await(s1, r) && r.opcode == bridge::CARD_ACK, "STORE_WRITE in the first cycle after core reset");

  // One cycle earlier it is refused
  sim.stubs.core_hold = true;
  sim.run_cycles(5);
  uint8_t s2 = sim.next_seq();
  sim.model.send(bridge::store_write(s2, 0, {5}));
  sim.run_until([&] { return sim.parser_state() == P_EXEC; }, 60000);
  sim.run_cycles(1);
  sim.stubs.core_hold = false;
  CHECK(sim.await(s2, r) && r.opcode == bridge::CARD_ERROR && r.arg == bridge::IN_RESET,
        "STORE_WRITE in the last cycle of core reset");

  // Ext reset
  sim.stubs.ext_hold = true;
  expect_ack(sim, bridge::command(bridge::EXT_RESET, sim.next_seq()), 0, "EXT_RESET");
  configure_pass(sim, 100000, 50000, 300);
  expect_error(sim, bridge::command(bridge::PASS_START, sim.next_seq(), 0), bridge::IN_RESET, "PASS_START in ext reset");
  sim.stubs.ext_hold = false;
  sim.run_cycles(40);

  // SDRAM reset: chunk writes refused, a cut frame flagged
  sim.stubs.sdram_hold = true;
  expect_ack(sim, bridge::command(bridge::SDRAM_RESET, sim.next_seq()), 0, "SDRAM_RESET");
  expect_error(sim, bridge::chunk_write(sim.next_seq(), 0, 0, {1, 2}), bridge::IN_RESET, "chunk in SDRAM reset");
  uint8_t s3 = sim.next_seq();
  sim.model.send(bridge::chunk_write(s3, 0, 0, {3, 4}));
  sim.run_until([&] { return sim.parser_state() == P_ADMIT; }, 60000);
  sim.stubs.sdram_hold = false;
  sim.top->sdram_in_reset = 0;
  sim.top->eval();
  CHECK(sim.await(s3, r) && r.opcode == bridge::CARD_ACK, "chunk in the first cycle after SDRAM reset");
  uint32_t committed = sim.stubs.committed[0];
  uint8_t s4 = sim.next_seq();
  sim.model.send(bridge::chunk_write(s4, 0, committed, pattern(51, 2000)));
  sim.run_until([&] { return sim.stubs.since_mark > 500; }, 100000);
  sim.stubs.sdram_reset_cycles = 40;
  CHECK(sim.await(s4, r) && r.opcode == bridge::CARD_ERROR && r.arg == bridge::SDRAM_RESET_ERROR,
        "chunk cut by an SDRAM reset");
  auto st = status(sim);
  CHECK((st[8] & 1) && st[6] == committed, "abort flag and committed count after the cut");
  expect_error(sim, bridge::chunk_write(sim.next_seq(), 0, committed + 500, {1}), bridge::OFFSET, "later offset");
  expect_ack(sim, bridge::chunk_write(sim.next_seq(), 0, committed, pattern(51, 2000)), committed, "restart");
  CHECK((status(sim)[8] & 1) == 0, "abort flag cleared once reported");

  // SDRAM reset during a pass freezes it
  sim.stubs.pass_results = 20;
  sim.stubs.pass_cycles = 20000;
  start_pass(sim, 1);
  sim.run_cycles(2000);
  sim.stubs.sdram_reset_cycles = 40;
  sim.run_cycles(100);
  CHECK(status(sim)[0] == (2u | 4u << 8), "FROZEN with SDRAM_RESET");
  unsigned restarts = sim.stubs.lanes_restarts;
  expect_ack(sim, bridge::command(bridge::RESUME, sim.next_seq()), 0, "RESUME");
  sim.run_cycles(50);
  CHECK(sim.stubs.lanes_restarts == restarts + 1, "RESUME after an SDRAM reset restarts the mover");
  finish_pass(sim);
}

// Offset-0 restarts clear the count first; PASS_START checks N against it
static void test_chunk_restart(Sim& sim) {
  current_test = "chunk restart";
  size_t first = sim.stubs.chunk_events.size();
  unsigned clears = sim.stubs.clears;
  expect_ack(sim, bridge::chunk_write(sim.next_seq(), 1, 0, pattern(61, 100)), 1u << 31, "restart B");
  std::vector<uint32_t> events(sim.stubs.chunk_events.begin() + long(first), sim.stubs.chunk_events.end());
  CHECK(events == std::vector<uint32_t>({3, 0, 1}) && sim.stubs.clears == clears + 1,
        "restart sends clear, data, commit (%zu events)", events.size());
  CHECK(sim.stubs.committed[1] == 100, "count after the restart %u", sim.stubs.committed[1]);

  // A restart cut by an SDRAM reset after 500 words leaves the buffer empty
  fill_buffer(sim, 1, 6250);
  unsigned abort_clears = sim.stubs.abort_clears;
  uint8_t cut = sim.next_seq();
  sim.model.send(bridge::chunk_write(cut, 1, 0, pattern(62, 2000)));
  sim.run_until([&] { return sim.stubs.since_mark > 500; }, 100000);
  sim.stubs.sdram_reset_cycles = 40;
  CardFrame r;
  CHECK(sim.await(cut, r) && r.opcode == bridge::CARD_ERROR && r.arg == bridge::SDRAM_RESET_ERROR,
        "restart cut by an SDRAM reset");
  auto st = status(sim);
  CHECK(st[7] == 0 && sim.stubs.committed[1] == 0, "failed restart leaves B empty (%u)", st[7]);
  CHECK((st[8] & 1) != 0 && (st[8] >> 8 & 0xFF) != 0, "abort flag and its ticket in the stop report");
  sim.run_cycles(20);
  CHECK(sim.stubs.abort_clears == abort_clears && sim.stubs.sdram_abort, "abort flag cleared by the report alone");
  st = status(sim);
  CHECK((st[8] & 1) == 0, "abort flag in the report of the STATUS that returned its ticket");
  sim.run_cycles(20);
  CHECK(sim.stubs.abort_clears == abort_clears + 1 && !sim.stubs.sdram_abort,
        "abort flag not cleared by the STATUS that returned its ticket");

  // A restart with a bad check leaves it empty as well
  fill_buffer(sim, 1, 3000);
  expect_error(sim, bridge::corrupt_check(bridge::chunk_write(sim.next_seq(), 1, 0, pattern(63, 300))),
               bridge::BAD_CHECK, "restart with a bad check");
  CHECK(sim.stubs.committed[1] == 0 && status(sim)[7] == 0, "bad-check restart leaves B empty");

  // N against 16 times the committed count
  expect_ack(sim, bridge::chunk_write(sim.next_seq(), 1, 0, pattern(64, 100)), 1u << 31, "100 words to B");
  configure_pass(sim, 1601, 800, 300);
  expect_error(sim, bridge::command(bridge::PASS_START, sim.next_seq(), 1), bridge::BAD_ARG, "N above 16 x count");
  configure_pass(sim, 1600, 800, 300);
  sim.stubs.pass_results = 3;
  sim.stubs.pass_cycles = 1000;
  start_pass(sim, 1);
  finish_pass(sim);
  fill_buffer(sim, 1, 6250);
  configure_pass(sim, 100000, 50000, 300);
}

// A byte enable low inside a frame ends it with FRAMING
static void test_byte_error_in_frame(Sim& sim) {
  current_test = "byte error in frame";
  constexpr uint32_t P_ARG = 1;
  constexpr uint32_t FRAMING = 9;
  uint32_t framing = status(sim)[15];

  // In a REG_WRITE payload
  uint8_t sq = sim.next_seq();
  Words words = bridge::reg_write(sq, 0x014, {99, 5});
  sim.model.send(Words(words.begin(), words.begin() + 3));
  sim.run_until([&] { return sim.parser_state() == P_PAYLOAD; }, 20000);
  sim.model.byte_error_next();
  sim.model.send(Words(words.begin() + 3, words.end()));
  CardFrame r;
  CHECK(sim.await(sq, r) && r.opcode == bridge::CARD_ERROR && r.arg == FRAMING, "REG_WRITE ended with FRAMING");
  CHECK(r.payload.size() == 3 && r.payload[0] == words[0] && r.payload[1] == words[1] && r.payload[2] == words[2],
        "FRAMING payload is the frame's header");
  CHECK(read_reg(sim, 0x014) == 20, "REG_WRITE cut by a byte error had no effect");
  CHECK(status(sim)[15] == framing + 3, "byte error and the two words after it counted (%u)",
        status(sim)[15] - framing);

  // In the ARG word, so only the header is known
  sq = sim.next_seq();
  words = bridge::command(bridge::ABORT, sq);
  unsigned aborts = sim.stubs.abort_seen;
  sim.model.send({words[0]});
  sim.run_until([&] { return sim.parser_state() == P_ARG; }, 20000);
  sim.model.byte_error_next();
  sim.model.send(Words(words.begin() + 1, words.end()));
  CHECK(sim.await(sq, r) && r.opcode == bridge::CARD_ERROR && r.arg == FRAMING, "ABORT ended with FRAMING");
  CHECK(r.payload.size() == 3 && r.payload[0] == words[0] && r.payload[1] == 0 && r.payload[2] == 0,
        "FRAMING payload holds only the header");
  CHECK(sim.stubs.abort_seen == aborts, "ABORT cut by a byte error had no effect");

  // In a chunk write after 500 words went to the SDRAM
  uint32_t committed = sim.stubs.committed[0];
  unsigned discards = sim.stubs.discards;
  sq = sim.next_seq();
  words = bridge::chunk_write(sq, 0, committed, pattern(71, 1000));
  sim.model.send(Words(words.begin(), words.begin() + 503));
  sim.run_until([&] { return sim.stubs.since_mark == 500; }, 50000);
  sim.run_cycles(200);
  sim.model.byte_error_next();
  sim.model.send(Words(words.begin() + 503, words.end()));
  CHECK(sim.await(sq, r) && r.opcode == bridge::CARD_ERROR && r.arg == FRAMING, "CHUNK_WRITE ended with FRAMING");
  CHECK(sim.stubs.discards == discards + 1 && sim.stubs.committed[0] == committed && sim.stubs.since_mark == 0,
        "cut chunk write discarded");
  expect_ack(sim, bridge::chunk_write(sim.next_seq(), 0, committed, pattern(71, 1000)), committed,
             "chunk write after the cut frame");
}

// Stop report: nonce, 28-bit positions, held freeze count, pass count, abort flag
static void test_stop_report(Sim& sim) {
  current_test = "stop report";
  CardFrame r;
  CHECK(sim.transact(bridge::command(bridge::STATUS, sim.next_seq(), 0xC0FFEE12), r) &&
            r.opcode == bridge::CARD_STOP_REPORT && r.arg == 0xC0FFEE12, "STOP_REPORT echoes the STATUS nonce");

  sim.top->lane0_position = 1u << 27;
  sim.top->lane1_position = (1u << 28) - 1;
  auto s = status(sim);
  CHECK(s[1] == 1u << 27 && s[2] == (1u << 28) - 1, "28-bit lane positions 0x%X 0x%X", s[1], s[2]);
  sim.top->lane0_position = 0x100;
  sim.top->lane1_position = 0x200;

  sim.top->freeze_cycles = 0xFFFFFFFE;
  CHECK(status(sim)[9] == 0xFFFFFFFE, "freeze cycles below the top");
  sim.top->freeze_cycles = 0xFFFFFFFF;
  sim.run_cycles(3);
  sim.top->freeze_cycles = 4;
  sim.run_cycles(3);
  CHECK(status(sim)[9] == 0xFFFFFFFF && read_reg(sim, 0x089) == 0xFFFFFFFF, "freeze cycles held at 2^32 - 1");

  // Pass count in word 8, bits 31:16
  uint32_t passes = status(sim)[8] >> 16;
  expect_error(sim, bridge::command(bridge::PASS_START, sim.next_seq(), 2), bridge::BAD_ARG, "PASS_START buffer 2");
  CHECK(status(sim)[8] >> 16 == passes, "a refused PASS_START is not counted");
  sim.stubs.pass_results = 3;
  sim.stubs.pass_cycles = 1000;
  uint32_t ack_word = start_pass(sim, 1);
  s = status(sim);
  CHECK(s[8] >> 16 == passes + 1, "pass count %u after a start, %u before", s[8] >> 16, passes);
  CHECK(ack_word == s[8], "PASS_START ACK word 0x%08X, stop report word 8 0x%08X", ack_word, s[8]);
  CHECK(s[9] == 4, "freeze hold released by PASS_START (0x%X)", s[9]);
  bool done = sim.run_until([&] { ack_all(sim); return !sim.pass_reports.empty(); }, 100000);
  CHECK(done && sim.pass_reports.front().payload[8] >> 16 == passes + 1, "pass count in the PASS_REPORT");
  finish_pass(sim);
  sim.top->freeze_cycles = 0x300;

  // The SDRAM abort flag is cleared only by a STATUS that returns the ticket
  // of a report that showed it
  sim.stubs.sdram_abort = true;
  sim.run_cycles(5);
  unsigned clears = sim.stubs.abort_clears;
  uint32_t counted = read_reg(sim, 0x088);
  CHECK((counted & 1) != 0 && (counted >> 8 & 0xFF) != 0, "abort flag and ticket in COUNTERS (0x%08X)", counted);
  sim.run_cycles(20);
  CHECK(sim.stubs.abort_clears == clears && sim.stubs.sdram_abort, "REG_READ does not clear the abort flag");
  auto shown = status(sim);
  uint32_t ticket = shown[8] >> 8 & 0xFF;
  CHECK((shown[8] & 1) != 0 && ticket == (counted >> 8 & 0xFF), "abort flag and ticket %u in the stop report",
        ticket);
  sim.run_cycles(20);
  CHECK(sim.stubs.abort_clears == clears && sim.stubs.sdram_abort, "a stop report alone clears the abort flag");
  CardFrame wrong;
  CHECK(sim.transact(bridge::command(bridge::STATUS, sim.next_seq(), kAbortClearKey | ((ticket % 255) + 1)), wrong) &&
            wrong.payload.size() == 16 && (wrong.payload[8] & 1),
        "a STATUS with another ticket clears the abort flag");
  CHECK((status(sim)[8] & 1) == 0, "abort flag in the report of the STATUS that returned its ticket");
  sim.run_cycles(20);
  CHECK(sim.stubs.abort_clears == clears + 1 && !sim.stubs.sdram_abort, "chunk_abort_clear after the ticket");
  CHECK((status(sim)[8] & 1) == 0, "abort flag clear");
  sim.run_cycles(20);
  CHECK(sim.stubs.abort_clears == clears + 1, "no clear without a ticket");
}

// RESUME replays in FROZEN, RUNNING and DONE; a frozen pass never ends alone
static void test_resume_rules(Sim& sim) {
  current_test = "resume rules";
  sim.stubs.result_interval = 20;

  // ABORTED
  sim.stubs.pass_results = 50;
  sim.stubs.pass_cycles = 20000;
  start_pass(sim, 1);
  sim.run_cycles(500);
  expect_ack(sim, bridge::command(bridge::ABORT, sim.next_seq()), 0, "ABORT");
  CHECK(status(sim)[0] == 4, "ABORTED");
  expect_error(sim, bridge::command(bridge::RESUME, sim.next_seq()), bridge::NOT_FROZEN, "RESUME when aborted");
  sim.run_cycles(500);

  // RUNNING: every unacknowledged result is sent again
  sim.stubs.pass_results = 200;
  start_pass(sim, 1);
  sim.run_until([&] { return sim.result_index_seen.size() >= 30; }, 100000);
  sim.model.send(bridge::command(bridge::RESULT_ACK, sim.next_seq(), 10));
  sim.run_until([&] { return sim.stubs.ack == 10; }, 20000);
  auto before = sim.result_index_seen;
  unsigned replays = sim.stubs.replay_seen, restarts = sim.stubs.lanes_restarts;
  expect_ack(sim, bridge::command(bridge::RESUME, sim.next_seq()), 0, "RESUME while running");
  CHECK(sim.stubs.replay_seen == replays + 1 && status(sim)[0] == 1, "replay, still RUNNING");
  bool again = sim.run_until([&] {
    for (uint32_t i = 10; i < 30; ++i)
      if (sim.result_index_seen[i] <= before[i]) return false;
    return true;
  }, 100000);
  CHECK(again, "results 10 to 29 sent again");
  bool kept = true;
  for (uint32_t i = 0; i < 10; ++i) kept &= sim.result_index_seen[i] == before[i];
  CHECK(kept, "acknowledged results not sent again");
  CHECK(sim.stubs.lanes_restarts == restarts, "no mover restart without an SDRAM reset");
  finish_pass(sim);
  CHECK(sim.result_index_seen.size() == 200, "all 200 results received (%zu)", sim.result_index_seen.size());

  // DONE: results that a host lost after the pass ended
  sim.stubs.pass_results = 100;
  start_pass(sim, 1);
  bool done = sim.run_until([&] { return !sim.pass_reports.empty(); }, 200000);
  CHECK(done && status(sim)[0] == 3, "DONE with results held");
  sim.model.send(bridge::command(bridge::RESULT_ACK, sim.next_seq(), 50));
  sim.run_until([&] { return sim.stubs.ack == 50; }, 20000);
  before = sim.result_index_seen;
  expect_ack(sim, bridge::command(bridge::RESUME, sim.next_seq()), 0, "RESUME when done");
  again = sim.run_until([&] {
    for (uint32_t i = 50; i < 100; ++i)
      if (sim.result_index_seen[i] <= before[i]) return false;
    return true;
  }, 100000);
  CHECK(again, "results 50 to 99 sent again after DONE");
  kept = true;
  for (uint32_t i = 0; i < 50; ++i) kept &= sim.result_index_seen[i] == before[i];
  CHECK(kept && status(sim)[0] == 3 && sim.pass_reports.size() == 1, "still DONE, one pass report");
  ack_all(sim);
  sim.pass_reports.clear();

  // A pass frozen by an SDRAM reset stays frozen when its work completes
  sim.stubs.pass_results = 5;
  start_pass(sim, 1);
  sim.run_until([&] { return sim.result_index_seen.size() == 5 && sim.stubs.sent == 5; }, 100000);
  sim.stubs.sdram_reset_cycles = 40;
  sim.run_cycles(100);
  CHECK(status(sim)[0] == (2u | 4u << 8), "FROZEN with SDRAM_RESET");
  sim.stubs.front_left = 0;
  sim.run_cycles(5000);
  CHECK(sim.pass_reports.empty() && status(sim)[0] == (2u | 4u << 8), "frozen pass did not end by itself");
  restarts = sim.stubs.lanes_restarts;
  expect_ack(sim, bridge::command(bridge::RESUME, sim.next_seq()), 0, "RESUME");
  done = sim.run_until([&] { return !sim.pass_reports.empty(); }, 20000);
  CHECK(done && sim.stubs.lanes_restarts == restarts + 1, "DONE after RESUME, mover restarted once");
  finish_pass(sim);

  // An SDRAM reset during a host-timeout freeze also restarts the mover
  expect_ack(sim, bridge::reg_write(sim.next_seq(), 0x01B, {20}), 0x01B, "HOST_TIMEOUT 20 us");
  sim.stubs.pass_results = 300;
  start_pass(sim, 1);
  sim.model.set_reading(false);
  CHECK(sim.run_until([&] { return sim.top->pass_freeze; }, 200000), "frozen by a read stall");
  sim.stubs.sdram_reset_cycles = 40;
  sim.run_cycles(200);
  sim.model.set_reading(true);
  CHECK(status(sim)[0] == (2u | 2u << 8), "reason stays HOST_TIMEOUT");
  ack_all(sim);
  restarts = sim.stubs.lanes_restarts;
  expect_ack(sim, bridge::command(bridge::RESUME, sim.next_seq()), 0, "RESUME");
  sim.run_cycles(50);
  CHECK(sim.stubs.lanes_restarts == restarts + 1, "mover restarted after a reset in the freeze");
  finish_pass(sim);
  CHECK(sim.result_index_seen.size() == 300, "all 300 results received (%zu)", sim.result_index_seen.size());
  expect_ack(sim, bridge::reg_write(sim.next_seq(), 0x01B, {1000}), 0x01B, "HOST_TIMEOUT back");
  sim.stubs.result_interval = 50;
}

// Core and ext resets wait for the RESULTS frame in progress to end
static void test_reset_during_results(Sim& sim) {
  current_test = "reset in results";
  sim.stubs.result_interval = 4;
  sim.stubs.pass_cycles = 40000;
  sim.stubs.pass_results = 6000;

  // EXT_RESET while frames go out back to back
  start_pass(sim, 1);
  sim.run_until([&] { return sim.tx_owner() == 2 && sim.tx_frame.size() >= 20; }, 100000);
  uint8_t sq = sim.next_seq();
  uint64_t sent_at = sim.core_cycle;
  sim.ack_end_cycle.erase(sq);
  CardFrame r;
  CHECK(sim.transact(bridge::command(bridge::EXT_RESET, sq), r) && r.opcode == bridge::CARD_ACK, "EXT_RESET");
  CHECK(sim.run_until([&] { return sim.ext_request_cycle > sent_at; }, 20000), "ext reset requested");
  CHECK(sim.ext_request_cycle > sim.ack_end_cycle[sq], "EXT_RESET request after its ACK");
  sim.run_cycles(2000);
  CHECK(status(sim)[0] == 1 && sim.stubs.sent > 0, "pass goes on after the ext reset");

  // A frame that the formatter starts as the ACK is loaded goes out after the
  // ACK, and the ext reset waits for it
  sim.stubs.frame_gate = Stubs::GATE_HOLD;
  sim.run_until([&] { return !sim.stubs.frame_active; }, 20000);
  sim.run_until([&] { return sim.stubs.produced.size() > sim.stubs.sent + 8; }, 20000);
  sim.stubs.frame_gate = Stubs::GATE_AT_LOAD;
  sq = sim.next_seq();
  sent_at = sim.core_cycle;
  sim.ack_end_cycle.erase(sq);
  CHECK(sim.transact(bridge::command(bridge::EXT_RESET, sq), r) && r.opcode == bridge::CARD_ACK, "EXT_RESET");
  CHECK(sim.run_until([&] { return sim.ext_request_cycle > sent_at; }, 20000), "ext reset requested");
  CHECK(sim.ack_end_frame_open[sq], "RESULTS frame started at the ACK's load was open when the ACK ended");
  CHECK(sim.ext_request_cycle > sim.ack_end_cycle[sq] + 4, "EXT_RESET request waited for that frame");

  // The same for RESUME, whose replay must find no frame open
  sim.run_cycles(100);
  sim.stubs.frame_gate = Stubs::GATE_HOLD;
  sim.run_until([&] { return !sim.stubs.frame_active; }, 20000);
  sim.run_until([&] { return sim.stubs.produced.size() > sim.stubs.sent + 8; }, 20000);
  sim.stubs.frame_gate = Stubs::GATE_AT_LOAD;
  sq = sim.next_seq();
  unsigned replays = sim.stubs.replay_seen;
  CHECK(sim.transact(bridge::command(bridge::RESUME, sq), r) && r.opcode == bridge::CARD_ACK, "RESUME (0x%02X %u)", r.opcode, r.arg);
  CHECK(sim.run_until([&] { return sim.stubs.replay_seen == replays + 1; }, 20000), "replay after RESUME");
  CHECK(sim.ack_end_frame_open[sq], "RESULTS frame started at the RESUME ACK's load was open when the ACK ended");
  sim.stubs.frame_gate = Stubs::GATE_FREE;

  // Core units reset in the middle of a frame: the host completes it
  unsigned failed = sim.tx_failed_frames;
  sim.run_until([&] { return sim.tx_owner() == 2 && sim.tx_frame.size() >= 20; }, 100000);
  sim.stubs.core_hold = true;
  sim.run_cycles(300);
  CHECK(sim.tx_failed_frames == failed + 1 && sim.tx_frame.empty(), "cut frame completed with a failing check");
  sim.stubs.core_hold = false;
  sim.run_cycles(10);
  CHECK(status(sim)[0] == 1, "STATUS after the cut frame");
  expect_ack(sim, bridge::command(bridge::ABORT, sim.next_seq()), 0, "ABORT");
  sim.run_cycles(500);

  // SOFT_RESET while frames go out
  start_pass(sim, 1);
  sim.run_until([&] { return sim.tx_owner() == 2 && sim.tx_frame.size() >= 20; }, 100000);
  sq = sim.next_seq();
  sent_at = sim.core_cycle;
  sim.ack_end_cycle.erase(sq);
  CHECK(sim.transact(bridge::command(bridge::SOFT_RESET, sq), r) && r.opcode == bridge::CARD_ACK, "SOFT_RESET");
  CHECK(sim.run_until([&] { return sim.soft_request_cycle > sent_at; }, 20000), "soft reset requested");
  CHECK(sim.soft_request_cycle > sim.ack_end_cycle[sq], "SOFT_RESET request after its ACK");
  sim.run_cycles(100);
  auto s = status(sim);
  CHECK(s[0] == 0 && s[8] >> 16 == 0, "IDLE and pass count 0 after SOFT_RESET (0x%X 0x%X)", s[0], s[8]);

  // SDRAM_RESET is requested right after its ACK
  sq = sim.next_seq();
  sim.ack_end_cycle.erase(sq);
  CHECK(sim.transact(bridge::command(bridge::SDRAM_RESET, sq), r) && r.opcode == bridge::CARD_ACK, "SDRAM_RESET");
  sim.run_cycles(100);
  CHECK(sim.sdram_request_cycle > sim.ack_end_cycle[sq] && sim.sdram_request_cycle < sim.ack_end_cycle[sq] + 5,
        "SDRAM_RESET request %llu cycles after its ACK",
        (unsigned long long)(sim.sdram_request_cycle - sim.ack_end_cycle[sq]));
  configure_pass(sim, 100000, 50000, 300);
  sim.stubs.result_interval = 50;
}

// RESULT_ACK during a replay is checked against the highest index sent
static void test_ack_in_replay(Sim& sim) {
  current_test = "ack in replay";
  sim.stubs.result_interval = 20;
  sim.stubs.pass_results = 200;
  sim.stubs.pass_cycles = 20000;
  start_pass(sim, 1);
  sim.run_until([&] { return sim.result_index_seen.size() >= 60 && !sim.stubs.frame_active; }, 100000);
  sim.model.send(bridge::command(bridge::RESULT_ACK, sim.next_seq(), 10));
  sim.run_until([&] { return sim.stubs.ack == 10; }, 20000);

  // The formatter holds its frames, so the replay stays at the ack point
  sim.stubs.frame_gate = Stubs::GATE_HOLD;
  unsigned replays = sim.stubs.replay_seen;
  expect_ack(sim, bridge::command(bridge::RESUME, sim.next_seq()), 0, "RESUME");
  CHECK(sim.run_until([&] { return sim.stubs.replay_seen == replays + 1; }, 20000), "replay after RESUME");
  uint32_t high = sim.stubs.sent_high;
  CHECK(sim.stubs.sent == 10 && high >= 60, "send point %u after the replay, highest %u", sim.stubs.sent, high);
  auto s = status(sim);
  CHECK(s[4] == high && s[5] == 10, "stop report words 4 and 5 are %u and %u in the replay, expected %u and 10",
        s[4], s[5], high);

  expect_error(sim, bridge::command(bridge::RESULT_ACK, sim.next_seq(), high + 1), bridge::ACK_RANGE,
               "ack beyond the highest index sent, in a replay");
  uint8_t quiet = sim.next_seq();
  sim.model.send(bridge::command(bridge::RESULT_ACK, quiet, high));
  sim.run_until([&] { return sim.stubs.ack == high; }, 20000);
  sim.run_cycles(3000);
  bool answered = false;
  for (auto& f : sim.responses) answered |= f.seq == quiet;
  CHECK(!answered && sim.stubs.ack == high, "ack %u in a replay at send point 10 %s, formatter ack %u", high,
        answered ? "answered" : "silent", sim.stubs.ack);
  CHECK(status(sim)[5] == high, "ack point after the ack in the replay");

  // Results acknowledged in the replay are not sent again
  auto before = sim.result_index_seen;
  sim.stubs.frame_gate = Stubs::GATE_FREE;
  finish_pass(sim);
  bool kept = true;
  for (uint32_t i = 0; i < high; ++i) kept &= sim.result_index_seen[i] == before[i];
  CHECK(kept, "results below %u sent again after their ack", high);
  CHECK(sim.result_index_seen.size() == 200, "all 200 results received (%zu)", sim.result_index_seen.size());

  // A new pass starts from zero
  sim.stubs.pass_results = 100;
  start_pass(sim, 1);
  sim.run_until([&] { return sim.result_index_seen.size() >= 5; }, 100000);
  expect_error(sim, bridge::command(bridge::RESULT_ACK, sim.next_seq(), high), bridge::ACK_RANGE,
               "ack of the pass before in a new pass");
  finish_pass(sim);
  sim.stubs.result_interval = 50;
}

// Every good frame at the transmit port since a mark reaches the host, in order
static void expect_frames_received(Sim& sim, size_t sent_mark, size_t received_mark, const char* what) {
  size_t sent = sim.tx_good.size() - sent_mark, got = sim.received.size() - received_mark;
  CHECK(sent == got, "%s: %zu good frames left the host unit, the host found %zu", what, sent, got);
  size_t first_difference = std::min(sent, got);
  for (size_t i = 0; i < std::min(sent, got); ++i) {
    const CardFrame& a = sim.tx_good[sent_mark + i];
    const CardFrame& b = sim.received[received_mark + i];
    if (a.opcode != b.opcode || a.seq != b.seq || a.arg != b.arg || a.payload != b.payload) {
      first_difference = i;
      break;
    }
  }
  CHECK(first_difference == std::min(sent, got), "%s: frame %zu of %zu differs (opcode 0x%02X sent)", what,
        first_difference, sent, first_difference < sent ? sim.tx_good[sent_mark + first_difference].opcode : 0);
}

// Position of the response with a SEQ among the frames found since a mark
static size_t received_at(Sim& sim, size_t mark, uint8_t opcode, uint8_t seq) {
  for (size_t i = mark; i < sim.received.size(); ++i)
    if (sim.received[i].opcode == opcode && sim.received[i].seq == seq) return i;
  return SIZE_MAX;
}

// Results fill the bridge device and then the transmit FIFO to within a few
// words while the host does not read, in one-record frames. The marks are
// taken when the host has found every frame sent before them.
struct Marks {
  size_t sent = 0, received = 0;
};

static bool fill_transmit_side(Sim& sim, const char* name, Marks& marks) {
  expect_ack(sim, bridge::reg_write(sim.next_seq(), 0x01B, {20}), 0x01B, "HOST_TIMEOUT 20 us");
  configure_pass(sim, 100000, 50000, 300);
  fill_buffer(sim, 1, 6250);
  marks.sent = sim.tx_good.size();
  marks.received = sim.received.size();
  sim.stubs.result_interval = 40;
  sim.stubs.pass_results = 1000;
  sim.stubs.pass_cycles = 400000;
  start_pass(sim, 1);
  sim.model.set_reading(false);
  bool full = sim.run_until([&] { return sim.tx_level() >= 496 && !sim.stubs.frame_active; }, 200000);
  CHECK(full, "%s: transmit FIFO at %u words", name, sim.tx_level());
  return full;
}

// Interface section 3, rule 10: SOFT_RESET and EXT_RESET wait for an open
// RESULTS frame at most HOST_TIMEOUT from the ACK, also for a host that
// takes a word every 3 us and so never lets one word wait HOST_TIMEOUT
static void test_reset_wait_bound(Sim& sim) {
  current_test = "reset wait bound";
  for (bool ext : {true, false}) {
    const char* name = ext ? "EXT_RESET" : "SOFT_RESET";
    uint64_t& request_cycle = ext ? sim.ext_request_cycle : sim.soft_request_cycle;
    Marks marks;
    if (!fill_transmit_side(sim, name, marks)) return;

    // Results gather behind a held formatter, and the frame that starts
    // with the ACK's load carries about 20 of them
    sim.stubs.frame_gate = Stubs::GATE_HOLD;
    sim.run_cycles(800);
    CHECK(!sim.top->pass_freeze && sim.tx_level() < 508, "%s: room for the ACK (%u words queued)", name,
          sim.tx_level());
    unsigned failed = sim.tx_failed_frames;
    uint64_t last_request = request_cycle;
    sim.stubs.frame_gate = Stubs::GATE_AT_LOAD;
    uint8_t sq = sim.next_seq();
    sim.ack_end_cycle.erase(sq);
    sim.model.send(bridge::command(ext ? bridge::EXT_RESET : bridge::SOFT_RESET, sq));
    CHECK(sim.run_until([&] { return sim.ack_end_cycle.count(sq) != 0; }, 50000), "%s: ACK taken", name);
    CHECK(sim.ack_end_frame_open[sq], "%s: RESULTS frame open behind the ACK", name);
    sim.model.set_read_rate(1, 300);
    sim.model.set_reading(true);
    bool requested = sim.run_until([&] { return request_cycle != last_request; }, 20000);
    CHECK(requested, "%s: no reset request within 200 us of the ACK", name);
    CHECK(sim.request_frame_open && sim.request_timeout_cycles == 2000 && sim.request_since_ack >= 2000 &&
              sim.request_since_ack <= 2004 && request_cycle == sim.ack_end_cycle[sq] + sim.request_since_ack,
          "%s: request %llu cycles after the ACK, frame %s, host timeout %llu cycles", name,
          (unsigned long long)sim.request_since_ack, sim.request_frame_open ? "open" : "closed",
          (unsigned long long)sim.request_timeout_cycles);
    CHECK(sim.request_stall_cycles < 2000, "%s: a word waited %llu cycles at the port, the host was not slow enough",
          name, (unsigned long long)sim.request_stall_cycles);
    std::printf("%s: request %llu cycles after the ACK with the frame open, no word waited more than %llu cycles\n", name,
                (unsigned long long)sim.request_since_ack, (unsigned long long)sim.request_stall_cycles);
    sim.stubs.frame_gate = Stubs::GATE_FREE;
    sim.run_cycles(500);
    sim.model.set_read_rate(0, 0);

    if (ext) {
      // The frame goes on after the ext reset and is whole
      sim.run_until([&] { return !sim.stubs.frame_active; }, 50000);
      CHECK(sim.tx_failed_frames == failed, "%s: open frame completed whole", name);
      ack_all(sim);
      finish_pass(sim);
      CHECK(sim.result_index_seen.size() == 1000, "%s: all 1000 results received (%zu)", name,
            sim.result_index_seen.size());
      expect_ack(sim, bridge::reg_write(sim.next_seq(), 0x01B, {1000}), 0x01B, "HOST_TIMEOUT back");
    } else {
      // The core reset cuts the frame, which is completed with a failing
      // check, and every frame before it arrives whole
      sim.run_cycles(3000);
      CHECK(sim.tx_failed_frames == failed + 1 && sim.tx_frame.empty(), "%s: cut frame completed with a failing "
            "check (%u)", name, sim.tx_failed_frames - failed);
      expect_frames_received(sim, marks.sent, marks.received, name);
      CHECK(received_at(sim, marks.received, bridge::CARD_ACK, sq) != SIZE_MAX, "%s: ACK received", name);
      auto s = status(sim);
      CHECK(s[0] == 0 && s[8] >> 16 == 0 && read_reg(sim, 0x01B) == 1000, "%s: IDLE, registers back (0x%X 0x%X)",
            name, s[0], s[8]);
      sim.results.clear();
      sim.result_index_seen.clear();
    }
  }
  configure_pass(sim, 100000, 50000, 300);
  sim.stubs.result_interval = 50;
}

// Interface section 3, rules 7 and 10: SOFT_RESET loses no word. The frames
// queued at the core reset, the ACK among them, reach a host that reads
// slowly, and commands queued behind SOFT_RESET are answered after it
static void test_soft_reset_slow_host(Sim& sim) {
  current_test = "soft reset, slow host";
  expect_ack(sim, bridge::reg_write(sim.next_seq(), 0x014, {77}), 0x014, "XDROP 77");
  Marks marks;
  if (!fill_transmit_side(sim, "SOFT_RESET", marks)) return;
  sim.stubs.frame_gate = Stubs::GATE_HOLD;
  size_t received_mark = marks.received;
  unsigned failed = sim.tx_failed_frames;
  uint64_t bad = sim.model.bad_card_frames();
  unsigned resets = sim.stubs.host_resets;

  uint8_t sq = sim.next_seq();
  sim.model.send(bridge::command(bridge::SOFT_RESET, sq));
  uint8_t read_seq = sim.next_seq();
  sim.model.send(bridge::reg_read(read_seq, 0x014, 1));
  uint8_t status_seq = sim.next_seq();
  sim.model.send(bridge::command(bridge::STATUS, status_seq, 0x5EED));
  CHECK(sim.run_until([&] { return sim.stubs.host_resets == resets + 1; }, 20000), "core reset after SOFT_RESET");
  CHECK(sim.tx_level_at_reset >= 480, "%u words in the transmit FIFO at the core reset", sim.tx_level_at_reset);
  CHECK(received_at(sim, received_mark, bridge::CARD_ACK, sq) == SIZE_MAX, "ACK read before the core reset");

  // Four words every 1 us
  sim.stubs.frame_gate = Stubs::GATE_FREE;
  sim.model.set_read_rate(4, 100);
  sim.model.set_reading(true);
  bool answered = sim.run_until([&] { return received_at(sim, received_mark, bridge::CARD_STOP_REPORT,
                                                         status_seq) != SIZE_MAX; }, 200000);
  CHECK(answered, "STATUS queued behind SOFT_RESET not answered");
  sim.model.set_read_rate(0, 0);
  sim.run_cycles(2000);

  size_t ack_at = received_at(sim, received_mark, bridge::CARD_ACK, sq);
  size_t read_at = received_at(sim, received_mark, bridge::CARD_REG_DATA, read_seq);
  size_t status_at = received_at(sim, received_mark, bridge::CARD_STOP_REPORT, status_seq);
  CHECK(ack_at != SIZE_MAX && read_at != SIZE_MAX && status_at != SIZE_MAX && ack_at < read_at && read_at < status_at,
        "ACK, REG_READ and STATUS at %lld, %lld and %lld of the frames found", (long long)ack_at,
        (long long)read_at, (long long)status_at);
  if (read_at != SIZE_MAX)
    CHECK(sim.received[read_at].payload == Words{20}, "XDROP read behind SOFT_RESET is not the reset value");
  if (status_at != SIZE_MAX) {
    const Words& s = sim.received[status_at].payload;
    CHECK(s.size() == 16 && s[0] == 0 && s[8] >> 16 == 0, "stop report behind SOFT_RESET not IDLE with pass count 0");
  }
  expect_frames_received(sim, marks.sent, marks.received, "SOFT_RESET");
  std::printf("SOFT_RESET with a slow host: %u words queued at the core reset, %zu frames found in order\n",
              sim.tx_level_at_reset, sim.received.size() - marks.received);
  CHECK(sim.tx_failed_frames == failed && sim.model.bad_card_frames() == bad,
        "%u frames sent with a failing check, %llu found so", sim.tx_failed_frames - failed,
        (unsigned long long)(sim.model.bad_card_frames() - bad));
  sim.responses.clear();
  sim.results.clear();
  sim.result_index_seen.clear();
  configure_pass(sim, 100000, 50000, 300);
  sim.stubs.result_interval = 50;
}

// Interface section 5: the pass count wraps at 2^16. It is set to 2^16 - 2
// through the simulator rather than by 65,534 passes.
static void test_pass_count_wrap(Sim& sim) {
  current_test = "pass count wrap";
  configure_pass(sim, 100000, 50000, 300);
  fill_buffer(sim, 1, 6250);
  sim.stubs.pass_results = 3;
  sim.stubs.pass_cycles = 2000;
  sim.top->rootp->tb_host_top__DOT__host__DOT__pass_count = 0xFFFE;
  sim.top->eval();
  sim.passes = 0xFFFE;
  for (uint32_t expected : {0xFFFFu, 0x0000u, 0x0001u}) {
    uint32_t word = start_pass(sim, 1);
    CHECK(word >> 16 == expected, "PASS_START ACK carries pass count 0x%04X, expected 0x%04X", word >> 16, expected);
    CHECK(status(sim)[8] >> 16 == expected, "stop report word 8 with pass count 0x%04X", expected);
    finish_pass(sim);
  }
  sim.stubs.pass_results = 100;
}

// Interface section 3, rule 11, and section 6: SLOT_STATUS bit 0 is the
// loader's flag, which a STORE_WRITE that shares a store word with the
// slot clears, while the failed bit, select and LENGTH stay
static void test_slot_status_overlap(Sim& sim) {
  current_test = "slot status after a store write";
  expect_ack(sim, bridge::slot_load(sim.next_seq(), 7, 100, 50, 100, 149), 7, "slot 7, store words 6 to 9");
  expect_ack(sim, bridge::slot_load(sim.next_seq(), 8, 300, 20, 300, 319), 8, "slot 8, store words 18 to 19");
  sim.stubs.fail_build = true;
  expect_ack(sim, bridge::slot_load(sim.next_seq(), 9, 100, 60, 100, 159), 9, "slot 9 fails its build");
  sim.stubs.fail_build = false;
  const uint32_t loaded7 = 1u | 7u << 4 | 50u << 16, loaded8 = 1u | 0u << 4 | 20u << 16,
                 failed9 = 2u | 1u << 4 | 60u << 16;
  auto slots = read_regs(sim, 0x047, 3);
  CHECK(slots == (std::vector<uint32_t>{loaded7, loaded8, failed9}), "SLOT_STATUS[7..9] = 0x%08X 0x%08X 0x%08X",
        slots[0], slots[1], slots[2]);

  expect_ack(sim, bridge::store_write(sim.next_seq(), 160, pattern(3, 1)), 160, "store word 10");
  slots = read_regs(sim, 0x047, 3);
  CHECK(slots == (std::vector<uint32_t>{loaded7, loaded8, failed9}),
        "SLOT_STATUS[7..9] = 0x%08X 0x%08X 0x%08X after a store write beside them", slots[0], slots[1], slots[2]);

  // Word 9 holds bases 144 to 159, which slot 7 ends short of
  expect_ack(sim, bridge::store_write(sim.next_seq(), 144, pattern(4, 1)), 144, "store word 9");
  slots = read_regs(sim, 0x047, 3);
  CHECK(slots == (std::vector<uint32_t>{loaded7 & ~1u, loaded8, failed9}),
        "SLOT_STATUS[7..9] = 0x%08X 0x%08X 0x%08X after a store write over slots 7 and 9", slots[0], slots[1],
        slots[2]);

  expect_ack(sim, bridge::slot_load(sim.next_seq(), 7, 100, 50, 100, 149), 7, "slot 7 again");
  CHECK(read_reg(sim, 0x047) == loaded7, "SLOT_STATUS[7] after its new build");
}

// The ACK of BRIDGE_RESET waits behind a backlog and still reaches the host
static void test_reset_ack_order(Sim& sim) {
  current_test = "reset ack order";
  sim.stubs.result_interval = 2;
  sim.stubs.pass_cycles = 200000;
  sim.stubs.pass_results = 360;
  start_pass(sim, 1);
  sim.model.set_reading(false);
  sim.run_until([&] { return sim.stubs.sent == 360; }, 100000);
  CHECK(sim.tx_level() >= 256, "%u words queued in the transmit FIFO", sim.tx_level());

  unsigned resets = sim.bridge_resets;
  uint8_t sq = sim.next_seq();
  sim.ack_end_cycle.erase(sq);
  sim.model.send(bridge::command(bridge::BRIDGE_RESET, sq));
  CHECK(sim.run_until([&] { return sim.ack_end_cycle.count(sq) != 0; }, 50000), "ACK taken by the FIFO");
  uint64_t ack_end = sim.ack_end_cycle[sq];
  sim.run_cycles(3000);
  CHECK(sim.bridge_resets == resets, "no bridge reset while the ACK is queued");
  sim.model.set_reading(true);
  CardFrame r;
  CHECK(sim.await(sq, r, 20000) && r.opcode == bridge::CARD_ACK, "ACK of BRIDGE_RESET reached the host");
  CHECK(sim.run_until([&] { return sim.bridge_resets == resets + 1; }, 110000), "bridge reset after the wait");
  // The pulse is seen one cycle after the edge that sets it
  CHECK(sim.bridge_request_cycle == ack_end + 100001, "request %llu cycles after the ACK left the port",
        (unsigned long long)(sim.bridge_request_cycle - ack_end));
  sim.run_until([&] { return sim.wd == Sim::WD_RUN; }, 3000000);
  CHECK(status(sim)[0] == (2u | 3u << 8), "FROZEN with BRIDGE_RESET");
  ack_all(sim);
  expect_ack(sim, bridge::command(bridge::RESUME, sim.next_seq()), 0, "RESUME");
  finish_pass(sim);
  CHECK(sim.result_index_seen.size() == 360, "all 360 results received (%zu)", sim.result_index_seen.size());
  sim.stubs.result_interval = 50;
}

// Interface section 5 and section 3, rule 7: a core reset keeps an abort
// that only the parser saw, and a chunk-write frame cut by a core reset
// leaves the next frame to commit with the flag clear
static void test_core_reset_chunks(Sim& sim) {
  current_test = "core reset in chunk writes";
  CardFrame r;

  // Payload arrives in an SDRAM reset, so no word reaches the SDRAM unit
  uint32_t committed = sim.stubs.committed[0];
  uint8_t s1 = sim.next_seq();
  Words frame = bridge::chunk_write(s1, 0, committed, pattern(61, 16));
  sim.model.send(Words(frame.begin(), frame.begin() + 3));
  sim.run_until([&] { return sim.parser_state() == P_PAYLOAD; }, 20000);
  sim.stubs.sdram_reset_cycles = 40;
  sim.run_cycles(2);
  sim.model.send(Words(frame.begin() + 3, frame.end()));
  CHECK(sim.await(s1, r) && r.opcode == bridge::CARD_ERROR && r.arg == bridge::SDRAM_RESET_ERROR,
        "frame cut before its first word answered SDRAM_RESET");
  CHECK(!sim.stubs.sdram_abort && sim.stubs.committed[0] == committed, "SDRAM unit saw no word of the cut frame");
  expect_ack(sim, bridge::command(bridge::SOFT_RESET, sim.next_seq()), 0, "SOFT_RESET");
  sim.run_cycles(400);
  CHECK((read_reg(sim, 0x088) & 1) != 0, "abort flag in COUNTERS after SOFT_RESET");
  CHECK((status(sim)[8] & 1) != 0, "abort flag in the first stop report after SOFT_RESET");
  CHECK((status(sim)[8] & 1) == 0, "abort flag clear once reported");

  // A core reset of another cause cuts a frame after 20 of its words
  committed = sim.stubs.committed[0];
  frame = bridge::chunk_write(sim.next_seq(), 0, committed, pattern(62, 64));
  sim.model.send(Words(frame.begin(), frame.begin() + 23));
  sim.run_until([&] { return sim.stubs.since_mark >= 10; }, 20000);
  sim.stubs.host_reset_cycles = sim.stubs.core_reset_cycles = sim.stubs.ext_reset_cycles = 256;
  sim.run_cycles(600);
  expect_ack(sim, bridge::chunk_write(sim.next_seq(), 0, committed, pattern(63, 64)), committed,
             "frame at the committed count after the core reset");
  auto st = status(sim);
  CHECK(st[6] == committed + 64 && (st[8] & 1) == 0, "count %u, flag %u after the core reset, expected %u and 0",
        st[6], st[8] & 1, committed + 64);
}

// Section 3, rule 8: every card frame is whole
static void test_frames_whole(Sim& sim) {
  current_test = "frames whole";
  CHECK(sim.model.bad_card_frames() == sim.tx_failed_frames,
        "%llu card frames failed their check, %u were sent so", (unsigned long long)sim.model.bad_card_frames(),
        sim.tx_failed_frames);
  CHECK(sim.tx_frames > 0 && sim.tx_frame.empty(), "%u frames checked at the transmit port", sim.tx_frames);
  CHECK(sim.model.protocol_errors() == 0, "%llu bus protocol errors", (unsigned long long)sim.model.protocol_errors());
  for (auto& e : sim.model.errors()) std::printf("  %s\n", e.c_str());
}

// ----------------------------------------------------------------------------
// Main
// ----------------------------------------------------------------------------
int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  bridge::Config config;
  config.seed = 11;
  config.post_reset_stop_ps = 5'000'000;
  bool plant_flip = false;
  for (int i = 1; i < argc; ++i) {
    if (!std::strcmp(argv[i], "--seed") && i + 1 < argc) config.seed = std::strtoull(argv[++i], nullptr, 0);
    if (!std::strcmp(argv[i], "--flip-card-word")) plant_flip = true;
  }
  Sim sim(config);
  if (plant_flip) sim.model.flip_card_word(0x00000100);

  test_first_cycle_after_power_on(sim);
  test_registers(sim);
  test_bad_check(sim);
  test_framing(sim);
  test_chunks(sim);
  test_store_and_slots(sim);
  test_pass(sim);
  test_abort(sim);
  test_host_timeout(sim);
  test_dead_host(sim);
  test_bridge_loss(sim);
  test_domain_resets(sim);
  test_chunk_restart(sim);
  test_byte_error_in_frame(sim);
  test_stop_report(sim);
  test_resume_rules(sim);
  test_reset_during_results(sim);
  test_reset_ack_order(sim);
  test_ack_in_replay(sim);
  test_reset_wait_bound(sim);
  test_soft_reset_slow_host(sim);
  test_pass_count_wrap(sim);
  test_slot_status_overlap(sim);
  test_core_reset_chunks(sim);
  test_frames_whole(sim);

  std::printf("tb_host: %d checks, %d failures, %llu core cycles, %llu bridge cycles, %u bridge resets\n",
              checks, failures, (unsigned long long)sim.core_cycle, (unsigned long long)sim.model.cycles(),
              sim.bridge_resets);
  return failures == 0 ? 0 : 1;
}
