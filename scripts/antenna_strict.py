#!/usr/bin/env python3
# ===========================================================================
# antenna_strict.py   Antenna ratios of a GDS with diode cells as the only
#                     protection
# ===========================================================================
# The kit's antenna deck counts a gate as protected when any diode area
# joins its net, even one that only a higher metal reaches, so it passes
# nets into blocks whose abstracts carry no gate area. This check writes a
# stricter copy of the kit's deck at run time into the work folder (nothing
# of the kit is kept in the project): a net counts as protected only where a
# diode of more than 0.16 um2 lies on it, and the ratio of every other gate
# is judged. The copy is derived with three substitutions; if any of them no
# longer matches the kit's deck, the check fails rather than run the
# unchanged deck.
#
# A marker passes if its cumulative ratio is at most --allow (220 by
# default, against the deck's 200). Markers up to that ratio are listed as
# notes: on this kit they come from the receiver gates inside the input pad
# cells, whose protection is not drawn as a diode.
#
#   antenna_strict.py GDS TOPCELL --work DIR [--allow 220] [--timeout 3600]

import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree


def fail(message):
    print(f"ERROR {message}")
    print("CHECK FAIL antenna_strict")
    sys.exit(1)


def strict_deck(kit_deck, deck_dir):
    """The kit's deck with diode cells as the only protection."""
    with open(kit_deck) as handle:
        text = handle.read()
    substitutions = [
        # No gate is taken as protected through the diode-presence pass.
        (r"area\(d\) > 0\.16 \? 1 : 0", "0"),
        # Each ratio is evaluated with the diode layer at hand ...
        (r"\{ var =>", '{ "d" => diode, var =>'),
        # ... and is zero only where a diode of more than 0.16 um2 lies.
        (r"area\(#\{var\}\)", "area(d) > 0.16 ? 0 : area(#{var})"),
        # The deck finds its rule files next to itself.
        (r"^ *script_dir = .*$", f"script_dir = '{deck_dir}'"),
    ]
    for pattern, replacement in substitutions:
        text, count = re.subn(pattern, lambda match: replacement, text, flags=re.M)
        if count == 0:
            fail(f"the kit's antenna deck no longer matches '{pattern}'")
    return text


def ratio_of(item):
    """The largest cumulative ratio among the marker's values."""
    best = None
    for value in item.find("values"):
        match = re.match(r"\[#sum_\w+\] float: ([0-9.eE+-]+)", value.text or "")
        if match:
            number = float(match.group(1))
            best = number if best is None else max(best, number)
    return best


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("topcell")
    parser.add_argument("--work", required=True)
    parser.add_argument("--allow", type=float, default=220.0)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        fail("PDK_ROOT is not set")
    deck_dir = os.path.join(pdk, "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks")
    kit_deck = os.path.join(deck_dir, "antenna.drc")
    if not os.path.isfile(kit_deck):
        fail(f"no antenna deck at {kit_deck}")
    if not os.path.isfile(args.gds):
        fail(f"no GDS at {args.gds}")

    os.makedirs(args.work, exist_ok=True)
    deck = os.path.join(args.work, "antenna_strict.drc")
    report = os.path.join(args.work, "antenna_strict.lyrdb")
    log = os.path.join(args.work, "antenna_strict.log")
    with open(deck, "w") as handle:
        handle.write(strict_deck(kit_deck, deck_dir))
    if os.path.exists(report):
        os.remove(report)

    command = ["klayout", "-b", "-r", deck, "-rd", f"input={os.path.abspath(args.gds)}",
               "-rd", f"topcell={args.topcell}", "-rd", f"report={report}"]
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail(f"klayout took more than {args.timeout} s")
    except OSError as error:
        fail(f"klayout did not start: {error}")
    if result.returncode != 0:
        fail(f"klayout exited with {result.returncode}, see {log}")
    if not os.path.isfile(report):
        fail(f"klayout wrote no report, see {log}")

    try:
        items = ElementTree.parse(report).getroot().find("items")
    except ElementTree.ParseError as error:
        fail(f"unreadable report {report}: {error}")
    if items is None:
        fail(f"report {report} has no item list")

    # A gate gives a marker on each layer that its net reaches, so markers
    # are counted once for each gate shape (a gate may be drawn as several).
    gates = {}
    for item in items:
        category = (item.find("category").text or "").strip("'")
        ratio = ratio_of(item)
        where = next((value.text for value in item.find("values")
                      if (value.text or "").startswith("polygon")), "")
        if ratio is None:
            fail(f"a marker of {category} at {where} gives no cumulative ratio")
        key = where
        gates[key] = max(gates.get(key, 0.0), ratio)
        gates.setdefault(("rules", key), set()).add(category)

    locations = sorted(key for key in gates if isinstance(key, str))
    over = 0
    for key in locations:
        ratio = gates[key]
        rules = ", ".join(sorted(gates[("rules", key)]))
        if ratio > args.allow:
            over += 1
            print(f"ERROR ratio {ratio:.1f} over {args.allow:g} at {key} ({rules})")
        else:
            print(f"NOTE ratio {ratio:.1f} at {key} ({rules})")
    print(f"FIGURE antenna_strict_marker_shapes {len(locations)}")
    print(f"FIGURE antenna_strict_shapes_over_allowance {over}")
    print(f"FIGURE antenna_strict_worst_ratio {max([gates[k] for k in locations], default=0.0):.1f}")
    if over:
        print("CHECK FAIL antenna_strict")
        sys.exit(1)
    print("CHECK PASS antenna_strict")


if __name__ == "__main__":
    main()
