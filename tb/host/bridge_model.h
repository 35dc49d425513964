// ============================================================================
// bridge_model.h    Host and bridge device model with its own clock
// ============================================================================
#pragma once

#include <cstdint>
#include <deque>
#include <random>
#include <string>
#include <vector>

namespace bridge {

// ----------------------------------------------------------------------------
// Pins
// ----------------------------------------------------------------------------
// Card pins as the device sees them at a rising edge
struct CardPins {
  uint32_t data    = 0;
  bool     data_oe = false;
  uint8_t  be      = 0xF;
  bool     wr_n    = true;
  bool     rd_n    = true;
  bool     oe_n    = true;
};

// Device pins, valid after the edge
struct DevicePins {
  bool     clk   = false;
  uint32_t data  = 0;
  uint8_t  be    = 0xF;
  bool     drive = false;   // device drives DATA and BE
  bool     txe_n = true;
  bool     rxf_n = true;
};

// ----------------------------------------------------------------------------
// Frames
// ----------------------------------------------------------------------------
constexpr uint16_t HOST_SYNC = 0xA75B;
constexpr uint16_t CARD_SYNC = 0x5EB1;

enum Opcode : uint8_t {
  REG_WRITE = 0x01, REG_READ = 0x02, STORE_WRITE = 0x10, SLOT_LOAD = 0x11,
  SLOT_MASK = 0x12, CHUNK_WRITE = 0x20, PASS_START = 0x30, RESULT_ACK = 0x31,
  RESUME = 0x32, ABORT = 0x33, STATUS = 0x38, SOFT_RESET = 0x3C,
  EXT_RESET = 0x3D, SDRAM_RESET = 0x3E, BRIDGE_RESET = 0x3F,
  CARD_ACK = 0x81, CARD_REG_DATA = 0x82, CARD_RESULTS = 0x90,
  CARD_STOP_REPORT = 0x91, CARD_PASS_REPORT = 0x92, CARD_ERROR = 0xE0
};

enum ErrorCode : uint32_t {
  BAD_CHECK = 1, BAD_ARG = 2, BUSY = 3, OFFSET = 4, ACK_RANGE = 5,
  NOT_FROZEN = 6, SDRAM_RESET_ERROR = 7, IN_RESET = 8
};

using Words = std::vector<uint32_t>;

Words frame(uint8_t opcode, uint8_t seq, uint32_t arg, const Words& payload);
Words reg_write(uint8_t seq, uint32_t address, const Words& values);
Words reg_read(uint8_t seq, uint32_t address, uint32_t count);
Words store_write(uint8_t seq, uint32_t coordinate, const Words& packed);
Words slot_load(uint8_t seq, uint32_t slot, uint32_t base, uint32_t length,
                uint32_t query_lo, uint32_t query_hi);
Words slot_mask(uint8_t seq, uint32_t slot, const Words& mask);
Words chunk_write(uint8_t seq, uint32_t buffer, uint32_t offset, const Words& packed);
Words command(uint8_t opcode, uint8_t seq, uint32_t arg = 0);

// Damage
Words corrupt_check(Words words);
Words cut(Words words, size_t keep);

struct CardFrame {
  uint8_t  opcode = 0;
  uint8_t  seq    = 0;
  uint32_t arg    = 0;
  Words    payload;
};

// ----------------------------------------------------------------------------
// Model
// ----------------------------------------------------------------------------
struct Config {
  uint64_t seed              = 1;
  double   period_ps         = 10000.0;  // nominal bridge clock
  double   drift_ps          = 150.0;    // largest offset from nominal
  double   drift_step_ps     = 4.0;      // random walk per cycle
  size_t   rx_capacity       = 1024;     // words the device holds for the card
  size_t   tx_capacity       = 1024;     // words the device holds for the host
  unsigned min_txe_high      = 2;        // cycles TXE_N stays high once raised
  unsigned drain_min         = 20;       // host read interval in cycles
  unsigned drain_max         = 200;
  unsigned host_write_gap    = 10;       // percent of cycles the host misses
  uint64_t post_reset_stop_ps = 20'000'000;  // clock stays off after RESET_N
};

class Model {
 public:
  explicit Model(const Config& config);

  // Simulation
  uint64_t next_event_ps() const;          // next clock toggle, UINT64_MAX when stopped
  void     step(uint64_t now_ps, const CardPins& card);
  const DevicePins& pins() const { return pins_; }
  void     set_reset_n(bool level, uint64_t now_ps);
  uint64_t cycles() const { return cycles_; }

  // Host side
  // Words still queued or held in the device are dropped by RESET_N
  void   send(const Words& words);
  void   send_random(size_t count);
  size_t host_queue() const { return host_out_.size(); }
  void   drop_host_queue() { host_out_.clear(); }
  bool   pop_frame(CardFrame& frame);
  size_t frames_waiting() const { return frames_.size(); }
  void   set_reading(bool on) { reading_ = on; }
  // A slow host takes at most words each interval cycles, 0 for the whole buffer
  void   set_read_rate(unsigned words, unsigned interval) { read_words_ = words; read_interval_ = interval; }
  void   stop_clock(uint64_t now_ps, uint64_t duration_ps);
  bool   clock_running() const { return !stopped_; }

  // Fault injection
  void flip_card_word(uint32_t mask) { flip_mask_ = mask; }
  void byte_error_next() { byte_error_next_ = true; }
  void glitch_txe() { glitch_txe_ = true; }
  // A word that the host reads as if the card had sent it
  void inject_card_word(uint32_t word) { host_in_.push_back(word); parse_card_words(); }

  // Observations
  uint64_t card_words() const { return card_words_; }
  uint64_t refused_writes() const { return refused_; }
  uint64_t host_words_read() const { return host_words_read_; }
  uint64_t discarded_card_words() const { return discarded_; }
  uint64_t bad_card_frames() const { return bad_frames_; }
  uint64_t reset_dropped_words() const { return reset_dropped_; }
  uint64_t protocol_errors() const { return protocol_errors_; }
  const std::vector<std::string>& errors() const { return error_log_; }

 private:
  void edge(const CardPins& card);
  void host_side();
  void parse_card_words();
  void protocol_error(const std::string& what);

  Config          config_;
  std::mt19937_64 rng_;
  DevicePins      pins_;
  double          period_ps_;
  uint64_t        next_ps_  = 0;
  uint64_t        cycles_   = 0;
  bool            stopped_  = false;
  uint64_t        restart_ps_ = 0;
  bool            reset_n_  = true;

  std::deque<uint32_t> host_out_;   // host words not yet in the device
  std::deque<uint32_t> rx_;         // device words for the card
  std::deque<uint32_t> tx_;         // device words for the host
  std::deque<uint32_t> host_in_;    // words the host has read, not yet parsed
  std::deque<CardFrame> frames_;
  bool     reading_      = true;
  unsigned drain_wait_   = 0;
  unsigned read_words_   = 0;
  unsigned read_interval_ = 0;
  unsigned txe_high_for_ = 0;
  bool     oe_seen_      = false;   // OE_N low at the previous edge

  uint32_t flip_mask_       = 0;
  bool     byte_error_next_ = false;
  bool     bad_front_       = false;
  uint64_t reset_dropped_   = 0;
  bool     glitch_txe_      = false;

  uint64_t card_words_      = 0;
  uint64_t refused_         = 0;
  uint64_t host_words_read_ = 0;
  uint64_t discarded_       = 0;
  uint64_t bad_frames_      = 0;
  uint64_t protocol_errors_ = 0;
  std::vector<std::string> error_log_;
};

}  // namespace bridge
