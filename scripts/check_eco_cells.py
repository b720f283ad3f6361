#!/usr/bin/env python3
"""Count the cells that an ECO added, removed, moved or resized against its base, and hold the clock tree."""

import argparse
import re
import sys

from check_floorplan import Check, read_lef, unescape

PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def read_cells(path):
    """({instance: (master, x, y, orient)}, {(instance, pin) on a clock net})"""
    cells = {}
    clock_pins = set()
    section = None
    record = ""
    head = ""
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS") and section is None:
                section = words[0]
                continue
            if words[0] == "END" and words[1:2] == [section]:
                section = None
                continue
            if section == "COMPONENTS":
                record += " " + line.strip()
                if record.endswith(";"):
                    match = re.match(r"\s*-\s+(\S+)\s+(\S+)", record)
                    place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", record)
                    if not match:
                        raise ValueError("%s: unread component: %s" % (path, record[:80]))
                    cells[unescape(match.group(1))] = (match.group(2),) + (place.groups() if place else (None,) * 3)
                    record = ""
            elif section == "NETS":
                # only the connections ahead of a net's first '+', and whether it is a clock net
                if words[0] == "-":
                    head = line
                elif head and "+" not in head:
                    head += line
                if head and ("+" in head or line.rstrip().endswith(";")):
                    if "+ USE CLOCK" in head:
                        for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head.split("+", 1)[0]):
                            if instance != "PIN":
                                clock_pins.add((unescape(instance), pin))
                    head = ""
    if not cells:
        raise ValueError("%s has no components" % path)
    if not clock_pins:
        raise ValueError("%s has no clock net" % path)
    return cells, clock_pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="DEF of the base layout")
    parser.add_argument("--eco", required=True, help="DEF of the ECO layout")
    parser.add_argument("--lef", action="append", required=True, help="LEF of the standard cells")
    parser.add_argument("--limit", type=float, required=True, help="share of the base's cells, in percent")
    args = parser.parse_args()

    _, directions = read_lef(args.lef)
    base, base_clock = read_cells(args.base)
    eco, eco_clock = read_cells(args.eco)
    logic = {name for name, cell in base.items() if not PHYSICAL_ONLY.match(cell[0])}
    logic_eco = {name for name, cell in eco.items() if not PHYSICAL_ONLY.match(cell[0])}

    added = sorted(logic_eco - logic)
    removed = sorted(logic - logic_eco)
    kept = logic & logic_eco
    moved = sorted(name for name in kept if base[name][1:] != eco[name][1:])
    resized = sorted(name for name in kept if base[name][0] != eco[name][0])
    touched = set(added) | set(removed) | set(moved) | set(resized)
    share = 100.0 * len(touched) / len(logic)

    for label, names in (("added", added), ("removed", removed), ("moved", moved), ("resized", resized)):
        print("%-8s %6d  %s" % (label, len(names), " ".join(names[:5]) + (" ..." if len(names) > 5 else "")))

    # the tree's cells drive a clock net
    def tree(cells, clock_pins):
        return {name for name, pin in clock_pins
                if name in cells and directions.get(cells[name][0], {}).get(pin) == "OUTPUT"}

    tree_base = tree(base, base_clock)
    tree_eco = tree(eco, eco_clock)
    tree_changed = sorted((tree_base ^ tree_eco) | (tree_base & touched))

    check = Check()
    check.expect(share <= args.limit, "cells added, removed, moved or resized: %d of %d (%.2f%%), at most %.0f%%"
                 % (len(touched), len(logic), share, args.limit))
    check.expect(len(tree_base) > 0 and not tree_changed, "clock tree cells unchanged: %d in the base, %d changed%s"
                 % (len(tree_base), len(tree_changed), (", such as " + tree_changed[0]) if tree_changed else ""))
    return 1 if check.misses else 0


if __name__ == "__main__":
    sys.exit(main())
