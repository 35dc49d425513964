// ============================================================================
// sdram_model.cpp    Cycle-based SDR SDRAM model with timing checks
// ============================================================================
#include "sdram_model.h"

#include <algorithm>
#include <cstdio>
#include <cstdlib>

namespace alz {

namespace {

std::string ns(uint64_t ps) {
  char text[32];
  std::snprintf(text, sizeof text, "%.3f ns", static_cast<double>(ps) / 1000.0);
  return text;
}

}  // namespace

SdramModel::SdramModel(const SdramTiming& timing)
    : timing_(timing),
      refresh_window_(timing.refresh_window),
      row_refreshed_(kRows, 0),
      rows_(kBanks * kRows) {
  on_error_ = [](const std::string& message) {
    std::fprintf(stderr, "%s\n", message.c_str());
    std::exit(1);
  };
}

void SdramModel::fail(const std::string& what) {
  ++errors_;
  on_error_("sdram_model: ERROR at " + ns(now_) + ": " + what);
}

void SdramModel::need(bool ok, const char* name, uint64_t since, uint64_t minimum) {
  if (ok && now_ - since < minimum)
    fail(std::string(name) + " violated: " + ns(now_ - since) + " after the earlier command, needs " +
         ns(minimum));
}

void SdramModel::scale_refresh(unsigned rows) {
  if (rows == 0 || rows > kRows) {
    fail("scale_refresh: row count out of range");
    return;
  }
  refresh_rows_ = rows;
  refresh_window_ = timing_.refresh_window * rows / kRows;
  refresh_counter_ %= rows;
}

// --------------------------------------------------------------------------
// Storage
// --------------------------------------------------------------------------
uint32_t* SdramModel::cell(unsigned bank, unsigned row, unsigned column, bool create) {
  auto& page = rows_[bank * kRows + row];
  if (!page) {
    if (!create)
      return nullptr;
    page.reset(new uint32_t[kColumns]());
  }
  return &page[column];
}

uint32_t SdramModel::peek(unsigned bank, unsigned row, unsigned column) const {
  const auto& page = rows_[(bank % kBanks) * kRows + row % kRows];
  return page ? page[column % kColumns] : 0;
}

void SdramModel::poke(unsigned bank, unsigned row, unsigned column, uint32_t value) {
  *cell(bank % kBanks, row % kRows, column % kColumns, true) = value;
}

unsigned SdramModel::burst_column(const Burst& burst, unsigned beat) const {
  unsigned span = burst.write && single_write_ ? 1 : burst_length_;
  unsigned base = burst.start & ~(span - 1) & (kColumns - 1);
  unsigned step = interleaved_ ? (burst.start ^ beat) : (burst.start + beat);
  return base | (step & (span - 1));
}

// --------------------------------------------------------------------------
// Clock edge
// --------------------------------------------------------------------------
void SdramModel::posedge(uint64_t time_ps, const SdramPins& pins) {
  if (started_ && time_ps - last_time_ < timing_.tck_min)
    fail("clock period " + ns(time_ps - last_time_) + " below tCK " + ns(timing_.tck_min));
  if (!started_) {
    started_ = true;
    first_time_ = time_ps;
  }
  last_time_ = time_ps;
  now_ = time_ps;
  ++edge_;

  // Bus turnaround: one idle cycle after the device last drove
  if (pins.dq_en && ever_driven_ && last_drive_edge_ + 2 >= edge_)
    fail("DQ contention: controller drives while the device output is on or turning off");

  if (!pins.cke) {
    if (init_ != Init::kPowerUp)
      fail("CKE low after initialization (power-down and self refresh are not modelled)");
  } else if (!pins.cs_n) {
    command(pins);
  }

  data_beat(pins);

  // Output for the interval up to the next edge, read mask latency 2
  read_mask_.push_back(pins.dqm);
  if (read_mask_.size() > 3)
    read_mask_.erase(read_mask_.begin());
  drive_ = false;
  out_.erase(std::remove_if(out_.begin(), out_.end(), [&](const OutBeat& beat) { return beat.edge <= edge_; }),
             out_.end());
  for (const OutBeat& beat : out_) {
    if (beat.edge == edge_ + 1) {
      uint8_t mask = read_mask_.size() >= 2 ? read_mask_[read_mask_.size() - 2] : 0;
      if (mask != 0xF) {
        drive_ = true;
        drive_data_ = beat.data;
        for (unsigned byte = 0; byte < 4; ++byte)
          if (mask >> byte & 1)
            drive_data_ &= ~(0xFFu << (8 * byte));
      }
    }
  }
  if (drive_) {
    ever_driven_ = true;
    last_drive_edge_ = edge_;
  }
  last_dq_en_ = pins.dq_en;
}

void SdramModel::data_beat(const SdramPins& pins) {
  if (!burst_.active || !burst_.write)
    return;
  unsigned span = single_write_ ? 1 : burst_length_;

  // The card's drive enable reaches the pads through fabric, about 5 ns
  // after the clock, so it must already be on at the edge before the WRITE.
  // This holds for every burst, masked or not.
  if (burst_.beat == 0 && !last_dq_en_)
    fail("DQ drive late: first write beat without the controller driving DQ at the edge before");
  if (!pins.dq_en && pins.dqm != 0xF)
    fail("write beat " + std::to_string(burst_.beat) + " with DQ not driven");
  uint32_t* word = cell(burst_.bank, burst_.row, burst_column(burst_, burst_.beat), true);
  for (unsigned byte = 0; byte < 4; ++byte)
    if (!(pins.dqm >> byte & 1))
      *word = (*word & ~(0xFFu << (8 * byte))) | (pins.dq & (0xFFu << (8 * byte)));
  Bank& bank = banks_[burst_.bank];
  bank.write_end = now_;
  bank.written = true;
  if (++burst_.beat == span)
    burst_.active = false;
}

// --------------------------------------------------------------------------
// Commands
// --------------------------------------------------------------------------
void SdramModel::command(const SdramPins& pins) {
  const unsigned code = (pins.ras_n ? 4 : 0) | (pins.cas_n ? 2 : 0) | (pins.we_n ? 1 : 0);
  const unsigned b = pins.ba & 3;
  Bank& bank = banks_[b];
  const bool mrs_recent = any_mrs_ && edge_ - last_mrs_edge_ < timing_.tmrd_ck;
  const bool ready = init_ == Init::kReady;

  enum { kMrs = 0, kRef = 1, kPre = 2, kAct = 3, kWrite = 4, kRead = 5, kBst = 6, kNop = 7 };
  if (code == kNop)
    return;

  if (mrs_recent)
    fail("tMRD violated: command " + std::to_string(edge_ - last_mrs_edge_) + " clocks after MODE REGISTER SET");

  // Initialization order
  if (init_ == Init::kPowerUp) {
    if (now_ - first_time_ < timing_.powerup)
      fail("command " + ns(now_ - first_time_) + " after power-up, before the " + ns(timing_.powerup) + " wait");
    if (code != kPre || !(pins.a >> 10 & 1)) {
      fail("initialization order: PRECHARGE ALL must come first");
      return;
    }
  } else if (!ready) {
    if (code == kAct || code == kRead || code == kWrite || code == kBst) {
      fail("initialization order: ACTIVE, READ or WRITE before MODE REGISTER SET");
      return;
    }
    if (code == kMrs && init_ != Init::kRefreshed) {
      fail("initialization order: MODE REGISTER SET before " + std::to_string(timing_.init_refs) +
           " AUTO REFRESH commands");
      return;
    }
  }

  // A column command or a terminate ends the burst in progress
  auto end_read = [&](uint64_t after_edge, unsigned banks) {
    auto cut = [&](const OutBeat& beat) { return beat.edge > after_edge && (banks >> beat.bank & 1); };
    if (code != kBst && code != kRead && std::any_of(out_.begin(), out_.end(), cut))
      fail(std::string(code == kWrite ? "WRITE" : "PRECHARGE") + " cuts a read burst short");
    out_.erase(std::remove_if(out_.begin(), out_.end(), cut), out_.end());
  };

  switch (code) {
    case kAct: {
      if (bank.open)
        fail("ACTIVE to bank " + std::to_string(b) + " which is already open");
      need(bank.precharged, "tRP", bank.pre_time, timing_.trp);
      need(bank.activated, "tRC", bank.act_time, timing_.trc);
      need(any_act_, "tRRD", last_act_, timing_.trrd);
      need(any_ref_, "tRFC", last_ref_, timing_.trfc);
      bank.open = true;
      bank.row = pins.a & (kRows - 1);
      bank.act_time = now_;
      bank.activated = true;
      bank.written = false;
      last_act_ = now_;
      any_act_ = true;
      break;
    }

    case kRead:
    case kWrite: {
      const bool write = code == kWrite;
      if (!bank.open) {
        fail(std::string(write ? "WRITE" : "READ") + " to bank " + std::to_string(b) + " which is not open");
        return;
      }
      need(true, "tRCD", bank.act_time, timing_.trcd);
      if (pins.a >> 10 & 1)
        fail("auto precharge is not supported by this model");
      if (burst_.active && burst_.write)
        burst_.active = false;
      if (write)
        end_read(edge_ - 1, 0xF);
      else
        end_read(edge_ + cas_latency_ - 1, 0xF);
      burst_ = Burst{true, write, b, bank.row, static_cast<unsigned>(pins.a & (kColumns - 1)), 0};
      if (!write) {
        for (unsigned beat = 0; beat < burst_length_; ++beat) {
          const uint32_t* word = cell(b, bank.row, burst_column(burst_, beat), false);
          out_.push_back(OutBeat{edge_ + cas_latency_ + beat, word ? *word : 0u, b});
        }
        burst_.active = false;
      }
      break;
    }

    case kPre: {
      const bool all = pins.a >> 10 & 1;
      for (unsigned i = 0; i < kBanks; ++i) {
        if (!all && i != b)
          continue;
        Bank& target = banks_[i];
        if (target.open) {
          need(true, "tRAS", target.act_time, timing_.tras);
          if (now_ - target.act_time > timing_.tras_max)
            fail("tRAS max exceeded on bank " + std::to_string(i));
          need(target.written, "tWR", target.write_end, timing_.twr);
        }
        if (burst_.active && burst_.bank == i) {
          burst_.active = false;
        }
        target.open = false;
        target.written = false;
        target.pre_time = now_;
        target.precharged = true;
      }
      end_read(edge_ + cas_latency_ - 1, all ? 0xF : 1u << b);
      if (init_ == Init::kPowerUp && all)
        init_ = Init::kPrecharged;
      break;
    }

    case kRef: {
      for (unsigned i = 0; i < kBanks; ++i) {
        if (banks_[i].open)
          fail("AUTO REFRESH with bank " + std::to_string(i) + " open");
        need(banks_[i].precharged, "tRP", banks_[i].pre_time, timing_.trp);
        need(banks_[i].activated, "tRC", banks_[i].act_time, timing_.trc);
      }
      need(any_ref_, "tRFC", last_ref_, timing_.trfc);
      if (refresh_gap_ && ready && any_ref_ && now_ - last_ref_ > refresh_gap_)
        fail("refresh gap " + ns(now_ - last_ref_) + " above " + ns(refresh_gap_));
      if (ready && any_ref_)
        max_gap_ = std::max(max_gap_, now_ - last_ref_);
      if (!any_ref_)
        std::fill(row_refreshed_.begin(), row_refreshed_.end(), now_);
      last_ref_ = now_;
      any_ref_ = true;
      ++refresh_count_;
      refresh_row();
      if (init_ == Init::kPrecharged && ++init_refs_ >= timing_.init_refs)
        init_ = Init::kRefreshed;
      break;
    }

    case kMrs: {
      for (unsigned i = 0; i < kBanks; ++i) {
        if (banks_[i].open)
          fail("MODE REGISTER SET with bank " + std::to_string(i) + " open");
        need(banks_[i].precharged, "tRP", banks_[i].pre_time, timing_.trp);
      }
      need(any_ref_, "tRFC", last_ref_, timing_.trfc);
      if (pins.ba != 0)
        fail("MODE REGISTER SET with bank address " + std::to_string(pins.ba) + ", the mode register needs 0");
      const unsigned bl = pins.a & 7;
      const unsigned cl = pins.a >> 4 & 7;
      if (bl > 3)
        fail("burst length code " + std::to_string(bl) + " not supported");
      if (cl != 2 && cl != 3)
        fail("CAS latency " + std::to_string(cl) + " not supported");
      if (pins.a >> 7 & 3)
        fail("operating mode bits A8:A7 must be zero");
      burst_length_ = 1u << bl;
      interleaved_ = pins.a >> 3 & 1;
      cas_latency_ = cl;
      single_write_ = pins.a >> 9 & 1;
      last_mrs_edge_ = edge_;
      any_mrs_ = true;
      if (init_ == Init::kRefreshed)
        init_ = Init::kReady;
      break;
    }

    case kBst: {
      if (burst_.active)
        burst_.active = false;
      end_read(edge_ + cas_latency_ - 1, 0xF);
      break;
    }
  }
}

// --------------------------------------------------------------------------
// Refresh
// --------------------------------------------------------------------------
void SdramModel::refresh_row() {
  uint64_t& last = row_refreshed_[refresh_counter_];
  if (now_ - last > refresh_window_)
    fail("row " + std::to_string(refresh_counter_) + " refreshed after " + ns(now_ - last) + ", window " +
         ns(refresh_window_));
  last = now_;
  refresh_counter_ = (refresh_counter_ + 1) % refresh_rows_;
}

void SdramModel::finish(uint64_t time_ps) {
  now_ = time_ps;
  if (init_ != Init::kReady) {
    fail("run ended before initialization completed");
    return;
  }
  for (unsigned row = 0; row < refresh_rows_; ++row)
    if (now_ - row_refreshed_[row] > refresh_window_)
      fail("row " + std::to_string(row) + " not refreshed for " + ns(now_ - row_refreshed_[row]) + ", window " +
           ns(refresh_window_));
  for (unsigned b = 0; b < kBanks; ++b)
    if (banks_[b].open && now_ - banks_[b].act_time > timing_.tras_max)
      fail("tRAS max exceeded on bank " + std::to_string(b));
}

}  // namespace alz
