<!-- ======================================================================== -->
<!-- core_paths.md    core_clk reset, clear and slot-select paths           -->
<!-- ======================================================================== -->
# core_clk reset, clear and slot-select paths

## 1 Cause

The routed copy with eight extension units (run J in the whole-design record)
reached 86.78 MHz on core_clk. Its worst path was 11.52 ns long, of which
8.38 ns was routing:

    clocks.core_reset FF -> core_rst (2.17 ns) -> units_rst (2.36 ns)
    -> dispatcher flush (1.18 ns) -> formatter clear -> frame_guard -> take
    -> host cmd_ack carry chain -> formatter held register

`core_rst` went straight from the reset synchronizer to 3,317 cells. ABORT
was ORed into it in one gate (`units_rst`, 512 loads) and the dispatcher and
the formatter ORed `pass_start` behind that, so one cycle held three nets
that each span a whole unit. At the end of the cycle the formatter's `take`
entered the 32-bit update `held + take - advance`, whose carry chains follow
the acknowledgement compare. The same routing run named the
loader's latched slot select (`load_slot_latched[1]` and `[0]`, 743 and 632
loads in the netlist) and `core_rst` among the nets with the most overused
wires. The slot select drove the 32-way multiplexers that picked the finished
slot's status bits and its 48-bit configuration out of the loader's registers.

## 2 Changes

### 2.1 Reset tree

`core_rst` now drives eight registers in `alz_core` and nothing else. Each is
set asynchronously by `core_rst` and released on the first core_clk edge
after it. Four copies carry the core reset alone, and four also carry the
ABORT hold, registered from the next value of `abort_hold` so that ABORT
keeps its cycle timing exactly.

| Copy | Loads |
|---|---|
| `reset_core` | `alz_core` registers, mover status synchronizer, issue and report FIFOs |
| `reset_host` | `alz_host`, receive, transmit and chunk-write FIFOs, commit and abort-flag synchronizers |
| `reset_loader` | `alz_loader`, query copy FIFO, slot configuration write |
| `reset_formatter` | `alz_formatter` reset |
| `hold_front` | `alz_front` reset |
| `hold_dispatch` | `alz_dispatch` reset |
| `hold_fifos` | lane FIFO read sides and pass command FIFO write side |
| `hold_formatter` | `alz_formatter` abort input, ORed with `pass_abort` |

Yosys merges registers with equal inputs even when the signal carries keep,
so every copy is a one-bit process of its own with `(* keep *)`. The
synthesized netlist was checked for this: it holds eight keep flip-flops in
asynchronous-set mode, `core_rst` has 8 loads against 3,317 before, and the
`units_rst` gate is gone. The copies' loads in the whole-design netlist are
1,277 (host), 677 (loader), 499 (front end), 16, 7, 2, 2 and 1.

The latencies that changed are listed below. Every other reset and clear
latency is unchanged.

| Event | Before | After |
|---|---|---|
| Core reset asserted at every core_clk unit | asynchronous with `core_rst` | unchanged |
| Core reset released at every core_clk unit and core FIFO end | first edge after `core_rst` falls | one core_clk cycle later, all units in the same cycle |
| Core reset released as seen by the chunk mover | two-flop synchronizer of `core_rst` | one core_clk cycle later |
| ABORT hold at the front end, dispatcher, lane and pass FIFOs and formatter | cycle after `pass_abort` to release | unchanged |

The release of every core unit and of the core end of every crossing FIFO
moves by the same cycle, so the order among them is that of before. The FIFO
ends still leave reset two cycles after the units they serve, so no port
accepts a transfer while the logic behind it is in reset. The receive FIFO is
held with the host, as the interface specification requires while the core
domain is in reset. A command in the first cycle after the reset is taken as
before. The ABORT sequence of the design description (section 5.1) keeps its
cycle timing, so `abort_busy` and the BUSY answer to PASS_START are
unchanged. The other domains see the core release about 10 ns later, which
lies inside the synchronizers' own uncertainty.

### 2.2 Formatter clear and retention count

`held` was a register updated as `held + take - advance`. It always equals
`reported - ack_point` modulo 2^32, because all three are cleared together
and every cycle adds `take` to `reported` and `advance` to `ack_point`. The
formatter now outputs that difference directly and keeps a registered
`retain_full`, which is bit 12 of the next count. Bit 12 of a difference
depends only on the low 13 bits of both operands, so both 13-bit spans that
the next count can start from (with or without the acknowledgement) are
formed from registers. `take` only adds its carry into bit 12 and
`ack_moves` picks a span, both in the last gates before the flip-flop.
Neither enters a carry chain, and the value is equal to the old
`held[12]` in every cycle, without any assumption about the host. The frame
start test uses `reported != sent` in place of a 32-bit subtraction.

A lockstep testbench ran the committed formatter and the new one side by
side under `tb_formatter.cpp --test=all` (4.56 million cycles over five
plans, with stops, replays, aborts and a full retention buffer) and compared
every output on every cycle, `tx_data` while `tx_valid` is high. It found no
difference. Two faults planted in the new `retain_full` (the flag one result
early, and the span without the acknowledgement) each stopped the run with
a mismatch. The lockstep harness is not committed.

The clear inputs no longer reach any carry chain. Counted on the
synthesized formatter, the longest path from `rst`, `start` or `abort_pass`
to a flip-flop had 4 LUTs and 16 carry cells (to `held`) and now has 5 LUTs
and none. From `ack_valid` and `ack_index` it had 2 LUTs and 32 carry cells
and now has 3 LUTs and 16 carry cells (the compare alone).

### 2.3 Slot select and configuration

The host reads the slot status only in the cycle of `slot_done`, and in that
cycle the loader's `load_failed` and `config_select` equal the finished
slot's status bits and hash select, which the loader testbench checks on
every build. The host now takes those two outputs in place of the three
32-way multiplexers. The dispatcher's copy of the configuration is latched
by `alz_core` from the SLOT_LOAD handshake, in the same cycle as the loader's
own register, so it equals what the multiplexer gave when the copy is
written. The loader's 32 configuration registers then have no reader, and
synthesis removes them. The host and the dispatcher each latch their own
copy of the slot number, with keep. In the whole-design netlist the slot
select bits have 8 to 11 loads (host copy) and 30 (dispatcher copy), against
96 to 743 before.

## 3 Results

### 3.1 Units alone

Every unit was synthesized with the steps of `flow/synth.ys`

    yosys -p "read_slang <package> <unit files> --top <unit>; \
      synth_ecp5 -top <unit> -nowidelut -run begin:map_gates; \
      techmap -map +/techmap.v t:\$alu r:Y_WIDTH<=12 %i; \
      synth_ecp5 -top <unit> -nowidelut -run map_gates:; write_json u.json; stat"

and placed and routed alone with

    nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --json u.json \
      --freq 133.33 --placer static --seed S

`alz_host` and `alz_loader` are unchanged files, so their netlists and
figures are those of before, on seed 1 only. Their resets now come from the
tree in `alz_core`, which only the whole design shows. Cell counts are from
yosys `stat`, TRELLIS_COMB from the nextpnr device report.

| Unit | LUT4 | CCU2C | TRELLIS_FF | DP16KD | RAMW | TRELLIS_COMB |
|---|---|---|---|---|---|---|
| alz_formatter before | 552 | 245 | 397 | 16 | 0 | 1,124 |
| alz_formatter after | 530 | 252 | 366 | 16 | 0 | 1,120 |
| alz_host (unchanged) | 3,066 | 387 | 1,824 | 1 | 14 | 4,064 |
| alz_loader (unchanged) | 2,030 | 21 | 2,825 | 2 | 32 | 2,278 |

The routed Fmax of each run is given below, against the aim of 133 MHz.

| Unit | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|
| alz_formatter before | 133.10 MHz | 129.53 MHz | 124.05 MHz |
| alz_formatter after | 148.57 MHz | 137.14 MHz | 149.54 MHz |
| alz_host (unchanged) | 147.54 MHz | not run | not run |
| alz_loader (unchanged) | 120.55 MHz | not run | not run |

### 3.2 Whole design

The whole design (`alzette_top`) was synthesized in the same way, on the RTL
of ad228cc and on that RTL with the two changed files, and packed with
`nextpnr-ecp5 --pack-only`. The first figure equals the 72,363 logic cells
recorded for ad228cc with the 12-bit rule.

| Figure | Before | After | Change |
|---|---|---|---|
| LUT4 | 54,111 | 52,742 | -1,369 |
| CCU2C | 3,361 | 3,368 | +7 |
| TRELLIS_FF (packed) | 42,838 | 41,520 | -1,318 |
| TRELLIS_COMB | 72,363 (86 %) | 71,012 (85 %) | -1,351 |
| DP16KD | 199 | 199 | 0 |
| TRELLIS_RAMW | 1,645 | 1,645 | 0 |

### 3.3 Formatter paths

The formatter's worst path is the checksum adder behind the frame word
multiplexer, before and after (7.51 ns and 6.73 ns on seed 1). Two
intermediate versions were slower. The first, with one span behind the
acknowledgement multiplexer and the 32-bit `reported - sent` still in the
frame start test, reached 113.29 MHz, its worst path running through that
subtraction into the frame state enables. With `reported != sent` it reached
128.37 MHz, and the worst path was then the 32-bit compare feeding the span
subtraction in series:

    clk-to-q  0.40  0.40 Source ack_point_TRELLIS_FF_Q.Q
    ...
    routing   0.12  7.79 Net retain_full_TRELLIS_FF_Q_DI
    3.50 ns logic, 4.29 ns routing

Forming both spans side by side removed it and gave the 148.57 MHz above.

## 4 The 12-bit carry-chain rule on the acknowledgement path

The area flow maps adders and comparators of up to 12 bits to LUTs. No cell
of that size lies on the acknowledgement path, before or after the change,
so the rule leaves it as it was. In `alz_host` the input cone of `cmd_ack`
holds only two 4-bit equality compares, `ack_index` loads `arg` directly, and
`ack_new` is a 32-bit compare that stays a carry chain. In the formatter the
path holds the 32-bit `ack_index > ack_point` compare, the 13-bit spans and
the 14-bit replay guard spans, all above 12 bits. The spans need 13 bits to
hold bit 12, so they stay carry chains. The cones were listed from the
netlist at the `map_gates` stage, before the techmap. The long chain that
`take` drove into `held` was removed by the change of section 2.2, not by
the rule.

## 5 Loader writes through a register tree

The word table write port (`table_write`, `table_slot`, `table_row`, the
54-bit row and the slot registers) leaves the loader from registers and goes
to the 32 word tables, each of which registers it again. A tree between them
must be built inside `alz_front`, whose single port fans out to the tables,
so it was not built here. Whether the loader's write timing allows it was
checked instead.

The loader writes rows, the NEXT list and the slot registers only while it
builds a slot. The host answers SLOT_LOAD only after `slot_done`, and it takes
no further command until that answer has left the transmit FIFO, so a
PASS_START takes effect at least five cycles after the last write (the four
words of the answer and the start register). The first lookup waits further
for lane words, which cross to the SDRAM domain and back. The slot's enable
(`slot_loaded`) rises with the last configuration write, and nothing reads
the new table before a pass starts.

A copy of the design with two register stages on every table, list and slot
configuration write, and none on the slot enables, passed six of the
short top-level runs (basic_a, basic_c, reset_soft, abort_restart, power_on
and pll_a_loss, ten tests). A tree of two levels is therefore safe for the
loader. The copy was an experiment and is not committed.

## 6 Tests

The tests below were run on the final RTL. The top-level set ran on a copy
of the RTL of ad228cc with the two changed files (`TBTOP_RTLDIR`), so that
units being changed in the working tree at the same time could not mix in.

| Command | Result |
|---|---|
| `make tb-host tb-loader BUILD=<folder>` | passed (tb_host 8,652 checks, tb_replay 14 cases, loader 4 seeds, directed and self-tests) |
| `make -f tb/dispatch/Makefile dispatch-formatter BUILD=<folder>` | passed, 5 plans |
| `Valz_formatter --test=random --inject=checksum` | failed as it must |
| formatter lockstep against ad228cc, five plans | no difference |
| `make tb-top-short BUILD=<folder> TBTOP_PAR=2 TBTOP_RTLDIR=<copy>` | 20 runs, 28 tests passed, 22 planted faults caught, 17 min |
| `make tb-top-short BUILD=<folder> TBTOP_PAR=2` on the working tree of 2a337ec | 20 runs, 28 tests passed, 22 planted faults caught |
| `make lint BUILD=<folder>` on the same working tree | passed |

The same top-level set also passed midway, on the first formatter version.

`tb/top/Makefile` now builds in `<BUILD>/tbtop` when a BUILD folder is given
to the top Makefile, and in `build/tbtop` otherwise as before. Until then
`make tb-top-short BUILD=...` built and ran in `build/tbtop` whatever BUILD was.

## 7 Not done and open

- No routed whole-design run was made after the change, so run J's path has
  not been measured again. The figures above are synthesis and packing
  figures, and unit timing alone.
- `pass_start` is still one register in `alz_host` that reaches the front
  end, the dispatcher, the formatter and the pass FIFO. The dispatcher forms
  its flush as `rst || start` in one gate in front of the whole unit, so a
  path from the host through that gate remains. Copies registered from the
  host's `cmd_start` would remove it.
- The reset copies end at the unit ports. How `alz_front` and `alz_dispatch`
  spread their copy inside the unit was not changed.
- `held` is now a 32-bit difference without a register, and the host
  registers it (`held` flag and register reads). That is a new path between
  the units of one subtraction.
- `alz_loader` misses 133 MHz alone (120.55 MHz, seed 1), from the set index
  through the third-way compare into the state decode. It is unchanged here.
- `alz_host` and `alz_loader` were run on seed 1 only. The gate-level and
  four-state runs and the coverage run were not repeated.
- No top-level case builds a slot that fails every hash select, so the new
  source of the host's failed status (`load_failed`) is checked at the top
  level only for loaded slots. The loader testbench checks `load_failed` and
  `config_select` on its failing builds.
