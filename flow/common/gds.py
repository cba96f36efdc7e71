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

# Clear every macro's abstract
children = [layout.cell(index) for index in top.each_child_cell()]
abstracts = [cell for cell in children if cell.name in macros]
for cell in abstracts:
    cell.clear()

# Read the hardened blocks' own GDS, which fills their cells and the kit cells
# inside them by name
# A block's other cells, such as the vias that its DEF defined, take the block's
# name as a prefix first, because a via of the same name here may differ.
for path in os.environ.get("BLOCK_GDS", "").split():
    block_layout = pya.Layout()
    block_layout.read(path)
    block_top = block_layout.top_cell()
    if block_top.name not in macros:
        fail(f"{path} holds {block_top.name}, which no LEF names")
    renamed = 0
    for cell in block_layout.each_cell():
        if cell.name not in macros:
            cell.name = f"{block_top.name}_{cell.name}"
            renamed += 1
    staged = output + f".{block_top.name}.gds"
    block_layout.write(staged)
    layout.read(staged)
    os.remove(staged)
    print(f"gds: read {path}, top cell {block_top.name}, {renamed} of its own cells renamed")

# Draw each remaining macro from the kit
# A macro without a drawing is left empty if GDS_ALLOW_EMPTY names it, such as
# an SRAM whose kit ships a LEF and a timing view only.
replaced = 0
from_blocks = 0
empty = []
missing = []
for cell in abstracts:
    if not cell.is_empty():
        from_blocks += 1
    elif cell.name in drawn:
        cell.copy_tree(drawn[cell.name])
        replaced += 1
    elif allow_empty.search(cell.name):
        empty.append(cell.name)
    else:
        missing.append(cell.name)
if missing:
    fail(f"no drawing of {', '.join(sorted(missing))}")
print(f"gds: {replaced} cells drawn from the kit, {from_blocks} from blocks, "
      f"{len(empty)} left empty ({', '.join(sorted(empty)) or 'none'})")

# Drop cells that nothing places, then write without timestamps so that the
# same layout always gives the same file
layout.cleanup()
save = pya.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
layout.write(output, save)
print(f"gds: wrote {output}")
