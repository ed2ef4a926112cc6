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

# register groups of the slice for the buffer classes; other levels use their units
GROUPS = {
    "canceller_slice": [
        (r"^g_lane.*\.partial_", "multiplier partial product registers"),
        (r"^g_lane.*\.product_", "multiplier product registers"),
        (r"^u_accumulator_[ab]\.accumulator_", "accumulator registers"),
        (r"^u_accumulator_[ab]\.hold", "estimate hold registers"),
        (r"^g_buffered\.u_buffer_[ab]\.g_slot", "coefficient slot registers"),
        (r"^g_(buffered|direct)", "coefficient slot selection"),
        (r"^(op_data_q|g_operand)", "operand registers"),
        (r"^u_ram_", "SRAMs"),
        (r"^u_receive", "RX path registers"),
        (r"^cw_", "coefficient write registers"),
        (r".", "sweep control and reset"),
    ],
}

HOLD = r"^hold"
REPAIR = r"^(rebuffer|split|wire|max_cap|max_length|load_slew)"
SRAM_PINS = {"addr_in": "SRAM addresses", "wd_in": "SRAM write data",
             "ce_in": "SRAM chip and write enables", "we_in": "SRAM chip and write enables"}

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
    wiring = {"driver": {}, "sinks": collections.defaultdict(list),
              "inputs": collections.defaultdict(list), "outputs": collections.defaultdict(list)}

    def connect(master, name, pin, net):
        if master in directions:
            output = directions[master].get(pin) == "OUTPUT"
        elif master.startswith("fakeram"):
            output = pin.startswith("rd_out")
        else:
            output = pin in OUTPUT_PINS
        if output:
            drivers[net] = name
            wiring["driver"][net] = (name, pin)
            wiring["outputs"][name].append(net)
        else:
            sinks[net].append(name)
            wiring["sinks"][net].append((name, pin))
            wiring["inputs"][name].append((pin, net))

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
    wiring["output_ports"] = ports
    wiring["input_ports"] = {name.lstrip("\\") for name in re.findall(r"^\s*input\s+(?:\[[^]]*\]\s*)?(\\\S+|\w+)", text, re.M)}
    return cells, fanout, wiring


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


def group_of(level, name):
    name = name.lstrip("\\")
    for pattern, group in GROUPS.get(level, UNITS[level]):
        if re.search(pattern, name):
            return group
    return None


def is_buffer(master):
    return master.startswith(("BUF", "INV", "HB"))


def port_name(net):
    return re.sub(r"\[\d+\]$", "", net.strip()).lstrip("\\")


def vote(cells, neighbours, anchor_class, empty):
    """Majority class of the anchors that each other cell reaches."""
    label = {}
    for name in cells:
        category = anchor_class(name)
        if category is not None:
            label[name] = category
    state = {}
    for start in cells:
        if start in label or start in state:
            continue
        state[start] = 1
        stack = [(start, iter(neighbours(start)))]
        while stack:
            node, children = stack[-1]
            for child in children:
                if child in cells and child not in label and child not in state:
                    state[child] = 1
                    stack.append((child, iter(neighbours(child))))
                    break
            else:
                stack.pop()
                votes = collections.Counter(label[child] if child in label else child
                                            for child in neighbours(node)
                                            if child in label or child not in cells)
                label[node] = votes.most_common(1)[0][0] if votes else empty
    return label


def classify_buffers(level, cells, fanout, wiring, directions):
    """Endpoint classes and driver class of every hold and repair buffer."""
    input_ports = wiring["input_ports"]
    output_ports = wiring["output_ports"]

    def forward_anchor(name):
        master = cells[name]
        if master.startswith("ICG"):
            return "clock gates"
        if master.startswith("fakeram"):
            return "SRAMs"
        if is_anchor(master, directions):
            return group_of(level, name)
        return None

    def port_class(net):
        return "scan outputs" if port_name(net).startswith("scan_out") else "output ports"

    def forward(name):
        return [port_class(child[5:]) if child.startswith("port:") else child for child in fanout.get(name, [])]

    def backward_anchor(name):
        master = cells[name]
        if master.startswith("ICG"):
            return "clock gates"
        if master.startswith("fakeram"):
            return "SRAM read data"
        if master in directions:
            return f"{unit_of(level, name)} outputs"
        if is_anchor(master, directions):
            # slot registers and their selection feed the same multiplexers
            group = group_of(level, name)
            return "coefficient buffers" if group.startswith("coefficient slot") else group
        return None

    def backward(name):
        sources = []
        for _, net in wiring["inputs"].get(name, []):
            if net in wiring["driver"]:
                sources.append(wiring["driver"][net][0])
            elif port_name(net) in input_ports:
                sources.append("input ports")
        return sources

    into = vote(cells, forward, forward_anchor, "unconnected logic")
    source = vote(cells, backward, backward_anchor, "constants")

    def endpoint_class(sink, pin):
        master = cells[sink]
        if master.startswith(("SDFH", "DFF", "DHL", "DLL")):
            if pin == "SI":
                return "scan inputs (SI)"
            if pin == "SE":
                return "scan enables (SE)"
            if pin == "CLK":
                return "register clock pins"
            return f"register data pins, {unit_of(level, sink)}"
        if master.startswith("ICG"):
            return {"ENA": "clock gate enables", "SE": "scan enables (SE)"}.get(pin, "clock gate clock pins")
        if master.startswith("fakeram"):
            return SRAM_PINS.get(pin, f"SRAM {pin} pins")
        if master in directions:
            if pin == "scan_in":
                return "scan inputs (SI)"
            if pin == "scan_en":
                return "scan enables (SE)"
            return f"inputs of {unit_of(level, sink)}"
        return f"logic into {into[sink]}"

    def driver_class(name):
        node = name
        seen = {name}
        while True:
            nets = [net for _, net in wiring["inputs"].get(node, [])]
            if len(nets) != 1:
                fail(f"buffer {node} has {len(nets)} inputs")
            net = nets[0]
            if net not in wiring["driver"]:
                return "input ports" if port_name(net) in input_ports else "undriven nets"
            driver = wiring["driver"][net][0]
            master = cells[driver]
            if is_buffer(master) and driver not in seen:
                seen.add(driver)
                node = driver
                continue
            if master.startswith("ICG"):
                return "clock gate outputs"
            if master.startswith("fakeram"):
                return "SRAM read data"
            if master in directions:
                return f"outputs of {unit_of(level, driver)}"
            if is_anchor(master, directions):
                return f"register outputs, {group_of(level, driver)}"
            return f"logic from {source[driver]} into {into[driver]}"

    buffers = {}
    for name, master in cells.items():
        if re.search(HOLD, name):
            kind = "hold"
        elif re.search(REPAIR, name):
            kind = "repair"
        else:
            continue
        endpoints = collections.Counter()
        seen = {name}
        stack = [name]
        while stack:
            node = stack.pop()
            for net in wiring["outputs"].get(node, []):
                if port_name(net) in output_ports:
                    endpoints[port_class(net)] += 1
                for sink, pin in wiring["sinks"].get(net, []):
                    if is_buffer(cells[sink]):
                        if sink not in seen:
                            seen.add(sink)
                            stack.append(sink)
                    else:
                        endpoints[endpoint_class(sink, pin)] += 1
        if not endpoints:
            endpoints["no endpoint"] += 1
        buffers[name] = (kind, endpoints, driver_class(name) if kind == "repair" else None)
    return buffers


def read_run(run):
    report_path = run / "report.json"
    table_path = run / "power" / "instances.tsv"
    for path in (report_path, table_path):
        if not path.exists():
            fail(f"{path} is missing")
    figures = json.loads(report_path.read_text()).get("figures", {})
    for key in ("power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
                "macro_power_mw", "leakage_power_mw"):
        if key not in figures:
            fail(f"{report_path} has no {key}")
    lines = table_path.read_text().splitlines()
    if not lines or not lines[0].startswith("instance\tcell"):
        fail(f"{table_path} has no header")
    rows = []
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != 6:
            fail(f"unparsed line in {table_path}: {line}")
        try:
            rows.append((fields[0], fields[1], float(fields[5]) * 1e3, float(fields[4]) * 1e3))
        except ValueError:
            fail(f"unparsed line in {table_path}: {line}")
    return figures, rows


def read_partitions(entries):
    partitions = {}
    for entry in entries:
        pattern, _, run = entry.partition("=")
        partition_report = Path(run) / "report.json"
        if not partition_report.exists():
            fail(f"{partition_report} is missing")
        figures = json.loads(partition_report.read_text()).get("figures", {})
        if "power_mw" not in figures:
            fail(f"{partition_report} has no power_mw")
        partitions[pattern] = figures["power_mw"]
    return partitions


def tally(rows, figures, cells, label, partitions, macro_mw):
    """Power by unit of one run, checked against sign-off's total."""
    by_unit = collections.defaultdict(lambda: [0.0, 0.0, 0.0, 0])
    sram_count = 0
    unread = 0
    for name, master, total, leakage in rows:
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

    counted = sum(row[0] + row[1] for row in by_unit.values()) + sram_count * macro_mw
    if abs(counted - figures["power_mw"]) > 0.02 * figures["power_mw"]:
        fail(f"the units add up to {counted:.2f} mW against sign-off's {figures['power_mw']:.2f} mW")
    return by_unit, sram_count, unread


def print_header(*columns, title=""):
    print(f".. list-table::{' ' + title if title else ''}")
    print("   :header-rows: 1")
    print()
    for index, column in enumerate(columns):
        print(f"   {'*' if index == 0 else ' '} - {column}")


def print_row(*cells):
    for index, cell in enumerate(cells):
        print(f"   {'*' if index == 0 else ' '} - {cell}")


def print_buffers(buffers, power, compare_power, label, compare_label):
    """Tables of the hold and repair buffers by what they serve."""
    for name in buffers:
        if name not in power:
            fail(f"buffer {name} is not in the power table")
        if compare_power is not None and name not in compare_power:
            fail(f"buffer {name} is not in the power table of the {compare_label} run")

    def table(title, kind, key):
        classes = collections.defaultdict(lambda: [0, 0, 0.0, 0.0])
        for name, (buffer_kind, endpoints, driver) in buffers.items():
            if buffer_kind != kind:
                continue
            category = key(endpoints, driver)
            row = classes[category]
            row[0] += 1
            row[1] += len(endpoints) > 1
            row[2] += power[name]
            row[3] += compare_power[name] if compare_power is not None else 0.0
        columns = ["class", "buffers", "of which also serve another class", f"{label}, mW", f"{label}, µW per buffer"]
        if compare_power is not None:
            columns.append(f"{compare_label}, mW")
        print()
        print_header(*columns, title=title)
        total = [0, 0, 0.0, 0.0]
        for category, row in sorted(classes.items(), key=lambda item: (-item[1][2], item[0])):
            cells = [category, row[0], row[1], f"{row[2]:.3f}", f"{1e3 * row[2] / row[0]:.2f}"]
            if compare_power is not None:
                cells.append(f"{row[3]:.3f}")
            print_row(*cells)
            total = [total[index] + row[index] for index in range(4)]
        if total[0]:
            cells = ["all", total[0], total[1], f"{total[2]:.3f}", f"{1e3 * total[2] / total[0]:.2f}"]
            if compare_power is not None:
                cells.append(f"{total[3]:.3f}")
            print_row(*cells)

    # a buffer is classed by the endpoint class that most of its endpoints fall in
    by_endpoint = lambda endpoints, driver: endpoints.most_common(1)[0][0]
    by_driver = lambda endpoints, driver: driver
    table("hold buffers by endpoint", "hold", by_endpoint)
    table("repair buffers by endpoint", "repair", by_endpoint)
    table("repair buffers by driver", "repair", by_driver)

    shift = {"scan inputs (SI)", "scan outputs"}
    hold = [name for name, (kind, _, _) in buffers.items() if kind == "hold"]
    shift_only = [name for name in hold if set(buffers[name][1]) <= shift]
    scan_in_only = [name for name in hold if set(buffers[name][1]) == {"scan inputs (SI)"}]
    print()
    text = (f"{len(shift_only)} of the {len(hold)} hold buffers reach only scan inputs or scan outputs, "
            f"{len(scan_in_only)} of them only SI pins, so only shift mode needs them. "
            f"In functional mode they take {sum(power[name] for name in shift_only):.3f} mW ({label})")
    if compare_power is not None:
        text += f" against {sum(compare_power[name] for name in shift_only):.3f} mW ({compare_label})"
    print(text + ".")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=sorted(UNITS))
    parser.add_argument("run", type=Path, help="sign-off run folder with report.json and power/instances.tsv")
    parser.add_argument("netlist", type=Path, help="routed netlist of the level")
    parser.add_argument("--lef", action="append", default=[], help="abstracts of the partitions at the top")
    parser.add_argument("--partition-run", action="append", default=[],
                        help="INSTANCE_PATTERN=RUN: a partition's own sign-off run, whose power the top counts")
    parser.add_argument("--macro-mw", type=float, default=3.0, help="power that the limits add to each SRAM")
    parser.add_argument("--compare-run", metavar="LABEL=RUN",
                        help="a second run of the same netlist, printed beside the first")
    parser.add_argument("--compare-partition-run", action="append", default=[],
                        help="INSTANCE_PATTERN=RUN: a partition's run for the second run's top")
    parser.add_argument("--label", default="this run", help="name of the first run in the tables")
    parser.add_argument("--buffers", action="store_true",
                        help="also class the hold and repair buffers by their endpoints and drivers")
    arguments = parser.parse_args()

    if not arguments.netlist.exists():
        fail(f"{arguments.netlist} is missing")
    figures, rows = read_run(arguments.run)
    compare_label = None
    if arguments.compare_run:
        compare_label, _, compare_path = arguments.compare_run.partition("=")
        if not compare_path:
            fail("--compare-run takes LABEL=RUN")
        compare_figures, compare_rows = read_run(Path(compare_path))
        if sorted(row[0] for row in rows) != sorted(row[0] for row in compare_rows):
            fail(f"the {compare_label} run holds other instances than {arguments.run}")

    directions = read_directions(arguments.lef)
    cells, fanout, wiring = read_netlist(arguments.netlist, directions)
    label = attribute(arguments.level, cells, fanout, directions)

    partitions = read_partitions(arguments.partition_run)
    by_unit, sram_count, unread = tally(rows, figures, cells, label, partitions, arguments.macro_mw)
    if compare_label:
        compare_partitions = read_partitions(arguments.compare_partition_run)
        if sorted(compare_partitions) != sorted(partitions):
            fail("the compared runs name different partitions")
        compare_by_unit, _, _ = tally(compare_rows, compare_figures, cells, label, compare_partitions,
                                      arguments.macro_mw)

    if compare_label:
        print_header("kind (sign-off's groups)", f"{arguments.label}, mW", f"{compare_label}, mW")
    else:
        print_header("kind (sign-off's groups)", "mW")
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
        if compare_label:
            print_row(text, f"{figures[key]:.2f}", f"{compare_figures[key]:.2f}")
        else:
            print_row(text, f"{figures[key]:.2f}")
    print()
    columns = ["unit", "cells", "registers, mW", "other cells, mW", "total, mW"]
    if compare_label:
        columns[2:] = [f"{arguments.label}, {column}" for column in columns[2:]]
        columns.append(f"{compare_label}, total, mW")
    print_header(*columns)
    for unit, (sequential, other, leakage, count) in sorted(by_unit.items(), key=lambda item: -(item[1][0] + item[1][1])):
        macro = sram_count * arguments.macro_mw if unit == "SRAMs" else 0.0
        other += macro
        cells_of_row = [unit, count, f"{sequential:.2f}", f"{other:.2f}", f"{sequential + other:.2f}"]
        if compare_label:
            compare_row = compare_by_unit.get(unit, [0.0, 0.0])
            cells_of_row.append(f"{compare_row[0] + compare_row[1] + macro:.2f}")
        print_row(*cells_of_row)
    if unread:
        print()
        print(f"{unread} instances of the power table are not in the netlist.")

    if arguments.buffers:
        buffers = classify_buffers(arguments.level, cells, fanout, wiring, directions)
        if not buffers:
            fail(f"no hold or repair buffer in {arguments.netlist}")
        power = {row[0]: row[2] for row in rows}
        compare_power = {row[0]: row[2] for row in compare_rows} if compare_label else None
        print_buffers(buffers, power, compare_power, arguments.label, compare_label)


if __name__ == "__main__":
    main()
