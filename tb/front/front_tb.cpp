// ============================================================================
// front_tb.cpp    Front end testbench against a reference model
// ============================================================================
#include <verilated.h>
#include "Valz_front.h"

#include <algorithm>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <map>
#include <random>
#include <string>
#include <tuple>
#include <vector>

namespace {

constexpr int kSlots      = 32;
constexpr int kRows       = 1024;
constexpr int kQueueDepth = 2048;
constexpr int kCredits    = 5;
constexpr int kQueueMark  = 2048 - 32 * (32 + kCredits) - 16;

// ----------------------------------------------------------------------------
// Reference: hash, sets and rows
// ----------------------------------------------------------------------------
uint32_t word_hash(uint32_t w)
{
    uint32_t x = w & 0x3FFFFF;
    x ^= x >> 11;
    x ^= (x << 6) & 0x3FFFFF;
    x ^= x >> 9;
    return x;
}

uint32_t set_index(uint32_t h, int select)
{
    uint32_t tag = h >> 10;
    uint32_t sel = 0;
    for (int j = 0; j < 10; j++)
        sel |= ((tag >> ((j + select) % 12)) & 1u) << j;
    return (h & 0x3FF) ^ sel;
}

struct SlotTable {
    bool                  loaded = false;
    int                   select = 0;
    int                   third[3] = {0, 0, 0};
    std::vector<uint64_t> rows;       // 54-bit rows
};

// Spec 3.3 lookup on the row contents
bool lookup(const SlotTable& t, uint32_t word, int& qpos)
{
    uint32_t h   = word_hash(word);
    uint32_t tag = h >> 10;
    uint64_t row = t.rows[set_index(h, t.select)];
    uint32_t tag0 = row & 0xFFF, pos0 = (row >> 12) & 0xFF;
    uint32_t tag1 = (row >> 20) & 0xFFF, pos1 = (row >> 32) & 0xFF;
    uint32_t tag2 = (row >> 40) & 0xFFF, ptr2 = (row >> 52) & 0x3;
    if (tag0 == tag && pos0 != 255) { qpos = pos0; return true; }
    if (tag1 == tag && pos1 != 255) { qpos = pos1; return true; }
    if (tag2 == tag && ptr2 != 3)   { qpos = t.third[ptr2]; return true; }
    return false;
}

// Spec 3.5 build from distinct words in order of first position. Empty ways
// get random tags so that the empty markers are what keeps them from hitting.
// The front end uses whatever select the slot registers hold, so a table may
// be built from any first select to cover all eight rotations.
bool build(SlotTable& t, const std::vector<std::pair<uint32_t, int>>& words, std::mt19937_64& rng,
           int first_select = 0)
{
    for (int k = 0; k < 8; k++) {
        int s = (first_select + k) % 8;
        std::vector<std::vector<std::pair<uint32_t, int>>> sets(kRows);
        bool fits = true;
        int  full = 0;
        for (auto& [w, q] : words) {
            uint32_t h = word_hash(w);
            auto& v = sets[set_index(h, s)];
            v.push_back({h >> 10, q});
            if (v.size() > 3) { fits = false; break; }
            if (v.size() == 3 && ++full > 3) { fits = false; break; }
        }
        if (!fits)
            continue;
        t.select = s;
        t.rows.assign(kRows, 0);
        int third = 0;
        std::vector<std::pair<int, int>> thirds;    // first position, row
        for (int r = 0; r < kRows; r++) {
            uint64_t row = 0;
            auto& v = sets[r];
            uint64_t tag0 = v.size() > 0 ? v[0].first : rng() & 0xFFF;
            uint64_t pos0 = v.size() > 0 ? v[0].second : 255;
            uint64_t tag1 = v.size() > 1 ? v[1].first : rng() & 0xFFF;
            uint64_t pos1 = v.size() > 1 ? v[1].second : 255;
            uint64_t tag2 = v.size() > 2 ? v[2].first : rng() & 0xFFF;
            row = tag0 | pos0 << 12 | tag1 << 20 | pos1 << 32 | tag2 << 40 | uint64_t(3) << 52;
            t.rows[r] = row;
            if (v.size() > 2)
                thirds.push_back({v[2].second, r});
        }
        std::sort(thirds.begin(), thirds.end());
        for (auto& [q, r] : thirds) {
            t.rows[r] = (t.rows[r] & ~(uint64_t(3) << 52)) | uint64_t(third) << 52;
            t.third[third++] = q;
        }
        for (int i = third; i < 3; i++)
            t.third[i] = rng() & 0xFF;
        t.loaded = true;
        return true;
    }
    t.loaded = false;
    t.rows.assign(kRows, 0);
    for (auto& row : t.rows)
        row = (rng() & 0xFFFFFFFFFFull) | uint64_t(0xFF) << 12 | uint64_t(0xFF) << 32 | uint64_t(3) << 52;
    return false;
}

// ----------------------------------------------------------------------------
// Reference: spec 4.3 window rule and 4.4 queue order
// ----------------------------------------------------------------------------
struct Seed {
    uint32_t r, slot, p, qpos;
    uint32_t prior_valid = 0, prior_base = 0;   // database base at p - 1, inside the lane
    bool operator<(const Seed& o) const
    {
        return std::tie(r, slot, p) < std::tie(o.r, o.slot, o.p);
    }
};

struct Expected {
    std::vector<Seed> seeds[2];
    uint32_t          regions[2] = {0, 0};
};

Expected reference(const std::vector<uint8_t>& chunk, uint32_t lane0_end, uint32_t lane1_start,
                   const std::vector<SlotTable>& tables, int T, int W)
{
    Expected e;
    uint32_t first[2] = {0, lane1_start};
    uint32_t last[2]  = {lane0_end, uint32_t(chunk.size())};
    for (int l = 0; l < 2; l++) {
        for (int s = 0; s < kSlots; s++) {
            struct Past { uint32_t p, qpos; bool sent; };
            std::vector<Past> past;
            bool     any_release = false;
            uint32_t last_release = 0;
            for (uint32_t p = first[l]; p + 11 <= last[l]; p++) {
                uint32_t w = 0;
                for (int k = 0; k < 11; k++)
                    w = (w << 2) | chunk[p + k];
                int q;
                if (!lookup(tables[s], w, q))
                    continue;
                past.push_back({p, uint32_t(q), false});
                if (int(past.size()) > T)
                    past.erase(past.begin());
                if (int(past.size()) == T && p - past.front().p < uint32_t(W)) {
                    if (!any_release || p - last_release >= uint32_t(W))
                        e.regions[l]++;
                    any_release  = true;
                    last_release = p;
                    for (auto& h : past)
                        if (!h.sent) {
                            h.sent = true;
                            e.seeds[l].push_back({p, uint32_t(s), h.p, h.qpos});
                            e.seeds[l].back().prior_valid = h.p > first[l];
                            e.seeds[l].back().prior_base  = h.p > first[l] ? chunk[h.p - 1] : 0;
                        }
                }
                if (int(past.size()) == T)
                    past.erase(past.begin());
            }
        }
        std::stable_sort(e.seeds[l].begin(), e.seeds[l].end());
    }
    return e;
}

// ----------------------------------------------------------------------------
// Device driver
// ----------------------------------------------------------------------------
struct Stalls {
    int  word_gap     = 0;     // percent of cycles with no word offered
    int  seed_gap     = 0;     // percent of cycles with seed ready low
    int  hold_until   = 0;     // seed ready low until this queue level
    int  hold_cycles  = 0;     // or for this many cycles
    int  hold_from    = 0;     // cycle at which the hold begins
    int  restart_at   = 0;     // start again after this many cycles
    std::vector<int> lane_restarts;  // SDRAM resets, each followed by a lane restart
    int  restart_skew = 0;     // words added to the restart word, must fail
};

struct Outcome {
    std::vector<Seed> seeds[2];
    uint32_t regions[2];
    uint32_t released[2];
    uint32_t freeze, pending, log, queue, starve;
    int      peak_queue = 0;
    uint64_t cycles = 0;
    bool     timeout = false;
    int      lane_restarts = 0;
    int      mid_word = 0;        // restarts with a lane inside a word
    int      restart_takes = 0;   // words taken in a restart cycle
};

class Bench {
public:
    explicit Bench(uint64_t seed) : rng(seed)
    {
        dut = new Valz_front;
        dut->clk = 0;
        dut->rst = 1;
        for (int i = 0; i < 4; i++)
            tick();
        dut->rst = 0;
        tick();
    }
    ~Bench() { dut->final(); delete dut; }

    void tick()
    {
        dut->clk = 0;
        dut->eval();
        dut->clk = 1;
        dut->eval();
    }

    void load(const std::vector<SlotTable>& tables)
    {
        for (int s = 0; s < kSlots; s++) {
            for (int r = 0; r < kRows; r++) {
                dut->table_write = 1;
                dut->table_slot  = s;
                dut->table_row   = r;
                dut->table_data  = tables[s].rows[r];
                tick();
            }
            dut->table_write  = 0;
            dut->table_config = 1;
            dut->table_select = tables[s].select;
            dut->table_third  = tables[s].third[0] | tables[s].third[1] << 8 | tables[s].third[2] << 16;
            tick();
            dut->table_config = 0;
        }
        for (int i = 0; i < 4; i++)
            tick();
    }

    Outcome run(const std::vector<uint8_t>& chunk, uint32_t lane0_end, uint32_t lane1_start,
                int T, int W, const Stalls& stalls)
    {
        Outcome o{};
        uint32_t first[2] = {0, lane1_start};
        uint32_t last[2]  = {lane0_end, uint32_t(chunk.size())};
        uint32_t next_word[2], end_word[2];
        for (int l = 0; l < 2; l++) {
            next_word[l] = first[l] / 16;
            end_word[l]  = (last[l] + 15) / 16;
        }
        dut->slot_enable = 0xFFFFFFFFu;
        dut->threshold   = T;
        dut->window      = W;
        dut->lane0_end   = lane0_end;
        dut->lane1_start = lane1_start;
        dut->chunk_len   = chunk.size();
        dut->word_valid  = 0;
        dut->start       = 1;
        tick();
        dut->start = 0;
        tick();

        bool hold_wanted = stalls.hold_until > 0 || stalls.hold_cycles > 0;
        bool held = hold_wanted && stalls.hold_from == 0;
        uint64_t limit = 200000 + 10 * chunk.size();
        bool restarted = stalls.restart_at == 0;
        size_t next_reset = 0;
        int    quiet = 0;
        while (!dut->done) {
            if (++o.cycles > limit) { o.timeout = true; break; }
            if (!restarted && o.cycles == uint64_t(stalls.restart_at)) {
                // Abandon the pass and start it again, with the lane FIFOs flushed
                restarted = true;
                for (int l = 0; l < 2; l++) {
                    next_word[l] = first[l] / 16;
                    o.seeds[l].clear();
                }
                dut->word_valid = 0;
                dut->seed_ready = 0;
                dut->start = 1;
                tick();
                dut->start = 0;
                // The lanes take the start one cycle after the port and would
                // take a word offered in between as one of the old pass
                tick();
                continue;
            }
            if (hold_wanted && stalls.hold_from > 0 && o.cycles == uint64_t(stalls.hold_from))
                held = true;
            if (held) {
                bool level_reached = stalls.hold_until > 0
                    && ((dut->queue_level & 0xFFF) >= uint32_t(stalls.hold_until)
                        || (dut->queue_level >> 12 & 0xFFF) >= uint32_t(stalls.hold_until));
                bool time_up = stalls.hold_cycles > 0
                    && o.cycles > uint64_t(stalls.hold_from + stalls.hold_cycles);
                if (level_reached || time_up || o.cycles > 200000)
                    held = false;
            }
            // An SDRAM reset empties the lane FIFOs and freezes the pass, and
            // RESUME later restarts the lanes. A frozen feed offers no word.
            bool restart_now = false;
            if (quiet > 0) {
                restart_now = --quiet == 0;
            } else if (next_reset < stalls.lane_restarts.size()
                       && o.cycles == uint64_t(stalls.lane_restarts[next_reset])) {
                next_reset++;
                quiet = 20 + int(rng() % 40);
            }

            // Inputs for this cycle
            uint8_t valid = 0;
            uint64_t data = 0;
            for (int l = 0; l < 2; l++) {
                bool offer = next_word[l] < end_word[l] && int(rng() % 100) >= stalls.word_gap;
                if (quiet > 0)
                    offer = false;
                if (offer) {
                    uint32_t word = 0;
                    for (int k = 0; k < 16; k++) {
                        uint32_t i = next_word[l] * 16 + k;
                        uint32_t b = i < chunk.size() ? chunk[i] : rng() & 3;
                        word |= b << (2 * k);
                    }
                    valid |= 1 << l;
                    data  |= uint64_t(word) << (32 * l);
                }
            }
            // The restart cycle offers junk words, which must not be taken
            if (restart_now) {
                valid = 3;
                data  = rng();
            }
            dut->word_valid    = valid;
            dut->word_data     = data;
            dut->lanes_restart = restart_now;
            dut->frozen        = 0;
            uint8_t ready = 0;
            for (int l = 0; l < 2; l++)
                if (!held && int(rng() % 100) >= stalls.seed_gap)
                    ready |= 1 << l;
            dut->seed_ready = ready;

            dut->clk = 0;
            dut->eval();
            uint8_t word_fire = dut->word_valid & dut->word_ready;
            uint8_t seed_fire = dut->seed_valid & dut->seed_ready;
            if (restart_now) {
                // The mover starts again at the word that holds each lane's next base
                o.lane_restarts++;
                bool inside = false;
                for (int l = 0; l < 2; l++) {
                    uint32_t position = uint32_t(dut->lane_position >> (28 * l)) & 0xFFFFFFF;
                    if (position < last[l]) {
                        next_word[l] = position / 16 + stalls.restart_skew;
                        inside = inside || position % 16 != 0;
                    } else {
                        next_word[l] = end_word[l];
                    }
                }
                o.mid_word += inside;
                if (word_fire)
                    o.restart_takes++;
                word_fire = 0;
            }
            for (int l = 0; l < 2; l++) {
                if (seed_fire >> l & 1) {
                    // seed_t is 43 bits per lane: prior valid 1, prior base 2,
                    // position 27, slot 5, qpos 8
                    uint64_t bits = 0;
                    for (int b = 0; b < 43; b++) {
                        int at = 43 * l + b;
                        bits |= uint64_t(dut->seed[at / 32] >> (at % 32) & 1) << b;
                    }
                    Seed s;
                    s.qpos = bits & 0xFF;
                    s.slot = (bits >> 8) & 0x1F;
                    s.p    = (bits >> 13) & 0x7FFFFFF;
                    s.r    = 0;
                    s.prior_valid = (bits >> 42) & 1;
                    s.prior_base  = (bits >> 40) & 3;
                    o.seeds[l].push_back(s);
                }
                int level = dut->queue_level >> (12 * l) & 0xFFF;
                o.peak_queue = std::max(o.peak_queue, level);
            }
            dut->clk = 1;
            dut->eval();
            dut->lanes_restart = 0;
            for (int l = 0; l < 2; l++)
                if (word_fire >> l & 1)
                    next_word[l]++;
        }
        for (int i = 0; i < 8; i++)
            tick();
        for (int l = 0; l < 2; l++) {
            o.regions[l]  = uint32_t(dut->regions >> (32 * l));
            o.released[l] = uint32_t(dut->seeds_released >> (32 * l));
        }
        o.freeze  = dut->freeze_cycles;
        o.pending = dut->pending_cycles;
        o.log     = dut->log_cycles;
        o.queue   = dut->queue_cycles;
        o.starve  = dut->starve_cycles;
        return o;
    }

    std::mt19937_64 rng;
    Valz_front*     dut;
};

// ----------------------------------------------------------------------------
// Scenarios
// ----------------------------------------------------------------------------
struct Scenario {
    std::string           name;
    std::vector<uint8_t>  chunk;
    uint32_t              lane0_end, lane1_start;
    std::vector<SlotTable> tables;
    int                   T, W;
    Stalls                stalls;
    bool                  expect_queue_mark = false;
    bool                  expect_freeze = false;
    bool                  expect_no_pending = false;
    bool                  expect_no_freeze = false;
    bool                  expect_queue_room = false;
    bool                  expect_mid_word = false;
    bool                  expect_side_freeze = false;
};

int failures = 0;

void check(bool ok, const std::string& what)
{
    if (!ok) {
        failures++;
        std::printf("  FAIL %s\n", what.c_str());
    }
}

void run_scenario(Bench& bench, const Scenario& sc, int skew_window)
{
    std::printf("%s: N=%zu lanes [0,%u) [%u,%zu) T=%d W=%d\n", sc.name.c_str(), sc.chunk.size(),
                sc.lane0_end, sc.lane1_start, sc.chunk.size(), sc.T, sc.W);
    std::fflush(stdout);
    Expected e = reference(sc.chunk, sc.lane0_end, sc.lane1_start, sc.tables, sc.T, sc.W);
    bench.load(sc.tables);
    int device_window = std::min(255, sc.W + skew_window);
    Outcome o = bench.run(sc.chunk, sc.lane0_end, sc.lane1_start, sc.T, device_window, sc.stalls);
    check(!o.timeout, "pass finished");
    for (int l = 0; l < 2; l++) {
        const auto& want = e.seeds[l];
        const auto& got  = o.seeds[l];
        size_t same = 0;
        while (same < want.size() && same < got.size() && want[same].p == got[same].p
               && want[same].slot == got[same].slot && want[same].qpos == got[same].qpos
               && want[same].prior_valid == got[same].prior_valid
               && (!want[same].prior_valid || want[same].prior_base == got[same].prior_base))
            same++;
        if (same != want.size() || same != got.size()) {
            char text[200];
            std::snprintf(text, sizeof text, "lane %d seeds: %zu expected, %zu seen, first difference at %zu",
                          l, want.size(), got.size(), same);
            check(false, text);
            if (same < want.size())
                std::printf("    expected r=%u slot=%u p=%u qpos=%u prior %u/%u\n", want[same].r, want[same].slot,
                            want[same].p, want[same].qpos, want[same].prior_valid, want[same].prior_base);
            if (same < got.size())
                std::printf("    seen     slot=%u p=%u qpos=%u prior %u/%u\n", got[same].slot, got[same].p,
                            got[same].qpos, got[same].prior_valid, got[same].prior_base);
        }
        check(o.regions[l] == e.regions[l], "lane " + std::to_string(l) + " regions "
              + std::to_string(o.regions[l]) + " vs " + std::to_string(e.regions[l]));
        check(o.released[l] == want.size(), "lane " + std::to_string(l) + " released count");
    }
    std::printf("  seeds %zu + %zu, regions %u + %u, cycles %llu, freeze %u (pending %u, log %u, queue %u, "
                "starve %u), peak queue %d\n",
                o.seeds[0].size(), o.seeds[1].size(), o.regions[0], o.regions[1],
                (unsigned long long)o.cycles, o.freeze, o.pending, o.log, o.queue, o.starve, o.peak_queue);
    if (sc.expect_queue_mark)
        check(o.peak_queue >= kQueueMark && o.peak_queue <= kQueueDepth && o.queue > 0,
              "queue reached its mark and froze the feed");
    if (sc.expect_freeze)
        check(o.pending + o.log + o.queue > 0, "front end froze");
    if (sc.expect_no_pending)
        check(o.pending == 0, "no pending ring reached its mark");
    if (sc.expect_no_freeze)
        check(o.pending + o.log + o.queue == 0, "the front end never froze");
    if (sc.expect_queue_room)
        check(o.peak_queue <= kQueueDepth - 16, "everything released after the queue mark fit below the room limit");
    if (sc.expect_side_freeze)
        check(o.queue > 0 && o.pending == 0 && o.log == 0, "only the side FIFO froze the feed");
    if (!sc.stalls.lane_restarts.empty()) {
        std::printf("  lane restarts %d, inside a word %d\n", o.lane_restarts, o.mid_word);
        check(o.lane_restarts == int(sc.stalls.lane_restarts.size()), "every lane restart issued");
        check(o.restart_takes == 0, "no word taken in a restart cycle");
        if (sc.expect_mid_word)
            check(o.mid_word > 0, "a restart inside a word");
    }
}

std::vector<uint8_t> random_chunk(std::mt19937_64& rng, size_t n)
{
    std::vector<uint8_t> c(n);
    for (auto& b : c)
        b = rng() & 3;
    return c;
}

uint32_t word_at(const std::vector<uint8_t>& c, size_t p)
{
    uint32_t w = 0;
    for (int k = 0; k < 11; k++)
        w = (w << 2) | c[p + k];
    return w;
}

// Slots hold words of chosen chunk regions (with gaps, so that some windows
// fail) and random words.
std::vector<SlotTable> planted_tables(std::mt19937_64& rng, const std::vector<uint8_t>& chunk,
                                      int regions_per_slot, int shared)
{
    std::vector<SlotTable> tables(kSlots);
    std::vector<std::pair<size_t, size_t>> common;
    for (int i = 0; i < shared; i++) {
        size_t start = rng() % (chunk.size() - 80);
        common.push_back({start, 20 + rng() % 60});
    }
    for (int s = 0; s < kSlots; s++) {
        std::map<uint32_t, int> seen;
        std::vector<std::pair<uint32_t, int>> words;
        auto add = [&](uint32_t w) {
            if (words.size() >= 246 || seen.count(w))
                return;
            int q = int(words.size());
            seen[w] = q;
            words.push_back({w, q});
        };
        auto regions = common;
        for (int i = 0; i < regions_per_slot; i++) {
            size_t start = rng() % (chunk.size() - 80);
            regions.push_back({start, 11 + rng() % 60});
        }
        for (auto& [start, len] : regions)
            for (size_t p = start; p < start + len && p + 11 <= chunk.size(); p++)
                if (rng() % 100 < 70)
                    add(word_at(chunk, p));
        while (words.size() < 120)
            add(rng() & 0x3FFFFF);
        // Give the pieces shuffled first positions so qpos is not monotone
        std::vector<int> order(words.size());
        for (size_t i = 0; i < order.size(); i++)
            order[i] = int(i);
        std::shuffle(order.begin(), order.end(), rng);
        for (size_t i = 0; i < words.size(); i++)
            words[i].second = order[i];
        std::sort(words.begin(), words.end(), [](auto& a, auto& b) { return a.second < b.second; });
        build(tables[s], words, rng, s % 8);
    }
    return tables;
}

// Poly-A run in the chunk and the all-A word in every slot
Scenario poly_a(std::mt19937_64& rng, int T, const std::string& name)
{
    Scenario sc;
    sc.name  = name;
    sc.chunk = random_chunk(rng, 2400);
    for (size_t p = 300; p < 1300; p++)
        sc.chunk[p] = 0;
    for (size_t p = 1700; p < 1900; p++)
        sc.chunk[p] = 0;
    sc.lane0_end   = 1500;
    sc.lane1_start = 1203;
    sc.tables = std::vector<SlotTable>(kSlots);
    for (int s = 0; s < kSlots; s++) {
        std::vector<std::pair<uint32_t, int>> words;
        std::map<uint32_t, bool> seen;
        words.push_back({0, s % 7});
        seen[0] = true;
        for (size_t p = 2000; p < 2060; p++) {
            uint32_t w = word_at(sc.chunk, p);
            if (!seen.count(w)) {
                seen[w] = true;
                words.push_back({w, int(words.size()) + 10});
            }
        }
        build(sc.tables[s], words, rng);
    }
    sc.T = T;
    sc.W = T == 1 ? 1 : 64;
    return sc;
}

// Long pass with sparse hits that mostly never qualify. Each planted slot
// holds one word that recurs at a fixed spacing, so every hit outside the
// occasional burst leaves the last T - 1 unsent. Later plantings overwrite
// earlier ones where they meet.
struct Planting {
    int slot;
    int offset;
    int spacing;     // positions between recurrences
    int burst;       // hits per recurrence
    int burst_gap;   // positions between the hits of a burst
};

Scenario sparse_hits(std::mt19937_64& rng, const std::string& name, size_t n, int T, int W,
                     const std::vector<Planting>& plantings)
{
    Scenario sc;
    sc.name  = name;
    sc.chunk = random_chunk(rng, n);
    std::vector<std::vector<uint8_t>> planted(kSlots);
    for (auto& pl : plantings) {
        std::vector<uint8_t> bases(11);
        for (auto& b : bases)
            b = rng() & 3;
        planted[pl.slot] = bases;
        for (size_t p = pl.offset; p < n; p += pl.spacing)
            for (int k = 0; k < pl.burst; k++) {
                size_t at = p + size_t(k) * pl.burst_gap;
                if (at + 11 <= n)
                    std::copy(bases.begin(), bases.end(), sc.chunk.begin() + at);
            }
    }
    sc.lane0_end   = uint32_t(n / 2 + 1000);
    sc.lane1_start = uint32_t(n / 2 - 1000);
    sc.tables = std::vector<SlotTable>(kSlots);
    for (int s = 0; s < kSlots; s++) {
        std::map<uint32_t, int> seen;
        std::vector<std::pair<uint32_t, int>> words;
        auto add = [&](uint32_t w) {
            if (!seen.count(w)) {
                seen[w] = int(words.size());
                words.push_back({w, int(words.size())});
            }
        };
        if (!planted[s].empty()) {
            uint32_t w = 0;
            for (int k = 0; k < 11; k++)
                w = (w << 2) | planted[s][k];
            add(w);
        }
        while (words.size() < 120)
            add(rng() & 0x3FFFFF);
        build(sc.tables[s], words, rng, s % 8);
    }
    sc.T = T;
    sc.W = W;
    sc.expect_no_pending = true;
    return sc;
}

// One slot holds the all-A word and the chunk has a poly-A run in each lane
// (3,000 and 2,000 bases), so one unit of each lane releases a seed on every
// word of the run. Its seeds must leave at one per cycle. At 0.8 per cycle,
// as with four credits, the ring gains one entry every five words and reaches
// its mark after about 100 words, well inside either run.
Scenario single_slot_run(std::mt19937_64& rng, int T, const std::string& name)
{
    Scenario sc;
    sc.name  = name;
    sc.chunk = random_chunk(rng, 8000);
    for (size_t p = 500; p < 3500; p++)
        sc.chunk[p] = 0;
    for (size_t p = 5000; p < 7000; p++)
        sc.chunk[p] = 0;
    sc.lane0_end   = 4000;
    sc.lane1_start = 3900;
    sc.tables = std::vector<SlotTable>(kSlots);
    for (int s = 0; s < kSlots; s++) {
        std::map<uint32_t, bool> seen;
        std::vector<std::pair<uint32_t, int>> words;
        seen[0] = true;
        if (s == 13)
            words.push_back({0, 40});
        while (words.size() < 120) {
            uint32_t w = rng() & 0x3FFFFF;
            if (!seen.count(w)) {
                seen[w] = true;
                words.push_back({w, int(words.size())});
            }
        }
        build(sc.tables[s], words, rng, s % 8);
    }
    sc.T = T;
    sc.W = T == 1 ? 1 : 2 * T;
    sc.expect_no_freeze = true;
    return sc;
}

// A pass that is started again while the units of both lanes hold entries,
// in a chunk whose first words hit every slot. Started early, before any
// freeze, the first hits of the new pass reach the units as early as the
// lane fill allows.
Scenario restart_into_hits(std::mt19937_64& rng, int restart_at)
{
    Scenario sc = poly_a(rng, 2, "restart into hits at " + std::to_string(restart_at));
    for (size_t p = 0; p < 300; p++)
        sc.chunk[p] = 0;
    sc.lane1_start = 1700;
    sc.W = 2;
    sc.stalls.restart_at = restart_at;
    sc.stalls.seed_gap = 20;
    return sc;
}

}  // namespace

int main(int argc, char** argv)
{
    Verilated::commandArgs(argc, argv);
    uint64_t seed = 1;
    int      passes = 6;
    int      skew_window = 0;
    int      restart_skew = 0;
    for (int i = 1; i < argc; i++) {
        if (!std::strcmp(argv[i], "--seed") && i + 1 < argc)
            seed = std::strtoull(argv[++i], nullptr, 0);
        else if (!std::strcmp(argv[i], "--passes") && i + 1 < argc)
            passes = std::atoi(argv[++i]);
        else if (!std::strcmp(argv[i], "--skew-window") && i + 1 < argc)
            skew_window = std::atoi(argv[++i]);
        else if (!std::strcmp(argv[i], "--restart-skew") && i + 1 < argc)
            restart_skew = std::atoi(argv[++i]);
    }

    std::mt19937_64 rng(seed);
    Bench bench(seed ^ 0x5EED);

    // Random passes with random stalls
    for (int i = 0; i < passes; i++) {
        Scenario sc;
        sc.name  = "random " + std::to_string(i);
        sc.chunk = random_chunk(rng, 1500 + rng() % 2500);
        uint32_t mid   = 200 + rng() % (sc.chunk.size() - 400);
        uint32_t guard = rng() % 300;
        sc.lane0_end   = std::min<uint32_t>(sc.chunk.size(), mid + guard);
        sc.lane1_start = mid > guard ? mid - guard : 0;
        sc.T = 1 + rng() % 8;
        sc.W = sc.T + rng() % (256 - sc.T);
        if (i % 3 == 0)
            sc.W = std::min(255, sc.T + int(rng() % 30));
        sc.tables = planted_tables(rng, sc.chunk, 3, 2);
        sc.stalls.word_gap = i % 2 ? 30 : 0;
        sc.stalls.seed_gap = i % 3 == 1 ? 60 : 10;
        run_scenario(bench, sc, skew_window);
    }

    // The same pass free-running and stalled gives the same seeds
    {
        Scenario sc;
        sc.chunk = random_chunk(rng, 3000);
        sc.lane0_end = 1800;
        sc.lane1_start = 1037;
        sc.T = 3;
        sc.W = 40;
        sc.tables = planted_tables(rng, sc.chunk, 6, 4);
        sc.name = "free running";
        run_scenario(bench, sc, skew_window);
        sc.name = "stalled downstream";
        sc.stalls.word_gap = 20;
        sc.stalls.seed_gap = 95;
        sc.stalls.hold_cycles = 3000;
        sc.expect_freeze = true;
        run_scenario(bench, sc, skew_window);
    }

    // Poly-A in all 32 slots
    {
        Scenario sc = poly_a(rng, 1, "poly-A T=1");
        sc.expect_freeze = true;
        run_scenario(bench, sc, skew_window);
        sc = poly_a(rng, 8, "poly-A T=8");
        sc.expect_freeze = true;
        run_scenario(bench, sc, skew_window);
        sc = poly_a(rng, 8, "poly-A T=8 stalled");
        sc.stalls.seed_gap = 50;
        sc.stalls.word_gap = 10;
        run_scenario(bench, sc, skew_window);
    }

    // A pass started again in mid-traffic
    {
        Scenario sc;
        sc.chunk = random_chunk(rng, 2500);
        sc.lane0_end = 1400;
        sc.lane1_start = 1111;
        sc.T = 2;
        sc.W = 30;
        sc.tables = planted_tables(rng, sc.chunk, 6, 3);
        sc.name = "restart";
        sc.stalls.seed_gap = 30;
        sc.stalls.restart_at = 700;
        run_scenario(bench, sc, skew_window);
    }

    // SDRAM resets in mid-pass. Lane 0 ends long before lane 1, so the later
    // restarts find it past its end.
    {
        Scenario sc;
        sc.chunk = random_chunk(rng, 4000);
        sc.lane0_end = 1200;
        sc.lane1_start = 1093;
        sc.T = 2;
        sc.W = 40;
        sc.tables = planted_tables(rng, sc.chunk, 8, 4);
        sc.name = "lane restart";
        sc.stalls.seed_gap = 10;
        for (int i = 0; i < 6; i++)
            sc.stalls.lane_restarts.push_back(100 + 450 * i + int(rng() % 300));
        sc.stalls.restart_skew = restart_skew;
        sc.expect_mid_word = true;
        run_scenario(bench, sc, skew_window);
        sc.name = "lane restart stalled";
        sc.T = 1;
        sc.W = 1;
        sc.stalls.word_gap = 25;
        sc.stalls.seed_gap = 70;
        run_scenario(bench, sc, skew_window);
    }

    // Sparse unqualified hits over a long pass: each one must leave the
    // pending ring, or the rings reach their marks and the feed never resumes
    {
        Scenario sc = sparse_hits(rng, "sparse T=2", 110000, 2, 100,
                                  {{0, 0, 200, 1, 0}, {5, 17, 150, 1, 0}, {9, 50, 2990, 2, 60}});
        run_scenario(bench, sc, skew_window);
        sc = sparse_hits(rng, "sparse T=8 stalled", 110000, 8, 255,
                         {{0, 0, 55, 1, 0}, {31, 20, 55, 1, 0}, {3, 35, 55, 1, 0},
                          {12, 1000, 7000, 8, 13}});
        sc.stalls.word_gap = 10;
        sc.stalls.seed_gap = 40;
        run_scenario(bench, sc, skew_window);
    }

    // One seed per cycle from a single unit of each lane
    {
        run_scenario(bench, single_slot_run(rng, 1, "single slot run T=1"), skew_window);
        run_scenario(bench, single_slot_run(rng, 4, "single slot run T=4"), skew_window);
    }

    // Queue filled to its freeze mark with the downstream held
    {
        Scenario sc = poly_a(rng, 1, "queue to mark");
        sc.stalls.hold_until = kQueueMark + 40;
        sc.stalls.hold_cycles = 60000;
        sc.expect_queue_mark = true;
        run_scenario(bench, sc, skew_window);
    }

    // Groups of three in every unit, each followed at once by the next
    // record's entry, with every entry buffer full
    {
        Scenario sc = poly_a(rng, 3, "poly-A T=3");
        sc.expect_freeze = true;
        run_scenario(bench, sc, skew_window);
    }

    // Restart with the first hits of the new pass as early as possible
    run_scenario(bench, restart_into_hits(rng, 30), skew_window);
    run_scenario(bench, restart_into_hits(rng, 400), skew_window);

    // The downstream stops at several points of a pass in which all 32 units
    // of a lane hold entries. What they hold when the queue crosses its mark
    // must still fit.
    for (int from : {1, 97, 230, 371, 512, 777}) {
        Scenario sc = poly_a(rng, 1, "queue held from " + std::to_string(from));
        sc.stalls.hold_from   = from;
        sc.stalls.hold_cycles = 4000;
        sc.expect_queue_room  = true;
        run_scenario(bench, sc, skew_window);
    }

    // A fixed chunk and stop point found by a sweep, at which lane 1 passes
    // the room limit with a mark of 944 (2,033 places reserved)
    {
        std::mt19937_64 fixed(1);
        Scenario sc = poly_a(fixed, 1, "queue held from 135, fixed chunk");
        sc.stalls.hold_from   = 135;
        sc.stalls.hold_cycles = 4000;
        sc.expect_queue_room  = true;
        run_scenario(bench, sc, skew_window);
    }

    // One release every 1,500 bases with the downstream held, so every seed
    // has new release position bits 26:11 and the side FIFO fills to its mark
    {
        Scenario sc = sparse_hits(rng, "side FIFO held", 110000, 1, 1, {{7, 0, 1500, 1, 0}});
        sc.stalls.hold_cycles = 100000;
        sc.expect_side_freeze = true;
        run_scenario(bench, sc, skew_window);
    }

    if (failures) {
        std::printf("front_tb: %d check(s) failed\n", failures);
        return 1;
    }
    std::printf("front_tb: all checks passed\n");
    return 0;
}
