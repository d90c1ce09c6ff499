# =============================================================================
# gds.py : final DEF streamed to GDS with the kit's cells
# =============================================================================

import argparse
import fnmatch
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--tech", required=True)
parser.add_argument("--lef", action="append", default=[])
parser.add_argument("--gds", action="append", default=[])
parser.add_argument("--allow-empty", action="append", default=[])
parser.add_argument("--output", required=True)
args = parser.parse_args()

# Layout from the DEF
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
lefdef = options.lefdef_config

# The technology file names its LEF relative to the DEF's folder, so the
# list is given here with full paths, or the vias are lost without an error
lefdef.lef_files = args.lef
lefdef.read_lef_with_def = False

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.top_cell()

# Cell layouts
library = db.Layout()
for gds in args.gds:
    library.read(gds)

# Only the LEF's macros are replaced; vias keep their DEF geometry
macros = set()
for lef in args.lef:
    with open(lef) as text:
        macros.update(line.split()[1] for line in text if line.startswith("MACRO "))

missing = []
for cell in layout.each_cell():
    if cell.name not in macros:
        continue
    source = library.cell(cell.name)
    cell.clear()
    if source is not None:
        cell.copy_tree(source)
    elif not any(fnmatch.fnmatch(cell.name, pattern) for pattern in args.allow_empty):
        missing.append(cell.name)
if missing:
    sys.exit(f"gds: no layout for {len(missing)} cells, such as {', '.join(sorted(missing)[:5])}")

# Pin shapes also on the drawn layer
drawn, pin = 0, 251
copied = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != pin:
        continue
    target = layout.layer(db.LayerInfo(info.layer, drawn))
    region = db.Region(top.shapes(index))
    top.shapes(target).insert(region)
    copied += region.count()

# No timestamps, so that the same DEF gives the same file
save = db.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(args.output, save)
print(f"gds: {args.output}, {len(list(layout.each_cell()))} cells, {copied} pin shapes copied to the drawn layers")
