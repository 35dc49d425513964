#!/usr/bin/env python3
# ============================================================================
# coverage_report.py    Line coverage of the RTL against its minimum
# ============================================================================
import argparse
import os
import subprocess
import sys
import tempfile

RECORDS = {"TN", "SF", "DA", "LF", "LH", "BRDA", "BRF", "BRH", "FN", "FNDA", "FNF", "FNH"}


def fail(message):
    print(f"coverage_report: FAIL: {message}")
    sys.exit(1)


def read_info(info, rtl):
    lines = {}
    current = None
    try:
        handle = open(info)
    except OSError as error:
        fail(f"cannot read {info}: {error.strerror}")
    with handle:
        for number, text in enumerate(handle, 1):
            text = text.strip()
            if not text or text == "end_of_record":
                continue
            record, _, value = text.partition(":")
            if record not in RECORDS:
                fail(f"{info} line {number} not understood: {text[:60]}")
            if record == "SF":
                path = os.path.realpath(value)
                current = lines.setdefault(path, {}) if path.startswith(rtl + os.sep) else None
            elif record == "DA" and current is not None:
                fields = value.split(",")
                if len(fields) < 2 or not fields[0].isdigit() or not fields[1].isdigit():
                    fail(f"{info} line {number} not understood: {text[:60]}")
                line, count = int(fields[0]), int(fields[1])
                current[line] = max(current.get(line, 0), count)
    return lines


# Bad inputs that must fail, and two that must pass
SELF_TESTS = [
    ("nine of ten lines", "SF:{rtl}/unit/alz_a.sv\n" + "".join(f"DA:{n},{int(n != 4)}\n" for n in range(1, 11)), 0),
    ("every line", "TN:\nSF:{rtl}/unit/alz_a.sv\nDA:3,7\nBRDA:3,0,0,1\nend_of_record\n", 0),
    ("eight of ten lines", "SF:{rtl}/unit/alz_a.sv\n" + "".join(f"DA:{n},{int(n > 2)}\n" for n in range(1, 11)), 1),
    ("no RTL lines", "SF:/elsewhere/alz_a.sv\nDA:1,1\n", 1),
    ("empty info", "", 1),
    ("unparsed line", "SF:{rtl}/unit/alz_a.sv\nDA:1,1\nline 2 hit\n", 1),
    ("unparsed count", "SF:{rtl}/unit/alz_a.sv\nDA:1,x\n", 1),
]


def self_test():
    failures = 0
    with tempfile.TemporaryDirectory() as folder:
        rtl = os.path.join(folder, "rtl")
        os.makedirs(os.path.join(rtl, "unit"))
        for name in ("alz_a.sv", "alz_unit_pkg.sv"):
            open(os.path.join(rtl, "unit", name), "w").close()
        info = os.path.join(folder, "coverage.info")
        cases = SELF_TESTS + [("file missing from the info", SELF_TESTS[1][1], 1)]
        for index, (name, text, expected) in enumerate(cases):
            if index == len(SELF_TESTS):
                open(os.path.join(rtl, "unit", "alz_b.sv"), "w").close()
            with open(info, "w") as handle:
                handle.write(text.replace("{rtl}", rtl))
            result = subprocess.run([sys.executable, os.path.abspath(__file__), info, rtl],
                                    capture_output=True, text=True)
            # A crash is not a judgement, so a failure must carry its reason
            if result.returncode == 0:
                status, outcome = 0, "passed"
            elif "coverage_report: FAIL:" in result.stdout:
                status, outcome = 1, "failed"
            else:
                status, outcome = 2, f"crashed with status {result.returncode}"
            if status != expected:
                failures += 1
            print(f"self-test: {name:<28} {outcome}, {'as expected' if status == expected else 'WRONG'}")
    if failures:
        fail(f"self-test: {failures} of {len(cases)} inputs judged wrongly")
    print(f"self-test: all {len(cases)} inputs judged as expected")


def main():
    if sys.argv[1:] == ["--self-test"]:
        self_test()
        return
    parser = argparse.ArgumentParser(description="Line coverage of the RTL from a coverage info file")
    parser.add_argument("info")
    parser.add_argument("rtl")
    parser.add_argument("--minimum", type=float, default=90.0, help="lowest passing line coverage in percent")
    args = parser.parse_args()

    rtl = os.path.realpath(args.rtl)
    lines = read_info(args.info, rtl)
    lines = {path: found for path, found in lines.items() if found}
    if not lines:
        fail(f"no RTL lines under {rtl} in {args.info}")

    # A source missing from the info would raise the figure unseen
    sources = []
    for folder, _, names in os.walk(rtl):
        sources += [os.path.join(folder, name) for name in names
                    if name.endswith(".sv") and not name.endswith("_pkg.sv")]
    missing = sorted(os.path.relpath(path, rtl) for path in sources if os.path.realpath(path) not in lines)

    total = hit = 0
    print(f"{'file':<40} {'lines':>7} {'hit':>7} {'cover':>7}")
    for path in sorted(lines):
        found = len(lines[path])
        covered = sum(1 for count in lines[path].values() if count > 0)
        total += found
        hit += covered
        print(f"{os.path.relpath(path, os.path.dirname(rtl)):<40} {found:>7} {covered:>7} "
              f"{100.0 * covered / found:>6.1f}%")
    cover = 100.0 * hit / total
    print(f"{'total':<40} {total:>7} {hit:>7} {cover:>6.1f}%")

    if missing:
        fail(f"RTL files with no lines in the info: {', '.join(missing)}")
    if cover < args.minimum:
        fail(f"line coverage {cover:.1f} % is below the minimum of {args.minimum:.0f} %")
    print(f"coverage_report: passed, {cover:.1f} % of {total} lines against a minimum of {args.minimum:.0f} %")


if __name__ == "__main__":
    main()
