// ============================================================================
// test_random.cpp    Random searches against the reference search
// ============================================================================
#include <set>
#include <string>
#include <vector>

#include "../tools/splitter.hpp"
#include "alz/model.hpp"
#include "check.hpp"
#include "fixture.hpp"
#include "reference.hpp"

namespace {

using fixture::Rng;

const auto pair_format = std::function<std::string(const ref::PairKey&)>(ref::text);
const auto seed_format = std::function<std::string(const ref::SeedKey&)>(ref::seed_text);

struct Shape {
    bool exact_segments = false;
    bool report_everything = false;
};

// Queries split as the host does, segments of them planted with
// substitutions, and low-complexity runs in both the store and the chunk.
alz::Case random_search(Rng& rng, const Shape& shape)
{
    alz::Case c;
    c.store = fixture::random_bases(alz::kStoreBases, rng);
    uint32_t length = 2000 + rng.below(14000);
    c.chunk = fixture::random_bases(length, rng);

    alz::split::Request request;
    request.window = 0;
    uint32_t threshold = 1 + rng.below(4);
    if (rng.below(5) == 0)
        threshold = 8;
    request.window = threshold + rng.below(200 - threshold);
    int count = 1 + rng.below(6);
    for (int k = 0; k < count; ++k)
        request.queries.push_back({int64_t(30 + rng.below(900)), -1});
    alz::split::Plan plan = alz::split::make_plan(request);

    for (const alz::split::Piece& piece : plan.pieces) {
        if (piece.batch != 0)
            continue;
        fixture::use_slot(c, int(piece.slot), uint32_t(piece.base), uint32_t(piece.length),
                          uint32_t(piece.query_lo), uint32_t(piece.query_hi));
    }

    alz::Registers& regs = c.regs;
    regs.threshold = threshold;
    regs.window = uint32_t(request.window);
    regs.reward = 1 + rng.below(3);
    regs.penalty = 1 + rng.below(5);
    regs.xdrop = 5 + rng.below(40);
    regs.report_min = shape.report_everything ? 0 : rng.below(40);
    regs.chunk_len = length;
    regs.midpoint = length / 4 + rng.below(length / 2);
    regs.guard = uint32_t(plan.guard);
    regs.report_lo = 0;
    regs.report_hi = length;
    if (!shape.report_everything && rng.below(3) == 0) {
        regs.report_lo = rng.below(length / 3);
        regs.report_hi = length - rng.below(length / 3);
    }

    // low-complexity runs
    for (int k = 0; k < 3; ++k) {
        const alz::split::Query& query = plan.queries[rng.below(uint32_t(plan.queries.size()))];
        uint32_t run = 11 + rng.below(std::min<uint32_t>(40, uint32_t(query.length) - 10));
        uint32_t at = uint32_t(query.start) + rng.below(uint32_t(query.length) - run + 1);
        uint8_t unit = uint8_t(rng.below(3));
        for (uint32_t i = 0; i < run; ++i)
            c.store[at + i] = unit == 0 ? 0 : unit == 1 ? uint8_t(i % 2) : uint8_t(i % 3);
        uint32_t db_run = 20 + rng.below(300);
        uint32_t db_at = rng.below(length - db_run);
        for (uint32_t i = 0; i < db_run; ++i)
            c.chunk[db_at + i] = unit == 0 ? 0 : unit == 1 ? uint8_t(i % 2) : uint8_t(i % 3);
    }

    // planted segments, some across the midpoint
    int segments = 2 + rng.below(12);
    for (int k = 0; k < segments; ++k) {
        const alz::split::Query& query = plan.queries[rng.below(uint32_t(plan.queries.size()))];
        uint32_t span = std::min<uint32_t>(uint32_t(query.length), 20 + rng.below(400));
        uint32_t q = uint32_t(query.start) + rng.below(uint32_t(query.length) - span + 1);
        uint32_t p = rng.below(length - span);
        if (k == 0 && regs.midpoint > span / 2)
            p = std::min<uint32_t>(regs.midpoint - span / 2, length - span);
        uint32_t divergence = shape.exact_segments ? 0 : rng.below(12);
        for (uint32_t i = 0; i < span; ++i) {
            uint8_t b = c.store[q + i];
            c.chunk[p + i] = rng.below(100) < divergence ? fixture::other_base(b, rng) : b;
        }
    }
    return c;
}

bool overlaps_on_diagonal(const ref::PairKey& a, const std::vector<ref::PairKey>& list)
{
    int64_t diagonal = int64_t(std::get<1>(a)) - std::get<2>(a);
    int64_t lo = std::get<2>(a), hi = lo + std::get<3>(a) - 1;
    for (const ref::PairKey& b : list) {
        int64_t other = int64_t(std::get<1>(b)) - std::get<2>(b);
        int64_t blo = std::get<2>(b), bhi = blo + std::get<3>(b) - 1;
        if (other == diagonal && blo <= hi && lo <= bhi)
            return true;
    }
    return false;
}

std::vector<ref::PairKey> without_lane(std::vector<ref::PairKey> pairs)
{
    for (ref::PairKey& pair : pairs)
        std::get<0>(pair) = 0;
    std::sort(pairs.begin(), pairs.end());
    return pairs;
}

}  // namespace

// ----------------------------------------------------------------------------
// Bit-exact agreement
// ----------------------------------------------------------------------------
TEST(random_search_matches_reference)
{
    Rng rng(31337);
    uint64_t total_pairs = 0, total_seeds = 0, differing_regions = 0;
    for (int trial = 0; trial < 60; ++trial) {
        alz::Case c = random_search(rng, {});
        alz::Options options;
        options.keep_seeds = true;
        alz::Result result = alz::run(c, options);
        ref::Outcome expected = ref::search(c);
        CHECK_LIST(ref::pairs_of(result), expected.pairs, pair_format);
        CHECK_LIST(ref::seeds_of(result), expected.seeds, seed_format);
        for (int lane = 0; lane < 2; ++lane) {
            CHECK_EQ(result.stats.hits[lane], expected.counts.hits[lane]);
            CHECK_EQ(result.stats.seeds[lane], expected.counts.seeds[lane]);
            CHECK_EQ(result.stats.expanded[lane], expected.counts.expanded[lane]);
            CHECK_EQ(result.stats.dropped[lane], expected.counts.dropped[lane]);
            CHECK_EQ(result.stats.suppressed[lane], expected.counts.suppressed[lane]);
            CHECK_EQ(result.stats.extended[lane], expected.counts.extended[lane]);
            differing_regions += result.stats.regions[lane] != expected.counts.regions[lane];
        }
        CHECK_EQ(result.stats.hull_losses, expected.counts.hull_losses);
        CHECK_EQ(result.stats.slots_failed, expected.counts.slots_failed);
        CHECK_EQ(result.stats.faults, 0u);
        total_pairs += expected.pairs.size();
        total_seeds += expected.seeds.size();
    }
    CHECK_EQ(differing_regions, 0u);
    CHECK(total_pairs > 100);
    std::printf("random searches: %llu pairs, %llu seeds\n", (unsigned long long)total_pairs,
                (unsigned long long)total_seeds);
}

// ----------------------------------------------------------------------------
// Properties
// ----------------------------------------------------------------------------
TEST(random_pair_never_reported_twice)
{
    Rng rng(555);
    uint32_t duplicates = 0, pairs = 0;
    for (int trial = 0; trial < 60; ++trial) {
        alz::Case c = random_search(rng, {false, true});
        alz::Result result = alz::run(c);
        std::set<std::tuple<uint32_t, uint32_t, uint32_t>> seen;
        for (const alz::Pair& pair : result.pairs) {
            duplicates += !seen.insert({pair.ds, pair.qs, pair.length}).second;
            ++pairs;
        }
    }
    CHECK_EQ(duplicates, 0u);
    CHECK(pairs > 100);
}

TEST(random_one_lane_equals_two_lanes)
{
    // with the guard rule met, the lane split changes no reported pair
    Rng rng(777);
    for (int trial = 0; trial < 40; ++trial) {
        alz::Case c = random_search(rng, {});
        alz::Options one_lane;
        one_lane.one_lane = true;
        CHECK_LIST(without_lane(ref::pairs_of(alz::run(c))),
                   without_lane(ref::pairs_of(alz::run(c, one_lane))), pair_format);
    }
}

TEST(random_threshold_one_superset)
{
    Rng rng(888);
    uint32_t exact_missing = 0, overlap_missing = 0, hull_cases = 0;
    for (int trial = 0; trial < 60; ++trial) {
        bool exact = trial % 2 == 0;
        alz::Case c = random_search(rng, {exact, true});
        if (c.regs.threshold == 1)
            c.regs.threshold = 2;
        alz::Options t1;
        t1.force_t1 = true;
        alz::Result filtered = alz::run(c);
        alz::Result unfiltered = alz::run(c, t1);
        if (unfiltered.stats.hull_losses > 0) {
            ++hull_cases;
            continue;
        }
        std::vector<ref::PairKey> all = without_lane(ref::pairs_of(unfiltered));
        for (const ref::PairKey& pair : without_lane(ref::pairs_of(filtered))) {
            if (exact)
                exact_missing += !std::binary_search(all.begin(), all.end(), pair);
            overlap_missing += !overlaps_on_diagonal(pair, all);
        }
    }
    CHECK_EQ(exact_missing, 0u);
    CHECK_EQ(overlap_missing, 0u);
    std::printf("threshold-one comparison: %u cases left out for hull losses\n", hull_cases);
}

TEST(random_exact_intervals_reference)
{
    Rng rng(999);
    for (int trial = 0; trial < 30; ++trial) {
        alz::Case c = random_search(rng, {});
        alz::Options exact;
        exact.exact_intervals = true;
        CHECK_LIST(ref::pairs_of(alz::run(c, exact)), ref::search(c, exact).pairs, pair_format);
    }
}

TEST_MAIN()
