<!-- ======================================================================== -->
<!-- top_level_tests.md    Top-level testbench runs                          -->
<!-- ======================================================================== -->
# Top-level testbench runs

## 1 Short set

`make -f tb/top/Makefile tb-top-short` on the RTL of commit 71ad4d6 ran 16
runs of 24 tests: 19 tests passed and 5 failed, each failure listed in
`tb/top/known_misses.txt`, and the 8 planted harness faults were each caught.
The wall time was 5 min 46 s with six runs side by side, including the build.
The same set in `make ci` on a clean clone of 71ad4d6 passed with its listed
misses, and the whole of `make ci` took 12 min 15 s (the apt step of
`.ci/run` not included).

Before the unloaded-slot mask, the same set failed 10 runs. A slot that was
never loaded, or lost its load in a SOFT_RESET, kept its old or zero rows and
hit on every word of tag 0. Its NEXT list of zeros made the dispatcher expand
such a seed for ever, and each copy failed its word check against an empty
query range, which is the fault loop seen on the `midpoint` case:

| Run | Before the mask | After |
|---|---|---|
| basic/midpoint | FAULTS 14,395, no pass end | pass |
| t1 (basic, midpoint) | 1 passed, 1 failed | 2 passed |
| basic_c (dr5_variants after variants3) | 3 extra lane-1 seeds, 3 faults | pass |
| power_random | hang | pass |

After the lane restart (commit b795d5d) and the tests aligned with the
interface (next commit), the short set passed 23 of 24 tests in 15 of 16 runs
in 4 min 8 s; `reset_cmd` fails as listed. The changed tests were `reset_soft`
(a command read across a SOFT_RESET is answered after it, never IN_RESET),
`stalls` and `host_death` (a 160-result pass with no acknowledgements and a
12-word device buffer backs up until the pass freezes with HOST_TIMEOUT at
about 66 results; a 400 us stall with room for every word must not freeze).

## 2 Full set and rate

`make -f tb/top/Makefile tb-top-full RATE_BASES=8388608` on the same RTL:

| Run | Result | Core cycles | Speed |
|---|---|---|---|
| full_cases (12 cases, 1,024-word frames) | 12 passed | 4,926,799 | 16,677 per s |
| full_wide (1 Mbase, two batches) | 2 passed | 1,734,014 | 16,253 per s |
| full_rate (8 Mbases, 2 % coverage) | 1 passed | 5,693,135 | 16,113 per s |

    rate: 8388608 bases in 4195100 core cycles, 1.9996 bases per core cycle,
    overhead 796 cycles (0.0190 %), guard 510, freeze cycles 29

The card scanned 1.9996 bases per core cycle, 199.96 Mbases/s at 100 MHz,
against the required 200 Mbases/s with 2 % planted coverage. The overhead of
796 cycles is the guard of 510 plus the pipeline fill and the pass end. The
run used 8 Mbases rather than a full 2^27-base chunk, which would take about an
hour of simulation at this speed. It was not run.

## 3 ABORT flush and the X-drop array change

Three changes met the short set together: the top-level `abort_restart` test
(two aborts with seeds, extensions and results in flight, PASS_START retried
while BUSY, each new pass compared with the model), `reset_cmd` rewritten to
send its checked STATUS after RESET_N has risen, and the RTL that flushes an
aborted pass. On the committed RTL before the flush, `abort_restart` failed as
the review finding predicted:

    PASS_START on B taken at once with no BUSY, FAULTS 3,779 (model 0),
    0 of 26 pairs reported, seeds 1,013/846 against the model's 1,212/906

With the X-drop array's report and arbiter change of commit 5169f43, `errors`
and `reset_soft` failed on timing races in the testbench, not in the card.
The first checked for silence after RESULT_ACK 0 while the pass could still
send results, and the second let the host acknowledge, after SOFT_RESET, a
result that was still in the bridge at the reset, which the card answered
with ACK_RANGE as the interface says. Both races were also seen on other
seeds with the earlier RTL. The quiet check now follows the pass report, and
the host stops acknowledging across SOFT_RESET until the next pass begins.

| Run set | Before | After (b90e633) |
|---|---|---|
| short set | 15 of 16 runs, `reset_cmd` listed | 17 of 17 runs, 25 of 25 tests, nothing listed |
| planted harness faults | 8 of 8 caught | 14 of 14 caught |
| full set | 15 of 15 | 15 of 15 |

The short set ran inside `make ci` (`JOBS=5`) on a working tree equal to
b90e633. The full set ran with `make -f tb/top/Makefile tb-top-full
RATE_BASES=8388608 TBTOP_PAR=3` on a clean export of b90e633 in 9 min 16 s:

    rate: 8388608 bases in 4195115 core cycles, 1.9996 bases per core cycle,
    overhead 811 cycles (0.0193 %), guard 510, freeze cycles 29

PASS_START was taken 2.3 to 4.9 us after the ACK of ABORT, after two or three
BUSY answers, against the 9.6 us that the test allows (the interface's 3 us of
clearing, 2.6 us to read a RESULTS frame open at the abort and two device
reads of 2 us).

## 4 PLL lock loss, the chunk-abort flag and a full-length chunk

The PLL stand-in can now lose lock for a set time, with its outputs stopped
low or slowed to 80 % of their rate, and is unchanged otherwise (a 200 us
trace of both PLLs matched the old stand-in edge for edge). Three runs were
added to the short set: `pll_a_loss`, `pll_b_loss` and `abort_flag_kept`.
They failed on commit 7f75b5d, on three faults of the card:

| Fault | Seen as | Fix (f153f9f) |
|---|---|---|
| the core took the commit status again after its reset only if the SDRAM side's toggle stood at 1 | committed counts 2,048/2,048 read 0/0 after a PLL A loss or SOFT_RESET | the core samples the status once as its reset ends |
| an SDRAM-domain reset returned the mover's scanned buffer to A | a frozen pass on buffer B counted 58 seed-word faults and issued 103 extensions against the model's 0 and 45 | the scanned buffer is cleared only at power-on |
| the bridge interface took 8 words while the core was in reset, where the interface had commands wait in the bridge device | 8 words read in reset, answered correctly after it | the interface now states the 8 words of the receive buffer; the test's bound was seen to fail at 7 |

After the fixes the short set passed 28 of 28 tests in 20 runs and caught
22 of 22 planted harness faults, in 5 min 40 s at five runs side by side
(`make -f tb/top/Makefile tb-top-short TBTOP_PAR=5`, commit 6f4714a).

The full-length rate run (`make -f tb/top/Makefile
<build>/tbtop_full/logs/full/full_rate.log`, RATE_BASES = 2^27) was made once
on a clean export of b90e633. It took 88 min and scanned at the full rate:

    rate: 134217728 bases in 67109651 core cycles, 2.0000 bases per core cycle,
    overhead 787 cycles (0.0012 %), guard 510, freeze cycles 29

Every one of the model's 10,753 pairs was received exactly once, but the run
failed on the pass report:

    FAIL [rate/rate] tests.cpp:229: lane positions 67109374 and 0 at pass end,
    expected 67109374 and 134217728

Lane 1 ends at 2^27, which its 27-bit position wrapped to 0. The same wrap
would have made an SDRAM-reset restart of such a pass scan lane 1 again from
its start. Commit 9e88b6d carries the lane position in 28 bits; tb/front and
the short set pass on it. The full-length run on a clean export of 9e88b6d
then passed in 89 min:

    rate: 134217728 bases in 67109611 core cycles, 2.0000 bases per core cycle,
    overhead 747 cycles (0.0011 %), guard 510, freeze cycles 29
    pass report: state 3 reason 0 lanes 67109374/134217728 held 0 sent 10753
    PASS rate/rate

The card scanned the 2^27-base chunk at 200 Mbases/s with 2 % planted
coverage, stalled for 29 cycles of freeze in 67 million, and reported each of
the model's 10,753 pairs exactly once.

## After the logic rework

The window unit, dispatcher, X-drop unit, core reset tree and pass-status
registers were reworked to make the design routable (commits 2a337ec to
63deac1). The runs below were made on an export of 63deac1's RTL.

| Set | Result | Wall time | Command |
|---|---|---|---|
| short | 20 of 20 runs, 28 of 28 tests, 22 of 22 planted harness faults caught | about 11 min | `make tb-top-short BUILD=<dir> TBTOP_PAR=4` |
| full | 15 of 15 tests | about 10 min | `make -f tb/top/Makefile tb-top-full RATE_BASES=8388608 TBTOP_PAR=3` |

The rate run of the full set scanned 8 Mbases at the full rate:

    rate: 8388608 bases in 4195115 core cycles, 1.9996 bases per core cycle,
    overhead 811 cycles (0.0193 %), guard 510, freeze cycles 29

The full-length rate run (`make -f tb/top/Makefile
<build>/logs/full/full_rate.log RATE_BASES=134217728`) on the same export
passed in 82 min, with the same cycle count as before the rework:

    rate: 134217728 bases in 67109611 core cycles, 2.0000 bases per core cycle,
    overhead 747 cycles (0.0011 %), guard 510, freeze cycles 29
    pass report: state 3 reason 0 lanes 67109374/134217728 held 0 sent 10753
    PASS rate/rate

## 5 Long runs: rate, densest cluster, heavy load and long homologies

Each long run is one pass over a generated case, made by its own target in
`tb/top/Makefile` and judged by `tb/top/long_tests.cpp`. The cases come from
`tests/cases/long_runs.sh` into the build folder, at the chunk length
`LONG_BASES` (a full 2^27-base chunk by default), and their pairs from the
model. A run passes only when the pair set equals the model's, every pair
arrives once, the pass report's seed, extension and drop counts equal the
model's, and its stall rule holds.

The runs are listed below with their cases and rules.

| Target | Case | Host acknowledgement | Stall rule |
|---|---|---|---|
| `tb-top-rate` | 12 queries of 400 bases, 2 % coverage, 100 to 400-base homologies at 3 % | every 1,024 results or 20 us | none |
| `tb-top-clustered` | as above with 100-base homologies, plus back-to-back 100-base homologies over a tenth of the chunk, a quarter into both lanes' scans at once | every 1.5 ms, covering what arrived 0.45 ms before | none |
| `tb-top-clustered-slow` | the clustered case | every 4.5 ms, covering what arrived 0.45 ms before | stalls required and counted |
| `tb-top-heavy` | as the rate case at 5 % coverage | every 1,024 results or 20 us | counted |
| `tb-top-homology-2k` | two queries of 2,048 bases, 2 % coverage of 2,048-base homologies at 5 % | every 1,024 results or 20 us | none |
| `tb-top-homology-8k` | one query of 8,192 bases, 2 % coverage of 8,192-base homologies at 5 %, first of its two slot batches | every 1,024 results or 20 us | none |

The clustered cluster is at least 300,000 bases per lane, so that a shortened
run still lasts longer than the 2 ms within which every result must be
acknowledged. The 0.45 ms lag leaves 50 us of the specification's 0.5 ms for
the bridge and the card. The first batch of the 8K case seeds only the first
4,728 bases of each homology, and its extensions run the whole 8,192.

The stall rules use the STALLS registers (pending buffer, release log, queue
and lane FIFO) and the freeze count of the pass report:

1. No stall: the pending buffer, release log and queue count no freeze cycle,
   and the lane FIFO count and the freeze count stay within the 64 cycles of
   the mover's first fill.
2. Counted: the pass takes at most N/2 + G + 2,000 + 1.34 L cycles plus its
   freeze count, where L is the longest pair of the model's run. The 2,000
   cycles cover the pipeline fill and the pass end, and 1.34 L an extension
   that runs wholly to the left at one base per ext_clk cycle. Every run
   applies this rule.
3. Stalls required: at least one freeze cycle from the pending buffer,
   release log or queue.

### 5.1 Shortened runs

The targets ran with `LONG_BASES=1048576` on a clean export of be355d1 with
the long-run changes added (testbench, generator and case script), one core
per run:

| Run | Result | Bases per core cycle | Overhead (cycles) | Freeze cycles by source (pending, log, queue, lane FIFO) |
|---|---|---|---|---|
| rate | pass | 1.9967 | 857 | 0, 0, 0, 28 |
| heavy (5 %) | pass | 1.9972 | 733 | 0, 0, 0, 31 |
| homology-2k | pass | 1.9907 | 2,456 | 0, 0, 0, 32 |
| homology-8k | fail | 1.9530 | 12,620 | 0, 0, 4,095, 32 |
| clustered | fail | 1.4331 | 207,411 | 0, 0, 206,704, 31 |
| clustered-slow | pass | 1.4328 | 207,539 | 0, 0, 206,704, 31 |

Every run matched the model's pairs and counters. The two failures are
findings on the present RTL, not faults of the runs:

    rate: 1048576 bases in 731699 core cycles, 1.4331 bases per core cycle,
    overhead 207411 cycles (39.5605 %), guard 510, freeze cycles 206735
    FAIL queue freeze cycles 206704, the specification allows none at this load

The densest load froze the front end for 206,704 cycles over a cluster of
300,000 bases per lane, so the lanes ran at about 0.59 of their rate while
the cluster lasted. The hit queues filled, so the dispatcher, which drains
them, took about 0.52 seeds per cycle and lane against the 0.88 that the
cluster brings. That is well below the 0.82 to 0.875 of the dispatcher's unit
test (known issue 6 of the README), and the difference was not traced. The
extension units were not observed. The 8K case froze for 4,095 cycles in its shortened chunk. An 8,192-base
homology brings seeds on one diagonal for about 4,700 cycles, which is more
than the queue absorbs at the dispatcher's rate. The 2,048-base case did not
stall.

On this RTL the slow host does not add stalls. The host held at most 3,886
results unacknowledged, against 2,302 with the host at the specification's
interval, because the dispatcher limits the cluster to about 1.2 x 10^6 HSPs
per second and the retention buffer never filled. The run passes its rule
only through the queue stalls of the dispatcher. The retention buffer's own
full count is not brought out to a register, so a retention stall shows
only as a queue stall at the pins.

### 5.2 Checks seen to fail

Each rule was made to fail once on the same shortened cases:

| Fault | Run | Failure |
|---|---|---|
| one expected pair altered (`--plant expected_pair`) | rate | 86 pairs expected, 86 reported, 1 missing, 1 extra |
| one expected counter altered (`--plant counter`) | rate | seeds released 10487/10036, model 10488/10036 |
| stalls required at the 2 % load | `long.clustered_slow` on the rate case | no stall counted at a load past what the specification allows without stalls |
| no stall at the densest load | clustered | queue freeze cycles 206704 |
| freeze count blind to queue holds, in a copy of the RTL (`alz_front.sv`) | clustered-slow | overhead 207539 cycles against 2659 allowed and 31 freeze cycles counted |

### 5.3 Full-length runs

The full-length clustered run (`make -f tb/top/Makefile tb-top-clustered`,
same export, 6.7 Mbases of cluster per lane) took 109 min and failed on its
stall rule, as the shortened run did:

    rate: 134217728 bases in 71563437 core cycles, 1.8755 bases per core cycle,
    overhead 4454573 cycles (6.6378 %), guard 510, freeze cycles 4453826
    stalls: pending buffer 0, release log 0, queue 4453798, lane FIFO 28
    FAIL queue freeze cycles 4453798, the specification allows none at this load

All 161,032 of the model's pairs arrived once, the counters equalled the
model's, and the host at the specification's interval held at most 2,363
results unacknowledged. The lanes again ran at about 0.60 of their rate
while the cluster lasted.

The full-length rate run (`tb-top-rate`) was started on the same export, and
its result is not recorded here. The heavy, clustered-slow and homology runs
were not made at full length. The runs that count for a release must be made
on the RTL with the pending dispatcher, front-end and FIFO changes merged.

The 8K finding comes from a 1-Mbase case with three homologies, two of them
of 8,192 bases. How many of the 328 homologies of a full chunk stall, and for
how long, only the full-length run can tell.

## 6 The PLL A loss test and the loader's RANK state

On the RTL of 3db59fd, whose loader spends one more cycle per word in a RANK
state, the short set failed `pll_a_loss` on `ext_dense`:

    outputs stopped: 1 card frames dropped with a bad check
    FAIL [pll_a_loss/ext_dense] host.cpp:666: card: host discarded 4 card words outside frames

Copies of main with one of 3db59fd's four RTL changes each were built and
run on that case; only the loader's change failed. The extra cycle moved the
PLL A unlock from between two RESULTS frames into one. The unlock empties the
transmit FIFO (interface, rule 10), so the host drops the cut frame by its
check, one word at a time, and its words count as discarded. The test
excused the dropped frame but not its words. It now excuses the words that
the host discarded across the loss, at least 1 and at most 260 (the largest
RESULTS frame) when one frame was dropped and none otherwise. The planted
fault `stray_word` hands the host one zero word as the core reset begins and
is caught ("1 card words discarded with 0 dropped frames").

`.ci/run` on a clean clone of e6e7738, which carries the fix and the RTL of
3db59fd, passed in 637 s: 33 short runs with 47 of 47 tests, and 23 of 23
planted harness faults caught. The `basic` case, which only the planted
faults use, starts its PLL A loss too late in the pass ("PLL A loss not in
mid-pass") on 58f30a7 as on e6e7738; the planted runs look only for their own
message, so this does not hide a miss, but the case does not exercise a
mid-pass loss.

## 7 The merged tree of the grade-7 structure

The host and reset fixes, the first-cycle checks, exact-run suppression with
the shared-limits refusal, the registered formatter, loader and SDRAM paths,
the X-drop changes and the flow for both grades were merged on main from
0ac95e1 to 677be20. Two short sets on the merged trees each failed one run
that had passed on its own branch, and each failure was followed to its
cause.

| Tree | Command | Runs failed | Cause | Fix |
|---|---|---|---|---|
| 0ac95e1 | `make -f tb/top/Makefile tb-top-short TBTOP_PAR=6`, 8 min 34 s | `host_slot_abort`: "RESULT_ACK seq 106 answered with ERROR code 5" | the harness kept acknowledging after its ABORT, and with the longer SLOT_LOAD an acknowledgement of the aborted pass reached the card after the ABORT, which answers ACK_RANGE as the interface requires | 677be20: the test holds its acknowledgements from the ABORT to the next pass, as the other ABORT tests do |
| 677be20 | `.ci/run` on a clean clone, 22 min 9 s beside the release run | `abort_flag`: "seeds released 8/8, model 1512/1512", 0 of 28 pairs after the second PLL B loss | the capture phase of 123.75 degrees (`runs/io_timing.md` section 9) | 54aa249: the phase back at 101.25 degrees |

The planted `stray_word` fault, which a 34-cycle longer SLOT_LOAD had hidden
on the suppression branch, is caught again on the merged tree ("1 card
words discarded with 0 dropped frames"), because the `basic` case of
pll_a_loss now loses PLL A in mid-pass. The short set of 0ac95e1 held 45
runs and 59 tests, and its 30 planted harness faults were all caught.

`.ci/run` on a clean clone of 54aa249, with the phase back, passed in
27 min 56 s while the release run of 677be20 and eight place-and-route runs
shared the machine (load 17 to 22 on 15 cores): 45 short runs with 59 of 59
tests and nothing listed, 30 of 30 planted harness faults caught, the unit
testbenches and their planted faults, the model tests, the planted bugs of
`tests/mutants.tsv` (4 caught, 1 listed as equivalent) and the packed
design. Alone on the machine the same set took 10 min 37 s on e6e7738.

`.ci/run` on a clean clone of 36f79ec, whose code is that of 54aa249, passed
in 16 min 21 s with nothing else running.
