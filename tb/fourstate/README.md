<!--
============================================================================
README.md    Four-state run on Icarus Verilog
============================================================================
-->

# Four-state run

## 1 Design

The run powers up `alzette_top` in Icarus Verilog, where registers without an
initial value start unknown, writes a small chunk and runs a pass over it. It
checks that no control output of the card is unknown or floating at any clock
edge after its domain leaves reset. Icarus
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
them. There is no SDRAM model, so every read returns that pattern. After the
bridge domain leaves reset and 20 us of idle, the host sends the commands
below one at a time, each after the answer to the one before.

| Command | Answer checked |
|---|---|
| REG_READ of ID | REG_DATA of 0xA1B50100 |
| REG_WRITE of CHUNK_LEN 64 and MIDPOINT 32 | ACK |
| CHUNK_WRITE of 4 words at offset 0 of buffer A | ACK once committed |
| PASS_START on buffer A, no slot loaded | ACK with pass count 1 |
| (none, the pass ends) | PASS_REPORT with state DONE, both lanes at 64, buffer A at 4 words, pass count 1 and no result |

Every card frame must carry the card's sync word and a zero sum. Each answer
must arrive within 50 us, and the pass report within 300 us of PASS_START.
The run ends 10 us after the pass report.

The outputs below are sampled 1 ps after every edge of their clock, from the
end of their domain's first reset on.

| Clock | Outputs checked |
|---|---|
| bridge_clk | usb_wr_n_o, usb_rd_n_o, usb_oe_n_o, data and byte-enable drive enables (`bridge_drive_q`) |
| osc_clk | usb_reset_n_o, from the end of the power-on count |
| sdram_clk, both edges | sdram_clk_o, sdram_cke_o, sdram_cs_n_o, sdram_ras_n_o, sdram_cas_n_o, sdram_we_n_o, sdram_dqm_o, DQ drive enables (`sdram_dq_drive_q`) |
| sdram_clk, both edges, with a command | sdram_a_o and sdram_ba_o with ACTIVE, READ, WRITE and MODE REGISTER SET, sdram_a_o[10] with PRECHARGE |

The run prints `fourstate: passed` only when no value was unknown, every
answer was right and the bridge bus saw no protocol error. A run ends 1 us
after its first unknown control value, and it prints its progress every
100 us. An unknown address or bank fails the run without ending it, so the
control outputs are still followed through the pass. The SDRAM data outputs
are not checked.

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
