#!/usr/bin/env python3
# ============================================================================
# mutants.py    Planted-bug table: draw, apply and run
# ============================================================================
"""Planted bugs that the project's checks must catch.

  mutants.py draw --seed S --rtl N --constraints N --flow N
                                                     append rows to the table
  mutants.py apply ID DIR                            write the mutated tree to DIR
  mutants.py run [ID ...]                            apply each row and run its check

A row names a file, the text of one line and its occurrence among equal lines,
and a fault from the fixed operator list, so that the fault follows the line
when it is moved. Rows are only ever added. A row whose line is gone fails the
run, because a row may leave the table only when its logic is deleted, and that
is done by hand with the reason in the commit.
"""
import argparse
import os
import random
import re
import shutil
import subprocess
import sys

TABLE = "tests/mutants.tsv"
COLUMNS = ["id", "file", "occurrence", "operator", "line", "check", "status"]

# ----------------------------------------------------------------------------
# Operators
# ----------------------------------------------------------------------------
# Each operator sees only the code of a line, never its trailing comment.
def code_only(operator):
    def apply(text):
        cut = text.find("//")
        code, comment = (text, "") if cut < 0 else (text[:cut], text[cut:])
        mutated = operator(code)
        return None if mutated is None else mutated + comment
    return apply


def op_eq_ne(text):
    if " == " in text:
        return text.replace(" == ", " != ", 1)
    if " != " in text:
        return text.replace(" != ", " == ", 1)
    return None


def op_and_or(text):
    if " && " in text:
        return text.replace(" && ", " || ", 1)
    if " || " in text:
        return text.replace(" || ", " && ", 1)
    return None


def op_plus_minus(text):
    if re.search(r"<=|=", text) and " + " in text:
        return text.replace(" + ", " - ", 1)
    return None


def op_less_greater(text):
    if " < " in text:
        return text.replace(" < ", " >= ", 1)
    if " > " in text:
        return text.replace(" > ", " <= ", 1)
    return None


def op_const_inc(text):
    match = re.search(r"(?<![\w'.])(\d+)'d(\d+)\b", text) or re.search(r"(?<![\w'.\[:])(\d+)(?![\w'.\]:])", text)
    if not match:
        return None
    if match.re.pattern.startswith("(?<![\\w'.])(\\d+)'d"):
        value = int(match.group(2)) + 1
        return text[:match.start()] + f"{match.group(1)}'d{value}" + text[match.end():]
    value = int(match.group(1)) + 1
    return text[:match.start()] + str(value) + text[match.end():]


def op_invert_if(text):
    match = re.search(r"\bif \((.*)\)", text)
    if not match or "else" in text[:match.start()]:
        return None
    return text[:match.start()] + f"if (!({match.group(1)}))" + text[match.end():]


def op_lpf_iotype(text):
    if "IO_TYPE=LVCMOS33" in text:
        return text.replace("IO_TYPE=LVCMOS33", "IO_TYPE=LVCMOS25", 1)
    return None


def op_lpf_site(text):
    match = re.search(r'SITE "([A-Z]+)(\d+)"', text)
    if not match:
        return None
    return text[:match.start()] + f'SITE "{match.group(1)}{int(match.group(2)) % 26 + 1}"' + text[match.end():]


def op_lpf_freq(text):
    match = re.search(r"(\d+) MHZ", text)
    if not match:
        return None
    return text[:match.start()] + f"{int(match.group(1)) // 2} MHZ" + text[match.end():]


# Flow settings: a synthesis command or a nextpnr option of the pack step.
# A dropped option takes its value with it, and the line keeps its indent,
# which a make recipe needs.
def op_flow_drop_option(text):
    indent = text[:len(text) - len(text.lstrip())]
    tokens = text.split()
    for index, token in enumerate(tokens[1:], start=1):
        if not token.startswith("-"):
            continue
        cut = 1
        if index + 1 < len(tokens) and not tokens[index + 1].startswith("-") and tokens[index + 1] != "\\":
            cut = 2
        return indent + " ".join(tokens[:index] + tokens[index + cut:])
    return None


def op_flow_const_inc(text):
    match = re.search(r"(?<![\w$(])(\d+)", text)
    if not match:
        return None
    return text[:match.start()] + str(int(match.group(1)) + 1) + text[match.end():]


def op_flow_device(text):
    for old, new in (("--85k", "--45k"), ("CABGA554", "CABGA381")):
        if old in text:
            return text.replace(old, new, 1)
    return None


RTL_OPERATORS = {
    "eq_ne": code_only(op_eq_ne),
    "and_or": code_only(op_and_or),
    "plus_minus": code_only(op_plus_minus),
    "less_greater": code_only(op_less_greater),
    "const_inc": code_only(op_const_inc),
    "invert_if": code_only(op_invert_if),
}
LPF_OPERATORS = {
    "lpf_iotype": op_lpf_iotype,
    "lpf_site": op_lpf_site,
    "lpf_freq": op_lpf_freq,
}
FLOW_OPERATORS = {
    "flow_drop_option": op_flow_drop_option,
    "flow_const_inc": op_flow_const_inc,
    "flow_device": op_flow_device,
}
OPERATORS = {**RTL_OPERATORS, **LPF_OPERATORS, **FLOW_OPERATORS}

UNIT_FOLDERS = ["dispatch", "ext", "front", "host", "loader", "sdram"]

# Unit test target that covers each RTL folder; the pin check covers the LPF
CHECKS = {
    "rtl/front": "tb-front",
    "rtl/dispatch": "tb-dispatch",
    "rtl/ext": "tb-ext",
    "rtl/loader": "tb-loader",
    "rtl/sdram": "tb-sdram",
    "rtl/host": "tb-host",
    "rtl/top": "tb-top-short",
    "rtl/common": "tb-top-short",
    "constr": "pins",
    "flow/synth.ys": "pack-check",
    "Makefile": "pack-check",
}

# A check of several steps, each of which must pass. The pack check is the one
# that CI runs after packing.
CHECK_STEPS = {
    "pack-check": [["make", "pack", "BUILD=build"],
                   ["python3", "flow/check_pack.py", "build/pack/nextpnr.log"]],
}

# Flow settings that CI exercises: the synthesis script and the nextpnr
# options of the pack step. The place-and-route options are left out, because
# no CI check runs place and route.
FLOW_LINES = {
    "flow/synth.ys": re.compile(r"^\s*\w"),
    "Makefile": re.compile(r"^DEVICE\s*:=|nextpnr-ecp5 .*--pack-only"),
}

# A check that runs past this is not a catch
CHECK_LIMIT_S = 1800


# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------
def read_table():
    if not os.path.exists(TABLE):
        return []
    rows = []
    for line in open(TABLE).read().splitlines():
        if not line or line.startswith("#"):
            continue
        fields = line.split("\t")
        if fields[0] == "id":
            continue
        if len(fields) != len(COLUMNS):
            sys.exit(f"mutants: malformed row: {line}")
        rows.append(dict(zip(COLUMNS, fields)))
    return rows


def write_table(rows):
    with open(TABLE, "w") as handle:
        handle.write("# Planted bugs, drawn by scripts/mutants.py; rows are only added\n")
        handle.write("\t".join(COLUMNS) + "\n")
        for row in rows:
            handle.write("\t".join(row[column] for column in COLUMNS) + "\n")


def code_lines(path):
    lines = open(path).read().splitlines()
    pattern = FLOW_LINES.get(path)
    for index, raw in enumerate(lines):
        text = raw.strip()
        if not text or text.startswith("//") or text.startswith("#"):
            continue
        if pattern and not pattern.search(raw):
            continue
        yield index, raw


def check_for(path):
    for prefix, check in CHECKS.items():
        if path.startswith(prefix):
            return check
    return None


def draw(args):
    rows = read_table()
    taken = {(row["file"], row["line"]) for row in rows}
    rng = random.Random(args.seed)
    # Units whose own testbench runs in a few minutes; the top level and the
    # crossing cells are left to the top-level testbench, which is too long
    # to run once per planted bug.
    rtl_files = sorted(os.path.join("rtl", folder, name)
                       for folder in UNIT_FOLDERS
                       for name in os.listdir(os.path.join("rtl", folder))
                       if name.endswith(".sv") and not name.endswith("_pkg.sv"))
    plan = [("rtl", rtl_files, RTL_OPERATORS)] * args.rtl + [("lpf", ["constr/alzette.lpf"], LPF_OPERATORS)] * args.constraints
    plan += [("flow", sorted(FLOW_LINES), FLOW_OPERATORS)] * args.flow
    next_id = max([int(row["id"][1:]) for row in rows] + [0]) + 1
    for _kind, files, operators in plan:
        for _attempt in range(1000):
            path = rng.choice(files)
            candidates = [(index, raw) for index, raw in code_lines(path)
                          if (path, raw.strip()) not in taken
                          and any(op(raw) for op in operators.values())]
            if not candidates:
                continue
            index, raw = rng.choice(candidates)
            names = sorted(name for name, op in operators.items() if op(raw))
            name = rng.choice(names)
            text = raw.strip()
            occurrence = sum(1 for _i, other in code_lines(path) if other.strip() == text and _i < index)
            rows.append({"id": f"M{next_id:03d}", "file": path, "occurrence": str(occurrence),
                         "operator": name, "line": text, "check": check_for(path), "status": "open"})
            taken.add((path, text))
            next_id += 1
            break
        else:
            sys.exit("mutants: no line found for a draw")
    write_table(rows)
    return 0


def apply(row, destination):
    if os.path.exists(destination):
        shutil.rmtree(destination)
    ignore = shutil.ignore_patterns("build", ".git")
    shutil.copytree(".", destination, ignore=ignore, symlinks=False)
    path = os.path.join(destination, row["file"])
    lines = open(path).read().split("\n")
    seen = 0
    for index, raw in enumerate(lines):
        if raw.strip() == row["line"]:
            if seen == int(row["occurrence"]):
                mutated = OPERATORS[row["operator"]](raw)
                if mutated is None or mutated == raw:
                    raise SystemExit(f"mutants: {row['id']}: operator does not apply")
                lines[index] = mutated
                open(path, "w").write("\n".join(lines))
                return raw.strip(), mutated.strip()
            seen += 1
    raise SystemExit(f"mutants: {row['id']}: line not found in {row['file']}")


# Gives the first failing step's status, 0 when every step passed, or None
# when a step ran past the limit
def run_steps(steps, destination, handle):
    for step in steps:
        handle.write(f"mutants: {' '.join(step)}\n")
        handle.flush()
        process = subprocess.Popen(step, cwd=destination, stdout=handle, stderr=subprocess.STDOUT,
                                   start_new_session=True)
        try:
            status = process.wait(timeout=CHECK_LIMIT_S)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, 9)
            process.wait()
            return None
        if status != 0:
            return status
    return 0


# A fault in the pack options leaves synthesis as it is, so the netlist of the
# working tree is taken when present. The stage stamp still decides whether
# it is current.
def reuse_netlist(destination):
    source = os.path.join("build", "synth")
    files = ["alzette.json", "stamp"]
    if not all(os.path.exists(os.path.join(source, name)) for name in files):
        return
    target = os.path.join(destination, "build", "synth")
    os.makedirs(target, exist_ok=True)
    for name in files:
        shutil.copy2(os.path.join(source, name), os.path.join(target, name))


def run(args):
    rows = read_table()
    if not rows:
        print("mutants: the table is empty")
        return 1
    selected = [row for row in rows if not args.ids or row["id"] in args.ids]
    caught = missed = 0
    for row in selected:
        if row["status"].startswith("equivalent"):
            print(f"mutants: {row['id']} listed as {row['status']}, not run")
            continue
        destination = os.path.abspath(os.path.join("build", "mutants", row["id"]))
        before, after = apply(row, destination)
        print(f"mutants: {row['id']} {row['file']}: '{before}' -> '{after}', check {row['check']}")
        if row["file"] == "Makefile":
            reuse_netlist(destination)
        log = os.path.join(destination, "check.log")
        steps = CHECK_STEPS.get(row["check"], [["make", row["check"], "BUILD=build"]])
        with open(log, "w") as handle:
            result = run_steps(steps, destination, handle)
        if result is None:
            missed += 1
            print(f"mutants: {row['id']} MISSED, its check ran past {CHECK_LIMIT_S} s, log in {log}")
        elif result != 0:
            caught += 1
            print(f"mutants: {row['id']} caught")
        else:
            missed += 1
            print(f"mutants: {row['id']} MISSED, log in {log}")
    print(f"{caught} passed, {missed} failed")
    return 1 if missed else 0


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    draw_parser = sub.add_parser("draw")
    draw_parser.add_argument("--seed", type=int, required=True)
    draw_parser.add_argument("--rtl", type=int, default=2)
    draw_parser.add_argument("--constraints", type=int, default=1)
    draw_parser.add_argument("--flow", type=int, default=0)
    apply_parser = sub.add_parser("apply")
    apply_parser.add_argument("id")
    apply_parser.add_argument("destination")
    run_parser = sub.add_parser("run")
    run_parser.add_argument("ids", nargs="*")
    args = parser.parse_args()

    if args.command == "draw":
        return draw(args)
    if args.command == "apply":
        row = next((row for row in read_table() if row["id"] == args.id), None)
        if row is None:
            sys.exit(f"mutants: no row {args.id}")
        print(apply(row, args.destination))
        return 0
    return run(args)


if __name__ == "__main__":
    sys.exit(main())
