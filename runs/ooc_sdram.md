# ooc_sdram: alz_sdram out of context

`alz_sdram` (controller, refresh, chunk mover) was synthesized alone with
`yosys read_slang` and `synth_ecp5`, and placed and routed with
`nextpnr-ecp5 --85k --package CABGA554 --out-of-context --freq 178` on seeds 1
and 2 of speed grades 8 and 7. 178 MHz is a third above sdram_clk
(133.33 MHz). The command is `make -f tb/sdram/Makefile sdram-ooc` from the
repository root, which writes its logs and reports to `build/sdram/`.

## Result

The final run gave the figures below.

| Grade | Seed | Fmax        | At 178 MHz |
|-------|------|-------------|------------|
| 8     | 1    | 190.59 MHz  | pass       |
| 8     | 2    | 189.43 MHz  | pass       |
| 7     | 1    | 163.08 MHz  | fail       |
| 7     | 2    | 162.07 MHz  | fail       |

Grade 7 closes sdram_clk with 22 % to spare but misses the one-third target
by 9 %. It is listed as unmet.

Utilization (yosys `stat`, nextpnr grade 8 seed 1):

| Resource      | Count | Budget (requirements) |
|---------------|-------|-----------------------|
| LUT4          | 1,048 |                       |
| CCU2C         | 172   |                       |
| TRELLIS_COMB  | 1,526 | 2,500 LUTs            |
| TRELLIS_FF    | 1,366 |                       |
| EBR           | 0     | 4 (FIFOs, in alz_core)|

The FIFOs around the unit are in `alz_core`, so the unit's four planned EBR do
not appear here.

Critical path on grade 8, seed 1 (5.25 ns, from the issue decision of the
command engine into its bank timers, mostly routing):

```
clk-to-q  0.40  0.40  ctrl.timer_ok_TRELLIS_FF_Q_1
routing   0.91  1.30  -> ctrl.cur_valid_LUT4_D_Z_LUT4_Z_1
logic     0.18  1.48
routing   0.51  1.99  -> ctrl.cur_valid_LUT4_D_Z_LUT4_D
logic     0.19  2.19
routing   0.81  2.99  -> ctrl.timer_load_LUT4_Z
logic     0.18  3.17
routing   0.73  3.90  -> ctrl.timer[1]_TRELLIS_FF_Q_16_LSR_LUT4_Z
logic     0.18  4.08
logic     0.18  4.59  ctrl.timer[1]_TRELLIS_FF_Q_9_CE_LUT4_Z
routing   0.66  5.25  -> ctrl.timer[1]_TRELLIS_FF_Q_16 (setup)
```

Critical path on grade 7, seed 1 (6.13 ns): ctrl state (ready) to the
arbiter's load, the lane take and the lane's in-flight counter carry chain.

## Closure steps

The first run reached 124.75 MHz on grade 8. Each later run fixed the path
that the previous one reported, always on grade 8 seed 1 unless noted.

| Run    | Fmax       | Path reported                                   | Fix that followed |
|--------|------------|-------------------------------------------------|-------------------|
| try1   | 124.75 MHz | lane level plus in-flight compare, arbiter, in-flight adder | room flags registered |
| try2   | 134.46 MHz | in-flight zero test, pass ready, lane take      | pass ready and core reset registered |
| try3   | 132.15 MHz | 15-bit wait counter zero test, timer max compare | one timer per constraint with a registered done flag |
| try4   | 145.62 MHz | host entry group compare, accept, gather enables | head register, compare one cycle ahead |
| try5   | 143.27 MHz | request sort against the open row, write data shift fanout | sort cycle after take, beat-indexed write data |
| try6   | 148.21 MHz | 24-bit lane count zero test into the arbiter    | lane request registered |
| try7   | 158.15 MHz | lane burst length compare into the address adder | burst length registered |
| try8   | 172.98 MHz | issue decision into two timers per bank         | one ACT and one PRE timer per bank, longer wait precomputed |
| try9   | 168.46 MHz | host flush decision into the arbiter            | flush request registered |
| try10  | 175.19 MHz | arbiter priority into the request fields        | winner from registered requests only |
| try11  | 174.37 MHz | commit readiness into the committed counts      | mark readiness registered |
| try12  | 172.09 MHz | controller accept into the arbiter's load       | load only when the request register is empty |
| try13  | 182.98 MHz | timer done flag, issue, timer load              | none, testbench work followed |
| ooc 1  | 188.71 / 173.16 MHz (seeds 1 / 2) | bank state, refresh precharge decision, timers | all-bank flags registered |
| try14  | 174.55 / 183.28 MHz | open-bank test in the precharge decision | open-bank test folded into the registered flag |
| try16  | 177.68 / 183.65 MHz | request register full, load fanout, lane take | request fields follow the winner while the register is empty |
| final  | 190.59 / 189.43 MHz | timer done flag, issue, timer load   | none |

Every change kept the command timing exact. The lags that registering added
are covered by the margins written beside them in the RTL, and the
controller testbench (`make -f tb/sdram/Makefile sdram-test`) passed on the
final RTL before the final timing run, with its four bad builds failing as
intended.

## Not checked here

Out-of-context runs do not time the pads. The I/O budget, including the
capture clock crossing from sdram_rclk to sdram_clk (4.6 ns of routing
allowed), is derived by hand in the interface specification, section 7.2,
and the routed delay of those 32 paths can only be read from a whole-design
run. nextpnr reports no hold figure for these runs.

## Command decisions, in-flight counts and the lane level, grades 7 and 8

Two sdram_clk paths limited the release run of e6e7738
(`runs/whole_design_pnr.md` section 15): the controller's command timers on
U3 (120.70 MHz) and the lane FIFO's Gray-to-binary write level on U2
(126.63 MHz).

    U3 sdram_clk: ctrl.cur_sel (114,80) -> bank_sel (124,87) -> cur_valid -> command
       -> timer_ok -> timer, 2.02 ns logic, 6.27 ns routing
    U2 sdram_clk: lane_fifo[0] Gray-to-binary write level, 8 LUT levels -> sdram.lane_fill
       2.02 ns logic, 5.88 ns routing

The changes, in the order they were timed:

1. The controller decides each command in one cycle and issues it in the
   next, from a register per command. The command, the pin registers, the
   timers, the bank state and the request phase all follow the issue flags,
   and nothing is decided in an issue cycle, when state and timers still show
   the cycle before. Each timer that gates a decision is loaded with its
   spacing less two instead of less one, so every shortest spacing at the
   pins is that of before. The bus-turn timer gates the DQ drive, which moves
   with the pins, and keeps its value. The lane FIFOs register their write
   level in two stages (`LEVEL_REG`), whose lag the room margin covers with
   one word to spare (design description, section 5.2). That change is in
   `alz_core` and `alz_async_fifo`, outside this unit (c3b68a4).
2. The lanes' in-flight counts add a burst a cycle after its take.
3. The fetch in-flight count does the same. The arbiter takes at most one
   request in two cycles, so a room flag misses at most one burst, which the
   margin of two bursts covers.
4. A returned beat is sorted to its lane in a register of its own, ahead of
   the in-flight count and the lane's write, and its data follows a cycle
   later. The level lag stays at three beats.
5. The controller compares a request with its bank's open row in the cycle
   it is taken, when no command issues, and sorts it in the next cycle from
   the registered result.

Each netlist was made and routed with

    yosys -p "read_slang rtl/alz_pkg.sv rtl/common/alz_reset_sync.sv rtl/common/alz_sync.sv \
      rtl/common/alz_async_fifo.sv rtl/sdram/alz_sdram_ctrl.sv rtl/sdram/alz_sdram.sv --top alz_sdram; \
      synth_ecp5 -top alz_sdram -json alz_sdram.json"
    nextpnr-ecp5 --85k --package CABGA554 --speed G --out-of-context --freq 178 --threads 1 \
      --json alz_sdram.json --seed S --report report.json

Steps 2 and 4 were routed from copies in the build folder.

| alz_sdram RTL | Grade 8, seed 1 | Grade 8, seed 2 | Grade 7, seed 1 | Grade 7, seed 2 |
|---|---|---|---|---|
| 92dd43a | 181.72 | 183.99 | 166.42 | 159.11 |
| registered command decisions (c3b68a4) | 191.42 | 193.69 | 162.44 | 172.27 |
| lane in-flight count a cycle late | 205.89 | 193.87 | 174.67 | 178.00, reported as a fail |
| fetch in-flight count a cycle late (d2d2f32) | 193.31 | 194.67 | 173.01 | 169.69 |
| beats sorted in a register | 181.29 | 205.17 | 170.53 | 186.01 |
| row compare at the take (77a32e3) | 211.60 | 190.08 | 184.81 | 181.06 |

The command timers no longer appear in any report. d2d2f32 still missed on
grade 7, by 3 to 5 %, on the return beat's lane compare into the in-flight
count and on the request's row compare into its phase, which steps 4 and 5
answer. The final RTL meets 178 MHz on both grades and both seeds, by 2 to
4 % on grade 7. Its limiting path on three of the four runs is the host
write gather buffer's fill count into the enables of the gather data.

    d2d2f32, grade 7, seed 1: ctrl.ret_beat -> lane_beat -> lane_flight carry chain
       2.31 ns logic, 3.47 ns routing, 13 logic steps
    d2d2f32, grade 7, seed 2: ctrl.cur_bank -> bank_row[cur_bank] != cur_row -> cur_phase
       1.68 ns logic, 4.21 ns routing
    final, grade 7, seed 1: gather_fill -> gather_data CE, 1.31 ns logic, 4.10 ns routing
    92dd43a, grade 7, seed 2: ctrl.cur_sel -> timer[0], 1.52 ns logic, 4.77 ns routing

The final netlist takes 1,047 LUT4, 187 CCU2C and 1,453 TRELLIS_FF (1,121,
187 and 1,400 before), and 1,571 TRELLIS_COMB on grade 8, seed 1.

The controller testbench passes on every step with each device timing rule
checked at every edge, and on the final RTL (`make tb-sdram`) its six bad builds
fail with their own messages. A seventh, the lane room margin cut from 20
words to 12, fails on a beat that meets a full lane FIFO, and the FIFO's own
simulation check reports the write into a full FIFO in the same run. A margin
of 16 or 18 words passes, so the testbench does not reach the worst case of
the margin, which is shown by the count in the design description. With the
lanes unthrottled the testbench delivers 80.95 Mwords/s to both lanes, against
81.65 on 92dd43a (`tb_sdram +seed=1`), with every command issued a cycle
later. The top-level short set passed on 77a32e3 (`make -f tb/top/Makefile
tb-top-short TBTOP_PAR=3`: 33 runs, 47 tests, 23 planted harness faults
caught).

The lane FIFO alone (`alz_async_fifo` with `-G DEPTH_LOG2=9 -G OUTPUT_REG=1
-G SKID=1`, routed at 178 MHz on seed 1) reaches on its write clock 163.88
and 185.70 MHz on grade 7 without and with `LEVEL_REG`, and 202.68 and
224.06 on grade 8. Out of context an unregistered level ends at a port and is
not timed, so these runs show only that the level register costs the write
side nothing. The level's path into the mover is timed in the whole design
only, which was not run, and seed 3 was not run.

## Registered FIFO flags, ready and the gather full flag, grade 7

Attempt Z2 (9972e48) missed sdram_clk on grade 7 by 0.12 % (133.17 MHz on
seed 4). The path ran from the chunk-write FIFO's read Gray pointer through
the empty compare and the output register's load into the block RAM's read
enable across the die. On seed 3 a lane FIFO's write Gray pointer ran through
the full compare into the block RAM's write address in the same way.

    Z2 grade 7 seed 4: host_write_fifo.rd_gray -> 5 LUTs -> load -> host_write_fifo.mem CEB
       1.80 ns logic, 5.71 ns routing (2.88 ns on the last net)
    Z2 grade 7 seed 3: lane_fifo[1].words.wr_gray -> 4 LUTs -> lane_fifo[1].words.mem ADA3
       1.73 ns logic, 5.99 ns routing

Three changes followed.

1. `alz_async_fifo` registers its empty and full flags (design description,
   section 5.2). Each side keeps its next Gray pointer in a register, and the
   flag is registered for the present or the next pointer as its own read or
   write selects. A word becomes readable, and freed room shows, one cycle
   later. The rate stays one word per cycle (b8bc11a).
2. The controller's `ready` is a register, set with the move to the run
   state. The run, refresh precharge and refresh states are left only by a
   reset, so it equals the former state decode in every cycle. It reaches
   the chunk-write FIFO's read enable through the host ready.
3. The gather buffer's full flag is registered with the fill bit that the
   accept adds. This takes the eight-bit compare out of the accept that
   enables the gather data, which limited the unit on grade 7 once the
   netlist changed (172.56 and 175.62 MHz on seeds 1 and 2 with step 2
   alone). Steps 2 and 3 are in 487f6c2.

The FIFO alone was synthesized in the two settings that carry sdram_clk
block RAM paths, the chunk-write FIFO (`-G WIDTH=58 -G DEPTH_LOG2=9 -G
OUTPUT_REG=1`, read on sdram_clk) and the lane FIFO (`-G WIDTH=32 -G
DEPTH_LOG2=9 -G OUTPUT_REG=1 -G SKID=1 -G LEVEL_REG=1`, written on
sdram_clk), and routed with

    yosys -p "read_slang rtl/common/alz_reset_sync.sv rtl/common/alz_sync.sv \
      rtl/common/alz_async_fifo.sv --top alz_async_fifo PARAMETERS; \
      synth_ecp5 -top alz_async_fifo -json fifo.json"
    nextpnr-ecp5 --85k --package CABGA554 --speed G --out-of-context --freq 178 --threads 1 \
      --json fifo.json --seed S --detailed-timing-report --report report.json

The table gives both clocks' Fmax and the latest arrival at the block RAM's
read enable (CEB) and write address (ADA), read from the detailed report.

| FIFO, grade, seed | RTL     | wr_clk     | rd_clk     | CEB arrival | ADA arrival |
|-------------------|---------|------------|------------|-------------|-------------|
| chunk-write, 7, 1 | c7a3dd2 | 166.94 MHz | 163.48 MHz | 5.26 ns     | 5.76 ns     |
| chunk-write, 7, 1 | b8bc11a | 268.96 MHz | 166.83 MHz | 3.18 ns     | 2.69 ns     |
| chunk-write, 7, 2 | c7a3dd2 | 176.96 MHz | 166.83 MHz | 5.28 ns     | 5.43 ns     |
| chunk-write, 7, 2 | b8bc11a | 264.34 MHz | 167.67 MHz | 2.80 ns     | 2.88 ns     |
| chunk-write, 8, 1 | c7a3dd2 | 212.81 MHz | 196.23 MHz | 4.48 ns     | 4.50 ns     |
| chunk-write, 8, 1 | b8bc11a | 313.77 MHz | 197.01 MHz | 2.53 ns     | 2.98 ns     |
| lane, 7, 1        | c7a3dd2 | 185.70 MHz | 136.97 MHz | 4.61 ns     | 5.16 ns     |
| lane, 7, 1        | b8bc11a | 251.38 MHz | 136.41 MHz | 3.08 ns     | 3.32 ns     |
| lane, 8, 1        | c7a3dd2 | 224.06 MHz | 158.60 MHz | 4.20 ns     | 4.26 ns     |
| lane, 8, 1        | b8bc11a | 304.88 MHz | 160.05 MHz | 2.44 ns     | 2.74 ns     |

The read clock stays below 178 MHz in every run. Its path is the block RAM's
own output (5.05 ns from the clock on grade 7) into the output register,
which neither RTL changes. The chunk-write FIFO reads on sdram_clk (7.50 ns),
which that path meets by about 1.4 ns out of context, and the lane FIFO reads on core_clk. Out of
context the reader's ready is a port, so the host ready's LUT ahead of the
read enable is timed only in the whole design.

    c7a3dd2, chunk-write, grade 7, seed 1: mem DOB7 -> g_output_reg.ram_word -> rd_data
       5.05 ns logic, 0.95 ns routing

The SDRAM unit was routed with the commands of the section above on grade 7,
seeds 1 and 2, and on grade 8, seed 1. A grade 7 run of c7a3dd2 gave
exactly the 77a32e3 figures of the section above, so its grade 8 figure is
taken from there and was not routed again.

| alz_sdram RTL | Grade 8, seed 1 | Grade 7, seed 1 | Grade 7, seed 2 |
|---|---|---|---|
| c7a3dd2 | 211.60 | 184.81 | 181.06 |
| ready registered (step 2 only, not committed) | not run | 172.56 | 175.62 |
| 487f6c2 | 188.96 | 197.12 | 193.61 |

All three runs of 487f6c2 meet 178 MHz, grade 7 by 9 to 11 %. Grade 8
seed 1 fell from 211.60 to 188.96 MHz on a gather take into the fill
register's reset, a placement that grade 8 seed 2 was not run to compare.

    487f6c2, grade 7, seed 1: ctrl.issue_prea -> ctrl.timer[0], 1.44 ns logic, 3.63 ns routing
    487f6c2, grade 8, seed 1: gather_any -> gather_fill LSR, 1.40 ns logic, 3.89 ns routing

The unit takes 1,060 LUT4, 187 CCU2C and 1,455 TRELLIS_FF (yosys `stat`),
against 1,047, 187 and 1,453 before.

`make tb-fifo` passes every configuration on seeds 1 to 3, and each of its
eight planted faults fails with its own message. Two of them are new: a flag
registered for the present pointer where the next one is due reads a word
that was never written, or writes a 513th word into a 512-word FIFO.
`make tb-sdram` passes on 487f6c2, its bad builds and the corrupted run fail
with their own messages as before, and the unthrottled run still delivers
80.95 Mwords/s to both lanes. A copy of the unit that checks in every cycle
that `ready` equals the state decode and the full flag equals the fill
compare ran `tb_sdram +seed=1` without a mismatch. Planted wrong set
conditions for either register stop that copy at the first mismatch, but the
plain testbench passes with a full flag stuck low, because the flag then only
delays a flush. `make tb-host` passed on b8bc11a, and `make lint` on 487f6c2.

The short top-level set passed on 487f6c2 (45 runs, 60 tests, 30 planted
harness faults caught), but its freeze_marks run (polya_short) took 302,479
core cycles for the pass, against 297,889 in the same test on sibling
branches that leave the FIFO as it was (c7a3dd2 itself was not run), with
270,265 freeze cycles against 265,707, nearly all at the hit queue. The
likely cause is the extra cycle in the small FIFOs that carry the extension's
issues, fetches and reports, because those round trips set the extension's
rate. The flags are therefore registered only in the block RAM FIFOs
(`FLAG_REG`, on for a depth of 512), whose enables were the paths above
(8d3b84c). On 8d3b84c the short top-level set passes again (45 runs, 60
tests, 30 planted harness faults caught), the pass takes 297,103 core cycles
with 264,949 freeze cycles, `make tb-sdram` again delivers 80.95 Mwords/s to
both lanes, and `make tb-fifo`, `make tb-host` and `make lint` pass. The two
new planted faults now use the 512-word build. The out-of-context figures
above hold for the depth-512 settings, whose logic is unchanged.

The whole design was not routed, so the gain on the paths of attempt Z2 is
expected, not measured. The chunk-write FIFO's read enable still takes the
host ready (`ready` and the head register) through a LUT, which only a
whole-design run times. Grade 8 seed 2 was not routed for the unit or the
FIFO.

## Local reset copies, grade 7

Attempt Z3 (c7a3dd2) missed sdram_clk on grade 7 seed 1 at 128.45 MHz. The
path started at the power-on reset's synchronizer in the sequencer and
crossed the die into the mover's commit logic, two LUTs ahead of the frame
counter's reset input.

    Z3 grade 7 seed 1: clocks.sdram_por (18,92) -> 5.52 ns -> commit_wait LSR logic (119,81)
       -> 2 LUTs -> frame_words LSR, 1.23 ns logic, 6.55 ns routing

The domain reset already reached the unit through two kept copies, but
sdram_por drove 56 loads directly, the farthest at 5.99 ns (the scanned
buffer flag), and the FIFO ends and the abort clear in `alz_core` took
sdram_rst and sdram_por through a gate into their synchronizers, up to
5.92 ns after the source.

The unit now takes a kept copy of sdram_por for the controller and one for
the mover, each set with the reset and released one cycle after it, like the
copies of sdram_rst. `alz_core` takes one copy of sdram_rst for the lane,
pass command and chunk FIFO ends, one for the fetch FIFO ends and one copy
of sdram_por for the abort clear. The core's view of the SDRAM reset and the
ext side's fetch hold follow the FIFO copies, so the parser never sees the
domain up before the chunk FIFO's core end (design description, section
5.1). The unit leaves reset one sdram_clk cycle later than before, and the
SDRAM ends of those FIFOs one cycle later too. The initialization wait counts
from the unit's own copy and keeps its length.

The unit was synthesized and routed with the commands of the second section
above (`--freq 178 --threads 1`).

| alz_sdram RTL | Grade 8, seed 1 | Grade 7, seed 1 | Grade 7, seed 2 |
|---|---|---|---|
| 487f6c2 | 188.96 | 197.12 | 193.61 |
| local power-on copies (54a99c5) | 215.70 | 193.72 | 196.77 |

Out of context the resets are ports and their nets are not timed, so these
runs show only that the copies cost the unit nothing. Its limiting paths are
the lane in-flight count into the room flag (grade 7 seed 1, 2.46 ns logic)
and the lane's remaining count into its read flag (seed 2, 1.31 ns logic).
The unit takes 1,048 LUT4, 187 CCU2C and 1,457 TRELLIS_FF (yosys `stat`),
against 1,060, 187 and 1,455 before.

`make tb-sdram` passes with every device timing rule checked. The reset test
takes the pass restart 4 core cycles after the reset input fell, the
unthrottled run still delivers 80.95 Mwords/s to both lanes, and the bad
builds and the corrupted run fail with their own messages. The short
top-level set passed on 7a93960 (`make tb-top-short TBTOP_PAR=2`: 45 runs,
60 tests, 30 planted harness faults caught), with every port's first-cycle
check after an SDRAM reset, power-on and a PLL B loss, and the freeze_marks
pass again took 297,103 core cycles. Verilator then flagged the abort clear's
power-on copy as both a synchronous and an asynchronous reset, so its
acknowledge register is now cleared asynchronously like its synchronizer
(393b513), after which `make lint` passes. On 393b513 the runs of the short
set that reset the SDRAM domain or its power-on copy were repeated
(power_on, power_random, reset_sdram, pll_b_loss, abort_flag,
host_abort_flag and proto_sdram from `tb/top/Makefile`) and passed, and the
rest of the set was not run again. The whole design was not routed,
so the gain on the path of attempt Z3 is expected, not measured. Grade 8
seed 2 was not routed.

## Lane room flag from a space count, grade 7

A whole-design run of 83993d8 missed sdram_clk on grade 7 seed 2 at
132.15 MHz by 0.07 ns. The path ran from a lane's in-flight count through
eight LUTs into its room flag.

    83993d8 grade 7 seed 2: sdram.lane_flight -> 8 LUTs -> sdram.lane_room DI
       2.12 ns logic, 5.44 ns routing

The flag added the registered lane level to the in-flight count and compared
the sum with the limit in one cycle. The whole-design synthesis maps adders
and comparators of 12 bits or less to LUTs, so both became one LUT ripple.

Each lane now keeps a space count, the limit less its in-flight words, as a
12-bit signed register. It is reset to the limit and steps with the same
terms as the in-flight count. The room flag is the sign of the space count
less the registered level. A level within the limit less the in-flight count
is the former condition rearranged, so the flag takes the same value in
every cycle and no latency moves. The difference is 13 bits wide, one more
than its range needs, so that it stays a carry chain in the whole-design
synthesis. From registers to the flag there is one LUT and a 7-cell carry
chain, against five LUT levels before in the unit synthesized alone with the
whole-design steps (eight in the whole design). The in-flight count keeps its
own adder for the pass idle test.

The unit was synthesized and routed with the commands of the second section
above (the unit script in the table below), with `--detailed-timing-report`.
A second netlist was made with the steps of
the whole-design synthesis and routed with the same nextpnr command.

    yosys -p "read_slang rtl/alz_pkg.sv rtl/common/alz_reset_sync.sv rtl/common/alz_sync.sv \
      rtl/common/alz_async_fifo.sv rtl/sdram/alz_sdram_ctrl.sv rtl/sdram/alz_sdram.sv --top alz_sdram; \
      hierarchy -check -top alz_sdram; synth_ecp5 -top alz_sdram -nowidelut -run begin:map_gates; \
      techmap -map +/techmap.v t:\$alu r:Y_WIDTH<=12 %i; \
      synth_ecp5 -top alz_sdram -nowidelut -run map_gates:; write_json alz_sdram.json"

The table gives Fmax on grade 7 and the latest arrival at the room flags,
read from the detailed report. A rerun of 54a99c5 gave exactly the figures
of the section above.

| alz_sdram RTL, synthesis | Seed 1     | Seed 2     | lane_room arrival, seeds 1 / 2 |
|--------------------------|------------|------------|--------------------------------|
| 54a99c5, unit script     | 193.72 MHz | 196.77 MHz | 5.16 / 4.97 ns                 |
| sum register, unit script (not committed) | 155.69 MHz | 157.21 MHz | 3.74 / 3.53 ns, sum 6.42 / 6.36 ns |
| 8ba5777, unit script     | 179.34 MHz | 186.08 MHz | 4.45 / 4.33 ns                 |
| bf4671b, unit script     | 183.65 MHz | 183.32 MHz | 3.72 / 3.78 ns                 |
| 54a99c5, whole-design steps | 177.53 MHz | 179.02 MHz | 4.72 / 5.33 ns              |
| bf4671b, whole-design steps | 181.09 MHz | 186.32 MHz | 3.48 / 3.84 ns              |

The first attempt kept the sum of level and next in-flight count in a
register and compared that with the limit. Its flag was shallow, but the sum
put two adders in a row behind the level port, which limited both seeds.
8ba5777 compares the level with the space count directly, which the
whole-design steps still map to five LUT levels, so bf4671b writes the
compare as the wide difference.

All runs of bf4671b meet 178 MHz. The room flags no longer limit the unit.
Its paths are the controller's open-row compare with the unit script and the
lane's remaining count into the reset of its last-word register with the
whole-design steps, the latter also on 54a99c5 seed 2. The lower Fmax of
bf4671b with the unit script, against 54a99c5, comes from that row compare,
which this change does not touch.

    bf4671b, unit script, seed 1: ctrl.cur_hit row compare, 5.45 ns, 7 logic steps
    bf4671b, whole-design steps, seed 1: lane_left -> 5 LUTs -> lane_last LSR, 5.52 ns

On grade 8 seed 1 bf4671b reaches 198.65 MHz with the unit script (215.70
on 54a99c5), limited by the controller's refresh issue flag at 5.03 ns, and
its room flags arrive at 3.16 ns. Grade 8 seed 2 was not run.

The unit takes 1,089 LUT4, 193 CCU2C and 1,481 TRELLIS_FF with the unit
script (1,048, 187 and 1,457 before), and 1,136 LUT4, 131 CCU2C and 1,481
TRELLIS_FF with the whole-design steps (1,149, 105 and 1,457 before).

`make tb-sdram` passes on bf4671b, still delivers 80.95 Mwords/s to both
lanes unthrottled (12.49 throttled), and its bad builds fail with their own
messages. A copy of the unit that recomputes the former flag and stops on the
first cycle where the two differ ran `tb_sdram` on seeds 1, 2 and 3 without a
difference, over 409,201, 408,075 and 407,581 compared cycles that include
642,233, 642,143 and 640,847 lane cycles without room. The same copy with the
difference taken one lower stops when a lane first reaches the limit.
`make lint` passes. The whole design was not routed, so the gain on the path
of 83993d8 is expected, not measured.

The short top-level set passed on bf4671b (`make tb-top-short TBTOP_PAR=2`:
45 runs, 60 tests, 30 planted harness faults caught), and the freeze_marks
pass took 297,103 core cycles.
