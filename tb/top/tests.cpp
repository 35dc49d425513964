// ============================================================================
// tests.cpp    Top-level tests against the search model
// ============================================================================
#include <algorithm>
#include <chrono>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <functional>
#include <iterator>
#include <map>
#include <memory>
#include <random>
#include <set>
#include <stdexcept>
#include <string>
#include <tuple>
#include <vector>

#include "alz/model.hpp"
#include "bench.h"
#include "checks.h"
#include "host.h"

namespace tbtop {

// Full-length runs, in long_tests.cpp; each gives the time it simulated
uint64_t long_pass(const std::string& kind, const std::string& path, uint64_t seed);
uint32_t& stall_window();

// Protocol scenarios, in protocol_tests.cpp; each gives the time it simulated
uint64_t protocol_scenario(const std::string& scenario, const std::string& cases_dir, uint64_t seed);

// Port reset rule, host rules and failed slots, in reset_port_tests.cpp
uint64_t reset_port_test(const std::string& test, const std::string& cases_dir, const std::string& name,
                         uint64_t seed);

// Host unit rules across resets and open frames, in host_fault_tests.cpp
uint64_t host_fault_test(const std::string& scenario, const std::string& cases_dir, uint64_t seed);

// Store rewrite between slot loads and ABORT in a long extension, in rewrite_abort_tests.cpp
uint64_t rewrite_abort_test(const std::string& test, const std::string& cases_dir, const std::string& name,
                            uint64_t seed);

// Transfers offered in the first cycle after a reset, in reset_port_tests.cpp
void first_cycle_begin(const std::string& reset);
bool first_cycle_end();
void first_cycle_closed();

namespace {

// ----------------------------------------------------------------------------
// Run options
// ----------------------------------------------------------------------------
struct Options {
  std::string cases_dir = "tests/cases";
  uint64_t    seed = 1;
  uint32_t    chunk_frame = 64;
  uint32_t    store_frame = 32;
  unsigned    chunk_window = 2;
  std::string trace;
  std::string coverage;
  bool        random_init = false;
  bool        sdram_zero_delay = false;
  uint64_t    pass_limit_ps = 0;
};

Options options;
uint64_t total_ps = 0;
unsigned cards_built = 0;

// ----------------------------------------------------------------------------
// Expected results
// ----------------------------------------------------------------------------
struct Expected {
  std::string name;
  alz::Case   search;
  alz::Result model;
  std::vector<alz::Pair> pairs;
};

Expected expect_case(const std::string& name, bool force_t1 = false) {
  Expected e;
  e.name = name;
  std::string path = options.cases_dir + "/" + name + ".case";
  e.search = alz::read_case(path);
  if (force_t1) e.search.regs.threshold = 1;
  e.model = alz::run(e.search);
  e.pairs = e.model.pairs;
  if (!force_t1) {
    std::vector<alz::Pair> stored = alz::read_pairs(options.cases_dir + "/" + name + ".pairs");
    EXPECT(stored == e.model.pairs, "%s.pairs (%zu pairs) differs from the model's run (%zu pairs)", name.c_str(),
           stored.size(), e.model.pairs.size());
  }
  if (planted().expected_pair && !e.pairs.empty()) e.pairs[e.pairs.size() / 2].score += 1;
  std::printf("case %s: N %u, T %u, W %u, G %u, %zu expected pairs\n", name.c_str(), e.search.regs.chunk_len,
              e.search.regs.threshold, e.search.regs.window, e.search.regs.guard, e.pairs.size());
  return e;
}

// Time limit of a pass: scan, expansion and extension work with a wide margin
uint64_t pass_time_ps(const Expected& e) {
  if (options.pass_limit_ps) return options.pass_limit_ps;
  const alz::Registers& r = e.search.regs;
  const alz::Stats& s = e.model.stats;
  uint64_t scan = r.chunk_len / 2 + r.guard;
  uint64_t work = 2 * (s.expanded[0] + s.expanded[1]) + 100 * (s.extended[0] + s.extended[1]);
  return (8 * scan + work + 100000) * 10000 + 3 * kMs;
}

// Chunk of a case repeated, for a longer chunk or more results
Expected tiled_case(const Expected& e, uint32_t copies) {
  Expected t;
  t.name = e.name + " x" + std::to_string(copies);
  t.search = e.search;
  t.search.chunk.clear();
  for (uint32_t i = 0; i < copies; ++i)
    t.search.chunk.insert(t.search.chunk.end(), e.search.chunk.begin(), e.search.chunk.end());
  uint32_t length = uint32_t(t.search.chunk.size());
  t.search.regs.chunk_len = length;
  t.search.regs.midpoint = length / 2;
  t.search.regs.report_lo = 0;
  t.search.regs.report_hi = length;
  t.model = alz::run(t.search);
  t.pairs = t.model.pairs;
  std::printf("case %s: N %u, %zu expected pairs\n", t.name.c_str(), length, t.pairs.size());
  return t;
}

// Scan of a pass without stalls, two lanes at one base per core cycle
uint64_t scan_time_ps(const Expected& e) {
  return (uint64_t(e.search.regs.chunk_len) / 2 + e.search.regs.guard) * 10000;
}

// ----------------------------------------------------------------------------
// Card
// ----------------------------------------------------------------------------
struct Card {
  Bench bench;
  Host  host;
  explicit Card(const BenchConfig& config) : bench(config), host(bench) {}
  ~Card() {
    host.end_checks("card");
    bench.finish();
    total_ps += bench.now();
    std::printf("card %u: %.3f ms simulated, %llu core cycles, %llu bridge and %llu SDRAM clock edges, "
                "%u RESET_N pulses, %llu SDRAM refreshes, longest refresh gap %.2f us\n",
                cards_built, double(bench.now()) / 1e9, (unsigned long long)bench.core_cycles(),
                (unsigned long long)bench.bridge_edges(), (unsigned long long)bench.sdram_edges(),
                bench.reset_n_pulses(), (unsigned long long)bench.sdram().refreshes(),
                double(bench.sdram().max_refresh_gap()) / 1e6);
  }
};

BenchConfig config_for(uint64_t salt) {
  BenchConfig config;
  config.seed = options.seed * 1000 + salt;
  config.bridge.seed = config.seed;
  config.bridge.tx_capacity = 256;
  config.bridge.rx_capacity = 256;
  config.random_init = options.random_init;
  if (options.sdram_zero_delay) {
    config.sdram_tac_ps = config.sdram_toh_ps = 0;
    config.sdram_path_min_ps = config.sdram_path_max_ps = 0;
  }
  if (!options.trace.empty()) config.trace_path = options.trace;
  if (!options.coverage.empty())
    config.coverage_path = options.coverage + "_" + std::to_string(cards_built) + ".dat";
  return config;
}

const std::vector<std::pair<uint32_t, uint32_t>> kResetValues = {
    {REG_WINDOW, 100}, {REG_THRESHOLD, 2}, {REG_REWARD, 1},       {REG_PENALTY, 3},
    {REG_XDROP, 20},   {REG_REPORT_MIN, 30}, {REG_GUARD, 8457},   {REG_CHUNK_LEN, 0},
    {REG_MIDPOINT, 0}, {REG_REPORT_LO, 0}, {REG_REPORT_HI, 1u << 27}, {REG_HOST_TIMEOUT, 1000},
    {REG_GAP_TIMEOUT, 1000}};

bool check_reset_values(Host& host, const char* what) {
  bool ok = true;
  std::vector<uint32_t> values = host.read_regs(REG_WINDOW, 13, what);
  for (size_t i = 0; i < kResetValues.size(); ++i)
    ok &= EXPECT(values[i] == kResetValues[i].second, "%s: register 0x%03X reads %u, reset value %u", what,
                 kResetValues[i].first, values[i], kResetValues[i].second);
  std::vector<uint32_t> slots = host.read_regs(REG_SLOT_STATUS, alz::kSlots, what);
  for (int slot = 0; slot < alz::kSlots; ++slot)
    ok &= EXPECT(slots[slot] == 0, "%s: SLOT_STATUS[%d] reads %08X", what, slot, slots[slot]);
  return ok;
}

std::unique_ptr<Card> power_up(const BenchConfig& config, bool power_on_rules = false) {
  ++cards_built;
  auto card = std::make_unique<Card>(config);
  if (!card->host.wait_ready(6 * kMs, power_on_rules)) throw std::runtime_error("card never ready, test stopped");
  std::printf("card ready at %.1f us\n", double(card->bench.now()) / 1e6);
  check_reset_values(card->host, "power-on");
  return card;
}

// The ID read waits in the bridge device while the core is in reset
bool soft_reset(Host& host) {
  bool ok = host.expect_ack(bridge::command(bridge::SOFT_RESET, host.next_seq()), "SOFT_RESET");
  CardFrame reply = host.call(bridge::reg_read(host.next_seq(), REG_ID, 1), "ID after SOFT_RESET");
  ok &= EXPECT(reply.opcode == bridge::CARD_REG_DATA && reply.payload.size() == 1 && reply.payload[0] == kCardId,
               "ID read after SOFT_RESET answered with %s code %u", opcode_name(reply.opcode), reply.arg);
  ok &= check_reset_values(host, "after SOFT_RESET");
  return ok;
}

// ----------------------------------------------------------------------------
// Pass steps
// ----------------------------------------------------------------------------
bool load_search(Host& host, const Expected& e, bool store = true) {
  bool ok = host.load_registers(e.search.regs);
  if (store) ok &= host.load_store(e.search, options.store_frame);
  ok &= host.load_slots(e.search);
  return ok;
}

bool write_chunk(Host& host, const Expected& e, uint32_t buffer) {
  host.start_chunk(buffer, e.search.chunk, options.chunk_frame, options.chunk_window);
  uint32_t total = uint32_t(host.chunk_stream().words.size());

  // Committed count half way, between the words acknowledged and those sent
  host.wait_until([&] { return host.chunk_stream().committed >= total / 2 || !host.chunk_stream().active; },
                  20 * kMs, "half the chunk");
  StopReport middle = host.status("committed count half way");
  uint32_t committed = middle.committed(int(buffer));
  EXPECT(committed >= total / 2 && committed <= host.chunk_stream().next_offset,
         "buffer %u committed count %u half way, %u acknowledged, %u sent", buffer, committed,
         host.chunk_stream().committed, host.chunk_stream().next_offset);
  return host.finish_chunk(20 * kMs);
}

struct PassChecks {
  bool     stopped = false;       // the pass was frozen and resumed
  bool     reissued = false;      // extensions may have been issued twice
  uint32_t framing = 0;           // framing errors expected in the report
  bool     framing_some = false;  // at least one framing error, count free
  bool     framing_any = false;   // framing errors not checked
  uint32_t buffer = 0;
};

bool check_pass(Host& host, const Expected& e, const PassChecks& c) {
  const StopReport& r = host.pass_report();
  const alz::Registers& regs = e.search.regs;
  const alz::Stats& s = e.model.stats;
  std::printf("pass report: %s\n", r.describe().c_str());
  bool ok = EXPECT(r.valid, "no pass report");
  ok &= EXPECT(r.state() == DONE, "pass report state %u", r.state());
  if (!c.stopped) ok &= EXPECT(r.reason() == NONE, "pass report stop reason %u", r.reason());

  uint32_t lane0_end = std::min(regs.chunk_len, regs.midpoint + regs.guard);
  ok &= EXPECT(r.lane_position(0) == lane0_end && r.lane_position(1) == regs.chunk_len,
               "lane positions %u and %u at pass end, expected %u and %u", r.lane_position(0), r.lane_position(1),
               lane0_end, regs.chunk_len);

  uint32_t received = host.results().received();
  ok &= EXPECT(r.sent() == received, "pass report says %u results sent, host holds %u", r.sent(), received);
  ok &= EXPECT(r.reported() == received, "pass report says %u results reported, host holds %u", r.reported(),
               received);

  uint32_t seeds0 = uint32_t(s.seeds[0]) + (planted().counter ? 1 : 0);
  ok &= EXPECT(r.seeds(0) == seeds0 && r.seeds(1) == s.seeds[1], "seeds released %u/%u, model %u/%llu",
               r.seeds(0), r.seeds(1), seeds0, (unsigned long long)s.seeds[1]);
  uint64_t extended = s.extended[0] + s.extended[1];
  if (c.reissued)
    ok &= EXPECT(r.extensions() >= extended, "extensions issued %u, model %llu", r.extensions(),
                 (unsigned long long)extended);
  else
    ok &= EXPECT(r.extensions() == extended, "extensions issued %u, model %llu", r.extensions(),
                 (unsigned long long)extended);
  ok &= EXPECT(r.dropped() == s.dropped[0] + s.dropped[1], "seeds dropped %u, model %llu", r.dropped(),
               (unsigned long long)(s.dropped[0] + s.dropped[1]));
  ok &= EXPECT(r.fault_seen() == (s.faults > 0), "fault flag %d, model faults %llu", r.fault_seen(),
               (unsigned long long)s.faults);
  if (c.framing_any)
    ;
  else if (c.framing_some)
    ok &= EXPECT(r.framing_errors() > 0, "no framing errors counted");
  else
    ok &= EXPECT(r.framing_errors() == c.framing, "framing errors %u, expected %u", r.framing_errors(), c.framing);

  // Acknowledge everything, then the card holds nothing
  ok &= host.ack_all("final acknowledgement");
  StopReport after = host.status("after the final acknowledgement");
  ok &= EXPECT(after.state() == DONE && after.held() == 0 && after.sent() == received,
               "after the final acknowledgement: %s", after.describe().c_str());
  uint32_t faults = host.read_reg(REG_FAULTS, "FAULTS");
  ok &= EXPECT(faults == s.faults, "FAULTS reads %u, model %llu", faults, (unsigned long long)s.faults);
  std::vector<uint32_t> counters = host.read_regs(REG_COUNTERS, 16, "COUNTERS");
  for (int i : {1, 2, 9, 10, 11, 12, 13, 14})
    ok &= EXPECT(counters[i] == r.words[i], "COUNTERS word %d reads %u, pass report %u", i, counters[i],
                 r.words[i]);

  ok &= compare_pairs(e.pairs, host.results().pairs(), e.name.c_str());
  std::printf("results: %u received in %llu frames, %llu replayed\n", received,
              (unsigned long long)host.results().frames(), (unsigned long long)host.results().replayed());
  ok &= EXPECT(host.results().replayed() == host.results().replay_due(),
               "%llu results replayed, %llu unacknowledged ones were held by the host at RESUME",
               (unsigned long long)host.results().replayed(), (unsigned long long)host.results().replay_due());
  return ok;
}

bool run_pass(Host& host, const Expected& e, uint32_t buffer, const PassChecks& c = PassChecks()) {
  uint64_t start = host.bench().now();
  bool ok = host.start_pass(buffer);
  ok &= host.wait_pass_report(pass_time_ps(e));
  std::printf("pass on buffer %u: %.1f us, %llu core cycles\n", buffer, double(host.bench().now() - start) / 1e6,
              (unsigned long long)((host.bench().now() - start) / 10000));
  ok &= check_pass(host, e, c);
  return ok;
}

// ----------------------------------------------------------------------------
// Session: a card is reused for two cases, one per chunk buffer
// ----------------------------------------------------------------------------
struct Session {
  std::unique_ptr<Card> card;
  unsigned uses = 0;
};

Session session;

Card& next_card(uint64_t salt) {
  if (!session.card || session.uses == 2) {
    session.card.reset();
    session.card = power_up(config_for(salt));
    session.uses = 0;
  } else {
    soft_reset(session.card->host);
  }
  ++session.uses;
  return *session.card;
}

// ----------------------------------------------------------------------------
// 1 basic: load, chunk, pass, results against the model
// ----------------------------------------------------------------------------
void test_basic(const std::string& name) {
  Expected e = expect_case(name);
  Card& card = next_card(1);
  uint32_t buffer = session.uses - 1;
  load_search(card.host, e);
  write_chunk(card.host, e, buffer);
  run_pass(card.host, e, buffer);
}

// ----------------------------------------------------------------------------
// 2 stalls: read stalls, write gaps and the host timeout
// ----------------------------------------------------------------------------
void send_with_gaps(Host& host, const Words& frame, std::mt19937_64& rng) {
  size_t split = 1 + rng() % (frame.size() - 1);
  host.send(Words(frame.begin(), frame.begin() + split));
  host.wait((rng() % 30) * kUs);
  host.device().send(Words(frame.begin() + split, frame.end()));
}

void test_stalls(const std::string& name) {
  Expected e = expect_case(name);
  BenchConfig config = config_for(2);
  config.bridge.drain_min = 0;
  config.bridge.drain_max = 1500;
  config.bridge.host_write_gap = 40;
  config.bridge.tx_capacity = 12;
  config.bridge.rx_capacity = 48;
  std::unique_ptr<Card> card = power_up(config);
  Host& host = card->host;
  std::mt19937_64 rng(options.seed * 77 + 5);

  // Random words between commands, frames split by pauses below GAP_TIMEOUT
  host.device().send_random(7);
  load_search(host, e);
  host.device().send_random(5);
  std::vector<uint32_t> words = pack_bases(e.search.chunk, 0, e.search.chunk.size());
  uint32_t committed = 0;
  for (uint32_t offset = 0; offset < words.size(); offset += options.chunk_frame) {
    uint32_t length = std::min<uint32_t>(options.chunk_frame, uint32_t(words.size()) - offset);
    Words frame = bridge::chunk_write(host.next_seq(), 0, offset,
                                      Words(words.begin() + offset, words.begin() + offset + length));
    send_with_gaps(host, frame, rng);
    CardFrame reply = host.answer(uint8_t(frame[0]), 3 * kMs, "CHUNK_WRITE with gaps");
    if (EXPECT(reply.opcode == bridge::CARD_ACK, "CHUNK_WRITE with gaps answered %s code %u",
               opcode_name(reply.opcode), reply.arg))
      committed += length;
    if (rng() % 4 == 0) host.device().send_random(1 + rng() % 6);
  }
  EXPECT(host.status("committed").committed(0) == committed, "committed count differs from %u", committed);

  // Read stalls below HOST_TIMEOUT never freeze the pass
  host.start_pass(0);
  unsigned stalls = 0;
  while (!host.pass_report().valid && stalls < 40) {
    host.device().set_reading(false);
    host.wait((50 + rng() % 250) * kUs);
    host.device().set_reading(true);
    host.wait(30 * kUs);
    if (host.pass_report().valid) break;
    StopReport report = host.status("after a read stall");
    EXPECT(report.state() == RUNNING || report.state() == DONE, "state %u after a %s read stall: %s",
           report.state(), "short", report.describe().c_str());
    ++stalls;
  }
  host.wait_pass_report(pass_time_ps(e));
  std::printf("%u read stalls below HOST_TIMEOUT\n", stalls);
  PassChecks checks;
  checks.framing_some = true;
  check_pass(host, e, checks);

  // A stall past HOST_TIMEOUT in which every card word is taken goes unseen
  uint32_t framing = host.pass_report().framing_errors();
  host.write_regs(REG_HOST_TIMEOUT, {40}, "HOST_TIMEOUT");
  EXPECT(host.read_reg(REG_HOST_TIMEOUT, "HOST_TIMEOUT") == 40, "HOST_TIMEOUT not written");
  write_chunk(host, e, 1);
  host.auto_ack = false;
  host.start_pass(1);
  host.device().set_reading(false);
  host.wait(400 * kUs);
  host.device().set_reading(true);
  host.wait(60 * kUs);
  StopReport unseen = host.status("after a stall with nothing waiting");
  std::printf("after a stall with nothing waiting: %s\n", unseen.describe().c_str());
  EXPECT((unseen.state() == RUNNING || unseen.state() == DONE) && unseen.reason() == NONE,
         "state %u reason %u after a 400 us stall in which every card word was taken", unseen.state(),
         unseen.reason());
  host.auto_ack = true;
  host.wait_pass_report(pass_time_ps(e));
  checks.framing_some = false;
  checks.framing = framing;
  check_pass(host, e, checks);

  // Results of a longer chunk back up behind a stalled host until a word has
  // waited HOST_TIMEOUT, the pass freezes and resumes with replay
  Expected big = tiled_case(e, 16);
  write_chunk(host, big, 0);
  host.load_registers(big.search.regs);
  host.auto_ack = false;
  host.start_pass(0);
  host.device().set_reading(false);
  host.wait(scan_time_ps(big));
  host.device().set_reading(true);
  host.wait(60 * kUs);
  StopReport frozen = host.status("after a stall with the transmit side blocked");
  std::printf("after a stall with the transmit side blocked: %s\n", frozen.describe().c_str());
  EXPECT(frozen.state() == FROZEN && frozen.reason() == HOST_TIMEOUT,
         "state %u reason %u after a stall with the transmit side blocked", frozen.state(), frozen.reason());
  uint32_t received = host.results().received();
  EXPECT(frozen.sent() == received && frozen.held() >= frozen.sent() && frozen.ack_point() == 0,
         "card sent %u and holds %u results with ack point %u before the freeze, host holds %u", frozen.sent(),
         frozen.held(), frozen.ack_point(), received);
  EXPECT(received > 0 && received < big.pairs.size(), "%u of %zu results received before the freeze", received,
         big.pairs.size());
  uint32_t big_words = uint32_t(host.chunk_stream().words.size());
  EXPECT(frozen.committed(0) == big_words, "buffer A committed %u, %u words written", frozen.committed(0),
         big_words);

  // A frozen pass neither scans nor sends
  host.wait(100 * kUs);
  StopReport still = host.status("frozen pass");
  bool same_place = still.lane_position(0) == frozen.lane_position(0) &&
                    still.lane_position(1) == frozen.lane_position(1);
  EXPECT(still.state() == FROZEN && still.sent() == frozen.sent() && same_place &&
             host.results().received() == received,
         "frozen pass moved on: %s", still.describe().c_str());

  uint32_t ack = received / 2;
  host.ack(ack);
  host.wait(10 * kUs);
  StopReport acked = host.status("partial acknowledgement");
  EXPECT(acked.ack_point() == ack && acked.state() == FROZEN, "after RESULT_ACK %u: %s", ack,
         acked.describe().c_str());
  host.resume_at(ack, "RESUME");
  host.auto_ack = true;
  host.wait_pass_report(pass_time_ps(big));
  checks.stopped = true;
  check_pass(host, big, checks);
}

// ----------------------------------------------------------------------------
// 3 errors: each answered with its code and no state change
// ----------------------------------------------------------------------------
bool same_state(const StopReport& before, const StopReport& after, const char* what) {
  bool same = true;
  for (int i = 0; i <= 8; ++i) same &= before.words[i] == after.words[i];
  return EXPECT(same, "%s changed the state: before %s, after %s", what, before.describe().c_str(),
                after.describe().c_str());
}

void test_errors(const std::string& name) {
  Expected e = expect_case(name);
  std::unique_ptr<Card> card = power_up(config_for(3));
  Host& host = card->host;
  const alz::Registers& regs = e.search.regs;
  load_search(host, e);
  write_chunk(host, e, 0);
  StopReport before = host.status("before the errors");

  // Bad check
  host.expect_error(bridge::corrupt_check(bridge::reg_write(host.next_seq(), REG_WINDOW, {77})), bridge::BAD_CHECK,
                    "REG_WRITE with a bad check");
  EXPECT(host.read_reg(REG_WINDOW, "WINDOW") == regs.window, "WINDOW changed by a frame with a bad check");
  EXPECT(host.read_reg(REG_CHECK_ERRORS, "CHECK_ERRORS") == 1, "CHECK_ERRORS is not 1");
  host.expect_error(bridge::corrupt_check(bridge::chunk_write(host.next_seq(), 1, 0, Words(16, 0x12345678))),
                    bridge::BAD_CHECK, "CHUNK_WRITE with a bad check");
  same_state(before, host.status("bad check"), "frames with a bad check");

  // Registers out of range
  struct Bad { uint32_t address, value; const char* what; };
  const Bad bad[] = {{REG_THRESHOLD, 0, "THRESHOLD 0"},       {REG_THRESHOLD, 9, "THRESHOLD 9"},
                     {REG_WINDOW, 256, "WINDOW 256"},        {REG_REWARD, 0, "REWARD 0"},
                     {REG_REWARD, 16, "REWARD 16"},          {REG_PENALTY, 16, "PENALTY 16"},
                     {REG_XDROP, 0, "XDROP 0"},              {REG_XDROP, 256, "XDROP 256"},
                     {REG_REPORT_MIN, 1u << 17, "REPORT_MIN 2^17"}, {REG_GUARD, 16384, "GUARD 16384"},
                     {REG_CHUNK_LEN, 10, "CHUNK_LEN 10"},    {REG_CHUNK_LEN, (1u << 27) + 1, "CHUNK_LEN 2^27+1"},
                     {REG_ID, 1, "ID (read-only)"},          {REG_LANE0_END, 5, "LANE0_END (read-only)"}};
  std::vector<uint32_t> saved = host.read_regs(REG_WINDOW, 13, "registers before");
  for (const Bad& b : bad)
    host.expect_error(bridge::reg_write(host.next_seq(), b.address, {b.value}), bridge::BAD_ARG, b.what);
  EXPECT(host.read_regs(REG_WINDOW, 13, "registers after") == saved, "registers changed by rejected writes");
  EXPECT(host.read_reg(REG_ID, "ID") == kCardId, "ID changed");

  // A write of several words stops at the first bad one
  host.expect_error(bridge::reg_write(host.next_seq(), REG_WINDOW, {60, 9, 5}), bridge::BAD_ARG,
                    "REG_WRITE WINDOW 60, THRESHOLD 9, REWARD 5");
  std::vector<uint32_t> partial = host.read_regs(REG_WINDOW, 3, "partial write");
  EXPECT(partial[0] == 60 && partial[1] == regs.threshold && partial[2] == regs.reward,
         "after a write that stops at THRESHOLD: %u %u %u", partial[0], partial[1], partial[2]);
  host.write_regs(REG_WINDOW, {regs.window}, "WINDOW");

  // Other arguments out of range
  host.expect_error(bridge::slot_load(host.next_seq(), 3, 0, 300, 0, 400), bridge::BAD_ARG, "SLOT_LOAD length 300");
  host.expect_error(bridge::slot_load(host.next_seq(), 40, 0, 100, 0, 400), bridge::BAD_ARG, "SLOT_LOAD slot 40");
  host.expect_error(bridge::store_write(host.next_seq(), 8, Words(4, 0)), bridge::BAD_ARG,
                    "STORE_WRITE at coordinate 8");
  host.expect_error(bridge::command(bridge::PASS_START, host.next_seq(), 2), bridge::BAD_ARG, "PASS_START buffer 2");

  // Chunk write at the wrong offset
  uint32_t committed = before.committed(0);
  host.expect_error(bridge::chunk_write(host.next_seq(), 1, 16, Words(16, 0)), bridge::OFFSET,
                    "CHUNK_WRITE to B at 16");
  host.expect_error(bridge::chunk_write(host.next_seq(), 0, committed + 1, Words(16, 0)), bridge::OFFSET,
                    "CHUNK_WRITE to A one past the committed count");
  host.expect_error(bridge::chunk_write(host.next_seq(), 0, committed - 16, Words(16, 0)), bridge::OFFSET,
                    "CHUNK_WRITE to A below the committed count");

  // RESUME while not frozen, RESULT_ACK beyond the last index
  host.expect_error(bridge::command(bridge::RESUME, host.next_seq()), bridge::NOT_FROZEN, "RESUME while idle");
  host.expect_error(bridge::command(bridge::RESULT_ACK, host.next_seq(), 1), bridge::ACK_RANGE,
                    "RESULT_ACK 1 with nothing sent");
  same_state(before, host.status("rejected commands"), "rejected commands");
  std::vector<uint32_t> slots_before = host.read_regs(REG_SLOT_STATUS, alz::kSlots, "SLOT_STATUS");

  // Register consistency at PASS_START
  host.write_regs(REG_THRESHOLD, {8}, "THRESHOLD");
  host.write_regs(REG_WINDOW, {5}, "WINDOW");
  host.expect_error(bridge::command(bridge::PASS_START, host.next_seq(), 0), bridge::BAD_ARG, "PASS_START with T > W");
  host.write_regs(REG_WINDOW, {regs.window, regs.threshold}, "WINDOW and THRESHOLD");
  same_state(before, host.status("PASS_START with T > W"), "PASS_START with T > W");

  // During the pass, right after its start
  host.auto_ack = false;
  host.start_pass(0);
  host.expect_error(bridge::reg_write(host.next_seq(), REG_WINDOW, {90}), bridge::BUSY, "REG_WRITE during a pass");
  host.expect_error(bridge::chunk_write(host.next_seq(), 0, committed, Words(16, 0)), bridge::BUSY,
                    "CHUNK_WRITE to the buffer being scanned");
  host.expect_error(bridge::store_write(host.next_seq(), 0, Words(4, 0)), bridge::BUSY, "STORE_WRITE during a pass");
  host.expect_error(bridge::slot_load(host.next_seq(), 0, 0, 100, 0, 400), bridge::BUSY, "SLOT_LOAD during a pass");
  host.expect_error(bridge::command(bridge::PASS_START, host.next_seq(), 1), bridge::BUSY, "PASS_START during a pass");
  StopReport running = host.status("running");
  EXPECT(running.state() == RUNNING, "BUSY checks ran with the pass in state %u", running.state());
  EXPECT(host.read_reg(REG_WINDOW, "WINDOW") == regs.window, "WINDOW changed during a pass");
  EXPECT(host.read_regs(REG_SLOT_STATUS, alz::kSlots, "SLOT_STATUS") == slots_before, "slots changed during a pass");

  host.wait_until([&] { return host.results().received() >= 1; }, pass_time_ps(e), "a first result");
  running = host.status("running");
  // Beyond every result the pass can send, so no result sent meanwhile makes it valid
  uint32_t beyond = uint32_t(e.pairs.size()) + 1;
  host.expect_error(bridge::command(bridge::RESULT_ACK, host.next_seq(), beyond), bridge::ACK_RANGE,
                    "RESULT_ACK beyond the last index");
  uint32_t ack_point = host.status("after ACK_RANGE").ack_point();
  EXPECT(ack_point == 0, "ack point %u after a RESULT_ACK %u beyond the last index %u", ack_point, beyond,
         running.sent());

  // An acknowledgement at or below the ack point is no error and has no answer.
  // It is checked after the pass report, because result frames of the running
  // pass may come at any time before it.
  host.wait_pass_report(pass_time_ps(e));
  host.ack(0);
  host.check_quiet(20 * kUs, "RESULT_ACK 0");

  // PASS_START while results of the last pass are held
  host.expect_error(bridge::command(bridge::PASS_START, host.next_seq(), 0), bridge::BUSY,
                    "PASS_START with results held");
  check_pass(host, e, PassChecks());

  // Framing: a frame longer than 4,096 words, a word with a byte enable low and
  // stray words are discarded and counted
  uint32_t framing = host.status("framing").framing_errors();
  Words long_frame = {uint32_t(bridge::HOST_SYNC) << 16 | uint32_t(bridge::STATUS) << 8 | host.next_seq(), 0, 5000};
  host.device().send(long_frame);
  host.check_quiet(20 * kUs, "frame with LEN 5000");
  uint32_t after_long = host.status("framing").framing_errors();
  // The header is one framing error, and its ARG and LEN words may count as
  // words outside a frame
  EXPECT(after_long == framing + 1 || after_long == framing + 3, "framing errors %u after a LEN 5000 frame, %u before",
         after_long, framing);
  host.device().byte_error_next();
  host.device().send(bridge::reg_write(host.next_seq(), REG_WINDOW, {99}));
  host.forget_outstanding();
  host.wait(20 * kUs);
  StopReport framed = host.status("framing");
  EXPECT(framed.framing_errors() > after_long, "no framing error counted for a word with a byte enable low");
  EXPECT(host.read_reg(REG_WINDOW, "WINDOW") == regs.window, "a frame with a bad byte enable was executed");
  host.device().send_random(9);
  host.wait(20 * kUs);
  EXPECT(host.status("framing").framing_errors() > framed.framing_errors(), "stray words not counted");

  // ABORT with no pass answers ACK
  host.expect_ack(bridge::command(bridge::ABORT, host.next_seq()), "ABORT with no pass");
}

// ----------------------------------------------------------------------------
// 4 t1, 5 dr6 and 6 dr8: model comparisons with their own emphasis
// ----------------------------------------------------------------------------
void test_t1(const std::string& name) {
  Expected e = expect_case(name, true);
  std::unique_ptr<Card> card = power_up(config_for(4));
  load_search(card->host, e);
  write_chunk(card->host, e, 0);
  run_pass(card->host, e, 0);
}

void test_dr6(const std::string& name) {
  Expected e = expect_case(name);
  std::unique_ptr<Card> card = power_up(config_for(5));
  load_search(card->host, e);
  write_chunk(card->host, e, 1);
  run_pass(card->host, e, 1);
}

void test_dr8(const std::string& name) {
  Expected e = expect_case(name);
  std::unique_ptr<Card> card = power_up(config_for(6));
  Host& host = card->host;
  load_search(host, e);
  write_chunk(host, e, 0);
  host.ack_batch = 1024;
  run_pass(host, e, 0);
  std::vector<uint32_t> stalls = host.read_regs(REG_STALLS, 4, "STALLS");
  std::printf("freeze cycles %u; by source: pending %u, log %u, queue %u, lane FIFO %u\n",
              host.pass_report().freeze_cycles(), stalls[0], stalls[1], stalls[2], stalls[3]);
  EXPECT(host.pass_report().freeze_cycles() > 0, "no freeze cycles in a dense poly-A pass");
  EXPECT(stalls[2] > 0, "the queues never reached the freeze mark");
}

// Short poly-A runs bring the pending rings and the release logs to their
// marks. The overflow assertions in the RTL stop the run if either is short.
void test_freeze_marks(const std::string& name) {
  Expected e = expect_case(name);
  std::unique_ptr<Card> card = power_up(config_for(60));
  Host& host = card->host;
  load_search(host, e);
  write_chunk(host, e, 0);
  host.ack_batch = 1024;
  run_pass(host, e, 0);
  std::vector<uint32_t> stalls = host.read_regs(REG_STALLS, 4, "STALLS");
  std::printf("freeze cycles %u; by source: pending %u, log %u, queue %u, lane FIFO %u\n",
              host.pass_report().freeze_cycles(), stalls[0], stalls[1], stalls[2], stalls[3]);
  EXPECT(stalls[0] > 0, "no pending ring reached its mark");
  EXPECT(stalls[1] > 0, "no release log reached its mark");
}

// ----------------------------------------------------------------------------
// 7 resets of one domain in mid-traffic
// ----------------------------------------------------------------------------
// Commands are queued back to back so that one is waiting when the reset ends.
// Each must be answered once, IN_RESET while the domain is held, then normally.
struct Burst {
  std::vector<uint8_t> seqs;
  unsigned in_reset = 0;
  unsigned normal = 0;
};

Burst command_burst(Host& host, const std::function<Words(uint8_t)>& build, unsigned count, uint8_t normal_opcode,
                    const char* what) {
  Burst burst;
  for (unsigned i = 0; i < count; ++i) burst.seqs.push_back(host.send(build(host.next_seq())));
  bool seen_normal = false;
  for (uint8_t seq : burst.seqs) {
    CardFrame reply = host.answer(seq, 3 * kMs, what);
    if (reply.opcode == bridge::CARD_ERROR && reply.arg == bridge::IN_RESET) {
      EXPECT(!seen_normal, "%s: IN_RESET after a normal answer", what);
      ++burst.in_reset;
    } else if (EXPECT(reply.opcode == normal_opcode, "%s answered with %s code %u", what, opcode_name(reply.opcode),
                      reply.arg)) {
      seen_normal = true;
      ++burst.normal;
    }
  }
  std::printf("%s: %u IN_RESET, then %u normal answers\n", what, burst.in_reset, burst.normal);
  return burst;
}

void reset_ext(const Expected& e, Host& host) {
  host.start_pass(0);
  host.wait_until([&] { return host.results().received() >= 1; }, pass_time_ps(e), "a first result");
  first_cycle_begin("EXT_RESET");
  host.expect_ack(bridge::command(bridge::EXT_RESET, host.next_seq()), "EXT_RESET");
  command_burst(host, [](uint8_t seq) { return bridge::command(bridge::STATUS, seq); }, 6, bridge::CARD_STOP_REPORT,
                "STATUS across EXT_RESET");
  host.wait_pass_report(pass_time_ps(e));
  first_cycle_end();
  PassChecks checks;
  checks.reissued = true;
  check_pass(host, e, checks);
}

// Frames are sent until the first one is taken, each answered IN_RESET before
uint32_t chunk_write_after_reset(Host& host, uint32_t buffer, const std::vector<uint32_t>& words, uint32_t from,
                                 const char* what) {
  uint32_t length = std::min<uint32_t>(64, uint32_t(words.size()) - from);
  auto build = [&](uint8_t seq) {
    return bridge::chunk_write(seq, buffer, from, Words(words.begin() + from, words.begin() + from + length));
  };
  unsigned in_reset = 0;
  for (int attempt = 0; attempt < 100; ++attempt) {
    Burst burst = command_burst(host, build, 1, bridge::CARD_ACK, what);
    in_reset += burst.in_reset;
    if (burst.normal) {
      std::printf("%s: taken after %u IN_RESET answers\n", what, in_reset);
      return from + length;
    }
    if (!burst.in_reset) break;
    host.wait(2 * kUs);
  }
  EXPECT(false, "%s never taken", what);
  return from;
}

void reset_sdram(const Expected& e, Host& host) {
  // A chunk write to buffer B runs beside the pass on A, and the reset follows
  // a 4,096-word frame closely enough to find it uncommitted.
  Expected big = tiled_case(e, 8);
  std::vector<uint32_t> words = pack_bases(big.search.chunk, 0, big.search.chunk.size());
  host.start_pass(0);
  host.expect_ack(bridge::chunk_write(host.next_seq(), 1, 0, Words(words.begin(), words.begin() + 1024)),
                  "CHUNK_WRITE of 1,024 words");
  uint8_t before_seq = host.send(
      bridge::chunk_write(host.next_seq(), 1, 1024, Words(words.begin() + 1024, words.begin() + 2048)));
  first_cycle_begin("SDRAM_RESET");
  uint8_t reset_seq = host.send(bridge::command(bridge::SDRAM_RESET, host.next_seq()));
  uint8_t frame_seq = host.send(
      bridge::chunk_write(host.next_seq(), 1, 2048, Words(words.begin() + 2048, words.begin() + 6144)));
  CardFrame first = host.answer(before_seq, 3 * kMs, "CHUNK_WRITE before SDRAM_RESET");
  EXPECT(first.opcode == bridge::CARD_ACK, "CHUNK_WRITE before SDRAM_RESET answered with %s code %u",
         opcode_name(first.opcode), first.arg);
  CardFrame reset = host.answer(reset_seq, 3 * kMs, "SDRAM_RESET");
  EXPECT(reset.opcode == bridge::CARD_ACK, "SDRAM_RESET answered with %s code %u", opcode_name(reset.opcode),
         reset.arg);
  CardFrame aborted = host.answer(frame_seq, 3 * kMs, "CHUNK_WRITE in progress at SDRAM_RESET");
  EXPECT(aborted.opcode == bridge::CARD_ERROR && aborted.arg == bridge::SDRAM_RESET_ERROR,
         "CHUNK_WRITE in progress at SDRAM_RESET answered with %s code %u", opcode_name(aborted.opcode),
         aborted.arg);
  StopReport report = host.status("after SDRAM_RESET");
  std::printf("after SDRAM_RESET: %s\n", report.describe().c_str());
  EXPECT(report.chunk_aborted(), "chunk write abort not flagged");
  EXPECT(report.committed(1) == 2048, "buffer B committed %u after the abort, expected 2,048", report.committed(1));

  // Restart from the committed count in the report
  uint32_t next = chunk_write_after_reset(host, 1, words, report.committed(1), "CHUNK_WRITE after SDRAM_RESET");
  first_cycle_end();

  // The pass either runs on or stops with the SDRAM_RESET reason until RESUME
  if (report.state() == FROZEN) {
    EXPECT(report.reason() == SDRAM_RESET_STOP, "pass frozen with reason %u after SDRAM_RESET", report.reason());
    host.resume("RESUME after SDRAM_RESET");
  } else {
    EXPECT(report.state() == RUNNING || report.state() == DONE, "state %u after SDRAM_RESET", report.state());
  }
  host.expect_error(bridge::chunk_write(host.next_seq(), 1, 6144, Words(16, 0)), bridge::OFFSET,
                    "CHUNK_WRITE at the offset of the aborted frame's end");
  host.start_chunk(1, big.search.chunk, 512, 2, next);
  host.finish_chunk(20 * kMs);
  host.wait_pass_report(pass_time_ps(e));
  PassChecks checks;
  checks.stopped = report.state() == FROZEN;
  check_pass(host, e, checks);

  // The chunk written across the reset gives the model's results
  host.load_registers(big.search.regs);
  run_pass(host, big, 1);
}

void reset_soft(const Expected& e, Host& host) {
  host.start_pass(0);
  host.wait_until([&] { return host.results().received() >= 1; }, pass_time_ps(e), "a first result");

  // A result still in the bridge at the reset would otherwise be acknowledged
  // after it, which the card rightly answers with ACK_RANGE
  host.auto_ack = false;
  first_cycle_begin("SOFT_RESET");
  host.expect_ack(bridge::command(bridge::SOFT_RESET, host.next_seq()), "SOFT_RESET");

  // Reads sent across the reset wait for the core and are answered normally
  std::vector<uint8_t> reads;
  for (int i = 0; i < 12; ++i) reads.push_back(host.send(bridge::reg_read(host.next_seq(), REG_ID, 1)));
  bool waited = false;
  host.wait_until(
      [&] {
        bool all = std::all_of(reads.begin(), reads.end(), [&](uint8_t seq) { return host.answered(seq); });
        if (!all && host.bench().core_in_reset()) waited = true;
        return all;
      },
      3 * kMs, "answers to REG_READ across SOFT_RESET");
  unsigned normal = 0;
  for (uint8_t seq : reads) {
    CardFrame reply = host.answer(seq, 1 * kUs, "REG_READ across SOFT_RESET");
    if (EXPECT(reply.opcode == bridge::CARD_REG_DATA && reply.payload.size() == 1 && reply.payload[0] == kCardId,
               "REG_READ across SOFT_RESET answered with %s code %u", opcode_name(reply.opcode), reply.arg))
      ++normal;
  }
  std::printf("REG_READ across SOFT_RESET: %u of %zu answered normally, %llu bridge words read with the core in "
              "reset\n", normal, reads.size(), (unsigned long long)host.bench().words_read_in_core_reset());
  EXPECT(waited, "no REG_READ was waiting while the core was in reset");
  first_cycle_end();
  StopReport report = host.status("after SOFT_RESET");
  std::printf("after SOFT_RESET: %s\n", report.describe().c_str());
  EXPECT(report.state() == ABORTED || report.state() == IDLE, "state %u after SOFT_RESET in a pass", report.state());
  EXPECT(report.held() == 0, "%u results held after SOFT_RESET", report.held());
  check_reset_values(host, "after SOFT_RESET in a pass");

  // Store and chunk were kept: reload registers and slots only. Results
  // are acknowledged again once the new pass has begun.
  host.wait(20 * kUs);
  load_search(host, e, false);
  host.start_pass(0);
  host.auto_ack = true;
  host.wait_pass_report(pass_time_ps(e));
  check_pass(host, e, PassChecks());
}

// A BRIDGE_RESET takes effect 1 ms after its ACK, so the pass of the command
// run is long enough to be frozen by it rather than done. A PLL C loss keeps
// the bridge clock on the pin running and stops the PLL's output.
enum BridgeLoss { CLOCK_STOP, COMMAND, PLL_C_UNLOCK };

void reset_bridge(const Expected& e, Host& host, BridgeLoss how) {
  bool by_command = how == COMMAND;
  Expected big = tiled_case(e, 8);
  Expected scanned = by_command ? tiled_case(e, 24) : e;
  if (by_command) {
    host.load_registers(scanned.search.regs);
    host.start_chunk(0, scanned.search.chunk, 512, 2);
    host.finish_chunk(20 * kMs);
  }
  // Results are not acknowledged before the reset, so some are always replayed
  unsigned pulses = host.bench().reset_n_pulses();
  host.auto_ack = false;
  host.start_pass(0);
  host.start_chunk(1, big.search.chunk, 512, 2);
  host.wait_until([&] { return host.results().received() >= 1; }, pass_time_ps(scanned), "a first result");
  host.wait_until([&] { return host.bench().card_writing() && host.bench().card_word() >> 8 == 0x5EB190; },
                  pass_time_ps(scanned), "a RESULTS frame on the bus");
  host.wait(25 * kUs / 1000);
  uint64_t stop = host.bench().now();
  uint8_t early = 0;
  const uint32_t early_nonce = 0xEA51;
  first_cycle_begin(how == COMMAND ? "BRIDGE_RESET" : how == PLL_C_UNLOCK ? "PLL C loss" : "bridge clock loss");
  if (by_command) {
    // A command sent between the ACK and the end of the reset may be lost with
    // the device's words, and is checked if it is answered all the same.
    host.expect_ack(bridge::command(bridge::BRIDGE_RESET, host.next_seq()), "BRIDGE_RESET");
    uint64_t acked = host.bench().now();
    early = host.send(bridge::command(bridge::STATUS, host.next_seq(), early_nonce));
    if (planted().skip_wait) {
      host.wait(100 * kUs);
    } else {
      host.wait_until([&] { return !host.bench().reset_n(); }, 1200 * kUs, "RESET_N low after BRIDGE_RESET");
      uint64_t fall = host.bench().now();
      host.wait_until([&] { return host.bench().reset_n(); }, 3 * kMs, "RESET_N high after BRIDGE_RESET");
      std::printf("RESET_N fell %.1f us after the ACK of BRIDGE_RESET and stayed low for %.1f us\n",
                  double(fall - acked) / 1e6, double(host.bench().now() - fall) / 1e6);
    }
  } else {
    if (how == PLL_C_UNLOCK)
      host.bench().lose_pll_lock('C', 5 * kUs, true);
    else
      host.device().stop_clock(stop, 40 * kUs);
    host.wait_until([&] { return !host.bench().reset_n(); }, 100 * kUs, "RESET_N low");
    uint64_t fall = host.bench().now() - stop;
    if (how == PLL_C_UNLOCK)
      EXPECT(fall <= 1 * kUs, "RESET_N fell %.2f us after PLL C lost lock", double(fall) / 1e6);
    else
      EXPECT(fall <= 11 * kUs, "RESET_N fell %.1f us after the clock stopped, LOSS_TIME is 10 us",
             double(fall) / 1e6);
    std::printf("RESET_N fell %.2f us after the bridge %s\n", double(fall) / 1e6,
                how == PLL_C_UNLOCK ? "PLL lost lock" : "clock stopped");
    host.wait_until([&] { return host.bench().reset_n(); }, 3 * kMs, "RESET_N high");
    uint64_t low = host.bench().now() - stop - fall;
    EXPECT(low >= 1 * kMs && low <= 1100 * kUs, "RESET_N low for %.1f us", double(low) / 1e6);
  }
  host.restart();

  // The first command waits in the device until the bridge domain is released
  uint64_t rise = host.bench().last_reset_n_rise();
  CardFrame reply = host.call(bridge::command(bridge::STATUS, host.next_seq()), "STATUS after the bridge reset",
                              4 * kMs);
  StopReport report;
  if (EXPECT(reply.opcode == bridge::CARD_STOP_REPORT && reply.payload.size() == 16,
             "STATUS after the bridge reset answered with %s", opcode_name(reply.opcode)))
    std::copy(reply.payload.begin(), reply.payload.end(), report.words.begin());
  std::printf("after the bridge reset: %s, answered %.1f us after RESET_N rose\n", report.describe().c_str(),
              double(host.bench().now() - rise) / 1e6);
  if (!by_command)
    EXPECT(host.bench().now() - rise >= 1 * kMs, "STATUS answered %.1f us after RESET_N rose, before STABLE_TIME",
           double(host.bench().now() - rise) / 1e6);
  first_cycle_end();
  uint32_t reason = by_command ? BRIDGE_RESET : BRIDGE_LOST;
  EXPECT(report.state() == FROZEN && report.reason() == reason, "state %u reason %u after the bridge reset",
         report.state(), report.reason());
  EXPECT(report.committed(1) >= host.chunk_stream().committed, "buffer B committed %u, %u words acknowledged",
         report.committed(1), host.chunk_stream().committed);
  if (!by_command)
    EXPECT(host.bench().reset_n_pulses() == pulses + 1, "%u RESET_N pulses for one loss",
           host.bench().reset_n_pulses() - pulses);

  // Commands are answered in order, so the early STATUS has been answered by
  // now or is lost
  if (by_command) {
    if (planted().early_answer) {
      CardFrame wrong;
      wrong.opcode = bridge::CARD_ERROR;
      wrong.seq = early;
      wrong.arg = bridge::IN_RESET;
      host.inject(wrong);
    }
    CardFrame late;
    if (host.late_answer(early, late))
      EXPECT(late.opcode == bridge::CARD_STOP_REPORT && late.arg == early_nonce && late.payload.size() == 16,
             "STATUS sent before the bridge reset answered with %s code %u, %zu words", opcode_name(late.opcode),
             late.arg, late.payload.size());
    std::printf("STATUS sent right after the ACK of BRIDGE_RESET: %s\n",
                host.late_answer(early, late) ? "answered" : "lost in the reset");
  }

  // Acknowledge what arrived, resume, finish the chunk from the reported count
  uint32_t received = host.results().received();
  EXPECT(received <= report.sent(), "host holds %u results, card sent %u", received, report.sent());
  uint32_t ack = std::max(report.ack_point(), received / 2);
  host.ack(ack);
  host.resume_at(ack, "RESUME");
  host.auto_ack = true;
  host.wait(50 * kUs);
  uint32_t committed = host.status("committed count after the bridge reset").committed(1);
  host.start_chunk(1, big.search.chunk, 512, 2, committed);
  host.finish_chunk(20 * kMs);
  host.wait_pass_report(pass_time_ps(scanned));
  PassChecks checks;
  checks.stopped = true;
  check_pass(host, scanned, checks);
  host.load_registers(big.search.regs);
  run_pass(host, big, 1);
}

void test_resets(const std::string& scenario, const std::string& name) {
  Expected e = expect_case(name);
  std::unique_ptr<Card> card = power_up(config_for(7));
  Host& host = card->host;
  load_search(host, e);
  write_chunk(host, e, 0);
  if (scenario == "ext") reset_ext(e, host);
  if (scenario == "sdram") reset_sdram(e, host);
  if (scenario == "soft") reset_soft(e, host);
  if (scenario == "bridge") reset_bridge(e, host, CLOCK_STOP);
  if (scenario == "bridge_cmd") reset_bridge(e, host, COMMAND);
  if (scenario == "pll_c") reset_bridge(e, host, PLL_C_UNLOCK);
}

// Power-on: the first commands wait for the core or are answered IN_RESET, and
// the bridge bus sees no strobe before the card is ready
void test_power_on(const std::string& name) {
  Expected e = expect_case(name);
  first_cycle_begin("power-on");
  std::unique_ptr<Card> card = power_up(config_for(10), true);
  first_cycle_end();
  std::printf("RESET_N pulses at power-on: %u; bridge words read with the core in reset: %llu\n",
              card->bench.reset_n_pulses(), (unsigned long long)card->bench.words_read_in_core_reset());
  load_search(card->host, e);
  write_chunk(card->host, e, 0);
  run_pass(card->host, e, 0);
}

// ----------------------------------------------------------------------------
// 8 host death in a chunk-write frame
// ----------------------------------------------------------------------------
void test_host_death(const std::string& name) {
  Expected e = expect_case(name);
  Expected big = tiled_case(e, 16);
  BenchConfig config = config_for(8);
  config.bridge.tx_capacity = 12;
  std::unique_ptr<Card> card = power_up(config);
  Host& host = card->host;
  load_search(host, e);
  write_chunk(host, big, 0);
  host.load_registers(big.search.regs);
  const uint32_t gap_us = 100;
  host.write_regs(REG_HOST_TIMEOUT, {30}, "HOST_TIMEOUT");
  host.write_regs(REG_GAP_TIMEOUT, {gap_us}, "GAP_TIMEOUT");
  uint32_t abandoned = host.read_reg(REG_ABANDONED, "ABANDONED");

  // The host starts a pass and a 4,096-word frame, then dies after 1,000 words
  // of a second one: it neither reads nor writes any more.
  std::vector<uint8_t> next(65536 * 2);
  std::mt19937_64 rng(options.seed);
  for (auto& base : next) base = uint8_t(rng() & 3);
  std::vector<uint32_t> words = pack_bases(next, 0, next.size());
  host.auto_ack = false;
  host.start_pass(0);
  host.send(bridge::chunk_write(host.next_seq(), 1, 0, Words(words.begin(), words.begin() + 4096)));
  Words dying = bridge::chunk_write(host.next_seq(), 1, 4096, Words(words.begin() + 4096, words.begin() + 8192));
  host.device().send(bridge::cut(dying, 3 + 1000));
  host.device().set_reading(false);
  uint32_t held_by_old_host = host.results().received();
  host.wait_until([&] { return host.device().host_queue() == 0; }, 1 * kMs, "the cut frame in the device");

  // Results back up behind the dead host until one has waited HOST_TIMEOUT
  host.wait(std::max<uint64_t>(3 * gap_us * kUs, scan_time_ps(big)));

  // A restarted host knows only what the old one saved
  host.restart();
  host.device().set_reading(true);
  StopReport report = host.status("restarted host");
  std::printf("restarted host: %s\n", report.describe().c_str());
  EXPECT(report.state() == FROZEN && report.reason() == HOST_TIMEOUT, "state %u reason %u for the restarted host",
         report.state(), report.reason());
  EXPECT(report.committed(1) == 4096, "buffer B committed %u, expected 4,096", report.committed(1));
  EXPECT(host.read_reg(REG_ABANDONED, "ABANDONED") == abandoned + 1, "abandoned frame not counted");
  uint32_t received = host.results().received();
  EXPECT(received >= held_by_old_host && received <= report.sent() && report.sent() < big.pairs.size(),
         "host holds %u results, card sent %u of %zu before the freeze", received, report.sent(), big.pairs.size());
  host.ack(held_by_old_host);
  host.resume_at(held_by_old_host, "RESUME by the restarted host");
  host.auto_ack = true;
  host.start_chunk(1, next, 4096, 2, report.committed(1));
  host.finish_chunk(20 * kMs);
  host.wait_pass_report(pass_time_ps(big));
  PassChecks checks;
  checks.stopped = true;
  check_pass(host, big, checks);
}

// ----------------------------------------------------------------------------
// 9 abort in mid-pass, then a new pass
// ----------------------------------------------------------------------------
// After ABORT, PASS_START is answered BUSY for about 3 us, or until a RESULTS
// frame open at the ABORT has been read. The limit adds a whole frame of 260
// words at one word per bridge cycle and two reads of the device by the host,
// 2 us apart at the longest, and runs from the ACK of ABORT at the host.
constexpr uint64_t kAbortSettle = 3 * kUs + 2600 * kUs / 1000 + 2 * 2 * kUs;

// The same registers, store and slots over a rotated chunk give other pairs
Expected rotated_case(const Expected& e, uint32_t shift) {
  Expected t;
  t.name = e.name + " rotated by " + std::to_string(shift);
  t.search = e.search;
  std::rotate(t.search.chunk.begin(), t.search.chunk.begin() + shift, t.search.chunk.end());
  t.model = alz::run(t.search);
  t.pairs = t.model.pairs;
  std::vector<alz::Pair> first = e.pairs, second = t.pairs, common;
  std::sort(first.begin(), first.end());
  std::sort(second.begin(), second.end());
  std::set_intersection(first.begin(), first.end(), second.begin(), second.end(), std::back_inserter(common));
  std::printf("case %s: %zu expected pairs, %zu of them also in %s\n", t.name.c_str(), t.pairs.size(), common.size(),
              e.name.c_str());
  return t;
}

void abort_and_restart(Host& host, const Expected& aborted, uint32_t from, const Expected& next, uint32_t to,
                       const char* what) {
  uint32_t passes = host.status("pass count").pass_count();

  // The aborted pass holds every result it sends and stops a quarter through them
  host.auto_ack = false;
  host.start_pass(from);
  uint32_t quarter = std::max<uint32_t>(1, uint32_t(aborted.pairs.size() / 4));
  host.wait_until([&] { return host.results().received() >= quarter || host.pass_report().valid; },
                  pass_time_ps(aborted), "a quarter of the results");
  StopReport before = host.status("before ABORT");
  std::printf("%s, before ABORT: %s\n", what, before.describe().c_str());
  const alz::Registers& regs = aborted.search.regs;
  uint32_t lane0_end = std::min(regs.chunk_len, regs.midpoint + regs.guard);
  EXPECT(before.state() == RUNNING && before.held() > 0 && before.lane_position(0) < lane0_end &&
             before.lane_position(1) < regs.chunk_len,
         "%s: ABORT not in mid-pass: %s", what, before.describe().c_str());

  // STATUS and PASS_START wait in the device behind ABORT, so the card takes
  // them as soon as it reads again after answering ABORT
  const uint32_t nonce = 0xAB07;
  unsigned begun = host.passes_begun();
  uint8_t abort_seq = host.send(bridge::command(bridge::ABORT, host.next_seq()));
  uint8_t status_seq = host.send(bridge::command(bridge::STATUS, host.next_seq(), nonce));
  uint8_t start_seq = planted().late_start ? 0 : host.send_pass_start(to);
  CardFrame reply = host.answer(abort_seq, 3 * kMs, "ABORT");
  EXPECT(reply.opcode == bridge::CARD_ACK, "%s: ABORT answered with %s code %u", what, opcode_name(reply.opcode),
         reply.arg);
  uint64_t answered = host.bench().now();
  uint32_t received_at_ack = host.results_before_answer(abort_seq);

  reply = host.answer(status_seq, 3 * kMs, "STATUS after ABORT");
  StopReport after;
  if (EXPECT(reply.opcode == bridge::CARD_STOP_REPORT && reply.arg == nonce && reply.payload.size() == 16,
             "%s: STATUS after ABORT answered with %s code %u", what, opcode_name(reply.opcode), reply.arg))
    std::copy(reply.payload.begin(), reply.payload.end(), after.words.begin());
  std::printf("%s, after ABORT: %s\n", what, after.describe().c_str());
  uint32_t ack_point = planted().abort_state ? 1 : 0;
  EXPECT(after.state() == ABORTED && after.held() == 0 && after.ack_point() == ack_point,
         "%s: after ABORT, state %u, %u results held, ack point %u", what, after.state(), after.held(),
         after.ack_point());

  const Bench& bench = host.bench();
  uint32_t abort_header = uint32_t(bridge::HOST_SYNC) << 16 | uint32_t(bridge::ABORT) << 8 | abort_seq;
  uint32_t status_header = uint32_t(bridge::HOST_SYNC) << 16 | uint32_t(bridge::STATUS) << 8 | status_seq;
  uint32_t ack_header = uint32_t(bridge::CARD_SYNC) << 16 | uint32_t(bridge::CARD_ACK) << 8 | abort_seq;
  long long after_abort = (long long)(bench.header_read_cycle(status_header) - bench.header_read_cycle(abort_header));
  long long before_ack = (long long)(bench.card_header_cycle(ack_header) - bench.header_read_cycle(status_header));
  std::printf("%s: STATUS header read %lld bridge cycles after the ABORT header, %lld before the ACK of ABORT "
              "went out\n", what, after_abort, before_ack);

  // PASS_START answered BUSY is sent again until it is taken
  if (planted().late_start) {
    planted().late_start = false;
    host.wait(20 * kUs);
    start_seq = host.send_pass_start(to);
  }
  unsigned busy = 0;
  reply = host.answer(start_seq, 3 * kMs, "PASS_START after ABORT");
  while (reply.opcode == bridge::CARD_ERROR && reply.arg == bridge::BUSY &&
         host.bench().now() - answered <= kAbortSettle) {
    ++busy;
    start_seq = host.send_pass_start(to);
    reply = host.answer(start_seq, 3 * kMs, "PASS_START after ABORT");
  }
  uint64_t waited = host.bench().now() - answered;
  bool started = EXPECT(reply.opcode == bridge::CARD_ACK,
                        "%s: PASS_START answered with %s code %u %.1f us after ABORT was answered, %u BUSY answers "
                        "before", what, opcode_name(reply.opcode), reply.arg, double(waited) / 1e6, busy);
  EXPECT(waited <= kAbortSettle, "%s: PASS_START taken %.1f us after ABORT was answered, limit %.1f us", what,
         double(waited) / 1e6, double(kAbortSettle) / 1e6);
  std::printf("%s: PASS_START on buffer %u taken after %u BUSY answers, %.1f us after ABORT was answered\n", what, to,
              busy, double(waited) / 1e6);
  if (!started) return;
  EXPECT(host.passes_begun() == begun + 1, "%s: no result log opened at the ACK of PASS_START", what);
  std::printf("%s: %u results of the aborted pass received, %u of them after the ACK of ABORT, %s\n", what,
              host.previous_results().received(), host.previous_results().received() - received_at_ack,
              host.previous_reported() ? "with a pass report" : "no pass report");

  // The new pass against the model, with indices from 0
  host.auto_ack = true;
  host.wait_pass_report(pass_time_ps(next));
  check_pass(host, next, PassChecks());
  uint32_t pass_count = passes + (planted().pass_count ? 3 : 2);
  EXPECT(host.pass_report().pass_count() == pass_count,
         "%s: pass count %u at the end, %u before the aborted pass", what, host.pass_report().pass_count(), passes);

  // No result of the aborted pass that the new pass does not give itself
  std::set<std::tuple<uint32_t, uint32_t, uint32_t, uint32_t, uint32_t>> expected, old;
  for (const alz::Pair& p : next.pairs) expected.emplace(p.lane, p.ds, p.qs, p.length, p.score);
  for (const auto& entry : host.previous_results().records()) {
    const alz::Pair& p = entry.second.pair;
    old.emplace(p.lane, p.ds, p.qs, p.length, p.score);
  }
  unsigned stale = 0;
  for (const auto& entry : host.results().records()) {
    const alz::Pair& p = entry.second.pair;
    auto key = std::make_tuple(p.lane, p.ds, p.qs, p.length, p.score);
    if (old.count(key) && !expected.count(key) && ++stale <= 5)
      std::printf("  result %u: lane %u ds %u qs %u length %u score %u, received in the aborted pass\n", entry.first,
                  p.lane, p.ds, p.qs, p.length, p.score);
  }
  EXPECT(stale == 0, "%s: %u results of the aborted pass reported in the pass on buffer %u", what, stale, to);
}

void test_abort_restart(const std::string& name) {
  Expected e = expect_case(name);
  Expected other = rotated_case(e, e.search.regs.chunk_len / 3);
  BenchConfig config = config_for(11);
  config.bridge.host_write_gap = 0;
  std::unique_ptr<Card> card = power_up(config);
  Host& host = card->host;
  load_search(host, e);
  write_chunk(host, e, 0);
  write_chunk(host, other, 1);
  abort_and_restart(host, e, 0, other, 1, "A aborted, then B");
  abort_and_restart(host, e, 0, e, 0, "A aborted, then A");
}

// ----------------------------------------------------------------------------
// 10 PLL lock loss
// ----------------------------------------------------------------------------
// Lock is lost for 20 us, and LOCK rises 2 us after the outputs return. The
// SDRAM model tracks refresh on 256 rows, which leaves 80 us of slack per row,
// so an SDRAM-domain reset of this length loses no chunk data.
constexpr uint64_t kLossTime = 20 * kUs;

// Domain resets seen at every time slot while a test runs
struct ResetWatch {
  bool     core = false, ext = false, sdram = false, bridge = false;
  bool     core_now = false, sdram_now = false;
  uint64_t core_end_ps = 0, sdram_end_ps = 0, sdram_end_edge = 0;
  bool     waiting_at_core_end = false;   // host words in the device as the core reset ended
  uint64_t unlocked_ps = 0, unlocked_since = 0;
  uint64_t core_reads = 0, first_core_read_ps = 0;   // bridge words read in the core reset
  char     pll = 'A';
  Host*    watched = nullptr;

  ResetWatch() = default;
  ResetWatch(const ResetWatch&) = delete;
  ~ResetWatch() { stop(); }

  void start(Host& host, char which) {
    stop();
    core = ext = sdram = bridge = core_now = sdram_now = waiting_at_core_end = false;
    core_end_ps = sdram_end_ps = sdram_end_edge = unlocked_ps = unlocked_since = first_core_read_ps = 0;
    core_reads = host.bench().words_read_in_core_reset();
    pll = which;
    watched = &host;
    host.watcher = [this, &host] { sample(host); };
  }

  void stop() {
    if (watched) watched->watcher = nullptr;
    watched = nullptr;
  }

  void sample(Host& host) {
    const Bench& bench = host.bench();
    bool core_reset = bench.core_in_reset(), sdram_reset = bench.sdram_in_reset();
    if (bench.words_read_in_core_reset() != core_reads && !first_core_read_ps) first_core_read_ps = bench.now();
    core |= core_reset;
    ext |= bench.ext_in_reset();
    sdram |= sdram_reset;
    bridge |= bench.bridge_in_reset();
    if (core_now && !core_reset) {
      core_end_ps = bench.now();
      waiting_at_core_end = host.device().host_queue() > 0 || !host.device().pins().rxf_n;
    }
    if (sdram_now && !sdram_reset) {
      sdram_end_ps = bench.now();
      sdram_end_edge = bench.bridge_edges();
    }
    core_now = core_reset;
    sdram_now = sdram_reset;
    bool locked = bench.pll_locked(pll);
    if (!locked && !unlocked_since) unlocked_since = bench.now();
    if (locked && unlocked_since) {
      unlocked_ps += bench.now() - unlocked_since;
      unlocked_since = 0;
    }
  }
};

const char* loss_mode(bool stop) { return stop ? "outputs stopped" : "outputs slowed"; }

uint32_t header_of(uint8_t opcode, uint8_t seq) {
  return uint32_t(bridge::HOST_SYNC) << 16 | uint32_t(opcode) << 8 | seq;
}

// Results of an earlier pass that the model does not give for this one
unsigned stale_results(const std::map<uint32_t, Record>& old_records, const Expected& next, const ResultLog& now) {
  std::set<std::tuple<uint32_t, uint32_t, uint32_t, uint32_t, uint32_t>> expected, old;
  for (const alz::Pair& p : next.pairs) expected.emplace(p.lane, p.ds, p.qs, p.length, p.score);
  for (const auto& entry : old_records) {
    const alz::Pair& p = entry.second.pair;
    old.emplace(p.lane, p.ds, p.qs, p.length, p.score);
  }
  unsigned stale = 0;
  for (const auto& entry : now.records()) {
    const alz::Pair& p = entry.second.pair;
    auto key = std::make_tuple(p.lane, p.ds, p.qs, p.length, p.score);
    if (old.count(key) && !expected.count(key) && ++stale <= 5)
      std::printf("  result %u: lane %u ds %u qs %u length %u score %u, received in the lost pass\n", entry.first,
                  p.lane, p.ds, p.qs, p.length, p.score);
  }
  return stale;
}

// A pass on one buffer loses PLL A a quarter of the way through its results,
// and the loss must fall while both lanes are still scanning.
// Commands sent once the core is in reset wait in the bridge device, so the
// first of them is read as the reset ends. A store write among them needs the
// ext domain as well and may be answered IN_RESET until that domain is out.
void lose_pll_a(Host& host, const Expected* chunks[2], uint32_t from, uint32_t to, bool stop, const char* what) {
  const Expected& lost = *chunks[from];
  const Expected& next = *chunks[to];
  Bench& bench = host.bench();
  host.auto_ack = false;
  uint64_t started = bench.now();
  host.start_pass(from);
  // A case whose results come late loses PLL A at 7/8 of the scan instead
  uint32_t quarter = std::max<uint32_t>(1, uint32_t(lost.pairs.size() / 4));
  host.wait_until(
      [&] {
        return host.results().received() >= quarter || bench.now() - started >= scan_time_ps(lost) * 7 / 8 ||
               host.pass_report().valid;
      },
      pass_time_ps(lost), "a quarter of the results or 7/8 of the scan");
  if (planted().late_loss) host.wait_pass_report(pass_time_ps(lost));

  // A lane moves at most one base per core cycle, so its position at the loss
  // is at most the reported one plus the cycles since STATUS was sent.
  uint64_t asked = bench.now();
  StopReport before = host.status("before the PLL A loss");
  std::printf("%s, before the PLL A loss: %s\n", what, before.describe().c_str());
  std::map<uint32_t, Record> lost_records = host.results().records();
  unsigned pulses = bench.reset_n_pulses();
  uint64_t bad_frames = host.device().bad_card_frames();
  uint64_t discarded  = host.device().discarded_card_words();

  ResetWatch watch;
  watch.start(host, 'A');
  uint64_t lost_at = bench.now();
  first_cycle_begin("PLL A loss");
  bench.lose_pll_lock('A', kLossTime, stop);

  const alz::Registers& regs = lost.search.regs;
  uint32_t lane0_end = std::min(regs.chunk_len, regs.midpoint + regs.guard);
  uint64_t reach = (lost_at - asked) / 10000 + 1;
  std::printf("%s: PLL A lost %.2f us after STATUS was sent, lanes at most at %llu and %llu of %u and %u\n", what,
              double(lost_at - asked) / 1e6, (unsigned long long)(before.lane_position(0) + reach),
              (unsigned long long)(before.lane_position(1) + reach), lane0_end, regs.chunk_len);
  EXPECT(before.state() == RUNNING && before.lane_position(0) + reach < lane0_end &&
             before.lane_position(1) + reach < regs.chunk_len,
         "%s: PLL A loss not in mid-pass, %.2f us after %s", what, double(lost_at - asked) / 1e6,
         before.describe().c_str());
  host.wait_until([&] { return watch.core; }, 1 * kUs, "the core reset after the PLL A loss");

  // Let the hold of the receive FIFO settle before anything is sent
  host.wait(1 * kUs);
  if (planted().stray_word) host.device().inject_card_word(0);
  if (planted().late_commands)
    host.wait_until([&] { return !bench.core_in_reset(); }, kLossTime + 10 * kUs, "the end of the core reset");
  uint64_t read_in_reset = bench.words_read_in_core_reset();
  Words store = pack_bases(lost.search.store, 0, 512);
  uint8_t store_seq = host.send(bridge::store_write(host.next_seq(), 0, store));
  std::vector<uint8_t> reads;
  for (int i = 0; i < 12; ++i) reads.push_back(host.send(bridge::reg_read(host.next_seq(), REG_ID, 1)));
  const uint32_t nonce = 0xA10C;
  uint8_t status_seq = host.send(bridge::command(bridge::STATUS, host.next_seq(), nonce));
  host.wait_until([&] { return host.answered(status_seq); }, 3 * kMs, "answers to the commands sent in the core reset");

  // Store write first, then the reads and STATUS, in the order sent
  unsigned store_in_reset = 0;
  CardFrame reply = host.answer(store_seq, 1 * kUs, "STORE_WRITE sent in the core reset");
  while (reply.opcode == bridge::CARD_ERROR && reply.arg == bridge::IN_RESET && store_in_reset < 100) {
    ++store_in_reset;
    reply = host.call(bridge::store_write(host.next_seq(), 0, store), "STORE_WRITE after the core reset");
  }
  EXPECT(reply.opcode == bridge::CARD_ACK, "%s: STORE_WRITE after the PLL A loss answered with %s code %u", what,
         opcode_name(reply.opcode), reply.arg);
  unsigned normal = 0;
  for (uint8_t seq : reads) {
    reply = host.answer(seq, 1 * kUs, "REG_READ sent in the core reset");
    if (EXPECT(reply.opcode == bridge::CARD_REG_DATA && reply.payload.size() == 1 && reply.payload[0] == kCardId,
               "%s: REG_READ sent in the core reset answered with %s code %u", what, opcode_name(reply.opcode),
               reply.arg))
      ++normal;
  }
  reply = host.answer(status_seq, 1 * kUs, "STATUS sent in the core reset");
  StopReport after;
  if (EXPECT(reply.opcode == bridge::CARD_STOP_REPORT && reply.arg == nonce && reply.payload.size() == 16,
             "%s: STATUS sent in the core reset answered with %s code %u", what, opcode_name(reply.opcode), reply.arg))
    std::copy(reply.payload.begin(), reply.payload.end(), after.words.begin());
  watch.stop();
  first_cycle_end();

  std::printf("%s: LOCK low for %.2f us, core reset ended %.2f us after the loss began with %s; %u of %zu REG_READ "
              "answered with the ID, STORE_WRITE taken after %u IN_RESET answers\n",
              what, double(watch.unlocked_ps) / 1e6, double(watch.core_end_ps - lost_at) / 1e6,
              watch.waiting_at_core_end ? "host words waiting in the device" : "nothing waiting", normal, reads.size(),
              store_in_reset);
  std::printf("%s, after the PLL A loss: %s\n", what, after.describe().c_str());
  EXPECT(watch.core && watch.ext && watch.unlocked_ps > 0, "%s: core and ext resets not seen (core %d, ext %d, LOCK "
         "low for %.2f us)", what, watch.core, watch.ext, double(watch.unlocked_ps) / 1e6);
  EXPECT(!watch.sdram && !watch.bridge && bench.reset_n_pulses() == pulses,
         "%s: the PLL A loss reset other domains (sdram %d, bridge %d, %u RESET_N pulses)", what, watch.sdram,
         watch.bridge, bench.reset_n_pulses() - pulses);
  EXPECT(watch.waiting_at_core_end, "%s: no command waiting in the bridge device when the core reset ended", what);
  uint64_t read_in_core_reset = bench.words_read_in_core_reset() - read_in_reset;
  EXPECT(read_in_core_reset <= 8, "%s: %llu bridge words read with the core in reset, more than the 8 of the "
         "bridge's receive buffer, the first %.0f ns before it ended", what, (unsigned long long)read_in_core_reset,
         double(watch.core_end_ps - watch.first_core_read_ps) / 1e3);

  // Pass aborted, counters at their reset values, chunk counts and flag kept
  bool cleared = true;
  for (int i : {1, 2, 3, 4, 5, 9, 10, 11, 12, 13, 14, 15}) cleared &= after.words[i] == 0;
  uint32_t pass_count = planted().core_report ? 1 : 0;
  EXPECT((after.state() == IDLE || after.state() == ABORTED) && cleared && after.pass_count() == pass_count &&
             !after.chunk_aborted() && !after.fault_seen(),
         "%s: after the PLL A loss, state %u, pass count %u, expected %u: %s", what, after.state(),
         after.pass_count(), pass_count, after.describe().c_str());
  EXPECT(after.committed(0) == before.committed(0) && after.committed(1) == before.committed(1),
         "%s: committed counts %u/%u after the PLL A loss, %u/%u before", what, after.committed(0),
         after.committed(1), before.committed(0), before.committed(1));
  uint64_t dropped = host.device().bad_card_frames() - bad_frames;
  EXPECT(dropped <= 1, "%s: %llu card frames with a bad check, at most the RESULTS frame cut by the reset", what,
         (unsigned long long)dropped);
  host.excuse_bad_frames(dropped);
  // The host drops a frame with a bad check one word at a time, so the words
  // of the cut frame that reached it are discarded too: its header and at
  // most the rest of the largest RESULTS frame (64 records of 4 words, with
  // header, argument, LEN and check), and none when no frame was cut.
  uint64_t cut_words = host.device().discarded_card_words() - discarded;
  EXPECT(dropped == 1 ? cut_words >= 1 && cut_words <= 4 + 64 * 4 : cut_words == 0,
         "%s: %llu card words discarded with %llu dropped frames", what, (unsigned long long)cut_words,
         (unsigned long long)dropped);
  host.excuse_discarded_words(cut_words);
  std::printf("%s: %llu card frames dropped with a bad check, %llu card words discarded with them\n", what,
              (unsigned long long)dropped, (unsigned long long)cut_words);
  check_reset_values(host, "after the PLL A loss");

  // A host must write again a chunk whose count the card no longer shows
  for (uint32_t buffer : {0u, 1u}) {
    uint32_t words = (chunks[buffer]->search.regs.chunk_len + 15) / 16;
    if (after.committed(int(buffer)) >= words) continue;
    std::printf("%s: buffer %u written again from word %u\n", what, buffer, after.committed(int(buffer)));
    host.start_chunk(buffer, chunks[buffer]->search.chunk, 512, 2, after.committed(int(buffer)));
    host.finish_chunk(20 * kMs);
  }

  // A new pass from the kept store, with no result of the lost one
  load_search(host, next, false);
  host.auto_ack = true;
  if (!host.start_pass(to)) return;
  host.wait_pass_report(pass_time_ps(next));
  check_pass(host, next, PassChecks());
  EXPECT(host.pass_report().pass_count() == 1, "%s: pass count %u in the first pass after the PLL A loss", what,
         host.pass_report().pass_count());
  unsigned stale = stale_results(lost_records, next, host.results());
  EXPECT(stale == 0, "%s: %u results of the pass lost with PLL A reported in the pass on buffer %u", what, stale, to);
}

void test_pll_a_loss(const std::string& name) {
  Expected e = expect_case(name);
  Expected other = rotated_case(e, e.search.regs.chunk_len / 3);
  std::unique_ptr<Card> card = power_up(config_for(12));
  Host& host = card->host;
  load_search(host, e);
  write_chunk(host, e, 0);
  write_chunk(host, other, 1);
  const Expected* chunks[2] = {&e, &other};
  for (bool stop : {true, false}) {
    host.load_registers(e.search.regs);
    lose_pll_a(host, chunks, 0, 1, stop, loss_mode(stop));
  }
}

// PLL B is made to lose lock 100 words into a chunk-write frame, sent with a
// window of one so that no other frame is in flight. Returns that frame.
struct ChunkFrame {
  uint8_t  seq = 0;
  uint32_t offset = 0;
  uint32_t length = 0;
  uint64_t lost_at = 0;   // time of the loss
};

ChunkFrame lose_pll_b_in_frame(Host& host, ResetWatch& watch, bool stop, const char* what) {
  Bench& bench = host.bench();
  ChunkStream& stream = host.chunk_stream();
  ChunkFrame frame;
  bool found = false;
  uint64_t header_words = 0;

  // A frame past the stream's first, which may restart the buffer at 0
  uint32_t first = stream.committed;
  host.wait_until([&] { return stream.committed > first || !stream.active; }, 500 * kUs, "a first frame taken");
  uint64_t mark = bench.bridge_edges();
  host.wait_until(
      [&] {
        if (!found) {
          uint32_t end = stream.next_offset;
          for (auto it = stream.in_flight.rbegin(); it != stream.in_flight.rend(); ++it) {
            end -= it->second;
            if (bench.header_read_cycle(header_of(bridge::CHUNK_WRITE, it->first)) > mark) {
              frame = {it->first, end, it->second, 0};
              found = true;
              header_words = bench.words_read();
            }
          }
          return false;
        }
        return bench.words_read() >= header_words + 100;
      },
      500 * kUs, "a chunk-write frame 100 words in");
  EXPECT(found && stream.in_flight.size() == 1 && frame.length > 100,
         "%s: %zu chunk-write frames in flight at the PLL B loss, %u words in the one hit", what,
         stream.in_flight.size(), frame.length);
  watch.start(host, 'B');
  frame.lost_at = bench.now();
  first_cycle_begin("PLL B loss");
  bench.lose_pll_lock('B', kLossTime, stop);

  // The stream stops here, so that the test takes the answer itself
  stream.active = false;
  stream.in_flight.clear();
  return frame;
}

void expect_frame_aborted(Host& host, const ChunkFrame& frame, const char* what) {
  CardFrame reply = host.answer(frame.seq, 3 * kMs, "chunk-write frame in progress at the loss");
  uint32_t code = planted().frame_answer ? uint32_t(bridge::IN_RESET) : uint32_t(bridge::SDRAM_RESET_ERROR);
  EXPECT(reply.opcode == bridge::CARD_ERROR && reply.arg == code,
         "%s: chunk-write frame in progress at the PLL B loss (offset %u) answered with %s code %u, expected "
         "ERROR code %u", what, frame.offset, opcode_name(reply.opcode), reply.arg, code);
}

// Frames at the committed count are kept queued in the bridge device while
// the SDRAM domain is in reset, so that one is read in the first cycles after
// the reset ends. Those before the first taken are answered IN_RESET, and
// those after it OFFSET, because the count has moved on.
uint32_t burst_across_sdram_reset(Host& host, ResetWatch& watch, uint32_t buffer, const std::vector<uint32_t>& words,
                                  uint32_t from, const char* what) {
  Bench& bench = host.bench();
  const uint32_t length = 16;
  Words payload(words.begin() + from, words.begin() + from + length);
  std::vector<uint8_t> seqs;
  uint64_t released = 0;
  host.wait_until(
      [&] {
        if (!released && !bench.sdram_in_reset()) released = bench.now();
        if (released && bench.now() - released >= 3 * kUs) return true;
        if (host.device().host_queue() < 2 * (length + 4))
          seqs.push_back(host.send(bridge::chunk_write(host.next_seq(), buffer, from, payload)));
        return seqs.size() >= 400;
      },
      kLossTime + 1 * kMs, "frames across the SDRAM reset");

  std::vector<uint32_t> codes;
  uint8_t taken_seq = 0;
  for (uint8_t seq : seqs) {
    CardFrame reply = host.answer(seq, 3 * kMs, "CHUNK_WRITE across the SDRAM reset");
    uint32_t code = reply.opcode == bridge::CARD_ACK ? 0 : reply.opcode == bridge::CARD_ERROR ? reply.arg : 0xFFFF;
    if (code == 0 && !taken_seq) taken_seq = seq;
    codes.push_back(code);
    if (code == 0 && planted().burst_order) codes.push_back(bridge::IN_RESET);
  }
  unsigned in_reset = 0, taken = 0, offset = 0, late = 0, other = 0;
  for (uint32_t code : codes) {
    if (code == 0) ++taken;
    else if (code == bridge::IN_RESET) ++(taken ? late : in_reset);
    else if (code == bridge::OFFSET && taken) ++offset;
    else ++other;
  }
  long long cycles = (long long)bench.header_read_cycle(header_of(bridge::CHUNK_WRITE, taken_seq)) -
                     (long long)watch.sdram_end_edge;
  std::printf("%s: %zu frames at offset %u across the SDRAM reset: %u IN_RESET, %u taken, %u OFFSET; the frame taken "
              "was read %lld bridge cycles after the SDRAM reset ended\n",
              what, seqs.size(), from, in_reset, taken, offset, cycles);
  EXPECT(in_reset > 0, "%s: no frame answered IN_RESET, none was read in the SDRAM reset", what);
  EXPECT(taken == 1, "%s: %u frames at offset %u taken across the SDRAM reset", what, taken, from);
  EXPECT(late == 0, "%s: %u frames answered IN_RESET after the frame taken", what, late);
  EXPECT(other == 0, "%s: %u frames across the SDRAM reset answered with another code", what, other);
  return taken ? from + length : from;
}

// A pass on one buffer and a chunk write to the other when PLL B loses lock
void lose_pll_b(Host& host, const Expected& scanned, uint32_t pass_buffer, const Expected& written,
                uint32_t write_buffer, bool stop, const char* what) {
  Bench& bench = host.bench();
  host.load_registers(scanned.search.regs);
  StopReport start = host.status("before the PLL B loss");
  std::vector<uint32_t> regs_before = host.read_regs(REG_WINDOW, 13, "registers before the PLL B loss");
  std::vector<uint32_t> words = pack_bases(written.search.chunk, 0, written.search.chunk.size());

  host.start_pass(pass_buffer);
  host.wait(20 * kUs);
  host.start_chunk(write_buffer, written.search.chunk, 256, 1);
  ResetWatch watch;
  ChunkFrame frame = lose_pll_b_in_frame(host, watch, stop, what);
  expect_frame_aborted(host, frame, what);
  uint32_t next = burst_across_sdram_reset(host, watch, write_buffer, words, frame.offset, what);
  host.wait_until([&] { return !bench.pll_loss_active('B') && bench.pll_locked('B') && !bench.sdram_in_reset(); },
                  1 * kMs, "the end of the PLL B loss");
  watch.stop();
  first_cycle_end();
  std::printf("%s: LOCK low for %.2f us, SDRAM reset ended %.2f us after the loss began\n", what,
              double(watch.unlocked_ps) / 1e6, double(watch.sdram_end_ps - frame.lost_at) / 1e6);
  EXPECT(watch.sdram && watch.unlocked_ps > 0, "%s: SDRAM reset not seen (LOCK low for %.2f us)", what,
         double(watch.unlocked_ps) / 1e6);
  EXPECT(!watch.core && !watch.ext && !watch.bridge, "%s: the PLL B loss reset other domains (core %d, ext %d, "
         "bridge %d)", what, watch.core, watch.ext, watch.bridge);

  // COUNTERS leave the abort flag set for the pass report
  StopReport frozen = host.counters("after the PLL B loss");
  std::printf("%s, after the PLL B loss: %s\n", what, frozen.describe().c_str());
  uint32_t reason = planted().freeze_state ? uint32_t(HOST_TIMEOUT) : uint32_t(SDRAM_RESET_STOP);
  EXPECT(frozen.state() == FROZEN && frozen.reason() == reason, "%s: after the PLL B loss, state %u reason %u, "
         "expected FROZEN reason %u", what, frozen.state(), frozen.reason(), reason);
  EXPECT(frozen.committed(write_buffer) == next && frozen.committed(pass_buffer) == start.committed(pass_buffer),
         "%s: committed counts %u/%u after the PLL B loss, expected %u on buffer %u and %u on %u", what,
         frozen.committed(0), frozen.committed(1), next, write_buffer, start.committed(pass_buffer), pass_buffer);
  EXPECT(frozen.chunk_aborted(), "%s: chunk write abort not flagged after the PLL B loss", what);
  EXPECT(frozen.pass_count() == start.pass_count() + 1, "%s: pass count %u after the PLL B loss, %u before the pass",
         what, frozen.pass_count(), start.pass_count());
  EXPECT(host.read_regs(REG_WINDOW, 13, "registers after the PLL B loss") == regs_before,
         "%s: registers changed by the PLL B loss", what);

  // A frozen pass stands still
  host.wait(50 * kUs);
  StopReport still = host.counters("frozen pass after the PLL B loss");
  EXPECT(still.state() == FROZEN && still.lane_position(0) == frozen.lane_position(0) &&
             still.lane_position(1) == frozen.lane_position(1) && !host.pass_report().valid,
         "%s: pass frozen by the PLL B loss moved on: %s", what, still.describe().c_str());

  // Resume, write the rest of the chunk and finish the pass
  host.resume("RESUME after the PLL B loss");
  host.start_chunk(write_buffer, written.search.chunk, 256, 2, next);
  host.finish_chunk(20 * kMs, true);
  host.wait_pass_report(pass_time_ps(scanned));

  // The pass report shows the flag and leaves it, a STOP_REPORT clears it
  EXPECT(host.pass_report().chunk_aborted(), "%s: pass report does not show the chunk write abort", what);
  EXPECT(host.status("abort flag after the pass report").chunk_aborted(),
         "%s: chunk write abort flag cleared by the pass report", what);
  EXPECT(!host.status("abort flag once shown").chunk_aborted(),
         "%s: chunk write abort flag still set after a STOP_REPORT showed it", what);
  PassChecks checks;
  checks.stopped = true;
  check_pass(host, scanned, checks);
  EXPECT(host.pass_report().pass_count() == start.pass_count() + 1, "%s: pass count %u at the end, %u before", what,
         host.pass_report().pass_count(), start.pass_count());

  // The chunk written across the loss gives the model's pairs
  host.load_registers(written.search.regs);
  run_pass(host, written, write_buffer);
}

void test_pll_b_loss(const std::string& name) {
  Expected e = expect_case(name);
  Expected big = tiled_case(e, 4);
  Expected turned = rotated_case(big, big.search.regs.chunk_len / 3);
  std::unique_ptr<Card> card = power_up(config_for(13));
  Host& host = card->host;
  load_search(host, big);
  host.start_chunk(0, big.search.chunk, 512, 2);
  host.finish_chunk(20 * kMs);
  lose_pll_b(host, big, 0, turned, 1, true, loss_mode(true));
  lose_pll_b(host, turned, 1, big, 0, false, loss_mode(false));
}

// ----------------------------------------------------------------------------
// 11 chunk write abort flag across core resets
// ----------------------------------------------------------------------------
// A STOP_REPORT clears the flag once it has shown it
bool expect_flag(Host& host, bool set, const char* what) {
  StopReport report = host.status(what);
  return EXPECT(report.chunk_aborted() == set, "%s: abort flag %s, expected %s", what,
                report.chunk_aborted() ? "set" : "clear", set ? "set" : "clear");
}

void end_pll_b_loss(Host& host, const char* what) {
  Bench& bench = host.bench();
  host.wait_until([&] { return !bench.pll_loss_active('B') && bench.pll_locked('B') && !bench.sdram_in_reset(); },
                  1 * kMs, what);
}

void test_abort_flag_kept(const std::string& name) {
  Expected e = expect_case(name);
  Expected big = tiled_case(e, 4);
  std::unique_ptr<Card> card = power_up(config_for(14));
  Host& host = card->host;
  Bench& bench = card->bench;
  load_search(host, big);
  std::vector<uint32_t> words = pack_bases(big.search.chunk, 0, big.search.chunk.size());
  auto part = [&](uint32_t from, uint32_t to) { return Words(words.begin() + from, words.begin() + to); };
  uint32_t eighth = uint32_t(words.size() / 8);

  // SDRAM_RESET aborts a frame. COUNTERS leave the flag, STATUS clears it.
  host.expect_ack(bridge::chunk_write(host.next_seq(), 1, 0, part(0, eighth)), "first CHUNK_WRITE");
  first_cycle_begin("SDRAM_RESET");
  uint8_t reset_seq = host.send(bridge::command(bridge::SDRAM_RESET, host.next_seq()));
  uint8_t frame_seq = host.send(bridge::chunk_write(host.next_seq(), 1, eighth, part(eighth, 5 * eighth)));
  CardFrame reply = host.answer(reset_seq, 3 * kMs, "SDRAM_RESET");
  EXPECT(reply.opcode == bridge::CARD_ACK, "SDRAM_RESET answered with %s code %u", opcode_name(reply.opcode),
         reply.arg);
  reply = host.answer(frame_seq, 3 * kMs, "CHUNK_WRITE in progress at SDRAM_RESET");
  EXPECT(reply.opcode == bridge::CARD_ERROR && reply.arg == bridge::SDRAM_RESET_ERROR,
         "CHUNK_WRITE in progress at SDRAM_RESET answered with %s code %u", opcode_name(reply.opcode), reply.arg);
  StopReport counted = host.counters("COUNTERS after SDRAM_RESET");
  EXPECT(counted.chunk_aborted() && counted.committed(1) == eighth,
         "COUNTERS after SDRAM_RESET: flag %d, buffer B committed %u, expected %u", counted.chunk_aborted(),
         counted.committed(1), eighth);
  expect_flag(host, true, "STATUS after SDRAM_RESET and COUNTERS");
  expect_flag(host, planted().flag_kept, "after SDRAM_RESET, once shown");

  // Write on to three eighths, then a SOFT_RESET with the flag clear
  uint32_t next = chunk_write_after_reset(host, 1, words, eighth, "CHUNK_WRITE after SDRAM_RESET");
  first_cycle_end();
  host.expect_ack(bridge::chunk_write(host.next_seq(), 1, next, part(next, 3 * eighth)), "CHUNK_WRITE to 3/8");
  soft_reset(host);
  StopReport report = host.status("after SOFT_RESET with the flag clear");
  EXPECT(!report.chunk_aborted() && report.committed(1) == 3 * eighth,
         "after SOFT_RESET with the flag clear: flag %d, buffer B committed %u, expected %u",
         report.chunk_aborted(), report.committed(1), 3 * eighth);

  // PLL B loss in a frame with the outputs stopped, then SOFT_RESET before
  // any stop report: the flag must survive the core reset. Every write goes
  // on from the count that the card reports, as a host's would.
  ResetWatch watch;
  host.start_chunk(1, big.search.chunk, 256, 1, report.committed(1));
  ChunkFrame frame = lose_pll_b_in_frame(host, watch, true, "first PLL B loss");
  expect_frame_aborted(host, frame, "first PLL B loss");
  end_pll_b_loss(host, "the end of the first PLL B loss");
  watch.stop();
  host.wait(2 * kUs);
  first_cycle_end();
  EXPECT(watch.sdram, "first PLL B loss: SDRAM reset not seen");
  soft_reset(host);
  report = host.status("after SOFT_RESET with the flag unseen");
  if (planted().flag_lost) report.words[8] &= ~1u;
  std::printf("after SOFT_RESET with the flag unseen: %s\n", report.describe().c_str());
  EXPECT(report.chunk_aborted() && report.committed(1) == frame.offset,
         "after SOFT_RESET with the flag unseen: abort flag %s, buffer B committed %u, expected set and %u",
         report.chunk_aborted() ? "set" : "clear", report.committed(1), frame.offset);
  expect_flag(host, planted().flag_kept, "after SOFT_RESET, once shown");

  // PLL B loss with the outputs slowed and a SOFT_RESET inside the SDRAM reset
  next = chunk_write_after_reset(host, 1, words, report.committed(1), "CHUNK_WRITE after the first PLL B loss");
  host.start_chunk(1, big.search.chunk, 256, 1, next);
  frame = lose_pll_b_in_frame(host, watch, false, "second PLL B loss");
  expect_frame_aborted(host, frame, "second PLL B loss");
  bool inside = bench.sdram_in_reset();
  soft_reset(host);
  std::printf("second PLL B loss: SOFT_RESET sent %s the SDRAM reset\n", inside ? "inside" : "after");
  EXPECT(inside, "second PLL B loss: SOFT_RESET not sent inside the SDRAM reset");
  end_pll_b_loss(host, "the end of the second PLL B loss");
  watch.stop();
  first_cycle_end();

  // STATUS and SOFT_RESET back to back: a clear cut off by the core reset
  // leaves the flag set, so it may show once more, but never is it lost
  const uint32_t nonce = 0xF1A6;
  uint8_t status_seq = host.send(bridge::command(bridge::STATUS, host.next_seq(), nonce));
  uint8_t soft_seq = host.send(bridge::command(bridge::SOFT_RESET, host.next_seq()));
  reply = host.answer(status_seq, 3 * kMs, "STATUS before SOFT_RESET");
  bool shown = reply.opcode == bridge::CARD_STOP_REPORT && reply.payload.size() == 16 && (reply.payload[8] & 1);
  EXPECT(shown && reply.payload[7] == frame.offset,
         "second PLL B loss, STATUS before SOFT_RESET answered with %s, %zu words, flag %d, buffer B committed %u, "
         "expected set and %u", opcode_name(reply.opcode), reply.payload.size(), shown,
         reply.payload.size() == 16 ? reply.payload[7] : 0, frame.offset);
  reply = host.answer(soft_seq, 3 * kMs, "SOFT_RESET after STATUS");
  EXPECT(reply.opcode == bridge::CARD_ACK, "SOFT_RESET after STATUS answered with %s code %u",
         opcode_name(reply.opcode), reply.arg);
  CardFrame id = host.call(bridge::reg_read(host.next_seq(), REG_ID, 1), "ID after SOFT_RESET");
  EXPECT(id.opcode == bridge::CARD_REG_DATA && id.payload.size() == 1 && id.payload[0] == kCardId,
         "ID read after SOFT_RESET answered with %s code %u", opcode_name(id.opcode), id.arg);
  report = host.status("after STATUS and SOFT_RESET back to back");
  std::printf("after STATUS and SOFT_RESET back to back: flag %s\n",
              report.chunk_aborted() ? "shown again" : "clear");
  if (report.chunk_aborted()) expect_flag(host, false, "after the flag was shown again");

  // The chunk written across every reset gives the model's pairs
  next = chunk_write_after_reset(host, 1, words, report.committed(1), "CHUNK_WRITE after the second PLL B loss");
  host.start_chunk(1, big.search.chunk, 512, 2, next);
  host.finish_chunk(20 * kMs);
  load_search(host, big, false);
  run_pass(host, big, 1);
}

// ----------------------------------------------------------------------------
// 12 frozen pass: two stop reports of one freeze agree
// ----------------------------------------------------------------------------
// The frozen_lanes pass freezes while the dispatcher clears its diagonal table
// after PASS_START, so the front end can stand at the queue mark and advance
// only once the freeze has begun. The lanes must not take their held words
// then, so the lane positions and the seeds released of two reports taken
// 35 us apart with no RESUME between them are equal.
bool frozen_reports(Host& host, const Expected& e, uint32_t reason, const char* what) {
  StopReport first = host.status(what);
  uint64_t first_at = host.bench().now();
  host.wait(35 * kUs);
  StopReport second = host.status(what);
  if (planted().lane_moved) {
    planted().lane_moved = false;
    second.words[1] += 1;
  }
  std::printf("%s, first:  %s\n", what, first.describe().c_str());
  std::printf("%s, second: %s, %.1f us later\n", what, second.describe().c_str(),
              double(host.bench().now() - first_at) / 1e6);

  const alz::Registers& regs = e.search.regs;
  uint32_t lane0_end = std::min(regs.chunk_len, regs.midpoint + regs.guard);
  bool ok = EXPECT(first.state() == FROZEN && first.reason() == reason,
                   "%s: first stop report state %u reason %u, expected FROZEN reason %u", what, first.state(),
                   first.reason(), reason);
  ok &= EXPECT(first.lane_position(0) < lane0_end && first.lane_position(1) < regs.chunk_len,
               "%s: lanes at %u and %u, not in mid-scan", what, first.lane_position(0), first.lane_position(1));
  ok &= EXPECT(second.state() == first.state() && second.reason() == first.reason() &&
                   second.lane_position(0) == first.lane_position(0) &&
                   second.lane_position(1) == first.lane_position(1) && second.seeds(0) == first.seeds(0) &&
                   second.seeds(1) == first.seeds(1),
               "%s: frozen pass moved between two stop reports: state %u/%u reason %u/%u, lanes %u and %u, then "
               "%u and %u, seeds released %u and %u, then %u and %u",
               what, first.state(), second.state(), first.reason(), second.reason(), first.lane_position(0),
               first.lane_position(1), second.lane_position(0), second.lane_position(1), first.seeds(0),
               first.seeds(1), second.seeds(0), second.seeds(1));
  return ok;
}

bool finish_frozen_pass(Host& host, const Expected& e, const char* what) {
  bool ok = host.resume(what);
  ok &= host.wait_pass_report(pass_time_ps(e));
  PassChecks checks;
  checks.stopped = true;
  return ok & check_pass(host, e, checks);
}

// Eight SDRAM_RESETs from 60 to 85 us into the pass, the first STATUS 0 to
// 6 us after the ACK
void test_frozen_sdram(const std::string& name) {
  Expected e = expect_case(name);
  std::unique_ptr<Card> card = power_up(config_for(14));
  Host& host = card->host;
  load_search(host, e);
  write_chunk(host, e, 0);
  for (unsigned round = 0; round < 8; ++round) {
    uint64_t into_pass = 60 * kUs + round * 25 * kUs / 7;
    uint64_t before_status = (round % 4) * 2 * kUs;
    char what[112];
    std::snprintf(what, sizeof what, "SDRAM_RESET %.1f us into the pass, STATUS %.0f us after its ACK",
                  double(into_pass) / 1e6, double(before_status) / 1e6);
    host.start_pass(0);
    host.wait(into_pass);
    host.expect_ack(bridge::command(bridge::SDRAM_RESET, host.next_seq()), "SDRAM_RESET");
    host.wait(before_status);
    frozen_reports(host, e, SDRAM_RESET_STOP, what);
    finish_frozen_pass(host, e, what);
  }
}

// The host stops reading and fills the transmit path with REG_DATA answers
// until 2 words of room are left, so the 5-word ACK of PASS_START waits and
// the pass freezes HOST_TIMEOUT after it starts. The card places 529 words,
// one more than its transmit FIFO, the bridge unit and the device hold. The
// answers take about 27 us to form, so PASS_START follows 40 us after them.
void test_frozen_host_timeout(const std::string& name) {
  Expected e = expect_case(name);
  BenchConfig config = config_for(15);
  config.bridge.tx_capacity = 12;
  config.bridge.drain_min = 0;
  config.bridge.drain_max = 4;
  std::unique_ptr<Card> card = power_up(config);
  Host& host = card->host;
  load_search(host, e);
  write_chunk(host, e, 0);
  const uint32_t placed = 512 + 4 + uint32_t(config.bridge.tx_capacity) + 1;
  for (uint32_t timeout_us : {70u, 78u, 82u}) {
    char what[96];
    std::snprintf(what, sizeof what, "HOST_TIMEOUT of %u us behind a full transmit path", timeout_us);
    host.write_regs(REG_HOST_TIMEOUT, {timeout_us}, "HOST_TIMEOUT");
    host.auto_ack = false;
    host.device().set_reading(false);
    std::vector<uint8_t> reads;
    uint32_t room = placed - 2;
    while (room > 0) {
      uint32_t count = room > 40 ? 32 : room > 36 ? 16 : room - 4;
      reads.push_back(host.send(bridge::reg_read(host.next_seq(), REG_SLOT_STATUS, count)));
      room -= 4 + count;
    }
    host.wait(40 * kUs);
    uint8_t start = host.send_pass_start(0);
    host.wait_until([&] { return host.bench().header_read_cycle(header_of(bridge::PASS_START, start)) != 0; },
                    1 * kMs, "PASS_START read by the card");
    host.wait((timeout_us + 1) * kUs);
    host.device().set_reading(true);
    frozen_reports(host, e, HOST_TIMEOUT, what);
    for (uint8_t seq : reads) {
      CardFrame reply = host.answer(seq, 1 * kUs, "REG_READ ahead of PASS_START");
      EXPECT(reply.opcode == bridge::CARD_REG_DATA, "%s: REG_READ answered with %s code %u", what,
             opcode_name(reply.opcode), reply.arg);
    }
    CardFrame acked = host.answer(start, 1 * kUs, "PASS_START");
    EXPECT(acked.opcode == bridge::CARD_ACK, "%s: PASS_START answered with %s code %u", what,
           opcode_name(acked.opcode), acked.arg);
    host.auto_ack = true;
    finish_frozen_pass(host, e, what);
  }
}

// The bridge clock stops 70 us into the pass. Both reports follow the bridge
// reset and STABLE_TIME, so they come 2 ms after the freeze.
void test_frozen_bridge(const std::string& name) {
  Expected e = expect_case(name);
  std::unique_ptr<Card> card = power_up(config_for(16));
  Host& host = card->host;
  Bench& bench = host.bench();
  load_search(host, e);
  write_chunk(host, e, 0);
  const char* what = "bridge clock stopped 70 us into the pass";
  host.auto_ack = false;
  host.start_pass(0);
  host.wait(70 * kUs);
  host.device().stop_clock(bench.now(), 40 * kUs);
  host.wait_until([&] { return !bench.reset_n(); }, 100 * kUs, "RESET_N low");
  host.wait_until([&] { return bench.reset_n(); }, 3 * kMs, "RESET_N high");
  host.restart();
  frozen_reports(host, e, BRIDGE_LOST, what);
  uint32_t received = host.results().received();
  host.ack(received);
  host.auto_ack = true;
  host.resume_at(received, what);
  host.wait_pass_report(pass_time_ps(e));
  PassChecks checks;
  checks.stopped = true;
  check_pass(host, e, checks);
}

// ----------------------------------------------------------------------------
// Rate: one long pass, bases per core cycle and the per-pass overhead
// ----------------------------------------------------------------------------
void test_rate(const std::string& name) {
  Expected e = expect_case(name);
  std::unique_ptr<Card> card = power_up(config_for(9));
  Host& host = card->host;
  load_search(host, e);
  host.start_chunk(0, e.search.chunk, 4096, 4);
  host.finish_chunk(uint64_t(e.search.chunk.size()) * 2000 + 10 * kMs);
  host.ack_batch = 1024;
  uint64_t start = host.bench().now();
  host.start_pass(0);
  host.wait_pass_report(pass_time_ps(e));
  double cycles = double(host.bench().now() - start) / 10000.0;
  const alz::Registers& r = e.search.regs;
  double ideal = double(r.chunk_len) / 2.0;
  if (!host.pass_report().valid)
    std::printf("rate: not measured, the pass did not end within %.0f core cycles\n", cycles);
  else
    std::printf("rate: %u bases in %.0f core cycles, %.4f bases per core cycle, overhead %.0f cycles (%.4f %%), "
              "guard %u, freeze cycles %u\n",
              r.chunk_len, cycles, double(r.chunk_len) / cycles, cycles - ideal, 100.0 * (cycles - ideal) / ideal,
              r.guard, host.pass_report().freeze_cycles());
  check_pass(host, e, PassChecks());
}

// ----------------------------------------------------------------------------
// Query limits on shared store coordinates
// ----------------------------------------------------------------------------
// Slots that view one store coordinate must carry the same QUERY_LO and
// QUERY_HI, or exact-run suppression loses an HSP (design review G7-1).
void test_slot_limits(const std::string&) {
  std::unique_ptr<Card> card = power_up(config_for(11));
  Host& host = card->host;
  host.write_regs(REG_WINDOW, {1, 1}, "WINDOW and THRESHOLD");
  host.expect_ack(bridge::store_write(host.next_seq(), 0, Words{0x1B6C93E4, 0x8D27F05A, 0x36C9A1E7}), "STORE_WRITE");

  struct Load { uint32_t slot, base, length, lo, hi; bool accepted; const char* what; };
  const Load loads[] = {
      {0, 0, 20, 0, 19, true, "slot 0 BASE 0 LENGTH 20, limits 0 and 19"},
      {1, 0, 40, 0, 39, false, "slot 1 BASE 0 LENGTH 40, limits 0 and 39, over slot 0"},
      {1, 20, 20, 0, 39, false, "slot 1 BASE 20 LENGTH 20, limits 0 and 39, beside slot 0 in a query range over it"},
      {1, 20, 20, 20, 39, true, "slot 1 BASE 20 LENGTH 20, limits 20 and 39, beside slot 0's query range"},
      {2, 19, 20, 0, 39, false, "slot 2 BASE 19 LENGTH 20, limits 0 and 39, one coordinate of slot 0"},
      {2, 0, 20, 0, 19, true, "slot 2 BASE 0 LENGTH 20, the limits of slot 0"},
      {0, 0, 20, 0, 39, false, "slot 0 again with limits 0 and 39, over slot 2"},
  };
  for (const Load& l : loads) {
    Words frame = bridge::slot_load(host.next_seq(), l.slot, l.base, l.length, l.lo, l.hi);
    if (l.accepted)
      host.expect_ack(frame, l.what);
    else
      host.expect_error(frame, bridge::BAD_ARG, l.what);
  }

  // A refused load leaves every slot as it was
  std::vector<uint32_t> status = host.read_regs(REG_SLOT_STATUS, 3, "SLOT_STATUS");
  for (int slot = 0; slot < 3; ++slot)
    EXPECT((status[slot] & 1) == 1 && status[slot] >> 16 == 20,
           "SLOT_STATUS[%d] reads %08X, expected loaded, length 20", slot, status[slot]);
}

// ----------------------------------------------------------------------------
// Registry
// ----------------------------------------------------------------------------
using TestFunction = std::function<void(const std::string&)>;

const std::map<std::string, TestFunction>& registry() {
  static const std::map<std::string, TestFunction> tests = {
      {"basic", test_basic},
      {"stalls", test_stalls},
      {"errors", test_errors},
      {"slot_limits", test_slot_limits},
      {"t1", test_t1},
      {"dr6", test_dr6},
      {"dr8", test_dr8},
      {"freeze_marks", test_freeze_marks},
      {"resets.ext", [](const std::string& n) { test_resets("ext", n); }},
      {"resets.sdram", [](const std::string& n) { test_resets("sdram", n); }},
      {"resets.soft", [](const std::string& n) { test_resets("soft", n); }},
      {"resets.bridge", [](const std::string& n) { test_resets("bridge", n); }},
      {"resets.bridge_cmd", [](const std::string& n) { test_resets("bridge_cmd", n); }},
      {"resets.power_on", test_power_on},
      {"host_death", test_host_death},
      {"abort_restart", test_abort_restart},
      {"pll_a_loss", test_pll_a_loss},
      {"pll_b_loss", test_pll_b_loss},
      {"pll_c_loss", [](const std::string& n) { test_resets("pll_c", n); }},
      {"abort_flag_kept", test_abort_flag_kept},
      {"frozen.sdram", test_frozen_sdram},
      {"frozen.host_timeout", test_frozen_host_timeout},
      {"frozen.bridge", test_frozen_bridge},
      {"rate", test_rate},
      {"long.rate",
       [](const std::string& n) { total_ps += long_pass("rate", options.cases_dir + "/" + n, options.seed); }},
      {"long.homology",
       [](const std::string& n) { total_ps += long_pass("homology", options.cases_dir + "/" + n, options.seed); }},
      {"long.heavy",
       [](const std::string& n) { total_ps += long_pass("heavy", options.cases_dir + "/" + n, options.seed); }},
      {"long.clustered",
       [](const std::string& n) { total_ps += long_pass("clustered", options.cases_dir + "/" + n, options.seed); }},
      {"long.clustered_slow",
       [](const std::string& n) {
         total_ps += long_pass("clustered_slow", options.cases_dir + "/" + n, options.seed);
       }},
      {"protocol",
       [](const std::string& n) { total_ps += protocol_scenario(n, options.cases_dir, options.seed); }},
      {"ports.soft_slow",
       [](const std::string& n) { total_ps += reset_port_test("soft_slow", options.cases_dir, n, options.seed); }},
      {"ports.pass_wrap",
       [](const std::string& n) { total_ps += reset_port_test("pass_wrap", options.cases_dir, n, options.seed); }},
      {"ports.replay_guard",
       [](const std::string& n) { total_ps += reset_port_test("replay_guard", options.cases_dir, n, options.seed); }},
      {"ports.slot_status",
       [](const std::string& n) { total_ps += reset_port_test("slot_status", options.cases_dir, n, options.seed); }},
      {"ports.hash_fail",
       [](const std::string& n) { total_ps += reset_port_test("hash_fail", options.cases_dir, n, options.seed); }},
      {"host_faults",
       [](const std::string& n) { total_ps += host_fault_test(n, options.cases_dir, options.seed); }},
      {"store_rewrite",
       [](const std::string& n) {
         total_ps += rewrite_abort_test("store_rewrite", options.cases_dir, n, options.seed);
       }},
      {"abort_in_extension",
       [](const std::string& n) {
         total_ps += rewrite_abort_test("abort_in_extension", options.cases_dir, n, options.seed);
       }},
  };
  return tests;
}

int usage() {
  std::printf("usage: tb_top --test NAME --case CASE [--case CASE ...] [--cases DIR] [--seed N]\n"
              "              [--chunk-frame WORDS] [--plant FAULT] [--random-init] [--pass-limit-ms MS] [--trace FILE]\n"
              "              [--stall-profile CYCLES]\n"
              "              [--coverage PREFIX]\n"
              "tests:");
  for (const auto& entry : registry()) std::printf(" %s", entry.first.c_str());
  std::printf("\nfaults: expected_pair result_word duplicate drop_result bus_word error_code counter replay_word\n"
              "        stale_result late_start abort_state pass_count skip_wait early_answer no_lock_loss\n"
              "        late_commands core_report frame_answer burst_order freeze_state flag_lost flag_kept\n"
              "        stray_word offer_missing first_cycle_taken hold_refused late_loss sweep_miss lane_moved\n");
  return 2;
}

}  // namespace
}  // namespace tbtop

int main(int argc, char** argv) {
  using namespace tbtop;
  std::setvbuf(stdout, nullptr, _IOLBF, 0);
  std::vector<std::string> tests, cases;
  for (int i = 1; i < argc; ++i) {
    std::string arg = argv[i];
    auto value = [&]() -> std::string {
      if (i + 1 >= argc) throw std::runtime_error(arg + " needs a value");
      return argv[++i];
    };
    try {
      if (arg == "--test") tests.push_back(value());
      else if (arg == "--case") cases.push_back(value());
      else if (arg == "--cases") options.cases_dir = value();
      else if (arg == "--seed") options.seed = std::stoull(value());
      else if (arg == "--chunk-frame") options.chunk_frame = uint32_t(std::stoul(value()));
      else if (arg == "--trace") options.trace = value();
      else if (arg == "--coverage") options.coverage = value();
      else if (arg == "--random-init") options.random_init = true;
      else if (arg == "--sdram-zero-delay") options.sdram_zero_delay = true;
      else if (arg == "--pass-limit-ms") options.pass_limit_ps = std::stoull(value()) * kMs;
      else if (arg == "--stall-profile") stall_window() = uint32_t(std::stoul(value()));
      else if (arg == "--plant") {
        std::string fault = value();
        Planted& p = planted();
        if (fault == "expected_pair") p.expected_pair = true;
        else if (fault == "result_word") p.result_word = true;
        else if (fault == "duplicate") p.duplicate = true;
        else if (fault == "drop_result") p.drop_result = true;
        else if (fault == "bus_word") p.bus_word = true;
        else if (fault == "error_code") p.error_code = true;
        else if (fault == "counter") p.counter = true;
        else if (fault == "replay_word") p.replay_word = true;
        else if (fault == "stale_result") p.stale_result = true;
        else if (fault == "skip_wait") p.skip_wait = true;
        else if (fault == "early_answer") p.early_answer = true;
        else if (fault == "late_start") p.late_start = true;
        else if (fault == "abort_state") p.abort_state = true;
        else if (fault == "pass_count") p.pass_count = true;
        else if (fault == "no_lock_loss") p.no_lock_loss = true;
        else if (fault == "late_commands") p.late_commands = true;
        else if (fault == "core_report") p.core_report = true;
        else if (fault == "stray_word") p.stray_word = true;
        else if (fault == "short_in_reset") p.short_in_reset = true;
        else if (fault == "short_busy") p.short_busy = true;
        else if (fault == "frame_answer") p.frame_answer = true;
        else if (fault == "burst_order") p.burst_order = true;
        else if (fault == "freeze_state") p.freeze_state = true;
        else if (fault == "flag_lost") p.flag_lost = true;
        else if (fault == "flag_kept") p.flag_kept = true;
        else if (fault == "offer_missing") p.offer_missing = true;
        else if (fault == "first_cycle_taken") p.first_cycle_taken = true;
        else if (fault == "hold_refused") p.hold_refused = true;
        else if (fault == "late_loss") p.late_loss = true;
        else if (fault == "sweep_miss") p.sweep_miss = true;
        else if (fault == "lane_moved") p.lane_moved = true;
        else return usage();
      } else if (arg.rfind("+", 0) == 0) {
        continue;
      } else {
        return usage();
      }
    } catch (const std::exception& error) {
      std::printf("%s\n", error.what());
      return usage();
    }
  }
  if (tests.empty() || cases.empty()) return usage();
  for (const std::string& test : tests)
    if (!registry().count(test)) return usage();

  auto wall_start = std::chrono::steady_clock::now();
  unsigned passed = 0, failed = 0;
  for (const std::string& test : tests) {
    for (const std::string& name : cases) {
      Checks& c = checks();
      c.test = test + "/" + name;
      unsigned before = c.failures;
      std::printf("=== %s\n", c.test.c_str());
      std::fflush(stdout);
      try {
        registry().at(test)(name);
        if (test != "basic" || session.uses == 2) session.card.reset();
      } catch (const std::exception& error) {
        EXPECT(false, "exception: %s", error.what());
        session.card.reset();
      }
      first_cycle_closed();
      if (c.failures == before) {
        ++passed;
        std::printf("PASS %s\n", c.test.c_str());
      } else {
        ++failed;
        std::printf("FAIL %s: %u failed checks\n", c.test.c_str(), c.failures - before);
      }
      std::fflush(stdout);
    }
  }
  {
    Checks& c = checks();
    unsigned before = c.failures;
    session.card.reset();
    if (c.failures != before) {
      ++failed;
      std::printf("FAIL %s: %u failed checks at the end of the card\n", c.test.c_str(), c.failures - before);
    }
  }
  double wall = std::chrono::duration<double>(std::chrono::steady_clock::now() - wall_start).count();
  std::printf("speed: %.0f core cycles per second (%.0f core cycles in %.1f s)\n", double(total_ps) / 10000.0 / wall,
              double(total_ps) / 10000.0, wall);
  std::printf("%u passed, %u failed\n", passed, failed);
  return failed == 0 ? 0 : 1;
}
