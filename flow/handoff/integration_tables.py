#!/usr/bin/env python3
import argparse
import json
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

LEVELS = ("fragaria_sic", "reference_unit", "canceller_slice")
PARTITIONS = ("reference_unit", "canceller_slice")
REVISIONS = (("base", ""), ("final", "-final"))
CORNERS = ("SS", "TT", "FF")
DROP_SHARE = {"fragaria_sic": 1.2, "reference_unit": 0.8, "canceller_slice": 0.8}

# port groups of the block, in the order of the notes: name, pattern, direction
PORT_GROUPS = [
    ("``tx_ref_*``", r"tx_ref_", "input"),
    ("``rx_in_*``", r"rx_in_", "input"),
    ("``rx_out_*``", r"rx_out_", "output"),
    ("``coef_data``, ``coef_valid``", r"coef_", "input"),
    ("``coef_ready``", r"coef_", "output"),
    ("``s_axi_*`` inputs", r"s_axi_", "input"),
    ("``s_axi_*`` outputs", r"s_axi_", "output"),
    ("``core_rst_n``", r"core_rst_n$", "input"),
    ("``axi_rst_n``", r"axi_rst_n$", "input"),
    ("``scan_en``, ``scan_in``", r"scan_(en|in)", "input"),
    ("``scan_out``", r"scan_out", "output"),
]


class Missing(Exception):
    pass


def fail(message):
    sys.exit(f"integration_tables: {message}")


def need(path, maker="make signoff"):
    if not Path(path).is_file():
        raise Missing(f"{path} is missing; {maker} writes it")
    return Path(path)


def table(header, rows):
    """A simple reStructuredText table."""
    columns = list(zip(*([header] + rows)))
    widths = [max(len(str(cell)) for cell in column) for column in columns]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def um(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


# DEF: outline, pins and placed blocks

def read_def(path, sections=("PINS", "COMPONENTS")):
    scale = None
    outline = None
    statements = defaultdict(list)
    current = None
    statement = ""
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if current is None:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    scale = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    outline = numbers
                elif words[0] in sections:
                    current = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == current:
                current = None
                continue
            statement += " " + line.strip()
            if statement.rstrip().endswith(";"):
                statements[current].append(statement.strip())
                statement = ""
    if scale is None or outline is None:
        fail(f"{path} has no units or outline")
    return scale, outline, statements


def def_pins(scale, statements):
    """[(name, direction, use, [(layer, x0, y0, x1, y1)])] in microns, placed."""
    pins = []
    for statement in statements:
        name = re.match(r"-\s+(\S+)", statement).group(1)
        direction = re.search(r"\+\s+DIRECTION\s+(\w+)", statement)
        use = re.search(r"\+\s+USE\s+(\w+)", statement)
        place = re.search(r"\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", statement)
        if not place:
            fail(f"pin {name} is not placed")
        x, y, orientation = int(place.group(1)), int(place.group(2)), place.group(3)
        if orientation != "N":
            fail(f"pin {name} has orientation {orientation}, which the table does not turn")
        shapes = []
        for layer, x0, y0, x1, y1 in re.findall(r"LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                                statement):
            shapes.append((layer, (x + int(x0)) / scale, (y + int(y0)) / scale, (x + int(x1)) / scale, (y + int(y1)) / scale))
        pins.append((name, direction.group(1) if direction else "", use.group(1) if use else "SIGNAL", shapes))
    return pins


def pin_table(path):
    scale, outline, statements = read_def(path, ("PINS",))
    width, height = (outline[2] - outline[0]) / scale, (outline[3] - outline[1]) / scale
    groups = defaultdict(list)
    for name, direction, use, shapes in def_pins(scale, statements["PINS"]):
        if use in ("POWER", "GROUND"):
            continue
        layer, x0, y0, x1, y1 = shapes[0]
        x, y = (x0 + x1) / 2, (y0 + y1) / 2
        distances = {"west": x, "east": width - x, "south": y, "north": height - y}
        edge = min(distances, key=distances.get)
        position = y if edge in ("west", "east") else x
        bus = re.match(r"(.*)\[(\d+)\]$", name)
        key = (edge, bus.group(1) if bus else name, direction.lower(), layer)
        groups[key].append((int(bus.group(2)) if bus else None, position))

    # a bus splits where its bits leave their pitch, as where it meets
    # another partition's pins
    order = {"north": 0, "west": 1, "east": 2, "south": 3}
    rows = []
    for (edge, base, direction, layer), members in sorted(groups.items(), key=lambda item: (order[item[0][0]], item[0][1], item[0][3])):
        ordered = sorted(members, key=lambda member: (member[0] is None, member[0], member[1]))
        gaps = sorted(abs(b[1] - a[1]) for a, b in zip(ordered, ordered[1:]))
        pitch = gaps[len(gaps) // 2] if gaps else 0.0
        runs = []
        for bit, position in ordered:
            if runs and bit is not None and runs[-1][-1][0] == bit - 1 and abs(position - runs[-1][-1][1]) <= max(3 * pitch, 5.0):
                runs[-1].append((bit, position))
            else:
                runs.append([(bit, position)])
        for run in runs:
            bits = [bit for bit, position in run if bit is not None]
            positions = [position for bit, position in run]
            name = f"``{base}``"
            if bits:
                name = f"``{base}[{max(bits)}:{min(bits)}]``" if len(bits) > 1 else f"``{base}[{bits[0]}]``"
            rows.append((edge, name, direction, layer, um(min(positions)), um(max(positions)), len(run)))
    rows.sort(key=lambda row: (order[row[0]], -float(row[4]) if row[0] in ("west", "east") else float(row[4])))
    return (width, height), rows


def supply_straps(path):
    """{net: (layer, width, [x centres])} of the top's supply pins, and the outline."""
    scale, outline, statements = read_def(path, ("PINS",))
    straps = {}
    for name, direction, use, shapes in def_pins(scale, statements["PINS"]):
        if use not in ("POWER", "GROUND"):
            continue
        full = [shape for shape in shapes if shape[4] - shape[2] > 0.9 * (outline[3] - outline[1]) / scale]
        if not full:
            fail(f"supply pin {name} has no strap over the whole height")
        layers = {shape[0] for shape in full}
        widths = {round(shape[3] - shape[1], 3) for shape in full}
        centres = sorted({round((shape[1] + shape[3]) / 2, 3) for shape in full})
        straps[name] = (" ".join(sorted(layers)), " ".join(um(width) for width in sorted(widths)), centres)
    return ((outline[2] - outline[0]) / scale, (outline[3] - outline[1]) / scale), straps


def placed_blocks(path, masters):
    scale, outline, statements = read_def(path, ("COMPONENTS",))
    rows = []
    for statement in statements["COMPONENTS"]:
        match = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", statement)
        if match and match.group(2) in masters:
            rows.append((match.group(1), match.group(2), int(match.group(3)) / scale, int(match.group(4)) / scale,
                         match.group(5)))
    return sorted(rows, key=lambda row: (-row[3], row[2]))


def outline_of(path):
    scale, outline, statements = read_def(path, ())
    return (outline[2] - outline[0]) / scale, (outline[3] - outline[1]) / scale


# netlists: scan chains

def read_netlist(path):
    """{module: (ports {name: direction}, [(cell, instance, {pin: [nets]})])}"""
    text = Path(path).read_text()
    text = re.sub(r"//[^\n]*", "", text)
    modules = {}
    for match in re.finditer(r"^module\s+(\w+)\s*\((.*?)\);(.*?)^endmodule", text, re.M | re.S):
        body = match.group(3)
        ports = {}
        for direction, high, low, name in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+?)\s*;", body, re.M):
            if high:
                for bit in range(int(low), int(high) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
        instances = []
        for cell, instance, connections in re.findall(r"^\s*(\w+)\s+(\\\S+\s|\S+)\s*\((.*?)\);", body, re.M | re.S):
            if cell in ("input", "output", "inout", "wire", "assign"):
                continue
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", connections):
                if net.startswith("{"):
                    nets = [part.strip() for part in net[1:-1].split(",")]
                    for offset, part in enumerate(reversed(nets)):
                        pins[f"{pin}[{offset}]"] = [part]
                elif net:
                    pins[pin] = [net.strip()]
            instances.append((cell, instance.strip(), pins))
        modules[match.group(1)] = (ports, instances)
    return modules


def trace_chains(module, chains, partition_lengths):
    """{k: (flops, partition instance or None)} from scan_in[k] to scan_out[k], a partition's chain
    counted by its own length."""
    ports, instances = module
    loads = defaultdict(list)
    for cell, instance, pins in instances:
        for pin, nets in pins.items():
            for net in nets:
                loads[net].append((cell, instance, pin, pins))

    # the next scan input, partition chain or scan output behind a net,
    # through cells of one input only (buffers, inverters, delay cells)
    def following(net, chain):
        found = []
        queue = [net]
        seen = {net}
        while queue:
            current = queue.pop()
            if current == f"scan_out[{chain}]":
                found.append(("out", None, 0, None))
            for cell, instance, pin, pins in loads.get(current, []):
                if pin == "SI":
                    found.append(("flop", (pins.get("QN") or pins.get("Q"))[0], 1, None))
                elif pin.startswith("scan_in[") and cell in partition_lengths:
                    bit = int(pin[len("scan_in["):-1])
                    found.append(("partition", pins[f"scan_out[{bit}]"][0], partition_lengths[cell][bit][0], instance))
                elif pin == "A" and set(pins) == {"A", "Y"} and pins["Y"][0] not in seen:
                    seen.add(pins["Y"][0])
                    queue.append(pins["Y"][0])
        return found

    lengths = {}
    for chain in range(chains):
        net = f"scan_in[{chain}]"
        flops = 0
        owners = set()
        for step in range(100000):
            found = following(net, chain)
            if len(found) != 1:
                fail(f"scan chain {chain} has {len(found)} ways on from {net} after {flops} flops")
            kind, net, count, owner = found[0]
            flops += count
            if owner:
                owners.add(owner)
            if kind == "out":
                break
        lengths[chain] = (flops, " ".join(sorted(owners)) or None)
    return lengths


def chain_lengths(handoff, revision):
    lengths = {}
    for name in PARTITIONS:
        modules = read_netlist(need(handoff / revision / f"{name}.v", "make handoff"))
        lengths[name] = trace_chains(modules[name], 4, {})
    top = read_netlist(need(handoff / revision / "fragaria_sic.v", "make handoff"))["fragaria_sic"]
    return trace_chains(top, 24, lengths)


# sign-off reports

# folder suffixes of a level's shipped layout and sign-off run: the
# variant's ahead of the revision's (--variant), a change's after it
# (--change)
CHANGES = {}
VARIANT = {"suffix": ""}


def shipped(level, suffix):
    return f"{level}{VARIANT['suffix']}{suffix}{CHANGES.get(level, '')}"


def report(runs, level, suffix):
    return json.loads(need(runs / shipped(level, suffix) / "report.json").read_text())


def port_slacks(path, delay):
    """{port: worst slack in ns} of the ports that start or end a path of the
    given delay (max for setup, min for hold) in a timing table."""
    need(path)
    worst = {}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] != "slack":
            continue
        if len(fields) != 7:
            fail(f"unexpected slack line in {path}: {line}")
        if fields[1] not in ("max", "min"):
            fail(f"unexpected path delay in {path}: {line}")
        if fields[1] != delay:
            continue
        kind, value, endpoint, startpoint = fields[2], float(fields[4]), fields[5], fields[6]
        port = endpoint if kind.startswith("output") else startpoint
        if "/" in port or port.endswith("_"):
            continue
        if port not in worst or value < worst[port]:
            worst[port] = value
    return worst


def sdc_budgets(path):
    """{port: (clock, max delay in ps)} and the drivers and loads of a written constraints file."""
    budgets = {}
    drivers = set()
    loads = set()
    for line in Path(path).read_text().splitlines():
        delay = re.match(r"set_(input|output)_delay\s+([-\d.]+)\s+-clock\s+\[get_clocks\s+\{(\S+)\}\]\s+-max.*\[get_ports\s+\{(\S+)\}\]", line)
        if delay:
            budgets[delay.group(4)] = (delay.group(3), float(delay.group(2)))
        cell = re.search(r"set_driving_cell.*-lib_cell\s+(\S+)", line)
        if cell:
            drivers.add(cell.group(1))
        load = re.match(r"set_load\s+(?:-pin_load\s+)?([\d.]+)", line)
        if load:
            loads.add(float(load.group(1)))
    return budgets, drivers, loads


def main():
    parser = argparse.ArgumentParser(description="the generated tables of the integration notes")
    parser.add_argument("--handoff", required=True, type=Path)
    parser.add_argument("--source", required=True, type=Path)
    parser.add_argument("--runs", required=True, type=Path)
    parser.add_argument("--made-by", required=True, help="the runs that made the databases")
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--pending", required=True, type=Path, help="sign-off's list of open items")
    parser.add_argument("--change", action="append", default=[], metavar="LEVEL=SUFFIX",
                        help="a level shipped from a folder with this suffix after the revision's")
    parser.add_argument("--variant", default="", metavar="SUFFIX",
                        help="the variant's folder suffix, ahead of the revision's")
    parser.add_argument("--allow-missing", action="store_true",
                        help="mark a figure whose source is missing instead of stopping")
    arguments = parser.parse_args()
    missing = []

    def guard(action, fallback):
        try:
            return action()
        except Missing as fault:
            if not arguments.allow_missing:
                fail(str(fault))
            if str(fault) not in missing:
                missing.append(str(fault))
            return fallback

    commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True).stdout.strip()
    CHANGES.update(item.split("=", 1) for item in arguments.change)
    VARIANT["suffix"] = arguments.variant
    top_def = need(arguments.source / shipped("fragaria_sic", "-final") / "final.def")
    out = [".. generated by make integration-notes (flow/handoff/integration_tables.py); do not edit", ""]

    def section(name, lines):
        out.extend([f".. {name}", ""] + lines + ["", f".. end {name}", ""])

    # outline and partitions
    (width, height), pins = pin_table(top_def)
    rows = [("``fragaria_sic``", um(width), um(height), "(0, 0)", "N", "the chip")]
    for row in placed_blocks(top_def, PARTITIONS):
        size = guard(lambda: outline_of(need(arguments.source / shipped(row[1], "-final") / "final.def")), None)
        sizes = (um(size[0]), um(size[1])) if size else ("missing", "missing")
        rows.append((f"``{row[0]}``", *sizes, f"({um(row[2])}, {um(row[3])})", row[4], f"``{row[1]}``"))
    section("outline", table(("cell", "width um", "height um", "origin um", "orientation", "placed in"), rows))

    # pins by edge
    section("pins", table(("edge", "port", "direction", "layer", "from um", "to um", "pins"), pins))

    # supply straps and reserved bands
    (width, height), straps = supply_straps(top_def)
    rows = []
    for net, (layer, strap_width, centres) in sorted(straps.items()):
        rows.append((f"``{net}``", layer, strap_width, len(centres), ", ".join(um(centre) for centre in centres)))
    section("straps", table(("net", "layer", "width um", "straps", "centres, x um"), rows))
    bands = [(width * centre - width / 18, width * centre + width / 18) for centre in (1 / 6, 1 / 2, 5 / 6)]
    rows = [(str(index + 1), um(low), um(high), um((low + high) / 2)) for index, (low, high) in enumerate(bands)]
    section("bands", table(("band", "from x um", "to x um", "centre x um"), rows))

    # static drop and clock arrivals from the sign-off runs
    drop_rows = []
    clock_rows = []
    power_rows = []
    runs = []
    for level in LEVELS:
        for revision, suffix in REVISIONS:
            data = guard(lambda: report(arguments.runs, level, suffix), None)
            clocks = ("core_clk", "axi_clk") if level == "fragaria_sic" else ("core_clk",)
            if data is None:
                drop_rows.append((f"``{level}``", revision, f"{DROP_SHARE[level]}%", "missing", "missing"))
                power_rows.append((f"``{level}``", revision, "missing"))
                clock_rows += [(f"``{level}``", revision, f"``{clock}``", "missing", "missing", "missing") for clock in clocks]
                continue
            figures = data.get("figures", {})
            runs.append(f"``{data.get('name')}`` ({data.get('verdict')})")
            if "ir_drop_pct" not in figures:
                fail(f"the sign-off run of {level}{suffix} gives no static drop")
            drop_rows.append((f"``{level}``", revision, f"{DROP_SHARE[level]}%", f"{figures['ir_drop_pct']:.2f}%",
                              f"{figures.get('ir_drop_mv', float('nan')):.2f}"))
            if "power_mw" not in figures:
                fail(f"the sign-off run of {level}{suffix} gives no power")
            power_rows.append((f"``{level}``", revision, f"{figures['power_mw']:.2f}"))
            for clock in clocks:
                values = [figures.get(f"clock_arrival_{clock}_func_{corner}_ns") for corner in CORNERS]
                if None in values:
                    fail(f"the sign-off run of {level}{suffix} gives no arrival of {clock} at every corner")
                clock_rows.append((f"``{level}``", revision, f"``{clock}``", *(f"{value * 1000:.1f}" for value in values)))
    section("drop", table(("level", "revision", "share of 2%", "measured", "mV"), drop_rows))
    section("power", table(("level", "revision", "mW"), power_rows))
    section("clocks", table(("level", "revision", "clock", "SS ps", "TT ps", "FF ps"), clock_rows))

    # scan chains
    counts = {}
    for revision, suffix in REVISIONS:
        counts[revision] = guard(lambda: chain_lengths(arguments.handoff, revision), {})
    rows = []
    for chain in range(24):
        found = [counts[revision][chain] for revision, suffix in REVISIONS if chain in counts[revision]]
        owner = f"``{found[0][1]}``" if found and found[0][1] else "top"
        clock = "``axi_clk``" if chain == 23 else "``core_clk``"
        rows.append((str(chain), owner, clock,
                     *(counts[revision][chain][0] if chain in counts[revision] else "missing"
                       for revision, suffix in REVISIONS)))
    section("scan", table(("chain", "flops in", "clock", "flops, base", "flops, final"), rows))

    # port budgets and sign-off's margins
    budgets, drivers, loads = sdc_budgets(need(arguments.handoff / "final" / "fragaria_sic.func.sdc", "make handoff"))
    scale, outline, statements = read_def(top_def, ("PINS",))
    directions = {name: direction.lower() for name, direction, use, shapes in def_pins(scale, statements["PINS"])}
    slacks = {}
    for revision, suffix in REVISIONS:
        for corner, side, delay in (("SS", "setup", "max"), ("FF", "hold", "min")):
            table_path = arguments.runs / shipped("fragaria_sic", suffix) / "timing" / "func" / corner / "sta.tsv"
            slacks[(revision, side)] = guard(lambda: port_slacks(table_path, delay), None)
    rows = []
    for label, pattern, direction in PORT_GROUPS:
        members = [port for port in budgets if re.match(pattern, port) and directions.get(port) == direction]
        if not members:
            fail(f"no constrained port in the group {label}")
        values = sorted({budgets[port][1] for port in members})
        clock = " ".join(sorted({budgets[port][0] for port in members}))
        budget = " to ".join(f"{value:g}" for value in (values[0], values[-1])) if len(values) > 1 else f"{values[0]:g}"
        margins = []
        for revision, suffix in REVISIONS:
            for side in ("setup", "hold"):
                if slacks[(revision, side)] is None:
                    margins.append("missing")
                    continue
                found = [slacks[(revision, side)][port] for port in members if port in slacks[(revision, side)]]
                margins.append(f"{min(found) * 1000:.1f}" if found else "none")
        rows.append((label, direction, f"``{clock}``", budget, *margins))
    section("ports", table(("ports", "direction", "clock", "budget ps", "setup SS, base", "hold FF, base",
                            "setup SS, final", "hold FF, final"), rows))
    section("drivers", [f"Sign-off's constraints drive every input with ``{' '.join(sorted(drivers))}`` and load every "
                        f"output with {' '.join(f'{load:g}' for load in sorted(loads))} fF."])

    # revisions
    rows = []
    path = guard(lambda: need(arguments.handoff / "revisions.txt", "make handoff"), None)
    for line in path.read_text().splitlines() if path else []:
        if line.startswith("revision comparison of"):
            continue
        match = re.match(r"(PASS|FAIL|OPEN) revisions/(\S+)/(\w+): (.*)", line)
        if not match:
            fail(f"unexpected line in {path}: {line}")
        verdict, level, item, detail = match.groups()
        count = re.match(r"(\d+) and \d+ (pins|macros)", detail) or re.search(r"with (\d+) (wires and vias)", detail)
        amount = f"{count.group(1)} {count.group(2)}" if count else "1 outline"
        result = {"PASS": "identical", "FAIL": "not identical", "OPEN": "not identical, listed as open"}[verdict]
        rows.append((f"``{level}``", item.replace("_", " "), amount, result))
    for level in LEVELS if path else []:
        if f"``{level}``" not in (row[0] for row in rows):
            guard(lambda: (_ for _ in ()).throw(Missing(f"{path} has no comparison of {level}; make handoff writes it")), None)
    section("revisions", table(("level", "compared", "in the base revision", "final revision"), rows) if rows
            else ["The comparison of the two revisions is missing."])

    # open items of sign-off
    rows = []
    for line in need(arguments.pending).read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            key, _, reason = line.partition(" ")
            rows.append((f"``{key}``", reason.strip()))
    section("pending", table(("item", "figure and reason"), rows) if rows else ["Sign-off's list of open items is empty."])

    # where the figures come from
    source = [f"The generated tables were made from the databases of {arguments.made_by}, with the hand-off "
              f"views in ``{arguments.handoff}`` and the sign-off runs in ``{arguments.runs}``, at checkout {commit}. "
              "Sign-off runs read: " + (", ".join(runs) if runs else "none") + "."]
    if missing:
        source += ["", "Figures marked missing had no source when the tables were made:", ""]
        source += [f"* {line}" for line in missing]
    section("made-by", source)

    arguments.out.write_text("\n".join(out))
    print(f"integration_tables: wrote {arguments.out}, {len(missing)} sources missing")
    return 1 if missing and not arguments.allow_missing else 0


if __name__ == "__main__":
    sys.exit(main())
