// ============================================================================
// bench.h    Card pins, clocks and external device models
// ============================================================================
#pragma once

#include <cstdint>
#include <functional>
#include <map>
#include <memory>
#include <string>
#include <vector>

#include "bridge_model.h"
#include "sdram_model.h"

class Valzette_top;
class VerilatedContext;
class VerilatedFstC;

namespace tbtop {

// ----------------------------------------------------------------------------
// Configuration
// ----------------------------------------------------------------------------
struct BenchConfig {
  uint64_t       seed = 1;
  bridge::Config bridge;
  uint64_t       osc_half_ps  = 20000;
  // SDRAM read data at the input registers: the device output (assumed 133 MHz
  // part at CAS latency 3) seen through the forwarded clock path, the board
  // and the input pad, with the interface specification's grade 8 figures.
  // The beat launched by one device clock edge is valid from path_max + tAC
  // after it until path_min + tOH after the next edge.
  uint64_t       sdram_tac_ps      = 5400;
  uint64_t       sdram_toh_ps      = 2700;
  uint64_t       sdram_path_min_ps = 4480;
  uint64_t       sdram_path_max_ps = 5900;
  // Rows whose refresh is tracked, so that the 64 ms rule is checked at the
  // same rate in a run of a few milliseconds
  unsigned       refresh_rows = 256;
  // Registers without an initial value start at zero, as after configuration,
  // or at random values
  bool           random_init = false;
  std::string    trace_path;
  std::string    coverage_path;
};

// ----------------------------------------------------------------------------
// Bench
// ----------------------------------------------------------------------------
class Bench {
 public:
  explicit Bench(const BenchConfig& config);
  ~Bench();

  // Time in picoseconds, and core cycles of 10 ns
  uint64_t now() const { return now_; }
  uint64_t core_cycles() const { return now_ / 10000; }

  // One time slot of the design or of the harness's own clocks
  void advance();
  void run_for(uint64_t duration_ps);

  bridge::Model&   device() { return device_; }
  alz::SdramModel& sdram() { return sdram_; }

  // Pins the tests watch
  bool card_writing() const;
  bool card_reading() const;
  uint32_t card_word() const;
  bool reset_n() const { return reset_n_level_; }
  unsigned reset_n_pulses() const { return reset_n_pulses_; }
  uint64_t last_reset_n_rise() const { return reset_n_rise_ps_; }
  uint64_t bridge_edges() const { return bridge_edges_; }
  uint64_t sdram_edges() const { return sdram_edges_; }
  uint64_t words_read() const { return words_read_; }
  uint64_t words_read_in_core_reset() const { return words_read_in_core_reset_; }
  uint64_t transfers_in_bridge_reset() const { return transfers_in_bridge_reset_; }
  // Whether a host header word was last read by the card with its core in reset
  bool header_read_in_core_reset(uint32_t header) const;
  // Bridge cycle at which a header word last crossed the bus, 0 if never
  uint64_t header_read_cycle(uint32_t header) const;
  uint64_t card_header_cycle(uint32_t header) const;

  // Internal resets, read for timing reports only
  bool core_in_reset() const;
  bool ext_in_reset() const;
  bool sdram_in_reset() const;
  bool bridge_in_reset() const;

  // PLL A (core and ext clocks), B (SDRAM clocks) or C (bridge clock) loses
  // lock for a set time with its outputs stopped or slowed. LOCK rises again
  // about 2 us after the outputs return. PLL C passes its pin clock on, so it
  // has no slowed mode.
  void lose_pll_lock(char pll, uint64_t duration_ps, bool stop_outputs);
  bool pll_loss_active(char pll) const;
  bool pll_locked(char pll) const;

  // Replay pulse of the host unit to the formatter, one core cycle per RESUME
  // carried out
  bool replay_requested() const;

  // ABORT pulse of the host unit, the clearing that answers PASS_START with
  // BUSY, and the ext reset as the host unit sees it
  bool abort_requested() const;
  bool abort_clearing() const;
  bool ext_reset_at_core() const;

  // SDRAM model findings, and bus findings of the harness itself
  const std::vector<std::string>& pin_errors() const { return pin_errors_; }
  void clear_pin_errors() { pin_errors_.clear(); }

  void finish();

 private:
  struct SdramOut {
    uint64_t when;
    bool     drive;
    uint32_t data;
  };

  void sample_sdram_pins(alz::SdramPins& pins) const;
  void resolve_sdram_bus();
  void resolve_bridge_bus();
  void pin_error(const std::string& what);

  BenchConfig                       config_;
  std::unique_ptr<VerilatedContext> context_;
  std::unique_ptr<Valzette_top>     top_;
  VerilatedFstC*                    trace_ = nullptr;
  bridge::Model                     device_;
  alz::SdramModel                   sdram_;

  uint64_t now_ = 0;
  uint64_t osc_next_ = 0;
  bool     osc_level_ = false;

  bool     sdram_clk_level_ = false;
  uint64_t sdram_edges_ = 0;
  std::vector<SdramOut> sdram_out_;   // pending changes of the device output
  bool     sdram_drive_ = false;     // value at the input registers
  uint32_t sdram_data_ = 0;
  bool     sdram_beat_drive_ = false;  // beat of the last device edge
  uint32_t sdram_beat_data_ = 0;

  bool     reset_n_level_ = true;
  unsigned reset_n_pulses_ = 0;
  uint64_t reset_n_rise_ps_ = 0;
  uint64_t bridge_edges_ = 0;
  bool     bridge_reset_before_ = true;
  uint64_t words_read_ = 0;
  uint64_t words_read_in_core_reset_ = 0;
  uint64_t transfers_in_bridge_reset_ = 0;
  std::map<uint32_t, bool> headers_read_;
  std::map<uint32_t, uint64_t> header_read_cycles_;
  std::map<uint32_t, uint64_t> card_header_cycles_;

  std::vector<std::string> pin_errors_;
};

}  // namespace tbtop
