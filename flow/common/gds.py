# GDS of a routed layout

import os
import re
import sys

import pya


def fail(message):
    print(f"gds: {message}")
    sys.exit(1)


layout_def = os.environ["LAYOUT_DEF"]
output = os.environ["GDS_FILE"]
lef_files = [os.environ["TECH_LEF"]] + os.environ["CELL_LEFS"].split() + os.environ["MACRO_LEFS"].split()
cell_gds = os.environ["CELL_GDS"].split()
allow_empty = re.compile(os.environ.get("GDS_ALLOW_EMPTY", "^$"))

# Read the platform's layer map and reader settings
# The LEF files are named here by their full paths, because the technology
# file's own paths count from the folder of the DEF.
technology = pya.Technology()
technology.load(os.environ["KLAYOUT_TECH"])
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lef_files]
options.lefdef_config.read_lef_with_def = False

# Read the routed layout
layout = pya.Layout()
layout.read(layout_def, options)
top = layout.top_cell()
print(f"gds: read {layout_def}, top cell {top.name}")

# Name the cells that LEF macros stand for
macros = set()
for path in lef_files:
    with open(path) as lef:
        macros.update(re.findall(r"^\s*MACRO\s+(\S+)", lef.read(), re.MULTILINE))

# Read the cells' own layouts
drawn = {}
libraries = []
for path in cell_gds:
    library = pya.Layout()
    library.read(path)
    libraries.append(library)
    for cell in library.each_cell():
        drawn.setdefault(cell.name, cell)
print(f"gds: {len(drawn)} drawn cells in {len(cell_gds)} files")

# Replace each macro's abstract by its drawn cell
# A macro without a drawing is left empty if GDS_ALLOW_EMPTY names it, such as
# an SRAM whose kit ships a LEF and a timing view only.
replaced = 0
empty = []
missing = []
for index in list(top.each_child_cell()):
    cell = layout.cell(index)
    if cell.name not in macros:
        continue
    if cell.name in drawn:
        cell.clear()
        cell.copy_tree(drawn[cell.name])
        replaced += 1
    elif allow_empty.search(cell.name):
        cell.clear()
        empty.append(cell.name)
    else:
        missing.append(cell.name)
if missing:
    fail(f"no drawing of {', '.join(sorted(missing))}")
print(f"gds: {replaced} cells drawn, {len(empty)} left empty ({', '.join(sorted(empty)) or 'none'})")

# Drop cells that nothing places, then write without timestamps so that the
# same layout always gives the same file
layout.cleanup()
save = pya.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
layout.write(output, save)
print(f"gds: wrote {output}")
