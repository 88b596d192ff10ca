"""Check the flow's merged GDS against the final database and copy it."""
import shutil
import sys

import klayout.db as db

gds_file, work, copy_file = sys.argv[1:4]
layout = db.Layout()
layout.read(gds_file)
failures = []

tops = layout.top_cells()
if [cell.name for cell in tops] != ["mdp_slice"]:
    failures.append(f"top cells {[cell.name for cell in tops]}, not mdp_slice alone")

facts = dict(line.rstrip("\n").split("\t", 1) for line in open(f"{work}/facts.tsv"))
die = [float(value) for value in facts["die"].split()]
box = tops[0].dbbox()
if abs(box.left - die[0]) > 1e-3 or abs(box.bottom - die[1]) > 1e-3 \
        or abs(box.right - die[2]) > 1e-3 or abs(box.top - die[3]) > 1e-3:
    failures.append(f"extent {box} differs from the die {die}")

# The kit gives the SRAM macros no layout, so their cells stay empty; every
# standard cell that the database places must have its layout.
empty_macros = []
for line in open(f"{work}/masters.tsv"):
    name, kind = line.split()
    cell = layout.cell(name)
    if cell is None:
        failures.append(f"{name} ({kind}) has no cell in the GDS")
    elif kind == "BLOCK":
        if cell.bbox().empty():
            empty_macros.append(name)
    elif cell.bbox().empty():
        failures.append(f"{name} ({kind}) is empty in the GDS")

print(f"views: GDS top {tops[0].name}, {box.width():.3f} x {box.height():.3f} um, "
      f"{layout.cells()} cells; macros without layout in the kit: {', '.join(sorted(empty_macros)) or 'none'}")
for failure in failures:
    print(f"views: FAIL GDS {failure}")
if failures:
    sys.exit(1)
shutil.copyfile(gds_file, copy_file)
print(f"views: GDS copied from {gds_file}")
