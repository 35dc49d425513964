// ============================================================================
// alz_gen.cpp    Synthetic database and query case generator
// ============================================================================
#include <algorithm>
#include <array>
#include <cmath>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <fstream>
#include <stdexcept>
#include <string>
#include <vector>

#include "splitter.hpp"

namespace {

// ----------------------------------------------------------------------------
// Options
// ----------------------------------------------------------------------------
const char* kUsage =
    "usage: alz_gen --out PREFIX [options]\n"
    "  --seed N                      random seed (1)\n"
    "  --database BASES              database length (65536)\n"
    "  --chunk-max BASES             longest chunk (2^27)\n"
    "  --query LENGTH[@START]        one random query\n"
    "  --queries COUNT:LENGTH        several random queries\n"
    "  --variants COUNT:LENGTH:IDENTITY[@START,START...]\n"
    "                                a query and COUNT-1 copies of it at IDENTITY %\n"
    "  --window W --threshold T --reward R --penalty P --xdrop X --report-min M\n"
    "  --coverage PCT                planted coverage, 0 to 5\n"
    "  --divergence PCT              substitutions in planted segments\n"
    "  --homology MIN:MAX            planted segment lengths\n"
    "  --at-midpoint K               K segments across each lane midpoint\n"
    "  --at-piece-overlap K          K segments across piece overlaps\n"
    "  --at-chunk-overlap K          K segments across each chunk boundary\n"
    "  --at-chunk-ends               segments at the first and last base of each chunk\n"
    "  --cluster OFFSET:LENGTH       back-to-back segments over LENGTH bases from OFFSET\n"
    "                                of each lane's scan, in both lanes at once\n"
    "  --plant QUERY:OFFSET:LENGTH:DIV@POSITION\n"
    "                                one segment; DIV is a percentage or m followed by\n"
    "                                a repeated M/X pattern; POSITION is a number,\n"
    "                                mid+N, mid-N or end-N\n"
    "                                explicit segments are laid in order and may\n"
    "                                overwrite each other\n"
    "  --slot QUERY:OFFSET:LENGTH    load this piece instead of the split plan\n"
    "  --db-repeat UNIT:LENGTH:COUNT    low-complexity runs in the database\n"
    "  --query-repeat UNIT:LENGTH:COUNT low-complexity runs in every query\n"
    "  --packed                      write chunks as packed files\n";

struct Repeat {
    std::string unit;
    int64_t length = 0;
    int64_t count = 0;
};

struct PlantRequest {
    int64_t query = 0;
    int64_t offset = 0;
    int64_t length = 0;
    std::string divergence;
    std::string position;
};

struct QueryGroup {
    int64_t count = 1;
    int64_t length = 0;
    double identity = 100.0;
    bool variants = false;
    std::vector<int64_t> starts;
};

struct Options {
    std::string out;
    uint64_t seed = 1;
    int64_t database = 65536;
    int64_t chunk_max = alz::split::kChunkMax;
    std::vector<QueryGroup> groups;
    int64_t window = 100, threshold = 2, reward = 1, penalty = 3, xdrop = 20, report_min = 30;
    double coverage = 0.0;
    double divergence = 0.0;
    int64_t homology_min = 50, homology_max = 300;
    int64_t at_midpoint = 0, at_piece_overlap = 0, at_chunk_overlap = 0;
    bool at_chunk_ends = false;
    int64_t cluster_offset = 0, cluster_length = 0;
    std::vector<PlantRequest> plants;
    std::vector<std::array<int64_t, 3>> slots;
    std::vector<Repeat> db_repeats, query_repeats;
    bool packed = false;
    std::string command;
};

std::vector<std::string> split_text(const std::string& text, char separator)
{
    std::vector<std::string> parts;
    size_t from = 0;
    while (true) {
        size_t at = text.find(separator, from);
        parts.push_back(text.substr(from, at - from));
        if (at == std::string::npos)
            break;
        from = at + 1;
    }
    return parts;
}

int64_t integer(const std::string& text, const std::string& what)
{
    size_t used = 0;
    long long value = 0;
    try {
        value = std::stoll(text, &used, 0);
    } catch (const std::exception&) {
        used = 0;
    }
    if (used == 0 || used != text.size())
        throw std::runtime_error(what + ": '" + text + "' is not a number");
    return value;
}

double real(const std::string& text, const std::string& what)
{
    size_t used = 0;
    double value = 0;
    try {
        value = std::stod(text, &used);
    } catch (const std::exception&) {
        used = 0;
    }
    if (used == 0 || used != text.size())
        throw std::runtime_error(what + ": '" + text + "' is not a number");
    return value;
}

std::vector<std::string> fields(const std::string& text, size_t count, const std::string& what)
{
    std::vector<std::string> parts = split_text(text, ':');
    if (parts.size() != count)
        throw std::runtime_error(what + ": '" + text + "' needs " + std::to_string(count) +
                                 " fields");
    return parts;
}

Repeat parse_repeat(const std::string& text, const std::string& what)
{
    std::vector<std::string> parts = fields(text, 3, what);
    Repeat repeat{parts[0], integer(parts[1], what), integer(parts[2], what)};
    if (repeat.unit.empty() || repeat.unit.find_first_not_of("ACGT") != std::string::npos)
        throw std::runtime_error(what + ": unit '" + repeat.unit + "' is not made of ACGT");
    return repeat;
}

Options parse(int argc, char** argv)
{
    Options options;
    options.command = "alz_gen";
    for (int index = 1; index < argc; ++index)
        options.command += std::string(" ") + argv[index];

    for (int index = 1; index < argc; ++index) {
        std::string option = argv[index];
        if (option == "-h" || option == "--help") {
            std::fputs(kUsage, stdout);
            std::exit(0);
        }
        if (option == "--packed") {
            options.packed = true;
            continue;
        }
        if (option == "--at-chunk-ends") {
            options.at_chunk_ends = true;
            continue;
        }
        if (index + 1 >= argc)
            throw std::runtime_error("option " + option + " needs a value");
        std::string value = argv[++index];

        if (option == "--out") {
            options.out = value;
        } else if (option == "--seed") {
            options.seed = uint64_t(integer(value, option));
        } else if (option == "--database") {
            options.database = integer(value, option);
        } else if (option == "--chunk-max") {
            options.chunk_max = integer(value, option);
        } else if (option == "--query") {
            std::vector<std::string> parts = split_text(value, '@');
            QueryGroup group;
            group.length = integer(parts[0], option);
            if (parts.size() > 1)
                group.starts.push_back(integer(parts[1], option));
            options.groups.push_back(group);
        } else if (option == "--queries") {
            std::vector<std::string> parts = fields(value, 2, option);
            QueryGroup group;
            group.count = integer(parts[0], option);
            group.length = integer(parts[1], option);
            options.groups.push_back(group);
        } else if (option == "--variants") {
            std::vector<std::string> at = split_text(value, '@');
            std::vector<std::string> parts = fields(at[0], 3, option);
            QueryGroup group;
            group.variants = true;
            group.count = integer(parts[0], option);
            group.length = integer(parts[1], option);
            group.identity = real(parts[2], option);
            if (at.size() > 1) {
                for (const std::string& start : split_text(at[1], ','))
                    group.starts.push_back(integer(start, option));
                if (int64_t(group.starts.size()) != group.count)
                    throw std::runtime_error(option + ": one start per variant is needed");
            }
            if (group.identity < 0 || group.identity > 100)
                throw std::runtime_error(option + ": identity is a percentage");
            options.groups.push_back(group);
        } else if (option == "--window") {
            options.window = integer(value, option);
        } else if (option == "--threshold") {
            options.threshold = integer(value, option);
        } else if (option == "--reward") {
            options.reward = integer(value, option);
        } else if (option == "--penalty") {
            options.penalty = integer(value, option);
        } else if (option == "--xdrop") {
            options.xdrop = integer(value, option);
        } else if (option == "--report-min") {
            options.report_min = integer(value, option);
        } else if (option == "--coverage") {
            options.coverage = real(value, option);
        } else if (option == "--divergence") {
            options.divergence = real(value, option);
        } else if (option == "--homology") {
            std::vector<std::string> parts = fields(value, 2, option);
            options.homology_min = integer(parts[0], option);
            options.homology_max = integer(parts[1], option);
        } else if (option == "--at-midpoint") {
            options.at_midpoint = integer(value, option);
        } else if (option == "--at-piece-overlap") {
            options.at_piece_overlap = integer(value, option);
        } else if (option == "--at-chunk-overlap") {
            options.at_chunk_overlap = integer(value, option);
        } else if (option == "--cluster") {
            std::vector<std::string> parts = fields(value, 2, option);
            options.cluster_offset = integer(parts[0], option);
            options.cluster_length = integer(parts[1], option);
            if (options.cluster_offset < 0 || options.cluster_length < 0)
                throw std::runtime_error(option + ": offset and length must not be negative");
        } else if (option == "--plant") {
            std::vector<std::string> at = split_text(value, '@');
            if (at.size() != 2)
                throw std::runtime_error(option + ": '" + value + "' needs @POSITION");
            std::vector<std::string> parts = fields(at[0], 4, option);
            options.plants.push_back({integer(parts[0], option), integer(parts[1], option),
                                      integer(parts[2], option), parts[3], at[1]});
        } else if (option == "--slot") {
            std::vector<std::string> parts = fields(value, 3, option);
            options.slots.push_back({integer(parts[0], option), integer(parts[1], option),
                                     integer(parts[2], option)});
        } else if (option == "--db-repeat") {
            options.db_repeats.push_back(parse_repeat(value, option));
        } else if (option == "--query-repeat") {
            options.query_repeats.push_back(parse_repeat(value, option));
        } else {
            throw std::runtime_error("unknown option " + option);
        }
    }

    if (options.out.empty())
        throw std::runtime_error("--out is required");
    if (options.groups.empty())
        throw std::runtime_error("no queries given");
    if (options.coverage < 0 || options.coverage > 5)
        throw std::runtime_error("coverage must lie in 0 to 5 %");
    if (options.divergence < 0 || options.divergence > 100)
        throw std::runtime_error("divergence is a percentage");
    if (options.homology_min < 11 || options.homology_max < options.homology_min ||
        options.homology_max > alz::split::kStoreBases)
        throw std::runtime_error("homology lengths must satisfy 11 <= MIN <= MAX <= 8192");
    if (options.threshold < 1 || options.threshold > 8 || options.window < options.threshold ||
        options.window > 255 || options.reward < 1 || options.reward > 15 ||
        options.penalty < 1 || options.penalty > 15 || options.xdrop < 1 ||
        options.xdrop > 255 || options.report_min < 0 || options.report_min >= (1 << 17))
        throw std::runtime_error("a register value is out of range");
    return options;
}

// ----------------------------------------------------------------------------
// Random numbers
// ----------------------------------------------------------------------------
struct Rng {
    uint64_t state;
    explicit Rng(uint64_t seed) : state(seed * 0x2545F4914F6CDD1Dull + 1) {}
    uint64_t next()
    {
        uint64_t z = (state += 0x9E3779B97F4A7C15ull);
        z = (z ^ (z >> 30)) * 0xBF58476D1CE4E5B9ull;
        z = (z ^ (z >> 27)) * 0x94D049BB133111EBull;
        return z ^ (z >> 31);
    }
    int64_t below(int64_t limit) { return limit <= 1 ? 0 : int64_t(next() % uint64_t(limit)); }
    int64_t between(int64_t lo, int64_t hi) { return lo + below(hi - lo + 1); }
};

void fill_random(std::vector<uint8_t>& bases, Rng& rng)
{
    size_t at = 0;
    while (at < bases.size()) {
        uint64_t bits = rng.next();
        for (int k = 0; k < 32 && at < bases.size(); ++k, bits >>= 2)
            bases[at++] = uint8_t(bits & 3);
    }
}

uint8_t code(char letter)
{
    switch (letter) {
    case 'A': return 0;
    case 'C': return 1;
    case 'G': return 2;
    default: return 3;
    }
}

const char kLetters[4] = {'A', 'C', 'G', 'T'};

// Substitutes exactly round(length * percent / 100) distinct bases
void substitute(uint8_t* bases, int64_t length, double percent, Rng& rng)
{
    int64_t count = std::llround(double(length) * percent / 100.0);
    std::vector<int64_t> order(length);
    for (int64_t k = 0; k < length; ++k)
        order[k] = k;
    for (int64_t k = 0; k < count; ++k) {
        int64_t pick = k + rng.below(length - k);
        std::swap(order[k], order[pick]);
        uint8_t& base = bases[order[k]];
        base = uint8_t((base + 1 + rng.below(3)) & 3);
    }
}

// ----------------------------------------------------------------------------
// Generator state
// ----------------------------------------------------------------------------
struct Segment {
    int64_t database = 0;
    int64_t store = 0;
    int64_t length = 0;
    std::string divergence;
    int64_t query = 0;
    std::string reason;
};

struct RepeatRecord {
    std::string where;
    int64_t position = 0;
    int64_t length = 0;
    std::string unit;
};

struct Generator {
    Options options;
    Rng rng;
    std::vector<uint8_t> store = std::vector<uint8_t>(alz::split::kStoreBases, 0);
    std::vector<uint8_t> database;
    std::vector<uint64_t> occupied;
    alz::split::Plan plan;
    std::vector<Segment> segments;
    std::vector<RepeatRecord> repeats;

    explicit Generator(const Options& given) : options(given), rng(given.seed) {}

    bool free_range(int64_t start, int64_t length) const
    {
        for (int64_t k = start; k < start + length; ++k) {
            if ((occupied[k >> 6] >> (k & 63)) & 1)
                return false;
        }
        return true;
    }

    void occupy(int64_t start, int64_t length)
    {
        for (int64_t k = start; k < start + length; ++k)
            occupied[k >> 6] |= uint64_t(1) << (k & 63);
    }

    // Copies store bases into the database with substitutions or a pattern
    bool plant(int64_t query, int64_t store_start, int64_t length, int64_t position,
               const std::string& divergence, const std::string& reason, bool forced,
               bool overlay = false)
    {
        if (position < 0 || position + length > int64_t(database.size()))
            throw std::runtime_error(reason + " segment at " + std::to_string(position) +
                                     " leaves the database");
        if (!overlay && !free_range(position, length)) {
            if (forced)
                std::fprintf(stderr, "alz_gen: %s segment at %lld skipped, it overlaps another\n",
                             reason.c_str(), (long long)position);
            return false;
        }
        uint8_t* target = database.data() + position;
        std::copy(store.begin() + store_start, store.begin() + store_start + length, target);
        if (!divergence.empty() && divergence[0] == 'm') {
            std::string marks = divergence.substr(1);
            if (marks.empty() || marks.find_first_not_of("MX") != std::string::npos)
                throw std::runtime_error("pattern '" + divergence + "' is not made of M and X");
            for (int64_t k = 0; k < length; ++k) {
                if (marks[k % marks.size()] == 'X')
                    target[k] = uint8_t((target[k] + 1 + rng.below(3)) & 3);
            }
        } else {
            substitute(target, length, std::stod(divergence), rng);
        }
        occupy(position, length);
        segments.push_back({position, store_start, length, divergence, query, reason});
        return true;
    }

    std::string percent(double value) const
    {
        char text[32];
        std::snprintf(text, sizeof text, "%.2f", value);
        return text;
    }

    // Segment of the query around a query offset, as long as allowed
    void query_segment(int64_t query, int64_t centre, int64_t length, int64_t& start,
                       int64_t& clipped) const
    {
        const alz::split::Query& q = plan.queries[query];
        clipped = std::min(length, q.length);
        start = std::clamp(centre - clipped / 2, q.start, q.start + q.length - clipped);
    }

    int64_t homology_length()
    {
        return rng.between(options.homology_min, options.homology_max);
    }

    void override_pieces();
    void make_queries();
    void make_database();
    void forced_placements();
    void cluster();
    void random_coverage();
    void write_outputs() const;
};

// ----------------------------------------------------------------------------
// Queries
// ----------------------------------------------------------------------------
// Pieces given by hand replace the plan's. The guard stays the plan's, which
// depends only on the query spans and the window.
void Generator::override_pieces()
{
    if (options.slots.size() > size_t(alz::split::kSlots))
        throw std::runtime_error("more than 32 slots given");
    plan.pieces.clear();
    for (alz::split::Query& query : plan.queries)
        query.pieces = 0;
    for (const auto& [index, offset, length] : options.slots) {
        if (index < 0 || index >= int64_t(plan.queries.size()))
            throw std::runtime_error("slot names query " + std::to_string(index));
        alz::split::Query& query = plan.queries[index];
        if (offset < 0 || length < alz::split::kWordBases || length > alz::split::kPieceMax ||
            offset + length > query.length)
            throw std::runtime_error("slot piece leaves query " + std::to_string(index));
        alz::split::Piece piece;
        piece.query = index;
        piece.base = query.start + offset;
        piece.length = length;
        piece.query_lo = query.start;
        piece.query_hi = query.start + query.length - 1;
        piece.slot = int64_t(plan.pieces.size());
        if (query.pieces++ == 0)
            query.first_piece = piece.slot;
        plan.pieces.push_back(piece);
    }
    plan.batches = 1;
}

void Generator::make_queries()
{
    alz::split::Request request;
    request.window = options.window;
    request.database = options.database;
    request.chunk_max = options.chunk_max;
    request.pieces = options.slots.empty();

    struct Pending {
        std::vector<uint8_t> bases;
    };
    std::vector<Pending> pending;
    for (const QueryGroup& group : options.groups) {
        std::vector<uint8_t> first(group.length);
        fill_random(first, rng);
        for (int64_t k = 0; k < group.count; ++k) {
            std::vector<uint8_t> bases = first;
            if (group.variants && k > 0)
                substitute(bases.data(), group.length, 100.0 - group.identity, rng);
            if (!group.variants && k > 0)
                fill_random(bases, rng);
            pending.push_back({bases});
            int64_t start = k < int64_t(group.starts.size()) ? group.starts[k] : -1;
            request.queries.push_back({group.length, start});
        }
    }

    plan = alz::split::make_plan(request);
    if (!options.slots.empty())
        override_pieces();
    for (size_t index = 0; index < pending.size(); ++index) {
        const alz::split::Query& query = plan.queries[index];
        std::vector<uint8_t>& bases = pending[index].bases;
        for (const Repeat& repeat : options.query_repeats) {
            int64_t length = std::min(repeat.length, query.length);
            for (int64_t n = 0; n < repeat.count; ++n) {
                int64_t at = rng.below(query.length - length + 1);
                for (int64_t k = 0; k < length; ++k)
                    bases[at + k] = code(repeat.unit[k % repeat.unit.size()]);
                repeats.push_back({"query", query.start + at, length, repeat.unit});
            }
        }
        std::copy(bases.begin(), bases.end(), store.begin() + query.start);
    }
}

// ----------------------------------------------------------------------------
// Database
// ----------------------------------------------------------------------------
void Generator::make_database()
{
    database.assign(size_t(options.database), 0);
    fill_random(database, rng);
    occupied.assign(size_t((options.database + 63) / 64), 0);
    for (const Repeat& repeat : options.db_repeats) {
        int64_t length = std::min(repeat.length, options.database);
        for (int64_t n = 0; n < repeat.count; ++n) {
            int64_t at = rng.below(options.database - length + 1);
            for (int64_t k = 0; k < length; ++k)
                database[at + k] = code(repeat.unit[k % repeat.unit.size()]);
            repeats.push_back({"database", at, length, repeat.unit});
        }
    }
}

void Generator::forced_placements()
{
    std::string divergence = percent(options.divergence);
    int64_t queries = int64_t(plan.queries.size());

    for (const PlantRequest& request : options.plants) {
        if (request.query < 0 || request.query >= queries)
            throw std::runtime_error("plant names query " + std::to_string(request.query) +
                                     " of " + std::to_string(queries));
        const alz::split::Query& query = plan.queries[request.query];
        if (request.offset < 0 || request.length < 1 ||
            request.offset + request.length > query.length)
            throw std::runtime_error("plant leaves query " + std::to_string(request.query));
        const alz::split::Chunk& first = plan.chunks.front();
        int64_t position = 0;
        const std::string& where = request.position;
        auto offset = [&](const std::string& text) {
            return text.empty() ? int64_t(0) : integer(text, "plant position");
        };
        if (where.rfind("mid", 0) == 0)
            position = first.start + first.midpoint + offset(where.substr(3));
        else if (where.rfind("end", 0) == 0)
            position = options.database + offset(where.substr(3));
        else
            position = integer(where, "plant position");
        std::string marks = request.divergence;
        if (marks.empty() || marks[0] != 'm')
            marks = percent(real(marks, "plant divergence"));
        plant(request.query, query.start + request.offset, request.length, position, marks,
              "plant", true, true);
    }

    // The first segment crosses the midpoint and the others close in on it
    // from alternate sides, inside the guard band.
    for (const alz::split::Chunk& chunk : plan.chunks) {
        int64_t left = chunk.start + chunk.midpoint, right = left;
        for (int64_t n = 0; n < options.at_midpoint; ++n) {
            int64_t query = rng.below(queries);
            int64_t start = 0, length = 0;
            query_segment(query, plan.queries[query].start + rng.below(plan.queries[query].length),
                          homology_length(), start, length);
            int64_t gap = rng.below(20);
            int64_t position = 0;
            if (n == 0)
                position = left - length / 4 - rng.below(length / 2 + 1);
            else if (n % 2 == 1)
                position = left - gap - length;
            else
                position = right + gap;
            position = std::clamp(position, int64_t(0), options.database - length);
            if (plant(query, start, length, position, divergence, "midpoint", true)) {
                left = std::min(left, position);
                right = std::max(right, position + length);
            }
        }
    }

    for (int64_t n = 0; n < options.at_piece_overlap; ++n) {
        std::vector<int64_t> split_queries;
        for (int64_t q = 0; q < queries; ++q) {
            if (plan.queries[q].pieces > 1)
                split_queries.push_back(q);
        }
        if (split_queries.empty())
            throw std::runtime_error("no query has more than one piece");
        int64_t query = split_queries[rng.below(int64_t(split_queries.size()))];
        const alz::split::Query& q = plan.queries[query];
        int64_t boundary = q.first_piece + rng.below(q.pieces - 1);
        const alz::split::Piece& left = plan.pieces[boundary];
        const alz::split::Piece& right = plan.pieces[boundary + 1];
        int64_t centre = (right.base + left.base + left.length) / 2;
        int64_t length = std::max<int64_t>(homology_length(), left.base + left.length - right.base + 40);
        int64_t start = 0;
        query_segment(query, centre, length, start, length);
        for (int tries = 0; tries < 100; ++tries) {
            if (plant(query, start, length, rng.below(options.database - length + 1), divergence,
                      "piece-overlap", false))
                break;
        }
    }

    for (size_t k = 0; k + 1 < plan.chunks.size(); ++k) {
        const alz::split::Chunk& chunk = plan.chunks[k];
        int64_t boundary = chunk.start + chunk.report_hi;
        for (int64_t n = 0; n < options.at_chunk_overlap; ++n) {
            int64_t query = rng.below(queries);
            int64_t start = 0, length = 0;
            query_segment(query, plan.queries[query].start + plan.queries[query].length / 2,
                          homology_length(), start, length);
            int64_t position = boundary - length / 4 - rng.below(length / 2 + 1);
            plant(query, start, length, position, divergence, "chunk-overlap", true);
        }
    }

    if (options.at_chunk_ends) {
        for (const alz::split::Chunk& chunk : plan.chunks) {
            for (int side = 0; side < 2; ++side) {
                int64_t query = rng.below(queries);
                int64_t start = 0, length = 0;
                query_segment(query, plan.queries[query].start + plan.queries[query].length / 2,
                              homology_length(), start, length);
                int64_t position = side == 0 ? chunk.start : chunk.start + chunk.length - length;
                plant(query, start, length, position, divergence, "chunk-end", true);
            }
        }
    }
}

// Lane 1 scans from MIDPOINT - G, so a cluster at the same offset of both
// lanes' scans loads the two lanes in the same cycles.
void Generator::cluster()
{
    if (options.cluster_length == 0)
        return;
    std::string divergence = percent(options.divergence);
    int64_t queries = int64_t(plan.queries.size());
    for (const alz::split::Chunk& chunk : plan.chunks) {
        int64_t lane_starts[2] = {chunk.start,
                                  chunk.start + std::max<int64_t>(0, chunk.midpoint - plan.guard)};
        for (int lane = 0; lane < 2; ++lane) {
            int64_t position = lane_starts[lane] + options.cluster_offset;
            int64_t end = std::min(position + options.cluster_length, chunk.start + chunk.length);

            // Lane 0's cluster stops where lane 1's begins, so that no
            // segment is planted over another and the truth stays exact
            if (lane == 0 && lane_starts[1] > lane_starts[0])
                end = std::min(end, lane_starts[1] + options.cluster_offset);
            while (position < end) {
                int64_t query = rng.below(queries);
                const alz::split::Query& q = plan.queries[query];
                int64_t length = std::min({homology_length(), q.length, end - position});
                if (length < alz::split::kWordBases)
                    break;
                int64_t start = q.start + rng.below(q.length - length + 1);
                plant(query, start, length, position, divergence, "cluster", true, true);
                position += length;
            }
        }
    }
}

void Generator::random_coverage()
{
    std::string divergence = percent(options.divergence);
    int64_t target = std::llround(double(options.database) * options.coverage / 100.0);
    int64_t planted = 0;
    for (const Segment& segment : segments)
        planted += segment.reason == "plant" || segment.reason == "cluster" ? 0 : segment.length;
    int64_t misses = 0;
    while (planted < target && misses < 1000) {
        int64_t query = rng.below(int64_t(plan.queries.size()));
        const alz::split::Query& q = plan.queries[query];
        int64_t length = std::min(homology_length(), q.length);
        length = std::min(length, target - planted + 11);
        length = std::min(length, options.database);
        int64_t start = q.start + rng.below(q.length - length + 1);
        int64_t position = rng.below(options.database - length + 1);
        if (plant(query, start, length, position, divergence, "random", false)) {
            planted += length;
            misses = 0;
        } else {
            ++misses;
        }
    }
}

// ----------------------------------------------------------------------------
// Output
// ----------------------------------------------------------------------------
std::string base_name(const std::string& path)
{
    size_t slash = path.find_last_of('/');
    return slash == std::string::npos ? path : path.substr(slash + 1);
}

void write_bases(std::FILE* file, const char* directive, const uint8_t* bases, int64_t count,
                 int64_t start, bool with_coordinate)
{
    const int64_t line = 128;
    std::string text;
    for (int64_t at = 0; at < count; at += line) {
        int64_t n = std::min(line, count - at);
        text.assign(size_t(n), 'A');
        for (int64_t k = 0; k < n; ++k)
            text[size_t(k)] = kLetters[bases[at + k]];
        if (with_coordinate)
            std::fprintf(file, "%s %lld %s\n", directive, (long long)(start + at), text.c_str());
        else
            std::fprintf(file, "%s %s\n", directive, text.c_str());
    }
}

void write_packed(const std::string& path, const uint8_t* bases, int64_t count)
{
    std::vector<uint8_t> bytes(size_t((count + 15) / 16 * 4), 0);
    for (int64_t k = 0; k < count; ++k)
        bytes[size_t(k / 4)] |= uint8_t(bases[k] << (2 * (k % 4)));
    std::ofstream out(path, std::ios::binary);
    out.write(reinterpret_cast<const char*>(bytes.data()), std::streamsize(bytes.size()));
    if (!out)
        throw std::runtime_error("cannot write " + path);
}

void Generator::write_outputs() const
{
    bool several = plan.chunks.size() > 1 || plan.batches > 1;
    for (size_t k = 0; k < plan.chunks.size(); ++k) {
        const alz::split::Chunk& chunk = plan.chunks[k];
        for (int64_t batch = 0; batch < plan.batches; ++batch) {
            std::string stem = options.out;
            if (several)
                stem += ".c" + std::to_string(k) + ".b" + std::to_string(batch);
            std::string path = stem + ".case";
            std::FILE* file = std::fopen(path.c_str(), "w");
            if (!file)
                throw std::runtime_error("cannot write " + path);

            std::fprintf(file, "# Generated by alz_gen, do not edit. Command:\n");
            std::fprintf(file, "# %s\n", options.command.c_str());
            std::fprintf(file, "# chunk %zu of %zu at database base %lld, batch %lld of %lld\n\n",
                         k, plan.chunks.size(), (long long)chunk.start, (long long)batch,
                         (long long)plan.batches);

            std::fprintf(file, "reg window      %lld\n", (long long)options.window);
            std::fprintf(file, "reg threshold   %lld\n", (long long)options.threshold);
            std::fprintf(file, "reg reward      %lld\n", (long long)options.reward);
            std::fprintf(file, "reg penalty     %lld\n", (long long)options.penalty);
            std::fprintf(file, "reg xdrop       %lld\n", (long long)options.xdrop);
            std::fprintf(file, "reg report_min  %lld\n", (long long)options.report_min);
            std::fprintf(file, "reg guard       %lld\n", (long long)plan.guard);
            std::fprintf(file, "reg chunk_len   %lld\n", (long long)chunk.length);
            std::fprintf(file, "reg midpoint    %lld\n", (long long)chunk.midpoint);
            std::fprintf(file, "reg report_lo   %lld\n", (long long)chunk.report_lo);
            std::fprintf(file, "reg report_hi   %lld\n\n", (long long)chunk.report_hi);

            for (const alz::split::Piece& piece : plan.pieces) {
                if (piece.batch == batch)
                    std::fprintf(file, "slot %2lld %5lld %4lld %5lld %5lld\n",
                                 (long long)piece.slot, (long long)piece.base,
                                 (long long)piece.length, (long long)piece.query_lo,
                                 (long long)piece.query_hi);
            }
            std::fprintf(file, "\n");

            for (const alz::split::Query& query : plan.queries)
                write_bases(file, "store", store.data() + query.start, query.length, query.start,
                            true);
            std::fprintf(file, "\n");

            const uint8_t* bases = database.data() + chunk.start;
            if (options.packed) {
                std::string chunk_path = options.out;
                if (plan.chunks.size() > 1)
                    chunk_path += ".c" + std::to_string(k);
                chunk_path += ".chunk";
                if (batch == 0)
                    write_packed(chunk_path, bases, chunk.length);
                std::fprintf(file, "chunk_file %s %lld\n", base_name(chunk_path).c_str(),
                             (long long)chunk.length);
            } else {
                write_bases(file, "chunk", bases, chunk.length, 0, false);
            }
            if (std::fclose(file) != 0)
                throw std::runtime_error("cannot write " + path);
        }
    }

    std::string path = options.out + ".truth";
    std::FILE* file = std::fopen(path.c_str(), "w");
    if (!file)
        throw std::runtime_error("cannot write " + path);
    std::fprintf(file, "# Generated by alz_gen, do not edit. Command:\n");
    std::fprintf(file, "# %s\n\n", options.command.c_str());
    std::fprintf(file, "# chunk      start     length   midpoint  report_lo  report_hi\n");
    for (size_t k = 0; k < plan.chunks.size(); ++k) {
        const alz::split::Chunk& chunk = plan.chunks[k];
        std::fprintf(file, "chunk %3zu  %9lld  %9lld  %9lld  %9lld  %9lld\n", k,
                     (long long)chunk.start, (long long)chunk.length, (long long)chunk.midpoint,
                     (long long)chunk.report_lo, (long long)chunk.report_hi);
    }
    std::fprintf(file, "\n# query   start  length  pieces\n");
    for (size_t q = 0; q < plan.queries.size(); ++q)
        std::fprintf(file, "query %3zu  %5lld  %6lld  %6lld\n", q,
                     (long long)plan.queries[q].start, (long long)plan.queries[q].length,
                     (long long)plan.queries[q].pieces);
    std::fprintf(file, "\n# repeat  where     position  length  unit\n");
    for (const RepeatRecord& repeat : repeats)
        std::fprintf(file, "repeat  %-8s  %9lld  %6lld  %s\n", repeat.where.c_str(),
                     (long long)repeat.position, (long long)repeat.length, repeat.unit.c_str());

    std::vector<Segment> sorted = segments;
    std::sort(sorted.begin(), sorted.end(),
              [](const Segment& a, const Segment& b) { return a.database < b.database; });
    std::fprintf(file, "\n# segment  database  store  length  divergence  query  placement\n");
    for (const Segment& segment : sorted)
        std::fprintf(file, "segment  %9lld  %5lld  %6lld  %10s  %5lld  %s\n",
                     (long long)segment.database, (long long)segment.store,
                     (long long)segment.length, segment.divergence.c_str(),
                     (long long)segment.query, segment.reason.c_str());
    if (std::fclose(file) != 0)
        throw std::runtime_error("cannot write " + path);
}

}  // namespace

int main(int argc, char** argv)
{
    try {
        Options options = parse(argc, argv);
        Generator generator(options);
        generator.make_queries();
        generator.make_database();
        generator.forced_placements();
        generator.cluster();
        generator.random_coverage();
        generator.write_outputs();
    } catch (const std::exception& error) {
        std::fprintf(stderr, "alz_gen: %s\n%s", error.what(), kUsage);
        return 1;
    }
    return 0;
}
