// ============================================================================
// alz_model.cpp    Command-line front end of the search model
// ============================================================================
#include "alz/model.hpp"

#include <algorithm>
#include <chrono>
#include <cstdio>
#include <cstring>
#include <fstream>
#include <iterator>
#include <stdexcept>
#include <string>
#include <tuple>
#include <vector>

namespace {

const char* const kUsage =
    "usage: alz_model run CASE [--t1] [--one-lane] [--exact] [-o PAIRS] [--seeds FILE]\n"
    "                          [--stats] [--check SAMPLES] [--no-suppress] [--check-suppression]\n"
    "                          [--upset COORD] [--next-end SLOT:POSITION] [--mixed-limits]\n"
    "                          [--as-loaded] [--peaks SPAN,...]\n"
    "       alz_model compare CASE\n"
    "       alz_model table CASE SLOT\n"
    "       alz_model diff A B\n";

class UsageError : public std::runtime_error {
public:
    using std::runtime_error::runtime_error;
};

double seconds_since(std::chrono::steady_clock::time_point start) {
    return std::chrono::duration<double>(std::chrono::steady_clock::now() - start).count();
}

uint32_t parse_count(const std::string& text, const char* what) {
    if (text.empty() || text.size() > 9 || !std::all_of(text.begin(), text.end(), [](char c) { return c >= '0' && c <= '9'; }))
        throw UsageError(std::string("bad ") + what + " '" + text + "'");
    return static_cast<uint32_t>(std::stoul(text));
}

// ----------------------------------------------------------------------------
// Guard rule
// ----------------------------------------------------------------------------
void warn_guard(const alz::Case& search_case) {
    uint32_t span = 0;
    for (const alz::Slot& slot : search_case.slots)
        if (slot.used) span = std::max(span, slot.query_hi - slot.query_lo + 1);
    uint32_t needed = span + search_case.regs.window + 10;
    if (search_case.regs.guard < needed)
        std::fprintf(stderr, "alz_model: note: guard %u is below the longest query span plus W plus 10 (%u), "
                             "so the lanes may disagree near the midpoint\n",
                     search_case.regs.guard, needed);
}

// ----------------------------------------------------------------------------
// run
// ----------------------------------------------------------------------------
void print_stats(const alz::Result& result, double seconds) {
    const alz::Stats& stats = result.stats;
    auto lanes = [](const char* name, const uint64_t* values) {
        std::fprintf(stderr, "%-14s %14llu %14llu\n", name, static_cast<unsigned long long>(values[0]),
                     static_cast<unsigned long long>(values[1]));
    };
    auto single = [](const char* name, uint64_t value) {
        std::fprintf(stderr, "%-14s %14llu\n", name, static_cast<unsigned long long>(value));
    };
    std::fprintf(stderr, "%-14s %14s %14s\n", "", "lane 0", "lane 1");
    lanes("hits", stats.hits);
    lanes("seeds", stats.seeds);
    lanes("expanded", stats.expanded);
    lanes("suppressed", stats.suppressed);
    uint64_t filtered[2] = {stats.expanded[0] - stats.suppressed[0], stats.expanded[1] - stats.suppressed[1]};
    lanes("filtered", filtered);
    lanes("dropped", stats.dropped);
    lanes("extended", stats.extended);
    lanes("regions", stats.regions);
    lanes("bases", stats.bases);
    std::fprintf(stderr, "%-14s %14.4f %14.4f\n", "filtered/base",
                 stats.bases[0] ? double(filtered[0]) / double(stats.bases[0]) : 0.0,
                 stats.bases[1] ? double(filtered[1]) / double(stats.bases[1]) : 0.0);
    for (const alz::ArrivalPeak& peak : result.arrival_peaks)
        std::fprintf(stderr, "peak %-9u %14llu %14llu   ending at %u, %u\n", peak.span,
                     static_cast<unsigned long long>(peak.count[0]), static_cast<unsigned long long>(peak.count[1]),
                     peak.end[0], peak.end[1]);
    single("faults", stats.faults);
    single("hull_losses", stats.hull_losses);
    single("uncovered", stats.suppressed_uncovered);
    single("slots_failed", stats.slots_failed);
    single("pairs", result.pairs.size());
    std::fprintf(stderr, "%-14s %14.2f\n", "seconds", seconds);
}

std::vector<uint32_t> parse_spans(const std::string& text) {
    std::vector<uint32_t> spans;
    size_t start = 0;
    while (start <= text.size()) {
        size_t comma = text.find(',', start);
        if (comma == std::string::npos) comma = text.size();
        uint32_t span = parse_count(text.substr(start, comma - start), "span");
        if (span == 0) throw UsageError("span of 0 positions");
        spans.push_back(span);
        start = comma + 1;
    }
    return spans;
}

// Slots that SLOT_LOAD refuses are dropped, as the card holds the case
void drop_refused(alz::Case& search_case) {
    uint32_t refused = alz::refused_slots(search_case);
    for (int s = 0; s < alz::kSlots; ++s) {
        if (!((refused >> s) & 1)) continue;
        int conflict = alz::slot_load_conflict(search_case, s, ((1u << s) - 1) & ~refused);
        std::fprintf(stderr, "alz_model: SLOT_LOAD of slot %d is refused with BAD_ARG (query limits differ from slot %d)\n",
                     s, conflict);
        search_case.slots[s].used = false;
    }
}

// Suppressed and unsuppressed runs compared pair by pair
int check_suppression(const alz::Result& with, const alz::Result& without) {
    std::vector<alz::Pair> only_with;
    std::vector<alz::Pair> only_without;
    std::set_difference(with.pairs.begin(), with.pairs.end(), without.pairs.begin(), without.pairs.end(),
                        std::back_inserter(only_with));
    std::set_difference(without.pairs.begin(), without.pairs.end(), with.pairs.begin(), with.pairs.end(),
                        std::back_inserter(only_without));
    const size_t shown = 20;
    for (size_t k = 0; k < std::min(shown, only_with.size()); ++k) {
        const alz::Pair& pair = only_with[k];
        std::fprintf(stderr, "only with    %u %u %u %u %u\n", pair.lane, pair.ds, pair.qs, pair.length, pair.score);
    }
    for (size_t k = 0; k < std::min(shown, only_without.size()); ++k) {
        const alz::Pair& pair = only_without[k];
        std::fprintf(stderr, "only without %u %u %u %u %u\n", pair.lane, pair.ds, pair.qs, pair.length, pair.score);
    }
    const alz::Stats& a = with.stats;
    const alz::Stats& b = without.stats;
    bool same_work = true;
    for (int lane = 0; lane < 2; ++lane)
        same_work = same_work && a.extended[lane] == b.extended[lane] && a.dropped[lane] == b.dropped[lane];
    std::fprintf(stderr,
                 "suppression check: %zu pairs with, %zu without, %zu only with, %zu only without, "
                 "extended %llu and %llu, %llu suppressed seeds outside their coverage\n",
                 with.pairs.size(), without.pairs.size(), only_with.size(), only_without.size(),
                 static_cast<unsigned long long>(a.extended[0] + a.extended[1]),
                 static_cast<unsigned long long>(b.extended[0] + b.extended[1]),
                 static_cast<unsigned long long>(a.suppressed_uncovered));
    bool same = only_with.empty() && only_without.empty() && same_work && a.suppressed_uncovered == 0;
    std::fprintf(stderr, "suppression check %s\n", same ? "passed" : "FAILED");
    return same ? 0 : 1;
}

void write_seeds(const std::vector<alz::Seed>& seeds, const std::string& path) {
    std::ofstream out(path, std::ios::trunc);
    if (!out) throw std::runtime_error("cannot write seeds file '" + path + "'");
    out << "# lane release slot position qpos\n";
    for (const alz::Seed& seed : seeds)
        out << seed.lane << " " << seed.release << " " << seed.slot << " " << seed.position << " " << seed.qpos
            << "\n";
    out.close();
    if (!out) throw std::runtime_error("write to '" + path + "' failed");
}

int command_run(const std::vector<std::string>& args) {
    if (args.empty()) throw UsageError("run needs a case file");
    std::string case_path;
    std::string pairs_path;
    std::string seeds_path;
    bool stats = false;
    uint32_t check_samples = 0;
    bool check = false;
    bool as_loaded = false;
    alz::Options options;
    for (size_t k = 0; k < args.size(); ++k) {
        const std::string& arg = args[k];
        auto value = [&]() -> const std::string& {
            if (k + 1 >= args.size()) throw UsageError(arg + " needs a value");
            return args[++k];
        };
        if (arg == "--t1") options.force_t1 = true;
        else if (arg == "--one-lane") options.one_lane = true;
        else if (arg == "--exact") options.exact_intervals = true;
        else if (arg == "--stats") stats = true;
        else if (arg == "-o") pairs_path = value();
        else if (arg == "--seeds") seeds_path = value();
        else if (arg == "--check") check_samples = parse_count(value(), "sample count");
        else if (arg == "--no-suppress") options.suppress = false;
        else if (arg == "--check-suppression") check = true;
        else if (arg == "--upset") options.upset = static_cast<int32_t>(parse_count(value(), "upset coordinate"));
        else if (arg == "--next-end") {
            const std::string& text = value();
            size_t colon = text.find(':');
            if (colon == std::string::npos) throw UsageError("--next-end needs SLOT:POSITION");
            options.next_end_slot = static_cast<int32_t>(parse_count(text.substr(0, colon), "slot"));
            options.next_end_position = parse_count(text.substr(colon + 1), "piece position");
        }
        else if (arg == "--mixed-limits") options.mixed_limits = true;
        else if (arg == "--as-loaded") as_loaded = true;
        else if (arg == "--peaks") options.arrival_spans = parse_spans(value());
        else if (!arg.empty() && arg[0] == '-') throw UsageError("unknown option '" + arg + "'");
        else if (case_path.empty()) case_path = arg;
        else throw UsageError("second case file '" + arg + "'");
    }
    if (case_path.empty()) throw UsageError("run needs a case file");
    if (check && !options.suppress) throw UsageError("--check-suppression runs both, without --no-suppress");
    options.keep_seeds = !seeds_path.empty();

    alz::Case search_case = alz::read_case(case_path);
    if (as_loaded) drop_refused(search_case);
    warn_guard(search_case);
    if (check_samples > 0) {
        uint64_t compared = alz::check_lookups(search_case, check_samples);
        std::fprintf(stderr, "alz_model: fast index agrees with the tables on %llu lookups\n",
                     static_cast<unsigned long long>(compared));
    }

    auto start = std::chrono::steady_clock::now();
    alz::Result result = alz::run(search_case, options);
    double seconds = seconds_since(start);

    if (pairs_path.empty()) {
        std::printf("# lane ds qs length score\n");
        for (const alz::Pair& pair : result.pairs)
            std::printf("%u %u %u %u %u\n", pair.lane, pair.ds, pair.qs, pair.length, pair.score);
    } else {
        alz::write_pairs(result.pairs, pairs_path);
    }
    if (!seeds_path.empty()) write_seeds(result.seeds, seeds_path);
    if (stats) print_stats(result, seconds);
    if (!check) return 0;

    alz::Options unsuppressed = options;
    unsuppressed.suppress = false;
    unsuppressed.keep_seeds = false;
    start = std::chrono::steady_clock::now();
    alz::Result without = alz::run(search_case, unsuppressed);
    seconds = seconds_since(start);
    if (stats) {
        std::fprintf(stderr, "without suppression:\n");
        print_stats(without, seconds);
    }
    return check_suppression(result, without);
}

// ----------------------------------------------------------------------------
// compare
// ----------------------------------------------------------------------------
using PairKey = std::tuple<uint32_t, uint32_t, uint32_t, uint32_t>;

std::vector<PairKey> pair_keys(const std::vector<alz::Pair>& pairs) {
    std::vector<PairKey> keys;
    keys.reserve(pairs.size());
    for (const alz::Pair& pair : pairs) keys.emplace_back(pair.ds, pair.qs, pair.length, pair.score);
    std::sort(keys.begin(), keys.end());
    return keys;
}

size_t count_missing(const std::vector<PairKey>& from, const std::vector<PairKey>& in) {
    std::vector<PairKey> missing;
    std::set_difference(from.begin(), from.end(), in.begin(), in.end(), std::back_inserter(missing));
    return missing.size();
}

int command_compare(const std::vector<std::string>& args) {
    if (args.size() != 1) throw UsageError("compare needs exactly one case file");
    alz::Case search_case = alz::read_case(args[0]);
    warn_guard(search_case);

    struct Variant {
        const char* name;
        alz::Options options;
    };
    std::vector<Variant> variants(4);
    variants[0].name = "normal";
    variants[1].name = "t1";
    variants[1].options.force_t1 = true;
    variants[2].name = "one_lane";
    variants[2].options.one_lane = true;
    variants[3].name = "exact";
    variants[3].options.exact_intervals = true;

    std::printf("%-10s %10s %12s %12s %12s %10s\n", "variant", "pairs", "only_here", "only_normal", "extended",
                "seconds");
    std::vector<PairKey> normal;
    uint64_t hull_losses = 0;
    for (const Variant& variant : variants) {
        auto start = std::chrono::steady_clock::now();
        alz::Result result = alz::run(search_case, variant.options);
        double seconds = seconds_since(start);
        std::vector<PairKey> keys = pair_keys(result.pairs);
        if (normal.empty() && std::strcmp(variant.name, "normal") == 0) {
            normal = keys;
            hull_losses = result.stats.hull_losses;
        }
        std::printf("%-10s %10zu %12zu %12zu %12llu %10.2f\n", variant.name, keys.size(),
                    count_missing(keys, normal), count_missing(normal, keys),
                    static_cast<unsigned long long>(result.stats.extended[0] + result.stats.extended[1]), seconds);
    }
    std::printf("hull losses of the normal run: %llu\n", static_cast<unsigned long long>(hull_losses));
    return 0;
}

// ----------------------------------------------------------------------------
// table
// ----------------------------------------------------------------------------
int command_table(const std::vector<std::string>& args) {
    if (args.size() != 2) throw UsageError("table needs a case file and a slot");
    alz::Case search_case = alz::read_case(args[0]);
    uint32_t slot = parse_count(args[1], "slot");
    if (slot >= static_cast<uint32_t>(alz::kSlots)) throw UsageError("slot " + args[1] + " outside 0 to 31");
    if (!search_case.slots[slot].used) throw std::runtime_error("slot " + args[1] + " has no slot line");

    alz::SlotTable table = alz::build_slot(search_case, static_cast<int>(slot));
    std::printf("slot    %u\n", slot);
    std::printf("loaded  %d\n", table.loaded ? 1 : 0);
    std::printf("failed  %d\n", table.failed ? 1 : 0);
    std::printf("select  %d\n", table.hash_select);
    std::printf("third   %u %u %u\n", table.third[0], table.third[1], table.third[2]);
    std::printf("# row set, 54-bit row\n");
    for (size_t set = 0; set < table.rows.size(); ++set)
        std::printf("row %03zx %014llx\n", set, static_cast<unsigned long long>(table.rows[set]));
    std::printf("# next position, 16 entries a line\n");
    for (size_t position = 0; position < table.next.size(); position += 16) {
        std::printf("next %02zx", position);
        for (size_t k = 0; k < 16; ++k) std::printf(" %02x", table.next[position + k]);
        std::printf("\n");
    }
    return 0;
}

// ----------------------------------------------------------------------------
// diff
// ----------------------------------------------------------------------------
void print_pair(const char* label, const alz::Pair& pair) {
    std::printf("%s %u %u %u %u %u\n", label, pair.lane, pair.ds, pair.qs, pair.length, pair.score);
}

int command_diff(const std::vector<std::string>& args) {
    if (args.size() != 2) throw UsageError("diff needs two pairs files");
    std::vector<alz::Pair> first = alz::read_pairs(args[0]);
    std::vector<alz::Pair> second = alz::read_pairs(args[1]);
    std::vector<alz::Pair> only_first;
    std::vector<alz::Pair> only_second;
    std::set_difference(first.begin(), first.end(), second.begin(), second.end(), std::back_inserter(only_first));
    std::set_difference(second.begin(), second.end(), first.begin(), first.end(), std::back_inserter(only_second));

    const size_t shown = 20;
    for (size_t k = 0; k < std::min(shown, only_first.size()); ++k) print_pair("<", only_first[k]);
    for (size_t k = 0; k < std::min(shown, only_second.size()); ++k) print_pair(">", only_second[k]);
    std::printf("%zu pairs in %s, %zu in %s, %zu only in the first, %zu only in the second\n", first.size(),
                args[0].c_str(), second.size(), args[1].c_str(), only_first.size(), only_second.size());
    return only_first.empty() && only_second.empty() ? 0 : 1;
}

}  // namespace

// ============================================================================
// Entry
// ============================================================================
int main(int argc, char** argv) {
    std::vector<std::string> args(argv + 1, argv + argc);
    try {
        if (args.empty()) throw UsageError("no command");
        std::string command = args[0];
        args.erase(args.begin());
        if (command == "run") return command_run(args);
        if (command == "compare") return command_compare(args);
        if (command == "table") return command_table(args);
        if (command == "diff") return command_diff(args);
        throw UsageError("unknown command '" + command + "'");
    } catch (const UsageError& error) {
        std::fprintf(stderr, "alz_model: %s\n%s", error.what(), kUsage);
        return 2;
    } catch (const std::exception& error) {
        std::fprintf(stderr, "alz_model: error: %s\n", error.what());
        return 2;
    }
}
