<!-- ======================================================================== -->
<!-- reset_port_tests.md    Port reset rule and host rule tests              -->
<!-- ======================================================================== -->
# Port reset rule and host rule tests

## 1 What was added

The top-level build now binds `tb/top/reset_ports.sv` into `alz_core` and
`alz_formatter`. It watches the 28 ready/valid ports of the per-port reset
table (interface specification, section 1.4) at their receiving clock, and a
transfer taken while the reset behind the port is asserted fails the running
test. Every top-level run therefore checks the rule, and each prints a table
of the transfers offered during a reset and in the first cycle after it.

Five runs were added to the short set:

| Run | Test | Case | Wall time |
|---|---|---|---|
| `ports_soft` | SOFT_RESET with 410 words queued behind a host reading one word a microsecond | `dense_results` | 23.9 s |
| `ports_wrap` | pass count through 65,534, 65,535, 0 and 1 | `hull` | 15.4 s |
| `ports_replay` | replay guard with 4,096 results held and RESULT_ACK 4,000 ahead of the replay cursor | `dense_results` tiled 8 times | 52.4 s |
| `ports_slots` | SLOT_STATUS and the search after a STORE_WRITE that shares one store word | `basic` | 17.3 s |
| `ports_fail` | a slot whose eight hash selects all fail | `hash_fail` | 13.2 s |

The wall times are single runs of the binary built from the working tree on
top of a020d69 (seed 1, one core each). Together they add about 2 min of CPU
time to the short set, about 53 s of wall time behind its longest run at four
runs side by side.

The pass count is preset to 65,533 between passes by a one-cycle force from the
bound module, because 65,536 real passes would take about an hour of
simulation. Every count after the preset comes from the card's own
PASS_START path and is read from the ACK, the pass report and STATUS.

`hash_fail` is written by `tests/cases/hash_fail.cpp` from `hull`: it drew
225,499 random 256-base pieces before one failed all eight selects (model
table build), placed it as slot 2 at store coordinate 7,936 and planted it at
database position 3,000. The card answered its SLOT_LOAD after 207.2 us and
reported it failed and not loaded, and the pass gave the model's 4 pairs of
the other slots. `dense_results` is written by `tests/cases/dense_results.sh`.

## 2 Results on the present RTL

| Run | Result | Figures |
|---|---|---|
| `ports_soft` | pass | core reset 0.4 us after SOFT_RESET was sent, with 410 words in the transmit FIFO; 460 words read by the bridge after it; 101 frames queued, 101 received, none with a bad check; 7 commands behind it answered after it, in order |
| `ports_wrap` | pass | counts 1, then 65,534, 65,535, 0 and 1, each pass equal to the model |
| `ports_replay` | pass | 352 records replayed, each equal to its first copy; the guard held back a completion in 9,331 cycles; 716 results held and the ack point at 4,000 afterwards |
| `ports_slots` | pass | slots 0 and 1 share store word 12 and read bits 1:0 = 00 from the ACK on; the pass gave the model's 5 pairs without them; after SLOT_LOAD both read loaded and the pass gave all 10 pairs |
| `ports_fail` | pass | SLOT_STATUS[2] failed, LENGTH 256; 4 pairs as the model |

The existing reset runs were repeated with the port check in the build, one
run each, seed 1. Each passed, and no port took a transfer in reset. The
ports that saw a transfer offered during a reset were these:

| Run | Port (cycles offered in reset, offered in the first cycle after) |
|---|---|
| `abort_restart` | report FIFO to dispatcher (10, 0), seeds to dispatcher (2, 0 per lane), fetch request FIFO write (2, 0), fetch data FIFO write (26, 0) |
| `pll_a_loss` | receive FIFO write (4,211, 2), seeds (2, 0 per lane), fetch request FIFO write (2, 0), fetch data FIFO write (16, 0) |
| `resets.soft` | receive FIFO to parser (159, 1), seeds (1, 0 per lane), fetch data FIFO write (14, 0) |
| `resets.ext` | none |
| `resets.sdram` | chunk FIFO write (2, 0) |
| `pll_b_loss` | chunk FIFO write (4, 0) |
| `resets.bridge`, `resets.bridge_cmd`, `resets.power_on` | none |
| `ports_soft` | receive FIFO to parser (264, 1), seeds (1, 0 per lane), fetch data FIFO write (16, 0) |

No offer in the first cycle after a reset was taken in that cycle, because
every FIFO end leaves its hold two cycles after the units and the parser waits
for link_keep to fall. Each such transfer was taken later, and the pass or
command behind it matched the model. Internal ports other than the receive
FIFO were not offered a transfer in the first cycle after any reset at top
level, and no unit-level test of that cycle was written.

## 3 Planted faults

One copy of the RTL under `build/resets/rtl_faults` carried five faults, one
for each check, and was built and run with the same harness
(`make -f tb/top/Makefile tb-top-build TBTOP_RTLDIR=... TBTOP_BUILD=...`).

| Fault in the copy | Run | First failure |
|---|---|---|
| dispatcher `report_ready` without `!rst` (the earlier RTL) | `abort_restart` | port report FIFO to dispatcher took a transfer while its dispatcher hold was asserted |
| the same | `ports_replay` | the same, at the ABORT that ends the run |
| `link_reset = rst`, so SOFT_RESET empties both bridge FIFOs | `ports_soft` | timed out waiting for SOFT_RESET (its ACK lost), then 1 bad frame, 2 words outside frames and 3 commands never answered |
| formatter `frame_guard` tied low | `ports_replay` | result 233 replayed with different contents (23 records in all) |
| pass count held at 65,535 | `ports_wrap` | pass count 65535 in the ACK of PASS_START, expected 0 |
| SLOT_STATUS bit 0 from the host's record of the build | `ports_slots` | SLOT_STATUS[0] reads 00C80001 after a STORE_WRITE of store word 12, expected 00C80000 |

Every run failed, each with the message of its own check, and each passes on
the RTL without the faults (section 2).

## 4 Not run or not covered

The exact first cycle after a reset was not reached at internal ports other
than the parser input and the receive FIFO write, and EXT_RESET, the bridge
resets and power-on offered no internal transfer during the reset at all.
The hash-fail check has no planted fault. The RESULTS port of the host takes
and drops words while the bridge domain is down, by design, and is not
checked against the bridge reset. The whole short set, the full set and the
gate-level build were not run with these changes.
