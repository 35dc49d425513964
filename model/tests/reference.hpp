// ============================================================================
// reference.hpp    Plain reference search for the model tests
// ============================================================================
#pragma once

#include <algorithm>
#include <array>
#include <cstdint>
#include <map>
#include <set>
#include <string>
#include <tuple>
#include <vector>

#include "alz/model.hpp"

namespace ref {

// ----------------------------------------------------------------------------
// Hash and set index
// ----------------------------------------------------------------------------
constexpr uint32_t kMask22 = 0x3FFFFF;

inline uint32_t hash(uint32_t word)
{
    uint32_t x = word & kMask22;
    x ^= x >> 11;
    x ^= (x << 6) & kMask22;
    x ^= x >> 9;
    return x;
}

inline uint32_t unhash(uint32_t h)
{
    uint32_t x = h & kMask22;
    x ^= (x >> 9) ^ (x >> 18);
    x ^= ((x << 6) ^ (x << 12) ^ (x << 18)) & kMask22;
    x ^= x >> 11;
    return x;
}

inline uint32_t set_index(uint32_t h, int select)
{
    uint32_t tag = h >> 10;
    uint32_t mixed = 0;
    for (int j = 0; j < 10; ++j)
        mixed |= ((tag >> ((j + select) % 12)) & 1u) << j;
    return (h & 0x3FF) ^ mixed;
}

// ----------------------------------------------------------------------------
// Bases
// ----------------------------------------------------------------------------
inline uint32_t word_at(const std::vector<uint8_t>& bases, size_t position)
{
    uint32_t word = 0;
    for (size_t k = 0; k < 11; ++k)
        word = (word << 2) | (bases[position + k] & 3u);
    return word;
}

inline std::vector<uint8_t> parse_bases(const std::string& text)
{
    std::vector<uint8_t> bases;
    for (char c : text) {
        switch (c) {
        case 'A': bases.push_back(0); break;
        case 'C': bases.push_back(1); break;
        case 'G': bases.push_back(2); break;
        case 'T': bases.push_back(3); break;
        default: break;
        }
    }
    return bases;
}

inline std::vector<uint8_t> word_bases(uint32_t word)
{
    std::vector<uint8_t> bases(11);
    for (int k = 0; k < 11; ++k)
        bases[k] = (word >> (2 * (10 - k))) & 3u;
    return bases;
}

// ----------------------------------------------------------------------------
// Slot table
// ----------------------------------------------------------------------------
struct Entry {
    uint32_t word = 0;
    uint32_t position = 0;
};

struct Table {
    bool used = false;
    bool failed = false;
    int select = -1;
    std::vector<Entry> words;                     // distinct words, first-position order
    std::map<uint32_t, uint32_t> first;           // word to first position
    std::array<std::vector<Entry>, 1024> sets;    // ways in fill order
    std::array<uint32_t, 1024> pointer{};         // THIRD index of way 2
    std::array<uint32_t, 3> third{};
    uint32_t thirds = 0;
    std::array<uint8_t, 256> next{};
};

inline bool masked(const alz::Slot& slot, uint32_t position)
{
    return (slot.mask[position / 64] >> (position % 64)) & 1u;
}

inline Table build(const alz::Case& search_case, int slot_index)
{
    const alz::Slot& slot = search_case.slots[slot_index];
    Table table;
    table.used = slot.used;
    table.next.fill(255);
    if (!slot.used)
        return table;

    std::map<uint32_t, uint32_t> last;
    for (uint32_t i = 0; i + 11 <= slot.length; ++i) {
        if (masked(slot, i))
            continue;
        uint32_t word = word_at(search_case.store, slot.base + i);
        auto found = last.find(word);
        if (found == last.end()) {
            table.first[word] = i;
            table.words.push_back({word, i});
        } else {
            table.next[found->second] = uint8_t(i);
        }
        last[word] = i;
    }

    for (int select = 0; select < 8 && table.select < 0; ++select) {
        std::array<int, 1024> count{};
        for (const Entry& entry : table.words)
            ++count[set_index(hash(entry.word), select)];
        int full = 0;
        bool fits = true;
        for (int c : count) {
            fits = fits && c <= 3;
            full += c == 3;
        }
        if (fits && full <= 3)
            table.select = select;
    }
    if (table.select < 0) {
        table.failed = true;
        table.first.clear();
        return table;
    }

    for (const Entry& entry : table.words) {
        uint32_t set = set_index(hash(entry.word), table.select);
        table.sets[set].push_back(entry);
        if (table.sets[set].size() == 3) {
            table.pointer[set] = table.thirds;
            table.third[table.thirds++] = entry.position;
        }
    }
    return table;
}

inline int lookup(const Table& table, uint32_t word)
{
    auto found = table.first.find(word);
    return found == table.first.end() ? -1 : int(found->second);
}

// Packed row, with the tag of an empty way left at zero
inline uint64_t row(const Table& table, uint32_t set)
{
    const std::vector<Entry>& ways = table.sets[set];
    uint64_t value = 0;
    value |= uint64_t(ways.size() > 0 ? hash(ways[0].word) >> 10 : 0) << 0;
    value |= uint64_t(ways.size() > 0 ? ways[0].position : 255) << 12;
    value |= uint64_t(ways.size() > 1 ? hash(ways[1].word) >> 10 : 0) << 20;
    value |= uint64_t(ways.size() > 1 ? ways[1].position : 255) << 32;
    value |= uint64_t(ways.size() > 2 ? hash(ways[2].word) >> 10 : 0) << 40;
    value |= uint64_t(ways.size() > 2 ? table.pointer[set] : 3) << 52;
    return value;
}

// Row without the tags of empty ways, whose value is free
inline uint64_t defined_fields(uint64_t row_value)
{
    uint64_t value = row_value;
    if (((value >> 12) & 0xFF) == 255)
        value &= ~uint64_t(0xFFF);
    if (((value >> 32) & 0xFF) == 255)
        value &= ~(uint64_t(0xFFF) << 20);
    if (((value >> 52) & 0x3) == 3)
        value &= ~(uint64_t(0xFFF) << 40);
    return value & ((uint64_t(1) << 54) - 1);
}

// ----------------------------------------------------------------------------
// Window qualification, taken from the group definition
// ----------------------------------------------------------------------------
struct Release {
    uint32_t position = 0;
    uint32_t release = 0;
    bool operator==(const Release& other) const
    {
        return position == other.position && release == other.release;
    }
};

inline std::vector<Release> qualify(const std::vector<uint32_t>& hits, uint32_t threshold,
                                    uint32_t window)
{
    std::vector<Release> released;
    size_t count = hits.size();
    for (size_t i = 0; i < count; ++i) {
        size_t lowest = i + 1 >= threshold ? i + 1 - threshold : 0;
        for (size_t k = lowest; k <= i && k + threshold <= count; ++k) {
            if (hits[k + threshold - 1] - hits[k] < window) {
                released.push_back({hits[i], hits[k + threshold - 1]});
                break;
            }
        }
    }
    return released;
}

// Same rule as the window unit applies it: last T - 1 hits with sent flags
inline std::vector<Release> qualify_unit(const std::vector<uint32_t>& hits,
                                         uint32_t threshold, uint32_t window)
{
    std::vector<Release> released;
    std::vector<std::pair<uint32_t, bool>> history;
    for (uint32_t y : hits) {
        history.push_back({y, false});
        if (history.size() > threshold)
            history.erase(history.begin());
        if (history.size() == threshold && y - history.front().first < window) {
            for (auto& [position, sent] : history) {
                if (!sent) {
                    released.push_back({position, y});
                    sent = true;
                }
            }
        }
    }
    std::sort(released.begin(), released.end(),
              [](const Release& a, const Release& b) { return a.position < b.position; });
    return released;
}

// ----------------------------------------------------------------------------
// Extension
// ----------------------------------------------------------------------------
struct Hsp {
    bool fault = false;
    int64_t qs = 0;
    int64_t qe = 0;
    int64_t ds = 0;
    int64_t length = 0;
    int64_t score = 0;
};

inline Hsp extend(const alz::Case& search_case, int64_t p, int64_t q, int64_t query_lo,
                  int64_t query_hi)
{
    const alz::Registers& regs = search_case.regs;
    const std::vector<uint8_t>& chunk = search_case.chunk;
    const std::vector<uint8_t>& store = search_case.store;
    int64_t n = int64_t(chunk.size());
    int64_t reward = regs.reward;
    int64_t penalty = regs.penalty;
    int64_t xdrop = regs.xdrop;

    Hsp hsp;
    for (int64_t k = 0; k < 11; ++k) {
        if (chunk[p + k] != store[q + k]) {
            hsp.fault = true;
            return hsp;
        }
    }

    int64_t running = 0, best_right = 0, step_right = 0;
    for (int64_t i = 1;; ++i) {
        int64_t pp = p + 10 + i, qq = q + 10 + i;
        if (pp > n - 1 || qq > query_hi)
            break;
        running += chunk[pp] == store[qq] ? reward : -penalty;
        if (running > best_right) {
            best_right = running;
            step_right = i;
        }
        if (best_right - running > xdrop)
            break;
    }

    int64_t best_left = 0, step_left = 0;
    running = 0;
    for (int64_t j = 1;; ++j) {
        int64_t pp = p - j, qq = q - j;
        if (pp < 0 || qq < query_lo)
            break;
        running += chunk[pp] == store[qq] ? reward : -penalty;
        if (running > best_left) {
            best_left = running;
            step_left = j;
        }
        if (best_left - running > xdrop)
            break;
    }

    hsp.qs = q - step_left;
    hsp.qe = q + 10 + step_right;
    hsp.ds = p - step_left;
    hsp.length = hsp.qe - hsp.qs + 1;
    hsp.score = 11 * reward + best_right + best_left;
    return hsp;
}

// ----------------------------------------------------------------------------
// Whole search
// ----------------------------------------------------------------------------
using PairKey = std::tuple<uint32_t, uint32_t, uint32_t, uint32_t, uint32_t>;  // lane ds qs length score
using SeedKey = std::tuple<uint32_t, uint32_t, uint32_t, uint32_t, uint32_t>;  // lane r slot p qpos

inline PairKey key(const alz::Pair& pair)
{
    return {pair.lane, pair.ds, pair.qs, pair.length, pair.score};
}

inline SeedKey key(const alz::Seed& seed)
{
    return {seed.lane, seed.release, seed.slot, seed.position, seed.qpos};
}

inline std::string text(const PairKey& k)
{
    return "lane " + std::to_string(std::get<0>(k)) + " ds " + std::to_string(std::get<1>(k)) +
           " qs " + std::to_string(std::get<2>(k)) + " len " + std::to_string(std::get<3>(k)) +
           " score " + std::to_string(std::get<4>(k));
}

inline std::string seed_text(const SeedKey& k)
{
    return "lane " + std::to_string(std::get<0>(k)) + " r " + std::to_string(std::get<1>(k)) +
           " slot " + std::to_string(std::get<2>(k)) + " p " + std::to_string(std::get<3>(k)) +
           " qpos " + std::to_string(std::get<4>(k));
}

struct Counts {
    uint64_t hits[2] = {0, 0};
    uint64_t seeds[2] = {0, 0};
    uint64_t expanded[2] = {0, 0};
    uint64_t dropped[2] = {0, 0};
    uint64_t suppressed[2] = {0, 0};
    uint64_t extended[2] = {0, 0};
    uint64_t regions[2] = {0, 0};
    uint64_t hull_losses = 0;
    uint64_t slots_failed = 0;
};

struct Outcome {
    std::vector<PairKey> pairs;   // sorted
    std::vector<SeedKey> seeds;   // queue order, lane 0 first
    Counts counts;
};

struct Coverage {
    bool valid = false;
    int64_t lo = 0;
    int64_t hi = 0;
};

inline bool inside_union(const std::vector<std::pair<int64_t, int64_t>>& intervals, int64_t lo,
                         int64_t hi)
{
    std::vector<std::pair<int64_t, int64_t>> sorted = intervals;
    std::sort(sorted.begin(), sorted.end());
    int64_t reach = lo;
    for (const auto& [a, b] : sorted) {
        if (a > reach)
            break;
        reach = std::max(reach, b + 1);
        if (reach > hi)
            return true;
    }
    return false;
}

inline Outcome search(const alz::Case& search_case, const alz::Options& options = {})
{
    const alz::Registers& regs = search_case.regs;
    int64_t n = int64_t(search_case.chunk.size());
    int64_t midpoint = regs.midpoint;
    int64_t guard = regs.guard;
    uint32_t threshold = options.force_t1 ? 1 : regs.threshold;
    uint32_t window = regs.window;

    std::vector<Table> tables;
    Outcome outcome;
    for (int s = 0; s < alz::kSlots; ++s) {
        tables.push_back(build(search_case, s));
        outcome.counts.slots_failed += tables.back().failed;
    }

    int lanes = options.one_lane ? 1 : 2;
    for (int lane = 0; lane < lanes; ++lane) {
        int64_t lo = 0, hi = n;
        if (!options.one_lane) {
            lo = lane == 0 ? 0 : std::max<int64_t>(0, midpoint - guard);
            hi = lane == 0 ? std::min<int64_t>(n, midpoint + guard) : n;
        }

        // hits and releases
        std::vector<SeedKey> seeds;
        for (int s = 0; s < alz::kSlots; ++s) {
            const Table& table = tables[s];
            if (!table.used || table.failed)
                continue;
            std::vector<uint32_t> hits;
            std::map<uint32_t, uint32_t> qpos;
            for (int64_t p = lo; p + 10 <= hi - 1; ++p) {
                int first = lookup(table, word_at(search_case.chunk, size_t(p)));
                if (first >= 0) {
                    hits.push_back(uint32_t(p));
                    qpos[uint32_t(p)] = uint32_t(first);
                }
            }
            outcome.counts.hits[lane] += hits.size();
            std::vector<Release> released = qualify(hits, threshold, window);
            std::set<uint32_t> events;
            for (const Release& r : released) {
                seeds.push_back({uint32_t(lane), r.release, uint32_t(s), r.position,
                                 qpos[r.position]});
                events.insert(r.release);
            }
            int64_t previous = -1;
            for (uint32_t r : events) {
                if (previous < 0 || int64_t(r) - previous >= int64_t(window))
                    ++outcome.counts.regions[lane];
                previous = r;
            }
        }
        std::sort(seeds.begin(), seeds.end());
        outcome.counts.seeds[lane] += seeds.size();
        outcome.seeds.insert(outcome.seeds.end(), seeds.begin(), seeds.end());

        // expansion, filter and extension
        std::map<int64_t, Coverage> coverage;
        std::map<int64_t, std::vector<std::pair<int64_t, int64_t>>> extended;
        std::set<std::tuple<uint32_t, int64_t, int64_t>> expanded;
        for (const SeedKey& seed : seeds) {
            uint32_t s = std::get<2>(seed);
            int64_t p = std::get<3>(seed);
            const alz::Slot& slot = search_case.slots[s];
            for (uint32_t i = std::get<4>(seed); i != 255; i = tables[s].next[i]) {
                ++outcome.counts.expanded[lane];
                int64_t q = int64_t(slot.base) + i;
                int64_t d = p - q;
                // suppressed when the filter has already taken (p - 1, q - 1) of this slot
                expanded.insert({s, p, q});
                if (options.suppress && expanded.count({s, p - 1, q - 1})) {
                    ++outcome.counts.suppressed[lane];
                    ++outcome.counts.dropped[lane];
                    continue;
                }
                Coverage& c = coverage[d];
                if (c.valid && c.lo <= q && q + 10 <= c.hi) {
                    ++outcome.counts.dropped[lane];
                    if (!inside_union(extended[d], q, q + 10))
                        ++outcome.counts.hull_losses;
                    continue;
                }
                if (options.exact_intervals && inside_union(extended[d], q, q + 10)) {
                    ++outcome.counts.dropped[lane];
                    continue;
                }
                Hsp hsp = extend(search_case, p, q, slot.query_lo, slot.query_hi);
                if (hsp.fault)
                    continue;
                ++outcome.counts.extended[lane];
                extended[d].push_back({hsp.qs, hsp.qe});
                if (!options.exact_intervals) {
                    // live part first: coordinates at or above q - W + 1
                    int64_t live = std::max<int64_t>(0, q - int64_t(regs.window) + 1);
                    if (c.valid && c.hi < live)
                        c.valid = false;
                    if (c.valid) {
                        c.lo = std::min(std::max(c.lo, live), hsp.qs);
                        c.hi = std::max(c.hi, hsp.qe);
                    } else {
                        c = {true, hsp.qs, hsp.qe};
                    }
                }

                int owner = options.one_lane ? 0 : (hsp.ds < midpoint ? 0 : 1);
                bool reported = owner == lane && hsp.ds >= int64_t(regs.report_lo) &&
                                hsp.ds < int64_t(regs.report_hi) &&
                                hsp.score >= int64_t(regs.report_min);
                if (reported) {
                    outcome.pairs.push_back({uint32_t(lane), uint32_t(hsp.ds), uint32_t(hsp.qs),
                                             uint32_t(hsp.length), uint32_t(hsp.score)});
                }
            }
        }
    }
    std::sort(outcome.pairs.begin(), outcome.pairs.end());
    return outcome;
}

inline std::vector<PairKey> pairs_of(const alz::Result& result)
{
    std::vector<PairKey> keys;
    for (const alz::Pair& pair : result.pairs)
        keys.push_back(key(pair));
    std::sort(keys.begin(), keys.end());
    return keys;
}

inline std::vector<SeedKey> seeds_of(const alz::Result& result)
{
    std::vector<SeedKey> keys;
    for (const alz::Seed& seed : result.seeds)
        keys.push_back(key(seed));
    return keys;
}

}  // namespace ref
