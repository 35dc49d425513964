<!-- ======================================================================== -->
<!-- whole_design_pnr.md    First whole-design place and route, grade 8    -->
<!-- ======================================================================== -->
# Whole-design place and route, grade 8

The whole design first routed on grade 8 in run N1 (section 9), on commit
1d7c0cf at 72 % logic fill: core_clk 74.80 MHz and sdram_clk 122.62 MHz
against 100 and 133.33 MHz, the other clocks met. Sections 1 to 8 record the
runs at 86 to 92 % fill that did not route and what they showed.
Sections 10 to 15 record six attempts on core_clk (O, P, R, S, T and U),
the last on e6e7738 at 94.39 to 96.73 MHz; the table at the end of section
15 sets them side by side. Section 16 records the release summary's check of
listed misses against their figures and attempts, section 17 the first
grade-7 run (V1) and section 18 the pre-routed capture nets on grade 8 (W4).

## 1 Runs

Two place-and-route runs of the whole design were started on speed grade 8,
each on one seed with `--timing-allow-fail` so that a record could be made
however slow the design is. Neither routed within this session, so no routed
Fmax, hold slack or bitstream exists yet, and the figures below are the
placer's estimates.

| Run | RTL | Placer | Router | Placement | Routing |
|---|---|---|---|---|---|
| A | copy before the front-end rework (ddbb61b) | static, then annealing | router1 | 30 min | 160,087 of 314,683 arcs left after 48 min, stopped |
| B | commit 71ad4d6 | static, then annealing | router2, which fell back to router1 after two passes | 35 min | 282,770 of 330,870 arcs left after 4 min, still running when this record was written |

Both used `nextpnr-ecp5 --85k --package CABGA554 --speed 8 --lpf
constr/alzette.lpf --seed 1 --placer static --threads 4 --timing-allow-fail`.
Run B was by mistake started twice on the same output folder; the second copy
was stopped during routing. Both copies had the same input and seed, and the
estimates below are the last ones in the log, after the annealing refinement.
Run A was stopped after 48 minutes of routing to free the machine.

## 2 Placement estimates

| Clock | Target | Run A | Run B |
|---|---|---|---|
| core_clk | 100 MHz | 64.15 MHz | 49.97 MHz |
| ext_clk | 75 MHz | 65.85 MHz | 73.55 MHz |
| sdram_clk | 133.33 MHz | 119.49 MHz | 129.48 MHz |
| bridge_clk | 100 MHz | 149.63 MHz | 155.40 MHz |
| osc_clk | 25 MHz | 175.35 MHz | 163.40 MHz |

Run B's device report:

    Info:               DP16KD:     199/    208    95%
    Info:              IOLOGIC:      98/    224    43%
    Info:           TRELLIS_FF:   41947/  83640    50%
    Info:         TRELLIS_COMB:   77608/  83640    92%
    Info:         TRELLIS_RAMW:    1639/  10455    15%

## 3 Placement picture

A third run (C) repeated run B's placement with `--no-route --write` to keep
the placed netlist, in 29 minutes; it gave the same estimates.
`flow/placement_png.py` drew it, one tile per square, coloured by the unit
that holds most of the tile's cells:

The picture in `images/placement_grade8.png` is now that of run N (section
9), the first routed placement of the whole design; the table below is of run
C.

| Colour | Unit | Cells |
|---|---|---|
| red | front end | 49,991 |
| green | extension units | 31,283 |
| blue | dispatcher | 15,580 |
| orange | top level, pads and cells left without a hierarchical name | 6,359 |
| purple | loader | 6,016 |
| cyan | host | 4,550 |
| pink | crossings and glue | 3,617 |
| brown | SDRAM controller and mover | 2,775 |
| olive | formatter | 1,434 |

The front end fills the left half and the extension units the right, with the
dispatcher squeezed between them, so every seed and report crosses the die
between the two largest units. The SDRAM unit sits by its pins on the right
and the host at the bottom.

## 4 Routing runs on the placed netlists

Run C's placed netlist was routed again, without placing it anew
(`--no-pack --no-place` on the netlist that `--write` kept), and the commit
of that time (8485240, the RTL of 71ad4d6 with the lane restart) was
synthesized, placed and routed in one run (H). No run finished routing.

| Run | Netlist | Router | Threads | Result |
|---|---|---|---|---|
| D | run C's placement | router1 | 2 | stalled near 148,000 arcs, stopped after 4,755 s |
| E | run C's placement | router2 | 4 | overused wires level at about 47,000 after 8 passes, stopped |
| F | run C's placement | router2, bounding-box margin 6 and history weight 2 | 2 | overused wires level at about 50,500 after 6 passes, stopped |
| G | run C's placement | router2 with congestion maps, 5 passes | 2 | maps of section 5 |
| H | commit 8485240, placed anew | router1 | 4 | placed in 32 min; routing as in run D (table below) |
| I | commit 8485240, placed anew without timing weights (`--no-tmdriv`) | router1 | 3 | placed in 15 min with 830,326 of wire against run H's 627,362; 226,331 arcs left after 3,404 s, stopped |

Run I tested whether a placement without timing weights, which the placer
spreads by wire length alone, routes more easily. It used 32 % more wire, its
estimates fell to 27 MHz for core_clk, and it routed more slowly than run H
from the start, so timing-driven placement was kept.

Run F tested whether router2 stalled because nets could not leave their
bounding boxes. With twice the margin and twice the history weight it
levelled off at the same overuse, so the stall is a shortage of wires, not a
setting.

The arcs left to route, from the router's own progress lines:

| Routing time | Run D, arcs left | Run H, arcs left |
|---|---|---|
| 0 s | 330,870 | 331,043 |
| 600 s | 237,581 | 232,677 |
| 1,200 s | 204,638 | 196,808 |
| 1,800 s | 181,507 | 171,932 |
| 2,400 s | 174,427 | 158,640 |
| 3,000 s | 168,037 | 144,739 |
| 3,600 s | 155,560 | |
| 4,200 s | 148,446 | |
| 4,755 s | 147,796 | |

Run D's last thousand router iterations took 335 s, and it ripped up about as
many arcs as it routed:

    Info:     521000 |   147122     372000 |  472   528 |    148446|     137.43    4213.29|
    Info:     524000 |   148162     373960 |  389   611 |    147796|     334.90    4754.76|

Run H's placement estimates differ from run B's, on a netlist that is nearly
the same (77,748 logic cells against 77,608):

| Clock | Target | Run B | Run H |
|---|---|---|---|
| core_clk | 100 MHz | 49.97 MHz | 64.16 MHz |
| ext_clk | 75 MHz | 73.55 MHz | 58.72 MHz |
| sdram_clk | 133.33 MHz | 129.48 MHz | 111.94 MHz |
| bridge_clk | 100 MHz | 155.40 MHz | 133.64 MHz |

## 5 Congestion

Run G wrote router2's congestion maps. After five passes 97,796 wire
overuses remain, spread over most of the die, with the densest tiles in three
places:

| Tiles | Cells placed there, by unit |
|---|---|
| X70-80, Y12-24 | dispatcher 634, its two lane halves 579, window units of lane 0 251 |
| X84-90, Y4-10 | dispatcher 404, window units of lane 0 84 |
| X38-50, Y80-90 | loader 699, dispatcher 276, window units 439, receive FIFO 77 |

The nets with the most overused wires are the packer's ground net (311), the
loader's latched slot select (`load_slot_latched[1]` 275 and `[0]` 221) and
`core_rst` (238). By wire type the overuse is in the short general wires
(V02, H02, H01, V01, H00, V00) and the six-tile wires (H06, V06), so it is not
one long-distance bus.

## 6 Routing at a lower fill

To find out whether the fill alone stops routing, a copy of commit 7f75b5d
was built with 8 X-drop units in place of 16 (UNITS = 8 in the package, an
experiment only, never a design), and placed and routed with the flags of
run H (run J). It filled 66,059 logic cells (78 %) against run H's 77,748
(92 %), with 36,680 flip-flops and 187 block RAMs.

| Figure | Run H, 16 units | Run J, 8 units |
|---|---|---|
| logic cells | 77,748 (92 %) | 66,059 (78 %) |
| arcs to route | 331,043 | 286,877 |
| arcs left after 600 s | 232,677 (70 %) | 133,265 (46 %) |
| arcs left after 1,200 s | 196,808 (59 %) | 91,188 (32 %) |
| arcs left after 1,700 s | 171,932 (52 %) | 70,107 (24 %) |
| core_clk estimate | 64.16 MHz | 60.03 MHz |
| ext_clk estimate | 58.72 MHz | 111.77 MHz |
| sdram_clk estimate | 111.94 MHz | 124.35 MHz |

Run J routed in 4,295 s (95 min for the whole nextpnr run, 2.3 GB). Its
routed figures, read by `flow/route_report.py`, are far above its placement
estimates:

| Clock | Target | Run J estimate | Run J routed |
|---|---|---|---|
| core_clk | 100 MHz | 60.03 MHz | 86.78 MHz |
| ext_clk | 75 MHz | 111.77 MHz | 111.35 MHz |
| sdram_clk | 133.33 MHz | 124.35 MHz | 145.03 MHz |
| bridge_clk | 100 MHz | 136.13 MHz | 158.35 MHz |
| osc_clk | 25 MHz | 144.38 MHz | 178.60 MHz |

Every crossing was within its bound (largest 5.82 ns, core_clk to ext_clk,
against 10 ns; read capture to sdram_clk 1.36 ns against 4.6 ns), and nextpnr
reported no hold violation. Its worst core_clk path is a reset path, 11.52 ns
with 8.38 ns of routing:

    clocks.core_reset FF -> core_rst (2.17 ns) -> units_rst (2.36 ns)
    -> dispatcher flush (1.18 ns) -> formatter clear -> frame_guard -> take
    -> host cmd_ack carry chain -> formatter held register

So at 78 % the design routes, the extension and SDRAM clocks close, and the
first core_clk limit is the synchronous clear that ABORT and the core reset
share, which crosses the die twice in one cycle and can take a register
stage. These figures are of the experiment, not of the design, which has 16
units.

## 7 Cause and next step

The design does not route at its present size. 92 % of the logic cells are
used, and router2 is left with about 47,000 overused wires whatever its
settings, while router1 stalls near 148,000 unrouted arcs. The
cause is the logic above the requirements' estimates (README, known issues):
by `flow/unit_usage.py` on the synthesized netlist of 8485240 the front end
takes 30,489 LUT equivalents against 22,300, the extension units 19,981
against 16,000, and the dispatcher and formatter 10,803 against 3,000.
Packing adds 5,834 logic cells to the 71,914 LUTs of synthesis. Where they
come from was not traced.

Routing therefore needs less logic before core_clk can be timed on routed
delays. Run J shows that about 11,700 fewer logic cells (78 % fill) let one
seed route in 72 minutes. The largest
excesses over the estimates are the window units' (about 20,700 LUT
equivalents for 64 units against 7,700) and the dispatcher's (about 8,000
above its 3,000). core_clk needs its own work on top: routed at 78 % it
reaches 86.78 MHz, limited first by the shared synchronous clear. The loader's slot select and `core_rst`, which
cross the die to every table and unit, should be registered near their
loads.

## 8 Not done

The design itself has no routed timing, hold figure, bitstream, second seed or
grade-7 run, and its crossings are not bounded in routed delays. Run H was
still routing when this record was written, with 51,006 of 331,043 arcs left
after 13,467 s. The routed figures above are those of run J, a copy with 8
X-drop units, whose placement picture and bitstream were not made. Its hold
result is only that nextpnr printed no hold violation, which its ECP5 timing
model checks with zero clock skew on the global networks.

## 9 Logic cut, and the design routed

Three changes brought the packed design from 77,765 logic cells (92 %) to
60,246 (72 %), after which the whole design routed on grade 8:

| Change | Commit | Logic cells (packed) |
|---|---|---|
| RTL of ad228cc, synthesis as before | ad228cc | 77,765 (92 %) |
| adders and comparators up to 12 bits as LUTs (`flow/synth.ys`) | 981139b | 72,363 (86 %) |
| window unit and dispatcher reworked | 25cbecd | 66,250 (79 %) |
| X-drop unit reworked, core reset tree, slot latch | 1d7c0cf | 60,246 (72 %) |

The placer gives most short carry chains a pair of feed cells
(`$nextpnr_CCU2C_*`, 5,750 cells in run H's netlist), which is where the
packing excess of earlier sections came from. The unit changes and their
measurements are in `area_window.md`, `area_dispatch.md`, `area_ext.md` and
`core_paths.md`.

| Run | Netlist | Fill | Router | Result |
|---|---|---|---|---|
| K | ad228cc with the 12-bit rule | 86 % | router1 | 272,524 of 332,292 arcs left after 2,735 s, stopped |
| L | same, seed 2 | 86 % | router2, 4 threads | overused wires level near 37,000 after 8 passes, stopped |
| M1 | 25cbecd, seed 1 | 79 % | router1 | 17,483 arcs left after 4,220 s, stopped once run N had routed |
| M2 | 25cbecd, seed 2 | 79 % | router1 | 282,145 arcs left after 1,093 s, each 1,000 iterations taking 200 s; stopped |
| N1 | 1d7c0cf, seed 1 | 72 % | router1 | **routed** in 2,239 s; whole run 55 min, 2.1 GB |
| N2 | 1d7c0cf, seed 2 | 72 % | router1 | **routed** in 3,278 s; whole run 73 min |

Runs K and L ran while other jobs loaded the machine, so their times are
only a rough guide. All runs used `make pnr` (static placer, `--threads 4`).
Run N1 stopped with an error after routing, because nextpnr fails a design
that misses its clocks; the placement picture, the bitstream and the route
report were then made by the steps that follow in `make pnr`, by hand on the
written netlist. `make pnr` now passes `--timing-allow-fail` so that these
steps always run and `flow/route_report.py` gives the verdict.

Run N1's device report:

    Info:               DP16KD:     199/    208    95%
    Info:           MULT18X18D:       2/    156     1%
    Info:           TRELLIS_FF:   38450/  83640    45%
    Info:         TRELLIS_COMB:   60246/  83640    72%
    Info:         TRELLIS_RAMW:    1377/  10455    13%

Routed timing of run N1, from `flow/route_report.py`:

| Clock | Target | Placement estimate | Routed | Result |
|---|---|---|---|---|
| core_clk | 100 MHz | 57.07 MHz | 74.80 MHz | missed |
| ext_clk | 75 MHz | 63.55 MHz | 87.20 MHz | met |
| sdram_clk | 133.33 MHz | 85.93 MHz | 122.62 MHz | missed |
| bridge_clk | 100 MHz | 178.99 MHz | 177.71 MHz | met |
| osc_clk | 25 MHz | 195.24 MHz | 195.69 MHz | met |

Run N2 routed the same netlist on seed 2 with core_clk at 85.01 MHz,
ext_clk 86.38 MHz, sdram_clk 122.79 MHz and bridge_clk 180.73 MHz, every
crossing within its bound (largest core_clk to ext_clk, 8.27 ns) and no hold
violation reported. Its worst core_clk path is a different one, 11.76 ns
with 9.39 ns of routing: the head flags of lane 1's window units through the
arbiter's take and advance logic into its slot register, the loop that
limits the front end alone (README known issues).

In run N1 every clock crossing is within its bound: the largest is core_clk to
ext_clk, 6.89 ns against 10 ns, and the read capture reaches sdram_clk in
1.61 ns against 4.6 ns. nextpnr reported no hold violation. It prints no
hold slack figure, only a count of violations when there are any, and its
ECP5 model takes the skew of the global clock networks as zero, so this is
not a hold sign-off and no hold slack is recorded. The bitstream (`ecppack --compress`, 1,768,207 bytes) was written
but not loaded on a board.

    clock          Fmax MHz     target result
    core_clk          74.80     100.00 missed
    ext_clk           87.20      75.00    met
    sdram_clk        122.62     133.33 missed
    core_clk           ext_clk                 6.89     10.00    met
    sdram_capture_clk  sdram_clk               1.61      4.60    met
    hold violations reported: 0

The worst core_clk path, 13.37 ns with 11.53 ns of routing, runs from the
dispatcher's busy flags through the front end's done logic and the
formatter's drained flag, across the die (5.64 ns in one net) to the abort
release and the host's PASS_START check:

    core.dispatch.busy FF -> front done (4 LUTs) -> formatter.abort_wait
    -> 5.64 ns net (107,28) -> (31,75) -> core.abort_release logic
    -> core.host.start_bad CE

The worst sdram_clk path, 8.15 ns with 6.14 ns of routing, is the commit
check of the chunk mover: the 24-bit compare of the frame's word count with
the commit mark, mapped as a chain of seven LUTs, into the clock enable of
the committed count. The worst ext_clk path starts at the ext reset
(4.65 ns across the die) and ends at an X-drop unit's clock enable.

Both misses have a fix in the RTL after 1d7c0cf, whose run is section 10:
the pass-status flags (front done, dispatcher idle, results drained) are
registered once in alz_core, which the sixteen-cycle wait after a start or
replay allows, and the mover compares the word count a cycle ahead.

## 10 Runs on 63deac1

Commit 63deac1 registers the pass-status flags in alz_core and compares the
commit count a cycle ahead (section 9). Its RTL was placed and routed with
`make pnr SEED=n PNR_FLAGS=--timing-allow-fail` on four seeds side by side
(60,216 logic cells, 71 %, and 38,454 FF).

| Run | Seed | Routing | core_clk | ext_clk | sdram_clk | bridge_clk | Largest crossing | Hold |
|---|---|---|---|---|---|---|---|---|
| O1 | 1 | 1,827 s | 84.96 MHz | 93.60 MHz | 119.67 MHz | 164.53 MHz | core_clk to ext_clk 7.72 ns of 10 | none reported |
| O2 | 2 | 4,216 s | 84.14 MHz | 92.34 MHz | 126.94 MHz | 183.49 MHz | core_clk to ext_clk 8.51 ns of 10 | none reported |
| O3 | 3 | 2,309 s | 87.06 MHz | 76.80 MHz | 150.69 MHz | 157.11 MHz | core_clk to ext_clk 7.36 ns of 10 | none reported |
| O4 | 4 | 2,153 s | 84.65 MHz | 94.11 MHz | 135.10 MHz | 144.30 MHz | core_clk to ext_clk 8.08 ns of 10 | none reported |

Both paths that the change aimed at left the top of the list. The worst
core_clk path of run O1 is now inside the dispatcher, 11.77 ns with 9.03 ns
of routing, from a decided seed through the wait buffer's room, the feed's
commit and the allocation fire into the clock enable of the send register:

    core.dispatch.decide_valid FF -> token -> g_wait[1].waiting.room
    -> g_lane[1].feed.commit -> decide_extend -> alloc_fire -> busy
    -> to_send CE

This is the loop that holds the dispatcher alone at 116 to 120 MHz (README
known issues). The worst sdram_clk path, 8.36 ns, starts at the host write
FIFO's block RAM, whose unregistered read port takes 4.26 ns from the clock,
and decodes the entry's operation into the clock enable of the mover's frame
state. The fix would take the FIFO's output through the block RAM's output
register, which changes the FIFO's read latency; it was not made.

    Info:   clk-to-q  4.26  4.26 Source core.host_write_fifo.mem.0.1.DOB3
    Info:      setup  0.00  8.36 Source core.sdram.frame_open_TRELLIS_FF_Q.CE
    Info: 4.62 ns logic, 3.73 ns routing

Seeds 3 and 4 meet sdram_clk (150.69 and 135.10 MHz) and seeds 1 and 2 miss
it (119.67 and 126.94 MHz), so the miss depends on where the placer puts the
host write FIFO. core_clk stays between 84.14 and 87.06 MHz on every seed, limited by three kinds of path: the
dispatcher's loop (O1), the arbiter's take loop over the window-unit heads
(O3, 11.49 ns with 8.93 ns of routing), and the receive FIFO's unregistered
block RAM read port (4.10 ns from the clock) into the host's parser (O4).
ext_clk meets 75 MHz on every seed, with 2.4 % to spare on seed 3, where an
X-drop unit's query and data streams limit it.

## 11 Runs on the registered FIFO reads (P1 to P4)

The tree of 9f4a1bb (commit 572e64e's registered block RAM reads and reset
copies, with the SOFT_RESET rework) was synthesized and placed and routed
with `make synth seeds` on four seeds side by side, with the sign-off target
(no allow-fail option), while other runs shared the machine. It packs to
59,195 logic cells by the synthesis count (45,741 LUT4, 2,596 CCU2C, 1,377
DPR16X4, 38,795 FF, 199 EBR).

| Run | Seed | Routing | core_clk | ext_clk | sdram_clk | bridge_clk | Largest crossing | Hold |
|---|---|---|---|---|---|---|---|---|
| P1 | 1 | 4,289 s | 83.74 MHz | 89.25 MHz | 125.52 MHz | 160.98 MHz | core_clk to ext_clk 6.81 ns of 10 | none reported |
| P2 | 2 | 3,922 s | 94.14 MHz | 100.76 MHz | 136.35 MHz | 164.99 MHz | core_clk to ext_clk 6.25 ns of 10 | none reported |
| P3 | 3 | 2,252 s | 89.21 MHz | 75.68 MHz | 123.08 MHz | 161.32 MHz | core_clk to ext_clk 7.53 ns of 10 | none reported |
| P4 | 4 | 2,144 s | 89.58 MHz | 106.38 MHz | 147.99 MHz | 157.60 MHz | core_clk to ext_clk 7.61 ns of 10 | none reported |

No block RAM read limits any clock now. The receive FIFO and host write
FIFO paths of runs O1 to O4 are gone from the reports. core_clk reached
83.74 to 94.14 MHz (84.14 to 87.06 on O1 to O4). On three seeds the
arbiter's take loop over the window-unit heads limits it, 8.1 to 9.4 ns of
routing:

    clk-to-q  0.40  0.40 Source core.front.g_units[0].g_slot[4].unit.pop_TRELLIS_FF_Q.Q
       setup  0.00 11.94 Source core.front.g_arbiter[0].arbiter.b_slots_TRELLIS_FF_Q_31.DI
    Info: 2.56 ns logic, 9.39 ns routing

and on P3 the dispatcher's decide loop (8.48 ns of routing). Neither unit
was changed in this tree. sdram_clk met 133.33 MHz on P2 and P4 and missed on
P1 (the controller's timers, 6.13 ns of routing inside the controller) and
P3, where the domain reset from the sequencer crosses the die into the
controller's timer logic (7.01 ns of routing). The second one is fixed in
1fded77 by a kept reset copy for the controller and one for the mover.
ext_clk met on every seed but kept only 0.9 % on P3, where a query-stream
load inside one X-drop unit runs to a LUT next to its block RAM and back
(11.20 ns of routing on 2.02 ns of logic):

    routing  4.15 10.18 Net ...g_unit[8].unit.query_stream.load_current_LUT4_Z_D[1] (96,25) -> (52,74)
    routing  2.86 13.21 Net ...g_unit[8].unit.query_stream.load_current (52,74) -> (69,35)

The routed design was written on every seed although each run ended with
nextpnr's error on a missed clock, so the pictures and bitstreams were made.
The runs had no detailed timing report, so the pad report was not run on
them.

## 12 Release run of fc94ed1 (R1 to R4)

The release run (`runs/release_1_0.md`) placed and routed fc94ed1 on four
seeds side by side with the sign-off target, beside the long simulations.
fc94ed1 carries the dispatcher's never-stalling pipeline, the arbiter's credit
stream, the X-drop landing registers and the SDRAM reset copies. It packs to
67,321 logic cells (80 %), 200 of 208 EBR and 98 IOLOGIC.

| Run | Seed | Routing | core_clk | ext_clk | sdram_clk | bridge_clk | Largest crossing | Hold | Pads |
|---|---|---|---|---|---|---|---|---|---|
| R4 | 4 | 4,236 s | 91.73 MHz | 93.71 MHz | 148.19 MHz | 170.07 MHz | core_clk to ext_clk 8.18 ns of 10 | none reported | first write beat -2.84 ns |
| R1 | 1 | 6,533 s | 90.88 MHz | 93.73 MHz | 142.21 MHz | 180.86 MHz | core_clk to ext_clk 7.78 ns of 10 | none reported | read capture -1.42 ns, first write beat -3.78 ns |
| R2 | 2 | 6,475 s | 98.28 MHz | 100.11 MHz | 135.70 MHz | 174.64 MHz | core_clk to ext_clk 7.95 ns of 10 | none reported | first write beat -3.58 ns |
| R3 | 3 | still routing at 05:14 with 17,149 overused wires | | | | | | | |

The three loops that limited core_clk on P1 to P4 are gone from the reports:
neither the take loop over the window-unit heads nor the dispatcher's decide
loop appears. On R4 core_clk is limited inside the arbiter itself, from the
record register through nine LUT levels of the log-record take into the clock
enable of the record position, 8.35 ns of routing:

    clk-to-q  0.40  0.40 Source core.front.g_arbiter[0].arbiter.record_TRELLIS_FF_Q_13.Q
    routing   1.53  9.16 Net core.front.g_arbiter[0].arbiter.log_take (57,12) -> (68,33)
    routing   1.56 10.90 Net ...arbiter.record_position_TRELLIS_FF_Q_CE (68,33) -> (67,15)
    Info: 2.56 ns logic, 8.35 ns routing

R1 is limited by the same take (90.88 MHz). R2 reaches 98.28 MHz, 1.7 %
short, limited by a lane's loaded flag into the clock enable of its lane
FIFO's block RAM read port (8.26 ns of routing), which the registered FIFO
read of 572e64e added. sdram_clk met 133.33 MHz on R1, R2 and R4, on R4 with
11 % to spare, limited inside the
controller (cur_sel to its timers, 4.91 ns of routing). ext_clk kept 25 % on
R4; its worst path no longer runs through the X-drop streams.

On R1 the pad report failed the read capture as well: one DQ input is
routed 3.17 ns to its fabric capture register, which leaves -1.42 ns of
setup at 101.25 degrees, so the capture window depends on the placement.
On R4 the pad report (`flow/io_report.py`) passed the read capture: the pad-to-
register routing of the 32 DQ inputs is 0.64 to 1.45 ns, and the 101.25 degree
phase leaves 0.30 ns of setup and 1.17 ns of hold with the fast corner assumed
at 0.6 of the routed delay. It failed the first write beat. The SDRAM DQ drive
enable is one fabric register whose routed delay to the pads' T inputs is 1.74
to 4.40 ns, while the budget of the interface document (section 7.2) allows
0.67 ns, so the first beat of a write can reach the device's setup window
2.84 ns late. The bridge's DATA and BE enables reach their pads 7.78 ns after
the clock edge, inside the two idle cycles of a bus turn.

Routing took 71 minutes on R4 and 108 minutes on R1 and R2, and R3 was
still routing after 111 minutes, while the release's simulations shared the
machine for the first 90 minutes. The fill of 80 % is the cause: router1 needed
36 to 72 minutes at 71 % on O1 to O4 and P1 to P4.

This was the third whole-design attempt on core_clk that answered the
limiting paths read from the routed reports (63deac1's registered status
flags, the registered FIFO reads of P1 to P4, and the reworks of R1 to R4).
core_clk reached 84.14 to 87.06, 83.74 to 94.14 and 90.88 to 98.28 MHz
against 100 MHz. The best figure is 98.28 MHz on R2.

## 13 Runs on 28da6c2 (S1 to S4)

28da6c2 answered the paths of R1 to R4: the arbiter's log-record take reads
only registered flags, the lane FIFOs read their block RAM through a skid
register so that the lane's ready no longer reaches the read enable, and the
SDRAM DQ drive enable rises one cycle ahead of the first write beat. It
synthesizes to 49,718 LUT4, 3,245 CCU2C, 1,619 DPR16X4, 43,601 FF and 200 EBR
(65,922 cells before packing). The seeds ran inside a release run of
28da6c2 on a clean clone.

The first start fixed the 32 read capture registers to regions beside their
pads with a pre-place script. The static placer's strict legalisation of
77,106 cells made no progress for over 30 minutes and the run was stopped.
f6b4608 took the pre-place script out, and the seeds ran again without it.

| Run | Seed | core_clk | ext_clk | sdram_clk | bridge_clk | Hold | Read capture | First write beat |
|---|---|---|---|---|---|---|---|---|
| S3 | 3 | 87.57 MHz | 92.85 MHz | 128.16 MHz (missed) | 168.92 MHz | none reported | setup 0.00 ns, hold 1.33 ns | +0.90 ns |
| S4 | 4 | 97.92 MHz | 91.19 MHz | 139.10 MHz | not read | none reported | setup -0.47 ns (missed) | +0.90 ns |
| S1 | 1 | still routing 170 minutes after the seeds started, 35,775 overused wires | | | | | | |
| S2 | 2 | still routing 170 minutes after the seeds started, 14,109 overused wires | | | | | | |

Every crossing of S3 was within its bound. The figures above were read from
`route_report.txt` and `io_report.txt` while the run went on. The machine was
replaced before the reports and logs were committed, so their path excerpts
are not kept here, and S1 and S2 never finished.

What S3 and S4 showed:

- The early drive enable works. The first write beat passes with 0.90 ns on
  both seeds, where R1, R2 and R4 missed it by 2.84 to 3.78 ns.
- Without the pre-place script the read capture window again depends on
  the placement. S4 missed it by 0.47 ns and S3 held it with no setup to
  spare. 58f30a7 therefore fixes each capture register to a free slice next to
  its own pad instead of a region (`flow/preplace.py`, two bits to a slice).
  The script fails on a netlist without the 32 DQ capture registers.
- core_clk reached 87.57 and 97.92 MHz, no better than R1, R2 and R4.

A diagnostic run of router2 on fc94ed1's netlist, seed 3, with
`--timing-allow-fail` (not a sign-off run) had 20,852 overused wires after 10
iterations, about 14 minutes of routing. The count fell by about 1 % per
iteration, so router2 would not finish sooner than router1, and the run was
stopped.

A four-seed run of 58f30a7, with the capture registers fixed beside their
pads, was placing and routing when the machine was replaced. None of its
results was read.

## 14 Release run of 58f30a7 (T1 to T4)

`make release` ran on a clean clone of 58f30a7 from 12:01 on the development
machine (15 cores), every step side by side; the seeds ended between 12:51
and 13:05 (router1 2,123 to 2,845 s) and the summary was printed after. The
design packs to 67,583 TRELLIS_COMB of 83,640 (80 %). Synthesis: 22,100 LUT4
in the front end, 12,788 in the extension units, 7,241 in the dispatcher.

| Run | Seed | core_clk | ext_clk | sdram_clk | bridge_clk | Largest crossing | Hold | Pads |
|---|---|---|---|---|---|---|---|---|
| T1 | 1 | 93.41 MHz | 99.29 MHz | 141.80 MHz | 173.55 MHz | core_clk to ext_clk 9.80 ns of 10 | none reported | passed: capture setup 0.56 ns, hold 1.03 ns; first write beat +0.90 ns |
| T2 | 2 | 95.07 MHz | 103.75 MHz | 126.44 MHz (missed) | 179.66 MHz | core_clk to ext_clk 7.18 ns of 10 | none reported | passed: setup 0.68 ns, hold 1.03 ns; +0.90 ns |
| T3 | 3 | 96.01 MHz | 98.49 MHz | 134.16 MHz | 140.57 MHz | core_clk to ext_clk 7.45 ns of 10 | none reported | passed: setup 0.67 ns, hold 1.03 ns; +0.90 ns |
| T4 | 4 | 89.21 MHz | 107.92 MHz | 144.74 MHz | 166.83 MHz | core_clk to ext_clk 7.90 ns of 10 | none reported | passed: setup 0.67 ns, hold 1.03 ns; +0.90 ns |

The pad report passed on every seed for the first time: the capture
registers fixed beside their pads give 0.56 to 0.68 ns of setup and 1.03 ns
of hold at 101.25 degrees, and the early DQ drive enable leaves the first
write beat 0.90 ns. Every crossing was within its bound and the bitstream
packed on all four seeds (1.87 MB).

Limiting paths (route report excerpts):

    T1 core_clk: core.loader.set[2] -> way_first -> resume -> extract_first CE
       12 LUT levels, 2.56 ns logic, 8.15 ns routing
    T3 core_clk: core.loader.set_entry -> tag0 / way_first / resume CE
       2.38 ns logic, 8.04 ns routing
    T2, T4 core_clk: core.dispatch.faults -> 12 LUT levels -> core.host.read_part[5]
       T4: 2.99 ns routing from (67,62) to (48,87); 2.38 ns logic, 8.83 ns routing
    T2 sdram_clk: core.sdram.head[19] (34,79) -> (111,78) 3.91 ns -> frame_complete
       1.29 ns logic, 6.61 ns routing
    T1 core_clk -> ext_clk: host penalty/window -> derived X-drop constants, 9.80 ns

The arbiter's take and the lane FIFO read enable, which limited R1 to R4, no
longer appear. The new limits are the query loader's way rank, which the
sequencer's next state reads in one cone, and the dispatcher's fault flags
read by the host's register multiplexer.

3db59fd answered them (attempt U): the loader registers its rank and third
index in a RANK state, the host registers the fault flags and their OR, the
frame compare reads its own kept copy of the mark's count, and the ext domain
takes the search registers as they are before deriving the constants. The
loader alone, placed out of context, went from 113.61, 108.65 and 106.09 MHz
to 135.74, 141.56 and 151.29 MHz on seeds 1 to 3. The loader, host, SDRAM
and extension testbenches passed, but the top-level short set failed
pll_a_loss (ext_dense: the host discarded 4 card words outside frames),
which passes on 58f30a7. The cause was not traced, so a6075f3 takes the
change back, and U was not placed and routed as a whole. The cause, found
later in the test, and U's routed runs are in section 15.

## 15 Release run of e6e7738 (U1 to U4)

e6e7738 carries attempt U (section 14): the loader's way rank and third index
registered in a RANK state, the dispatcher's fault flags and their OR
registered in the host, the frame compare's own kept copy of the mark's
count, and the ext domain's copies of the search registers ahead of the
derived X-drop constants. The top-level failure that had taken U back lay in
the pll_a_loss test, which excused a frame cut by the PLL A unlock but not
that frame's words; the test was fixed in the same commit.

`make release` ran on a clean clone of e6e7738 from 18:13 on the development
machine (15 cores), every step side by side (`runs/release_1_0.md`). Seeds 2,
4 and 3 ended at 19:19, 19:34 and 19:38, and seed 1 at 20:33, after 7,165 s
of router1; the summary was printed then. The design packs to 67,615
TRELLIS_COMB of 83,640 (80 %).

| Run | Seed | Router1 | core_clk | ext_clk | sdram_clk | bridge_clk | Largest crossing against its bound | Hold | Pads |
|---|---|---|---|---|---|---|---|---|---|
| U1 | 1 | 7,165 s | 94.49 MHz | 93.25 MHz | 140.83 MHz | 168.18 MHz | sdram_clk to core_clk 4.22 ns of 7.50 | none reported | passed: capture setup 0.42 ns, hold 1.03 ns; first write beat +0.90 ns |
| U2 | 2 | 2,795 s | 94.64 MHz | 101.56 MHz | 126.63 MHz (missed) | 181.92 MHz | sdram_clk to core_clk 4.61 ns of 7.50 | none reported | passed: setup 0.36 ns, hold 1.03 ns; +0.90 ns |
| U3 | 3 | 3,956 s | 94.39 MHz | 99.61 MHz | 120.70 MHz (missed) | 184.74 MHz | sdram_clk to ext_clk 4.68 ns of 7.50 | none reported | passed: setup 0.66 ns, hold 1.03 ns; +0.90 ns |
| U4 | 4 | 3,591 s | 96.73 MHz | 90.05 MHz | 144.99 MHz | 170.97 MHz | ext_clk to sdram_clk 4.49 ns of 7.50 | none reported | missed: read capture setup -0.04 ns (sdram_dq_io[20] routed 1.79 ns), hold 1.03 ns; +0.90 ns |

The route and pad reports of the four seeds, as `flow/route_report.py` and
`flow/io_report.py` wrote them, and the release summary are kept in
`runs/reports/release_e6e7738/`.

Every crossing was within its bound and the bitstream packed on all four
seeds. The core_clk to ext_clk crossing that reached 9.80 ns of 10 on T1 now
takes 3.78 to 4.79 ns: the ext domain takes the search registers as they
are. The paths that U answered are gone from the reports: neither the
loader's way rank, the fault flags into the host's read multiplexer nor the
frame compare appears.

Limiting paths (route report excerpts):

    U2, U3, U4 core_clk: core.formatter.reported -> reported - sent (32 bits)
       -> compare with FRAME_MAX, 10 LUT and carry levels -> frame_records LSR
       U2: 3.22 ns logic, 7.34 ns routing; U3: 2.84, 7.75; U4: 3.16, 7.17
    U1 core_clk: core.loader.state (19,32) -> feed_valid -> replay_pending (36,51)
       -> replay_primed (39,81) -> host byte_cut (35,47) -> copy_fifo.wr_bin CE
       1.65 ns logic, 8.93 ns routing, three nets of 2.09 to 2.36 ns
    U1, U2 sdram_clk: core.lane_fifo[0] Gray-to-binary write level,
       8 LUT levels -> core.sdram.lane_fill
       U2: 2.02 ns logic, 5.88 ns routing (126.63 MHz); U1: 2.02, 5.09
    U3 sdram_clk: core.sdram.ctrl.cur_sel (114,80) -> bank_sel (124,87)
       -> cur_valid -> command -> timer_ok -> timer, 2.02 ns logic, 6.27 ns routing
    U4 ext_clk: g_unit[6] query_stream index -> equal0 (85,8) -> (32,42) 4.11 ns
       -> equal1 (31,41) -> (83,28) 3.23 ns, 1.65 ns logic, 9.45 ns routing

On three seeds core_clk now stops at one path inside the formatter, a
32-bit difference of the report and send points and its compare with the
largest frame, at 94.39 to 96.73 MHz. Its width can be cut to 14 bits,
because a frame starts only with the send point at or past the
acknowledgement point, and no more than RETAIN results are held; that change
was not made. On U1 a loader handshake through the host into the copy
FIFO's write enable crosses the die three times. sdram_clk missed on U2 and
U3, once in the lane FIFO's write level and once in the controller's
command timers; both met on U1 and U4 by 6 to 9 %. On U4 one DQ input took a
1.79 ns route to its capture register, fixed beside its pad, and the capture
window missed by 0.04 ns.

### Before and after

| Attempt | Commit | What changed | core_clk, seeds 1 to 4 (MHz) | sdram_clk missed on |
|---|---|---|---|---|
| O | 63deac1 | registered pass-status flags | 84.96, 84.14, 87.06, 84.65 | O1, O2 |
| P | 9f4a1bb's tree | block RAM output registers on the FIFO reads, reset copies | 83.74, 94.14, 89.21, 89.58 | P1, P3 |
| R | fc94ed1 | dispatcher pipeline, arbiter credit stream, X-drop landing registers | 90.88, 98.28, not finished, 91.73 | none |
| S | 28da6c2 | registered arbiter take, lane FIFO skid read, early DQ enable | not finished, not finished, 87.57, 97.92 | S3 |
| T | 58f30a7 | split take loop, capture registers fixed beside their pads | 93.41, 95.07, 96.01, 89.21 | T2 |
| U | e6e7738 | registered loader rank, fault flags, frame-compare count and search copies | 94.49, 94.64, 94.39, 96.73 | U2, U3 |

Each attempt answered the paths that limited the one before, and each moved
the limit to another path of about the same length: 8 to 9 ns of routing on
2 to 3 ns of logic, at 80 % fill after R. The spread across seeds narrowed
from 84 to 98 MHz (R) to 94.4 to 96.7 MHz (U), but no seed has met 100 MHz.
The best figure stays 98.28 MHz (R2); the best of the present RTL is 96.73
MHz (U4). Six whole-design attempts have missed, so the target stays in the
known issues with these figures.

## 16 Release summary against recorded figures

Before 8ce15db the release summary accepted a listed step whatever its
figures, so a new kind of miss or a worse figure inside a listed step
passed (README known issue 9). `flow/release_known.txt` now lists, for each
listed step, every kind of miss with the worst figure accepted, and each
timing miss names the whole-design attempts behind it (the attempt letters
of the tables in this record). `flow/release_summary.py` fails on a new kind
of miss, a worse figure, a failing step without its figures, or a listed
timing miss that names fewer than three attempts.

`python3 flow/release_summary.py --self-test` on 2768192 (run by `make ci`),
excerpt:

    recorded misses              status 0  as expected
    lower core_clk               status 1  as expected
        worse figure: fmax core_clk 94.1 against 94.39 accepted
    worse read capture           status 1  as expected
        worse figure: pads read_capture -0.1 against -0.04 accepted
    lower rate                   status 1  as expected
        worse figure: rate 1.899 against 1.9002 accepted
    more freeze cycles           status 1  as expected
        worse figure: freeze 3600000 against 3523932 accepted
    new check in a long run      status 1  as expected
        new kind of miss: # pairs missing against the model
    timing miss on two attempts  status 1  as expected
        fmax core_clk stands on 2 attempts (O P), 3 are needed
    release_summary self-test: passed

The summary was also run on the four grade-8 route and pad reports of
e6e7738 (`runs/reports/release_e6e7738/`), copied into a release folder
with every other step at status 0 and no grade-7 reports:

    seeds-grade8     MISSED         seed 1: fmax core_clk 94.49
                                    seed 2: fmax core_clk 94.64; fmax sdram_clk 126.63
                                    seed 3: fmax core_clk 94.39; fmax sdram_clk 120.7
                                    seed 4: fmax core_clk 96.73; pads read_capture -0.04
                                    fmax sdram_clk stands on 2 attempts (P R), 3 are needed
                                    pads read_capture stands on 2 attempts (S T), 3 are needed
    seeds-grade7     MISSED         seed 1: no route report; netlist missing or not that of grade 8 seed 1

core_clk stands on the six attempts O to U. The sdram_clk miss names only
P (the host write FIFO read that limited O) and R (the reset copies that
answered P3), because no other attempt changed an sdram_clk path, and the
read capture miss names S (region constraints, which the placer could not
legalise) and T (registers fixed beside their pads). Neither has the three
attempts that a missed target needs, so the release summary of e6e7738's
figures now fails on grade 8 as well as on the missing grade-7 reports.
After W4 (section 18) the read capture miss names S, T and W, and the
sdram_clk miss alone stands on too few attempts.

## 17 First grade-7 run of the present structure (V1)

V1 is the grade-7 baseline of the grade-8 structure: main's RTL at 92dd43a
(that of e6e7738), placed and routed on grade 7 with `make pnr SPEED=7
SEED=1 PNR_FLAGS=` and two placement threads, from 05:40 on the
development machine while other runs shared it. Synthesis took 13 minutes
and placement 25 minutes (SA refinement 998 s), and router1 started at
about 06:18. The flow of 92dd43a has no capture pre-route, so the capture
nets were routed freely. The packed design is that of U1 to U4: 67,615
TRELLIS_COMB (80 %), 43,560 TRELLIS_FF, 200 of 208 DP16KD. The placer
estimated core_clk at 69.09 MHz, ext_clk 66.42, sdram_clk 108.05 and
bridge_clk 154.66 MHz.

After 9,512 s of router1, 17,983 arcs were still to be routed, and the
count had fallen by about 4,700 in the last 30 minutes. The run was stopped
at 08:58 to free the machine, so no routed grade-7 figure exists, and
`flow/release_known.txt` lists no grade-7 miss. The grade-7 routing of the
present structure at 80 % fill took more than 2.6 hours of router1 on one
seed, against 0.8 to 2.0 hours for U1 to U4 on grade 8.

## 18 Pre-routed capture nets on grade 8, seed 4 (W4)

W4 places and routes the netlist of V1 on grade 8 with seed 4, the seed on
which U4 missed the read capture, with the capture nets routed first and
locked (`flow/capture_route.py`, the flow of 25c9aa1: `make pnr SPEED=8 SEED=4
PNR_THREADS=1`, started at 05:53 beside V1). The static placer with one
thread does not reproduce U4's placement, which ran on four. The pre-route
placed all 32 capture nets in 0.404 to 0.784 ns, the pattern of the test
design (`runs/io_timing.md` section 7). The placer estimated core_clk at
79.11 MHz, ext_clk 69.61, sdram_clk 111.84 and bridge_clk 164.93 MHz.

W4 routed after 8,718 s of router1 and ended at 08:48 with nextpnr's error
on the missed core_clk; the route report, the pad report and the bitstream
were made. From the route report and the pad report (`io_report.py 8 ...
11 1.20`, the committed phase and bound):

    core_clk          97.55     100.00 missed
    ext_clk           91.43      75.00    met
    sdram_clk        141.96     133.33    met
    bridge_clk       174.73     100.00    met
    sdram_capture_clk  sdram_clk               1.33      4.60    met
    hold violations reported: 0
    routing 0.40 to 0.78 ns (fast 0.24); data valid at the registers 30.84 to 33.67 ns
    phase 123.75 deg (2.58 ns): setup 1.44 ns, hold 0.56 ns; capture to sdram_clk bound 4.62 ns
    first write beat: ... setup margin 0.90 ns
    io_report: every pad register in its I/O cell as expected, every margin positive

Every crossing was within its bound. The capture routes after the router are
those of the pre-route, 0.40 to 0.78 ns, so the router kept the locked nets,
and R fell from U4's 1.79 ns to 0.78 ns. At the old phase the same routes
give 0.97 ns of setup and 1.03 ns of hold. core_clk stops at the
formatter's difference of its report and send points into frame_records,
the path of U2 to U4 (0.40 ns clock to output, 10.25 ns to the LSR input).

| Attempt | Commit | What changed | Read capture, seed 4 |
|---|---|---|---|
| W | 25c9aa1 | capture nets pre-routed on their least-delay paths and locked, bound 1.20 ns | R 0.78 ns; setup 1.44 ns, hold 0.56 ns at 123.75 degrees |

## 19 First whole-design attempt on the grade-7 structure (X)

Attempt X places the RTL of main at 92dd43a with the first registered paths
of the structure for grade 7 (the 14-bit formatter compare, the registered
lane FIFO level, the SDRAM command decisions registered a cycle ahead, the
loader store port registered at both ends, up to 40c110b) and the host and
reset fixes (up to c719ac5). The tree was merged at 0ad7009 in an
integration folder, synthesized once and placed on both grades with seed 1,
`make pnr SPEED=7 SEED=1` and `make pnr SPEED=8 SEED=1` side by side, the
flow of 92dd43a with four placement threads, from 07:20 while other work
loaded the machine. Grade 7 routed in about 85 minutes and grade 8 in about
1 hour 50 minutes. Both packed to 67,622 TRELLIS_COMB (80 %) and 200 of 208
DP16KD. The flow had neither the capture pre-route nor the new phase.

From the two route reports:

    clock          grade 7    grade 8     target
    core_clk         77.76      91.97     100.00  missed on both
    sdram_clk       122.29     143.02     133.33  missed on grade 7
    ext_clk          87.56      96.60      75.00  met
    bridge_clk      142.33     167.53     100.00  met
    largest crossing against its bound: core_clk to ext_clk 7.84 ns of 10
    (grade 7), osc_clk to sdram_clk 6.43 ns of 7.50 (grade 8)
    hold violations reported: 0 on both

core_clk stops on both grades at the formatter's frame decision: the sent
count (grade 8) or the acknowledgement point (grade 7) through the 14-bit
compare, the load decision, the abort and frame guards and a cursor enable,
10.87 ns on grade 8 (22 cells, 7 of them carry) and 12.86 ns on grade 7. The
compare is now short, but the decisions behind it were still one cycle of
logic. sdram_clk on grade 7 stops at the controller's open-row compare
(`bank_row` into `cur_phase`, 8.18 ns in eight LUT levels). ext_clk on
grade 7 stops at the X-drop unit's drop loop into `best_end` (11.42 ns,
met).

The read capture was routed freely at the old phase. On grade 7 it fails
the pad report: the routes span 0.46 to 1.74 ns and the setup margin at
101.25 degrees is -0.44 ns, the case of design review finding G7-4. Read
again with the flow of 25c9aa1 at 123.75 degrees and the 1.20 ns route
bound (`python3 flow/io_report.py 7 ... 11 1.20`), the setup margin is
0.03 ns and six capture routes lie above the bound, so the run would fail
there too. On grade 8 the routes span 0.40 to 1.38 ns, with 0.37 ns of
setup at 101.25 degrees, 0.84 ns at 123.75 degrees and three routes above
the bound.

| Attempt | Commit | What changed | core_clk, grade 7 / 8 | sdram_clk, grade 7 / 8 |
|---|---|---|---|---|
| X | 0ad7009 | 14-bit formatter compare, registered lane FIFO level, SDRAM decisions a cycle ahead, loader store port registered | 77.76 / 91.97 MHz | 122.29 / 143.02 MHz |

Each limiting path has a change in the next attempt (Y, section 20): the
formatter's frame decisions read registered values and the cursor serves
as the send point between frames (d2d2f32), the SDRAM controller sorts its
return beats in a register and compares the request row at its take
(77a32e3), the X-drop unit loads its best ends a cycle after the move
(6fb4cbd), and the capture nets are pre-routed and bounded at the new
phase (25c9aa1, 7b5beea). Seeds 2 to 4 of X were not run.

## 20 Second attempt on the grade-7 structure (Y)

Attempt Y places the merged tree: exact-run suppression in the RTL with the
shared-limits refusal, the registered formatter frame decisions (d2d2f32),
the SDRAM controller's sorted return beats and row compare at the take
(77a32e3), the X-drop unit's registered best ends and parallel stop compares
(5360198 to da47b11), the probe ports, the first-cycle and host fixes, and
the flow of 25c9aa1 to e41c02a with the capture nets pre-routed and locked.
The four grade-8 seeds ran as the seeds step of the release run of 677be20
(read capture at 123.75 degrees, bound 1.20 ns), and the four grade-7 seeds
on a clean clone of 54aa249 (101.25 degrees, bound 1.00 ns), one placement
thread each, while the release's simulations shared the machine. The two
netlists differ only in PLL B's phase. Synthesis gave 51,012 LUT4, 3,213
CCU2C, 1,835 DPR16X4, 45,304 FF and 201 of 208 DP16KD, and packing 70,060
TRELLIS_COMB, 83 % of the device, against 67,622 (80 %) for X.

Every seed placed, and the pre-route placed all 32 capture nets within its
bound on each, since the script stops the run otherwise. The placer's
estimates were far below those of X:

| Seed | core_clk, grade 8 | core_clk, grade 7 | sdram_clk, grade 8 | sdram_clk, grade 7 |
|---|---|---|---|---|
| 1 | 77.92 | 65.24 | 97.33 | 76.02 |
| 2 | 66.26 | 64.85 | 137.76 | 123.24 |
| 3 | 68.37 | 61.80 | 100.99 | 91.29 |
| 4 | 72.69 | 62.84 | 101.25 | 87.33 |

No seed routed. router1 ran for 1.3 to 2.1 hours on each, and its count of
overused wires had nearly stopped falling, as these last lines of the logs show
(iterations, arcs, overused wires, seconds of routing):

    grade8_seed1  913000 |   313426     596416 |     45933|       6.02    7575.56
    grade8_seed2  415000 |   103429     310013 |    125213|     440.35    7238.91
    grade8_seed3  790000 |   270444     516397 |     50793|       7.38    7233.46
    grade8_seed4  939000 |   332245     603589 |     22845|      38.30    7388.51
    grade7_seed1  653000 |   198744     451906 |     86972|       8.24    5195.14
    grade7_seed2  403000 |   106189     295760 |    144305|     497.53    4827.30
    grade7_seed3  709000 |   229024     476826 |     63853|       8.80    5095.58
    grade7_seed4  711000 |   230500     477506 |     69611|      22.08    5190.40

The seeds were stopped then, so attempt Y gives no routed figure, no route
or pad report and no bitstream, and the release summary has nothing to
judge for it. At 83 % fill router1 does not converge in the time that X took
at 80 %, and seed 2 on both grades slowed to several minutes per thousand
arcs. The limit of Y is therefore the fill, which S-9 of the design review
had left without a budget: about 2,400 logic cells were added between X and
Y (suppression in the front end, queue, loader and dispatcher, the X-drop
unit's registers, the probe port's mapping, the registered paths). The
next attempt must take cells out before it answers any timing path: the
wait ring and in-flight logic sized to the suppressed load, the probe
port kept out of the mapped design, and the 70 % fill of the plan.

| Attempt | Commit | What changed | core_clk, grade 7 / 8 | sdram_clk, grade 7 / 8 |
|---|---|---|---|---|
| Y | 677be20, 54aa249 | registered formatter frame decisions, SDRAM beat sort and row compare, X-drop best ends a cycle late, capture pre-route, exact-run suppression | not routed (83 % fill) | not routed |

## 21 Third attempt on the grade-7 structure (Z)

Attempt Z answers the fill that stopped Y. Its RTL is that of ceef910, whose
only change against 8b5d688 is the dispatcher's wait ring at 16 seeds a lane
instead of 32, which
the suppressed load allows (`runs/area_dispatch.md` section 9). Synthesis gave
65,953 LUT equivalents (68,448 for Y) and packing 67,293 TRELLIS_COMB, 80 % of
the device (70,060 and 83 % for Y), with 201 DP16KD. Both grades placed the one
netlist on seeds 1 and 2 with `make pnr SPEED=G SEED=S PNR_THREADS=2`, the
word-table block RAMs left to the placer, from 13:07 while up to 60 other
jobs loaded the machine.

| Seed | Grade | Placer estimate, core_clk | Routed | core_clk | sdram_clk | ext_clk | bridge_clk |
|---|---|---|---|---|---|---|---|
| 2 | 8 | 77.21 | 1 h 51 min | 99.55 | 163.13 | 95.19 | 181.09 |
| 2 | 7 | 63.69 | 1 h 47 min | 86.93 | 130.58 | 84.70 | 156.57 |
| 1 | 8 | 75.73 | stopped | | | | |
| 1 | 7 | 60.99 | stopped | | | | |

Seeds 1 were stopped after 1 h 53 min (grade 8) and 1 h 56 min (grade 7) of
routing with 61,687 and 84,083 overused wires, falling by about a thousand every ten
thousand arcs, to free the machine for the next attempt. On both seeds 2 every
crossing lies within its bound, no hold violation is reported, and the pad
report passes: the capture routes span 0.46 to 0.90 ns against the 1.00 ns
bound, with 0.41 ns of setup and 1.27 ns of hold on grade 7 and 0.97 ns and
1.03 ns on grade 8 at 101.25 degrees.

The routed reports were read with `flow/path_survey.py`, new in this attempt,
which lists every register group that misses its own clock from the report's
detailed net timings and checks the latest arrival of each missed clock
against nextpnr's own figure. Read back on attempt X it names 112 groups and
564 endpoints on grade 7 (host 202, formatter 186, dispatcher 85, front end
41, SDRAM unit 25, loader 8) and 7 groups on grade 8. On Z:

    grade 8, seed 2: 1 failing group, 1 endpoint
    core_clk   1  -0.05  core.host.read_part[*].DI            from core.host.fault_any
    grade 7, seed 2: 25 failing groups, 184 endpoints
    core_clk   1  -1.50  core.host.held.DI
    core_clk  16  -1.40  core.host.read_part[*].DI            from core.host.length_fits
    core_clk   3  -1.05  core.front.g_arbiter[*].arbiter.out_count.DI
    core_clk  34  -0.93  core.lane_fifo[*].words.rd_data.DI   from core.front.g_lane[1].lane.loaded
    core_clk   1  -0.79  core.loader.rank_q.DI
    core_clk  32  -0.74  core.formatter.current.CE            from core.formatter.state
    core_clk   9  -0.70  core.receive_fifo.rd_bin.CE          from core.receive_fifo.load
    core_clk  14  -0.30  core.lane_fifo[*].words.g_skid.skid_word.CE
    core_clk   2  -0.27  core.front.g_table[*].word_table.hit_qpos.DI
    sdram_clk  1  -0.16  core.lane_fifo[*].words.wr_level.DI
    failing endpoints by unit: lane FIFOs 77, formatter 39, front end 22,
    host 21, receive FIFO 20, loader 5

Grade 8 misses on one register group by 0.05 ns, the host's register-read
decode, and the formatter, arbiter and SDRAM paths of X no longer appear.
On grade 7 the failing endpoints fell from 564 to 184, and sdram_clk misses
only on the lane FIFO's write level. The next attempt answers the host and
loader groups (registered read decode, receive stage, registered formatter
counts), the table compare (row registered before the compare), the
arbiter's pair and queue paths and the lane freeze (register trees).

| Attempt | Commit | What changed | core_clk, grade 7 / 8 | sdram_clk, grade 7 / 8 |
|---|---|---|---|---|
| Z | ceef910 | fill 83 % to 80 % | 86.93 / 99.55 MHz (seed 2) | 130.58 / 163.13 MHz |

## 22 Fourth attempt on the grade-7 structure (Z2)

Attempt Z2 answers the groups that the path survey named on Z. Its RTL is
that of 9972e48: the dispatcher's wait ring and feed queue at 16, the X-drop
look-ahead ramp, the freeze and start trees with the table rows registered
before the tag compare (hit at a + 9, marks 18 and 16), the arbiter's pair,
queue-word and bank paths from registers, and the host's receive stage,
registered read decode, field checks and formatter counts with the loader's
registered compares. Synthesis gave 50,220 LUT4, 2,797 CCU2C, 1,835 DPR16X4,
49,807 FF and 201 DP16KD, and packing 68,172 TRELLIS_COMB (81 %). The four
seeds of each grade ran side by side from 15:30 with `make pnr SPEED=G
SEED=S PNR_THREADS=1`, the word-table block RAMs left to the placer. Two
runs with the tables fixed (`PREPLACE_TABLES=1`, seed 2 on each grade) were
stopped during placement to free the machine, so the pre-place gives no
routed figure.

| Seed | Grade | Placer estimate, core_clk | Routing | core_clk | sdram_clk | ext_clk | bridge_clk |
|---|---|---|---|---|---|---|---|
| 3 | 8 | 67.24 | 1 h 17 min | 86.45 | 162.10 | 95.47 | 161.79 |
| 4 | 7 | 62.84 | 1 h 41 min | 90.87 | 133.17 | 87.18 | 144.59 |
| 4 | 8 | 83.62 | 1 h 46 min | 106.07 | 161.94 | 96.67 | 160.62 |
| 1 | 8 | 75.13 | 2 h 10 min | 100.72 | 156.67 | 100.68 | 162.63 |
| 3 | 7 | 63.98 | 1 h 58 min | 84.34 | 129.57 | 91.89 | 139.18 |
| 1, 2 | 7 | 71.84, 62.66 | still routing at 18:17 (41,652 and 23,139 overused wires) | | | | |
| 2 | 8 | 62.29 | still routing at 18:17 (99,203 overused wires) | | | | |

Grade 8, seed 4 meets every clock: core_clk 106.07 MHz, sdram_clk 161.94,
ext_clk 96.67 and bridge_clk 160.62, and `make pnr SPEED=8 SEED=4` ended
without error, with the path survey finding no failing endpoint and the
bitstream written. It is the first whole-design image of either structure
that meets every clock. Seed 1 then met every clock too (core_clk 100.72 MHz,
sdram_clk 156.67, ext_clk 100.68, bridge_clk 162.63, no failing endpoint),
so grade 8 meets on two of four seeds; seed 3 missed and seed 2 was still
routing when the session ended. On the five routed seeds every crossing lies within
its bound, no hold violation is reported, and the pad report passes (capture
routes 0.40 to 0.90 ns, setup 0.97 ns on grade 8 and 0.41 ns on grade 7 at
101.25 degrees).

    grade 8, seed 3: 6 failing groups, 40 endpoints
    core_clk   3  -1.57  core.loader.select.CE
    core_clk  11  -0.57  core.loader.count.LSR              from core.loader.at_last_word
    core_clk   5  -0.40  core.loader.state.CE               from core.loader.next_write
    core_clk  14  -0.33  core.formatter.current.CE          from core.formatter.settle
    core_clk   6  -0.11  core.loader.count.CE
    core_clk   1  -0.05  core.front.g_units[*].g_slot[*].unit.rel.CE
    grade 7, seed 4: 19 failing groups, 37 endpoints
    core_clk   2  -1.01  core.host.ack_beyond ...
    core_clk   6  -0.70  core.front.g_arbiter[*].arbiter.bank_data.DI
    core_clk  10  -0.46  core.front.busy ... (the pass-end position compare)
    core_clk   6  -0.30  core.front.g_arbiter[*].arbiter.b_slots.DI
    core_clk   1  -0.26  core.dispatch.found_inside_table.DI
    core_clk   2  -0.08  core.dispatch.table_write.DI
    core_clk   4  -0.06  core.loader.load_latched.CE        from core.host.slot_sent
    sdram_clk  missed by 0.16 MHz on an endpoint that the report's net list
               leaves out, so the survey fails on that clock as it must

Grade 7 seed 4 is the best of the structure so far, 90.87 MHz against
86.93 on Z and 77.76 on X, and its failing endpoints fell from 184 to 37.
Grade 7 seed 3 reached 84.34 MHz with 282 failing endpoints in 24 groups
(its survey is in `runs/reports/attempt_z2`). The seeds still routing were
ended with the session and give no figure.
sdram_clk on grade 7 is 0.12 % short. On grade 8 seed 4 meets every clock
and seed 3 misses core_clk at 86.45 MHz, limited by the loader's slot-register clear
(the first CLEAR cycle writes the registers of all 32 slots, the weakness
the loader record names) and its word counter. The ext_clk and bridge_clk
margins stay wide. The failing groups are now few and local: the loader's
clear and counter, the host's acknowledgement compare, the arbiter's bank
word and take registers, the front end's pass-end compare and the
formatter's settle. The formatter's retention write and the lane FIFO read
named on Z no longer fail.

The RTL of main has moved on since 9972e48 (the dispatcher's commit pointer
plus one, merge and resolve decoded a cycle ahead, the formatter's retention
written from registers, and the lane's next-word register, 57e65e8 to
7faf4ea), which no routed run contains.

| Attempt | Commit | What changed | core_clk, grade 7 / 8 | sdram_clk, grade 7 / 8 |
|---|---|---|---|---|
| X | 0ad7009 | 14-bit formatter compare, registered lane FIFO level, SDRAM decisions a cycle ahead, loader store port registered | 77.76 / 91.97 MHz | 122.29 / 143.02 MHz |
| Y | 677be20, 54aa249 | registered formatter frame decisions, SDRAM beat sort and row compare, X-drop best ends, capture pre-route, exact-run suppression | not routed (83 % fill) | not routed |
| Z | ceef910 | wait ring at 16, fill 83 % to 80 % | 86.93 / 99.55 MHz | 130.58 / 163.13 MHz |
| Z2 | 9972e48 | freeze and start trees, registered tag compare, arbiter, host and loader paths, X-drop look-ahead ramp | 90.87 / 106.07 MHz (grade 8 seeds 4 and 1 met, seed 3 86.45) | 133.17 / 161.94 MHz |

## 23 Fifth attempt on the grade-7 structure (Z3)

Attempt Z3 routes the RTL of c7a3dd2, which adds to Z2 the dispatcher's
commit pointer plus one, merge and resolve decoded a cycle ahead, the
formatter's retention write from registers and the lane's next-word register.
Synthesis gave 50,527 LUT4 and 201 DP16KD, and packing 68,483 TRELLIS_COMB
(81 %). Seeds 1 and 2 of each grade ran from 19:05 with `make pnr SPEED=G
SEED=S PNR_THREADS=1` on a machine shared with four unit-timing tasks and,
from 20:14, the release run of section 24. Seeds 2 were stopped at 20:00,
while routing, to free the machine for that release run, and give no figure.

| Seed | Grade | Placer estimate, core_clk | Routing | core_clk | sdram_clk | ext_clk | bridge_clk |
|---|---|---|---|---|---|---|---|
| 1 | 7 | 77.30 | 1 h 8 min | 97.44 | 128.45 | 88.64 | 145.96 |
| 1 | 8 | 85.39 | 2 h 26 min | 108.45 | 139.06 | 96.34 | 158.60 |
| 2 | 7 | 67.58 | stopped while routing | | | | |
| 2 | 8 | 79.30 | stopped while routing | | | | |

Grade 8 seed 1 meets every clock with no failing endpoint, the highest
core_clk of any whole-design run so far. Every crossing lies within its
bound on both seeds, no hold violation is reported, and the pad report
passes (capture setup 0.41 ns on grade 7 and 0.97 ns on grade 8 at 101.25
degrees). Grade 7 seed 1 reaches 97.44 MHz, the best grade-7 figure so far,
with six failing endpoints:

    grade 7, seed 1: 4 failing groups, 6 endpoints
    core_clk   2  -0.26  core.dispatch.write_lane.DI
    core_clk   1  -0.17  core.front.g_arbiter[*].arbiter.pair_fields.DI
    core_clk   2  -0.10  core.front.g_arbiter[*].arbiter.bank_data.DI
    core_clk   1  -0.01  core.front.g_arbiter[*].arbiter.b_slots.DI

The worst core_clk path is the HSP handshake. The formatter's abort and
clear decode reaches its retention-full flag, which crosses to the
dispatcher's `hsp_full` term and its state, merge-lane and write-lane logic
(2.54 ns of logic, 7.72 ns of routing). On both grades sdram_clk is limited
by the power-on reset of the SDRAM domain, one synchronizer output in the
clock block at the left edge that drives the SDRAM unit's reset logic at
the right edge:

    Source clocks.sdram_por_TRELLIS_FF_Q.Q
    routing  5.52  5.98 Net sdram_por (18,92) -> (119,81)
    Sink core.sdram.frame_words_TRELLIS_FF_Q_21.LSR
    1.23 ns logic, 6.55 ns routing          grade 7, seed 1, 128.45 MHz

The release run of section 24 routes 83993d8, which already answers the
arbiter's bank word and the FIFO flags but not the reset. The SDRAM
domain's local reset copies and the dispatcher's write-lane flag came after
it (ec67ac6, `runs/ooc_sdram.md` and `runs/ooc_dispatch.md`) and no routed
run contains them. The reports are in `runs/reports/attempt_z3`.

| Attempt | Commit | What changed | core_clk, grade 7 / 8 | sdram_clk, grade 7 / 8 |
|---|---|---|---|---|
| Z2 | 9972e48 | freeze and start trees, registered tag compare, arbiter, host and loader paths, X-drop look-ahead ramp | 90.87 / 106.07 MHz | 133.17 / 161.94 MHz |
| Z3 | c7a3dd2 | commit pointer plus one, merge and resolve a cycle ahead, retention write from registers, lane next-word register | 97.44 / 108.45 MHz (seed 1 of each) | 128.45 / 139.06 MHz |

## 24 Release runs of 64e8acb and e401329

Both release runs place and route one netlist on four seeds of each grade
(`runs/release_1_0.md`). The run of 64e8acb (RTL of 83993d8, Z3 with the path
fixes of Z2's groups) decided its table write a cycle ahead of the HSP
handshake, which put the formatter's clear decode and the dispatcher's state
decode into one cycle across the die, and six of its seeds routed before the
session ended. The run of e401329 adds the SDRAM domain's local reset copies,
the dispatcher's write-lane flag from registers, the registered HSP
handshake, the registered lane room count and the frozen-pass hold of the
lanes. Every seed of it routed, packed and passed its path survey, and no
HSP handshake endpoint fails on any seed.

| Attempt | Commit | What changed | core_clk, grade 7 / 8 | sdram_clk, grade 7 / 8 |
|---|---|---|---|---|
| Z4 | 64e8acb (RTL of 83993d8) | loader, host, arbiter, formatter and FIFO flag paths of Z2's groups, write decided ahead | 90.23 / 99.97 MHz (best of three seeds each) | 141.44 / 155.18 MHz (best of three) |
| Z5 | e401329 | SDRAM local resets, registered write-lane flag, HSP handshake and lane room count, frozen-pass hold | 96.81 / 108.03 MHz (best of four seeds each; grade 8 seeds 2 to 4 meet every clock, seed 1 96.28) | 129.53 / 142.57 MHz (grade 7 worst 113.31) |

Grade 8 now meets every clock on three of four seeds of one netlist, and the
committed seed misses core_clk by 0.39 ns on one host endpoint. Grade 7
reaches 90.50 to 96.81 MHz on core_clk and 113.31 to 129.53 MHz on
sdram_clk, limited by the host's ARG and byte paths, the window units'
release enables, the arbiter's take loop and the lane FIFO's write level,
an 11-bit subtraction that the flow maps to a ten-LUT ripple. Seed 3 of
grade 7 also crosses from ext_clk to sdram_clk in 8.18 ns on the ext-domain
reset's assertion into the fetch data FIFO, against the 7.50 ns bound. The
reports are in `runs/reports/release_64e8acb` and
`runs/reports/release_e401329`.
