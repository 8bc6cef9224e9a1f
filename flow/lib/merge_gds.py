import re
import sys

import pya

# Variables given with -rd: design, def_file, out, tech, lefs, gds, allow_empty.
design = globals()["design"]
tech_file = globals()["tech"]
lef_files = globals()["lefs"].split()
gds_files = globals()["gds"].split()
allow_empty = re.compile(globals().get("allow_empty", "") or "^$")


# KLayout drops the message of sys.exit with a string and exits with 0.
def fail(message):
    print(f"GDS: {message}", file=sys.stderr)
    sys.exit(1)


# Only the LEF macros are replaced, so the DEF's own vias keep their shapes.
macros = set()
for lef in lef_files:
    with open(lef) as text:
        macros.update(re.findall(r"^\s*MACRO\s+(\S+)", text.read(), re.M))

# READ THE LAYOUT
# LEF paths are given in full, since the technology's own count from the DEF's folder.
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(globals()["def_file"], options)
top = layout.top_cell()
if top.name != design:
    fail(f"top cell is {top.name}, not {design}")

# CELL LAYOUTS
# Every macro cell is emptied and then overwritten by its layout, so that a
# partition's own copies of the standard cells replace rather than add.
placeholders = [cell for cell in layout.each_cell() if cell.name in macros and cell.cell_index() != top.cell_index()]
for cell in placeholders:
    cell.clear()
gds_options = pya.LoadLayoutOptions()
gds_options.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
for gds in gds_files:
    layout.read(gds, gds_options)

missing = []
for cell in placeholders:
    if not cell.is_empty():
        continue
    if allow_empty.match(cell.name):
        print(f"GDS: {cell.name} has no layout and stays empty")
    else:
        missing.append(cell.name)
if missing:
    fail(f"no layout for {len(missing)} cells: {' '.join(sorted(missing)[:20])}")
# PIN METAL
# A partition's pins are also drawn as plain metal, so that the wires of the
# level above, which end on the pin shape, join its metal.
if globals().get("pin_metal", "0") == "1":
    for info in layout.layer_infos():
        if info.datatype != 251:
            continue
        source = layout.layer(info)
        target = layout.layer(info.layer, 0)
        top.shapes(target).insert(top.shapes(source))

# The libraries' unused cells come in as top cells of their own.
for cell in layout.top_cells():
    if cell.cell_index() != top.cell_index():
        layout.delete_cell_rec(cell.cell_index())

layout.write(globals()["out"])
print(f"GDS: wrote {globals()['out']}, {len(placeholders)} cells from {len(gds_files)} libraries")
