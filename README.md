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

`.ci/run` on a clean clone of commit a6d5480 passed in 14 min 16 s on the
development machine (15 cores), the package step included.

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
| Unit testbenches | met | every unit's testbench passes and fails on its planted bad input | `.ci/run` on a clean clone of a6d5480; see each `tb/*/` |
| Top-level testbench, short set | met | 20 of 20 runs, 28 of 28 tests, nothing listed; 22 of 22 planted harness faults caught | `runs/top_level_tests.md`, 9e88b6d |
| Top-level testbench, full set | met | 15 of 15 tests pass, 1 Mbase in two batches among them | `runs/top_level_tests.md`, b90e633 |
| Scan rate at 2 % coverage | met | 2.0000 bases per core cycle on a 2^27-base chunk, overhead 747 cycles (0.0011 %), 10,753 pairs each once | `runs/top_level_tests.md`, 9e88b6d |
| Protocol models | met | 5 runs, 1.6 to 6.4 million states, 36 to 118 s; 10 bug switches each fail | `make model`, b0189fc |
| Planted bugs | met | 3 caught, 1 listed as equivalent | `make mutants`, 53d25e9 |
| Line coverage under the top-level testbench | met | 98.0 % of 3,528 lines | `runs/coverage.md`, 86ad619 |
| Smoke test on the synthesized netlist | met on one test | `basic` on the hull case equal to the model; a planted wrong pair caught | `runs/gate_and_fourstate.md`, 8485240 |
| Four-state run after reset | met on idle and one command | 303,605 clock edges, no unknown control output; a forced unknown caught | `runs/gate_and_fourstate.md`, 86ad619 |

### Timing, out of context, grade 8

| Unit | Clock | Aim | Fmax (seeds) | Status | Record |
|---|---|---|---|---|---|
| Front end, whole | 100 MHz | 133 MHz | 115.1, 109.4, 114.7 | missed, three attempts | `runs/ooc_front.md` |
| Arbiter alone | 100 MHz | 133 MHz | 142.8, 141.0, 134.3 | met | `runs/ooc_front.md` |
| Dispatcher | 100 MHz | 133 MHz | 111.2, 106.8, 116.0 | missed, three attempts | `runs/ooc_dispatch.md`, aca7e5a |
| Formatter | 100 MHz | 133 MHz | 140.7, 133.8 | met | `runs/ooc_dispatch.md`, 1ad2f92 |
| X-drop unit | 75 MHz | 100 MHz | 150.2, 144.6 | met | `runs/ooc_ext.md`, 5169f43 |
| X-drop array, 16 units | 75 MHz | 100 MHz | 110.3, 114.7 | met | `runs/ooc_ext.md`, 5169f43 |
| Query loader | 100 MHz | 133 MHz | 146.5, 144.6 | met | `runs/ooc_loader.md` |
| SDRAM controller and mover | 133.33 MHz | 178 MHz | 190.6, 189.4 | met | `runs/ooc_sdram.md` |
| Host parser and registers | 100 MHz | 133 MHz | 138.9, 151.6 | met | `runs/ooc_host.md` |
| Bridge interface | 100 MHz | 133 MHz | 278.5, 298.5 | met | `runs/ooc_host.md` |

Grade 7, for release 2.0: the X-drop unit reaches 128.9 to 130.6 MHz (met)
and the X-drop array 94.2 and 102.9 MHz (missed on one seed), the SDRAM unit
162 to 163 MHz (missed against 178), the dispatcher 91 to 97 MHz and the host,
in the version before its review fixes, 119 to 127 MHz (missed).

### Whole design, grade 8

| Item | Status | Figure | Run |
|---|---|---|---|
| Synthesis and packing | met | 46,895 LUT4, 7,472 CCU2C, 1,645 DPR16X4, 43,012 FF, 199 of 208 EBR; 77,765 logic cells, 92 % of the device | `.ci/run` on a clean clone of a6d5480 |
| Place and route | not met | placed in 32 min; not routed: router1 left 51,006 of 331,043 arcs after 3.7 h, router2 stays near 47,000 overused wires; a copy with 8 X-drop units (78 % fill) routed at 86.78 MHz core_clk | `runs/whole_design_pnr.md`, runs D to J on 71ad4d6, 8485240 and 7f75b5d |
| Pins and I/O standards | met | 104 port bits on their pins, LVCMOS33 | `make pins` |

## Known issues

Missed targets, failing tests and parts not yet built stand in this one list.

1. **The whole design does not route on grade 8, so no clock is closed.**
   At 92 % of the logic cells router1 stalls (on 8485240, 51,006 of 331,043
   arcs were still unrouted after 13,467 s) and router2 stays near 47,000
   overused wires whatever its bounding box and history settings. The densest
   tiles hold the dispatcher and the loader. There is therefore no routed
   Fmax, hold figure, bitstream or second seed. The placer estimated 64 MHz
   for core_clk, 59 MHz for ext_clk and 112 MHz for sdram_clk against 100,
   75 and 133.33 MHz. An experiment with 8 X-drop units in place of 16 (78 %
   fill) routed in 72 minutes at 86.78 MHz core_clk, 111.35 MHz ext_clk and
   145.03 MHz sdram_clk, with every crossing within its bound and no hold
   violation reported; its worst core_clk path is the synchronous clear that
   ABORT and the core reset share (`runs/whole_design_pnr.md`, run J).
2. **Logic above the requirements' LUT estimates, which now blocks routing.**
   By `flow/unit_usage.py` on the netlist of a6d5480 (LUT equivalents, a
   CCU2C as two and a DPR16X4 as six): front end 30,472 against 22,300,
   extension units 19,508 against 16,000, dispatcher and formatter 11,209
   against 3,000, loader 3,444 against 1,500, host and bridge about 3,300
   against 2,500. Packing adds a further 5,834 logic cells whose source was
   not traced. The estimates are not targets, but the fill at which a seed
   routes is not yet known, and the dispatcher's and the window units'
   excesses are the largest.
3. **Front end out of context at 109 to 115 MHz against 133 MHz** after three
   attempts. The arbiter's take loop depends on the head flags of 32 window
   units spread across the die (`runs/ooc_front.md`).
4. **Dispatcher out of context at 107 to 116 MHz against 133 MHz** after three
   attempts, and 91 to 97 MHz on grade 7. The limits are the lookup buffer
   into the 16-entry in-flight compare, the published-end compare and the NEXT
   chain (`runs/ooc_dispatch.md`).
5. **The dispatcher takes 0.82 to 0.875 seeds per cycle at the densest load**
   (back-to-back 100-base homologies, which need 0.9 and must not stall,
   specification section 10), measured in its unit test. A lane's hit queue
   of 2,048 seeds absorbs the difference for about 25,000 cycles of such a
   cluster, after which the lanes freeze. The 8-entry wait buffer filling
   behind the first extension is the largest loss. Not run at top level. The
   2 % average load is met (1.9996 bases per core cycle).
6. **SDRAM read data is captured in fabric registers**, because an I/O cell
   takes one clock and the DQ output registers use sdram_clk. The SDRAM timing
   budget assumed input registers in the pads, so the capture phase must be
   derived again from routed delays. Not done.
7. **Tristate controls of the bridge and SDRAM buses are fabric registers**,
   because the placer packs no register into a pad's tristate path, and
   synthesis merges each bus's per-pin enables into one register and one LUT
   (32 SDRAM DQ enables, 36 bridge enables). The budgets assumed pad
   registers.
8. **Clock crossings are listed and synchronized but not bounded in routed
   delays** (`doc/design.rst` section 5.2), because nothing has routed.
   `flow/route_report.py` checks them after `make pnr`; on placement estimates
   every crossing was within its bound.
9. **Not run:** four seeds per grade, hold timing, the 2,048- and 8K-base
   homology runs (DR-2) and the clustered acknowledgement run at full length
   (DR-9, R2-6). The netlist smoke test ran one short test, on the netlist of
   8485240 only, and the four-state run covered idle and one command.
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
12. **The protocol models check one fault kind per run**, because the full
    models ran past five minutes; faults of different runs are never combined
    (`doc/protocol_models.rst`).
13. **Weaknesses seen and left:** every ABORT runs the whole clearing, so
    PASS_START is BUSY for about 3 us after any ABORT, and the ABORT's ext
    reset makes the loader write the query copies again, which delays the next
    pass's first extensions. The formatter testbench would miss an old frame
    started in the one cycle after an abort. The loader takes about 23,000
    cycles to give up on a slot whose hash selects all fail. A progress report
    of an X-drop unit that is overtaken before it is sent now goes out only as
    the later end, so the dispatcher sees 20 to 30 % fewer of them.
