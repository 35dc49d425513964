// ============================================================================
// test_filter.cpp    Diagonal coverage hull and late seeds
// ============================================================================
#include <string>
#include <vector>

#include "alz/model.hpp"
#include "check.hpp"
#include "fixture.hpp"
#include "reference.hpp"

namespace {

using fixture::Rng;

const auto pair_format = std::function<std::string(const ref::PairKey&)>(ref::text);
const auto seed_format = std::function<std::string(const ref::SeedKey&)>(ref::seed_text);

bool has_pair(const alz::Result& result, uint32_t ds, uint32_t qs, uint32_t length)
{
    for (const alz::Pair& pair : result.pairs) {
        if (pair.ds == ds && pair.qs == qs && pair.length == length)
            return true;
    }
    return false;
}

std::vector<ref::SeedKey> lane_seeds(const alz::Result& result, uint32_t lane, size_t count)
{
    std::vector<ref::SeedKey> seeds;
    for (const alz::Seed& seed : result.seeds) {
        if (seed.lane == lane && seeds.size() < count)
            seeds.push_back(ref::key(seed));
    }
    return seeds;
}

}  // namespace

// ----------------------------------------------------------------------------
// Late seed below a newer HSP
// ----------------------------------------------------------------------------
// One 448-base query in two pieces (0-255 and 192-447), T = 2, W = 100. On
// diagonal 1000 slot 1 releases the word at q = 246 at r = 1246 and extends
// it first. Slot 0 releases the word at q = 160 only at r = 1257. Its word
// lies below the newer HSP and must still be extended.
TEST(filter_late_seed_below_newer_hsp)
{
    bool clean = false;
    alz::Case c;
    for (int attempt = 0; attempt < 50 && !clean; ++attempt) {
        Rng rng(500 + attempt);
        c = fixture::random_case(3000, rng);
        c.regs.threshold = 2;
        c.regs.window = 100;
        c.regs.midpoint = 1500;
        c.regs.guard = 448 + 100 + 10;
        c.regs.report_min = 11;
        fixture::use_slot(c, 0, 0, 256, 0, 447);
        fixture::use_slot(c, 1, 192, 256, 0, 447);
        fixture::mismatch(c, 1000, 0, 448, rng);
        fixture::plant(c, 1160, 160, 11, rng);
        fixture::plant(c, 1246, 246, 11, rng);
        fixture::plant(c, 1200, 400, 11, rng);
        fixture::plant(c, 1257, 20, 11, rng);
        clean = fixture::list_text(fixture::hits_of(c, 0)) == "1160 1257" &&
                fixture::list_text(fixture::hits_of(c, 1)) == "1200 1246";
    }
    CHECK(clean);
    if (!clean)
        return;

    alz::Options options;
    options.keep_seeds = true;
    alz::Result result = alz::run(c, options);
    std::vector<ref::SeedKey> expected_seeds = {
        {0, 1246, 1, 1200, 208}, {0, 1246, 1, 1246, 54}, {0, 1257, 0, 1160, 160},
        {0, 1257, 0, 1257, 20}};
    CHECK_LIST(lane_seeds(result, 0, 4), expected_seeds, seed_format);
    CHECK(has_pair(result, 1160, 160, 11));
    CHECK_LIST(ref::pairs_of(result), ref::search(c).pairs, pair_format);
}

// ----------------------------------------------------------------------------
// Gap between two HSPs
// ----------------------------------------------------------------------------
// HSPs at q 20-40 and 80-100 of diagonal 1000 are extended before a late
// seed at q 50. The hull drops it and counts the loss. An exact interval set
// extends it.
TEST(filter_hull_gap_loss)
{
    bool clean = false;
    alz::Case c;
    for (int attempt = 0; attempt < 50 && !clean; ++attempt) {
        Rng rng(700 + attempt);
        c = fixture::random_case(3000, rng);
        c.regs.threshold = 2;
        c.regs.window = 100;
        c.regs.midpoint = 1500;
        c.regs.guard = 120 + 100 + 10;
        c.regs.report_min = 11;
        fixture::use_slot(c, 0, 0, 46, 0, 119);
        fixture::use_slot(c, 1, 70, 50, 0, 119);
        fixture::use_slot(c, 2, 46, 24, 0, 119);
        fixture::mismatch(c, 1000, 0, 120, rng);
        fixture::plant(c, 1020, 20, 21, rng);
        fixture::plant(c, 1080, 80, 21, rng);
        fixture::plant(c, 1050, 50, 11, rng);
        fixture::plant(c, 1140, 55, 11, rng);
        clean = fixture::list_text(fixture::hits_of(c, 0)) ==
                    "1020 1021 1022 1023 1024 1025 1026 1027 1028 1029 1030" &&
                fixture::list_text(fixture::hits_of(c, 1)) ==
                    "1080 1081 1082 1083 1084 1085 1086 1087 1088 1089 1090" &&
                fixture::list_text(fixture::hits_of(c, 2)) == "1050 1140";
    }
    CHECK(clean);
    if (!clean)
        return;

    alz::Result hull = alz::run(c);
    CHECK(has_pair(hull, 1020, 20, 21));
    CHECK(has_pair(hull, 1080, 80, 21));
    CHECK(!has_pair(hull, 1050, 50, 11));
    CHECK_EQ(hull.stats.hull_losses, 1u);
    CHECK_LIST(ref::pairs_of(hull), ref::search(c).pairs, pair_format);

    alz::Options exact;
    exact.exact_intervals = true;
    alz::Result intervals = alz::run(c, exact);
    CHECK(has_pair(intervals, 1050, 50, 11));
    CHECK_EQ(intervals.pairs.size(), hull.pairs.size() + 1);
}

// ----------------------------------------------------------------------------
// Coverage drop
// ----------------------------------------------------------------------------
TEST(filter_drops_seed_inside_coverage)
{
    // an exact 60-base copy at T = 1: one extension, every later word dropped
    Rng rng(12);
    alz::Case c = fixture::random_case(2000, rng);
    c.regs.threshold = 1;
    c.regs.window = 1;
    fixture::use_slot(c, 0, 0, 100, 0, 99);
    fixture::mismatch(c, 480, 0, 100, rng);
    fixture::plant(c, 500, 20, 60, rng);
    alz::Options filter_only;
    filter_only.suppress = false;
    alz::Result result = alz::run(c, filter_only);
    ref::Outcome expected = ref::search(c, filter_only);
    CHECK_EQ(result.stats.extended[0], expected.counts.extended[0]);
    CHECK_EQ(result.stats.dropped[0], expected.counts.dropped[0]);
    CHECK(result.stats.dropped[0] >= 49);
    CHECK(has_pair(result, 500, 20, 60));
    uint32_t same_diagonal = 0;
    for (const alz::Pair& pair : result.pairs)
        same_diagonal += pair.ds - pair.qs == 480;
    CHECK_EQ(same_diagonal, 1u);

    // the same words are suppressed ahead of the filter instead
    alz::Result suppressed = alz::run(c);
    CHECK_EQ(suppressed.stats.suppressed[0], 49u);
    CHECK_EQ(suppressed.stats.dropped[0], result.stats.dropped[0]);
    CHECK_EQ(suppressed.stats.extended[0], result.stats.extended[0]);
    CHECK_LIST(ref::pairs_of(suppressed), ref::pairs_of(result), pair_format);
}

TEST_MAIN()
