<!-- ======================================================================== -->
<!-- io_timing.md    Pad registers and routed I/O delays, grades 8 and 7   -->
<!-- ======================================================================== -->
# Pad registers and routed I/O delays, grades 8 and 7

## 1 Pad registers the packer takes

Three groups of pad registers were in fabric: the SDRAM read capture on
sdram_capture_clk, and the drive enables of the SDRAM DQ bus and of the
bridge DATA and BE buses. The DQ output registers were already in their I/O
cells (`syn_useioff`, 98 IOLOGIC in every packed run). Each register
arrangement below was tried on a test design of two SDRAM DQ pins (J24, H25)
with PLL B's two outputs (its sdram_clk net is named `fb`), synthesized with
`synth_ecp5 -nowidelut` and placed and routed with `nextpnr-ecp5 --85k --package CABGA554 --speed 8 --placer
static --seed 1`.

| Input register | Output register | Enable register | Buffer | Packer result |
|---|---|---|---|---|
| fabric, capture clock | I/O cell, sdram_clk | fabric | inferred | packed (the present design) |
| I/O cell, capture clock | fabric | fabric | inferred | packed |
| fabric, capture clock | I/O cell, sdram_clk | `syn_useioff`, sdram_clk | inferred | `Failed to pack flipflop 'pad[0].ts_reg.q_TRELLIS_FF_Q' with 'syn_useioff' set into IOLOGIC` |
| I/O cell, capture clock | I/O cell, sdram_clk (OFS1P3DX) | fabric | BB | `IOLOGIC 'pad[1].buffer$IOL' has conflicting clocks 'capture_clk' and 'fb'` |
| I/O cell, sdram_clk (IFS1P3DX) | I/O cell (OFS1P3DX) | I/O cell (OFS1P3BX) | BB | packed, all three in the I/O cell |
| fabric, capture clock | I/O cell (OFS1P3DX) | I/O cell (OFS1P3BX) | BB | packed |

The packer puts a register into the tristate path only when the register
drives the T input of an explicit I/O buffer. For an inferred tristate
(`$_TBUF_`) it adds an inverter LUT between the enable and T, so no register
ever sits on T, whatever its polarity or attributes. The register merging of
the old design made this worse: the 32 DQ enables became one register, an
inverting LUT from synthesis and then the packer's inverter at each pad.

The rows with an explicit buffer (BB) declared the cells to `read_slang` in a
file of the test design. The explicit cells cannot be used as the flow
stands. The synthesis and lint
commands read the ECP5 black-box library, which declares neither BB nor the
IFS1P3 and OFS1P3 cells, so `read_slang` and Verilator reject an instance of
them. Declaring them in the project's cell file would let the DQ enable and
the bridge enables move into their I/O cells (the last row above). The read
capture cannot join them while it has its own clock. Sampling on the falling
edge of sdram_clk behind an input delay cell (DELAYG) would put all three DQ
registers in one I/O cell, at the cost of an assumed delay-cell figure. It was
not tried.

## 2 Change

`alzette_top` now holds the drive enables active high (`sdram_dq_drive_q`,
`bridge_drive_q`), so synthesis adds no inverter and the packer's inverter is
the only LUT between the enable register and each T input. The read capture
stays in fabric on sdram_capture_clk. No constraint or attribute changed.

## 3 Whole-design run

The whole design was synthesized and placed and routed on grade 8, seed 1,
from an export of commit be355d1 with the change of section 2 in
`rtl/top/alzette_top.sv`:

    make synth BUILD=<build>
    nextpnr-ecp5 --85k --package CABGA554 --speed 8 --lpf constr/alzette.lpf \
      --json <build>/synth/alzette.json --seed 1 --placer static --router router1 \
      --threads 2 --timing-allow-fail --textcfg <build>/pnr/alzette.config \
      --report <build>/pnr/report.json --detailed-timing-report \
      --write <build>/pnr/routed.json --log <build>/pnr/nextpnr.log

These are the arguments of `make pnr` at be355d1 with two threads in place of
four and the detailed timing report added, which lists the arrival at every
timing endpoint, pad inputs and pad T and I pins among them. Synthesis took
11 min 22 s. The packer took the 98 pad registers as before and put
sdram_capture_clk on a global network:

    Info: 	             IOLOGIC:      98/    224    43%
    Info: 	          TRELLIS_FF:   38454/  83640    45%
    Info: 	        TRELLIS_COMB:   60416/  83640    72%
    Info:     promoting clock net sdram_capture_clk to global network

Placement ended after about 20 minutes. Routing ran slowly while other
place-and-route runs shared the machine: 46,636 of 283,719 arcs were left after
5,121 s of routing, and the run had not finished when this record was
written, so no routed delay of this image is given below.

## 4 Routed pad delays

Nothing was measured on the whole design. The test design of section 1
(placed alone, so its fabric registers sit 50 to 60 tiles from their pads)
showed what each path consists of, with nextpnr's grade-8 figures:

| Path | Clock to output | Logic | Routing | At the pad pin |
|---|---|---|---|---|
| pad to fabric capture register | | | 2.86 to 3.00 ns | 2.86 to 3.00 ns |
| enable register to T, one inverter | 0.40 ns | 0.18 ns | 0.57 + 0.89 ns | 2.04 ns |
| fabric output register to I | 0.40 ns | | 2.67 to 2.95 ns | 3.07 to 3.35 ns |

The pad input buffer (0.92 to 0.97 ns) and the driver (1.82 to 2.54 ns) come
on top from the timing database. Routed again with the grade-7 figures
(`--no-pack --no-place` on the written netlist, 0 arcs to route), the same
routing gave 3.29 to 3.36 ns from the pads and 1.77 to 2.33 ns to T.

The extraction script (`io_delays.py GRADE routed.json report.json`) was run
from the build folder and is not yet part of the flow. It lists the I/O logic of every bridge and SDRAM pin and the fabric
arrival at every pad path, and computes the read window, the capture phase
with the most margin and the first write beat. It fails when a pad register
is not in its I/O cell, a pad path is missing or a margin is negative. On
synthetic inputs it passed a clean design and failed each of three planted
faults: a missing I/O cell on sdram_a_o[4] (`sdram_a_o[4] has no I/O
logic`), one capture path at 4.2 ns (`read capture margin negative at
3.98 ns`) and a DQ enable at 2.2 ns (`first write beat setup margin
-0.63 ns`).

## 5 Budgets

The SDRAM timing budget of the interface document (section 7.2) now states
the read window, the write enable and the capture transfer in terms of three
routed figures: R and r, the largest and smallest routing from a DQ pad to its
capture register, and E, the delay from sdram_clk to the T input of a DQ pad.

| Check | Grade 8 | Grade 7 |
|---|---|---|
| capture phase window | R + 0.36 to 0.6 r + 2.90 ns | R + 0.80 to 0.6 r + 3.10 ns |
| present phase (2.11 ns) inside while | R <= 1.75 ns | R <= 1.31 ns |
| first write beat setup, 0.90 ns (0.77 ns) at most, kept while | E <= 0.67 ns | E <= 0.76 ns |
| capture to sdram_clk, register and routing | 7.2 - P | 7.2 - P |
| bridge drive enable at the pads | E + 2.54 ns against 20 ns | E + 2.78 ns |

Before this change the budget assumed I/O registers, with 1.44 and 0.76 ns of
read margin at 101.25 degrees and 0.80 ns of write data setup, none of which
held for the built image. On the test design's figures (R about 3.0 ns,
E about 2.0 ns) the present phase would fail the read setup by about 1.2 ns
and the first write beat setup by about 0.5 ns, so the whole-design figures
decide whether the phase must move and whether the DQ enable must be driven a
cycle earlier.

## 6 Not run

- The routed delays of the whole design, and with them the capture phase
  derived from them, are missing because the run did not finish in time.
- No grade-7 image was built. The grade-7 figures above are formulas, and
  the retiming of a grade-8 routing with grade-7 delays was tried only on the
  test design.
- nextpnr gives one routing delay per arc. The fast corner is taken as 0.6 of
  it, about the tenth percentile of the min-to-max ratio of the interconnect
  entries in the prjtrellis grade-8 timing database, and is assumed.
- The four-state run reads the enable registers by name and needs their new
  names; it was not run.
- The top-level short set passed on be355d1 with this change: 28 of 28 tests,
  22 of 22 planted harness faults caught (`make -f tb/top/Makefile
  tb-top-short`, one simulation at a time).

## 7 Capture route bound

On U4 (`runs/whole_design_pnr.md` section 15) the capture register of
sdram_dq_io[20] sat beside its pad, as `flow/preplace.py` places it, but the
router took 1.79 ns to reach it and the capture missed by 0.04 ns at 101.25
degrees. The router sees no timing on these inputs, which come from pads
with no input delay, so nothing kept the route short once the wires beside
the pads were busy. The other three seeds routed R at 1.09 to 1.40 ns.

Two parts of the flow now bound R:

- `flow/capture_route.py` runs before the router. It routes each of the 32
  capture nets from its pad to its register on the path of least delay
  through free wires, within four tiles of both, binds it locked, so that
  router1 neither rips it up nor moves it, and stops the run if no path
  stays within CAPTURE_ROUTE (1.20 ns when first set, 1.00 ns since
  section 9, set in the Makefile). The delay is
  checked again with nextpnr's own net delay after binding, because the
  search adds pip delays only.
- `flow/io_report.py` takes the bound as its fifth argument and fails any
  routed image with a DQ route above it
  (`capture route 1.79 ns on sdram_dq_io[20] above the bound of 1.20 ns`).

`make capture-test` places and routes a test design of the 32 DQ pads with
one fabric register each (`tests/cases/capture_route/dq_capture.sv`) through
the same pre-place and pre-route scripts on both grades. On 264a545:

    grade 8, longest: capture_route: DQ bit 2 routed in 0.784 ns over 7 pips
    grade 7, longest: capture_route: DQ bit 2 routed in 0.898 ns over 7 pips
    RuntimeError: capture_route: DQ bit 0 has no free route of 0.50 ns or less
      from X126/Y47/JPADDIB_PIO to X124/Y47/M0_SLICE

The last line is the planted bound of 0.50 ns, which must stop the run. The
routes repeat with the pad's place in its tile: 0.40, 0.61, 0.70 and 0.78 ns
on grade 8 and 0.46, 0.69, 0.79 and 0.90 ns on grade 7. The pad report's
self-test (`python3 flow/io_report.py --self-test`, run by `make ci`) fails a
made-up image with a 1.79 ns capture route, a late DQ enable and a pad
without I/O logic, and passes one with routes of 1.19 ns on grade 7.

## 8 One capture phase for grades 8 and 7

One set of sources builds both images, so the phase must hold on both
grades. With R bounded at 1.20 ns the grade-7 setup limit (R + 0.80 ns)
is 2.00 ns at most, and the grade-8 hold limit (0.6 r + 2.90 ns) is
3.14 ns with the shortest DQ route seen, 0.40 ns. 7b5beea sets the phase to
step 11, 2.58 ns or 123.75 degrees (`CAPTURE_FPHASE = 3` in `alz_clocks`,
`CAPTURE_STEP := 11`), near the middle of that window. The derivation and
its margins at the limits are in the interface document, section 7.2:

| Check at 2.58 ns | Limit | Grade 8 | Grade 7 |
|---|---|---|---|
| read setup | R = 1.20 ns | 1.02 ns | 0.58 ns |
| read hold | r = 0.40 ns | 0.56 ns | 0.76 ns |
| read hold | r = 0 | 0.32 ns | 0.52 ns |

The routed delays of the grade-8 seeds of e6e7738, read again at both phases
from their pad reports (`runs/reports/release_e6e7738/`), and those of the
runs of sections 17 and 18 of `runs/whole_design_pnr.md`:

| Run | Grade | Capture nets | R | r | Setup, hold at 101.25 degrees | Setup, hold at 123.75 degrees | Bound |
|---|---|---|---|---|---|---|---|
| U1 | 8 | routed freely | 1.33 ns | 0.40 ns | 0.42, 1.03 ns | 0.89, 0.56 ns | missed |
| U2 | 8 | routed freely | 1.40 ns | 0.40 ns | 0.36, 1.03 ns | 0.83, 0.56 ns | missed |
| U3 | 8 | routed freely | 1.09 ns | 0.40 ns | 0.66, 1.03 ns | 1.13, 0.56 ns | met |
| U4 | 8 | routed freely | 1.79 ns | 0.40 ns | -0.04, 1.03 ns | 0.43, 0.56 ns | missed |
| W4 | 8 | pre-routed, locked | 0.78 ns | 0.40 ns | 0.97, 1.03 ns | 1.44, 0.56 ns | met |
| V1 | 7 | routed freely | not routed in time | | | | |

Every seed of e6e7738 holds the capture at 123.75 degrees, U4 with 0.43 ns
of setup, but U1, U2 and U4 routed a DQ input above the bound, which the
pad report now fails. The 0.56 ns of hold is the same on all four, because
r is the 0.40 ns route of the pads nearest their registers.

## 9 Phase back to 101.25 degrees

The top-level short set on the merged tree of 677be20, the first to hold
both the phase of 7b5beea and the shared-limits check of the loader, failed
`abort_flag_kept`: after the second PLL B loss, with the outputs slowed and a
SOFT_RESET inside the SDRAM reset, the pass over the rewritten buffer
released 8 seeds against the model's 1,512 and reported none of its 28
pairs. The same test had passed on each branch alone. Two copies of that tree
built side by side settled the cause:

| Copy of 677be20 | CAPTURE_FPHASE | SDRAM RTL | abort_flag_kept |
|---|---|---|---|
| as committed | 3 (123.75 degrees) | registered decisions of 77a32e3 | failed, 8 of 1,512 seeds |
| phase back | 1 (101.25 degrees) | registered decisions of 77a32e3 | passed |
| SDRAM RTL back | 3 (123.75 degrees) | that of 92dd43a | failed, 8 of 1,512 seeds |

The phase alone decides it, so the capture went back to step 9, 2.11 ns,
and CAPTURE_ROUTE fell from 1.20 to 1.00 ns, which keeps 0.31 ns of grade-7
setup at the bound (interface specification, section 7.2). Why the later
phase loses data after a slowed loss was not found, and neither the PLL
stand-in nor the harness's read window was changed. The pre-routed capture
nets (0.40 to 0.78 ns on grade 8, 0.46 to 0.90 ns on the grade-7 test
design) lie inside the new bound.

## 10 Not run

- V1 (grade 7) was still routing when this record was written, so no
  grade-7 routed pad delay exists. The grade-7 column of the table in
  section 8 rests on the budget and the capture-route test design
  (0.46 to 0.90 ns on grade 7).
- Only one whole-design run (W4, grade 8, seed 4) has the pre-routed
  capture nets. The release has not run with them on either grade.
- The fast corner is still assumed at 0.6 of the routed delay.
