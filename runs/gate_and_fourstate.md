<!-- ======================================================================== -->
<!-- gate_and_fourstate.md    Gate-level smoke test and four-state run      -->
<!-- ======================================================================== -->
# Gate-level smoke test and four-state run

## 1 Gate-level smoke test

### 1.1 Runs

The whole design of commit 8485240 was synthesized with the project's flow,
with the RTL as committed.

    make synth BUILD=build/signoff

Synthesis took 10 min 57 s and wrote `build/signoff/synth/alzette.json`.
The target then ended in error, because the report script that it called at
that commit had never been committed. Commit 02dc589 replaced the step. The
netlist holds the cells below.

| Cell | Count |
|---|---|
| LUT4 | 47,556 |
| TRELLIS_FF | 42,098 |
| CCU2C | 7,244 |
| TRELLIS_DPR16X4 | 1,645 |
| DP16KD | 199 |
| pad tristate buffers | 68 |
| ODDRX1F | 5 |
| EHXPLLL | 3 |

The netlist was written as Verilog and built under the top-level Verilator
testbench with the installed yosys ECP5 cell models, the PLL and output DDR
stand-ins of `tb/sim` and the DP16KD model of `tb/gate`. The testbench,
model and cases were read from an export of the same commit, because the
working copy of `tb/top` was being changed at the time. The RTL of the later
commit bf7a42e is the same.

    git archive 8485240 rtl tb model tests/cases flow | tar -x -C build/signoff/src-8485240
    make -f tb/gate/Makefile gate-build BUILD=build/signoff \
      GATE_JSON=build/signoff/synth/alzette.json GATE_SRC=build/signoff/src-8485240
    make -f tb/gate/Makefile gate-run BUILD=build/signoff GATE_JSON=... GATE_SRC=...
    make -f tb/gate/Makefile tb-gate-negative BUILD=build/signoff GATE_JSON=... GATE_SRC=...

Verilator took the netlist, so Icarus was not needed. The build took
28 min 10 s with three compile jobs, about 10 min of it in Verilator itself
at 5 GB.

### 1.2 Result

The `basic` test on the `hull` case passed on the netlist. Its four pairs,
its results and its pass report matched the model exactly as on the RTL.

    PASS basic/hull
    card 1: 1.291 ms simulated, 129116 core cycles, 128735 bridge and 172155 SDRAM clock edges, ...
    speed: 508 core cycles per second (129117 core cycles in 254.1 s)
    1 passed, 0 failed

The same test was run on the RTL build of the coverage run for comparison.
The table below gives both.

| Figure | RTL | Netlist |
|---|---|---|
| Test result | pass | pass |
| Card ready | 1,021.4 us | 1,012.1 us |
| Pass length | 9,715 core cycles | 9,728 core cycles |
| Pass report | lanes 2606/4096, held 3, sent 4, seeds 6/0, ext 4, dropped 2, reported 4 | the same |
| Freeze cycles in the pass report | 26 | 28 |
| Results | 4 in 4 frames | 4 in 4 frames |
| Stale answers dropped by the host | 1 | 0 |
| Speed | 10,418 core cycles per second | 508 core cycles per second |

The start-up and the host's polling fall at different times in the two runs,
so the cycle counts differ slightly. The cause of the 9 us difference in the
ready time was not traced. Cell models start each flip-flop at its set or
reset value, while the RTL build starts registers without an initial value
at zero. Every figure compared with the model is the same.

With a planted wrong expected pair (`--plant expected_pair`) the netlist run
failed with `1 missing, 1 extra` and `0 passed, 1 failed`, as the RTL run
does.

### 1.3 Findings

The installed cell library declares DP16KD as a black box, so no block RAM
of the netlist could be simulated with it. `tb/gate/dp16kd_sim.sv` models the
cell from the conventions of the synthesis library's block RAM mapping. It
has not been compared with a vendor model or with silicon, and it has no test
of its own beyond this run. The netlist uses the configurations below, and
the passing run goes through a unit of each.

| Widths A/B | Output | Reset mode | Write mode | Blocks | Memories |
|---|---|---|---|---|---|
| 18/18 | OUTREG | SYNC | NORMAL | 96 | word tables |
| 36/36 | NOREG | ASYNC | | 40 | X-drop units and pair buffers, arbiters, host write FIFO, lane FIFOs, host buffer |
| 18/18 | NOREG | SYNC | READBEFOREWRITE | 36 | diagonal tables |
| 9/9 | NOREG | ASYNC | READBEFOREWRITE | 16 | formatter retention |
| 4/4 | NOREG | SYNC | READBEFOREWRITE | 6 | diagonal tables |
| 2/2 | NOREG | ASYNC | READBEFOREWRITE | 4 | dispatcher NEXT list |
| 18/18 | NOREG | ASYNC | READBEFOREWRITE | 1 | loader select sets |

The asynchronous reset inputs of these blocks are tied low, and 42 of the
synchronous ones are driven.

Synthesis merged the per-pin tristate registers of both buses. The 32 DQ
enables are driven by one flip-flop (`sdram_dq_tristate_q`) through one
inverting LUT4, and the 36 bridge data and byte-enable enables by one
flip-flop in the bridge domain through another. The RTL keeps one register
per pin, and the interface budgets assume a register at each pad, so the
enable paths fan out to 32 and 36 pads behind a LUT. This is the register
merging already seen on the byte masks, and it bears on the tristate
budgets that the README lists among its known issues.

Two changes were made to the netlist for simulation, neither of which alters
its logic. PLL parameters that the stand-in does not declare (trims, the
unused CLKOS2 and CLKOS3 outputs, lock modes) and the GSR parameter of the
output DDR cells were removed, and the 68 pad tristate cells were written as
conditional assignments, because the netlist writer prints them as instances
of an undefined cell.

The run is a zero-delay simulation and says nothing of timing. One short
test was run, and the other tests of the set were not run on the netlist.

## 2 Four-state run

### 2.1 Runs

Icarus Verilog 13 does not read the RTL. It stops on `inside` in
`alz_dispatch.sv` and on syntax errors in `alz_dispatch.sv`, `alz_host.sv`
and `alz_sdram.sv`. The RTL of commit 8485240 was therefore elaborated by
yosys (`read_slang`, `proc`, no optimization or mapping) and written back as
Verilog, with registers without an initial value left unknown. The reader
was run with the synthesis define, so the word tables use the DP16KD model,
started unknown. Without the define the reader stops on the `$error`
assertions of `alz_arbiter.sv` and `alz_window_unit.sv`. The masked-write
cells that the reader emits were split into single-bit multiplexers.

    make -j2 -f tb/fourstate/Makefile tb-fourstate tb-fourstate-negative BUILD=build/signoff \
      FOURSTATE_BUILD=build/signoff/fourstate3 FOURSTATE_SRC=build/signoff/src-8485240

The RTL of the later commit bf7a42e is the same. The target took 55 min,
the conversion and the Icarus build included, with the two plant runs beside
the full run.

### 2.2 Result

The run passed. Every domain left reset, and no control output was unknown
or floating at any of the 303,605 clock edges checked, from the end of each
domain's reset to the end of the run. REG_READ of ID, sent 20 us after the
bridge domain left reset at 1,010.3 us, was answered with a correct REG_DATA
frame.

    power-on: osc reset ended, sdram reset ended and bridge reset ended by 1010325000 ps
    card word 0: 5eb1825a
    card word 1: 00000000
    card word 2: 00000001
    card word 3: a1b50100
    card word 4: ff997ca5
    REG_READ answered with the ID at 1030715000 ps
    fourstate: 303605 clock edges checked, 0 unknown control values, 0 other failures
    fourstate: passed at 1040715000 ps

Two earlier full runs of the same RTL gave the same figures but printed
`failed`, because of a fault in the testbench. Its check that the core, ext
and sdram domains are out of reset when the bridge domain leaves it passed a
concatenation to `$isunknown`, which Icarus 13 reports as unknown whatever
its bits (seen on a four-line test). A run to 40 us showed all three resets
released and known from 15 us on. The check now tests each reset alone, and
it also requires the ext domain out of reset. A full run takes 52 to 59 min
for 1.04 ms of card time, about 30 core cycles per second.

Each planted unknown was caught and named, and the run ended 1 us later.
The table below gives the two plants.

| Plant | Forced at | First report | Unknown values reported |
|---|---|---|---|
| usb_reset_n_o | 15.18 us, 5 us after the power-on count | `FAIL: usb_reset_n_o is ...x at 15180001 ps, osc clock edge` | 25 |
| sdram_cke_o | 15.20 us, 5 us after the sdram domain's reset | `FAIL: sdram_cke_o is ...x at 15198751 ps, sdram clock edge` | 267 |

The plants gave the same reports with the testbench before and after the
fix. A first pair of plant runs forced usb_reset_n_o in both, because Icarus
compared the plant name as a string wrongly, and the target reported the
sdram_cke_o plant as missed, since its report named the wrong output. The
plant is now told by its plusarg alone.

### 2.3 Findings

The reader turns the constant high impedance on `usb_gpio_io` into an
unknown value, so the converted design drives these two pins unknown where
the RTL leaves them floating. They carry no control and are not checked.

Icarus simulates the converted design at about 0.3 us of card time per
second, so the run stops 10 us after its one command. No pass, chunk write
or SDRAM read was run in four-state simulation, and the SDRAM data, address
and bank outputs were not checked.

An `if` or `case` with an unknown select takes its else or default branch in
Verilog, and the converted multiplexers keep that behaviour, so an unknown
can be hidden inside the design and not reach an output. The run shows only
that none reached the control outputs in this sequence.

## Run on the later RTL

`make -f tb/fourstate/Makefile tb-fourstate` ran again on commit 86ad619,
after the ABORT flush, the host-link rules and the PLL stand-in change, in
59 min 28 s:

    fourstate: 303605 clock edges checked, 0 unknown control values, 0 other failures
    fourstate: passed at 1040715000 ps

The netlist smoke test was built again with the harness of 6f4714a, which
leaves the PLL controls out of the netlist build, against the netlist of
8485240. `basic` on the hull case passed (129,116 core cycles at 536 per
second). The netlist of the later RTL was not simulated.
