# ooc_front.md    Out-of-context timing of alz_front

## 1 Result

The front end does not yet meet its out-of-context target of 133 MHz. The
word tables and the window units close alone with margin, and the arbiter does
not. Sections 6 to 11 record the later attempts, after which the arbiter meets
133 MHz alone and the whole front end routes at 109.4 to 115.1 MHz. The whole front end placed at an estimated 53.6 MHz, and its routing had
not finished when this record was written.

| Run | Netlist | Fmax | Target | Status |
|---|---|---|---|---|
| A | alz_front, set index with `% 12`, default synthesis | 49.5 MHz after placement | 133 MHz | stopped in routing |
| B | alz_front, set index by constant rotations, `-nowidelut` | 53.6 MHz after placement | 133 MHz | routing not finished |
| C | alz_word_table alone, `-nowidelut` | 175.6 MHz routed | 133 MHz | met |
| D | alz_window_unit alone | 172.7 MHz routed | 133 MHz | met |
| E | alz_arbiter alone, `-nowidelut` | 59.0 MHz routed | 133 MHz | missed |

Every run used
`nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --freq 133 --placer static --seed 1`.
Runs B to E used the RTL of this record. Run B is `make -f tb/front/Makefile
front-pnr` after `front-synth SYNTH_FLAGS=-nowidelut`.

## 2 Utilization

Whole front end, run B (yosys `stat` and the nextpnr device report):

| Resource | Used | Device | Share |
|---|---|---|---|
| LUT4 | 28,140 | | |
| CCU2C | 2,959 | | |
| TRELLIS_DPR16X4 | 984 | | |
| TRELLIS_COMB (nextpnr) | 43,040 | 83,640 | 51 % |
| TRELLIS_FF | 16,404 | 83,640 | 19 % |
| DP16KD | 104 | 208 | 50 % |
| MULT18X18D | 0 | 156 | 0 % |

Each submodule synthesized alone (`synth_ecp5`, default and `-nowidelut`):

| Module | Count | LUT4 default | LUT4 -nowidelut | CCU2C | DPR16X4 | FF | DP16KD |
|---|---|---|---|---|---|---|---|
| alz_word_table | 32 | 323 + 103 PFUMX + 44 L6MUX | 231 | 0 | 0 | 244 | 3 |
| alz_window_unit | 64 | 222 + 11 PFUMX | 221 | 39 | 14 | 189 | 0 |
| alz_lane | 2 | 119 + 9 PFUMX + 4 L6MUX | 139 | 42 | 0 | 116 | 0 |
| alz_arbiter | 2 | 3,000 + 284 PFUMX + 66 L6MUX | 2,882 | 106 | 44 | 782 | 4 |

The 104 block RAMs are the 96 table EBR (three DP16KD per slot, REGMODE
OUTREG) and the eight 512 x 36 queue banks, as planned.

The front end is about twice the requirements' estimate for its three units
(22,300 LUTs). The window units take about 64 x 360 COMB including their
distributed RAM, against 120 LUTs each in the estimate, and each arbiter about
3,300 against 2,500.

## 3 Synthesis options

In this yosys `synth_ecp5` always maps with ABC9, and `-abc9` gives the same
netlist as the default (identical cell counts for all four submodules).
`-nowidelut` gives fewer LUT4s where wide multiplexers dominate (the table set
index and the arbiter) and no PFUMX or L6MUX cells. Run B uses `-nowidelut`,
like the whole-design flow. The routed speed of the two options was compared
only on the table alone (run C), so which is faster for the whole front end is
open.

## 4 Causes and fixes

Run A took 27 minutes and 17 GB in yosys and used 32 MULT18X18D. The set index
of the shared package function indexes the tag with `(j + s) % 12`, and with a
register for s the modulo was built as arithmetic, one per table. The table now
forms the index for all eight selects with constant s and picks one with the
select register. Synthesis then took 6 minutes and 1.1 GB, the multipliers
disappeared and CCU2C fell from 5,787 to 2,959.

The arbiter limits the clock. Its critical path in run E is 24 LUT levels,
5.15 ns of logic and 11.80 ns of routing:

    Source current ... take_slots ... log_take ... lane_select ... lane_slot
    Sink   gather_slot_TRELLIS_FF_Q_14.DI
    Info: 5.15 ns logic, 11.80 ns routing
    ERROR: Max frequency for clock 'clk': 59.01 MHz (FAIL at 133.00 MHz)

The path runs from the current log record through the two-group window, the
take chain and the record finish to the output ranks of the taken slots. The
fix is structural rather than a setting. The ranks and slot numbers of the
taken seeds must move to the gather stage, computed from registered take bits,
and the take loop must be cut down, for example by keeping the first two
non-empty groups of the record in registers ahead of time, so that the loop is
one lookup of eight head flags and a four-step prefix. Neither change was
made, and run B was not routed to the end, so the broadcast tree and the
table outputs have not yet been judged in the full placement.

## 5 Not done

- Only seed 1 was run, and no run reached the end of routing for the whole
  front end.
- Hold time was not checked.
- The per-submodule figures come from separate synthesis runs, not from the
  hierarchy of run B, which is flattened.

## 6 Sparse unqualified hits

The review case (T = 2, W = 100, one slot hitting every 200 positions) is now
a directed testbench case, with a second case at T = 8. Both run 110,000 bases
split over the two lanes and compare every seed and region count with the
reference model.

| Case | T, W | Planted slots | Stalls |
|---|---|---|---|
| sparse T=2 | 2, 100 | slot 0 every 200, slot 5 every 150, slot 9 a pair 60 apart every 2,990 | none |
| sparse T=8 stalled | 8, 255 | slots 0, 31 and 3 every 55, slot 12 a burst of 8 hits 13 apart every 7,000 | 10 % word gaps, 40 % seed-ready gaps |

The other slots hold 120 random words, so they hit a few times each. Both
cases also check that `pending_cycles` stays 0. With the RTL as committed
they pass, so the freeze cannot happen: the drain pointer follows `rel`
whenever no released group waits, and a hit that drops out of the last T - 1
unsent leaves the ring level at once. Finding R3-1 of the design review
followed the earlier text of the design description, section 2.3, which did
not say this. Sections 2.3 and 2.4 now do.

The case was seen to fail on a copy of `alz_window_unit` without the line that
makes the drain follow `rel`:

    sparse T=2: N=110000 lanes [0,56000) [54000,110000) T=2 W=100
      FAIL pass finished
      FAIL lane 0 seeds: 46 expected, 2 seen, first difference at 2
      seeds 2 + 2, regions 1 + 1, cycles 1300001, freeze 1296969 (pending 1296968, log 0, queue 0, starve 1), peak queue 1

The pass time-out of the testbench is now 200,000 + 10 N cycles, so a hung
pass of this size fails in about a minute.

## 7 Arbiter restructure

The arbiter now splits each log record into pairs of the next two non-empty
groups of four slots, held in a 16-entry pair FIFO. The take stage keeps one
pair as two 32-bit slot masks, and every per-slot term is a function of
registered masks, the registered pop vector and the units' head flags, so no
group index is decoded inside the loop. The units now give `head_last` and
`next_last` (valid and end of group) as registers. The output rank of a taken
seed depends on the masks only and is registered beside the pop vector. The
queue order rule is unchanged.

Each attempt below was timed alone with `make -f tb/front/Makefile front-pnr
UNIT=alz_arbiter FRONT_BUILD=build/frontfix/...`, which synthesizes with
`-nowidelut` and runs `nextpnr-ecp5 --85k --package CABGA554 --speed 8
--out-of-context --freq 133 --placer static --seed N`. Each change answers
the path that limited the run before it.

| Run | Change | Fmax routed | Limiting path |
|---|---|---|---|
| E (section 1) | original | 59.01 MHz | current record through the take chain into the ranks, 24 LUT levels |
| A1 | split register, pair FIFO, mask window, ranks from masks | 118.22 MHz | group priority of the split register, which `x & -x` mapped to carry chains, into `log_take` and the record enable |
| A2 | group priority as plain logic | 119.05 MHz | `read_pointer` through `issue` and the `reserved_next` adder into `room` |
| A3 | `room` judged from the registered count, margin four takes | 134.70 MHz | `b_slots` through `b_all` and its take-count limit into `advance` and `pair_read`, 9 LUT levels |
| A4 | a window holds at most four slots, so no take limit | 138.93 MHz | pair RAM read through the split count into `b_slots`, 6 LUT levels |
| A5 | at most one slot per lane (slot mod 4), gather per lane, banks from ranks | 142.76, 140.96, 134.28 MHz (seeds 1, 2, 3) | queue bank read, 4.26 ns EBR clock-to-out without output register, through the bank mux into `decode_word` |

    Info: Max frequency for clock 'clk': 142.76 MHz (PASS at 133.00 MHz)   seed 1
    Info: Max frequency for clock 'clk': 140.96 MHz (PASS at 133.00 MHz)   seed 2
    Info: Max frequency for clock 'clk': 134.28 MHz (PASS at 133.00 MHz)   seed 3

A5 is also the area change of the arbiter. With one slot per lane, each lane
gathers its taken head from its eight units, and the bank of each lane is its
rank plus the write pointer that the write cycle will use. That replaced the
32-way gather of four ranks and the rotation of the four queue words. A pair
whose groups share a lane is served one group per cycle. The cycle counts of
the testbench passes stayed within a few percent of those with A4. They are
dominated by the random seed-ready gaps, so this is not a throughput
measurement.

The take loop is no longer the limit. The remaining limit of the arbiter
alone is the queue bank read, which could take an output register at the
cost of one more read stage and a deeper output FIFO. That was not done.

## 8 Window unit and broadcast

The window unit no longer keeps a shift register of seven positions. Every
hit's position bits 9:0 go into a 16-entry distributed RAM at the ring's tail
address, and the entry T - 1 hits back is read one cycle ahead. The front end
forms the reach, y - W + 1, once per lane, so each unit needs one 10-bit
difference for the window test and one for the new-run test instead of a
subtractor and a comparator each. Two saturating counts of hits since the two
latest multiples of 256 replace the per-entry age bits. Keeping the last T - 1
hits as offsets from the newest hit was considered and not used, because every
hit would then update up to seven saturating adders. The ring and the
group-start FIFO are unchanged, so the release rule, the marks and the depths
of section 2.3 of the design hold as before.

The front-end run F1 below showed one `span` register in unit 31 of lane 1
driving all 64 units. `(* keep *)` on a signal does not stop yosys from
merging registers with equal inputs, so the broadcast branch and leaf copies
of the original RTL, and the tag and valid pipelines of all 32 tables, were
each one register in the netlist. `(* keep *)` on the process that makes each
copy keeps them apart. This is most of the rise in flip-flops in section 10.

## 9 Whole front end

Every run is `make -f tb/front/Makefile front-pnr UNIT=alz_front PNR_SEED=N
FRONT_BUILD=build/frontfix/...` after `front-synth`, with the nextpnr options
of section 7.

| Run | RTL | Seeds | Fmax placed | Fmax routed | Limiting path |
|---|---|---|---|---|---|
| B (section 1) | original | 1 | 53.6 MHz | not finished | arbiter take chain |
| F1 | arbiter A4, new window unit | 1 | 74.05 MHz | 101.54 MHz | one merged `span` register driving all 64 units, 4.93 ns of routing |
| F2 | arbiter A5, keep on the copies | 1, 2 | 107.03, 65.65 MHz | 123.18, 89.53 MHz | seed 1: history read, 10-bit difference and `qualify` into the group-start write enable, 5.80 ns of routing; seed 2: lane 1 `remaining` through `needs` and `advance` into the position enable, 9.52 ns of routing across the two lanes |
| F3 | history read ahead, group start written on every hit, lane `needs` and `final_base` registered | 1, 2, 3 | 97.11, 91.33, 97.16 MHz | 115.13, 109.40, 114.73 MHz | arbiter take loop: a unit's `head_last` or `next_last` (2.05 ns of routing from unit 16 of lane 1 on seed 3) through the AND of the slot terms into `b_slots`, 8 LUT levels, 6.70 ns of routing |

    ERROR: Max frequency for clock 'clk': 115.13 MHz (FAIL at 133.00 MHz)   F3 seed 1
    ERROR: Max frequency for clock 'clk': 109.40 MHz (FAIL at 133.00 MHz)   F3 seed 2
    ERROR: Max frequency for clock 'clk': 114.73 MHz (FAIL at 133.00 MHz)   F3 seed 3

The front end does not meet 133 MHz after these three attempts. F3 removed
the two paths that F2 showed, and on all three seeds the limit is now the
arbiter's take loop in place (seed 2 starts it at a unit's `pop` register).
Every take depends on the head flags of the 32 units of a lane, which sit
beside their tables across every block RAM row, and the end of a pair is an
AND of all 32 slot terms that steers the reload of 64 mask bits. Alone the
arbiter closes at 134 to 143 MHz, limited by its queue read, while in the
front end the loop loses about 2 ns to the first hop from the units. A further
fix would let each unit keep three head entries, so that the arbiter can work
from registered copies of the flags placed beside it with a pop latency of two
cycles. That was not tried.

## 10 Utilization

Each module alone (yosys `stat` after `synth_ecp5 -nowidelut`, TRELLIS_COMB
from the nextpnr device report), before (section 2) and after:

| Module | Count | LUT4 | CCU2C | DPR16X4 | FF | DP16KD | TRELLIS_COMB | Fmax alone |
|---|---|---|---|---|---|---|---|---|
| alz_word_table, before | 32 | 231 | 0 | 0 | 244 | 3 | not recorded | 175.6 MHz |
| alz_word_table, after | 32 | 231 | 0 | 0 | 244 | 3 | 233 | 200.5 MHz |
| alz_window_unit, before | 64 | 221 | 39 | 14 | 189 | 0 | 430 | 172.7 MHz |
| alz_window_unit, after | 64 | 159 | 31 | 17 | 123 | 0 | 361 | 165.4 MHz |
| alz_arbiter, before | 2 | 2,882 | 106 | 44 | 782 | 4 | 3,452 | 59.0 MHz |
| alz_arbiter, after | 2 | 1,669 | 107 | 55 | 748 | 4 | 2,311 | 142.8 MHz (seed 1) |

The window unit's 26 leaf flip-flops (tick, position, reach, threshold, clear)
are counted in `alz_front`. The word table is unchanged in size. Its set index
is now a three-stage rotation, which yosys maps to the same 231 LUT4s.

Whole front end, run B before and run F3 after:

| Resource | Before (B) | After (F3) | Device |
|---|---|---|---|
| LUT4 | 28,140 | 20,863 | |
| CCU2C | 2,959 | 2,487 | |
| TRELLIS_DPR16X4 | 984 | 1,198 | |
| TRELLIS_COMB (nextpnr) | 43,040 | 35,615 | 83,640 |
| TRELLIS_RAMW (nextpnr) | 984 | 1,198 | 10,455 |
| TRELLIS_FF | 16,404 | 19,147 | 83,640 |
| DP16KD | 104 | 104 | 208 |

Counting a CCU2C as two LUTs and a DPR16X4 as six (four RAM LUTs and two
write-port LUTs, as nextpnr reports them), the front end falls from about
39,960 to about 33,030 LUT equivalents. The flip-flops rise by 2,743 because
the broadcast copies and the table pipelines are now kept (section 8). Each
window unit takes about 320 LUT equivalents, of which 102 are the seventeen
distributed RAMs of the ring, the group starts and the history.

## 11 Not done

- The whole front end misses 133 MHz on all three seeds of F3 (section 9).
- The arbiter alone meets 133 MHz on seeds 1 to 3, seed 3 by 1.3 MHz.
- Hold time was not checked.
- The queue bank read of the arbiter has no output register (section 7).
- F1 was routed with one seed and F2 with two. F2 seed 1 (123.18 MHz) is the
  best routed figure, but on the RTL before F3.
- The testbench checks cycle counts only through its time-out, so the
  throughput of the pair window against the old arbiter was compared on the
  testbench's stalled passes only.

## 12 Credit stream between the window units and the arbiters

### 12.1 Cause

The front end was timed again on the RTL of be355d1, after the window-unit
rework, with the synthesis of `flow/synth.ys` (adders and comparators of up
to 12 bits as LUTs). It routed at 106.45 and 117.14 MHz on seeds 1 and 2,
and both seeds were limited by the arbiter's take loop, as in run F3 and in
the whole-design run O3. The path starts at the arbiter's pop register (named
after the unit's port in the flattened netlist), runs through a unit's head
logic to its `head_last`, across to the arbiter's slot terms and `advance`,
and back through the head logic of a unit into `b_slots`, 8 LUT levels:

    Source g_units[1].g_slot[0].unit.pop_TRELLIS_FF_Q.Q
    Sink   g_arbiter[1].arbiter.b_slots_TRELLIS_FF_Q_23.DI
    Info: 1.84 ns logic, 7.56 ns routing
    ERROR: Max frequency for clock 'clk': 106.45 MHz (FAIL at 133.00 MHz)   seed 1

The loop crossed between the units and the arbiter twice in one cycle, with
logic at both ends of each crossing, so no placement of the 32 units of a
lane beside their tables can close it.

### 12.2 Fix

The two head registers of each unit are replaced by a credit stream
(design description, section 2.5). A unit sends each entry from its send
register, the arbiter registers it on arrival into an eight-entry buffer of
its own, and the take stage reads only the buffers' valid and last flags,
which are arbiter registers. The pop runs from the arbiter's pop register to
a second register in the unit, which returns a credit. Five credits cover
the round trip from a take to the next entry that can be taken, so one unit
still gives one seed per cycle. The mark, busy and new-run flags of the units
are also registered on arrival before any logic reads them, with the freeze
delay unchanged. The queue order and the results are unchanged, and the
queue's freeze mark falls from 1,008 to 848 seeds to cover the entries sent
ahead.

The first netlist with this change (V2) routed at 114.50 MHz on seed 1,
limited by the new start hold, which came from the central register across
the die into the take logic (2.48 ns of routing). The hold is now registered
again in each arbiter and acts through its room flag (V3).

### 12.3 Results

Every run used the commands that `make -f tb/front/Makefile front-synth` and
`front-pnr PNR_SEED=n` now give. They synthesize as `flow/synth.ys` does and
place with `nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context
--freq 133 --placer static --seed n`, two seeds side by side. The RTL of V3
is that of this record.

| Run | RTL | Seed | Fmax routed | Limiting path | Logic, routing |
|---|---|---|---|---|---|
| P1 | be355d1 | 1 | 106.45 MHz | take loop, unit pop to `b_slots` | 1.84, 7.56 ns |
| P2 | be355d1 | 2 | 117.14 MHz | take loop, unit pop to `b_slots` | 1.84, 6.70 ns |
| V2 | credit stream, hold into `go` | 1 | 114.50 MHz | start hold across the die into the take logic | 1.84, 6.90 ns |
| V2 | credit stream, hold into `go` | 2 | 120.64 MHz | window test of one unit | 2.02, 6.27 ns |
| V3 | credit stream, hold into `room` | 1 | 118.86 MHz | lane lockstep feed | 1.12, 7.30 ns |
| V3 | credit stream, hold into `room` | 2 | 116.54 MHz | window test of one unit | 2.02, 6.57 ns |
| V3 | credit stream, hold into `room` | 3 | 110.13 MHz | tag compare of one word table | 1.82, 7.26 ns |

    ERROR: Max frequency for clock 'clk': 118.86 MHz (FAIL at 133.00 MHz)   V3 seed 1
    ERROR: Max frequency for clock 'clk': 116.54 MHz (FAIL at 133.00 MHz)   V3 seed 2
    ERROR: Max frequency for clock 'clk': 110.13 MHz (FAIL at 133.00 MHz)   V3 seed 3

The take loop is no longer the critical path on any routed seed. The front
end still misses 133 MHz, on three paths that the take loop had hidden.

The lockstep feed (V3 seed 1) runs from lane 1's `needs` through the freeze
and `advance` to lane 0's `take` and its `needs` enable. The two lanes must
advance together, so every cycle's `advance` depends on both lanes'
registers, and out of context the placer spreads them far apart (from
(35,67) to (63,12) on this path):

    Source g_lane[1].lane.needs_TRELLIS_FF_Q.Q
    Net    g_lane[0].lane.take (44,51) -> (63,12)    3.00 ns
    Sink   g_lane[0].lane.needs_TRELLIS_FF_Q.CE
    Info: 1.12 ns logic, 7.30 ns routing

The window test (V2 seed 2 and V3 seed 2) reads the history entry of the
oldest followed hit, compares it with the reach and steers the group-list and
release registers of the same unit, 9 LUT levels within about twelve rows:

    Source g_units[0].g_slot[27].unit.oldest_TRELLIS_FF_Q_1_..._TRELLIS_FF_Q.Q
    Sink   g_units[0].g_slot[27].unit.group_write_TRELLIS_FF_Q_2.CE
    Info: 2.02 ns logic, 6.57 ns routing

Alone the unit closes at 160.8 to 178.1 MHz (`area_window.md`), so this path
loses its margin to the spread of a unit in the full placement. Keeping the
oldest followed position in a register, read one history entry ahead, would
take the history read and most of the compare off it.

The tag compare (V3 seed 3) runs from a table's block RAM output register
through the tag compare to the table's `hit` register, which the placer put
about 60 columns from the block RAM, towards the window units that read it:

    Source g_table[2].word_table.ram.g_ebr[1].ebr.DOA9
    Net    ... (95,50) -> (35,56)    3.22 ns
    Sink   g_table[2].word_table.hit_TRELLIS_FF_Q.DI
    Info: 1.82 ns logic, 7.26 ns routing

A register on the compare result next to the block RAM, before the hit leaves
the table, would cut it, at the cost of one cycle in the feed-to-unit latency
and in every mark that depends on it. None of the three paths was changed in
this record.

### 12.4 Utilization

The device report of seed 1, before (P1) and after (V3):

| Resource | Before | After | Device |
|---|---|---|---|
| TRELLIS_COMB | 28,834 | 30,725 | 83,640 |
| TRELLIS_RAMW | 1,006 | 1,262 | 10,455 |
| TRELLIS_FF | 17,393 | 19,027 | 83,640 |
| DP16KD | 104 | 104 | 208 |

yosys `stat` gives 22,044 and 22,399 LUT4, 1,006 and 1,262 TRELLIS_DPR16X4
and 324 CCU2C in both. The 256 new distributed RAMs are the 64 entry buffers
(8 x 16 each). The flip-flops rise by 1,634, mainly the arrival registers
(18 per unit), the flag vectors and pointers of each buffer and the 192 flag
copies at the freeze logic, less the head registers that the units no longer
have. The logic cells rise by 1,891, about 30 per unit and buffer.

### 12.5 Checks

`make tb-front` passed, with seeds 1 and 7 of the front-end testbench, both
planted faults and the window-unit testbench. The window-unit testbench now
acts as the arbiter. It checks every sent entry against the window rule and
that a unit never sends more than five entries ahead of the pops that it has
seen; with `CREDITS = 6` in the unit it fails that check (66,646 failures on
seed 3). A new front-end case puts the all-A word in one slot and poly-A runs
of 3,000 and 2,000 bases in the two lanes, at T = 1 and T = 4, so one unit of
each lane releases a seed on every word. It must finish without a freeze. It
passes with five credits and fails with four (728 cycles frozen by a pending
ring), and it passes on the RTL of be355d1. The seed and region counts of all
19 cases of seed 1 equal those of be355d1, and both match the reference.

The top-level short set (`make -f tb/top/Makefile tb-top-short
BUILD=build/front TBTOP_PAR=1 TBTOP_JOBS=1`) passed 28 of its 30 runs, and
all 22 planted harness faults were caught. The two other runs do not depend
on the front end. `power_random` fails with the same three port checks at
power-on (chunk, pass command and fetch request FIFOs in the first 7 ns) when
the front end of be355d1 is built into the same tree, and `proto_sdram`
passes with either front end on a later state of the other units.

The start hold is needed. With the arbiters' hold tied low, the front-end
case that starts a pass again in mid-traffic hangs. Pops of the old pass
reach units that are already cleared, their credit counts go wrong, and the
front end stays frozen by a pending ring (564 of 3,808 seeds of lane 0 seen,
223,940 cycles frozen).

### 12.6 Not done

- The front end misses 133 MHz on every routed seed of V3 (section 12.3).
- The arbiter was not timed alone after the change, and the whole design was
  not placed or routed with it, so the gain on core_clk is not known.
- Hold time was not checked.

## 13 Review of the credit stream, and a registered tag compare

### 13.1 Review findings

A review given only the requirements, the specification and the plan of the
credit stream reported four faults in the plan's text. Each was checked
against the RTL of section 12, and each now has a check in the front-end
testbench. The checks are simulation assertions in the RTL (`ifndef
SYNTHESIS`), which stop the Verilator run, or testbench cases. Every check was
shown to fail on a copy of the RTL with the fault planted, built and run with
`Valz_front --seed 1 --passes 0`.

| ID | Failing case in the plan | In the RTL | Check | Planted fault and result |
|---|---|---|---|---|
| F-1 | the take reads stale flags in the cycle after a take, so a group end is seen one entry early and the next entry is filed under the wrong record | no, the take reads bit 0 of the flag vectors, which have already shifted in the cycle after the take | assertion that the gathered entry carries the last flag that its take used; buffer overflow assertion; case poly-A T=3 (groups of three, each followed by the next record's entry, with full buffers) | ready and last taken from bit 1 while the pop is in flight: assertion fires in the first case, slot 5 of lane 1 |
| F-2 | the freeze mark with two entries outside each ring is 944, not the old 1,008 | the old mark was 64 seeds short, as the review table already records (W-3); 848 covers 32 rings, five sent entries per unit and 16 seeds in the pipeline | assertion that the reserved count never passes the room limit; seven cases that stop the downstream at different points of a poly-A pass at T = 1 | mark 944: the assertion fires in the last case, 2,033 places reserved in lane 1 |
| F-3 | a new hit reaching a unit by start + 11 is sent before the arbiter clear, loses its credit and hangs the pass | no, the earliest new hit reaches a unit in start + 20 and its entry the arbiter in start + 23 | assertions that no unit holds a credit and no entry is in flight at the arbiter clear, and that no hit reaches the units from start + 8 to start + 10; cases that restart a poly-A pass at cycles 30 and 400 | arbiter cleared at start + 25: the credit assertion fires in the first case; a lane that forms a word from its first base: seed counts differ from the third case on, and the hit assertion fires at the start of the eighth |
| F-4 | the case that must fail with four credits needs a long enough run | yes in the text, the runs are 3,000 and 2,000 bases; four credits reach the mark of 21 after about 100 words | the single-slot runs, now with the run lengths stated | `CREDITS = 4`: both single-slot cases fail, 728 cycles frozen by a pending ring |

With the mark of 944 the six first F-2 cases stayed below the limit (peak
queue level 2,006). The seventh was found by sweeping the stop point from
cycle 100 to 695 in steps of 5 on that faulty copy, and the sweep stopped at
cycle 135. With the mark of 848 the cases reach at most 1,094 seeds written
after the crossing, against the 1,200 that the mark reserves. A pass in
which every unit holds a full ring and five sent entries in the cycle of the
crossing was not built.

### 13.2 Tag compare registered beside the block RAM

The tag compare of seed 3 in section 12.3 was cut by registering the compare
result and the first piece position in the word table and registering the
hit once more, which made the feed-to-unit latency 9 cycles, the ring mark 20
and the log mark 18. The seed and region counts of every front-end case were
unchanged. The netlist (T1) was synthesized and placed as in section 12.3.

| Run | RTL | Seed | Fmax routed | Limiting path | Logic, routing |
|---|---|---|---|---|---|
| V3 | section 12 | 1 | 118.86 MHz | lane lockstep feed | 1.12, 7.30 ns |
| V3 | section 12 | 2 | 116.54 MHz | window test of one unit | 2.02, 6.57 ns |
| T1 | registered compare | 1 | 93.71 MHz | tag compare of one word table | 1.82, 8.85 ns |
| T1 | registered compare | 2 | 118.36 MHz | tag compare of one word table | 1.82, 6.63 ns |

    Source g_table[29].word_table.ram.g_ebr[2].ebr.DOA1
    Net    ... (96,47) -> (21,48)    3.24 ns
    Net    ... (21,48) -> (90,49)    3.17 ns
    Sink   g_table[29].word_table.near_qpos_TRELLIS_FF_Q_7.DI
    ERROR: Max frequency for clock 'clk': 93.71 MHz (FAIL at 133.00 MHz)   T1 seed 1

The register did not keep the compare beside the block RAM. The compare
reads all three block RAMs of the table, and the placer spread its LUTs
across the die (columns 21 to 96 on seed 1, 40 to 90 on seed 2), so the path
still crossed the die twice, now ending at the new register. The change was
taken out and the RTL of this record has the 8-cycle latency of section 12.
A compare split per block RAM, with the partial results registered beside
each one, or the three block RAMs of a table placed together, would be the
next attempt. Seed 3 of T1 was stopped before routing.

### 13.3 Checks

`make -f tb/front/Makefile front-test` passed on the RTL of this record, with
seeds 1 and 7, both planted testbench faults and the window-unit testbench.
The seed and region counts of the 19 earlier cases of each seed equal those
of section 12. The new cases come after them so that their random draws are
unchanged.

`make lint` passed. The top-level short set (`make -f tb/top/Makefile
tb-top-short BUILD=build/front2 TBTOP_PAR=1 TBTOP_JOBS=1`) passed all 30 of
its runs (43 tests) on the working tree of this record, which also holds other units'
uncommitted changes, and all 22 planted harness faults were caught.

### 13.4 Not done

- The three timing paths of section 12.3 are unchanged, so the front end
  still misses 133 MHz on every seed.

## 14 Freeze and start trees, rows registered in fabric

The freeze now reaches each lane feed through a tree of registers (arrival,
group, root, lane copy), the start reaches its loads through a root and one
copy per unit, and each word table registers both block RAM rows in fabric
before the tag compare (`runs/register_trees.md`). The front end of 85cfbb7
was synthesized and routed as in section 12.3, on seed 1 of each grade.

| Run | RTL | Grade | Seed | Fmax routed | Limiting path | Logic, routing |
|---|---|---|---|---|---|---|
| V3 | section 12 | 8 | 1 | 118.86 MHz | lane lockstep feed | 1.12, 7.30 ns |
| R8 | 85cfbb7 | 8 | 1 | 126.81 MHz | clear line through `clearing` into the arbiter's output count | 1.65, 6.23 ns |
| M7 | main, 8b5d688 | 7 | 1 | 98.90 MHz | tag compare of one word table (`g_table[8]`) | 1.88, 8.23 ns |
| R7 | 85cfbb7 | 7 | 1 | 106.13 MHz | window test of one unit | 2.12, 7.30 ns |

    ERROR: Max frequency for clock 'clk': 126.81 MHz (FAIL at 133.00 MHz)   R8
    ERROR: Max frequency for clock 'clk': 106.13 MHz (FAIL at 133.00 MHz)   R7
    ERROR: Max frequency for clock 'clk': 98.90 MHz (FAIL at 133.00 MHz)    M7

The lane feed and the tag compare no longer limit either run. The front end
still misses 133 MHz on both grades. Seeds 2 and 3 were not run.

## 15 Arbiter and window unit on grade 7

### 15.1 Cause

The first whole-design run of the grade-7 structure (attempt X, routed at
80 % fill) missed core_clk at 77.76 MHz on grade 7 and 91.97 MHz on grade 8.
`flow/path_survey.py` named these groups of the arbiter and the window unit.

| Grade | Endpoint group | Slack | RTL signal and cause |
|---|---|---|---|
| 8 | `pair_read_..._TRELLIS_FF_DI` | -0.38, -0.29 ns | the pair RAM read register that synthesis folded into the RAM, addressed by the next `pair_read`, so the whole take loop and `advance` came before the read |
| 8 | `pair_read.CE` | -0.15 ns | `pair_ready`, a pointer compare, into `advance` |
| 7 | `write_pointer.DI` | -1.03 ns | `write_count`, a population count of `write_valid`, shared with `reserved_next` and added to the pointer |
| 7 | `g_bank[*].bank_ram` DIB | -0.48 ns | bank multiplexer and the offset subtraction `r - p` straight into the block RAM data input |
| 7 | `pair_ram` WD | -0.43 ns | group priority of the split register straight into the distributed RAM |
| 7 | `decode_word.DI` | -0.14 ns | block RAM output without its register through the bank multiplexer |
| 7 | `a_slots.DI`, `idle.DI` | -0.09, -0.04 ns | pair RAM read and decode into the window masks, and a wide idle term with two pointer compares |
| 7 | unit `group_write.CE`, `rel` | -0.35, -0.09 ns | history read of the oldest followed hit and its compare with the reach, ahead of `qualify` |
| 7 | `out_count.DI` | -0.17 ns | `seed_ready` from the dispatcher, see section 15.5 |

### 15.2 Fix

Every decision above now reads registered values, and every RAM write comes
from registers (design description, sections 2.4 and 2.5).

- The log keeps each record's occupied groups and their places. The split
  register forms the next pair as a record is loaded or a pair is emitted,
  and the pair FIFO is written from it. The FIFO has two registered head
  places with the slot masks expanded. A place loads only when its
  registered valid flag is clear, or straight from the split register when
  the RAM is empty, so a pair still reaches the window in the cycle after it
  is emitted and one pair per cycle still gets through.
- `write_count` is registered beside `write_valid`. The bank words, rows and
  enables are formed in the write-pointer cycle and written one cycle later
  from registers. A read is issued only below the write pointer of the cycle
  before, from a registered flag. The block RAM output is registered in the
  fabric before the bank multiplexer, and the output FIFO is 8 deep.
- The queue level is the reserved count itself (they were always equal), and
  `idle` reads it and the pipe count instead of two pointer compares.
- The window unit compares the reach with the history entries at the oldest
  index and the one after it, a cycle ahead, and keeps both results in
  registers. The registered advance of the oldest selects one.

The write pointer, `queue_level`, `queued`, the pop, the credits, the log
and queue flags and the clear timing keep their cycles, so `QUEUE_MARK` and
`LOG_MARK` keep their meaning and the room margin of four takes is
unchanged. The queue never overflows for the same reason as before: a bank
place is reused only when the write pointer has gone 2,048 past it, and the
reserved count, which covers the added write register, never passes 2,048.
A seed now reaches the seed stream 8 cycles after its take instead of 6,
so the end of a pass (`done`) comes two cycles later when the dispatcher
takes every seed at once. No mark or rule depends on this latency.

### 15.3 Results

Each unit was synthesized and placed alone with
`make -f tb/front/Makefile front-synth front-pnr UNIT=u PNR_SPEED=g PNR_SEED=n`,
which runs `nextpnr-ecp5 --85k --package CABGA554 --speed g --out-of-context
--freq 133 --placer static --seed n --detailed-timing-report`, seeds 1 and 2
side by side. Before is 44b1027, after is 8b999e3. The whole front end was
not placed (section 15.5).

| Unit | Grade | Seed | Before | After |
|---|---|---|---|---|
| alz_arbiter | 7 | 1 | 117.86 MHz | 125.64 MHz |
| alz_arbiter | 7 | 2 | 122.38 MHz | 123.58 MHz |
| alz_arbiter | 8 | 1 | 139.61 MHz | 135.21 MHz |
| alz_arbiter | 8 | 2 | 138.27 MHz | 136.15 MHz |
| alz_window_unit | 7 | 1 | 156.54 MHz | 166.94 MHz |
| alz_window_unit | 7 | 2 | 161.84 MHz | 153.63 MHz |
| alz_window_unit | 8 | 1 | 178.19 MHz | 193.35 MHz |
| alz_window_unit | 8 | 2 | 188.11 MHz | 186.74 MHz |

The worst slack at 133 MHz (7.52 ns) of each group named in section 15.1,
from the detailed reports of the arbiter alone, grade 7, seeds 1 and 2, is
listed below.

| Endpoint group | Before | After |
|---|---|---|
| `write_pointer` | -0.05, -0.29 ns | 2.43, 1.69 ns |
| `pair_ram` | -0.69, -0.63 ns | 5.18, 5.02 ns |
| `g_bank[*].bank_ram` | -0.22, -0.16 ns | 3.34, 2.86 ns |
| `decode_word` | -0.97, -0.65 ns | 4.04, 3.97 ns |
| `pair_read` | -0.26, -0.49 ns | 3.32, 3.70 ns |
| `idle` | 0.86, 0.35 ns | 2.15, 2.01 ns |
| `a_slots` | -0.40, 0.08 ns | -0.27, 0.06 ns |
| `held` | -0.08, -0.43 ns | -0.11, 0.00 ns |
| `pair_fields` (new) | | -0.35, -0.57 ns |
| `bank_data` (new) | | 0.48, 0.26 ns |

In the window unit alone on grade 7 the slack of `group_write.CE` rose from
1.38 and 1.46 ns to 2.16 and 2.50 ns, and that of `rel.CE` from 1.13 and
1.55 ns to 2.62 and 2.60 ns.

On grade 8 the arbiter alone has no failing group on either seed. On grade 7
it still misses 133 MHz, now on the take loop, which was there before, and
on the split register:

    Source held_last_TRELLIS_FF_Q_24.Q ... a_all ... take[26]
    Sink   held_TRELLIS_FF_Q_55.CE
    Info: 2.12 ns logic, 6.55 ns routing
    ERROR: Max frequency for clock 'clk': 115.33 MHz (FAIL at 133.00 MHz)   seed 1, before the last change
    ERROR: Max frequency for clock 'clk': 125.64 MHz (FAIL at 133.00 MHz)   seed 1, 8b999e3

The `pair_fields` path runs from the log RAM read through the place compare
and the slot select. Its slack on grade 7 is -0.35 and -0.57 ns at 133 MHz,
so it holds at 100 MHz with more than 2 ns to spare, but not the unit
target of 133 MHz.

yosys `stat` of the arbiter alone rises from 2,781 to 3,118 LUT4, 2,070 to
2,611 flip-flops and 218 to 230 TRELLIS_DPR16X4, and of one window unit from
148 to 173 LUT4 and 16 to 18 TRELLIS_DPR16X4 (86 flip-flops, was 90). The
block RAMs are unchanged.

### 15.4 Checks

`make -f tb/front/Makefile front-test` passed on 8b999e3: seeds 1 and 7 of the
front-end testbench, both planted testbench faults, and the window-unit
testbench with its planted fault. The seed and region counts of all 56
passes equal those of 44b1027, and every seed matches the reference model.
The new simulation assertions check the split register against its record,
the pair FIFO flags against its pointers, the reserved count against the
queue pointers, and the unit's registered compare against the history. Each
was seen to fail on a copy of the RTL with a fault planted:

| Planted fault | Run | Result |
|---|---|---|
| unit: no bypass of the hit being written for the next oldest entry | `Valz_window_unit --seed 1` | stale-compare assertion fires |
| arbiter: next pair formed with the present pair number | `Valz_front --seed 1 --passes 0` | split-register assertion fires |
| arbiter: read issued from the write pointer of the same cycle | `Valz_front --seed 1 --passes 0` | 64 checks fail, seeds differ from the first |

The top-level short set (`make tb-top-short TBTOP_PAR=3 TBTOP_JOBS=3`)
passed 30 of 30 runs on the RTL of 8b999e3, and all 30 planted harness faults
were caught.

### 15.5 Not done

- The whole front end and the whole design were not placed with these
  changes, so the gain on core_clk in the full placement is not measured.
  The other front-end changes of this round (register trees, lower marks, a
  later table stage) were not in this tree.
- The arbiter alone still misses 133 MHz on grade 7 (123.58 and
  125.64 MHz), on the take loop and the split register.
- `out_count.DI` was not changed. Its path starts at `seed_ready`, which the
  dispatcher forms combinationally from its feed FIFO, so the cure is a
  registered ready in the dispatcher.
- The arbiter's grade-8 figures alone fell by 2 to 4 MHz, with no failing
  group. Hold time was not checked.

### 15.6 Window unit change withdrawn

The window unit's compare made a cycle ahead was taken out again when the
branches were merged. In the whole-design synthesis of the merged tree
(`make synth`) it cost 25 LUT4 and two DPR16X4 in each of the 64 units,
about 2,400 LUT equivalents, for a grade-7 path that missed by 0.35 ns in
attempt X, while the fill is what stops the whole design from routing. The
unit is back at the version with the trees' mark of 18, and its timing alone
is that of the "before" rows above. The arbiter changes stay.

## 16 Bank words and pass counters on grade 7

### 16.1 Cause

The whole-design run of 9972e48 on grade 7, seed 4, missed core_clk at
90.87 MHz. `flow/path_survey.py` named these front-end groups, among others.

| Endpoint group | Ends | Slack | RTL signal and cause |
|---|---|---|---|
| arbiter `bank_data.DI` | 6 | -0.70 ns | bank compare of `write_bank`, the select of four lanes and then the 8-bit subtraction of the distance to the release position |
| arbiter `b_slots.DI` | 6 | -0.30 ns | take loop, `a_all` and the slot terms |
| arbiter `held.CE` | 4 | -0.20 ns | take loop, `take` as the clock enable of the ready vector |
| front counters, CE and DI | 10 | -0.46 to -0.08 ns | `busy && !lanes_done` and the increments from `advance`, the holds and `starving`, all into 160 counter bits |

    core_clk   6  -0.70  core.front.g_arbiter[*].arbiter.bank_data.DI   ...bank_data_TRELLIS_FF_Q_89_DI[7]
    core_clk   1  -0.46  core.front.busy_LUT4_C_Z_..._CCU2C_S0_B1.CE      core.host.ack_beyond_..._LUT4_D_Z[2]
    core_clk   6  -0.30  core.front.g_arbiter[*].arbiter.b_slots.DI     ...arbiter.take_LUT4_Z_24_D_LUT4_C_Z_LUT4_D_Z[5]
    core_clk   4  -0.20  core.front.g_arbiter[*].arbiter.held.CE        ...arbiter.held_TRELLIS_FF_Q_78_CE

The counter bits carry synthesis names taken from `busy`, and their enable
is a single LUT net (named after a host signal it shares logic with) with
16 loads spread over the counters.

### 16.2 Fix

- The gather stage keeps each lane's queue bank as a one-hot select
  (`write_select`, lane by bank) in place of `write_valid` and the 2-bit
  `write_bank`. The distance to the release position is formed for each lane
  from `write_position` and `write_data`, so the bank words are a select of
  registered and added values, with no compare before the select and no
  carry chain after it.
- The pass counters add a registered step. `count_step` holds
  `busy && !lanes_done` of the cycle before, masked in the start cycle, and
  `count_add` the five increments. The counters therefore count exactly the
  cycles they counted before and reach their final values one cycle after
  the lanes finish, at least 32 cycles before `done`. The clear at the start
  is unchanged, so the host's freeze guard of 16 cycles still covers it.

The queue, the seeds, their cycles and the counts at the end of a pass are
unchanged (section 16.4).

### 16.3 Results

Each unit was synthesized with `make -f tb/front/Makefile front-synth
UNIT=u` and placed with the `front-pnr` command of section 15.3 plus
`--threads 1`, before on c7a3dd2 and after on 7913545.

| Unit | Grade | Seed | Before | After |
|---|---|---|---|---|
| alz_arbiter | 7 | 1 | 126.95 MHz | 137.19 MHz |
| alz_arbiter | 7 | 2 | 121.71 MHz | 135.98 MHz |
| alz_arbiter | 8 | 1 | 142.69 MHz | 149.90 MHz |

The worst slack of the named groups at 133 MHz, before and after, from the
same runs, is given below.

| Endpoint group | Grade 7 seed 1 | Grade 7 seed 2 | Grade 8 seed 1 |
|---|---|---|---|
| `bank_data.DI` | 0.03 to 1.16 ns | 0.72 to 1.04 ns | 1.31 to 1.79 ns |
| `b_slots.DI` | 0.12 to 0.64 ns | -0.19 to 0.98 ns | 0.94 to 1.58 ns |
| `held.CE` | -0.36 to 0.33 ns | -0.54 to 0.55 ns | 0.77 to 1.47 ns |

Only `bank_data` was changed. The take loop (`b_slots`, `held`) has the same
RTL, and its gain comes from a placement that no longer spends the region
around the buffers on the bank compare, so it is not a fix of that loop and
may not hold in the whole design. yosys `stat` of the arbiter alone falls
from 3,138 to 3,129 LUT4 and rises from 2,611 to 2,615 flip-flops.

The whole front end alone was placed once on grade 7 seed 1 with the same
commands (`UNIT=alz_front`), after with these two changes and the withdrawn
flag of section 16.5. The table below gives the worst slack at 133 MHz.

| Endpoint group | Before (c7a3dd2) | After |
|---|---|---|
| Fmax routed | 99.23 MHz | 118.26 MHz |
| counters, CE | 2.99 ns | 5.46 ns |
| counters, DI | 0.93 ns | 4.16 ns |
| `bank_data.DI` | -1.01 ns | 0.80 ns |

Before, the front end was limited by the arbiter's `out_count`, which
starts at the testbench-side `seed_ready` port, and after by the split
register and the take loop. The two placements differ widely, so only the
counter and bank groups are compared here.

### 16.4 Checks

`make tb-front` passed: seeds 1 and 7 of the front-end testbench, both
planted testbench faults, the four raised marks and the window-unit
testbench. The 122 result lines of seeds 1 and 7, with the seeds, regions,
cycles and all five counters of every pass, are identical to those of
c7a3dd2. `make lint` passed.

The top-level short set (`make tb-top-short TBTOP_PAR=3 TBTOP_JOBS=3`)
passed 60 of 60 runs on 7913545, with no failure outside the known misses,
and all 30 planted harness faults were caught.

### 16.5 Tried and withdrawn

Two further changes were built, checked and timed, and then left out.

| Change | Cost | Timing alone, grade 7 | Reason |
|---|---|---|---|
| window unit: `waiting == span` kept as a flag a cycle ahead, for the `rel` enable | 5 LUT4 and one flip-flop in each of the 64 units | `rel.CE` slack 1.92 to 1.11 ns (seed 1), 1.12 to 1.32 ns (seed 2), and 1.86 to 2.01 ns on grade 8 | no gain beyond placement noise, and the whole front end alone still failed `rel.CE` by 0.44 ns, now from the flag's own logic |
| arbiter: ready vector set and cleared in place of a select, so `held` has no clock enable | 159 LUT4 | 130.89 and 124.39 MHz against 137.19 and 135.98 MHz with the enable | slower on both seeds |

Both passed the front-end testbench with results identical to c7a3dd2, and
the flag's assertion was seen to fire on a copy that counted a step too many.
The `rel` enable still carries `qualify`, so it cannot come from one
register without moving the release by a cycle.

### 16.6 Not done

- The whole design was not placed, so the gain on core_clk in the full
  placement is not measured.
- The take loop (`b_slots`, `held`) was not changed. It meets 133 MHz in
  the arbiter alone on grade 7 after this change, but it fails by up to
  0.85 ns in the whole front end alone, beside the split register, so the
  whole-design groups of section 16.1 on it may remain.
- Hold time was not checked, and only the seeds in the tables were run.

## 17 Take loop and split register on grade 7, withdrawn

The change below made the whole front end slower alone on grade 7 and was
not merged, so the arbiter stays that of section 16. "After" names the
changed arbiter, which is not in the repository.

### 17.1 Cause

The whole-design run of c7a3dd2 (attempt Z3, grade 7, seed 1) reached core_clk
97.44 MHz with six failing endpoints, four of them in the arbiters.

    core_clk   1  -0.17  core.front.g_arbiter[*].arbiter.pair_fields.DI   ...record_groups_LUT4_C_Z_LUT4_Z_1_D_LUT4_D_Z_LUT4_Z_D_LUT4_D_Z_LUT4_B_Z_LUT4_D_Z[1]
    core_clk   2  -0.10  core.front.g_arbiter[*].arbiter.bank_data.DI     ...bank_data_TRELLIS_FF_Q_17_DI[6]
    core_clk   1  -0.01  core.front.g_arbiter[*].arbiter.b_slots.DI       ...take_LUT4_Z_20_D_LUT4_D_Z_LUT4_D_Z[29]

`bank_data` was answered in section 16. The split register formed each pair
from the record's slots, groups and places after the log read, and the take
reduced the done flags of all 32 slots (`a_all`, `b_all`) before each take,
each advance and each mask update. In the synthesized arbiter the enable of
`held` and the data of `b_slots` lay six LUT levels behind registers, and the
data of `pair_fields` six to seven (a distributed-RAM read counted as one).

### 17.2 Fix

- Each record is split into its four pairs as it is written to the log, and
  the log holds the pairs (56 bits) in place of the slots, groups and places.
  The split register loads pair 0 and keeps pairs 1 to 3 in `record_following`,
  which moves down by one pair for each pair emitted.
- For every slot the take stage keeps `a_open` and `b_open` (in the window and
  all lower slots of its group end their groups), and the two reductions
  `a_all` and `b_all`, all registered from the next masks and the next head
  flags. `go` is the registered product of the window's valid flag and room.
  A take is then `go`, the slot's ready flag, its open flags and `a_all`.
- The B masks of the pair FIFO head are stored with the split applied
  (`head_paired`), so the next B mask needs no split term.
- The next head flags are formed without the reset and the clear. `go` is low
  in the cycle after either, so the flags are not read while they are stale.

Every take, pop, seed and count keeps its cycle, and no latency changes. The
seed and region counts, cycles and all five counters of the 122 result lines
of seeds 1 and 7 of the front-end testbench are identical to those of
5ce2e77.

### 17.3 Results

Each unit was synthesized with `make -f tb/front/Makefile front-synth
UNIT=u` and placed with the `front-pnr` command of section 15.3 plus
`--threads 1`, before on 5ce2e77 and after on the changed arbiter.

| Unit | Grade | Seed | Before | After |
|---|---|---|---|---|
| alz_arbiter | 7 | 1 | 137.19 MHz | 136.18 MHz |
| alz_arbiter | 7 | 2 | 135.98 MHz | 128.87 MHz |
| alz_arbiter | 8 | 1 | 149.90 MHz | 155.52 MHz |

The worst slack of the named groups at 133 MHz, before and after, from the
detailed reports of the same runs, is given below.

| Endpoint group | Grade 7 seed 1 | Grade 7 seed 2 | Grade 8 seed 1 |
|---|---|---|---|
| `pair_fields.DI` | 0.23 to 3.12 ns | 0.16 to 3.20 ns | 0.85 to 3.39 ns |
| `held.CE` | 0.33 to 2.89 ns | 0.55 to 2.77 ns | 1.47 to 3.45 ns |
| `held_last.DI` | 0.46 to 3.22 ns | 0.87 to 3.13 ns | 1.58 to 3.75 ns |
| `b_slots.DI` | 0.64 to 3.91 ns | 0.98 to 4.11 ns | 1.58 to 4.49 ns |
| `a_slots.DI` | 0.55 to 4.13 ns | 0.74 to 4.07 ns | 1.36 to 4.37 ns |
| `a_all.DI` (new) | 0.18 ns | -0.24 ns | 1.15 ns |
| `b_all.DI` (new) | 0.43 ns | 0.23 ns | 1.09 ns |
| `a_open.DI`, `b_open.DI` (new) | 1.20 ns | 0.56 ns | 1.75 ns |

The arbiter alone is now limited by the two registered reductions, which
gather the next flags of all 32 entry buffers through seven LUT levels into one
flip-flop each:

    Sink a_all_TRELLIS_FF_Q.DI
    Info: 1.92 ns logic, 5.84 ns routing
    ERROR: Max frequency for clock 'clk': 128.87 MHz (FAIL at 133.00 MHz)   grade 7, seed 2, the changed arbiter

The LUT levels in front of each named endpoint, counted in the synthesized
arbiter by walking LUT4 and distributed-RAM cells back to flip-flops, are
listed below.

| Endpoint | Before | After |
|---|---|---|
| `held` enable | 6 | 3 |
| `b_slots` data | 6 | 2 |
| `a_slots` data | 6 | 2 |
| `pair_fields` data | 6 to 7 | 3 (log read and two LUTs) |
| `a_all`, `b_all` data | | 7 |
| `a_open`, `b_open` data | | 2 to 6 |

The take itself is two levels. The enable of `held` is the take combined
with the arrival flag, which synthesis keeps as a third LUT because the take
has other loads. yosys `stat` of the arbiter alone rises from 3,129 to 3,182
LUT4 and from 2,615 to 2,711 flip-flops, with 230 TRELLIS_DPR16X4 and four
DP16KD as before.

The whole front end alone was placed once on grade 7 seed 1 with the same
commands (`UNIT=alz_front`), before on 5ce2e77 and after on the changed arbiter. It became
slower, because the pair split moved to the log's write side.

| Endpoint group | Before | After |
|---|---|---|
| Fmax routed | 117.36 MHz | 98.81 MHz |
| failing groups, endpoints | 25, 337 | 101, 1,048 |
| `held.CE` | -0.28 ns | 1.99 ns |
| `held_last.DI` | -0.33 ns | 2.18 ns |
| `b_slots.DI` | -0.14 ns | 3.58 ns |
| `a_slots.DI` | -0.05 ns | 3.65 ns |
| `pair_fields.DI` | -0.19 ns | 2.48 ns |
| `a_all.DI`, `b_all.DI` (new) | | -0.69, -0.70 ns |
| `log_ram` write data | 0.28 ns | -2.46 ns |
| `out_count.DI` | 1.98 ns | -2.60 ns |

The log's write data now carries the group count, the places and the pair
search of every record, from `release_slots`, which the front end registers
far from the arbiter, straight into the distributed RAM. `out_count` and
`pipe_count` start at the testbench-side `seed_ready` port (section 15.5), and
their slack follows the placement. The window units' groups also fell, by up
to 0.5 ns, in the changed placement.

### 17.4 Checks

`make tb-front` passed on the changed arbiter: seeds 1 and 7 of the front-end testbench,
both planted testbench faults, the four raised marks (ring, log, queue, side
FIFO) and the window-unit testbench. The new assertions check the open flags,
the reductions and `go` against the masks and the entry buffers, and the
split register against a simulation copy of each record's slots. Each fired
on a copy of the arbiter with a fault planted, run with `Valz_front --seed 1
--passes 6`:

| Planted fault | Result |
|---|---|
| `a_open` formed without the lower slots | take-flag assertion fires |
| B mask stored without the split | 175 checks fail, passes do not finish |
| `record_following` not shifted | group-count assertion fires |
| `go` without room | go-flag assertion fires |

`make lint` passed. The top-level short set (`make tb-top-short
TBTOP_PAR=2`) passed 60 of 60 runs on the log change alone and on the whole
change, and all 30 planted harness faults were caught in both.

### 17.5 Not done

- The log change costs more in the whole front end than it gains, so the
  change was withdrawn. A second try needs a register stage of its own on the
  log's write side, which must keep the take of a record written in the cycle
  before. The take-loop part without the log change reached 114.57 MHz in the
  whole front end alone (grade 7, seed 1, against 117.36 before) and was not
  tested.
- `a_all` and `b_all` gather seven LUT levels from all 32 entry buffers into
  one flip-flop each and now limit the arbiter alone on grade 7 (-0.24 ns on
  seed 2, -0.70 ns in the whole front end).
- The whole design was not placed. Hold time was not checked, and only the
  seeds in the tables were run.
