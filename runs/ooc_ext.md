<!-- ======================================================================== -->
<!-- ooc_ext.md    Out-of-context timing of the X-drop extension unit          -->
<!-- ======================================================================== -->
# Out-of-context timing: alz_xdrop_unit

## 1 Runs

The unit was synthesized alone with `yosys read_slang` and `synth_ecp5`, then
placed and routed with `nextpnr-ecp5 --85k --package CABGA554 --out-of-context
--freq 100` on seeds 1 and 2, on speed grade 8 (the release 1.0 target, 75 MHz
plus one third) and on speed grade 7 (the release 2.0 target). The commands are
the `ooc` target of `tb/ext/Makefile`. The unit includes its query copy, and
the block buffer that it shares with its neighbour is outside it.

The final results are listed below.

| Grade | Seed | Fmax (MHz) | Result at 100 MHz |
|-------|------|-----------:|-------------------|
| 8     | 1    | 158.23     | pass              |
| 8     | 2    | 154.63     | pass              |
| 7     | 1    | 128.06     | pass              |
| 7     | 2    | 131.93     | pass              |

Utilization of one unit (grade 8, seed 1):

| Resource     | Used  |
|--------------|------:|
| TRELLIS_COMB | 1,532 |
| TRELLIS_FF   | 668   |
| DP16KD       | 1     |

    Info: Max frequency for clock 'clk': 158.23 MHz (PASS at 100.00 MHz)
    Info: Max frequency for clock 'clk': 128.06 MHz (PASS at 100.00 MHz)

## 2 Critical paths

On grade 8 the worst path runs from the side flag or a ring arrival count
through the block-readable compare to the clock enable of the read word
counter (2.1 ns logic, 4.2 ns routing). On grade 7 it runs from the read word
counter through the fetch look-ahead compare to the clock enable of the fetch
block register (2.9 ns logic, 4.9 ns routing). The drop loop is not among the
worst paths on either grade, because both steps of a cycle are computed from
the drop at the start of the cycle with one carry chain.

## 3 Cause and fix

The first run failed on grade 7. The pair count was decoded each cycle from
the 14-bit remaining count, and the decode drove the take decision, a 5-bit add
in the base window and the enables of both 32-bit window registers.

    Info: Max frequency for clock 'clk': 112.94 MHz (PASS at 100.00 MHz)
    ERROR: Max frequency for clock 'clk': 92.80 MHz (FAIL at 100.00 MHz)

The pair count for the next cycle is now registered, computed in advance for
both possible takes, and the window pop is decoded from the index without the
add. The limit arithmetic of each seed (spans, minimums, block counts) moved
out of the units into one shared preparation stage in the array, which took
the unit from 1,854 to 1,530 LUT cells. The window multiplexers were rewritten
as an explicit tree, and the window loads as separate load and shift enables.

| Run                         | Grade 8, seed 1 | Grade 7, seed 1 | TRELLIS_COMB |
|-----------------------------|----------------:|----------------:|-------------:|
| first                       | 112.94 MHz      | 92.80 MHz       | 1,854        |
| registered pair count       | 162.15 MHz      | 131.79 MHz      | 1,530        |
| final                       | 158.23 MHz      | 128.06 MHz      | 1,532        |

## 4 Not met or not checked

The unit places at 1,532 LUT cells and the whole array synthesizes to about
21,200 (below), against the requirements' estimate of 16,000 for the extension
units. About 300 cells per
unit are the two 16-to-1 base multiplexers of each base window, which yosys
maps at about 20 LUT4 per output bit. The estimate is not met and is listed.

The full array synthesized (`synth_ecp5 -top alz_ext_array`, not placed) to
15,581 LUT4, 2,807 CCU2C, 11,147 flip-flops and 24 DP16KD (16 query copies and
8 shared block buffers), about 21,200 LUT cells. An earlier array synthesis
inferred one MULT18X18D for 11R, which is now built from shifts.

Only the unit was placed and routed. The full array (16 units, 8 shared block
buffers, the seed preparation stage and the two arbiters) was synthesized but
not placed, and paths that cross into the shared block buffer were not timed
in this run.

## 5 Array alone

The whole array (16 units, 8 shared block buffers, the seed preparation stage
and both arbiters) was synthesized with `synth_ecp5 -nowidelut` and placed and
routed with `nextpnr-ecp5 --out-of-context --freq 100 --placer static` on
seeds 1 and 2. The commands are the `ooc-array` target of `tb/ext/Makefile`,
run as `make -C tb/ext ooc-array BUILD=build/extarray/<run>` for grade 8 and
with `GRADE=7` added for grade 7.

The array first failed at its own 75 MHz clock on grade 8 (run `base`, the
committed RTL before this change):

    ERROR: Max frequency for clock 'clk': 72.96 MHz (FAIL at 100.00 MHz)
    ERROR: Max frequency for clock 'clk': 79.48 MHz (FAIL at 100.00 MHz)

The final results (run `r3`) are listed below.

| Grade | Seed | Fmax before (MHz) | Fmax after (MHz) | Result at 100 MHz |
|-------|------|------------------:|-----------------:|-------------------|
| 8     | 1    | 72.96             | 110.28           | pass              |
| 8     | 2    | 79.48             | 114.67           | pass              |
| 7     | 1    | not run           | 94.21            | fail              |
| 7     | 2    | not run           | 102.93           | pass              |

Utilization of the array (grade 8, seed 1) is given below.

| Resource     | Before | After  |
|--------------|-------:|-------:|
| LUT4         | 14,557 | 13,669 |
| CCU2C        | 2,811  | 2,981  |
| TRELLIS_COMB | 22,201 | 21,841 |
| TRELLIS_FF   | 11,147 | 11,989 |
| DP16KD       | 24     | 24     |

## 6 Array causes and fixes

Both worst paths of the first run started at the shared constants register of
the array, which drives all 16 units, ran through a drop-loop compare and the
best-end move decision, and ended at the synchronous reset (LSR) of the unit's
report register. Yosys had decoded that reset and the register's enable from
the move, so the whole report update sat behind the compare chains.

    clk-to-q  0.40  0.40 Source constants_TRELLIS_FF_Q_1.Q
     routing  1.40  1.79 Net constants[29] (28,68) -> (28,56)
     ...
     routing  1.06 13.42 Net g_unit[7].unit.report_TRELLIS_FF_Q_2_LSR (39,45) -> (40,60)
       setup  0.29 13.71 Source g_unit[7].unit.report_TRELLIS_FF_Q_9.LSR
    2.84 ns logic, 10.86 ns routing

A progress report is now written one cycle after the best end moves, from a
registered flag and the best-end register, so the report enables decode only
flip-flops. Each unit also keeps its own copy of the pass constants, loaded
when it takes a seed. A plain registered copy in every unit is merged back
into one register by synthesis (checked on a two-instance example, with and
without a keep attribute), and the seed load gives every copy its own enable.
This run (`r1`) moved the worst paths into the arbiters without raising Fmax.

    ERROR: Max frequency for clock 'clk': 78.00 MHz (FAIL at 100.00 MHz)
    ERROR: Max frequency for clock 'clk': 75.80 MHz (FAIL at 100.00 MHz)

Both arbiters chose a unit from all 16 requests in one cycle, from the index
of the last grant, then selected the unit's fields with a 16-way index mux and
returned the grant to the unit's counters in the same cycle. The fetch path
ran from a unit's request flag through the choice into another unit's
fetch-order register, the report path from a unit's report flag through the
epoch compare and the choice into the output report register. Each arbiter now
registers a one-hot grant, checks it against the live request when it is used,
and selects the fields with an AND-OR tree. The next choice is the lowest
request above the last grant, found with one 32-bit carry chain, and a grant
that is used is left out of the next choice. Run `r2` reached 109.63 and
100.77 MHz.

The last path of seed 2 in `r2` ran from the side flag through the ring select
ahead of the block-readable compare to the block buffer read. Both rings are
now compared and the side select follows the carry chains (run `r3`).

The remaining worst paths of `r3` stay inside one unit, and routing is about
four fifths of each:

| Seed | Path                                                       | Logic   | Routing |
|------|------------------------------------------------------------|--------:|--------:|
| 1    | side done flag, take decision, data window load enable     | 1.48 ns | 7.59 ns |
| 2    | read word counter, block-readable compare, its own reset   | 2.20 ns | 6.52 ns |

## 7 Behaviour kept and changed

The drop loop is unchanged. Every completion stays bit-identical with the
reference model: `make -C tb/ext all BUILD=build/extarray` passes on all eight
seeds of 1,500 extensions, and its corrupted self-test fails as required.
A fetch waits one more cycle for its grant, and a unit can send at most one
report every second cycle, so a best end that is overtaken while it waits is
sent only as the later end. With resets and holds off (`+noresets
+noholds`, 1,500 extensions) the bench gave these counts.

| Seed | Cycles before | Cycles after | Progress reports before | Progress reports after |
|------|--------------:|-------------:|------------------------:|-----------------------:|
| 1    | 138,547       | 138,665      | 74,115                  | 58,049                 |
| 2    | 120,643       | 120,577      | 50,177                  | 37,655                 |
| 3    | 131,306       | 130,738      | 66,335                  | 51,442                 |
| 4    | 103,719       | 103,595      | 21,679                  | 14,813                 |

The unit alone was placed again with the `ooc` target (run `unit`). It gave
150.15 and 144.57 MHz on grade 8 and 128.93 and 130.55 MHz on grade 7, at
1,316 TRELLIS_COMB and 732 flip-flops. Its worst path is now the drop loop
itself, from the drop through the stop compares to the side done flag.

## 8 Array not met or not checked

Grade 7 does not reach 100 MHz on seed 1 (94.21 MHz), though it clears the
75 MHz clock. Its worst path is the seed 1 path of grade 8, with a 3.72 ns
route from the side done flag to the take decision.

The local constant copies are 816 of the 842 added flip-flops. The array is still about 1,365
TRELLIS_COMB per unit against the requirements' estimate of 1,000. With
`-nowidelut` one unit synthesizes to 777 LUT4 and 178 CCU2C, of which the two
base streams take 102 LUT4 each. These reductions were found but not made:

- The running score uses two 18-bit adders, one per possible step count, with
  a select after them. One adder with the gain selected ahead of it saves 9
  CCU2C per unit, but puts the stop compare ahead of the adder in the loop.
- The two 20-bit fetch block adders (right block plus offset, left block minus
  offset) could share one adder, for about 10 CCU2C per unit, at the cost of a
  20-bit input select.
- The coordinate keeps separate 13-bit +1, +2 and -1 paths, which could share
  one adder with a selected step.

Paths into alz_core (the issue, report, fetch and copy ports) and the
whole-design placement were not timed here, and the top-level testbench was not
run.

## 9 Array on grade 7

### 9.1 Runs

The array was synthesized with the commands of the `ooc-array` target and
placed with the same nextpnr command plus `--threads 1`, on seeds 1, 2 and 3
of both grades. Runs are named by their netlist:

| Run    | Extension RTL                                                   |
|--------|-----------------------------------------------------------------|
| `base` | commit 92dd43a, which holds the extension RTL of e6e7738        |
| `r1`   | best end loaded a cycle after the move                          |
| `r2`   | `r1`, registered buffer address, seed preparation enables       |
| `r3`   | `r2`, request limits as registers, parallel stop compares       |
| `r4`   | `r3`, left request limit as a register of its own               |

The grade-7 figures of section 5 (94.21 and 102.93 MHz) belong to run `r3`
of that section, two changes back. On `base` grade 7 already passed on all
three seeds, with little margin:

    Info: Max frequency for clock 'clk': 101.55 MHz (PASS at 100.00 MHz)
    Info: Max frequency for clock 'clk': 103.59 MHz (PASS at 100.00 MHz)
    Info: Max frequency for clock 'clk': 102.10 MHz (PASS at 100.00 MHz)

### 9.2 Limiting paths before

All three grade-7 seeds of `base` ended at the best-end register, and the
grade-8 seeds showed two more paths. The paths are listed below.

| Grade | Seed | Path                                                            | Logic   | Routing |
|-------|------|-----------------------------------------------------------------|--------:|--------:|
| 7     | 1    | drop, stop compare, best-end move, best end data                | 2.68 ns | 7.16 ns |
| 7     | 2    | drop, stop compare, best-end move, best end data                | 2.62 ns | 7.03 ns |
| 7     | 3    | drop, stop compare, best-end move, best end data                | 2.62 ns | 7.17 ns |
| 8     | 1    | side flag, left request limit and compare, fetch ring           | 1.65 ns | 7.33 ns |
| 8     | 2    | drop, stop compare, best-end move, best end data                | 2.16 ns | 6.15 ns |
| 8     | 3    | unit reset copy, ready select, enable of the seed task register | 1.65 ns | 7.87 ns |

    clk-to-q  0.46  0.46 Source g_unit[0].unit.drop_TRELLIS_FF_Q.Q
     routing  1.50  1.96 Net g_unit[0].unit.drop[1] (59,18) -> (60,13)
     ...
     routing  1.82  7.63 Net g_unit[0].unit.drop_next_..._S0[3] (59,17) -> (54,33)
     ...
       setup  0.00  9.85 Source g_unit[0].unit.best_end_TRELLIS_FF_Q_3.DI
    2.68 ns logic, 7.16 ns routing

The drop path is a logic-level cause. The best end took its enable and its
select from the move decision, which sits behind a 9-bit compare carry chain
and three LUTs, and the 13-bit best-end register was placed 18 rows from the
compare. The side-flag path is a placement cause. The side flag also drove
the block buffer address at the shared block RAM, and it was placed 55
columns from the request logic (3.3 ns of routing). The reset path is a
fan-out cause. The accepted issue enabled 166 flip-flops of the seed task
register through the 16-way select of the units' ready flags.

### 9.3 Changes

- The best end and the best start load one cycle after the step, from a
  registered move flag, the coordinate (which then holds the step sum) and
  a copy of the coordinate before the step. The progress report takes the
  same value in the same cycle as before. Run `r1`.
- The buffer address is registered with the read decision, so the side
  flag and the word count no longer drive the block RAM address. The seed
  preparation loads its first step on every idle cycle, and only its step
  count waits for the accepted issue. Run `r2`.
- In `r2` the remaining grade-7 paths ran from a match flag through the
  second-step threshold select into the stop compare, and from the word
  count through the look-ahead adder and the request compare (2.89 ns
  logic, the longest of any run). Both stop compares are now made and the
  match flag selects after them, and the right and left look-ahead limits
  are registers that restart with the stream and step with the block.
  Run `r3`.
- In `r3` the side flag still reached the left request compare through the
  limit select, on five of its six seeds, with 2.4 to 3.8 ns of routing
  from the side flag alone. The left limit register now holds LEFT_EARLY - 1
  until the left side starts, so the side flag only enables it. Run `r4`.

Two simulation checks were added to the unit (outside synthesis). One stops
the testbench if a registered buffer address differs from the address of
the issue cycle, the other if a limit register differs from the data block
plus its offset. The `check-mutants` target of `tb/ext/Makefile` breaks each
in a copy of the unit and requires the run to stop on that check.

### 9.4 Results

The Fmax of every run placed is given below (MHz, 100 MHz requested).

| Grade | Seed | `base` | `r1`   | `r2`   | `r3`   | `r4`   |
|-------|------|-------:|-------:|-------:|-------:|-------:|
| 7     | 1    | 101.55 | 107.01 | 112.07 | 107.12 | 115.59 |
| 7     | 2    | 103.59 | 101.93 | 104.60 | 113.13 | 113.42 |
| 7     | 3    | 102.10 | not run | 106.60 | 106.32 | 113.97 |
| 8     | 1    | 111.26 | not run | not run | 120.90 | 130.31 |
| 8     | 2    | 120.37 | not run | not run | 132.50 | 136.48 |
| 8     | 3    | 104.94 | not run | not run | 118.96 | 134.26 |

    Info: Max frequency for clock 'clk': 115.59 MHz (PASS at 100.00 MHz)
    Info: Max frequency for clock 'clk': 113.42 MHz (PASS at 100.00 MHz)
    Info: Max frequency for clock 'clk': 113.97 MHz (PASS at 100.00 MHz)

The worst grade-7 seed rose from 101.55 to 113.42 MHz, and the worst
grade-8 seed from 104.94 to 130.31 MHz. Utilization before and after is
given below (the placed figures are those of grade 7, seed 1).

| Resource          | `base` | `r4`   |
|-------------------|-------:|-------:|
| LUT4 (synthesis)  | 11,019 | 11,495 |
| CCU2C (synthesis) | 2,024  | 2,120  |
| TRELLIS_COMB      | 16,709 | 17,441 |
| TRELLIS_FF        | 11,612 | 12,204 |
| DP16KD            | 24     | 24     |

The array grew by 732 logic cells (4.4 %), about 46 per unit. Of the 476
added LUT4, 469 came with the best-end change (run `r1`). The 592 added
flip-flops are 37 per unit: the coordinate copy and two move flags (15), the
buffer address (8) and the two limit registers (14).

The worst paths of `r4` are listed below.

| Grade | Seed | Path                                                          | Logic   | Routing |
|-------|------|---------------------------------------------------------------|--------:|--------:|
| 7     | 1    | fetch count, fill accept, pair write enable, arrival order    | 1.71 ns | 6.94 ns |
| 7     | 2    | request count, block limit compare, fetch ring enable         | 2.29 ns | 6.53 ns |
| 7     | 3    | match flag, improvement test, drop                            | 2.17 ns | 6.61 ns |
| 8     | 1    | fetch count, drained test, enable of the working task         | 0.94 ns | 6.74 ns |
| 8     | 2    | query base index, base pick, match flag                       | 1.48 ns | 5.85 ns |
| 8     | 3    | unit state, side running, take, query index enable            | 1.29 ns | 6.15 ns |

None of these was changed. The take decision (grade 8, seed 3) enables the
window registers of both base streams. The drained test enables the 119
flip-flops of the working task and the 82 of the pass constants when a unit
takes its next seed. The fill accept is formed without a register from the
unit's fetch count and the array's fill register, drives the write enable
and address select of the pair's block buffer and returns to the unit's
arrival count in the same cycle. The request path is five LUT levels behind
the block-count compare. The match flags are placed beside the base
streams, 3.5 ns of routing from the drop loop. Registering the bases ahead
of the compare would separate the two, at one more cycle for every side.

### 9.5 Behaviour and tests

Results are unchanged and the units are cycle-identical to `base`. The
testbench built on `base` and on the RTL of `r2`, `r3` and `r4` printed the
same lines (extensions, faults, progress records, resets, holds, cycles,
stops and errors) on seeds 1 to 8 and on seeds 1 to 4 with `+noresets
+noholds`, 1,500 extensions each. `make -C tb/ext all` (lint, seeds 1 to 8,
the corners, the directed cases and the self-test) passed on every run's
RTL, and `make -C tb/ext directed-mutant` passed on `r4`. `make -C tb/ext
check-mutants` passed, and each broken copy of the unit stopped on its own
check:

    %Error: alz_xdrop_unit.sv:193: Assertion failed in TOP.alz_ext_array.g_unit[0].unit: buffer address changed between the read decision and its issue
    %Error: alz_xdrop_unit.sv:199: Assertion failed in TOP.alz_ext_array.g_unit[0].unit: request limit out of step with the data block

The top-level short set (`make -f tb/top/Makefile tb-top-short BUILD=build
TBTOP_PAR=2 TBTOP_JOBS=2`) first failed on `r4` in one run, power_random
(`resets.power_on` with random initial values). The limit check fired while
a unit sat in a random side state before its reset had arrived:

    [6667] %Error: alz_xdrop_unit.sv:190: Assertion failed in TOP.alzette_top.core.extension.g_unit[4].unit: request limit out of step with the data block

Both checks now start with the first seed, and the same command then passed
on the RTL of commit b59b6a7 (33 runs, 47 tests passed and none failed,
nothing listed as a known miss, 23 of 23 planted harness faults caught).

### 9.6 Not run or not checked

Run `r1` was placed on grade 7 seeds 1 and 2 only, and `r2` on grade 7
only. The whole design was not placed, so the ext_clk figure of a routed
device with these changes is not known. The unit alone (`ooc` target) was
not run. The `ooc-array` target itself was not run, and the runs above
used its commands with `--threads 1`, `--report` and a third seed added.
Fmax moves by several MHz between nearly equal netlists (run `r1` seed 2
fell below `base`), so the table gives the spread of three seeds and not a
bound.
