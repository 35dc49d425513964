<!-- ======================================================================== -->
<!-- frozen_lanes.md    Lanes that ran on in a frozen pass                  -->
<!-- ======================================================================== -->
# Lanes that ran on in a frozen pass

## 1 Cause

A FROZEN pass was held only at the lane FIFO handshake, where `alz_core`
gated `front_word_valid` and `lane_word_ready` with `pass_freeze`. Each
`alz_lane` holds the word in use and the next word, and the front end's
`advance` had no term for a frozen pass, so the lanes took up to 32 held
bases whenever the front end could advance. A pass that froze while the
front end stood at the queue mark (the dispatcher takes no seed while it
clears its diagonal table after PASS_START) therefore moved on once the queue
drained, and two stop reports of one freeze differed in lane positions and,
in some cases, in seeds released. The same gate serves every freeze cause.

## 2 Fix

`alz_core` registers `pass_freeze` once (`pass_hold`) and gives it to the
front end's new `frozen` input, which joins the front end's own freeze in the
two lane feed copies (`freeze_lane`). The lanes stop one cycle after the
copy, two after the state enters FROZEN, long before a STATUS can be
answered. The FIFO handshake gate stays. The freeze counter of the stop
report (word 9) counts these cycles, since it counts every cycle in which
lane 0 does not advance before both lanes are done.

## 3 Tests

The `frozen_lanes` case (`tests/cases/frozen_lanes.py`, seed 25) holds a
random 1,024-base query at store coordinates 1,024 to 2,047 in five pieces
under one pair of query limits, T = 1, W = 1, R = 1, P = 3, X = 20,
REPORT_MIN = 25, N = 80,000, MIDPOINT = 40,000, GUARD = 1,035, and 80,000
random bases with an exact 30-base copy of a query segment in every 200
bases. Three top-level runs read STATUS twice, 35 us apart, with no RESUME
between, require equal state, reason, lane positions and seeds released,
then resume and compare the pairs with the model.

| Run | Freeze | Before the fix (15f86cc RTL) | After (86bc517) |
|---|---|---|---|
| `frozen_sdram` | SDRAM_RESET 60 to 85 us into the pass, first STATUS 0 to 6 us after its ACK, 8 timings | 3 of 8 fail (77.9, 81.4, 85.0 us): lanes 7,589 / 46,554, then 7,611 / 46,576 | 8 of 8 pass |
| `frozen_host` | HOST_TIMEOUT at 70, 78 and 82 us | 2 of 3 fail (78, 82 us), same positions | 3 of 3 pass |
| `frozen_bridge` | bridge clock stopped at 70 us | passes | passes |

The runs before the fix were built from the RTL of 15f86cc in a separate
build folder. In this case the seeds released did not change between the
reads (865 and 866 in both), so the lane positions alone catch the fault.
The planted harness fault `lane_moved` moves one position of the second
report and is caught.

With the fix, the other frozen stop reports of the short set show the lanes
14 to 33 bases earlier and 15 to 65 more freeze cycles, and some seeds
released at the freeze are lower (`pll_b_loss` with outputs stopped 141 to
119, `stalls` lane 1 14,446 to 14,408). Every run still passes. The older
"frozen pass stands still" checks of `stalls` and `pll_b_loss` pass on the
unfixed RTL as well, because their first read comes after the lanes have
moved.

`make ci` on a clean clone of e401329 passed in 18 min 49 s, with 48 of 48
short top-level runs and 31 of 31 planted harness faults caught.

## 4 Not covered

The runs catch the fault only when the pass freezes while the front end
stands at the queue mark, and the pins cannot show that it does. The
bridge-loss run reads after the bridge reset and STABLE_TIME, about 2 ms
after the freeze, so it passes either way, and BRIDGE_RESET was not run
because it starts 1 ms after its ACK, beyond this 410 us pass. The
HOST_TIMEOUT run fills the transmit path with 527 words of REG_DATA, from a
measured 529 words that the card places behind a stalled 12-word device
buffer.
