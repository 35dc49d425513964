#!/usr/bin/env python3
# ============================================================================
# path_survey.py    Failing register groups of a routed design
# ============================================================================
"""Usage: path_survey.py REPORT_JSON [LIMIT]

nextpnr prints one critical path for each clock. Its JSON report, written
with --detailed-timing-report, also gives for every net that feeds a
register, block RAM or pad the earliest and latest arrival at each of those
endpoints. This script lists the endpoint groups (a register's name without
its bit index) whose latest arrival from their own clock is later than the
clock period, so that one routed run names every group to answer.

The latest arrival of each clock that misses its period must equal
nextpnr's own figure to within 0.01 ns, and the script fails otherwise, on a
missing section, or on an endpoint clock without a constraint. A clock that
meets its period can differ, because nextpnr also counts paths to pads that
the net list of the report leaves out. Paths between clocks are left to
route_report.py."""
import collections
import json
import re
import sys

TOLERANCE = 0.01


def fail(message):
    print("path_survey: %s" % message)
    sys.exit(1)


def group_of(cell):
    name = re.sub(r"_TRELLIS_FF_Q(_\d+)?$", "", cell)
    name = re.sub(r"_TRELLIS_FF_(CE|LSR)(_\d+)?$", "", name)
    name = re.sub(r"\$.*$", "", name)
    return re.sub(r"\[\d+\]", "[*]", name)


def main():
    if len(sys.argv) not in (2, 3):
        fail(__doc__)
    limit = int(sys.argv[2]) if len(sys.argv) == 3 else 40

    try:
        report = json.load(open(sys.argv[1]))
    except (OSError, ValueError) as error:
        fail(str(error))
    for section in ("fmax", "detailed_net_timings"):
        if section not in report:
            fail("report has no %s section (run nextpnr with --detailed-timing-report)" % section)

    period = {}
    for clock, figures in report["fmax"].items():
        period["posedge " + clock] = (1000.0 / figures["constraint"], 1000.0 / figures["achieved"])

    # Latest arrival at each endpoint from its own clock
    latest = collections.defaultdict(float)
    failing = collections.defaultdict(list)
    for net in report["detailed_net_timings"]:
        for end in net["endpoints"]:
            clock = end["event"]
            if clock != net["event"] or clock.startswith("<"):
                continue
            if clock not in period:
                fail("no constraint for endpoint clock %s" % clock)
            arrival = max(end["delay"])
            latest[clock] = max(latest[clock], arrival)
            slack = period[clock][0] - arrival
            if slack < 0:
                failing[(clock, group_of(end["cell"]), end["port"])].append((slack, net["net"]))

    # Agreement with nextpnr
    status = 0
    print("%-42s %9s %9s %9s" % ("clock", "period", "survey", "nextpnr"))
    for clock, (target, achieved) in sorted(period.items()):
        if clock not in latest:
            print("%-42s %9.3f %9s %9.3f  no endpoint" % (clock, target, "-", achieved))
            continue
        agree = abs(latest[clock] - achieved) <= TOLERANCE
        print("%-42s %9.3f %9.3f %9.3f%s" % (clock, target, latest[clock], achieved,
                                             "" if agree else "  differs"))
        if not agree and achieved > target:
            status = 1

    print()
    print("failing endpoint groups, worst first (slack in ns)")
    print("%-12s %6s %8s  %-64s %s" % ("clock", "ends", "slack", "endpoint group.port", "worst net"))
    rows = []
    for (clock, group, port), ends in failing.items():
        slack, net = min(ends)
        rows.append((slack, clock.replace("posedge $glbnet$", ""), len(ends), group + "." + port, net))
    rows.sort()
    for slack, clock, count, name, net in rows[:limit]:
        print("%-12s %6d %8.2f  %-64s %s" % (clock, count, slack, name, net))

    by_unit = collections.Counter()
    for slack, clock, count, name, net in rows:
        parts = name.split(".")
        by_unit[(clock, ".".join(parts[:2]) if parts[0] == "core" else parts[0])] += count
    print()
    print("failing endpoints by clock and unit")
    for (clock, unit), count in sorted(by_unit.items(), key=lambda item: -item[1]):
        print("%-12s %-40s %6d" % (clock, unit, count))
    print()
    print("path_survey: %d failing endpoint groups, %d endpoints" %
          (len(rows), sum(row[2] for row in rows)))
    sys.exit(status)


main()
