// ============================================================================
// test_suppress.cpp    Exact-run suppression and the query-limit rule
// ============================================================================
#include <filesystem>
#include <fstream>
#include <string>
#include <vector>

#include "alz/model.hpp"
#include "check.hpp"
#include "fixture.hpp"
#include "reference.hpp"

namespace {

namespace fs = std::filesystem;
using fixture::Rng;

const auto pair_format = std::function<std::string(const ref::PairKey&)>(ref::text);

fs::path cases_folder()
{
    return fs::path(__FILE__).parent_path() / ".." / ".." / "tests" / "cases";
}

std::vector<fs::path> case_files(const fs::path& folder)
{
    std::vector<fs::path> files;
    if (!fs::is_directory(folder))
        return files;
    for (const fs::directory_entry& entry : fs::directory_iterator(folder)) {
        if (entry.path().extension() == ".case")
            files.push_back(entry.path());
    }
    std::sort(files.begin(), files.end());
    return files;
}

bool has_pair(const alz::Result& result, uint32_t ds, uint32_t qs, uint32_t length)
{
    for (const alz::Pair& pair : result.pairs) {
        if (pair.ds == ds && pair.qs == qs && pair.length == length)
            return true;
    }
    return false;
}

// Refused slot named by the case header, -1 when it names none
int expected_refusal(const fs::path& path)
{
    std::ifstream in(path);
    std::string line;
    while (std::getline(in, line)) {
        if (line.rfind("# expect refused ", 0) == 0)
            return std::stoi(line.substr(17));
    }
    return -1;
}

alz::Case as_loaded(alz::Case c)
{
    uint32_t refused = alz::refused_slots(c);
    for (int s = 0; s < alz::kSlots; ++s) {
        if ((refused >> s) & 1)
            c.slots[s].used = false;
    }
    return c;
}

// Suppressed and unsuppressed runs of one variant: same pairs, same
// extensions, and every suppressed seed one that the filter drops
void check_same(const alz::Case& c, alz::Options options, const std::string& name)
{
    options.suppress = true;
    alz::Result with = alz::run(c, options);
    options.suppress = false;
    alz::Result without = alz::run(c, options);
    CHECK_LIST(ref::pairs_of(with), ref::pairs_of(without), pair_format);
    for (int lane = 0; lane < 2; ++lane) {
        CHECK_EQ(with.stats.extended[lane], without.stats.extended[lane]);
        CHECK_EQ(with.stats.dropped[lane], without.stats.dropped[lane]);
    }
    CHECK_EQ(with.stats.suppressed_uncovered, 0u);
    CHECK_EQ(without.stats.suppressed[0] + without.stats.suppressed[1], 0u);
    uint64_t expanded = with.stats.expanded[0] + with.stats.expanded[1];
    uint64_t suppressed = with.stats.suppressed[0] + with.stats.suppressed[1];
    std::printf("%-34s %7zu pairs %9llu expanded %9llu suppressed\n", name.c_str(), with.pairs.size(),
                (unsigned long long)expanded, (unsigned long long)suppressed);
}

}  // namespace

// ----------------------------------------------------------------------------
// With and without on every committed case
// ----------------------------------------------------------------------------
TEST(suppression_changes_no_pair_on_any_case)
{
    std::vector<fs::path> files = case_files(cases_folder());
    CHECK(files.size() >= 10);
    for (const fs::path& refused : case_files(cases_folder() / "refused"))
        files.push_back(refused);
    for (const fs::path& path : files) {
        alz::Case c = as_loaded(alz::read_case(path.string()));
        std::string name = path.filename().string();
        alz::Options normal, t1, one_lane, exact;
        t1.force_t1 = true;
        one_lane.one_lane = true;
        exact.exact_intervals = true;
        check_same(c, normal, name);
        check_same(c, t1, name + " T = 1");
        check_same(c, one_lane, name + " one lane");
        check_same(c, exact, name + " exact");
    }
}

TEST(suppression_removes_most_seeds_of_a_run)
{
    // an exact 60-base copy at T = 1 gives 50 words on one diagonal, and only
    // the first reaches the filter
    Rng rng(21);
    alz::Case c = fixture::random_case(2000, rng);
    c.regs.threshold = 1;
    c.regs.window = 1;
    fixture::use_slot(c, 0, 0, 100, 0, 99);
    fixture::mismatch(c, 480, 0, 100, rng);
    fixture::plant(c, 500, 20, 60, rng);
    alz::Options options;
    options.arrival_spans = {47, 147};
    alz::Result with = alz::run(c, options);
    options.suppress = false;
    alz::Result without = alz::run(c, options);
    CHECK_EQ(with.stats.suppressed[0], 49u);
    CHECK_EQ(with.stats.expanded[0] - with.stats.suppressed[0], without.stats.expanded[0] - 49);
    CHECK(has_pair(with, 500, 20, 60));
    CHECK_EQ(with.arrival_peaks.size(), 2u);
    CHECK_EQ(without.arrival_peaks[0].count[0], 47u);
    CHECK_EQ(without.arrival_peaks[1].count[0], without.stats.expanded[0]);
    CHECK(with.arrival_peaks[0].count[0] <= without.arrival_peaks[0].count[0] - 46);
    CHECK_EQ(with.stats.bases[0], 2000u);
}

// ----------------------------------------------------------------------------
// Query-limit rule of SLOT_LOAD
// ----------------------------------------------------------------------------
TEST(shared_coordinates_under_other_limits_refused)
{
    // two pieces from store coordinate 0, query ends 19 and 39 (the review case)
    fs::path path = cases_folder() / "refused" / "shared_limits.case";
    alz::Case c = alz::read_case(path.string());
    CHECK_EQ(expected_refusal(path), 1);
    CHECK_EQ(alz::slot_load_conflict(c, 1, 1u << 0), 0);
    CHECK_EQ(alz::slot_load_conflict(c, 0, 1u << 1), 1);
    CHECK_EQ(alz::slot_load_conflict(c, 1, 0), -1);
    CHECK_EQ(alz::refused_slots(c), 1u << 1);
    CHECK_THROWS(alz::run(c));

    std::vector<ref::PairKey> stored;
    for (const alz::Pair& pair : alz::read_pairs((cases_folder() / "refused" / "shared_limits.pairs").string()))
        stored.push_back(ref::key(pair));
    CHECK_LIST(ref::pairs_of(alz::run(as_loaded(c))), stored, pair_format);

    // accepted anyway, suppression loses slot 1's HSP from (110, 10)
    alz::Options mixed;
    mixed.mixed_limits = true;
    alz::Result with = alz::run(c, mixed);
    mixed.suppress = false;
    alz::Result without = alz::run(c, mixed);
    CHECK(has_pair(without, 100, 0, 40));
    CHECK(!has_pair(with, 100, 0, 40));
    CHECK(has_pair(with, 100, 0, 20));
    CHECK(with.stats.suppressed_uncovered > 0);
}

TEST(query_ranges_that_meet_are_refused_without_shared_pieces)
{
    fs::path path = cases_folder() / "refused" / "query_overlap.case";
    alz::Case c = alz::read_case(path.string());
    const alz::Slot& first = c.slots[0];
    const alz::Slot& second = c.slots[1];
    bool pieces_meet = first.base <= second.base + second.length - 1 && second.base <= first.base + first.length - 1;
    CHECK(!pieces_meet);
    CHECK_EQ(expected_refusal(path), 1);
    CHECK_EQ(alz::refused_slots(c), 1u << 1);
    CHECK_THROWS(alz::run(c));

    alz::Options mixed;
    mixed.mixed_limits = true;
    alz::Result with = alz::run(c, mixed);
    mixed.suppress = false;
    alz::Result without = alz::run(c, mixed);
    CHECK(has_pair(without, 1000, 0, 100));
    CHECK(!has_pair(with, 1000, 0, 100));
}

TEST(equal_limits_and_disjoint_queries_accepted)
{
    Rng rng(22);
    alz::Case c = fixture::random_case(3000, rng);
    fixture::use_slot(c, 0, 0, 256, 0, 447);
    fixture::use_slot(c, 1, 192, 256, 0, 447);
    fixture::use_slot(c, 2, 448, 100, 448, 547);
    fixture::use_slot(c, 3, 548, 11, 548, 558);
    CHECK_EQ(alz::refused_slots(c), 0u);
    CHECK_EQ(alz::slot_load_conflict(c, 1, 0xF), -1);
    CHECK_EQ(alz::slot_load_conflict(c, 3, 0xF), -1);

    // a reload of slot 1 is tested against the other slots only
    c.slots[1].query_hi = 500;
    CHECK_EQ(alz::slot_load_conflict(c, 1, 1u << 1), -1);
    CHECK_EQ(alz::slot_load_conflict(c, 1, 0xF), 0);
}

// ----------------------------------------------------------------------------
// Masked predecessor
// ----------------------------------------------------------------------------
TEST(masked_predecessor_keeps_its_successor)
{
    // store 0 to 10 A and 11 G with piece position 0 masked: no seed at
    // (100, 0), so (101, 1) must reach the filter although the bases match
    Rng rng(23);
    alz::Case c = fixture::random_case(1000, rng);
    c.regs.threshold = 1;
    c.regs.window = 1;
    c.regs.report_min = 0;
    for (int k = 0; k < 11; ++k)
        c.store[k] = 0;
    c.store[11] = 2;
    fixture::use_slot(c, 0, 0, 60, 0, 59);
    c.slots[0].mask[0] = 1;
    fixture::plant(c, 100, 0, 40, rng);
    CHECK_EQ(int(c.chunk[100]), int(c.store[0]));

    alz::Options options;
    options.keep_seeds = true;
    alz::Result with = alz::run(c, options);
    options.suppress = false;
    alz::Result without = alz::run(c, options);
    CHECK(has_pair(without, 100, 0, 40));
    CHECK_LIST(ref::pairs_of(with), ref::pairs_of(without), pair_format);
    CHECK_EQ(with.stats.suppressed_uncovered, 0u);
    CHECK(with.stats.extended[0] >= 1);
    CHECK_EQ(with.stats.extended[0], without.stats.extended[0]);
}

// ----------------------------------------------------------------------------
// Upset query copy
// ----------------------------------------------------------------------------
TEST(upset_copy_loses_the_run)
{
    // an exact 60-base copy whose first seed word covers the upset coordinate:
    // seeds q = 20 to 25 fault in both lanes, the filter extends q = 26, and
    // suppression leaves only q = 20, which faults
    Rng rng(24);
    alz::Case c = fixture::random_case(2000, rng);
    c.regs.threshold = 1;
    c.regs.window = 1;
    fixture::use_slot(c, 0, 0, 100, 0, 99);
    fixture::mismatch(c, 480, 0, 100, rng);
    fixture::plant(c, 500, 20, 60, rng);
    check_same(c, {}, "planted copy, no upset");

    alz::Options upset;
    upset.upset = 25;
    alz::Result with = alz::run(c, upset);
    upset.suppress = false;
    alz::Result without = alz::run(c, upset);
    CHECK_EQ(with.stats.faults, 2u);
    CHECK_EQ(without.stats.faults, 12u);
    CHECK(with.pairs.empty());
    CHECK_EQ(without.pairs.size(), 1u);
    CHECK(has_pair(without, 500, 20, 60));
    CHECK(with.stats.suppressed_uncovered > 0);

    // the planted copy is a homology ending at 79, so a 54-base right side
    // is found from q = 26 with the upset base scored as a mismatch
    CHECK(!without.pairs.empty() && without.pairs[0].score == 60 - 1 - 3);
}

// ----------------------------------------------------------------------------
// NEXT list that ends early
// ----------------------------------------------------------------------------
TEST(early_end_mark_loses_the_run)
{
    // the word at piece positions 10 and 50, with an exact copy of 50 to 89 in
    // the chunk: a false end mark at NEXT[10] leaves (500, 50) unexpanded, the
    // filter extends (501, 51), and suppression drops it
    Rng rng(26);
    alz::Case c = fixture::random_case(2000, rng);
    c.regs.threshold = 1;
    c.regs.window = 1;
    fixture::use_slot(c, 0, 0, 100, 0, 99);
    for (int k = 0; k < 11; ++k)
        c.store[50 + k] = c.store[10 + k];
    fixture::mismatch(c, 450, 0, 50, rng);
    fixture::plant(c, 500, 50, 40, rng);
    CHECK_EQ(int(alz::build_slot(c, 0).next[10]), 50);
    check_same(c, {}, "repeated word, list intact");

    alz::Options cut;
    cut.next_end_slot = 0;
    cut.next_end_position = 10;
    alz::Result with = alz::run(c, cut);
    cut.suppress = false;
    alz::Result without = alz::run(c, cut);
    CHECK(has_pair(without, 500, 50, 40));
    CHECK(!has_pair(with, 500, 50, 40));
    CHECK(with.stats.suppressed_uncovered > 0);
    CHECK_EQ(with.stats.faults, 0u);
}

TEST(upset_outside_the_store_rejected)
{
    Rng rng(25);
    alz::Case c = fixture::random_case(500, rng);
    fixture::use_slot(c, 0, 0, 100, 0, 99);
    alz::Options upset;
    upset.upset = alz::kStoreBases;
    CHECK_THROWS(alz::run(c, upset));
}

TEST_MAIN()
