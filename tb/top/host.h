// ============================================================================
// host.h    Host protocol, result bookkeeping and pass control
// ============================================================================
#pragma once

#include <array>
#include <cstdint>
#include <deque>
#include <functional>
#include <map>
#include <set>
#include <string>
#include <tuple>
#include <vector>

#include "alz/model.hpp"
#include "bench.h"
#include "bridge_model.h"

namespace tbtop {

using bridge::CardFrame;
using bridge::Words;

constexpr uint64_t kUs = 1'000'000;   // picoseconds
constexpr uint64_t kMs = 1'000'000'000;

// ----------------------------------------------------------------------------
// Register map
// ----------------------------------------------------------------------------
enum Register : uint32_t {
  REG_ID = 0x000, REG_STATE = 0x001, REG_WINDOW = 0x010, REG_THRESHOLD = 0x011,
  REG_REWARD = 0x012, REG_PENALTY = 0x013, REG_XDROP = 0x014, REG_REPORT_MIN = 0x015,
  REG_GUARD = 0x016, REG_CHUNK_LEN = 0x017, REG_MIDPOINT = 0x018, REG_REPORT_LO = 0x019,
  REG_REPORT_HI = 0x01A, REG_HOST_TIMEOUT = 0x01B, REG_GAP_TIMEOUT = 0x01C,
  REG_LANE0_END = 0x020, REG_LANE1_START = 0x021, REG_SLOT_STATUS = 0x040,
  REG_COUNTERS = 0x080, REG_STALLS = 0x090, REG_FAULTS = 0x094, REG_ABANDONED = 0x095,
  REG_CHECK_ERRORS = 0x096
};

constexpr uint32_t kCardId = 0xA1B50100;
constexpr uint32_t kAbortClearKey = 0xA5C10000;   // STATUS ARG with the ticket in bits 7:0

enum State : uint32_t { IDLE = 0, RUNNING = 1, FROZEN = 2, DONE = 3, ABORTED = 4 };
enum Reason : uint32_t { NONE = 0, BRIDGE_LOST = 1, HOST_TIMEOUT = 2, BRIDGE_RESET = 3, SDRAM_RESET_STOP = 4 };

const char* opcode_name(uint8_t opcode);

// ----------------------------------------------------------------------------
// Stop and pass report
// ----------------------------------------------------------------------------
struct StopReport {
  bool valid = false;
  std::array<uint32_t, 16> words{};

  uint32_t state() const { return words[0] & 0xF; }
  uint32_t reason() const { return words[0] >> 8 & 0xF; }
  uint32_t lane_position(int lane) const { return words[1 + lane]; }
  uint32_t held() const { return words[3]; }
  uint32_t sent() const { return words[4]; }
  uint32_t ack_point() const { return words[5]; }
  uint32_t committed(int buffer) const { return words[6 + buffer]; }
  bool     chunk_aborted() const { return words[8] & 1; }
  bool     fault_seen() const { return words[8] >> 1 & 1; }
  uint32_t abort_ticket() const { return words[8] >> 8 & 0xFF; }
  uint32_t freeze_cycles() const { return words[9]; }
  uint32_t seeds(int lane) const { return words[10 + lane]; }
  uint32_t extensions() const { return words[12]; }
  uint32_t dropped() const { return words[13]; }
  uint32_t reported() const { return words[14]; }
  uint32_t framing_errors() const { return words[15]; }
  uint32_t pass_count() const { return words[8] >> 16; }
  std::string describe() const;
};

// ----------------------------------------------------------------------------
// Results of one pass
// ----------------------------------------------------------------------------
struct Record {
  uint32_t index = 0;
  alz::Pair pair;
  std::array<uint32_t, 4> words{};
};

class ResultLog {
 public:
  void begin_pass();
  void take(const uint32_t* words, uint64_t now_ps);
  void resume_from(uint32_t ack_point);
  void cancel_resume();

  uint32_t received() const { return uint32_t(records_.size()); }
  uint32_t expected_next() const { return expected_next_; }
  uint64_t replayed() const { return replayed_; }
  uint64_t replay_due() const { return replay_due_; }
  uint64_t frames() const { return frames_; }
  std::vector<alz::Pair> pairs() const;
  const std::map<uint32_t, Record>& records() const { return records_; }

 private:
  std::map<uint32_t, Record> records_;
  std::map<std::tuple<uint32_t, uint32_t, uint32_t, uint32_t>, uint32_t> by_pair_;
  uint32_t expected_next_ = 0;
  uint32_t ack_floor_ = 0;
  uint64_t replayed_ = 0;
  uint64_t replay_due_ = 0;   // received results above the ack point at each RESUME
  uint32_t saved_next_ = 0;
  uint64_t saved_due_ = 0;
  uint32_t saved_floor_ = 0;
  uint64_t frames_ = 0;
  bool     planted_done_ = false;

  friend class Host;
};

// ----------------------------------------------------------------------------
// Host
// ----------------------------------------------------------------------------
struct ChunkStream {
  bool     active = false;
  uint32_t buffer = 0;
  std::vector<uint32_t> words;
  uint32_t frame_words = 256;
  unsigned window = 2;
  uint32_t next_offset = 0;         // first word not yet sent
  uint32_t committed = 0;           // words acknowledged
  std::deque<std::pair<uint8_t, uint32_t>> in_flight;   // seq, length
  unsigned errors = 0;
  uint32_t last_error = 0;
  std::vector<uint32_t> error_codes;
  bool     halt_on_error = true;
};

class Host {
 public:
  explicit Host(Bench& bench);

  Bench& bench() { return bench_; }
  bridge::Model& device() { return device_; }

  // Time
  void advance();
  void wait(uint64_t duration_ps);
  bool wait_until(const std::function<bool()>& done, uint64_t timeout_ps, const char* what);

  // Frames
  uint8_t   next_seq();
  uint8_t   send(const Words& frame);
  CardFrame answer(uint8_t seq, uint64_t timeout_ps, const char* what);
  bool      answered(uint8_t seq) const { return answers_.count(seq) > 0; }
  CardFrame call(const Words& frame, const char* what, uint64_t timeout_ps = 0);
  bool      expect_ack(const Words& frame, const char* what);
  bool      expect_error(const Words& frame, uint32_t code, const char* what);
  void      forget_outstanding();
  void      restart();
  unsigned  stale() const { return stale_; }
  bool      late_answer(uint8_t seq, CardFrame& frame) const;
  uint32_t  results_before_answer(uint8_t seq) const;
  void      inject(CardFrame frame) { take_frame(frame); }
  void      check_quiet(uint64_t duration_ps, const char* what);

  // Commands
  bool       wait_ready(uint64_t timeout_ps, bool power_on_rules = false);
  bool       write_regs(uint32_t address, const std::vector<uint32_t>& values, const char* what);
  std::vector<uint32_t> read_regs(uint32_t address, uint32_t count, const char* what);
  uint32_t   read_reg(uint32_t address, const char* what);
  StopReport status(const char* what);
  StopReport counters(const char* what);

  // Case loading
  bool load_registers(const alz::Registers& regs);
  bool load_store(const alz::Case& search_case, uint32_t frame_words);
  bool load_slots(const alz::Case& search_case);
  void start_chunk(uint32_t buffer, const std::vector<uint8_t>& chunk, uint32_t frame_words,
                   unsigned window, uint32_t from_offset = 0);
  // The committed count is read from COUNTERS rather than STATUS when asked,
  // so that the chunk write abort flag is left as it stands
  bool finish_chunk(uint64_t timeout_ps, bool by_counters = false);
  ChunkStream& chunk_stream() { return stream_; }

  // Pass
  bool start_pass(uint32_t buffer);
  uint8_t send_pass_start(uint32_t buffer);
  unsigned passes_begun() const { return passes_begun_; }
  const ResultLog& previous_results() const { return previous_; }
  bool previous_reported() const { return previous_reported_; }
  bool wait_pass_report(uint64_t timeout_ps);
  void ack(uint32_t count);
  bool ack_all(const char* what);
  bool resume(const char* what);
  bool resume_at(uint32_t ack_point, const char* what);
  const StopReport& pass_report() const { return pass_report_; }
  ResultLog& results() { return results_; }

  // Called after every time slot, for observations that a test keeps itself
  std::function<void()> watcher;

  // Acknowledgement policy
  bool     auto_ack = true;
  uint64_t ack_interval_ps = 20 * kUs;
  uint32_t ack_batch = 256;

  // Frames nobody asked for
  unsigned unexpected() const { return unexpected_; }
  std::vector<CardFrame>& stray_errors() { return stray_errors_; }

  // Card frames with a bad check that a test has accounted for itself
  void excuse_bad_frames(uint64_t count) { excused_bad_frames_ += count; }
  // Card words that the host discarded while it dropped such a frame
  void excuse_discarded_words(uint64_t count) { excused_discarded_ += count; }

  void end_checks(const char* what);

 private:
  void pump();
  void take_frame(CardFrame& frame);
  void check_reset_rule(uint8_t seq, const CardFrame& frame, const char* what);
  void service_stream();
  void maybe_ack();
  void begin_new_pass();

  Bench&          bench_;
  bridge::Model&  device_;
  uint8_t         seq_ = 0;
  std::map<uint8_t, uint8_t>   outstanding_;   // seq, opcode
  std::map<uint8_t, CardFrame> answers_;
  std::map<uint8_t, uint32_t>  sent_headers_;
  std::set<uint8_t>            silent_;        // RESULT_ACK, answered only on error
  std::set<uint8_t>            forgotten_;     // sent before a restart or bridge reset
  std::map<uint8_t, CardFrame> late_;          // answers to forgotten commands
  std::map<uint8_t, uint32_t>  results_before_;   // results received ahead of each answer
  unsigned        stale_ = 0;
  unsigned        missed_ = 0;   // answers timed out in a row
  uint64_t        power_on_errors_ = 0;   // bridge bus errors before the card was ready
  uint64_t        excused_bad_frames_ = 0;
  uint64_t        excused_discarded_ = 0;
  std::vector<CardFrame>       stray_errors_;
  unsigned        unexpected_ = 0;

  ResultLog       results_;
  StopReport      pass_report_;
  unsigned        pass_reports_ = 0;

  // A PASS_START sent with send_pass_start opens a new result log at its ACK
  bool            pass_start_waiting_ = false;
  uint8_t         pass_start_seq_ = 0;
  unsigned        passes_begun_ = 0;
  ResultLog       previous_;
  bool            previous_reported_ = false;

  uint32_t        acked_ = 0;
  uint64_t        last_ack_ps_ = 0;
  uint64_t        last_pump_frames_ = 0;

  ChunkStream     stream_;

  uint32_t        abort_ticket_ = 0;   // returned by the next STATUS
};

// ----------------------------------------------------------------------------
// Helpers
// ----------------------------------------------------------------------------
std::vector<uint32_t> pack_bases(const std::vector<uint8_t>& bases, size_t first, size_t count);
bool compare_pairs(const std::vector<alz::Pair>& expected, const std::vector<alz::Pair>& got,
                   const char* what);

}  // namespace tbtop
