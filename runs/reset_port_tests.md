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
Section 5 judges that first cycle at every port since.
The hash-fail check has no planted fault. The RESULTS port of the host takes
and drops words while the bridge domain is down, by design, and is not
checked against the bridge reset. The whole short set, the full set and the
gate-level build were not run with these changes.

## 5 First cycle after each reset

The probe of `tb/top/reset_ports.sv` now also reports each end of the reset
behind a port, and it watches the bridge bus at the bridge unit (RXF_N
against RD_N, WR_N against TXE_N) as ports 28 and 29. Each reset test opens a
record before its reset and closes it once the domain is back. The ports
planned for that reset must be offered a transfer in the first cycle after
their reset ends, and no port whose hold refuses that cycle (interface
specification, section 1.4) may take one. Every other port whose reset ends
is watched and named with the reason it cannot be offered without forcing
the design. A record left open, or one in which no port's reset ended,
fails the test. Eleven more probes (ports 30 to 40) watch every crossing
FIFO's write end against the FIFO's own hold, which ends two cycles after the
later of its resets, and an offer in the first cycle after that hold must be
taken. The new run `pll_c_loss` unlocks PLL C for 5 us with its
output stopped while the bridge clock runs on at the pin, which needed a
lock-loss control in the unity-ratio PLL stand-in.

The table below gives the first cycle of every port after every reset, from
the short set on commit 716af49 (`make -f tb/top/Makefile tb-top-short
BUILD=build TBTOP_PAR=3 TBTOP_JOBS=2`). O marks a port offered as planned, w
a watched port, and the figures are the offers and the transfers taken in
that cycle. A dash marks a port that the reset does not reach. The runs are
`power_on` (PO), `reset_soft` (SR), `reset_ext` (ER), `reset_sdram` (DR),
`reset_bridge` (BL), `reset_cmd` (BR), `pll_a_loss` (PA, two losses),
`pll_b_loss` (PB, two losses) and `pll_c_loss` (PC).

| Port | PO | SR | ER | DR | BL | BR | PA | PB | PC |
|---|---|---|---|---|---|---|---|---|---|
| receive FIFO write | w 0/0 | - | - | - | w 0/0 | w 0/0 | O 2/0 | - | w 0/0 |
| receive FIFO to parser | w 0/0 | O 1/0 | - | - | - | - | w 0/0 | - | - |
| transmit FIFO write | w 0/0 | - | - | - | w 0/0 | w 0/0 | w 0/0 | - | w 0/0 |
| transmit FIFO to bridge | w 0/0 | - | - | - | w 0/0 | w 0/0 | - | - | w 0/0 |
| RESULTS words to host | w 0/0 | w 0/0 | - | - | - | - | w 0/0 | - | - |
| chunk FIFO write | w 0/0 | w 0/0 | - | w 0/0 | - | - | w 0/0 | w 0/0 | - |
| chunk FIFO to SDRAM unit | w 0/0 | - | - | w 0/0 | - | - | - | w 0/0 | - |
| store words, slot builds | w 0/0 | w 0/0 | - | - | - | - | w 0/0 | - | - |
| copy FIFO write, copy FIFO read | w 0/0 | w 0/0 | w 0/0 | - | - | - | w 0/0 | - | - |
| lane FIFO writes (2) | w 0/0 | w 0/0 | - | w 0/0 | - | - | w 0/0 | w 0/0 | - |
| lane FIFO reads, seeds (2 each) | w 0/0 | w 0/0 | - | - | - | - | w 0/0 | - | - |
| issue FIFO write and read, report FIFO write | w 0/0 | w 0/0 | w 0/0 | - | - | - | w 0/0 | - | - |
| report FIFO to dispatcher, HSPs to formatter | w 0/0 | w 0/0 | - | - | - | - | w 0/0 | - | - |
| fetch request FIFO write, fetch data FIFO write | w 0/0 | w 0/0 | w 0/0 | w 0/0 | - | - | w 0/0 | w 0/0 | - |
| fetch request FIFO read, pass command FIFO read | w 0/0 | - | - | w 0/0 | - | - | - | w 0/0 | - |
| fetch data FIFO read | w 0/0 | w 0/0 | w 0/0 | - | - | - | w 0/0 | - | - |
| pass command FIFO write | w 0/0 | w 0/0 | - | w 0/0 | - | - | w 0/0 | w 0/0 | - |
| bridge bus, card reads | O 1/0 | - | - | - | O 1/0 | O 1/0 | - | - | O 1/0 |
| bridge bus, card writes | w 0/0 | - | - | - | w 0/0 | w 0/0 | - | - | w 0/0 |

The FIFO write ends after their own hold, from the same runs:

| FIFO write end after its hold | PO | SR | ER | DR | BL | BR | PA | PB | PC |
|---|---|---|---|---|---|---|---|---|---|
| receive FIFO | w 0/0 | - | - | - | w 0/0 | w 0/0 | O 2/2 | - | w 0/0 |
| transmit FIFO | w 0/0 | - | - | - | w 0/0 | w 0/0 | w 0/0 | - | w 0/0 |
| chunk FIFO, pass command FIFO, lane FIFOs (2) | w 0/0 | w 0/0 | - | w 0/0 | - | - | w 0/0 | w 0/0 | - |
| copy FIFO, issue FIFO, report FIFO | w 0/0 | w 0/0 | w 0/0 | - | - | - | w 0/0 | - | - |
| fetch request FIFO, fetch data FIFO | w 0/0 | w 0/0 | w 0/0 | w 0/0 | - | - | w 0/0 | w 0/0 | - |

Every offer at a port's reset end was refused in its first cycle and taken
later, as section 1.4 states, and the receive FIFO took its word in the first
cycle after its own hold, and no watched port took a transfer there. EXT_RESET, SDRAM_RESET
and the PLL B unlock reach no port that can be offered in that cycle, for the
reasons listed in the interface specification, section 1.4. No RTL change
was needed. Lines from the runs:

    first cycle after SOFT_RESET: receive FIFO to parser                 1 reset ends,   1 offered,   0 taken; offered as planned
    first cycle after PLL A loss: receive FIFO write                     1 reset ends,   1 offered,   0 taken; offered as planned
    first cycle after PLL A loss: receive FIFO write, after its hold     1 reset ends,   1 offered,   1 taken; offered as planned
    first cycle after PLL C loss: bridge bus, card reads                 1 reset ends,   1 offered,   0 taken; offered as planned
    first cycle after PLL C loss: bridge bus, card writes                1 reset ends,   0 offered,   0 taken; the card's transmit side is emptied by the same reset
    RESET_N fell 0.09 us after the bridge PLL lost lock

`abort_flag_kept` also opens records at its SDRAM_RESET and its two PLL B
losses, one of them with a SOFT_RESET inside. Its first short-set run left
them open, so the next record failed as nested. They are now closed, and the
test passes with 9, 9 and 16 watched ports.

Three planted harness faults show the checks. `offer_missing` drops every
offer seen in the first cycle, and `first_cycle_taken` counts each offer
there as taken, both on `resets.soft`. `hold_refused` counts each offer to a
FIFO write end after its hold as refused, on `pll_a_loss` with the `basic`
case:

| Fault | First failure |
|---|---|
| offer_missing | port receive FIFO to parser was not offered a transfer in the first cycle after SOFT_RESET (1 reset ends) |
| first_cycle_taken | port receive FIFO to parser took a transfer in the first cycle after SOFT_RESET, which its hold must refuse |
| hold_refused | port receive FIFO write, after its hold refused 1 of 1 transfers offered in the first cycle after PLL A loss |

The planted `late_commands` fault of `pll_a_loss`, which sends the commands
after the core reset, now also fails the first-cycle offer of the receive
FIFO write.

## 6 PLL A loss in mid-pass

The planted faults of `pll_a_loss` run on the `basic` case, whose results
arrive only after both lanes have reached their ends. The test waited for a
quarter of the results, so the loss fell after the scan, and the mid-pass
check failed in each planted run beside the fault's own message. The test
now loses PLL A at 7/8 of the scan time when the results come later. A lane
moves at most one base per core cycle, so its position at the loss is bounded
by the position in a STATUS read just before the loss plus the cycles since
that STATUS was sent. The test fails unless the pass is RUNNING and both
bounds lie below the lanes' ends. The `ext_dense` run of the short set still
loses PLL A at a quarter of its results, at the same lane positions as before.

| Case | Lanes at the loss, before | After (bound at the loss) | Lane ends |
|---|---|---|---|
| basic, outputs stopped | 9002/16384, RUNNING | 7856/15243 (7999/15386) | 9002/16384 |
| basic, outputs slowed | 9002/16384, RUNNING | 7857/15244 (7993/15380) | 9002/16384 |
| ext_dense, outputs stopped | 13478/29457 | 13478/29457 (13622/29601) | 16794/32768 |

The planted fault `late_loss` waits for the pass report before the loss:

    FAIL [pll_a_loss/basic] tests.cpp:1308 at 1780.270 us: outputs stopped: PLL A loss not in mid-pass, 1.32 us after state 3 reason 0 lanes 9002/16384 ...

## 7 SDRAM reset sweep of an offset-0 restart

`sdram_reset_confirm_in_flight` lost PLL B at 51 times in steps of 40 ns,
and the failing steps moved between trees. It now loses PLL B at every
sdram_clk period (7.5 ns) from 0 to 900 ns after the header of a one-word
CHUNK_WRITE at offset 0 is read, 121 losses. The probe gives the parser
state of alz_host in the first cycle in which the parser sees the reset, and
the place of the frame's last mark at the last core edge before it, because
the reset empties the host write FIFO at once. The test names a phase from
both and fails unless each of the 12 phases below was met, or if a loss met
an unnamed one. The parser had left its commit wait 472 ns after the header,
so the last 58 losses give ACK.

| Phase | First at | Losses and answers |
|---|---|---|
| before admission (P_HUNT to P_ADMIT) | 0.0 ns | 12 IN_RESET |
| P_CLEAR, clear mark offered | 90.0 ns | 3 SDRAM_RESET |
| P_CLEAR_WAIT, mark in the host write FIFO | 112.5 ns | 6 SDRAM_RESET |
| P_CLEAR_WAIT, mark in the head register | 157.5 ns | 2 SDRAM_RESET |
| P_CLEAR_WAIT, answer crossing to the core | 172.5 ns | 3 SDRAM_RESET |
| P_PAYLOAD, word offered | 187.5 ns | 4 SDRAM_RESET |
| P_CHECK to P_APPLY | 225.0 ns | 2 SDRAM_RESET |
| P_MARK, commit mark offered | 240.0 ns | 3 SDRAM_RESET |
| P_MARK_WAIT, mark in the host write FIFO | 262.5 ns | 5 SDRAM_RESET |
| P_MARK_WAIT, mark in the head register | 292.5 ns | 18 SDRAM_RESET, 2 SDRAM_RESET with the word committed |
| P_MARK_WAIT, answer crossing to the core | 427.5 ns | 2 SDRAM_RESET with the word committed, 1 ACK |
| after the answer | 472.5 ns | 58 ACK |

The case that `runs/protocol_tests.md` calls "word committed" (its section
1), and that its run of section 5 did not meet, was met 4 times. Two of them show the
mark in the head register at the last core edge, because the SDRAM unit ran
up to one more sdram_clk edge before its clock stopped. Every loss passed the
count and word checks. The sweep takes 260,423 core cycles against 168,324
before.

| Sweep | Steps | Outcomes | Phases met |
|---|---|---|---|
| 40 ns, 0 to 2,000 ns (before, 92dd43a) | 51 | 40 ACK, 3 IN_RESET, 8 SDRAM_RESET | not named |
| 40 ns, 0 to 900 ns (planted `sweep_miss`) | 23 | 12 ACK, 3 IN_RESET, 8 SDRAM_RESET | 9 of 12 |
| 7.5 ns, 0 to 900 ns (716af49) | 121 | 59 ACK, 12 IN_RESET, 50 SDRAM_RESET | 12 of 12 |

The planted run missed P_CLEAR, the clear's answer crossing and P_CHECK to
P_APPLY:

    FAIL [protocol/sdram_reset_confirm_in_flight] protocol_tests.cpp:867 at 1314.747 us: SDRAM reset sweep: no loss met the restart in phase P_CLEAR, clear mark offered

## 8 Short set and its time

The whole short set with its planted faults passed on commit 9e9a579: 34 runs,
48 of 48 tests, nothing listed, and 28 of 28 planted harness faults caught.
It had passed on 30cfb78, before the FIFO hold probes and `hold_refused`,
and on 716af49, before the netlist build's records were left unjudged, with
the same first-cycle figures.

| Short set | 92dd43a | 30cfb78 | 716af49 | 9e9a579 |
|---|---|---|---|---|
| runs, tests, planted faults | 33, 47, 23 | 34, 48, 27 | 34, 48, 28 | 34, 48, 28 |
| simulated core cycles, runs | 15,990,586 | 16,544,384 | 16,544,384 | 16,544,384 |
| simulated core cycles, planted faults | 7,412,418 | 7,841,298 | 8,163,171 | 8,163,171 |
| wall time, TBTOP_PAR=3 | 598 s | 856 s | 1,146 s | 721 s |
| load average during the run | 8 to 15 | 19 to 21 | 23 to 27 | 12 to 18 |

The simulated work grew by 5.6 %, mostly `pll_c_loss` (461,885 cycles), the
finer sweep (92,099 more) and the five new planted runs. The machine was
shared by other work, so the wall times follow its load more than the set.
The run of 9e9a579, at a load nearest that of 92dd43a, took 123 s more,
while 5.6 % of the work alone would be about 35 s. The longest run, `dr8`
(3,735,688 cycles, 326 s), is unchanged and bounds the set.

## 9 Not run or not covered

The first cycle after an ABORT hold is not judged. After EXT_RESET,
SDRAM_RESET and the PLL B unlock every port is only watched, and the receive
FIFO after a PLL A unlock is the only FIFO write end offered a transfer in
the first cycle after its own hold. The FIFO read ends are not watched after
their hold, because every reset empties them. The SDRAM bus, the commit
status, the table and list writes, the acknowledgement path and the reset
requests are not probed and have no first-cycle offer, and the RESULTS words
are judged against the host reset only. The bridge bus probe sees the bridge
unit's strobes, one pad register ahead of the pins. P_CLEAR and P_MARK are
one core cycle wide and were met by 3 losses each, on one seed of the bridge
clock drift. The netlist build has no probes, so its records print as not
judged. `make -f tb/gate/Makefile tb-gate BUILD=build GATE_JOBS=2` on
9e9a579 synthesized the design, built the netlist harness and passed its
smoke test in 52 min in all (`resets.soft` on `hull`, 155,425 core cycles in
295.2 s), printing `first cycle after SOFT_RESET: not judged, the netlist
build has no port probes`. Its planted wrong pair (`tb-gate-negative`) was
caught in 278.7 s. `.ci/run`, the full set and the coverage build were not
run with these changes. The unity-ratio PLL stand-in's lock loss
was also checked alone on Icarus Verilog, which the four-state run uses, but
the four-state run itself was not run.
