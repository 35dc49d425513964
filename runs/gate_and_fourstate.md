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

## 3 Runs on the working tree of a020d69

### 3.1 Tree

These runs read a copy of the working tree on commit a020d69, taken while
the front end, dispatcher, host and top level carried uncommitted changes.
The SHA-256 of the 36 RTL sources, concatenated in path order, was
`d23ff52de4499e4c643b539a81a6bd70bc93445799145efa4b06d0a4843f8cec`. The
testbench, model and cases came from the same copy. The gate and four-state
Makefiles and `tb_fourstate.sv` were those of this record.

    make -C <copy> synth BUILD=build/signoff2

Synthesis took 13 min 31 s. The netlist holds the cells below.

| Cell | Count |
|---|---|
| LUT4 | 49,334 |
| TRELLIS_FF | 42,773 |
| CCU2C | 3,245 |
| TRELLIS_DPR16X4 | 1,619 |
| DP16KD | 199 |
| pad tristate buffers | 68 |
| ODDRX1F | 5 |
| EHXPLLL | 3 |
| MULT18X18D | 2 |

### 3.2 Smoke test with a reset

The smoke test is now `resets.soft` on the `hull` case. A pass is started,
and once its first result has arrived SOFT_RESET resets the core and ext
domains while twelve ID reads wait behind it. Registers and slots are loaded
again and a second pass runs to its end, where its pairs, pass report and
counters are compared with the model. The harness sources now follow the
list of `tb/top/Makefile`, so the netlist build takes `long_tests.cpp` and
`protocol_tests.cpp` as the RTL build does.

    make -f tb/gate/Makefile gate-build BUILD=build/signoff2 GATE_JSON=build/signoff2/synth/alzette.json \
      GATE_SRC=<copy> GATE_JOBS=2
    make -f tb/gate/Makefile gate-run BUILD=build/signoff2 GATE_JSON=... GATE_SRC=<copy>
    make -f tb/gate/Makefile tb-gate-negative BUILD=build/signoff2 GATE_JSON=... GATE_SRC=<copy>

The build took 37 min 34 s with two compile jobs. The run passed in
5 min 31 s.

    REG_READ across SOFT_RESET: 12 of 12 answered normally, 60 bridge words read with the core in reset
    pass report: state 3 reason 0 lanes 2606/4096 held 3 sent 4 ack 1 committed 256/0 flags 65536 freeze 29 seeds 6/0 ext 4 dropped 2 reported 4 framing 0
    PASS resets.soft/hull
    speed: 463 core cycles per second (153045 core cycles in 330.7 s)

The same test was run on the RTL with the coverage build of section 4 of
the coverage record. The table below gives both runs.

| Figure | RTL | Netlist |
|---|---|---|
| Test result | pass | pass |
| Card ready | 1,022.1 us | 1,010.9 us |
| Reads answered across SOFT_RESET | 12 of 12, 60 words read with the core in reset | the same |
| Second pass report | lanes 2606/4096, sent 4, seeds 6/0, ext 4, dropped 2, reported 4, freeze 29 | the same |
| Held and acknowledged at the report | 2 and 2 | 3 and 1 |
| Stale answers dropped by the host | 0 | 1 |
| Card time | 1.542 ms, 154,175 core cycles | 1.530 ms, 153,045 core cycles |
| Speed | 8,787 core cycles per second | 463 core cycles per second |

Held and acknowledged counts depend on when the host's acknowledgement
lands. The stale answer is the reply to a second ID read that the host sent
while it waited for the card to be ready, and the host drops it by its
sequence number, because the start-up falls at a different time. Every figure compared with the
model is the same. With the planted wrong expected pair the netlist run
failed with `1 missing, 1 extra` and `0 passed, 1 failed` in 5 min 24 s,
as the RTL run does.

Only the second pass is compared with the model. The first pass is cut by
the reset after one result, and its results are not checked.

### 3.3 Four-state run with a chunk write and a pass

The four-state testbench now goes on from the ID read to a REG_WRITE of
CHUNK_LEN 64 and MIDPOINT 32, a CHUNK_WRITE of four words to buffer A and a
PASS_START on buffer A with no slot loaded, and it waits for the pass
report. It also checks the SDRAM address and bank outputs whenever a command
that takes them is on the bus. An unknown address fails the run but does not
end it. The drive enables are read from `bridge_drive_q` and
`sdram_dq_drive_q`, which replaced the active-low tristate registers in the
top level and are active high.

    make -f tb/fourstate/Makefile tb-fourstate BUILD=build/signoff2 FOURSTATE_SRC=<copy>
    make -f tb/fourstate/Makefile tb-fourstate-negative BUILD=build/signoff2 FOURSTATE_SRC=<copy>

The run took 66 min 44 s, the conversion and the Icarus build included. It
failed. No control output was unknown, every answer was right and the pass
ended in DONE 93 us after PASS_START, but the bank address was unknown with
the MODE REGISTER SET of the SDRAM's initialization.

    FAIL: sdram_ba_o is 00000000000xx with MODE REGISTER SET at 210378751 ps
    PASS_START on buffer A: card frame 5eb1815d, ARG 00000000, LEN 1 at 1032245000 ps
    pass report: state DONE, lanes at 64 and 64, 0 results, 93 us after PASS_START
    fourstate: 340610 clock edges and 14 SDRAM commands checked, 0 unknown control values, 2 unknown addresses, 0 other failures
    fourstate: failed

The table below compares the run with the run on 86ad619 above.

| Figure | 86ad619 | Working tree of a020d69 |
|---|---|---|
| Sequence | power-on, REG_READ | power-on, REG_READ, REG_WRITE, CHUNK_WRITE, PASS_START, pass report |
| Card time | 1.041 ms | 1.135 ms |
| Clock edges checked | 303,605 | 340,610 |
| SDRAM commands with their address checked | none | 14 |
| Unknown control values | 0 | 0 |
| Unknown addresses | not checked | 2, one command seen at both clock edges |
| Wall time | 59 min 28 s | 66 min 44 s |
| Verdict | passed | failed |

The controller (`alz_sdram_ctrl.sv`) loads the bank pins from the current
request's bank on every cycle, MODE REGISTER SET included. That register is
written only when a request is taken, so it is unknown at the first
initialization. On the device it starts at zero, but after an SDRAM-domain
reset initialization runs again and the mode register command carries the
bank of the last request. The bank address must be low with MODE REGISTER
SET, because on parts with an extended mode register it selects the register
that is written. The SDRAM model of the testbench does not check it. The fix
is one line in the pin register, which was not applied here because the
controller is outside this work:

    ba     <= issue_mrs ? 2'b00 : cur_bank;

A copy of the same tree with the power-on count, the stable time and the
SDRAM power-up wait cut to 250, 250 and 267 cycles ran the same sequence in
about 10 min. Without the fix it reported the same two unknown values. With
the fix it passed with 51,860 clock edges and 14 commands checked and no
unknown value.

Each planted unknown was caught and named, as before. The table below gives
the two plants.

| Plant | First report | Unknown values reported |
|---|---|---|
| usb_reset_n_o | `FAIL: usb_reset_n_o is ...x at 15180001 ps, osc clock edge` | 25 |
| sdram_cke_o | `FAIL: sdram_cke_o is ...x at 15198751 ps, sdram clock edge` | 267 |

The SDRAM data outputs were not checked. With no SDRAM model every read
returns the bus pattern, and with no slot loaded the pass makes no table
lookup that can hit, so no seed, extension or result frame was simulated in
four states. Where the pass spends its 93 us beyond the 64 bases that each
lane scans was not traced.
