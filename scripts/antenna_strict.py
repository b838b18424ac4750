#!/usr/bin/env python3
# ===========================================================================
# antenna_strict.py   Antenna ratios with diode cells as only protection
# ===========================================================================
# The kit's antenna deck counts a gate as protected when any diode area
# joins its net, even one that only a higher metal reaches. This check
# writes a stricter copy of that deck into the work folder at run time, in
# which a ratio is zero only where a diode of more than 0.16 um2 already
# lies on the net at that layer. If one of the substitutions no longer
# matches the kit's deck, the check fails rather than run the plain deck.
#
# Every marker of the strict deck fails, with one kind of exception listed
# in PAD_RECEIVERS below. Use --report to judge an existing report without
# running the deck again.
#
#   antenna_strict.py GDS TOPCELL --work DIR [--report LYRDB] [--threads N]
#                     [--pad-limit 220] [--timeout 3600]

import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

# ---------------------------------------------------------------------------
# Exceptions
# ---------------------------------------------------------------------------
# Receiver gates of the kit's input pad cells, named by cell and by the pin
# whose net reaches them. Their protection is inside the kit's pad cell and
# is not drawn as a diode cell of the flow. With the present kit the strict
# deck sees the cell's ESD diffusion on that net and gives no marker there.
#
# A marker on such a gate still fails above --pad-limit (220 by default, 10%
# over the deck's 200). The cell's protection is qualified for the cell, so
# a larger ratio means the wiring outside it has grown past what is covered.
PAD_RECEIVERS = [
    ("sg13g2_IOPadIn", "pad"),
]
GATE_TOLERANCE = 0.005

# Drawing and text layers of the deck's connectivity
ACTIV, GATPOLY, CONT = (1, 0), (5, 0), (6, 0)
CONDUCTORS = [(8, 0), (19, 0), (10, 0), (29, 0), (30, 0), (49, 0), (50, 0),
              (66, 0), (67, 0), (125, 0), (126, 0), (133, 0), (134, 0)]
LABELS = {(8, 25): (8, 0), (10, 25): (10, 0), (30, 25): (30, 0), (50, 25): (50, 0),
          (67, 25): (67, 0), (126, 25): (126, 0), (134, 25): (134, 0)}


def fail(message):
    print(f"ERROR {message}")
    print("CHECK FAIL antenna_strict")
    sys.exit(1)


# ---------------------------------------------------------------------------
# Strict deck
# ---------------------------------------------------------------------------
def strict_deck(kit_deck, deck_dir):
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


def run_deck(args):
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        fail("PDK_ROOT is not set")
    deck_dir = os.path.join(pdk, "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks")
    kit_deck = os.path.join(deck_dir, "antenna.drc")
    if not os.path.isfile(kit_deck):
        fail(f"no antenna deck at {kit_deck}")

    deck = os.path.join(args.work, "antenna_strict.drc")
    # The deck takes a relative report path from the GDS folder
    report = os.path.abspath(os.path.join(args.work, "antenna_strict.lyrdb"))
    log = os.path.join(args.work, "antenna_strict.log")
    with open(deck, "w") as handle:
        handle.write(strict_deck(kit_deck, deck_dir))
    if os.path.exists(report):
        os.remove(report)

    command = ["klayout", "-b", "-r", deck, "-rd", f"input={os.path.abspath(args.gds)}",
               "-rd", f"topcell={args.topcell}", "-rd", f"report={report}",
               "-rd", f"threads={args.threads}"]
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
    return report


# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------
def read_markers(report):
    """Rule value of Ant.b and one entry per marker of the report."""
    try:
        root = ElementTree.parse(report).getroot()
    except (ElementTree.ParseError, OSError) as error:
        fail(f"unreadable report {report}: {error}")
    categories = root.find("categories")
    items = root.find("items")
    if categories is None or items is None:
        fail(f"report {report} has no category or item list")

    limits = set()
    for category in categories.iter("category"):
        name = (category.findtext("name") or "").strip("'")
        match = re.search(r"= ([0-9]+(?:\.[0-9]+)?)\.?$", category.findtext("description") or "")
        if name.startswith("Ant.b_") and match:
            limits.add(float(match.group(1)))
    if len(limits) != 1:
        fail(f"report {report} gives no single Ant.b ratio ({sorted(limits)})")

    markers = []
    for item in items:
        category = (item.findtext("category") or "").strip("'")
        cell = (item.findtext("cell") or "").strip("'")
        values = [value.text or "" for value in item.iter("value")]
        where = next((text[len("polygon: "):] for text in values
                      if text.startswith("polygon: ")), None)
        if not cell or where is None:
            fail(f"a marker of {category} gives no cell or polygon")
        ratios = [float(match.group(1)) for match in
                  (re.match(r"\[#sum_\w+\] float: ([0-9.eE+-]+)", text) for text in values)
                  if match]
        markers.append((category, cell, where, max(ratios) if ratios else None))
    return limits.pop(), markers


# ---------------------------------------------------------------------------
# Layout
# ---------------------------------------------------------------------------
def receiver_gates(db, layout, cell, pin):
    """Gate boxes of the cell on the net of its pin, in cell coordinates."""
    flat = db.Layout()
    flat.dbu = layout.dbu
    top = flat.create_cell(cell.name)
    for key in [ACTIV, GATPOLY, CONT] + CONDUCTORS:
        source = layout.find_layer(*key)
        target = flat.layer(*key)
        if source is None:
            continue
        shapes = cell.begin_shapes_rec(source)
        while not shapes.at_end():
            if shapes.shape().is_polygon() or shapes.shape().is_box() or shapes.shape().is_path():
                top.shapes(target).insert(shapes.shape().polygon.transformed(shapes.trans()))
            shapes.next()

    extractor = db.LayoutToNetlist(db.RecursiveShapeIterator(flat, top, []))
    layers = {key: extractor.make_layer(flat.layer(*key), f"l{key[0]}_{key[1]}")
              for key in [ACTIV, GATPOLY, CONT] + CONDUCTORS}
    gate = layers[GATPOLY] & layers[ACTIV]
    field = layers[GATPOLY] - layers[ACTIV]
    extractor.register(gate, "gate")
    extractor.register(field, "field")
    chain = [layers[CONT]] + [layers[key] for key in CONDUCTORS]
    for layer in [gate, field] + chain:
        extractor.connect(layer)
    extractor.connect(gate, field)
    extractor.connect(gate, layers[CONT])
    extractor.connect(field, layers[CONT])
    for lower, upper in zip(chain, chain[1:]):
        extractor.connect(lower, upper)
    extractor.extract_netlist()

    boxes = set()
    labelled = False
    for text_key, drawing_key in LABELS.items():
        source = layout.find_layer(*text_key)
        if source is None:
            continue
        shapes = cell.begin_shapes_rec(source)
        while not shapes.at_end():
            shape = shapes.shape()
            if shape.is_text() and shape.text_string == pin:
                labelled = True
                point = shape.text.transformed(shapes.trans()).to_dtype(layout.dbu)
                net = extractor.probe_net(layers[drawing_key], db.DPoint(point.x, point.y))
                if net is not None:
                    for polygon in extractor.shapes_of_net(net, gate, True).each():
                        boxes.add(polygon.bbox())
            shapes.next()
    if not labelled:
        fail(f"{cell.name} has no label '{pin}'")
    if not boxes:
        fail(f"no gate of {cell.name} lies on the net of its pin '{pin}'")
    return sorted(boxes, key=lambda box: (box.left, box.bottom))


def locate(db, layout, cell, box, receivers):
    """Cell path of the gate under a marker, and the pad receiver it is, if any."""
    gatpoly = layout.find_layer(*GATPOLY)
    tolerance = int(round(GATE_TOLERANCE / layout.dbu))
    path_names, receiver = [], None
    shapes = cell.begin_shapes_rec_touching(gatpoly, box)
    while not shapes.at_end():
        drawn = shapes.shape().bbox().transformed(shapes.trans())
        if not drawn.contains(box.center()):
            shapes.next()
            continue
        path = shapes.path()
        path_names = [element.inst().cell.name for element in path]
        transform = db.ICplxTrans()
        for name, element in [(cell.name, None)] + list(zip(path_names, path)):
            if element is not None:
                transform = transform * element.specific_cplx_trans()
            if name not in receivers:
                continue
            local = box.transformed(transform.inverted())
            for gate in receivers[name]["gates"]:
                if gate.enlarged(tolerance, tolerance).contains(local.p1) and \
                   gate.enlarged(tolerance, tolerance).contains(local.p2):
                    receiver = (name, receivers[name]["pin"], local)
        shapes.next()
    return "/".join([cell.name] + path_names), receiver


# ---------------------------------------------------------------------------
# Judgement
# ---------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("topcell")
    parser.add_argument("--work", required=True)
    parser.add_argument("--report")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--pad-limit", type=float, default=220.0)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    if not os.path.isfile(args.gds):
        fail(f"no GDS at {args.gds}")
    os.makedirs(args.work, exist_ok=True)
    if args.report:
        if not os.path.isfile(args.report):
            fail(f"no report at {args.report}")
        print(f"NOTE judging {args.report} without running the deck")
        report = args.report
    else:
        report = run_deck(args)

    rule, markers = read_markers(report)
    print(f"NOTE deck ratio {rule:g}, pad receiver limit {args.pad_limit:g}")

    # One entry per gate shape, which gives a marker on every layer its net reaches
    gates = {}
    for category, cell, where, ratio in markers:
        entry = gates.setdefault((cell, where), {"ratio": ratio, "rules": set()})
        entry["rules"].add(category)
        if ratio is None or entry["ratio"] is None:
            entry["ratio"] = None
        else:
            entry["ratio"] = max(entry["ratio"], ratio)

    if gates:
        try:
            import klayout.db as db
        except ImportError as error:
            fail(f"the klayout Python module is missing: {error}")
        layout = db.Layout()
        try:
            layout.read(args.gds)
        except RuntimeError as error:
            fail(f"unreadable GDS {args.gds}: {error}")
        receivers = {}
        for name, pin in PAD_RECEIVERS:
            if layout.has_cell(name):
                found = receiver_gates(db, layout, layout.cell(name), pin)
                receivers[name] = {"pin": pin, "gates": found}
                for gate in found:
                    print(f"NOTE receiver gate of {name} pin {pin} at {gate.to_dtype(layout.dbu)}")

    failures = 0
    exceptions = 0
    for (cell_name, where), entry in sorted(gates.items()):
        ratio, rules = entry["ratio"], ", ".join(sorted(entry["rules"]))
        shown = "no cumulative ratio" if ratio is None else f"ratio {ratio:.1f}"
        cell = layout.cell(cell_name) or layout.cell(cell_name.rsplit(":", 1)[0])
        try:
            marker = db.DPolygon.from_s(where)
        except RuntimeError:
            marker = None
        if cell is None or marker is None or marker.num_points() == 0:
            failures += 1
            print(f"ERROR unreadable marker {where} in {cell_name} ({rules})")
            continue
        box = marker.to_itype(layout.dbu).bbox()
        path, receiver = locate(db, layout, cell, box, receivers)
        # Only metal ratios (Ant.b) are excused on a receiver gate
        only_metal = all(rule_name.startswith("Ant.b_") for rule_name in entry["rules"])
        if receiver and only_metal and ratio is not None and ratio <= args.pad_limit:
            exceptions += 1
            name, pin, local = receiver
            print(f"NOTE exception {shown} at {name} pin {pin} gate {local.to_dtype(layout.dbu)}, "
                  f"marker {where} in {path} ({rules})")
            continue
        failures += 1
        if receiver and ratio is not None and ratio > args.pad_limit:
            print(f"ERROR {shown} over the pad receiver limit {args.pad_limit:g} at {where} in {path} ({rules})")
        elif ratio is None:
            print(f"ERROR marker with no cumulative ratio at {where} in {path} ({rules})")
        else:
            print(f"ERROR {shown} over {rule:g} at {where} in {path} ({rules})")

    worst = max([entry["ratio"] for entry in gates.values() if entry["ratio"] is not None],
                default=0.0)
    print(f"FIGURE antenna_strict_marker_shapes {len(gates)}")
    print(f"FIGURE antenna_strict_pad_exceptions {exceptions}")
    print(f"FIGURE antenna_strict_shapes_failing {failures}")
    print(f"FIGURE antenna_strict_worst_ratio {worst:.1f}")
    if failures:
        print("CHECK FAIL antenna_strict")
        sys.exit(1)
    print("CHECK PASS antenna_strict")


if __name__ == "__main__":
    main()
