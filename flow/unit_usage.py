#!/usr/bin/env python3
# ============================================================================
# unit_usage.py    Cell counts of a synthesized netlist by unit
# ============================================================================
"""Usage: unit_usage.py SYNTH_JSON

Counts the cells of the netlist that yosys wrote, by the instance below
alz_core that holds them (or the top level), and prints a table. LUT
equivalents count a CCU2C as two LUTs and a TRELLIS_DPR16X4 as six, as the
placer reports them. Fails on a cell type it does not know."""
import json
import re
import sys

KINDS = ["LUT4", "CCU2C", "TRELLIS_DPR16X4", "TRELLIS_FF", "DP16KD"]
OTHER = {"PFUMX", "L6MUX21", "EHXPLLL", "ODDRX1F", "IDDRX1F", "TRELLIS_IO", "BB", "IB", "OB",
         "DCCA", "MULT18X18D", "ALU54B", "$_TBUF_"}


def unit_of(cell_name, attributes):
    path = attributes.get("hdlname", cell_name).replace("\\", "")
    parts = re.split(r"[ .]", path)
    if parts[0] != "core":
        return "top"
    if len(parts) > 2:
        return parts[1]
    return "core"


def main():
    if len(sys.argv) != 2:
        print(__doc__)
        return 2
    design = json.load(open(sys.argv[1]))
    tops = [m for m in design["modules"].values() if m.get("attributes", {}).get("top")]
    if len(tops) != 1:
        print("unit_usage: expected one top module, found %d" % len(tops))
        return 1

    table = {}
    unknown = set()
    for name, cell in tops[0]["cells"].items():
        kind = cell["type"]
        if kind not in KINDS:
            if kind not in OTHER:
                unknown.add(kind)
            continue
        unit = unit_of(name, cell.get("attributes", {}))
        row = table.setdefault(unit, dict.fromkeys(KINDS, 0))
        row[kind] += 1

    if unknown:
        print("unit_usage: unknown cell types: " + ", ".join(sorted(unknown)))
        return 1
    if not table:
        print("unit_usage: no cells counted")
        return 1

    def equivalents(row):
        return row["LUT4"] + 2 * row["CCU2C"] + 6 * row["TRELLIS_DPR16X4"]

    total = dict.fromkeys(KINDS, 0)
    print("%-16s %8s %8s %8s %8s %8s %8s" % ("unit", "LUT4", "CCU2C", "DPR16X4", "FF", "DP16KD", "LUT eq."))
    for unit, row in sorted(table.items(), key=lambda item: -equivalents(item[1])):
        print("%-16s %8d %8d %8d %8d %8d %8d" % (unit, row["LUT4"], row["CCU2C"], row["TRELLIS_DPR16X4"],
                                                row["TRELLIS_FF"], row["DP16KD"], equivalents(row)))
        for kind in KINDS:
            total[kind] += row[kind]
    print("%-16s %8d %8d %8d %8d %8d %8d" % ("total", total["LUT4"], total["CCU2C"], total["TRELLIS_DPR16X4"],
                                            total["TRELLIS_FF"], total["DP16KD"], equivalents(total)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
