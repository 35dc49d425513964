<!-- ======================================================================== -->
<!-- structure_review_checks.md    Grade-7 review cases on the present RTL -->
<!-- ======================================================================== -->
# Grade-7 review cases run on the present RTL

## 1 Cases and outcome

A review of the grade-7 structure, given the plan alone, reported faults in
the diagonal table, the lane freeze after an SDRAM reset, store rewrites,
ABORT and the read capture (`doc/design_review.rst`, section 10). Each was
worked against the specification and the RTL of this tree, whose RTL is that
of main at 92dd43a. None of them is in the present design, so no RTL changed.
Three cases had no close test, and top-level runs were added for them:
`newer_diagonal` (the `basic` test on a new case), `store_rewrite` and
`abort_extension` (`tb/top/rewrite_abort_tests.cpp`). Their cases come from
`tests/cases/table_cases.sh`.

A long walk on diagonal d and seeds on d + 9,216 meet in one table entry.
The in-flight table compares the index and the tag, so a seed of
d + 9,216 is extended while d still runs, and the completion of d skips its
table write because the newer diagonal has written the entry. In
`newer_diagonal` the first seed on diagonal 1,000 walks left across 7,936
bases and the pass ends 1,700 cycles after the scan, when that walk ends.

After an SDRAM reset a lane uses up only the word it holds and then stalls
with the other lane, because its position moves only on a base taken from a
held word (`alz_lane.sv`, `starving` and `take`). No dry mark exists. The
planted copy below restarts each lane one word past its next base after
RESUME, and both SDRAM reset runs then fail, so those runs see lost bases.

ABORT is guarded three times: the ext reset of the units and their FIFOs,
the epoch that the dispatcher's hold restarts and that each unit checks on
its reports, and the dispatcher's own check that a report belongs to a busy
unit whose issue has left. A copy without the ext reset, and one without the
reset and the epoch restart, both still pass `abort_extension`. Only a copy
without all three reports a stale pair.

## 2 Runs

The top-level runs were made with `build/tbtop/sim/tb_top --test TEST --case
CASE --cases tests/cases`, built by `make -f tb/top/Makefile tb-top-build`
(Verilator 5.046), and each planted copy with the same target and
`TBTOP_RTLDIR` set to a copy of `rtl/` with one change.

| Finding | Run | Present RTL | Planted change | Planted copy |
|---|---|---|---|---|
| S-1 | `newer_diagonal` | pass, 2 pairs, 4 extensions | in-flight compare on d mod 9,216 only | fail, pair on 10,216 lost |
| S-1 | tb/dispatch `dispatch-scenarios` | 6 of 6 pass, 105 timing variants | none | |
| S-2 | `resets.sdram`, `pll_b_loss` | pass (section 3) | restart one word past each lane's next base | fail, pass never ends |
| S-3b | `store_rewrite` | pass | store write does not clear a slot's loaded flag | fail, 3 checks |
| S-4 | `abort_extension` | pass | no ext reset on ABORT | pass |
| S-4 | `abort_extension` | | and epoch kept across the hold | pass |
| S-4 | `abort_extension` | | and every report taken | fail, 1 extra pair |

The planted copy of S-1 ended with these lines:

    pass report: state 3 reason 0 lanes 18542/20480 held 1 sent 1 ack 0 ... ext 2 dropped 982 reported 1
    FAIL [basic/newer_diagonal] tests.cpp:260: extensions issued 2, model 4
    FAIL [basic/newer_diagonal] host.cpp:691: newer_diagonal: 2 pairs expected, 1 reported, 1 missing, 0 extra
      missing  lane 1 ds 18152 qs 7936 length 256 score 256

The planted copy of S-3b left slot 0 loaded on its old table, whose seeds
over the rewritten word failed their seed-word check:

    store word 8 rewritten between the loads: SLOT_STATUS 01000021 01000001
    FAIL ...: pass with slot 1 alone: 28 extensions issued, model 1, fault flag 1
      extra    lane 0 ds 2000 qs 0 length 128 score 128

On the present RTL the ABORT of `abort_extension` met both lanes'
extensions issued and none reported:

    before ABORT: state 1 reason 0 lanes 9303/11246 held 0 sent 0 ... ext 2 dropped 181 reported 0
    PASS_START on buffer 1 answered ACK after 2 BUSY answers, 3.9 us after ABORT

With all three guards removed a completion of the aborted pass was taken for
a seed of the new one:

    FAIL ...: newer_diagonal moved down by 512 and cut: 2 pairs expected, 3 reported, 0 missing, 1 extra
      extra    lane 0 ds 8448 qs 7448 length 744 score 744

With the SDRAM restart planted, `resets.sdram` timed out after 4,747 us
waiting for the pass report, with the lanes standing at 8,986 and 16,368 of
9,002 and 16,384 and 6 seed-word faults, and `pll_b_loss` timed out after
6,791 us.

## 3 Short set

The short set with the three new runs passed on this tree with `make -f
tb/top/Makefile tb-top-short TBTOP_PAR=2` in 21 min 39 s, and nothing was
added to `tb/top/known_misses.txt`:

    50 passed, 0 failed
    runs: 0 failed as listed in known_misses.txt, 0 not as listed
    23 passed, 0 failed

In it the SDRAM reset runs froze their passes in mid-scan and finished them
after RESUME with every lane at its last base and the model's counters:

    after SDRAM_RESET: state 2 reason 4 lanes 6240/13622 held 7 sent 0 ...
    pass report: state 3 reason 0 lanes 9002/16384 held 0 sent 7 ... seeds 325/433 ext 12 dropped 746 reported 7
    outputs stopped, after the PLL B loss: state 2 reason 4 lanes 2826/34784 ...
    pass report: state 3 reason 0 lanes 33578/65536 ... seeds 1512/1512 ext 44 dropped 2980 reported 28

## 4 Pad registers of one I/O cell (S-7)

The Trellis database installed with the tools gives each I/O logic site
(IOLOGICA to IOLOGICD of the PICR tiles that hold J24 and H25) one clock
input wire (`JCLKA_IOLOGIC` from `W1_JCLK0`) and two clock selects, CLKIMUX
for the input register and CLKOMUX for the output register, each with the
values 0, CLK and INV (`tiledata/PICR0/bits.db`). nextpnr-ecp5 0.11.1 holds
the message `IOLOGIC '%s' has conflicting clocks '%s' and '%s'`, which
`runs/io_timing.md` section 1 records for a capture-clock input register
beside an sdram_clk output register.

A test design of the two pins J24 and H25 was packed with `synth_ecp5
-nowidelut` and `nextpnr-ecp5 --85k --package CABGA554 --speed 8
--lpf-allow-unconstrained` (only the two DQ pins were constrained). Each
pin has an output register on the rising edge of one clock and an input
register, both with `syn_useioff`. With the input register on the falling
edge of the same clock both packed into the I/O cell:

    Info:              IOLOGIC:       2/    224     0%
    enum: IOLOGICB.CLKOMUX CLK
    enum: IOLOGICB.CLKIMUX INV

With the input register on a second clock the packer stopped:

    ERROR: IOLOGIC 'dq[1]$tr_io$IOL' has conflicting clocks 'clk_p$TRELLIS_IO_IN' and 'clk_q$TRELLIS_IO_IN'

An I/O cell therefore takes one clock, as the interface specification states,
and the pad capture on the capture clock cannot be built. A capture on the
falling edge of sdram_clk can share the cell with the DQ output register.
Its timing on grade 7 was not budgeted.

## 5 Not checked

The long walk of `newer_diagonal` is not observed inside the dispatcher, and
its length is inferred from the pass end. The S-2 cases were not run with an
SDRAM reset inside the last words of a lane. The falling-edge capture was
packed only, never routed or timed.
