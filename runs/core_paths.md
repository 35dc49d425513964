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

## 8 Registered block RAM reads and reset copies near their loads

### 8.1 Cause

Runs O1 to O4 of the whole-design record (commit 63deac1) left two kinds of
path that start at a block RAM read port with no output register. The receive
FIFO's DP16KD took 4.10 ns from the clock before the host's parser logic
(run O4, core_clk), and the host write FIFO's took 4.26 ns before the mover's
frame state (runs O1 and O2, sdram_clk at 119.67 and 126.94 MHz). In
`alz_async_fifo` the read data register is the block RAM's own output latch,
so every consumer of a deep FIFO started its cycle with that delay. Run N1
also had its worst ext_clk path start at `ext_rst`, 4.65 ns across the die
into an X-drop unit's clock enable, because `ext_rst` reached all sixteen
units and the array's shared logic from one synchronizer register.

### 8.2 Changes

`alz_async_fifo` has a new parameter `OUTPUT_REG`. With it set, the block RAM
read goes into a first register (`ram_word`, which yosys merges into the
DP16KD read port) and from there into `rd_data`, a fabric register. The read
side stays show-ahead, the order of the words is kept and the throughput
stays one word per read cycle. Yosys 0.69 maps the block RAM with
`REGMODE_B = "NOREG"` in either case, because its DP16KD description has no
output register, so the second stage is a row of 32 to 58 TRELLIS_FF in the
fabric. In the synthesized netlist every `rd_data` bit of the FIFOs below is
a TRELLIS_FF whose D input is a DP16KD data output and which drives one or
two loads. The parameter is set on these FIFOs:

| FIFO | Size | Read clock | Consumer |
|---|---|---|---|
| `receive_fifo` | 512 x 33 | core_clk | host parser |
| `host_write_fifo` | 512 x 58 | sdram_clk | chunk mover head register and frame state |
| `lane_fifo[0..1].words` | 512 x 32 | core_clk | lanes |

The transmit FIFO feeds the bridge's own buffer on bridge_clk, which met
100 MHz with 44 % or more to spare in runs O1 to O4, so it was left as it was.
The fetch data, issue, report, copy, fetch request and pass FIFOs are built in
LUT RAM (TRELLIS_DPR16X4) and already read into a fabric register.

`alz_ext_array` now has a reset tree of seventeen registers with `keep`, one
for the shared issue sequencer, arbiters and input registers and one for each
X-drop unit, built like the core tree of section 2.1. The array's issue,
copy and fetch-data ready also fall with `ext_rst` itself, because in
simulation a copy set by a rising edge reads clear before the first clock
edge after power-on. The extension testbench stopped on this at cycle 0 with
the first version of the tree.

The loader's slot number leaves the loader from three registers: the build
state's own `slot`, `table_slot` for the 32 word tables and `next_slot` for
the dispatcher's NEXT lists, each a process with `keep` and loaded on the same
edge. `core_rst` already drove only the tree of section 2.1, which is
unchanged. The host's reset copy is left alone because the SOFT_RESET change
to the transmit FIFO reworks that wiring at the same time.

### 8.3 Latency

The changes add the cycles below. Every other latency is unchanged.

| Event | Added |
|---|---|
| Word written to the receive, host write or a lane FIFO, until it shows at the read side | one read-clock cycle |
| Words a FIFO with `OUTPUT_REG` holds | one more (2^DEPTH_LOG2 + 2) |
| Release of the X-drop units and the array's shared logic after `ext_rst` falls | one ext_clk cycle, all parts in the same cycle |
| Release of the ext ends of the five FIFOs to the array | none, now one cycle after the array |
| Slot number at the word tables and the NEXT lists | none |

The deassertion order of the design description (section 5.1) still holds.
The array is released before the FIFO ends that serve it, and it shows ready
low while any part of it is held. The core sees the end of an ext reset
through the same synchronizer as before, so the ABORT and EXT_RESET sequences
keep their timing.

### 8.4 Results

The whole design was synthesized with `make synth` and packed with
`make pack` on a copy of commit a020d69 (whose RTL equals that of 63deac1)
with the four changed RTL files, in a build folder of its own. The packed
counts compare as follows with the figures of runs O1 to O4 on 63deac1.

| Figure | 63deac1 (runs O1 to O4) | With the changes | Change |
|---|---|---|---|
| TRELLIS_COMB | 60,216 (71 %) | 60,243 (72 %) | +27 |
| TRELLIS_FF | 38,454 | 38,640 | +186 |
| DP16KD | 199 | 199 | 0 |
| TRELLIS_RAMW | 1,377 | 1,377 | 0 |

The 186 flip-flops are the read registers (34, 59 and twice 33), the 17
reset copies and the 10 bits of the two slot copies. Synthesis of the
unchanged copy of a020d69 in the same way gave 45,602 LUT4 and 38,579
TRELLIS_FF against 45,629 and 38,765 with the changes, and the same CCU2C,
DPR16X4 and DP16KD counts. Its load counts are compared below.

| Net | Loads before | Loads after |
|---|---|---|
| `ext_rst` | 655 | 30 |
| array shared reset copy | none | 90 |
| X-drop unit reset copies | none | 37 or 38 each |
| loader `slot` (also `table_slot` and `next_slot` before) | 5 to 33 per bit | 4 to 34 |
| `table_slot` | same net as `slot` | 16 per bit, 64 on bit 4 |
| `next_slot` | same net as `slot` | 1 per bit |

The slot number was a small net before, since the 743-load select of
section 1 was the latched copy in `alz_core` that section 2.3 split. Its copy for the word tables
still reaches all 32 tables from one register, because `alz_front` has one
table port. A copy per branch of the broadcast tree needs a port change in
`alz_front`, which was not made. `flow/unit_usage.py` moves about 900 LUT4
among the host, the loader and `alz_core` between the two netlists, with no
change to the host's RTL, so its per-unit split is not a measure of these
changes, and only the totals are quoted.

### 8.5 Tests

Every test below ran on the copy of a020d69 with the changed files, in its
own build folder, so that other work in the tree could not mix in.

| Command | Result |
|---|---|
| `make -f tb/common/Makefile fifo-test` | passed: lint of both settings, 12 runs (depths 16 and 512, both settings, seeds 1 to 3), four planted faults caught |
| `make tb-ext` | passed, self-test failed as required (after the ready fix of section 8.2; the first tree failed at cycle 0) |
| `make tb-loader tb-sdram tb-host` | passed, with their planted faults |
| `make -f tb/top/Makefile tb-top-short TBTOP_PAR=2` | 20 runs, 28 tests passed, 22 planted harness faults caught (first tree version) |
| `make -f tb/top/Makefile tb-top-short TBTOP_PAR=1` | 20 runs, 28 tests passed, 22 planted harness faults caught (final version) |
| `make lint` | passed, on the copy and on the working tree |

The FIFO testbench runs both clocks with half periods that drift between 3.4
and 7.4 ns, random write valid and read ready in bursts of changing rates,
and 60 resets of one side or the other in mid traffic. It checks the order
and content of every word, that a held word stays still, that no side is
ready or valid in reset, that the level never exceeds the depth, that a full
FIFO holds exactly 2^DEPTH_LOG2 + 1 words (or + 2 with `OUTPUT_REG`), that
a full FIFO streams one word per read cycle, and that every written word
comes out. A run fails if it saw no full write side, no held word, no read
that waited for a word in flight, fewer than five writes in the first ready
cycle after a reset or fewer than ten resets of either side. Each planted fault replaces one line in a copy of the FIFO and
must stop the run with its own message.

| Fault | Configuration | Caught by |
|---|---|---|
| output register ignores `rd_ready` | depth 16, `OUTPUT_REG` | held word changed |
| RAM output register ignores `rd_ready` | depth 16, no `OUTPUT_REG` | held word changed |
| RAM stage refills only when empty | depth 512, `OUTPUT_REG` | 255 gaps in the read stream |
| write side ready during its reset | depth 16, `OUTPUT_REG` | write side ready in reset |

### 8.6 Not done

- No place and route was run on the changed design, so the removal of the
  three paths of runs O1, O2, O4 and N1 is expected from the netlist, not
  measured.
- The transmit FIFO keeps its unregistered read into the bridge.
- The X-drop units' query and data streams, which limited ext_clk on run O3,
  take their block RAM read data straight into logic. Adding one changes
  `alz_xdrop_unit` and `alz_base_stream`, which were not part of this change.
- The four-state, gate-level and coverage runs were not repeated.


## 9 Formatter report-to-send difference, grades 7 and 8

### 9.1 Cause

On runs U2, U3 and U4 of the whole design (`runs/whole_design_pnr.md`
section 15) core_clk stopped at the formatter's difference of its report and
send points, 32 bits wide, and its compare with the largest frame, 10 LUT
and carry levels into `frame_records`. Timed alone, the formatter of 92dd43a
is limited instead by the check sum, which adds the frame word multiplexer's
output in the cycle the word is loaded, and misses 133 MHz on grade 7 by
11 %.

    92dd43a, grade 7, seed 1: word -> next_word -> sum carry chain -> sum
      2.75 ns logic, 5.72 ns routing, 23 logic steps, 118.06 MHz

### 9.2 Changes

The specification's limits bound every difference that the formatter forms.
At most 4,096 results are held (specification, section 7.2), a frame starts
only with the send point at or past the acknowledgement point, and
RESULT_ACK is refused beyond the highest index sent, so the count of waiting
results lies in 0 to 4,096 (13 bits) and the acknowledgement point lies
within 4,096 of the send point either way (a 14-bit signed difference). The
width is derived in the design description, section 4.1. The steps below were
each timed before the next was made.

1. The waiting count is 13 bits, registered at the frame start and clipped
   to 64 records in the header cycle. The 32-bit compares of the send and
   acknowledgement points became the sign of the 14-bit difference that the
   replay guard already formed (b6a0703).
2. The check sum adds each word from `tx_data` a cycle after it is loaded,
   and the check word waits a cycle when the last record word was loaded in
   the cycle before.
3. The cursor stands for the send point between frames, where the two are
   equal (a simulation check watches this), so both differences lose their
   multiplexer.
4. The frame decisions take the difference's sign and the waiting count from
   registers. A cycle after a clear or an acknowledgement starts no frame,
   because those are the only changes that could leave the registered values
   stale in the wrong direction. A jump of the send point to the
   acknowledgement point loads the values that follow it (the held count, and
   no pass). A result taken in the cycle before leaves the count one short,
   which only shortens the frame.

### 9.3 Results

Each netlist was made and routed with

    yosys -p "read_slang rtl/alz_pkg.sv rtl/dispatch/alz_formatter.sv --top alz_formatter; \
      synth_ecp5 -nowidelut -top alz_formatter -json alz_formatter.json"
    nextpnr-ecp5 --85k --package CABGA554 --speed G --out-of-context --freq 133 --threads 1 \
      --json alz_formatter.json --seed S --report report.json

Steps 2 and 3 were routed from copies of the file in the build folder and
never committed. The table gives the last `Max frequency` line of each log.

| Formatter RTL | Grade 8, seed 1 | Grade 8, seed 2 | Grade 7, seed 1 | Grade 7, seed 2 |
|---|---|---|---|---|
| 92dd43a, 32-bit difference | 141.40 | 144.11 | 118.06 | 117.04 |
| step 1 (b6a0703) | 139.55 | not run | 123.24 | not run |
| steps 1 and 2 | not run | 133.48 | 132.64 | 124.61 |
| steps 1 to 3 | 130.58 | 143.62 | 125.02 | 126.55 |
| steps 1 to 4, first form | 166.17 | 153.59 | 146.22 | 144.99 |
| steps 1 to 4 (d2d2f32) | 171.67 | 168.98 | 147.49 | 151.40 |

The first form of step 4 also skipped the cycle after a jump of the send
point. That delayed the replay frame after RESUME by one cycle, so an
acknowledgement sent right behind RESUME arrived first and no replay frame was
open, and the top-level test `host_open_frame` failed (PASS_START answered
with ACK where BUSY was expected). The final form gives the replay frame its
former cycle, and the test passes.

The final RTL meets 133 MHz on both grades and both seeds, by 11 % on grade 7.
It takes 514 LUT4, 200 CCU2C and 395 TRELLIS_FF (523, 256 and 366 before)
and 988 TRELLIS_COMB after placement on grade 7, seed 1. The limiting paths
are the frame state into the enables of the record register and the
retention block RAM's output into the same register (5.25 ns of which is the
block RAM's own delay).

    final, grade 7, seed 1: state -> word CE -> current CE
      1.50 ns logic, 5.28 ns routing, 5 logic steps, 147.49 MHz

### 9.4 Tests and what was not run

The formatter testbench (`make tb-dispatch`) passes on every step, and its
planted check-sum fault still fails. Step 1 gave the frames, cycles and
stalls of 92dd43a on all five tests and eight random seeds. Steps 2 to 4 move
some frames by a cycle, so the random test sends 6,950 frames instead of
6,958 on seed 1, with every record and check word correct. Built from a copy
without the cursor update of the replay jump, the random test stops on the
check that the cursor equals the send point between frames. The top-level
short set passed on d2d2f32 (`make -f tb/top/Makefile tb-top-short
TBTOP_PAR=2`: 33 runs, 47 tests, 23 planted harness faults caught). The whole
design was synthesized and packed on c64ad1e (`make pack`: 67,475
TRELLIS_COMB of 83,640, 80 %, and 200 DP16KD) but not placed, so the effect
of these changes on core_clk is expected from the unit, not measured. Seed 3
was not run.

## 10 Dispatcher groups of the first grade-7 survey

The first placement of the whole grade-7 structure left seven dispatcher
groups and the formatter's retention write enable short of core_clk. The
changes and their out-of-context figures are recorded in the out-of-context
timing record of the dispatcher and formatter, section 9. The table below
maps each surveyed group to its change.

| Group | Slack (ns) | Change |
|---|---:|---|
| `table_write` D | -1.57 | lane and table-write condition registered in the cycle before MERGE |
| `hsp` enables, 44 ends | -1.37 | fields load whenever the HSP register is free |
| `drop_step` D | -1.17 | drop fire formed without the wait room and reserved unit |
| `hold` D | -1.04 | lane decodes of MERGE and SELECT to RESOLVE registered |
| `issue` enables, 29 ends | -0.96 | fields load whenever the issue register is free |
| `replay` D | -0.94 | as `hold` |
| `read_out_valid` enable | -0.30 | unchanged, it still follows `issue_ready` |
| formatter retention write enable | trace | take, index and record registered before the write |

The formatter groups of the same survey (cursor, fetch, frame_first and
state enables) were answered by the registered frame decisions of section 9.
The whole design was not placed again here, so whether any of these groups
remains on core_clk is not known.
