#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter


def sections(path, wanted):
    """The named sections of a DEF as lists of statements, and its outline."""
    found = {name: [] for name in wanted}
    outline = None
    current = None
    statement = ""
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if current is None:
                if words[0] == "DIEAREA":
                    outline = " ".join(words)
                elif words[0] in wanted:
                    current = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == current:
                current = None
                continue
            statement += " " + line.strip()
            if statement.rstrip().endswith(";"):
                found[current].append(statement.strip())
                statement = ""
    return outline, found


def pins(statements):
    """{pin: its whole statement}, spacing normalised."""
    table = {}
    for statement in statements:
        match = re.match(r"-\s+(\S+)", statement)
        if match:
            table[match.group(1)] = " ".join(statement.split())
    return table


def macros(statements, masters):
    """{instance: 'master status location orientation'} of the block cells."""
    table = {}
    for statement in statements:
        match = re.match(r"-\s+(\S+)\s+(\S+)(.*);", statement)
        if match and match.group(2) in masters:
            place = re.search(r"\+\s+(FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", match.group(3))
            table[match.group(1)] = f"{match.group(2)} {' '.join(place.groups()) if place else 'unplaced'}"
    return table


def grid(statements):
    """{net: Counter of its wire and via pieces}, each piece as its words."""
    table = {}
    for statement in statements:
        match = re.match(r"-\s+(\S+)(.*);", statement)
        if not match:
            continue
        pieces = Counter()
        for piece in re.split(r"\+\s+(?:ROUTED|FIXED|COVER|SHIELD\s+\S+)\s+|\bNEW\s+", match.group(2))[1:]:
            pieces[" ".join(piece.replace("+ USE", "").split())] += 1
        table[match.group(1)] = pieces
    return table


def main():
    parser = argparse.ArgumentParser(description="outline, pins, macros and supply grid of two revisions of a level")
    parser.add_argument("level")
    parser.add_argument("base", help="the base revision's final DEF")
    parser.add_argument("final", help="the final revision's final DEF")
    parser.add_argument("--macro", action="append", required=True, help="master name of a macro")
    arguments = parser.parse_args()

    wanted = ("PINS", "COMPONENTS", "SPECIALNETS")
    base_outline, base = sections(arguments.base, wanted)
    final_outline, final = sections(arguments.final, wanted)
    rows = []

    rows.append(("outline", 1 if base_outline else 0, base_outline is not None and base_outline == final_outline,
                 base_outline or "no DIEAREA"))

    base_pins, final_pins = pins(base["PINS"]), pins(final["PINS"])
    differing = sorted(name for name in set(base_pins) | set(final_pins) if base_pins.get(name) != final_pins.get(name))
    rows.append(("pins", len(base_pins), bool(base_pins) and not differing,
                 f"differ: {' '.join(differing[:8])}" if differing else "names, layers, shapes and places"))

    base_macros = macros(base["COMPONENTS"], arguments.macro)
    final_macros = macros(final["COMPONENTS"], arguments.macro)
    differing = sorted(name for name in set(base_macros) | set(final_macros)
                       if base_macros.get(name) != final_macros.get(name))
    rows.append(("macros", len(base_macros), bool(base_macros) and not differing,
                 f"differ: {' '.join(differing[:8])}" if differing else "masters, places and orientations"))

    base_grid, final_grid = grid(base["SPECIALNETS"]), grid(final["SPECIALNETS"])
    differing = sorted(name for name in set(base_grid) | set(final_grid) if base_grid.get(name) != final_grid.get(name))
    pieces = sum(sum(counter.values()) for counter in base_grid.values())
    rows.append(("supply grid", pieces, bool(pieces) and not differing,
                 f"differ: {' '.join(differing)}" if differing else f"wires and vias of {' '.join(sorted(base_grid))}"))

    passed = all(row[2] for row in rows)
    for what, count, same, detail in rows:
        print(f"{'PASS' if same else 'FAIL'} revisions {arguments.level} {what}: {count} in the base revision, "
              f"{'identical' if same else 'not identical'} in the final one ({detail})")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
