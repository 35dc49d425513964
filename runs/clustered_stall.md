<!-- ======================================================================== -->
<!-- clustered_stall.md    Cause and fix of the clustered densest-load stall -->
<!-- ======================================================================== -->
# The clustered densest-load stall

## 1 Cause

The clustered run froze the lanes because the extension units ran out, not
because a front-end buffer was sized wrong. Every X-drop unit fetched up to
four right blocks and two left blocks ahead of the block that it read, from
its first block on. At the densest load (back-to-back 100-base homologies
in both lanes, about 1.7 x 10^6 extensions/s) that came to 4.77 blocks of
32 bytes per extension, about 260 MB/s on the fetch port beside 50 MB/s of
lane reads, with nearly every block on a new row. The SDRAM gives about
265 MB/s on row misses (specification, section 10), so the fetch port was
saturated. A block then took 190 ext cycles to arrive instead of 33 to 39,
and each extension held its unit for about 620 ext cycles, of which it
stepped for 60. All 16 units stayed busy, so the deciding seed of a new
homology found no reserved unit, missed and rewound its lane about 960
times in every 8,192 cycles. The lane's feed credits ran out behind the
rewinds, the feed took only about 0.70 seeds a cycle against the 0.83 to
0.87 that the cluster releases, and the hit queue reached its freeze mark
of 848.

The specification's budget (section 10, items 2 and 3) assumes one or two
blocks per extension and 100 to 250 ext cycles per extension. The look-ahead
was sized for long extensions, which must outrun the lane, and nothing
limited it for short ones.

No other source froze the lanes. The pending rings, the release logs and
the side FIFO never reached their marks (the side FIFO held at most 4
entries, in the first window, while the dispatcher cleared its diagonal
table), the wait ring missed only 9 and 72 times, and neither the issue
FIFO, the HSP port nor the retention buffer held anything back. The host's
acknowledgement every 1.5 ms left at most 3,210 results unacknowledged
against 4,096.

## 2 Fix

A side now requests only the block that it reads in its first two blocks,
and its look-ahead then grows by one block for each block read, up to the
four right and two left blocks of before. One left block instead of two is
fetched while the right side runs. A long extension waits for a block on
entering its second and third blocks and then streams as before. The
change is in `alz_xdrop_unit` (the limit step and its simulation check) and
`alz_ext_pkg` (LEFT_EARLY 1), and the planted fault of the unit testbench's
limit check now restores the old full look-ahead.

Results do not depend on when a block arrives, so pairs and counters are
unchanged. The fix holds the run because fetches fall to 3.35 blocks per
extension, the fetch port is never refused, a block arrives in 41 ext
cycles and an extension holds its unit for 156 ext cycles, so on average
4.9 units are busy in the cluster.

## 3 Runs

The profile comes from the testbench probe (`--stall-profile 8192`,
`tb/top/stall_probe.sv`), which only reads the design. A run with it gave
the same cycle count as without it. The figures below are sums over the
windows of 8,192 cycles inside the cluster (44 lane windows on core_clk and
34 unit windows on ext_clk before the fix, 28 unit windows after it). The
shortened case is the clustered case of `tests/cases/long_runs.sh` at
`LONG_BASES=1048576`, with 300,000 cluster bases per lane.

    make -f tb/top/Makefile tb-top-clustered LONG_BASES=1048576
    build/tbtop/sim/tb_top --test long.clustered --case clustered \
      --cases build/tbtop/long/1048576/clustered/cases --stall-profile 8192

The RTL before the fix is that of 8b5d688 (main) and the probe that of
9f24ac8. The lines below are from one window of each run.

    stall-profile 18 lane 1: run 8192 stalled 1485 | starve 0 pend 0 log 0 level 789 side 0 noroom 0 |
      queue max 884 end 836 side max 1 | in 5735 blocked 2463 taken 5729 ... | fire 264 ext 68 misswait 0
      missunit 961 held 345 nocredit 2463 chain 0 waitmax 25 | units avg 15.93 max 16 issueblk 0 ...
      hspblk 0 retfull 0
    ext-profile 19: cycles 8192 | unit-cycles idle 15771 ... | idle draining 14601 task waiting 11415
      stepping 10995 | starts 181 fetches 880 blocks 879 latency 190.5 | request blocked 7312

and after it:

    stall-profile 18 lane 1: run 8192 stalled 0 | starve 0 pend 0 log 0 level 0 side 0 noroom 0 |
      queue max 136 end 0 side max 1 | in 7091 blocked 0 taken 7095 ... | fire 330 ext 83 misswait 0
      missunit 0 held 420 nocredit 0 chain 0 waitmax 10 | units avg 4.85 max 8 ...
    ext-profile 19: cycles 8192 | unit-cycles idle 96342 ... | idle draining 2266 task waiting 224
      stepping 13426 | starts 224 fetches 749 blocks 749 latency 41.6 | request blocked 0

The cluster windows of the shortened run are summed in the table below.

| Figure                                      | Before (8b5d688)   | After the fix     |
|---------------------------------------------|--------------------|-------------------|
| Bases per core cycle                        | 1.7863             | 1.9973            |
| Pass overhead (cycles)                      | 62,723             | 696               |
| Queue freeze cycles (level at 848, side 8)  | 61,902 (61,902, 0) | 0                 |
| Pending ring, release log freeze cycles     | 0, 0               | 0, 0              |
| Lane FIFO freeze cycles (first fill)        | 33                 | 33                |
| Highest queue level, lanes 0 and 1          | 890, 891           | 136 at most       |
| Seeds taken per cycle, lanes 0 and 1        | 0.707, 0.702       | 0.83 to 0.87      |
| Misses without a unit, lanes 0 and 1        | 41,516, 41,838     | 0                 |
| Misses without wait room, lanes 0 and 1     | 9, 72              | 0                 |
| Cycles without feed credit, lanes 0 and 1   | 73,087, 105,408    | 0                 |
| Highest wait ring count                     | 32                 | 10                |
| Units busy, mean                            | 15.87              | 4.85              |
| Blocks per extension                        | 4.77               | 3.35              |
| Block latency (ext cycles)                  | 190.4              | 41.3              |
| Fetch requests refused by the SDRAM         | 87 % of cycles     | 0                 |
| Unit cycles per extension (stepping)        | 623 (60)           | 156 (60)          |
| Results unacknowledged, most                | 3,210              | 3,550             |

Each pass matched the model's 6,210 pairs and its counters. The pass took
74 s of wall time on one core.

The look-ahead was first varied in copies of the RTL, to find what the fetch
load has to fall to. The columns give the right look-ahead, the left blocks
fetched early and the left look-ahead, each fixed from the first block.

| Look-ahead | Blocks per extension | Latency (ext cycles) | Bases per core cycle | Queue freeze cycles | Units busy |
|------------|----------------------|----------------------|----------------------|---------------------|------------|
| 4, 2, 2    | 4.77                 | 190                  | 1.7863               | 61,902              | 15.9       |
| 2, 1, 2    | 4.70                 | 191                  | 1.7983               | 58,097              | 15.9       |
| 1, 1, 1    | 4.05                 | 194                  | 1.9468               | 13,604              | 15.6       |
| 1, 1, 0    | 3.82                 | 193                  | 1.9969               | 0                   | 12.4       |
| 0, 1, 0    | 3.34                 | 41                   | 1.9973               | 0                   | under 5    |
| ramp       | 3.35                 | 41                   | 1.9973               | 0                   | 4.9        |

The load has a knee. With 1, 1, 0 the fetch port was still refused in 84 %
of cycles and the run passed with 4,000 misses a lane, so it holds no
margin. A fixed look-ahead of 0 gives the margin of the ramp but leaves a
long extension waiting for every block, about 100 ext cycles for 128 bases,
slower than the lane.

### 3.1 Wait ring of 16

The dispatcher's wait ring is being cut from 32 to 16 entries. With
WAIT_DEPTH 16 in a copy of the RTL of 8b5d688 the run gave 1.7858 bases per
core cycle and 62,086 queue freeze cycles. The ring then filled (16 of 16)
and the misses split into about 13,100 a lane without wait room and 28,000
without a unit, so the same unit shortage froze the lanes. With the fix
and WAIT_DEPTH 16 the run passed with the figures of the fix at 32 entries
(1.9973 bases per core cycle, no queue freeze, 3.35 blocks per extension).
The ring of 16 was full at times, and 4 seeds in the pass missed for want
of wait room and rewound their lane, against none at 32 entries (whose ring
held at most 18). The margin of the smaller ring is therefore small at this
load.

### 3.2 Other shortened runs with the fix

The other long runs that the fix could slow were shortened to 1 Mbase and
run on both trees (clustered-slow only on the fix), with the results below.

| Run (1 Mbase)                     | Before (8b5d688)                  | After the fix                      |
|-----------------------------------|-----------------------------------|------------------------------------|
| homology-2k                       | pass, 1.9904, no stall            | pass, 1.9905, no stall             |
| homology-8k (first batch)         | fail, 1.9531, 4,066 queue freeze  | fail, 1.9530, 4,066 queue freeze   |
| clustered-slow (4.5 ms)           | not run                           | pass, 1.6303, 118,204 queue freeze, 4,096 results held |

The 8K case at 1 Mbase froze for the same 4,066 cycles before and after the
fix, as it did in the first long runs (`runs/top_level_tests.md`, section
5.1), and passed at full length in the release run of 677be20. Its cause was
not traced here. With the slow host the fix held 4,096 results, the whole
retention buffer, so the stalls that this run requires come from the
results path, as the specification intends.

### 3.3 Short set and unit tests

The short top-level set on the tree of 9478032 passed with the machine
shared with other place-and-route runs (load 20 to 26 on 15 cores):

    make -f tb/top/Makefile tb-top-short TBTOP_PAR=4      (12 min 51 s)
    59 passed, 0 failed
    runs: 0 failed as listed in known_misses.txt, 0 not as listed
    30 passed, 0 failed                                     (planted harness faults)

`make tb-ext` (lint, random, corner and directed runs, self-test) and
`make -C tb/ext check-mutants` passed, and the limit check stopped its
planted fault, the old full look-ahead, with "request limit out of step with
the data block". `make lint` passed. The unit alone out of context
(`make -C tb/ext ooc`) gave 152.02 and 155.40 MHz on grade 7 and 180.54 and
181.55 MHz on grade 8, against 151.42 and 148.04, 173.64 and 167.59 MHz for
the unit of 8b5d688 built the same way, with 676 LUT4 against 675.

### 3.4 Longer runs

A run at 2^24 bases, whose cluster holds 838,860 bases per lane, passed on
the tree of 9478032 in 13 min 16 s:

    make -f tb/top/Makefile tb-top-clustered LONG_BASES=16777216
    host: acknowledged every 1.50 ms what it held 0.45 ms before, at most 3900 results unacknowledged
    rate: 16777216 bases in 8389346 core cycles, 1.9998 bases per core cycle, overhead 738 cycles
    (0.0088 %), guard 510, freeze cycles 34
    stalls: pending buffer 0, release log 0, queue 0, lane FIFO 34; overhead allowed 2781 plus the freeze cycles
    PASS long.clustered/clustered

All 20,131 of the model's pairs arrived once. The host held at most 3,900
results against the 4,096 of the retention buffer, which is the
specification's figure for this load (section 10, item 6) and leaves little
room.

The full-length clustered run (`make -f tb/top/Makefile tb-top-clustered`,
6.7 Mbases of cluster per lane) was started on the same tree beside the
short set. With the machine shared, it had not finished its chunk load
after 36 minutes, and it was not finished for this record. Its chunk load
and pass come to about 97 million core cycles, or about two hours at the
14,000 cycles per second of the 2^24-base run.

## 4 What is left

The fix still fetches more than the specification's one or two blocks per
extension. Most of the excess is the left ring's first block, which is the
seed's own block whenever p - 1 lies in it, and which the right ring has
already fetched. Reading that block from the right ring would save about
one block per extension (an estimated 2.4, or 130 MB/s at the densest
load). It
needs a ring select on the left side's first block and a left request count
that starts at one, in the unit's read path on ext_clk, which is the grade-7
timing risk, so it was not made. At 3.35 blocks the densest load puts about
180 MB/s of fetches and 50 MB/s of lane reads on the SDRAM, 87 % of its
row-miss capacity. The testbench does not write the next chunk during the
pass, so the 50 MB/s of the host stream on top of that is unchecked, and a
run with it may stall again.

The dispatcher takes no seed while it clears its diagonal table at a pass
start, about 9,200 cycles, so a cluster at the start of a lane would reach
the queue mark then. The clustered case starts its cluster a quarter into
each lane and does not test it.

## 5 Full-length run

The full-length clustered run was made on the merged tree of 9972e48, which
adds the register trees, the arbiter's registered paths and the host and
loader stages to the fix, with `make -f tb/top/Makefile tb-top-clustered`
in about 2 hours (15:31 to 17:29, case generation included) on a loaded machine. It passes:

    rate: 134217728 bases in 67109617 core cycles, 2.0000 bases per core cycle,
      overhead 753 cycles (0.0011 %), guard 510, freeze cycles 31
    stalls: pending buffer 0, release log 0, queue 0, lane FIFO 31
    PASS long.clustered/clustered

All 161,032 pairs were reported once and equal the model's. The 31 freeze
cycles are the lane FIFOs' first fill. The full-length run of the branch
that made the fix alone was stopped unfinished and gives no figure.
