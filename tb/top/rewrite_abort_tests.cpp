// ============================================================================
// rewrite_abort_tests.cpp    Store rewrite between loads, abort mid-extension
// ============================================================================
#include <algorithm>
#include <cstdio>
#include <memory>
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
    std::printf("card: %.3f ms simulated, %llu core cycles\n", double(bench.now()) / 1e9,
                (unsigned long long)bench.core_cycles());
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
  std::string name;
  alz::Case   search;
  alz::Result model;
};

Work model_work(const std::string& name, const alz::Case& search) {
  Work w;
  w.name = name;
  w.search = search;
  alz::Options options;
  options.keep_seeds = true;
  w.model = alz::run(search, options);
  std::printf("case %s: N %u, %zu expected pairs\n", name.c_str(), search.regs.chunk_len, w.model.pairs.size());
  return w;
}

Work read_work(const std::string& dir, const std::string& name) {
  Work w = model_work(name, alz::read_case(dir + "/" + name + ".case"));
  std::vector<alz::Pair> stored = alz::read_pairs(dir + "/" + name + ".pairs");
  EXPECT(stored == w.model.pairs, "%s.pairs (%zu pairs) differs from the model's run (%zu pairs)", name.c_str(),
         stored.size(), w.model.pairs.size());
  return w;
}

uint64_t pass_limit_ps(const Work& w) {
  return 8 * (uint64_t(w.search.regs.chunk_len) / 2 + w.search.regs.guard) * 10000 + 3 * kMs;
}

bool slot_load(Host& host, const alz::Case& search, int slot) {
  const alz::Slot& s = search.slots[slot];
  return host.expect_ack(bridge::slot_load(host.next_seq(), slot, s.base, s.length, s.query_lo, s.query_hi),
                         "SLOT_LOAD");
}

bool write_buffer(Host& host, uint32_t buffer, const std::vector<uint8_t>& chunk) {
  host.start_chunk(buffer, chunk, 512, 2);
  return host.finish_chunk(20 * kMs);
}

// The pass report and the pair set against the model, acknowledged at the end
bool finish_pass(Host& host, const Work& w, const char* what) {
  bool ok = host.wait_pass_report(pass_limit_ps(w));
  const StopReport& report = host.pass_report();
  std::printf("%s, pass report: %s\n", what, report.describe().c_str());
  ok &= EXPECT(report.valid && report.state() == DONE, "%s: pass report %s", what, report.describe().c_str());
  uint64_t extended = w.model.stats.extended[0] + w.model.stats.extended[1];
  ok &= EXPECT(report.extensions() == extended && !report.fault_seen(),
               "%s: %u extensions issued, model %llu, fault flag %d", what, report.extensions(),
               (unsigned long long)extended, report.fault_seen());
  ok &= compare_pairs(w.model.pairs, host.results().pairs(), w.name.c_str());
  ok &= host.ack_all("acknowledgement at pass end");
  return ok;
}

bool run_pass(Host& host, const Work& w, uint32_t buffer, const char* what) {
  uint8_t seq = host.send_pass_start(buffer);
  CardFrame reply = host.answer(seq, 3 * kMs, "PASS_START");
  bool ok = EXPECT(reply.opcode == bridge::CARD_ACK, "%s: PASS_START answered with %s code %u", what,
                   opcode_name(reply.opcode), reply.arg);
  return ok && finish_pass(host, w, what);
}

// ----------------------------------------------------------------------------
// Store rewritten between the loads of two slots that share it
// ----------------------------------------------------------------------------
// Slot 0 is built from the old bases, the store word shared with slot 1 is
// then written with every base complemented, and slot 1 is built from the new
// bases. Slot 0 must read not loaded and find nothing until it is built again,
// so that every loaded table agrees with the store and the extension copies.
void store_rewrite(const std::string& dir, const std::string& name, uint64_t seed) {
  Work old_store = read_work(dir, name);
  const alz::Slot& first = old_store.search.slots[0];
  const alz::Slot& second = old_store.search.slots[1];
  uint32_t word = second.base / 16;
  bool shared = first.used && second.used && 16 * word >= first.base && 16 * word + 15 < first.base + first.length;
  if (!EXPECT(shared, "%s: slots 0 and 1 share no whole store word", name.c_str())) return;

  alz::Case rewritten = old_store.search;
  for (uint32_t i = 0; i < 16; ++i) rewritten.store[16 * word + i] ^= 3;
  alz::Case second_only = rewritten;
  for (int s = 0; s < alz::kSlots; ++s)
    if (s != 1) second_only.slots[s].used = false;
  Work after_write = model_work(name + ", slot 1 built on the new store", second_only);
  Work both = model_work(name + ", both built on the new store", rewritten);
  EXPECT(after_write.model.pairs != both.model.pairs, "slot 0 finds no pair of its own on the new store, so the "
         "pass is no check");

  auto card = power_up(seed);
  Host& host = card->host;
  host.load_registers(old_store.search.regs);
  host.load_store(old_store.search, 32);
  slot_load(host, old_store.search, 0);
  host.expect_ack(bridge::store_write(host.next_seq(), 16 * word, pack_bases(rewritten.store, 16 * word, 16)),
                  "STORE_WRITE of the shared word");
  slot_load(host, rewritten, 1);
  std::vector<uint32_t> status = host.read_regs(REG_SLOT_STATUS, 2, "SLOT_STATUS after the rewrite");
  std::printf("store word %u rewritten between the loads: SLOT_STATUS %08X %08X\n", word, status[0], status[1]);
  EXPECT((status[0] & 1) == 0 && (status[1] & 1) == 1,
         "SLOT_STATUS reads %08X and %08X, expected slot 0 not loaded and slot 1 loaded", status[0], status[1]);

  write_buffer(host, 0, old_store.search.chunk);
  run_pass(host, after_write, 0, "pass with slot 1 alone");

  slot_load(host, rewritten, 0);
  status = host.read_regs(REG_SLOT_STATUS, 2, "SLOT_STATUS after slot 0 is built again");
  EXPECT((status[0] & 1) == 1 && (status[1] & 1) == 1, "SLOT_STATUS reads %08X and %08X, expected both loaded",
         status[0], status[1]);
  run_pass(host, both, 0, "pass with both slots");
}

// ----------------------------------------------------------------------------
// ABORT while a long extension runs, then PASS_START on the other buffer
// ----------------------------------------------------------------------------
// The case has one homology whose first seed walks left across the whole
// query, about 8,000 extension cycles. ABORT is sent once lane 0 has passed
// that seed and before any result, so the extension is still running. The
// pass on the other buffer scans the chunk moved 512 bases down, with 32
// bases of the homology complemented so that its left walk stops at query
// coordinate 3,032. Its seed reaches a unit about 25 us before the aborted
// walk would have ended, so a completion left over from that walk would be
// taken for it and give the old extent.
constexpr uint32_t kShift = 512;
constexpr uint32_t kCut = 3000;
constexpr uint64_t kBusyLimit = 50 * kUs;

void abort_in_extension(const std::string& dir, const std::string& name, uint64_t seed) {
  Work aborted = read_work(dir, name);
  uint32_t first_release = 0;
  for (const alz::Seed& s : aborted.model.seeds)
    if (s.lane == 0) {
      first_release = s.release;
      break;
    }
  const alz::Pair* walk = nullptr;
  for (const alz::Pair& p : aborted.model.pairs)
    if (p.lane == 0 && p.qs == 0 && p.ds >= kShift) walk = &p;
  if (!EXPECT(first_release > 0 && walk, "%s: no long walk in lane 0", name.c_str())) return;

  alz::Case moved_case = aborted.search;
  std::rotate(moved_case.chunk.begin(), moved_case.chunk.begin() + kShift, moved_case.chunk.end());
  for (uint32_t i = 0; i < 32; ++i) moved_case.chunk[walk->ds - kShift + kCut + i] ^= 3;
  Work moved = model_work(name + " moved down by 512 and cut", moved_case);
  bool cut = false;
  for (const alz::Pair& p : moved.model.pairs) cut |= p.lane == 0 && p.ds == walk->ds - kShift + kCut + 32;
  if (!EXPECT(cut, "%s: the moved homology does not start at query coordinate %u", name.c_str(), kCut + 32)) return;

  auto card = power_up(seed);
  Host& host = card->host;
  host.load_registers(aborted.search.regs);
  host.load_store(aborted.search, 32);
  host.load_slots(aborted.search);
  write_buffer(host, 0, aborted.search.chunk);
  write_buffer(host, 1, moved.search.chunk);

  // Lane 0 past its first seed, no result yet
  host.auto_ack = false;
  host.start_pass(0);
  StopReport before;
  for (int i = 0; i < 100; ++i) {
    host.wait(5 * kUs);
    before = host.status("STATUS before ABORT");
    if (before.lane_position(0) >= first_release + 300) break;
  }
  std::printf("before ABORT: %s, first lane 0 release %u\n", before.describe().c_str(), first_release);
  bool in_flight = before.state() == RUNNING && before.lane_position(0) >= first_release + 300 &&
                   before.sent() == 0 && host.results().received() == 0;
  if (!EXPECT(in_flight, "the long extension is not known to run at the ABORT: %s", before.describe().c_str()))
    return;

  // ABORT, then PASS_START on the other buffer until it is taken
  host.expect_ack(bridge::command(bridge::ABORT, host.next_seq()), "ABORT");
  uint64_t answered = host.bench().now();
  unsigned busy = 0;
  uint8_t start_seq = host.send_pass_start(1);
  CardFrame reply = host.answer(start_seq, 3 * kMs, "PASS_START after ABORT");
  while (reply.opcode == bridge::CARD_ERROR && reply.arg == bridge::BUSY &&
         host.bench().now() - answered <= kBusyLimit) {
    ++busy;
    start_seq = host.send_pass_start(1);
    reply = host.answer(start_seq, 3 * kMs, "PASS_START after ABORT");
  }
  std::printf("PASS_START on buffer 1 answered %s after %u BUSY answers, %.1f us after ABORT\n",
              opcode_name(reply.opcode), busy, double(host.bench().now() - answered) / 1e6);
  if (!EXPECT(reply.opcode == bridge::CARD_ACK, "PASS_START after ABORT answered with %s code %u",
              opcode_name(reply.opcode), reply.arg))
    return;

  host.auto_ack = true;
  finish_pass(host, moved, "pass on buffer 1 after ABORT");
  std::set<std::tuple<uint32_t, uint32_t, uint32_t>> old;
  for (const alz::Pair& p : aborted.model.pairs) old.emplace(p.ds, p.qs, p.length);
  unsigned stale = 0;
  for (const auto& entry : host.results().records()) {
    const alz::Pair& p = entry.second.pair;
    if (old.count({p.ds, p.qs, p.length})) ++stale;
  }
  EXPECT(stale == 0, "%u pairs of the aborted pass reported in the pass on buffer 1", stale);
}

}  // namespace

// ----------------------------------------------------------------------------
// Entry from the registry
// ----------------------------------------------------------------------------
uint64_t rewrite_abort_test(const std::string& test, const std::string& cases_dir, const std::string& name,
                            uint64_t seed) {
  simulated_ps = 0;
  if (test == "store_rewrite") store_rewrite(cases_dir, name, seed * 1000 + 61);
  else if (test == "abort_in_extension") abort_in_extension(cases_dir, name, seed * 1000 + 62);
  else throw std::runtime_error("unknown test " + test);
  return simulated_ps;
}

}  // namespace tbtop
