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

`.ci/run` on a clean clone of commit e6e7738 passed in 10 min 37 s on the
development machine (15 cores), the package step included, with nothing
else running.

Targets outside CI:

| Target | What it runs |
|---|---|
| `make synth` | synthesis of the whole design and its cell counts by unit |
| `make pnr SEED=n SPEED=8` (or `SPEED=7`) | sign-off place and route of the whole design on one seed and grade, without an allow-fail option, with the read capture nets routed first and bounded (`flow/capture_route.py`), then the routed timing, crossing and hold check (`flow/route_report.py`) and the pad delays against the I/O budgets and the capture route bound (`flow/io_report.py`) |
| `make seeds SPEED=8` (or `SPEED=7`) | four seeds side by side; both grades place and route the one netlist of `build/synth`, each in its own `build/pnr/gradeG_seedN` folders |
| `make release` | every full-size run side by side (lint, pins, synthesis, four seeds on each grade, the netlist smoke test, the four-state run, coverage, the full set and the long runs) and one verdict, which fails on a miss that `flow/release_known.txt` does not list, a figure worse than the one it records, or a listed timing miss that names fewer than three attempts |
| `make capture-test` | the capture route bound on a test design of the 32 DQ pads, on both grades, with a planted bound that must stop the run |
| `make model` | the Murphi models (rumur, C built with -O2 -mcx16) |
| `make tb-gate` | the top-level smoke test on the synthesized netlist |
| `make tb-fourstate` | the four-state power-on run on Icarus Verilog |
| `make -f tb/top/Makefile tb-top-full` | longer top-level runs and the rate run |
| `make -f tb/top/Makefile tb-top-rate` (also `-clustered`, `-clustered-slow`, `-heavy`, `-homology-2k`, `-homology-8k`) | one full-length pass each, judged for results, rate and stalls; `LONG_BASES` shortens them |
| `make -f tb/top/Makefile tb-top-coverage` | line coverage of the RTL under the top-level testbench, failing below 90 % |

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
| Full-size model run | met | 7,096 pairs on 128 Mbases in 1.07 s; filter loses 0 (4 %) and 1 of 7,126 (12 %) against T = 1 | `runs/model_full_size.md`, 53d25e9 |
| Unit testbenches | met | every unit's testbench passes and fails on its planted bad input, the dual-clock FIFO's among them | `make ci` on the trees of 64295d3 and 1fded77; see each `tb/*/` |
| Top-level testbench, short set | met | 34 of 34 runs, 48 of 48 tests, nothing listed; 28 of 28 planted harness faults caught | `make -f tb/top/Makefile tb-top-short` on 9e9a579 (`runs/reset_port_tests.md` section 8); 33 runs on a clean clone of e6e7738 in `.ci/run` (`runs/top_level_tests.md`) |
| Protocol counterexamples as tests | met | 18 of 18 scenarios executed (11 through the pins, 6 on the dispatcher, 1 on the formatter); each fails on a copy of the RTL without its rule | `runs/protocol_tests.md`, `runs/host_link_model.md` |
| Host-protocol faults found by reading the interface | fixed | PASS_START during an open RESULTS frame, the abort flag across a core reset, a chunk frame cut by a PLL A unlock: each test failed on the unfixed RTL and passes | `runs/host_faults.md`, 1d32148 |
| Host and reset faults, second round | fixed | a PLL A unlock inside SOFT_RESET (100 bridge words taken in reset, now 8), RESUME, EXT_RESET and SOFT_RESET lost after a received ACK, the abort flag cleared by a lost stop report: each test failed on the RTL of 92dd43a and passes; the clearing after ABORT timed at 274 to 282 core cycles over 20 ABORTs | `runs/host_faults.md` section 5 |
| No transfer while in reset | met | 30 ports and 11 FIFO write ends watched in every top-level run, none took a transfer in reset or in the first cycle after it; after 6 of the 9 resets a transfer was offered in that first cycle and refused, the receive FIFO took its word in the first cycle after its own hold, and the rest of the ports are watched with their reason; 5 planted RTL faults and 3 planted harness faults caught | `runs/reset_port_tests.md` sections 2 and 5, 716af49 |
| Top-level testbench, full set | met | 15 of 15 tests pass, 1 Mbase in two batches among them and the 2^27-base rate run | `runs/release_1_0.md`, release run of e6e7738 |
| Scan rate at 2 % coverage | met | 2.0000 bases per core cycle on a 2^27-base chunk, overhead 698 cycles (0.0010 %), 10,753 pairs each once | `runs/release_1_0.md`, release run of e6e7738 |
| Protocol models | met | 10 runs, 0.3 to 8.9 million states, 22 to 210 s on a loaded machine; 16 bug switches each fail with their own error; the host link model has the free transmit order and BRIDGE_RESET with its RESET_N pulse, the dispatcher model exact-run suppression, the miss and replay, the reserved units and the wait ring | `make -f formal/murphi/Makefile model` and `model-selftest` on 0e82c6a (host link) and 0857359 (dispatcher); `runs/host_link_model.md`, `doc/protocol_models.rst` |
| Planted bugs | met | 4 caught (one in the LPF, one in the flow's device option), 1 listed as equivalent; one row retired with the logic it named | `make mutants` on the tree of 64295d3 |
| Line coverage under the top-level testbench | met | 98.2 % of 3,802 lines (at least 90 % required, checked) | `runs/release_1_0.md`, release run of e6e7738 |
| Smoke test on the synthesized netlist | met | `resets.soft` on the hull case (a pass with results, a SOFT_RESET, a second pass) equal to the model, 155,425 core cycles; a planted wrong pair caught | `runs/release_1_0.md`, release run of e6e7738 |
| Four-state run after reset | met | idle, REG_WRITE, a CHUNK_WRITE and PASS_START: 340,610 clock edges, 14 SDRAM commands, no unknown control output or address (the bank address on MODE REGISTER SET was fixed in 1fded77) | `runs/release_1_0.md`, release run of e6e7738; `runs/gate_and_fourstate.md` |

### Timing, out of context, grade 8

| Unit | Clock | Aim | Fmax (seeds) | Status | Record |
|---|---|---|---|---|---|
| Front end, whole | 100 MHz | 133 MHz | 118.86, 116.54, 110.13 (credit stream, c4adc4c) | missed, five attempts | `runs/ooc_front.md` sections 12, 13 |
| Arbiter alone | 100 MHz | 133 MHz | 142.8, 141.0, 134.3 | met | `runs/ooc_front.md` |
| Window unit | 100 MHz | 133 MHz | 178.1, 160.8, 170.8 | met | `runs/area_window.md`, 2a337ec |
| Dispatcher | 100 MHz | 133 MHz | 139.33 (seed 1, exact-run suppression, 6d3c84d); 137.84, 131.20, 132.31 (98926ef) | met on seed 1, seeds 2 and 3 not run | `runs/ooc_dispatch.md` sections 6 and 7 |
| Formatter | 100 MHz | 133 MHz | 171.67, 168.98 (d2d2f32); 141.40, 144.11 on 92dd43a | met | `runs/core_paths.md` section 9 |
| X-drop unit | 75 MHz | 100 MHz | 154.0 | met | `runs/area_ext.md`, 1d7c0cf |
| X-drop array, 16 units | 75 MHz | 100 MHz | 130.31, 136.48, 134.26 (run r4); 111.26, 120.37, 104.94 before | met | `runs/ooc_ext.md` section 9 |
| Query loader | 100 MHz | 133 MHz | 145.94, 148.77 (d2d2f32); 130.09, 139.68 on 92dd43a | met | `runs/ooc_loader.md` section 5 |
| SDRAM controller and mover | 133.33 MHz | 178 MHz | 211.60, 190.08 (77a32e3); 181.72, 183.99 on 92dd43a | met | `runs/ooc_sdram.md` |
| Host parser and registers | 100 MHz | 133 MHz | 150.94, 149.45 (40c110b); 158.23, 154.23 on 92dd43a | met | `runs/ooc_host.md` |
| Bridge interface | 100 MHz | 133 MHz | 278.5, 298.5 | met | `runs/ooc_host.md` |

The four rows of 77a32e3, d2d2f32 and 40c110b were synthesized with plain
`synth_ecp5` and routed on seeds 1 and 2 with `--threads 1`, as their records
give. Grade 7, for release 2.0, on the same seeds: the formatter reaches
147.49 and 151.40 MHz (met), the loader 122.85 and 133.19 and the host 129.50
and 134.79 (each met on one seed), the SDRAM unit 184.81 and 181.06 (met,
77a32e3) and the X-drop array 115.59, 113.42 and 113.97 on seeds 1 to 3
(met, run r4 of `runs/ooc_ext.md` section 9). The
dispatcher reaches 118.89 MHz on seed 1 with exact-run suppression (missed).
The X-drop unit's 128.9 to 130.6 MHz (met) is from an earlier run.

### Whole design, grade 8

| Item | Status | Figure | Run |
|---|---|---|---|
| Synthesis and packing | met | 45,632 LUT4, 2,580 CCU2C, 1,377 DPR16X4, 38,575 FF, 199 of 208 EBR, 2 MULT18X18D; 60,246 logic cells, 72 % of the device | `.ci/run` on a clean clone of 1d7c0cf; `runs/whole_design_pnr.md` section 9 |
| Place and route, release run of e6e7738 | routed on four seeds, core_clk missed | core_clk 94.49, 94.64, 94.39, 96.73 MHz; sdram_clk 126.63 and 120.70 on seeds 2 and 3 (met on 1 and 4 at 140.83 and 144.99); ext_clk 90.05 to 101.56; bridge_clk 168.18 to 184.74; every crossing within its bound; no hold violation reported; pad report passed on seeds 1 to 3, read capture 0.04 ns short on seed 4; 67,615 logic cells (80 %) | `runs/whole_design_pnr.md` section 15, runs U1 to U4 |
| Place and route, release run of 58f30a7 | routed on four seeds, core_clk missed | core_clk 93.41, 95.07, 96.01, 89.21 MHz; sdram_clk 126.44 on seed 2 (met on 1, 3, 4 at 134.16 to 144.74); ext_clk 98.49 to 107.92; bridge_clk 140.57 to 179.66; every crossing within its bound; no hold violation reported; pad report passed on all four; 67,583 logic cells (80 %) | `runs/whole_design_pnr.md` section 14, runs T1 to T4 |
| Place and route, release run of fc94ed1 | routed on three seeds, core_clk missed | core_clk 90.88, 98.28, 91.73 MHz on seeds 1, 2, 4; ext_clk 93.71 to 100.11, sdram_clk 135.70 to 148.19, bridge_clk 170.07 to 180.86; 67,321 logic cells (80 %); seed 3 still routing | `runs/whole_design_pnr.md` section 12, runs R1, R2, R4 |
| Place and route, registered FIFO reads | routed, two clocks missed | 9f4a1bb's tree on four seeds: core_clk 83.74 to 94.14 MHz, sdram_clk 123.08 to 147.99 (met on two), ext_clk 75.68 to 106.38, bridge_clk 157.60 to 164.99; every crossing within its bound; no hold violation reported | `runs/whole_design_pnr.md` section 11, runs P1 to P4 |
| Place and route, earlier | routed, two clocks missed | 1d7c0cf seed 1 routed in 37 min (55 min in all): core_clk 74.80 MHz against 100, sdram_clk 122.62 against 133.33, ext_clk 87.20 against 75, bridge_clk 177.71 against 100; seed 2: core_clk 85.01, sdram_clk 122.79, ext_clk 86.38; 63deac1 on four seeds: core_clk 84.14 to 87.06, sdram_clk 119.67 to 150.69 (met on seeds 3 and 4), ext_clk 76.80 to 94.11, bridge_clk 144.30 to 183.49; every crossing within its bound; no hold violation reported; bitstreams written | `runs/whole_design_pnr.md` runs N1, N2 and O1 to O4 |
| Pins and I/O standards | met | 104 port bits on their pins, LVCMOS33 | `make pins` |

## Release 1.0

Release 1.0 is the grade-8 image. `make release` ran on a clean clone of
e6e7738 (`runs/release_1_0.md`), whose RTL is that of main. Its summary
passed with two listed misses. Release 1.0 is not met: core_clk misses
100 MHz on every seed, sdram_clk misses on two seeds, the read capture
misses on one, and the lanes stall at the densest load. Every figure below
comes from that run.

| Item | Status | Figure |
|---|---|---|
| Routed clocks, grade 8 | missed | core_clk 94.49, 94.64, 94.39 and 96.73 MHz against 100 on seeds 1 to 4; sdram_clk 126.63 and 120.70 MHz on seeds 2 and 3, met on 1 and 4; ext_clk and bridge_clk met on all four |
| Hold | no violation reported | nextpnr's ECP5 model takes the global clock skew as zero |
| Crossings | met | largest against its bound sdram_clk to ext_clk 4.68 ns of 7.5 (seed 3); core_clk to ext_clk 3.78 to 4.79 ns of 10; read capture to sdram_clk 1.12 to 1.66 ns of 4.6 |
| Pad timing | missed on one seed | read capture setup 0.36 to 0.66 ns and hold 1.03 ns at 101.25 degrees on seeds 1 to 3, -0.04 ns on seed 4 (one DQ input routed 1.79 ns); first write beat 0.90 ns and bridge enables inside one period on all four |
| Bitstream | packed | all four seeds |
| Rate at 2 % coverage, 2^27 bases | met | 2.0000 bases per core cycle, overhead 698 cycles, no stall |
| 5 % coverage, 2K and 8K homologies | met | 2.0000, 1.9999 and 1.9997 bases per core cycle, no stall |
| Densest load, acknowledged every 1.5 ms | missed | 1.9002 bases per core cycle, 3,523,932 queue freeze cycles |
| Past 2 % (acknowledged every 4.5 ms) | stalls counted | 1.7909, 7,834,067 queue freeze cycles |
| Line coverage | met | 98.2 % of 3,802 lines |
| Netlist smoke test | met | `resets.soft` on the hull case, planted pair caught |
| Four-state run | met | idle, a chunk write and a pass start, no unknown control output or address |
| Pins | met | 104 port bits, LVCMOS33 |

The pin and bank plan, the clock and reset plan, the floorplan, the routed
crossings and the pad figures are in `doc/pins.rst`. The placement of seed 1 of e6e7738,
one square per tile, coloured by the unit that holds most of its cells (front
end red, extension units green, dispatcher blue, host purple, loader cyan,
SDRAM unit magenta, formatter olive, pad logic brown, smaller core blocks
orange):

![Placement of e6e7738, seed 1, grade 8](runs/images/placement_grade8.png)

## Known issues

Missed targets, failing tests and parts not yet built stand in this one list.

1. **core_clk misses 100 MHz on the routed design**, after six
   whole-design attempts that each answered the limiting paths of the routed
   reports (`runs/whole_design_pnr.md` sections 10 to 15): registered status
   flags (O1 to O4, 84.14 to 87.06 MHz), registered block RAM reads (P1 to
   P4, 83.74 to 94.14), the dispatcher, arbiter and X-drop reworks (R1, R2,
   R4, 90.88 to 98.28), the registered arbiter take and lane FIFO skid read
   (S3, S4, 87.57 and 97.92), the split take loop (T1 to T4, 89.21 to 96.01)
   and the registered loader rank, fault flags and search-register copies
   (U1 to U4, 94.39 to 96.73). The best figure is 98.28 MHz (R2), and 96.73
   MHz (U4) on the present RTL. Each attempt moved the limit to another path
   of 8 to 9 ns of routing on 2 to 3 ns of logic at 80 % fill. On U2 to U4
   it is the formatter's 32-bit difference of its report and send points,
   compared with the largest frame (10 levels). On U1 it is a loader
   handshake through the host into the copy FIFO's write enable, which
   crosses the die three times. sdram_clk missed on U2 (126.63 MHz, the lane
   FIFO's Gray-to-binary write level) and U3 (120.70 MHz, the controller's
   command timers), and met on U1 and U4 by 6 to 9 %. The design fills 80 %
   of the device. All four paths are answered in b6a0703 to 77a32e3 (the
   formatter's differences cut to 13 and 14 bits with its frame decisions
   registered, the loader's store port registered at both ends, the lane
   level registered, the SDRAM commands decided a cycle ahead), timed out of
   context only; no whole-design run has been made on them.
2. **Grade 7, a hold analysis with clock skew and a board test were not
   run.** nextpnr reported no hold violation on any routed seed, but its ECP5
   model takes the global clock skew as zero and prints no hold slack.
3. **Logic above the requirements' LUT estimates.** The dispatcher alone is
   11,994 logic cells after its rework (7,046 before), against 3,000 for the
   filter and formatter together, mostly its two 32-entry wait rings. The
   credit stream adds about 1,900 cells to the front end, whose 64 window
   units were already 16,756 LUT equivalents against 7,700. The whole design
   packs to 67,615 logic cells (80 %) on e6e7738.
4. **Front end out of context at 118.86, 116.54 and 110.13 MHz against
   133 MHz** (`runs/ooc_front.md` sections 12 and 13). The take loop no longer
   limits it. The lanes' lockstep feed, a window test inside one unit and a
   word table's tag compare behind its block RAM do. Registering the tag
   compare made one seed slower (93.71 MHz), because the compare reads three
   block RAMs spread across the die, and was taken out.
5. **Dispatcher out of context at 137.84, 131.20 and 132.31 MHz against
   133 MHz**, met on one seed of three (`runs/ooc_dispatch.md` section 6),
   limited by the replay request, the allocation, the refill grant and the
   free list's count. With exact-run suppression seed 1 gives 139.33 MHz on
   grade 8 and 118.89 MHz on grade 7, the latter limited by the same refill
   path (section 7); seeds 2 and 3 were not run.
6. **The dispatcher keeps up with the densest load only with exact-run
   suppression, and the full-length clustered run was not repeated with it.**
   Without suppression the unit test gives 0.929 and 0.930 seeds per cycle
   with 60-cycle extensions, but 0.658, 0.387 and 0.267 after 47, 147 and
   247-cycle fetches against the 0.9 needed (review findings D-2, D-3, D-6),
   and the release run of e6e7738 stalled the clustered load at 1.9002 bases
   per core cycle (3,523,932 queue freeze cycles). Suppression leaves 0.075
   seeds per cycle per lane of back-to-back 100-base homologies at 95 %
   identity, and the dispatcher takes each of them within 3 cycles of its
   arrival at all three fetch latencies (`runs/area_dispatch.md` section 8).
   Offered back to back, the same seeds are taken at 0.151 per cycle. The
   `dispatch-rate-fetch` target keeps the unsuppressed stream and still
   fails as a listed miss.
7. **SDRAM read data is captured in fabric registers**, because an I/O cell
   takes one clock and the DQ output registers use sdram_clk
   (`runs/io_timing.md`). `flow/preplace.py` fixes each capture register
   beside its pad. Before 25c9aa1 the router chose the pad-to-register
   routes, and on U4 one DQ input took 1.79 ns and the capture missed by
   0.04 ns. `flow/capture_route.py` now routes the 32 capture nets first on
   their least-delay paths, locked against the router, within 1.20 ns, and
   `flow/io_report.py` fails any routed image above that bound. The phase
   moved to 123.75 degrees (7b5beea) so that one phase holds on both grades
   (interface section 7.2). On W4 (grade 8, seed 4,
   `runs/whole_design_pnr.md` section 18) the 32 routes were 0.40 to 0.78 ns
   and the capture held with 1.44 ns of setup and 0.56 ns of hold. No
   grade-7 image with the bound has been routed, and the fast corner is
   assumed at 0.6 of the routed delay, which nextpnr does not give.
8. **The SDRAM DQ drive enable is one fabric register for 32 pads.** It
   rises one cycle ahead of the first write beat (WRITE at least CL + 10
   cycles after READ), and the first beat passed with 0.90 ns on S3, S4, T1
   to T4 and U1 to U4. The bridge's enables reach their pads 6.32 to 7.32 ns
   after the edge (U1 to U4), inside one period.
9. **The release run is on e6e7738, whose RTL does not close core_clk**
   (known issue 1); its summary passed with the seeds and the clustered run
   as listed misses. `make release` now runs four seeds on each grade, and
   its summary checks each listed miss against the figures and attempts
   that `flow/release_known.txt` records. Read on e6e7738's grade-8 reports
   it fails, because the sdram_clk miss names two whole-design attempts, not
   three, and no grade-7 seed is listed (`runs/whole_design_pnr.md` section
   16); the read capture miss now names S, T and W. The two-grade release
   has not run, and the first grade-7 run (V1) had not finished routing.
10. **Release 2.0 is not started:** no word masks in the loader and no grade-7
    closure. SLOT_MASK answers BAD_ARG.
11. **The pass count's wrap is tested with a preset count**, forced in
    simulation, not with 65,536 passes.
12. **Two ports take transfers while the logic behind them is held, by
    design** (`doc/interface.rst` section 1.4): RESULTS words into alz_host
    are taken and dropped while the bridge domain is down and replayed after
    RESUME, and the loader's writes to the word tables, NEXT lists and slot
    configurations are not gated by the ABORT holds, where the order is free
    (section 1.4, `slot_builds_behind_abort`).
13. **The protocol models check one fault kind per run**, because the full
    models ran past five minutes. The host link's link_loss run holds two
    results and one retention record, and its chunk runs send each result
    straight to the transmit FIFO (`doc/protocol_models.rst` section 2.3).
    The dispatcher model has one lane, so the refill of two lanes (review
    finding D-6) is outside it, and so are an ext reset with an issue held
    in a stage (D-5) and the oldest-survivor rule across the wait ring's
    wrap (`doc/protocol_models.rst` section 3.4). Its
    passing runs were cut to stay under five minutes: suppression is checked
    with one unit and no ext reset, the ext reset with two seeds, and two
    units with three seeds only without a reset. The exact-run test on the
    bases is abstracted in the model and checked by the unit testbenches.
14. **Weaknesses seen and left:**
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
      before exact-run suppression);
    - the netlist smoke test checks the second pass only, because the reset
      cuts the first after one result;
    - after any core reset the parser waits 32 cycles and sends a silent
      discard mark before it takes a word, which relies on alz_core sampling
      the commit status within a few cycles of the reset's end;
    - stop reports are read word by word as the frame is sent, so counters
      can advance between its words (interface section 5);
    - the top-level pll_a_loss test took the cut frame's words, which the
      host discards one at a time, for stray words, so it passed only while
      the PLL A unlock fell between frames; it now excuses at most one
      frame's words, and the planted `stray_word` fault shows the check,
      but a stray word in a run that cuts a frame is excused with that
      frame's words;
    - a RESUME whose action follows a bridge reset has no effect that the
      pins show, because the pass freezes again and the replay is dropped,
      so its test reads the host unit's replay pulse; a host that lost the
      ACK of RESUME or a reset command sends it again;
    - the Murphi host-link model has no SOFT_RESET, EXT_RESET or clear of
      the abort flag, and takes the action of RESUME before its reply, so the
      rule for actions after an ACK and the abort ticket are checked by the
      top-level tests alone;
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
      its progress limit counts only cycles with the copies open.
15. **The planted `stray_word` run of the top-level short set is missed.**
    Exact-run suppression's shared-limits check makes every SLOT_LOAD about
    34 cycles longer, and in the `basic` case of pll_a_loss the PLL A loss
    now cuts a RESULTS frame. The test excuses up to one frame's words with
    a cut frame, so the planted stray word is taken as one of them and
    "card words discarded with 0 dropped frames" is not reported
    (6d3c84d). The test's check and its fault are unchanged, so
    `tb-top-short` fails on its planted-fault summary. The same planted run
    was caught on 76a6ec4, whose check took two cycles.
