#!/usr/bin/env python3
import argparse
import hashlib
import json
import re
import sys
from collections import Counter
from pathlib import Path

WIRING = {"ROUTED", "FIXED", "COVER", "SHIELD", "NOSHIELD", "RECT", "POLYGON", "VIA"}
WIRE_DETAILS = {"SHAPE", "STYLE", "MASK"}
WIRE_STATUS = {"ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW"}
ROTATED = {"E", "W", "FE", "FW"}
EDGES = ("west", "south", "east", "north")


def sections(text):
    """Statements of each DEF section, and the lines outside sections."""
    found = {}
    for match in re.finditer(r"^\s*(VIAS|COMPONENTS|PINS|SPECIALNETS)\s+\d+\s*;(.*?)^\s*END\s+\1\b", text, re.M | re.S):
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
    name = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
    design["design"] = name.group(1) if name else None
    design["vias"] = parts.get("VIAS", [])
    return design


def read_outline(path):
    """Design name, units and die area from the lines ahead of a DEF's rows."""
    found = {}
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if words[:1] == ["DESIGN"]:
                found["design"] = words[1]
            elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                found["units"] = int(words[3])
            elif words[:1] == ["DIEAREA"]:
                found["outline"] = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                break
    if set(found) != {"design", "units", "outline"} or len(found["outline"]) != 4:
        raise ValueError(f"{path} has no DESIGN, UNITS and rectangular DIEAREA ahead of its rows")
    return found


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


def partition_sizes(paths):
    sizes = {}
    for path in paths:
        outline = read_outline(path)
        left, bottom, right, top = outline["outline"]
        sizes[outline["design"]] = (right - left, top - bottom)
    return sizes


def pin_words(name, statement):
    """A pin's statement without its punctuation, and without its net where the net has the pin's name."""
    words = [word for word in statement.split() if word not in ("+", "(", ")")]
    return " ".join(words[2:] if words[:2] == ["NET", name] else words)


def pin_description(words):
    direction = re.search(r"\bDIRECTION (\S+)", words)
    use = re.search(r"\bUSE (\S+)", words)
    kind = " ".join(match.group(1) for match in (direction, use) if match)
    shapes = ", ".join(f"{layer} ({x0} {y0}) ({x1} {y1})" for layer, x0, y0, x1, y1 in
                       re.findall(r"\bLAYER (\S+) (\S+) (\S+) (\S+) (\S+)", words)) or "no shape"
    places = ", ".join(f"({x} {y}) {orientation}" for x, y, orientation in
                       re.findall(r"\b(?:FIXED|PLACED|COVER) (\S+) (\S+) (\S+)", words)) or "no location"
    net = re.match(r"NET (\S+)", words)
    return f"{kind or 'no direction'}{', net ' + net.group(1) if net else ''}, {shapes} at {places}"


def transform(x, y, orientation):
    """An offset within a placed pin, turned by the pin's orientation."""
    turned = {"N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
              "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x)}
    return turned[orientation]


def pin_order(statements, outline):
    """Pins on each edge, in order along it (west and east from south, north and south from west)."""
    left, bottom, right, top = outline
    placed = {edge: [] for edge in EDGES}
    placed["elsewhere"] = []
    for name, statement in pins(statements).items():
        place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        shapes = re.findall(r"\+ LAYER \S+ \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        if not place or not shapes:
            placed["elsewhere"].append((0, name))
            continue
        x, y = int(place.group(1)), int(place.group(2))
        corners = [transform(int(cx), int(cy), place.group(3)) for shape in shapes for cx, cy in (shape[:2], shape[2:])]
        xs = [x + dx for dx, dy in corners]
        ys = [y + dy for dx, dy in corners]
        touched = [edge for edge, touches in zip(EDGES, (min(xs) <= left, min(ys) <= bottom, max(xs) >= right, max(ys) >= top))
                   if touches]
        edge = touched[0] if len(touched) == 1 else "elsewhere"
        along = (min(ys) + max(ys)) if edge in ("west", "east") else (min(xs) + max(xs))
        placed[edge].append((along if edge != "elsewhere" else 0, name))
    return {edge: [name for along, name in sorted(names)] for edge, names in placed.items()}


def channels(statements, partitions, units):
    """Width in um of the gap from each partition instance to the nearest one north of it and east of it."""
    boxes = {}
    for name, (master, place) in macros(statements, set(partitions)).items():
        found = re.fullmatch(r"\((-?\d+) (-?\d+)\) (\S+)", place)
        if not found:
            raise ValueError(f"partition instance {name} is not placed")
        width, height = partitions[master]
        if found.group(3) in ROTATED:
            width, height = height, width
        x, y = int(found.group(1)), int(found.group(2))
        boxes[name] = (x, y, x + width, y + height)
    widths = {}
    for name, (x0, y0, x1, y1) in sorted(boxes.items()):
        north = [(other[1] - y1, other_name) for other_name, other in boxes.items()
                 if other[1] >= y1 and min(x1, other[2]) > max(x0, other[0])]
        east = [(other[0] - x1, other_name) for other_name, other in boxes.items()
                if other[0] >= x1 and min(y1, other[3]) > max(y0, other[1])]
        for gap, other_name in (min(north, default=(0, None)), min(east, default=(0, None))):
            if other_name:
                widths[f"{name} to {other_name}"] = round(gap / units, 4)
    return widths


def power_grid(statements, vias, units):
    """Net and layer to the count of shapes, the wire length and a digest of the special wiring,
    and a digest of each via that the wiring uses."""
    grid = {}
    used = set()
    for net, elements in special_wires(statements).items():
        layers = {}
        for element, count in elements.items():
            words = element.split()
            if words[0] in WIRE_STATUS:
                words = words[1:]
            elif words[0] == "SHIELD":
                words = words[2:]
            layer = words[1] if words[0] in ("RECT", "POLYGON") else " ".join(words[:2]) if words[0] == "VIA" else words[0]
            layers.setdefault(layer, Counter())[" ".join(words)] += count
            used.update(words)
        for layer, shapes in layers.items():
            length = 0
            for shape, count in shapes.items():
                points = re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", shape)
                previous = None
                for point in points:
                    current = tuple(int(value) if value != "*" else previous[axis] for axis, value in enumerate(point))
                    if previous:
                        length += count * (abs(current[0] - previous[0]) + abs(current[1] - previous[1]))
                    previous = current
            listing = "\n".join(f"{count} {shape}" for shape, count in sorted(shapes.items()))
            grid[f"{net} {layer}"] = {"shapes": sum(shapes.values()), "length_um": round(length / units, 3),
                                      "digest": hashlib.sha256(listing.encode()).hexdigest()}
    for statement in vias:
        words = statement.split()
        if len(words) >= 2 and words[0] == "-" and words[1] in used:
            grid[f"via {words[1]}"] = {"digest": hashlib.sha256(" ".join(words).encode()).hexdigest()}
    return grid


def spares(statements):
    """Count of the spare cells and their ties by master."""
    found = Counter()
    for statement in statements:
        words = statement.split()
        if len(words) >= 3 and words[0] == "-" and re.fullmatch(r"spare_\d+_(\d+|tie)", words[1]):
            found[words[2]] += 1
    return dict(sorted(found.items()))


def footprint(design, masters, partitions):
    """What the chip's floorplan depends on in one layout."""
    numbers = [int(word) for word in re.findall(r"-?\d+", design["outline"])]
    found = {
        "design": design["design"],
        "units": design["units"],
        "outline": design["outline"],
        "pins": {name: pin_words(name, statement) for name, statement in sorted(pins(design["pins"]).items())},
        "pin_order": pin_order(design["pins"], numbers) if len(numbers) == 4 else {},
        "macros": {name: list(place) for name, place in sorted(macros(design["components"], masters).items())},
        "spares": spares(design["components"]),
    }
    if partitions:
        found["channels"] = channels(design["components"], partitions, design["units"])
    found["power_grid"] = dict(sorted(power_grid(design["special"], design["vias"], design["units"]).items()))
    return found


def record_text(record):
    """JSON with one line for each pin, macro, channel or grid entry, and one for each name in the pin order."""
    lines = []
    for key, value in record.items():
        if isinstance(value, dict) and value:
            entries = []
            for name, entry in value.items():
                if key == "pin_order" and entry:
                    entries.append(f"  {json.dumps(name)}: [\n" + ",\n".join(f"   {json.dumps(item)}" for item in entry) + "\n  ]")
                else:
                    entries.append(f"  {json.dumps(name)}: {json.dumps(entry)}")
            lines.append(f" {json.dumps(key)}: {{\n" + ",\n".join(entries) + "\n }")
        else:
            lines.append(f" {json.dumps(key)}: {json.dumps(value)}")
    return "{\n" + ",\n".join(lines) + "\n}\n"


def differences(first, second, labels, show):
    found = []
    for name in sorted(set(first) | set(second)):
        if name not in second:
            found.append(f"{name} only in {labels[0]}")
        elif name not in first:
            found.append(f"{name} only in {labels[1]}")
        elif first[name] != second[name]:
            found.append(f"{name}: {show(first[name])} in {labels[0]}, {show(second[name])} in {labels[1]}")
    return found


def compare_record(record, layout):
    results = []
    labels = ("the record", "the layout")

    # outline
    same = all(record.get(key) == layout[key] for key in ("design", "units", "outline"))
    detail = f"{record.get('design')} DIEAREA {record.get('outline')} at {record.get('units')} units an um in the record"
    if not same:
        detail += f", {layout['design']} DIEAREA {layout['outline']} at {layout['units']} in the layout"
    results.append(("outline", same, detail))

    # pins
    found = differences(record.get("pins", {}), layout["pins"], labels, pin_description)
    same = not found and len(layout["pins"]) > 0
    detail = (f"{len(record.get('pins', {}))} pins in the record and {len(layout['pins'])} in the layout, "
              f"{len(found)} differ in name, net, direction, use, layer, shape, location or orientation")
    results.append(("pins", same, detail + "".join(f"; {line}" for line in found[:5])))

    # pin order
    found = []
    for edge in sorted(set(record.get("pin_order", {})) | set(layout["pin_order"])):
        recorded = record.get("pin_order", {}).get(edge, [])
        placed = layout["pin_order"].get(edge, [])
        if recorded != placed:
            index = next((index for index, pair in enumerate(zip(recorded, placed)) if pair[0] != pair[1]),
                         min(len(recorded), len(placed)))
            found.append(f"{edge}: {len(recorded)} pins in the record and {len(placed)} in the layout, "
                         f"position {index + 1} holds {(recorded + ['nothing'])[index]} in the record "
                         f"and {(placed + ['nothing'])[index]} in the layout")
    counts = ", ".join(f"{len(layout['pin_order'][edge])} {edge}" for edge in EDGES if edge in layout["pin_order"])
    same = not found and any(layout["pin_order"].get(edge) for edge in EDGES)
    results.append(("pin_order", same, f"pins in order along each edge ({counts}), {len(found)} edges differ"
                    + "".join(f"; {line}" for line in found)))

    # macros
    found = differences(record.get("macros", {}), layout["macros"], labels, " ".join)
    same = not found and len(layout["macros"]) > 0
    detail = (f"{len(record.get('macros', {}))} macros in the record and {len(layout['macros'])} in the layout, "
              f"{len(found)} differ in name, master, location or orientation")
    results.append(("macros", same, detail + "".join(f"; {line}" for line in found[:5])))

    # spare cells, the same mix and count as released
    found = differences(record.get("spares", {}), layout["spares"], labels, str)
    same = not found and len(layout["spares"]) > 0
    detail = (f"{sum(layout['spares'].values())} spare cells and ties in the layout, "
              f"{sum(record.get('spares', {}).values())} in the record, {len(found)} masters differ in count")
    results.append(("spares", same, detail + "".join(f"; {line}" for line in found[:5])))

    # channels between partitions
    if "channels" in record or "channels" in layout:
        found = differences(record.get("channels", {}), layout.get("channels", {}), labels, lambda width: f"{width} um")
        same = not found and len(layout.get("channels", {})) > 0
        widths = sorted(set(layout.get("channels", {}).values()))
        detail = (f"{len(layout.get('channels', {}))} channels between partitions, "
                  f"{' to '.join(str(width) for width in widths[::max(len(widths) - 1, 1)]) or 'no'} um wide, {len(found)} differ")
        results.append(("channels", same, detail + "".join(f"; {line}" for line in found[:5])))

    # power grid
    found = differences(record.get("power_grid", {}), layout["power_grid"], labels,
                        lambda entry: (f"{entry['shapes']} shapes, {entry['length_um']} um of wire, " if "shapes" in entry else "")
                        + f"digest {entry['digest'][:12]}")
    same = not found and any(key.split()[0] != "via" for key in layout["power_grid"])
    nets = sorted({key.split()[0] for key in layout["power_grid"] if not key.startswith("via ")})
    detail = (f"special nets {', '.join(nets) or 'none'} in {len(layout['power_grid'])} net, layer and via entries, "
              f"{len(found)} differ")
    results.append(("power_grid", same, detail + "".join(f"; {line}" for line in found[:5])))
    return results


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
    labels = ("the base", "the final revision")
    base_pins = pins(base["pins"])
    final_pins = pins(final["pins"])
    found = differences(base_pins, final_pins, labels, pin_summary)
    same = not found and len(base_pins) > 0
    detail = f"{len(base_pins)} and {len(final_pins)} pins, {len(found)} differ in name, layer, shape or location"
    results.append(("pins", same, detail + "".join(f"; {line}" for line in found[:5])))

    # macros
    base_macros = macros(base["components"], masters)
    final_macros = macros(final["components"], masters)
    found = differences(base_macros, final_macros, labels, " ".join)
    same = not found and len(base_macros) > 0
    detail = f"{len(base_macros)} and {len(final_macros)} macros, {len(found)} differ in name, master, location or orientation"
    results.append(("macros", same, detail + "".join(f"; {line}" for line in found[:5])))

    # power grid
    base_grid = special_wires(base["special"])
    final_grid = special_wires(final["special"])
    found = []
    for net in sorted(set(base_grid) | set(final_grid)):
        only_base = base_grid.get(net, Counter()) - final_grid.get(net, Counter())
        only_final = final_grid.get(net, Counter()) - base_grid.get(net, Counter())
        if only_base or only_final:
            example = next(iter(only_base or only_final))
            found.append(f"{net}: {sum(only_base.values())} shapes only in the base and "
                         f"{sum(only_final.values())} only in the final revision, such as '{example}'")
    shapes = sum(sum(elements.values()) for elements in base_grid.values())
    same = not found and shapes > 0
    detail = f"{len(base_grid)} special nets with {shapes} wires and vias in the base, {len(found)} nets differ"
    results.append(("power_grid", same, detail + "".join(f"; {line}" for line in found[:3])))
    return results


def write_record(arguments):
    try:
        partitions = partition_sizes(arguments.partition)
        record = {
            "generated": f"by checks/compare_revisions.py --write-record from the final layout of {arguments.level} "
                         f"in the {arguments.revision} revision of {arguments.source}, not to be edited by hand",
            "level": arguments.level,
            "revision": arguments.revision,
        }
        record.update(footprint(read_def(arguments.base), set(arguments.macro), partitions))
        if record["design"] != arguments.level or not record["pins"] or not record["macros"] or not record["power_grid"]:
            raise ValueError(f"{arguments.base} is not a layout of {arguments.level} with pins, macros and a power grid")
        Path(arguments.write_record).write_text(record_text(record))
    except (OSError, ValueError) as error:
        print(f"FAIL footprint/{arguments.level}: {error}")
        return 1
    print(f"footprint of {arguments.level} ({arguments.revision}): {len(record['pins'])} pins, "
          f"{len(record['macros'])} macros, {len(record.get('channels', {}))} channels and "
          f"{len(record['power_grid'])} grid entries written to {arguments.write_record}")
    return 0


def check_record(arguments):
    try:
        record = json.loads(Path(arguments.record).read_text())
        if not isinstance(record, dict) or record.get("level") != arguments.level:
            raise ValueError(f"{arguments.record} is no record of {arguments.level}")
        partitions = partition_sizes(arguments.partition)
        if "channels" in record and not partitions:
            raise ValueError("the record has channels, and no partition layout was given to measure them")
        layout = footprint(read_def(arguments.base), set(arguments.macro), partitions)
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL footprint/{arguments.level}: {error}")
        return 1

    failures = 0
    for item, same, detail in compare_record(record, layout):
        failures += not same
        print(f"{'PASS' if same else 'FAIL'} footprint/{arguments.level}/{item}: {detail}")
    print(f"footprint of {arguments.level} ({record.get('revision')}): {'FAIL' if failures else 'PASS'} "
          f"({arguments.base} against {arguments.record})")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description="outline, pins, macros and power grid of two revisions' final DEFs, "
                                                 "or of one layout against a recorded release")
    parser.add_argument("level")
    parser.add_argument("base", help="the base revision's DEF, or the layout's DEF with --record or --write-record")
    parser.add_argument("final", nargs="?", help="the final revision's DEF")
    parser.add_argument("--macro", action="append", default=[], help="master of a macro (SRAM or partition)")
    parser.add_argument("--record", help="compare the layout against this record")
    parser.add_argument("--write-record", help="write the layout's record to this file")
    parser.add_argument("--revision", help="revision of the layout whose record is written")
    parser.add_argument("--source", help="release and commit of the layout whose record is written")
    parser.add_argument("--partition", action="append", default=[],
                        help="DEF of a partition placed in the layout, for its size")
    arguments = parser.parse_args()

    if arguments.write_record:
        if arguments.final or arguments.record or not arguments.revision or not arguments.source:
            parser.error("--write-record takes one DEF, a --revision and a --source")
        return write_record(arguments)
    if arguments.record:
        if arguments.final:
            parser.error("--record takes one DEF")
        return check_record(arguments)
    if not arguments.final:
        parser.error("the comparison of two revisions takes both DEFs")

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
