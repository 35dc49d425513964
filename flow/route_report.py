#!/usr/bin/env python3
# ============================================================================
# route_report.py    Routed timing summary and crossing bounds
# ============================================================================
"""Usage: route_report.py NEXTPNR_LOG
       route_report.py --self-test

Reads the log of a routed nextpnr-ecp5 run and prints each clock's Fmax
against its target, the largest routed delay of every clock crossing against
its bound (doc/design.rst, section 5.3) and the hold violations. Exits 1 when
the run did not route, a section is missing, a line is not understood, a
clock misses its target, a crossing exceeds its bound or a hold violation is
reported. nextpnr prints its hold count only when it is not zero."""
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
REQUIRED = ("core_clk", "ext_clk", "sdram_clk", "bridge_clk", "osc_clk")
PERIOD = {"core_clk": 10.0, "ext_clk": 13.333, "sdram_clk": 7.5, "bridge_clk": 10.0,
          "osc_clk": 40.0, "usb_clk_i": 10.0}
# The read capture is a fixed phase, not a synchronizer
FIXED_BOUND = {("sdram_capture_clk", "sdram_clk"): 4.6}

FMAX = re.compile(r"^(?:Info|Warning|ERROR): Max frequency for clock +'\$glbnet\$(\S+)': "
                  r"([\d.]+) MHz \((PASS|FAIL) at ([\d.]+) MHz\)$")
DELAY = re.compile(r"^Info: Max delay (.+?) +-> (.+?) *: ([\d.]+) ns$")
HOLD_COUNT = re.compile(r"^Info: (\d+) Hold/min time violations")
HOLD_LINE = re.compile(r"^(?:Info|Warning|ERROR): Hold/min time violation for")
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


def judge(lines):
    """Returns (status, printed lines); status 0 passes."""
    out = []

    # Routed figures follow the last routing pass
    routed = [i for i, line in enumerate(lines) if line.startswith("Info: Routing complete.")]
    if not routed:
        return 1, ["route_report: the run did not finish routing"]
    tail = lines[routed[-1]:]

    fmax = {}
    delays = {}
    holds = 0
    for line in tail:
        if "Max frequency for" in line and "->" not in line:
            match = FMAX.match(line)
            if not match or match.group(1) not in CLOCKS:
                return 1, ["route_report: line not understood: " + line]
            fmax[CLOCKS[match.group(1)]] = (float(match.group(2)), float(match.group(4)))
        elif "Max delay" in line:
            match = DELAY.match(line)
            if not match:
                return 1, ["route_report: line not understood: " + line]
            try:
                pair = (clock_name(match.group(1)), clock_name(match.group(2)))
            except ValueError as error:
                return 1, ["route_report: " + str(error)]
            delays[pair] = float(match.group(3))
        elif "Hold/min time violation" in line:
            match = HOLD_COUNT.match(line)
            if match:
                holds = max(holds, int(match.group(1)))
            elif HOLD_LINE.match(line):
                holds = max(holds, 1)
            else:
                return 1, ["route_report: line not understood: " + line]

    for clock in REQUIRED:
        if clock not in fmax:
            return 1, ["route_report: no routed Fmax for " + clock]
    if not delays:
        return 1, ["route_report: no cross-domain delays in the log"]

    failures = []
    out.append("%-12s %10s %10s %6s" % ("clock", "Fmax MHz", "target", "result"))
    for clock, (achieved, target) in sorted(fmax.items()):
        result = "met" if achieved >= target else "missed"
        if result == "missed":
            failures.append("%s at %.2f MHz against %.2f MHz" % (clock, achieved, target))
        out.append("%-12s %10.2f %10.2f %6s" % (clock, achieved, target, result))

    out.append("")
    out.append("%-18s %-18s %9s %9s %6s" % ("from", "to", "delay ns", "bound ns", "result"))
    for (source, sink), delay in sorted(delays.items()):
        if "<async>" in (source, sink):
            out.append("%-18s %-18s %9.2f %9s %6s" % (source, sink, delay, "pins", "-"))
            continue
        limit = bound(source, sink)
        result = "met" if delay <= limit else "missed"
        if result == "missed":
            failures.append("crossing %s to %s at %.2f ns against %.2f ns" % (source, sink, delay, limit))
        out.append("%-18s %-18s %9.2f %9.2f %6s" % (source, sink, delay, limit, result))

    out.append("")
    out.append("hold violations reported: %d" % holds)
    if holds:
        failures.append("%d hold violations" % holds)

    for failure in failures:
        out.append("route_report: " + failure)
    return (1 if failures else 0), out


# ----------------------------------------------------------------------------
# Self-test on made-up reports
# ----------------------------------------------------------------------------
GOOD = """Info: Routing complete.
Info: Max frequency for clock '$glbnet$core_clk': 101.00 MHz (PASS at 100.00 MHz)
Info: Max frequency for clock '$glbnet$ext_clk': 80.00 MHz (PASS at 75.00 MHz)
Info: Max frequency for clock '$glbnet$sdram_clk': 140.00 MHz (PASS at 133.33 MHz)
Info: Max frequency for clock '$glbnet$bridge_clk': 150.00 MHz (PASS at 100.00 MHz)
Info: Max frequency for clock '$glbnet$osc_clk_i$TRELLIS_IO_IN': 150.00 MHz (PASS at 25.00 MHz)
Info: Max delay posedge $glbnet$core_clk -> posedge $glbnet$ext_clk : 7.00 ns
Info: Max delay posedge $glbnet$sdram_capture_clk -> posedge $glbnet$sdram_clk : 1.50 ns
Info: Program finished normally."""

CASES = [
    ("passing report", GOOD, 0, ""),
    ("missed clock", GOOD.replace("'$glbnet$core_clk': 101.00 MHz (PASS",
                                  "'$glbnet$core_clk': 84.96 MHz (FAIL").replace("Info: Max frequency for clock '$glbnet$core",
                                                                                 "Warning: Max frequency for clock '$glbnet$core"),
     1, "core_clk at 84.96 MHz"),
    ("crossing beyond bound", GOOD.replace("ext_clk : 7.00 ns", "ext_clk : 10.50 ns"), 1, "crossing core_clk to ext_clk"),
    ("capture beyond bound", GOOD.replace("sdram_clk : 1.50 ns", "sdram_clk : 4.70 ns"), 1, "crossing sdram_capture_clk"),
    ("hold violation", GOOD.replace("Info: Program", "Info: 3 Hold/min time violations (showing 10 worst paths):\nInfo: Program"),
     1, "3 hold violations"),
    ("missing clock section", "\n".join(l for l in GOOD.splitlines() if "sdram_clk': " not in l), 1, "no routed Fmax for sdram_clk"),
    ("not routed", GOOD.replace("Info: Routing complete.", "Info: Routing failed."), 1, "did not finish routing"),
    ("unparsed line", GOOD.replace("ext_clk : 7.00 ns", "ext_clk : about 7 ns"), 1, "line not understood"),
    ("unknown clock", GOOD.replace("$glbnet$ext_clk : 7.00", "$glbnet$pll_clk : 7.00"), 1, "unknown clock event"),
]


def self_test():
    errors = 0
    for name, text, want_status, want_text in CASES:
        status, out = judge(text.splitlines())
        joined = "\n".join(out)
        good = status == want_status and want_text in joined
        print("%-24s status %d  %s" % (name, status, "as expected" if good else "WRONG"))
        errors += not good
    print("route_report self-test: %s" % ("passed" if not errors else "%d wrong verdicts" % errors))
    return 1 if errors else 0


def main():
    if len(sys.argv) == 2 and sys.argv[1] == "--self-test":
        return self_test()
    if len(sys.argv) != 2:
        print(__doc__)
        return 2
    try:
        lines = open(sys.argv[1], errors="replace").read().splitlines()
    except OSError as error:
        print("route_report: " + str(error))
        return 1
    status, out = judge(lines)
    print("\n".join(out))
    return status


if __name__ == "__main__":
    sys.exit(main())
