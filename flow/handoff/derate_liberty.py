#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

GROUP = re.compile(r"^\s*timing\s*\(\s*\)\s*\{\s*$")
TABLE = re.compile(r"^\s*(cell_rise|cell_fall)\s*\(")
NUMBER = re.compile(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?")


def side(group):
    """'early' or 'late' for a delay arc, None for a check, which the writer
    has already derated."""
    kind = re.search(r"^\s*timing_type\s*:\s*\"?(\w+)", "".join(group), re.M)
    kind = kind.group(1) if kind else "combinational"
    if kind == "min_clock_tree_path":
        return "early"
    if kind == "max_clock_tree_path":
        return "late"
    if kind in ("rising_edge", "falling_edge", "combinational"):
        # the writer marks the earliest arc of a pair with an sdf_cond
        return "early" if any(re.match(r"^\s*sdf_cond\s*:", line) for line in group) else "late"
    return None


def scale(line, value):
    return re.sub(r'"([^"]*)"', lambda quoted: '"' + NUMBER.sub(
        lambda number: f"{float(number.group(0)) * value:.3f}", quoted.group(1)) + '"', line)


def derate(group, value):
    """The group's lines with the values of its delay tables scaled."""
    out = []
    depth = 0
    in_values = False
    for line in group:
        if TABLE.match(line):
            depth = 0
        if depth > 0 or TABLE.match(line):
            if re.search(r"\bvalues\s*\(", line) or in_values:
                in_values = ");" not in line
                line = scale(line, value)
            depth += line.count("{") - line.count("}")
        out.append(line)
    return out


def main():
    parser = argparse.ArgumentParser(description="scales the delay arcs of a timing model by the derates "
                                                 "that its checks already carry")
    parser.add_argument("liberty")
    parser.add_argument("out")
    parser.add_argument("--early", type=float, required=True)
    parser.add_argument("--late", type=float, required=True)
    arguments = parser.parse_args()

    lines = Path(arguments.liberty).read_text().splitlines(keepends=True)
    out = []
    group = None
    depth = 0
    derates = {"early": arguments.early, "late": arguments.late}
    counts = {"early": 0, "late": 0}
    for line in lines:
        if group is None and GROUP.match(line):
            group = [line]
            depth = 1
            continue
        if group is None:
            out.append(line)
            continue
        group.append(line)
        depth += line.count("{") - line.count("}")
        if depth == 0:
            arc = side(group)
            if arc is None:
                out.extend(group)
            else:
                out.extend(derate(group, derates[arc]))
                counts[arc] += 1
            group = None

    if group is not None:
        print(f"FAIL derate_liberty: {arguments.liberty} ends inside a timing group")
        return 1
    if not counts["early"] or not counts["late"]:
        print(f"FAIL derate_liberty: {arguments.liberty} has {counts['early']} early and {counts['late']} late delay arcs")
        return 1
    Path(arguments.out).write_text("".join(out))
    print(f"derate_liberty: {counts['early']} early arcs scaled by {arguments.early}, "
          f"{counts['late']} late arcs by {arguments.late}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
