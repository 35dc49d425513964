// ============================================================================
// tb_loader.cpp    Random testbench of the query loader
// ============================================================================
#include "Valz_loader.h"
#include "verilated.h"

#include "alz/model.hpp"
#include "table_reference.hpp"

#include <algorithm>
#include <cstdio>
#include <cstdlib>
#include <memory>
#include <random>
#include <string>
#include <vector>

namespace {

struct Options {
    uint32_t seed = 1;
    uint32_t loads = 200;
    uint32_t failing = 2;      // pieces built by search so that every select fails
    bool corrupt = false;      // change one expected row, so the bench must fail
    int kind = -1;             // one piece kind only
    bool model = false;        // also compare the reference with the model library
    std::string test;          // directed test: copies or overlap
    std::string fault;         // planted fault in the bench's record: copy, order, overlap or held
};

Options parse(int argc, char** argv) {
    Options options;
    for (int i = 1; i < argc; ++i) {
        std::string arg = argv[i];
        if (arg.rfind("+seed=", 0) == 0) options.seed = std::strtoul(arg.c_str() + 6, nullptr, 0);
        else if (arg.rfind("+loads=", 0) == 0) options.loads = std::strtoul(arg.c_str() + 7, nullptr, 0);
        else if (arg.rfind("+failing=", 0) == 0) options.failing = std::strtoul(arg.c_str() + 9, nullptr, 0);
        else if (arg.rfind("+kind=", 0) == 0) options.kind = std::atoi(arg.c_str() + 6);
        else if (arg == "+model") options.model = true;
        else if (arg == "+corrupt") options.corrupt = true;
        else if (arg.rfind("+test=", 0) == 0) options.test = arg.substr(6);
        else if (arg.rfind("+fault=", 0) == 0) options.fault = arg.substr(7);
    }
    return options;
}

template <size_t N>
uint64_t bits(const VlWide<N>& wide, int low, int width) {
    uint64_t value = 0;
    for (int b = 0; b < width; ++b) value |= uint64_t((wide[(low + b) / 32] >> ((low + b) % 32)) & 1) << b;
    return value;
}

class Bench {
public:
    explicit Bench(const Options& options) : options_(options), rng_(options.seed) {
        context_ = std::make_unique<VerilatedContext>();
        top_ = std::make_unique<Valz_loader>(context_.get());
        store_.resize(8192);
        for (auto& base : store_) base = uniform(0, 3);
        for (auto& slot : rows_) for (auto& row : slot) row = rng_();
        for (auto& slot : next_) for (auto& entry : slot) entry = rng_();
    }

    int run() {
        if (options_.test == "copies") return test_copies();
        if (options_.test == "overlap") return test_overlap();
        if (!options_.test.empty()) {
            std::printf("ERROR: unknown test %s\n", options_.test.c_str());
            return 2;
        }

        random_ext_resets_ = true;
        reset();
        write_store(0, 512);

        uint32_t failing_left = options_.failing;
        for (uint32_t test = 0; test < options_.loads && errors_ == 0; ++test) {
            uint32_t kind = options_.kind >= 0 ? options_.kind : test % 6;
            if (failing_left > 0 && test % 50 == 7) {
                kind = 6;
                --failing_left;
            }
            load_piece(kind, test == 11 || test == 90, false);
        }
        wait_copies();
        check_copies();
        std::printf("seed %u: %u loads, %u failed builds, %u with select above 0, build cycles max %llu mean %llu, "
                    "%u ext resets, %u rebroadcasts, %u invalidated slots, %u of %u offers sharing limits, "
                    "%u errors\n", options_.seed, loads_,
                    failed_builds_, high_selects_, static_cast<unsigned long long>(max_cycles_),
                    static_cast<unsigned long long>(loads_ ? total_cycles_ / loads_ : 0), ext_resets_, replays_,
                    invalidated_, shared_checks_[1], shared_checks_[0] + shared_checks_[1], errors_);
        return errors_ == 0 ? 0 : 1;
    }

private:
    int finish(const char* name) {
        std::printf("seed %u, %s: %u loads, %u ext resets (%u in a rebroadcast, %u in a build), %u rebroadcasts, "
                    "%u invalidated slots, %u errors\n", options_.seed, name, loads_, ext_resets_, replays_cut_,
                    builds_cut_, replays_, invalidated_, errors_);
        return errors_ == 0 ? 0 : 1;
    }

    // Directed: ext resets in store writes, rebroadcasts and builds ------------
    int test_copies() {
        reset();
        write_store(0, 512);   // offered from the first cycle after reset
        check_copies();

        for (int round = 0; round < 16 && errors_ == 0; ++round) {
            uint32_t first = uniform(0, 511), count = uniform(40, 300);
            for (uint32_t i = first * 16; i < (first + count) * 16; ++i) store_[i & 8191] = uniform(0, 3);
            uint32_t reset_after = round == 0 ? 1 : uniform(1, count - 1);
            uint32_t replay_reset_at = round % 4 == 3 ? ~0u : uniform(1, 511);
            fault_address_ = (first + count) & 511;   // not written in this round
            write_store(first, count, reset_after, replay_reset_at);
            wait_copies();
            check_copies();
        }

        for (int round = 0; round < 4 && errors_ == 0; ++round) {
            load_piece(round % 6, false, true);
            wait_copies();
            check_copies();
        }
        return finish("copies");
    }

    // Directed: store writes next to and inside loaded pieces -------------------
    void write_word(uint32_t word) { write_store(word, 1); }

    void expect_slot(uint32_t slot, bool loaded, bool failed, const char* after) {
        top_->eval();
        if (bool((top_->slot_loaded >> slot) & 1) != loaded || bool((top_->slot_failed >> slot) & 1) != failed)
            error(std::string("slot ") + std::to_string(slot) + " status wrong after " + after);
    }

    int test_overlap() {
        reset();
        wait_copies();
        write_store(0, 512);

        // Pieces: word aligned, ending on a word, inside one word, across one
        // boundary, full length, and at the ends of the store
        const uint32_t bases[8] = {1600, 2000 - 96, 3205, 4093, 5000, 0, 8192 - 256, 6150};
        const uint32_t lengths[8] = {64, 96, 11, 11, 256, 20, 256, 200};
        for (uint32_t slot = 0; slot < 8; ++slot) {
            uint32_t base = bases[slot], length = lengths[slot];
            uint32_t first = base / 16, last = (base + length - 1) / 16;
            load_slot(slot, base, length, false, false);
            if (first > 0) {
                write_word(first - 1);
                expect_slot(slot, true, false, "a write below the piece");
            }
            if (last < 511) {
                write_word(last + 1);
                expect_slot(slot, true, false, "a write above the piece");
            }
            write_word(last);
            expect_slot(slot, false, false, "a write at the last word");
            load_slot(slot, base, length, false, false);
            write_word(first);
            expect_slot(slot, false, false, "a write at the first word");
            load_slot(slot, base, length, false, false);
            write_word(uniform(first, last));
            expect_slot(slot, false, false, "a write inside the piece");
            load_slot(slot, base, length, false, false);
        }

        // A failed slot is cleared too
        uint32_t failed_base = 7000;
        failing_piece(failed_base, 256);
        write_store(failed_base / 16, 17);
        load_slot(31, failed_base, 256, false, false);
        expect_slot(31, false, true, "a failing build");
        write_word(failed_base / 16 - 1);
        expect_slot(31, false, true, "a write below the failed piece");
        write_word(failed_base / 16 + 8);
        expect_slot(31, false, false, "a write inside the failed piece");

        // A failed slot loaded again, and a loaded slot given the failing piece
        load_slot(31, failed_base, 256, false, false);
        load_slot(31, bases[4], lengths[4], false, false);
        expect_slot(31, true, false, "a good build over a failed one");
        load_slot(4, failed_base, 256, false, false);
        expect_slot(4, false, true, "a failing build over a loaded one");

        // Random pieces in every slot and random single-word writes
        for (int round = 0; round < 4 && errors_ == 0; ++round) {
            for (uint32_t slot = 0; slot < 32; ++slot) {
                uint32_t length = uniform(11, 256);
                load_slot(slot, uniform(0, 8192 - length), length, false, false);
            }
            for (int write = 0; write < 60; ++write) write_word(uniform(0, 511));
        }
        return finish("overlap");
    }

    uint32_t uniform(uint32_t lo, uint32_t hi) { return std::uniform_int_distribution<uint32_t>(lo, hi)(rng_); }

    void error(const std::string& text) {
        if (errors_ < 10) std::printf("ERROR cycle %llu: %s\n", static_cast<unsigned long long>(cycle_), text.c_str());
        ++errors_;
    }

    void reset() {
        top_->rst = 1;
        for (int i = 0; i < 4; ++i) clock();
        top_->rst = 0;
    }

    // Copy stream and status checks ---------------------------------------------
    bool stale_at(uint32_t a) const { return !copy_known_[a] || !master_known_[a] || copies_[a] != master_[a]; }

    void lose_copies() {
        copy_known_.fill(false);
        stale_ = 512;
        replay_next_ = 0;
    }

    // The ext domain follows a core reset, and the copy FIFO's write side comes
    // out of reset a few cycles apart from the synchronized ext_reset.
    void drive_resets() {
        if (top_->rst) ext_reset_left_ = std::max(ext_reset_left_, uniform(0, 4));
        bool ext = top_->rst || ext_reset_left_ > 0;
        if (ext && !top_->ext_reset) {
            if (top_->copies_busy && replay_next_ > 0) ++replays_cut_;
            if (building_) ++builds_cut_;
            lose_copies();
            ++ext_resets_;
        }
        if (!ext && top_->ext_reset) copy_hold_ = uniform(0, 3);
        top_->ext_reset = ext;
        if (ext_reset_left_ > 0 && !top_->rst) --ext_reset_left_;
        top_->copy_ready = copy_ready_ && !ext && copy_hold_ == 0;
        if (!ext && copy_hold_ > 0) --copy_hold_;
        if (top_->rst) {
            held_ = false;
            lose_copies();
            model_loaded_.fill(false);
            model_failed_.fill(false);
        }
    }

    void check_stream() {
        bool busy = top_->copies_busy;
        if (top_->ext_reset && (top_->copy_valid || top_->store_ready || top_->load_ready))
            error("transfer offered during an ext reset");
        if (busy && (top_->store_ready || top_->load_ready)) error("store write or load accepted while copies are busy");
        if (!busy && !top_->rst && stale_ != 0 && !stale_reported_) {
            error("copies differ from the store while copies_busy is low (" + std::to_string(stale_) + " words)");
            stale_reported_ = true;
        }
        if (busy) stale_reported_ = false;
        if (busy_seen_ && !busy) ++replays_;
        busy_seen_ = busy;

        // A taken store word is held in the loader and enters the store and
        // the copy stream together, outside a rebroadcast
        store_taken_ = top_->store_valid && top_->store_ready;
        bool copy_taken = top_->copy_valid && top_->copy_ready;
        uint32_t a = top_->copy_address, value = top_->copy_data;
        if (copy_taken && !busy) {
            if (!held_ || a != held_address_ || value != held_data_)
                error("copy word outside a store write or rebroadcast");
            stale_ -= stale_at(a);
            master_[a] = value;
            master_known_[a] = true;
            held_ = false;
        } else if (copy_taken) {
            uint32_t expect = replay_next_ + (options_.fault == "order" ? 1 : 0);
            if (a != (expect & 511)) {
                error("rebroadcast address " + std::to_string(a) + ", want " + std::to_string(expect));
                replay_next_ = a;
            }
            ++replay_next_;
            stale_ -= stale_at(a);
            if (!master_known_[a]) {
                master_[a] = value;   // contents before the first store write
                master_known_[a] = true;
            }
            // Every later rebroadcast of the word is changed, so that one cut
            // and repeated cannot repair it
            if (options_.fault == "copy" && a == fault_address_ && master_writes_ >= 512) {
                value ^= 1;
            }
        }
        if (copy_taken) {
            copies_[a] = value;
            copy_known_[a] = true;
            stale_ += stale_at(a);
        }
        if (store_taken_) {
            if (held_) error("store word taken while another is held");
            held_ = true;
            held_address_ = top_->store_address;
            held_data_ = top_->store_data ^ (options_.fault == "held" ? 1u : 0u);
        }
    }

    void wait_copies() {
        for (uint64_t limit = cycle_ + 20000; top_->copies_busy && cycle_ < limit;) {
            copy_ready_ = uniform(0, 4) != 0;
            clock();
        }
        copy_ready_ = true;
        top_->eval();
        if (top_->copies_busy) error("copies_busy still high after 20,000 cycles");
    }

    // Every copy word against the store, at the end of a test
    void check_copies() {
        uint32_t wrong = 0;
        for (uint32_t a = 0; a < 512; ++a)
            if (stale_at(a)) {
                if (wrong < 4) {
                    char text[120];
                    std::snprintf(text, sizeof text, "copy of store word %u is %08x (%s), store holds %08x", a,
                                  copies_[a], copy_known_[a] ? "written" : "lost", master_[a]);
                    error(text);
                }
                ++wrong;
            }
        if (wrong) error(std::to_string(wrong) + " copy words differ from the store");
    }

    bool overlaps(uint32_t slot, uint32_t word) const {
        uint32_t last = piece_base_[slot] + piece_length_[slot] - 1;
        if (options_.fault == "overlap") last += 16;
        return word * 16 <= last && word * 16 + 15 >= piece_base_[slot];
    }

    void model_store_write(uint32_t word) {
        ++master_writes_;
        for (uint32_t s = 0; s < 32; ++s)
            if ((model_loaded_[s] || model_failed_[s]) && overlaps(s, word)) {
                model_loaded_[s] = model_failed_[s] = false;
                ++invalidated_;
            }
    }

    void check_status() {
        top_->eval();
        for (uint32_t s = 0; s < 32; ++s) {
            bool loaded = (top_->slot_loaded >> s) & 1, failed = (top_->slot_failed >> s) & 1;
            if (loaded != model_loaded_[s] || failed != model_failed_[s]) {
                char text[120];
                std::snprintf(text, sizeof text, "slot %u loaded %d failed %d, want %d %d", s, loaded, failed,
                              bool(model_loaded_[s]), bool(model_failed_[s]));
                error(text);
            }
        }
    }

    void clock() {
        drive_resets();
        top_->eval();
        check_stream();
        if (top_->table_write) rows_[top_->table_slot][top_->table_address] = top_->table_row;
        if (top_->next_write) next_[top_->next_slot][top_->next_position] = top_->next_entry;
        if (top_->prior_write) prior_[top_->next_slot][top_->prior_position] = top_->prior_base;
        if (top_->config_write) {
            select_[top_->table_slot] = top_->config_select;
            for (int k = 0; k < 3; ++k) third_[top_->table_slot][k] = (top_->config_third >> (8 * k)) & 0xFF;
        }
        top_->clk = 1;
        top_->eval();
        top_->clk = 0;
        top_->eval();
        ++cycle_;
    }

    uint32_t packed_word(uint32_t word) const {
        uint32_t value = 0;
        for (int k = 0; k < 16; ++k) value |= uint32_t(store_[(word * 16 + k) & 8191]) << (2 * k);
        return value;
    }

    // Store words through the stream, with gaps and copy stalls. The hooks
    // start ext resets after a given number of taken words and, once in the
    // rebroadcast that follows, at a given rebroadcast address.
    void write_store(uint32_t first, uint32_t count, uint32_t reset_after = ~0u, uint32_t replay_reset_at = ~0u) {
        // Random ext resets can cut rebroadcast after rebroadcast, so only
        // cycles with the copies open count against the progress limit
        bool reset_done = false, replay_armed = false;
        uint64_t progress = 0, busy_cycles = 0;
        for (uint32_t word = first, taken = 0; word < first + count;) {
            if (progress > 20000) {
                error("store write not taken for 20,000 cycles with the copies open");
                break;
            }
            if (busy_cycles > 1000000) {
                error("store write not taken in 1,000,000 cycles of busy copies");
                break;
            }
            top_->store_valid = uniform(0, 3) != 0;
            top_->store_address = word & 511;
            top_->store_data = packed_word(word & 511);
            copy_ready_ = uniform(0, 4) != 0;
            if (random_ext_resets_ && ext_reset_left_ == 0 && uniform(0, 499) == 0) ext_reset_left_ = uniform(1, 40);
            if (taken == reset_after && ext_reset_left_ == 0 && !reset_done) {
                ext_reset_left_ = uniform(1, 40);
                replay_armed = reset_done = true;
            }
            if (replay_armed && !top_->ext_reset && replay_next_ == replay_reset_at && ext_reset_left_ == 0) {
                ext_reset_left_ = uniform(1, 40);
                replay_armed = false;
            }
            bool busy = top_->copies_busy;
            clock();
            if (busy) ++busy_cycles;
            else ++progress;
            if (store_taken_) {
                progress = busy_cycles = 0;
                model_store_write(word & 511);
                ++word;
                ++taken;
            }
        }
        top_->store_valid = 0;
        copy_ready_ = true;
        for (uint64_t limit = cycle_ + 20000; held_ && cycle_ < limit;) clock();
        if (held_) error("held store word not written for 20,000 cycles");
        clock();   // slots are cleared two cycles after the write
        clock();
        check_status();
    }

    // Piece contents -----------------------------------------------------------
    void random_piece(uint32_t base, uint32_t length) {
        for (uint32_t i = 0; i < length; ++i) store_[base + i] = uniform(0, 3);
    }

    void fill_piece(uint32_t kind, uint32_t base, uint32_t length) {
        switch (kind) {
        case 1: {   // periodic, every word repeats
            uint32_t period = uniform(1, 15);
            for (uint32_t i = 0; i < length; ++i) store_[base + i] = i < period ? uniform(0, 3) : store_[base + i - period];
            break;
        }
        case 2: {   // random with copied segments
            random_piece(base, length);
            for (int copies = 0; copies < 6 && length > 60; ++copies) {
                uint32_t span = uniform(11, 30);
                uint32_t from = uniform(0, length - span), to = uniform(0, length - span);
                for (uint32_t i = 0; i < span; ++i) store_[base + to + i] = store_[base + from + i];
            }
            break;
        }
        case 3: {   // searched until select 0 overflows
            for (int tries = 0; tries < 500; ++tries) {
                random_piece(base, length);
                if (reference_build(store_, base, length).select > 0) break;
            }
            break;
        }
        case 6:     // searched until every select overflows
            failing_piece(base, length);
            break;
        default:
            random_piece(base, length);
            break;
        }
    }

    // Cost of a piece: fitting selects, less for every set holding two or three
    // words, so that a climb drives each select towards an overflow.
    int piece_cost(uint32_t base, uint32_t length) {
        std::vector<uint32_t> hashes;
        std::vector<uint32_t> words;
        for (uint32_t i = 0; i + 11 <= length; ++i) {
            uint32_t w = 0;
            for (int k = 0; k < 11; ++k) w = w << 2 | store_[base + i + k];
            words.push_back(w);
        }
        std::sort(words.begin(), words.end());
        words.erase(std::unique(words.begin(), words.end()), words.end());
        for (uint32_t w : words) hashes.push_back(reference_hash(w));
        int cost = 0;
        for (int select = 0; select < 8; ++select) {
            std::array<uint8_t, 1024> count{};
            int full = 0, pairs = 0, over = 0;
            for (uint32_t h : hashes) {
                uint8_t c = ++count[reference_set(h, select)];
                pairs += c == 2;
                full += c == 3;
                over += c == 4;
            }
            if (over == 0 && full <= 3) cost += 1000 - 100 * full - pairs;
        }
        return cost;
    }

    void failing_piece(uint32_t base, uint32_t length) {
        random_piece(base, length);
        int cost = piece_cost(base, length);
        for (int step = 0; step < 400000 && cost > 0; ++step) {
            uint32_t at = base + uniform(0, length - 1);
            uint8_t before = store_[at];
            store_[at] = uniform(0, 3);
            int trial = piece_cost(base, length);
            if (trial <= cost) cost = trial;
            else store_[at] = before;
        }
        if (!reference_build(store_, base, length).failed) error("no failing piece found by the search");
    }

    // One load and its comparison ----------------------------------------------
    void load_piece(uint32_t kind, bool reset_during, bool ext_reset_during) {
        uint32_t length = kind == 5 ? uniform(11, 14) : (kind == 3 || kind == 6) ? 256 : uniform(11, 256);
        uint32_t base = uniform(0, 8192 - length);
        if (uniform(0, 9) == 0) base = 8192 - length;
        uint32_t slot = uniform(0, 31);

        fill_piece(kind, base, length);
        write_store(base / 16, (base + length + 15) / 16 - base / 16);
        load_slot(slot, base, length, reset_during, ext_reset_during);
    }

    void load_slot(uint32_t slot, uint32_t base, uint32_t length, bool reset_during, bool ext_reset_during) {
        uint32_t query_lo = uniform(0, base), query_hi = uniform(base + length - 1, 8191);
        uint64_t config = uint64_t(base) << 35 | uint64_t(length) << 26 | uint64_t(query_lo) << 13 | query_hi;
        top_->load_slot = slot;
        top_->load_config = config;
        check_shared(slot, base, length, query_lo, query_hi);

        if (reset_during) {
            start_load();
            for (uint32_t wait = uniform(10, 3000); wait > 0 && !top_->load_done; --wait) clock();
            top_->rst = 1;
            for (int i = 0; i < 3; ++i) {
                top_->eval();
                if (top_->load_ready || top_->store_ready) error("ready during reset");
                clock();
            }
            top_->rst = 0;
            top_->eval();
            if (top_->slot_loaded != 0) error("slots still loaded after reset");
            ++resets_;
        }

        wait_copies();
        uint64_t start = cycle_;
        start_load();
        uint64_t limit = cycle_ + 100000;
        uint64_t ext_reset_cycle = ext_reset_during ? cycle_ + uniform(1, 1000) : ~0ull;
        building_ = true;
        while (!top_->load_done && cycle_ < limit) {
            top_->store_valid = uniform(0, 1);   // must be held off during the build
            copy_ready_ = uniform(0, 4) != 0;
            if (cycle_ == ext_reset_cycle) ext_reset_left_ = uniform(1, 40);
            top_->eval();
            if (top_->store_ready) error("store write taken during a build");
            if (cycle_ > start + 2 && (((top_->slot_loaded | top_->slot_failed) >> slot) & 1))
                error("slot " + std::to_string(slot) + " not cleared during its build");
            clock();
        }
        top_->store_valid = 0;
        copy_ready_ = true;
        building_ = false;
        if (!top_->load_done) {
            error("build did not finish");
            return;
        }
        uint64_t cycles = cycle_ - start;
        clock();
        max_cycles_ = std::max(max_cycles_, cycles);
        total_cycles_ += cycles;
        ++loads_;

        compare(slot, base, length, query_lo, query_hi, config);
        piece_base_[slot] = base;
        piece_length_[slot] = length;
        model_loaded_[slot] = !reference_build(store_, base, length).failed;
        model_failed_[slot] = !model_loaded_[slot];
        check_status();

        // Offers to another slot over the same piece, not taken, with other
        // and with the same query limits
        uint32_t other = (slot + 1) % 32;
        uint32_t other_lo = query_lo, other_hi = query_hi;
        if (query_hi > base + length - 1)
            other_hi = query_hi - 1;
        else if (query_hi < 8191)
            other_hi = query_hi + 1;
        else
            other_lo = query_lo < base ? query_lo + 1 : query_lo - 1;
        const uint32_t limits[2][2] = {{other_lo, other_hi}, {query_lo, query_hi}};
        for (const auto& limit : limits) {
            uint64_t offer = uint64_t(base) << 35 | uint64_t(length) << 26 | uint64_t(limit[0]) << 13 | limit[1];
            top_->load_slot = other;
            top_->load_config = offer;
            check_shared(other, base, length, limit[0], limit[1]);
        }
    }

    // A loaded slot whose query range meets the offer's under other limits
    void check_shared(uint32_t slot, uint32_t base, uint32_t length, uint32_t query_lo, uint32_t query_hi) {
        bool want = false;
        for (uint32_t s = 0; s < 32; ++s) {
            uint64_t other = bits(top_->slot_config, 48 * s, 48);
            uint32_t other_lo = (other >> 13) & 8191, other_hi = other & 8191;
            want |= s != slot && model_loaded_[s] && query_lo <= other_hi && other_lo <= query_hi
                    && (query_lo != other_lo || query_hi != other_hi);
        }
        if (options_.fault == "shared") want = !want;
        top_->share_check = 1;
        clock();
        top_->share_check = 0;
        for (int wait = 0; wait < 40 && !top_->share_done; ++wait) clock();
        top_->eval();
        if (!top_->share_done) error("shared-limits check not done within 40 cycles");
        if (bool(top_->load_shared) != want) {
            char text[100];
            std::snprintf(text, sizeof text, "slot %u shared-limits flag %d, want %d", slot, top_->load_shared, want);
            error(text);
        }
        ++shared_checks_[want];
    }

    void start_load() {
        for (uint32_t& base : prior_[top_->load_slot]) base = 4;
        top_->load_valid = 1;
        top_->eval();
        for (uint64_t limit = cycle_ + 20000; !top_->load_ready && cycle_ < limit;) {
            clock();
            top_->eval();
        }
        if (!top_->load_ready) error("load not accepted");
        clock();
        top_->load_valid = 0;
    }

    void compare(uint32_t slot, uint32_t base, uint32_t length, uint32_t query_lo, uint32_t query_hi, uint64_t config) {
        TableBuild want = reference_build(store_, base, length);
        if (options_.corrupt && loads_ == 5) want.rows[uniform(0, 1023)] ^= 1;

        // the project's model must agree with the reference
        alz::Case model_case;
        model_case.store = store_;
        model_case.slots[slot].used = true;
        model_case.slots[slot].base = base;
        model_case.slots[slot].length = length;
        model_case.slots[slot].query_lo = query_lo;
        model_case.slots[slot].query_hi = query_hi;
        alz::SlotTable model = alz::build_slot(model_case, slot);
        // THIRD registers that no row points to are left undefined by the specification
        int thirds_used = 0;
        for (uint64_t row : want.rows) thirds_used += ((row >> 52) & 3) != 3;
        bool third_same = true;
        for (int k = 0; k < thirds_used; ++k) third_same &= model.third[k] == want.third[k];
        if (options_.model && (model.failed != want.failed || model.hash_select != want.select ||
                               model.rows != want.rows || !third_same || model.next != want.next))
        {
            std::printf("  model third %u %u %u, reference %u %u %u\n", model.third[0], model.third[1], model.third[2], want.third[0], want.third[1], want.third[2]);
            std::printf("  model: failed %d select %d rows %d third %d next %d\n", model.failed, model.hash_select,
                        model.rows != want.rows, model.third != want.third, model.next != want.next);
            error("model build_slot differs from the testbench reference");
        }

        char text[160];
        bool top_failed = (top_->slot_failed >> slot) & 1, top_loaded = (top_->slot_loaded >> slot) & 1;
        if (top_failed != want.failed || top_loaded != !want.failed || top_->load_failed != want.failed) {
            std::snprintf(text, sizeof text, "slot %u status loaded %d failed %d, want failed %d", slot, top_loaded,
                          top_failed, want.failed);
            error(text);
        }
        uint32_t status_select = bits(top_->slot_select, 3 * slot, 3);
        if (select_[slot] != uint32_t(want.select) || status_select != uint32_t(want.select)) {
            std::snprintf(text, sizeof text, "slot %u select %u (status %u), want %d", slot, select_[slot],
                          status_select, want.select);
            error(text);
        }
        for (int k = 0; k < 3; ++k)
            if (third_[slot][k] != want.third[k]) {
                std::snprintf(text, sizeof text, "slot %u THIRD[%d] %u, want %u", slot, k, third_[slot][k], want.third[k]);
                error(text);
            }
        for (int r = 0; r < 1024; ++r)
            if (rows_[slot][r] != want.rows[r]) {
                if (errors_ < 3 && ((rows_[slot][r] >> 12) & 255) != 255) {
                    uint32_t pos = (rows_[slot][r] >> 12) & 255, w = 0;
                    for (int k = 0; k < 11; ++k) w = w << 2 | store_[base + pos + k];
                    uint32_t h = reference_hash(w);
                    std::printf("  word at %u: tag %03x sets %u %u %u %u\n", pos, h >> 10, reference_set(h, 0),
                                reference_set(h, 1), reference_set(h, 2), reference_set(h, 3));
                }
                std::snprintf(text, sizeof text, "slot %u row %d %014llx, want %014llx", slot, r,
                              static_cast<unsigned long long>(rows_[slot][r]),
                              static_cast<unsigned long long>(want.rows[r]));
                error(text);
            }
        for (int i = 0; i < 256; ++i)
            if (next_[slot][i] != want.next[i]) {
                std::snprintf(text, sizeof text, "slot %u NEXT[%d] %u, want %u", slot, i, next_[slot][i], want.next[i]);
                error(text);
            }
        if (bits(top_->slot_config, 48 * slot, 48) != config) error("slot configuration register differs");

        // the query base before each word position after the first
        for (uint32_t i = 1; !want.failed && i + 11 <= length; ++i)
            if (prior_[slot][i] != store_[base + i - 1]) {
                std::snprintf(text, sizeof text, "slot %u base before %u is %u, want %u", slot, i, prior_[slot][i],
                              store_[base + i - 1]);
                error(text);
            }

        failed_builds_ += want.failed;
        high_selects_ += want.select > 0;
    }

    Options options_;
    std::mt19937 rng_;
    std::unique_ptr<VerilatedContext> context_;
    std::unique_ptr<Valz_loader> top_;
    std::vector<uint8_t> store_;
    uint64_t rows_[32][1024];
    uint32_t next_[32][256];
    uint32_t prior_[32][256];
    uint32_t select_[32] = {};
    uint32_t third_[32][3] = {};
    uint64_t cycle_ = 0, max_cycles_ = 0, total_cycles_ = 0;
    uint32_t loads_ = 0, failed_builds_ = 0, high_selects_ = 0, resets_ = 0, errors_ = 0;
    uint32_t shared_checks_[2] = {0, 0};

    // Copy stream record
    std::array<uint32_t, 512> master_{}, copies_{};
    std::array<bool, 512> master_known_{}, copy_known_{};
    uint32_t stale_ = 512, replay_next_ = 0, master_writes_ = 0, fault_address_ = 0;
    uint32_t ext_reset_left_ = 0, copy_hold_ = 0;
    uint32_t ext_resets_ = 0, replays_cut_ = 0, builds_cut_ = 0, replays_ = 0, invalidated_ = 0;
    bool held_ = false;
    uint32_t held_address_ = 0, held_data_ = 0;
    bool stale_reported_ = false, building_ = false, copy_ready_ = true, store_taken_ = false, busy_seen_ = true, random_ext_resets_ = false;

    // Slot status record
    std::array<bool, 32> model_loaded_{}, model_failed_{};
    std::array<uint32_t, 32> piece_base_{}, piece_length_{};
};

}  // namespace

int main(int argc, char** argv) {
    Options options = parse(argc, argv);
    Bench bench(options);
    return bench.run();
}
