// ============================================================================
// tb_replay.cpp    Formatter retention under acknowledgements in a replay
// ============================================================================
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <memory>
#include <vector>

#include "Valz_formatter.h"
#include "verilated.h"

constexpr uint32_t RETAIN = 4096;
constexpr uint32_t SENT_BEFORE = 100;

// ----------------------------------------------------------------------------
// Formatter with a source of numbered HSPs and a reader of its frames
// ----------------------------------------------------------------------------
// HSP i carries ds = i and score = i mod 2^17, so every record shows whether
// it belongs to its index.
struct Bench {
  std::unique_ptr<Valz_formatter> dut{new Valz_formatter};
  uint32_t next = 0;
  unsigned records = 0;
  unsigned wrong = 0;
  std::vector<uint32_t> frame;

  void drive_hsp() {
    uint64_t low = uint64_t(next & 0x1FFFF) | uint64_t(11) << 17;
    uint32_t* words = dut->hsp.data();
    words[0] = uint32_t(low);
    words[1] = uint32_t(low >> 32) | (next & 0xFFFFF) << 12;
    words[2] = ((next >> 20) & 0x7F) | 1u << 7;
  }

  void take_frame() {
    for (size_t k = 3; k + 4 < frame.size(); k += 4) {
      uint32_t index = frame[k], ds = frame[k + 1] & 0x7FFFFFF, score = frame[k + 3];
      ++records;
      if (ds != (index & 0x7FFFFFF) || score != (index & 0x1FFFF)) {
        if (++wrong <= 3) std::printf("  record %u holds ds %u score %u\n", index, ds, score);
      }
    }
    frame.clear();
  }

  void tick() {
    dut->eval();
    if (dut->tx_valid && dut->tx_ready) {
      frame.push_back(dut->tx_data);
      if (dut->tx_last) take_frame();
    }
    if (dut->hsp_valid && dut->hsp_ready) ++next;
    dut->clk = 1;
    dut->eval();
    drive_hsp();
    dut->clk = 0;
    dut->eval();
  }

  void run(unsigned cycles) {
    for (unsigned i = 0; i < cycles; ++i) tick();
  }
};

// ----------------------------------------------------------------------------
// One replay with the retention buffer full and an acknowledgement of every
// result sent arriving `delay` cycles after the replay frame may start
// ----------------------------------------------------------------------------
static bool replay_case(unsigned delay) {
  Bench b;
  Valz_formatter& d = *b.dut;
  d.rst = 1;
  d.start = d.hsp_valid = d.ack_valid = d.stop_output = d.resume = d.abort_pass = 0;
  d.tx_ready = 1;
  d.midpoint = 0;
  d.report_lo = 0;
  d.report_hi = 1u << 27;
  d.report_min = 0;
  b.run(4);
  d.rst = 0;
  d.start = 1;
  b.tick();
  d.start = 0;

  // Results sent, none acknowledged
  d.hsp_valid = 1;
  while (b.next < SENT_BEFORE) b.tick();
  d.hsp_valid = 0;
  b.run(2000);
  bool ok = d.sent == SENT_BEFORE;

  // Output stopped, replay, retention filled
  d.stop_output = 1;
  d.resume = 1;
  b.tick();
  d.resume = 0;
  b.run(10);
  d.hsp_valid = 1;
  b.run(RETAIN + 1000);
  ok &= d.held == RETAIN && d.sent == 0;

  // The host acknowledges what it holds while the replay frame goes out
  d.stop_output = 0;
  b.run(delay);
  d.ack_valid = 1;
  d.ack_index = SENT_BEFORE;
  b.tick();
  d.ack_valid = 0;
  b.run(3000);
  ok &= b.wrong == 0 && b.records > 2 * SENT_BEFORE && d.reported == RETAIN + SENT_BEFORE;
  std::printf("delay %3u: %u records, %u wrong, held %u, reported %u%s\n", delay, b.records, b.wrong, d.held,
              d.reported, ok ? "" : "  FAIL");
  return ok;
}

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  int failures = 0;
  for (unsigned delay : {0u, 1u, 2u, 3u, 4u, 5u, 6u, 8u, 12u, 20u, 40u, 100u, 200u, 300u})
    failures += !replay_case(delay);
  std::printf("tb_replay: %d of 14 cases failed\n", failures);
  return failures == 0 ? 0 : 1;
}
