#!/usr/bin/env python3
# ============================================================================
# route_report.py    Routed timing summary and crossing bounds
# ============================================================================
"""Usage: route_report.py NEXTPNR_LOG

Reads the log of a routed nextpnr-ecp5 run and prints each clock's Fmax
against its target, the largest routed delay of every clock crossing against
its bound (doc/design.rst, section 5.3) and the hold violations. Exits 1 when
the run did not route, a section is missing, a line is not understood, a
clock misses its target, a crossing exceeds its bound or a hold violation is
reported."""
import re
import sys

CLOCKS = {
    "core_clk":                 "core_clk",
    "ext_clk":                  "ext_clk",
    "sdram_clk":                "sdram_clk",
    "sdram_capture_clk":        "sdram_capture_clk",
    "bridge_clk":               "bridge_clk",
    "osc_clk_i$TRELLIS_IO_IN":  "osc_clk",
    "usb_clk_i$TRELLIS_IO_IN":  "usb_clk_i",
}
PERIOD = {"core_clk": 10.0, "ext_clk": 13.333, "sdram_clk": 7.5, "bridge_clk": 10.0,
          "osc_clk": 40.0, "usb_clk_i": 10.0}
# The read capture is a fixed phase, not a synchronizer
FIXED_BOUND = {("sdram_capture_clk", "sdram_clk"): 4.6}

FMAX = re.compile(r"^(?:Info|Warning|ERROR): Max frequency for clock +'\$glbnet\$(\S+)': "
                  r"([\d.]+) MHz \((PASS|FAIL) at ([\d.]+) MHz\)")
DELAY = re.compile(r"^Info: Max delay (.+?) +-> (.+?) *: ([\d.]+) ns$")
HOLD = re.compile(r"(\d+) Hold/min time violations")
EVENT = re.compile(r"^posedge \$glbnet\$(\S+)$")


def clock_name(event):
    if event.strip() == "<async>":
        return "<async>"
    match = EVENT.match(event.strip())
    if not match or match.group(1) not in CLOCKS:
        raise ValueError("unknown clock event '%s'" % event.strip())
    return CLOCKS[match.group(1)]


def bound(source, sink):
    if (source, sink) in FIXED_BOUND:
        return FIXED_BOUND[(source, sink)]
    return min(PERIOD[source], PERIOD[sink])


def main():
    if len(sys.argv) != 2:
        print(__doc__)
        return 2
    lines = open(sys.argv[1], errors="replace").read().splitlines()

    # Routed figures follow the last routing pass
    routed = [i for i, line in enumerate(lines) if line.startswith("Info: Routing complete.")]
    if not routed:
        print("route_report: the run did not finish routing")
        return 1
    tail = lines[routed[-1]:]

    failures = []
    fmax = {}
    delays = {}
    holds = 0
    for line in tail:
        if "Max frequency for" in line and "->" not in line:
            match = FMAX.match(line)
            if not match or match.group(1) not in CLOCKS:
                print("route_report: line not understood: " + line)
                return 1
            fmax[CLOCKS[match.group(1)]] = (float(match.group(2)), float(match.group(4)))
        elif line.startswith("Info: Max delay"):
            match = DELAY.match(line)
            if not match:
                print("route_report: line not understood: " + line)
                return 1
            try:
                pair = (clock_name(match.group(1)), clock_name(match.group(2)))
            except ValueError as error:
                print("route_report: " + str(error))
                return 1
            delays[pair] = float(match.group(3))
        elif "Hold/min time violations" in line:
            match = HOLD.search(line)
            if not match:
                print("route_report: line not understood: " + line)
                return 1
            holds = int(match.group(1))

    for clock in ("core_clk", "ext_clk", "sdram_clk", "bridge_clk", "osc_clk"):
        if clock not in fmax:
            print("route_report: no routed Fmax for " + clock)
            return 1
    if not delays:
        print("route_report: no cross-domain delays in the log")
        return 1

    print("%-12s %10s %10s %6s" % ("clock", "Fmax MHz", "target", "result"))
    for clock, (achieved, target) in sorted(fmax.items()):
        result = "met" if achieved >= target else "missed"
        if result == "missed":
            failures.append("%s at %.2f MHz against %.2f MHz" % (clock, achieved, target))
        print("%-12s %10.2f %10.2f %6s" % (clock, achieved, target, result))

    print()
    print("%-18s %-18s %9s %9s %6s" % ("from", "to", "delay ns", "bound ns", "result"))
    for (source, sink), delay in sorted(delays.items()):
        if "<async>" in (source, sink):
            print("%-18s %-18s %9.2f %9s %6s" % (source, sink, delay, "pins", "-"))
            continue
        limit = bound(source, sink)
        result = "met" if delay <= limit else "missed"
        if result == "missed":
            failures.append("crossing %s to %s at %.2f ns against %.2f ns" % (source, sink, delay, limit))
        print("%-18s %-18s %9.2f %9.2f %6s" % (source, sink, delay, limit, result))

    print()
    print("hold violations reported: %d" % holds)
    if holds:
        failures.append("%d hold violations" % holds)

    for failure in failures:
        print("route_report: " + failure)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
