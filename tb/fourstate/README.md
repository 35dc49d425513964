<!--
============================================================================
README.md    Four-state power-on run on Icarus Verilog
============================================================================
-->

# Four-state power-on run

## 1 Design

The run powers up `alzette_top` in Icarus Verilog, where registers without an
initial value start unknown, and checks that no control output of the card is
unknown or floating at any clock edge after its domain leaves reset. Icarus
does not read the project's SystemVerilog, so yosys elaborates the RTL
(`read_slang`, with the synthesis define as in the project's own synthesis),
lowers its processes (`proc`) and writes it back as Verilog. No optimization
or technology mapping runs. The masked-write cells that the reader emits are
split into single-bit multiplexers, because they have no Verilog form. The
PLL and output DDR stand-ins come from `tb/sim`, and the word-table block RAMs
use the DP16KD model of `tb/gate` with unknown initial contents.

The testbench drives the 25 MHz oscillator and a free-running 100 MHz bridge
clock that stops while RESET_N is low. A small bridge device model answers
the card's strobes, and both buses read a fixed pattern where nobody drives
them. After the bridge domain leaves reset and 20 us of idle, the host sends
REG_READ of ID, and the answer must be a 5-word REG_DATA frame with the ID and
a zero sum, within 50 us. The run ends 10 us later.

The outputs below are sampled 1 ps after every edge of their clock, from the
end of their domain's first reset on.

| Clock | Outputs checked |
|---|---|
| bridge_clk | usb_wr_n_o, usb_rd_n_o, usb_oe_n_o, data and byte-enable output enables (`bridge_tristate_q`) |
| osc_clk | usb_reset_n_o, from the end of the power-on count |
| sdram_clk, both edges | sdram_clk_o, sdram_cke_o, sdram_cs_n_o, sdram_ras_n_o, sdram_cas_n_o, sdram_we_n_o, sdram_dqm_o, DQ output enables (`sdram_dq_tristate_q`) |

The run prints `fourstate: passed` only when no value was unknown, the
command was answered and the bridge bus saw no protocol error. A run ends
1 us after its first unknown value, and it prints its progress every 100 us.

The converted RTL drives `usb_gpio_io` unknown where the RTL leaves it
floating, because the reader turns a constant high impedance into an unknown
value. These pins carry no control and are left unconnected on the testbench.

## 2 Targets

| Target | Runs |
|---|---|
| `tb-fourstate` | conversion, Icarus build and the run |
| `tb-fourstate-negative` | the run with usb_reset_n_o, then sdram_cke_o, forced unknown for 5 us from 5 us after its domain leaves reset, each of which must fail and be named |

`FOURSTATE_SRC` names a tree from which the RTL and stand-ins are read, such
as an export of a commit.
