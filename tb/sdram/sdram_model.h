// ============================================================================
// sdram_model.h    Cycle-based SDR SDRAM model with timing checks
// ============================================================================
#pragma once

#include <cstdint>
#include <functional>
#include <memory>
#include <string>
#include <vector>

namespace alz {

// Device figures in picoseconds unless named in clocks. The defaults are the
// assumed 133 MHz part of the interface specification.
struct SdramTiming {
  uint64_t tck_min   = 7500;
  uint64_t trcd      = 20000;
  uint64_t trp       = 20000;
  uint64_t tras      = 44000;
  uint64_t tras_max  = 120000000;
  uint64_t trc       = 66000;
  uint64_t trrd      = 15000;
  uint64_t twr       = 15000;
  uint64_t trfc      = 66000;
  unsigned tmrd_ck   = 2;
  uint64_t powerup   = 200000000;
  unsigned init_refs = 2;
  uint64_t refresh_window = 64000000000ull;   // every row, 64 ms
};

// Pin values at one rising edge of the device clock
struct SdramPins {
  bool     cke   = false;
  bool     cs_n  = true;
  bool     ras_n = true;
  bool     cas_n = true;
  bool     we_n  = true;
  uint8_t  dqm   = 0xF;
  uint8_t  ba    = 0;
  uint16_t a     = 0;
  uint32_t dq    = 0;      // value the controller drives
  bool     dq_en = false;  // controller drives dq
};

class SdramModel {
 public:
  static constexpr unsigned kBanks   = 4;
  static constexpr unsigned kRows    = 8192;
  static constexpr unsigned kColumns = 512;

  explicit SdramModel(const SdramTiming& timing = SdramTiming());

  // One rising edge of the device clock at time_ps
  void posedge(uint64_t time_ps, const SdramPins& pins);

  // Device output between this edge and the next
  bool     driving() const { return drive_; }
  uint32_t dq() const { return drive_data_; }

  // Check every row against a refresh window of rows x 64 ms / 8192, with
  // the refresh counter wrapping at rows, to exercise the rate in a short run
  void scale_refresh(unsigned rows);

  // Longest allowed gap between two REF commands, 0 for no check
  void set_refresh_gap(uint64_t gap_ps) { refresh_gap_ = gap_ps; }

  // Final refresh check at the end of a run
  void finish(uint64_t time_ps);

  // Backdoor access to the storage
  uint32_t peek(unsigned bank, unsigned row, unsigned column) const;
  void     poke(unsigned bank, unsigned row, unsigned column, uint32_t value);

  // Violations call the handler; the default prints and exits with status 1
  void set_error_handler(std::function<void(const std::string&)> handler) { on_error_ = std::move(handler); }
  unsigned errors() const { return errors_; }

  bool     initialized() const { return init_ == Init::kReady; }
  uint64_t refreshes() const { return refresh_count_; }
  uint64_t max_refresh_gap() const { return max_gap_; }

 private:
  enum class Init { kPowerUp, kPrecharged, kRefreshed, kReady };

  struct Bank {
    bool     open        = false;
    unsigned row         = 0;
    uint64_t act_time    = 0;
    uint64_t pre_time    = 0;
    bool     activated   = false;
    bool     precharged  = false;
    uint64_t write_end   = 0;   // edge of the last write beat
    bool     written     = false;
  };

  struct Burst {
    bool     active = false;
    bool     write  = false;
    unsigned bank   = 0;
    unsigned row    = 0;
    unsigned start  = 0;
    unsigned beat   = 0;
  };

  struct OutBeat {
    uint64_t edge;      // edge index at which the beat is valid
    uint32_t data;
    unsigned bank;
  };

  void fail(const std::string& what);
  void need(bool ok, const char* name, uint64_t since, uint64_t minimum);
  void command(const SdramPins& pins);
  void data_beat(const SdramPins& pins);
  void refresh_row();
  unsigned burst_column(const Burst& burst, unsigned beat) const;
  uint32_t* cell(unsigned bank, unsigned row, unsigned column, bool create);

  SdramTiming timing_;
  std::function<void(const std::string&)> on_error_;
  unsigned errors_ = 0;

  uint64_t now_ = 0;
  uint64_t edge_ = 0;
  bool     started_ = false;
  uint64_t first_time_ = 0;
  uint64_t last_time_ = 0;

  Init     init_ = Init::kPowerUp;
  unsigned init_refs_ = 0;

  Bank     banks_[kBanks];
  Burst    burst_;
  unsigned burst_length_ = 8;
  bool     interleaved_ = false;
  unsigned cas_latency_ = 3;
  bool     single_write_ = false;
  std::vector<OutBeat> out_;
  std::vector<uint8_t> read_mask_;   // DQM history for the read mask latency

  uint64_t last_ref_ = 0;
  bool     any_ref_ = false;
  uint64_t last_mrs_edge_ = 0;
  bool     any_mrs_ = false;
  uint64_t last_act_ = 0;
  bool     any_act_ = false;

  unsigned refresh_rows_ = kRows;
  uint64_t refresh_window_;
  unsigned refresh_counter_ = 0;
  std::vector<uint64_t> row_refreshed_;
  uint64_t refresh_gap_ = 0;
  uint64_t max_gap_ = 0;
  uint64_t refresh_count_ = 0;

  bool     drive_ = false;
  uint32_t drive_data_ = 0;
  uint64_t last_drive_edge_ = 0;
  bool     ever_driven_ = false;
  bool     last_dq_en_ = false;   // controller drive at the edge before

  std::vector<std::unique_ptr<uint32_t[]>> rows_;
};

}  // namespace alz
