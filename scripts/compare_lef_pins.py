#!/usr/bin/env python3
"""Compare the pins of two abstract LEF files of the block, line by line.

Usage: compare_lef_pins.py REFERENCE.lef NEW.lef

Compared, line by line after stripping trailing blanks: the macro's header
(CLASS, ORIGIN, FOREIGN, SIZE, SYMMETRY, SITE) and every PIN block, supply
pins included, in the order of the file. The obstruction section (OBS) is
not compared: it follows the routing inside the block. Exits 1 on any
difference, on a file with no MACRO or no PIN, or on a pin that is in one
file only; prints what it compared.
"""

import sys


def fail(message):
    print(f"compare_lef_pins: {message}")
    sys.exit(1)


def read(path):
    try:
        lines = [line.rstrip() for line in open(path)]
    except OSError as error:
        fail(f"{path}: {error}")
    header = []
    pins = {}
    order = []
    macro = None
    index = 0
    while index < len(lines):
        line = lines[index]
        words = line.split()
        if words[:1] == ["MACRO"] and len(words) == 2:
            if macro is not None:
                fail(f"{path}: more than one MACRO")
            macro = words[1]
            header.append(line)
        elif macro is not None and words[:1] == ["PIN"] and len(words) == 2:
            name = words[1]
            block = [line]
            index += 1
            while index < len(lines) and lines[index].split() != ["END", name]:
                block.append(lines[index])
                index += 1
            if index == len(lines):
                fail(f"{path}: PIN {name} has no END")
            block.append(lines[index])
            if name in pins:
                fail(f"{path}: PIN {name} twice")
            pins[name] = block
            order.append(name)
        elif macro is not None and words[:1] == ["OBS"]:
            while index < len(lines) and lines[index].split() != ["END"]:
                index += 1
        elif macro is not None and words[:1] in (["CLASS"], ["ORIGIN"], ["FOREIGN"], ["SIZE"], ["SYMMETRY"], ["SITE"]):
            header.append(line)
        index += 1
    if macro is None:
        fail(f"{path}: no MACRO")
    if not pins:
        fail(f"{path}: no PIN")
    return header, pins, order


def main():
    if len(sys.argv) != 3:
        fail("usage: compare_lef_pins.py REFERENCE.lef NEW.lef")
    reference, new = sys.argv[1:]
    ref_header, ref_pins, ref_order = read(reference)
    new_header, new_pins, new_order = read(new)
    differences = 0
    if ref_header != new_header:
        print("header differs:")
        for line in ref_header:
            print(f"  - {line}")
        for line in new_header:
            print(f"  + {line}")
        differences += 1
    for name in sorted(set(ref_pins) - set(new_pins)):
        print(f"pin {name}: only in {reference}")
        differences += 1
    for name in sorted(set(new_pins) - set(ref_pins)):
        print(f"pin {name}: only in {new}")
        differences += 1
    if [n for n in ref_order if n in new_pins] != [n for n in new_order if n in ref_pins]:
        print("pins come in a different order")
        differences += 1
    lines = 0
    for name in ref_order:
        if name not in new_pins:
            continue
        if ref_pins[name] != new_pins[name]:
            print(f"pin {name} differs:")
            for line in ref_pins[name]:
                print(f"  - {line}")
            for line in new_pins[name]:
                print(f"  + {line}")
            differences += 1
        lines += len(ref_pins[name])
    if differences:
        fail(f"{differences} differences between {reference} and {new}")
    print(f"compare_lef_pins: equal: header ({len(ref_header)} lines) and {len(ref_pins)} pins"
          f" ({lines} lines), OBS not compared")


if __name__ == "__main__":
    main()
