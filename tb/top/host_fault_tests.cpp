// ============================================================================
// host_fault_tests.cpp    Host unit rules across resets and open frames
// ============================================================================
#include <algorithm>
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

// A quick reader takes the card's words within a few bridge cycles
std::unique_ptr<Card> power_up(uint64_t seed, bool quick_reader = false) {
  BenchConfig config;
  config.seed = seed;
  config.bridge.seed = seed;
  config.bridge.tx_capacity = 256;
  config.bridge.rx_capacity = 256;
  if (quick_reader) {
    config.bridge.drain_min = 1;
    config.bridge.drain_max = 4;
  }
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

// ----------------------------------------------------------------------------
// PLL A loss inside the core reset of a SOFT_RESET
// ----------------------------------------------------------------------------
// SOFT_RESET keeps the bridge FIFOs out of its core reset. A PLL A unlock in
// that reset must reset them all the same, so the bridge takes no more than
// the 8 words of its own receive buffer until the core is back.
void soft_reset_pll_a_loss(const Work& w, uint64_t seed) {
  auto card = power_up(seed);
  Host& host = card->host;
  Bench& bench = card->bench;
  host.expect_ack(bridge::chunk_write(host.next_seq(), 0, 0, test_words(0x1111, 16)), "CHUNK_WRITE A at 0");

  host.send(bridge::command(bridge::SOFT_RESET, host.next_seq()));
  host.wait_until([&] { return bench.core_in_reset(); }, 1 * kMs, "the core reset of SOFT_RESET");
  bench.lose_pll_lock('A', 20 * kUs, true);
  host.restart();
  host.wait(1 * kUs);
  EXPECT(bench.core_in_reset() && bench.pll_loss_active('A'), "core reset over 1 us into the PLL A loss");

  uint64_t read_before = bench.words_read_in_core_reset();
  uint64_t sent_at = bench.now();
  Words store = pack_bases(w.search.store, 0, 512);
  uint8_t store_seq = host.send(bridge::store_write(host.next_seq(), 0, store));
  std::vector<uint8_t> reads;
  for (int i = 0; i < 12; ++i) reads.push_back(host.send(bridge::reg_read(host.next_seq(), REG_ID, 1)));
  const uint32_t nonce = 0x50F7;
  uint8_t status_seq = host.send(bridge::command(bridge::STATUS, host.next_seq(), nonce));
  host.wait_until([&] { return !bench.core_in_reset(); }, 1 * kMs, "the end of the core reset");
  uint64_t read_in_reset = bench.words_read_in_core_reset() - read_before;
  std::printf("SOFT_RESET with a PLL A loss: core reset ended %.2f us after the commands were sent, %llu bridge "
              "words read with the core in reset\n",
              double(bench.now() - sent_at) / 1e6, (unsigned long long)read_in_reset);
  EXPECT(read_in_reset <= 8, "%llu bridge words read with the core in reset after a PLL A loss inside SOFT_RESET, "
         "more than the 8 of the bridge's receive buffer", (unsigned long long)read_in_reset);

  // Every command is answered once the core is back, in the order sent
  CardFrame reply = host.answer(store_seq, 3 * kMs, "STORE_WRITE sent in the core reset");
  unsigned refused = 0;
  while (reply.opcode == bridge::CARD_ERROR && reply.arg == bridge::IN_RESET && refused < 100) {
    ++refused;
    reply = host.call(bridge::store_write(host.next_seq(), 0, store), "STORE_WRITE after the core reset");
  }
  EXPECT(reply.opcode == bridge::CARD_ACK, "STORE_WRITE after the PLL A loss answered with %s code %u",
         opcode_name(reply.opcode), reply.arg);
  unsigned normal = 0;
  for (uint8_t seq : reads) {
    reply = host.answer(seq, 1 * kMs, "REG_READ sent in the core reset");
    if (reply.opcode == bridge::CARD_REG_DATA && reply.payload.size() == 1 && reply.payload[0] == kCardId) ++normal;
  }
  EXPECT(normal == reads.size(), "%u of %zu REG_READ sent in the core reset answered with the ID", normal,
         reads.size());
  reply = host.answer(status_seq, 1 * kMs, "STATUS sent in the core reset");
  EXPECT(reply.opcode == bridge::CARD_STOP_REPORT && reply.arg == nonce && reply.payload.size() == 16 &&
             reply.payload[6] == 16 && reply.payload[8] >> 16 == 0,
         "STATUS sent in the core reset answered with %s code %u, committed %u, pass count %u",
         opcode_name(reply.opcode), reply.arg, reply.payload.size() == 16 ? reply.payload[6] : 0,
         reply.payload.size() == 16 ? reply.payload[8] >> 16 : 0);
}

// ----------------------------------------------------------------------------
// Bridge clock loss in the wait that follows an ACK
// ----------------------------------------------------------------------------
// RESUME in DONE starts a replay frame of 64 results, and the command queued
// behind it is answered ahead of that frame, so its action waits for the
// frame's end. The host takes the ACK, then the bridge clock stops. Once the
// transmit FIFO holds the last word of an ACK the command must be carried
// out, so the host always knows: an ACK received means done.
struct Actions {
  bool     ext_last = false, core_last = false, replay_last = false;
  unsigned ext_resets = 0, core_resets = 0, replays = 0;

  void watch(Bench& bench) {
    bool ext = bench.ext_in_reset(), core = bench.core_in_reset(), replay = bench.replay_requested();
    ext_resets += ext && !ext_last;
    core_resets += core && !core_last;
    replays += replay && !replay_last;
    ext_last = ext;
    core_last = core;
    replay_last = replay;
  }

  unsigned count(uint8_t opcode) const {
    return opcode == bridge::EXT_RESET ? ext_resets : opcode == bridge::SOFT_RESET ? core_resets : replays;
  }
};

void action_after_bridge_loss(const Work& w, uint64_t seed, uint8_t opcode) {
  auto card = power_up(seed, true);
  Host& host = card->host;
  Bench& bench = card->bench;
  const char* name = opcode_name(opcode);
  load_case(host, w);

  host.auto_ack = false;
  host.start_pass(0);
  host.wait_pass_report(pass_limit_ps(w));
  uint32_t total = host.results().received();
  StopReport done = host.status("pass done");
  EXPECT(done.state() == DONE && done.held() == total && total >= 128,
         "before RESUME: state %u, %u results held of %u, expected DONE with at least 128 held", done.state(),
         done.held(), total);

  Actions actions;
  host.watcher = [&] { actions.watch(bench); };
  host.results().resume_from(0);
  uint8_t resume_seq = host.send(bridge::command(bridge::RESUME, host.next_seq()));
  uint8_t seq = host.send(bridge::command(opcode, host.next_seq()));
  CardFrame reply = host.answer(resume_seq, 1 * kMs, "RESUME in DONE");
  EXPECT(reply.opcode == bridge::CARD_ACK, "RESUME in DONE answered with %s code %u", opcode_name(reply.opcode),
         reply.arg);
  reply = host.answer(seq, 1 * kMs, name);
  EXPECT(reply.opcode == bridge::CARD_ACK, "%s behind RESUME answered with %s code %u", name,
         opcode_name(reply.opcode), reply.arg);
  // The replay of the RESUME ahead counts as one action of its own
  unsigned before = opcode == bridge::RESUME ? 1 : 0;
  EXPECT(actions.count(opcode) == before, "%s: %u actions when its ACK arrived, expected %u", name,
         actions.count(opcode), before);
  uint64_t stop = bench.now();
  host.device().stop_clock(stop, 40 * kUs);
  host.wait_until([&] { return bench.bridge_in_reset(); }, 2 * kUs, "the bridge reset");
  bool early = actions.count(opcode) != before;
  std::printf("%s: ACK received, bridge clock stopped, bridge reset %.2f us later, action %s\n", name,
              double(bench.now() - stop) / 1e6, early ? "taken before it" : "not yet taken");
  EXPECT(!early, "%s: the action was taken before the bridge reset, so the wait after the ACK was not reached",
         name);
  uint64_t reset_at = bench.now();

  host.wait_until([&] { return !bench.reset_n(); }, 100 * kUs, "RESET_N low");
  host.wait_until([&] { return bench.reset_n(); }, 3 * kMs, "RESET_N high");
  host.restart();
  StopReport after = host.status("after the bridge reset");
  host.watcher = nullptr;
  unsigned taken = actions.count(opcode) - before;
  std::printf("%s: %u actions after the bridge reset began at %.1f us, then %s\n", name, taken,
              double(reset_at) / 1e6, after.describe().c_str());
  EXPECT(taken == 1, "%s whose ACK the host received was not carried out after the bridge reset (%u actions)", name,
         taken);
  if (opcode == bridge::SOFT_RESET)
    EXPECT(after.state() == IDLE && after.pass_count() == 0 && after.held() == 0,
           "after SOFT_RESET and the bridge reset: state %u, pass count %u, %u held, expected IDLE, 0 and 0",
           after.state(), after.pass_count(), after.held());
  else
    EXPECT(after.state() == DONE && after.held() == total,
           "after %s and the bridge reset: state %u, %u held, expected DONE and %u", name, after.state(),
           after.held(), total);
}

// ----------------------------------------------------------------------------
// Stop report lost in a bridge reset
// ----------------------------------------------------------------------------
// The host stops reading, the report that shows the chunk write aborted flag
// reaches the bridge device, and a bridge clock loss drops it there. The flag
// must still show, and only a STATUS that returns its ticket clears it.
void lost_stop_report(const Work&, uint64_t seed) {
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
  CardFrame reply = host.answer(seq, 1 * kMs, "CHUNK_WRITE cut by the SDRAM reset");
  EXPECT(reply.opcode == bridge::CARD_ERROR && reply.arg == bridge::SDRAM_RESET_ERROR,
         "frame cut by the SDRAM reset answered with %s code %u", opcode_name(reply.opcode), reply.arg);
  host.wait_until([&] { return !bench.pll_loss_active('B') && bench.pll_locked('B') && !bench.sdram_in_reset(); },
                  1 * kMs, "the end of the PLL B loss");
  StopReport counted = host.counters("COUNTERS before the lost report");
  EXPECT(counted.chunk_aborted() && counted.abort_ticket() != 0, "COUNTERS before the lost report: flag %d, ticket %u",
         counted.chunk_aborted(), counted.abort_ticket());

  // The report reaches the device and is dropped there by RESET_N
  host.device().set_reading(false);
  const uint32_t nonce = 0x1057;
  uint8_t status_seq = host.send(bridge::command(bridge::STATUS, host.next_seq(), nonce));
  uint32_t header = 0x5EB1u << 16 | uint32_t(bridge::CARD_STOP_REPORT) << 8 | status_seq;
  host.wait_until([&] { return bench.card_header_cycle(header) != 0; }, 1 * kMs, "the stop report on the bus");
  host.wait(2 * kUs);
  host.device().stop_clock(bench.now(), 40 * kUs);
  host.wait_until([&] { return !bench.reset_n(); }, 100 * kUs, "RESET_N low");
  host.wait_until([&] { return bench.reset_n(); }, 3 * kMs, "RESET_N high");
  host.restart();
  host.device().set_reading(true);
  CardFrame late;
  EXPECT(!host.late_answer(status_seq, late), "the stop report reached the host before the bridge reset");

  StopReport after = host.status("first STATUS after the lost report");
  std::printf("after the lost stop report: %s\n", after.describe().c_str());
  EXPECT(after.chunk_aborted() && after.committed(0) == 16,
         "after the lost stop report: abort flag %d, committed count %u, expected set and 16",
         after.chunk_aborted(), after.committed(0));
  uint32_t ticket = after.abort_ticket();
  StopReport returned = host.status("STATUS that returns the ticket");
  EXPECT(!returned.chunk_aborted(), "abort flag still set after a STATUS that returned its ticket %u", ticket);
}

// ----------------------------------------------------------------------------
// Clearing after ABORT, timed at the bridge pins
// ----------------------------------------------------------------------------
// Each round aborts a pass, or the clearing of the ABORT before it, and
// answers a burst of probes queued behind the ABORT. The clearing is timed in
// core cycles from the ABORT pulse of the host unit, and the answers by the
// card headers on the bridge bus, from the ACK of ABORT to the last IN_RESET
// answer to RESUME and to the last BUSY answer to PASS_START. The limits are
// those of the interface specification, section 2.7.
constexpr int64_t kInResetEndCycles = 280;
constexpr int64_t kBusyEndCycles    = 290;
constexpr double  kInResetLimitUs   = 3.0;
constexpr double  kBusyLimitUs      = 3.0;

struct BusHeaders {
  std::map<uint32_t, uint64_t> first_ps;
  bool     ext_last = false, clearing_last = false;
  uint64_t ext_rise_ps = 0, ext_fall_ps = 0;
  uint64_t abort_ps = 0, in_reset_end_ps = 0, busy_end_ps = 0;

  void watch(Bench& bench) {
    bool ext = bench.ext_reset_at_core(), clearing = bench.abort_clearing();
    if (bench.abort_requested()) abort_ps = bench.now();
    if (ext && !ext_last) ext_rise_ps = bench.now();
    if (!ext && ext_last) ext_fall_ps = bench.now();
    if (!clearing && clearing_last) busy_end_ps = bench.now();
    ext_last = ext;
    clearing_last = clearing;
    if (!bench.card_writing()) return;
    uint32_t word = bench.card_word();
    if (word >> 16 == 0x5EB1 && !first_ps.count(word)) first_ps[word] = bench.now();
  }

  double since_us(uint32_t opcode, uint8_t seq, uint64_t from_ps) const {
    auto found = first_ps.find(0x5EB1u << 16 | opcode << 8 | seq);
    return found == first_ps.end() ? -1.0 : double(int64_t(found->second - from_ps)) / 1e6;
  }
};

struct Window {
  double last = -1.0;    // last answer with the code, us after the ACK of ABORT
  double next = -1.0;    // first answer without it that follows
  unsigned seen = 0;
  double ext_rise = 0, ext_fall = 0;    // ext reset, us after the ACK of ABORT
  int64_t ack_cycle = 0, in_reset_cycle = 0, busy_cycle = 0;   // core cycles after ABORT was executed
};

// Sends ABORT and probes behind it, and finds the window of one answer code
Window probe_after_abort(Host& host, BusHeaders& headers, uint8_t opcode, uint32_t code, unsigned probes) {
  headers.first_ps.clear();
  uint8_t abort_seq = host.send(bridge::command(bridge::ABORT, host.next_seq()));
  std::vector<uint8_t> seqs;
  for (unsigned i = 0; i < probes; ++i)
    seqs.push_back(host.send(bridge::command(opcode, host.next_seq())));
  CardFrame reply = host.answer(abort_seq, 1 * kMs, "ABORT");
  EXPECT(reply.opcode == bridge::CARD_ACK, "ABORT answered with %s code %u", opcode_name(reply.opcode), reply.arg);
  Window window;
  uint64_t ack_ps = 0;
  auto found = headers.first_ps.find(0x5EB1u << 16 | uint32_t(bridge::CARD_ACK) << 8 | abort_seq);
  if (found != headers.first_ps.end()) ack_ps = found->second;
  EXPECT(ack_ps != 0, "ACK of ABORT not seen on the bridge bus");
  for (uint8_t seq : seqs) {
    reply = host.answer(seq, 1 * kMs, opcode_name(opcode));
    if (window.next >= 0) continue;
    bool coded = reply.opcode == bridge::CARD_ERROR && reply.arg == code;
    double at = headers.since_us(reply.opcode, seq, ack_ps);
    if (coded) {
      window.last = at;
      ++window.seen;
    } else if (window.seen) {
      window.next = at;
    }
  }
  window.ext_rise = double(int64_t(headers.ext_rise_ps - ack_ps)) / 1e6;
  window.ext_fall = double(int64_t(headers.ext_fall_ps - ack_ps)) / 1e6;
  window.ack_cycle = (int64_t(ack_ps) - int64_t(headers.abort_ps)) / 10000;
  window.in_reset_cycle = (int64_t(headers.ext_fall_ps) - int64_t(headers.abort_ps)) / 10000;
  window.busy_cycle = (int64_t(headers.busy_end_ps) - int64_t(headers.abort_ps)) / 10000;
  return window;
}

void abort_clearing(const Work&, uint64_t seed) {
  auto card = power_up(seed, true);
  Host& host = card->host;
  BusHeaders headers;
  host.watcher = [&] { headers.watch(card->bench); };

  // A chunk and registers for a pass of 160 us without slots, so no result
  const uint32_t words = 1024;
  host.expect_ack(bridge::chunk_write(host.next_seq(), 0, 0, test_words(0x1357, words)), "CHUNK_WRITE A");
  host.write_regs(REG_CHUNK_LEN, {16 * words, 8 * words}, "CHUNK_LEN and MIDPOINT");

  const unsigned rounds = 10;
  double in_reset_max = 0, busy_max = 0, in_reset_min = 1e9, busy_min = 1e9;
  unsigned starts = 0;
  double in_reset_limit = planted().short_in_reset ? kInResetLimitUs / 2 : kInResetLimitUs;
  double busy_limit = planted().short_busy ? kBusyLimitUs / 2 : kBusyLimitUs;
  int64_t in_reset_cycles = planted().short_in_reset ? kInResetEndCycles / 2 : kInResetEndCycles;
  int64_t busy_cycles = planted().short_busy ? kBusyEndCycles / 2 : kBusyEndCycles;
  int64_t in_reset_first = 1 << 30, in_reset_last = 0, busy_first = 1 << 30, busy_last = 0;
  for (unsigned round = 0; round < rounds; ++round) {
    Window resume = probe_after_abort(host, headers, bridge::RESUME, bridge::IN_RESET, 24);
    Window start = probe_after_abort(host, headers, bridge::PASS_START, bridge::BUSY, 24);
    std::printf("round %u: ext reset %.2f to %.2f us; RESUME IN_RESET %u times, last %.2f us, next answer %.2f us; "
                "PASS_START BUSY %u times, last %.2f us, next answer %.2f us\n",
                round, resume.ext_rise, resume.ext_fall, resume.seen, resume.last, resume.next, start.seen,
                start.last, start.next);
    std::printf("round %u: core cycles after ABORT was executed: ACK on the bus %lld and %lld, IN_RESET ends %lld, "
                "BUSY ends %lld\n",
                round, (long long)resume.ack_cycle, (long long)start.ack_cycle, (long long)resume.in_reset_cycle,
                (long long)start.busy_cycle);
    EXPECT(resume.seen > 0 && resume.next > 0, "round %u: no IN_RESET window for RESUME after ABORT", round);
    EXPECT(start.seen > 0 && start.next > 0, "round %u: no BUSY window for PASS_START after ABORT", round);
    EXPECT(resume.last <= in_reset_limit, "round %u: RESUME answered IN_RESET %.2f us after the ACK of ABORT, limit "
           "%.2f us", round, resume.last, in_reset_limit);
    EXPECT(start.last <= busy_limit, "round %u: PASS_START answered BUSY %.2f us after the ACK of ABORT, limit %.2f "
           "us", round, start.last, busy_limit);
    EXPECT(resume.in_reset_cycle > 0 && resume.in_reset_cycle <= in_reset_cycles,
           "round %u: ext reset seen by the host unit until %lld core cycles after ABORT, limit %lld", round,
           (long long)resume.in_reset_cycle, (long long)in_reset_cycles);
    EXPECT(start.busy_cycle > 0 && start.busy_cycle <= busy_cycles,
           "round %u: clearing until %lld core cycles after ABORT, limit %lld", round, (long long)start.busy_cycle,
           (long long)busy_cycles);
    in_reset_first = std::min(in_reset_first, resume.in_reset_cycle);
    in_reset_last = std::max(in_reset_last, resume.in_reset_cycle);
    busy_first = std::min(busy_first, start.busy_cycle);
    busy_last = std::max(busy_last, start.busy_cycle);
    in_reset_max = std::max(in_reset_max, resume.last);
    in_reset_min = std::min(in_reset_min, resume.last);
    busy_max = std::max(busy_max, start.last);
    busy_min = std::min(busy_min, start.last);
    starts += start.next > 0;
  }
  host.expect_ack(bridge::command(bridge::ABORT, host.next_seq()), "last ABORT");
  host.watcher = nullptr;
  std::printf("clearing over %u rounds: IN_RESET ends %lld to %lld and BUSY %lld to %lld core cycles after ABORT; "
              "last IN_RESET answer %.2f to %.2f us, last BUSY answer %.2f to %.2f us after the ACK of ABORT on the bus; "
              "%u passes started\n",
              rounds, (long long)in_reset_first, (long long)in_reset_last, (long long)busy_first, (long long)busy_last,
              in_reset_min, in_reset_max, busy_min, busy_max, starts);
}

// ----------------------------------------------------------------------------
// Slot builds behind ABORT
// ----------------------------------------------------------------------------
// The loader's writes to the word tables, NEXT lists and slot configurations
// are not gated by the ABORT holds. Each round aborts a pass and rebuilds
// every slot in a burst queued behind the ABORT, so the first build meets the
// ext reset and the holds. The tables must be those of the model, in
// SLOT_STATUS and in the next pass.
void slot_builds_behind_abort(const Work& w, uint64_t seed) {
  auto card = power_up(seed);
  Host& host = card->host;
  load_case(host, w);
  std::vector<int> used;
  for (int slot = 0; slot < alz::kSlots; ++slot)
    if (w.search.slots[slot].used) used.push_back(slot);

  Bench& bench = card->bench;
  bool ext_last = false;
  uint64_t ext_rise_ps = 0, ext_fall_ps = 0;
  host.watcher = [&] {
    bool ext = bench.ext_in_reset();
    if (ext && !ext_last) ext_rise_ps = bench.now();
    if (!ext && ext_last) ext_fall_ps = bench.now();
    ext_last = ext;
  };
  unsigned at_once = 0;
  for (unsigned round = 0; round < 3; ++round) {
    host.start_pass(0);
    host.auto_ack = true;
    host.wait_until([&] { return host.results().received() >= 1; }, pass_limit_ps(w), "a first result");

    // An acknowledgement of the aborted pass sent after the ABORT would be
    // answered ACK_RANGE, so the host stops acknowledging until the next pass
    host.auto_ack = false;
    uint8_t abort_seq = host.send(bridge::command(bridge::ABORT, host.next_seq()));
    std::vector<std::pair<uint8_t, int>> loads;
    for (int slot : used) {
      const alz::Slot& s = w.search.slots[slot];
      loads.push_back({host.send(bridge::slot_load(host.next_seq(), slot, s.base, s.length, s.query_lo, s.query_hi)),
                       slot});
    }
    CardFrame reply = host.answer(abort_seq, 1 * kMs, "ABORT");
    uint64_t abort_ps = bench.now();
    EXPECT(reply.opcode == bridge::CARD_ACK, "ABORT answered with %s code %u", opcode_name(reply.opcode), reply.arg);
    std::vector<int> again;
    unsigned first_try = 0;
    for (size_t i = 0; i < loads.size(); ++i) {
      reply = host.answer(loads[i].first, 1 * kMs, "SLOT_LOAD behind ABORT");
      if (i == 0)
        std::printf("round %u: ext reset %.2f to %.2f us, first SLOT_LOAD answered %.2f us after the ACK of ABORT\n",
                    round, double(int64_t(ext_rise_ps - abort_ps)) / 1e6, double(int64_t(ext_fall_ps - abort_ps)) / 1e6,
                    double(bench.now() - abort_ps) / 1e6);
      if (reply.opcode == bridge::CARD_ACK) {
        if (again.empty()) ++first_try;
      } else {
        EXPECT(reply.opcode == bridge::CARD_ERROR && reply.arg == bridge::IN_RESET,
               "SLOT_LOAD behind ABORT answered with %s code %u", opcode_name(reply.opcode), reply.arg);
        again.push_back(loads[i].second);
      }
    }
    std::printf("round %u: %u SLOT_LOAD behind ABORT taken at once, %zu answered IN_RESET and sent again\n", round,
                first_try, again.size());
    at_once += first_try > 0;
    for (int slot : again) {
      const alz::Slot& s = w.search.slots[slot];
      host.expect_ack(bridge::slot_load(host.next_seq(), slot, s.base, s.length, s.query_lo, s.query_hi),
                      "SLOT_LOAD sent again");
    }
    host.wait(10 * kUs);
  }
  host.watcher = nullptr;
  host.auto_ack = true;
  EXPECT(at_once == 3, "the first SLOT_LOAD behind ABORT was taken in %u of 3 rounds", at_once);

  std::vector<uint32_t> status = host.read_regs(REG_SLOT_STATUS, alz::kSlots, "SLOT_STATUS");
  for (int slot = 0; slot < alz::kSlots; ++slot) {
    const alz::Slot& s = w.search.slots[slot];
    uint32_t expected = 0;
    if (s.used) {
      alz::SlotTable table = alz::build_slot(w.search, slot);
      expected = (table.loaded ? 1u : 0u) | (table.failed ? 2u : 0u) | uint32_t(table.hash_select) << 4 |
                 s.length << 16;
    }
    EXPECT(status[slot] == expected, "SLOT_STATUS[%d] reads %08X after the builds behind ABORT, expected %08X", slot,
           status[slot], expected);
  }
  host.start_pass(0);
  host.wait_pass_report(pass_limit_ps(w));
  compare_pairs(w.pairs, host.results().pairs(), "pass after the builds behind ABORT");
  host.ack_all("final acknowledgement");
}

const std::map<std::string, std::function<void(const Work&, uint64_t)>>& scenarios() {
  static const std::map<std::string, std::function<void(const Work&, uint64_t)>> table = {
      {"pass_start_open_frame", pass_start_open_frame},
      {"abort_flag_soft_reset", [](const Work& w, uint64_t s) { abort_flag_core_reset(w, s, false); }},
      {"abort_flag_pll_a_loss", [](const Work& w, uint64_t s) { abort_flag_core_reset(w, s, true); }},
      {"chunk_frame_pll_a_loss", chunk_frame_core_reset},
      {"soft_reset_pll_a_loss", soft_reset_pll_a_loss},
      {"ext_reset_bridge_loss", [](const Work& w, uint64_t s) { action_after_bridge_loss(w, s, bridge::EXT_RESET); }},
      {"resume_bridge_loss", [](const Work& w, uint64_t s) { action_after_bridge_loss(w, s, bridge::RESUME); }},
      {"soft_reset_bridge_loss",
       [](const Work& w, uint64_t s) { action_after_bridge_loss(w, s, bridge::SOFT_RESET); }},
      {"lost_stop_report", lost_stop_report},
      {"abort_clearing", abort_clearing},
      {"slot_builds_behind_abort", slot_builds_behind_abort},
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
