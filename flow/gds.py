# GDS of prd from the routed DEF, with the layouts of the cells and the SRAMs
#
# klayout -zz -r flow/gds.py -rd def_file=DEF -rd out=GDS -rd tech=LYT -rd lefs="..." -rd gds="..."

import os
import sys

import pya

# met1 to met5 and li1 by their GDS layer numbers
METALS = (67, 68, 69, 70, 71, 72)
PIN_DATATYPE = 16
DRAWING_DATATYPE = 20


# KLayout ends with status 0 on sys.exit with a message, so failures print and exit with 1.
def fail(message):
    print(f"gds: {message}", file=sys.stderr)
    sys.exit(1)


def paths(text):
    return [os.path.abspath(path) for path in text.split()]


technology = pya.Technology()
technology.load(os.path.abspath(tech))
options = technology.load_layout_options
config = options.lefdef_config

# LEF paths are given in full, since the technology's own count from the DEF's folder.
config.lef_files = paths(lefs)
config.read_lef_with_def = False
# Every macro takes its layout from the GDS files, the SRAMs too, whose LEFs name no FOREIGN cell.
config.macro_resolution_mode = 2
config.macro_layout_files = paths(gds)
# Placement blockages and regions have no mask layer.
config.produce_placement_blockages = False
config.produce_regions = False
options.lefdef_config = config

layout = pya.Layout()
layout.read(os.path.abspath(def_file), options)

tops = layout.top_cells()
if len(tops) != 1:
    fail(f"{len(tops)} top cells, expected one")
top = tops[0]

missing = [cell.name for cell in layout.each_cell() if cell.is_ghost_cell()]
if missing:
    fail(f"no layout for {len(missing)} cells, such as {missing[0]}")

# The DEF reader puts the block's pins on the pin datatype only. Copied to the drawing datatype
# they are metal, so the wires that end on them are joined in the GDS too.
copied = 0
for index in list(layout.layer_indexes()):
    info = layout.get_info(index)
    if info.layer not in METALS or info.datatype != PIN_DATATYPE:
        continue
    target = layout.layer(info.layer, DRAWING_DATATYPE)
    shapes = top.shapes(index)
    for shape in shapes.each(pya.Shapes.SBoxes | pya.Shapes.SPolygons | pya.Shapes.SPaths):
        top.shapes(target).insert(shape)
        copied += 1

layout.write(os.path.abspath(out))
print(f"gds: {out} with top cell {top.name}, {layout.cells()} cells, {copied} pin shapes copied to drawing")
