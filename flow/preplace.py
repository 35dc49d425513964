# ============================================================================
# preplace.py    Word table block RAMs and read capture placed
# ============================================================================
# Run by nextpnr-ecp5 --pre-place. Both groups are fixed to sites with the BEL
# attribute, because region constraints stalled the static placer's
# legalisation of the whole design.
#
# The placer scattered the three block RAMs of a word table over the chip,
# so each table's 54-bit row is fixed to three adjacent sites of one EBR row.
# The eight slots of one EBR row are the two broadcast branches that feed it
# (slots 4b to 4b + 3 on branch b), each on its own side of the centre spine
# and as close to it as the free sites allow. PREPLACE_TABLES=0 leaves the
# tables to the placer, for test designs that have none.
#
# The capture window of the SDRAM read data is as wide as the spread of the
# pad-to-register routing, and the placer left one register 29 rows from its
# pad (3.17 ns), so each capture register is fixed to a slice next to its own
# pad. The two registers of a slice share its clock, so each slice takes two
# bits of one pad tile.
import os
import re

# ----------------------------------------------------------------------------
# Word table block RAMs
# ----------------------------------------------------------------------------
TABLE = re.compile(r"^core\.front\.g_table\[(\d+)\]\.word_table\.ram\.g_ebr\[(\d+)\]\.ebr$")
SLOTS = 32
TABLE_EBR = 3
BRANCH_SLOTS = 4

if os.environ.get("PREPLACE_TABLES", "1") != "0":
    tables = {}
    strays = []
    for name, cell in ctx.cells:
        match = TABLE.match(name)
        if match and cell.type == "DP16KD":
            tables[(int(match.group(1)), int(match.group(2)))] = name
        elif cell.type == "DP16KD" and "g_table[" in name:
            strays.append(name)

    expected = [(slot, ebr) for slot in range(SLOTS) for ebr in range(TABLE_EBR)]
    missing = [key for key in expected if key not in tables]
    extra = sorted(set(tables) - set(expected))
    if missing or extra:
        raise RuntimeError("preplace: %d word table block RAMs found, %d expected; missing (slot, ebr) %s, "
                           "unexpected %s, other table block RAMs %s"
                           % (len(tables), len(expected), missing, extra, strays))

    # EBR sites by row, in column order. A site named by another cell's BEL
    # attribute is taken, since the placer binds it only later.
    fixed = set()
    for name, cell in ctx.cells:
        try:
            fixed.add(str(cell.attrs["BEL"]))
        except KeyError:
            pass

    rows = {}
    for bel in ctx.getBels():
        if ctx.getBelType(bel) == "DP16KD":
            location = ctx.getBelLocation(bel)
            free = ctx.checkBelAvail(bel) and str(bel) not in fixed
            rows.setdefault(location.y, []).append((location.x, str(bel), free))

    # Each row splits at its widest column gap (the centre spine). A branch
    # takes runs of three free neighbouring sites, starting at the spine.
    branches = []
    for y in sorted(rows):
        sites = sorted(rows[y])
        gaps = [sites[i + 1][0] - sites[i][0] for i in range(len(sites) - 1)]
        spine = gaps.index(max(gaps)) + 1
        for side in (list(reversed(sites[:spine])), sites[spine:]):
            triples = []
            run = []
            for x, bel, free in side:
                run = run + [(x, bel)] if free else []
                if len(run) == TABLE_EBR:
                    triples.append(sorted(run))
                    run = []
                if len(triples) == BRANCH_SLOTS:
                    break
            if len(triples) == BRANCH_SLOTS:
                branches.append(sorted(triples))

    needed = SLOTS // BRANCH_SLOTS
    if len(branches) < needed:
        raise RuntimeError("preplace: free EBR sites for %d table branches of %d slots, %d needed"
                           % (len(branches), BRANCH_SLOTS, needed))

    # Slot order along each row, top row first
    for slot in range(SLOTS):
        triple = branches[slot // BRANCH_SLOTS][slot % BRANCH_SLOTS]
        for ebr, (x, bel) in enumerate(triple):
            ctx.cells[tables[(slot, ebr)]].setAttr("BEL", bel)
        print("preplace: slot %d table at %s" % (slot, " ".join(bel for x, bel in triple)))

# ----------------------------------------------------------------------------
# Read capture registers
# ----------------------------------------------------------------------------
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
