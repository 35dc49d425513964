// ============================================================================
// checks.h    Test failure reporting and planted harness faults
// ============================================================================
#pragma once

#include <cstdint>
#include <string>

namespace tbtop {

// ----------------------------------------------------------------------------
// Failures of the running test
// ----------------------------------------------------------------------------
struct Checks {
  std::string test;
  unsigned    failures = 0;
  uint64_t    checks = 0;
  uint64_t    now_ps = 0;

  void fail(const char* file, int line, const char* format, ...) __attribute__((format(printf, 4, 5)));
};

Checks& checks();

#define EXPECT(cond, ...) \
  ((++tbtop::checks().checks, (cond)) ? true : (tbtop::checks().fail(__FILE__, __LINE__, __VA_ARGS__), false))

// ----------------------------------------------------------------------------
// Faults planted in the harness to show that each check can fail
// ----------------------------------------------------------------------------
struct Planted {
  bool expected_pair = false;   // one expected pair altered
  bool result_word   = false;   // one received result word altered
  bool duplicate     = false;   // one received result repeated under a new index
  bool drop_result   = false;   // one received result thrown away
  bool bus_word      = false;   // one card word flipped on the bridge bus
  bool error_code    = false;   // one expected error code altered
  bool counter       = false;   // one expected pass counter altered
  bool replay_word   = false;   // one replayed result word altered
  bool stale_result  = false;   // a result of the aborted pass taken into the next one
  bool late_start    = false;   // PASS_START sent 20 us after ABORT is answered
  bool abort_state   = false;   // the expected stop report after ABORT altered
  bool pass_count    = false;   // the expected pass count altered
  bool skip_wait     = false;   // STATUS sent before RESET_N has risen again
  bool early_answer  = false;   // a wrong answer to a command lost in a bridge reset
  bool no_lock_loss  = false;   // a PLL is never made to lose lock
  bool late_commands = false;   // the commands across a core reset sent after it
  bool core_report   = false;   // the expected pass count after a core reset altered
  bool frame_answer  = false;   // the expected answer to an aborted chunk write altered
  bool burst_order   = false;   // an IN_RESET answer added after the first frame taken
  bool freeze_state  = false;   // the expected stop reason after a PLL B loss altered
  bool flag_lost     = false;   // the chunk write abort flag dropped from a stop report
  bool flag_kept     = false;   // the flag expected to stay set after it was shown
  bool stray_word    = false;   // one card word outside any frame reaches the host in a core reset
  bool short_in_reset = false;  // the IN_RESET limit after ABORT halved
  bool short_busy    = false;   // the BUSY limit after ABORT halved
  bool offer_missing = false;   // no transfer is seen offered in the first cycle after a reset
  bool first_cycle_taken = false;  // a transfer offered in the first cycle after a reset is seen taken
  bool hold_refused  = false;   // a FIFO end is seen refusing a transfer in the first cycle after its hold
  bool late_loss     = false;   // PLL A is made to lose lock after the pass has ended
  bool sweep_miss    = false;   // the SDRAM reset sweep steps by 40 ns again
  bool lane_moved    = false;   // lane 0 of the second stop report of a freeze one base on
};

Planted& planted();

}  // namespace tbtop
