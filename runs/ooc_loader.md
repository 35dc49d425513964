<!-- ======================================================================== -->
<!-- ooc_loader.md    Out-of-context timing of the query loader                -->
<!-- ======================================================================== -->
# Out-of-context timing: alz_loader

## 1 Runs

The loader was synthesized alone with `yosys read_slang` and `synth_ecp5`, then
placed and routed with `nextpnr-ecp5 --85k --package CABGA554 --speed 8
--out-of-context --freq 133` on seeds 1 and 2. The commands are the `ooc`
target of `tb/loader/Makefile`.

The final results are listed below.

| Grade | Seed | Fmax (MHz) | Result at 133 MHz |
|-------|------|-----------:|-------------------|
| 8     | 1    | 146.95     | pass              |
| 8     | 2    | 134.17     | pass              |

Utilization (seed 1):

| Resource                  | Used  |
|---------------------------|------:|
| TRELLIS_COMB              | 1,421 |
| TRELLIS_FF                | 2,226 |
| TRELLIS_RAMW (LUT RAM)    | 32    |
| DP16KD                    | 2     |

The two block RAMs are the master query store (512 x 32) and the set scratch
(1,024 x 18). The 256 x 8 last-occurrence table is held in LUT RAM. Most of the
flip-flops are the 32 slot configurations of 48 bits.

    Info: Max frequency for clock 'clk': 146.95 MHz (PASS at 133.00 MHz)
    Info: Max frequency for clock 'clk': 134.17 MHz (PASS at 133.00 MHz)

The worst path on seed 2 runs from the set register through the third-way
match to the state register (2.4 ns logic, 5.1 ns routing).

## 2 Cause and fix

The first run failed on both seeds. The set scratch output was used unregistered
(4.3 ns clock to output) by the rank and count decisions, and yosys had placed
the last-occurrence table in a third block RAM.

    Info: Max frequency for clock 'clk': 93.43 MHz (FAIL at 133.00 MHz)

The scratch entry is now registered before use and the last-occurrence table
is forced into LUT RAM. The second run then failed on a tag compare that drove
the LUT RAM write enables, and the third on the state decode that drove them
across 32 RAM cells. The compare is registered in its own state, and the
table writes land one cycle late, which is safe because the next lookup comes
at least four cycles after any write.

| Run                               | Seed 1     | Seed 2     | DP16KD |
|-----------------------------------|-----------:|-----------:|-------:|
| first                             | 93.43 MHz  | 94.00 MHz  | 3      |
| entry registered, LUT RAM         | 122.04 MHz | 125.09 MHz | 2      |
| compare registered                | 131.44 MHz | 134.95 MHz | 2      |
| table writes one cycle late       | 146.95 MHz | 134.17 MHz | 2      |

## 3 Not met or not checked

The loader uses two block RAMs against the single one that the specification
plans for it (section 8). The scratch holds the count and the first two
positions of every set during a select trial, which no LUT-sized store can
hold. With it the planned total becomes 201 of 208.

Seed 2 passes with 0.06 ns of slack, so the margin at 133 MHz is thin.

## 4 Copy rebroadcast and overlapping store writes

The loader gained the copy rebroadcast after an ext-domain reset and the
clearing of slots whose piece a store write overlaps (specification, section
2.3). It was run again with the same `ooc` target on seeds 1 and 2.

    Info: Max frequency for clock 'clk': 146.54 MHz (PASS at 133.00 MHz)
    Info: Max frequency for clock 'clk': 144.57 MHz (PASS at 133.00 MHz)

The worst path on seed 1 runs from the set register to the state register
(1.96 ns logic, 4.47 ns routing), and on seed 2 from a third-way set register
to the enable of `resume` (1.78 ns logic, 4.74 ns routing). Both are build
paths that were there before the change.

The overlap test costs most of the growth. Each slot keeps two 10-bit offsets,
and a store word is tested against all 32 slots at once by the carry out of two
adds, one cycle after the write. The first version compared the word with the
first and last store word of each piece directly. Yosys then placed an inverter
LUT on every compare input, and the slot status bits were updated inside the
sequencer, where the load handshake, the state decode and the overlap result
met in one cone.

    Info: Max frequency for clock 'clk': 133.44 MHz (PASS at 133.00 MHz)
    ERROR: Max frequency for clock 'clk': 126.31 MHz (FAIL at 133.00 MHz)

The compares became adds with stored offsets, and the status bits moved to a
block of their own. A slot is now cleared in the cycle after its load starts,
which is long before its build can finish. The two runs in between were made on
RTL whose upper offset was wrong (the width of `~` followed the 10-bit cast),
which the testbench found afterwards, so they do not separate the two fixes.

| Run                                 | Seed 1     | Seed 2     | COMB  | FF    |
|-------------------------------------|-----------:|-----------:|------:|------:|
| before the change (section 1)       | 146.95 MHz | 134.17 MHz | 1,421 | 2,226 |
| direct compares, status in sequencer| 133.44 MHz | 126.31 MHz | 2,662 | 2,536 |
| adds, upper offset wrong            | 124.78 MHz | 128.49 MHz | 2,498 | 2,888 |
| adds, status block, offset wrong    | 125.87 MHz | 129.74 MHz | 2,459 | 2,889 |
| adds, status block, final           | 146.54 MHz | 144.57 MHz | 2,460 | 2,857 |

Utilization of the final run (seed 1) is listed below.

| Resource                  | Used  |
|---------------------------|------:|
| TRELLIS_COMB              | 2,460 |
| TRELLIS_FF                | 2,857 |
| TRELLIS_RAMW (LUT RAM)    | 32    |
| DP16KD                    | 2     |

The rebroadcast alone adds about 40 LUTs (synthesis without the overlap
clearing gives 38 CCU2C and 1,158 LUT4, against 33 and 1,130 before). The
overlap test adds about 1,000 COMB (32 slots x two 10-bit adds) and about 630 FF.

Not met or not checked:

- The loader now uses about 2,460 COMB against the 1,500 LUTs that the
  specification estimates for it (section 1).
- The worst paths are unchanged build paths, and the runs above spread by
  about 20 MHz between netlists that differ only slightly, so the 133 MHz
  margin rests on placement as much as on logic depth.
- The loader was timed alone. The paths from `copy_ready` to `store_ready` and
  from the copy FIFO into the store write enable cross the unit boundary and
  are timed only in the full design.

## 5 Registered store handshake, grades 7 and 8

Run U1 of the whole design (`runs/whole_design_pnr.md` section 15) stopped
at a loader handshake that crossed the die three times in one cycle: the
loader's build state and rebroadcast flags formed the store port's ready,
the host's send state met it, and the result enabled the copy FIFO's write
pointer.

    U1 core_clk: core.loader.state (19,32) -> feed_valid -> replay_pending (36,51)
       -> replay_primed (39,81) -> host byte_cut (35,47) -> copy_fifo.wr_bin CE
       1.65 ns logic, 8.93 ns routing

The loader now takes each store word into a held register and writes the
master store and the copy stream from there, in one transfer as before. Its
ready is a register, gated only by the two reset levels, and the host drives
`store_valid` from a register of its own. A word can wait in the register
through an ext-domain reset and its rebroadcast, so a slot load waits for the
held word. The copy FIFO's write enable now follows the held register and the
loader's own state. Timed alone, the loader was limited on every netlist by
the load handshake into the enables of the slot's configuration and offset
registers, 32 slots wide. Those registers are now written in the first
CLEAR cycle from a latched copy of the request, which is kept apart from
`piece_base` by a process of its own, because the merged register moved
`piece_base` away from the store's read address.

Each netlist was made and routed with

    yosys -p "read_slang rtl/alz_pkg.sv rtl/loader/alz_loader_ram.sv rtl/loader/alz_loader.sv \
      --top alz_loader; synth_ecp5 -top alz_loader -json alz_loader.json"
    nextpnr-ecp5 --85k --package CABGA554 --speed G --out-of-context --freq 133 --threads 1 \
      --json alz_loader.json --seed S --report report.json

The intermediate step was routed from a copy in the build folder.

| Loader RTL | Grade 8, seed 1 | Grade 8, seed 2 | Grade 7, seed 1 | Grade 7, seed 2 |
|---|---|---|---|---|
| 92dd43a | 130.09 | 139.68 | 116.25 | 126.55 |
| held store word (40c110b) | 122.13 | 141.24 | 110.56 | 118.40 |
| slot registers written in CLEAR, request merged with `piece_base` | 129.27 | 144.70 | 116.50 | 124.89 |
| request latched apart (d2d2f32) | 145.94 | 148.77 | 122.85 | 133.19 |

Grade 8 now meets 133 MHz on both seeds, and grade 7 on seed 2 only. The
limiting paths of the final RTL are build paths that were there before.

    final, grade 7, seed 1: state -> select LSR, 2.48 ns logic, 5.66 ns routing
    final, grade 8, seed 1: state -> slot_config CE, 1.30 ns logic, 5.56 ns routing
    92dd43a, grade 7, seed 1: state -> slot_config CE, 1.71 ns logic, 6.89 ns routing

The final netlist takes 1,247 LUT4, 370 CCU2C, 2,961 TRELLIS_FF and two
DP16KD (1,273, 370, 2,870 and two before), and 2,473 TRELLIS_COMB after
placement on grade 8, seed 1. The `slot_config` registers have no load in
`alz_core`, so the whole design removes them and the path that the grade-8
seed 1 run reports.

The loader testbench (`make tb-loader`) passes with its planted faults, and
the top-level short set passed on d2d2f32 (47 tests, 23 planted harness faults
caught). The testbench follows the held word, and a planted fault in its
record of the held word is caught. Its random ext resets, drawn every 500
cycles on average, could cut rebroadcast after rebroadcast past the bench's
limit of 20,000 cycles without a taken word (seed 5 failed so on 92dd43a), so
the limit now counts only cycles with the copies open. The planted copy fault
is made on every rebroadcast of its word after the store is full, because a
cut and repeated rebroadcast repaired a fault made once. Grade 7 on seed 1
still misses by 8 %, the paths between the loader, the host and the copy FIFO
are timed only in the whole design, which was not run, and seed 3 was not run.

## 6 Grade-7 paths of the first whole-design run

The first whole-design run of the grade-7 structure (attempt X, RTL of
92dd43a, core_clk 77.76 MHz on grade 7) listed eight failing loader
endpoints. Five were the enables of `state` (-0.82 ns), whose cone held the
word extraction, and two were `slot_loaded` (-0.27 ns), behind the overlap
test of a store write. Timed alone on grade 7 the loader of main (44b1027)
missed 133 MHz on both seeds. Its limiting paths ran from the third-way
registers through the rank compare into `rank_q`, and from `position`
through the state decode into the reset of `primed`.

The following decisions now read registers a few logic levels from their
sources.

1. The third-way compares (`third_set == set`, `third_first == position`)
   are registered a cycle ahead of the rank. The set is written in HASH, two
   cycles before RANK, so the registered compares are in time.
2. ADVANCE reads a registered `at_last_word`, and EX_SHIFT a registered
   `shift_done` in place of the four-bit compare of `extract_shift`.
3. The word extraction takes its coordinate from a register loaded where the
   first position is chosen, and its second store address from a register.
   The store's read data passes a fabric register before the window takes
   it, because the block RAM output is 5.05 ns from the clock on grade 7.
   This adds one cycle to every extraction (EX_LOAD), so the longest build of
   the loader testbench grew from 23,168 to 23,895 cycles on seed 1.
4. The slots overlapped by a store write are cleared one cycle later, from a
   registered copy of the overlap test. Slots are now cleared two cycles
   after the write. The testbench waits the extra cycle, and the rule of the
   interface specification (section 3, rule 11) still holds, because the
   ACK of the STORE_WRITE leaves many cycles later.

Each netlist was made and routed with

    yosys -p "read_slang rtl/alz_pkg.sv rtl/loader/alz_loader_ram.sv rtl/loader/alz_loader.sv \
      --top alz_loader; synth_ecp5 -top alz_loader -json alz_loader.json"
    nextpnr-ecp5 --85k --package CABGA554 --speed G --out-of-context --freq 133 --threads 1 \
      --json alz_loader.json --seed S --report report.json

The figures are the last `Max frequency` line of each log, in MHz.

| Loader RTL | Grade 7, seed 1 | Grade 7, seed 2 | Grade 8, seed 1 | Grade 8, seed 2 |
|---|---|---|---|---|
| main, 44b1027 | 124.60 | 131.08 | 154.54 | 148.92 |
| steps 1, 2 and 4, not committed | 131.65 | 128.01 | not run | not run |
| steps 1 to 4 (e250e8f, unchanged in ecf44e0) | 136.39 | 134.86 | 160.21 | 161.52 |

The loader now meets 133 MHz on grade 7 on both seeds, with 1.4 % margin on
seed 2. The netlist takes 1,422 LUT4, 399 CCU2C and 3,098 TRELLIS_FF (1,401,
385 and 3,012 before). Both limiting paths are now the writes of the slot
registers in the first CLEAR cycle, five logic levels and 80 % routing to
the 32 slots.

    ecf44e0, grade 7, seed 1: state -> slot_first_offset CE, 1.50 ns logic, 5.83 ns routing
    ecf44e0, grade 7, seed 2: state -> slot_config CE, 1.50 ns logic, 5.91 ns routing

A one-hot write enable registered at the load request would take these off
the state decode. It was not tried. The `slot_config` registers have no load
in `alz_core`, so the whole design removes them.

The loader testbench (`make tb-loader`) passes on ecf44e0 with its planted
faults, on seeds 1 to 4. No whole-design run was made, so the survey's
loader paths are answered by these changes but not yet measured in place,
and seed 3 was not run.

## 7 Grade-8 seed-3 paths of attempt Z2

The whole-design attempt Z2 (RTL of 9972e48) failed core_clk on grade 8,
seed 3 in four loader groups, all enables or resets of build registers.

| Endpoint group        | Slack (ns) | Endpoints |
|-----------------------|-----------:|----------:|
| `select` CE           | -1.57      | 3         |
| `count` LSR           | -0.57      | 11        |
| `state` CE            | -0.40      | 5         |
| `count` CE            | -0.11      | 6         |

The worst path left the loader's state register, formed the load port's
ready, crossed to the host's send decode at (60,53) and came back to the
loader as the take of the load, which enabled `select` (2.19 ns logic,
9.37 ns routing). The take of a slot load and the state decode met in every
one of these cones.

    grade 8, seed 3: loader.state (9,53) -> load_started LSR (49,54) -> store_write
      -> host.slot_sent (60,53) -> loader.held_valid (22,53) -> select CE (15,52)

The following changes take the host and the state decode off these
endpoints. Every cycle count at the loader's ports is unchanged.

1. The load port's ready is a register, set from the next values of the idle
   flag, the rebroadcast and the held store word, and gated only by the two
   reset levels on its way out. A simulation check compares it with the
   former decode in every cycle and stops on a difference.
2. A registered `idle` flag follows the IDLE state. The request latch, the
   slot number copies, `piece_base` and `last_word` load in every idle cycle,
   and `select` is cleared there, so none of them waits for the take. Only
   `state`, `load_started` and `counting` see it.
3. `count` runs while a registered `counting` flag is set (CLEAR, CLEAR_SETS
   and FAIL_NEXT) and is zero otherwise, so its reset is one register and it
   has no enable. The two ends (1,023 and 255) are registered a cycle ahead.
4. `select` steps on a registered copy of the TRIAL_FAIL state. From 7 it
   wraps to an unused 0 on the way to FAIL_NEXT.
5. The slot registers (`slot_config`, `slot_first_offset`,
   `slot_last_offset`) are written in the second CLEAR cycle through a
   one-hot enable registered in the first from `load_started` and the slot
   number. Their offsets are registered once from the request before the
   write. Store writes are refused during a build, so the later write is not
   seen by the overlap test.

Each netlist was made and routed with the commands of section 6. The figures
are the last `Max frequency` line of each log, in MHz.

| Loader RTL | Grade 7, seed 1 | Grade 7, seed 2 | Grade 8, seed 1 |
|---|---|---|---|
| main, c7a3dd2 | 136.39 | 134.86 | 160.21 |
| steps 1 to 5 (51eadd6) | 143.45 | 154.51 | 166.61 |

The netlist takes 1,413 LUT4, 399 CCU2C and 3,137 TRELLIS_FF (1,422, 399 and
3,098 before). The limiting path of every run is now the store block RAM's
output into `feed_word`, which the build takes without a fabric register.

    51eadd6, grade 7, seed 1: store DOB -> feed_word, 5.05 ns logic, 1.92 ns routing
    51eadd6, grade 8, seed 1: store DOB -> feed_word, 4.26 ns clock to output

The loader testbench (`make tb-loader`) passes on 51eadd6 with its planted
faults, on seeds 1 to 4, and its longest build is 23,895 cycles on seed 1 as
before. Built from a copy of the loader whose ready ignores the held word,
the testbench stops on the new check ("load_ready differs from its decode").
The short top-level set (`make tb-top-short`) passes on e3684ce, 45 tests
with 60 cases passed and none failed, and its 30 planted harness faults are
caught. The whole design was not routed again, so the four groups are
answered here but not measured in place, and grade 8 seed 2 and seed 3 were
not run alone.
