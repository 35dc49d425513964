<!--
============================================================================
README.md    Top-level testbench on Verilator
============================================================================
-->

# Top-level testbench

## 1 Design

The testbench drives `alzette_top` through its pins only. A C++ harness
instantiates the Verilated top level and connects three external models to
it: the 25 MHz oscillator, the bridge device and host (`tb/host/bridge_model`),
which runs its own drifting 100 MHz clock, and the SDR SDRAM
(`tb/sdram/sdram_model`), which checks the device timing at every edge. The
card's clocks come from the PLL and output DDR stand-ins in `tb/sim`, and its
resets come from its own power-on logic. Expected results come from the search
model library (`model/`), run on the same case file in the same process.

The harness can make PLL A (core and ext clocks) or PLL B (SDRAM clocks) lose
lock for a set time, through variables of the stand-in that `tb_top.vlt` makes
writable. LOCK falls at once, and the outputs either stop low or run at 80 %
of their rate. A stopped output ends its high phase first and restarts on its
old phase grid, so the outputs of one PLL keep their phase relation. The slow
case is that of a loop that has lost its reference edges and pumps the VCO
down, and the stopped case that of a PLL held in reset or standby. Either is
possible on the board, and the reset plan must hold for both. After the set
time the outputs return to their rate and LOCK rises 2 us later. In the slow
case the shift of the SDRAM capture clock keeps its value in picoseconds, not
in degrees, until the outputs return. Without a request the stand-in behaves
exactly as before.

Verilator splits every inout port into an input, an `__out` and an `__en`
signal (`--pins-inout-enables`). The harness resolves each bus itself, so a
pin reads the card's own value where the card drives it, the device's value
where the device drives it, and a fixed pattern where nobody does.

### 1.1 Time

The harness owns the event loop and advances `contextp->time()` to the
earliest of these events:

| Source | Events |
|---|---|
| Design (`--timing`) | the PLL stand-ins' delays, from `nextTimeSlot()` |
| Oscillator | every 20 ns |
| Bridge model | each edge of its drifting clock, and its stops |
| SDRAM read data | the start and end of each beat's valid window |

Card outputs are registered, so the values read before a time slot's
`eval()` are those that the devices see at the edge of that slot. After a
bridge clock edge the device's new outputs are applied and evaluated again in
the same slot. An SDRAM clock edge is found as a rise of `sdram_clk_o` after
`eval()`, and the model is stepped with the pins read before it.

Read data reach the card's input registers through the forwarded clock path,
the board and the pad. The harness shows each beat from path_max + tAC after
the device clock edge that launches it until path_min + tOH after the next
one, and a bit-inverted word in between, so a capture phase outside the
window is seen as corrupt data. The figures are those of the interface
specification's SDRAM timing budget.

| Figure | Value |
|---|---|
| tAC, access time at CAS latency 3 | 5.4 ns |
| tOH, output hold | 2.7 ns |
| path_min, clock out, board and pad in | 4.48 ns |
| path_max, clock out, board and pad in | 5.90 ns |

The SDRAM model tracks the refresh of 256 rows, which scales the 64 ms rule to
a 2 ms window so that a run of a few milliseconds checks the refresh rate.

### 1.2 Host

The host layer frames every command with its sequence number and waits for the
answer that echoes it. RESULTS frames and the pass report may arrive at any
time and are taken as they come. Every result record passes these checks:

1. The index is the next one expected. After RESUME the next expected index is
   the acknowledgement point, so the replay must start there and run in order.
2. A repeated index carries exactly the record first received, and is never
   below the acknowledgement point at the RESUME.
3. A new index follows the last new one without a gap.
4. No two indices carry the same pair (lane ignored).
5. Unused bits are zero and the length lies in 11 to 8,192.

Each STATUS returns the abort ticket of the last stop report that showed the
chunk write aborted flag, which clears the flag (interface section 5), as a
host that acknowledges the flag would. REG_READ and STATUS are never answered
IN_RESET, because a command that
arrives while the core domain is in reset waits in the bridge device until the
reset ends. The host acknowledges every 20 us or every 256 results. After
RESUME it acknowledges only results received again, because the card counts
the results sent from the acknowledgement point again and answers ACK_RANGE to
a higher index. At pass end the host checks the pass report against the
model's counters, acknowledges everything, reads STATUS and COUNTERS, and
compares the reported pair set with the model's. At the end of each card's
life it checks that no card frame had a bad check, no card word fell outside a
frame, the bridge bus saw no protocol error, every command was answered and
the SDRAM was refreshed in time.

## 2 Tests

Each run names a test and one or more cases from `tests/cases`. A card is
powered up for each test. The basic test runs two cases per card, one in each
chunk buffer, with SOFT_RESET between them.

| Test | Content |
|---|---|
| basic | store, slots (SLOT_STATUS against the model's table build), registers, chunk in short frames with the committed count checked half way and at the end, pass, results and pass report against the model |
| stalls | host read stalls below HOST_TIMEOUT, write gaps inside frames and stray words, a 400 us read stall at a HOST_TIMEOUT of 40 us in which the card can place every word (no freeze), then a 16-fold tiled chunk whose results back up behind a stalled host with a 12-word device buffer until the pass freezes with HOST_TIMEOUT, a check that the frozen pass stands still, a partial acknowledgement, RESUME, replay and the pair set |
| errors | BAD_CHECK, BAD_ARG for every range and read-only register, a write of several words that stops at the bad one, OFFSET, NOT_FROZEN, ACK_RANGE, BUSY in a pass and with results held, T > W at PASS_START, framing errors, each with the stop report and registers unchanged |
| t1 | a case run at T = 1 against the model |
| dr6 | the largest guard (8,457) |
| dr8 | dense poly-A at T = 1, the queue stall counter must be non-zero |
| freeze_marks | six 60-base poly-A runs into 32 slots that hold the all-A word once, T = 1 (`polya_short`): the pending and log stall counters must be non-zero, and the overflow checks of the rings, logs, queues and side FIFOs run throughout |
| resets.ext | EXT_RESET after the first result, STATUS burst across it, results unchanged |
| resets.sdram | a 1,024-word CHUNK_WRITE, SDRAM_RESET and a 4,096-word CHUNK_WRITE back to back during a pass: the second frame is answered SDRAM_RESET and flagged, the count stays at the last commit, a frame at the old end is refused with OFFSET, the write restarts from the reported count, and the pass (resumed if it stopped with the SDRAM_RESET reason) and a pass over the rewritten buffer match the model |
| resets.soft | SOFT_RESET in a pass, a burst of 12 REG_READs across it, at least one of them waiting while the core is in reset and every one answered with the ID, registers at reset values, slots unloaded, store and chunk kept |
| resets.bridge | bridge clock stopped inside a RESULTS frame during a chunk write, one RESET_N pulse of 1 ms, the first command taken after STABLE_TIME, FROZEN with BRIDGE_LOST, RESUME with replay of the results that the host held unacknowledged at the reset |
| resets.bridge_cmd | the same after a BRIDGE_RESET command, on a 24-fold tiled chunk that is still being scanned when the reset starts 1 ms after the ACK: a STATUS sent right after the ACK may be lost but, if answered, carries its own stop report, STATUS sent once RESET_N has risen again shows FROZEN with BRIDGE_RESET, and after RESUME every result of the pass arrives exactly once |
| host_death | a host dies 1,000 words into a 4,096-word CHUNK_WRITE during a pass over a 16-fold tiled chunk, whose results then back up behind it, a restarted host reads STATUS after the scan time (FROZEN by HOST_TIMEOUT, 4,096 words committed, one abandoned frame), acknowledges what the old host saved and resumes |
| resets.power_on | the first ID reads wait for the core and are answered with the ID, and the bridge bus sees no strobe before the card is ready; run with zero and with random register start values |
| abort_restart | two passes aborted a quarter of the way through their results, with every result held, then a new pass, first on the other buffer over a rotated chunk and then on the same buffer: STATUS and PASS_START queued behind ABORT, ABORTED with no result held and the acknowledgement point at 0, PASS_START sent again after each BUSY until taken within the limit, then the new pass against the model with indices from 0, no result of the aborted pass and the pass count raised by one per accepted PASS_START |
| pll_a_loss | a pass that loses PLL A a quarter of the way through its results (at 7/8 of the scan if they come later), which must fall while both lanes scan by the lane positions of a STATUS read just before it plus one base per cycle since, once with the outputs stopped and once slowed, for 20 us: a store write, 12 REG_READs and STATUS sent once the core is in reset wait in the bridge device, one is waiting as the reset ends and none is read before, the store write is answered IN_RESET until the ext domain is out, then ACK, STATUS shows the pass aborted with its counters at reset values, pass count 0 and both committed counts kept, registers and slots are at reset values, at most the one RESULTS frame cut by the reset is dropped, and the host discards no card word but that frame's, the SDRAM and bridge domains are not reset, then a pass over a rotated chunk on the other buffer matches the model with no result of the lost pass and pass count 1 |
| pll_b_loss | a pass on one buffer and a chunk write in 256-word frames to the other lose PLL B for 20 us 100 words into a frame, first with the outputs stopped, then slowed with the buffers swapped: the frame is answered SDRAM_RESET, frames at the committed count kept queued across the end of the reset are answered IN_RESET until exactly one is taken, then OFFSET, COUNTERS show FROZEN with reason SDRAM_RESET, both counts as expected, the abort flag, the pass count and registers unchanged, the frozen pass stands still for 50 us, then RESUME, the rest of the chunk, the pass report with the flag, a STATUS with the flag and one without it, the pass against the model with every result once, and a pass over the chunk written across the loss |
| pll_c_loss | PLL C loses lock for 5 us with its output stopped while the bridge clock runs on, inside a RESULTS frame during a chunk write: RESET_N falls within 1 us, then as resets.bridge |
| abort_flag_kept | SDRAM_RESET aborts a chunk write: COUNTERS show the flag and leave it, a STATUS shows it and the next one does not; a SOFT_RESET keeps the count; PLL B loss with the outputs stopped aborts a frame and a SOFT_RESET follows before any stop report: the flag shows after it; PLL B loss with the outputs slowed and a SOFT_RESET inside the SDRAM reset: the flag shows; STATUS and SOFT_RESET back to back: the flag may show once more, then is clear; writes restart from the reported count each time, and a pass over the chunk matches the model |
| frozen.sdram, frozen.host_timeout, frozen.bridge | the `frozen_lanes` case, whose pass freezes while the dispatcher clears its diagonal table: SDRAM_RESET at eight times from 60 to 85 us into the pass with STATUS 0 to 6 us after its ACK, HOST_TIMEOUT of 70, 78 and 82 us behind a transmit path so full that the ACK of PASS_START waits, and the bridge clock stopped 70 us into the pass; a second STATUS 35 us after the first must show the same state, stop reason, lane positions and seeds released, then RESUME and the pass against the model |
| rate | one long pass, bases per core cycle and the per-pass overhead |
| protocol | one scenario of tests/cases/protocol per case name, each on its own card with the basic case (protocol models document, section 7) |
| ports.soft_slow, ports.pass_wrap, ports.replay_guard, ports.slot_status, ports.hash_fail | SOFT_RESET with a slow host, the pass count wrap from a preset count, the replay guard, SLOT_STATUS after an overlapping STORE_WRITE, a slot whose hash selects all fail; the port probe of reset_ports.sv runs in every test, and the reset tests above also judge the first cycle after each reset (interface specification, section 1.4) |
| host_faults | `pass_start_open_frame`: RESUME, RESULT_ACK of every result and PASS_START in one burst in DONE: BUSY while the replay frame is open, every frame whole, then the next pass against the model; `abort_flag_soft_reset`, `abort_flag_pll_a_loss`: a chunk write whose payload arrives in an SDRAM reset, then a core reset: the flag shows in COUNTERS and the next STATUS, then clears; `chunk_frame_pll_a_loss`: a frame cut by a PLL A unlock after 16 words reached the SDRAM: the next two frames commit with the flag clear; `soft_reset_pll_a_loss`: a 20 us PLL A unlock inside the core reset of SOFT_RESET, a store write, 12 REG_READs and STATUS sent 1 us into it: at most 8 bridge words read with the core in reset, every command answered after it; `ext_reset_bridge_loss`, `resume_bridge_loss`, `soft_reset_bridge_loss`: RESUME in DONE with 641 results held and EXT_RESET, RESUME or SOFT_RESET behind it, whose ACK comes ahead of the replay frame, the bridge clock stopped once the host has the ACK and before the action: the action is taken after the bridge reset (ext reset, replay pulse, or IDLE with pass count 0); `lost_stop_report`: the STOP_REPORT that shows the abort flag reaches the device and is dropped by a bridge clock loss: the flag still shows, and the STATUS that returns its ticket clears it; `abort_clearing`: 10 rounds of ABORT with 24 RESUME and 24 PASS_START probes queued behind it, a pass started in each: IN_RESET and BUSY end within the limits of interface section 2.7, in core cycles from the ABORT and at the pins from its ACK; `slot_builds_behind_abort`: three passes aborted with every slot rebuilt in a burst behind the ABORT: SLOT_STATUS and the next pass against the model |
| store_rewrite | slot 0 built, the store word it shares with slot 1 written with complemented bases, slot 1 built: slot 0 reads not loaded, a pass with slot 1 alone, then slot 0 built again and a pass with both, each against the model with its extension count and no seed-word fault |
| abort_in_extension | ABORT once lane 0 has passed the first seed of the `newer_diagonal` case and before any result, while that seed walks left across 7,936 bases, then PASS_START on the other buffer over the chunk moved 512 bases down with 32 bases of the homology complemented, so that its left walk stops at query coordinate 3,032: the new pass against the model and no pair of the aborted pass in it |
| long.rate, long.clustered, long.clustered_slow, long.heavy, long.homology | one full-length pass each, outside CI, judged for pairs, rate, overhead and stalls by source |

With `--stall-profile CYCLES` the probe of `stall_probe.sv` prints, for every
window of that many cycles of a running pass, one `stall-profile` line per
lane on core_clk and one `ext-profile` line on ext_clk. A lane line holds the
cycles that each freeze source was above its mark (pending rings, release log,
queue level at its mark, side FIFO at 8), the queue's highest level, the seeds
written and taken, the dispatcher's expansions, suppressions, fires and misses
by cause (no reserved unit, no wait room), the cycles without feed credit,
the wait ring's highest count, the busy units and the blocked issue and HSP
ports. An ext line holds the unit cycles in each unit state, the extensions
started, the blocks fetched and their mean latency in ext cycles. The probe
only reads, so a run with it gives the same pairs and cycles.

A host timeout freezes the pass only when a card word has waited HOST_TIMEOUT
to be taken. Behind a stalled host the card can place about 530 words (its
512-word transmit FIFO, the bridge unit's 4 and the device's 12), and results
that come one at a time take 8 words each, so the freeze needs more than 66
waiting results. The tiled chunk gives 160.

The `frozen_lanes` case holds one random 1,024-base query in five pieces
under one pair of query limits, T = 1 and W = 1, and 80,000 random bases with
an exact 30-base copy of a query segment in every 200. From about 77 us after
PASS_START the front end stands at the queue mark until the dispatcher has
cleared its diagonal table, so a freeze from then on finds lanes that could
still take the words they hold. Behind a stalled host with a 12-word device
buffer the card places 529 words, one more than its transmit FIFO, the bridge
unit and the device hold. The host therefore fills the path with 527 words of
REG_DATA, and the 5-word ACK of PASS_START waits from the start of the pass.
The reports after a bridge clock loss come after the bridge reset and
STABLE_TIME, 2 ms after the freeze, so that run cannot see lanes that move
early in a freeze.

In the `ext_dense` case an extension starts every 22 core cycles on average
and takes 100 to 250 extension cycles, so an ABORT is expected to find several
units busy beside seeds in the queues and words in the lane FIFOs. The units
themselves are not observed at the pins. Results that arrive after the ACK of
ABORT and before that of the accepted PASS_START belong to the aborted pass
and must continue its indices. After ABORT, PASS_START may be answered BUSY
for about 3 us, or until a RESULTS frame open at the ABORT has been read. The
test allows 9.6 us from the ACK of ABORT, which adds the reading of a whole
frame of 260 words and two reads of the device by the host.

Every wait has a time limit. A pass may take 8 times its scan plus 2 cycles
per expanded seed and 100 per extension of the model's run, plus 4 ms, and
a command 3 ms for its answer. Three unanswered commands in a row stop the
test. Each run prints `N passed, N failed` over its test items and exits with
1 on any failure. `summary.sh` adds up a set of runs.

## 3 Targets

| Target | Runs |
|---|---|
| `tb-top-build` | the Verilator build in `build/tbtop/sim` |
| `tb-top-short` | the CI set and the planted faults, `TBTOP_PAR` runs side by side (4 by default) |
| `tb-top-negative` | each planted harness fault must make its run fail with its own message |
| `tb-top-full` | every case with 1,024-word frames, a generated 1-Mbase case and the rate run (`RATE_BASES`, a full 2^27-base chunk by default), outside CI |
| `tb-top-coverage` | the CI set built with `--coverage-line`, line coverage of `rtl/` per file, outside CI |

The planted faults are harness options (`--plant`).

| Fault | Run | Check that must fail |
|---|---|---|
| expected_pair | basic | pair set against the model |
| result_word | basic | pair set against the model |
| duplicate | basic | a pair reported twice |
| drop_result | basic | index order |
| bus_word | basic | card frames and words outside frames |
| error_code | errors | expected error code |
| counter | basic | seeds released in the pass report |
| replay_word | resets.bridge | replayed record equal to the first |
| stale_result | abort_restart | no result of the aborted pass in the new one |
| late_start | abort_restart | PASS_START taken within the limit after ABORT |
| abort_state | abort_restart | stop report after ABORT |
| pass_count | abort_restart | pass count after the new pass |
| skip_wait | resets.bridge_cmd | STATUS sent before RESET_N rises is lost, so FROZEN is not reported |
| early_answer | resets.bridge_cmd | a command lost in the reset is never answered wrongly |
| no_lock_loss | pll_a_loss | the core and ext resets are seen when PLL A loses lock |
| late_commands | pll_a_loss | a command is waiting in the device as the core reset ends |
| core_report | pll_a_loss | stop report after the PLL A loss |
| stray_word | pll_a_loss | no card word outside a frame beyond those of the one frame cut by the reset |
| frame_answer | pll_b_loss | answer to the chunk-write frame in progress at the PLL B loss |
| burst_order | pll_b_loss | no IN_RESET answer after the first frame taken |
| freeze_state | pll_b_loss | pass frozen with reason SDRAM_RESET |
| flag_lost | abort_flag_kept | abort flag shown after a SOFT_RESET with the flag unseen |
| flag_kept | abort_flag_kept | abort flag cleared by the STATUS that returned its ticket |
| short_in_reset | host_faults, abort_clearing | end of IN_RESET after ABORT against its limit |
| short_busy | host_faults, abort_clearing | end of BUSY after ABORT against its limit |
| offer_missing | resets.soft | a port offered a transfer in the first cycle after the reset |
| first_cycle_taken | resets.soft | no transfer taken in that cycle where the port's hold refuses it |
| hold_refused | pll_a_loss | a FIFO write end takes the transfer offered in the first cycle after its own hold |
| late_loss | pll_a_loss | the PLL A loss falls in mid-pass |
| sweep_miss | protocol `sdram_reset_confirm_in_flight` | every phase of the offset-0 restart met by a loss |
| lane_moved | frozen.host_timeout | two stop reports of one freeze agree |

The stale result is the last record of the aborted pass, taken as the first of
the new one. The wrong answer of `early_answer` is an IN_RESET error injected
for the STATUS sent right after the ACK of BRIDGE_RESET. With `no_lock_loss`
the bench drops the request to the PLL, and with `late_commands` the commands
of `pll_a_loss` are sent after the core reset has ended. `flag_lost` clears
the flag in the stop report read after the SOFT_RESET, `stray_word` hands the
host one zero word as the core reset begins, `short_in_reset` and
`short_busy` halve the limits of the clearing after ABORT, and the other
faults of the PLL and flag runs alter one expected value. `offer_missing`
drops every offer seen in the first cycle after a reset, `first_cycle_taken`
counts each such offer as taken, `hold_refused` counts each offer to a FIFO
write end after its hold as refused, `late_loss` waits for the pass report
before PLL A loses lock, `sweep_miss` steps the SDRAM reset sweep by
40 ns, and `lane_moved` moves lane 0 of the second stop report one base on.

With refresh tracked on 256 rows, the SDRAM model leaves 80 us of refresh
slack per row. A PLL B loss of 20 us, with 2 us to lock again, stays inside
it, so no chunk data may be lost. A longer unlock can lose data, which the
card cannot detect (specification, section 9.3).
