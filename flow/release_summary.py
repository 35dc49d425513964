#!/usr/bin/env python3
# ============================================================================
# release_summary.py    Verdict of the full-size release runs
# ============================================================================
"""Usage: release_summary.py RELEASE_DIR KNOWN_MISSES ATTEMPT_RECORD
       release_summary.py --self-test

Reads the status files that `make release` leaves in RELEASE_DIR (STEP.rc
and STEP.log for each step) and, for each place-and-route seed, the route
report, pad report, path survey, netlist digest and step status copied to
gradeG/seedN_route_report.txt, _io_report.txt, _path_survey.txt,
_netlist.txt and _status.txt. The status file gives the exit status of
nextpnr, route_report, path_survey, io_report and ecppack, and of the test
that the bitstream is not empty.

A seed passes when it meets every clock, crossing bound, hold and pad
budget, its bitstream was packed and written, its path survey ended on
its verdict line with status 0, and each report's status agrees with the
failures that it lists. nextpnr may end with status 1 only on a missed
clock, and with status 0 only when no clock is missed. Place and route of a
grade passes when every seed of both grades placed the same netlist and the
committed seed (1) and at least one of seeds 2 to 4 pass. Line coverage
passes at 90 % and above. Every other step passes on a zero status.

A step that missed passes only as a listed miss. KNOWN_MISSES then lists
every kind of miss the step may show, each with the worst figure accepted,
and every failing check of a simulation step by its message. A new kind of
miss, a figure worse than the one accepted, a failing step without the
figures that its entry needs, or a timing miss that names fewer than three
attempts of ATTEMPT_RECORD, fails the summary. A step that did not run or
left no status is a miss."""
import os
import re
import shlex
import sys

GRADES = (8, 7)
SEEDS = (1, 2, 3, 4)
LONG = ["clustered", "clustered-slow", "heavy", "homology-2k", "homology-8k"]
STEPS = (["lint", "pins", "synth"] + ["seeds-grade%d" % grade for grade in GRADES]
         + ["gate", "fourstate", "tbtop", "coverage", "full"] + LONG)
COVERAGE_AIM = 90.0
ATTEMPTS_NEEDED = 3

# Kind of miss: number of names, direction in which a figure is worse
KINDS = {
    "fmax":     (1, "lower"),
    "crossing": (2, "higher"),
    "hold":     (0, "higher"),
    "pads":     (1, None),
    "rate":     (0, "lower"),
    "freeze":   (0, "higher"),
    "coverage": (0, "lower"),
    "check":    (1, None),
}
PAD_WORSE = {"read_capture": "lower", "write_beat": "lower", "bridge_enable": "higher",
             "capture_route": "higher"}
TIMING_KINDS = ("fmax", "crossing", "hold", "pads")

TOTAL = re.compile(r"^total\s+(\d+)\s+(\d+)\s+([\d.]+)%$")
CLOCK_ROW = re.compile(r"^(\S+)\s+([\d.]+)\s+([\d.]+)\s+(met|missed)$")
CROSSING_ROW = re.compile(r"^(\S+)\s+(\S+)\s+([\d.]+)\s+([\d.]+)\s+(met|missed)$")
HOLD_ROW = re.compile(r"^hold violations reported: (\d+)$")
CAPTURE_ROW = re.compile(r"phase [\d.]+ deg \([\d.]+ ns\): setup (-?[\d.]+) ns, hold (-?[\d.]+) ns")
RATE_ROW = re.compile(r"^rate: .*?([\d.]+) bases per core cycle.*freeze cycles (\d+)$")
STALL_ROW = re.compile(r"^stalls: pending buffer (\d+), release log (\d+), queue (\d+), lane FIFO (\d+);")
FAIL_ROW = re.compile(r"^\s*FAIL \[[^\]]*\] \S+:\d+ at [\d.]+ us: (.*)$")
NUMBER = re.compile(r"-?\d[\d,]*(\.\d+)?")
STATUS_ROW = re.compile(r"^(\S+)\s+(\d+)$")
SURVEY_END = re.compile(r"^path_survey: \d+ failing endpoint groups, \d+ endpoints$")
SURVEY_DIFFERS = re.compile(r"^posedge \$glbnet\$(\S+)\s+([\d.]+)\s+[\d.]+\s+([\d.]+)\s+differs$")
PNR_STEPS = ("nextpnr", "route_report", "path_survey", "io_report", "ecppack", "bitstream")


def read(path):
    try:
        return open(path, errors="replace").read()
    except OSError:
        return None


def normal(text):
    return NUMBER.sub("#", text.strip())


# ----------------------------------------------------------------------------
# Known misses
# ----------------------------------------------------------------------------
def read_known(path):
    """Returns {step: {"reason": text, "misses": {key: (figure, attempts)}}}."""
    known = {}
    for number, line in enumerate(open(path), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        where = "%s:%d" % (path, number)
        try:
            words = shlex.split(line)
        except ValueError as error:
            raise ValueError("%s: %s" % (where, error))
        if len(words) < 3 or words[0] not in STEPS:
            raise ValueError("%s: not a step, a kind and its figure: %s" % (where, line))
        step, kind = words[0], words[1]
        entry = known.setdefault(step, {"reason": None, "misses": {}})
        if kind == "reason":
            entry["reason"] = " ".join(words[2:])
            continue
        if kind not in KINDS:
            raise ValueError("%s: unknown kind of miss '%s'" % (where, kind))
        names, _ = KINDS[kind]
        rest = words[2:]
        attempts = []
        if "attempts" in rest:
            split = rest.index("attempts")
            rest, attempts = rest[:split], rest[split + 1:]
        if kind == "check":
            if len(rest) != 1:
                raise ValueError("%s: a check takes one quoted message" % where)
            key, figure = ("check", normal(rest[0])), None
        else:
            if len(rest) != names + 1:
                raise ValueError("%s: %s takes %d names and a figure" % (where, kind, names))
            key = tuple([kind] + rest[:names])
            if kind == "pads" and rest[0] not in PAD_WORSE:
                raise ValueError("%s: unknown pad check '%s'" % (where, rest[0]))
            try:
                figure = float(rest[names])
            except ValueError:
                raise ValueError("%s: figure '%s' is not a number" % (where, rest[names]))
        entry["misses"][key] = (figure, attempts)
    for step, entry in known.items():
        if entry["reason"] is None:
            raise ValueError("%s: step %s has no reason line" % (path, step))
        if not entry["misses"]:
            raise ValueError("%s: step %s lists no miss" % (path, step))
    return known


def recorded_attempts(record):
    return set(re.findall(r"^\|\s*([A-Z][A-Za-z0-9]*)\s*\|", record, re.M))


def attempt_problems(entry, recorded):
    problems = []
    for key, (_, attempts) in sorted(entry["misses"].items()):
        if key[0] not in TIMING_KINDS:
            continue
        if len(set(attempts)) < ATTEMPTS_NEEDED:
            problems.append("%s stands on %d attempts (%s), %d are needed"
                            % (describe(key, None), len(set(attempts)), " ".join(attempts) or "none",
                               ATTEMPTS_NEEDED))
        missing = [name for name in attempts if name not in recorded]
        if missing:
            problems.append("%s names attempts not in the record: %s" % (describe(key, None), " ".join(missing)))
    return problems


def worse_direction(key):
    if key[0] == "pads":
        return PAD_WORSE[key[1]]
    return KINDS[key[0]][1]


# ----------------------------------------------------------------------------
# Misses of one step, each as (key, figure)
# ----------------------------------------------------------------------------
def seed_misses(route, pads, status, survey):
    return route_misses(route) + pad_misses(pads) + step_misses(status, survey, route, pads)


def route_misses(route):
    misses = []
    if route is None:
        return [(("check", "no route report"), None)]
    clocks = crossings = 0
    for line in route.splitlines():
        line = line.strip()
        match = CLOCK_ROW.match(line)
        if match:
            clocks += 1
            if match.group(4) == "missed":
                misses.append((("fmax", match.group(1)), float(match.group(2))))
            continue
        match = CROSSING_ROW.match(line)
        if match:
            crossings += 1
            if match.group(5) == "missed":
                misses.append((("crossing", match.group(1), match.group(2)), float(match.group(3))))
            continue
        match = HOLD_ROW.match(line)
        if match and int(match.group(1)):
            misses.append((("hold",), float(match.group(1))))
    failures = [line[len("route_report: "):] for line in route.splitlines()
                if line.startswith("route_report: ")]
    explained = [f for f in failures if re.match(r"^(\S+ at [\d.]+ MHz against|crossing |\d+ hold violations$)", f)]
    for failure in failures:
        if failure not in explained:
            misses.append((("check", normal("route report: " + failure)), None))
    if "hold violations reported:" not in route or not clocks or not crossings:
        misses.append((("check", "route report incomplete"), None))
    return misses


def pad_misses(pads):
    misses = []
    if pads is None:
        return [(("check", "no pad report"), None)]
    errors = [line[len("io_report: "):] for line in pads.splitlines() if line.startswith("io_report: ")]
    if not errors:
        misses.append((("check", "pad report incomplete"), None))
    for error in errors:
        if error.startswith("every pad register"):
            continue
        match = re.match(r"^read capture margin negative", error)
        if match:
            capture = CAPTURE_ROW.search(pads)
            figure = min(float(capture.group(1)), float(capture.group(2))) if capture else None
            misses.append((("pads", "read_capture"), figure))
            continue
        match = re.match(r"^first write beat setup margin (-?[\d.]+) ns$", error)
        if match:
            misses.append((("pads", "write_beat"), float(match.group(1))))
            continue
        match = re.match(r"^bridge drive enable ([\d.]+) ns$", error)
        if match:
            misses.append((("pads", "bridge_enable"), float(match.group(1))))
            continue
        match = re.match(r"^capture route ([\d.]+) ns on \S+ above the bound", error)
        if match:
            misses.append((("pads", "capture_route"), float(match.group(1))))
            continue
        misses.append((("check", normal("pad report: " + error)), None))
    return misses


def step_misses(status, survey, route, pads):
    """Misses of the step status file and the path survey of one seed."""
    misses = []

    def miss(text):
        misses.append((("check", normal(text)), None))

    # Status of each step of make pnr
    steps = {}
    if status is None:
        miss("no step status")
    else:
        for line in status.splitlines():
            match = STATUS_ROW.match(line.strip())
            if match and match.group(1) in PNR_STEPS and match.group(1) not in steps:
                steps[match.group(1)] = int(match.group(2))
            elif line.strip():
                miss("step status line not understood: " + line.strip())
        for step in PNR_STEPS:
            if step not in steps:
                miss("no %s status" % step)

    # nextpnr fails on a missed clock and on nothing else
    clock_missed = route is not None and any(
        match and match.group(4) == "missed" for match in map(CLOCK_ROW.match, route.splitlines()))
    placed = steps.get("nextpnr")
    if placed == 0 and clock_missed:
        miss("nextpnr status 0 with a missed clock")
    elif placed not in (None, 0) and not (placed == 1 and clock_missed):
        miss("nextpnr status %d without a missed clock" % placed)

    # Report status against the failures it lists
    route_failed = route is not None and any(line.startswith("route_report: ") for line in route.splitlines())
    pads_failed = pads is not None and any(line.startswith("io_report: ") and
                                           not line.startswith("io_report: every pad register")
                                           for line in pads.splitlines())
    for step, text, failed, name in (("route_report", route, route_failed, "route report"),
                                     ("io_report", pads, pads_failed, "pad report")):
        if text is None or steps.get(step) is None:
            continue
        if steps[step] and not failed:
            miss("%s status %d without a listed failure" % (name, steps[step]))
        if failed and not steps[step]:
            miss("%s status 0 with a listed failure" % name)

    # Bitstream
    if steps.get("ecppack"):
        miss("bitstream not packed, ecppack status %d" % steps["ecppack"])
    if steps.get("bitstream"):
        miss("no bitstream written")

    # Path survey and its agreement with nextpnr
    if survey is None:
        miss("no path survey")
    else:
        lines = [line.strip() for line in survey.splitlines() if line.strip()]
        verdict = lines[-1] if lines else ""
        if verdict.startswith("path_survey: ") and not SURVEY_END.match(verdict):
            miss("path survey: " + verdict[len("path_survey: "):])
        elif not SURVEY_END.match(verdict):
            miss("path survey without its verdict line")
    if steps.get("path_survey"):
        differs = [match.group(1) for match in map(SURVEY_DIFFERS.match, (survey or "").splitlines())
                   if match and float(match.group(3)) > float(match.group(2))]
        miss("path survey status %d%s" % (steps["path_survey"], " (differs from nextpnr on %s)" %
                                          " ".join(differs) if differs else ""))
    return misses


def netlist_digest(folder, grade, seed):
    text = read(os.path.join(folder, "grade%d" % grade, "seed%d_netlist.txt" % seed)) or ""
    match = re.match(r"^([0-9a-f]{64})\s", text)
    return match.group(1) if match else None


def judge_seeds(folder, grade):
    met = {}
    misses = []
    notes = []
    for seed in SEEDS:
        base = os.path.join(folder, "grade%d" % grade, "seed%d_" % seed)
        found = seed_misses(read(base + "route_report.txt"), read(base + "io_report.txt"),
                            read(base + "status.txt"), read(base + "path_survey.txt"))

        # Every seed of both grades places the one netlist
        digest = netlist_digest(folder, grade, seed)
        if digest is None or digest != netlist_digest(folder, GRADES[0], 1):
            found.append((("check", "netlist missing or not that of grade %d seed 1" % GRADES[0]), None))
        met[seed] = not found
        misses += found
        notes.append("seed %d: %s" % (seed, "every clock and pad budget met, packed, surveyed" if not found else
                                      "; ".join(describe(key, figure) for key, figure in found)))
    passed = met[1] and any(met[seed] for seed in SEEDS[1:])
    return passed, misses, notes


def judge_simulation(text, status, long_run):
    misses = []
    for line in text.splitlines():
        match = FAIL_ROW.match(line)
        if match:
            key = ("check", normal(match.group(1)))
            if (key, None) not in misses:
                misses.append((key, None))
    if long_run:
        rates = [RATE_ROW.match(line.strip()) for line in text.splitlines()]
        rates = [match for match in rates if match]
        stalls = [STALL_ROW.match(line.strip()) for line in text.splitlines()]
        stalls = [match for match in stalls if match]
        if not rates or not stalls:
            misses.append((("check", "no rate or stall line"), None))
        else:
            # Freeze cycles of the load, without the lane FIFO's first fill
            misses.append((("rate",), float(rates[-1].group(1))))
            misses.append((("freeze",), float(sum(int(stalls[-1].group(i)) for i in (1, 2, 3)))))
    if not [m for m in misses if m[0][0] == "check"]:
        misses.append((("check", "status %s without a failing check" % status), None))
    return misses


def judge_coverage(folder):
    text = read(os.path.join(folder, "coverage.log"))
    if text is None:
        return False, [(("check", "no coverage log"), None)], ["no coverage log"]
    totals = [TOTAL.match(line.strip()) for line in text.splitlines()]
    totals = [match for match in totals if match]
    if not totals:
        return False, [(("check", "no total line in the coverage log"), None)], ["no coverage total"]
    figure = float(totals[-1].group(3))
    note = "line coverage %.1f %% of %s lines (aim %.0f %%)" % (figure, totals[-1].group(1), COVERAGE_AIM)
    return figure >= COVERAGE_AIM, [(("coverage",), figure)], [note]


def number(figure):
    if figure == int(figure) and abs(figure) >= 1000:
        return "%d" % figure
    return "%g" % figure


def describe(key, figure):
    text = " ".join(key[1:]) if key[0] == "check" else " ".join(key)
    if figure is not None:
        text += " " + number(figure)
    return text


# ----------------------------------------------------------------------------
# A missed step against its entry
# ----------------------------------------------------------------------------
def compare(misses, entry):
    """Returns the reasons why the misses are not those listed."""
    problems = []
    listed = entry["misses"]
    figures = [key for key in listed if key[0] in ("rate", "freeze", "coverage")]

    # Worst figure of each kind over the seeds
    worst = {}
    for key, figure in misses:
        if key not in worst or figure is None or worst[key] is None:
            worst[key] = figure if key not in worst else worst[key]
            continue
        direction = worse_direction(key)
        worst[key] = min(worst[key], figure) if direction == "lower" else max(worst[key], figure)

    for key, figure in worst.items():
        if key[0] in ("rate", "freeze", "coverage") and key not in listed:
            problems.append("no accepted %s recorded (measured %s)" % (key[0], number(figure)))
            continue
        if key not in listed:
            problems.append("new kind of miss: %s" % describe(key, figure))
            continue
        accepted = listed[key][0]
        if accepted is None:
            continue
        if figure is None:
            problems.append("%s: no figure in the report" % describe(key, None))
            continue
        direction = worse_direction(key)
        if (direction == "lower" and figure < accepted) or (direction == "higher" and figure > accepted):
            problems.append("worse figure: %s against %s accepted" % (describe(key, figure), number(accepted)))
    for key in figures:
        if key not in worst:
            problems.append("no %s figure in the log" % key[0])
    return problems


def judge(folder, known, recorded):
    rows = []
    for step in STEPS:
        status = read(os.path.join(folder, step + ".rc"))
        if status is None or not status.strip().lstrip("-").isdigit():
            rows.append((step, False, [(("check", "did not run or left no status"), None)], ["no status"]))
            continue
        status = int(status)
        text = read(os.path.join(folder, step + ".log")) or ""
        if step.startswith("seeds-grade"):
            passed, misses, notes = judge_seeds(folder, int(step[len("seeds-grade"):]))
        elif step == "coverage":
            passed, misses, notes = judge_coverage(folder)
            passed = passed and status == 0
            if status != 0:
                misses += judge_simulation(text, status, False)
        else:
            passed = status == 0
            misses = [] if passed else judge_simulation(text, status, step in LONG)
            notes = ["status %d" % status]
            rate = [RATE_ROW.match(line.strip()) for line in text.splitlines()]
            rate = [match for match in rate if match]
            if rate:
                notes.append("%s bases per core cycle, %s freeze cycles in all" % rate[-1].groups())
        rows.append((step, passed, misses, notes))

    unlisted = 0
    out = ["%-16s %-14s %s" % ("step", "result", "figures")]
    for step, passed, misses, notes in rows:
        problems = []
        if passed:
            result = "met" if step not in known else "met, listed"
        elif step in known:
            problems = compare(misses, known[step]) + attempt_problems(known[step], recorded)
            result = "listed miss" if not problems else "MISSED"
        else:
            result = "MISSED"
            problems = ["not listed: %s" % text for text in
                        sorted(set(describe(key, figure) for key, figure in misses))] or ["not listed"]
        if problems:
            unlisted += 1
        out.append("%-16s %-14s %s" % (step, result, notes[0]))
        for note in notes[1:] + problems:
            out.append("%-16s %-14s %s" % ("", "", note))
        if not passed and step in known and not problems:
            out.append("%-16s %-14s known issue: %s" % ("", "", known[step]["reason"]))
    out.append("")
    out.append("release: %s" % ("every miss is a listed known issue within its recorded figures" if not unlisted
                                else "%d of %d steps missed other than listed" % (unlisted, len(STEPS))))
    return (1 if unlisted else 0), out


# ----------------------------------------------------------------------------
# Self-test on made-up release folders
# ----------------------------------------------------------------------------
ROUTE = """clock          Fmax MHz     target result
core_clk         %(core).2f     100.00 %(core_result)s
sdram_clk        140.00     133.33    met

from               to                  delay ns  bound ns result
core_clk           ext_clk                 4.27     10.00    met
sdram_capture_clk  sdram_clk               1.23      4.60    met

hold violations reported: %(hold)d
%(failures)s"""
SURVEY = """clock                                         period    survey   nextpnr
posedge $glbnet$core_clk                      10.000  %(core)8.3f  %(core)8.3f

path_survey: %(groups)d failing endpoint groups, %(ends)d endpoints
"""
PADS_GOOD = ("  phase 101.25 deg (2.11 ns): setup 0.42 ns, hold 1.03 ns; capture to sdram_clk bound 5.09 ns\n\n"
             "io_report: every pad register in its I/O cell as expected, every margin positive\n")
PADS_SHORT = ("  phase 101.25 deg (2.11 ns): setup %.2f ns, hold 1.03 ns; capture to sdram_clk bound 5.09 ns\n"
              "io_report: read capture margin negative at 2.11 ns\n")
CLUSTERED = ("rate: 134217728 bases in 70630000 core cycles, %.4f bases per core cycle, overhead 3523932 cycles "
             "(5.2 %%), guard 2158, freeze cycles 3523961\n"
             "stalls: pending buffer 0, release log 0, queue %d, lane FIFO 29; overhead allowed 9000 plus the "
             "freeze cycles\n"
             "           FAIL [long.clustered] long_tests.cpp:161 at 712000.000 us: queue freeze cycles %d, "
             "the specification allows none at this load\n%s")
KNOWN = """seeds-grade8  reason "core_clk below 100 MHz"
seeds-grade8  fmax core_clk 94.39  attempts O P R
seeds-grade8  pads read_capture -0.04  attempts S T U
clustered     reason "dispatcher too slow at the densest load"
clustered     rate 1.9002
clustered     freeze 3523932
clustered     check "queue freeze cycles 3523932, the specification allows none at this load"
"""
RECORD = "| O | a |\n| P | b |\n| R | c |\n| S | d |\n| T | e |\n| U | f |\n"


def make_release(folder, core=96.0, capture=0.42, rate=1.9002, freeze=3523932, extra="", hold=0,
                 statuses=None, coverage=95.0, other_netlist=False, all_met=False, seed_steps=None,
                 cut_survey=(), removed=()):
    for grade in GRADES:
        os.makedirs(os.path.join(folder, "grade%d" % grade))
        for seed in SEEDS:
            missed = not all_met and (grade == 8 or seed in (2, 4))
            seed_core = core if missed else 101.0
            seed_hold = hold if seed == 1 else 0
            failures = ["core_clk at %.2f MHz against 100.00 MHz" % seed_core] if missed else []
            failures += ["%d hold violations" % seed_hold] if seed_hold else []
            text = ROUTE % dict(core=seed_core, core_result="missed" if missed else "met", hold=seed_hold,
                                failures="".join("route_report: %s\n" % failure for failure in failures))
            base = os.path.join(folder, "grade%d" % grade, "seed%d_" % seed)
            open(base + "route_report.txt", "w").write(text)
            digest = "%064x" % (1 + (grade == 7 and seed == 3 and other_netlist))
            open(base + "netlist.txt", "w").write(digest + "  build/synth/alzette.json\n")
            short = grade == 8 and seed == 4
            open(base + "io_report.txt", "w").write(PADS_SHORT % capture if short else PADS_GOOD)
            open(base + "path_survey.txt", "w").write(SURVEY % dict(core=1000.0 / seed_core, groups=3 * missed,
                                                                     ends=12 * missed))
            if (grade, seed) in cut_survey:
                open(base + "path_survey.txt", "w").write(SURVEY.split("\n\n")[0] + "\n")
            steps = dict(nextpnr=int(missed), route_report=int(bool(failures)), path_survey=0,
                         io_report=int(short), ecppack=0, bitstream=0)
            steps.update((seed_steps or {}).get((grade, seed), {}))
            open(base + "status.txt", "w").write("".join("%-12s %d\n" % (step, steps[step]) for step in PNR_STEPS))
            for name in removed:
                if name[:2] == (grade, seed):
                    os.remove(base + name[2])
    statuses = statuses or {}
    for step in STEPS:
        status = statuses.get(step, "2" if step == "clustered" else "0")
        if status is not None:
            open(os.path.join(folder, step + ".rc"), "w").write(status + "\n")
    open(os.path.join(folder, "clustered.log"), "w").write(CLUSTERED % (rate, freeze, freeze, extra))
    open(os.path.join(folder, "heavy.log"), "w").write((CLUSTERED % (2.0, 0, 0, "")).split("           FAIL")[0])
    open(os.path.join(folder, "coverage.log"), "w").write("total 3500 3300 %.1f%%\n" % coverage)


def self_test():
    import tempfile
    cases = [
        ("recorded misses", {}, 0, "every miss is a listed known issue"),
        ("lower core_clk", dict(core=94.10), 1, "worse figure: fmax core_clk 94.1 against 94.39"),
        ("worse read capture", dict(capture=-0.10), 1, "worse figure: pads read_capture -0.1 against -0.04"),
        ("lower rate", dict(rate=1.8990), 1, "worse figure: rate 1.899 against 1.9002"),
        ("more freeze cycles", dict(freeze=3600000), 1, "worse figure: freeze 3600000 against 3523932"),
        ("new check in a long run", dict(extra="FAIL [long.clustered] long_tests.cpp:118 at 1.0 us: "
                                           "1 pairs missing against the model\n"), 1,
         "new kind of miss: # pairs missing against the model"),
        ("hold violation", dict(hold=3), 1, "new kind of miss: hold 3"),
        ("unlisted failing step", dict(statuses={"gate": "1"}), 1, "not listed"),
        ("missing status", dict(statuses={"fourstate": None}), 1, "did not run or left no status"),
        ("coverage below aim", dict(coverage=89.9), 1, "not listed"),
        ("grade 7 seed 3 on another netlist", dict(other_netlist=True), 1,
         "not listed: netlist missing or not that of grade 8 seed 1"),
        ("timing miss on two attempts", dict(known=KNOWN.replace("attempts O P R", "attempts O P")), 1,
         "fmax core_clk stands on 2 attempts (O P), 3 are needed"),
        ("attempt not in the record", dict(known=KNOWN.replace("attempts O P R", "attempts O P Q")), 1,
         "names attempts not in the record: Q"),
        ("every seed met, none packed", dict(all_met=True, statuses={"seeds-grade8": "2", "seeds-grade7": "2"},
                                             seed_steps={(grade, seed): dict(ecppack=2, bitstream=1)
                                                         for grade in GRADES for seed in SEEDS}), 1,
         "bitstream not packed, ecppack status #"),
        ("committed seed not packed", dict(seed_steps={(7, 1): dict(ecppack=2, bitstream=1)}), 1,
         "not listed: bitstream not packed, ecppack status #"),
        ("empty bitstream", dict(seed_steps={(7, 1): dict(bitstream=1)}), 1, "not listed: no bitstream written"),
        ("survey failed", dict(seed_steps={(7, 1): dict(path_survey=1)}), 1, "not listed: path survey status #"),
        ("survey without its verdict", dict(cut_survey=[(7, 3)]), 1,
         "not listed: path survey without its verdict line"),
        ("no step status", dict(removed=[(7, 1, "status.txt")]), 1, "not listed: no step status"),
        ("no path survey", dict(removed=[(7, 3, "path_survey.txt")]), 1, "not listed: no path survey"),
    ]
    errors = 0
    with tempfile.TemporaryDirectory() as root:
        known_path = os.path.join(root, "known.txt")
        open(known_path, "w").write(KNOWN)
        known = read_known(known_path)
        recorded = recorded_attempts(RECORD)
        for number, (name, settings, want, want_text) in enumerate(cases):
            folder = os.path.join(root, "case%d" % number)
            case_known = known
            if "known" in settings:
                open(known_path, "w").write(settings.pop("known"))
                case_known = read_known(known_path)
            make_release(folder, **settings)
            status, out = judge(folder, case_known, recorded)
            joined = "\n".join(out)
            good = status == want and want_text in joined
            print("%-28s status %d  %s" % (name, status, "as expected" if good else "WRONG"))
            for line in out:
                if re.search(r"worse figure|new kind|not listed|no status|attempts", line):
                    print("    " + line.strip())
            errors += not good

        # Entries that must be refused
        refused = [
            ("step without a reason", "clustered rate 1.9\n", "has no reason line"),
            ("figure not a number", "clustered reason x\nclustered rate fast\n", "is not a number"),
            ("unknown kind", "clustered reason x\nclustered speed 1.9\n", "unknown kind"),
        ]
        for name, text, want_text in refused:
            open(known_path, "w").write(text)
            try:
                read_known(known_path)
                message = ""
            except ValueError as error:
                message = str(error)
            good = want_text in message
            print("%-28s %s  %s" % (name, "refused" if message else "taken", "as expected" if good else "WRONG"))
            errors += not good
    print("release_summary self-test: %s" % ("passed" if not errors else "%d wrong verdicts" % errors))
    return 1 if errors else 0


def main():
    if len(sys.argv) == 2 and sys.argv[1] == "--self-test":
        return self_test()
    if len(sys.argv) != 4:
        print(__doc__)
        return 2
    folder, known_path, record_path = sys.argv[1:]
    record = read(record_path)
    if record is None:
        print("release_summary: no attempt record %s" % record_path)
        return 1
    try:
        known = read_known(known_path)
    except (OSError, ValueError) as error:
        print("release_summary: %s" % error)
        return 1
    status, out = judge(folder, known, recorded_attempts(record))
    print("\n".join(out))
    return status


if __name__ == "__main__":
    sys.exit(main())
