// ============================================================================
// tb_scenarios.cpp    Formatter retention scenario at the unit's ports
// ============================================================================
#include <cstdarg>
#include <cstdint>
#include <cstdio>
#include <map>
#include <memory>
#include <vector>

#include "Valz_formatter.h"
#include "verilated.h"

constexpr uint32_t RETAIN = 4096;

static int failures = 0;

static void fail(const char* format, ...) __attribute__((format(printf, 1, 2)));

static void fail(const char* format, ...) {
  ++failures;
  std::printf("FAIL retention_full: ");
  va_list args;
  va_start(args, format);
  std::vprintf(format, args);
  va_end(args);
  std::printf("\n");
}

// ----------------------------------------------------------------------------
// Formatter with numbered HSPs and a reader of its frames
// ----------------------------------------------------------------------------
// HSP i carries ds = i and score = i + 11, so every record shows the HSP it holds.
struct Bench {
  std::unique_ptr<Valz_formatter> dut{new Valz_formatter};
  uint32_t offered = 0;                   // HSPs taken so far
  std::vector<uint32_t> frame;
  std::vector<std::pair<uint32_t, uint32_t>> records;   // index, ds

  void drive_hsp() {
    uint32_t score = offered + 11;
    uint64_t low = uint64_t(score & 0x1FFFF) | uint64_t(11) << 17;
    uint32_t* words = dut->hsp.data();
    words[0] = uint32_t(low);
    words[1] = uint32_t(low >> 32) | (offered & 0xFFFFF) << 12;
    words[2] = (offered >> 20) & 0x7F;
  }

  void take_frame() {
    for (size_t k = 3; k + 4 < frame.size(); k += 4) records.push_back({frame[k], frame[k + 1] & 0x7FFFFFF});
    frame.clear();
  }

  void tick() {
    dut->eval();
    if (dut->tx_valid && dut->tx_ready) {
      frame.push_back(dut->tx_data);
      if (dut->tx_last) take_frame();
    }
    if (dut->hsp_valid && dut->hsp_ready) ++offered;
    dut->clk = 1;
    dut->eval();
    drive_hsp();
    dut->clk = 0;
    dut->eval();
  }

  void run(unsigned cycles) {
    for (unsigned i = 0; i < cycles; ++i) tick();
  }

  // Records of indices below a limit that do not hold their own HSP
  unsigned foreign(size_t from) const {
    unsigned wrong = 0;
    for (size_t i = from; i < records.size(); ++i)
      if (records[i].second != records[i].first) ++wrong;
    return wrong;
  }
};

// ----------------------------------------------------------------------------
// Retention full: no record is reused before its index is acknowledged
// ----------------------------------------------------------------------------
int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  Bench b;
  Valz_formatter& d = *b.dut;
  d.rst = 1;
  d.start = d.hsp_valid = d.ack_valid = d.stop_output = d.resume = d.abort_pass = 0;
  d.tx_ready = 1;
  d.midpoint = (1u << 27) - 1;
  d.report_lo = 0;
  d.report_hi = 1u << 27;
  d.report_min = 0;
  b.run(4);
  d.rst = 0;
  d.start = 1;
  b.tick();
  d.start = 0;

  // Every record is produced and sent, none acknowledged
  d.hsp_valid = 1;
  b.run(RETAIN * 5 + 3000);
  std::printf("retention_full: %u HSPs taken, %zu records sent, held %u, full stalls %u\n", b.offered,
              b.records.size(), d.held, d.full_stalls);
  if (b.offered != RETAIN || d.held != RETAIN || d.reported != RETAIN)
    fail("%u HSPs taken with nothing acknowledged, %u held, expected %u", b.offered, d.held, RETAIN);
  if (d.full_stalls == 0) fail("the formatter stalled on a full retention buffer without counting it");
  if (b.records.size() != RETAIN || b.foreign(0) != 0)
    fail("%zu records sent, %u of them with another index's HSP", b.records.size(), b.foreign(0));

  // RESUME before any acknowledgement replays each index with its own HSP
  size_t mark = b.records.size();
  d.stop_output = 1;
  d.resume = 1;
  b.tick();
  d.resume = 0;
  b.run(4);
  d.stop_output = 0;
  b.run(RETAIN * 5 + 3000);
  size_t replayed = b.records.size() - mark;
  unsigned beyond = 0;
  for (size_t i = mark; i < b.records.size(); ++i) beyond += b.records[i].first >= RETAIN;
  std::printf("retention_full: RESUME replayed %zu records\n", replayed);
  if (replayed != RETAIN || b.foreign(mark) != 0 || beyond != 0 || b.offered != RETAIN)
    fail("replay of a full buffer: %zu records, %u not their own, %u beyond index %u, %u HSPs taken", replayed,
         b.foreign(mark), beyond, RETAIN - 1, b.offered);

  // RESULT_ACK 1 frees the record of index 0 for the next result
  mark = b.records.size();
  d.ack_valid = 1;
  d.ack_index = 1;
  b.tick();
  d.ack_valid = 0;
  b.run(200);
  if (b.offered != RETAIN + 1 || d.held != RETAIN)
    fail("after RESULT_ACK 1: %u HSPs taken, %u held, expected %u and %u", b.offered, d.held, RETAIN + 1, RETAIN);
  if (b.records.size() != mark + 1 || b.records.back().first != RETAIN || b.foreign(mark) != 0)
    fail("after RESULT_ACK 1: %zu new records, expected index %u with its own HSP", b.records.size() - mark, RETAIN);
  d.hsp_valid = 0;

  // RESULT_ACK 2 later, then a replay from index 1 still holds every record
  d.ack_valid = 1;
  d.ack_index = 2;
  b.tick();
  d.ack_valid = 0;
  b.run(20);
  mark = b.records.size();
  d.stop_output = 1;
  d.resume = 1;
  b.tick();
  d.resume = 0;
  b.run(4);
  d.stop_output = 0;
  b.run(RETAIN * 5 + 3000);
  replayed = b.records.size() - mark;
  bool from_two = replayed > 0 && b.records[mark].first == 2;
  if (replayed != RETAIN - 1 || !from_two || b.foreign(mark) != 0)
    fail("replay after RESULT_ACK 2: %zu records from index %u, %u not their own, expected %u from index 2", replayed,
         replayed ? b.records[mark].first : 0, b.foreign(mark), RETAIN - 1);
  std::printf("%s retention_full\n", failures ? "FAIL" : "ok  ");
  return failures ? 1 : 0;
}
