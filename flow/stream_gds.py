import argparse
import os

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--lyt", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--gds", nargs="+", required=True)
args = parser.parse_args()

# LAYERS
# The platform's technology file maps the DEF's layers. Its LEF list names files beside the DEF, so the LEFs are given
# here by their full paths instead, since relative ones would also count from the DEF's folder.
technology = db.Technology()
technology.load(args.lyt)
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(lef) for lef in args.lef]
options.lefdef_config.read_lef_with_def = True

# DEF AND CELL LAYOUTS
layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for gds in args.gds:
    layout.read(gds)

merged = db.Layout()
merged.dbu = layout.dbu
merged.create_cell(args.top).copy_tree(top)
merged_top = merged.cell(args.top)

# Every cell that the DEF places must have a layout.
empty = sorted(
    cell.name
    for cell in merged.each_cell()
    if cell.is_empty() and cell.cell_index() != merged_top.cell_index() and not cell.name.startswith("VIA")
)
if empty:
    raise SystemExit("stream: no layout for %d cells, such as %s" % (len(empty), ", ".join(empty[:5])))

# PINS
# The design rule deck reads metal on datatype 20 only, so the top's pin shapes are drawn there too.
for layer in (68, 69, 70, 71, 72):
    pin = merged.find_layer(layer, 16)
    if pin is None:
        continue
    drawing = merged.layer(layer, 20)
    merged_top.shapes(drawing).insert(merged_top.shapes(pin))

merged.write(args.out)
print("stream: %s written, %d cells" % (args.out, merged.cells()))
