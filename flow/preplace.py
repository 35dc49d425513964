# ============================================================================
# preplace.py    Read capture registers placed beside their DQ pads
# ============================================================================
# Run by nextpnr-ecp5 --pre-place. The capture window of the SDRAM read data
# is as wide as the spread of the pad-to-register routing, and the placer
# left one register 29 rows from its pad (3.17 ns), so each capture register
# is fixed to a slice next to its own pad. The two registers of a slice share
# its clock, so each slice takes two bits of one pad tile. Region constraints
# were tried first and stalled the static placer's legalisation.
import re

PAD = re.compile(r"^sdram_dq_io\[(\d+)\]\$tr_io$")
BEL = re.compile(r"^X(\d+)/Y(\d+)/")
SLICE = re.compile(r"^(X\d+/Y\d+/SLICE[A-D])\.FF([01])$")
DQ_BITS = 32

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
        location = BEL.match(str(net.driver.cell.attrs["BEL"]))
        if location is None:
            raise RuntimeError("preplace: pad of DQ bit %s has no location" % match.group(1))
        capture[int(match.group(1))] = (name, int(location.group(1)), int(location.group(2)))

if sorted(capture) != list(range(DQ_BITS)):
    raise RuntimeError("preplace: capture registers found for DQ bits %s only" % sorted(capture))

# Slices with both flip-flops free
slices = {}
for bel in ctx.getBels():
    match = SLICE.match(str(bel))
    if match and ctx.checkBelAvail(bel):
        location = ctx.getBelLocation(bel)
        slices.setdefault(match.group(1), [location.x, location.y, 0])[2] += 1
free = [(x, y, name) for name, (x, y, count) in slices.items() if count == 2]

# Pad tiles in turn, two bits to the nearest free slice
tiles = {}
for bit, (name, x, y) in capture.items():
    tiles.setdefault((x, y), []).append((bit, name))

for (x, y), bits in sorted(tiles.items()):
    bits.sort()
    for pair in range(0, len(bits), 2):
        nearest = min(free, key=lambda s: (abs(s[0] - x) + abs(s[1] - y), s[2]))
        free.remove(nearest)
        for index, (bit, name) in enumerate(bits[pair:pair + 2]):
            bel = "%s.FF%d" % (nearest[2], index)
            ctx.cells[name].setAttr("BEL", bel)
            print("preplace: DQ bit %d capture %s at %s, pad X%d/Y%d" % (bit, name, bel, x, y))
