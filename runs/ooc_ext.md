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

## 9 Array alone on grade 7, present RTL

The array of 92dd43a, which carries the landing registers of
`runs/area_ext.md` section 7, was synthesized and routed again on grade 7
with the steps of the `ooc-array` target, without change to its RTL:

    yosys -p "read_slang rtl/alz_pkg.sv rtl/ext/alz_ext_pkg.sv rtl/ext/alz_ext_ram.sv \
      rtl/ext/alz_base_stream.sv rtl/ext/alz_xdrop_unit.sv rtl/ext/alz_ext_array.sv --top alz_ext_array; \
      synth_ecp5 -nowidelut -top alz_ext_array -json array.json"
    nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --freq 100 --threads 1 \
      --json array.json --seed S --placer static --report report.json

Each seed took about 6 minutes. The figures compare as follows with those of
section 5 (run `r3`, on earlier RTL).

| Grade 7 | Seed 1 | Seed 2 |
|---|---|---|
| run `r3` (section 5) | 94.21 MHz | 102.93 MHz |
| 92dd43a | 101.55 MHz | 103.59 MHz |

Both seeds now meet 100 MHz, by 1.6 and 3.6 %. The limiting path on both is
the drop loop inside one unit: the drop register, the compare of the next
drop, the pair's last-step flag and the best-end move into `best_end`. It is
the loop that the requirements name as tight on grade 7, and most of it is
routing, with one net of 1.8 ns across about 20 columns.

    seed 1: g_unit[0].unit.drop (59,18) -> drop_next compare -> pair_last (59,17)
       -> pending (54,33) 1.82 ns -> best_end (56,31)
       2.68 ns logic, 7.16 ns routing, 14 logic steps
    seed 2: g_unit[13].unit.drop (58,54) -> drop_next (57,54) -> (36,52) 1.84 ns
       -> best_end (35,53), 2.62 ns logic, 7.03 ns routing, 12 logic steps

The netlist takes 11,019 LUT4, 2,024 CCU2C, 11,612 TRELLIS_FF and 24 DP16KD,
and 16,709 TRELLIS_COMB after placement on seed 1. The margin is small, and
the whole design adds routing that the array alone does not see, so the
grade-7 image is not shown to close ext_clk by these runs. Seed 3 and the
whole design on grade 7 were not run.
