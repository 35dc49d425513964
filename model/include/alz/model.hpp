// ============================================================================
// model.hpp    Bit-exact search model interface
// ============================================================================
#pragma once

#include <array>
#include <cstdint>
#include <string>
#include <vector>

namespace alz {

// ----------------------------------------------------------------------------
// Sizes
// ----------------------------------------------------------------------------
constexpr int kSlots = 32;
constexpr int kPieceMax = 256;
constexpr int kStoreBases = 8192;
constexpr int kWordBases = 11;
constexpr int kDiagEntries = 9216;
constexpr int kUnits = 16;
constexpr uint32_t kChunkMax = 1u << 27;
constexpr uint8_t kEmptyPos = 255;

// ----------------------------------------------------------------------------
// Registers
// ----------------------------------------------------------------------------
struct Registers {
    uint32_t window = 100;
    uint32_t threshold = 2;
    uint32_t reward = 1;
    uint32_t penalty = 3;
    uint32_t xdrop = 20;
    uint32_t report_min = 30;
    uint32_t guard = 8457;
    uint32_t chunk_len = 0;
    uint32_t midpoint = 0;
    uint32_t report_lo = 0;
    uint32_t report_hi = kChunkMax;
};

struct Slot {
    bool used = false;
    uint32_t base = 0;
    uint32_t length = 0;
    uint32_t query_lo = 0;
    uint32_t query_hi = 0;
    std::array<uint64_t, 4> mask{};  // release 2.0 word mask, bit i = piece position i
};

// One search: registers, query store, slots and chunk (bases 0..3, one per byte)
struct Case {
    Registers regs;
    std::vector<uint8_t> store = std::vector<uint8_t>(kStoreBases, 0);
    std::array<Slot, kSlots> slots{};
    std::vector<uint8_t> chunk;
};

// ----------------------------------------------------------------------------
// Word table of one slot
// ----------------------------------------------------------------------------
struct SlotTable {
    bool loaded = false;
    bool failed = false;
    int hash_select = 0;
    std::array<uint64_t, 1024> rows{};       // 54-bit rows, layout of the specification
    std::array<uint8_t, 3> third{};          // third-way registers
    std::array<uint8_t, kPieceMax> next{};   // next-occurrence list
};

uint32_t hash_word(uint32_t word);
uint32_t set_index(uint32_t hash, int hash_select);
SlotTable build_slot(const Case& search_case, int slot);
// Returns the first piece position of word, or -1 when the table misses
int lookup(const SlotTable& table, uint32_t word);

// ----------------------------------------------------------------------------
// Results
// ----------------------------------------------------------------------------
struct Pair {
    uint32_t lane = 0;
    uint32_t ds = 0;      // database start
    uint32_t qs = 0;      // query store start
    uint32_t length = 0;
    uint32_t score = 0;
    bool operator<(const Pair& other) const;
    bool operator==(const Pair& other) const;
};

struct Seed {
    uint32_t lane = 0;
    uint32_t release = 0;  // release position r
    uint32_t slot = 0;
    uint32_t position = 0; // database position p
    uint32_t qpos = 0;     // first piece position
};

struct Options {
    bool force_t1 = false;        // threshold 1 regardless of the register
    bool one_lane = false;        // lane 0 over the whole chunk, owning every start
    bool exact_intervals = false; // exact interval set instead of the hull
    bool keep_seeds = false;      // fill Result::seeds in queue order
    bool suppress = true;         // exact-run suppression ahead of the filter
    bool mixed_limits = false;    // accept slots that SLOT_LOAD refuses for their query limits
    int32_t upset = -1;           // store coordinate held wrong in the extension copies
    int32_t next_end_slot = -1;   // slot whose NEXT list ends early, -1 for none
    uint32_t next_end_position = 0;  // piece position that holds the false end mark
    std::vector<uint32_t> arrival_spans;  // spans for Result::arrival_peaks
};

struct Stats {
    uint64_t hits[2] = {0, 0};
    uint64_t seeds[2] = {0, 0};           // released seeds
    uint64_t expanded[2] = {0, 0};
    uint64_t dropped[2] = {0, 0};         // dropped by the filter or by suppression
    uint64_t suppressed[2] = {0, 0};      // the part of dropped taken ahead of the filter
    uint64_t suppressed_uncovered = 0;    // suppressed seeds the filter would not have dropped
    uint64_t bases[2] = {0, 0};           // bases scanned
    uint64_t extended[2] = {0, 0};
    uint64_t faults = 0;
    uint64_t hull_losses = 0;             // seeds the hull dropped that an exact set would extend
    uint64_t regions[2] = {0, 0};
    uint64_t slots_failed = 0;
};

// Most expanded seeds that reach the filter within span consecutive release
// positions of one lane, and the last position of the first such span
struct ArrivalPeak {
    uint32_t span = 0;
    uint64_t count[2] = {0, 0};
    uint32_t end[2] = {0, 0};
};

struct Result {
    std::vector<Pair> pairs;   // sorted
    std::vector<Seed> seeds;   // queue order per lane, lane 0 first
    std::vector<ArrivalPeak> arrival_peaks;  // one per Options::arrival_spans entry
    Stats stats;
};

// Throws std::runtime_error when two loaded slots break the query-limit rule,
// unless options.mixed_limits is set
Result run(const Case& search_case, const Options& options = {});

// ----------------------------------------------------------------------------
// Checks and single steps
// ----------------------------------------------------------------------------
struct Hsp {
    bool fault = false;   // seed word mismatch, nothing else is valid
    uint32_t ds = 0;
    uint32_t qs = 0;
    uint32_t length = 0;
    uint32_t score = 0;
};

// Throws std::runtime_error naming the first register, slot or base out of range
void validate_case(const Case& search_case);
// Slot whose query range meets that of slot under other query limits, taken
// from the slots in loaded (bit t for slot t), or -1 when SLOT_LOAD accepts slot
int slot_load_conflict(const Case& search_case, int slot, uint32_t loaded);
// Slots refused with BAD_ARG when every used slot is loaded in ascending
// order (bit s for slot s). A failed build leaves its slot out of the later tests.
uint32_t refused_slots(const Case& search_case);
// Extends one seed within the chunk and the slot's query
Hsp extend(const Case& search_case, int slot, uint32_t position, uint32_t query);
// Compares the fast word index with lookup() on every piece word and on about
// samples chunk words, throws on the first disagreement, returns lookups compared
uint64_t check_lookups(const Case& search_case, uint64_t samples);

// ----------------------------------------------------------------------------
// Files
// ----------------------------------------------------------------------------
Case read_case(const std::string& path);
void write_case(const Case& search_case, const std::string& path, const std::string& chunk_file = "");
std::vector<Pair> read_pairs(const std::string& path);
void write_pairs(const std::vector<Pair>& pairs, const std::string& path);
std::vector<uint8_t> read_chunk_binary(const std::string& path, uint32_t bases);
void write_chunk_binary(const std::vector<uint8_t>& chunk, const std::string& path);

}  // namespace alz
