<!-- ======================================================================== -->
<!-- area_ext.md    Logic area of the X-drop extension unit                  -->
<!-- ======================================================================== -->
# Area of the X-drop extension unit

## 1 Runs

The unit was measured alone with the synthesis of the whole design, in which
adders and comparators of up to 12 bits are mapped to LUTs, and placed with
the out-of-context flow on grade 8 at 133.33 MHz, seed 1:

    yosys -q -p "read_slang rtl/alz_pkg.sv rtl/ext/alz_ext_pkg.sv rtl/ext/alz_ext_ram.sv \
      rtl/ext/alz_base_stream.sv rtl/ext/alz_xdrop_unit.sv --top alz_xdrop_unit; \
      synth_ecp5 -top alz_xdrop_unit -nowidelut -run begin:map_gates; \
      techmap -map +/techmap.v t:\$alu r:Y_WIDTH<=12 %i; \
      synth_ecp5 -top alz_xdrop_unit -nowidelut -run map_gates:; write_json u.json; stat"
    nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --json u.json \
      --freq 133.33 --placer static --seed 1

The whole array (16 units, 8 shared block buffers, the seed preparation stage
and both arbiters) was placed with the commands of the `ooc-array` target of
`tb/ext/Makefile`, grade 8, seeds 1 and 2. The baseline is the extension RTL
of commit 981139b. The final RTL is run `v11`.

## 2 Results

The unit figures before and after the change are given below.

| Unit alone          | Before | After | Change  |
|---------------------|-------:|------:|--------:|
| LUT4                | 989    | 743   | -24.9 % |
| CCU2C               | 75     | 43    | -42.7 % |
| TRELLIS_FF          | 732    | 670   | -8.5 %  |
| DP16KD              | 1      | 1     |         |
| TRELLIS_COMB        | 1,177  | 851   | -27.7 % |
| Fmax, grade 8 (MHz) | 153.33 | 153.96 |        |

    Info:         TRELLIS_COMB:    1177/  83640     1%
    Info: Max frequency for clock 'clk': 153.33 MHz (PASS at 133.33 MHz)
    Info:         TRELLIS_COMB:     851/  83640     1%
    Info: Max frequency for clock 'clk': 153.96 MHz (PASS at 133.33 MHz)

Sixteen units therefore take about 5,200 fewer logic cells in the whole
design. The array alone gave the figures below.

| Array alone            | Before | After  |
|------------------------|-------:|-------:|
| LUT4 (synthesis)       | 13,669 | 10,990 |
| CCU2C (synthesis)      | 2,981  | 2,024  |
| TRELLIS_FF             | 11,989 | 10,895 |
| TRELLIS_COMB           | 21,841 | 16,680 |
| Fmax, seed 1 (MHz)     | 110.28 | 121.62 |
| Fmax, seed 2 (MHz)     | 114.67 | 114.92 |

The `ooc` target of `tb/ext/Makefile` (synthesis without `-nowidelut`, 100
MHz, seeds 1 and 2) gave the unit 1,041 TRELLIS_COMB, against 1,316 in run
`unit` of the out-of-context record, which also gives the Fmax before.

| Grade | Seed | Fmax before (MHz) | Fmax after (MHz) |
|-------|------|------------------:|-----------------:|
| 8     | 1    | 150.15            | 164.80           |
| 8     | 2    | 144.57            | 163.93           |
| 7     | 1    | 128.93            | 132.87           |
| 7     | 2    | 130.55            | 139.35           |

With the whole-design synthesis the worst path of the unit alone runs from the right request count through
the look-ahead compare to the enable of the fetch ring flag (1.65 ns logic,
4.84 ns routing). In the array the worst paths are the drop through the
improvement compare to the best-end enable (seed 1, 2.15 ns logic, 6.08 ns
routing) and the side flag through the left request compare to the request
count (seed 2, 1.65 ns logic, 7.05 ns routing).

## 3 Changes

The drop loop had five adders, one per candidate drop, and three signed stop
compares. It now has one adder, whose gain (-R, P, -2R, P - R or 2P) is chosen
from the match flags. The improvement tests compare the drop with R, 2R and
R - P, and the stop tests compare it with thresholds that are derived once
per pass and clamped to 0 to 256, so the adder only feeds register data. The
drop is 8 bits, because it is at most X whenever a step starts.

The running score (18 bits, two adders and a three-input sum at the end of
each side) is gone. Each cycle yields the rise of the best score, at most 2R,
and a 17-bit subtractor takes it into the score one cycle later. The
coordinate uses one 13-bit adder for +2 on the right and -1 on the left. The
right side steps two pairs a cycle except on its last step, so the best end
after one step is made from the same sum.

A fault now clears the best ends and the score, so the report register copies
them without a select. The query window keeps its following word in the read
register of the query copy, because no read is issued while two words are
held. Only its first base is copied to a register, to keep the block RAM
output (4.1 ns clock to output) off the base multiplexers. The seed task
carries one flag in place of the 20-bit left block, and the left fetch block
is the right block plus the complement of the left count.

## 4 Tried and not kept

| Run | Change | Cells | Result |
|-----|--------|------:|--------|
| v1  | whole following query word read from the RAM register | 792 | unit 133.89 MHz, RAM output on the pick path |
| v3  | gain registered in the pair stage | 822 | unit 126.28 MHz, longer pick path |
| v5  | one fetch adder, side chosen at its input | 780 | array 109.61 and 103.22 MHz, request compares ahead of the 20-bit chain |
| v8  | one fetch adder and a registered look-ahead block | 810 | array 110.10 and 110.90 MHz, look-ahead enable behind the read issue |
| v10 | two fetch adders with the look-ahead block | 845 | array 98.14 and 119.12 MHz |

A fetch-order ring with read and write pointers saved 8 to 16 LUT4, but the
pointer compare put one more level on the path from the drain test to the
seed register load (array seed 2, 103.22 MHz in run v5), so the shift ring
stays. Three 8-to-1 base picks sharing their upper levels gave 100 LUT4 for
the data window alone, the same as the two 16-to-1 picks. They are kept
because the first base of the following word then enters at the last level.

## 5 Behaviour and tests

The unit is cycle-identical to the baseline. Seeds 1 to 24 and seeds 31 to 34
without resets and holds, 1,500 extensions each, give the same printed
cycles, progress counts, stops and errors on both, and all pass. A new
`corners` target runs five score sets at the ends of their ranges (R, P, X of
15, 1, 255, of 15, 14, 5, of 15, 1, 1, of 1, 15, 1 and of 1, 1, 255). It
failed as required when the P > X case was removed from the stop threshold
after a match. `make tb-ext` passes with lint, all eight seeds, the corners
and the self-test. `make tb-top-short` passes (28 runs and 22 caught plants)
on commit 981139b with the changed extension files, and again on the working
tree, which also held uncommitted changes to other units.

## 6 Not met or not checked

One unit now takes 851 logic cells, below the 1,000 per unit of the
specification's estimate. The array alone takes 16,680, above the 16,000 of
the estimate, because its synthesis maps every adder to carry chains and it
holds the shared block buffers, the seed preparation stage and the arbiters.
The array was not placed on grade 7. The top-level short run was made once,
after the last change, and not also part way. The whole design was not
placed, so the routing effect of the smaller array is not measured. The array
Fmax varies by several MHz between netlists of nearly the same logic. Run v10
reached only 98.14 MHz on seed 1, and only the two seeds of the final run
were compared with the baseline.

## 7 Stream paths across the die

### 7.1 Cause

On routed runs the ext_clk limit lay in the query and data streams of one
X-drop unit, which took block RAM data straight into logic and formed their
window enables deep behind the take decision. The placer put the enable
LUTs beside the block RAM that the same logic also fed, so the path left the
unit and came back in one cycle. The array alone showed the same shape on
seed 2 of the baseline, from the side flag through the take and the data
window's in-flight test to the enable of its following word:

    Info:   clk-to-q  0.40  0.40 Source g_unit[11].unit.left_side_TRELLIS_FF_Q.Q
    Info:    routing  2.26  3.51 Net g_unit[11].unit.wanted_LUT4_C_Z[2] (77,37) -> (42,33)
    Info:    routing  1.67  7.31 Net g_unit[11].unit.data_stream.in_flight_LUT...[0] (42,29) -> (68,25)
    Info:      setup  0.00  8.63 Source g_unit[11].unit.data_stream.following_TRELLIS_FF_Q_24.CE
    Info: 1.65 ns logic, 6.98 ns routing

### 7.2 Fix

Every word read from block RAM now lands unchanged in a 32-bit register of
its stream, enabled by a separate registered copy of the in-flight flag. The
landing register is also the following word, so the data window loses its
own following register and the query window its copied first base, and the
current word always loads from the landing register without a select. A word
can be used two cycles after its read instead of one. The flags of the next
base index (last base, last pair, top index) are registered for each take in
advance, so the offer is one LUT from registers and the pop one LUT behind
the take.

With only the streams changed (run `s1`), the worst array path moved to the
data read issue. The ring compare and the issue LUT beside the shared buffer
drove the word-count enable back in the unit (seed 1, 2.09 ns logic and
7.28 ns routing). The data read is therefore decided in the cycle before the
unit's buffer turn and issued from a register (run `s2`). A read in the cycle
after the side ends is possible and harmless, because it lies in an arrived
block and the stream drops it when it restarts.

### 7.3 Results

The array was synthesized and placed with the `ooc-array` recipe of section
1 (grade 8, 100 MHz, static placer) on the extension RTL of commit 62ed3fb
and on the changed RTL. Every netlist was placed on seeds 1 and 2. The
figures are given below.

| Array alone                  | Baseline | `s1`    | `s2`    |
|------------------------------|---------:|--------:|--------:|
| LUT4 (synthesis)             | 10,959   | 10,966  | 10,982  |
| CCU2C (synthesis)            | 2,024    | 2,024   | 2,024   |
| TRELLIS_FF                   | 10,912   | 11,552  | 11,568  |
| TRELLIS_COMB                 | 16,649   | 16,656  | 16,672  |
| Block RAM outputs into LUTs  | 544      | 0       | 0       |
| Fmax, seed 1 (MHz)           | 108.78   | 106.78  | 117.79  |
| Fmax, seed 2 (MHz)           | 115.85   | 119.01  | 118.74  |

    Info: Max frequency for clock 'clk': 117.79 MHz (PASS at 100.00 MHz)
    Info: Max frequency for clock 'clk': 118.74 MHz (PASS at 100.00 MHz)

The block RAM output count is the number of LUT inputs driven by DP16KD data
outputs in the synthesized netlist. After the change the 24 block RAMs drive
only the 1,024 landing flip-flops, whose clock enables all come from the
separate copies of the in-flight flag. The 656 added flip-flops are about
41 per unit, mostly the 32-bit landing register of the query window.

No stream path is the worst one in `s2`. Seed 1 is limited by the drop
through the improvement compare to the best end (2.21 ns logic, 6.28 ns
routing), and seed 2 by the side flag through the left request compare to
the request count (1.65 ns logic, 6.77 ns routing), the same two paths as
in section 2.

### 7.4 Behaviour and tests

Results are unchanged and the units are no longer cycle-identical to the
baseline. `make tb-ext` (lint, seeds 1 to 8, the corners, the directed cases
and the self-test) and `directed-mutant` pass on the changed RTL. Seeds 1 to
8 without resets and holds, 1,500 extensions each, took 846,862 cycles in
all against 846,676 on the baseline (+0.02 %, from -0.35 % to +0.40 % per
seed). The seven directed cases of 16 extensions each take 1 to 3 cycles more.

Three faults planted in copies of the new logic each failed seeds 1 and 2:
a read allowed while a word is landing (the run stopped at its time limit),
the data read armed without the ring compare, and the last-pair flag
computed as the last base.

`make tb-top-short` passed on the working tree, which also held uncommitted
changes to other units (30 runs, 43 tests, nothing listed, 22 of 22 planted
harness faults caught), and the lint of the whole design passed.

### 7.5 Not checked

The whole design was not placed, so the ext_clk figure of a routed run with
this change is not known. The unit alone and grade 7 were not run. Only two
seeds were placed per netlist, and section 2 shows that the array Fmax moves
by several MHz between nearly equal netlists.
