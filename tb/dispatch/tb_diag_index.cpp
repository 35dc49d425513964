// ============================================================================
// tb_diag_index.cpp    Exhaustive check of the diagonal index and tag
// ============================================================================
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <memory>
#include <string>

#include "Valz_diag_index.h"
#include "verilated.h"

namespace {

constexpr int64_t kEntries = 9216;
constexpr int64_t kLowest = -8191;
constexpr int64_t kHighest = (int64_t(1) << 27) - 1;
constexpr int kLatency = 3;

int64_t floor_divide(int64_t value, int64_t divisor) {
    int64_t quotient = value / divisor;
    return (value % divisor != 0 && value < 0) ? quotient - 1 : quotient;
}

}  // namespace

int main(int argc, char** argv) {
    Verilated::commandArgs(argc, argv);
    int chunks = 8;
    bool inject = false;
    for (int i = 1; i < argc; i++) {
        std::string arg = argv[i];
        if (arg.rfind("--chunks=", 0) == 0)
            chunks = std::atoi(arg.c_str() + 9);
        else if (arg == "--inject=reference")
            inject = true;
        else if (arg.rfind("+", 0) != 0) {
            std::printf("unknown option %s\n", arg.c_str());
            return 2;
        }
    }

    auto dut = std::make_unique<Valz_diag_index>();
    int64_t span = kHighest - kLowest + 1;
    int64_t chunk_size = (span + chunks - 1) / chunks;
    uint64_t errors = 0;
    uint64_t checked = 0;

    for (int chunk = 0; chunk < chunks; chunk++) {
        int64_t first = kLowest + chunk * chunk_size;
        int64_t last = std::min(kHighest, first + chunk_size - 1);
        uint64_t chunk_errors = 0;
        // Diagonals enter one a cycle and are checked kLatency cycles later
        for (int64_t d = first; d <= last + kLatency - 1; d++) {
            int64_t applied = std::min(d, last);
            dut->offset_diagonal = uint32_t(applied + 2 * kEntries);
            dut->clk = 0;
            dut->eval();
            dut->clk = 1;
            dut->eval();
            int64_t probe = d - kLatency + 1;
            if (probe < first)
                continue;
            int64_t quotient = floor_divide(probe, kEntries);
            int64_t index = probe - quotient * kEntries;
            int64_t tag = quotient + 2;
            if (inject && probe == 12345)
                tag += 1;
            checked++;
            if (int64_t(dut->index) != index || int64_t(dut->tag) != tag) {
                if (chunk_errors < 5)
                    std::printf("FAIL d %lld: index %u/%lld tag %u/%lld\n", (long long)probe, dut->index,
                                (long long)index, dut->tag, (long long)tag);
                chunk_errors++;
            }
        }
        std::printf("chunk %d: d %lld to %lld, %llu errors\n", chunk, (long long)first, (long long)last,
                    (unsigned long long)chunk_errors);
        errors += chunk_errors;
    }

    bool complete = checked == uint64_t(span);
    if (!complete)
        std::printf("FAIL checked %llu of %lld diagonals\n", (unsigned long long)checked, (long long)span);
    std::printf("%s\n", errors == 0 && complete ? "TEST PASSED" : "TEST FAILED");
    return errors == 0 && complete ? 0 : 1;
}
