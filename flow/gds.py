# GDS of a routed level: its DEF, with every cell's layout taken from the given GDS files

import argparse
import re
import sys

import klayout.db as db

# Placeholder cells that the kit's SRAM layouts reference without drawing
EMPTY_ALLOWED = re.compile(
    r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)"
)

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--map", required=True)
parser.add_argument("--gds", nargs="+", required=True)
parser.add_argument("--output", required=True)
args = parser.parse_args()

# DEF with the wires, vias, pins and their labels
# Generated vias get the level's name as a prefix, so that a level's vias never replace
# those of the level above when its GDS is merged there.
with open(args.def_file) as def_text:
    design = next(line.split()[1] for line in def_text if line.startswith("DESIGN "))
config = db.LEFDEFReaderConfiguration()
config.map_file = args.map
config.lef_files = args.lef
config.read_lef_with_def = False
config.paths_relative_to_cwd = True
config.via_cellname_prefix = design + "_VIA_"
config.create_other_layers = False
config.produce_routing = True
config.produce_special_routing = True
config.produce_via_geometry = True
config.produce_pins = True
config.produce_lef_pins = True
config.produce_labels = True
config.produce_lef_labels = False
config.produce_fills = True
config.produce_cell_outlines = False
config.produce_placement_blockages = False
config.produce_regions = False
config.produce_obstructions = False
config.produce_blockages = False
options = db.LoadLayoutOptions()
options.lefdef_config = config

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(design)

# Cells placed in the DEF, with their LEF views for now
placed = {layout.cell(index).name for index in top.each_child_cell()}
placed = {name for name in placed if not name.startswith(config.via_cellname_prefix)}

# Layouts of the cells
# Each file overwrites the LEF view of every cell that it holds.
merge = db.LoadLayoutOptions()
merge.cell_conflict_resolution = db.LoadLayoutOptions.OverwriteCell
drawn = set()
for path in args.gds:
    library = db.Layout()
    library.read(path)
    drawn.update(cell.name for cell in library.each_cell())
    layout.read(path, merge)

missing = sorted(placed - drawn)
if missing:
    sys.exit("no layout for " + ", ".join(missing))
empty = sorted(
    layout.cell(index).name
    for index in top.called_cells()
    if layout.cell(index).is_empty() and not EMPTY_ALLOWED.fullmatch(layout.cell(index).name)
)
if empty:
    sys.exit("empty layout for " + ", ".join(empty))

# Only the design's own hierarchy goes out, not the rest of each library
save = db.SaveLayoutOptions()
save.format = "GDS2"
save.select_cell(top.cell_index())
save.write_context_info = False
layout.write(args.output, save)
print(f"wrote {args.output}: {top.name}, {len(placed)} kinds of cell, {len(list(top.called_cells()))} cells below the top")
