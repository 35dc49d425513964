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
