// ============================================================================
// window_tb.cpp    Window unit testbench against the window rule
// ============================================================================
#include <verilated.h>
#include "Valz_window_unit.h"

#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <random>
#include <string>
#include <vector>

namespace {

constexpr int kFeedToUnit = 9;     // feed take to hit at the unit
constexpr int kFreezeDelay = 4;    // mark flag to the last feed take
constexpr int kCredits = 5;        // entries sent ahead of the pops seen

// ----------------------------------------------------------------------------
// Reference: spec 4.3 window rule for one lane and slot
// ----------------------------------------------------------------------------
// The prior field only travels with its entry, so any function of the
// position serves
uint32_t prior_of(uint64_t p) { return uint32_t(p * 5 + 3) & 7; }

struct Entry {
    uint32_t data;                 // prior, position low byte, qpos
    bool     last;
};

struct Reference {
    struct Past { uint64_t p; uint32_t qpos; bool sent; };
    int               T = 1, W = 1;
    std::vector<Past> past;
    bool              any_release = false;
    uint64_t          last_release = 0;
    std::deque<Entry> expected;

    void clear(int t, int w)
    {
        T = t;
        W = w;
        past.clear();
        any_release = false;
        expected.clear();
    }

    // Returns released and new run for a hit at p
    std::pair<bool, bool> hit(uint64_t p, uint32_t qpos)
    {
        past.push_back({p, qpos, false});
        if (int(past.size()) > T)
            past.erase(past.begin());
        bool released = false, fresh = false;
        if (int(past.size()) == T && p - past.front().p < uint64_t(W)) {
            released = true;
            fresh = !any_release || p - last_release >= uint64_t(W);
            any_release = true;
            last_release = p;
            for (size_t i = 0; i < past.size(); i++)
                if (!past[i].sent) {
                    past[i].sent = true;
                    expected.push_back({prior_of(past[i].p) << 16 | uint32_t((past[i].p & 0xFF) << 8 | past[i].qpos),
                                        false});
                }
            expected.back().last = true;
        }
        if (int(past.size()) == T)
            past.erase(past.begin());
        return {released, fresh};
    }
};

// ----------------------------------------------------------------------------
// Traffic profile of one phase
// ----------------------------------------------------------------------------
struct Phase {
    int  hit_percent;              // hits per word
    int  take_percent;             // words per cycle
    int  pop_percent;              // arbiter takes per ready cycle
    int  burst_gap;                // words between hits in a burst, 0 for random
};

Phase random_phase(std::mt19937_64& rng)
{
    Phase ph{};
    switch (rng() % 7) {
    case 0:  ph.hit_percent = 100; break;
    case 1:  ph.hit_percent = 2;   break;
    case 2:  ph.hit_percent = 30;  break;
    case 3:  ph.hit_percent = 70;  break;
    case 4:  ph.hit_percent = 100; ph.burst_gap = 1 + int(rng() % 40); break;
    default: ph.hit_percent = int(rng() % 101); break;
    }
    ph.take_percent = rng() % 4 == 0 ? 100 : 30 + int(rng() % 71);
    switch (rng() % 5) {
    case 0:  ph.pop_percent = 0;   break;
    case 1:  ph.pop_percent = 100; break;
    case 2:  ph.pop_percent = 5;   break;
    default: ph.pop_percent = int(rng() % 101); break;
    }
    return ph;
}

// ----------------------------------------------------------------------------
// Bench
// ----------------------------------------------------------------------------
struct Counts {
    uint64_t hits = 0, releases = 0, runs = 0, taken = 0, above = 0, passes = 0;
};

class Bench {
public:
    Bench(uint64_t seed, int skew_window) : rng(seed), skew(skew_window)
    {
        dut = new Valz_window_unit;
        dut->rst = 1;
        for (int i = 0; i < 4; i++)
            step_clock();
        dut->rst = 0;
    }
    ~Bench() { dut->final(); delete dut; }

    void fail(const std::string& what)
    {
        failures++;
        if (failures <= 10)
            std::printf("  FAIL cycle %llu: %s\n", (unsigned long long)cycle, what.c_str());
    }

    void step_clock()
    {
        dut->clk = 0;
        dut->eval();
        dut->clk = 1;
        dut->eval();
        cycle++;
    }

    // One pass: clear, traffic in phases, then drain and check the unit is idle
    void pass(int T, int W, uint64_t words, bool clear_in_traffic)
    {
        counts.passes++;
        model.clear(T, std::min(255, W + skew));
        dut->threshold = T;
        dut->clear = 1;
        dut->hit = 0;
        dut->pop = 0;
        pop = false;
        buffer.clear();
        received = 0;
        taken_total = 0;
        taken_before.assign(3, 0);
        step_clock();
        step_clock();
        dut->clear = 0;

        uint64_t position = rng() % 4096;
        uint64_t fed = 0;
        std::deque<int> pipe(kFeedToUnit, -1);   // qpos of a hit, -2 a word, -1 nothing
        std::deque<bool> mark(kFreezeDelay, false);
        int burst = 0;
        Phase ph = random_phase(rng);
        uint64_t phase_left = 10 + rng() % 2000;
        uint64_t quiet = 0;
        uint64_t limit = cycle + 20 * words + 10000;
        while (fed < words || quiet < 200) {
            if (cycle > limit) {
                fail("pass did not finish");
                return;
            }
            if (phase_left-- == 0) {
                ph = random_phase(rng);
                phase_left = 10 + rng() % 2000;
            }
            // Feed
            int in = -1;
            bool frozen = mark.back();
            if (fed < words && !frozen && int(rng() % 100) < ph.take_percent) {
                fed++;
                bool hit;
                if (ph.burst_gap > 0)
                    hit = burst++ % ph.burst_gap == 0;
                else
                    hit = int(rng() % 100) < ph.hit_percent;
                in = hit ? int(rng() % 255) : -2;
            }
            if (fed >= words)
                ph.pop_percent = std::max(ph.pop_percent, 50);
            pipe.push_back(in);
            int unit_in = pipe.front();
            pipe.pop_front();
            quiet = unit_in == -1 && fed >= words ? quiet + 1 : 0;

            if (unit_in != -1)
                position++;
            dut->position = uint32_t(position & 0x3FF);
            dut->prior    = prior_of(position);
            dut->reach    = uint32_t((position - W + 1) & 0x3FF);
            dut->tick     = unit_in != -1 && position % 256 == 0;
            dut->hit      = unit_in >= 0;
            dut->hit_qpos = unit_in >= 0 ? unit_in : rng() % 256;
            dut->pop      = pop;

            bool want_released = false, want_new_run = false;
            if (unit_in >= 0) {
                counts.hits++;
                auto r = model.hit(position, uint32_t(unit_in));
                want_released = r.first;
                want_new_run  = r.first && r.second;
            }

            dut->clk = 0;
            dut->eval();
            receive();
            bool take = !buffer.empty() && int(rng() % 100) < ph.pop_percent;
            count_take(take);
            mark.push_front(dut->above);
            mark.pop_back();
            counts.above += dut->above;
            dut->clk = 1;
            dut->eval();
            cycle++;
            pop = take;

            // Flags of the hit appear one cycle later
            dut->hit = 0;
            dut->clk = 0;
            dut->eval();
            if (bool(dut->released) != want_released)
                fail(std::string("released ") + (dut->released ? "set" : "clear"));
            if (bool(dut->new_run) != want_new_run)
                fail(std::string("new run ") + (dut->new_run ? "set" : "clear"));
            counts.releases += want_released;
            counts.runs += want_new_run;

            if (clear_in_traffic && fed == words / 2 && unit_in != -1 && rng() % 2 == 0)
                return;
        }
        // Drained and idle
        for (int i = 0; i < 40; i++) {
            dut->pop = pop;
            dut->clk = 0;
            dut->eval();
            receive();
            bool take = !buffer.empty();
            count_take(take);
            step_clock();
            pop = take;
        }
        if (!model.expected.empty())
            fail(std::to_string(model.expected.size()) + " released entries never sent");
        if (dut->busy || dut->above || dut->send || !buffer.empty())
            fail("unit not idle after the pass");
    }

    // An entry sent in this cycle is checked against the window rule, and
    // the unit may be ahead of the pops it has seen by kCredits entries
    void receive()
    {
        if (!dut->send)
            return;
        received++;
        if (received > taken_before.front() + kCredits)
            fail("entry sent without a credit");
        if (model.expected.empty()) {
            fail("entry sent that was never released");
            return;
        }
        Entry e = model.expected.front();
        model.expected.pop_front();
        buffer.push_back(e);
        if (dut->send_data != e.data || bool(dut->send_last) != e.last) {
            char text[120];
            std::snprintf(text, sizeof text, "sent %04x last %d, expected %04x last %d",
                          unsigned(dut->send_data), int(dut->send_last), e.data, int(e.last));
            fail(text);
        }
    }

    // A take here becomes the pop input in the next cycle, and the unit
    // registers it once more before the credit returns
    void count_take(bool take)
    {
        if (take) {
            buffer.pop_front();
            counts.taken++;
            taken_total++;
        }
        taken_before.pop_front();
        taken_before.push_back(taken_total);
    }

    std::mt19937_64      rng;
    int                  skew;
    Valz_window_unit*    dut;
    Reference            model;
    Counts               counts;
    std::deque<Entry>    buffer;
    std::deque<uint64_t> taken_before;     // takes up to three cycles back
    uint64_t             received = 0;
    uint64_t             taken_total = 0;
    bool                 pop = false;
    uint64_t             cycle = 0;
    int                  failures = 0;
};

}  // namespace

int main(int argc, char** argv)
{
    Verilated::commandArgs(argc, argv);
    uint64_t seed = 1;
    int      passes = 200;
    int      skew_window = 0;
    for (int i = 1; i < argc; i++) {
        if (!std::strcmp(argv[i], "--seed") && i + 1 < argc)
            seed = std::strtoull(argv[++i], nullptr, 0);
        else if (!std::strcmp(argv[i], "--passes") && i + 1 < argc)
            passes = std::atoi(argv[++i]);
        else if (!std::strcmp(argv[i], "--skew-window") && i + 1 < argc)
            skew_window = std::atoi(argv[++i]);
    }

    std::mt19937_64 rng(seed);
    Bench bench(seed ^ 0x5EED, skew_window);

    // Corners: the shortest and longest windows, a window of exactly T
    const int corner[][2] = {{1, 1}, {1, 255}, {2, 2}, {8, 8}, {8, 255}, {2, 255}, {5, 5}, {3, 40}};
    for (auto& c : corner)
        bench.pass(c[0], c[1], 20000, false);

    for (int i = 0; i < passes; i++) {
        int T = 1 + int(rng() % 8);
        int W = T + int(rng() % (256 - T));
        if (i % 3 == 0)
            W = std::min(255, T + int(rng() % 20));
        bench.pass(T, W, 2000 + rng() % 30000, i % 5 == 4);
    }

    const Counts& n = bench.counts;
    std::printf("window_tb: %llu passes, %llu hits, %llu releases, %llu new runs, %llu entries taken, "
                "%llu cycles above the mark\n",
                (unsigned long long)n.passes, (unsigned long long)n.hits, (unsigned long long)n.releases,
                (unsigned long long)n.runs, (unsigned long long)n.taken, (unsigned long long)n.above);
    if (n.above == 0) {
        std::printf("window_tb: the ring never reached its mark\n");
        return 1;
    }
    if (bench.failures) {
        std::printf("window_tb: %d check(s) failed\n", bench.failures);
        return 1;
    }
    std::printf("window_tb: all checks passed\n");
    return 0;
}
