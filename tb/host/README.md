# tb/host    Bridge model and host unit testbenches

## Bridge model

`bridge_model.h` and `bridge_model.cpp` model the USB 3 FIFO bridge device and
the host software behind it. The model is written for any Verilator testbench
that has the bridge pins, including the top-level one. It keeps its own bridge
clock, which starts at 10 ns and takes a random walk of up to 4 ps per cycle,
bounded at 150 ps either side, independent of every clock of the card.

The testbench calls `next_event_ps()` to learn when the bridge clock toggles
next and `step(now, card_pins)` at that time. At a rising edge the card pins
passed in must be the values just before the edge, and the device pins read
from `pins()` afterwards are the values after the bridge's clock-to-out. A
word written by the card is taken when WR_N is low and the TXE_N that the
device drove in the cycle before the edge was low. A read works the same way
with RD_N and RXF_N. The device drives DATA and BE from the edge after it sees
OE_N low.

| Behaviour           | Model                                                     |
|---------------------|-----------------------------------------------------------|
| Receive buffer      | 1,024 words, filled from the host queue at most one word a cycle, with a random miss of 10 % |
| Transmit buffer     | 1,024 words, drained to the host every 20 to 200 cycles while the host reads |
| Flags               | change only at edges and show host-side transfers one cycle late |
| TXE_N               | high while the transmit buffer is full, then for at least two cycles |
| RESET_N low         | clock stops, both buffers, the host queue and any partial card frame are dropped |
| After RESET_N       | clock stays stopped for `post_reset_stop_ps` (20 us by default) |
| Checks              | both sides driving, RD_N without OE_N, WR_N without data, WR_N with OE_N, a byte enable low on a write |

The host API builds every command of the interface specification, section
2.3 (`reg_write`, `reg_read`, `store_write`, `slot_load`, `slot_mask`,
`chunk_write`, and `command` for the rest), damages frames (`corrupt_check`,
`cut`), sends random words that are never a host SYNC (`send_random`), marks
the next received word with a byte enable low (`byte_error_next`), stops
reading (`set_reading(false)`), reads slowly (`set_read_rate(words,
interval)`, at most that many words every interval cycles) and stops the
clock for a time (`stop_clock`). Card frames are found by their SYNC and check, and
`pop_frame` returns them in order. Words outside a frame and frames whose
check fails are counted.

Two faults can be planted: `flip_card_word` flips bits of the next word the
card writes, and `glitch_txe` raises TXE_N for a single cycle, which breaks
the device property that the bus controller relies on.

## Testbenches

`tb_bridge.cpp` runs `alz_bridge` behind pad registers (`tb_bridge_pads.sv`)
against the model with a 48-word transmit buffer and a 40-word receive buffer,
so that TXE_N and RXF_N toggle often. It sends 400 host frames one way and 400
card frames the other, with random stream stalls, host read stalls and clock
stops, and compares every word.

`tb_host.cpp` runs the bridge, both bridge FIFOs and `alz_host`
(`tb_host_top.sv`) against the model, with C++ stubs of the SDRAM controller,
the loader, the formatter and the front end, and a watchdog that handles a
lost clock the way the specification, section 9.2 describes with shorter times
(loss after 2 us, RESET_N low for 3 us, release after 3 us of clock). The
SDRAM stub adds LEN to the count at a good commit and clears it at a clear
mark, as alz_sdram does, and keeps an abort flag that an SDRAM reset in an
open frame sets. The loader stub keeps the loader's slot_loaded flags, which a
build sets or clears and a store word inside a slot's words clears. A
SOFT_RESET request resets the host unit 12 cycles later for 256 cycles, as the
sequencer does through alz_core. The bridge FIFOs' core ends take the host's
link_reset as in alz_core, and the commit status is sampled again as the
reset ends. A monitor on the host's transmit port checks that every
frame there ends with tx_last after exactly LEN + 4 words, and counts the
frames whose check fails. The stubs check that replay comes with stop_output
high and no RESULTS frame open, and that every core or ext reset request
comes with stop_output high, at most HOST_TIMEOUT x 100 + 4 cycles after the
ACK left the port, and with no RESULTS frame open unless HOST_TIMEOUT has
passed since then. Every frame with a good check at the port is logged, so a
test can compare it with the frames that the host found. Every PASS_START must be answered with an ACK
whose one payload word holds the pass count counted by the testbench. The
tests cover:

| Test               | Content                                                                 |
|--------------------|-------------------------------------------------------------------------|
| power-on           | a command queued before reset release is answered                       |
| registers          | reset values, both edges of every range, writes stopping at a bad word, read-only and unmapped addresses, read counts, lane ranges |
| bad check          | BAD_CHECK for every opcode, no effect, CHECK_ERRORS                     |
| framing            | random words, a LEN above 4,096 with a real header in its ARG word, a byte enable low, a near header |
| chunk writes       | offsets, OFFSET, BAD_ARG, full 4,096-word frames, LEN 4,097, restart at offset 0 |
| store and slots    | store ranges, slot fields and limits, SLOT_STATUS, a failed build, SLOT_MASK |
| pass               | PASS_START checks, collision rules 1, 2, 4 and 5, RESUME while running, results, acknowledgements, pass report, start with results held |
| abort              | collision rule 6 in IDLE and in a pass, PASS_START BUSY while abort_busy is high, also in an ext reset, and IN_RESET in an ext reset alone |
| host timeout       | read stall, freeze, stop report, RESUME and replay, every result received |
| dead host          | a 4,096-word chunk write cut after 1,000 words, then a new host after GAP_TIMEOUT: status, acknowledgements, RESUME and the chunk again |
| bridge loss        | BRIDGE_RESET, clock lost in a chunk write and in a result burst, each resumed |
| domain resets      | SOFT_RESET, EXT_RESET, SDRAM_RESET, IN_RESET, a command in the first cycle after a reset and in its last cycle, a chunk cut by an SDRAM reset, a pass frozen by one |
| chunk restart      | clear, data and commit of an offset-0 frame, a restart cut by an SDRAM reset and one with a bad check leaving the buffer empty, N against 16 times the count |
| byte error in frame | FRAMING for a byte enable low in a payload, in the ARG word and in a chunk write after 500 words, with no effect |
| stop report        | STATUS nonce, 28-bit lane positions, freeze cycles held at 2^32 - 1, pass count, the ACK of PASS_START equal to word 8, abort flag cleared by a STOP_REPORT only |
| resume rules       | NOT_FROZEN when aborted, replay in RUNNING and DONE, a frozen pass that does not end, lanes_restart after an SDRAM reset in a pass and in a freeze |
| reset in results   | EXT_RESET and SOFT_RESET while RESULTS frames go out, a frame cut by a core reset completed with a failing check, SDRAM_RESET right after its ACK |
| reset ack order    | BRIDGE_RESET whose ACK waits behind a full backlog while the host does not read, requested 1 ms after the ACK |
| ack in replay      | collision rule 4 in a replay held at the ack point: word 4 keeps the highest index sent, ACK_RANGE one above it, a silent ack up to it, acknowledged results not sent again, ACK_RANGE for the old limit in a new pass |
| reset wait bound   | EXT_RESET and SOFT_RESET behind a RESULTS frame of about 20 records that a host reading one word every 3 us cannot finish in time: requested 2,000 to 2,004 cycles after the ACK with HOST_TIMEOUT 20 us, the frame then whole after EXT_RESET, and completed with a failing check after SOFT_RESET while every frame before it reaches the host |
| soft reset, slow host | SOFT_RESET with 500 words in the transmit FIFO and the bridge device full, followed by REG_READ and STATUS: the host, reading four words a microsecond, finds every frame sent before the reset, the ACK and both answers in order, with reset values |
| pass count wrap    | pass count set to 2^16 - 2 through the simulator, then three passes: the ACK of PASS_START and stop report word 8 show 0xFFFF, 0 and 1 |
| slot status after a store write | SLOT_STATUS bit 0 follows the loader's flag: a store word beside slot 7 leaves it, one that shares a word with slots 7 and 9 clears bit 0 and keeps failed, select and LENGTH, and a new build sets it |
| core reset in chunk writes | an abort seen by the parser alone (payload sent in an SDRAM reset) shows in COUNTERS and the first stop report after a SOFT_RESET, then clears; a frame cut by a core reset without SOFT_RESET after 10 words reached the SDRAM stub, then a frame at the committed count commits with the flag clear |
| frames whole       | collision rule 8: the frames that failed their check are the ones sent so, no bus protocol error |

Collision rule 3 is covered by the chunk, bad check, bridge loss and domain
reset tests, and rule 7 by the domain reset and power-on tests.

`tb_replay.cpp` runs `alz_formatter` alone. It sends 100 results, fills the
retention buffer to 4,096 behind a replay and acknowledges the 100 while the
replay frame goes out, at 14 delays from the frame's start. Every record sent
must carry its own index's HSP, so a new result may not overwrite a record
that the frame has still to send.

`tb_scenarios.cpp` runs `alz_formatter` through the retention_full scenario:
4,096 results held unacknowledged, none taken until RESULT_ACK 1, and
replays carrying each index's own HSP.

## Running

    make -f tb/host/Makefile host-test

runs lint, synthesis, the three testbenches and the planted-fault check.
`host-planted` (about ten minutes, outside `host-test`) builds `tb_host` on five
copies of `alz_host` with a fault planted by `planted.py` and passes only if
each copy fails its own test: the bridge FIFOs reset by SOFT_RESET, the parser
free before the reset, the wait bounded per word, SLOT_STATUS from the host's
own flag and a pass count that stops at 2^16 - 1. Each
testbench exits with a non-zero status on any mismatch. `host-fail` runs both
testbenches with a bit flipped in the first word the card writes and passes
only if both fail. `ooc` runs placement and routing of both units out of
context at 133 MHz on seeds 1 and 2. Output goes to build/host/, or to the
folder given as `BUILD=`.

The bridge and host testbenches take `--seed N`.
