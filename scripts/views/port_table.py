#!/usr/bin/env python3
"""Generated tables of the integration notes: port budgets, the timing models'
read-back and the hold inside the block."""
import argparse
import math
import os
import re
import sys

MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")

GROUPS = (
    ("ingest_valid", "ingest_data"),
    ("ingest_ready",),
    ("egress_ready",),
    ("egress_valid", "egress_first", "egress_last", "egress_data"),
    ("time_base",),
    ("ring_in_valid", "ring_in_data"),
    ("ring_out_valid", "ring_out_data"),
    ("scan_in", "scan_out"),
    ("core_rst_n", "ring_rst_n"),
    ("scan_mode", "scan_en"),
)

# Read-back groups of scripts/views/read_model.tcl: direction and side
READ_BACK_GROUPS = {
    "input setup": ("input", 0),
    "input hold": ("input", 1),
    "output setup": ("output", 0),
    "output hold": ("output", 1),
}

HOLD_COLUMNS = ["drive", "input_transition", "clock", "port_transition", "slack", "start", "end"]

NOTE = ".. Written by scripts/views/port_table.py in make views. Edits here are overwritten."


class TableError(Exception):
    pass


def read_paths(file_name):
    """Ports of one mode and corner: name -> (direction, setup, hold), each
    side None or (slack, start, end)."""
    if not os.path.isfile(file_name):
        raise TableError(f"{file_name} is missing")
    ports = {}
    with open(file_name) as channel:
        for number, line in enumerate(channel, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 8 or fields[1] not in ("input", "output"):
                raise TableError(f"{file_name}:{number}: line not understood: {line.rstrip()}")
            name, direction = fields[:2]
            if name in ports:
                raise TableError(f"{file_name}:{number}: {name} given twice")
            sides = []
            for slack, start, end in (fields[2:5], fields[5:8]):
                if slack == start == end == "":
                    sides.append(None)
                    continue
                try:
                    value = float(slack)
                except ValueError:
                    raise TableError(f"{file_name}:{number}: slack '{slack}' of {name} is not a number")
                if not start or not end:
                    raise TableError(f"{file_name}:{number}: path of {name} has no start or end")
                sides.append((value, start, end))
            ports[name] = (direction, *sides)
    if not ports:
        raise TableError(f"{file_name} is empty")
    return ports


def group_of(name):
    base = re.sub(r"\[\d+\]$", "", name)
    for index, bases in enumerate(GROUPS):
        if base in bases:
            return index
    raise TableError(f"port {name} belongs to no group of the table")


def short_name(pin):
    """A port as it is, a pin as its instance without the cell suffix that
    synthesis appends to register names ($_DFF_P_ and the like)."""
    if "/" not in pin:
        return pin
    instance = pin.rsplit("/", 1)[0].replace("\\", "")
    return re.sub(r"\$_[A-Z0-9_]+_$", "", instance)


def is_macro(pin):
    # Every SRAM and register file sits in its wrapper as u_macro
    return "/" in pin and re.search(r"(^|\.)u_macro$", pin.rsplit("/", 1)[0]) is not None


def slack_text(slack):
    if abs(slack) >= 1000:
        return f"{slack / 1000:.2f} ns"
    return f"{slack:.1f} ps"


def path_text(start, end):
    text = f"``{short_name(start)}`` to ``{short_name(end)}``"
    if is_macro(start) or is_macro(end):
        text += " (estimate)"
    return text


def parse_number(text, what, where):
    try:
        value = float(text)
    except ValueError:
        raise TableError(f"{where}: {what} '{text}' is not a number")
    if not math.isfinite(value):
        raise TableError(f"{where}: {what} '{text}' is not a number")
    return value


def worst(ports, names, side):
    """Slack and path cells of a group on one side (0 setup, 1 hold)."""
    timed = [ports[name][1 + side] for name in names if ports[name][1 + side]]
    if not timed:
        return "not timed", "none"
    slack, start, end = min(timed, key=lambda path: path[0])
    path = path_text(start, end)
    if len(timed) < len(names):
        path += f", {len(timed)} of {len(names)} ports timed"
    return slack_text(slack), path


def list_table(title, widths, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", f"   :widths: {' '.join(map(str, widths))}", ""]
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lines.append(("   * - " if index == 0 else "     - ") + cell)
    return "\n".join(lines)


def port_tables(paths):
    tables = []
    for mode in MODES:
        setup_ports = paths[mode, "SS"]
        hold_ports = paths[mode, "FF"]
        members = [[] for _ in GROUPS]
        for name in setup_ports:
            members[group_of(name)].append(name)

        rows = []
        for bases, names in zip(GROUPS, members):
            if not names:
                raise TableError(f"no port of {', '.join(bases)} in paths_{mode}_SS.tsv")
            setup, setup_path = worst(setup_ports, names, 0)
            hold, hold_path = worst(hold_ports, names, 1)
            rows.append([", ".join(f"``{base}``" for base in bases), setup, hold, setup_path, hold_path])
        tables.append(list_table(f"{mode.capitalize()} mode", (22, 10, 10, 29, 29),
                                 ["Ports", "Setup at SS", "Hold at FF", "Worst setup path", "Worst hold path"], rows))
    return tables


def read_summary(file_name, mode, corner):
    """Read-back of one model: group -> (optimistic, its port, pessimistic,
    its port), differences in ps, model slack less flat slack."""
    if not os.path.isfile(file_name):
        raise TableError(f"{file_name} is missing")
    groups = {}
    with open(file_name) as channel:
        for number, line in enumerate(channel, 1):
            where = f"{file_name}:{number}"
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 7:
                raise TableError(f"{where}: line not understood: {line.rstrip()}")
            if fields[:2] != [mode, corner]:
                raise TableError(f"{where}: {fields[0]} {fields[1]} in the file of {mode} at {corner}")
            group = fields[2]
            if group not in READ_BACK_GROUPS:
                raise TableError(f"{where}: group '{group}' is not one of {', '.join(READ_BACK_GROUPS)}")
            if group in groups:
                raise TableError(f"{where}: group {group} given twice")
            optimistic = parse_number(fields[3], "difference", where)
            pessimistic = parse_number(fields[5], "difference", where)
            if not fields[4] or not fields[6]:
                raise TableError(f"{where}: {group} names no port")
            if pessimistic > optimistic:
                raise TableError(f"{where}: {group} has its most pessimistic difference above the most optimistic")
            groups[group] = (optimistic, fields[4], pessimistic, fields[6])
    return groups


def read_back_table(work, paths):
    rows = []
    untimed = 0
    for mode in MODES:
        for corner in CORNERS:
            name = f"model_summary_{mode}_{corner}.tsv"
            summary = read_summary(os.path.join(work, name), mode, corner)
            ports = paths[mode, corner]

            for group, (direction, side) in READ_BACK_GROUPS.items():
                timed = [port for port, entry in ports.items() if entry[0] == direction and entry[1 + side]]
                if group not in summary:
                    # A group drops out of the summary only when no port of it is timed
                    if timed:
                        raise TableError(f"{name} has no {group}, but paths_{mode}_{corner}.tsv times "
                                         f"{len(timed)} of its ports ({timed[0]} first)")
                    rows.append([mode, corner, group, "not timed", "not timed"])
                    untimed += 1
                    continue
                if not timed:
                    raise TableError(f"{name} has {group}, but paths_{mode}_{corner}.tsv times no port of it")

                cells = []
                for difference, port in (summary[group][:2], summary[group][2:]):
                    if port not in timed:
                        raise TableError(f"{name}: {port} of {group} is no timed {direction} "
                                         f"in paths_{mode}_{corner}.tsv")
                    cell = f"{difference:+.1f} ps at ``{port}``"
                    _, start, end = ports[port][1 + side]
                    if is_macro(start) or is_macro(end):
                        cell += " (estimate)"
                    cells.append(cell)
                rows.append([mode, corner, group] + cells)

    table = list_table("Model slack less flat slack", (10, 10, 16, 32, 32),
                       ["Mode", "Corner", "Group", "Most optimistic", "Most pessimistic"], rows)
    return [table], untimed


def read_internal_hold(file_name, mode):
    """Internal hold of one mode: clock -> sign-off point (drive, slack,
    start, end) and sweep points [(drive, transition, slack)]."""
    if not os.path.isfile(file_name):
        raise TableError(f"{file_name} is missing")
    with open(file_name) as channel:
        lines = channel.read().splitlines()
    if not lines or not lines[0].startswith("# Generated by scripts/views/internal_hold.tcl") \
            or f", {mode} mode" not in lines[0]:
        raise TableError(f"{file_name}: first line is not that of the internal hold of {mode} mode")
    if len(lines) < 2 or lines[1].split("\t") != HOLD_COLUMNS:
        raise TableError(f"{file_name}:2: columns are not {' '.join(HOLD_COLUMNS)}")

    clocks = {}
    seen = set()
    for number, line in enumerate(lines[2:], 3):
        where = f"{file_name}:{number}"
        fields = line.split("\t")
        if len(fields) != len(HOLD_COLUMNS) or not all(fields[index] for index in (0, 2, 3, 4, 5, 6)):
            raise TableError(f"{where}: line not understood: {line}")
        drive, transition, clock, port_transition, slack, start, end = fields
        if (drive, transition, clock) in seen:
            raise TableError(f"{where}: {clock} with {drive} {transition} given twice")
        seen.add((drive, transition, clock))
        parse_number(port_transition, "port transition", where)
        slack = parse_number(slack, "slack", where)
        entry = clocks.setdefault(clock, {"signoff": None, "sweep": []})

        if not transition:
            if drive == "transition":
                raise TableError(f"{where}: line not understood: {line}")
            if entry["signoff"]:
                raise TableError(f"{where}: second sign-off point of {clock}")
            entry["signoff"] = (drive, slack, start, end)
        else:
            entry["sweep"].append((drive, parse_number(transition, "input transition", where), slack))

    if not clocks:
        raise TableError(f"{file_name} has no point")
    for clock, entry in clocks.items():
        if not entry["signoff"] or not entry["sweep"]:
            raise TableError(f"{file_name}: {clock} lacks the sign-off point or the sweep")
    return clocks


def spoken_list(values):
    words = [f"{value:g}" for value in values]
    return words[0] if len(words) == 1 else ", ".join(words[:-1]) + " and " + words[-1]


def sweep_text(sweep):
    drives = {}
    for drive, transition, _ in sweep:
        drives.setdefault(drive, []).append(transition)
    # internal_hold.tcl labels the points without a driving cell 'transition'
    return " and ".join(f"{spoken_list(values)} ps at the clock pin" if drive == "transition"
                        else f"{drive} ({spoken_list(values)} ps at its input)"
                        for drive, values in drives.items())


def internal_hold_table(work):
    rows = []
    below = []
    signoff_drive = sweep = None
    for mode in MODES:
        name = f"internal_hold_{mode}.tsv"
        clocks = read_internal_hold(os.path.join(work, name), mode)
        for clock, entry in clocks.items():
            drive, slack, start, end = entry["signoff"]
            description = sweep_text(entry["sweep"])
            # One header serves every row, so every row must share the drives
            if signoff_drive is None:
                signoff_drive, sweep = drive, description
            elif (drive, description) != (signoff_drive, sweep):
                raise TableError(f"{name}: {clock} is not driven as the first clock of the table "
                                 f"({signoff_drive}, {sweep})")

            points = [(slack, drive, None)] + [(point[2], point[0], point[1]) for point in entry["sweep"]]
            negative = [point for point in points if point[0] < 0]
            for value, point_drive, transition in negative:
                if transition is None:
                    setting = point_drive
                elif point_drive == "transition":
                    setting = f"{transition:g} ps at the clock pin"
                else:
                    setting = f"{point_drive} ({transition:g} ps at its input)"
                below.append(f"{mode} {clock} {value:.2f} ps with {setting}")
            if negative:
                low = min(point[0] for point in negative)
                state = f"yes, {len(negative)} of {len(points)} points, down to {low:.1f} ps"
            else:
                state = "no"

            slacks = [point[2] for point in entry["sweep"]]
            rows.append([mode, f"``{clock}``", slack_text(slack), path_text(start, end),
                         f"{min(slacks):.1f} to {max(slacks):.1f} ps", state])

    table = list_table(f"Internal hold at FF, swept over {sweep}", (9, 12, 13, 38, 16, 12),
                       ["Mode", "Clock", f"Slack with {signoff_drive}", "Worst path",
                        "Slack over the sweep", "Below zero"], rows)
    return [table], below


def replace_blocks(text, document, blocks):
    spans = []
    for name in blocks:
        begin = f".. generated {name}: begin"
        end = f".. generated {name}: end"
        if text.count(begin) != 1 or text.count(end) != 1 or text.index(begin) > text.index(end):
            raise TableError(f"{document} has no single section marked '{begin}' ... '{end}'")
        spans.append((text.index(begin) + len(begin), text.index(end), name))
    spans.sort()
    for first, second in zip(spans, spans[1:]):
        if second[0] < first[1]:
            raise TableError(f"{document}: section {second[2]} lies inside section {first[2]}")

    for start, stop, name in reversed(spans):
        block = "\n\n".join([NOTE] + blocks[name])
        text = text[:start] + f"\n\n{block}\n\n" + text[stop:]
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("document", nargs="?", default="doc/integration.rst")
    document = parser.parse_args().document
    work = os.path.join(os.environ.get("VIEWS_DIR", "build/views"), "work")

    # Flat port paths, the same ports at every corner and mode
    paths = {}
    for mode in MODES:
        for corner in CORNERS:
            paths[mode, corner] = read_paths(os.path.join(work, f"paths_{mode}_{corner}.tsv"))
    directions = {name: entry[0] for name, entry in paths["func", "SS"].items()}
    for (mode, corner), ports in paths.items():
        if {name: entry[0] for name, entry in ports.items()} != directions:
            raise TableError(f"the ports of paths_{mode}_{corner}.tsv differ from those of paths_func_SS.tsv")

    # Every table is checked before the document is touched
    read_back, untimed = read_back_table(work, paths)
    internal_hold, below = internal_hold_table(work)
    blocks = {"ports": port_tables(paths), "model read-back": read_back, "internal hold": internal_hold}

    if not os.path.isfile(document):
        raise TableError(f"{document} is missing")
    with open(document) as channel:
        text = channel.read()
    text = replace_blocks(text, document, blocks)
    with open(document, "w") as channel:
        channel.write(text)

    modes = ", ".join(MODES)
    print(f"views: port table of {len(GROUPS)} port groups in {modes} mode written to {document}")
    print(f"views: model read-back table of {modes} at {', '.join(CORNERS)} written to {document}"
          f" ({untimed} of {len(MODES) * len(CORNERS) * len(READ_BACK_GROUPS)} groups not timed)")
    for point in below:
        print(f"views: internal hold below zero: {point}")
    if not below:
        print(f"views: internal hold: no point of {modes} mode is below zero")
    print(f"views: internal hold table of {modes} mode written to {document}")


if __name__ == "__main__":
    try:
        main()
    except TableError as error:
        print(f"views: FAIL integration tables: {error}")
        sys.exit(1)
