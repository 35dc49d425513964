// ============================================================================
// ext_reference.hpp    Brute-force X-drop extension for the testbench
// ============================================================================
#pragma once

#include <cstdint>
#include <vector>

struct ExtSeed {
    uint32_t position = 0;
    uint32_t query = 0;
    uint32_t query_lo = 0;
    uint32_t query_hi = 0;
};

struct ExtScores {
    uint32_t reward = 1;
    uint32_t penalty = 3;
    uint32_t xdrop = 20;
};

struct ExtResult {
    bool fault = false;
    uint32_t q_start = 0;
    uint32_t q_end = 0;
    uint32_t score = 0;
    std::vector<uint32_t> right_ends;   // every best right end in the order reached
    int right_stop = 0;                  // 0 X-drop, 1 chunk end, 2 query end
    int left_stop = 0;
    uint32_t right_steps = 0;
    uint32_t right_best = 0;
    uint32_t clamped_cycles = 0;         // right cycles of a match and a mismatch from a drop below R
};

// A seed whose word leaves the chunk or its query cannot be checked and is
// treated as a fault, like a mismatch.
inline ExtResult extend_reference(const std::vector<uint8_t>& chunk, const std::vector<uint8_t>& store,
                                  const ExtSeed& seed, const ExtScores& scores) {
    ExtResult result;
    const int64_t n = static_cast<int64_t>(chunk.size());
    const int64_t p = seed.position, q = seed.query;
    const int64_t lo = seed.query_lo, hi = seed.query_hi;
    const int64_t reward = scores.reward, penalty = scores.penalty, xdrop = scores.xdrop;

    if (p + 10 > n - 1 || q < lo || q + 10 > hi) {
        result.fault = true;
        return result;
    }
    for (int k = 0; k < 11; ++k)
        if (chunk[p + k] != store[q + k]) {
            result.fault = true;
            return result;
        }

    // right side
    // The unit takes right pairs 2k - 1 and 2k in one cycle, which is where
    // a match then a mismatch from a drop below R needs its own rule.
    int64_t best = 0, running = 0, best_step = 0;
    int64_t cycle_drop = 0;
    bool cycle_match = false;
    for (int64_t i = 1;; ++i) {
        if (p + 10 + i > n - 1 || q + 10 + i > hi) {
            result.right_stop = p + 10 + i > n - 1 ? 1 : 2;
            break;
        }
        result.right_steps = static_cast<uint32_t>(i);
        const bool match = chunk[p + 10 + i] == store[q + 10 + i];
        if (i % 2 == 1) {
            cycle_drop = best - running;
            cycle_match = match;
        } else if (cycle_match && !match && cycle_drop < reward) {
            ++result.clamped_cycles;
        }
        running += match ? reward : -penalty;
        if (running > best) {
            best = running;
            best_step = i;
            result.right_ends.push_back(static_cast<uint32_t>(q + 10 + i));
        }
        if (best - running > xdrop) break;
    }
    const int64_t right_best = best;
    result.right_best = static_cast<uint32_t>(right_best);
    result.q_end = static_cast<uint32_t>(q + 10 + best_step);

    // left side
    best = 0;
    running = 0;
    best_step = 0;
    for (int64_t j = 1;; ++j) {
        if (p - j < 0 || q - j < lo) {
            result.left_stop = p - j < 0 ? 1 : 2;
            break;
        }
        running += chunk[p - j] == store[q - j] ? reward : -penalty;
        if (running > best) {
            best = running;
            best_step = j;
        }
        if (best - running > xdrop) break;
    }
    result.q_start = static_cast<uint32_t>(q - best_step);
    result.score = static_cast<uint32_t>(11 * reward + right_best + best);
    return result;
}
