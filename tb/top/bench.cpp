// ============================================================================
// bench.cpp    Card pins, clocks and external device models
// ============================================================================
#include "bench.h"

#include <algorithm>
#include <cstdio>
#include <stdexcept>

#include "Valzette_top.h"
#include "Valzette_top___024root.h"
#include "checks.h"
#include "verilated.h"
#if VM_TRACE
#include "verilated_fst_c.h"
#endif
#if VM_COVERAGE
#include "verilated_cov.h"
#endif

namespace tbtop {

namespace {

constexpr uint32_t kFloatingData = 0xA5C3E187u;

}  // namespace

Bench::Bench(const BenchConfig& config)
    : config_(config), context_(new VerilatedContext), device_(config.bridge) {
  context_->threads(1);
  context_->randSeed(int(config.seed & 0x7FFFFFFF));
  context_->randReset(config.random_init ? 2 : 0);
  top_.reset(new Valzette_top(context_.get()));

  sdram_.scale_refresh(config.refresh_rows);
  sdram_.set_error_handler([this](const std::string& message) { pin_error(message); });

#if !VM_TRACE
  if (!config.trace_path.empty()) throw std::runtime_error("a trace needs a build with --trace-fst");
#else
  if (!config.trace_path.empty()) {
    context_->traceEverOn(true);
    trace_ = new VerilatedFstC;
    top_->trace(trace_, 99);
    trace_->open(config.trace_path.c_str());
  }
#endif

  // Idle pins at power-on
  top_->osc_clk_i = 0;
  top_->usb_clk_i = 0;
  top_->usb_txe_n_i = 1;
  top_->usb_rxf_n_i = 1;
  top_->usb_data_io = kFloatingData;
  top_->usb_be_io = 0xF;
  top_->usb_wakeup_n_io = 1;
  top_->usb_gpio_io = 0x3;
  top_->sdram_dq_io = kFloatingData;
  osc_next_ = config_.osc_half_ps;
  context_->time(0);
  top_->eval();
  sdram_clk_level_ = top_->sdram_clk_o;
  reset_n_level_ = top_->usb_reset_n_o;
  device_.set_reset_n(reset_n_level_, 0);
}

Bench::~Bench() {
#if VM_TRACE
  if (trace_) {
    trace_->close();
    delete trace_;
  }
#endif
}

void Bench::pin_error(const std::string& what) {
  if (pin_errors_.size() < 50) pin_errors_.push_back(what);
  checks().now_ps = now_;
  EXPECT(false, "%s", what.c_str());
}

// ----------------------------------------------------------------------------
// Pins
// ----------------------------------------------------------------------------
bool Bench::card_writing() const { return !top_->usb_wr_n_o; }
bool Bench::card_reading() const { return !top_->usb_rd_n_o; }
uint32_t Bench::card_word() const { return top_->usb_data_io__out; }

bool Bench::core_in_reset() const { return top_->rootp->alzette_top__DOT__core_rst; }
bool Bench::ext_in_reset() const { return top_->rootp->alzette_top__DOT__ext_rst; }
bool Bench::sdram_in_reset() const { return top_->rootp->alzette_top__DOT__sdram_rst; }
bool Bench::bridge_in_reset() const { return top_->rootp->alzette_top__DOT__bridge_rst; }

// ----------------------------------------------------------------------------
// PLL lock loss
// ----------------------------------------------------------------------------
// The synthesized netlist keeps no PLL hierarchy, so its build leaves these out
#ifdef ALZ_NETLIST
void Bench::lose_pll_lock(char, uint64_t, bool) {
  throw std::runtime_error("PLL lock loss is not available on the netlist");
}

bool Bench::pll_loss_active(char) const { return false; }

bool Bench::pll_locked(char) const { return true; }

bool Bench::replay_requested() const { return false; }
bool Bench::abort_requested() const { return false; }
bool Bench::abort_clearing() const { return false; }
bool Bench::ext_reset_at_core() const { return false; }
#else
void Bench::lose_pll_lock(char pll, uint64_t duration_ps, bool stop_outputs) {
  if (planted().no_lock_loss) return;
  Valzette_top___024root* root = top_->rootp;
  if (pll == 'A') {
    root->alzette_top__DOT__clocks__DOT__pll_a__DOT__loss_ps = duration_ps;
    root->alzette_top__DOT__clocks__DOT__pll_a__DOT__loss_stops = stop_outputs;
    root->alzette_top__DOT__clocks__DOT__pll_a__DOT__lose_lock = 1;
  } else if (pll == 'B') {
    root->alzette_top__DOT__clocks__DOT__pll_b__DOT__loss_ps = duration_ps;
    root->alzette_top__DOT__clocks__DOT__pll_b__DOT__loss_stops = stop_outputs;
    root->alzette_top__DOT__clocks__DOT__pll_b__DOT__lose_lock = 1;
  } else if (pll == 'C') {
    root->alzette_top__DOT__clocks__DOT__pll_c__DOT__loss_ps = duration_ps;
    root->alzette_top__DOT__clocks__DOT__pll_c__DOT__loss_stops = stop_outputs;
    root->alzette_top__DOT__clocks__DOT__pll_c__DOT__lose_lock = 1;
  } else {
    throw std::runtime_error(std::string("no PLL ") + pll + " to unlock");
  }
  top_->eval();
}

bool Bench::pll_loss_active(char pll) const {
  const Valzette_top___024root* root = top_->rootp;
  return pll == 'A'   ? root->alzette_top__DOT__clocks__DOT__pll_a__DOT__lose_lock
         : pll == 'B' ? root->alzette_top__DOT__clocks__DOT__pll_b__DOT__lose_lock
                      : root->alzette_top__DOT__clocks__DOT__pll_c__DOT__lose_lock;
}

bool Bench::pll_locked(char pll) const {
  const Valzette_top___024root* root = top_->rootp;
  return pll == 'A'   ? root->alzette_top__DOT__clocks__DOT__pll_a_locked
         : pll == 'B' ? root->alzette_top__DOT__clocks__DOT__pll_b_locked
                      : root->alzette_top__DOT__clocks__DOT__pll_c_locked;
}

bool Bench::replay_requested() const { return top_->rootp->alzette_top__DOT__core__DOT__replay; }
bool Bench::abort_requested() const { return top_->rootp->alzette_top__DOT__core__DOT__pass_abort; }

bool Bench::abort_clearing() const {
  return top_->rootp->alzette_top__DOT__core__DOT__abort_hold || top_->rootp->alzette_top__DOT__core__DOT__abort_release;
}

bool Bench::ext_reset_at_core() const { return top_->rootp->alzette_top__DOT__core__DOT__ext_rst_core; }
#endif

bool Bench::header_read_in_core_reset(uint32_t header) const {
  auto found = headers_read_.find(header);
  return found != headers_read_.end() && found->second;
}

uint64_t Bench::header_read_cycle(uint32_t header) const {
  auto found = header_read_cycles_.find(header);
  return found == header_read_cycles_.end() ? 0 : found->second;
}

uint64_t Bench::card_header_cycle(uint32_t header) const {
  auto found = card_header_cycles_.find(header);
  return found == card_header_cycles_.end() ? 0 : found->second;
}

void Bench::sample_sdram_pins(alz::SdramPins& pins) const {
  pins.cke = top_->sdram_cke_o;
  pins.cs_n = top_->sdram_cs_n_o;
  pins.ras_n = top_->sdram_ras_n_o;
  pins.cas_n = top_->sdram_cas_n_o;
  pins.we_n = top_->sdram_we_n_o;
  pins.dqm = top_->sdram_dqm_o;
  pins.ba = top_->sdram_ba_o;
  pins.a = top_->sdram_a_o;
  pins.dq = top_->sdram_dq_io__out;
  pins.dq_en = top_->sdram_dq_io__en == 0xFFFFFFFFu;
}

// Each pin reads what drives it, and an undriven bus reads a fixed pattern.
void Bench::resolve_sdram_bus() {
  uint32_t enable = top_->sdram_dq_io__en;
  uint32_t card = top_->sdram_dq_io__out;
  uint32_t device = sdram_drive_ ? sdram_data_ : kFloatingData;
  top_->sdram_dq_io = (card & enable) | (device & ~enable);
}

void Bench::resolve_bridge_bus() {
  const bridge::DevicePins& pins = device_.pins();
  uint32_t enable = top_->usb_data_io__en;
  uint32_t card = top_->usb_data_io__out;
  uint32_t device = pins.drive ? pins.data : kFloatingData;
  top_->usb_data_io = (card & enable) | (device & ~enable);
  uint8_t be_enable = top_->usb_be_io__en;
  top_->usb_be_io = (top_->usb_be_io__out & be_enable) | ((pins.drive ? pins.be : 0xF) & ~be_enable & 0xF);
  top_->usb_txe_n_i = pins.txe_n;
  top_->usb_rxf_n_i = pins.rxf_n;
  top_->usb_wakeup_n_io = 1;
  top_->usb_gpio_io = 0x3;
  if (enable != 0 && enable != 0xFFFFFFFFu) pin_error("bridge data bus partly driven by the card");
}

// ----------------------------------------------------------------------------
// Time
// ----------------------------------------------------------------------------
void Bench::advance() {
  uint64_t next = osc_next_;
  next = std::min(next, device_.next_event_ps());
  if (top_->eventsPending()) next = std::min(next, uint64_t(top_->nextTimeSlot()));
  for (const SdramOut& change : sdram_out_) next = std::min(next, change.when);
  now_ = next;
  context_->time(now_);
  checks().now_ps = now_;

  // Card outputs are registered, so these are the values before any edge
  // of this time slot.
  alz::SdramPins sdram_before;
  sample_sdram_pins(sdram_before);
  bridge::CardPins card;
  card.data = top_->usb_data_io__out;
  card.data_oe = top_->usb_data_io__en == 0xFFFFFFFFu;
  card.be = top_->usb_be_io__out;
  card.wr_n = top_->usb_wr_n_o;
  card.rd_n = top_->usb_rd_n_o;
  card.oe_n = top_->usb_oe_n_o;

  if (now_ == osc_next_) {
    osc_level_ = !osc_level_;
    top_->osc_clk_i = osc_level_;
    osc_next_ += config_.osc_half_ps;
  }

  bool bridge_rise = false;
  if (now_ == device_.next_event_ps()) {
    bridge_rise = !device_.pins().clk;

    // Transfers at this edge, with the resets as they stood before it
    if (bridge_rise && reset_n_level_) {
      bool read = !card.rd_n && !device_.pins().rxf_n;
      bool write = !card.wr_n && !device_.pins().txe_n;
      bool bridge_reset = bridge_in_reset();
      if (read) {
        ++words_read_;
        bool core_reset = core_in_reset();
        if (core_reset) ++words_read_in_core_reset_;
        uint32_t word = device_.pins().data;
        if (word >> 16 == bridge::HOST_SYNC) {
          headers_read_[word] = core_reset;
          header_read_cycles_[word] = bridge_edges_ + 1;
        }
      }
      if (write && card.data >> 16 == bridge::CARD_SYNC) card_header_cycles_[card.data] = bridge_edges_ + 1;
      if ((read || write) && bridge_reset && bridge_reset_before_) ++transfers_in_bridge_reset_;
      bridge_reset_before_ = bridge_reset;
    }
    device_.step(now_, card);
    top_->usb_clk_i = device_.pins().clk;
  }

  if (!sdram_out_.empty()) {
    bool changed = false;
    for (const SdramOut& change : sdram_out_) {
      if (change.when <= now_) {
        sdram_drive_ = change.drive;
        sdram_data_ = change.data;
        changed = true;
      }
    }
    if (changed) {
      sdram_out_.erase(std::remove_if(sdram_out_.begin(), sdram_out_.end(),
                                      [&](const SdramOut& change) { return change.when <= now_; }),
                       sdram_out_.end());
      resolve_sdram_bus();
    }
  }

  top_->eval();

  // Device outputs follow its clock edge, after the card has sampled them
  if (bridge_rise) {
    ++bridge_edges_;
    resolve_bridge_bus();
    top_->eval();
  }

  bool sdram_clk = top_->sdram_clk_o;
  if (sdram_clk && !sdram_clk_level_) {
    ++sdram_edges_;
    sdram_.posedge(now_, sdram_before);
    if (sdram_beat_drive_)
      sdram_out_.push_back({now_ + config_.sdram_path_min_ps + config_.sdram_toh_ps, true, ~sdram_beat_data_});
    sdram_beat_drive_ = sdram_.driving();
    sdram_beat_data_ = sdram_.dq();
    sdram_out_.push_back(
        {now_ + config_.sdram_path_max_ps + config_.sdram_tac_ps, sdram_beat_drive_, sdram_beat_data_});
  }
  sdram_clk_level_ = sdram_clk;
  resolve_sdram_bus();

  bool reset_n = top_->usb_reset_n_o;
  if (reset_n != reset_n_level_) {
    if (!reset_n) ++reset_n_pulses_;
    else reset_n_rise_ps_ = now_;
    reset_n_level_ = reset_n;
    device_.set_reset_n(reset_n, now_);
    resolve_bridge_bus();
    top_->eval();
  }

#if VM_TRACE
  if (trace_) trace_->dump(now_);
#endif
}

void Bench::run_for(uint64_t duration_ps) {
  uint64_t end = now_ + duration_ps;
  while (now_ < end) advance();
}

void Bench::finish() {
  sdram_.finish(now_);
  top_->final();
#if VM_COVERAGE
  if (!config_.coverage_path.empty()) context_->coveragep()->write(config_.coverage_path.c_str());
#endif
}

}  // namespace tbtop
