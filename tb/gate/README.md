<!--
============================================================================
README.md    Gate-level smoke test of the synthesized netlist
============================================================================
-->

# Gate-level smoke test

## 1 Design

The smoke test runs the top-level testbench of `tb/top` on the netlist that
the project's synthesis writes (`$(BUILD)/synth/alzette.json`) in place of the
RTL. The harness, the bridge and SDRAM models and the comparison with the
search model are the same sources, built against the netlist by this folder's
Makefile, which takes the list of harness sources from `tb/top/Makefile`. The
Verilog probes of the top-level build are left out, because they bind to RTL
modules that the netlist no longer has. The first-cycle records of the reset
tests are therefore printed as not judged on the netlist.

One short test is run, `resets.soft` on the `hull` case by default. A pass is
started and, once its first result has arrived, SOFT_RESET resets the core and
ext domains while twelve register reads wait behind it. The registers and
slots are then loaded again and a second pass runs to its end. Its four pairs,
its pass report and its counters must match the model. The test takes about
154,000 core cycles, most of them the 1 ms power-on, which is about 5 min at
the netlist's 500 core cycles per second.

The netlist is read back into yosys and written as Verilog. Two changes are
made on the way, neither of which alters the logic:

| Step | Reason |
|---|---|
| PLL and output DDR parameters that the stand-ins do not declare are removed (`standins.ys`) | they are library defaults that drive no modelled behaviour |
| single-bit pad tristate cells become conditional assignments (`tbuf_map.v`) | the netlist writer prints them as instances of an undefined cell |

The cells are simulated with the installed yosys ECP5 library, read from the
install: `common_sim.vh` and `ccu2c_sim.vh`, which are what `cells_sim.v`
includes apart from its DP16KD black box and the vendor-named flip-flop
wrappers. The PLL and output DDR stand-ins come from `tb/sim`.

### 1.1 Block RAM

The installed library declares DP16KD as a black box, so `dp16kd_sim.sv`
models it. It follows the conventions of the synthesis library's block RAM
mapping, not a vendor model.

| Item | Model |
|---|---|
| Array | 1,024 rows of 18 bits, loaded from `INITVAL_00` to `INITVAL_3F` |
| 9, 18 and 36-bit ports | address 9-bit units, word address on the high address pins |
| 1, 2 and 4-bit ports | address the data bits only, skipping the ninth bit of each byte |
| Byte enables | `AD1:AD0` for 18 bits, `ADA3:ADA0` for a 36-bit write |
| 36-bit pair | port A writes `DIB:DIA`, port B reads onto `DOB:DOA` |
| Write modes | NORMAL keeps the output latch, WRITETHROUGH shows the new word, READBEFOREWRITE the old |
| Output register | `REGMODE` OUTREG adds one stage enabled by `OCE` |
| Reset | SYNC clears the outputs and blocks the port's write, ASYNC clears them at once |

Pin inversions other than the clocks are not modelled. Two ports that meet on
one address in the same edge resolve in simulator order, not as unknown data.
With `DP16KD_X_INIT` defined, the array and latches start unknown, which the
four-state run uses.

## 2 Targets

| Target | Runs |
|---|---|
| `tb-gate` | synthesis if its inputs changed, the netlist, the Verilator build and the smoke test |
| `gate-build` | the netlist and the Verilator build only |
| `tb-gate-negative` | the smoke test with a planted wrong expected pair, which must fail |

`GATE_JSON` names a netlist to use instead of running synthesis, and
`GATE_SRC` a tree from which the testbench, model and cases are read, such as
an export of the commit that was synthesized. `GATE_TEST` sets the harness
arguments.

The run is a zero-delay simulation of the mapped cells. It says nothing of
timing, which the place-and-route reports cover.
