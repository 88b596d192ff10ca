"""Withdrawn memory view in the final GDS: cell names and text labels."""

import os
import sys

import klayout.db as kdb

WITHDRAWN = "fakeram_256x128"
BANK_MASTER = "fakeram_256x64"
MACROS_PLACED = 17


def fail(message):
    print(f"check_withdrawn_gds: FAIL {message}")


def main():
    results = os.environ.get("RESULTS_DIR", "build/flow/results/asap7/mdp_slice/base")
    gds_file = os.environ.get("WITHDRAWN_GDS", f"{results}/6_final.gds")
    if not os.path.isfile(gds_file):
        fail(f"{gds_file} is missing")
        return 1

    fault = os.environ.get("WITHDRAWN_FAULT", "")
    if fault not in ("", "gds_cell", "floorplan_master", "final_instance"):
        fail(f"no planted fault named {fault}")
        return 1

    layout = kdb.Layout()
    layout.read(gds_file)
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{gds_file} has {len(tops)} top cells, not one")
        return 1
    top = tops[0]
    failures = 0

    # Planted fault: the withdrawn macro placed beside the banks
    if fault == "gds_cell":
        planted = layout.create_cell(WITHDRAWN)
        top.insert(kdb.CellInstArray(planted.cell_index(), kdb.Trans()))

    # Cell names
    named = [cell.name for cell in layout.each_cell() if WITHDRAWN in cell.name.lower()]
    for name in named:
        fail(f"{gds_file} holds the cell {name}")
        failures += 1

    # Text labels, cell by cell
    labels = 0
    for cell in layout.each_cell():
        for layer in layout.layer_indexes():
            for shape in cell.shapes(layer).each(kdb.Shapes.STexts):
                if WITHDRAWN in shape.text_string.lower():
                    labels += 1
                    if labels <= 3:
                        fail(f"{gds_file} has the label {shape.text_string} in cell {cell.name}")
    failures += labels

    # The banks' own macro, placed once per depth bank and last-publish store
    bank_cell = layout.cell(BANK_MASTER)
    placed = 0
    if bank_cell is not None:
        placed = sum(1 for inst in top.each_inst() if inst.cell_index == bank_cell.cell_index())
    if placed != MACROS_PLACED:
        fail(f"{gds_file} places {BANK_MASTER} {placed} times in {top.name}, not {MACROS_PLACED}")
        failures += 1

    print(f"check_withdrawn_gds: {gds_file}: {len(named)} cells and {labels} labels naming {WITHDRAWN}, "
          f"{BANK_MASTER} placed {placed} times in {top.name}")
    if failures:
        return 1
    print("check_withdrawn_gds: passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
