# ============================================================================
# preplace.py    Read capture registers held beside their DQ pads
# ============================================================================
# Run by nextpnr-ecp5 --pre-place. The capture window of the SDRAM read data
# is as wide as the spread of the pad-to-register routing, and the placer
# left one register 30 rows from its pad (3.17 ns), so each capture register
# is kept to a small box around its own pad.
import re

PAD = re.compile(r"^sdram_dq_io\[(\d+)\]\$tr_io$")
BEL = re.compile(r"^X(\d+)/Y(\d+)/")
REACH_X = 4
REACH_Y = 2
DQ_BITS = 32

# Grid size, from the furthest BEL
width = 0
height = 0
for bel in ctx.getBels():
    location = ctx.getBelLocation(bel)
    width = max(width, location.x + 1)
    height = max(height, location.y + 1)

# Pad of every fabric register whose data input is a DQ pad output
capture = {}
for name, cell in ctx.cells:
    if cell.type != "TRELLIS_FF":
        continue
    try:
        net = cell.ports["M"].net
    except KeyError:
        continue
    if net is None or net.driver.cell is None:
        continue
    match = PAD.match(net.driver.cell.name)
    if match and net.driver.port == "O":
        capture[int(match.group(1))] = (name, net.driver.cell)

if sorted(capture) != list(range(DQ_BITS)):
    raise RuntimeError("preplace: capture registers found for DQ bits %s only" % sorted(capture))

for bit, (name, pad) in sorted(capture.items()):
    location = BEL.match(str(pad.attrs["BEL"]))
    if location is None:
        raise RuntimeError("preplace: pad of DQ bit %d has no location" % bit)
    x, y = int(location.group(1)), int(location.group(2))
    region = "dq_capture_%d" % bit
    ctx.createRectangularRegion(region, max(x - REACH_X, 0), max(y - REACH_Y, 0),
                                min(x + REACH_X, width - 1), min(y + REACH_Y, height - 1))
    ctx.constrainCellToRegion(name, region)
    print("preplace: %s kept near X%d/Y%d" % (name, x, y))
