#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

TOKEN = re.compile(r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|\\\n|[{}();:,]|[^\s{}();:,"]+', re.S)


def parse_liberty(text):
    """The groups of a Liberty file as (name, 'group', arguments, items),
    with (name, 'attr', value) and (name, 'complex', arguments) inside."""
    words = [word for word in TOKEN.findall(text) if not word.startswith("/*") and word != "\\\n"]
    position = 0

    def group():
        nonlocal position
        items = []
        while position < len(words):
            name = words[position]
            position += 1
            if name == "}":
                return items
            if words[position] == ":":
                items.append((name, "attr", words[position + 1].strip('"')))
                position += 2
                if words[position] == ";":
                    position += 1
                continue
            if words[position] != "(":
                raise ValueError(f"liberty: unexpected {words[position]!r} after {name}")
            position += 1
            arguments = []
            while words[position] != ")":
                if words[position] != ",":
                    arguments.append(words[position].strip('"'))
                position += 1
            position += 1
            if position < len(words) and words[position] == "{":
                position += 1
                items.append((name, "group", arguments, group()))
            else:
                if position < len(words) and words[position] == ";":
                    position += 1
                items.append((name, "complex", arguments))
        return items

    return group()


def children(items, name):
    return [item for item in items if item[0] == name and item[1] == "group"]


def attribute(items, name, default=None):
    for item in items:
        if item[0] == name and item[1] == "attr":
            return item[2]
    return default


def numbers(text):
    return [float(value) for value in text.replace("\\", "").split(",") if value.strip()]


class Table:
    """One table of a timing group, with its template's variables."""

    def __init__(self, items, template):
        self.variables = []
        self.indices = []
        for name in ("variable_1", "variable_2"):
            if template and attribute(template, name):
                self.variables.append(attribute(template, name))
        for number in (1, 2):
            own = [item for item in items if item[0] == f"index_{number}" and item[1] == "complex"]
            source = own or [item for item in (template or []) if item[0] == f"index_{number}" and item[1] == "complex"]
            if source:
                self.indices.append(numbers(source[0][2][0]))
        rows = [item for item in items if item[0] == "values" and item[1] == "complex"][0][2]
        self.values = [numbers(row) for row in rows]

    def at(self, point):
        """Linear interpolation at {variable: value}; a variable the table
        lacks is ignored, and a point past the last index is extrapolated."""
        if not self.indices:
            return self.values[0][0]

        def weights(index, value):
            if len(index) == 1:
                return [(0, 1.0)]
            upper = 1
            while upper < len(index) - 1 and index[upper] < value:
                upper += 1
            low, high = index[upper - 1], index[upper]
            share = (value - low) / (high - low)
            return [(upper - 1, 1.0 - share), (upper, share)]

        first = weights(self.indices[0], point.get(self.variables[0], 0.0))
        if len(self.indices) == 1:
            row = self.values[0]
            return sum(row[i] * w for i, w in first)
        second = weights(self.indices[1], point.get(self.variables[1], 0.0))
        return sum(self.values[i][j] * wi * wj for i, wi in first for j, wj in second)


def read_model(path):
    """{port: {'direction', 'capacitance', 'arcs': [(kind, clock, early, {table: Table})]}}"""
    library = parse_liberty(Path(path).read_text())
    if not library or library[0][0] != "library":
        sys.exit(f"FAIL compare_liberty: no library in {path}")
    library_items = library[0][3]
    templates = {group[2][0]: group[3] for group in children(library_items, "lu_table_template")}
    cells = children(library_items, "cell")
    if len(cells) != 1:
        sys.exit(f"FAIL compare_liberty: {path} holds {len(cells)} cells, not one")

    pins = []
    for item in cells[0][3]:
        if item[0] == "pin" and item[1] == "group":
            pins.append(item)
        elif item[0] == "bus" and item[1] == "group":
            pins.extend(children(item[3], "pin"))

    ports = {}
    for pin in pins:
        items = pin[3]
        arcs = []
        for timing in children(items, "timing"):
            tables = {}
            for table in timing[3]:
                if table[1] == "group" and table[0] in ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall"):
                    template = templates.get(table[2][0]) if table[2] and table[2][0] != "scalar" else None
                    tables[table[0]] = Table(table[3], template)
            arcs.append((attribute(timing[3], "timing_type", "combinational"), attribute(timing[3], "related_pin"),
                         attribute(timing[3], "sdf_cond") is not None, tables))
        ports[pin[2][0]] = {
            "direction": attribute(items, "direction"),
            "capacitance": float(attribute(items, "capacitance", "0")),
            "arcs": arcs,
        }
    return ports


# the port's figures that the comparison takes from the model, by the
# names that the layout's measurement uses
def model_figures(port, slew, load):
    figures = {}
    for kind, clock, early, tables in port["arcs"]:
        if kind in ("setup_rising", "hold_rising"):
            point = {"related_pin_transition": slew, "constrained_pin_transition": slew}
            value = max(tables[name].at(point) for name in ("rise_constraint", "fall_constraint") if name in tables)
            figures[(kind.split("_")[0], clock)] = value
        elif kind == "rising_edge":
            point = {"input_net_transition": slew, "total_output_net_capacitance": load + port["capacitance"]}
            values = [tables[name].at(point) for name in ("cell_rise", "cell_fall") if name in tables]
            if early:
                figures[("clock_to_output_min", clock)] = min(values)
            else:
                figures[("clock_to_output_max", clock)] = max(values)
    return figures


def write_ports(arguments):
    model = read_model(arguments.liberty)
    lines = []
    for name in sorted(model):
        port = model[name]
        clocks = sorted({clock for kind, clock, early, tables in port["arcs"]
                         if kind in ("setup_rising", "hold_rising", "rising_edge") and clock})
        for clock in clocks:
            lines.append(f"{name}\t{port['direction']}\t{clock}")
    Path(arguments.out).write_text("\n".join(lines) + "\n")
    print(f"compare_liberty: {len(lines)} port and clock pairs of {arguments.liberty}")


def compare(arguments):
    model = read_model(arguments.liberty)
    layout = {}
    for line in Path(arguments.layout).read_text().splitlines():
        fields = line.split("\t")
        if len(fields) != 5:
            sys.exit(f"FAIL compare_liberty: unreadable line in {arguments.layout}: {line!r}")
        port, kind, clock, value, path = fields
        layout[(port, kind, clock)] = (None if value == "none" else float(value), path)

    rows = []
    unmatched = []
    for name in sorted(model):
        for (kind, clock), value in sorted(model_figures(model[name], arguments.slew, arguments.load).items()):
            measured = layout.get((name, kind, clock))
            if measured is None or measured[0] is None:
                unmatched.append(f"{name} {kind} {clock}: no path in the layout")
                continue
            rows.append((abs(value - measured[0]), name, kind, clock, value, measured[0], measured[1]))
    rows.sort(key=lambda row: (-row[0], row[1], row[2]))

    out = [f"liberty comparison of {arguments.liberty} with the layout at {arguments.corner}",
           f"input and clock slew {arguments.slew} ps, output load {arguments.load} fF, limit {arguments.limit} ps",
           f"{len(rows)} figures compared, {len(unmatched)} without a path in the layout", ""]
    for kind in ("setup", "hold", "clock_to_output_max", "clock_to_output_min"):
        own = [row for row in rows if row[2] == kind]
        if own:
            worst = own[0]
            mean = sum(row[4] - row[5] for row in own) / len(own)
            out.append(f"{kind:20} {len(own):4} figures, largest difference {worst[0]:6.1f} ps at {worst[1]} "
                       f"(model {worst[4]:.1f}, layout {worst[5]:.1f}), mean model minus layout {mean:+.1f} ps")
    out.append("")
    out.append("largest differences: difference, port, figure, clock, model, layout, path")
    for row in rows[:arguments.list]:
        out.append(f"{row[0]:7.1f}  {row[1]}  {row[2]}  {row[3]}  {row[4]:.1f}  {row[5]:.1f}  {row[6]}")
    for line in unmatched:
        out.append(f"unmatched {line}")

    largest = rows[0][0] if rows else None
    passed = bool(rows) and largest <= arguments.limit and not unmatched
    verdict = "PASS" if passed else "FAIL"
    summary = (f"{verdict} compare_liberty {arguments.corner}: largest difference {largest:.1f} ps over {len(rows)} figures"
               if rows else f"FAIL compare_liberty {arguments.corner}: nothing compared")
    if unmatched:
        summary += f", {len(unmatched)} without a path"
    out.insert(0, summary)
    Path(arguments.report).write_text("\n".join(out) + "\n")
    print(summary)
    return 0 if passed else 1


def main():
    parser = argparse.ArgumentParser(description="port timing of a Liberty model against the layout's")
    commands = parser.add_subparsers(dest="command", required=True)
    ports = commands.add_parser("ports", help="the ports of the model and their clocks, for the layout's measurement")
    ports.add_argument("liberty")
    ports.add_argument("out")
    check = commands.add_parser("compare", help="compare the model with the layout's measurement")
    check.add_argument("liberty")
    check.add_argument("layout")
    check.add_argument("report")
    check.add_argument("--corner", required=True)
    check.add_argument("--slew", type=float, default=0.0)
    check.add_argument("--load", type=float, default=4.0)
    check.add_argument("--limit", type=float, default=5.0)
    check.add_argument("--list", type=int, default=20)
    arguments = parser.parse_args()
    if arguments.command == "ports":
        write_ports(arguments)
        return 0
    return compare(arguments)


if __name__ == "__main__":
    sys.exit(main())
