// ============================================================================
// tb_scenarios.cpp    Dispatcher protocol scenarios at the unit's ports
// ============================================================================
#include <algorithm>
#include <array>
#include <cstdarg>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <functional>
#include <iterator>
#include <map>
#include <memory>
#include <set>
#include <string>
#include <tuple>
#include <vector>

#include "Valz_dispatch.h"
#include "verilated.h"
#include "tb_bits.hpp"

namespace {

constexpr int kLanes = 2;
constexpr int kSlots = 32;
constexpr int kUnits = 16;
constexpr int kEntries = 9216;
constexpr uint32_t kEmpty = 255;

int failures = 0;
std::string current;

void fail(const char* format, ...) __attribute__((format(printf, 1, 2)));

void fail(const char* format, ...) {
    ++failures;
    std::printf("FAIL %s: ", current.c_str());
    va_list args;
    va_start(args, format);
    std::vprintf(format, args);
    va_end(args);
    std::printf("\n");
}

// ----------------------------------------------------------------------------
// Scenario description
// ----------------------------------------------------------------------------
struct Slot {
    uint32_t base = 0, length = 256, query_lo = 0, query_hi = 1023;
};

struct Seed {
    uint32_t lane, slot, position, query;
    uint32_t release;
    uint64_t not_before = 0;   // pass cycle before which it is not offered
};

struct Outcome {
    uint32_t q_start = 0, q_end = 0, score = 0;
    uint64_t duration = 30;               // cycles from the issue
    uint64_t complete_at = 0;             // pass cycle of the completion, if set
    std::vector<std::pair<uint64_t, uint32_t>> progress;   // cycles from the issue, right end
    bool held = false;                    // completion presented by the scenario
};

using SeedKey = std::tuple<uint32_t, uint32_t, uint32_t>;   // lane, p, q
using Hsp = std::tuple<uint32_t, uint32_t, uint32_t, uint32_t, uint32_t>;

struct Setup {
    std::array<Slot, kSlots> slots;
    std::vector<Seed> seeds;
    std::map<SeedKey, Outcome> outcomes;
    uint32_t window = 100;
};

SeedKey key_of(const Seed& seed) { return {seed.lane, seed.position, seed.query}; }

void add_seed(Setup& setup, uint32_t lane, uint32_t slot, int64_t diagonal, uint32_t query, uint32_t delay,
              uint64_t not_before = 0) {
    uint32_t position = uint32_t(diagonal + query);
    setup.seeds.push_back({lane, slot, position, query, position + delay, not_before});
}

// Queue order as listed, for seeds whose release positions do not matter
void in_order(Setup& setup) {
    for (size_t i = 0; i < setup.seeds.size(); i++) setup.seeds[i].release = uint32_t(i);
}

void set_outcome(Setup& setup, uint32_t lane, int64_t diagonal, uint32_t query, const Outcome& outcome) {
    setup.outcomes[{lane, uint32_t(diagonal + query), query}] = outcome;
}

// ----------------------------------------------------------------------------
// Reference: each lane in queue order, every extension finishing at once
// ----------------------------------------------------------------------------
struct Expected {
    std::multiset<SeedKey> extended;
    std::set<SeedKey> dropped;
    std::multiset<Hsp> hsps;
};

using Interval = std::pair<uint32_t, uint32_t>;

Expected reference(const Setup& setup) {
    Expected expected;
    std::vector<Seed> order = setup.seeds;
    std::stable_sort(order.begin(), order.end(), [](const Seed& a, const Seed& b) {
        return std::tie(a.lane, a.release, a.slot, a.position) < std::tie(b.lane, b.release, b.slot, b.position);
    });
    std::map<std::pair<uint32_t, int64_t>, Interval> cover;
    for (const Seed& seed : order) {
        int64_t diagonal = int64_t(seed.position) - int64_t(seed.query);
        auto entry = cover.find({seed.lane, diagonal});
        bool known = entry != cover.end();
        if (known && entry->second.first <= seed.query && seed.query + 10 <= entry->second.second) {
            expected.dropped.insert(key_of(seed));
            continue;
        }
        expected.extended.insert(key_of(seed));
        const Outcome& result = setup.outcomes.at(key_of(seed));
        uint32_t db_start = seed.position - (seed.query - result.q_start);
        expected.hsps.insert({seed.lane, db_start, result.q_start, result.q_end - result.q_start + 1, result.score});
        uint32_t live = seed.query + 1 > setup.window ? seed.query + 1 - setup.window : 0;
        Interval next = {result.q_start, result.q_end};
        if (known && entry->second.second >= live)
            next = {std::min(std::max(entry->second.first, live), result.q_start),
                    std::max(entry->second.second, result.q_end)};
        cover[{seed.lane, diagonal}] = next;
    }
    return expected;
}

// ----------------------------------------------------------------------------
// Bench
// ----------------------------------------------------------------------------
struct Issue {
    uint64_t cycle;
    uint32_t unit, epoch, lane, position, query;
};

struct Report {
    uint64_t due;
    uint32_t unit, epoch;
    bool done;
    uint32_t q_start, q_end, score;
};

class Bench {
 public:
    Bench() : dut_(new Valz_dispatch) { reset(); }

    uint64_t cycle() const { return cycle_; }
    uint64_t pass_cycle() const { return cycle_ - pass_begin_; }
    Valz_dispatch& dut() { return *dut_; }

    uint32_t early(int lane) const { return uint32_t(dut_->early_drops >> (32 * lane)); }
    uint32_t dropped(int lane) const { return uint32_t(dut_->dropped >> (32 * lane)); }

    const std::vector<Issue>& issues() const { return issues_; }
    const std::multiset<Hsp>& hsps() const { return hsps_; }
    bool in_flight(const SeedKey& key) const {
        for (const Unit& unit : units_)
            if (unit.active && unit.key == key) return true;
        return false;
    }

    // Issue readiness, for a busy pool or an ext reset
    bool issue_open = true;

    void reset() {
        dut_->rst = 1;
        dut_->start = 0;
        dut_->ext_reset = 0;
        dut_->seed_valid = 0;
        dut_->issue_ready = 0;
        dut_->report_valid = 0;
        dut_->hsp_ready = 1;
        dut_->next_write = 0;
        dut_->prior_write = 0;
        dut_->slot_cfg_write = 0;
        for (int i = 0; i < 4; i++) tick();
        dut_->rst = 0;
        tick();
    }

    void begin(const Setup& setup) {
        setup_ = &setup;
        load_slots(setup);
        dut_->window = setup.window;
        dut_->start = 1;
        tick();
        dut_->start = 0;
        while (dut_->clearing) tick();
        for (int lane = 0; lane < kLanes; lane++) feed_[lane].clear();
        for (const Seed& seed : setup.seeds) feed_[seed.lane].push_back(seed);
        for (int lane = 0; lane < kLanes; lane++)
            std::stable_sort(feed_[lane].begin(), feed_[lane].end(), [](const Seed& a, const Seed& b) {
                return std::tie(a.release, a.slot, a.position) < std::tie(b.release, b.slot, b.position);
            });
        issues_.clear();
        hsps_.clear();
        reports_.clear();
        unexpected_.clear();
        for (Unit& unit : units_) unit = Unit{};
        pass_begin_ = cycle_;
    }

    // The ext domain resets for a number of cycles: the units go idle and
    // their pending reports are lost
    void ext_reset(uint32_t cycles) {
        for (Unit& unit : units_) unit.active = false;
        reports_.clear();
        dut_->ext_reset = 1;
        for (uint32_t i = 0; i < cycles; i++) step();
        dut_->ext_reset = 0;
    }

    // A report presented as soon as the dispatcher takes one
    void present(const Report& report) { reports_.push_back(report); }

    // Completion of an active unit held by its outcome
    bool release_held(const SeedKey& key) {
        for (uint32_t u = 0; u < kUnits; u++) {
            Unit& unit = units_[u];
            if (!unit.active || unit.key != key) continue;
            const Outcome& result = setup_->outcomes.at(key);
            present({cycle_, u, unit.epoch, true, result.q_start, result.q_end, result.score});
            unit.active = false;
            return true;
        }
        return false;
    }

    bool fed() const { return feed_[0].empty() && feed_[1].empty(); }
    bool quiet() const {
        return fed() && reports_.empty() && std::none_of(units_.begin(), units_.end(), [](const Unit& u) {
                   return u.active;
               });
    }

    void step() {
        drive();
        tick();
        update();
    }

    bool run_until(const std::function<bool()>& done, uint64_t limit) {
        for (uint64_t i = 0; i < limit; i++) {
            if (done()) return true;
            step();
        }
        return done();
    }

    // Runs the pass out: every seed fed, every unit done, the dispatcher idle
    bool finish(uint64_t limit = 200000) {
        uint64_t calm = 0;
        bool ok = run_until([&] { return quiet() && dut_->idle && ++calm > 20; }, limit);
        if (!ok) fail("not idle %llu cycles into the pass, %zu and %zu seeds not fed", (unsigned long long)pass_cycle(),
                      feed_[0].size(), feed_[1].size());
        return ok;
    }

 private:
    struct Unit {
        bool active = false;
        SeedKey key;
        uint32_t epoch = 0;
        uint64_t issued = 0;
        size_t progress = 0;
    };

    const Outcome* outcome_of(const SeedKey& key) const {
        auto found = setup_->outcomes.find(key);
        if (found != setup_->outcomes.end()) return &found->second;
        auto extra = unexpected_.find(key);
        return extra != unexpected_.end() ? &extra->second : nullptr;
    }

    static Outcome span_of(uint32_t q_start, uint32_t q_end) {
        Outcome outcome;
        outcome.q_start = q_start;
        outcome.q_end = q_end;
        outcome.score = q_end - q_start + 1;
        return outcome;
    }

    void tick() {
        dut_->clk = 0;
        dut_->eval();
        sample();
        dut_->clk = 1;
        dut_->eval();
        cycle_++;
    }

    void load_slots(const Setup& setup) {
        for (uint32_t s = 0; s < kSlots; s++) {
            const Slot& slot = setup.slots[s];
            uint64_t word = 0;
            tb::set_bits(word, 35, 13, slot.base);
            tb::set_bits(word, 26, 9, slot.length);
            tb::set_bits(word, 13, 13, slot.query_lo);
            tb::set_bits(word, 0, 13, slot.query_hi);
            dut_->slot_cfg_write = 1;
            dut_->slot_cfg_slot = s;
            dut_->slot_cfg_data = word;
            tick();
        }
        dut_->slot_cfg_write = 0;
        for (uint32_t s = 0; s < kSlots; s++)
            for (uint32_t i = 0; i < 256; i++) {
                dut_->next_write = 1;
                dut_->next_slot = s;
                dut_->next_position = i;
                dut_->next_entry = kEmpty;
                tick();
            }
        dut_->next_write = 0;
    }

    void drive() {
        uint8_t valid = 0;
        for (int lane = 0; lane < kLanes; lane++) {
            if (feed_[lane].empty() || pass_cycle() < feed_[lane].front().not_before) continue;
            const Seed& seed = feed_[lane].front();
            uint32_t* words = dut_->seed.data();
            tb::set_bits(words, 43 * lane + 40, 3, 0);
            tb::set_bits(words, 43 * lane + 13, 27, seed.position);
            tb::set_bits(words, 43 * lane + 8, 5, seed.slot);
            tb::set_bits(words, 43 * lane, 8, seed.query - setup_->slots[seed.slot].base);
            valid |= uint8_t(1u << lane);
        }
        dut_->seed_valid = valid;
        dut_->issue_ready = issue_open && !dut_->ext_reset;
        dut_->hsp_ready = 1;

        // Units publish their right ends, then complete
        for (uint32_t u = 0; u < kUnits; u++) {
            Unit& unit = units_[u];
            if (!unit.active) continue;
            const Outcome& result = *outcome_of(unit.key);
            while (unit.progress < result.progress.size()
                   && cycle_ >= unit.issued + result.progress[unit.progress].first) {
                reports_.push_back({cycle_, u, unit.epoch, false, 0, result.progress[unit.progress].second, 0});
                unit.progress++;
            }
            uint64_t due = result.complete_at ? pass_begin_ + result.complete_at : unit.issued + result.duration;
            if (!result.held && cycle_ >= due) {
                reports_.push_back({cycle_, u, unit.epoch, true, result.q_start, result.q_end, result.score});
                unit.active = false;
            }
        }
        dut_->report_valid = 0;
        if (!reports_.empty() && !dut_->ext_reset) {
            const Report& r = reports_.front();
            uint64_t word = 0;
            tb::set_bits(word, 47, 4, r.unit);
            tb::set_bits(word, 45, 2, r.epoch);
            tb::set_bits(word, 44, 1, r.done);
            tb::set_bits(word, 43, 1, 0);
            tb::set_bits(word, 30, 13, r.q_start);
            tb::set_bits(word, 17, 13, r.q_end);
            tb::set_bits(word, 0, 17, r.score);
            dut_->report = word;
            dut_->report_valid = 1;
        }
    }

    void sample() {
        for (int lane = 0; lane < kLanes; lane++)
            seed_fire_[lane] = ((dut_->seed_valid >> lane) & 1) && ((dut_->seed_ready >> lane) & 1);
        issue_fire_ = dut_->issue_valid && dut_->issue_ready;
        report_fire_ = dut_->report_valid && dut_->report_ready;
        hsp_fire_ = dut_->hsp_valid && dut_->hsp_ready;
        if (issue_fire_) issue_word_ = {dut_->issue[0], dut_->issue[1], dut_->issue[2]};
        if (hsp_fire_) hsp_word_ = {dut_->hsp[0], dut_->hsp[1], dut_->hsp[2]};
    }

    void update() {
        for (int lane = 0; lane < kLanes; lane++)
            if (seed_fire_[lane]) feed_[lane].pop_front();
        if (report_fire_) reports_.pop_front();
        if (issue_fire_) {
            const uint32_t* words = issue_word_.data();
            Issue issue{cycle_, uint32_t(tb::get_bits(words, 69, 4)), uint32_t(tb::get_bits(words, 67, 2)),
                        uint32_t(tb::get_bits(words, 66, 1)), uint32_t(tb::get_bits(words, 39, 27)),
                        uint32_t(tb::get_bits(words, 26, 13))};
            issues_.push_back(issue);
            Unit& unit = units_[issue.unit];
            if (unit.active)
                fail("cycle %llu: unit %u issued while busy", (unsigned long long)cycle_, issue.unit);
            // An extension the scenario does not expect covers its seed word
            SeedKey key{issue.lane, issue.position, issue.query};
            if (!outcome_of(key)) {
                fail("issue of lane %u p %u q %u, which has no outcome", issue.lane, issue.position, issue.query);
                unexpected_[key] = span_of(issue.query, issue.query + 10);
            }
            unit = Unit{true, key, issue.epoch, cycle_, 0};
        }
        if (hsp_fire_) {
            const uint32_t* words = hsp_word_.data();
            hsps_.insert({uint32_t(tb::get_bits(words, 71, 1)), uint32_t(tb::get_bits(words, 44, 27)),
                          uint32_t(tb::get_bits(words, 31, 13)), uint32_t(tb::get_bits(words, 17, 14)),
                          uint32_t(tb::get_bits(words, 0, 17))});
        }
    }

    std::unique_ptr<Valz_dispatch> dut_;
    const Setup* setup_ = nullptr;
    uint64_t cycle_ = 0;
    uint64_t pass_begin_ = 0;
    std::array<std::deque<Seed>, kLanes> feed_;
    std::array<Unit, kUnits> units_{};
    std::deque<Report> reports_;
    std::vector<Issue> issues_;
    std::multiset<Hsp> hsps_;
    std::map<SeedKey, Outcome> unexpected_;

    std::array<bool, kLanes> seed_fire_{};
    bool issue_fire_ = false, report_fire_ = false, hsp_fire_ = false;
    std::array<uint32_t, 3> issue_word_{}, hsp_word_{};
};

// ----------------------------------------------------------------------------
// Checks
// ----------------------------------------------------------------------------
void show_seed(const char* kind, const SeedKey& key) {
    std::printf("  %s lane %u p %u q %u\n", kind, std::get<0>(key), std::get<1>(key), std::get<2>(key));
}

// Extensions and HSPs against the reference, and the seeds named in the scenario
bool compare(const Bench& bench, const Setup& setup, const char* what, bool reissues_allowed = false) {
    Expected expected = reference(setup);
    std::multiset<SeedKey> extended;
    for (const Issue& issue : bench.issues()) extended.insert({issue.lane, issue.position, issue.query});
    if (reissues_allowed) {
        std::set<SeedKey> once(extended.begin(), extended.end());
        extended = std::multiset<SeedKey>(once.begin(), once.end());
    }
    bool ok = true;
    std::vector<SeedKey> missing, extra;
    std::set_difference(expected.extended.begin(), expected.extended.end(), extended.begin(), extended.end(),
                        std::back_inserter(missing));
    std::set_difference(extended.begin(), extended.end(), expected.extended.begin(), expected.extended.end(),
                        std::back_inserter(extra));
    for (const SeedKey& key : missing) show_seed("not extended", key);
    for (const SeedKey& key : extra) show_seed("extended, reference drops it", key);
    if (!missing.empty() || !extra.empty()) {
        fail("%s: %zu extensions missing, %zu extra", what, missing.size(), extra.size());
        ok = false;
    }
    std::vector<Hsp> lost, added;
    std::set_difference(expected.hsps.begin(), expected.hsps.end(), bench.hsps().begin(), bench.hsps().end(),
                        std::back_inserter(lost));
    std::set_difference(bench.hsps().begin(), bench.hsps().end(), expected.hsps.begin(), expected.hsps.end(),
                        std::back_inserter(added));
    for (const Hsp& h : added)
        std::printf("  extra HSP lane %u ds %u qs %u length %u score %u\n", std::get<0>(h), std::get<1>(h),
                    std::get<2>(h), std::get<3>(h), std::get<4>(h));
    for (const Hsp& h : lost)
        std::printf("  missing HSP lane %u ds %u qs %u length %u score %u\n", std::get<0>(h), std::get<1>(h),
                    std::get<2>(h), std::get<3>(h), std::get<4>(h));
    if (!lost.empty() || !added.empty()) {
        fail("%s: %zu HSPs missing, %zu extra", what, lost.size(), added.size());
        ok = false;
    }
    return ok;
}

bool issued_before(const Bench& bench, const SeedKey& key, uint64_t cycle) {
    for (const Issue& issue : bench.issues())
        if (SeedKey{issue.lane, issue.position, issue.query} == key && issue.cycle < cycle) return true;
    return false;
}

// ----------------------------------------------------------------------------
// Scenarios
// ----------------------------------------------------------------------------
Outcome span(uint32_t q_start, uint32_t q_end, uint64_t duration = 30) {
    Outcome outcome;
    outcome.q_start = q_start;
    outcome.q_end = q_end;
    outcome.score = q_end - q_start + 1;
    outcome.duration = duration;
    return outcome;
}

// A pass writes coverage on the entry that diagonal -61 shares, then the next
// pass extends a seed on -61, whose tag must differ from that of a cleared
// entry, and drops a second seed inside its HSP
void negative_diagonal_tag(Bench& bench) {
    Setup first;
    first.slots[0] = {100, 256, 0, 1023};
    add_seed(first, 0, 0, kEntries - 61, 101, 0);
    set_outcome(first, 0, kEntries - 61, 101, span(95, 130));
    bench.begin(first);
    bench.finish();
    compare(bench, first, "pass on diagonal 9,155");

    Setup second;
    second.slots[0] = {100, 256, 0, 1023};
    add_seed(second, 0, 0, -61, 101, 0);
    add_seed(second, 0, 0, -61, 110, 91, 400);
    set_outcome(second, 0, -61, 101, span(95, 130));
    bench.begin(second);
    bench.finish();
    compare(bench, second, "pass on diagonal -61");
    if (!issued_before(bench, {0, 40, 101}, ~0ull)) fail("seed on diagonal -61 at q 101 dropped on a cleared entry");
    if (issued_before(bench, {0, 49, 110}, ~0ull)) fail("seed on diagonal -61 at q 110, inside the HSP, extended");
    if (bench.dropped(0) != 1) fail("%u seeds dropped on diagonal -61, expected 1", bench.dropped(0));
}

// A long extension on d completes after d + 9,216 has written the shared
// entry. Its write is skipped, its waiting seeds are resolved against its own
// in-flight entry, and later seeds of d + 9,216 still find their coverage.
void late_completion_newer_owner(Bench& bench) {
    Setup setup;
    setup.slots[0] = {0, 256, 0, 1023};
    setup.slots[1] = {256, 256, 0, 1023};
    const int64_t d = 5000, newer = d + kEntries;
    add_seed(setup, 0, 0, d, 100, 0);             // long extension
    add_seed(setup, 0, 0, d, 50, 70);             // waits, inside its HSP
    add_seed(setup, 0, 0, d, 200, 30);            // waits, beyond its HSP
    add_seed(setup, 0, 1, newer, 300, 0);         // short, completes first
    add_seed(setup, 0, 1, newer, 305, 9, 7000);   // inside that coverage
    add_seed(setup, 0, 1, newer, 384, 0, 7000);
    set_outcome(setup, 0, d, 100, span(40, 160, 6000));
    set_outcome(setup, 0, d, 200, span(190, 260, 100));
    set_outcome(setup, 0, newer, 300, span(290, 400, 30));
    bench.begin(setup);
    bench.finish();
    compare(bench, setup, "newer owner");
    if (issued_before(bench, {0, uint32_t(newer + 305), 305}, ~0ull) ||
        issued_before(bench, {0, uint32_t(newer + 384), 384}, ~0ull))
        fail("a seed inside the coverage of d + 9,216 was extended after the late completion on d");
    if (issued_before(bench, {0, uint32_t(d + 50), 50}, ~0ull))
        fail("the waiting seed inside the in-flight HSP of d was extended");
}

// A completion write meets seeds in the read and decide stages. The seed
// lies inside the HSP but below the extending seed's word, so only the
// written coverage can drop it.
void write_forward_stalled_seed(Bench& bench) {
    const int64_t d = 1000;
    const uint64_t complete_at = 400;
    unsigned variants = 0;

    // Seed on d offered from 40 cycles before to 20 after the completion
    for (int offset = -40; offset <= 20; offset++) {
        Setup setup;
        add_seed(setup, 0, 0, d, 100, 0);
        add_seed(setup, 0, 0, d, 60, 99, complete_at + offset);
        Outcome x = span(50, 150);
        x.complete_at = complete_at;
        set_outcome(setup, 0, d, 100, x);
        bench.begin(setup);
        bench.finish();
        current = std::string("write_forward_stalled_seed read offset ") + std::to_string(offset);
        compare(bench, setup, "seed offered near the completion write");
        variants++;
    }

    // Every unit busy: a seed on another diagonal stalls the decide stage with
    // the seed on d behind it while the completion on d is written
    for (int lead = 1; lead <= 40; lead++) {
        Setup setup;
        for (uint32_t f = 0; f < kUnits - 1; f++) {
            int64_t far = 200000 + 3000 * f;
            add_seed(setup, 0, 0, far, 100, 0);
            Outcome filler = span(90, 120);
            filler.complete_at = complete_at + 600;
            set_outcome(setup, 0, far, 100, filler);
        }
        add_seed(setup, 0, 0, d, 100, 0);
        Outcome x = span(50, 150);
        x.complete_at = complete_at;
        set_outcome(setup, 0, d, 100, x);
        const int64_t other = 400000;
        add_seed(setup, 0, 0, other, 100, 0, complete_at - lead);
        set_outcome(setup, 0, other, 100, span(100, 110));
        add_seed(setup, 0, 0, d, 60, 99, complete_at - lead);
        in_order(setup);
        bench.begin(setup);
        bench.finish();
        current = std::string("write_forward_stalled_seed decide lead ") + std::to_string(lead);
        compare(bench, setup, "seed held behind a stalled decision");
        variants++;
    }

    // Completions on d + 9,216 and then on d back to back: the older one
    // must not overwrite the newer coverage
    for (int gap = 0; gap <= 3; gap++) {
        Setup setup;
        setup.slots[1] = {256, 256, 0, 1023};
        const int64_t newer = d + kEntries;
        add_seed(setup, 0, 0, d, 100, 0);
        add_seed(setup, 0, 1, newer, 300, 0);
        add_seed(setup, 0, 1, newer, 350, 0, complete_at + 200);
        Outcome x = span(50, 150);
        x.complete_at = complete_at + gap;
        Outcome z = span(290, 400);
        z.complete_at = complete_at;
        set_outcome(setup, 0, d, 100, x);
        set_outcome(setup, 0, newer, 300, z);
        bench.begin(setup);
        bench.finish();
        current = std::string("write_forward_stalled_seed back to back gap ") + std::to_string(gap);
        compare(bench, setup, "completions on d + 9,216 and d back to back");
        variants++;
    }
    current = "write_forward_stalled_seed";
    std::printf("  %u timing variants\n", variants);
}

// Two extensions in flight, the completion of one held in the crossing while
// the ext domain resets. The old-epoch completion comes after its unit has
// been sent again and must be dropped.
void ext_reset_stale_completion(Bench& bench) {
    Setup setup;
    const int64_t a = 2000, b = 3000;
    add_seed(setup, 0, 0, a, 100, 0);
    add_seed(setup, 0, 0, b, 100, 0);
    add_seed(setup, 0, 0, a, 60, 60, 150);      // waits, inside the HSP of a
    add_seed(setup, 0, 0, a, 110, 15, 150);     // inside the published end
    Outcome first = span(50, 150);
    first.held = true;
    first.progress = {{20, 140}};
    set_outcome(setup, 0, a, 100, first);
    Outcome second = span(90, 130, 400);
    set_outcome(setup, 0, b, 100, second);
    bench.begin(setup);

    SeedKey key_a{0, uint32_t(a + 100), 100};
    bool up = bench.run_until([&] { return bench.issues().size() >= 2 && bench.pass_cycle() > 300; }, 5000);
    if (!up || !bench.in_flight(key_a)) {
        fail("the two extensions were not in flight");
        return;
    }
    uint32_t old_epoch = bench.issues().front().epoch;
    uint32_t unit_a = 0;
    for (const Issue& issue : bench.issues())
        if (SeedKey{issue.lane, issue.position, issue.query} == key_a) unit_a = issue.unit;
    size_t before = bench.issues().size();

    bench.ext_reset(12);
    bool sent = bench.run_until(
        [&] {
            for (size_t i = before; i < bench.issues().size(); i++)
                if (bench.issues()[i].unit == unit_a) return true;
            return false;
        },
        2000);
    if (!sent) {
        fail("unit %u not sent again after the ext reset", unit_a);
        return;
    }

    // The stale report carries a score no completion gives, so that taking it
    // shows in the HSPs
    bench.present({bench.cycle(), unit_a, old_epoch, true, 50, 150, 7777});
    bench.run_until([] { return false; }, 200);
    bench.release_held(key_a);
    bench.finish();

    std::map<SeedKey, std::vector<uint32_t>> epochs;
    for (const Issue& issue : bench.issues()) epochs[{issue.lane, issue.position, issue.query}].push_back(issue.epoch);
    for (const auto& entry : epochs) {
        const std::vector<uint32_t>& e = entry.second;
        if (std::get<2>(entry.first) == 100 && (e.size() != 2 || e[0] == e[1]))
            fail("seed p %u issued %zu times, expected once before and once after the ext reset",
                 std::get<1>(entry.first), e.size());
    }
    compare(bench, setup, "ext reset with a stale completion", true);
    if (bench.early(0) < 1) fail("no early drop after the ext reset (%u)", bench.early(0));
}

// Diagonals a table size apart at the closest distance that seeds allow.
// The last seed on d must be processed before any seed on d + 9,216, and a
// seed on d + 8,192, which a smaller table would alias, must not disturb it.
void diagonal_alias_boundary(Bench& bench) {
    Setup setup;
    setup.window = 255;
    setup.slots[0] = {7936, 256, 7680, 8191};
    setup.slots[1] = {0, 256, 0, 255};
    const int64_t d = 11819;
    add_seed(setup, 0, 0, d, 8100, 0);
    set_outcome(setup, 0, d, 8100, span(8000, 8191));
    add_seed(setup, 0, 1, d + 8192, 5, 0);
    set_outcome(setup, 0, d + 8192, 5, span(0, 100));
    add_seed(setup, 0, 0, d, 8170, 254, 300);   // last release on d, inside its HSP
    add_seed(setup, 0, 1, d + kEntries, 0, 0, 300);
    set_outcome(setup, 0, d + kEntries, 0, span(0, 120));
    add_seed(setup, 0, 1, d + kEntries, 40, 10, 600);
    bench.begin(setup);
    bench.finish();
    compare(bench, setup, "diagonals 8,192 and 9,216 apart");
    if (issued_before(bench, {0, uint32_t(d + 8170), 8170}, ~0ull))
        fail("the last seed on d, inside its coverage, was extended");
}

// A seed inside the published right end is dropped at once, ahead of an
// older seed of its diagonal that waits for the completion
void early_drop_overtakes(Bench& bench) {
    Setup setup;
    const int64_t d = 1000;
    add_seed(setup, 0, 0, d, 100, 0);
    add_seed(setup, 0, 0, d, 95, 25, 200);     // waits
    add_seed(setup, 0, 0, d, 110, 15, 200);    // inside the published end
    Outcome x = span(98, 150);
    x.progress = {{20, 130}};
    x.complete_at = 1500;
    set_outcome(setup, 0, d, 100, x);
    set_outcome(setup, 0, d, 95, span(90, 140));
    bench.begin(setup);

    bench.run_until([&] { return bench.pass_cycle() >= 1400; }, 5000);
    SeedKey waiting{0, uint32_t(d + 95), 95}, later{0, uint32_t(d + 110), 110};
    if (bench.early(0) != 1 || bench.dropped(0) != 1)
        fail("before the completion: %u early drops and %u drops, expected 1 and 1", bench.early(0),
             bench.dropped(0));
    if (issued_before(bench, waiting, bench.cycle()) || issued_before(bench, later, bench.cycle()))
        fail("a seed of the diagonal was extended while the extension ran");
    bench.finish();
    compare(bench, setup, "early drop ahead of a waiting seed");
    if (!issued_before(bench, waiting, ~0ull)) fail("the waiting seed was not extended at the completion");
}

const std::map<std::string, std::function<void(Bench&)>>& scenarios() {
    static const std::map<std::string, std::function<void(Bench&)>> table = {
        {"negative_diagonal_tag", negative_diagonal_tag},
        {"late_completion_newer_owner", late_completion_newer_owner},
        {"write_forward_stalled_seed", write_forward_stalled_seed},
        {"ext_reset_stale_completion", ext_reset_stale_completion},
        {"diagonal_alias_boundary", diagonal_alias_boundary},
        {"early_drop_overtakes", early_drop_overtakes},
    };
    return table;
}

}  // namespace

int main(int argc, char** argv) {
    Verilated::commandArgs(argc, argv);
    std::vector<std::string> chosen;
    for (int i = 1; i < argc; i++) {
        std::string arg = argv[i];
        if (arg.rfind("--scenario=", 0) == 0) {
            chosen.push_back(arg.substr(11));
            if (!scenarios().count(chosen.back())) {
                std::printf("unknown scenario %s\n", chosen.back().c_str());
                return 2;
            }
        } else if (arg.rfind("+", 0) != 0) {
            std::printf("unknown option %s\n", arg.c_str());
            return 2;
        }
    }
    if (chosen.empty())
        for (const auto& entry : scenarios()) chosen.push_back(entry.first);

    int failed = 0;
    for (const std::string& name : chosen) {
        Bench bench;
        current = name;
        int before = failures;
        scenarios().at(name)(bench);
        bool ok = failures == before;
        failed += ok ? 0 : 1;
        std::printf("%s %s\n", ok ? "ok  " : "FAIL", name.c_str());
    }
    std::printf("%zu scenarios, %d failed\n", chosen.size(), failed);
    return failed ? 1 : 0;
}
