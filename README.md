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

`make ci` on a clean clone of 4481d81 with an empty HOME passed in 32 min 31 s
on the development machine (15 cores) while eight place-and-route runs and
six full-length simulations shared it, and on 83993d8 in 22 min 13 s beside
the same release run's synthesis and simulations. On 36f79ec `.ci/run` took
16 min 21 s with nothing else running. The CI stop of c7a3dd2 passed in
22 min 53 s. `make ci` on a clean clone of e401329 with an empty
HOME passed in 18 min 49 s beside the synthesis, place and route and
simulations of that commit's release run. On 65835d2 it passed in 11 min
57 s with nothing else running.

Targets outside CI:

| Target | What it runs |
|---|---|
| `make synth` | synthesis of the whole design and its cell counts by unit |
| `make pnr SEED=n SPEED=8` (or `SPEED=7`) | sign-off place and route of the whole design on one seed and grade, without an allow-fail option, with the read capture nets routed first and bounded (`flow/capture_route.py`), then the routed timing, crossing and hold check (`flow/route_report.py`), the list of every failing register group on each clock (`flow/path_survey.py`) and the pad delays against the I/O budgets and the capture route bound (`flow/io_report.py`), then the bitstream (`ecppack`). The exit status of each step and whether a bitstream was written are kept in `status.txt` of the seed folder |
| `make seeds SPEED=8` (or `SPEED=7`) | four seeds side by side; both grades place and route the one netlist of `build/synth`, each in its own `build/pnr/gradeG_seedN` folders |
| `make release` | every full-size run side by side (lint, pins, synthesis, four seeds on each grade, the netlist smoke test, the four-state run, coverage, the full set and the long runs) and one verdict, in which a seed passes only if its bitstream was written and its path survey passed, and which fails on a miss that `flow/release_known.txt` does not list, a figure worse than the one it records, or a listed timing miss that names fewer than three attempts |
| `make capture-test` | the capture route bound on a test design of the 32 DQ pads, on both grades, with a planted bound that must stop the run |
| `make model` | the Murphi models (rumur, C built with -O2 -mcx16) |
| `make tb-gate` | the top-level smoke test on the synthesized netlist |
| `make tb-fourstate` | the four-state power-on run on Icarus Verilog |
| `make -f tb/top/Makefile tb-top-full` | longer top-level runs and the rate run |
| `make -f tb/top/Makefile tb-top-rate` (also `-clustered`, `-clustered-slow`, `-heavy`, `-homology-2k`, `-homology-8k`) | one full-length pass each, judged for results, rate and stalls; `LONG_BASES` shortens them |
| `make -f tb/top/Makefile tb-top-coverage` | line coverage of the RTL under the top-level testbench, failing below 90 % |

Two place-and-route aids stay in the tree outside the build and CI. The
word-table pre-place of `flow/preplace.py` (`PREPLACE_TABLES=1`) ran on the
netlist of 8b5d688 with the script of 25302af and is checked by `make
table-place-test`, and `flow/placed_paths.py`, which traces register paths
through the SDF of a placed design, ran on the same placements
(`runs/table_placement.md`).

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
| Bit-exact model | met | 11 test programs pass, 2,351 checks; exact-run suppression on by default, identical pairs without it on every case and on the three 128-Mbase runs | `make model-test` on 8e578c0, `make model-full` on ab3f1ef; `runs/model_suppression.md` |
| Full-size model run | met | 7,096 pairs (4 % divergence) and 7,125 (12 %) on 128 Mbases, and 161,032 on the clustered chunk, each the same with and without suppression; filter loses 0 (4 %) and 1 of 7,126 (12 %) against T = 1 | `runs/model_full_size.md`, 53d25e9; `runs/model_suppression.md` |
| Exact-run suppression | built | at the densest load 0.850 seeds per lane per cycle reach the filter without it and 0.040 with it (model); the dispatcher, its wait ring and feed queue now at 16 seeds a lane, takes 0.0749 seeds per cycle per lane with no seed waiting more than 3 cycles after 47, 147 and 247-cycle fetches, and 0.0964 offered back to back; SLOT_LOAD refuses a query range that meets a loaded slot's under other limits, and `slot_limits` fails on a copy without the refusal | `runs/model_suppression.md`; `runs/area_dispatch.md` sections 8 and 9 |
| Unit testbenches | met | every unit's testbench passes and fails on its planted bad input; the front end's ring, log, queue and side FIFO marks each fail one step higher | `.ci/run` on a clean clone of 7faf4ea |
| Top-level testbench, short set | met | 48 of 48 runs, 63 of 63 tests (the poly-A freeze run `freeze_marks` and the three frozen-lane runs among them), nothing listed; 31 of 31 planted harness faults caught | `make ci` on a clean clone of e401329 |
| Frozen pass holds its lanes | met | two stop reports 35 us apart in one freeze agree in lane positions and seeds released after SDRAM_RESET (8 timings), HOST_TIMEOUT (3) and a bridge clock stop; on the front end without the frozen hold 3 of 8 SDRAM_RESET and 2 of 3 HOST_TIMEOUT timings fail (lanes 7,589 and 46,554 moved to 7,611 and 46,576) | `make ci` on e401329; `runs/frozen_lanes.md` |
| Protocol counterexamples as tests | met | 18 of 18 scenarios executed (11 through the pins, 6 on the dispatcher, 1 on the formatter); each fails on a copy of the RTL without its rule | `runs/protocol_tests.md`, `runs/host_link_model.md` |
| Host-protocol faults found by reading the interface | fixed | PASS_START during an open RESULTS frame, the abort flag across a core reset, a chunk frame cut by a PLL A unlock: each test failed on the unfixed RTL and passes | `runs/host_faults.md`, 1d32148 |
| Host and reset faults, second round | fixed | a PLL A unlock inside SOFT_RESET (100 bridge words taken in reset, now 8), RESUME, EXT_RESET and SOFT_RESET lost after a received ACK, the abort flag cleared by a lost stop report: each test failed on the RTL of 92dd43a and passes; the clearing after ABORT timed at 274 to 282 core cycles over 20 ABORTs (interface section 2.8) | `runs/host_faults.md` section 5 |
| No transfer while in reset | met | 30 ports and 11 FIFO write ends watched in every top-level run, none took a transfer in reset or in the first cycle after it; after 6 of the 9 resets a transfer was offered in that first cycle, and the rest of the ports are watched with their reason; 5 planted RTL faults and 3 planted harness faults caught | `runs/reset_port_tests.md` sections 2 and 5, 716af49 |
| Review cases of the grade-7 structure | met | `newer_diagonal`, `store_rewrite` and `abort_extension` pass, and each fails on a copy of the RTL with its fault planted | `runs/structure_review_checks.md`; `doc/design_review.rst` section 10 |
| Top-level testbench, full set | met | 15 of 15 tests pass, 1 Mbase in two batches among them and the 2^27-base rate run | release run of e401329 (`runs/release_1_0.md`) |
| Scan rate at 2 % coverage | met | 2.0000 bases per core cycle on a 2^27-base chunk, overhead 783 cycles (0.0012 %) | release run of e401329 |
| Protocol models | met | 10 runs, 0.3 to 8.9 million states, 22 to 210 s on a loaded machine; 16 bug switches each fail with their own error; the host link model has the free transmit order and BRIDGE_RESET with its RESET_N pulse, the dispatcher model exact-run suppression, the miss and replay, the reserved units and the wait ring | `make -f formal/murphi/Makefile model` and `model-selftest` on 0e82c6a (host link) and 0857359 (dispatcher); `runs/host_link_model.md`, `doc/protocol_models.rst` |
| Planted bugs | met | 4 caught (one in the LPF, one in the flow's device option), 1 listed as equivalent | `.ci/run` on a clean clone of 7faf4ea |
| Line coverage under the top-level testbench | met | 98.3 % of 4,268 lines (at least 90 % required, checked) | release run of e401329 |
| Smoke test on the synthesized netlist | met | `resets.soft` on the hull case equal to the model; a planted wrong pair caught | release run of e401329 |
| Four-state run after reset | met | 340,680 clock edges, 14 SDRAM commands, no unknown control output or address; planted faults caught | release run of e401329 |

### Timing, out of context

Each unit is placed and routed alone with `nextpnr-ecp5 --85k --package
CABGA554 --out-of-context` on seeds 1 and 2 side by side, aimed at a third
above its clock. The commit of each figure is given in its record.

| Unit | Clock | Aim | Grade 8 (MHz) | Grade 7 (MHz) | Status | Record |
|---|---|---|---|---|---|---|
| Front end, whole | 100 MHz | 133 MHz | 126.81 (seed 1, register trees, 85cfbb7) | 118.26 (seed 1, 7913545); 99.23 on c7a3dd2 | missed on both grades | `runs/ooc_front.md` sections 14 and 16 |
| Arbiter alone | 100 MHz | 133 MHz | 149.90 (seed 1, 7913545) | 137.19, 135.98 (7913545); 126.95, 121.71 before | met | `runs/ooc_front.md` section 16 |
| Window unit | 100 MHz | 133 MHz | 178.19, 188.11 | 156.54, 161.84 | met | `runs/ooc_front.md` section 15 |
| Dispatcher | 100 MHz | 133 MHz | 149.88 (seed 1, registered HSP handshake, 3a004cf) | 135.54, 123.67 (3a004cf); 124.61, 128.19 before | missed on grade 7 seed 2 | `runs/ooc_dispatch.md` sections 10 to 12 |
| Formatter | 100 MHz | 133 MHz | 152.77 (seed 1, 3a004cf) | 139.96, 139.88 (3a004cf); 152.98, 150.24 before | met | `runs/ooc_dispatch.md` section 12 |
| X-drop unit | 75 MHz | 100 MHz | 180.54, 181.55 (9478032) | 152.02, 155.40 (9478032) | met | `runs/clustered_stall.md` |
| X-drop array, 16 units | 75 MHz | 100 MHz | 130.31, 136.48, 134.26 (run r4) | 115.59, 113.42, 113.97 (run r4) | met | `runs/ooc_ext.md` section 9 |
| Query loader | 100 MHz | 133 MHz | 166.61 (seed 1, 51eadd6) | 143.45, 154.51 (51eadd6); 136.39, 134.86 before | met | `runs/ooc_loader.md` section 7 |
| SDRAM controller and mover | 133.33 MHz | 178 MHz | 198.65 (seed 1, bf4671b) | 183.65, 183.32 (bf4671b); 193.72, 196.77 before the room flag, which then limited the whole-design steps' netlist at 177.53 | met | `runs/ooc_sdram.md` |
| Host parser and registers | 100 MHz | 133 MHz | 163.00 (seed 1, e3684ce) | 141.00, 138.35 (e3684ce); 134.43, 146.48 before | met | `runs/ooc_host.md` |
| Bridge interface | 100 MHz | 133 MHz | 278.5, 298.5 | not run | met on grade 8 | `runs/ooc_host.md` |

### Whole design

| Item | Status | Figure | Run |
|---|---|---|---|
| Synthesis and packing | met | 68,393 logic cells after packing, 81.8 % of the device (70 % aimed), 201 of 208 EBR | release run of e401329; 68,424 on 83993d8 |
| Place and route, release run of e401329 (attempt Z5) | grade 8 meets every clock on seeds 2, 3 and 4, not on the committed seed 1; grade 7 missed | grade 8: core_clk 96.28, 105.57, 107.16, 108.03 MHz and sdram_clk 140.37, 137.65, 137.29, 142.57 on seeds 1 to 4, ext_clk 92.32 to 104.74, bridge_clk 163.13 to 179.95, seed 1 failing one host endpoint by 0.39 ns; grade 7: core_clk 96.81, 94.18, 90.50, 90.95, sdram_clk 129.53, 113.31, 119.95, 123.15, ext_clk 79.78 to 88.08, bridge_clk 140.10 to 155.45; every seed packed and passed its path survey and pad report, no hold violation reported, every crossing within its bound except ext_clk to sdram_clk on grade 7 seed 3 (8.18 ns against 7.50) | `runs/release_1_0.md`, `runs/whole_design_pnr.md` section 24 |
| Place and route, release run of 64e8acb (83993d8, attempt Z4) | six seeds routed, core_clk missed on both grades | grade 8, seed 2: core_clk 86.61, sdram_clk 144.80, ext_clk 102.48, bridge_clk 179.50 MHz; grade 7, seed 2: core_clk 76.07, sdram_clk 132.15, ext_clk 90.55, bridge_clk 148.72; grade 7, seed 4: core_clk 73.68, sdram_clk 110.36, ext_clk 90.11, bridge_clk 153.09; grade 8 seeds 3 and 4: core_clk 99.97 and 81.03; grade 7 seed 3: core_clk 90.23; every crossing within its bound, no hold violation reported, pad report passed; seeds 1 were unrouted when the session ended | `runs/release_1_0.md` |
| Place and route, attempt Z3 (c7a3dd2), seed 1 of each grade | grade 8 meets every clock | grade 8: core_clk 108.45, sdram_clk 139.06, ext_clk 96.34, bridge_clk 158.60 MHz, no failing endpoint; grade 7: core_clk 97.44, sdram_clk 128.45, ext_clk 88.64, bridge_clk 145.96; every crossing within its bound, no hold violation reported, pad report passed; seeds 2 stopped while routing | `runs/whole_design_pnr.md` section 23 |
| Place and route, attempt Z2, both grades | five seeds routed; grade 8 seeds 4 and 1 meet every clock | grade 8, seed 4: core_clk 106.07, sdram_clk 161.94, ext_clk 96.67, bridge_clk 160.62 MHz, and seed 1: core_clk 100.72, sdram_clk 156.67, ext_clk 100.68, bridge_clk 162.63 MHz, no failing endpoint, bitstreams written; grade 7, seed 3: core_clk 84.34, sdram_clk 129.57; grade 7, seed 4: core_clk 90.87, sdram_clk 133.17, ext_clk 87.18, bridge_clk 144.59 MHz; grade 8, seed 3: core_clk 86.45, sdram_clk 162.10, ext_clk 95.47, bridge_clk 161.79 MHz; every crossing within its bound, no hold violation reported, pad report passed on all five; grade-7 seeds 1 and 2 and grade-8 seed 2 still routing when the session ended | `runs/whole_design_pnr.md` section 22 |
| Place and route, attempt Z, both grades | routed on seed 2, core_clk missed | grade 7: core_clk 86.93, sdram_clk 130.58, ext_clk 84.70, bridge_clk 156.57 MHz; grade 8: core_clk 99.55, sdram_clk 163.13, ext_clk 95.19, bridge_clk 181.09 MHz; every crossing within its bound, no hold violation reported, pad report passed on both; 67,293 logic cells (80 %); seeds 1 stopped unrouted | `runs/whole_design_pnr.md` section 21 |
| Place and route, attempt Y, both grades | placed on four seeds per grade, not routed | router1 stopped after 1.3 to 2.1 hours on every seed with 22,845 to 144,305 overused wires; placer estimates core_clk 66.26 to 77.92 MHz (grade 8) and 61.80 to 65.24 (grade 7); capture nets pre-routed within the bound on all eight; 70,060 logic cells (83 %) | `runs/whole_design_pnr.md` section 20 |
| Place and route, attempt X, both grades | routed on seed 1, core_clk missed | grade 7: core_clk 77.76, sdram_clk 122.29, ext_clk 87.56, bridge_clk 142.33 MHz, read capture -0.44 ns (routed freely); grade 8: core_clk 91.97, sdram_clk 143.02, ext_clk 96.60, bridge_clk 167.53 MHz; every crossing within its bound; no hold violation reported; 67,622 logic cells (80 %) | `runs/whole_design_pnr.md` section 19 |
| Place and route, release run of e6e7738 | routed on four seeds, core_clk missed | core_clk 94.49, 94.64, 94.39, 96.73 MHz; sdram_clk 126.63 and 120.70 on seeds 2 and 3 (met on 1 and 4 at 140.83 and 144.99); ext_clk 90.05 to 101.56; bridge_clk 168.18 to 184.74; every crossing within its bound; no hold violation reported; pad report passed on seeds 1 to 3, read capture 0.04 ns short on seed 4; 67,615 logic cells (80 %) | `runs/whole_design_pnr.md` section 15, runs U1 to U4 |
| Place and route, release run of 58f30a7 | routed on four seeds, core_clk missed | core_clk 93.41, 95.07, 96.01, 89.21 MHz; sdram_clk 126.44 on seed 2 (met on 1, 3, 4 at 134.16 to 144.74); ext_clk 98.49 to 107.92; bridge_clk 140.57 to 179.66; every crossing within its bound; no hold violation reported; pad report passed on all four; 67,583 logic cells (80 %) | `runs/whole_design_pnr.md` section 14, runs T1 to T4 |
| Place and route, release run of fc94ed1 | routed on three seeds, core_clk missed | core_clk 90.88, 98.28, 91.73 MHz on seeds 1, 2, 4; ext_clk 93.71 to 100.11, sdram_clk 135.70 to 148.19, bridge_clk 170.07 to 180.86; 67,321 logic cells (80 %); seed 3 still routing | `runs/whole_design_pnr.md` section 12, runs R1, R2, R4 |
| Place and route, registered FIFO reads | routed, two clocks missed | 9f4a1bb's tree on four seeds: core_clk 83.74 to 94.14 MHz, sdram_clk 123.08 to 147.99 (met on two), ext_clk 75.68 to 106.38, bridge_clk 157.60 to 164.99; every crossing within its bound; no hold violation reported | `runs/whole_design_pnr.md` section 11, runs P1 to P4 |
| Place and route, earlier | routed, two clocks missed | 1d7c0cf seed 1 routed in 37 min (55 min in all): core_clk 74.80 MHz against 100, sdram_clk 122.62 against 133.33, ext_clk 87.20 against 75, bridge_clk 177.71 against 100; seed 2: core_clk 85.01, sdram_clk 122.79, ext_clk 86.38; 63deac1 on four seeds: core_clk 84.14 to 87.06, sdram_clk 119.67 to 150.69 (met on seeds 3 and 4), ext_clk 76.80 to 94.11, bridge_clk 144.30 to 183.49; every crossing within its bound; no hold violation reported; bitstreams written | `runs/whole_design_pnr.md` runs N1, N2 and O1 to O4 |
| Pins and I/O standards | met | 104 port bits on their pins, LVCMOS33 | `make pins` |

## Release 1.0 and the grade-7 image

Release 1.0 is the grade-8 image, and release 2.0 the grade-7 image of the
same sources. Neither is met. `make release` last ran on a clean clone of
e401329, whose RTL is that of main (`runs/release_1_0.md`). Every simulation
step passed, and every seed of both grades routed, packed its bitstream and
passed its path survey and pad report. Grade 8 meets every clock on seeds
2, 3 and 4, but the committed seed 1 misses core_clk by 0.39 ns on one host
endpoint, so the grade-8 step is a listed miss. Grade 7 misses core_clk and
sdram_clk on every seed, and seed 3 also exceeds the ext_clk to sdram_clk
crossing bound. The summary of the run ends "1 of 15 steps missed other than
listed", because grade 7's worst sdram_clk (113.31 MHz) is below the 129.57
MHz that `flow/release_known.txt` accepts and the crossing miss is not
listed.

| Item | Status | Figure |
|---|---|---|
| Routed clocks, grade 8 | met on seeds 2, 3 and 4, missed on the committed seed | release run of e401329: seeds 2, 3 and 4 meet every clock (core_clk 105.57, 107.16 and 108.03 MHz); seed 1 core_clk 96.28 MHz, one failing endpoint (the host's `new_part`, -0.39 ns), every other clock met |
| Routed clocks, grade 7 | missed | release run of e401329: core_clk 96.81, 94.18, 90.50 and 90.95 MHz, sdram_clk 129.53, 113.31, 119.95 and 123.15 MHz on seeds 1 to 4; the best sdram_clk remains 133.17 MHz (Z2, seed 4) |
| Crossings, hold, pads | met except one crossing | every crossing within its bound on every seed but grade 7 seed 3 (ext_clk to sdram_clk, 8.18 ns against 7.50, the ext-domain reset's assertion); no hold violation reported; pad report passed on every seed (capture setup 0.41 ns on grade 7 and 0.97 ns on grade 8) |
| Bitstream and path survey | met | every seed of both grades packed and passed its path survey (release run of e401329) |
| Rate at 2 % coverage, 2^27 bases | met (release run of e401329) | 2.0000 bases per core cycle, overhead 783 cycles, no stall |
| 5 % coverage, 2K and 8K homologies | met (release run) | 2.0000, 1.9999 and 1.9997 bases per core cycle, no stall |
| Densest load, acknowledged every 1.5 ms | met (release run) | 2.0000 bases per core cycle, overhead 796 cycles, no queue freeze (33 lane FIFO cycles at the first fill), every pair equal to the model |
| Past 2 % (acknowledged every 4.5 ms) | stalls counted (release run) | 1.7937 bases per core cycle, 7,719,399 queue freeze cycles |
| Line coverage | met (release run) | 98.3 % of 4,268 lines |
| Netlist smoke test | met (release run) | planted pair caught |
| Four-state run | met (release run) | 340,680 clock edges, no unknown control output or address |
| Pins | met | 104 port bits, LVCMOS33 |

The pin and bank plan, the clock and reset plan, the floorplan, the routed
crossings and the pad figures are in `doc/pins.rst`. The placement picture
is that of the committed grade-7 seed of the release run of e401329, one
square per tile, coloured by the unit that holds most of its cells (front end red, extension units green,
dispatcher blue, host purple, loader cyan, SDRAM unit magenta, formatter
olive, pad logic brown, smaller core blocks orange):

![Placement of the release run of e401329, grade 7, seed 1](runs/images/placement_grade7.png)

The grade-8 picture, `runs/images/placement_grade8.png`, is that of the same run's committed seed 1.

## Known issues

Missed targets, failing tests and parts not yet built stand in this one list.

1. **core_clk misses 100 MHz on grade 7, and on the committed grade-8
   seed.** On the structure for grade 7 seven attempts have run, each
   answering the limiting paths of a routed report before it
   (`runs/whole_design_pnr.md` sections 19 to 24): X 77.76 / 91.97 MHz
   (grade 7 / 8), Y unrouted at 83 % fill, Z 86.93 / 99.55, Z2 90.87 /
   106.07, Z3 97.44 / 108.45, Z4 (release run of 64e8acb) 90.23 / 99.97 and
   Z5 (release run of e401329) 96.81 / 108.03, best seeds. In Z5 grade 8
   meets every clock on seeds 2, 3 and 4, and the committed seed 1 reaches
   96.28 MHz with one failing endpoint, the host's `new_part` register
   (-0.39 ns), on a path from the received ARG register across the die to
   the host's slot check and back to the loader's `load_open` select. Grade
   7 reaches 90.50 to 96.81 MHz, limited by the host's `byte_cut` and
   `read_part` registers, the window units' release enables and the
   arbiter's take loop. The best grade-7 figure is 97.44 MHz (Z3, seed 1).
   The target stays listed under the three-attempt rule with these figures.
2. **sdram_clk misses 133.33 MHz on grade 7, and on four grade-8 seeds of
   earlier release runs at 120.70 to 132.94 MHz.** The best grade-7 figure
   is 133.17 MHz (Z2, seed 4). In Z5 every grade-7 seed misses it (129.53,
   113.31, 119.95 and 123.15 MHz), limited by the lane FIFO's registered
   write level: its 11-bit subtraction is mapped to a ten-LUT ripple,
   because `flow/synth.ys` maps adders up to 12 bits to gates to save cells,
   and its write pointer register lies 2 ns away. Its worst seed is below
   the 129.57 MHz that `flow/release_known.txt` accepts, so the release
   summary of Z5 fails. Every grade-8 seed of Z5 meets it (137.29 to 142.57
   MHz). On grade 8 it was missed on seed 4 of the release run of 64e8acb
   (132.94 MHz), on seeds 2 and 3 of that of e6e7738 (126.63 and
   120.70 MHz) and on seed 2 of that of 58f30a7 (126.44 MHz). The earlier
   netlists of 1d7c0cf, 63deac1 and 9f4a1bb missed it on two seeds each,
   down to 119.67 MHz.
3. **One crossing exceeds its bound on grade 7 seed 3 of Z5.** The
   ext-domain reset leaves the clock block at the die's corner and reaches
   the fetch data FIFO's write-side reset synchronizer through the FIFO's
   asynchronous OR of both resets in 8.18 ns, against the 7.50 ns bound that
   the flow sets on every crossing (the faster clock's period). The
   assertion is asynchronous and the release is synchronized in each
   domain, but the bound is not met and `flow/release_known.txt` does not
   list it, so the release summary of Z5 fails on it as well. The SDRAM
   domain has local reset copies, and the ext domain has none.
4. **Release 2.0 is not built beyond exact-run suppression.** The word
   masks are in the model only (SLOT_MASK answers BAD_ARG, and the mask bit
   of review finding G7-2 is not in the RTL). The pass start and freeze
   trees are built (design section 5.3), but the core reset and ABORT keep
   one level of copies per region (review rows S-5 argued, S-8 open). The
   word-table block RAMs can be fixed next to each other by the pre-place
   script, which is tested, but the flow leaves them to the placer because
   they lowered the placer's estimate on both grades
   (`runs/table_placement.md`) and no routed run with them finished. The
   fill is 81 % against the plan's 70 %.
5. **A hold analysis with clock skew and a board test were not run.**
   nextpnr reported no hold violation on any routed seed, but its ECP5
   model takes the global clock skew as zero and prints no hold slack.
6. **Logic above the requirements' LUT estimates.** In the synthesis of
   attempt Z2 (9972e48) the dispatcher takes 8,270 LUT equivalents against
   3,000 for the filter and formatter together (11,032 before its rings were
   sized to the suppressed load), the front end 32,685 against 17,300 for the
   word tables and window units, the loader 2,628 against 1,500 and the host
   3,375 against 2,500. The packed design holds 68,393 logic cells (release run of e401329), 81.8 %
   of the device, against the plan's 70 %. The window unit's early compare was
   withdrawn because it cost about 2,400 LUT equivalents
   (`runs/ooc_front.md` section 15.6).
7. **Units alone below their aim on grade 7.** The front end reaches 118.26
   MHz on grade 7 (seed 1 of 7913545, 99.23 on c7a3dd2) and 126.81 MHz on
   grade 8 (85cfbb7) against 133 MHz, limited by the arbiter's take loop
   (`held` enable and the pair fields, `runs/ooc_front.md` section 16),
   which is unchanged, and the window unit's release enable, which cannot
   come from one register without moving the release by a cycle. The
   arbiter alone now meets 133 MHz (137.19 and 135.98 MHz). The dispatcher
   reaches 123.69 to 129.99 MHz on grade 7 over three seeds of 9f64665,
   within the 12 MHz spread that one netlist shows over placements, limited
   by the feed read pointer through the queue RAM into the diagonal table's
   bank read reset and, on one seed, by the wait buffer's bound compare
   (`runs/ooc_dispatch.md` section 10).
8. **Extensions fetch 3.35 blocks each at the densest load.** The clustered
   densest load stalled on extension fetches until the X-drop units ramped
   their block look-ahead (9478032, `runs/clustered_stall.md`). The
   full-length clustered run on 9972e48 now gives 2.0000 bases per core
   cycle with no queue freeze and every pair equal to the model. An
   extension still fetches 3.35 blocks against the specification's one or
   two, so the densest load puts about 230 MB/s on the SDRAM, 87 % of its
   row-miss capacity, without the next chunk's writes, which the testbench
   does not make. Past 2 % coverage (acknowledged every 4.5 ms) the stalls
   are counted: 1.7937 bases per core cycle in the release runs of 64e8acb
   and e401329,
   and 1.6303 in the shortened run of the fix, whose retention buffer
   fills. The 1-Mbase homology-8k run of the fix froze the queue for 4,066
   cycles, as it did before the fix, and the cause was not traced. The
   full-length 8K runs of both release runs freeze the lane FIFO only at
   their first fill (34 cycles), with no queue freeze.
9. **SDRAM read data are captured in fabric registers**, because an I/O
   cell takes one clock and the DQ output registers use sdram_clk
   (`runs/io_timing.md`, confirmed in the Trellis tile database by
   `runs/structure_review_checks.md`). `flow/capture_route.py` routes the 32
   capture nets first on their least-delay paths, locked, within 1.00 ns,
   and `flow/io_report.py` fails any image above that bound. The phase is
   101.25 degrees on both grades. A phase of 123.75 degrees, the middle of
   the two grades' window, lost the read data of a pass after a slowed PLL B
   loss in the top-level testbench (`abort_flag_kept`), and the cause was
   not found (`runs/io_timing.md` section 9). The fast corner is assumed at
   0.6 of the routed delay, which nextpnr does not give.
10. **The SDRAM DQ drive enable is one fabric register for 32 pads.** It
    rises one cycle ahead of the first write beat (WRITE at least CL + 10
    cycles after READ), and the first beat held with 0.77 to 0.90 ns on
    every routed seed since S3.
11. **The pass count's wrap is tested with a preset count**, forced in
    simulation, not with 65,536 passes.
12. **Two ports take transfers while the logic behind them is held, by
    design** (`doc/interface.rst` section 1.4): RESULTS words into alz_host
    are taken and dropped while the bridge domain is down and replayed after
    RESUME, and the loader's writes to the word tables, NEXT lists and slot
    configurations are not gated by the ABORT holds, where the order is free
    (`slot_builds_behind_abort`).
13. **The protocol models check one fault kind per run**, because the full
    models ran past five minutes. The host link's link_loss run holds two
    results and one retention record, and its chunk runs send each result
    straight to the transmit FIFO (`doc/protocol_models.rst` section 2.3).
    The dispatcher model has one lane, so the refill of two lanes (review
    finding D-6) is outside it, and so are an ext reset with an issue held
    in a stage (D-5) and the oldest-survivor rule across the wait ring's
    wrap. Suppression is checked with one unit and no ext reset, the ext
    reset with two seeds, and two units with three seeds only without a
    reset. The exact-run test on the bases is abstracted in the model and
    checked by the unit testbenches. The host-link model has no SOFT_RESET,
    EXT_RESET or clear of the abort flag, so the rule for actions after an
    ACK and the abort ticket are checked by the top-level tests alone.
14. **Weaknesses seen and left:**
    - no test offers an HSP in the abort cycle, in which the core now
      withdraws the dispatcher's offer, so that gate is covered only by the
      top-level port probe, and in that cycle the dispatcher may write its
      table entry a cycle before its hold (cleared at the next pass start);
    - the formatter's frame-guard compare now feeds its registered HSP ready
      through one more LUT;
    - the arbiter's take loop and the reductions of its 32 entry buffers
      still take up to seven LUT levels; a restructure was withdrawn
      because the whole front end alone fell from 117.36 to 98.81 MHz
      (`runs/ooc_front.md` section 17);
    - every ABORT runs the whole clearing, so PASS_START is BUSY for up to
      290 core cycles after any ABORT and RESUME is answered IN_RESET for up
      to 280 (interface section 2.8), timed without results in flight;
    - the formatter testbench would miss an old frame started in the one
      cycle after an abort;
    - a progress report of an X-drop unit that is overtaken before it is sent
      goes out only as the later end, so the dispatcher sees 20 to 30 % fewer
      of them;
    - the window unit relies on the reach stepping by one per word within a
      pass (also across a freeze and a lane restart);
    - pass_start is still one host register that reaches the front end,
      dispatcher, formatter and pass FIFO;
    - the top-level testbench counts suppressed seeds as dropped, so its
      comparison with the model holds whether or not suppression fires, and
      the dispatcher's per-lane suppression counters are not compared with
      the model (a probe copy showed 2,623 of 2,690 expanded seeds of lane 1
      suppressed on `dr5_variants`, `runs/area_dispatch.md` section 8.5);
    - the queue word keeps 11 bits of the release position, so the lanes
      freeze once a lane's queued seeds spread over 16K positions (128K
      before exact-run suppression), which the clustered run never reached;
    - the dispatcher takes no seed while it clears its diagonal table at a
      pass start, about 9,200 cycles, so a cluster at the start of a lane
      would reach the queue mark (`runs/clustered_stall.md` section 4);
    - the netlist smoke test checks the second pass only, because the reset
      cuts the first after one result;
    - after any core reset the parser waits 32 cycles and sends a silent
      discard mark before it takes a word, which relies on alz_core sampling
      the commit status within a few cycles of the reset's end;
    - stop reports are read word by word as the frame is sent, so counters
      can advance between its words (interface section 5);
    - a stray card word in a pll_a_loss run whose PLL A unlock cuts a RESULTS
      frame is excused with that frame's words (the planted `stray_word`
      fault is caught on the mid-pass loss of the `basic` case);
    - a RESUME whose action follows a bridge reset has no effect that the
      pins show, because the pass freezes again and the replay is dropped,
      so its test reads the host unit's replay pulse; a host that lost the
      ACK of RESUME or a reset command sends it again;
    - a NEXT list that ends early is not detected by the card, so under
      exact-run suppression a pass can lose a run's HSP with FAULTS at 0
      (specification section 5.6.2); the model shows the loss with a false
      end mark and with an upset query copy;
    - the extension array's probe port, left open in alz_core, changes no
      logic before mapping, but the mapped design has 172 more LUT4 and one
      more CCU2C than without it (`runs/probe_ports.md`);
    - after EXT_RESET, SDRAM_RESET and a PLL B unlock no port can be offered
      a transfer in the first cycle after its reset without forcing the
      design, so those ports are only watched there, the only FIFO write end
      offered a transfer in the first cycle after its own hold is the
      receive FIFO's after a PLL A unlock, and the first cycle after an
      ABORT hold is not judged (`doc/interface.rst` section 1.4,
      `runs/reset_port_tests.md` section 9);
    - the phases P_CLEAR and P_MARK of the SDRAM reset sweep are one core
      cycle wide and were each met by 3 of 121 losses, so a change of the
      tree can move them out of the sweep, which the test then reports;
    - the SDRAM controller testbench fails with a lane room margin of 12
      words but passes with 16 and 18, so it does not reach the worst case
      that the margin of 20 is sized for, and the FIFO testbench does not set
      `LEVEL_REG`;
    - the loader testbench's random ext resets can starve a rebroadcast, so
      its progress limit counts only cycles with the copies open;
    - the top-level testbench's probes still read hierarchical names
      (`tb/top/bench.cpp` through `rootp`, and `tb/top/reset_ports.sv` by
      bind and force), while the unit testbenches read ports only;
    - the wait ring of 16 rests on one load (100-base homologies at 95 %
      identity); at the 247-cycle fetch it fills and the lane runs on
      replays, with 1.3 times the load as margin offered back to back;
    - the path survey reads only the endpoints that nextpnr's report lists,
      which can leave out a reset endpoint, so it checks its latest arrival
      against nextpnr's on every missed clock and fails on a difference;
    - synthesis merges the word tables' write-data register into one copy
      that drives all 96 table block RAMs;
    - the formatter writes its retention buffer a cycle after the take, and
      a copy with two more stages still passes its testbench while three
      fail, so the margin is two cycles;
    - the formatter's `hsp_ready` still reaches the dispatcher's state,
      hold, replay and table write through one gate, and `read_out_valid`
      follows `issue_ready`;
    - the arbiter registers each queue bank's block RAM output in fabric
      (144 flip-flops an arbiter) rather than in the block RAM's own output
      register, and a seed reaches the seed stream 8 cycles after its take
      instead of 6;
    - the lane now reads its next chunk word as soon as its next-word
      register is free, which relies on the mover sending exactly the
      lane's words of the pass;
    - the frozen-lane runs catch lanes that move in a freeze only when the
      pass freezes while the front end stands at the queue mark (from about
      77 us after PASS_START until the dispatcher has cleared its diagonal
      table), and the pins cannot show that it does; the bridge-loss run
      reads its reports only after the bridge reset and STABLE_TIME, so it
      passes on the front end without the frozen hold, and BRIDGE_RESET is
      not run there because it starts 1 ms after its ACK;
    - the frozen-lane runs require equal seeds released in two reports 35 us
      apart, the first sent within about 6 us of the freeze, while the
      specification (section 7.3) lets seeds released rise for up to 1,210
      core cycles after the freeze, so they are stricter than the
      specification and could fail on a card that meets it; no testbench
      checks the 1,210-cycle bound itself, which rests on the derivation in
      the design document, section 2.5;
    - the HOST_TIMEOUT run fills the transmit path by a measured figure
      (529 words behind a stalled 12-word device buffer), and fails loudly
      rather than silently if that path changes;
    - the release summary fails a seed whose nextpnr status is 1 without a
      missed clock in the route report, which reads two decimals, so a
      clock at 99.995 MHz would be a check miss rather than an fmax miss;
    - a REG_WRITE with LEN 0 is answered ACK at any address, and a header
      with LEN above 4,096 adds up to three framing errors (the header, then
      its ARG and LEN words discarded as they are searched again).
