#!/usr/bin/env python3
# ===========================================================================
# link_budget.py   Link output window budget per corner
# ===========================================================================
# Reads the functional setup and hold paths of the link outputs from a
# sign-off run's timing reports and splits each slack into the offset
# between data and forwarded clock at the pins, the derate left after
# reconvergence credit, and the clock uncertainty. Delays are taken back to
# their underated values by the report's own derate of 1.05 (late) and
# 0.95 (early), which the constraints set for every cell and net.
#
#   link_budget.py SIGNOFF_TIMING_DIR [--mode func]

import argparse
import os
import re
import sys

CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]
LATE = 1.05
EARLY = 0.95
HALF_PERIOD = 10.0
SETUP_LIMIT = 6.0
HOLD_LIMIT = 1.0

LINE = re.compile(r"^\s*(?:\d+\s+[\d.]+\s+)?[\d.]+\s+(-?[\d.]+)\s+(-?[\d.]+)\s+([\^v])\s+(\S+)(?:\s+\((\S+)\))?")


def fail(message):
    print(f"ERROR {message}")
    sys.exit(1)


def paths(text):
    """Every link output path of a report, as its list of lines."""
    found = []
    for block in text.split("\nStartpoint: ")[1:]:
        if re.search(r"^Endpoint: link_\S+ \(output port", block, re.M):
            found.append(block)
    return found


def parse(block):
    slack = float(re.search(r"^\s*(-?[\d.]+)\s+slack \((?:MET|VIOLATED)\)", block, re.M).group(1))
    endpoint = re.search(r"^Endpoint: (\S+)", block, re.M).group(1)
    sections = block.split("data arrival time")
    launch_part, capture_part = sections[0], sections[1]

    def points(part):
        result = []
        for line in part.splitlines():
            match = LINE.match(line)
            if match:
                result.append((float(match.group(1)), float(match.group(2)), match.group(3),
                               match.group(4), match.group(5) or ""))
        return result

    def value(label, part):
        match = re.search(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+" + re.escape(label), part, re.M)
        return float(match.group(1)) if match else 0.0

    return {
        "endpoint": endpoint,
        "slack": slack,
        "launch_edge": float(re.search(r"^\s*([\d.]+)\s+([\d.]+)\s+clock \S+ \((?:rise|fall) edge\)",
                                       launch_part, re.M).group(1)),
        "launch": points(launch_part),
        "capture_edge": float(re.search(r"^\s*([\d.]+)\s+([\d.]+)\s+clock \S+ \((?:rise|fall) edge\)",
                                        capture_part, re.M).group(1)),
        "capture": points(capture_part),
        "uncertainty": value("clock uncertainty", capture_part),
        "crpr": value("clock reconvergence pessimism", capture_part),
        "external": value("output external delay", capture_part),
    }


def underated(points, factor):
    return sum(delay / factor for delay, _, _, _, _ in points)


def pad_delay(points):
    for delay, _, edge, pin, cell in points:
        if cell.startswith("sg13g2_IOPadOut"):
            return delay, edge
    fail("a link path without its output pad")


def budget(path, check):
    late, early = (LATE, EARLY) if check == "setup" else (EARLY, LATE)
    data_pin = path["launch_edge"] + underated(path["launch"], late)
    clock_pin = path["capture_edge"] + underated(path["capture"], early)
    data_pad, data_edge = pad_delay(path["launch"])
    clock_pad, clock_edge = pad_delay(path["capture"])
    if check == "setup":
        offset = data_pin - (clock_pin - HALF_PERIOD)
        clean = SETUP_LIMIT - offset - abs(path["uncertainty"])
    else:
        offset = data_pin - clock_pin
        clean = offset - HOLD_LIMIT - abs(path["uncertainty"])
    return {
        "offset": offset,
        "pads": data_pad / late - clock_pad / early,
        "edges": f"{data_edge}{clock_edge}",
        "uncertainty": abs(path["uncertainty"]),
        "derate": clean - path["slack"],
        "crpr": abs(path["crpr"]),
        "slack": path["slack"],
        "endpoint": path["endpoint"],
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("timing")
    parser.add_argument("--mode", default="func")
    args = parser.parse_args()

    print(f"{'corner':<17} {'check':<6} {'pin':<13} {'offset':>7} {'pads':>7} {'edges':>5} "
          f"{'uncert':>7} {'derate':>7} {'crpr':>6} {'slack':>7}")
    for corner in CORNERS:
        for check, name in (("setup", "setup.rpt"), ("hold", "hold.rpt")):
            report = os.path.join(args.timing, args.mode, corner, name)
            if not os.path.isfile(report):
                fail(f"no report {report}")
            with open(report) as handle:
                found = [parse(block) for block in paths(handle.read())]
            if not found:
                fail(f"no link output path in {report}")
            worst = budget(min(found, key=lambda path: path["slack"]), check)
            print(f"{corner:<17} {check:<6} {worst['endpoint']:<13} {worst['offset']:7.3f} "
                  f"{worst['pads']:7.3f} {worst['edges']:>5} {worst['uncertainty']:7.3f} "
                  f"{worst['derate']:7.3f} {worst['crpr']:6.3f} {worst['slack']:7.3f}")


main()
