<!-- ======================================================================== -->
<!-- host_faults.md    Three host-protocol faults, their tests and fixes     -->
<!-- ======================================================================== -->
# Host-protocol faults across open frames and core resets

## 1 Faults and fixes

Three faults of the host unit were found by reading `alz_host` and
`alz_sdram` against the interface specification. Each was first shown by a
new top-level test in `tb/top/host_fault_tests.cpp`, run on a copy of the RTL
before the fix, and then fixed in `rtl/host/alz_host.sv` alone.

**PASS_START cut a RESULTS frame.** In DONE, after RESUME, the host may
acknowledge every result while the replay frame is being sent (collision rule
4). A PASS_START behind that RESULT_ACK passed its checks, because it looked
only at the results held. The start clears the formatter, which dropped the
open frame, while the transmit arbitration kept the frame's owner and joined
the next pass's first RESULTS frame onto it. The host then saw a frame with a
bad check and words outside any frame, and results of the new pass were lost.
PASS_START is now answered BUSY while a RESULTS frame of the formatter is open
(owner OWN_RESULT or result_valid). A filler frame after a core reset does not
count, because it no longer depends on the formatter.

**A core reset lost the parser's abort flag.** When an SDRAM reset cuts a
chunk write before its first word reaches the SDRAM unit, only the parser
sees the abort (`chunk_aborted`). That flag was cleared by the host unit's
reset, so a SOFT_RESET or a PLL A unlock lost it before any STOP_REPORT had
shown it. The flag now has no reset, like the SDRAM unit's half, and starts
at 0 from configuration. It is set and cleared exactly as before.

**A PLL A unlock inside a chunk-write frame poisoned the next frame.** The
SDRAM unit counts the words of the open frame in `frame_words`, which only
power-on, an SDRAM reset or a mark clears. A core reset drops the rest of the
frame but sent no mark, so the next frame at a nonzero offset failed its
commit, was answered SDRAM_RESET and set the abort flag with no SDRAM reset
having happened. After every reset the parser now waits 32 cycles, so that
the commit status samples taken as the reset ends have passed, and then sends
one silent discard mark and waits for its answer before it takes a word. The
discard clears `frame_words` and `frame_open` in the SDRAM unit and commits
nothing. `alz_sdram` was not changed.

## 2 Tests

Three runs were added to the short set. The wall times are single runs of
`build/hostbugs/tbtop/sim/tb_top` (seed 1) with the machine loaded by other
runs.

| Run | Test and case | Wall time |
|---|---|---|
| `host_open_frame` | `host_faults`, `pass_start_open_frame`: a pass on `dense_results` to DONE with 641 results held, then RESUME, RESULT_ACK 641 and PASS_START sent in one burst | 21.4 s |
| `host_abort_flag` | `host_faults`, `abort_flag_soft_reset` and `abort_flag_pll_a_loss`: a chunk write admitted at offset 16, PLL B unlocked before its payload is sent, then a SOFT_RESET or a 20 us PLL A unlock, then COUNTERS word 8 and two STATUS | 7.2 s and 7.0 s |
| `host_chunk_cut` | `host_faults`, `chunk_frame_pll_a_loss`: a 64-word frame at offset 16 cut by a 20 us PLL A unlock once 16 of its words are in the SDRAM, then the frame again and one more behind it | 7.0 s |

The tests expect what the interface specification states after this change:
BUSY for the PASS_START with the frame open, every card frame whole, the abort
flag shown by the first STOP_REPORT after the core reset and cleared by it,
and both frames after the PLL A unlock committed with the flag clear.

## 3 Results

The present RTL was copied to `build/hostbugs/orig/rtl` and built with
`make -f tb/top/Makefile tb-top-build TBTOP_RTLDIR=build/hostbugs/orig/rtl
TBTOP_BUILD=build/hostbugs/orig/tbtop`. The fixed RTL is the working tree on
top of a54d2e8. Both ran `tb_top --test host_faults --case NAME --cases
tests/cases`, seed 1.

| Test | RTL of a54d2e8 | Fixed RTL |
|---|---|---|
| `pass_start_open_frame` | fail, 638 checks: PASS_START answered ACK, 1 frame with a bad check, 6 words outside frames, 109 of 641 pairs missing in the next pass | pass, PASS_START answered BUSY, next pass equal to the model |
| `abort_flag_soft_reset` | fail, 2 checks: flag clear after the core reset | pass, flag set once, then clear |
| `abort_flag_pll_a_loss` | fail, 2 checks: flag clear after the core reset | pass, flag set once, then clear |
| `chunk_frame_pll_a_loss` | fail, 3 checks: frame at 16 answered SDRAM_RESET, the one at 80 OFFSET, count 16, flag set | pass, count 144, flag clear |

Lines from the runs on the RTL of a54d2e8:

    PASS_START with the replay frame open answered with ACK code 0, expected ERROR code 3
    1 card frames with a bad check after PASS_START
    pass after the replay: 641 pairs expected, 532 reported, 109 missing, 0 extra
    after the SOFT_RESET: COUNTERS word 8 reads 00000000, abort flag expected set
    CHUNK_WRITE A at 16 after the PLL A loss answered with ERROR code 7
    after the frames: committed count 16, abort flag 1, word 16 44540000, expected 144, clear and 44540000

The unit testbench `tb_host` gained a test of the other two faults ("core
reset in chunk writes"), in which the SDRAM stub keeps its word count across a
host reset as `alz_sdram` does. On the RTL of a54d2e8 it failed 4 checks:

    FAIL [core reset in chunk writes] line 1940: abort flag in COUNTERS after SOFT_RESET
    FAIL [core reset in chunk writes] line 683: frame at the committed count after the core reset: opcode 0xE0 arg 7, expected ACK 3002

`make tb-host BUILD=build/hostbugs` passed on the fixed RTL (lint, synthesis,
tb_bridge, tb_host with 9,144 checks and 0 failures, tb_replay,
tb_scenarios and the flipped bus bit caught by both testbenches). Its reset wait bound test
failed once on the fix, with PASS_START matched to the ACK of the EXT_RESET
sent 256 commands earlier under the same SEQ. That ACK was never taken from
the testbench's response queue, and the count of RESULT_ACK commands between
them depends on timing. The testbench now drops a queued response whose SEQ a
new command reuses. `make -f tb/host/Makefile host-planted
BUILD=build/hostbugs` caught all 5 planted faults.

`make -f tb/top/Makefile tb-top-short BUILD=build/hostbugs TBTOP_PAR=2` on the
fixed tree passed 47 of 47 tests in 33 runs, none listed in
`known_misses.txt`, and caught all 22 planted harness faults. The binary was
built beforehand, and the runs took 12 min 53 s of wall time.

`alz_host` was synthesized out of context with the project's settings
(`synth_ecp5 -nowidelut` split at `map_gates`, adders and comparators of up to
12 bits as LUTs) and routed with `nextpnr-ecp5 --85k --package CABGA554
--speed 8 --out-of-context --placer static --freq 133 --seed S`, two seeds
side by side, on the RTL of a54d2e8 and on the fixed RTL. The figures are the
last `Max frequency` line of each log.

| alz_host | LUT4 | CCU2C | TRELLIS_FF | TRELLIS_COMB | Seed 1 | Seed 2 |
|---|---|---|---|---|---|---|
| RTL of a54d2e8 | 3,230 | 403 | 1,853 | 4,268 | 149.57 MHz | 122.94 MHz |
| Fixed RTL | 3,264 | 403 | 1,854 | 4,302 | 145.75 MHz | 142.37 MHz |

The fixed RTL meets 133 MHz on both seeds. Its limiting path on seed 1 runs
from the registered `bridge_down` through the parser's next state into the
enable of `len_zero` (6.86 ns, 5.21 ns of it routing), and on seed 2 it is the
known read-part decode behind `read_address` (7.02 ns). Neither runs through
the new logic. The miss of the old RTL on seed 2 shows the spread between
seeds rather than an effect of the change.

## 4 Not checked

The unit testbench has no test of the PASS_START fault, because its
formatter stub does not model the clear at a start. The settle wait and discard mark delay the first command after every core reset
by about 0.5 us, which was not measured at top level. The wait of 32 cycles
relies on `alz_core` sampling the commit status within a few cycles of the
end of the core reset, and would have to follow a change there. A frame cut
by a core reset in the cycle in which its commit mark is applied in the SDRAM
unit was not simulated.

## 5 PLL A unlock in SOFT_RESET, actions after an ACK, the abort flag

Three more faults of the host unit were each shown by a new top-level test
in `tb/top/host_fault_tests.cpp` on the RTL of 92dd43a, then fixed. The
clearing after ABORT and the loader's writes behind it were stated in the
interface specification, sections 2.8 and 1.4, with a test each.

**A PLL A unlock inside SOFT_RESET left the link unreset.** link_keep keeps
both bridge FIFOs and the transmit arbitration out of the core reset of a
SOFT_RESET, and only the end of a core reset cleared it, so a PLL A unlock in
that reset let the receive FIFO take every word the host sent. alz_clocks now
gives alz_host `core_lock_rst`, a reset of power-on and PLL A unlock alone,
which clears link_keep asynchronously, so link_reset follows the core reset
as after any other PLL A unlock.

**A bridge reset in the wait after an ACK cancelled the action.** The
responder set `t_dropped` on any bridge reset until the action was taken, so
RESUME, SOFT_RESET and EXT_RESET whose ACK the host already held were not
carried out when the bridge went down while a RESULTS frame kept the
responder waiting. The action is now taken once the transmit FIFO holds the
last word of the ACK. For BRIDGE_RESET a bridge reset in its 1 ms wait stands
for the reset asked for, as before.

**A lost stop report cleared the abort flag.** The flag was cleared once the
transmit FIFO had taken the last word of a STOP_REPORT that showed it, so a
report dropped by the bridge device at RESET_N cleared it unseen. Word 8 now
carries an abort ticket (bits 15:8), which every new abort advances, and only
a STATUS whose ARG is `0xA5C1 << 16` plus the current ticket clears the flag.
The harness host and `tb_host` return the ticket with their next STATUS, so
the existing flag tests keep their sequence.

The tests were run with `tb_top --test host_faults --case NAME --cases
tests/cases`, seed 1, from a build of the RTL of 92dd43a
(`TBTOP_RTLDIR=build/orig/rtl`) and of the fixed tree of c719ac5.

| Test | RTL of 92dd43a | Fixed RTL |
|---|---|---|
| `soft_reset_pll_a_loss` | fail, 100 bridge words read with the core in reset | pass, 8 words, every command answered after the reset |
| `ext_reset_bridge_loss` | fail, ACK received, no ext reset after the bridge reset | pass, one ext reset after it |
| `resume_bridge_loss` | fail, ACK received, no replay pulse | pass, one replay pulse |
| `soft_reset_bridge_loss` | fail, DONE with pass count 1 and 641 held | pass, IDLE with pass count 0 |
| `lost_stop_report` | fail, flag clear after the lost report | pass, flag set with ticket 1, clear after the ticket |

Lines from the runs on the RTL of 92dd43a:

    100 bridge words read with the core in reset after a PLL A loss inside SOFT_RESET, more than the 8 of the bridge's receive buffer
    EXT_RESET whose ACK the host received was not carried out after the bridge reset (0 actions)
    RESUME whose ACK the host received was not carried out after the bridge reset (0 actions)
    SOFT_RESET whose ACK the host received was not carried out after the bridge reset (0 actions)
    after the lost stop report: abort flag 0, committed count 16, expected set and 16

In each of the three bridge tests RESUME in DONE with 641 results held starts
a replay frame of 64 records, and the command queued behind RESUME is
answered ahead of it, so its action waits for that frame. Every run, old and
fixed, printed `ACK received, bridge clock stopped, bridge reset 0.11 to
0.16 us later, action not yet taken`, and the test fails if the action is
taken first, so the wait is shown to be reached. A RESUME leaves no trace at
the pins once the bridge has reset, because a frozen pass freezes again at
once and the replay is dropped with the bridge, so its test reads the host
unit's replay pulse. The ext reset is read from the domain reset, as in the
other reset tests.

`abort_clearing` times 10 rounds, each an ABORT with 24 RESUME probes and an
ABORT with 24 PASS_START probes queued behind it, one of which starts a pass
of 16,384 bases without slots. Times are core cycles from the host unit's
ABORT pulse, and pin times from the ACK header of ABORT on the bridge bus.

    clearing over 10 rounds: IN_RESET ends 274 to 276 and BUSY 278 to 282 core cycles after ABORT; last IN_RESET answer 1.91 to 2.51 us, last BUSY answer 1.76 to 2.65 us after the ACK of ABORT on the bus; 10 passes started

The limits of section 2.8 (280 and 290 cycles, 3.0 us at the pins) are
checked on every round. The planted faults `short_in_reset` and `short_busy`
halve them and are caught ("RESUME answered IN_RESET 2.51 us after the ACK of
ABORT, limit 1.50 us", "PASS_START answered BUSY 2.42 us after the ACK of
ABORT, limit 1.50 us"). `slot_builds_behind_abort` aborts three passes of
`dense_results`, each with 24 SLOT_LOADs queued behind the ABORT, all taken
without IN_RESET, and then matches SLOT_STATUS and a pass against the model.

`make -f tb/top/Makefile tb-top-short BUILD=build TBTOP_PAR=3 TBTOP_JOBS=2`
on the fixed tree of c719ac5, with other work on the machine, passed 54 of 54
tests in 39 runs, none listed in `known_misses.txt`, and caught all 25
planted harness faults, in 16 min 50 s of wall time with the binary built
beforehand. The existing flag tests (`abort_flag`, `pll_b_loss`,
`host_abort_flag`, `proto_sdram`) pass with the host returning the ticket.
The new runs took, in that run:

| Run | Wall time |
|---|---|
| `host_soft_pll` | 11.7 s |
| `host_post_ext` (two cases) | 117.3 s |
| `host_post_soft` | 59.3 s |
| `host_lost_report` | 34.2 s |
| `host_clearing` | 13.6 s |
| `host_slot_abort` | 85.4 s |

The longest run of the set is still `dr8` (450.7 s), so the new runs,
about 320 s in all, lengthen the set by their share of the parallel slots.
The same command on the tree of 23a6cfa, after the documents and a
whitespace change in `alz_clocks`, rebuilt the binary and again passed 54 of
54 tests in 39 runs and caught all 25 planted faults, in 26 min 18 s on a
more loaded machine (`dr8` 554.6 s).

`make tb-host BUILD=build` passed (lint, synthesis, tb_bridge, tb_host with
9,156 checks and 0 failures, tb_replay, tb_scenarios and the flipped bus bit
caught by both testbenches). Its abort flag checks now return the ticket, and
a STATUS with a wrong ticket must leave the flag set. `make -f
tb/host/Makefile host-planted` caught all 5 planted faults.

`alz_host` was synthesized and routed out of context with `make -f
tb/host/Makefile ooc` (plain `synth_ecp5`, `nextpnr-ecp5 --85k --package
CABGA554 --speed 8 --out-of-context --freq 133`, seeds 1 and 2), once with
`RTL=build/orig/rtl` and once on the fixed tree. The figures are the last
`Max frequency` line of each log.

| alz_host | LUT4 | CCU2C | TRELLIS_FF | Seed 1 | Seed 2 |
|---|---|---|---|---|---|
| RTL of 92dd43a | 3,212 | 449 | 1,887 | 158.23 MHz | 154.23 MHz |
| Fixed RTL | 3,245 | 453 | 1,889 | 157.88 MHz | 153.87 MHz |

The ticket compare and counter add 33 LUT4. The limiting path on seed 2 of
the fixed RTL is the known read-part decode behind `read_address`.

Not checked: the clearing with results in flight, since the timed passes
have no slots, and so the BUSY that a RESULTS frame open at the ABORT adds;
a PLL B unlock during the clearing; whether the first SLOT_LOAD behind an
ABORT was taken by the loader before or after the ext reset started, which
the pins do not show. The Murphi host-link model has no SOFT_RESET,
EXT_RESET or flag clear and takes the action of RESUME before its reply, so
it checks neither rule, and it was not changed.
