# ===========================================================================
# seal_ring.py   Kit seal ring flattened into the chip's top cell
# ===========================================================================

import re

import pya

# The KLayout command line gives these.
source_file = input      # noqa: F821
target_file = output     # noqa: F821

layout = pya.Layout()
layout.read(source_file)
top = layout.top_cell()

library = pya.Library.library_by_name("SG13_dev")
if library is None:
    raise RuntimeError("the SG13_dev cell library is not loaded, run klayout with -n sg13g2")
declaration = library.layout().pcell_declaration("sealring")

# The cell's size excludes the edge box on each side, as in the kit's
# sealring.py.
parameters = declaration.params_as_hash(declaration.get_parameters())
edge_box = float(re.sub("[a-zA-Z]+", "", parameters["edgeBox"].default))
die = top.dbbox()
width = die.width() - 2 * edge_box
height = die.height() - 2 * edge_box

# Sign-off allows extra shapes in the top cell alone, so the ring's shapes
# are copied into it as trapezoids without holes. The cell's w is its extent
# in y and its l in x; swapped, the ring crossed the die at mid-height.
ring = layout.cell(layout.add_pcell_variant(library, declaration.id(), {"w": f"{height}u", "l": f"{width}u"}))
extent = ring.dbbox()
if extent.right > die.right or extent.top > die.top:
    raise RuntimeError(f"seal ring {extent} leaves the die {die}")

pieces = 0
for layer in layout.layer_indexes():
    region = pya.Region(ring.begin_shapes_rec(layer))
    for polygon in region.each_merged():
        for piece in polygon.decompose_trapezoids():
            top.shapes(layer).insert(piece)
            pieces += 1
layout.delete_cell_rec(ring.cell_index())
layout.cleanup()

options = pya.SaveLayoutOptions()
options.write_context_info = False
layout.write(target_file, options)
print(f"seal ring {extent.width():.2f} x {extent.height():.2f} um in {top.name}, {pieces} pieces")
