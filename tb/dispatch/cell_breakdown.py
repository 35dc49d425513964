#!/usr/bin/env python3
# ============================================================================
# cell_breakdown.py    Dispatcher cells by instance and source line
# ============================================================================
"""Usage: cell_breakdown.py SYNTH_JSON [PREFIX] [LINES]

Counts the cells below the instance PREFIX (core.dispatch unless given, "."
for a netlist of the unit alone) by the instance that holds them, and then
by source line, the LINES largest (40 unless given). LUT equivalents count a
CCU2C as two LUTs and a TRELLIS_DPR16X4 as six, as flow/unit_usage.py does.
Fails when no cell of the unit is found."""
import json
import re
import sys

WEIGHT = {"LUT4": 1, "CCU2C": 2, "TRELLIS_DPR16X4": 6}


def instance_of(parts):
    # lane and unit copies are folded into one row, named with [*]
    return re.sub(r"\[\d+\]", "[*]", ".".join(parts[:-1])) or "(own)"


def main():
    if len(sys.argv) < 2 or len(sys.argv) > 4:
        print(__doc__)
        return 2
    prefix = sys.argv[2] if len(sys.argv) > 2 else "core.dispatch"
    prefix = [part for part in prefix.split(".") if part]
    shown = int(sys.argv[3]) if len(sys.argv) > 3 else 40
    design = json.load(open(sys.argv[1]))
    tops = [m for m in design["modules"].values() if m.get("attributes", {}).get("top")]
    if len(tops) != 1:
        print("cell_breakdown: expected one top module, found %d" % len(tops))
        return 1

    instances = {}
    lines = {}
    flops = {}
    for name, cell in tops[0]["cells"].items():
        attributes = cell.get("attributes", {})
        parts = re.split(r"[ .]", attributes.get("hdlname", name).replace("\\", ""))
        if parts[:len(prefix)] != prefix:
            continue
        parts = parts[len(prefix):]
        kind = cell["type"]
        if kind == "TRELLIS_FF":
            row = instance_of(parts)
            flops[row] = flops.get(row, 0) + 1
            continue
        if kind not in WEIGHT:
            continue
        row = instance_of(parts)
        instances[row] = instances.get(row, 0) + WEIGHT[kind]
        # mapped LUTs keep no source line of the design
        key = "(no design line)"
        for source in attributes.get("src", "").split("|"):
            match = re.match(r"(?:.*/)?([^/:]+\.sv):(\d+)", source)
            if match:
                key = "%s:%s" % match.groups()
                break
        lines[key] = lines.get(key, 0) + WEIGHT[kind]

    if not instances:
        print("cell_breakdown: no cells below %s" % ".".join(prefix))
        return 1

    print("%-44s %10s %8s" % ("instance", "LUT eq.", "FF"))
    for row, count in sorted(instances.items(), key=lambda item: -item[1]):
        print("%-44s %10d %8d" % (row, count, flops.get(row, 0)))
    print("%-44s %10d %8d" % ("total", sum(instances.values()), sum(flops.values())))
    print()
    print("%-44s %10s" % ("source line", "LUT eq."))
    for key, count in sorted(lines.items(), key=lambda item: -item[1])[:shown]:
        print("%-44s %10d" % (key, count))
    return 0


if __name__ == "__main__":
    sys.exit(main())
