<!-- ======================================================================== -->
<!-- register_trees.md    Freeze and start trees, registered tag compare -->
<!-- ======================================================================== -->
# Freeze and start trees and the registered tag compare

## 1 Change

The freeze reached both lane feeds from one register, and the start pulse of
the host reached the lanes, the 64 window units' clear line, the dispatcher,
the formatter and the pass command FIFO directly. Both now travel through
register trees with `keep` on every copy (design section 5.3). The freeze
passes the arrival copy of each flag, one group register per lane and four
window units, the root and one copy per lane feed, five cycles from a mark
crossing to the last base taken where it was three. The start passes a root
in alz_core and one copy per unit, two cycles from the host's pulse to every
load. The word table registers both 54-bit rows in fabric before the tag
compare, which puts the hit at a + 9 instead of a + 8.

Design review finding G7-3 shows that the old marks overflow once k + n
stages are added. Here k = 2 and n = 1, so every ring and log receives three
more entries after its crossing, and the marks were lowered by three.

| Buffer | Entries after a crossing | Mark before | Mark now |
|---|---|---|---|
| pending ring (32) | 11 -> 14 | 21 | 18 |
| release log (32) | 13 -> 16 | 19 | 16 |
| hit queue (2,048) | bounded by the rings, see design 2.3 | 848 | 848 |
| side FIFO (16) | bounded by the arbiter stop | 8 and 12 | 8 and 12 |

The queue and side FIFO marks were derived again and do not depend on the
freeze latency, so they stay. The queue mark holds because the queue's flag
takes the same path as the rings' flags, so no ring passes on more than its
32 entries after a queue crossing.

The core reset and ABORT trees are unchanged, one level of four reset and
four hold copies in alz_core, and their latencies are now listed with the
others.

## 2 Checks of the marks

Each buffer has a simulation check that stops Verilator: `pending ring
overflow` (window unit), `release log overflow`, `queue room exhausted` and,
new, `side FIFO overflow` (arbiter). `make -f tb/front/Makefile front-test`
now builds a copy of the RTL with one mark one step too high and requires the
bench to stop on that buffer's check. The edits are `sed` lines in the
Makefile, applied to a copy in `build/front/mark_*`.

| Plant | Where | Stopped on |
|---|---|---|
| ring mark 19 | copy of alz_front | `g_units[1].g_slot[28].unit: pending ring overflow` |
| log mark 17 | copy of alz_front | `g_arbiter[1].arbiter: release log overflow` |
| queue mark 944 | copy of alz_front | `g_arbiter[1].arbiter: queue room exhausted, 2034 seeds reserved` |
| side FIFO without freeze mark and stop | copy of alz_arbiter | `g_arbiter[0].arbiter: side FIFO overflow` |
| window unit MARK = 19 | `-GMARK=19` on the window-unit bench | `pending ring overflow` |

That a mark one step higher already overflows shows the ring and log counts
of section 1 are exact. The side FIFO plant needed a new front case, `side
FIFO held`, with one release every 1,500 bases and the downstream held for
100,000 cycles. On the real RTL it passes with the feed frozen by the side
FIFO alone (82,036 queue-source cycles, no pending or log cycles, seed 7).

## 3 Poly-A case at the top level

`polya_short` (`tests/cases/freeze_cases.sh`) has 32 slots that each hold the
all-A word once, T = 1 and six 60-base poly-A runs in a 16,384-base chunk.
Every run hits all 32 units of its lane on 50 words in a row. The first
version stored a 40-base A run per query, and the resulting 30-occurrence
expansions held the queue at its mark for the whole pass, so the rings never
met a free-running feed. A copy of the RTL with the old marks (21 and 19) and
the new latencies passed that version and was the reason for the second.

| Run | RTL | Result |
|---|---|---|
| `tb_top --test freeze_marks --case polya_short`, first version | old marks, new latencies | passed, pending 529 and log 664 cycles, queue 841,782 (no overflow reached) |
| same, final version | old marks, new latencies | stopped: `core.front.g_units[0].g_slot[28].unit: pending ring overflow` |
| same, final version | this branch | passed, 2 pairs equal to the model, pending 812, log 1,025, queue 394,410 cycles, 766,584 core cycles |

The run takes 135 s of simulation, so it joined the short set as
`freeze_marks`.

## 4 Tests run

| Command | Commit | Result |
|---|---|---|
| `make -f tb/front/Makefile front-test` | aecae60 | passed: seeds 1 and 7, both planted bench faults caught, the five mark plants of section 2 caught, window unit seeds 1 and 9; 11 min 51 s with `-j3` on a machine at a load of 50 to 100 |
| `make tb-top-short` | f6bf0b3 tree | 45 of 45 runs and 60 of 60 tests passed, none listed in `known_misses.txt`; 30 of 30 planted harness faults caught; 20 min 35 s at the same load |

In the short set `freeze_marks` reported 812 pending, 1,025 log and 394,410
queue cycles, and `dr8` (`polya_t1`, 3,733,509 core cycles) passed with the
new marks.

## 5 Out-of-context timing

`make -f tb/front/Makefile front-synth front-pnr PNR_SPEED=G PNR_SEED=1`
synthesizes alz_front as `flow/synth.ys` does and places it alone with
`nextpnr-ecp5 --85k --package CABGA554 --speed G --out-of-context --freq 133
--placer static --seed 1`. The Makefile took `PNR_SPEED` for this record. No
pre-place script runs, so the three block RAMs of a table are placed freely.
The RTL is that of 85cfbb7.

| Run | RTL | Grade | Seed | Fmax routed | Limiting path | Logic, routing |
|---|---|---|---|---|---|---|
| V3 (`ooc_front.md` 12.3) | c4adc4c | 8 | 1 | 118.86 MHz | lane lockstep feed | 1.12, 7.30 ns |
| R8 | 85cfbb7 | 8 | 1 | 126.81 MHz | clear line through `clearing` into the arbiter's output count | 1.65, 6.23 ns |
| M7 | main, 8b5d688 | 7 | 1 | 98.90 MHz | tag compare of one word table (`g_table[8]`) | 1.88, 8.23 ns |
| R7 | 85cfbb7 | 7 | 1 | 106.13 MHz | window test of one unit (`g_units[1].g_slot[5]`) | 2.12, 7.30 ns |

    ERROR: Max frequency for clock 'clk': 126.81 MHz (FAIL at 133.00 MHz)   R8
    ERROR: Max frequency for clock 'clk': 106.13 MHz (FAIL at 133.00 MHz)   R7
    ERROR: Max frequency for clock 'clk': 98.90 MHz (FAIL at 133.00 MHz)    M7

Neither run is limited by the lane feed or the tag compare any more. On
grade 8 the worst path is the 13-bit OR of the clear line, which holds the
seed streams invalid after a start, feeding the arbiter's output count. It
equals the registered `take_hold` of the next cycle, so a register of it
would give the same cycles, and that is the next change to try. On grade 7
the window test of one unit, 2.12 ns of logic and 7.30 ns of routing inside
one unit, sets the figure. Both figures miss the aim of 133 MHz. The
synthesized netlist holds 22,869 LUT4, 24,145 FF and 104 DP16KD (32,277
LUT4 after packing), against 22,899 LUT4 and 19,769 FF for main's front end
at 8b5d688. Run M7 is main's RTL of 8b5d688, extracted with `git archive`
and built with this branch's `tb/front/Makefile` in its own folder, on
grade 7 (98.90 MHz, limited by a tag compare). Of the 4,376 added FF, 3,456 are the 108 row registers of each
table.

## 6 Not done

- The core reset and ABORT trees keep their single level of copies, each of
  which drives its whole region. A second level inside the front end, for
  the 64 window units, is not built (design section 5.3). Review rows S-5
  and S-8 still name the trees and were left as they stand.
- Only seed 1 of each grade was routed, and main's RTL only on grade 7.
- The three block RAMs of a table are not placed together in these runs,
  because the pre-place script is not part of the out-of-context flow.
- `polya_short` gives only 2 pairs. It is a freeze case, and the pair
  comparison rests on the other cases.
- The full and long top-level runs and the whole-design place and route
  were not run.
