// ============================================================================
// bridge_model.cpp    Host and bridge device model with its own clock
// ============================================================================
#include "bridge_model.h"

#include <algorithm>
#include <cstdio>
#include <limits>

namespace bridge {

// ----------------------------------------------------------------------------
// Frame builders
// ----------------------------------------------------------------------------
Words frame(uint8_t opcode, uint8_t seq, uint32_t arg, const Words& payload) {
  Words words;
  words.push_back(uint32_t(HOST_SYNC) << 16 | uint32_t(opcode) << 8 | seq);
  words.push_back(arg);
  words.push_back(uint32_t(payload.size()));
  words.insert(words.end(), payload.begin(), payload.end());
  uint32_t sum = 0;
  for (uint32_t w : words) sum += w;
  words.push_back(0u - sum);
  return words;
}

Words reg_write(uint8_t seq, uint32_t address, const Words& values) {
  return frame(REG_WRITE, seq, address, values);
}

Words reg_read(uint8_t seq, uint32_t address, uint32_t count) {
  return frame(REG_READ, seq, address, {count});
}

Words store_write(uint8_t seq, uint32_t coordinate, const Words& packed) {
  return frame(STORE_WRITE, seq, coordinate, packed);
}

Words slot_load(uint8_t seq, uint32_t slot, uint32_t base, uint32_t length,
                uint32_t query_lo, uint32_t query_hi) {
  return frame(SLOT_LOAD, seq, slot, {base | length << 16, query_lo | query_hi << 16});
}

Words slot_mask(uint8_t seq, uint32_t slot, const Words& mask) {
  return frame(SLOT_MASK, seq, slot, mask);
}

Words chunk_write(uint8_t seq, uint32_t buffer, uint32_t offset, const Words& packed) {
  return frame(CHUNK_WRITE, seq, buffer << 31 | offset, packed);
}

Words command(uint8_t opcode, uint8_t seq, uint32_t arg) {
  return frame(opcode, seq, arg, {});
}

Words corrupt_check(Words words) {
  words.back() ^= 0x00010000u;
  return words;
}

Words cut(Words words, size_t keep) {
  words.resize(std::min(keep, words.size()));
  return words;
}

// ----------------------------------------------------------------------------
// Model
// ----------------------------------------------------------------------------
Model::Model(const Config& config)
    : config_(config), rng_(config.seed), period_ps_(config.period_ps) {
  next_ps_ = uint64_t(period_ps_ / 2);
  drain_wait_ = config_.drain_min;
}

uint64_t Model::next_event_ps() const { return next_ps_; }

void Model::stop_clock(uint64_t now_ps, uint64_t duration_ps) {
  restart_ps_ = std::max(restart_ps_, now_ps + duration_ps);
  stopped_ = true;
  if (!pins_.clk) next_ps_ = std::max(next_ps_, restart_ps_);
}

// The device stops its clock while RESET_N is low and for a while after, and
// drops every word it holds.
void Model::set_reset_n(bool level, uint64_t now_ps) {
  if (level == reset_n_) return;
  reset_n_ = level;
  if (!level) {
    rx_.clear();
    tx_.clear();
    host_out_.clear();
    reset_dropped_ += host_in_.size();
    host_in_.clear();
    bad_front_ = false;
    txe_high_for_ = 0;
    oe_seen_ = false;
    pins_.drive = false;
    pins_.rxf_n = true;
    pins_.txe_n = true;
    stopped_ = true;
    if (!pins_.clk) next_ps_ = std::numeric_limits<uint64_t>::max();
  } else {
    restart_ps_ = now_ps + config_.post_reset_stop_ps;
    stopped_ = true;
    if (!pins_.clk) next_ps_ = restart_ps_;
  }
}

void Model::step(uint64_t now_ps, const CardPins& card) {
  if (!pins_.clk) {
    pins_.clk = true;
    stopped_ = false;
    ++cycles_;
    edge(card);
    host_side();
    next_ps_ = now_ps + uint64_t(period_ps_ / 2);
  } else {
    pins_.clk = false;
    std::uniform_real_distribution<double> walk(-config_.drift_step_ps, config_.drift_step_ps);
    period_ps_ = std::clamp(period_ps_ + walk(rng_), config_.period_ps - config_.drift_ps,
                            config_.period_ps + config_.drift_ps);
    uint64_t next = now_ps + uint64_t(period_ps_ / 2);
    if (!reset_n_)
      next = std::numeric_limits<uint64_t>::max();
    else if (stopped_ || restart_ps_ > now_ps)
      next = std::max(next, restart_ps_);
    next_ps_ = next;
  }
}

void Model::protocol_error(const std::string& what) {
  ++protocol_errors_;
  if (error_log_.size() < 20)
    error_log_.push_back("cycle " + std::to_string(cycles_) + ": " + what);
}

// One rising edge: card pins are the values just before the edge, and the
// flags used are the ones the device drove during the cycle that ends here.
void Model::edge(const CardPins& card) {
  if (!reset_n_) return;

  if (card.data_oe && pins_.drive) protocol_error("card and device drive the bus together");
  if (!card.rd_n && card.oe_n) protocol_error("RD_N low with OE_N high");
  if (!card.wr_n && !card.data_oe) protocol_error("WR_N low without data driven");
  if (!card.wr_n && !card.oe_n) protocol_error("WR_N low with OE_N low");

  if (!card.wr_n && pins_.txe_n) ++refused_;
  if (!card.wr_n && !pins_.txe_n) {
    if (card.be != 0xF) protocol_error("write with a byte enable low");
    tx_.push_back(card.data ^ flip_mask_);
    flip_mask_ = 0;
    ++card_words_;
  }

  if (!card.rd_n && !pins_.rxf_n) {
    if (!pins_.drive) protocol_error("read while the device does not drive the bus");
    if (!rx_.empty()) rx_.pop_front();
    bad_front_ = false;
  }

  // Outputs for the next cycle
  pins_.drive = !card.oe_n;
  pins_.rxf_n = rx_.empty();
  pins_.data  = rx_.empty() ? uint32_t(rng_()) : rx_.front();
  if (byte_error_next_ && !rx_.empty()) {
    bad_front_ = true;
    byte_error_next_ = false;
  }
  pins_.be = bad_front_ ? 0x7 : 0xF;

  bool full = tx_.size() >= config_.tx_capacity;
  if (glitch_txe_ && !pins_.txe_n && !card.wr_n) {
    pins_.txe_n = true;
    glitch_txe_ = false;
  } else if (txe_high_for_ > 0) {
    --txe_high_for_;
    pins_.txe_n = true;
  } else if (full) {
    pins_.txe_n = true;
    txe_high_for_ = config_.min_txe_high > 0 ? config_.min_txe_high - 1 : 0;
  } else {
    pins_.txe_n = false;
  }
}

// Host transfers, visible on the flags one cycle later
void Model::host_side() {
  std::uniform_int_distribution<unsigned> percent(0, 99);
  if (!host_out_.empty() && rx_.size() < config_.rx_capacity &&
      percent(rng_) >= config_.host_write_gap) {
    rx_.push_back(host_out_.front());
    host_out_.pop_front();
  }

  if (reading_) {
    if (drain_wait_ > 0) {
      --drain_wait_;
    } else if (read_words_ != 0) {
      size_t take = std::min<size_t>(read_words_, tx_.size());
      host_words_read_ += take;
      host_in_.insert(host_in_.end(), tx_.begin(), tx_.begin() + long(take));
      tx_.erase(tx_.begin(), tx_.begin() + long(take));
      drain_wait_ = read_interval_;
      parse_card_words();
    } else {
      host_words_read_ += tx_.size();
      host_in_.insert(host_in_.end(), tx_.begin(), tx_.end());
      tx_.clear();
      std::uniform_int_distribution<unsigned> wait(config_.drain_min, config_.drain_max);
      drain_wait_ = wait(rng_);
      parse_card_words();
    }
  }
}

void Model::send(const Words& words) { host_out_.insert(host_out_.end(), words.begin(), words.end()); }

void Model::send_random(size_t count) {
  for (size_t i = 0; i < count; ++i) {
    uint32_t w = uint32_t(rng_());
    if ((w >> 16) == HOST_SYNC) w ^= 0x80000000u;
    host_out_.push_back(w);
  }
}

static bool card_opcode(uint8_t op) {
  return op == CARD_ACK || op == CARD_REG_DATA || op == CARD_RESULTS ||
         op == CARD_STOP_REPORT || op == CARD_PASS_REPORT || op == CARD_ERROR;
}

// Card frames are found by their SYNC, and a frame whose check fails is
// dropped one word at a time so that a real header inside it is still found.
void Model::parse_card_words() {
  while (!host_in_.empty()) {
    uint32_t head = host_in_.front();
    if ((head >> 16) != CARD_SYNC || !card_opcode(uint8_t(head >> 8))) {
      host_in_.pop_front();
      ++discarded_;
      continue;
    }
    if (host_in_.size() < 3) return;
    uint32_t len = host_in_[2];
    if (len > 4096) {
      host_in_.pop_front();
      ++discarded_;
      ++bad_frames_;
      continue;
    }
    if (host_in_.size() < len + 4) return;
    uint32_t sum = 0;
    for (size_t i = 0; i < len + 4; ++i) sum += host_in_[i];
    if (sum != 0) {
      host_in_.pop_front();
      ++discarded_;
      ++bad_frames_;
      continue;
    }
    CardFrame f;
    f.opcode = uint8_t(head >> 8);
    f.seq    = uint8_t(head);
    f.arg    = host_in_[1];
    f.payload.assign(host_in_.begin() + 3, host_in_.begin() + 3 + len);
    frames_.push_back(std::move(f));
    host_in_.erase(host_in_.begin(), host_in_.begin() + len + 4);
  }
}

bool Model::pop_frame(CardFrame& frame) {
  if (frames_.empty()) return false;
  frame = std::move(frames_.front());
  frames_.pop_front();
  return true;
}

}  // namespace bridge
