#!/usr/bin/env python3
# ===========================================================================
# handoff_hold.py   Hold-cell area and hold slack of one level
# ===========================================================================
# The slack figures are taken from the sign-off report only when that run
# passed and timed the same 6_final.odb as the hold-cell report.
#
#   handoff_hold.py LEVEL OUTPUT [--build build]

import argparse
import hashlib
import json
import os
import sys

MODES = ("func", "shift")
CORNERS = ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C")


def stop(message):
    print(f"ERROR {message}")
    sys.exit(1)


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("output")
    parser.add_argument("--build", default="build")
    parser.add_argument("--run", help="build and sign-off folder, if not the level's name")
    args = parser.parse_args()
    run = args.run or args.level

    database = f"{args.build}/{run}/6_final.odb"
    cells = f"{args.build}/{run}/reports/6_final.hold_cells.rpt"
    signoff = f"{args.build}/signoff/{run}/report.json"
    for path in (database, cells, signoff):
        if not os.path.isfile(path):
            stop(f"{path} does not exist")

    # Sign-off run of this layout
    with open(signoff) as stream:
        report = json.load(stream)
    if report.get("verdict") != "PASS":
        stop(f"{signoff} has verdict {report.get('verdict')}, not PASS")
    recorded = report.get("inputs", {}).get(os.path.relpath(database))
    if recorded != digest(database):
        stop(f"{signoff} did not time {database} as it stands")

    slack = {}
    for mode in MODES:
        for corner in CORNERS:
            name = f"hold_slack_{mode}_{corner}_ns"
            if name not in report.get("figures", {}):
                stop(f"{signoff} has no figure {name}")
            slack[mode, corner] = float(report["figures"][name])

    # Hold-cell area
    with open(cells) as stream:
        area = stream.read().rstrip("\n")
    if not any(line.startswith("PASS ") for line in area.splitlines()):
        stop(f"{cells} holds no PASS line")

    lines = [
        f"Hold of {args.level}",
        "",
        f"Hold cells: {cells} (scripts/hold_buffers.tcl)",
        f"Hold slack: {signoff}, figures hold_slack_MODE_CORNER_ns",
        f"Both of {database}, SHA-256 {recorded}",
        "",
        "",
        "1. Hold-cell area",
        "",
        area,
        "",
        "",
        "2. Worst hold slack (ns)",
        "",
        f"{'mode':<8}" + "".join(f"{corner:>18}" for corner in CORNERS),
    ]
    for mode in MODES:
        lines.append(f"{mode:<8}" + "".join(f"{slack[mode, corner]:>18.3f}" for corner in CORNERS))
    with open(args.output, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    worst = min(slack.values())
    print(f"hold {args.level}: worst slack {worst:.3f} ns, report {args.output}")


if __name__ == "__main__":
    main()
