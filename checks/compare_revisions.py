#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

WIRING = {"ROUTED", "FIXED", "COVER", "SHIELD", "NOSHIELD", "RECT", "POLYGON", "VIA"}
WIRE_DETAILS = {"SHAPE", "STYLE", "MASK"}


def sections(text):
    """Statements of each DEF section, and the lines outside sections."""
    found = {}
    for match in re.finditer(r"^\s*(COMPONENTS|PINS|SPECIALNETS)\s+\d+\s*;(.*?)^\s*END\s+\1\b", text, re.M | re.S):
        found[match.group(1)] = [" ".join(statement.split()) for statement in match.group(2).split(";") if statement.strip()]
    return found


def read_def(path):
    text = Path(path).read_text()
    parts = sections(text)
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^\s*DIEAREA\s+(.*?);", text, re.M | re.S)
    design = {
        "units": int(units.group(1)) if units else None,
        "outline": " ".join(die.group(1).split()) if die else None,
        "components": parts.get("COMPONENTS"),
        "pins": parts.get("PINS"),
        "special": parts.get("SPECIALNETS"),
    }
    missing = [name for name, value in design.items() if value is None]
    if missing:
        raise ValueError(f"{path} has no {', '.join(missing)}")
    return design


def macros(statements, masters):
    """Name to master, location and orientation of every instance of a listed master."""
    found = {}
    for statement in statements:
        words = statement.split()
        if len(words) < 3 or words[0] != "-" or words[2] not in masters:
            continue
        place = re.search(r"\+ (FIXED|PLACED|COVER) \( (\S+) (\S+) \) (\S+)", statement)
        found[words[1]] = (words[2], f"({place.group(2)} {place.group(3)}) {place.group(4)}" if place else "unplaced")
    return found


def pins(statements):
    """Name to the pin's whole statement: net, direction, use, and each port's layer, shape and location."""
    found = {}
    for statement in statements:
        words = statement.split()
        if len(words) >= 2 and words[0] == "-":
            found[words[1]] = " ".join(words[2:])
    return found


def pin_summary(statement):
    layers = re.findall(r"\+ LAYER (\S+) (\( \S+ \S+ \) \( \S+ \S+ \))", statement)
    places = re.findall(r"\+ (?:FIXED|PLACED|COVER) (\( \S+ \S+ \) \S+)", statement)
    shapes = ", ".join(f"{layer} {shape}" for layer, shape in layers) or "no shape"
    return f"{shapes} at {', '.join(places) or 'no location'}"


def special_wires(statements):
    """Net name to a count of its wiring elements: each wire, via, rectangle or polygon of the grid."""
    found = {}
    for statement in statements:
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        elements = Counter()
        current = None
        index = 2
        while index < len(words):
            word = words[index]
            if word == "+" and index + 1 < len(words):
                keyword = words[index + 1]
                if keyword in WIRING:
                    if current:
                        elements[" ".join(current)] += 1
                    current = [keyword]
                    index += 2
                    continue
                if keyword not in WIRE_DETAILS:
                    if current:
                        elements[" ".join(current)] += 1
                    current = None
            if word == "NEW" and current is not None:
                elements[" ".join(current)] += 1
                current = ["NEW"]
            elif current is not None:
                current.append(word)
            index += 1
        if current:
            elements[" ".join(current)] += 1
        found[words[1]] = elements
    return found


def pending_rows(level):
    rows = set()
    try:
        with open("tb/pending") as listing:
            for line in listing:
                words = line.split()
                if words and words[0].startswith("revisions/"):
                    parts = words[0].split("/")
                    if len(parts) == 3 and re.fullmatch(parts[1].replace("*", ".*"), level):
                        rows.add(parts[2])
    except FileNotFoundError:
        pass
    return rows


def compare(level, base, final, masters):
    results = []

    # outline
    same = base["outline"] == final["outline"] and base["units"] == final["units"]
    detail = f"DIEAREA {base['outline']} at {base['units']} units an um"
    if not same:
        detail += f" in the base, DIEAREA {final['outline']} at {final['units']} in the final revision"
    results.append(("outline", same, detail))

    # pins
    base_pins = pins(base["pins"])
    final_pins = pins(final["pins"])
    differences = []
    for name in sorted(set(base_pins) | set(final_pins)):
        if name not in final_pins:
            differences.append(f"{name} only in the base")
        elif name not in base_pins:
            differences.append(f"{name} only in the final revision")
        elif base_pins[name] != final_pins[name]:
            differences.append(f"{name}: {pin_summary(base_pins[name])} in the base, {pin_summary(final_pins[name])} in the final revision")
    same = not differences and len(base_pins) > 0
    detail = f"{len(base_pins)} and {len(final_pins)} pins, {len(differences)} differ in name, layer, shape or location"
    results.append(("pins", same, detail + "".join(f"; {line}" for line in differences[:5])))

    # macros
    base_macros = macros(base["components"], masters)
    final_macros = macros(final["components"], masters)
    differences = []
    for name in sorted(set(base_macros) | set(final_macros)):
        if name not in final_macros:
            differences.append(f"{name} only in the base")
        elif name not in base_macros:
            differences.append(f"{name} only in the final revision")
        elif base_macros[name] != final_macros[name]:
            differences.append(f"{name}: {' '.join(base_macros[name])} in the base, {' '.join(final_macros[name])} in the final revision")
    same = not differences and len(base_macros) > 0
    detail = f"{len(base_macros)} and {len(final_macros)} macros, {len(differences)} differ in name, master, location or orientation"
    results.append(("macros", same, detail + "".join(f"; {line}" for line in differences[:5])))

    # power grid
    base_grid = special_wires(base["special"])
    final_grid = special_wires(final["special"])
    differences = []
    for net in sorted(set(base_grid) | set(final_grid)):
        only_base = base_grid.get(net, Counter()) - final_grid.get(net, Counter())
        only_final = final_grid.get(net, Counter()) - base_grid.get(net, Counter())
        if only_base or only_final:
            example = next(iter(only_base or only_final))
            differences.append(f"{net}: {sum(only_base.values())} shapes only in the base and "
                               f"{sum(only_final.values())} only in the final revision, such as '{example}'")
    shapes = sum(sum(elements.values()) for elements in base_grid.values())
    same = not differences and shapes > 0
    detail = f"{len(base_grid)} special nets with {shapes} wires and vias in the base, {len(differences)} nets differ"
    results.append(("power_grid", same, detail + "".join(f"; {line}" for line in differences[:3])))
    return results


def main():
    parser = argparse.ArgumentParser(description="outline, pins, macros and power grid of two revisions' final DEFs")
    parser.add_argument("level")
    parser.add_argument("base", help="the base revision's DEF")
    parser.add_argument("final", help="the final revision's DEF")
    parser.add_argument("--macro", action="append", default=[], help="master of a macro (SRAM or partition)")
    arguments = parser.parse_args()

    try:
        base = read_def(arguments.base)
        final = read_def(arguments.final)
    except (OSError, ValueError) as error:
        print(f"FAIL revisions/{arguments.level}: {error}")
        return 1

    listed = pending_rows(arguments.level)
    failures = 0
    for item, same, detail in compare(arguments.level, base, final, set(arguments.macro)):
        status = "PASS" if same else ("OPEN" if item in listed else "FAIL")
        failures += status == "FAIL"
        print(f"{status} revisions/{arguments.level}/{item}: {detail}")
        if same and item in listed:
            print(f"FAIL pending: nothing fails under revisions/{arguments.level}/{item}, remove the row")
            failures += 1
    print(f"revision comparison of {arguments.level}: {'FAIL' if failures else 'PASS'} "
          f"({arguments.base} against {arguments.final})")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
