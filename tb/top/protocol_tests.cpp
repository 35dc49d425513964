// ============================================================================
// protocol_tests.cpp    Host link protocol scenarios at the card's pins
// ============================================================================
#include <algorithm>
#include <array>
#include <cstdio>
#include <functional>
#include <iterator>
#include <map>
#include <memory>
#include <random>
#include <set>
#include <stdexcept>
#include <string>
#include <vector>

#include "alz/model.hpp"
#include "bench.h"
#include "checks.h"
#include "host.h"

namespace tbtop {
namespace {

// ----------------------------------------------------------------------------
// Cases
// ----------------------------------------------------------------------------
struct Work {
  std::string name;
  alz::Case   search;
  std::vector<alz::Pair> pairs;
};

Work read_work(const std::string& path) {
  Work w;
  w.name = path.substr(path.find_last_of('/') + 1);
  w.search = alz::read_case(path + ".case");
  w.pairs = alz::run(w.search).pairs;
  return w;
}

// The chunk repeated, for a longer pass and more results
Work tiled(const Work& w, uint32_t copies) {
  Work t;
  t.name = w.name + " x" + std::to_string(copies);
  t.search = w.search;
  t.search.chunk.clear();
  for (uint32_t i = 0; i < copies; ++i)
    t.search.chunk.insert(t.search.chunk.end(), w.search.chunk.begin(), w.search.chunk.end());
  uint32_t length = uint32_t(t.search.chunk.size());
  t.search.regs.chunk_len = length;
  t.search.regs.midpoint = length / 2;
  t.search.regs.report_lo = 0;
  t.search.regs.report_hi = length;
  t.pairs = alz::run(t.search).pairs;
  std::printf("case %s: N %u, %zu expected pairs\n", t.name.c_str(), length, t.pairs.size());
  return t;
}

uint64_t scan_ps(const Work& w) { return (uint64_t(w.search.regs.chunk_len) / 2 + w.search.regs.guard) * 10000; }
uint64_t pass_limit_ps(const Work& w) { return 8 * scan_ps(w) + 3 * kMs; }

// ----------------------------------------------------------------------------
// Card
// ----------------------------------------------------------------------------
uint64_t simulated_ps = 0;

struct Card {
  Bench bench;
  Host  host;
  explicit Card(const BenchConfig& config) : bench(config), host(bench) {}
  ~Card() {
    host.end_checks("card");
    bench.finish();
    simulated_ps += bench.now();
  }
};

std::unique_ptr<Card> power_up(uint64_t seed, const std::function<void(BenchConfig&)>& adjust = nullptr) {
  BenchConfig config;
  config.seed = seed;
  config.bridge.seed = seed;
  config.bridge.tx_capacity = 256;
  config.bridge.rx_capacity = 256;
  if (adjust) adjust(config);
  auto card = std::make_unique<Card>(config);
  if (!card->host.wait_ready(6 * kMs)) throw std::runtime_error("card never ready, test stopped");
  return card;
}

bool load_search(Host& host, const Work& w) {
  bool ok = host.load_registers(w.search.regs);
  ok &= host.load_store(w.search, 32);
  ok &= host.load_slots(w.search);
  return ok;
}

bool write_buffer(Host& host, uint32_t buffer, const std::vector<uint8_t>& chunk) {
  host.start_chunk(buffer, chunk, 512, 2);
  return host.finish_chunk(20 * kMs);
}

uint32_t header_of(uint16_t sync, uint8_t opcode, uint8_t seq) {
  return uint32_t(sync) << 16 | uint32_t(opcode) << 8 | seq;
}

StopReport report_of(const CardFrame& frame) {
  StopReport report;
  report.valid = frame.opcode == bridge::CARD_STOP_REPORT && frame.payload.size() == 16;
  for (size_t i = 0; i < 16 && i < frame.payload.size(); ++i) report.words[i] = frame.payload[i];
  return report;
}

// Chunk word a of buffer b as the SDRAM holds it
uint32_t sdram_word(Bench& bench, uint32_t buffer, uint32_t a) {
  return bench.sdram().peek(2 * buffer + (a >> 22 & 1), a >> 9 & 0x1FFF, a & 0x1FF);
}

// The bridge clock stops for 40 us. RESET_N falls after LOSS_TIME and rises
// 1 ms later, and the bridge domain is released after STABLE_TIME more.
bool lose_bridge_clock(Host& host, const char* what) {
  Bench& bench = host.bench();
  host.device().stop_clock(bench.now(), 40 * kUs);
  bool ok = host.wait_until([&] { return !bench.reset_n(); }, 100 * kUs, "RESET_N low");
  ok = ok && host.wait_until([&] { return bench.reset_n(); }, 3 * kMs, "RESET_N high");
  std::printf("%s: RESET_N rose at %.1f us\n", what, double(bench.now()) / 1e6);
  host.restart();
  return ok;
}

// Waits for the end of a PLL B loss and the SDRAM domain's reset
bool pll_b_back(Host& host, const char* what) {
  Bench& bench = host.bench();
  return host.wait_until(
      [&] { return !bench.pll_loss_active('B') && bench.pll_locked('B') && !bench.sdram_in_reset(); }, 1 * kMs,
      what);
}

// ----------------------------------------------------------------------------
// Card frames in the order the host reads them
// ----------------------------------------------------------------------------
struct Seen {
  size_t    order;
  uint64_t  at_ps;
  CardFrame frame;
};

struct Record {
  size_t   frame;   // order of its RESULTS frame
  uint32_t index;
  std::array<uint32_t, 4> words;
};

// Frames are taken from the device before the host sees them. Those not
// passed on are the test's own to judge.
class Tap {
 public:
  explicit Tap(Host& host) : host_(host) { host.watcher = [this] { take(); }; }
  ~Tap() { host_.watcher = nullptr; }

  bool pass_results = true;
  bool pass_answers = true;
  std::vector<Seen> frames;

  std::vector<Record> records(size_t from = 0, size_t to = SIZE_MAX) const {
    std::vector<Record> out;
    for (const Seen& s : frames) {
      if (s.order < from || s.order >= to || s.frame.opcode != bridge::CARD_RESULTS) continue;
      for (size_t i = 0; i + 3 < s.frame.payload.size(); i += 4)
        out.push_back({s.order, s.frame.payload[i],
                       {s.frame.payload[i], s.frame.payload[i + 1], s.frame.payload[i + 2], s.frame.payload[i + 3]}});
    }
    return out;
  }

  // Order of the first frame with this opcode and SEQ, SIZE_MAX if none
  size_t find(uint8_t opcode, uint8_t seq, size_t from = 0) const {
    for (const Seen& s : frames)
      if (s.order >= from && s.frame.opcode == opcode && s.frame.seq == seq) return s.order;
    return SIZE_MAX;
  }

 private:
  void take() {
    CardFrame frame;
    while (host_.device().pop_frame(frame)) {
      frames.push_back({frames.size(), host_.bench().now(), frame});
      bool results = frame.opcode == bridge::CARD_RESULTS;
      if (results ? pass_results : pass_answers) host_.inject(frame);
    }
  }

  Host& host_;
};

alz::Pair pair_of(const std::array<uint32_t, 4>& w) {
  alz::Pair p;
  p.lane = w[1] >> 31;
  p.ds = w[1] & 0x7FFFFFF;
  p.qs = w[2] & 0x1FFF;
  p.length = w[2] >> 16 & 0x3FFF;
  p.score = w[3] & 0x1FFFF;
  return p;
}

// First copy of every index; a later copy must be equal
std::map<uint32_t, std::array<uint32_t, 4>> first_copies(const std::vector<Record>& records, const char* what) {
  std::map<uint32_t, std::array<uint32_t, 4>> first;
  unsigned differ = 0;
  for (const Record& r : records) {
    auto found = first.find(r.index);
    if (found == first.end()) first.emplace(r.index, r.words);
    else if (found->second != r.words) ++differ;
  }
  EXPECT(differ == 0, "%s: %u results sent again with other contents", what, differ);
  return first;
}

std::vector<alz::Pair> pairs_of(const std::map<uint32_t, std::array<uint32_t, 4>>& copies) {
  std::vector<alz::Pair> pairs;
  for (const auto& entry : copies) pairs.push_back(pair_of(entry.second));
  return pairs;
}

// Indices 0 to n - 1, each present
bool dense(const std::map<uint32_t, std::array<uint32_t, 4>>& copies) {
  uint32_t expected = 0;
  for (const auto& entry : copies)
    if (entry.first != expected++) return false;
  return true;
}

// Acknowledges what has arrived until the pass report, with RESULTS taken by the tap
bool drain_pass(Host& host, const Tap& tap, const Work& w, const char* what) {
  uint32_t acked = 0;
  uint64_t end = host.bench().now() + pass_limit_ps(w);
  while (!host.pass_report().valid && host.bench().now() < end) {
    host.wait(20 * kUs);
    auto copies = first_copies(tap.records(), what);
    uint32_t next = 0;
    while (copies.count(next)) ++next;
    if (next > acked) {
      host.ack(next);
      acked = next;
    }
  }
  return EXPECT(host.pass_report().valid, "%s: no pass report within %.1f ms", what, double(pass_limit_ps(w)) / 1e9);
}

// ----------------------------------------------------------------------------
// ABORT with result frames already queued for the host
// ----------------------------------------------------------------------------
void abort_results_in_flight(const Work& base, uint64_t seed) {
  Work w = tiled(base, 8);
  auto card = power_up(seed);
  Host& host = card->host;
  Bench& bench = card->bench;
  load_search(host, w);
  write_buffer(host, 0, w.search.chunk);

  Tap tap(host);
  tap.pass_results = false;
  host.auto_ack = false;
  host.start_pass(0);

  // Results queue in the card and the device behind a host that has stopped reading
  host.device().set_reading(false);
  host.wait_until([&] { return bench.card_writing() && bench.card_word() >> 8 == 0x5EB190; }, pass_limit_ps(w),
                  "a RESULTS frame on the bus");
  host.wait(20 * kUs);
  const uint32_t nonce = 0xAB01;
  uint8_t abort_seq = host.send(bridge::command(bridge::ABORT, host.next_seq()));
  uint8_t status_seq = host.send(bridge::command(bridge::STATUS, host.next_seq(), nonce));
  host.wait(30 * kUs);
  host.device().set_reading(true);
  CardFrame reply = host.answer(abort_seq, 3 * kMs, "ABORT");
  EXPECT(reply.opcode == bridge::CARD_ACK, "ABORT answered with %s code %u", opcode_name(reply.opcode), reply.arg);
  reply = host.answer(status_seq, 3 * kMs, "STATUS after ABORT");
  StopReport after = report_of(reply);
  host.wait(50 * kUs);

  // Frames before the ACK of ABORT, at most the one open at the ABORT after it
  size_t ack_at = tap.find(bridge::CARD_ACK, abort_seq);
  size_t report_at = tap.find(bridge::CARD_STOP_REPORT, status_seq);
  std::vector<Record> before = tap.records(0, ack_at), later = tap.records(ack_at + 1);
  std::set<size_t> later_frames;
  for (const Record& r : later) later_frames.insert(r.frame);
  std::printf("ABORT: %zu results before its ACK, %zu after it in %zu frames\n", before.size(), later.size(),
              later_frames.size());
  EXPECT(!before.empty() && before.front().index == 0, "no RESULTS frame with index 0 reached the host before the ACK "
         "of ABORT");
  EXPECT(later_frames.size() <= 1, "%zu RESULTS frames after the ACK of ABORT, at most the one open at it",
         later_frames.size());
  EXPECT(later_frames.empty() || *later_frames.begin() < report_at, "a RESULTS frame after the STOP_REPORT that "
         "followed ABORT");
  std::vector<Record> all = tap.records();
  auto copies = first_copies(all, "aborted pass");
  EXPECT(dense(copies) && copies.size() == all.size(), "aborted pass: %zu results with indices not 0 to %zu once each",
         all.size(), copies.size() - 1);

  std::printf("after ABORT: %s\n", after.describe().c_str());
  EXPECT(after.valid && reply.arg == nonce, "STATUS after ABORT answered with %s, nonce %u",
         opcode_name(reply.opcode), reply.arg);
  EXPECT(after.state() == ABORTED && after.held() == 0 && after.ack_point() == 0,
         "after ABORT: state %u, %u results held, ack point %u, expected ABORTED, 0 and 0", after.state(),
         after.held(), after.ack_point());

  // The next pass starts from index 0 with nothing of the aborted one
  tap.pass_results = true;
  host.auto_ack = true;
  host.wait(20 * kUs);
  host.start_pass(0);
  host.wait_pass_report(pass_limit_ps(w));
  compare_pairs(w.pairs, host.results().pairs(), "pass after ABORT");
  host.ack_all("final acknowledgement");
}

// ----------------------------------------------------------------------------
// Acknowledgement beyond the replay point
// ----------------------------------------------------------------------------
void ack_after_resume(const Work& base, uint64_t seed) {
  Work w = tiled(base, 16);
  auto card = power_up(seed, [](BenchConfig& c) { c.bridge.tx_capacity = 12; });
  Host& host = card->host;
  load_search(host, w);
  write_buffer(host, 0, w.search.chunk);
  host.write_regs(REG_HOST_TIMEOUT, {20}, "HOST_TIMEOUT");

  // The pass freezes behind a stalled host
  Tap tap(host);
  tap.pass_results = false;
  host.auto_ack = false;
  host.start_pass(0);
  host.device().set_reading(false);
  host.wait(scan_ps(w));
  host.device().set_reading(true);
  host.wait(60 * kUs);
  StopReport frozen = host.status("frozen pass");
  std::printf("frozen: %s\n", frozen.describe().c_str());
  uint32_t sent = frozen.sent();
  auto copies = first_copies(tap.records(), "before RESUME");
  EXPECT(frozen.state() == FROZEN && frozen.reason() == HOST_TIMEOUT && frozen.ack_point() == 0 && sent >= 3,
         "before RESUME: %s", frozen.describe().c_str());
  EXPECT(copies.size() == sent && dense(copies), "host holds %zu results, card sent %u", copies.size(), sent);

  // RESULT_ACK for every copy held, sent as the replay frame appears on the
  // bus, so that it reaches the card while that frame is still being formed
  Bench& bench = card->bench;
  size_t mark = tap.frames.size();
  uint8_t resume_seq = host.send(bridge::command(bridge::RESUME, host.next_seq()));
  host.wait_until([&] { return bench.card_writing() && bench.card_word() >> 8 == 0x5EB190; }, 1 * kMs,
                  "the replay frame on the bus");
  host.ack(sent);
  CardFrame reply = host.answer(resume_seq, 3 * kMs, "RESUME");
  EXPECT(reply.opcode == bridge::CARD_ACK, "RESUME answered with %s code %u", opcode_name(reply.opcode), reply.arg);
  StopReport acked = host.status("after RESULT_ACK in the replay");
  std::printf("after RESULT_ACK %u in the replay: %s\n", sent, acked.describe().c_str());
  EXPECT(acked.ack_point() == sent && acked.sent() >= sent, "RESULT_ACK %u in the replay: ack point %u, highest sent "
         "%u", sent, acked.ack_point(), acked.sent());
  drain_pass(host, tap, w, "pass resumed");

  // The replay frame in progress may carry copies below the ack point, after
  // it the indices go on from there
  std::vector<Record> replay = tap.records(mark);
  size_t low = 0;
  while (low < replay.size() && replay[low].index < sent) ++low;
  bool one_frame = low == 0 || replay[low - 1].frame == replay[0].frame;
  bool from_zero = true;
  for (size_t i = 0; i < low; ++i) from_zero &= replay[i].index == i;
  bool onwards = true;
  for (size_t i = low; i < replay.size(); ++i) onwards &= replay[i].index >= sent;
  std::printf("after RESUME: %zu copies below %u in the frame in progress, then %zu results\n", low, sent,
              replay.size() - low);
  EXPECT(one_frame && from_zero && onwards, "after RESUME and RESULT_ACK %u: %zu copies below it, %s", sent, low,
         !onwards ? "an acknowledged index sent after the frame in progress" : "not one frame from index 0");
  auto all = first_copies(tap.records(), "whole pass");
  EXPECT(dense(all), "pass indices not dense");
  compare_pairs(w.pairs, pairs_of(all), "pass with a RESULT_ACK in the replay");
}

// ----------------------------------------------------------------------------
// Chunk write to the buffer being scanned
// ----------------------------------------------------------------------------
void chunk_write_scanned_buffer(const Work& base, uint64_t seed) {
  Work w = tiled(base, 16);
  auto card = power_up(seed, [](BenchConfig& c) { c.bridge.tx_capacity = 12; });
  Host& host = card->host;
  Bench& bench = card->bench;
  load_search(host, w);
  write_buffer(host, 1, w.search.chunk);
  host.write_regs(REG_HOST_TIMEOUT, {20}, "HOST_TIMEOUT");
  uint32_t full = uint32_t((w.search.chunk.size() + 15) / 16);
  std::vector<uint32_t> kept;
  for (uint32_t a = 0; a < 16; ++a) kept.push_back(sdram_word(bench, 1, a));
  Words stray(16);
  for (uint32_t i = 0; i < 16; ++i) stray[i] = ~kept[i];
  auto unchanged = [&](const char* what) {
    unsigned differ = 0;
    for (uint32_t a = 0; a < 16; ++a) differ += sdram_word(bench, 1, a) != kept[a];
    StopReport r = host.status(what);
    EXPECT(differ == 0 && r.committed(1) == full, "%s: %u words of B changed, committed count %u of %u", what, differ,
           r.committed(1), full);
    return r;
  };

  // Running pass on B
  host.auto_ack = false;
  host.start_pass(1);
  host.expect_error(bridge::chunk_write(host.next_seq(), 1, 0, stray), bridge::BUSY, "CHUNK_WRITE B at 0, B running");
  StopReport running = unchanged("B running");
  EXPECT(running.state() == RUNNING, "BUSY checked with the pass in state %u", running.state());

  // The other buffer is written during the pass
  write_buffer(host, 0, base.search.chunk);

  // Frozen by the host timeout
  host.device().set_reading(false);
  host.wait(scan_ps(w));
  host.device().set_reading(true);
  host.wait(60 * kUs);
  StopReport frozen = host.status("frozen pass");
  EXPECT(frozen.state() == FROZEN && frozen.reason() == HOST_TIMEOUT, "pass not frozen by the host timeout: %s",
         frozen.describe().c_str());
  host.expect_error(bridge::chunk_write(host.next_seq(), 1, 0, stray), bridge::BUSY, "CHUNK_WRITE B at 0, B frozen");
  host.expect_error(bridge::chunk_write(host.next_seq(), 1, full, stray), bridge::BUSY,
                    "CHUNK_WRITE B at its count, B frozen");
  unchanged("B frozen");

  uint32_t received = host.results().received();
  host.ack(received);
  host.resume_at(received, "RESUME");
  host.auto_ack = true;
  host.wait_pass_report(pass_limit_ps(w));
  compare_pairs(w.pairs, host.results().pairs(), "pass on B");
  host.ack_all("final acknowledgement");
  unchanged("pass done");
}

// ----------------------------------------------------------------------------
// Repeated chunk write after a lost acknowledgement
// ----------------------------------------------------------------------------
void chunk_write_stale_offset(const Work&, uint64_t seed) {
  auto card = power_up(seed);
  Host& host = card->host;
  Bench& bench = card->bench;
  const uint32_t first = 0x600D0000, second = 0x600D0001, again = 0xBAD00001, third = 0x600D0002;
  host.expect_ack(bridge::chunk_write(host.next_seq(), 0, 0, {first}), "CHUNK_WRITE A at 0");

  // The frame at offset 1 commits, and its ACK is in the device when the clock stops
  host.device().set_reading(false);
  uint8_t seq = host.send(bridge::chunk_write(host.next_seq(), 0, 1, {second}));
  uint32_t ack_header = header_of(bridge::CARD_SYNC, bridge::CARD_ACK, seq);
  host.wait_until([&] { return bench.card_header_cycle(ack_header) != 0; }, 1 * kMs, "the ACK of offset 1 on the bus");
  host.wait(1 * kUs);
  lose_bridge_clock(host, "clock lost with the ACK in the device");
  host.device().set_reading(true);

  CardFrame reply = host.call(bridge::command(bridge::STATUS, host.next_seq()), "STATUS after the bridge reset",
                              4 * kMs);
  StopReport report = report_of(reply);
  std::printf("after the bridge reset: %s\n", report.describe().c_str());
  CardFrame lost;
  EXPECT(!host.late_answer(seq, lost), "the ACK of offset 1 reached the host after all");
  EXPECT(report.valid && report.committed(0) == 2, "committed count of A %u after the lost ACK, expected 2",
         report.committed(0));

  // The host, which never saw the ACK, sends the frame again
  host.expect_error(bridge::chunk_write(host.next_seq(), 0, 1, {again}), bridge::OFFSET,
                    "CHUNK_WRITE A at 1 sent again");
  EXPECT(sdram_word(bench, 0, 1) == second, "word 1 of A holds %08X after the repeated frame, committed %08X",
         sdram_word(bench, 0, 1), second);
  EXPECT(host.status("after the repeated frame").committed(0) == 2, "committed count of A moved on a refused frame");
  host.expect_ack(bridge::chunk_write(host.next_seq(), 0, 2, {third}), "CHUNK_WRITE A at the reported count");
  EXPECT(host.status("after the next frame").committed(0) == 3, "committed count of A not 3");
}

// ----------------------------------------------------------------------------
// Bridge device stops its clock while RESET_N is low
// ----------------------------------------------------------------------------
// The bridge model keeps its clock stopped for 20 us after RESET_N rises,
// which is longer than LOSS_TIME.
void bridge_clock_stops_in_reset(const Work& base, uint64_t seed) {
  Work w = tiled(base, 8);
  auto card = power_up(seed);
  Host& host = card->host;
  Bench& bench = card->bench;
  load_search(host, w);
  write_buffer(host, 0, w.search.chunk);
  host.auto_ack = false;
  host.start_pass(0);
  host.wait_until([&] { return host.results().received() >= 1; }, pass_limit_ps(w), "a first result");

  for (int loss = 1; loss <= 2; ++loss) {
    std::string what = "loss " + std::to_string(loss);
    unsigned pulses = bench.reset_n_pulses();
    lose_bridge_clock(host, what.c_str());
    CardFrame reply = host.call(bridge::command(bridge::STATUS, host.next_seq()), "STATUS after the loss", 4 * kMs);
    StopReport report = report_of(reply);
    host.wait(100 * kUs);
    std::printf("%s: %s, %u RESET_N pulses\n", what.c_str(), report.describe().c_str(),
                bench.reset_n_pulses() - pulses);
    EXPECT(bench.reset_n_pulses() == pulses + 1, "%s: %u RESET_N pulses, expected exactly one", what.c_str(),
           bench.reset_n_pulses() - pulses);
    EXPECT(report.valid && report.state() == FROZEN && report.reason() == BRIDGE_LOST,
           "%s: state %u reason %u, expected FROZEN with BRIDGE_LOST", what.c_str(), report.state(), report.reason());
    uint32_t received = host.results().received();
    host.ack(received);
    host.resume_at(received, "RESUME after the loss");
  }
  host.auto_ack = true;
  host.wait_pass_report(pass_limit_ps(w));
  compare_pairs(w.pairs, host.results().pairs(), "pass across two clock losses");
  host.ack_all("final acknowledgement");
}

// ----------------------------------------------------------------------------
// RESUME recovers results lost after the pass ended
// ----------------------------------------------------------------------------
void resume_after_done(const Work& w, uint64_t seed) {
  auto card = power_up(seed);
  Host& host = card->host;
  Bench& bench = card->bench;
  load_search(host, w);
  write_buffer(host, 0, w.search.chunk);

  Tap tap(host);
  tap.pass_results = false;
  host.auto_ack = false;
  host.start_pass(0);
  host.wait_until([&] { return !tap.records().empty(); }, pass_limit_ps(w), "a first result");
  host.device().set_reading(false);
  uint32_t acked = uint32_t(first_copies(tap.records(), "first results").size());
  host.ack(acked);

  // The pass ends while the host does not read, then the clock stops
  uint32_t report_header = header_of(bridge::CARD_SYNC, bridge::CARD_PASS_REPORT, 0);
  host.wait_until([&] { return bench.card_header_cycle(report_header) != 0; }, pass_limit_ps(w),
                  "the pass report on the bus");
  host.wait(5 * kUs);
  size_t before_loss = tap.frames.size();
  lose_bridge_clock(host, "clock lost after DONE");
  host.device().set_reading(true);
  CardFrame reply = host.call(bridge::command(bridge::STATUS, host.next_seq()), "STATUS after the loss", 4 * kMs);
  StopReport report = report_of(reply);
  std::printf("after the loss: %s, %u results acknowledged before it\n", report.describe().c_str(), acked);
  uint32_t total = uint32_t(w.pairs.size());
  EXPECT(tap.frames.size() == before_loss + 1, "%zu frames from before the loss reached the host",
         tap.frames.size() - before_loss - 1);
  EXPECT(report.valid && report.state() == DONE && report.sent() == total && report.ack_point() == acked &&
             report.held() == total - acked && total > acked,
         "after the loss: state %u, sent %u, ack point %u, held %u, expected DONE, %u, %u, %u", report.state(),
         report.sent(), report.ack_point(), report.held(), total, acked, total - acked);

  // RESUME in DONE sends the unacknowledged results again, oldest first
  size_t mark = tap.frames.size();
  host.expect_ack(bridge::command(bridge::RESUME, host.next_seq()), "RESUME in DONE with results held");
  host.wait_until([&] { return tap.records(mark).size() >= total - acked; }, 1 * kMs, "the replay");
  std::vector<Record> replay = tap.records(mark);
  bool ordered = replay.size() == total - acked;
  for (size_t i = 0; ordered && i < replay.size(); ++i) ordered = replay[i].index == acked + i;
  EXPECT(ordered, "replay after RESUME in DONE: %zu results, expected indices %u to %u in order", replay.size(),
         acked, total - 1);
  auto copies = first_copies(tap.records(), "whole pass");
  compare_pairs(w.pairs, pairs_of(copies), "pass resumed in DONE");
  StopReport done = host.status("after the replay");
  EXPECT(done.state() == DONE, "state %u after RESUME in DONE", done.state());
  host.ack(total);
  EXPECT(host.status("all acknowledged").held() == 0, "results held after the last acknowledgement");

  // With nothing held RESUME in DONE replays nothing (interface, collision
  // rule 5). After ABORT nothing is held and the pass is not frozen.
  mark = tap.frames.size();
  host.expect_ack(bridge::command(bridge::RESUME, host.next_seq()), "RESUME in DONE with nothing held");
  host.wait(50 * kUs);
  EXPECT(tap.records(mark).empty(), "RESUME with nothing held sent %zu results", tap.records(mark).size());
  // RESUME in the ext reset that ABORT starts is answered IN_RESET, so it
  // waits until the units are clear
  host.expect_ack(bridge::command(bridge::ABORT, host.next_seq()), "ABORT");
  host.wait(20 * kUs);
  host.expect_error(bridge::command(bridge::RESUME, host.next_seq()), bridge::NOT_FROZEN, "RESUME after ABORT");
}

// ----------------------------------------------------------------------------
// Restarting a chunk at offset 0
// ----------------------------------------------------------------------------
void chunk_restart_offset0(const Work& w, uint64_t seed) {
  auto card = power_up(seed);
  Host& host = card->host;
  Bench& bench = card->bench;
  load_search(host, w);
  write_buffer(host, 0, w.search.chunk);
  uint32_t full = uint32_t((w.search.chunk.size() + 15) / 16);

  // Chunk Y restarts A at offset 0, and PLL B loses lock once its first word
  // is in the SDRAM
  std::vector<uint8_t> other(w.search.chunk.size());
  std::mt19937_64 rng(seed);
  for (auto& b : other) b = uint8_t(rng() & 3);
  std::vector<uint32_t> words = pack_bases(other, 0, other.size());
  words[0] = ~sdram_word(bench, 0, 0);
  uint8_t seq = host.send(bridge::chunk_write(host.next_seq(), 0, 0, Words(words.begin(), words.end())));
  host.wait_until([&] { return sdram_word(bench, 0, 0) == words[0]; }, 500 * kUs, "the first word of Y in the SDRAM");
  bench.lose_pll_lock('B', 20 * kUs, true);
  CardFrame reply = host.answer(seq, 3 * kMs, "CHUNK_WRITE of Y at offset 0");
  EXPECT(reply.opcode == bridge::CARD_ERROR && reply.arg == bridge::SDRAM_RESET_ERROR,
         "restart cut by the SDRAM reset answered with %s code %u, expected ERROR code %u", opcode_name(reply.opcode),
         reply.arg, unsigned(bridge::SDRAM_RESET_ERROR));
  pll_b_back(host, "the end of the PLL B loss");

  // A restarted host finds A empty and cannot start a pass on it
  host.restart();
  StopReport report = host.status("restarted host");
  std::printf("after the cut restart: %s\n", report.describe().c_str());
  EXPECT(report.committed(0) == 0 && report.chunk_aborted(), "after the cut restart: committed count of A %u, abort "
         "flag %d, expected 0 and set", report.committed(0), report.chunk_aborted());
  host.expect_error(bridge::command(bridge::PASS_START, host.next_seq(), 0), bridge::BAD_ARG, "PASS_START A, A empty");
  host.start_chunk(0, std::vector<uint8_t>(w.search.chunk.begin(), w.search.chunk.begin() + 16 * (full / 2)), 256, 2);
  host.finish_chunk(20 * kMs);
  host.expect_error(bridge::command(bridge::PASS_START, host.next_seq(), 0), bridge::BAD_ARG, "PASS_START A, half");
  host.start_chunk(0, w.search.chunk, 256, 2, full / 2);
  host.finish_chunk(20 * kMs);
  host.start_pass(0);
  host.wait_pass_report(pass_limit_ps(w));
  compare_pairs(w.pairs, host.results().pairs(), "pass on A written again");
  host.ack_all("final acknowledgement");
}

// ----------------------------------------------------------------------------
// Host dies in mid-frame and a restarted host takes over
// ----------------------------------------------------------------------------
void host_dies_mid_frame(const Work& w, uint64_t seed) {
  auto card = power_up(seed);
  Host& host = card->host;
  load_search(host, w);
  write_buffer(host, 0, w.search.chunk);
  write_buffer(host, 1, w.search.chunk);
  host.write_regs(REG_GAP_TIMEOUT, {20}, "GAP_TIMEOUT");
  StopReport before = host.status("before");
  uint32_t check_errors = host.read_reg(REG_CHECK_ERRORS, "CHECK_ERRORS");

  Tap tap(host);
  tap.pass_results = false;
  tap.pass_answers = false;

  // The old host sends PASS_START up to its LEN word and dies
  const uint8_t dead_seq = 0x40, first_seq = 0x01, second_seq = 0x02;
  Words dead = bridge::command(bridge::PASS_START, dead_seq, 0);
  host.device().send(Words(dead.begin(), dead.begin() + 3));
  host.wait(5 * kUs);

  // The new host's STATUS header closes that frame as its check word, and the
  // rest of the STATUS arrives outside a frame
  const uint32_t nonce1 = 0x1111, nonce2 = 0x2222;
  host.device().send(bridge::command(bridge::STATUS, first_seq, nonce1));
  host.wait(60 * kUs);
  size_t error_at = tap.find(bridge::CARD_ERROR, dead_seq);
  EXPECT(error_at != SIZE_MAX && tap.frames.size() == 1, "dead frame: %zu card frames, expected one ERROR",
         tap.frames.size());
  if (error_at != SIZE_MAX) {
    const CardFrame& error = tap.frames[error_at].frame;
    EXPECT(error.arg == bridge::BAD_CHECK && error.payload.size() == 3 && error.payload[0] == dead[0] &&
               error.payload[1] == dead[1] && error.payload[2] == dead[2],
           "dead frame answered with ERROR code %u, payload of %zu words, expected BAD_CHECK with its header",
           error.arg, error.payload.size());
  }
  EXPECT(tap.find(bridge::CARD_STOP_REPORT, first_seq) == SIZE_MAX, "the STATUS taken as a check word was answered");

  // After GAP_TIMEOUT the new host asks again and skips every frame before its report
  host.device().send(bridge::command(bridge::STATUS, second_seq, nonce2));
  host.wait_until([&] { return tap.find(bridge::CARD_STOP_REPORT, second_seq) != SIZE_MAX; }, 3 * kMs,
                  "the second STATUS");
  size_t report_at = tap.find(bridge::CARD_STOP_REPORT, second_seq);
  if (report_at == SIZE_MAX) return;
  const CardFrame& frame = tap.frames[report_at].frame;
  StopReport after = report_of(frame);
  std::printf("second STATUS: %s\n", after.describe().c_str());
  EXPECT(frame.arg == nonce2, "STOP_REPORT echoes %u, STATUS sent %u", frame.arg, nonce2);
  EXPECT(after.state() == IDLE && after.pass_count() == before.pass_count(),
         "PASS_START of the dead host executed: state %u, pass count %u, %u before", after.state(), after.pass_count(),
         before.pass_count());
  EXPECT(after.framing_errors() == before.framing_errors() + 3, "%u words outside a frame counted, expected 3",
         after.framing_errors() - before.framing_errors());
  tap.pass_answers = true;
  uint32_t now_errors = host.read_reg(REG_CHECK_ERRORS, "CHECK_ERRORS");
  EXPECT(now_errors == check_errors + 1, "CHECK_ERRORS %u, %u before", now_errors, check_errors);
}

// ----------------------------------------------------------------------------
// Restarted host receives its predecessor's stop report
// ----------------------------------------------------------------------------
void restart_stale_report(const Work&, uint64_t seed) {
  auto card = power_up(seed);
  Host& host = card->host;
  Bench& bench = card->bench;
  Tap tap(host);
  tap.pass_results = false;
  tap.pass_answers = false;

  // Host A's report waits in the device when host A dies
  const uint8_t seq = 0x01;
  const uint32_t nonce_a = 0x0A0A, nonce_b = 0x0B0B;
  host.device().set_reading(false);
  host.device().send(bridge::command(bridge::STATUS, seq, nonce_a));
  host.wait_until([&] { return bench.card_header_cycle(header_of(bridge::CARD_SYNC, bridge::CARD_STOP_REPORT, seq)); },
                  200 * kUs, "host A's report on the bus");

  // Host B starts its SEQ again
  host.device().send(bridge::command(bridge::STATUS, seq, nonce_b));
  host.device().set_reading(true);
  host.wait_until(
      [&] {
        return std::count_if(tap.frames.begin(), tap.frames.end(),
                             [&](const Seen& s) { return s.frame.opcode == bridge::CARD_STOP_REPORT; }) >= 2;
      },
      3 * kMs, "two stop reports");
  std::vector<uint32_t> nonces;
  for (const Seen& s : tap.frames) {
    EXPECT(s.frame.opcode == bridge::CARD_STOP_REPORT && s.frame.seq == seq, "%s frame seq %u among the reports",
           opcode_name(s.frame.opcode), s.frame.seq);
    nonces.push_back(s.frame.arg);
  }
  EXPECT(nonces.size() == 2 && nonces[0] == nonce_a && nonces[1] == nonce_b,
         "stop reports echo %s, expected host A's %u, then host B's %u",
         nonces.size() == 2 ? (std::to_string(nonces[0]) + " and " + std::to_string(nonces[1])).c_str() : "otherwise",
         nonce_a, nonce_b);

  // Later replies answer host B's own commands
  tap.pass_answers = true;
  EXPECT(host.read_reg(REG_ID, "ID after the restart") == kCardId, "ID read by host B");
  EXPECT(host.status("STATUS of host B").valid, "STATUS of host B");
}

// ----------------------------------------------------------------------------
// SDRAM reset with a chunk word and its confirmation in flight
// ----------------------------------------------------------------------------
// The parser's state when it first sees an SDRAM-domain reset, and where the
// frame's last mark stood as the reset began, from reset_ports.sv
struct SdramResetSeen {
  bool        seen = false;
  std::string state;
  int         place = 0;
};

SdramResetSeen sdram_reset_seen;

}  // namespace
}  // namespace tbtop

extern "C" void alz_sdram_reset_seen(const char* parser_state, int mark_place) {
  tbtop::sdram_reset_seen.seen = true;
  tbtop::sdram_reset_seen.state = parser_state ? parser_state : "";
  tbtop::sdram_reset_seen.place = mark_place;
}

namespace tbtop {
namespace {

// Phases of an offset-0 restart, named from the parser states of alz_host
// and the place of the clear or commit mark. Every one must be met.
const std::vector<std::string> kRestartPhases = {
    "before admission",
    "P_CLEAR, clear mark offered",
    "P_CLEAR_WAIT, mark in the host write FIFO",
    "P_CLEAR_WAIT, mark in the head register",
    "P_CLEAR_WAIT, answer crossing to the core",
    "P_PAYLOAD, word offered",
    "P_CHECK to P_APPLY",
    "P_MARK, commit mark offered",
    "P_MARK_WAIT, mark in the host write FIFO",
    "P_MARK_WAIT, mark in the head register",
    "P_MARK_WAIT, answer crossing to the core",
    "after the answer",
};

std::string restart_phase(const SdramResetSeen& seen, bool answered_in_reset) {
  const std::string& state = seen.state;
  if (!seen.seen) return "reset not seen by the parser";
  if (state == "P_HUNT") return answered_in_reset ? "before admission" : "after the answer";
  if (state == "P_ARG" || state == "P_LEN" || state == "P_DECIDE" || state == "P_ADMIT") return "before admission";
  if (state == "P_CLEAR") return "P_CLEAR, clear mark offered";
  if (state == "P_PAYLOAD") return "P_PAYLOAD, word offered";
  if (state == "P_CHECK" || state == "P_EXEC" || state == "P_APPLY") return "P_CHECK to P_APPLY";
  if (state == "P_MARK") return "P_MARK, commit mark offered";
  if (state == "P_CLEAR_WAIT" || state == "P_MARK_WAIT") {
    const char* place = seen.place & 4   ? "answer crossing to the core"
                        : seen.place & 2 ? "mark in the head register"
                        : seen.place & 1 ? "mark in the host write FIFO"
                                         : "mark applied, no answer";
    return state + ", " + place;
  }
  if (state == "P_RESPOND" || state == "P_SETTLE") return "after the answer";
  return state;
}

// PLL B loses lock at every sdram_clk period, 7.5 ns, from 0 to 900 ns after
// a one-word frame's header is read, which spans the offset-0 restart from
// the header to its ACK. Each step is named by the phase that the parser met.
constexpr uint64_t kSweepStepPs = 7500;
constexpr uint64_t kSweepEndPs  = 900000;

void sdram_reset_confirm_in_flight(const Work&, uint64_t seed) {
  auto card = power_up(seed);
  Host& host = card->host;
  Bench& bench = card->bench;
  std::map<std::string, unsigned> outcomes;
  std::map<std::string, std::map<std::string, unsigned>> phases;
  std::map<std::string, uint64_t> first_delay;
  uint32_t count = 0;
  uint64_t step_ps = planted().sweep_miss ? 40000 : kSweepStepPs;
  uint32_t step = 0;
  for (uint64_t delay = 0; delay <= kSweepEndPs; delay += step_ps, ++step) {
    uint32_t word = 0x5A000000 | step;
    uint64_t read = bench.words_read();
    uint8_t seq = host.send(bridge::chunk_write(host.next_seq(), 0, 0, {word}));
    host.wait_until([&] { return bench.words_read() > read; }, 100 * kUs, "the header read");
    host.wait(delay);
    sdram_reset_seen = SdramResetSeen();
    bench.lose_pll_lock('B', 5 * kUs, true);
    CardFrame reply = host.answer(seq, 3 * kMs, "one-word CHUNK_WRITE at an SDRAM reset");
    pll_b_back(host, "the end of the PLL B loss");
    host.wait(2 * kUs);
    StopReport report = host.status("after the SDRAM reset");
    uint32_t committed = report.committed(0), stored = sdram_word(bench, 0, 0);
    std::string outcome;
    if (reply.opcode == bridge::CARD_ACK) {
      outcome = "ACK";
      EXPECT(committed == 1 && stored == word && !report.chunk_aborted(),
             "step %u: ACK with count %u, word %08X, abort flag %d", step, committed, stored, report.chunk_aborted());
    } else if (reply.opcode == bridge::CARD_ERROR && reply.arg == bridge::SDRAM_RESET_ERROR) {
      outcome = committed ? "SDRAM_RESET, word committed" : "SDRAM_RESET";
      EXPECT(report.chunk_aborted() && (committed == 0 || (committed == 1 && stored == word)),
             "step %u: SDRAM_RESET with count %u, word %08X of %08X, abort flag %d", step, committed, stored, word,
             report.chunk_aborted());
    } else if (reply.opcode == bridge::CARD_ERROR && reply.arg == bridge::IN_RESET) {
      outcome = "IN_RESET";
      EXPECT(committed == count, "step %u: IN_RESET moved the count from %u to %u", step, count, committed);
    } else {
      outcome = "other";
      EXPECT(false, "step %u: one-word CHUNK_WRITE answered with %s code %u", step, opcode_name(reply.opcode),
             reply.arg);
    }
    ++outcomes[outcome];
    std::string phase = restart_phase(sdram_reset_seen, outcome == "IN_RESET");
    if (!phases.count(phase)) first_delay[phase] = delay;
    ++phases[phase][outcome];

    // The same frame again commits on its own word
    if (reply.opcode != bridge::CARD_ACK) {
      host.expect_ack(bridge::chunk_write(host.next_seq(), 0, 0, {word}), "the frame sent again");
      StopReport again = host.status("after the frame sent again");
      EXPECT(again.committed(0) == 1 && sdram_word(bench, 0, 0) == word && !again.chunk_aborted(),
             "step %u: frame sent again: count %u, word %08X, abort flag %d", step, again.committed(0),
             sdram_word(bench, 0, 0), again.chunk_aborted());
    }
    count = 1;
  }
  for (const auto& entry : outcomes) std::printf("SDRAM reset sweep: %u x %s\n", entry.second, entry.first.c_str());
  for (const auto& entry : phases) {
    std::string answers;
    for (const auto& outcome : entry.second)
      answers += (answers.empty() ? "" : "; ") + std::to_string(outcome.second) + " " + outcome.first;
    std::printf("SDRAM reset sweep phase: %-44s first at %5.1f ns, %s\n", entry.first.c_str(),
                double(first_delay[entry.first]) / 1e3, answers.c_str());
  }
  std::printf("SDRAM reset sweep: %u steps of %.1f ns\n", step, double(step_ps) / 1e3);
  for (const std::string& phase : kRestartPhases)
    EXPECT(phases.count(phase), "SDRAM reset sweep: no loss met the restart in phase %s", phase.c_str());
  for (const auto& entry : phases) {
    unsigned losses = 0;
    for (const auto& outcome : entry.second) losses += outcome.second;
    EXPECT(std::find(kRestartPhases.begin(), kRestartPhases.end(), entry.first) != kRestartPhases.end(),
           "SDRAM reset sweep: %u losses met the restart in an unnamed phase %s", losses, entry.first.c_str());
  }

  // A header that arrives in the SDRAM reset is refused
  bench.lose_pll_lock('B', 20 * kUs, true);
  host.wait(3 * kUs);
  host.expect_error(bridge::chunk_write(host.next_seq(), 0, 1, {0x5A0000FF}), bridge::IN_RESET,
                    "CHUNK_WRITE in the SDRAM reset");
  pll_b_back(host, "the end of the last PLL B loss");
  EXPECT(host.status("after the last loss").committed(0) == 1, "count changed by a frame refused in the reset");
}

const std::map<std::string, std::function<void(const Work&, uint64_t)>>& scenarios() {
  static const std::map<std::string, std::function<void(const Work&, uint64_t)>> table = {
      {"abort_results_in_flight", abort_results_in_flight},
      {"ack_after_resume", ack_after_resume},
      {"bridge_clock_stops_in_reset", bridge_clock_stops_in_reset},
      {"chunk_restart_offset0", chunk_restart_offset0},
      {"chunk_write_scanned_buffer", chunk_write_scanned_buffer},
      {"chunk_write_stale_offset", chunk_write_stale_offset},
      {"host_dies_mid_frame", host_dies_mid_frame},
      {"restart_stale_report", restart_stale_report},
      {"resume_after_done", resume_after_done},
      {"sdram_reset_confirm_in_flight", sdram_reset_confirm_in_flight},
  };
  return table;
}

}  // namespace

// Runs one scenario of tests/cases/protocol on the basic case, on a card of
// its own, and gives the time it simulated
uint64_t protocol_scenario(const std::string& scenario, const std::string& cases_dir, uint64_t seed) {
  auto found = scenarios().find(scenario);
  if (found == scenarios().end()) throw std::runtime_error("no protocol scenario " + scenario);
  Work w = read_work(cases_dir + "/basic");
  std::printf("case %s: N %u, %zu expected pairs\n", w.name.c_str(), w.search.regs.chunk_len, w.pairs.size());
  simulated_ps = 0;
  found->second(w, seed * 1000 + 40 + std::distance(scenarios().begin(), found));
  return simulated_ps;
}

}  // namespace tbtop
