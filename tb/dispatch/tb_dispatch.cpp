// ============================================================================
// tb_dispatch.cpp    Dispatcher against an in-order filter reference
// ============================================================================
#include <algorithm>
#include <array>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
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
constexpr int kDiagEntries = 9216;
constexpr uint32_t kEmpty = 255;
constexpr uint32_t kChainSteps = 255;   // longest walk along a NEXT list

// ----------------------------------------------------------------------------
// Search setup
// ----------------------------------------------------------------------------
struct Slot {
    uint32_t base = 0, length = 11, query_lo = 0, query_hi = 10;
    std::array<uint8_t, 256> next{};
    std::array<uint8_t, 256> prior{};   // query base before each position
    std::vector<uint32_t> first;   // first position of the word at each position
};

struct Seed {
    uint32_t release, slot, position, qpos;
    uint64_t not_before = 0;   // earliest feed cycle within the pass
    uint32_t prior = 0;        // database base before the word in bits 1:0, valid in bit 2
};

struct Extension {
    bool fault = false;
    uint32_t q_start = 0, q_end = 0, score = 0;
    uint32_t duration = 50;
    uint32_t steps = 2;
};

using SeedKey = std::tuple<uint32_t, uint32_t, uint32_t>;   // lane, p, q
using Hsp = std::tuple<uint32_t, uint32_t, uint32_t, uint32_t, uint32_t>;

struct Cluster {
    uint32_t lane;
    int64_t diagonal;
    uint32_t start, end;   // query coordinates of the homology
};

struct Scenario {
    std::string name;
    std::array<Slot, kSlots> slots;
    std::array<std::vector<Seed>, kLanes> seeds;
    std::vector<Cluster> clusters;
    std::map<SeedKey, Extension> chosen;
    std::vector<SeedKey> must_extend;
    std::vector<SeedKey> must_drop;
    uint32_t window = 255;
    bool faults = true;
    uint64_t salt = 1;
};

// Extension result, a function of the seed alone so that a reissue repeats it
Extension extension_of(const Scenario& scenario, uint32_t lane, uint32_t position, uint32_t query,
                       uint32_t query_lo, uint32_t query_hi) {
    auto found = scenario.chosen.find({lane, position, query});
    if (found != scenario.chosen.end())
        return found->second;

    uint64_t h = tb::mix(scenario.salt ^ (uint64_t(lane) << 60) ^ (uint64_t(position) << 16) ^ query);
    Extension result;
    result.fault = scenario.faults && h % 29 == 0;
    int64_t start = int64_t(query) - int64_t((h >> 8) % 20);
    int64_t end = int64_t(query) + 10 + int64_t((h >> 16) % 40);
    int64_t diagonal = int64_t(position) - int64_t(query);
    for (const Cluster& cluster : scenario.clusters)
        if (cluster.lane == lane && cluster.diagonal == diagonal
            && query + 10 >= cluster.start && query <= cluster.end) {
            if ((h >> 5) % 4 != 0) {
                start = std::min<int64_t>(query, cluster.start);
                end = std::max<int64_t>(query + 10, cluster.end);
            }
            break;
        }
    // The left side stops at the chunk start as well as at QUERY_LO
    start = std::max<int64_t>(start, int64_t(query) - int64_t(position));
    result.q_start = uint32_t(std::max<int64_t>(start, query_lo));
    result.q_end = uint32_t(std::min<int64_t>(end, query_hi));
    result.score = (result.q_end - result.q_start + 1) + uint32_t((h >> 24) % 50);
    result.duration = 20 + uint32_t((h >> 32) % 300);
    if ((h >> 44) % 40 == 0)
        result.duration = 1500 + uint32_t((h >> 48) % 3000);
    result.steps = uint32_t((h >> 52) % 5);
    return result;
}

// ----------------------------------------------------------------------------
// Reference: each lane in queue order, every extension finishing at once
// ----------------------------------------------------------------------------
struct Expected {
    std::multiset<SeedKey> extended;
    std::multiset<Hsp> hsps;
    std::array<uint64_t, kLanes> expanded{}, dropped{}, seeds{};
    uint64_t faults = 0;
};

using Interval = std::pair<uint32_t, uint32_t>;

// Rule 3: the coverage is cut to coordinates at or above L = max(0, q - W + 1),
// then joined with the HSP
Interval new_coverage(const Interval* cover, uint32_t query, uint32_t window, uint32_t q_start, uint32_t q_end) {
    uint32_t live = query + 1 > window ? query + 1 - window : 0;
    if (!cover || cover->second < live)
        return {q_start, q_end};
    uint32_t start = std::max(cover->first, live);
    return {std::min(start, q_start), std::max(cover->second, q_end)};
}

Expected reference(const Scenario& scenario, uint32_t chain_steps = kChainSteps, bool suppress = true) {
    Expected expected;
    for (uint32_t lane = 0; lane < kLanes; lane++) {
        std::map<int64_t, Interval> cover;
        for (const Seed& seed : scenario.seeds[lane]) {
            expected.seeds[lane]++;
            const Slot& slot = scenario.slots[seed.slot];
            uint32_t steps = 0;
            for (uint32_t i = seed.qpos; i != kEmpty; i = slot.next[i], steps++) {
                // A walk past the limit follows a corrupt list and ends with one fault
                if (steps > chain_steps) {
                    expected.faults++;
                    break;
                }
                uint32_t query = slot.base + i;
                int64_t diagonal = int64_t(seed.position) - int64_t(query);
                expected.expanded[lane]++;

                // Exact-run suppression, counted with the drops
                if (suppress && i != 0 && (seed.prior & 4) && slot.prior[i] == (seed.prior & 3)) {
                    expected.dropped[lane]++;
                    continue;
                }
                auto entry = cover.find(diagonal);
                bool known = entry != cover.end();
                if (known && entry->second.first <= query && query + 10 <= entry->second.second) {
                    expected.dropped[lane]++;
                    continue;
                }
                Extension result = extension_of(scenario, lane, seed.position, query, slot.query_lo, slot.query_hi);
                expected.extended.insert({lane, seed.position, query});
                if (result.fault) {
                    expected.faults++;
                    continue;
                }
                uint32_t db_start = seed.position - (query - result.q_start);
                expected.hsps.insert({lane, db_start, result.q_start, result.q_end - result.q_start + 1, result.score});
                cover[diagonal] = new_coverage(known ? &entry->second : nullptr, query, scenario.window,
                                               result.q_start, result.q_end);
            }
        }
    }
    return expected;
}

// ----------------------------------------------------------------------------
// Scenarios
// ----------------------------------------------------------------------------
void build_words(Slot& slot, tb::Random& random, double repeat) {
    slot.next.fill(kEmpty);
    slot.first.assign(256, kEmpty);
    std::vector<uint32_t> tails;
    int word_positions = int(slot.length) - 10;
    for (int i = 0; i < word_positions; i++) {
        if (!tails.empty() && random.chance(repeat)) {
            uint32_t group = random.below(uint32_t(tails.size()));
            uint32_t tail = tails[group];
            slot.next[tail] = uint8_t(i);
            slot.first[i] = slot.first[tail];
            tails[group] = uint32_t(i);
        } else {
            slot.first[i] = uint32_t(i);
            tails.push_back(uint32_t(i));
        }
    }
}

void set_slot(Slot& slot, uint32_t base, uint32_t length, uint32_t query_lo, uint32_t query_hi) {
    slot.base = base;
    slot.length = length;
    slot.query_lo = query_lo;
    slot.query_hi = query_hi;
}

void order_seeds(std::vector<Seed>& seeds) {
    std::sort(seeds.begin(), seeds.end(), [](const Seed& a, const Seed& b) {
        return std::tie(a.release, a.slot, a.position) < std::tie(b.release, b.slot, b.position);
    });
}

Scenario random_scenario(uint64_t seed_value, uint32_t seeds_per_lane, bool near_zero, bool near_end) {
    tb::Random random(seed_value);
    Scenario scenario;
    scenario.name = "random";
    scenario.salt = seed_value;

    // Queries cut into overlapping pieces
    uint32_t slot = 0;
    uint32_t coordinate = 0;
    while (slot < kSlots) {
        uint32_t span = random.range(60, 1200);
        if (coordinate + span > 8192) {
            coordinate = 0;
            span = random.range(60, 600);
        }
        uint32_t query_lo = coordinate, query_hi = coordinate + span - 1;
        uint32_t overlap = random.range(11, 110);
        for (uint32_t base = query_lo; base <= query_hi && slot < kSlots;) {
            uint32_t length = std::min<uint32_t>(256, query_hi - base + 1);
            if (length < 11)
                break;
            set_slot(scenario.slots[slot], base, length, query_lo, query_hi);
            build_words(scenario.slots[slot], random, random.chance(0.2) ? 0.4 : 0.05);
            slot++;
            if (base + length > query_hi)
                break;
            base += length - overlap;
        }
        coordinate = query_hi + 1 + random.below(50);
    }

    uint32_t window = random.range(11, 255);
    scenario.window = window;
    for (uint32_t lane = 0; lane < kLanes; lane++) {
        std::set<std::pair<uint32_t, uint32_t>> taken;
        uint32_t origin = near_zero && lane == 0 ? 0 : random.below((1u << 27) - 200000);
        uint32_t region = random.range(12000, 40000);
        // Lane 1 reaches the last position of a 2^27-base chunk
        if (near_end && lane == 1)
            origin = (1u << 27) - region;
        std::vector<Seed>& seeds = scenario.seeds[lane];
        auto add_hit = [&](uint32_t position, uint32_t s, uint32_t query) {
            const Slot& piece = scenario.slots[s];
            if (query < piece.base || query + 10 > piece.base + piece.length - 1)
                return;
            if (!taken.insert({position, s}).second)
                return;
            uint32_t release = position + random.below(window);
            seeds.push_back({release, s, position, piece.first[query - piece.base]});
        };
        while (seeds.size() < seeds_per_lane) {
            if (random.chance(0.35)) {
                uint32_t position = origin + random.below(region);
                uint32_t s = random.below(kSlots);
                const Slot& piece = scenario.slots[s];
                add_hit(position, s, piece.base + random.below(piece.length - 10));
                continue;
            }
            // Homology along one diagonal, repeated one and two table sizes on
            uint32_t s = random.below(kSlots);
            const Slot& piece = scenario.slots[s];
            uint32_t start = piece.query_lo + random.below(piece.query_hi - piece.query_lo - 10 + 1);
            uint32_t end = std::min(piece.query_hi, start + random.range(10, 250));
            int64_t diagonal = int64_t(origin) + random.below(region) - start;
            if (near_zero && lane == 0 && random.chance(0.3))
                diagonal = -int64_t(random.below(start + 1));
            int copies = random.chance(0.3) ? 3 : 1;
            for (int copy = 0; copy < copies; copy++) {
                int64_t shifted = diagonal + int64_t(copy) * kDiagEntries;
                if (shifted + start < 0 || shifted + end >= (1ll << 27))
                    continue;
                scenario.clusters.push_back({lane, shifted, start, end});
                for (uint32_t query = start; query + 10 <= end; query++) {
                    if (!random.chance(0.7))
                        continue;
                    for (uint32_t t = 0; t < kSlots; t++)
                        add_hit(uint32_t(shifted + query), t, query);
                }
            }
        }
        order_seeds(seeds);
    }

    // Bases before the words, drawn apart from the stream above so that it
    // stays as it was. Half the seeds carry one, and a quarter of those match.
    for (uint32_t s = 0; s < kSlots; s++)
        for (uint32_t i = 0; i < 256; i++)
            scenario.slots[s].prior[i] = uint8_t(tb::mix(seed_value * 131 + s * 256 + i) & 3);
    for (uint32_t lane = 0; lane < kLanes; lane++)
        for (Seed& seed : scenario.seeds[lane]) {
            uint64_t draw = tb::mix(seed_value ^ (uint64_t(seed.position) << 8 | seed.slot << 1 | lane));
            seed.prior = (draw & 1) ? uint32_t(4 | (draw >> 1 & 3)) : 0;
        }
    return scenario;
}

// Late seed of slot 0 below a newer HSP of slot 1 on the same diagonal
Scenario case_late_seed(bool slow) {
    Scenario scenario;
    scenario.name = slow ? "late_seed_waiting" : "late_seed_table";
    scenario.faults = false;
    tb::Random random(3);
    for (uint32_t s = 0; s < kSlots; s++) {
        set_slot(scenario.slots[s], 4096, 100, 4096, 4195);
        build_words(scenario.slots[s], random, 0.0);
    }
    set_slot(scenario.slots[0], 0, 256, 0, 447);
    set_slot(scenario.slots[1], 192, 256, 0, 447);
    build_words(scenario.slots[0], random, 0.0);
    build_words(scenario.slots[1], random, 0.0);

    // Diagonal 1,000, window 100, threshold 2
    scenario.window = 100;
    auto& seeds = scenario.seeds[0];
    seeds.push_back({1260, 1, 1255, 255 - 192});
    seeds.push_back({1260, 1, 1260, 260 - 192});
    uint64_t later = slow ? 0 : 300;
    seeds.push_back({1290, 0, 1200, 200, later});
    seeds.push_back({1290, 1, 1290, 290 - 192, later});
    order_seeds(seeds);

    uint32_t duration = slow ? 600 : 20;
    scenario.chosen[{0, 1255, 255}] = {false, 252, 330, 79, duration, 3};
    scenario.chosen[{0, 1200, 200}] = {false, 195, 215, 21, 30, 1};
    scenario.must_extend.push_back({0, 1200, 200});
    return scenario;
}

// A long extension completes after the diagonal one table size on has
// taken its entry
Scenario case_newer_owner() {
    Scenario scenario;
    scenario.name = "newer_owner";
    scenario.faults = false;
    tb::Random random(11);
    for (uint32_t s = 0; s < kSlots; s++) {
        set_slot(scenario.slots[s], 0, 256, 0, 1023);
        build_words(scenario.slots[s], random, 0.0);
    }
    set_slot(scenario.slots[1], 256, 256, 0, 1023);
    build_words(scenario.slots[1], random, 0.0);

    int64_t diagonal = 5000;
    scenario.window = 100;
    auto& seeds = scenario.seeds[0];
    seeds.push_back({5100, 0, 5100, 100});                  // A, long
    seeds.push_back({5120, 0, 5050, 50});                   // B, below A
    seeds.push_back({5230, 0, 5200, 200});                  // C, beyond A
    seeds.push_back({5240, 0, 5210, 210});                  // inside C's HSP
    seeds.push_back({14516, 1, 14516, 300 - 256});          // D on d + M, short
    seeds.push_back({14530, 1, 14521, 305 - 256, 7000});    // inside D's HSP, after A completes
    seeds.push_back({14600, 1, 14600, 384 - 256, 7000});    // inside D's HSP
    order_seeds(seeds);

    scenario.chosen[{0, 5100, 100}] = {false, 100, 160, 61, 6000, 3};
    scenario.chosen[{0, 5050, 50}] = {false, 40, 120, 81, 100, 1};
    scenario.chosen[{0, 5200, 200}] = {false, 190, 260, 71, 100, 1};
    scenario.chosen[{0, 14516, 300}] = {false, 290, 400, 111, 30, 1};
    scenario.must_extend.push_back({0, 5050, 50});
    scenario.must_extend.push_back({0, 5200, 200});
    (void)diagonal;
    return scenario;
}

// Coverage that ends below L = q - W + 1 of a later extension is dropped
// before the hull, so a seed in the gap between the two HSPs is extended. When
// the coverage starts below L and ends at L, the hull starts exactly at L.
Scenario case_live_cut(bool ends_below, bool slow) {
    Scenario scenario;
    scenario.name = std::string(ends_below ? "live_cut_gap" : "live_cut_start") + (slow ? "_waiting" : "_table");
    scenario.faults = false;
    scenario.window = 20;
    tb::Random random(17);
    for (uint32_t s = 0; s < kSlots; s++) {
        set_slot(scenario.slots[s], 0, 256, 0, 447);
        build_words(scenario.slots[s], random, 0.0);
    }

    // Diagonal 1,000. B at q = 200 gives L = 181, and C lies at L.
    auto& seeds = scenario.seeds[0];
    uint64_t second = 200;
    uint64_t third = slow ? 200 : 500;
    seeds.push_back({1100, 0, 1100, 100});                 // A
    seeds.push_back({1200, 0, 1200, 200, second});         // B
    seeds.push_back({1200, 1, 1181, 181, third});          // C, released 19 after its position
    order_seeds(seeds);

    uint32_t a_end = ends_below ? 180 : 181;
    scenario.chosen[{0, 1100, 100}] = {false, 95, a_end, a_end - 94, 20, 1};
    scenario.chosen[{0, 1200, 200}] = {false, 200, 240, 41, slow ? 600u : 20u, 2};
    scenario.chosen[{0, 1181, 181}] = {false, 175, 199, 25, 20, 1};
    scenario.must_extend.push_back({0, 1100, 100});
    scenario.must_extend.push_back({0, 1200, 200});
    if (ends_below)
        scenario.must_extend.push_back({0, 1181, 181});
    else
        scenario.must_drop.push_back({0, 1181, 181});
    return scenario;
}

// Corrupt NEXT lists that loop, each walked to the step limit and counted as
// a fault, beside the longest valid list. Both lanes take the same seeds, so
// their faults can fall in the same cycle.
Scenario case_chain_loop() {
    Scenario scenario;
    scenario.name = "chain_loop";
    scenario.faults = false;
    scenario.window = 100;
    tb::Random random(23);
    for (uint32_t s = 0; s < kSlots; s++) {
        set_slot(scenario.slots[s], 0, 256, 0, 1023);
        build_words(scenario.slots[s], random, 0.0);
    }

    // Two-position loop, self loop, loop behind a 200-step tail
    scenario.slots[2].next[5] = 7;
    scenario.slots[2].next[7] = 5;
    scenario.slots[3].next[9] = 9;
    for (uint32_t i = 0; i < 200; i++)
        scenario.slots[5].next[i] = uint8_t(i + 1);
    scenario.slots[5].next[200] = 100;

    // Longest valid list, 254 steps from position 0
    for (uint32_t i = 0; i < 254; i++)
        scenario.slots[4].next[i] = uint8_t(i + 1);
    scenario.slots[4].next[254] = uint8_t(kEmpty);

    for (uint32_t lane = 0; lane < kLanes; lane++) {
        auto& seeds = scenario.seeds[lane];
        uint32_t origin = 20000 + 5000 * lane;
        seeds.push_back({origin, 2, origin, 5});
        seeds.push_back({origin + 1, 0, origin + 1, 30});
        seeds.push_back({origin + 2, 3, origin + 2, 9});
        seeds.push_back({origin + 3, 4, origin + 3, 0});
        seeds.push_back({origin + 4, 5, origin + 4, 0});
        seeds.push_back({origin + 5, 1, origin + 5, 40});
        seeds.push_back({origin + 6, 2, origin + 6, 7});
        order_seeds(seeds);
    }
    return scenario;
}

struct RateLoad {
    uint32_t words = 246;          // seeds of one homology
    uint32_t extension_cycles = 10;
    uint32_t extension_steps = 1;  // published ends before the completion
    uint32_t fetch_cycles = 0;     // database fetch before the extension runs
    bool left_seed = false;        // a late word left of the extending one
    uint32_t spacing = 100;        // positions between homologies, suppressed stream
    double identity = 0.95;        // base identity of a homology, suppressed stream
    bool paced = true;             // seeds arrive at their positions, one a cycle
};

// Long homologies in both lanes: each starts one short extension that covers
// it, and every later seed on it is dropped
Scenario rate_scenario(uint32_t homologies, const RateLoad& load) {
    Scenario scenario;
    scenario.name = "rate";
    scenario.faults = false;
    tb::Random random(5);
    for (uint32_t s = 0; s < kSlots; s++) {
        set_slot(scenario.slots[s], 256 * (s % 4), 256, 0, 1023);
        build_words(scenario.slots[s], random, 0.0);
    }
    for (uint32_t lane = 0; lane < kLanes; lane++) {
        auto& seeds = scenario.seeds[lane];
        for (uint32_t h = 0; h < homologies; h++) {
            uint32_t origin = 50000 + h * 3000 + lane;
            uint32_t first = load.left_seed ? 1 : 0;
            for (uint32_t i = first; i < load.words; i++)
                seeds.push_back({origin + i, 0, origin + i, i});
            // The left word waits for the completion, not for a published end
            if (load.left_seed)
                seeds.push_back({origin + 2, 0, origin, 0});
            scenario.chosen[{lane, origin + first, first}] = {false, 0, 1023, 1024, load.extension_cycles,
                                                              load.extension_steps};
        }
        order_seeds(seeds);
    }
    return scenario;
}

// Back-to-back homologies of 100 bases (90 words) in both lanes at T = 1, with
// the seeds that exact-run suppression leaves: the first word of every run of
// eleven or more matching bases. Each homology's first seed starts an
// extension that covers it.
Scenario suppressed_scenario(uint32_t homologies, const RateLoad& load) {
    Scenario scenario;
    scenario.name = "suppressed";
    scenario.faults = false;
    tb::Random random(11);
    for (uint32_t s = 0; s < kSlots; s++) {
        set_slot(scenario.slots[s], 256 * (s % 4), 256, 0, 1023);
        build_words(scenario.slots[s], random, 0.0);
    }
    for (uint32_t lane = 0; lane < kLanes; lane++) {
        auto& seeds = scenario.seeds[lane];
        for (uint32_t h = 0; h < homologies; h++) {
            uint32_t origin = 50000 + h * load.spacing + lane;
            std::vector<bool> match(load.words + 10);
            for (size_t b = 0; b < match.size(); b++)
                match[b] = random.chance(load.identity);
            bool first = true;
            uint32_t run = 0;
            for (uint32_t b = 0; b < match.size(); b++) {
                run = match[b] ? run + 1 : 0;
                if (run != 11)
                    continue;
                uint32_t i = b - 10;
                seeds.push_back({origin + i, 0, origin + i, i});
                seeds.back().not_before = load.paced ? origin + i + 10 - 50000 : 0;
                if (first)
                    scenario.chosen[{lane, origin + i, i}] = {false, 0, 1023, 1024, load.extension_cycles,
                                                              load.extension_steps};
                first = false;
            }
        }
        order_seeds(seeds);
    }
    return scenario;
}

// ----------------------------------------------------------------------------
// Bench
// ----------------------------------------------------------------------------
struct Unit {
    bool active = false;
    uint32_t epoch = 0, lane = 0, position = 0, query = 0;
    Extension result;
    uint64_t begin = 0;
    uint32_t step = 0;
};

struct Options {
    uint64_t seed = 1;
    uint32_t seeds_per_lane = 400;
    uint32_t ext_resets = 0;
    uint32_t aborts = 0;           // passes cut short by rst before they run again
    uint32_t passes = 2;
    bool reset_on_issue = false;   // each ext reset waits for an issue offered
    bool near_zero = false;
    bool near_end = false;
    std::string scenario = "random";
    std::string inject;
    RateLoad rate;
    double min_rate = 0.9;         // rate pass mark
    uint64_t max_lag = 64;         // longest wait of a paced seed
    uint64_t max_cycles = 4000000;
};

class Bench {
public:
    Bench(const Options& options) : options_(options), random_(options.seed * 7919 + 13) {
        dut_ = std::make_unique<Valz_dispatch>();
    }

    int run() {
        int failures = 0;
        reset();
        for (uint32_t pass = 0; pass < options_.passes; pass++) {
            Scenario scenario = make_scenario(pass);
            if (pass < options_.aborts) {
                Scenario cut = scenario;
                failures += run_pass(cut, pass, 300 + random_.below(4000 + 4 * options_.seeds_per_lane));
            }
            failures += run_pass(scenario, pass);
        }
        if (port_errors_) {
            std::printf("FAIL %llu cycles with a transfer offered or taken in reset\n",
                        (unsigned long long)port_errors_);
            failures++;
        }
        return failures;
    }

private:
    Scenario make_scenario(uint32_t pass) {
        if (options_.scenario == "late_seed")
            return case_late_seed(pass % 2 == 1);
        if (options_.scenario == "newer_owner")
            return case_newer_owner();
        if (options_.scenario == "live_cut")
            return case_live_cut(pass % 4 < 2, pass % 2 == 1);
        if (options_.scenario == "chain_loop")
            return case_chain_loop();
        if (options_.scenario == "rate")
            return rate_scenario(options_.seeds_per_lane / options_.rate.words + 1, options_.rate);
        if (options_.scenario == "suppressed")
            return suppressed_scenario(options_.seeds_per_lane, options_.rate);
        return random_scenario(options_.seed * 1000 + pass, options_.seeds_per_lane, options_.near_zero,
                               options_.near_end);
    }

    void tick() {
        dut_->clk = 0;
        dut_->eval();
        sample();
        dut_->clk = 1;
        dut_->eval();
        cycle_++;
        update();
    }

    void reset() {
        dut_->rst = 1;
        dut_->start = 0;
        dut_->ext_reset = 0;
        dut_->seed_valid = 0;
        dut_->issue_ready = 0;
        dut_->report_valid = 0;
        dut_->hsp_ready = 0;
        dut_->next_write = 0;
        dut_->prior_write = 0;
        dut_->slot_cfg_write = 0;
        for (int i = 0; i < 4; i++)
            tick();
        dut_->rst = 0;
        tick();
    }

    void load_slots(const Scenario& scenario) {
        for (uint32_t s = 0; s < kSlots; s++) {
            const Slot& slot = scenario.slots[s];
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
                dut_->next_entry = scenario.slots[s].next[i];
                dut_->prior_write = 1;
                dut_->prior_position = i;
                dut_->prior_base = scenario.slots[s].prior[i];
                tick();
            }
        dut_->next_write = 0;
        dut_->prior_write = 0;
    }

    // A nonzero abort_at asserts rst that many cycles into the pass, with
    // every input still offered, and ends the pass there.
    int run_pass(Scenario& scenario, uint32_t pass, uint64_t abort_at = 0) {
        scenario_ = &scenario;
        Expected expected = reference(scenario, options_.inject == "chain_limit" ? kChainSteps - 1 : kChainSteps,
                                      options_.inject != "suppress");
        if (options_.inject == "reference" && !expected.hsps.empty()) {
            Hsp first = *expected.hsps.begin();
            expected.hsps.erase(expected.hsps.begin());
            std::get<4>(first) += 1;
            expected.hsps.insert(first);
        }

        load_slots(scenario);
        dut_->window = scenario.window;
        dut_->start = 1;
        tick();
        dut_->start = 0;
        uint64_t clear_cycles = 0;
        while (dut_->clearing) {
            tick();
            clear_cycles++;
        }
        if (clear_cycles != kDiagEntries) {
            std::printf("FAIL %s pass %u: table clear took %llu cycles\n", scenario.name.c_str(), pass,
                        (unsigned long long)clear_cycles);
            errors_++;
        }

        fed_ = {0, 0};
        longest_lag_ = 0;
        extended_.clear();
        hsps_.clear();
        for (Unit& unit : units_)
            unit = Unit{};
        reports_.clear();
        completed_.clear();
        stale_report_ = false;
        misses_ = {0, 0, 0};
        issue_resets_ = 0;

        // Ext resets at random points of the pass
        resets_.clear();
        uint32_t spread = options_.reset_on_issue ? 2000 : 4000 + 20 * options_.seeds_per_lane;
        for (uint32_t i = 0; i < options_.ext_resets; i++)
            resets_.push_back(cycle_ + 200 + random_.below(spread));
        std::sort(resets_.begin(), resets_.end());

        uint64_t begin = cycle_;
        pass_begin_ = cycle_;
        uint64_t quiet = 0;
        while (cycle_ - begin < options_.max_cycles) {
            if (abort_at && cycle_ - begin >= abort_at) {
                uint32_t length = random_.range(1, 8);
                // The extension units reset with the core, so no report
                // from before the abort reaches the next pass
                dut_->rst = 1;
                for (uint32_t i = 0; i < length; i++) {
                    drive();
                    for (Unit& unit : units_)
                        unit.active = false;
                    reports_.clear();
                    completed_.clear();
                    stale_report_ = false;
                    tick();
                }
                dut_->rst = 0;
                dut_->seed_valid = 0;
                dut_->report_valid = 0;
                tick();
                int failures = errors_;
                errors_ = 0;
                std::printf("%s %s pass %u: aborted after %llu cycles, rst held %u\n", failures ? "FAIL" : "ok",
                            scenario.name.c_str(), pass, (unsigned long long)abort_at, length);
                return failures;
            }
            drive();
            tick();
            bool fed = fed_[0] == scenario.seeds[0].size() && fed_[1] == scenario.seeds[1].size();
            bool model_idle = reports_.empty() && std::none_of(units_.begin(), units_.end(),
                                                                [](const Unit& u) { return u.active; });
            if (fed && model_idle && resets_.empty() && reset_until_ < cycle_ && dut_->idle) {
                if (++quiet > 20)
                    break;
            } else {
                quiet = 0;
            }
        }

        int failures = errors_;
        errors_ = 0;
        if (!dut_->idle) {
            std::printf("FAIL %s pass %u: not idle after %llu cycles\n", scenario.name.c_str(), pass,
                        (unsigned long long)(cycle_ - begin));
            failures++;
        }
        if (options_.reset_on_issue && issue_resets_ != options_.ext_resets) {
            std::printf("FAIL %s pass %u: %u of %u ext resets met an issue offered\n", scenario.name.c_str(), pass,
                        issue_resets_, options_.ext_resets);
            failures++;
        }
        failures += compare(scenario, expected, pass);
        if (scenario.name == "suppressed") {
            uint64_t arrival = scenario.seeds[0].empty() ? 0 : scenario.seeds[0].back().not_before;
            uint64_t busy = last_feed_ - begin;
            double offered = double(expected.seeds[0]) / double(options_.rate.paced ? arrival + 1 : busy ? busy : 1);
            std::printf("suppressed: %llu seeds a lane, %s %.4f a cycle, last taken %llu cycles after the pass start "
                        "(last arrival %llu), longest wait %llu cycles, misses %llu unit %llu wait\n",
                        (unsigned long long)expected.seeds[0], options_.rate.paced ? "offered" : "taken", offered,
                        (unsigned long long)busy, (unsigned long long)arrival, (unsigned long long)longest_lag_,
                        (unsigned long long)misses_[0], (unsigned long long)misses_[1]);
            if (!options_.rate.paced && offered < options_.min_rate) {
                std::printf("FAIL rate below %.2f seeds a cycle\n", options_.min_rate);
                failures++;
            }
            if (options_.rate.paced && longest_lag_ > options_.max_lag) {
                std::printf("FAIL a seed waited more than %llu cycles\n", (unsigned long long)options_.max_lag);
                failures++;
            }
        }
        if (scenario.name == "rate") {
            uint64_t busy = last_feed_ - begin;
            double per_cycle = double(expected.expanded[0]) / double(busy ? busy : 1);
            std::printf("rate: %llu expanded seeds a lane in %llu cycles, %.3f a cycle\n",
                        (unsigned long long)expected.expanded[0], (unsigned long long)busy, per_cycle);
            if (per_cycle < options_.min_rate) {
                std::printf("FAIL rate below %.2f seeds a cycle\n", options_.min_rate);
                failures++;
            }
        }
        std::printf("misses: %llu on a unit (%llu with units free), %llu on wait room\n",
                    (unsigned long long)misses_[0], (unsigned long long)misses_[2], (unsigned long long)misses_[1]);
        std::printf("%s %s pass %u: seeds %zu/%zu expanded %llu/%llu extended %zu hsps %zu faults %llu "
                    "early %llu/%llu cycles %llu\n",
                    failures ? "FAIL" : "ok", scenario.name.c_str(), pass,
                    scenario.seeds[0].size(), scenario.seeds[1].size(),
                    (unsigned long long)expected.expanded[0], (unsigned long long)expected.expanded[1],
                    expected.extended.size(), expected.hsps.size(), (unsigned long long)expected.faults,
                    (unsigned long long)(dut_->early_drops & 0xFFFFFFFFu),
                    (unsigned long long)(dut_->early_drops >> 32), (unsigned long long)(cycle_ - begin));
        return failures;
    }

    template <typename T>
    int compare_sets(const char* what, const std::multiset<T>& got, const std::multiset<T>& want,
                     void (*show)(const char*, const T&)) {
        std::vector<T> missing, extra;
        std::set_difference(want.begin(), want.end(), got.begin(), got.end(), std::back_inserter(missing));
        std::set_difference(got.begin(), got.end(), want.begin(), want.end(), std::back_inserter(extra));
        for (size_t i = 0; i < missing.size() && i < 5; i++)
            show("missing", missing[i]);
        for (size_t i = 0; i < extra.size() && i < 5; i++)
            show("extra", extra[i]);
        if (!missing.empty() || !extra.empty()) {
            std::printf("FAIL %s: %zu missing, %zu extra\n", what, missing.size(), extra.size());
            return 1;
        }
        return 0;
    }

    static void show_seed(const char* kind, const SeedKey& key) {
        std::printf("  %s extension lane %u p %u q %u\n", kind, std::get<0>(key), std::get<1>(key), std::get<2>(key));
    }

    static void show_hsp(const char* kind, const Hsp& hsp) {
        std::printf("  %s HSP lane %u ds %u qs %u length %u score %u\n", kind, std::get<0>(hsp), std::get<1>(hsp),
                    std::get<2>(hsp), std::get<3>(hsp), std::get<4>(hsp));
    }

    int compare(const Scenario& scenario, const Expected& expected, uint32_t pass) {
        int failures = 0;
        failures += compare_sets("extensions", extended_, expected.extended, show_seed);
        failures += compare_sets("HSPs", hsps_, expected.hsps, show_hsp);
        for (const SeedKey& key : scenario.must_extend)
            if (!extended_.count(key)) {
                show_seed("not extended", key);
                failures++;
            }
        for (const SeedKey& key : scenario.must_drop)
            if (extended_.count(key)) {
                show_seed("not dropped", key);
                failures++;
            }
        for (int lane = 0; lane < kLanes; lane++) {
            uint64_t seeds_in = (dut_->seeds_in >> (32 * lane)) & 0xFFFFFFFFu;
            uint64_t expanded = (dut_->expanded >> (32 * lane)) & 0xFFFFFFFFu;
            uint64_t dropped = (dut_->dropped >> (32 * lane)) & 0xFFFFFFFFu;
            uint64_t early = (dut_->early_drops >> (32 * lane)) & 0xFFFFFFFFu;
            if (seeds_in != expected.seeds[lane] || expanded != expected.expanded[lane]
                || dropped != expected.dropped[lane] || early > dropped) {
                std::printf("FAIL lane %d counters: seeds %llu/%llu expanded %llu/%llu dropped %llu/%llu early %llu\n",
                            lane, (unsigned long long)seeds_in, (unsigned long long)expected.seeds[lane],
                            (unsigned long long)expanded, (unsigned long long)expected.expanded[lane],
                            (unsigned long long)dropped, (unsigned long long)expected.dropped[lane],
                            (unsigned long long)early);
                failures++;
            }
        }
        if (dut_->issued != expected.extended.size() || dut_->faults != expected.faults) {
            std::printf("FAIL counters: issued %u/%zu faults %u/%llu\n", dut_->issued, expected.extended.size(),
                        dut_->faults, (unsigned long long)expected.faults);
            failures++;
        }
        (void)pass;
        return failures;
    }

    // Inputs for the next edge
    void drive() {
        bool in_reset = reset_until_ >= cycle_;
        bool reset_due = !resets_.empty() && cycle_ >= resets_.front();
        if (reset_due && options_.reset_on_issue && (!dut_->issue_valid || in_reset)
            && cycle_ < resets_.front() + 20000)
            reset_due = false;
        if (reset_due) {
            // The ext domain resets at once, the indication follows two cycles later
            resets_.erase(resets_.begin());
            uint32_t length = random_.range(1, 40);
            reset_begin_ = cycle_;
            reset_indication_ = cycle_ + 2;
            reset_until_ = cycle_ + 2 + length + 3;
            indication_until_ = cycle_ + 2 + length;
            for (Unit& unit : units_)
                unit.active = false;
            reports_.clear();
            stale_report_ = true;
            in_reset = true;
        }
        dut_->ext_reset = cycle_ >= reset_indication_ && cycle_ < indication_until_;

        // Seeds
        uint8_t valid = 0;
        for (int lane = 0; lane < kLanes; lane++) {
            const auto& seeds = scenario_->seeds[lane];
            bool full_rate = scenario_->name == "rate" || scenario_->name == "suppressed";
            if (fed_[lane] < seeds.size() && (full_rate || random_.chance(lane_rate_[lane]))
                && cycle_ >= pass_begin_ + seeds[fed_[lane]].not_before) {
                const Seed& seed = seeds[fed_[lane]];
                uint32_t* words = dut_->seed.data();
                int low = 43 * lane;
                tb::set_bits(words, low + 40, 3, seed.prior);
                tb::set_bits(words, low + 13, 27, seed.position);
                tb::set_bits(words, low + 8, 5, seed.slot);
                tb::set_bits(words, low + 0, 8, seed.qpos);
                valid |= uint8_t(1u << lane);
            }
        }
        dut_->seed_valid = valid;
        if (random_.chance(0.01)) {
            lane_rate_[0] = random_.chance(0.5) ? 1.0 : 0.3;
            lane_rate_[1] = random_.chance(0.5) ? 1.0 : 0.3;
        }

        bool full_rate = scenario_->name == "rate" || scenario_->name == "suppressed";
        dut_->issue_ready = !in_reset && (full_rate || random_.chance(0.85));
        dut_->hsp_ready = full_rate || random_.chance(0.7);

        // Reports, and one stale completion after each ext reset
        dut_->report_valid = 0;
        if (!in_reset && stale_report_ && random_.chance(0.5)) {
            uint64_t word = 0;
            tb::set_bits(word, 47, 4, random_.below(kUnits));
            tb::set_bits(word, 45, 2, (epoch_ + 3) & 3);
            tb::set_bits(word, 44, 1, 1);
            tb::set_bits(word, 30, 13, 0);
            tb::set_bits(word, 17, 13, 8191);
            dut_->report = word;
            dut_->report_valid = 1;
            offering_stale_ = true;
        } else if (!in_reset && !reports_.empty() && (full_rate || random_.chance(0.8))) {
            dut_->report = reports_.front();
            dut_->report_valid = 1;
            offering_stale_ = false;
        }
    }

    void sample() {
        if (dut_->rst && (dut_->seed_ready || dut_->report_ready || dut_->issue_valid || dut_->hsp_valid)) {
            if (port_errors_ < 5)
                std::printf("FAIL cycle %llu: in reset, seed_ready %u report_ready %u issue_valid %u hsp_valid %u\n",
                            (unsigned long long)cycle_, dut_->seed_ready, dut_->report_ready, dut_->issue_valid,
                            dut_->hsp_valid);
            port_errors_++;
        }
        for (int lane = 0; lane < kLanes; lane++)
            seed_fire_[lane] = ((dut_->seed_valid >> lane) & 1) && ((dut_->seed_ready >> lane) & 1);

        // Misses, split by what was missing. A unit miss with units left in
        // the free list waited for the refill of its lane.
        for (int lane = 0; lane < kLanes; lane++)
            if ((dut_->probe_miss >> lane) & 1) {
                bool extend = (dut_->probe_extend >> lane) & 1;
                misses_[extend ? 0 : 1]++;
                if (extend && dut_->probe_free_any)
                    misses_[2]++;
            }

        // An ext reset that meets an issue offered and not taken
        if (dut_->ext_reset && cycle_ == reset_indication_ && dut_->issue_valid == 0
            && dut_->probe_issue_full)
            issue_resets_++;
        issue_fire_ = dut_->issue_valid && dut_->issue_ready;
        report_fire_ = dut_->report_valid && dut_->report_ready;
        hsp_fire_ = dut_->hsp_valid && dut_->hsp_ready;
        if (issue_fire_)
            issue_word_ = {dut_->issue[0], dut_->issue[1], dut_->issue[2]};
        if (hsp_fire_)
            hsp_word_ = {dut_->hsp[0], dut_->hsp[1], dut_->hsp[2]};
    }

    void update() {
        for (int lane = 0; lane < kLanes; lane++)
            if (seed_fire_[lane]) {
                uint64_t due = pass_begin_ + scenario_->seeds[lane][fed_[lane]].not_before;
                longest_lag_ = std::max(longest_lag_, cycle_ - std::min(cycle_, due));
                fed_[lane]++;
                last_feed_ = cycle_;
            }

        if (issue_fire_) {
            const uint32_t* words = issue_word_.data();
            uint32_t unit = uint32_t(tb::get_bits(words, 69, 4));
            Unit& model = units_[unit];
            if (model.active) {
                std::printf("FAIL cycle %llu: unit %u issued while busy\n", (unsigned long long)cycle_, unit);
                errors_++;
            }
            model = Unit{};
            model.active = true;
            model.epoch = uint32_t(tb::get_bits(words, 67, 2));
            epoch_ = model.epoch;
            model.lane = uint32_t(tb::get_bits(words, 66, 1));
            model.position = uint32_t(tb::get_bits(words, 39, 27));
            model.query = uint32_t(tb::get_bits(words, 26, 13));
            uint32_t query_lo = uint32_t(tb::get_bits(words, 13, 13));
            uint32_t query_hi = uint32_t(tb::get_bits(words, 0, 13));
            if (model.query < query_lo || model.query + 10 > query_hi) {
                std::printf("FAIL cycle %llu: issue q %u outside %u..%u\n", (unsigned long long)cycle_,
                            model.query, query_lo, query_hi);
                errors_++;
            }
            model.result = extension_of(*scenario_, model.lane, model.position, model.query, query_lo, query_hi);
            model.begin = cycle_ + 4 + options_.rate.fetch_cycles;
        }

        if (report_fire_) {
            if (offering_stale_) {
                stale_report_ = false;
            } else {
                uint64_t word = reports_.front();
                reports_.pop_front();
                if (tb::get_bits(word, 44, 1)) {
                    const auto& done = completed_.front();
                    extended_.insert(done);
                    completed_.pop_front();
                }
            }
        }

        if (hsp_fire_) {
            const uint32_t* words = hsp_word_.data();
            hsps_.insert({uint32_t(tb::get_bits(words, 71, 1)), uint32_t(tb::get_bits(words, 44, 27)),
                          uint32_t(tb::get_bits(words, 31, 13)), uint32_t(tb::get_bits(words, 17, 14)),
                          uint32_t(tb::get_bits(words, 0, 17))});
        }

        // Units publish their right end, then complete
        if (reset_until_ < cycle_) {
            for (uint32_t u = 0; u < kUnits; u++) {
                Unit& unit = units_[u];
                if (!unit.active || cycle_ < unit.begin)
                    continue;
                const Extension& result = unit.result;
                uint64_t elapsed = cycle_ - unit.begin;
                if (!result.fault && unit.step < result.steps
                    && elapsed >= uint64_t(result.duration) * (unit.step + 1) / (result.steps + 2)) {
                    uint32_t span = result.q_end - (unit.query + 10);
                    uint32_t end = unit.query + 10 + span * (unit.step + 1) / result.steps;
                    push_report(u, unit.epoch, false, false, 0, end, 0);
                    unit.step++;
                }
                if (elapsed >= result.duration) {
                    push_report(u, unit.epoch, true, result.fault, result.q_start, result.q_end, result.score);
                    completed_.push_back({unit.lane, unit.position, unit.query});
                    unit.active = false;
                }
            }
        } else {
            completed_.clear();
        }
    }

    void push_report(uint32_t unit, uint32_t epoch, bool done, bool fault, uint32_t q_start, uint32_t q_end,
                     uint32_t score) {
        uint64_t word = 0;
        tb::set_bits(word, 47, 4, unit);
        tb::set_bits(word, 45, 2, epoch);
        tb::set_bits(word, 44, 1, done);
        tb::set_bits(word, 43, 1, fault);
        tb::set_bits(word, 30, 13, q_start);
        tb::set_bits(word, 17, 13, q_end);
        tb::set_bits(word, 0, 17, score);
        reports_.push_back(word);
    }

    Options options_;
    tb::Random random_;
    std::unique_ptr<Valz_dispatch> dut_;
    const Scenario* scenario_ = nullptr;
    uint64_t cycle_ = 0;
    uint64_t pass_begin_ = 0;
    uint64_t last_feed_ = 0;
    uint64_t longest_lag_ = 0;     // cycles from a seed's arrival to its take
    int errors_ = 0;
    uint64_t port_errors_ = 0;

    std::array<size_t, kLanes> fed_{};
    std::array<double, kLanes> lane_rate_{1.0, 1.0};
    std::array<Unit, kUnits> units_{};
    std::deque<uint64_t> reports_;
    std::deque<SeedKey> completed_;
    std::multiset<SeedKey> extended_;
    std::multiset<Hsp> hsps_;
    std::vector<uint64_t> resets_;
    uint64_t reset_begin_ = 0, reset_indication_ = 0, indication_until_ = 0, reset_until_ = 0;
    uint32_t epoch_ = 0;
    bool stale_report_ = false;
    std::array<uint64_t, 3> misses_{};
    uint32_t issue_resets_ = 0;
    bool offering_stale_ = false;

    std::array<bool, kLanes> seed_fire_{};
    bool issue_fire_ = false, report_fire_ = false, hsp_fire_ = false;
    std::array<uint32_t, 3> issue_word_{}, hsp_word_{};
};

}  // namespace

int main(int argc, char** argv) {
    Verilated::commandArgs(argc, argv);
    Options options;
    for (int i = 1; i < argc; i++) {
        std::string arg = argv[i];
        auto value = [&](const char* name) -> const char* {
            size_t length = std::strlen(name);
            return arg.compare(0, length, name) == 0 ? arg.c_str() + length : nullptr;
        };
        if (const char* v = value("--seed="))
            options.seed = std::strtoull(v, nullptr, 0);
        else if (const char* v = value("--seeds="))
            options.seeds_per_lane = uint32_t(std::strtoul(v, nullptr, 0));
        else if (const char* v = value("--ext-resets="))
            options.ext_resets = uint32_t(std::strtoul(v, nullptr, 0));
        else if (const char* v = value("--aborts="))
            options.aborts = uint32_t(std::strtoul(v, nullptr, 0));
        else if (const char* v = value("--passes="))
            options.passes = uint32_t(std::strtoul(v, nullptr, 0));
        else if (const char* v = value("--scenario="))
            options.scenario = v;
        else if (const char* v = value("--inject="))
            options.inject = v;
        else if (const char* v = value("--homology-words="))
            options.rate.words = uint32_t(std::strtoul(v, nullptr, 0));
        else if (const char* v = value("--extension-cycles="))
            options.rate.extension_cycles = uint32_t(std::strtoul(v, nullptr, 0));
        else if (const char* v = value("--extension-steps="))
            options.rate.extension_steps = uint32_t(std::strtoul(v, nullptr, 0));
        else if (const char* v = value("--fetch-cycles="))
            options.rate.fetch_cycles = uint32_t(std::strtoul(v, nullptr, 0));
        else if (const char* v = value("--min-rate="))
            options.min_rate = std::strtod(v, nullptr);
        else if (const char* v = value("--spacing="))
            options.rate.spacing = uint32_t(std::strtoul(v, nullptr, 0));
        else if (const char* v = value("--identity="))
            options.rate.identity = std::strtod(v, nullptr);
        else if (const char* v = value("--max-lag="))
            options.max_lag = std::strtoull(v, nullptr, 0);
        else if (arg == "--unpaced")
            options.rate.paced = false;
        else if (arg == "--left-seed")
            options.rate.left_seed = true;
        else if (arg == "--reset-on-issue")
            options.reset_on_issue = true;
        else if (arg == "--near-zero")
            options.near_zero = true;
        else if (arg == "--near-end")
            options.near_end = true;
        else if (arg.rfind("+", 0) != 0) {
            std::printf("unknown option %s\n", arg.c_str());
            return 2;
        }
    }
    if (options.rate.words < 1 || options.rate.words > 246) {
        std::printf("homology words must be 1 to 246\n");
        return 2;
    }
    Bench bench(options);
    int failures = bench.run();
    std::printf("%s\n", failures ? "TEST FAILED" : "TEST PASSED");
    return failures ? 1 : 0;
}
