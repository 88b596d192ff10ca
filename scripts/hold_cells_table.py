#!/usr/bin/env python3
"""Hold-repair cells by class and by stage, from scripts/hold_cells.tcl's tables.

Usage: hold_cells_table.py FOLDER, where FOLDER holds the tables of the tree
stage (4_cts), global route (5_1_grt) and the final database (6_final).
"""
import collections
import csv
import pathlib
import sys

STAGES = ["4_cts", "5_1_grt", "6_final"]
STAGE_ORDER = [
    "tree, delay cells",
    "tree, resizer",
    "tree, shift-mode pass",
    "global route, resizer",
    "global route, delay cells",
    "routed ECO",
]


def read(path):
    if not path.exists():
        sys.exit(f"hold_cells_table: {path} is missing")
    with path.open() as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        sys.exit(f"hold_cells_table: {path} has no rows")
    return rows


def stage_of(cell, tree_cells):
    family = cell["family"]
    if family == "tree_hold":
        return "tree, delay cells"
    if family == "shift_hold":
        return "tree, shift-mode pass"
    if family == "route_hold":
        return "global route, delay cells"
    if family == "eco_hold":
        return "routed ECO"
    if family == "hold":
        return "tree, resizer" if cell["cell"] in tree_cells else "global route, resizer"
    sys.exit(f"hold_cells_table: unknown family {family} of {cell['cell']}")


def quantile(values, fraction):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(fraction * len(ordered)))]


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    folder = pathlib.Path(sys.argv[1])
    tree_cells = {row["cell"] for row in read(folder / "4_cts" / "cells.tsv")}
    final_cells = read(folder / "6_final" / "cells.tsv")
    slack = {}
    for stage in ["5_1_grt", "6_final"]:
        slack[stage] = {
            row["endpoint"]: row for row in read(folder / stage / "all_endpoints.tsv")
        }

    by_stage = collections.Counter()
    by_class = collections.Counter()
    matrix = collections.Counter()
    for cell in final_cells:
        stage = stage_of(cell, tree_cells)
        by_stage[stage] += 1
        by_class[cell["class"]] += 1
        matrix[cell["class"], stage] += 1

    classes = sorted({row["class"] for row in slack["6_final"].values()} | set(by_class),
                     key=lambda name: (-by_class[name], name))
    lines = []
    lines.append(f"hold-repair cells on the final database: {len(final_cells)}")
    lines.append("")
    lines.append("cells by stage")
    for stage in STAGE_ORDER:
        lines.append(f"  {stage:28s} {by_stage[stage]:6d}")
    lines.append("")
    header = "class                     cells  " + "  ".join(f"{s[:12]:>12s}" for s in STAGE_ORDER)
    lines.append("cells by class and stage")
    lines.append(header)
    for name in classes:
        counts = "  ".join(f"{matrix[name, stage]:12d}" for stage in STAGE_ORDER)
        lines.append(f"{name:24s} {by_class[name]:6d}  {counts}")
    lines.append("")
    lines.append("hold slack at FF by class, all endpoints of the class (ps)")
    lines.append("class                    endpoints served | global route worst median"
                 " | extracted worst median | loss median   p99   max")
    for name in classes:
        ends = [key for key, row in slack["6_final"].items() if row["class"] == name]
        matched = [key for key in ends if key in slack["5_1_grt"]]
        served = sum(1 for key in ends if int(slack["6_final"][key]["cells"]) > 0)
        if not matched:
            lines.append(f"{name:24s} {len(ends):9d} {served:6d} | no endpoint timed at both stages")
            continue
        route = [float(slack["5_1_grt"][key]["slack_ps"]) for key in matched]
        final = [float(slack["6_final"][key]["slack_ps"]) for key in matched]
        loss = [a - b for a, b in zip(route, final)]
        lines.append(
            f"{name:24s} {len(ends):9d} {served:6d} | {min(route):12.1f} {quantile(route, 0.5):6.1f}"
            f" | {min(final):15.1f} {quantile(final, 0.5):6.1f}"
            f" | {quantile(loss, 0.5):11.1f} {quantile(loss, 0.99):5.1f} {max(loss):5.1f}")
    text = "\n".join(lines) + "\n"
    (folder / "summary.txt").write_text(text)
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
