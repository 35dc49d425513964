// ============================================================================
// tb_ext_array.cpp    Random and directed extension array testbench
// ============================================================================
#include "Valz_ext_array.h"
#include "Valz_ext_array___024root.h"
#include "verilated.h"
#include "verilated_vcd_c.h"

#include "ext_reference.hpp"

#include <cstdio>
#include <cstdlib>
#include <deque>
#include <memory>
#include <random>
#include <string>
#include <vector>

namespace {

// ----------------------------------------------------------------------------
// Options
// ----------------------------------------------------------------------------
struct Options {
    uint32_t seed = 1;
    uint32_t extensions = 2000;
    bool resets = true;
    bool holds = true;
    bool corrupt = false;      // change fetched bases after 20 extensions, so the bench must fail
    bool directed = false;     // directed cases of the drop exception in place of a random case
    uint32_t max_latency = 160;
    long trace_from = -1;
    uint32_t reward = 0;       // nonzero values replace the drawn scores
    uint32_t penalty = 0;
    uint32_t xdrop = 0;
};

Options parse(int argc, char** argv) {
    Options options;
    for (int i = 1; i < argc; ++i) {
        std::string arg = argv[i];
        auto value = [&](const char* name) -> const char* {
            size_t length = std::char_traits<char>::length(name);
            return arg.compare(0, length, name) == 0 ? arg.c_str() + length : nullptr;
        };
        if (const char* v = value("+seed=")) options.seed = std::strtoul(v, nullptr, 0);
        else if (const char* v = value("+extensions=")) options.extensions = std::strtoul(v, nullptr, 0);
        else if (const char* v = value("+latency=")) options.max_latency = std::strtoul(v, nullptr, 0);
        else if (const char* v = value("+trace=")) options.trace_from = std::strtol(v, nullptr, 0);
        else if (const char* v = value("+reward=")) options.reward = std::strtoul(v, nullptr, 0);
        else if (const char* v = value("+penalty=")) options.penalty = std::strtoul(v, nullptr, 0);
        else if (const char* v = value("+xdrop=")) options.xdrop = std::strtoul(v, nullptr, 0);
        else if (arg == "+noresets") options.resets = false;
        else if (arg == "+noholds") options.holds = false;
        else if (arg == "+corrupt") options.corrupt = true;
        else if (arg == "+directed") options.directed = true;
    }
    return options;
}

// ----------------------------------------------------------------------------
// Packed fields
// ----------------------------------------------------------------------------
template <size_t N>
void put(VlWide<N>& wide, int low, int width, uint64_t value) {
    for (int b = 0; b < width; ++b) {
        int bit = low + b;
        uint32_t mask = 1u << (bit % 32);
        if ((value >> b) & 1) wide[bit / 32] |= mask;
        else wide[bit / 32] &= ~mask;
    }
}

uint64_t field(uint64_t value, int low, int width) { return (value >> low) & ((1ull << width) - 1); }

// ----------------------------------------------------------------------------
// Search case
// ----------------------------------------------------------------------------
struct Case {
    std::vector<uint8_t> chunk;
    std::vector<uint8_t> store = std::vector<uint8_t>(8192);
    ExtScores scores;
    std::vector<ExtSeed> seeds;
};

Case make_case(std::mt19937& rng, uint32_t count) {
    Case c;
    auto uniform = [&](uint32_t lo, uint32_t hi) { return std::uniform_int_distribution<uint32_t>(lo, hi)(rng); };

    uint32_t n = uniform(0, 9) == 0 ? uniform(11, 400) : uniform(3000, 60000);
    c.chunk.resize(n);
    for (auto& base : c.chunk) base = uniform(0, 3);
    for (auto& base : c.store) base = uniform(0, 3);

    switch (uniform(0, 3)) {
    case 0: c.scores = {1, 3, 20}; break;
    case 1: c.scores = {2, 3, 60}; break;
    case 2: c.scores = {uniform(1, 15), uniform(1, 15), uniform(1, 255)}; break;
    default: c.scores = {uniform(1, 15), uniform(1, 15), uniform(1, 12)}; break;
    }

    // Planted homologies, some against the chunk's ends
    struct Plant { uint32_t p, q, length; };
    std::vector<Plant> plants;
    std::vector<bool> used(n, false);
    for (int k = 0; k < 40; ++k) {
        uint32_t length = uniform(0, 4) == 0 ? uniform(2000, 7000) : uniform(11, 600);
        length = std::min<uint32_t>(length, std::max<uint32_t>(11, n / 6));
        length = std::min<uint32_t>(length, n);
        uint32_t q = uniform(0, 8192 - length);
        uint32_t p = uniform(0, n - length);
        if (k == 1) p = 0;
        if (k == 2) p = n - length;
        bool clear = true;
        for (uint32_t i = 0; i < length && clear; ++i) clear = !used[p + i];
        if (!clear) continue;
        uint32_t rate = uniform(0, 3) == 0 ? 0 : uniform(1, 100);
        for (uint32_t i = 0; i < length; ++i) {
            c.chunk[p + i] = uniform(0, 999) < rate ? uniform(0, 3) : c.store[q + i];
            used[p + i] = true;
        }
        plants.push_back({p, q, length});
    }

    for (uint32_t k = 0; k < count; ++k) {
        ExtSeed seed;
        if (uniform(0, 7) == 0 || n < 11) {
            seed.position = uniform(0, n > 11 ? n - 11 : 0);
            seed.query = uniform(0, 8192 - 11);
        } else {
            const Plant& plant = plants[uniform(0, plants.size() - 1)];
            uint32_t offset = plant.length <= 11 ? 0 : uniform(0, plant.length - 11);
            switch (uniform(0, 5)) {
            case 0: offset = 0; break;
            case 1: offset = plant.length >= 11 ? plant.length - 11 : 0; break;
            default: break;
            }
            // move along the plant to a word that still matches after mutation
            for (int tries = 0; tries < 64 && offset + 11 <= plant.length; ++tries, ++offset) {
                bool same = true;
                for (uint32_t i = 0; i < 11; ++i) same &= c.chunk[plant.p + offset + i] == c.store[plant.q + offset + i];
                if (same) break;
            }
            if (offset + 11 > plant.length) offset = plant.length >= 11 ? plant.length - 11 : 0;
            seed.position = plant.p + offset;
            seed.query = plant.q + offset;
        }
        switch (uniform(0, 6)) {
        case 0: seed.query_lo = 0; seed.query_hi = 8191; break;
        case 1: seed.query_lo = seed.query; seed.query_hi = seed.query + 10; break;
        case 2: seed.query_lo = seed.query - std::min<uint32_t>(seed.query, uniform(0, 40));
                seed.query_hi = std::min<uint32_t>(8191, seed.query + 10 + uniform(0, 40)); break;
        default: seed.query_lo = uniform(0, seed.query);
                 seed.query_hi = uniform(seed.query + 10, 8191); break;
        }
        // a few seeds outside their query or chunk, which must fault
        if (uniform(0, 99) == 0 && seed.query_lo > 0) seed.query = seed.query_lo - 1;
        if (uniform(0, 99) == 0) seed.position = n - uniform(1, 10);
        c.seeds.push_back(seed);
    }
    return c;
}

// ----------------------------------------------------------------------------
// Directed cases
// ----------------------------------------------------------------------------
// A match and then a mismatch in one right cycle, from a drop below R, leave
// the drop at P, which the cycle's single adder does not give. Each case
// places its right pairs (M match, x mismatch) after an exact seed word and
// ends them at QUERY_HI, with QUERY_LO at the seed so no left side is taken.
// The best right score of each case is worked out by hand from the step rule.
struct Directed {
    const char* name;
    ExtScores scores;
    std::string pairs;
    uint32_t right_best;
    uint32_t clamped_cycles;
};

const std::vector<Directed>& directed_cases() {
    static const std::vector<Directed> cases = {
        {"first cycle from drop 0",   {5, 2, 10},  "MxMM",                                13, 1},
        {"second cycle from drop 4",  {5, 2, 10},  "xxMxMMMMxxxxMxxxxx",                  19, 1},
        {"first cycle, R 15 P 1",     {15, 1, 20}, "MxMM",                                44, 1},
        {"second cycle, R 15 P 1",    {15, 1, 20}, "xMMxMM",                              58, 1},
        {"drop R - 1, R 15 P 1",      {15, 1, 20}, std::string(14, 'x') + "MxMM",         30, 1},
        {"first cycle, R 1 P 15",     {1, 15, 20}, "Mx" + std::string(17, 'M'),            3, 1},
        {"second cycle, R 1 P 15",    {1, 15, 20}, "MMMx" + std::string(21, 'M'),          9, 1},
    };
    return cases;
}

// Seed words at both query parities and at several offsets in a fetch block
// of 128 bases, two extensions of each
Case make_directed(std::mt19937& rng, const Directed& directed) {
    Case c;
    auto uniform = [&](uint32_t lo, uint32_t hi) { return std::uniform_int_distribution<uint32_t>(lo, hi)(rng); };

    c.chunk.resize(8192);
    for (auto& base : c.chunk) base = uniform(0, 3);
    for (auto& base : c.store) base = uniform(0, 3);
    c.scores = directed.scores;

    const uint32_t length = directed.pairs.size();
    const uint32_t shifts[8] = {0, 1, 5, 64, 100, 110, 116, 117};
    for (uint32_t k = 0; k < 8; ++k) {
        ExtSeed seed;
        seed.position = 128 * (2 + 7 * k) + shifts[k];
        seed.query = 200 + 900 * k + (k & 1);
        seed.query_lo = seed.query;
        seed.query_hi = seed.query + 10 + length;
        for (uint32_t i = 0; i <= 10 + length; ++i) {
            uint8_t base = c.store[seed.query + i];
            bool mismatch = i > 10 && directed.pairs[i - 11] == 'x';
            c.chunk[seed.position + i] = mismatch ? (base + 1) & 3 : base;
        }
        c.seeds.push_back(seed);
        c.seeds.push_back(seed);
    }
    return c;
}

// ----------------------------------------------------------------------------
// Bench
// ----------------------------------------------------------------------------
struct Fetch {
    uint32_t unit, epoch, block;
    uint64_t due;
};

struct Busy {
    bool busy = false;
    size_t seed = 0;
    uint32_t epoch = 0;
    uint32_t last_progress = 0;
    size_t progress_index = 0;
    uint64_t since = 0;
    uint32_t clamped_cycles = 0;
};

// Drop-loop registers of one unit, from the array's probe port
struct Probe {
    bool right;
    bool side_done;
    bool pair_valid;
    bool pair_two;
    bool pair_verify;
    bool match0;
    bool match1;
    uint32_t drop;
};

constexpr int PROBE_BITS = 15;

class Bench {
public:
    Bench(const Options& options, const Directed* directed = nullptr)
        : options_(options), directed_(directed), rng_(options.seed) {
        context_ = std::make_unique<VerilatedContext>();
        top_ = std::make_unique<Valz_ext_array>(context_.get());
        if (options_.trace_from >= 0) {
            context_->traceEverOn(true);
            trace_ = std::make_unique<VerilatedVcdC>();
            top_->trace(trace_.get(), 99);
            trace_->open("ext_trace.vcd");
        }
    }
    ~Bench() {
        if (trace_) trace_->close();
    }

    int run() {
        if (directed_) {
            case_ = make_directed(rng_, *directed_);
            std::printf("directed %s: pairs %s, ", directed_->name, directed_->pairs.c_str());
        } else {
            case_ = make_case(rng_, options_.extensions);
            if (options_.reward) case_.scores.reward = options_.reward;
            if (options_.penalty) case_.scores.penalty = options_.penalty;
            if (options_.xdrop) case_.scores.xdrop = options_.xdrop;
        }
        std::printf("seed %u: chunk %zu, R %u P %u X %u, %zu extensions\n", options_.seed, case_.chunk.size(),
                    case_.scores.reward, case_.scores.penalty, case_.scores.xdrop, case_.seeds.size());
        for (size_t k = 0; k < case_.seeds.size(); ++k) queue_.push_back(k);
        expected_.resize(case_.seeds.size());
        for (size_t k = 0; k < case_.seeds.size(); ++k)
            expected_[k] = extend_reference(case_.chunk, case_.store, case_.seeds[k], case_.scores);
        done_.assign(case_.seeds.size(), false);

        // A directed case that the reference does not score as planned would
        // not test the exception.
        if (directed_)
            for (size_t k = 0; k < case_.seeds.size(); ++k) {
                const ExtResult& want = expected_[k];
                if (want.fault || want.right_best != directed_->right_best ||
                    want.clamped_cycles != directed_->clamped_cycles) {
                    std::printf("  reference fault %d, right best %u, exception cycles %u\n", want.fault,
                                want.right_best, want.clamped_cycles);
                    error("directed case is not scored as planned", k);
                    return 1;
                }
                clamped_reference_ += want.clamped_cycles;
            }

        top_->reward = case_.scores.reward;
        top_->penalty = case_.scores.penalty;
        top_->xdrop = case_.scores.xdrop;
        top_->chunk_len = case_.chunk.size();
        top_->epoch = epoch_;
        top_->rst = 1;
        for (int i = 0; i < 5; ++i) step();
        top_->rst = 0;

        load_store();

        uint64_t limit = 4000ull * case_.seeds.size() + 200000;
        while (completed_ < case_.seeds.size() && errors_ == 0 && cycle_ < limit) {
            step();
            for (uint32_t u = 0; u < 16; ++u)
                if (units_[u].busy && cycle_ - units_[u].since == 200000)
                    std::printf("note: unit %u busy since cycle %llu\n", u, (unsigned long long)units_[u].since);
        }

        if (completed_ < case_.seeds.size() && errors_ == 0) {
            std::printf("ERROR: time-out with %zu of %zu extensions complete\n", completed_, case_.seeds.size());
            for (uint32_t u = 0; u < 16; ++u)
                if (units_[u].busy) {
                    const ExtSeed& s = case_.seeds[units_[u].seed];
                    std::printf("  unit %u still busy with seed %zu (p %u q %u lo %u hi %u)\n", u, units_[u].seed,
                                s.position, s.query, s.query_lo, s.query_hi);
                }
            ++errors_;
        }
        std::printf("%zu extensions, %zu faults, %zu progress records, %u resets, %u holds, %llu cycles, %u errors\n",
                    completed_, faults_, progress_, resets_, holds_, static_cast<unsigned long long>(cycle_), errors_);
        std::printf("stops right: X-drop %zu, chunk end %zu, query end %zu; left: X-drop %zu, chunk start %zu, "
                    "query start %zu; right sides over 2,048 pairs %zu\n",
                    stops_[0], stops_[1], stops_[2], stops_[3], stops_[4], stops_[5], long_);
        std::printf("right cycles of a match and a mismatch from a drop below R: %zu in the units, "
                    "%zu of them in completed extensions\n", clamped_units_, clamped_completed_);
        if (directed_ && errors_ == 0 && clamped_completed_ != clamped_reference_) {
            std::printf("ERROR: %zu exception cycles in completed extensions, %zu planned\n", clamped_completed_,
                        clamped_reference_);
            ++errors_;
        }
        return errors_ == 0 ? 0 : 1;
    }

private:
    uint32_t uniform(uint32_t lo, uint32_t hi) { return std::uniform_int_distribution<uint32_t>(lo, hi)(rng_); }

    void error(const char* text, size_t seed_index) {
        const ExtSeed& s = case_.seeds[seed_index];
        std::printf("ERROR cycle %llu: %s (seed %zu: p %u q %u lo %u hi %u)\n",
                    static_cast<unsigned long long>(cycle_), text, seed_index, s.position, s.query, s.query_lo,
                    s.query_hi);
        ++errors_;
    }

    void load_store() {
        for (uint32_t word = 0; word < 512;) {
            uint32_t value = 0;
            for (int k = 0; k < 16; ++k) value |= uint32_t(case_.store[word * 16 + k]) << (2 * k);
            top_->copy_valid = 1;
            top_->copy_address = word;
            top_->copy_data = value;
            top_->eval();
            bool taken = top_->copy_ready;
            clock();
            if (taken) ++word;
        }
        top_->copy_valid = 0;
    }

    uint32_t chunk_word(uint64_t word) {
        uint32_t value = 0;
        for (int k = 0; k < 16; ++k) {
            uint64_t position = word * 16 + k;
            uint32_t base = position < case_.chunk.size() ? case_.chunk[position] : uniform(0, 3);
            value |= base << (2 * k);
        }
        return value;
    }

    void clock() {
        bool tracing = trace_ && long(cycle_) >= options_.trace_from && long(cycle_) < options_.trace_from + 20000;
        if (tracing) trace_->dump(2 * cycle_);
        top_->clk = 1;
        top_->eval();
        if (tracing) trace_->dump(2 * cycle_ + 1);
        top_->clk = 0;
        top_->eval();
        ++cycle_;
    }

    // Resets and holds ----------------------------------------------------------
    void disturb() {
        if (reset_phase_ == 0 && options_.resets && uniform(0, 7999) == 0 && completed_ > 0) {
            epoch_ = (epoch_ + 1) & 3;
            reset_phase_ = 1;
            reset_count_ = uniform(1, 6);
            old_reports_ = 0;
        } else if (reset_phase_ == 1 && --reset_count_ == 0) {
            reset_phase_ = 2;
            reset_count_ = uniform(1, 8);
            top_->rst = 1;
        } else if (reset_phase_ == 2 && --reset_count_ == 0) {
            reset_phase_ = 0;
            top_->rst = 0;
            ++resets_;
            // every extension still out is issued again, first in line
            for (uint32_t u = 0; u < 16; ++u)
                if (units_[u].busy) {
                    queue_.push_front(units_[u].seed);
                    units_[u].busy = false;
                }
            issuing_ = false;
        }

        if (hold_count_ > 0) {
            if (--hold_count_ == 0) top_->fetch_hold = 0;
        } else if (options_.holds && uniform(0, 4999) == 0) {
            hold_count_ = uniform(2, 40);
            top_->fetch_hold = 1;
            fetches_.clear();
            beat_ = 0;
            ++holds_;
        }
    }

    void step() {
        disturb();
        const bool in_reset = top_->rst;
        const bool hold = top_->fetch_hold;
        top_->epoch = epoch_;

        // issue
        if (!issuing_ && !queue_.empty() && !in_reset && reset_phase_ == 0 && uniform(0, 3) == 0) {
            std::vector<uint32_t> free;
            for (uint32_t u = 0; u < 16; ++u)
                if (!units_[u].busy) free.push_back(u);
            if (!free.empty()) {
                issue_unit_ = free[uniform(0, free.size() - 1)];
                issue_seed_ = queue_.front();
                queue_.pop_front();
                issuing_ = true;
                const ExtSeed& s = case_.seeds[issue_seed_];
                put(top_->issue, 69, 4, issue_unit_);
                put(top_->issue, 67, 2, epoch_);
                put(top_->issue, 66, 1, uniform(0, 1));
                put(top_->issue, 39, 27, s.position);
                put(top_->issue, 26, 13, s.query);
                put(top_->issue, 13, 13, s.query_lo);
                put(top_->issue, 0, 13, s.query_hi);
            }
        }
        top_->issue_valid = issuing_;

        // fetch data in request order, random gaps
        bool presenting = false;
        if (!hold && !fetches_.empty() && fetches_.front().due <= cycle_ && uniform(0, 3) != 0) {
            const Fetch& f = fetches_.front();
            uint32_t data = chunk_word(uint64_t(f.block) * 8 + beat_);
            if (options_.corrupt && completed_ > 20) data ^= 0x55555555u;
            uint64_t word = uint64_t(f.unit) << 37 | uint64_t(f.epoch) << 35 | uint64_t(beat_) << 32 | data;
            top_->fetch_data = word;
            presenting = true;
        }
        top_->fetch_data_valid = presenting;
        top_->fetch_req_ready = !hold && uniform(0, 4) != 0;
        top_->report_ready = uniform(0, 3) != 0;

        top_->eval();

        // handshakes
        if (in_reset && (top_->issue_ready || top_->fetch_data_ready || top_->copy_ready)) {
            std::printf("ERROR cycle %llu: a port is ready during reset\n", static_cast<unsigned long long>(cycle_));
            ++errors_;
        }
        if (issuing_ && top_->issue_ready) {
            Busy& b = units_[issue_unit_];
            b = Busy{};
            b.busy = true;
            b.seed = issue_seed_;
            b.epoch = epoch_;
            b.since = cycle_;
            issuing_ = false;
        }
        if (presenting && top_->fetch_data_ready) {
            if (++beat_ == 8) {
                beat_ = 0;
                fetches_.pop_front();
            }
        }
        if (top_->fetch_req_valid && top_->fetch_req_ready) {
            uint32_t request = top_->fetch_req;
            uint64_t latency = uniform(3, options_.max_latency);
            uint64_t due = std::max(last_due_, cycle_ + latency);
            last_due_ = due;
            fetches_.push_back({uint32_t(field(request, 22, 4)), uint32_t(field(request, 20, 2)),
                                uint32_t(field(request, 0, 20)), due});
        }
        if (top_->report_valid && top_->report_ready) receive(top_->report);
        if (!in_reset) count_clamped();

        clock();
    }

    // Right cycles that take the exception, seen from the drop-loop registers
    // before the clock edge that uses them
    void count_clamped() {
        for (uint32_t u = 0; u < 16; ++u) {
            Probe probe = read_probe(u);
            bool stepping = probe.pair_valid && !probe.side_done && !probe.pair_verify && probe.right;
            if (stepping && probe.pair_two && probe.match0 && !probe.match1 && probe.drop < case_.scores.reward) {
                ++units_[u].clamped_cycles;
                ++clamped_units_;
            }
        }
    }

    uint32_t probe_bits(uint32_t low, uint32_t width) const {
        uint32_t value = 0;
        for (uint32_t i = 0; i < width; ++i) {
            uint32_t bit = low + i;
            value |= ((top_->probe[bit / 32] >> (bit % 32)) & 1u) << i;
        }
        return value;
    }

    Probe read_probe(uint32_t unit) const {
        uint32_t low = unit * PROBE_BITS;
        return Probe{bool(probe_bits(low + 14, 1)), bool(probe_bits(low + 13, 1)), bool(probe_bits(low + 12, 1)),
                     bool(probe_bits(low + 11, 1)), bool(probe_bits(low + 10, 1)), bool(probe_bits(low + 9, 1)),
                     bool(probe_bits(low + 8, 1)),  probe_bits(low, 8)};
    }

    void receive(uint64_t report) {
        uint32_t unit = field(report, 47, 4);
        uint32_t epoch = field(report, 45, 2);
        bool done = field(report, 44, 1);
        bool fault = field(report, 43, 1);
        uint32_t q_start = field(report, 30, 13);
        uint32_t q_end = field(report, 17, 13);
        uint32_t score = field(report, 0, 17);

        if (epoch != epoch_) {
            // one report may already sit in the output register when the epoch moves
            if (++old_reports_ > 1) error("report of an older epoch sent", units_[unit].seed);
            return;
        }
        Busy& b = units_[unit];
        if (!b.busy) {
            std::printf("ERROR cycle %llu: report from idle unit %u\n", static_cast<unsigned long long>(cycle_), unit);
            ++errors_;
            return;
        }
        const ExtResult& want = expected_[b.seed];
        if (!done) {
            ++progress_;
            if (want.fault) error("progress from a faulting seed", b.seed);
            // each progress is a best right end, later ones further right
            while (b.progress_index < want.right_ends.size() && want.right_ends[b.progress_index] != q_end)
                ++b.progress_index;
            if (b.progress_index == want.right_ends.size()) error("progress end is not a best right end", b.seed);
            return;
        }
        if (fault != want.fault || (!fault && (q_start != want.q_start || q_end != want.q_end || score != want.score))) {
            std::printf("  got fault %d qs %u qe %u score %u, want fault %d qs %u qe %u score %u\n", fault, q_start,
                        q_end, score, want.fault, want.q_start, want.q_end, want.score);
            error("completion differs from the reference", b.seed);
        }
        if (!fault && b.clamped_cycles != want.clamped_cycles) {
            std::printf("  %u exception cycles in unit %u, %u in the reference\n", b.clamped_cycles, unit,
                        want.clamped_cycles);
            error("exception cycles differ from the reference", b.seed);
        }
        clamped_completed_ += b.clamped_cycles;
        if (done_[b.seed]) error("seed completed twice", b.seed);
        done_[b.seed] = true;
        faults_ += want.fault;
        if (!want.fault) {
            ++stops_[want.right_stop];
            ++stops_[3 + want.left_stop];
            if (want.right_steps > 2048) ++long_;
        }
        ++completed_;
        b.busy = false;
    }

    Options options_;
    const Directed* directed_;
    std::mt19937 rng_;
    std::unique_ptr<VerilatedContext> context_;
    std::unique_ptr<Valz_ext_array> top_;
    std::unique_ptr<VerilatedVcdC> trace_;
    Case case_;
    std::vector<ExtResult> expected_;
    std::vector<bool> done_;
    std::deque<size_t> queue_;
    Busy units_[16];
    std::deque<Fetch> fetches_;
    uint32_t beat_ = 0;
    uint64_t last_due_ = 0;
    uint64_t cycle_ = 0;
    uint32_t epoch_ = 0;
    bool issuing_ = false;
    uint32_t issue_unit_ = 0;
    size_t issue_seed_ = 0;
    int reset_phase_ = 0;
    uint32_t reset_count_ = 0;
    uint32_t hold_count_ = 0;
    uint32_t old_reports_ = 0;
    size_t completed_ = 0, faults_ = 0, progress_ = 0, long_ = 0;
    size_t stops_[6] = {0, 0, 0, 0, 0, 0};
    size_t clamped_units_ = 0, clamped_completed_ = 0, clamped_reference_ = 0;
    uint32_t resets_ = 0, holds_ = 0, errors_ = 0;
};

}  // namespace

int main(int argc, char** argv) {
    Options options = parse(argc, argv);
    if (!options.directed) {
        Bench bench(options);
        return bench.run();
    }

    int failed = 0;
    for (const Directed& directed : directed_cases()) {
        Bench bench(options, &directed);
        failed += bench.run();
    }
    std::printf("%d of %zu directed cases failed\n", failed, directed_cases().size());
    return failed == 0 ? 0 : 1;
}
