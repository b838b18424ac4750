# ===========================================================================
# fill.py   Activ, GatPoly and metal density fill of the chip
# ===========================================================================

import re
import time

import pya

# The KLayout command line gives these.
source_file = input                            # noqa: F821
target_file = output                           # noqa: F821
threads = int(globals().get("threads", "3"))

start = time.time()


def log(message):
    print(f"{time.time() - start:7.1f} s  {message}", flush=True)


layout = pya.Layout()
layout.read(source_file)
top = layout.top_cell()
dbu = layout.dbu


def um(value):
    return int(round(value / dbu))


# ---------------------------------------------------------------------------
# Rules
# ---------------------------------------------------------------------------
# Values from the kit's main and extra rule decks. Every spacing gets a
# guard of 10 nm, because sized corners are rounded to the grid and the
# decks measure euclidian distance.
GUARD        = 0.01
SEAL_SPACE   = 4.9      # Seal.b
DEVICE_SPACE = 1.5      # AFil.c, AFil.d, AFil.e, AFil.i, GFil.d, GFil.e, GFil.f
METAL_SPACE  = 0.42     # MFil.c
METAL_TRANS  = 1.0      # MFil.d
TOP_SPACE    = 3.0      # TM1Fil.c, TM2Fil.c
TOP_TRANS    = 4.9      # TM1Fil.d, TM2Fil.d
MACRO_SPACE  = 1.0

FEOL_LAYERS  = [(1, 0), (1, 20), (1, 22), (5, 0), (5, 22), (6, 0), (7, 0), (7, 21),
                (14, 0), (26, 0), (28, 0), (31, 0), (32, 0), (44, 0), (46, 21)]
TRANS        = (26, 0)
NO_METAL_FILL = (160, 0)

# The SRAMs' bit-cell array is drawn empty and completed by the foundry, and
# the pad ring carries its own metal, so no fill goes over either.
KEEP_OUT_CELLS = re.compile(r"RM_IHPSG13_.*|sg13g2_IOPad.*|sg13g2_Corner|sg13g2_Filler\d+|bondpad_.*")

# Activ square (AFil.a, AFil.a1) with two GatPoly bars (GFil.a, GFil.b) in
# the gutter. The gutter keeps 1.8 um between squares (AFil.b) and 0.5 um
# between squares and bars, so no bar lies on Activ:filler (GFil.j). The
# bar ends are shortened for 0.85 um between the corners of neighbouring
# bars (GFil.c).
DEVICE_PITCH  = 6.4
ACTIV_SPACE   = 1.0     # AFil.b, as in the rule values (the deck checks 0.42)
POLY_SPACE    = 0.8     # GFil.c
DEVICE_ACTIV  = [(0.0, 0.0, 4.6, 4.6)]
DEVICE_POLY   = [(5.1, 0.2, 5.9, 4.5), (0.2, 5.1, 4.5, 5.9)]

# Metal squares, large ones first, then smaller ones in what is left, each
# pass kept 0.6 um from the one before (MFil.b). Widths lie between 1 and
# 5 um (MFil.a1, MFil.a2). Metal2 carries the least drawn metal and gets
# the densest squares.
METAL_PASSES = {
    "default": [(4.0, 4.0, 6.0, 6.0), (2.0, 2.0, 2.6, 2.6), (1.0, 1.0, 1.6, 1.6)],
    "Metal2":  [(4.4, 4.4, 5.2, 5.2), (2.0, 2.0, 2.6, 2.6), (1.0, 1.0, 1.6, 1.6)],
}
METAL_MARGIN = 0.6
METAL_TILE   = 100.0

# TopMetal plates of 5 x 10 um, then 5 x 5 um (TM1Fil.a, TM1Fil.a1), 3.1 um
# apart (TM1Fil.b).
TOP_PASSES = [(5.0, 10.0, 8.1, 13.1), (5.0, 5.0, 8.1, 8.1)]
TOP_MARGIN = 3.1
TOP_FILL_SPACE = 3.0
TOP_TILE   = 250.0

METALS = [("Metal1", 8), ("Metal2", 10), ("Metal3", 30), ("Metal4", 50), ("Metal5", 67)]
TOP_METALS = [("TopMetal1", 126), ("TopMetal2", 134)]

# ---------------------------------------------------------------------------
# Fill area and keep-out
# ---------------------------------------------------------------------------
store = pya.DeepShapeStore()
store.threads = threads


def find(layer):
    return layout.find_layer(layer[0], layer[1])


def deep(layers):
    region = pya.Region()
    for layer in layers:
        index = find(layer)
        if index is not None:
            region += pya.Region(top.begin_shapes_rec(index), store)
    return region


def top_shapes(layers):
    region = pya.Region()
    for layer in layers:
        index = find(layer)
        if index is not None:
            region.insert(top.shapes(index))
    return region


# The keep-out is sized in hierarchy, flattened and then cut from the fill
# area in tiles, because a boolean between a flat and a deep region runs in
# one thread over the whole die. Each tile is shrunk by half the fill
# spacing, so that squares placed on either side of a tile edge stay apart.
# The tiles also keep the polygons small: one polygon with many thousand
# holes took fill_region ten minutes.
class Collector(pya.TileOutputReceiver):
    def __init__(self):
        self.region = pya.Region()

    def put(self, ix, iy, tile, obj, dbu, clip):
        self.region.insert(obj)


def subtract(area, keep_out, tile, margin):
    flat = pya.Region()
    flat.insert(keep_out)
    collector = Collector()
    tiles = pya.TilingProcessor()
    tiles.threads = threads
    tiles.dbu = dbu
    tiles.tile_size(tile, tile)
    tiles.input("area", area)
    tiles.input("keep_out", flat)
    tiles.var("gap", um(margin / 2))
    tiles.output("result", collector)
    tiles.queue("_output(result, (area & _tile.sized(-gap)) - keep_out)")
    tiles.execute("fill area")
    return collector.region


# Inside the seal ring, clear of its shapes
seal = top_shapes([(39, 0)])
seal.merge()
inside = pya.Region()
for polygon in seal.each():
    for hole in range(polygon.holes()):
        inside.insert(pya.Polygon(list(polygon.each_point_hole(hole))))
if inside.is_empty():
    raise RuntimeError("no seal ring (EdgeSeal 39/0) with an inner edge in the top cell")
inside = inside.sized(-um(SEAL_SPACE + GUARD))

# Cell outlines: every cell with a device layer, and the pads and SRAMs
feol_indexes = [index for index in (find(layer) for layer in FEOL_LAYERS) if index is not None]
device_cells = set()
for cell in layout.each_cell():
    for index in feol_indexes:
        if not cell.begin_shapes_rec(index).at_end():
            device_cells.add(cell.cell_index())
            break

outlines = pya.Region()
macros = pya.Region()
for instance in top.each_inst():
    name = instance.cell.name
    if KEEP_OUT_CELLS.fullmatch(name):
        macros.insert(instance.bbox())
        outlines.insert(instance.bbox())
    elif instance.cell_index in device_cells:
        outlines.insert(instance.bbox())
outlines.merge()
macros.merge()
log(f"{outlines.count()} cell outlines, {macros.count()} pad and SRAM outlines")

# ---------------------------------------------------------------------------
# Fill cells
# ---------------------------------------------------------------------------
# Squares are placed as cells in a holder, checked, and then copied flat into
# the top cell, since the GDS may differ from the database only by shapes in
# the top cell.
holder = layout.create_cell("orbit_das_fill")
fill_cells = [holder]
added = {}


def fill_cell(name, shapes):
    cell = layout.create_cell(name)
    for layer, box in shapes:
        cell.shapes(layout.layer(layer[0], layer[1])).insert(pya.DBox(*box))
    fill_cells.append(cell)
    return cell


def fill(region, cell, box, pitch_x, pitch_y, margin):
    remaining = pya.Region()
    untouched = pya.Region()
    holder.fill_region(region, cell.cell_index(), pya.DBox(*box).to_itype(dbu),
                       pya.Vector(um(pitch_x), 0), pya.Vector(0, um(pitch_y)), None,
                       remaining, pya.Vector(um(margin), um(margin)), untouched, pya.Box())
    return remaining + untouched


# fill_region places the squares of each polygon on a grid of its own, so
# squares in two neighbouring pieces of what a pass leaves can come closer
# than the pitch allows. Both squares of such a pair are dropped.
def commit(name, layer, space):
    index = layout.layer(layer[0], layer[1])
    squares = pya.Region(holder.begin_shapes_rec(index))
    placed = squares.count()
    close = squares.space_check(um(space))
    if not close.is_empty():
        squares = squares.not_interacting(close.polygons(1))
    if not squares.grid_check(um(0.005), um(0.005)).is_empty():
        raise RuntimeError(f"{name} fill off the 5 nm grid")
    top.shapes(index).insert(squares)
    added[name] = squares.area() * dbu * dbu
    log(f"{name}: {squares.count()} squares, {added[name] / 1e6:.3f} mm2, "
        f"{placed - squares.count()} dropped for spacing")


# ---------------------------------------------------------------------------
# Activ and GatPoly
# ---------------------------------------------------------------------------
device_area = inside - (outlines + top_shapes(FEOL_LAYERS)).sized(um(DEVICE_SPACE + GUARD))
cell = fill_cell("orbit_das_fill_activ",
                 [((1, 22), box) for box in DEVICE_ACTIV] + [((5, 22), box) for box in DEVICE_POLY])
fill(device_area, cell, (0.0, 0.0, 5.9, 5.9), DEVICE_PITCH, DEVICE_PITCH, 0.0)
log(f"Activ and GatPoly area {device_area.area() * dbu * dbu / 1e6:.3f} mm2")
commit("Activ", (1, 22), ACTIV_SPACE)
commit("GatPoly", (5, 22), POLY_SPACE)

# ---------------------------------------------------------------------------
# Metal1 to TopMetal2
# ---------------------------------------------------------------------------
metal_area = inside - macros.sized(um(MACRO_SPACE))
trans = deep([TRANS])
blocked = deep([NO_METAL_FILL])


def fill_metal(name, layer, space, trans_space, passes, margin, tile, fill_space):
    drawn = deep([(layer, 0), (layer, 2)])
    keep_out = drawn.sized(um(space + GUARD)) + trans.sized(um(trans_space + GUARD)) \
        + deep([(layer, 23), (layer, 24)]) + blocked
    region = subtract(metal_area, keep_out, tile, margin)
    for width, height, pitch_x, pitch_y in passes:
        cell = fill_cell(f"orbit_das_fill_{name.lower()}_{width:g}x{height:g}",
                         [((layer, 22), (0.0, 0.0, width, height))])
        region = fill(region, cell, (0.0, 0.0, width, height), pitch_x, pitch_y, margin)
    commit(name, (layer, 22), fill_space)


for name, layer in METALS:
    fill_metal(name, layer, METAL_SPACE, METAL_TRANS, METAL_PASSES.get(name, METAL_PASSES["default"]),
               METAL_MARGIN, METAL_TILE, METAL_MARGIN)
for name, layer in TOP_METALS:
    fill_metal(name, layer, TOP_SPACE, TOP_TRANS, TOP_PASSES, TOP_MARGIN, TOP_TILE, TOP_FILL_SPACE)

# ---------------------------------------------------------------------------
# Results
# ---------------------------------------------------------------------------
for cell in fill_cells:
    layout.delete_cell(cell.cell_index())

die = top_shapes([(39, 4)]).bbox()
for name, area in added.items():
    print(f"{name:10s} {area / 1e6:8.3f} mm2 added, {100 * area / (die.area() * dbu * dbu):5.2f}% of the die")

options = pya.SaveLayoutOptions()
options.write_context_info = False
layout.write(target_file, options)
log(f"wrote {target_file}")
