# alzette-blastn

alzette-blastn is a BLASTn search accelerator image for the Lattice ECP5-85
(LFE5U-85F, CABGA554). Two lanes scan a 2-bit packed database chunk held in
SDRAM at one base per 100 MHz core cycle each against 32 query slots of up to
256 bases. Exact 11-base word hits are counted in sliding windows, qualified
hits are filtered by diagonal and extended by 16 X-drop units on 75 MHz, and
ungapped high-scoring pairs go to the host over a USB 3 FIFO bridge. All RTL is
SystemVerilog.

The documents in `doc/` describe the card as a datasheet:

| Document | Contents |
|---|---|
| `doc/specification.rst` | search rules, memories, clocks and resets, rates and budgets |
| `doc/interface.rst` | ports, host protocol, collisions, registers, results, I/O timing budgets |
| `doc/design.rst` | units, streams, front-end sizing, reset plan and clock crossings |
| `doc/pins.rst` | pin and bank plan |
| `doc/design_review.rst` | review findings with their fixes and covering tests |
| `doc/protocol_models.rst` | Murphi models of the host link and the dispatcher |

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | the design, one folder per unit, `rtl/top` for clocks, pads and `alz_core` |
| `constr/` | LPF with every pin, I/O standard and input clock |
| `model/` | bit-exact C++ model, its tests, the database generator and the query splitter |
| `tb/` | unit testbenches, the top-level testbench and the device models |
| `formal/murphi/` | protocol models |
| `tests/cases/` | generated search cases with their expected pairs |
| `flow/`, `scripts/` | synthesis, packing and place-and-route steps and the project's checks |
| `runs/` | records of the runs that decided something |

## Building and testing

The test command is `make ci`, which `.ci/run` calls after installing what it
uses. It runs Verilator and yosys-slang lint of the whole design and the pin
check, then side by side the model tests, every unit testbench, the top-level
testbench on short frames, the planted-bug check, and synthesis of the whole
design packed for the device.

`.ci/run` on a clean clone of commit bb1b066 (the RTL of 63deac1) passed in
12 min 27 s on the development machine (15 cores), the package step
included, and on 1d7c0cf in 14 min 54 s.

Targets outside CI:

| Target | What it runs |
|---|---|
| `make synth` | synthesis of the whole design and its cell counts by unit |
| `make pnr SEED=n SPEED=8` | place and route of the whole design on one seed, then the routed timing and crossing check (`flow/route_report.py`) |
| `make seeds SPEED=8` | four seeds side by side |
| `make model` | the Murphi models (rumur, C built with -O2 -mcx16) |
| `make tb-gate` | the top-level smoke test on the synthesized netlist |
| `make tb-fourstate` | the four-state power-on run on Icarus Verilog |
| `make -f tb/top/Makefile tb-top-full` | longer top-level runs and the rate run |
| `make -f tb/top/Makefile tb-top-coverage` | line coverage of the RTL under the top-level testbench |

`build/` is a link to a folder under `/var/cache` on the development machine
and is never committed. Flow stages rerun when the content of their inputs
changes (`flow/stage.py`).

## Status

The figures below name the run that made them; the commits are those of this
repository. "OOC" is a unit placed and routed alone with `nextpnr-ecp5 --85k
--package CABGA554 --out-of-context`, aimed at a third above its clock because
a full device takes that back.

### Function

| Item | Status | Figure | Run |
|---|---|---|---|
| Bit-exact model | met | 10 test programs pass, 1,600 checks | `make model-test`, commit f0f59d7 |
| Full-size model run | met | 7,096 pairs on 128 Mbases in 1.07 s; filter loses 0 (4 %) and 1 of 7,126 (12 %) against T = 1 | `runs/model_full_size.md`, 53d25e9 |
| Unit testbenches | met | every unit's testbench passes and fails on its planted bad input | `.ci/run` on clean clones of 1d7c0cf and bb1b066; see each `tb/*/` |
| Top-level testbench, short set | met | 20 of 20 runs, 28 of 28 tests, nothing listed; 22 of 22 planted harness faults caught | `.ci/run` on clean clones of 1d7c0cf and bb1b066 (63deac1's RTL); `runs/top_level_tests.md` |
| Top-level testbench, full set | met | 15 of 15 tests pass, 1 Mbase in two batches among them; 8-Mbase rate run at 1.9996 bases per core cycle | `runs/top_level_tests.md`, 63deac1's RTL |
| Scan rate at 2 % coverage | met | 2.0000 bases per core cycle on a 2^27-base chunk, overhead 747 cycles (0.0011 %), 10,753 pairs each once | `runs/top_level_tests.md`, 63deac1's RTL (and 9e88b6d before the rework) |
| Protocol models | met | 5 runs, 1.6 to 6.4 million states, 36 to 118 s; 10 bug switches each fail | `make model`, b0189fc |
| Planted bugs | met | 2 caught, 1 listed as equivalent; one row retired with the logic it named | `make mutants`, `.ci/run` on bb1b066 |
| Line coverage under the top-level testbench | met | 98.0 % of 3,528 lines | `runs/coverage.md`, 86ad619 |
| Smoke test on the synthesized netlist | met on one test | `basic` on the hull case equal to the model; a planted wrong pair caught | `make tb-gate` on the netlists of 981139b's flow on ad228cc, of 25cbecd and of 1d7c0cf; `runs/gate_and_fourstate.md` |
| Four-state run after reset | met on idle and one command | 303,605 clock edges, no unknown control output; a forced unknown caught | `runs/gate_and_fourstate.md`, 86ad619 |

### Timing, out of context, grade 8

| Unit | Clock | Aim | Fmax (seeds) | Status | Record |
|---|---|---|---|---|---|
| Front end, whole | 100 MHz | 133 MHz | 115.1, 109.4, 114.7 (before the window-unit rework) | missed, three attempts | `runs/ooc_front.md` |
| Arbiter alone | 100 MHz | 133 MHz | 142.8, 141.0, 134.3 | met | `runs/ooc_front.md` |
| Window unit | 100 MHz | 133 MHz | 178.1, 160.8, 170.8 | met | `runs/area_window.md`, 2a337ec |
| Dispatcher | 100 MHz | 133 MHz | 119.8, 116.5, 118.8 | missed, four attempts | `runs/area_dispatch.md`, 827ff09 |
| Formatter | 100 MHz | 133 MHz | 148.6, 137.1, 149.5 | met | `runs/core_paths.md`, 51852ab |
| X-drop unit | 75 MHz | 100 MHz | 154.0 | met | `runs/area_ext.md`, 1d7c0cf |
| X-drop array, 16 units | 75 MHz | 100 MHz | 121.6, 114.9 | met | `runs/area_ext.md`, 1d7c0cf |
| Query loader | 100 MHz | 133 MHz | 120.6 (seed 1, present synthesis flow); 146.5, 144.6 before it | missed on the present flow | `runs/core_paths.md`, `runs/ooc_loader.md` |
| SDRAM controller and mover | 133.33 MHz | 178 MHz | 190.6, 189.4 | met | `runs/ooc_sdram.md` |
| Host parser and registers | 100 MHz | 133 MHz | 147.5 (seed 1, present flow); 138.9, 151.6 before it | met | `runs/core_paths.md`, `runs/ooc_host.md` |
| Bridge interface | 100 MHz | 133 MHz | 278.5, 298.5 | met | `runs/ooc_host.md` |

Grade 7, for release 2.0: the X-drop unit reaches 128.9 to 130.6 MHz (met)
and the X-drop array 94.2 and 102.9 MHz (missed on one seed), the SDRAM unit
162 to 163 MHz (missed against 178), the dispatcher 91 to 97 MHz and the host,
in the version before its review fixes, 119 to 127 MHz (missed).

### Whole design, grade 8

| Item | Status | Figure | Run |
|---|---|---|---|
| Synthesis and packing | met | 45,632 LUT4, 2,580 CCU2C, 1,377 DPR16X4, 38,575 FF, 199 of 208 EBR, 2 MULT18X18D; 60,246 logic cells, 72 % of the device | `.ci/run` on a clean clone of 1d7c0cf; `runs/whole_design_pnr.md` section 9 |
| Place and route | routed, two clocks missed | 1d7c0cf seed 1 routed in 37 min (55 min in all): core_clk 74.80 MHz against 100, sdram_clk 122.62 against 133.33, ext_clk 87.20 against 75, bridge_clk 177.71 against 100; seed 2: core_clk 85.01, sdram_clk 122.79, ext_clk 86.38; 63deac1 on four seeds: core_clk 84.14 to 87.06, sdram_clk 119.67 to 150.69 (met on seeds 3 and 4), ext_clk 76.80 to 94.11, bridge_clk 144.30 to 183.49; every crossing within its bound; no hold violation reported; bitstreams written | `runs/whole_design_pnr.md` runs N1, N2 and O1 to O4 |
| Pins and I/O standards | met | 104 port bits on their pins, LVCMOS33 | `make pins` |

The placement of run N1, one square per tile, coloured by the unit that holds
most of its cells (front end red, extension units green, dispatcher blue, host
orange, SDRAM unit cyan, loader magenta, formatter olive):

![Placement of 1d7c0cf on grade 8](runs/images/placement_grade8.png)

## Known issues

Missed targets, failing tests and parts not yet built stand in this one list.

1. **core_clk and sdram_clk miss 100 and 133.33 MHz on the routed design.**
   On 1d7c0cf (`runs/whole_design_pnr.md`, runs N1 and N2) core_clk reached
   74.80 and 85.01 MHz and sdram_clk 122.62 and 122.79 MHz. The worst paths
   were the pass-status flags crossing the die into the abort release and the
   host, the arbiter's take loop over the window-unit heads, and the mover's
   24-bit commit compare. 63deac1 registers the status flags and compares the
   commit count a cycle ahead; on its four seeds (runs O1 to O4) core_clk
   reaches 84.14 to 87.06 MHz, limited by the dispatcher's decide-to-send
   loop (item 5), the arbiter's take loop (item 4) or the receive FIFO's
   unregistered block RAM read port into the host's parser. sdram_clk meets
   133.33 MHz on seeds 3 and 4 and misses it on seeds 1 and 2 (119.67 and
   126.94 MHz), limited by the unregistered read port of the host write
   FIFO's block RAM (4.26 ns from the clock) into the mover's frame state.
   None of these was fixed. 100 MHz needs the arbiter and dispatcher loops
   cut (items 4 and 5), which three attempts each have not done alone.
2. **Grade 7, a hold analysis with clock skew and a board test were not
   run.** Four seeds of 63deac1 and two of 1d7c0cf routed on grade 8; nextpnr
   reported no hold violation on any, but its ECP5 model takes the global
   clock skew as zero. ext_clk has 2.4 % to spare on seed 3 (76.80 MHz).
3. **Logic above the requirements' LUT estimates.** By `flow/unit_usage.py` on
   the netlist of 1d7c0cf (LUT equivalents, a CCU2C as two and a DPR16X4 as
   six): front end 29,092 against 22,300 (the 64 window units 16,756 against
   7,700, after three reworks, `runs/area_window.md`), dispatcher and
   formatter 7,368 against 3,000, host and bridge about 3,300 against 2,500.
   The extension units (14,376 against 16,000) and the loader (1,067 against
   1,500) are now below theirs. The word tables grew from 5,701 to 8,044 LUT
   equivalents between the netlists of 25cbecd and 1d7c0cf without a change
   to their RTL; the cause was not traced (the mapper's delay-driven choices
   are suspected).
4. **Front end out of context at 109 to 115 MHz against 133 MHz** after three
   attempts (before the window-unit rework, which is faster alone). The
   arbiter's take loop depends on the head flags of 32 window units spread
   across the die (`runs/ooc_front.md`).
5. **Dispatcher out of context at 116.5 to 119.8 MHz against 133 MHz** after
   four attempts, 91 to 97 MHz on grade 7 before the last one
   (`runs/area_dispatch.md`, `runs/ooc_dispatch.md`). About 580 of its
   logic cells saved depend on `keep` on 2-bit compare slices, which stops the
   mapper from duplicating them.
6. **The dispatcher takes 0.82 to 0.875 seeds per cycle at the densest load**
   (back-to-back 100-base homologies, which need 0.9 and must not stall,
   specification section 10), measured in its unit test. A lane's hit queue
   of 2,048 seeds absorbs the difference for about 25,000 cycles of such a
   cluster, after which the lanes freeze. The 8-entry wait buffer filling
   behind the first extension is the largest loss. Not run at top level. The
   2 % average load is met (2.0000 bases per core cycle).
7. **SDRAM read data is captured in fabric registers**, because an I/O cell
   takes one clock and the DQ output registers use sdram_clk. The routed
   capture-to-sdram_clk delay is 1.61 ns against its 4.6 ns bound (run N1),
   but the capture phase was not derived again from the routed pad-to-register
   delays.
8. **Tristate controls of the bridge and SDRAM buses are fabric registers**,
   because the placer packs no register into a pad's tristate path, and
   synthesis merges each bus's per-pin enables into one register and one LUT
   (32 SDRAM DQ enables, 36 bridge enables). The budgets assumed pad
   registers, and the routed enable delays were not checked against them.
9. **Not run:** the 2,048- and 8K-base homology runs (DR-2) and the clustered
   acknowledgement run at full length (DR-9, R2-6). The netlist smoke test
   runs one short test; the four-state run covered idle and one command and
   was not repeated on the RTL after ad228cc; line coverage was not measured
   again after 86ad619.
10. **Release 2.0 is not started:** no word masks in the loader and no grade-7
    closure. SLOT_MASK answers BAD_ARG.
11. **SOFT_RESET can lose words already in the transmit FIFO**, because the
    core reset empties both of its ends. A completed frame, or the ACK of
    SOFT_RESET itself, is lost when the host is slow to read, which the
    interface's rule that no RESULTS frame is cut off does not allow for. The
    wait before SOFT_RESET and EXT_RESET is bounded per word by HOST_TIMEOUT,
    so a host that reads one word per timeout can stretch it to the frame
    length times HOST_TIMEOUT. The pass count's wrap at 2^16 is not tested, and
    the formatter's replay guard is checked by simulation only.
12. **The dispatcher pops and drops extension reports while ABORT holds it in
    reset**, because its report ready does not depend on its reset. No wrong
    result follows, since the ABORT discards those extensions, but it breaks
    the rule that no port accepts a transfer while the logic behind it is in
    reset. Found by reading in the design review (`doc/design_review.rst`
    section 8), not simulated, not fixed.
13. **The protocol models check one fault kind per run**, because the full
    models ran past five minutes; faults of different runs are never combined
    (`doc/protocol_models.rst`).
14. **Weaknesses seen and left:**
    - every ABORT runs the whole clearing, so PASS_START is BUSY for about
      3 us after any ABORT, and the ABORT's ext reset makes the loader write
      the query copies again, which delays the next pass's first extensions;
    - the formatter testbench would miss an old frame started in the one
      cycle after an abort;
    - the loader takes about 23,000 cycles to give up on a slot whose hash
      selects all fail, and no top-level case builds such a slot;
    - a progress report of an X-drop unit that is overtaken before it is sent
      goes out only as the later end, so the dispatcher sees 20 to 30 % fewer
      of them;
    - the window unit relies on the reach stepping by one per word within a
      pass (also across a freeze and a lane restart); a future restart that
      skipped words would keep hits in the window;
    - after a queue freeze up to 64 seeds per lane wait in the window units'
      head registers for the dispatcher (review finding W-3; the queue mark
      was not lowered);
    - pass_start is still one host register that reaches the front end,
      dispatcher, formatter and pass FIFO, and the formatter's held count is
      a 32-bit difference that the host registers;
    - SLOT_STATUS still reads a slot as loaded after a STORE_WRITE that
      overlaps it, while the loader has cleared its own flag; the
      specification does not say which is right;
    - the extension testbench's exception count reads Verilator's internal
      signal names, so a rename of the unit's generate block breaks its
      build.
