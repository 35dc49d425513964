// ============================================================================
// long_tests.cpp    Full-length rate, cluster, load and homology runs
// ============================================================================
#include <algorithm>
#include <chrono>
#include <cstdio>
#include <deque>
#include <fstream>
#include <string>
#include <utility>
#include <vector>

#include "alz/model.hpp"
#include "bench.h"
#include "checks.h"
#include "host.h"

namespace tbtop {
namespace {

// ----------------------------------------------------------------------------
// Run kinds
// ----------------------------------------------------------------------------
enum class Stalls { None, Counted, Expected };

struct Kind {
  const char* name;
  Stalls      stalls;
  uint64_t    ack_period_ps;   // 0 acknowledges at once, in batches
  uint64_t    ack_lag_ps;
};

// The timed host acknowledges every period what it had received one lag
// before. The lag of 450 us keeps 50 us of the specification's 0.5 ms for the
// bridge and the card, so every result is acknowledged within 2 ms. The slow
// host waits three times the interval, so the retention buffer must fill.
const Kind kKinds[] = {
    {"rate",           Stalls::None,     0,             0},
    {"homology",       Stalls::None,     0,             0},
    {"heavy",          Stalls::Counted,  0,             0},
    {"clustered",      Stalls::None,     1500 * kUs,    450 * kUs},
    {"clustered_slow", Stalls::Expected, 4500 * kUs,    450 * kUs},
};

// Pass overhead beyond N/2 + G: pipeline fill, pass end and the last
// extension, which runs left at one base per ext_clk cycle, 1.34 core cycles.
constexpr double   kFillCycles = 2000.0;
constexpr double   kLeftCyclesPerBase = 1.34;
// Lane FIFO starve cycles allowed while the mover makes its first fill
constexpr uint32_t kStartStarve = 64;

const char* kStallSources[4] = {"pending buffer", "release log", "queue", "lane FIFO"};

// ----------------------------------------------------------------------------
// Timed acknowledgement
// ----------------------------------------------------------------------------
class TimedAck {
 public:
  TimedAck(Host& host, uint64_t period_ps, uint64_t lag_ps)
      : host_(host), period_(period_ps), lag_(lag_ps), next_(host.bench().now() + period_ps) {}

  void step() {
    uint64_t now = host_.bench().now();
    uint32_t received = host_.results().expected_next();
    if (arrivals_.empty() || arrivals_.back().second != received) arrivals_.emplace_back(now, received);
    most_held_ = std::max(most_held_, received - acked_);
    if (now < next_) return;
    next_ += period_;

    uint32_t covered = acked_;
    while (!arrivals_.empty() && arrivals_.front().first + lag_ <= now) {
      covered = arrivals_.front().second;
      arrivals_.pop_front();
    }
    if (covered > acked_) {
      host_.ack(covered);
      acked_ = covered;
    }
  }

  uint32_t most_held() const { return most_held_; }

 private:
  Host&    host_;
  uint64_t period_;
  uint64_t lag_;
  uint64_t next_;
  uint32_t acked_ = 0;
  uint32_t most_held_ = 0;
  std::deque<std::pair<uint64_t, uint32_t>> arrivals_;
};

// ----------------------------------------------------------------------------
// Pass checks against the model
// ----------------------------------------------------------------------------
bool check_report(Host& host, const alz::Case& search, const alz::Result& model,
                  const std::vector<alz::Pair>& expected, const char* name) {
  const StopReport& r = host.pass_report();
  const alz::Registers& regs = search.regs;
  const alz::Stats& s = model.stats;
  std::printf("pass report: %s\n", r.describe().c_str());
  bool ok = EXPECT(r.valid, "no pass report");
  ok &= EXPECT(r.state() == DONE && r.reason() == NONE, "pass report state %u reason %u", r.state(), r.reason());

  uint32_t lane0_end = std::min(regs.chunk_len, regs.midpoint + regs.guard);
  ok &= EXPECT(r.lane_position(0) == lane0_end && r.lane_position(1) == regs.chunk_len,
               "lane positions %u and %u at pass end, expected %u and %u", r.lane_position(0), r.lane_position(1),
               lane0_end, regs.chunk_len);

  uint32_t received = host.results().received();
  ok &= EXPECT(r.sent() == received && r.reported() == received,
               "pass report says %u results sent and %u reported, host holds %u", r.sent(), r.reported(), received);
  uint32_t seeds0 = uint32_t(s.seeds[0]) + (planted().counter ? 1 : 0);
  ok &= EXPECT(r.seeds(0) == seeds0 && r.seeds(1) == s.seeds[1], "seeds released %u/%u, model %u/%llu",
               r.seeds(0), r.seeds(1), seeds0, (unsigned long long)s.seeds[1]);
  ok &= EXPECT(r.extensions() == s.extended[0] + s.extended[1], "extensions issued %u, model %llu",
               r.extensions(), (unsigned long long)(s.extended[0] + s.extended[1]));
  ok &= EXPECT(r.dropped() == s.dropped[0] + s.dropped[1], "seeds dropped %u, model %llu", r.dropped(),
               (unsigned long long)(s.dropped[0] + s.dropped[1]));
  ok &= EXPECT(r.fault_seen() == (s.faults > 0), "fault flag %d, model faults %llu", r.fault_seen(),
               (unsigned long long)s.faults);

  ok &= host.ack_all("final acknowledgement");
  StopReport after = host.status("after the final acknowledgement");
  ok &= EXPECT(after.state() == DONE && after.held() == 0 && after.sent() == received,
               "after the final acknowledgement: %s", after.describe().c_str());
  ok &= compare_pairs(expected, host.results().pairs(), name);
  ok &= EXPECT(host.results().replayed() == 0, "%llu results replayed in a pass without a stop",
               (unsigned long long)host.results().replayed());
  std::printf("results: %u received in %llu frames\n", received, (unsigned long long)host.results().frames());
  return ok;
}

// ----------------------------------------------------------------------------
// Stall and rate judgement
// ----------------------------------------------------------------------------
void judge(const Kind& kind, const alz::Case& search, const alz::Result& model, double cycles,
           const std::vector<uint32_t>& stalls, uint32_t freeze) {
  const alz::Registers& r = search.regs;
  double ideal = double(r.chunk_len) / 2.0;
  double overhead = cycles - ideal;
  uint32_t longest = 0;
  for (const alz::Pair& pair : model.pairs) longest = std::max(longest, pair.length);
  double allowed = double(r.guard) + kFillCycles + kLeftCyclesPerBase * longest;

  std::printf("rate: %u bases in %.0f core cycles, %.4f bases per core cycle, overhead %.0f cycles (%.4f %%), "
              "guard %u, freeze cycles %u\n",
              r.chunk_len, cycles, double(r.chunk_len) / cycles, overhead, 100.0 * overhead / ideal, r.guard,
              freeze);
  std::printf("stalls: pending buffer %u, release log %u, queue %u, lane FIFO %u; overhead allowed %.0f plus "
              "the freeze cycles\n",
              stalls[0], stalls[1], stalls[2], stalls[3], allowed);

  // Every cycle lost beyond the fill must show in the freeze count
  EXPECT(overhead <= allowed + freeze, "overhead %.0f cycles against %.0f allowed and %u freeze cycles counted",
         overhead, allowed, freeze);
  uint32_t load_stalls = stalls[0] + stalls[1] + stalls[2];
  switch (kind.stalls) {
    case Stalls::None:
      for (int source = 0; source < 3; ++source)
        EXPECT(stalls[source] == 0, "%s freeze cycles %u, the specification allows none at this load",
               kStallSources[source], stalls[source]);
      EXPECT(stalls[3] <= kStartStarve, "lane FIFO freeze cycles %u, more than the first fill's %u", stalls[3],
             kStartStarve);
      EXPECT(freeze <= kStartStarve, "freeze cycles %u, more than the first fill's %u", freeze, kStartStarve);
      break;
    case Stalls::Expected:
      EXPECT(load_stalls > 0, "no stall counted at a load past what the specification allows without stalls");
      break;
    case Stalls::Counted:
      break;
  }
  EXPECT(freeze >= std::max({stalls[0], stalls[1], stalls[2], stalls[3]}),
         "freeze cycles %u below a source's count", freeze);
}

}  // namespace

// ----------------------------------------------------------------------------
// Stall profile window of the probe, 0 for none
// ----------------------------------------------------------------------------
uint32_t& stall_window() {
  static uint32_t cycles = 0;
  return cycles;
}

// ----------------------------------------------------------------------------
// One long pass
// ----------------------------------------------------------------------------
uint64_t long_pass(const std::string& kind_name, const std::string& path, uint64_t seed) {
  const Kind* kind = nullptr;
  for (const Kind& k : kKinds)
    if (kind_name == k.name) kind = &k;
  if (!EXPECT(kind, "no long run kind %s", kind_name.c_str())) return 0;

  alz::Case search = alz::read_case(path + ".case");
  alz::Result model = alz::run(search);
  std::vector<alz::Pair> expected = model.pairs;
  std::ifstream stored_file(path + ".pairs");
  if (stored_file.good()) {
    std::vector<alz::Pair> stored = alz::read_pairs(path + ".pairs");
    EXPECT(stored == model.pairs, "%s.pairs (%zu pairs) differs from the model's run (%zu pairs)", path.c_str(),
           stored.size(), model.pairs.size());
  }
  if (planted().expected_pair && !expected.empty()) expected[expected.size() / 2].score += 1;
  const alz::Stats& s = model.stats;
  std::printf("case %s: N %u, T %u, W %u, G %u, %zu expected pairs, seeds %llu/%llu, extensions %llu\n",
              path.c_str(), search.regs.chunk_len, search.regs.threshold, search.regs.window, search.regs.guard,
              expected.size(), (unsigned long long)s.seeds[0], (unsigned long long)s.seeds[1],
              (unsigned long long)(s.extended[0] + s.extended[1]));

  auto wall_start = std::chrono::steady_clock::now();
  BenchConfig config;
  config.seed = seed * 1000 + 50;
  config.bridge.seed = config.seed;
  config.bridge.tx_capacity = 256;
  config.bridge.rx_capacity = 256;
  Bench bench(config);
  Host host(bench);
  if (!host.wait_ready(6 * kMs)) {
    bench.finish();
    return bench.now();
  }

  // Load and chunk
  host.load_registers(search.regs);
  host.load_store(search, 32);
  host.load_slots(search);
  host.start_chunk(0, search.chunk, 4096, 4);
  host.finish_chunk(uint64_t(search.chunk.size()) * 2000 + 10 * kMs);

  // Pass
  host.ack_batch = 1024;
  host.auto_ack = kind->ack_period_ps == 0;
  TimedAck timed(host, kind->ack_period_ps ? kind->ack_period_ps : kMs, kind->ack_lag_ps);
  uint64_t scan = search.regs.chunk_len / 2 + search.regs.guard;
  uint64_t work = 2 * (s.expanded[0] + s.expanded[1]) + 100 * (s.extended[0] + s.extended[1]);
  uint64_t limit = (8 * scan + work + 100000) * 10000 + 3 * kMs;
  uint64_t start = bench.now();
  host.start_pass(0);
  uint64_t next_note = bench.now() + 5 * kMs;
  host.wait_until(
      [&] {
        if (!host.auto_ack) timed.step();
        if (bench.now() >= next_note) {
          std::printf("  %.1f ms: %u results received\n", double(bench.now()) / 1e9, host.results().received());
          next_note += 5 * kMs;
        }
        return host.pass_report().valid;
      },
      limit, "the pass report");
  double cycles = double(bench.now() - start) / 10000.0;
  if (!host.auto_ack)
    std::printf("host: acknowledged every %.2f ms what it held %.2f ms before, at most %u results unacknowledged\n",
                double(kind->ack_period_ps) / 1e9, double(kind->ack_lag_ps) / 1e9, timed.most_held());

  bool reported = host.pass_report().valid;
  uint32_t freeze = host.pass_report().freeze_cycles();
  check_report(host, search, model, expected, path.c_str());
  host.auto_ack = true;
  if (reported) {
    std::vector<uint32_t> stalls = host.read_regs(REG_STALLS, 4, "STALLS");
    if (EXPECT(stalls.size() == 4, "STALLS read gave %zu words", stalls.size()))
      judge(*kind, search, model, cycles, stalls, freeze);
  } else {
    std::printf("rate: not measured, the pass did not end within %.0f core cycles\n", cycles);
  }

  host.end_checks("card");
  bench.finish();
  double wall = std::chrono::duration<double>(std::chrono::steady_clock::now() - wall_start).count();
  std::printf("card: %.3f ms simulated, %llu core cycles in %.0f s, %llu SDRAM refreshes, longest refresh gap "
              "%.2f us\n",
              double(bench.now()) / 1e9, (unsigned long long)bench.core_cycles(), wall,
              (unsigned long long)bench.sdram().refreshes(), double(bench.sdram().max_refresh_gap()) / 1e6);
  return bench.now();
}

}  // namespace tbtop

extern "C" int alz_stall_window() { return int(tbtop::stall_window()); }
