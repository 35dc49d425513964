..  ===========================================================================
..  pins.rst    Pin and bank plan
..  ===========================================================================

======================================================
alzette-blastn search card: pins, clocks and floorplan
======================================================

1 Banks
=======

Every used bank has VCCIO at 3.3 V and every pin is LVCMOS33. The bridge
faces the connector on the left side of the package and the SDRAM sits on the
right side, as the board fixes. The table below gives the use of each bank of
the LFE5U-85F in CABGA554.

======  ======  ==========  =========================================
Bank    Side    Pins used   Use
======  ======  ==========  =========================================
0, 1    top     0           free
2       right   13 of 32    SDRAM address
3       right   45 of 48    SDRAM clock, control, masks and data;
                            oscillator
4       bottom  0           free
6       left    46 of 48    bridge
7       left    0           free, room for board options
8       bottom  0           configuration
======  ======  ==========  =========================================

2 Pins
======

The pins of each interface are listed below in port bit order. The
constraints file ``constr/alzette.lpf`` is the reference, and
``scripts/check_pins.py`` checks it against the top level and the device
database in CI.

=================  ====  ==================================================
Port               Bank  Pins
=================  ====  ==================================================
osc_clk_i          3     W25 (LRC_GPLL0T_IN, feeds PLL B directly)
usb_clk_i          6     W2 (LLC_GPLL0T_IN, feeds PLL C directly)
usb_data_io        6     H3 J3 H1 K2 J1 K3 L3 L2 M1 K1 L1 N1 N2 N3 M3 P4
                         P5 P6 N4 R4 T5 R6 T4 V4 U5 U6 U4 W4 V6 W5 W6 T3
usb_be_io          6     U3 R3 P3 P2
usb_txe_n_i        6     P1
usb_rxf_n_i        6     T2
usb_wr_n_o         6     R1
usb_rd_n_o         6     V1
usb_oe_n_o         6     U2
usb_reset_n_o      6     U1
usb_wakeup_n_io    6     T1
usb_gpio_io        6     V3 W1
sdram_clk_o        3     H24
sdram_dq_io        3     J24 H25 H26 K25 J26 K24 L24 L25 M26 K26 L26 N26
                         N25 N24 M24 P23 P22 P21 N23 R23 T22 R21 T23 V23
                         U22 U21 U23 W23 V21 W22 W21 T24
sdram_dqm_o        3     U24 R24 P24 P25
sdram_cke_o        3     P26
sdram_cs_n_o       3     T25
sdram_ras_n_o      3     R26
sdram_cas_n_o      3     V26
sdram_we_n_o       3     U25
sdram_ba_o         3     U26 T26
sdram_a_o          2     C25 C26 C23 C24 D23 D24 B26 B24 D25 E26 E24 D26 F25
=================  ====  ==================================================

Outputs and bidirectional pins drive 8 mA with fast slew. Every bridge and
SDRAM output is registered in its I/O cell (``syn_useioff``), as is the input
of every bridge pin, and the SDRAM clock and byte masks leave through output
DDR cells, so their pad timing does not depend on placement. Three groups of
pad registers are fabric registers, whose pad paths run through routing that
the placer does not constrain:

- the SDRAM read capture on sdram_rclk, because an I/O cell has one clock and
  the DQ output registers use sdram_clk;
- the drive enable of the SDRAM DQ bus, and that of the bridge DATA and BE
  buses, because the placer packs no register into the tristate path of an
  inferred I/O buffer.

Their routed delays are checked against the timing budgets of the interface
document (section 7) on every routed image. usb_reset_n_o is driven from a
fabric register in the oscillator domain and is not timed.

3 Clocks and resets
===================

The clocks, their frequencies and the logic that each serves are given in
the specification, section 9.1, and the reset of each domain with its
release order in the design description, section 5.1. The table below ties
each clock to its source on the device. Every clock runs on a primary
(global) network.

===========  ===========  ================================  =============================
Clock        Frequency    Source                            Domain reset
===========  ===========  ================================  =============================
osc_clk      25 MHz       pin W25                           power-on counter only
core_clk     100 MHz      PLL A CLKOP, VCO 600 MHz          core_rst: power-on, PLL A
                                                            unlocked, SOFT_RESET
ext_clk      75 MHz       PLL A CLKOS                       ext_rst: core_rst, EXT_RESET,
                                                            ABORT
sdram_clk    133.33 MHz   PLL B CLKOP, VCO 533.33 MHz;      sdram_rst: power-on, PLL B
                          leaves at H24 through an output   unlocked, SDRAM_RESET
                          DDR cell, inverted
sdram_rclk   133.33 MHz   PLL B CLKOS, 101.25 degrees       none, capture registers only
                          after sdram_clk
bridge_clk   100 MHz      pin W2 through PLL C, feedback    bridge_rst: power-on, bridge
                          through the global network        clock loss, BRIDGE_RESET,
                                                            PLL C unlocked
===========  ===========  ================================  =============================

PLL A and PLL B both take the oscillator from W25, PLL B at its dedicated
input, and PLL C takes the bridge clock from the dedicated PLL input W2. The
reset sequencer and the bridge watchdog run on osc_clk and keep running while
any PLL is unlocked.


4 Floorplan
===========

The only placement constraints in the fabric are those of the 32 SDRAM read
capture registers. ``flow/preplace.py`` runs before placement and fixes each
one to the nearest free slice beside its own DQ pad, two registers of one
pad tile to a slice, so the spread of the pad-to-register routing, which sets
the width of the capture window, no longer depends on where the placer puts
the SDRAM controller. The script fails the run if it does not find one
capture register for each DQ bit. A box of nine by five tiles around each pad
was tried first, and the static placer's final legalisation then ran for more
than 30 minutes without ending on all four seeds.
The placer's own placement of the committed grade-8 image (seed 1 of the
release run of e401329, runs/release_1_0.md) is shown below, one square per
tile, coloured by the unit that holds most of its cells: front end red,
extension units green, dispatcher blue, host purple, loader cyan, SDRAM unit
magenta, formatter olive, pad logic brown and smaller core blocks orange.
The front end takes the upper half of the device with its 32 word tables,
the extension units the left and middle of the lower half and the dispatcher
its right. The loader lies in two patches inside the front end, and the
SDRAM unit takes the lower right corner beside its pins.

.. image:: ../runs/images/placement_grade8.png
   :alt: Placement of the release run of e401329, grade 8, seed 1

On that image one endpoint fails core_clk, the host's register of the new
query part, on a path from the host's received ARG register across the die
to its slot check and back to the loader's load select. On grade 7 the host,
the window units' release enables, the arbiter's take loop and, on
sdram_clk, the lane FIFOs' write level limit the clocks
(runs/release_1_0.md). A region constraint was not tried. The dispatcher
and the front end together hold most of the placed cells, and a box around
either would have to take a large part of the device.

5 Crossings
===========

Every crossing is listed with its synchronizer in the design description,
section 5.2. The table below gives the largest routed delay between each
pair of clocks on the committed images (seed 1 of each grade in the release
run of e401329) against its bound. An asynchronous FIFO or a two-flop
synchronizer is bounded by the shorter of the two periods, so that a
Gray-coded pointer or a held value is stable before it is sampled twice. The
read capture is a fixed phase and is bounded by the part of the sdram_clk
period that the phase leaves. On grade 7 seed 3 of the same run the
ext-domain reset reached the fetch data FIFO's write-side reset synchronizer
in 8.18 ns, above its 7.50 ns bound.

==================  ==================  ========  ========  ========
From                To                  Grade 8   Grade 7   Bound
==================  ==================  ========  ========  ========
core_clk            ext_clk             4.75 ns   5.16 ns   10.00 ns
core_clk            sdram_clk           4.59 ns   6.01 ns   7.50 ns
core_clk            bridge_clk          3.56 ns   3.25 ns   10.00 ns
core_clk            osc_clk             2.08 ns   1.85 ns   10.00 ns
ext_clk             core_clk            5.78 ns   6.96 ns   10.00 ns
ext_clk             sdram_clk           4.02 ns   6.02 ns   7.50 ns
sdram_clk           core_clk            2.08 ns   2.43 ns   7.50 ns
sdram_clk           ext_clk             1.56 ns   2.12 ns   7.50 ns
bridge_clk          core_clk            3.79 ns   4.42 ns   10.00 ns
osc_clk             core_clk            5.03 ns   4.67 ns   10.00 ns
osc_clk             ext_clk             4.37 ns   4.64 ns   13.33 ns
osc_clk             sdram_clk           5.95 ns   4.13 ns   7.50 ns
osc_clk             bridge_clk          5.94 ns   5.68 ns   10.00 ns
usb_clk_i           osc_clk             1.88 ns   1.64 ns   10.00 ns
sdram_rclk          sdram_clk           1.13 ns   1.34 ns   4.60 ns
==================  ==================  ========  ========  ========

6 Pad timing
============

The budgets of each external interface, with their assumed device and board
figures marked, are in the interface description, section 7. The routed
figures of the fabric pad registers on the committed images (seed 1 of each
grade in the release run of e401329), read by ``flow/io_report.py``, are
given below.

=====================================  ===================  ===================
Path                                   Grade 8              Grade 7
=====================================  ===================  ===================
DQ pad to read capture register        0.40 to 0.78 ns,     0.46 to 0.90 ns,
                                       setup 0.97 ns, hold  setup 0.41 ns, hold
                                       1.03 ns at 101.25    1.27 ns at 101.25
                                       degrees              degrees
sdram_clk to DQ drive enable at T      2.41 to 4.24 ns,     2.33 to 4.82 ns,
                                       first write beat     first write beat
                                       0.90 ns              0.77 ns
bridge_clk to DATA and BE enable at T  1.79 to 4.77 ns,     2.28 to 4.80 ns,
                                       pads reached 7.31    pads reached 7.59
                                       ns after the edge    ns after the edge
=====================================  ===================  ===================

The flow routes each capture net first on its path of least delay and
bounds it at 1.00 ns, and the capture phase is 101.25 degrees on both grades
(interface specification, section 7.2). Every seed of that run passed the
pad report, with the same capture routes on every seed of a grade and the
first write beat held with 0.90 ns on every grade-8 seed and 0.77 ns on
every grade-7 seed. The DQ drive enable rises one cycle ahead of the first
beat, where the read-to-write turnaround leaves the bus free, so its fabric
path has a whole period.
