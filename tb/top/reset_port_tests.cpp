// ============================================================================
// reset_port_tests.cpp    Port reset rule, host rules and failed slots
// ============================================================================
#include <algorithm>
#include <array>
#include <cstdio>
#include <functional>
#include <map>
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
// Port events from reset_ports.sv
// ----------------------------------------------------------------------------
enum PortEvent { ACCEPTED_IN_RESET, OFFERED_IN_RESET, OFFERED_AFTER, ACCEPTED_AFTER, RESET_ENDED, EVENT_KINDS };

// Why a port cannot be offered a transfer in the first cycle after a reset
// without forcing the design
enum Blocked {
  EMPTIED,        // the FIFO behind the port is emptied by the same reset
  WRITER_HELD,    // the unit that offers is held by the same reset
  SKID_EMPTIED,   // the bridge's receive buffer is emptied by the same reset
  HOST_SILENT,    // the host sends nothing until it sees the bridge domain up
  PARSER_GATE,    // the parser admits no chunk frame until it sees the SDRAM reset end
  FETCH_HOLD,     // the extension array holds fetch requests until it sees the SDRAM reset end
  COPY_HOLD,      // the loader holds copy words until it sees the ext reset end
  ISSUE_FLUSH,    // the dispatcher empties its issue stage in the ext reset
  FETCH_DONE,     // a fetch in flight ends long before the ext reset does
  RESTART_LATE,   // the lane restart follows the host's view of the reset end
  MASTER,         // the card starts every transfer here and has nothing queued
};

const char* blocked_reason(Blocked b) {
  switch (b) {
    case EMPTIED: return "its FIFO is emptied by the same reset";
    case WRITER_HELD: return "the unit that offers is held by the same reset";
    case SKID_EMPTIED: return "the bridge's receive buffer is emptied by the same reset";
    case HOST_SILENT: return "the host sends nothing until it sees the bridge domain up";
    case PARSER_GATE: return "the parser admits no chunk frame until it sees the reset end";
    case FETCH_HOLD: return "the extension array holds fetch requests until it sees the reset end";
    case COPY_HOLD: return "the loader holds copy words until it sees the ext reset end";
    case ISSUE_FLUSH: return "the dispatcher empties its issue stage in the ext reset";
    case FETCH_DONE: return "every fetch in flight ends long before the ext reset does";
    case RESTART_LATE: return "the lane restart waits for the host to see the reset end";
    case MASTER: return "the card's transmit side is emptied by the same reset";
  }
  return "";
}

// A FIFO write end after its own hold must take what it is offered, so the
// probes of those ends take the third outcome
enum FirstTake { REFUSED, FREE, TAKEN };

struct PortInfo {
  const char* name;
  const char* behind;
  FirstTake   first_cycle;        // interface section 1.4: outcome in the first cycle after its reset
  Blocked     blocked;            // reason the port is only watched, unless a reset below says otherwise
};

// Same order as the probes
const std::array<PortInfo, 41> kPorts = {{
    {"receive FIFO write", "bridge or link reset", REFUSED, SKID_EMPTIED},
    {"receive FIFO to parser", "host reset", REFUSED, EMPTIED},
    {"transmit FIFO write", "link or bridge reset", REFUSED, WRITER_HELD},
    {"transmit FIFO to bridge", "bridge reset", REFUSED, EMPTIED},
    {"RESULTS words to host", "host reset", REFUSED, WRITER_HELD},
    {"chunk FIFO write", "host or sdram reset", REFUSED, WRITER_HELD},
    {"chunk FIFO to SDRAM unit", "sdram reset", REFUSED, EMPTIED},
    {"store words to loader", "loader reset", REFUSED, WRITER_HELD},
    {"slot builds to loader", "loader reset", REFUSED, WRITER_HELD},
    {"copy FIFO write", "loader or ext reset", REFUSED, WRITER_HELD},
    {"copy FIFO to extension array", "ext reset", REFUSED, EMPTIED},
    {"lane 0 FIFO write", "sdram reset or FIFO hold", REFUSED, WRITER_HELD},
    {"lane 1 FIFO write", "sdram reset or FIFO hold", REFUSED, WRITER_HELD},
    {"lane 0 words to front end", "front-end hold", REFUSED, EMPTIED},
    {"lane 1 words to front end", "front-end hold", REFUSED, EMPTIED},
    {"lane 0 seeds to dispatcher", "dispatcher hold", FREE, WRITER_HELD},
    {"lane 1 seeds to dispatcher", "dispatcher hold", FREE, WRITER_HELD},
    {"issue FIFO write", "core or ext reset", REFUSED, WRITER_HELD},
    {"issue FIFO to extension array", "ext reset", REFUSED, EMPTIED},
    {"report FIFO write", "ext or core reset", REFUSED, WRITER_HELD},
    {"report FIFO to dispatcher", "dispatcher hold", FREE, EMPTIED},
    {"HSPs to formatter", "formatter reset or abort hold", REFUSED, WRITER_HELD},
    {"fetch request FIFO write", "ext or sdram reset", REFUSED, WRITER_HELD},
    {"fetch request FIFO to SDRAM unit", "sdram reset", REFUSED, EMPTIED},
    {"fetch data FIFO write", "sdram or ext reset", REFUSED, FETCH_DONE},
    {"fetch data FIFO to extension array", "ext reset", REFUSED, EMPTIED},
    {"pass command FIFO write", "FIFO hold or sdram reset", REFUSED, WRITER_HELD},
    {"pass command FIFO to mover", "sdram reset", REFUSED, EMPTIED},
    {"bridge bus, card reads", "bridge reset", REFUSED, SKID_EMPTIED},
    {"bridge bus, card writes", "bridge reset", REFUSED, MASTER},
    {"receive FIFO write, after its hold", "receive FIFO hold", TAKEN, SKID_EMPTIED},
    {"transmit FIFO write, after its hold", "transmit FIFO hold", TAKEN, WRITER_HELD},
    {"chunk FIFO write, after its hold", "chunk FIFO hold", TAKEN, WRITER_HELD},
    {"copy FIFO write, after its hold", "copy FIFO hold", TAKEN, WRITER_HELD},
    {"issue FIFO write, after its hold", "issue FIFO hold", TAKEN, WRITER_HELD},
    {"report FIFO write, after its hold", "report FIFO hold", TAKEN, WRITER_HELD},
    {"fetch request FIFO write, after its hold", "fetch request FIFO hold", TAKEN, WRITER_HELD},
    {"fetch data FIFO write, after its hold", "fetch data FIFO hold", TAKEN, FETCH_DONE},
    {"pass command FIFO write, after its hold", "pass command FIFO hold", TAKEN, WRITER_HELD},
    {"lane 0 FIFO write, after its hold", "lane FIFO hold", TAKEN, WRITER_HELD},
    {"lane 1 FIFO write, after its hold", "lane FIFO hold", TAKEN, WRITER_HELD},
}};

// Reasons that differ by the kind of reset: power-on (p), a core reset (c),
// an ext (e), SDRAM (s) or bridge (b) reset
struct Override {
  char    kind;
  int     port;
  Blocked reason;
};

const std::vector<Override> kOverrides = {
    {'p', 2, HOST_SILENT}, {'b', 2, HOST_SILENT}, {'s', 5, PARSER_GATE}, {'e', 9, COPY_HOLD},
    {'e', 17, ISSUE_FLUSH}, {'s', 22, FETCH_HOLD}, {'s', 24, WRITER_HELD}, {'s', 26, RESTART_LATE},
    {'p', 31, HOST_SILENT}, {'b', 31, HOST_SILENT}, {'s', 32, PARSER_GATE}, {'e', 33, COPY_HOLD},
    {'e', 34, ISSUE_FLUSH}, {'s', 36, FETCH_HOLD}, {'s', 37, WRITER_HELD}, {'s', 38, RESTART_LATE},
};

Blocked blocked_after(char kind, int port) {
  for (const Override& entry : kOverrides)
    if (entry.kind == kind && entry.port == port) return entry.reason;
  return kPorts[port].blocked;
}

using PortCounts = std::array<std::array<uint64_t, EVENT_KINDS>, kPorts.size()>;

struct PortWatch {
  PortCounts counts{};
  uint64_t   frames_queued = 0;
  uint64_t   frames_queued_in_reset = 0;
  uint64_t   words_in = 0;
  uint64_t   words_out = 0;
  uint64_t   guard_cycles = 0;
  int        preset = -1;

  // Every run of the top-level testbench ends with the port table
  ~PortWatch() {
    uint64_t offered = 0;
    for (const auto& port : counts) offered += port[OFFERED_IN_RESET] + port[OFFERED_AFTER];
    if (!offered) return;
    std::printf("ports: %-36s %9s %9s %9s %9s %9s\n", "port", "accepted", "offered", "reset", "offered", "accepted");
    std::printf("ports: %-36s %9s %9s %9s %9s %9s\n", "", "in reset", "in reset", "ends", "after", "after");
    for (size_t i = 0; i < kPorts.size(); ++i)
      std::printf("ports: %-36s %9llu %9llu %9llu %9llu %9llu\n", kPorts[i].name,
                  (unsigned long long)counts[i][ACCEPTED_IN_RESET], (unsigned long long)counts[i][OFFERED_IN_RESET],
                  (unsigned long long)counts[i][RESET_ENDED], (unsigned long long)counts[i][OFFERED_AFTER],
                  (unsigned long long)counts[i][ACCEPTED_AFTER]);
  }
};

PortWatch& watch() {
  static PortWatch instance;
  return instance;
}

}  // namespace
}  // namespace tbtop

// No port may take a transfer while the logic behind it is in reset. The
// first such transfer of each port fails the running test.
extern "C" void alz_port_event(int port, int kind) {
  using namespace tbtop;
  if (port < 0 || size_t(port) >= kPorts.size() || kind < 0 || kind >= EVENT_KINDS) {
    EXPECT(false, "port event %d of kind %d is unknown", port, kind);
    return;
  }
  // Planted faults: the first cycle is never offered, or is taken, or a FIFO
  // end after its hold refuses it
  if (kind == OFFERED_AFTER && planted().offer_missing) return;
  if (kind == ACCEPTED_AFTER && planted().offer_missing) return;
  if (kind == ACCEPTED_AFTER && planted().hold_refused && kPorts[port].first_cycle == TAKEN) return;
  uint64_t& count = watch().counts[port][kind];
  if (kind == ACCEPTED_IN_RESET && count == 0)
    EXPECT(false, "port %s took a transfer while its %s was asserted", kPorts[port].name, kPorts[port].behind);
  ++count;
  if (kind == OFFERED_AFTER && planted().first_cycle_taken && kPorts[port].first_cycle == REFUSED &&
      !watch().counts[port][ACCEPTED_AFTER])
    ++watch().counts[port][ACCEPTED_AFTER];
}

extern "C" void alz_frame_queued(int core_in_reset) {
  ++tbtop::watch().frames_queued;
  if (core_in_reset) ++tbtop::watch().frames_queued_in_reset;
}

extern "C" void alz_transmit_word(int side) {
  if (side) ++tbtop::watch().words_out;
  else ++tbtop::watch().words_in;
}

extern "C" int alz_pass_count_preset() {
  int value = tbtop::watch().preset;
  tbtop::watch().preset = -1;
  return value;
}

extern "C" void alz_guard_event() { ++tbtop::watch().guard_cycles; }

namespace tbtop {

// ----------------------------------------------------------------------------
// First cycle after each reset
// ----------------------------------------------------------------------------
// Ports that must be offered a transfer in the first cycle after their reset
// ends, by reset. Every other port whose reset ends is watched, and no port
// may take a transfer in that cycle unless section 1.4 of the interface
// specification allows it.
namespace {

struct FirstCycle {
  const char*      reset;
  char             kind;
  std::vector<int> offered;
};

const std::vector<FirstCycle> kFirstCycle = {
    {"power-on", 'p', {28}},
    {"SOFT_RESET", 'c', {1}},
    {"EXT_RESET", 'e', {}},
    {"SDRAM_RESET", 's', {}},
    {"bridge clock loss", 'b', {28}},
    {"BRIDGE_RESET", 'b', {28}},
    {"PLL A loss", 'c', {0, 30}},
    {"PLL B loss", 's', {}},
    {"PLL C loss", 'b', {28}},
};

struct Episode {
  bool        open = false;
  std::string reset;
  PortCounts  start{};
};

Episode episode;

}  // namespace

// The netlist build has no port probes, so its records are announced and
// left unjudged
#ifdef ALZ_NETLIST
void first_cycle_begin(const std::string& reset) {
  std::printf("first cycle after %s: not judged, the netlist build has no port probes\n", reset.c_str());
}

bool first_cycle_end() { return true; }

void first_cycle_closed() {}
#else
void first_cycle_begin(const std::string& reset) {
  EXPECT(!episode.open, "first-cycle record of %s opened inside that of %s", reset.c_str(), episode.reset.c_str());
  episode.open = true;
  episode.reset = reset;
  episode.start = watch().counts;
}

// A record left open would leave its reset unjudged
void first_cycle_closed() {
  EXPECT(!episode.open, "first-cycle record of %s never closed", episode.reset.c_str());
  episode.open = false;
}

bool first_cycle_end() {
  if (!EXPECT(episode.open, "first-cycle record closed without a reset")) return false;
  episode.open = false;
  const FirstCycle* plan = nullptr;
  for (const FirstCycle& entry : kFirstCycle)
    if (episode.reset == entry.reset) plan = &entry;
  if (!EXPECT(plan, "no first-cycle plan for reset %s", episode.reset.c_str())) return false;

  bool ok = true;
  unsigned offered_ports = 0, watched_ports = 0;
  for (size_t i = 0; i < kPorts.size(); ++i) {
    const auto& now = watch().counts[i];
    const auto& then = episode.start[i];
    uint64_t ends = now[RESET_ENDED] - then[RESET_ENDED];
    uint64_t offered = now[OFFERED_AFTER] - then[OFFERED_AFTER];
    uint64_t taken = now[ACCEPTED_AFTER] - then[ACCEPTED_AFTER];
    bool required = std::find(plan->offered.begin(), plan->offered.end(), int(i)) != plan->offered.end();
    if (!ends && !required) continue;
    std::printf("first cycle after %s: %-36s %3llu reset ends, %3llu offered, %3llu taken; %s\n",
                episode.reset.c_str(), kPorts[i].name, (unsigned long long)ends, (unsigned long long)offered,
                (unsigned long long)taken,
                required ? "offered as planned" : blocked_reason(blocked_after(plan->kind, int(i))));
    if (required) {
      ++offered_ports;
      ok &= EXPECT(ends > 0 && offered > 0,
                   "port %s was not offered a transfer in the first cycle after %s (%llu reset ends)",
                   kPorts[i].name, episode.reset.c_str(), (unsigned long long)ends);
    } else {
      ++watched_ports;
    }
    if (kPorts[i].first_cycle == REFUSED)
      ok &= EXPECT(taken == 0, "port %s took a transfer in the first cycle after %s, which its hold must refuse",
                   kPorts[i].name, episode.reset.c_str());
    if (kPorts[i].first_cycle == TAKEN)
      ok &= EXPECT(taken == offered, "port %s refused %llu of %llu transfers offered in the first cycle after %s",
                   kPorts[i].name, (unsigned long long)(offered - taken), (unsigned long long)offered,
                   episode.reset.c_str());
  }
  std::printf("first cycle after %s: %u ports offered, %u watched\n", episode.reset.c_str(), offered_ports,
              watched_ports);
  ok &= EXPECT(offered_ports + watched_ports > 0, "no port's reset ended in the first-cycle record of %s",
               episode.reset.c_str());
  return ok;
}
#endif

namespace {

// ----------------------------------------------------------------------------
// Cases and card
// ----------------------------------------------------------------------------
struct Work {
  std::string name;
  alz::Case   search;
  std::vector<alz::Pair> pairs;
};

Work read_work(const std::string& dir, const std::string& name) {
  Work w;
  w.name = name;
  w.search = alz::read_case(dir + "/" + name + ".case");
  w.pairs = alz::run(w.search).pairs;
  std::vector<alz::Pair> stored = alz::read_pairs(dir + "/" + name + ".pairs");
  EXPECT(stored == w.pairs, "%s.pairs (%zu pairs) differs from the model's run (%zu pairs)", name.c_str(),
         stored.size(), w.pairs.size());
  std::printf("case %s: N %u, %zu expected pairs\n", name.c_str(), w.search.regs.chunk_len, w.pairs.size());
  return w;
}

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

uint64_t pass_limit_ps(const Work& w) {
  return 8 * (uint64_t(w.search.regs.chunk_len) / 2 + w.search.regs.guard) * 10000 + 3 * kMs;
}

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

// A pass whose pairs must equal the expected set, acknowledged at its end
bool run_pass(Host& host, const Work& w, const std::vector<alz::Pair>& expected, uint32_t buffer,
              uint32_t* pass_count = nullptr) {
  uint8_t seq = host.send_pass_start(buffer);
  CardFrame reply = host.answer(seq, 3 * kMs, "PASS_START");
  bool ok = EXPECT(reply.opcode == bridge::CARD_ACK && reply.payload.size() == 1,
                   "PASS_START answered with %s code %u, %zu words", opcode_name(reply.opcode), reply.arg,
                   reply.payload.size());
  if (pass_count && ok) *pass_count = reply.payload[0] >> 16;
  ok &= host.wait_pass_report(pass_limit_ps(w));
  const StopReport& report = host.pass_report();
  ok &= EXPECT(report.valid && report.state() == DONE, "pass report %s", report.describe().c_str());
  ok &= compare_pairs(expected, host.results().pairs(), w.name.c_str());
  ok &= host.ack_all("acknowledgement at pass end");
  return ok;
}

// ----------------------------------------------------------------------------
// Card frames taken from the device before the host sees them
// ----------------------------------------------------------------------------
struct Tap {
  explicit Tap(Host& host) : host_(host) { host.watcher = [this] { take(); }; }
  ~Tap() { host_.watcher = nullptr; }

  bool pass_results = true;
  std::vector<std::pair<uint64_t, CardFrame>> frames;
  std::function<void(const CardFrame&)> on_results;

 private:
  void take() {
    CardFrame frame;
    while (host_.device().pop_frame(frame)) {
      frames.emplace_back(host_.bench().now(), frame);
      if (frame.opcode == bridge::CARD_RESULTS && on_results) on_results(frame);
      if (frame.opcode != bridge::CARD_RESULTS || pass_results) host_.inject(frame);
    }
  }

  Host& host_;
};

// ----------------------------------------------------------------------------
// SOFT_RESET with a host that reads slowly
// ----------------------------------------------------------------------------
// Results back up behind a host that takes one word a microsecond until the
// transmit FIFO holds 400 words. SOFT_RESET then resets the core with those
// frames queued, and every frame that the transmit FIFO had taken must reach
// the host, the ACK first. At most one RESULTS frame cut by the reset may
// arrive with a failing check.
void soft_reset_slow_host(const std::string& dir, const std::string& name, uint64_t seed) {
  Work w = read_work(dir, name);
  auto card = power_up(seed);
  Host& host = card->host;
  Bench& bench = card->bench;
  load_search(host, w);
  write_buffer(host, 0, w.search.chunk);

  Tap tap(host);
  uint64_t queued_before = watch().frames_queued;
  size_t seen_before = tap.frames.size();
  uint64_t bad_before = host.device().bad_card_frames();
  auto occupancy = [] { return watch().words_in - watch().words_out; };

  host.auto_ack = false;
  host.device().set_read_rate(1, 100);
  host.start_pass(0);
  host.wait_until([&] { return occupancy() >= 400; }, pass_limit_ps(w), "400 words in the transmit FIFO");

  // The reset request and the commands queued behind it
  uint64_t requested = bench.now();
  uint8_t reset_seq = host.send(bridge::command(bridge::SOFT_RESET, host.next_seq()));
  std::vector<uint8_t> reads;
  for (int i = 0; i < 6; ++i) reads.push_back(host.send(bridge::reg_read(host.next_seq(), REG_ID, 1)));
  reads.push_back(host.send(bridge::command(bridge::STATUS, host.next_seq(), 0x5E7)));

  uint64_t reset_start = 0, reset_end = 0, held_at_reset = 0, out_at_reset = 0;
  host.wait_until(
      [&] {
        if (!reset_start && bench.core_in_reset()) {
          reset_start = bench.now();
          held_at_reset = occupancy();
          out_at_reset = watch().words_out;
        }
        if (reset_start && !reset_end && !bench.core_in_reset()) reset_end = bench.now();
        return reset_end != 0;
      },
      3 * kMs, "the core reset of SOFT_RESET");

  // The host reads slowly on through the reset, then at full rate
  host.wait(100 * kUs);
  host.device().set_read_rate(0, 0);

  CardFrame ack = host.answer(reset_seq, 3 * kMs, "SOFT_RESET");
  EXPECT(ack.opcode == bridge::CARD_ACK, "SOFT_RESET answered with %s code %u", opcode_name(ack.opcode), ack.arg);
  unsigned normal = 0;
  for (size_t i = 0; i < reads.size(); ++i) {
    CardFrame reply = host.answer(reads[i], 3 * kMs, "command sent behind SOFT_RESET");
    bool status = i + 1 == reads.size();
    bool good = status ? reply.opcode == bridge::CARD_STOP_REPORT && reply.arg == 0x5E7
                       : reply.opcode == bridge::CARD_REG_DATA && reply.payload.size() == 1 &&
                             reply.payload[0] == kCardId;
    if (EXPECT(good, "command %zu behind SOFT_RESET answered with %s code %u", i, opcode_name(reply.opcode),
               reply.arg))
      ++normal;
    if (status && good) {
      StopReport report;
      std::copy(reply.payload.begin(), reply.payload.end(), report.words.begin());
      EXPECT(report.pass_count() == 0 && report.held() == 0, "STATUS behind SOFT_RESET: %s",
             report.describe().c_str());
    }
  }
  host.wait(50 * kUs);

  // Every frame queued reached the host, and the ACK before the answers behind it
  size_t ack_at = SIZE_MAX, first_read_at = SIZE_MAX;
  for (size_t i = seen_before; i < tap.frames.size(); ++i) {
    const CardFrame& frame = tap.frames[i].second;
    if (frame.opcode == bridge::CARD_ACK && frame.seq == reset_seq) ack_at = i;
    if (frame.seq == reads.front() && frame.opcode == bridge::CARD_REG_DATA) first_read_at = std::min(first_read_at, i);
  }
  EXPECT(ack_at < first_read_at, "the ACK of SOFT_RESET arrived after the answers to the commands behind it");

  uint64_t received = tap.frames.size() - seen_before;
  uint64_t bad = host.device().bad_card_frames() - bad_before;
  uint64_t queued = watch().frames_queued - queued_before;
  std::printf("soft reset: core reset %.1f us after the request was sent, for %.1f us, with %llu words in the "
              "transmit FIFO, %llu of them read by the bridge after it started; %llu frames queued in all, %llu "
              "during the reset; %llu frames received, %llu with a bad check; %u of %zu commands behind it "
              "answered normally\n",
              double(reset_start - requested) / 1e6, double(reset_end - reset_start) / 1e6,
              (unsigned long long)held_at_reset, (unsigned long long)(watch().words_out - out_at_reset),
              (unsigned long long)queued, (unsigned long long)watch().frames_queued_in_reset,
              (unsigned long long)received, (unsigned long long)bad, normal, reads.size());
  EXPECT(held_at_reset >= 64, "%llu words in the transmit FIFO at the core reset, so the test is void",
         (unsigned long long)held_at_reset);
  EXPECT(bad <= 1, "%llu card frames with a bad check across SOFT_RESET, at most the one cut frame may fail",
         (unsigned long long)bad);
  EXPECT(received + bad == queued, "%llu card frames queued in the transmit FIFO, %llu reached the host",
         (unsigned long long)queued, (unsigned long long)(received + bad));
  host.excuse_bad_frames(bad);
}

// ----------------------------------------------------------------------------
// Pass count wrap
// ----------------------------------------------------------------------------
// Reaching 2^16 passes takes about an hour of simulation, so the count is
// preset between passes to three below the wrap. Every later value comes
// from the card's own PASS_START path.
void pass_count_wrap(const std::string& dir, const std::string& name, uint64_t seed) {
  Work w = read_work(dir, name);
  auto card = power_up(seed);
  Host& host = card->host;
  load_search(host, w);
  write_buffer(host, 0, w.search.chunk);

  uint32_t count = 0xDEAD;
  run_pass(host, w, w.pairs, 0, &count);
  EXPECT(count == 1, "first pass count %u, expected 1", count);

  watch().preset = 0xFFFD;
  host.wait(1 * kUs);
  EXPECT(watch().preset == -1, "pass count preset not taken");
  StopReport before = host.status("after the preset");
  EXPECT(before.pass_count() == 0xFFFD, "pass count %u after the preset, expected 65533", before.pass_count());

  for (uint32_t expected : {0xFFFEu, 0xFFFFu, 0x0000u, 0x0001u}) {
    count = 0xDEAD;
    run_pass(host, w, w.pairs, 0, &count);
    EXPECT(count == expected, "pass count %u in the ACK of PASS_START, expected %u", count, expected);
    EXPECT(host.pass_report().pass_count() == expected, "pass count %u in the pass report, expected %u",
           host.pass_report().pass_count(), expected);
    StopReport report = host.status("pass count after the pass");
    EXPECT(report.pass_count() == expected, "pass count %u in the stop report, expected %u", report.pass_count(),
           expected);
    std::printf("pass count %u\n", count);
  }
}

// ----------------------------------------------------------------------------
// Replay guard of the formatter
// ----------------------------------------------------------------------------
// The retention buffer fills with 4,096 unacknowledged results. A RESUME
// starts a replay from index 0 while the host takes one word a microsecond,
// and an acknowledgement of 4,000 then passes the cursor of the replay frame
// in progress. New results may then be taken only while they cannot overwrite a
// record that the frame has still to send.
void replay_guard(const std::string& dir, const std::string& name, uint64_t seed) {
  Work w = tiled(read_work(dir, name), 8);
  std::set<std::tuple<uint32_t, uint32_t, uint32_t, uint32_t>> expected;
  for (const alz::Pair& p : w.pairs) expected.emplace(p.ds, p.qs, p.length, p.score);
  auto card = power_up(seed);
  Host& host = card->host;
  load_search(host, w);
  write_buffer(host, 0, w.search.chunk);

  // Records judged here, so that the replay may jump to the acknowledgement
  std::map<uint32_t, std::array<uint32_t, 4>> first;
  uint64_t replayed = 0, frames_after_ack = 0;
  bool acked = false;
  uint32_t last_index = 0;
  bool have_last = false;
  uint32_t ack_to = 4000;
  Tap tap(host);
  tap.pass_results = false;
  tap.on_results = [&](const CardFrame& frame) {
    if (acked) ++frames_after_ack;
    for (size_t i = 0; i + 3 < frame.payload.size(); i += 4) {
      std::array<uint32_t, 4> record = {frame.payload[i], frame.payload[i + 1], frame.payload[i + 2],
                                        frame.payload[i + 3]};
      uint32_t index = record[0];
      bool frame_start = i == 0;
      if (have_last)
        EXPECT(index == last_index + 1 || (frame_start && (index == 0 || (acked && index >= ack_to))),
               "result %u follows %u", index, last_index);
      last_index = index;
      have_last = true;
      auto found = first.find(index);
      if (found == first.end()) {
        first.emplace(index, record);
        auto key = std::make_tuple(record[1] & 0x7FFFFFF, record[2] & 0x1FFF, record[2] >> 16 & 0x3FFF,
                                   record[3] & 0x1FFFF);
        EXPECT(expected.count(key), "result %u is not a pair of the model", index);
      } else {
        ++replayed;
        EXPECT(found->second == record, "result %u replayed with different contents", index);
      }
    }
  };

  host.auto_ack = false;
  host.start_pass(0);
  host.wait_until([&] { return first.size() >= 4096; }, pass_limit_ps(w), "4,096 results");
  host.wait(20 * kUs);
  StopReport full = host.status("retention full");
  std::printf("retention full: %s\n", full.describe().c_str());
  EXPECT(full.held() == 4096 && first.size() == 4096, "%u results held and %zu received with none acknowledged",
         full.held(), first.size());

  // Replay behind a slow host, then the acknowledgement past its cursor
  host.device().set_read_rate(1, 100);
  have_last = false;
  host.expect_ack(bridge::command(bridge::RESUME, host.next_seq()), "RESUME with 4,096 held");
  host.wait(10 * kUs);
  uint64_t guard_before = watch().guard_cycles;
  host.ack(ack_to);
  acked = true;
  host.wait(400 * kUs);
  host.device().set_read_rate(0, 0);
  host.wait(100 * kUs);
  StopReport after = host.status("after the acknowledgement");
  std::printf("after RESULT_ACK %u: %s; %llu records replayed, guard held back a completion in %llu cycles\n",
              ack_to, after.describe().c_str(), (unsigned long long)replayed,
              (unsigned long long)(watch().guard_cycles - guard_before));
  EXPECT(after.ack_point() == ack_to, "ack point %u after RESULT_ACK %u", after.ack_point(), ack_to);
  EXPECT(after.reported() > 4096, "no result was taken after the acknowledgement, so the test is void");
  EXPECT(watch().guard_cycles > guard_before, "the replay guard never held back a completion, so the test is void");
  EXPECT(replayed > 0 && frames_after_ack > 0, "%llu records replayed, %llu frames after the acknowledgement",
         (unsigned long long)replayed, (unsigned long long)frames_after_ack);

  host.expect_ack(bridge::command(bridge::ABORT, host.next_seq()), "ABORT");
  host.wait(50 * kUs);
}

// ----------------------------------------------------------------------------
// SLOT_STATUS after an overlapping STORE_WRITE
// ----------------------------------------------------------------------------
// One store word is written again with the bases it holds. Every slot that
// shares the word reads not loaded from the ACK on and finds no hit until it
// is loaded again.
void slot_status_overlap(const std::string& dir, const std::string& name, uint64_t seed) {
  Work w = read_work(dir, name);
  auto card = power_up(seed);
  Host& host = card->host;
  load_search(host, w);
  write_buffer(host, 0, w.search.chunk);
  std::vector<uint32_t> loaded = host.read_regs(REG_SLOT_STATUS, alz::kSlots, "SLOT_STATUS after the loads");

  // The store word that holds the start of the second used slot
  int target = -1;
  for (int s = 0, used = 0; s < alz::kSlots && target < 0; ++s)
    if (w.search.slots[s].used && ++used == 2) target = s;
  if (!EXPECT(target >= 0, "%s has fewer than two slots", name.c_str())) return;
  uint32_t word = w.search.slots[target].base / 16;

  alz::Case reduced = w.search;
  std::vector<int> overlapped;
  for (int s = 0; s < alz::kSlots; ++s) {
    const alz::Slot& slot = w.search.slots[s];
    if (!slot.used || word < slot.base / 16 || word > (slot.base + slot.length - 1) / 16) continue;
    overlapped.push_back(s);
    reduced.slots[s].used = false;
  }
  host.expect_ack(bridge::store_write(host.next_seq(), 16 * word, pack_bases(w.search.store, 16 * word, 16)),
                  "STORE_WRITE of one shared word");
  std::vector<uint32_t> after = host.read_regs(REG_SLOT_STATUS, alz::kSlots, "SLOT_STATUS after the STORE_WRITE");
  for (int s = 0; s < alz::kSlots; ++s) {
    bool hit = std::find(overlapped.begin(), overlapped.end(), s) != overlapped.end();
    uint32_t want = hit ? loaded[s] & ~1u : loaded[s];
    EXPECT(after[s] == want, "SLOT_STATUS[%d] reads %08X after a STORE_WRITE of store word %u, expected %08X", s,
           after[s], word, want);
  }
  std::printf("STORE_WRITE of store word %u overlaps %zu slots\n", word, overlapped.size());

  std::vector<alz::Pair> without = alz::run(reduced).pairs;
  std::printf("pass without the overlapped slots: %zu expected pairs\n", without.size());
  EXPECT(without != w.pairs, "the overlapped slots find no pair of their own, so the pass is no check");
  run_pass(host, w, without, 0);

  for (int s : overlapped) {
    const alz::Slot& slot = w.search.slots[s];
    host.expect_ack(bridge::slot_load(host.next_seq(), s, slot.base, slot.length, slot.query_lo, slot.query_hi),
                    "SLOT_LOAD again");
  }
  std::vector<uint32_t> again = host.read_regs(REG_SLOT_STATUS, alz::kSlots, "SLOT_STATUS after the new loads");
  for (int s = 0; s < alz::kSlots; ++s)
    EXPECT(again[s] == loaded[s], "SLOT_STATUS[%d] reads %08X after its new load, expected %08X", s, again[s],
           loaded[s]);
  run_pass(host, w, w.pairs, 0);
}

// ----------------------------------------------------------------------------
// A slot whose hash selects all fail
// ----------------------------------------------------------------------------
void failed_slot(const std::string& dir, const std::string& name, uint64_t seed) {
  Work w = read_work(dir, name);
  int failing = -1;
  for (int s = 0; s < alz::kSlots; ++s)
    if (w.search.slots[s].used && alz::build_slot(w.search, s).failed) failing = s;
  if (!EXPECT(failing >= 0, "no slot of %s fails its hash selects", name.c_str())) return;

  auto card = power_up(seed);
  Host& host = card->host;
  Bench& bench = card->bench;
  host.load_registers(w.search.regs);
  host.load_store(w.search, 32);

  // The failing build takes longest, so it is timed alone
  const alz::Slot& slot = w.search.slots[failing];
  uint64_t sent = bench.now();
  host.expect_ack(bridge::slot_load(host.next_seq(), failing, slot.base, slot.length, slot.query_lo, slot.query_hi),
                  "SLOT_LOAD of the failing slot");
  std::printf("SLOT_LOAD of slot %d answered after %.1f us\n", failing, double(bench.now() - sent) / 1e6);
  host.load_slots(w.search);
  uint32_t status = host.read_reg(REG_SLOT_STATUS + failing, "SLOT_STATUS of the failing slot");
  EXPECT((status & 3) == 2 && (status >> 16 & 0x1FF) == slot.length,
         "SLOT_STATUS[%d] reads %08X, expected failed, not loaded, LENGTH %u", failing, status, slot.length);

  alz::Case alone = w.search;
  for (int s = 0; s < alz::kSlots; ++s)
    if (s != failing) alone.slots[s].used = false;
  EXPECT(alz::run(alone).pairs.empty(), "the failed slot gives pairs in the model");
  write_buffer(host, 0, w.search.chunk);
  run_pass(host, w, w.pairs, 0);
}

}  // namespace

// ----------------------------------------------------------------------------
// Entry from the registry
// ----------------------------------------------------------------------------
uint64_t reset_port_test(const std::string& test, const std::string& cases_dir, const std::string& name,
                         uint64_t seed) {
  simulated_ps = 0;
  if (test == "soft_slow") soft_reset_slow_host(cases_dir, name, seed * 1000 + 41);
  else if (test == "pass_wrap") pass_count_wrap(cases_dir, name, seed * 1000 + 42);
  else if (test == "replay_guard") replay_guard(cases_dir, name, seed * 1000 + 43);
  else if (test == "slot_status") slot_status_overlap(cases_dir, name, seed * 1000 + 44);
  else if (test == "hash_fail") failed_slot(cases_dir, name, seed * 1000 + 45);
  else throw std::runtime_error("unknown port test " + test);
  return simulated_ps;
}

}  // namespace tbtop
