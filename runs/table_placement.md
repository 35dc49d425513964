<!-- ======================================================================== -->
<!-- table_placement.md    Word table block RAMs fixed by pre-place        -->
<!-- ======================================================================== -->
# Word table block RAMs fixed by pre-place

## 1 Cause

Each word table keeps its 54-bit rows in three DP16KD. The placer left them
wherever the analytic solution put them, so a slot's three block RAMs lay a
median of 46 tiles apart (109 at most) in the grade-8 placement of 8b5d688,
and the tag compare behind them gathered its row across the chip. The
placer's worst core_clk path on grade 8 was exactly such a compare, with
11.72 ns of routing in 12.83 ns:

    core.front.g_table[2].word_table.tag_3 FF -> 3.91 ns -> compare LUT
    -> 2.54 ns -> LUT -> 4.03 ns -> LUT -> 1.24 ns -> hit_qpos[15] FF

## 2 Change

`flow/preplace.py` now fixes the 96 table block RAMs before placement (design
specification, section 6.1). Each slot takes three neighbouring EBR sites of
one row, ebr 0 on the left. The four slots of one broadcast branch share one
side of the centre spine, as near to it as the free sites allow, so the eight
slots of a row are slots 8r to 8r + 7 at X 40 to 93, and the rows are Y22,
Y46, Y70 and Y82. The other 105 block RAMs stay with the placer. The sites
are fixed through the BEL attribute, as the capture registers already were.
The capture part is unchanged and runs after the tables. It needs no EBR
site, and it placed all 32 registers at the same slices in both placements.

The script stops with a RuntimeError when the netlist does not hold exactly
the 96 table RAMs, or when one side of a row lacks four runs of three free
neighbouring sites. The capture test design has no tables, so `capture-test`
sets PREPLACE_TABLES=0.

## 3 Checks of the script

`make table-place-test` synthesizes `tests/cases/table_place/table_place.sv`
(32 `alz_table_ram` under the core's instance names, twelve other block RAMs
and the DQ capture design) and places it on grade 8. Run on 25302af:

    table_place_test: good design placed, slots by EBR row Y22 0-7, Y46 8-15, Y70 16-23, Y82 24-31
    table_place_test: renamed refused, RuntimeError: preplace: 95 word table block RAMs found, 96 expected; missing (slot, ebr) [(5, 1)], unexpected [], other table block RAMs ['core.front.g_table[5].word_table.ram.g_ebr_1.ebr']
    table_place_test: missing refused, RuntimeError: preplace: 95 word table block RAMs found, 96 expected; missing (slot, ebr) [(31, 2)], unexpected [], other table block RAMs []
    table_place_test: blocked refused, RuntimeError: preplace: free EBR sites for 7 table branches of 4 slots, 8 needed
    table_place_test: 4 passed, 0 failed

The good case reads each table RAM's placed site back from the written netlist
and checks three neighbouring sites of one row per slot and eight slots a row.
The blocked case fixes eight of the twelve other RAMs to every third site on
the right of row Y22. The test itself was seen to fail on a copy of the script
with two planted faults (the three RAMs of a slot assigned in reverse order,
and a single missing RAM let through): it reported `good: slot 0 not on three
neighbouring sites` for all 32 slots and `renamed` and `missing` not refused
(a KeyError instead of the RuntimeError), `1 passed, 3 failed`, exit 1.

`make capture-test` still passes with the changed script:

    grade 8, longest: capture_route: DQ bit 2 routed in 0.784 ns over 7 pips to capture_TRELLIS_FF_Q_11
    grade 7, longest: capture_route: DQ bit 2 routed in 0.898 ns over 7 pips to capture_TRELLIS_FF_Q_11
    capture-test: every capture route within 1.00 ns on both grades; the planted 0.50 ns bound stopped the run

## 4 Whole-design placement

The netlist was `alzette.json` of main 8b5d688, copied from the main build
folder (its synthesis stamp reads 868baddb). Each grade was placed with
seed 1, once with the script of 8b5d688 and once with that of 25302af:

    CAPTURE_ROUTE=1.00 nextpnr-ecp5 --85k --package CABGA554 --speed <7|8> \
      --lpf constr/alzette.lpf --json alzette.json --seed 1 --placer static \
      --router router1 --threads 2 --pre-place flow/preplace.py \
      --pre-route flow/capture_route.py --no-route --write placed.json --sdf placed.sdf
    python3 flow/placed_paths.py placed.sdf core_clk 10 12

`--no-route` stops after placement, so the pre-route capture routing never
ran. Each run took 20 to 26 minutes. The static placer is deterministic here:
every run was made twice (the second time to write the SDF) and gave the same
wirelength at every iteration and the same figures. nextpnr 0.11 prints the
Fmax estimates after placement but lists critical paths only after routing.
`flow/placed_paths.py` therefore traces the register paths through the SDF of
the placed design, which holds the cell delays and nextpnr's own estimate of
each connection. Its worst core_clk path equals nextpnr's estimate to the
hundredth of a MHz in all five runs below.
It stops with an error on a clock that has no global buffer in the SDF
(`placed_paths: clock core_clk matches global buffers [] of
['$gbuf$clk_i$TRELLIS_IO_IN']` on the SDF of the table test design) and on a
cut SDF that holds no complete register path (`no register path`), exit 1
in both cases.

The placer's estimates are listed below (MHz, from the `Max frequency` lines).

| Grade | Tables | core_clk | ext_clk | sdram_clk | bridge_clk | Final wirelength | core_clk endpoints over 10 ns |
|---|---|---|---|---|---|---|---|
| 8 | placer | 77.92 | 70.52 | 97.33 | 160.21 | 636,234 | 943 |
| 8 | fixed | 72.13 | 68.46 | 99.51 | 98.28 | 549,999 | 1,321 |
| 7 | placer | 65.24 | 61.16 | 76.02 | 148.15 | 624,567 | 4,518 |
| 7 | fixed | 56.38 | 63.12 | 84.67 | 104.87 | 550,242 | 3,117 |

The table RAMs of a slot now lie 4 tiles apart (5 at most), and the logic
around them followed (grade 8, Manhattan distance to the nearest RAM of the
same slot):

| Cells of a table | Placer, median / 90 % / max | Fixed, median / 90 % / max |
|---|---|---|
| tag compare and hit (`hit*`) | 6 / 22 / 53 | 2 / 5 / 18 |
| leaf registers | 16 / 36 / 75 | 4 / 8 / 27 |
| block RAM address registers | 14 / 33 / 49 | 3 / 5 / 11 |

The endpoints over 10 ns move away from the tables. On grade 8 the word
tables go from 35 endpoints (longest 12.83 ns) to none (longest 9.13 ns), and
the window units from 190 (11.59 ns) to 9 (10.60 ns). On grade 7 the tables
go from 96 (11.69 ns) to 11 (10.39 ns, all on the clock enables of slot 7's
`select` and `third` configuration registers), the window units from 1,082 (12.03 ns)
to 148 (12.21 ns) and the arbiters from 1,181 (11.96 ns) to 568 (15.54 ns).
What takes their place as the worst path is not in the front's tables:

- Grade 8, fixed, 13.86 ns, 12.03 ns of it routing: lane 0's `needs` register
  through `busy` and `freeze` to lane 1's `take` and the read of lane FIFO 1
  (`core.lane_fifo[1].words.rd_data`). With the tables in the middle of the
  device the two lanes sit further apart, and the freeze is still one
  unregistered cycle across both. The lane FIFO group also has 195 endpoints
  over 10 ns, about as many as without the change.
- Grade 7, fixed, 17.74 ns, 14.77 ns of it routing: `core.dispatch.hsp` through
  the host's `report_hi` carry chain and the formatter's `take` to the write
  enable of retention block RAM `core.formatter.retention.0.4` (9.87 ns for
  the last connection alone). The retention RAMs went to outer sites away
  from the formatter.
- Grade 7, placer: `core.dispatch.ext_reset` through the loader's feed valid
  and the dispatcher's issue load to the issue FIFO write enable, 15.33 ns.

So the pre-place removes the word tables from the limiting paths and cuts the
placed wirelength by 12 to 14 %, but on this netlist it lowers the placer's
core_clk estimate on both grades (77.92 to 72.13 MHz on grade 8, 65.24 to
56.38 MHz on grade 7), because paths the placer used to keep short now cross
the fixed block. These are placement estimates of one seed, not routed
figures.

## 5 Layout tried and dropped

All 32 slots on the upper two rows (Y22 and Y46, 16 slots a row, 4 branches a
row using 48 of 52 sites) were tried on grade 8, seed 1, with a changed copy
of the script. It reached 72.68 MHz on core_clk, 67.91 ext_clk, 80.98
sdram_clk, 114.64 bridge_clk and wirelength 520,019, but 2,503 core_clk
endpoints over 10 ns, 1,077 of them in the window units (longest 13.76 ns,
`core.front.g_arbiter[0].arbiter.rst` to the clear of window unit lane 0 slot
31, 10.79 ns in one connection). The four-row layout was kept.

## 6 Not done or not checked

- No run was routed, so no routed core_clk figure and no capture route of a
  placement with fixed tables exists yet. The next sign-off seeds will give
  both.
- One seed per grade only. The loss of core_clk estimate may differ on other
  seeds.
- The table leaf registers were not fixed. With the RAMs fixed, the placer
  put them a median of 4 tiles from their RAMs and no path to or from a leaf
  register was over 10 ns on either grade, so fixing them would address no
  listed path.
- The loader's write data register `data_1` is merged by synthesis into one
  copy (named after slot 31) that drives the write data of all 96 table RAMs.
  No path through it was over 10 ns, but its loads now span the four fixed
  rows.
- The lane freeze path of grade 8 and the formatter retention path of grade 7
  are RTL matters (register the freeze between the lanes, register the
  retention write enable) and were left to the RTL owners.
