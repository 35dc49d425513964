#!/usr/bin/env python3
# ============================================================================
# release_summary.py    Verdict of the full-size release runs
# ============================================================================
"""Usage: release_summary.py RELEASE_DIR KNOWN_MISSES PNR_DIR
       release_summary.py --self-test

Reads the status files that `make release` leaves in RELEASE_DIR (STEP.rc
and STEP.log for each step) and judges each step. Place and route, read from
the route reports below PNR_DIR, passes when
the committed seed (1) and at least one of seeds 2 to 4 meet every clock with
no crossing beyond its bound and no hold violation. Line coverage passes at
90 % and above. Every other step passes on a zero status. A step that missed
must be named in KNOWN_MISSES (one line each: step, then the reason), or the
summary fails. A step that did not run, or left no status, is a miss."""
import os
import re
import sys

STEPS = ["lint", "pins", "synth", "seeds", "gate", "fourstate", "tbtop", "coverage", "full",
         "clustered", "clustered-slow", "heavy", "homology-2k", "homology-8k"]
SEEDS = (1, 2, 3, 4)
COVERAGE_AIM = 90.0
TOTAL = re.compile(r"^total\s+(\d+)\s+(\d+)\s+([\d.]+)%$")


def read(path):
    try:
        return open(path, errors="replace").read()
    except OSError:
        return None


def judge_seeds(folder, pnr_root):
    met = {}
    notes = []
    for seed in SEEDS:
        report = read(os.path.join(pnr_root, "grade8_seed%d" % seed, "route_report.txt"))
        if report is None or "hold violations reported:" not in report:
            met[seed] = False
            notes.append("seed %d: no route report" % seed)
            continue
        misses = [line[len("route_report: "):] for line in report.splitlines()
                  if line.startswith("route_report: ")]
        pads = read(os.path.join(pnr_root, "grade8_seed%d" % seed, "io_report.txt"))
        if pads is None or "every margin positive" not in pads:
            misses.append("pad report missing or failed")
        met[seed] = not misses
        notes.append("seed %d: %s" % (seed, "every clock met" if not misses else "; ".join(misses)))
    passed = met[1] and any(met[seed] for seed in SEEDS[1:])
    return passed, notes


def judge_coverage(folder):
    text = read(os.path.join(folder, "coverage.log"))
    if text is None:
        return False, ["no coverage log"]
    totals = [TOTAL.match(line.strip()) for line in text.splitlines()]
    totals = [match for match in totals if match]
    if not totals:
        return False, ["no total line in the coverage log"]
    figure = float(totals[-1].group(3))
    return figure >= COVERAGE_AIM, ["line coverage %.1f %% of %s lines (aim %.0f %%)"
                                    % (figure, totals[-1].group(1), COVERAGE_AIM)]


def judge(folder, known, pnr_root):
    rows = []
    for step in STEPS:
        status = read(os.path.join(folder, step + ".rc"))
        if status is None or not status.strip().lstrip("-").isdigit():
            rows.append((step, False, ["did not run or left no status"]))
            continue
        if step == "seeds":
            passed, notes = judge_seeds(folder, pnr_root)
        elif step == "coverage":
            passed, notes = judge_coverage(folder)
            passed = passed and int(status) == 0
        else:
            passed, notes = int(status) == 0, ["status %s" % status.strip()]
        rows.append((step, passed, notes))

    unlisted = 0
    out = ["%-16s %-14s %s" % ("step", "result", "figures")]
    for step, passed, notes in rows:
        if passed:
            result = "met" if step not in known else "met, listed"
        elif step in known:
            result = "listed miss"
        else:
            result = "MISSED"
            unlisted += 1
        out.append("%-16s %-14s %s" % (step, result, notes[0]))
        for note in notes[1:]:
            out.append("%-16s %-14s %s" % ("", "", note))
        if not passed and step in known:
            out.append("%-16s %-14s known issue: %s" % ("", "", known[step]))
    out.append("")
    out.append("release: %s" % ("every miss is a listed known issue" if not unlisted
                                else "%d misses not in the known issues" % unlisted))
    return (1 if unlisted else 0), out


def read_known(path):
    known = {}
    for number, line in enumerate(open(path), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        parts = line.split(None, 1)
        if len(parts) != 2 or parts[0] not in STEPS:
            raise ValueError("%s:%d: not a step and a reason: %s" % (path, number, line))
        known[parts[0]] = parts[1]
    return known


# ----------------------------------------------------------------------------
# Self-test on made-up release folders
# ----------------------------------------------------------------------------
def self_test():
    import tempfile
    good_route = "core_clk 101.0 100.0 met\n\nhold violations reported: 0\n"
    bad_route = good_route + "route_report: core_clk at 84.96 MHz against 100.00 MHz\n"
    cases = [
        ("every step met", {}, {}, good_route, 95.0, 0),
        ("pad report failed", {}, {}, good_route, 95.0, 1),
        ("unlisted failing step", {"gate": "1"}, {}, good_route, 95.0, 1),
        ("listed failing step", {"gate": "1"}, {"gate": "reason"}, good_route, 95.0, 0),
        ("missing status", {"fourstate": None}, {}, good_route, 95.0, 1),
        ("coverage below aim", {}, {}, good_route, 89.9, 1),
        ("committed seed missed", {}, {}, bad_route, 95.0, 1),
    ]
    errors = 0
    for name, statuses, known, route, coverage, want in cases:
        with tempfile.TemporaryDirectory() as folder:
            pnr_root = os.path.join(folder, "pnr")
            for seed in SEEDS:
                os.makedirs(os.path.join(pnr_root, "grade8_seed%d" % seed))
                text = route if seed in (1, 3) else bad_route
                open(os.path.join(pnr_root, "grade8_seed%d" % seed, "route_report.txt"), "w").write(text)
                pads = ("io_report: read capture margin negative at 2.11 ns\n" if name == "pad report failed"
                        else "io_report: every pad register in its I/O cell as expected, every margin positive\n")
                open(os.path.join(pnr_root, "grade8_seed%d" % seed, "io_report.txt"), "w").write(pads)
            for step in STEPS:
                status = statuses.get(step, "0")
                if status is not None:
                    open(os.path.join(folder, step + ".rc"), "w").write(status + "\n")
            open(os.path.join(folder, "coverage.log"), "w").write("total 3500 3300 %.1f%%\n" % coverage)
            status, _ = judge(folder, known, pnr_root)
        good = status == want
        print("%-24s status %d  %s" % (name, status, "as expected" if good else "WRONG"))
        errors += not good
    print("release_summary self-test: %s" % ("passed" if not errors else "%d wrong verdicts" % errors))
    return 1 if errors else 0


def main():
    if len(sys.argv) == 2 and sys.argv[1] == "--self-test":
        return self_test()
    if len(sys.argv) != 4:
        print(__doc__)
        return 2
    folder, known_path, pnr_root = sys.argv[1:]
    try:
        known = read_known(known_path)
    except (OSError, ValueError) as error:
        print("release_summary: %s" % error)
        return 1
    status, out = judge(folder, known, pnr_root)
    print("\n".join(out))
    return status


if __name__ == "__main__":
    sys.exit(main())
