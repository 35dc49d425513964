# area_window.md    Logic area of alz_window_unit

## 1 Result

The window unit alone now fills 253 logic cells, down from 327, and closes at
160.8 to 178.1 MHz on grade 8 over three placement seeds. The 64 units of the
front end therefore need 16,192 cells instead of 20,928, a saving of
4,736 cells or 5.7 % of the LFE5U-85F. The goal of 230 cells per unit was not
reached.

The table below compares the RTL of commit ad228cc with the RTL of this
record. Both were measured alone with the commands of section 2.

| Figure | Before | After |
|---|---|---|
| LUT4 (yosys `stat`) | 223 | 168 |
| TRELLIS_DPR16X4 (yosys `stat`) | 17 | 14 |
| TRELLIS_FF (yosys `stat`) | 123 | 101 |
| CCU2C (yosys `stat`) | 0 | 0 |
| TRELLIS_COMB (nextpnr) | 327 | 253 |
| TRELLIS_RAMW (nextpnr) | 17 | 14 |
| Max frequency, seed 1 | 178.35 MHz | 178.06 MHz |
| Max frequency, seed 2 | 156.25 MHz | 160.77 MHz |
| Max frequency, seed 3 | 167.81 MHz | 170.82 MHz |

    Info:           TRELLIS_COMB:     327/  83640     0%      before
    Info:           TRELLIS_COMB:     253/  83640     0%      after
    Info: Max frequency for clock 'clk': 178.35 MHz (PASS at 133.00 MHz)   before, seed 1
    Info: Max frequency for clock 'clk': 178.06 MHz (PASS at 133.00 MHz)   after, seed 1

The limiting path is the one of the drain, as before: the group-list read, the
fetch address multiplexer, the ring read, its bank multiplexer and the head
multiplexer. In a seed 1 run of an earlier step of this change (170 LUT4,
168.32 MHz) it took 1.48 ns of logic and 4.47 ns of routing.

## 2 Commands

    yosys -q -p "read_slang rtl/alz_pkg.sv rtl/front/alz_window_unit.sv --top alz_window_unit; \
      synth_ecp5 -top alz_window_unit -nowidelut -run begin:map_gates; \
      techmap -map +/techmap.v t:\$alu r:Y_WIDTH<=12 %i; \
      synth_ecp5 -top alz_window_unit -nowidelut -run map_gates:; write_json u.json; stat"
    nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --json u.json \
      --freq 133 --placer static --seed 1 --log pnr.log

The synthesis is the whole-design flow of `flow/synth.ys` with adders and
comparators of up to 12 bits mapped to LUTs. Seeds 2 and 3 were placed from
the same netlist with `--seed 2` and `--seed 3`.

## 3 Changes

More than a quarter of the old unit was the window test and the region test.
Each compared a 10-bit position with the reach, about 14 LUTs per comparator,
and needed the hit counts since the last two multiples of 256, a read-ahead of
the history with a bypass for T = 2, and a 16 x 10 history. Within a pass the
reach steps up by exactly one with every word, so a hit at p leaves all later
windows in the cycle after the reach has stood at p. The unit now follows
only the last T - 1 hits still inside the window, or the last hit when T is
1. It keeps the low byte of the last eight hit positions in an 8 x 8 history
and compares the oldest followed hit with the reach of the cycle before, an
8-bit equality. A hit qualifies when T - 1 followed hits remain. A release is
always the newest followed hit, and only the next release pushes it out before
it leaves as the oldest, so the region test keeps the 3-bit history index of
the last release instead of its position and age. The tick input and bits 9:8
of the position and the reach are no longer read.

The end-of-group flag made the ring 17 bits wide, and the fifth RAM column
held one bit. A group holds at most T entries, so its end is known from the
low three bits of its last ring address. These three bits now share the
group list with the first entry, 32 x 8 in four RAMs as before, and the ring
is 32 x 16 in eight RAMs. The drain compares the low address bits with the
group end instead of reading the flag.

The ring pointers are five bits wide. A full ring and an empty one both show
level zero, and a full ring is told apart by a group that waits or is being
drained, because such a group always has an entry at or after the drain
pointer. The count of followed hits is the tail minus the oldest followed
hit, so it needs no register of its own.

## 4 Tried without gain

LUT counts of logically equal designs vary by up to about 14 LUT4 with the
mapping, so only larger differences are read as real.

Each attempt is compared with the same RTL without it.

| Attempt | LUT4 | Without |
|---|---|---|
| `rel` as tail minus the waiting count | 173 | 170 |
| waiting count as tail minus `rel` | 176 | 170 |
| group list pointers as 32-state shift sequences | 182 | 182 |
| followed count and oldest hit both as registers | 181 | 170 |
| followed count as a register, oldest hit as tail minus the count | 177 | 170 |
| qualify without the T = 1 flag, which the count already covers | 184 | 170 |
| `busy`, the drain follow and the full test written with `can_fetch` | 174 to 184 | 170 |
| `keep` on intermediate nets such as `qualify` or `fetch_address` | 179 to 195 | 181 |

A 16-entry group list would save two RAMs and the bank multiplexer, but with
T = 1 or dense hits at T = 2 each entry of a full ring is its own group, so
32 groups can wait. The head multiplexer and the next-head register stay,
because at level 31 and above the tail overwrites the ring entry of the next
head, and so does a drain pointer that follows `rel` far past it.

## 5 Checks

The new RTL was compared in lockstep with the RTL of commit ad228cc in a
throw-away testbench, every output in every cycle, over 12 million cycles
with passes of T = 1 to 8 and W = T to 255, half of them with W at most T +
5, stalls of the feed and the arbiter, and the freeze fed back from `above`
with the latency of the design description, section 2.3. The ring reached
level 32 in 89,978 cycles. No output differed. The comparison was seen to
fail on copies with the mark test moved by one, with the region test cut and
with the release index left out of the region test.

`tb/front/window_tb.cpp` is a new testbench of the unit alone. It checks the
released and new-run flags of every hit, every entry and end flag taken from
the heads, and an idle unit after each pass, against the window rule of the
specification, section 4.3. It runs eight corner passes (W = 1, W = T and
W = 255) and random passes, and is part of `front-test`:

    make -f tb/front/Makefile front-test FRONT_BUILD=build/window/front JOBS=2

    window_tb: 208 passes, 1278053 hits, 1177745 releases, 19413 new runs, 1206835 entries taken, 2648209 cycles above the mark
    window_tb: all checks passed

In a counting copy, seed 1 reached a full ring in 84,268 cycles, jumped over
dropped hits between groups 479 times and held 30 or more waiting groups in
161,150 cycles. The check fails when the reference is given a window one
wider than the unit's (`window-fail-check`, 57,329 failed checks). The front
end testbench passed with seeds 1 and 7, and its two planted faults failed as
required. The top-level short set passed on the final RTL, 20 runs with 28
passes and no failure, and its 22 planted harness faults were all caught:

    make tb-top-short BUILD=build/window TBTOP_BUILD=build/window/tbtop TBTOP_PAR=2 TBTOP_JOBS=2

    28 passed, 0 failed
    runs: 0 failed as listed in known_misses.txt, 0 not as listed

## 6 Open points

- The goal of 230 cells per unit is missed by 23 cells.
- The window test now relies on the word positions of a pass reaching the
  unit without a gap, one step per word. The old test relied on every
  multiple of 256 being seen. A change that skips word positions at the
  units would stop hits from leaving the window.
- Row M002 of `tests/mutants.tsv` names the line `pair   <= threshold ==
  4'd2;`, which is gone with the history bypass, so the planted-bug run
  fails on that row until it is retired.
- The whole design was not synthesized or routed with the new unit.
