#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


def reserved_bands(width):
    """The chip's M7 bands: a ninth of the width each, centred at one sixth,
    one half and five sixths of it."""
    return [(width * centre - width / 18, width * centre + width / 18) for centre in (1 / 6, 1 / 2, 5 / 6)]


def read_abstract(text, design):
    """Outline, pins {name: (use, [(layer, rect)])} and obstructions [(layer, rect)] of one macro."""
    macro = re.search(rf"^MACRO\s+{re.escape(design)}\s*$(.*?)^END\s+{re.escape(design)}\s*$", text, re.M | re.S)
    if not macro:
        return None
    body = macro.group(1)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    pins = {}
    for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        use = re.search(r"^\s*USE\s+(\w+)", pin.group(2), re.M)
        pins[pin.group(1)] = (use.group(1) if use else "SIGNAL", shapes(pin.group(2)))
    obstruction = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.M | re.S)
    return {
        "size": (float(size.group(1)), float(size.group(2))) if size else None,
        "pins": pins,
        "obstructions": shapes(obstruction.group(1)) if obstruction else [],
    }


def shapes(text):
    found = []
    layer = None
    for line in text.splitlines():
        named = re.match(r"\s*LAYER\s+(\S+)", line)
        if named:
            layer = named.group(1)
            continue
        rect = re.match(r"\s*RECT\s+(?:MASK\s+\d+\s+)?([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", line)
        if rect and layer:
            found.append((layer, tuple(float(value) for value in rect.groups())))
    return found


def die_size(definition):
    with open(definition) as handle:
        text = ""
        for line in handle:
            text += line
            if line.startswith("DIEAREA"):
                break
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    area = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not area:
        return None
    scale = int(units.group(1))
    x0, y0, x1, y1 = (int(value) for value in area.groups())
    return ((x1 - x0) / scale, (y1 - y0) / scale)


def main():
    parser = argparse.ArgumentParser(description="checks a level's abstract and copies it for the hand-off")
    parser.add_argument("design")
    parser.add_argument("lef")
    parser.add_argument("definition", help="the level's final DEF, for its outline")
    parser.add_argument("out", help="the hand-off copy, with its header")
    parser.add_argument("--top-layer", type=int, required=True, help="highest routing layer, as a number")
    parser.add_argument("--supply-layer", required=True)
    parser.add_argument("--reserved", action="store_true", help="keep the chip's M7 bands clear")
    parser.add_argument("--note", action="append", default=[], help="a header line")
    arguments = parser.parse_args()

    text = Path(arguments.lef).read_text()
    abstract = read_abstract(text, arguments.design)
    faults = []
    if abstract is None:
        print(f"FAIL check_lef {arguments.design}: no macro {arguments.design} in {arguments.lef}")
        return 1

    size = die_size(arguments.definition)
    if size is None or abstract["size"] is None:
        faults.append("outline unread")
    elif any(abs(a - b) > 0.0005 for a, b in zip(size, abstract["size"])):
        faults.append(f"outline {abstract['size'][0]} x {abstract['size'][1]} um, the DEF's {size[0]} x {size[1]} um")

    routing = [f"M{number}" for number in range(1, arguments.top_layer + 1)]
    signal_pins = 0
    for name, (use, pin_shapes) in abstract["pins"].items():
        layers = {layer for layer, rect in pin_shapes}
        if not pin_shapes:
            faults.append(f"pin {name} has no shape")
        elif use in ("POWER", "GROUND"):
            if layers != {arguments.supply_layer}:
                faults.append(f"supply pin {name} on {' '.join(sorted(layers))}, not {arguments.supply_layer} alone")
        else:
            signal_pins += 1
            if not layers <= set(routing):
                faults.append(f"pin {name} on {' '.join(sorted(layers - set(routing)))}, above the level's layers")
    supplies = [name for name, (use, pin_shapes) in abstract["pins"].items() if use in ("POWER", "GROUND")]
    if len(supplies) < 2:
        faults.append(f"supply pins {' '.join(supplies) or 'none'}, not both")

    blocked = {layer for layer, rect in abstract["obstructions"]}
    for layer in routing:
        if layer not in blocked:
            faults.append(f"no obstruction on {layer}")
    others = sorted(blocked - set(routing))

    clear = 0
    if arguments.reserved and abstract["size"]:
        bands = reserved_bands(abstract["size"][0])
        shapes_m7 = [("obstruction", rect) for layer, rect in abstract["obstructions"] if layer == "M7"]
        for name, (use, pin_shapes) in abstract["pins"].items():
            shapes_m7 += [(f"pin {name}", rect) for layer, rect in pin_shapes if layer == "M7"]
        for what, (x0, y0, x1, y1) in shapes_m7:
            for low, high in bands:
                if x0 < high and x1 > low:
                    faults.append(f"{what} on M7 at x {x0} to {x1} um inside the band {low:.3f} to {high:.3f} um")
        clear = len(bands)

    summary = (f"{len(abstract['pins'])} pins ({signal_pins} signal), obstructions on {' '.join(sorted(blocked & set(routing)))}"
               + (f", {clear} M7 bands clear" if clear else ""))
    if others:
        summary += f", also on {' '.join(others)}"
    if faults:
        for fault in faults[:40]:
            print(f"FAIL check_lef {arguments.design}: {fault}")
        if len(faults) > 40:
            print(f"FAIL check_lef {arguments.design}: {len(faults) - 40} more")
        return 1

    header = "".join(f"# {line}\n" for line in arguments.note)
    Path(arguments.out).write_text(header + text)
    print(f"PASS check_lef {arguments.design}: {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
