import re
import sys

import klayout.db as db

# inputs, given as -rd NAME=VALUE
def_file = globals()["def_file"]
out_file = globals()["out_file"]
technology = globals()["technology"]
lef_files = globals()["lef_files"].split()
gds_files = globals()["gds_files"].split()
allow_empty = globals().get("allow_empty", "")

# layer map and reader options of the kit's technology, with the LEF files by absolute path,
# since the technology file would look for them relative to the DEF
tech = db.Technology()
tech.load(technology)
options = tech.load_layout_options
config = options.lefdef_config
config.lef_files = lef_files
config.read_lef_with_def = False

# cell layouts: the kit's cells and, at the top, the partitions' own GDS; a macro that has
# no layout of its own, such as the SRAM, becomes an empty cell
macro_layouts = []
for path in gds_files:
    layout = db.Layout()
    layout.read(path)
    macro_layouts.append(layout)
if allow_empty:
    empty = db.Layout()
    empty.dbu = macro_layouts[0].dbu
    for lef in lef_files:
        with open(lef) as text:
            for name in re.findall(r"^MACRO\s+(\S+)", text.read(), re.M):
                if re.fullmatch(allow_empty, name):
                    empty.create_cell(name)
    macro_layouts.append(empty)
config.macro_layouts = macro_layouts
config.macro_resolution_mode = 2

top = db.Layout()
top.read(def_file, options)

# every cell must have a layout, but for those that may stand empty
empty_cells = []
for cell in top.each_cell():
    if cell.is_empty() and cell.child_instances() == 0:
        name = re.sub(r"\$\d+$", "", cell.name)
        if not (allow_empty and re.fullmatch(allow_empty, name)):
            empty_cells.append(cell.name)
if empty_cells:
    print(f"gds: cells without a layout: {' '.join(sorted(empty_cells)[:20])}")
    sys.exit(1)

tops = [cell.name for cell in top.top_cells()]
if len(tops) != 1:
    print(f"gds: expected one top cell, found {' '.join(tops)}")
    sys.exit(1)

top.write(out_file)
print(f"gds: wrote {out_file}, top cell {tops[0]}, {top.cells()} cells")
