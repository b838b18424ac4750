#!/usr/bin/env python3
# ===========================================================================
# antenna_long_wire.py   Inverter input on an over-long Metal2 wire
# ===========================================================================
# Writes DIR/antenna_long_wire.gds: an sg13g2_inv_1 whose input A carries a
# Metal2 wire sized for a cumulative ratio of --ratio (210 by default) by
# the deck's rule, and an sg13g2_IOPadIn beside it. With --pad-report the
# markers of a report of that GDS are moved onto the receiver gate of the
# pad cell (DIR/antenna_pad_gate.lyrdb) at --ratio, to judge with --report.
#
#   antenna_long_wire.py DIR [--ratio 210]
#   antenna_long_wire.py DIR --pad-report REPORT [--ratio 210]

import argparse
import os
import re
import xml.etree.ElementTree as ElementTree

import klayout.db as db

TOP = "antenna_long_wire"
PAD_TRANS = db.DCplxTrans(1.0, 90.0, False, 300.0, 0.0)

# Receiver gate of sg13g2_IOPadIn on the net of its pin pad, as drawn in
# the kit's cell. It is written out here so that the check's own extraction
# of the gate is tested against it.
RECEIVER_GATE = db.DBox(41.54, 157.73, 41.99, 160.38)


def library(name):
    layout = db.Layout()
    layout.read(os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref", name))
    return layout


def write_gds(path, ratio):
    stdcell = library("sg13g2_stdcell/gds/sg13g2_stdcell.gds")
    io = library("sg13g2_io/gds/sg13g2_io.gds")

    layout = db.Layout()
    layout.dbu = stdcell.dbu
    top = layout.create_cell(TOP)
    inverter = layout.create_cell("sg13g2_inv_1")
    inverter.copy_tree(stdcell.cell("sg13g2_inv_1"))
    pad = layout.create_cell("sg13g2_IOPadIn")
    pad.copy_tree(io.cell("sg13g2_IOPadIn"))
    top.insert(db.DCellInstArray(inverter.cell_index(), db.DTrans()))
    top.insert(db.DCellInstArray(pad.cell_index(), PAD_TRANS))

    # Gate and pin areas of input A
    activ = db.Region(inverter.begin_shapes_rec(layout.layer(1, 0)))
    gatpoly = db.Region(inverter.begin_shapes_rec(layout.layer(5, 0)))
    metal1 = db.Region(inverter.begin_shapes_rec(layout.layer(8, 0)))
    pin = db.DPoint(0.48, 1.68)
    pin_metal = metal1.interacting(db.Region(db.DBox(pin, pin).enlarged(0.001, 0.001).to_itype(layout.dbu)))
    gate_area = (gatpoly & activ).area() * layout.dbu ** 2
    pin_area = pin_metal.area() * layout.dbu ** 2

    # Via and wire on the pin
    width = 0.5
    length = (ratio * gate_area - pin_area) / width
    top.shapes(layout.layer(19, 0)).insert(db.DBox(pin.x - 0.095, pin.y - 0.095, pin.x + 0.095, pin.y + 0.095))
    top.shapes(layout.layer(10, 0)).insert(
        db.DBox(pin.x + 0.25 - length, pin.y - width / 2, pin.x + 0.25, pin.y + width / 2))

    layout.write(path)
    print(f"gate area {gate_area:.4f} um2, Metal1 {pin_area:.4f} um2, Metal2 wire {length:.2f} x {width} um")
    print(f"wrote {path} (top cell {TOP}), ratio {ratio:g} by the deck's rule")


def write_pad_report(source, path, ratio):
    tree = ElementTree.parse(source)
    gate = PAD_TRANS * RECEIVER_GATE
    polygon = "polygon: ({:.3f},{:.3f};{:.3f},{:.3f};{:.3f},{:.3f};{:.3f},{:.3f})".format(
        gate.left, gate.bottom, gate.left, gate.top, gate.right, gate.top, gate.right, gate.bottom)
    moved = 0
    for item in tree.getroot().find("items"):
        item.find("cell").text = TOP
        for value in item.iter("value"):
            text = value.text or ""
            if text.startswith("polygon: "):
                value.text = polygon
            elif re.match(r"\[#sum_\w+\] float: ", text):
                value.text = re.sub(r"float: .*", f"float: {ratio:g}", text)
        moved += 1
    if moved == 0:
        raise SystemExit(f"{source} has no marker to move")
    tree.write(path, encoding="utf-8", xml_declaration=True)
    print(f"wrote {path}, {moved} markers on the receiver gate at {gate}, ratio {ratio:g}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("dir")
    parser.add_argument("--ratio", type=float, default=210.0)
    parser.add_argument("--pad-report")
    args = parser.parse_args()

    os.makedirs(args.dir, exist_ok=True)
    if args.pad_report:
        write_pad_report(args.pad_report, os.path.join(args.dir, "antenna_pad_gate.lyrdb"), args.ratio)
    else:
        write_gds(os.path.join(args.dir, f"{TOP}.gds"), args.ratio)


if __name__ == "__main__":
    main()
