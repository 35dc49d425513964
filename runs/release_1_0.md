# Release run of commit e401329, both grades

`make release` ran once on a clean clone of e401329 (`git clone`, then `make
release` in the clone with an empty build folder) from 17:24 to 19:45 on the
development machine (15 cores), beside one `make ci` of the same commit. Its
RTL adds to that of the release run of 64e8acb the SDRAM domain's local reset
copies, the dispatcher's write-lane flag from registers (ec67ac6), the
registered HSP handshake (3a004cf), the SDRAM unit's lane room flag from a
registered space count (eb779ba) and the frozen-pass hold of the lanes
(86bc517). Every step ended, and the summary was judged with the per-seed
step status (ecppack, bitstream, path survey) of 8c3e6d8. The synthesized
netlist is the same file as that of main's build of 86bc517 (SHA-256
97cc56a7...).

| Step | Result | Figures |
|---|---|---|
| lint, pins | passed | Verilator and yosys-slang lint clean; 104 port bits on their pins |
| synthesis | passed | 50,395 LUT4, 50,310 flip-flops, 201 of 208 DP16KD; 68,393 logic cells after packing (81.8 %) |
| seeds, grade 8 | listed miss | seeds 2, 3 and 4 meet every clock (core_clk 105.57, 107.16 and 108.03 MHz); seed 1, the committed seed, core_clk 96.28 MHz with one failing endpoint |
| seeds, grade 7 | missed, not as listed | core_clk 96.81, 94.18, 90.50, 90.95 MHz and sdram_clk 129.53, 113.31, 119.95, 123.15 on seeds 1 to 4; seed 3 also crosses from ext_clk to sdram_clk in 8.18 ns against 7.50 |
| netlist smoke test | passed | planted pair caught |
| four-state run | passed | 340,680 clock edges, 14 SDRAM commands, 0 unknown control values, 0 unknown addresses |
| coverage | passed | 98.3 % of 4,268 RTL lines against the 90 % minimum |
| full set | passed | 15 of 15; 2^27-base rate run at 2 %: 2.0000 bases per core cycle, overhead 783 cycles, 33 freeze cycles (lane FIFO first fill) |
| heavy (5 %) | passed | 2.0000, overhead 804 cycles, no queue, log or pending freeze |
| homology-2k | passed | 1.9999, overhead 2,468 cycles against G = 2,158 |
| homology-8k | passed | 1.9997, overhead 8,505 cycles against G = 8,302 |
| clustered | passed | acknowledged every 1.5 ms: 2.0000, overhead 796 cycles, no queue freeze |
| clustered-slow | passed | acknowledged every 4.5 ms, stalls counted: 1.7937, 7,719,399 queue freeze cycles |

The summary ends "release: 1 of 15 steps missed other than listed":

    seeds-grade8     listed miss    seed 1: fmax core_clk 96.28
                                    seed 2: every clock and pad budget met, packed, surveyed
                                    seed 3: every clock and pad budget met, packed, surveyed
                                    seed 4: every clock and pad budget met, packed, surveyed
    seeds-grade7     MISSED         seed 1: fmax core_clk 96.81; fmax sdram_clk 129.53
                                    seed 2: fmax core_clk 94.18; fmax sdram_clk 113.31
                                    seed 3: fmax core_clk 90.5; fmax sdram_clk 119.95; crossing ext_clk sdram_clk 8.18
                                    seed 4: fmax core_clk 90.95; fmax sdram_clk 123.15
                                    worse figure: fmax sdram_clk 113.31 against 129.57 accepted
                                    new kind of miss: crossing ext_clk sdram_clk 8.18

Every seed of both grades packed its bitstream, its path survey passed with
status 0, and its pad report passed (capture setup 0.97 ns on grade 8 and
0.41 ns on grade 7 at 101.25 degrees). No hold violation was reported. The
routed reports and the summary are in `runs/reports/release_e401329/`.

| Seed | Grade | Placer estimate, core_clk | Routed by | core_clk | sdram_clk | ext_clk | bridge_clk | Failing endpoints |
|---|---|---|---|---|---|---|---|---|
| 1 | 8 | 77.39 | 18:57 | 96.28 | 140.37 | 97.28 | 163.13 | 1 |
| 2 | 8 | 79.89 | 18:48 | 105.57 | 137.65 | 104.74 | 179.95 | 0 |
| 3 | 8 | 82.10 | 19:14 | 107.16 | 137.29 | 101.62 | 175.96 | 0 |
| 4 | 8 | 86.30 | 18:59 | 108.03 | 142.57 | 92.32 | 176.71 | 0 |
| 1 | 7 | 69.93 | 18:44 | 96.81 | 129.53 | 86.95 | 140.10 | 26 |
| 2 | 7 | 67.25 | 19:07 | 94.18 | 113.31 | 86.07 | 155.45 | 57 |
| 3 | 7 | 68.90 | 19:40 | 90.50 | 119.95 | 88.08 | 144.03 | 16 |
| 4 | 7 | 68.98 | 19:05 | 90.95 | 123.15 | 79.78 | 154.73 | 27 |

The HSP handshake that limited the run of 64e8acb no longer fails on any
seed. What limits each clock now:

- Grade 8 seed 1 fails on one endpoint, the host's `new_part` register
  (-0.39 ns). Its path starts at the host's received ARG register, whose
  slot index crosses the die (3.15 ns) to the host's slot check (five LUT
  levels), crosses back (2.22 ns) through the write check and ends in the
  loader's `load_open` select: 2.02 ns logic, 8.37 ns routing. The same
  endpoint fails on grade 7 seed 1 (-0.31 ns).
- Grade 7 core_clk is limited by the host (`byte_cut` enables -0.33 ns and
  `read_part` -0.14 ns on seed 1, `read_part` -1.05 ns on seed 3), the
  window units' release enables and read register (`rel`, `group_write`,
  `read`, up to -0.62 ns on seed 2) and the arbiter's take loop
  (`pair_fields` -0.99 ns and `b_slots` -0.81 ns on seed 4).
- Grade 7 sdram_clk is limited on every seed by the lane FIFO's registered
  write level (-1.32 ns on seed 2). Its path starts at the write pointer
  (`wr_bin`), crosses 2.03 ns to the level register and ripples through ten
  LUTs, because `flow/synth.ys` maps every adder up to 12 bits to gates
  rather than to a carry chain.
- The crossing miss of grade 7 seed 3 is the assertion of the ext-domain
  reset: `ext_rst` leaves the clock block at the die's corner, crosses in
  5.52 ns to the fetch data FIFO, whose asynchronous OR of both resets
  drives the write side's reset synchronizer (8.18 ns in all). The same net
  fails sdram_clk endpoints of that FIFO's reset by -0.32 ns. The
  assertion is asynchronous and the release is synchronized in each
  domain, but the flow bounds every crossing by the faster clock's period,
  and this one is above it.

`flow/release_known.txt` accepts grade-7 sdram_clk down to 129.57 MHz
(attempt Z2) and lists no crossing miss, so the summary fails. The list was
left as it is.

# Release run of commit 64e8acb, both grades

`make release` ran once on a clean clone of 64e8acb (`git clone`, then `make
release` in the clone with an empty build folder) from 20:14 on the
development machine (15 cores), shared with attempt Z3 and with unit timing.
Its RTL is that of 83993d8: attempt Z3's RTL with the path fixes of Z2's
groups (the loader's registered ready and counter, the host's compares in
parts, the arbiter's one-hot bank select, the pass counters, the formatter's
record load, the dispatcher's table bound compares and write decided ahead,
the registered flags of the block RAM FIFOs and the SDRAM unit's registered
ready). The simulations had ended by 23:05. At 01:25, when the session had to
land, six seeds had routed and grade 7 seed 1 and grade 8 seed 1 (the
committed seeds) were still routing, so the summary was not reached and is
not given.

| Step | Result | Figures |
|---|---|---|
| lint, pins | passed | Verilator and yosys-slang lint clean; 104 port bits on their pins |
| synthesis | passed | 201 of 208 DP16KD; 68,424 logic cells after packing (81 %) |
| seeds, grade 8 | missed | seed 2: core_clk 86.61 MHz, sdram_clk 144.80, ext_clk 102.48, bridge_clk 179.50, 8 failing endpoints, all in the dispatcher's HSP handshake; seed 3: core_clk 99.97 MHz (0.03 % short), sdram_clk 155.18; seed 4: core_clk 81.03, sdram_clk 132.94, 12 failing endpoints led by the HSP handshake; seed 1 still routing at 01:25 |
| seeds, grade 7 | missed | seed 2: core_clk 76.07, sdram_clk 132.15; seed 3: core_clk 90.23, sdram_clk 141.44 (27 failing endpoints, led by the HSP handshake's write_free at -1.08 ns); seed 4: core_clk 73.68, sdram_clk 110.36; seed 1 still routing at 01:25 |
| netlist smoke test | passed | planted pair caught ("1 missing, 1 extra") |
| four-state run | passed | 340,680 clock edges, 14 SDRAM commands, 0 unknown control values, 0 unknown addresses |
| coverage | passed | 98.3 % of 4,221 RTL lines against the 90 % minimum |
| full set | passed | 15 of 15; 2^27-base rate run at 2 %: 2.0000 bases per core cycle, overhead 783 cycles, 33 freeze cycles (lane FIFO first fill) |
| heavy (5 %) | passed | 2.0000, overhead 804 cycles, no queue, log or pending freeze |
| homology-2k | passed | 1.9999, overhead 2,468 cycles against G = 2,158 |
| homology-8k | passed | 1.9997, overhead 8,505 cycles against G = 8,302 |
| clustered | passed | acknowledged every 1.5 ms: 2.0000 bases per core cycle, overhead 796 cycles, no queue freeze (33 lane FIFO cycles at the first fill), at most 3,903 results unacknowledged, every pair equal to the model |
| clustered-slow | passed | acknowledged every 4.5 ms, stalls counted: 1.7937, 7,719,399 queue freeze cycles |

On every routed seed every crossing lies within its bound, no hold
violation is reported and the pad report passes (capture setup 0.41 ns on
grade 7 and 0.97 ns on grade 8 at 101.25 degrees).

The routed seeds are worse than attempt Z3 (section 23 of
`runs/whole_design_pnr.md`), whose grade-8 seed 1 met every clock. The cause
is one change of this RTL. The dispatcher's table write was decided a cycle
ahead of the HSP handshake (`write_free`, from the next value of the HSP
register's full flag), which put the formatter's abort, clear and frame
guard decode, two crossings of the die and the dispatcher's state,
completion-lane, merge-lane and write-lane decode in one cycle:

    grade 7, seed 2: 2.54 ns logic, 10.61 ns routing, core_clk 76.07 MHz
    Source core.abort_hold_next ... formatter.abort_pass -> formatter.clear
      -> formatter.frame_guard (40,79) -> (76,57) dispatch.hsp_full term
      -> (92,23) dispatch.state -> completing_lane -> merge_lane
      -> write_lane -> write_free.DI
    grade 8, seed 2: write_free.DI -1.55 ns, write_lane.DI -1.01,
      completing_lane.DI -0.49, merge_lane.DI -0.45, nothing else failing

The fix registers the handshake on both sides (the formatter's ready is a
register formed a cycle ahead, and the completion-lane and free flags are set
from flags of the cycle before), and it was not in this run. sdram_clk on
grade 7 seed 4 is limited by the lane FIFO's read pointer synchronizer
(-1.56 ns) and the fetch FIFO's write enable from the SDRAM unit (-0.80 ns),
and on seed 2 by the lane room compare (-0.07 ns).

Compared with the release run of e6e7738 (runs U1 to U4, grade 8 only, the
structure before the grade-7 plan), the routed seeds give:

| Seed | e6e7738 core_clk / sdram_clk (MHz) | 83993d8, grade 8 | 83993d8, grade 7 |
|---|---|---|---|
| 1 | 94.49 / 140.83 | still routing | still routing |
| 2 | 94.64 / 126.63 | 86.61 / 144.80 | 76.07 / 132.15 |
| 3 | 94.39 / 120.70 | 99.97 / 155.18 | 90.23 / 141.44 |
| 4 | 96.73 / 144.99 | 81.03 / 132.94 | 73.68 / 110.36 |

The clustered densest load runs without a queue freeze where e6e7738 froze
the queue for 3,523,932 cycles. The route, pad and survey reports of the
routed seeds are in `runs/reports/release_64e8acb`.

# Release run of commit 677be20, both grades

`make release` ran once on a clean clone of 677be20 (`git clone`, then
`make release` in the clone with an empty build folder) from 09:00 on the
development machine (15 cores), with four seeds on each grade for the first
time. Its own short set, run by the coverage step, failed `abort_flag` at
the capture phase of 123.75 degrees, and main then set the phase back to
101.25 degrees (54aa249, `runs/io_timing.md` section 9). The release's
grade-7 seeds were therefore stopped as they started, and the four grade-7
seeds ran on a clean clone of 54aa249 with `make seeds SPEED=7
PNR_THREADS=1` instead. The simulations had ended by 11:22. No seed of
either grade had routed by 11:49, when all eight were stopped
(`runs/whole_design_pnr.md` section 20), and the summary then failed.

| Step | Result | Figures |
|---|---|---|
| lint, pins | passed | Verilator and yosys-slang lint clean; 104 port bits on their pins |
| synthesis | passed | 51,012 LUT4, 3,213 CCU2C, 1,835 DPR16X4, 45,304 FF, 201 of 208 EBR; 70,060 logic cells after packing (83 %) |
| four seeds, grade 8 | missed | placed; router1 stopped after 2.0 to 2.1 hours with 22,845 to 125,213 overused wires |
| four seeds, grade 7 (54aa249) | missed | placed; router1 stopped after 1.3 to 1.4 hours with 63,853 to 144,305 overused wires |
| netlist smoke test | passed | `resets.soft` on the hull case, 155,425 core cycles; planted pair caught ("1 missing, 1 extra") |
| four-state run | passed | 340,614 clock edges, 14 SDRAM commands, 0 unknown control values, 0 unknown addresses |
| coverage | passed | 98.1 % of 3,938 RTL lines against the 90 % minimum; its short set failed `abort_flag` ("seeds released 8/8, model 1512/1512") |
| full set | passed | 15 of 15; 2^27-base rate run at 2 %: 2.0000 bases per core cycle, overhead 721 cycles (0.0011 %), 31 freeze cycles (lane FIFO first fill) |
| heavy (5 %) | passed | 2.0000, overhead 746 cycles, no queue, log or pending freeze |
| homology-2k | passed | 1.9999, overhead 2,394 cycles against G = 2,158 |
| homology-8k | passed | 1.9997, overhead 8,520 cycles against G = 8,302 |
| clustered | missed, listed | acknowledged every 1.5 ms: 1.9751 bases per core cycle, 846,364 queue freeze cycles, at most 3,491 results unacknowledged, every pair equal to the model |
| clustered-slow | passed | acknowledged every 4.5 ms, stalls counted: 1.7932, 7,737,791 queue freeze cycles |

Exact-run suppression cut the clustered run's queue freeze to a quarter of
that of e6e7738 (3,523,932 cycles) but did not remove it. Summary as printed,
in part:

    seeds-grade8     MISSED         seed 1: route report: the run did not finish routing; ...
                                    new kind of miss: route report: the run did not finish routing
                                    fmax sdram_clk stands on 2 attempts (P R), 3 are needed
    seeds-grade7     MISSED         seed 1: no route report
    clustered        listed miss    status 2
                                    1.9751 bases per core cycle, 846395 freeze cycles in all
    release: 2 of 15 steps missed other than listed

The simulations ran on the RTL of 677be20, whose only difference from main
is the capture phase; none of them other than the short set's
`abort_flag_kept` loses PLL B with its outputs slowed. A hold analysis with
clock skew and a board test were not run.

# Release run of commit e6e7738

`make release` ran once on a clean clone of e6e7738 (`git clone`, then
`make release` in the clone with an empty build folder) from 18:13 on the
development machine (15 cores), every step side by side. The simulations
had ended by 19:37 and seeds 2, 4 and 3 by 19:38; seed 1 routed until
20:33, and the summary passed then: every miss is a listed known issue. The
RTL of main is that of e6e7738. The runs of 58f30a7 and fc94ed1 follow in
their own sections.

| Step | Result | Figures |
|---|---|---|
| lint, pins | passed | Verilator and yosys-slang lint clean; 104 port bits on their pins |
| synthesis | passed | 49,775 LUT4, 3,245 CCU2C, 1,623 DPR16X4, 43,685 FF, 200 of 208 EBR; 67,615 logic cells after packing (80 %) |
| four seeds | missed, listed | core_clk 94.49, 94.64, 94.39 and 96.73 MHz against 100; sdram_clk 126.63 (seed 2) and 120.70 MHz (seed 3), met on 1 and 4; ext_clk and bridge_clk met on all four; every crossing within its bound; no hold violation reported; pad report passed on seeds 1 to 3 and missed the read capture on seed 4 by 0.04 ns (`runs/whole_design_pnr.md` section 15) |
| netlist smoke test | passed | `resets.soft` on the hull case, 155,425 core cycles; planted pair caught ("1 missing, 1 extra") |
| four-state run | passed | 340,610 clock edges, 14 SDRAM commands, 0 unknown control values, 0 unknown addresses |
| coverage | passed | 98.2 % of 3,802 RTL lines against the 90 % minimum |
| full set | passed | 15 of 15; 2^27-base rate run at 2 %: 2.0000 bases per core cycle, overhead 698 cycles (0.0010 %), 29 freeze cycles (lane FIFO first fill), 10,753 pairs in 10,753 frames |
| heavy (5 %) | passed | 2.0000, overhead 817 cycles, no queue, log or pending freeze |
| homology-2k | passed | 1.9999, overhead 2,459 cycles against G = 2,158 |
| homology-8k | passed | 1.9997, overhead 8,546 cycles against G = 8,302 |
| clustered | missed, listed | acknowledged every 1.5 ms: 1.9002 bases per core cycle, 3,523,932 queue freeze cycles, at most 2,579 results unacknowledged |
| clustered-slow | passed | acknowledged every 4.5 ms, stalls counted: 1.7909, 7,834,067 queue freeze cycles |

Summary as printed:

    seeds            listed miss    seed 1: core_clk at 94.49 MHz against 100.00 MHz
                                    seed 2: core_clk at 94.64 MHz against 100.00 MHz; sdram_clk at 126.63 MHz against 133.33 MHz
                                    seed 3: core_clk at 94.39 MHz against 100.00 MHz; sdram_clk at 120.70 MHz against 133.33 MHz
                                    seed 4: core_clk at 96.73 MHz against 100.00 MHz; pad report missing or failed
    clustered        listed miss    status 2
    release: every miss is a listed known issue

The summary accepts a listed step whatever its figures, and the listed
reason of the seeds step still named sdram_clk on one seed and no pad miss.
flow/release_known.txt now names sdram_clk on two seeds and the read capture
of seed 4 (README known issues 1 and 7). Grade 7, a hold analysis with clock
skew and a board test were not run.

# Release run of commit 58f30a7

`make release` ran once on a clean clone of 58f30a7 (`git clone`, then
`make release` in the clone with an empty build folder) from 12:01 on the
development machine (15 cores). Every step had ended by 13:15, and the
summary passed: every miss is a listed known issue. e6e7738 later changed
the loader, host, SDRAM and ext RTL (attempt U).

| Step | Result | Figures |
|---|---|---|
| lint, pins | passed | Verilator and yosys-slang lint clean; 104 port bits on their pins |
| synthesis | passed | 67,583 logic cells after packing (80 %) |
| four seeds | missed, listed | core_clk 93.41, 95.07, 96.01 and 89.21 MHz against 100; sdram_clk 126.44 MHz on seed 2 (met on 1, 3, 4); ext_clk and bridge_clk met on all four; every crossing within its bound; no hold violation reported; pad report passed on all four (`runs/whole_design_pnr.md` section 14) |
| netlist smoke test | passed | `resets.soft` on the hull case, 152,696 core cycles; planted pair caught ("1 missing, 1 extra") |
| four-state run | passed | 340,610 clock edges, 14 SDRAM commands, 0 unknown control values, 0 unknown addresses |
| coverage | passed | 98.1 % of 3,787 RTL lines against the 90 % minimum |
| full set | passed | 15 of 15; 2^27-base rate run at 2 %: 2.0000 bases per core cycle, overhead 850 cycles (0.0013 %), 29 freeze cycles (lane FIFO first fill) |
| heavy (5 %) | passed | 2.0000, overhead 705 cycles, no queue, log or pending freeze |
| homology-2k | passed | 1.9999, overhead 2,367 cycles against G = 2,158 |
| homology-8k | passed | 1.9997, overhead 8,508 cycles against G = 8,302 |
| clustered | missed, listed | acknowledged every 1.5 ms: 1.9002 bases per core cycle, 3,524,663 queue freeze cycles, at most 2,579 results unacknowledged |
| clustered-slow | passed | acknowledged every 4.5 ms, stalls counted: 1.7909, 7,835,035 queue freeze cycles |

Summary as printed:

    seeds            listed miss    seed 1: core_clk at 93.41 MHz against 100.00 MHz
                                    seed 2: core_clk at 95.07 MHz against 100.00 MHz; sdram_clk at 126.44 MHz against 133.33 MHz
                                    seed 3: core_clk at 96.01 MHz against 100.00 MHz
                                    seed 4: core_clk at 89.21 MHz against 100.00 MHz
    clustered        listed miss    status 2
    release: every miss is a listed known issue

The listed reason of the seeds step still named the DQ drive enable, which
passed in this run; flow/release_known.txt now names core_clk and sdram_clk.
Grade 7, a hold analysis with clock skew and a board test were not run.

# Earlier release run of commit fc94ed1

`make release` ran once on a clean clone of fc94ed1 (`git clone`, then
`make release` in the clone with an empty build folder), from 02:48 on the
development machine (15 cores), with every step side by side.
The host-protocol fixes of 1d32148 came after this run, so the release
figures below are those of fc94ed1's RTL. Every step but the four seeds
had ended by 04:37. Seeds 4, 1 and 2 ended at 04:34, 05:10 and 05:10. Seed 3
was still routing at 05:14 with 17,149 overused wires left, and this record
was written then, before the summary was printed.

## Steps of fc94ed1

The table below gives each step, its result and its figures.

| Step | Result | Figures |
|---|---|---|
| lint, pins | passed | Verilator and yosys-slang lint clean; 104 port bits on their pins |
| synthesis | passed | 49,505 LUT4, 3,245 CCU2C, 1,619 DPR16X4, 43,522 FF, 200 of 208 EBR, 2 MULT18X18D; 67,321 logic cells after packing (80 %) |
| four seeds | missed, listed | core_clk 90.88 (seed 1), 98.28 (seed 2) and 91.73 MHz (seed 4) against 100; ext_clk, sdram_clk and bridge_clk met on all three; every crossing within its bound; no hold violation reported; the first write beat's pad budget missed by 2.84 to 3.78 ns, and seed 1's read capture by 1.42 ns; seed 3 still routing (section 2) |
| netlist smoke test | passed | `resets.soft` on the hull case on the synthesized netlist: a pass with results, a SOFT_RESET and a second pass equal to the model (152,696 core cycles at 752 per second) |
| its planted fault | caught on a second run | the release run built the netlist binary twice side by side and the second build broke (fixed in 125f182); run again on the same build, the planted wrong pair failed with "1 missing, 1 extra" |
| four-state run | passed | idle, REG_WRITE, a 4-word CHUNK_WRITE and PASS_START after power-on: 340,610 clock edges and 14 SDRAM commands checked, 0 unknown control values, 0 unknown addresses; both planted unknowns caught |
| coverage | passed | 98.0 % of 3,738 RTL lines over the short set (43 tests), against the 90 % minimum |
| full set | passed | 15 of 15 tests; the 2^27-base rate run at 2 % coverage: 2.0000 bases per core cycle, overhead 767 cycles (0.0011 %), 29 freeze cycles (lane FIFO first fill), 10,753 pairs each once |
| heavy (5 %) | passed | 2.0000 bases per core cycle, overhead 757 cycles, no queue, log or pending freeze, 26,887 pairs |
| homology-2k | passed | 1.9999, overhead 2,479 cycles against G = 2,158, no stall |
| homology-8k | passed | 1.9997, overhead 8,527 cycles against G = 8,302, no stall (the earlier dispatcher froze the queue for 4,095 cycles at 1 Mbase) |
| clustered | missed, listed | acknowledged every 1.5 ms: 1.9000 bases per core cycle, 3,529,916 queue freeze cycles where the specification allows none, 161,032 pairs each once, at most 2,577 results unacknowledged |
| clustered-slow | passed | acknowledged every 4.5 ms, stalls counted: 1.7909, 7,834,352 queue freeze cycles, retention full (4,096 unacknowledged) |

## Place and route of fc94ed1

The four seeds are recorded with their paths in `runs/whole_design_pnr.md`
section 12. On seed 4 the route report and the pad report gave:

    core_clk          91.73     100.00 missed
    ext_clk           93.71      75.00    met
    sdram_clk        148.19     133.33    met
    bridge_clk       170.07     100.00    met
    core_clk           ext_clk                 8.18     10.00    met
    sdram_capture_clk  sdram_clk               1.37      4.60    met
    hold violations reported: 0
    phase 101.25 deg (2.11 ns): setup 0.30 ns, hold 1.17 ns; capture to sdram_clk bound 5.09 ns
    first write beat: data 3.21 ns, drive 6.95 ns at the pad; setup margin -2.84 ns
    io_report: first write beat setup margin -2.84 ns

Seeds 1 and 2 gave core_clk 90.88 and 98.28 MHz, ext_clk 93.73 and 100.11,
sdram_clk 142.21 and 135.70, every crossing within its bound and no hold
violation; their pad reports failed the first write beat by 3.78 and 3.58 ns,
and seed 1's also the read capture by 1.42 ns. The bitstream packed on seeds
1, 2 and 4 (`ecppack --compress`, 1.87 MB).

## What failed in the fc94ed1 run and what followed

The netlist smoke test and its planted fault were started as two goals of
one make, each building the netlist binary through its own sub-make. Under
`-j` the second build broke the first's precompiled header: the smoke test
passed and the planted-fault build failed, so the step reported status 2.
125f182 runs them one after the other, and the planted fault, run again on
the same clone and netlist, was caught. The model's case test failed on the
two new cases in CI (no truth files, and one cluster planted over another),
which 6d2693c fixed; the release steps do not run it.

## Not run or not covered in the fc94ed1 run

Grade 7, a hold analysis with clock skew and a board test were not run.
nextpnr prints hold violations only when there are some, and its ECP5 model
takes the global clock skew as zero. The netlist smoke test runs one test.
The four-state run has no SDRAM model, so no read data, extension or result
frame was simulated in four states. The host fixes of 1d32148 are not in
this run; their figures are in `runs/host_faults.md`.
