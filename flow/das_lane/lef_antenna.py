# ===========================================================================
# lef_antenna.py   Antenna areas on the lane abstract's pins
# ===========================================================================
# write_abstract_lef leaves out every antenna figure, so the chip's antenna
# check and repair would see no gate behind a lane pin. Each pin gets the
# gate area and the diffusion area of the cell pins on its net inside the
# lane, summed, since the chip's checker takes one figure per pin.
#
#   openroad -python lef_antenna.py DATABASE ABSTRACT_LEF OUTPUT_LEF

import re
import sys

import odb


def pin_areas(block):
    areas = {}
    for bterm in block.getBTerms():
        net = bterm.getNet()
        gate = 0.0
        diffusion = 0.0
        if net is not None:
            for iterm in net.getITerms():
                mterm = iterm.getMTerm()
                if mterm.getSigType() in ("POWER", "GROUND"):
                    continue
                if mterm.hasDefaultAntennaModel():
                    gate += max((area for area, _ in mterm.getDefaultAntennaModel().getGateArea()),
                                default=0.0)
                diffusion += max((area for area, _ in mterm.getDiffArea()), default=0.0)
        areas[bterm.getName()] = (gate, diffusion)
    return areas


def main():
    database, abstract, output = sys.argv[1:4]

    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    areas = pin_areas(db.getChip().getBlock())

    with open(abstract) as handle:
        lines = handle.read().splitlines()

    # The figures go right after the pin's DIRECTION line.
    text = []
    pin = None
    written = set()
    for line in lines:
        text.append(line)
        match = re.match(r"^\s*PIN\s+(\S+)", line)
        if match:
            pin = match.group(1)
        elif pin is not None and re.match(r"^\s*DIRECTION\s", line):
            if pin not in areas:
                sys.exit(f"ERROR pin {pin} of the abstract is not in the database")
            gate, diffusion = areas[pin]
            if gate > 0.0:
                text.append(f"    ANTENNAGATEAREA {gate:.4f} ;")
            if diffusion > 0.0:
                text.append(f"    ANTENNADIFFAREA {diffusion:.4f} ;")
            written.add(pin)
            pin = None

    signal_pins = {name for name in areas if areas[name] != (0.0, 0.0)}
    missing = sorted(signal_pins - written)
    if missing:
        sys.exit(f"ERROR {len(missing)} pins have no DIRECTION line in the abstract: {missing[:5]}")

    with open(output, "w") as handle:
        handle.write("\n".join(text) + "\n")

    gated = sum(1 for name in written if areas[name][0] > 0.0)
    diffused = sum(1 for name in written if areas[name][1] > 0.0)
    largest = max(areas.items(), key=lambda item: item[1][0])
    print(f"pins {len(written)}, with gate area {gated}, with diffusion area {diffused}")
    print(f"largest gate area {largest[1][0]:.4f} um2 on {largest[0]}")


main()
