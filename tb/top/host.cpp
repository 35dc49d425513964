// ============================================================================
// host.cpp    Host protocol, result bookkeeping and pass control
// ============================================================================
#include "host.h"

#include <algorithm>
#include <cstdarg>
#include <cstdio>
#include <cstring>
#include <stdexcept>

#include "checks.h"

namespace tbtop {

// ----------------------------------------------------------------------------
// Failures
// ----------------------------------------------------------------------------
Checks& checks() {
  static Checks instance;
  return instance;
}

Planted& planted() {
  static Planted instance;
  return instance;
}

void Checks::fail(const char* file, int line, const char* format, ...) {
  ++failures;
  const char* base = std::strrchr(file, '/');
  std::printf("FAIL [%s] %s:%d at %.3f us: ", test.c_str(), base ? base + 1 : file, line, double(now_ps) / 1e6);
  va_list args;
  va_start(args, format);
  std::vprintf(format, args);
  va_end(args);
  std::printf("\n");
  std::fflush(stdout);
}

const char* opcode_name(uint8_t opcode) {
  switch (opcode) {
    case bridge::REG_WRITE: return "REG_WRITE";
    case bridge::REG_READ: return "REG_READ";
    case bridge::STORE_WRITE: return "STORE_WRITE";
    case bridge::SLOT_LOAD: return "SLOT_LOAD";
    case bridge::SLOT_MASK: return "SLOT_MASK";
    case bridge::CHUNK_WRITE: return "CHUNK_WRITE";
    case bridge::PASS_START: return "PASS_START";
    case bridge::RESULT_ACK: return "RESULT_ACK";
    case bridge::RESUME: return "RESUME";
    case bridge::ABORT: return "ABORT";
    case bridge::STATUS: return "STATUS";
    case bridge::SOFT_RESET: return "SOFT_RESET";
    case bridge::EXT_RESET: return "EXT_RESET";
    case bridge::SDRAM_RESET: return "SDRAM_RESET";
    case bridge::BRIDGE_RESET: return "BRIDGE_RESET";
    case bridge::CARD_ACK: return "ACK";
    case bridge::CARD_REG_DATA: return "REG_DATA";
    case bridge::CARD_RESULTS: return "RESULTS";
    case bridge::CARD_STOP_REPORT: return "STOP_REPORT";
    case bridge::CARD_PASS_REPORT: return "PASS_REPORT";
    case bridge::CARD_ERROR: return "ERROR";
    case 0: return "nothing";
    default: return "unknown";
  }
}

std::string StopReport::describe() const {
  char text[400];
  std::snprintf(text, sizeof text,
                "state %u reason %u lanes %u/%u held %u sent %u ack %u committed %u/%u flags %u freeze %u "
                "seeds %u/%u ext %u dropped %u reported %u framing %u",
                state(), reason(), words[1], words[2], held(), sent(), ack_point(), words[6], words[7], words[8],
                words[9], words[10], words[11], words[12], words[13], words[14], words[15]);
  return text;
}

// ----------------------------------------------------------------------------
// Result log
// ----------------------------------------------------------------------------
void ResultLog::begin_pass() {
  records_.clear();
  by_pair_.clear();
  expected_next_ = 0;
  ack_floor_ = 0;
  replayed_ = 0;
  replay_due_ = 0;
  frames_ = 0;
}

// A RESUME that is refused leaves the expectation as it was
void ResultLog::cancel_resume() {
  expected_next_ = saved_next_;
  replay_due_ = saved_due_;
  ack_floor_ = saved_floor_;
}

void ResultLog::resume_from(uint32_t ack_point) {
  saved_next_ = expected_next_;
  saved_due_ = replay_due_;
  saved_floor_ = ack_floor_;
  if (records_.size() > ack_point) replay_due_ += records_.size() - ack_point;
  expected_next_ = ack_point;
  ack_floor_ = ack_point;
}

void ResultLog::take(const uint32_t* words, uint64_t) {
  Record record;
  std::copy(words, words + 4, record.words.begin());

  // Planted faults act on the second new record of a pass
  if (!planted_done_ && records_.size() == 1 && words[0] == 1) {
    Planted& plant = planted();
    if (plant.result_word) record.words[1] ^= 0x10;
    if (plant.duplicate) std::copy(records_.begin()->second.words.begin() + 1,
                                   records_.begin()->second.words.end(), record.words.begin() + 1);
    if (plant.result_word || plant.duplicate || plant.drop_result) planted_done_ = true;
    if (plant.drop_result) return;
  }

  const std::array<uint32_t, 4>& w = record.words;
  record.index = w[0];
  record.pair.lane = w[1] >> 31;
  record.pair.ds = w[1] & 0x7FFFFFF;
  record.pair.qs = w[2] & 0x1FFF;
  record.pair.length = w[2] >> 16 & 0x3FFF;
  record.pair.score = w[3] & 0x1FFFF;
  EXPECT((w[1] & 0x78000000u) == 0 && (w[2] & 0xC000E000u) == 0 && (w[3] >> 17) == 0,
         "result %u has unused bits set: %08X %08X %08X", record.index, w[1], w[2], w[3]);
  EXPECT(record.pair.length >= 11 && record.pair.length <= 8192, "result %u has length %u", record.index,
         record.pair.length);

  EXPECT(record.index == expected_next_, "result index %u out of order, expected %u", record.index,
         expected_next_);
  expected_next_ = record.index + 1;

  auto old = records_.find(record.index);
  if (old != records_.end()) {
    if (planted().replay_word) {
      planted().replay_word = false;
      record.words[3] ^= 1;
    }
    ++replayed_;
    EXPECT(record.index >= ack_floor_, "result %u replayed although acknowledged (ack point %u)", record.index,
           ack_floor_);
    EXPECT(old->second.words == record.words, "result %u replayed with different contents", record.index);
    return;
  }
  EXPECT(record.index == records_.size(), "result index %u skips ahead of %zu received", record.index,
         records_.size());

  auto key = std::make_tuple(record.pair.ds, record.pair.qs, record.pair.length, record.pair.score);
  auto twin = by_pair_.find(key);
  EXPECT(twin == by_pair_.end(), "pair ds %u qs %u length %u score %u reported twice, indices %u and %u",
         record.pair.ds, record.pair.qs, record.pair.length, record.pair.score,
         twin == by_pair_.end() ? 0 : twin->second, record.index);
  by_pair_.emplace(key, record.index);
  records_.emplace(record.index, record);
}

std::vector<alz::Pair> ResultLog::pairs() const {
  std::vector<alz::Pair> pairs;
  for (const auto& entry : records_) pairs.push_back(entry.second.pair);
  std::sort(pairs.begin(), pairs.end());
  return pairs;
}

// ----------------------------------------------------------------------------
// Host frames
// ----------------------------------------------------------------------------
Host::Host(Bench& bench) : bench_(bench), device_(bench.device()) {}

void Host::advance() {
  bench_.advance();
  if (watcher) watcher();
  pump();
}

void Host::wait(uint64_t duration_ps) {
  uint64_t end = bench_.now() + duration_ps;
  while (bench_.now() < end) advance();
}

bool Host::wait_until(const std::function<bool()>& done, uint64_t timeout_ps, const char* what) {
  uint64_t end = bench_.now() + timeout_ps;
  while (!done()) {
    if (bench_.now() >= end) {
      EXPECT(false, "timed out after %.1f us waiting for %s", double(timeout_ps) / 1e6, what);
      return false;
    }
    advance();
  }
  return true;
}

uint8_t Host::next_seq() {
  seq_ = uint8_t(seq_ + 1);
  silent_.erase(seq_);
  forgotten_.erase(seq_);
  late_.erase(seq_);
  return seq_;
}

uint8_t Host::send(const Words& frame) {
  uint8_t seq = uint8_t(frame[0]);
  uint8_t opcode = uint8_t(frame[0] >> 8);
  outstanding_[seq] = opcode;
  sent_headers_[seq] = frame[0];
  answers_.erase(seq);
  device_.send(frame);
  return seq;
}

void Host::pump() {
  if (device_.frames_waiting() > 0) {
    CardFrame frame;
    while (device_.pop_frame(frame)) take_frame(frame);
  }
  if (stream_.active) service_stream();
  if (auto_ack) maybe_ack();
}

void Host::take_frame(CardFrame& frame) {
  switch (frame.opcode) {
    case bridge::CARD_RESULTS: {
      size_t records = frame.payload.size() / 4;
      EXPECT(frame.payload.size() % 4 == 0 && records >= 1 && records <= 64, "RESULTS frame with %zu words",
             frame.payload.size());
      results_.frames_++;
      for (size_t i = 0; i < records; ++i) results_.take(&frame.payload[4 * i], bench_.now());
      return;
    }
    case bridge::CARD_PASS_REPORT:
      EXPECT(frame.payload.size() == 16, "PASS_REPORT with %zu words", frame.payload.size());
      EXPECT(!pass_report_.valid, "second PASS_REPORT for one pass");
      pass_report_.valid = true;
      for (size_t i = 0; i < 16 && i < frame.payload.size(); ++i) pass_report_.words[i] = frame.payload[i];
      ++pass_reports_;
      return;
    case bridge::CARD_ACK:
    case bridge::CARD_REG_DATA:
    case bridge::CARD_STOP_REPORT:
    case bridge::CARD_ERROR: {
      auto pending = outstanding_.find(frame.seq);
      if (pending == outstanding_.end() && forgotten_.count(frame.seq)) {
        ++stale_;
        forgotten_.erase(frame.seq);
        late_[frame.seq] = frame;
        std::printf("stale %s seq %u code %u dropped\n", opcode_name(frame.opcode), frame.seq, frame.arg);
        return;
      }
      if (pending == outstanding_.end()) {
        ++unexpected_;
        if (frame.opcode == bridge::CARD_ERROR) stray_errors_.push_back(frame);
        EXPECT(false, "%s frame with seq %u answers no command (arg %u)", opcode_name(frame.opcode), frame.seq,
               frame.arg);
        return;
      }
      if (silent_.count(frame.seq)) {
        EXPECT(false, "RESULT_ACK seq %u answered with %s code %u", frame.seq, opcode_name(frame.opcode),
               frame.arg);
        silent_.erase(frame.seq);
      }
      outstanding_.erase(pending);
      results_before_[frame.seq] = results_.received();
      if (pass_start_waiting_ && frame.seq == pass_start_seq_) {
        pass_start_waiting_ = false;
        if (frame.opcode == bridge::CARD_ACK) begin_new_pass();
      }
      answers_[frame.seq] = frame;
      return;
    }
    default:
      ++unexpected_;
      EXPECT(false, "card frame with unknown opcode 0x%02X", frame.opcode);
  }
}

CardFrame Host::answer(uint8_t seq, uint64_t timeout_ps, const char* what) {
  CardFrame frame;
  if (!wait_until([&] { return answers_.count(seq) > 0; }, timeout_ps, what)) {
    outstanding_.erase(seq);
    forgotten_.insert(seq);
    if (++missed_ >= 3) throw std::runtime_error(std::string("no answer to ") + what + ", third in a row, test stopped");
    return frame;
  }
  missed_ = 0;
  frame = answers_[seq];
  answers_.erase(seq);
  check_reset_rule(seq, frame, what);
  return frame;
}

// REG_READ and STATUS need the core domain alone, and a command that arrives
// while the core is in reset waits for it, so neither is answered IN_RESET.
void Host::check_reset_rule(uint8_t seq, const CardFrame& frame, const char* what) {
  auto header = sent_headers_.find(seq);
  if (header == sent_headers_.end()) return;
  uint8_t opcode = uint8_t(header->second >> 8);
  if (opcode != bridge::REG_READ && opcode != bridge::STATUS) return;
  EXPECT(frame.opcode != bridge::CARD_ERROR || frame.arg != bridge::IN_RESET, "%s answered IN_RESET%s", what,
         bench_.header_read_in_core_reset(header->second) ? " after the card read it with the core in reset" : "");
}

CardFrame Host::call(const Words& frame, const char* what, uint64_t timeout_ps) {
  uint8_t seq = send(frame);
  return answer(seq, timeout_ps ? timeout_ps : 3 * kMs, what);
}

bool Host::expect_ack(const Words& frame, const char* what) {
  CardFrame reply = call(frame, what);
  bool ok = EXPECT(reply.opcode == bridge::CARD_ACK, "%s answered with %s code %u", what,
                   opcode_name(reply.opcode), reply.arg);
  if (ok) ok = EXPECT(reply.arg == frame[1], "%s ACK echoes ARG %u, sent %u", what, reply.arg, frame[1]);
  return ok;
}

bool Host::expect_error(const Words& frame, uint32_t code, const char* what) {
  if (planted().error_code) {
    planted().error_code = false;
    code ^= 1;
  }
  CardFrame reply = call(frame, what);
  bool ok = EXPECT(reply.opcode == bridge::CARD_ERROR && reply.arg == code, "%s answered with %s code %u, expected "
                   "ERROR code %u", what, opcode_name(reply.opcode), reply.arg, code);
  if (reply.opcode == bridge::CARD_ERROR) {
    ok &= EXPECT(!reply.payload.empty() && reply.payload[0] == frame[0],
                 "%s ERROR payload does not hold the failing header %08X", what, frame[0]);
    for (size_t i = 1; i < 3 && i < reply.payload.size(); ++i)
      ok &= EXPECT(reply.payload[i] == frame[i], "%s ERROR payload word %zu is %08X, header word %08X", what, i,
                   reply.payload[i], frame[i]);
  }
  return ok;
}

void Host::forget_outstanding() {
  outstanding_.clear();
  answers_.clear();
  silent_.clear();
  stream_.in_flight.clear();
}

// Answers to commands sent before this point are dropped when they come,
// as a restarted host or one behind a reset bridge would do.
void Host::restart() {
  for (const auto& entry : outstanding_) forgotten_.insert(entry.first);
  forget_outstanding();
}

uint32_t Host::results_before_answer(uint8_t seq) const {
  auto found = results_before_.find(seq);
  return found == results_before_.end() ? 0 : found->second;
}

bool Host::late_answer(uint8_t seq, CardFrame& frame) const {
  auto found = late_.find(seq);
  if (found == late_.end()) return false;
  frame = found->second;
  return true;
}

void Host::check_quiet(uint64_t duration_ps, const char* what) {
  size_t answers = answers_.size();
  uint64_t frames = results_.frames_;
  unsigned errors = unexpected_;
  wait(duration_ps);
  EXPECT(answers_.size() == answers && results_.frames_ == frames && unexpected_ == errors,
         "%s: card sent %zu answers and %llu result frames while quiet", what, answers_.size() - answers,
         (unsigned long long)(results_.frames_ - frames));
}

// ----------------------------------------------------------------------------
// Commands
// ----------------------------------------------------------------------------
// A new ID read goes out only when the last one has left the device
// unanswered, so that no stale reads pile up while the card is in reset.
// Every answer must be REG_DATA, because the reads wait for the core.
bool Host::wait_ready(uint64_t timeout_ps, bool power_on_rules) {
  uint64_t end = bench_.now() + timeout_ps;
  std::vector<uint8_t> attempts;
  uint64_t last_send = 0;
  while (bench_.now() < end) {
    advance();
    for (uint8_t seq : attempts) {
      auto found = answers_.find(seq);
      if (found == answers_.end()) continue;
      CardFrame reply = found->second;
      answers_.erase(found);
      if (reply.opcode == bridge::CARD_REG_DATA) {
        for (uint8_t old : attempts) {
          if (outstanding_.erase(old)) forgotten_.insert(old);
        }
        power_on_errors_ = device_.protocol_errors();
        if (power_on_rules) {
          EXPECT(power_on_errors_ == 0, "%llu bridge bus protocol errors at power-on",
                 (unsigned long long)power_on_errors_);
          power_on_errors_ = 0;
        }
        return EXPECT(reply.payload.size() == 1 && reply.payload[0] == kCardId, "ID reads %08X",
                      reply.payload.empty() ? 0 : reply.payload[0]);
      }
      EXPECT(false, "ID read before ready answered with %s code %u", opcode_name(reply.opcode), reply.arg);
    }
    bool device_empty = device_.host_queue() == 0 && device_.pins().rxf_n;
    if (bench_.reset_n() && device_empty && bench_.now() - last_send >= 40 * kUs) {
      attempts.push_back(send(bridge::reg_read(next_seq(), REG_ID, 1)));
      last_send = bench_.now();
    }
  }
  EXPECT(false, "card not ready after %.1f us, %zu ID reads sent", double(timeout_ps) / 1e6, attempts.size());
  for (uint8_t old : attempts) outstanding_.erase(old);
  return false;
}

bool Host::write_regs(uint32_t address, const std::vector<uint32_t>& values, const char* what) {
  return expect_ack(bridge::reg_write(next_seq(), address, values), what);
}

std::vector<uint32_t> Host::read_regs(uint32_t address, uint32_t count, const char* what) {
  CardFrame reply = call(bridge::reg_read(next_seq(), address, count), what);
  EXPECT(reply.opcode == bridge::CARD_REG_DATA && reply.payload.size() == count,
         "%s: REG_READ 0x%03X x%u answered with %s, %zu words", what, address, count, opcode_name(reply.opcode),
         reply.payload.size());
  reply.payload.resize(count, 0xDEADDEADu);
  return reply.payload;
}

uint32_t Host::read_reg(uint32_t address, const char* what) { return read_regs(address, 1, what)[0]; }

// A STATUS returns the abort ticket of the last stop report that showed the
// chunk write aborted flag, which clears the flag (interface section 5)
StopReport Host::status(const char* what) {
  StopReport report;
  uint32_t nonce = abort_ticket_ ? kAbortClearKey | abort_ticket_ : 0;
  abort_ticket_ = 0;
  CardFrame reply = call(bridge::command(bridge::STATUS, next_seq(), nonce), what);
  report.valid = EXPECT(reply.opcode == bridge::CARD_STOP_REPORT && reply.payload.size() == 16,
                        "%s: STATUS answered with %s, %zu words", what, opcode_name(reply.opcode),
                        reply.payload.size());
  for (size_t i = 0; i < 16 && i < reply.payload.size(); ++i) report.words[i] = reply.payload[i];
  if (report.valid && report.chunk_aborted()) abort_ticket_ = report.abort_ticket();
  return report;
}

StopReport Host::counters(const char* what) {
  StopReport report;
  std::vector<uint32_t> words = read_regs(REG_COUNTERS, 16, what);
  report.valid = words[0] != 0xDEADDEADu;
  std::copy(words.begin(), words.end(), report.words.begin());
  return report;
}

// ----------------------------------------------------------------------------
// Case loading
// ----------------------------------------------------------------------------
std::vector<uint32_t> pack_bases(const std::vector<uint8_t>& bases, size_t first, size_t count) {
  std::vector<uint32_t> words((count + 15) / 16, 0);
  for (size_t i = 0; i < count; ++i) {
    size_t at = first + i;
    uint32_t base = at < bases.size() ? bases[at] & 3 : 0;
    words[i / 16] |= base << (2 * (i % 16));
  }
  return words;
}

bool Host::load_registers(const alz::Registers& regs) {
  std::vector<uint32_t> values = {regs.window,    regs.threshold, regs.reward,   regs.penalty,
                                  regs.xdrop,     regs.report_min, regs.guard,   regs.chunk_len,
                                  regs.midpoint,  regs.report_lo, regs.report_hi};
  bool ok = write_regs(REG_WINDOW, values, "search registers");
  std::vector<uint32_t> back = read_regs(REG_WINDOW, uint32_t(values.size()), "search registers");
  for (size_t i = 0; i < values.size(); ++i)
    ok &= EXPECT(back[i] == values[i], "register 0x%03zX reads %u, written %u", REG_WINDOW + i, back[i], values[i]);

  uint32_t lane0_end = std::min(regs.chunk_len, regs.midpoint + regs.guard);
  uint32_t lane1_start = regs.midpoint > regs.guard ? regs.midpoint - regs.guard : 0;
  std::vector<uint32_t> lanes = read_regs(REG_LANE0_END, 2, "lane registers");
  ok &= EXPECT(lanes[0] == lane0_end && lanes[1] == lane1_start, "LANE0_END %u LANE1_START %u, expected %u %u",
               lanes[0], lanes[1], lane0_end, lane1_start);
  return ok;
}

bool Host::load_store(const alz::Case& search_case, uint32_t frame_words) {
  bool ok = true;
  for (uint32_t coord = 0; coord < alz::kStoreBases; coord += 16 * frame_words) {
    uint32_t bases = std::min<uint32_t>(16 * frame_words, alz::kStoreBases - coord);
    ok &= expect_ack(bridge::store_write(next_seq(), coord, pack_bases(search_case.store, coord, bases)),
                     "STORE_WRITE");
  }
  return ok;
}

bool Host::load_slots(const alz::Case& search_case) {
  bool ok = true;
  for (int slot = 0; slot < alz::kSlots; ++slot) {
    const alz::Slot& s = search_case.slots[slot];
    if (!s.used) continue;
    ok &= expect_ack(bridge::slot_load(next_seq(), slot, s.base, s.length, s.query_lo, s.query_hi), "SLOT_LOAD");
  }
  std::vector<uint32_t> status = read_regs(REG_SLOT_STATUS, alz::kSlots, "SLOT_STATUS");
  for (int slot = 0; slot < alz::kSlots; ++slot) {
    const alz::Slot& s = search_case.slots[slot];
    uint32_t expected = 0;
    if (s.used) {
      alz::SlotTable table = alz::build_slot(search_case, slot);
      expected = (table.loaded ? 1u : 0u) | (table.failed ? 2u : 0u) | uint32_t(table.hash_select) << 4 |
                 s.length << 16;
    }
    ok &= EXPECT(status[slot] == expected, "SLOT_STATUS[%d] reads %08X, expected %08X", slot, status[slot],
                 expected);
  }
  return ok;
}

void Host::start_chunk(uint32_t buffer, const std::vector<uint8_t>& chunk, uint32_t frame_words, unsigned window,
                       uint32_t from_offset) {
  stream_ = ChunkStream();
  stream_.active = true;
  stream_.buffer = buffer;
  stream_.words = pack_bases(chunk, 0, chunk.size());
  stream_.frame_words = frame_words;
  stream_.window = window;
  stream_.next_offset = from_offset;
  stream_.committed = from_offset;
  service_stream();
}

void Host::service_stream() {
  ChunkStream& s = stream_;
  for (auto it = s.in_flight.begin(); it != s.in_flight.end();) {
    auto found = answers_.find(it->first);
    if (found == answers_.end()) {
      ++it;
      continue;
    }
    if (found->second.opcode == bridge::CARD_ACK) {
      s.committed += it->second;
    } else {
      ++s.errors;
      s.last_error = found->second.opcode == bridge::CARD_ERROR ? found->second.arg : 0xFFFF;
      s.error_codes.push_back(s.last_error);
    }
    answers_.erase(found);
    it = s.in_flight.erase(it);
  }
  if (s.halt_on_error && s.errors) return;
  while (s.in_flight.size() < s.window && s.next_offset < s.words.size()) {
    uint32_t length = std::min<uint32_t>(s.frame_words, uint32_t(s.words.size()) - s.next_offset);
    Words payload(s.words.begin() + s.next_offset, s.words.begin() + s.next_offset + length);
    uint8_t seq = send(bridge::chunk_write(next_seq(), s.buffer, s.next_offset, payload));
    s.in_flight.emplace_back(seq, length);
    s.next_offset += length;
  }
  if (s.in_flight.empty() && s.next_offset >= s.words.size()) s.active = false;
}

bool Host::finish_chunk(uint64_t timeout_ps, bool by_counters) {
  ChunkStream& s = stream_;
  bool ok = wait_until([&] { return !s.active || (s.halt_on_error && s.errors && s.in_flight.empty()); },
                       timeout_ps, "chunk write");
  ok &= EXPECT(s.errors == 0, "chunk write to buffer %u: %u frames answered with errors, last code %u", s.buffer,
               s.errors, s.last_error);
  StopReport report = by_counters ? counters("committed count") : status("committed count");
  ok &= EXPECT(report.committed(int(s.buffer)) == s.committed,
               "buffer %u committed count %u, %u words acknowledged", s.buffer, report.committed(int(s.buffer)),
               s.committed);
  s.active = false;

  // Word a of buffer b lies in bank 2b + a[22], row a[21:9], column a[8:0]
  unsigned wrong = 0;
  for (uint32_t a = 0; a < s.committed && a < s.words.size(); ++a) {
    uint32_t stored = bench_.sdram().peek(2 * s.buffer + (a >> 22 & 1), a >> 9 & 0x1FFF, a & 0x1FF);
    if (stored != s.words[a] && ++wrong <= 5)
      std::printf("  buffer %u word %u holds %08X, written %08X\n", s.buffer, a, stored, s.words[a]);
  }
  ok &= EXPECT(wrong == 0, "buffer %u: %u of %u committed words differ in the SDRAM", s.buffer, wrong, s.committed);
  return ok;
}

// ----------------------------------------------------------------------------
// Pass
// ----------------------------------------------------------------------------
// During a replay the card counts results sent from the acknowledgement point
// again, so only indices received since the RESUME are acknowledged.
void Host::maybe_ack() {
  uint32_t next = results_.expected_next();
  if (next <= acked_) return;
  if (next - acked_ < ack_batch && bench_.now() - last_ack_ps_ < ack_interval_ps) return;
  ack(next);
}

// Results that arrive before the ACK of this PASS_START belong to the pass
// before it, so the log of the new pass opens when the ACK is taken.
uint8_t Host::send_pass_start(uint32_t buffer) {
  pass_start_seq_ = send(bridge::command(bridge::PASS_START, next_seq(), buffer));
  pass_start_waiting_ = true;
  return pass_start_seq_;
}

void Host::begin_new_pass() {
  previous_ = results_;
  previous_reported_ = pass_report_.valid;
  results_.begin_pass();
  pass_report_ = StopReport();
  acked_ = 0;
  last_ack_ps_ = bench_.now();
  ++passes_begun_;

  // Planted: the last result of the pass before arrives as the first of this one
  if (planted().stale_result && !previous_.records_.empty()) {
    planted().stale_result = false;
    Record stale = previous_.records_.rbegin()->second;
    results_.take(stale.words.data(), bench_.now());
  }
}

bool Host::start_pass(uint32_t buffer) {
  results_.begin_pass();
  pass_report_ = StopReport();
  acked_ = 0;
  last_ack_ps_ = bench_.now();
  bool ok = expect_ack(bridge::command(bridge::PASS_START, next_seq(), buffer), "PASS_START");
  if (planted().bus_word) {
    planted().bus_word = false;
    device_.flip_card_word(0x00010000);
  }
  return ok;
}

bool Host::wait_pass_report(uint64_t timeout_ps) {
  uint64_t next_note = bench_.now() + 5 * kMs;
  return wait_until(
      [&] {
        if (bench_.now() >= next_note) {
          std::printf("  %.1f ms: %u results received\n", double(bench_.now()) / 1e9, results_.received());
          next_note += 5 * kMs;
        }
        return pass_report_.valid;
      },
      timeout_ps, "the pass report");
}

void Host::ack(uint32_t count) {
  uint8_t seq = send(bridge::command(bridge::RESULT_ACK, next_seq(), count));
  silent_.insert(seq);
  acked_ = std::max(acked_, count);
  last_ack_ps_ = bench_.now();
}

bool Host::ack_all(const char* what) {
  uint32_t received = results_.received();
  ack(received);
  StopReport report = status(what);
  return EXPECT(report.ack_point() == received, "%s: ack point %u after RESULT_ACK %u", what, report.ack_point(),
                received);
}

bool Host::resume(const char* what) { return resume_at(acked_, what); }

bool Host::resume_at(uint32_t ack_point, const char* what) {
  results_.resume_from(ack_point);
  bool ok = expect_ack(bridge::command(bridge::RESUME, next_seq()), what);
  if (!ok) results_.cancel_resume();
  return ok;
}

void Host::end_checks(const char* what) {
  EXPECT(device_.bad_card_frames() == excused_bad_frames_, "%s: host dropped %llu card frames with a bad check",
         what, (unsigned long long)(device_.bad_card_frames() - excused_bad_frames_));
  EXPECT(device_.discarded_card_words() == excused_discarded_, "%s: host discarded %llu card words outside frames",
         what, (unsigned long long)(device_.discarded_card_words() - excused_discarded_));
  EXPECT(device_.protocol_errors() == power_on_errors_, "%s: %llu bridge bus protocol errors after power-on", what,
         (unsigned long long)(device_.protocol_errors() - power_on_errors_));
  for (const std::string& error : device_.errors()) std::printf("  bridge: %s\n", error.c_str());
  size_t waiting = 0;
  for (const auto& entry : outstanding_)
    if (!silent_.count(entry.first)) ++waiting;
  EXPECT(waiting == 0, "%s: %zu commands never answered", what, waiting);
  EXPECT(bench_.transfers_in_bridge_reset() == 0, "%s: %llu bridge words moved while the bridge domain was in reset",
         what, (unsigned long long)bench_.transfers_in_bridge_reset());
  std::printf("bridge: %llu words read by the card, %llu of them with the core in reset, %u stale answers\n",
              (unsigned long long)bench_.words_read(), (unsigned long long)bench_.words_read_in_core_reset(), stale_);
}

// ----------------------------------------------------------------------------
// Pair sets
// ----------------------------------------------------------------------------
bool compare_pairs(const std::vector<alz::Pair>& expected, const std::vector<alz::Pair>& got, const char* what) {
  std::vector<alz::Pair> want = expected, have = got;
  std::sort(want.begin(), want.end());
  std::sort(have.begin(), have.end());
  std::vector<alz::Pair> missing, extra;
  std::set_difference(want.begin(), want.end(), have.begin(), have.end(), std::back_inserter(missing));
  std::set_difference(have.begin(), have.end(), want.begin(), want.end(), std::back_inserter(extra));
  bool ok = EXPECT(missing.empty() && extra.empty(), "%s: %zu pairs expected, %zu reported, %zu missing, %zu extra",
                   what, want.size(), have.size(), missing.size(), extra.size());
  for (size_t i = 0; i < missing.size() && i < 10; ++i)
    std::printf("  missing  lane %u ds %u qs %u length %u score %u\n", missing[i].lane, missing[i].ds, missing[i].qs,
                missing[i].length, missing[i].score);
  for (size_t i = 0; i < extra.size() && i < 10; ++i)
    std::printf("  extra    lane %u ds %u qs %u length %u score %u\n", extra[i].lane, extra[i].ds, extra[i].qs,
                extra[i].length, extra[i].score);
  return ok;
}

}  // namespace tbtop
