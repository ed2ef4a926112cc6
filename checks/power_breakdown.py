#!/usr/bin/env python3
"""Power of one level by kind and by unit, from a sign-off run.

Registers, clock gates and SRAMs are named after their unit. Every other
cell of the netlist is charged to the unit that most of its fanout reaches,
following combinational cells forward to the first register, SRAM,
partition or output port. Tree, hold, repair and port buffers are kept
apart by the names that the flow gives them.
"""

import argparse
import collections
import json
import re
import sys
from pathlib import Path

# units of each level, by register name, first match wins
UNITS = {
    "canceller_slice": [
        (r"^g_lane", "MAC lanes and multipliers"),
        (r"^u_accumulator", "accumulators"),
        (r"^(g_buffered|g_direct)", "coefficient buffers"),
        (r"^u_ram_", "SRAMs"),
        (r"^u_receive|^rx_", "RX path"),
        (r"^(g_operand|op_)", "operand registers"),
        (r"^cw_", "coefficient write registers"),
        (r".", "sweep control and reset"),
    ],
    "reference_unit": [
        (r"^u_delay_line\.g_memory", "SRAMs"),
        (r"^(u_delay_line|frame_data|access_|strobe)", "reference delay line"),
        (r"^u_filter", "fractional-delay filter"),
        (r"^u_basis", "basis former"),
        (r"^u_registers", "register bus slave and taps"),
        (r"^u_frame_control", "frame control"),
        (r"^basis_", "basis former"),
        (r".", "input registers and reset"),
    ],
    "fragaria_sic": [
        (r"^u_slice[0-3]$", "canceller slices"),
        (r"^u_reference$", "reference unit"),
        (r"^u_window", "window"),
        (r"^u_select", "operand select"),
        (r"^u_sequencer", "sequencer"),
        (r"^u_coefficient", "coefficient write port"),
        (r"^u_registers", "control registers"),
        (r"^u_axi", "AXI4-Lite slave"),
        (r"^u_reset", "reset pipeline"),
        (r"^(rx_out|op_|cw_|basis_)", "port and partition wiring"),
        (r".", "other top logic"),
    ],
}

# cells that the flow adds, by instance name
ADDED = [
    (r"^(clkbuf|clkload|sram_clock_buffer|clknet)", "clock tree buffers"),
    (r"^hold", "hold buffers"),
    (r"^(rebuffer|split|wire|max_cap|max_length|load_slew)", "repair buffers"),
    (r"^(input|output|rx_out_driver)", "port buffers"),
    (r"^(FILLER|TAP|PHY_|DECAP|fill|tap)", "taps, fill and decap"),
]

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)


def fail(message):
    print(f"FAIL power_breakdown: {message}")
    sys.exit(1)


def unit_of(level, name):
    name = name.lstrip("\\")
    for pattern, unit in UNITS[level]:
        if re.search(pattern, name):
            return unit
    return None


def read_directions(lefs):
    directions = {}
    for lef in lefs:
        macro = None
        pin = None
        for line in Path(lef).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["PIN"] and macro:
                pin = re.sub(r"\[\d+\]$", "", words[1])
            elif words[:1] == ["DIRECTION"] and macro and pin:
                directions.setdefault(macro, {})[pin] = words[1]
    return directions


def read_netlist(path, directions):
    text = Path(path).read_text()
    body = text[text.index(";") + 1:]
    cells = {}
    drivers = {}
    sinks = collections.defaultdict(list)

    def connect(master, name, pin, net):
        if master in directions:
            output = directions[master].get(pin) == "OUTPUT"
        elif master.startswith("fakeram"):
            output = pin.startswith("rd_out")
        else:
            output = pin in OUTPUT_PINS
        if output:
            drivers[net] = name
        else:
            sinks[net].append(name)

    for match in INSTANCE.finditer(body):
        master, name, pins = match.group(1), match.group(2).strip(), match.group(3)
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        name = name.lstrip("\\")
        cells[name] = master
        for pin, connection in PIN.findall(pins):
            connection = connection.strip()
            if connection.startswith("{"):
                nets = [net.strip() for net in connection.strip("{}").split(",")]
            else:
                nets = [connection]
            for net in nets:
                if net and "'b" not in net:
                    connect(master, name, pin, net)
    if not cells:
        fail(f"no cell instances read from {path}")
    fanout = collections.defaultdict(list)
    for net, driver in drivers.items():
        fanout[driver].extend(sinks.get(net, []))
    ports = {name.lstrip("\\") for name in re.findall(r"^\s*output\s+(?:\[[^]]*\]\s*)?(\\\S+|\w+)", text, re.M)}
    for net, driver in drivers.items():
        if re.sub(r"\[\d+\]$", "", net).lstrip("\\").strip() in ports:
            fanout[driver].append(f"port:{net}")
    return cells, fanout


def is_anchor(master, directions):
    return (master.startswith(("SDFH", "DFF", "ICG", "fakeram", "DHL", "DLL"))
            or master in directions)


def attribute(level, cells, fanout, directions):
    """Unit of every instance: anchors by name, others by fanout majority."""
    label = {}
    for name, master in cells.items():
        for pattern, category in ADDED:
            if re.search(pattern, name):
                label[name] = category
                break
        else:
            if is_anchor(master, directions):
                label[name] = unit_of(level, name)
    pending = [name for name in cells if name not in label]
    order = []
    state = {}
    for start in pending:
        if start in state:
            continue
        stack = [(start, iter(fanout.get(start, [])))]
        state[start] = 1
        while stack:
            node, children = stack[-1]
            for child in children:
                if child in cells and child not in label and child not in state:
                    state[child] = 1
                    stack.append((child, iter(fanout.get(child, []))))
                    break
            else:
                stack.pop()
                state[node] = 2
                order.append(node)
    for node in order:
        votes = collections.Counter()
        for child in fanout.get(node, []):
            if child.startswith("port:"):
                votes[unit_of(level, child[5:])] += 1
            elif cells.get(child, "").startswith("fakeram"):
                votes["SRAM address and data"] += 1
            elif child in label:
                votes[label[child]] += 1
        label[node] = votes.most_common(1)[0][0] if votes else "unconnected"
    return label


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=sorted(UNITS))
    parser.add_argument("run", type=Path, help="sign-off run folder with report.json and power/instances.tsv")
    parser.add_argument("netlist", type=Path, help="routed netlist of the level")
    parser.add_argument("--lef", action="append", default=[], help="abstracts of the partitions at the top")
    parser.add_argument("--partition-run", action="append", default=[],
                        help="INSTANCE_PATTERN=RUN: a partition's own sign-off run, whose power the top counts")
    parser.add_argument("--macro-mw", type=float, default=3.0, help="power that the limits add to each SRAM")
    arguments = parser.parse_args()

    report_path = arguments.run / "report.json"
    table_path = arguments.run / "power" / "instances.tsv"
    for path in (report_path, table_path, arguments.netlist):
        if not path.exists():
            fail(f"{path} is missing")
    figures = json.loads(report_path.read_text()).get("figures", {})
    for key in ("power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
                "macro_power_mw", "leakage_power_mw"):
        if key not in figures:
            fail(f"{report_path} has no {key}")

    directions = read_directions(arguments.lef)
    cells, fanout = read_netlist(arguments.netlist, directions)
    label = attribute(arguments.level, cells, fanout, directions)

    partitions = {}
    for entry in arguments.partition_run:
        pattern, _, run = entry.partition("=")
        partition_report = Path(run) / "report.json"
        if not partition_report.exists():
            fail(f"{partition_report} is missing")
        partitions[pattern] = json.loads(partition_report.read_text())["figures"]["power_mw"]

    by_unit = collections.defaultdict(lambda: [0.0, 0.0, 0.0, 0])
    sram_count = 0
    unread = 0
    lines = table_path.read_text().splitlines()
    if not lines or not lines[0].startswith("instance\tcell"):
        fail(f"{table_path} has no header")
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != 6:
            fail(f"unparsed line in {table_path}: {line}")
        name, master = fields[0], fields[1]
        total, leakage = float(fields[5]) * 1e3, float(fields[4]) * 1e3
        unit = label.get(name)
        if unit is None:
            unit = next((category for pattern, category in ADDED if re.search(pattern, name)), None)
        if unit is None:
            unread += 1
            unit = "not in the netlist"
        if master.startswith("fakeram"):
            sram_count += 1
        sequential = master.startswith(("SDFH", "DFF"))
        row = by_unit[unit]
        row[0 if sequential else 1] += total
        row[2] += leakage
        row[3] += 1
    for pattern, power in partitions.items():
        count = sum(1 for name in cells if re.fullmatch(pattern, name))
        if count == 0:
            fail(f"no instance matches {pattern}")
        by_unit[label.get(next(name for name in cells if re.fullmatch(pattern, name)))][1] += power * count

    counted = sum(row[0] + row[1] for row in by_unit.values()) + sram_count * arguments.macro_mw
    if abs(counted - figures["power_mw"]) > 0.02 * figures["power_mw"]:
        fail(f"the units add up to {counted:.2f} mW against sign-off's {figures['power_mw']:.2f} mW")

    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    print("   * - kind (sign-off's groups)")
    print("     - mW")
    if partitions:
        macro_text = "partitions, each at its own run's figure"
    else:
        macro_text = f"SRAMs ({sram_count}, with {arguments.macro_mw:g} mW each from the limits)"
    for key, text in (("macro_power_mw", macro_text),
                      ("clock_power_mw", "clock network (tree buffers and clock gates)"),
                      ("sequential_power_mw", "registers (with their clock pins)"),
                      ("combinational_power_mw", "combinational logic"),
                      ("power_mw", "total"),
                      ("leakage_power_mw", "of which leakage")):
        print(f"   * - {text}")
        print(f"     - {figures[key]:.2f}")
    print()
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    print("   * - unit")
    print("     - cells")
    print("     - registers, mW")
    print("     - other cells, mW")
    print("     - total, mW")
    rows = sorted(by_unit.items(), key=lambda item: -(item[1][0] + item[1][1]))
    for unit, (sequential, other, leakage, count) in rows:
        if unit == "SRAMs":
            other += sram_count * arguments.macro_mw
        print(f"   * - {unit}")
        print(f"     - {count}")
        print(f"     - {sequential:.2f}")
        print(f"     - {other:.2f}")
        print(f"     - {sequential + other:.2f}")
    if unread:
        print()
        print(f"{unread} instances of the power table are not in the netlist.")


if __name__ == "__main__":
    main()
