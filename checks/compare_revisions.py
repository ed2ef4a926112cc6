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


def lef_sizes(paths):
    """Master name to its width and height in um, from LEF files."""
    sizes = {}
    for path in paths:
        current = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) == 2 and words[0] == "MACRO":
                current = words[1]
            elif current and words[:1] == ["SIZE"] and len(words) >= 4 and words[2] == "BY":
                sizes[current] = (float(words[1]), float(words[3].rstrip(";")))
            elif current and words == ["END", current]:
                current = None
    return sizes


def sram_area(statements, masters, sizes, units, margin):
    """Rectangles in DEF units over each instance of the masters, grown by the margin in um on every side."""
    rects = []
    grow = round(margin * units)
    for name, (master, place) in sorted(macros(statements, masters).items()):
        found = re.fullmatch(r"\((-?\d+) (-?\d+)\) (\S+)", place)
        if not found or master not in sizes:
            raise ValueError(f"SRAM {name} of {master} is not placed, or its master has no size in the LEF files")
        width, height = (round(value * units) for value in sizes[master])
        if found.group(3) in ROTATED:
            width, height = height, width
        x, y = int(found.group(1)), int(found.group(2))
        rects.append([x - grow, y - grow, x + width + grow, y + height + grow])
    if not rects:
        raise ValueError(f"the layout has no instance of {', '.join(sorted(masters))}")
    return rects


def touches(box, rects):
    return any(box[0] < rect[2] and rect[0] < box[2] and box[1] < rect[3] and rect[1] < box[3] for rect in rects)


def via_boxes(statements):
    """Via name to the box of its metal around its origin, from a DEF's VIAS section."""
    boxes = {}
    for statement in statements:
        words = [word for word in statement.split() if word not in ("(", ")")]
        if len(words) < 2 or words[0] != "-":
            continue
        rects = re.findall(r"\+ RECT \S+ \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        if rects:
            values = [[int(value) for value in rect] for rect in rects]
            boxes[words[1]] = (min(min(v[0], v[2]) for v in values), min(min(v[1], v[3]) for v in values),
                               max(max(v[0], v[2]) for v in values), max(max(v[1], v[3]) for v in values))
            continue
        rule = {}
        for key, count in (("CUTSIZE", 2), ("CUTSPACING", 2), ("ENCLOSURE", 4), ("ROWCOL", 2), ("ORIGIN", 2),
                           ("OFFSET", 4)):
            found = re.search(rf"\+ {key}((?: -?\d+){{{count}}})", statement)
            if found:
                rule[key] = [int(value) for value in found.group(1).split()]
        if not all(key in rule for key in ("CUTSIZE", "CUTSPACING", "ENCLOSURE")):
            raise ValueError(f"via {words[1]} has neither rectangles nor a cut array that this script reads")
        rows, columns = rule.get("ROWCOL", [1, 1])
        cut_x, cut_y = rule["CUTSIZE"]
        space_x, space_y = rule["CUTSPACING"]
        half_x = (columns * cut_x + (columns - 1) * space_x) / 2
        half_y = (rows * cut_y + (rows - 1) * space_y) / 2
        origin_x, origin_y = rule.get("ORIGIN", [0, 0])
        offsets = rule.get("OFFSET", [0, 0, 0, 0])
        enclosure = rule["ENCLOSURE"]
        layers = [(offsets[0], offsets[1], enclosure[0], enclosure[1]), (offsets[2], offsets[3], enclosure[2], enclosure[3])]
        boxes[words[1]] = (min(origin_x + dx - half_x - ex for dx, dy, ex, ey in layers),
                           min(origin_y + dy - half_y - ey for dx, dy, ex, ey in layers),
                           max(origin_x + dx + half_x + ex for dx, dy, ex, ey in layers),
                           max(origin_y + dy + half_y + ey for dx, dy, ex, ey in layers))
    return boxes


def element_box(words, vias):
    """Box of one element of special wiring, given without its status: a path with its width and vias,
    a via, a rectangle or a polygon."""
    points = []
    grow = 0
    if words[0] in ("RECT", "POLYGON"):
        index = 2
    elif words[0] == "VIA":
        index = 2 if words[2] not in ("N", "S", "E", "W", "FN", "FS", "FE", "FW") else 3
    else:
        grow = int(words[1]) / 2
        index = 2
    while index < len(words):
        word = words[index]
        if word == "(":
            close = words.index(")", index)
            values = words[index + 1:close]
            if len(values) not in (2, 3):
                raise ValueError(f"unread point in special wiring: {' '.join(words)}")
            previous = points[-1] if points else None
            point = tuple(previous[axis] if value == "*" else int(value) for axis, value in enumerate(values[:2]))
            points.append(point)
            index = close + 1
        elif word == "+" and index + 2 < len(words) and words[index + 1] in WIRE_DETAILS:
            index += 3
        elif word in vias and points:
            x, y = points[-1]
            box = vias[word]
            points.extend([(x + box[0], y + box[1]), (x + box[2], y + box[3])])
            index += 1
        else:
            raise ValueError(f"unread word '{word}' in special wiring: {' '.join(words)}")
    if words[0] == "VIA" and points:
        x, y = points[0]
        box = vias.get(words[1])
        if box is None:
            raise ValueError(f"via {words[1]} is not in the DEF's VIAS section")
        points.extend([(x + box[0], y + box[1]), (x + box[2], y + box[3])])
    if not points:
        raise ValueError(f"no location in special wiring: {' '.join(words)}")
    return (min(x for x, y in points) - grow, min(y for x, y in points) - grow,
            max(x for x, y in points) + grow, max(y for x, y in points) + grow)


def pin_shapes(words, rects):
    """A supply pin's words with the shapes that touch the rectangles taken out, and those shapes, placed,
    as text; a signal pin is left whole."""
    if not re.search(r"\bUSE (POWER|GROUND)\b", words):
        return words, []
    kept = []
    taken = []
    pending = []
    index = 0
    tokens = words.split()
    while index < len(tokens):
        token = tokens[index]
        if token == "LAYER":
            found = re.match(r"(\S+)((?: (?:MASK|SPACING|DESIGNRULEWIDTH) \S+)*)((?: -?\d+){4})", " ".join(tokens[index + 1:index + 12]))
            if not found:
                raise ValueError(f"unread shape in pin: {words}")
            length = 1 + len(found.group(0).split())
            pending.append((tokens[index:index + length], found.group(1), [int(value) for value in found.group(3).split()]))
            index += length
        elif token in ("FIXED", "PLACED", "COVER") and index + 3 < len(tokens):
            x, y, orientation = int(tokens[index + 1]), int(tokens[index + 2]), tokens[index + 3]
            for shape_words, layer, (x0, y0, x1, y1) in pending:
                corners = [transform(cx, cy, orientation) for cx, cy in ((x0, y0), (x1, y1))]
                box = (x + min(cx for cx, cy in corners), y + min(cy for cx, cy in corners),
                       x + max(cx for cx, cy in corners), y + max(cy for cx, cy in corners))
                if touches(box, rects):
                    taken.append(f"{layer} {box[0]} {box[1]} {box[2]} {box[3]}")
                else:
                    kept.extend(shape_words)
            pending = []
            kept.extend(tokens[index:index + 4])
            index += 4
        else:
            kept.append(token)
            index += 1
    for shape_words, layer, box in pending:
        kept.extend(shape_words)
    return " ".join(kept), sorted(taken)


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


def power_grid(statements, vias, units, keep=None):
    """Net and layer to the count of shapes, the wire length and a digest of the special wiring,
    and a digest of each via that the wiring uses; with keep, only the elements whose box it accepts."""
    grid = {}
    used = set()
    boxes = via_boxes(vias) if keep else {}
    for net, elements in special_wires(statements).items():
        layers = {}
        for element, count in elements.items():
            words = element.split()
            if words[0] in WIRE_STATUS:
                words = words[1:]
            elif words[0] == "SHIELD":
                words = words[2:]
            if keep and not keep(element_box(words, boxes)):
                continue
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


def compare_record(record, layout, variant=None, design=None):
    """Items of a layout against a released record; with a variant's record, the SRAMs, and the pin
    shapes and grid in the SRAMs' area, are held to that record instead."""
    results = []
    labels = ("the record", "the layout")
    area = variant["sram_area"]["rects"] if variant else []

    # outline
    same = all(record.get(key) == layout[key] for key in ("design", "units", "outline"))
    detail = f"{record.get('design')} DIEAREA {record.get('outline')} at {record.get('units')} units an um in the record"
    if not same:
        detail += f", {layout['design']} DIEAREA {layout['outline']} at {layout['units']} in the layout"
    results.append(("outline", same, detail))

    # pins, outside the SRAMs' area where the variant's record holds that area
    recorded_pins = record.get("pins", {})
    placed_pins = layout["pins"]
    if variant:
        recorded_pins = {name: pin_shapes(words, area)[0] for name, words in recorded_pins.items()}
        placed_pins = {name: pin_shapes(words, area)[0] for name, words in placed_pins.items()}
    found = differences(recorded_pins, placed_pins, labels, pin_description)
    same = not found and len(layout["pins"]) > 0
    detail = (f"{len(record.get('pins', {}))} pins in the record and {len(layout['pins'])} in the layout, "
              f"{len(found)} differ in name, net, direction, use, layer, shape, location or orientation"
              + (" outside the SRAMs' area" if variant else ""))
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

    # macros, the variant's own SRAMs where it has a record
    source = variant or record
    found = differences(source.get("macros", {}), layout["macros"], labels, " ".join)
    same = not found and len(layout["macros"]) > 0
    detail = (f"{len(source.get('macros', {}))} macros in the {'variant ' if variant else ''}record "
              f"and {len(layout['macros'])} in the layout, {len(found)} differ in name, master, location or orientation")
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

    # power grid; where the variant has a record, the release's grid outside the SRAMs' area
    def grid_item(name, recorded, placed, scope):
        found = differences(recorded, placed, labels,
                            lambda entry: (f"{entry['shapes']} shapes, {entry['length_um']} um of wire, " if "shapes" in entry else "")
                            + f"digest {entry['digest'][:12]}")
        same = not found and any(key.split()[0] != "via" for key in placed)
        nets = sorted({key.split()[0] for key in placed if not key.startswith("via ")})
        detail = (f"special nets {', '.join(nets) or 'none'} in {len(placed)} net, layer and via entries{scope}, "
                  f"{len(found)} differ")
        results.append((name, same, detail + "".join(f"; {line}" for line in found[:5])))

    if not variant:
        grid_item("power_grid", record.get("power_grid", {}), layout["power_grid"], "")
        return results
    outside = dict(sorted(power_grid(design["special"], design["vias"], design["units"],
                                     keep=lambda box: not touches(box, area)).items()))
    grid_item("power_grid", variant.get("released_grid_outside", {}), outside,
              " outside the SRAMs' area, against the released layout's")

    # the SRAMs' area against the variant's record
    inside = {}
    for name, words in layout["pins"].items():
        shapes = pin_shapes(words, area)[1]
        if shapes:
            inside[name] = shapes
    found = differences(variant.get("pins_in_area", {}), inside, labels, lambda shapes: f"{len(shapes)} shapes")
    same = not found and len(inside) > 0
    detail = (f"{sum(len(shapes) for shapes in inside.values())} shapes of {len(inside)} pins in the SRAMs' area, "
              f"{len(found)} pins differ")
    results.append(("srams/pins", same, detail + "".join(f"; {line}" for line in found[:5])))
    grid_item("srams/power_grid", variant.get("power_grid_in_area", {}),
              dict(sorted(power_grid(design["special"], design["vias"], design["units"],
                                     keep=lambda box: touches(box, area)).items())),
              " in the SRAMs' area")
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


def write_variant_record(arguments):
    """The SRAMs of a variant, with the pin shapes and the grid in their area, and the released grid
    outside that area, taken from a layout whose whole grid is the released record's."""
    try:
        design = read_def(arguments.base)
        area = sram_area(design["components"], set(arguments.srams), lef_sizes(arguments.lef), design["units"],
                         arguments.sram_margin)
        released_record = json.loads(Path(arguments.released_record).read_text())
        released = read_def(arguments.released_layout)
        whole = dict(sorted(power_grid(released["special"], released["vias"], released["units"]).items()))
        if whole != released_record.get("power_grid"):
            raise ValueError(f"the grid of {arguments.released_layout} is not that of {arguments.released_record}")
        layout = footprint(design, set(arguments.macro), {})
        record = {
            "generated": f"by checks/compare_revisions.py --write-record from the final layout of {arguments.level} "
                         f"in the {arguments.revision} revision of {arguments.source}, the grid outside the SRAMs' "
                         f"area from a layout whose whole grid is that of {arguments.released_record}; "
                         f"not to be edited by hand",
            "level": arguments.level,
            "revision": arguments.revision,
            "design": layout["design"],
            "units": layout["units"],
            "srams": sorted(arguments.srams),
            "sram_area": {"margin_um": arguments.sram_margin, "rects": area},
            "macros": layout["macros"],
            "pins_in_area": {name: shapes for name, shapes in
                             ((name, pin_shapes(words, area)[1]) for name, words in layout["pins"].items()) if shapes},
            "power_grid_in_area": dict(sorted(power_grid(design["special"], design["vias"], design["units"],
                                                         keep=lambda box: touches(box, area)).items())),
            "released_grid_outside": dict(sorted(power_grid(released["special"], released["vias"], released["units"],
                                                            keep=lambda box: not touches(box, area)).items())),
        }
        if (record["design"] != arguments.level or not record["macros"] or not record["power_grid_in_area"]
                or not record["released_grid_outside"]):
            raise ValueError(f"{arguments.base} is not a layout of {arguments.level} with SRAMs and a power grid")
        Path(arguments.write_record).write_text(record_text(record))
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL footprint/{arguments.level}: {error}")
        return 1
    print(f"SRAMs of {arguments.level} ({arguments.revision}): {len(record['macros'])} macros, "
          f"{sum(len(shapes) for shapes in record['pins_in_area'].values())} pin shapes and "
          f"{len(record['power_grid_in_area'])} grid entries in their area, {len(record['released_grid_outside'])} "
          f"released grid entries outside it written to {arguments.write_record}")
    return 0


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
        variant = None
        if arguments.variant_record:
            variant = json.loads(Path(arguments.variant_record).read_text())
            if variant.get("level") != arguments.level or variant.get("revision") != record.get("revision"):
                raise ValueError(f"{arguments.variant_record} is no record of {arguments.level} in the "
                                 f"{record.get('revision')} revision")
        design = read_def(arguments.base)
        layout = footprint(design, set(arguments.macro), partitions)
        results = compare_record(record, layout, variant, design)
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL footprint/{arguments.level}: {error}")
        return 1

    failures = 0
    for item, same, detail in results:
        failures += not same
        print(f"{'PASS' if same else 'FAIL'} footprint/{arguments.level}/{item}: {detail}")
    records = arguments.record + (f" and {arguments.variant_record}" if variant else "")
    print(f"footprint of {arguments.level} ({record.get('revision')}): {'FAIL' if failures else 'PASS'} "
          f"({arguments.base} against {records})")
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
    parser.add_argument("--variant-record", help="with --record, the variant's own record of its SRAMs and their area")
    parser.add_argument("--srams", action="append", default=[],
                        help="with --write-record, master of the variant's SRAMs, whose own record is written")
    parser.add_argument("--lef", action="append", default=[], help="LEF file with the SRAMs' sizes")
    parser.add_argument("--sram-margin", type=float, help="um added on every side of an SRAM to form their area")
    parser.add_argument("--released-record", help="the release's record of the level in the same revision")
    parser.add_argument("--released-layout", help="a DEF whose grid is the released record's")
    arguments = parser.parse_args()

    if arguments.write_record:
        if arguments.final or arguments.record or not arguments.revision or not arguments.source:
            parser.error("--write-record takes one DEF, a --revision and a --source")
        if arguments.srams:
            if not (arguments.lef and arguments.sram_margin is not None and arguments.released_record
                    and arguments.released_layout):
                parser.error("--srams takes --lef, --sram-margin, --released-record and --released-layout")
            return write_variant_record(arguments)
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
