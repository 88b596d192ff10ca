#!/usr/bin/env python3
"""Sign-off's power at the workload, split by class.

Reads what one sign-off run wrote (its folder, e.g. build/signoff/full):
  power/instances.tsv   power of every leaf instance (internal, switching,
                        leakage, total, in W) at the power corner
  power/macro*.lib      the macro views that the power step read
  activity/activity.tcl the toggle rate (transitions per second) and the
                        share of time high of every pin, from the workload
                        simulation of the final netlist
  report.json           the run's power_mw, which the classes must add up to
and the power settings (signoff/mdp_slice.power.toml), whose fixed macro
allowances come on top of the instance table.

Classes:
  macro clock pins <kind>   each macro clock pin's energy per edge (from the
                            view) times the pin's toggle rate
  macro data pins           the rest of the macros' internal and switching
                            power (input pins' energy, read data nets)
  macro leakage             the views' leakage
  macro allowances          the settings' fixed power per macro
  clock tree                buffers and inverters whose output toggles at a
                            clock's rate (the tree's, and any added by the
                            flow on clock nets); their switching power
                            charges the wires and clock pins that they drive
  clock gates <use>         ICG cells: before registers, or before a macro
                            clock pin (memory wrappers)
  registers                 flops and lockup latches, the internal energy of
                            their clock pins included (the table is per
                            instance, so the clock pin's share is not split
                            out)
  hold-repair cells         cells named by a hold repair of the flow
  logic                     every other cell: gates and data buffers
Cells with no power (taps, fill, decap) are counted apart.

Then, by macro kind, the accesses per 1,000 cycles: the enables' share of
time high (ce_in, wen_in, ren_in) and the rising edges at the clock pins,
both from the same activity, and the macro clock pins' power that gating
by the enable would leave (an estimate: clock power times the enable's
share of time high).

Usage: power_classes.py SIGNOFF_DIR [POWER_TOML]
Any file, section or line that can't be read stops the script with an error.
"""

import csv
import glob
import json
import os
import re
import sys

HOLD_PATTERN = re.compile(r"^(hold[0-9]+|tree_hold_[0-9]+|shift_hold_[0-9]+|route_hold_[0-9]+|eco_hold_[0-9]+)$")
MACRO_GATE_PATTERN = re.compile(r"\.(u_clock_gate|u_write_gate|u_read_gate)\.u_icg$")
REGISTER_PATTERN = re.compile(r"^(SDF|DFF|DLL)")
TREE_PATTERN = re.compile(r"^(BUF|INV|CKINV|HB)")


def fail(message):
    sys.exit(f"power_classes: {message}")


def read_activity(path):
    activity = {}
    line_pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    # The file ends with the loop that applies the values in the power step.
    trailer = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line:
                continue
            if line.startswith("foreach {objects setter}"):
                trailer = True
            if trailer:
                if line.startswith("set "):
                    fail(f"{path}:{number}: activity after the closing loop")
                continue
            match = line_pattern.match(line)
            if not match:
                fail(f"{path}:{number}: unparsed line: {line[:120]}")
            name = match.group(1).replace("\\", "")
            activity[name] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        fail(f"{path}: no activity")
    return activity


def read_macro_views(folder):
    """Per macro master: {clock pin: energy per edge in pJ}."""
    views = {}
    for path in sorted(glob.glob(os.path.join(folder, "macro*.lib"))):
        text = open(path).read()
        cell = re.search(r"cell\s*\(\s*(\w+)\s*\)", text)
        if not cell:
            fail(f"{path}: no cell")
        pins = {}
        for match in re.finditer(r"pin\s*\(\s*(\w+)\s*\)\s*\{", text):
            body = text[match.end():match.end() + 1500]
            end = body.find("pin(")
            body = body if end < 0 else body[:end]
            if not re.search(r"clock\s*:\s*true", body):
                continue
            rise = re.search(r'rise_power\([^)]*\)\s*\{[^}]*values\s*\("([^"]+)"\)', body)
            fall = re.search(r'fall_power\([^)]*\)\s*\{[^}]*values\s*\("([^"]+)"\)', body)
            if not rise or not fall:
                fail(f"{path}: clock pin {match.group(1)} has no rise and fall energy")
            rise_values = {float(v) for v in rise.group(1).split(",")}
            fall_values = {float(v) for v in fall.group(1).split(",")}
            if len(rise_values) != 1 or rise_values != fall_values:
                fail(f"{path}: clock pin {match.group(1)} energy depends on slew or edge; this script takes one value")
            pins[match.group(1)] = rise_values.pop()
        if not pins:
            fail(f"{path}: no clock pin with internal power")
        views[cell.group(1)] = pins
    if not views:
        fail(f"{folder}: no macro views")
    return views


def read_allowances(path):
    allowances = {}
    in_power = False
    for line in open(path):
        line = line.split("#", 1)[0].strip()
        if line.startswith("["):
            in_power = line == "[power]"
            continue
        match = re.match(r"^macro_mw\.(\w+)\s*=\s*([\d.]+)$", line)
        if in_power and match:
            allowances[match.group(1)] = float(match.group(2))
    if not allowances:
        fail(f"{path}: no macro_mw settings in [power]")
    return allowances


def main():
    if len(sys.argv) not in (2, 3):
        fail("usage: power_classes.py SIGNOFF_DIR [POWER_TOML]")
    folder = sys.argv[1]
    toml = sys.argv[2] if len(sys.argv) == 3 else "signoff/mdp_slice.power.toml"
    table_path = os.path.join(folder, "power", "instances.tsv")
    report_path = os.path.join(folder, "report.json")
    for path in (table_path, report_path, toml, os.path.join(folder, "activity", "activity.tcl")):
        if not os.path.isfile(path):
            fail(f"{path} does not exist")

    activity = read_activity(os.path.join(folder, "activity", "activity.tcl"))
    views = read_macro_views(os.path.join(folder, "power"))
    allowances = read_allowances(toml)
    figures = json.load(open(report_path)).get("figures", {})
    if "power_mw" not in figures:
        fail(f"{report_path}: no power_mw figure")

    clock_rates = {name: activity[name][0] for name in ("core_clk", "ring_clk") if name in activity}
    if "core_clk" not in clock_rates:
        fail("no activity on core_clk")
    core_rate = clock_rates["core_clk"]

    rows = list(csv.DictReader(open(table_path), delimiter="\t"))
    if not rows:
        fail(f"{table_path}: empty")
    expected = {"instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"}
    if set(rows[0].keys()) != expected:
        fail(f"{table_path}: columns {sorted(rows[0].keys())}")

    # Output pin of each instance with the fastest toggle rate
    out_rate = {}
    for name, (rate, _) in activity.items():
        if "." not in name:
            continue
        inst, pin = name.rsplit(".", 1)
        if pin in ("Y", "GCLK", "Q", "QN"):
            out_rate[inst] = max(out_rate.get(inst, 0.0), rate)

    classes = {}
    order = []

    def add(name, count, internal, switching, leakage):
        if name not in classes:
            classes[name] = [0, 0.0, 0.0, 0.0]
            order.append(name)
        entry = classes[name]
        entry[0] += count
        entry[1] += internal
        entry[2] += switching
        entry[3] += leakage

    macros = {}
    zero = 0
    table_total = 0.0
    for row in rows:
        try:
            internal = float(row["internal_w"])
            switching = float(row["switching_w"])
            leakage = float(row["leakage_w"])
            total = float(row["total_w"])
        except ValueError:
            fail(f"{table_path}: unparsed row {row}")
        if abs(internal + switching + leakage - total) > 1e-12 + 1e-6 * abs(total):
            fail(f"{table_path}: {row['instance']} parts do not add up to its total")
        table_total += total
        name = row["instance"]
        cell = row["cell"]
        leaf = name.rsplit(".", 1)[-1]
        if cell in views:
            clock = 0.0
            for pin, energy in views[cell].items():
                key = f"{name}.{pin}"
                if key not in activity:
                    fail(f"no activity on macro clock pin {key}")
                clock += energy * 1e-12 * activity[key][0]
            if clock > internal * (1 + 1e-6):
                fail(f"{name}: clock pin power {clock} exceeds its internal power {internal}")
            add(f"macro clock pins, {cell}", len(views[cell]), clock, 0.0, 0.0)
            add("macro data pins and outputs", 0, internal - clock, switching, 0.0)
            add("macro leakage", 0, 0.0, 0.0, leakage)
            macros.setdefault(cell, []).append(name)
        elif cell.startswith("ICG"):
            use = "macro clock pins" if MACRO_GATE_PATTERN.search(name) else "registers"
            add(f"clock gates before {use}", 1, internal, switching, leakage)
        elif REGISTER_PATTERN.match(cell):
            add("registers", 1, internal, switching, leakage)
        elif HOLD_PATTERN.match(leaf):
            add("hold-repair cells", 1, internal, switching, leakage)
        elif TREE_PATTERN.match(cell) and any(out_rate.get(name, 0.0) >= 0.999 * rate for rate in clock_rates.values()):
            add("clock tree buffers and inverters", 1, internal, switching, leakage)
        elif total == 0.0:
            zero += 1
        else:
            add("logic and data buffers", 1, internal, switching, leakage)

    for cell, names in macros.items():
        if cell not in allowances:
            fail(f"no macro_mw allowance for {cell} in {toml}")
        add(f"macro allowances, {cell}", len(names), 0.0, 0.0, allowances[cell] * 1e-3 * len(names))
    missing = set(allowances) - set(macros)
    if missing:
        fail(f"allowances for macros not in the table: {sorted(missing)}")

    grand = sum(v[1] + v[2] + v[3] for v in classes.values())
    power_mw = float(figures["power_mw"])
    if abs(grand * 1e3 - power_mw) > 1e-6 * power_mw + 1e-9:
        fail(f"classes add up to {grand * 1e3:.6f} mW, the run's power_mw is {power_mw:.6f}")

    print(f"power by class: {folder} (power_mw {power_mw:.3f}, instance table {table_total * 1e3:.3f} mW"
          f" + allowances {power_mw - table_total * 1e3:.3f} mW)")
    print(f"{'class':52s} {'count':>7s} {'internal':>9s} {'switch':>8s} {'leak*':>8s} {'total mW':>9s} {'share':>6s}")
    rank = ["macro clock pins", "macro data pins", "macro leakage", "macro allowances", "clock tree",
            "clock gates before macro", "clock gates before reg", "registers", "hold-repair", "logic"]
    order.sort(key=lambda name: (min(i for i, prefix in enumerate(rank) if name.startswith(prefix)), name))
    for name in order:
        count, internal, switching, leakage = classes[name]
        total = internal + switching + leakage
        print(f"{name:52s} {count:7d} {internal * 1e3:9.3f} {switching * 1e3:8.3f} {leakage * 1e3:8.3f}"
              f" {total * 1e3:9.3f} {100 * total / grand:5.1f}%")
    print(f"{'total':52s} {'':7s} {'':9s} {'':8s} {'':8s} {grand * 1e3:9.3f}")
    print(f"cells with no power (taps, fill, decap): {zero}")
    print("leak*: leakage, and for the allowances the settings' fixed power")

    print()
    print("macro accesses per 1,000 core_clk cycles (workload activity), and the macro clock pins' power")
    print(f"{'macros':58s} {'n':>3s} {'enable':>7s} {'high/1k':>8s} {'edges/1k':>9s} {'clock mW':>9s} {'gated est.':>10s}")
    enables = {"clk": "ce_in", "wclk": "wen_in", "rclk": "ren_in"}
    groups = {}
    for cell, names in macros.items():
        for name in names:
            groups.setdefault((cell, re.sub(r"\[\d+\]", "[*]", name)), []).append(name)
    for (cell, group), names in sorted(groups.items()):
        for pin, energy in sorted(views[cell].items()):
            enable = enables.get(pin)
            if enable is None:
                fail(f"{cell}: no enable known for clock pin {pin}")
            highs = []
            edges = []
            clock = 0.0
            gated = 0.0
            for name in names:
                key = f"{name}.{enable}"
                if key not in activity:
                    fail(f"no activity on {key}")
                rate = activity[f"{name}.{pin}"][0]
                high = activity[key][1]
                highs.append(high)
                edges.append(rate / core_rate)
                clock += energy * 1e-12 * rate
                gated += energy * 1e-12 * core_rate * high
            print(f"{group + ' (' + cell + ')':58s} {len(names):3d} {enable:>7s} {1000 * sum(highs) / len(highs):8.1f}"
                  f" {1000 * sum(edges) / len(edges):9.1f} {clock * 1e3:9.3f} {gated * 1e3:10.3f}")
    print("high/1k: the enable's share of time high, per 1,000 cycles, mean over the kind's macros;")
    print("edges/1k: rising edges at the clock pin per 1,000 cycles; gated est.: clock power if the pin")
    print("took an edge only while the enable is high (the kit's views charge each edge whether or not")
    print("ce_in is set, which a compiled memory would not do to the same degree)")


if __name__ == "__main__":
    main()
