// ============================================================================
// search.cpp    Lanes, windows, diagonal filter and extension
// ============================================================================
#include "internal.hpp"

#include <algorithm>
#include <deque>
#include <random>
#include <stdexcept>
#include <tuple>
#include <unordered_map>

namespace alz {

bool Pair::operator<(const Pair& other) const {
    return std::tie(ds, qs, length, score, lane) <
           std::tie(other.ds, other.qs, other.length, other.score, other.lane);
}

bool Pair::operator==(const Pair& other) const {
    return lane == other.lane && ds == other.ds && qs == other.qs && length == other.length &&
           score == other.score;
}

// ============================================================================
// Validation
// ============================================================================
namespace {

void require(bool condition, const std::string& message) {
    if (!condition) throw std::runtime_error(message);
}

std::string range_text(const char* name, uint64_t value, uint64_t low, uint64_t high) {
    return std::string(name) + " " + std::to_string(value) + " outside " + std::to_string(low) +
           " to " + std::to_string(high);
}

void require_range(const char* name, uint64_t value, uint64_t low, uint64_t high) {
    require(value >= low && value <= high, range_text(name, value, low, high));
}

}  // namespace

void validate_case(const Case& search_case) {
    const Registers& regs = search_case.regs;
    require_range("threshold", regs.threshold, 1, 8);
    require_range("window", regs.window, regs.threshold, 255);
    require_range("reward", regs.reward, 1, 15);
    require_range("penalty", regs.penalty, 1, 15);
    require_range("xdrop", regs.xdrop, 1, 255);
    require_range("report_min", regs.report_min, 0, (1u << 17) - 1);
    require_range("guard", regs.guard, 0, 16383);
    require_range("chunk_len", regs.chunk_len, kWordBases, kChunkMax);
    require_range("midpoint", regs.midpoint, 1, regs.chunk_len - 1);
    require_range("report_lo", regs.report_lo, 0, (1u << 27) - 1);
    require_range("report_hi", regs.report_hi, 0, (1u << 28) - 1);

    require(search_case.chunk.size() == regs.chunk_len,
            "chunk holds " + std::to_string(search_case.chunk.size()) + " bases but chunk_len is " +
                std::to_string(regs.chunk_len));
    require(search_case.store.size() == static_cast<size_t>(kStoreBases),
            "query store holds " + std::to_string(search_case.store.size()) + " bases, not 8192");
    for (size_t i = 0; i < search_case.store.size(); ++i)
        require(search_case.store[i] <= 3, "store base " + std::to_string(i) + " is not 0 to 3");
    uint8_t any_bad = 0;
    for (uint8_t base : search_case.chunk) any_bad |= base & ~3u;
    if (any_bad) {
        for (size_t i = 0; i < search_case.chunk.size(); ++i)
            require(search_case.chunk[i] <= 3, "chunk base " + std::to_string(i) + " is not 0 to 3");
    }

    for (int s = 0; s < kSlots; ++s) {
        const Slot& slot = search_case.slots[s];
        if (!slot.used) continue;
        std::string name = "slot " + std::to_string(s) + " ";
        require_range((name + "length").c_str(), slot.length, kWordBases, kPieceMax);
        require_range((name + "base").c_str(), slot.base, 0, kStoreBases - 1);
        require_range((name + "query_lo").c_str(), slot.query_lo, 0, slot.base);
        require_range((name + "query_hi").c_str(), slot.query_hi, slot.base + slot.length - 1,
                      kStoreBases - 1);
    }
}

// ============================================================================
// Query-limit rule of SLOT_LOAD
// ============================================================================
namespace {

bool shares_coordinates(const Slot& first, const Slot& second) {
    return first.query_lo <= second.query_hi && second.query_lo <= first.query_hi;
}

bool same_limits(const Slot& first, const Slot& second) {
    return first.query_lo == second.query_lo && first.query_hi == second.query_hi;
}

std::string limits_text(int slot, const Slot& piece) {
    return "slot " + std::to_string(slot) + " (query " + std::to_string(piece.query_lo) + " to " +
           std::to_string(piece.query_hi) + ")";
}

}  // namespace

int slot_load_conflict(const Case& search_case, int slot, uint32_t loaded) {
    require(slot >= 0 && slot < kSlots && search_case.slots[slot].used,
            "slot load of slot " + std::to_string(slot) + ", which is not in use");
    const Slot& piece = search_case.slots[slot];
    for (int other = 0; other < kSlots; ++other) {
        if (other == slot || !((loaded >> other) & 1) || !search_case.slots[other].used) continue;
        const Slot& held = search_case.slots[other];
        if (shares_coordinates(piece, held) && !same_limits(piece, held)) return other;
    }
    return -1;
}

uint32_t refused_slots(const Case& search_case) {
    validate_case(search_case);
    uint32_t loaded = 0;
    uint32_t refused = 0;
    for (int s = 0; s < kSlots; ++s) {
        if (!search_case.slots[s].used) continue;
        if (slot_load_conflict(search_case, s, loaded) >= 0)
            refused |= 1u << s;
        else if (build_slot(search_case, s).loaded)
            loaded |= 1u << s;
    }
    return refused;
}

// ============================================================================
// Extension
// ============================================================================
namespace {

struct Scorer {
    const uint8_t* chunk;
    uint32_t chunk_len;
    const uint8_t* store;
    int32_t reward;
    int32_t penalty;
    int32_t xdrop;

    Hsp extend(uint32_t position, uint32_t query, uint32_t query_lo, uint32_t query_hi) const {
        Hsp hsp;
        for (uint32_t k = 0; k < kWordBases; ++k) {
            if (chunk[position + k] != store[query + k]) {
                hsp.fault = true;
                return hsp;
            }
        }

        // right side
        int32_t running = 0;
        int32_t right_best = 0;
        uint32_t right_step = 0;
        for (uint32_t i = 1;; ++i) {
            uint32_t database = position + 10 + i;
            uint32_t coordinate = query + 10 + i;
            if (database >= chunk_len || coordinate > query_hi) break;
            running += chunk[database] == store[coordinate] ? reward : -penalty;
            if (running > right_best) {
                right_best = running;
                right_step = i;
            } else if (right_best - running > xdrop) {
                break;
            }
        }

        // left side
        running = 0;
        int32_t left_best = 0;
        uint32_t left_step = 0;
        for (uint32_t j = 1;; ++j) {
            if (j > position || query < query_lo + j) break;
            running += chunk[position - j] == store[query - j] ? reward : -penalty;
            if (running > left_best) {
                left_best = running;
                left_step = j;
            } else if (left_best - running > xdrop) {
                break;
            }
        }

        hsp.qs = query - left_step;
        hsp.ds = position - left_step;
        hsp.length = (query + 10 + right_step) - hsp.qs + 1;
        hsp.score = static_cast<uint32_t>(kWordBases * reward + right_best + left_best);
        return hsp;
    }
};

Scorer make_scorer(const Case& search_case) {
    return Scorer{search_case.chunk.data(),
                  search_case.regs.chunk_len,
                  search_case.store.data(),
                  static_cast<int32_t>(search_case.regs.reward),
                  static_cast<int32_t>(search_case.regs.penalty),
                  static_cast<int32_t>(search_case.regs.xdrop)};
}

}  // namespace

Hsp extend(const Case& search_case, int slot, uint32_t position, uint32_t query) {
    validate_case(search_case);
    require(slot >= 0 && slot < kSlots && search_case.slots[slot].used,
            "extension on slot " + std::to_string(slot) + ", which is not in use");
    const Slot& piece = search_case.slots[slot];
    require(position + kWordBases <= search_case.regs.chunk_len,
            "seed position " + std::to_string(position) + " leaves no word in the chunk");
    require(query >= piece.query_lo && query + kWordBases - 1 <= piece.query_hi,
            "seed coordinate " + std::to_string(query) + " leaves no word in the query");
    return make_scorer(search_case).extend(position, query, piece.query_lo, piece.query_hi);
}

// ============================================================================
// Fast word index
// ============================================================================
namespace {

struct HitEntry {
    uint8_t slot;
    uint8_t qpos;
};

// Every loaded slot's distinct words, with entries of one word in slot order.
// The scan uses it instead of the row lookup, and check_lookups() proves the
// two agree.
class WordIndex {
public:
    explicit WordIndex(const Case& search_case, const std::array<SlotTable, kSlots>& tables)
        : present_((1u << 22) / 64, 0) {
        std::vector<std::tuple<uint32_t, uint8_t, uint8_t>> all;
        for (int s = 0; s < kSlots; ++s) {
            if (!tables[s].loaded) continue;
            for (const auto& entry : detail::piece_words(search_case, s).distinct)
                all.emplace_back(entry.first, static_cast<uint8_t>(s), entry.second);
        }
        std::sort(all.begin(), all.end());
        entries_.reserve(all.size());
        for (size_t k = 0; k < all.size(); ++k) {
            uint32_t word = std::get<0>(all[k]);
            if (k == 0 || std::get<0>(all[k - 1]) != word) {
                ranges_.emplace(word, std::make_pair(static_cast<uint32_t>(k), static_cast<uint32_t>(k)));
                present_[word >> 6] |= 1ull << (word & 63);
            }
            ranges_[word].second = static_cast<uint32_t>(k + 1);
            entries_.push_back(HitEntry{std::get<1>(all[k]), std::get<2>(all[k])});
        }
    }

    bool maybe(uint32_t word) const { return (present_[word >> 6] >> (word & 63)) & 1; }

    std::pair<const HitEntry*, const HitEntry*> hits(uint32_t word) const {
        auto found = ranges_.find(word);
        if (found == ranges_.end()) return {nullptr, nullptr};
        return {entries_.data() + found->second.first, entries_.data() + found->second.second};
    }

    int first_position(uint32_t word, int slot) const {
        if (!maybe(word)) return -1;
        auto range = hits(word);
        for (const HitEntry* entry = range.first; entry != range.second; ++entry)
            if (entry->slot == slot) return entry->qpos;
        return -1;
    }

private:
    std::vector<uint64_t> present_;
    std::unordered_map<uint32_t, std::pair<uint32_t, uint32_t>> ranges_;
    std::vector<HitEntry> entries_;
};

std::array<SlotTable, kSlots> build_tables(const Case& search_case) {
    std::array<SlotTable, kSlots> tables;
    for (int s = 0; s < kSlots; ++s) tables[s] = build_slot(search_case, s);
    return tables;
}

uint64_t compare_lookup(const WordIndex& index, const std::array<SlotTable, kSlots>& tables,
                        uint32_t word) {
    for (int s = 0; s < kSlots; ++s) {
        int table_position = lookup(tables[s], word);
        int index_position = index.first_position(word, s);
        if (table_position != index_position)
            throw std::runtime_error("word " + std::to_string(word) + " in slot " + std::to_string(s) +
                                     ": table gives " + std::to_string(table_position) +
                                     ", fast index gives " + std::to_string(index_position));
    }
    return kSlots;
}

// Every word of every piece, masked ones included, against every slot
uint64_t compare_piece_words(const Case& search_case, const WordIndex& index,
                             const std::array<SlotTable, kSlots>& tables) {
    uint64_t compared = 0;
    for (const Slot& slot : search_case.slots) {
        if (!slot.used) continue;
        for (uint32_t i = 0; i + kWordBases <= slot.length; ++i)
            compared += compare_lookup(index, tables, detail::store_word(search_case.store, slot.base + i));
    }
    return compared;
}

}  // namespace

uint64_t check_lookups(const Case& search_case, uint64_t samples) {
    validate_case(search_case);
    std::array<SlotTable, kSlots> tables = build_tables(search_case);
    WordIndex index(search_case, tables);
    uint64_t compared = compare_piece_words(search_case, index, tables);

    uint32_t positions = search_case.regs.chunk_len - kWordBases + 1;
    uint64_t stride = std::max<uint64_t>(1, positions / std::max<uint64_t>(1, samples));
    for (uint64_t p = 0; p < positions && samples > 0; p += stride)
        compared += compare_lookup(index, tables, detail::store_word(search_case.chunk, static_cast<uint32_t>(p)));

    std::mt19937 random(12345);
    for (uint64_t k = 0; k < samples; ++k)
        compared += compare_lookup(index, tables, random() & detail::kWordMask);
    return compared;
}

// ============================================================================
// Lane search
// ============================================================================
namespace {

struct Interval {
    uint32_t low;
    uint32_t high;
    bool contains(uint32_t first, uint32_t last) const { return low <= first && last <= high; }
};

// Hardware diagonal table entry. The tag is floor(d / M) + 2 so that the
// negative diagonals (floor -1) keep a non-zero tag, 0 meaning empty.
struct DiagEntry {
    uint16_t tag = 0;
    uint16_t low = 0;
    uint16_t high = 0;
};

constexpr int32_t kDiagTagBias = 2;

int32_t floor_div(int32_t value, int32_t divisor) {
    int32_t quotient = value / divisor;
    if ((value % divisor != 0) && (value < 0)) --quotient;
    return quotient;
}

struct WindowUnit {
    std::array<uint32_t, 8> position{};
    std::array<uint8_t, 8> qpos{};
    std::array<bool, 8> sent{};
    uint32_t held = 0;
    bool has_release = false;
    uint32_t last_release = 0;
};

struct Context {
    const Case& search_case;
    const Options& options;
    const std::array<SlotTable, kSlots>& tables;
    const WordIndex& index;
    Scorer scorer;
    uint32_t threshold;
    uint32_t window;
};

// Expanded seeds that reach the filter, counted over sliding spans of release
// positions. Release positions arrive in ascending order within a lane.
class ArrivalCounter {
public:
    ArrivalCounter(ArrivalPeak& peak, uint32_t lane) : peak_(peak), lane_(lane) {}

    void add(uint32_t release) {
        recent_.push_back(release);
        while (recent_.front() + peak_.span <= release) recent_.pop_front();
        if (recent_.size() > peak_.count[lane_]) {
            peak_.count[lane_] = recent_.size();
            peak_.end[lane_] = release;
        }
    }

private:
    ArrivalPeak& peak_;
    uint32_t lane_;
    std::deque<uint32_t> recent_;
};

class LaneSearch {
public:
    LaneSearch(const Context& context, uint32_t lane, Result& result)
        : context_(context), lane_(lane), result_(result), diag_table_(kDiagEntries) {
        for (ArrivalPeak& peak : result.arrival_peaks) arrivals_.emplace_back(peak, lane);
    }

    void scan(uint32_t begin, uint32_t end) {
        begin_ = begin;
        result_.stats.bases[lane_] = end - begin;
        const uint8_t* chunk = context_.search_case.chunk.data();
        uint32_t word = 0;
        for (uint32_t i = begin; i < end; ++i) {
            word = ((word << 2) | chunk[i]) & detail::kWordMask;
            if (i - begin < kWordBases - 1u || !context_.index.maybe(word)) continue;
            uint32_t position = i - (kWordBases - 1);
            auto range = context_.index.hits(word);
            for (const HitEntry* entry = range.first; entry != range.second; ++entry)
                hit(entry->slot, position, entry->qpos);
        }
    }

private:
    // ------------------------------------------------------------------------
    // Window qualification
    // ------------------------------------------------------------------------
    void hit(uint32_t slot, uint32_t position, uint8_t qpos) {
        ++result_.stats.hits[lane_];
        WindowUnit& unit = units_[slot];
        uint32_t keep = context_.threshold - 1;
        bool qualified = unit.held == keep && position - (keep ? unit.position[0] : position) < context_.window;
        bool sent = false;

        if (qualified) {
            if (!unit.has_release || position - unit.last_release >= context_.window)
                ++result_.stats.regions[lane_];
            unit.has_release = true;
            unit.last_release = position;
            for (uint32_t k = 0; k < unit.held; ++k) {
                if (unit.sent[k]) continue;
                unit.sent[k] = true;
                release(slot, unit.position[k], unit.qpos[k], position);
            }
            release(slot, position, qpos, position);
            sent = true;
        }

        if (keep == 0) return;
        if (unit.held == keep) {
            for (uint32_t k = 1; k < keep; ++k) {
                unit.position[k - 1] = unit.position[k];
                unit.qpos[k - 1] = unit.qpos[k];
                unit.sent[k - 1] = unit.sent[k];
            }
            --unit.held;
        }
        unit.position[unit.held] = position;
        unit.qpos[unit.held] = qpos;
        unit.sent[unit.held] = sent;
        ++unit.held;
    }

    // ------------------------------------------------------------------------
    // Release and expansion
    // ------------------------------------------------------------------------
    void release(uint32_t slot, uint32_t position, uint8_t qpos, uint32_t release_position) {
        ++result_.stats.seeds[lane_];
        if (context_.options.keep_seeds)
            result_.seeds.push_back(Seed{lane_, release_position, slot, position, qpos});

        const SlotTable& table = context_.tables[slot];
        const Slot& piece = context_.search_case.slots[slot];
        bool cut = static_cast<int32_t>(slot) == context_.options.next_end_slot;
        for (uint32_t occurrence = qpos; occurrence != kEmptyPos;
             occurrence = cut && occurrence == context_.options.next_end_position ? kEmptyPos : table.next[occurrence]) {
            ALZ_CHECK(occurrence + kWordBases <= piece.length, "next list leaves the piece");
            ++result_.stats.expanded[lane_];
            if (context_.options.suppress && inside_run(piece, position, occurrence)) {
                ++result_.stats.suppressed[lane_];
                ++result_.stats.dropped[lane_];
                if (!covered(position, piece.base + occurrence)) ++result_.stats.suppressed_uncovered;
                continue;
            }
            for (ArrivalCounter& counter : arrivals_) counter.add(release_position);
            filter(slot, position, piece.base + occurrence);
        }
    }

    // ------------------------------------------------------------------------
    // Exact-run suppression
    // ------------------------------------------------------------------------
    // True when (p - 1, q - 1) is also an expanded seed of the slot in this lane
    bool inside_run(const Slot& piece, uint32_t position, uint32_t occurrence) const {
        if (occurrence == 0 || position == begin_ || detail::masked(piece, occurrence - 1)) return false;
        return context_.search_case.chunk[position - 1] == context_.search_case.store[piece.base + occurrence - 1];
    }

    // ------------------------------------------------------------------------
    // Diagonal filter
    // ------------------------------------------------------------------------
    const Interval* hull_of(int32_t diagonal) const {
        auto found = hull_.find(diagonal);
        return found == hull_.end() ? nullptr : &found->second;
    }

    bool inside_exact(int32_t diagonal, uint32_t query) const {
        auto found = exact_.find(diagonal);
        if (found == exact_.end()) return false;
        for (const Interval& interval : found->second)
            if (interval.contains(query, query + kWordBases - 1)) return true;
        return false;
    }

    bool covered(uint32_t position, uint32_t query) const {
        int32_t diagonal = static_cast<int32_t>(position) - static_cast<int32_t>(query);
        if (context_.options.exact_intervals) return inside_exact(diagonal, query);
        const Interval* hull = hull_of(diagonal);
        return hull && hull->contains(query, query + kWordBases - 1);
    }

    void filter(uint32_t slot, uint32_t position, uint32_t query) {
        int32_t diagonal = static_cast<int32_t>(position) - static_cast<int32_t>(query);
        uint32_t word_end = query + kWordBases - 1;

        auto hull_found = hull_.find(diagonal);
        const Interval* hull = hull_found == hull_.end() ? nullptr : &hull_found->second;
        check_diag_table(diagonal, hull);

        bool inside_hull = hull && hull->contains(query, word_end);
        bool exact = inside_exact(diagonal, query);

        bool drop = context_.options.exact_intervals ? exact : inside_hull;
        if (!context_.options.exact_intervals && inside_hull && !exact)
            ++result_.stats.hull_losses;
        if (drop) {
            ++result_.stats.dropped[lane_];
            return;
        }

        ++result_.stats.extended[lane_];
        const Slot& piece = context_.search_case.slots[slot];
        Hsp hsp = context_.scorer.extend(position, query, piece.query_lo, piece.query_hi);
        if (hsp.fault) {
            ++result_.stats.faults;
            return;
        }

        // coverage, cut to its live part before the hull
        Interval covered{hsp.qs, hsp.qs + hsp.length - 1};
        uint32_t live = query + 1 > context_.window ? query + 1 - context_.window : 0;
        if (hull && hull->high < live) {
            hull_found->second = covered;
        } else if (hull) {
            hull_found->second.low = std::min(std::max(hull->low, live), covered.low);
            hull_found->second.high = std::max(hull->high, covered.high);
        } else {
            hull_found = hull_.emplace(diagonal, covered).first;
        }
        write_diag_table(diagonal, hull_found->second);
        add_exact(diagonal, covered);

        report(hsp);
    }

    // Covered coordinates as disjoint, non-adjacent intervals, so that a word
    // is inside the union exactly when it is inside one of them.
    void add_exact(int32_t diagonal, const Interval& covered) {
        std::vector<Interval>& intervals = exact_[diagonal];
        Interval merged = covered;
        std::vector<Interval> kept;
        kept.reserve(intervals.size() + 1);
        for (const Interval& interval : intervals) {
            if (interval.high + 1 < merged.low || merged.high + 1 < interval.low) {
                kept.push_back(interval);
            } else {
                merged.low = std::min(merged.low, interval.low);
                merged.high = std::max(merged.high, interval.high);
            }
        }
        kept.push_back(merged);
        intervals.swap(kept);
    }

    // ------------------------------------------------------------------------
    // Diagonal table, checked against the unbounded map
    // ------------------------------------------------------------------------
    DiagEntry& diag_entry(int32_t diagonal, uint16_t& tag) {
        int32_t quotient = floor_div(diagonal, kDiagEntries);
        ALZ_CHECK(quotient + kDiagTagBias > 0 && quotient + kDiagTagBias < (1 << 14),
                  "diagonal " + std::to_string(diagonal) + " gives tag " + std::to_string(quotient + kDiagTagBias) +
                      ", outside 1 to 16383");
        tag = static_cast<uint16_t>(quotient + kDiagTagBias);
        return diag_table_[static_cast<size_t>(diagonal - quotient * kDiagEntries)];
    }

    void check_diag_table(int32_t diagonal, const Interval* hull) {
        uint16_t tag = 0;
        const DiagEntry& entry = diag_entry(diagonal, tag);
        ALZ_CHECK(entry.tag <= tag, "diagonal " + std::to_string(diagonal) +
                                        " meets an entry owned by a newer diagonal");
        bool table_holds = entry.tag == tag;
        ALZ_CHECK(table_holds == (hull != nullptr),
                  "diagonal " + std::to_string(diagonal) + " coverage differs between table and map");
        if (hull)
            ALZ_CHECK(entry.low == hull->low && entry.high == hull->high,
                      "diagonal " + std::to_string(diagonal) + " interval differs between table and map");
    }

    void write_diag_table(int32_t diagonal, const Interval& hull) {
        uint16_t tag = 0;
        DiagEntry& entry = diag_entry(diagonal, tag);
        ALZ_CHECK(entry.tag <= tag, "diagonal table write over a newer diagonal");
        ALZ_CHECK(hull.high < static_cast<uint32_t>(kStoreBases), "interval out of 13 bits");
        entry.tag = tag;
        entry.low = static_cast<uint16_t>(hull.low);
        entry.high = static_cast<uint16_t>(hull.high);
    }

    // ------------------------------------------------------------------------
    // Reporting
    // ------------------------------------------------------------------------
    void report(const Hsp& hsp) {
        const Registers& regs = context_.search_case.regs;
        bool owned = context_.options.one_lane || (lane_ == 0 ? hsp.ds < regs.midpoint : hsp.ds >= regs.midpoint);
        if (!owned || hsp.ds < regs.report_lo || hsp.ds >= regs.report_hi || hsp.score < regs.report_min)
            return;
        result_.pairs.push_back(Pair{lane_, hsp.ds, hsp.qs, hsp.length, hsp.score});
    }

    const Context& context_;
    uint32_t lane_;
    Result& result_;
    std::array<WindowUnit, kSlots> units_{};
    std::unordered_map<int32_t, Interval> hull_;
    std::unordered_map<int32_t, std::vector<Interval>> exact_;
    std::vector<DiagEntry> diag_table_;
    std::vector<ArrivalCounter> arrivals_;
    uint32_t begin_ = 0;
};

}  // namespace

// ============================================================================
// Pass
// ============================================================================
Result run(const Case& search_case, const Options& options) {
    validate_case(search_case);
    Result result;

    require(options.upset < kStoreBases, range_text("upset coordinate", static_cast<uint64_t>(options.upset), 0,
                                                        kStoreBases - 1));
    require(options.next_end_slot < kSlots && options.next_end_position < static_cast<uint32_t>(kPieceMax),
            "false end mark outside the slots or the NEXT list");
    std::array<SlotTable, kSlots> tables = build_tables(search_case);
    for (const SlotTable& table : tables)
        if (table.failed) ++result.stats.slots_failed;
    for (int s = 0; s < kSlots && !options.mixed_limits; ++s) {
        uint32_t others = 0;
        for (int t = 0; t < s; ++t)
            if (tables[t].loaded) others |= 1u << t;
        int conflict = tables[s].loaded ? slot_load_conflict(search_case, s, others) : -1;
        if (conflict >= 0)
            throw std::runtime_error(limits_text(s, search_case.slots[s]) + " shares store coordinates with " +
                                     limits_text(conflict, search_case.slots[conflict]) +
                                     " under other query limits, so SLOT_LOAD refuses slot " + std::to_string(s) +
                                     " with BAD_ARG");
    }
    WordIndex index(search_case, tables);
    try {
        compare_piece_words(search_case, index, tables);
    } catch (const std::runtime_error& error) {
        detail::fail_check(__FILE__, __LINE__, error.what());
    }

    // An upset changes the base in the extension units' copies only, so the
    // tables and the suppression test still see the master store.
    Scorer scorer = make_scorer(search_case);
    std::vector<uint8_t> upset_copy;
    if (options.upset >= 0) {
        upset_copy = search_case.store;
        upset_copy[options.upset] ^= 1;
        scorer.store = upset_copy.data();
    }
    for (uint32_t span : options.arrival_spans) {
        require(span > 0, "arrival span of 0 positions");
        result.arrival_peaks.push_back(ArrivalPeak{span, {0, 0}, {0, 0}});
    }

    const Registers& regs = search_case.regs;
    Context context{search_case, options, tables, index, scorer, options.force_t1 ? 1u : regs.threshold,
                    regs.window};

    uint32_t length = regs.chunk_len;
    if (options.one_lane) {
        LaneSearch(context, 0, result).scan(0, length);
    } else {
        uint32_t lane0_end = std::min(length, regs.midpoint + regs.guard);
        uint32_t lane1_begin = regs.midpoint > regs.guard ? regs.midpoint - regs.guard : 0;
        LaneSearch(context, 0, result).scan(0, lane0_end);
        LaneSearch(context, 1, result).scan(lane1_begin, length);
    }

    std::sort(result.pairs.begin(), result.pairs.end());
    for (size_t k = 1; k < result.pairs.size(); ++k) {
        const Pair& before = result.pairs[k - 1];
        const Pair& after = result.pairs[k];
        ALZ_CHECK(!(before.ds == after.ds && before.qs == after.qs && before.length == after.length &&
                    before.score == after.score),
                  "pair at ds " + std::to_string(after.ds) + " reported twice");
    }
    bool planted = options.upset >= 0 || options.next_end_slot >= 0 || options.mixed_limits;
    ALZ_CHECK(result.stats.suppressed_uncovered == 0 || planted,
              std::to_string(result.stats.suppressed_uncovered) +
                  " suppressed seeds lie outside the coverage of their diagonal");
    return result;
}

}  // namespace alz
