<!--
============================================================================
README.md    Search model library and command-line tools
============================================================================
-->

# alzette-blastn search model

## 1 Design

The model is a C++17 library (`libalz.a`, CMake target `alz` or `alz::model`)
that implements sections 2 to 7 of the specification bit for bit. From a
case (registers, query store, slots and chunk) it builds each slot's word
table, scans the lanes, qualifies hits in the window units, orders the seeds,
expands them, drops those inside exact runs, filters them per diagonal,
extends them and applies the reporting rules. The result is the exact set of
pairs that the card must report, with the seeds in queue order and the pass
counters. The interface is `include/alz/model.hpp`. The Verilator testbench
links the same library.

Each lane is processed in one sweep. At every database position the hits are
taken in ascending slot order, and each window unit releases its qualified hits
oldest first. Seeds therefore come out in queue order (r, slot, p) without a
sort, and each expanded seed is filtered and extended at once, which is the
finish-at-once order that the filter rule defines.

The scan does not read the slot tables row by row. It uses a direct index of
every loaded slot's distinct words (a 4M-bit presence map and a hash map to
the hit list). `build_slot()` and `lookup()` model the hardware rows exactly,
and every run compares the two on every piece word against every slot before
the scan starts. `check_lookups()` (`alz_model run --check N`) also compares
them on a sample of chunk words and random words.

## 2 Build

The model builds with g++ 12 and CMake 3.16 or later at -O2.

    cmake -S model -B build/model
    cmake --build build/model -j2
    ctest --test-dir build/model

The build makes `alz_model`, and `alz_gen` and `alz_split` when their sources
are present. Every `tests/test_*.cpp` file becomes one test executable, registered
with CTest and run in `model/tests`, unless `tests/CMakeLists.txt` exists, in
which case that file is used instead.

`test_cases` checks every case in `tests/cases` against its pairs file and the
reference search in the tests. `test_suppress` runs every case there and in
`tests/cases/refused` with and without suppression, in the normal search, at
T = 1, on one lane and with exact intervals. The cases in `tests/cases/refused`
name the slot that SLOT_LOAD refuses in a `# expect refused SLOT` line, and
their pairs are those of the slots that remain.

## 3 Library

The functions below are declared in `alz/model.hpp`. Errors in a case or a file
are thrown as `std::runtime_error` with a message naming the file, the line and
the value.

| Function | Result |
|---|---|
| `run(case, options)` | sorted pairs, seeds in queue order (with `keep_seeds`), counters |
| `build_slot(case, slot)` | rows, third-way registers, next list, select, status |
| `lookup(table, word)` | first piece position, or -1 on a miss |
| `hash_word(word)`, `set_index(hash, select)` | hash and set index of section 3 |
| `extend(case, slot, p, q)` | one extension, or a fault when the seed word differs |
| `validate_case(case)` | throws on the first register, slot or base out of range |
| `slot_load_conflict(case, slot, loaded)` | the loaded slot whose query limits make SLOT_LOAD refuse `slot`, or -1 |
| `refused_slots(case)` | the slots that SLOT_LOAD refuses when every used slot is loaded in ascending order |
| `check_lookups(case, samples)` | lookups compared, throws on a disagreement |
| `read_case`, `write_case`, `read_pairs`, `write_pairs` | text files of section 5 |
| `read_chunk_binary`, `write_chunk_binary` | packed chunk files |

The options select the variants that the specification uses to measure the
filters.

| Option | Effect |
|---|---|
| `force_t1` | threshold 1 whatever THRESHOLD holds, the unfiltered reference |
| `one_lane` | lane 0 scans the whole chunk and owns every HSP start |
| `exact_intervals` | a seed is dropped only when its word lies inside the union of the HSPs already extended on its diagonal |
| `keep_seeds` | fills `Result::seeds` |
| `suppress` | exact-run suppression of specification section 5.6, on by default |
| `mixed_limits` | runs a case whose slots break the query-limit rule instead of refusing it |
| `upset` | store coordinate whose base is changed in the extension units' copy only, -1 for none |
| `next_end_slot`, `next_end_position` | a false end mark in one slot's NEXT list at that piece position, slot -1 for none |
| `arrival_spans` | spans of release positions for `Result::arrival_peaks` |

`run()` throws when two loaded slots share store coordinates under different
query limits, naming the slot that SLOT_LOAD refuses, unless `mixed_limits` is
set. `arrival_peaks` gives, per span and lane, the most expanded seeds that
reach the filter within that many consecutive release positions, which is core
cycles when the lanes do not freeze.

The counters are kept per lane where the table below says so.

| Counter | Meaning |
|---|---|
| `hits` | word hits, one per position and slot (per lane) |
| `seeds` | released seeds (per lane) |
| `expanded` | seeds after expansion through NEXT (per lane) |
| `dropped` | expanded seeds dropped by the filter or by exact-run suppression, which the stop report counts together (per lane) |
| `suppressed` | the part of `dropped` taken ahead of the filter by exact-run suppression (per lane) |
| `extended` | extensions issued, faults included (per lane) |
| `regions` | qualified regions, a release with no release of the same unit in the W positions before it (per lane) |
| `faults` | seed word mismatches |
| `hull_losses` | seeds the hull dropped whose word is not inside the union of the HSPs extended on that diagonal, counted in hull runs only |
| `suppressed_uncovered` | suppressed seeds whose word the filter's coverage did not hold when they were dropped |
| `bases` | bases scanned (per lane) |
| `slots_failed` | slots for which no hash select fits |

## 4 Internal checks

Four checks run in every build type and abort with a message when they fail,
because each one means that the model or the specification is wrong:

- Every piece word is looked up in every slot through both the rows and the
  fast index, and the results must agree.
- Each lane keeps the diagonal table of section 5.3 as the hardware holds it
  (9,216 entries, a 14-bit tag, a 13-bit interval) beside an unbounded map of
  coverage per diagonal. On every expanded seed the table must give the same
  coverage as the map, and no entry may be owned by a newer diagonal. A run
  that completes is the proof by simulation that two live diagonals never share
  an entry.
- No pair is reported twice, lane ignored.
- Every suppressed seed lies inside the coverage that the filter holds for its
  diagonal at that point, so the filter would have dropped it. The check is
  left out with `upset`, a false end mark or `mixed_limits`, whose runs break
  it by design.

The table tag is floor(d / M) + 2 rather than + 1. With + 1 the negative
diagonals (d = -8,191 to -1) get tag 0, which marks an empty entry, so the
table would forget their coverage. The largest tag is 14,565, which still fits
in 14 bits.

## 5 Files

### 5.1 Case file

A case file is text with one directive per line. A `#` starts a comment.
Numbers are decimal or `0x` hexadecimal. Bases are the letters A, C, G and T.
Any other line, a missing file or a value out of range is an error.

| Directive | Meaning |
|---|---|
| `reg NAME VALUE` | register: `window threshold reward penalty xdrop report_min guard chunk_len midpoint report_lo report_hi`, each at most once |
| `store COORD BASES` | query store bases from COORD on, several lines allowed |
| `slot S BASE LENGTH QUERY_LO QUERY_HI` | slot S in use, once per slot |
| `mask S HEX64` | release 2.0 word mask of slot S, 64 hex digits, most significant first, bit i masks piece position i |
| `chunk BASES` | chunk bases, lines concatenate |
| `chunk_file PATH BASES` | packed chunk of BASES bases, PATH relative to the case file |

Registers not given keep the reset values of the interface specification,
except `chunk_len`, which defaults to the chunk's length and must equal it when
given. Store bases not written are A. A chunk comes from `chunk` lines or from
one `chunk_file` line, never both. `write_case()` writes the packed chunk to
the path it is given (relative to the working directory) and records it
relative to the case file. It leaves out store lines that would hold only A.

### 5.2 Packed chunk file

A packed chunk holds 16 bases per little-endian 32-bit word, base k of a word
in bits 2k+1 to 2k, which is the SDRAM layout. The file must be exactly
ceil(BASES / 16) words long. Bases past the end of the last word are written as
A and ignored on reading.

### 5.3 Pairs file

A pairs file is text, `#` comments, then one pair per line as
`lane ds qs length score`, sorted by (ds, qs, length, score, lane). A file out
of order is an error. A duplicate line is kept, so that `diff` can find it.

## 6 Command-line program

`alz_model` takes one of the commands below. It exits with 0 on success, 1 when
`diff` finds a difference and 2 on any error or bad argument.

| Command | Action |
|---|---|
| `run CASE [--t1] [--one-lane] [--exact] [-o PAIRS] [--seeds FILE] [--stats] [--check N]` | writes the pairs to PAIRS or standard output, the seeds as `lane release slot position qpos`, the counters and run time to standard error, and with `--check` compares the fast index with the tables on about 2N words first |
| `run CASE ... [--no-suppress] [--upset COORD] [--next-end SLOT:POSITION] [--mixed-limits] [--as-loaded] [--peaks SPAN,...]` | runs without suppression, with an upset base in the extension copy, with a false end mark in a NEXT list, with slots that SLOT_LOAD refuses, with those slots left out as the card holds the case, or with the arrival peaks over the given spans in the counters |
| `run CASE ... --check-suppression` | runs the case with and without suppression, lists up to 20 pairs found by one run only, and exits with 1 when the pairs, the extensions or the drops differ or a suppressed seed lay outside its coverage |
| `compare CASE` | runs the normal search, T = 1, one lane and exact intervals, and prints for each the pairs it finds that the normal run does not (`only_here`) and the reverse (`only_normal`), the extensions and the run time, keyed on (ds, qs, length, score) |
| `table CASE SLOT` | prints the slot's status, select, third-way registers, all 1,024 rows in hex and the next list |
| `diff A B` | compares two pairs files, lists up to 20 pairs found only in each, and exits with 1 on any difference |

`run` and `compare` print a note when GUARD is below the longest query span
plus W plus 10, because the lanes can then disagree near the midpoint. The card
does not check this rule, so the model runs such a case as given.

## 7 Readings of the specification

Where the specification leaves a value open, the model uses the readings below.

| Item | Model |
|---|---|
| Tag of an empty way | 0 |
| Unused third-way registers | 0 |
| Failed slot | rows empty, third-way registers 0, select 0, next list as the walk wrote it, not loaded |
| Unused slot | rows empty, next list all 255, neither loaded nor failed |
| Qualified region | starts at a release event whose position is W or more after the unit's previous release event |
| Exact interval set | union of covered query coordinates, adjacent intervals joined |
| Extensions issued | include seeds whose word check faults |
| Planted upset | one base changed in every extension unit's copy, the master store and the tables unchanged |
| Suppression test | on the bases of the chunk and the master store, so a false end mark in NEXT does not stop it |
