#!/usr/bin/env python3
# ============================================================================
# io_report.py    Routed pad delays against the interface budgets
# ============================================================================
"""Usage: io_report.py GRADE ROUTED_JSON REPORT_JSON PHASE_STEPS ROUTE_BOUND
       io_report.py --self-test

Reads a routed netlist (nextpnr --write) and its timing report (nextpnr
--report --detailed-timing-report) and prints, for every bridge and SDRAM
pin, where its registers sit and the routed fabric delay of each pad path.
Then checks the SDRAM read capture at PHASE_STEPS eighths of a VCO cycle,
the routing from each DQ pad to its capture register against ROUTE_BOUND
ns, the first write beat and the bridge drive enables against the budgets
of doc/interface.rst section 7. Exits 1 when a file or pin is missing, a pad
register is not in its I/O cell, a line is not understood, a route exceeds
its bound or a margin is negative."""
import json
import re
import sys

# ----------------------------------------------------------------------------
# Figures, ns
# ----------------------------------------------------------------------------
# Database: prjtrellis ECP5 timing, LVCMOS33, min and max
DATABASE = {
    8: dict(oreg=1.018, oddr=(0.739, 0.743), paddo=(1.819, 2.193), paddt=(2.113, 2.542),
            paddi=(0.921, 0.970), ff_hold=0.232, ff_setup=0.0, ff_clk_q=0.395),
    7: dict(oreg=1.109, oddr=(0.861, 0.865), paddo=(1.903, 2.433), paddt=(2.158, 2.783),
            paddi=(0.956, 1.055), ff_hold=0.269, ff_setup=0.0, ff_clk_q=0.460),
}
# Assumed device and board figures, as in the SDRAM timing budget
PERIOD = 7.5
T_AC = 5.4
T_OH = 2.7
DEVICE_SETUP = 1.5
BOARD = (0.5, 1.0)
SKEW_IO = 0.2
SKEW_CAPTURE = 0.3
# Assumed fast-corner routing, as a share of the routed figure
FAST_ROUTING = 0.6
PHASE_STEP = 1.875 / 8
BRIDGE_PERIOD = 10.0

SDRAM_OUT = (["sdram_cke_o", "sdram_cs_n_o", "sdram_ras_n_o", "sdram_cas_n_o", "sdram_we_n_o"]
             + ["sdram_ba_o[%d]" % i for i in range(2)] + ["sdram_a_o[%d]" % i for i in range(13)])
SDRAM_DDR = ["sdram_clk_o"] + ["sdram_dqm_o[%d]" % i for i in range(4)]
SDRAM_DQ = ["sdram_dq_io[%d]" % i for i in range(32)]
BRIDGE_BUS = ["usb_data_io[%d]" % i for i in range(32)] + ["usb_be_io[%d]" % i for i in range(4)]
BRIDGE_IN = ["usb_txe_n_i", "usb_rxf_n_i"]
BRIDGE_OUT = ["usb_wr_n_o", "usb_rd_n_o", "usb_oe_n_o"]


class Failure(Exception):
    pass


def judge(grade, routed, report, phase_steps, route_bound, print=print):
    """Prints the report; returns 0 when every check passes."""
    if grade not in DATABASE:
        raise Failure("no figures for grade %d" % grade)
    db = DATABASE[grade]
    if "detailed_net_timings" not in report:
        raise Failure("report has no detailed net timings")

    # Pad cells and their I/O logic
    top = [m for m in routed["modules"].values() if m.get("attributes", {}).get("top")]
    if len(top) != 1:
        raise Failure("no single top module in the routed netlist")
    cells = top[0]["cells"]
    modes = {}
    for name, cell in cells.items():
        if cell["type"] in ("IOLOGIC", "SIOLOGIC") and name.endswith("$tr_io$IOL"):
            modes[name[:-len("$tr_io$IOL")]] = cell["parameters"].get("MODE", "?")

    # Fabric arrivals at each pad's I and T, and from each pad's O
    to_pad = {}
    from_pad = {}
    cell_re = re.compile(r"^(.+)\$tr_io$")
    for net in report["detailed_net_timings"]:
        for end in net["endpoints"]:
            match = cell_re.match(end["cell"])
            if match and end["port"] in ("I", "T"):
                to_pad[(match.group(1), end["port"])] = (end["delay"][0], end["delay"][1], net["event"])
        match = cell_re.match(net["driver"])
        if match and net["port"] == "O":
            for end in net["endpoints"]:
                key = match.group(1)
                low, high = end["delay"]
                if key in from_pad:
                    low = min(low, from_pad[key][0])
                    high = max(high, from_pad[key][1])
                from_pad[key] = (low, high, end["event"], end["cell"])

    errors = []

    # A pad register shows as I/O logic on the pad with no fabric net on that side
    for pin in SDRAM_OUT + SDRAM_DDR + SDRAM_DQ + BRIDGE_BUS + BRIDGE_IN + BRIDGE_OUT:
        if pin not in modes:
            errors.append("%s has no I/O logic" % pin)
    for pin in SDRAM_OUT + SDRAM_DDR + SDRAM_DQ + BRIDGE_BUS + BRIDGE_OUT:
        if (pin, "I") in to_pad:
            errors.append("%s output is driven from fabric" % pin)
    for pin in BRIDGE_BUS + BRIDGE_IN:
        if pin in from_pad:
            errors.append("%s input reaches fabric" % pin)

    print("grade %d, I/O logic modes:" % grade)
    counts = {}
    for pin, mode in modes.items():
        counts[mode] = counts.get(mode, 0) + 1
    for mode in sorted(counts):
        print("  %-14s %3d" % (mode, counts[mode]))

    # ------------------------------------------------------------------------
    # Read capture in fabric
    # ------------------------------------------------------------------------
    capture = []
    for pin in SDRAM_DQ:
        if pin not in from_pad:
            errors.append("%s read data path not found" % pin)
            continue
        low, high, event, sink = from_pad[pin]
        if "sdram_capture_clk" not in event:
            errors.append("%s read data reaches %s on %s" % (pin, sink, event))
        capture.append((pin, low, high))
    print("\nread data, pad to capture register (routing, ns, bound %.2f):" % route_bound)
    for pin, low, high in capture:
        print("  %-16s %5.2f%s" % (pin, high, "  above the bound" if high > route_bound else ""))
        if high > route_bound:
            errors.append("capture route %.2f ns on %s above the bound of %.2f ns" % (high, pin, route_bound))
    if capture:
        route_max = max(high for _, _, high in capture)
        route_min = min(low for _, low, _ in capture) * FAST_ROUTING
        clock_early = PERIOD / 2 + db["oddr"][0] + db["paddo"][0] + BOARD[0]
        clock_late = PERIOD / 2 + db["oddr"][1] + db["paddo"][1] + BOARD[1]
        valid_from = clock_late + 2 * PERIOD + T_AC + BOARD[1] + db["paddi"][1] + route_max
        valid_to = clock_early + 3 * PERIOD + T_OH + BOARD[0] + db["paddi"][0] + route_min
        print("  routing %.2f to %.2f ns (fast %.2f); data valid at the registers %.2f to %.2f ns"
              % (min(low for _, low, _ in capture), route_max, route_min, valid_from, valid_to))
        best = None
        print("  phase   shift    setup    hold")
        for step in range(0, 32):
            shift = step * PHASE_STEP
            edge = 4 * PERIOD + shift
            setup = edge - SKEW_CAPTURE - db["ff_setup"] - valid_from
            hold = valid_to - edge - SKEW_CAPTURE - db["ff_hold"]
            if setup > -1.0 and hold > -1.0:
                print("  %6.2f  %5.2f  %6.2f  %6.2f" % (shift / PERIOD * 360, shift, setup, hold))
            if best is None or min(setup, hold) > min(best[1], best[2]):
                best = (shift, setup, hold)
        wanted = phase_steps * PHASE_STEP
        edge = 4 * PERIOD + wanted
        setup = edge - SKEW_CAPTURE - db["ff_setup"] - valid_from
        hold = valid_to - edge - SKEW_CAPTURE - db["ff_hold"]
        bound = PERIOD - wanted - SKEW_CAPTURE - db["ff_setup"]
        print("  phase %.2f deg (%.2f ns): setup %.2f ns, hold %.2f ns; capture to sdram_clk bound %.2f ns"
              % (wanted / PERIOD * 360, wanted, setup, hold, bound))
        if setup < 0 or hold < 0:
            errors.append("read capture margin negative at %.2f ns" % wanted)

    # ------------------------------------------------------------------------
    # Drive enables in fabric
    # ------------------------------------------------------------------------
    def enables(pins, label):
        found = []
        for pin in pins:
            if (pin, "T") not in to_pad:
                errors.append("%s drive enable path not found" % pin)
                continue
            found.append((pin,) + to_pad[(pin, "T")])
        if found:
            print("\n%s drive enable, clock to T input: %.2f to %.2f ns (%s)"
                  % (label, min(f[1] for f in found), max(f[2] for f in found), found[0][3]))
        return found

    dq_enable = enables(SDRAM_DQ, "SDRAM DQ")
    if dq_enable:
        clock_early = PERIOD / 2 + db["oddr"][0] + db["paddo"][0] + BOARD[0]
        data = db["oreg"] + db["paddo"][1]
        # The enable rises one period ahead of the first beat
        enable = max(f[2] for f in dq_enable) + db["paddt"][1] - PERIOD
        margin = clock_early - max(data, enable) - BOARD[1] - DEVICE_SETUP - SKEW_IO
        print("  first write beat: data %.2f ns, drive %.2f ns at the pad, enable one period ahead;"
              " setup margin %.2f ns" % (data, enable, margin))
        if margin < 0:
            errors.append("first write beat setup margin %.2f ns" % margin)
    bus_enable = enables(BRIDGE_BUS, "bridge DATA and BE")
    if bus_enable:
        enable = max(f[2] for f in bus_enable) + db["paddt"][1]
        print("  drive reaches the pad %.2f ns after the edge, within one period: %s"
              % (enable, "yes" if enable < BRIDGE_PERIOD else "no"))
        if enable >= BRIDGE_PERIOD:
            errors.append("bridge drive enable %.2f ns" % enable)

    if errors:
        for error in errors:
            print("io_report: " + error)
        return 1
    print("\nio_report: every pad register in its I/O cell as expected, every margin positive")
    return 0


# ----------------------------------------------------------------------------
# Self-test on a made-up routed design
# ----------------------------------------------------------------------------
def made_up(capture_route=0.70, enable=2.30, missing=None):
    cells = {}
    nets = []
    for pin in SDRAM_OUT + SDRAM_DDR + SDRAM_DQ + BRIDGE_BUS + BRIDGE_IN + BRIDGE_OUT:
        if pin != missing:
            mode = "IDDRX1_ODDRX1" if pin in SDRAM_DDR else "IREG_OREG"
            cells[pin + "$tr_io$IOL"] = {"type": "IOLOGIC", "parameters": {"MODE": mode}}
    for bit, pin in enumerate(SDRAM_DQ):
        route = capture_route if bit == 20 else 0.40 + 0.01 * bit
        nets.append({"driver": pin + "$tr_io", "port": "O", "event": "<async>",
                     "endpoints": [{"cell": "capture[%d]" % bit, "port": "M", "delay": [route, route],
                                    "event": "posedge $glbnet$sdram_capture_clk"}]})
    nets.append({"driver": "dq_drive", "port": "Q", "event": "posedge $glbnet$sdram_clk",
                 "endpoints": [{"cell": pin + "$tr_io", "port": "T", "delay": [enable - 0.5, enable]}
                               for pin in SDRAM_DQ]})
    nets.append({"driver": "bridge_drive", "port": "Q", "event": "posedge $glbnet$bridge_clk",
                 "endpoints": [{"cell": pin + "$tr_io", "port": "T", "delay": [1.5, 3.8]}
                               for pin in BRIDGE_BUS]})
    routed = {"modules": {"alzette_top": {"attributes": {"top": 1}, "cells": cells}}}
    return routed, {"detailed_net_timings": nets}


def self_test():
    cases = [
        ("routes and margins within budget", {}, 7, 0, "every margin positive"),
        ("one route above the bound", dict(capture_route=1.79), 8, 1,
         "capture route 1.79 ns on sdram_dq_io[20] above the bound of 1.00 ns"),
        ("route inside the bound, grade 7", dict(capture_route=0.99), 7, 0, "every margin positive"),
        ("late DQ enable", dict(enable=10.0), 8, 1, "first write beat setup margin"),
        ("pad without I/O logic", dict(missing="sdram_a_o[4]"), 8, 1, "sdram_a_o[4] has no I/O logic"),
    ]
    errors = 0
    for name, settings, grade, want, want_text in cases:
        lines = []
        routed, report = made_up(**settings)
        status = judge(grade, routed, report, 9, 1.00, print=lambda *text: lines.append(" ".join(text)))
        joined = "\n".join(lines)
        good = status == want and want_text in joined
        print("%-34s status %d  %s" % (name, status, "as expected" if good else "WRONG"))
        for line in lines:
            if line.startswith("io_report:") and want:
                print("    " + line)
        errors += not good
    print("io_report self-test: %s" % ("passed" if not errors else "%d wrong verdicts" % errors))
    return 1 if errors else 0


def main():
    if len(sys.argv) == 2 and sys.argv[1] == "--self-test":
        return self_test()
    if len(sys.argv) != 6:
        print(__doc__)
        return 2
    try:
        grade, step, bound = int(sys.argv[1]), int(sys.argv[4]), float(sys.argv[5])
        routed = json.load(open(sys.argv[2]))
        report = json.load(open(sys.argv[3]))
        return judge(grade, routed, report, step, bound)
    except (OSError, ValueError, KeyError, Failure) as error:
        print("io_report: %s" % error)
        return 1


if __name__ == "__main__":
    sys.exit(main())
