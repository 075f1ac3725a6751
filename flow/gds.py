# ------------------------------------------------------------------
# gds.py  Routed DEF merged with cell and SRAM layouts
# ------------------------------------------------------------------

# Run as klayout -zz -r flow/gds.py with -rd for def_file, gds_file,
# work_dir, tech_file, lef_files and cell_gds (lists split by spaces).

import os
import re
import shutil
import sys

import pya

def_file = os.path.abspath(def_file)
gds_file = os.path.abspath(gds_file)
work_dir = os.path.abspath(work_dir)
lef_files = [os.path.abspath(name) for name in lef_files.split()]
cell_gds = [os.path.abspath(name) for name in cell_gds.split()]

# ==================================================================
# Run-time technology
# ==================================================================

# The copy names every LEF by its absolute path. The platform's
# relative names are taken from elsewhere than the DEF's folder, and
# the DEF then loses its vias with only a warning.
os.makedirs(work_dir, exist_ok=True)
tech_dir = os.path.dirname(os.path.abspath(tech_file))
with open(tech_file) as source:
    tech_text = source.read()

lef_entries = "".join("<lef-files>%s</lef-files>" % name for name in lef_files)
tech_text, count = re.subn(r"<lef-files>[^<]*</lef-files>", lef_entries, tech_text)
if count != 1:
    sys.exit("gds.py: %s has %d lef-files entries, not one" % (tech_file, count))
tech_text = re.sub(r"<base-path>[^<]*</base-path>", "<base-path>%s</base-path>" % work_dir, tech_text)

tech_copy = os.path.join(work_dir, os.path.basename(tech_file))
with open(tech_copy, "w") as target:
    target.write(tech_text)
for name in os.listdir(tech_dir):
    if name.endswith(".lyp"):
        shutil.copy(os.path.join(tech_dir, name), work_dir)

technology = pya.Technology()
technology.load(tech_copy)

# ==================================================================
# Routed design
# ==================================================================

layout = pya.Layout()
layout.read(def_file, technology.load_layout_options)

tops = layout.top_cells()
if len(tops) != 1:
    sys.exit("gds.py: the DEF gives %d top cells" % len(tops))
top = tops[0]

# Masters placed in the design, to be replaced by their layouts, and
# the vias that the technology LEF defines
masters = set()
vias = 0
for index in top.each_child_cell():
    name = layout.cell(index).name
    if name.startswith("VIA_"):
        vias += 1
    else:
        masters.add(name)
if vias == 0:
    sys.exit("gds.py: the DEF's vias were not found in the LEFs")

# ==================================================================
# Cell and SRAM layouts
# ==================================================================

options = pya.LoadLayoutOptions()
options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell

found = set()
for name in cell_gds:
    library = pya.Layout()
    library.read(name)
    found.update(cell.name for cell in library.each_cell())
    layout.read(name, options)

missing = sorted(masters - found)
if missing:
    sys.exit("gds.py: no layout for %s" % ", ".join(missing[:20]))

# Cells of the libraries that the design does not use
for cell in layout.top_cells():
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)

# ==================================================================
# Pins
# ==================================================================

# The DEF reader puts the top's pins on datatype 16 only. They are
# copied to the drawing datatype, or the wires would stop short of
# the pins in the GDS.
for layer in range(67, 73):
    pins = layout.find_layer(layer, 16)
    if pins is None:
        continue
    drawing = layout.layer(layer, 20)
    top.shapes(drawing).insert(top.shapes(pins))

# ==================================================================
# Output
# ==================================================================

os.makedirs(os.path.dirname(gds_file), exist_ok=True)
layout.write(gds_file)
print("gds.py: %s with %d masters from %d layouts" % (gds_file, len(masters), len(cell_gds)))
