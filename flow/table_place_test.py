# ============================================================================
# table_place_test.py    Pre-place of word tables on a test design
# ============================================================================
# Usage: python3 flow/table_place_test.py BUILD CELLS
import json
import re
import subprocess
import sys

build, cells = sys.argv[1], sys.argv[2]
NEXTPNR = ["nextpnr-ecp5", "--85k", "--package", "CABGA554", "--speed", "8", "--lpf", build + "/table_place.lpf",
           "--lpf-allow-unconstrained",
           "--placer", "static", "--threads", "1", "--seed", "1", "--pre-place", "flow/preplace.py", "--no-route"]
TABLE = re.compile(r"^core\.front\.g_table\[(\d+)\]\.word_table\.ram\.g_ebr\[(\d+)\]\.ebr$")
SITE = re.compile(r"^X(\d+)/Y(\d+)/EBR\d$")

# ----------------------------------------------------------------------------
# Test design
# ----------------------------------------------------------------------------
subprocess.run(["yosys", "-q", "-l", build + "/yosys.log", "-p",
                "read_slang -v %s rtl/front/alz_table_ram.sv tests/cases/capture_route/dq_capture.sv "
                "tests/cases/table_place/table_place.sv --top table_place; "
                "synth_ecp5 -top table_place -nowidelut; write_json %s/table_place.json" % (cells, build)],
               check=True)

with open("constr/alzette.lpf") as source, open(build + "/table_place.lpf", "w") as lpf:
    lpf.writelines(line for line in source if "sdram_dq_io" in line)
    lpf.write('LOCATE COMP "clk_i" SITE "W25";\nFREQUENCY PORT "clk_i" 100 MHZ;\n'
              'LOCATE COMP "drive_i" SITE "C1";\nLOCATE COMP "parity_o" SITE "B1";\n')

with open(build + "/table_place.json") as source:
    design = json.load(source)


def place(name, netlist):
    path = "%s/%s.json" % (build, name)
    with open(path, "w") as target:
        json.dump(netlist, target)
    result = subprocess.run(NEXTPNR + ["--json", path, "--write", "%s/%s_placed.json" % (build, name),
                                       "--log", "%s/%s.log" % (build, name)],
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    with open("%s/%s.out" % (build, name), "w") as log:
        log.write(result.stdout)
    return result.returncode, result.stdout


def variant(edit):
    netlist = json.loads(json.dumps(design))
    edit(netlist["modules"]["table_place"]["cells"])
    return netlist


failures = []

# ----------------------------------------------------------------------------
# Whole set of tables
# ----------------------------------------------------------------------------
status, output = place("good", design)
if status != 0:
    failures.append("good: nextpnr exit %d" % status)
else:
    with open(build + "/good_placed.json") as source:
        placed = list(json.load(source)["modules"].values())[0]["cells"]
    slots = {}
    for name, cell in placed.items():
        match = TABLE.match(name)
        if match:
            site = SITE.match(cell["attributes"].get("NEXTPNR_BEL", ""))
            slots.setdefault(int(match.group(1)), []).append((int(match.group(2)), site and site.group(0)))
    rows = {}
    for slot, ebrs in sorted(slots.items()):
        ebrs.sort()
        bels = [bel for ebr, bel in ebrs]
        if [ebr for ebr, bel in ebrs] != [0, 1, 2] or None in bels:
            failures.append("good: slot %d placed as %s" % (slot, ebrs))
            continue
        y = {SITE.match(bel).group(2) for bel in bels}
        x = [int(SITE.match(bel).group(1)) for bel in bels]
        if len(y) != 1 or x != sorted(x) or x[2] - x[0] > 6:
            failures.append("good: slot %d not on three neighbouring sites, %s" % (slot, bels))
        rows.setdefault(y.pop(), []).append(slot)
    if sorted(slots) != list(range(32)):
        failures.append("good: tables placed for slots %s" % sorted(slots))
    if sorted(len(group) for group in rows.values()) != [8, 8, 8, 8]:
        failures.append("good: slots by EBR row %s" % rows)
    if output.count("preplace: DQ bit") != 32:
        failures.append("good: %d capture registers placed" % output.count("preplace: DQ bit"))
    print("table_place_test: good design placed, slots by EBR row %s"
          % ", ".join("Y%s %s-%s" % (y, min(group), max(group)) for y, group in sorted(rows.items())))

# ----------------------------------------------------------------------------
# Planted faults, each must stop the run with its own message
# ----------------------------------------------------------------------------
RENAMED = "core.front.g_table[5].word_table.ram.g_ebr[1].ebr"
MISSING = "core.front.g_table[31].word_table.ram.g_ebr[2].ebr"


def rename(cells):
    cells[RENAMED.replace("g_ebr[1]", "g_ebr_1")] = cells.pop(RENAMED)


def remove(cells):
    del cells[MISSING]


# Every third site of the right half of row Y22, counted from the spine,
# leaves no three free neighbours there.
def block(cells):
    others = sorted(name for name in cells if ".g_other[" in name)
    sites = ["X%d/Y22/EBR%d" % (x, index % 4) for index, x in
             enumerate([69, 71, 73, 75, 78, 80, 82, 84, 87, 89, 91, 93, 96, 98, 100, 102,
                        105, 107, 109, 111, 114, 116, 118, 120])][2::3]
    for name, site in zip(others, sites):
        cells[name]["attributes"]["BEL"] = site


for name, edit, message in [
        ("renamed", rename, r"preplace: 95 word table block RAMs found, 96 expected; missing \(slot, ebr\) \[\(5, 1\)\]"),
        ("missing", remove, r"preplace: 95 word table block RAMs found, 96 expected; missing \(slot, ebr\) \[\(31, 2\)\]"),
        ("blocked", block, r"preplace: free EBR sites for 7 table branches of 4 slots, 8 needed")]:
    status, output = place(name, variant(edit))
    line = [text for text in output.splitlines() if "RuntimeError: preplace" in text]
    if status == 0 or not line or not re.search(message, line[0]):
        failures.append("%s: not refused as expected (exit %d, %s)" % (name, status, line))
    else:
        print("table_place_test: %s refused, %s" % (name, line[0]))

for failure in failures:
    print("table_place_test: FAIL %s" % failure)
print("table_place_test: %d passed, %d failed" % (4 - len({f.split(":")[0] for f in failures}),
                                                len({f.split(":")[0] for f in failures})))
sys.exit(1 if failures else 0)
