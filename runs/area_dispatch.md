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
