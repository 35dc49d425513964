<!-- ======================================================================== -->
<!-- area_dispatch.md    Logic area of the dispatcher                         -->
<!-- ======================================================================== -->

# Dispatcher logic area on grade 8

## 1 Result

The dispatcher alone now fills 7,046 logic cells, down from 9,611, a saving of
2,565 cells or 26.7 %. Its seeds and outcomes are unchanged cycle for cycle,
its rate in the dense-load unit test stays at 0.951 seeds a cycle, and its
Fmax alone on placer seeds 1 to 3 is 116.5 to 119.8 MHz against 104.8 to
111.9 MHz before. It still misses the 133 MHz aim of the out-of-context
record.

The table below compares the RTL of commit ad228cc with the RTL of this record.
Both were measured alone with the commands of section 2 on the same seeds. The
cell counts are those of yosys `stat`, TRELLIS_COMB is nextpnr's count of logic
cells.

| Figure | Before | After |
|---|---:|---:|
| LUT4 | 5,529 | 4,006 |
| CCU2C | 918 | 701 |
| TRELLIS_DPR16X4 | 288 | 212 |
| TRELLIS_FF | 5,543 | 4,881 |
| DP16KD | 46 | 46 |
| MULT18X18D | 0 | 2 |
| TRELLIS_COMB (nextpnr) | 9,611 | 7,046 |
| Max frequency, seed 1 (MHz) | 109.30 | 119.79 |
| Max frequency, seed 2 (MHz) | 104.84 | 116.46 |
| Max frequency, seed 3 (MHz) | 111.89 | 118.81 |

    Info:         TRELLIS_COMB:    9611/  83640    11%      before
    Info:         TRELLIS_COMB:    7046/  83640     8%      after
    ERROR: Max frequency for clock 'clk': 109.30 MHz (FAIL at 133.33 MHz)   before, seed 1
    ERROR: Max frequency for clock 'clk': 119.79 MHz (FAIL at 133.33 MHz)   after, seed 1

## 2 Commands

Each netlist was synthesized and placed alone, with the package files and the
nine dispatcher files in the order of `tb/dispatch/Makefile`:

    yosys -q -p "read_slang rtl/alz_pkg.sv rtl/dispatch/alz_dispatch_pkg.sv \
      rtl/dispatch/alz_diag_index.sv rtl/dispatch/alz_dispatch_fifo.sv rtl/dispatch/alz_dispatch_ram.sv \
      rtl/dispatch/alz_dispatch_lutram.sv rtl/dispatch/alz_diag_table.sv rtl/dispatch/alz_dispatch_feed.sv \
      rtl/dispatch/alz_dispatch_wait.sv rtl/dispatch/alz_dispatch.sv --top alz_dispatch; \
      synth_ecp5 -top alz_dispatch -nowidelut -run begin:map_gates; \
      techmap -map +/techmap.v t:\$alu r:Y_WIDTH<=12 %i; \
      synth_ecp5 -top alz_dispatch -nowidelut -run map_gates:; write_json u.json; stat"
    nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --json u.json \
      --freq 133.33 --placer static --seed 1 --log pnr.log

Seeds 2 and 3 repeat the second command with `--seed 2` and `--seed 3`.

## 3 Changes

Every change below keeps the dispatcher's ports and its behaviour at the ports
in every cycle. This was checked after each step with a copy of the unit
testbench in the build folder that hashes, in every cycle, each handshake, each
payload that is valid and each counter. Its 15 runs (the filter runs of
`tb/dispatch/Makefile`, two further random runs, a dense rate run and two runs
at the ends of the position range) gave the same hashes as the RTL of ad228cc.
The copy is not part of the repository.

The column gives the change of the logic cell estimate from yosys (LUT4 plus
twice CCU2C plus six times DPR16X4) at each step, which leaves out the carry
feed cells that nextpnr adds.

| Step | Change | Estimate |
|---|---|---:|
| 1 | In-flight compare kept as 2-bit slices and an AND tree | -428 |
| 2 | Index compare of the superseded flags kept the same way | -153 |
| 3 | Published right ends in one 16 x 13 distributed RAM per lane | -202 |
| 4 | One set of wait-buffer bound compares for the three checks | -824 |
| 5 | Diagonal index and tag from a multiplier | -360 |
| 6 | Slot base read after the staging buffer | -46 |
| 7 | Two-entry input buffer in flip-flops | -28 |
| 8 | Position dropped from the expanded seed | -346 |
| 9 | Wait-buffer room registered | +57 |
| 10 | Table clear writes the tag alone | -36 |
| 11 | Tag compare before the lookup buffer | -47 |

Steps 1 and 2. The delay-driven mapping (`abc9 -W 300`) built each 28-bit
equality of the in-flight compare from about 34 LUTs, against 21 for 2-bit
slices and an AND tree of the same depth. The slices are now kept wires.

Step 3. The 16 right ends were read through a 16-input AND-OR per lane. They
are written by one port only, the progress report, so a distributed RAM per
lane read by the encoded match holds them.

Step 4. The published end, the new coverage and the successor query are never
checked in the same cycle: a published end reaches the wait buffers one cycle
after an IDLE cycle, the select and rescan follow MERGE and RESOLVE. They now
load one set of registers (unit, low bound, high bound) that both lanes' wait
buffers compare against, two 13-bit compares per entry instead of four, and a
simulation check stops the run if a published end meets a select or rescan.
The check was seen to fire with the published end delayed by two further
cycles. The survivor's query is read from the seed copy instead of an 8-input
AND-OR.

Step 5. With a = floor((d + 18,432) / 1,024), the tag is floor(a / 9), taken as
floor(a x 233,017 / 2^21), which is exact for every a below 2^21 because
9 x 233,017 = 2^21 + 1. The product is formed in one MULT18X18D per lane with
fabric registers on both sides, and the index needs only the low four bits of
a - 9 x tag. The exhaustive index test of `tb/dispatch/Makefile` passes for
every diagonal from -8,191 to 2^27 - 1.

Steps 6 and 7. The slot base went through the staging buffer with each seed.
It is now read from the slot copy two stages later, which gives the same value
because slots are configured between passes. The two-entry input buffer used
ten 16-deep distributed RAMs, which cost more than 80 flip-flops and a
multiplexer.

Step 8. The 27-bit position ran through the feed queue, the lookup buffer, the
wait buffers and the completion copy, although p = d + q and d follows from the
index and tag. The found stage now forms floor(d / 1,024) modulo 2^17 from the
tag and the index, the in-flight copies keep that instead of the position, and
the issue adds the index's low ten bits and q. The HSP start becomes
d + qs, one addition instead of two. The feed queue shrinks from 38 to 24
distributed RAMs per lane, the lookup buffer from 29 to 22 and the seed copy
of each wait buffer from 12 to 5.

Step 9. The placement after step 8 reached 94.90 MHz on seed 1, limited by the
wait-buffer valid bits through the free-entry OR, the fire and the allocation
enables of the in-flight entries. The room flag is now registered from the
next valid bits, so the fire sees it from a register. The flattened estimate
grew by 57 cells, while each wait buffer alone kept its 374 LUTs, so the
growth is taken to be a different mapping of the surrounding logic.

Step 10. An entry whose tag differs from the seed's own is read as empty, and
its coverage is never used, so the pass-start clear now zeroes the tag only.

Step 11. The lookup buffer held the 14-bit tag of each table entry. The tag
compare now takes place as the entry is written to the buffer, which then
keeps one bit instead of 14 and needs three distributed RAMs fewer per lane.

## 4 Checks

`make tb-dispatch BUILD=build/disparea` passes, including the four runs of
`dispatch-fail-check` that must fail. The filter set gained a random run with
lane 1 at the last positions of a 2^27-base chunk and lane 0 at position 0
(`--near-zero --near-end`), because the position is now formed again from the
diagonal. It passes on the RTL before and after the change, with the same
output hash. The rate scenario gives 0.951 seeds a cycle before and after.

    rate: 10086 expanded seeds a lane in 10603 cycles, 0.951 a cycle

The top-level short set was run on the RTL of ad228cc with the dispatcher files
of this record, in a build-folder copy of `rtl/` so that the files other units
were changing at the same time did not enter the run:

    make tb-top-short BUILD=build/disparea TBTOP_BUILD=build/disparea/tbtop \
      TBTOP_RTLDIR=build/disparea/iso/rtl TBTOP_JOBS=1 TBTOP_PAR=2

It passed with 28 cases in 20 runs, none failing and none listed as a known
miss, and the planted faults were all caught.

    28 passed, 0 failed
    runs: 0 failed as listed in known_misses.txt, 0 not as listed
    22 passed, 0 failed

Verilator lint (`-Wall`) of `alzette_top` on the same copy is clean.

## 5 Not done and open points

The following were considered and left out.

- A narrower tag compare in the in-flight compare or the superseded flags. The
  specification bounds the diagonals of the seeds taken at one time, but not
  how long an extension stays in flight, so two in-flight diagonals of one lane
  and index may differ in tag by any amount.
- A 16-entry feed queue, which would save about 190 cells per lane. The queue
  credits cover the seeds between the expansion and the decision, about 15
  cycles at full rate, and the rate scenario is limited by the credits already.
- Serving the issue from the completion copy. The two reads can fall in the
  same cycle, so one would wait and the issue timing would change.
- The feed queue in block RAM. Its registered read would add a cycle after each
  replay, and the device has 9 block RAMs left.
- Slices for the three same-diagonal compares of each lane, which forward an
  allocation to the stages behind the decision. They saved 30 cells of the
  estimate (7,016 logic cells), but seed 1 then placed at 113.61 MHz against
  119.79 MHz, limited by the fire into the superseded flags. The spread between
  seeds is as large as the difference, and the change was returned rather
  than placed again.

Open points:

- The dispatcher still misses 133 MHz alone. On seeds 2 and 3 the limit is the
  fire into the allocation enables of the superseded flags, a group that
  section 4 of the out-of-context record lists. On seed 1 it is the completion
  state through the send selection (the excluded unit and the lowest candidate)
  into the picked unit, 8.35 ns. Hold timing and grade 7 were not checked.
- The two MULT18X18D blocks are the first in the design. The netlist runs of
  `tb/gate` and `tb/fourstate` read only the stand-in models of the primitives
  the design used before, so they need a MULT18X18D model before they can run
  on this netlist. They were not run here.
- The whole design was not synthesized or placed with this RTL.

## 6 Restructured decision loop

### 6.1 Cause

In the routed whole design the decide-to-send loop limited core_clk: the
decision valid bit, the wait-buffer room, the feed commit, the allocation fire
and the busy bits into the to_send enables, 11.77 ns with 9.03 ns of routing.
Alone, the same loop held the dispatcher at 116.5 to 119.8 MHz (section 1).
The fire gated the take enable of every stage behind the decision, the write
enables of the five in-flight copies and the two lanes' grant, so it fanned
out to several hundred registers, and the grant of one lane read the other.
At the densest load of the specification (back-to-back 100-base homologies in
both lanes, 0.9 seeds a cycle) the unit test measured 0.875 and 0.820 seeds a
cycle, mostly because the eight-entry wait buffer filled behind the first
extension of each homology and stalled the decision.

### 6.2 Change

The design is described in section 3 of the design document. In short:

1. No stage behind the feed queue waits for the decision. The lookup buffer
   and its credits are gone, and a look stage takes its place. A seed that
   cannot act registers a miss, and the lane is cleared and rewound to it in
   the next cycle, as a completion already did.
2. Each lane holds a reserved idle unit, so an extension decision reads one
   register and the lanes no longer share a grant.
3. Each lane writes its reserved unit in every cycle over its own bus, so the
   fire drives no write enable. The completion and issue copies have a bank
   per lane.
4. The wait buffer holds 32 seeds in a ring in decision order. Its room flag
   comes from the pointers of the previous cycle with one slot in hand, the
   tail slot is loaded in every cycle with room, and the survivor is selected
   from the entry registers by the one-hot.
5. Placement then showed, in turn, the NEXT-walk address, the drop counts,
   the survivor pick, the merge of a completion, the reissue decode, the table
   write and the joins. The staging buffer head and its chain test are
   registers, each NEXT entry carries its end flag as a ninth bit, the drop
   counts are summed in two registered steps, a published end drops its seeds
   one cycle after the check, a completion spends one cycle (LIVE) on the
   compares of the live cut, and the reissue, the table write and the
   same-diagonal compares of the joins are registered one cycle ahead.
6. `seed_ready`, `report_ready`, `issue_valid` and `hsp_valid` are gated with
   `rst`, so no transfer is offered or taken while the dispatcher is held in
   reset (ABORT), and `issue_valid` is also low during `ext_reset`. Before,
   `seed_ready` and `report_ready` were high throughout the reset.

### 6.3 Result

The table below compares the RTL of commit 827ff09 (section 1) with the RTL
of this record. Cells and frequencies were taken with the commands of section
2 on placer seeds 1 to 3. The rates are those of
`Valz_dispatch --scenario=rate --seeds=10000 --passes=1` with the options
given, built from each RTL with the testbench of this record.

| Figure | Before | After |
|---|---:|---:|
| LUT4 | 4,006 | 7,308 |
| CCU2C | 701 | 1,356 |
| TRELLIS_DPR16X4 | 212 | 198 |
| TRELLIS_FF | 4,881 | 7,382 |
| DP16KD | 46 | 47 |
| MULT18X18D | 2 | 2 |
| TRELLIS_COMB (nextpnr) | 7,046 | 11,994 |
| Max frequency, seed 1 (MHz) | 119.79 | 137.84 |
| Max frequency, seed 2 (MHz) | 116.46 | 131.20 |
| Max frequency, seed 3 (MHz) | 118.81 | 132.31 |
| Rate, no options | 0.951 | 0.974 |
| Rate, `--homology-words=90` | 0.875 | 0.929 |
| Rate, `--homology-words=90 --extension-cycles=60 --extension-steps=4` | 0.820 | 0.930 |
| Rate, `--homology-words=90 --extension-cycles=150 --extension-steps=4` | 0.718 | 0.859 |

    rate: 10080 expanded seeds a lane in 10847 cycles, 0.929 a cycle
    rate: 10080 expanded seeds a lane in 10840 cycles, 0.930 a cycle
    Info: Max frequency for clock 'clk': 137.84 MHz (PASS at 133.33 MHz)    seed 1
    ERROR: Max frequency for clock 'clk': 131.20 MHz (FAIL at 133.33 MHz)   seed 2

Both densest-load runs now pass 0.9 seeds a cycle. A homology loses about
seven cycles, all of them to the completion's hold and replay, and the wait
buffer no longer fills. With 150-cycle extensions about 36 seeds choose to
wait before the first published end, more than the 31 usable slots, so the
misses return and the run stays below 0.9. A run with a 16-entry buffer
(`-GWAIT_DEPTH=16`) gave 0.928 and 0.859 on the two densest runs, which is why
the depth is 32.

The decision loop is no longer on top of any placement. Seeds 2 and 3 are
limited by the refill of a lane's reserved unit after an allocation, which
runs from the replay request through the allocation, the refill grant and the
pop into the free count (7.62 and 7.56 ns, with 5.22 and 5.52 ns of routing):

    replay_request -> hold -> lane_alloc -> give -> free_pop -> free_count adder   7.62 ns

Each placement on the way showed a new limit, listed below with the fix that
followed. Runs 11 to 13 are those of the out-of-context timing record, section 6.

| Placement | Seeds 1, 2 (MHz) | Limit | Fix |
|---|---|---|---|
| 1 | 105.66, 103.80 | drop popcount, free-list refill decode | popcounts registered, head unit registered |
| 2 | 117.74, 121.55 | NEXT-walk list address from the staging RAM | staging head in flip-flops |
| 3 | 111.41, 124.72 | fire into the joins, published-end compare into the wait valid bits | joins on the extend choice, drop one cycle after the check |
| 4 | 124.75, 129.23 | fire into the wait insert, survivor read through the encoder | insert formed from registers, survivor selected by the one-hot |
| 5 | 107.48, 111.11 | survivor encode in the pick | one-hot select, head registered at the select |
| 6 | 125.55, 126.79 | live-cut compares into the merge, list address | LIVE state, chain test registered |
| 7 | 118.54, 134.07 | drop popcount of 32 entries | summed in two registered steps |
| 8 | 134.43, 131.65 | reissue decode into the lane buses | reissue registered per lane |
| 9 | 134.07, 120.39 | table write enable into the block RAM address | table write registered |

The logic grew by about 4,950 cells. Most of it is the two 32-entry wait
buffers (two 13-bit compares and 32 flip-flops a slot), the per-unit select
between the two lane buses and the second banks of the completion and issue
copies. The dispatcher was already over the requirements' estimate for the
filter and formatter. In the whole design of the whole-design record, which
used 60,246 of 83,640 logic cells, this adds about 6 % of the device.

### 6.4 Checks

`make -f tb/dispatch/Makefile` runs of the filter set pass on the new RTL,
with two new runs that abort passes (`--aborts`) and the two densest-load rate
runs, which fail below 0.9. Every cycle with `rst` asserted now checks that
`seed_ready`, `report_ready`, `issue_valid` and `hsp_valid` are low, and the
abort runs assert `rst` for 1 to 8 cycles in mid-pass with every input
offered, then run the pass again and compare it with the reference. Built with
the dispatcher files of 827ff09, the new check fails:

    FAIL cycle 0: in reset, seed_ready 3 report_ready 1 issue_valid 0 hsp_valid 0
    FAIL 20 cycles with a transfer offered or taken in reset

`make tb-dispatch BUILD=build/dispatch/final` passes on the final RTL,
including lint, the index test, the formatter, the four runs of
`dispatch-fail-check` that must fail and the six protocol scenarios.

`make -f tb/top/Makefile tb-top-short BUILD=build/dispatch` was run once on
the working tree, which held other units' uncommitted changes as well. It
reported 42 runs passed and one failed (`power_random`, a new reset-port run
whose three failures are the SDRAM chunk FIFO, the pass command FIFO and the
fetch request FIFO, none of them a dispatcher port), and the 22 planted
harness faults were all caught.

    42 passed, 1 failed
    runs: 0 failed as listed in known_misses.txt, 1 not as listed
    22 passed, 0 failed

The counters were seen to catch a fault of this change. With the published-end
drop registered but an entry allowed to be matched by two published ends in a
row, four of the twelve filter runs failed on their drop counts while their
extensions and HSPs matched.

### 6.5 Not run and open points

- The 133 MHz aim is met on seed 1 only. Seeds 2 and 3 miss by 0.12 and
  0.06 ns on the reserved-unit refill (out-of-context timing record,
  section 6).
- The 150-cycle densest-load run stays at 0.859 seeds a cycle. Extension
  times of a real unit at that load were not measured here.
- The logic grew by about 4,950 cells and the dispatcher uses one more block
  RAM. The whole design was not synthesized or placed with this RTL.
- The Murphi model of the dispatcher pipeline still has the stalls of the
  previous structure. The miss and rewind, the ring order of the wait buffer
  and the one-cycle delay of the published-end drop are not modelled.
- Grade 7, hold timing and the netlist runs of `tb/gate` and `tb/fourstate`
  were not run.
- The reset check was seen to fail on `seed_ready` and `report_ready` of the
  previous RTL. No fault was planted in the `issue_valid` or `hsp_valid` gate,
  and the abort runs only catch one of those if it is high when an abort
  falls.

## 7 Findings on the restructured dispatcher

### 7.1 Result

Six possible faults of the restructure of section 6 were examined against
the RTL. Three of them (the full wait ring, the miss replay and the ext reset
with an issue pending) are not present in the RTL. A check was added for each
one, and each check was seen to fail on a copy of the RTL with the fault
planted. The other three are real. They limit the rate
and do not lose or repeat any seed, and none of them is fixed here. The RTL
logic is unchanged, because every addition to the RTL is a simulation-only
assertion or a Verilator access comment.

The table below lists the findings in order of severity.

| Finding | In the RTL | Why | Check |
|---|---|---|---|
| Full wait ring reads as empty | no | head, tail and count have six bits, so a count of 32 holds room low | ring assertions, 250-cycle rate run fills the ring |
| Missed seed lost at the rewind | no | the rewind moves the read pointer at the end of its cycle, and the seed popped in it is a younger one that the clear discards | fire against the commit pointer, every cycle |
| Ext reset with an issue pending sends a unit twice | no | the ext reset clears the pick, read-out and issue stages | `--reset-on-issue` run |
| Ring order holds slots behind a seed that waits for the completion | yes | the head passes invalid slots only | `--left-seed` rate runs, figures below |
| Depth 32 against the fetch latency | yes | the seeds of the fetch time all wait | `--fetch-cycles` rate runs, target `dispatch-rate-fetch` |
| Lane waits a cycle for its refill after a double allocation | yes | the free list refills one lane a cycle | miss count in every run |

### 7.2 Full wait ring

Room is registered from the pointers of the previous cycle and compares the
count with 31, so three inserts in a row from a count of 29 leave 32 entries.
The ring therefore does reach all 32 slots, one more than the 31 usable slots
assumed in section 6.3, and the head pointer then equals the tail pointer
modulo 32. The RTL keeps the pointers and the count at six bits, so a full
ring reads as 32 and room stays low until the head moves. The description of the room flag in the
design document is corrected to say so.

Three assertions now run in every cycle in `alz_dispatch_wait`: an insert
must land on an invalid slot, the count never exceeds the depth, and the
one-hot tail select matches the tail pointer. The new run below fills the ring
to 32 entries in both lanes and compares its results with the reference. A
probe copy of the RTL counted 5,043 cycles with a full ring in that run.

    Valz_dispatch --scenario=rate --seeds=10000 --passes=1 --homology-words=90 \
      --extension-cycles=250 --extension-steps=4 --min-rate=0

With five-bit head, tail and count planted in a copy, that run stops at once:

    %Error: alz_dispatch_wait.sv:117: Assertion failed in TOP.alz_dispatch.g_wait[0].waiting: wait insert into valid slot 0

### 7.3 Miss replay

A seed popped in the cycle of the replay request comes from the read pointer
of that cycle and is cleared by the lane flush. The queue is read again from
the commit pointer in the next cycle, and `replay_request` is low in that
cycle because the miss behind it was blocked. The missed seed is therefore
the next seed to reach the decision. A simulation-only copy of each seed's
queue position now runs beside the six stages, and every fire is checked
against the commit pointer of its lane.

With the rewind planted to act in its own cycle (the head read from the
commit pointer and popped at once), the first filter run stops:

    %Error: alz_dispatch.sv:709: Assertion failed in TOP.alz_dispatch.g_lane[0]: lane 0 fired queue entry 2 with the commit pointer at 1

### 7.4 Ext reset with an issue pending

The pick, read-out and issue stages are cleared by `flush || ext_reset`, and
none of them loads while `ext_reset` is high, so nothing from before the reset
leaves after it. The new run `--reset-on-issue` starts each ext reset in a
cycle with `issue_valid` high, holds `issue_ready` low from then on, and fails
unless every ext reset of the pass met an issue offered and not taken. The
bench already fails an issue to a unit that is still running.

    Valz_dispatch --seed=9 --seeds=1500 --passes=2 --ext-resets=4 --reset-on-issue

With `ext_reset` removed from the clear of the three stages, the run fails:

    FAIL cycle 18095: unit 3 issued while busy
    FAIL cycle 19320: unit 0 issued while busy

The three earlier runs with ext resets (seeds 3, 4 and 8) also fail on that
copy, so the fault would have been caught before. The new run makes sure that
every ext reset of it meets the case.

The abort runs now also empty the model of the extension units and its report
queue while `rst` is held, as the specification resets the core and the
extension domain together.

### 7.5 Ring order and depth

The densest-load rate was measured with the options below added to
`Valz_dispatch --scenario=rate --seeds=10000 --passes=1 --homology-words=90
--extension-steps=4`. `--fetch-cycles` delays the start of each extension
after its issue, and `--left-seed` adds to each homology one word left of the
extending word that arrives after it. The left word is not dropped by a
published end and waits for the completion. Depths other than 32 were built
with `-GWAIT_DEPTH`. All runs were made on the working tree of this record on
top of commit 62ed3fb, and each run's results matched the reference.

| Extension | Fetch | Left word | Depth 32 | Depth 64 | Depth 128 | Depth 256 |
|---:|---:|---|---:|---:|---:|---:|
| 60 | 0 | no | 0.930 | | | |
| 60 | 0 | yes | 0.930 | | | |
| 150 | 0 | no | 0.859 | 0.930 | | |
| 150 | 0 | yes | 0.766 | | | |
| 250 | 0 | no | 0.788 | 0.931 | | |
| 250 | 0 | yes | 0.502 | | | 0.931 |
| 330 | 0 | no | 0.664 | | | |
| 330 | 0 | yes | 0.410 | | | |
| 86 | 47 | no | 0.658 | 0.859 | 0.930 | |
| 86 | 147 | no | 0.387 | 0.450 | 0.770 | 0.931 |
| 86 | 247 | no | 0.267 | 0.297 | 0.546 | 0.930 |
| 86 | 247 | yes | 0.270 | | | 0.744 |

Extension and fetch are in core cycles, and an empty cell was not run. The
fetch of 47 to 247 core cycles is the specification's 35 to 185 ext cycles,
and the 86 cycles after it are its 110 right bases at two a cycle and the left
side. No run missed on a unit. Two lines from the depth-32 runs:

    rate: 10080 expanded seeds a lane in 37728 cycles, 0.267 a cycle
    misses: 0 on a unit (0 with units free), 6722 on wait room

The depth needed is set by the fetch. Every seed of a homology that arrives
between the first fire and the first published end waits, which is about 23
cycles plus the fetch, so 70 to 270 seeds a lane at one seed a cycle. A depth
of 256 holds 0.930 at the longest fetch. It does not fit this structure. The
two 32-entry buffers are the largest part of the 4,950 cells added in section
6.3, and the drop popcount, the oldest-survivor search and the per-slot
compares all grow eightfold at 256 slots, on paths that are already near the
133 MHz aim. The miss is listed (target `dispatch-rate-fetch`, which fails), and
the 0.9 target at the densest load is met only without a fetch and with
extensions up to about 60 core cycles.

The ring order costs rate as soon as the completion takes longer than the 31
inserts that follow the waiting left word. At 150 and 250 core cycles the left
word lowers the rate from 0.859 to 0.766 and from 0.788 to 0.502. Allocation
into any free slot with an insertion stamp for the oldest survivor would
remove this loss, and was not made here. Its search over free slots is a
second priority encoder in the insert path.

### 7.6 Unit refill

When both lanes allocate in one cycle, the free list refills one of them in
the next cycle and the other a cycle later, so an extension decided by the
second lane in that cycle misses and costs about 8 cycles. The bench now
counts the misses of each pass by cause, and a unit miss counts as a refill
miss when the free list still held a unit. The rate runs show none. The
random runs miss mostly because all 16 units are busy, and the refill misses
are 2 to 4 % of the unit misses:

| Run | Unit misses | With units free | Wait-room misses |
|---|---:|---:|---:|
| `--seed=1 --seeds=600`, pass 0 | 1,329 | 27 | 141 |
| `--seed=2 --seeds=600 --near-zero`, pass 0 | 1,595 | 40 | 530 |
| `--seed=5 --seeds=3000 --passes=1` | 8,155 | 271 | 548 |
| `--seed=6 --seeds=1500 --near-zero --near-end`, pass 0 | 4,370 | 127 | 480 |

A second reserved unit per lane would remove them. It adds a second refill
into the free-list pop and free-count adder, which is the path that limits
seeds 2 and 3 today, so it was not made.

### 7.7 Checks

`make tb-dispatch BUILD=build/dispatch2` passes on the final tree, with the
two new filter runs above. The three planted faults were built from copies of
`rtl/dispatch` in the build folder with the filter testbench of this record,
and each failed as shown in sections 7.2 to 7.4. Before the planted runs the
same runs passed on the unmodified RTL.

The RTL of this record synthesizes to the same netlist as that of section 6.
After `read_slang`, `proc`, `flatten` and `opt`, yosys `stat` gives identical
reports for both (4,675 cells), so the out-of-context figures of section 6.3
stand, and no placement was run.

### 7.8 Not run and open points

- The densest-load rate with the specification's fetch latency is 0.267 to
  0.658 seeds a cycle at depth 32, against a target of 0.9. It is a listed
  miss.
- The ring-order loss and the refill misses are not fixed.
- The assertions use `$error`, which stops a Verilator run, so a run shows
  only the first assertion that fails.
- The ring-full run is checked for its results and assertions only
  (`--min-rate=0`), because its rate is that of the depth miss.
- The Murphi model of the dispatcher was not updated.

## 8 Exact-run suppression

### 8.1 Cause and change

The densest load reached the dispatcher as one seed per base of every
homology, about 0.9 seeds a cycle a lane, and every seed that arrived during
the first extension's fetch waited in the ring. At the specification's fetch
latencies the dispatcher took 0.658, 0.387 and 0.267 seeds a cycle (section
7.8). Exact-run suppression drops an expanded seed whose predecessor
(p - 1, q - 1) is a seed of the same slot and lane, because the filter would
drop it in any case.

The test is placed at the expansion, where the seed and its occurrence meet
and no filter state is read. Each seed carries the database base at p - 1
and a flag for p - 1 inside the lane's range, taken from a 24-bit lane
shifter and carried through the broadcast tree, the pending rings, the
arbiter's buffers and the queue (3 bits, the queue word keeping 11 bits of
the release position instead of 14). The loader writes the query base before
each piece position into an 8K x 2 block RAM beside the NEXT lists, which the
walk reads with the list entry. A suppressed occurrence enters neither the
index stages nor the feed queue. SLOT_LOAD refuses a slot whose query range
meets a loaded slot's under other query limits, through a sweep of the
loader over a distributed copy of the slots' limits. The first RTL compared
the pieces, which the model's query_overlap case shows to be too weak
(specification section 5.6.1); the comparison of query ranges replaced it
before any whole-design run.

### 8.2 Rate at the densest load

The dispatcher testbench's `suppressed` scenario builds back-to-back
100-base homologies (90 words) in both lanes at 95 % base identity and keeps
the seeds that suppression leaves, the first word of every run of eleven or
more matching bases. The first seed of each homology starts an extension that
covers it. Seeds are offered at their positions, one position a cycle, and
the extension units take 86 cycles after the fetch. The runs are those of
`make -f tb/dispatch/Makefile dispatch-rate-suppressed` on the tree of
commit 76a6ec4, whose dispatcher and testbench 6d3c84d keeps
(`--scenario=suppressed --seeds=400 --passes=1 --extension-cycles=86
--extension-steps=4` with the fetch given), with the wait ring at 32.

| Fetch (core cycles) | Seeds a lane | Offered a cycle | Longest wait (cycles) | Misses, unit / wait |
|---:|---:|---:|---:|---|
| 47 | 3,008 | 0.0749 | 3 | 0 / 0 |
| 147 | 3,008 | 0.0749 | 3 | 0 / 0 |
| 247 | 3,008 | 0.0749 | 3 | 0 / 0 |
| 247, offered back to back | 3,008 | 0.151 taken | 19,943 | 342 / 3,584 |

    suppressed: 3008 seeds a lane, offered 0.0749 a cycle, last taken 40150 cycles after the pass start
      (last arrival 40144), longest wait 3 cycles, misses 0 unit 0 wait
    suppressed: 3008 seeds a lane, taken 0.1508 a cycle, last taken 19943 cycles after the pass start
      (last arrival 0), longest wait 19943 cycles, misses 342 unit 3584 wait

The dispatcher keeps up at every fetch latency, and no seed waits more than
3 cycles for its take. Offered back to back, the same seeds fill the ring
while the first extension of each homology fetches, so the rate is 0.151 a
cycle, twice the offered load. The unsuppressed stream of `dispatch-rate-fetch`
is unchanged and still fails as a listed miss.

### 8.3 Cells

The whole design was synthesized with `make synth` from a copy of commit
92dd43a (before) and from the tree of commit 6d3c84d (after). The figures are
the unit rows of `flow/unit_usage.py`.

| Unit | LUT eq. before | LUT eq. after | DPR16X4 before | DPR16X4 after | FF before | FF after | EBR before | EBR after |
|---|---:|---:|---:|---:|---:|---:|---:|---:|
| dispatch | 10,968 | 11,028 | 198 | 202 | 7,179 | 7,228 | 47 | 48 |
| front | 30,442 | 31,795 | 1,266 | 1,460 | 18,567 | 19,269 | 104 | 104 |
| loader | 1,979 | 2,529 | 32 | 56 | 1,218 | 1,364 | 2 | 2 |
| host | 3,275 | 3,277 | 14 | 14 | 1,524 | 1,465 | 1 | 1 |
| total | 66,003 | 67,864 | 1,623 | 1,845 | 43,685 | 44,541 | 200 | 201 |

    dispatch             7260     1260      198     7179       47    10968      before
    dispatch             7280     1268      202     7228       48    11028      after
    front               22274      286     1266    18567      104    30442      before
    front               22463      286     1460    19269      104    31795      after
    total               49775     3245     1623    43685      200    66003      before
    total               50232     3281     1845    44541      201    67864      after

The dispatcher gains the block RAM of query bases and about 60 LUT
equivalents. Most of the 1,861 added LUT equivalents are the front end's,
whose 64 pending rings and entry buffers carry three more bits (194 more
DPR16X4) and whose broadcast tree and queue carry the prior base. The
formatter, which did not change, shows 139 fewer, which is the spread of
the synthesis between two netlists.

An earlier version of the refusal compared the offered slot with all 32
slots in one cycle. It kept the 32 configurations in flip-flops, which the
design had otherwise removed, and gave the loader 4,392 LUT equivalents and
2,807 FF against 1,979 and 1,218 (`make synth` on the tree of commit
76a6ec4). The sweep replaced it.

The out-of-context synthesis of the dispatcher alone (section 2) gives the
figures below, against run 13 of the timing record (section 6.3 here).

| Figure | Before | After |
|---|---:|---:|
| LUT4 | 7,308 | 7,373 |
| CCU2C | 1,356 | 1,396 |
| TRELLIS_DPR16X4 | 198 | 202 |
| TRELLIS_FF | 7,382 | 7,498 |
| DP16KD | 47 | 48 |
| MULT18X18D | 2 | 2 |
| TRELLIS_COMB (nextpnr) | 11,994 | 12,179 |

Alone the dispatcher keeps its suppression counters and probe ports, which
alz_core leaves open, so about 64 of its flip-flops are removed in the whole
design.

### 8.4 Wait ring and in-flight logic

The ring was built at 16 and 8 slots (`-GWAIT_DEPTH`, script in the build
folder) and run on the suppressed load and the unsuppressed rate runs of
`dispatch-filter`. The table gives the longest wait, the wait misses and the
unsuppressed rates.

| Depth | Fetch 47 | Fetch 147 | Fetch 247 | Rate, 90 words | Rate, 90 words, 60-cycle extensions |
|---:|---|---|---|---:|---:|
| 32 | 3 cycles, 0 misses | 3, 0 | 3, 0 | 0.929 | 0.930 |
| 16 | 3, 0 | 3, 0 | 3, 2,119 | 0.928 | 0.859 |
| 8 | 3, 0 | 3, 919 | 4,610, 10,157 | 0.857 | 0.798 |

    depth 16 fetch 247: suppressed: 3008 seeds a lane, offered 0.0749 a cycle, ... longest wait 3 cycles,
      misses 0 unit 2119 wait
    depth 8 fetch 247: suppressed: 3008 seeds a lane, offered 0.0749 a cycle, ... longest wait 4610 cycles,
      misses 0 unit 10157 wait

At 16 slots the ring fills while the 247-cycle fetch of a homology's first
extension runs, and the feed queue absorbs the misses, so the seeds are
still taken within 3 cycles. At 8 slots the lane falls 4,610 cycles behind.
About three homologies arrive during one 247-cycle fetch, and about 6.5
seeds of each wait, so some 20 seeds wait at once, and 32 slots leave no
miss. The depth stays
at 32, and so do the 16 in-flight entries, which the extension units fix.
The unsuppressed rate runs would fail at 16 slots, and they still run in
`dispatch-filter` with their 0.9 mark.

### 8.5 Not run and open points

- The full-length clustered run (`tb-top-rate-clustered`) and the other
  long runs were not repeated, so the top-level densest-load rate with
  suppression is not measured.
- The top-level testbench compares pairs, extensions and dropped seeds with
  the model, which does not suppress. Suppressed seeds are counted as
  dropped, so the counts stay equal whether or not suppression fires. A
  copy of the RTL in the build folder printed the dispatcher's counters when
  it went idle, and the pairs of every case below were equal to the model's.
  The `suppressed` counters are left open in alz_core and not compared.

| Case (`tb_top --test ...`) | Expanded, lane 0 / 1 | Dropped | Suppressed |
|---|---|---|---|
| `basic --case dr5_variants` | 2,156 / 2,690 | 2,149 / 2,684 | 2,101 / 2,623 |
| `basic --case midpoint` | 745 / 685 | 740 / 680 | 713 / 655 |
| `dr8 --case polya_t1` | 843,276 / 838,483 | 814,683 / 809,104 | 814,683 / 809,104 |
- With 11 bits of the release position in the queue word, the side FIFO
  freezes the lanes once the queued seeds of a lane spread over 16K
  positions, where 128K were needed before. No run showed such a freeze.

## 9 Wait ring and feed queue sized to the suppressed load

### 9.1 Cause and change

The whole design packed to 70,060 logic cells (83 %) and did not route. In
the netlist of `make synth` on commit 8b5d688 the dispatcher was 11,032 LUT
equivalents, of which the two wait rings held 4,188 (850 CCU2C). The rings
had 32 slots, sized for one seed per base of a homology, and exact-run
suppression leaves 0.075 seeds a cycle a lane at the densest load (section
8.2). The breakdown below comes from `tb/dispatch/cell_breakdown.py`, which
counts the cells of `core.dispatch` by instance, with lanes and units folded
into one row:

    instance                                        LUT eq.       FF
    g_wait[*].waiting                                  4188     2930
    (own)                                              3505     2365
    g_lane[*].feed                                      683      888
    g_lane[*].g_compare[*]                              448        0
    g_completion[*].completion_copy.memory.0            305        0
    g_lane[*].feed.memory.0                             288        2

Two structures were sized for the old load and are cut here.

1. The wait ring has 16 slots a lane (`WAIT_DEPTH`). Each slot carries two
   13-bit compares, the unit compare, its share of the survivor select and
   the drop counts, and 44 flip-flops, so the rings halve.
2. The feed queue has 16 seeds a lane (`QUEUE_LOG2` of 4), one bank of
   distributed RAM instead of two and no read multiplexer. Its credits
   cover the seeds from the expansion to the commit, and a suppressed
   occurrence returns its credit a cycle after it is taken, so the queue
   no longer sets the rate at the suppressed load.

Neither change alters a rule of the filter. The stalls, replays and queue
order are those of section 6, only the ring fills sooner and the credits
run out sooner, so the Murphi model, whose ring has two slots and whose
queue is unbounded, was not changed. The ring depth must stay a power of
two, because its pointers wrap, and 8 slots fall behind (section 8.4).

Other candidates were judged and left. The 13-bit end compare of a slot
could share the start compare if the two ran in turn, but the select would
then need a cycle more, which moves the lane replay and the unit release
against each other. The second banks of the completion and issue copies
serve two allocations in one cycle, and sharing them would put the fire
back into a write enable. The staging buffer and the input buffer of the
feed take every seed before suppression, up to one a cycle, and a staging
buffer of fewer than 16 entries saves no distributed RAM. The statistics
counters are host registers of 32 bits.

### 9.2 Rate

The runs are those of `make -f tb/dispatch/Makefile dispatch-test` on
commit 7ad46b6 (both changes). The suppressed load is that of section 8.2.
Its check fails a run when any seed waits more than 64 cycles between its
arrival and its take, and the offered load is taken when the last seed is
taken within a few cycles of its arrival.

| Fetch (core cycles) | Offered a cycle | Last taken / last arrival | Longest wait | Misses, unit / wait |
|---:|---:|---|---:|---|
| 47 | 0.0749 | 40,150 / 40,144 | 3 | 0 / 0 |
| 147 | 0.0749 | 40,150 / 40,144 | 3 | 0 / 0 |
| 247 | 0.0749 | 40,150 / 40,144 | 3 | 0 / 2,119 |
| 247, back to back | 0.0964 taken | 31,211 / 0 | 31,211 | 11 / 6,896 |

    suppressed: 3008 seeds a lane, offered 0.0749 a cycle, last taken 40150 cycles after the pass start
      (last arrival 40144), longest wait 3 cycles, misses 0 unit 2119 wait

Every seed is taken within 3 cycles at every fetch, and the results equal
the reference. At the 247-cycle fetch the ring fills behind the first
extension of each homology, and the 2,119 missed seeds are replayed from
the feed queue. Offered back to back, the dispatcher takes the same seeds
at 0.096 a cycle against 0.151 with 32 slots (section 8.2), 1.3 times the
offered load. A copy built with `-GWAIT_DEPTH=8` fails the check:

    suppressed: 3008 seeds a lane, offered 0.0749 a cycle, last taken 44773 cycles after the pass start
      (last arrival 40144), longest wait 4857 cycles, misses 0 unit 10157 wait
    FAIL a seed waited more than 64 cycles

The unsuppressed rate runs of `dispatch-filter` model a load that no longer
reaches the filter and keep running for their results and assertions. Their
rates are below. The 60-cycle run fell under its 0.9 mark at 16 slots, so
it is now checked against 0.85, which catches a further loss (the 8-slot
copy gives 0.797 and fails it). The 250-cycle run stays at `--min-rate=0`.

| `--scenario=rate --seeds=10000 --passes=1` and | 32 slots, 32 queue | 16 slots, 32 queue | 16 slots, 16 queue |
|---|---:|---:|---:|
| no option | 0.974 | 0.972 | 0.971 |
| `--homology-words=90` | 0.929 | 0.928 | 0.927 |
| `--homology-words=90 --extension-cycles=60 --extension-steps=4` | 0.930 | 0.859 | 0.857 |
| `--homology-words=90 --extension-cycles=250 --extension-steps=4` | 0.788 | 0.698 | 0.698 |

The 32-slot column is that of sections 6.3 and 7.5.

### 9.3 Cells

The whole design was synthesized with `make synth BUILD=build/base` on
commit 8b5d688 (before) and `make synth BUILD=build/after` on commit 7ad46b6
(after). The table gives the rows of `flow/unit_usage.py` and the packed
size from `make pack`.

| Figure | Before | After |
|---|---:|---:|
| dispatch LUT4 | 7,284 | 5,524 |
| dispatch CCU2C | 1,268 | 838 |
| dispatch DPR16X4 | 202 | 178 |
| dispatch FF | 7,233 | 5,773 |
| dispatch LUT eq. | 11,032 | 8,268 |
| total LUT eq. | 68,448 | 65,742 |
| total FF | 45,304 | 43,844 |
| logic cells after packing | 70,060 (83 %) | 67,082 (80 %) |

    dispatch             7284     1268      202     7233       48    11032      before
    dispatch             5524      838      178     5773       48     8268      after
    total               51012     3213     1835    45304      201    68448      before
    total               49310     2783     1811    43844      201    65742      after

The dispatcher loses 2,764 LUT equivalents (25 %) and 1,460 flip-flops. By
instance, the rings fall from 4,188 to 2,099, the feed from 683 to 554, its
queue RAM from 288 to 144, and the dispatcher's own logic from 3,505 to
3,117, a part that was not broken down further. The formatter, host and
loader rows, none of which changed, moved by -80, -127 and +129, which is
the spread between two netlists. `make pack BUILD=build/after` packs the design to 67,082 logic
cells (80 %), against 70,060 (83 %) for the netlist of 8b5d688, whose
synthesis figures equal those of the release record. The 70 % aim (58,548
cells) is not reached by this change alone.

    Info:         TRELLIS_COMB:   67082/  83640    80%

The dispatcher alone, with the synthesis command of section 2, gave 8,832
LUT equivalents with the 16-slot ring and the 32-seed queue, and 8,577 with
both at 16. The feed queue thus saves 255 of them, 144 in distributed RAM.

### 9.4 Checks

`make -f tb/dispatch/Makefile dispatch-test BUILD=$PWD/build/test_final` on
commit 7ad46b6 passed, with lint clean, the index test, every filter run,
the four suppressed runs, the formatter, the five runs of
`dispatch-fail-check` that must fail and the six protocol scenarios.

`make tb-top-short BUILD=build/top` on commit 7ad46b6 passed: 59 runs, none
failing and none listed as a known miss, and the 30 planted harness faults
were all caught.

    59 passed, 0 failed
    runs: 0 failed as listed in known_misses.txt, 0 not as listed
    30 passed, 0 failed

`tb/dispatch/cell_breakdown.py` ends with status 1 and
`cell_breakdown: no cells below core.nonexistent` on a prefix that names no
instance.

### 9.5 Not run and open points

- The full-length runs (`tb-top-rate-clustered` and the other long runs)
  were not repeated, so the top-level densest-load rate with the smaller
  ring and queue is not measured.
- The suppressed load is one stream, 95 % identity with 100-base
  homologies. A stream that leaves more seeds per homology during a
  247-cycle fetch has 1.3 times its load in hand at 16 slots, where 32 had 2.
- The Murphi models were not run again, because no rule changed.
- Grade 8 was not placed with this RTL. Grade 7 (out-of-context timing
  record, section 8) still misses 133 MHz on the reserved-unit, fire and
  feed-queue rewind path.
