// ============================================================================
// tb_formatter.cpp    Result formatter against a host model
// ============================================================================
#include <algorithm>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <memory>
#include <string>
#include <vector>

#include "Valz_formatter.h"
#include "verilated.h"
#include "tb_bits.hpp"

namespace {

constexpr uint32_t kRetain = 4096;
constexpr uint64_t kMillisecond = 100000;   // core cycles at 100 MHz

struct Record {
    uint32_t lane, ds, qs, length, score;
    bool operator==(const Record& other) const {
        return lane == other.lane && ds == other.ds && qs == other.qs && length == other.length
            && score == other.score;
    }
};

struct Plan {
    std::string name;
    uint64_t cycles = 200000;              // HSP arrivals stop after this
    double hsp_rate = 0.05;                // arrivals a cycle when not clustered
    uint64_t cluster_period = 0;           // clustered arrivals, 0 for none
    uint64_t cluster_span = 0;
    uint32_t cluster_count = 0;
    bool all_kept = false;
    double tx_rate = 0.8;
    uint64_t ack_interval = 0;             // fixed acknowledgement interval, 0 for random
    bool stops = false;
    bool aborts = false;
    int expect_stalls = -1;                // 0: none allowed, 1: some required, -1: either
};

class Bench {
public:
    Bench(const Plan& plan, uint64_t seed, bool inject)
        : plan_(plan), random_(seed), inject_(inject), dut_(std::make_unique<Valz_formatter>()) {}

    int run() {
        dut_->rst = 1;
        dut_->start = 0;
        dut_->hsp_valid = 0;
        dut_->tx_ready = 0;
        dut_->ack_valid = 0;
        dut_->stop_output = 0;
        dut_->resume = 0;
        dut_->abort_pass = 0;
        dut_->midpoint = 3000;
        dut_->report_lo = 500;
        dut_->report_hi = 9000;
        dut_->report_min = 30;
        for (int i = 0; i < 4; i++)
            tick();
        dut_->rst = 0;
        dut_->start = 1;
        tick();
        dut_->start = 0;

        uint64_t limit = plan_.cycles + 40 * kMillisecond;
        while (cycle_ < limit) {
            drive();
            tick();
            if (cycle_ > plan_.cycles && !offering_ && dut_->drained && acked_ == kept_.size()
                && !stopped_ && parser_idle())
                break;
        }
        finish();
        return errors_;
    }

private:
    bool keep(const Record& record) const {
        bool owned = record.lane ? record.ds >= dut_->midpoint : record.ds < dut_->midpoint;
        return owned && record.ds >= dut_->report_lo && record.ds < dut_->report_hi
            && record.score >= dut_->report_min;
    }

    bool parser_idle() const { return frame_.empty(); }

    void tick() {
        dut_->clk = 0;
        dut_->eval();
        bool hsp_fire = dut_->hsp_valid && dut_->hsp_ready;
        bool tx_fire = dut_->tx_valid && dut_->tx_ready;
        uint32_t word = dut_->tx_data;
        bool last = dut_->tx_last;
        if (dut_->held > kRetain)
            fail("held %u above the retention size", dut_->held);
        if (dut_->held == kRetain && dut_->hsp_ready)
            fail("HSP taken while %u are held", dut_->held);
        if (dut_->hsp_valid && !dut_->hsp_ready && !dut_->abort_pass && !dut_->start)
            refused_++;
        may_start_ = dut_->reported != dut_->sent && !dut_->stop_output;
        max_held_ = std::max<uint32_t>(max_held_, dut_->held);
        dut_->clk = 1;
        dut_->eval();
        cycle_++;
        if (hsp_fire) {
            if (keep(offer_))
                kept_.push_back(offer_);
            offering_ = false;
        }
        if (tx_fire)
            receive(word, last);
    }

    template <typename... Args>
    void fail(const char* format, Args... args) {
        if (errors_ < 10) {
            std::printf("FAIL %s cycle %llu: ", plan_.name.c_str(), (unsigned long long)cycle_);
            std::printf(format, args...);
            std::printf("\n");
        }
        errors_++;
    }

    // ------------------------------------------------------------------------
    // Host side
    // ------------------------------------------------------------------------
    void receive(uint32_t word, bool last) {
        if (inject_ && !injected_ && frame_.size() == 4) {
            word ^= 0x100;
            injected_ = true;
        }
        frame_.push_back(word);
        if (frame_.size() == 3 && (frame_[2] % 4 != 0 || frame_[2] == 0 || frame_[2] > 256))
            fail("frame LEN %u", frame_[2]);
        size_t expected = frame_.size() >= 3 ? 4 + frame_[2] : 0;
        bool complete = expected && frame_.size() == expected;
        if (last != complete) {
            fail("end of frame flag at word %zu of %zu", frame_.size(), expected);
            frame_.clear();
            return;
        }
        if (complete) {
            check_frame();
            frame_.clear();
        }
    }

    void check_frame() {
        uint32_t sum = 0;
        for (uint32_t word : frame_)
            sum += word;
        if (sum != 0)
            fail("frame checksum leaves %08x", sum);
        if (frame_[0] != 0x5EB19000u)
            fail("header %08x", frame_[0]);
        uint32_t first = frame_[1];
        uint32_t count = frame_[2] / 4;

        // The first frame after an abort may be the one that was open then,
        // which is completed with records of the aborted pass
        bool earlier = false;
        for (const Aborted& aborted : aborted_) {
            bool match = first == aborted.received && first + count <= aborted.kept.size();
            for (uint32_t i = 0; match && i < count; i++) {
                const uint32_t* words = &frame_[3 + 4 * i];
                Record record{words[1] >> 31, words[1] & 0x7FFFFFFu, words[2] & 0x1FFFu,
                              (words[2] >> 16) & 0x3FFFu, words[3] & 0x1FFFFu};
                match = words[0] == first + i && record == aborted.kept[first + i];
            }
            earlier = earlier || match;
        }
        aborted_.clear();
        if (earlier) {
            completed_++;
            frames_++;
            return;
        }
        if (first != received_)
            fail("frame starts at %u, expected %u", first, received_);
        for (uint32_t i = 0; i < count; i++) {
            const uint32_t* words = &frame_[3 + 4 * i];
            uint32_t index = words[0];
            Record record{words[1] >> 31, words[1] & 0x7FFFFFFu, words[2] & 0x1FFFu, (words[2] >> 16) & 0x3FFFu,
                          words[3] & 0x1FFFFu};
            if ((words[1] & 0x78000000u) || (words[2] & 0xC000E000u) || (words[3] & 0xFFFE0000u))
                fail("unused bits set in record %u", index);
            if (index != first + i)
                fail("record index %u, expected %u", index, first + i);
            else if (index >= kept_.size() || !(record == kept_[index]))
                fail("record %u differs from the HSP given that index", index);
        }
        received_ = first + count;
        frames_++;
    }

    void drive() {
        // HSPs
        if (!offering_ && cycle_ < plan_.cycles) {
            bool arrive;
            if (plan_.cluster_period) {
                uint64_t phase = cycle_ % plan_.cluster_period;
                uint64_t step = plan_.cluster_span / plan_.cluster_count;
                arrive = phase < plan_.cluster_span && phase % step == 0;
            } else {
                arrive = random_.chance(plan_.hsp_rate);
            }
            if (arrive) {
                offer_ = Record{random_.below(2), random_.below(10000), random_.below(8192), random_.range(11, 8192),
                                random_.below(100)};
                if (plan_.all_kept) {
                    offer_.lane = 0;
                    offer_.ds = 600 + random_.below(2000);
                    offer_.score = 30 + random_.below(60);
                }
                offering_ = true;
            }
        }
        dut_->hsp_valid = offering_;
        uint32_t* words = dut_->hsp.data();
        tb::set_bits(words, 71, 1, offer_.lane);
        tb::set_bits(words, 44, 27, offer_.ds);
        tb::set_bits(words, 31, 13, offer_.qs);
        tb::set_bits(words, 17, 14, offer_.length);
        tb::set_bits(words, 0, 17, offer_.score);

        dut_->tx_ready = random_.chance(plan_.tx_rate);

        // Acknowledgements, checked against the send point as the host side does
        dut_->ack_valid = 0;
        bool due = plan_.ack_interval ? cycle_ % plan_.ack_interval == 0 : random_.chance(1.0 / 3000);
        if (due && received_ > acked_ && !stopped_) {
            if (received_ > dut_->sent)
                fail("acknowledgement %u beyond the send point %u", received_, dut_->sent);
            dut_->ack_valid = 1;
            dut_->ack_index = received_;
            acked_ = received_;
        } else if (random_.chance(0.001)) {
            dut_->ack_valid = 1;
            dut_->ack_index = random_.below(acked_ + 1);
        }

        // Stop, then resume with everything after the last acknowledgement lost
        dut_->resume = 0;
        if (plan_.stops && !stopped_ && random_.chance(1.0 / 20000)) {
            stopped_ = true;
            stop_until_ = cycle_ + random_.range(100, 20000);
        }
        if (stopped_ && cycle_ >= stop_until_ && !dut_->tx_valid && parser_idle()) {
            stopped_ = false;
            dut_->resume = 1;
            received_ = acked_;
            replays_++;
        }
        dut_->stop_output = stopped_;

        dut_->abort_pass = 0;
        if (plan_.aborts && random_.chance(1.0 / 60000) && cycle_ < plan_.cycles) {
            dut_->abort_pass = 1;
            // Only a frame that is open, or may have opened at the last edge,
            // can still come from the aborted pass
            if (!frame_.empty() || dut_->tx_valid || may_start_)
                aborted_.push_back(Aborted{kept_, received_});
            kept_.clear();
            received_ = 0;
            acked_ = 0;
            stopped_ = false;
            offering_ = false;
            dut_->hsp_valid = 0;
            dut_->tx_ready = 0;
            refused_ = 0;
            aborts_++;
        }
    }

    void finish() {
        if (!dut_->drained || acked_ != kept_.size() || !parser_idle())
            fail("not drained: sent %u reported %u acknowledged %u of %zu", dut_->sent, dut_->reported, acked_,
                 kept_.size());
        if (dut_->reported != kept_.size() || dut_->held != 0 || dut_->ack_point != kept_.size()
            || dut_->sent != kept_.size())
            fail("counters: reported %u held %u ack %u sent %u, expected %zu", dut_->reported, dut_->held,
                 dut_->ack_point, dut_->sent, kept_.size());
        if (dut_->full_stalls != refused_)
            fail("stall counter %u, refused cycles seen %llu", dut_->full_stalls, (unsigned long long)refused_);
        if (plan_.expect_stalls == 0 && dut_->full_stalls != 0)
            fail("%u stall cycles where none are allowed", dut_->full_stalls);
        if (plan_.expect_stalls == 1 && dut_->full_stalls == 0)
            fail("no stall where the retention must fill");
        std::printf("%s %s: results %zu frames %llu replays %u aborts %u (%u frames completed after them) "
                    "max held %u stall cycles %u cycles %llu\n",
                    errors_ ? "FAIL" : "ok", plan_.name.c_str(), kept_.size(), (unsigned long long)frames_,
                    replays_, aborts_, completed_, max_held_, dut_->full_stalls, (unsigned long long)cycle_);
    }

    Plan plan_;
    tb::Random random_;
    bool inject_;
    bool injected_ = false;
    std::unique_ptr<Valz_formatter> dut_;
    uint64_t cycle_ = 0;
    int errors_ = 0;

    // Records and send point of each abort since the last whole frame
    struct Aborted {
        std::vector<Record> kept;
        uint32_t received;
    };

    std::vector<Record> kept_;
    std::vector<Aborted> aborted_;
    Record offer_{};
    bool offering_ = false;
    bool may_start_ = false;
    std::vector<uint32_t> frame_;
    uint32_t received_ = 0, acked_ = 0;
    bool stopped_ = false;
    uint64_t stop_until_ = 0;
    uint64_t refused_ = 0, frames_ = 0;
    uint32_t replays_ = 0, aborts_ = 0, completed_ = 0, max_held_ = 0;
};

std::vector<Plan> plans(const std::string& test) {
    std::vector<Plan> list;
    Plan random;
    random.name = "random";
    random.cycles = 600000;
    random.stops = true;
    random.aborts = true;
    list.push_back(random);

    Plan full;
    full.name = "retention_full";
    full.cycles = 300000;
    full.hsp_rate = 0.5;
    full.all_kept = true;
    full.ack_interval = 60000;
    full.expect_stalls = 1;
    list.push_back(full);

    // 4,000 results inside each 2 ms, acknowledged every 2 ms and every 10 ms
    Plan clustered;
    clustered.name = "cluster_ack_2ms";
    clustered.cycles = 8 * kMillisecond;
    clustered.cluster_period = 2 * kMillisecond;
    clustered.cluster_span = kMillisecond;
    clustered.cluster_count = 4000;
    clustered.all_kept = true;
    clustered.tx_rate = 1.0;
    clustered.ack_interval = 2 * kMillisecond;
    clustered.expect_stalls = 0;
    list.push_back(clustered);

    Plan steady = clustered;
    steady.name = "steady_ack_2ms";
    steady.cluster_span = 2 * kMillisecond;
    list.push_back(steady);

    Plan slow = clustered;
    slow.name = "cluster_ack_10ms";
    slow.cycles = 12 * kMillisecond;
    slow.ack_interval = 10 * kMillisecond;
    slow.expect_stalls = 1;
    list.push_back(slow);

    if (test == "all")
        return list;
    std::vector<Plan> chosen;
    for (const Plan& plan : list)
        if (plan.name == test)
            chosen.push_back(plan);
    return chosen;
}

}  // namespace

int main(int argc, char** argv) {
    Verilated::commandArgs(argc, argv);
    std::string test = "all";
    uint64_t seed = 1;
    bool inject = false;
    for (int i = 1; i < argc; i++) {
        std::string arg = argv[i];
        if (arg.rfind("--test=", 0) == 0)
            test = arg.substr(7);
        else if (arg.rfind("--seed=", 0) == 0)
            seed = std::strtoull(arg.c_str() + 7, nullptr, 0);
        else if (arg == "--inject=checksum")
            inject = true;
        else if (arg.rfind("+", 0) != 0) {
            std::printf("unknown option %s\n", arg.c_str());
            return 2;
        }
    }
    std::vector<Plan> list = plans(test);
    if (list.empty()) {
        std::printf("unknown test %s\n", test.c_str());
        return 2;
    }
    int failures = 0;
    for (const Plan& plan : list)
        failures += Bench(plan, seed, inject).run() ? 1 : 0;
    std::printf("%s\n", failures ? "TEST FAILED" : "TEST PASSED");
    return failures ? 1 : 0;
}
