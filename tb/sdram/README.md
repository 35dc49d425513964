# SDRAM model and controller testbench

`sdram_model.h` and `sdram_model.cpp` model the card's 32-bit SDR SDRAM
(16M words, 4 banks of 8,192 rows and 512 columns) at the device clock. The
controller testbench in this folder uses it, and the top-level testbench can
drive it from the pins of `alzette_top`. The model is plain C++17 with no
Verilator dependency.

## 1 Use

One call is made per rising edge of the device clock, with the pin values the
device sees at that edge and the edge time in picoseconds. The model then
tells what it drives on DQ until the next edge.

```cpp
#include "sdram_model.h"

alz::SdramModel sdram;            // assumed 133 MHz part, 200 us power-up
sdram.scale_refresh(16);          // optional, see section 3

alz::SdramPins pins;
pins.cke   = top->sdram_cke_o;
pins.cs_n  = top->sdram_cs_n_o;
pins.ras_n = top->sdram_ras_n_o;
pins.cas_n = top->sdram_cas_n_o;
pins.we_n  = top->sdram_we_n_o;
pins.dqm   = top->sdram_dqm_o;
pins.ba    = top->sdram_ba_o;
pins.a     = top->sdram_a_o;
pins.dq    = top->sdram_dq_io__out;
pins.dq_en = top->sdram_dq_io__en != 0;
sdram.posedge(time_ps, pins);     // at each rising edge of sdram_clk_o

top->sdram_dq_io = sdram.driving() ? sdram.dq() : 0xDEADBEEF;
...
sdram.finish(time_ps);            // at the end of the run
```

Verilator splits the top-level inout `sdram_dq_io` into `sdram_dq_io` (the
value read by the design), `sdram_dq_io__out` and `sdram_dq_io__en`. The
value from `dq()` is valid from just after the edge to just after the next
one, so a testbench that samples its capture register on a later edge must
keep the value for that long. Pins that the design drives through output
registers are passed as the device sees them at the edge, which in a
cycle-based run is the value from before the edge.

The calls are listed below.

| Call                              | Use                                                     |
|-----------------------------------|---------------------------------------------------------|
| `SdramModel(timing)`              | device figures, defaults in `SdramTiming`               |
| `posedge(time_ps, pins)`          | one rising edge of the device clock                     |
| `driving()`, `dq()`               | device output until the next edge                       |
| `scale_refresh(rows)`             | refresh window of rows x 64 ms / 8,192                  |
| `set_refresh_gap(ps)`             | longest allowed gap between two REF commands, 0 is off  |
| `finish(time_ps)`                 | final refresh and tRAS checks                           |
| `peek(bank, row, column)`, `poke` | backdoor access to the storage                          |
| `set_error_handler(function)`     | replaces the default print-and-exit on a violation      |
| `errors()`, `refreshes()`, `max_refresh_gap()`, `initialized()` | counters for reports      |

## 2 What is modelled

The model decodes every command with CKE high: ACTIVE, READ, WRITE, PRECHARGE
(one bank or all), AUTO REFRESH, MODE REGISTER SET and BURST TERMINATE. The
mode register sets burst length 1, 2, 4 or 8, sequential or interleaved
order, CAS latency 2 or 3 and single-location writes. Write data is taken at
the WRITE edge and the following ones, with DQM masking bytes. Read data is
driven CAS latency edges after READ, with DQM masking bytes two edges later.
A new READ or WRITE ends the burst in progress. Storage is allocated one row
(2 KB) at a time on the first write, and unwritten words read as zero.

Auto precharge, power-down and self refresh are not modelled and are
reported as errors when used.

## 3 Checks

Every check below reports a message that starts with `sdram_model: ERROR` and
the time, and by default ends the run with exit status 1. The figures are the
assumed part's, listed in the interface specification, section 7.2, and can
be changed through `SdramTiming`.

| Check                     | Rule                                                       |
|---------------------------|------------------------------------------------------------|
| Clock period              | at least tCK                                               |
| Power-up                  | only NOP or INHIBIT for the power-up time after the first edge |
| Initialization order      | PRECHARGE ALL, then the set number of AUTO REFRESH, then MODE REGISTER SET, before any ACTIVE |
| tRCD                      | ACTIVE to READ or WRITE on that bank                       |
| tRP                       | PRECHARGE to ACTIVE, AUTO REFRESH or MODE REGISTER SET     |
| tRAS                      | ACTIVE to PRECHARGE, and the maximum open time             |
| tRC, tRRD                 | ACTIVE to ACTIVE on one bank, and on any two banks         |
| tWR                       | last write beat to PRECHARGE                               |
| tRFC                      | AUTO REFRESH to ACTIVE or AUTO REFRESH                     |
| tMRD                      | MODE REGISTER SET to the next command, in clocks           |
| Bank state                | ACTIVE to an open bank, READ or WRITE to a closed one, AUTO REFRESH or MODE REGISTER SET with a bank open |
| Burst cut                 | PRECHARGE or WRITE ending a read burst before its last beat |
| DQ turnaround             | the controller may drive DQ only from the second edge after the device's last beat |
| DQ drive lead             | the controller drives DQ at the edge before the first beat of every write burst, masked or not |
| Refresh                   | every row within 64 ms, or within the scaled window        |

The device refreshes rows in the order of its internal counter, so the
refresh check is made row by row. `scale_refresh(rows)` makes the counter
wrap at `rows` and the window `rows` x 64 ms / 8,192, which checks the
average refresh rate in a run far shorter than 64 ms (16 rows give a
125 us window).

## 4 Controller testbench

`tb_sdram.sv` wraps `alz_sdram` with the clock-crossing FIFOs that `alz_core`
places around it (the lane FIFOs with the output, skid and level registers), and `tb_sdram.cpp` drives it on a 133.33 MHz sdram_clk and
a 100 MHz core_clk. Read data reaches `dq_in` three sdram_clk cycles after
the model drives it, which together with the output register stage of
`alzette_top` gives the read latency of six cycles that the controller is
built for. The run covers:

1. power-up and initialization;
2. host frames to buffer A, each committed or discarded at random, with
   every committed count checked when its toggle moves;
3. a pass over buffer A with lanes drained at 6.25 Mwords/s each, host
   frames to buffer B as fast as the FIFO takes them and random fetches with
   random units and epochs, every lane word and fetch beat compared with a
   shadow copy, and lane stall cycles counted;
4. an SDRAM-domain reset in the middle of that pass and of a chunk write,
   with a pass restart, a frame and a fetch presented in the first core cycle
   after the reset, then the abort flag and committed counts checked, lanes
   restarted where they stopped and lost fetches issued again with a new
   epoch;
5. a pass with the lanes drained at full speed, to measure lane throughput
   beside host writes and fetches;
6. a read-back of buffer B's committed words, with a core reset in mid-pass;
7. a clear mark for buffer B;
8. refresh checked row by row (16-row window) and every gap between two REF
   commands held to 7.8 us.

`make -f tb/sdram/Makefile sdram-test` from the repository root lints the
RTL, builds and runs the testbench, and then runs the bad builds, each of
which must fail with its own message. late_drive and early_bus are built
from a copy of `alz_sdram_ctrl.sv` edited in the build folder, and
thin_margin from a copy of `alz_sdram.sv`. A margin of 16 or 18 words passes
the run, so the testbench does not reach the worst case that the margin is
sized for (design description, section 5.2).

| Target             | Bad input                           | Expected message               |
|--------------------|-------------------------------------|--------------------------------|
| short_trcd         | controller built with tRCD of 2     | `tRCD violated`                |
| slow_refresh       | refresh every 1,100 cycles          | `refresh gap`, and with `+nogap` `refreshed after` |
| short_powerup      | power-up wait of 100 us             | `before the 200000.000 ns wait` |
| good, `+corrupt`   | one bit flipped in the model        | `data mismatch`                |
| late_drive         | `dq_oe <= write_beat;`, drive raised with the WRITE | `DQ drive late`  |
| early_bus          | `LOAD_BUS` of CAS latency + 7, drive raised a cycle early | `DQ contention` |
| thin_margin        | lane room margin of 12 words instead of 20 | `met a full FIFO` |

`make -f tb/sdram/Makefile sdram-ooc` synthesizes `alz_sdram` alone and runs
nextpnr out of context on two seeds of grades 8 and 7 at 178 MHz.
