<!-- ======================================================================== -->
<!-- coverage.md    Line coverage of the RTL under the top-level testbench  -->
<!-- ======================================================================== -->
# Line coverage under the top-level testbench

## 1 Runs

The short set of the top-level testbench was built with Verilator
`--coverage-line` and run twice on the same RTL, which commits 8485240 and
bf7a42e share. The second run adds the testbench changes of bf7a42e, among
them the `abort_restart` test. Each run read an export of its commit, or a
working tree in which every file that the build read (`rtl/`, `tb/top`,
`tb/sim`, `tb/host`, `tb/sdram`, `model/` and `tests/cases`) was as
committed.

    make -f tb/top/Makefile tb-top-coverage TBTOP_BUILD=build/signoff/tbtop TBTOP_JOBS=2 TBTOP_PAR=3
    make -f <export of bf7a42e>/tb/top/Makefile tb-top-coverage TBTOP_BUILD=build/signoff/tbtop-bf7a42e \
      TBTOP_JOBS=2 TBTOP_PAR=2

The testbench Makefile takes its build folder from `TBTOP_BUILD`, not from
`BUILD`. The coverage of failing runs is merged with the others, as the
target does. The table below gives the two runs.

| Testbench | Runs | Tests | Listed miss | Wall time | Lines hit | Cover |
|---|---|---|---|---|---|---|
| 8485240 | 15 of 16 pass | 23 of 24 pass | `reset_cmd` | 10 min 19 s | 3,380 of 3,451 | 97.9 % |
| bf7a42e | 16 of 17 pass | 24 of 25 pass | `abort_restart` | 14 min 50 s | 3,384 of 3,451 | 98.1 % |

## 2 Result

The requirement is 90 % of the RTL's lines, which both runs meet. The earlier
figure of 97.8 % was taken on a copy of the RTL from before commit 1b08fbb.
The table below gives the figure per unit for the testbench of bf7a42e. The
only difference from 8485240 is the dispatcher's wait unit, which the
`abort_restart` run takes from 94.4 % to 100 %.

| Unit | Lines | Hit | Cover |
|---|---|---|---|
| common (FIFO and synchronizers) | 44 | 44 | 100.0 % |
| front (lanes, tables, window units, arbiters) | 534 | 534 | 100.0 % |
| top (clocks, core, pads) | 179 | 179 | 100.0 % |
| sdram (mover and controller) | 392 | 390 | 99.5 % |
| dispatch (dispatcher and formatter) | 699 | 694 | 99.3 % |
| ext (X-drop array) | 317 | 314 | 99.1 % |
| host (parser, registers, bridge) | 983 | 944 | 96.0 % |
| loader | 303 | 285 | 94.1 % |
| total | 3,451 | 3,384 | 98.1 % |

The per-file figures are in `coverage.txt` of each build folder. The lowest
files are `alz_loader.sv` (94.0 %) and `alz_host.sv` (95.8 %).

## 3 Uncovered blocks

The largest runs of uncovered lines are listed below, with line numbers of
the shared RTL. The wait-unit lines were reached only by the testbench of
bf7a42e. Most of the remaining single lines are `default` arms of state
machines that no legal state reaches.

| File and lines | Lines | Code not reached |
|---|---|---|
| `alz_loader.sv` 569-584, 511-512 | 16 | FAIL_NEXT, the build of a slot whose selects all fail |
| `alz_host.sv` 920-925 | 4 | chunk admission refused with IN_RESET or BAD_ARG |
| `alz_host.sv` 937-939, 947 | 4 | an offset-0 chunk write whose count clear meets an SDRAM-domain reset or a failed answer |
| `alz_host.sv` 1026-1031, 1039-1040 | 7 | chunk write answered SDRAM_RESET at the commit mark, or after a failed commit answer |
| `alz_host.sv` 1141-1152 | 6 | SLOT_LOAD answered IN_RESET during its send or build |
| `alz_host.sv` 1166-1167, 733 | 3 | a word with a byte enable low inside a frame, answered FRAMING |
| `alz_dispatch_wait.sv` 191-195 | 4 | a resolve in which a surviving entry that is not the oldest moves to the successor unit (8485240 only) |
| `alz_host.sv` 216-220 | 4 | register width lookup for addresses 0x4, 0x5 and 0x8 and its default |
| `alz_host.sv` 735, 747, 1090 | 3 | BAD_CHECK, BUSY and BAD_ARG on paths the error test does not take |
| `alz_dispatch.sv` 882, 889 | 2 | an entry marked to send again, and an entry superseded by a newer diagonal |
| `alz_host.sv` 1617, 1652 | 2 | stop reason BRIDGE after a bridge reset request, and the freeze counter saturating |
| `alz_formatter.sv` 96 | 1 | the full-retention stall counter |
| `alz_xdrop_unit.sv` 421 | 1 | one side of an extension ending on its own |

The framing case is an error path of the interface that the short set never
takes. The error test sets a byte enable low on the header word of its frame,
which lies outside a frame, so a word inside a frame with a byte enable low and
its FRAMING answer are never simulated.

## 4 Not covered by this figure

Line coverage says that a line ran, not that its result was checked. The
`SYNTHESIS` branch of `alz_table_ram.sv`, which places the DP16KD cells, is
not simulated by the RTL testbench and is not counted. It runs only in the
gate-level smoke test (`runs/gate_and_fourstate.md`). Toggle, branch and
expression coverage were not measured.

## 4 Run on the later RTL

The same target ran again on commit 86ad619, after the ABORT flush, the
host-link rules, the PLL-loss runs and their fixes:

    make -f tb/top/Makefile tb-top-coverage TBTOP_BUILD=<build>/cov TBTOP_JOBS=3 TBTOP_PAR=4

It passed 28 of 28 tests in 8 min 26 s and covered 3,456 of 3,528 lines,
98.0 %.

| Unit | Lines | Hit | Cover |
|---|---|---|---|
| common | 44 | 44 | 100.0 % |
| front | 534 | 534 | 100.0 % |
| sdram | 395 | 393 | 99.5 % |
| ext | 337 | 334 | 99.1 % |
| top | 207 | 205 | 99.0 % |
| dispatch | 713 | 703 | 98.6 % |
| host | 995 | 958 | 96.3 % |
| loader | 303 | 285 | 94.1 % |
| total | 3,528 | 3,456 | 98.0 % |

## 5 Judged run on the working tree of a020d69

The target now judges its figure. `coverage_report.py` fails when line
coverage of the RTL is below 90 %, when the info file holds no line of the
RTL folder, when an RTL source other than a package has no line in it, and
on any line of the info file that it does not understand. Before the report
the target runs the script's self-test, which feeds it eight small info
files and requires each verdict below. A failing input must end with the
script's own FAIL line, so a crash does not count as a caught input.

| Self-test input | Verdict |
|---|---|
| 9 of 10 lines hit | pass |
| every line hit, with branch records | pass |
| 8 of 10 lines hit | fail |
| lines of another folder only | fail |
| empty info file | fail |
| a line that is no record | fail |
| a count that is no number | fail |
| an RTL source missing from the info | fail |

Each check was seen to fail once in a copy of the script with that check
disabled. Lowering the minimum by 20 points passed the 8 of 10 input, and
the self-test ended `1 of 8 inputs judged wrongly`. Skipping the empty-RTL
test made the two inputs without RTL lines crash on a division by zero,
which the self-test judged wrong (`2 of 8`). Skipping the missing-source
test passed the input with a source missing (`1 of 8`). On the info file of
the run of section 1 against an RTL folder of another tree, the script
stopped with `no RTL lines`.

The run read the copy of the working tree described in section 3.1 of the
record of the gate-level smoke test and four-state run, with this target's
Makefile lines and script.

    make -f <copy>/tb/top/Makefile tb-top-coverage TBTOP_BUILD=build/signoff2/tbtop TBTOP_JOBS=1 TBTOP_PAR=2

It took 12 min 6 s after a build of 7 min. Of 25 runs and 38 tests, 37
passed, and the one failing run, `proto_sdram`, is listed in
`tb/top/known_misses.txt`. Its coverage is merged with the others, as the
target does. The report ended as below.

    total                                       3641    3565   97.9%
    coverage_report: passed, 97.9 % of 3641 lines against a minimum of 90 %

The table below gives the figure per unit.

| Unit | Lines | Hit | Cover |
|---|---|---|---|
| common | 64 | 64 | 100.0 % |
| front | 534 | 534 | 100.0 % |
| sdram | 397 | 395 | 99.5 % |
| top | 235 | 233 | 99.1 % |
| dispatch | 728 | 719 | 98.8 % |
| ext | 337 | 330 | 97.9 % |
| host | 1,037 | 999 | 96.3 % |
| loader | 309 | 291 | 94.2 % |
| total | 3,641 | 3,565 | 97.9 % |

The loader's FAIL_NEXT build (`alz_loader.sv` 569-584) is still not reached,
because the copy held no case whose hash selects all fail. The host's
unreached lines are again a chunk write refused at admission, or whose count
clear or commit mark meets an SDRAM-domain reset (`alz_host.sv` 949-972,
1051-1065), SLOT_LOAD answered IN_RESET and a word with a byte enable low
inside a frame (1166-1192), and the register width lookup (219-223). The remaining lines are single `default` arms and
clears that no run reaches, among them the clear of an X-drop result
(`alz_xdrop_unit.sv` 486-488) and a pending abort clear in the core
(`alz_core.sv` 903, 908).
