# GDS of a level from its final DEF, with the cell layouts merged in by name
import glob
import os
import sys

import pya

platform = globals()["platform"]
tech = pya.Technology()
tech.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = tech.load_layout_options
lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lefs += sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
lefs += [os.path.join(platform, "lef", "fakeram_256x128.lef")]
lefs += extra_lefs.split()
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lefs]

layout = pya.Layout()
layout.read(globals()["def"], options)
top = layout.top_cell()

# Cells other than the top and the vias lose their LEF shapes and wait for their layout.
# A waiting cell is a ghost, which a later read fills while it skips cells that have content,
# so a cell that the partition's GDS and the platform's both hold is not drawn twice.
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index() or cell.name.upper().startswith("VIA"):
        continue
    cell.clear()
    cell.ghost_cell = True

merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
sources = extra_gds.split() + sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds")))
for path in sources:
    layout.read(path, merge)

# The SRAM has no layout and stays an empty cell, a black box to the checks
empty = []
for cell in layout.each_cell():
    if cell.ghost_cell:
        cell.ghost_cell = False
        empty.append(cell.name)
unexpected = [name for name in empty if not name.startswith("fakeram")]
print("gds: empty cells %s" % (", ".join(sorted(empty)) or "none"))
if unexpected:
    sys.exit("gds: no layout for %s" % ", ".join(sorted(unexpected)))

layout.write(globals()["out"])
print("gds: wrote %s, top cell %s" % (globals()["out"], top.name))
