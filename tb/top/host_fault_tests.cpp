// ============================================================================
// host_fault_tests.cpp    Host unit rules across resets and open frames
// ============================================================================
#include <cstdio>
#include <functional>
#include <iterator>
#include <map>
#include <memory>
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
// Card and case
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

std::unique_ptr<Card> power_up(uint64_t seed) {
  BenchConfig config;
  config.seed = seed;
  config.bridge.seed = seed;
  config.bridge.tx_capacity = 256;
  config.bridge.rx_capacity = 256;
  auto card = std::make_unique<Card>(config);
  if (!card->host.wait_ready(6 * kMs)) throw std::runtime_error("card never ready, test stopped");
  return card;
}

struct Work {
  alz::Case search;
  std::vector<alz::Pair> pairs;
};

Work read_work(const std::string& path) {
  Work w;
  w.search = alz::read_case(path + ".case");
  w.pairs = alz::run(w.search).pairs;
  return w;
}

uint64_t pass_limit_ps(const Work& w) {
  return 8 * (uint64_t(w.search.regs.chunk_len) / 2 + w.search.regs.guard) * 10000 + 3 * kMs;
}

bool load_case(Host& host, const Work& w) {
  bool ok = host.load_registers(w.search.regs);
  ok &= host.load_store(w.search, 32);
  ok &= host.load_slots(w.search);
  host.start_chunk(0, w.search.chunk, 512, 2);
  ok &= host.finish_chunk(20 * kMs);
  return ok;
}

// Chunk word a of buffer b as the SDRAM holds it
uint32_t sdram_word(Bench& bench, uint32_t buffer, uint32_t a) {
  return bench.sdram().peek(2 * buffer + (a >> 22 & 1), a >> 9 & 0x1FFF, a & 0x1FF);
}

std::vector<uint32_t> test_words(uint32_t tag, uint32_t count) {
  std::vector<uint32_t> words;
  for (uint32_t i = 0; i < count; ++i) words.push_back(tag << 16 | i);
  return words;
}

// ----------------------------------------------------------------------------
// PASS_START behind a replay frame in DONE
// ----------------------------------------------------------------------------
// The host acknowledges every result while the replay frame is being sent,
// as collision rule 4 allows, then asks for the next pass. The three frames
// go out in one burst, so the card executes them back to back after RESUME.
void pass_start_open_frame(const Work& w, uint64_t seed) {
  auto card = power_up(seed);
  Host& host = card->host;
  load_case(host, w);

  host.auto_ack = false;
  host.start_pass(0);
  host.wait_pass_report(pass_limit_ps(w));
  uint32_t total = host.results().received();
  StopReport done = host.status("pass done");
  std::printf("pass done: %s\n", done.describe().c_str());
  EXPECT(done.state() == DONE && done.held() == total && total >= 16,
         "before RESUME: state %u, %u results held of %u, expected DONE with at least 16 held", done.state(),
         done.held(), total);

  uint64_t bad_before = host.device().bad_card_frames();
  host.results().resume_from(0);
  uint8_t resume_seq = host.send(bridge::command(bridge::RESUME, host.next_seq()));
  host.ack(total);
  uint8_t start_seq = host.send(bridge::command(bridge::PASS_START, host.next_seq(), 0));
  CardFrame reply = host.answer(resume_seq, 1 * kMs, "RESUME in DONE");
  EXPECT(reply.opcode == bridge::CARD_ACK, "RESUME answered with %s code %u", opcode_name(reply.opcode), reply.arg);
  reply = host.answer(start_seq, 1 * kMs, "PASS_START behind the replay frame");
  std::printf("PASS_START behind the replay frame: %s code %u\n", opcode_name(reply.opcode), reply.arg);
  EXPECT(reply.opcode == bridge::CARD_ERROR && reply.arg == bridge::BUSY,
         "PASS_START with the replay frame open answered with %s code %u, expected ERROR code %u",
         opcode_name(reply.opcode), reply.arg, unsigned(bridge::BUSY));
  host.wait(50 * kUs);
  EXPECT(host.device().bad_card_frames() == bad_before, "%llu card frames with a bad check after PASS_START",
         (unsigned long long)(host.device().bad_card_frames() - bad_before));
  EXPECT(host.device().discarded_card_words() == 0, "%llu card words outside frames after PASS_START",
         (unsigned long long)host.device().discarded_card_words());

  // Once the replay frame has ended the next pass starts and is whole
  StopReport idle = host.status("after the replay");
  EXPECT(idle.state() == DONE && idle.held() == 0 && idle.ack_point() == total,
         "after the replay: state %u, %u held, ack point %u, expected DONE, 0 and %u", idle.state(), idle.held(),
         idle.ack_point(), total);
  host.auto_ack = true;
  host.start_pass(0);
  host.wait_pass_report(pass_limit_ps(w));
  compare_pairs(w.pairs, host.results().pairs(), "pass after the replay");
  host.ack_all("final acknowledgement");
}

// ----------------------------------------------------------------------------
// Abort flag seen by the parser alone, across a core reset
// ----------------------------------------------------------------------------
// The SDRAM reset starts after the frame is admitted and before any payload
// word arrives, so no word reaches the SDRAM unit and only the parser sees
// the abort.
void abort_flag_core_reset(const Work&, uint64_t seed, bool by_pll) {
  auto card = power_up(seed);
  Host& host = card->host;
  Bench& bench = card->bench;
  host.expect_ack(bridge::chunk_write(host.next_seq(), 0, 0, test_words(0x1111, 16)), "CHUNK_WRITE A at 0");

  Words frame = bridge::chunk_write(host.next_seq(), 0, 16, test_words(0x2222, 16));
  uint8_t seq = host.send(Words(frame.begin(), frame.begin() + 3));
  host.wait(5 * kUs);
  bench.lose_pll_lock('B', 20 * kUs, true);
  host.wait_until([&] { return bench.sdram_in_reset(); }, 20 * kUs, "the SDRAM reset");
  host.device().send(Words(frame.begin() + 3, frame.end()));
  CardFrame reply = host.answer(seq, 1 * kMs, "CHUNK_WRITE cut before its first word");
  EXPECT(reply.opcode == bridge::CARD_ERROR && reply.arg == bridge::SDRAM_RESET_ERROR,
         "frame cut before its first word answered with %s code %u, expected ERROR code %u",
         opcode_name(reply.opcode), reply.arg, unsigned(bridge::SDRAM_RESET_ERROR));
  host.wait_until([&] { return !bench.pll_loss_active('B') && bench.pll_locked('B') && !bench.sdram_in_reset(); },
                  1 * kMs, "the end of the PLL B loss");
  EXPECT(sdram_word(bench, 0, 16) != 0x22220000, "a word of the cut frame reached the SDRAM");

  // Core reset before any STOP_REPORT
  const char* cause = by_pll ? "PLL A loss" : "SOFT_RESET";
  if (by_pll) {
    bench.lose_pll_lock('A', 20 * kUs, true);
    host.wait_until([&] { return bench.core_in_reset(); }, 5 * kUs, "the core reset");
    host.wait_until([&] { return !bench.core_in_reset(); }, 1 * kMs, "the end of the core reset");
  } else {
    host.expect_ack(bridge::command(bridge::SOFT_RESET, host.next_seq()), "SOFT_RESET");
  }
  CardFrame counters = host.call(bridge::reg_read(host.next_seq(), REG_COUNTERS + 8, 1), "COUNTERS word 8");
  EXPECT(counters.opcode == bridge::CARD_REG_DATA && counters.payload.size() == 1 && (counters.payload[0] & 1),
         "after the %s: COUNTERS word 8 reads %08X, abort flag expected set", cause,
         counters.payload.empty() ? 0u : counters.payload[0]);
  StopReport shown = host.status("first STATUS after the core reset");
  std::printf("after the %s: %s\n", cause, shown.describe().c_str());
  EXPECT(shown.chunk_aborted() && shown.committed(0) == 16,
         "after the %s: abort flag %d, committed count %u, expected set and 16", cause, shown.chunk_aborted(),
         shown.committed(0));
  StopReport cleared = host.status("second STATUS");
  EXPECT(!cleared.chunk_aborted(), "after the %s: abort flag still set once shown", cause);
}

// ----------------------------------------------------------------------------
// PLL A loss inside a chunk-write frame
// ----------------------------------------------------------------------------
// Part of the frame reaches the SDRAM unit before the core reset drops the
// rest. No SDRAM reset happens, so the next frame commits and the abort flag
// stays clear.
void chunk_frame_core_reset(const Work&, uint64_t seed) {
  auto card = power_up(seed);
  Host& host = card->host;
  Bench& bench = card->bench;
  host.expect_ack(bridge::chunk_write(host.next_seq(), 0, 0, test_words(0x1111, 16)), "CHUNK_WRITE A at 0");

  Words frame = bridge::chunk_write(host.next_seq(), 0, 16, test_words(0x3333, 64));
  host.device().send(Words(frame.begin(), frame.begin() + 3 + 24));
  host.wait_until([&] { return sdram_word(bench, 0, 16 + 15) == 0x3333000F; }, 200 * kUs,
                  "16 words of the frame in the SDRAM");
  bench.lose_pll_lock('A', 20 * kUs, true);
  host.wait_until([&] { return bench.core_in_reset(); }, 5 * kUs, "the core reset");
  host.wait_until([&] { return !bench.core_in_reset(); }, 1 * kMs, "the end of the core reset");
  EXPECT(!bench.sdram_in_reset(), "SDRAM domain in reset after the PLL A loss");

  StopReport after = host.status("after the PLL A loss");
  std::printf("after the PLL A loss: %s\n", after.describe().c_str());
  EXPECT(after.committed(0) == 16 && !after.chunk_aborted(),
         "after the PLL A loss: committed count %u, abort flag %d, expected 16 and clear", after.committed(0),
         after.chunk_aborted());

  // The frame sent again at the committed count, then one more behind it
  for (uint32_t offset : {16u, 80u}) {
    std::string what = "CHUNK_WRITE A at " + std::to_string(offset) + " after the PLL A loss";
    CardFrame reply = host.call(bridge::chunk_write(host.next_seq(), 0, offset, test_words(0x4444 + offset, 64)),
                                what.c_str());
    EXPECT(reply.opcode == bridge::CARD_ACK, "%s answered with %s code %u", what.c_str(), opcode_name(reply.opcode),
           reply.arg);
  }
  StopReport end = host.status("after the frames");
  std::printf("after the frames: %s\n", end.describe().c_str());
  EXPECT(end.committed(0) == 144 && !end.chunk_aborted() && sdram_word(bench, 0, 16) == 0x44540000,
         "after the frames: committed count %u, abort flag %d, word 16 %08X, expected 144, clear and 44540000",
         end.committed(0), end.chunk_aborted(), sdram_word(bench, 0, 16));
}

const std::map<std::string, std::function<void(const Work&, uint64_t)>>& scenarios() {
  static const std::map<std::string, std::function<void(const Work&, uint64_t)>> table = {
      {"pass_start_open_frame", pass_start_open_frame},
      {"abort_flag_soft_reset", [](const Work& w, uint64_t s) { abort_flag_core_reset(w, s, false); }},
      {"abort_flag_pll_a_loss", [](const Work& w, uint64_t s) { abort_flag_core_reset(w, s, true); }},
      {"chunk_frame_pll_a_loss", chunk_frame_core_reset},
  };
  return table;
}

}  // namespace

// Runs one host fault scenario on the dense_results case, on a card of its
// own, and gives the time it simulated
uint64_t host_fault_test(const std::string& scenario, const std::string& cases_dir, uint64_t seed) {
  auto found = scenarios().find(scenario);
  if (found == scenarios().end()) throw std::runtime_error("no host fault scenario " + scenario);
  Work w = read_work(cases_dir + "/dense_results");
  std::printf("case dense_results: N %u, %zu expected pairs\n", w.search.regs.chunk_len, w.pairs.size());
  simulated_ps = 0;
  found->second(w, seed * 1000 + 70 + std::distance(scenarios().begin(), found));
  return simulated_ps;
}

}  // namespace tbtop
