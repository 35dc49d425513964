<!-- ======================================================================== -->
<!-- protocol_tests.md    Protocol scenarios as executed tests               -->
<!-- ======================================================================== -->
# Protocol scenarios as executed tests

The 17 scenarios of `tests/cases/protocol` now run as tests
(`doc/protocol_models.rst`, section 7). Ten host-link scenarios run at top
level in five runs of the short set, six dispatcher scenarios in
`tb/dispatch/tb_scenarios.cpp` and retention_full in
`tb/host/tb_scenarios.cpp`.

All runs below used the RTL of commit be355d1. The unit scenarios were built
against that RTL, exported with `git archive` into the build folder, and
against the working tree's RTL, which other changes were reworking at the
time. The final top-level runs used a tree made by `git archive` of be355d1
with the files of this change applied, because the working tree's top-level
testbench had gained files that bind to RTL not yet committed. The bridge
model seed is the short set's (`--seed 1`).

## 1 Scenarios on the RTL of be355d1

The dispatcher and formatter scenarios pass, and nine of the ten top-level
scenarios pass. sdram_reset_confirm_in_flight fails and is listed in
`tb/top/known_misses.txt`. The top-level figures are from `make -f
tb/top/Makefile -j 2 <build>/logs/short/proto_*.log` in that tree, then
`summary.sh`:

    pass     proto_abort    2 passed, 0 failed; 14180 core cycles per second (653304 core cycles in 46.1 s)
    pass     proto_busy     3 passed, 0 failed; 13245 core cycles per second (737692 core cycles in 55.7 s)
    pass     proto_clock    2 passed, 0 failed; 13240 core cycles per second (770257 core cycles in 58.2 s)
    pass     proto_lost_ack 2 passed, 0 failed; 14822 core cycles per second (684563 core cycles in 46.2 s)
    MISS     proto_sdram    0 passed, 1 failed; 16571 core cycles per second (168512 core cycles in 10.2 s)
    runs: 1 failed as listed in known_misses.txt, 0 not as listed

The unit scenarios gave the results below.

| Scenario | Target | Result on be355d1 | Result on the working tree |
|---|---|---|---|
| six dispatcher scenarios | `make -f tb/dispatch/Makefile dispatch-scenarios` | 6 passed, 105 timing variants, 6 s after a 30 s build | 6 passed |
| retention_full | `make -f tb/host/Makefile tb-scenarios` | passed, 1 s after a 12 s build | passed |

Lines from the runs show the scenarios reached their intended states:

    ABORT: 11 results before its ACK, 0 after it in 0 frames
    after RESUME: 64 copies below 67 in the frame in progress, then 45 results
    loss 2: state 2 reason 1 ... 1 RESET_N pulses
    after the loss: state 3 reason 0 ... held 5 sent 7 ack 2 ..., 2 results acknowledged before it
    retention_full: 4096 HSPs taken, 4096 records sent, held 4096, full stalls 19384

sdram_reset_confirm_in_flight starts a PLL B loss of 5 us at 51 times, 0 to
2,000 ns in steps of 40 ns after the card reads the header of a one-word
CHUNK_WRITE at offset 0. The outcomes were:

    SDRAM reset sweep: 40 x ACK
    SDRAM reset sweep: 2 x IN_RESET
    SDRAM reset sweep: 6 x SDRAM_RESET
    SDRAM reset sweep: 3 x SDRAM_RESET, word committed

and two of the SDRAM_RESET answers failed:

    FAIL [protocol/sdram_reset_confirm_in_flight] protocol_tests.cpp:756 at 1059.205 us:
    step 2: SDRAM_RESET with count 1, word 5A000001 of 5A000002, abort flag 1

At 80 and 120 ns the reset overtakes the clear mark of the admitted offset-0
frame, so the buffer keeps the count and the word of the frame before. The
interface specification (section 3, item 3) says a failed restart leaves the
buffer empty. A host that follows rule H10 writes such a chunk again from
offset 0 and loses nothing, but a host that trusts the count would continue
a new chunk behind an old first word. Not fixed.

In the three cases marked "word committed" the controller had confirmed the
word before the reset, and the card answered SDRAM_RESET with the frame
counted. The specification (section 9.3) keeps the count of what the
controller confirmed, so the test accepts this, while the scenario expects a
count of 0.

The first top-level runs showed two faults of the tests themselves.
resume_after_done sent RESUME right after ABORT and was answered IN_RESET in
the ext reset that ABORT starts, so the test now waits 20 us. ack_after_resume
sent its RESULT_ACK right behind RESUME, which the card checks only once
RESUME's own response and replay request are done, before the formatter has
moved its send point back. The test passed on the copy without the rule, so
it now sends RESULT_ACK when the replay frame appears on the bus.

## 2 Copies of the RTL without each rule

`tests/cases/protocol/remove_rule.py SCENARIO SOURCE DEST` copies the RTL and
takes out the rule that the scenario covers. Each testbench was built against
its copy (`TBTOP_RTLDIR=` for the top level, `DISPATCH_RTL=` and `RTL=` for
the unit testbenches) and run on that scenario alone. Every copy failed.
A dispatcher copy fails its own scenario only, except that the copy without the newer-owner check
also fails the back-to-back completions of write_forward_stalled_seed, which
meet that check as well. The first copy of bridge_clock_stops_in_reset, which
pulsed again on any loss in the wait for a stable clock, already failed at
power-on, because the bridge model stops its clock after every RESET_N, so
the copy was narrowed to a loss after the pulse.

| Scenario | Rule taken out | First failure on the copy |
|---|---|---|
| abort_results_in_flight | ABORT drops held results and clears the ack point | `after ABORT: state 4, 11 results held, ack point 0, expected ABORTED, 0 and 0`, and a RESULTS frame of the aborted pass after the STOP_REPORT |
| ack_after_resume | RESULT_ACK checked against the highest index sent | `RESULT_ACK seq 69 answered with ERROR code 5`, then `RESULT_ACK 67 in the replay: ack point 0, highest sent 70` |
| bridge_clock_stops_in_reset | a clock stop after the pulse only restarts the wait | `timed out after 4000.0 us waiting for STATUS after the loss`, then `loss 1: 6 RESET_N pulses, expected exactly one` |
| chunk_restart_offset0 | clear of the count by an offset-0 header | `after the cut restart: committed count of A 1024, abort flag 1, expected 0 and set` |
| chunk_write_scanned_buffer | BUSY for the buffer being scanned | `CHUNK_WRITE B at 0, B running answered with ACK code 2147483648, expected ERROR code 3` |
| chunk_write_stale_offset | OFFSET check | `CHUNK_WRITE A at 1 sent again answered with ACK code 1, expected ERROR code 4` |
| host_dies_mid_frame | no effect of a frame with a bad check | `PASS_START of the dead host executed: state 1, pass count 1, 0 before` |
| restart_stale_report | nonce echoed by STOP_REPORT | `stop reports echo 0 and 0, expected host A's 2570, then host B's 2827` |
| resume_after_done | RESUME in DONE answered ACK with a replay | `RESUME in DONE with results held answered with ERROR code 6` |
| sdram_reset_confirm_in_flight | commit wait ended by an SDRAM-domain reset | besides the listed failures at steps 2 and 3, `timed out after 3000.0 us waiting for one-word CHUNK_WRITE at an SDRAM reset`: the parser waits for a confirmation that the reset lost |
| retention_full | no result taken with the retention full | `23480 HSPs taken with nothing acknowledged, 23480 held, expected 4096` |
| negative_diagonal_tag | empty tag apart from the tags of diagonals -8,191 to -1 | `pass on diagonal -61: 1 extensions missing, 0 extra` |
| late_completion_newer_owner | no table write over a newer diagonal | `issue of lane 0 p 14521 q 305, which has no outcome` |
| write_forward_stalled_seed | replay of undecided seeds after a completion write | `read offset -15: not idle 200000 cycles into the pass`, 104 failures over the variants |
| ext_reset_stale_completion | completions of an older epoch dropped | `ext reset with a stale completion: 1 HSPs missing, 1 extra` |
| diagonal_alias_boundary | at least W + 8,191 table entries (8,192 used) | `issue of lane 0 p 19989 q 8170, which has no outcome` |
| early_drop_overtakes | early drop inside the published end | `before the completion: 0 early drops and 0 drops, expected 1 and 1` |

## 3 Cost in CI

The five top-level runs add 216 s of single-core simulation to the short
set, 112 s of wall time at two runs side by side. The longest is proto_clock
at 58 s, because its two clock losses take 1 ms of RESET_N and 1 ms of
STABLE_TIME each. The dispatcher scenarios add a 30 s build and 6 s of run,
and retention_full a 12 s build and 1 s of run.

## 4 Not run

The short set was not run as a whole with the new runs, and `.ci/run` was
not run. Seven of the ten top-level copies were built with the working
tree's top-level testbench of the time, whose code for those scenarios is
the final one. The scenarios ran on one seed of the bridge clock's drift, and
the top-level scenarios were not run on the working tree's RTL.

## 5 A restart's clear overtaken by an SDRAM-domain reset

An admitted CHUNK_WRITE at offset 0 sends a clear mark through the chunk FIFO
and waits for the SDRAM unit's answer before its first data word. A PLL B
loss that starts while the mark is in the FIFO or in the SDRAM unit's head
register resets both, so the mark is lost. The parser then leaves its wait on
sdram_in_reset and answers SDRAM_RESET, while the SDRAM unit still holds the
count that it keeps through its own reset. The host unit showed that old count
in the stop report and checked offsets and PASS_START against it.

The host unit now holds one flag per buffer, set when an offset-0 frame is
admitted and cleared when the SDRAM unit answers that frame's clear. While the
flag is set, the buffer's count reads 0 in the stop report, in COUNTERS and in
the OFFSET and PASS_START checks. The flag has no reset, as the counts that it
stands for survive both the core and the SDRAM-domain reset. The SDRAM unit's
stale count is never used, because the only frame that the host can then
admit to that buffer is at offset 0, and its clear is answered before any of
its words is sent. The interface specification (section 3, item 3) and the
specification (section 9.3) now state the rule for a restart cut by a reset.

The runs below used commit 62ed3fb with the working tree of the time, in which
other changes to the dispatcher and the front end were open. The bridge model
seed is the short set's. The sweep outcomes of `--test protocol --case
sdram_reset_confirm_in_flight` were:

| Outcome | Before the fix | After the fix |
|---|---|---|
| ACK | 40 | 40 |
| IN_RESET | 3 | 3 |
| SDRAM_RESET, count 0 | 6 | 8 |
| SDRAM_RESET, old count and word kept (failures) | 2 | 0 |
| Result | 0 passed, 1 failed | 1 passed, 0 failed |

Before the fix the losses at 120 and 160 ns after the header failed:

    FAIL [protocol/sdram_reset_confirm_in_flight] protocol_tests.cpp:763 at 1073.090 us: step 3: SDRAM_RESET with count 1, word 5A000002 of 5A000003, abort flag 1
    FAIL [protocol/sdram_reset_confirm_in_flight] protocol_tests.cpp:763 at 1086.994 us: step 4: SDRAM_RESET with count 1, word 5A000003 of 5A000004, abort flag 1

The losses that fail moved by 40 ns against section 1, since the tree had
changed. No loss of the sweep left a word counted without an ACK, so the case
that section 1 calls "word committed" was not met in this run.

A copy of the same tree with only the host unit of 62ed3fb put back (built
with `TBTOP_RTLDIR=`) fails with the same two lines, and its other 49 losses
pass. The copy of `remove_rule.py chunk_restart_offset0`, which keeps
the new flag but sends no clear, still fails, now first with

    FAIL [protocol/chunk_restart_offset0] host.cpp:557 at 1582.249 us: chunk write to buffer 0: 1 frames answered with errors, last code 4

because the flag of buffer A is never cleared and its count reads 0, and then
with 8 further failures. Its row in section 2 gives the failure of the older
RTL.

The top-level short set (`make -f tb/top/Makefile tb-top-short
BUILD=build/sdclear TBTOP_JOBS=2 TBTOP_PAR=2`, 16.5 min) passed 29 of its 30
runs, proto_sdram among them, and caught all 22 planted harness faults.
power_random failed with three port checks in the first 7 ns of power-on
(chunk, pass command and fetch request FIFOs), exactly as a build of the tree
before the fix does. `make tb-sdram`, `make tb-host` (9,124 checks, no
failure) and `make lint` passed. The sweep still steps the loss by 40 ns, so
a change of the parser's timing can move the clear mark's window between two
steps, and the full set, coverage, the gate-level build and `.ci/run` were
not run.
